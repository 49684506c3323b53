--- a/rtl/rob_top_regs.v
+++ b/rtl/rob_top_regs.v
@@ -26,7 +26,7 @@
 );
 
   localparam [23:0] ID_PART = 24'h524F_42;
-  localparam [7:0]  ID_REVISION = 8'h01;
+  localparam [7:0]  ID_REVISION = 8'h02;
 
   localparam [1:0] IDLE = 2'd0;
   localparam [1:0] DECODE = 2'd1;
@@ -197,11 +197,15 @@
   generate
     for (index = 0; index < 8; index = index + 1) begin : parity_counter
       wire       counter_clk;
+      wire       count_full;
       reg [15:0] count;
 
+      // revision 0x02: a parity counter holds at 0xFFFF, since a full counter takes no count
+      assign count_full = &count;
+
       rob_clock_gate u_gate (
         .clk         (clk),
-        .enable      (parity_error[index] | parity_clear[index]),
+        .enable      ((parity_error[index] & ~count_full) | parity_clear[index]),
         .reset       (reset),
         .test_enable (scan_en),
         .gated_clk   (counter_clk)
