// ASTC weight unquantization from an integer-sequence value to 0..64.
module txd_unquant_weight (
  input  logic [3:0] range,   // integer-sequence range index, 0 (2 levels) to 11 (32 levels)
  input  logic [4:0] coded,   // digit * 2^bits + low bits
  output logic [6:0] weight
);

  logic [2:0] digit;
  logic       low;
  logic [6:0] pattern;
  logic [5:0] factor;
  logic [7:0] product;
  logic [5:0] mixed;
  logic       trit_or_quint;
  logic [5:0] direct;
  logic [5:0] unscaled;

  // RANGE TABLE
  // Trit and quint ranges follow the weight unquantization table of the Khronos Data
  // Format Specification (ASTC, weight unquantization): pattern B and factor C.
  always_comb begin
    digit = 3'd0;
    low = 1'b0;
    pattern = 7'd0;
    factor = 6'd0;
    trit_or_quint = 1'b0;
    direct = 6'd0;
    case (range)
      4'd0: direct = {6{coded[0]}};
      4'd1: begin
        case (coded[1:0])
          2'd0: direct = 6'd0;
          2'd1: direct = 6'd32;
          default: direct = 6'd63;
        endcase
      end
      4'd2: direct = {coded[1:0], coded[1:0], coded[1:0]};
      4'd3: begin
        case (coded[2:0])
          3'd0: direct = 6'd0;
          3'd1: direct = 6'd16;
          3'd2: direct = 6'd32;
          3'd3: direct = 6'd47;
          default: direct = 6'd63;
        endcase
      end
      4'd4: begin
        trit_or_quint = 1'b1;
        digit = 3'(coded[4:1]);
        low = coded[0];
        factor = 6'd50;
      end
      4'd5: direct = {coded[2:0], coded[2:0]};
      4'd6: begin
        trit_or_quint = 1'b1;
        digit = 3'(coded[4:1]);
        low = coded[0];
        factor = 6'd28;
      end
      4'd7: begin
        trit_or_quint = 1'b1;
        digit = 3'(coded[4:2]);
        low = coded[0];
        pattern = {coded[1], 3'b000, coded[1], 1'b0, coded[1]};
        factor = 6'd23;
      end
      4'd8: direct = {coded[3:0], coded[3:2]};
      4'd9: begin
        trit_or_quint = 1'b1;
        digit = coded[4:2];
        low = coded[0];
        pattern = {coded[1], 4'b0000, coded[1], 1'b0};
        factor = 6'd13;
      end
      4'd10: begin
        trit_or_quint = 1'b1;
        digit = 3'(coded[4:3]);
        low = coded[0];
        pattern = {coded[2:1], 3'b000, coded[2:1]};
        factor = 6'd11;
      end
      4'd11: direct = {coded[4:0], coded[4]};
      default: direct = 6'd0;
    endcase
  end

  // TRIT AND QUINT
  assign product = 8'(digit) * 8'(factor) + 8'(pattern);
  assign mixed = 6'(product >> 2) ^ {1'b0, {5{low}}};

  assign unscaled = trit_or_quint ? {mixed[5] | low, mixed[4:0]} : direct;

  // 0..63 becomes 0..64 by skipping 33
  assign weight = (unscaled > 6'd32) ? 7'(unscaled) + 7'd1 : 7'(unscaled);

endmodule
