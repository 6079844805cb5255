// Unit testbench of pnt_cordic against vectors from the model
`timescale 1ns / 1ps
module pnt_cordic_tb;
  import pnt_pkg::*;

  localparam int MAX_PASSES = 8192;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  scan_en = 1'b0;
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

  bind pnt_clock_gate gate_probe u_probe (.*);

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

  // The working registers may only move in the cycles of a pass that load them: x and y at a
  // start, in cycle 1 of a vectoring pass and while running, z likewise but at a rotation start
  // only. The pass is tracked from the inputs at each rising edge.
  int   pass_cycle = 0;
  logic pass_rotation = 1'b0;
  logic xy_may_load = 1'b0;
  logic z_may_load = 1'b0;
  logic scan_edge = 1'b0;
  int   hold_errors = 0;
  logic [25:0] last_x;
  logic [25:0] last_y;
  logic [19:0] last_z;

  always @(posedge clk) begin
    xy_may_load = start || pass_cycle == 1 && !pass_rotation || pass_cycle >= 2;
    z_may_load = start && mode || pass_cycle == 1 && !pass_rotation || pass_cycle >= 2;
    scan_edge = scan_en;
    if (rst) begin
      pass_cycle = 0;
    end else if (start) begin
      pass_cycle = 1;
      pass_rotation = mode;
    end else if (pass_cycle == 19) begin
      pass_cycle = 0;
    end else if (pass_cycle > 0) begin
      pass_cycle++;
    end
  end

  always @(negedge clk) begin
    if (!scan_edge && !$isunknown({last_x, last_y, last_z})) begin
      if (!xy_may_load && {dut.x, dut.y} !== {last_x, last_y}) begin
        hold_errors++;
        if (hold_errors <= 10) $display("%0t: x or y moved outside the cycles that load them", $time);
      end
      if (!z_may_load && dut.z !== last_z) begin
        hold_errors++;
        if (hold_errors <= 10) $display("%0t: z moved outside the cycles that load it", $time);
      end
    end
    last_x = dut.x;
    last_y = dut.y;
    last_z = dut.z;
  end

  // With scan_en at 1 and no pass, every register group must still take its data path in each
  // cycle, and every gate must pass the clock.
  localparam int COEF_SHIFT = 23 - COEF_WIDTH;
  int scan_errors = 0;

  task automatic test_scan();
    logic [25:0] want_x;
    logic [25:0] want_y;
    logic [19:0] want_z;
    logic [40:0] want_results;
    logic [2 * COEF_WIDTH - 1:0] want_coefficients;
    drive_random();
    scan_en = 1'b1;
    for (int c = 0; c < 12; c++) begin
      want_x = 26'($signed(dut.next_x));
      want_y = 26'($signed(dut.next_y));
      want_z = dut.next_z;
      want_results = {dut.next_z[19:4], dut.next_x[22:3], dut.held_shift};
      want_coefficients = {dut.next_x[COEF_SHIFT +: COEF_WIDTH], dut.next_y[COEF_SHIFT +: COEF_WIDTH]};
      @(negedge clk);
      if ({dut.x, dut.y, dut.z} !== {want_x, want_y, want_z}
          || {angle, mag, shift} !== want_results || {cos_out, sin_out} !== want_coefficients) begin
        scan_errors++;
        if (scan_errors <= 5) $display("scan cycle %0d: a register group did not take its data path", c);
      end
    end
    scan_en = 1'b0;
    scan_errors += gate_probe_pkg::scan_faults(4);

    // back to functional mode through a reset
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    for (int c = 0; c < 5; c++) begin
      check_outputs(1'b0, passes, 100 + c);
      @(negedge clk);
    end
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

    test_scan();

    $display("%0d passes, %0d errors, %0d hold errors, %0d scan errors", passes, errors, hold_errors, scan_errors);
    if (passes < 1000 || errors + hold_errors + scan_errors + gate_probe_pkg::stuck_faults() != 0) begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
