// Unit testbench of pnt_cordic against vectors from the model
`timescale 1ns / 1ps
module pnt_cordic_tb;
  import pnt_pkg::*;

  localparam int MAX_PASSES = 8192;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  start = 1'b0;
  logic                  mode = 1'b0;
  logic [25:0]           vec_re = '0;
  logic [25:0]           vec_im = '0;
  logic [15:0]           rot_angle = '0;
  logic                  done;
  logic [15:0]           angle;
  logic [19:0]           mag;
  logic [4:0]            shift;
  logic [COEF_WIDTH-1:0] cos_out;
  logic [COEF_WIDTH-1:0] sin_out;

  pnt_cordic dut (.*);

  always #0.5 clk = ~clk;

  // last line has mode field f
  logic [167:0] vectors [MAX_PASSES];
  string        vector_file;
  int           errors = 0;
  int           passes = 0;

  // expected outputs, vectoring and rotation sets
  logic [15:0]           expect_angle = '0;
  logic [19:0]           expect_mag = '0;
  logic [4:0]            expect_shift = '0;
  logic [COEF_WIDTH-1:0] expect_cos = '0;
  logic [COEF_WIDTH-1:0] expect_sin = '0;

  task automatic check_outputs(input logic expect_done, input int pass, input int cycle);
    if (done !== expect_done || angle !== expect_angle || mag !== expect_mag || shift !== expect_shift
        || cos_out !== expect_cos || sin_out !== expect_sin) begin
      errors++;
      if (errors <= 10) begin
        $display("pass %0d cycle %0d: done %b angle %h mag %h shift %0d cos %h sin %h, expected %b %h %h %0d %h %h",
                 pass, cycle, done, angle, mag, shift, cos_out, sin_out,
                 expect_done, expect_angle, expect_mag, expect_shift, expect_cos, expect_sin);
      end
    end
  endtask

  task automatic drive_random();
    mode = 1'($urandom);
    vec_re = 26'($urandom);
    vec_im = 26'($urandom);
    rot_angle = 16'($urandom);
  endtask

  initial begin : watchdog
    #2000000;
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/unit/cordic/vectors.hex";
    end
    $readmemh(vector_file, vectors);

    repeat (3) @(negedge clk);
    rst = 1'b0;
    check_outputs(1'b0, -1, 0);

    for (int n = 0; vectors[n][167:164] != 4'hf; n++) begin
      logic [167:0] v;
      v = vectors[n];

      // an abandoned pass first
      if (v[7:0] != 0) begin
        drive_random();
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        for (int c = 1; c < int'(v[7:0]); c++) begin
          check_outputs(1'b0, n, -c);
          @(negedge clk);
        end
      end

      mode = v[164];
      vec_re = v[161:136];
      vec_im = v[133:108];
      rot_angle = v[107:92];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      drive_random();

      for (int c = 1; c < 20; c++) begin
        check_outputs(1'b0, n, c);
        @(negedge clk);
      end

      // the fault run spoils one expected result to show that the check works
      if ($test$plusargs("fault") && n == 100) begin
        v[v[164] ? 28 : 52] = !v[v[164] ? 28 : 52];
      end
      if (v[164]) begin
        expect_cos = v[28 +: COEF_WIDTH];
        expect_sin = v[12 +: COEF_WIDTH];
      end else begin
        expect_angle = v[76 +: 16];
        expect_mag = v[52 +: 20];
        expect_shift = v[44 +: 5];
      end
      check_outputs(1'b1, n, 20);
      passes++;

      for (int g = 0; g < int'(v[11:8]); g++) begin
        @(negedge clk);
        check_outputs(1'b0, n, 21 + g);
      end
    end

    // outputs after a reset in mid-pass
    drive_random();
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (5) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    expect_angle = '0;
    expect_mag = '0;
    expect_shift = '0;
    expect_cos = '0;
    expect_sin = '0;
    for (int c = 0; c < 25; c++) begin
      check_outputs(1'b0, passes, c);
      @(negedge clk);
    end

    $display("%0d passes, %0d errors", passes, errors);
    if (passes < 1000 || errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
