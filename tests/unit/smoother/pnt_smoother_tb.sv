// Smoother unit testbench: schedule, lag phases and band phases against the model
`timescale 1ns / 1ps

module pnt_smoother_tb;
  import pnt_pkg::*;

  localparam int WORDS = 24;
  localparam int MAX_RECORDS = 1024;

  localparam int TAKEN = 0;
  localparam int ABORTED = 1;
  localparam int RESET = 3;

  // cycles after time 0
  localparam int VECTOR_AT[3] = '{8, 28, 48};
  localparam int ROTATE_AT[3] = '{76, 124, 172};
  localparam int LOAD_AT[3] = '{96, 144, 192};
  localparam int CHECK_AT = 200;
  localparam int READ_AT = pnt_pkg::LATENCY - pnt_pkg::ALIGN_LATENCY - pnt_pkg::BUFFER_LATENCY
    - pnt_pkg::ROTATOR_LATENCY - pnt_pkg::OUTPUT_LATENCY;
  localparam int OUTPUT_END = READ_AT + pnt_pkg::BUFFER_LATENCY + pnt_pkg::ROTATOR_LATENCY + pnt_pkg::OUTPUT_LATENCY
    + pnt_pkg::BINS - 1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;

  // smoother inputs
  logic                  in_valid = 1'b0;
  logic                  in_last = 1'b0;
  logic                  in_first = 1'b0;
  logic                  in_abort = 1'b0;
  logic                  locked = 1'b0;
  logic [5:0]            in_block = '0;
  logic [2:0]            xc_done = '0;
  logic [2:0][25:0]      xc_re = '0;
  logic [2:0][25:0]      xc_im = '0;
  logic [2:0][5:0]       xc_count = '0;
  logic [31:0]           cfg_n0 = '0;
  logic [31:0]           cfg_floor = '0;
  logic [31:0]           cfg_q_phase = '0;
  logic [31:0]           cfg_q_step = '0;

  // smoother outputs
  logic                  cordic_start;
  logic                  cordic_mode;
  logic [25:0]           cordic_re;
  logic [25:0]           cordic_im;
  logic [15:0]           cordic_angle;
  logic                  cordic_done;
  logic [15:0]           cordic_result_angle;
  logic [19:0]           cordic_mag;
  logic [4:0]            cordic_shift;
  logic [COEF_WIDTH-1:0] cordic_cos;
  logic [COEF_WIDTH-1:0] cordic_sin;
  logic [3:1]            coef_load;
  logic                  rd_start;
  logic [1:0]            rd_slot;
  logic [5:0]            rd_block;
  logic                  evt_t0;
  logic                  output_idle;
  logic [2:0][23:0]      st_phase;
  logic [2:0][15:0]      st_angle;
  logic [2:0][19:0]      st_mag;
  logic [2:0][4:0]       st_shift;
  logic [3:1][23:0]      st_theta;
  logic [2:0]            st_skipped;

  pnt_smoother dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_last             (in_last),
    .in_first            (in_first),
    .in_abort            (in_abort),
    .locked              (locked),
    .in_block            (in_block),
    .xc_done             (xc_done),
    .xc_re               (xc_re),
    .xc_im               (xc_im),
    .xc_count            (xc_count),
    .cordic_start        (cordic_start),
    .cordic_mode         (cordic_mode),
    .cordic_re           (cordic_re),
    .cordic_im           (cordic_im),
    .cordic_angle        (cordic_angle),
    .cordic_done         (cordic_done),
    .cordic_result_angle (cordic_result_angle),
    .cordic_mag          (cordic_mag),
    .cordic_shift        (cordic_shift),
    .cfg_n0              (cfg_n0),
    .cfg_floor           (cfg_floor),
    .cfg_q_phase         (cfg_q_phase),
    .cfg_q_step          (cfg_q_step),
    .coef_load           (coef_load),
    .rd_start            (rd_start),
    .rd_slot             (rd_slot),
    .rd_block            (rd_block),
    .evt_t0              (evt_t0),
    .output_idle         (output_idle),
    .st_phase            (st_phase),
    .st_angle            (st_angle),
    .st_mag              (st_mag),
    .st_shift            (st_shift),
    .st_theta            (st_theta),
    .st_skipped          (st_skipped)
  );

  pnt_cordic u_cordic (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (cordic_start),
    .mode      (cordic_mode),
    .vec_re    (cordic_re),
    .vec_im    (cordic_im),
    .rot_angle (cordic_angle),
    .done      (cordic_done),
    .angle     (cordic_result_angle),
    .mag       (cordic_mag),
    .shift     (cordic_shift),
    .cos_out   (cordic_cos),
    .sin_out   (cordic_sin)
  );

  bind pnt_clock_gate gate_probe u_probe (.*);

  // vectors
  logic [31:0] vectors[1 + MAX_RECORDS * WORDS];
  int          records;
  int          errors = 0;
  int          taken = 0;
  int          skips = 0;
  int          restarts = 0;
  int          outputs = 0;
  int          resets = 0;
  int          empty_strong = 0;
  int          after_reset = 0;
  int          first_cycle = 0;

  function automatic logic [31:0] word(int record, int index);
    return vectors[1 + record * WORDS + index];
  endfunction

  // expectations of the block in flight
  longint      cycle = 0;
  longint      zero_cycle = -100000;
  longint      busy_until = -1;
  logic [31:0] expect_words[WORDS];

  task automatic fail(string what);
    errors++;
    $display("BENCH FAIL cycle %0d (%0d after time 0): %s", cycle, cycle - zero_cycle, what);
  endtask

  // Filter state of each crossover may only move in the steps of its own update that write it
  // (step s of update k is cycle 28 + 48k + s after time 0), at a restart or in a reset. The
  // measurements move only at the end of their vectoring pass.
  localparam int UPDATE_AT = 28;
  localparam int UPDATE_CYCLES = 48;

  typedef struct packed {
    logic [23:0] phase;
    logic [23:0] phase_step;
    logic [23:0] lag;
    logic [31:0] p00;
    logic [31:0] p01;
    logic [31:0] p11;
    logic [23:0] theta;
    logic [41:0] measure;
  } crossover_t;

  function automatic crossover_t state_of(int k);
    crossover_t state;
    state.phase = dut.u_filter.phase[k];
    state.phase_step = dut.u_filter.phase_step[k];
    state.lag = st_phase[k];
    state.p00 = dut.u_filter.p00[k];
    state.p01 = dut.u_filter.p01[k];
    state.p11 = dut.u_filter.p11[k];
    state.theta = st_theta[k + 1];
    state.measure = {st_angle[k], st_mag[k], st_shift[k], st_skipped[k]};
    return state;
  endfunction

  function automatic bit written(longint since, int k, int first_step, int second_step = -1);
    return since == UPDATE_AT + UPDATE_CYCLES * k + first_step
        || second_step >= 0 && since == UPDATE_AT + UPDATE_CYCLES * k + second_step;
  endfunction

  // Temporaries of an update, the NOISE_N0 stages, the multiplier stages and the divider may only
  // move in their own steps of any update (step -1 being the cycle of the update's start), and the
  // output tags only at time 0.
  localparam int GROUPS = 21;
  localparam int MULTIPLIES = 9;

  localparam string GROUP_NAMES [GROUPS] = '{
    "lag covariance sum", "cross covariance sum", "covariance sum", "lag covariance", "innovation",
    "measurement variance", "innovation variance", "leading zeros of S", "normalized S", "K0", "K1", "K2",
    "NOISE_N0 register", "normalized NOISE_N0", "multiplier stage 0", "multiplier stage 1",
    "multiplier stage 2", "multiplier stage 3", "divider remainder and quotient", "divider divisor",
    "output tags"};

  localparam int MULTIPLY_STEPS [MULTIPLIES] = '{31, 32, 33, 36, 37, 38, 39, 40, 41};

  function automatic bit may_load(int group, longint since);
    int step;
    if (group == GROUPS - 1) return since == 0;
    for (int k = 0; k < 3; k++) begin
      step = int'(since) - UPDATE_AT - UPDATE_CYCLES * k;
      case (group)
        0: if (step == 0) return 1'b1;
        1: if (step == 1) return 1'b1;
        2: if (step == 2) return 1'b1;
        3: if (step == 4) return 1'b1;
        4: if (step == 6) return 1'b1;
        5: if (step == 14) return 1'b1;
        6: if (step == 15) return 1'b1;
        7: if (step == 16) return 1'b1;
        8: if (step == 17) return 1'b1;
        9: if (step == 35) return 1'b1;
        10: if (step == 36) return 1'b1;
        11: if (step == 37) return 1'b1;
        12: if (step == -1) return 1'b1;
        13: if (step == 0) return 1'b1;
        14, 15, 16, 17: begin
          foreach (MULTIPLY_STEPS[i]) begin
            if (step == MULTIPLY_STEPS[i] + group - 14) return 1'b1;
          end
        end
        18: if (step >= 1 && step <= 13 || step >= 18 && step <= 30) return 1'b1;
        19: if (step == 1 || step == 18) return 1'b1;
        default: begin
        end
      endcase
    end
    return 1'b0;
  endfunction

  function automatic logic [159:0] group_value(int group);
    case (group)
      0: return 160'(dut.u_filter.lag_sum);
      1: return 160'({dut.u_filter.cross_sum, dut.u_filter.skipping});
      2: return 160'({dut.u_filter.variance_sum, dut.u_filter.variance_exponent});
      3: return 160'(dut.u_filter.lag_covariance);
      4: return 160'(dut.u_filter.innovation);
      5: return 160'(dut.u_filter.measurement_variance);
      6: return 160'(dut.u_filter.total_variance);
      7: return 160'({dut.u_filter.total_shift, dut.u_filter.gain_shift});
      8: return 160'(dut.u_filter.total_normal);
      9: return 160'(dut.u_filter.gain_0);
      10: return 160'(dut.u_filter.gain_1);
      11: return 160'(dut.u_filter.gain_2);
      12: return 160'({dut.u_filter.n0_reg, dut.u_filter.n0_zero, dut.u_filter.n0_shift});
      13: return 160'(dut.u_filter.n0_normal);
      14: return 160'({dut.u_filter.u_multiplier.a_reg, dut.u_filter.u_multiplier.b_reg});
      15: return 160'(dut.u_filter.u_multiplier.partial);
      16: return 160'({dut.u_filter.u_multiplier.low_sum, dut.u_filter.u_multiplier.high_sum});
      17: return 160'(dut.u_filter.u_multiplier.product);
      18: return 160'({dut.u_filter.u_divider.remainder, dut.u_filter.u_divider.shifter});
      19: return 160'({dut.u_filter.u_divider.divisor_reg, dut.u_filter.u_divider.divisor_triple});
      default: return 160'({dut.output_due, dut.previous_block, dut.output_block});
    endcase
  endfunction

  logic [159:0] last_group [GROUPS];

  crossover_t last_state [3];
  logic [40:0] last_vectoring;
  logic       edge_clear = 1'b1;
  longint     edge_since = -1;
  logic       edge_reset_free = 1'b0;
  int         hold_errors = 0;

  task automatic hold_fail(string what);
    hold_errors++;
    if (hold_errors <= 10) fail(what);
  endtask

  // called once a cycle from check_cycle, for the edge that ended the cycle before
  task automatic check_hold();
    longint since;
    crossover_t state;
    since = edge_since;
    for (int k = 0; k < 3; k++) begin
      state = state_of(k);
      if (!edge_clear) begin
        if (state.phase !== last_state[k].phase && !written(since, k, 5, 40)) hold_fail($sformatf("p of crossover %0d moved", k));
        if (state.phase_step !== last_state[k].phase_step && !written(since, k, 41)) hold_fail($sformatf("w of crossover %0d moved", k));
        if (state.lag !== last_state[k].lag && !written(since, k, 5, 42)) hold_fail($sformatf("pl of crossover %0d moved", k));
        if (state.p00 !== last_state[k].p00 && !written(since, k, 3, 43)) hold_fail($sformatf("P00 of crossover %0d moved", k));
        if (state.p01 !== last_state[k].p01 && !written(since, k, 4, 44)) hold_fail($sformatf("P01 of crossover %0d moved", k));
        if (state.p11 !== last_state[k].p11 && !written(since, k, 4, 45)) hold_fail($sformatf("P11 of crossover %0d moved", k));
        if (state.theta !== last_state[k].theta && !written(since, k, 46)) hold_fail($sformatf("theta %0d moved", k + 1));
        if (state.measure !== last_state[k].measure && since != VECTOR_AT[k] + 20) hold_fail($sformatf("measurement %0d moved", k));
      end
      last_state[k] = state;
    end

    // The CORDIC's vectoring results move only in the last cycle of a pass the schedule started.
    if (!edge_clear && {cordic_result_angle, cordic_mag, cordic_shift} !== last_vectoring
        && since != VECTOR_AT[0] + 19 && since != VECTOR_AT[1] + 19 && since != VECTOR_AT[2] + 19) begin
      hold_fail($sformatf("CORDIC vectoring results moved %0d cycles after time 0", since));
    end
    last_vectoring = {cordic_result_angle, cordic_mag, cordic_shift};
    for (int g = 0; g < GROUPS; g++) begin
      if (!edge_clear && edge_reset_free && group_value(g) !== last_group[g] && !may_load(g, since)) begin
        hold_fail($sformatf("%s moved %0d cycles after time 0", GROUP_NAMES[g], since));
      end
      last_group[g] = group_value(g);
    end
    edge_reset_free = !rst && !scan_en;
    edge_since = cycle - zero_cycle;
    edge_clear = rst || scan_en || edge_since == 0 && in_first;
  endtask

  // One call per cycle: inputs are set after the falling edge, outputs checked once they settle.
  task automatic check_cycle();
    longint since = cycle - zero_cycle;
    logic   output_due = expect_words[0][5];
    logic   start_expected = 1'b0;
    logic   mode_expected = 1'b0;
    logic [3:1] load_expected = '0;
    logic   done_expected = 1'b0;

    for (int k = 0; k < 3; k++) begin
      if (since == VECTOR_AT[k]) begin
        start_expected = 1'b1;
        if (cordic_re != expect_words[1 + 2 * k][25:0] || cordic_im != expect_words[2 + 2 * k][25:0]) begin
          fail($sformatf("vectoring %0d input %h %h", k, cordic_re, cordic_im));
        end
      end
      if (since == ROTATE_AT[k]) begin
        start_expected = 1'b1;
        mode_expected = 1'b1;
        if (cordic_angle != expect_words[17 + k][23:8]) begin
          fail($sformatf("rotation %0d angle %h, expected %h", k + 1, cordic_angle, expect_words[17 + k][23:8]));
        end
      end
      if (since == LOAD_AT[k]) begin
        load_expected[k + 1] = 1'b1;
      end
      if (since == VECTOR_AT[k] + 20 || since == ROTATE_AT[k] + 20) begin
        done_expected = 1'b1;
      end
    end

    if (cordic_start !== start_expected || (start_expected && cordic_mode !== mode_expected)) begin
      fail($sformatf("cordic_start %b mode %b", cordic_start, cordic_mode));
    end
    if (coef_load !== load_expected) begin
      fail($sformatf("coef_load %b, expected %b", coef_load, load_expected));
    end
    if (cordic_done !== done_expected) begin
      fail($sformatf("CORDIC done %b, expected %b", cordic_done, done_expected));
    end

    if (since == CHECK_AT) begin
      for (int k = 0; k < 3; k++) begin
        if (st_phase[k] !== expect_words[14 + k][23:0]) begin
          fail($sformatf("lag phase %0d %h, expected %h", k, st_phase[k], expect_words[14 + k][23:0]));
        end
        if (st_theta[k + 1] !== expect_words[17 + k][23:0]) begin
          fail($sformatf("theta %0d %h, expected %h", k + 1, st_theta[k + 1], expect_words[17 + k][23:0]));
        end
      end
      if (st_skipped !== expect_words[20][2:0]) begin
        fail($sformatf("skipped %b, expected %b", st_skipped, expect_words[20][2:0]));
      end

      // a correlation of no bins is skipped, however strong
      for (int k = 0; k < 3; k++) begin
        if (expect_words[7 + k][5:0] == '0) begin
          if (st_skipped[k] !== 1'b1) begin
            fail($sformatf("crossover %0d measured with a bin count of 0 (mag %0d, shift %0d)", k, st_mag[k],
                           st_shift[k]));
          end
          if (st_mag[k][19:17] != '0
              && ((longint'(st_mag[k]) << 7) >> st_shift[k]) > longint'(cfg_floor == '0 ? 1 : cfg_floor)) begin
            empty_strong++;
          end
        end
      end
    end

    if (rd_start !== (since == READ_AT && output_due)) begin
      fail($sformatf("rd_start %b", rd_start));
    end
    if (rd_start && !expect_words[0][18] && (rd_block !== expect_words[0][17:12] || rd_slot !== expect_words[0][13:12])) begin
      fail($sformatf("rd_block %0d rd_slot %0d, expected %0d", rd_block, rd_slot, expect_words[0][17:12]));
    end

    if (evt_t0 !== (since == 0)) begin
      fail($sformatf("evt_t0 %b", evt_t0));
    end
    if (output_idle !== (cycle > busy_until)) begin
      fail($sformatf("output_idle %b", output_idle));
    end
    check_hold();
  endtask

  task automatic next_cycle();
    @(posedge clk);
    cycle++;
    @(negedge clk);
    in_valid = 1'b0;
    in_last = 1'b0;
    in_abort = 1'b0;
    xc_done = '0;
  endtask

  // every cycle after time 0: correlations not yet valid, then the block's
  task automatic settle_and_check();
    longint since;
    since = cycle - zero_cycle;
    if (since > 0 && since < 8) begin
      xc_re = {$urandom, $urandom};
      xc_im = {$urandom, $urandom};
      xc_count = {$urandom, $urandom};
    end else if (since == 8) begin
      xc_done = '1;
      for (int k = 0; k < 3; k++) begin
        xc_re[k] = expect_words[1 + 2 * k][25:0];
        xc_im[k] = expect_words[2 + 2 * k][25:0];
        xc_count[k] = expect_words[7 + k][5:0];
      end
    end
    #0.1;
    check_cycle();
  endtask

  task automatic idle_cycles(int count, logic lock, logic first);
    for (int i = 0; i < count; i++) begin
      next_cycle();
      locked = lock;
      in_first = first;
      in_valid = $urandom_range(0, 3) != 0;
      // a block end while unlocked must not count
      in_last = !lock && $urandom_range(0, 50) == 0;
      if (lock && !in_valid) begin
        in_last = $urandom_range(0, 20) == 0;
      end
      settle_and_check();
    end
  endtask

  // With now set, time 0 is the cycle in progress, which may be the first one out of reset.
  task automatic block_end(int record, bit now = 1'b0);
    logic [31:0] control = word(record, 0);
    logic [31:0] skipped = word(record, 20);

    if (!now) begin
      next_cycle();
    end
    locked = 1'b1;
    in_first = control[4];
    in_valid = 1'b1;
    in_last = 1'b1;
    in_block = control[11:6];
    #0.1;
    if (evt_t0 !== 1'b1) begin
      fail("no evt_t0 at time 0");
    end

    // the block before is still checked up to here
    zero_cycle = cycle;
    for (int i = 0; i < WORDS; i++) begin
      expect_words[i] = word(record, i);
    end
    check_cycle();
    if (busy_until < cycle + READ_AT) begin
      busy_until = cycle + READ_AT;
    end
    if (control[5]) begin
      busy_until = cycle + OUTPUT_END;
      outputs++;
    end
    taken++;
    restarts += int'(control[4]);
    for (int k = 0; k < 3; k++) begin
      skips += int'(skipped[k]);
    end

    // settings switch after time 0
    next_cycle();
    in_first = 1'b0;
    cfg_n0 = word(record, 10);
    cfg_floor = word(record, 11);
    cfg_q_phase = word(record, 12);
    cfg_q_step = word(record, 13);
    settle_and_check();
  endtask

  // A reset of a few cycles, in mid-schedule or between blocks. Every status output must then
  // show what it showed after the power-up reset.
  function automatic logic [269:0] status_now();
    return {st_phase, st_theta, st_angle, st_mag, st_shift, st_skipped};
  endfunction

  logic [269:0] reset_status;

  task automatic apply_reset(int cycles);
    next_cycle();
    locked = 1'b0;
    in_first = 1'b0;
    rst = 1'b1;
    settle_and_check();
    busy_until = cycle;
    zero_cycle = -100000;
    for (int i = 0; i < WORDS; i++) begin
      expect_words[i] = '0;
    end
    repeat (cycles) begin
      next_cycle();
      settle_and_check();
    end
    next_cycle();
    rst = 1'b0;
    settle_and_check();
    if (status_now() !== reset_status) begin
      fail($sformatf("status after a reset %h, after power-up %h", status_now(), reset_status));
    end
    resets++;
  endtask

  // Scan shift while idle: every gate passes the clock, and the measurements take the CORDIC's
  // results in every cycle. A reset ends it.
  int scan_errors = 0;

  task automatic test_scan();
    logic [40:0] results;
    next_cycle();
    scan_en = 1'b1;
    settle_and_check();
    for (int c = 0; c < 16; c++) begin
      results = {cordic_result_angle, cordic_mag, cordic_shift};
      next_cycle();
      settle_and_check();
      for (int k = 0; k < 3; k++) begin
        if ({st_angle[k], st_mag[k], st_shift[k]} !== results) begin
          scan_errors++;
          if (scan_errors <= 5) fail($sformatf("scan: measurement %0d did not take the CORDIC's results", k));
        end
      end
    end
    scan_en = 1'b0;
    if (gate_probe_pkg::scan_faults(49) != 0) begin
      scan_errors++;
      fail("scan: a clock gate did not pass the clock");
    end
    apply_reset(3);
    idle_cycles(100, 1'b0, 1'b0);
  endtask

  // Loads per block of each gate with three updates per block, as the smoother and CORDIC
  // descriptions give them. A gate held open passes about 512.
  localparam int ACTIVITY_GATES = 31;
  localparam string ACTIVITY_SUFFIX [ACTIVITY_GATES] = '{
    "u_phase_gate", "g_state[0].u_step_gate", "g_state[1].u_step_gate", "g_state[2].u_step_gate", "u_lag_gate",
    "u_p00_gate", "u_p01_gate", "u_p11_gate", "u_theta_gate", "u_lag_sum_gate", "u_cross_sum_gate",
    "u_variance_sum_gate", "u_lag_covariance_gate", "u_innovation_gate", "u_measurement_variance_gate",
    "u_total_variance_gate", "u_total_shift_gate", "u_total_normal_gate", "u_gain_0_gate", "u_gain_1_gate",
    "u_gain_2_gate", "u_n0_gate", "u_n0_normal_gate", "u_stage_gate", "u_divider.u_step_gate",
    "u_divisor_gate", "dut.u_block_gate", "u_cordic.u_measure_gate", "u_cordic.u_coefficient_gate",
    "u_cordic.u_vector_gate", "u_cordic.u_angle_gate"};
  localparam int ACTIVITY_LOADS [ACTIVITY_GATES] = '{
    6, 1, 1, 1, 6, 6, 6, 6, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 108, 78, 6, 1, 3, 3, 117, 114};

  task automatic check_activity();
    int limit;
    for (int g = 0; g < ACTIVITY_GATES; g++) begin
      limit = ACTIVITY_LOADS[g] * (taken + 2) + 6 * (restarts + 5 * (resets + 1));
      errors += gate_probe_pkg::edge_faults(ACTIVITY_SUFFIX[g], limit);
    end
    errors += gate_probe_pkg::edge_faults("g_measure[0].u_measure_gate", taken + 5 * (resets + 1));
  endtask

  initial begin
    string path;
    string test;
    int    watchdog_cycles;
    bit    enough;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/smoother/unit/vectors.hex";
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    $readmemh(path, vectors);
    records = vectors[0];
    if (records <= 0 || records > MAX_RECORDS) begin
      $display("BENCH FAIL no vectors in %s", path);
      $fatal(1);
    end
    for (int i = 0; i < WORDS; i++) begin
      expect_words[i] = '0;
    end

    // fault run: one expected lag phase is off by one LSB, which must be reported
    if ($test$plusargs("fault")) begin
      vectors[1 + 10 * WORDS + 14] ^= 32'd1;
    end

    // The sign-off's mutants have no RTL assertions, so mutant runs leave them out and only the
    // checks of this bench count.
    if ($test$plusargs("no_rtl_assertions")) begin
      $assertoff(0, dut, u_cordic);
    end

    // power-up reset, judged from its first edge on and in the first cycle out of it
    @(posedge clk);
    @(negedge clk);
    settle_and_check();
    for (int i = 0; i < 3; i++) begin
      next_cycle();
      rst = i < 2;
      settle_and_check();
    end
    reset_status = status_now();
    if ($isunknown(reset_status)) begin
      fail($sformatf("status unknown after the power-up reset: %h", reset_status));
    end

    idle_cycles(20, 1'b0, 1'b0);
    for (int record = 0; record < records; record++) begin
      logic [31:0] control;
      logic [31:0] next_control;
      int          length;
      control = word(record, 0);
      length = int'(control[31:20]);
      if (control[3:0] == TAKEN && control[19]) begin
        // time 0 comes length cycles after the first cycle out of the reset before
        after_reset++;
        first_cycle += int'(length == 0);
        if (length == 0) begin
          block_end(record, 1'b1);
        end else begin
          idle_cycles(length - 1, 1'b1, control[4]);
          block_end(record);
        end
      end else if (control[3:0] == TAKEN) begin
        // time 0 comes at least one block after the one before
        idle_cycles(510 + length, 1'b1, control[4]);
        block_end(record);
      end else if (control[3:0] == RESET) begin
        idle_cycles(length, 1'b1, 1'b0);
        apply_reset(3);
        next_control = record + 1 < records ? word(record + 1, 0) : '0;
        if (!(next_control[3:0] == TAKEN && next_control[19])) begin
          idle_cycles(50, 1'b0, 1'b0);
        end
      end else begin
        idle_cycles(length, 1'b1, 1'b0);
        next_cycle();
        locked = 1'b0;
        in_abort = control[3:0] == ABORTED;
        settle_and_check();
        idle_cycles(700, 1'b0, 1'b0);
      end
    end
    idle_cycles(800, 1'b0, 1'b0);
    check_activity();
    test_scan();

    $display("blocks %0d, restarts %0d, resets %0d, skipped measurements %0d, output blocks %0d", taken, restarts,
             resets, skips, outputs);
    $display("%0d state hold errors, %0d scan errors", hold_errors, scan_errors);
    $display("%0d strong correlations with a bin count of 0", empty_strong);
    $display("%0d blocks straight after a reset, %0d of them in its first cycle", after_reset, first_cycle);
    errors += gate_probe_pkg::stuck_faults();

    // the zero_count vectors are a short directed case
    if (test == "zero_count") begin
      enough = taken >= 12 && empty_strong >= 8;
    end else if (test == "reset_start") begin
      enough = after_reset >= 12 && first_cycle >= 4;
    end else begin
      enough = taken > 100 && skips > 10 && restarts > 2 && resets > 2 && empty_strong > 0;
    end
    if (errors == 0 && enough) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("smoother results differ from the model");
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
