{
  "top": "wimble_chest",
  "files": [
    "rtl/wc_pkg.sv",
    "rtl/wc_reset_sync.sv",
    "rtl/wc_clock_gate.sv",
    "rtl/wc_sram_512x32.sv",
    "rtl/wc_sram_1024x8.sv",
    "rtl/wc_scheduler.sv",
    "rtl/wc_store_writer.sv",
    "rtl/wc_conj_product.sv",
    "rtl/wc_eq_lane.sv",
    "rtl/wc_combine_demap.sv",
    "rtl/wc_combine_soft.sv",
    "rtl/wc_combine.sv",
    "rtl/wc_validate.sv",
    "rtl/wc_smooth.sv",
    "rtl/wc_out_queue.sv",
    "rtl/wimble_chest.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wimble_chest_tb",
    "files": [
      "tb/wimble_chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=training",
      "+test=exponent",
      "+test=stalls",
      "+test=protocol",
      "+test=config",
      "+test=pilots",
      "+test=reset",
      "+test=fade",
      "+test=back_to_back",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wimble_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/wimble_chest_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
