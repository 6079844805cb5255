// Crossover correlator k: the upper band's bins 0 to 31 are rounded to 10
// bits and written with their power and block tag into a 32x46 store, and the
// lower band's bins 480 to 511 read the matching word back and accumulate
// conj(a) x b, |a|^2, |b|^2 and a count over the words whose tag is the
// current block's. Each bin travels down the pipeline as a token with its own
// valid bit, so input stalls need no counting, and the sums are latched into
// the result registers when the token of bin 511 leaves the accumulators.
module pnt_xcorr (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [8:0]  in_index,
  input  logic [5:0]  in_block,
  input  logic        in_abort,
  input  logic [31:0] lower_bin,
  input  logic [31:0] upper_bin,
  input  logic [2:0]  cfg_shift,
  output logic        xc_done,
  output logic [25:0] xc_re,
  output logic [25:0] xc_im,
  output logic [24:0] xc_pa,
  output logic [24:0] xc_pb,
  output logic [5:0]  xc_count
);

  // crossover windows
  logic upper_window;
  logic lower_window;
  logic take;
  logic collecting;

  assign upper_window = in_index[8:5] == 4'b0000;
  assign lower_window = in_index[8:5] == 4'b1111;
  assign take = in_valid && !in_abort && (upper_window || lower_window);

  // A block is only reported if its bin 480 was seen and no abort followed.
  always_ff @(posedge clk) begin
    if (rst || in_abort) begin
      collecting <= 1'b0;
    end else if (in_valid && in_index == 9'd480) begin
      collecting <= 1'b1;
    end else if (in_valid && in_index == 9'd511) begin
      collecting <= 1'b0;
    end
  end

  // stage A, input capture
  logic        a_valid;
  logic        a_write;
  logic        a_first;
  logic        a_last;
  logic [5:0]  a_tag;
  logic [4:0]  a_address;
  logic [31:0] a_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= take;
    end
  end

  // The data registers of each stage are clocked only when a bin enters the
  // stage, and the valid bits beside them run on the free clock.
  logic stage_a_clk;

  pnt_clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    a_write <= upper_window;
    a_first <= in_index == 9'd480;
    a_last <= in_index == 9'd511 && collecting;
    a_tag <= in_block;
    a_address <= in_index[4:0];
    a_bin <= upper_window ? upper_bin : lower_bin;
  end

  // stage B, shift setting
  // The setting is sampled one cycle after the bin, because the register file
  // switches it on the edge that ends the sob cycle and bin 0 must see the new one.
  logic        b_valid;
  logic        b_write;
  logic        b_first;
  logic        b_last;
  logic [5:0]  b_tag;
  logic [4:0]  b_address;
  logic [31:0] b_bin;
  logic [2:0]  shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      shift <= '0;
    end else begin
      b_valid <= a_valid;
      shift <= cfg_shift;
    end
  end

  logic stage_b_clk;

  pnt_clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    b_write <= a_write;
    b_first <= a_first;
    b_last <= a_last;
    b_tag <= a_tag;
    b_address <= a_address;
    b_bin <= a_bin;
  end

  // stage C, rounding to 10 bits
  logic signed [9:0] rounded_i;
  logic signed [9:0] rounded_q;

  pnt_xcorr_round u_round_i (
    .value   (b_bin[31:16]),
    .shift   (shift),
    .rounded (rounded_i)
  );

  pnt_xcorr_round u_round_q (
    .value   (b_bin[15:0]),
    .shift   (shift),
    .rounded (rounded_q)
  );

  logic              c_valid;
  logic              c_write;
  logic              c_first;
  logic              c_last;
  logic [5:0]        c_tag;
  logic [4:0]        c_address;
  logic signed [9:0] c_i;
  logic signed [9:0] c_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  logic stage_c_clk;

  pnt_clock_gate u_stage_c_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_c_clk)
  );

  always_ff @(posedge stage_c_clk) begin
    c_write <= b_write;
    c_first <= b_first;
    c_last <= b_last;
    c_tag <= b_tag;
    c_address <= b_address;
    c_i <= rounded_i;
    c_q <= rounded_q;
  end

  // stage D, power of the rounded bin, also the store's write word
  logic              d_valid;
  logic              d_write;
  logic              d_first;
  logic              d_last;
  logic [5:0]        d_tag;
  logic [19:0]       d_power;
  logic signed [9:0] d_i;
  logic signed [9:0] d_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  logic signed [19:0] square_i;
  logic signed [19:0] square_q;

  assign square_i = c_i * c_i;
  assign square_q = c_q * c_q;

  logic stage_d_clk;

  pnt_clock_gate u_stage_d_gate (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_d_clk)
  );

  always_ff @(posedge stage_d_clk) begin
    d_write <= c_write;
    d_first <= c_first;
    d_last <= c_last;
    d_tag <= c_tag;
    d_power <= square_i + square_q;
    d_i <= c_i;
    d_q <= c_q;
  end

  // store requests
  // Reads leave from stage A and writes from stage C, so the write path is
  // two cycles longer. The read of bin 511 and the write of the next bin 0
  // can then never meet in one cycle, whatever the stalls.
  logic        store_read;
  logic        store_write;
  logic [4:0]  store_address;
  logic [45:0] store_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_read <= 1'b0;
      store_write <= 1'b0;
    end else begin
      store_read <= a_valid && !a_write;
      store_write <= c_valid && c_write;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid && c_write) begin
      store_address <= c_address;
    end else if (a_valid && !a_write) begin
      store_address <= a_address;
    end
  end

  pnt_sram_32x46 u_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (store_read),
    .write      (store_write),
    .address    (store_address),
    .write_data ({d_tag, d_power, d_i, d_q}),
    .read_data  (store_data)
  );

  // stage E, products of the bins whose stored tag matches
  logic              stored_match;
  logic              lower_token;
  logic [5:0]        stored_tag;
  logic [19:0]       stored_power;
  logic signed [9:0] stored_i;
  logic signed [9:0] stored_q;

  assign stored_tag = store_data[45:40];
  assign stored_power = store_data[39:20];
  assign stored_i = store_data[19:10];
  assign stored_q = store_data[9:0];
  assign lower_token = d_valid && !d_write;
  assign stored_match = stored_tag == d_tag;

  logic               e_valid;
  logic               e_first;
  logic               e_last;
  logic               e_used;
  logic signed [19:0] e_ii;
  logic signed [19:0] e_qq;
  logic signed [19:0] e_iq;
  logic signed [19:0] e_qi;
  logic [19:0]        e_pa;
  logic [19:0]        e_pb;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= lower_token;
    end
  end

  logic stage_e_clk;

  pnt_clock_gate u_stage_e_gate (
    .clk         (clk),
    .enable      (lower_token),
    .test_enable (scan_en),
    .gated_clk   (stage_e_clk)
  );

  always_ff @(posedge stage_e_clk) begin
    e_first <= d_first;
    e_last <= d_last;
    e_used <= stored_match;
    if (stored_match) begin
      e_ii <= d_i * stored_i;
      e_qq <= d_q * stored_q;
      e_iq <= d_i * stored_q;
      e_qi <= d_q * stored_i;
      e_pa <= d_power;
      e_pb <= stored_power;
    end else begin
      e_ii <= '0;
      e_qq <= '0;
      e_iq <= '0;
      e_qi <= '0;
      e_pa <= '0;
      e_pb <= '0;
    end
  end

  // accumulators, clocked only while a lower bin passes
  logic               accumulate_clk;
  logic signed [25:0] sum_re;
  logic signed [25:0] sum_im;
  logic [24:0]        sum_pa;
  logic [24:0]        sum_pb;
  logic [5:0]         sum_count;

  pnt_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (e_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // Bin 480 restarts the sums, so they need no reset.
  always_ff @(posedge accumulate_clk) begin
    if (e_first) begin
      sum_re <= 26'(e_ii) + 26'(e_qq);
      sum_im <= 26'(e_iq) - 26'(e_qi);
      sum_pa <= 25'(e_pa);
      sum_pb <= 25'(e_pb);
      sum_count <= 6'(e_used);
    end else begin
      sum_re <= sum_re + 26'(e_ii) + 26'(e_qq);
      sum_im <= sum_im + 26'(e_iq) - 26'(e_qi);
      sum_pa <= sum_pa + 25'(e_pa);
      sum_pb <= sum_pb + 25'(e_pb);
      sum_count <= sum_count + 6'(e_used);
    end
  end

  // results, held until the next block's
  logic finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= 1'b0;
      xc_done <= 1'b0;
    end else begin
      finished <= e_valid && e_last;
      xc_done <= finished;
    end
  end

  logic result_clk;

  pnt_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finished || rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      xc_re <= '0;
      xc_im <= '0;
      xc_pa <= '0;
      xc_pb <= '0;
      xc_count <= '0;
    end else begin
      xc_re <= sum_re;
      xc_im <= sum_im;
      xc_pa <= sum_pa;
      xc_pb <= sum_pb;
      xc_count <= sum_count;
    end
  end

endmodule
