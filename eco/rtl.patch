diff --git a/rtl/pnt_regs.sv b/rtl/pnt_regs.sv
index a670a87..89be404 100644
--- a/rtl/pnt_regs.sv
+++ b/rtl/pnt_regs.sv
@@ -81,8 +81,8 @@ module pnt_regs
   logic [31:0] mag_floor;
   logic [31:0] q_phase;
   logic [31:0] q_step;
-  logic [19:0] error_flags;
-  logic [19:0] irq_enable;
+  logic [20:0] error_flags;
+  logic [20:0] irq_enable;
 
   // commit, APB side
   logic        commit_request;
@@ -103,7 +103,7 @@ module pnt_regs
   logic             status_copy;
   logic             snap_locked;
   logic [3:0]       snap_lane_busy;
-  logic [19:0]      snap_errors;
+  logic [20:0]      snap_errors;
   logic [2:0][23:0] snap_phase;
   logic [2:0][15:0] snap_angle;
   logic [2:0][19:0] snap_mag;
@@ -153,8 +153,8 @@ module pnt_regs
       WORD_Q_PHASE:    read_value = q_phase;
       WORD_Q_STEP:     read_value = q_step;
       WORD_STATUS:     read_value[8:0] = {commit_pending, status_lane_busy, 3'b000, status_locked};
-      WORD_ERRORS:     read_value[19:0] = error_flags;
-      WORD_IRQ_ENABLE: read_value[19:0] = irq_enable;
+      WORD_ERRORS:     read_value[20:0] = error_flags;
+      WORD_IRQ_ENABLE: read_value[20:0] = irq_enable;
       10'h010:         read_value[23:0] = status_phase[0];
       10'h011:         read_value = {status_skipped[0], 10'b0, status_shift[0], status_angle[0]};
       10'h012:         read_value = {2'b00, status_count[0], 4'b0000, status_mag[0]};
@@ -261,7 +261,7 @@ module pnt_regs
         lane_reset <= apb_pwdata[3:0];
       end
       if (write_irq_enable) begin
-        irq_enable <= apb_pwdata[19:0];
+        irq_enable <= apb_pwdata[20:0];
       end
     end
   end
@@ -272,8 +272,8 @@ module pnt_regs
       error_flags <= '0;
       apb_irq <= 1'b0;
     end else begin
-      error_flags <= error_flags & ~({20{write_errors}} & apb_pwdata[19:0])
-                   | {20{status_copy}} & snap_errors;
+      error_flags <= error_flags & ~({21{write_errors}} & apb_pwdata[20:0])
+                   | {21{status_copy}} & snap_errors;
       apb_irq <= |(error_flags & irq_enable);
     end
   end
diff --git a/rtl/pnt_regs_status.sv b/rtl/pnt_regs_status.sv
index 5d09e61..f756d0c 100644
--- a/rtl/pnt_regs_status.sv
+++ b/rtl/pnt_regs_status.sv
@@ -2,7 +2,8 @@
 //
 // A snapshot of the status inputs is taken every 512 cycles and whenever lock changes or an error
 // pulse comes, and handed to the APB side by a four-phase handshake. Error pulses are collected
-// between snapshots, so none is lost while a transfer is open.
+// between snapshots, so none is lost while a transfer is open. A fall of lock is collected and
+// handed over the same way, as error bit 20.
 module pnt_regs_status (
   input  logic             clk,
   input  logic             rst,
@@ -29,7 +30,7 @@ module pnt_regs_status (
   // snapshot, stable while status_request is high
   output logic             snap_locked,
   output logic [3:0]       snap_lane_busy,
-  output logic [19:0]      snap_errors,
+  output logic [20:0]      snap_errors,
   output logic [2:0][23:0] snap_phase,
   output logic [2:0][15:0] snap_angle,
   output logic [2:0][19:0] snap_mag,
@@ -49,6 +50,9 @@ module pnt_regs_status (
   logic        start;
   logic        loading;
   logic        snapshot_load;
+  logic        lock_lost;
+  logic        pending_lock_lost;
+  logic [5:0]  settle;
 
   pnt_sync u_acknowledge_sync (
     .clk (clk),
@@ -58,7 +62,18 @@ module pnt_regs_status (
 
   // The snapshot is loaded one cycle after the decision to take it, from a register of its own
   // that opens the snapshot's clock gate. A trigger in that cycle is already in the snapshot.
-  assign start = due & ~loading & ~status_request & ~acknowledge;
+  // After a core reset no snapshot is taken for 32 cycles: the reset drops the request, but the APB
+  // side may still see it for three of its cycles and copy the snapshot, which must not move then.
+  // The count stops once its top bit is set, so that bit alone enables the next snapshot.
+  assign start = due & ~loading & ~status_request & ~acknowledge & settle[5];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      settle <= '0;
+    end else if (~settle[5]) begin
+      settle <= settle + 6'd1;
+    end
+  end
 
   // triggers and handshake
   always_ff @(posedge clk) begin
@@ -107,6 +122,17 @@ module pnt_regs_status (
     end
   end
 
+  // a fall of lock, collected like the errors; one register, so it is clocked every cycle
+  assign lock_lost = locked_last & ~locked;
+
+  always_ff @(posedge clk) begin
+    if (rst || loading) begin
+      pending_lock_lost <= 1'b0;
+    end else begin
+      pending_lock_lost <= pending_lock_lost | lock_lost;
+    end
+  end
+
   // The snapshot has no reset: a core reset drops the request, and the APB side may still copy
   // the snapshot for a few cycles on its delayed view of it, so the data must not move then.
   logic snapshot_clk;
@@ -121,7 +147,7 @@ module pnt_regs_status (
   always_ff @(posedge snapshot_clk) begin
     snap_locked <= locked;
     snap_lane_busy <= lane_busy;
-    snap_errors <= pending_errors | errors;
+    snap_errors <= {pending_lock_lost | lock_lost, pending_errors | errors};
     snap_phase <= st_phase;
     snap_angle <= st_angle;
     snap_mag <= st_mag;
