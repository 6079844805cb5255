// Unit testbench of the status transfer across short core resets
module status_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int APB_HALF = 4000;
  localparam int APB_PERIOD = 2 * APB_HALF;
  localparam logic [11:0] ERRORS = 12'h034;
  localparam int OVERFLOW_BIT = 8;

  int    core_period = 941;
  int    apb_offset = 1300;
  int    trials = 0;
  string test = "cut";

  logic             apb_clk = 1'b0;
  logic             core_clk = 1'b0;
  logic             apb_rst = 1'b1;
  logic             core_rst = 1'b1;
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
  logic [3:0]       err_overflow = '0;
  logic [2:0][23:0] st_phase = '0;

  pnt_regs dut (
    .apb_clk           (apb_clk),
    .apb_rst           (apb_rst),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (1'b0),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq),
    .lane_reset        (lane_reset),
    .cfg_shift         (cfg_shift),
    .cfg_n0            (cfg_n0),
    .cfg_floor         (cfg_floor),
    .cfg_q_phase       (cfg_q_phase),
    .cfg_q_step        (cfg_q_step),
    .cfg_rotate_enable (cfg_rotate_enable),
    .cfg_ready         (cfg_ready),
    .in_sob_locked     (1'b0),
    .evt_t0            (1'b0),
    .out_sob           (1'b0),
    .in_block          (6'h0),
    .rd_block          (6'h0),
    .locked            (1'b0),
    .output_idle       (1'b1),
    .lane_busy         (4'h0),
    .err_sob_misplaced (4'h0),
    .err_sob_missing   (4'h0),
    .err_overflow      (err_overflow),
    .err_starved       (4'h0),
    .lane_timeout      (4'h0),
    .st_phase          (st_phase),
    .st_angle          ('0),
    .st_mag            ('0),
    .st_shift          ('0),
    .st_count          ('0),
    .st_pa             ('0),
    .st_pb             ('0),
    .st_theta          ('0),
    .st_skipped        ('0)
  );

  // clocks
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = int'(period_ns * 1000.0);
    end
    void'($value$plusargs("apb_offset_ps=%d", apb_offset));
    void'($value$plusargs("test=%s", test));
    if (!$value$plusargs("trials=%d", trials)) begin
      trials = test == "cut" ? 2880 : 640;
    end
    fork
      forever begin
        #(core_period / 2) core_clk = 1'b1;
        #(core_period - core_period / 2) core_clk = 1'b0;
      end
      begin
        #(apb_offset);
        forever begin
          #(APB_HALF) apb_clk = 1'b1;
          #(APB_HALF) apb_clk = 1'b0;
        end
      end
    join_none
  end

  // Phase 0 counts core cycles, so every snapshot holds a value of its own and a copy names the
  // snapshot that it took.
  always @(negedge core_clk) st_phase[0] <= st_phase[0] + 24'd1;

  // complaints
  int failures = 0;
  int close_copies = 0;
  int lost_transfers = 0;

  task automatic complain(input string message);
    failures++;
    if (failures <= 10) $display("FAIL %0t ps: %s", $time, message);
  endtask

  // snapshot loads and APB copies
  time         last_load = 0;
  time         least_gap = 64'd1 << 40;
  int          copies = 0;
  int          requests = 0;
  int          acknowledged = 0;
  bit          copied [int];
  bit          cut [int];
  logic        request_last = 1'b0;
  logic [23:0] snapshot_last = 'x;

  always @(posedge core_clk) begin
    #1;
    if (dut.snap_phase[0] !== snapshot_last) begin
      last_load = $time - 1;
      snapshot_last = dut.snap_phase[0];
    end
  end

  always @(posedge core_clk) begin
    if (dut.status_request === 1'b1 && request_last !== 1'b1) begin
      requests++;
    end
    if (dut.status_request === 1'b1 && core_rst === 1'b1) begin
      cut[dut.snap_phase[0]] = 1'b1;
    end
    if (dut.status_request === 1'b1 && core_rst === 1'b0 && dut.u_status.acknowledge === 1'b1) begin
      acknowledged++;
      if (!copied.exists(dut.snap_phase[0])) begin
        lost_transfers++;
        complain($sformatf("snapshot %0d ended on an acknowledge but was never copied", dut.snap_phase[0]));
      end
    end
    request_last = dut.status_request;
  end

  // The gap is measured a picosecond after the copy, so that a load on a coincident core edge is
  // seen whatever the order of the two edges.
  always @(posedge apb_clk) begin
    if (dut.status_copy === 1'b1) begin
      int  snapshot;
      time copy_time;
      snapshot = dut.snap_phase[0];
      copy_time = $time;
      copies++;
      copied[snapshot] = 1'b1;
      #1;
      if (copy_time - last_load < least_gap) begin
        least_gap = copy_time - last_load;
      end
      if (copy_time - last_load < APB_PERIOD) begin
        close_copies++;
        complain($sformatf("snapshot %0d copied %0d ps after a snapshot load", snapshot, copy_time - last_load));
      end
    end
  end

  // stimulus on falling edges, away from the gated clocks of the register file
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1) @(posedge apb_clk);
    read_data = apb_prdata;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Core resets of 1 to 22 cycles, 0 to 8 cycles after a request rises. After each reset the
  // snapshot that is due follows the hold-off, so the next trial cuts that one. Every fifth trial
  // lets a transfer finish. Resets of one and two cycles are shorter than a reset of three cycles
  // at the pin gives, and are kept as a margin.
  task automatic run_cut();
    int lengths[8] = '{1, 2, 3, 4, 7, 11, 15, 22};
    int cut_copied = 0;

    for (int trial = 0; trial < trials; trial++) begin
      while (dut.status_request !== 1'b1) @(negedge core_clk);
      core_cycles(trial % 9);
      core_rst = 1'b1;
      core_cycles(lengths[(trial / 9) % 8]);
      core_rst = 1'b0;
      if (trial % 5 == 4) begin
        core_cycles(200);
      end
    end
    core_cycles(400);

    foreach (cut[snapshot]) begin
      if (copied.exists(snapshot)) cut_copied++;
    end
    $display("cut: %0d trials, %0d requests, %0d cut by a reset, %0d of them copied, %0d ended on an acknowledge",
             trials, requests, cut.num(), cut_copied, acknowledged);
    if (cut_copied == 0 || acknowledged < trials / 10) begin
      complain("the trials never had a cut transfer copied, or too few transfers finished");
    end
  endtask

  // An overflow error, its snapshot, and a core reset whose first edge comes k cycles after that
  // snapshot loaded (k = 0: at the load, so the request never rises). A snapshot taken at least one
  // apb_clk cycle before the reset must reach ERRORS. One taken later may be lost, unless
  // +require_all asks for every one.
  task automatic run_loss();
    bit          require_all;
    int          kept [16];
    int          tried [16];
    int          required = 0;
    int          void_trials = 0;
    int          missing = 0;
    int          wait_cycles;
    logic [31:0] value;

    require_all = $test$plusargs("require_all");
    for (int k = 0; k < 16; k++) begin
      kept[k] = 0;
      tried[k] = 0;
    end

    for (int trial = 0; trial < trials; trial++) begin
      int  k;
      bit  must_keep;
      k = trial % 16;
      must_keep = require_all || k * core_period >= APB_PERIOD;

      while (!(dut.status_request === 1'b0 && dut.status_acknowledge === 1'b0
               && dut.u_status.acknowledge === 1'b0 && dut.u_status.due === 1'b0)) begin
        @(negedge core_clk);
      end
      apb_access(1'b1, ERRORS, 32'h001F_FFFF, value);
      apb_access(1'b0, ERRORS, 32'h0, value);
      if (value[OVERFLOW_BIT] !== 1'b0) begin
        complain($sformatf("ERRORS reads 0x%08h after its clear", value));
      end
      core_cycles(3 + trial % 19);

      err_overflow[0] = 1'b1;
      core_cycles(1);
      err_overflow[0] = 1'b0;
      wait_cycles = 0;
      while (dut.u_status.loading !== 1'b1) begin
        @(negedge core_clk);
        wait_cycles++;
      end
      core_cycles(k);
      core_rst = 1'b1;
      core_cycles(3);
      core_rst = 1'b0;

      // A snapshot that had to wait for a transfer starts in step with apb_clk, which would bias
      // the sweep, so such a trial does not count.
      if (wait_cycles > 1 || dut.snap_errors[OVERFLOW_BIT] !== 1'b1) begin
        void_trials++;
        continue;
      end

      repeat (8) @(negedge apb_clk);
      apb_access(1'b0, ERRORS, 32'h0, value);
      tried[k]++;
      if (value[OVERFLOW_BIT] === 1'b1) begin
        kept[k]++;
      end else if (must_keep) begin
        missing++;
        complain($sformatf("snapshot taken %0d ps before the core reset is not in ERRORS (0x%08h)",
                           k * core_period, value));
      end
      if (must_keep) required++;
    end

    for (int k = 0; k < 16; k++) begin
      string note;
      note = require_all || k * core_period >= APB_PERIOD ? ", all required" : "";
      $display("loss: snapshot %2d cycles (%5d ps) before the reset: kept %0d of %0d%s", k, k * core_period,
               kept[k], tried[k], note);
    end
    $display("loss: %0d void trials, %0d of %0d required snapshots not in ERRORS", void_trials, missing, required);
    if (!require_all && (required == 0 || required == trials - void_trials)) begin
      complain("the trials do not cover both sides of one apb_clk cycle");
    end
  endtask

  initial begin
    #1;
    core_cycles(4);
    core_rst = 1'b0;
    repeat (4) @(negedge apb_clk);
    apb_rst = 1'b0;
    core_cycles(100);

    if (test == "cut") begin
      run_cut();
    end else if (test == "loss") begin
      run_loss();
    end else begin
      complain($sformatf("no test %s", test));
    end

    $display("%s at %0d ps: %0d copies, least load-to-copy gap %0d ps, %0d copies too close, %0d transfers lost",
             test, core_period, copies, least_gap, close_copies, lost_transfers);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", failures);
      $error("status transfer checks failed");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
