// ============================================================================
// ipf_table_ctrl.v : table slot, queues, training and write control
// ============================================================================

module ipf_table_ctrl #(
  parameter THREADS = 4
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [1:0]   useful_init,
  input  wire [31:0]  ctx,

  // Lookup requests per thread
  input  wire [3:0]   lookup_valid,
  input  wire [3:0]   lookup_replay,
  input  wire [23:0]  lookup_serial,
  input  wire [127:0] lookup_sets,
  input  wire [287:0] lookup_tags,
  input  wire [3:0]   replay_request,
  output reg  [3:0]   replay_grant,

  // Training parts per thread
  input  wire [3:0]   tr_valid,
  input  wire [167:0] tr_line,
  input  wire [127:0] tr_sets,
  input  wire [287:0] tr_tags,
  input  wire [3:0]   tr_ways_valid,
  input  wire [111:0] tr_ways,
  input  wire [3:0]   tk_match,
  input  wire [11:0]  tk_lengthen,
  input  wire [31:0]  st_link,

  // Stack write-back
  input  wire         wb_valid,
  input  wire [1:0]   wb_thread,
  input  wire [6:0]   wb_tgt_set,
  input  wire [3:0]   wb_tgt_way,
  input  wire [47:6]  wb_line,
  input  wire [15:0]  wb_vector,

  // Useful-bit update
  input  wire         uu_valid,
  input  wire [1:0]   uu_comp,
  input  wire [7:0]   uu_set,
  input  wire [2:0]   uu_way,
  input  wire [31:0]  uu_word,
  input  wire         uu_stale,

  // Signature macros
  output wire [23:0]  sig_enable,
  output wire [23:0]  sig_write,
  output wire [31:0]  sig_address,
  output wire [31:0]  sig_write_data,
  output wire         slot_lookup,
  output wire [1:0]   slot_thread,
  output wire [5:0]   slot_serial,
  output wire [71:0]  slot_tags,

  // Signature forwarding candidates
  output wire [4:0]   forward_sig_valid,
  output wire [19:0]  forward_sig_set_match,
  output wire [19:0]  forward_sig_tag_match,
  output wire [14:0]  forward_sig_way,
  output wire [159:0] forward_sig_word,

  input  wire         select_hit,

  // Target access, registered for TADDR
  output wire         target_write,
  output wire         target_write_all,
  output wire         target_write_new,
  output wire [6:0]   target_write_set,
  output wire [3:0]   target_write_way,
  output wire [63:0]  target_write_data,
  output wire         search_launch,
  output wire [6:0]   search_set,
  output wire [34:0]  search_ltag,
  output wire [3:0]   epoch,

  // Target forwarding candidates
  output wire [5:0]   forward_target_valid,
  output wire [41:0]  forward_target_set,
  output wire [23:0]  forward_target_way,
  output wire [383:0] forward_target_word,

  // Stale-at-birth sources
  output wire         stale_sig_valid0,
  output wire [1:0]   stale_sig_comp0,
  output wire [7:0]   stale_sig_set0,
  output wire [2:0]   stale_sig_way0,
  output wire         stale_sig_valid1,
  output wire [1:0]   stale_sig_comp1,
  output wire [7:0]   stale_sig_set1,
  output wire [2:0]   stale_sig_way1,

  // Search result
  input  wire         found_valid,
  input  wire         found_hit,
  input  wire [3:0]   found_way,
  input  wire [7:0]   found_context,
  input  wire [15:0]  found_vector,

  // Write broadcast
  output reg          ws_sig_valid,
  output reg  [1:0]   ws_sig_comp,
  output reg  [7:0]   ws_sig_set,
  output reg  [2:0]   ws_sig_way,
  output reg          ws_tgt_new,
  output reg  [6:0]   ws_tgt_set,
  output reg  [3:0]   ws_tgt_way,
  output reg          ws_link_valid,
  output reg  [1:0]   ws_thread,
  output reg  [7:0]   ws_link,
  output wire [34:0]  ws_tgt_ltag,

  output reg          init_busy,

  // Counter events
  output reg          event_lookups,
  output reg  [1:0]   event_lookup_drops,
  output reg          event_trainings,
  output reg  [1:0]   event_train_drops_queue,
  output reg          event_train_drops_ways,
  output reg          event_writes,
  output reg          event_lengthened
);

  // ==========================================================================
  // Record layouts
  // ==========================================================================

  // Lookup request
  localparam LR_TAGS     = 0;
  localparam LR_SETS     = 72;
  localparam LR_SERIAL   = 104;
  localparam LR_THREAD   = 110;
  localparam LR_WIDTH    = 112;

  // Training queue entry
  localparam TQ_LINK     = 0;
  localparam TQ_VECTOR   = 8;
  localparam TQ_LINE     = 24;
  localparam TQ_TWAY     = 66;
  localparam TQ_TSET     = 70;
  localparam TQ_WORD     = 77;
  localparam TQ_WAY      = 109;
  localparam TQ_SET      = 112;
  localparam TQ_COMP     = 120;
  localparam TQ_THREAD   = 122;
  localparam TQ_KIND     = 124;
  localparam TQ_WIDTH    = 126;

  localparam KIND_TRAIN  = 2'd0;
  localparam KIND_BACK   = 2'd1;
  localparam KIND_USEFUL = 2'd2;

  // Pending-write entry
  localparam PW_LINK     = 0;
  localparam PW_THREAD   = 8;
  localparam PW_LINK_V   = 10;
  localparam PW_TGT_WORD = 11;
  localparam PW_TGT_WAY  = 71;
  localparam PW_TGT_SET  = 75;
  localparam PW_TGT_NEW  = 82;
  localparam PW_TGT_V    = 83;
  localparam PW_SIG_WORD = 84;
  localparam PW_SIG_WAY  = 116;
  localparam PW_SIG_SET  = 119;
  localparam PW_SIG_COMP = 127;
  localparam PW_SIG_V    = 129;
  localparam PW_WIDTH    = 130;

  localparam [3:0] THREAD_MASK = (THREADS >= 4) ? 4'b1111 :
                                 (THREADS == 3) ? 4'b0111 : 4'b0011;

  integer t;
  integer k;
  genvar  g;

  // ==========================================================================
  // Initialization walk
  // ==========================================================================

  reg  [7:0] init_count;

  // Copies of init_busy for the slot and for the training queue, which lie
  // far apart and each drive many loads
  reg        init_slot;
  reg        init_quiet;

  always @(posedge clk) begin
    if (rst) begin
      init_busy  <= 1'b1;
      init_slot  <= 1'b1;
      init_quiet <= 1'b1;
      init_count <= 8'd0;
    end else if (init_busy) begin
      init_count <= init_count + 8'd1;
      if (init_count == 8'd255) begin
        init_busy  <= 1'b0;
        init_slot  <= 1'b0;
        init_quiet <= 1'b0;
      end
    end
  end

  wire slot_init = init_slot & ~rst;

  // ==========================================================================
  // Lookup request ports
  // ==========================================================================

  // New calls come from at most one thread a cycle and replay steps from at
  // most one granted thread, so each port is a plain AND-OR merge.
  wire [3:0] new_select    = lookup_valid & ~lookup_replay & THREAD_MASK;
  wire [3:0] replay_select = lookup_valid &  lookup_replay & THREAD_MASK;

  reg  [LR_WIDTH-1:0] new_record;
  reg  [LR_WIDTH-1:0] replay_record;

  always @* begin
    new_record    = {LR_WIDTH{1'b0}};
    replay_record = {LR_WIDTH{1'b0}};
    for (t = 0; t < 4; t = t + 1) begin
      new_record    = new_record    | ({LR_WIDTH{new_select[t]}}    &
                      {t[1:0], lookup_serial[6*t +: 6], lookup_sets[32*t +: 32], lookup_tags[72*t +: 72]});
      replay_record = replay_record | ({LR_WIDTH{replay_select[t]}} &
                      {t[1:0], lookup_serial[6*t +: 6], lookup_sets[32*t +: 32], lookup_tags[72*t +: 72]});
    end
  end

  wire new_valid    = |new_select;
  wire replay_valid = |replay_select;

  // Replay grant, round robin
  reg  [1:0] replay_pointer;
  reg  [1:0] replay_winner;
  reg        replay_found;
  reg  [1:0] replay_index;

  always @* begin
    replay_grant  = 4'b0000;
    replay_found  = 1'b0;
    replay_winner = 2'd0;
    for (t = 0; t < 4; t = t + 1) begin
      replay_index = replay_pointer + t[1:0];
      if (!replay_found && replay_request[replay_index] && THREAD_MASK[replay_index]) begin
        replay_found                = 1'b1;
        replay_winner               = replay_index;
        replay_grant[replay_index]  = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      replay_pointer <= 2'd0;
    end else if (replay_found) begin
      replay_pointer <= replay_winner + 2'd1;
    end
  end

  // ==========================================================================
  // Slot choice
  // ==========================================================================

  reg  [3:0]          lookup_count;
  reg                 lookup_any;
  reg  [LR_WIDTH-1:0] lookup_front;
  reg  [2:0]          lookup_head;
  reg  [2:0]          lookup_tail;
  wire [LR_WIDTH-1:0] lookup_entry [0:7];
  reg  [2:0]          buffer_count;
  wire [PW_WIDTH-1:0] buffer_entry [0:3];
  reg                 write_turn;

  wire lookup_queue_empty = ~lookup_any;
  wire lookup_waiting     = ~lookup_queue_empty | new_valid | replay_valid;
  wire write_waiting      = (buffer_count != 3'd0);

  // Slot free for a lookup, from registered state only
  wire lookup_slot_open = ~slot_init & (~write_waiting | ~write_turn);

  wire take_lookup = lookup_waiting & lookup_slot_open;
  wire take_write  = ~slot_init & write_waiting & (~lookup_waiting | write_turn);

  // Alternate only in cycles where both kinds wait, lookup first
  always @(posedge clk) begin
    if (rst) begin
      write_turn <= 1'b0;
    end else if (~slot_init & lookup_waiting & write_waiting) begin
      write_turn <= ~write_turn;
    end
  end

  wire [LR_WIDTH-1:0] first_request = new_valid ? new_record : replay_record;
  wire [LR_WIDTH-1:0] slot_record   = lookup_any ? lookup_front : first_request;

  // ==========================================================================
  // Lookup queue
  // ==========================================================================

  // Entries stay in place between a head and a tail pointer, and a request
  // is written at the registered tail, so that no write position waits for
  // the slot choice. A dequeue from a non-empty queue depends on registered
  // state only, so full can still count it: the head is read in the cycle
  // in which the tail overwrites it.
  wire                bypass         = lookup_queue_empty & lookup_slot_open & (new_valid | replay_valid);
  wire                lookup_dequeue = take_lookup & ~lookup_queue_empty;

  wire                enqueue0_valid = bypass ? (new_valid & replay_valid) : (new_valid | replay_valid);
  wire [LR_WIDTH-1:0] enqueue0       = (new_valid & ~bypass) ? new_record : replay_record;
  wire                enqueue1_valid = ~bypass & new_valid & replay_valid;
  wire [LR_WIDTH-1:0] enqueue1       = replay_record;

  wire [3:0] lookup_base    = lookup_count - {3'b000, lookup_dequeue};
  wire       lookup_accept0 = enqueue0_valid & (lookup_base < 4'd8);
  wire       lookup_accept1 = enqueue1_valid & (lookup_base < 4'd7);
  wire [2:0] lookup_next    = lookup_tail + 3'd1;
  wire [1:0] lookup_drops   = {1'b0, enqueue0_valid & ~lookup_accept0} +
                              {1'b0, enqueue1_valid & ~lookup_accept1};

  wire [3:0] lookup_count_next = lookup_base + {3'b000, lookup_accept0} + {3'b000, lookup_accept1};

  always @(posedge clk) begin
    if (rst) begin
      lookup_count <= 4'd0;
      lookup_any   <= 1'b0;
      lookup_head  <= 3'd0;
      lookup_tail  <= 3'd0;
    end else begin
      lookup_count <= lookup_count_next;
      lookup_any   <= (lookup_count_next != 4'd0);
      lookup_head  <= lookup_head + {2'b00, lookup_dequeue};
      lookup_tail  <= lookup_tail + {2'b00, lookup_accept0} + {2'b00, lookup_accept1};
    end
  end

  // Head copy
  // The entry at the head is copied into lookup_front at the end of each
  // cycle, so that the slot reaches the signature macros from registers
  // without the 8:1 head mux. The ring keeps every entry, so capacity and
  // order are those of the ring alone. The entry after the head is never
  // written in a cycle that dequeues, even when the queue is full.
  wire [2:0] lookup_second    = lookup_head + 3'd1;
  wire       front_from_input = (lookup_base == 4'd0) & lookup_accept0;
  wire       front_from_queue = lookup_dequeue & (lookup_base != 4'd0);
  wire       front_clk;

  ipf_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_from_input | front_from_queue | rst),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always @(posedge front_clk) begin
    if (rst) begin
      lookup_front <= {LR_WIDTH{1'b0}};
    end else if (front_from_input) begin
      lookup_front <= enqueue0;
    end else begin
      lookup_front <= lookup_entry[lookup_second];
    end
  end

  generate
    for (g = 0; g < 8; g = g + 1) begin : lookup_slot
      wire                at_tail = (lookup_tail == g);
      wire                write0  = lookup_accept0 & at_tail;
      wire                write1  = lookup_accept1 & (lookup_next == g);
      wire                entry_clk;
      reg  [LR_WIDTH-1:0] stored;

      assign lookup_entry[g] = stored;

      ipf_clock_gate u_gate (
        .clk         (clk),
        .enable      (write0 | write1 | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (rst) begin
          stored <= {LR_WIDTH{1'b0}};
        end else if (at_tail) begin
          stored <= enqueue0;
        end else begin
          stored <= enqueue1;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Signature macro access
  // ==========================================================================

  wire [PW_WIDTH-1:0] head         = buffer_entry[0];
  wire                head_sig     = head[PW_SIG_V];
  wire [1:0]          head_comp    = head[PW_SIG_COMP +: 2];
  wire [2:0]          head_way     = head[PW_SIG_WAY +: 3];
  wire [7:0]          head_set     = head[PW_SIG_SET +: 8];

  wire [23:0] write_macro;

  generate
    for (g = 0; g < 24; g = g + 1) begin : macro_select
      localparam integer COMP = g / 6;
      localparam integer WAY  = g % 6;

      assign write_macro[g] = head_sig & (head_comp == COMP[1:0]) & (head_way == WAY[2:0]);
    end
  endgenerate

  wire write_sig = take_write & head_sig;

  assign sig_enable     = (slot_init | take_lookup) ? {24{1'b1}} :
                          write_sig                 ? write_macro : {24{1'b0}};
  assign sig_write      = slot_init ? {24{1'b1}} :
                          write_sig ? write_macro : {24{1'b0}};
  assign sig_address    = slot_init ? {4{init_count}} :
                          take_write ? {4{head_set}} : slot_record[LR_SETS +: 32];
  assign sig_write_data = slot_init ? 32'h0 : head[PW_SIG_WORD +: 32];

  assign slot_lookup    = take_lookup;
  assign slot_thread    = slot_record[LR_THREAD +: 2];
  assign slot_serial    = slot_record[LR_SERIAL +: 6];
  assign slot_tags      = slot_record[LR_TAGS +: 72];

  // ==========================================================================
  // Write pipeline, SREAD and SEL stages
  // ==========================================================================

  reg                read_write;
  reg                read_init;
  reg  [7:0]         read_init_set;
  reg  [PW_WIDTH-1:0] read_entry;
  reg                select_write;
  reg                select_init;
  reg  [7:0]         select_init_set;
  reg  [PW_WIDTH-1:0] select_entry;
  reg  [3:0]         epoch_count;

  always @(posedge clk) begin
    if (rst) begin
      read_write      <= 1'b0;
      read_init       <= 1'b0;
      read_init_set   <= 8'd0;
      select_write    <= 1'b0;
      select_init     <= 1'b0;
      select_init_set <= 8'd0;
    end else begin
      read_write      <= take_write;
      read_init       <= slot_init;
      read_init_set   <= init_count;
      select_write    <= read_write;
      select_init     <= read_init;
      select_init_set <= read_init_set;
    end
  end

  wire read_clk;
  wire select_clk;

  ipf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (take_write | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  ipf_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read_write | rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // The target part is registered twice in SREAD, so that the copy that
  // feeds the target table's forwarding can be placed beside it.
  reg  [71:0] read_target;

  always @(posedge read_clk) begin
    if (rst) begin
      read_entry  <= {PW_WIDTH{1'b0}};
      read_target <= 72'd0;
    end else begin
      read_entry  <= head;
      read_target <= {head[PW_TGT_V], head[PW_TGT_SET +: 7], head[PW_TGT_WAY +: 4], head[PW_TGT_WORD +: 60]};
    end
  end

  always @(posedge select_clk) begin
    if (rst) begin
      select_entry <= {PW_WIDTH{1'b0}};
    end else begin
      select_entry <= read_entry;
    end
  end

  // Target part registered in SEL and written in TADDR
  wire select_target = select_write & select_entry[PW_TGT_V];

  assign target_write      = select_target | (select_init & ~select_init_set[7]);
  assign target_write_all  = select_init;
  assign target_write_new  = select_target & select_entry[PW_TGT_NEW];
  assign target_write_set  = select_init ? select_init_set[6:0] : select_entry[PW_TGT_SET +: 7];
  assign target_write_way  = select_entry[PW_TGT_WAY +: 4];
  assign target_write_data = select_init ? 64'h0 : {select_entry[PW_TGT_WORD +: 60], epoch_count};
  assign epoch             = epoch_count;

  always @(posedge clk) begin
    if (rst) begin
      epoch_count <= 4'd0;
    end else if (select_target) begin
      epoch_count <= epoch_count + 4'd1;
    end
  end

  // Write broadcast. The line tag of the written target comes from the
  // target part registered in the same cycle, so that a stack entry can
  // check that a link names the call whose line was trained.
  assign ws_tgt_ltag = read_target[58:24];

  always @(posedge clk) begin
    if (rst) begin
      ws_sig_valid  <= 1'b0;
      ws_sig_comp   <= 2'd0;
      ws_sig_set    <= 8'd0;
      ws_sig_way    <= 3'd0;
      ws_tgt_new    <= 1'b0;
      ws_tgt_set    <= 7'd0;
      ws_tgt_way    <= 4'd0;
      ws_link_valid <= 1'b0;
      ws_thread     <= 2'd0;
      ws_link       <= 8'd0;
    end else begin
      ws_sig_valid  <= write_sig;
      ws_sig_comp   <= head_comp;
      ws_sig_set    <= head_set;
      ws_sig_way    <= head_way;
      ws_tgt_new    <= take_write & head[PW_TGT_V] & head[PW_TGT_NEW];
      ws_tgt_set    <= head[PW_TGT_SET +: 7];
      ws_tgt_way    <= head[PW_TGT_WAY +: 4];
      ws_link_valid <= take_write & head[PW_LINK_V];
      ws_thread     <= head[PW_THREAD +: 2];
      ws_link       <= head[PW_LINK +: 8];
    end
  end

  // ==========================================================================
  // Forwarding candidates and stale sources
  // ==========================================================================

  // Signature part: write in SREAD, then buffer entries oldest first
  assign forward_sig_valid[0]   = 1'b1;
  assign forward_sig_way[2:0]   = read_entry[PW_SIG_WAY +: 3];
  assign forward_sig_word[31:0] = read_entry[PW_SIG_WORD +: 32];

  // Target part: write in SEL, write in SREAD, then buffer entries. The
  // target table adds the write in TADDR from its own access registers.
  assign forward_target_valid[0]  = select_target;
  assign forward_target_set[6:0]  = select_entry[PW_TGT_SET +: 7];
  assign forward_target_way[3:0]  = select_entry[PW_TGT_WAY +: 4];
  assign forward_target_word[63:0] = {select_entry[PW_TGT_WORD +: 60], epoch_count};

  assign forward_target_valid[1]    = read_write & read_target[71];
  assign forward_target_set[13:7]   = read_target[70:64];
  assign forward_target_way[7:4]    = read_target[63:60];
  assign forward_target_word[127:64] = {read_target[59:0], epoch_count};

  generate
    for (g = 0; g < 4; g = g + 1) begin : buffer_forward
      assign forward_sig_valid[g + 1]            = 1'b1;
      assign forward_sig_way[3*(g+1) +: 3]       = buffer_entry[g][PW_SIG_WAY +: 3];
      assign forward_sig_word[32*(g+1) +: 32]    = buffer_entry[g][PW_SIG_WORD +: 32];

      // A buffered target is forwarded with the current epoch as its age
      assign forward_target_valid[g + 2]         = buffer_entry[g][PW_TGT_V];
      assign forward_target_set[7*(g+2) +: 7]    = buffer_entry[g][PW_TGT_SET +: 7];
      assign forward_target_way[4*(g+2) +: 4]    = buffer_entry[g][PW_TGT_WAY +: 4];
      assign forward_target_word[64*(g+2) +: 64] = {buffer_entry[g][PW_TGT_WORD +: 60], epoch_count};
    end
  endgenerate

  // Signature writes in the TADDR and TREAD cycles of the lookup in TREAD
  assign stale_sig_valid0 = read_write & read_entry[PW_SIG_V];
  assign stale_sig_comp0  = read_entry[PW_SIG_COMP +: 2];
  assign stale_sig_set0   = read_entry[PW_SIG_SET +: 8];
  assign stale_sig_way0   = read_entry[PW_SIG_WAY +: 3];
  assign stale_sig_valid1 = write_sig;
  assign stale_sig_comp1  = head_comp;
  assign stale_sig_set1   = head_set;
  assign stale_sig_way1   = head_way;

  // ==========================================================================
  // Training parts, registered into C3
  // ==========================================================================

  // The signature units' parts are merged by their own valid bits on the way
  // in, and the tracker and stack parts are registered per thread, so that
  // the routes from the west and east bands end at these registers.
  wire [3:0] part_select = tr_valid & THREAD_MASK;

  reg  [41:0]  part_line;
  reg  [31:0]  part_sets;
  reg  [71:0]  part_tags;
  reg          part_ways_valid;
  reg  [27:0]  part_ways;

  always @* begin
    part_line       = 42'd0;
    part_sets       = 32'd0;
    part_tags       = 72'd0;
    part_ways_valid = 1'b0;
    part_ways       = 28'd0;
    for (t = 0; t < 4; t = t + 1) begin
      part_line       = part_line       | ({42{part_select[t]}} & tr_line[42*t +: 42]);
      part_sets       = part_sets       | ({32{part_select[t]}} & tr_sets[32*t +: 32]);
      part_tags       = part_tags       | ({72{part_select[t]}} & tr_tags[72*t +: 72]);
      part_ways_valid = part_ways_valid | (part_select[t] & tr_ways_valid[t]);
      part_ways       = part_ways       | ({28{part_select[t]}} & tr_ways[28*t +: 28]);
    end
  end

  reg  [3:0]   assembly_select;
  reg  [41:0]  assembly_line;
  reg  [31:0]  assembly_sets;
  reg  [71:0]  assembly_tags;
  reg          assembly_ways_valid;
  reg  [27:0]  assembly_ways;
  reg  [3:0]   assembly_match;
  reg  [31:0]  assembly_link;

  always @(posedge clk) begin
    if (rst) begin
      assembly_select <= 4'd0;
    end else begin
      assembly_select <= part_select;
    end
  end

  wire assembly_clk;

  ipf_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      ((|part_select) | rst),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always @(posedge assembly_clk) begin
    if (rst) begin
      assembly_line       <= 42'd0;
      assembly_sets       <= 32'd0;
      assembly_tags       <= 72'd0;
      assembly_ways_valid <= 1'b0;
      assembly_ways       <= 28'd0;
      assembly_match      <= 4'd0;
      assembly_link       <= 32'd0;
    end else begin
      assembly_line       <= part_line;
      assembly_sets       <= part_sets;
      assembly_tags       <= part_tags;
      assembly_ways_valid <= part_ways_valid;
      assembly_ways       <= part_ways;
      assembly_match      <= tk_match & THREAD_MASK;
      assembly_link       <= st_link;
    end
  end

  // ==========================================================================
  // Training decision, C3
  // ==========================================================================

  reg          part_match;
  reg  [7:0]   part_link;

  always @* begin
    part_match = 1'b0;
    part_link  = 8'd0;
    for (t = 0; t < 4; t = t + 1) begin
      part_match = part_match | (assembly_select[t] & assembly_match[t]);
      part_link  = part_link  | ({8{assembly_select[t]}} & assembly_link[8*t +: 8]);
    end
  end

  wire       part_call  = (|assembly_select) & ~init_quiet & ~part_match;
  wire       train_new  = part_call & assembly_ways_valid;
  wire       drop_ways  = part_call & ~assembly_ways_valid;

  // The call is registered once more before the component is chosen,
  // because the lengthen request arrives from the east band late in C3 and
  // the queue entries that the choice steers are spread across the centre
  // band. The training enters the queue in C4.
  reg         train_held;
  reg  [3:0]  held_select;
  reg  [11:0] held_lengthen;
  reg  [41:0] held_line;
  reg  [31:0] held_sets;
  reg  [71:0] held_tags;
  reg  [27:0] held_ways;
  reg  [7:0]  held_link;

  always @(posedge clk) begin
    if (rst) begin
      train_held <= 1'b0;
    end else begin
      train_held <= train_new;
    end
  end

  wire train_held_clk;

  ipf_clock_gate u_train_held_gate (
    .clk         (clk),
    .enable      (train_new | rst),
    .test_enable (scan_en),
    .gated_clk   (train_held_clk)
  );

  always @(posedge train_held_clk) begin
    if (rst) begin
      held_select   <= 4'd0;
      held_lengthen <= 12'd0;
      held_line     <= 42'd0;
      held_sets     <= 32'd0;
      held_tags     <= 72'd0;
      held_ways     <= 28'd0;
      held_link     <= 8'd0;
    end else begin
      held_select   <= assembly_select;
      held_lengthen <= tk_lengthen;
      held_line     <= assembly_line;
      held_sets     <= assembly_sets;
      held_tags     <= assembly_tags;
      held_ways     <= assembly_ways;
      held_link     <= part_link;
    end
  end

  // ==========================================================================
  // Training record, C4
  // ==========================================================================

  reg  [1:0] held_thread;
  reg  [2:0] held_component;

  always @* begin
    held_thread    = 2'd0;
    held_component = 3'd0;
    for (t = 0; t < 4; t = t + 1) begin
      held_thread    = held_thread    | ({2{held_select[t]}} & t[1:0]);
      held_component = held_component | ({3{held_select[t]}} & held_lengthen[3*t +: 3]);
    end
  end

  wire [1:0] train_comp = held_component[2] ? 2'd3 :
                          held_component[1] ? 2'd2 :
                          held_component[0] ? 2'd1 : 2'd0;

  wire [6:0]  train_ways  = held_ways[7*train_comp +: 7];
  wire [2:0]  train_way   = train_ways[6] ? train_ways[5:3] : train_ways[2:0];
  wire [7:0]  train_set   = held_sets[8*train_comp +: 8];
  wire [17:0] train_tag   = held_tags[18*train_comp +: 18];

  // Target index and way are filled in by the search
  wire [TQ_WIDTH-1:0] train_record = {KIND_TRAIN, held_thread, train_comp, train_set, train_way,
                                      1'b1, train_tag, 11'd0, useful_init,
                                      7'd0, 4'd0, held_line, 16'd0, held_link};

  wire [TQ_WIDTH-1:0] back_record  = {KIND_BACK, wb_thread, 2'd0, 8'd0, 3'd0,
                                      32'd0,
                                      wb_tgt_set, wb_tgt_way, wb_line, wb_vector, 8'd0};

  wire [TQ_WIDTH-1:0] useful_record = {KIND_USEFUL, 2'd0, uu_comp, uu_set, uu_way,
                                       uu_word,
                                       7'd0, 4'd0, 42'd0, 16'd0, 8'd0};

  wire queue_train_new = train_held & ~init_quiet;
  wire back_new        = wb_valid & ~init_quiet;
  wire useful_new      = uu_valid & ~init_quiet;

  // ==========================================================================
  // Stale copy-writes
  // ==========================================================================

  // A useful-bit update or a write-back carries a whole entry copied earlier.
  // It is stale, and writes nothing, when a write made before it changes its
  // entry: a signature write to its component, set and way, or a new target
  // at its target set and way. Writes leave the buffer in order, so every
  // write ahead of a copy-write is made before it. The writes of the last two
  // cycles are kept in a copy of the write broadcast beside the training
  // queue, so that the checks load neither the broadcast nor the buffer
  // head, which reaches the signature forwarding.
  reg        last_sig_valid;
  reg  [1:0] last_sig_comp;
  reg  [7:0] last_sig_set;
  reg  [2:0] last_sig_way;
  reg        last_new_target;
  reg  [6:0] last_tgt_set;
  reg  [3:0] last_tgt_way;
  reg        prior_sig_valid;
  reg  [1:0] prior_sig_comp;
  reg  [7:0] prior_sig_set;
  reg  [2:0] prior_sig_way;

  always @(posedge clk) begin
    if (rst) begin
      last_sig_valid  <= 1'b0;
      last_sig_comp   <= 2'd0;
      last_sig_set    <= 8'd0;
      last_sig_way    <= 3'd0;
      last_new_target <= 1'b0;
      last_tgt_set    <= 7'd0;
      last_tgt_way    <= 4'd0;
      prior_sig_valid <= 1'b0;
      prior_sig_comp  <= 2'd0;
      prior_sig_set   <= 8'd0;
      prior_sig_way   <= 3'd0;
    end else begin
      last_sig_valid  <= write_sig;
      last_sig_comp   <= head_comp;
      last_sig_set    <= head_set;
      last_sig_way    <= head_way;
      last_new_target <= take_write & head[PW_TGT_V] & head[PW_TGT_NEW];
      last_tgt_set    <= head[PW_TGT_SET +: 7];
      last_tgt_way    <= head[PW_TGT_WAY +: 4];
      prior_sig_valid <= last_sig_valid;
      prior_sig_comp  <= last_sig_comp;
      prior_sig_set   <= last_sig_set;
      prior_sig_way   <= last_sig_way;
    end
  end

  // The tracker's flag covers the signature writes up to three cycles ago
  // and the stack's the target writes up to two cycles ago, so a request
  // adds the writes since then as it enters the queue.
  wire useful_stale = uu_stale
                    | (prior_sig_valid & (prior_sig_comp == uu_comp)
                       & (prior_sig_set == uu_set) & (prior_sig_way == uu_way))
                    | (last_sig_valid & (last_sig_comp == uu_comp)
                       & (last_sig_set == uu_set) & (last_sig_way == uu_way));
  wire back_stale   = last_new_target & (last_tgt_set == wb_tgt_set) & (last_tgt_way == wb_tgt_way);

  // ==========================================================================
  // Training queue
  // ==========================================================================

  reg  [3:0]          train_count;
  reg  [2:0]          train_head;
  reg  [2:0]          train_tail;
  wire [TQ_WIDTH-1:0] train_entry [0:7];
  wire [7:0]          train_stale;
  wire [7:0]          train_mark;

  wire [TQ_WIDTH-1:0] queue_head       = train_entry[train_head];
  wire                queue_head_valid = (train_count != 4'd0);
  wire                head_is_train    = (queue_head[TQ_KIND +: 2] == KIND_TRAIN);

  // Search record: thread, comp, set, way, valid and tag, useful, line, link
  localparam SR_LINK   = 0;
  localparam SR_LINE   = 8;
  localparam SR_USEFUL = 50;
  localparam SR_HEAD   = 52;
  localparam SR_WAY    = 71;
  localparam SR_SET    = 74;
  localparam SR_COMP   = 82;
  localparam SR_THREAD = 84;
  localparam SR_WIDTH  = 86;

  wire [SR_WIDTH-1:0] search_record = {queue_head[TQ_THREAD +: 2], queue_head[TQ_COMP +: 2],
                                       queue_head[TQ_SET +: 8], queue_head[TQ_WAY +: 3],
                                       queue_head[TQ_WORD + 13 +: 19], queue_head[TQ_WORD +: 2],
                                       queue_head[TQ_LINE +: 42], queue_head[TQ_LINK +: 8]};

  // Search pipeline state, declared ahead of the room check
  reg                 search_access_valid;
  reg                 search_read_valid;
  reg  [SR_WIDTH-1:0] search_read_entry;
  reg                 search_decide_valid;
  reg  [SR_WIDTH-1:0] search_decide_entry;

  // Every search in TADDR, TREAD and DECIDE holds a buffer place. The room
  // is registered without the search in TADDR, because a search or a move
  // is never started in that cycle: the launched training is still the head.
  reg        buffer_room;

  // A search takes the TADDR access of the operation now in SEL when that
  // operation leaves it unused. The launch only feeds registers, and the
  // launched training leaves the queue in its TADDR cycle, so that the late
  // signature hit of the lookup in SEL reaches neither the macros nor the
  // queue. No search is launched in that cycle, which also lets every search
  // compare against the decision of the one before it. A write-back or
  // useful update waits while a search is in TREAD or DECIDE, so that it
  // enters the buffer behind that search's decision. The search has then
  // compared every write ahead of its decision, and the move is compared
  // with the decision as a buffer entry.
  wire search_ready   = queue_head_valid & head_is_train & buffer_room & ~search_access_valid;
  wire move_ready     = queue_head_valid & ~head_is_train & buffer_room & ~search_read_valid & ~search_decide_valid;
  wire search_attempt = search_ready & ~target_write;

  assign search_launch = search_attempt & ~select_hit;
  assign search_set    = queue_head[TQ_LINE +: 7];
  assign search_ltag   = queue_head[TQ_LINE + 7 +: 35];

  wire train_dequeue = search_access_valid | move_ready;

  // Up to three requests a cycle: training, write-back, useful update. Each
  // entry's data is chosen by the registered tail alone, and the dequeue of
  // the same cycle only reaches the clock enables through the full check.
  wire [3:0] train_base = train_count - {3'b000, train_dequeue};
  wire [3:0] position1  = train_base + {3'b000, queue_train_new};
  wire [3:0] position2  = position1  + {3'b000, back_new};
  wire       accept0    = queue_train_new & (train_base < 4'd8);
  wire       accept1    = back_new   & (position1  < 4'd8);
  wire       accept2    = useful_new & (position2  < 4'd8);
  wire [2:0] tail1      = train_tail + {2'b00, queue_train_new};
  wire [2:0] tail2      = tail1      + {2'b00, back_new};
  wire [1:0] train_drops = {1'b0, queue_train_new & ~accept0} +
                           {1'b0, back_new   & ~accept1} +
                           {1'b0, useful_new & ~accept2};

  always @(posedge clk) begin
    if (rst) begin
      train_count <= 4'd0;
      train_head  <= 3'd0;
      train_tail  <= 3'd0;
    end else begin
      train_count <= train_base + {3'b000, accept0} + {3'b000, accept1} + {3'b000, accept2};
      train_head  <= train_head + {2'b00, train_dequeue};
      train_tail  <= train_tail + {2'b00, accept0} + {2'b00, accept1} + {2'b00, accept2};
    end
  end

  generate
    for (g = 0; g < 8; g = g + 1) begin : train_slot
      wire                at_tail0 = queue_train_new & (train_tail == g);
      wire                at_tail1 = back_new  & (tail1 == g);
      wire                write0   = accept0 & at_tail0;
      wire                write1   = accept1 & at_tail1;
      wire                write2   = accept2 & (tail2 == g);
      wire                entry_clk;
      reg  [TQ_WIDTH-1:0] stored;
      reg                 stale;

      assign train_entry[g] = stored;
      assign train_stale[g] = stale;

      // Copy-write whose entry the last cycle's write changed
      assign train_mark[g] = ((stored[TQ_KIND +: 2] == KIND_USEFUL) & last_sig_valid
                              & (stored[TQ_COMP +: 2] == last_sig_comp)
                              & (stored[TQ_SET +: 8] == last_sig_set)
                              & (stored[TQ_WAY +: 3] == last_sig_way))
                           | ((stored[TQ_KIND +: 2] == KIND_BACK) & last_new_target
                              & (stored[TQ_TSET +: 7] == last_tgt_set)
                              & (stored[TQ_TWAY +: 4] == last_tgt_way));

      always @(posedge clk) begin
        if (rst) begin
          stale <= 1'b0;
        end else if (write0) begin
          stale <= 1'b0;
        end else if (write1) begin
          stale <= back_stale;
        end else if (write2) begin
          stale <= useful_stale;
        end else if (train_mark[g]) begin
          stale <= 1'b1;
        end
      end

      ipf_clock_gate u_gate (
        .clk         (clk),
        .enable      (write0 | write1 | write2 | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (rst) begin
          stored <= {TQ_WIDTH{1'b0}};
        end else if (at_tail0) begin
          stored <= train_record;
        end else if (at_tail1) begin
          stored <= back_record;
        end else begin
          stored <= useful_record;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Search pipeline, TADDR, TREAD and DECIDE
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      search_access_valid <= 1'b0;
      search_read_valid   <= 1'b0;
      search_decide_valid <= 1'b0;
    end else begin
      search_access_valid <= search_launch;
      search_read_valid   <= search_access_valid;
      search_decide_valid <= search_read_valid;
    end
  end

  wire search_read_clk;
  wire search_decide_clk;

  // The queue head still holds the launched training in its TADDR cycle
  ipf_clock_gate u_search_read_gate (
    .clk         (clk),
    .enable      (search_access_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (search_read_clk)
  );

  ipf_clock_gate u_search_decide_gate (
    .clk         (clk),
    .enable      (search_read_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (search_decide_clk)
  );

  always @(posedge search_read_clk) begin
    if (rst) begin
      search_read_entry <= {SR_WIDTH{1'b0}};
    end else begin
      search_read_entry <= search_record;
    end
  end

  always @(posedge search_decide_clk) begin
    if (rst) begin
      search_decide_entry <= {SR_WIDTH{1'b0}};
    end else begin
      search_decide_entry <= search_read_entry;
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  wire [1:0]  decide_thread = search_decide_entry[SR_THREAD +: 2];
  wire [1:0]  decide_comp   = search_decide_entry[SR_COMP +: 2];
  wire [7:0]  decide_set    = search_decide_entry[SR_SET +: 8];
  wire [2:0]  decide_wayin  = search_decide_entry[SR_WAY +: 3];
  wire [18:0] decide_head   = search_decide_entry[SR_HEAD +: 19];
  wire [1:0]  decide_useful = search_decide_entry[SR_USEFUL +: 2];
  wire [41:0] decide_line   = search_decide_entry[SR_LINE +: 42];
  wire [7:0]  decide_link   = search_decide_entry[SR_LINK +: 8];
  wire [17:0] decide_tag    = decide_head[17:0];
  wire [7:0]  decide_ctx    = ctx[8*decide_thread +: 8];

  // Same signature already buffered or in the pipeline: newest wins
  wire [PW_WIDTH-1:0] sig_source [0:5];
  wire [5:0]          sig_source_live;
  wire [5:0]          sig_same;

  assign sig_source[0]      = select_entry;
  assign sig_source[1]      = read_entry;
  assign sig_source_live[0] = select_write;
  assign sig_source_live[1] = read_write;

  generate
    for (g = 0; g < 4; g = g + 1) begin : buffer_source
      assign sig_source[g + 2]      = buffer_entry[g];
      assign sig_source_live[g + 2] = 1'b1;
    end

    for (g = 0; g < 6; g = g + 1) begin : sig_compare
      assign sig_same[g] = sig_source_live[g] & sig_source[g][PW_SIG_V] &
                           (sig_source[g][PW_SIG_COMP +: 2] == decide_comp) &
                           (sig_source[g][PW_SIG_SET +: 8] == decide_set) &
                           sig_source[g][PW_SIG_WORD + 31] &
                           (sig_source[g][PW_SIG_WORD + 13 +: 18] == decide_tag);
    end
  endgenerate

  reg  [2:0] decide_way;

  always @* begin
    decide_way = decide_wayin;
    for (k = 0; k < 6; k = k + 1) begin
      if (sig_same[k]) begin
        decide_way = sig_source[k][PW_SIG_WAY +: 3];
      end
    end
  end

  wire        decide_target = ~found_hit | (found_context != decide_ctx);
  wire [59:0] decide_word   = {1'b1, decide_line[41:7], decide_ctx, found_hit ? found_vector : 16'h0};
  wire [31:0] decide_sig    = {decide_head, decide_line[6:0], found_way, decide_useful};

  wire [PW_WIDTH-1:0] decision = {1'b1, decide_comp, decide_set, decide_way, decide_sig,
                                  decide_target, ~found_hit, decide_line[6:0], found_way, decide_word,
                                  1'b1, decide_thread, decide_link};

  wire decision_valid = search_decide_valid & found_valid;

  // Write-back and useful update move without a search
  wire        head_back = (queue_head[TQ_KIND +: 2] == KIND_BACK);
  wire [1:0]  head_thread = queue_head[TQ_THREAD +: 2];
  wire [59:0] back_word = {1'b1, queue_head[TQ_LINE + 7 +: 35], ctx[8*head_thread +: 8], queue_head[TQ_VECTOR +: 16]};

  // Every buffer entry is written before the moved entry, so a match with
  // any of them, or with the last cycle's write, makes it stale as it enters.
  wire [3:0] ahead_sig;
  wire [3:0] ahead_target;

  generate
    for (g = 0; g < 4; g = g + 1) begin : move_compare
      assign ahead_sig[g]    = buffer_entry[g][PW_SIG_V]
                             & (buffer_entry[g][PW_SIG_COMP +: 2] == queue_head[TQ_COMP +: 2])
                             & (buffer_entry[g][PW_SIG_SET +: 8] == queue_head[TQ_SET +: 8])
                             & (buffer_entry[g][PW_SIG_WAY +: 3] == queue_head[TQ_WAY +: 3]);
      assign ahead_target[g] = buffer_entry[g][PW_TGT_V] & buffer_entry[g][PW_TGT_NEW]
                             & (buffer_entry[g][PW_TGT_SET +: 7] == queue_head[TQ_TSET +: 7])
                             & (buffer_entry[g][PW_TGT_WAY +: 4] == queue_head[TQ_TWAY +: 4]);
    end
  endgenerate

  wire moved_stale = train_stale[train_head] | train_mark[train_head] | (head_back ? (|ahead_target) : (|ahead_sig));
  wire moved_sig   = ~head_back & ~moved_stale;
  wire moved_tgt   = head_back & ~moved_stale;

  wire [PW_WIDTH-1:0] moved = {moved_sig, queue_head[TQ_COMP +: 2], queue_head[TQ_SET +: 8],
                               queue_head[TQ_WAY +: 3], queue_head[TQ_WORD +: 32],
                               moved_tgt, 1'b0, queue_head[TQ_TSET +: 7], queue_head[TQ_TWAY +: 4], back_word,
                               1'b0, head_thread, 8'd0};

  // ==========================================================================
  // Pending-write buffer
  // ==========================================================================

  // Entries shift towards entry 0, oldest first, and an entry above the count
  // is always zero, so its valid bits need no mask from the count. Each entry
  // prepares its value for both outcomes of the slot choice, which selects
  // last.
  wire                buffer_dequeue = take_write;
  wire [2:0]          buffer_base    = buffer_count - {2'b00, buffer_dequeue};
  wire                buffer_put     = decision_valid | move_ready;
  wire [PW_WIDTH-1:0] buffer_in      = decision_valid ? decision : moved;
  wire [2:0]          buffer_grown   = buffer_count + {2'b00, buffer_put};
  wire [2:0]          buffer_claims  = {2'b00, search_access_valid} + {2'b00, search_read_valid};

  always @(posedge clk) begin
    if (rst) begin
      buffer_count <= 3'd0;
      buffer_room  <= 1'b1;
    end else begin
      buffer_count <= buffer_grown - {2'b00, buffer_dequeue};
      buffer_room  <= (buffer_grown - {2'b00, buffer_dequeue} + buffer_claims) < 3'd4;
    end
  end

  generate
    for (g = 0; g < 4; g = g + 1) begin : buffer_slot
      wire                hold_put   = buffer_put & (buffer_count == g);
      wire                shift_put  = buffer_put & (buffer_count == g + 1);
      wire                entry_clk;
      wire [PW_WIDTH-1:0] above;
      wire [PW_WIDTH-1:0] held_next;
      wire [PW_WIDTH-1:0] shifted_next;
      reg  [PW_WIDTH-1:0] stored;

      assign buffer_entry[g] = stored;

      if (g < 3) begin : inner
        assign above = buffer_entry[g + 1];
      end else begin : last
        assign above = {PW_WIDTH{1'b0}};
      end

      assign held_next    = hold_put  ? buffer_in : stored;
      assign shifted_next = shift_put ? buffer_in : above;

      ipf_clock_gate u_gate (
        .clk         (clk),
        .enable      (buffer_dequeue | hold_put | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (rst) begin
          stored <= {PW_WIDTH{1'b0}};
        end else if (buffer_dequeue) begin
          stored <= shifted_next;
        end else begin
          stored <= held_next;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Signature forwarding compares, one stage ahead
  // ==========================================================================

  // The lookup in SREAD is compared with every entry that the buffer and the
  // SREAD write stage will hold in its SEL cycle, and the match bits follow
  // the entries as they shift, so that SEL only merges.
  reg  [31:0] read_lookup_sets;
  reg  [71:0] read_lookup_tags;

  wire read_lookup_clk;

  ipf_clock_gate u_read_lookup_gate (
    .clk         (clk),
    .enable      (take_lookup | rst),
    .test_enable (scan_en),
    .gated_clk   (read_lookup_clk)
  );

  always @(posedge read_lookup_clk) begin
    if (rst) begin
      read_lookup_sets <= 32'd0;
      read_lookup_tags <= 72'd0;
    end else begin
      read_lookup_sets <= slot_record[LR_SETS +: 32];
      read_lookup_tags <= slot_record[LR_TAGS +: 72];
    end
  end

  // Sources: buffer entries 0..3, the decision, the moved entry. The set
  // match bits include the source's signature valid bit, and the write in
  // SREAD is only matched when the slot takes it, so that the candidates
  // reach the longest match without a valid of their own.
  wire [1:0]  source_comp [0:5];
  wire [7:0]  source_set  [0:5];
  wire [18:0] source_head [0:5];
  wire [5:0]  source_live;
  wire [7:0]  source_match [0:5];

  generate
    for (g = 0; g < 4; g = g + 1) begin : buffer_match_source
      assign source_comp[g] = buffer_entry[g][PW_SIG_COMP +: 2];
      assign source_set[g]  = buffer_entry[g][PW_SIG_SET +: 8];
      assign source_head[g] = buffer_entry[g][PW_SIG_WORD + 13 +: 19];
      assign source_live[g] = buffer_entry[g][PW_SIG_V];
    end
  endgenerate

  assign source_comp[4] = decide_comp;
  assign source_set[4]  = decide_set;
  assign source_head[4] = decide_head;
  assign source_live[4] = 1'b1;
  assign source_comp[5] = queue_head[TQ_COMP +: 2];
  assign source_set[5]  = queue_head[TQ_SET +: 8];
  assign source_head[5] = queue_head[TQ_WORD + 13 +: 19];
  assign source_live[5] = moved_sig;

  generate
    for (g = 0; g < 6; g = g + 1) begin : source_compare
      genvar comp;
      for (comp = 0; comp < 4; comp = comp + 1) begin : component
        localparam [1:0] COMP = comp;

        assign source_match[g][comp]     = source_live[g] & (source_comp[g] == COMP) &
                                           (source_set[g] == read_lookup_sets[8*comp +: 8]);
        assign source_match[g][comp + 4] = source_head[g][18] &
                                           (source_head[g][17:0] == read_lookup_tags[18*comp +: 18]);
      end
    end
  endgenerate

  reg  [7:0] forward_match [0:4];

  always @(posedge clk) begin
    if (rst) begin
      for (k = 0; k < 5; k = k + 1) begin
        forward_match[k] <= 8'd0;
      end
    end else begin
      forward_match[0] <= source_match[0] & {8{take_write}};
      for (k = 0; k < 4; k = k + 1) begin
        if (buffer_put && (buffer_base == k[2:0])) begin
          forward_match[k + 1] <= decision_valid ? source_match[4] : source_match[5];
        end else if (buffer_dequeue) begin
          forward_match[k + 1] <= (k < 3) ? source_match[k + 1] : 8'd0;
        end else begin
          forward_match[k + 1] <= source_match[k];
        end
      end
    end
  end

  generate
    for (g = 0; g < 5; g = g + 1) begin : forward_match_out
      assign forward_sig_set_match[4*g +: 4] = forward_match[g][3:0];
      assign forward_sig_tag_match[4*g +: 4] = forward_match[g][7:4];
    end
  endgenerate

  // ==========================================================================
  // Counter events
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      event_lookups           <= 1'b0;
      event_lookup_drops      <= 2'd0;
      event_trainings         <= 1'b0;
      event_train_drops_queue <= 2'd0;
      event_train_drops_ways  <= 1'b0;
      event_writes            <= 1'b0;
      event_lengthened        <= 1'b0;
    end else begin
      event_lookups           <= take_lookup;
      event_lookup_drops      <= lookup_drops;
      event_trainings         <= accept0;
      event_train_drops_queue <= train_drops;
      event_train_drops_ways  <= drop_ways;
      event_writes            <= take_write;
      event_lengthened        <= accept0 & (train_comp != 2'd0);
    end
  end

endmodule
