// Four-block store of one band in two 256x128 macros, with a playback of 512 bins per block.
// Bins are packed four to a word, even words in one macro and odd words in the other,
// and a free-running four-cycle frame gives writes the even cycles and reads the odd ones.
// A holding register keeps a finished word until its macro's write cycle, and the wrapper's
// read data register keeps each word for the eight cycles until its macro is read again.
module pnt_block_buffer
  import pnt_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [8:0]  in_index,
  input  logic [1:0]  in_slot,
  input  logic        in_abort,
  input  logic [31:0] in_bin,
  input  logic        rd_start,
  input  logic [1:0]  rd_slot,
  output logic        out_valid,
  output logic        out_sob,
  output logic [31:0] out_bin
);

  localparam int READ_LATENCY = BUFFER_LATENCY;

  // rd_start to the output register's first load
  localparam int START_DELAY = READ_LATENCY - 1;

  // access frame
  logic [1:0] frame;
  logic [1:0] frame_next;

  assign frame_next = frame + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= '0;
    end
    else begin
      frame <= frame_next;
    end
  end

  // word assembly
  logic [2:0]        field_load;
  logic [2:0]        field_clk;
  logic [2:0][31:0]  field;
  logic              word_done;

  for (genvar k = 0; k < 3; k++) begin : g_field
    assign field_load[k] = in_valid && in_index[1:0] == 2'(k);

    pnt_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (field_load[k]),
      .test_enable (scan_en),
      .gated_clk   (field_clk[k])
    );

    always_ff @(posedge field_clk[k]) begin
      field[k] <= in_bin;
    end
  end

  assign word_done = in_valid && in_index[1:0] == 2'd3;

  // holding register
  logic         hold_clk;
  logic [127:0] hold_word;
  logic         hold_odd;
  logic [7:0]   hold_address;
  logic         hold_pending;

  pnt_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (word_done),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word    <= {in_bin, field[2], field[1], field[0]};
    hold_odd     <= in_index[2];
    hold_address <= {in_slot, in_index[8:3]};
  end

  // write request
  logic       write_wanted;
  logic       write_odd;
  logic [7:0] write_address;
  logic       write_even_next;
  logic       write_odd_next;

  // in_abort needs no action here: the abandoned block only ever wrote its own slot,
  // which a later block overwrites before it is played back
  assign write_wanted  = word_done || hold_pending;
  assign write_odd     = word_done ? in_index[2] : hold_odd;
  assign write_address = word_done ? {in_slot, in_index[8:3]} : hold_address;

  assign write_even_next = write_wanted && !write_odd && frame_next == 2'd0;
  assign write_odd_next  = write_wanted && write_odd && frame_next == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_pending <= 1'b0;
    end
    else begin
      hold_pending <= write_wanted && !write_even_next && !write_odd_next;
    end
  end

  // read sequence
  logic       read_active;
  logic [6:0] read_word;
  logic [1:0] read_slot;
  logic       read_phase;
  logic       read_early;
  logic       read_next;
  logic [6:0] read_word_now;
  logic [7:0] read_address;
  logic       read_even_next;
  logic       read_odd_next;

  // the first read goes out in the first odd cycle after rd_start, and every fourth
  // cycle after that one
  assign read_early = rd_start && !frame[0];
  assign read_next  = read_early || (read_active && frame_next == {read_phase, 1'b1});

  assign read_word_now = rd_start ? '0 : read_word;
  assign read_address  = {rd_start ? rd_slot : read_slot, read_word_now[6:1]};

  assign read_even_next = read_next && !read_word_now[0];
  assign read_odd_next  = read_next && read_word_now[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_word   <= '0;
      read_slot   <= '0;
      read_phase  <= 1'b0;
    end
    else if (rd_start) begin
      read_active <= 1'b1;
      read_word   <= {6'd0, read_early};
      read_slot   <= rd_slot;
      read_phase  <= frame[1] ^ frame[0];
    end
    else if (read_next) begin
      read_word <= read_word + 7'd1;
      if (read_word == 7'd127) begin
        read_active <= 1'b0;
      end
    end
  end

  // macro requests
  logic       sram_read_even;
  logic       sram_read_odd;
  logic       sram_write_even;
  logic       sram_write_odd;
  logic [7:0] sram_address_even;
  logic [7:0] sram_address_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_read_even    <= 1'b0;
      sram_read_odd     <= 1'b0;
      sram_write_even   <= 1'b0;
      sram_write_odd    <= 1'b0;
      sram_address_even <= '0;
      sram_address_odd  <= '0;
    end
    else begin
      sram_read_even    <= read_even_next;
      sram_read_odd     <= read_odd_next;
      sram_write_even   <= write_even_next;
      sram_write_odd    <= write_odd_next;
      sram_address_even <= write_even_next ? write_address : read_address;
      sram_address_odd  <= write_odd_next ? write_address : read_address;
    end
  end

  // macros
  logic [127:0] read_data_even;
  logic [127:0] read_data_odd;

  pnt_sram_256x128 u_sram_even (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (sram_read_even),
    .write      (sram_write_even),
    .address    (sram_address_even),
    .write_data (hold_word),
    .read_data  (read_data_even)
  );

  pnt_sram_256x128 u_sram_odd (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (sram_read_odd),
    .write      (sram_write_odd),
    .address    (sram_address_odd),
    .write_data (hold_word),
    .read_data  (read_data_odd)
  );

  // playback timing
  logic [START_DELAY-1:0] start_delay;
  logic                   play_start;
  logic                   play_running;
  logic [8:0]             play_count;
  logic [8:0]             play_bin;
  logic                   play_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
    end
    else begin
      start_delay <= {start_delay[START_DELAY-2:0], rd_start};
    end
  end

  assign play_start = start_delay[START_DELAY-1];
  assign play_load  = play_start || play_running;
  assign play_bin   = play_start ? '0 : play_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      play_running <= 1'b0;
      play_count   <= '0;
    end
    else if (play_load) begin
      play_running <= play_bin != 9'd511;
      play_count   <= play_bin + 9'd1;
    end
  end

  // output register
  logic [127:0] play_word;
  logic         out_clk;

  assign play_word = play_bin[2] ? read_data_odd : read_data_even;

  pnt_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (play_load || rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_bin <= '0;
    end
    else begin
      out_bin <= play_word[32 * play_bin[1:0] +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_sob   <= 1'b0;
    end
    else begin
      out_valid <= play_load;
      out_sob   <= play_start;
    end
  end

  // schedule rules the storage depends on
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(word_done && hold_pending))
        else $error("pnt_block_buffer: word finished before the held word was written");
      assert (!(rd_start && read_active))
        else $error("pnt_block_buffer: rd_start while a playback is still reading");
      assert (!(word_done && read_active && in_slot == read_slot))
        else $error("pnt_block_buffer: write into the slot being played back");
      assert (!(word_done && rd_start && in_slot == rd_slot))
        else $error("pnt_block_buffer: write into the slot being played back");
    end
  end

endmodule
