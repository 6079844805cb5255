diff -ruN a/rtl/pnt.sv b/rtl/pnt.sv
--- a/rtl/pnt.sv	2026-12-25 08:36:16.306748765 +0000
+++ b/rtl/pnt.sv	2026-12-25 08:36:24.735436990 +0000
@@ -66,6 +66,7 @@
   pnt_reset u_reset (
     .core_clk     (core_clk),
     .apb_clk      (apb_clk),
+    .scan_en      (scan_en),
     .core_rst_n   (core_rst_n),
     .apb_rst_n    (apb_rst_n),
     .core_rst     (core_rst),
diff -ruN a/rtl/pnt_reset.sv b/rtl/pnt_reset.sv
--- a/rtl/pnt_reset.sv	2026-12-25 08:36:16.307296292 +0000
+++ b/rtl/pnt_reset.sv	2026-12-25 08:52:05.674717482 +0000
@@ -2,6 +2,7 @@
 module pnt_reset (
   input  logic       core_clk,
   input  logic       apb_clk,
+  input  logic       scan_en,
   input  logic       core_rst_n,
   input  logic       apb_rst_n,
   output logic       core_rst,
@@ -69,6 +70,7 @@
   for (genvar b = 0; b < 4; b++) begin : g_lane
     pnt_reset_sequencer u_sequencer (
       .clk          (core_clk),
+      .test_enable  (scan_en),
       .rst          (core_rst),
       .lane_reset   (lane_reset_core[b]),
       .wr_reset_ack (wr_reset_ack[b]),
diff -ruN a/rtl/pnt_reset_sequencer.sv b/rtl/pnt_reset_sequencer.sv
--- a/rtl/pnt_reset_sequencer.sv	2026-12-25 08:36:16.307338621 +0000
+++ b/rtl/pnt_reset_sequencer.sv	2026-12-25 08:36:24.734972790 +0000
@@ -1,10 +1,13 @@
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
+  input  logic test_enable,
   input  logic rst,
   input  logic lane_reset,
   input  logic wr_reset_ack,
@@ -19,7 +22,8 @@
     CLEAR,
     RELEASE,
     SETTLE,
-    IDLE
+    IDLE,
+    ARM
   } state_t;
 
   localparam int CLEAR_CYCLES = 4;
@@ -30,11 +34,22 @@
   logic [10:0] count;
   logic        waiting;
 
-  assign waiting = state == RESET || state == RELEASE;
+  assign waiting = state == ARM || state == RESET || state == RELEASE;
 
-  always_ff @(posedge clk) begin
+  // In IDLE nothing changes but the count, which the next lane reset clears, so
+  // the registers stop with their clock until a lane reset or a core reset.
+  logic gated_clk;
+
+  pnt_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (rst || lane_reset || state != IDLE),
+    .test_enable (test_enable),
+    .gated_clk   (gated_clk)
+  );
+
+  always_ff @(posedge gated_clk) begin
     if (rst) begin
-      state   <= RESET;
+      state   <= ARM;
       count   <= '0;
       timeout <= 1'b0;
     end else begin
@@ -45,6 +60,17 @@
       end
 
       case (state)
+        // An acknowledge that is already high may date from power-up, while the
+        // forwarded clock was idle, so only a rise seen after a low counts. The
+        // lane shows the low only once its clock has run with the request low,
+        // and the request is registered, so ARM also waits for it to be low.
+        // The count runs on, so that ARM and RESET are one wait.
+        ARM: begin
+          if (!wr_reset_req && !wr_reset_ack) begin
+            state <= RESET;
+          end
+        end
+
         RESET: begin
           if (wr_reset_ack) begin
             state <= CLEAR;
@@ -77,7 +103,7 @@
         // idle
         default: begin
           if (lane_reset) begin
-            state <= RESET;
+            state <= ARM;
             count <= '0;
           end
         end
@@ -86,7 +112,7 @@
   end
 
   // The request crosses into the lane's forwarded clock, so it leaves from a register.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     if (rst) begin
       wr_reset_req <= 1'b1;
     end else begin
diff -ruN a/rtl/pnt_rx_lane.sv b/rtl/pnt_rx_lane.sv
--- a/rtl/pnt_rx_lane.sv	2026-12-25 08:36:16.307428610 +0000
+++ b/rtl/pnt_rx_lane.sv	2026-12-25 08:36:24.734530530 +0000
@@ -40,6 +40,7 @@
 
   // write side reset
   logic write_reset;
+  logic write_reset_done;
 
   pnt_sync u_write_reset_sync (
     .clk (fwd_clk),
@@ -47,12 +48,89 @@
     .q   (write_reset)
   );
 
+  // The acknowledge comes from a register that rises in the same edge that resets
+  // the write side, so a high acknowledge means that edge has happened.
+  always_ff @(posedge fwd_clk) begin
+    write_reset_done <= write_reset;
+  end
+
+  logic write_reset_seen;
+
   pnt_sync u_ack_sync (
     .clk (core_clk),
-    .d   (write_reset),
-    .q   (wr_reset_ack)
+    .d   (write_reset_done),
+    .q   (write_reset_seen)
+  );
+
+  // A toggle on every forwarded edge shows the core that the clock runs. It
+  // returns to 0 in a write-side reset, which gives it a value in four-state
+  // simulation, and each change it shows is still at least one edge.
+  logic fwd_edge_toggle;
+  logic fwd_edge_seen;
+  logic fwd_edge_last;
+
+  always_ff @(posedge fwd_clk) begin
+    if (write_reset) begin
+      fwd_edge_toggle <= 1'b0;
+    end else begin
+      fwd_edge_toggle <= !fwd_edge_toggle;
+    end
+  end
+
+  // The edge count matters only until the handshake is in step, so its registers
+  // stop with their clock from then on until the next core reset. The count waits
+  // for three cycles of a low, so the synchronizer holds fresh values again
+  // before an edge is counted.
+  logic request_in_step;
+  logic start_clk;
+
+  pnt_clock_gate u_start_gate (
+    .clk         (core_clk),
+    .enable      (rst || !request_in_step),
+    .test_enable (scan_en),
+    .gated_clk   (start_clk)
   );
 
+  pnt_sync u_edge_sync (
+    .clk (start_clk),
+    .d   (fwd_edge_toggle),
+    .q   (fwd_edge_seen)
+  );
+
+  always_ff @(posedge start_clk) begin
+    fwd_edge_last <= fwd_edge_seen;
+  end
+
+  // After a core reset, the first low of the request reads as a high
+  // acknowledge until four forwarded edges have been seen from the fourth cycle
+  // of the low on. The synchronizers then hold only values that the request
+  // sent, so the handshake is in step, and from then on each level of the
+  // acknowledge answers the request before it.
+  logic [1:0] request_low_cycles;
+  logic [2:0] request_low_edges;
+
+  always_ff @(posedge start_clk) begin
+    if (rst || wr_reset_req) begin
+      request_low_cycles <= '0;
+      request_low_edges  <= '0;
+    end else if (request_low_cycles != 2'd3) begin
+      request_low_cycles <= request_low_cycles + 1'b1;
+    end else if (fwd_edge_seen != fwd_edge_last && request_low_edges != 3'd4) begin
+      request_low_edges <= request_low_edges + 1'b1;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (rst) begin
+      request_in_step <= 1'b0;
+    end else if (!wr_reset_req && request_low_edges == 3'd4) begin
+      request_in_step <= 1'b1;
+    end
+  end
+
+  assign wr_reset_ack = write_reset_seen
+                     || (!wr_reset_req && !request_in_step && request_low_edges != 3'd4);
+
   // pointers seen across the crossing
   logic [ADDR_WIDTH:0] write_gray;
   logic [ADDR_WIDTH:0] read_gray;
