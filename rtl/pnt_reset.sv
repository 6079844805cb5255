// Reset synchronizers and the four lane reset sequencers
module pnt_reset (
  input  logic       core_clk,
  input  logic       apb_clk,
  input  logic       core_rst_n,
  input  logic       apb_rst_n,
  output logic       core_rst,
  output logic       apb_rst,
  input  logic [3:0] lane_reset,
  input  logic [3:0] wr_reset_ack,
  output logic [3:0] wr_reset_req,
  output logic [3:0] rd_clear,
  output logic [3:0] flush,
  output logic [3:0] lane_busy,
  output logic [3:0] lane_timeout
);

  // Every register resets synchronously, so the pins go straight into the
  // synchronizers and an assertion is seen two cycles late.
  logic core_rst_n_sync;
  logic apb_rst_n_sync;

  pnt_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  pnt_sync u_apb_reset_sync (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_rst_n_sync)
  );

  // The APB reset pin is seen on core_clk as well. When the two resets overlap, the core stays in
  // reset until the APB reset pin is released. Before its own reset has acted, the APB side's flops
  // can hold anything, a commit request among them, and the core must not be out of reset to take it.
  // A core reset alone, with the APB pin high, is not lengthened.
  logic apb_rst_n_core;
  logic apb_reset_wait;

  pnt_sync u_apb_reset_core_sync (
    .clk (core_clk),
    .d   (apb_rst_n),
    .q   (apb_rst_n_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync && !apb_rst_n_core) begin
      apb_reset_wait <= 1'b1;
    end else if (apb_rst_n_core) begin
      apb_reset_wait <= 1'b0;
    end
  end

  assign core_rst = !core_rst_n_sync || apb_reset_wait;
  assign apb_rst  = !apb_rst_n_sync;

  // lane reset bits into the core
  logic [3:0] lane_reset_core;

  pnt_sync #(.WIDTH(4)) u_lane_reset_sync (
    .clk (core_clk),
    .d   (lane_reset),
    .q   (lane_reset_core)
  );

  // one sequencer per lane
  for (genvar b = 0; b < 4; b++) begin : g_lane
    pnt_reset_sequencer u_sequencer (
      .clk          (core_clk),
      .rst          (core_rst),
      .lane_reset   (lane_reset_core[b]),
      .wr_reset_ack (wr_reset_ack[b]),
      .wr_reset_req (wr_reset_req[b]),
      .rd_clear     (rd_clear[b]),
      .flush        (flush[b]),
      .timeout      (lane_timeout[b])
    );
  end

  assign lane_busy = flush;

endmodule
