# ============================================================================
# issue_off_bench.patch : directed test of CTRL.ISSUE_OFF
# ============================================================================
diff --git a/tb/marjoram_ipf_tb.sv b/tb/marjoram_ipf_tb.sv
--- a/tb/marjoram_ipf_tb.sv
+++ b/tb/marjoram_ipf_tb.sv
@@ -63,6 +63,12 @@
     int        slot;
   } seen_t;
 
+  typedef struct {
+    bit        valid;
+    bit        ready;
+    bit [1:0]  source;
+  } slot_state_t;
+
   // ==========================================================================
   // Design under test
   // ==========================================================================
@@ -234,6 +240,13 @@
   bit          log_requests          = 0;
   longint      both_slots_log [$];
 
+  // ISSUE_OFF bookkeeping
+  longint      write_edge            = 0;
+  bit          calls_held            = 0;
+  bit          record_slots          = 0;
+  slot_state_t slot_log [longint];
+  int          traffic_position [4]  = '{default: 0};
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -307,17 +320,23 @@
   endfunction
 
   // Exact mode: an observed call-target request must be the next request of
-  // one of the model's open expansions of its thread
+  // one of the model's open expansions of its thread. An expansion loads its
+  // requests in order, but while the L1I stalls a slot the other slot can
+  // send later ones first, so a request may then pass up to three earlier
+  // ones (the other output register and both skid entries).
   function automatic void match_expected(bit [1:0] thread, bit [41:0] line, bit [1:0] source);
-    for (int i = 0; i < model.expected.size(); i++) begin
-      if (model.expected[i][0].thread == thread && model.expected[i][0].line == line
-          && model.expected[i][0].source == source) begin
-        void'(model.expected[i].pop_front());
-        if (model.expected[i].size() == 0) begin
-          model.expected.delete(i);
-          model.expected_time.delete(i);
+    int window = (l1i_ready_rate < 100) ? 4 : 1;
+    for (int k = 0; k < window; k++) begin
+      for (int i = 0; i < model.expected.size(); i++) begin
+        if (k < model.expected[i].size() && model.expected[i][k].thread == thread
+            && model.expected[i][k].line == line && model.expected[i][k].source == source) begin
+          model.expected[i].delete(k);
+          if (model.expected[i].size() == 0) begin
+            model.expected.delete(i);
+            model.expected_time.delete(i);
+          end
+          return;
         end
-        return;
       end
     end
     error($sformatf("unexpected call-target request: %s", request_text(thread, line, source)));
