// Iterative CORDIC shared by the three crossovers (vectoring) and the three
// rotated bands (rotation). A pass normalizes or loads its input, runs 18
// micro-rotations on one pair of 24-bit adders, one per cycle, and rounds into
// the output registers in the last one, so done follows start by 20 cycles.
// Vectoring results and rotation results are held apart, each until the next
// pass of its own mode.
module pnt_cordic
  import pnt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic                  mode,
  input  logic [25:0]           vec_re,
  input  logic [25:0]           vec_im,
  input  logic [15:0]           rot_angle,
  output logic                  done,
  output logic [15:0]           angle,
  output logic [19:0]           mag,
  output logic [4:0]            shift,
  output logic [COEF_WIDTH-1:0] cos_out,
  output logic [COEF_WIDTH-1:0] sin_out
);

  localparam int LAST_ITERATION = 17;
  localparam int COEF_SHIFT = 23 - COEF_WIDTH;
  localparam logic signed [23:0] ROTATION_START = 24'sd1273502;
  localparam logic signed [23:0] COEF_ROUND = 24'sd1 <<< (COEF_SHIFT - 1);
  localparam logic signed [23:0] MAG_ROUND = 24'sd4;

  // pass control
  logic       loading;
  logic       running;
  logic       rotation;
  logic [4:0] iteration;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      running <= 1'b0;
      rotation <= 1'b0;
      iteration <= '0;
    end else if (start) begin
      loading <= 1'b1;
      running <= 1'b0;
      rotation <= mode;
      iteration <= '0;
    end else if (loading) begin
      loading <= 1'b0;
      running <= 1'b1;
    end else if (running) begin
      if (iteration == 5'(LAST_ITERATION)) begin
        running <= 1'b0;
      end
      iteration <= iteration + 5'd1;
    end
  end

  // leading-zero count in the start cycle
  logic [25:0] magnitude_re;
  logic [25:0] magnitude_im;
  logic [25:0] magnitude_or;
  logic [4:0]  leading_zeros;

  assign magnitude_re = vec_re[25] ? -vec_re : vec_re;
  assign magnitude_im = vec_im[25] ? -vec_im : vec_im;
  assign magnitude_or = magnitude_re | magnitude_im;

  always_comb begin
    leading_zeros = 5'd0;
    if (magnitude_or[25:24] == 2'b00) begin
      for (int b = 0; b < 24; b++) begin
        if (magnitude_or[b]) begin
          leading_zeros = 5'(24 - b);
        end
      end
    end
  end

  logic [4:0] held_shift;

  always_ff @(posedge clk) begin
    if (start) begin
      held_shift <= leading_zeros;
    end
  end

  // The x and y registers hold the raw input during the normalization cycle,
  // which is why they are 26 bits wide. The micro-rotations use 24 of them.
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic [19:0]        z;

  // normalization and half-turn pre-rotation
  logic signed [25:0] shifted_re;
  logic signed [25:0] shifted_im;
  logic signed [19:0] normal_re;
  logic signed [19:0] normal_im;
  logic signed [23:0] load_x;
  logic signed [23:0] load_y;
  logic [19:0]        load_z;

  assign shifted_re = x <<< held_shift;
  assign shifted_im = y <<< held_shift;
  assign normal_re = 20'(shifted_re >>> 7);
  assign normal_im = 20'(shifted_im >>> 7);

  // The angle register starts half an output LSB up, so that the top 16 bits
  // of the final angle are already rounded.
  always_comb begin
    if (x[25]) begin
      load_x = 24'(-normal_re) <<< 3;
      load_y = 24'(-normal_im) <<< 3;
      load_z = 20'h80008;
    end else begin
      load_x = 24'(normal_re) <<< 3;
      load_y = 24'(normal_im) <<< 3;
      load_z = 20'h00008;
    end
  end

  // rotation start vector
  logic signed [23:0] rotation_x;
  logic [19:0]        rotation_z;

  always_comb begin
    if (rot_angle[15] != rot_angle[14]) begin
      rotation_x = -ROTATION_START;
      rotation_z = {~rot_angle[15], rot_angle[14:0], 4'h0};
    end else begin
      rotation_x = ROTATION_START;
      rotation_z = {rot_angle, 4'h0};
    end
  end

  // arctangent table, 2^-20 turn
  logic [19:0] arctangent;

  always_comb begin
    case (iteration)
      5'd0: arctangent = 20'd131072;
      5'd1: arctangent = 20'd77376;
      5'd2: arctangent = 20'd40884;
      5'd3: arctangent = 20'd20753;
      5'd4: arctangent = 20'd10417;
      5'd5: arctangent = 20'd5213;
      5'd6: arctangent = 20'd2607;
      5'd7: arctangent = 20'd1304;
      5'd8: arctangent = 20'd652;
      5'd9: arctangent = 20'd326;
      5'd10: arctangent = 20'd163;
      5'd11: arctangent = 20'd81;
      5'd12: arctangent = 20'd41;
      5'd13: arctangent = 20'd20;
      5'd14: arctangent = 20'd10;
      5'd15: arctangent = 20'd5;
      5'd16: arctangent = 20'd3;
      default: arctangent = 20'd1;
    endcase
  end

  // micro-rotation
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;
  logic signed [23:0] round_x;
  logic signed [23:0] round_y;
  logic               last;
  logic               counterclockwise;
  logic signed [23:0] next_x;
  logic signed [23:0] next_y;
  logic [19:0]        next_z;

  assign x_shifted = $signed(x[23:0]) >>> iteration;
  assign y_shifted = $signed(y[23:0]) >>> iteration;
  assign last = iteration == 5'(LAST_ITERATION);
  assign counterclockwise = rotation ? !z[19] : y[23];

  always_comb begin
    round_x = '0;
    round_y = '0;
    if (last) begin
      round_x = rotation ? COEF_ROUND : MAG_ROUND;
      round_y = COEF_ROUND;
    end
  end

  always_comb begin
    if (counterclockwise) begin
      next_x = x[23:0] - y_shifted + round_x;
      next_y = y[23:0] + x_shifted + round_y;
    end else begin
      next_x = x[23:0] + y_shifted + round_x;
      next_y = y[23:0] - x_shifted + round_y;
    end
  end

  assign next_z = z + ((arctangent ^ {20{counterclockwise}}) + 20'(counterclockwise));

  // working registers, clocked only in the cycles of a pass that load them
  // A vectoring start loads x and y alone, so z has a gate of its own.
  logic vector_load;
  logic angle_load;
  logic vector_clk;
  logic angle_clk;

  assign vector_load = start || (loading && !rotation) || running;
  assign angle_load  = (start && mode) || (loading && !rotation) || running;

  pnt_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_load),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  pnt_clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (angle_load),
    .test_enable (scan_en),
    .gated_clk   (angle_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (start && mode) begin
      x <= 26'(rotation_x);
      y <= '0;
    end else if (start) begin
      x <= vec_re;
      y <= vec_im;
    end else if (loading) begin
      x <= 26'(load_x);
      y <= 26'(load_y);
    end else begin
      x <= 26'(next_x);
      y <= 26'(next_y);
    end
  end

  always_ff @(posedge angle_clk) begin
    if (start) begin
      z <= rotation_z;
    end else if (loading) begin
      z <= load_z;
    end else begin
      z <= next_z;
    end
  end

  // results
  logic finishing;
  logic measure_clk;
  logic coefficient_clk;

  assign finishing = running && last && !start;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= finishing;
    end
  end

  pnt_clock_gate u_measure_gate (
    .clk         (clk),
    .enable      ((finishing && !rotation) || rst),
    .test_enable (scan_en),
    .gated_clk   (measure_clk)
  );

  always_ff @(posedge measure_clk) begin
    if (rst) begin
      angle <= '0;
      mag <= '0;
      shift <= '0;
    end else begin
      angle <= next_z[19:4];
      mag <= next_x[22:3];
      shift <= held_shift;
    end
  end

  pnt_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      ((finishing && rotation) || rst),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    if (rst) begin
      cos_out <= '0;
      sin_out <= '0;
    end else begin
      cos_out <= next_x[COEF_SHIFT +: COEF_WIDTH];
      sin_out <= next_y[COEF_SHIFT +: COEF_WIDTH];
    end
  end

endmodule
