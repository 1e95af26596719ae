// ---------------------------------------------------------------------------
// rfe_fft_twiddle_mult.sv  Pipelined twiddle multiplier with rounding
// ---------------------------------------------------------------------------

module rfe_fft_twiddle_mult #(
  parameter int WIDTH_IN  = 18,
  parameter int WIDTH_OUT = 19,
  parameter int POINTS    = 128,
  parameter int OFFSET    = 96
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [6:0]                  in_position,
  input  logic signed [WIDTH_IN-1:0]  in_re,
  input  logic signed [WIDTH_IN-1:0]  in_im,
  output logic [6:0]                  out_position,
  output logic signed [WIDTH_OUT-1:0] out_re,
  output logic signed [WIDTH_OUT-1:0] out_im
);

  // Products are kept modulo 2^FULL, which holds every bit of the rounded
  // result because that result is known to fit WIDTH_OUT bits
  localparam int FULL = WIDTH_OUT + 14;
  localparam int ROWS = 18;

  // =========================================================================
  // Partial products
  // =========================================================================

  // Radix-4 Booth digits, {negative, double, single} for each pair of bits
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] padded;
    logic [2:0]  group;
    padded = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      group = padded[2*digit +: 3];
      booth_digits[3*digit]   = group[1] ^ group[0];
      booth_digits[3*digit+1] = (group == 3'b011) || (group == 3'b100);
      booth_digits[3*digit+2] = group[2];
    end
  endfunction

  // A negative digit inverts its partial product. The +1 that completes the
  // negation is added in a correction row.
  function automatic logic [FULL-1:0] booth_row(
    input logic signed [WIDTH_IN-1:0] data,
    input logic [2:0]                 digit,
    input logic                       negate,
    input int                         weight
  );
    logic [FULL-1:0] extended;
    logic [FULL-1:0] magnitude;
    extended  = FULL'(data);
    magnitude = digit[0] ? extended : (digit[1] ? extended << 1 : '0);
    booth_row = (magnitude ^ {FULL{digit[2] ^ negate}}) << (2 * weight);
  endfunction

  // Carry vector of a 3:2 compressor, already shifted to its weight
  function automatic logic [FULL-1:0] majority(
    input logic [FULL-1:0] first,
    input logic [FULL-1:0] second,
    input logic [FULL-1:0] third
  );
    majority = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Carry-save sum of two signed products and the rounding constant 2^13
  function automatic logic [2*FULL-1:0] product_rows(
    input logic signed [WIDTH_IN-1:0] first_data,
    input logic [23:0]                first_digits,
    input logic signed [WIDTH_IN-1:0] second_data,
    input logic [23:0]                second_digits,
    input logic                       second_negate
  );
    logic [ROWS-1:0][FULL-1:0] rows;
    logic [11:0][FULL-1:0]     level1;
    logic [7:0][FULL-1:0]      level2;
    logic [5:0][FULL-1:0]      level3;
    logic [3:0][FULL-1:0]      level4;
    logic [2:0][FULL-1:0]      level5;

    // Partial products and corrections
    rows[16] = FULL'(1 << 13);
    rows[17] = '0;
    for (int digit = 0; digit < 8; digit++) begin
      rows[digit]       = booth_row(first_data, first_digits[3*digit +: 3], 1'b0, digit);
      rows[8+digit]     = booth_row(second_data, second_digits[3*digit +: 3], second_negate, digit);
      rows[16][2*digit] = first_digits[3*digit+2];
      rows[17][2*digit] = second_digits[3*digit+2] ^ second_negate;
    end

    // 18 to 12
    for (int group = 0; group < 6; group++) begin
      level1[2*group]   = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
      level1[2*group+1] = majority(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end

    // 12 to 8
    for (int group = 0; group < 4; group++) begin
      level2[2*group]   = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
      level2[2*group+1] = majority(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end

    // 8 to 6
    for (int group = 0; group < 2; group++) begin
      level3[2*group]   = level2[3*group] ^ level2[3*group+1] ^ level2[3*group+2];
      level3[2*group+1] = majority(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    // 6 to 4
    for (int group = 0; group < 2; group++) begin
      level4[2*group]   = level3[3*group] ^ level3[3*group+1] ^ level3[3*group+2];
      level4[2*group+1] = majority(level3[3*group], level3[3*group+1], level3[3*group+2]);
    end

    // 4 to 2
    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = majority(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    product_rows[FULL-1:0]      = level5[0] ^ level5[1] ^ level5[2];
    product_rows[2*FULL-1:FULL] = majority(level5[0], level5[1], level5[2]);
  endfunction

  // =========================================================================
  // Coefficient lookup
  // =========================================================================

  logic [6:0]         local_position;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  assign local_position = in_position - 7'(OFFSET);

  rfe_fft_twiddle_rom #(
    .POINTS (POINTS)
  ) u_rom (
    .index  (local_position),
    .cosine (cosine),
    .sine   (sine)
  );

  // =========================================================================
  // Input register
  // =========================================================================

  logic [6:0]                 position_q;
  logic signed [WIDTH_IN-1:0] data_re_q;
  logic signed [WIDTH_IN-1:0] data_im_q;
  logic [23:0]                cosine_digits_q;
  logic [23:0]                sine_digits_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      position_q <= '0;
    end else begin
      position_q <= in_position;
    end
  end

  always_ff @(posedge clk) begin
    data_re_q       <= in_re;
    data_im_q       <= in_im;
    cosine_digits_q <= booth_digits(cosine);
    sine_digits_q   <= booth_digits(sine);
  end

  // =========================================================================
  // Partial products, carry-save register
  // =========================================================================

  // re = a c + b s and im = b c - a s, each plus 2^13 for rounding
  logic [6:0]      carry_save_position_q;
  logic [FULL-1:0] re_sum_q;
  logic [FULL-1:0] re_carry_q;
  logic [FULL-1:0] im_sum_q;
  logic [FULL-1:0] im_carry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_save_position_q <= '0;
    end else begin
      carry_save_position_q <= position_q;
    end
  end

  always_ff @(posedge clk) begin
    {re_carry_q, re_sum_q} <= product_rows(data_re_q, cosine_digits_q, data_im_q, sine_digits_q, 1'b0);
    {im_carry_q, im_sum_q} <= product_rows(data_im_q, cosine_digits_q, data_re_q, sine_digits_q, 1'b1);
  end

  // =========================================================================
  // Final addition
  // =========================================================================

  logic [FULL-1:0] re_total;
  logic [FULL-1:0] im_total;

  assign re_total = re_sum_q + re_carry_q;
  assign im_total = im_sum_q + im_carry_q;

  assign out_position = carry_save_position_q;
  assign out_re       = re_total[FULL-1:14];
  assign out_im       = im_total[FULL-1:14];

endmodule
