// Receive lane: capture column and 16-entry clock-crossing FIFO.
// The pins are registered on the forwarded clock, and every captured valid bin
// is written into register storage whose Gray-coded pointers cross through
// two-flop synchronizers. The core side shows the head word without a read
// cycle. After an overflow the write side drops every word until it sees the
// FIFO empty, so a lane that was held too long loses its whole backlog instead
// of keeping it.
module pnt_rx_lane (
  input  logic        fwd_clk,
  input  logic [31:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sob,

  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        wr_reset_req,
  output logic        wr_reset_ack,
  input  logic        rd_clear,
  input  logic        flush,
  input  logic        rd_en,
  output logic        rd_avail,
  output logic [32:0] rd_data,
  output logic        overflow
);

  localparam int DEPTH = 16;
  localparam int ADDR_WIDTH = 4;

  // capture column, fed straight from the pins
  logic [31:0] capture_data;
  logic        capture_valid;
  logic        capture_sob;

  always_ff @(posedge fwd_clk) begin
    capture_data  <= rx_data;
    capture_valid <= rx_valid;
    capture_sob   <= rx_sob;
  end

  // write side reset
  logic write_reset;

  pnt_sync u_write_reset_sync (
    .clk (fwd_clk),
    .d   (wr_reset_req),
    .q   (write_reset)
  );

  pnt_sync u_ack_sync (
    .clk (core_clk),
    .d   (write_reset),
    .q   (wr_reset_ack)
  );

  // pointers seen across the crossing
  logic [ADDR_WIDTH:0] write_gray;
  logic [ADDR_WIDTH:0] read_gray;
  logic [ADDR_WIDTH:0] read_gray_at_write;
  logic [ADDR_WIDTH:0] write_gray_at_read;

  pnt_sync #(.WIDTH(ADDR_WIDTH + 1)) u_read_pointer_sync (
    .clk (fwd_clk),
    .d   (read_gray),
    .q   (read_gray_at_write)
  );

  pnt_sync #(.WIDTH(ADDR_WIDTH + 1)) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_at_read)
  );

  // write side
  logic [ADDR_WIDTH:0]    write_binary;
  logic [ADDR_WIDTH:0]    write_binary_next;
  logic                   write_full;
  logic                   write_empty;
  logic                   write_enable;
  logic                   dropping;
  logic                   overflow_toggle;
  logic [DEPTH-1:0][32:0] storage;

  assign write_full  = write_gray == {~read_gray_at_write[ADDR_WIDTH:ADDR_WIDTH-1],
                                      read_gray_at_write[ADDR_WIDTH-2:0]};
  assign write_empty = write_gray == read_gray_at_write;

  assign write_enable      = capture_valid && !write_full && !dropping;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge fwd_clk) begin
    if (write_reset) begin
      write_binary    <= '0;
      write_gray      <= '0;
      dropping        <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write_enable) begin
        write_binary <= write_binary_next;
        write_gray   <= write_binary_next ^ (write_binary_next >> 1);
      end

      if (dropping) begin
        dropping <= !write_empty;
      end else if (capture_valid && write_full) begin
        dropping        <= 1'b1;
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // storage, one clock gate per word, opened by its write
  logic [DEPTH-1:0] word_clk;

  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    pnt_clock_gate u_word_gate (
      .clk         (fwd_clk),
      .enable      (write_enable && write_binary[ADDR_WIDTH-1:0] == ADDR_WIDTH'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );

    always_ff @(posedge word_clk[w]) begin
      storage[w] <= {capture_sob, capture_data};
    end
  end

  // read side
  logic [ADDR_WIDTH:0] read_binary;
  logic [ADDR_WIDTH:0] read_binary_next;
  logic                read_empty;
  logic                read_step;

  assign read_empty = read_gray == write_gray_at_read;
  assign rd_avail   = !read_empty && !flush;
  assign rd_data    = storage[read_binary[ADDR_WIDTH-1:0]];

  // Flush drains one entry per cycle so that the Gray pointer never jumps.
  assign read_step        = flush ? !read_empty : (rd_en && rd_avail);
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge core_clk) begin
    if (rst || rd_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_step) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // overflow toggle back to a pulse
  logic overflow_seen;
  logic overflow_last;

  pnt_sync u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_toggle),
    .q   (overflow_seen)
  );

  always_ff @(posedge core_clk) begin
    overflow_last <= overflow_seen;
  end

  // The toggle returns to 0 in a write side reset, which always falls inside
  // flush, so edges during flush are not reported.
  assign overflow = (overflow_seen != overflow_last) && !flush;

endmodule
