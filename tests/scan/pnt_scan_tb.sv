// Scan shift through every chain of the stitched netlist, each chain on its own clock
`timescale 1ns / 1ps

module pnt_scan_tb;

  localparam int CHAINS = 16;
  localparam int CLOCKS = 6;
  localparam real HALF_PERIOD = 5.0;
  localparam int MARKER_LENGTH = 32;

  // fwd_clk0 to fwd_clk3, apb_clk, core_clk
  logic [CLOCKS-1:0] clocks = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [19:0] chain_table [CHAINS];
  logic [CHAINS-1:0] finished = '0;
  int mismatches [CHAINS];
  bit loaded = 0;

  pnt dut (
    .fwd_clk0    (clocks[0]),
    .rx0_data    ('0),
    .rx0_valid   (1'b0),
    .rx0_sob     (1'b0),
    .fwd_clk1    (clocks[1]),
    .rx1_data    ('0),
    .rx1_valid   (1'b0),
    .rx1_sob     (1'b0),
    .fwd_clk2    (clocks[2]),
    .rx2_data    ('0),
    .rx2_valid   (1'b0),
    .rx2_sob     (1'b0),
    .fwd_clk3    (clocks[3]),
    .rx3_data    ('0),
    .rx3_valid   (1'b0),
    .rx3_sob     (1'b0),
    .out0_data   (),
    .out1_data   (),
    .out2_data   (),
    .out3_data   (),
    .out_valid   (),
    .out_sob     (),
    .apb_clk     (clocks[4]),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .apb_irq     (),
    .core_clk    (clocks[5]),
    .core_rst_n  (1'b0),
    .apb_rst_n   (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Alternating bits, with a lone one in a run of zeros halfway, so that a chain of the wrong
  // length or polarity can't match.
  function automatic logic pattern_bit(int position, int length);
    int marker;
    marker = length / 2;
    if (position >= marker && position < marker + MARKER_LENGTH) begin
      return position == marker + MARKER_LENGTH / 2;
    end
    return position % 2 == 1;
  endfunction

  // 100 MHz on every clock, each with its own phase
  for (genvar c = 0; c < CLOCKS; c++) begin : g_clock
    initial begin
      #(1.0 + 1.5 * c);
      forever begin
        #HALF_PERIOD clocks[c] = ~clocks[c];
      end
    end
  end

  initial begin
    string table_file;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift FAIL no chain table given (+chains=FILE)");
    end
    $readmemh(table_file, chain_table);
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_table[c]) || chain_table[c][15:0] == 0 || chain_table[c][19:16] >= CLOCKS) begin
        $fatal(1, "scan_shift FAIL chain %0d has no valid entry in %s", c, table_file);
      end
    end
    loaded = 1;
  end

  // Shift pattern bits in at each falling edge and compare scan_out there. After k rising edges
  // scan_out holds the bit shifted in length edges earlier, inverted when the length is odd.
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    wire chain_clock = clocks[chain_table[c][19:16]];

    initial begin
      int length;
      logic expected;
      mismatches[c] = 0;
      wait (loaded);
      length = chain_table[c][15:0];

      for (int k = 0; k < 2 * length + MARKER_LENGTH; k++) begin
        @(negedge chain_clock);
        if (k >= length) begin
          expected = pattern_bit(k - length, length) ^ length[0];
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= 3) begin
              $display("chain %0d: scan_out %b after %0d shifts, %b expected", c, scan_out[c], k, expected);
            end
          end
        end
        scan_in[c] = k < length + MARKER_LENGTH ? pattern_bit(k, length) : 1'b0;
      end
      finished[c] = 1;
    end
  end

  initial begin
    int flops;
    int failed;
    fork
      wait (&finished);
      #200us;
    join_any
    flops = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      flops += chain_table[c][15:0];
      if (mismatches[c] != 0 || !finished[c]) begin
        failed++;
        $display("chain %0d: %0d mismatches%s", c, mismatches[c], finished[c] ? "" : ", not finished");
      end
    end
    if (failed == 0) begin
      $display("scan_shift PASS 16 chains, %0d flops, every bit matched", flops);
    end else begin
      $display("scan_shift FAIL %0d of 16 chains mismatched", failed);
      $error("scan shift mismatch");
    end
    $finish;
  end

endmodule
