// ASTC weight unquantization from an integer-sequence value to 0..64.
module txd_unquant_weight (
  input  logic [3:0] range,   // integer-sequence range index, 0 (2 levels) to 11 (32 levels)
  input  logic [4:0] coded,   // digit * 2^bits + low bits
  output logic [6:0] weight
);

  // The weights of every range are formed at elaboration, so that the unit is a lookup
  // on the range and the value, and no carry chain follows the window mux.
  localparam logic [15:0][31:0][6:0] WEIGHTS = weight_table();

  assign weight = WEIGHTS[range][coded];

  function automatic logic [15:0][31:0][6:0] weight_table();
    logic [15:0][31:0][6:0] table_entries;
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 32; c++) begin
        table_entries[r][c] = unquantize(4'(r), 5'(c));
      end
    end
    return table_entries;
  endfunction

  function automatic logic [6:0] unquantize(input logic [3:0] level_range, input logic [4:0] value);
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
    digit = 3'd0;
    low = 1'b0;
    pattern = 7'd0;
    factor = 6'd0;
    trit_or_quint = 1'b0;
    direct = 6'd0;
    case (level_range)
      4'd0: direct = {6{value[0]}};
      4'd1: begin
        case (value[1:0])
          2'd0: direct = 6'd0;
          2'd1: direct = 6'd32;
          default: direct = 6'd63;
        endcase
      end
      4'd2: direct = {value[1:0], value[1:0], value[1:0]};
      4'd3: begin
        case (value[2:0])
          3'd0: direct = 6'd0;
          3'd1: direct = 6'd16;
          3'd2: direct = 6'd32;
          3'd3: direct = 6'd47;
          default: direct = 6'd63;
        endcase
      end
      4'd4: begin
        trit_or_quint = 1'b1;
        digit = 3'(value[4:1]);
        low = value[0];
        factor = 6'd50;
      end
      4'd5: direct = {value[2:0], value[2:0]};
      4'd6: begin
        trit_or_quint = 1'b1;
        digit = 3'(value[4:1]);
        low = value[0];
        factor = 6'd28;
      end
      4'd7: begin
        trit_or_quint = 1'b1;
        digit = 3'(value[4:2]);
        low = value[0];
        pattern = {value[1], 3'b000, value[1], 1'b0, value[1]};
        factor = 6'd23;
      end
      4'd8: direct = {value[3:0], value[3:2]};
      4'd9: begin
        trit_or_quint = 1'b1;
        digit = value[4:2];
        low = value[0];
        pattern = {value[1], 4'b0000, value[1], 1'b0};
        factor = 6'd13;
      end
      4'd10: begin
        trit_or_quint = 1'b1;
        digit = 3'(value[4:3]);
        low = value[0];
        pattern = {value[2:1], 3'b000, value[2:1]};
        factor = 6'd11;
      end
      4'd11: direct = {value[4:0], value[4]};
      default: direct = 6'd0;
    endcase

    // TRIT AND QUINT
    product = 8'(digit) * 8'(factor) + 8'(pattern);
    mixed = 6'(product >> 2) ^ {1'b0, {5{low}}};

    unscaled = trit_or_quint ? {mixed[5] | low, mixed[4:0]} : direct;

    // 0..63 becomes 0..64 by skipping 33
    return (unscaled > 6'd32) ? 7'(unscaled) + 7'd1 : 7'(unscaled);
  endfunction

endmodule
