--- a/rtl/rob_slice_regs.v
+++ b/rtl/rob_slice_regs.v
@@ -107,6 +107,7 @@
   reg [1:0] disabled_seen;
   reg       unimplemented_seen;
   reg       wait_seen;
+  reg       wait_seen_last;
   reg       conflict_seen;
   reg       duplicate_flag;
   reg       stale_flag;
@@ -142,6 +143,11 @@
     end
   end
 
+  // a wait sets its sticky bit only once it has lasted two cycles
+  always @(posedge clk) begin
+    wait_seen_last <= wait_seen;
+  end
+
   always @(posedge clk) begin
     if (reset) begin
       wait_local_seen <= 7'd0;
@@ -236,7 +242,7 @@
   wire [3:0] sticky_set;
   wire [3:0] sticky_clear;
 
-  assign sticky_set = {wait_seen, unimplemented_flag, stale_flag, duplicate_flag};
+  assign sticky_set = {wait_seen & wait_seen_last, unimplemented_flag, stale_flag, duplicate_flag};
   assign sticky_clear = sticky_write ? data[3:0] : 4'd0;
 
   always @(posedge counter_clk) begin
