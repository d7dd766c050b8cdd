# ============================================================================
# issue_off_model.patch : CTRL.ISSUE_OFF in the reference model
# ============================================================================
diff --git a/model/ipf_model.sv b/model/ipf_model.sv
index 2fadb6e..76f0491 100644
--- a/model/ipf_model.sv
+++ b/model/ipf_model.sv
@@ -168,6 +168,7 @@ package ipf_model_pkg;
     // Registers as the clk domain sees them
     int        threads;
     bit        enable;
+    bit        issue_off;
     bit [3:0]  thread_enable;
     bit [1:0]  useful_init;
     bit [7:0]  track_age;
@@ -206,6 +207,7 @@ package ipf_model_pkg;
     function new();
       threads       = 4;
       enable        = 1;
+      issue_off     = 0;
       thread_enable = 4'hF;
       useful_init   = 1;
       track_age     = 8'h40;
@@ -259,6 +261,48 @@ package ipf_model_pkg;
       useful_init   = 1;
       track_age     = 8'h40;
       foreach (thread_context[t]) thread_context[t] = 0;
+      set_issue_off(0, now);
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // CTRL
+    // ------------------------------------------------------------------------
+
+    function bit [31:0] ctrl_value();
+      return {24'd0, thread_enable, 2'd0, issue_off, enable};
+    endfunction
+
+    // Only byte lane 0 holds fields. The write's AW and W transfers complete
+    // at the edge that ends cycle at.
+    function void write_ctrl(bit [31:0] data, bit [3:0] strobe, longint at);
+      if (!strobe[0]) return;
+      enable        = data[0];
+      thread_enable = data[7:4];
+      set_issue_off(data[1], at);
+    endfunction
+
+    // Held expansions are offered again from the cycle after the clearing
+    // edge, so their age for the drain check starts there
+    function void set_issue_off(bit value, longint at);
+      if (issue_off && !value) begin
+        foreach (expected_time[i]) begin
+          if (expected_time[i] < at + 1) expected_time[i] = at + 1;
+        end
+      end
+      issue_off = value;
+    endfunction
+
+    // While ISSUE_OFF holds the expansions, a thread has a free one only when
+    // fewer than two of its open expansions still have lines to send. The
+    // count needs the bench's exact mode, and is right once the requests
+    // loaded before the bit acted are taken.
+    function bit expansion_available(int t);
+      int open = 0;
+      if (!issue_off) return 1;
+      foreach (expected[i]) begin
+        if (expected[i].size() > 0 && expected[i][0].thread == t) open++;
+      end
+      return open < 2;
     endfunction
 
     function void fail(string text);
@@ -451,7 +495,7 @@ package ipf_model_pkg;
           end
           if (result.repeated) begin
             counter[REPEATS]++;
-          end else if (!expansion_free) begin
+          end else if (!expansion_free || !expansion_available(t)) begin
             counter[EXPANSION_DROPS]++;
           end else begin
             request_t expansion [$];
