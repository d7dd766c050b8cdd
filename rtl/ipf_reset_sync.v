// ============================================================================
// ipf_reset_sync.v : reset synchronizer, assert and release
// ============================================================================

module ipf_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_mode,
  output wire rst
);

  // Assertion is synchronized as well as release, so that the reset reaches
  // running logic and the handshake output gates as a timed register output.
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  // Scan test drives the reset straight from the pin
  assign rst = scan_mode ? ~rst_n : stage2;

endmodule
