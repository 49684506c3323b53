--- a/rtl/rob_top_regs.v
+++ b/rtl/rob_top_regs.v
@@ -26,7 +26,7 @@
 );
 
   localparam [23:0] ID_PART = 24'h524F_42;
-  localparam [7:0]  ID_REVISION = 8'h01;
+  localparam [7:0]  ID_REVISION = 8'h02;
 
   localparam [1:0] IDLE = 2'd0;
   localparam [1:0] DECODE = 2'd1;
@@ -45,6 +45,7 @@
   reg        bus_ack;
   reg [31:0] bus_rdata;
   reg        start_march;
+  reg        start_pending;
   reg [7:0]  parity_sticky;
   reg [7:0]  parity_clear;
   reg [1:0]  egress_clear;
@@ -191,7 +192,12 @@
     end
   end
 
-  assign bist_start = start_march;
+  // a start written while a march runs is held, and starts the next march when that one ends
+  always @(posedge clk) begin
+    start_pending <= bist_busy & (start_march | start_pending);
+  end
+
+  assign bist_start = ~bist_busy & (start_march | start_pending);
 
   // counters, each clocked only when it counts or clears
   generate
--- a/tb/rob_top_tb.sv
+++ b/tb/rob_top_tb.sv
@@ -9,7 +9,7 @@
   localparam int RANDOM = 2;
   localparam int FORCED = 3;
 
-  localparam bit [31:0] ID_VALUE = 32'h524F_4201;
+  localparam bit [31:0] ID_VALUE = 32'h524F_4202;
 
   // run options
   string test;
@@ -849,18 +849,21 @@
     for (int port = 0; port < 8; port++)
       void'(send(port, port * 4 + 200, 0));
 
-    // a second start while busy is ignored
+    // a second start while busy is held and runs a second march once the first ends; done
+    // shows for one cycle between them, so a done is read twice
     csr_write_to(16'h001, 1);
     polls = 0;
     do begin
       csr_read(16'h001, status);
+      if (status[1] === 1)
+        csr_read(16'h001, status);
       polls++;
-    end while (status[1] !== 1 && polls < 200);
+    end while (status[1] !== 1 && polls < 400);
     finish = $realtime;
     quiet_cluster = 0;
     quiet_egress = 0;
     if (status[1] !== 1)
-      fail("march not done after 200 polls");
+      fail("march not done after 400 polls");
     if (status[0] !== 0)
       fail($sformatf("BIST_CTRL %h: busy with done", status));
     if (status[2] !== (fail_slice != 0 || fail_fifo != 0))
@@ -873,8 +876,8 @@
       fail($sformatf("BIST_CYCLES %0d outside 2560 to 4000", count));
     if ((finish - start) < count * core_period)
       fail($sformatf("BIST_CYCLES %0d longer than the march was seen", count));
-    if ((finish - start) > count * core_period + 2.0 * 16 * 4.0 + 200.0)
-      fail($sformatf("march took %0.1f ns for %0d cycles: restarted by the second write?", finish - start, count));
+    if ((finish - start) < 2 * count * core_period)
+      fail($sformatf("marches took %0.1f ns for %0d cycles each: the held start ran no second march", finish - start, count));
     if (first_ready_time >= 0 && first_ready_time < start + count * core_period)
       fail($sformatf("cpl ready high at %0.1f ns, before the march of %0d cycles could end", first_ready_time, count));
     if (first_valid_time >= 0 && first_valid_time < start + count * core_period)
--- a/tb/rob_top_march_twice_tb.sv
+++ b/tb/rob_top_march_twice_tb.sv
@@ -205,7 +205,7 @@
     csr_access(1, BIST_CTRL, 32'hFFFF_FFFE);
     csr_access(1, BIST_CYCLES, 32'hFFFF_FFFF);
     csr_access(1, BIST_FAIL_SLICE, 32'hFFFF_FFFF);
-    expect_register(16'h000, 32'h524F_4201, "ID");
+    expect_register(16'h000, 32'h524F_4202, "ID");
     repeat (500) @(posedge core_clk);
     expect_results("after other writes");
   endtask
