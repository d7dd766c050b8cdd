# ============================================================================
# push_serial_bench.patch : alias run and both random seeds in one run
# ============================================================================
diff --git a/tb/marjoram_ipf_tb.sv b/tb/marjoram_ipf_tb.sv
index b92240b..3e02cc1 100644
--- a/tb/marjoram_ipf_tb.sv
+++ b/tb/marjoram_ipf_tb.sv
@@ -2079,6 +2079,211 @@ module marjoram_ipf_tb;
     check_counters("after write-backs beside lookups");
   endtask
 
+  // ==========================================================================
+  // Test: a late training and a newer stack entry with its link
+  // ==========================================================================
+
+  // Thread 1 predicts its trained loop once a cycle under a context that owns
+  // none of its targets. Every lookup then hits a signature and takes the
+  // target access of its slot, so no training gets a target search until the
+  // stream stops.
+  bit busy_lookups = 0;
+  int busy_position = 0;
+
+  task automatic busy_stream();
+    while (busy_lookups) begin
+      call_t call = program_of[1][busy_position % program_of[1].size()];
+      predict(1, call.pc, target_of(call));
+      busy_position++;
+      tick(1);
+    end
+  endtask
+
+  task automatic read_writes_when(output bit [31:0] value, output longint taken);
+    bit [1:0] response;
+    axi_read_timed(ADDR_COUNTERS + 4 * WRITES, value, response, taken);
+    if (response !== OKAY) error($sformatf("WRITES read: response %0d, expected OKAY", response));
+  endtask
+
+  // Call A of thread 0 commits while its training has to wait. B is the
+  // sixteenth push after it, at A's position with A's serial, when A's write
+  // slot comes. Kind 0 gives B another line of A's target set and lets A
+  // drop at the overflow. Kind 1 gives B a line of another set, and A
+  // returns before its write while fifteen calls come and go at its
+  // position. Kind 2 gives B A's own line, which must take the index.
+  task automatic alias_case(int number, int kind, bit [6:0] set, int salt);
+    call_t     prefix [6];
+    call_t     call_a;
+    call_t     call_b;
+    call_t     stray;
+    bit [41:0] wrong_line;
+    bit [31:0] writes_before;
+    bit [31:0] writes_held;
+    bit [31:0] writes_now;
+    bit [31:0] trainings;
+    bit [3:0]  a_position;
+    bit [3:0]  a_serial;
+    longint    committed_at;
+    longint    held_until;
+    longint    released_at;
+    longint    written_at;
+    longint    start;
+    int        first_lookup;
+    int        misses;
+    int        released;
+    int        polls;
+    bit        reached;
+    stack_t    top;
+
+    for (int j = 0; j < 6; j++) prefix[j] = make_call(0, 40 * number + j, salt, 2);
+    call_a = make_call(0, 40 * number + 10, salt, 3);
+    call_a.line[6:0] = set;
+    call_b = make_call(0, 40 * number + 11, salt, 4);
+    case (kind)
+      0:       call_b.line[6:0] = set;
+      1:       call_b.line[6:0] = set ^ 7'h40;
+      default: call_b.line = call_a.line;
+    endcase
+    wrong_line = {call_b.line[41:7], set};
+
+    // Prefix trained, A predicted and its lookup made
+    foreach (prefix[j]) invoke(0, prefix[j], 16);
+    predict(0, call_a.pc, target_of(call_a));
+    tick(24);
+    read_counter(WRITES, writes_before);
+
+    // A commits behind the lookup stream, then sixteen pushes
+    busy_lookups = 1;
+    first_lookup = lookup_log.size();
+    fork
+      busy_stream();
+    join_none
+    tick(12);
+    model.hold_trainings();
+    commit(0, KIND_CALL, call_a.pc, target_of(call_a));
+    tick(3);
+    committed_at = cycle;
+    top          = model.stack[0][model.stack[0].size() - 1];
+    a_position   = top.position;
+    a_serial     = top.serial;
+    if (kind == 1) begin
+      commit(0, KIND_RETURN, 0, 0);
+      tick(3);
+    end
+    for (int j = 0; j < 15; j++) begin
+      stray = make_call(0, 40 * number + 20 + j, salt, 0);
+      commit(0, KIND_CALL, stray.pc, target_of(stray));
+      tick(3);
+      if (kind == 1) begin
+        commit(0, KIND_RETURN, 0, 0);
+        tick(3);
+      end
+    end
+    commit(0, KIND_CALL, call_b.pc, target_of(call_b));
+    tick(3);
+    for (int k = 1; k <= 16; k++) if (call_b.body[k - 1]) commit(0, KIND_LINE, 0, {call_b.line + 42'(k), 6'b0});
+    tick(12);
+
+    // The scenario must be reached: B holds A's link in the model, and the
+    // design has taken A's training but written nothing
+    read_counter(TRAININGS, trainings);
+    read_writes_when(writes_held, held_until);
+    top     = model.stack[0][model.stack[0].size() - 1];
+    reached = model.held.size() > 0 && model.held[0].line == call_a.line
+              && model.held[0].position == a_position && model.held[0].serial == a_serial
+              && top.line == call_b.line && top.position == a_position && top.serial == a_serial;
+    if (!reached) error($sformatf("alias case %0d: scenario not reached in the model, B does not hold A's link", number));
+    if (trainings !== 32'(model.counter[TRAININGS])) begin
+      error($sformatf("alias case %0d: TRAININGS %0d, model %0d", number, trainings, model.counter[TRAININGS]));
+    end
+    if (writes_held !== writes_before) begin
+      error($sformatf("alias case %0d: scenario not reached, WRITES rose from %0d to %0d while the training was held",
+                      number, writes_before, writes_held));
+    end
+
+    // Stop the stream and let the held trainings write
+    busy_lookups = 0;
+    wait (bp_queue.size() == 0);
+    released_at = cycle;
+    released    = model.release_trainings();
+    misses      = 0;
+    for (int i = first_lookup; i < lookup_log.size(); i++) misses += !lookup_log[i].sig_hit;
+    polls = 0;
+    do begin
+      read_writes_when(writes_now, written_at);
+      polls++;
+    end while (writes_now != 32'(model.counter[WRITES]) && polls < 12);
+    if (writes_now != 32'(model.counter[WRITES])) begin
+      error($sformatf("alias case %0d: WRITES %0d after the release, model %0d", number, writes_now, model.counter[WRITES]));
+    end
+    $display("alias case %0d: A committed by cycle %0d at position %0d serial %0d, B holds the same link 16 pushes later",
+             number, committed_at, a_position, a_serial);
+    $display("alias case %0d: WRITES held at %0d to cycle %0d, %0d lookups of the stream missed, %0d trainings released at cycle %0d",
+             number, writes_held, held_until, misses, released, released_at);
+    $display("alias case %0d: late write slots counted (WRITES %0d) by cycle %0d", number, writes_now, written_at);
+
+    // B returns, then the rest of the stack
+    tick(20);
+    commit(0, KIND_RETURN, 0, 0);
+    tick(30);
+    read_writes_when(writes_now, written_at);
+    if (writes_now != 32'(model.counter[WRITES])) begin
+      error($sformatf("alias case %0d: WRITES %0d after the return of B, model %0d (%s)", number, writes_now,
+                      model.counter[WRITES], (writes_now > 32'(model.counter[WRITES]))
+                                             ? "B took an index that its call was not given"
+                                             : "B did not take the index of its own line"));
+    end
+    for (int j = 0; j < 16; j++) begin
+      commit(0, KIND_RETURN, 0, 0);
+      tick(6);
+    end
+    tick(40);
+    check_counters($sformatf("alias case %0d after the returns", number));
+
+    // A's signature must still lead to A, with B's vector only when B's
+    // line is A's
+    start = cycle;
+    foreach (prefix[j]) invoke(0, prefix[j], 16);
+    invoke(0, call_a, 16);
+    tick(60);
+    check_drained(0);
+    if (source1_of(0, call_a.line, start) != 1) begin
+      error($sformatf("alias case %0d: target A requested %0d times from its own signature",
+                      number, source1_of(0, call_a.line, start)));
+    end
+    if (kind != 2 && source1_of(0, wrong_line, start) != 0) begin
+      error($sformatf("alias case %0d: target entry of A overwritten with line %h by the write-back of B", number, wrong_line));
+    end
+    if (kind == 2) begin
+      for (int k = 1; k <= 16; k++) begin
+        bit found = 0;
+        foreach (seen_log[n]) begin
+          if (seen_log[n].cycle >= start && seen_log[n].thread == 0 && seen_log[n].source == 2
+              && seen_log[n].line == call_a.line + 42'(k)) found = 1;
+        end
+        if (call_b.body[k - 1] && !found) error($sformatf("alias case %0d: line +%0d of B's vector not requested with A", number, k));
+      end
+    end
+    check_counters($sformatf("alias case %0d after A predicted again", number));
+  endtask
+
+  task automatic test_alias();
+    write_register(ADDR_TRACK_AGE, 32'hFF);
+    set_exact(1);
+    fdp_rate = 0;
+
+    // Thread 1's loop trained under context 0, then run under context 9
+    build_program(1, 8, 231, 2);
+    run_program(1, 3, 16);
+    tick(60);
+    check_drained(0);
+    write_register(ADDR_CTX0 + 4, 32'h9);
+
+    alias_case(0, 0, 7'h15, 232);
+    alias_case(1, 1, 7'h26, 233);
+    alias_case(2, 2, 7'h37, 234);
+  endtask
+
   // ==========================================================================
   // Commits close behind their predictions
   // ==========================================================================
@@ -2206,6 +2411,9 @@ module marjoram_ipf_tb;
     write_register(ADDR_TRACK_AGE, 32'd24);
     for (int t = 0; t < 4; t++) write_register(ADDR_CTX0 + 12'(4 * t), 32'(t % 2));
     set_exact(0);
+    source1_count = 0;
+    committed_target.delete();
+    committed_line.delete();
     fdp_rate = 40;
     l1i_ready_rate = 85;
     for (int t = 0; t < 4; t++) build_program(t, 5 + t * 2, 90 + t, 1 + t * 3);
@@ -2554,10 +2762,21 @@ module marjoram_ipf_tb;
       "useful":    test_useful();
       "writeback": test_writeback();
       "stall":     test_stall();
-      "random":    test_random();
+      "random":    begin
+        test_random();
+
+        // A second seed after a clk reset, with its own counters
+        if ($value$plusargs("next_seed=%d", seed)) begin
+          clk_reset_pulse();
+          void'($urandom(seed));
+          $display("test %s seed %0d", test_name, seed);
+          test_random();
+        end
+      end
       "workload":  test_workload();
       "pipeline":  test_pipeline();
       "corners":   test_corners();
+      "alias":     test_alias();
       default:     error($sformatf("unknown test %s", test_name));
     endcase
     tick(100);
