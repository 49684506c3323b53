--- a/tb/rob_top_tb.sv
+++ b/tb/rob_top_tb.sv
@@ -9,7 +9,7 @@
   localparam int RANDOM = 2;
   localparam int FORCED = 3;
 
-  localparam bit [31:0] ID_VALUE = 32'h524F_4201;
+  localparam bit [31:0] ID_VALUE = 32'h524F_4202;
 
   // run options
   string test;
@@ -496,10 +496,28 @@
     retry_all();
   endfunction
 
+  // STICKY of a slice, bits 3:0 as given; bit 4 (CONFLICT, revision 0x02) as CONFLICT_COUNT read
+  // before and after it shows: set if conflicts were seen by the first read, clear if none by the last
+  task automatic expect_sticky(int slice, bit [3:0] low, string name);
+    bit [31:0] count;
+    bit [31:0] word;
+    bit        early;
+
+    csr_read(slice_address(slice, 'h109), count);
+    model.conflicts_seen(slice, count);
+    early = model.sticky[slice][4];
+    csr_read(slice_address(slice, 'h100), word);
+    csr_read(slice_address(slice, 'h109), count);
+    model.conflicts_seen(slice, count);
+    if (word !== {27'd0, early, low} && word !== {27'd0, model.sticky[slice][4], low})
+      fail($sformatf("%s (%h) read %h, expected %h", name, slice_address(slice, 'h100), word,
+                     {27'd0, model.sticky[slice][4], low}));
+  endtask
+
   // every counter and sticky bit against the model
   task automatic expect_counters();
     for (int slice = 0; slice < 4; slice++) begin
-      expect_register(slice_address(slice, 'h100), {28'd0, model.sticky[slice]}, $sformatf("STICKY of slice %0d", slice));
+      expect_sticky(slice, model.sticky[slice][3:0], $sformatf("STICKY of slice %0d", slice));
       expect_register(slice_address(slice, 'h103), model.accept_count[slice], $sformatf("ACCEPT_COUNT of slice %0d", slice));
       expect_register(slice_address(slice, 'h104), model.release_count[slice], $sformatf("RELEASE_COUNT of slice %0d", slice));
       expect_register(slice_address(slice, 'h105), model.duplicate_count[slice], $sformatf("DUPLICATE_COUNT of slice %0d", slice));
@@ -519,7 +537,8 @@
       csr_write_to(slice_address(slice, 'h100), 32'hF);
       for (int offset = 'h102; offset <= 'h109; offset++)
         csr_write_to(slice_address(slice, offset), 32'hFFFF_FFFF);
-      model.sticky[slice] = 0;
+      model.sticky_write(slice, 32'hF);
+      model.conflict_count[slice] = 0;
       model.accept_count[slice] = 0;
       model.release_count[slice] = 0;
       model.duplicate_count[slice] = 0;
@@ -947,8 +966,8 @@
                        egress_seen[1 - held] - first, cycle - start_cycle, held));
 
       // 500 descriptors fit in the FIFO and windows, so nothing may wait yet
-      expect_register(slice_address(2 * held, 'h100), 0, $sformatf("STICKY of slice %0d with 500 descriptors held", 2 * held));
-      expect_register(slice_address(2 * held + 1, 'h100), 0, $sformatf("STICKY of slice %0d with 500 descriptors held", 2 * held + 1));
+      expect_sticky(2 * held, 4'h0, $sformatf("STICKY of slice %0d with 500 descriptors held", 2 * held));
+      expect_sticky(2 * held + 1, 4'h0, $sformatf("STICKY of slice %0d with 500 descriptors held", 2 * held + 1));
       if (eg_valid[held] !== 1)
         fail($sformatf("eg%0d valid low with descriptors held", held));
 
@@ -1133,7 +1152,7 @@
       fail("a completion of another slice did not pass a waiting one");
     expect_register(slice_address(1, 'h101), 32'h8000_1403, "WAIT_STATUS while waiting");
     csr_read(slice_address(1, 'h102), first);
-    expect_register(slice_address(1, 'h100), 32'h8 | model.sticky[1], "STICKY while waiting");
+    expect_sticky(1, 4'h8 | model.sticky[1][3:0], "STICKY while waiting");
     csr_read(slice_address(1, 'h102), word);
     if (word <= first)
       fail($sformatf("WAIT_CYCLES did not grow: %0d then %0d", first, word));
@@ -1178,10 +1197,10 @@
 
     // sticky bits clear only where a 1 is written
     csr_write_to(slice_address(1, 'h100), 32'h0);
-    expect_register(slice_address(1, 'h100), {28'd0, model.sticky[1]}, "STICKY after writing 0");
+    expect_sticky(1, model.sticky[1][3:0], "STICKY after writing 0");
     csr_write_to(slice_address(1, 'h100), 32'h1);
     model.sticky[1][0] = 0;
-    expect_register(slice_address(1, 'h100), {28'd0, model.sticky[1]}, "STICKY after clearing bit 0");
+    expect_sticky(1, model.sticky[1][3:0], "STICKY after clearing bit 0");
     csr_write_to(16'h018, 32'h0F);
     model.parity_sticky = 8'hF0;
     expect_register(16'h018, 32'hF0, "PARITY_STICKY after clearing bits 3:0");
--- a/tb/rob_slice_tb.sv
+++ b/tb/rob_slice_tb.sv
@@ -365,8 +365,25 @@
     rb_access(1, 12'(model.local_of(domain)), {18'd0, load, 7'd0, enable});
   endtask
 
+  // STICKY, bits 3:0 as given; bit 4 (CONFLICT, revision 0x02) as CONFLICT_COUNT read before and
+  // after it shows: set if conflicts were seen by the first read, clear if none by the last
+  task automatic expect_sticky(bit [3:0] low, string name);
+    bit [31:0] word;
+    bit        early;
+
+    rb_access(0, 'h109, 0);
+    model.conflicts_seen(0, rb_result);
+    early = model.sticky[0][4];
+    rb_access(0, 'h100, 0);
+    word = rb_result;
+    rb_access(0, 'h109, 0);
+    model.conflicts_seen(0, rb_result);
+    if (word !== {27'd0, early, low} && word !== {27'd0, model.sticky[0][4], low})
+      fail($sformatf("%s (100) read %h, expected %h", name, word, {27'd0, model.sticky[0][4], low}));
+  endtask
+
   task automatic expect_counters();
-    expect_register('h100, {28'd0, model.sticky[0]}, "STICKY");
+    expect_sticky(model.sticky[0][3:0], "STICKY");
     expect_register('h103, model.accept_count[0], "ACCEPT_COUNT");
     expect_register('h104, model.release_count[0], "RELEASE_COUNT");
     expect_register('h105, model.duplicate_count[0], "DUPLICATE_COUNT");
@@ -991,14 +1008,15 @@
 
     // sticky bits clear where a 1 is written, counters clear on any write
     rb_access(1, 'h100, 32'h0);
-    expect_register('h100, {28'd0, model.sticky[0]}, "STICKY after writing 0");
+    expect_sticky(model.sticky[0][3:0], "STICKY after writing 0");
     rb_access(1, 'h100, 32'h2);
     model.sticky[0][1] = 0;
-    expect_register('h100, {28'd0, model.sticky[0]}, "STICKY after clearing STALE");
+    expect_sticky(model.sticky[0][3:0], "STICKY after clearing STALE");
     rb_access(1, 'h100, 32'hFFFF_FFFF);
     model.sticky[0] = 0;
     for (int offset = 'h102; offset <= 'h109; offset++)
       rb_access(1, 12'(offset), 32'h0);
+    model.conflict_count[0] = 0;
     model.accept_count[0] = 0;
     model.release_count[0] = 0;
     model.duplicate_count[0] = 0;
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
