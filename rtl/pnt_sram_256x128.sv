// Wrapper of one 256x128 single-port macro with a registered read port
module pnt_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_data;
  logic         read_done;
  logic         read_clk;
  logic         macro_clk;

  // The macro's power follows its clock pin whether or not it is enabled, so its clock is gated
  // by the access. Its output then holds from a read to the next access.
  pnt_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (read | write),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (read | write)
  );

  // read data register, loaded only after a read
  always_ff @(posedge clk) begin
    read_done <= read;
  end

  pnt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  // a single-port macro takes one access per cycle
  always_ff @(posedge clk) begin
    assert ((read & write) !== 1'b1)
      else $error("pnt_sram_256x128: read and write in the same cycle");
  end

endmodule
