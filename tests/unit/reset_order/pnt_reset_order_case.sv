// One power-up of the register file and the reset synchronizers from a forced start state

package reset_order_pkg;

  int finished = 0;
  int failed_cases = 0;
  int printed[2] = '{0, 0};
  bit failed_states[int];
  bit settings_failed_states[int];
  bit settings_failed_apb_states[int];
  int cases_by_order[string];
  int failures_by_order[string];
  int release_edges[int];

  // kinds of failure, each with its own print limit
  localparam int SETTINGS = 0;
  localparam int RELEASE = 1;
  localparam int PRINT_LIMIT = 20;

  function automatic int period_ps(string name, real default_ns);
    real period_ns = default_ns;
    void'($value$plusargs({name, "=%f"}, period_ns));
    return int'(period_ns * 1000.0);
  endfunction

endpackage

module pnt_reset_order_case #(
  parameter int STATE = 0,
  parameter int PHASE = 0,
  parameter int RESET_EDGES = 3
) (
  input logic core_clk,
  input logic core_rst_n
);

  timeunit 1ps;
  timeprecision 1ps;

  import pnt_pkg::*;

  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] COMMIT = 12'h008;
  localparam logic [11:0] CORR_SHIFT = 12'h010;
  localparam logic [11:0] NOISE_N0 = 12'h014;
  localparam logic [11:0] MAG_FLOOR = 12'h018;
  localparam logic [11:0] Q_PHASE = 12'h01C;
  localparam logic [11:0] Q_STEP = 12'h020;

  // The automatic commit must land within LAND_CYCLES apb_clk cycles of the APB reset, which is
  // far more than it takes. The six settings are then read, and COMMIT last, at least 12 cycles
  // after the landing, so it must read 0 by then.
  localparam int LAND_CYCLES = 24;

  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        core_rst;
  logic        apb_rst;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [3:0]  lane_reset;
  logic [3:0]  wr_reset_req;
  logic [2:0]  cfg_shift;
  logic [31:0] cfg_n0;
  logic [31:0] cfg_floor;
  logic [31:0] cfg_q_phase;
  logic [31:0] cfg_q_step;
  logic [3:1]  cfg_rotate_enable;
  logic        cfg_ready;

  pnt_reset u_reset (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .core_rst     (core_rst),
    .apb_rst      (apb_rst),
    .lane_reset   (lane_reset),
    .wr_reset_ack (wr_reset_req),
    .wr_reset_req (wr_reset_req),
    .rd_clear     (),
    .flush        (),
    .lane_busy    (),
    .lane_timeout ()
  );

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

  // start state
  // Two digits per synchronizer, output stage first. The APB side takes bits 8 to 0 and the core
  // flops that the APB reset pin reaches take bits 11 to 9. Both APB reset synchronizers hold the
  // synchronized reset's complement, so 11 there means out of reset.
  localparam logic [1:0] APB_RESET_SYNC = 2'(STATE);
  localparam logic [1:0] BUSY_SYNC = 2'(STATE >> 2);
  localparam logic [1:0] CONFIG_REQUEST_SYNC = 2'(STATE >> 4);
  localparam logic [1:0] STATUS_REQUEST_SYNC = 2'(STATE >> 6);
  localparam logic COMMIT_REQUEST = 1'(STATE >> 8);
  localparam logic [1:0] APB_RESET_CORE_SYNC = 2'(STATE >> 9);
  localparam logic APB_RESET_WAIT = 1'(STATE >> 11);
  localparam int APB_SIDE_STATE = STATE % 512;

  initial begin
    force u_reset.u_apb_reset_sync.stage = APB_RESET_SYNC;
    force u_regs.u_busy_sync.stage = BUSY_SYNC;
    force u_regs.u_config_request_sync.stage = CONFIG_REQUEST_SYNC;
    force u_regs.u_status_request_sync.stage = STATUS_REQUEST_SYNC;
    force u_regs.commit_request = COMMIT_REQUEST;
`ifndef NO_APB_RESET_WAIT
    force u_reset.u_apb_reset_core_sync.stage = APB_RESET_CORE_SYNC;
    force u_reset.apb_reset_wait = APB_RESET_WAIT;
`endif
    #1;
    release u_reset.u_apb_reset_sync.stage;
    release u_regs.u_busy_sync.stage;
    release u_regs.u_config_request_sync.stage;
    release u_regs.u_status_request_sync.stage;
    release u_regs.commit_request;
