{
  "top": "rxbb",
  "files": [
    "build/change/src/rtl/rxbb_sync.sv",
    "build/change/src/rtl/rxbb_reset.sv",
    "build/change/src/rtl/rxbb_clock_gate.sv",
    "build/change/src/rtl/rxbb_ram_2p256x32.sv",
    "build/change/src/rtl/rxbb_ram_1p256x48.sv",
    "build/change/src/rtl/rxbb_ram_1p64x64.sv",
    "build/change/src/rtl/rxbb_ram_1p256x64.sv",
    "build/change/src/rtl/rxbb_adc_in.sv",
    "build/change/src/rtl/rxbb_nco.sv",
    "build/change/src/rtl/rxbb_derot.sv",
    "build/change/src/rtl/rxbb_align.sv",
    "build/change/src/rtl/rxbb_fold_lane.sv",
    "build/change/src/rtl/rxbb_window.sv",
    "build/change/src/rtl/rxbb_code_gen.sv",
    "build/change/src/rtl/rxbb_lag.sv",
    "build/change/src/rtl/rxbb_corr.sv",
    "build/change/src/rtl/rxbb_cir.sv",
    "build/change/src/rtl/rxbb_fpd.sv",
    "build/change/src/rtl/rxbb_nb_rx.sv",
    "build/change/src/rtl/rxbb_sched.sv",
    "build/change/src/rtl/rxbb_results.sv",
    "build/change/src/rtl/rxbb_apb.sv",
    "build/change/src/rtl/rxbb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.0096,
      "target_ns": 6.0096
    },
    {
      "port": "apb_clk",
      "period_ns": 31.25,
      "target_ns": 31.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rxbb_tb",
    "files": [
      "build/change/src/model/rxbb_model.sv",
      "build/change/src/tb/rxbb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=collide",
      "+test=offsets",
      "+test=ring",
      "+test=gain",
      "+test=gain_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/change/src/model/rxbb_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxbb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_correlation_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
