// Output conversion of one lane result into a 64-bit texel.
module txd_fill_convert
  import txd_lane_pkg::*;
(
  input  output_kind_e                         kind,
  input  logic [CHANNELS-1:0][VALUE_BITS-1:0]  value,
  input  logic                                 zero,
  output logic [63:0]                          texel
);

  localparam logic [15:0] HALF_ONE = 16'h3c00;

  logic [15:0] half [3];
  logic        negative [3];
  logic [15:0] magnitude [3];
  logic [20:0] scaled [3];

  // BC6H FINISH
  // Unsigned values scale by 31/64. Signed values scale their magnitude by 31/32 and
  // keep the sign bit, except that a magnitude that rounds to zero gives +0 (0x0000).
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      negative[c] = (kind == OUTPUT_HALF_SIGNED) && value[c][VALUE_BITS-1];
      magnitude[c] = negative[c] ? 16'(-value[c]) : value[c][15:0];
      scaled[c] = (21'(magnitude[c]) << 5) - 21'(magnitude[c]);
      if (kind == OUTPUT_HALF_SIGNED) begin
        half[c] = {negative[c] && (scaled[c][19:5] != 15'd0), scaled[c][19:5]};
      end else begin
        half[c] = {1'b0, scaled[c][20:6]};
      end
    end
  end

  // PACKING
  always_comb begin
    texel = 64'd0;
    if (!zero) begin
      case (kind)
        OUTPUT_BYTE: texel = {32'd0, value[3][7:0], value[2][7:0], value[1][7:0], value[0][7:0]};
        OUTPUT_TOP_BYTE: texel = {32'd0, value[3][15:8], value[2][15:8], value[1][15:8], value[0][15:8]};
        OUTPUT_HALF_UNSIGNED: texel = {HALF_ONE, half[2], half[1], half[0]};
        OUTPUT_HALF_SIGNED: texel = {HALF_ONE, half[2], half[1], half[0]};
        default: texel = 64'd0;
      endcase
    end
  end

endmodule
