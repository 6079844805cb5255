// Smoother unit testbench: schedule, lag phases and band phases against the model
`timescale 1ns / 1ps

module pnt_smoother_tb;
  import pnt_pkg::*;

  localparam int WORDS = 24;
  localparam int MAX_RECORDS = 1024;

  localparam int TAKEN = 0;
  localparam int ABORTED = 1;

  // cycles after time 0
  localparam int VECTOR_AT[3] = '{8, 28, 48};
  localparam int ROTATE_AT[3] = '{76, 124, 172};
  localparam int LOAD_AT[3] = '{96, 144, 192};
  localparam int CHECK_AT = 200;
  localparam int READ_AT = 246;
  localparam int OUTPUT_END = 766;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // smoother inputs
  logic                  in_valid = 1'b0;
  logic                  in_last = 1'b0;
  logic                  in_first = 1'b0;
  logic                  in_abort = 1'b0;
  logic                  locked = 1'b0;
  logic [5:0]            in_block = '0;
  logic [2:0]            xc_done = '0;
  logic [2:0][25:0]      xc_re = '0;
  logic [2:0][25:0]      xc_im = '0;
  logic [2:0][5:0]       xc_count = '0;
  logic [31:0]           cfg_n0 = '0;
  logic [31:0]           cfg_floor = '0;
  logic [31:0]           cfg_q_phase = '0;
  logic [31:0]           cfg_q_step = '0;

  // smoother outputs
  logic                  cordic_start;
  logic                  cordic_mode;
  logic [25:0]           cordic_re;
  logic [25:0]           cordic_im;
  logic [15:0]           cordic_angle;
  logic                  cordic_done;
  logic [15:0]           cordic_result_angle;
  logic [19:0]           cordic_mag;
  logic [4:0]            cordic_shift;
  logic [COEF_WIDTH-1:0] cordic_cos;
  logic [COEF_WIDTH-1:0] cordic_sin;
  logic [3:1]            coef_load;
  logic                  rd_start;
  logic [1:0]            rd_slot;
  logic [5:0]            rd_block;
  logic                  evt_t0;
  logic                  output_idle;
  logic [2:0][23:0]      st_phase;
  logic [2:0][15:0]      st_angle;
  logic [2:0][19:0]      st_mag;
  logic [2:0][4:0]       st_shift;
  logic [3:1][23:0]      st_theta;
  logic [2:0]            st_skipped;

  pnt_smoother dut (
    .clk                 (clk),
    .rst                 (rst),
    .in_valid            (in_valid),
    .in_last             (in_last),
    .in_first            (in_first),
    .in_abort            (in_abort),
    .locked              (locked),
    .in_block            (in_block),
    .xc_done             (xc_done),
    .xc_re               (xc_re),
    .xc_im               (xc_im),
    .xc_count            (xc_count),
    .cordic_start        (cordic_start),
    .cordic_mode         (cordic_mode),
    .cordic_re           (cordic_re),
    .cordic_im           (cordic_im),
    .cordic_angle        (cordic_angle),
    .cordic_done         (cordic_done),
    .cordic_result_angle (cordic_result_angle),
    .cordic_mag          (cordic_mag),
    .cordic_shift        (cordic_shift),
    .cfg_n0              (cfg_n0),
    .cfg_floor           (cfg_floor),
    .cfg_q_phase         (cfg_q_phase),
    .cfg_q_step          (cfg_q_step),
    .coef_load           (coef_load),
    .rd_start            (rd_start),
    .rd_slot             (rd_slot),
    .rd_block            (rd_block),
    .evt_t0              (evt_t0),
    .output_idle         (output_idle),
    .st_phase            (st_phase),
    .st_angle            (st_angle),
    .st_mag              (st_mag),
    .st_shift            (st_shift),
    .st_theta            (st_theta),
    .st_skipped          (st_skipped)
  );

  pnt_cordic u_cordic (
    .clk       (clk),
    .rst       (rst),
    .start     (cordic_start),
    .mode      (cordic_mode),
    .vec_re    (cordic_re),
    .vec_im    (cordic_im),
    .rot_angle (cordic_angle),
    .done      (cordic_done),
    .angle     (cordic_result_angle),
    .mag       (cordic_mag),
    .shift     (cordic_shift),
    .cos_out   (cordic_cos),
    .sin_out   (cordic_sin)
  );

  // vectors
  logic [31:0] vectors[1 + MAX_RECORDS * WORDS];
  int          records;
  int          errors = 0;
  int          taken = 0;
  int          skips = 0;
  int          restarts = 0;
  int          outputs = 0;

  function automatic logic [31:0] word(int record, int index);
    return vectors[1 + record * WORDS + index];
  endfunction

  // expectations of the block in flight
  longint      cycle = 0;
  longint      zero_cycle = -100000;
  longint      busy_until = -1;
  logic [31:0] expect_words[WORDS];

  task automatic fail(string what);
    errors++;
    $display("BENCH FAIL cycle %0d (%0d after time 0): %s", cycle, cycle - zero_cycle, what);
  endtask

  // One call per cycle: inputs are set after the falling edge, outputs checked once they settle.
  task automatic check_cycle();
    longint since = cycle - zero_cycle;
    logic   output_due = expect_words[0][5];
    logic   start_expected = 1'b0;
    logic   mode_expected = 1'b0;
    logic [3:1] load_expected = '0;

    for (int k = 0; k < 3; k++) begin
      if (since == VECTOR_AT[k]) begin
        start_expected = 1'b1;
        if (cordic_re != expect_words[1 + 2 * k][25:0] || cordic_im != expect_words[2 + 2 * k][25:0]) begin
          fail($sformatf("vectoring %0d input %h %h", k, cordic_re, cordic_im));
        end
      end
      if (since == ROTATE_AT[k]) begin
        start_expected = 1'b1;
        mode_expected = 1'b1;
        if (cordic_angle != expect_words[17 + k][23:8]) begin
          fail($sformatf("rotation %0d angle %h, expected %h", k + 1, cordic_angle, expect_words[17 + k][23:8]));
        end
      end
      if (since == LOAD_AT[k]) begin
        load_expected[k + 1] = 1'b1;
      end
    end

    if (cordic_start !== start_expected || (start_expected && cordic_mode !== mode_expected)) begin
      fail($sformatf("cordic_start %b mode %b", cordic_start, cordic_mode));
    end
    if (coef_load !== load_expected) begin
      fail($sformatf("coef_load %b, expected %b", coef_load, load_expected));
    end

    if (since == CHECK_AT) begin
      for (int k = 0; k < 3; k++) begin
        if (st_phase[k] !== expect_words[14 + k][23:0]) begin
          fail($sformatf("lag phase %0d %h, expected %h", k, st_phase[k], expect_words[14 + k][23:0]));
        end
        if (st_theta[k + 1] !== expect_words[17 + k][23:0]) begin
          fail($sformatf("theta %0d %h, expected %h", k + 1, st_theta[k + 1], expect_words[17 + k][23:0]));
        end
      end
      if (st_skipped !== expect_words[20][2:0]) begin
        fail($sformatf("skipped %b, expected %b", st_skipped, expect_words[20][2:0]));
      end
    end

    if (rd_start !== (since == READ_AT && output_due)) begin
      fail($sformatf("rd_start %b", rd_start));
    end
    if (rd_start && (rd_block !== expect_words[0][17:12] || rd_slot !== expect_words[0][13:12])) begin
      fail($sformatf("rd_block %0d rd_slot %0d, expected %0d", rd_block, rd_slot, expect_words[0][17:12]));
    end

    if (evt_t0 !== (since == 0)) begin
      fail($sformatf("evt_t0 %b", evt_t0));
    end
    if (output_idle !== (cycle > busy_until)) begin
      fail($sformatf("output_idle %b", output_idle));
    end
  endtask

  task automatic next_cycle();
    @(posedge clk);
    cycle++;
    @(negedge clk);
    in_valid = 1'b0;
    in_last = 1'b0;
    in_abort = 1'b0;
    xc_done = '0;
  endtask

  // every cycle after time 0: correlations not yet valid, then the block's
  task automatic settle_and_check();
    longint since;
    since = cycle - zero_cycle;
    if (since > 0 && since < 8) begin
      xc_re = {$urandom, $urandom};
      xc_im = {$urandom, $urandom};
      xc_count = {$urandom, $urandom};
    end else if (since == 8) begin
      xc_done = '1;
      for (int k = 0; k < 3; k++) begin
        xc_re[k] = expect_words[1 + 2 * k][25:0];
        xc_im[k] = expect_words[2 + 2 * k][25:0];
        xc_count[k] = expect_words[7 + k][5:0];
      end
    end
    #0.1;
    check_cycle();
  endtask

  task automatic idle_cycles(int count, logic lock, logic first);
    for (int i = 0; i < count; i++) begin
      next_cycle();
      locked = lock;
      in_first = first;
      in_valid = $urandom_range(0, 3) != 0;
      // a block end while unlocked must not count
      in_last = !lock && $urandom_range(0, 50) == 0;
      if (lock && !in_valid) begin
        in_last = $urandom_range(0, 20) == 0;
      end
      settle_and_check();
    end
  endtask

  task automatic block_end(int record);
    logic [31:0] control = word(record, 0);
    logic [31:0] skipped = word(record, 20);

    next_cycle();
    locked = 1'b1;
    in_first = control[4];
    in_valid = 1'b1;
    in_last = 1'b1;
    in_block = control[11:6];
    #0.1;
    if (evt_t0 !== 1'b1) begin
      fail("no evt_t0 at time 0");
    end

    // the block before is still checked up to here
    zero_cycle = cycle;
    for (int i = 0; i < WORDS; i++) begin
      expect_words[i] = word(record, i);
    end
    check_cycle();
    if (busy_until < cycle + READ_AT) begin
      busy_until = cycle + READ_AT;
    end
    if (control[5]) begin
      busy_until = cycle + OUTPUT_END;
      outputs++;
    end
    taken++;
    restarts += int'(control[4]);
    for (int k = 0; k < 3; k++) begin
      skips += int'(skipped[k]);
    end

    // settings switch after time 0
    next_cycle();
    in_first = 1'b0;
    cfg_n0 = word(record, 10);
    cfg_floor = word(record, 11);
    cfg_q_phase = word(record, 12);
    cfg_q_step = word(record, 13);
    settle_and_check();
  endtask

  initial begin
    string path;
    int    watchdog_cycles;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/smoother/unit/vectors.hex";
    end
    $readmemh(path, vectors);
    records = vectors[0];
    if (records <= 0 || records > MAX_RECORDS) begin
      $display("BENCH FAIL no vectors in %s", path);
      $fatal(1);
    end
    for (int i = 0; i < WORDS; i++) begin
      expect_words[i] = '0;
    end

    // fault run: one expected lag phase is off by one LSB, which must be reported
    if ($test$plusargs("fault")) begin
      vectors[1 + 10 * WORDS + 14] ^= 32'd1;
    end

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    idle_cycles(20, 1'b0, 1'b0);
    for (int record = 0; record < records; record++) begin
      logic [31:0] control;
      int          length;
      control = word(record, 0);
      length = int'(control[31:20]);
      if (control[3:0] == TAKEN) begin
        // time 0 comes at least one block after the one before
        idle_cycles(510 + length, 1'b1, control[4]);
        block_end(record);
      end else begin
        idle_cycles(length, 1'b1, 1'b0);
        next_cycle();
        locked = 1'b0;
        in_abort = control[3:0] == ABORTED;
        settle_and_check();
        idle_cycles(700, 1'b0, 1'b0);
      end
    end
    idle_cycles(800, 1'b0, 1'b0);

    $display("blocks %0d, restarts %0d, skipped measurements %0d, output blocks %0d", taken, restarts, skips, outputs);
    if (errors == 0 && taken > 100 && skips > 10 && restarts > 2) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("smoother results differ from the model");
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
