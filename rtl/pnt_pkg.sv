// Shared sizes of the phase-noise tracker
package pnt_pkg;

  // rotator coefficient width, 10 to 14 bits
  localparam int COEF_WIDTH = 12;

  localparam int BINS = 512;
  localparam int CROSS_BINS = 32;

  // core cycles from the FIFO read of bin 511 of block m to out_sob of block m-1
  localparam int LATENCY = 256;

endpackage
