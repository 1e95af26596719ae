// ---------------------------------------------------------------------------
// rfe_output_scale.sv  Engine output shift, round and saturate
// ---------------------------------------------------------------------------

module rfe_output_scale (
  input  logic               clk,
  input  logic               rst,
  input  logic [3:0]         range_shift,
  input  logic [3:0]         doppler_shift,

  input  logic               engine_valid,
  input  logic [6:0]         engine_position,
  input  logic signed [23:0] engine_re,
  input  logic signed [23:0] engine_im,
  input  logic [8:0]         engine_tag,

  output logic               out_valid,
  output logic               out_pass,
  output logic [6:0]         out_position,
  output logic [6:0]         out_block,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic               range_saturated,
  output logic               doppler_saturated
);

  // =========================================================================
  // Engine output register
  // =========================================================================

  // The pass shift and its rounding constant are taken with the output, so
  // that a SHIFT write applies from the next engine output.
  logic [3:0]  shift;
  logic [14:0] half_step;

  assign shift     = engine_tag[7] ? doppler_shift : range_shift;
  assign half_step = (shift == 4'd0) ? 15'd0 : (15'd1 << (shift - 4'd1));

  logic               capture_valid_q;
  logic               capture_pass_q;
  logic [6:0]         capture_position_q;
  logic [6:0]         capture_block_q;
  logic [3:0]         capture_shift_q;
  logic [14:0]        capture_half_step_q;
  logic signed [23:0] capture_re_q;
  logic signed [23:0] capture_im_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= engine_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_pass_q      <= engine_tag[7];
    capture_position_q  <= engine_position;
    capture_block_q     <= engine_tag[6:0];
    capture_shift_q     <= shift;
    capture_half_step_q <= half_step;
    capture_re_q        <= engine_re;
    capture_im_q        <= engine_im;
  end

  // =========================================================================
  // Round
  // =========================================================================

  logic               round_valid_q;
  logic               round_pass_q;
  logic [6:0]         round_position_q;
  logic [6:0]         round_block_q;
  logic [3:0]         round_shift_q;
  logic signed [24:0] round_re_q;
  logic signed [24:0] round_im_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid_q <= 1'b0;
    end else begin
      round_valid_q <= capture_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    round_pass_q     <= capture_pass_q;
    round_position_q <= capture_position_q;
    round_block_q    <= capture_block_q;
    round_shift_q    <= capture_shift_q;
    round_re_q       <= {capture_re_q[23], capture_re_q} + {10'd0, capture_half_step_q};
    round_im_q       <= {capture_im_q[23], capture_im_q} + {10'd0, capture_half_step_q};
  end

  // =========================================================================
  // Shift and saturate
  // =========================================================================

  logic signed [24:0] shifted_re;
  logic signed [24:0] shifted_im;
  logic               fits_re;
  logic               fits_im;

  assign shifted_re = round_re_q >>> round_shift_q;
  assign shifted_im = round_im_q >>> round_shift_q;
  assign fits_re    = shifted_re[24:15] == {10{shifted_re[24]}};
  assign fits_im    = shifted_im[24:15] == {10{shifted_im[24]}};

  logic saturated_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= round_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    out_pass     <= round_pass_q;
    out_position <= round_position_q;
    out_block    <= round_block_q;
    out_re       <= fits_re ? shifted_re[15:0] : {shifted_re[24], {15{~shifted_re[24]}}};
    out_im       <= fits_im ? shifted_im[15:0] : {shifted_im[24], {15{~shifted_im[24]}}};
    saturated_q  <= ~(fits_re & fits_im);
  end

  assign range_saturated   = out_valid & saturated_q & ~out_pass;
  assign doppler_saturated = out_valid & saturated_q & out_pass;

endmodule
