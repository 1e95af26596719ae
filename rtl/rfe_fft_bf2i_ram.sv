// ---------------------------------------------------------------------------
// rfe_fft_bf2i_ram.sv  First FFT butterfly, delay line in RAM
// ---------------------------------------------------------------------------

module rfe_fft_bf2i_ram (
  input  logic               clk,
  input  logic               rst,
  input  logic [6:0]         in_position,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic [6:0]         out_position,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  // =========================================================================
  // Input register
  // =========================================================================

  logic [6:0]         position_q;
  logic signed [15:0] sample_re_q;
  logic signed [15:0] sample_im_q;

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

  logic [63:0]        read_data;
  logic [33:0]        delayed_q;
  logic signed [16:0] delayed_re;
  logic signed [16:0] delayed_im;
  logic               combine;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic signed [16:0] feed_re;
  logic signed [16:0] feed_im;

  assign delayed_re = delayed_q[16:0];
  assign delayed_im = delayed_q[33:17];
  assign combine    = position_q[6];

  assign sum_re        = delayed_re + sample_re_q;
  assign sum_im        = delayed_im + sample_im_q;
  assign difference_re = delayed_re - sample_re_q;
  assign difference_im = delayed_im - sample_im_q;

  assign feed_re = combine ? difference_re : 17'(sample_re_q);
  assign feed_im = combine ? difference_im : 17'(sample_im_q);

  assign out_position = position_q;
  assign out_re       = combine ? sum_re : delayed_re;
  assign out_im       = combine ? sum_im : delayed_im;

  // =========================================================================
  // Delay line
  // =========================================================================

  logic [5:0]  write_address_q;
  logic [33:0] write_data_q;
  logic [5:0]  read_address;

  always_ff @(posedge clk) begin
    write_address_q <= position_q[5:0];
    write_data_q    <= {feed_im, feed_re};
    delayed_q       <= read_data[33:0];
  end

  // Read two positions ahead, so that the macro output is registered before
  // the adders. A word is then written three advances after its address was
  // read, and a read never meets a write on one address.
  assign read_address = position_q[5:0] + 6'd2;

  rfe_delay_ram u_delay_ram (
    .clk           (clk),
    .read_address  (read_address),
    .write_address (write_address_q),
    .write_data    ({30'd0, write_data_q}),
    .read_data     (read_data)
  );

endmodule
