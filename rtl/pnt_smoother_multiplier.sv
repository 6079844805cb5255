// Shared signed multiplier of the smoother, four cycles from operands to product.
// Each stage is clocked only when the operands of a multiply reach it, so the product of the
// last multiply stays in place until the next.
module pnt_smoother_multiplier (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               valid,
  input  logic signed [24:0] a,
  input  logic signed [32:0] b,
  output logic signed [57:0] product
);

  logic signed [24:0]      a_reg;
  logic signed [32:0]      b_reg;
  logic signed [3:0][34:0] partial;
  logic signed [43:0]      low_sum;
  logic signed [40:0]      high_sum;

  // operands in flight, one bit per stage
  logic [2:0] valid_delay;
  logic [3:0] stage_load;
  logic [3:0] stage_clk;

  always_ff @(posedge clk) begin
    valid_delay <= {valid_delay[1:0], valid};
  end

  assign stage_load = {valid_delay, valid};

  for (genvar s = 0; s < 4; s++) begin : g_stage
    pnt_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // operand registers
  always_ff @(posedge stage_clk[0]) begin
    a_reg <= a;
    b_reg <= b;
  end

  // Four partial products on 9-bit slices of b and two levels of sums, so that no stage holds
  // more than a short product or one adder.
  always_ff @(posedge stage_clk[1]) begin
    partial[0] <= a_reg * $signed({1'b0, b_reg[8:0]});
    partial[1] <= a_reg * $signed({1'b0, b_reg[17:9]});
    partial[2] <= a_reg * $signed({1'b0, b_reg[26:18]});
    partial[3] <= 35'(a_reg * $signed(b_reg[32:27]));
  end

  always_ff @(posedge stage_clk[2]) begin
    low_sum <= 44'(partial[0]) + (44'(partial[1]) <<< 9);
    high_sum <= 41'(partial[2]) + (41'(partial[3]) <<< 9);
  end

  always_ff @(posedge stage_clk[3]) begin
    product <= 58'(low_sum) + (58'(high_sum) <<< 18);
  end

endmodule
