// ============================================================================
// marjoram_ipf.v : call-target instruction prefetcher, top level
// ============================================================================

module marjoram_ipf #(
  parameter THREADS = 2
) (
  // West: predicted calls
  input  wire        bp_call_valid,
  input  wire [1:0]  bp_call_thread,
  input  wire [47:2] bp_call_pc,
  input  wire [47:2] bp_call_target,

  // West: fetch-directed requests
  input  wire        fdp_req_valid,
  output wire        fdp_req_ready,
  input  wire [1:0]  fdp_req_thread,
  input  wire [47:6] fdp_req_line,

  // North: L1I prefetch slot 0
  output wire        l1i_req0_valid,
  input  wire        l1i_req0_ready,
  output wire [1:0]  l1i_req0_thread,
  output wire [47:6] l1i_req0_line,
  output wire [1:0]  l1i_req0_source,

  // North: L1I prefetch slot 1
  output wire        l1i_req1_valid,
  input  wire        l1i_req1_ready,
  output wire [1:0]  l1i_req1_thread,
  output wire [47:6] l1i_req1_line,
  output wire [1:0]  l1i_req1_source,

  // East: commit records
  input  wire        cmt_valid,
  input  wire [1:0]  cmt_thread,
  input  wire [1:0]  cmt_kind,
  input  wire [47:2] cmt_pc,
  input  wire [47:2] cmt_target,

  // South: AXI4-Lite slave
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [11:0] s_axi_awaddr,
  input  wire [2:0]  s_axi_awprot,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  input  wire [11:0] s_axi_araddr,
  input  wire [2:0]  s_axi_arprot,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,

  // South: clocks, resets and scan
  input  wire        clk,
  input  wire        axi_clk,
  input  wire        rst_n,
  input  wire        axi_rst_n,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire rst;
  wire axi_rst;

  ipf_reset_sync u_reset_clk (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  ipf_reset_sync u_reset_axi (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .scan_mode (scan_mode),
    .rst       (axi_rst)
  );

  // The synchronized clk reset is registered once more beside each unit, so
  // that no path carries it across the die and into a unit's logic in one
  // cycle. Each unit's port gates take its own copy, so ports and logic leave
  // reset together.
  reg               rst_call_in;
  reg               rst_commit_in;
  reg               rst_table_ctrl;
  reg               rst_sig_table;
  reg               rst_target_table;
  reg               rst_tracker_shared;
  reg               rst_fdp_queue;
  reg               rst_issue;
  reg               rst_counters;
  reg [THREADS-1:0] rst_signature;
  reg [THREADS-1:0] rst_tracker;
  reg [THREADS-1:0] rst_call_stack;

  always @(posedge clk) begin
    rst_call_in        <= rst;
    rst_commit_in      <= rst;
    rst_table_ctrl     <= rst;
    rst_sig_table      <= rst;
    rst_target_table   <= rst;
    rst_tracker_shared <= rst;
    rst_fdp_queue      <= rst;
    rst_issue          <= rst;
    rst_counters       <= rst;
    rst_signature      <= {THREADS{rst}};
    rst_tracker        <= {THREADS{rst}};
    rst_call_stack     <= {THREADS{rst}};
  end

  // Chains are stitched in the flow
  assign scan_out = 16'h0000;

  // ==========================================================================
  // Control registers
  // ==========================================================================

  wire         cfg_enable;
  wire         cfg_issue_off;
  wire [3:0]   cfg_thread_enable;
  wire [1:0]   cfg_useful_init;
  wire [7:0]   cfg_track_age;
  wire [31:0]  cfg_context;
  wire [511:0] counter_values;
  wire         init_busy;

  ipf_regs u_regs (
    .axi_clk           (axi_clk),
    .axi_rst           (axi_rst),
    .scan_en           (scan_en),
    .clk_rst           (rst_counters),
    .init_busy         (init_busy),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .counter_values    (counter_values),
    .cfg_enable        (cfg_enable),
    .cfg_issue_off     (cfg_issue_off),
    .cfg_thread_enable (cfg_thread_enable),
    .cfg_useful_init   (cfg_useful_init),
    .cfg_track_age     (cfg_track_age),
    .cfg_context       (cfg_context)
  );

  // ==========================================================================
  // Predicted calls and commit records
  // ==========================================================================

  wire        call_valid;
  wire [1:0]  call_thread;
  wire [15:0] call_element;

  ipf_call_in #(
    .THREADS (THREADS)
  ) u_call_in (
    .clk            (clk),
    .rst            (rst_call_in),
    .enable         (cfg_enable),
    .thread_en      (cfg_thread_enable),
    .bp_call_valid  (bp_call_valid),
    .bp_call_thread (bp_call_thread),
    .bp_call_pc     (bp_call_pc),
    .bp_call_target (bp_call_target),
    .call_valid     (call_valid),
    .call_thread    (call_thread),
    .call_element   (call_element)
  );

  wire        cm_valid;
  wire [1:0]  cm_thread;
  wire [1:0]  cm_kind;
  wire [45:0] cm_pc;
  wire [45:0] cm_target;
  wire [3:0]  sig_cm_call;
  wire [63:0] sig_cm_element;
  wire [41:0] sig_cm_line;

  ipf_commit_in #(
    .THREADS (THREADS)
  ) u_commit_in (
    .clk            (clk),
    .rst            (rst_commit_in),
    .scan_en        (scan_en),
    .enable         (cfg_enable),
    .thread_en      (cfg_thread_enable),
    .cmt_valid      (cmt_valid),
    .cmt_thread     (cmt_thread),
    .cmt_kind       (cmt_kind),
    .cmt_pc         (cmt_pc),
    .cmt_target     (cmt_target),
    .cm_valid       (cm_valid),
    .cm_thread      (cm_thread),
    .cm_kind        (cm_kind),
    .cm_pc          (cm_pc),
    .cm_target      (cm_target),
    .sig_cm_call    (sig_cm_call),
    .sig_cm_element (sig_cm_element),
    .sig_cm_line    (sig_cm_line)
  );


  // ==========================================================================
  // Table side
  // ==========================================================================

  wire [3:0]   lookup_valid;
  wire [3:0]   lookup_replay;
  wire [23:0]  lookup_serial;
  wire [127:0] lookup_sets;
  wire [287:0] lookup_tags;
  wire [3:0]   replay_request;
  wire [3:0]   replay_grant;

  wire [3:0]   tr_valid;
  wire [167:0] tr_line;
  wire [127:0] tr_sets;
  wire [287:0] tr_tags;
  wire [3:0]   tr_ways_valid;
  wire [111:0] tr_ways;
  wire [127:0] train_sets;
  wire [287:0] train_tags;
  wire [3:0]   event_repair;

  wire [3:0]   tk_match;
  wire [11:0]  tk_lengthen;
  wire [31:0]  st_link;

  wire         ways_valid;
  wire [1:0]   ways_thread;
  wire [5:0]   ways_serial;
  wire [27:0]  ways_record;

  wire [23:0]  sig_enable;
  wire [23:0]  sig_write;
  wire [31:0]  sig_address;
  wire [31:0]  sig_write_data;
  wire         slot_lookup;
  wire [1:0]   slot_thread;
  wire [5:0]   slot_serial;
  wire [71:0]  slot_tags;
  wire [4:0]   forward_sig_valid;
  wire [19:0]  forward_sig_set_match;
  wire [19:0]  forward_sig_tag_match;
  wire [14:0]  forward_sig_way;
  wire [159:0] forward_sig_word;
  wire         select_hit;
  wire [6:0]   select_tset;
  wire [3:0]   select_tway;

  wire         winner_lookup;
  wire         winner_hit;
  wire [1:0]   winner_thread;
  wire [1:0]   winner_comp;
  wire [7:0]   winner_set;
  wire [17:0]  winner_tag;
  wire [2:0]   winner_way;
  wire [1:0]   winner_useful;
  wire [6:0]   winner_tset;
  wire [3:0]   winner_tway;

  wire         target_write;
  wire         target_write_all;
  wire         target_write_new;
  wire [6:0]   target_write_set;
  wire [3:0]   target_write_way;
  wire [63:0]  target_write_data;
  wire         search_launch;
  wire [6:0]   search_set;
  wire [34:0]  search_ltag;
  wire [3:0]   epoch;
  wire [5:0]   forward_target_valid;
  wire [41:0]  forward_target_set;
  wire [23:0]  forward_target_way;
  wire [383:0] forward_target_word;
  wire         stale_sig_valid0;
  wire [1:0]   stale_sig_comp0;
  wire [7:0]   stale_sig_set0;
  wire [2:0]   stale_sig_way0;
  wire         stale_sig_valid1;
  wire [1:0]   stale_sig_comp1;
  wire [7:0]   stale_sig_set1;
  wire [2:0]   stale_sig_way1;
  wire         found_valid;
  wire         found_hit;
  wire [3:0]   found_way;
  wire [7:0]   found_context;
  wire [15:0]  found_vector;

  wire         lk_valid;
  wire [1:0]   lk_thread;
  wire [41:0]  lk_line;
  wire [15:0]  lk_vector;
  wire [1:0]   lk_sig_comp;
  wire [7:0]   lk_sig_set;
  wire [17:0]  lk_sig_tag;
  wire [2:0]   lk_sig_way;
  wire [1:0]   lk_sig_useful;
  wire [6:0]   lk_tgt_set;
  wire [3:0]   lk_tgt_way;
  wire         lk_sig_stale;
  wire         lk_tgt_stale;

  wire         ws_sig_valid;
  wire [1:0]   ws_sig_comp;
  wire [7:0]   ws_sig_set;
  wire [2:0]   ws_sig_way;
  wire         ws_tgt_new;
  wire [6:0]   ws_tgt_set;
  wire [3:0]   ws_tgt_way;
  wire [34:0]  ws_tgt_ltag;
  wire         ws_link_valid;
  wire [1:0]   ws_thread;
  wire [7:0]   ws_link;

  wire         wb_valid;
  wire [1:0]   wb_thread;
  wire [6:0]   wb_tgt_set;
  wire [3:0]   wb_tgt_way;
  wire [41:0]  wb_line;
  wire [15:0]  wb_vector;
  wire         uu_valid;
  wire [1:0]   uu_comp;
  wire [7:0]   uu_set;
  wire [2:0]   uu_way;
  wire [31:0]  uu_word;
  wire         uu_stale;

  wire         event_lookups;
  wire [1:0]   event_lookup_drops;
  wire         event_trainings;
  wire [1:0]   event_train_drops_queue;
  wire         event_train_drops_ways;
  wire         event_writes;
  wire         event_lengthened;
  wire         event_sig_hits;
  wire         event_target_hits;

  // Per-thread units
  genvar thread;

  generate
    for (thread = 0; thread < 4; thread = thread + 1) begin : g_thread
      if (thread < THREADS) begin : g_active
        ipf_signature #(
          .THREAD_ID (thread)
        ) u_signature (
          .clk            (clk),
          .rst            (rst_signature[thread]),
          .scan_en        (scan_en),
          .init_busy      (init_busy),
          .call_valid     (call_valid),
          .call_thread    (call_thread),
          .call_element   (call_element),
          .cm_call        (sig_cm_call[thread]),
          .cm_element     (sig_cm_element[thread*16 +: 16]),
          .cm_line        (sig_cm_line),
          .replay_request (replay_request[thread]),
          .replay_grant   (replay_grant[thread]),
          .lookup_valid   (lookup_valid[thread]),
          .lookup_replay  (lookup_replay[thread]),
          .lookup_serial  (lookup_serial[thread*6 +: 6]),
          .lookup_sets    (lookup_sets[thread*32 +: 32]),
          .lookup_tags    (lookup_tags[thread*72 +: 72]),
          .ways_valid     (ways_valid),
          .ways_thread    (ways_thread),
          .ways_serial    (ways_serial),
          .ways_record    (ways_record),
          .tr_valid       (tr_valid[thread]),
          .tr_thread      (),
          .tr_line        (tr_line[thread*42 +: 42]),
          .tr_sets        (tr_sets[thread*32 +: 32]),
          .tr_tags        (tr_tags[thread*72 +: 72]),
          .tr_ways_valid  (tr_ways_valid[thread]),
          .tr_ways        (tr_ways[thread*28 +: 28]),
          .train_sets     (train_sets[thread*32 +: 32]),
          .train_tags     (train_tags[thread*72 +: 72]),
          .event_repair   (event_repair[thread])
        );
      end else begin : g_idle
        assign replay_request[thread]           = 1'b0;
        assign lookup_valid[thread]             = 1'b0;
        assign lookup_replay[thread]            = 1'b0;
        assign lookup_serial[thread*6 +: 6]     = 6'h00;
        assign lookup_sets[thread*32 +: 32]     = 32'h0;
        assign lookup_tags[thread*72 +: 72]     = 72'h0;
        assign tr_valid[thread]                 = 1'b0;
        assign tr_line[thread*42 +: 42]         = 42'h0;
        assign tr_sets[thread*32 +: 32]         = 32'h0;
        assign tr_tags[thread*72 +: 72]         = 72'h0;
        assign tr_ways_valid[thread]            = 1'b0;
        assign tr_ways[thread*28 +: 28]         = 28'h0;
        assign train_sets[thread*32 +: 32]      = 32'h0;
        assign train_tags[thread*72 +: 72]      = 72'h0;
        assign event_repair[thread]             = 1'b0;
      end
    end
  endgenerate

  ipf_table_ctrl #(
    .THREADS (THREADS)
  ) u_table_ctrl (
    .clk                     (clk),
    .rst                     (rst_table_ctrl),
    .scan_en                 (scan_en),
    .useful_init             (cfg_useful_init),
    .ctx                     (cfg_context),
    .lookup_valid            (lookup_valid),
    .lookup_replay           (lookup_replay),
    .lookup_serial           (lookup_serial),
    .lookup_sets             (lookup_sets),
    .lookup_tags             (lookup_tags),
    .replay_request          (replay_request),
    .replay_grant            (replay_grant),
    .tr_valid                (tr_valid),
    .tr_line                 (tr_line),
    .tr_sets                 (tr_sets),
    .tr_tags                 (tr_tags),
    .tr_ways_valid           (tr_ways_valid),
    .tr_ways                 (tr_ways),
    .tk_match                (tk_match),
    .tk_lengthen             (tk_lengthen),
    .st_link                 (st_link),
    .wb_valid                (wb_valid),
    .wb_thread               (wb_thread),
    .wb_tgt_set              (wb_tgt_set),
    .wb_tgt_way              (wb_tgt_way),
    .wb_line                 (wb_line),
    .wb_vector               (wb_vector),
    .uu_valid                (uu_valid),
    .uu_comp                 (uu_comp),
    .uu_set                  (uu_set),
    .uu_way                  (uu_way),
    .uu_word                 (uu_word),
    .uu_stale                (uu_stale),
    .sig_enable              (sig_enable),
    .sig_write               (sig_write),
    .sig_address             (sig_address),
    .sig_write_data          (sig_write_data),
    .slot_lookup             (slot_lookup),
    .slot_thread             (slot_thread),
    .slot_serial             (slot_serial),
    .slot_tags               (slot_tags),
    .forward_sig_valid       (forward_sig_valid),
    .forward_sig_set_match   (forward_sig_set_match),
    .forward_sig_tag_match   (forward_sig_tag_match),
    .forward_sig_way         (forward_sig_way),
    .forward_sig_word        (forward_sig_word),
    .select_hit              (select_hit),
    .target_write            (target_write),
    .target_write_all        (target_write_all),
    .target_write_new        (target_write_new),
    .target_write_set        (target_write_set),
    .target_write_way        (target_write_way),
    .target_write_data       (target_write_data),
    .search_launch           (search_launch),
    .search_set              (search_set),
    .search_ltag             (search_ltag),
    .epoch                   (epoch),
    .forward_target_valid    (forward_target_valid),
    .forward_target_set      (forward_target_set),
    .forward_target_way      (forward_target_way),
    .forward_target_word     (forward_target_word),
    .stale_sig_valid0        (stale_sig_valid0),
    .stale_sig_comp0         (stale_sig_comp0),
    .stale_sig_set0          (stale_sig_set0),
    .stale_sig_way0          (stale_sig_way0),
    .stale_sig_valid1        (stale_sig_valid1),
    .stale_sig_comp1         (stale_sig_comp1),
    .stale_sig_set1          (stale_sig_set1),
    .stale_sig_way1          (stale_sig_way1),
    .found_valid             (found_valid),
    .found_hit               (found_hit),
    .found_way               (found_way),
    .found_context           (found_context),
    .found_vector            (found_vector),
    .ws_sig_valid            (ws_sig_valid),
    .ws_sig_comp             (ws_sig_comp),
    .ws_sig_set              (ws_sig_set),
    .ws_sig_way              (ws_sig_way),
    .ws_tgt_new              (ws_tgt_new),
    .ws_tgt_set              (ws_tgt_set),
    .ws_tgt_way              (ws_tgt_way),
    .ws_link_valid           (ws_link_valid),
    .ws_thread               (ws_thread),
    .ws_link                 (ws_link),
    .ws_tgt_ltag             (ws_tgt_ltag),
    .init_busy               (init_busy),
    .event_lookups           (event_lookups),
    .event_lookup_drops      (event_lookup_drops),
    .event_trainings         (event_trainings),
    .event_train_drops_queue (event_train_drops_queue),
    .event_train_drops_ways  (event_train_drops_ways),
    .event_writes            (event_writes),
    .event_lengthened        (event_lengthened)
  );

  ipf_sig_table u_sig_table (
    .clk               (clk),
    .rst               (rst_sig_table),
    .scan_en           (scan_en),
    .sig_enable        (sig_enable),
    .sig_write         (sig_write),
    .sig_address       (sig_address),
    .sig_write_data    (sig_write_data),
    .slot_lookup       (slot_lookup),
    .slot_thread       (slot_thread),
    .slot_serial       (slot_serial),
    .slot_tags         (slot_tags),
    .forward_sig_valid (forward_sig_valid),
    .forward_sig_set_match (forward_sig_set_match),
    .forward_sig_tag_match (forward_sig_tag_match),
    .forward_sig_way   (forward_sig_way),
    .forward_sig_word  (forward_sig_word),
    .select_hit        (select_hit),
    .select_tset       (select_tset),
    .select_tway       (select_tway),
    .winner_lookup     (winner_lookup),
    .winner_hit        (winner_hit),
    .winner_thread     (winner_thread),
    .winner_comp       (winner_comp),
    .winner_set        (winner_set),
    .winner_tag        (winner_tag),
    .winner_way        (winner_way),
    .winner_useful     (winner_useful),
    .winner_tset       (winner_tset),
    .winner_tway       (winner_tway),
    .ways_valid        (ways_valid),
    .ways_thread       (ways_thread),
    .ways_serial       (ways_serial),
    .ways_record       (ways_record),
    .event_sig_hits    (event_sig_hits)
  );

  ipf_target_table u_target_table (
    .clk                  (clk),
    .rst                  (rst_target_table),
    .scan_en              (scan_en),
    .ctx                  (cfg_context),
    .target_write         (target_write),
    .target_write_all     (target_write_all),
    .target_write_new     (target_write_new),
    .target_write_set     (target_write_set),
    .target_write_way     (target_write_way),
    .target_write_data    (target_write_data),
    .select_hit           (select_hit),
    .select_tset          (select_tset),
    .select_tway          (select_tway),
    .search_launch        (search_launch),
    .search_set           (search_set),
    .search_ltag          (search_ltag),
    .epoch                (epoch),
    .winner_lookup        (winner_lookup),
    .winner_hit           (winner_hit),
    .winner_thread        (winner_thread),
    .winner_comp          (winner_comp),
    .winner_set           (winner_set),
    .winner_tag           (winner_tag),
    .winner_way           (winner_way),
    .winner_useful        (winner_useful),
    .winner_tset          (winner_tset),
    .winner_tway          (winner_tway),
    .forward_target_valid (forward_target_valid),
    .forward_target_set   (forward_target_set),
    .forward_target_way   (forward_target_way),
    .forward_target_word  (forward_target_word),
    .stale_sig_valid0     (stale_sig_valid0),
    .stale_sig_comp0      (stale_sig_comp0),
    .stale_sig_set0       (stale_sig_set0),
    .stale_sig_way0       (stale_sig_way0),
    .stale_sig_valid1     (stale_sig_valid1),
    .stale_sig_comp1      (stale_sig_comp1),
    .stale_sig_set1       (stale_sig_set1),
    .stale_sig_way1       (stale_sig_way1),
    .lk_valid             (lk_valid),
    .lk_thread            (lk_thread),
    .lk_line              (lk_line),
    .lk_vector            (lk_vector),
    .lk_sig_comp          (lk_sig_comp),
    .lk_sig_set           (lk_sig_set),
    .lk_sig_tag           (lk_sig_tag),
    .lk_sig_way           (lk_sig_way),
    .lk_sig_useful        (lk_sig_useful),
    .lk_tgt_set           (lk_tgt_set),
    .lk_tgt_way           (lk_tgt_way),
    .lk_sig_stale         (lk_sig_stale),
    .lk_tgt_stale         (lk_tgt_stale),
    .found_valid          (found_valid),
    .found_hit            (found_hit),
    .found_way            (found_way),
    .found_context        (found_context),
    .found_vector         (found_vector),
    .event_target_hits    (event_target_hits)
  );

  // ==========================================================================
  // Commit side
  // ==========================================================================

  wire [THREADS-1:0]    exp_valid;
  wire [THREADS*42-1:0] exp_line;
  wire [THREADS*16-1:0] exp_vector;
  wire [THREADS-1:0]    exp_free;

  wire [THREADS-1:0]    tk_uu_valid;
  wire [THREADS*2-1:0]  tk_uu_comp;
  wire [THREADS*8-1:0]  tk_uu_set;
  wire [THREADS*3-1:0]  tk_uu_way;
  wire [THREADS*32-1:0] tk_uu_word;
  wire [THREADS-1:0]    tk_uu_stale;
  wire [THREADS-1:0]    uu_grant;

  wire [THREADS-1:0]    thread_wb_valid;
  wire [THREADS*2-1:0]  thread_wb_thread;
  wire [THREADS*7-1:0]  thread_wb_tgt_set;
  wire [THREADS*4-1:0]  thread_wb_tgt_way;
  wire [THREADS*42-1:0] thread_wb_line;
  wire [THREADS*16-1:0] thread_wb_vector;

  wire [THREADS-1:0]    event_repeat;
  wire [THREADS-1:0]    event_expansion_drop;
  wire [THREADS-1:0]    event_used;
  wire [THREADS-1:0]    event_aged_unused;
  wire [THREADS-1:0]    event_update_drop;

  wire                  age_tick;

  generate
    for (thread = 0; thread < 4; thread = thread + 1) begin : g_commit
      if (thread < THREADS) begin : g_active
        wire [6:0] tk_tgt_set;
        wire [3:0] tk_tgt_way;
        wire       tk_tgt_stale;

        ipf_tracker #(
          .THREAD (thread)
        ) u_tracker (
          .clk                  (clk),
          .rst                  (rst_tracker[thread]),
          .scan_en              (scan_en),
          .cfg_track_age        (cfg_track_age),
          .age_tick             (age_tick),
          .lk_valid             (lk_valid),
          .lk_thread            (lk_thread),
          .lk_line              (lk_line),
          .lk_vector            (lk_vector),
          .lk_sig_comp          (lk_sig_comp),
          .lk_sig_set           (lk_sig_set),
          .lk_sig_tag           (lk_sig_tag),
          .lk_sig_way           (lk_sig_way),
          .lk_sig_useful        (lk_sig_useful),
          .lk_tgt_set           (lk_tgt_set),
          .lk_tgt_way           (lk_tgt_way),
          .lk_sig_stale         (lk_sig_stale),
          .lk_tgt_stale         (lk_tgt_stale),
          .exp_free             (exp_free[thread]),
          .exp_valid            (exp_valid[thread]),
          .exp_line             (exp_line[thread*42 +: 42]),
          .exp_vector           (exp_vector[thread*16 +: 16]),
          .cm_valid             (cm_valid),
          .cm_thread            (cm_thread),
          .cm_kind              (cm_kind),
          .cm_target            (cm_target),
          .train_sets           (train_sets[thread*32 +: 32]),
          .train_tags           (train_tags[thread*72 +: 72]),
          .tk_match             (tk_match[thread]),
          .tk_lengthen          (tk_lengthen[thread*3 +: 3]),
          .tk_tgt_set           (tk_tgt_set),
          .tk_tgt_way           (tk_tgt_way),
          .tk_tgt_stale         (tk_tgt_stale),
          .ws_sig_valid         (ws_sig_valid),
          .ws_sig_comp          (ws_sig_comp),
          .ws_sig_set           (ws_sig_set),
          .ws_sig_way           (ws_sig_way),
          .ws_tgt_new           (ws_tgt_new),
          .ws_tgt_set           (ws_tgt_set),
          .ws_tgt_way           (ws_tgt_way),
          .uu_valid             (tk_uu_valid[thread]),
          .uu_comp              (tk_uu_comp[thread*2 +: 2]),
          .uu_set               (tk_uu_set[thread*8 +: 8]),
          .uu_way               (tk_uu_way[thread*3 +: 3]),
          .uu_word              (tk_uu_word[thread*32 +: 32]),
          .uu_stale             (tk_uu_stale[thread]),
          .uu_grant             (uu_grant[thread]),
          .event_repeat         (event_repeat[thread]),
          .event_expansion_drop (event_expansion_drop[thread]),
          .event_used           (event_used[thread]),
          .event_aged_unused    (event_aged_unused[thread]),
          .event_update_drop    (event_update_drop[thread])
        );

        ipf_call_stack #(
          .THREAD (thread)
        ) u_call_stack (
          .clk           (clk),
          .rst           (rst_call_stack[thread]),
          .scan_en       (scan_en),
          .cm_valid      (cm_valid),
          .cm_thread     (cm_thread),
          .cm_kind       (cm_kind),
          .cm_target     (cm_target),
          .tk_match      (tk_match[thread]),
          .tk_tgt_set    (tk_tgt_set),
          .tk_tgt_way    (tk_tgt_way),
          .tk_tgt_stale  (tk_tgt_stale),
          .ws_tgt_new    (ws_tgt_new),
          .ws_tgt_set    (ws_tgt_set),
          .ws_tgt_way    (ws_tgt_way),
          .ws_link_valid (ws_link_valid),
          .ws_thread     (ws_thread),
          .ws_link       (ws_link),
          .ws_tgt_ltag   (ws_tgt_ltag),
          .st_link       (st_link[thread*8 +: 8]),
          .wb_valid      (thread_wb_valid[thread]),
          .wb_thread     (thread_wb_thread[thread*2 +: 2]),
          .wb_tgt_set    (thread_wb_tgt_set[thread*7 +: 7]),
          .wb_tgt_way    (thread_wb_tgt_way[thread*4 +: 4]),
          .wb_line       (thread_wb_line[thread*42 +: 42]),
          .wb_vector     (thread_wb_vector[thread*16 +: 16])
        );
      end else begin : g_idle
        assign tk_match[thread]           = 1'b0;
        assign tk_lengthen[thread*3 +: 3] = 3'b000;
        assign st_link[thread*8 +: 8]     = 8'h00;
      end
    end
  endgenerate

  // One return a cycle, so at most one stack asks for a write-back
  reg [1:0]  wb_thread_or;
  reg [6:0]  wb_tgt_set_or;
  reg [3:0]  wb_tgt_way_or;
  reg [41:0] wb_line_or;
  reg [15:0] wb_vector_or;
  integer    index;

  always @(*) begin
    wb_thread_or  = 2'b00;
    wb_tgt_set_or = 7'h00;
    wb_tgt_way_or = 4'h0;
    wb_line_or    = 42'h0;
    wb_vector_or  = 16'h0;
    for (index = 0; index < THREADS; index = index + 1) begin
      wb_thread_or  = wb_thread_or  | thread_wb_thread[index*2 +: 2];
      wb_tgt_set_or = wb_tgt_set_or | thread_wb_tgt_set[index*7 +: 7];
      wb_tgt_way_or = wb_tgt_way_or | thread_wb_tgt_way[index*4 +: 4];
      wb_line_or    = wb_line_or    | thread_wb_line[index*42 +: 42];
      wb_vector_or  = wb_vector_or  | thread_wb_vector[index*16 +: 16];
    end
  end

  assign wb_valid   = |thread_wb_valid;
  assign wb_thread  = wb_thread_or;
  assign wb_tgt_set = wb_tgt_set_or;
  assign wb_tgt_way = wb_tgt_way_or;
  assign wb_line    = wb_line_or;
  assign wb_vector  = wb_vector_or;

  wire [2:0] count_repeats;
  wire [2:0] count_expansion_drops;
  wire [2:0] count_used;
  wire [2:0] count_aged_unused;
  wire [2:0] count_update_drops;

  ipf_tracker_shared #(
    .THREADS (THREADS)
  ) u_tracker_shared (
    .clk                   (clk),
    .rst                   (rst_tracker_shared),
    .age_tick              (age_tick),
    .tk_uu_valid           (tk_uu_valid),
    .tk_uu_comp            (tk_uu_comp),
    .tk_uu_set             (tk_uu_set),
    .tk_uu_way             (tk_uu_way),
    .tk_uu_word            (tk_uu_word),
    .tk_uu_stale           (tk_uu_stale),
    .uu_grant              (uu_grant),
    .uu_valid              (uu_valid),
    .uu_comp               (uu_comp),
    .uu_set                (uu_set),
    .uu_way                (uu_way),
    .uu_word               (uu_word),
    .uu_stale              (uu_stale),
    .event_repeat          (event_repeat),
    .event_expansion_drop  (event_expansion_drop),
    .event_used            (event_used),
    .event_aged_unused     (event_aged_unused),
    .event_update_drop     (event_update_drop),
    .count_repeats         (count_repeats),
    .count_expansion_drops (count_expansion_drops),
    .count_used            (count_used),
    .count_aged_unused     (count_aged_unused),
    .count_update_drops    (count_update_drops)
  );

  // ==========================================================================
  // Issue
  // ==========================================================================

  wire [1:0]  fq_valid;
  wire [3:0]  fq_thread;
  wire [83:0] fq_line;
  wire [1:0]  fq_take;
  wire [1:0]  event_call_requests;
  wire [1:0]  event_fdp_requests;

  ipf_fdp_queue u_fdp_queue (
    .clk            (clk),
    .rst            (rst_fdp_queue),
    .scan_en        (scan_en),
    .fdp_req_valid  (fdp_req_valid),
    .fdp_req_ready  (fdp_req_ready),
    .fdp_req_thread (fdp_req_thread),
    .fdp_req_line   (fdp_req_line),
    .fq_valid       (fq_valid),
    .fq_thread      (fq_thread),
    .fq_line        (fq_line),
    .fq_take        (fq_take)
  );

  ipf_issue #(
    .THREADS (THREADS)
  ) u_issue (
    .clk                 (clk),
    .rst                 (rst_issue),
    .scan_en             (scan_en),
    .issue_off           (cfg_issue_off),
    .exp_valid           (exp_valid),
    .exp_line            (exp_line),
    .exp_vector          (exp_vector),
    .exp_free            (exp_free),
    .fq_valid            (fq_valid),
    .fq_thread           (fq_thread),
    .fq_line             (fq_line),
    .fq_take             (fq_take),
    .l1i_req0_valid      (l1i_req0_valid),
    .l1i_req0_ready      (l1i_req0_ready),
    .l1i_req0_thread     (l1i_req0_thread),
    .l1i_req0_line       (l1i_req0_line),
    .l1i_req0_source     (l1i_req0_source),
    .l1i_req1_valid      (l1i_req1_valid),
    .l1i_req1_ready      (l1i_req1_ready),
    .l1i_req1_thread     (l1i_req1_thread),
    .l1i_req1_line       (l1i_req1_line),
    .l1i_req1_source     (l1i_req1_source),
    .event_call_requests (event_call_requests),
    .event_fdp_requests  (event_fdp_requests)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  wire [2:0] count_repairs = {2'b00, event_repair[0]} + {2'b00, event_repair[1]} + {2'b00, event_repair[2]} + {2'b00, event_repair[3]};
  wire [2:0] count_queue_drops = {1'b0, event_train_drops_queue} + count_update_drops;

  wire [47:0] increment = {
    {1'b0, event_fdp_requests},
    {1'b0, event_call_requests},
    {2'b00, event_lengthened},
    count_repairs,
    count_aged_unused,
    count_used,
    {2'b00, event_writes},
    {2'b00, event_train_drops_ways},
    count_queue_drops,
    {2'b00, event_trainings},
    count_expansion_drops,
    count_repeats,
    {2'b00, event_target_hits},
    {2'b00, event_sig_hits},
    {1'b0, event_lookup_drops},
    {2'b00, event_lookups}
  };

  ipf_counters u_counters (
    .clk            (clk),
    .rst            (rst_counters),
    .scan_en        (scan_en),
    .increment      (increment),
    .counter_values (counter_values)
  );

endmodule
