{
  "top": "rxbb",
  "files": [
    "rtl/rxbb_sync.sv",
    "rtl/rxbb_reset.sv",
    "rtl/rxbb_clock_gate.sv",
    "rtl/rxbb_ram_2p256x32.sv",
    "rtl/rxbb_ram_1p256x48.sv",
    "rtl/rxbb_ram_1p64x64.sv",
    "rtl/rxbb_ram_1p256x64.sv",
    "rtl/rxbb_adc_in.sv",
    "rtl/rxbb_nco.sv",
    "rtl/rxbb_derot.sv",
    "rtl/rxbb_align.sv",
    "rtl/rxbb_fold_lane.sv",
    "rtl/rxbb_window.sv",
    "rtl/rxbb_code_gen.sv",
    "rtl/rxbb_lag.sv",
    "rtl/rxbb_corr.sv",
    "rtl/rxbb_cir.sv",
    "rtl/rxbb_fpd.sv",
    "rtl/rxbb_nb_rx.sv",
    "rtl/rxbb_sched.sv",
    "rtl/rxbb_results.sv",
    "rtl/rxbb_apb.sv",
    "rtl/rxbb_mbist_collar.sv",
    "rtl/rxbb_mbist.sv",
    "rtl/rxbb.sv"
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
      "model/rxbb_model.sv",
      "tb/rxbb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_main,reset_apb",
      "+test=reset_read,reset_write",
      "+test=collide",
      "+test=offsets",
      "+test=ring",
      "+test=gain",
      "+test=gain_reset",
      "+test=mbist",
      "+test=mbist_faults +mbist_faults +bist_en_early",
      "+test=mbist_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rxbb_model.sv",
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
