// Reads of COMMIT and STATUS bit 8 in every apb_clk cycle around the automatic commit of a core reset
module pnt_commit_read_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import pnt_pkg::*;

  localparam logic [11:0] COMMIT = 12'h008;
  localparam logic [11:0] CORR_SHIFT = 12'h010;
  localparam logic [11:0] STATUS = 12'h030;

  // The core reset pin falls in each core cycle from FIRST_OFFSET to LAST_OFFSET around the edge
  // at which the COMMIT write lands, held for each of the four lengths in turn.
  localparam int FIRST_OFFSET = -40;
  localparam int LAST_OFFSET = 47;
  localparam int RESET_LENGTHS[4] = '{3, 9, 15, 21};

  // a commit after a core reset must land within this many apb_clk cycles of the pin's release,
  // and the next step starts once COMMIT has read 0 for SETTLE_CYCLES after it
  localparam int LAND_LIMIT = 40;
  localparam int SETTLE_CYCLES = 16;

  // Software may poll COMMIT from this many apb_clk cycles after the fall of core_rst_n, and it
  // reads 1 until the commit after the reset has landed.
  localparam int POLL_CYCLES = 3;

  // Four register files run the same stimulus and differ only in their reads. Readers 0 and 1 read
  // COMMIT, 2 and 3 read STATUS, and the even reader of each pair has its setup phases end on even
  // apb_clk edges, so that the pair reads the register as it stood at every edge.
  localparam int READERS = 4;

  logic apb_clk = 1'b0;
  logic core_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_rst;
  logic apb_rst;
  logic [3:0] wr_reset_req;
  logic [3:0] lane_reset [READERS];

  int core_period = 941;
  int apb_period = 8000;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) core_period = int'(period_ns * 1000.0);
    if ($value$plusargs("apb_period_ns=%f", period_ns)) apb_period = int'(period_ns * 1000.0);
    fork
      forever begin
        #(core_period / 2);
        core_clk = 1'b1;
        #(core_period - core_period / 2);
        core_clk = 1'b0;
      end
      forever begin
        #(apb_period / 2);
        apb_clk = 1'b1;
        #(apb_period - apb_period / 2);
        apb_clk = 1'b0;
      end
    join_none
  end

  pnt_reset u_reset (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .core_rst     (core_rst),
    .apb_rst      (apb_rst),
    .lane_reset   (lane_reset[0]),
    .wr_reset_ack (wr_reset_req),
    .wr_reset_req (wr_reset_req),
    .rd_clear     (),
    .flush        (),
    .lane_busy    (),
    .lane_timeout ()
  );

  // apb_clk edges, counted from 1
  int      apb_edge = 0;
  longint  edge_time[int];

  always @(posedge apb_clk) begin
    apb_edge++;
    edge_time[apb_edge] = $time;
  end

  // the one write that all readers make together, with its setup phase ending at write_edge
  int          write_edge = -100;
  logic [11:0] write_address;
  logic [31:0] write_data;
  bit          reading = 1'b0;

  int failures = 0;
  int stalls = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 40) $display("FAIL %0t ps: %s", $time, message);
  endtask

  // reads of both registers by the edge that ended their setup phase
  logic commit_read[int];
  logic status_read[int];

  for (genvar reader = 0; reader < READERS; reader++) begin : g_reader
    localparam logic [11:0] ADDRESS = reader < 2 ? COMMIT : STATUS;
    localparam int FIELD = reader < 2 ? 0 : 8;
    localparam int PARITY = reader % 2;

    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        apb_irq;
    logic [2:0]  cfg_shift;
    logic [31:0] cfg_n0;
    logic [31:0] cfg_floor;
    logic [31:0] cfg_q_phase;
    logic [31:0] cfg_q_step;
    logic [3:1]  cfg_rotate_enable;
    logic        cfg_ready;

    pnt_regs u_regs (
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
      .lane_reset        (lane_reset[reader]),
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
      .in_block          (6'd0),
      .rd_block          (6'd0),
      .locked            (1'b0),
      .output_idle       (1'b1),
      .lane_busy         (4'h0),
      .err_sob_misplaced (4'h0),
      .err_sob_missing   (4'h0),
      .err_overflow      (4'h0),
      .err_starved       (4'h0),
      .lane_timeout      (4'h0),
      .st_phase          ('0),
      .st_angle          ('0),
      .st_mag            ('0),
      .st_shift          ('0),
      .st_count          ('0),
      .st_pa             ('0),
      .st_pb             ('0),
      .st_theta          ('0),
      .st_skipped        ('0)
    );

    // APB master
    // Inputs change and pready and the read data are sampled at the falling edge. A read whose
    // setup phase ends at edge s holds the bus through edge s + 1, so the reader starts one every
    // other edge and leaves the two edges of the write free.
    typedef enum {FREE, SETUP, ACCESS, DONE} phase_t;

    phase_t phase = FREE;
    int     setup_edge;
    bit     writing;
    logic   write_error;

    always @(negedge apb_clk) begin
      int next_edge;
      next_edge = apb_edge + 1;

      if (phase == SETUP) begin
        apb_penable = 1'b1;
        phase = ACCESS;
      end else if (phase == ACCESS) begin
        stalls++;
      end
      if (phase == ACCESS && apb_pready === 1'b1) begin
        if (writing) begin
          write_error = apb_pslverr;
        end else if (reader < 2) begin
          commit_read[setup_edge] = apb_prdata[FIELD];
        end else begin
          status_read[setup_edge] = apb_prdata[FIELD];
        end
        phase = DONE;
      end else if (phase == DONE) begin
        phase = FREE;
      end

      if (phase == FREE) begin
        if (next_edge == write_edge) begin
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = 1'b1;
          apb_paddr = write_address;
          apb_pwdata = write_data;
          writing = 1'b1;
          setup_edge = next_edge;
          phase = SETUP;
        end else if (reading && next_edge % 2 == PARITY && (next_edge <= write_edge - 2 || next_edge >= write_edge + 2)) begin
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = 1'b0;
          apb_paddr = ADDRESS;
          apb_pwdata = '0;
          writing = 1'b0;
          setup_edge = next_edge;
          phase = SETUP;
        end else begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
      end
    end
  end

  // The readers must stay in step, since each stands in for the others at the edges it reads.
  always @(negedge core_clk) begin
    if ({g_reader[1].cfg_ready, g_reader[2].cfg_ready, g_reader[3].cfg_ready} !== {3{g_reader[0].cfg_ready}}
        || {g_reader[1].cfg_shift, g_reader[2].cfg_shift, g_reader[3].cfg_shift} !== {3{g_reader[0].cfg_shift}}) begin
      fail("the readers are out of step");
      $display("BENCH FAIL %0d", failures);
      $finish;
    end
  end

  // Window of each automatic commit
  // It opens at the first edge whose cycle has the core's request seen on the APB side, after the
  // synchronized core reset, and closes at the first edge after cfg_ready has risen (the commit
  // that the core takes after a reset has landed).
  logic   request_seen;
  int     episode = 0;
  bit     window_open = 1'b0;
  bit     landed = 1'b0;
  int     window_episode[int];
  longint landed_time[int];

  assign request_seen = g_reader[0].u_regs.u_config_request_sync.q;

  always @(negedge core_clk) begin
    if (core_rst === 1'b1) begin
      if (window_open || landed || episode == 0) episode++;
      window_open = 1'b0;
      landed = 1'b0;
    end else if (episode > 0 && !landed && g_reader[0].cfg_ready === 1'b1) begin
      landed = 1'b1;
      landed_time[episode] = $time;
    end
  end

  always @(negedge apb_clk) begin
    if (episode > 0 && !landed && request_seen === 1'b1) window_open = 1'b1;
    if (window_open) window_episode[apb_edge + 1] = episode;
  end

  function automatic bit window_at(int edge_number);
    int number;
    if (!window_episode.exists(edge_number)) return 1'b0;
    number = window_episode[edge_number];
    return !(landed_time.exists(number) && landed_time[number] < edge_time[edge_number]);
  endfunction

  longint fall_time;

  function automatic bit poll_at(int edge_number);
    if (edge_time[edge_number] < fall_time + POLL_CYCLES * apb_period) return 1'b0;
    return !(landed_time.exists(episode) && landed_time[episode] <= edge_time[edge_number]);
  endfunction

  // Every read with its setup phase ending inside the window, or in the time of polling, must
  // return 1.
  int windows = 0;
  int window_edges = 0;
  int commit_sampled = 0;
  int status_sampled = 0;
  int commit_zeros = 0;
  int status_zeros = 0;
  int dips = 0;
  int late_rises = 0;
  int poll_zeros = 0;
  int first_edges_missed = 0;
  int unreadable = 0;

  // Around a write the bus cannot carry a read whose setup phase ends one edge before the write's,
  // at the write's or at the end of its access phase.
  bit write_busy[int];

  int windowless = 0;

  task automatic check_window(string what, int from_edge, int to_edge, bit need_window);
    string commit_trace;
    string status_trace;
    int first_window = -1;
    int last_window = -1;
    int first_poll = -1;
    bit failed = 1'b0;
    bit window_zero = 1'b0;

    for (int edge_number = from_edge; edge_number <= to_edge; edge_number++) begin
      if (window_at(edge_number)) begin
        if (first_window < 0) first_window = edge_number;
        last_window = edge_number;
      end
      if (first_poll < 0 && poll_at(edge_number)) first_poll = edge_number;
    end
    // A COMMIT write that reaches the core before the APB side has seen the request takes the
    // place of the automatic commit, and then no window opens.
    if (first_window < 0) begin
      if (need_window) fail($sformatf("%s: the APB side never saw the core's request after the reset", what));
      else windowless++;
    end else begin
      windows++;
      if (!commit_read.exists(first_window) || !status_read.exists(first_window)) first_edges_missed++;
    end

    for (int edge_number = from_edge; edge_number <= to_edge; edge_number++) begin
      bit in_window_now;
      bit required;
      in_window_now = window_at(edge_number);
      required = in_window_now || poll_at(edge_number);
      commit_trace = {commit_trace, edge_number == first_poll ? "|" : "", edge_number == first_window ? "[" : "",
                      commit_read.exists(edge_number) ? $sformatf("%b", commit_read[edge_number]) : ".",
                      edge_number == last_window ? "]" : ""};
      status_trace = {status_trace, edge_number == first_poll ? "|" : "", edge_number == first_window ? "[" : "",
                      status_read.exists(edge_number) ? $sformatf("%b", status_read[edge_number]) : ".",
                      edge_number == last_window ? "]" : ""};
      if (!required) continue;
      if (in_window_now) window_edges++;
      if (!commit_read.exists(edge_number) || !status_read.exists(edge_number)) begin
        if (write_busy.exists(edge_number)) unreadable++;
        else fail($sformatf("%s: edge %0d is in the window or the time of polling and was not read", what,
                            edge_number));
      end
      if (commit_read.exists(edge_number)) begin
        commit_sampled++;
        if (commit_read[edge_number] !== 1'b1) begin
          commit_zeros++;
          failed = 1'b1;
          if (in_window_now) window_zero = 1'b1;
        end
      end
      if (status_read.exists(edge_number)) begin
        status_sampled++;
        if (status_read[edge_number] !== 1'b1) begin
          status_zeros++;
          failed = 1'b1;
          if (in_window_now) window_zero = 1'b1;
        end
      end
    end

    if (failed) begin
      bit one_seen = 1'b0;
      bit dip = 1'b0;
      string kind;
      for (int edge_number = first_window; first_window >= 0 && edge_number <= last_window; edge_number++) begin
        logic value;
        value = commit_read.exists(edge_number) ? commit_read[edge_number]
              : status_read.exists(edge_number) ? status_read[edge_number] : 1'b1;
        if (value === 1'b1) one_seen = 1'b1;
        else if (one_seen) dip = 1'b1;
      end
      if (dip) begin
        dips++;
        kind = "a 1-0-1 dip in the window";
      end else if (window_zero) begin
        late_rises++;
        kind = "0 after the request was seen";
      end else begin
        poll_zeros++;
        kind = $sformatf("0 from %0d apb_clk cycles after the pin fell", POLL_CYCLES);
      end
      fail($sformatf("%s: %s, before the commit landed, edges %0d to %0d; COMMIT %s, STATUS bit 8 %s (window in brackets, polling from |, . no read)",
                     what, kind, from_edge, to_edge, commit_trace, status_trace));
    end
  endtask

  // stimulus
  task automatic wait_edges(int count);
    repeat (count) @(negedge apb_clk);
  endtask

  // A write by every reader, its setup phase ending four edges on. It lands at write_edge + 1.
  task automatic schedule_write(input logic [11:0] address, input logic [31:0] data, output longint landing_time);
    @(negedge apb_clk);
    write_address = address;
    write_data = data;
    write_edge = apb_edge + 4;
    for (int edge_number = write_edge - 1; edge_number <= write_edge + 1; edge_number++) write_busy[edge_number] = 1'b1;
    landing_time = $time + apb_period / 2 + 4 * apb_period;
  endtask

  task automatic finish_write(output logic error);
    wait (apb_edge == write_edge + 1);
    @(negedge apb_clk);
    error = g_reader[0].write_error;
  endtask

  // Waits until the commit after the reset has landed and COMMIT has read 0 for the settle time,
  // then checks the reads from from_edge on.
  task automatic settle(string what, int from_edge, longint release_time, bit need_window);
    int quiet;
    while (!landed && $time < release_time + LAND_LIMIT * apb_period) @(negedge apb_clk);
    if (!landed) begin
      fail($sformatf("%s: no commit landed within %0d apb_clk cycles of the reset", what, LAND_LIMIT));
    end
    quiet = 0;
    while (quiet < SETTLE_CYCLES && $time < release_time + 2 * LAND_LIMIT * apb_period) begin
      @(negedge apb_clk);
      if (commit_read.exists(apb_edge - 1) && commit_read[apb_edge - 1] === 1'b0) quiet++;
      else if (commit_read.exists(apb_edge - 1)) quiet = 0;
    end
    if (quiet < SETTLE_CYCLES) begin
      fail($sformatf("%s: COMMIT did not read 0 for good after the reset", what));
    end
    check_window(what, from_edge, apb_edge - 2, need_window);
  endtask

  task automatic core_reset_at(longint fall_target, int length, output longint release_time);
    do begin
      @(posedge core_clk);
    end while ($time < fall_target);
    core_rst_n <= 1'b0;
    fall_time = $time;
    repeat (length) @(posedge core_clk);
    core_rst_n <= 1'b1;
    release_time = $time;
  endtask

  initial begin
    int step;
    int from_edge;
    longint release_time;
    longint landing_time;
    logic error;
    logic [31:0] shift;
    static int errors = 0;

    #(20 * apb_period);
    apb_rst_n = 1'b1;
    #(4 * apb_period);
    core_rst_n = 1'b1;
    wait (g_reader[0].cfg_ready === 1'b1);
    wait_edges(SETTLE_CYCLES);
    reading = 1'b1;
    wait_edges(4);

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      step = offset - FIRST_OFFSET;

      // no commit pending
      from_edge = apb_edge;
      core_reset_at($time + (step % 7) * core_period, RESET_LENGTHS[(step + 2) % 4], release_time);
      settle($sformatf("core reset %0d, no commit pending", step), from_edge, release_time, 1'b1);

      // a settings write and COMMIT, and the core reset against them
      shift = 32'(step % 7);
      schedule_write(CORR_SHIFT, shift, landing_time);
      finish_write(error);
      from_edge = apb_edge;
      schedule_write(COMMIT, 32'h1, landing_time);
      fork
        begin
          finish_write(error);
          if (error === 1'b1) errors++;
        end
        core_reset_at(landing_time + offset * core_period, RESET_LENGTHS[step % 4], release_time);
      join
      settle($sformatf("core reset %0d, pin %0d core cycles from the COMMIT write, %0d long", step, offset,
                       RESET_LENGTHS[step % 4]), from_edge, release_time, 1'b0);
      if (g_reader[0].cfg_shift !== shift[2:0]) begin
        fail($sformatf("core reset %0d: the core runs shift %0d, and CORR_SHIFT holds %0d", step,
                       g_reader[0].cfg_shift, shift));
      end
    end

    $display("core_clk period %0d ps, apb_clk period %0d ps", core_period, apb_period);
    $display("%0d windows from the request seen to the commit landed, %0d edges in them", windows, window_edges);
    $display("edges read: COMMIT %0d, STATUS %0d; %0d edges held by a write; first edge of a window unread in %0d windows",
             commit_sampled, status_sampled, unreadable, first_edges_missed);
    $display("core resets whose COMMIT write took the place of the automatic commit before the request was seen: %0d",
             windowless);
    $display("reads of 0 in a window or while polling: COMMIT %0d, STATUS bit 8 %0d; windows with a 1-0-1 dip %0d, with 0 from the start %0d; resets with 0 only in the time of polling %0d",
             commit_zeros, status_zeros, dips, late_rises, poll_zeros);
    $display("COMMIT writes with pslverr: %0d of %0d; wait states %0d", errors, LAST_OFFSET - FIRST_OFFSET + 1, stalls);
    if (windows == 0) fail("no window was checked");
    if (stalls != 0) fail("a read or write had a wait state, so the readers' edges are not known");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d", failures);
    $finish;
  end

  initial begin
    #(100_000_000);
    fail("watchdog expired");
    $display("BENCH FAIL %0d", failures);
    $finish;
  end

endmodule
