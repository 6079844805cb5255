// Unit testbench of the register file
module pnt_regs_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import pnt_pkg::*;

  localparam int APB_HALF = 4000;

  // a snapshot must reach the registers within this many apb_clk cycles of a change, and within
  // the shorter limit after a lock change or an error
  localparam int STATUS_LIMIT = 80;
  localparam int EVENT_LIMIT = 16;

  // a commit is in force within this many apb_clk cycles of its write when nothing holds it back,
  // and COMMIT reads 0 within the longer limit after the last unit has taken it
  localparam int APPLY_LIMIT = 2;
  localparam int COMMIT_LIMIT = 8;

  // addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] COMMIT = 12'h008;
  localparam logic [11:0] LANE_RESET = 12'h00C;
  localparam logic [11:0] CORR_SHIFT = 12'h010;
  localparam logic [11:0] NOISE_N0 = 12'h014;
  localparam logic [11:0] MAG_FLOOR = 12'h018;
  localparam logic [11:0] Q_PHASE = 12'h01C;
  localparam logic [11:0] Q_STEP = 12'h020;
  localparam logic [11:0] STATUS = 12'h030;
  localparam logic [11:0] ERRORS = 12'h034;
  localparam logic [11:0] IRQ_ENABLE = 12'h038;

  // ERRORS and IRQ_ENABLE bits
  localparam logic [31:0] ERROR_BITS = 32'h001F_FFFF;
  localparam logic [31:0] LOCK_LOST = 32'h0010_0000;

  logic             apb_clk = 1'b0;
  logic             core_clk = 1'b0;
  logic             apb_rst = 1'b1;
  logic             core_rst = 1'b1;
  logic             scan_en = 1'b0;
  logic             apb_psel = 1'b0;
  logic             apb_penable = 1'b0;
  logic             apb_pwrite = 1'b0;
  logic [11:0]      apb_paddr = '0;
  logic [31:0]      apb_pwdata = '0;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic             apb_irq;
  logic [3:0]       lane_reset;
  logic [2:0]       cfg_shift;
  logic [31:0]      cfg_n0;
  logic [31:0]      cfg_floor;
  logic [31:0]      cfg_q_phase;
  logic [31:0]      cfg_q_step;
  logic [3:1]       cfg_rotate_enable;
  logic             cfg_ready;
  logic             in_sob_locked = 1'b0;
  logic             evt_t0 = 1'b0;
  logic             out_sob = 1'b0;
  logic [5:0]       in_block = '0;
  logic [5:0]       rd_block = '0;
  logic             locked = 1'b0;
  logic             output_idle = 1'b1;
  logic [3:0]       lane_busy = 4'hF;
  logic [3:0]       err_sob_misplaced = '0;
  logic [3:0]       err_sob_missing = '0;
  logic [3:0]       err_overflow = '0;
  logic [3:0]       err_starved = '0;
  logic [3:0]       lane_timeout = '0;
  logic [2:0][23:0] st_phase = '0;
  logic [2:0][15:0] st_angle = '0;
  logic [2:0][19:0] st_mag = '0;
  logic [2:0][4:0]  st_shift = '0;
  logic [2:0][5:0]  st_count = '0;
  logic [2:0][24:0] st_pa = '0;
  logic [2:0][24:0] st_pb = '0;
  logic [3:1][23:0] st_theta = '0;
  logic [2:0]       st_skipped = '0;

  int failures = 0;
  int checks = 0;
  int cycle_count = 0;
  bit irq_seen = 1'b0;

  int start_mark;
  int write_mark;

  always @(negedge apb_clk) begin
    if (apb_irq === 1'b1) begin
      irq_seen = 1'b1;
    end
    if (dut.commit_start === 1'b1) begin
      start_mark = cycle_count;
    end
    if (apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == NOISE_N0) begin
      write_mark = cycle_count;
    end
  end

  always #(APB_HALF) apb_clk = ~apb_clk;

  // core_clk period in whole picoseconds, from +period_ns
  int core_period = 941;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = int'(period_ns * 1000.0);
    end
    forever begin
      #(core_period / 2);
      core_clk = 1'b1;
      #(core_period - core_period / 2);
      core_clk = 1'b0;
    end
  end

  pnt_regs dut (.*);

`ifdef LOCK_LOST_STUCK
  // fault run with ERRORS bit 20 of the register file held at 0
  initial force dut.error_flags[20] = 1'b0;
`endif

  bind pnt_clock_gate gate_probe u_probe (.*);

  // The core side's snapshot must stay still while its request is open, because the APB side may
  // copy it in any of those cycles.
  int snapshot_moves = 0;
  logic request_before = 1'b0;
  logic scan_edge = 1'b0;
  logic [409:0] snapshot_before;

  function automatic logic [409:0] snapshot_now();
    return {dut.u_status.snap_locked, dut.u_status.snap_lane_busy, dut.u_status.snap_errors,
            dut.u_status.snap_phase, dut.u_status.snap_angle, dut.u_status.snap_mag, dut.u_status.snap_shift,
            dut.u_status.snap_count, dut.u_status.snap_pa, dut.u_status.snap_pb, dut.u_status.snap_theta,
            dut.u_status.snap_skipped};
  endfunction

  always @(posedge core_clk) scan_edge = scan_en;

  // The three gates open about once a block, on an error pulse or for a commit. A gate held open
  // passes every edge, even where its registers would take the same value again.
  int core_cycles_run = 0;
  int core_reset_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles_run++;
    if (core_rst) core_reset_cycles++;
  end

  function automatic int activity_faults();
    int faults = 0;
    int limit;
    limit = core_cycles_run / 16 + core_reset_cycles;
    $display("gate edges in %0d core cycles, %0d of them in reset: snapshot %0d, pending %0d, settings %0d",
             core_cycles_run, core_reset_cycles, gate_probe_pkg::edges_of("u_snapshot_gate"),
             gate_probe_pkg::edges_of("u_pending_gate"), gate_probe_pkg::edges_of("u_smoother_gate"));
    faults += gate_probe_pkg::edge_faults("u_snapshot_gate", limit);
    faults += gate_probe_pkg::edge_faults("u_pending_gate", limit);
    faults += gate_probe_pkg::edge_faults("u_smoother_gate", limit);
    return faults;
  endfunction

  always @(negedge core_clk) begin
    if (request_before && !scan_edge && snapshot_now() !== snapshot_before) begin
      snapshot_moves++;
      if (snapshot_moves <= 5) $error("status snapshot moved while its request was open");
    end
    request_before = dut.u_status.status_request === 1'b1;
    snapshot_before = snapshot_now();
  end

  initial begin
    #(200_000_000);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $error("%s", message);
    end
  endtask

  // Model of ERRORS bit 20. A fall of locked outside core reset is in ERRORS within EVENT_LIMIT
  // apb_clk cycles, and the bit is not compared until then. Where a clear or a reset meets a fall
  // in flight the outcome is free, so the model holds X until the next clear or fall.
  logic lock_lost = 1'b0;
  logic locked_last = 1'b0;
  int   lock_lost_due = -1;

  always @(posedge core_clk) begin
    if (locked_last === 1'b1 && locked === 1'b0 && core_rst === 1'b0) begin
      lock_lost = 1'b1;
      lock_lost_due = cycle_count + EVENT_LIMIT;
    end
    locked_last = locked;
  end

  function automatic bit lock_lost_in_flight();
    return cycle_count <= lock_lost_due;
  endfunction

  function automatic logic lock_lost_expected();
    return lock_lost_in_flight() ? 1'bx : lock_lost;
  endfunction

  task automatic await_lock_lost_settled();
    while (lock_lost_in_flight()) @(posedge apb_clk);
  endtask

  // APB master
  // Inputs change and outputs are sampled at the falling edge, where both have settled. The setup
  // phase starts at the next falling edge, and the task returns at the rising edge that completes
  // the access, with psel still high so that a further call runs back to back.
  task automatic apb_access_phase(output logic [31:0] read_data, output logic error);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge apb_clk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_access_phase(read_data, error);
  endtask

  task automatic apb_release();
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input bit expect_error = 1'b0);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (address == ERRORS && data[20] && !error) begin
      lock_lost = lock_lost_in_flight() ? 1'bx : 1'b0;
    end
    apb_release();
    check(error === expect_error, $sformatf("write 0x%03h: pslverr %b, expected %b", address, error,
                                            expect_error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, '0, data, error);
    apb_release();
    check(error === 1'b0, $sformatf("read 0x%03h: unexpected pslverr", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input bit expect_error = 1'b0);
    logic [31:0] data;
    logic        error;
    apb_transfer(1'b0, address, '0, data, error);
    apb_release();
    check(error === expect_error, $sformatf("read 0x%03h: pslverr %b, expected %b", address, error,
                                            expect_error));
    check(data === expected, $sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, data,
                                       expected));
  endtask

  // ERRORS against the lane error bits given and the model's bit 20
  task automatic expect_errors(input logic [19:0] lane_errors);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic        lost;
    lost = lock_lost_expected();
    read_register(ERRORS, data);
    if (lost !== lock_lost_expected()) begin
      lost = 1'bx;
    end
    expected = {11'b0, lost, lane_errors};
    mask = $isunknown(lost) ? ~LOCK_LOST : 32'hFFFF_FFFF;
    check((data & mask) === (expected & mask),
          $sformatf("read 0x%03h: 0x%08h, expected 0x%08h", ERRORS, data, expected));
  endtask

  // poll a register until it shows a value, within a number of apb_clk cycles
  task automatic await_register(input logic [11:0] address, input logic [31:0] mask,
                                input logic [31:0] expected, input int limit, output int cycles);
    logic [31:0] data;
    int start;
    start = cycle_count;
    do begin
      cycles = cycle_count - start;
      read_register(address, data);
    end while (((data & mask) !== expected) && (cycles <= limit));
    check((data & mask) === expected && cycles <= limit,
          $sformatf("0x%03h did not show 0x%08h under mask 0x%08h within %0d cycles", address,
                    expected, mask, limit));
  endtask

  always @(posedge apb_clk) begin
    cycle_count <= cycle_count + 1;
  end

  // core events
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic pulse_sob(input logic [5:0] block);
    @(negedge core_clk);
    in_block = block;
    in_sob_locked = 1'b1;
    @(negedge core_clk);
    in_sob_locked = 1'b0;
  endtask

  task automatic pulse_t0();
    @(negedge core_clk);
    evt_t0 = 1'b1;
    @(negedge core_clk);
    evt_t0 = 1'b0;
  endtask

  task automatic pulse_out_sob(input logic [5:0] block);
    @(negedge core_clk);
    rd_block = block;
    out_sob = 1'b1;
    @(negedge core_clk);
    out_sob = 1'b0;
  endtask

  // settings as one record
  typedef struct packed {
    logic [3:1]  rotate_enable;
    logic [2:0]  shift;
    logic [31:0] n0;
    logic [31:0] floor;
    logic [31:0] q_phase;
    logic [31:0] q_step;
  } settings_t;

  localparam settings_t DEFAULTS = '{
    rotate_enable: 3'b111, shift: 3'd6, n0: N0_RESET, floor: FLOOR_RESET,
    q_phase: Q_PHASE_RESET, q_step: Q_STEP_RESET
  };

  task automatic write_settings(input settings_t value);
    write_register(CONTROL, {28'b0, value.rotate_enable, 1'b0});
    write_register(CORR_SHIFT, {29'b0, value.shift});
    write_register(NOISE_N0, value.n0);
    write_register(MAG_FLOOR, value.floor);
    write_register(Q_PHASE, value.q_phase);
    write_register(Q_STEP, value.q_step);
  endtask

  task automatic expect_settings_registers(input settings_t value);
    expect_register(CONTROL, {28'b0, value.rotate_enable, 1'b0});
    expect_register(CORR_SHIFT, {29'b0, value.shift});
    expect_register(NOISE_N0, value.n0);
    expect_register(MAG_FLOOR, value.floor);
    expect_register(Q_PHASE, value.q_phase);
    expect_register(Q_STEP, value.q_step);
  endtask

  function automatic settings_t random_settings();
    settings_t value;
    value.rotate_enable = 3'($urandom);
    value.shift = 3'($urandom);
    value.n0 = $urandom;
    value.floor = $urandom;
    value.q_phase = $urandom;
    value.q_step = $urandom;
    return value;
  endfunction

  // which consumers show which settings
  task automatic expect_in_use(input settings_t correlators, input settings_t smoother,
                               input settings_t rotators, input string where);
    check(cfg_shift === correlators.shift, $sformatf("%s: cfg_shift %0d, expected %0d", where,
                                                     cfg_shift, correlators.shift));
    check({cfg_n0, cfg_floor, cfg_q_phase, cfg_q_step}
          === {smoother.n0, smoother.floor, smoother.q_phase, smoother.q_step},
          $sformatf("%s: smoother settings 0x%08h 0x%08h 0x%08h 0x%08h", where, cfg_n0, cfg_floor,
                    cfg_q_phase, cfg_q_step));
    check(cfg_rotate_enable === rotators.rotate_enable,
          $sformatf("%s: cfg_rotate_enable %b, expected %b", where, cfg_rotate_enable,
                    rotators.rotate_enable));
  endtask

  // the wait lets the request reach the core side ahead of the next block event
  task automatic commit(input bit expect_error = 1'b0);
    write_register(COMMIT, 32'h1, expect_error);
    repeat (6) @(posedge apb_clk);
  endtask

  task automatic await_commit_done();
    int cycles;
    await_register(COMMIT, 32'h1, 32'h0, COMMIT_LIMIT, cycles);
  endtask

  // status inputs and the register values they give
  task automatic randomize_status();
    for (int k = 0; k < 3; k++) begin
      st_phase[k] = 24'($urandom);
      st_angle[k] = 16'($urandom);
      st_mag[k] = 20'($urandom);
      st_shift[k] = 5'($urandom);
      st_count[k] = 6'($urandom);
      st_pa[k] = 25'($urandom);
      st_pb[k] = 25'($urandom);
      st_skipped[k] = 1'($urandom);
    end
    for (int b = 1; b < 4; b++) begin
      st_theta[b] = 24'($urandom);
    end
  endtask

  task automatic expect_status_registers();
    for (int k = 0; k < 3; k++) begin
      expect_register(12'h040 + 12'(16 * k), {8'b0, st_phase[k]});
      expect_register(12'h044 + 12'(16 * k), {st_skipped[k], 10'b0, st_shift[k], st_angle[k]});
      expect_register(12'h048 + 12'(16 * k), {2'b0, st_count[k], 4'b0, st_mag[k]});
      expect_register(12'h04C + 12'(16 * k), {st_pb[k][24:9], st_pa[k][24:9]});
    end
    for (int b = 1; b < 4; b++) begin
      expect_register(12'h080 + 12'(4 * b), {8'b0, st_theta[b]});
    end
  endtask

  // A snapshot taken for an error must hold the status of that moment, though the inputs move a
  // few cycles later. The error is sent long after the last timer snapshot, with no transfer open,
  // and the registers are read well before the next one.
  task automatic test_snapshot_hold();
    logic [2:0][23:0] phase;
    logic [2:0][19:0] mag;
    logic [2:0][5:0]  count;
    logic [3:1][23:0] theta;
    int               cycles;
    for (int round = 0; round < 4; round++) begin
      randomize_status();
      while (dut.u_status.timer != 9'd150 || dut.u_status.status_request !== 1'b0) @(negedge core_clk);
      phase = st_phase;
      mag = st_mag;
      count = st_count;
      theta = st_theta;
      pulse_errors(20'h00100 << round);
      core_cycles(6);
      randomize_status();
      await_register(ERRORS, 32'h100 << round, 32'h100 << round, EVENT_LIMIT, cycles);
      expect_register(12'h040 + 12'(16 * (round % 3)), {8'b0, phase[round % 3]});
      expect_register(12'h048 + 12'(16 * (round % 3)), {2'b0, count[round % 3], 4'b0, mag[round % 3]});
      expect_register(12'h084 + 12'(4 * (round % 3)), {8'b0, theta[round % 3 + 1]});
      check(dut.u_status.timer < 9'd500, "snapshot hold test ran into the next timer snapshot");
    end
    write_register(ERRORS, ERROR_BITS);
  endtask

  task automatic pulse_errors(input logic [19:0] bits);
    @(negedge core_clk);
    {lane_timeout, err_starved, err_overflow, err_sob_missing, err_sob_misplaced} = bits;
    @(negedge core_clk);
    {lane_timeout, err_starved, err_overflow, err_sob_missing, err_sob_misplaced} = '0;
  endtask

  // resets as the reset synchronizers give them, changing one clock-to-output delay after an edge
  localparam int RESET_DELAY = 50;

  // A fall not yet copied when an APB reset starts, or one during it, is set again by the first
  // snapshot after it, which can take STATUS_LIMIT cycles.
  task automatic apb_reset(input int cycles);
    int start;
    @(posedge apb_clk);
    #(RESET_DELAY);
    apb_rst = 1'b1;
    start = cycle_count;
    lock_lost = lock_lost_in_flight() ? 1'bx : 1'b0;
    repeat (cycles) @(posedge apb_clk);
    #(RESET_DELAY);
    apb_rst = 1'b0;
    if (lock_lost_due >= start) begin
      lock_lost_due = cycle_count + STATUS_LIMIT;
    end
  endtask

  // a core reset drops a fall that has not reached a snapshot yet
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(RESET_DELAY);
    core_rst = 1'b1;
    if (lock_lost_in_flight()) begin
      lock_lost = 1'bx;
    end
    repeat (cycles) @(posedge core_clk);
    #(RESET_DELAY);
    core_rst = 1'b0;
  endtask

  task automatic expect_known(input string where);
    check(!$isunknown({apb_prdata, apb_pready, apb_pslverr, apb_irq, lane_reset}),
          $sformatf("%s: unknown APB side output", where));
    check(!$isunknown({cfg_shift, cfg_n0, cfg_floor, cfg_q_phase, cfg_q_step, cfg_rotate_enable,
                       cfg_ready}), $sformatf("%s: unknown core side output", where));
  endtask

  // the requested test, or all of them
  string test_name;

  // Scan shift with a commit waiting for its block: the smoother settings take the holding
  // register and the snapshot takes the status inputs in every cycle. The commit then lands as
  // usual, and a core reset follows.
  task automatic test_scan();
    settings_t old;
    settings_t next;
    old = {cfg_rotate_enable, cfg_shift, cfg_n0, cfg_floor, cfg_q_phase, cfg_q_step};
    locked = 1'b1;
    output_idle = 1'b0;
    next = random_settings();
    next.n0 = ~old.n0;
    next.q_step = ~old.q_step;
    write_settings(next);
    commit();
    core_cycles(4);
    expect_in_use(old, old, old, "commit waiting before scan");

    @(negedge core_clk);
    scan_en = 1'b1;
    core_cycles(3);
    check({cfg_n0, cfg_floor, cfg_q_phase, cfg_q_step} === {next.n0, next.floor, next.q_phase, next.q_step},
          "scan: the smoother settings did not take the holding register");
    randomize_status();
    core_cycles(2);
    check(dut.u_status.snap_phase === st_phase && dut.u_status.snap_theta === st_theta,
          "scan: the snapshot did not take the status inputs");
    @(negedge core_clk);
    scan_en = 1'b0;
    check(gate_probe_pkg::scan_faults(3) == 0, "scan: a clock gate did not pass the clock");

    pulse_sob(6'd22);
    pulse_t0();
    pulse_out_sob(6'd22);
    await_commit_done();
    expect_in_use(next, next, next, "commit after scan");
    locked = 1'b0;
    output_idle = 1'b1;
    core_reset(4);
    repeat (12) @(posedge apb_clk);
    await_commit_done();
    expect_in_use(next, next, next, "core reset after scan");
  endtask

  task automatic test_reset_values();
    int cycles;
    expect_register(ID, 32'h504E5401);
    expect_settings_registers(DEFAULTS);
    expect_register(LANE_RESET, 32'h0);
    expect_errors(20'h0);
    expect_register(IRQ_ENABLE, 32'h0);
    await_register(COMMIT, 32'hFFFF_FFFF, 32'h0, 40, cycles);
    check(cfg_ready === 1'b1, "cfg_ready low after the commit that follows power-up");
    expect_in_use(DEFAULTS, DEFAULTS, DEFAULTS, "after power-up");
    check(apb_irq === 1'b0, "apb_irq high after reset");
  endtask

  task automatic test_read_write();
    logic [31:0] pattern [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    foreach (pattern[i]) begin
      write_register(CONTROL, pattern[i]);
      write_register(LANE_RESET, pattern[i]);
      write_register(CORR_SHIFT, pattern[i]);
      write_register(NOISE_N0, pattern[i]);
      write_register(MAG_FLOOR, ~pattern[i]);
      write_register(Q_PHASE, pattern[i] ^ 32'h0F0F_0F0F);
      write_register(Q_STEP, pattern[i] ^ 32'h3C3C_3C3C);
      write_register(IRQ_ENABLE, pattern[i]);
      expect_register(CONTROL, pattern[i] & 32'hE);
      expect_register(LANE_RESET, pattern[i] & 32'hF);
      check(lane_reset === pattern[i][3:0], "lane_reset does not follow LANE_RESET");
      expect_register(CORR_SHIFT, pattern[i] & 32'h7);
      expect_register(NOISE_N0, pattern[i]);
      expect_register(MAG_FLOOR, ~pattern[i]);
      expect_register(Q_PHASE, pattern[i] ^ 32'h0F0F_0F0F);
      expect_register(Q_STEP, pattern[i] ^ 32'h3C3C_3C3C);
      expect_register(IRQ_ENABLE, pattern[i] & ERROR_BITS);
    end

    // read-only registers ignore writes
    write_register(ID, 32'h0);
    expect_register(ID, 32'h504E5401);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(12'h040, 32'hFFFF_FFFF);
    write_register(12'h08C, 32'hFFFF_FFFF);
    write_register(COMMIT, 32'hFFFF_FFFE);
    expect_register(COMMIT, 32'h0);

    // back to back, a write followed at once by a read of the same register
    begin
      logic [31:0] data;
      logic        error;
      apb_transfer(1'b1, NOISE_N0, 32'h1357_9BDF, data, error);
      apb_transfer(1'b0, NOISE_N0, 32'h0, data, error);
      apb_transfer(1'b0, ID, 32'h0, data, error);
      check(data === 32'h504E5401, "back-to-back read of ID");
      apb_transfer(1'b0, NOISE_N0, 32'h0, data, error);
      apb_release();
      check(data === 32'h1357_9BDF && error === 1'b0, "back-to-back write and read of NOISE_N0");
    end
  endtask

  task automatic test_unmapped();
    logic [11:0] unmapped [12] = '{12'h024, 12'h028, 12'h02C, 12'h03C, 12'h070, 12'h07C, 12'h080,
                                   12'h090, 12'hFFC, 12'h100, 12'h015, 12'h032};
    settings_t original;
    original = random_settings();
    write_settings(original);
    write_register(LANE_RESET, 32'h9);
    write_register(IRQ_ENABLE, 32'h0);
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, 1'b1);
      write_register(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end

    // the unaligned writes hit NOISE_N0 and STATUS by their word and must change nothing
    expect_settings_registers(original);
    expect_register(LANE_RESET, 32'h9);
    expect_register(IRQ_ENABLE, 32'h0);
    write_register(LANE_RESET, 32'h0);
  endtask

  task automatic test_status_timer();
    int cycles;
    locked = 1'b1;
    lane_busy = 4'h6;
    randomize_status();
    repeat (2 * STATUS_LIMIT) @(posedge apb_clk);
    expect_status_registers();
    expect_register(STATUS, 32'h61);

    // lock, busy flags and errors stay still, so only the timer brings the new values
    randomize_status();
    await_register(12'h040, 32'hFF_FFFF, {8'b0, st_phase[0]}, STATUS_LIMIT, cycles);
    check(cycles <= STATUS_LIMIT, $sformatf("status took %0d apb_clk cycles", cycles));
    expect_status_registers();
    expect_register(STATUS, 32'h61);
    lane_busy = 4'h0;

    // just after a timer snapshot, a lock change must come through long before the next one
    for (int i = 0; i < 2; i++) begin
      randomize_status();
      await_register(12'h040, 32'hFF_FFFF, {8'b0, st_phase[0]}, STATUS_LIMIT, cycles);
      locked = ~locked;
      await_register(STATUS, 32'h1, {31'b0, locked}, EVENT_LIMIT, cycles);
    end
  endtask

  // A busy flag that changes just after a timer snapshot must reach STATUS within EVENT_LIMIT
  // cycles, long before the next one. The offsets from the timer's trigger sweep the load of that
  // snapshot, its open transfer and the quiet time after it.
  task automatic test_busy();
    int          offsets [8] = '{0, 1, 2, 5, 12, 30, 70, 150};
    logic [3:0]  values [16] = '{4'h8, 4'hC, 4'h4, 4'h5, 4'h1, 4'h3, 4'h2, 4'hA,
                                 4'hF, 4'h7, 4'h6, 4'hE, 4'h9, 4'hB, 4'hD, 4'h0};
    logic [3:0]  value;
    logic [31:0] data;
    int          start;
    int          cycles;
    int          longest = 0;

    for (int round = 0; round < 2; round++) begin
      @(negedge core_clk);
      locked = round == 0;
      repeat (EVENT_LIMIT) @(posedge apb_clk);

      foreach (offsets[i]) begin
        value = values[8 * round + i];
        while (dut.u_status.timer != 9'd511) @(negedge core_clk);
        while (dut.u_status.timer != 9'(offsets[i])) @(negedge core_clk);
        lane_busy = value;
        start = cycle_count;
        do begin
          cycles = cycle_count - start;
          read_register(STATUS, data);
        end while (data[7:4] !== value && cycles <= EVENT_LIMIT);
        check(data[7:4] === value && cycles <= EVENT_LIMIT,
              $sformatf("busy: %b at %0d core cycles after the timer, locked %b, shows %b after %0d cycles",
                        value, offsets[i], locked, data[7:4], cycles));
        if (cycles > longest) longest = cycles;
      end
    end
    $display("busy: longest wait for STATUS %0d apb_clk cycles", longest);
  endtask

  task automatic test_errors();
    int cycles;
    write_register(IRQ_ENABLE, 32'h0);
    pulse_errors(20'h00400);
    await_register(ERRORS, ~LOCK_LOST, 32'h400, EVENT_LIMIT, cycles);
    expect_errors(20'h400);
    repeat (3) @(posedge apb_clk);
    check(apb_irq === 1'b0, "apb_irq high with the error disabled");
    write_register(IRQ_ENABLE, 32'h0_0400);
    repeat (2) @(posedge apb_clk);
    check(apb_irq === 1'b1, "apb_irq low with an enabled error");
    write_register(IRQ_ENABLE, 32'hF_FBFF);
    repeat (2) @(posedge apb_clk);
    check(apb_irq === 1'b0, "apb_irq high after the error was disabled");
    write_register(IRQ_ENABLE, 32'h0_0400);
    write_register(ERRORS, 32'h0);
    expect_errors(20'h400);
    write_register(ERRORS, ERROR_BITS & ~32'h400);
    expect_errors(20'h400);
    write_register(ERRORS, 32'h400);
    expect_errors(20'h0);
    repeat (2) @(posedge apb_clk);
    check(apb_irq === 1'b0, "apb_irq high after the error was cleared");

    // a burst of pulses in one snapshot interval, one in each group, gathers in the core
    pulse_errors(20'h00001);
    pulse_errors(20'h00080);
    pulse_errors(20'h00200);
    core_cycles(3);
    pulse_errors(20'h02000);
    pulse_errors(20'h40000);
    await_register(ERRORS, ~LOCK_LOST, 32'h42281, EVENT_LIMIT, cycles);
    expect_errors(20'h42281);
    write_register(ERRORS, 32'h00080);
    expect_errors(20'h42201);
    write_register(IRQ_ENABLE, 32'h4_0000);
    repeat (2) @(posedge apb_clk);
    check(apb_irq === 1'b1, "apb_irq low with lane timeout enabled");
    write_register(ERRORS, ERROR_BITS);
    expect_errors(20'h0);
    repeat (2) @(posedge apb_clk);
    check(apb_irq === 1'b0, "apb_irq high after every error was cleared");

    // pulses in consecutive cycles, so that one of them falls in the cycle of a snapshot
    for (int i = 0; i < 20; i++) begin
      @(negedge core_clk);
      {lane_timeout, err_starved, err_overflow, err_sob_missing, err_sob_misplaced} = 20'(1 << i);
    end
    @(negedge core_clk);
    {lane_timeout, err_starved, err_overflow, err_sob_missing, err_sob_misplaced} = '0;
    await_register(ERRORS, ~LOCK_LOST, 32'hF_FFFF, EVENT_LIMIT, cycles);
    expect_errors(20'hF_FFFF);
    write_register(ERRORS, ERROR_BITS);

    // A clear meets the copy of a new error of the same bit at some offset of this sweep. The
    // error must then stay, so in every trial it is seen either on apb_irq or in ERRORS.
    write_register(IRQ_ENABLE, 32'h0_0001);
    for (int offset = 0; offset < 12; offset++) begin
      irq_seen = 1'b0;
      fork
        pulse_errors(20'h00001);
        begin
          repeat (offset) @(negedge apb_clk);
          write_register(ERRORS, 32'h1);
        end
      join
      repeat (EVENT_LIMIT) @(negedge apb_clk);
      check(irq_seen, $sformatf("error lost to a clear %0d cycles after it", offset));
      write_register(ERRORS, 32'h1);
      repeat (3) @(negedge apb_clk);
    end
    write_register(IRQ_ENABLE, 32'h0);
  endtask

  // ERRORS bit 20 is set by a fall of lock while the core is out of reset, and by nothing else
  task automatic test_lock_lost_bit();
    logic [31:0] data;
    int          cycles;
    int          start;

    @(negedge core_clk);
    locked = 1'b0;
    write_register(IRQ_ENABLE, 32'h0);
    await_lock_lost_settled();
    write_register(ERRORS, ERROR_BITS);
    expect_errors(20'h0);

    // a rise sets nothing
    @(negedge core_clk);
    locked = 1'b1;
    await_register(STATUS, 32'h1, 32'h1, EVENT_LIMIT, cycles);
    repeat (EVENT_LIMIT) @(posedge apb_clk);
    expect_register(ERRORS, 32'h0);

    // a fall sets bit 20 alone
    @(negedge core_clk);
    locked = 1'b0;
    await_register(ERRORS, 32'hFFFF_FFFF, LOCK_LOST, EVENT_LIMIT, cycles);
    repeat (3) @(posedge apb_clk);
    check(apb_irq === 1'b0, "apb_irq high with lock lost disabled");

    // apb_irq follows IRQ_ENABLE bit 20
    write_register(IRQ_ENABLE, LOCK_LOST);
    expect_register(IRQ_ENABLE, LOCK_LOST);
    check(apb_irq === 1'b1, "apb_irq low with lock lost enabled");
    write_register(IRQ_ENABLE, ERROR_BITS & ~LOCK_LOST);
    repeat (2) @(posedge apb_clk);
    check(apb_irq === 1'b0, "apb_irq high with every bit but lock lost enabled");
    write_register(IRQ_ENABLE, LOCK_LOST);
    repeat (2) @(posedge apb_clk);
    check(apb_irq === 1'b1, "apb_irq low with lock lost enabled again");

    // writes of 0 and of the other bits keep it, a write of 1 clears it
    await_lock_lost_settled();
    write_register(ERRORS, 32'h0);
    expect_register(ERRORS, LOCK_LOST);
    write_register(ERRORS, ERROR_BITS & ~LOCK_LOST);
    expect_register(ERRORS, LOCK_LOST);
    check(apb_irq === 1'b1, "apb_irq fell at a write that keeps lock lost");
    write_register(ERRORS, LOCK_LOST);
    expect_register(ERRORS, 32'h0);
    repeat (2) @(posedge apb_clk);
    check(apb_irq === 1'b0, "apb_irq high after lock lost was cleared");
    expect_errors(20'h0);

    // a drop of one cycle, which STATUS need not show, is still in bit 20
    @(negedge core_clk);
    locked = 1'b1;
    await_register(STATUS, 32'h1, 32'h1, EVENT_LIMIT, cycles);
    repeat (EVENT_LIMIT) @(posedge apb_clk);
    @(negedge core_clk);
    locked = 1'b0;
    @(negedge core_clk);
    locked = 1'b1;
    await_register(ERRORS, 32'hFFFF_FFFF, LOCK_LOST, EVENT_LIMIT, cycles);
    repeat (2) @(posedge apb_clk);
    check(apb_irq === 1'b1, "apb_irq low after a drop of lock for one cycle");
    await_register(STATUS, 32'h1, 32'h1, EVENT_LIMIT, cycles);
    await_lock_lost_settled();
    write_register(ERRORS, LOCK_LOST);
    expect_errors(20'h0);

    // a lane error that drops lock sets both bits in one snapshot
    @(negedge core_clk);
    err_starved = 4'h2;
    locked = 1'b0;
    @(negedge core_clk);
    err_starved = 4'h0;
    start = cycle_count;
    do begin
      read_register(ERRORS, data);
    end while (data === 32'h0 && cycle_count - start <= EVENT_LIMIT);
    check(data === (LOCK_LOST | 32'h2000),
          $sformatf("starved lane with a fall of lock: ERRORS 0x%08h, expected 0x%08h", data,
                    LOCK_LOST | 32'h2000));
    await_lock_lost_settled();
    write_register(ERRORS, ERROR_BITS);
    expect_errors(20'h0);

    // A clear meets the copy of a new fall at some offset of this sweep. The bit must then stay,
    // so in every trial the fall is seen on apb_irq.
    for (int offset = 0; offset < 12; offset++) begin
      @(negedge core_clk);
      locked = 1'b1;
      repeat (EVENT_LIMIT) @(negedge apb_clk);
      irq_seen = 1'b0;
      fork
        begin
          @(negedge core_clk);
          locked = 1'b0;
        end
        begin
          repeat (offset) @(negedge apb_clk);
          write_register(ERRORS, LOCK_LOST);
        end
      join
      repeat (EVENT_LIMIT) @(negedge apb_clk);
      check(irq_seen, $sformatf("fall of lock lost to a clear %0d cycles after it", offset));
      write_register(ERRORS, LOCK_LOST);
      repeat (3) @(negedge apb_clk);
    end
    write_register(IRQ_ENABLE, 32'h0);
    expect_errors(20'h0);
  endtask

  task automatic test_commit_locked();
    settings_t old;
    settings_t first;
    settings_t second;
    int        cycles;
    locked = 1'b0;
    output_idle = 1'b1;
    old = random_settings();
    write_settings(old);
    write_register(COMMIT, 32'h1);
    repeat (APPLY_LIMIT) @(posedge apb_clk);
    expect_in_use(old, old, old, "unlocked commit with no output");
    await_commit_done();
    locked = 1'b1;
    output_idle = 1'b0;
    core_cycles(4);
    expect_in_use(old, old, old, "commit applied while idle");

    first = random_settings();
    first.shift = ~old.shift;
    first.rotate_enable = ~old.rotate_enable;
    write_settings(first);
    commit();
    expect_register(COMMIT, 32'h1);
    await_register(STATUS, 32'h100, 32'h100, 0, cycles);

    // events of the block before do not count
    repeat (50) @(posedge apb_clk);
    pulse_t0();
    pulse_out_sob(6'd12);
    core_cycles(2);
    expect_in_use(old, old, old, "before the sob");

    // a second commit is refused, a settings write is not
    commit(1'b1);
    second = random_settings();
    write_settings(second);

    pulse_sob(6'd12);
    core_cycles(2);
    expect_in_use(first, old, old, "after the sob");
    pulse_out_sob(6'd12);
    core_cycles(2);
    expect_in_use(first, old, old, "output sob ahead of T0");
    pulse_t0();
    core_cycles(2);
    expect_in_use(first, first, old, "after T0");
    pulse_out_sob(6'd11);
    core_cycles(2);
    expect_in_use(first, first, old, "output sob of the block before");
    expect_register(COMMIT, 32'h1);
    pulse_out_sob(6'd12);
    core_cycles(2);
    expect_in_use(first, first, first, "output sob of the block");
    await_commit_done();
    await_register(STATUS, 32'h100, 32'h000, 0, cycles);

    // the refused commit left nothing behind, the next one carries the later writes
    repeat (20) @(posedge apb_clk);
    expect_in_use(first, first, first, "after the refused commit");
    commit();
    pulse_sob(6'd13);
    pulse_t0();
    pulse_out_sob(6'd13);
    await_commit_done();
    expect_in_use(second, second, second, "second commit");
    output_idle = 1'b1;
    locked = 1'b0;
  endtask

  task automatic test_commit_unlocked();
    settings_t old;
    settings_t next;
    int        waited;
    old = {cfg_rotate_enable, cfg_shift, cfg_n0, cfg_floor, cfg_q_phase, cfg_q_step};
    locked = 1'b0;
    output_idle = 1'b0;
    next = random_settings();
    next.shift = ~old.shift;
    next.n0 = ~old.n0;
    next.rotate_enable = ~old.rotate_enable;
    write_settings(next);
    commit();
    repeat (40) @(posedge apb_clk);
    pulse_t0();
    pulse_out_sob(6'd3);
    expect_in_use(old, old, old, "unlocked with output running");
    expect_register(COMMIT, 32'h1);

    // everything switches within two cycles once the output stops
    @(negedge core_clk);
    output_idle = 1'b1;
    waited = 0;
    while (cfg_shift === old.shift && waited < 10) begin
      @(negedge core_clk);
      waited++;
    end
    @(negedge core_clk);
    expect_in_use(next, next, next, "unlocked, second cycle after output_idle");
    await_commit_done();
  endtask

  task automatic test_lock_lost();
    settings_t old;
    settings_t next;
    old = {cfg_rotate_enable, cfg_shift, cfg_n0, cfg_floor, cfg_q_phase, cfg_q_step};

    // lost after the correlators took it, the rest waits for the output to stop
    locked = 1'b1;
    output_idle = 1'b0;
    next = random_settings();
    next.rotate_enable = ~old.rotate_enable;
    write_settings(next);
    commit();
    repeat (10) @(posedge apb_clk);
    pulse_sob(6'd20);
    core_cycles(2);
    locked = 1'b0;
    core_cycles(100);
    expect_in_use(next, old, old, "lock lost, output running");
    output_idle = 1'b1;
    core_cycles(3);
    expect_in_use(next, next, next, "lock lost, output stopped");
    await_commit_done();

    // lost after the smoother took it and found again, the block waited for is never output
    old = next;
    next = random_settings();
    next.rotate_enable = ~old.rotate_enable;
    write_settings(next);
    locked = 1'b1;
    output_idle = 1'b0;
    commit();
    repeat (10) @(posedge apb_clk);
    pulse_sob(6'd30);
    pulse_t0();
    core_cycles(2);
    expect_in_use(next, next, old, "after T0");
    locked = 1'b0;
    core_cycles(20);
    locked = 1'b1;
    pulse_out_sob(6'd29);
    core_cycles(2);
    expect_in_use(next, next, old, "relocked, output of an older block");
    output_idle = 1'b1;
    core_cycles(3);
    expect_in_use(next, next, next, "relocked, gap in the output");
    await_commit_done();

    // lost before the smoother took it, the first block of the next lock is followed
    old = next;
    next = random_settings();
    next.rotate_enable = ~old.rotate_enable;
    next.n0 = ~old.n0;
    write_settings(next);
    output_idle = 1'b0;
    commit();
    repeat (10) @(posedge apb_clk);
    pulse_sob(6'd40);
    locked = 1'b0;
    core_cycles(20);
    locked = 1'b1;
    pulse_sob(6'd45);
    pulse_t0();
    core_cycles(2);
    expect_in_use(next, next, old, "relocked before T0");
    pulse_out_sob(6'd40);
    core_cycles(2);
    expect_in_use(next, next, old, "output sob of the abandoned block");
    pulse_out_sob(6'd45);
    await_commit_done();
    expect_in_use(next, next, next, "output sob of the first block of the new lock");
    locked = 1'b0;
    output_idle = 1'b1;
  endtask

  task automatic test_core_reset();
    settings_t written;
    int        cycles;

    await_lock_lost_settled();
    write_register(ERRORS, ERROR_BITS);

    // a pending commit and settings that were written but never committed
    locked = 1'b1;
    output_idle = 1'b0;
    written = random_settings();
    write_settings(written);
    commit();
    repeat (10) @(posedge apb_clk);
    pulse_sob(6'd50);

    // the core comes out of reset unlocked with no output, as the real core does
    fork
      core_reset(40);
      begin
        repeat (2) @(posedge core_clk);
        @(negedge core_clk);
        locked = 1'b0;
        output_idle = 1'b1;
        expect_in_use(DEFAULTS, DEFAULTS, DEFAULTS, "during core reset");
        check(cfg_ready === 1'b0, "cfg_ready high during core reset");
      end
    join
    expect_settings_registers(written);
    await_register(COMMIT, 32'h1, 32'h0, 40, cycles);
    core_cycles(2);
    check(cfg_ready === 1'b1, "cfg_ready low after the commit that follows a core reset");
    expect_in_use(written, written, written, "after core reset");
    expect_known("after core reset");

    // the fall of lock inside the reset sets no lock lost bit
    expect_errors(20'h0);

    // a core reset with nothing pending asks for the same settings again, and the status of
    // the core after it comes through at once, long before the timer would bring it
    randomize_status();
    core_reset(10);
    core_cycles(1);
    check(cfg_ready === 1'b0, "cfg_ready high just after core reset");
    expect_in_use(DEFAULTS, DEFAULTS, DEFAULTS, "just after core reset");
    repeat (12) @(posedge apb_clk);
    check(cfg_ready === 1'b1, "cfg_ready low after the automatic commit");
    expect_in_use(written, written, written, "after the automatic commit");
    await_commit_done();
    await_register(12'h040, 32'hFF_FFFF, {8'b0, st_phase[0]}, EVENT_LIMIT, cycles);

    // A settings write that completes in the cycle in which the automatic commit starts is
    // carried by it. The sweep finds that cycle by watching the start inside the register file.
    begin
      logic [31:0] previous;
      logic [31:0] value;
      bit          met;
      met = 1'b0;
      previous = written.n0;
      for (int offset = 0; offset < 16 && !met; offset++) begin
        value = $urandom;
        start_mark = -1;
        write_mark = -2;
        core_reset(4);
        repeat (offset) @(negedge apb_clk);
        write_register(NOISE_N0, value);
        await_commit_done();
        met = start_mark == write_mark;
        if (met) begin
          check(cfg_n0 === value, "a write in the start cycle of the automatic commit was lost");
        end else begin
          check(cfg_n0 === value || cfg_n0 === previous, "automatic commit carried no written N0");
        end
        previous = value;
      end
      check(met, "no write met the start of the automatic commit");
      commit();
      await_commit_done();
    end
  endtask

  task automatic test_apb_reset();
    settings_t committed;
    settings_t pending;
    logic [31:0] data;
    logic        error;
    int          start;

    committed = {cfg_rotate_enable, cfg_shift, cfg_n0, cfg_floor, cfg_q_phase, cfg_q_step};
    randomize_status();
    write_register(LANE_RESET, 32'hA);
    write_register(IRQ_ENABLE, 32'h0_0010);
    pulse_errors(20'h00010);
    repeat (STATUS_LIMIT) @(posedge apb_clk);
    check(apb_irq === 1'b1, "apb_irq low ahead of the APB reset");

    // a write whose access phase meets the reset completes only after it, and lands
    fork
      begin
        apb_transfer(1'b1, NOISE_N0, 32'hC0DE_0001, data, error);
        check(apb_rst === 1'b0 && !error, "write completed during the APB reset");
        apb_release();
      end
      begin
        @(negedge apb_clk);
        apb_reset(5);
        start = cycle_count;
      end
    join
    read_register(12'h040, data);
    check(data === 32'h0 || data === {8'b0, st_phase[0]}, "status neither cleared nor new");
    await_register(12'h044, 32'hFFFF_FFFF, {st_skipped[0], 10'b0, st_shift[0], st_angle[0]},
                   STATUS_LIMIT, start);
    check(lane_reset === 4'h0, "lane_reset not cleared by the APB reset");
    check(apb_irq === 1'b0, "apb_irq high after the APB reset");
    expect_known("after APB reset");
    expect_register(NOISE_N0, 32'hC0DE_0001);
    write_register(NOISE_N0, N0_RESET);
    expect_settings_registers(DEFAULTS);
    expect_errors(20'h0);
    expect_register(IRQ_ENABLE, 32'h0);
    expect_register(LANE_RESET, 32'h0);

    // the core keeps its settings and asks for nothing
    repeat (100) @(posedge apb_clk);
    expect_register(COMMIT, 32'h0);
    expect_in_use(committed, committed, committed, "after APB reset");
    check(cfg_ready === 1'b1, "cfg_ready fell at an APB reset");

    // a read whose setup phase falls in the first cycle after the reset
    fork
      begin
        apb_reset(3);
      end
      begin
        while (apb_rst !== 1'b1) @(negedge apb_clk);
        while (apb_rst !== 1'b0) @(negedge apb_clk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = CORR_SHIFT;
        apb_access_phase(data, error);
        apb_release();
        check(data === 32'h6 && !error, "read in the first cycle after the APB reset");
      end
    join

    // a write whose setup phase falls in the first cycle after the reset
    fork
      begin
        apb_reset(3);
      end
      begin
        while (apb_rst !== 1'b1) @(negedge apb_clk);
        while (apb_rst !== 1'b0) @(negedge apb_clk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = MAG_FLOOR;
        apb_pwdata = 32'h0BAD_F00D;
        apb_access_phase(data, error);
        apb_release();
        check(!error, "write in the first cycle after the APB reset");
      end
    join
    expect_register(MAG_FLOOR, 32'h0BAD_F00D);

    // accesses all through the reset wait, and pready never rises while it is asserted
    fork
      begin
        apb_reset(4);
      end
      begin
        while (apb_rst !== 1'b1) @(negedge apb_clk);
        apb_transfer(1'b0, MAG_FLOOR, 32'h0, data, error);
        apb_release();
        check(data === FLOOR_RESET && !error, "read held over the APB reset");
      end
      begin
        while (apb_rst !== 1'b1) @(negedge apb_clk);
        while (apb_rst === 1'b1) begin
          check(apb_pready === 1'b0, "pready high during the APB reset");
          @(negedge apb_clk);
        end
      end
    join

    // a commit in flight survives an APB reset and carries the settings of before it
    locked = 1'b1;
    output_idle = 1'b0;
    pending = random_settings();
    write_settings(pending);
    commit();
    repeat (10) @(posedge apb_clk);
    apb_reset(3);
    expect_register(COMMIT, 32'h1);
    commit(1'b1);
    pulse_sob(6'd60);
    pulse_t0();
    pulse_out_sob(6'd60);
    await_commit_done();
    expect_in_use(pending, pending, pending, "commit across an APB reset");
    locked = 1'b0;
    output_idle = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    randomize_status();
    lane_busy = 4'hF;

    // power-up with both resets
    repeat (6) @(posedge apb_clk);
    fork
      apb_reset(2);
      core_reset(4);
    join
    expect_known("after power-up");
    await_commit_done();

    if (test_name == "all" || test_name == "registers") begin
      test_reset_values();
      test_read_write();
      test_unmapped();
    end
    if (test_name == "all" || test_name == "status") begin
      test_status_timer();
      test_errors();
      test_snapshot_hold();
    end
    if (test_name == "all" || test_name == "busy") begin
      test_busy();
    end
    if (test_name == "all" || test_name == "lock_lost") begin
      test_lock_lost_bit();
    end
    if (test_name == "all" || test_name == "commit") begin
      test_commit_locked();
      test_commit_unlocked();
      test_lock_lost();
    end
    if (test_name == "all" || test_name == "resets") begin
      test_core_reset();
      test_apb_reset();
    end
    if (test_name == "all" || test_name == "scan") begin
      test_scan();
    end

    failures += snapshot_moves + activity_faults() + gate_probe_pkg::stuck_faults();

    $display("%0d checks, %0d failed, %0t ps, core_clk period %0d ps", checks, failures, $time,
             core_period);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", failures);
    end
    $finish;
  end

endmodule