`ifndef NO_APB_RESET_WAIT
    release u_reset.u_apb_reset_core_sync.stage;
    release u_reset.apb_reset_wait;
`endif
  end

  // apb_clk rises first at (PHASE + 1) quarters of its period, and the reset pin rises a quarter
  // period after the last edge that it is held for
  int  apb_period;
  int  first_edge;
  time apb_release = -1;

  initial begin
    apb_period = reset_order_pkg::period_ps("apb_period_ns", 8.0);
    first_edge = (PHASE + 1) * apb_period / 4;
    if (reset_order_pkg::cases_by_order.exists(order_name())) begin
      reset_order_pkg::cases_by_order[order_name()]++;
    end else begin
      reset_order_pkg::cases_by_order[order_name()] = 1;
    end
    fork
      begin
        #(first_edge);
        forever begin
          apb_clk = 1'b1;
          #(apb_period / 2);
          apb_clk = 1'b0;
          #(apb_period - apb_period / 2);
        end
      end
      begin
        #(first_edge + (RESET_EDGES - 1) * apb_period + apb_period / 4);
        apb_rst_n = 1'b1;
        apb_release = $time;
      end
    join_none
  end

  // failures
  int faults[2] = '{0, 0};

  function automatic string order_name();
    return $sformatf("apb_clk first edge at %0.2f ns, APB reset %0d edges", real'(first_edge) / 1000.0,
                     RESET_EDGES);
  endfunction

  function automatic string start_state_name();
    string name = $sformatf("APB reset sync %b, busy sync %b, config request sync %b, status request sync %b, commit request %b",
                            APB_RESET_SYNC, BUSY_SYNC, CONFIG_REQUEST_SYNC, STATUS_REQUEST_SYNC, COMMIT_REQUEST);
