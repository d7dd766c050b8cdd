// ============================================================================
// ipf_tracker.v : per-thread tracker of recent prefetches
// ============================================================================

module ipf_tracker #(
  parameter THREAD = 0
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire [7:0]  cfg_track_age,
  input  wire        age_tick,

  input  wire        lk_valid,
  input  wire [1:0]  lk_thread,
  input  wire [41:0] lk_line,
  input  wire [15:0] lk_vector,
  input  wire [1:0]  lk_sig_comp,
  input  wire [7:0]  lk_sig_set,
  input  wire [17:0] lk_sig_tag,
  input  wire [2:0]  lk_sig_way,
  input  wire [1:0]  lk_sig_useful,
  input  wire [6:0]  lk_tgt_set,
  input  wire [3:0]  lk_tgt_way,
  input  wire        lk_sig_stale,
  input  wire        lk_tgt_stale,

  input  wire        exp_free,
  output reg         exp_valid,
  output reg  [41:0] exp_line,
  output reg  [15:0] exp_vector,

  input  wire        cm_valid,
  input  wire [1:0]  cm_thread,
  input  wire [1:0]  cm_kind,
  input  wire [45:0] cm_target,
  input  wire [31:0] train_sets,
  input  wire [71:0] train_tags,

  output reg         tk_match,
  output reg  [2:0]  tk_lengthen,
  output reg  [6:0]  tk_tgt_set,
  output reg  [3:0]  tk_tgt_way,
  output reg         tk_tgt_stale,

  input  wire        ws_sig_valid,
  input  wire [1:0]  ws_sig_comp,
  input  wire [7:0]  ws_sig_set,
  input  wire [2:0]  ws_sig_way,
  input  wire        ws_tgt_new,
  input  wire [6:0]  ws_tgt_set,
  input  wire [3:0]  ws_tgt_way,

  output reg         uu_valid,
  output reg  [1:0]  uu_comp,
  output reg  [7:0]  uu_set,
  output reg  [2:0]  uu_way,
  output reg  [31:0] uu_word,
  output reg         uu_stale,
  input  wire        uu_grant,

  output reg         event_repeat,
  output reg         event_expansion_drop,
  output reg         event_used,
  output reg         event_aged_unused,
  output reg         event_update_drop
);

  localparam KIND_CALL = 2'd1;

  // ==========================================================================
  // Entry views
  // ==========================================================================

  wire [15:0] entry_valid;
  wire [15:0] entry_used;
  wire [15:0] entry_sig_stale;
  wire [15:0] entry_tgt_stale;
  wire [7:0]  entry_age        [0:15];
  wire [1:0]  entry_sig_comp   [0:15];
  wire [7:0]  entry_sig_set    [0:15];
  wire [17:0] entry_sig_tag    [0:15];
  wire [2:0]  entry_sig_way    [0:15];
  wire [1:0]  entry_sig_useful [0:15];
  wire [6:0]  entry_tgt_set    [0:15];
  wire [3:0]  entry_tgt_way    [0:15];

  // Queue pointers
  reg  [3:0] head;
  reg  [3:0] tail;
  reg  [4:0] count;

  // ==========================================================================
  // Lookup compare and insert
  // ==========================================================================

  wire        lookup_here;
  wire [15:0] lookup_hit;
  wire        repeat_hit;
  wire        insert;
  wire        expansion_drop;
  wire        full;
  wire        forced_ageout;

  assign lookup_here    = lk_valid & (lk_thread == THREAD);
  assign repeat_hit     = |lookup_hit;
  assign insert         = lookup_here & ~repeat_hit & exp_free;
  assign expansion_drop = lookup_here & ~repeat_hit & ~exp_free;
  assign full           = count[4];
  assign forced_ageout  = insert & full;

  // A write broadcast in the insert cycle also marks the new entry
  wire insert_sig_stale;
  wire insert_tgt_stale;

  assign insert_sig_stale = lk_sig_stale
                          | (ws_sig_valid
                             & (ws_sig_comp == lk_sig_comp)
                             & (ws_sig_set == lk_sig_set)
                             & (ws_sig_way == lk_sig_way));
  assign insert_tgt_stale = lk_tgt_stale
                          | (ws_tgt_new
                             & (ws_tgt_set == lk_tgt_set)
                             & (ws_tgt_way == lk_tgt_way));

  // Expansion load
  wire exp_clk;

  ipf_clock_gate u_exp_gate (
    .clk         (clk),
    .enable      (insert | rst),
    .test_enable (scan_en),
    .gated_clk   (exp_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      exp_valid <= 1'b0;
    end else begin
      exp_valid <= insert;
    end
  end

  always @(posedge exp_clk) begin
    exp_line   <= lk_line;
    exp_vector <= lk_vector;
  end

  // ==========================================================================
  // Commit compare
  // ==========================================================================

  wire        commit_here;
  wire        list_enter;
  wire [41:0] commit_line;
  wire [15:0] commit_hit;
  wire [15:0] lengthen_hit;

  assign commit_here = cm_valid & (cm_thread == THREAD) & (cm_kind == KIND_CALL);
  assign commit_line = cm_target[45:4];

  // Training signatures, sampled in C1 and compared in C2, because they come
  // from the signature unit across the die
  wire        sample_clk;
  reg         sampled_commit;
  reg  [31:0] sampled_sets;
  reg  [71:0] sampled_tags;

  ipf_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (commit_here | rst),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always @(posedge sample_clk) begin
    sampled_sets <= train_sets;
    sampled_tags <= train_tags;
  end

  // The compare in C2 sees the entries as they stood in C1. An entry inserted
  // in C1 is left out, and one that aged out in C1 is found in the lengthen
  // list, where the entry it pushed out is kept for that cycle.
  reg        inserted_last;
  reg        list_shifted;
  wire [3:0] inserted_slot;

  assign inserted_slot = tail - 4'd1;

  always @(posedge clk) begin
    if (rst) begin
      sampled_commit <= 1'b0;
      inserted_last  <= 1'b0;
      list_shifted   <= 1'b0;
    end else begin
      sampled_commit <= commit_here;
      inserted_last  <= insert;
      list_shifted   <= list_enter;
    end
  end

  // ==========================================================================
  // Write broadcast compare
  // ==========================================================================

  wire [15:0] ws_sig_hit;
  wire [15:0] ws_tgt_hit;

  // ==========================================================================
  // Head age-out
  // ==========================================================================

  wire        head_used_now;
  wire        head_sig_stale_now;
  wire        head_timeout;
  wire        request_free;
  wire        head_needs_update;
  wire        timeout_ageout;
  wire        ageout;
  wire        load_request;
  wire        update_drop;
  wire [1:0]  head_useful;
  wire [1:0]  new_useful;

  assign head_used_now      = entry_used[head] | commit_hit[head];
  assign head_sig_stale_now = entry_sig_stale[head] | ws_sig_hit[head];
  assign head_needs_update  = ~head_sig_stale_now;
  assign head_timeout       = entry_valid[head] & (entry_age[head] > cfg_track_age);
  assign request_free       = ~uu_valid | uu_grant;

  // A timed-out head waits while the request register is held. A head pushed
  // out by an insert cannot wait, so its update is dropped instead.
  assign timeout_ageout = head_timeout & (request_free | ~head_needs_update);
  assign ageout         = forced_ageout | timeout_ageout;
  assign load_request   = ageout & head_needs_update & request_free;
  assign update_drop    = forced_ageout & head_needs_update & ~request_free;

  assign head_useful = entry_sig_useful[head];
  assign new_useful  = head_used_now ? ((head_useful == 2'd3) ? 2'd3 : head_useful + 2'd1)
                                     : ((head_useful == 2'd0) ? 2'd0 : head_useful - 2'd1);

  // Pointers
  always @(posedge clk) begin
    if (rst) begin
      head  <= 4'd0;
      tail  <= 4'd0;
      count <= 5'd0;
    end else begin
      head  <= head + {3'd0, ageout};
      tail  <= tail + {3'd0, insert};
      count <= count + {4'd0, insert} - {4'd0, ageout};
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  genvar i;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_entry
      wire        insert_here;
      wire        remove_here;
      wire        status_enable;
      wire        payload_clk;
      wire        status_clk;
      wire [7:0]  train_set;
      wire [17:0] train_tag;
      reg         valid;
      reg         used;
      reg         sig_stale;
      reg         tgt_stale;
      reg  [7:0]  age;
      reg  [41:0] line;
      reg  [1:0]  sig_comp;
      reg  [7:0]  sig_set;
      reg  [17:0] sig_tag;
      reg  [2:0]  sig_way;
      reg  [1:0]  sig_useful;
      reg  [6:0]  tgt_set;
      reg  [3:0]  tgt_way;

      // Compares
      assign lookup_hit[i] = valid & (line == lk_line);
      assign commit_hit[i] = commit_here & valid & (line == commit_line);
      assign ws_sig_hit[i] = ws_sig_valid & valid
                           & (sig_comp == ws_sig_comp)
                           & (sig_set == ws_sig_set)
                           & (sig_way == ws_sig_way);
      assign ws_tgt_hit[i] = ws_tgt_new & valid
                           & (tgt_set == ws_tgt_set)
                           & (tgt_way == ws_tgt_way);

      // Training signature at this entry's own length
      assign train_set       = sampled_sets[8*sig_comp +: 8];
      assign train_tag       = sampled_tags[18*sig_comp +: 18];
      assign lengthen_hit[i] = sampled_commit & valid & ~used
                             & ~(inserted_last & (inserted_slot == i))
                             & (sig_set == train_set)
                             & (sig_tag == train_tag);

      assign insert_here   = insert & (tail == i);
      assign remove_here   = ageout & (head == i);
      assign status_enable = insert_here | remove_here | commit_hit[i]
                           | (age_tick & valid) | ws_sig_hit[i] | ws_tgt_hit[i];

      // Payload
      ipf_clock_gate u_payload_gate (
        .clk         (clk),
        .enable      (insert_here | rst),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
      );

      always @(posedge payload_clk) begin
        line       <= lk_line;
        sig_comp   <= lk_sig_comp;
        sig_set    <= lk_sig_set;
        sig_tag    <= lk_sig_tag;
        sig_way    <= lk_sig_way;
        sig_useful <= lk_sig_useful;
        tgt_set    <= lk_tgt_set;
        tgt_way    <= lk_tgt_way;
      end

      // Status
      ipf_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (status_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
      );

      always @(posedge status_clk) begin
        if (rst) begin
          valid     <= 1'b0;
          used      <= 1'b0;
          sig_stale <= 1'b0;
          tgt_stale <= 1'b0;
          age       <= 8'd0;
        end else if (insert_here) begin
          valid     <= 1'b1;
          used      <= 1'b0;
          sig_stale <= insert_sig_stale;
          tgt_stale <= insert_tgt_stale;
          age       <= 8'd0;
        end else if (remove_here) begin
          valid <= 1'b0;
        end else begin
          used      <= used | commit_hit[i];
          sig_stale <= sig_stale | ws_sig_hit[i];
          tgt_stale <= tgt_stale | ws_tgt_hit[i];
          if (age_tick && (age != 8'hFF)) begin
            age <= age + 8'd1;
          end
        end
      end

      assign entry_valid[i]      = valid;
      assign entry_used[i]       = used;
      assign entry_sig_stale[i]  = sig_stale;
      assign entry_tgt_stale[i]  = tgt_stale;
      assign entry_age[i]        = age;
      assign entry_sig_comp[i]   = sig_comp;
      assign entry_sig_set[i]    = sig_set;
      assign entry_sig_tag[i]    = sig_tag;
      assign entry_sig_way[i]    = sig_way;
      assign entry_sig_useful[i] = sig_useful;
      assign entry_tgt_set[i]    = tgt_set;
      assign entry_tgt_way[i]    = tgt_way;
    end
  endgenerate

  // ==========================================================================
  // Lengthen list
  // ==========================================================================

  wire       list_clk;
  wire [4:0] list_hit;
  reg  [4:0] list_valid;
  reg  [1:0] list_comp [0:4];
  reg  [7:0] list_set  [0:4];
  reg [17:0] list_tag  [0:4];

  assign list_enter = ageout & ~head_used_now;

  ipf_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_enter | rst),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // Newest at position 0. Position 4 holds the entry dropped by the last
  // shift, which the compare in C2 still needs.
  always @(posedge list_clk) begin
    if (rst) begin
      list_valid <= 5'd0;
    end else begin
      list_valid   <= {list_valid[3:0], 1'b1};
      list_comp[0] <= entry_sig_comp[head];
      list_set[0]  <= entry_sig_set[head];
      list_tag[0]  <= entry_sig_tag[head];
      list_comp[1] <= list_comp[0];
      list_set[1]  <= list_set[0];
      list_tag[1]  <= list_tag[0];
      list_comp[2] <= list_comp[1];
      list_set[2]  <= list_set[1];
      list_tag[2]  <= list_tag[1];
      list_comp[3] <= list_comp[2];
      list_set[3]  <= list_set[2];
      list_tag[3]  <= list_tag[2];
      list_comp[4] <= list_comp[3];
      list_set[4]  <= list_set[3];
      list_tag[4]  <= list_tag[3];
    end
  end

  genvar j;

  generate
    for (j = 0; j < 5; j = j + 1) begin : g_list_compare
      wire present;

      if (j == 4) begin : g_dropped
        assign present = list_valid[j] & list_shifted;
      end else begin : g_kept
        assign present = list_valid[j];
      end

      assign list_hit[j] = sampled_commit & present
                         & (list_set[j] == sampled_sets[8*list_comp[j] +: 8])
                         & (list_tag[j] == sampled_tags[18*list_comp[j] +: 18]);
    end
  endgenerate

  // ==========================================================================
  // Training and stack results
  // ==========================================================================

  reg [3:0] component_hit;
  reg [6:0] match_tgt_set;
  reg [3:0] match_tgt_way;
  reg       match_tgt_stale;

  integer k;

  always @(*) begin
    component_hit   = 4'd0;
    match_tgt_set   = 7'd0;
    match_tgt_way   = 4'd0;
    match_tgt_stale = 1'b0;
    for (k = 0; k < 16; k = k + 1) begin
      if (lengthen_hit[k]) begin
        component_hit[entry_sig_comp[k]] = 1'b1;
      end
      if (commit_hit[k]) begin
        match_tgt_set   = match_tgt_set | entry_tgt_set[k];
        match_tgt_way   = match_tgt_way | entry_tgt_way[k];
        match_tgt_stale = match_tgt_stale | entry_tgt_stale[k] | ws_tgt_hit[k];
      end
    end
    for (k = 0; k < 5; k = k + 1) begin
      if (list_hit[k]) begin
        component_hit[list_comp[k]] = 1'b1;
      end
    end
  end

  // A hit at 32 calls cannot double, so it asks for 32 calls again
  always @(posedge clk) begin
    if (rst) begin
      tk_match     <= 1'b0;
      tk_lengthen  <= 3'd0;
      tk_tgt_set   <= 7'd0;
      tk_tgt_way   <= 4'd0;
      tk_tgt_stale <= 1'b0;
    end else begin
      tk_match     <= |commit_hit;
      tk_lengthen  <= {component_hit[3] | component_hit[2], component_hit[1], component_hit[0]};
      tk_tgt_set   <= match_tgt_set;
      tk_tgt_way   <= match_tgt_way;
      tk_tgt_stale <= match_tgt_stale;
    end
  end

  // ==========================================================================
  // Useful-bit update request
  // ==========================================================================

  wire request_clk;

  ipf_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (load_request | rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      uu_valid <= 1'b0;
    end else if (load_request) begin
      uu_valid <= 1'b1;
    end else if (uu_grant) begin
      uu_valid <= 1'b0;
    end
  end

  always @(posedge request_clk) begin
    uu_comp <= entry_sig_comp[head];
    uu_set  <= entry_sig_set[head];
    uu_way  <= entry_sig_way[head];
    uu_word <= {1'b1, entry_sig_tag[head], entry_tgt_set[head], entry_tgt_way[head], new_useful};
  end

  // A signature write to the entry while the request waits makes it stale.
  // The flag goes with the request, and the table control drops the write.
  wire request_sig_hit;

  assign request_sig_hit = uu_valid & ws_sig_valid
                         & (ws_sig_comp == uu_comp)
                         & (ws_sig_set == uu_set)
                         & (ws_sig_way == uu_way);

  always @(posedge clk) begin
    if (rst) begin
      uu_stale <= 1'b0;
    end else if (load_request) begin
      uu_stale <= 1'b0;
    end else if (request_sig_hit) begin
      uu_stale <= 1'b1;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      event_repeat         <= 1'b0;
      event_expansion_drop <= 1'b0;
      event_used           <= 1'b0;
      event_aged_unused    <= 1'b0;
      event_update_drop    <= 1'b0;
    end else begin
      event_repeat         <= lookup_here & repeat_hit;
      event_expansion_drop <= expansion_drop;
      event_used           <= |(commit_hit & ~entry_used);
      event_aged_unused    <= ageout & ~head_used_now;
      event_update_drop    <= update_drop;
    end
  end

endmodule
