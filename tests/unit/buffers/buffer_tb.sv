// Unit testbench of the block buffer
`timescale 1ns / 1ps

module buffer_tb;
  import pnt_pkg::*;

  // run settings
  int unsigned seed;
  int          stall_percent;
  int          blocks;
  int          abort_block;
  bit          phase_sweep;
  string       misuse;
  bit          core_reset;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 30;
    if (!$value$plusargs("blocks=%d", blocks)) blocks = 12;
    if (!$value$plusargs("abort=%d", abort_block)) abort_block = -1;
    phase_sweep = $test$plusargs("sweep");

    // a reset in mid-playback, and a playback that starts in the first cycle after it
    core_reset = $test$plusargs("reset");

    // schedule faults that the buffer's own assertions must catch
    if (!$value$plusargs("misuse=%s", misuse)) misuse = "";
  end

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // dut
  logic        in_valid = 1'b0;
  logic [8:0]  in_index = '0;
  logic [1:0]  in_slot = '0;
  logic        in_abort = 1'b0;
  logic [31:0] in_bin = '0;
  logic        rd_start = 1'b0;
  logic [1:0]  rd_slot = '0;
  logic        out_valid;
  logic        out_sob;
  logic [31:0] out_bin;

  pnt_block_buffer dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_index  (in_index),
    .in_slot   (in_slot),
    .in_abort  (in_abort),
    .in_bin    (in_bin),
    .rd_start  (rd_start),
    .rd_slot   (rd_slot),
    .out_valid (out_valid),
    .out_sob   (out_sob),
    .out_bin   (out_bin)
  );

  // cycle count from the end of reset
  int cycle = -1;

  always @(posedge clk) begin
    if (!rst) cycle <= cycle + 1;
  end

  // written blocks, expected output by cycle
  logic [31:0] block_data [int][512];
  logic [31:0] expect_bin [int];
  bit          expect_sob [int];
  int          errors = 0;
  int          checked_bins = 0;
  int          played_blocks = 0;
  int          start_phases [4] = '{0, 0, 0, 0};
  int          last_complete = -10;
  bit          done_writing = 1'b0;
  int          pending_start_cycle [$];
  int          pending_start_block [$];

  // a block is played back 245 cycles after the block that follows it ends
  localparam int START_OFFSET = LATENCY - ALIGN_LATENCY - BUFFER_LATENCY - ROTATOR_LATENCY - OUTPUT_LATENCY;

  task automatic send_block(input int number, input int cut);
    for (int j = 0; j < 512; j++) begin
      while ($urandom_range(99) < stall_percent) @(negedge clk);
      if (rst) return;
      if (j == cut) begin
        in_abort = 1'b1;
        @(negedge clk);
        in_abort = 1'b0;
        return;
      end
      block_data[number][j] = $urandom;
      in_valid = 1'b1;
      in_index = 9'(j);
      in_slot  = (misuse == "slot" && number == 5) ? 2'(number - 2) : 2'(number);
      in_bin   = block_data[number][j];
      @(negedge clk);

      // two more finished words of the odd macro before the first could be written
      if (misuse == "index" && number == 3 && j == 103) begin
        in_index = 9'd111;
        @(negedge clk);
        in_index = 9'd119;
        @(negedge clk);
      end

      in_valid = 1'b0;
      in_bin   = $urandom;
      if (j == 511) begin
        // this bin was presented in the previous cycle
        if (last_complete == number - 1) begin
          pending_start_cycle.push_back(cycle - 1 + START_OFFSET);
          pending_start_block.push_back(number - 1);
        end
        last_complete = number;
      end
    end
  endtask

  // input side
  initial begin
    void'($urandom(seed));
    repeat (5) @(negedge clk);
    rst = 1'b0;
    for (int n = 0; n < blocks; n++) begin
      if (n == abort_block) begin
        send_block(n, $urandom_range(400, 30));
        last_complete = -10;
        repeat ($urandom_range(40)) @(negedge clk);
      end
      send_block(n, -1);

      // a block cut by reset is sent again once the playback after the reset is over
      if (last_complete != n) begin
        last_complete = -10;
        wait (!rst);
        repeat (600) @(negedge clk);
        n--;
        continue;
      end

      // gaps of 0, 1, 2 and 3 cycles put rd_start on every phase of the frame
      if (phase_sweep) repeat (n % 4) @(negedge clk);
    end
    done_writing = 1'b1;
  end

  // playback requests
  int write_phase [2] = '{-1, -1};
  int write_count [2][256];
  int early_start_cycle = -100;
  int reset_cycle = -100;
  int reset_left = 0;
  int reset_block = -1;
  int resets_done = 0;

  task automatic start_playback(input int number);
    rd_start = 1'b1;
    rd_slot  = 2'(number);
    start_phases[cycle % 4]++;
    played_blocks++;
    for (int j = 0; j < 512; j++) begin
      expect_bin[cycle + BUFFER_LATENCY + j] = block_data[number][j];
      expect_sob[cycle + BUFFER_LATENCY + j] = (j == 0);
    end
  endtask

  always @(negedge clk) begin
    rd_start = 1'b0;
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst = 1'b0;
        start_playback(reset_block);
        resets_done++;
      end
    end
    else if (cycle == reset_cycle) begin
      rst = 1'b1;
      reset_left = 3;
      reset_block = last_complete;
      expect_bin.delete();
      expect_sob.delete();
      pending_start_cycle.delete();
      pending_start_block.delete();

      // the frame starts again after a reset
      write_phase = '{-1, -1};
    end
    else begin
      if (cycle == early_start_cycle) rd_start = 1'b1;
      if (pending_start_cycle.size() > 0 && pending_start_cycle[0] == cycle) begin
        void'(pending_start_cycle.pop_front());
        start_playback(pending_start_block.pop_front());
        if (misuse == "start" && played_blocks == 2) early_start_cycle = cycle + 300;
        if (core_reset && resets_done == 0 && played_blocks == 4) reset_cycle = cycle + 100;
      end
    end
  end

  // output check
  always @(posedge clk) begin
    if (!rst && cycle >= 0) begin
      if (expect_bin.exists(cycle)) begin
        if (out_valid !== 1'b1 || out_sob !== expect_sob[cycle] || out_bin !== expect_bin[cycle]) begin
          errors++;
          if (errors < 10)
            $display("cycle %0d: out_valid %b out_sob %b out_bin %h, expected 1 %b %h",
                     cycle, out_valid, out_sob, out_bin, expect_sob[cycle], expect_bin[cycle]);
        end
        checked_bins++;
        expect_bin.delete(cycle);
      end
      else if (out_valid !== 1'b0 || out_sob !== 1'b0) begin
        errors++;
        if (errors < 10) $display("cycle %0d: out_valid %b out_sob %b, expected 0", cycle, out_valid, out_sob);
      end
    end
  end

  // macro pins: fixed write phase per macro, and every word rewritten

  task automatic check_macro(input int macro, input logic read, input logic write, input logic [7:0] address);
    if (read === 1'b1 && write === 1'b1) begin
      errors++;
      $display("cycle %0d: read and write at macro %0d", cycle, macro);
    end
    if (write === 1'b1) begin
      if (write_phase[macro] < 0) write_phase[macro] = cycle % 4;
      if (write_phase[macro] != cycle % 4) begin
        errors++;
        $display("cycle %0d: macro %0d written off its phase", cycle, macro);
      end
      write_count[macro][address]++;
    end
  endtask

  always @(posedge clk) begin
    if (!rst && cycle >= 0) begin
      check_macro(0, dut.u_sram_even.read, dut.u_sram_even.write, dut.u_sram_even.address);
      check_macro(1, dut.u_sram_odd.read, dut.u_sram_odd.write, dut.u_sram_odd.address);
    end
  end

  // end of run
  initial begin
    int least;
    wait (done_writing);
    wait (pending_start_cycle.size() == 0 && expect_bin.size() == 0);
    repeat (20) @(posedge clk);
    least = 1 << 30;
    for (int m = 0; m < 2; m++)
      for (int a = 0; a < 256; a++)
        if (write_count[m][a] < least) least = write_count[m][a];
    $display("blocks played %0d, bins checked %0d, start phases %0d %0d %0d %0d, fewest writes of a word %0d",
             played_blocks, checked_bins, start_phases[0], start_phases[1], start_phases[2],
             start_phases[3], least);
    if (blocks >= 12 && least < 2) begin
      errors++;
      $display("some word was written fewer than twice");
    end
    if (played_blocks == 0) errors++;
    if (core_reset && resets_done != 1) begin
      errors++;
      $display("the reset in mid-playback did not happen");
    end
    if (phase_sweep && (start_phases[0] == 0 || start_phases[1] == 0 || start_phases[2] == 0 ||
                        start_phases[3] == 0)) begin
      errors++;
      $display("rd_start did not meet every phase of the frame");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(2_000_000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