`ifndef NO_APB_RESET_WAIT
    name = {name, $sformatf(", APB reset core sync %b, APB reset wait %b", APB_RESET_CORE_SYNC, APB_RESET_WAIT)};
`endif
    return name;
  endfunction

  function automatic void fault(int kind, string message);
    faults[kind]++;
    if (faults[kind] > 1) return;
    if (kind == reset_order_pkg::SETTINGS) begin
      reset_order_pkg::settings_failed_states[STATE] = 1'b1;
      reset_order_pkg::settings_failed_apb_states[APB_SIDE_STATE] = 1'b1;
    end
    if (faults[0] + faults[1] == 1) begin
      reset_order_pkg::failed_cases++;
      reset_order_pkg::failed_states[STATE] = 1'b1;
      if (reset_order_pkg::failures_by_order.exists(order_name())) begin
        reset_order_pkg::failures_by_order[order_name()]++;
      end else begin
        reset_order_pkg::failures_by_order[order_name()] = 1;
      end
    end
    if (reset_order_pkg::printed[kind] < reset_order_pkg::PRINT_LIMIT) begin
      reset_order_pkg::printed[kind]++;
      $display("FAIL start state 0x%03h (%s), %s: %s", STATE, start_state_name(), order_name(), message);
    end
  endfunction

  // settings in the core
  localparam logic [130:0] RESET_SETTINGS = {3'd6, N0_RESET, FLOOR_RESET, Q_PHASE_RESET, Q_STEP_RESET, 3'b111};

  logic [130:0] settings;

  assign settings = {cfg_shift, cfg_n0, cfg_floor, cfg_q_phase, cfg_q_step, cfg_rotate_enable};

  // Once the synchronized core reset has ended, the core must run the reset values, which the
  // registers hold from their own reset on, and a commit may only land after the APB reset.
  bit core_reset_seen = 1'b0;
  bit core_running = 1'b0;
  bit apb_reset_seen = 1'b0;
  bit apb_running = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst === 1'b1) begin
      core_reset_seen = 1'b1;
    end else if (core_reset_seen && core_rst === 1'b0) begin
      core_running = 1'b1;
    end
    if (apb_rst === 1'b1) begin
      apb_reset_seen = 1'b1;
    end else if (apb_reset_seen && apb_rst === 1'b0) begin
      apb_running = 1'b1;
    end

    if (core_running && settings !== RESET_SETTINGS) begin
      fault(reset_order_pkg::SETTINGS, $sformatf("%0t ps, the core runs %0d %h %h %h %h %b, not the reset values",
                                                 $time, cfg_shift, cfg_n0, cfg_floor, cfg_q_phase, cfg_q_step,
                                                 cfg_rotate_enable));
    end
    if (core_running && !apb_running && cfg_ready !== 1'b0) begin
      fault(reset_order_pkg::SETTINGS, $sformatf("%0t ps, cfg_ready is %b before the APB reset has ended", $time, cfg_ready));
    end
  end

  // core_clk edges from the rise of apb_rst_n to the first one out of reset
  // With both resets overlapping, the core stays in reset up to and including the third core_clk
  // edge after apb_rst_n rises. An edge at the very time of the rise would make the count depend
  // on the order of events, so it fails the case.
  localparam int LAST_EDGE_IN_RESET = 3;
  localparam int EDGE_LIMIT = 16;

  time last_core_edge = -1;
  int  release_edges = 0;
  bit  release_counted = 1'b0;

  always @(posedge core_clk) begin
    last_core_edge = $time;
    if (apb_rst_n === 1'b1 && !release_counted) begin
      release_edges++;
      if ($time == apb_release) begin
        fault(reset_order_pkg::RELEASE, $sformatf("%0t ps, a core_clk edge meets the rise of apb_rst_n", $time));
      end
      if (core_rst === 1'b0) begin
        release_counted = 1'b1;
        if (reset_order_pkg::release_edges.exists(release_edges)) begin
          reset_order_pkg::release_edges[release_edges]++;
        end else begin
          reset_order_pkg::release_edges[release_edges] = 1;
        end
        if (release_edges != LAST_EDGE_IN_RESET + 1) begin
          fault(reset_order_pkg::RELEASE, $sformatf("the first core_clk edge out of reset is edge %0d after the rise of apb_rst_n, expected %0d",
                                                    release_edges, LAST_EDGE_IN_RESET + 1));
        end
      end else if (core_rst !== 1'b1 || release_edges == EDGE_LIMIT) begin
        release_counted = 1'b1;
        fault(reset_order_pkg::RELEASE, $sformatf("core_rst is %b at core_clk edge %0d after the rise of apb_rst_n",
                                                  core_rst, release_edges));
      end
    end
  end

  always @(posedge apb_rst_n) begin
    if ($time == last_core_edge) begin
      fault(reset_order_pkg::RELEASE, $sformatf("%0t ps, apb_rst_n rises at a core_clk edge", $time));
    end
  end

  // APB reads
  // Inputs change and outputs are sampled at the falling edge.
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waits = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waits < 16) begin
      waits++;
      @(negedge apb_clk);
    end
    data = apb_pready === 1'b1 ? apb_prdata : 'x;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic compare(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] in_core);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fault(reset_order_pkg::SETTINGS, $sformatf("0x%03h reads 0x%08h, expected its reset value 0x%08h", address, data, expected));
    end
    if (in_core !== data) begin
      fault(reset_order_pkg::SETTINGS, $sformatf("0x%03h reads 0x%08h, and the core runs 0x%08h", address, data, in_core));
    end
  endtask

  initial begin
    logic [31:0] data;
    static int cycles = 0;
    wait (apb_running);
    while (cfg_ready !== 1'b1 && cycles < LAND_CYCLES) begin
      cycles++;
      @(posedge apb_clk);
    end
    if (cfg_ready !== 1'b1) begin
      fault(reset_order_pkg::SETTINGS, $sformatf("no commit landed within %0d apb_clk cycles of the APB reset (cfg_ready %b)",
                                                 LAND_CYCLES, cfg_ready));
    end
    compare(CONTROL, 32'h0000_000E, {28'd0, cfg_rotate_enable, 1'b0});
    compare(CORR_SHIFT, 32'h0000_0006, {29'd0, cfg_shift});
    compare(NOISE_N0, N0_RESET, cfg_n0);
    compare(MAG_FLOOR, FLOOR_RESET, cfg_floor);
    compare(Q_PHASE, Q_PHASE_RESET, cfg_q_phase);
    compare(Q_STEP, Q_STEP_RESET, cfg_q_step);
    read_register(COMMIT, data);
    if (data !== 32'h0) begin
      fault(reset_order_pkg::SETTINGS, $sformatf("COMMIT reads 0x%08h after the settings, expected 0", data));
    end
    if (!release_counted) begin
      fault(reset_order_pkg::RELEASE, "the end of the core reset after apb_rst_n was never seen");
    end
    reset_order_pkg::finished++;
  end

endmodule
