{
  "top": "ipt_lane",
  "files": [
    "rtl/ipt_pkg.sv",
    "rtl/common/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ipt_lane_tb",
    "files": [
      "tb/tb_util_pkg.sv",
      "tb/ipt_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+cases=config_sequence +lane=0 +tone_gap=20 +soft_gap=20 +seed=5",
      "+cases=config_sequence +lane=7",
      "+cases=lane6_one_prb +lane=6",
      "+cases=lane1_two_prbs +lane=1",
      "+cases=early_config,slicer_edges +lane=0",
      "+cases=pairing_ahead,pairing_behind +lane=0",
      "+cases=pairing_behind,stream_errors +lane=3",
      "+cases=stream_errors,large_p_init +lane=0",
      "+cases=reports_51 +lane=1",
      "+cases=identify_h0,identify_h1,identify_h2,identify_h3,identify_h4,identify_h5,identify_h6,identify_h7 +lane=0",
      "+test=bist +cases=identify_h5,bist_copy +bist_case=bist_copy +lane=0",
      "+test=bist +sram_fault=u_state.g_sram[1] +sram_fault_bit=100"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ipt_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ipt_lane/config.mk",
    "sdc": [
      "constraints/ipt_lane/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
