// Phase-noise tracker: four receive lanes, three crossover correlators, smoother and rotators
module pnt
  import pnt_pkg::*;
(
  // west: receive lanes, north to south
  input  logic        fwd_clk0,
  input  logic [31:0] rx0_data,
  input  logic        rx0_valid,
  input  logic        rx0_sob,
  input  logic        fwd_clk1,
  input  logic [31:0] rx1_data,
  input  logic        rx1_valid,
  input  logic        rx1_sob,
  input  logic        fwd_clk2,
  input  logic [31:0] rx2_data,
  input  logic        rx2_valid,
  input  logic        rx2_sob,
  input  logic        fwd_clk3,
  input  logic [31:0] rx3_data,
  input  logic        rx3_valid,
  input  logic        rx3_sob,

  // east: corrected bands
  output logic [33:0] out0_data,
  output logic [33:0] out1_data,
  output logic [33:0] out2_data,
  output logic [33:0] out3_data,
  output logic        out_valid,
  output logic        out_sob,

  // north: APB
  input  logic        apb_clk,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // south: core clock, resets and scan
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets and lane sequencers
  logic       core_rst;
  logic       apb_rst;
  logic [3:0] lane_reset;
  logic [3:0] wr_reset_req;
  logic [3:0] wr_reset_ack;
  logic [3:0] rd_clear;
  logic [3:0] flush;
  logic [3:0] lane_busy;
  logic [3:0] lane_timeout;

  pnt_reset u_reset (
    .core_clk     (core_clk),
    .apb_clk      (apb_clk),
    .core_rst_n   (core_rst_n),
    .apb_rst_n    (apb_rst_n),
    .core_rst     (core_rst),
    .apb_rst      (apb_rst),
    .lane_reset   (lane_reset),
    .wr_reset_ack (wr_reset_ack),
    .wr_reset_req (wr_reset_req),
    .rd_clear     (rd_clear),
    .flush        (flush),
    .lane_busy    (lane_busy),
    .lane_timeout (lane_timeout)
  );

  // receive lanes
  logic [3:0]        fwd_clk;
  logic [3:0][31:0]  rx_data;
  logic [3:0]        rx_valid;
  logic [3:0]        rx_sob;
  logic [3:0]        lane_rd;
  logic [3:0]        lane_avail;
  logic [3:0][32:0]  lane_data;
  logic [3:0]        lane_overflow;

  assign fwd_clk  = {fwd_clk3, fwd_clk2, fwd_clk1, fwd_clk0};
  assign rx_data  = {rx3_data, rx2_data, rx1_data, rx0_data};
  assign rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign rx_sob   = {rx3_sob, rx2_sob, rx1_sob, rx0_sob};

  for (genvar b = 0; b < 4; b++) begin : g_lane
    pnt_rx_lane u_lane (
      .fwd_clk      (fwd_clk[b]),
      .rx_data      (rx_data[b]),
      .rx_valid     (rx_valid[b]),
      .rx_sob       (rx_sob[b]),
      .core_clk     (core_clk),
      .scan_en      (scan_en),
      .rst          (core_rst),
      .wr_reset_req (wr_reset_req[b]),
      .wr_reset_ack (wr_reset_ack[b]),
      .rd_clear     (rd_clear[b]),
      .flush        (flush[b]),
      .rd_en        (lane_rd[b]),
      .rd_avail     (lane_avail[b]),
      .rd_data      (lane_data[b]),
      .overflow     (lane_overflow[b])
    );
  end

  // aligner
  logic             cfg_ready;
  logic             in_valid;
  logic [3:0][31:0] in_data;
  logic [8:0]       in_index;
  logic             in_sob;
  logic             in_last;
  logic [5:0]       in_block;
  logic             in_first;
  logic             in_abort;
  logic             locked;
  logic [3:0]       err_sob_misplaced;
  logic [3:0]       err_sob_missing;
  logic [3:0]       err_overflow;
  logic [3:0]       err_starved;

  pnt_align u_align (
    .clk               (core_clk),
    .rst               (core_rst),
    .lane_avail        (lane_avail),
    .lane_data         (lane_data),
    .lane_busy         (lane_busy),
    .lane_overflow     (lane_overflow),
    .cfg_ready         (cfg_ready),
    .lane_rd           (lane_rd),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_index          (in_index),
    .in_sob            (in_sob),
    .in_last           (in_last),
    .in_block          (in_block),
    .in_first          (in_first),
    .in_abort          (in_abort),
    .locked            (locked),
    .err_sob_misplaced (err_sob_misplaced),
    .err_sob_missing   (err_sob_missing),
    .err_overflow      (err_overflow),
    .err_starved       (err_starved)
  );

  // crossover correlators, k pairs band k (lower) with band k+1 (upper)
  logic [2:0]       cfg_shift;
  logic [2:0]       xc_done;
  logic [2:0][25:0] xc_re;
  logic [2:0][25:0] xc_im;
  logic [2:0][24:0] xc_pa;
  logic [2:0][24:0] xc_pb;
  logic [2:0][5:0]  xc_count;

  for (genvar k = 0; k < 3; k++) begin : g_xcorr
    pnt_xcorr u_xcorr (
      .clk       (core_clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .in_valid  (in_valid),
      .in_index  (in_index),
      .in_block  (in_block),
      .in_abort  (in_abort),
      .lower_bin (in_data[k]),
      .upper_bin (in_data[k+1]),
      .cfg_shift (cfg_shift),
      .xc_done   (xc_done[k]),
      .xc_re     (xc_re[k]),
      .xc_im     (xc_im[k]),
      .xc_pa     (xc_pa[k]),
      .xc_pb     (xc_pb[k]),
      .xc_count  (xc_count[k])
    );
  end

  // shared CORDIC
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

  pnt_cordic u_cordic (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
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

  // smoother and block scheduler
  logic [31:0]      cfg_n0;
  logic [31:0]      cfg_floor;
  logic [31:0]      cfg_q_phase;
  logic [31:0]      cfg_q_step;
  logic [3:1]       coef_load;
  logic             rd_start;
  logic [1:0]       rd_slot;
  logic [5:0]       rd_block;
  logic             evt_t0;
  logic             output_idle;
  logic [2:0][23:0] st_phase;
  logic [2:0][15:0] st_angle;
  logic [2:0][19:0] st_mag;
  logic [2:0][4:0]  st_shift;
  logic [3:1][23:0] st_theta;
  logic [2:0]       st_skipped;

  pnt_smoother u_smoother (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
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

  // block buffers
  logic [3:0]       buf_valid;
  logic [3:0]       buf_sob;
  logic [3:0][31:0] buf_bin;

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    pnt_block_buffer u_buffer (
      .clk       (core_clk),
      .rst       (core_rst),
      .scan_en   (scan_en),
      .in_valid  (in_valid),
      .in_index  (in_index),
      .in_slot   (in_block[1:0]),
      .in_abort  (in_abort),
      .in_bin    (in_data[b]),
      .rd_start  (rd_start),
      .rd_slot   (rd_slot),
      .out_valid (buf_valid[b]),
      .out_sob   (buf_sob[b]),
      .out_bin   (buf_bin[b])
    );
  end

  // rotators for bands 1 to 3
  logic [3:1]       cfg_rotate_enable;
  logic [3:1]       rot_valid;
  logic [3:1]       rot_sob;
  logic [3:1][33:0] rot_bin;

  for (genvar b = 1; b < 4; b++) begin : g_rotator
    pnt_rotator u_rotator (
      .clk        (core_clk),
      .rst        (core_rst),
      .scan_en    (scan_en),
      .coef_load  (coef_load[b]),
      .coef_cos   (cordic_cos),
      .coef_sin   (cordic_sin),
      .cfg_enable (cfg_rotate_enable[b]),
      .in_valid   (buf_valid[b]),
      .in_sob     (buf_sob[b]),
      .in_bin     (buf_bin[b]),
      .out_valid  (rot_valid[b]),
      .out_sob    (rot_sob[b]),
      .out_bin    (rot_bin[b])
    );
  end

  // band 0 delay and east output registers
  logic [3:0][33:0] out_data;

  pnt_output u_output (
    .clk         (core_clk),
    .rst         (core_rst),
    .band0_valid (buf_valid[0]),
    .band0_sob   (buf_sob[0]),
    .band0_bin   (buf_bin[0]),
    .rot_valid   (rot_valid),
    .rot_sob     (rot_sob),
    .rot_bin     (rot_bin),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_sob     (out_sob)
  );

  assign out0_data = out_data[0];
  assign out1_data = out_data[1];
  assign out2_data = out_data[2];
  assign out3_data = out_data[3];

  // register file, configuration commit and status transfer
  // The rotators sample their enable at their own input sob, six cycles after rd_start, so the
  // rotator settings of a commit switch on rd_start of the block that takes them.
  pnt_regs u_regs (
    .apb_clk           (apb_clk),
    .apb_rst           (apb_rst),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq),
    .lane_reset        (lane_reset),
    .cfg_shift         (cfg_shift),
    .cfg_n0            (cfg_n0),
    .cfg_floor         (cfg_floor),
    .cfg_q_phase       (cfg_q_phase),
    .cfg_q_step        (cfg_q_step),
    .cfg_rotate_enable (cfg_rotate_enable),
    .cfg_ready         (cfg_ready),
    .in_sob_locked     (in_valid & in_sob & locked),
    .evt_t0            (evt_t0),
    .out_sob           (rd_start),
    .in_block          (in_block),
    .rd_block          (rd_block),
    .locked            (locked),
    .output_idle       (output_idle),
    .lane_busy         (lane_busy),
    .err_sob_misplaced (err_sob_misplaced),
    .err_sob_missing   (err_sob_missing),
    .err_overflow      (err_overflow),
    .err_starved       (err_starved),
    .lane_timeout      (lane_timeout),
    .st_phase          (st_phase),
    .st_angle          (st_angle),
    .st_mag            (st_mag),
    .st_shift          (st_shift),
    .st_count          (xc_count),
    .st_pa             (xc_pa),
    .st_pb             (xc_pb),
    .st_theta          (st_theta),
    .st_skipped        (st_skipped)
  );

endmodule
