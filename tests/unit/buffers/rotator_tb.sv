// Unit testbench of the rotators at every coefficient width, against the reference model
`timescale 1ns / 1ps

module rotator_tb;
  import pnt_pkg::*;

  localparam int CYCLES = 3000;
  localparam int FIRST_WIDTH = 10;
  localparam int WIDTHS = 5;

  string folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/buffers/unit";
  end

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  int errors [WIDTHS];
  int checked [WIDTHS];

  for (genvar w = 0; w < WIDTHS; w++) begin : g_width
    localparam int WIDTH = FIRST_WIDTH + w;

    logic [95:0] stimulus [CYCLES];
    logic [63:0] expected [CYCLES];
    logic [95:0] drive;
    logic        out_valid;
    logic        out_sob;
    logic [33:0] out_bin;

    initial begin
      $readmemh($sformatf("%s/rotator_%0d.stim.hex", folder, WIDTH), stimulus);
      $readmemh($sformatf("%s/rotator_%0d.expect.hex", folder, WIDTH), expected);
    end

    assign drive = (rst || cycle >= CYCLES) ? '0 : stimulus[cycle];

    pnt_rotator #(.WIDTH(WIDTH)) dut (
      .clk        (clk),
      .rst        (rst),
      .coef_load  (drive[35]),
      .coef_cos   (drive[48 +: WIDTH]),
      .coef_sin   (drive[64 +: WIDTH]),
      .cfg_enable (drive[34]),
      .in_valid   (drive[33]),
      .in_sob     (drive[32]),
      .in_bin     (drive[31:0]),
      .out_valid  (out_valid),
      .out_sob    (out_sob),
      .out_bin    (out_bin)
    );

    // outputs of cycle t+2 against the model's result for the inputs of cycle t
    always @(posedge clk) begin
      if (!rst && cycle >= ROTATOR_LATENCY && cycle < CYCLES + ROTATOR_LATENCY) begin
        logic [63:0] want;
        want = expected[cycle - ROTATOR_LATENCY];
        if (out_valid !== want[35] || out_sob !== want[34] || (want[35] && out_bin !== want[33:0])) begin
          errors[w]++;
          if (errors[w] < 5)
            $display("width %0d cycle %0d: valid %b sob %b bin %h, expected %b %b %h", WIDTH, cycle,
                     out_valid, out_sob, out_bin, want[35], want[34], want[33:0]);
        end
        if (want[35]) checked[w]++;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) cycle <= cycle + 1;
  end

  initial begin
    int total;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    wait (cycle == CYCLES + ROTATOR_LATENCY + 2);
    total = 0;
    for (int w = 0; w < WIDTHS; w++) begin
      $display("width %0d: %0d bins checked, %0d errors", FIRST_WIDTH + w, checked[w], errors[w]);
      total += errors[w];
      if (checked[w] < 1000) total++;
    end
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(100_000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
