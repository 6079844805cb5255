// Testbench types, register map and error fields
package pnt_tb_pkg;

  // one cycle of a lane, as the channelizer sends it
  typedef struct packed {
    logic        valid;
    logic        sob;
    logic [31:0] data;
    int          block;
    int          bin;
  } lane_item_t;

  localparam int BINS = 512;
  localparam int BANDS = 4;
  localparam int MAX_BLOCKS = 40;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_LANE_RESET = 12'h00C;
  localparam logic [11:0] ADDR_CORR_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_NOISE_N0 = 12'h014;
  localparam logic [11:0] ADDR_MAG_FLOOR = 12'h018;
  localparam logic [11:0] ADDR_Q_PHASE = 12'h01C;
  localparam logic [11:0] ADDR_Q_STEP = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h030;
  localparam logic [11:0] ADDR_ERRORS = 12'h034;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h038;
  localparam logic [11:0] ADDR_XC_PHASE = 12'h040;
  localparam logic [11:0] ADDR_XC_MEASURE = 12'h044;
  localparam logic [11:0] ADDR_XC_MAG = 12'h048;
  localparam logic [11:0] ADDR_XC_POWER = 12'h04C;
  localparam logic [11:0] ADDR_BAND_PHASE = 12'h084;

  localparam logic [31:0] ID_VALUE = 32'h504E_5401;

  // smoother settings after reset
  localparam logic [31:0] NOISE_N0_RESET = 32'h0002_AB6D;
  localparam logic [31:0] MAG_FLOOR_RESET = 32'h0000_0400;
  localparam logic [31:0] Q_PHASE_RESET = 32'h0009_6FEB;
  localparam logic [31:0] Q_STEP_RESET = 32'h0000_0100;

  // STATUS fields
  localparam int STATUS_LOCKED = 0;
  localparam int STATUS_BUSY_LSB = 4;
  localparam int STATUS_PENDING = 8;

  // ERRORS fields, four lanes each, and lock lost
  localparam int ERR_MISPLACED = 0;
  localparam int ERR_MISSING = 4;
  localparam int ERR_OVERFLOW = 8;
  localparam int ERR_STARVED = 12;
  localparam int ERR_TIMEOUT = 16;
  localparam int ERR_LOCK_LOST = 20;
  localparam logic [31:0] LOCK_LOST = 32'h1 << ERR_LOCK_LOST;
  localparam logic [31:0] ERR_ALL = 32'h001F_FFFF;

  function automatic logic [31:0] lane_bit(int field, int lane);
    return 32'h1 << (field + lane);
  endfunction

  // Reads of bin 511 at the lane FIFOs, filled by pnt_tb_fifo_probe. Netlist runs have no lane
  // instances to bind it into, so there the count stays at 0.
  int          fifo_probes = 0;
  int          fifo_probe_bands = 0;
  longint      fifo_read_cycle[BANDS][MAX_BLOCKS];
  logic [31:0] fifo_read_data[BANDS][MAX_BLOCKS];
  bit          fifo_read_seen[BANDS][MAX_BLOCKS];

  function automatic void fifo_probe_register(int band);
    fifo_probes++;
    if (band >= 0 && band < BANDS) begin
      fifo_probe_bands |= 1 << band;
    end
  endfunction

  // the first read after the last reset is kept
  function automatic void fifo_last_read(int band, int block, longint cycle, logic [31:0] data);
    if (band < 0 || band >= BANDS || block < 0 || block >= MAX_BLOCKS) begin
      return;
    end
    if (!fifo_read_seen[band][block]) begin
      fifo_read_seen[band][block] = 1;
      fifo_read_cycle[band][block] = cycle;
      fifo_read_data[band][block] = data;
    end
  endfunction

endpackage
