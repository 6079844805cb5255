// Rotation of one band by (cos, -sin) of its phase, rounded to 17-bit I and Q.
// The first stage registers the bin, the second registers the four products of the bin and
// the live coefficient pair, and the third sums and rounds them.
// The coefficient is double-buffered: coef_load fills the shadow register, and the
// block's first bin moves it into the live register, so a block never mixes two phases.
module pnt_rotator
  import pnt_pkg::*;
#(
  parameter int WIDTH = COEF_WIDTH
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             coef_load,
  input  logic [WIDTH-1:0] coef_cos,
  input  logic [WIDTH-1:0] coef_sin,
  input  logic             cfg_enable,
  input  logic             in_valid,
  input  logic             in_sob,
  input  logic [31:0]      in_bin,
  output logic             out_valid,
  output logic             out_sob,
  output logic [33:0]      out_bin
);

  localparam int SHIFT = WIDTH - 2;

  // products and sums wrap above the 17 bits that are kept
  localparam int SUM_WIDTH = SHIFT + 17;

  // 1.0 in the coefficient format, which a disabled band uses
  localparam logic [WIDTH-1:0] UNIT = WIDTH'(1) << SHIFT;
  localparam logic [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1) << (SHIFT - 1);

  // coefficient registers
  logic        [WIDTH-1:0] shadow_cos;
  logic        [WIDTH-1:0] shadow_sin;
  logic signed [WIDTH-1:0] live_cos;
  logic signed [WIDTH-1:0] live_sin;
  logic                    block_start;
  logic        [WIDTH-1:0] next_cos;
  logic        [WIDTH-1:0] next_sin;

  // coefficient clock gates
  logic shadow_clk;
  logic live_clk;

  pnt_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (coef_load || rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow_cos <= UNIT;
      shadow_sin <= '0;
    end
    else begin
      shadow_cos <= coef_cos;
      shadow_sin <= coef_sin;
    end
  end

  assign block_start = in_valid && in_sob;

  // The enable select is registered ahead of the block start to keep it off the operand path.
  // Both of its inputs settle at least five cycles before a block's first bin.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_cos <= UNIT;
      next_sin <= '0;
    end
    else begin
      next_cos <= cfg_enable ? shadow_cos : UNIT;
      next_sin <= cfg_enable ? shadow_sin : '0;
    end
  end

  pnt_clock_gate u_live_gate (
    .clk         (clk),
    .enable      (block_start || rst),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (rst) begin
      live_cos <= UNIT;
      live_sin <= '0;
    end
    else begin
      live_cos <= next_cos;
      live_sin <= next_sin;
    end
  end

  // stage 1: operands
  // The live pair loads in the same cycle as the first bin of a block, so it is the coefficient
  // operand of the products for that bin and every later one.
  logic signed [15:0]      operand_i;
  logic signed [15:0]      operand_q;
  logic                    operand_valid;
  logic                    operand_sob;

  always_ff @(posedge clk) begin
    operand_i <= in_bin[31:16];
    operand_q <= in_bin[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_sob   <= 1'b0;
    end
    else begin
      operand_valid <= in_valid;
      operand_sob   <= block_start;
    end
  end

  // stage 2: products
  logic signed [SUM_WIDTH-1:0] product_ic;
  logic signed [SUM_WIDTH-1:0] product_qs;
  logic signed [SUM_WIDTH-1:0] product_qc;
  logic signed [SUM_WIDTH-1:0] product_is;
  logic                        product_valid;
  logic                        product_sob;

  always_ff @(posedge clk) begin
    product_ic <= operand_i * live_cos;
    product_qs <= operand_q * live_sin;
    product_qc <= operand_q * live_cos;
    product_is <= operand_i * live_sin;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_sob   <= 1'b0;
    end
    else begin
      product_valid <= operand_valid;
      product_sob   <= operand_sob;
    end
  end

  // stage 3: sums, rounding and the 17-bit result
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;

  assign sum_i = product_ic + product_qs + HALF;
  assign sum_q = product_qc - product_is + HALF;

  always_ff @(posedge clk) begin
    out_bin <= {sum_i[SUM_WIDTH-1:SHIFT], sum_q[SUM_WIDTH-1:SHIFT]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sob   <= 1'b0;
    end
    else begin
      out_valid <= product_valid;
      out_sob   <= product_sob;
    end
  end

endmodule
