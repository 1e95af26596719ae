// ---------------------------------------------------------------------------
// rfe_window.sv  Engine input register and window multiply
// ---------------------------------------------------------------------------

module rfe_window (
  input  logic               clk,
  input  logic               rst,

  input  logic               cmd_valid,
  input  logic               cmd_pass,
  input  logic               cmd_flush,
  input  logic [6:0]         cmd_chirp,
  input  logic [6:0]         cmd_index,
  input  logic [15:0]        cmd_coef,
  input  logic [31:0]        smp_data,
  input  logic [31:0]        ct_word,

  output logic               advance,
  output logic [6:0]         position,
  output logic signed [15:0] sample_re,
  output logic signed [15:0] sample_im,
  output logic [8:0]         tag,
  output logic               range_saturated,
  output logic               doppler_saturated
);

  // =========================================================================
  // Delay to match the corner-turn read
  // =========================================================================

  logic        match_valid_q;
  logic        match_pass_q;
  logic        match_flush_q;
  logic [6:0]  match_position_q;
  logic [6:0]  match_block_q;
  logic [15:0] match_coef_q;
  logic [31:0] match_sample_q;

  logic        early_valid_q;
  logic        early_pass_q;
  logic        early_flush_q;
  logic [6:0]  early_position_q;
  logic [6:0]  early_block_q;
  logic [15:0] early_coef_q;
  logic [31:0] early_sample_q;

  // Two stages, as the read request is registered once in the group's
  // channel and once at the bank
  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid_q <= 1'b0;
      match_valid_q <= 1'b0;
    end else begin
      early_valid_q <= cmd_valid;
      match_valid_q <= early_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    early_pass_q     <= cmd_pass;
    early_flush_q    <= cmd_flush;
    early_position_q <= cmd_pass ? cmd_chirp : cmd_index;
    early_block_q    <= cmd_pass ? cmd_index : cmd_chirp;
    early_coef_q     <= cmd_coef;
    early_sample_q   <= smp_data;
    match_pass_q     <= early_pass_q;
    match_flush_q    <= early_flush_q;
    match_position_q <= early_position_q;
    match_block_q    <= early_block_q;
    match_coef_q     <= early_coef_q;
    match_sample_q   <= early_sample_q;
  end

  // =========================================================================
  // Engine input register
  // =========================================================================

  logic               input_valid_q;
  logic [6:0]         input_position_q;
  logic [8:0]         input_tag_q;
  logic [15:0]        input_coef_q;
  logic signed [15:0] input_re_q;
  logic signed [15:0] input_im_q;
  logic               range_sample;
  logic [31:0]        input_sample;

  // The corner-turn word is zero unless a Doppler read was issued, so it is
  // merged with an OR. A flush leaves both terms zero.
  assign range_sample = ~match_pass_q & ~match_flush_q;
  assign input_sample = (match_sample_q & {32{range_sample}}) | ct_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= match_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    input_position_q <= match_position_q;
    input_tag_q      <= {~match_flush_q, match_pass_q, match_block_q};
    input_coef_q     <= match_coef_q;
    input_re_q       <= input_sample[15:0];
    input_im_q       <= input_sample[31:16];
  end

  // =========================================================================
  // Partial products
  // =========================================================================

  // One 16x4 product for each coefficient nibble
  logic               product_valid_q;
  logic [6:0]         product_position_q;
  logic [8:0]         product_tag_q;
  logic signed [19:0] product_re_q [4];
  logic signed [19:0] product_im_q [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= input_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    product_position_q <= input_position_q;
    product_tag_q      <= input_tag_q;
    for (int nibble = 0; nibble < 4; nibble++) begin
      product_re_q[nibble] <= input_re_q * $signed({1'b0, input_coef_q[4*nibble +: 4]});
      product_im_q[nibble] <= input_im_q * $signed({1'b0, input_coef_q[4*nibble +: 4]});
    end
  end

  // =========================================================================
  // Byte sums
  // =========================================================================

  // The rounding constant 2^14 is added with the low byte
  logic [23:0] high_re;
  logic [23:0] high_im;
  logic [23:0] low_re;
  logic [23:0] low_im;

  assign high_re = {product_re_q[3], 4'd0} + {{4{product_re_q[2][19]}}, product_re_q[2]};
  assign high_im = {product_im_q[3], 4'd0} + {{4{product_im_q[2][19]}}, product_im_q[2]};
  assign low_re  = {product_re_q[1], 4'd0} + {{4{product_re_q[0][19]}}, product_re_q[0]} + 24'd16384;
  assign low_im  = {product_im_q[1], 4'd0} + {{4{product_im_q[0][19]}}, product_im_q[0]} + 24'd16384;

  // The low byte of the low sum never carries into the result, so it is
  // not kept.
  logic        sum_valid_q;
  logic [6:0]  sum_position_q;
  logic [8:0]  sum_tag_q;
  logic [23:0] high_re_q;
  logic [23:0] high_im_q;
  logic [15:0] low_re_q;
  logic [15:0] low_im_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= product_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sum_position_q <= product_position_q;
    sum_tag_q      <= product_tag_q;
    high_re_q      <= high_re;
    high_im_q      <= high_im;
    low_re_q       <= low_re[23:8];
    low_im_q       <= low_im[23:8];
  end

  // =========================================================================
  // Round and saturate
  // =========================================================================

  logic [23:0] total_re;
  logic [23:0] total_im;
  logic        fits_re;
  logic        fits_im;
  logic [15:0] result_re;
  logic [15:0] result_im;

  // Bits [31:8] of x * w + 2^14
  assign total_re = high_re_q + {{8{low_re_q[15]}}, low_re_q};
  assign total_im = high_im_q + {{8{low_im_q[15]}}, low_im_q};

  assign fits_re   = total_re[23] == total_re[22];
  assign fits_im   = total_im[23] == total_im[22];
  assign result_re = fits_re ? total_re[22:7] : {total_re[23], {15{~total_re[23]}}};
  assign result_im = fits_im ? total_im[22:7] : {total_im[23], {15{~total_im[23]}}};

  logic windowed_valid_q;
  logic windowed_saturated_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      windowed_valid_q <= 1'b0;
    end else begin
      windowed_valid_q <= sum_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    position             <= sum_position_q;
    tag                  <= sum_tag_q;
    sample_re            <= result_re;
    sample_im            <= result_im;
    windowed_saturated_q <= ~(fits_re & fits_im);
  end

  assign advance           = windowed_valid_q;
  assign range_saturated   = windowed_valid_q & windowed_saturated_q & ~tag[7];
  assign doppler_saturated = windowed_valid_q & windowed_saturated_q & tag[7];

endmodule
