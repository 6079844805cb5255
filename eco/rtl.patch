diff -ruN a/rtl/pnt_reset_sequencer.sv b/rtl/pnt_reset_sequencer.sv
--- a/rtl/pnt_reset_sequencer.sv	2026-12-25 03:12:58.710566051 +0000
+++ b/rtl/pnt_reset_sequencer.sv	2026-12-25 03:13:16.136598897 +0000
@@ -1,8 +1,10 @@
 // Reset sequencer of one receive lane.
-// The lane is put into flush and its write side into reset, the read pointer is
-// cleared once the write side acknowledges, and flush is released four cycles
-// after the acknowledge falls again. A wait for the acknowledge that lasts 1024
-// cycles raises one timeout pulse, which is how a stopped forwarded clock shows.
+// The lane is put into flush, and the write side is let go until its acknowledge
+// reads 0 and then put into reset. The read pointer is cleared once the
+// acknowledge has risen, and flush is released four cycles after it falls again.
+// The core reset holds the write side in reset too, and the sequence follows it.
+// A wait for the acknowledge that lasts 1024 cycles raises one timeout pulse,
+// which is how a stopped forwarded clock shows.
 module pnt_reset_sequencer (
   input  logic clk,
   input  logic rst,
@@ -19,7 +21,8 @@
     CLEAR,
     RELEASE,
     SETTLE,
-    IDLE
+    IDLE,
+    ARM
   } state_t;
 
   localparam int CLEAR_CYCLES = 4;
@@ -30,11 +33,11 @@
   logic [10:0] count;
   logic        waiting;
 
-  assign waiting = state == RESET || state == RELEASE;
+  assign waiting = state == ARM || state == RESET || state == RELEASE;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      state   <= RESET;
+      state   <= ARM;
       count   <= '0;
       timeout <= 1'b0;
     end else begin
@@ -45,6 +48,15 @@
       end
 
       case (state)
+        // An acknowledge that is already high may date from power-up, while the
+        // forwarded clock was idle, so only a rise seen after a low counts. The
+        // count runs on, so that ARM and RESET are one wait.
+        ARM: begin
+          if (!wr_reset_ack) begin
+            state <= RESET;
+          end
+        end
+
         RESET: begin
           if (wr_reset_ack) begin
             state <= CLEAR;
@@ -77,7 +89,7 @@
         // idle
         default: begin
           if (lane_reset) begin
-            state <= RESET;
+            state <= ARM;
             count <= '0;
           end
         end
diff -ruN a/rtl/pnt_rx_lane.sv b/rtl/pnt_rx_lane.sv
--- a/rtl/pnt_rx_lane.sv	2026-12-25 03:12:58.710789781 +0000
+++ b/rtl/pnt_rx_lane.sv	2026-12-25 03:13:06.467786025 +0000
@@ -40,6 +40,7 @@
 
   // write side reset
   logic write_reset;
+  logic write_reset_done;
 
   pnt_sync u_write_reset_sync (
     .clk (fwd_clk),
@@ -47,9 +48,15 @@
     .q   (write_reset)
   );
 
+  // The acknowledge comes from a register that rises in the same edge that resets
+  // the write side, so a high acknowledge means that edge has happened.
+  always_ff @(posedge fwd_clk) begin
+    write_reset_done <= write_reset;
+  end
+
   pnt_sync u_ack_sync (
     .clk (core_clk),
-    .d   (write_reset),
+    .d   (write_reset_done),
     .q   (wr_reset_ack)
   );
 
