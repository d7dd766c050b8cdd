// ============================================================================
// ipf_commit_in.v : commit record input registers and decode
// ============================================================================

module ipf_commit_in #(
  parameter THREADS = 4
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        enable,
  input  wire [3:0]  thread_en,

  input  wire        cmt_valid,
  input  wire [1:0]  cmt_thread,
  input  wire [1:0]  cmt_kind,
  input  wire [45:0] cmt_pc,
  input  wire [45:0] cmt_target,

  output reg         cm_valid,
  output reg  [1:0]  cm_thread,
  output reg  [1:0]  cm_kind,
  output reg  [45:0] cm_pc,
  output reg  [45:0] cm_target,

  // Copies for the signature units in the west band, one per unit
  output wire [3:0]  sig_cm_call,
  output wire [63:0] sig_cm_element,
  output reg  [41:0] sig_cm_line
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // These take the pins with no logic ahead and no reset, because the record
  // arrives 465 ps into the cycle. The reset is sampled beside them and
  // applied in the decode stage instead.
  reg        port_valid;
  reg [1:0]  port_thread;
  reg [1:0]  port_kind;
  reg [45:0] port_pc;
  reg [45:0] port_target;
  reg        port_reset;

  always @(posedge clk) begin
    port_valid  <= cmt_valid;
    port_thread <= cmt_thread;
    port_kind   <= cmt_kind;
    port_pc     <= cmt_pc;
    port_target <= cmt_target;
    port_reset  <= rst;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  wire kind_known;
  wire thread_known;
  wire thread_on;
  wire record_kept;

  assign kind_known   = (port_kind != 2'd3);
  assign thread_known = ({30'd0, port_thread} < THREADS);
  assign thread_on    = enable & thread_en[port_thread];
  assign record_kept  = port_valid & ~port_reset & kind_known & thread_known & thread_on;

  always @(posedge clk) begin
    if (rst) begin
      cm_valid <= 1'b0;
    end else begin
      cm_valid <= record_kept;
    end
  end

  // History element of the call, hashed here so that the signature units
  // receive 16 bits across the die and compare them in their own cycle
  wire [15:0] element;

  assign element = port_pc[15:0] ^ port_pc[31:16] ^ {2'b00, port_pc[45:32]} ^
                   port_target[19:4] ^ port_target[35:20] ^ {6'b000000, port_target[45:36]};

  // Record fields
  wire record_clk;

  ipf_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_kept | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk) begin
    cm_thread <= port_thread;
    cm_kind   <= port_kind;
    cm_pc     <= port_pc;
    cm_target <= port_target;
  end

  always @(posedge record_clk) begin
    sig_cm_line <= port_target[45:4];
  end

  // Signature unit copies
  // Each signature unit compares the element with its 16 in-flight entries
  // and acts on the result in the same cycle, so each takes its own copy,
  // with the thread and kind already decoded.
  genvar g;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_sig_copy
      if (g < THREADS) begin : g_active
        localparam [1:0] THREAD_ID = g;

        reg        copy_call;
        reg [15:0] copy_element;

        always @(posedge clk) begin
          if (rst) begin
            copy_call <= 1'b0;
          end else begin
            copy_call <= record_kept & (port_thread == THREAD_ID) & (port_kind == 2'd1);
          end
        end

        always @(posedge record_clk) begin
          copy_element <= element;
        end

        assign sig_cm_call[g]             = copy_call;
        assign sig_cm_element[16*g +: 16] = copy_element;
      end else begin : g_idle
        assign sig_cm_call[g]             = 1'b0;
        assign sig_cm_element[16*g +: 16] = 16'd0;
      end
    end
  endgenerate

endmodule
