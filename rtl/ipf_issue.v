// ============================================================================
// ipf_issue.v : target expansions and the two L1I request slots
// ============================================================================

module ipf_issue #(
  parameter THREADS = 4
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  scan_en,
  input  wire                  issue_off,

  input  wire [THREADS-1:0]    exp_valid,
  input  wire [THREADS*42-1:0] exp_line,
  input  wire [THREADS*16-1:0] exp_vector,
  output wire [THREADS-1:0]    exp_free,

  input  wire [1:0]            fq_valid,
  input  wire [3:0]            fq_thread,
  input  wire [83:0]           fq_line,
  output wire [1:0]            fq_take,

  output wire                  l1i_req0_valid,
  input  wire                  l1i_req0_ready,
  output reg  [1:0]            l1i_req0_thread,
  output reg  [41:0]           l1i_req0_line,
  output reg  [1:0]            l1i_req0_source,

  output wire                  l1i_req1_valid,
  input  wire                  l1i_req1_ready,
  output reg  [1:0]            l1i_req1_thread,
  output reg  [41:0]           l1i_req1_line,
  output reg  [1:0]            l1i_req1_source,

  output reg  [1:0]            event_call_requests,
  output reg  [1:0]            event_fdp_requests
);

  localparam EXPANSIONS     = 2 * THREADS;
  localparam INDEX_BITS     = $clog2(EXPANSIONS);
  localparam INDEX_CODES    = 1 << INDEX_BITS;
  localparam LAST_EXPANSION = EXPANSIONS - 1;
  localparam SOURCE_FDP     = 2'd0;
  localparam SOURCE_TARGET  = 2'd1;
  localparam SOURCE_BODY    = 2'd2;

  localparam [INDEX_BITS:0]   WRAP = EXPANSIONS[INDEX_BITS:0];
  localparam [INDEX_BITS-1:0] LAST = LAST_EXPANSION[INDEX_BITS-1:0];
  localparam [INDEX_BITS-1:0] ONE  = 1;

  // ==========================================================================
  // Slot state
  // ==========================================================================

  reg  slot0_valid;
  reg  slot1_valid;
  reg  skid0_valid;
  reg  skid1_valid;
  wire open0;
  wire open1;
  wire any_open;
  wire both_open;

  // The reset gates the valid registers directly
  assign l1i_req0_valid = slot0_valid & ~rst;
  assign l1i_req1_valid = slot1_valid & ~rst;

  // A slot takes a new request whenever its skid entry is empty. The choice
  // below therefore sees registered state only, and the ready inputs steer
  // just the output and skid loads.
  assign open0     = ~skid0_valid;
  assign open1     = ~skid1_valid;
  assign any_open  = open0 | open1;
  assign both_open = open0 & open1;

  // ==========================================================================
  // Expansion candidates
  // ==========================================================================

  wire [EXPANSIONS-1:0] busy;
  wire [EXPANSIONS-1:0] load;
  wire [EXPANSIONS-1:0] request;
  wire [41:0]           offer_line   [0:INDEX_CODES-1];
  wire [1:0]            offer_source [0:INDEX_CODES-1];
  wire [1:0]            offer_thread [0:INDEX_CODES-1];

  genvar t;

  // A new expansion takes the thread's first idle one and is offered at once
  generate
    for (t = 0; t < THREADS; t = t + 1) begin : g_thread
      assign load[2*t]           = exp_valid[t] & ~busy[2*t];
      assign load[2*t+1]         = exp_valid[t] & busy[2*t] & ~busy[2*t+1];
      assign offer_thread[2*t]   = t;
      assign offer_thread[2*t+1] = t;

      // Room for a new target after the one arriving now
      assign exp_free[t] = (~busy[2*t] & ~busy[2*t+1])
                         | ((~busy[2*t] | ~busy[2*t+1]) & ~exp_valid[t]);
    end
  endgenerate

  assign request = busy | load;

  // ==========================================================================
  // Round-robin choice of two expansions
  // ==========================================================================

  reg  [INDEX_BITS-1:0] pointer;
  wire [INDEX_BITS-1:0] start;

  // At THREADS = 3 the pointer has two codes past the last expansion, which
  // reset and the update never load. They start the search at expansion 0,
  // so the rotation stays inside the doubled request vector.
  generate
    if (EXPANSIONS == INDEX_CODES) begin : g_full_start
      assign start = pointer;
    end else begin : g_limited_start
      assign start = (pointer > LAST) ? {INDEX_BITS{1'b0}} : pointer;
    end
  endgenerate

  wire [2*EXPANSIONS-1:0] request_twice;
  wire [EXPANSIONS-1:0]   rotated;

  assign request_twice = {request, request};
  assign rotated       = request_twice[{1'b0, start} +: EXPANSIONS];

  reg                  first_found;
  reg                  second_found;
  reg [INDEX_BITS-1:0] first_offset;
  reg [INDEX_BITS-1:0] second_offset;

  integer k;

  always @(*) begin
    first_found   = 1'b0;
    second_found  = 1'b0;
    first_offset  = {INDEX_BITS{1'b0}};
    second_offset = {INDEX_BITS{1'b0}};
    for (k = EXPANSIONS - 1; k >= 0; k = k - 1) begin
      if (rotated[k]) begin
        second_found  = first_found;
        second_offset = first_offset;
        first_found   = 1'b1;
        first_offset  = k[INDEX_BITS-1:0];
      end
    end
  end

  wire [INDEX_BITS:0]   first_sum;
  wire [INDEX_BITS:0]   second_sum;
  wire [INDEX_BITS-1:0] first_index;
  wire [INDEX_BITS-1:0] second_index;

  assign first_sum    = {1'b0, start} + {1'b0, first_offset};
  assign second_sum   = {1'b0, start} + {1'b0, second_offset};
  assign first_index  = (first_sum >= WRAP) ? first_sum[INDEX_BITS-1:0] - WRAP[INDEX_BITS-1:0] : first_sum[INDEX_BITS-1:0];
  assign second_index = (second_sum >= WRAP) ? second_sum[INDEX_BITS-1:0] - WRAP[INDEX_BITS-1:0] : second_sum[INDEX_BITS-1:0];

  // ==========================================================================
  // Slot assignment
  // ==========================================================================

  // Fetch-directed entries go first, then the two chosen expansions
  wire        fdp_first;
  wire        fdp_second;
  wire        first_valid;
  wire        second_valid;
  wire [1:0]  first_thread;
  wire [1:0]  second_thread;
  wire [41:0] first_line;
  wire [41:0] second_line;
  wire [1:0]  first_source;
  wire [1:0]  second_source;
  wire [1:0]  expansion1_thread;
  wire [1:0]  expansion2_thread;
  wire        first_offered;
  wire        second_offered;

  // With issue off no expansion is offered, so a busy one keeps its line and
  // the pointer holds until the bit clears. Fetch-directed entries still go.
  assign first_offered  = first_found & ~issue_off;
  assign second_offered = second_found & ~issue_off;

  assign fdp_first  = fq_valid[0];
  assign fdp_second = fq_valid[0] & fq_valid[1];

  assign expansion1_thread = offer_thread[first_index];
  assign expansion2_thread = offer_thread[second_index];

  assign first_valid   = fdp_first | first_offered;
  assign first_thread  = fdp_first ? fq_thread[1:0] : expansion1_thread;
  assign first_line    = fdp_first ? fq_line[41:0] : offer_line[first_index];
  assign first_source  = fdp_first ? SOURCE_FDP : offer_source[first_index];

  assign second_valid  = fdp_first ? (fdp_second | first_offered) : second_offered;
  assign second_thread = fdp_second ? fq_thread[3:2]
                       : fdp_first ? expansion1_thread
                       : expansion2_thread;
  assign second_line   = fdp_second ? fq_line[83:42]
                       : fdp_first ? offer_line[first_index]
                       : offer_line[second_index];
  assign second_source = fdp_second ? SOURCE_FDP
                       : fdp_first ? offer_source[first_index]
                       : offer_source[second_index];

  // Consumption, given which slots load
  wire advance_first;
  wire advance_second;

  assign fq_take[0]     = fdp_first & any_open;
  assign fq_take[1]     = fdp_second & both_open;
  assign advance_first  = first_offered & ((~fdp_first & any_open) | (fdp_first & ~fdp_second & both_open));
  assign advance_second = second_offered & ~fdp_first & both_open;

  always @(posedge clk) begin
    if (rst) begin
      pointer <= {INDEX_BITS{1'b0}};
    end else if (advance_second) begin
      pointer <= (second_index == LAST) ? {INDEX_BITS{1'b0}} : second_index + ONE;
    end else if (advance_first) begin
      pointer <= (first_index == LAST) ? {INDEX_BITS{1'b0}} : first_index + ONE;
    end
  end

  // ==========================================================================
  // Expansions
  // ==========================================================================

  genvar e;

  generate
    for (e = 0; e < EXPANSIONS; e = e + 1) begin : g_expansion
      wire        advance;
      wire        expansion_clk;
      wire [41:0] current_line;
      wire [15:0] current_rest;
      wire [4:0]  step;
      wire [41:0] next_line;
      wire [15:0] next_rest;
      reg         active;
      reg         is_target;
      reg  [41:0] line;
      reg  [15:0] rest;
      reg  [4:0]  lowest;

      assign advance = (advance_first & (first_index == e)) | (advance_second & (second_index == e));

      // Offer of this cycle, straight from the tracker on a load
      assign current_line    = active ? line : exp_line[42*(e/2) +: 42];
      assign current_rest    = active ? rest : exp_vector[16*(e/2) +: 16];
      assign offer_line[e]   = current_line;
      assign offer_source[e] = (active & ~is_target) ? SOURCE_BODY : SOURCE_TARGET;

      // Next line: rest bit j stands for the line j+1 after the offer
      integer b;

      always @(*) begin
        lowest = 5'd16;
        for (b = 15; b >= 0; b = b - 1) begin
          if (current_rest[b]) begin
            lowest = b[4:0];
          end
        end
      end

      assign step      = lowest + 5'd1;
      assign next_line = current_line + {37'd0, step};
      assign next_rest = (step[4]) ? 16'd0 : (current_rest >> step[3:0]);

      ipf_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance | load[e] | rst),
        .test_enable (scan_en),
        .gated_clk   (expansion_clk)
      );

      always @(posedge expansion_clk) begin
        if (rst) begin
          active <= 1'b0;
        end else if (advance) begin
          active    <= (current_rest != 16'd0);
          is_target <= 1'b0;
          line      <= next_line;
          rest      <= next_rest;
        end else begin
          active    <= 1'b1;
          is_target <= 1'b1;
          line      <= exp_line[42*(e/2) +: 42];
          rest      <= exp_vector[16*(e/2) +: 16];
        end
      end

      assign busy[e] = active;
    end

    // Index codes past the last expansion exist only at THREADS = 3 and are
    // never chosen. They read as zeros, so every code selects a defined offer.
    for (e = EXPANSIONS; e < INDEX_CODES; e = e + 1) begin : g_spare
      assign offer_line[e]   = 42'd0;
      assign offer_source[e] = 2'd0;
      assign offer_thread[e] = 2'd0;
    end
  endgenerate

  // ==========================================================================
  // Requests for each slot
  // ==========================================================================

  wire        pick0_valid;
  wire        pick1_valid;
  wire [1:0]  pick1_thread;
  wire [41:0] pick1_line;
  wire [1:0]  pick1_source;

  assign pick0_valid  = open0 & first_valid;
  assign pick1_valid  = open1 & (open0 ? second_valid : first_valid);
  assign pick1_thread = open0 ? second_thread : first_thread;
  assign pick1_line   = open0 ? second_line : first_line;
  assign pick1_source = open0 ? second_source : first_source;

  // ==========================================================================
  // Skid entries
  // ==========================================================================

  wire        skid0_load;
  wire        skid1_load;
  wire        skid0_clk;
  wire        skid1_clk;
  reg  [1:0]  skid0_thread;
  reg  [41:0] skid0_line;
  reg  [1:0]  skid0_source;
  reg  [1:0]  skid1_thread;
  reg  [41:0] skid1_line;
  reg  [1:0]  skid1_source;

  // The pick parks here when the output register is held
  assign skid0_load = pick0_valid & slot0_valid & ~l1i_req0_ready;
  assign skid1_load = pick1_valid & slot1_valid & ~l1i_req1_ready;

  always @(posedge clk) begin
    if (rst) begin
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
    end else begin
      skid0_valid <= (skid0_valid & ~l1i_req0_ready) | skid0_load;
      skid1_valid <= (skid1_valid & ~l1i_req1_ready) | skid1_load;
    end
  end

  ipf_clock_gate u_skid0_gate (
    .clk         (clk),
    .enable      (skid0_load | rst),
    .test_enable (scan_en),
    .gated_clk   (skid0_clk)
  );

  ipf_clock_gate u_skid1_gate (
    .clk         (clk),
    .enable      (skid1_load | rst),
    .test_enable (scan_en),
    .gated_clk   (skid1_clk)
  );

  always @(posedge skid0_clk) begin
    skid0_thread <= first_thread;
    skid0_line   <= first_line;
    skid0_source <= first_source;
  end

  always @(posedge skid1_clk) begin
    skid1_thread <= pick1_thread;
    skid1_line   <= pick1_line;
    skid1_source <= pick1_source;
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  wire take0;
  wire take1;
  wire slot0_load;
  wire slot1_load;
  wire slot0_clk;
  wire slot1_clk;

  // The skid entry is older than the pick, so it goes out first
  assign take0      = ~slot0_valid | l1i_req0_ready;
  assign take1      = ~slot1_valid | l1i_req1_ready;
  assign slot0_load = take0 & (skid0_valid | pick0_valid);
  assign slot1_load = take1 & (skid1_valid | pick1_valid);

  always @(posedge clk) begin
    if (rst) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
    end else begin
      if (take0) begin
        slot0_valid <= skid0_valid | pick0_valid;
      end
      if (take1) begin
        slot1_valid <= skid1_valid | pick1_valid;
      end
    end
  end

  ipf_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (slot0_load | rst),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  ipf_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (slot1_load | rst),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always @(posedge slot0_clk) begin
    l1i_req0_thread <= skid0_valid ? skid0_thread : first_thread;
    l1i_req0_line   <= skid0_valid ? skid0_line : first_line;
    l1i_req0_source <= skid0_valid ? skid0_source : first_source;
  end

  always @(posedge slot1_clk) begin
    l1i_req1_thread <= skid1_valid ? skid1_thread : pick1_thread;
    l1i_req1_line   <= skid1_valid ? skid1_line : pick1_line;
    l1i_req1_source <= skid1_valid ? skid1_source : pick1_source;
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  wire accept0;
  wire accept1;
  wire call0;
  wire call1;
  wire fdp0;
  wire fdp1;

  assign accept0 = l1i_req0_valid & l1i_req0_ready;
  assign accept1 = l1i_req1_valid & l1i_req1_ready;
  assign call0   = accept0 & (l1i_req0_source != SOURCE_FDP);
  assign call1   = accept1 & (l1i_req1_source != SOURCE_FDP);
  assign fdp0    = accept0 & (l1i_req0_source == SOURCE_FDP);
  assign fdp1    = accept1 & (l1i_req1_source == SOURCE_FDP);

  always @(posedge clk) begin
    if (rst) begin
      event_call_requests <= 2'd0;
      event_fdp_requests  <= 2'd0;
    end else begin
      event_call_requests <= {1'b0, call0} + {1'b0, call1};
      event_fdp_requests  <= {1'b0, fdp0} + {1'b0, fdp1};
    end
  end

endmodule
