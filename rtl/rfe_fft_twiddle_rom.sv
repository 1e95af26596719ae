// ---------------------------------------------------------------------------
// rfe_fft_twiddle_rom.sv  Twiddle table, written by rfe_fft_twiddle_rom.py
// ---------------------------------------------------------------------------

module rfe_fft_twiddle_rom #(
  parameter int POINTS = 128
) (
  input  logic [6:0]         index,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  if (POINTS == 128) begin : g_points_128
    always_comb begin
      case (index[6:0])
        7'd0  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd1  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd2  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd3  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd4  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd5  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd6  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd7  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd8  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd9  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd10 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd11 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd12 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd13 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd14 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd15 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd16 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd17 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd18 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd19 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd20 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd21 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd22 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd23 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd24 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd25 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd26 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd27 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd28 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd29 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd30 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd31 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd32 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd33 : {cosine, sine} = {16'sd16305, 16'sd1606};    // e = 2
        7'd34 : {cosine, sine} = {16'sd16069, 16'sd3196};    // e = 4
        7'd35 : {cosine, sine} = {16'sd15679, 16'sd4756};    // e = 6
        7'd36 : {cosine, sine} = {16'sd15137, 16'sd6270};    // e = 8
        7'd37 : {cosine, sine} = {16'sd14449, 16'sd7723};    // e = 10
        7'd38 : {cosine, sine} = {16'sd13623, 16'sd9102};    // e = 12
        7'd39 : {cosine, sine} = {16'sd12665, 16'sd10394};   // e = 14
        7'd40 : {cosine, sine} = {16'sd11585, 16'sd11585};   // e = 16
        7'd41 : {cosine, sine} = {16'sd10394, 16'sd12665};   // e = 18
        7'd42 : {cosine, sine} = {16'sd9102, 16'sd13623};    // e = 20
        7'd43 : {cosine, sine} = {16'sd7723, 16'sd14449};    // e = 22
        7'd44 : {cosine, sine} = {16'sd6270, 16'sd15137};    // e = 24
        7'd45 : {cosine, sine} = {16'sd4756, 16'sd15679};    // e = 26
        7'd46 : {cosine, sine} = {16'sd3196, 16'sd16069};    // e = 28
        7'd47 : {cosine, sine} = {16'sd1606, 16'sd16305};    // e = 30
        7'd48 : {cosine, sine} = {16'sd0, 16'sd16384};       // e = 32
        7'd49 : {cosine, sine} = {-16'sd1606, 16'sd16305};   // e = 34
        7'd50 : {cosine, sine} = {-16'sd3196, 16'sd16069};   // e = 36
        7'd51 : {cosine, sine} = {-16'sd4756, 16'sd15679};   // e = 38
        7'd52 : {cosine, sine} = {-16'sd6270, 16'sd15137};   // e = 40
        7'd53 : {cosine, sine} = {-16'sd7723, 16'sd14449};   // e = 42
        7'd54 : {cosine, sine} = {-16'sd9102, 16'sd13623};   // e = 44
        7'd55 : {cosine, sine} = {-16'sd10394, 16'sd12665};  // e = 46
        7'd56 : {cosine, sine} = {-16'sd11585, 16'sd11585};  // e = 48
        7'd57 : {cosine, sine} = {-16'sd12665, 16'sd10394};  // e = 50
        7'd58 : {cosine, sine} = {-16'sd13623, 16'sd9102};   // e = 52
        7'd59 : {cosine, sine} = {-16'sd14449, 16'sd7723};   // e = 54
        7'd60 : {cosine, sine} = {-16'sd15137, 16'sd6270};   // e = 56
        7'd61 : {cosine, sine} = {-16'sd15679, 16'sd4756};   // e = 58
        7'd62 : {cosine, sine} = {-16'sd16069, 16'sd3196};   // e = 60
        7'd63 : {cosine, sine} = {-16'sd16305, 16'sd1606};   // e = 62
        7'd64 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd65 : {cosine, sine} = {16'sd16364, 16'sd804};     // e = 1
        7'd66 : {cosine, sine} = {16'sd16305, 16'sd1606};    // e = 2
        7'd67 : {cosine, sine} = {16'sd16207, 16'sd2404};    // e = 3
        7'd68 : {cosine, sine} = {16'sd16069, 16'sd3196};    // e = 4
        7'd69 : {cosine, sine} = {16'sd15893, 16'sd3981};    // e = 5
        7'd70 : {cosine, sine} = {16'sd15679, 16'sd4756};    // e = 6
        7'd71 : {cosine, sine} = {16'sd15426, 16'sd5520};    // e = 7
        7'd72 : {cosine, sine} = {16'sd15137, 16'sd6270};    // e = 8
        7'd73 : {cosine, sine} = {16'sd14811, 16'sd7005};    // e = 9
        7'd74 : {cosine, sine} = {16'sd14449, 16'sd7723};    // e = 10
        7'd75 : {cosine, sine} = {16'sd14053, 16'sd8423};    // e = 11
        7'd76 : {cosine, sine} = {16'sd13623, 16'sd9102};    // e = 12
        7'd77 : {cosine, sine} = {16'sd13160, 16'sd9760};    // e = 13
        7'd78 : {cosine, sine} = {16'sd12665, 16'sd10394};   // e = 14
        7'd79 : {cosine, sine} = {16'sd12140, 16'sd11003};   // e = 15
        7'd80 : {cosine, sine} = {16'sd11585, 16'sd11585};   // e = 16
        7'd81 : {cosine, sine} = {16'sd11003, 16'sd12140};   // e = 17
        7'd82 : {cosine, sine} = {16'sd10394, 16'sd12665};   // e = 18
        7'd83 : {cosine, sine} = {16'sd9760, 16'sd13160};    // e = 19
        7'd84 : {cosine, sine} = {16'sd9102, 16'sd13623};    // e = 20
        7'd85 : {cosine, sine} = {16'sd8423, 16'sd14053};    // e = 21
        7'd86 : {cosine, sine} = {16'sd7723, 16'sd14449};    // e = 22
        7'd87 : {cosine, sine} = {16'sd7005, 16'sd14811};    // e = 23
        7'd88 : {cosine, sine} = {16'sd6270, 16'sd15137};    // e = 24
        7'd89 : {cosine, sine} = {16'sd5520, 16'sd15426};    // e = 25
        7'd90 : {cosine, sine} = {16'sd4756, 16'sd15679};    // e = 26
        7'd91 : {cosine, sine} = {16'sd3981, 16'sd15893};    // e = 27
        7'd92 : {cosine, sine} = {16'sd3196, 16'sd16069};    // e = 28
        7'd93 : {cosine, sine} = {16'sd2404, 16'sd16207};    // e = 29
        7'd94 : {cosine, sine} = {16'sd1606, 16'sd16305};    // e = 30
        7'd95 : {cosine, sine} = {16'sd804, 16'sd16364};     // e = 31
        7'd96 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        7'd97 : {cosine, sine} = {16'sd16207, 16'sd2404};    // e = 3
        7'd98 : {cosine, sine} = {16'sd15679, 16'sd4756};    // e = 6
        7'd99 : {cosine, sine} = {16'sd14811, 16'sd7005};    // e = 9
        7'd100: {cosine, sine} = {16'sd13623, 16'sd9102};    // e = 12
        7'd101: {cosine, sine} = {16'sd12140, 16'sd11003};   // e = 15
        7'd102: {cosine, sine} = {16'sd10394, 16'sd12665};   // e = 18
        7'd103: {cosine, sine} = {16'sd8423, 16'sd14053};    // e = 21
        7'd104: {cosine, sine} = {16'sd6270, 16'sd15137};    // e = 24
        7'd105: {cosine, sine} = {16'sd3981, 16'sd15893};    // e = 27
        7'd106: {cosine, sine} = {16'sd1606, 16'sd16305};    // e = 30
        7'd107: {cosine, sine} = {-16'sd804, 16'sd16364};    // e = 33
        7'd108: {cosine, sine} = {-16'sd3196, 16'sd16069};   // e = 36
        7'd109: {cosine, sine} = {-16'sd5520, 16'sd15426};   // e = 39
        7'd110: {cosine, sine} = {-16'sd7723, 16'sd14449};   // e = 42
        7'd111: {cosine, sine} = {-16'sd9760, 16'sd13160};   // e = 45
        7'd112: {cosine, sine} = {-16'sd11585, 16'sd11585};  // e = 48
        7'd113: {cosine, sine} = {-16'sd13160, 16'sd9760};   // e = 51
        7'd114: {cosine, sine} = {-16'sd14449, 16'sd7723};   // e = 54
        7'd115: {cosine, sine} = {-16'sd15426, 16'sd5520};   // e = 57
        7'd116: {cosine, sine} = {-16'sd16069, 16'sd3196};   // e = 60
        7'd117: {cosine, sine} = {-16'sd16364, 16'sd804};    // e = 63
        7'd118: {cosine, sine} = {-16'sd16305, -16'sd1606};  // e = 66
        7'd119: {cosine, sine} = {-16'sd15893, -16'sd3981};  // e = 69
        7'd120: {cosine, sine} = {-16'sd15137, -16'sd6270};  // e = 72
        7'd121: {cosine, sine} = {-16'sd14053, -16'sd8423};  // e = 75
        7'd122: {cosine, sine} = {-16'sd12665, -16'sd10394};  // e = 78
        7'd123: {cosine, sine} = {-16'sd11003, -16'sd12140};  // e = 81
        7'd124: {cosine, sine} = {-16'sd9102, -16'sd13623};  // e = 84
        7'd125: {cosine, sine} = {-16'sd7005, -16'sd14811};  // e = 87
        7'd126: {cosine, sine} = {-16'sd4756, -16'sd15679};  // e = 90
        7'd127: {cosine, sine} = {-16'sd2404, -16'sd16207};  // e = 93
      endcase
    end
  end else if (POINTS == 32) begin : g_points_32
    always_comb begin
      case (index[4:0])
        5'd0  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        5'd1  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        5'd2  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        5'd3  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        5'd4  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        5'd5  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        5'd6  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        5'd7  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        5'd8  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        5'd9  : {cosine, sine} = {16'sd15137, 16'sd6270};    // e = 8
        5'd10 : {cosine, sine} = {16'sd11585, 16'sd11585};   // e = 16
        5'd11 : {cosine, sine} = {16'sd6270, 16'sd15137};    // e = 24
        5'd12 : {cosine, sine} = {16'sd0, 16'sd16384};       // e = 32
        5'd13 : {cosine, sine} = {-16'sd6270, 16'sd15137};   // e = 40
        5'd14 : {cosine, sine} = {-16'sd11585, 16'sd11585};  // e = 48
        5'd15 : {cosine, sine} = {-16'sd15137, 16'sd6270};   // e = 56
        5'd16 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        5'd17 : {cosine, sine} = {16'sd16069, 16'sd3196};    // e = 4
        5'd18 : {cosine, sine} = {16'sd15137, 16'sd6270};    // e = 8
        5'd19 : {cosine, sine} = {16'sd13623, 16'sd9102};    // e = 12
        5'd20 : {cosine, sine} = {16'sd11585, 16'sd11585};   // e = 16
        5'd21 : {cosine, sine} = {16'sd9102, 16'sd13623};    // e = 20
        5'd22 : {cosine, sine} = {16'sd6270, 16'sd15137};    // e = 24
        5'd23 : {cosine, sine} = {16'sd3196, 16'sd16069};    // e = 28
        5'd24 : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        5'd25 : {cosine, sine} = {16'sd13623, 16'sd9102};    // e = 12
        5'd26 : {cosine, sine} = {16'sd6270, 16'sd15137};    // e = 24
        5'd27 : {cosine, sine} = {-16'sd3196, 16'sd16069};   // e = 36
        5'd28 : {cosine, sine} = {-16'sd11585, 16'sd11585};  // e = 48
        5'd29 : {cosine, sine} = {-16'sd16069, 16'sd3196};   // e = 60
        5'd30 : {cosine, sine} = {-16'sd15137, -16'sd6270};  // e = 72
        5'd31 : {cosine, sine} = {-16'sd9102, -16'sd13623};  // e = 84
      endcase
    end
  end else if (POINTS == 8) begin : g_points_8
    always_comb begin
      case (index[2:0])
        3'd0  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        3'd1  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        3'd2  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        3'd3  : {cosine, sine} = {16'sd0, 16'sd16384};       // e = 32
        3'd4  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        3'd5  : {cosine, sine} = {16'sd11585, 16'sd11585};   // e = 16
        3'd6  : {cosine, sine} = {16'sd16384, 16'sd0};       // e = 0
        3'd7  : {cosine, sine} = {-16'sd11585, 16'sd11585};  // e = 48
      endcase
    end
  end

endmodule
