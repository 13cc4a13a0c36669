// BC6H and BC7 partition shapes and anchor texels.
module txd_part_table (
  input  logic [5:0]       shape,
  input  logic [1:0]       subsets,
  output logic [15:0][1:0] map,
  output logic [3:0]       anchor_second,
  output logic [3:0]       anchor_third
);

  // SHAPES
  // Bit t (two subsets) or bits 2t+1:2t (three subsets) give the subset of texel t.
  localparam logic [15:0] TWO [64] = '{
    16'hcccc, 16'h8888, 16'heeee, 16'hecc8, 16'hc880, 16'hfeec, 16'hfec8, 16'hec80,
    16'hc800, 16'hffec, 16'hfe80, 16'he800, 16'hffe8, 16'hff00, 16'hfff0, 16'hf000,
    16'hf710, 16'h008e, 16'h7100, 16'h08ce, 16'h008c, 16'h7310, 16'h3100, 16'h8cce,
    16'h088c, 16'h3110, 16'h6666, 16'h366c, 16'h17e8, 16'h0ff0, 16'h718e, 16'h399c,
    16'haaaa, 16'hf0f0, 16'h5a5a, 16'h33cc, 16'h3c3c, 16'h55aa, 16'h9696, 16'ha55a,
    16'h73ce, 16'h13c8, 16'h324c, 16'h3bdc, 16'h6996, 16'hc33c, 16'h9966, 16'h0660,
    16'h0272, 16'h04e4, 16'h4e40, 16'h2720, 16'hc936, 16'h936c, 16'h39c6, 16'h639c,
    16'h9336, 16'h9cc6, 16'h817e, 16'he718, 16'hccf0, 16'h0fcc, 16'h7744, 16'hee22
  };
  localparam logic [31:0] THREE [64] = '{
    32'haa685050, 32'h6a5a5040, 32'h5a5a4200, 32'h5450a0a8,
    32'ha5a50000, 32'ha0a05050, 32'h5555a0a0, 32'h5a5a5050,
    32'haa550000, 32'haa555500, 32'haaaa5500, 32'h90909090,
    32'h94949494, 32'ha4a4a4a4, 32'ha9a59450, 32'h2a0a4250,
    32'ha5945040, 32'h0a425054, 32'ha5a5a500, 32'h55a0a0a0,
    32'ha8a85454, 32'h6a6a4040, 32'ha4a45000, 32'h1a1a0500,
    32'h0050a4a4, 32'haaa59090, 32'h14696914, 32'h69691400,

  // ANCHORS
  // The texel of subset 1 and subset 2 that stores one index bit fewer.
    32'ha08585a0, 32'haa821414, 32'h50a4a450, 32'h6a5a0200,
    32'ha9a58000, 32'h5090a0a8, 32'ha8a09050, 32'h24242424,
    32'h00aa5500, 32'h24924924, 32'h24499224, 32'h50a50a50,
    32'h500aa550, 32'haaaa4444, 32'h66660000, 32'ha5a0a5a0,
    32'h50a050a0, 32'h69286928, 32'h44aaaa44, 32'h66666600,
    32'haa444444, 32'h54a854a8, 32'h95809580, 32'h96969600,
    32'ha85454a8, 32'h80959580, 32'haa141414, 32'h96960000,
    32'haaaa1414, 32'ha05050a0, 32'ha0a5a5a0, 32'h96000000,
    32'h40804080, 32'ha9a8a9a8, 32'haaaaaa44, 32'h2a4a5254
  };
  localparam logic [3:0] ANCHOR_TWO [64] = '{
    4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15,
    4'd15, 4'd2, 4'd8, 4'd2, 4'd2, 4'd8, 4'd8, 4'd15, 4'd2, 4'd8, 4'd2, 4'd2, 4'd8, 4'd8, 4'd2, 4'd2,
    4'd15, 4'd15, 4'd6, 4'd8, 4'd2, 4'd8, 4'd15, 4'd15, 4'd2, 4'd8, 4'd2, 4'd2, 4'd2, 4'd15, 4'd15, 4'd6,
    4'd6, 4'd2, 4'd6, 4'd8, 4'd15, 4'd15, 4'd2, 4'd2, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd2, 4'd2, 4'd15
  };
  localparam logic [3:0] ANCHOR_THREE_SECOND [64] = '{
    4'd3, 4'd3, 4'd15, 4'd15, 4'd8, 4'd3, 4'd15, 4'd15, 4'd8, 4'd8, 4'd6, 4'd6, 4'd6, 4'd5, 4'd3, 4'd3,
    4'd3, 4'd3, 4'd8, 4'd15, 4'd3, 4'd3, 4'd6, 4'd10, 4'd5, 4'd8, 4'd8, 4'd6, 4'd8, 4'd5, 4'd15, 4'd15,
    4'd8, 4'd15, 4'd3, 4'd5, 4'd6, 4'd10, 4'd8, 4'd15, 4'd15, 4'd3, 4'd15, 4'd5, 4'd15, 4'd15, 4'd15, 4'd15,
    4'd3, 4'd15, 4'd5, 4'd5, 4'd5, 4'd8, 4'd5, 4'd10, 4'd5, 4'd10, 4'd8, 4'd13, 4'd15, 4'd12, 4'd3, 4'd3
  };
  localparam logic [3:0] ANCHOR_THREE_THIRD [64] = '{
    4'd15, 4'd8, 4'd8, 4'd3, 4'd15, 4'd15, 4'd3, 4'd8, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd8,
    4'd15, 4'd8, 4'd15, 4'd3, 4'd15, 4'd8, 4'd15, 4'd8, 4'd3, 4'd15, 4'd6, 4'd10, 4'd15, 4'd15, 4'd10, 4'd8,
    4'd15, 4'd3, 4'd15, 4'd10, 4'd10, 4'd8, 4'd9, 4'd10, 4'd6, 4'd15, 4'd8, 4'd15, 4'd3, 4'd6, 4'd6, 4'd8,
    4'd15, 4'd3, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd15, 4'd3, 4'd15, 4'd15, 4'd8
  };

  always_comb begin
    map = '0;
    anchor_second = 4'd0;
    anchor_third = 4'd0;
    case (subsets)
      2'd1: begin
        for (int texel = 0; texel < 16; texel++) begin
          map[texel] = {1'b0, TWO[shape][texel]};
        end
        anchor_second = ANCHOR_TWO[shape];
      end
      2'd2: begin
        map = THREE[shape];
        anchor_second = ANCHOR_THREE_SECOND[shape];
        anchor_third = ANCHOR_THREE_THIRD[shape];
      end
      default: begin
        map = '0;
      end
    endcase
  end

endmodule
