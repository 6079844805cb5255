diff -ruN a/rtl/pnt_regs_commit.sv b/rtl/pnt_regs_commit.sv
--- a/rtl/pnt_regs_commit.sv
+++ b/rtl/pnt_regs_commit.sv
@@ -5,6 +5,14 @@
 // rotators when that block is read out for output (out_sob, which the top drives from the read start).
 // While unlocked everything is taken at once, but only when no output is running. The APB side keeps
 // the settings stable until commit_busy has fallen again.
+//
+// A core reset leaves this side in STALE with config_request high. A request that is high there was
+// raised before the reset, with settings that may be older than the registers: it is acknowledged
+// without taking the holding register, and config_request stays high, so that the APB side starts
+// the automatic commit with the register contents once the acknowledge has fallen. A request that
+// rises after STALE has been left is taken as usual. It carries every settings write that
+// completed before the reset ended: such a request rose at most one crossing before the end, and a
+// write completes only at an apb_clk edge, a whole cycle or more after the request rose.
 module pnt_regs_commit
   import pnt_pkg::*;
 (
@@ -49,7 +57,8 @@
     WAIT_CORRELATORS,
     WAIT_SMOOTHER,
     WAIT_ROTATORS,
-    FINISHED
+    FINISHED,
+    STALE
   } state_t;
 
   state_t     state;
@@ -105,7 +114,7 @@
   // commit sequence
   always_ff @(posedge clk) begin
     if (rst) begin
-      state <= IDLE;
+      state <= STALE;
       commit_busy <= 1'b0;
       config_request <= 1'b1;
       cfg_ready <= 1'b0;
@@ -139,6 +148,13 @@
             state <= FINISHED;
           end
         end
+        // a request raised before the reset: acknowledged, never taken
+        STALE: begin
+          commit_busy <= request;
+          if (!request) begin
+            state <= IDLE;
+          end
+        end
         // FINISHED
         default: begin
           cfg_ready <= 1'b1;
diff -ruN a/rtl/pnt_regs_status.sv b/rtl/pnt_regs_status.sv
--- a/rtl/pnt_regs_status.sv
+++ b/rtl/pnt_regs_status.sv
@@ -62,8 +62,12 @@
 
   // The snapshot is loaded one cycle after the decision to take it, from a register of its own
   // that opens the snapshot's clock gate. A trigger in that cycle is already in the snapshot.
-  // After a core reset no snapshot is taken for 32 cycles: the reset drops the request, but the APB
-  // side may still see it for three of its cycles and copy the snapshot, which must not move then.
+  // After a core reset no snapshot is taken for 32 cycles. The reset drops the request, but the APB
+  // side may already have seen it, and then still copies the snapshot and acknowledges. The hold-off
+  // keeps the snapshot still until that copy is made, and lets the late acknowledge reach this side
+  // before the next request rises; otherwise the acknowledge would end the next transfer uncopied.
+  // The second is the tighter condition and sets the least apb_clk (70 MHz at 1.0625 GHz, 78 MHz
+  // at 1.1875 GHz, given in the interface description under Resets).
   // The count stops once its top bit is set, so that bit alone enables the next snapshot.
   assign start = due & ~loading & ~status_request & ~acknowledge & settle[5];
 
