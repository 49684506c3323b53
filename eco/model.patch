--- a/tb/rob_model.sv
+++ b/tb/rob_model.sv
@@ -56,7 +56,10 @@
     int unsigned stale_count     [4];
     int unsigned disabled_count  [4];
     int unsigned unimpl_count    [4];
-    bit [3:0]    sticky          [4];
+    // STICKY: bits 3:0 from the window checks; bit 4 CONFLICT (revision 0x02), which the
+    // model cannot time, is set from what CONFLICT_COUNT shows (see conflicts_seen)
+    bit [4:0]    sticky          [4];
+    int unsigned conflict_count  [4];
     bit          waiting         [4];
     bit [5:0]    wait_sequence   [4];
     bit [6:0]    wait_local      [4];
@@ -101,6 +104,7 @@
         disabled_count[slice] = 0;
         unimpl_count[slice] = 0;
         sticky[slice] = 0;
+        conflict_count[slice] = 0;
         waiting[slice] = 0;
         wait_sequence[slice] = 0;
         wait_local[slice] = 0;
@@ -178,11 +182,37 @@
       end
     endfunction
 
+    // revision 0x02: a parity counter holds at 0xFFFF, and the error still sets the sticky bit
     function void parity_error(int port);
-      parity_count[port]++;
+      if (parity_count[port] < 32'hFFFF)
+        parity_count[port]++;
       parity_sticky[port] = 1;
     endfunction
 
+    // revision 0x02: a bank conflict sets STICKY bit 4 of its slice and counts in CONFLICT_COUNT
+    function void conflict(int slice);
+      sticky[slice][4] = 1;
+      conflict_count[slice]++;
+    endfunction
+
+    // CONFLICT_COUNT of a slice read as count: any count other than the one the model knows, and
+    // other than 0 (a clear it did not see), means a conflict since, which sets bit 4
+    function void conflicts_seen(int slice, int unsigned count);
+      if (count != conflict_count[slice] && count != 0)
+        sticky[slice][4] = 1;
+      conflict_count[slice] = count;
+    endfunction
+
+    // a write to STICKY clears each bit written with 1 (with no event on the same edge)
+    function void sticky_write(int slice, bit [31:0] data);
+      sticky[slice] = sticky[slice] & ~data[4:0];
+    endfunction
+
+    // the STICKY value of a slice, 32 bits as read
+    function bit [31:0] sticky_value(int slice);
+      return {27'd0, sticky[slice]};
+    endfunction
+
     // enable change through either register; load is used only on a 0 to 1 change
     function void set_enable(int domain, bit value, bit [5:0] load);
       if (local_of(domain) >= domains)
