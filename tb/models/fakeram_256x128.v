// Behavioural model of the 256x128 macro: plain overwrite, read data only after a read
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] memory [0:255];
  integer     word;

  always @(posedge clk) begin
    rd_out <= {128{1'bx}};

    // an unknown enable, or an unknown address or write enable of an access, may
    // have hit any word
    if (^ce_in === 1'bx || (ce_in === 1'b1 && (^addr_in === 1'bx || ^we_in === 1'bx))) begin
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= {128{1'bx}};
    end
    else if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
    end
    else if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
