// Band 0 delay and the east output registers
module pnt_output
  import pnt_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             band0_valid,
  input  logic             band0_sob,
  input  logic [31:0]      band0_bin,
  input  logic [3:1]       rot_valid,
  input  logic [3:1]       rot_sob,
  input  logic [3:1][33:0] rot_bin,
  output logic [3:0][33:0] out_data,
  output logic             out_valid,
  output logic             out_sob
);

  // band 0 delay, as long as a rotator
  logic [ROTATOR_LATENCY-1:0]       delay_valid;
  logic [ROTATOR_LATENCY-1:0]       delay_sob;
  logic [ROTATOR_LATENCY-1:0][31:0] delay_bin;
  logic                             band_valid;
  logic                             band_sob;
  logic [3:0][33:0]                 band_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
      delay_sob   <= '0;
    end
    else begin
      delay_valid <= {delay_valid[ROTATOR_LATENCY-2:0], band0_valid};
      delay_sob   <= {delay_sob[ROTATOR_LATENCY-2:0], band0_sob};
    end
  end

  always_ff @(posedge clk) begin
    delay_bin <= {delay_bin[ROTATOR_LATENCY-2:0], band0_bin};
  end

  assign band_valid = delay_valid[ROTATOR_LATENCY-1];
  assign band_sob   = delay_sob[ROTATOR_LATENCY-1];

  // band 0 sign-extended to 17-bit I and Q
  assign band_data[0] = {delay_bin[ROTATOR_LATENCY-1][31], delay_bin[ROTATOR_LATENCY-1][31:16],
                         delay_bin[ROTATOR_LATENCY-1][15], delay_bin[ROTATOR_LATENCY-1][15:0]};
  assign band_data[3:1] = rot_bin;

  // east output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sob   <= 1'b0;
      out_data  <= '0;
    end
    else begin
      out_valid <= band_valid;
      out_sob   <= band_sob;
      for (int b = 0; b < 4; b++) begin
        out_data[b] <= band_valid ? band_data[b] : '0;
      end
    end
  end

  // all four bands leave in lockstep
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (rot_valid == {3{band_valid}} && rot_sob == {3{band_sob}})
        else $error("pnt_output: rotator flags differ from band 0");
    end
  end

endmodule
