// Reset sequencer of one receive lane.
// The lane is put into flush and its write side into reset, the read pointer is
// cleared once the write side acknowledges, and flush is released four cycles
// after the acknowledge falls again. A wait for the acknowledge that lasts 1024
// cycles raises one timeout pulse, which is how a stopped forwarded clock shows.
module pnt_reset_sequencer (
  input  logic clk,
  input  logic rst,
  input  logic lane_reset,
  input  logic wr_reset_ack,
  output logic wr_reset_req,
  output logic rd_clear,
  output logic flush,
  output logic timeout
);

  typedef enum logic [2:0] {
    RESET,
    CLEAR,
    RELEASE,
    SETTLE,
    IDLE
  } state_t;

  localparam int CLEAR_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int TIMEOUT_CYCLES = 1024;

  state_t      state;
  logic [10:0] count;
  logic        waiting;

  assign waiting = state == RESET || state == RELEASE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= RESET;
      count   <= '0;
      timeout <= 1'b0;
    end else begin
      timeout <= waiting && count == 11'(TIMEOUT_CYCLES - 1);

      if (count != 11'(TIMEOUT_CYCLES)) begin
        count <= count + 1'b1;
      end

      case (state)
        RESET: begin
          if (wr_reset_ack) begin
            state <= CLEAR;
            count <= '0;
          end
        end

        // The read pointer jumps to 0 here, so the write side must stay in
        // reset for a few cycles more while its synchronizer settles.
        CLEAR: begin
          if (count >= 11'(CLEAR_CYCLES - 1) && !lane_reset) begin
            state <= RELEASE;
            count <= '0;
          end
        end

        RELEASE: begin
          if (!wr_reset_ack) begin
            state <= SETTLE;
            count <= '0;
          end
        end

        SETTLE: begin
          if (count == 11'(SETTLE_CYCLES - 1)) begin
            state <= IDLE;
          end
        end

        // idle
        default: begin
          if (lane_reset) begin
            state <= RESET;
            count <= '0;
          end
        end
      endcase
    end
  end

  // The request crosses into the lane's forwarded clock, so it leaves from a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_reset_req <= 1'b1;
    end else begin
      wr_reset_req <= state == RESET || state == CLEAR;
    end
  end

  assign rd_clear     = state == CLEAR;
  assign flush        = state != IDLE;

endmodule
