// Lane aligner: finds a common block start on the four lanes and reads them in lockstep.
// While unlocked it drops bins until a sob is at every head, and locks when all
// four show within 12 cycles. Once locked it reads all four lanes in every
// cycle in which all have data and counts the bin index. Any error or busy lane
// drops lock, and after that or a failed window it stops reading until every
// lane has overflowed and drained empty, so no FIFO takes a backlog into the
// next hunt.
module pnt_align (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       lane_avail,
  input  logic [3:0][32:0] lane_data,
  input  logic [3:0]       lane_busy,
  input  logic [3:0]       lane_overflow,
  input  logic             cfg_ready,
  output logic [3:0]       lane_rd,
  output logic             in_valid,
  output logic [3:0][31:0] in_data,
  output logic [8:0]       in_index,
  output logic             in_sob,
  output logic             in_last,
  output logic [5:0]       in_block,
  output logic             in_first,
  output logic             in_abort,
  output logic             locked,
  output logic [3:0]       err_sob_misplaced,
  output logic [3:0]       err_sob_missing,
  output logic [3:0]       err_overflow,
  output logic [3:0]       err_starved
);

  typedef enum logic [2:0] {
    WAIT,
    HUNT,
    LOCKED,
    STALL,
    DRAIN
  } state_t;

  localparam int WINDOW_CYCLES = 12;
  localparam int STARVE_CYCLES = 12;

  // A stall this long fills a FIFO under continuous traffic from any level,
  // counting the round trip of its pointers.
  localparam int STALL_CYCLES = 24;
  localparam int DRAIN_LIMIT = 63;

  state_t     state;
  logic [5:0] timer;
  logic [8:0] index;
  logic [3:0] head_sob;
  logic       any_busy;
  logic       all_avail;

  for (genvar k = 0; k < 4; k++) begin : g_head
    assign head_sob[k] = lane_data[k][32];
  end

  assign any_busy  = |lane_busy;
  assign all_avail = &lane_avail;

  // hunt
  logic all_sob;
  logic window_open;
  logic lock_pending;
  logic lock_now;
  logic window_failed;

  assign all_sob       = &(lane_avail & head_sob);
  assign window_open   = |(lane_avail & head_sob);
  assign window_failed = state == HUNT && window_open && !all_sob && !lock_pending
                         && timer == 6'(WINDOW_CYCLES - 1);

  // The four sobs are read one cycle after they all show, so that no read
  // decision waits for the head word of another lane.
  assign lock_now = state == HUNT && lock_pending && !any_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_pending <= 1'b0;
    end else begin
      lock_pending <= state == HUNT && all_sob && !any_busy && !lock_pending;
    end
  end

  // starvation, per lane
  logic [3:0][3:0] starve_count;
  logic [3:0]      starving;
  logic [3:0]      starve_expired;

  for (genvar k = 0; k < 4; k++) begin : g_starve
    assign starving[k]       = state == LOCKED && !lane_avail[k] && |(lane_avail & ~(4'b1 << k));
    assign starve_expired[k] = starving[k] && starve_count[k] == 4'(STARVE_CYCLES);

    always_ff @(posedge clk) begin
      if (rst || !starving[k]) begin
        starve_count[k] <= '0;
      end else begin
        starve_count[k] <= starve_count[k] + 1'b1;
      end
    end
  end

  // lock checks
  logic       expect_sob;
  logic [3:0] sob_wrong;
  logic       lock_lost;
  logic       read_locked;
  logic       present;

  assign expect_sob = index == '0;
  assign sob_wrong  = all_avail ? (head_sob ^ {4{expect_sob}}) : 4'b0;
  assign lock_lost  = state == LOCKED && (any_busy || |sob_wrong || |lane_overflow || |starve_expired);

  // The read leaves the sob check out, to keep the head words off the path to
  // the read pointers. A word read with a wrong sob is dropped with the lock.
  assign read_locked = state == LOCKED && all_avail && !any_busy && !(|lane_overflow)
                       && !(|starve_expired);
  assign present     = lock_now || (read_locked && !lock_lost);

  // read decision
  always_comb begin
    case (state)
      HUNT:    lane_rd = lock_now ? 4'b1111 : (lane_avail & ~head_sob);
      LOCKED:  lane_rd = {4{read_locked}};
      STALL:   lane_rd = 4'b0;
      default: lane_rd = lane_avail;
    endcase
  end

  // state
  logic [3:0] drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= WAIT;
      timer   <= '0;
      drained <= '0;
    end else begin
      timer <= timer + 1'b1;

      case (state)
        WAIT: begin
          timer <= '0;
          if (!any_busy && cfg_ready) begin
            state <= HUNT;
          end
        end

        HUNT: begin
          if (!window_open) begin
            timer <= '0;
          end

          if (any_busy) begin
            state <= STALL;
            timer <= '0;
          end else if (lock_now) begin
            state <= LOCKED;
          end else if (window_failed) begin
            state <= STALL;
            timer <= '0;
          end
        end

        LOCKED: begin
          if (lock_lost) begin
            state <= STALL;
            timer <= '0;
          end
        end

        STALL: begin
          drained <= '0;
          if (timer == 6'(STALL_CYCLES - 1)) begin
            state <= DRAIN;
            timer <= '0;
          end
        end

        // drain
        default: begin
          drained <= drained | ~lane_avail;
          if (&drained) begin
            state <= WAIT;
          end else if (timer == 6'(DRAIN_LIMIT)) begin
            state <= STALL;
            timer <= '0;
          end
        end
      endcase
    end
  end

  // bin index of the next read
  always_ff @(posedge clk) begin
    if (rst || lock_lost) begin
      index <= '0;
    end else if (present) begin
      index <= index + 1'b1;
    end
  end

  // presented bins
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_index <= '0;
      in_sob   <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= present;
      in_sob   <= present && index == '0;
      in_last  <= present && index == 9'(pnt_pkg::BINS - 1);
      if (present) begin
        in_index <= index;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_data
    always_ff @(posedge clk) begin
      if (lock_now || read_locked) begin
        in_data[k] <= lane_data[k][31:0];
      end
    end
  end

  // block count and first block
  always_ff @(posedge clk) begin
    if (rst) begin
      in_block <= '0;
      in_first <= 1'b0;
    end else begin
      if (in_valid && in_last) begin
        in_block <= in_block + 1'b1;
      end

      if (lock_now) begin
        in_first <= 1'b1;
      end else if (lock_lost || (in_valid && in_last)) begin
        in_first <= 1'b0;
      end
    end
  end

  // lock and errors
  always_ff @(posedge clk) begin
    if (rst) begin
      locked            <= 1'b0;
      in_abort          <= 1'b0;
      err_sob_misplaced <= '0;
      err_sob_missing   <= '0;
      err_overflow      <= '0;
      err_starved       <= '0;
    end else begin
      locked   <= (state == LOCKED && !lock_lost) || lock_now;
      in_abort <= lock_lost && index != '0;

      // A busy lane drops lock with no error bit. An overflow that comes while
      // another lane is empty was caused by that lane stalling the lockstep
      // read, so the empty lane is reported instead of the full one.
      if (lock_lost && !any_busy) begin
        err_sob_misplaced <= sob_wrong & head_sob;
        err_sob_missing   <= sob_wrong & ~head_sob;
        err_overflow      <= |starving ? 4'b0 : lane_overflow;
        err_starved       <= starve_expired | (|lane_overflow ? starving : 4'b0);
      end else begin
        err_sob_misplaced <= '0;
        err_sob_missing   <= '0;
        err_overflow      <= '0;
        err_starved       <= '0;
      end
    end
  end

endmodule
