# ============================================================================
# push_serial_rtl.patch : release 1.1 link match on the trained line
# ============================================================================
diff --git a/rtl/ipf_call_stack.v b/rtl/ipf_call_stack.v
index 9a7600a..9cdbe6d 100644
--- a/rtl/ipf_call_stack.v
+++ b/rtl/ipf_call_stack.v
@@ -25,6 +25,7 @@ module ipf_call_stack #(
   input  wire        ws_link_valid,
   input  wire [1:0]  ws_thread,
   input  wire [7:0]  ws_link,
+  input  wire [34:0] ws_tgt_ltag,
 
   output wire [7:0]  st_link,
 
@@ -156,13 +157,22 @@ module ipf_call_stack #(
   wire [15:0] entry_stale;
   wire [6:0]  entry_tgt_set    [0:15];
   wire [3:0]  entry_tgt_way    [0:15];
+  wire [15:0] entry_link_named;
   wire [15:0] entry_link_hit;
   wire [15:0] entry_stale_hit;
 
   wire link_for_thread;
   wire push_stale;
 
+  wire [41:0] link_line;
+  wire        link_line_same;
+
   assign link_for_thread = ws_link_valid & (ws_thread == THREAD);
+  assign link_line       = {ws_tgt_ltag, ws_tgt_set};
+
+  // Only the entry at the link's position can match, so its line is chosen
+  // by that position and compared once
+  assign link_line_same  = (entry_line[ws_link[7:4]] == link_line);
 
   // A new target written at the tracker's index in the push cycle
   assign push_stale = tk_tgt_stale
@@ -192,8 +202,13 @@ module ipf_call_stack #(
       assign push_here = push & (push_position == i);
       assign mark_here = mark_pending & (top == i);
 
-      // Index from the training's write, or stale from another target write
-      assign entry_link_hit[i]  = link_for_thread & (ws_link == {POSITION, serial});
+      // Index from the training's write, or stale from another target write.
+      // The 4-bit serial repeats after 16 pushes, so a link also needs the
+      // trained line to be the entry's own: a training decided that late
+      // then names a newer entry only if that entry's call has the same
+      // target line, whose target entry it then names rightly.
+      assign entry_link_named[i] = link_for_thread & (ws_link == {POSITION, serial});
+      assign entry_link_hit[i]   = entry_link_named[i] & link_line_same;
       assign entry_stale_hit[i] = ws_tgt_new & has_index
                                 & (tgt_set == ws_tgt_set)
                                 & (tgt_way == ws_tgt_way);
@@ -294,7 +309,9 @@ module ipf_call_stack #(
   wire [6:0] pop_tgt_set;
   wire [3:0] pop_tgt_way;
 
-  assign pop_link_hit  = entry_link_hit[top];
+  // The top entry's line is compared through its register copy, which keeps
+  // the entry mux off the path from the write broadcast
+  assign pop_link_hit  = entry_link_named[top] & (top_line == link_line);
   assign pop_has_index = entry_has_index[top] | pop_link_hit;
   assign pop_stale     = ~pop_link_hit & (entry_stale[top] | entry_stale_hit[top]);
   assign pop_tgt_set   = pop_link_hit ? ws_tgt_set : entry_tgt_set[top];
diff --git a/rtl/ipf_table_ctrl.v b/rtl/ipf_table_ctrl.v
index a6e9596..ea87860 100644
--- a/rtl/ipf_table_ctrl.v
+++ b/rtl/ipf_table_ctrl.v
@@ -111,6 +111,7 @@ module ipf_table_ctrl #(
   output reg          ws_link_valid,
   output reg  [1:0]   ws_thread,
   output reg  [7:0]   ws_link,
+  output wire [34:0]  ws_tgt_ltag,
 
   output reg          init_busy,
 
@@ -518,7 +519,11 @@ module ipf_table_ctrl #(
     end
   end
 
-  // Write broadcast
+  // Write broadcast. The line tag of the written target comes from the
+  // target part registered in the same cycle, so that a stack entry can
+  // check that a link names the call whose line was trained.
+  assign ws_tgt_ltag = read_target[58:24];
+
   always @(posedge clk) begin
     if (rst) begin
       ws_sig_valid  <= 1'b0;
diff --git a/rtl/marjoram_ipf.v b/rtl/marjoram_ipf.v
index b5559b2..380a307 100644
--- a/rtl/marjoram_ipf.v
+++ b/rtl/marjoram_ipf.v
@@ -336,6 +336,7 @@ module marjoram_ipf #(
   wire         ws_tgt_new;
   wire [6:0]   ws_tgt_set;
   wire [3:0]   ws_tgt_way;
+  wire [34:0]  ws_tgt_ltag;
   wire         ws_link_valid;
   wire [1:0]   ws_thread;
   wire [7:0]   ws_link;
@@ -509,6 +510,7 @@ module marjoram_ipf #(
     .ws_link_valid           (ws_link_valid),
     .ws_thread               (ws_thread),
     .ws_link                 (ws_link),
+    .ws_tgt_ltag             (ws_tgt_ltag),
     .init_busy               (init_busy),
     .event_lookups           (event_lookups),
     .event_lookup_drops      (event_lookup_drops),
@@ -731,6 +733,7 @@ module marjoram_ipf #(
           .ws_link_valid (ws_link_valid),
           .ws_thread     (ws_thread),
           .ws_link       (ws_link),
+          .ws_tgt_ltag   (ws_tgt_ltag),
           .st_link       (st_link[thread*8 +: 8]),
           .wb_valid      (thread_wb_valid[thread]),
           .wb_thread     (thread_wb_thread[thread*2 +: 2]),
