{
  "top": "ipt_top",
  "files": [
    "rtl/ipt_pkg.sv",
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "dec_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dec_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipt_top_tb",
    "files": [
      "tb/tb_util_pkg.sv",
      "tb/tb_tone_source.sv",
      "tb/tb_soft_source.sv",
      "tb/tb_report_monitor.sv",
      "tb/tb_tap_driver.sv",
      "tb/ipt_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=full_load",
      "+test=idle",
      "+test=window +case=two_lanes",
      "+cases=config_sequence_two_symbols +tone_gap=10 +report_gap=40 +seed=3 +dec_ratio=1",
      "+cases=reports_51,rank2_saturation,reports_273_one_symbol +report_hold=12 +dec_ratio=1",
      "+cases=stream_errors,pairing_ahead_one_prb,pairing_behind_one_prb,early_config_one_prb,late_soft_queue +soft_delay=500 +soft_gap=30 +report_gap=30 +seed=7 +dec_ratio=1",
      "+cases=identify_h6 +root_gate +dec_ratio=1",
      "+test=reset_core +cases=pairing_ahead_one_prb,full_band_ties +report_hold=12 +dec_ratio=1",
      "+test=reset_dec +case=decoder_reset",
      "+test=trst +case=pairing_behind_one_prb +dec_ratio=1",
      "+test=bist +sram_fault=g_lane[0].u_lane.u_state.g_sram[3] +sram_fault_bit=77 +expect_fail=01 +dec_ratio=1",
      "+test=bist_soft +cases=soft_during_bist,bist_readout +bist_lanes=80 +dec_ratio=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ipt_model.py",
  "macros": [
    "fakeram_256x128",
    "ipt_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipt_top/config.mk",
    "sdc": [
      "constraints/ipt_top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
