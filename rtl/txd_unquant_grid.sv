// ASTC infill step of one footprint axis: (1024 + size/2) / (size - 1) times (grid size - 1).
module txd_unquant_grid (
  input  logic [3:0]  size,        // footprint width or height, 4 to 12
  input  logic [3:0]  grid_size,   // weight grid width or height, 2 to 12
  output logic [11:0] scale
);

  logic [8:0] texel_scale;

  always_comb begin
    case (size)
      4'd4: texel_scale = 9'd342;
      4'd5: texel_scale = 9'd256;
      4'd6: texel_scale = 9'd205;
      4'd8: texel_scale = 9'd146;
      4'd10: texel_scale = 9'd114;
      default: texel_scale = 9'd93;
    endcase
  end

  assign scale = 12'(texel_scale) * 12'(grid_size - 4'd1);

endmodule
