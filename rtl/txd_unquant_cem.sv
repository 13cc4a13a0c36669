// ASTC LDR colour endpoint mode decode of one partition into two RGBA8 endpoints.
module txd_unquant_cem (
  input  logic [3:0]    mode,
  input  logic [63:0]   values,      // unquantized colour value i at bits 8i+7:8i
  output logic [31:0]   endpoint0,   // RGBA, R at bits 7:0
  output logic [31:0]   endpoint1,
  output logic          hdr          // HDR mode, decodes to the error colour
);

  logic [7:0]         v [8];
  logic signed [10:0]  base [4];
  logic signed [10:0]  offset [4];
  logic signed [10:0]  first [4];
  logic signed [10:0]  second [4];
  logic signed [10:0]  offset_sum;
  logic [9:0]         direct_sum0;
  logic [9:0]         direct_sum1;
  logic               swap;
  logic               has_alpha;
  logic               is_delta;
  logic signed [10:0]  low [4];
  logic signed [10:0]  high [4];
  logic [15:0]        scaled [3];
  logic [7:0]         luma0;
  logic [8:0]         luma1;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      v[i] = values[8*i +: 8];
    end
  end

  // BIT TRANSFER
  // Pair i is (v[2i], v[2i+1]). The top bit of the second value moves into the base,
  // and its bits 6:1 become a signed offset from -32 to 31.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      base[i] = signed'({3'b000, v[2*i+1][7], v[2*i][7:1]});
      offset[i] = signed'({{5{v[2*i+1][6]}}, v[2*i+1][6:1]});
    end
  end

  // RGB DIRECT AND DELTA
  assign is_delta = mode[0];
  assign has_alpha = mode[2];
  assign offset_sum = offset[0] + offset[1] + offset[2];
  assign direct_sum0 = 10'(v[0]) + 10'(v[2]) + 10'(v[4]);
  assign direct_sum1 = 10'(v[1]) + 10'(v[3]) + 10'(v[5]);
  assign swap = is_delta ? (offset_sum < 0) : (direct_sum1 < direct_sum0);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (is_delta) begin
        first[i] = base[i];
        second[i] = base[i] + offset[i];
      end else begin
        first[i] = signed'({3'b000, v[2*i]});
        second[i] = signed'({3'b000, v[2*i+1]});
      end
    end
    if (!has_alpha) begin
      first[3] = 11'sd255;
      second[3] = 11'sd255;
    end
  end

  // Blue contraction swaps the endpoints and pulls red and green halfway to blue.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      low[i] = first[i];
      high[i] = second[i];
    end
    if (swap) begin
      low[0] = (second[0] + second[2]) >>> 1;
      low[1] = (second[1] + second[2]) >>> 1;
      low[2] = second[2];
      low[3] = second[3];
      high[0] = (first[0] + first[2]) >>> 1;
      high[1] = (first[1] + first[2]) >>> 1;
      high[2] = first[2];
      high[3] = first[3];
    end
  end

  // SCALE
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      scaled[i] = 16'(v[i]) * 16'(v[3]);
    end
  end

  // LUMINANCE BASE AND OFFSET
  assign luma0 = {v[1][7:6], v[0][7:2]};
  assign luma1 = 9'(luma0) + 9'(v[1][5:0]);

  // MODE SELECT
  always_comb begin
    hdr = 1'b0;
    endpoint0 = 32'd0;
    endpoint1 = 32'd0;
    case (mode)
      4'd0: begin
        endpoint0 = {8'hff, v[0], v[0], v[0]};
        endpoint1 = {8'hff, v[1], v[1], v[1]};
      end
      4'd1: begin
        endpoint0 = {8'hff, luma0, luma0, luma0};
        endpoint1 = {8'hff, {3{clamp(11'(luma1))}}};
      end
      4'd4: begin
        endpoint0 = {v[2], v[0], v[0], v[0]};
        endpoint1 = {v[3], v[1], v[1], v[1]};
      end
      4'd5: begin
        endpoint0 = {clamp(base[1]), {3{clamp(base[0])}}};
        endpoint1 = {clamp(base[1] + offset[1]), {3{clamp(base[0] + offset[0])}}};
      end
      4'd6: begin
        endpoint0 = {8'hff, scaled[2][15:8], scaled[1][15:8], scaled[0][15:8]};
        endpoint1 = {8'hff, v[2], v[1], v[0]};
      end
      4'd10: begin
        endpoint0 = {v[4], scaled[2][15:8], scaled[1][15:8], scaled[0][15:8]};
        endpoint1 = {v[5], v[2], v[1], v[0]};
      end
      4'd8, 4'd9, 4'd12, 4'd13: begin
        endpoint0 = {clamp(low[3]), clamp(low[2]), clamp(low[1]), clamp(low[0])};
        endpoint1 = {clamp(high[3]), clamp(high[2]), clamp(high[1]), clamp(high[0])};
      end
      default: hdr = 1'b1;
    endcase
  end

  function automatic logic [7:0] clamp(input logic signed [10:0] x);
    logic [7:0] result;
    if (x < 0) begin
      result = 8'd0;
    end else if (x > 11'sd255) begin
      result = 8'hff;
    end else begin
      result = x[7:0];
    end
    return result;
  endfunction

endmodule
