diff -ruN a/tb/pnt_tb.sv b/tb/pnt_tb.sv
--- a/tb/pnt_tb.sv
+++ b/tb/pnt_tb.sv
@@ -164,16 +164,24 @@
   end
 
   // the APB clock starts off the core edges
+  localparam longint APB_FIRST_EDGE_PS = 1300;
+  localparam longint APB_PERIOD_PS = 8000;
+
   initial begin
-    #(1300);
+    #(APB_FIRST_EDGE_PS);
     forever begin
       apb_clk = 1'b1;
-      #(4000);
+      #(APB_PERIOD_PS / 2);
       apb_clk = 1'b0;
-      #(4000);
+      #(APB_PERIOD_PS / 2);
     end
   end
 
+  // time of the first apb_clk edge after a given time
+  function automatic longint apb_edge_after(longint when);
+    return APB_FIRST_EDGE_PS + APB_PERIOD_PS * ((when - APB_FIRST_EDGE_PS) / APB_PERIOD_PS + 1);
+  endfunction
+
   // run bookkeeping
   string test = "workload";
   int failures = 0;
@@ -430,6 +438,15 @@
     end
   endfunction
 
+  function automatic void set_lane_clock(int lane, bit running);
+    case (lane)
+      0: u_lane0.set_clock(running);
+      1: u_lane1.set_clock(running);
+      2: u_lane2.set_clock(running);
+      default: u_lane3.set_clock(running);
+    endcase
+  endfunction
+
   function automatic void set_wander(int amplitude_ps);
     u_lane0.set_wander(amplitude_ps);
     u_lane1.set_wander(amplitude_ps);
@@ -526,7 +543,9 @@
     end
   endtask
 
-  // resets
+  // resets, and the cycle at which the core reset pin rose, from which the status timer counts
+  longint core_release_cycle = 0;
+
   task automatic power_up();
     core_rst_n = 1'b0;
     apb_rst_n = 1'b0;
@@ -535,6 +554,7 @@
     apb_rst_n <= 1'b1;
     @(posedge core_clk);
     core_rst_n <= 1'b1;
+    core_release_cycle = core_cycle;
     u_monitor.checking = 1;
 
     // STATUS holds its reset value until the core's first snapshots have crossed
@@ -1752,6 +1772,17 @@
     reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after the lane resets");
   endtask
 
+  // cycles from the call of a register write to the edge at which it lands, about
+  localparam int LANE_RESET_WRITE_CYCLES = 24;
+
+  // waits for a phase of the status timer, which takes a snapshot every 512 cycles from the release
+  // of the core reset
+  task automatic wait_timer_phase(int phase);
+    do begin
+      @(posedge core_clk);
+    end while ((core_cycle - core_release_cycle) % BINS != (phase + BINS) % BINS);
+  endtask
+
   // interrupt of lock lost, a clear against a new fall, and locks far shorter than a snapshot period
   task automatic run_lock_lost_irq();
     int offsets[BANDS];
@@ -1763,6 +1794,9 @@
     int clears_same;
     int clears_after;
     int clears_before;
+    int delay;
+    int timer_phase;
+    int lane_phase;
     bit expected;
 
     offsets = '{0, 2, 1, 2};
@@ -1804,14 +1838,21 @@
 
     // The clear of lock lost is stepped over the cycle in which the fall of a lane reset reaches
     // ERRORS, which apb_irq shows afterwards. A clear in that cycle or before it leaves the bit
-    // set, and a clear after it removes the bit.
+    // set, and a clear after it removes the bit. With no status transfer open the fall is copied
+    // in the third APB cycle after the lane reset, which is also the earliest cycle in which a
+    // clear can land. So the first six lane resets land about 15 cycles after a snapshot of the
+    // status timer, whose transfer holds back the copy of the fall, and the last three land half
+    // a timer period away from it.
     clears_same = 0;
     clears_after = 0;
     clears_before = 0;
