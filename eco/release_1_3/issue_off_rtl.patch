# ============================================================================
# issue_off_rtl.patch : release 1.3 CTRL.ISSUE_OFF holds expansion issue
# ============================================================================
diff --git a/rtl/ipf_issue.v b/rtl/ipf_issue.v
index 85b40e1..c338e29 100644
--- a/rtl/ipf_issue.v
+++ b/rtl/ipf_issue.v
@@ -8,6 +8,7 @@ module ipf_issue #(
   input  wire                  clk,
   input  wire                  rst,
   input  wire                  scan_en,
+  input  wire                  issue_off,
 
   input  wire [THREADS-1:0]    exp_valid,
   input  wire [THREADS*42-1:0] exp_line,
@@ -174,6 +175,13 @@ module ipf_issue #(
   wire [1:0]  second_source;
   wire [1:0]  expansion1_thread;
   wire [1:0]  expansion2_thread;
+  wire        first_offered;
+  wire        second_offered;
+
+  // With issue off no expansion is offered, so a busy one keeps its line and
+  // the pointer holds until the bit clears. Fetch-directed entries still go.
+  assign first_offered  = first_found & ~issue_off;
+  assign second_offered = second_found & ~issue_off;
 
   assign fdp_first  = fq_valid[0];
   assign fdp_second = fq_valid[0] & fq_valid[1];
@@ -181,12 +189,12 @@ module ipf_issue #(
   assign expansion1_thread = offer_thread[first_index];
   assign expansion2_thread = offer_thread[second_index];
 
-  assign first_valid   = fdp_first | first_found;
+  assign first_valid   = fdp_first | first_offered;
   assign first_thread  = fdp_first ? fq_thread[1:0] : expansion1_thread;
   assign first_line    = fdp_first ? fq_line[41:0] : offer_line[first_index];
   assign first_source  = fdp_first ? SOURCE_FDP : offer_source[first_index];
 
-  assign second_valid  = fdp_first ? (fdp_second | first_found) : second_found;
+  assign second_valid  = fdp_first ? (fdp_second | first_offered) : second_offered;
   assign second_thread = fdp_second ? fq_thread[3:2]
                        : fdp_first ? expansion1_thread
                        : expansion2_thread;
@@ -203,8 +211,8 @@ module ipf_issue #(
 
   assign fq_take[0]     = fdp_first & any_open;
   assign fq_take[1]     = fdp_second & both_open;
-  assign advance_first  = first_found & ((~fdp_first & any_open) | (fdp_first & ~fdp_second & both_open));
-  assign advance_second = second_found & ~fdp_first & both_open;
+  assign advance_first  = first_offered & ((~fdp_first & any_open) | (fdp_first & ~fdp_second & both_open));
+  assign advance_second = second_offered & ~fdp_first & both_open;
 
   always @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/ipf_regs.v b/rtl/ipf_regs.v
index da04d16..54f5af6 100644
--- a/rtl/ipf_regs.v
+++ b/rtl/ipf_regs.v
@@ -32,6 +32,7 @@ module ipf_regs (
   input  wire [511:0] counter_values,
 
   output wire         cfg_enable,
+  output wire         cfg_issue_off,
   output wire [3:0]   cfg_thread_enable,
   output wire [1:0]   cfg_useful_init,
   output wire [7:0]   cfg_track_age,
@@ -147,6 +148,7 @@ module ipf_regs (
   // ==========================================================================
 
   reg        ctrl_enable;
+  reg        ctrl_issue_off;
   reg [3:0]  ctrl_thread_enable;
   reg [1:0]  useful_init;
   reg [7:0]  track_age;
@@ -176,6 +178,7 @@ module ipf_regs (
   always @(posedge config_clk) begin
     if (axi_rst) begin
       ctrl_enable        <= 1'b1;
+      ctrl_issue_off     <= 1'b0;
       ctrl_thread_enable <= 4'hF;
       useful_init        <= 2'd1;
       track_age          <= 8'h40;
@@ -187,6 +190,7 @@ module ipf_regs (
       case (write_index)
         3'd0: begin
           ctrl_enable        <= new_word[0];
+          ctrl_issue_off     <= new_word[1];
           ctrl_thread_enable <= new_word[7:4];
         end
         3'd1: begin
@@ -214,6 +218,7 @@ module ipf_regs (
   end
 
   assign cfg_enable        = ctrl_enable;
+  assign cfg_issue_off     = ctrl_issue_off;
   assign cfg_thread_enable = ctrl_thread_enable;
   assign cfg_useful_init   = useful_init;
   assign cfg_track_age     = track_age;
@@ -224,7 +229,7 @@ module ipf_regs (
     input [2:0] index;
     begin
       case (index)
-        3'd0:    control_word = {24'd0, ctrl_thread_enable, 3'd0, ctrl_enable};
+        3'd0:    control_word = {24'd0, ctrl_thread_enable, 2'd0, ctrl_issue_off, ctrl_enable};
         3'd1:    control_word = {30'd0, useful_init};
         3'd2:    control_word = {24'd0, track_age};
         3'd3:    control_word = {30'd0, clk_rst, init_busy};
diff --git a/rtl/marjoram_ipf.v b/rtl/marjoram_ipf.v
index 380a307..23f57b5 100644
--- a/rtl/marjoram_ipf.v
+++ b/rtl/marjoram_ipf.v
@@ -131,6 +131,7 @@ module marjoram_ipf #(
   // ==========================================================================
 
   wire         cfg_enable;
+  wire         cfg_issue_off;
   wire [3:0]   cfg_thread_enable;
   wire [1:0]   cfg_useful_init;
   wire [7:0]   cfg_track_age;
@@ -165,6 +166,7 @@ module marjoram_ipf #(
     .s_axi_rresp       (s_axi_rresp),
     .counter_values    (counter_values),
     .cfg_enable        (cfg_enable),
+    .cfg_issue_off     (cfg_issue_off),
     .cfg_thread_enable (cfg_thread_enable),
     .cfg_useful_init   (cfg_useful_init),
     .cfg_track_age     (cfg_track_age),
@@ -846,6 +848,7 @@ module marjoram_ipf #(
     .clk                 (clk),
     .rst                 (rst_issue),
     .scan_en             (scan_en),
+    .issue_off           (cfg_issue_off),
     .exp_valid           (exp_valid),
     .exp_line            (exp_line),
     .exp_vector          (exp_vector),
