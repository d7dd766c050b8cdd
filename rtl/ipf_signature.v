// ============================================================================
// ipf_signature.v : per-thread call histories, signatures and repair
// ============================================================================

module ipf_signature #(
  parameter THREAD_ID = 0
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        init_busy,

  // Predicted call
  input  wire        call_valid,
  input  wire [1:0]  call_thread,
  input  wire [15:0] call_element,

  // Commit record, a committed call of this thread
  input  wire        cm_call,
  input  wire [15:0] cm_element,
  input  wire [47:6] cm_line,

  // Replay lookup arbitration
  output wire        replay_request,
  input  wire        replay_grant,

  // Lookup request
  output reg         lookup_valid,
  output reg         lookup_replay,
  output reg  [5:0]  lookup_serial,
  output reg  [31:0] lookup_sets,
  output reg  [71:0] lookup_tags,

  // Recorded ways of a lookup
  input  wire        ways_valid,
  input  wire [1:0]  ways_thread,
  input  wire [5:0]  ways_serial,
  input  wire [27:0] ways_record,

  // Training
  output reg         tr_valid,
  output reg  [1:0]  tr_thread,
  output reg  [47:6] tr_line,
  output reg  [31:0] tr_sets,
  output reg  [71:0] tr_tags,
  output reg         tr_ways_valid,
  output reg  [27:0] tr_ways,

  output wire [31:0] train_sets,
  output wire [71:0] train_tags,

  output reg         event_repair
);

  localparam [1:0] ID    = THREAD_ID;
  localparam       DEPTH = 16;

  integer c;
  genvar  g;

  // ==========================================================================
  // Signature arithmetic
  // ==========================================================================

  function [7:0] rotl8;
    input [7:0] value;
    input integer amount;
    begin
      rotl8 = (value << amount) | (value >> (8 - amount));
    end
  endfunction

  function [17:0] rotl18;
    input [17:0] value;
    input integer amount;
    begin
      rotl18 = (value << amount) | (value >> (18 - amount));
    end
  endfunction

  function [7:0] fold8;
    input [15:0] element;
    begin
      fold8 = element[7:0] ^ element[15:8];
    end
  endfunction

  function [17:0] fold18;
    input [15:0] element;
    begin
      fold18 = {element[15:14], element};
    end
  endfunction

  // All four signatures after element enters the history, returned as
  // {tags, sets}. The leaving element of length L is h(L-1) before the shift.
  function [103:0] advance;
    input [31:0]  sets;
    input [71:0]  tags;
    input [511:0] history;
    input [15:0]  element;
    reg   [15:0]  leaving;
    reg   [31:0]  new_sets;
    reg   [71:0]  new_tags;
    integer       length;
    integer       comp;
    begin
      for (comp = 0; comp < 4; comp = comp + 1) begin
        length  = 4 << comp;
        leaving = history[16*(length - 1) +: 16];
        new_sets[8*comp +: 8]   = rotl8(sets[8*comp +: 8], 1) ^ fold8(element) ^
                                  rotl8(fold8(leaving), length % 8);
        new_tags[18*comp +: 18] = rotl18(tags[18*comp +: 18], 1) ^ fold18(element) ^
                                  rotl18(fold18(leaving), length % 18);
      end
      advance = {new_tags, new_sets};
    end
  endfunction

  // ==========================================================================
  // In-flight queue state
  // ==========================================================================

  reg  [3:0]  held_head;
  reg  [4:0]  held_count;
  reg  [5:0]  tail;
  reg  [15:0] held_live;

  wire [255:0] entry_element;
  wire [31:0]  entry_generation;
  wire [15:0]  entry_looked;
  wire [15:0]  entry_pending;
  wire [15:0]  entry_ways_valid;
  wire [447:0] entry_ways;

  reg         held_replay_active;
  reg  [3:0]  held_replay_pointer;
  reg  [4:0]  held_replay_left;

  // A commit that matches a later entry registers that entry, and the entries
  // from the head to it leave in the next cycle. Every reader of the queue
  // takes the state below, with that drop applied, so the timing of the
  // oldest-match choice never shows.
  reg         drop_pending;
  reg  [15:0] drop_first;
  reg         drop_keep_head;

  function [3:0] encode16;
    input [15:0] onehot;
    integer      bit_index;
    begin
      encode16 = 4'd0;
      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
        if (onehot[bit_index]) begin
          encode16 = encode16 | bit_index[3:0];
        end
      end
    end
  endfunction

  // Positions as one-hot vectors, so that the drop reaches the compares and
  // the replay mux without an adder
  wire [15:0] drop_next_onehot = {drop_first[14:0], drop_first[15]};
  wire [15:0] held_head_onehot = 16'd1 << held_head;
  wire [15:0] kept_onehot      = drop_keep_head ? held_head_onehot : 16'd0;

  reg  [15:0] from_held_head;
  reg  [15:0] up_to_first;

  always @* begin
    for (c = 0; c < DEPTH; c = c + 1) begin
      from_held_head[c] = (c[3:0] >= held_head);
      up_to_first[c]    = |(drop_first & ~((16'd1 << c) - 16'd1));
    end
  end

  wire        drop_no_wrap = |(drop_first & from_held_head);
  wire [15:0] drop_range   = drop_no_wrap ? (from_held_head & up_to_first) : (from_held_head | up_to_first);
  wire [15:0] drop_leave   = drop_pending ? (drop_range & ~kept_onehot) : 16'd0;

  wire [3:0] drop_head  = encode16(drop_next_onehot);
  wire [3:0] drop_span  = drop_head - held_head;
  wire [4:0] drop_count = drop_pending ? ((drop_span == 4'd0) ? 5'd16 : {1'b0, drop_span}) : 5'd0;

  // Queue state seen in this cycle. A replay left and a count drop by the
  // same amount, so their equality is taken from the held values.
  wire [15:0] head_onehot    = drop_pending ? drop_next_onehot : held_head_onehot;
  wire [3:0]  head           = drop_pending ? drop_head : held_head;
  wire [4:0]  count          = held_count - drop_count;
  wire        full           = held_count[4] & ~drop_pending;
  wire [15:0] entry_live     = held_live & ~drop_leave;
  wire [15:0] replay_onehot  = drop_pending ? drop_next_onehot : (16'd1 << held_replay_pointer);
  wire [3:0]  replay_pointer = drop_pending ? drop_head : held_replay_pointer;
  wire [4:0]  replay_left    = held_replay_left - drop_count;
  wire        replay_at_end  = (held_replay_left == held_count);
  wire        replay_active  = drop_pending ? |(drop_next_onehot & held_live & ~(held_head_onehot & ~kept_onehot))
                                            : held_replay_active;

  // ==========================================================================
  // Commit compare, C1
  // ==========================================================================

  wire        commit         = cm_call;
  wire [15:0] commit_element = cm_element;

  wire [15:0] entry_match;

  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : compare
      assign entry_match[g] = entry_live[g] & (entry_element[16*g +: 16] == commit_element);
    end
  endgenerate

  // The head match is taken from the entry compares by the head position,
  // so that the repair decision waits neither for an element mux nor for
  // the oldest-match choice
  reg  [15:0] replay_element;

  always @* begin
    replay_element = 16'd0;
    for (c = 0; c < DEPTH; c = c + 1) begin
      replay_element = replay_element | ({16{replay_onehot[c]}} & entry_element[16*c +: 16]);
    end
  end

  wire        head_match   = commit & (|(head_onehot & entry_match));
  wire        match_any    = |entry_match;
  wire        repair       = commit & ~head_match;

  // Oldest later match, registered as a drop
  reg  [15:0] at_or_after_head;
  reg  [15:0] match_first;
  reg         match_below;

  always @* begin
    for (c = 0; c < DEPTH; c = c + 1) begin
      at_or_after_head[c] = |(head_onehot & ((16'd2 << c) - 16'd1));
    end
  end

  wire [15:0] match_upper = entry_match & at_or_after_head;
  wire [15:0] match_pick  = (|match_upper) ? match_upper : entry_match;

  always @* begin
    match_below = 1'b0;
    for (c = 0; c < DEPTH; c = c + 1) begin
      match_first[c] = match_pick[c] & ~match_below;
      match_below    = match_below | match_pick[c];
    end
  end

  wire drop_start = repair & match_any;

  // ==========================================================================
  // Predicted call and replay
  // ==========================================================================

  wire call    = call_valid & (call_thread == ID);
  wire discard = call & full & ~(commit & match_any);
  // A head match leaves the rebuilt history unchanged, so a replay that has
  // passed the head goes on. Restarting it at every commit never let a replay
  // under steady commits finish.
  wire replay_at_head = replay_active & replay_at_end;
  wire restart        = commit & (repair | replay_at_head);

  // A head match and a discard each take the head, and never both
  wire       leave_one  = head_match | discard;
  wire [4:0] count_stay = count + {4'b0000, call};
  wire [4:0] count_less = count_stay - 5'd1;
  wire [3:0] head_next  = leave_one ? (head + 4'd1) : head;
  wire [4:0] count_next = leave_one ? count_less : count_stay;
  wire       any_next   = leave_one ? (count_less != 5'd0) : (count_stay != 5'd0);

  wire        replay_lookup  = ~(|(replay_onehot & entry_looked)) & ~init_busy;

  assign replay_request = replay_active & replay_lookup;

  // The history registers take the step or the call without regard to a
  // restart in this cycle, because a restart reloads them in the next cycle
  wire step_early  = replay_active & (~replay_lookup | replay_grant);
  wire call_early  = call & ~replay_active;
  wire step        = step_early & ~restart;
  wire step_lookup = step & replay_lookup;
  wire call_shift  = call_early & ~restart;
  wire call_lookup = call_shift & ~init_busy;

  // A discarded entry that the replay has not reached takes the pointer along
  wire pointer_move = step | (discard & replay_at_end);

  // Replay position for both outcomes of the grant, selected last, because
  // the grant depends on the other threads' requests in the same cycle
  wire [4:0] left_still    = replay_left + {4'b0000, call};
  wire [4:0] left_moved    = left_still - 5'd1;
  wire [4:0] left_next     = pointer_move ? left_moved : left_still;
  wire       active_still  = replay_active & (left_still != 5'd0);
  wire       active_moved  = replay_active & (left_moved != 5'd0);
  wire [3:0] pointer_ahead = replay_pointer + 4'd1;

  wire [15:0] live_next;

  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : live
      assign live_next[g] = (entry_live[g] & ~(leave_one & head_onehot[g])) |
                            (call & (tail[3:0] == g));
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      held_live           <= 16'd0;
      held_head           <= 4'd0;
      held_count          <= 5'd0;
      tail                <= 6'd0;
      held_replay_active  <= 1'b0;
      held_replay_pointer <= 4'd0;
      held_replay_left    <= 5'd0;
      drop_pending        <= 1'b0;
      drop_first          <= 16'd0;
      drop_keep_head      <= 1'b0;
    end else begin
      held_live      <= live_next;
      held_head      <= head_next;
      held_count     <= count_next;
      tail           <= tail + {5'b00000, call};
      drop_pending   <= drop_start;
      drop_first     <= drop_start ? match_first : 16'd0;
      drop_keep_head <= call & (tail[3:0] == head);
      if (restart) begin
        held_replay_active  <= any_next;
        held_replay_pointer <= head_next;
        held_replay_left    <= count_next;
      end else if (held_replay_active) begin
        held_replay_active  <= pointer_move ? active_moved : active_still;
        held_replay_pointer <= pointer_move ? pointer_ahead : replay_pointer;
        held_replay_left    <= left_next;
      end
    end
  end

  // ==========================================================================
  // In-flight entries
  // ==========================================================================

  // Recorded ways are registered at the unit's input and written a cycle
  // later, because the route from the signature band ends here. Retire and
  // the retired-ways buffer take the registered record in that cycle.
  reg         ways_here;
  reg  [5:0]  ways_tag;
  reg  [27:0] ways_word;

  wire ways_in = ways_valid & (ways_thread == ID);
  wire ways_clk;

  ipf_clock_gate u_ways_in_gate (
    .clk         (clk),
    .enable      (ways_in | rst),
    .test_enable (scan_en),
    .gated_clk   (ways_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      ways_here <= 1'b0;
    end else begin
      ways_here <= ways_in;
    end
  end

  always @(posedge ways_clk) begin
    if (rst) begin
      ways_tag  <= 6'd0;
      ways_word <= 28'd0;
    end else begin
      ways_tag  <= ways_serial;
      ways_word <= ways_record;
    end
  end

  wire [3:0] ways_index = ways_tag[3:0];

  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : entry
      wire allocate    = call & (tail[3:0] == g);
      wire record_ways = ways_here & (ways_index == g) & (ways_tag[5:4] == entry_generation[2*g +: 2]) &
                         entry_pending[g];
      wire mark_lookup = step_lookup & replay_onehot[g];
      wire entry_clk;
      wire entry_ways_clk;

      reg  [15:0] element;
      reg  [1:0]  generation;
      reg         looked;
      reg         pending;
      reg         ways_ok;
      reg  [27:0] ways;

      assign entry_element[16*g +: 16]  = element;
      assign entry_generation[2*g +: 2] = generation;
      assign entry_looked[g]            = looked;
      assign entry_pending[g]           = pending;
      assign entry_ways_valid[g]        = ways_ok;
      assign entry_ways[28*g +: 28]     = ways;

      ipf_clock_gate u_gate (
        .clk         (clk),
        .enable      (allocate | record_ways | mark_lookup | repair | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (rst) begin
          element    <= 16'd0;
          generation <= 2'd0;
          looked     <= 1'b0;
          pending    <= 1'b0;
        end else if (allocate) begin
          element    <= call_element;
          generation <= tail[5:4];
          looked     <= call_lookup;
          pending    <= call_lookup;
        end else if (repair) begin
          pending    <= 1'b0;
        end else if (mark_lookup) begin
          looked     <= 1'b1;
          pending    <= 1'b1;
        end else if (record_ways) begin
          pending    <= 1'b0;
        end
      end

      // Recorded ways, kept apart from the replay mark and the commit so
      // that they wait for neither. Ways are only recorded for a pending
      // entry, and a pending entry is never marked, so the two never meet.
      // The word is taken even when a repair clears ways_ok in that cycle,
      // since it is never read without ways_ok.
      ipf_clock_gate u_ways_gate (
        .clk         (clk),
        .enable      (record_ways | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_ways_clk)
      );

      always @(posedge entry_ways_clk) begin
        if (rst) begin
          ways <= 28'd0;
        end else begin
          ways <= ways_word;
        end
      end

      always @(posedge entry_clk) begin
        if (rst) begin
          ways_ok <= 1'b0;
        end else if (allocate | repair) begin
          ways_ok <= 1'b0;
        end else if (record_ways) begin
          ways_ok <= 1'b1;
        end
      end
    end
  endgenerate

  // Ways of the head, including ways arriving in the commit cycle
  wire        head_ways_now = ways_here & (ways_index == head) & entry_pending[head] &
                              (ways_tag[5:4] == entry_generation[2*head +: 2]);
  wire        retire_valid  = entry_ways_valid[head] | head_ways_now;
  wire [27:0] retire_ways   = head_ways_now ? ways_word : entry_ways[28*head +: 28];

  // Ways that leave the signature table in the cycle of the head's commit
  // reach the unit a cycle later. The retired entry is remembered for that
  // cycle, and its ways go straight into the retired-ways buffer.
  reg        late_wait;
  reg  [5:0] late_tag;

  always @(posedge clk) begin
    if (rst) begin
      late_wait <= 1'b0;
      late_tag  <= 6'd0;
    end else begin
      late_wait <= commit & head_match & ~retire_valid & entry_pending[head];
      late_tag  <= {entry_generation[2*head +: 2], head};
    end
  end

  wire late_ways = late_wait & ways_here & (ways_tag == late_tag);

  // ==========================================================================
  // Speculative history
  // ==========================================================================

  reg  [511:0] spec_history;
  reg  [31:0]  spec_sets;
  reg  [71:0]  spec_tags;
  reg  [511:0] committed_history;
  reg  [31:0]  committed_sets;
  reg  [71:0]  committed_tags;
  reg  [31:0]  previous_sets;
  reg  [71:0]  previous_tags;

  // A restart reloads the history from the committed history in the next
  // cycle, when that holds the commit. The restart then selects no wide mux
  // in its own cycle, and the registers take the step or the call regardless
  // of it, since the reload replaces what they take.
  reg restart_pending;

  wire [511:0] spec_history_now = restart_pending ? committed_history : spec_history;
  wire [31:0]  spec_sets_now    = restart_pending ? committed_sets    : spec_sets;
  wire [71:0]  spec_tags_now    = restart_pending ? committed_tags    : spec_tags;

  // A replay in progress shifts only its own elements, so the element is
  // chosen without the grant
  wire [15:0]  shift_element = replay_active ? replay_element : call_element;
  wire         spec_shift    = call_early | step_early;
  wire [103:0] spec_advanced = advance(spec_sets_now, spec_tags_now, spec_history_now, shift_element);

  wire [511:0] committed_history_next = {committed_history[495:0], commit_element};
  wire [103:0] committed_advanced     = advance(committed_sets, committed_tags, committed_history, commit_element);

  always @(posedge clk) begin
    if (rst) begin
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= restart;
    end
  end

  wire spec_clk;

  ipf_clock_gate u_spec_gate (
    .clk         (clk),
    .enable      (spec_shift | restart_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (spec_clk)
  );

  always @(posedge spec_clk) begin
    if (rst) begin
      spec_history <= 512'd0;
      spec_sets    <= 32'd0;
      spec_tags    <= 72'd0;
    end else if (spec_shift) begin
      spec_history <= {spec_history_now[495:0], shift_element};
      spec_sets    <= spec_advanced[31:0];
      spec_tags    <= spec_advanced[103:32];
    end else begin
      spec_history <= spec_history_now;
      spec_sets    <= spec_sets_now;
      spec_tags    <= spec_tags_now;
    end
  end

  // Lookup request
  always @(posedge clk) begin
    if (rst) begin
      lookup_valid  <= 1'b0;
      lookup_replay <= 1'b0;
      lookup_serial <= 6'd0;
      lookup_sets   <= 32'd0;
      lookup_tags   <= 72'd0;
    end else begin
      lookup_valid  <= call_lookup | step_lookup;
      lookup_replay <= step_lookup;
      lookup_serial <= replay_active ? {entry_generation[2*replay_pointer +: 2], replay_pointer} : tail;
      lookup_sets   <= spec_advanced[31:0];
      lookup_tags   <= spec_advanced[103:32];
    end
  end

  // ==========================================================================
  // Committed history and training signatures
  // ==========================================================================

  wire committed_clk;

  ipf_clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit | rst),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always @(posedge committed_clk) begin
    if (rst) begin
      committed_history <= 512'd0;
      committed_sets    <= 32'd0;
      committed_tags    <= 72'd0;
      previous_sets     <= 32'd0;
      previous_tags     <= 72'd0;
    end else begin
      committed_history <= committed_history_next;
      committed_sets    <= committed_advanced[31:0];
      committed_tags    <= committed_advanced[103:32];
      previous_sets     <= committed_sets;
      previous_tags     <= committed_tags;
    end
  end

  // Retired ways of the last two committed calls. Ways that arrive late
  // for recent0 are held beside it until the next commit moves it on, so
  // that recent0 itself loads only at a commit.
  reg         recent0_valid;
  reg  [27:0] recent0_ways;
  reg         recent1_valid;
  reg  [27:0] recent1_ways;
  reg         late_held;
  reg  [27:0] late_held_ways;

  always @(posedge committed_clk) begin
    if (rst) begin
      recent0_valid <= 1'b0;
      recent0_ways  <= 28'd0;
      recent1_valid <= 1'b0;
      recent1_ways  <= 28'd0;
    end else begin
      recent0_valid <= head_match & retire_valid;
      recent0_ways  <= retire_ways;
      recent1_valid <= recent0_valid | late_ways | late_held;
      recent1_ways  <= late_ways ? ways_word : late_held ? late_held_ways : recent0_ways;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      late_held <= 1'b0;
    end else begin
      late_held <= ~commit & (late_ways | late_held);
    end
  end

  wire late_clk;

  ipf_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (late_ways | rst),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always @(posedge late_clk) begin
    if (rst) begin
      late_held_ways <= 28'd0;
    end else begin
      late_held_ways <= ways_word;
    end
  end

  assign train_sets = previous_sets;
  assign train_tags = previous_tags;

  always @(posedge clk) begin
    if (rst) begin
      tr_valid      <= 1'b0;
      tr_thread     <= ID;
      tr_line       <= 42'd0;
      tr_sets       <= 32'd0;
      tr_tags       <= 72'd0;
      tr_ways_valid <= 1'b0;
      tr_ways       <= 28'd0;
      event_repair  <= 1'b0;
    end else begin
      tr_valid      <= commit;
      tr_thread     <= ID;
      tr_line       <= cm_line;
      tr_sets       <= previous_sets;
      tr_tags       <= previous_tags;
      tr_ways_valid <= recent1_valid;
      tr_ways       <= recent1_ways;
      event_repair  <= repair;
    end
  end

endmodule
