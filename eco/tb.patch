diff -ruN a/tb/pnt_tb.sv b/tb/pnt_tb.sv
--- a/tb/pnt_tb.sv
+++ b/tb/pnt_tb.sv
@@ -207,8 +207,11 @@
     forever @(posedge core_clk);
   endtask
 
+  // A run of several parts moves the limit on at the start of each part.
+  longint watchdog_cycle = WATCHDOG_CYCLES;
+
   initial begin
-    wait (core_cycle == WATCHDOG_CYCLES);
+    wait (core_cycle >= watchdog_cycle);
     fail("watchdog expired");
     finish_run();
   end
@@ -337,6 +340,10 @@
   int pause_bin = -1;
   int pause_cycles = 0;
 
+  // a second sob on one lane in every block pushed, off while the bin is -1
+  int sob_fault_lane = 0;
+  int sob_fault_bin = -1;
+
   function automatic void push_block(int block);
     lane_item_t item;
     lane_item_t idle;
@@ -354,7 +361,7 @@
           end
         end
         item.valid = 1'b1;
-        item.sob = (bin == 0);
+        item.sob = (bin == 0) || (band == sob_fault_lane && bin == sob_fault_bin);
         item.data = case_in[(block * BANDS + band) * BINS + bin];
         item.block = block;
         item.bin = bin;
@@ -1118,7 +1125,8 @@
       release_cycle = core_cycle;
       wait_new_lock(release_cycle, 3 * BINS, $sformatf("lock after lane %0d reset", lane));
       reg_expect(ADDR_STATUS, 32'h1, 32'h1, $sformatf("STATUS locked after lane %0d reset", lane));
-      reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, $sformatf("ERRORS after lane %0d reset", lane));
+      reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, LOCK_LOST, $sformatf("ERRORS after lane %0d reset", lane));
+      reg_write(ADDR_ERRORS, LOCK_LOST);
     end
 
     // Lane 0 leads by the full six cycles of skew and the others pause for two cycles as its reset
@@ -1137,7 +1145,8 @@
     reg_write(ADDR_LANE_RESET, 32'h0);
     release_cycle = core_cycle;
     wait_new_lock(release_cycle, 3 * BINS, "lock after reset of a full lane");
-    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after reset of a full lane");
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, LOCK_LOST, "ERRORS after reset of a full lane");
+    reg_write(ADDR_ERRORS, LOCK_LOST);
 
     // Unlocked and with the output stopped, a commit lands at once. The output can run on for a
     // block and a half after lock drops, so the commit waits three blocks.
@@ -1200,9 +1209,9 @@
     u_lane1.set_clock(0);
     u_monitor.resync();
     wait_unlocked(BINS, "lock dropped when lane 1 clock stopped");
