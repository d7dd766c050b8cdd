// ============================================================================
// ipf_sram_sig.v : signature table way, 256 x 32 macro
// ============================================================================

module ipf_sram_sig (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [31:0] write_data,
  output wire [31:0] read_data
);

  wire macro_clk;

  // Clock the macro only in cycles that access it
  ipf_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
