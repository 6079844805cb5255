// Kalman filters of the three crossovers on one shared datapath.
// Each update is a fixed 48-step sequence of one adder, one multiplier and one divider that predicts
// the phase, step and lag phase of one crossover, forms the gains from R = N0 / |C| and corrects the
// state with the unwrapped innovation. The last step adds the new lag phase into the running band sum.
module pnt_smoother_filter (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             restart,
  input  logic             start,
  input  logic [1:0]       start_crossover,
  input  logic [2:0][15:0] angle,
  input  logic [2:0][19:0] mag,
  input  logic [2:0][4:0]  shift,
  input  logic [2:0]       skip,
  input  logic [31:0]      cfg_n0,
  input  logic [31:0]      cfg_q_phase,
  input  logic [31:0]      cfg_q_step,
  output logic [2:0][23:0] lag_phase,
  output logic [3:1][23:0] theta
);

  localparam logic [31:0] START_PHASE_VARIANCE = 32'h8000_0000;
  localparam logic [31:0] START_STEP_VARIANCE = 32'h0100_0000;
  localparam logic [31:0] VARIANCE_MAX = 32'hFFFF_FFFF;

  // update steps
  localparam logic [5:0] STEP_LAG_COVARIANCE = 6'd0;
  localparam logic [5:0] STEP_CROSS_COVARIANCE = 6'd1;
  localparam logic [5:0] STEP_COVARIANCE_SUM = 6'd2;
  localparam logic [5:0] STEP_PHASE_VARIANCE = 6'd3;
  localparam logic [5:0] STEP_STEP_VARIANCE = 6'd4;
  localparam logic [5:0] STEP_PHASE_PREDICT = 6'd5;
  localparam logic [5:0] STEP_INNOVATION = 6'd6;
  localparam logic [5:0] STEP_MEASUREMENT_VARIANCE = 6'd14;
  localparam logic [5:0] STEP_TOTAL_VARIANCE = 6'd15;
  localparam logic [5:0] STEP_TOTAL_SHIFT = 6'd16;
  localparam logic [5:0] STEP_NORMALIZE = 6'd17;
  localparam logic [5:0] STEP_RECIPROCAL = 6'd18;
  localparam logic [5:0] STEP_GAIN_0 = 6'd31;
  localparam logic [5:0] STEP_GAIN_1 = 6'd32;
  localparam logic [5:0] STEP_GAIN_2 = 6'd33;
  localparam logic [5:0] STEP_PHASE_PRODUCT = 6'd36;
  localparam logic [5:0] STEP_STEP_PRODUCT = 6'd37;
  localparam logic [5:0] STEP_LAG_PRODUCT = 6'd38;
  localparam logic [5:0] STEP_P00_PRODUCT = 6'd39;
  localparam logic [5:0] STEP_P01_PRODUCT = 6'd40;
  localparam logic [5:0] STEP_P11_PRODUCT = 6'd41;
  localparam logic [5:0] STEP_BAND_SUM = 6'd46;
  localparam logic [5:0] STEP_LAST = 6'd47;

  // the multiplier's result comes four steps after its operands
  localparam logic [5:0] PRODUCT_DELAY = 6'd4;
  localparam logic [5:0] STEP_PHASE_CORRECT = STEP_PHASE_PRODUCT + PRODUCT_DELAY;
  localparam logic [5:0] STEP_STEP_CORRECT = STEP_STEP_PRODUCT + PRODUCT_DELAY;
  localparam logic [5:0] STEP_LAG_CORRECT = STEP_LAG_PRODUCT + PRODUCT_DELAY;
  localparam logic [5:0] STEP_P00_CORRECT = STEP_P00_PRODUCT + PRODUCT_DELAY;
  localparam logic [5:0] STEP_P01_CORRECT = STEP_P01_PRODUCT + PRODUCT_DELAY;
  localparam logic [5:0] STEP_P11_CORRECT = STEP_P11_PRODUCT + PRODUCT_DELAY;

  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    leading_zeros = 5'd31;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        leading_zeros = 5'(31 - i);
      end
    end
  endfunction

  // sequence
  logic       busy;
  logic [5:0] step;
  logic [1:0] crossover;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
      crossover <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
      crossover <= start_crossover;
    end else if (busy) begin
      step <= step + 6'd1;
      if (step == STEP_LAST) begin
        busy <= 1'b0;
      end
    end
  end

  logic [47:0] at;

  always_comb begin
    at = '0;
    at[step] = busy;
  end

  // state of the three crossovers
  logic [2:0][23:0] phase;
  logic [2:0][23:0] phase_step;
  logic [2:0][31:0] p00;
  logic [2:0][31:0] p01;
  logic [2:0][31:0] p11;

  // state and measurement of the crossover being updated
  logic [23:0] phase_now;
  logic [23:0] step_now;
  logic [23:0] lag_now;
  logic [31:0] p00_now;
  logic [31:0] p01_now;
  logic [31:0] p11_now;
  logic [15:0] angle_now;
  logic [19:0] mag_now;
  logic [4:0]  shift_now;
  logic        skip_now;
  logic [23:0] band_before;

  always_comb begin
    case (crossover)
      2'd1: begin
        phase_now = phase[1];
        step_now = phase_step[1];
        lag_now = lag_phase[1];
        p00_now = p00[1];
        p01_now = p01[1];
        p11_now = p11[1];
        angle_now = angle[1];
        mag_now = mag[1];
        shift_now = shift[1];
        skip_now = skip[1];
        band_before = theta[1];
      end
      2'd2: begin
        phase_now = phase[2];
        step_now = phase_step[2];
        lag_now = lag_phase[2];
        p00_now = p00[2];
        p01_now = p01[2];
        p11_now = p11[2];
        angle_now = angle[2];
        mag_now = mag[2];
        shift_now = shift[2];
        skip_now = skip[2];
        band_before = theta[2];
      end
      default: begin
        phase_now = phase[0];
        step_now = phase_step[0];
        lag_now = lag_phase[0];
        p00_now = p00[0];
        p01_now = p01[0];
        p11_now = p11[0];
        angle_now = angle[0];
        mag_now = mag[0];
        shift_now = shift[0];
        skip_now = skip[0];
        band_before = '0;
      end
    endcase
  end

  // temporaries of one update
  logic signed [35:0] lag_sum;
  logic signed [35:0] cross_sum;
  logic signed [35:0] variance_sum;
  logic signed [32:0] lag_covariance;
  logic [23:0]        innovation;
  logic [31:0]        n0_normal;
  logic [4:0]         n0_shift;
  logic               n0_zero;
  logic               skipping;
  logic [5:0]         gain_shift;
  logic signed [6:0]  variance_exponent;
  logic [31:0]        measurement_variance;
  logic [31:0]        total_variance;
  logic [31:0]        total_normal;
  logic [4:0]         total_shift;
  logic signed [24:0] gain_0;
  logic signed [24:0] gain_1;
  logic signed [24:0] gain_2;

  // N0 is normalized in two registered steps at the start of every update, ahead of step 1, the
  // first that uses it. The setting only changes between T0 and the first update of a block.
  logic [31:0] n0_reg;
  logic        n0_clk;
  logic        n0_normal_clk;

  pnt_clock_gate u_n0_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (n0_clk)
  );

  always_ff @(posedge n0_clk) begin
    n0_reg <= cfg_n0;
    n0_zero <= cfg_n0 == '0;
    n0_shift <= leading_zeros(cfg_n0);
  end

  pnt_clock_gate u_n0_normal_gate (
    .clk         (clk),
    .enable      (at[STEP_LAG_COVARIANCE]),
    .test_enable (scan_en),
    .gated_clk   (n0_normal_clk)
  );

  always_ff @(posedge n0_normal_clk) begin
    n0_normal <= n0_reg << n0_shift;
  end

  // divider
  logic        divider_start;
  logic [31:0] divider_remainder;
  logic [23:0] divider_low;
  logic [31:0] divider_divisor;
  logic        divider_busy;
  logic [23:0] quotient;

  always_comb begin
    if (at[STEP_RECIPROCAL]) begin
      divider_start = !skipping;
      divider_remainder = 32'h7FFF_FFFF;
      divider_low = 24'hFF_FFFF;
      divider_divisor = total_normal;
    end else begin
      divider_start = at[STEP_CROSS_COVARIANCE] && !skip_now;
      divider_remainder = {15'd0, n0_normal[31:15]};
      divider_low = {n0_normal[14:0], 9'd0};
      divider_divisor = {12'd0, mag_now};
    end
  end

  pnt_smoother_divider u_divider (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (divider_start),
    .remainder_start (divider_remainder),
    .dividend_low    (divider_low),
    .divisor         (divider_divisor),
    .busy            (divider_busy),
    .quotient        (quotient)
  );

  // R from the quotient and the two shifts
  logic [55:0]       variance_wide;
  logic [31:0]       variance_scaled;

  assign variance_wide = 56'(quotient) << variance_exponent[4:0];

  always_comb begin
    if (n0_zero) begin
      variance_scaled = '0;
    end else if (!variance_exponent[6]) begin
      variance_scaled = (|variance_wide[55:32]) ? VARIANCE_MAX : variance_wide[31:0];
    end else begin
      variance_scaled = 32'(quotient >> (-variance_exponent));
    end
  end

  // multiplier
  logic               multiply;
  logic signed [24:0] multiplicand;
  logic signed [32:0] multiplier;
  logic signed [57:0] product;

  assign multiply = at[STEP_GAIN_0] || at[STEP_GAIN_1] || at[STEP_GAIN_2] || at[STEP_PHASE_PRODUCT]
                    || at[STEP_STEP_PRODUCT] || at[STEP_LAG_PRODUCT] || at[STEP_P00_PRODUCT]
                    || at[STEP_P01_PRODUCT] || at[STEP_P11_PRODUCT];

  always_comb begin
    multiplicand = '0;
    multiplier = '0;
    case (1'b1)
      at[STEP_GAIN_0]: begin
        multiplicand = {1'b0, quotient};
        multiplier = {1'b0, p00_now};
      end
      at[STEP_GAIN_1]: begin
        multiplicand = {1'b0, quotient};
        multiplier = 33'(signed'(p01_now));
      end
      at[STEP_GAIN_2]: begin
        multiplicand = {1'b0, quotient};
        multiplier = lag_covariance;
      end
      at[STEP_PHASE_PRODUCT]: begin
        multiplicand = gain_0;
        multiplier = 33'(signed'(innovation));
      end
      at[STEP_STEP_PRODUCT]: begin
        multiplicand = gain_1;
        multiplier = 33'(signed'(innovation));
      end
      at[STEP_LAG_PRODUCT]: begin
        multiplicand = gain_2;
        multiplier = 33'(signed'(innovation));
      end
      at[STEP_P00_PRODUCT]: begin
        multiplicand = gain_0;
        multiplier = {1'b0, p00_now};
      end
      at[STEP_P01_PRODUCT]: begin
        multiplicand = gain_0;
        multiplier = 33'(signed'(p01_now));
      end
      at[STEP_P11_PRODUCT]: begin
        multiplicand = gain_1;
        multiplier = 33'(signed'(p01_now));
      end
      default: begin
      end
    endcase
  end

  pnt_smoother_multiplier u_multiplier (
    .clk     (clk),
    .scan_en (scan_en),
    .valid   (multiply),
    .a       (multiplicand),
    .b       (multiplier),
    .product (product)
  );

  // gain from a product of covariance and reciprocal
  logic signed [57:0] gain_wide;
  logic signed [24:0] gain_new;

  assign gain_wide = product >>> gain_shift;

  always_comb begin
    if (gain_wide > 58'sd16777215) begin
      gain_new = 25'sh0FF_FFFF;
    end else if (gain_wide < -58'sd16777216) begin
      gain_new = 25'sh100_0000;
    end else begin
      gain_new = gain_wide[24:0];
    end
  end

  // Products are rounded half up at 2**-23 by the adder's carry in. A correction that is
  // subtracted takes the complement, and the carry then becomes the inverted rounding bit.
  logic signed [35:0] correction;
  logic               correction_round;

  assign correction = 36'(product >>> 23);
  assign correction_round = product[22];

  // adder
  logic signed [35:0] add_a;
  logic signed [35:0] add_b;
  logic               carry;
  logic signed [35:0] sum;

  always_comb begin
    add_a = '0;
    add_b = '0;
    carry = 1'b0;
    case (1'b1)
      at[STEP_LAG_COVARIANCE]: begin
        add_a = 36'(p00_now);
        add_b = 36'(signed'(p01_now));
      end
      at[STEP_CROSS_COVARIANCE]: begin
        add_a = 36'(signed'(p01_now));
        add_b = 36'(p11_now);
      end
      at[STEP_COVARIANCE_SUM]: begin
        add_a = lag_sum;
        add_b = cross_sum;
      end
      at[STEP_PHASE_VARIANCE]: begin
        add_a = variance_sum;
        add_b = 36'(cfg_q_phase);
      end
      at[STEP_STEP_VARIANCE]: begin
        add_a = 36'(p11_now);
        add_b = 36'(cfg_q_step);
      end
      at[STEP_PHASE_PREDICT]: begin
        add_a = 36'(phase_now);
        add_b = 36'(step_now);
      end
      at[STEP_INNOVATION]: begin
        add_a = 36'({angle_now, 8'd0});
        add_b = ~36'(phase_now);
        carry = 1'b1;
      end
      at[STEP_TOTAL_VARIANCE]: begin
        add_a = 36'(p00_now);
        add_b = 36'(measurement_variance);
      end
      at[STEP_PHASE_CORRECT]: begin
        add_a = 36'(phase_now);
        add_b = correction;
        carry = correction_round;
      end
      at[STEP_STEP_CORRECT]: begin
        add_a = 36'(step_now);
        add_b = correction;
        carry = correction_round;
      end
      at[STEP_LAG_CORRECT]: begin
        add_a = 36'(lag_now);
        add_b = correction;
        carry = correction_round;
      end
      at[STEP_P00_CORRECT]: begin
        add_a = 36'(p00_now);
        add_b = ~correction;
        carry = !correction_round;
      end
      at[STEP_P01_CORRECT]: begin
        add_a = 36'(signed'(p01_now));
        add_b = ~correction;
        carry = !correction_round;
      end
      at[STEP_P11_CORRECT]: begin
        add_a = 36'(p11_now);
        add_b = ~correction;
        carry = !correction_round;
      end
      at[STEP_BAND_SUM]: begin
        add_a = 36'(band_before);
        add_b = 36'(lag_now);
      end
      default: begin
      end
    endcase
  end

  assign sum = add_a + add_b + 36'(carry);

  // clamps of the sum
  logic [31:0] sum_unsigned;
  logic [31:0] sum_signed;
  logic [31:0] sum_total;
  logic [32:0] lag_clamped;
  logic [31:0] cross_clamped;

  assign sum_unsigned = sum[35] ? '0 : (|sum[34:32]) ? VARIANCE_MAX : sum[31:0];
  assign sum_signed = (sum > 36'sh0_7FFF_FFFF) ? 32'h7FFF_FFFF : (sum < -36'sh0_8000_0000) ? 32'h8000_0000 : sum[31:0];
  assign sum_total = (sum_unsigned == '0) ? 32'd1 : sum_unsigned;
  assign cross_clamped = (cross_sum > 36'sh0_7FFF_FFFF) ? 32'h7FFF_FFFF : (cross_sum < -36'sh0_8000_0000) ? 32'h8000_0000 : cross_sum[31:0];
  assign lag_clamped = (lag_sum > 36'sh0_FFFF_FFFF) ? 33'h0_FFFF_FFFF : (lag_sum < -36'sh1_0000_0000) ? 33'h1_0000_0000 : lag_sum[32:0];

  // temporaries, each clocked only in the step that writes it
  logic lag_sum_clk;
  logic cross_sum_clk;
  logic variance_sum_clk;
  logic lag_covariance_clk;
  logic innovation_clk;
  logic measurement_variance_clk;
  logic total_variance_clk;
  logic total_shift_clk;
  logic total_normal_clk;
  logic gain_0_clk;
  logic gain_1_clk;
  logic gain_2_clk;

  pnt_clock_gate u_lag_sum_gate (
    .clk         (clk),
    .enable      (at[STEP_LAG_COVARIANCE]),
    .test_enable (scan_en),
    .gated_clk   (lag_sum_clk)
  );

  always_ff @(posedge lag_sum_clk) begin
    lag_sum <= sum;
  end

  pnt_clock_gate u_cross_sum_gate (
    .clk         (clk),
    .enable      (at[STEP_CROSS_COVARIANCE]),
    .test_enable (scan_en),
    .gated_clk   (cross_sum_clk)
  );

  always_ff @(posedge cross_sum_clk) begin
    cross_sum <= sum;
    skipping <= skip_now;
  end

  pnt_clock_gate u_variance_sum_gate (
    .clk         (clk),
    .enable      (at[STEP_COVARIANCE_SUM]),
    .test_enable (scan_en),
    .gated_clk   (variance_sum_clk)
  );

  always_ff @(posedge variance_sum_clk) begin
    variance_sum <= sum;
    variance_exponent <= 7'(shift_now) + 7'sd2 - 7'(n0_shift);
  end

  pnt_clock_gate u_lag_covariance_gate (
    .clk         (clk),
    .enable      (at[STEP_STEP_VARIANCE]),
    .test_enable (scan_en),
    .gated_clk   (lag_covariance_clk)
  );

  always_ff @(posedge lag_covariance_clk) begin
    lag_covariance <= signed'(lag_clamped);
  end

  pnt_clock_gate u_innovation_gate (
    .clk         (clk),
    .enable      (at[STEP_INNOVATION]),
    .test_enable (scan_en),
    .gated_clk   (innovation_clk)
  );

  always_ff @(posedge innovation_clk) begin
    innovation <= sum[23:0];
  end

  pnt_clock_gate u_measurement_variance_gate (
    .clk         (clk),
    .enable      (at[STEP_MEASUREMENT_VARIANCE]),
    .test_enable (scan_en),
    .gated_clk   (measurement_variance_clk)
  );

  always_ff @(posedge measurement_variance_clk) begin
    measurement_variance <= variance_scaled;
  end

  pnt_clock_gate u_total_variance_gate (
    .clk         (clk),
    .enable      (at[STEP_TOTAL_VARIANCE]),
    .test_enable (scan_en),
    .gated_clk   (total_variance_clk)
  );

  always_ff @(posedge total_variance_clk) begin
    total_variance <= sum_total;
  end

  pnt_clock_gate u_total_shift_gate (
    .clk         (clk),
    .enable      (at[STEP_TOTAL_SHIFT]),
    .test_enable (scan_en),
    .gated_clk   (total_shift_clk)
  );

  always_ff @(posedge total_shift_clk) begin
    total_shift <= leading_zeros(total_variance);
    gain_shift <= 6'd32 - 6'(leading_zeros(total_variance));
  end

  pnt_clock_gate u_total_normal_gate (
    .clk         (clk),
    .enable      (at[STEP_NORMALIZE]),
    .test_enable (scan_en),
    .gated_clk   (total_normal_clk)
  );

  always_ff @(posedge total_normal_clk) begin
    total_normal <= total_variance << total_shift;
  end

  // a skipped measurement leaves the gains at zero, so the update only predicts
  pnt_clock_gate u_gain_0_gate (
    .clk         (clk),
    .enable      (at[STEP_GAIN_0 + PRODUCT_DELAY]),
    .test_enable (scan_en),
    .gated_clk   (gain_0_clk)
  );

  always_ff @(posedge gain_0_clk) begin
    gain_0 <= skipping ? '0 : gain_new;
  end

  pnt_clock_gate u_gain_1_gate (
    .clk         (clk),
    .enable      (at[STEP_GAIN_1 + PRODUCT_DELAY]),
    .test_enable (scan_en),
    .gated_clk   (gain_1_clk)
  );

  always_ff @(posedge gain_1_clk) begin
    gain_1 <= skipping ? '0 : gain_new;
  end

  pnt_clock_gate u_gain_2_gate (
    .clk         (clk),
    .enable      (at[STEP_GAIN_2 + PRODUCT_DELAY]),
    .test_enable (scan_en),
    .gated_clk   (gain_2_clk)
  );

  always_ff @(posedge gain_2_clk) begin
    gain_2 <= skipping ? '0 : gain_new;
  end

  // state of each crossover, one clock gate per variable, opened in the steps that write it
  // and by a reset or restart
  logic [2:0] chosen;
  logic       clear;

  assign chosen = {crossover == 2'd2, crossover == 2'd1, crossover == 2'd0};
  assign clear = rst || restart;

  for (genvar k = 0; k < 3; k++) begin : g_state
    logic phase_clk;
    logic step_clk;
    logic lag_clk;
    logic p00_clk;
    logic p01_clk;
    logic p11_clk;
    logic theta_clk;

    pnt_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (clear || chosen[k] && (at[STEP_PHASE_PREDICT] || at[STEP_PHASE_CORRECT])),
      .test_enable (scan_en),
      .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      if (clear) begin
        phase[k] <= '0;
      end else begin
        phase[k] <= sum[23:0];
      end
    end

    pnt_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (clear || chosen[k] && at[STEP_STEP_CORRECT]),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
      if (clear) begin
        phase_step[k] <= '0;
      end else begin
        phase_step[k] <= sum[23:0];
      end
    end

    pnt_clock_gate u_lag_gate (
      .clk         (clk),
      .enable      (clear || chosen[k] && (at[STEP_PHASE_PREDICT] || at[STEP_LAG_CORRECT])),
      .test_enable (scan_en),
      .gated_clk   (lag_clk)
    );

    always_ff @(posedge lag_clk) begin
      if (clear) begin
        lag_phase[k] <= '0;
      end else if (at[STEP_PHASE_PREDICT]) begin
        lag_phase[k] <= phase_now;
      end else begin
        lag_phase[k] <= sum[23:0];
      end
    end

    pnt_clock_gate u_p00_gate (
      .clk         (clk),
      .enable      (clear || chosen[k] && (at[STEP_PHASE_VARIANCE] || at[STEP_P00_CORRECT])),
      .test_enable (scan_en),
      .gated_clk   (p00_clk)
    );

    always_ff @(posedge p00_clk) begin
      if (clear) begin
        p00[k] <= START_PHASE_VARIANCE;
      end else begin
        p00[k] <= sum_unsigned;
      end
    end

    pnt_clock_gate u_p01_gate (
      .clk         (clk),
      .enable      (clear || chosen[k] && (at[STEP_STEP_VARIANCE] || at[STEP_P01_CORRECT])),
      .test_enable (scan_en),
      .gated_clk   (p01_clk)
    );

    always_ff @(posedge p01_clk) begin
      if (clear) begin
        p01[k] <= '0;
      end else if (at[STEP_STEP_VARIANCE]) begin
        p01[k] <= cross_clamped;
      end else begin
        p01[k] <= sum_signed;
      end
    end

    pnt_clock_gate u_p11_gate (
      .clk         (clk),
      .enable      (clear || chosen[k] && (at[STEP_STEP_VARIANCE] || at[STEP_P11_CORRECT])),
      .test_enable (scan_en),
      .gated_clk   (p11_clk)
    );

    always_ff @(posedge p11_clk) begin
      if (clear) begin
        p11[k] <= START_STEP_VARIANCE;
      end else begin
        p11[k] <= sum_unsigned;
      end
    end

    // the band sums are cleared by a reset alone
    pnt_clock_gate u_theta_gate (
      .clk         (clk),
      .enable      (rst || chosen[k] && at[STEP_BAND_SUM]),
      .test_enable (scan_en),
      .gated_clk   (theta_clk)
    );

    always_ff @(posedge theta_clk) begin
      if (rst) begin
        theta[k + 1] <= '0;
      end else begin
        theta[k + 1] <= sum[23:0];
      end
    end
  end

  // The three updates share this datapath, so an update may only start in the last step of the one before.
  always_ff @(posedge clk) begin
    if (!rst && start) begin
      assert (!busy || step == STEP_LAST)
        else $error("smoother update started while the datapath is busy");
    end
    if (!rst && divider_start) begin
      assert (!divider_busy)
        else $error("smoother divider started while busy");
    end
  end

endmodule
