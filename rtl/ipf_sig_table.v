// ============================================================================
// ipf_sig_table.v : signature macros, tag compare and longest match
// ============================================================================

module ipf_sig_table (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // SLOT cycle
  input  wire [23:0]  sig_enable,
  input  wire [23:0]  sig_write,
  input  wire [31:0]  sig_address,
  input  wire [31:0]  sig_write_data,
  input  wire         slot_lookup,
  input  wire [1:0]   slot_thread,
  input  wire [5:0]   slot_serial,
  input  wire [71:0]  slot_tags,

  // Forwarding candidates, SEL cycle
  input  wire [4:0]   forward_sig_valid,
  input  wire [19:0]  forward_sig_set_match,
  input  wire [19:0]  forward_sig_tag_match,
  input  wire [14:0]  forward_sig_way,
  input  wire [159:0] forward_sig_word,

  // Longest match, SEL cycle
  output wire         select_hit,
  output wire [6:0]   select_tset,
  output wire [3:0]   select_tway,

  // Winner, TREAD cycle
  output reg          winner_lookup,
  output reg          winner_hit,
  output reg  [1:0]   winner_thread,
  output reg  [1:0]   winner_comp,
  output reg  [7:0]   winner_set,
  output reg  [17:0]  winner_tag,
  output reg  [2:0]   winner_way,
  output reg  [1:0]   winner_useful,
  output reg  [6:0]   winner_tset,
  output reg  [3:0]   winner_tway,

  // Recorded ways, TADDR cycle
  output reg          ways_valid,
  output reg  [1:0]   ways_thread,
  output reg  [5:0]   ways_serial,
  output reg  [27:0]  ways_record,

  output reg          event_sig_hits
);

  integer c;
  integer w;
  integer j;
  integer k;
  genvar  g;

  // ==========================================================================
  // Macros, macro comp*6+way
  // ==========================================================================

  wire [767:0] read_data;

  generate
    for (g = 0; g < 24; g = g + 1) begin : way_macro
      ipf_sram_sig u_sram (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (sig_enable[g]),
        .write       (sig_write[g]),
        .address     (sig_address[8*(g/6) +: 8]),
        .write_data  (sig_write_data),
        .read_data   (read_data[32*g +: 32])
      );
    end
  endgenerate

  // ==========================================================================
  // SREAD: tag compare beside each macro
  // ==========================================================================

  reg         read_lookup;
  reg  [1:0]  read_thread;
  reg  [5:0]  read_serial;
  reg  [31:0] read_sets;
  reg  [71:0] read_tags;

  wire read_clk;

  ipf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (slot_lookup | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      read_lookup <= 1'b0;
    end else begin
      read_lookup <= slot_lookup;
    end
  end

  always @(posedge read_clk) begin
    if (rst) begin
      read_thread <= 2'd0;
      read_serial <= 6'd0;
      read_sets   <= 32'd0;
      read_tags   <= 72'd0;
    end else begin
      read_thread <= slot_thread;
      read_serial <= slot_serial;
      read_sets   <= sig_address;
      read_tags   <= slot_tags;
    end
  end

  wire [23:0] read_hit;

  generate
    for (g = 0; g < 24; g = g + 1) begin : way_compare
      assign read_hit[g] = read_data[32*g + 31] &
                           (read_data[32*g + 13 +: 18] == read_tags[18*(g/6) +: 18]);
    end
  endgenerate

  // ==========================================================================
  // SEL stage registers
  // ==========================================================================

  reg         select_lookup;
  reg  [1:0]  select_thread;
  reg  [5:0]  select_serial;
  reg  [31:0] select_sets;
  reg  [71:0] select_tags;
  reg  [23:0] select_macro_hit;
  reg  [23:0] select_macro_valid;
  reg  [47:0] select_macro_useful;
  reg  [263:0] select_macro_index;

  wire select_clk;

  ipf_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read_lookup | rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      select_lookup <= 1'b0;
    end else begin
      select_lookup <= read_lookup;
    end
  end

  always @(posedge select_clk) begin
    if (rst) begin
      select_thread       <= 2'd0;
      select_serial       <= 6'd0;
      select_sets         <= 32'd0;
      select_tags         <= 72'd0;
      select_macro_hit    <= 24'd0;
      select_macro_valid  <= 24'd0;
      select_macro_useful <= 48'd0;
      select_macro_index  <= 264'd0;
    end else begin
      select_thread       <= read_thread;
      select_serial       <= read_serial;
      select_sets         <= read_sets;
      select_tags         <= read_tags;
      select_macro_hit    <= read_hit;
      for (k = 0; k < 24; k = k + 1) begin
        select_macro_valid[k]         <= read_data[32*k + 31];
        select_macro_useful[2*k +: 2] <= read_data[32*k +: 2];
        select_macro_index[11*k +: 11] <= read_data[32*k + 2 +: 11];
      end
    end
  end

  // ==========================================================================
  // SEL: forwarding from pending and recent writes
  // ==========================================================================

  // Candidate k matches component c when its component and set equal the
  // lookup's. The compares are made a cycle ahead by the table control.
  wire [19:0] forward_set_match;
  wire [19:0] forward_tag_match = forward_sig_tag_match;

  generate
    for (g = 0; g < 20; g = g + 1) begin : forward_live
      assign forward_set_match[g] = forward_sig_valid[g / 4] & forward_sig_set_match[g];
    end
  endgenerate

  // Later candidates are newer and override earlier ones
  reg  [23:0]  way_hit;
  reg  [23:0]  way_valid;
  reg  [47:0]  way_useful;
  reg  [263:0] way_index;

  always @* begin
    way_hit    = select_macro_hit;
    way_valid  = select_macro_valid;
    way_useful = select_macro_useful;
    way_index  = select_macro_index;
    for (k = 0; k < 5; k = k + 1) begin
      for (c = 0; c < 4; c = c + 1) begin
        for (w = 0; w < 6; w = w + 1) begin
          if (forward_set_match[4*k + c] && (forward_sig_way[3*k +: 3] == w[2:0])) begin
            way_hit[6*c + w]            = forward_tag_match[4*k + c];
            way_valid[6*c + w]          = forward_sig_word[32*k + 31];
            way_useful[2*(6*c + w) +: 2] = forward_sig_word[32*k +: 2];
            way_index[11*(6*c + w) +: 11] = forward_sig_word[32*k + 2 +: 11];
          end
        end
      end
    end
  end

  // ==========================================================================
  // SEL: way select, victims and longest match
  // ==========================================================================

  reg  [3:0]  comp_hit;
  reg  [23:0] first_hit;
  reg  [11:0] hit_way;
  reg  [11:0] victim_way;
  reg  [23:0] least_useful;
  reg  [3:0]  comp_full;
  reg         seen;
  reg         seen_victim;
  reg         lower_or_equal;

  always @* begin
    comp_hit   = 4'd0;
    first_hit  = 24'd0;
    hit_way    = 12'd0;
    victim_way = 12'd0;
    comp_full  = 4'd0;
    for (c = 0; c < 4; c = c + 1) begin

      // Lowest hitting way
      seen = 1'b0;
      for (w = 0; w < 6; w = w + 1) begin
        if (way_hit[6*c + w] && !seen) begin
          seen                = 1'b1;
          first_hit[6*c + w]  = 1'b1;
          hit_way[3*c +: 3]   = w[2:0];
        end
      end
      comp_hit[c] = seen;

      // Lowest useful bits, lower way on a tie, compared in parallel
      for (w = 0; w < 6; w = w + 1) begin
        lower_or_equal = 1'b1;
        for (j = 0; j < 6; j = j + 1) begin
          if (j < w) begin
            lower_or_equal = lower_or_equal &
                             (way_useful[2*(6*c + w) +: 2] < way_useful[2*(6*c + j) +: 2]);
          end else if (j > w) begin
            lower_or_equal = lower_or_equal &
                             (way_useful[2*(6*c + w) +: 2] <= way_useful[2*(6*c + j) +: 2]);
          end
        end
        least_useful[6*c + w] = lower_or_equal;
      end

      // Lowest invalid way, else the least useful
      seen_victim  = 1'b0;
      comp_full[c] = &way_valid[6*c +: 6];
      for (w = 0; w < 6; w = w + 1) begin
        if (!way_valid[6*c + w] && !seen_victim) begin
          seen_victim        = 1'b1;
          victim_way[3*c +: 3] = w[2:0];
        end
      end
      if (comp_full[c]) begin
        for (w = 0; w < 6; w = w + 1) begin
          if (least_useful[6*c + w]) begin
            victim_way[3*c +: 3] = w[2:0];
          end
        end
      end
    end
  end

  wire [1:0] long_comp = comp_hit[3] ? 2'd3 :
                         comp_hit[2] ? 2'd2 :
                         comp_hit[1] ? 2'd1 : 2'd0;

  // Each component merges its hitting way first, and the component hits
  // pick the winner last, so that the long chain to the target address
  // registers does not pass through the encoded component number.
  reg  [43:0] comp_index;
  reg  [7:0]  comp_useful;

  always @* begin
    comp_index  = 44'd0;
    comp_useful = 8'd0;
    for (c = 0; c < 4; c = c + 1) begin
      for (w = 0; w < 6; w = w + 1) begin
        comp_index[11*c +: 11] = comp_index[11*c +: 11] |
                                 ({11{first_hit[6*c + w]}} & way_index[11*(6*c + w) +: 11]);
        comp_useful[2*c +: 2]  = comp_useful[2*c +: 2] |
                                 ({2{first_hit[6*c + w]}} & way_useful[2*(6*c + w) +: 2]);
      end
    end
  end

  wire [10:0] long_index  = comp_hit[3] ? comp_index[43:33] :
                            comp_hit[2] ? comp_index[32:22] :
                            comp_hit[1] ? comp_index[21:11] : comp_index[10:0];
  wire [1:0]  long_useful = comp_hit[3] ? comp_useful[7:6] :
                            comp_hit[2] ? comp_useful[5:4] :
                            comp_hit[1] ? comp_useful[3:2] : comp_useful[1:0];

  assign select_hit  = select_lookup & (|comp_hit);
  assign select_tset = long_index[10:4];
  assign select_tway = long_index[3:0];

  // ==========================================================================
  // TADDR registers
  // ==========================================================================

  reg         access_lookup;
  reg         access_hit;
  reg  [1:0]  access_thread;
  reg  [1:0]  access_comp;
  reg  [7:0]  access_set;
  reg  [17:0] access_tag;
  reg  [2:0]  access_way;
  reg  [1:0]  access_useful;
  reg  [6:0]  access_tset;
  reg  [3:0]  access_tway;

  always @(posedge clk) begin
    if (rst) begin
      access_lookup  <= 1'b0;
      access_hit     <= 1'b0;
      access_thread  <= 2'd0;
      access_comp    <= 2'd0;
      access_set     <= 8'd0;
      access_tag     <= 18'd0;
      access_way     <= 3'd0;
      access_useful  <= 2'd0;
      access_tset    <= 7'd0;
      access_tway    <= 4'd0;
      ways_valid     <= 1'b0;
      ways_thread    <= 2'd0;
      ways_serial    <= 6'd0;
      ways_record    <= 28'd0;
      event_sig_hits <= 1'b0;
    end else begin
      access_lookup  <= select_lookup;
      access_hit     <= select_hit;
      access_thread  <= select_thread;
      access_comp    <= long_comp;
      access_set     <= select_sets[8*long_comp +: 8];
      access_tag     <= select_tags[18*long_comp +: 18];
      access_way     <= hit_way[3*long_comp +: 3];
      access_useful  <= long_useful;
      access_tset    <= long_index[10:4];
      access_tway    <= long_index[3:0];
      ways_valid     <= select_lookup;
      ways_thread    <= select_thread;
      ways_serial    <= select_serial;
      for (c = 0; c < 4; c = c + 1) begin
        ways_record[7*c +: 7] <= {comp_hit[c], hit_way[3*c +: 3], victim_way[3*c +: 3]};
      end
      event_sig_hits <= select_hit;
    end
  end

  // ==========================================================================
  // TREAD registers
  // ==========================================================================

  wire winner_clk;

  ipf_clock_gate u_winner_gate (
    .clk         (clk),
    .enable      (access_lookup | rst),
    .test_enable (scan_en),
    .gated_clk   (winner_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      winner_lookup <= 1'b0;
      winner_hit    <= 1'b0;
    end else begin
      winner_lookup <= access_lookup;
      winner_hit    <= access_hit;
    end
  end

  always @(posedge winner_clk) begin
    if (rst) begin
      winner_thread <= 2'd0;
      winner_comp   <= 2'd0;
      winner_set    <= 8'd0;
      winner_tag    <= 18'd0;
      winner_way    <= 3'd0;
      winner_useful <= 2'd0;
      winner_tset   <= 7'd0;
      winner_tway   <= 4'd0;
    end else begin
      winner_thread <= access_thread;
      winner_comp   <= access_comp;
      winner_set    <= access_set;
      winner_tag    <= access_tag;
      winner_way    <= access_way;
      winner_useful <= access_useful;
      winner_tset   <= access_tset;
      winner_tway   <= access_tway;
    end
  end

endmodule
