// Self-checking testbench of the phase-noise tracker
module pnt_tb;
  import pnt_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // run limit in core cycles, far above the longest run
  localparam longint WATCHDOG_CYCLES = 200_000;

  // queue depth below which the feeder sends the next block
  localparam int FEED_LEVEL = 600;

  // clocks and resets
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  longint core_cycle = 0;
  longint apb_cycle = 0;
  int core_period_ps = 941;

  // DUT ports
  logic [3:0]        fwd_clk;
  logic [3:0][31:0]  rx_data;
  logic [3:0]        rx_valid;
  logic [3:0]        rx_sob;
  logic [33:0]       out0_data;
  logic [33:0]       out1_data;
  logic [33:0]       out2_data;
  logic [33:0]       out3_data;
  logic              out_valid;
  logic              out_sob;
  logic              apb_psel;
  logic              apb_penable;
  logic              apb_pwrite;
  logic [11:0]       apb_paddr;
  logic [31:0]       apb_pwdata;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic              apb_irq;
  logic              scan_en = 1'b0;
  logic [15:0]       scan_in = '0;
  logic [15:0]       scan_out;

  pnt dut (
    .fwd_clk0    (fwd_clk[0]),
    .rx0_data    (rx_data[0]),
    .rx0_valid   (rx_valid[0]),
    .rx0_sob     (rx_sob[0]),
    .fwd_clk1    (fwd_clk[1]),
    .rx1_data    (rx_data[1]),
    .rx1_valid   (rx_valid[1]),
    .rx1_sob     (rx_sob[1]),
    .fwd_clk2    (fwd_clk[2]),
    .rx2_data    (rx_data[2]),
    .rx2_valid   (rx_valid[2]),
    .rx2_sob     (rx_sob[2]),
    .fwd_clk3    (fwd_clk[3]),
    .rx3_data    (rx_data[3]),
    .rx3_valid   (rx_valid[3]),
    .rx3_sob     (rx_sob[3]),
    .out0_data   (out0_data),
    .out1_data   (out1_data),
    .out2_data   (out2_data),
    .out3_data   (out3_data),
    .out_valid   (out_valid),
    .out_sob     (out_sob),
    .apb_clk     (apb_clk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // lanes, one instance each so that the tests can address them by name
  pnt_tb_lane #(.LANE(0)) u_lane0 (
    .core_cycle (core_cycle),
    .fwd_clk    (fwd_clk[0]),
    .rx_data    (rx_data[0]),
    .rx_valid   (rx_valid[0]),
    .rx_sob     (rx_sob[0])
  );

  pnt_tb_lane #(.LANE(1)) u_lane1 (
    .core_cycle (core_cycle),
    .fwd_clk    (fwd_clk[1]),
    .rx_data    (rx_data[1]),
    .rx_valid   (rx_valid[1]),
    .rx_sob     (rx_sob[1])
  );

  pnt_tb_lane #(.LANE(2)) u_lane2 (
    .core_cycle (core_cycle),
    .fwd_clk    (fwd_clk[2]),
    .rx_data    (rx_data[2]),
    .rx_valid   (rx_valid[2]),
    .rx_sob     (rx_sob[2])
  );

  pnt_tb_lane #(.LANE(3)) u_lane3 (
    .core_cycle (core_cycle),
    .fwd_clk    (fwd_clk[3]),
    .rx_data    (rx_data[3]),
    .rx_valid   (rx_valid[3]),
    .rx_sob     (rx_sob[3])
  );

  pnt_tb_apb u_apb (
    .apb_clk     (apb_clk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  pnt_tb_monitor u_monitor (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_cycle (core_cycle),
    .out0_data  (out0_data),
    .out1_data  (out1_data),
    .out2_data  (out2_data),
    .out3_data  (out3_data),
    .out_valid  (out_valid),
    .out_sob    (out_sob)
  );

  // clocks
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = int'(period_ns * 1000.0);
    end
    u_lane0.set_period(core_period_ps);
    u_lane1.set_period(core_period_ps);
    u_lane2.set_period(core_period_ps);
    u_lane3.set_period(core_period_ps);
    forever begin
      #(core_period_ps / 2);
      core_clk = 1'b1;
      #(core_period_ps - core_period_ps / 2);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // the APB clock starts off the core edges
  initial begin
    #(1300);
    forever begin
      apb_clk = 1'b1;
      #(4000);
      apb_clk = 1'b0;
      #(4000);
    end
  end

  always @(posedge apb_clk) begin
    apb_cycle <= apb_cycle + 1;
  end

  // run bookkeeping
  string test = "workload";
  string case_name = "";
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL: %s: cycle %0d: %s", test, core_cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  task automatic finish_run();
    int total;
    total = failures + u_monitor.failures + u_apb.timeouts;
    if (u_apb.timeouts > 0) begin
      $display("BENCH FAIL: %s: %0d APB accesses never completed", test, u_apb.timeouts);
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s: %0d failures", test, total);
    end
    $finish;
  endtask

  initial begin
    wait (core_cycle == WATCHDOG_CYCLES);
    fail("watchdog expired");
    finish_run();
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // register access
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    u_apb.access(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %08h to %03h gave pslverr %b", data, address, error));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    u_apb.access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %03h gave pslverr %b", address, error));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data,
                     value, mask));
    end
  endtask

  // polls a register until the masked value appears; returns the cycles taken, or -1
  task automatic poll(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int limit_cycles,
                      output int cycles);
    logic [31:0] data;
    longint start;
    start = core_cycle;
    cycles = -1;
    while (core_cycle - start < limit_cycles) begin
      reg_read(address, data);
      if ((data & mask) === (value & mask)) begin
        cycles = int'(core_cycle - start);
        return;
      end
    end
  endtask

  task automatic expect_poll(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int limit_cycles,
                             string what, output int cycles);
    poll(address, mask, value, limit_cycles, cycles);
    if (cycles < 0) begin
      fail($sformatf("%s: register %03h did not reach %08h under mask %08h in %0d cycles", what, address,
                     value, mask, limit_cycles));
    end
  endtask

  // case files
  logic [31:0] case_cfg[32];
  logic [31:0] case_in[MAX_BLOCKS * BANDS * BINS];
  int          case_blocks = 0;
  int          case_out_blocks = 0;
  int          case_first = 0;

  task automatic load_case(string name);
    int handle;
    string base;
    base = {"tests/cases/", name};
    handle = $fopen({base, ".cfg.hex"}, "r");
    if (handle == 0) begin
      fail({"case file missing: ", base, ".cfg.hex"});
      finish_run();
    end
    $fclose(handle);
    $readmemh({base, ".cfg.hex"}, case_cfg);
    case_blocks = int'(case_cfg[0]);
    case_out_blocks = int'(case_cfg[1]);
    case_first = int'(case_cfg[2]);
    if (case_blocks < 2 || case_blocks > MAX_BLOCKS || case_out_blocks < 1
        || case_out_blocks > case_blocks) begin
      fail($sformatf("case %s: bad block counts %0d in, %0d out", name, case_blocks, case_out_blocks));
      finish_run();
    end
    $readmemh({base, ".in.hex"}, case_in, 0, case_blocks * BANDS * BINS - 1);
    u_monitor.load({base, ".out.hex"}, case_out_blocks);
    case_name = name;
    note($sformatf("case %s: %0d blocks in, %0d out", name, case_blocks, case_out_blocks));
  endtask

  // settings of the case, the first set from word 3 or the second from word 10
  task automatic configure(int first_word);
    reg_write(ADDR_CORR_SHIFT, case_cfg[first_word]);
    reg_write(ADDR_NOISE_N0, case_cfg[first_word + 1]);
    reg_write(ADDR_MAG_FLOOR, case_cfg[first_word + 2]);
    reg_write(ADDR_Q_PHASE, case_cfg[first_word + 3]);
    reg_write(ADDR_Q_STEP, case_cfg[first_word + 4]);
    reg_write(ADDR_CONTROL, case_cfg[first_word + 5]);
  endtask

  task automatic commit_and_wait(int limit_cycles);
    int cycles;
    reg_write(ADDR_COMMIT, 32'h1);
    expect_poll(ADDR_COMMIT, 32'h1, 32'h0, limit_cycles, "commit", cycles);
  endtask

  // traffic: whole blocks to all four lanes, kept ahead of the pins
  bit feed_enable = 0;
  bit feed_loop = 0;
  int feed_next = 0;
  int feed_first = 0;
  int feed_last = 0;
  int lane_offset[BANDS] = '{0, 0, 0, 0};

  function automatic int min_depth();
    int depth;
    depth = u_lane0.depth();
    if (u_lane1.depth() < depth) depth = u_lane1.depth();
    if (u_lane2.depth() < depth) depth = u_lane2.depth();
    if (u_lane3.depth() < depth) depth = u_lane3.depth();
    return depth;
  endfunction

  function automatic void push_block(int block);
    lane_item_t item;
    for (int band = 0; band < BANDS; band++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        item.valid = 1'b1;
        item.sob = (bin == 0);
        item.data = case_in[(block * BANDS + band) * BINS + bin];
        item.block = block;
        item.bin = bin;
        case (band)
          0: u_lane0.push(item);
          1: u_lane1.push(item);
          2: u_lane2.push(item);
          default: u_lane3.push(item);
        endcase
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (feed_enable && min_depth() < FEED_LEVEL) begin
      push_block(feed_next);
      if (feed_next == feed_last) begin
        if (feed_loop) begin
          feed_next = feed_first;
        end else begin
          feed_enable = 0;
        end
      end else begin
        feed_next++;
      end
    end
  end

  task automatic start_feed(int first, int last, bit loop);
    feed_first = first;
    feed_last = last;
    feed_next = first;
    feed_loop = loop;
    feed_enable = 1;
  endtask

  function automatic void stall_lane(int lane, int cycles);
    case (lane)
      0: u_lane0.stall(cycles);
      1: u_lane1.stall(cycles);
      2: u_lane2.stall(cycles);
      default: u_lane3.stall(cycles);
    endcase
  endfunction

  // Lane offsets change by holding back lanes with idle cycles, so only call this while unlocked.
  function automatic void set_skew(int offsets[BANDS]);
    int delta[BANDS];
    int lowest;
    lowest = 0;
    for (int lane = 0; lane < BANDS; lane++) begin
      delta[lane] = offsets[lane] - lane_offset[lane];
      if (delta[lane] < lowest) lowest = delta[lane];
    end
    for (int lane = 0; lane < BANDS; lane++) begin
      if (delta[lane] - lowest > 0) begin
        stall_lane(lane, delta[lane] - lowest);
      end
      lane_offset[lane] = offsets[lane];
    end
  endfunction

  function automatic void set_wander(int amplitude_ps);
    u_lane0.set_wander(amplitude_ps);
    u_lane1.set_wander(amplitude_ps);
    u_lane2.set_wander(amplitude_ps);
    u_lane3.set_wander(amplitude_ps);
  endfunction

  function automatic lane_item_t presented(int lane);
    case (lane)
      0: return u_lane0.presented;
      1: return u_lane1.presented;
      2: return u_lane2.presented;
      default: return u_lane3.presented;
    endcase
  endfunction

  // waits for a lane's pins to show a given bin of any block
  task automatic wait_bin(int lane, int bin);
    lane_item_t item;
    longint start;
    start = core_cycle;
    forever begin
      @(posedge core_clk);
      item = presented(lane);
      if (item.valid && item.bin == bin) break;
      if (core_cycle - start > 4 * BINS) begin
        fail($sformatf("lane %0d never showed bin %0d", lane, bin));
        break;
      end
    end
  endtask

  task automatic wait_block(int lane, int block, int bin);
    lane_item_t item;
    longint start;
    start = core_cycle;
    forever begin
      @(posedge core_clk);
      item = presented(lane);
      if (item.valid && item.block == block && item.bin >= bin) break;
      if (core_cycle - start > 64 * BINS) begin
        fail($sformatf("lane %0d never showed bin %0d of block %0d", lane, bin, block));
        break;
      end
    end
  endtask

  // waits until the scoreboard has matched this many more blocks
  task automatic wait_matched(int more, int limit_cycles, string what);
    int target;
    longint start;
    target = u_monitor.matched + more;
    start = core_cycle;
    while (u_monitor.matched < target && core_cycle - start < limit_cycles) begin
      @(posedge core_clk);
    end
    if (u_monitor.matched < target) begin
      fail($sformatf("%s: %0d of %0d output blocks in %0d cycles", what, u_monitor.matched - target + more,
                     more, limit_cycles));
    end
  endtask

  // resets
  task automatic power_up();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_cycles(48);
    @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    u_monitor.checking = 1;
  endtask

  task automatic wait_idle_lanes(int limit_cycles);
    int cycles;
    expect_poll(ADDR_STATUS, 32'hF << STATUS_BUSY_LSB, 32'h0, limit_cycles, "lanes out of reset", cycles);
  endtask

  // power-up, the case's first settings committed, lanes ready, then traffic from block 0
  task automatic bring_up(string name, int offsets[BANDS], bit loop);
    load_case(name);
    power_up();
    wait_idle_lanes(2000);
    expect_commit_idle();
    configure(3);
    commit_and_wait(2000);
    set_skew(offsets);
    start_feed(0, case_blocks - 1, loop);
  endtask

  task automatic expect_commit_idle();
    int cycles;
    expect_poll(ADDR_COMMIT, 32'h1, 32'h0, 2000, "commit after reset", cycles);
  endtask

  task automatic wait_locked(int limit_cycles, string what, output int cycles);
    expect_poll(ADDR_STATUS, 32'h1 << STATUS_LOCKED, 32'h1 << STATUS_LOCKED, limit_cycles, what, cycles);
  endtask

  task automatic wait_unlocked(int limit_cycles, string what);
    int cycles;
    expect_poll(ADDR_STATUS, 32'h1 << STATUS_LOCKED, 32'h0, limit_cycles, what, cycles);
  endtask

  task automatic expect_irq(logic value, string what);
    // the interrupt follows ERRORS through the status handshake, so give it a few APB cycles
    repeat (4) @(posedge apb_clk);
    if (apb_irq !== value) begin
      fail($sformatf("%s: apb_irq is %b, expected %b", what, apb_irq, value));
    end
  endtask

  // whole case against the model, locked on block 0 and never disturbed
  task automatic check_whole_case();
    int limit;
    limit = (case_blocks + 4) * BINS;
    wait_matched(case_out_blocks, limit, "case output");
    wait_cycles(2 * BINS);
    if (u_monitor.syncs != 1 || u_monitor.first_index != 0) begin
      fail($sformatf("output started at expected block %0d after %0d resyncs, expected block 0 once",
                     u_monitor.first_index, u_monitor.syncs));
    end
    if (u_monitor.matched != case_out_blocks || u_monitor.received != case_out_blocks) begin
      fail($sformatf("%0d blocks out, %0d matched, %0d expected", u_monitor.received, u_monitor.matched,
                     case_out_blocks));
    end
  endtask

  // the commit of the second settings lands inside the block before the switch block
  task automatic commit_second();
    int switch_block;
    lane_item_t item;
    logic [31:0] data;
    logic error;
    int cycles;

    switch_block = int'(case_cfg[9]);
    wait_block(0, switch_block - 1, 48);
    configure(10);
    u_apb.access(1'b1, ADDR_COMMIT, 32'h1, data, error);
    if (error !== 1'b0) begin
      fail("commit in mid-traffic refused");
    end
    item = presented(0);
    note($sformatf("second settings committed, lane 0 at block %0d bin %0d", item.block, item.bin));
    if (item.block != switch_block - 1 || item.bin > 400) begin
      fail("commit did not land in the middle of the block before the switch block");
    end

    // a second commit while the first is pending is refused and changes nothing
    u_apb.access(1'b1, ADDR_COMMIT, 32'h1, data, error);
    if (error !== 1'b1) begin
      fail("second commit while pending was not refused with pslverr");
    end
    reg_expect(ADDR_COMMIT, 32'h1, 32'h1, "commit pending after mid-traffic commit");
    reg_expect(ADDR_STATUS, 32'h1 << STATUS_PENDING, 32'h1 << STATUS_PENDING, "status commit pending");
    expect_poll(ADDR_COMMIT, 32'h1, 32'h0, 4 * BINS, "mid-traffic commit acknowledged", cycles);
    note($sformatf("mid-traffic commit acknowledged after %0d cycles", cycles));
    wait_cycles(BINS);
    reg_expect(ADDR_COMMIT, 32'h1, 32'h0, "refused commit left nothing pending");
  endtask

  // figures of the sustained run
  task automatic report_figures();
    longint latency;
    longint largest;
    longint lane_end;
    longint first_start;
    longint last_start;
    int blocks;

    largest = -1;
    for (int index = 0; index < case_out_blocks; index++) begin
      for (int lane = 0; lane < BANDS; lane++) begin
        case (lane)
          0: lane_end = u_lane0.end_cycle(case_first + index + 1);
          1: lane_end = u_lane1.end_cycle(case_first + index + 1);
          2: lane_end = u_lane2.end_cycle(case_first + index + 1);
          default: lane_end = u_lane3.end_cycle(case_first + index + 1);
        endcase
        if (lane_end < 0) begin
          fail($sformatf("no end of block %0d seen on lane %0d", case_first + index + 1, lane));
        end else begin
          latency = u_monitor.match_start[index] - lane_end;
          if (latency > largest) largest = latency;
        end
      end
    end

    blocks = case_out_blocks;
    first_start = u_monitor.match_start[0];
    last_start = u_monitor.match_start[blocks - 1];
    if (blocks < 2) begin
      fail("too few output blocks for the throughput figure");
    end else if ((last_start - first_start) % (blocks - 1) == 0) begin
      $display("FIGURE cycles_per_block %0d", (last_start - first_start) / (blocks - 1));
    end else begin
      $display("FIGURE cycles_per_block %0.2f", real'(last_start - first_start) / real'(blocks - 1));
    end

    // Counted from the lane pins, so the figure includes the capture and FIFO transit and over-states
    // the latency against the specification's reference, which starts at the FIFO read.
    $display("FIGURE latency_cycles %0d", largest);
  endtask

  // runs
  initial begin
    int offsets[BANDS];

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    note({"run ", test});

    case (test)
      "workload": begin
        offsets = '{0, 2, 1, 2};
        bring_up("workload", offsets, 0);
        check_whole_case();
        report_figures();
      end
      "offsets", "quiet", "saturate": begin
        offsets = '{1, 0, 2, 0};
        bring_up(test, offsets, 0);
        check_whole_case();
      end
      "commit": begin
        offsets = '{0, 1, 0, 2};
        bring_up("commit", offsets, 0);
        commit_second();
        check_whole_case();
      end
      default: begin
        fail({"unknown test ", test});
      end
    endcase

    finish_run();
  end

endmodule
