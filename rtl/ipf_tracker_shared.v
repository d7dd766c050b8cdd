// ============================================================================
// ipf_tracker_shared.v : age prescaler, useful-update arbiter, event sums
// ============================================================================

module ipf_tracker_shared #(
  parameter THREADS = 4
) (
  input  wire                  clk,
  input  wire                  rst,

  output reg                   age_tick,

  input  wire [THREADS-1:0]    tk_uu_valid,
  input  wire [THREADS*2-1:0]  tk_uu_comp,
  input  wire [THREADS*8-1:0]  tk_uu_set,
  input  wire [THREADS*3-1:0]  tk_uu_way,
  input  wire [THREADS*32-1:0] tk_uu_word,
  input  wire [THREADS-1:0]    tk_uu_stale,
  output wire [THREADS-1:0]    uu_grant,

  output reg                   uu_valid,
  output reg  [1:0]            uu_comp,
  output reg  [7:0]            uu_set,
  output reg  [2:0]            uu_way,
  output reg  [31:0]           uu_word,
  output reg                   uu_stale,

  input  wire [THREADS-1:0]    event_repeat,
  input  wire [THREADS-1:0]    event_expansion_drop,
  input  wire [THREADS-1:0]    event_used,
  input  wire [THREADS-1:0]    event_aged_unused,
  input  wire [THREADS-1:0]    event_update_drop,
  output wire [2:0]            count_repeats,
  output wire [2:0]            count_expansion_drops,
  output wire [2:0]            count_used,
  output wire [2:0]            count_aged_unused,
  output wire [2:0]            count_update_drops
);

  // ==========================================================================
  // Age prescaler
  // ==========================================================================

  reg [3:0] prescale;

  always @(posedge clk) begin
    if (rst) begin
      prescale <= 4'd0;
      age_tick <= 1'b0;
    end else begin
      prescale <= prescale + 4'd1;
      age_tick <= (prescale == 4'd15);
    end
  end

  // ==========================================================================
  // Useful-update arbiter
  // ==========================================================================

  localparam THREAD_BITS  = $clog2(THREADS);
  localparam THREAD_CODES = 1 << THREAD_BITS;
  localparam SPARE_CODES  = THREAD_CODES - THREADS;
  localparam LAST_THREAD  = THREADS - 1;

  localparam [THREAD_BITS:0]   WRAP = THREADS[THREAD_BITS:0];
  localparam [THREAD_BITS-1:0] LAST = LAST_THREAD[THREAD_BITS-1:0];
  localparam [THREAD_BITS-1:0] ONE  = 1;

  reg  [THREAD_BITS-1:0] pointer;
  reg                    granted;
  reg  [THREAD_BITS:0]   granted_sum;
  wire [THREAD_BITS-1:0] granted_thread;

  wire [2*THREADS-1:0] request_twice;
  wire [THREADS-1:0]   rotated;

  // At THREADS = 3 the unused pointer code 3 reads the same request bits as
  // code 0, inside the doubled vector, and grants as code 0 does.
  assign request_twice = {tk_uu_valid, tk_uu_valid};
  assign rotated       = request_twice[{1'b0, pointer} +: THREADS];

  integer k;

  // First requesting thread from the pointer
  always @(*) begin
    granted     = 1'b0;
    granted_sum = {(THREAD_BITS + 1){1'b0}};
    for (k = THREADS - 1; k >= 0; k = k - 1) begin
      if (rotated[k]) begin
        granted     = 1'b1;
        granted_sum = {1'b0, pointer} + k[THREAD_BITS:0];
      end
    end
  end

  assign granted_thread = (granted_sum >= WRAP) ? granted_sum[THREAD_BITS-1:0] - WRAP[THREAD_BITS-1:0] : granted_sum[THREAD_BITS-1:0];

  genvar t;

  generate
    for (t = 0; t < THREADS; t = t + 1) begin : g_grant
      assign uu_grant[t] = granted & (granted_thread == t);
    end
  endgenerate

  wire [THREAD_CODES*2-1:0]  comp_codes;
  wire [THREAD_CODES*8-1:0]  set_codes;
  wire [THREAD_CODES*3-1:0]  way_codes;
  wire [THREAD_CODES*32-1:0] word_codes;
  wire [THREAD_CODES-1:0]    stale_codes;

  // The thread code 3 at THREADS = 3 is never granted. It reads zeros, so
  // every code selects defined update fields.
  generate
    if (SPARE_CODES == 0) begin : g_all_codes
      assign comp_codes  = tk_uu_comp;
      assign set_codes   = tk_uu_set;
      assign way_codes   = tk_uu_way;
      assign word_codes  = tk_uu_word;
      assign stale_codes = tk_uu_stale;
    end else begin : g_spare_codes
      assign comp_codes  = {{(SPARE_CODES*2){1'b0}}, tk_uu_comp};
      assign set_codes   = {{(SPARE_CODES*8){1'b0}}, tk_uu_set};
      assign way_codes   = {{(SPARE_CODES*3){1'b0}}, tk_uu_way};
      assign word_codes  = {{(SPARE_CODES*32){1'b0}}, tk_uu_word};
      assign stale_codes = {{SPARE_CODES{1'b0}}, tk_uu_stale};
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      pointer  <= {THREAD_BITS{1'b0}};
      uu_valid <= 1'b0;
      uu_comp  <= 2'd0;
      uu_set   <= 8'd0;
      uu_way   <= 3'd0;
      uu_word  <= 32'd0;
      uu_stale <= 1'b0;
    end else begin
      uu_valid <= granted;
      if (granted) begin
        pointer  <= (granted_thread == LAST) ? {THREAD_BITS{1'b0}} : granted_thread + ONE;
        uu_comp  <= comp_codes[2*granted_thread +: 2];
        uu_set   <= set_codes[8*granted_thread +: 8];
        uu_way   <= way_codes[3*granted_thread +: 3];
        uu_word  <= word_codes[32*granted_thread +: 32];
        uu_stale <= stale_codes[granted_thread];
      end
    end
  end

  // ==========================================================================
  // Event sums
  // ==========================================================================

  assign count_repeats         = population(event_repeat);
  assign count_expansion_drops = population(event_expansion_drop);
  assign count_used            = population(event_used);
  assign count_aged_unused     = population(event_aged_unused);
  assign count_update_drops    = population(event_update_drop);

  function [2:0] population;
    input [THREADS-1:0] bits;
    integer n;
    begin
      population = 3'd0;
      for (n = 0; n < THREADS; n = n + 1) begin
        population = population + {2'd0, bits[n]};
      end
    end
  endfunction

endmodule
