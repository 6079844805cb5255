// APB register file with the configuration commit and the status transfer
//
// Outside its reset the APB side answers every access without wait states. Read data and the
// error response are registered in the setup phase, and writes take effect at the end of the
// access phase. A commit copies the settings into a holding register that stays stable until the
// core side has switched every consumer, and status snapshots from the core are copied in by a
// four-phase handshake.
module pnt_regs
  import pnt_pkg::*;
(
  input  logic             apb_clk,
  input  logic             apb_rst,
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             scan_en,

  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             apb_irq,

  output logic [3:0]       lane_reset,

  output logic [2:0]       cfg_shift,
  output logic [31:0]      cfg_n0,
  output logic [31:0]      cfg_floor,
  output logic [31:0]      cfg_q_phase,
  output logic [31:0]      cfg_q_step,
  output logic [3:1]       cfg_rotate_enable,
  output logic             cfg_ready,
  input  logic             in_sob_locked,
  input  logic             evt_t0,
  input  logic             out_sob,
  input  logic [5:0]       in_block,
  input  logic [5:0]       rd_block,
  input  logic             locked,
  input  logic             output_idle,

  input  logic [3:0]       lane_busy,
  input  logic [3:0]       err_sob_misplaced,
  input  logic [3:0]       err_sob_missing,
  input  logic [3:0]       err_overflow,
  input  logic [3:0]       err_starved,
  input  logic [3:0]       lane_timeout,
  input  logic [2:0][23:0] st_phase,
  input  logic [2:0][15:0] st_angle,
  input  logic [2:0][19:0] st_mag,
  input  logic [2:0][4:0]  st_shift,
  input  logic [2:0][5:0]  st_count,
  input  logic [2:0][24:0] st_pa,
  input  logic [2:0][24:0] st_pb,
  input  logic [3:1][23:0] st_theta,
  input  logic [2:0]       st_skipped
);

  localparam logic [31:0] ID_VALUE = 32'h504E_5401;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_COMMIT = 10'h002;
  localparam logic [9:0] WORD_LANE_RESET = 10'h003;
  localparam logic [9:0] WORD_CORR_SHIFT = 10'h004;
  localparam logic [9:0] WORD_NOISE_N0 = 10'h005;
  localparam logic [9:0] WORD_MAG_FLOOR = 10'h006;
  localparam logic [9:0] WORD_Q_PHASE = 10'h007;
  localparam logic [9:0] WORD_Q_STEP = 10'h008;
  localparam logic [9:0] WORD_STATUS = 10'h00C;
  localparam logic [9:0] WORD_ERRORS = 10'h00D;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h00E;

  // settings
  logic [3:1]  rotate_enable;
  logic [2:0]  corr_shift;
  logic [31:0] noise_n0;
  logic [31:0] mag_floor;
  logic [31:0] q_phase;
  logic [31:0] q_step;
  logic [20:0] error_flags;
  logic [20:0] irq_enable;

  // commit, APB side
  logic        commit_request;
  logic        commit_busy;
  logic        commit_pending;
  logic        commit_shown;
  logic        config_request;
  logic        commit_start;
  logic [2:0]  hold_shift;
  logic [31:0] hold_n0;
  logic [31:0] hold_floor;
  logic [31:0] hold_q_phase;
  logic [31:0] hold_q_step;
  logic [3:1]  hold_rotate_enable;

  // status, APB side
  logic             status_request;
  logic             status_acknowledge;
  logic             status_copy;
  logic             snap_locked;
  logic [3:0]       snap_lane_busy;
  logic [20:0]      snap_errors;
  logic [2:0][23:0] snap_phase;
  logic [2:0][15:0] snap_angle;
  logic [2:0][19:0] snap_mag;
  logic [2:0][4:0]  snap_shift;
  logic [2:0][5:0]  snap_count;
  logic [2:0][15:0] snap_pa;
  logic [2:0][15:0] snap_pb;
  logic [3:1][23:0] snap_theta;
  logic [2:0]       snap_skipped;
  logic             status_locked;
  logic [3:0]       status_lane_busy;
  logic [2:0][23:0] status_phase;
  logic [2:0][15:0] status_angle;
  logic [2:0][19:0] status_mag;
  logic [2:0][4:0]  status_shift;
  logic [2:0][5:0]  status_count;
  logic [2:0][15:0] status_pa;
  logic [2:0][15:0] status_pb;
  logic [3:1][23:0] status_theta;
  logic [2:0]       status_skipped;

  // port
  logic        ready;
  logic        response_error;
  logic [9:0]  word;
  logic        mapped;
  logic [31:0] read_value;
  logic        transfer;
  logic        write;

  assign word = apb_paddr[11:2];
  assign transfer = apb_psel & apb_penable & apb_pready;
  assign write = transfer & apb_pwrite & ~response_error;

  // read decode
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_CONTROL:    read_value[3:1] = rotate_enable;
      WORD_COMMIT:     read_value[0] = commit_shown;
      WORD_LANE_RESET: read_value[3:0] = lane_reset;
      WORD_CORR_SHIFT: read_value[2:0] = corr_shift;
      WORD_NOISE_N0:   read_value = noise_n0;
      WORD_MAG_FLOOR:  read_value = mag_floor;
      WORD_Q_PHASE:    read_value = q_phase;
      WORD_Q_STEP:     read_value = q_step;
      WORD_STATUS:     read_value[8:0] = {commit_shown, status_lane_busy, 3'b000, status_locked};
      WORD_ERRORS:     read_value[20:0] = error_flags;
      WORD_IRQ_ENABLE: read_value[20:0] = irq_enable;
      10'h010:         read_value[23:0] = status_phase[0];
      10'h011:         read_value = {status_skipped[0], 10'b0, status_shift[0], status_angle[0]};
      10'h012:         read_value = {2'b00, status_count[0], 4'b0000, status_mag[0]};
      10'h013:         read_value = {status_pb[0], status_pa[0]};
      10'h014:         read_value[23:0] = status_phase[1];
      10'h015:         read_value = {status_skipped[1], 10'b0, status_shift[1], status_angle[1]};
      10'h016:         read_value = {2'b00, status_count[1], 4'b0000, status_mag[1]};
      10'h017:         read_value = {status_pb[1], status_pa[1]};
      10'h018:         read_value[23:0] = status_phase[2];
      10'h019:         read_value = {status_skipped[2], 10'b0, status_shift[2], status_angle[2]};
      10'h01A:         read_value = {2'b00, status_count[2], 4'b0000, status_mag[2]};
      10'h01B:         read_value = {status_pb[2], status_pa[2]};
      10'h021:         read_value[23:0] = status_theta[1];
      10'h022:         read_value[23:0] = status_theta[2];
      10'h023:         read_value[23:0] = status_theta[3];
      default:         mapped = 1'b0;
    endcase

    if (apb_paddr[1:0] != 2'b00) begin
      mapped = 1'b0;
      read_value = '0;
    end
  end

  // APB response
  // Read data and the error response are taken in the setup phase, so the access phase is driven
  // from registers. The reset gates pready directly, because an access that ends in the first
  // cycle of the reset would otherwise complete and be lost. In the cycle after the reset, ready
  // is still low while the read data of a waiting access is taken.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      ready <= 1'b0;
      response_error <= 1'b0;
      apb_prdata <= '0;
    end else begin
      ready <= 1'b1;
      if (apb_psel) begin
        response_error <= ~mapped
                        | apb_pwrite & (word == WORD_COMMIT) & apb_pwdata[0] & commit_pending;
        apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      end
    end
  end

  assign apb_pready = ready & ~apb_rst;
  assign apb_pslverr = response_error;

  // register writes
  logic write_control;
  logic write_commit;
  logic write_lane_reset;
  logic write_shift;
  logic write_n0;
  logic write_floor;
  logic write_q_phase;
  logic write_q_step;
  logic write_errors;
  logic write_irq_enable;

  assign write_control = write & (word == WORD_CONTROL);
  assign write_commit = write & (word == WORD_COMMIT) & apb_pwdata[0];
  assign write_lane_reset = write & (word == WORD_LANE_RESET);
  assign write_shift = write & (word == WORD_CORR_SHIFT);
  assign write_n0 = write & (word == WORD_NOISE_N0);
  assign write_floor = write & (word == WORD_MAG_FLOOR);
  assign write_q_phase = write & (word == WORD_Q_PHASE);
  assign write_q_step = write & (word == WORD_Q_STEP);
  assign write_errors = write & (word == WORD_ERRORS);
  assign write_irq_enable = write & (word == WORD_IRQ_ENABLE);

  // settings with this cycle's write, which a commit starting in the same cycle carries
  logic [3:1]  rotate_enable_next;
  logic [2:0]  corr_shift_next;
  logic [31:0] noise_n0_next;
  logic [31:0] mag_floor_next;
  logic [31:0] q_phase_next;
  logic [31:0] q_step_next;

  assign rotate_enable_next = write_control ? apb_pwdata[3:1] : rotate_enable;
  assign corr_shift_next = write_shift ? apb_pwdata[2:0] : corr_shift;
  assign noise_n0_next = write_n0 ? apb_pwdata : noise_n0;
  assign mag_floor_next = write_floor ? apb_pwdata : mag_floor;
  assign q_phase_next = write_q_phase ? apb_pwdata : q_phase;
  assign q_step_next = write_q_step ? apb_pwdata : q_step;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      rotate_enable <= 3'b111;
      lane_reset <= '0;
      corr_shift <= 3'd6;
      noise_n0 <= N0_RESET;
      mag_floor <= FLOOR_RESET;
      q_phase <= Q_PHASE_RESET;
      q_step <= Q_STEP_RESET;
      irq_enable <= '0;
    end else begin
      rotate_enable <= rotate_enable_next;
      corr_shift <= corr_shift_next;
      noise_n0 <= noise_n0_next;
      mag_floor <= mag_floor_next;
      q_phase <= q_phase_next;
      q_step <= q_step_next;
      if (write_lane_reset) begin
        lane_reset <= apb_pwdata[3:0];
      end
      if (write_irq_enable) begin
        irq_enable <= apb_pwdata[20:0];
      end
    end
  end

  // sticky errors, a new error wins over a clear in the same cycle
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      error_flags <= '0;
      apb_irq <= 1'b0;
    end else begin
      error_flags <= error_flags & ~({21{write_errors}} & apb_pwdata[20:0])
                   | {21{status_copy}} & snap_errors;
      apb_irq <= |(error_flags & irq_enable);
    end
  end

  // commit request
  logic busy_seen;
  logic config_request_seen;

  pnt_sync u_busy_sync (
    .clk (apb_clk),
    .d   (commit_busy),
    .q   (busy_seen)
  );

  pnt_sync u_config_request_sync (
    .clk (apb_clk),
    .d   (config_request),
    .q   (config_request_seen)
  );

  assign commit_pending = commit_request | busy_seen;

  // A request of the core reads as pending, so that the cycle in which the automatic commit
  // starts, and any gap between the core dropping a stale commit and that start, read 1. The
  // error response of a COMMIT write keeps to commit_pending.
  assign commit_shown = commit_pending | config_request_seen;
  assign commit_start = ~apb_rst & ~commit_pending & (write_commit | config_request_seen);

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      commit_request <= 1'b0;
    end else if (commit_start) begin
      commit_request <= 1'b1;
    end else if (busy_seen) begin
      commit_request <= 1'b0;
    end
  end

  // The holding register has no reset. An APB reset must not move it while the core side may
  // still be switching a consumer from it, and it is written before any commit reads it.
  always_ff @(posedge apb_clk) begin
    if (commit_start) begin
      hold_shift <= corr_shift_next;
      hold_n0 <= noise_n0_next;
      hold_floor <= mag_floor_next;
      hold_q_phase <= q_phase_next;
      hold_q_step <= q_step_next;
      hold_rotate_enable <= rotate_enable_next;
    end
  end

  pnt_regs_commit u_commit (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .commit_request     (commit_request),
    .commit_busy        (commit_busy),
    .config_request     (config_request),
    .hold_shift         (hold_shift),
    .hold_n0            (hold_n0),
    .hold_floor         (hold_floor),
    .hold_q_phase       (hold_q_phase),
    .hold_q_step        (hold_q_step),
    .hold_rotate_enable (hold_rotate_enable),
    .in_sob_locked      (in_sob_locked),
    .evt_t0             (evt_t0),
    .out_sob            (out_sob),
    .in_block           (in_block),
    .rd_block           (rd_block),
    .locked             (locked),
    .output_idle        (output_idle),
    .cfg_shift          (cfg_shift),
    .cfg_n0             (cfg_n0),
    .cfg_floor          (cfg_floor),
    .cfg_q_phase        (cfg_q_phase),
    .cfg_q_step         (cfg_q_step),
    .cfg_rotate_enable  (cfg_rotate_enable),
    .cfg_ready          (cfg_ready)
  );

  // status copy
  logic request_seen;

  pnt_sync u_status_request_sync (
    .clk (apb_clk),
    .d   (status_request),
    .q   (request_seen)
  );

  assign status_copy = ~apb_rst & request_seen & ~status_acknowledge;

  // The acknowledge is held, not cleared, by the APB reset, and may only follow a falling request
  // then. Were it forced low, the core could take it as the end of the transfer and move the
  // snapshot while this side still sees the old request and copies it.
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      status_acknowledge <= status_acknowledge & request_seen;
    end else begin
      status_acknowledge <= request_seen;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      status_locked <= 1'b0;
      status_lane_busy <= '0;
      status_phase <= '0;
      status_angle <= '0;
      status_mag <= '0;
      status_shift <= '0;
      status_count <= '0;
      status_pa <= '0;
      status_pb <= '0;
      status_theta <= '0;
      status_skipped <= '0;
    end else if (status_copy) begin
      status_locked <= snap_locked;
      status_lane_busy <= snap_lane_busy;
      status_phase <= snap_phase;
      status_angle <= snap_angle;
      status_mag <= snap_mag;
      status_shift <= snap_shift;
      status_count <= snap_count;
      status_pa <= snap_pa;
      status_pb <= snap_pb;
      status_theta <= snap_theta;
      status_skipped <= snap_skipped;
    end
  end

  pnt_regs_status u_status (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .locked             (locked),
    .lane_busy          (lane_busy),
    .errors             ({lane_timeout, err_starved, err_overflow, err_sob_missing, err_sob_misplaced}),
    .st_phase           (st_phase),
    .st_angle           (st_angle),
    .st_mag             (st_mag),
    .st_shift           (st_shift),
    .st_count           (st_count),
    .st_pa              (st_pa),
    .st_pb              (st_pb),
    .st_theta           (st_theta),
    .st_skipped         (st_skipped),
    .snap_locked        (snap_locked),
    .snap_lane_busy     (snap_lane_busy),
    .snap_errors        (snap_errors),
    .snap_phase         (snap_phase),
    .snap_angle         (snap_angle),
    .snap_mag           (snap_mag),
    .snap_shift         (snap_shift),
    .snap_count         (snap_count),
    .snap_pa            (snap_pa),
    .snap_pb            (snap_pb),
    .snap_theta         (snap_theta),
    .snap_skipped       (snap_skipped)
  );

endmodule
