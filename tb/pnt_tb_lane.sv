// One channelizer lane: forwarded clock with a wandering phase, and the bins launched around it
module pnt_tb_lane
  import pnt_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  longint      core_cycle,
  output logic        fwd_clk,
  output logic [31:0] rx_data,
  output logic        rx_valid,
  output logic        rx_sob
);

  timeunit 1ps;
  timeprecision 1ps;

  // window in which the pins hold a bin, either side of the rising edge
  localparam int VALID_PS = 200;

  lane_item_t queue[$];
  int         stall_cycles = 0;
  bit         clock_running = 1;
  bit         drop_sob = 0;
  int         extra_sob_after = 0;

  int period_ps = 941;
  int phase_ps = 100 + 150 * LANE;
  int wander_ps = 150;
  int wander = 0;
  int wander_step = 1;

  // what the pins showed at the last rising edge
  lane_item_t presented;
  longint     popped = 0;
  longint     block_end_cycle[int];
  longint     block_start_cycle[int];

  function automatic void push(lane_item_t item);
    queue.push_back(item);
  endfunction

  function automatic int depth();
    return queue.size();
  endfunction

  // idle cycles sent ahead of the queue
  function automatic void stall(int cycles);
    stall_cycles += cycles;
  endfunction

  function automatic void set_clock(bit running);
    clock_running = running;
  endfunction

  function automatic void set_wander(int amplitude_ps);
    wander_ps = amplitude_ps;
  endfunction

  function automatic void set_period(int ps);
    period_ps = ps;
  endfunction

  // queue and faults dropped, clock running, and the counts of a fresh run
  function automatic void restart();
    queue.delete();
    stall_cycles = 0;
    clock_running = 1;
    drop_sob = 0;
    extra_sob_after = 0;
    popped = 0;
    block_start_cycle.delete();
    block_end_cycle.delete();
  endfunction

  // the next start of block goes out without its sob
  function automatic void lose_next_sob();
    drop_sob = 1;
  endfunction

  // a sob on the bin sent this many valid cycles from now
  function automatic void misplace_sob(int cycles);
    extra_sob_after = cycles;
  endfunction

  function automatic longint end_cycle(int block);
    if (block_end_cycle.exists(block)) begin
      return block_end_cycle[block];
    end
    return -1;
  endfunction

  function automatic longint start_cycle(int block);
    if (block_start_cycle.exists(block)) begin
      return block_start_cycle[block];
    end
    return -1;
  endfunction

  function automatic lane_item_t next_item();
    lane_item_t item;
    item = '{valid: 1'b0, sob: 1'b0, data: 32'h0, block: -1, bin: -1};
    if (stall_cycles > 0) begin
      stall_cycles--;
    end else if (queue.size() > 0) begin
      item = queue.pop_front();
      popped++;
    end

    // injected sob faults
    if (item.valid && item.sob && drop_sob) begin
      item.sob = 1'b0;
      drop_sob = 0;
    end
    if (item.valid && extra_sob_after > 0) begin
      extra_sob_after--;
      if (extra_sob_after == 0) begin
        item.sob = 1'b1;
      end
    end
    return item;
  endfunction

  // The pins show X outside the valid window, so a four-state run catches a capture on the wrong
  // edge or a path that samples the pins through anything but the capture column.
  initial begin
    lane_item_t item;
    int half_ps;
    int this_period;

    fwd_clk = 1'b0;
    rx_data = 'x;
    rx_valid = 1'bx;
    rx_sob = 1'bx;
    presented = '{valid: 1'b0, sob: 1'b0, data: 32'h0, block: -1, bin: -1};
    #(phase_ps);

    forever begin
      half_ps = period_ps / 2;

      // slow triangular phase wander, one picosecond per cycle
      if (wander >= wander_ps) begin
        wander_step = -1;
      end else if (wander <= -wander_ps) begin
        wander_step = 1;
      end
      wander += wander_step;
      this_period = period_ps + wander_step;

      item = next_item();
      rx_data = item.data;
      rx_valid = item.valid;
      rx_sob = item.sob;
      #(VALID_PS);

      if (clock_running) begin
        fwd_clk = 1'b1;
        presented = item;
        if (item.valid && item.bin == 0) begin
          block_start_cycle[item.block] = core_cycle;
        end
        if (item.valid && item.bin == BINS - 1) begin
          block_end_cycle[item.block] = core_cycle;
        end
      end
      #(VALID_PS);

      rx_data = 'x;
      rx_valid = 1'bx;
      rx_sob = 1'bx;
      #(half_ps - VALID_PS);

      fwd_clk = 1'b0;
      #(this_period - half_ps - VALID_PS);
    end
  end

endmodule
