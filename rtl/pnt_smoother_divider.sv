// Radix-4 restoring divider of the smoother, 24 quotient bits in 12 cycles
module pnt_smoother_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] remainder_start,
  input  logic [23:0] dividend_low,
  input  logic [31:0] divisor,
  output logic        busy,
  output logic [23:0] quotient
);

  logic [31:0] remainder;
  logic [23:0] shifter;
  logic [31:0] divisor_reg;
  logic [33:0] divisor_triple;
  logic [3:0]  count;

  // trial subtractions of one, two and three divisors
  logic [33:0] partial;
  logic [34:0] minus_one;
  logic [34:0] minus_two;
  logic [34:0] minus_three;

  assign partial = {remainder, shifter[23:22]};
  assign minus_one = {1'b0, partial} - {3'b0, divisor_reg};
  assign minus_two = {1'b0, partial} - {2'b0, divisor_reg, 1'b0};
  assign minus_three = {1'b0, partial} - {1'b0, divisor_triple};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (start) begin
      count <= 4'd12;
    end else if (busy) begin
      count <= count - 4'd1;
    end
  end

  // step and divisor clock gates
  logic step_clk;
  logic divisor_clk;

  pnt_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  pnt_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  // The caller keeps remainder_start under the divisor, so every quotient digit fits.
  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder <= remainder_start;
      shifter <= dividend_low;
    end else if (!minus_three[34]) begin
      remainder <= minus_three[31:0];
      shifter <= {shifter[21:0], 2'd3};
    end else if (!minus_two[34]) begin
      remainder <= minus_two[31:0];
      shifter <= {shifter[21:0], 2'd2};
    end else if (!minus_one[34]) begin
      remainder <= minus_one[31:0];
      shifter <= {shifter[21:0], 2'd1};
    end else begin
      remainder <= partial[31:0];
      shifter <= {shifter[21:0], 2'd0};
    end
  end

  always_ff @(posedge divisor_clk) begin
    divisor_reg <= divisor;
    divisor_triple <= {2'b0, divisor} + {1'b0, divisor, 1'b0};
  end

  assign busy = count != 4'd0;
  assign quotient = shifter;

endmodule
