{
  "top": "marjoram_ipf",
  "files": [
    "rtl/ipf_call_in.v",
    "rtl/ipf_call_stack.v",
    "rtl/ipf_clock_gate.v",
    "rtl/ipf_commit_in.v",
    "rtl/ipf_counters.v",
    "rtl/ipf_fdp_queue.v",
    "rtl/ipf_issue.v",
    "rtl/ipf_regs.v",
    "rtl/ipf_reset_sync.v",
    "rtl/ipf_sig_table.v",
    "rtl/ipf_signature.v",
    "rtl/ipf_sram_sig.v",
    "rtl/ipf_sram_target.v",
    "rtl/ipf_table_ctrl.v",
    "rtl/ipf_target_table.v",
    "rtl/ipf_tracker.v",
    "rtl/ipf_tracker_shared.v",
    "rtl/marjoram_ipf.v"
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
      "model/ipf_model.sv",
      "tb/marjoram_ipf_tb.sv"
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
      "+test=useful +then=race_useful",
      "+test=writeback +then=race_writeback",
      "+test=stall",
      "+test=random +seed=1 +next_seed=2",
      "+test=pipeline",
      "+test=workload",
      "+test=alias +then=race_search"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ipf_model.sv",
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
