// Self-checking testbench of the phase-noise tracker
module pnt_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import pnt_tb_pkg::*;

  // run limit in core cycles, far above the longest run
  localparam longint WATCHDOG_CYCLES = 80_000;

  // queue depth below which the feeder sends the next block
  localparam int FEED_LEVEL = 600;

  // clocks and resets
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  longint core_cycle = 0;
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
  localparam longint APB_FIRST_EDGE_PS = 1300;
  localparam longint APB_PERIOD_PS = 8000;

  initial begin
    #(APB_FIRST_EDGE_PS);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_PS / 2);
      apb_clk = 1'b0;
      #(APB_PERIOD_PS / 2);
    end
  end

  // time of the first apb_clk edge after a given time
  function automatic longint apb_edge_after(longint when);
    return APB_FIRST_EDGE_PS + APB_PERIOD_PS * ((when - APB_FIRST_EDGE_PS) / APB_PERIOD_PS + 1);
  endfunction

  // run bookkeeping
  string test = "workload";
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
      $finish;
    end else begin
      $display("BENCH FAIL: %s: %0d failures", test, total);
      $fatal(1, "%s failed", test);
    end

    // the calling process must not run on into more checks
    forever @(posedge core_clk);
  endtask

  // A run of several parts moves the limit on at the start of each part.
  longint watchdog_cycle = WATCHDOG_CYCLES;

  initial begin
    wait (core_cycle >= watchdog_cycle);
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

  // idle cycles that the next block pushed carries before one bin on every lane
  int pause_bin = -1;
  int pause_cycles = 0;

  // a second sob on one lane in every block pushed, off while the bin is -1
  int sob_fault_lane = 0;
  int sob_fault_bin = -1;

  function automatic void push_block(int block);
    lane_item_t item;
    lane_item_t idle;
    idle = '{valid: 1'b0, sob: 1'b0, data: 32'h0, block: -1, bin: -1};
    for (int band = 0; band < BANDS; band++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        if (bin == pause_bin) begin
          repeat (pause_cycles) begin
            case (band)
              0: u_lane0.push(idle);
              1: u_lane1.push(idle);
              2: u_lane2.push(idle);
              default: u_lane3.push(idle);
            endcase
          end
        end
        item.valid = 1'b1;
        item.sob = (bin == 0) || (band == sob_fault_lane && bin == sob_fault_bin);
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
    pause_bin = -1;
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

  function automatic void hold_back(int lane, int cycles);
    stall_lane(lane, cycles);
    lane_offset[lane] += cycles;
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

  function automatic void set_lane_clock(int lane, bit running);
    case (lane)
      0: u_lane0.set_clock(running);
      1: u_lane1.set_clock(running);
      2: u_lane2.set_clock(running);
      default: u_lane3.set_clock(running);
    endcase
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

  // The input block behind each matched output block, found by content, tells when lock was taken.
  // STATUS can still hold the snapshot from before a core reset, so the runs measure lock this way.
  longint locked_sob[$];
  int     seen_matched = 0;

  always @(posedge core_clk) begin
    if (u_monitor.matched != seen_matched) begin
      seen_matched = u_monitor.matched;
      locked_sob.push_back(u_lane0.start_cycle(case_first + u_monitor.last_index));
    end
  end

  // waits for output from a lock taken after the event, and checks that lock came within the limit
  task automatic wait_new_lock(longint since, int limit_cycles, string what);
    longint sob;
    longint start;
    start = core_cycle;
    sob = -1;
    while (sob < since && core_cycle - start < limit_cycles + 3 * BINS) begin
      @(posedge core_clk);
      while (locked_sob.size() > 0 && sob < since) begin
        sob = locked_sob.pop_front();
      end
    end
    if (sob < since) begin
      fail($sformatf("%s: no output from a new lock", what));
    end else if (sob - since > limit_cycles) begin
      fail($sformatf("%s: lock on a block that started %0d cycles after the event, limit %0d", what,
                     sob - since, limit_cycles));
    end else begin
      note($sformatf("%s: locked on a block that started %0d cycles after the event", what, sob - since));
    end
  endtask

  // resets, and the cycle at which the core reset pin rose, from which the status timer counts
  longint core_release_cycle = 0;

  task automatic power_up();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_cycles(48);
    @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_release_cycle = core_cycle;
    u_monitor.checking = 1;

    // STATUS holds its reset value until the core's first snapshots have crossed
    wait_cycles(2 * BINS + 64);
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

  task automatic wait_total_matched(int target, int limit_cycles, string what);
    longint start;
    start = core_cycle;
    while (u_monitor.matched < target && core_cycle - start < limit_cycles) begin
      @(posedge core_clk);
    end
    if (u_monitor.matched < target) begin
      fail($sformatf("%s: %0d of %0d output blocks", what, u_monitor.matched, target));
    end
  endtask

  // status registers in the order of the case's words 16 to 30
  logic [11:0] status_address[15] = '{
    ADDR_XC_PHASE, ADDR_XC_MEASURE, ADDR_XC_MAG, ADDR_XC_POWER,
    ADDR_XC_PHASE + 12'h010, ADDR_XC_MEASURE + 12'h010, ADDR_XC_MAG + 12'h010, ADDR_XC_POWER + 12'h010,
    ADDR_XC_PHASE + 12'h020, ADDR_XC_MEASURE + 12'h020, ADDR_XC_MAG + 12'h020, ADDR_XC_POWER + 12'h020,
    ADDR_BAND_PHASE, ADDR_BAND_PHASE + 12'h004, ADDR_BAND_PHASE + 12'h008
  };

  // status after the last update of a case, once the timer has sent a snapshot of the idle core
  task automatic check_final_status();
    if (case_cfg[31] != 32'h1) begin
      return;
    end
    wait_cycles(2 * BINS);
    foreach (status_address[index]) begin
      reg_expect(status_address[index], 32'hFFFF_FFFF, case_cfg[16 + index], "status after the last block");
    end
  endtask

  // With empty crossovers every measurement is skipped over 32 bins and every phase stays at 0.
  task automatic check_steady_status();
    for (int k = 0; k < 3; k++) begin
      reg_expect(ADDR_XC_PHASE + 12'(16 * k), 32'hFFFF_FFFF, 32'h0, $sformatf("XC%0d_PHASE", k));
      reg_expect(ADDR_XC_MEASURE + 12'(16 * k), 32'h801F_0000, 32'h8000_0000, $sformatf("XC%0d_MEASURE", k));
      reg_expect(ADDR_XC_MAG + 12'(16 * k), 32'hFFFF_FFFF, 32'h2000_0000, $sformatf("XC%0d_MAG", k));
      reg_expect(ADDR_XC_POWER + 12'(16 * k), 32'hFFFF_FFFF, 32'h0, $sformatf("XC%0d_POWER", k));
    end
    for (int band = 1; band < 4; band++) begin
      reg_expect(ADDR_BAND_PHASE + 12'(4 * (band - 1)), 32'hFFFF_FFFF, 32'h0, $sformatf("BAND%0d_PHASE", band));
    end
  endtask

  // correlator rounding of one 16-bit value to 10 bits
  function automatic int round10(logic [15:0] value, int shift);
    int rounded;
    rounded = $signed(value);
    if (shift > 0) begin
      rounded = (rounded + (1 << (shift - 1))) >>> shift;
    end
    if (rounded > 511) rounded = 511;
    if (rounded < -512) rounded = -512;
    return rounded;
  endfunction

  // The correlators hold the sums of the last input block, so their powers and bin counts can be
  // checked from the case's input once the traffic has ended.
  task automatic check_last_powers();
    int last;
    int shift;
    logic [31:0] lower;
    logic [31:0] upper;
    longint lower_power;
    longint upper_power;
    int lower_i;
    int lower_q;
    int upper_i;
    int upper_q;
    logic [24:0] pa;
    logic [24:0] pb;

    last = case_blocks - 1;
    shift = int'(case_cfg[3] & 32'h7);
    if (case_cfg[9] != 32'hFFFF_FFFF && last >= int'(case_cfg[9])) begin
      shift = int'(case_cfg[10] & 32'h7);
    end

    for (int k = 0; k < 3; k++) begin
      lower_power = 0;
      upper_power = 0;
      for (int j = 0; j < 32; j++) begin
        lower = case_in[(last * BANDS + k) * BINS + BINS - 32 + j];
        upper = case_in[(last * BANDS + k + 1) * BINS + j];
        lower_i = round10(lower[31:16], shift);
        lower_q = round10(lower[15:0], shift);
        upper_i = round10(upper[31:16], shift);
        upper_q = round10(upper[15:0], shift);
        lower_power += lower_i * lower_i + lower_q * lower_q;
        upper_power += upper_i * upper_i + upper_q * upper_q;
      end
      pa = 25'(lower_power);
      pb = 25'(upper_power);
      reg_expect(ADDR_XC_POWER + 12'(16 * k), 32'hFFFF_FFFF, {pb[24:9], pa[24:9]},
                 $sformatf("XC%0d_POWER of the last block", k));
      reg_expect(ADDR_XC_MAG + 12'(16 * k), 32'h3F00_0000, 32'h2000_0000, $sformatf("XC%0d_MAG count", k));
    end
  endtask

  // whole case against the model, locked on block 0 and never disturbed
  task automatic check_whole_case();
    wait_total_matched(case_out_blocks, (case_blocks + 4) * BINS, "case output");
    wait_cycles(2 * BINS);
    if (u_monitor.syncs != 1 || u_monitor.first_index != 0) begin
      fail($sformatf("output started at expected block %0d after %0d resyncs, expected block 0 once",
                     u_monitor.first_index, u_monitor.syncs));
    end
    if (u_monitor.matched != case_out_blocks || u_monitor.received != case_out_blocks) begin
      fail($sformatf("%0d blocks out, %0d matched, %0d expected", u_monitor.received, u_monitor.matched,
                     case_out_blocks));
    end
    check_last_powers();
    check_final_status();

    // every lane has been empty since the case ended, which is no starvation and keeps lock
    reg_expect(ADDR_ERRORS, ERR_ALL, 32'h0, "ERRORS once the lanes are idle");
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "locked once the lanes are idle");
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

    // A second commit while the first is pending is refused. It would carry other rotate enables,
    // which the output would show if it were taken.
    reg_write(ADDR_CONTROL, case_cfg[15] ^ 32'hE);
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

  // Latency at the specification's reference, per band and block: from the FIFO read of bin 511
  // of block n+1 to out_sob of block n. The probes reach inside the lanes, so only the RTL build of
  // tests/unit/latency binds them in, and it sets +fifo_probe so that a missing probe fails.
  localparam int LATENCY_LIMIT = 288;

  task automatic report_fifo_latency();
    longint pin_end;
    longint fifo_read;
    longint east;
    longint from_fifo;
    longint lowest[BANDS];
    longint highest[BANDS];
    longint reference;
    int block;
    bit agree;
    string verdict;

    if (fifo_probes == 0) begin
      if ($test$plusargs("fifo_probe")) begin
        fail("no FIFO probe in this build, so the latency from the FIFO read was not measured");
      end else begin
        $display("LATENCY_FIFO not measured: this build has no FIFO probe");
      end
      return;
    end
    if (fifo_probes != BANDS || fifo_probe_bands != 4'hF) begin
      fail($sformatf("%0d FIFO probes on bands %b, expected one on each band", fifo_probes, fifo_probe_bands[3:0]));
      return;
    end

    reference = -1;
    agree = 1;
    for (int band = 0; band < BANDS; band++) begin
      lowest[band] = -1;
      highest[band] = -1;
    end

    for (int index = 0; index < case_out_blocks; index++) begin
      block = case_first + index + 1;
      east = u_monitor.match_start[index];
      for (int band = 0; band < BANDS; band++) begin
        case (band)
          0: pin_end = u_lane0.end_cycle(block);
          1: pin_end = u_lane1.end_cycle(block);
          2: pin_end = u_lane2.end_cycle(block);
          default: pin_end = u_lane3.end_cycle(block);
        endcase
        if (!fifo_read_seen[band][block]) begin
          fail($sformatf("no FIFO read of bin 511 of block %0d on band %0d", block, band));
          agree = 0;
          continue;
        end
        if (fifo_read_data[band][block] !== case_in[(block * BANDS + band) * BINS + BINS - 1]) begin
          fail($sformatf("FIFO read counted as bin 511 of block %0d on band %0d holds %08h, expected %08h",
                         block, band, fifo_read_data[band][block],
                         case_in[(block * BANDS + band) * BINS + BINS - 1]));
          agree = 0;
        end
        fifo_read = fifo_read_cycle[band][block];
        from_fifo = east - fifo_read;
        $display("LATENCY block %0d band %0d pin_end %0d fifo_read %0d east_sob %0d from_pins %0d from_fifo %0d",
                 block - 1, band, pin_end, fifo_read, east, east - pin_end, from_fifo);
        if (lowest[band] < 0 || from_fifo < lowest[band]) lowest[band] = from_fifo;
        if (from_fifo > highest[band]) highest[band] = from_fifo;
        if (reference < 0) reference = from_fifo;
        if (from_fifo != reference) begin
          fail($sformatf("latency from the FIFO read is %0d cycles for block %0d on band %0d, %0d before",
                         from_fifo, block - 1, band, reference));
          agree = 0;
        end
      end
    end

    for (int band = 0; band < BANDS; band++) begin
      verdict = lowest[band] == highest[band] && lowest[band] == reference ? "agree" : "differ";
      $display("LATENCY_FIFO band %0d min %0d max %0d blocks %0d %s", band, lowest[band], highest[band],
               case_out_blocks, verdict);
    end
    if (reference > LATENCY_LIMIT) begin
      fail($sformatf("latency from the FIFO read is %0d cycles, over the %0d-cycle limit", reference, LATENCY_LIMIT));
      agree = 0;
    end
    $display("LATENCY_FIFO check %s: %0d bands, %0d blocks, %0d cycles, limit %0d", agree ? "PASS" : "FAIL", BANDS,
             case_out_blocks, reference, LATENCY_LIMIT);
    if (agree) begin
      $display("FIGURE latency_fifo_cycles %0d", reference);
    end
  endtask

  // realigns a lane that ran ahead of lane 1 back to the offsets last set
  function automatic void realign_lane0();
    longint lead;
    lead = u_lane0.popped - u_lane1.popped - (lane_offset[1] - lane_offset[0]);
    if (lead > 0) begin
      u_lane0.stall(int'(lead));
    end
  endfunction

  // history-free case used by the runs that disturb lock, looped for as long as they need
  string traffic_case = "steady";

  // a completed access in APB reset would be a lost transfer
  bit apb_reset_checking = 0;

  always @(posedge apb_clk) begin
    if (apb_reset_checking && apb_psel && apb_penable && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready %b during APB reset", apb_pready));
    end
    if (apb_reset_checking && (apb_irq !== 1'b0 || apb_prdata !== 32'h0)) begin
      fail($sformatf("apb_irq %b, apb_prdata %08h during APB reset", apb_irq, apb_prdata));
    end
  end

  // error bits and interrupt after an injected fault
  task automatic expect_error(logic [31:0] mask, logic [31:0] value, string what);
    int cycles;
    expect_poll(ADDR_ERRORS, mask, value, 3 * BINS, what, cycles);
  endtask

  // the interrupt follows exactly the enabled error bits
  task automatic check_irq_mask(logic [31:0] errors, string what);
    reg_write(ADDR_IRQ_ENABLE, ERR_ALL & ~errors);
    expect_irq(1'b0, {what, ", its bits masked"});
    reg_write(ADDR_IRQ_ENABLE, errors);
    expect_irq(1'b1, {what, ", only its bits enabled"});
    reg_write(ADDR_IRQ_ENABLE, ERR_ALL);
  endtask

  task automatic clear_errors();
    reg_write(ADDR_ERRORS, ERR_ALL);
    reg_expect(ADDR_ERRORS, ERR_ALL, 32'h0, "ERRORS after write-1-to-clear");
  endtask

  // reset values and access types of every register, and the unmapped holes
  task automatic check_registers();
    logic [31:0] data;
    logic error;
    int cycles;
    logic [11:0] holes[12] = '{12'h024, 12'h028, 12'h02C, 12'h03C, 12'h07C, 12'h080, 12'h090, 12'h0FC,
                               12'h100, 12'hFFC, 12'h001, 12'h012};

    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_000E, "CONTROL reset");
    reg_expect(ADDR_COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT reset");
    reg_expect(ADDR_LANE_RESET, 32'hFFFF_FFFF, 32'h0, "LANE_RESET reset");
    reg_expect(ADDR_CORR_SHIFT, 32'hFFFF_FFFF, 32'h6, "CORR_SHIFT reset");
    reg_expect(ADDR_NOISE_N0, 32'hFFFF_FFFF, NOISE_N0_RESET, "NOISE_N0 reset");
    reg_expect(ADDR_MAG_FLOOR, 32'hFFFF_FFFF, MAG_FLOOR_RESET, "MAG_FLOOR reset");
    reg_expect(ADDR_Q_PHASE, 32'hFFFF_FFFF, Q_PHASE_RESET, "Q_PHASE reset");
    reg_expect(ADDR_Q_STEP, 32'hFFFF_FFFF, Q_STEP_RESET, "Q_STEP reset");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset");

    // read-write fields, all ones and all zeros
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_000E, "CONTROL ones");
    reg_write(ADDR_CONTROL, 32'h0);
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL zeros");
    reg_write(ADDR_CORR_SHIFT, 32'hFFFF_FFFF);
    reg_expect(ADDR_CORR_SHIFT, 32'hFFFF_FFFF, 32'h7, "CORR_SHIFT ones");
    reg_write(ADDR_CORR_SHIFT, 32'h0);
    reg_expect(ADDR_CORR_SHIFT, 32'hFFFF_FFFF, 32'h0, "CORR_SHIFT zeros");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, ERR_ALL, "IRQ_ENABLE ones");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE zeros");
    for (int index = 0; index < 4; index++) begin
      reg_write(ADDR_NOISE_N0 + 12'(4 * index), 32'hFFFF_FFFF);
      reg_expect(ADDR_NOISE_N0 + 12'(4 * index), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "smoother setting ones");
      reg_write(ADDR_NOISE_N0 + 12'(4 * index), 32'h0);
      reg_expect(ADDR_NOISE_N0 + 12'(4 * index), 32'hFFFF_FFFF, 32'h0, "smoother setting zeros");
    end

    // lanes held in reset show busy, then come back
    reg_write(ADDR_LANE_RESET, 32'hFFFF_FFFF);
    reg_expect(ADDR_LANE_RESET, 32'hFFFF_FFFF, 32'hF, "LANE_RESET ones");
    expect_poll(ADDR_STATUS, 32'hF << STATUS_BUSY_LSB, 32'hF << STATUS_BUSY_LSB, 3 * BINS, "lanes busy", cycles);
    reg_write(ADDR_LANE_RESET, 32'h0);
    reg_expect(ADDR_LANE_RESET, 32'hFFFF_FFFF, 32'h0, "LANE_RESET zeros");
    wait_idle_lanes(3 * BINS);

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after write");
    reg_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after write of ones with none set");
    // the core reports its measurements as skipped until the first one
    foreach (status_address[index]) begin
      reg_expect(status_address[index], 32'h7FFF_FFFF, 32'h0, "status register before traffic");
    end

    // holes in the map
    foreach (holes[index]) begin
      u_apb.access(1'b0, holes[index], 32'h0, data, error);
      if (error !== 1'b1 || data !== 32'h0) begin
        fail($sformatf("read of unmapped %03h: pslverr %b, data %08h", holes[index], error, data));
      end
      u_apb.access(1'b1, holes[index], 32'hFFFF_FFFF, data, error);
      if (error !== 1'b1) begin
        fail($sformatf("write of unmapped %03h: pslverr %b", holes[index], error));
      end
    end

    // back to the reset values before the case's settings go in
    reg_write(ADDR_CONTROL, 32'h0000_000E);
    reg_write(ADDR_CORR_SHIFT, 32'h6);
  endtask

  task automatic run_core_reset();
    int offsets[BANDS];
    int skews[6] = '{0, 0, 3, 3, 6, 6};
    int points[6] = '{17, 300, 505, 140, 0, 420};
    logic [31:0] data;
    logic error;
    longint release_cycle;

    offsets = '{0, 0, 0, 0};
    bring_up(traffic_case, offsets, 1);
    wait_matched(2, 5 * BINS, "output before the first core reset");

    foreach (points[step]) begin
      wait_bin(0, (points[step] + BINS - 40) % BINS);
      core_rst_n <= 1'b0;
      u_monitor.resync();
      offsets = '{0, skews[step], skews[step] / 2, skews[step]};
      set_skew(offsets);
      wait_bin(0, points[step]);
      core_rst_n <= 1'b1;
      release_cycle = core_cycle;
      note($sformatf("core reset released at bin %0d, skew %0d", points[step], skews[step]));

      // access in the cycle the core reset ends, and the settings kept on the APB side
      wait (!u_apb.busy);
      u_apb.access_now(1'b0, ADDR_CORR_SHIFT, 32'h0, data, error);
      if (error !== 1'b0 || data !== case_cfg[3]) begin
        fail($sformatf("CORR_SHIFT read after core reset: pslverr %b, data %08h", error, data));
      end
      reg_write(ADDR_IRQ_ENABLE, 32'h000A_5A5A);
      reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h000A_5A5A, "IRQ_ENABLE across core reset");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      reg_expect(ADDR_NOISE_N0, 32'hFFFF_FFFF, case_cfg[4], "NOISE_N0 kept over core reset");
      reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, case_cfg[8], "CONTROL kept over core reset");

      wait_new_lock(release_cycle, 2 * BINS, "lock after core reset");
      reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after core reset");
      reg_expect(ADDR_COMMIT, 32'h1, 32'h0, "commit requested by the core has landed");
      check_steady_status();
    end
  endtask

  task automatic run_apb_reset();
    int offsets[BANDS];
    int cycles;
    logic [31:0] data;
    logic error;
    longint release_cycle;

    offsets = '{0, 1, 2, 3};
    bring_up("workload", offsets, 0);
    wait_matched(2, 5 * BINS, "output before the APB reset");

    // settings that differ from both the defaults and the committed ones, never committed
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_CORR_SHIFT, 32'h1);
    reg_write(ADDR_NOISE_N0, ~NOISE_N0_RESET);
    reg_write(ADDR_MAG_FLOOR, ~MAG_FLOOR_RESET);
    reg_write(ADDR_Q_PHASE, ~Q_PHASE_RESET);
    reg_write(ADDR_Q_STEP, ~Q_STEP_RESET);
    reg_write(ADDR_IRQ_ENABLE, ERR_ALL);

    // a write issued in reset waits for it to end and then takes effect
    @(posedge apb_clk);
    apb_rst_n <= 1'b0;
    repeat (4) @(posedge apb_clk);
    apb_reset_checking = 1;
    fork
      begin
        u_apb.access(1'b1, ADDR_CORR_SHIFT, 32'h3, data, error);
      end
      begin
        repeat (12) @(posedge apb_clk);
        apb_reset_checking = 0;
        apb_rst_n <= 1'b1;
        release_cycle = core_cycle;
      end
    join
    if (error !== 1'b0) begin
      fail($sformatf("write held over APB reset: pslverr %b", error));
    end
    reg_expect(ADDR_CORR_SHIFT, 32'hFFFF_FFFF, 32'h3, "write held over APB reset");
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0000_000E, "CONTROL default after APB reset");
    reg_expect(ADDR_NOISE_N0, 32'hFFFF_FFFF, NOISE_N0_RESET, "NOISE_N0 default after APB reset");
    reg_expect(ADDR_MAG_FLOOR, 32'hFFFF_FFFF, MAG_FLOOR_RESET, "MAG_FLOOR default after APB reset");
    reg_expect(ADDR_Q_PHASE, 32'hFFFF_FFFF, Q_PHASE_RESET, "Q_PHASE default after APB reset");
    reg_expect(ADDR_Q_STEP, 32'hFFFF_FFFF, Q_STEP_RESET, "Q_STEP default after APB reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE default after APB reset");
    reg_expect(ADDR_COMMIT, 32'h1, 32'h0, "no commit after APB reset");
    // STATUS reads its reset value until the next snapshot from the core
    expect_poll(ADDR_STATUS, 32'h1 << STATUS_LOCKED, 32'h1 << STATUS_LOCKED, BINS + 64, "core locked over APB reset",
                cycles);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq set after APB reset");
    end
    wait_matched(1, 2 * BINS, "output after the first APB reset");

    // an access whose setup phase is the first cycle after the reset ends
    @(posedge apb_clk);
    apb_rst_n <= 1'b0;
    repeat (4) @(posedge apb_clk);
    apb_reset_checking = 1;
    repeat (8) @(posedge apb_clk);
    apb_reset_checking = 0;
    apb_rst_n <= 1'b1;
    u_apb.access_now(1'b1, ADDR_MAG_FLOOR, 32'h0000_1234, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("write in the first cycle after APB reset: pslverr %b", error));
    end
    reg_expect(ADDR_MAG_FLOOR, 32'hFFFF_FFFF, 32'h0000_1234, "write in the first cycle after APB reset");
    reg_expect(ADDR_CORR_SHIFT, 32'hFFFF_FFFF, 32'h6, "CORR_SHIFT default after second APB reset");

    check_whole_case();
  endtask

  task automatic run_lane_reset();
    int offsets[BANDS];
    longint release_cycle;
    int cycles;

    offsets = '{0, 1, 2, 1};
    bring_up(traffic_case, offsets, 1);
    wait_matched(2, 5 * BINS, "output before the lane resets");

    for (int lane = 0; lane < BANDS; lane++) begin
      wait_bin(lane, 200);
      reg_write(ADDR_LANE_RESET, 32'h1 << lane);
      u_monitor.resync();
      expect_poll(ADDR_STATUS, (32'h1 << (STATUS_BUSY_LSB + lane)) | 32'h1, 32'h1 << (STATUS_BUSY_LSB + lane),
                  BINS, $sformatf("lane %0d busy and lock dropped", lane), cycles);

      // the last lane reset also moves lane 0 six cycles ahead for the full-FIFO case
      if (lane == 3) begin
        offsets = '{0, 6, 6, 6};
        set_skew(offsets);
      end

      reg_write(ADDR_LANE_RESET, 32'h0);
      release_cycle = core_cycle;
      wait_new_lock(release_cycle, 3 * BINS, $sformatf("lock after lane %0d reset", lane));
      reg_expect(ADDR_STATUS, 32'h1, 32'h1, $sformatf("STATUS locked after lane %0d reset", lane));
      reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, LOCK_LOST, $sformatf("ERRORS after lane %0d reset", lane));
      reg_write(ADDR_ERRORS, LOCK_LOST);
    end

    // Lane 0 leads by the full six cycles of skew and the others pause for two cycles as its reset
    // arrives, so its FIFO holds about 13 words when the flush starts.
    wait_bin(0, 300);
    fork
      reg_write(ADDR_LANE_RESET, 32'h1);
      begin
        wait (apb_psel && apb_penable);
        hold_back(1, 2);
        hold_back(2, 2);
        hold_back(3, 2);
      end
    join
    u_monitor.resync();
    reg_write(ADDR_LANE_RESET, 32'h0);
    release_cycle = core_cycle;
    wait_new_lock(release_cycle, 3 * BINS, "lock after reset of a full lane");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, LOCK_LOST, "ERRORS after reset of a full lane");
    reg_write(ADDR_ERRORS, LOCK_LOST);

    // Unlocked and with the output stopped, a commit lands at once. The output can run on for a
    // block and a half after lock drops, so the commit waits three blocks.
    wait_matched(1, 2 * BINS, "output before the unlocked commit");
    reg_write(ADDR_LANE_RESET, 32'h2);
    u_monitor.resync();
    wait_unlocked(BINS, "lock dropped for the unlocked commit");
    wait_cycles(3 * BINS);
    reg_write(ADDR_COMMIT, 32'h1);
    expect_poll(ADDR_COMMIT, 32'h1, 32'h0, 80, "commit while unlocked with no output", cycles);
    reg_write(ADDR_LANE_RESET, 32'h0);
    release_cycle = core_cycle;
    wait_new_lock(release_cycle, 3 * BINS, "lock after the unlocked commit");
  endtask

  task automatic run_clock_stop();
    int offsets[BANDS];
    longint release_cycle;
    logic [31:0] data;
    int cycles;

    // lane 2 has no clock from power-up
    u_lane2.set_clock(0);
    offsets = '{0, 1, 0, 1};
    load_case(traffic_case);
    power_up();
    reg_write(ADDR_IRQ_ENABLE, ERR_ALL);
    expect_poll(ADDR_ERRORS, lane_bit(ERR_TIMEOUT, 2), lane_bit(ERR_TIMEOUT, 2), 4 * BINS,
                "timeout of the lane without clock", cycles);
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, lane_bit(ERR_TIMEOUT, 2), "only the stopped lane times out");
    reg_expect(ADDR_STATUS, (32'hF << STATUS_BUSY_LSB) | 32'h1, 32'h1 << (STATUS_BUSY_LSB + 2),
               "lane 2 busy, not locked");
    expect_irq(1'b1, "interrupt for the lane timeout");
    reg_write(ADDR_IRQ_ENABLE, ERR_ALL & ~lane_bit(ERR_TIMEOUT, 2));
    expect_irq(1'b0, "timeout masked");
    reg_write(ADDR_IRQ_ENABLE, ERR_ALL);
    expect_irq(1'b1, "timeout enabled again");

    // the settings commit while a lane is stuck, then traffic starts without lane 2
    configure(3);
    commit_and_wait(2000);
    set_skew(offsets);
    start_feed(0, case_blocks - 1, 1);
    wait_cycles(2 * BINS);
    reg_expect(ADDR_STATUS, 32'h1, 32'h0, "no lock with a lane stuck in reset");

    // recovery by a lane reset once the clock runs
    u_lane2.set_clock(1);
    reg_write(ADDR_LANE_RESET, 32'h4);
    reg_write(ADDR_LANE_RESET, 32'h0);
    release_cycle = core_cycle;
    clear_errors();
    expect_irq(1'b0, "interrupt cleared");
    wait_new_lock(release_cycle, 3 * BINS, "lock after lane 2 clock starts");
    wait_matched(1, 2 * BINS, "second block after lane 2 recovers");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after lane 2 recovers");

    // lane 1 clock stops in mid-traffic
    wait_bin(1, 100);
    u_lane1.set_clock(0);
    u_monitor.resync();
    wait_unlocked(BINS, "lock dropped when lane 1 clock stopped");
    expect_error(ERR_ALL, lane_bit(ERR_STARVED, 1) | LOCK_LOST, "starvation of lane 1 after its clock stopped");
    expect_irq(1'b1, "interrupt after lane 1 clock stopped");
    check_irq_mask(lane_bit(ERR_STARVED, 1) | LOCK_LOST, "starvation");
    reg_write(ADDR_LANE_RESET, 32'h2);
    expect_poll(ADDR_STATUS, 32'h1 << (STATUS_BUSY_LSB + 1), 32'h1 << (STATUS_BUSY_LSB + 1), BINS,
                "lane 1 busy in reset without clock", cycles);
    expect_poll(ADDR_ERRORS, lane_bit(ERR_TIMEOUT, 1), lane_bit(ERR_TIMEOUT, 1), 4 * BINS,
                "timeout of lane 1", cycles);
    reg_expect(ADDR_STATUS, 32'h1 << (STATUS_BUSY_LSB + 1), 32'h1 << (STATUS_BUSY_LSB + 1),
               "lane 1 still busy");

    u_lane1.set_clock(1);
    reg_write(ADDR_LANE_RESET, 32'h0);
    release_cycle = core_cycle;
    clear_errors();
    expect_irq(1'b0, "interrupt cleared after lane 1 recovers");
    wait_new_lock(release_cycle, 3 * BINS, "lock after lane 1 clock starts");
    wait_matched(1, 2 * BINS, "second block after lane 1 recovers");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after lane 1 recovers");

    // A reset held by software with the clock running waits for nothing, so it never times out.
    reg_write(ADDR_LANE_RESET, 32'h1);
    u_monitor.resync();
    expect_poll(ADDR_STATUS, 32'h1 << STATUS_BUSY_LSB, 32'h1 << STATUS_BUSY_LSB, BINS, "lane 0 busy in reset",
                cycles);
    wait_cycles(1400);
    reg_expect(ADDR_ERRORS, ERR_ALL, LOCK_LOST, "no timeout while lane 0 is held in reset");

    // lane 0 clock stops while its reset is held, so the release waits for the write side
    u_lane0.set_clock(0);
    reg_write(ADDR_LANE_RESET, 32'h0);
    expect_poll(ADDR_ERRORS, lane_bit(ERR_TIMEOUT, 0), lane_bit(ERR_TIMEOUT, 0), 4 * BINS,
                "timeout of lane 0 in its release", cycles);
    reg_expect(ADDR_ERRORS, ERR_ALL, lane_bit(ERR_TIMEOUT, 0) | LOCK_LOST, "only the release timeout");
    reg_expect(ADDR_STATUS, 32'h1 << STATUS_BUSY_LSB, 32'h1 << STATUS_BUSY_LSB, "lane 0 busy without clock");
    check_irq_mask(lane_bit(ERR_TIMEOUT, 0) | LOCK_LOST, "release timeout");

    // the sequence completes by itself once the clock returns
    u_lane0.set_clock(1);
    release_cycle = core_cycle;
    clear_errors();
    wait_new_lock(release_cycle, 3 * BINS, "lock after lane 0 clock starts");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after lane 0 recovers");
  endtask

  task automatic run_skew();
    int offsets[BANDS];
    int cycles;
    longint release_cycle;
    logic [31:0] data;

    // six cycles of lane skew with a wide phase wander, for sixteen blocks
    set_wander(300);
    offsets = '{0, 6, 3, 6};
    bring_up(traffic_case, offsets, 1);
    wait_matched(16, 20 * BINS, "skewed output");
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "locked through the skewed run");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after the skewed run");
    if (u_monitor.syncs != 1) begin
      fail($sformatf("skewed output resynchronized %0d times", u_monitor.syncs));
    end

    // Each lane leads in turn by six cycles, and the others pause for two, which leaves about 13
    // words in the leading lane's FIFO. The lead moves while that lane is held in reset.
    for (int lane = 0; lane < BANDS; lane++) begin
      if (lane > 0) begin
        reg_write(ADDR_LANE_RESET, 32'h1 << lane);
        u_monitor.resync();
        offsets = '{6, 6, 6, 6};
        offsets[lane] = 0;
        set_skew(offsets);
        reg_write(ADDR_LANE_RESET, 32'h0);
        release_cycle = core_cycle;
        wait_new_lock(release_cycle, 3 * BINS, $sformatf("lock with lane %0d leading", lane));
        reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, LOCK_LOST, $sformatf("lock lost by the reset of lane %0d", lane));
        reg_write(ADDR_ERRORS, LOCK_LOST);
      end
      wait_bin(lane, 200);
      for (int other = 0; other < BANDS; other++) begin
        if (other != lane) hold_back(other, 2);
      end
      wait_cycles(32);
      hold_back(lane, 2);
      wait_matched(2, 3 * BINS, $sformatf("output with lane %0d leading", lane));
      reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, $sformatf("ERRORS with lane %0d leading", lane));
    end

    // lane 0 loses a sob while the aligner hunts and the others are four cycles late
    set_wander(150);
    wait_bin(0, 100);
    core_rst_n <= 1'b0;
    u_monitor.resync();
    offsets = '{0, 4, 4, 4};
    set_skew(offsets);
    wait_cycles(20);
    core_rst_n <= 1'b1;
    release_cycle = core_cycle;
    wait_cycles(200);
    u_lane0.lose_next_sob();
    wait_new_lock(release_cycle, 4 * BINS, "lock after a failed alignment window");

    // release points stepped across the end of flush, so some sob of lane 0 is lost in it
    for (int step = 0; step < 8; step++) begin
      wait_bin(0, 454 + 2 * step);
      core_rst_n <= 1'b0;
      u_monitor.resync();
      wait_bin(0, 494 + 2 * step);
      core_rst_n <= 1'b1;
      release_cycle = core_cycle;
      wait_new_lock(release_cycle, 3 * BINS, $sformatf("lock after release %0d near the sob", step));
    end
    reg_expect(ADDR_ERRORS, ERR_ALL, 32'h0, "ERRORS after the alignment cases");
  endtask

  task automatic run_errors();
    int offsets[BANDS];
    longint event_cycle;
    int cycles;

    load_case(traffic_case);
    power_up();
    wait_idle_lanes(2000);
    expect_commit_idle();
    check_registers();

    offsets = '{0, 1, 0, 1};
    configure(3);
    commit_and_wait(2000);
    set_skew(offsets);
    start_feed(0, case_blocks - 1, 1);
    reg_write(ADDR_IRQ_ENABLE, ERR_ALL);
    wait_matched(2, 5 * BINS, "output before the faults");
    expect_irq(1'b0, "no interrupt in clean traffic");
    check_steady_status();

    // A pause on all four lanes before the same bin only stalls the read, because no lane is
    // empty while another has data. The feed runs a block ahead of the pins and the output a
    // block and a half behind them, so the gap that the pause leaves in the output has passed
    // after five blocks, before the next step arms the scoreboard's resynchronization.
    pause_cycles = 40;
    pause_bin = 100;
    wait_matched(5, 7 * BINS, "output after a pause on every lane");
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "locked through a pause on every lane");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after a pause on every lane");

    // misplaced sob on lane 0
    wait_bin(0, 50);
    u_lane0.misplace_sob(50);
    u_monitor.resync();
    event_cycle = core_cycle;
    wait_unlocked(BINS, "lock dropped on a misplaced sob");
    expect_error(ERR_ALL, lane_bit(ERR_MISPLACED, 0) | LOCK_LOST, "misplaced sob on lane 0");
    expect_irq(1'b1, "interrupt for a misplaced sob");
    check_irq_mask(lane_bit(ERR_MISPLACED, 0) | LOCK_LOST, "misplaced sob");
    wait_new_lock(event_cycle, 3 * BINS, "lock after a misplaced sob");
    reg_write(ADDR_ERRORS, 32'h0);
    reg_expect(ADDR_ERRORS, ERR_ALL, lane_bit(ERR_MISPLACED, 0) | LOCK_LOST, "ERRORS kept on a write of zeros");
    reg_write(ADDR_ERRORS, lane_bit(ERR_MISPLACED, 0));
    reg_expect(ADDR_ERRORS, ERR_ALL, LOCK_LOST, "lock lost kept when the lane bit is cleared");
    reg_write(ADDR_ERRORS, LOCK_LOST);
    reg_expect(ADDR_ERRORS, ERR_ALL, 32'h0, "ERRORS cleared by writing one");
    expect_irq(1'b0, "interrupt cleared with ERRORS");

    // missing sob on lane 1, first with its interrupt masked
    reg_write(ADDR_IRQ_ENABLE, ERR_ALL & ~(lane_bit(ERR_MISSING, 1) | LOCK_LOST));
    wait_bin(1, 300);
    u_lane1.lose_next_sob();
    u_monitor.resync();
    event_cycle = core_cycle;
    wait_unlocked(BINS, "lock dropped on a missing sob");
    expect_error(ERR_ALL, lane_bit(ERR_MISSING, 1) | LOCK_LOST, "missing sob on lane 1");
    expect_irq(1'b0, "missing sob masked");
    reg_write(ADDR_IRQ_ENABLE, ERR_ALL);
    expect_irq(1'b1, "interrupt for a missing sob");
    check_irq_mask(lane_bit(ERR_MISSING, 1) | LOCK_LOST, "missing sob");
    wait_new_lock(event_cycle, 3 * BINS, "lock after a missing sob");
    clear_errors();
    expect_irq(1'b0, "interrupt cleared after the missing sob");

    // lane 0 runs fast until its FIFO overflows
    wait_bin(0, 20);
    u_lane0.set_period(core_period_ps - 50);
    u_monitor.resync();
    event_cycle = core_cycle;
    expect_poll(ADDR_ERRORS, lane_bit(ERR_OVERFLOW, 0), lane_bit(ERR_OVERFLOW, 0), 2 * BINS,
                "overflow of lane 0", cycles);
    u_lane0.set_period(core_period_ps);
    reg_expect(ADDR_ERRORS, ERR_ALL & ~lane_bit(ERR_OVERFLOW, 0), LOCK_LOST, "only the overflow and lock lost bits");
    expect_irq(1'b1, "interrupt for an overflow");
    check_irq_mask(lane_bit(ERR_OVERFLOW, 0) | LOCK_LOST, "overflow");
    reg_expect(ADDR_STATUS, 32'h1, 32'h0, "lock dropped on an overflow");
    realign_lane0();
    event_cycle = core_cycle;
    clear_errors();
    wait_new_lock(event_cycle, 3 * BINS, "lock after an overflow");
    reg_expect(ADDR_ERRORS, ERR_ALL, 32'h0, "ERRORS after the overflow recovery");
    expect_irq(1'b0, "interrupt cleared after the overflow");
  endtask

  // APB edge count and the last rise of apb_irq. A rise first sampled at edge k means that ERRORS
  // or IRQ_ENABLE changed at edge k - 2.
  longint apb_edge = 0;
  longint irq_rise = -1;
  logic   irq_last = 1'b0;

  always @(posedge apb_clk) begin
    apb_edge <= apb_edge + 1;
    if (apb_irq === 1'b1 && irq_last !== 1'b1) begin
      irq_rise = apb_edge;
    end
    irq_last = apb_irq;
  end

  // The first ERRORS value that is not 0 must hold all of the expected bits at once, because the
  // lane bit and lock lost of one fault come in one snapshot.
  task automatic expect_first_errors(logic [31:0] value, string what);
    logic [31:0] data;
    longint start;
    start = core_cycle;
    do begin
      reg_read(ADDR_ERRORS, data);
    end while (data === 32'h0 && core_cycle - start < 3 * BINS);
    if (data !== value) begin
      fail($sformatf("%s: ERRORS first reads %08h, expected %08h", what, data, value));
    end
  endtask

  // ERRORS changed within the limit of the edge given, as seen from apb_irq with bit 20 enabled
  task automatic expect_irq_within(longint since, int limit_edges, string what);
    longint changed;
    repeat (limit_edges + 4) @(posedge apb_clk);
    changed = irq_rise - 2;
    if (irq_rise < 0 || changed < since) begin
      fail($sformatf("%s: apb_irq never rose", what));
    end else if (changed - since > limit_edges) begin
      fail($sformatf("%s: ERRORS set %0d APB cycles after the event, limit %0d", what, changed - since,
                     limit_edges));
    end else begin
      note($sformatf("%s: ERRORS set %0d APB cycles after the event", what, changed - since));
    end
  endtask

  // Edges between the end of an access at the master and the edge at which its write lands. It is
  // measured once with apb_irq, because the two simulators need not agree on it.
  int write_lag = -1;

  // apb_irq follows a register write one APB cycle after the write lands
  task automatic expect_irq_follows(logic value, string what);
    repeat (write_lag) @(posedge apb_clk);
    @(posedge apb_clk);
    if (apb_irq !== ~value) begin
      fail($sformatf("%s: apb_irq is %b in the cycle after the write, expected %b", what, apb_irq, ~value));
    end
    @(posedge apb_clk);
    if (apb_irq !== value) begin
      fail($sformatf("%s: apb_irq is %b two cycles after the write, expected %b", what, apb_irq, value));
    end
  endtask

  task automatic read_now(logic [11:0] address, output logic [31:0] data, input string what);
    logic error;
    u_apb.access_now(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: read of %03h gave pslverr %b", what, address, error));
    end
  endtask

  task automatic write_now(logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] read_data;
    logic error;
    u_apb.access_now(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: write of %03h gave pslverr %b", what, address, error));
    end
  endtask

  task automatic apb_reset_begin();
    @(posedge apb_clk);
    apb_rst_n <= 1'b0;
    repeat (4) @(posedge apb_clk);
    apb_reset_checking = 1;
  endtask

  task automatic apb_reset_end();
    repeat (8) @(posedge apb_clk);
    apb_reset_checking = 0;
    apb_rst_n <= 1'b1;
  endtask

  // lane reset of a locked block, released once lock has gone, then a new lock
  task automatic lane_reset_cycle(int lane, string what);
    longint release_cycle;
    reg_write(ADDR_LANE_RESET, 32'h1 << lane);
    u_monitor.resync();
    expect_first_errors(LOCK_LOST, what);
    reg_write(ADDR_LANE_RESET, 32'h0);
    release_cycle = core_cycle;
    reg_write(ADDR_ERRORS, LOCK_LOST);
    wait_new_lock(release_cycle, 3 * BINS, {what, ", lock again"});
  endtask

  // every cause of a lost lock, and lane errors and resets that find no lock to lose
  task automatic run_lock_lost();
    int offsets[BANDS];
    longint event_edge;
    longint event_cycle;
    int cycles;

    offsets = '{0, 1, 0, 1};
    bring_up(traffic_case, offsets, 1);
    reg_write(ADDR_IRQ_ENABLE, LOCK_LOST);
    wait_matched(2, 5 * BINS, "output before the first fault");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS in clean traffic");
    expect_irq(1'b0, "no interrupt in clean traffic");

    // Each lane in turn stops for 40 cycles while locked. An early lane overflows before the
    // 12-cycle limit, which is reported as starvation of the stopped lane.
    for (int lane = 0; lane < BANDS; lane++) begin
      wait_bin(lane, 100 + 50 * lane);
      irq_rise = -1;
      event_edge = apb_edge;
      event_cycle = core_cycle;
      hold_back(lane, 40);
      u_monitor.resync();
      expect_first_errors(lane_bit(ERR_STARVED, lane) | LOCK_LOST, $sformatf("lane %0d stopped while locked", lane));

      // The lane runs dry a few cycles after it stops and lock drops at most 13 cycles later, so
      // the limit has three APB cycles on top of the 16 that the specification allows.
      expect_irq_within(event_edge, 16 + 3, $sformatf("lock lost by starvation of lane %0d", lane));
      set_skew(offsets);
      reg_write(ADDR_ERRORS, ERR_ALL);
      reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS cleared after a starved lane");
      wait_new_lock(event_cycle, 4 * BINS, $sformatf("lock after lane %0d stopped", lane));
    end

    // lane reset while locked: lock lost and no lane bit
    wait_bin(1, 200);
    irq_rise = -1;
    reg_write(ADDR_LANE_RESET, 32'h2);
    event_edge = apb_edge;
    u_monitor.resync();
    expect_first_errors(LOCK_LOST, "lane 1 reset while locked");
    expect_irq_within(event_edge, 16 + 1, "lock lost by a lane reset");
    reg_write(ADDR_LANE_RESET, 32'h0);
    event_cycle = core_cycle;
    reg_write(ADDR_ERRORS, LOCK_LOST);
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "lock lost cleared after the lane reset");
    wait_new_lock(event_cycle, 3 * BINS, "lock after the lane 1 reset");

    // forwarded clock of lane 3 stops while locked
    wait_bin(3, 300);
    irq_rise = -1;
    event_edge = apb_edge;
    u_lane3.set_clock(0);
    u_monitor.resync();
    expect_first_errors(lane_bit(ERR_STARVED, 3) | LOCK_LOST, "lane 3 clock stopped while locked");
    expect_irq_within(event_edge, 16 + 3, "lock lost by the stopped clock of lane 3");
    reg_write(ADDR_ERRORS, ERR_ALL);
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS cleared after the stopped clock");

    // With lane 3 stopped the aligner hunts. A misplaced sob there is no error, and a lane reset
    // finds no lock to lose, but its timeout is a lane error.
    u_lane0.misplace_sob(50);
    wait_cycles(2 * BINS);
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "misplaced sob while hunting");
    reg_expect(ADDR_STATUS, 32'h1, 32'h0, "hunting with lane 3 stopped");
    reg_write(ADDR_LANE_RESET, 32'h8);
    expect_first_errors(lane_bit(ERR_TIMEOUT, 3), "lane 3 timeout while hunting");
    expect_irq(1'b0, "no lock lost while hunting");

    // recovery
    u_lane3.set_clock(1);
    reg_write(ADDR_LANE_RESET, 32'h0);
    event_cycle = core_cycle;
    reg_write(ADDR_ERRORS, ERR_ALL);
    set_skew(offsets);
    wait_new_lock(event_cycle, 4 * BINS, "lock after lane 3 clock starts");
    wait_matched(1, 2 * BINS, "output after lane 3 recovers");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after lane 3 recovers");

    // core reset while locked: its own fall of lock sets nothing
    wait_bin(0, 300);
    core_rst_n <= 1'b0;
    u_monitor.resync();
    wait_cycles(24);
    core_rst_n <= 1'b1;
    event_cycle = core_cycle;
    wait_new_lock(event_cycle, 2 * BINS, "lock after core reset");
    wait_matched(1, 2 * BINS, "output after core reset");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after a core reset while locked");
    expect_irq(1'b0, "no interrupt after a core reset");
  endtask

  // each reset alone in mid-traffic, with an access in the first APB cycle after it
  task automatic run_lock_lost_resets();
    int offsets[BANDS];
    int delays[8] = '{0, 2, 4, 8, 16, 32, 64, 200};
    logic [31:0] data;
    logic [31:0] kept;
    longint event_cycle;
    longint event_edge;
    bit seen_set;

    offsets = '{0, 1, 2, 1};
    bring_up(traffic_case, offsets, 1);
    reg_write(ADDR_IRQ_ENABLE, ERR_ALL);
    wait_matched(2, 5 * BINS, "output before the resets");

    // core reset: bits already set stay, and the reset adds none
    wait_bin(2, 100);
    u_lane2.misplace_sob(50);
    u_monitor.resync();
    event_cycle = core_cycle;
    kept = lane_bit(ERR_MISPLACED, 2) | LOCK_LOST;
    expect_first_errors(kept, "misplaced sob on lane 2 before the core reset");
    wait_new_lock(event_cycle, 3 * BINS, "lock before the core reset");
    wait_bin(0, 300);
    core_rst_n <= 1'b0;
    u_monitor.resync();
    wait_cycles(24);
    core_rst_n <= 1'b1;
    event_cycle = core_cycle;
    wait (!u_apb.busy);
    read_now(ADDR_ERRORS, data, "first access after core reset");
    if (data !== kept) begin
      fail($sformatf("ERRORS in the first cycle after core reset reads %08h, expected %08h", data, kept));
    end
    write_now(ADDR_IRQ_ENABLE, LOCK_LOST, "second access after core reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, LOCK_LOST, "IRQ_ENABLE written after core reset");
    wait_new_lock(event_cycle, 2 * BINS, "lock after core reset");
    wait_matched(1, 2 * BINS, "output after core reset");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, kept, "ERRORS kept over core reset");
    expect_irq(1'b1, "lock lost kept over core reset");
    reg_write(ADDR_ERRORS, ERR_ALL);
    expect_irq(1'b0, "interrupt cleared after core reset");

    // A lane reset inside a core reset loses no lock of its own.
    wait_bin(0, 200);
    core_rst_n <= 1'b0;
    u_monitor.resync();
    wait_cycles(8);
    reg_write(ADDR_LANE_RESET, 32'h2);
    core_rst_n <= 1'b1;
    reg_write(ADDR_LANE_RESET, 32'h0);
    event_cycle = core_cycle;
    wait_new_lock(event_cycle, 3 * BINS, "lock after a lane reset inside a core reset");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "lane reset inside a core reset");

    // Core reset at growing delays after a lane reset that drops lock. A fall that reached ERRORS
    // stays, one still in the core is dropped, so once the bit is seen it must stay for every
    // longer delay, and 200 cycles is longer than the 16 APB cycles the transfer may take.
    seen_set = 0;
    foreach (delays[step]) begin
      wait_bin(0, 200);
      reg_write(ADDR_LANE_RESET, 32'h2);
      wait_cycles(delays[step]);
      core_rst_n <= 1'b0;
      u_monitor.resync();
      wait_cycles(24);
      core_rst_n <= 1'b1;
      reg_write(ADDR_LANE_RESET, 32'h0);
      event_cycle = core_cycle;
      wait_new_lock(event_cycle, 3 * BINS, $sformatf("lock after core reset %0d cycles after a lane reset",
                                                     delays[step]));
      reg_read(ADDR_ERRORS, data);
      note($sformatf("core reset %0d cycles after a lane reset: ERRORS %08h", delays[step], data));
      if ((data & ~LOCK_LOST) !== 32'h0) begin
        fail($sformatf("core reset after a lane reset: ERRORS %08h holds more than lock lost", data));
      end
      if (data[ERR_LOCK_LOST]) begin
        seen_set = 1;
      end else if (seen_set) begin
        fail($sformatf("lock lost dropped by a core reset %0d cycles after the fall, after a shorter delay kept it",
                       delays[step]));
      end
      reg_write(ADDR_ERRORS, ERR_ALL);
    end
    if (!seen_set) begin
      fail("lock lost was never kept, even by a core reset 200 cycles after the fall");
    end

    // APB reset: ERRORS and IRQ_ENABLE go to 0, and a fall already copied is not sent again
    wait_bin(0, 100);
    u_lane0.misplace_sob(50);
    u_monitor.resync();
    event_cycle = core_cycle;
    expect_first_errors(lane_bit(ERR_MISPLACED, 0) | LOCK_LOST, "misplaced sob on lane 0 before the APB reset");
    reg_write(ADDR_IRQ_ENABLE, ERR_ALL);
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, ERR_ALL, "IRQ_ENABLE with lock lost");
    expect_irq(1'b1, "interrupt before the APB reset");
    wait_new_lock(event_cycle, 3 * BINS, "lock before the APB reset");
    wait_bin(0, 300);
    apb_reset_begin();
    apb_reset_end();
    read_now(ADDR_ERRORS, data, "first access after APB reset");
    if (data !== 32'h0) begin
      fail($sformatf("ERRORS in the first cycle after APB reset reads %08h", data));
    end
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after APB reset");
    expect_irq(1'b0, "interrupt after APB reset");
    wait_cycles(2 * BINS);
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS two blocks after APB reset");
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "core locked through the APB reset");

    // a fall of lock inside the APB reset arrives with the first snapshot after it
    wait_bin(1, 100);
    apb_reset_begin();
    u_lane1.misplace_sob(20);
    u_monitor.resync();
    event_cycle = core_cycle;
    apb_reset_end();
    event_edge = apb_edge;
    irq_rise = -1;
    write_now(ADDR_IRQ_ENABLE, LOCK_LOST, "first access after APB reset");
    expect_irq_within(event_edge, 16, "lock lost inside the APB reset");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, lane_bit(ERR_MISPLACED, 1) | LOCK_LOST, "fall of lock inside the APB reset");
    reg_write(ADDR_ERRORS, ERR_ALL);
    wait_new_lock(event_cycle, 3 * BINS, "lock after a fault inside the APB reset");

    // lane reset: lock lost once, and never by a lane reset that finds the block unlocked
    wait_bin(2, 200);
    reg_write(ADDR_LANE_RESET, 32'h4);
    u_monitor.resync();
    expect_first_errors(LOCK_LOST, "lane 2 reset while locked");
    reg_write(ADDR_LANE_RESET, 32'h5);
    reg_write(ADDR_ERRORS, LOCK_LOST);
    wait_cycles(2 * BINS);
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "lane 0 reset while unlocked");
    reg_write(ADDR_LANE_RESET, 32'h0);
    event_cycle = core_cycle;

    // Under Verilator an access that starts in the cycle in which the last one ends takes over its
    // late write strobe, so the read starts one cycle on, which is where that write lands.
    @(posedge apb_clk);
    read_now(ADDR_ERRORS, data, "first access after the lane resets");
    if (data !== 32'h0) begin
      fail($sformatf("ERRORS in the first cycle after the lane resets reads %08h", data));
    end
    wait_new_lock(event_cycle, 3 * BINS, "lock after the lane resets");
    wait_matched(1, 2 * BINS, "output after the lane resets");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after the lane resets");
  endtask

  // cycles from the call of a register write to the edge at which it lands, about
  localparam int LANE_RESET_WRITE_CYCLES = 24;

  // waits for a phase of the status timer, which takes a snapshot every 512 cycles from the release
  // of the core reset
  task automatic wait_timer_phase(int phase);
    do begin
      @(posedge core_clk);
    end while ((core_cycle - core_release_cycle) % BINS != (phase + BINS) % BINS);
  endtask

  // interrupt of lock lost, a clear against a new fall, and locks far shorter than a snapshot period
  task automatic run_lock_lost_irq();
    int offsets[BANDS];
    logic [31:0] data;
    longint lane_edge;
    longint clear_edge;
    longint copy_edge;
    longint event_cycle;
    int clears_same;
    int clears_after;
    int clears_before;
    int delay;
    int timer_phase;
    int lane_phase;
    bit expected;

    offsets = '{0, 2, 1, 2};
    bring_up(traffic_case, offsets, 1);
    reg_write(ADDR_IRQ_ENABLE, LOCK_LOST);
    wait_matched(2, 5 * BINS, "output before the interrupt checks");
    expect_irq(1'b0, "no interrupt in clean traffic");

    // enabled, masked, enabled again, a write of 0, then cleared
    wait_bin(0, 200);
    irq_rise = -1;
    reg_write(ADDR_LANE_RESET, 32'h1);
    lane_edge = apb_edge;
    u_monitor.resync();
    expect_irq_within(lane_edge, 16 + 1, "interrupt of a lane reset while locked");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, LOCK_LOST, "ERRORS after a lane reset while locked");
    reg_write(ADDR_IRQ_ENABLE, ERR_ALL & ~LOCK_LOST);
    expect_irq(1'b0, "lock lost masked");
    irq_rise = -1;
    reg_write(ADDR_IRQ_ENABLE, LOCK_LOST);
    lane_edge = apb_edge;
    repeat (6) @(posedge apb_clk);
    write_lag = int'(irq_rise - 2 - lane_edge);
    note($sformatf("IRQ_ENABLE write lands %0d APB cycles after the access ends", write_lag));
    if (irq_rise < 0 || write_lag < 0 || write_lag > 1) begin
      fail($sformatf("apb_irq did not follow the IRQ_ENABLE write within two cycles (rise at %0d, write at %0d)",
                     irq_rise, lane_edge));
      write_lag = 0;
    end
    reg_write(ADDR_ERRORS, ~LOCK_LOST);
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, LOCK_LOST, "lock lost kept by a write of 0 to it");
    expect_irq(1'b1, "interrupt kept by a write of 0 to lock lost");
    reg_write(ADDR_ERRORS, LOCK_LOST);
    expect_irq_follows(1'b0, "lock lost cleared");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after lock lost is cleared");
    reg_write(ADDR_LANE_RESET, 32'h0);
    event_cycle = core_cycle;
    wait_new_lock(event_cycle, 3 * BINS, "lock after the interrupt checks");

    // The clear of lock lost is stepped over the cycle in which the fall of a lane reset reaches
    // ERRORS, which apb_irq shows afterwards. A clear in that cycle or before it leaves the bit
    // set, and a clear after it removes the bit. With no status transfer open the fall is copied
    // in the third APB cycle after the lane reset, which is also the earliest cycle in which a
    // clear can land. So the first six lane resets land about 15 cycles after a snapshot of the
    // status timer, whose transfer holds back the copy of the fall, and the last three land half
    // a timer period away from it.
    clears_same = 0;
    clears_after = 0;
    clears_before = 0;
    for (int step = 0; step < 9; step++) begin
      delay = step < 6 ? step + 1 : step - 5;
      timer_phase = step < 6 ? 15 : 15 + BINS / 2;
      wait_timer_phase(timer_phase - LANE_RESET_WRITE_CYCLES);
      irq_rise = -1;
      reg_write(ADDR_LANE_RESET, 32'h2);
      lane_phase = int'((core_cycle - core_release_cycle) % BINS);
      lane_edge = apb_edge;
      u_monitor.resync();
      repeat (delay) @(posedge apb_clk);
      write_now(ADDR_ERRORS, LOCK_LOST, "clear against a new fall");
      clear_edge = apb_edge + write_lag;
      repeat (24) @(posedge apb_clk);
      if (irq_rise < 0) begin
        fail($sformatf("clear %0d cycles after a lane reset: lock lost never reached ERRORS", delay));
        expected = 1'b1;
      end else begin
        copy_edge = irq_rise - 2;
        expected = clear_edge <= copy_edge;
        if (clear_edge == copy_edge) clears_same++;
        if (clear_edge > copy_edge) clears_after++;
        if (clear_edge < copy_edge) clears_before++;
        note($sformatf("clear at APB cycle %0d after the lane reset, fall copied at cycle %0d, lane reset at timer phase %0d",
                       clear_edge - lane_edge, copy_edge - lane_edge, lane_phase));
      end
      reg_read(ADDR_ERRORS, data);
      if (data !== (expected ? LOCK_LOST : 32'h0)) begin
        fail($sformatf("clear at %0d, fall copied at %0d: ERRORS reads %08h", clear_edge - lane_edge,
                       copy_edge - lane_edge, data));
      end
      if (apb_irq !== expected) begin
        fail($sformatf("clear at %0d, fall copied at %0d: apb_irq is %b", clear_edge - lane_edge,
                       copy_edge - lane_edge, apb_irq));
      end
      reg_write(ADDR_LANE_RESET, 32'h0);
      event_cycle = core_cycle;
      reg_write(ADDR_ERRORS, LOCK_LOST);
      wait_new_lock(event_cycle, 3 * BINS, "lock after a clear against a fall");
    end
    if (clears_same == 0 || clears_after == 0 || clears_before == 0) begin
      fail($sformatf("clear sweep: %0d clears before the copy, %0d in its cycle, %0d after it; each needs one",
                     clears_before, clears_same, clears_after));
    end

    // Lane 0 carries a second sob at bin 4 of every block, so each lock lasts about five cycles.
    // Idle gaps of different lengths move the locks against the status timer. Every one of these
    // short locks must leave lock lost behind.
    sob_fault_lane = 0;
    sob_fault_bin = 4;
    for (int toggle = 0; toggle < 12; toggle++) begin
      expect_first_errors(lane_bit(ERR_MISPLACED, 0) | LOCK_LOST, $sformatf("short lock %0d", toggle));
      reg_write(ADDR_ERRORS, ERR_ALL);
      pause_bin = 300;
      pause_cycles = 1 + 37 * toggle;
    end
    sob_fault_bin = -1;
    u_monitor.resync();
    event_cycle = core_cycle;
    wait_cycles(3 * BINS);
    reg_write(ADDR_ERRORS, ERR_ALL);
    wait_new_lock(event_cycle, 4 * BINS, "lock once the second sob has gone");
    wait_matched(1, 2 * BINS, "output once the second sob has gone");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS once the second sob has gone");
  endtask

  // Short core resets, each just after a timer snapshot of the idle core. With no traffic STATUS
  // stays 0, and only a snapshot taken after the reset can show the lanes busy. The synchronized
  // reset ends two cycles after the pin, snapshots wait 32 cycles more, a copy comes at least one
  // apb_clk edge after its snapshot, and a read returns STATUS as it stood at the end of its setup
  // phase. So a read that starts within 34 cycles of the pin's release must still read 0.
  //
  // An idle lane leaves its reset about 20 cycles after the core reset, before the first snapshot,
  // so one lane in turn has its forwarded clock stopped during the reset. That lane stays in reset
  // afterwards, and the first snapshot after the hold-off shows it busy. That snapshot is taken at
  // once, so STATUS must show the lane busy within 16 APB cycles of it, as for a change of lock.
  // The shortest resets act in each cycle from 2 to 9 cycles after a timer snapshot, so that some
  // of them cut a transfer just after the APB side has seen its request. The late acknowledge of
  // that transfer must reach the core before the first request after the hold-off, or that
  // snapshot is lost and the busy lane only shows at the next timer snapshot. The lane's clock
  // then runs again, and the lane is idle by the next reset.
  task automatic run_status_after_reset();
    int offsets[BANDS];
    int lengths[8] = '{3, 22, 7, 15, 4, 11, 18, 9};
    logic [31:0] data;
    longint release_cycle;
    longint release_time;
    longint read_time;
    longint limit_time;
    longint change_limit;
    longint earliest_change;
    longint latest_change;
    longint change_time;
    int trial;
    int busy_lane;
    bit past_limit;

    load_case(traffic_case);
    power_up();
    wait_idle_lanes(2000);
    expect_commit_idle();
    configure(3);
    commit_and_wait(2000);

    // first reset at any point, so that the timer of every later one is known
    wait_cycles(100);
    core_rst_n <= 1'b0;
    wait_cycles(3);
    core_rst_n <= 1'b1;
    release_cycle = core_cycle;

    limit_time = 34 * core_period_ps;
    change_limit = (3 + 32) * core_period_ps + 16 * APB_PERIOD_PS;
    earliest_change = -1;
    latest_change = -1;
    trial = 0;
    foreach (lengths[step]) begin
      for (int delay = 0; delay < 8; delay += lengths[step] > 4 ? 2 : 1) begin

        // The timer snapshot one period earlier has put the idle lanes into STATUS. The pin falls
        // so that the synchronized reset acts 2 to 9 cycles after the second timer snapshot.
        wait_cycles(int'(release_cycle + 2 * BINS - 64 - core_cycle));
        reg_expect(ADDR_STATUS, 32'hF1, 32'h0, $sformatf("STATUS before core reset %0d", trial));
        wait_cycles(int'(release_cycle + 2 * BINS + 4 + delay - core_cycle));
        busy_lane = trial % BANDS;
        core_rst_n <= 1'b0;
        set_lane_clock(busy_lane, 0);
        wait_cycles(lengths[step]);
        core_rst_n <= 1'b1;
        release_cycle = core_cycle;
        release_time = $time;

        // back-to-back reads of STATUS from the release on
        change_time = -1;
        past_limit = 0;
        @(posedge apb_clk);
        while (change_time < 0 && !past_limit) begin
          read_time = $time;
          past_limit = read_time - release_time >= change_limit;
          read_now(ADDR_STATUS, data, $sformatf("STATUS after core reset %0d", trial));
          if ((data & 32'hF1) !== 32'h0) begin
            change_time = read_time - release_time;
            if (change_time <= limit_time) begin
              fail($sformatf("core reset %0d of %0d cycles: STATUS reads %08h %0d ps after the release, limit %0d ps",
                             trial, lengths[step], data, change_time, limit_time));
            end
            if ((data & 32'hF1) !== 32'h1 << (STATUS_BUSY_LSB + busy_lane)) begin
              fail($sformatf("core reset %0d: STATUS reads %08h, expected only lane %0d busy", trial, data,
                             busy_lane));
            end
          end
        end
        if (change_time < 0) begin
          fail($sformatf("core reset %0d of %0d cycles: lane %0d without clock not busy in STATUS %0d ps after the release, limit %0d ps",
                         trial, lengths[step], busy_lane, read_time - release_time, change_limit));
        end
        set_lane_clock(busy_lane, 1);
        if (change_time >= 0 && (earliest_change < 0 || change_time < earliest_change)) begin
          earliest_change = change_time;
        end
        if (change_time > latest_change) begin
          latest_change = change_time;
        end
        trial++;
      end
    end
    note($sformatf("%0d core resets of 3 to 22 cycles: STATUS first changed in a read %0d to %0d ps after the release, limits %0d and %0d ps",
                   trial, earliest_change, latest_change, limit_time, change_limit));

    // the status registers with traffic after the last reset
    offsets = '{0, 1, 2, 1};
    set_skew(offsets);
    start_feed(0, case_blocks - 1, 1);
    wait_new_lock(release_cycle, 4 * BINS, "lock after the short core resets");
    wait_matched(1, 2 * BINS, "output after the short core resets");
    reg_expect(ADDR_STATUS, 32'hF1, 32'h1, "STATUS after the short core resets");
    reg_expect(ADDR_ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after the short core resets");
    check_steady_status();
  endtask

  // COMMIT read back to back until the time given, each sample being the register at the end of the
  // setup phase of its read
  longint commit_sample_until = 0;
  longint commit_sample_time[$];
  bit     commit_sample_value[$];

  task automatic sample_commit(string what);
    logic [31:0] data;
    longint sample_time;
    while ($time < commit_sample_until) begin
      sample_time = apb_edge_after($time);
      read_now(ADDR_COMMIT, data, what);
      if ($isunknown(data[0])) begin
        fail($sformatf("%s: COMMIT reads %08h", what, data));
      end
      commit_sample_time.push_back(sample_time);
      commit_sample_value.push_back(data[0] === 1'b1);
    end
  endtask

  // From the time the synchronized reset has surely acted, COMMIT may read 0 (a commit seen taken
  // before the reset, or a core request that the APB side has not seen yet), then reads 1 until the
  // commit that the core runs has landed, then 0 for good. It also reads 0 in the one apb_clk cycle
  // in which an automatic commit starts, and a long reset can start one during the reset and
  // another after the stale acknowledge. Samples are two APB cycles apart, so each such dip shows
  // in one sample at most, and a 0 between two 1s is allowed only as a single sample, twice at
  // most.
  //
  // The end of the reset is taken as three core cycles after the pin's release, the latest that
  // the two-flop synchronizer gives. COMMIT must read 0 from the limit on, in APB cycles from that
  // end. The settling time is the first sample of 0 after the last 1, and the last 1 is its lower
  // bound, both in APB cycles after the pin's release. A 1 of a single cycle can go unseen, so a 1
  // is only required where the caller knows it lasts longer.
  localparam int COMMIT_DIPS = 2;

  task automatic check_commit_samples(longint fall_time, longint release_time, int limit_cycles, bit need_one,
                                      string what, output real settled, output real last_one, output string trace,
                                      output int dips);
    longint reset_acted;
    longint reset_ended;
    longint first_time;
    longint zeros_time;
    int     zeros;
    bit     seen_one;
    bit     seen_gap;

    reset_acted = fall_time + 3 * core_period_ps;
    reset_ended = release_time + 3 * core_period_ps;
    first_time = -1;
    zeros_time = -1;
    zeros = 0;
    dips = 0;
    seen_one = 0;
    seen_gap = 0;
    settled = -1.0;
    last_one = -1.0;
    trace = "";
    foreach (commit_sample_time[index]) begin
      if (commit_sample_time[index] <= reset_acted) begin
        continue;
      end
      if (first_time < 0) begin
        first_time = commit_sample_time[index];
      end
      trace = {trace, commit_sample_value[index] ? "1" : "0"};
      if (commit_sample_value[index]) begin
        if (seen_one && zeros == 1) begin
          dips++;
        end
        if (seen_one && (zeros > 1 || (zeros == 1 && dips > COMMIT_DIPS)) && !seen_gap) begin
          seen_gap = 1;
          fail($sformatf("%s: COMMIT reads 1, then 0 in %0d samples from %0.1f and 1 again at %0.1f APB cycles after the release, dip %0d (%s)",
                         what, zeros, real'(zeros_time - release_time) / real'(APB_PERIOD_PS),
                         real'(commit_sample_time[index] - release_time) / real'(APB_PERIOD_PS), dips, trace));
        end
        if (commit_sample_time[index] >= reset_ended + limit_cycles * APB_PERIOD_PS) begin
          fail($sformatf("%s: COMMIT reads 1 %0d ps after the end of the reset, limit %0d APB cycles", what,
                         commit_sample_time[index] - reset_ended, limit_cycles));
        end
        seen_one = 1;
        zeros = 0;
        settled = -1.0;
        last_one = real'(commit_sample_time[index] - release_time) / real'(APB_PERIOD_PS);
      end else begin
        if (zeros == 0) begin
          zeros_time = commit_sample_time[index];
        end
        zeros++;
        if (settled < 0.0 && (seen_one || commit_sample_time[index] > reset_ended)) begin
          settled = real'(commit_sample_time[index] - release_time) / real'(APB_PERIOD_PS);
        end
      end
    end
    trace = $sformatf("%s from %0.1f", trace, real'(first_time - release_time) / real'(APB_PERIOD_PS));
    if (need_one && !seen_one) begin
      fail($sformatf("%s: COMMIT never read 1 after the reset (%s)", what, trace));
    end
    if (settled < 0.0 || zeros < 2) begin
      fail($sformatf("%s: COMMIT did not read 0 for good after the reset (%s)", what, trace));
    end
  endtask

  // Traffic from block 0 until a correlation made after the last reset is in the XC registers:
  // XC2_MAG shows no bins once a snapshot of the reset core has been copied, and 32 bins once the
  // first block is correlated. The steady case's crossover bins are -1 or 0, so every correlation
  // is 0 at shift 1 and above and not 0 at shift 0.
  task automatic observe_shift(string what, output bit shift_zero);
    logic [31:0] data;
    logic [31:0] magnitude[3];
    bit cleared;
    longint start;
    int offsets[BANDS];

    offsets = '{0, 1, 2, 1};
    set_skew(offsets);
    start_feed(0, case_blocks - 1, 1);
    cleared = 0;
    shift_zero = 0;
    start = core_cycle;
    forever begin
      reg_read(ADDR_XC_MAG + 12'h020, data);
      if (data[29:24] == 6'd0) begin
        cleared = 1;
      end else if (cleared && data[29:24] == 6'd32) begin
        break;
      end
      if (core_cycle - start > 6 * BINS) begin
        fail($sformatf("%s: no correlation of a block after the reset in XC2_MAG (reads %08h)", what, data));
        return;
      end
    end

    for (int k = 0; k < 3; k++) begin
      reg_read(ADDR_XC_MAG + 12'(16 * k), magnitude[k]);
      if (magnitude[k][29:24] != 6'd32) begin
        fail($sformatf("%s: XC%0d_MAG reads %08h, expected 32 bins", what, k, magnitude[k]));
      end
    end
    shift_zero = magnitude[0][19:0] != 0;
    if ((magnitude[1][19:0] != 0) != shift_zero || (magnitude[2][19:0] != 0) != shift_zero) begin
      fail($sformatf("%s: crossovers disagree on the shift, XC_MAG %08h %08h %08h", what, magnitude[0],
                     magnitude[1], magnitude[2]));
    end
  endtask

  // drops lock and traffic with a core reset, so that the next commit is taken at once
  task automatic idle_core_reset(int length, output longint fall_time, output longint release_time);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    fall_time = $time;
    u_monitor.resync();
    feed_enable = 0;
    u_lane0.restart();
    u_lane1.restart();
    u_lane2.restart();
    u_lane3.restart();
    lane_offset = '{0, 0, 0, 0};
    wait_cycles(length);
    core_rst_n <= 1'b1;
    release_time = $time;
  endtask

  // CORR_SHIFT is written to 1, committed and written to 0, and the core reset pin falls in each
  // core cycle from 12 before to 35 after the edge at which the COMMIT write lands. Each step
  // starts from a core reset with no commit pending, which is checked against its own limits.
  // Every measurement stays under MAG_FLOOR, so the output is that of the case at either shift.
  // The sweep is held to 48 steps because it runs as a part of core_reset, and sign-off limits
  // the time that all runs take together.
  localparam int FIRST_OFFSET = -12;
  localparam int LAST_OFFSET = 35;
  localparam logic [31:0] FIRST_SHIFT = 32'h1;
  localparam logic [31:0] SECOND_SHIFT = 32'h0;

  task automatic run_commit_reset();
    int lengths[4] = '{3, 9, 15, 21};
    int length;
    int step;
    longint fall_time;
    longint release_time;
    longint edge_time;
    longint fall_target;
    longint commit_time;
    longint second_time;
    real settled;
    real last_one;
    real worst_idle;
    real worst_pending;
    real worst_pending_low;
    real worst_idle_low;
    string trace;
    string order;
    bit shift_zero;
    int runs_second;
    int runs_first;
    int runs_either;
    int dips;
    int most_dips;
    logic [31:0] read_data;
    logic commit_error;
    int commit_errors;
    int commit_free;

    load_case(traffic_case);
    power_up();
    wait_idle_lanes(2000);
    expect_commit_idle();
    configure(3);
    reg_write(ADDR_CORR_SHIFT, SECOND_SHIFT);
    commit_and_wait(2000);
    observe_shift("shift 0 after power-up", shift_zero);
    if (!shift_zero) begin
      fail("shift 0 after power-up: every correlation is 0");
    end

    worst_idle = -1.0;
    worst_idle_low = -1.0;
    worst_pending = -1.0;
    worst_pending_low = -1.0;
    runs_second = 0;
    runs_first = 0;
    runs_either = 0;
    most_dips = 0;
    commit_errors = 0;
    commit_free = 0;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      step = offset - FIRST_OFFSET;
      watchdog_cycle = core_cycle + WATCHDOG_CYCLES;

      // no commit pending
      idle_core_reset(lengths[(step + 2) % 4], fall_time, release_time);
      commit_sample_time.delete();
      commit_sample_value.delete();
      commit_sample_until = release_time + 3 * core_period_ps + 20 * APB_PERIOD_PS;
      @(posedge apb_clk);
      sample_commit("COMMIT after a core reset");
      check_commit_samples(fall_time, release_time, 16, 1, $sformatf("core reset %0d, no commit pending", step),
                           settled, last_one, trace, dips);
      if (dips > most_dips) most_dips = dips;
      if (settled > worst_idle) worst_idle = settled;
      if (last_one > worst_idle_low) worst_idle_low = last_one;

      // A, COMMIT, B, and the core reset against them
      length = lengths[step % 4];
      reg_write(ADDR_CORR_SHIFT, FIRST_SHIFT);
      @(posedge apb_clk);
      edge_time = $time;
      fall_target = edge_time + 2 * APB_PERIOD_PS + offset * core_period_ps;
      commit_sample_time.delete();
      commit_sample_value.delete();
      commit_sample_until = 64'h7FFF_FFFF_FFFF_FFFF;
      fork
        begin
          u_apb.access_now(1'b1, ADDR_COMMIT, 32'h1, read_data, commit_error);
          commit_time = $time;
          reg_write(ADDR_CORR_SHIFT, SECOND_SHIFT);
          second_time = $time;
          repeat (step % 2) @(posedge apb_clk);
          sample_commit($sformatf("COMMIT against core reset %0d", step));
        end
        begin
          do begin
            @(posedge core_clk);
          end while ($time < fall_target);
          core_rst_n <= 1'b0;
          fall_time = $time;
          wait_cycles(length);
          core_rst_n <= 1'b1;
          release_time = $time;
          commit_sample_until = release_time + 3 * core_period_ps + 24 * APB_PERIOD_PS;
        end
      join

      // Pending is judged at the end of the setup phase, one APB cycle before the write lands. No
      // commit is pending there before the reset has acted, nor once the automatic commit has
      // landed. In between the write may meet a pending automatic commit and get pslverr.
      if ($isunknown(commit_error)) begin
        fail($sformatf("COMMIT against core reset %0d: pslverr %b", step, commit_error));
      end else if (commit_error
                   && (commit_time - APB_PERIOD_PS <= fall_time + 2 * core_period_ps
                       || commit_time - APB_PERIOD_PS >= release_time + 3 * core_period_ps + 16 * APB_PERIOD_PS)) begin
        fail($sformatf("COMMIT against core reset %0d: pslverr with no commit pending, %0d ps after the pin fell", step,
                       commit_time - APB_PERIOD_PS - fall_time));
      end
      if (commit_time - APB_PERIOD_PS <= fall_time + 2 * core_period_ps) commit_free++;
      if (commit_error === 1'b1) commit_errors++;

      // The synchronized reset acts two or three cycles after each edge of the pin. The second
      // value is in force where it was in the registers when the reset ended, and where the
      // COMMIT write came before the reset and the second write landed by the second APB edge
      // after the reset, because the automatic commit can only start once the APB side has seen
      // the stale request acknowledged and then released. The first value is in force where the
      // COMMIT write came after the reset and was taken. One that got pslverr was ignored, and then
      // the automatic commit decides. A COMMIT write during the reset may give either.
      if (second_time + core_period_ps <= release_time + 2 * core_period_ps) begin
        order = "second";
      end else if (commit_time + core_period_ps <= fall_time + 2 * core_period_ps
                   && second_time <= apb_edge_after(release_time + 2 * core_period_ps) + APB_PERIOD_PS) begin
        order = "second";
      end else if (release_time + 4 * core_period_ps < commit_time && commit_error === 1'b0) begin
        order = "first";
      end else begin
        order = "either";
      end
      check_commit_samples(fall_time, release_time, 16, 0,
                           $sformatf("core reset %0d against a commit", step), settled, last_one, trace, dips);
      if (dips > most_dips) most_dips = dips;
      if (settled > worst_pending) worst_pending = settled;
      if (last_one > worst_pending_low) worst_pending_low = last_one;
      reg_expect(ADDR_CORR_SHIFT, 32'hFFFF_FFFF, SECOND_SHIFT, $sformatf("CORR_SHIFT after core reset %0d", step));
      reg_expect(ADDR_ERRORS, ERR_ALL, 32'h0, $sformatf("ERRORS after core reset %0d", step));

      observe_shift($sformatf("core reset %0d", step), shift_zero);
      if (order == "second" && !shift_zero) begin
        fail($sformatf("core reset %0d ended after CORR_SHIFT was written to 0, and the core runs shift 1 or the reset value",
                       step));
      end
      if (order == "first" && shift_zero) begin
        fail($sformatf("core reset %0d ended before the COMMIT write, and the core runs the later shift 0", step));
      end
      if (shift_zero) runs_second++;
      else runs_first++;
      if (order == "either") runs_either++;
      note($sformatf("core reset %0d: pin %0d cycles from the COMMIT write, %0d long, reset ends %0d ps after the COMMIT and %0d ps after the second write; pslverr %b; order %s, core runs shift %0d; COMMIT %s, last 1 at %0.1f, 0 from %0.1f APB cycles after the release",
                     step, offset, length, release_time + 3 * core_period_ps - commit_time,
                     release_time + 3 * core_period_ps - second_time, commit_error, order, shift_zero ? 0 : 1, trace,
                     last_one, settled));
    end

    note($sformatf("no commit pending: COMMIT read 0 by %0.1f APB cycles after the release in every reset (last 1 at %0.1f), limit 16 after the end",
                   worst_idle, worst_idle_low));
    note($sformatf("commit pending: COMMIT read 0 by %0.1f APB cycles after the release in every reset (last 1 at %0.1f), limit 16 after the end",
                   worst_pending, worst_pending_low));
    note($sformatf("core ran the second shift after %0d resets and the first after %0d; %0d resets ended between the two writes",
                   runs_second, runs_first, runs_either));
    note($sformatf("COMMIT writes: %0d before the reset acted, %0d with pslverr; at most %0d dips of COMMIT after a reset",
                   commit_free, commit_errors, most_dips));

    // the case's output with the settings in force
    wait_matched(1, 3 * BINS, "output after the commit resets");
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "locked after the commit resets");
    reg_expect(ADDR_ERRORS, ERR_ALL, 32'h0, "ERRORS after the commit resets");
  endtask

  // Between the parts of one run both resets are asserted, traffic stops and the lanes are emptied
  // and set back to their start. The next part then powers up as a run of its own would.
  task automatic next_part(string name);
    u_monitor.checking = 0;
    core_rst_n <= 1'b0;
    apb_rst_n <= 1'b0;
    feed_enable = 0;
    u_lane0.restart();
    u_lane1.restart();
    u_lane2.restart();
    u_lane3.restart();
    lane_offset = '{0, 0, 0, 0};
    pause_bin = -1;
    pause_cycles = 0;
    sob_fault_lane = 0;
    sob_fault_bin = -1;
    apb_reset_checking = 0;
    irq_rise = -1;
    write_lag = -1;
    wait_cycles(2 * BINS);
    locked_sob.delete();
    watchdog_cycle = core_cycle + WATCHDOG_CYCLES;
    note({"part ", name});
  endtask

  // runs
  initial begin
    int offsets[BANDS];

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    void'($value$plusargs("case=%s", traffic_case));
    note({"run ", test});

    case (test)
      "workload": begin
        offsets = '{0, 2, 1, 2};
        bring_up("workload", offsets, 0);
        check_whole_case();
        report_figures();
        report_fifo_latency();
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
      "core_reset": begin
        run_core_reset();
        next_part("commit_reset");
        run_commit_reset();
      end
      "apb_reset": run_apb_reset();
      "lane_reset": run_lane_reset();
      "clock_stop": run_clock_stop();
      "skew": run_skew();
      "errors": run_errors();
      "lock_lost": begin
        run_lock_lost();
        next_part("lock_lost_resets");
        run_lock_lost_resets();
        next_part("lock_lost_irq");
        run_lock_lost_irq();
        next_part("status_after_reset");
        run_status_after_reset();
      end
      default: begin
        fail({"unknown test ", test});
      end
    endcase

    finish_run();
  end

endmodule
