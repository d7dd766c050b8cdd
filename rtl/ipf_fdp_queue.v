// ============================================================================
// ipf_fdp_queue.v : four-entry queue behind the fetch-directed port
// ============================================================================

module ipf_fdp_queue (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        fdp_req_valid,
  output wire        fdp_req_ready,
  input  wire [1:0]  fdp_req_thread,
  input  wire [41:0] fdp_req_line,

  output wire [1:0]  fq_valid,
  output wire [3:0]  fq_thread,
  output wire [83:0] fq_line,
  input  wire [1:0]  fq_take
);

  // ==========================================================================
  // Port register
  // ==========================================================================

  // A taken request is registered at the west edge and enters the queue in
  // the next cycle, so that the queue can sit beside the issue unit at the
  // north edge without the port paths crossing the die.
  reg        ready_held;
  reg        input_valid;
  reg [1:0]  input_thread;
  reg [41:0] input_line;

  wire push;

  // The reset gates the ready register directly, so that no request is taken
  // in the first cycle of a reset. The register itself resets high, because
  // the empty queue takes a request in the first cycle after the reset.
  assign fdp_req_ready = ready_held & ~rst;
  assign push          = fdp_req_valid & fdp_req_ready;

  // Loaded every cycle, with no gate behind the pins
  always @(posedge clk) begin
    input_thread <= fdp_req_thread;
    input_line   <= fdp_req_line;
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  reg  [1:0] head;
  reg  [1:0] tail;
  reg  [2:0] count;

  wire [1:0] pops;
  wire [2:0] count_next;
  wire [3:0] held_next;

  // Ready keeps room for a request taken in this cycle whether or not one is,
  // so that it does not wait on the valid pin
  assign pops       = {1'b0, fq_take[0]} + {1'b0, fq_take[1]};
  assign count_next = count + {2'd0, input_valid} - {1'b0, pops};
  assign held_next  = {1'b0, count_next} + 4'd1;

  always @(posedge clk) begin
    if (rst) begin
      head        <= 2'd0;
      tail        <= 2'd0;
      count       <= 3'd0;
      input_valid <= 1'b0;
      ready_held  <= 1'b1;
    end else begin
      head        <= head + pops;
      tail        <= tail + {1'b0, input_valid};
      count       <= count_next;
      input_valid <= push;
      ready_held  <= (held_next < 4'd4);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  wire [1:0]  entry_thread [0:3];
  wire [41:0] entry_line   [0:3];

  genvar i;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      wire       write;
      wire       entry_clk;
      reg [1:0]  thread;
      reg [41:0] line;

      assign write = input_valid & (tail == i);

      ipf_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        thread <= input_thread;
        line   <= input_line;
      end

      assign entry_thread[i] = thread;
      assign entry_line[i]   = line;
    end
  endgenerate

  // ==========================================================================
  // Two oldest entries
  // ==========================================================================

  wire [1:0] second;

  assign second = head + 2'd1;

  assign fq_valid[0]     = (count != 3'd0);
  assign fq_valid[1]     = (count > 3'd1);
  assign fq_thread[1:0]  = entry_thread[head];
  assign fq_thread[3:2]  = entry_thread[second];
  assign fq_line[41:0]   = entry_line[head];
  assign fq_line[83:42]  = entry_line[second];

endmodule
