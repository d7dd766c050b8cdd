// ============================================================================
// ipf_sram_target.v : target table way, 128 x 64 macro
// ============================================================================

module ipf_sram_target (
  input  wire        clk,
  input  wire        test_enable,
  input  wire        enable,
  input  wire        write,
  input  wire [6:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  wire macro_clk;

  // Clock the macro only in cycles that access it
  ipf_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_ram (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
