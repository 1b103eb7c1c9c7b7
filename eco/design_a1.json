{
  "top": "wimble_chest",
  "files": [
    "build/a1/tree/rtl/wc_pkg.sv",
    "build/a1/tree/rtl/wc_reset_sync.sv",
    "build/a1/tree/rtl/wc_clock_gate.sv",
    "build/a1/tree/rtl/wc_sram_512x32.sv",
    "build/a1/tree/rtl/wc_sram_1024x8.sv",
    "build/a1/tree/rtl/wc_scheduler.sv",
    "build/a1/tree/rtl/wc_store_writer.sv",
    "build/a1/tree/rtl/wc_conj_product.sv",
    "build/a1/tree/rtl/wc_eq_lane.sv",
    "build/a1/tree/rtl/wc_combine_demap.sv",
    "build/a1/tree/rtl/wc_combine_soft.sv",
    "build/a1/tree/rtl/wc_combine.sv",
    "build/a1/tree/rtl/wc_validate.sv",
    "build/a1/tree/rtl/wc_smooth.sv",
    "build/a1/tree/rtl/wc_out_queue.sv",
    "build/a1/tree/rtl/wimble_chest.sv"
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
      "+test=a1/power_floor",
      "+test=a1/pilot_flag",
      "+test=a1/pilot_late",
      "+test=a1/pilot_set_wins",
      "+test=a1/workload",
      "+test=a1/training",
      "+test=a1/stalls",
      "+test=a1/protocol",
      "+test=a1/config",
      "+test=a1/reset",
      "+test=a1/back_to_back",
      "+test=a1/random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/a1/tree/model/wimble_model.py",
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
