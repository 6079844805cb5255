// Unit testbench of pnt_xcorr against cycle-by-cycle vectors from the model
`timescale 1ns / 1ps
module pnt_xcorr_tb;

  localparam int MAX_CYCLES = 65536;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic [8:0]  in_index = '0;
  logic [5:0]  in_block = '0;
  logic        in_abort = 1'b0;
  logic [31:0] lower_bin = '0;
  logic [31:0] upper_bin = '0;
  logic [2:0]  cfg_shift = 3'd6;
  logic        xc_done;
  logic [25:0] xc_re;
  logic [25:0] xc_im;
  logic [24:0] xc_pa;
  logic [24:0] xc_pb;
  logic [5:0]  xc_count;

  pnt_xcorr dut (.*);

  always #0.5 clk = ~clk;

  // one line per cycle, the last with reset field f
  logic [223:0] vectors [MAX_CYCLES];
  string        vector_file;
  int           errors = 0;
  int           results = 0;
  int           last_bin_cycle = -1000;
  int           longest_tail = 0;

  initial begin : watchdog
    #1000000;
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/unit/correlator/vectors.hex";
    end
    $readmemh(vector_file, vectors);

    for (int t = 0; vectors[t][223:220] != 4'hf; t++) begin
      logic [223:0] v;
      v = vectors[t];
      @(negedge clk);

      // the fault run spoils one expected count to show that the check works
      if ($test$plusargs("fault") && v[120]) begin
        v[0] = !v[0];
      end

      // outputs of this cycle
      if (t > 0) begin
        if (xc_done !== v[120] || xc_re !== v[92 +: 26] || xc_im !== v[64 +: 26]
            || xc_pa !== v[36 +: 25] || xc_pb !== v[8 +: 25] || xc_count !== v[0 +: 6]) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: done %b re %h im %h pa %h pb %h count %0d, expected %b %h %h %h %h %0d",
                     t, xc_done, xc_re, xc_im, xc_pa, xc_pb, xc_count,
                     v[120], v[92 +: 26], v[64 +: 26], v[36 +: 25], v[8 +: 25], v[0 +: 6]);
          end
        end
        if (xc_done === 1'b1) begin
          results++;
          if (t - last_bin_cycle > longest_tail) begin
            longest_tail = t - last_bin_cycle;
          end
        end
      end

      // inputs of this cycle
      rst = v[220];
      in_valid = v[216];
      in_abort = v[212];
      cfg_shift = v[210:208];
      in_index = v[204:196];
      in_block = v[193:188];
      lower_bin = v[187:156];
      upper_bin = v[155:124];
      if (in_valid && in_index == 9'd511) begin
        last_bin_cycle = t;
      end
    end

    $display("%0d results, longest tail %0d cycles, %0d errors", results, longest_tail, errors);
    if (results < 10 || longest_tail > 8 || errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
