// Unit testbench of the rotators at every coefficient width, against the reference model
`timescale 1ns / 1ps

module rotator_tb;
  import pnt_pkg::*;

  localparam int CYCLES = 4000;
  localparam int FIRST_WIDTH = 10;
  localparam int WIDTHS = 5;

  // directed bins, numbered as in rotator_vectors.py, and bins cut by a reset
  localparam int TAGS = 22;
  localparam int TAG_IN_FLIGHT = 21;

  string folder;
  string fault;
  bit    late_switch;
  bit    early_switch;
  int    fault_errors = 0;

  // The fault runs expect the coefficient switch one bin late or one bin early against a correct
  // rotator, and must fail.
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/buffers/unit";
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    late_switch = fault == "late_switch";
    early_switch = fault == "early_switch";
    if (fault != "" && !late_switch && !early_switch) begin
      $display("unknown fault %s", fault);
      fault_errors++;
    end
  end

  function automatic string plural(int count, string unit);
    if (count == 1) return $sformatf("%0d %s", count, unit);
    return $sformatf("%0d %ss", count, unit);
  endfunction

  function automatic string tag_name(int tag, logic sob);
    if (tag >= 1 && tag <= 4) return $sformatf("block start after %s, first bin", plural(tag - 1, "idle cycle"));
    if (tag >= 5 && tag <= 8) return $sformatf("block start after %s, bin before", plural(tag - 5, "idle cycle"));
    if (tag >= 9 && tag <= 11) return $sformatf("first bin, load %s before", plural(12 - tag, "cycle"));
    if (tag == 12) return "first bin, load in the same cycle";
    if (tag >= 13 && tag <= 14) return $sformatf("first bin, load %s after", plural(tag - 12, "cycle"));
    if (tag >= 15 && tag <= 17) return $sformatf("bin after an in-block gap of %s", plural(tag - 14, "cycle"));
    if (tag == 18) return "bin in the first cycle after a reset";
    if (tag == 19) return "first bin in the first cycle after a reset";
    if (tag == 20) return "bin offered during a reset";
    if (tag == TAG_IN_FLIGHT) return "bin in flight at a reset";
    return sob ? "first bin" : "bin";
  endfunction

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic scanning = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  int errors [WIDTHS];
  int checked [WIDTHS];
  int tag_errors [WIDTHS][TAGS];
  int tag_checked [WIDTHS][TAGS];
  int hold_errors = 0;
  int scan_errors = 0;

  bind pnt_clock_gate gate_probe u_probe (.*);

  for (genvar w = 0; w < WIDTHS; w++) begin : g_width
    localparam int WIDTH = FIRST_WIDTH + w;

    logic [95:0] stimulus [CYCLES];
    logic [191:0] expected [CYCLES];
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

    // A reset drops every bin that has entered the pipeline and not yet reached out_valid.
    function automatic bit in_flight_at_reset(int source);
      for (int k = 1; k < ROTATOR_LATENCY; k++) begin
        if (source + k < CYCLES && stimulus[source + k][36]) return 1'b1;
      end
      return 1'b0;
    endfunction

    // outputs against the model's result for the inputs ROTATOR_LATENCY cycles earlier
    always @(posedge clk) begin
      if (!rst && cycle >= ROTATOR_LATENCY && cycle < CYCLES + ROTATOR_LATENCY) begin
        logic [191:0] want;
        logic         want_valid;
        logic         want_sob;
        logic [33:0]  want_bin;
        int           source;
        int           tag;
        source = cycle - ROTATOR_LATENCY;
        want = expected[source];
        want_valid = want[35];
        want_sob = want[34];
        want_bin = late_switch ? want[97:64] : early_switch ? want[161:128] : want[33:0];
        tag = want[47:40];
        if (want_valid && in_flight_at_reset(source)) begin
          want_valid = 1'b0;
          want_sob = 1'b0;
          tag = TAG_IN_FLIGHT;
        end

        if (out_valid !== want_valid || out_sob !== want_sob || (want_valid && out_bin !== want_bin)) begin
          errors[w]++;
          tag_errors[w][tag]++;
          if (tag_errors[w][tag] <= 2)
            $display("width %0d cycle %0d: mismatch at %s: valid %b sob %b bin %h, expected %b %b %h", WIDTH,
                     cycle, tag_name(tag, want_sob), out_valid, out_sob, out_bin, want_valid, want_sob, want_bin);
        end
        if (want_valid) checked[w]++;
        if (tag != 0) tag_checked[w][tag]++;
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

    total = hold_errors + scan_errors + fault_errors + gate_probe_pkg::stuck_faults();
    for (int w = 0; w < WIDTHS; w++) begin
      $display("width %0d: %0d bins checked, %0d errors", FIRST_WIDTH + w, checked[w], errors[w]);
      total += errors[w];
      if (checked[w] < 1000) total++;
    end

    // every directed case must have been checked at every width
    for (int tag = 1; tag < TAGS; tag++) begin
      int tag_total;
      int tag_wrong;
      tag_total = 0;
      tag_wrong = 0;
      for (int w = 0; w < WIDTHS; w++) begin
        tag_total += tag_checked[w][tag];
        tag_wrong += tag_errors[w][tag];
        if (tag_checked[w][tag] == 0) begin
          $display("width %0d: no %s checked", FIRST_WIDTH + w, tag_name(tag, 1'b0));
          total++;
        end
      end
      $display("%s: %0d checked, %0d wrong", tag_name(tag, 1'b0), tag_total, tag_wrong);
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
