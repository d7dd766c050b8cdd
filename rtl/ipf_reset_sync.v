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

  // Scan bypass as kit cells, so that synthesis cannot merge the pin into a
  // gate with a redundant term that case analysis on scan_mode would not close
  wire reset_pin;
  wire functional;

  INVx1_ASAP7_75t_R u_pin_invert (
    .A (rst_n),
    .Y (reset_pin)
  );

  INVx1_ASAP7_75t_R u_mode_invert (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (reset_pin),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst)
  );

endmodule
