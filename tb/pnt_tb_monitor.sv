// East output monitor and block scoreboard
module pnt_tb_monitor
  import pnt_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  longint      core_cycle,
  input  logic [33:0] out0_data,
  input  logic [33:0] out1_data,
  input  logic [33:0] out2_data,
  input  logic [33:0] out3_data,
  input  logic        out_valid,
  input  logic        out_sob
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int BLOCK_WORDS = BANDS * BINS;

  // expected blocks of the case
  logic [33:0] expected[MAX_BLOCKS * BLOCK_WORDS];
  int          expected_blocks = 0;

  // enabled by the test once the first reset has acted
  bit checking = 0;
  int failures = 0;

  // block being received
  logic [33:0] current[BLOCK_WORDS];
  int          count = 0;
  longint      start_cycle = 0;

  // scoreboard
  bit     synced = 0;
  int     next_index = 0;
  int     syncs = 0;
  int     first_index = -1;
  int     matched = 0;
  int     received = 0;
  longint match_start[MAX_BLOCKS];
  int     last_index = -1;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL: output at cycle %0d: %s", core_cycle, message);
    end
  endfunction

  function automatic void load(string path, int blocks);
    expected_blocks = blocks;
    $readmemh(path, expected, 0, blocks * BLOCK_WORDS - 1);
  endfunction

  // After the test has disturbed lock, blocks already scheduled still come out in order, and the
  // first block after a gap in the output may start anywhere in the case.
  bit     resync_armed = 0;
  longint last_end = -2;

  function automatic void resync();
    resync_armed = 1;
  endfunction

  function automatic int first_difference(int index);
    for (int word = 0; word < BLOCK_WORDS; word++) begin
      if (current[word] !== expected[index * BLOCK_WORDS + word]) begin
        return word;
      end
    end
    return -1;
  endfunction

  function automatic void block_done();
    int difference;
    int found;
    int guess;

    received++;
    if (expected_blocks == 0) begin
      fail("an output block with no expected blocks loaded");
      return;
    end

    if (synced) begin
      difference = first_difference(next_index);
      if (difference >= 0) begin
        fail($sformatf("block %0d, band %0d, bin %0d: got %09h, expected %09h", next_index,
                       difference / BINS, difference % BINS, current[difference],
                       expected[next_index * BLOCK_WORDS + difference]));
        synced = 0;
        return;
      end
      found = next_index;
    end else begin
      found = -1;
      for (int index = 0; index < expected_blocks && found < 0; index++) begin
        if (first_difference(index) < 0) begin
          found = index;
        end
      end
      if (found < 0) begin
        guess = received - 1;
        if (guess >= expected_blocks) guess = expected_blocks - 1;
        difference = first_difference(guess);
        fail($sformatf("block matches no expected block (against block %0d: band %0d, bin %0d, got %09h, expected %09h)",
                       guess, difference / BINS, difference % BINS, current[difference],
                       expected[guess * BLOCK_WORDS + difference]));
        return;
      end
      syncs++;
      if (first_index < 0) begin
        first_index = found;
      end
    end

    // a looped case starts over at its first block
    matched++;
    match_start[found] = start_cycle;
    last_index = found;
    next_index = (found + 1) % expected_blocks;
    synced = 1;
  endfunction

  // output rules, sampled on every core edge
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      count = 0;
      synced = 0;
    end else if (checking) begin
      if ($isunknown({out_valid, out_sob})) begin
        fail("out_valid or out_sob unknown");
      end else if (!out_valid) begin
        if (out_sob) begin
          fail("out_sob without out_valid");
        end
        if ({out0_data, out1_data, out2_data, out3_data} !== '0) begin
          fail("out_data not 0 while out_valid is 0");
        end
        if (count > 0) begin
          fail($sformatf("partial block, out_valid fell after %0d bins", count));
          count = 0;
        end
      end else begin
        if (out_sob) begin
          if (count > 0) begin
            fail($sformatf("out_sob after %0d bins of a block", count));
          end
          if (resync_armed && core_cycle != last_end + 1) begin
            synced = 0;
            resync_armed = 0;
          end
          count = 0;
          start_cycle = core_cycle;
        end else if (count == 0) begin
          fail("out_valid without out_sob at the start of a block");
        end

        if (out_sob || count > 0) begin
          current[count] = out0_data;
          current[BINS + count] = out1_data;
          current[2 * BINS + count] = out2_data;
          current[3 * BINS + count] = out3_data;
          count++;
          if (count == BINS) begin
            block_done();
            count = 0;
            last_end = core_cycle;
          end
        end
      end
    end
  end

endmodule