-    for (int delay = 1; delay < 10; delay++) begin
-      wait_bin(1, 150);
+    for (int step = 0; step < 9; step++) begin
+      delay = step < 6 ? step + 1 : step - 5;
+      timer_phase = step < 6 ? 15 : 15 + BINS / 2;
+      wait_timer_phase(timer_phase - LANE_RESET_WRITE_CYCLES);
       irq_rise = -1;
       reg_write(ADDR_LANE_RESET, 32'h2);
+      lane_phase = int'((core_cycle - core_release_cycle) % BINS);
       lane_edge = apb_edge;
       u_monitor.resync();
       repeat (delay) @(posedge apb_clk);
@@ -1827,8 +1868,8 @@
         if (clear_edge == copy_edge) clears_same++;
         if (clear_edge > copy_edge) clears_after++;
         if (clear_edge < copy_edge) clears_before++;
-        note($sformatf("clear at APB cycle %0d after the lane reset, fall copied at cycle %0d", clear_edge - lane_edge,
-                       copy_edge - lane_edge));
+        note($sformatf("clear at APB cycle %0d after the lane reset, fall copied at cycle %0d, lane reset at timer phase %0d",
+                       clear_edge - lane_edge, copy_edge - lane_edge, lane_phase));
       end
       reg_read(ADDR_ERRORS, data);
       if (data !== (expected ? LOCK_LOST : 32'h0)) begin
@@ -1875,6 +1916,16 @@
   // reset ends two cycles after the pin, snapshots wait 32 cycles more, a copy comes at least one
   // apb_clk edge after its snapshot, and a read returns STATUS as it stood at the end of its setup
   // phase. So a read that starts within 34 cycles of the pin's release must still read 0.
+  //
+  // An idle lane leaves its reset about 20 cycles after the core reset, before the first snapshot,
+  // so one lane in turn has its forwarded clock stopped during the reset. That lane stays in reset
+  // afterwards, and the first snapshot after the hold-off shows it busy. That snapshot is taken at
+  // once, so STATUS must show the lane busy within 16 APB cycles of it, as for a change of lock.
+  // The shortest resets act in each cycle from 2 to 9 cycles after a timer snapshot, so that some
+  // of them cut a transfer just after the APB side has seen its request. The late acknowledge of
+  // that transfer must reach the core before the first request after the hold-off, or that
+  // snapshot is lost and the busy lane only shows at the next timer snapshot. The lane's clock
+  // then runs again, and the lane is idle by the next reset.
   task automatic run_status_after_reset();
     int offsets[BANDS];
     int lengths[8] = '{3, 22, 7, 15, 4, 11, 18, 9};
@@ -1883,9 +1934,13 @@
     longint release_time;
     longint read_time;
     longint limit_time;
+    longint change_limit;
     longint earliest_change;
+    longint latest_change;
     longint change_time;
     int trial;
+    int busy_lane;
+    bit past_limit;
 
     load_case(traffic_case);
     power_up();
@@ -1902,17 +1957,21 @@
     release_cycle = core_cycle;
 
     limit_time = 34 * core_period_ps;
+    change_limit = (3 + 32) * core_period_ps + 16 * APB_PERIOD_PS;
     earliest_change = -1;
+    latest_change = -1;
     trial = 0;
     foreach (lengths[step]) begin
-      for (int delay = 0; delay < 4; delay++) begin
+      for (int delay = 0; delay < 8; delay += lengths[step] > 4 ? 2 : 1) begin
 
         // The timer snapshot one period earlier has put the idle lanes into STATUS. The pin falls
-        // so that the synchronized reset acts 2, 4, 6 or 8 cycles after the second timer snapshot.
+        // so that the synchronized reset acts 2 to 9 cycles after the second timer snapshot.
         wait_cycles(int'(release_cycle + 2 * BINS - 64 - core_cycle));
         reg_expect(ADDR_STATUS, 32'hF1, 32'h0, $sformatf("STATUS before core reset %0d", trial));
-        wait_cycles(int'(release_cycle + 2 * BINS + 4 + 2 * delay - core_cycle));
+        wait_cycles(int'(release_cycle + 2 * BINS + 4 + delay - core_cycle));
+        busy_lane = trial % BANDS;
         core_rst_n <= 1'b0;
+        set_lane_clock(busy_lane, 0);
         wait_cycles(lengths[step]);
         core_rst_n <= 1'b1;
         release_cycle = core_cycle;
@@ -1920,31 +1979,40 @@
 
         // back-to-back reads of STATUS from the release on
         change_time = -1;
+        past_limit = 0;
         @(posedge apb_clk);
-        while ($time - release_time < 3 * limit_time) begin
+        while (change_time < 0 && !past_limit) begin
           read_time = $time;
+          past_limit = read_time - release_time >= change_limit;
           read_now(ADDR_STATUS, data, $sformatf("STATUS after core reset %0d", trial));
-          if ((data & 32'hF1) !== 32'h0 && change_time < 0) begin
+          if ((data & 32'hF1) !== 32'h0) begin
             change_time = read_time - release_time;
             if (change_time <= limit_time) begin
               fail($sformatf("core reset %0d of %0d cycles: STATUS reads %08h %0d ps after the release, limit %0d ps",
                              trial, lengths[step], data, change_time, limit_time));
             end
+            if ((data & 32'hF1) !== 32'h1 << (STATUS_BUSY_LSB + busy_lane)) begin
+              fail($sformatf("core reset %0d: STATUS reads %08h, expected only lane %0d busy", trial, data,
+                             busy_lane));
+            end
           end
         end
+        if (change_time < 0) begin
+          fail($sformatf("core reset %0d of %0d cycles: lane %0d without clock not busy in STATUS %0d ps after the release, limit %0d ps",
+                         trial, lengths[step], busy_lane, read_time - release_time, change_limit));
+        end
+        set_lane_clock(busy_lane, 1);
         if (change_time >= 0 && (earliest_change < 0 || change_time < earliest_change)) begin
           earliest_change = change_time;
         end
+        if (change_time > latest_change) begin
+          latest_change = change_time;
+        end
         trial++;
       end
     end
-    if (earliest_change < 0) begin
-      note($sformatf("%0d core resets of 3 to 22 cycles: STATUS read 0 up to %0d ps after every release", trial,
-                     3 * limit_time));
-    end else begin
-      note($sformatf("%0d core resets of 3 to 22 cycles: first change of STATUS in a read %0d ps after the release",
-                     trial, earliest_change));
-    end
+    note($sformatf("%0d core resets of 3 to 22 cycles: STATUS first changed in a read %0d to %0d ps after the release, limits %0d and %0d ps",
+                   trial, earliest_change, latest_change, limit_time, change_limit));
 
     // the status registers with traffic after the last reset
     offsets = '{0, 1, 2, 1};
@@ -1957,6 +2025,349 @@
     check_steady_status();
   endtask
 
+  // COMMIT read back to back until the time given, each sample being the register at the end of the
+  // setup phase of its read
+  longint commit_sample_until = 0;
+  longint commit_sample_time[$];
+  bit     commit_sample_value[$];
+
+  task automatic sample_commit(string what);
+    logic [31:0] data;
+    longint sample_time;
+    while ($time < commit_sample_until) begin
+      sample_time = apb_edge_after($time);
+      read_now(ADDR_COMMIT, data, what);
+      if ($isunknown(data[0])) begin
+        fail($sformatf("%s: COMMIT reads %08h", what, data));
+      end
+      commit_sample_time.push_back(sample_time);
+      commit_sample_value.push_back(data[0] === 1'b1);
+    end
+  endtask
+
+  // From the time the synchronized reset has surely acted, COMMIT may read 0 (a commit seen taken
+  // before the reset, or a core request that the APB side has not seen yet), then reads 1 until the
+  // commit that the core runs has landed, then 0 for good. It also reads 0 in the one apb_clk cycle
+  // in which an automatic commit starts, and a long reset can start one during the reset and
+  // another after the stale acknowledge. Samples are two APB cycles apart, so each such dip shows
+  // in one sample at most, and a 0 between two 1s is allowed only as a single sample, twice at
+  // most.
+  //
+  // The end of the reset is taken as three core cycles after the pin's release, the latest that
+  // the two-flop synchronizer gives. COMMIT must read 0 from the limit on, in APB cycles from that
+  // end. The settling time is the first sample of 0 after the last 1, and the last 1 is its lower
+  // bound, both in APB cycles after the pin's release. A 1 of a single cycle can go unseen, so a 1
+  // is only required where the caller knows it lasts longer.
+  localparam int COMMIT_DIPS = 2;
+
+  task automatic check_commit_samples(longint fall_time, longint release_time, int limit_cycles, bit need_one,
+                                      string what, output real settled, output real last_one, output string trace,
+                                      output int dips);
+    longint reset_acted;
+    longint reset_ended;
+    longint first_time;
+    longint zeros_time;
+    int     zeros;
+    bit     seen_one;
+    bit     seen_gap;
+
+    reset_acted = fall_time + 3 * core_period_ps;
+    reset_ended = release_time + 3 * core_period_ps;
+    first_time = -1;
+    zeros_time = -1;
+    zeros = 0;
+    dips = 0;
+    seen_one = 0;
+    seen_gap = 0;
+    settled = -1.0;
+    last_one = -1.0;
+    trace = "";
+    foreach (commit_sample_time[index]) begin
+      if (commit_sample_time[index] <= reset_acted) begin
+        continue;
+      end
+      if (first_time < 0) begin
+        first_time = commit_sample_time[index];
+      end
+      trace = {trace, commit_sample_value[index] ? "1" : "0"};
+      if (commit_sample_value[index]) begin
+        if (seen_one && zeros == 1) begin
+          dips++;
+        end
+        if (seen_one && (zeros > 1 || (zeros == 1 && dips > COMMIT_DIPS)) && !seen_gap) begin
+          seen_gap = 1;
+          fail($sformatf("%s: COMMIT reads 1, then 0 in %0d samples from %0.1f and 1 again at %0.1f APB cycles after the release, dip %0d (%s)",
+                         what, zeros, real'(zeros_time - release_time) / real'(APB_PERIOD_PS),
+                         real'(commit_sample_time[index] - release_time) / real'(APB_PERIOD_PS), dips, trace));
+        end
+        if (commit_sample_time[index] >= reset_ended + limit_cycles * APB_PERIOD_PS) begin
+          fail($sformatf("%s: COMMIT reads 1 %0d ps after the end of the reset, limit %0d APB cycles", what,
+                         commit_sample_time[index] - reset_ended, limit_cycles));
+        end
+        seen_one = 1;
+        zeros = 0;
+        settled = -1.0;
+        last_one = real'(commit_sample_time[index] - release_time) / real'(APB_PERIOD_PS);
+      end else begin
+        if (zeros == 0) begin
+          zeros_time = commit_sample_time[index];
+        end
+        zeros++;
+        if (settled < 0.0 && (seen_one || commit_sample_time[index] > reset_ended)) begin
+          settled = real'(commit_sample_time[index] - release_time) / real'(APB_PERIOD_PS);
+        end
+      end
+    end
+    trace = $sformatf("%s from %0.1f", trace, real'(first_time - release_time) / real'(APB_PERIOD_PS));
+    if (need_one && !seen_one) begin
+      fail($sformatf("%s: COMMIT never read 1 after the reset (%s)", what, trace));
+    end
+    if (settled < 0.0 || zeros < 2) begin
+      fail($sformatf("%s: COMMIT did not read 0 for good after the reset (%s)", what, trace));
+    end
+  endtask
+
+  // Traffic from block 0 until a correlation made after the last reset is in the XC registers:
+  // XC2_MAG shows no bins once a snapshot of the reset core has been copied, and 32 bins once the
+  // first block is correlated. The steady case's crossover bins are -1 or 0, so every correlation
+  // is 0 at shift 1 and above and not 0 at shift 0.
+  task automatic observe_shift(string what, output bit shift_zero);
+    logic [31:0] data;
+    logic [31:0] magnitude[3];
+    bit cleared;
+    longint start;
+    int offsets[BANDS];
+
+    offsets = '{0, 1, 2, 1};
+    set_skew(offsets);
+    start_feed(0, case_blocks - 1, 1);
+    cleared = 0;
+    shift_zero = 0;
+    start = core_cycle;
+    forever begin
+      reg_read(ADDR_XC_MAG + 12'h020, data);
+      if (data[29:24] == 6'd0) begin
+        cleared = 1;
+      end else if (cleared && data[29:24] == 6'd32) begin
+        break;
+      end
+      if (core_cycle - start > 6 * BINS) begin
+        fail($sformatf("%s: no correlation of a block after the reset in XC2_MAG (reads %08h)", what, data));
+        return;
+      end
+    end
+
+    for (int k = 0; k < 3; k++) begin
+      reg_read(ADDR_XC_MAG + 12'(16 * k), magnitude[k]);
+      if (magnitude[k][29:24] != 6'd32) begin
+        fail($sformatf("%s: XC%0d_MAG reads %08h, expected 32 bins", what, k, magnitude[k]));
+      end
+    end
+    shift_zero = magnitude[0][19:0] != 0;
+    if ((magnitude[1][19:0] != 0) != shift_zero || (magnitude[2][19:0] != 0) != shift_zero) begin
+      fail($sformatf("%s: crossovers disagree on the shift, XC_MAG %08h %08h %08h", what, magnitude[0],
+                     magnitude[1], magnitude[2]));
+    end
+  endtask
+
+  // drops lock and traffic with a core reset, so that the next commit is taken at once
+  task automatic idle_core_reset(int length, output longint fall_time, output longint release_time);
+    @(posedge core_clk);
+    core_rst_n <= 1'b0;
+    fall_time = $time;
+    u_monitor.resync();
+    feed_enable = 0;
+    u_lane0.restart();
+    u_lane1.restart();
+    u_lane2.restart();
+    u_lane3.restart();
+    lane_offset = '{0, 0, 0, 0};
+    wait_cycles(length);
+    core_rst_n <= 1'b1;
+    release_time = $time;
+  endtask
+
+  // CORR_SHIFT is written to 1, committed and written to 0, and the core reset pin falls in each
+  // core cycle from 12 before to 35 after the edge at which the COMMIT write lands. Each step
+  // starts from a core reset with no commit pending, which is checked against its own limits.
+  // Every measurement stays under MAG_FLOOR, so the output is that of the case at either shift.
+  // The sweep is held to 48 steps because it runs as a part of core_reset, and sign-off limits
+  // the time that all runs take together.
+  localparam int FIRST_OFFSET = -12;
+  localparam int LAST_OFFSET = 35;
+  localparam logic [31:0] FIRST_SHIFT = 32'h1;
+  localparam logic [31:0] SECOND_SHIFT = 32'h0;
+
+  task automatic run_commit_reset();
+    int lengths[4] = '{3, 9, 15, 21};
+    int length;
+    int step;
+    longint fall_time;
+    longint release_time;
+    longint edge_time;
+    longint fall_target;
+    longint commit_time;
+    longint second_time;
+    real settled;
+    real last_one;
+    real worst_idle;
+    real worst_pending;
+    real worst_pending_low;
+    real worst_idle_low;
+    string trace;
+    string order;
+    bit shift_zero;
+    int runs_second;
+    int runs_first;
+    int runs_either;
+    int dips;
+    int most_dips;
+    logic [31:0] read_data;
+    logic commit_error;
+    int commit_errors;
+    int commit_free;
+
+    load_case(traffic_case);
+    power_up();
+    wait_idle_lanes(2000);
+    expect_commit_idle();
+    configure(3);
+    reg_write(ADDR_CORR_SHIFT, SECOND_SHIFT);
+    commit_and_wait(2000);
+    observe_shift("shift 0 after power-up", shift_zero);
+    if (!shift_zero) begin
+      fail("shift 0 after power-up: every correlation is 0");
+    end
+
+    worst_idle = -1.0;
+    worst_idle_low = -1.0;
+    worst_pending = -1.0;
+    worst_pending_low = -1.0;
+    runs_second = 0;
+    runs_first = 0;
+    runs_either = 0;
+    most_dips = 0;
+    commit_errors = 0;
+    commit_free = 0;
+    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
+      step = offset - FIRST_OFFSET;
+      watchdog_cycle = core_cycle + WATCHDOG_CYCLES;
+
+      // no commit pending
+      idle_core_reset(lengths[(step + 2) % 4], fall_time, release_time);
+      commit_sample_time.delete();
+      commit_sample_value.delete();
+      commit_sample_until = release_time + 3 * core_period_ps + 20 * APB_PERIOD_PS;
+      @(posedge apb_clk);
+      sample_commit("COMMIT after a core reset");
+      check_commit_samples(fall_time, release_time, 16, 1, $sformatf("core reset %0d, no commit pending", step),
+                           settled, last_one, trace, dips);
+      if (dips > most_dips) most_dips = dips;
+      if (settled > worst_idle) worst_idle = settled;
+      if (last_one > worst_idle_low) worst_idle_low = last_one;
+
+      // A, COMMIT, B, and the core reset against them
+      length = lengths[step % 4];
+      reg_write(ADDR_CORR_SHIFT, FIRST_SHIFT);
+      @(posedge apb_clk);
+      edge_time = $time;
+      fall_target = edge_time + 2 * APB_PERIOD_PS + offset * core_period_ps;
+      commit_sample_time.delete();
+      commit_sample_value.delete();
+      commit_sample_until = 64'h7FFF_FFFF_FFFF_FFFF;
+      fork
+        begin
+          u_apb.access_now(1'b1, ADDR_COMMIT, 32'h1, read_data, commit_error);
+          commit_time = $time;
+          reg_write(ADDR_CORR_SHIFT, SECOND_SHIFT);
+          second_time = $time;
+          repeat (step % 2) @(posedge apb_clk);
+          sample_commit($sformatf("COMMIT against core reset %0d", step));
+        end
+        begin
+          do begin
+            @(posedge core_clk);
+          end while ($time < fall_target);
+          core_rst_n <= 1'b0;
+          fall_time = $time;
+          wait_cycles(length);
+          core_rst_n <= 1'b1;
+          release_time = $time;
+          commit_sample_until = release_time + 3 * core_period_ps + 24 * APB_PERIOD_PS;
+        end
+      join
+
+      // Pending is judged at the end of the setup phase, one APB cycle before the write lands. No
+      // commit is pending there before the reset has acted, nor once the automatic commit has
+      // landed. In between the write may meet a pending automatic commit and get pslverr.
+      if ($isunknown(commit_error)) begin
+        fail($sformatf("COMMIT against core reset %0d: pslverr %b", step, commit_error));
+      end else if (commit_error
+                   && (commit_time - APB_PERIOD_PS <= fall_time + 2 * core_period_ps
+                       || commit_time - APB_PERIOD_PS >= release_time + 3 * core_period_ps + 16 * APB_PERIOD_PS)) begin
+        fail($sformatf("COMMIT against core reset %0d: pslverr with no commit pending, %0d ps after the pin fell", step,
+                       commit_time - APB_PERIOD_PS - fall_time));
+      end
+      if (commit_time - APB_PERIOD_PS <= fall_time + 2 * core_period_ps) commit_free++;
+      if (commit_error === 1'b1) commit_errors++;
+
+      // The synchronized reset acts two or three cycles after each edge of the pin. The second
+      // value is in force where it was in the registers when the reset ended, and where the
+      // COMMIT write came before the reset and the second write landed by the second APB edge
+      // after the reset, because the automatic commit can only start once the APB side has seen
+      // the stale request acknowledged and then released. The first value is in force where the
+      // COMMIT write came after the reset and was taken. One that got pslverr was ignored, and then
+      // the automatic commit decides. A COMMIT write during the reset may give either.
+      if (second_time + core_period_ps <= release_time + 2 * core_period_ps) begin
+        order = "second";
+      end else if (commit_time + core_period_ps <= fall_time + 2 * core_period_ps
+                   && second_time <= apb_edge_after(release_time + 2 * core_period_ps) + APB_PERIOD_PS) begin
+        order = "second";
+      end else if (release_time + 4 * core_period_ps < commit_time && commit_error === 1'b0) begin
+        order = "first";
+      end else begin
+        order = "either";
+      end
+      check_commit_samples(fall_time, release_time, 16, 0,
+                           $sformatf("core reset %0d against a commit", step), settled, last_one, trace, dips);
+      if (dips > most_dips) most_dips = dips;
+      if (settled > worst_pending) worst_pending = settled;
+      if (last_one > worst_pending_low) worst_pending_low = last_one;
+      reg_expect(ADDR_CORR_SHIFT, 32'hFFFF_FFFF, SECOND_SHIFT, $sformatf("CORR_SHIFT after core reset %0d", step));
+      reg_expect(ADDR_ERRORS, ERR_ALL, 32'h0, $sformatf("ERRORS after core reset %0d", step));
+
+      observe_shift($sformatf("core reset %0d", step), shift_zero);
+      if (order == "second" && !shift_zero) begin
+        fail($sformatf("core reset %0d ended after CORR_SHIFT was written to 0, and the core runs shift 1 or the reset value",
+                       step));
+      end
+      if (order == "first" && shift_zero) begin
+        fail($sformatf("core reset %0d ended before the COMMIT write, and the core runs the later shift 0", step));
+      end
+      if (shift_zero) runs_second++;
+      else runs_first++;
+      if (order == "either") runs_either++;
+      note($sformatf("core reset %0d: pin %0d cycles from the COMMIT write, %0d long, reset ends %0d ps after the COMMIT and %0d ps after the second write; pslverr %b; order %s, core runs shift %0d; COMMIT %s, last 1 at %0.1f, 0 from %0.1f APB cycles after the release",
+                     step, offset, length, release_time + 3 * core_period_ps - commit_time,
+                     release_time + 3 * core_period_ps - second_time, commit_error, order, shift_zero ? 0 : 1, trace,
+                     last_one, settled));
+    end
+
+    note($sformatf("no commit pending: COMMIT read 0 by %0.1f APB cycles after the release in every reset (last 1 at %0.1f), limit 16 after the end",
+                   worst_idle, worst_idle_low));
+    note($sformatf("commit pending: COMMIT read 0 by %0.1f APB cycles after the release in every reset (last 1 at %0.1f), limit 16 after the end",
+                   worst_pending, worst_pending_low));
+    note($sformatf("core ran the second shift after %0d resets and the first after %0d; %0d resets ended between the two writes",
+                   runs_second, runs_first, runs_either));
+    note($sformatf("COMMIT writes: %0d before the reset acted, %0d with pslverr; at most %0d dips of COMMIT after a reset",
+                   commit_free, commit_errors, most_dips));
+
+    // the case's output with the settings in force
+    wait_matched(1, 3 * BINS, "output after the commit resets");
+    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "locked after the commit resets");
+    reg_expect(ADDR_ERRORS, ERR_ALL, 32'h0, "ERRORS after the commit resets");
+  endtask
+
   // Between the parts of one run both resets are asserted, traffic stops and the lanes are emptied
   // and set back to their start. The next part then powers up as a run of its own would.
   task automatic next_part(string name);
@@ -2011,7 +2422,11 @@
         commit_second();
         check_whole_case();
       end
-      "core_reset": run_core_reset();
+      "core_reset": begin
+        run_core_reset();
+        next_part("commit_reset");
+        run_commit_reset();
+      end
       "apb_reset": run_apb_reset();
       "lane_reset": run_lane_reset();
       "clock_stop": run_clock_stop();
