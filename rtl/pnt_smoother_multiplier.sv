// Shared signed multiplier of the smoother, three cycles from operands to product
module pnt_smoother_multiplier (
  input  logic               clk,
  input  logic signed [24:0] a,
  input  logic signed [32:0] b,
  output logic signed [57:0] product
);

  logic signed [24:0] a_reg;
  logic signed [32:0] b_reg;
  logic signed [42:0] low_product;
  logic signed [40:0] high_product;

  // operand registers
  always_ff @(posedge clk) begin
    a_reg <= a;
    b_reg <= b;
  end

  // The 25x33 product is split on b into two partial products so that neither
  // stage holds a full multiplier and its carry chain.
  always_ff @(posedge clk) begin
    low_product <= a_reg * $signed({1'b0, b_reg[16:0]});
    high_product <= a_reg * $signed(b_reg[32:17]);
  end

  always_ff @(posedge clk) begin
    product <= (58'(high_product) <<< 17) + 58'(low_product);
  end

endmodule
