// Unit testbench of the band 0 delay and the east output registers
`timescale 1ns / 1ps

module output_tb;
  import pnt_pkg::*;

  localparam int CYCLES = 4000;

  int unsigned seed;
  bit          skew;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // a rotator one cycle out of step, which the stage must flag
    skew = $test$plusargs("misuse=skew");
  end

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic core_reset = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  // dut
  logic             band0_valid = 1'b0;
  logic             band0_sob = 1'b0;
  logic [31:0]      band0_bin = '0;
  logic [3:1]       rot_valid;
  logic [3:1]       rot_sob;
  logic [3:1][33:0] rot_bin;
  logic [3:0][33:0] out_data;
  logic             out_valid;
  logic             out_sob;

  pnt_output dut (
    .clk         (clk),
    .rst         (rst || core_reset),
    .band0_valid (band0_valid),
    .band0_sob   (band0_sob),
    .band0_bin   (band0_bin),
    .rot_valid   (rot_valid),
    .rot_sob     (rot_sob),
    .rot_bin     (rot_bin),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_sob     (out_sob)
  );

  // history of the inputs, by cycle
  logic        valid_at [CYCLES + 8];
  logic        sob_at [CYCLES + 8];
  logic [31:0] bin_at [CYCLES + 8];
  logic [3:1][33:0] rot_at [CYCLES + 8];
  logic        reset_at [CYCLES + 8];

  // rotator flags follow band 0 by the rotator latency, and a reset clears them as in a rotator
  logic [ROTATOR_LATENCY:0] valid_line = '0;
  logic [ROTATOR_LATENCY:0] sob_line = '0;

  always @(posedge clk) begin
    if (rst || core_reset) begin
      valid_line <= '0;
      sob_line   <= '0;
    end
    else begin
      valid_line <= {valid_line[ROTATOR_LATENCY-1:0], band0_valid};
      sob_line   <= {sob_line[ROTATOR_LATENCY-1:0], band0_sob};
    end
  end

  assign rot_valid = {3{skew ? valid_line[ROTATOR_LATENCY] : valid_line[ROTATOR_LATENCY-1]}};
  assign rot_sob   = {3{sob_line[ROTATOR_LATENCY-1]}};

  // stimulus
  initial begin
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst = 1'b0;
    while (cycle < CYCLES) begin
      band0_valid = $urandom_range(3) != 0;
      band0_sob   = band0_valid && $urandom_range(7) == 0;
      band0_bin   = $urandom;
      if ($urandom_range(3) == 0) band0_bin[31:16] = 16'h8000;
      if ($urandom_range(3) == 0) band0_bin[15:0] = 16'h7FFF;
      for (int b = 1; b < 4; b++) rot_bin[b] = {$urandom, $urandom};

      // Resets of one and two cycles in mid-traffic, each with the delay full of bins and
      // followed by a first bin. The second reset is offered a first bin in its last cycle, which
      // it must not take.
      if (cycle >= 1990 && cycle < 2000 || cycle >= 2990 && cycle < 3000) begin
        band0_valid = 1'b1;
        band0_sob   = 1'b0;
      end
      core_reset = cycle == 2000 || cycle == 3000 || cycle == 3001;
      if (cycle == 2001 || cycle == 3001 || cycle == 3002) begin
        band0_valid = 1'b1;
        band0_sob   = 1'b1;
      end

      valid_at[cycle] = band0_valid && !core_reset;
      sob_at[cycle]   = band0_sob;
      bin_at[cycle]   = band0_bin;
      rot_at[cycle]   = rot_bin;
      reset_at[cycle] = core_reset;
      @(negedge clk);
    end
    core_reset = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst) cycle <= cycle + 1;
  end

  // Band 0 leaves ROTATOR_LATENCY + OUTPUT_LATENCY cycles after its input, the rotators
  // OUTPUT_LATENCY cycles after theirs. A reset drops the band 0 bins in the delay.
  int errors = 0;
  int checked = 0;
  int dropped = 0;

  always @(posedge clk) begin
    if (!rst && cycle > ROTATOR_LATENCY + OUTPUT_LATENCY && cycle < CYCLES) begin
      int               base;
      logic             want_valid;
      logic             want_sob;
      logic [3:0][33:0] want;
      base = cycle - ROTATOR_LATENCY - OUTPUT_LATENCY;
      want_valid = valid_at[base];
      want_sob = sob_at[base] && valid_at[base];
      for (int k = 1; k <= ROTATOR_LATENCY; k++) begin
        if (reset_at[base + k] && want_valid) begin
          want_valid = 1'b0;
          want_sob = 1'b0;
          dropped++;
        end
      end
      want[0] = {bin_at[base][31], bin_at[base][31:16], bin_at[base][15], bin_at[base][15:0]};
      want[3:1] = rot_at[cycle - OUTPUT_LATENCY];
      if (!want_valid) want = '0;
      if (out_valid !== want_valid || out_sob !== want_sob || out_data !== want) begin
        errors++;
        if (errors < 5)
          $display("cycle %0d: valid %b sob %b data %h, expected %b %b %h", cycle, out_valid, out_sob,
                   out_data, want_valid, want_sob, want);
      end
      checked++;
    end
  end

  initial begin
    wait (cycle == CYCLES);
    $display("%0d cycles checked, %0d errors, %0d bins dropped by a reset", checked, errors, dropped);
    if (errors == 0 && checked > 0 && dropped > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(100_000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
