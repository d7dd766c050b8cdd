// ============================================================================
// ipf_regs.v : AXI4-Lite slave and control registers
// ============================================================================

module ipf_regs (
  input  wire         axi_clk,
  input  wire         axi_rst,
  input  wire         scan_en,
  input  wire         clk_rst,
  input  wire         init_busy,

  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [11:0]  s_axi_awaddr,
  input  wire [2:0]   s_axi_awprot,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output reg  [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [11:0]  s_axi_araddr,
  input  wire [2:0]   s_axi_arprot,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output reg  [31:0]  s_axi_rdata,
  output reg  [1:0]   s_axi_rresp,

  input  wire [511:0] counter_values,

  output wire         cfg_enable,
  output wire         cfg_issue_off,
  output wire [3:0]   cfg_thread_enable,
  output wire [1:0]   cfg_useful_init,
  output wire [7:0]   cfg_track_age,
  output wire [31:0]  cfg_context
);

  localparam RESP_OKAY   = 2'b00;
  localparam RESP_SLVERR = 2'b10;

  // Transfer states
  localparam IDLE          = 3'd0;
  localparam WRITE_ACCEPT  = 3'd1;
  localparam WRITE_RESPOND = 3'd2;
  localparam READ_ACCEPT   = 3'd3;
  localparam READ_RESPOND  = 3'd4;

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  reg  [2:0] state;
  reg        last_was_write;

  wire write_waits;
  wire read_waits;
  wire start_write;
  wire start_read;
  wire write_done;

  assign write_waits = s_axi_awvalid & s_axi_wvalid;
  assign read_waits  = s_axi_arvalid;

  // Alternate when a write and a read both wait
  assign start_write = write_waits & (~read_waits | ~last_was_write);
  assign start_read  = read_waits & ~start_write;

  // The ready is raised one cycle after the valid is seen, and the master
  // holds valid until the handshake, so the transfer completes in that cycle.
  assign write_done = (state == WRITE_ACCEPT);

  always @(posedge axi_clk) begin
    if (axi_rst) begin
      state          <= IDLE;
      last_was_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_write) begin
            state          <= WRITE_ACCEPT;
            last_was_write <= 1'b1;
          end else if (start_read) begin
            state          <= READ_ACCEPT;
            last_was_write <= 1'b0;
          end
        end
        WRITE_ACCEPT: begin
          state <= WRITE_RESPOND;
        end
        WRITE_RESPOND: begin
          if (s_axi_bready) begin
            state <= IDLE;
          end
        end
        READ_ACCEPT: begin
          state <= READ_RESPOND;
        end
        READ_RESPOND: begin
          if (s_axi_rready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The reset gates the handshake outputs directly
  assign s_axi_awready = (state == WRITE_ACCEPT) & ~axi_rst;
  assign s_axi_wready  = (state == WRITE_ACCEPT) & ~axi_rst;
  assign s_axi_bvalid  = (state == WRITE_RESPOND) & ~axi_rst;
  assign s_axi_arready = (state == READ_ACCEPT) & ~axi_rst;
  assign s_axi_rvalid  = (state == READ_RESPOND) & ~axi_rst;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // Byte address bits [1:0] are ignored
  wire       write_control;
  wire       write_counter;
  wire       write_mapped;
  wire [2:0] write_index;

  assign write_control = (s_axi_awaddr[11:5] == 7'h00);
  assign write_counter = (s_axi_awaddr[11:6] == 6'h04);
  assign write_mapped  = write_control | write_counter;
  assign write_index   = s_axi_awaddr[4:2];

  wire       read_control;
  wire       read_counter;
  wire [2:0] read_index;
  wire [3:0] read_counter_index;

  assign read_control       = (s_axi_araddr[11:5] == 7'h00);
  assign read_counter       = (s_axi_araddr[11:6] == 6'h04);
  assign read_index         = s_axi_araddr[4:2];
  assign read_counter_index = s_axi_araddr[5:2];

  // ==========================================================================
  // Control registers
  // ==========================================================================

  reg        ctrl_enable;
  reg        ctrl_issue_off;
  reg [3:0]  ctrl_thread_enable;
  reg [1:0]  useful_init;
  reg [7:0]  track_age;
  reg [7:0]  thread_context [0:3];

  wire        config_write;
  wire        config_clk;
  wire [31:0] byte_mask;
  wire [31:0] old_word;
  wire [31:0] new_word;

  assign config_write = write_done & write_control;

  assign byte_mask = {{8{s_axi_wstrb[3]}}, {8{s_axi_wstrb[2]}},
                      {8{s_axi_wstrb[1]}}, {8{s_axi_wstrb[0]}}};

  assign old_word = control_word(write_index);
  assign new_word = (s_axi_wdata & byte_mask) | (old_word & ~byte_mask);

  ipf_clock_gate u_config_gate (
    .clk         (axi_clk),
    .enable      (config_write | axi_rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    if (axi_rst) begin
      ctrl_enable        <= 1'b1;
      ctrl_issue_off     <= 1'b0;
      ctrl_thread_enable <= 4'hF;
      useful_init        <= 2'd1;
      track_age          <= 8'h40;
      thread_context[0]         <= 8'd0;
      thread_context[1]         <= 8'd0;
      thread_context[2]         <= 8'd0;
      thread_context[3]         <= 8'd0;
    end else begin
      case (write_index)
        3'd0: begin
          ctrl_enable        <= new_word[0];
          ctrl_issue_off     <= new_word[1];
          ctrl_thread_enable <= new_word[7:4];
        end
        3'd1: begin
          useful_init <= new_word[1:0];
        end
        3'd2: begin
          track_age <= new_word[7:0];
        end
        3'd4: begin
          thread_context[0] <= new_word[7:0];
        end
        3'd5: begin
          thread_context[1] <= new_word[7:0];
        end
        3'd6: begin
          thread_context[2] <= new_word[7:0];
        end
        3'd7: begin
          thread_context[3] <= new_word[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg_enable        = ctrl_enable;
  assign cfg_issue_off     = ctrl_issue_off;
  assign cfg_thread_enable = ctrl_thread_enable;
  assign cfg_useful_init   = useful_init;
  assign cfg_track_age     = track_age;
  assign cfg_context       = {thread_context[3], thread_context[2], thread_context[1], thread_context[0]};

  // Control register read view
  function [31:0] control_word;
    input [2:0] index;
    begin
      case (index)
        3'd0:    control_word = {24'd0, ctrl_thread_enable, 2'd0, ctrl_issue_off, ctrl_enable};
        3'd1:    control_word = {30'd0, useful_init};
        3'd2:    control_word = {24'd0, track_age};
        3'd3:    control_word = {30'd0, clk_rst, init_busy};
        3'd4:    control_word = {24'd0, thread_context[0]};
        3'd5:    control_word = {24'd0, thread_context[1]};
        3'd6:    control_word = {24'd0, thread_context[2]};
        default: control_word = {24'd0, thread_context[3]};
      endcase
    end
  endfunction

  // ==========================================================================
  // Responses
  // ==========================================================================

  // A counter access while the clk domain is in reset ends with SLVERR
  wire write_error;
  wire read_error;

  assign write_error = ~write_mapped | (write_counter & clk_rst);
  assign read_error  = ~(read_control | read_counter) | (read_counter & clk_rst);

  always @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_bresp <= RESP_OKAY;
    end else if (write_done) begin
      s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else if (state == READ_ACCEPT) begin
      s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      if (read_error) begin
        s_axi_rdata <= 32'd0;
      end else if (read_control) begin
        s_axi_rdata <= control_word(read_index);
      end else begin
        s_axi_rdata <= counter_values[32*read_counter_index +: 32];
      end
    end
  end

endmodule
