// Four-state testbench of the 32x46 wrapper and the macro model
`timescale 1ns / 1ps
module pnt_sram_32x46_tb;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        read = 1'b0;
  logic        write = 1'b0;
  logic [4:0]  address = '0;
  logic [45:0] write_data = '0;
  logic [45:0] read_data;
  int          errors = 0;

  pnt_sram_32x46 dut (.*);

  always #0.5 clk = ~clk;

  task automatic access(input logic do_read, input logic do_write, input logic [4:0] where,
                        input logic [45:0] data);
    read = do_read;
    write = do_write;
    address = where;
    write_data = data;
    @(negedge clk);
    read = 1'b0;
    write = 1'b0;
    address = 5'($urandom);
    write_data = 46'($urandom);
  endtask

  task automatic expect_data(input logic [45:0] expected, input string what);
    if (read_data !== expected) begin
      errors++;
      $display("%s: read data %h, expected %h", what, read_data, expected);
    end
  endtask

  task automatic expect_macro_unknown(input string what);
    if (!$isunknown(dut.macro_data)) begin
      errors++;
      $display("%s: macro output %h, expected unknown", what, dut.macro_data);
    end
  endtask

  initial begin
    @(negedge clk);
    access(1'b0, 1'b1, 5'd3, 46'h1555_5555_5555);
    access(1'b0, 1'b1, 5'd5, 46'h2aaa_aaaa_aaaa);

    // data two cycles after the read, then held through idle cycles and a write
    access(1'b1, 1'b0, 5'd3, '0);
    @(negedge clk);
    expect_data(46'h1555_5555_5555, "read of word 3");
    access(1'b0, 1'b1, 5'd7, 46'h0000_0000_000f);
    expect_macro_unknown("macro output after a write");
    repeat (3) @(negedge clk);
    expect_macro_unknown("macro output after idle cycles");
    expect_data(46'h1555_5555_5555, "word 3 held");

    // a write replaces the word, it does not merge into it
    access(1'b0, 1'b1, 5'd5, 46'h0000_ffff_0000);
    access(1'b1, 1'b0, 5'd5, '0);
    @(negedge clk);
    expect_data(46'h0000_ffff_0000, "word 5 after overwrite");

    // back-to-back reads
    access(1'b1, 1'b0, 5'd3, '0);
    access(1'b1, 1'b0, 5'd7, '0);
    expect_data(46'h1555_5555_5555, "first of two reads");
    @(negedge clk);
    expect_data(46'h0000_0000_000f, "second of two reads");

    // an unknown address while enabled spoils every word
    access(1'b1, 1'b0, 5'bx0x10, '0);
    access(1'b1, 1'b0, 5'd3, '0);
    @(negedge clk);
    if (!$isunknown(read_data)) begin
      errors++;
      $display("word 3 known after an unknown address: %h", read_data);
    end

    // so does an unknown enable
    access(1'b0, 1'b1, 5'd9, 46'h1234);
    access(1'b1, 1'b0, 5'd9, '0);
    @(negedge clk);
    expect_data(46'h1234, "word 9 rewritten");
    write = 1'bx;
    @(negedge clk);
    write = 1'b0;
    access(1'b1, 1'b0, 5'd9, '0);
    @(negedge clk);
    if (!$isunknown(read_data)) begin
      errors++;
      $display("word 9 known after an unknown enable: %h", read_data);
    end

    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
