--- a/rtl/rob_slice_regs.v
+++ b/rtl/rob_slice_regs.v
@@ -175,6 +175,7 @@
   reg [31:0] unimplemented_count;
   reg [31:0] conflict_count;
   reg [3:0]  sticky;
+  reg        conflict_sticky;
 
   always @(posedge counter_clk) begin
     if (reset || wait_cycles_clear)
@@ -246,6 +247,19 @@
       sticky <= (sticky & ~sticky_clear) | sticky_set;
   end
 
+  // revision 0x02: sticky bit 4, set by every bank conflict, also in a cycle in which
+  // the conflict counter is cleared; a new conflict wins over a clear on the same edge
+  wire conflict_sticky_clear;
+
+  assign conflict_sticky_clear = sticky_write && data[4];
+
+  always @(posedge clk) begin
+    if (reset)
+      conflict_sticky <= 1'b0;
+    else
+      conflict_sticky <= (conflict_sticky && !conflict_sticky_clear) || event_conflict;
+  end
+
   // read select
   wire [127:0]  enable_all;
   wire [767:0]  expected_all;
@@ -272,7 +286,7 @@
 
   always @* begin
     case (address[3:0])
-      4'h0: status_value = {28'd0, sticky};
+      4'h0: status_value = {27'd0, conflict_sticky, sticky};
       4'h1: status_value = {wait_seen, 17'd0, wait_sequence_seen, 1'b0, wait_local_seen};
       4'h2: status_value = wait_cycles;
       4'h3: status_value = accept_count;
