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
  logic scan_en = 1'b0;
  logic scanning = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  int errors [WIDTHS];
  int checked [WIDTHS];
  int hold_errors = 0;
  int scan_errors = 0;

  bind pnt_clock_gate gate_probe u_probe (.*);

  for (genvar w = 0; w < WIDTHS; w++) begin : g_width
    localparam int WIDTH = FIRST_WIDTH + w;

    logic [95:0] stimulus [CYCLES];
    logic [63:0] expected [CYCLES];
    logic [95:0] drive;
    logic [95:0] scan_drive;
    logic        out_valid;
    logic        out_sob;
    logic [33:0] out_bin;

    initial begin
      $readmemh($sformatf("%s/rotator_%0d.stim.hex", folder, WIDTH), stimulus);
      $readmemh($sformatf("%s/rotator_%0d.expect.hex", folder, WIDTH), expected);
    end

    assign drive = scanning ? scan_drive : (rst || cycle >= CYCLES) ? '0 : stimulus[cycle];

    pnt_rotator #(.WIDTH(WIDTH)) dut (
      .clk        (clk),
      .rst        (rst || drive[36]),
      .scan_en    (scan_en),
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

    // The shadow pair may only move after coef_load and the live pair only at a block's first
    // bin, or at a reset.
    logic [2 * WIDTH - 1:0] shadow_pair;
    logic [2 * WIDTH - 1:0] next_pair;
    logic [2 * WIDTH - 1:0] live_pair;
    logic [2 * WIDTH - 1:0] last_shadow;
    logic [2 * WIDTH - 1:0] last_live;
    logic                   shadow_may_load = 1'b1;
    logic                   live_may_load = 1'b1;

    assign shadow_pair = {dut.shadow_cos, dut.shadow_sin};
    assign next_pair = {dut.next_cos, dut.next_sin};
    assign live_pair = {dut.live_cos, dut.live_sin};

    always @(posedge clk) begin
      shadow_may_load = drive[35] || rst || drive[36] || scan_en;
      live_may_load = drive[33] && drive[32] || rst || drive[36] || scan_en;
    end

    always @(negedge clk) begin
      if (!shadow_may_load && shadow_pair !== last_shadow) begin
        hold_errors++;
        if (hold_errors <= 5) $display("width %0d cycle %0d: shadow pair moved without coef_load", WIDTH, cycle);
      end
      if (!live_may_load && live_pair !== last_live) begin
        hold_errors++;
        if (hold_errors <= 5) $display("width %0d cycle %0d: live pair moved outside a first bin", WIDTH, cycle);
      end
      last_shadow = shadow_pair;
      last_live = live_pair;
    end

    // scan shift: each pair takes its data path in every cycle, loads or no loads
    localparam logic [2 * WIDTH - 1:0] UNIT_PAIR = {WIDTH'(1) << (WIDTH - 2), WIDTH'(0)};

    task automatic scan_cycle();
      logic [2 * WIDTH - 1:0] coefficients;
      logic [2 * WIDTH - 1:0] shadow_before;
      logic [2 * WIDTH - 1:0] next_before;
      coefficients = {WIDTH'($urandom), WIDTH'($urandom)};
      scan_drive = '0;
      scan_drive[34] = 1'($urandom);
      scan_drive[48 +: WIDTH] = coefficients[2 * WIDTH - 1:WIDTH];
      scan_drive[64 +: WIDTH] = coefficients[WIDTH - 1:0];
      shadow_before = shadow_pair;
      next_before = next_pair;
      @(negedge clk);
      if (shadow_pair !== coefficients || next_pair !== (scan_drive[34] ? shadow_before : UNIT_PAIR)
          || live_pair !== next_before) begin
        scan_errors++;
        if (scan_errors <= 5) $display("width %0d: a coefficient pair did not take its data path in scan", WIDTH);
      end
    endtask
  end

  always @(posedge clk) begin
    if (!rst) cycle <= cycle + 1;
  end

  initial begin
    int total;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    wait (cycle == CYCLES + ROTATOR_LATENCY + 2);

    @(negedge clk);
    scanning = 1'b1;
    scan_en = 1'b1;
    repeat (10) begin
      fork
        g_width[0].scan_cycle();
        g_width[1].scan_cycle();
        g_width[2].scan_cycle();
        g_width[3].scan_cycle();
        g_width[4].scan_cycle();
      join
    end
    scan_en = 1'b0;
    scan_errors += gate_probe_pkg::scan_faults(2 * WIDTHS);
    $display("%0d coefficient hold errors, %0d scan errors", hold_errors, scan_errors);

    total = hold_errors + scan_errors + gate_probe_pkg::stuck_faults();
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
