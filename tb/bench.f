rtl/ipf_call_in.v
rtl/ipf_call_stack.v
rtl/ipf_clock_gate.v
rtl/ipf_commit_in.v
rtl/ipf_counters.v
rtl/ipf_fdp_queue.v
rtl/ipf_issue.v
rtl/ipf_regs.v
rtl/ipf_reset_sync.v
rtl/ipf_sig_table.v
rtl/ipf_signature.v
rtl/ipf_sram_sig.v
rtl/ipf_sram_target.v
rtl/ipf_table_ctrl.v
rtl/ipf_target_table.v
rtl/ipf_tracker.v
rtl/ipf_tracker_shared.v
rtl/marjoram_ipf.v
tb/models/fakeram7_128x64.v
tb/models/fakeram7_256x32.v
tb/models/icg_model.v
tb/models/kit_gates.v
model/ipf_model.sv
tb/marjoram_ipf_tb.sv
