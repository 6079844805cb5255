// Unit testbench of the receive lanes, the aligner and the reset sequencers
`timescale 1ps / 1ps

module lanes_tb;

  localparam int APB_PS = 8000;
  localparam int BINS = 512;
  localparam int WINDOW = 12;
  localparam int STARVE_LIMIT = 12;
  // a word gate for each FIFO word, and with the lane start fix a gate for each lane's edge count
  // and for each lane's reset sequencer
`ifdef PNT_LANE_START_GATES
  localparam int CLOCK_GATES = 72;
`else
  localparam int CLOCK_GATES = 64;
`endif

  string test;
  int    seed;

  // The core period is read in the initializer, which runs before any process, so that the
  // forwarded clocks and the seed's start phases see it at time 0.
  function automatic int period_from_plusarg();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) return int'(period_ns * 1000.0);
    return 941;
  endfunction

  int core_period = period_from_plusarg();

  // clocks
  logic       core_clk = 1'b0;
  logic       apb_clk = 1'b0;
  logic [3:0] fwd_clk;
  logic [3:0] fwd_run = 4'b1111;

  always begin
    #(core_period / 2) core_clk = 1'b1;
    #(core_period - core_period / 2) core_clk = 1'b0;
  end
  always #(APB_PS / 2) apb_clk = ~apb_clk;

  // lane stimulus settings
  int skew [4] = '{0, 0, 0, 0};
  int wander_amplitude [4] = '{300, 250, 350, 200};
  int wander_rate [4] = '{1, 2, 1, 3};
  int start_ps [4] = '{120, 480, 790, 260};

  logic [3:0][31:0] rx_data;
  logic [3:0]       rx_valid;
  logic [3:0]       rx_sob;
  int               sent_position [4];
  logic [3:0]       suppress_sob = 4'b0;

  // a pause sends no valid for pause_left edges before position pause_at
  int               pause_at [4] = '{-1, -1, -1, -1};
  int               pause_left [4] = '{0, 0, 0, 0};

  // a stop gates the clock off for stop_left edges before position stop_at
  int               stop_at [4] = '{-1, -1, -1, -1};
  int               stop_left [4] = '{0, 0, 0, 0};

  // time at which each position was put on the pins, by position modulo 1024
  longint           pin_time [4][1024];

  function automatic logic [31:0] encode(int position, int lane);
    logic [8:0]  bin;
    logic [15:0] block;
    bin   = 9'(position % BINS);
    block = 16'(position / BINS);
    return {bin, block, 2'(lane), 5'(bin[4:0] ^ block[4:0] ^ 5'(lane))};
  endfunction

  // Each forwarded clock runs from its own generator with a slowly wandering
  // phase; a stopped clock is gated low, but its lane position keeps counting.
  for (genvar b = 0; b < 4; b++) begin : g_fwd
    logic raw_clk = 1'b0;
    logic run_gate = 1'b0;
    int   offset = 0;
    int   direction = 1;
    int   count = 4 * BINS;

    // the main block may pick other phases at time 0
    initial begin
      #1;
      #(start_ps[b]);
      forever begin
        int period;
        period = core_period + direction * wander_rate[b];
        offset += direction * wander_rate[b];
        if (offset >= wander_amplitude[b]) begin
          direction = -1;
        end else if (offset <= -wander_amplitude[b]) begin
          direction = 1;
        end
        raw_clk = 1'b1;
        #(period / 2);
        raw_clk = 1'b0;
        #(period - period / 2);
      end
    end

    always @(negedge raw_clk) begin
      run_gate <= fwd_run[b] && !(stop_left[b] > 0 && count - skew[b] == stop_at[b]);
    end

    assign fwd_clk[b] = raw_clk && run_gate;

    always @(posedge raw_clk) begin
      int position;
      position = count - skew[b];
      if (stop_left[b] > 0 && position == stop_at[b]) begin
        stop_left[b] = stop_left[b] - 1;
      end else if (pause_left[b] > 0 && position == pause_at[b]) begin
        pause_left[b] = pause_left[b] - 1;
        rx_valid[b] <= 1'b0;
      end else begin
        count <= count + 1;
        pin_time[b][position % 1024] = $time;
        sent_position[b] <= position;
        rx_valid[b] <= 1'b1;
        rx_sob[b]   <= position % BINS == 0 && !(suppress_sob[b] && position % BINS == 0);
        if (suppress_sob[b] && position % BINS == 0) begin
          suppress_sob[b] <= 1'b0;
        end
        rx_data[b]  <= encode(position, b);
      end
    end
  end

  // resets and lane control
  logic       core_rst_n = 1'b0;
  logic       apb_rst_n = 1'b0;
  logic [3:0] lane_reset = 4'b0;
  logic       cfg_commit = 1'b0;
  logic       hold_unready = 1'b0;
  logic       cfg_ready;
  logic       core_rst;
  logic       apb_rst;
  logic [3:0] wr_reset_ack;
  logic [3:0] wr_reset_req;
  logic [3:0] rd_clear;
  logic [3:0] flush;
  logic [3:0] lane_busy;
  logic [3:0] lane_timeout;

  assign cfg_ready = cfg_commit && !hold_unready;

  logic scan_en = 1'b0;

  pnt_reset u_reset (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
`ifdef PNT_LANE_START_GATES
    .scan_en      (scan_en),
`endif
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .core_rst     (core_rst),
    .apb_rst      (apb_rst),
    .lane_reset   (lane_reset),
    .wr_reset_ack (wr_reset_ack),
    .wr_reset_req (wr_reset_req),
    .rd_clear     (rd_clear),
    .flush        (flush),
    .lane_busy    (lane_busy),
    .lane_timeout (lane_timeout)
  );

  // lanes, with reads that the testbench can withhold from one lane
  logic [3:0]       lane_rd;
  logic [3:0]       lane_avail;
  logic [3:0]       fifo_avail;
  logic [3:0][32:0] lane_data;
  logic [3:0]       lane_overflow;
  logic [3:0]       withhold = 4'b0;

  for (genvar b = 0; b < 4; b++) begin : g_lane
    pnt_rx_lane u_lane (
      .fwd_clk      (fwd_clk[b]),
      .rx_data      (rx_data[b]),
      .rx_valid     (rx_valid[b]),
      .rx_sob       (rx_sob[b]),
      .core_clk     (core_clk),
      .scan_en      (scan_en),
      .rst          (core_rst),
      .wr_reset_req (wr_reset_req[b]),
      .wr_reset_ack (wr_reset_ack[b]),
      .rd_clear     (rd_clear[b]),
      .flush        (flush[b]),
      .rd_en        (lane_rd[b]),
      .rd_avail     (fifo_avail[b]),
      .rd_data      (lane_data[b]),
      .overflow     (lane_overflow[b])
    );
  end

  assign lane_avail = fifo_avail & ~withhold;

  // Power-up state of lanes whose forwarded clock is idle: the last stage of the write side's reset
  // synchronizer at 1 and a write pointer away from 0, in other values on each lane. The values are
  // forced at time 0 and released, so that the lanes' own registers hold them until the first
  // forwarded edge. +random_start leaves the power-up state to the simulator.
  int start_pointer [4] = '{4, 11, 19, 30};

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "late_clock" && !$test$plusargs("random_start")) begin
      force g_lane[0].u_lane.u_write_reset_sync.stage = 2'b10;
      force g_lane[0].u_lane.write_binary = 5'd4;
      force g_lane[0].u_lane.write_gray = 5'b00110;
      force g_lane[1].u_lane.u_write_reset_sync.stage = 2'b11;
      force g_lane[1].u_lane.write_binary = 5'd11;
      force g_lane[1].u_lane.write_gray = 5'b01110;
      force g_lane[1].u_lane.dropping = 1'b1;
      force g_lane[2].u_lane.u_write_reset_sync.stage = 2'b10;
      force g_lane[2].u_lane.write_binary = 5'd19;
      force g_lane[2].u_lane.write_gray = 5'b11010;
      force g_lane[2].u_lane.overflow_toggle = 1'b1;
      force g_lane[3].u_lane.u_write_reset_sync.stage = 2'b11;
      force g_lane[3].u_lane.write_binary = 5'd30;
      force g_lane[3].u_lane.write_gray = 5'b10001;
      #1;
      release g_lane[0].u_lane.u_write_reset_sync.stage;
      release g_lane[0].u_lane.write_binary;
      release g_lane[0].u_lane.write_gray;
      release g_lane[1].u_lane.u_write_reset_sync.stage;
      release g_lane[1].u_lane.write_binary;
      release g_lane[1].u_lane.write_gray;
      release g_lane[1].u_lane.dropping;
      release g_lane[2].u_lane.u_write_reset_sync.stage;
      release g_lane[2].u_lane.write_binary;
      release g_lane[2].u_lane.write_gray;
      release g_lane[2].u_lane.overflow_toggle;
      release g_lane[3].u_lane.u_write_reset_sync.stage;
      release g_lane[3].u_lane.write_binary;
      release g_lane[3].u_lane.write_gray;
      #1;
      for (int k = 0; k < 4; k++) begin
        logic [4:0] pointer;
        pointer = 5'(start_pointer[k]);
        if (lane_start_state(k) !== {1'b1, pointer, pointer ^ (pointer >> 1)}) begin
          fail($sformatf("lane %0d did not keep its forced power-up state", k));
        end
      end
    end
  end

  function automatic logic [10:0] lane_start_state(int lane);
    case (lane)
      0: return {g_lane[0].u_lane.write_reset, g_lane[0].u_lane.write_binary, g_lane[0].u_lane.write_gray};
      1: return {g_lane[1].u_lane.write_reset, g_lane[1].u_lane.write_binary, g_lane[1].u_lane.write_gray};
      2: return {g_lane[2].u_lane.write_reset, g_lane[2].u_lane.write_binary, g_lane[2].u_lane.write_gray};
      default: return {g_lane[3].u_lane.write_reset, g_lane[3].u_lane.write_binary, g_lane[3].u_lane.write_gray};
    endcase
  endfunction

  bind pnt_clock_gate gate_probe u_probe (.*);

  // aligner
  logic             in_valid;
  logic [3:0][31:0] in_data;
  logic [8:0]       in_index;
  logic             in_sob;
  logic             in_last;
  logic [5:0]       in_block;
  logic             in_first;
  logic             in_abort;
  logic             locked;
  logic [3:0]       err_sob_misplaced;
  logic [3:0]       err_sob_missing;
  logic [3:0]       err_overflow;
  logic [3:0]       err_starved;

  pnt_align u_align (
    .clk               (core_clk),
    .rst               (core_rst),
    .lane_avail        (lane_avail),
    .lane_data         (lane_data),
    .lane_busy         (lane_busy),
    .lane_overflow     (lane_overflow),
    .cfg_ready         (cfg_ready),
    .lane_rd           (lane_rd),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_index          (in_index),
    .in_sob            (in_sob),
    .in_last           (in_last),
    .in_block          (in_block),
    .in_first          (in_first),
    .in_abort          (in_abort),
    .locked            (locked),
    .err_sob_misplaced (err_sob_misplaced),
    .err_sob_missing   (err_sob_missing),
    .err_overflow      (err_overflow),
    .err_starved       (err_starved)
  );

  // failure reporting
  int failures = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $error("%0t %s: %s", $time, test, message);
    end
  endtask

  // monitor counts, cleared by each test step
  int errors_misplaced [4];
  int errors_missing [4];
  int errors_overflow [4];
  int errors_starved [4];
  int overflows [4];
  int overflows_locked [4];
  int timeouts [4];
  int aborts;
  int lock_drops;
  int failed_windows;
  int max_backlog [4];
  int longest_starve [4];
  int cycle = 0;

  task automatic clear_counts();
    for (int k = 0; k < 4; k++) begin
      errors_misplaced[k] = 0;
      errors_missing[k] = 0;
      errors_overflow[k] = 0;
      errors_starved[k] = 0;
      overflows[k] = 0;
      overflows_locked[k] = 0;
      timeouts[k] = 0;
      max_backlog[k] = 0;
      longest_starve[k] = 0;
    end
    aborts = 0;
    lock_drops = 0;
    failed_windows = 0;
  endtask

  function automatic int error_bits();
    int total = 0;
    for (int k = 0; k < 4; k++) begin
      total += errors_misplaced[k] + errors_missing[k] + errors_overflow[k] + errors_starved[k];
    end
    return total;
  endfunction

  // checks in the core domain, on the values of the cycle that ends
  logic [3:0]       last_rd = '0;
  logic [3:0][32:0] last_data;
  logic             last_locked = 1'b0;
  logic             last_in_valid = 1'b0;
  logic             last_in_last = 1'b0;
  logic [8:0]       last_index = '0;
  logic [5:0]       expected_block = '0;
  logic             first_block = 1'b0;
  int               stream_position = 0;
  int               presented = 0;
  int               lane_expected [4];
  int               gaps_allowed [4] = '{1, 1, 1, 1};
  logic [3:0]       last_busy = 4'b0;
  int               sobs_dropped [4] = '{0, 0, 0, 0};
  logic             injected = 1'b0;
  int               hold_count [4] = '{0, 0, 0, 0};
  int               starve_run [4] = '{0, 0, 0, 0};

  function automatic int position_of(logic [31:0] word);
    return int'(word[22:7]) * BINS + int'(word[31:23]);
  endfunction

  function automatic logic word_sane(logic [31:0] word, int lane);
    return word[6:5] == 2'(lane) && word[4:0] == (word[27:23] ^ word[11:7] ^ 5'(lane));
  endfunction

  function automatic logic [32:0] lane_storage(int lane, int word);
    case (lane)
      0: return g_lane[0].u_lane.storage[word];
      1: return g_lane[1].u_lane.storage[word];
      2: return g_lane[2].u_lane.storage[word];
      default: return g_lane[3].u_lane.storage[word];
    endcase
  endfunction

  // event trace with +verbose
  bit verbose;
  int last_state = 0;

  initial verbose = $test$plusargs("verbose");

  always @(posedge core_clk) begin
    if (verbose && (locked != last_locked || lane_overflow != 0 || lane_busy != last_busy)) begin
      $display("%0t locked %b overflow %b busy %b avail %b rd %b", $time, locked, lane_overflow, lane_busy,
               lane_avail, lane_rd);
    end
    if (verbose && int'(u_align.state) != last_state) begin
      $display("%0t aligner state %0d", $time, u_align.state);
      last_state = int'(u_align.state);
    end
  end

  // no control output may be unknown once the core reset has acted
  always @(posedge core_clk) begin
    if (!core_rst && !$isunknown(core_rst)) begin
      if ($isunknown({lane_rd, lane_avail, lane_overflow, lane_busy, lane_timeout, wr_reset_req, rd_clear,
                      flush, in_valid, in_sob, in_last, in_first, in_abort, locked, in_block,
                      err_sob_misplaced, err_sob_missing, err_overflow, err_starved})) begin
        fail("a control output is unknown after reset");
      end
    end
  end

  bit scanning = 1'b0;

  // Words that each lane has written since its write side was last reset, counted at the forwarded
  // edges below. The late_clock run holds every offered and read word against them.
  int written [4] = '{0, 0, 0, 0};
  int first_written [4] = '{0, 0, 0, 0};
  int latest_written [4] = '{0, 0, 0, 0};
  longint write_time [4][1024];
  longint youngest_read = 64'd1_000_000_000;
  bit write_check = 1'b0;

  // pin-to-output delay of the presented bins, per lane
  bit     measuring = 1'b0;
  longint delay_min [4];
  longint delay_max [4];

  // A power-up with random register values can leave the core reset low for its first cycles,
  // so nothing is checked before the reset has been seen.
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst === 1'b1) reset_seen = 1'b1;
    if (!core_rst && reset_seen && !scanning) begin

      // lane reads and counts
      for (int k = 0; k < 4; k++) begin
        if (write_check && fifo_avail[k] === 1'b1 && written[k] == 0) begin
          fail($sformatf("lane %0d offers a word before it has written one", k));
        end
        if (write_check && lane_rd[k]) begin
          int position;
          position = position_of(lane_data[k][31:0]);
          if ($isunknown(lane_data[k])) begin
            fail($sformatf("lane %0d offered the unknown word %h", k, lane_data[k]));
          end else if (position < first_written[k] || position > latest_written[k]) begin
            fail($sformatf("lane %0d offered bin %0d of block %0d, which it never wrote (written %0d to %0d)", k,
                           position % BINS, position / BINS, first_written[k], latest_written[k]));
          end else begin
            longint age;
            age = $time - write_time[k][position % 1024];
            if (age < youngest_read) youngest_read = age;
            if (age < 2 * core_period) begin
              fail($sformatf("lane %0d read bin %0d of block %0d %0d ps after its write, before its pointer crossed", k,
                             position % BINS, position / BINS, age));
            end
          end
        end
        if (lane_rd[k] && !lane_avail[k]) begin
          fail($sformatf("lane %0d read while empty", k));
        end
        if (lane_busy[k] && !last_busy[k] || lane_overflow[k]) begin
          gaps_allowed[k]++;
        end
        if (lane_rd[k]) begin
          int position;
          position = position_of(lane_data[k][31:0]);
          if (!word_sane(lane_data[k][31:0], k)
              || lane_data[k][32] != (position % BINS == 0) && !(sobs_dropped[k] > 0 && !lane_data[k][32])) begin
            fail($sformatf("lane %0d head word %h is corrupt", k, lane_data[k]));
          end else if (position != lane_expected[k] && gaps_allowed[k] == 0) begin
            fail($sformatf("lane %0d lost words with no overflow: %0d after %0d",
                           k, position, lane_expected[k] - 1));
          end
          if (position % BINS == 0 && !lane_data[k][32] && sobs_dropped[k] > 0) begin
            sobs_dropped[k]--;
          end
          if (position != lane_expected[k]) begin
            if (verbose) $display("%0t lane %0d gap %0d after %0d", $time, k, position, lane_expected[k] - 1);
            if (gaps_allowed[k] > 0) gaps_allowed[k]--;
          end
          lane_expected[k] = position + 1;
          if (sent_position[k] - position > max_backlog[k]) begin
            max_backlog[k] = sent_position[k] - position;
          end
        end
        if (lane_overflow[k]) begin
          overflows[k]++;
          if (locked) overflows_locked[k]++;
        end
        if (lane_timeout[k]) timeouts[k]++;
        if (err_sob_misplaced[k]) errors_misplaced[k]++;
        if (err_sob_missing[k]) errors_missing[k]++;
        if (err_overflow[k]) errors_overflow[k]++;
        if (err_starved[k]) errors_starved[k]++;

        // cycles locked with the lane empty while another lane has data
        if (locked && !lane_avail[k] && (lane_avail & ~(4'b1 << k)) != 0) begin
          starve_run[k]++;
          if (starve_run[k] > longest_starve[k]) longest_starve[k] = starve_run[k];
        end else begin
          starve_run[k] = 0;
        end

        // a sob held for the whole window without lock
        if (!locked && lane_avail[k] && lane_data[k][32] && !lane_rd[k]) begin
          hold_count[k]++;
          if (hold_count[k] == WINDOW) failed_windows++;
        end else begin
          hold_count[k] = 0;
        end
      end

      // presented bins
      if (in_valid) begin
        if (!locked) fail("in_valid while unlocked");
        if (measuring) begin
          for (int k = 0; k < 4; k++) begin
            longint delay;
            delay = $time - pin_time[k][position_of(in_data[k]) % 1024];
            if (delay < delay_min[k]) delay_min[k] = delay;
            if (delay > delay_max[k]) delay_max[k] = delay;
          end
        end
        if (last_rd != 4'b1111) fail("in_valid without a read of all four lanes in the cycle before");
        for (int k = 0; k < 4; k++) begin
          if (in_data[k] != last_data[k][31:0]) begin
            fail($sformatf("lane %0d bin is not the word read one cycle before", k));
          end
          if (injected) begin
            // bins of a lane that was disturbed on purpose are not compared
          end else if (int'(in_data[k][31:23]) != int'(in_index)) begin
            fail($sformatf("lane %0d bin %0d presented at index %0d", k, in_data[k][31:23], in_index));
          end
          if (!injected && in_data[k][22:7] != in_data[0][22:7]) begin
            fail($sformatf("lane %0d block %0d beside lane 0 block %0d", k, in_data[k][22:7], in_data[0][22:7]));
          end
        end
        if (in_sob != (in_index == 0)) fail("in_sob does not match in_index");
        if (in_last != (in_index == 9'(BINS - 1))) fail("in_last does not match in_index");
        if (!last_locked) begin
          if (in_index != 0) fail("lock declared away from bin 0");
          first_block = 1'b1;
          presented = 0;
        end else if (!injected && position_of(in_data[0]) != stream_position + 1) begin
          fail("presented bins are not consecutive");
        end
        if (in_first != first_block) fail("in_first wrong");
        stream_position = position_of(in_data[0]);
        presented++;
      end else if (in_sob || in_last) begin
        fail("in_sob or in_last without in_valid");
      end

      // block count
      if (in_block != expected_block) fail($sformatf("in_block %0d, expected %0d", in_block, expected_block));
      if (in_valid && in_last) begin
        expected_block = expected_block + 1'b1;
        first_block = 1'b0;
      end

      // lock drops and aborts
      if (in_abort) begin
        aborts++;
        if (locked) fail("in_abort while locked");
      end
      if (last_locked && !locked) begin
        lock_drops++;
        injected = 1'b0;
        if (in_abort != (presented > 0 && !last_in_last)) begin
          fail("in_abort does not match a lock drop in mid-block");
        end
        first_block = 1'b0;
      end else if (in_abort) begin
        fail("in_abort without a lock drop");
      end
    end else begin
      expected_block = '0;
      first_block = 1'b0;
      gaps_allowed = '{1, 1, 1, 1};
    end

    last_rd       = lane_rd;
    last_busy     = lane_busy;
    last_data     = lane_data;
    last_locked   = locked;
    last_in_valid = in_valid;
    if (in_valid) begin
      last_in_last = in_last;
    end
    last_index    = in_index;
  end

  // FIFO words. A forwarded clock edge may only change the word at the write pointer, and only to
  // the captured bin, and a write that moves the pointer must land. Edges near a change of scan_en
  // are left out. +no_word_check leaves the port checks alone to see a fault.
  int hold_errors = 0;
  bit word_check;

  initial word_check = !$test$plusargs("no_word_check");

  task automatic hold_fail(string message);
    hold_errors++;
    fail(message);
  endtask

  for (genvar b = 0; b < 4; b++) begin : g_words
    logic [32:0] last_words [16];
    logic [32:0] last_capture;
    logic [4:0]  last_write = 'x;
    logic        last_reset;
    logic        scan_before = 1'b0;
    bit          primed = 1'b0;

    always @(negedge fwd_clk[b]) begin
      logic [4:0]  write_now;
      logic [32:0] word;
      write_now = g_lane[b].u_lane.write_binary;
      if (primed && word_check && !scan_en && !scan_before && !$isunknown({last_write, last_reset})) begin
        for (int w = 0; w < 16; w++) begin
          word = g_lane[b].u_lane.storage[w];
          if (word !== last_words[w] && (w != int'(last_write[3:0]) || word !== last_capture)) begin
            hold_fail($sformatf("lane %0d FIFO word %0d changed to %h without a write", b, w, word));
          end
        end
        if (!last_reset && write_now == last_write + 5'd1
            && g_lane[b].u_lane.storage[last_write[3:0]] !== last_capture) begin
          hold_fail($sformatf("lane %0d FIFO word %0d kept %h over its write", b, last_write[3:0],
                              g_lane[b].u_lane.storage[last_write[3:0]]));
        end
      end

      for (int w = 0; w < 16; w++) last_words[w] = g_lane[b].u_lane.storage[w];
      last_capture = {g_lane[b].u_lane.capture_sob, g_lane[b].u_lane.capture_data};
      last_write = write_now;
      last_reset = g_lane[b].u_lane.write_reset;
      scan_before = scan_en;
      primed = 1'b1;
    end

    // words written, seen before the edge acts
    always @(posedge fwd_clk[b]) begin
      if (g_lane[b].u_lane.write_reset !== 1'b0) begin
        written[b] = 0;
      end else if (g_lane[b].u_lane.write_enable === 1'b1) begin
        if (written[b] == 0) first_written[b] = position_of(g_lane[b].u_lane.capture_data);
        latest_written[b] = position_of(g_lane[b].u_lane.capture_data);
        write_time[b][latest_written[b] % 1024] = $time;
        written[b]++;
      end
    end
  end

  // stimulus helpers
  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // cfg_ready follows a core reset as the commit that the core requests would
  task automatic commit_after_reset();
    cfg_commit = 1'b0;
    @(negedge core_rst);
    core_cycles(60);
    cfg_commit = 1'b1;
  endtask

  task automatic release_core_reset_at(int point, int pattern [4]);
    core_rst_n = 1'b0;
    core_cycles(10);
    skew = pattern;
    core_cycles(10);
    clear_counts();
    @(posedge g_fwd[0].raw_clk);
    while ((g_fwd[0].count - skew[0]) % BINS != point) @(posedge g_fwd[0].raw_clk);
    #(100);
    core_rst_n = 1'b1;
    fork
      commit_after_reset();
    join_none
  endtask

  int worst_lock = 0;

  task automatic wait_lock(int limit, string what);
    int waited = 0;
    while (!locked && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!locked) fail($sformatf("%s: no lock within %0d cycles", what, limit));
    if (waited > worst_lock) worst_lock = waited;
  endtask

  task automatic pulse_lane_reset(int lane, int apb_cycles);
    @(posedge apb_clk);
    lane_reset[lane] = 1'b1;
    repeat (apb_cycles) @(posedge apb_clk);
    lane_reset[lane] = 1'b0;
  endtask

  task automatic expect_clean(string what);
    for (int k = 0; k < 4; k++) begin
      if (errors_misplaced[k] + errors_missing[k] + errors_overflow[k] + errors_starved[k] != 0) begin
        fail($sformatf("%s: lane %0d errors, %0d misplaced, %0d missing, %0d overflow, %0d starved", what, k,
                       errors_misplaced[k], errors_missing[k], errors_overflow[k], errors_starved[k]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (overflows_locked[k] != 0) fail($sformatf("%s: lane %0d overflow while locked", what, k));
    end
  endtask

  // lock from core reset at many points of a block, skews 0, 3 and 6
  task automatic test_lock();
    int patterns [3][4] = '{'{0, 0, 0, 0}, '{0, 3, 1, 2}, '{6, 0, 3, 5}};
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < 24; i++) begin
        int point;
        point = (i * 43 + p * 7) % BINS;
        release_core_reset_at(point, patterns[p]);
        wait_lock(2 * BINS, $sformatf("skew %0d release at bin %0d", p * 3, point));
        core_cycles(700);
        expect_clean($sformatf("skew %0d release at bin %0d", p * 3, point));
        if (lock_drops != 0) fail("lock dropped after core reset");
      end
    end
  endtask

  // each lane reset alone in mid-traffic
  task automatic test_lane_reset();
    release_core_reset_at(100, '{6, 0, 3, 5});
    wait_lock(2 * BINS, "lock before lane resets");
    for (int round = 0; round < 2; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        core_cycles(200 + $urandom_range(0, 400));
        clear_counts();
        pulse_lane_reset(lane, 1 + round * 2);
        wait_lock(3 * BINS, $sformatf("relock after lane %0d reset", lane));
        core_cycles(300);
        expect_clean($sformatf("lane %0d reset", lane));
        if (lock_drops != 1) fail($sformatf("lane %0d reset: %0d lock drops", lane, lock_drops));
      end
    end
  endtask

  // lane reset with the FIFO nearly full
  task automatic test_nearly_full();
    int hold_cycles;
    if (!$value$plusargs("hold=%d", hold_cycles)) hold_cycles = 10;
    hold_unready = 1'b1;
    release_core_reset_at(300, '{6, 0, 3, 5});
    core_cycles(200);
    for (int lane = 0; lane < 4; lane++) begin

      // overflow once first, so that the reset has a toggle to clear
      withhold[lane] = 1'b1;
      core_cycles(24);
      withhold[lane] = 1'b0;
      core_cycles(60);
      if (overflows[lane] != 1) fail($sformatf("lane %0d: %0d overflows for a 24-cycle hold", lane, overflows[lane]));

      clear_counts();
      @(posedge core_clk);
      withhold[lane] = 1'b1;
      core_cycles(hold_cycles);
      withhold[lane] = 1'b0;
      core_cycles(40);
      if (max_backlog[lane] < 13) fail($sformatf("lane %0d backlog only %0d", lane, max_backlog[lane]));
      pulse_lane_reset(lane, 2);
      core_cycles(200);
      for (int k = 0; k < 4; k++) begin
        if (overflows[k] != 0) fail($sformatf("nearly full lane %0d: overflow on lane %0d", lane, k));
      end
      if (lane_busy != 0) fail("lane still busy after its reset");
      $display("nearly full: lane %0d held %0d words before its reset", lane, max_backlog[lane]);
    end
    hold_unready = 1'b0;
    clear_counts();
    wait_lock(2 * BINS, "lock after nearly full resets");
    core_cycles(600);
    expect_clean("after nearly full resets");
  endtask

  // six cycles of skew with phase wander in a long run
  task automatic test_wander();
    wander_amplitude = '{470, 470, 300, 450};
    wander_rate = '{2, 3, 1, 2};
    release_core_reset_at(17, '{6, 0, 0, 6});
    wait_lock(2 * BINS, "lock with wander");
    clear_counts();
    core_cycles(40 * BINS);
    expect_clean("wander");
    if (lock_drops != 0) fail("lock dropped under wander");
    for (int k = 0; k < 4; k++) begin
      if (overflows[k] != 0) fail($sformatf("wander: overflow on lane %0d", k));
      $display("wander: lane %0d backlog at most %0d words", k, max_backlog[k]);
    end
  endtask

  // stopped forwarded clocks, from power-up and in mid-traffic
  task automatic test_stopped_clock();
    int waited;
    release_core_reset_at(200, '{6, 0, 3, 5});
    waited = 0;
    while (timeouts[2] == 0 && waited < 1200) begin
      @(posedge core_clk);
      waited++;
    end
    if (timeouts[2] != 1) fail("no lane timeout for a clock stopped from power-up");
    if (waited < 1000) fail($sformatf("lane timeout after only %0d cycles", waited));
    if (locked) fail("locked with a lane in reset");
    core_cycles(1500);
    if (timeouts[2] != 1 || timeouts[0] + timeouts[1] + timeouts[3] != 0) fail("extra lane timeouts");
    if (lane_busy != 4'b0100) fail("lane 2 should be the only busy lane");
    fwd_run[2] = 1'b1;
    wait_lock(3 * BINS, "lock after the clock starts");
    expect_clean("clock started late");

    // stop the latest lane in mid-traffic, so that the others fill first
    core_cycles(333);
    clear_counts();
    fwd_run[0] = 1'b0;
    core_cycles(100);
    if (locked) fail("still locked with a stopped clock");
    if (errors_starved[0] != 1 || error_bits() != 1) fail("a stopped clock must show as starvation of its lane alone");
    pulse_lane_reset(0, 2);
    core_cycles(1100);
    if (timeouts[0] != 1) fail("no lane timeout after the lane reset of a stopped lane");
    fwd_run[0] = 1'b1;
    clear_counts();
    wait_lock(3 * BINS, "relock after the clock restarts");
    core_cycles(300);
    expect_clean("clock restarted");
  endtask

  // A sob lost in flush just before the hunt: the other lanes hold theirs for
  // the whole window, which must not leave a backlog that breaks later locks.
  task automatic test_lost_sob();
    int windows = 0;
    release_core_reset_at(50, '{4, 4, 4, 0});
    wait_lock(2 * BINS, "lock before the lost sob");
    for (int lead = 0; lead < 24; lead++) begin
      int release_point;
      core_cycles(300);
      clear_counts();

      // release lane 3 so that its flush ends around its own sob
      release_point = BINS - 14 + lead;
      @(posedge g_fwd[3].raw_clk);
      while ((g_fwd[3].count - skew[3]) % BINS != BINS - 60) @(posedge g_fwd[3].raw_clk);
      lane_reset[3] = 1'b1;
      while ((g_fwd[3].count - skew[3]) % BINS != release_point % BINS) @(posedge g_fwd[3].raw_clk);
      lane_reset[3] = 1'b0;
      wait_lock(3 * BINS, $sformatf("relock after lost sob, lead %0d", lead));
      core_cycles(2 * BINS);
      expect_clean($sformatf("lost sob, lead %0d", lead));
      if (lock_drops != 1) fail($sformatf("lost sob, lead %0d: %0d lock drops", lead, lock_drops));
      windows += failed_windows;
    end
    $display("lost sob: %0d failed windows seen", windows);
    if (windows == 0) fail("the lost sob case never made a window fail");
  endtask

  // sob and overflow errors while locked, each on one lane
  task automatic wait_index(int index);
    while (!(in_valid && int'(in_index) == index)) @(posedge core_clk);
  endtask

  // an expected count below 0 is not checked
  task automatic expect_error(string what, int misplaced [4], int missing [4], int overflow [4], int abort);
    core_cycles(600);
    for (int k = 0; k < 4; k++) begin
      if (errors_misplaced[k] != misplaced[k] || errors_missing[k] != missing[k]
          || overflow[k] >= 0 && errors_overflow[k] != overflow[k] || errors_starved[k] != 0) begin
        fail($sformatf("%s: lane %0d errors, %0d misplaced, %0d missing, %0d overflow, %0d starved", what, k,
                       errors_misplaced[k], errors_missing[k], errors_overflow[k], errors_starved[k]));
      end
    end
    if (aborts != abort) fail($sformatf("%s: %0d aborts", what, aborts));
    clear_counts();
    wait_lock(3 * BINS, $sformatf("relock after %s", what));
    core_cycles(2 * BINS);
    expect_clean($sformatf("after %s", what));
    if (lock_drops != 0) fail($sformatf("after %s: lock dropped again", what));
  endtask

  task automatic test_errors();
    release_core_reset_at(77, '{6, 0, 3, 5});
    wait_lock(2 * BINS, "lock before errors");
    core_cycles(BINS);

    // lane 0 skips four words, so its next sob comes at bin 508
    wait_index(200);
    clear_counts();
    injected = 1'b1;
    gaps_allowed[0]++;
    skew[0] = 2;
    expect_error("skipped words", '{1, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 1);

    // lane 3 sends no sob once
    wait_index(300);
    clear_counts();
    injected = 1'b1;
    sobs_dropped[3]++;
    suppress_sob[3] = 1'b1;
    expect_error("missing sob", '{0, 0, 0, 0}, '{0, 0, 0, 1}, '{0, 0, 0, 0}, 0);

    // all four lanes held from the aligner, so that lane 1, five cycles ahead
    // of lane 3, overflows while no lane is empty
    wait_index(100);
    clear_counts();
    withhold = 4'b1111;
    core_cycles(10);
    withhold = 4'b0000;
    // lane 0, two cycles behind lane 1, may overflow in the same cycle
    expect_error("held lanes", '{0, 0, 0, 0}, '{0, 0, 0, 0}, '{-1, 1, 0, 0}, 1);
  endtask

  // Every lane pauses for the same number of edges, so the skew is kept, but the starved lane
  // stops two bins before the others. The others then hold a word or two that cannot be read, and
  // pause before they can fill.
  task automatic pause_lanes(int starved, int edges);
    int position;
    wait_index(100);
    position = position_of(in_data[0]) + 100;
    for (int k = 0; k < 4; k++) begin
      pause_at[k] = k == starved ? position : position + 2;
      pause_left[k] = edges;
    end
  endtask

  // Each lane in turn is left empty for about 9 cycles while the others have data, which is no
  // error, and then for about 30, which must drop lock in the 13th cycle with err_starved of that
  // lane alone and no overflow.
  task automatic test_starve();
    release_core_reset_at(240, '{6, 0, 3, 5});
    wait_lock(2 * BINS, "lock before starving");
    for (int lane = 0; lane < 4; lane++) begin
      core_cycles(BINS);
      clear_counts();
      pause_lanes(lane, 9);
      core_cycles(300);
      $display("starve: lane %0d empty for at most %0d cycles in a short pause", lane, longest_starve[lane]);
      if (longest_starve[lane] == 0) fail($sformatf("short pause of lane %0d left it never empty", lane));
      if (error_bits() != 0 || lock_drops != 0) fail($sformatf("short pause of lane %0d dropped lock", lane));
      expect_clean($sformatf("short pause of lane %0d", lane));

      clear_counts();
      pause_lanes(lane, 30);
      core_cycles(300);
      $display("starve: lane %0d empty for at most %0d cycles while locked in a long pause", lane,
               longest_starve[lane]);
      if (errors_starved[lane] != 1 || error_bits() != 1) begin
        fail($sformatf("lane %0d empty while others have data: %0d starved, %0d error bits in all",
                       lane, errors_starved[lane], error_bits()));
      end
      if (longest_starve[lane] != STARVE_LIMIT + 1) begin
        fail($sformatf("lane %0d was empty for %0d cycles while locked, and lock must drop in cycle %0d", lane,
                       longest_starve[lane], STARVE_LIMIT + 1));
      end
      if (lock_drops != 1 || aborts != 1) begin
        fail($sformatf("starved lane %0d: %0d lock drops, %0d aborts", lane, lock_drops, aborts));
      end
      for (int k = 0; k < 4; k++) begin
        if (overflows_locked[k] != 0) fail($sformatf("starved lane %0d: overflow on lane %0d while locked", lane, k));
      end

      clear_counts();
      wait_lock(3 * BINS, $sformatf("relock after lane %0d starved", lane));
      core_cycles(2 * BINS);
      expect_clean($sformatf("after lane %0d starved", lane));
      if (lock_drops != 0) fail($sformatf("after lane %0d starved: lock dropped again", lane));
    end
  endtask

  // Scan shift with traffic running: every word of every lane takes the capture column at each
  // forwarded edge, so all 16 words agree and the head word walks with the pins. A core reset
  // then brings the lanes back.
  int scan_errors = 0;

  task automatic scan_fail(string message);
    scan_errors++;
    fail(message);
  endtask

  task automatic test_scan();
    int first_position [4];
    release_core_reset_at(150, '{6, 0, 3, 5});
    wait_lock(2 * BINS, "lock before scan");
    core_cycles(300);
`ifdef PNT_LANE_START_GATES
    // With every lane idle and its handshake in step, the edge counts' gates and the sequencers'
    // gates stay shut.
    begin
      int start_edges;
      start_edges = gate_probe_pkg::edges_of("u_start_gate") + gate_probe_pkg::edges_of("u_sequencer.u_gate");
      core_cycles(100);
      start_edges = gate_probe_pkg::edges_of("u_start_gate") + gate_probe_pkg::edges_of("u_sequencer.u_gate")
                  - start_edges;
      if (start_edges != 0) begin
        fail($sformatf("lane start and sequencer clock gates passed %0d edges in 100 cycles with every lane idle",
                       start_edges));
      end
    end
`endif
    withhold[2] = 1'b1;
    core_cycles(8);
    @(negedge core_clk);
    scanning = 1'b1;
    scan_en = 1'b1;
    core_cycles(4);
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 4; k++) begin
        int position;
        position = position_of(lane_data[k][31:0]);
        if (!word_sane(lane_data[k][31:0], k)) scan_fail($sformatf("scan: lane %0d head word %h", k, lane_data[k]));
        for (int w = 0; w < 16; w++) begin
          if (lane_storage(k, w) !== lane_data[k]) begin
            scan_fail($sformatf("scan: lane %0d word %0d %h beside head word %h", k, w, lane_storage(k, w), lane_data[k]));
          end
        end
        if (round == 0) begin
          first_position[k] = position;
        end else if (position - first_position[k] < 30 || position - first_position[k] > 50) begin
          scan_fail($sformatf("scan: lane %0d head word moved %0d bins in 40 cycles", k, position - first_position[k]));
        end
      end
      core_cycles(40);
    end
    @(negedge core_clk);
    scan_en = 1'b0;
    withhold[2] = 1'b0;
    if (gate_probe_pkg::scan_faults(CLOCK_GATES) != 0) scan_fail("scan: a clock gate did not pass the clock");

    release_core_reset_at(310, '{6, 0, 3, 5});
    scanning = 1'b0;
    wait_lock(2 * BINS, "lock after scan");
    core_cycles(2 * BINS);
    expect_clean("after scan");
    $display("scan: %0d errors", scan_errors);
  endtask

  // pin-to-output delay over two blocks
  task automatic measure_delay(output longint low [4], output longint high [4]);
    for (int k = 0; k < 4; k++) begin
      delay_min[k] = 64'd1_000_000_000;
      delay_max[k] = 0;
    end
    measuring = 1'b1;
    core_cycles(2 * BINS);
    measuring = 1'b0;
    low = delay_min;
    high = delay_max;
  endtask

  // Forwarded clocks held low from power-up and started together long after the core reset, so
  // that the write sides leave their power-up state only then. Lock must come as after a core
  // reset with running clocks, with the same pin-to-output delay, which is measured at the end
  // with the same phases and skew.
  task automatic test_late_clock();
    int     pattern [4] = '{0, 3, 1, 2};
    int     stop_edges = 300;
    int     timeout_cycle [4] = '{0, 0, 0, 0};
    int     started;
    int     gap;
    int     waited;
    int     block_end;
    int     last_presented;
    longint late_low [4];
    longint late_high [4];
    longint stop_low [4];
    longint stop_high [4];
    longint reset_low [4];
    longint reset_high [4];

    // clocks idle through the core reset and the lane timeout
    release_core_reset_at(100, pattern);
    @(negedge core_rst);
    for (int i = 1; i <= 1300; i++) begin
      @(posedge core_clk);
      for (int k = 0; k < 4; k++) begin
        if (lane_timeout[k] && timeout_cycle[k] == 0) timeout_cycle[k] = i;
      end
      if (lane_busy != 4'b1111) fail($sformatf("lane busy %b with every clock idle", lane_busy));
      if (locked) fail("locked with every clock idle");
    end
    for (int k = 0; k < 4; k++) begin
      if (timeouts[k] != 1) fail($sformatf("lane %0d: %0d timeouts with its clock idle", k, timeouts[k]));
      if (timeout_cycle[k] < 1000) fail($sformatf("lane %0d timed out after only %0d cycles", k, timeout_cycle[k]));
    end
    $display("late_clock: lane timeouts %0d, %0d, %0d and %0d cycles after the core reset", timeout_cycle[0],
             timeout_cycle[1], timeout_cycle[2], timeout_cycle[3]);

    // all four clocks start together
    clear_counts();
    fwd_run = 4'b1111;
    started = cycle;

    // lane 0's clock gives two edges, then pauses for a few cycles before it runs
    if ($value$plusargs("gap_cycles=%d", gap)) begin
      repeat (2) @(posedge fwd_clk[0]);
      fwd_run[0] = 1'b0;
      core_cycles(gap);
      fwd_run[0] = 1'b1;
    end
    wait_lock(3 * BINS, "lock after the clocks started");
    $display("late_clock: lock came %0d cycles after the clocks started", cycle - started);
    measure_delay(late_low, late_high);
    expect_clean("after the late start");
    if (lock_drops != 0) fail($sformatf("late start: %0d lock drops", lock_drops));

    // every clock stops once bin 511 of a block is in its FIFO, and starts again 300 edges later
    clear_counts();
    block_end = 0;
    for (int k = 0; k < 4; k++) begin
      if ((sent_position[k] / BINS + 2) * BINS > block_end) block_end = (sent_position[k] / BINS + 2) * BINS;
    end
    for (int k = 0; k < 4; k++) begin
      stop_at[k] = block_end + 2;
      stop_left[k] = stop_edges;
    end
    last_presented = -1;
    waited = 0;
    while (stop_left[0] + stop_left[1] + stop_left[2] + stop_left[3] != 0) begin
      @(posedge core_clk);
      if (in_valid) last_presented = int'(in_index);
      if (stop_left[0] < stop_edges && stop_left[1] < stop_edges && stop_left[2] < stop_edges
          && stop_left[3] < stop_edges && !in_valid) begin
        waited++;
      end
      if (!locked && lock_drops == 0) fail("lock lost with every clock stopped");
    end
    if (last_presented != BINS - 1) fail($sformatf("output stopped after bin %0d", last_presented));
    if (waited < stop_edges - 20) fail($sformatf("output paused for only %0d cycles", waited));
    $display("late_clock: output paused for %0d cycles after bin %0d with every clock stopped", waited, last_presented);
    measure_delay(stop_low, stop_high);
    expect_clean("after every clock stopped");
    if (lock_drops != 0) fail($sformatf("stop: %0d lock drops", lock_drops));

    // the same phases and skew after a core reset with running clocks
    release_core_reset_at(100, pattern);
    wait_lock(2 * BINS, "lock after a core reset");
    measure_delay(reset_low, reset_high);
    expect_clean("after a core reset");
    $display("late_clock: every word was read at least %0d ps after its write", youngest_read);
    for (int k = 0; k < 4; k++) begin
      $display("late_clock: lane %0d pin to output %0d to %0d ps after the late start, %0d to %0d after a core reset",
               k, late_low[k], late_high[k], reset_low[k], reset_high[k]);
      $display("late_clock: lane %0d pin to output at least %0d ps after the stop", k, stop_low[k]);
      if (late_low[k] != reset_low[k] || late_high[k] != reset_high[k]) begin
        fail($sformatf("lane %0d pin to output %0d to %0d ps after the late start, %0d to %0d ps after a core reset",
                       k, late_low[k], late_high[k], reset_low[k], reset_high[k]));
      end
    end
  endtask

  // watchdog
  initial begin
    #(64'd400_000_000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "all";

    // other clock phases and wander rates for another seed
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      for (int k = 0; k < 4; k++) begin
        start_ps[k] = $urandom_range(0, core_period - 1);
        wander_rate[k] = $urandom_range(1, 3);
      end
    end
    for (int k = 0; k < 4; k++) lane_expected[k] = 0;
    clear_counts();
    fwd_run = test == "stopped_clock" ? 4'b1011 : test == "late_clock" ? 4'b0000 : 4'b1111;

    // Without wander, the core reset at the end of late_clock meets the same phases as the late
    // start, so the two delays must agree to the picosecond.
    if (test == "late_clock") begin
      wander_rate = '{0, 0, 0, 0};
      write_check = 1'b1;
    end
    core_cycles(10);
    apb_rst_n = 1'b1;

    if (test == "lock" || test == "all") test_lock();
    if (test == "lane_reset" || test == "all") test_lane_reset();
    if (test == "nearly_full" || test == "all") test_nearly_full();
    if (test == "wander" || test == "all") test_wander();
    if (test == "lost_sob" || test == "all") test_lost_sob();
    if (test == "stopped_clock") test_stopped_clock();
    if (test == "errors" || test == "all") test_errors();
    if (test == "starve" || test == "all") test_starve();
    if (test == "scan" || test == "all") test_scan();
    if (test == "late_clock") test_late_clock();

    $display("%s: core_clk period %0d ps", test, core_period);
    $display("%s: lock came at most %0d cycles after a reset ended", test, worst_lock);
    $display("%s: %0d FIFO word errors", test, hold_errors);
    failures += gate_probe_pkg::stuck_faults();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
