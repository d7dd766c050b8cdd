// ============================================================================
// ipf_counters.v : sixteen 32-bit event counters
// ============================================================================

module ipf_counters (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire [47:0]  increment,
  output wire [511:0] counter_values
);

  // ==========================================================================
  // Increment registers
  // ==========================================================================

  // The events come from across the die, so they are registered here before
  // the adders.
  reg [47:0] increment_held;

  always @(posedge clk) begin
    if (rst) begin
      increment_held <= 48'd0;
    end else begin
      increment_held <= increment;
    end
  end

  // ==========================================================================
  // Counters, each behind its own clock gate
  // ==========================================================================

  genvar n;

  generate
    for (n = 0; n < 16; n = n + 1) begin : g_counter
      wire [2:0] step;
      wire       count_clk;
      reg  [31:0] value;

      assign step = increment_held[3*n+2:3*n];

      ipf_clock_gate u_gate (
        .clk         (clk),
        .enable      ((step != 3'd0) | rst),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always @(posedge count_clk) begin
        if (rst) begin
          value <= 32'd0;
        end else begin
          value <= value + {29'd0, step};
        end
      end

      assign counter_values[32*n+31:32*n] = value;
    end
  endgenerate

endmodule
