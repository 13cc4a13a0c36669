// EAC palette of one channel: base, multiplier and modifier table into eight values.
module txd_unquant_eac (
  input  logic [7:0]        base,
  input  logic [3:0]        multiplier,
  input  logic [3:0]        table_index,
  input  logic              eleven_bit,   // R11 and RG11, else the 8-bit alpha of ETC2 RGBA8
  input  logic              is_signed,
  output logic [7:0][10:0]  palette       // two's complement when signed
);

  logic [7:0][4:0]   modifier;
  logic signed [12:0] centre;
  logic signed [12:0] low;
  logic signed [12:0] high;
  logic signed [12:0] step [8];
  logic signed [12:0] value [8];

  // MODIFIER TABLES
  always_comb begin
    case (table_index)
      4'd0: modifier = pack(-5'sd3, -5'sd6, -5'sd9, -5'sd15, 5'sd2, 5'sd5, 5'sd8, 5'sd14);
      4'd1: modifier = pack(-5'sd3, -5'sd7, -5'sd10, -5'sd13, 5'sd2, 5'sd6, 5'sd9, 5'sd12);
      4'd2: modifier = pack(-5'sd2, -5'sd5, -5'sd8, -5'sd13, 5'sd1, 5'sd4, 5'sd7, 5'sd12);
      4'd3: modifier = pack(-5'sd2, -5'sd4, -5'sd6, -5'sd13, 5'sd1, 5'sd3, 5'sd5, 5'sd12);
      4'd4: modifier = pack(-5'sd3, -5'sd6, -5'sd8, -5'sd12, 5'sd2, 5'sd5, 5'sd7, 5'sd11);
      4'd5: modifier = pack(-5'sd3, -5'sd7, -5'sd9, -5'sd11, 5'sd2, 5'sd6, 5'sd8, 5'sd10);
      4'd6: modifier = pack(-5'sd4, -5'sd7, -5'sd8, -5'sd11, 5'sd3, 5'sd6, 5'sd7, 5'sd10);
      4'd7: modifier = pack(-5'sd3, -5'sd5, -5'sd8, -5'sd11, 5'sd2, 5'sd4, 5'sd7, 5'sd10);
      4'd8: modifier = pack(-5'sd2, -5'sd6, -5'sd8, -5'sd10, 5'sd1, 5'sd5, 5'sd7, 5'sd9);
      4'd9: modifier = pack(-5'sd2, -5'sd5, -5'sd8, -5'sd10, 5'sd1, 5'sd4, 5'sd7, 5'sd9);
      4'd10: modifier = pack(-5'sd2, -5'sd4, -5'sd8, -5'sd10, 5'sd1, 5'sd3, 5'sd7, 5'sd9);
      4'd11: modifier = pack(-5'sd2, -5'sd5, -5'sd7, -5'sd10, 5'sd1, 5'sd4, 5'sd6, 5'sd9);
      4'd12: modifier = pack(-5'sd3, -5'sd4, -5'sd7, -5'sd10, 5'sd2, 5'sd3, 5'sd6, 5'sd9);
      4'd13: modifier = pack(-5'sd1, -5'sd2, -5'sd3, -5'sd10, 5'sd0, 5'sd1, 5'sd2, 5'sd9);
      4'd14: modifier = pack(-5'sd4, -5'sd6, -5'sd8, -5'sd9, 5'sd3, 5'sd5, 5'sd7, 5'sd8);
      default: modifier = pack(-5'sd3, -5'sd5, -5'sd7, -5'sd9, 5'sd2, 5'sd4, 5'sd6, 5'sd8);
    endcase
  end

  // CENTRE AND LIMITS
  // A signed base of -128 is taken as -127. In the 11-bit forms a zero multiplier adds
  // the modifier unscaled, where the 8-bit form gives the base alone.
  always_comb begin
    if (!eleven_bit) begin
      centre = 13'(base);
      low = 13'sd0;
      high = 13'sd255;
    end else if (is_signed) begin
      centre = (base == 8'h80) ? -13'sd1016 : 13'(signed'(base)) * 13'sd8;
      low = -13'sd1023;
      high = 13'sd1023;
    end else begin
      centre = 13'(base) * 13'sd8 + 13'sd4;
      low = 13'sd0;
      high = 13'sd2047;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (!eleven_bit) begin
        step[i] = 13'(signed'(modifier[i])) * 13'(multiplier);
      end else if (multiplier == 4'd0) begin
        step[i] = 13'(signed'(modifier[i]));
      end else begin
        step[i] = 13'(signed'(modifier[i])) * 13'({multiplier, 3'b000});
      end
      value[i] = centre + step[i];
      if (value[i] < low) begin
        palette[i] = 11'(low);
      end else if (value[i] > high) begin
        palette[i] = 11'(high);
      end else begin
        palette[i] = 11'(value[i]);
      end
    end
  end

  function automatic logic [7:0][4:0] pack(
    input logic signed [4:0] m0,
    input logic signed [4:0] m1,
    input logic signed [4:0] m2,
    input logic signed [4:0] m3,
    input logic signed [4:0] m4,
    input logic signed [4:0] m5,
    input logic signed [4:0] m6,
    input logic signed [4:0] m7
  );
    return {m7, m6, m5, m4, m3, m2, m1, m0};
  endfunction

endmodule
