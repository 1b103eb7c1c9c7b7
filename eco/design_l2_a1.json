{
  "top": "wimble_chest",
  "files": [
    "build/a1_l2/tree/rtl/wc_pkg.sv",
    "build/a1_l2/tree/rtl/wc_reset_sync.sv",
    "build/a1_l2/tree/rtl/wc_clock_gate.sv",
    "build/a1_l2/tree/rtl/wc_sram_512x32.sv",
    "build/a1_l2/tree/rtl/wc_sram_1024x8.sv",
    "build/a1_l2/tree/rtl/wc_scheduler.sv",
    "build/a1_l2/tree/rtl/wc_store_writer.sv",
    "build/a1_l2/tree/rtl/wc_conj_product.sv",
    "build/a1_l2/tree/rtl/wc_eq_lane.sv",
    "build/a1_l2/tree/rtl/wc_combine_demap.sv",
    "build/a1_l2/tree/rtl/wc_combine_soft.sv",
    "build/a1_l2/tree/rtl/wc_combine.sv",
    "build/a1_l2/tree/rtl/wc_validate.sv",
    "build/a1_l2/tree/rtl/wc_smooth.sv",
    "build/a1_l2/tree/rtl/wc_out_queue.sv",
    "build/a1_l2/tree/rtl/wimble_chest.sv"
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
      "tests/cases",
      "build/a1_l2/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=../../build/a1_l2/cases/power_floor",
      "+test=../../build/a1_l2/cases/power_exponent",
      "+test=../../build/a1_l2/cases/pilot_flag",
      "+test=../../build/a1_l2/cases/pilot_late",
      "+test=../../build/a1_l2/cases/pilot_set_wins",
      "+test=../../build/a1_l2/cases/workload",
      "+test=../../build/a1_l2/cases/pilots",
      "+test=../../build/a1_l2/cases/exponent",
      "+test=../../build/a1_l2/cases/protocol",
      "+test=../../build/a1_l2/cases/config",
      "+test=../../build/a1_l2/cases/reset",
      "+test=../../build/a1_l2/cases/random +seed=1"
    ],
    "defines": [
      "WC_LANES=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/a1_l2/tree/model/wimble_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings_l2.tcl",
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
  },
  "defines": [
    "WC_LANES=2"
  ]
}
