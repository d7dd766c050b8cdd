// ============================================================================
// ipf_call_in.v : predicted call input register and thread filter
// ============================================================================

module ipf_call_in #(
  parameter THREADS = 4
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        enable,
  input  wire [3:0]  thread_en,
  input  wire        bp_call_valid,
  input  wire [1:0]  bp_call_thread,
  input  wire [47:2] bp_call_pc,
  input  wire [47:2] bp_call_target,
  output reg         call_valid,
  output reg  [1:0]  call_thread,
  output reg  [15:0] call_element
);

  localparam [2:0] THREAD_LIMIT = THREADS;

  // Filter and element hash ahead of the port register
  wire accept = bp_call_valid & enable & thread_en[bp_call_thread] &
                ({1'b0, bp_call_thread} < THREAD_LIMIT);

  wire [15:0] element = bp_call_pc[17:2] ^ bp_call_pc[33:18] ^ {2'b00, bp_call_pc[47:34]} ^
                        bp_call_target[21:6] ^ bp_call_target[37:22] ^ {6'b000000, bp_call_target[47:38]};

  always @(posedge clk) begin
    if (rst) begin
      call_valid   <= 1'b0;
      call_thread  <= 2'd0;
      call_element <= 16'd0;
    end else begin
      call_valid   <= accept;
      call_thread  <= bp_call_thread;
      call_element <= element;
    end
  end

endmodule
