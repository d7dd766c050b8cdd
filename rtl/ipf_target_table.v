// ============================================================================
// ipf_target_table.v : target macros, lookup read and search compare
// ============================================================================

module ipf_target_table (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [31:0]  ctx,

  // SEL cycle
  input  wire         target_write,
  input  wire         target_write_all,
  input  wire [6:0]   target_write_set,
  input  wire [3:0]   target_write_way,
  input  wire [63:0]  target_write_data,
  input  wire         select_hit,
  input  wire [6:0]   select_tset,
  input  wire [3:0]   select_tway,
  input  wire         search_launch,
  input  wire [6:0]   search_set,
  input  wire [34:0]  search_ltag,
  input  wire [3:0]   epoch,

  // TREAD cycle
  input  wire         winner_lookup,
  input  wire         winner_hit,
  input  wire [1:0]   winner_thread,
  input  wire [1:0]   winner_comp,
  input  wire [7:0]   winner_set,
  input  wire [17:0]  winner_tag,
  input  wire [2:0]   winner_way,
  input  wire [1:0]   winner_useful,
  input  wire [6:0]   winner_tset,
  input  wire [3:0]   winner_tway,
  input  wire [5:0]   forward_target_valid,
  input  wire [41:0]  forward_target_set,
  input  wire [23:0]  forward_target_way,
  input  wire [383:0] forward_target_word,
  input  wire         stale_sig_valid0,
  input  wire [1:0]   stale_sig_comp0,
  input  wire [7:0]   stale_sig_set0,
  input  wire [2:0]   stale_sig_way0,
  input  wire         stale_sig_valid1,
  input  wire [1:0]   stale_sig_comp1,
  input  wire [7:0]   stale_sig_set1,
  input  wire [2:0]   stale_sig_way1,
  input  wire         stale_target_valid,
  input  wire [6:0]   stale_target_set,
  input  wire [3:0]   stale_target_way,

  // Lookup result, TRACK cycle
  output reg          lk_valid,
  output reg  [1:0]   lk_thread,
  output reg  [47:6]  lk_line,
  output reg  [15:0]  lk_vector,
  output reg  [1:0]   lk_sig_comp,
  output reg  [7:0]   lk_sig_set,
  output reg  [17:0]  lk_sig_tag,
  output reg  [2:0]   lk_sig_way,
  output reg  [1:0]   lk_sig_useful,
  output reg  [6:0]   lk_tgt_set,
  output reg  [3:0]   lk_tgt_way,
  output reg          lk_sig_stale,
  output reg          lk_tgt_stale,

  // Search result, DECIDE cycle (valid, hit and way from logic on registers)
  output reg          found_valid,
  output reg          found_hit,
  output reg  [3:0]   found_way,
  output reg  [7:0]   found_context,
  output reg  [15:0]  found_vector,

  output reg          event_target_hits
);

  integer k;
  integer w;
  integer j;
  genvar  g;

  // ==========================================================================
  // SEL: macro access
  // ==========================================================================

  // Write, lookup and search never meet: the table control launches a
  // search only into an access that neither of the others uses.
  wire [6:0]  macro_address = target_write ? target_write_set :
                              select_hit   ? select_tset      : search_set;
  wire [15:0] macro_enable;
  wire [15:0] macro_write;
  wire [1023:0] read_data;

  generate
    for (g = 0; g < 16; g = g + 1) begin : way_macro
      assign macro_enable[g] = target_write ? (target_write_all | (target_write_way == g)) :
                               select_hit   ? (select_tway == g) : search_launch;
      assign macro_write[g]  = target_write & macro_enable[g];

      ipf_sram_target u_sram (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (macro_enable[g]),
        .write       (macro_write[g]),
        .address     (macro_address),
        .write_data  (target_write_data),
        .read_data   (read_data[64*g +: 64])
      );
    end
  endgenerate

  // ==========================================================================
  // TREAD stage registers
  // ==========================================================================

  reg  [15:0] read_way;
  reg         read_search;
  reg  [6:0]  read_search_set;
  reg  [34:0] read_search_ltag;

  wire search_clk;

  ipf_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_launch | rst),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      read_way    <= 16'd0;
      read_search <= 1'b0;
    end else begin
      read_way    <= select_hit ? (16'd1 << select_tway) : 16'd0;
      read_search <= search_launch;
    end
  end

  always @(posedge search_clk) begin
    if (rst) begin
      read_search_set  <= 7'd0;
      read_search_ltag <= 35'd0;
    end else begin
      read_search_set  <= search_set;
      read_search_ltag <= search_ltag;
    end
  end

  // ==========================================================================
  // TREAD: lookup target, forwarding and context check
  // ==========================================================================

  reg  [63:0] lookup_word;

  always @* begin
    lookup_word = 64'd0;
    for (k = 0; k < 16; k = k + 1) begin
      lookup_word = lookup_word | ({64{read_way[k]}} & read_data[64*k +: 64]);
    end
    for (k = 0; k < 6; k = k + 1) begin
      if (forward_target_valid[k] &&
          (forward_target_set[7*k +: 7] == winner_tset) &&
          (forward_target_way[4*k +: 4] == winner_tway)) begin
        lookup_word = forward_target_word[64*k +: 64];
      end
    end
  end

  wire [7:0] thread_ctx = ctx[8*winner_thread +: 8];
  wire       has_target = winner_lookup & winner_hit & lookup_word[63] &
                          (lookup_word[27:20] == thread_ctx);

  wire sig_stale = (stale_sig_valid0 & (stale_sig_comp0 == winner_comp) &
                    (stale_sig_set0 == winner_set) & (stale_sig_way0 == winner_way)) |
                   (stale_sig_valid1 & (stale_sig_comp1 == winner_comp) &
                    (stale_sig_set1 == winner_set) & (stale_sig_way1 == winner_way));
  wire tgt_stale = stale_target_valid & (stale_target_set == winner_tset) &
                   (stale_target_way == winner_tway);

  always @(posedge clk) begin
    if (rst) begin
      lk_valid          <= 1'b0;
      lk_thread         <= 2'd0;
      lk_line           <= 42'd0;
      lk_vector         <= 16'd0;
      lk_sig_comp       <= 2'd0;
      lk_sig_set        <= 8'd0;
      lk_sig_tag        <= 18'd0;
      lk_sig_way        <= 3'd0;
      lk_sig_useful     <= 2'd0;
      lk_tgt_set        <= 7'd0;
      lk_tgt_way        <= 4'd0;
      lk_sig_stale      <= 1'b0;
      lk_tgt_stale      <= 1'b0;
      event_target_hits <= 1'b0;
    end else begin
      lk_valid          <= has_target;
      lk_thread         <= winner_thread;
      lk_line           <= {lookup_word[62:28], winner_tset};
      lk_vector         <= lookup_word[19:4];
      lk_sig_comp       <= winner_comp;
      lk_sig_set        <= winner_set;
      lk_sig_tag        <= winner_tag;
      lk_sig_way        <= winner_way;
      lk_sig_useful     <= winner_useful;
      lk_tgt_set        <= winner_tset;
      lk_tgt_way        <= winner_tway;
      lk_sig_stale      <= sig_stale;
      lk_tgt_stale      <= tgt_stale;
      event_target_hits <= has_target;
    end
  end

  // ==========================================================================
  // TREAD: search compare beside the macros
  // ==========================================================================

  // Forwarded entries replace the per-way results, not the words, so that
  // the candidate compares run in parallel with the macro read.
  reg  [15:0] line_match;
  reg  [15:0] way_invalid;
  reg  [63:0] way_age;
  reg  [383:0] way_fields;

  always @* begin
    for (w = 0; w < 16; w = w + 1) begin
      line_match[w]          = read_data[64*w + 63] & (read_data[64*w + 28 +: 35] == read_search_ltag);
      way_invalid[w]         = ~read_data[64*w + 63];
      way_age[4*w +: 4]      = epoch - read_data[64*w +: 4];
      way_fields[24*w +: 24] = read_data[64*w + 4 +: 24];
    end
    for (k = 0; k < 6; k = k + 1) begin
      for (w = 0; w < 16; w = w + 1) begin
        if (forward_target_valid[k] &&
            (forward_target_set[7*k +: 7] == read_search_set) &&
            (forward_target_way[4*k +: 4] == w[3:0])) begin
          line_match[w]          = forward_target_word[64*k + 63] &
                                   (forward_target_word[64*k + 28 +: 35] == read_search_ltag);
          way_invalid[w]         = ~forward_target_word[64*k + 63];
          way_age[4*w +: 4]      = epoch - forward_target_word[64*k +: 4];
          way_fields[24*w +: 24] = forward_target_word[64*k + 4 +: 24];
        end
      end
    end
  end

  reg  [23:0] match_fields;

  always @* begin
    match_fields = 24'd0;
    for (w = 0; w < 16; w = w + 1) begin
      match_fields = match_fields | ({24{line_match[w]}} & way_fields[24*w +: 24]);
    end
  end

  reg         decide_search;
  reg  [15:0] decide_match;
  reg  [15:0] decide_invalid;
  reg  [63:0] decide_age;

  always @(posedge clk) begin
    if (rst) begin
      decide_search  <= 1'b0;
      decide_match   <= 16'd0;
      decide_invalid <= 16'd0;
      decide_age     <= 64'd0;
      found_context  <= 8'd0;
      found_vector   <= 16'd0;
    end else begin
      decide_search  <= read_search;
      decide_match   <= line_match;
      decide_invalid <= way_invalid;
      decide_age     <= way_age;
      found_context  <= match_fields[23:16];
      found_vector   <= match_fields[15:0];
    end
  end

  // ==========================================================================
  // DECIDE: found way, else victim
  // ==========================================================================

  // Largest age, lower way on a tie, compared in parallel
  reg  [15:0] way_oldest;
  reg         older;

  always @* begin
    for (w = 0; w < 16; w = w + 1) begin
      older = 1'b1;
      for (j = 0; j < 16; j = j + 1) begin
        if (j < w) begin
          older = older & (decide_age[4*w +: 4] > decide_age[4*j +: 4]);
        end else if (j > w) begin
          older = older & (decide_age[4*w +: 4] >= decide_age[4*j +: 4]);
        end
      end
      way_oldest[w] = older;
    end
  end

  reg  [3:0] match_way;
  reg  [3:0] victim_way;

  always @* begin
    match_way  = 4'd0;
    victim_way = 4'd0;
    for (w = 15; w >= 0; w = w - 1) begin
      if (way_oldest[w]) begin
        victim_way = w[3:0];
      end
    end
    for (w = 15; w >= 0; w = w - 1) begin
      if (decide_invalid[w]) begin
        victim_way = w[3:0];
      end
    end
    for (w = 15; w >= 0; w = w - 1) begin
      if (decide_match[w]) begin
        match_way = w[3:0];
      end
    end
    found_valid = decide_search;
    found_hit   = |decide_match;
    found_way   = found_hit ? match_way : victim_way;
  end

endmodule
