// Read side of one lane FIFO, bound into every pnt_rx_lane of the RTL
module pnt_tb_fifo_probe
  import pnt_tb_pkg::*;
(
  input logic        core_clk,
  input logic        rst,
  input logic        rd_en,
  input logic        rd_avail,
  input logic [32:0] rd_data
);

  timeunit 1ps;
  timeprecision 1ps;

  int band = -1;
  int block = -1;
  int bin = 0;

  // a run may skew one band's record by a cycle to show that the latency check fails
  int skewed_band = -1;

  // The band comes from the instance path, because the lane module has no band parameter.
  initial begin
    string path;
    path = $sformatf("%m");
    for (int position = 0; position + 8 < path.len(); position++) begin
      if (path.substr(position, position + 6) == "g_lane[") begin
        band = path.getc(position + 7) - "0";
      end
    end
    void'($value$plusargs("fifo_probe_skew=%d", skewed_band));
    fifo_probe_register(band);
  end

  // A word leaves the FIFO in a cycle with rd_en and rd_avail, which stays low in flush.
  always @(posedge core_clk) begin
    if (rst) begin
      block = -1;
      bin = 0;
    end else if (rd_en && rd_avail) begin
      if (rd_data[32]) begin
        block++;
        bin = 0;
      end else begin
        bin++;
      end
      if (bin == BINS - 1) begin
        fifo_last_read(band, block, pnt_tb.core_cycle + (band == skewed_band ? 1 : 0), rd_data[31:0]);
      end
    end
  end

endmodule

bind pnt_rx_lane pnt_tb_fifo_probe u_fifo_probe (
  .core_clk (core_clk),
  .rst      (rst),
  .rd_en    (rd_en),
  .rd_avail (rd_avail),
  .rd_data  (rd_data)
);
