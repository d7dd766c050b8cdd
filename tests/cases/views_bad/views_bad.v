// ============================================================================
// views_bad.v : netlist ports of the small views case
// ============================================================================
module marjoram_ipf (bp_call_valid,
    clk,
    l1i_req0_valid,
    cmt_thread);
 input bp_call_valid;
 input clk;
 output l1i_req0_valid;
 input [1:0] cmt_thread;

endmodule
