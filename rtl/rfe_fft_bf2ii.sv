// ---------------------------------------------------------------------------
// rfe_fft_bf2ii.sv  FFT butterfly type II with the -j rotation
// ---------------------------------------------------------------------------

module rfe_fft_bf2ii #(
  parameter int WIDTH  = 17,
  parameter int DELAY  = 32,
  parameter int OFFSET = 64
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [6:0]              in_position,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic [6:0]              out_position,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  // =========================================================================
  // Input register
  // =========================================================================

  logic [6:0]              position_q;
  logic signed [WIDTH-1:0] sample_re_q;
  logic signed [WIDTH-1:0] sample_im_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      position_q <= '0;
    end else begin
      position_q <= in_position;
    end
  end

  always_ff @(posedge clk) begin
    sample_re_q <= in_re;
    sample_im_q <= in_im;
  end

  // =========================================================================
  // Butterfly
  // =========================================================================

  logic signed [WIDTH:0]   line_re [DELAY];
  logic signed [WIDTH:0]   line_im [DELAY];
  logic [6:0]              local_position;
  logic                    combine;
  logic                    rotate;
  logic signed [WIDTH-1:0] operand_re;
  logic signed [WIDTH-1:0] operand_im;
  logic signed [WIDTH:0]   delayed_re;
  logic signed [WIDTH:0]   delayed_im;
  logic signed [WIDTH:0]   sum_re;
  logic signed [WIDTH:0]   sum_im;
  logic signed [WIDTH:0]   difference_re;
  logic signed [WIDTH:0]   difference_im;
  logic signed [WIDTH:0]   feed_re;
  logic signed [WIDTH:0]   feed_im;

  assign local_position = position_q - 7'(OFFSET);
  assign combine        = (local_position & 7'(DELAY)) != 7'd0;
  assign rotate         = combine && ((local_position & 7'(2 * DELAY)) != 7'd0);

  // The rotated operand -jb is (b_im, -b_re). The swap is made here, and
  // the negation by exchanging sum and difference in the imaginary part.
  assign operand_re = rotate ? sample_im_q : sample_re_q;
  assign operand_im = rotate ? sample_re_q : sample_im_q;

  assign delayed_re = line_re[DELAY-1];
  assign delayed_im = line_im[DELAY-1];

  assign sum_re        = delayed_re + operand_re;
  assign sum_im        = delayed_im + operand_im;
  assign difference_re = delayed_re - operand_re;
  assign difference_im = delayed_im - operand_im;

  always_comb begin
    if (!combine) begin
      feed_re = (WIDTH+1)'(sample_re_q);
      feed_im = (WIDTH+1)'(sample_im_q);
      out_re  = delayed_re;
      out_im  = delayed_im;
    end else if (rotate) begin
      feed_re = difference_re;
      feed_im = sum_im;
      out_re  = sum_re;
      out_im  = difference_im;
    end else begin
      feed_re = difference_re;
      feed_im = difference_im;
      out_re  = sum_re;
      out_im  = sum_im;
    end
  end

  assign out_position = position_q;

  // =========================================================================
  // Delay line
  // =========================================================================

  always_ff @(posedge clk) begin
    line_re[0] <= feed_re;
    line_im[0] <= feed_im;
    for (int tap = 1; tap < DELAY; tap++) begin
      line_re[tap] <= line_re[tap-1];
      line_im[tap] <= line_im[tap-1];
    end
  end

endmodule
