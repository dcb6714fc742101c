{
  "top": "injection_arbiter",
  "files": [
    "build/repair/src/rtl/clock_gate.sv",
    "build/repair/src/rtl/reset_synchronizer.sv",
    "build/repair/src/rtl/sram_two_port.sv",
    "build/repair/src/rtl/config_registers.sv",
    "build/repair/src/rtl/axi_lite_slave.sv",
    "build/repair/src/rtl/vc_credit_manager.sv",
    "build/repair/src/rtl/grant_arbiter.sv",
    "build/repair/src/rtl/path_outstanding.sv",
    "build/repair/src/rtl/request_intake.sv",
    "build/repair/src/rtl/pair_picker.sv",
    "build/repair/src/rtl/load_table.sv",
    "build/repair/src/rtl/path_scorer.sv",
    "build/repair/src/rtl/destination_state.sv",
    "build/repair/src/rtl/injection_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "aclk",
      "period_ns": 2.352,
      "target_ns": 2.352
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
      "build/repair/src/tb/reference_model.sv",
      "build/repair/src/tb/injection_arbiter_tb.sv"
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
      "+test=e2e_limit,incast,ack_bank_take,ack_stream,ack_forwarding,outstanding_count,outstanding_range",
      "+test=resets,reset_edges,reset_ready,axi_reset_abort,late_ack,counter_resets,freeze_resets",
      "+test=feedback_burst",
      "+test=registers,counter_clear,counter_control,freeze_counters,freeze_edges,freeze_clear",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=counter_saturation,freeze_saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/repair/src/tb/reference_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
