// ---------------------------------------------------------------------------
// rfe_fft_engine.sv  128-point R2^2SDF FFT engine
// ---------------------------------------------------------------------------

module rfe_fft_engine (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               advance,
  input  logic [6:0]         in_position,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [8:0]         in_tag,
  output logic               out_valid,
  output logic [6:0]         out_position,
  output logic signed [23:0] out_re,
  output logic signed [23:0] out_im,
  output logic [8:0]         out_tag
);

  // =========================================================================
  // Clock gate
  // =========================================================================

  // Reset opens the gate so that it reaches every engine register. The
  // delay-line RAM is on the gated clock too, so it reads and writes once
  // per advance and a stall never changes its read latency.
  logic gated_clk;

  rfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // =========================================================================
  // Stages
  // =========================================================================

  // Widths grow by one bit per butterfly, and by one more at the first
  // twiddle level, where a rotated full-scale corner gains sqrt(2)
  logic [6:0]         stage1_position;
  logic signed [16:0] stage1_re;
  logic signed [16:0] stage1_im;
  logic [6:0]         stage2_position;
  logic signed [17:0] stage2_re;
  logic signed [17:0] stage2_im;
  logic [6:0]         twiddle1_position;
  logic signed [18:0] twiddle1_re;
  logic signed [18:0] twiddle1_im;
  logic [6:0]         stage3_position;
  logic signed [19:0] stage3_re;
  logic signed [19:0] stage3_im;
  logic [6:0]         stage4_position;
  logic signed [20:0] stage4_re;
  logic signed [20:0] stage4_im;
  logic [6:0]         twiddle2_position;
  logic signed [20:0] twiddle2_re;
  logic signed [20:0] twiddle2_im;
  logic [6:0]         stage5_position;
  logic signed [21:0] stage5_re;
  logic signed [21:0] stage5_im;
  logic [6:0]         stage6_position;
  logic signed [22:0] stage6_re;
  logic signed [22:0] stage6_im;
  logic [6:0]         twiddle3_position;
  logic signed [22:0] twiddle3_re;
  logic signed [22:0] twiddle3_im;
  logic [6:0]         stage7_position;
  logic signed [23:0] stage7_re;
  logic signed [23:0] stage7_im;

  rfe_fft_bf2i_ram u_stage1 (
    .clk          (gated_clk),
    .rst          (rst),
    .in_position  (in_position),
    .in_re        (in_re),
    .in_im        (in_im),
    .out_position (stage1_position),
    .out_re       (stage1_re),
    .out_im       (stage1_im)
  );

  rfe_fft_bf2ii #(
    .WIDTH  (17),
    .DELAY  (32),
    .OFFSET (64)
  ) u_stage2 (
    .clk          (gated_clk),
    .rst          (rst),
    .in_position  (stage1_position),
    .in_re        (stage1_re),
    .in_im        (stage1_im),
    .out_position (stage2_position),
    .out_re       (stage2_re),
    .out_im       (stage2_im)
  );

  rfe_fft_twiddle_mult #(
    .WIDTH_IN  (18),
    .WIDTH_OUT (19),
    .POINTS    (128),
    .OFFSET    (96)
  ) u_twiddle1 (
    .clk          (gated_clk),
    .rst          (rst),
    .in_position  (stage2_position),
    .in_re        (stage2_re),
    .in_im        (stage2_im),
    .out_position (twiddle1_position),
    .out_re       (twiddle1_re),
    .out_im       (twiddle1_im)
  );

  rfe_fft_bf2i #(
    .WIDTH  (19),
    .DELAY  (16),
    .OFFSET (96)
  ) u_stage3 (
    .clk          (gated_clk),
    .rst          (rst),
    .in_position  (twiddle1_position),
    .in_re        (twiddle1_re),
    .in_im        (twiddle1_im),
    .out_position (stage3_position),
    .out_re       (stage3_re),
    .out_im       (stage3_im)
  );

  rfe_fft_bf2ii #(
    .WIDTH  (20),
    .DELAY  (8),
    .OFFSET (112)
  ) u_stage4 (
    .clk          (gated_clk),
    .rst          (rst),
    .in_position  (stage3_position),
    .in_re        (stage3_re),
    .in_im        (stage3_im),
    .out_position (stage4_position),
    .out_re       (stage4_re),
    .out_im       (stage4_im)
  );

  rfe_fft_twiddle_mult #(
    .WIDTH_IN  (21),
    .WIDTH_OUT (21),
    .POINTS    (32),
    .OFFSET    (120)
  ) u_twiddle2 (
    .clk          (gated_clk),
    .rst          (rst),
    .in_position  (stage4_position),
    .in_re        (stage4_re),
    .in_im        (stage4_im),
    .out_position (twiddle2_position),
    .out_re       (twiddle2_re),
    .out_im       (twiddle2_im)
  );

  rfe_fft_bf2i #(
    .WIDTH  (21),
    .DELAY  (4),
    .OFFSET (120)
  ) u_stage5 (
    .clk          (gated_clk),
    .rst          (rst),
    .in_position  (twiddle2_position),
    .in_re        (twiddle2_re),
    .in_im        (twiddle2_im),
    .out_position (stage5_position),
    .out_re       (stage5_re),
    .out_im       (stage5_im)
  );

  rfe_fft_bf2ii #(
    .WIDTH  (22),
    .DELAY  (2),
    .OFFSET (124)
  ) u_stage6 (
    .clk          (gated_clk),
    .rst          (rst),
    .in_position  (stage5_position),
    .in_re        (stage5_re),
    .in_im        (stage5_im),
    .out_position (stage6_position),
    .out_re       (stage6_re),
    .out_im       (stage6_im)
  );

  rfe_fft_twiddle_mult #(
    .WIDTH_IN  (23),
    .WIDTH_OUT (23),
    .POINTS    (8),
    .OFFSET    (126)
  ) u_twiddle3 (
    .clk          (gated_clk),
    .rst          (rst),
    .in_position  (stage6_position),
    .in_re        (stage6_re),
    .in_im        (stage6_im),
    .out_position (twiddle3_position),
    .out_re       (twiddle3_re),
    .out_im       (twiddle3_im)
  );

  rfe_fft_bf2i #(
    .WIDTH  (23),
    .DELAY  (1),
    .OFFSET (126)
  ) u_stage7 (
    .clk          (gated_clk),
    .rst          (rst),
    .in_position  (twiddle3_position),
    .in_re        (twiddle3_re),
    .in_im        (twiddle3_im),
    .out_position (stage7_position),
    .out_re       (stage7_re),
    .out_im       (stage7_im)
  );

  // =========================================================================
  // Block tags
  // =========================================================================

  // A block's first output leaves 140 advances after its first input, after
  // the next block has started, so two tags are held
  logic [8:0] newest_tag_q;
  logic [8:0] oldest_tag_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      newest_tag_q <= '0;
      oldest_tag_q <= '0;
    end else if (in_position == 7'd0) begin
      newest_tag_q <= in_tag;
      oldest_tag_q <= newest_tag_q;
    end
  end

  // =========================================================================
  // Output register
  // =========================================================================

  logic [6:0]         output_position;
  logic [6:0]         position_q;
  logic signed [23:0] re_q;
  logic signed [23:0] im_q;
  logic [8:0]         tag_q;
  logic               moved_q;

  assign output_position = stage7_position + 7'd1;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      position_q <= '0;
      tag_q      <= '0;
    end else begin
      position_q <= output_position;
      if (output_position == 7'd0) begin
        tag_q <= oldest_tag_q;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    re_q <= stage7_re;
    im_q <= stage7_im;
  end

  // Free-running, because out_valid must fall in the first cycle without
  // an advance
  always_ff @(posedge clk) begin
    if (rst) begin
      moved_q <= 1'b0;
    end else begin
      moved_q <= advance;
    end
  end

  assign out_valid    = moved_q & tag_q[8];
  assign out_position = position_q;
  assign out_re       = re_q;
  assign out_im       = im_q;
  assign out_tag      = tag_q;

endmodule
