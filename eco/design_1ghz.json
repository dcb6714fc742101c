{
  "top": "injection_arbiter",
  "files": [
    "build/grade/src/rtl/clock_gate.sv",
    "build/grade/src/rtl/reset_synchronizer.sv",
    "build/grade/src/rtl/sram_two_port.sv",
    "build/grade/src/rtl/config_registers.sv",
    "build/grade/src/rtl/axi_lite_slave.sv",
    "build/grade/src/rtl/vc_credit_manager.sv",
    "build/grade/src/rtl/grant_arbiter.sv",
    "build/grade/src/rtl/path_outstanding.sv",
    "build/grade/src/rtl/request_intake.sv",
    "build/grade/src/rtl/pair_picker.sv",
    "build/grade/src/rtl/load_table.sv",
    "build/grade/src/rtl/path_scorer.sv",
    "build/grade/src/rtl/destination_state.sv",
    "build/grade/src/rtl/injection_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "injection_arbiter_tb",
    "files": [
      "build/grade/src/tb/reference_model.sv",
      "build/grade/src/tb/injection_arbiter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordered_gaps,two_source_gaps",
      "+test=credit_exhaustion,pool_resize,vc_fairness",
      "+test=e2e_limit,incast,ack_bank_take,ack_stream,ack_forwarding",
      "+test=resets,reset_edges,late_ack,counter_resets",
      "+test=feedback_burst",
      "+test=registers,counter_clear",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=counter_saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade/src/tb/reference_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_1ghz.mk",
    "sdc": [
      "constraints/1ghz/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
