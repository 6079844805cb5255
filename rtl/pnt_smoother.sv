// Smoother and block scheduler.
// From time 0 of each block taken while locked, a fixed schedule drives the shared CORDIC through the
// three vectoring passes, runs the three Kalman updates one after another on the filter datapath,
// rotates the three band phases into rotator coefficients and starts the output of the block before.
// The first block after lock restarts the filters and has no block before it to output.
module pnt_smoother
  import pnt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic                  in_last,
  input  logic                  in_first,
  input  logic                  in_abort,
  input  logic                  locked,
  input  logic [5:0]            in_block,
  input  logic [2:0]            xc_done,
  input  logic [2:0][25:0]      xc_re,
  input  logic [2:0][25:0]      xc_im,
  input  logic [2:0][5:0]       xc_count,
  output logic                  cordic_start,
  output logic                  cordic_mode,
  output logic [25:0]           cordic_re,
  output logic [25:0]           cordic_im,
  output logic [15:0]           cordic_angle,
  input  logic                  cordic_done,
  input  logic [15:0]           cordic_result_angle,
  input  logic [19:0]           cordic_mag,
  input  logic [4:0]            cordic_shift,
  input  logic [31:0]           cfg_n0,
  input  logic [31:0]           cfg_floor,
  input  logic [31:0]           cfg_q_phase,
  input  logic [31:0]           cfg_q_step,
  output logic [3:1]            coef_load,
  output logic                  rd_start,
  output logic [1:0]            rd_slot,
  output logic [5:0]            rd_block,
  output logic                  evt_t0,
  output logic                  output_idle,
  output logic [2:0][23:0]      st_phase,
  output logic [2:0][15:0]      st_angle,
  output logic [2:0][19:0]      st_mag,
  output logic [2:0][4:0]       st_shift,
  output logic [3:1][23:0]      st_theta,
  output logic [2:0]            st_skipped
);

  // schedule, in cycles after time 0
  localparam logic [7:0] VECTOR_START = 8'd8;
  localparam logic [7:0] UPDATE_START = 8'd28;
  localparam logic [7:0] ROTATE_START = 8'd76;
  localparam logic [7:0] PASS_CYCLES = 8'd20;
  localparam logic [7:0] UPDATE_CYCLES = 8'd48;
  localparam logic [7:0] READ_START = 8'(LATENCY - ALIGN_LATENCY - BUFFER_LATENCY - ROTATOR_LATENCY - OUTPUT_LATENCY);

  // cycles from rd_start to the last bin at the pins
  localparam logic [9:0] OUTPUT_CYCLES = 10'(BUFFER_LATENCY + ROTATOR_LATENCY + OUTPUT_LATENCY + BINS - 1);

  // time 0 and the schedule counter
  logic       running;
  logic [7:0] time_count;
  logic       time_zero;

  // A block end while the schedule still runs cannot come from the aligner, which needs 512
  // cycles per block. It is ignored, so the schedule in flight completes.
  assign time_zero = in_valid && in_last && locked && !running;
  assign evt_t0 = time_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      time_count <= '0;
    end else if (time_zero) begin
      running <= 1'b1;
      time_count <= 8'd1;
    end else if (running) begin
      time_count <= time_count + 8'd1;
      if (time_count == READ_START) begin
        running <= 1'b0;
      end
    end
  end

  // events of the schedule
  logic [2:0] vector_next;
  logic [2:0] vector_done;
  logic [2:0] update_next;
  logic [3:1] rotate_next;
  logic [3:1] rotate_done;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      vector_next[k] = running && time_count == VECTOR_START + PASS_CYCLES * 8'(k) - 8'd1;
      vector_done[k] = running && cordic_done && time_count == VECTOR_START + PASS_CYCLES * 8'(k + 1);
      update_next[k] = running && time_count == UPDATE_START + UPDATE_CYCLES * 8'(k) - 8'd1;
      rotate_next[k + 1] = running && time_count == ROTATE_START + UPDATE_CYCLES * 8'(k) - 8'd1;
      rotate_done[k + 1] = running && cordic_done && time_count == ROTATE_START + UPDATE_CYCLES * 8'(k) + PASS_CYCLES;
    end
  end

  assign coef_load = rotate_done;

  // CORDIC requests
  logic [1:0] vector_select;
  logic [1:0] rotate_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      cordic_start <= 1'b0;
      cordic_mode <= 1'b0;
      vector_select <= '0;
      rotate_select <= 2'd1;
    end else begin
      cordic_start <= |vector_next || |rotate_next;
      if (|vector_next) begin
        cordic_mode <= 1'b0;
        vector_select <= vector_next[2] ? 2'd2 : vector_next[1] ? 2'd1 : 2'd0;
      end else if (|rotate_next) begin
        cordic_mode <= 1'b1;
        rotate_select <= rotate_next[3] ? 2'd3 : rotate_next[2] ? 2'd2 : 2'd1;
      end
    end
  end

  // The correlations are only valid from cycle 8, the cycle of the first start, so they are
  // selected here and not registered.
  always_comb begin
    case (vector_select)
      2'd1: begin
        cordic_re = xc_re[1];
        cordic_im = xc_im[1];
      end
      2'd2: begin
        cordic_re = xc_re[2];
        cordic_im = xc_im[2];
      end
      default: begin
        cordic_re = xc_re[0];
        cordic_im = xc_im[0];
      end
    endcase
  end

  always_comb begin
    case (rotate_select)
      2'd2: cordic_angle = st_theta[2][23:8];
      2'd3: cordic_angle = st_theta[3][23:8];
      default: cordic_angle = st_theta[1][23:8];
    endcase
  end

  // Skip rule: no bins, a magnitude that no nonzero correlation gives, or |C| at or under the
  // floor. The magnitude test uses |C| times the CORDIC gain, as the floor setting does.
  logic [26:0] magnitude;
  logic [31:0] floor_least;
  logic [2:0]  skip_measure;

  assign magnitude = {cordic_mag, 7'd0} >> cordic_shift;
  assign floor_least = (cfg_floor == '0) ? 32'd1 : cfg_floor;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      skip_measure[k] = xc_count[k] == '0 || cordic_mag[19:17] == '0 || {5'd0, magnitude} <= floor_least;
    end
  end

  // measurements, one clock gate per crossover
  logic [2:0] measure_clk;

  for (genvar k = 0; k < 3; k++) begin : g_measure
    pnt_clock_gate u_measure_gate (
      .clk         (clk),
      .enable      (vector_done[k] || rst),
      .test_enable (scan_en),
      .gated_clk   (measure_clk[k])
    );

    always_ff @(posedge measure_clk[k]) begin
      if (rst) begin
        st_angle[k] <= '0;
        st_mag[k] <= '0;
        st_shift[k] <= '0;
        st_skipped[k] <= 1'b1;
      end else begin
        st_angle[k] <= cordic_result_angle;
        st_mag[k] <= cordic_mag;
        st_shift[k] <= cordic_shift;
        st_skipped[k] <= skip_measure[k];
      end
    end
  end

  // filters
  pnt_smoother_filter u_filter (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .restart         (time_zero && in_first),
    .start           (|update_next),
    .start_crossover (update_next[2] ? 2'd2 : update_next[1] ? 2'd1 : 2'd0),
    .angle           (st_angle),
    .mag             (st_mag),
    .shift           (st_shift),
    .skip            (st_skipped),
    .cfg_n0          (cfg_n0),
    .cfg_q_phase     (cfg_q_phase),
    .cfg_q_step      (cfg_q_step),
    .lag_phase       (st_phase),
    .theta           (st_theta)
  );

  // output of the block before
  logic       output_due;
  logic [5:0] previous_block;
  logic [5:0] output_block;
  logic [9:0] output_left;

  logic block_clk;

  pnt_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (time_zero || rst),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (rst) begin
      output_due <= 1'b0;
      previous_block <= '0;
      output_block <= '0;
    end else begin
      output_due <= !in_first;
      previous_block <= in_block;
      output_block <= previous_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_start <= 1'b0;
      rd_block <= '0;
      output_left <= '0;
    end else begin
      rd_start <= running && output_due && time_count == READ_START - 8'd1;
      if (running && output_due && time_count == READ_START - 8'd1) begin
        rd_block <= output_block;
      end
      if (rd_start) begin
        output_left <= OUTPUT_CYCLES;
      end else if (output_left != '0) begin
        output_left <= output_left - 10'd1;
      end
    end
  end

  assign rd_slot = rd_block[1:0];
  assign output_idle = !running && output_left == '0;

  // correlations of this block seen complete
  logic [2:0] correlated;

  always_ff @(posedge clk) begin
    if (rst || time_zero) begin
      correlated <= '0;
    end else begin
      correlated <= correlated | xc_done;
    end
  end

  // The schedule counts on the correlators finishing by cycle 8 and on the CORDIC answering each
  // pass exactly 20 cycles after its start.
  always_ff @(posedge clk) begin
    if (!rst && cordic_done) begin
      assert (|vector_done || |rotate_done)
        else $error("CORDIC done outside the block schedule");
    end
    if (!rst && cordic_start && !cordic_mode) begin
      assert (|((correlated | xc_done) & (3'b001 << vector_select)))
        else $error("vectoring started before the correlation was done");
    end
  end

endmodule
