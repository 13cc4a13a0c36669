// ASTC infill position of one tile column or row: grid grid_cell and 4-bit fraction.
module txd_unquant_grid #(
  parameter int POSITION = 0   // column or row within the tile
) (
  input  logic [3:0] size,        // footprint width or height, 4 to 12
  input  logic [1:0] tile,        // tile column or row within the footprint
  input  logic [3:0] grid_size,   // weight grid width or height, 2 to 12
  output logic [3:0] grid_cell,
  output logic [3:0] fraction
);

  logic [8:0]  scale;
  logic [3:0]  coordinate;
  logic [12:0] scaled;
  logic [7:0]  grid;

  // (1024 + size/2) / (size - 1) for the footprint sizes
  always_comb begin
    case (size)
      4'd4: scale = 9'd342;
      4'd5: scale = 9'd256;
      4'd6: scale = 9'd205;
      4'd8: scale = 9'd146;
      4'd10: scale = 9'd114;
      default: scale = 9'd93;
    endcase
  end

  // Columns past the footprint give a position that no texel uses.
  assign coordinate = {tile, 2'(POSITION)};
  assign scaled = 13'(scale) * 13'(coordinate);
  assign grid = 8'((17'(scaled) * 17'(grid_size - 4'd1) + 17'd32) >> 6);
  assign grid_cell = grid[7:4];
  assign fraction = grid[3:0];

endmodule
