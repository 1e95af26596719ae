// ---------------------------------------------------------------------------
// rfe_magnitude.sv  Doppler output power I^2 + Q^2
// ---------------------------------------------------------------------------

module rfe_magnitude (
  input  logic               clk,
  input  logic               rst,
  input  logic               sample_valid,
  input  logic signed [15:0] sample_re,
  input  logic signed [15:0] sample_im,
  output logic               mag_valid,
  output logic [31:0]        mag_value
);

  // =========================================================================
  // Partial products
  // =========================================================================

  // Each square is built from one 16x4 product per operand nibble. Only the
  // top nibble is signed.
  logic               product_valid_q;
  logic signed [19:0] product_re_q [4];
  logic signed [19:0] product_im_q [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int nibble = 0; nibble < 3; nibble++) begin
      product_re_q[nibble] <= sample_re * $signed({1'b0, sample_re[4*nibble +: 4]});
      product_im_q[nibble] <= sample_im * $signed({1'b0, sample_im[4*nibble +: 4]});
    end
    product_re_q[3] <= sample_re * $signed(sample_re[15:12]);
    product_im_q[3] <= sample_im * $signed(sample_im[15:12]);
  end

  // =========================================================================
  // Byte sums
  // =========================================================================

  logic [23:0] high_re;
  logic [23:0] high_im;
  logic [23:0] low_re;
  logic [23:0] low_im;

  assign high_re = {product_re_q[3], 4'd0} + {{4{product_re_q[2][19]}}, product_re_q[2]};
  assign high_im = {product_im_q[3], 4'd0} + {{4{product_im_q[2][19]}}, product_im_q[2]};
  assign low_re  = {product_re_q[1], 4'd0} + {{4{product_re_q[0][19]}}, product_re_q[0]};
  assign low_im  = {product_im_q[1], 4'd0} + {{4{product_im_q[0][19]}}, product_im_q[0]};

  logic        sum_valid_q;
  logic [23:0] high_re_q;
  logic [23:0] high_im_q;
  logic [23:0] low_re_q;
  logic [23:0] low_im_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= product_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    high_re_q <= high_re;
    high_im_q <= high_im;
    low_re_q  <= low_re;
    low_im_q  <= low_im;
  end

  // =========================================================================
  // Squares
  // =========================================================================

  logic [31:0] re_square;
  logic [31:0] im_square;

  assign re_square = {high_re_q, 8'd0} + {{8{low_re_q[23]}}, low_re_q};
  assign im_square = {high_im_q, 8'd0} + {{8{low_im_q[23]}}, low_im_q};

  logic        square_valid_q;
  logic [30:0] re_square_q;
  logic [30:0] im_square_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid_q <= 1'b0;
    end else begin
      square_valid_q <= sum_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    re_square_q <= re_square[30:0];
    im_square_q <= im_square[30:0];
  end

  // =========================================================================
  // Sum and pin register
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      mag_valid <= 1'b0;
      mag_value <= '0;
    end else begin
      mag_valid <= square_valid_q;
      if (square_valid_q) begin
        mag_value <= {1'b0, re_square_q} + {1'b0, im_square_q};
      end
    end
  end

endmodule
