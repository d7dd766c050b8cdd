// ============================================================================
// marjoram_ipf_tb.sv : self-checking top-level testbench of the prefetcher
// ============================================================================

`timescale 1ns/1ps

module marjoram_ipf_tb;

  import ipf_model_pkg::*;

  // ==========================================================================
  // Types and constants
  // ==========================================================================

  localparam bit [1:0] KIND_LINE   = 2'd0;
  localparam bit [1:0] KIND_CALL   = 2'd1;
  localparam bit [1:0] KIND_RETURN = 2'd2;

  localparam bit [1:0] OKAY   = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  localparam bit [11:0] ADDR_CTRL        = 12'h000;
  localparam bit [11:0] ADDR_USEFUL_INIT = 12'h004;
  localparam bit [11:0] ADDR_TRACK_AGE   = 12'h008;
  localparam bit [11:0] ADDR_STATUS      = 12'h00C;
  localparam bit [11:0] ADDR_CTX0        = 12'h010;
  localparam bit [11:0] ADDR_COUNTERS    = 12'h100;

  localparam int WALK_CYCLES = 256;

  typedef struct {
    bit [47:0] pc;
    bit [41:0] line;
    bit [15:0] body;
    bit        ret;
  } call_t;

  typedef struct {
    bit [1:0]  thread;
    bit [47:0] pc;
    bit [47:0] target;
  } bp_item_t;

  typedef struct {
    bit [1:0]  thread;
    bit [1:0]  kind;
    bit [47:0] pc;
    bit [47:0] target;
  } cmt_item_t;

  typedef struct {
    longint    order;
    longint    accepted;
    bit [1:0]  thread;
    bit [41:0] line;
  } fdp_item_t;

  typedef struct {
    longint    cycle;
    bit [1:0]  thread;
    bit [41:0] line;
    bit [1:0]  source;
    int        slot;
  } seen_t;

  typedef struct {
    bit        valid;
    bit        ready;
    bit [1:0]  source;
  } slot_state_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk = 0;
  logic        axi_clk = 0;
  logic        rst_n = 0;
  logic        axi_rst_n = 0;

  logic        bp_call_valid = 0;
  logic [1:0]  bp_call_thread = 0;
  logic [47:2] bp_call_pc = 0;
  logic [47:2] bp_call_target = 0;

  logic        fdp_req_valid = 0;
  wire         fdp_req_ready;
  logic [1:0]  fdp_req_thread = 0;
  logic [47:6] fdp_req_line = 0;

  wire         l1i_req0_valid;
  logic        l1i_req0_ready = 1;
  wire  [1:0]  l1i_req0_thread;
  wire  [47:6] l1i_req0_line;
  wire  [1:0]  l1i_req0_source;
  wire         l1i_req1_valid;
  logic        l1i_req1_ready = 1;
  wire  [1:0]  l1i_req1_thread;
  wire  [47:6] l1i_req1_line;
  wire  [1:0]  l1i_req1_source;

  logic        cmt_valid = 0;
  logic [1:0]  cmt_thread = 0;
  logic [1:0]  cmt_kind = 0;
  logic [47:2] cmt_pc = 0;
  logic [47:2] cmt_target = 0;

  logic        s_axi_awvalid = 0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr = 0;
  logic        s_axi_wvalid = 0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = 0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  wire  [15:0] scan_out;

  marjoram_ipf dut (
    .bp_call_valid   (bp_call_valid),
    .bp_call_thread  (bp_call_thread),
    .bp_call_pc      (bp_call_pc),
    .bp_call_target  (bp_call_target),
    .fdp_req_valid   (fdp_req_valid),
    .fdp_req_ready   (fdp_req_ready),
    .fdp_req_thread  (fdp_req_thread),
    .fdp_req_line    (fdp_req_line),
    .l1i_req0_valid  (l1i_req0_valid),
    .l1i_req0_ready  (l1i_req0_ready),
    .l1i_req0_thread (l1i_req0_thread),
    .l1i_req0_line   (l1i_req0_line),
    .l1i_req0_source (l1i_req0_source),
    .l1i_req1_valid  (l1i_req1_valid),
    .l1i_req1_ready  (l1i_req1_ready),
    .l1i_req1_thread (l1i_req1_thread),
    .l1i_req1_line   (l1i_req1_line),
    .l1i_req1_source (l1i_req1_source),
    .cmt_valid       (cmt_valid),
    .cmt_thread      (cmt_thread),
    .cmt_kind        (cmt_kind),
    .cmt_pc          (cmt_pc),
    .cmt_target      (cmt_target),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (3'b000),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (3'b000),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  ipf_model    model                 = new();
  string       test_name             = "";
  int          seed                  = 0;
  real         period_ns             = 0.847;
  int          errors                = 0;
  longint      cycle                 = 0;
  bit          exact                 = 0;
  bit          debug                 = 0;

  // Stimulus queues and port modes
  bp_item_t    bp_queue  [$];
  cmt_item_t   cmt_queue [$];
  int          fdp_rate              = 0;
  bit          fdp_force             = 0;
  int          l1i_ready_rate        = 0;
  lookup_t     lookup_log [$];
  int          lookup_thread [$];
  longint      call_cycle [$];

  // Reset tracking, as the specification defines a domain in reset
  int          clk_low_samples       = 0;
  int          clk_high_samples      = 0;
  // The clk reset passes two synchronizer registers and one register beside
  // each unit, so the domain follows rst_n three edges later
  localparam int CLK_RESET_EDGES     = 3;

  bit          clk_in_reset          = 0;
  bit          clk_reset_seen        = 0;
  longint      clk_reset_start       = 0;
  longint      clk_reset_end         = 0;
  int          axi_low_samples       = 0;
  int          axi_high_samples      = 0;
  bit          axi_in_reset          = 0;
  bit          axi_reset_seen        = 0;
  longint      axi_reset_start       = 0;
  longint      axi_reset_end         = 0;

  // Fetch-directed bookkeeping
  fdp_item_t   fdp_outstanding [$];
  longint      fdp_sequence          = 0;
  longint      fdp_last_sequence [2] = '{default: 0};
  longint      fdp_min_latency       = 0;
  longint      fdp_seen_count        = 0;
  longint      fdp_emit_log_accept [$];
  longint      fdp_emit_log_cycle  [$];

  // Call-target bookkeeping
  bit          committed_target [bit [49:0]];
  bit          committed_line   [bit [41:0]];
  bit          source1_line     [bit [43:0]];
  bit [7:0]    bench_context [4]     = '{default: 0};
  longint      call_seen_count       = 0;
  longint      source1_count         = 0;
  longint      source1_by_thread [4] = '{default: 0};
  seen_t       seen_log [$];
  bit          log_requests          = 0;
  longint      both_slots_log [$];

  // ISSUE_OFF bookkeeping
  longint      write_edge            = 0;
  bit          calls_held            = 0;
  bit          record_slots          = 0;
  slot_state_t slot_log [longint];
  int          traffic_position [4]  = '{default: 0};

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks come from one process so that their rising edges coincide
  initial begin
    int period_ps;
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.847;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk     = 1;
      axi_clk = ~axi_clk;
      #(high_ps * 1ps);
      clk     = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void error(string text);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic string request_text(bit [1:0] thread, bit [41:0] line, bit [1:0] source);
    return $sformatf("thread %0d line %h source %0d", thread, line, source);
  endfunction

  task automatic finish_test();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && model.errors == 0) begin
      $display("test %s: %0d cycles, no errors", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d bench errors, %0d model errors", test_name, errors, model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Clock-domain process: sampling, checks and drive
  // ==========================================================================

  function automatic bit [31:0] mix(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic bit [47:0] hash48(int a, int b, int c);
    bit [31:0] high = mix(a * 32'h9e3779b9 ^ b * 32'h85ebca6b ^ c * 32'hc2b2ae35 ^ seed);
    bit [31:0] low  = mix(high ^ 32'h27d4eb2f ^ b);
    return {high[15:0], low};
  endfunction

  function automatic void note_call_commit(int t, bit [47:0] target);
    committed_target[{bench_context[t], target[47:6]}] = 1;
  endfunction

  // Exact mode: an observed call-target request must be the next request of
  // one of the model's open expansions of its thread. An expansion loads its
  // requests in order, but while the L1I stalls a slot the other slot can
  // send later ones first, so a request may then pass up to three earlier
  // ones (the other output register and both skid entries).
  function automatic void match_expected(bit [1:0] thread, bit [41:0] line, bit [1:0] source);
    int window = (l1i_ready_rate < 100) ? 4 : 1;
    for (int k = 0; k < window; k++) begin
      for (int i = 0; i < model.expected.size(); i++) begin
        if (k < model.expected[i].size() && model.expected[i][k].thread == thread
            && model.expected[i][k].line == line && model.expected[i][k].source == source) begin
          model.expected[i].delete(k);
          if (model.expected[i].size() == 0) begin
            model.expected.delete(i);
            model.expected_time.delete(i);
          end
          return;
        end
      end
    end
    error($sformatf("unexpected call-target request: %s", request_text(thread, line, source)));
    for (int i = 0; i < model.expected.size() && i < 4; i++) begin
      $display("  open expansion %0d from cycle %0d: next %s", i, model.expected_time[i],
               request_text(model.expected[i][0].thread, model.expected[i][0].line, model.expected[i][0].source));
    end
  endfunction

  function automatic void observe_request(int slot, bit [1:0] thread, bit [41:0] line, bit [1:0] source);
    longint now = cycle;
    seen_t  record;
    if (log_requests) begin
      record = '{cycle: now, thread: thread, line: line, source: source, slot: slot};
      seen_log.push_back(record);
    end
    case (source)
      2'd0: begin
        int match = -1;
        fdp_seen_count++;
        foreach (fdp_outstanding[i]) begin
          if (match < 0 && fdp_outstanding[i].thread == thread && fdp_outstanding[i].line == line) match = i;
        end
        if (match < 0) begin
          error($sformatf("slot %0d: fetch-directed request never accepted or sent twice: %s",
                          slot, request_text(thread, line, source)));
        end else begin
          if (fdp_outstanding[match].order < fdp_last_sequence[slot]) begin
            error($sformatf("slot %0d: fetch-directed request %0d after request %0d, out of queue order",
                            slot, fdp_outstanding[match].order, fdp_last_sequence[slot]));
          end
          fdp_last_sequence[slot] = fdp_outstanding[match].order;
          if (now - fdp_outstanding[match].accepted < fdp_min_latency) begin
            fdp_min_latency = now - fdp_outstanding[match].accepted;
          end
          if (log_requests) begin
            fdp_emit_log_accept.push_back(fdp_outstanding[match].accepted);
            fdp_emit_log_cycle.push_back(now);
          end
          fdp_outstanding.delete(match);
        end
      end
      2'd1: begin
        call_seen_count++;
        source1_count++;
        source1_by_thread[thread]++;
        if (!committed_target.exists({bench_context[thread], line})) begin
          error($sformatf("call-target request with no committed call to it under context %0d: %s",
                          bench_context[thread], request_text(thread, line, source)));
        end
        source1_line[{thread, line}] = 1;
        if (exact) match_expected(thread, line, source);
      end
      2'd2: begin
        bit found = 0;
        call_seen_count++;
        for (int k = 1; k <= 16; k++) begin
          if (source1_line.exists({thread, line - 42'(k)})) found = 1;
        end

        // While the L1I stalls a slot the target line can still wait in the
        // other one. In exact mode the model's expansion then checks the line.
        if (!found && !(exact && l1i_ready_rate < 100)) begin
          error($sformatf("function-body request not 1 to 16 lines after a call target of its thread: %s",
                          request_text(thread, line, source)));
        end
        if (!committed_line.exists(line)) begin
          error($sformatf("function-body request for a line never committed: %s", request_text(thread, line, source)));
        end
        if (exact) match_expected(thread, line, source);
      end
      default: begin
        error($sformatf("slot %0d: request with source 3: %s", slot, request_text(thread, line, source)));
      end
    endcase
  endfunction

  task automatic on_clk_reset_entry();
    fdp_outstanding.delete();
    fdp_last_sequence[0] = -1;
    fdp_last_sequence[1] = -1;
    bp_queue.delete();
    cmt_queue.delete();
    source1_line.delete();
    call_seen_count    = 0;
    fdp_seen_count     = 0;
    model.clock_reset();
    model.in_walk = 1;
  endtask

  // The bench samples and drives between clock edges, one picosecond after
  // the falling edge, so that it never races the design's registers
  initial begin : clock_domain
    fdp_item_t offer;
    bit        offering;
    bit        was_in_reset;
    bp_item_t  bp_item;
    cmt_item_t cmt_item;
    lookup_t   result;
    bit [47:0] address;
    offering = 0;
    forever begin
      @(negedge clk);
      #1ps;

      // Checks on the outputs of this cycle
      if (clk_reset_seen) begin
        if ($isunknown(fdp_req_ready) || $isunknown(l1i_req0_valid) || $isunknown(l1i_req1_valid)) begin
          error("unknown value on fdp_req_ready or l1i_req*_valid");
        end
        if (l1i_req0_valid === 1'b1 && $isunknown({l1i_req0_thread, l1i_req0_line, l1i_req0_source})) begin
          error("unknown value on a valid l1i_req0 request");
        end
        if (l1i_req1_valid === 1'b1 && $isunknown({l1i_req1_thread, l1i_req1_line, l1i_req1_source})) begin
          error("unknown value on a valid l1i_req1 request");
        end
      end
      if (clk_in_reset) begin
        if (fdp_req_ready !== 1'b0) error("fdp_req_ready high while clk is in reset");
        if (l1i_req0_valid !== 1'b0) error("l1i_req0_valid high while clk is in reset");
        if (l1i_req1_valid !== 1'b0) error("l1i_req1_valid high while clk is in reset");
      end

      // Records driven now are taken at the next edge, unless this cycle is
      // in reset
      was_in_reset = clk_in_reset;
      model.now = cycle;
      if (model.track_age != 8'hFF && !was_in_reset) model.expire_all(16 * longint'(model.track_age) + 9);
      if (!was_in_reset) model.replay_steps();

      // Predicted calls
      if (bp_queue.size() > 0) begin
        bp_item = bp_queue.pop_front();
        bp_call_valid  = 1;
        bp_call_thread = bp_item.thread;
        bp_call_pc     = bp_item.pc[47:2];
        bp_call_target = bp_item.target[47:2];
        if (!was_in_reset) begin
          result = model.predict(bp_item.thread, bp_item.pc, bp_item.target);
          if (debug) begin
            $display("debug %0d: call thread %0d pc %h target %h: hit %0d found %0d line %h repeat %0d issued %0d",
                     cycle, bp_item.thread, bp_item.pc, bp_item.target, result.sig_hit, result.found, result.line,
                     result.repeated, result.issued);
          end
          lookup_log.push_back(result);
          lookup_thread.push_back(bp_item.thread);
          call_cycle.push_back(cycle);
        end
      end else begin
        bp_call_valid = 0;
      end

      // Commit records
      if (cmt_queue.size() > 0) begin
        cmt_item = cmt_queue.pop_front();
        cmt_valid  = 1;
        cmt_thread = cmt_item.thread;
        cmt_kind   = cmt_item.kind;
        cmt_pc     = cmt_item.pc[47:2];
        cmt_target = cmt_item.target[47:2];
        if (!was_in_reset) begin
          case (cmt_item.kind)
            KIND_CALL: begin
              if (debug) begin
                $display("debug %0d: commit thread %0d pc %h target %h, writes %0d trainings %0d drops %0d",
                         cycle, cmt_item.thread, cmt_item.pc, cmt_item.target, model.counter[WRITES],
                         model.counter[TRAININGS], model.counter[TRAIN_DROPS_WAYS]);
              end
              model.commit_call(cmt_item.thread, cmt_item.pc, cmt_item.target);
              note_call_commit(cmt_item.thread, cmt_item.target);
            end
            KIND_LINE: begin
              model.commit_line(cmt_item.thread, cmt_item.target[47:6]);
              committed_line[cmt_item.target[47:6]] = 1;
            end
            KIND_RETURN: model.commit_return(cmt_item.thread);
            default: ;
          endcase
        end
      end else begin
        cmt_valid = 0;
      end

      // Fetch-directed offers, held until taken
      if (!offering && (fdp_force || ($urandom % 100) < fdp_rate)) begin
        address      = hash48(7, int'(fdp_sequence), $urandom);
        offer.thread = $urandom % 4;
        offer.line   = {8'hF0, address[33:0]};
        offering     = 1;
      end
      fdp_req_valid  = offering;
      fdp_req_thread = offer.thread;
      fdp_req_line   = offer.line;
      if (clk_reset_seen && fdp_req_valid && fdp_req_ready === 1'b1) begin
        offer.accepted = cycle;
        offer.order    = fdp_sequence++;
        fdp_outstanding.push_back(offer);
        offering = 0;
      end

      // L1I readiness and the requests taken at the next edge
      l1i_req0_ready = (l1i_ready_rate >= 100) || (($urandom % 100) < l1i_ready_rate);
      l1i_req1_ready = (l1i_ready_rate >= 100) || (($urandom % 100) < l1i_ready_rate);
      if (clk_reset_seen && l1i_req0_valid === 1'b1 && l1i_req0_ready) begin
        observe_request(0, l1i_req0_thread, l1i_req0_line, l1i_req0_source);
      end
      if (clk_reset_seen && l1i_req1_valid === 1'b1 && l1i_req1_ready) begin
        observe_request(1, l1i_req1_thread, l1i_req1_line, l1i_req1_source);
      end
      if (log_requests && l1i_req0_valid === 1'b1 && l1i_req0_ready && l1i_req1_valid === 1'b1 && l1i_req1_ready) begin
        both_slots_log.push_back(cycle);
      end

      // Reset state of the next cycle from the sample at the next edge
      if (!rst_n) begin
        clk_low_samples++;
        clk_high_samples = 0;
      end else begin
        clk_high_samples++;
        clk_low_samples = 0;
      end
      if (clk_low_samples == CLK_RESET_EDGES) begin
        clk_in_reset    = 1;
        clk_reset_seen  = 1;
        clk_reset_start = cycle + 1;
        on_clk_reset_entry();
      end
      if (clk_high_samples == CLK_RESET_EDGES && clk_in_reset) begin
        clk_in_reset  = 0;
        clk_reset_end = cycle + 1;
      end
    end
  end

  // ==========================================================================
  // AXI domain: reset tracking and checks
  // ==========================================================================

  // The AXI side is sampled and driven in the last quarter of each axi_clk
  // cycle, after the clk edge in its middle
  task automatic axi_step();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  initial begin : axi_domain
    forever begin
      axi_step();
      #1ps;
      if (axi_reset_seen) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
          error("unknown value on an AXI ready or valid output");
        end
        if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) error("unknown BRESP with BVALID");
        if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) error("unknown RRESP or RDATA with RVALID");
      end
      if (axi_in_reset) begin
        if (s_axi_awready !== 1'b0) error("s_axi_awready high while axi_clk is in reset");
        if (s_axi_wready !== 1'b0) error("s_axi_wready high while axi_clk is in reset");
        if (s_axi_arready !== 1'b0) error("s_axi_arready high while axi_clk is in reset");
        if (s_axi_bvalid !== 1'b0) error("s_axi_bvalid high while axi_clk is in reset");
        if (s_axi_rvalid !== 1'b0) error("s_axi_rvalid high while axi_clk is in reset");
      end
      if (!axi_rst_n) begin
        axi_low_samples++;
        axi_high_samples = 0;
      end else begin
        axi_high_samples++;
        axi_low_samples = 0;
      end
      if (axi_low_samples == 2) begin
        axi_in_reset    = 1;
        axi_reset_seen  = 1;
        axi_reset_start = cycle + 1;
        model.register_reset();
        for (int t = 0; t < 4; t++) bench_context[t] = 0;
      end
      if (axi_high_samples == 2 && axi_in_reset) begin
        axi_in_reset  = 0;
        axi_reset_end = cycle + 1;
      end
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // Handshakes are judged before the edge that completes them, and the
  // valid is dropped after it
  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response);
    bit address_done = 0;
    bit data_done    = 0;
    bit address_now;
    bit data_now;
    bit response_now;
    int wait_cycles  = 0;
    int address_step = -1;
    response = 2'b11;
    axi_step();
    s_axi_awvalid = 1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_bready  = 1;
    forever begin
      address_now  = s_axi_awvalid && s_axi_awready === 1'b1;
      data_now     = s_axi_wvalid && s_axi_wready === 1'b1;
      response_now = s_axi_bready && s_axi_bvalid === 1'b1;
      if (address_now && data_now) address_step = wait_cycles;
      if ((address_now && (data_now || data_done)) || (data_now && address_done)) write_edge = cycle;
      if (response_now) begin
        if (!address_done || !data_done) error($sformatf("write %h: BVALID before address and data were taken", address));
        if (address_step != 1 || wait_cycles != 2) begin
          error($sformatf("write %h: ready after %0d and response after %0d cycles, expected 1 and 2",
                          address, address_step, wait_cycles));
        end
        response = s_axi_bresp;
      end
      axi_step();
      if (address_now) begin
        address_done  = 1;
        s_axi_awvalid = 0;
      end
      if (data_now) begin
        data_done    = 1;
        s_axi_wvalid = 0;
      end
      if (response_now) begin
        s_axi_bready = 0;
        break;
      end
      if (++wait_cycles > 64) begin
        error($sformatf("write %h: no response within 64 axi_clk cycles (address %s, data %s)",
                        address, address_done ? "taken" : "not taken", data_done ? "taken" : "not taken"));
        s_axi_awvalid = 0;
        s_axi_wvalid  = 0;
        s_axi_bready  = 0;
        break;
      end
    end
  endtask

  task automatic axi_read_timed(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                                output longint taken);
    bit address_now;
    bit data_now;
    int wait_cycles  = 0;
    int address_step = -1;
    response = 2'b11;
    data     = 0;
    taken    = -1;
    axi_step();
    s_axi_arvalid = 1;
    s_axi_araddr  = address;
    s_axi_rready  = 1;
    forever begin
      address_now = s_axi_arvalid && s_axi_arready === 1'b1;
      data_now    = s_axi_rready && s_axi_rvalid === 1'b1;
      if (address_now) begin
        taken        = cycle;
        address_step = wait_cycles;
      end
      if (data_now) begin
        data     = s_axi_rdata;
        response = s_axi_rresp;
        if (address_step != 1 || wait_cycles != 2) begin
          error($sformatf("read %h: ready after %0d and data after %0d cycles, expected 1 and 2",
                          address, address_step, wait_cycles));
        end
      end
      axi_step();
      if (address_now) s_axi_arvalid = 0;
      if (data_now) begin
        s_axi_rready = 0;
        break;
      end
      if (++wait_cycles > 64) begin
        error($sformatf("read %h: no response within 64 axi_clk cycles", address));
        s_axi_arvalid = 0;
        s_axi_rready  = 0;
        break;
      end
    end
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    longint taken;
    axi_read_timed(address, data, response, taken);
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    bit [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY) error($sformatf("write %h = %h: response %0d, expected OKAY", address, data, response));
    if (address == ADDR_CTRL) model.write_ctrl(data, 4'hF, write_edge);
    if (address == ADDR_USEFUL_INIT) model.useful_init = data[1:0];
    if (address == ADDR_TRACK_AGE) model.track_age = data[7:0];
    if (address >= ADDR_CTX0 && address <= ADDR_CTX0 + 12) begin
      model.thread_context[(address - ADDR_CTX0) / 4] = data[7:0];
      bench_context[(address - ADDR_CTX0) / 4] = data[7:0];
    end
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    bit [1:0]  response;
    axi_read(address, data, response);
    if (response !== OKAY) error($sformatf("%s: read %h response %0d, expected OKAY", what, address, response));
    else if (data !== expected) error($sformatf("%s: read %h = %h, expected %h", what, address, data, expected));
  endtask

  task automatic read_counter(int number, output bit [31:0] value);
    bit [1:0] response;
    axi_read(ADDR_COUNTERS + 12'(4 * number), value, response);
    if (response !== OKAY) error($sformatf("counter %0d: response %0d, expected OKAY", number, response));
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit [47:0] target_of(call_t call);
    return {call.line, 6'b000000};
  endfunction

  task automatic predict(int t, bit [47:0] pc, bit [47:0] target);
    bp_item_t item;
    item.thread = t;
    item.pc     = pc;
    item.target = target;
    bp_queue.push_back(item);
  endtask

  task automatic commit(int t, bit [1:0] kind, bit [47:0] pc, bit [47:0] target);
    cmt_item_t item;
    item.thread = t;
    item.kind   = kind;
    item.pc     = pc;
    item.target = target;
    cmt_queue.push_back(item);
  endtask

  task automatic commit_body(int t, call_t call, int gap);
    int lines = 0;
    commit(t, KIND_CALL, call.pc, target_of(call));
    tick(gap);
    for (int k = 1; k <= 16; k++) begin
      if (call.body[k - 1]) begin
        commit(t, KIND_LINE, 0, {call.line + 42'(k), 6'b000000});
        lines++;
      end
    end
    tick(lines + 2);
    if (call.ret) begin
      commit(t, KIND_RETURN, call.pc + 4, call.pc + 4);
      tick(gap);
    end
  endtask

  // One call predicted, then committed with its body and return
  task automatic invoke(int t, call_t call, int gap = 24);
    check_drained(120);
    predict(t, call.pc, target_of(call));
    tick(gap);
    commit_body(t, call, gap);
  endtask

  function automatic call_t make_call(int t, int index, int salt, int body_lines = 4);
    call_t     call;
    bit [47:0] pc   = hash48(t + 16, index, salt);
    bit [47:0] line = hash48(t + 32, index, salt + 1000);
    bit [31:0] body = mix(t * 131 + index * 7 + salt * 13 + seed);
    call.pc   = {pc[47:2], 2'b00};
    call.line = {4'h1, line[37:0]};
    call.body = 0;
    for (int i = 0; i < body_lines; i++) call.body[(body[i * 4 +: 4] + i) % 16] = 1;
    call.ret  = 1;
    return call;
  endfunction

  // Open expansions must all have been requested within the given cycles.
  // Those held by CTRL.ISSUE_OFF wait for as long as the bit is set.
  function automatic void check_drained(longint age);
    if (!exact || model.issue_off) return;
    for (int i = 0; i < model.expected.size(); i++) begin
      if (cycle - model.expected_time[i] > age) begin
        error($sformatf("call-target request missing: lookup at cycle %0d expected %s (%0d requests left)",
                        model.expected_time[i],
                        request_text(model.expected[i][0].thread, model.expected[i][0].line, model.expected[i][0].source),
                        model.expected[i].size()));
        model.expected.delete(i);
        model.expected_time.delete(i);
        i--;
      end
    end
  endfunction

  task automatic wait_walk();
    bit [31:0] data;
    bit [1:0]  response;
    int        polls = 0;
    do begin
      axi_read(ADDR_STATUS, data, response);
      polls++;
    end while (data[0] !== 1'b0 && polls < 400);
    if (data[0] !== 1'b0) error("STATUS.INIT_BUSY still high long after the clk reset");
    tick(8);
    model.in_walk = 0;
  endtask

  task automatic power_on();
    rst_n     = 0;
    axi_rst_n = 0;
    tick(8);
    rst_n     = 1;
    axi_rst_n = 1;
    tick(4);
    wait_walk();
  endtask

  task automatic clk_reset_pulse();
    tick(1);
    rst_n = 0;
    wait (clk_in_reset);
    tick(4);
    rst_n = 1;
    wait (!clk_in_reset);
    tick(2);
    wait_walk();
  endtask

  // Threads at or above THREADS make no lookups, which tells the bench how
  // many threads the design has without looking inside it
  task automatic probe_threads();
    bit [31:0] lookups_then;
    bit [31:0] after;
    bit [47:0] pc;
    bit [47:0] goal;
    model.threads = 4;
    for (int t = 3; t >= 1; t--) begin
      read_counter(LOOKUPS, lookups_then);
      pc   = hash48(3, t, 1);
      goal = hash48(4, t, 1);
      predict(t, {pc[47:2], 2'b00}, {goal[47:6], 6'b0});
      tick(30);
      read_counter(LOOKUPS, after);
      if (after != lookups_then) break;
      model.threads = t;
    end
    $display("design has %0d threads with call-target prefetch", model.threads);
    clk_reset_pulse();
  endtask

  // Age every tracker entry out, so that later lookups are not repeats
  task automatic flush_trackers();
    write_register(ADDR_TRACK_AGE, 32'd1);
    tick(150);
    write_register(ADDR_TRACK_AGE, 32'hFF);
  endtask

  // Every counter against the model, with the traffic settled
  task automatic check_counters(string where);
    bit [31:0] value;
    longint    expected;
    int        rate = fdp_rate;
    fdp_rate = 0;
    tick(60);
    for (int n = 0; n < 16; n++) begin
      read_counter(n, value);
      expected = model.counter[n];
      if (n == CALL_REQUESTS) expected = call_seen_count;
      if (n == FDP_REQUESTS) expected = fdp_seen_count;
      // Two age-outs of one signature entry close together may both write,
      // and an update that changes nothing may be left out
      if (n == WRITES && value != 32'(expected) && value >= 32'(expected - model.useful_saturated)
          && value <= 32'(expected + model.useful_uncertain)) begin
        $display("note: WRITES = %0d against %0d, within %0d saturated and %0d concurrent useful updates",
                 value, expected, model.useful_saturated, model.useful_uncertain);
        continue;
      end
      if (value !== 32'(expected)) begin
        error($sformatf("%s: counter %0d = %0d, model %0d", where, n, value, expected));
        if (n == WRITES) begin
          $display("  model: %0d useful updates skipped as stale (%0d concurrent), %0d saturated",
                   model.useful_stale, model.useful_uncertain, model.useful_saturated);
        end
      end
    end
    fdp_rate = rate;
  endtask

  task automatic set_exact(bit on);
    exact = on;
    model.expected.delete();
    model.expected_time.delete();
  endtask

  // ==========================================================================
  // Programs
  // ==========================================================================

  call_t program_of [4][$];

  task automatic build_program(int t, int length, int salt, int body_lines = 4);
    program_of[t].delete();
    for (int j = 0; j < length; j++) program_of[t].push_back(make_call(t, j, salt, body_lines));
  endtask

  task automatic run_program(int t, int iterations, int gap = 24);
    for (int i = 0; i < iterations; i++) begin
      foreach (program_of[t][j]) invoke(t, program_of[t][j], gap);
    end
  endtask

  // Invocations of several threads in turn
  task automatic run_interleaved(bit [3:0] threads, int iterations, int gap = 24);
    int longest = 0;
    for (int t = 0; t < 4; t++) if (threads[t] && program_of[t].size() > longest) longest = program_of[t].size();
    for (int i = 0; i < iterations; i++) begin
      for (int j = 0; j < longest; j++) begin
        for (int t = 0; t < 4; t++) begin
          if (threads[t] && j < program_of[t].size()) invoke(t, program_of[t][j], gap);
          if (debug && threads[t] && j < program_of[t].size()) check_counters($sformatf("thread %0d call %0d", t, j));
        end
      end
    end
  endtask

  function automatic int source1_of(int t, bit [41:0] line, longint after);
    int count = 0;
    foreach (seen_log[i]) begin
      if (seen_log[i].cycle >= after && seen_log[i].thread == t && seen_log[i].line == line && seen_log[i].source == 1) count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Test: registers and the AXI reset
  // ==========================================================================

  task automatic test_axi();
    bit [31:0] data;
    bit [1:0]  response;
    bit [11:0] unmapped [5] = '{12'h020, 12'h0FC, 12'h140, 12'h800, 12'hFFC};

    // Reset values
    expect_register(ADDR_CTRL,        32'h000000F1, "reset value of CTRL");
    expect_register(ADDR_USEFUL_INIT, 32'h00000001, "reset value of USEFUL_INIT");
    expect_register(ADDR_TRACK_AGE,   32'h00000040, "reset value of TRACK_AGE");
    expect_register(ADDR_STATUS,      32'h00000000, "STATUS after the walk");
    for (int t = 0; t < 4; t++) expect_register(ADDR_CTX0 + 12'(4 * t), 32'h0, "reset value of CTX");
    for (int n = 0; n < 16; n++) expect_register(ADDR_COUNTERS + 12'(4 * n), 32'h0, "counter after reset");

    // Read and write, unused bits read as zero
    write_register(ADDR_CTRL, 32'hFFFFFFFD);
    expect_register(ADDR_CTRL, 32'h000000F1, "CTRL after writing ones except ISSUE_OFF");
    write_register(ADDR_CTRL, 32'h00000000);
    expect_register(ADDR_CTRL, 32'h00000000, "CTRL after writing zero");
    write_register(ADDR_CTRL, 32'h000000A1);
    expect_register(ADDR_CTRL, 32'h000000A1, "CTRL thread enables");
    write_register(ADDR_USEFUL_INIT, 32'hFFFFFFFE);
    expect_register(ADDR_USEFUL_INIT, 32'h00000002, "USEFUL_INIT");
    write_register(ADDR_TRACK_AGE, 32'h12345AFF);
    expect_register(ADDR_TRACK_AGE, 32'h000000FF, "TRACK_AGE");
    for (int t = 0; t < 4; t++) write_register(ADDR_CTX0 + 12'(4 * t), 32'hABCDEF00 | (t * 17 + 3));
    for (int t = 0; t < 4; t++) expect_register(ADDR_CTX0 + 12'(4 * t), 32'(t * 17 + 3), "CTX");

    // Byte strobes
    axi_write(ADDR_CTX0 + 8, 32'h000000EE, 4'b0000, response);
    expect_register(ADDR_CTX0 + 8, 32'h00000025, "CTX2 after a write with no strobes");
    axi_write(ADDR_CTX0 + 8, 32'h0000EEEE, 4'b1110, response);
    expect_register(ADDR_CTX0 + 8, 32'h00000025, "CTX2 after a write to its upper bytes");
    axi_write(ADDR_CTX0 + 8, 32'hEEEEEE5C, 4'b0001, response);
    if (response !== OKAY) error("strobed write: response not OKAY");
    expect_register(ADDR_CTX0 + 8, 32'h0000005C, "CTX2 after a write to byte 0");
    axi_write(ADDR_TRACK_AGE, 32'h00000033, 4'b0010, response);
    expect_register(ADDR_TRACK_AGE, 32'h000000FF, "TRACK_AGE after a write to byte 1");

    // Read-only registers
    axi_write(ADDR_STATUS, 32'hFFFFFFFF, 4'hF, response);
    if (response !== OKAY) error($sformatf("write to STATUS: response %0d, expected OKAY", response));
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
    axi_write(ADDR_COUNTERS, 32'h00001234, 4'hF, response);
    if (response !== OKAY) error($sformatf("write to LOOKUPS: response %0d, expected OKAY", response));
    expect_register(ADDR_COUNTERS, 32'h0, "LOOKUPS after a write");

    // Address bits 1 and 0 are ignored
    expect_register(ADDR_CTRL + 1, 32'h000000A1, "CTRL read at byte address 1");
    axi_write(ADDR_CTX0 + 4 + 3, 32'h00000042, 4'hF, response);
    expect_register(ADDR_CTX0 + 4, 32'h00000042, "CTX1 after a write at byte address 0x017");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, response);
      if (response !== SLVERR) error($sformatf("read of unmapped %h: response %0d, expected SLVERR", unmapped[i], response));
      axi_write(unmapped[i], 32'h1, 4'hF, response);
      if (response !== SLVERR) error($sformatf("write to unmapped %h: response %0d, expected SLVERR", unmapped[i], response));
    end

    // Enables: a disabled thread and a disabled block make no lookups
    write_register(ADDR_TRACK_AGE, 32'hFF);
    for (int t = 0; t < 4; t++) write_register(ADDR_CTX0 + 12'(4 * t), 32'h0);
    write_register(ADDR_USEFUL_INIT, 32'h1);
    write_register(ADDR_CTRL, 32'hF1);
    set_exact(1);
    fdp_rate = 30;
    build_program(0, 5, 11);
    build_program(1, 5, 12);
    run_interleaved(4'b0011, 2);

    // The calls and commit records of a disabled thread are ignored
    write_register(ADDR_CTRL, 32'h000000D1);
    run_interleaved(4'b0011, 1);
    write_register(ADDR_CTRL, 32'h000000F0);
    run_interleaved(4'b0011, 1);
    write_register(ADDR_CTRL, 32'h000000F1);
    run_interleaved(4'b0011, 2);
    check_counters("after the enable changes");

    // Contexts: thread 1 trains and predicts under context 5
    write_register(ADDR_CTX0 + 4, 32'h5);
    run_program(1, 3);
    check_counters("after context 5");

    // A write left waiting for its response, then the AXI reset with
    // transfers offered in its first cycle
    axi_step();
    s_axi_awvalid = 1;
    s_axi_awaddr  = ADDR_CTX0 + 12;
    s_axi_wvalid  = 1;
    s_axi_wdata   = 32'h77;
    s_axi_wstrb   = 4'hF;
    s_axi_bready  = 0;
    fork
      begin
        predict(1, program_of[1][0].pc, target_of(program_of[1][0]));
        tick(30);
        commit_body(1, program_of[1][0], 24);
      end
      begin
        bit address_now;
        bit data_now;
        repeat (12) begin
          address_now = s_axi_awvalid && s_axi_awready === 1'b1;
          data_now    = s_axi_wvalid && s_axi_wready === 1'b1;
          axi_step();
          if (address_now) s_axi_awvalid = 0;
          if (data_now) s_axi_wvalid = 0;
        end
        if (s_axi_bvalid !== 1'b1) error("write response not offered while BREADY is low");
        s_axi_awvalid = 0;
        s_axi_wvalid  = 0;
        axi_rst_n     = 0;
        wait (axi_in_reset);
        axi_step();
        s_axi_arvalid = 1;
        s_axi_araddr  = ADDR_CTRL;
        s_axi_awvalid = 1;
        s_axi_awaddr  = ADDR_CTX0;
        s_axi_wvalid  = 1;
        s_axi_wdata   = 32'h99;
        s_axi_rready  = 1;
        s_axi_bready  = 1;
        if (s_axi_arready === 1'b1 || s_axi_awready === 1'b1 || s_axi_wready === 1'b1) begin
          error("AXI transfer accepted in the first cycle of the axi_clk reset");
        end
        axi_step();
        s_axi_arvalid = 0;
        s_axi_awvalid = 0;
        s_axi_wvalid  = 0;
        s_axi_rready  = 0;
        repeat (3) axi_step();
        axi_rst_n = 1;
        wait (!axi_in_reset);
        repeat (6) begin
          axi_step();
          if (s_axi_bvalid === 1'b1) error("write response of a transfer abandoned by the axi_clk reset");
          if (s_axi_rvalid === 1'b1) error("read data of a transfer offered in reset");
        end
        s_axi_bready = 0;
      end
    join

    // Access in the first cycle after the AXI reset ends
    wait (axi_reset_end > 0);
    expect_register(ADDR_CTX0 + 4, 32'h0, "CTX1 read in the first cycle after the axi_clk reset");
    expect_register(ADDR_CTX0 + 12, 32'h0, "CTX3 after the abandoned write");
    expect_register(ADDR_TRACK_AGE, 32'h40, "TRACK_AGE after the axi_clk reset");
    if (axi_reset_end - axi_reset_start < 4) error("axi_clk reset too short to be seen");

    // The clk domain continues with the reset values
    run_program(1, 2);
    check_counters("after the axi_clk reset");
  endtask

  // ==========================================================================
  // Test: clk reset in mid-traffic
  // ==========================================================================

  task automatic test_reset();
    bit [31:0] data;
    bit [1:0]  response;
    longint    released;
    longint    start;
    write_register(ADDR_TRACK_AGE, 32'hFF);
    set_exact(1);
    fdp_rate = 40;
    build_program(0, 6, 21);
    run_program(0, 2);
    check_counters("before the clk reset");

    // Calls in flight and fetch-directed traffic when the reset comes
    for (int j = 0; j < 3; j++) begin
      predict(0, program_of[0][j].pc, target_of(program_of[0][j]));
      tick(3);
    end
    tick(6);
    fdp_force = 1;
    rst_n <= 0;
    wait (clk_in_reset);
    predict(0, program_of[0][3].pc, target_of(program_of[0][3]));
    commit(0, KIND_CALL, program_of[0][0].pc, target_of(program_of[0][0]));
    fork
      begin
        axi_read(ADDR_COUNTERS, data, response);
        if (response !== SLVERR) error($sformatf("counter read in clk reset: response %0d, expected SLVERR", response));
        axi_write(ADDR_COUNTERS + 4, 32'h0, 4'hF, response);
        if (response !== SLVERR) error($sformatf("counter write in clk reset: response %0d, expected SLVERR", response));
        axi_read(ADDR_STATUS, data, response);
        if (response !== OKAY || data[1] !== 1'b1) error($sformatf("STATUS in clk reset = %h, response %0d", data, response));
        expect_register(ADDR_CTRL, 32'hF1, "CTRL in clk reset");
      end
      tick(20);
    join
    set_exact(1);
    rst_n <= 1;
    wait (!clk_in_reset);
    released = cycle;

    // First cycle after the reset: a request is offered and must be taken
    tick(1);
    #2ps;
    if (fdp_req_valid !== 1'b1) error("bench: no request offered in the first cycle after the clk reset");
    if (fdp_req_ready !== 1'b1) error("fdp_req_ready low in the first cycle after the clk reset with an empty queue");
    fdp_force = 0;

    // Initialization walk, with calls and commits during it
    axi_read(ADDR_STATUS, data, response);
    if (data[0] !== 1'b1) error($sformatf("STATUS.INIT_BUSY low at the start of the walk (STATUS %h)", data));
    tick(30);
    for (int j = 0; j < 3; j++) begin
      commit_body(0, program_of[0][j], 8);
    end
    predict(0, program_of[0][3].pc, target_of(program_of[0][3]));
    tick(4);
    while (cycle < released + WALK_CYCLES - 30) tick(1);
    axi_read(ADDR_STATUS, data, response);
    if (data[0] !== 1'b1) error($sformatf("STATUS.INIT_BUSY low %0d cycles into the walk", cycle - released));
    while (cycle < released + WALK_CYCLES + 30) tick(1);
    axi_read(ADDR_STATUS, data, response);
    if (data[0] !== 1'b0) error($sformatf("STATUS.INIT_BUSY high %0d cycles after the clk reset", cycle - released));
    tick(4);
    model.in_walk = 0;
    commit_body(0, program_of[0][3], 24);
    check_counters("after the clk reset and walk");

    // Prefetching resumes once trained again
    start = cycle;
    for (int j = 4; j < 6; j++) invoke(0, program_of[0][j]);
    run_program(0, 3);
    tick(60);
    check_drained(0);
    if (source1_by_thread[0] == 0) error("no call-target request after the clk reset");
    check_counters("after retraining");

    // A second reset with a counter read in its first cycles
    fork
      begin
        rst_n <= 0;
        wait (clk_in_reset);
        tick(24);
        rst_n <= 1;
      end
      begin
        wait (clk_in_reset);
        axi_read(ADDR_COUNTERS + 8, data, response);
        if (response !== SLVERR) error($sformatf("counter read in the second clk reset: response %0d", response));
      end
    join
    wait (!clk_in_reset);
    tick(2);
    wait_walk();
    check_counters("after the second clk reset");
  endtask

  // ==========================================================================
  // Test: predictions at distance 2 with line vectors
  // ==========================================================================

  task automatic test_predict();
    longint requests_before;
    int     other;
    write_register(ADDR_TRACK_AGE, 32'hFF);
    set_exact(1);
    fdp_rate = 25;
    build_program(0, 7, 31, 5);
    build_program(1, 5, 32, 3);
    run_interleaved(4'b0011, 3);
    requests_before = source1_count;
    if (requests_before < 8) error($sformatf("only %0d call-target requests in the trained loops", requests_before));
    check_counters("after two threads");

    flush_trackers();
    run_interleaved(4'b0011, 1);
    check_counters("after fresh predictions");

    // Another thread runs thread 0's calls under context 3
    other = (model.threads > 2) ? 2 : 1;
    write_register(ADDR_CTX0 + 12'(4 * other), 32'h3);
    program_of[other] = program_of[0];
    run_interleaved(4'b0001 | (4'b0001 << other), 2);
    flush_trackers();
    run_interleaved(4'b0001 | (4'b0001 << other), 1);
    check_drained(0);
    check_counters("after a second context");
  endtask

  // ==========================================================================
  // Test: history repair
  // ==========================================================================

  task automatic test_repair();
    call_t  wrong;
    call_t  stray;
    longint start;
    longint predicted;
    write_register(ADDR_TRACK_AGE, 32'hFF);
    set_exact(1);
    fdp_rate = 20;
    build_program(0, 8, 41);
    run_program(0, 2);

    // Wrong indirect target at the site of call 1, wrong-path call 2,
    // then the correct path predicted before anything commits
    wrong      = program_of[0][1];
    wrong.line = wrong.line + 42'h100;
    stray      = make_call(0, 99, 41);
    predict(0, program_of[0][0].pc, target_of(program_of[0][0]));
    tick(24);
    predict(0, wrong.pc, target_of(wrong));
    tick(24);
    predict(0, stray.pc, target_of(stray));
    tick(24);
    for (int j = 1; j <= 3; j++) begin
      predict(0, program_of[0][j].pc, target_of(program_of[0][j]));
      tick(24);
    end
    for (int j = 0; j <= 3; j++) commit_body(0, program_of[0][j], 24);
    for (int j = 4; j < 8; j++) invoke(0, program_of[0][j]);
    run_program(0, 2);
    check_counters("after a wrong indirect target");

    // A committed call that was never predicted
    predict(0, program_of[0][0].pc, target_of(program_of[0][0]));
    tick(24);
    predict(0, program_of[0][1].pc, target_of(program_of[0][1]));
    tick(24);
    commit_body(0, program_of[0][0], 24);
    commit_body(0, make_call(0, 98, 41), 24);
    commit_body(0, program_of[0][1], 24);
    for (int j = 2; j < 8; j++) invoke(0, program_of[0][j]);
    run_program(0, 2);
    check_counters("after a call never predicted");

    // More wrong-path calls than the in-flight queue holds
    for (int j = 0; j < 20; j++) begin
      call_t noise = make_call(0, 200 + j, 41);
      predict(0, noise.pc, target_of(noise));
      tick(4);
    end
    tick(30);
    run_program(0, 2);
    flush_trackers();
    start = cycle;
    predicted = source1_by_thread[0];
    run_program(0, 1);
    tick(60);
    check_drained(0);
    if (source1_by_thread[0] - predicted < 4) begin
      error($sformatf("only %0d call-target requests in the loop after the wrong path", source1_by_thread[0] - predicted));
    end
    check_counters("after a long wrong path");

    // A repair while calls keep coming, eight in flight and a commit every
    // other cycle: the replay must end and the lookups go on
    set_exact(0);
    for (int j = 0; j < 20; j++) begin
      call_t noise = make_call(0, 400 + j, 41);
      predict(0, noise.pc, target_of(noise));
      tick(2);
    end
    for (int j = 0; j < 8; j++) begin
      predict(0, program_of[0][j].pc, target_of(program_of[0][j]));
      tick(4);
    end
    fork
      begin
        for (int j = 8; j < 168; j++) begin
          predict(0, program_of[0][j % 8].pc, target_of(program_of[0][j % 8]));
          tick(1);
          commit(0, KIND_CALL, program_of[0][(j - 8) % 8].pc, target_of(program_of[0][(j - 8) % 8]));
          tick(1);
        end
      end
      begin
        bit [31:0] first [2];
        bit [31:0] last [2];
        tick(40);
        read_counter(LOOKUPS, first[0]);
        read_counter(LOOKUP_DROPS, first[1]);
        tick(200);
        read_counter(LOOKUPS, last[0]);
        read_counter(LOOKUP_DROPS, last[1]);
        if ((last[0] + last[1]) - (first[0] + first[1]) < 60) begin
          error($sformatf("only %0d lookups in %0d cycles of calls after a repair: the replay does not end",
                          (last[0] + last[1]) - (first[0] + first[1]), 200));
        end
      end
    join

    // The same with two threads, each with a call predicted and a call
    // committed every other cycle
    build_program(1, 8, 42);
    tick(100);
    for (int j = 0; j < 40; j++) begin
      call_t noise = make_call(j % 2, 500 + j, 41);
      predict(j % 2, noise.pc, target_of(noise));
      tick(1);
    end
    fork
      begin
        for (int j = 0; j < 400; j++) begin
          int t = j % 2;
          int n = j / 2;
          predict(t, program_of[t][n % 8].pc, target_of(program_of[t][n % 8]));
          if (n >= 8) commit(t, KIND_CALL, program_of[t][(n - 8) % 8].pc, target_of(program_of[t][(n - 8) % 8]));
          else commit(t, KIND_LINE, 0, 48'h0);
          tick(1);
        end
      end
      begin
        bit [31:0] first [2];
        bit [31:0] last [2];
        tick(100);
        read_counter(LOOKUPS, first[0]);
        read_counter(LOOKUP_DROPS, first[1]);
        tick(200);
        read_counter(LOOKUPS, last[0]);
        read_counter(LOOKUP_DROPS, last[1]);
        if ((last[0] + last[1]) - (first[0] + first[1]) < 120) begin
          error($sformatf("only %0d lookups in 200 cycles of calls on two threads after a repair: the replay does not end",
                          (last[0] + last[1]) - (first[0] + first[1])));
        end
      end
    join
  endtask

  // ==========================================================================
  // Test: changed and alternating targets
  // ==========================================================================

  task automatic test_retarget();
    call_t  moved;
    call_t  target_b;
    call_t  path_y [5];
    call_t  path_z [5];
    call_t  common [5];
    call_t  final_a;
    call_t  final_b;
    longint start;
    int     a_seen;
    int     b_seen;
    bit [31:0] lengthened;
    write_register(ADDR_TRACK_AGE, 32'hFF);
    set_exact(1);
    fdp_rate = 20;

    // A context whose target changes: the call at position 4 now goes to the
    // function that position 5 called, and position 5 goes elsewhere
    build_program(0, 6, 51);
    run_program(0, 2);
    moved      = program_of[0][5];
    moved.pc   = program_of[0][4].pc;
    target_b   = program_of[0][5];
    target_b.line = target_b.line + 42'h40;
    program_of[0][4] = moved;
    program_of[0][5] = target_b;
    run_program(0, 3);
    flush_trackers();
    start = cycle;
    run_program(0, 1);
    tick(60);
    check_drained(0);
    if (source1_of(0, target_b.line, start) != 1) error("changed target not predicted exactly once in the last loop");
    check_counters("after a changed target");

    // One context alternating between two targets
    for (int j = 0; j < 5; j++) begin
      path_y[j] = make_call(1, 10 + j, 52);
      path_z[j] = make_call(1, 20 + j, 52);
      common[j] = make_call(1, 30 + j, 52);
    end
    final_a = make_call(1, 40, 52);
    final_b = make_call(1, 41, 52);
    final_b.pc = final_a.pc;
    a_seen = 0;
    b_seen = 0;
    for (int round = 0; round < 8; round++) begin
      flush_trackers();
      if (round == 6) start = cycle;
      for (int j = 0; j < 4; j++) invoke(1, (round % 2 == 0) ? path_y[j] : path_z[j]);
      for (int j = 0; j < 5; j++) invoke(1, common[j]);
      invoke(1, (round % 2 == 0) ? final_a : final_b);
    end
    tick(60);
    check_drained(0);
    a_seen = source1_of(1, final_a.line, start);
    b_seen = source1_of(1, final_b.line, start);
    if (a_seen == 0 || b_seen == 0) error($sformatf("alternating targets: A requested %0d, B %0d times in the last rounds", a_seen, b_seen));
    read_counter(LENGTHENED, lengthened);
    if (lengthened == 0) error("alternating targets never allocated a longer signature");
    check_counters("after alternating targets");
  endtask

  // ==========================================================================
  // Test: useful bits and age-out
  // ==========================================================================

  task automatic test_useful();
    bit [7:0]  sets [4];
    bit [17:0] tags [4];
    bit [7:0]  hot_set;
    bit [17:0] hot_tag;
    int        hot_way;
    call_t     hot_call;
    call_t     stream;
    longint    start;
    int        attempts;
    int        other;
    bit [31:0] value;
    write_register(ADDR_TRACK_AGE, 32'd16);
    set_exact(1);
    fdp_rate = 0;

    // Hot loop, used often enough to saturate its useful bits
    build_program(0, 6, 61);
    run_program(0, 4);
    tick(400);

    // The entry trained after call 0 of the loop predicts call 2
    hot_call = program_of[0][2];
    hot_way  = -1;
    for (int w = 0; w < 6 && hot_way < 0; w++) begin
      for (int s = 0; s < 256 && hot_way < 0; s++) begin
        bit [31:0] word = model.sig_table[0][s][w];
        if (word[31] && {model.tgt_table[word[12:6]][word[5:2]][62:28], word[12:6]} == hot_call.line
            && word[1:0] == 3) begin
          hot_set = s;
          hot_way = w;
          hot_tag = word[30:13];
        end
      end
    end
    if (hot_way < 0) begin
      error("bench: no saturated hot entry in the model");
      return;
    end
    if (model.sig_table[0][hot_set][hot_way][1:0] != 3) begin
      error($sformatf("bench: hot entry useful bits %0d in the model, expected 3",
                      model.sig_table[0][hot_set][hot_way][1:0]));
    end

    // Thread 1 allocates a stream of new signatures in the hot set
    write_register(ADDR_TRACK_AGE, 32'hFF);
    for (int j = 0; j < 36; j++) begin
      attempts = 0;
      do begin
        bit [15:0] saved [$];
        stream = make_call(1, 1000 * j + attempts, 62, 2);
        stream.ret = 0;
        saved = model.spec_history[1];
        saved.push_front(element_of(stream.pc, target_of(stream)));
        signature_of(saved, 0, sets, tags);
        attempts++;
      end while (sets[0] != hot_set && attempts < 5000);
      invoke(1, stream);
    end
    if (model.sig_table[0][hot_set][hot_way][30:13] != hot_tag) error("bench: hot entry replaced in the model");
    start = cycle;
    run_program(0, 2);
    tick(60);
    check_drained(0);
    if (source1_of(0, hot_call.line, start) == 0) error("hot entry lost to a stream of allocations");
    check_counters("after the allocation stream");

    // A prediction that ages out unused asks for a longer signature
    other = (model.threads > 2) ? 2 : 1;
    build_program(other, 6, 63);
    run_program(other, 1);
    predict(other, program_of[other][0].pc, target_of(program_of[other][0]));
    tick(24);
    write_register(ADDR_TRACK_AGE, 32'd2);
    tick(200);
    write_register(ADDR_TRACK_AGE, 32'hFF);
    read_counter(AGED_UNUSED, value);
    commit_body(other, program_of[other][0], 24);
    invoke(other, program_of[other][1]);
    program_of[other][2].line = program_of[other][2].line + 42'h80;
    invoke(other, program_of[other][2]);
    if (model.counter[LENGTHENED] == 0) error("bench: the model allocated no longer signature after the age-out");
    for (int j = 3; j < 6; j++) invoke(other, program_of[other][j]);
    run_program(other, 2);
    tick(60);
    check_drained(0);
    check_counters("after an unused age-out");
  endtask

  // ==========================================================================
  // Test: a vector write-back never restores a replaced target
  // ==========================================================================

  function automatic call_t call_in_set(int t, int index, bit [6:0] set);
    call_t call = make_call(t, index, 71, 3);
    call.line[6:0] = set;
    call.ret = 0;
    return call;
  endfunction

  task automatic test_writeback();
    bit [6:0] set = 7'h2A;
    call_t    prefix0 [6];
    call_t    prefix1 [6];
    call_t    thread1 [$];
    call_t    call_a;
    int       way_a;
    longint   start;
    write_register(ADDR_TRACK_AGE, 32'hFF);
    write_register(ADDR_CTX0 + 4, 32'h1);
    set_exact(1);
    fdp_rate = 20;

    for (int j = 0; j < 6; j++) begin
      prefix0[j] = make_call(0, 500 + j, 71, 0);
      prefix0[j].ret = 0;
      prefix1[j] = make_call(1, 500 + j, 71, 0);
      prefix1[j].ret = 0;
    end
    call_a     = call_in_set(0, 1, set);
    call_a.body = 16'b0000_0000_0001_0101;

    // Thread 1: X and Y in the set, two writes elsewhere
    for (int j = 0; j < 6; j++) thread1.push_back(prefix1[j]);
    thread1.push_back(call_in_set(1, 10, set));
    thread1.push_back(call_in_set(1, 11, set));
    thread1.push_back(make_call(1, 12, 71, 0));
    thread1.push_back(make_call(1, 13, 71, 0));
    thread1[8].ret = 0;
    thread1[9].ret = 0;
    foreach (thread1[j]) invoke(1, thread1[j]);

    // Thread 0 calls A and stays in it
    for (int j = 0; j < 6; j++) invoke(0, prefix0[j]);
    predict(0, call_a.pc, target_of(call_a));
    tick(24);
    commit(0, KIND_CALL, call_a.pc, target_of(call_a));
    tick(24);
    for (int k = 1; k <= 16; k++) if (call_a.body[k - 1]) commit(0, KIND_LINE, 0, {call_a.line + 42'(k), 6'b0});
    tick(8);
    way_a = model.target_way(call_a.line);

    // Thread 1 fills the set, then B takes the oldest way, which holds A
    for (int j = 0; j < 14; j++) begin
      call_t call = call_in_set(1, 20 + j, set);
      thread1.push_back(call);
      invoke(1, call);
    end
    if (model.target_way(call_a.line) >= 0 || way_a < 0
        || model.target_way(thread1[thread1.size() - 1].line) != way_a) begin
      error($sformatf("bench: the model did not place B in A's way %0d", way_a));
    end

    // The return of A finds its entry stale
    commit(0, KIND_RETURN, call_a.pc + 4, call_a.pc + 4);
    tick(40);

    // Both threads run again: B predicted for thread 1, nothing for A
    start = cycle;
    foreach (thread1[j]) invoke(1, thread1[j]);
    for (int j = 0; j < 6; j++) invoke(0, prefix0[j]);
    invoke(0, call_a);
    tick(60);
    check_drained(0);
    if (source1_of(1, thread1[thread1.size() - 1].line, start) == 0) error("target B lost to the write-back of A");
    if (source1_of(0, call_a.line, start) != 0) error("replaced target A predicted again");
    check_counters("after the write-back");

    // Nested calls through every stack position, on every thread
    for (int t = 0; t < model.threads; t++) deep_stack(t, 7'h19 + 7'(t), 190 + t);
    for (int t = 0; t < model.threads; t++) stale_stack(t, (t + 1) % model.threads, 7'h4B + 7'(t), 200 + t);
    neighbour_writeback(7'h6E, 210);
  endtask

  // ==========================================================================
  // Test: L1I held not ready
  // ==========================================================================

  task automatic test_stall();
    bit [41:0] candidates [4][$];
    bit [15:0] vectors    [4][$];
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    bit [31:0] repeats_before;
    bit [31:0] repeats_after;
    int        taken [4];
    int        candidate_count;
    int        taken_count;
    longint    start;
    longint    stall_start;
    write_register(ADDR_TRACK_AGE, 32'hFF);
    set_exact(1);
    fdp_rate = 30;
    for (int t = 0; t < model.threads; t++) build_program(t, 6, 81 + t, 8);
    run_interleaved(4'b1111 >> (4 - model.threads), 2, 16);
    tick(60);
    check_drained(0);

    // Predictions while the L1I takes nothing for 1,000 cycles
    flush_trackers();
    set_exact(0);
    read_counter(EXPANSION_DROPS, drops_before);
    l1i_ready_rate = 0;
    stall_start    = cycle;
    log_requests   = 1;
    seen_log.delete();
    lookup_log.delete();
    lookup_thread.delete();
    for (int j = 0; j < 6; j++) begin
      for (int t = 0; t < model.threads; t++) begin
        predict(t, program_of[t][j].pc, target_of(program_of[t][j]));
        tick(30);
      end
    end
    tick(20);
    foreach (lookup_log[i]) begin
      if (lookup_log[i].found && !lookup_log[i].repeated) begin
        candidates[lookup_thread[i]].push_back(lookup_log[i].line);
        vectors[lookup_thread[i]].push_back(lookup_log[i].vector);
      end
    end
    while (cycle < stall_start + 1000) tick(1);
    if (seen_log.size() != 0) error("requests taken while the L1I was not ready");
    start = cycle;
    l1i_ready_rate = 100;
    tick(300);
    read_counter(EXPANSION_DROPS, drops_after);

    // Every target entered in the tracker was requested with its vector
    candidate_count = 0;
    taken_count     = 0;
    for (int t = 0; t < model.threads; t++) begin
      taken[t] = 0;
      foreach (candidates[t][i]) begin
        int count = source1_of(t, candidates[t][i], start);
        candidate_count++;
        if (count > 1) error($sformatf("thread %0d target %h requested %0d times", t, candidates[t][i], count));
        if (count > 0) begin
          taken[t]++;
          for (int k = 1; k <= 16; k++) begin
            if (vectors[t][i][k - 1]) begin
              bit found = 0;
              foreach (seen_log[n]) begin
                if (seen_log[n].thread == t && seen_log[n].source == 2 && seen_log[n].line == candidates[t][i] + 42'(k)) found = 1;
              end
              if (!found) error($sformatf("thread %0d target %h: vector line +%0d not requested", t, candidates[t][i], k));
            end
          end
        end
      end
      taken_count += taken[t];
      if (candidates[t].size() >= 2 && taken[t] < 2) error($sformatf("thread %0d: only %0d targets kept with two expansions", t, taken[t]));
    end
    if (drops_after - drops_before != candidate_count - taken_count) begin
      error($sformatf("EXPANSION_DROPS rose by %0d, expected %0d targets dropped of %0d",
                      drops_after - drops_before, candidate_count - taken_count, candidate_count));
    end

    // Dropped targets were never tracked, so they are requested now, and the
    // requested ones are suppressed as repeats
    read_counter(REPEATS, repeats_before);
    start = cycle;
    for (int j = 0; j < 6; j++) begin
      for (int t = 0; t < model.threads; t++) begin
        predict(t, program_of[t][j].pc, target_of(program_of[t][j]));
        tick(30);
      end
    end
    tick(60);
    read_counter(REPEATS, repeats_after);
    for (int t = 0; t < model.threads; t++) begin
      foreach (candidates[t][i]) begin
        int was_seen = 0;
        foreach (seen_log[n]) begin
          if (seen_log[n].cycle < start && seen_log[n].thread == t && seen_log[n].source == 1
              && seen_log[n].line == candidates[t][i]) was_seen = 1;
        end
        if (was_seen && source1_of(t, candidates[t][i], start) != 0) begin
          error($sformatf("thread %0d target %h requested again while tracked", t, candidates[t][i]));
        end
        if (!was_seen && source1_of(t, candidates[t][i], start) != 1) begin
          error($sformatf("thread %0d target %h dropped at the stall and not requested after it", t, candidates[t][i]));
        end
      end
    end
    if (repeats_after - repeats_before != taken_count) begin
      error($sformatf("REPEATS rose by %0d, expected %0d", repeats_after - repeats_before, taken_count));
    end
    fdp_rate = 0;
    tick(40);
    if (fdp_outstanding.size() != 0) error($sformatf("%0d fetch-directed requests lost after the stall", fdp_outstanding.size()));
  endtask

  // ==========================================================================
  // Test: calls in flight, wrong paths and table ways
  // ==========================================================================

  // Several calls of one thread in flight, committed in order
  task automatic pipelined_calls(int t, int salt, int count);
    build_program(t, count, salt);
    for (int pass = 0; pass < 3; pass++) begin
      check_drained(120);
      foreach (program_of[t][j]) begin
        predict(t, program_of[t][j].pc, target_of(program_of[t][j]));
        tick(8);
      end
      tick(24);
      foreach (program_of[t][j]) commit_body(t, program_of[t][j], 6);
    end
    tick(40);
    check_counters($sformatf("thread %0d after %0d calls in flight", t, count));
  endtask

  // Wrong paths of one to five calls, each followed by the correct path
  task automatic wrong_paths(int t, int salt);
    build_program(t, 8, salt);
    run_program(t, 2, 12);
    for (int length = 1; length <= 5; length++) begin
      check_drained(120);
      predict(t, program_of[t][0].pc, target_of(program_of[t][0]));
      tick(8);
      for (int i = 0; i < length; i++) begin
        call_t noise = make_call(t, 700 + 10 * length + i, salt);
        predict(t, noise.pc, target_of(noise));
        tick(8);
      end
      for (int j = 1; j <= 3; j++) begin
        predict(t, program_of[t][j].pc, target_of(program_of[t][j]));
        tick(8);
      end
      tick(24);
      for (int j = 0; j <= 3; j++) commit_body(t, program_of[t][j], 6);
      for (int j = 4; j < 8; j++) invoke(t, program_of[t][j], 12);
      check_counters($sformatf("thread %0d after a wrong path of %0d calls", t, length));
    end
  endtask

  // A full in-flight queue, then a committed call that was never predicted:
  // every queued call loses its ways, wherever it sits in the queue
  task automatic full_queue_repair(int t, int salt);
    call_t fresh [16];
    call_t stray = make_call(t, 900, salt);
    for (int j = 0; j < 16; j++) fresh[j] = make_call(t, 800 + j, salt);
    check_drained(120);
    for (int j = 0; j < 16; j++) begin
      predict(t, fresh[j].pc, target_of(fresh[j]));
      tick(8);
    end
    tick(30);
    commit_body(t, stray, 6);
    for (int j = 0; j < 16; j++) commit_body(t, fresh[j], 6);
    tick(40);
    check_counters($sformatf("thread %0d after a repair of a full queue", t));
  endtask

  // A call whose lookup reads the given set of one component, from the
  // thread's history as it stands
  function automatic call_t call_to_set(int t, int comp, bit [7:0] set, int salt, int index);
    call_t     call;
    bit [7:0]  sets [4];
    bit [17:0] tags [4];
    for (int attempt = 0; attempt < 20000; attempt++) begin
      bit [15:0] history [$] = model.spec_history[t];
      call = make_call(t, 100000 * (index + 1) + attempt, salt, 3);
      history.push_front(element_of(call.pc, target_of(call)));
      signature_of(history, 0, sets, tags);
      if (sets[comp] == set) return call;
    end
    error($sformatf("bench: no call leads to set %0d of component %0d", set, comp));
    return call;
  endfunction

  // One set filled in components 0 and 1. A call s whose lookup reads the
  // set trains the call two later into it, and a second call between them
  // lets the next lookup of the set see that training. A component 1 entry
  // needs a context whose component 0 prediction went unused.
  task automatic component_ways(int t, bit [7:0] set, int salt);
    call_t prefix [7];
    call_t fill [$];
    call_t opener [6];
    call_t between [6];
    call_t first [6];
    call_t second [6];
    for (int j = 0; j < 7; j++) prefix[j] = make_call(t, 600 + j, salt);

    // Ways 0 to 3 in component 0
    foreach (prefix[j]) fill.push_back(prefix[j]);
    foreach (prefix[j]) invoke(t, prefix[j], 12);
    for (int j = 0; j < 4; j++) begin
      fill.push_back(call_to_set(t, 0, set, salt, j));
      invoke(t, fill[fill.size() - 1], 12);
      for (int k = 0; k < 2; k++) begin
        fill.push_back(make_call(t, 610 + 2 * j + k, salt));
        invoke(t, fill[fill.size() - 1], 12);
      end
    end
    for (int w = 0; w < 4; w++) begin
      if (!model.sig_table[0][set][w][31]) error($sformatf("bench: way %0d of component 0 set %0d not filled", w, set));
    end

    // Ways 0 to 5 in component 1
    for (int j = 0; j < 6; j++) begin
      between[j] = make_call(t, 620 + j, salt);
      first[j]   = make_call(t, 630 + j, salt);
      second[j]  = make_call(t, 640 + j, salt);
      foreach (prefix[i]) invoke(t, prefix[i], 12);
      opener[j] = call_to_set(t, 1, set, salt, 10 + j);
      invoke(t, opener[j], 12);
      invoke(t, between[j], 12);
      invoke(t, first[j], 12);
      foreach (prefix[i]) invoke(t, prefix[i], 12);
      invoke(t, opener[j], 12);
      invoke(t, between[j], 12);
      invoke(t, second[j], 12);
    end
    for (int w = 0; w < 6; w++) begin
      if (!model.sig_table[1][set][w][31]) error($sformatf("bench: way %0d of component 1 set %0d not filled", w, set));
    end

    // Every context predicts its own target again
    foreach (fill[j]) invoke(t, fill[j], 12);
    for (int j = 0; j < 6; j++) begin
      foreach (prefix[i]) invoke(t, prefix[i], 12);
      invoke(t, opener[j], 12);
      invoke(t, between[j], 12);
      invoke(t, second[j], 12);
    end
    tick(60);
    check_drained(0);
    check_counters($sformatf("thread %0d after filling set %0d", t, set));
  endtask

  function automatic int valid_ways(bit [6:0] set);
    int count = 0;
    for (int w = 0; w < 16; w++) count += model.tgt_table[set][w][63];
    return count;
  endfunction

  // Two threads train one new line a few cycles apart into a set whose
  // first twelve ways are taken. The line must be stored once, so the
  // vector that thread 0 writes back reaches thread 1's prediction.
  task automatic same_line_trainings(bit [6:0] set, int gap, int salt);
    call_t lead [2][5];
    call_t shared;
    for (int t = 0; t < 2; t++) begin
      for (int j = 0; j < 5; j++) lead[t][j] = make_call(t, 660 + j, salt);
    end
    shared      = call_in_set(0, 670, set);
    shared.line = shared.line ^ 42'(salt << 7);
    shared.body = 16'b0000_0000_0100_1010;
    for (int j = 0; j < 16 && valid_ways(set) < 12; j++) invoke(j % 2, call_in_set(j % 2, 680 + salt * 16 + j, set), 12);
    for (int t = 0; t < 2; t++) begin
      for (int j = 0; j < 5; j++) invoke(t, lead[t][j], 12);
      predict(t, shared.pc, target_of(shared));
      tick(12);
    end
    if (valid_ways(set) != 12) error($sformatf("bench: target set %0d holds %0d targets, not 12", set, valid_ways(set)));
    tick(24);
    commit(0, KIND_CALL, shared.pc, target_of(shared));
    tick(gap);
    commit(1, KIND_CALL, shared.pc, target_of(shared));
    tick(24);
    for (int k = 1; k <= 16; k++) if (shared.body[k - 1]) commit(0, KIND_LINE, 0, {shared.line + 42'(k), 6'b0});
    tick(8);
    commit(0, KIND_RETURN, 0, 0);
    tick(40);
    for (int j = 0; j < 5; j++) invoke(1, lead[1][j], 12);
    tick(60);
    check_drained(0);
  endtask

  // Calls are 8 cycles apart, so that both expansions of the thread are
  // free for every target found
  task automatic test_pipeline();
    write_register(ADDR_TRACK_AGE, 32'hFF);
    set_exact(1);
    fdp_rate = 0;
    for (int t = 0; t < model.threads; t++) begin
      pipelined_calls(t, 120 + t, 12);
      wrong_paths(t, 130 + t);
      full_queue_repair(t, 140 + t);
    end
    component_ways(0, 8'h5C, 150);
    for (int gap = 0; gap < 6; gap++) same_line_trainings(7'h31 + 7'(gap), gap + 1, 160 + gap);
    check_counters("after trainings of one line");
    for (int t = 0; t < model.threads; t++) early_commits(t, 170 + t, 3, 6);
    commit_races();
  endtask

  // ==========================================================================
  // Nested calls through every stack position
  // ==========================================================================

  // Every target of a chain lies in one target set, so that the chain's
  // targets take different ways of it
  function automatic call_t chain_call(int t, int index, bit [6:0] set, int salt);
    call_t call = make_call(t, index, salt, 6);
    call.line[6:0] = set;
    return call;
  endfunction

  // Lines of odd k come before the nested call, the others after its return
  task automatic commit_half_body(int t, call_t call, int half);
    for (int k = 1; k <= 16; k++) begin
      if (call.body[k - 1] && (k % 2 == half)) commit(t, KIND_LINE, 0, {call.line + 42'(k), 6'b0});
    end
    tick(10);
  endtask

  task automatic descend(int t, call_t chain [$]);
    foreach (chain[d]) begin
      predict(t, chain[d].pc, target_of(chain[d]));
      tick(16);
      commit(t, KIND_CALL, chain[d].pc, target_of(chain[d]));
      tick(16);
      commit_half_body(t, chain[d], 1);
    end
  endtask

  task automatic ascend(int t, call_t chain [$], int extra_returns);
    for (int d = chain.size() - 1; d >= 0; d--) begin
      commit_half_body(t, chain[d], 0);
      commit(t, KIND_RETURN, 0, 0);
      tick(12);
    end
    for (int i = 0; i < extra_returns; i++) begin
      commit(t, KIND_RETURN, 0, 0);
      tick(12);
    end
  endtask

  // Eighteen nested calls overflow the stack by two, so every position
  // takes a call, its lines and its write-back. The returns left over find
  // the stack empty.
  task automatic deep_stack(int t, bit [6:0] set, int salt);
    call_t chain [$];
    for (int d = 0; d < 18; d++) chain.push_back(chain_call(t, d, set, salt));
    for (int pass = 0; pass < 3; pass++) begin
      if (pass > 0) flush_trackers();
      descend(t, chain);
      ascend(t, chain, 4);
      tick(60);
      check_drained(0);
      check_counters($sformatf("thread %0d after nested calls, pass %0d", t, pass));
    end
  endtask

  function automatic bit stack_all_stale(int t);
    foreach (model.stack[t][i]) begin
      if (model.stack[t][i].has_index && !model.stack[t][i].stale) return 0;
    end
    return 1;
  endfunction

  // Sixteen nested calls fill the stack, and the other thread places new
  // targets in their set until every entry is stale. No entry may then
  // write its vector back over the new targets.
  task automatic stale_stack(int t, int other, bit [6:0] set, int salt);
    call_t chain [$];
    call_t fresh [$];
    int    indexed = 0;
    for (int d = 0; d < 16; d++) chain.push_back(chain_call(t, d, set, salt));
    descend(t, chain);
    foreach (model.stack[t][i]) indexed += model.stack[t][i].has_index;
    if (indexed < 12) error($sformatf("bench: only %0d of the nested calls hold a target index", indexed));
    for (int j = 0; j < 64 && !stack_all_stale(t); j++) begin
      fresh.push_back(chain_call(other, 100 + j, set, salt));
      fresh[j].ret = 0;
      invoke(other, fresh[j], 16);
    end
    if (!stack_all_stale(t)) error("bench: the new targets left a nested call's target in place");
    ascend(t, chain, 0);
    tick(60);
    check_drained(0);
    check_counters($sformatf("thread %0d after returns from stale entries", t));
    flush_trackers();
    foreach (fresh[j]) invoke(other, fresh[j], 16);
    tick(60);
    check_drained(0);
    check_counters($sformatf("thread %0d after the new targets of thread %0d", t, other));
  endtask

  // Thread 1 writes back the vector of X to one way of a target set while a
  // lookup of thread 0 reads C from the neighbouring way, at each distance
  // between the return and the prediction. The lookup must see C.
  task automatic neighbour_writeback(bit [6:0] set, int salt);
    call_t lead [2];
    call_t call_c;
    call_t call_x;
    int    way_c;
    int    way_x;
    for (int j = 0; j < 2; j++) lead[j] = make_call(0, j, salt, 2);
    call_c = chain_call(0, 2, set, salt);
    call_x = chain_call(1, 3, set, salt);
    for (int i = 0; i < 3; i++) begin
      foreach (lead[j]) invoke(0, lead[j], 16);
      invoke(0, call_c, 16);
    end
    for (int i = 0; i < 3; i++) invoke(1, call_x, 16);
    way_c = model.target_way(call_c.line);
    way_x = model.target_way(call_x.line);
    if (way_c < 0 || way_x < 0 || (way_c ^ way_x) != 1) begin
      error($sformatf("bench: C in way %0d and X in way %0d, not neighbours", way_c, way_x));
    end
    for (int distance = 0; distance < 14; distance++) begin
      predict(1, call_x.pc, target_of(call_x));
      tick(16);
      call_x.ret = 0;
      commit_body(1, call_x, 16);
      commit(1, KIND_RETURN, 0, 0);
      tick(distance);
      foreach (lead[j]) invoke(0, lead[j], 16);
      invoke(0, call_c, 16);
    end
    tick(60);
    check_drained(0);
    check_counters("after write-backs beside lookups");
  endtask

  // ==========================================================================
  // Test: a late training and a newer stack entry with its link
  // ==========================================================================

  // Thread 1 predicts its trained loop once a cycle under a context that owns
  // none of its targets. Every lookup then hits a signature and takes the
  // target access of its slot, so no training gets a target search until the
  // stream stops.
  bit busy_lookups = 0;
  int busy_position = 0;

  task automatic busy_stream();
    while (busy_lookups) begin
      call_t call = program_of[1][busy_position % program_of[1].size()];
      predict(1, call.pc, target_of(call));
      busy_position++;
      tick(1);
    end
  endtask

  task automatic read_writes_when(output bit [31:0] value, output longint taken);
    bit [1:0] response;
    axi_read_timed(ADDR_COUNTERS + 4 * WRITES, value, response, taken);
    if (response !== OKAY) error($sformatf("WRITES read: response %0d, expected OKAY", response));
  endtask

  // Call A of thread 0 commits while its training has to wait. B is the
  // sixteenth push after it, at A's position with A's serial, when A's write
  // slot comes. Kind 0 gives B another line of A's target set and lets A
  // drop at the overflow. Kind 1 gives B a line of another set, and A
  // returns before its write while fifteen calls come and go at its
  // position. Kind 2 gives B A's own line, which must take the index.
  task automatic alias_case(int number, int kind, bit [6:0] set, int salt);
    call_t     prefix [6];
    call_t     call_a;
    call_t     call_b;
    call_t     stray;
    bit [41:0] wrong_line;
    bit [31:0] writes_before;
    bit [31:0] writes_held;
    bit [31:0] writes_now;
    bit [31:0] trainings;
    bit [3:0]  a_position;
    bit [3:0]  a_serial;
    longint    committed_at;
    longint    held_until;
    longint    released_at;
    longint    written_at;
    longint    start;
    int        first_lookup;
    int        misses;
    int        released;
    int        polls;
    bit        reached;
    stack_t    top;

    for (int j = 0; j < 6; j++) prefix[j] = make_call(0, 40 * number + j, salt, 2);
    call_a = make_call(0, 40 * number + 10, salt, 3);
    call_a.line[6:0] = set;
    call_b = make_call(0, 40 * number + 11, salt, 4);
    case (kind)
      0:       call_b.line[6:0] = set;
      1:       call_b.line[6:0] = set ^ 7'h40;
      default: call_b.line = call_a.line;
    endcase
    wrong_line = {call_b.line[41:7], set};

    // Prefix trained, A predicted and its lookup made
    foreach (prefix[j]) invoke(0, prefix[j], 16);
    predict(0, call_a.pc, target_of(call_a));
    tick(24);
    read_counter(WRITES, writes_before);

    // A commits behind the lookup stream, then sixteen pushes
    busy_lookups = 1;
    first_lookup = lookup_log.size();
    fork
      busy_stream();
    join_none
    tick(12);
    model.hold_trainings();
    commit(0, KIND_CALL, call_a.pc, target_of(call_a));
    tick(3);
    committed_at = cycle;
    top          = model.stack[0][model.stack[0].size() - 1];
    a_position   = top.position;
    a_serial     = top.serial;
    if (kind == 1) begin
      commit(0, KIND_RETURN, 0, 0);
      tick(3);
    end
    for (int j = 0; j < 15; j++) begin
      stray = make_call(0, 40 * number + 20 + j, salt, 0);
      commit(0, KIND_CALL, stray.pc, target_of(stray));
      tick(3);
      if (kind == 1) begin
        commit(0, KIND_RETURN, 0, 0);
        tick(3);
      end
    end
    commit(0, KIND_CALL, call_b.pc, target_of(call_b));
    tick(3);
    for (int k = 1; k <= 16; k++) if (call_b.body[k - 1]) commit(0, KIND_LINE, 0, {call_b.line + 42'(k), 6'b0});
    tick(12);

    // The scenario must be reached: B holds A's link in the model, and the
    // design has taken A's training but written nothing
    read_counter(TRAININGS, trainings);
    read_writes_when(writes_held, held_until);
    top     = model.stack[0][model.stack[0].size() - 1];
    reached = model.held.size() > 0 && model.held[0].line == call_a.line
              && model.held[0].position == a_position && model.held[0].serial == a_serial
              && top.line == call_b.line && top.position == a_position && top.serial == a_serial;
    if (!reached) error($sformatf("alias case %0d: scenario not reached in the model, B does not hold A's link", number));
    if (trainings !== 32'(model.counter[TRAININGS])) begin
      error($sformatf("alias case %0d: TRAININGS %0d, model %0d", number, trainings, model.counter[TRAININGS]));
    end
    if (writes_held !== writes_before) begin
      error($sformatf("alias case %0d: scenario not reached, WRITES rose from %0d to %0d while the training was held",
                      number, writes_before, writes_held));
    end

    // Stop the stream and let the held trainings write
    busy_lookups = 0;
    wait (bp_queue.size() == 0);
    released_at = cycle;
    released    = model.release_trainings();
    misses      = 0;
    for (int i = first_lookup; i < lookup_log.size(); i++) misses += !lookup_log[i].sig_hit;
    polls = 0;
    do begin
      read_writes_when(writes_now, written_at);
      polls++;
    end while (writes_now != 32'(model.counter[WRITES]) && polls < 12);
    if (writes_now != 32'(model.counter[WRITES])) begin
      error($sformatf("alias case %0d: WRITES %0d after the release, model %0d", number, writes_now, model.counter[WRITES]));
    end
    $display("alias case %0d: A committed by cycle %0d at position %0d serial %0d, B holds the same link 16 pushes later",
             number, committed_at, a_position, a_serial);
    $display("alias case %0d: WRITES held at %0d to cycle %0d, %0d lookups of the stream missed, %0d trainings released at cycle %0d",
             number, writes_held, held_until, misses, released, released_at);
    $display("alias case %0d: late write slots counted (WRITES %0d) by cycle %0d", number, writes_now, written_at);

    // B returns, then the rest of the stack
    tick(20);
    commit(0, KIND_RETURN, 0, 0);
    tick(30);
    read_writes_when(writes_now, written_at);
    if (writes_now != 32'(model.counter[WRITES])) begin
      error($sformatf("alias case %0d: WRITES %0d after the return of B, model %0d (%s)", number, writes_now,
                      model.counter[WRITES], (writes_now > 32'(model.counter[WRITES]))
                                             ? "B took an index that its call was not given"
                                             : "B did not take the index of its own line"));
    end
    for (int j = 0; j < 16; j++) begin
      commit(0, KIND_RETURN, 0, 0);
      tick(6);
    end
    tick(40);
    check_counters($sformatf("alias case %0d after the returns", number));

    // A's signature must still lead to A, with B's vector only when B's
    // line is A's
    start = cycle;
    foreach (prefix[j]) invoke(0, prefix[j], 16);
    invoke(0, call_a, 16);
    tick(60);
    check_drained(0);
    if (source1_of(0, call_a.line, start) != 1) begin
      error($sformatf("alias case %0d: target A requested %0d times from its own signature",
                      number, source1_of(0, call_a.line, start)));
    end
    if (kind != 2 && source1_of(0, wrong_line, start) != 0) begin
      error($sformatf("alias case %0d: target entry of A overwritten with line %h by the write-back of B", number, wrong_line));
    end
    if (kind == 2) begin
      for (int k = 1; k <= 16; k++) begin
        bit found = 0;
        foreach (seen_log[n]) begin
          if (seen_log[n].cycle >= start && seen_log[n].thread == 0 && seen_log[n].source == 2
              && seen_log[n].line == call_a.line + 42'(k)) found = 1;
        end
        if (call_b.body[k - 1] && !found) error($sformatf("alias case %0d: line +%0d of B's vector not requested with A", number, k));
      end
    end
    check_counters($sformatf("alias case %0d after A predicted again", number));
  endtask

  task automatic test_alias();
    write_register(ADDR_TRACK_AGE, 32'hFF);
    set_exact(1);
    fdp_rate = 0;

    // Thread 1's loop trained under context 0, then run under context 9
    build_program(1, 8, 231, 2);
    run_program(1, 3, 16);
    tick(60);
    check_drained(0);
    write_register(ADDR_CTX0 + 4, 32'h9);

    alias_case(0, 0, 7'h15, 232);
    alias_case(1, 1, 7'h26, 233);
    alias_case(2, 2, 7'h37, 234);
  endtask

  // ==========================================================================
  // Commits close behind their predictions
  // ==========================================================================

  // Each call is committed a fixed number of cycles after its prediction,
  // so that its commit meets its lookup at every stage. Fresh targets make
  // every commit train with the ways of the call two before it, and a call
  // never predicted then leaves the next two trainings without ways.
  task automatic early_commits(int t, int salt, int first_delay, int last_delay);
    for (int delay = first_delay; delay <= last_delay; delay++) begin
      for (int j = 0; j < 6; j++) begin
        call_t call = make_call(t, 20 * delay + j, salt, 2);
        predict(t, call.pc, target_of(call));
        tick(delay);
        commit(t, KIND_CALL, call.pc, target_of(call));
        tick(14);
      end
      begin
        call_t stray = make_call(t, 20 * delay + 10, salt, 2);
        commit(t, KIND_CALL, stray.pc, target_of(stray));
        tick(14);
      end
      for (int j = 11; j < 14; j++) begin
        call_t call = make_call(t, 20 * delay + j, salt, 2);
        predict(t, call.pc, target_of(call));
        tick(delay);
        commit(t, KIND_CALL, call.pc, target_of(call));
        tick(14);
      end
      tick(30);
      check_counters($sformatf("thread %0d after commits %0d cycles behind their predictions", t, delay));
    end
  endtask

  // A stray commit repairs the empty queue, a call follows it by lead
  // cycles and commits lag cycles later. Two calls after it show whether its
  // lookup was made and whether its ways were kept.
  task automatic replay_meets_commit(int t, int salt, int lead, int lag);
    call_t stray = make_call(t, 960 + lead * 8 + lag, salt, 2);
    call_t call  = make_call(t, 900 + lead * 8 + lag, salt, 2);
    commit(t, KIND_CALL, stray.pc, target_of(stray));
    tick(lead);
    predict(t, call.pc, target_of(call));
    tick(lag);
    commit(t, KIND_CALL, call.pc, target_of(call));
    tick(14);
    for (int j = 0; j < 2; j++) begin
      call_t next = make_call(t, 1000 + lead * 80 + lag * 8 + j, salt, 2);
      predict(t, next.pc, target_of(next));
      tick(14);
      commit(t, KIND_CALL, next.pc, target_of(next));
      tick(14);
    end
    check_counters($sformatf("thread %0d after a repair %0d cycles before a call committed %0d cycles after it",
                             t, lead, lag));
  endtask

  // Two calls in flight when a stray commit repairs the queue, and a third
  // predicted in the next cycle. The first two commit before the replay
  // reaches them and restart it each time, and the third commits lag + 1
  // cycles after the second.
  task automatic replay_behind_calls(int t, int salt, int lag);
    call_t stray = make_call(t, 1960 + lag, salt, 2);
    call_t calls [3];
    for (int j = 0; j < 3; j++) calls[j] = make_call(t, 1900 + 8 * lag + j, salt, 2);
    for (int j = 0; j < 2; j++) begin
      predict(t, calls[j].pc, target_of(calls[j]));
      tick(10);
    end
    commit(t, KIND_CALL, stray.pc, target_of(stray));
    tick(1);
    predict(t, calls[2].pc, target_of(calls[2]));
    for (int j = 0; j < 2; j++) begin
      commit(t, KIND_CALL, calls[j].pc, target_of(calls[j]));
      tick(1);
    end
    tick(lag);
    commit(t, KIND_CALL, calls[2].pc, target_of(calls[2]));
    tick(14);
    for (int j = 0; j < 2; j++) begin
      call_t next = make_call(t, 2000 + lag * 8 + j, salt, 2);
      predict(t, next.pc, target_of(next));
      tick(14);
      commit(t, KIND_CALL, next.pc, target_of(next));
      tick(14);
    end
    check_counters($sformatf("thread %0d after a replay behind two calls, the third committed %0d cycles late",
                             t, lag));
  endtask

  // Commits that meet their own lookup or the replay ahead of it
  task automatic commit_races();
    for (int t = 0; t < model.threads; t++) early_commits(t, 170 + t, 0, 2);
    clk_reset_pulse();
    for (int t = 0; t < model.threads; t++) begin
      for (int lead = 0; lead <= 2; lead++) begin
        for (int lag = (lead == 0) ? 1 : 0; lag <= 4; lag++) replay_meets_commit(t, 180 + t, lead, lag);
      end
      for (int lag = 0; lag <= 4; lag++) replay_behind_calls(t, 190 + t, lag);
    end
  endtask

  // ==========================================================================
  // Test: commits that meet their own lookup or replay
  // ==========================================================================

  task automatic test_corners();
    write_register(ADDR_TRACK_AGE, 32'hFF);
    set_exact(1);
    fdp_rate = 0;
    commit_races();
  endtask

  // ==========================================================================
  // Test: random traffic with invariant checks
  // ==========================================================================

  task automatic test_random();
    int     position [4] = '{0, 0, 0, 0};
    longint predicted_calls = 0;
    longint committed_calls = 0;
    longint returns = 0;
    bit [31:0] value [16];
    longint    start_fdp;
    write_register(ADDR_TRACK_AGE, 32'd24);
    for (int t = 0; t < 4; t++) write_register(ADDR_CTX0 + 12'(4 * t), 32'(t % 2));
    set_exact(0);
    source1_count = 0;
    committed_target.delete();
    committed_line.delete();
    fdp_rate = 40;
    l1i_ready_rate = 85;
    for (int t = 0; t < 4; t++) build_program(t, 5 + t * 2, 90 + t, 1 + t * 3);

    for (int step = 0; step < 1200; step++) begin
      int t      = $urandom % 4;
      int choice = $urandom % 100;
      call_t call;
      position[t] = ($urandom % 8 == 0) ? $urandom % program_of[t].size() : (position[t] + 1) % program_of[t].size();
      call = program_of[t][position[t]];
      if (choice < 10) begin
        call_t noise = make_call(t, 300 + $urandom % 50, 99, 2);
        predict(t, noise.pc, target_of(noise));
        predicted_calls++;
      end else if (choice < 14) begin
        commit(t, KIND_CALL, call.pc + 8, target_of(call));
        committed_calls++;
        note_call_commit(t, target_of(call));
      end else if (choice < 16) begin
        commit(t, 2'd3, call.pc, target_of(call));
      end else begin
        predict(t, call.pc, target_of(call));
        predicted_calls++;
        tick($urandom % 4);
        commit(t, KIND_CALL, call.pc, target_of(call));
        committed_calls++;
        for (int k = 1; k <= 16; k++) if (call.body[k - 1]) commit(t, KIND_LINE, 0, {call.line + 42'(k), 6'b0});
        if ($urandom % 4 != 0) begin
          commit(t, KIND_RETURN, 0, 0);
          returns++;
        end
      end
      if (step % 300 == 299) begin
        bit [31:0] data;
        bit [1:0]  response;
        axi_read(ADDR_COUNTERS + 12'(4 * ($urandom % 16)), data, response);
        if (response !== OKAY) error("counter read in traffic not OKAY");
      end
      tick(1 + $urandom % 6);
    end

    // Settle and check the counters against the port traffic
    fdp_rate = 0;
    l1i_ready_rate = 100;
    tick(400);
    if (fdp_outstanding.size() != 0) error($sformatf("%0d fetch-directed requests never sent", fdp_outstanding.size()));
    for (int n = 0; n < 16; n++) read_counter(n, value[n]);
    if (value[CALL_REQUESTS] != 32'(call_seen_count)) error($sformatf("CALL_REQUESTS %0d, seen %0d", value[CALL_REQUESTS], call_seen_count));
    if (value[FDP_REQUESTS] != 32'(fdp_seen_count)) error($sformatf("FDP_REQUESTS %0d, seen %0d", value[FDP_REQUESTS], fdp_seen_count));
    if (value[TARGET_HITS] - value[REPEATS] - value[EXPANSION_DROPS] != 32'(source1_count)) begin
      error($sformatf("TARGET_HITS %0d - REPEATS %0d - EXPANSION_DROPS %0d differs from %0d target requests",
                      value[TARGET_HITS], value[REPEATS], value[EXPANSION_DROPS], source1_count));
    end
    if (value[LOOKUPS] + value[LOOKUP_DROPS] > 32'(predicted_calls)) error("more lookups than predicted calls");
    if (value[SIG_HITS] > value[LOOKUPS] || value[TARGET_HITS] > value[SIG_HITS]) error("hit counters exceed lookups");
    if (value[TRAININGS] + value[TRAIN_DROPS_WAYS] > 32'(committed_calls)) error("more trainings than committed calls");
    if (value[LENGTHENED] > value[TRAININGS]) error("LENGTHENED exceeds TRAININGS");
    if (value[USED] > 32'(source1_count) || value[AGED_UNUSED] > 32'(source1_count)) error("USED or AGED_UNUSED exceeds tracked targets");
    if (value[REPAIRS] > 32'(committed_calls)) error("REPAIRS exceeds committed calls");
    if (value[WRITES] > value[TRAININGS] + 32'(returns) + 32'(source1_count)) error("WRITES exceeds trainings, returns and tracked targets");
    if (value[LOOKUPS] == 0 || source1_count == 0) error("random traffic made no lookups or no call-target requests");
    $display("random: %0d predicted, %0d committed, %0d lookups, %0d target requests, %0d fetch-directed",
             predicted_calls, committed_calls, value[LOOKUPS], source1_count, fdp_seen_count);
  endtask

  // ==========================================================================
  // Test: sustained workload and its figures
  // ==========================================================================

  // Counters LOOKUPS and WRITES at one instant: WRITES is read on both sides
  // of LOOKUPS and the triple is repeated until no write fell between them
  task automatic sample_slots(output longint lookups, output longint writes, output longint taken);
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] middle;
    longint    ignore;
    bit [1:0]  response;
    int        tries = 0;
    do begin
      axi_read_timed(ADDR_COUNTERS + 4 * WRITES, first, response, ignore);
      axi_read_timed(ADDR_COUNTERS + 4 * LOOKUPS, middle, response, taken);
      axi_read_timed(ADDR_COUNTERS + 4 * WRITES, second, response, ignore);
      tries++;
    end while (first != second && tries < 12);
    if (first != second) error("table writes never paused for the counter sample");
    lookups = middle;
    writes  = first;
  endtask

  // Quiet window: calls of the last thread, which never commits, miss and
  // keep the slot busy with lookups, while the commit records name lines
  // only, so that the writes drain and no repair follows
  task automatic quiet_window(int length, int salt, int workers);
    for (int i = 0; i < length; i++) begin
      bit [47:0] pc   = hash48(salt, i, 1);
      bit [47:0] goal = hash48(salt, i, 2);
      predict(model.threads - 1, {pc[47:2], 2'b00}, {goal[47:6], 6'b0});
      commit(i % workers, KIND_LINE, 0, 48'h0);
    end
  endtask

  call_t workload_functions [4][$];

  // One site in four calls one of two functions in alternate passes, so
  // that about one committed call in four needs training
  function automatic call_t workload_call(int t, int position);
    call_t call = workload_functions[t][position % 24];
    if (position % 4 == 3 && (position / 24) % 2 == 1) call.line = call.line + 42'h200;
    return call;
  endfunction

  task automatic test_workload();
    int        lag = 8;
    int        workers;
    int        position_predict [4];
    int        position_commit  [4];
    longint    lookups_start, writes_start, taken_start;
    longint    lookups_end, writes_end, taken_end;
    bit [31:0] drops_lookup [2];
    bit [31:0] drops_queue [2];
    bit [31:0] drops_ways [2];
    longint    window;
    longint    busy;
    longint    lost_lines;
    longint    both;
    longint    latency;
    int        latency_samples;
    int        latency_max;
    int        used [];
    int        available [];
    write_register(ADDR_TRACK_AGE, 32'hFF);
    set_exact(0);
    workers = model.threads - 1;
    lag     = (24 / workers > 14) ? 14 : ((24 / workers < 8) ? 8 : 24 / workers);
    $display("note: threads 0 to %0d carry the workload, thread %0d the calls of the quiet windows", workers - 1, workers);

    // Functions with long bodies
    for (int t = 0; t < 4; t++) begin
      for (int j = 0; j < 24; j++) workload_functions[t].push_back(make_call(t, j, 111, 10));
    end

    // Warm-up trains targets and line vectors, the threads side by side
    fdp_rate = 50;
    for (int iteration = 0; iteration < 2; iteration++) begin
      for (int j = 0; j < 24; j++) begin
        for (int t = 0; t < workers; t++) predict(t, workload_functions[t][j].pc, target_of(workload_functions[t][j]));
        tick(12);
        for (int t = 0; t < workers; t++) begin
          call_t call = workload_functions[t][j];
          commit(t, KIND_CALL, call.pc, target_of(call));
          note_call_commit(t, target_of(call));
          for (int k = 1; k <= 16; k++) if (call.body[k - 1]) commit(t, KIND_LINE, 0, {call.line + 42'(k), 6'b0});
          commit(t, KIND_RETURN, 0, 0);
        end
        tick(4 * 13);
      end
    end
    tick(100);

    // Latency of a call that meets no contention
    fdp_rate = 0;
    write_register(ADDR_TRACK_AGE, 32'd1);
    tick(200);
    write_register(ADDR_TRACK_AGE, 32'hFF);
    tick(40);
    log_requests = 1;
    latency_samples = 0;
    latency_max     = 0;
    for (int j = 0; j < 12; j++) begin
      longint called;
      int     first_seen = seen_log.size();
      predict(0, workload_functions[0][j].pc, target_of(workload_functions[0][j]));
      tick(1);
      called = call_cycle[call_cycle.size() - 1];
      tick(40);
      for (int i = first_seen; i < seen_log.size(); i++) begin
        if (seen_log[i].source == 1) begin
          latency = seen_log[i].cycle - called;
          latency_samples++;
          if (latency > latency_max) latency_max = latency;
          break;
        end
      end
    end
    if (latency_samples < 4) error($sformatf("only %0d uncontended calls produced a request", latency_samples));
    log_requests = 0;
    seen_log.delete();
    for (int j = 0; j < 12; j++) commit(0, KIND_CALL, workload_functions[0][j].pc, target_of(workload_functions[0][j]));
    tick(40);

    // Sustained traffic: a call predicted and a call committed every cycle
    fdp_rate       = 100;
    l1i_ready_rate = 100;
    for (int t = 0; t < 4; t++) begin
      position_predict[t] = 12;
      position_commit[t]  = 12;
    end
    fork
      begin
        for (int i = 0; i < 9000; i++) begin
          int t = i % workers;
          call_t call = workload_call(t, position_predict[t]);
          predict(t, call.pc, target_of(call));
          position_predict[t]++;
          if (position_predict[t] - position_commit[t] > lag) begin
            call = workload_call(t, position_commit[t]);
            commit(t, KIND_CALL, call.pc, target_of(call));
            note_call_commit(t, target_of(call));
            position_commit[t]++;
          end else begin
            commit(t, KIND_LINE, 0, 0);
          end
          if (i == 1500 || i == 7500) quiet_window(64, i, workers);
          while (bp_queue.size() > 2) tick(1);
        end
      end
      begin
        while (bp_queue.size() < 40) tick(1);
        wait (position_predict[0] > 1500 / workers);
        tick(40);
        sample_slots(lookups_start, writes_start, taken_start);
        read_counter(LOOKUP_DROPS, drops_lookup[0]);
        read_counter(TRAIN_DROPS_QUEUE, drops_queue[0]);
        read_counter(TRAIN_DROPS_WAYS, drops_ways[0]);
        log_requests = 1;
        wait (position_predict[0] > 7500 / workers);
        tick(40);
        sample_slots(lookups_end, writes_end, taken_end);
        log_requests = 0;
        read_counter(LOOKUP_DROPS, drops_lookup[1]);
        read_counter(TRAIN_DROPS_QUEUE, drops_queue[1]);
        read_counter(TRAIN_DROPS_WAYS, drops_ways[1]);
      end
    join
    tick(200);

    // Table slot figures
    window = taken_end - taken_start;
    busy   = (lookups_end - lookups_start) + (writes_end - writes_start);
    $display("workload: window %0d cycles from %0d, %0d lookups, %0d writes", window, taken_start,
             lookups_end - lookups_start, writes_end - writes_start);
    if (window < 1000) error("workload window too short");

    // Line slot figures from the port traffic in the same window
    used      = new[window];
    available = new[window];
    foreach (seen_log[i]) begin
      longint at = seen_log[i].cycle - taken_start;
      if (at >= 0 && at < window) used[at]++;
    end
    foreach (fdp_emit_log_cycle[i]) begin
      for (longint c = fdp_emit_log_accept[i] + fdp_min_latency; c <= fdp_emit_log_cycle[i]; c++) begin
        if (c - taken_start >= 0 && c - taken_start < window) available[c - taken_start]++;
      end
    end
    for (int t = 0; t < 4; t++) begin
      longint open_start [$];
      longint open_last [$];
      bit [41:0] open_base [$];
      bit [41:0] open_line [$];
      foreach (seen_log[i]) begin
        if (seen_log[i].thread != t) continue;
        if (seen_log[i].source == 1) begin
          open_start.push_back(seen_log[i].cycle);
          open_last.push_back(seen_log[i].cycle);
          open_base.push_back(seen_log[i].line);
          open_line.push_back(seen_log[i].line);
        end else if (seen_log[i].source == 2) begin
          foreach (open_base[e]) begin
            bit [41:0] offset = seen_log[i].line - open_base[e];
            if (offset >= 1 && offset <= 16 && seen_log[i].line > open_line[e] && open_last[e] < seen_log[i].cycle) begin
              open_last[e] = seen_log[i].cycle;
              open_line[e] = seen_log[i].line;
              break;
            end
          end
        end
      end
      foreach (open_start[e]) begin
        for (longint c = open_start[e]; c <= open_last[e]; c++) begin
          if (c - taken_start >= 0 && c - taken_start < window) available[c - taken_start]++;
        end
      end
    end
    lost_lines = 0;
    for (int c = 0; c < window; c++) begin
      int could = (available[c] > 2) ? 2 : available[c];
      if (could > used[c]) lost_lines += could - used[c];
    end
    both = 0;
    foreach (both_slots_log[i]) begin
      if (both_slots_log[i] >= taken_start && both_slots_log[i] < taken_end) both++;
    end

    $display("FIGURE table_lost_slots %0d", (window > busy) ? window - busy : 0);
    $display("FIGURE table_busy_pct %0d", (100 * busy) / window);
    $display("FIGURE line_lost_slots %0d", lost_lines);
    $display("FIGURE line_busy_pct %0d", (100 * both) / window);
    $display("FIGURE call_to_request_cycles %0d", latency_max);
    $display("FIGURE lookups_per_cycle %0.3f", real'(lookups_end - lookups_start) / real'(window));
    $display("FIGURE writes_per_cycle %0.3f", real'(writes_end - writes_start) / real'(window));
    $display("FIGURE lookup_drops %0d", drops_lookup[1] - drops_lookup[0]);
    $display("FIGURE train_drops_queue %0d", drops_queue[1] - drops_queue[0]);
    $display("FIGURE train_drops_ways %0d", drops_ways[1] - drops_ways[0]);
    $display("FIGURE workload_start_ns %0.1f", real'(taken_start) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(taken_end) * period_ns);
    if (busy > window) error($sformatf("table slots: %0d operations in %0d cycles", busy, window));
    begin
      bit [31:0] value;
      string     text = "workload counters:";
      for (int n = 0; n < 16; n++) begin
        read_counter(n, value);
        text = {text, $sformatf(" %0d", value)};
      end
      $display("%s", text);
    end
  endtask

  // ==========================================================================
  // Test: CTRL.ISSUE_OFF in mid-traffic
  // ==========================================================================

  // Slot outputs and readiness of every cycle, sampled after the bench has
  // driven ready
  initial begin : slot_monitor
    slot_state_t state;
    forever begin
      @(negedge clk);
      #2ps;
      if (record_slots) begin
        state.valid  = (l1i_req0_valid === 1'b1);
        state.ready  = l1i_req0_ready;
        state.source = l1i_req0_source;
        slot_log[2 * cycle] = state;
        state.valid  = (l1i_req1_valid === 1'b1);
        state.ready  = l1i_req1_ready;
        state.source = l1i_req1_source;
        slot_log[2 * cycle + 1] = state;
      end
    end
  end

  function automatic slot_state_t slot_at(longint at, int slot);
    slot_state_t state;
    state.valid  = 0;
    state.ready  = 0;
    state.source = 0;
    if (slot_log.exists(2 * at + slot)) state = slot_log[2 * at + slot];
    return state;
  endfunction

  // Transfers in cycles first to last, of source 1 or 2 (calls) or of source 0
  function automatic int transfers(longint first, longint last, bit calls, int thread = -1);
    int count = 0;
    foreach (seen_log[i]) begin
      if (seen_log[i].cycle < first || seen_log[i].cycle > last) continue;
      if ((seen_log[i].source != 2'd0) != calls) continue;
      if (thread >= 0 && seen_log[i].thread != thread) continue;
      count++;
    end
    return count;
  endfunction

  // After the edge that sets the bit, which ends cycle set_at, a slot still
  // sends what its registers held at that edge: the output register's
  // request, and a skid entry only when the L1I was holding the output at
  // the edge. These are the slot's first and second transfers after it.
  function automatic bit held_request(longint set_at, int slot, int position);
    slot_state_t at_edge = slot_at(set_at, slot);
    slot_state_t after   = slot_at(set_at + 1, slot);
    if (position == 0) return after.valid;
    if (position == 1) return after.valid && at_edge.valid && !at_edge.ready;
    return 0;
  endfunction

  // Whether a slot may still hold a call request loaded before the bit acted
  function automatic bit held_pending(longint set_at);
    for (int slot = 0; slot < 2; slot++) begin
      slot_state_t current = slot_at(cycle, slot);
      int          sent    = 0;
      foreach (seen_log[i]) begin
        if (seen_log[i].slot == slot && seen_log[i].cycle > set_at && seen_log[i].cycle < cycle) sent++;
      end
      if (sent == 0 && held_request(set_at, slot, 1)) return 1;
      if (held_request(set_at, slot, sent) && current.valid && current.source != 2'd0) return 1;
    end
    return 0;
  endfunction

  // Lookups stay clear of the cycles before the held requests are taken,
  // because the model counts a thread's expansions by the lines they still
  // have to send
  task automatic wait_held(longint set_at);
    int waited = 0;
    do begin
      tick(1);
      #3ps;
      waited++;
    end while (held_pending(set_at) && waited < 200);
    if (waited >= 200) error("requests held at the ISSUE_OFF edge not taken within 200 cycles");
  endtask

  task automatic wait_expansions(string what);
    int waited = 0;
    while (model.expected.size() > 0 && waited < 800) begin
      tick(1);
      waited++;
    end
    if (model.expected.size() > 0) begin
      error($sformatf("%s: %0d expansions still open after %0d cycles", what, model.expected.size(), waited));
      check_drained(0);
    end
  endtask

  // No request of source 1 or 2 is transferred in cycles set_at + 1 to last
  // unless the slot held it at the setting edge
  task automatic check_held_only(longint set_at, longint last, string what);
    int position [2];
    int held     [2];
    int fdp      [2];
    int late = 0;
    for (int slot = 0; slot < 2; slot++) begin
      position[slot] = 0;
      held[slot]     = 0;
      fdp[slot]      = 0;
    end
    foreach (seen_log[i]) begin
      int slot = seen_log[i].slot;
      if (seen_log[i].cycle <= set_at || seen_log[i].cycle > last) continue;
      if (seen_log[i].source == 2'd0) begin
        fdp[slot]++;
      end else if (held_request(set_at, slot, position[slot])) begin
        held[slot]++;
      end else begin
        late++;
        error($sformatf("%s: slot %0d sent %s in cycle %0d, %0d cycles after the ISSUE_OFF edge, not held at it",
                        what, slot, request_text(seen_log[i].thread, seen_log[i].line, seen_log[i].source),
                        seen_log[i].cycle, seen_log[i].cycle - set_at));
      end
      position[slot]++;
    end
    $display("note: %s: ISSUE_OFF from cycle %0d to %0d, held requests %0d and %0d, fetch-directed %0d and %0d, late %0d",
             what, set_at + 1, last, held[0], held[1], fdp[0], fdp[1], late);
    if (fdp[0] + fdp[1] == 0 && fdp_rate > 0) error($sformatf("%s: no fetch-directed request while ISSUE_OFF was set", what));
  endtask

  // A CTRL write and its read-back
  task automatic write_ctrl(bit [31:0] data, bit [3:0] strobe, output longint at);
    bit [1:0] response;
    axi_write(ADDR_CTRL, data, strobe, response);
    at = write_edge;
    if (response !== OKAY) error($sformatf("write CTRL = %h: response %0d, expected OKAY", data, response));
    model.write_ctrl(data, strobe, at);
    expect_register(ADDR_CTRL, model.ctrl_value(), $sformatf("CTRL after writing %h with strobes %b", data, strobe));
  endtask

  function automatic bit expansion_running(int remaining);
    foreach (model.expected[i]) begin
      if (model.expected[i].size() >= remaining && model.expected[i][0].source == 2'd2) return 1;
    end
    return 0;
  endfunction

  // The bit is set while an expansion is half sent. New calls wait from the
  // write until the requests held at its edge are taken.
  task automatic set_issue_off(bit [3:0] strobe, output longint set_at);
    int waited = 0;
    while (!expansion_running(4) && waited < 2000) begin
      tick(1);
      waited++;
    end
    if (waited >= 2000) error("bench: no expansion in progress to set ISSUE_OFF against");
    calls_held = 1;
    write_ctrl(32'h000000F3, strobe, set_at);
    wait_held(set_at);
    calls_held = 0;
  endtask

  task automatic issue_traffic(int t, int count);
    for (int i = 0; i < count; i++) begin
      call_t call = program_of[t][traffic_position[t] % program_of[t].size()];
      traffic_position[t]++;
      while (calls_held) tick(1);
      invoke(t, call, 12);
    end
  endtask

  task automatic read_counters(output bit [31:0] value [16]);
    for (int n = 0; n < 16; n++) read_counter(n, value[n]);
  endtask

  task automatic axi_reset_pulse();
    axi_step();
    axi_rst_n = 0;
    wait (axi_in_reset);
    repeat (3) axi_step();
    axi_rst_n = 1;
    wait (!axi_in_reset);
  endtask

  task automatic test_issue_off();
    call_t     trained   [2][$];
    call_t     fresh     [2][$];
    call_t     long_loop [2][$];
    bit [31:0] earlier   [16];
    bit [31:0] later     [16];
    bit [31:0] value;
    bit [31:0] drops;
    longint    set_at;
    longint    clear_at;
    longint    requested [2];
    int        waited;
    int        rising [6] = '{LOOKUPS, TARGET_HITS, TRAININGS, WRITES, EXPANSION_DROPS, FDP_REQUESTS};
    write_register(ADDR_TRACK_AGE, 32'hFF);
    set_exact(1);
    record_slots = 1;

    // Read-back and byte lanes
    expect_register(ADDR_CTRL, 32'h000000F1, "reset value of CTRL");
    write_ctrl(32'hFFFFFFFF, 4'b0001, set_at);
    write_ctrl(32'h000000F1, 4'hF, clear_at);
    write_ctrl(32'h000000F3, 4'b1110, set_at);

    // Trained targets and line vectors on threads 0 and 1
    for (int t = 0; t < 2; t++) begin
      for (int j = 0; j < 20; j++) trained[t].push_back(make_call(t, j, 171 + t, 8));
      for (int j = 0; j < 4; j++) fresh[t].push_back(make_call(t, 40 + j, 171 + t, 8));
      for (int j = 0; j < 4; j++) begin
        call_t call = make_call(t, 60 + j, 171 + t, 0);
        call.body = 16'hFFFF;
        long_loop[t].push_back(call);
      end
      program_of[t] = trained[t];
    end
    fdp_rate = 30;
    run_interleaved(4'b0011, 2, 12);
    check_counters("after training");
    requested[0] = source1_by_thread[0];
    requested[1] = source1_by_thread[1];
    if (requested[0] == 0 || requested[1] == 0) error("no call-target requests on both threads after training");

    // Mixed traffic with the L1I ready at random, the bit set mid-expansion
    fdp_rate       = 40;
    l1i_ready_rate = 60;
    fork
      issue_traffic(0, 16);
      issue_traffic(1, 16);
      begin
        tick(150);
        set_issue_off(4'b0001, set_at);
      end
    join
    check_counters("with ISSUE_OFF set");

    // The tables train while nothing is prefetched
    read_counters(earlier);
    for (int t = 0; t < 2; t++) begin
      program_of[t]       = fresh[t];
      traffic_position[t] = 0;
    end
    fork
      issue_traffic(0, 12);
      issue_traffic(1, 12);
    join
    tick(40);
    read_counters(later);
    foreach (rising[i]) begin
      if (later[rising[i]] <= earlier[rising[i]]) begin
        error($sformatf("counter %0d stayed at %0d while ISSUE_OFF was set", rising[i], later[rising[i]]));
      end
    end
    if (later[CALL_REQUESTS] != earlier[CALL_REQUESTS]) begin
      error($sformatf("CALL_REQUESTS rose from %0d to %0d while ISSUE_OFF was set", earlier[CALL_REQUESTS], later[CALL_REQUESTS]));
    end

    // Cleared in mid-traffic. Calls pause around the edge, so that every
    // lookup meets expansions that are either all held or all running.
    for (int t = 0; t < 2; t++) begin
      program_of[t] = trained[t];
      requested[t]  = source1_by_thread[t];
    end
    fork
      issue_traffic(0, 12);
      issue_traffic(1, 12);
      begin
        tick(120);
        calls_held = 1;
        tick(30);
        write_ctrl(32'h000000F1, 4'b0001, clear_at);
        wait_expansions("after ISSUE_OFF was cleared");
        calls_held = 0;
      end
    join
    check_held_only(set_at, clear_at + 1, "mixed traffic");
    for (int t = 0; t < 2; t++) begin
      if (transfers(clear_at + 2, cycle, 1, t) == 0) error($sformatf("thread %0d: no call request after ISSUE_OFF was cleared", t));
      if (source1_by_thread[t] == requested[t]) error($sformatf("thread %0d: no call-target request after ISSUE_OFF was cleared", t));
    end
    check_counters("after ISSUE_OFF was cleared");
    read_counter(CALL_REQUESTS, value);
    if (value <= later[CALL_REQUESTS]) error("CALL_REQUESTS did not rise after ISSUE_OFF was cleared");

    // Targets trained while the bit was set are prefetched after it
    for (int t = 0; t < 2; t++) begin
      program_of[t]       = fresh[t];
      traffic_position[t] = 0;
    end
    fork
      issue_traffic(0, 4);
      issue_traffic(1, 4);
    join
    for (int t = 0; t < 2; t++) begin
      int count = 0;
      foreach (fresh[t][j]) count += source1_of(t, fresh[t][j].line, clear_at + 2);
      if (count == 0) error($sformatf("thread %0d: no target trained while ISSUE_OFF was set was requested after it", t));
    end
    check_counters("after the targets trained with ISSUE_OFF set");

    // First and last cycle with the L1I always ready and no fetch-directed
    // traffic. In a trained loop every call hits, and its target has all 16
    // lines, so two expansions fill both slots at the setting edge.
    for (int t = 0; t < 2; t++) program_of[t] = long_loop[t];
    run_interleaved(4'b0011, 3, 12);
    fdp_rate       = 0;
    l1i_ready_rate = 100;
    tick(40);
    flush_trackers();
    for (int t = 0; t < 2; t++) begin
      requested[t] = source1_by_thread[t];
      predict(t, long_loop[t][0].pc, target_of(long_loop[t][0]));
    end
    waited = 0;
    while ((source1_by_thread[0] == requested[0] || source1_by_thread[1] == requested[1]) && waited < 100) begin
      tick(1);
      waited++;
    end
    if (waited >= 100) error("bench: the long expansions did not start");
    write_ctrl(32'h000000F3, 4'hF, set_at);
    wait_held(set_at);
    if (transfers(set_at, set_at, 1) != 2) begin
      error($sformatf("bench: %0d call requests in the cycle that ends at the ISSUE_OFF edge, expected both slots",
                      transfers(set_at, set_at, 1)));
    end
    if (transfers(set_at + 1, set_at + 1, 1) != 2) begin
      error($sformatf("%0d call requests in the cycle after the ISSUE_OFF edge, expected the 2 loaded at it",
                      transfers(set_at + 1, set_at + 1, 1)));
    end

    // A second target of each thread waits in the free expansion, and a
    // third finds both busy
    read_counter(EXPANSION_DROPS, drops);
    for (int j = 1; j < 3; j++) begin
      for (int t = 0; t < 2; t++) predict(t, long_loop[t][j].pc, target_of(long_loop[t][j]));
      tick(30);
    end
    read_counter(EXPANSION_DROPS, value);
    if (value - drops != 2) error($sformatf("EXPANSION_DROPS rose by %0d with two held expansions a thread, expected 2", value - drops));
    write_ctrl(32'h000000F1, 4'hF, clear_at);
    wait_expansions("after the held long expansions");
    check_held_only(set_at, clear_at + 1, "L1I always ready");
    if (transfers(clear_at + 2, clear_at + 2, 1) != 2) begin
      error($sformatf("%0d call requests two cycles after the clearing edge, expected 2 from the held expansions",
                      transfers(clear_at + 2, clear_at + 2, 1)));
    end
    for (int t = 0; t < 2; t++) begin
      for (int j = 0; j < 3; j++) commit_body(t, long_loop[t][j], 8);
    end
    check_counters("after the held long expansions");

    // Set again, then cleared by an axi_clk reset alone. The trackers are
    // emptied first, because the reset brings TRACK_AGE back to 0x40.
    fdp_rate       = 40;
    l1i_ready_rate = 60;
    for (int t = 0; t < 2; t++) begin
      program_of[t] = trained[t];
      requested[t]  = source1_by_thread[t];
    end
    read_counter(CALL_REQUESTS, earlier[CALL_REQUESTS]);
    fork
      issue_traffic(0, 10);
      issue_traffic(1, 10);
      begin
        tick(100);
        set_issue_off(4'hF, set_at);
        tick(150);
        calls_held = 1;
        tick(80);
        flush_trackers();
        axi_reset_pulse();
        expect_register(ADDR_CTRL, 32'h000000F1, "CTRL in the first cycle after the axi_clk reset");
        expect_register(ADDR_TRACK_AGE, 32'h00000040, "TRACK_AGE after the axi_clk reset");
        write_register(ADDR_TRACK_AGE, 32'hFF);
        wait_expansions("after the axi_clk reset");
        calls_held = 0;
      end
    join
    check_held_only(set_at, axi_reset_start, "axi_clk reset");
    for (int t = 0; t < 2; t++) begin
      if (transfers(axi_reset_start + 1, cycle, 1, t) == 0) error($sformatf("thread %0d: no call request after the axi_clk reset", t));
      if (source1_by_thread[t] == requested[t]) error($sformatf("thread %0d: no call-target request after the axi_clk reset", t));
    end

    // New lookups prefetch again
    for (int t = 0; t < 2; t++) requested[t] = source1_by_thread[t];
    fork
      issue_traffic(0, 6);
      issue_traffic(1, 6);
    join
    for (int t = 0; t < 2; t++) begin
      if (source1_by_thread[t] == requested[t]) error($sformatf("thread %0d: no call-target request from lookups after the axi_clk reset", t));
    end
    check_counters("after the axi_clk reset");
    read_counter(CALL_REQUESTS, value);
    if (value <= earlier[CALL_REQUESTS]) error("CALL_REQUESTS did not rise after the axi_clk reset");
  endtask

  // ==========================================================================
  // Races between writes to one table entry
  // ==========================================================================

  task automatic wait_until(longint at);
    while (cycle < at) tick(1);
  endtask

  function automatic int requests_of(int t, bit [41:0] line, bit [1:0] source, longint first, longint last);
    int count = 0;
    foreach (seen_log[i]) begin
      if (seen_log[i].cycle >= first && seen_log[i].cycle <= last && seen_log[i].thread == t
          && seen_log[i].line == line && seen_log[i].source == source) count++;
    end
    return count;
  endfunction

  function automatic longint first_request(int t, bit [41:0] line, longint first);
    foreach (seen_log[i]) begin
      if (seen_log[i].cycle >= first && seen_log[i].thread == t && seen_log[i].line == line
          && seen_log[i].source == 1) return seen_log[i].cycle;
    end
    return -1;
  endfunction

  // Function-body lines sent after base, as a vector
  function automatic bit [15:0] vector_of(int t, bit [41:0] base, longint first, longint last);
    bit [15:0] vector = 0;
    foreach (seen_log[i]) begin
      bit [41:0] offset = seen_log[i].line - base;
      if (seen_log[i].cycle >= first && seen_log[i].cycle <= last && seen_log[i].thread == t
          && seen_log[i].source == 2 && offset >= 1 && offset <= 16) vector[offset - 1] = 1;
    end
    return vector;
  endfunction

  // Every race prints its line, beyond the bench's limit of printed errors
  function automatic void race_error(string text);
    if (errors < 40) begin
      error($sformatf("race %s", text));
    end else begin
      errors++;
      $display("ERROR cycle %0d: race %s", cycle, text);
    end
  endfunction

  function automatic void race_result(bit passed, string text);
    if (passed) $display("race %s: pass", text);
    else race_error(text);
  endfunction

  // Literals of different lengths in ?: would be padded as packed vectors
  function automatic string choose(bit first, string text_first, string text_second);
    return first ? text_first : text_second;
  endfunction

  function automatic string at_j(longint offset);
    return (offset < 0) ? $sformatf("j-%0d", -offset) : $sformatf("j+%0d", offset);
  endfunction

  function automatic call_t race_call(int t, int index, int salt);
    call_t call = make_call(t, index, salt, 0);
    call.ret = 0;
    return call;
  endfunction

  task automatic predict_calls(int t, call_t calls [$], int gap);
    foreach (calls[i]) begin
      predict(t, calls[i].pc, target_of(calls[i]));
      tick(gap);
    end
  endtask

  task automatic commit_calls(int t, call_t calls [$], int gap);
    foreach (calls[i]) begin
      commit(t, KIND_CALL, calls[i].pc, target_of(calls[i]));
      tick(gap);
    end
  endtask

  // ==========================================================================
  // Test: a useful-bit update against a training of its entry
  // ==========================================================================

  // Thread 0 trains signature K, the calls k0 to k3, to A under context 1.
  // Thread 1 runs the same calls, and its lookup of K finds A of another
  // context and records K's way as hit, so that its training of B rewrites
  // that way. Each thread has its own call between k3 and its target, so
  // that no other signature is trained by both threads. Thread 0 is left at
  // k2.
  task automatic useful_setup(call_t k [2][$], call_t a, call_t b);
    call_t lead [$];
    lead = k[0];
    lead.push_back(a);
    predict_calls(0, lead, 4);
    commit_calls(0, lead, 4);
    tick(16);
    lead = k[1];
    lead.push_back(b);
    predict_calls(1, lead, 4);
    commit_calls(1, k[1], 4);
    tick(16);
    lead = k[0];
    predict_calls(0, lead[0:2], 4);
    tick(4);
  endtask

  // Thread 1 predicts k0 to k3 again, and its lookup of K must send B
  task automatic useful_check(call_t k [2][$], call_t a, call_t b, longint asked, longint j, string text);
    longint first;
    longint sent_a;
    int     count_a;
    int     count_b;
    bit     passed;
    call_t  lead [$];
    tick(30);
    first = cycle;
    lead  = k[1];
    predict_calls(1, lead[0:3], 4);
    tick(24);
    count_a = requests_of(1, a.line, 1, first, cycle);
    count_b = requests_of(1, b.line, 1, first, cycle);
    sent_a  = first_request(0, a.line, asked);
    if (sent_a < 0 || sent_a > asked + 40) begin
      race_error($sformatf("%s: scenario not reached, thread 0's lookup of K sent no A", text));
    end
    passed = count_b == 1 && count_a == 0;
    race_result(passed, $sformatf("%s: A sent at %s, thread 1 then sent %s", text, at_j(sent_a - j),
                                  choose(count_b == 1, "B", choose(count_a > 0, "A", "nothing"))));
  endtask

  function automatic void useful_calls(int number, int salt, output call_t k [2][$], output call_t a, output call_t b);
    for (int i = 0; i < 4; i++) k[0].push_back(race_call(0, 8 * number + i, salt));
    k[1] = k[0];
    k[0].push_back(race_call(0, 8 * number + 4, salt));
    k[1].push_back(race_call(1, 8 * number + 4, salt));
    a = race_call(0, 8 * number + 5, salt);
    b = race_call(1, 8 * number + 6, salt);
  endfunction

  // At TRACK_AGE 0 thread 0's entry of K ages out at the first tick of the
  // prescaler after it is made. Phase p puts cycle j at p cycles after a
  // multiple of 16 from the end of the clk reset, so that the sixteen phases
  // take the age-out through every cycle around the training of B.
  task automatic useful_race_aged(int s, int phase, int number, int salt);
    call_t  k [2][$];
    call_t  a;
    call_t  b;
    call_t  lead [$];
    longint j;
    longint asked;
    useful_calls(number, salt, k, a, b);
    useful_setup(k, a, b);

    j = cycle + 2 - s;
    while ((j - clk_reset_end) % 16 != phase) j++;
    wait_until(j + s);
    predict(0, k[0][3].pc, target_of(k[0][3]));
    asked = cycle;
    wait_until(j);
    commit(1, KIND_CALL, b.pc, target_of(b));
    useful_check(k, a, b, asked, j, $sformatf("useful age 0 s %0d phase %0d", s, phase));

    // Both threads commit what they predicted, so that the next race finds
    // empty in-flight queues
    for (int t = 0; t < 2; t++) begin
      lead = k[t];
      commit_calls(t, lead[0:3], 4);
    end
    tick(12);
  endtask

  // A loop of 21 calls whose signatures of length 4 lie in different sets.
  // The loop's lookups all record their ways before its first training is
  // written, so two of its signatures in one set would take one way.
  function automatic void distinct_loop(int number, int salt, output call_t loop [$]);
    bit [15:0] history [$];
    bit [7:0]  sets [4];
    bit [17:0] tags [4];
    bit        taken [bit [7:0]];
    for (int i = 0; i < 32; i++) history.push_back(16'h0);
    for (int i = 0; i < 21; i++) begin
      call_t call;
      bit    found = 0;
      for (int attempt = 0; attempt < 100 && !found; attempt++) begin
        call = race_call(0, 1000 + 32 * number + i, salt + 100 * attempt);
        history.push_front(element_of(call.pc, target_of(call)));
        signature_of(history, 0, sets, tags);
        found = (i < 3) || !taken.exists(sets[0]);
        if (!found) void'(history.pop_front());
      end
      if (i >= 3) taken[sets[0]] = 1;
      loop.push_back(call);
    end
  endfunction

  // At TRACK_AGE 255 thread 0's entry of K is the oldest of a full tracker,
  // and the lookup of thread 0's call l18 in cycle j+s makes the entry leave
  task automatic useful_race_full(int s, int number, int salt);
    call_t  k [2][$];
    call_t  a;
    call_t  b;
    call_t  loop [$];
    longint j;
    longint asked;
    int     filled = 0;

    // The loop trained from the clk reset, each call to the call two later
    distinct_loop(number, salt, loop);
    for (int i = 0; i < 23; i++) begin
      if (i < 21) predict(0, loop[i].pc, target_of(loop[i]));
      if (i >= 2) commit(0, KIND_CALL, loop[i - 2].pc, target_of(loop[i - 2]));
      tick(4);
    end
    tick(20);
    useful_calls(number, salt, k, a, b);
    useful_setup(k, a, b);

    // K's entry first, then the lookups of l3 to l17 send l5 to l19
    predict(0, k[0][3].pc, target_of(k[0][3]));
    asked = cycle;
    tick(4);
    for (int i = 0; i < 18; i++) begin
      predict(0, loop[i].pc, target_of(loop[i]));
      tick(3);
    end
    j = (s < 0) ? cycle + 2 - s : cycle + 2;
    if (s < 0) begin
      wait_until(j + s);
      predict(0, loop[18].pc, target_of(loop[18]));
      wait_until(j);
      commit(1, KIND_CALL, b.pc, target_of(b));
    end else begin
      wait_until(j);
      commit(1, KIND_CALL, b.pc, target_of(b));
      wait_until(j + s);
      predict(0, loop[18].pc, target_of(loop[18]));
    end
    tick(30);
    for (int i = 5; i < 21; i++) filled += (requests_of(0, loop[i].line, 1, asked, cycle) == 1);
    if (filled != 16) begin
      race_error($sformatf("useful age 255 s %0d: scenario not reached, thread 0 sent %0d of the 16 lines after A",
                           s, filled));
    end
    useful_check(k, a, b, asked, j, $sformatf("useful age 255 s %0d", s));
  endtask

  task automatic test_race_useful();
    int number = 0;
    write_register(ADDR_CTX0, 32'h1);
    write_register(ADDR_CTX0 + 4, 32'h2);
    write_register(ADDR_TRACK_AGE, 32'h0);
    set_exact(0);
    fdp_rate       = 0;
    l1i_ready_rate = 100;
    log_requests   = 1;
    for (int s = -14; s <= -3; s++) begin
      clk_reset_pulse();
      for (int phase = 0; phase < 16; phase++) useful_race_aged(s, phase, number++, 241);
    end

    write_register(ADDR_TRACK_AGE, 32'hFF);
    for (int s = -8; s <= 7; s++) begin
      clk_reset_pulse();
      useful_race_full(s, number++, 242);
    end
  endtask

  // ==========================================================================
  // Test: a write-back against a new target at its index
  // ==========================================================================

  // From a clk reset: thread 0's chain of 21 calls puts its last 16 targets
  // in set S, and thread 1 trains c0 to c4, so that the victim of S is one of
  // thread 0's lines, V. Thread 0 calls V again and holds it on its stack.
  // In cycle j thread 1 commits C, whose search places C in V's way, and in
  // cycle j+s thread 0 returns from V. With raced set, thread 0 commits V in
  // cycle j+s instead and returns in the next cycle, and V's vector stays
  // empty.
  task automatic writeback_race(int s, bit raced, bit check, bit [6:0] set, int salt);
    call_t     chain [$];
    call_t     lead [$];
    call_t     call_c;
    call_t     call_v;
    longint    j;
    longint    first;
    longint    events [3];
    int        kinds [3];
    int        way;
    int        v;
    int        count_c;
    int        count_v;
    int        count_own;
    string     text;
    clk_reset_pulse();

    for (int i = 0; i < 21; i++) chain.push_back(race_call(0, i, salt));
    for (int i = 0; i < 5; i++) lead.push_back(race_call(1, 100 + i, salt));
    call_c = race_call(1, 105, salt);
    foreach (chain[i]) chain[i].line[6:0] = (i >= 5) ? set : set ^ 7'h01;
    foreach (lead[i]) lead[i].line[6:0] = set ^ 7'h02;
    call_c.line[6:0] = set;

    // Each call returns after its training has given its stack entry an index
    foreach (chain[i]) begin
      predict(0, chain[i].pc, target_of(chain[i]));
      tick(6);
      commit(0, KIND_CALL, chain[i].pc, target_of(chain[i]));
      tick(16);
      commit(0, KIND_RETURN, 0, 0);
      tick(2);
    end
    predict_calls(1, lead, 4);
    predict(1, call_c.pc, target_of(call_c));
    tick(4);
    foreach (lead[i]) begin
      commit(1, KIND_CALL, lead[i].pc, target_of(lead[i]));
      tick(16);
      commit(1, KIND_RETURN, 0, 0);
      tick(2);
    end
    tick(20);
    if (check) check_counters("write-back race before thread 0 calls V");

    // V by the model, which has made the same target writes
    way = model.target_victim(set);
    v   = -1;
    foreach (chain[i]) begin
      if (model.tgt_table[set][way][63] && chain[i].line == {model.tgt_table[set][way][62:28], set}) v = i;
    end
    if (v < 7) begin
      error($sformatf("bench: the victim of set %0d is way %0d, chain call %0d, not one of calls 7 to 20", set, way, v));
      return;
    end
    call_v = chain[v];

    // The lookup of chain call v-2 sends V. The calls before V are trained
    // already, so their commits write no target.
    lead.delete();
    for (int i = v - 5; i <= v; i++) lead.push_back(chain[i]);
    predict_calls(0, lead, 4);
    tick(8);
    if (raced) void'(lead.pop_back());
    commit_calls(0, lead, 4);
    if (!raced) commit(0, KIND_LINE, 0, {call_v.line + 42'd5, 6'b000000});
    tick(30);
    if (model.target_victim(set) != way) error("bench: the victim of the set moved while thread 0 called V");

    // Commit of C, commit of V when raced, and the return, in time order
    j         = cycle + 4 + ((s < 0) ? -s : 0);
    events[0] = j;
    kinds[0]  = 0;
    events[1] = j + s;
    kinds[1]  = raced ? 1 : 3;
    events[2] = raced ? j + s + 1 : j + s;
    kinds[2]  = 2;
    for (int n = 0; n < 3; n++) begin
      int next = -1;
      for (int m = 0; m < 3; m++) begin
        if (kinds[m] != 3 && (next < 0 || events[m] < events[next])) next = m;
      end
      if (next < 0) break;
      wait_until(events[next]);
      case (kinds[next])
        0: commit(1, KIND_CALL, call_c.pc, target_of(call_c));
        1: commit(0, KIND_CALL, call_v.pc, target_of(call_v));
        2: commit(0, KIND_RETURN, 0, 0);
        default: ;
      endcase
      kinds[next] = 3;
    end
    tick(60);

    // Thread 1's lookup of c3 reads C's index, and thread 0's lookup of
    // chain call v-2 reads V's way
    first = cycle;
    lead.delete();
    for (int i = 0; i < 4; i++) begin
      lead.push_back(race_call(1, 100 + i, salt));
      lead[i].line[6:0] = set ^ 7'h02;
    end
    predict_calls(1, lead, 4);
    tick(30);
    count_c = requests_of(1, call_c.line, 1, first, cycle);
    count_v = requests_of(1, call_v.line, 1, first, cycle);
    first = cycle;
    lead.delete();
    for (int i = v - 5; i <= v - 2; i++) lead.push_back(chain[i]);
    predict_calls(0, lead, 4);
    tick(30);
    count_own = requests_of(0, call_c.line, 1, first, cycle);
    text = $sformatf("writeback %s s %0d: V is chain call %0d in way %0d, thread 1 sent %s, %s",
                     choose(raced, "commit raced", "return"), s, v, way,
                     choose(count_c == 1, "C", choose(count_v > 0, "V", "nothing")),
                     choose(count_own == 1, "C stands in V's way", "V's way holds V"));
    race_result(count_c == 1 && count_v == 0, text);
    if (count_c == 1 && count_own == 0 && s >= 8) begin
      race_error($sformatf("%s: scenario not reached, C did not take V's way", text));
    end
  endtask

  task automatic test_race_writeback();
    write_register(ADDR_CTX0, 32'h0);
    write_register(ADDR_CTX0 + 4, 32'h0);
    write_register(ADDR_TRACK_AGE, 32'hFF);
    set_exact(0);
    fdp_rate       = 0;
    l1i_ready_rate = 100;
    log_requests   = 1;
    for (int s = -3; s <= 11; s++) begin
      if (s != 0) writeback_race(s, 0, s == -3, 7'h2D, 251);
    end
    for (int s = -4; s <= 10; s++) begin
      if (s != 0 && s != -1) writeback_race(s, 1, 0, 7'h2D, 251);
    end
  endtask

  // ==========================================================================
  // Test: a search against a write-back of its line
  // ==========================================================================

  // From a clk reset: thread 0 calls X with the vector v1 and returns, then
  // calls X again and collects v2 without returning. Thread 1 calls its own
  // five calls and X. In cycle j thread 1 commits X, whose search finds X
  // under context 1 and rewrites it with context 2, and in cycle j+s thread
  // 0 returns and writes X back with v2 and context 1. Either order leaves
  // v2, under the context of the later write.
  task automatic search_race(int s, int salt);
    bit [15:0] first_vector  = 16'b0000_0000_0001_0010;
    bit [15:0] second_vector = 16'b0000_0100_0100_0100;
    call_t     lead [2][$];
    call_t     call_x;
    call_t     call_w;
    call_t     opening [$];
    longint    j;
    longint    first;
    longint    middle;
    int        count [2];
    bit [15:0] vector [2];
    bit        passed;
    string     outcome;
    clk_reset_pulse();

    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < 5; i++) lead[t].push_back(race_call(t, 200 + i, salt));
    end
    call_x      = race_call(0, 210, salt);
    call_w      = race_call(1, 211, salt);
    call_w.line = call_x.line;

    // X with v1, written back by the return
    predict_calls(0, lead[0], 2);
    predict(0, call_x.pc, target_of(call_x));
    tick(6);
    commit_calls(0, lead[0], 2);
    commit(0, KIND_CALL, call_x.pc, target_of(call_x));
    tick(4);
    for (int k = 1; k <= 16; k++) begin
      if (first_vector[k - 1]) commit(0, KIND_LINE, 0, {call_x.line + 42'(k), 6'b000000});
    end
    tick(20);
    commit(0, KIND_RETURN, 0, 0);
    tick(30);

    // X sent with v1, and its stack entry holds X's index
    first = cycle;
    predict_calls(0, lead[0], 2);
    predict(0, call_x.pc, target_of(call_x));
    tick(6);
    commit_calls(0, lead[0], 2);
    commit(0, KIND_CALL, call_x.pc, target_of(call_x));
    tick(4);
    for (int k = 1; k <= 16; k++) begin
      if (second_vector[k - 1]) commit(0, KIND_LINE, 0, {call_x.line + 42'(k), 6'b000000});
    end
    tick(30);
    if (requests_of(0, call_x.line, 1, first, cycle) != 1 || vector_of(0, call_x.line, first, cycle) != first_vector) begin
      race_error($sformatf("search s %0d: scenario not reached, thread 0 did not send X with v1", s));
    end

    // Thread 1's calls, and X from another word of the line
    predict_calls(1, lead[1], 4);
    predict(1, call_w.pc, {call_w.line, 6'b100000});
    tick(4);
    commit_calls(1, lead[1], 4);
    tick(30);

    j = cycle + 4 + ((s < 0) ? -s : 0);
    if (s < 0) begin
      wait_until(j + s);
      commit(0, KIND_RETURN, 0, 0);
      wait_until(j);
      commit(1, KIND_CALL, call_w.pc, {call_w.line, 6'b100000});
    end else begin
      wait_until(j);
      commit(1, KIND_CALL, call_w.pc, {call_w.line, 6'b100000});
      wait_until(j + s);
      commit(0, KIND_RETURN, 0, 0);
    end
    tick(60);

    // Each thread predicts its four-call context again
    first   = cycle;
    opening = lead[0];
    predict_calls(0, opening[0:3], 4);
    tick(30);
    middle  = cycle;
    opening = lead[1];
    predict_calls(1, opening[0:3], 4);
    tick(30);
    count[0]  = requests_of(0, call_x.line, 1, first, middle - 1);
    vector[0] = vector_of(0, call_x.line, first, middle - 1);
    count[1]  = requests_of(1, call_x.line, 1, middle, cycle);
    vector[1] = vector_of(1, call_x.line, middle, cycle);
    passed = (count[0] + count[1] == 1) && vector[count[1]] == second_vector;
    if (count[0] + count[1] != 1) outcome = $sformatf("X sent %0d times by thread 0 and %0d by thread 1", count[0], count[1]);
    else outcome = $sformatf("X under context %0d with %s", count[1] + 1,
                             choose(vector[count[1]] == second_vector, "v2",
                                    choose(vector[count[1]] == first_vector, "v1", $sformatf("vector %h", vector[count[1]]))));
    race_result(passed, $sformatf("search s %0d: %s", s, outcome));
  endtask

  task automatic test_race_search();
    write_register(ADDR_CTX0, 32'h1);
    write_register(ADDR_CTX0 + 4, 32'h2);
    write_register(ADDR_TRACK_AGE, 32'h0);
    set_exact(0);
    fdp_rate       = 0;
    l1i_ready_rate = 100;
    log_requests   = 1;
    for (int s = -3; s <= 8; s++) begin
      if (s != 0) search_race(s, 261 + s);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic run_named(string name);
    case (name)
      "axi":            test_axi();
      "reset":          test_reset();
      "predict":        test_predict();
      "repair":         test_repair();
      "retarget":       test_retarget();
      "useful":         test_useful();
      "writeback":      test_writeback();
      "stall":          test_stall();
      "random":         begin
        test_random();

        // A second seed after a clk reset, with its own counters
        if ($value$plusargs("next_seed=%d", seed)) begin
          clk_reset_pulse();
          void'($urandom(seed));
          $display("test %s seed %0d", name, seed);
          test_random();
        end
      end
      "workload":       test_workload();
      "pipeline":       test_pipeline();
      "corners":        test_corners();
      "alias":          test_alias();
      "issue_off":      test_issue_off();
      "race_useful":    test_race_useful();
      "race_writeback": test_race_writeback();
      "race_search":    test_race_search();
      default:          error($sformatf("unknown test %s", name));
    endcase
    tick(100);
    check_drained(0);
    if (exact && model.expected.size() != 0) error("call-target requests missing at the end");
  endtask

  initial begin : main
    string later;
    int    comma;
    if (!$value$plusargs("test=%s", test_name)) test_name = "predict";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    debug = $test$plusargs("debug");
    void'($urandom(seed));
    fdp_rate         = 0;
    fdp_force        = 0;
    l1i_ready_rate   = 100;
    fdp_min_latency  = 1000;
    fdp_last_sequence[0] = -1;
    fdp_last_sequence[1] = -1;
    for (int t = 0; t < 4; t++) bench_context[t] = 0;
    $display("test %s seed %0d", test_name, seed);
    power_on();
    probe_threads();
    log_requests = (test_name != "workload");
    run_named(test_name);

    // Further tests after both resets, which keeps the bench within its
    // twelve runs. The list is separated by commas.
    if ($value$plusargs("then=%s", later)) begin
      while (later.len() > 0) begin
        comma = later.len();
        for (int i = later.len() - 1; i >= 0; i--) if (later[i] == ",") comma = i;
        test_name = later.substr(0, comma - 1);
        later     = (comma < later.len()) ? later.substr(comma + 1, later.len() - 1) : "";
        power_on();
        $display("test %s seed %0d", test_name, seed);
        run_named(test_name);
      end
    end
    finish_test();
  end

  // Watchdog
  initial begin
    #(400000 * 1ns);
    error("watchdog: the test did not finish");
    finish_test();
  end

endmodule
