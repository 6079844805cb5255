// Behavioural model of the 32x46 macro: plain overwrite, one-cycle read
module fakeram_32x46 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [45:0] rd_out;
  input      [4:0]  addr_in;
  input             we_in;
  input      [45:0] wd_in;
  input             clk;
  input             ce_in;

  reg [45:0] words [0:31];
  integer    index;

  always @(posedge clk) begin
    rd_out <= 46'bx;

    // An unknown enable, or an unknown address or write enable with the macro
    // enabled, could have touched any word, so all of them become unknown.
    if (^ce_in === 1'bx || (ce_in === 1'b1 && ^{addr_in, we_in} === 1'bx)) begin
      for (index = 0; index < 32; index = index + 1) begin
        words[index] <= 46'bx;
      end
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      words[addr_in] <= wd_in;
    end else if (ce_in === 1'b1) begin
      rd_out <= words[addr_in];
    end
  end

endmodule
