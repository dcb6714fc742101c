{
  "top": "injection_arbiter",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_two_port.sv",
    "rtl/config_registers.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/vc_credit_manager.sv",
    "rtl/grant_arbiter.sv",
    "rtl/path_outstanding.sv",
    "rtl/request_intake.sv",
    "rtl/pair_picker.sv",
    "rtl/load_table.sv",
    "rtl/path_scorer.sv",
    "rtl/destination_state.sv",
    "rtl/injection_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "aclk", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "injection_arbiter_tb",
    "files": ["tb/reference_model.sv", "tb/injection_arbiter_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=ordered_gaps,two_source_gaps",
                 "+test=credit_exhaustion,pool_resize,vc_fairness", "+test=e2e_limit,incast,ack_bank_take,ack_stream,ack_forwarding",
                 "+test=resets,reset_edges,late_ack", "+test=feedback_burst", "+test=registers",
                 "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_grants_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
