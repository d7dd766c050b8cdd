{
  "top": "marjoram_ipf",
  "files": [
    "build/release_1_3/rtl/ipf_call_in.v",
    "build/release_1_3/rtl/ipf_call_stack.v",
    "build/release_1_3/rtl/ipf_clock_gate.v",
    "build/release_1_3/rtl/ipf_commit_in.v",
    "build/release_1_3/rtl/ipf_counters.v",
    "build/release_1_3/rtl/ipf_fdp_queue.v",
    "build/release_1_3/rtl/ipf_issue.v",
    "build/release_1_3/rtl/ipf_regs.v",
    "build/release_1_3/rtl/ipf_reset_sync.v",
    "build/release_1_3/rtl/ipf_sig_table.v",
    "build/release_1_3/rtl/ipf_signature.v",
    "build/release_1_3/rtl/ipf_sram_sig.v",
    "build/release_1_3/rtl/ipf_sram_target.v",
    "build/release_1_3/rtl/ipf_table_ctrl.v",
    "build/release_1_3/rtl/ipf_target_table.v",
    "build/release_1_3/rtl/ipf_tracker.v",
    "build/release_1_3/rtl/ipf_tracker_shared.v",
    "build/release_1_3/rtl/marjoram_ipf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.847,
      "target_ns": 0.847
    },
    {
      "port": "axi_clk",
      "period_ns": 1.694,
      "target_ns": 1.694
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marjoram_ipf_tb",
    "files": [
      "build/release_1_3/model/ipf_model.sv",
      "build/release_1_3/tb/marjoram_ipf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=axi +then=issue_off",
      "+test=reset",
      "+test=predict",
      "+test=repair",
      "+test=retarget",
      "+test=useful",
      "+test=writeback",
      "+test=stall",
      "+test=random +seed=1 +next_seed=2",
      "+test=pipeline",
      "+test=workload",
      "+test=alias"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/release_1_3/model/ipf_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/marjoram_ipf.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Long-Distance Function Call Instruction Prefetching Optimization for Server Applications, Journal of Computer Research and Development, 2026"
    ]
  }
}
