// ASTC colour value unquantization from an integer-sequence value to 8 bits.
module txd_unquant_colour (
  input  logic [4:0] range,   // integer-sequence range index, 4 (6 levels) to 20 (256 levels)
  input  logic [7:0] coded,   // digit * 2^bits + low bits
  output logic [7:0] value
);

  logic [2:0] digit;
  logic       low;
  logic [8:0] pattern;
  logic [7:0] factor;
  logic [9:0] product;
  logic [7:0] mixed;
  logic       trit_or_quint;
  logic [7:0] replicated;

  // RANGE TABLE
  // Trit and quint ranges follow the colour unquantization table of the Khronos Data
  // Format Specification (ASTC, colour endpoint unquantization): pattern B and factor C.
  always_comb begin
    digit = 3'd0;
    low = 1'b0;
    pattern = 9'd0;
    factor = 8'd0;
    trit_or_quint = 1'b1;
    replicated = 8'd0;
    case (range)
      5'd4: begin
        digit = 3'(coded[7:1]);
        low = coded[0];
        factor = 8'd204;
      end
      5'd5: begin
        trit_or_quint = 1'b0;
        replicated = {coded[2:0], coded[2:0], coded[2:1]};
      end
      5'd6: begin
        digit = 3'(coded[7:1]);
        low = coded[0];
        factor = 8'd113;
      end
      5'd7: begin
        digit = 3'(coded[7:2]);
        low = coded[0];
        pattern = {coded[1], 3'b000, coded[1], 1'b0, coded[1], coded[1], 1'b0};
        factor = 8'd93;
      end
      5'd8: begin
        trit_or_quint = 1'b0;
        replicated = {coded[3:0], coded[3:0]};
      end
      5'd9: begin
        digit = 3'(coded[7:2]);
        low = coded[0];
        pattern = {coded[1], 4'b0000, coded[1], coded[1], 2'b00};
        factor = 8'd54;
      end
      5'd10: begin
        digit = 3'(coded[7:3]);
        low = coded[0];
        pattern = {coded[2:1], 3'b000, coded[2:1], coded[2:1]};
        factor = 8'd44;
      end
      5'd11: begin
        trit_or_quint = 1'b0;
        replicated = {coded[4:0], coded[4:2]};
      end
      5'd12: begin
        digit = 3'(coded[7:3]);
        low = coded[0];
        pattern = {coded[2:1], 4'b0000, coded[2:1], coded[2]};
        factor = 8'd26;
      end
      5'd13: begin
        digit = 3'(coded[7:4]);
        low = coded[0];
        pattern = {coded[3:1], 3'b000, coded[3:1]};
        factor = 8'd22;
      end
      5'd14: begin
        trit_or_quint = 1'b0;
        replicated = {coded[5:0], coded[5:4]};
      end
      5'd15: begin
        digit = 3'(coded[7:4]);
        low = coded[0];
        pattern = {coded[3:1], 4'b0000, coded[3:2]};
        factor = 8'd13;
      end
      5'd16: begin
        digit = 3'(coded[7:5]);
        low = coded[0];
        pattern = {coded[4:1], 3'b000, coded[4:3]};
        factor = 8'd11;
      end
      5'd17: begin
        trit_or_quint = 1'b0;
        replicated = {coded[6:0], coded[6]};
      end
      5'd18: begin
        digit = 3'(coded[7:5]);
        low = coded[0];
        pattern = {coded[4:1], 4'b0000, coded[4]};
        factor = 8'd6;
      end
      5'd19: begin
        digit = 3'(coded[7:6]);
        low = coded[0];
        pattern = {coded[5:1], 3'b000, coded[5]};
        factor = 8'd5;
      end
      5'd20: begin
        trit_or_quint = 1'b0;
        replicated = coded;
      end
      default: begin
        trit_or_quint = 1'b0;
      end
    endcase
  end

  // TRIT AND QUINT
  assign product = 10'(digit) * 10'(factor) + 10'(pattern);
  assign mixed = 8'(product >> 2) ^ {1'b0, {7{low}}};

  assign value = trit_or_quint ? {mixed[7] | low, mixed[6:0]} : replicated;

endmodule
