// SRAM wrappers with gated macro clocks against a plain memory
`timescale 1ns / 1ps

module sram_tb;

  localparam int WRAPPERS = 2;
  localparam int WIDTHS [WRAPPERS] = '{46, 128};
  localparam int ADDRESS_BITS [WRAPPERS] = '{5, 8};

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  bind pnt_clock_gate gate_probe u_probe (.*);

  // one request for both wrappers, each taking the address bits it has
  logic         read = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   address = '0;
  logic [127:0] write_data = '0;

  // accesses with scan_en at 0, which the macro clocks must match exactly
  int reads = 0;
  int writes = 0;

  always @(posedge clk) begin
    if (!scan_en && read) reads++;
    if (!scan_en && write) writes++;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("cycle %0d: %s", cycle, message);
  endtask

  for (genvar n = 0; n < WRAPPERS; n++) begin : g_wrapper
    localparam int WIDTH = WIDTHS[n];
    localparam int WORDS = 1 << ADDRESS_BITS[n];

    logic [WIDTH-1:0] read_data;

    if (n == 0) begin : g_macro
      pnt_sram_32x46 dut (
        .clk        (clk),
        .scan_en    (scan_en),
        .read       (read),
        .write      (write),
        .address    (address[4:0]),
        .write_data (write_data[45:0]),
        .read_data  (read_data)
      );
    end else begin : g_macro
      pnt_sram_256x128 dut (
        .clk        (clk),
        .scan_en    (scan_en),
        .read       (read),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
      );
    end

    // The data of a read is there two cycles after its request and stays until the data of the
    // next read replaces it.
    logic [WIDTH-1:0] memory [WORDS];
    logic [WIDTH-1:0] fetched;
    logic [WIDTH-1:0] expected;
    logic             fetching = 1'b0;
    logic             known = 1'b0;

    // Scan shift loads the read register in every cycle, so the check starts again at the first
    // read after it.
    always @(posedge clk) begin
      if (fetching) expected <= fetched;
      known <= !scan_en && (known || fetching);
      fetching <= read;
      if (read) fetched <= memory[address[ADDRESS_BITS[n]-1:0]];
      if (write) memory[address[ADDRESS_BITS[n]-1:0]] <= write_data[WIDTH-1:0];
    end

    always @(negedge clk) begin
      if (known && !scan_en && read_data !== expected) begin
        fail($sformatf("%0d-bit wrapper read data %h, expected %h", WIDTH, read_data, expected));
      end
    end
  end

  // stimulus, changed after each falling edge
  task automatic access(input logic do_read, input logic do_write, input logic [7:0] where);
    @(negedge clk);
    read = do_read;
    write = do_write;
    address = where;
    write_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic idle(int cycles);
    repeat (cycles) access(1'b0, 1'b0, 8'($urandom));
  endtask

  task automatic random_traffic(int cycles);
    repeat (cycles) begin
      int choice;
      choice = $urandom_range(0, 9);
      access(choice < 4, choice >= 4 && choice < 7, 8'($urandom));
    end
  endtask

  // with scan_en at 1 the read register takes the macro output in every cycle
  task automatic scan_traffic(int cycles);
    @(negedge clk);
    scan_en = 1'b1;
    repeat (cycles) begin
      logic [45:0]  short_word;
      logic [127:0] long_word;
      random_traffic(1);
      #0.4;
      short_word = g_wrapper[0].g_macro.dut.macro_data;
      long_word = g_wrapper[1].g_macro.dut.macro_data;
      @(posedge clk);
      #0.1;
      if (g_wrapper[0].read_data !== short_word || g_wrapper[1].read_data !== long_word) begin
        fail("scan: a read register did not take the macro output");
      end
    end
    idle(1);
    scan_en = 1'b0;
  endtask

  initial begin
    // every word written, in order and then at random
    for (int a = 0; a < 256; a++) access(1'b0, 1'b1, 8'(a));
    random_traffic(2000);

    // a read after a long idle stretch, and the data held through it
    for (int round = 0; round < 4; round++) begin
      access(1'b1, 1'b0, 8'($urandom));
      idle(300 + 200 * round);
      access(1'b1, 1'b0, 8'($urandom));
      idle(3);
    end

    // read, write and read of one word back to back, and a write between two reads of others
    for (int round = 0; round < 50; round++) begin
      logic [7:0] where;
      where = 8'($urandom);
      access(1'b1, 1'b0, where);
      access(1'b0, 1'b1, where);
      access(1'b1, 1'b0, where);
      access(1'b1, 1'b0, where + 8'd1);
      access(1'b0, 1'b1, where + 8'd2);
      access(1'b1, 1'b0, where + 8'd2);
      idle($urandom_range(0, 3));
    end

    // scan shift, then the same checks again
    scan_traffic(40);
    access(1'b1, 1'b0, 8'd0);
    random_traffic(500);
    idle(5);

    // the macro clock passes exactly the accesses, and the read register clock the reads
    if (gate_probe_pkg::edges_of("u_macro_gate") != 2 * (reads + writes)) begin
      fail($sformatf("macro clocks passed %0d edges, %0d expected, one for each access of each wrapper",
                     gate_probe_pkg::edges_of("u_macro_gate"), 2 * (reads + writes)));
    end
    if (gate_probe_pkg::edges_of("u_read_gate") != 2 * reads) begin
      fail($sformatf("read register clocks passed %0d edges, %0d expected, one for each read of each wrapper",
                     gate_probe_pkg::edges_of("u_read_gate"), 2 * reads));
    end
    errors += gate_probe_pkg::scan_faults(4) + gate_probe_pkg::stuck_faults();

    $display("%0d reads, %0d writes, %0d errors", reads, writes, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
