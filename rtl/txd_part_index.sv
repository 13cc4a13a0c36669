// BC6H and BC7 index planes, with anchor texels that store one bit fewer.
module txd_part_index #(
  parameter int STREAM_BITS = 64
) (
  input  logic [STREAM_BITS-1:0] stream,
  input  logic [2:0]             bits,
  input  logic [1:0]             subsets,
  input  logic [3:0]             anchor_second,
  input  logic [3:0]             anchor_third,
  output logic [15:0][3:0]       index
);

  logic [STREAM_BITS+3:0] padded;

  assign padded = {4'b0, stream};

  always_comb begin
    for (int texel = 0; texel < 16; texel++) begin
      logic [1:0] skipped;
      logic       anchor;
      logic [3:0] value;
      logic [3:0] mask;

      // Anchors ahead of this texel each shorten the stream by one bit
      skipped = (texel > 0) ? 2'd1 : 2'd0;
      if (subsets != 2'd0 && 4'(texel) > anchor_second) begin
        skipped = skipped + 2'd1;
      end
      if (subsets == 2'd2 && 4'(texel) > anchor_third) begin
        skipped = skipped + 2'd1;
      end
      anchor = (texel == 0)
            || (subsets != 2'd0 && 4'(texel) == anchor_second)
            || (subsets == 2'd2 && 4'(texel) == anchor_third);

      value = 4'd0;
      for (int width = 2; width <= 4; width++) begin
        for (int skip = 0; skip <= 3; skip++) begin
          if (int'(bits) == width && int'(skipped) == skip && texel * width >= skip) begin
            value = padded[texel * width - skip +: 4];
          end
        end
      end

      mask = (bits == 3'd2) ? 4'b0011 : (bits == 3'd3) ? 4'b0111 : 4'b1111;
      if (anchor) begin
        mask = mask >> 1;
      end
      index[texel] = value & mask;
    end
  end

endmodule
