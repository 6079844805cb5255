// Core side of the configuration commit
//
// A commit request from the APB side moves this side out of idle and raises commit_busy. While locked,
// the correlators take the held settings at the next sob, the smoother at the T0 of that block and the
// rotators when that block is read out for output (out_sob, which the top drives from the read start).
// While unlocked everything is taken at once, but only when no output is running. The APB side keeps
// the settings stable until commit_busy has fallen again.
//
// A core reset leaves this side in STALE with config_request high. A request that is high there was
// raised before the reset, with settings that may be older than the registers: it is acknowledged
// without taking the holding register, and config_request stays high, so that the APB side starts
// the automatic commit with the register contents once the acknowledge has fallen. A request that
// rises after STALE has been left is taken as usual. It carries every settings write that
// completed before the reset ended: such a request rose at most one crossing before the end, and a
// write completes only at an apb_clk edge, a whole cycle or more after the request rose.
module pnt_regs_commit
  import pnt_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // handshake with the APB side
  input  logic        commit_request,
  output logic        commit_busy,
  output logic        config_request,

  // held settings, stable while commit_request or commit_busy is high
  input  logic [2:0]  hold_shift,
  input  logic [31:0] hold_n0,
  input  logic [31:0] hold_floor,
  input  logic [31:0] hold_q_phase,
  input  logic [31:0] hold_q_step,
  input  logic [3:1]  hold_rotate_enable,

  // block events
  input  logic        in_sob_locked,
  input  logic        evt_t0,
  input  logic        out_sob,
  input  logic [5:0]  in_block,
  input  logic [5:0]  rd_block,
  input  logic        locked,
  input  logic        output_idle,

  // settings in use
  output logic [2:0]  cfg_shift,
  output logic [31:0] cfg_n0,
  output logic [31:0] cfg_floor,
  output logic [31:0] cfg_q_phase,
  output logic [31:0] cfg_q_step,
  output logic [3:1]  cfg_rotate_enable,
  output logic        cfg_ready
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_CORRELATORS,
    WAIT_SMOOTHER,
    WAIT_ROTATORS,
    FINISHED,
    STALE
  } state_t;

  state_t     state;
  logic       request;
  logic       locked_last;
  logic       idle_last;
  logic       t0_last;
  logic       at_once;
  logic       lock_lost;
  logic [5:0] block_tag;
  logic       take_correlators;
  logic       take_smoother;
  logic       load_smoother;
  logic       take_rotators;

  pnt_sync u_request_sync (
    .clk (clk),
    .d   (commit_request),
    .q   (request)
  );

  // Lock, output_idle and T0 are used one cycle late, which keeps the decisions short. A stale
  // at_once can only fall in a cycle in which nothing is correlated or output with the old
  // settings.
  always_ff @(posedge clk) begin
    if (rst) begin
      locked_last <= 1'b0;
      idle_last <= 1'b1;
      t0_last <= 1'b0;
    end else begin
      locked_last <= locked;
      idle_last <= output_idle;
      t0_last <= evt_t0;
    end
  end

  // consumer events
  assign at_once = ~locked_last & idle_last;

  assign take_correlators = (state == WAIT_CORRELATORS) & (at_once | in_sob_locked);

  assign take_smoother = ((state == WAIT_CORRELATORS) & at_once)
                       | ((state == WAIT_SMOOTHER) & (at_once | t0_last));

  // Once lock has been lost, the block that the rotators wait for may never be output, so they
  // also take the settings in any cycle without output.
  assign take_rotators = ((state == WAIT_CORRELATORS) & at_once)
                       | ((state == WAIT_SMOOTHER) & at_once)
                       | ((state == WAIT_ROTATORS)
                          & (idle_last & (lock_lost | ~locked_last)
                             | out_sob & (rd_block == block_tag)));

  // commit sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STALE;
      commit_busy <= 1'b0;
      config_request <= 1'b1;
      cfg_ready <= 1'b0;
      lock_lost <= 1'b0;
      block_tag <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= WAIT_CORRELATORS;
            commit_busy <= 1'b1;
            config_request <= 1'b0;
          end
        end
        WAIT_CORRELATORS: begin
          if (at_once) begin
            state <= FINISHED;
          end else if (in_sob_locked) begin
            state <= WAIT_SMOOTHER;
          end
        end
        WAIT_SMOOTHER: begin
          if (at_once) begin
            state <= FINISHED;
          end else if (t0_last) begin
            state <= WAIT_ROTATORS;
          end
        end
        WAIT_ROTATORS: begin
          if (take_rotators) begin
            state <= FINISHED;
          end
        end
        // a request raised before the reset: acknowledged, never taken
        STALE: begin
          commit_busy <= request;
          if (!request) begin
            state <= IDLE;
          end
        end
        // FINISHED
        default: begin
          cfg_ready <= 1'b1;
          if (!request) begin
            state <= IDLE;
            commit_busy <= 1'b0;
          end
        end
      endcase

      // The tag follows every locked sob until the smoother has taken the settings, so that a block
      // abandoned by a lock loss is replaced by the first block of the next lock.
      if (((state == WAIT_CORRELATORS) | (state == WAIT_SMOOTHER) & ~t0_last) & in_sob_locked) begin
        block_tag <= in_block;
      end

      if (state == IDLE) begin
        lock_lost <= ~locked;
      end else if (!locked) begin
        lock_lost <= 1'b1;
      end
    end
  end

  // settings in use
  // The smoother's 128 bits are loaded one cycle after they are taken, through a clock gate opened
  // from a register. The smoother reads them from T0 + 27 on.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_smoother <= 1'b0;
      cfg_shift <= 3'd6;
      cfg_rotate_enable <= 3'b111;
    end else begin
      load_smoother <= take_smoother;
      if (take_correlators) begin
        cfg_shift <= hold_shift;
      end
      if (take_rotators) begin
        cfg_rotate_enable <= hold_rotate_enable;
      end
    end
  end

  logic smoother_clk;

  pnt_clock_gate u_smoother_gate (
    .clk         (clk),
    .enable      (load_smoother || rst),
    .test_enable (scan_en),
    .gated_clk   (smoother_clk)
  );

  always_ff @(posedge smoother_clk) begin
    if (rst) begin
      cfg_n0 <= N0_RESET;
      cfg_floor <= FLOOR_RESET;
      cfg_q_phase <= Q_PHASE_RESET;
      cfg_q_step <= Q_STEP_RESET;
    end else begin
      cfg_n0 <= hold_n0;
      cfg_floor <= hold_floor;
      cfg_q_phase <= hold_q_phase;
      cfg_q_step <= hold_q_step;
    end
  end

endmodule
