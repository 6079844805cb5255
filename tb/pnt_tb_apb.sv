// APB3 master for the register file
module pnt_tb_apb (
  input  logic        apb_clk,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  timeunit 1ps;
  timeprecision 1ps;

  // a register file that holds pready low longer than this is stuck
  localparam int WAIT_LIMIT = 400;

  int  wait_cycles;
  int  timeouts = 0;
  bit  busy = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // setup phase in the cycle that follows the call's first edge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output logic error);
    while (busy) begin
      @(posedge apb_clk);
    end
    @(posedge apb_clk);
    access_now(write, address, write_data, read_data, error);
  endtask

  // setup phase starts at once, for an access in a chosen cycle
  task automatic access_now(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    busy = 1;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? write_data : 32'h0;

    @(posedge apb_clk);
    apb_penable <= 1'b1;

    wait_cycles = 0;
    do begin
      @(posedge apb_clk);
      wait_cycles++;
    end while (apb_pready !== 1'b1 && wait_cycles < WAIT_LIMIT);

    if (apb_pready !== 1'b1) begin
      timeouts++;
      read_data = 'x;
      error = 1'bx;
    end else begin
      read_data = apb_prdata;
      error = apb_pslverr;
    end

    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    busy = 0;
  endtask

endmodule