-    expect_error(ERR_ALL, lane_bit(ERR_STARVED, 1), "starvation of lane 1 after its clock stopped");
+    expect_error(ERR_ALL, lane_bit(ERR_STARVED, 1) | LOCK_LOST, "starvation of lane 1 after its clock stopped");
     expect_irq(1'b1, "interrupt after lane 1 clock stopped");
-    check_irq_mask(lane_bit(ERR_STARVED, 1), "starvation");
+    check_irq_mask(lane_bit(ERR_STARVED, 1) | LOCK_LOST, "starvation");
     reg_write(ADDR_LANE_RESET, 32'h2);
     expect_poll(ADDR_STATUS, 32'h1 << (STATUS_BUSY_LSB + 1), 32'h1 << (STATUS_BUSY_LSB + 1), BINS,
                 "lane 1 busy in reset without clock", cycles);
@@ -1226,16 +1235,16 @@
     expect_poll(ADDR_STATUS, 32'h1 << STATUS_BUSY_LSB, 32'h1 << STATUS_BUSY_LSB, BINS, "lane 0 busy in reset",
                 cycles);
     wait_cycles(1400);
-    reg_expect(ADDR_ERRORS, ERR_ALL, 32'h0, "no timeout while lane 0 is held in reset");
+    reg_expect(ADDR_ERRORS, ERR_ALL, LOCK_LOST, "no timeout while lane 0 is held in reset");
 
     // lane 0 clock stops while its reset is held, so the release waits for the write side
     u_lane0.set_clock(0);
     reg_write(ADDR_LANE_RESET, 32'h0);
     expect_poll(ADDR_ERRORS, lane_bit(ERR_TIMEOUT, 0), lane_bit(ERR_TIMEOUT, 0), 4 * BINS,
                 "timeout of lane 0 in its release", cycles);
-    reg_expect(ADDR_ERRORS, ERR_ALL, lane_bit(ERR_TIMEOUT, 0), "only the release timeout");
+    reg_expect(ADDR_ERRORS, ERR_ALL, lane_bit(ERR_TIMEOUT, 0) | LOCK_LOST, "only the release timeout");
     reg_expect(ADDR_STATUS, 32'h1 << STATUS_BUSY_LSB, 32'h1 << STATUS_BUSY_LSB, "lane 0 busy without clock");
-    check_irq_mask(lane_bit(ERR_TIMEOUT, 0), "release timeout");
+    check_irq_mask(lane_bit(ERR_TIMEOUT, 0) | LOCK_LOST, "release timeout");
 
     // the sequence completes by itself once the clock returns
     u_lane0.set_clock(1);
@@ -1274,6 +1283,8 @@
         reg_write(ADDR_LANE_RESET, 32'h0);
         release_cycle = core_cycle;
         wait_new_lock(release_cycle, 3 * BINS, $sformatf("lock with lane %0d leading", lane));
+        reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, LOCK_LOST, $sformatf("lock lost by the reset of lane %0d", lane));
+        reg_write(ADDR_ERRORS, LOCK_LOST);
       end
       wait_bin(lane, 200);
       for (int other = 0; other < BANDS; other++) begin
@@ -1349,28 +1360,30 @@
     u_monitor.resync();
     event_cycle = core_cycle;
     wait_unlocked(BINS, "lock dropped on a misplaced sob");
-    expect_error(ERR_ALL, lane_bit(ERR_MISPLACED, 0), "misplaced sob on lane 0");
+    expect_error(ERR_ALL, lane_bit(ERR_MISPLACED, 0) | LOCK_LOST, "misplaced sob on lane 0");
     expect_irq(1'b1, "interrupt for a misplaced sob");
-    check_irq_mask(lane_bit(ERR_MISPLACED, 0), "misplaced sob");
+    check_irq_mask(lane_bit(ERR_MISPLACED, 0) | LOCK_LOST, "misplaced sob");
     wait_new_lock(event_cycle, 3 * BINS, "lock after a misplaced sob");
     reg_write(ADDR_ERRORS, 32'h0);
-    reg_expect(ADDR_ERRORS, ERR_ALL, lane_bit(ERR_MISPLACED, 0), "ERRORS kept on a write of zeros");
+    reg_expect(ADDR_ERRORS, ERR_ALL, lane_bit(ERR_MISPLACED, 0) | LOCK_LOST, "ERRORS kept on a write of zeros");
     reg_write(ADDR_ERRORS, lane_bit(ERR_MISPLACED, 0));
+    reg_expect(ADDR_ERRORS, ERR_ALL, LOCK_LOST, "lock lost kept when the lane bit is cleared");
+    reg_write(ADDR_ERRORS, LOCK_LOST);
     reg_expect(ADDR_ERRORS, ERR_ALL, 32'h0, "ERRORS cleared by writing one");
     expect_irq(1'b0, "interrupt cleared with ERRORS");
 
     // missing sob on lane 1, first with its interrupt masked
-    reg_write(ADDR_IRQ_ENABLE, ERR_ALL & ~lane_bit(ERR_MISSING, 1));
+    reg_write(ADDR_IRQ_ENABLE, ERR_ALL & ~(lane_bit(ERR_MISSING, 1) | LOCK_LOST));
     wait_bin(1, 300);
     u_lane1.lose_next_sob();
     u_monitor.resync();
     event_cycle = core_cycle;
     wait_unlocked(BINS, "lock dropped on a missing sob");
-    expect_error(ERR_ALL, lane_bit(ERR_MISSING, 1), "missing sob on lane 1");
+    expect_error(ERR_ALL, lane_bit(ERR_MISSING, 1) | LOCK_LOST, "missing sob on lane 1");
     expect_irq(1'b0, "missing sob masked");
     reg_write(ADDR_IRQ_ENABLE, ERR_ALL);
     expect_irq(1'b1, "interrupt for a missing sob");
-    check_irq_mask(lane_bit(ERR_MISSING, 1), "missing sob");
+    check_irq_mask(lane_bit(ERR_MISSING, 1) | LOCK_LOST, "missing sob");
     wait_new_lock(event_cycle, 3 * BINS, "lock after a missing sob");
     clear_errors();
     expect_irq(1'b0, "interrupt cleared after the missing sob");
@@ -1383,9 +1396,9 @@
     expect_poll(ADDR_ERRORS, lane_bit(ERR_OVERFLOW, 0), lane_bit(ERR_OVERFLOW, 0), 2 * BINS,
                 "overflow of lane 0", cycles);
     u_lane0.set_period(core_period_ps);
-    reg_expect(ADDR_ERRORS, ERR_ALL & ~lane_bit(ERR_OVERFLOW, 0), 32'h0, "only the overflow bit");
+    reg_expect(ADDR_ERRORS, ERR_ALL & ~lane_bit(ERR_OVERFLOW, 0), LOCK_LOST, "only the overflow and lock lost bits");
     expect_irq(1'b1, "interrupt for an overflow");
-    check_irq_mask(lane_bit(ERR_OVERFLOW, 0), "overflow");
+    check_irq_mask(lane_bit(ERR_OVERFLOW, 0) | LOCK_LOST, "overflow");
     reg_expect(ADDR_STATUS, 32'h1, 32'h0, "lock dropped on an overflow");
     realign_lane0();
     event_cycle = core_cycle;
@@ -1395,6 +1408,580 @@
     expect_irq(1'b0, "interrupt cleared after the overflow");
   endtask
 
+  // APB edge count and the last rise of apb_irq. A rise first sampled at edge k means that ERRORS
+  // or IRQ_ENABLE changed at edge k - 2.
+  longint apb_edge = 0;
+  longint irq_rise = -1;
+  logic   irq_last = 1'b0;
+
+  always @(posedge apb_clk) begin
+    apb_edge <= apb_edge + 1;
+    if (apb_irq === 1'b1 && irq_last !== 1'b1) begin
+      irq_rise = apb_edge;
+    end
+    irq_last = apb_irq;
+  end
+
+  // The first ERRORS value that is not 0 must hold all of the expected bits at once, because the
+  // lane bit and lock lost of one fault come in one snapshot.
+  task automatic expect_first_errors(logic [31:0] value, string what);
+    logic [31:0] data;
+    longint start;
+    start = core_cycle;
+    do begin
+      reg_read(ADDR_ERRORS, data);
+    end while (data === 32'h0 && core_cycle - start < 3 * BINS);
+    if (data !== value) begin
+      fail($sformatf("%s: ERRORS first reads %08h, expected %08h", what, data, value));
+    end
+  endtask
+
+  // ERRORS changed within the limit of the edge given, as seen from apb_irq with bit 20 enabled
+  task automatic expect_irq_within(longint since, int limit_edges, string what);
+    longint changed;
+    repeat (limit_edges + 4) @(posedge apb_clk);
+    changed = irq_rise - 2;
+    if (irq_rise < 0 || changed < since) begin
+      fail($sformatf("%s: apb_irq never rose", what));
+    end else if (changed - since > limit_edges) begin
+      fail($sformatf("%s: ERRORS set %0d APB cycles after the event, limit %0d", what, changed - since,
+                     limit_edges));
+    end else begin
+      note($sformatf("%s: ERRORS set %0d APB cycles after the event", what, changed - since));
+    end
+  endtask
+
+  // Edges between the end of an access at the master and the edge at which its write lands. It is
+  // measured once with apb_irq, because the two simulators need not agree on it.
+  int write_lag = -1;
+
+  // apb_irq follows a register write one APB cycle after the write lands
+  task automatic expect_irq_follows(logic value, string what);
+    repeat (write_lag) @(posedge apb_clk);
+    @(posedge apb_clk);
+    if (apb_irq !== ~value) begin
+      fail($sformatf("%s: apb_irq is %b in the cycle after the write, expected %b", what, apb_irq, ~value));
+    end
+    @(posedge apb_clk);
+    if (apb_irq !== value) begin
+      fail($sformatf("%s: apb_irq is %b two cycles after the write, expected %b", what, apb_irq, value));
+    end
+  endtask
+
+  task automatic read_now(logic [11:0] address, output logic [31:0] data, input string what);
+    logic error;
+    u_apb.access_now(1'b0, address, 32'h0, data, error);
+    if (error !== 1'b0) begin
+      fail($sformatf("%s: read of %03h gave pslverr %b", what, address, error));
+    end
+  endtask
+
+  task automatic write_now(logic [11:0] address, logic [31:0] data, string what);
+    logic [31:0] read_data;
+    logic error;
+    u_apb.access_now(1'b1, address, data, read_data, error);
+    if (error !== 1'b0) begin
+      fail($sformatf("%s: write of %03h gave pslverr %b", what, address, error));
+    end
+  endtask
+
+  task automatic apb_reset_begin();
+    @(posedge apb_clk);
+    apb_rst_n <= 1'b0;
+    repeat (4) @(posedge apb_clk);
+    apb_reset_checking = 1;
+  endtask
+
+  task automatic apb_reset_end();
+    repeat (8) @(posedge apb_clk);
+    apb_reset_checking = 0;
+    apb_rst_n <= 1'b1;
+  endtask
+
+  // lane reset of a locked block, released once lock has gone, then a new lock
+  task automatic lane_reset_cycle(int lane, string what);
+    longint release_cycle;
+    reg_write(ADDR_LANE_RESET, 32'h1 << lane);
+    u_monitor.resync();
+    expect_first_errors(LOCK_LOST, what);
+    reg_write(ADDR_LANE_RESET, 32'h0);
+    release_cycle = core_cycle;
+    reg_write(ADDR_ERRORS, LOCK_LOST);
+    wait_new_lock(release_cycle, 3 * BINS, {what, ", lock again"});
+  endtask
+
+  // every cause of a lost lock, and lane errors and resets that find no lock to lose
+  task automatic run_lock_lost();
+    int offsets[BANDS];
+    longint event_edge;
+    longint event_cycle;
+    int cycles;
+
+    offsets = '{0, 1, 0, 1};
+    bring_up(traffic_case, offsets, 1);
+    reg_write(ADDR_IRQ_ENABLE, LOCK_LOST);
+    wait_matched(2, 5 * BINS, "output before the first fault");
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS in clean traffic");
+    expect_irq(1'b0, "no interrupt in clean traffic");
+
+    // Each lane in turn stops for 40 cycles while locked. An early lane overflows before the
+    // 12-cycle limit, which is reported as starvation of the stopped lane.
+    for (int lane = 0; lane < BANDS; lane++) begin
+      wait_bin(lane, 100 + 50 * lane);
+      irq_rise = -1;
+      event_edge = apb_edge;
+      event_cycle = core_cycle;
+      hold_back(lane, 40);
+      u_monitor.resync();
+      expect_first_errors(lane_bit(ERR_STARVED, lane) | LOCK_LOST, $sformatf("lane %0d stopped while locked", lane));
+
+      // The lane runs dry a few cycles after it stops and lock drops at most 13 cycles later, so
+      // the limit has three APB cycles on top of the 16 that the specification allows.
+      expect_irq_within(event_edge, 16 + 3, $sformatf("lock lost by starvation of lane %0d", lane));
+      set_skew(offsets);
+      reg_write(ADDR_ERRORS, ERR_ALL);
+      reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS cleared after a starved lane");
+      wait_new_lock(event_cycle, 4 * BINS, $sformatf("lock after lane %0d stopped", lane));
+    end
+
+    // lane reset while locked: lock lost and no lane bit
+    wait_bin(1, 200);
+    irq_rise = -1;
+    reg_write(ADDR_LANE_RESET, 32'h2);
+    event_edge = apb_edge;
+    u_monitor.resync();
+    expect_first_errors(LOCK_LOST, "lane 1 reset while locked");
+    expect_irq_within(event_edge, 16 + 1, "lock lost by a lane reset");
+    reg_write(ADDR_LANE_RESET, 32'h0);
+    event_cycle = core_cycle;
+    reg_write(ADDR_ERRORS, LOCK_LOST);
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "lock lost cleared after the lane reset");
+    wait_new_lock(event_cycle, 3 * BINS, "lock after the lane 1 reset");
+
+    // forwarded clock of lane 3 stops while locked
+    wait_bin(3, 300);
+    irq_rise = -1;
+    event_edge = apb_edge;
+    u_lane3.set_clock(0);
+    u_monitor.resync();
+    expect_first_errors(lane_bit(ERR_STARVED, 3) | LOCK_LOST, "lane 3 clock stopped while locked");
+    expect_irq_within(event_edge, 16 + 3, "lock lost by the stopped clock of lane 3");
+    reg_write(ADDR_ERRORS, ERR_ALL);
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS cleared after the stopped clock");
+
+    // With lane 3 stopped the aligner hunts. A misplaced sob there is no error, and a lane reset
+    // finds no lock to lose, but its timeout is a lane error.
+    u_lane0.misplace_sob(50);
+    wait_cycles(2 * BINS);
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "misplaced sob while hunting");
+    reg_expect(ADDR_STATUS, 32'h1, 32'h0, "hunting with lane 3 stopped");
+    reg_write(ADDR_LANE_RESET, 32'h8);
+    expect_first_errors(lane_bit(ERR_TIMEOUT, 3), "lane 3 timeout while hunting");
+    expect_irq(1'b0, "no lock lost while hunting");
+
+    // recovery
+    u_lane3.set_clock(1);
+    reg_write(ADDR_LANE_RESET, 32'h0);
+    event_cycle = core_cycle;
+    reg_write(ADDR_ERRORS, ERR_ALL);
+    set_skew(offsets);
+    wait_new_lock(event_cycle, 4 * BINS, "lock after lane 3 clock starts");
+    wait_matched(1, 2 * BINS, "output after lane 3 recovers");
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after lane 3 recovers");
+
+    // core reset while locked: its own fall of lock sets nothing
+    wait_bin(0, 300);
+    core_rst_n <= 1'b0;
+    u_monitor.resync();
+    wait_cycles(24);
+    core_rst_n <= 1'b1;
+    event_cycle = core_cycle;
+    wait_new_lock(event_cycle, 2 * BINS, "lock after core reset");
+    wait_matched(1, 2 * BINS, "output after core reset");
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after a core reset while locked");
+    expect_irq(1'b0, "no interrupt after a core reset");
+  endtask
+
+  // each reset alone in mid-traffic, with an access in the first APB cycle after it
+  task automatic run_lock_lost_resets();
+    int offsets[BANDS];
+    int delays[8] = '{0, 2, 4, 8, 16, 32, 64, 200};
+    logic [31:0] data;
+    logic [31:0] kept;
+    longint event_cycle;
+    longint event_edge;
+    bit seen_set;
+
+    offsets = '{0, 1, 2, 1};
+    bring_up(traffic_case, offsets, 1);
+    reg_write(ADDR_IRQ_ENABLE, ERR_ALL);
+    wait_matched(2, 5 * BINS, "output before the resets");
+
+    // core reset: bits already set stay, and the reset adds none
+    wait_bin(2, 100);
+    u_lane2.misplace_sob(50);
+    u_monitor.resync();
+    event_cycle = core_cycle;
+    kept = lane_bit(ERR_MISPLACED, 2) | LOCK_LOST;
+    expect_first_errors(kept, "misplaced sob on lane 2 before the core reset");
+    wait_new_lock(event_cycle, 3 * BINS, "lock before the core reset");
+    wait_bin(0, 300);
+    core_rst_n <= 1'b0;
+    u_monitor.resync();
+    wait_cycles(24);
+    core_rst_n <= 1'b1;
+    event_cycle = core_cycle;
+    wait (!u_apb.busy);
+    read_now(ADDR_ERRORS, data, "first access after core reset");
+    if (data !== kept) begin
+      fail($sformatf("ERRORS in the first cycle after core reset reads %08h, expected %08h", data, kept));
+    end
+    write_now(ADDR_IRQ_ENABLE, LOCK_LOST, "second access after core reset");
+    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, LOCK_LOST, "IRQ_ENABLE written after core reset");
+    wait_new_lock(event_cycle, 2 * BINS, "lock after core reset");
+    wait_matched(1, 2 * BINS, "output after core reset");
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, kept, "ERRORS kept over core reset");
+    expect_irq(1'b1, "lock lost kept over core reset");
+    reg_write(ADDR_ERRORS, ERR_ALL);
+    expect_irq(1'b0, "interrupt cleared after core reset");
+
+    // A lane reset inside a core reset loses no lock of its own.
+    wait_bin(0, 200);
+    core_rst_n <= 1'b0;
+    u_monitor.resync();
+    wait_cycles(8);
+    reg_write(ADDR_LANE_RESET, 32'h2);
+    core_rst_n <= 1'b1;
+    reg_write(ADDR_LANE_RESET, 32'h0);
+    event_cycle = core_cycle;
+    wait_new_lock(event_cycle, 3 * BINS, "lock after a lane reset inside a core reset");
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "lane reset inside a core reset");
+
+    // Core reset at growing delays after a lane reset that drops lock. A fall that reached ERRORS
+    // stays, one still in the core is dropped, so once the bit is seen it must stay for every
+    // longer delay, and 200 cycles is longer than the 16 APB cycles the transfer may take.
+    seen_set = 0;
+    foreach (delays[step]) begin
+      wait_bin(0, 200);
+      reg_write(ADDR_LANE_RESET, 32'h2);
+      wait_cycles(delays[step]);
+      core_rst_n <= 1'b0;
+      u_monitor.resync();
+      wait_cycles(24);
+      core_rst_n <= 1'b1;
+      reg_write(ADDR_LANE_RESET, 32'h0);
+      event_cycle = core_cycle;
+      wait_new_lock(event_cycle, 3 * BINS, $sformatf("lock after core reset %0d cycles after a lane reset",
+                                                     delays[step]));
+      reg_read(ADDR_ERRORS, data);
+      note($sformatf("core reset %0d cycles after a lane reset: ERRORS %08h", delays[step], data));
+      if ((data & ~LOCK_LOST) !== 32'h0) begin
+        fail($sformatf("core reset after a lane reset: ERRORS %08h holds more than lock lost", data));
+      end
+      if (data[ERR_LOCK_LOST]) begin
+        seen_set = 1;
+      end else if (seen_set) begin
+        fail($sformatf("lock lost dropped by a core reset %0d cycles after the fall, after a shorter delay kept it",
+                       delays[step]));
+      end
+      reg_write(ADDR_ERRORS, ERR_ALL);
+    end
+    if (!seen_set) begin
+      fail("lock lost was never kept, even by a core reset 200 cycles after the fall");
+    end
+
+    // APB reset: ERRORS and IRQ_ENABLE go to 0, and a fall already copied is not sent again
+    wait_bin(0, 100);
+    u_lane0.misplace_sob(50);
+    u_monitor.resync();
+    event_cycle = core_cycle;
+    expect_first_errors(lane_bit(ERR_MISPLACED, 0) | LOCK_LOST, "misplaced sob on lane 0 before the APB reset");
+    reg_write(ADDR_IRQ_ENABLE, ERR_ALL);
+    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, ERR_ALL, "IRQ_ENABLE with lock lost");
+    expect_irq(1'b1, "interrupt before the APB reset");
+    wait_new_lock(event_cycle, 3 * BINS, "lock before the APB reset");
+    wait_bin(0, 300);
+    apb_reset_begin();
+    apb_reset_end();
+    read_now(ADDR_ERRORS, data, "first access after APB reset");
+    if (data !== 32'h0) begin
+      fail($sformatf("ERRORS in the first cycle after APB reset reads %08h", data));
+    end
+    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after APB reset");
+    expect_irq(1'b0, "interrupt after APB reset");
+    wait_cycles(2 * BINS);
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS two blocks after APB reset");
+    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "core locked through the APB reset");
+
+    // a fall of lock inside the APB reset arrives with the first snapshot after it
+    wait_bin(1, 100);
+    apb_reset_begin();
+    u_lane1.misplace_sob(20);
+    u_monitor.resync();
+    event_cycle = core_cycle;
+    apb_reset_end();
+    event_edge = apb_edge;
+    irq_rise = -1;
+    write_now(ADDR_IRQ_ENABLE, LOCK_LOST, "first access after APB reset");
+    expect_irq_within(event_edge, 16, "lock lost inside the APB reset");
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, lane_bit(ERR_MISPLACED, 1) | LOCK_LOST, "fall of lock inside the APB reset");
+    reg_write(ADDR_ERRORS, ERR_ALL);
+    wait_new_lock(event_cycle, 3 * BINS, "lock after a fault inside the APB reset");
+
+    // lane reset: lock lost once, and never by a lane reset that finds the block unlocked
+    wait_bin(2, 200);
+    reg_write(ADDR_LANE_RESET, 32'h4);
+    u_monitor.resync();
+    expect_first_errors(LOCK_LOST, "lane 2 reset while locked");
+    reg_write(ADDR_LANE_RESET, 32'h5);
+    reg_write(ADDR_ERRORS, LOCK_LOST);
+    wait_cycles(2 * BINS);
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "lane 0 reset while unlocked");
+    reg_write(ADDR_LANE_RESET, 32'h0);
+    event_cycle = core_cycle;
+
+    // Under Verilator an access that starts in the cycle in which the last one ends takes over its
+    // late write strobe, so the read starts one cycle on, which is where that write lands.
+    @(posedge apb_clk);
+    read_now(ADDR_ERRORS, data, "first access after the lane resets");
+    if (data !== 32'h0) begin
+      fail($sformatf("ERRORS in the first cycle after the lane resets reads %08h", data));
+    end
+    wait_new_lock(event_cycle, 3 * BINS, "lock after the lane resets");
+    wait_matched(1, 2 * BINS, "output after the lane resets");
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after the lane resets");
+  endtask
+
+  // interrupt of lock lost, a clear against a new fall, and locks far shorter than a snapshot period
+  task automatic run_lock_lost_irq();
+    int offsets[BANDS];
+    logic [31:0] data;
+    longint lane_edge;
+    longint clear_edge;
+    longint copy_edge;
+    longint event_cycle;
+    int clears_same;
+    int clears_after;
+    int clears_before;
+    bit expected;
+
+    offsets = '{0, 2, 1, 2};
+    bring_up(traffic_case, offsets, 1);
+    reg_write(ADDR_IRQ_ENABLE, LOCK_LOST);
+    wait_matched(2, 5 * BINS, "output before the interrupt checks");
+    expect_irq(1'b0, "no interrupt in clean traffic");
+
+    // enabled, masked, enabled again, a write of 0, then cleared
+    wait_bin(0, 200);
+    irq_rise = -1;
+    reg_write(ADDR_LANE_RESET, 32'h1);
+    lane_edge = apb_edge;
+    u_monitor.resync();
+    expect_irq_within(lane_edge, 16 + 1, "interrupt of a lane reset while locked");
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, LOCK_LOST, "ERRORS after a lane reset while locked");
+    reg_write(ADDR_IRQ_ENABLE, ERR_ALL & ~LOCK_LOST);
+    expect_irq(1'b0, "lock lost masked");
+    irq_rise = -1;
+    reg_write(ADDR_IRQ_ENABLE, LOCK_LOST);
+    lane_edge = apb_edge;
+    repeat (6) @(posedge apb_clk);
+    write_lag = int'(irq_rise - 2 - lane_edge);
+    note($sformatf("IRQ_ENABLE write lands %0d APB cycles after the access ends", write_lag));
+    if (irq_rise < 0 || write_lag < 0 || write_lag > 1) begin
+      fail($sformatf("apb_irq did not follow the IRQ_ENABLE write within two cycles (rise at %0d, write at %0d)",
+                     irq_rise, lane_edge));
+      write_lag = 0;
+    end
+    reg_write(ADDR_ERRORS, ~LOCK_LOST);
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, LOCK_LOST, "lock lost kept by a write of 0 to it");
+    expect_irq(1'b1, "interrupt kept by a write of 0 to lock lost");
+    reg_write(ADDR_ERRORS, LOCK_LOST);
+    expect_irq_follows(1'b0, "lock lost cleared");
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after lock lost is cleared");
+    reg_write(ADDR_LANE_RESET, 32'h0);
+    event_cycle = core_cycle;
+    wait_new_lock(event_cycle, 3 * BINS, "lock after the interrupt checks");
+
+    // The clear of lock lost is stepped over the cycle in which the fall of a lane reset reaches
+    // ERRORS, which apb_irq shows afterwards. A clear in that cycle or before it leaves the bit
+    // set, and a clear after it removes the bit.
+    clears_same = 0;
+    clears_after = 0;
+    clears_before = 0;
+    for (int delay = 1; delay < 10; delay++) begin
+      wait_bin(1, 150);
+      irq_rise = -1;
+      reg_write(ADDR_LANE_RESET, 32'h2);
+      lane_edge = apb_edge;
+      u_monitor.resync();
+      repeat (delay) @(posedge apb_clk);
+      write_now(ADDR_ERRORS, LOCK_LOST, "clear against a new fall");
+      clear_edge = apb_edge + write_lag;
+      repeat (24) @(posedge apb_clk);
+      if (irq_rise < 0) begin
+        fail($sformatf("clear %0d cycles after a lane reset: lock lost never reached ERRORS", delay));
+        expected = 1'b1;
+      end else begin
+        copy_edge = irq_rise - 2;
+        expected = clear_edge <= copy_edge;
+        if (clear_edge == copy_edge) clears_same++;
+        if (clear_edge > copy_edge) clears_after++;
+        if (clear_edge < copy_edge) clears_before++;
+        note($sformatf("clear at APB cycle %0d after the lane reset, fall copied at cycle %0d", clear_edge - lane_edge,
+                       copy_edge - lane_edge));
+      end
+      reg_read(ADDR_ERRORS, data);
+      if (data !== (expected ? LOCK_LOST : 32'h0)) begin
+        fail($sformatf("clear at %0d, fall copied at %0d: ERRORS reads %08h", clear_edge - lane_edge,
+                       copy_edge - lane_edge, data));
+      end
+      if (apb_irq !== expected) begin
+        fail($sformatf("clear at %0d, fall copied at %0d: apb_irq is %b", clear_edge - lane_edge,
+                       copy_edge - lane_edge, apb_irq));
+      end
+      reg_write(ADDR_LANE_RESET, 32'h0);
+      event_cycle = core_cycle;
+      reg_write(ADDR_ERRORS, LOCK_LOST);
+      wait_new_lock(event_cycle, 3 * BINS, "lock after a clear against a fall");
+    end
+    if (clears_same == 0 || clears_after == 0 || clears_before == 0) begin
+      fail($sformatf("clear sweep: %0d clears before the copy, %0d in its cycle, %0d after it; each needs one",
+                     clears_before, clears_same, clears_after));
+    end
+
+    // Lane 0 carries a second sob at bin 4 of every block, so each lock lasts about five cycles.
+    // Idle gaps of different lengths move the locks against the status timer. Every one of these
+    // short locks must leave lock lost behind.
+    sob_fault_lane = 0;
+    sob_fault_bin = 4;
+    for (int toggle = 0; toggle < 12; toggle++) begin
+      expect_first_errors(lane_bit(ERR_MISPLACED, 0) | LOCK_LOST, $sformatf("short lock %0d", toggle));
+      reg_write(ADDR_ERRORS, ERR_ALL);
+      pause_bin = 300;
+      pause_cycles = 1 + 37 * toggle;
+    end
+    sob_fault_bin = -1;
+    u_monitor.resync();
+    event_cycle = core_cycle;
+    wait_cycles(3 * BINS);
+    reg_write(ADDR_ERRORS, ERR_ALL);
+    wait_new_lock(event_cycle, 4 * BINS, "lock once the second sob has gone");
+    wait_matched(1, 2 * BINS, "output once the second sob has gone");
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS once the second sob has gone");
+  endtask
+
+  // Short core resets, each just after a timer snapshot of the idle core. With no traffic STATUS
+  // stays 0, and only a snapshot taken after the reset can show the lanes busy. The synchronized
+  // reset ends two cycles after the pin, snapshots wait 32 cycles more, a copy comes at least one
+  // apb_clk edge after its snapshot, and a read returns STATUS as it stood at the end of its setup
+  // phase. So a read that starts within 34 cycles of the pin's release must still read 0.
+  task automatic run_status_after_reset();
+    int offsets[BANDS];
+    int lengths[8] = '{3, 22, 7, 15, 4, 11, 18, 9};
+    logic [31:0] data;
+    longint release_cycle;
+    longint release_time;
+    longint read_time;
+    longint limit_time;
+    longint earliest_change;
+    longint change_time;
+    int trial;
+
+    load_case(traffic_case);
+    power_up();
+    wait_idle_lanes(2000);
+    expect_commit_idle();
+    configure(3);
+    commit_and_wait(2000);
+
+    // first reset at any point, so that the timer of every later one is known
+    wait_cycles(100);
+    core_rst_n <= 1'b0;
+    wait_cycles(3);
+    core_rst_n <= 1'b1;
+    release_cycle = core_cycle;
+
+    limit_time = 34 * core_period_ps;
+    earliest_change = -1;
+    trial = 0;
+    foreach (lengths[step]) begin
+      for (int delay = 0; delay < 4; delay++) begin
+
+        // The timer snapshot one period earlier has put the idle lanes into STATUS. The pin falls
+        // so that the synchronized reset acts 2, 4, 6 or 8 cycles after the second timer snapshot.
+        wait_cycles(int'(release_cycle + 2 * BINS - 64 - core_cycle));
+        reg_expect(ADDR_STATUS, 32'hF1, 32'h0, $sformatf("STATUS before core reset %0d", trial));
+        wait_cycles(int'(release_cycle + 2 * BINS + 4 + 2 * delay - core_cycle));
+        core_rst_n <= 1'b0;
+        wait_cycles(lengths[step]);
+        core_rst_n <= 1'b1;
+        release_cycle = core_cycle;
+        release_time = $time;
+
+        // back-to-back reads of STATUS from the release on
+        change_time = -1;
+        @(posedge apb_clk);
+        while ($time - release_time < 3 * limit_time) begin
+          read_time = $time;
+          read_now(ADDR_STATUS, data, $sformatf("STATUS after core reset %0d", trial));
+          if ((data & 32'hF1) !== 32'h0 && change_time < 0) begin
+            change_time = read_time - release_time;
+            if (change_time <= limit_time) begin
+              fail($sformatf("core reset %0d of %0d cycles: STATUS reads %08h %0d ps after the release, limit %0d ps",
+                             trial, lengths[step], data, change_time, limit_time));
+            end
+          end
+        end
+        if (change_time >= 0 && (earliest_change < 0 || change_time < earliest_change)) begin
+          earliest_change = change_time;
+        end
+        trial++;
+      end
+    end
+    if (earliest_change < 0) begin
+      note($sformatf("%0d core resets of 3 to 22 cycles: STATUS read 0 up to %0d ps after every release", trial,
+                     3 * limit_time));
+    end else begin
+      note($sformatf("%0d core resets of 3 to 22 cycles: first change of STATUS in a read %0d ps after the release",
+                     trial, earliest_change));
+    end
+
+    // the status registers with traffic after the last reset
+    offsets = '{0, 1, 2, 1};
+    set_skew(offsets);
+    start_feed(0, case_blocks - 1, 1);
+    wait_new_lock(release_cycle, 4 * BINS, "lock after the short core resets");
+    wait_matched(1, 2 * BINS, "output after the short core resets");
+    reg_expect(ADDR_STATUS, 32'hF1, 32'h1, "STATUS after the short core resets");
+    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after the short core resets");
+    check_steady_status();
+  endtask
+
+  // Between the parts of one run both resets are asserted, traffic stops and the lanes are emptied
+  // and set back to their start. The next part then powers up as a run of its own would.
+  task automatic next_part(string name);
+    u_monitor.checking = 0;
+    core_rst_n <= 1'b0;
+    apb_rst_n <= 1'b0;
+    feed_enable = 0;
+    u_lane0.restart();
+    u_lane1.restart();
+    u_lane2.restart();
+    u_lane3.restart();
+    lane_offset = '{0, 0, 0, 0};
+    pause_bin = -1;
+    pause_cycles = 0;
+    sob_fault_lane = 0;
+    sob_fault_bin = -1;
+    apb_reset_checking = 0;
+    irq_rise = -1;
+    write_lag = -1;
+    wait_cycles(2 * BINS);
+    locked_sob.delete();
+    watchdog_cycle = core_cycle + WATCHDOG_CYCLES;
+    note({"part ", name});
+  endtask
+
   // runs
   initial begin
     int offsets[BANDS];
@@ -1430,6 +2017,15 @@
       "clock_stop": run_clock_stop();
       "skew": run_skew();
       "errors": run_errors();
+      "lock_lost": begin
+        run_lock_lost();
+        next_part("lock_lost_resets");
+        run_lock_lost_resets();
+        next_part("lock_lost_irq");
+        run_lock_lost_irq();
+        next_part("status_after_reset");
+        run_status_after_reset();
+      end
       default: begin
         fail({"unknown test ", test});
       end
diff -ruN a/tb/pnt_tb_lane.sv b/tb/pnt_tb_lane.sv
--- a/tb/pnt_tb_lane.sv
+++ b/tb/pnt_tb_lane.sv
@@ -60,6 +60,18 @@
     period_ps = ps;
   endfunction
 
+  // queue and faults dropped, clock running, and the counts of a fresh run
+  function automatic void restart();
+    queue.delete();
+    stall_cycles = 0;
+    clock_running = 1;
+    drop_sob = 0;
+    extra_sob_after = 0;
+    popped = 0;
+    block_start_cycle.delete();
+    block_end_cycle.delete();
+  endfunction
+
   // the next start of block goes out without its sob
   function automatic void lose_next_sob();
     drop_sob = 1;
diff -ruN a/tb/pnt_tb_pkg.sv b/tb/pnt_tb_pkg.sv
--- a/tb/pnt_tb_pkg.sv
+++ b/tb/pnt_tb_pkg.sv
@@ -46,13 +46,15 @@
   localparam int STATUS_BUSY_LSB = 4;
   localparam int STATUS_PENDING = 8;
 
-  // ERRORS fields, four lanes each
+  // ERRORS fields, four lanes each, and lock lost
   localparam int ERR_MISPLACED = 0;
   localparam int ERR_MISSING = 4;
   localparam int ERR_OVERFLOW = 8;
   localparam int ERR_STARVED = 12;
   localparam int ERR_TIMEOUT = 16;
-  localparam logic [31:0] ERR_ALL = 32'h000F_FFFF;
+  localparam int ERR_LOCK_LOST = 20;
+  localparam logic [31:0] LOCK_LOST = 32'h1 << ERR_LOCK_LOST;
+  localparam logic [31:0] ERR_ALL = 32'h001F_FFFF;
 
   function automatic logic [31:0] lane_bit(int field, int lane);
     return 32'h1 << (field + lane);
