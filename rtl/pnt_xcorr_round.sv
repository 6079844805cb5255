// Rounds a 16-bit bin component to 10 bits after the crossover shift
module pnt_xcorr_round (
  input  logic signed [15:0] value,
  input  logic [2:0]         shift,
  output logic signed [9:0]  rounded
);

  logic signed [16:0] offset;
  logic signed [16:0] biased;
  logic signed [16:0] scaled;

  // round half up: add half of the dropped weight, then shift
  assign offset = (shift == 3'd0) ? 17'sd0 : 17'sd1 <<< (shift - 3'd1);
  assign biased = 17'(value) + offset;
  assign scaled = biased >>> shift;

  always_comb begin
    if (scaled > 17'sd511) begin
      rounded = 10'sd511;
    end else if (scaled < -17'sd512) begin
      rounded = -10'sd512;
    end else begin
      rounded = scaled[9:0];
    end
  end

endmodule
