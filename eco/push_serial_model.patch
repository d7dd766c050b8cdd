# ============================================================================
# push_serial_model.patch : release 1.1 link match in the reference model
# ============================================================================
diff --git a/model/ipf_model.sv b/model/ipf_model.sv
index 9409863..2fadb6e 100644
--- a/model/ipf_model.sv
+++ b/model/ipf_model.sv
@@ -65,8 +65,22 @@ package ipf_model_pkg;
     bit [6:0]  tset;
     bit [3:0]  tway;
     bit        stale;
+    bit [3:0]  position;
+    bit [3:0]  serial;
   } stack_t;
 
+  typedef struct {
+    int        thread;
+    bit [41:0] line;
+    int        comp;
+    bit [7:0]  set;
+    bit [17:0] tag;
+    bit [2:0]  way;
+    bit [1:0]  useful;
+    bit [3:0]  position;
+    bit [3:0]  serial;
+  } training_t;
+
   typedef struct {
     bit        found;
     bit        sig_hit;
@@ -171,6 +185,12 @@ package ipf_model_pkg;
     track_t     tracker        [4][$];
     lengthen_t  lengthen       [4][$];
     stack_t     stack          [4][$];
+    bit [3:0]   push_position  [4];
+    bit [3:0]   push_serial    [4];
+
+    // Trainings assembled but not yet decided
+    bit         holding = 0;
+    training_t  held [$];
 
     // Outputs
     longint    counter [16];
@@ -219,7 +239,11 @@ package ipf_model_pkg;
         tracker[t].delete();
         lengthen[t].delete();
         stack[t].delete();
+        push_position[t] = 0;
+        push_serial[t]   = 0;
       end
+      held.delete();
+      holding = 0;
       replay_pointer = 0;
       foreach (counter[n]) counter[n] = 0;
       useful_saturated = 0;
@@ -579,7 +603,8 @@ package ipf_model_pkg;
       foreach (tracker[t][i]) begin
         if (track < 0 && tracker[t][i].line == line) track = i;
       end
-      push = '{line: line, vector: 16'h0, has_index: 0, tset: 0, tway: 0, stale: 0};
+      push = '{line: line, vector: 16'h0, has_index: 0, tset: 0, tway: 0, stale: 0,
+               position: push_position[t], serial: push_serial[t]};
       if (track >= 0) begin
         if (!tracker[t][track].used) counter[USED]++;
         tracker[t][track].used = 1;
@@ -587,28 +612,29 @@ package ipf_model_pkg;
         push.tset      = tracker[t][track].tset;
         push.tway      = tracker[t][track].tway;
         push.stale     = tracker[t][track].tgt_stale;
-      end else if (!in_walk) begin
+      end
+
+      // An overflow overwrites the oldest entry at the push position
+      stack[t].push_back(push);
+      if (stack[t].size() > 16) void'(stack[t].pop_front());
+      push_position[t]++;
+      push_serial[t]++;
+
+      if (track < 0 && !in_walk) begin
         if (!ways2.valid) begin
           counter[TRAIN_DROPS_WAYS]++;
         end else begin
-          train(t, line, sets, tags, ways2, push);
+          train(t, line, sets, tags, ways2, push.position, push.serial);
         end
       end
-
-      stack[t].push_back(push);
-      if (stack[t].size() > 16) void'(stack[t].pop_front());
     endfunction
 
+    // Assembly: component, way and useful bits, as the training enters the
+    // training queue
     function void train(int t, bit [41:0] line, bit [7:0] sets [4], bit [17:0] tags [4], ways_t ways,
-                        ref stack_t push);
+                        bit [3:0] position, bit [3:0] serial);
       int        comp = 0;
-      bit [2:0]  way;
-      bit [6:0]  tset = line[6:0];
-      bit [34:0] ltag = line[41:7];
-      int        tway = -1;
-      bit        place_new = 0;
-      bit        write_target_part = 0;
-      bit [63:0] tword;
+      training_t training;
 
       counter[TRAININGS]++;
 
@@ -625,7 +651,31 @@ package ipf_model_pkg;
         if (asks) comp = (c == 3) ? 3 : c + 1;
       end
       if (comp > 0) counter[LENGTHENED]++;
-      way = ways.comp[comp].hit ? ways.comp[comp].hit_way : ways.comp[comp].victim;
+
+      training.thread   = t;
+      training.line     = line;
+      training.comp     = comp;
+      training.set      = sets[comp];
+      training.tag      = tags[comp];
+      training.way      = ways.comp[comp].hit ? ways.comp[comp].hit_way : ways.comp[comp].victim;
+      training.useful   = useful_init;
+      training.position = position;
+      training.serial   = serial;
+      if (holding) held.push_back(training);
+      else decide(training);
+    endfunction
+
+    // Decision and write slot: target search, table writes and the link to
+    // the stack entry
+    function void decide(training_t training);
+      int        t    = training.thread;
+      int        comp = training.comp;
+      bit [6:0]  tset = training.line[6:0];
+      bit [34:0] ltag = training.line[41:7];
+      int        tway = -1;
+      bit        place_new = 0;
+      bit        write_target_part = 0;
+      bit [63:0] tword;
 
       // Target search
       for (int w = 0; w < 16; w++) begin
@@ -658,18 +708,42 @@ package ipf_model_pkg;
       end
 
       // The write slot
-      sig_table[comp][sets[comp]][way] = {1'b1, tags[comp], tset, tway[3:0], useful_init};
+      sig_table[comp][training.set][training.way] = {1'b1, training.tag, tset, tway[3:0], training.useful};
       counter[WRITES]++;
-      sig_written(comp, sets[comp], way);
-      check_sig_set(comp, sets[comp]);
+      sig_written(comp, training.set, training.way);
+      check_sig_set(comp, training.set);
       if (write_target_part) begin
         if (place_new) target_placed(tset, tway);
         write_target(tset, tway, tword);
       end
-      push.has_index = 1;
-      push.tset      = tset;
-      push.tway      = tway;
-      push.stale     = 0;
+      link(t, training.position, training.serial, training.line, tset, tway);
+    endfunction
+
+    // The push serial repeats after 16 pushes, so the link alone can name a
+    // newer entry. Only an entry whose own line was trained takes the index.
+    function void link(int t, bit [3:0] position, bit [3:0] serial, bit [41:0] line, bit [6:0] tset, bit [3:0] tway);
+      foreach (stack[t][i]) begin
+        if (stack[t][i].position == position && stack[t][i].serial == serial && stack[t][i].line == line) begin
+          stack[t][i].has_index = 1;
+          stack[t][i].tset      = tset;
+          stack[t][i].tway      = tway;
+          stack[t][i].stale     = 0;
+        end
+      end
+    endfunction
+
+    // Trainings wait for a target search while every table slot carries a
+    // lookup with a signature hit. The bench holds them for as long as it
+    // keeps the slot so busy, and releases them in queue order.
+    function void hold_trainings();
+      holding = 1;
+    endfunction
+
+    function int release_trainings();
+      int count = held.size();
+      holding = 0;
+      while (held.size() > 0) decide(held.pop_front());
+      return count;
     endfunction
 
     // ------------------------------------------------------------------------
@@ -689,6 +763,7 @@ package ipf_model_pkg;
       stack_t entry;
       if (!thread_on(t) || stack[t].size() == 0) return;
       entry = stack[t].pop_back();
+      push_position[t]--;
       if (entry.has_index && !entry.stale && !in_walk) begin
         write_target(entry.tset, entry.tway, {1'b1, entry.line[41:7], thread_context[t], entry.vector, epoch});
         counter[WRITES]++;