@@ -377,7 +396,10 @@
         for (int k = 1; k <= 16; k++) begin
           if (source1_line.exists({thread, line - 42'(k)})) found = 1;
         end
-        if (!found) begin
+
+        // While the L1I stalls a slot the target line can still wait in the
+        // other one. In exact mode the model's expansion then checks the line.
+        if (!found && !(exact && l1i_ready_rate < 100)) begin
           error($sformatf("function-body request not 1 to 16 lines after a call target of its thread: %s",
                           request_text(thread, line, source)));
         end
@@ -626,6 +648,7 @@
       data_now     = s_axi_wvalid && s_axi_wready === 1'b1;
       response_now = s_axi_bready && s_axi_bvalid === 1'b1;
       if (address_now && data_now) address_step = wait_cycles;
+      if ((address_now && (data_now || data_done)) || (data_now && address_done)) write_edge = cycle;
       if (response_now) begin
         if (!address_done || !data_done) error($sformatf("write %h: BVALID before address and data were taken", address));
         if (address_step != 1 || wait_cycles != 2) begin
@@ -710,10 +733,7 @@
     bit [1:0] response;
     axi_write(address, data, 4'hF, response);
     if (response !== OKAY) error($sformatf("write %h = %h: response %0d, expected OKAY", address, data, response));
-    if (address == ADDR_CTRL) begin
-      model.enable        = data[0];
-      model.thread_enable = data[7:4];
-    end
+    if (address == ADDR_CTRL) model.write_ctrl(data, 4'hF, write_edge);
     if (address == ADDR_USEFUL_INIT) model.useful_init = data[1:0];
     if (address == ADDR_TRACK_AGE) model.track_age = data[7:0];
     if (address >= ADDR_CTX0 && address <= ADDR_CTX0 + 12) begin
@@ -803,9 +823,10 @@
     return call;
   endfunction
 
-  // Open expansions must all have been requested within the given cycles
+  // Open expansions must all have been requested within the given cycles.
+  // Those held by CTRL.ISSUE_OFF wait for as long as the bit is set.
   function automatic void check_drained(longint age);
-    if (!exact) return;
+    if (!exact || model.issue_off) return;
     for (int i = 0; i < model.expected.size(); i++) begin
       if (cycle - model.expected_time[i] > age) begin
         error($sformatf("call-target request missing: lookup at cycle %0d expected %s (%0d requests left)",
@@ -976,8 +997,8 @@
     for (int n = 0; n < 16; n++) expect_register(ADDR_COUNTERS + 12'(4 * n), 32'h0, "counter after reset");
 
     // Read and write, unused bits read as zero
-    write_register(ADDR_CTRL, 32'hFFFFFFFF);
-    expect_register(ADDR_CTRL, 32'h000000F1, "CTRL after writing all ones");
+    write_register(ADDR_CTRL, 32'hFFFFFFFD);
+    expect_register(ADDR_CTRL, 32'h000000F1, "CTRL after writing ones except ISSUE_OFF");
     write_register(ADDR_CTRL, 32'h00000000);
     expect_register(ADDR_CTRL, 32'h00000000, "CTRL after writing zero");
     write_register(ADDR_CTRL, 32'h000000A1);
@@ -2733,6 +2754,404 @@
   endtask
 
   // ==========================================================================
+  // Test: CTRL.ISSUE_OFF in mid-traffic
+  // ==========================================================================
+
+  // Slot outputs and readiness of every cycle, sampled after the bench has
+  // driven ready
+  initial begin : slot_monitor
+    slot_state_t state;
+    forever begin
+      @(negedge clk);
+      #2ps;
+      if (record_slots) begin
+        state.valid  = (l1i_req0_valid === 1'b1);
+        state.ready  = l1i_req0_ready;
+        state.source = l1i_req0_source;
+        slot_log[2 * cycle] = state;
+        state.valid  = (l1i_req1_valid === 1'b1);
+        state.ready  = l1i_req1_ready;
+        state.source = l1i_req1_source;
+        slot_log[2 * cycle + 1] = state;
+      end
+    end
+  end
+
+  function automatic slot_state_t slot_at(longint at, int slot);
+    slot_state_t state;
+    state.valid  = 0;
+    state.ready  = 0;
+    state.source = 0;
+    if (slot_log.exists(2 * at + slot)) state = slot_log[2 * at + slot];
+    return state;
+  endfunction
+
+  // Transfers in cycles first to last, of source 1 or 2 (calls) or of source 0
+  function automatic int transfers(longint first, longint last, bit calls, int thread = -1);
+    int count = 0;
+    foreach (seen_log[i]) begin
+      if (seen_log[i].cycle < first || seen_log[i].cycle > last) continue;
+      if ((seen_log[i].source != 2'd0) != calls) continue;
+      if (thread >= 0 && seen_log[i].thread != thread) continue;
+      count++;
+    end
+    return count;
+  endfunction
+
+  // After the edge that sets the bit, which ends cycle set_at, a slot still
+  // sends what its registers held at that edge: the output register's
+  // request, and a skid entry only when the L1I was holding the output at
+  // the edge. These are the slot's first and second transfers after it.
+  function automatic bit held_request(longint set_at, int slot, int position);
+    slot_state_t at_edge = slot_at(set_at, slot);
+    slot_state_t after   = slot_at(set_at + 1, slot);
+    if (position == 0) return after.valid;
+    if (position == 1) return after.valid && at_edge.valid && !at_edge.ready;
+    return 0;
+  endfunction
+
+  // Whether a slot may still hold a call request loaded before the bit acted
+  function automatic bit held_pending(longint set_at);
+    for (int slot = 0; slot < 2; slot++) begin
+      slot_state_t current = slot_at(cycle, slot);
+      int          sent    = 0;
+      foreach (seen_log[i]) begin
+        if (seen_log[i].slot == slot && seen_log[i].cycle > set_at && seen_log[i].cycle < cycle) sent++;
+      end
+      if (sent == 0 && held_request(set_at, slot, 1)) return 1;
+      if (held_request(set_at, slot, sent) && current.valid && current.source != 2'd0) return 1;
+    end
+    return 0;
+  endfunction
+
+  // Lookups stay clear of the cycles before the held requests are taken,
+  // because the model counts a thread's expansions by the lines they still
+  // have to send
+  task automatic wait_held(longint set_at);
+    int waited = 0;
+    do begin
+      tick(1);
+      #3ps;
+      waited++;
+    end while (held_pending(set_at) && waited < 200);
+    if (waited >= 200) error("requests held at the ISSUE_OFF edge not taken within 200 cycles");
+  endtask
+
+  task automatic wait_expansions(string what);
+    int waited = 0;
+    while (model.expected.size() > 0 && waited < 800) begin
+      tick(1);
+      waited++;
+    end
+    if (model.expected.size() > 0) begin
+      error($sformatf("%s: %0d expansions still open after %0d cycles", what, model.expected.size(), waited));
+      check_drained(0);
+    end
+  endtask
+
+  // No request of source 1 or 2 is transferred in cycles set_at + 1 to last
+  // unless the slot held it at the setting edge
+  task automatic check_held_only(longint set_at, longint last, string what);
+    int position [2];
+    int held     [2];
+    int fdp      [2];
+    int late = 0;
+    for (int slot = 0; slot < 2; slot++) begin
+      position[slot] = 0;
+      held[slot]     = 0;
+      fdp[slot]      = 0;
+    end
+    foreach (seen_log[i]) begin
+      int slot = seen_log[i].slot;
+      if (seen_log[i].cycle <= set_at || seen_log[i].cycle > last) continue;
+      if (seen_log[i].source == 2'd0) begin
+        fdp[slot]++;
+      end else if (held_request(set_at, slot, position[slot])) begin
+        held[slot]++;
+      end else begin
+        late++;
+        error($sformatf("%s: slot %0d sent %s in cycle %0d, %0d cycles after the ISSUE_OFF edge, not held at it",
+                        what, slot, request_text(seen_log[i].thread, seen_log[i].line, seen_log[i].source),
+                        seen_log[i].cycle, seen_log[i].cycle - set_at));
+      end
+      position[slot]++;
+    end
+    $display("note: %s: ISSUE_OFF from cycle %0d to %0d, held requests %0d and %0d, fetch-directed %0d and %0d, late %0d",
+             what, set_at + 1, last, held[0], held[1], fdp[0], fdp[1], late);
+    if (fdp[0] + fdp[1] == 0 && fdp_rate > 0) error($sformatf("%s: no fetch-directed request while ISSUE_OFF was set", what));
+  endtask
+
+  // A CTRL write and its read-back
+  task automatic write_ctrl(bit [31:0] data, bit [3:0] strobe, output longint at);
+    bit [1:0] response;
+    axi_write(ADDR_CTRL, data, strobe, response);
+    at = write_edge;
+    if (response !== OKAY) error($sformatf("write CTRL = %h: response %0d, expected OKAY", data, response));
+    model.write_ctrl(data, strobe, at);
+    expect_register(ADDR_CTRL, model.ctrl_value(), $sformatf("CTRL after writing %h with strobes %b", data, strobe));
+  endtask
+
+  function automatic bit expansion_running(int remaining);
+    foreach (model.expected[i]) begin
+      if (model.expected[i].size() >= remaining && model.expected[i][0].source == 2'd2) return 1;
+    end
+    return 0;
+  endfunction
+
+  // The bit is set while an expansion is half sent. New calls wait from the
+  // write until the requests held at its edge are taken.
+  task automatic set_issue_off(bit [3:0] strobe, output longint set_at);
+    int waited = 0;
+    while (!expansion_running(4) && waited < 2000) begin
+      tick(1);
+      waited++;
+    end
+    if (waited >= 2000) error("bench: no expansion in progress to set ISSUE_OFF against");
+    calls_held = 1;
+    write_ctrl(32'h000000F3, strobe, set_at);
+    wait_held(set_at);
+    calls_held = 0;
+  endtask
+
+  task automatic issue_traffic(int t, int count);
+    for (int i = 0; i < count; i++) begin
+      call_t call = program_of[t][traffic_position[t] % program_of[t].size()];
+      traffic_position[t]++;
+      while (calls_held) tick(1);
+      invoke(t, call, 12);
+    end
+  endtask
+
+  task automatic read_counters(output bit [31:0] value [16]);
+    for (int n = 0; n < 16; n++) read_counter(n, value[n]);
+  endtask
+
+  task automatic axi_reset_pulse();
+    axi_step();
+    axi_rst_n = 0;
+    wait (axi_in_reset);
+    repeat (3) axi_step();
+    axi_rst_n = 1;
+    wait (!axi_in_reset);
+  endtask
+
+  task automatic test_issue_off();
+    call_t     trained   [2][$];
+    call_t     fresh     [2][$];
+    call_t     long_loop [2][$];
+    bit [31:0] earlier   [16];
+    bit [31:0] later     [16];
+    bit [31:0] value;
+    bit [31:0] drops;
+    longint    set_at;
+    longint    clear_at;
+    longint    requested [2];
+    int        waited;
+    int        rising [6] = '{LOOKUPS, TARGET_HITS, TRAININGS, WRITES, EXPANSION_DROPS, FDP_REQUESTS};
+    write_register(ADDR_TRACK_AGE, 32'hFF);
+    set_exact(1);
+    record_slots = 1;
+
+    // Read-back and byte lanes
+    expect_register(ADDR_CTRL, 32'h000000F1, "reset value of CTRL");
+    write_ctrl(32'hFFFFFFFF, 4'b0001, set_at);
+    write_ctrl(32'h000000F1, 4'hF, clear_at);
+    write_ctrl(32'h000000F3, 4'b1110, set_at);
+
+    // Trained targets and line vectors on threads 0 and 1
+    for (int t = 0; t < 2; t++) begin
+      for (int j = 0; j < 20; j++) trained[t].push_back(make_call(t, j, 171 + t, 8));
+      for (int j = 0; j < 4; j++) fresh[t].push_back(make_call(t, 40 + j, 171 + t, 8));
+      for (int j = 0; j < 4; j++) begin
+        call_t call = make_call(t, 60 + j, 171 + t, 0);
+        call.body = 16'hFFFF;
+        long_loop[t].push_back(call);
+      end
+      program_of[t] = trained[t];
+    end
+    fdp_rate = 30;
+    run_interleaved(4'b0011, 2, 12);
+    check_counters("after training");
+    requested[0] = source1_by_thread[0];
+    requested[1] = source1_by_thread[1];
+    if (requested[0] == 0 || requested[1] == 0) error("no call-target requests on both threads after training");
+
+    // Mixed traffic with the L1I ready at random, the bit set mid-expansion
+    fdp_rate       = 40;
+    l1i_ready_rate = 60;
+    fork
+      issue_traffic(0, 16);
+      issue_traffic(1, 16);
+      begin
+        tick(150);
+        set_issue_off(4'b0001, set_at);
+      end
+    join
+    check_counters("with ISSUE_OFF set");
+
+    // The tables train while nothing is prefetched
+    read_counters(earlier);
+    for (int t = 0; t < 2; t++) begin
+      program_of[t]       = fresh[t];
+      traffic_position[t] = 0;
+    end
+    fork
+      issue_traffic(0, 12);
+      issue_traffic(1, 12);
+    join
+    tick(40);
+    read_counters(later);
+    foreach (rising[i]) begin
+      if (later[rising[i]] <= earlier[rising[i]]) begin
+        error($sformatf("counter %0d stayed at %0d while ISSUE_OFF was set", rising[i], later[rising[i]]));
+      end
+    end
+    if (later[CALL_REQUESTS] != earlier[CALL_REQUESTS]) begin
+      error($sformatf("CALL_REQUESTS rose from %0d to %0d while ISSUE_OFF was set", earlier[CALL_REQUESTS], later[CALL_REQUESTS]));
+    end
+
+    // Cleared in mid-traffic. Calls pause around the edge, so that every
+    // lookup meets expansions that are either all held or all running.
+    for (int t = 0; t < 2; t++) begin
+      program_of[t] = trained[t];
+      requested[t]  = source1_by_thread[t];
+    end
+    fork
+      issue_traffic(0, 12);
+      issue_traffic(1, 12);
+      begin
+        tick(120);
+        calls_held = 1;
+        tick(30);
+        write_ctrl(32'h000000F1, 4'b0001, clear_at);
+        wait_expansions("after ISSUE_OFF was cleared");
+        calls_held = 0;
+      end
+    join
+    check_held_only(set_at, clear_at + 1, "mixed traffic");
+    for (int t = 0; t < 2; t++) begin
+      if (transfers(clear_at + 2, cycle, 1, t) == 0) error($sformatf("thread %0d: no call request after ISSUE_OFF was cleared", t));
+      if (source1_by_thread[t] == requested[t]) error($sformatf("thread %0d: no call-target request after ISSUE_OFF was cleared", t));
+    end
+    check_counters("after ISSUE_OFF was cleared");
+    read_counter(CALL_REQUESTS, value);
+    if (value <= later[CALL_REQUESTS]) error("CALL_REQUESTS did not rise after ISSUE_OFF was cleared");
+
+    // Targets trained while the bit was set are prefetched after it
+    for (int t = 0; t < 2; t++) begin
+      program_of[t]       = fresh[t];
+      traffic_position[t] = 0;
+    end
+    fork
+      issue_traffic(0, 4);
+      issue_traffic(1, 4);
+    join
+    for (int t = 0; t < 2; t++) begin
+      int count = 0;
+      foreach (fresh[t][j]) count += source1_of(t, fresh[t][j].line, clear_at + 2);
+      if (count == 0) error($sformatf("thread %0d: no target trained while ISSUE_OFF was set was requested after it", t));
+    end
+    check_counters("after the targets trained with ISSUE_OFF set");
+
+    // First and last cycle with the L1I always ready and no fetch-directed
+    // traffic. In a trained loop every call hits, and its target has all 16
+    // lines, so two expansions fill both slots at the setting edge.
+    for (int t = 0; t < 2; t++) program_of[t] = long_loop[t];
+    run_interleaved(4'b0011, 3, 12);
+    fdp_rate       = 0;
+    l1i_ready_rate = 100;
+    tick(40);
+    flush_trackers();
+    for (int t = 0; t < 2; t++) begin
+      requested[t] = source1_by_thread[t];
+      predict(t, long_loop[t][0].pc, target_of(long_loop[t][0]));
+    end
+    waited = 0;
+    while ((source1_by_thread[0] == requested[0] || source1_by_thread[1] == requested[1]) && waited < 100) begin
+      tick(1);
+      waited++;
+    end
+    if (waited >= 100) error("bench: the long expansions did not start");
+    write_ctrl(32'h000000F3, 4'hF, set_at);
+    wait_held(set_at);
+    if (transfers(set_at, set_at, 1) != 2) begin
+      error($sformatf("bench: %0d call requests in the cycle that ends at the ISSUE_OFF edge, expected both slots",
+                      transfers(set_at, set_at, 1)));
+    end
+    if (transfers(set_at + 1, set_at + 1, 1) != 2) begin
+      error($sformatf("%0d call requests in the cycle after the ISSUE_OFF edge, expected the 2 loaded at it",
+                      transfers(set_at + 1, set_at + 1, 1)));
+    end
+
+    // A second target of each thread waits in the free expansion, and a
+    // third finds both busy
+    read_counter(EXPANSION_DROPS, drops);
+    for (int j = 1; j < 3; j++) begin
+      for (int t = 0; t < 2; t++) predict(t, long_loop[t][j].pc, target_of(long_loop[t][j]));
+      tick(30);
+    end
+    read_counter(EXPANSION_DROPS, value);
+    if (value - drops != 2) error($sformatf("EXPANSION_DROPS rose by %0d with two held expansions a thread, expected 2", value - drops));
+    write_ctrl(32'h000000F1, 4'hF, clear_at);
+    wait_expansions("after the held long expansions");
+    check_held_only(set_at, clear_at + 1, "L1I always ready");
+    if (transfers(clear_at + 2, clear_at + 2, 1) != 2) begin
+      error($sformatf("%0d call requests two cycles after the clearing edge, expected 2 from the held expansions",
+                      transfers(clear_at + 2, clear_at + 2, 1)));
+    end
+    for (int t = 0; t < 2; t++) begin
+      for (int j = 0; j < 3; j++) commit_body(t, long_loop[t][j], 8);
+    end
+    check_counters("after the held long expansions");
+
+    // Set again, then cleared by an axi_clk reset alone. The trackers are
+    // emptied first, because the reset brings TRACK_AGE back to 0x40.
+    fdp_rate       = 40;
+    l1i_ready_rate = 60;
+    for (int t = 0; t < 2; t++) begin
+      program_of[t] = trained[t];
+      requested[t]  = source1_by_thread[t];
+    end
+    read_counter(CALL_REQUESTS, earlier[CALL_REQUESTS]);
+    fork
+      issue_traffic(0, 10);
+      issue_traffic(1, 10);
+      begin
+        tick(100);
+        set_issue_off(4'hF, set_at);
+        tick(150);
+        calls_held = 1;
+        tick(80);
+        flush_trackers();
+        axi_reset_pulse();
+        expect_register(ADDR_CTRL, 32'h000000F1, "CTRL in the first cycle after the axi_clk reset");
+        expect_register(ADDR_TRACK_AGE, 32'h00000040, "TRACK_AGE after the axi_clk reset");
+        write_register(ADDR_TRACK_AGE, 32'hFF);
+        wait_expansions("after the axi_clk reset");
+        calls_held = 0;
+      end
+    join
+    check_held_only(set_at, axi_reset_start, "axi_clk reset");
+    for (int t = 0; t < 2; t++) begin
+      if (transfers(axi_reset_start + 1, cycle, 1, t) == 0) error($sformatf("thread %0d: no call request after the axi_clk reset", t));
+      if (source1_by_thread[t] == requested[t]) error($sformatf("thread %0d: no call-target request after the axi_clk reset", t));
+    end
+
+    // New lookups prefetch again
+    for (int t = 0; t < 2; t++) requested[t] = source1_by_thread[t];
+    fork
+      issue_traffic(0, 6);
+      issue_traffic(1, 6);
+    join
+    for (int t = 0; t < 2; t++) begin
+      if (source1_by_thread[t] == requested[t]) error($sformatf("thread %0d: no call-target request from lookups after the axi_clk reset", t));
+    end
+    check_counters("after the axi_clk reset");
+    read_counter(CALL_REQUESTS, value);
+    if (value <= earlier[CALL_REQUESTS]) error("CALL_REQUESTS did not rise after the axi_clk reset");
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2777,11 +3196,26 @@
       "pipeline":  test_pipeline();
       "corners":   test_corners();
       "alias":     test_alias();
+      "issue_off": test_issue_off();
       default:     error($sformatf("unknown test %s", test_name));
     endcase
     tick(100);
     check_drained(0);
     if (exact && model.expected.size() != 0) error("call-target requests missing at the end");
+
+    // A second test after both resets, which keeps the bench within its
+    // twelve runs
+    if ($value$plusargs("then=%s", test_name)) begin
+      power_on();
+      $display("test %s seed %0d", test_name, seed);
+      case (test_name)
+        "issue_off": test_issue_off();
+        default:     error($sformatf("unknown test %s", test_name));
+      endcase
+      tick(100);
+      check_drained(0);
+      if (exact && model.expected.size() != 0) error("call-target requests missing at the end");
+    end
     finish_test();
   end
 
