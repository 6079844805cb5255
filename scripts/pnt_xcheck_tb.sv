// Control outputs of pnt after reset, in four states from X
`timescale 1ns / 1ps

module pnt_xcheck_tb;

  localparam real CORE_HALF_PERIOD = 0.47059;
  localparam real APB_HALF_PERIOD = 4.0;
  localparam int RESET_APB_CYCLES = 6;
  localparam time RUN_TIME = 3us;

  logic core_clk = 0;
  logic apb_clk = 0;
  logic [3:0] fwd_clk = '0;
  logic core_rst_n = 0;
  logic apb_rst_n = 0;

  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  wire         out_valid;
  wire         out_sob;

  bit checking = 0;
  int unknowns = 0;
  int samples = 0;
  int transfers = 0;

  pnt dut (
    .fwd_clk0    (fwd_clk[0]),
    .rx0_data    ('0),
    .rx0_valid   (1'b0),
    .rx0_sob     (1'b0),
    .fwd_clk1    (fwd_clk[1]),
    .rx1_data    ('0),
    .rx1_valid   (1'b0),
    .rx1_sob     (1'b0),
    .fwd_clk2    (fwd_clk[2]),
    .rx2_data    ('0),
    .rx2_valid   (1'b0),
    .rx2_sob     (1'b0),
    .fwd_clk3    (fwd_clk[3]),
    .rx3_data    ('0),
    .rx3_valid   (1'b0),
    .rx3_sob     (1'b0),
    .out0_data   (),
    .out1_data   (),
    .out2_data   (),
    .out3_data   (),
    .out_valid   (out_valid),
    .out_sob     (out_sob),
    .apb_clk     (apb_clk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  wire [4:0] controls = {out_valid, out_sob, apb_pready, apb_pslverr, apb_irq};

  // clocks, the forwarded ones each with its own phase
  always #CORE_HALF_PERIOD core_clk = ~core_clk;
  always #APB_HALF_PERIOD apb_clk = ~apb_clk;
  for (genvar b = 0; b < 4; b++) begin : g_forwarded
    initial begin
      #(0.13 + 0.19 * b);
      forever begin
        #CORE_HALF_PERIOD fwd_clk[b] = ~fwd_clk[b];
      end
    end
  end

  // every change of a control output, and every edge of the clocks that drive them
  always @(controls or posedge core_clk or posedge apb_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(controls)) begin
        unknowns++;
        if (unknowns <= 5) begin
          $display("%t: out_valid %b out_sob %b apb_pready %b apb_pslverr %b apb_irq %b", $time,
                   out_valid, out_sob, apb_pready, apb_pslverr, apb_irq);
        end
      end
    end
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int wait_cycles;
    @(posedge apb_clk);
    #1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1;
    wait_cycles = 0;
    do begin
      @(posedge apb_clk);
      wait_cycles++;
    end while (apb_pready !== 1'b1 && wait_cycles < 16);
    #1;
    apb_psel = 0;
    apb_penable = 0;
    if (wait_cycles < 16) begin
      transfers++;
    end
  endtask

  initial begin
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    #1;
    core_rst_n = 1;
    apb_rst_n = 1;
    checking = 1;

    // ID, CONTROL, an unmapped address and STATUS, then idle
    repeat (4) @(posedge apb_clk);
    apb_access(0, 12'h000, '0);
    apb_access(1, 12'h004, 32'h0000_000E);
    apb_access(0, 12'hFFC, '0);
    apb_access(0, 12'h030, '0);
    #RUN_TIME;

    if (unknowns == 0 && transfers == 4) begin
      $display("xcheck PASS %0d samples after reset, no control output unknown, %0d APB transfers", samples, transfers);
    end else begin
      $display("xcheck FAIL %0d of %0d samples with an unknown control output, %0d of 4 APB transfers done",
               unknowns, samples, transfers);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
