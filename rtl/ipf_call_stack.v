// ============================================================================
// ipf_call_stack.v : per-thread call-target stack and line vectors
// ============================================================================

module ipf_call_stack #(
  parameter THREAD = 0
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        cm_valid,
  input  wire [1:0]  cm_thread,
  input  wire [1:0]  cm_kind,
  input  wire [45:0] cm_target,

  input  wire        tk_match,
  input  wire [6:0]  tk_tgt_set,
  input  wire [3:0]  tk_tgt_way,
  input  wire        tk_tgt_stale,

  input  wire        ws_tgt_new,
  input  wire [6:0]  ws_tgt_set,
  input  wire [3:0]  ws_tgt_way,
  input  wire        ws_link_valid,
  input  wire [1:0]  ws_thread,
  input  wire [7:0]  ws_link,
  input  wire [34:0] ws_tgt_ltag,

  output wire [7:0]  st_link,

  output reg         wb_valid,
  output wire [1:0]  wb_thread,
  output reg  [6:0]  wb_tgt_set,
  output reg  [3:0]  wb_tgt_way,
  output reg  [41:0] wb_line,
  output reg  [15:0] wb_vector
);

  localparam KIND_LINE   = 2'd0;
  localparam KIND_CALL   = 2'd1;
  localparam KIND_RETURN = 2'd2;

  // ==========================================================================
  // Staged record
  // ==========================================================================

  // The record is held one cycle so that the tracker's result for a call
  // arrives with it in C2.
  wire        record_here;
  wire        staged_clk;
  reg         staged_valid;
  reg  [1:0]  staged_kind;
  reg  [41:0] staged_line;

  assign record_here = cm_valid & (cm_thread == THREAD);

  always @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= record_here;
    end
  end

  ipf_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (record_here | rst),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always @(posedge staged_clk) begin
    staged_kind <= cm_kind;
    staged_line <= cm_target[45:4];
  end

  // ==========================================================================
  // Stack pointers
  // ==========================================================================

  reg  [3:0]  push_position;
  reg  [3:0]  push_serial;
  reg  [4:0]  count;
  reg  [41:0] top_line;

  wire [3:0]  top;
  wire [3:0]  below_top;
  wire        not_empty;
  wire        push;
  wire        pop;

  assign top       = push_position - 4'd1;
  assign below_top = push_position - 4'd2;
  assign not_empty = (count != 5'd0);
  assign push      = staged_valid & (staged_kind == KIND_CALL);
  assign pop       = staged_valid & (staged_kind == KIND_RETURN) & not_empty;

  // The link names the entry that a call in C2 is pushed into
  assign st_link = push ? {push_position, push_serial} : 8'd0;

  // An overflow overwrites the oldest entry, which is the push position
  always @(posedge clk) begin
    if (rst) begin
      push_position <= 4'd0;
      push_serial   <= 4'd0;
      count         <= 5'd0;
    end else if (push) begin
      push_position <= push_position + 4'd1;
      push_serial   <= push_serial + 4'd1;
      if (count != 5'd16) begin
        count <= count + 5'd1;
      end
    end else if (pop) begin
      push_position <= top;
      count         <= count - 5'd1;
    end
  end

  // ==========================================================================
  // Line record offset
  // ==========================================================================

  wire [41:0] offset;
  wire        offset_in_range;
  wire        mark;

  // Bit k-1 stands for the line k lines after the target, k from 1 to 16
  assign offset          = staged_line - top_line;
  assign offset_in_range = (offset[41:5] == 37'd0) & (offset[4:0] != 5'd0)
                         & (~offset[4] | (offset[3:0] == 4'd0));
  assign mark            = staged_valid & (staged_kind == KIND_LINE) & not_empty & offset_in_range;

  // The mark is registered and set in the top entry's vector one cycle
  // later. A line record neither pushes nor pops, so the entry is still the
  // top then, and a return in that cycle takes the mark with the vector.
  reg         mark_pending;
  reg  [3:0]  mark_index;

  always @(posedge clk) begin
    if (rst) begin
      mark_pending <= 1'b0;
      mark_index   <= 4'd0;
    end else begin
      mark_pending <= mark;
      mark_index   <= offset[3:0] - 4'd1;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  wire [41:0] entry_line       [0:15];
  wire [15:0] entry_vector     [0:15];
  wire [15:0] entry_has_index;
  wire [15:0] entry_stale;
  wire [6:0]  entry_tgt_set    [0:15];
  wire [3:0]  entry_tgt_way    [0:15];
  wire [15:0] entry_link_named;
  wire [15:0] entry_link_hit;
  wire [15:0] entry_stale_hit;

  wire link_for_thread;
  wire push_stale;

  wire [41:0] link_line;
  wire        link_line_same;

  assign link_for_thread = ws_link_valid & (ws_thread == THREAD);
  assign link_line       = {ws_tgt_ltag, ws_tgt_set};

  // Only the entry at the link's position can match, so its line is chosen
  // by that position and compared once
  assign link_line_same  = (entry_line[ws_link[7:4]] == link_line);

  // A new target written at the tracker's index in the push cycle
  assign push_stale = tk_tgt_stale
                    | (ws_tgt_new & tk_match
                       & (ws_tgt_set == tk_tgt_set)
                       & (ws_tgt_way == tk_tgt_way));

  genvar i;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_entry
      localparam [3:0] POSITION = i;

      wire        push_here;
      wire        mark_here;
      wire        status_enable;
      wire        payload_clk;
      wire        status_clk;
      reg  [41:0] line;
      reg  [3:0]  serial;
      reg  [15:0] vector;
      reg         has_index;
      reg         stale;
      reg  [6:0]  tgt_set;
      reg  [3:0]  tgt_way;

      assign push_here = push & (push_position == i);
      assign mark_here = mark_pending & (top == i);

      // Index from the training's write, or stale from another target write.
      // The 4-bit serial repeats after 16 pushes, so a link also needs the
      // trained line to be the entry's own: a training decided that late
      // then names a newer entry only if that entry's call has the same
      // target line, whose target entry it then names rightly.
      assign entry_link_named[i] = link_for_thread & (ws_link == {POSITION, serial});
      assign entry_link_hit[i]   = entry_link_named[i] & link_line_same;
      assign entry_stale_hit[i] = ws_tgt_new & has_index
                                & (tgt_set == ws_tgt_set)
                                & (tgt_way == ws_tgt_way);

      assign status_enable = push_here | mark_here | entry_link_hit[i] | entry_stale_hit[i];

      // Payload
      ipf_clock_gate u_payload_gate (
        .clk         (clk),
        .enable      (push_here | rst),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
      );

      always @(posedge payload_clk) begin
        if (rst) begin
          serial <= 4'd0;
        end else begin
          line   <= staged_line;
          serial <= push_serial;
        end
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
          has_index <= 1'b0;
          stale     <= 1'b0;
        end else if (push_here) begin
          vector    <= 16'd0;
          has_index <= tk_match;
          stale     <= push_stale;
          tgt_set   <= tk_tgt_set;
          tgt_way   <= tk_tgt_way;
        end else begin
          if (mark_here) begin
            vector[mark_index] <= 1'b1;
          end
          if (entry_link_hit[i]) begin
            has_index <= 1'b1;
            stale     <= 1'b0;
            tgt_set   <= ws_tgt_set;
            tgt_way   <= ws_tgt_way;
          end else if (entry_stale_hit[i]) begin
            stale <= 1'b1;
          end
        end
      end

      assign entry_line[i]      = line;
      assign entry_vector[i]    = vector;
      assign entry_has_index[i] = has_index;
      assign entry_stale[i]     = stale;
      assign entry_tgt_set[i]   = tgt_set;
      assign entry_tgt_way[i]   = tgt_way;
    end
  endgenerate

  // ==========================================================================
  // Top line copy
  // ==========================================================================

  // A register copy of the top entry's line keeps the entry mux out of the
  // offset subtraction.
  wire top_line_clk;

  ipf_clock_gate u_top_line_gate (
    .clk         (clk),
    .enable      (push | pop | rst),
    .test_enable (scan_en),
    .gated_clk   (top_line_clk)
  );

  always @(posedge top_line_clk) begin
    if (push) begin
      top_line <= staged_line;
    end else begin
      top_line <= entry_line[below_top];
    end
  end

  // ==========================================================================
  // Write-back on return
  // ==========================================================================

  // A write broadcast in the pop cycle is taken into the popped entry
  wire       pop_link_hit;
  wire       pop_has_index;
  wire       pop_stale;
  wire       write_back;
  wire [6:0] pop_tgt_set;
  wire [3:0] pop_tgt_way;

  // The top entry's line is compared through its register copy, which keeps
  // the entry mux off the path from the write broadcast
  assign pop_link_hit  = entry_link_named[top] & (top_line == link_line);
  assign pop_has_index = entry_has_index[top] | pop_link_hit;
  assign pop_stale     = ~pop_link_hit & (entry_stale[top] | entry_stale_hit[top]);
  assign pop_tgt_set   = pop_link_hit ? ws_tgt_set : entry_tgt_set[top];
  assign pop_tgt_way   = pop_link_hit ? ws_tgt_way : entry_tgt_way[top];
  assign write_back    = pop & pop_has_index & ~pop_stale;

  // A mark still pending belongs to the popped entry
  wire [15:0] mark_vector = {15'd0, mark_pending} << mark_index;

  // Fields are zero without a request, so that the threads can be ORed
  always @(posedge clk) begin
    if (rst | ~write_back) begin
      wb_valid   <= 1'b0;
      wb_tgt_set <= 7'd0;
      wb_tgt_way <= 4'd0;
      wb_line    <= 42'd0;
      wb_vector  <= 16'd0;
    end else begin
      wb_valid   <= 1'b1;
      wb_tgt_set <= pop_tgt_set;
      wb_tgt_way <= pop_tgt_way;
      wb_line    <= entry_line[top];
      wb_vector  <= entry_vector[top] | mark_vector;
    end
  end

  assign wb_thread = wb_valid ? THREAD[1:0] : 2'd0;

endmodule
