// Shared sizes and fixed latencies of the phase-noise tracker
package pnt_pkg;

  // rotator coefficient width, 10 to 14 bits
  localparam int COEF_WIDTH = 12;

  localparam int BINS = 512;
  localparam int CROSS_BINS = 32;

  // core cycles from the FIFO read of bin 511 of block m to out_sob of block m-1 at the pins
  localparam int LATENCY = 256;

  // unit latencies that the block schedule counts on
  localparam int ALIGN_LATENCY = 1;
  localparam int BUFFER_LATENCY = 6;
  localparam int ROTATOR_LATENCY = 3;
  localparam int OUTPUT_LATENCY = 1;

  // smoother settings after reset
  localparam logic [31:0] N0_RESET = 32'h0002_AB6D;
  localparam logic [31:0] FLOOR_RESET = 32'h0000_0400;
  localparam logic [31:0] Q_PHASE_RESET = 32'h0009_6FEB;
  localparam logic [31:0] Q_STEP_RESET = 32'h0000_0100;

endpackage
