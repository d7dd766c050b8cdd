// ============================================================================
// ipf_target_table.v : target macros, lookup read and search compare
// ============================================================================

module ipf_target_table (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [31:0]  ctx,

  // Target access of the operation in SEL
  input  wire         target_write,
  input  wire         target_write_all,
  input  wire         target_write_new,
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
  // SEL: target access registers
  // ==========================================================================

  // Write, lookup and search never meet: the table control launches a
  // search only into an access that neither of the others uses. The late
  // lookup hit is the last select, since a hit and a write never share it.
  wire [6:0]  next_set = select_hit   ? select_tset      :
                         target_write ? target_write_set : search_set;
  wire [15:0] next_write;
  wire [15:0] next_enable;

  generate
    for (g = 0; g < 16; g = g + 1) begin : way_enable
      assign next_write[g]  = target_write & (target_write_all | (target_write_way == g));
      assign next_enable[g] = select_hit   ? (select_tway == g) :
                              target_write ? next_write[g] : search_launch;
    end
  endgenerate

  // These registers are placed beside the target macros and drive their pins
  // with no logic between, because the SEL logic and the 16-way fanout across
  // the floorplan do not fit one cycle together. The write is copied for
  // forwarding, so that the macro pins stay the only load of the set and data.
  reg  [15:0] access_enable;
  reg  [15:0] access_write;
  reg  [6:0]  access_set;
  reg  [63:0] access_data;
  reg         access_lookup;
  reg         access_search;
  reg         copy_valid;
  reg         copy_new;
  reg  [6:0]  copy_set;
  reg  [3:0]  copy_way;
  reg  [63:0] copy_data;

  always @(posedge clk) begin
    if (rst) begin
      access_enable <= 16'd0;
      access_write  <= 16'd0;
      access_set    <= 7'd0;
      access_lookup <= 1'b0;
      access_search <= 1'b0;
      copy_valid    <= 1'b0;
    end else begin
      access_enable <= next_enable;
      access_write  <= next_write;
      access_set    <= next_set;
      access_lookup <= select_hit;
      access_search <= search_launch;
      copy_valid    <= target_write & ~target_write_all;
    end
  end

  wire data_clk;

  ipf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (target_write | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (rst) begin
      access_data <= 64'd0;
      copy_new    <= 1'b0;
      copy_set    <= 7'd0;
      copy_way    <= 4'd0;
      copy_data   <= 64'd0;
    end else begin
      access_data <= target_write_data;
      copy_new    <= target_write_new;
      copy_set    <= target_write_set;
      copy_way    <= target_write_way;
      copy_data   <= target_write_data;
    end
  end

  // ==========================================================================
  // TADDR: macro access
  // ==========================================================================

  wire [1023:0] read_data;

  generate
    for (g = 0; g < 16; g = g + 1) begin : way_macro
      ipf_sram_target u_sram (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (access_enable[g]),
        .write       (access_write[g]),
        .address     (access_set),
        .write_data  (access_data),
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
    .enable      (access_search | rst),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      read_way    <= 16'd0;
      read_search <= 1'b0;
    end else begin
      read_way    <= access_enable & {16{access_lookup}};
      read_search <= access_search;
    end
  end

  // The training queue still holds the searched line in the TADDR cycle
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

  // Candidates from oldest to newest: the write in TADDR, then the table
  // control's writes in SEL and SREAD and the pending-write buffer. The
  // choice does not wait for the macro, which only feeds the last mux. The
  // age field is not needed here.
  reg         forward_hit;
  reg  [63:4] forward_word;
  reg  [63:4] macro_word;

  always @* begin
    forward_hit  = copy_valid & (copy_set == winner_tset) & (copy_way == winner_tway);
    forward_word = copy_data[63:4];
    for (k = 0; k < 6; k = k + 1) begin
      if (forward_target_valid[k] &&
          (forward_target_set[7*k +: 7] == winner_tset) &&
          (forward_target_way[4*k +: 4] == winner_tway)) begin
        forward_hit  = 1'b1;
        forward_word = forward_target_word[64*k + 4 +: 60];
      end
    end
    macro_word = 60'd0;
    for (k = 0; k < 16; k = k + 1) begin
      macro_word = macro_word | ({60{read_way[k]}} & read_data[64*k + 4 +: 60]);
    end
  end

  wire [63:4] lookup_word = forward_hit ? forward_word : macro_word;

  wire [7:0] thread_ctx = ctx[8*winner_thread +: 8];
  wire       has_target = winner_lookup & winner_hit & lookup_word[63] &
                          (lookup_word[27:20] == thread_ctx);

  // Signature writes in TADDR and TREAD, new targets written in TREAD
  wire sig_stale = (stale_sig_valid0 & (stale_sig_comp0 == winner_comp) &
                    (stale_sig_set0 == winner_set) & (stale_sig_way0 == winner_way)) |
                   (stale_sig_valid1 & (stale_sig_comp1 == winner_comp) &
                    (stale_sig_set1 == winner_set) & (stale_sig_way1 == winner_way));
  wire tgt_stale = copy_valid & copy_new & (copy_set == winner_tset) & (copy_way == winner_tway);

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

  // Forwarded entries replace the per-way results, not the words, and each
  // candidate compares its line once, so that the compares run in parallel
  // with the macro read and the set compares.
  reg  [6:0]    candidate_match;
  reg  [15:0]   way_forward;
  reg  [15:0]   way_forward_match;
  reg  [1023:0] way_forward_word;
  reg  [15:0]   line_match;
  reg  [15:0]   way_invalid;
  reg  [63:0]   way_age;
  reg  [27:0]   candidate_age;
  reg  [63:0]   way_forward_age;

  // Each candidate's age is subtracted once, ahead of the per-way choice
  always @* begin
    candidate_match[0]  = copy_data[63] & (copy_data[62:28] == read_search_ltag);
    candidate_age[3:0]  = epoch - copy_data[3:0];
    for (k = 0; k < 6; k = k + 1) begin
      candidate_match[k + 1]       = forward_target_word[64*k + 63] &
                                     (forward_target_word[64*k + 28 +: 35] == read_search_ltag);
      candidate_age[4*(k + 1) +: 4] = epoch - forward_target_word[64*k +: 4];
    end
    for (w = 0; w < 16; w = w + 1) begin
      way_forward[w]               = copy_valid & (copy_set == read_search_set) & (copy_way == w[3:0]);
      way_forward_match[w]         = candidate_match[0];
      way_forward_word[64*w +: 64] = copy_data;
      way_forward_age[4*w +: 4]    = candidate_age[3:0];
      for (k = 0; k < 6; k = k + 1) begin
        if (forward_target_valid[k] &&
            (forward_target_set[7*k +: 7] == read_search_set) &&
            (forward_target_way[4*k +: 4] == w[3:0])) begin
          way_forward[w]               = 1'b1;
          way_forward_match[w]         = candidate_match[k + 1];
          way_forward_word[64*w +: 64] = forward_target_word[64*k +: 64];
          way_forward_age[4*w +: 4]    = candidate_age[4*(k + 1) +: 4];
        end
      end
    end
    for (w = 0; w < 16; w = w + 1) begin
      if (way_forward[w]) begin
        line_match[w]          = way_forward_match[w];
        way_invalid[w]         = ~way_forward_word[64*w + 63];
        way_age[4*w +: 4]      = way_forward_age[4*w +: 4];
      end else begin
        line_match[w]          = read_data[64*w + 63] & (read_data[64*w + 28 +: 35] == read_search_ltag);
        way_invalid[w]         = ~read_data[64*w + 63];
        way_age[4*w +: 4]      = epoch - read_data[64*w +: 4];
      end
    end
  end

  // The fields of the matching way are merged from the macro ways and from
  // the live candidates separately, so that the newest-candidate choice per
  // way stays off the path from the macros.
  reg  [6:0]   candidate_hit;
  reg  [27:0]  candidate_way;
  reg  [167:0] candidate_fields;
  reg  [6:0]   candidate_live;
  reg  [23:0]  match_fields;

  always @* begin
    candidate_hit[0]       = copy_valid & (copy_set == read_search_set);
    candidate_way[3:0]     = copy_way;
    candidate_fields[23:0] = copy_data[27:4];
    for (k = 0; k < 6; k = k + 1) begin
      candidate_hit[k + 1]               = forward_target_valid[k] &
                                           (forward_target_set[7*k +: 7] == read_search_set);
      candidate_way[4*(k + 1) +: 4]      = forward_target_way[4*k +: 4];
      candidate_fields[24*(k + 1) +: 24] = forward_target_word[64*k + 4 +: 24];
    end
    for (k = 0; k < 7; k = k + 1) begin
      candidate_live[k] = candidate_hit[k];
      for (j = k + 1; j < 7; j = j + 1) begin
        if (candidate_hit[j] && (candidate_way[4*j +: 4] == candidate_way[4*k +: 4])) begin
          candidate_live[k] = 1'b0;
        end
      end
    end
    match_fields = 24'd0;
    for (k = 0; k < 7; k = k + 1) begin
      match_fields = match_fields |
                     ({24{candidate_live[k] & candidate_match[k]}} & candidate_fields[24*k +: 24]);
    end
    for (w = 0; w < 16; w = w + 1) begin
      match_fields = match_fields |
                     ({24{~way_forward[w] & line_match[w]}} & read_data[64*w + 4 +: 24]);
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

  // Largest age, lower way on a tie. Exactly one way is oldest.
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

  // Lowest matching and lowest invalid way, one-hot, then encoded
  reg  [15:0] match_first;
  reg  [15:0] invalid_first;
  reg  [3:0]  match_way;
  reg  [3:0]  invalid_way;
  reg  [3:0]  oldest_way;

  always @* begin
    for (w = 0; w < 16; w = w + 1) begin
      match_first[w]   = decide_match[w];
      invalid_first[w] = decide_invalid[w];
      for (j = 0; j < w; j = j + 1) begin
        match_first[w]   = match_first[w] & ~decide_match[j];
        invalid_first[w] = invalid_first[w] & ~decide_invalid[j];
      end
    end
    match_way   = 4'd0;
    invalid_way = 4'd0;
    oldest_way  = 4'd0;
    for (w = 0; w < 16; w = w + 1) begin
      match_way   = match_way   | ({4{match_first[w]}}   & w[3:0]);
      invalid_way = invalid_way | ({4{invalid_first[w]}} & w[3:0]);
      oldest_way  = oldest_way  | ({4{way_oldest[w]}}    & w[3:0]);
    end
    found_valid = decide_search;
    found_hit   = |decide_match;
    found_way   = found_hit          ? match_way   :
                  (|decide_invalid)  ? invalid_way : oldest_way;
  end

endmodule
