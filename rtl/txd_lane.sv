// Weight interpolator lane: one texel a step, four channels.
module txd_lane
  import txd_lane_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE = 0,
  parameter int WINDOWS = (LANES == 8) ? 2 : 1
) (
  input  logic                                 clk,
  input  logic                                 rst_sync_n,
  input  logic                                 scan_en,

  // SELECT, CYCLE 9+t
  input  logic                                 step_valid,
  input  logic [2:0]                           step,
  input  lane_control_t                        control,
  input  logic [31:0]                          partition,
  input  logic [15:0]                          in_footprint,
  input  grid_geometry_t                       geometry,
  input  quad_window_t [WINDOWS-1:0]           window,

  // WEIGHTS AND ENDPOINTS, CYCLE 10+t
  input  endpoint_set_t                        endpoints,

  // RESULT, CYCLE 12+t
  output logic [CHANNELS-1:0][VALUE_BITS-1:0]  value,
  output logic                                 zero
);

  // STAGE VALIDS
  logic d09_valid;
  logic d10_valid;
  logic d09_clk;
  logic d10_clk;
  logic d11_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      d09_valid <= 1'b0;
      d10_valid <= 1'b0;
    end else begin
      d09_valid <= step_valid;
      d10_valid <= d09_valid;
    end
  end

  txd_clock_gate u_gate_d09 (
    .clk(clk),
    .enable(step_valid),
    .test_enable(scan_en),
    .gated_clk(d09_clk)
  );

  txd_clock_gate u_gate_d10 (
    .clk(clk),
    .enable(d09_valid),
    .test_enable(scan_en),
    .gated_clk(d10_clk)
  );

  txd_clock_gate u_gate_d11 (
    .clk(clk),
    .enable(d10_valid),
    .test_enable(scan_en),
    .gated_clk(d11_clk)
  );

  // SELECT
  logic [3:0]   number;
  logic [3:0]   texel;
  logic [1:0]   x;
  logic [1:0]   y;
  logic [1:0]   quad;
  logic         column_offset;
  logic         row_offset;
  logic [6:0]   tap [2][4];
  logic [3:0]   fraction_s;
  logic [3:0]   fraction_t;
  logic [4:0]   factor [4];

  // Lane texel n counts in quad order over the tile, LANES texels a step.
  assign number = 4'(int'(step) * LANES + LANE);
  assign texel = texel_of(number);
  assign x = texel[1:0];
  assign y = texel[3:2];
  assign quad = number[3:2];

  // ASTC taps from the window of the quad: the texel's own cell is one cell on from
  // the quad origin's when it is the second texel of its column or row and the grid
  // steps between the two.
  assign column_offset = number[0] && geometry.grid.column_step[quad[0]];
  assign row_offset = number[1] && geometry.grid.row_step[quad[1]];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 2; i++) begin
        for (int plane = 0; plane < 2; plane++) begin
          tap[plane][2*j+i] = window[LANE/4].weight[3*(int'(row_offset)+j) + int'(column_offset) + i][plane];
        end
      end
    end
  end

  // bilinear factors
  assign fraction_s = geometry.grid.column_fraction[x];
  assign fraction_t = geometry.grid.row_fraction[y];
  assign factor[3] = geometry.corner_factor[texel];
  assign factor[2] = 5'(fraction_t) - factor[3];
  assign factor[1] = 5'(fraction_s) - factor[3];
  assign factor[0] = 5'd16 - 5'(fraction_s) - 5'(fraction_t) + factor[3];

  // The tap products are formed here, where the stage has room, and summed in the next.
  logic [10:0] tap_product [2][4];

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      for (int i = 0; i < 4; i++) begin
        tap_product[plane][i] = 11'(tap[plane][i]) * 11'(factor[i]);
      end
    end
  end

  // INDEX TABLES AND ENDPOINT SLOTS
  // Table weights and endpoint slots are resolved a stage ahead of the endpoint reads,
  // so that those start from registers.
  logic [3:0] plane_index [2];
  logic [9:0] table_entry [2];
  logic       use_pair1 [2];
  logic [1:0] texel_pair;
  logic       subblock;
  logic [3:0] channel_index [CHANNELS];
  logic [1:0] pair [CHANNELS];
  logic [2:0] base_slot [CHANNELS];

  always_comb begin
    texel_pair = control.partitioned ? partition[2*texel +: 2] : 2'd0;
    subblock = control.etc_flip ? y[1] : x[1];
    for (int plane = 0; plane < 2; plane++) begin
      plane_index[plane] = window[LANE/4].index[number[1:0]][plane];
      table_entry[plane] = index_weight(control.plane_table[plane], plane_index[plane]);
      use_pair1[plane] = !control.astc && table_entry[plane][9];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      channel_index[c] = plane_index[control.channel_plane[c]];
      pair[c] = use_pair1[control.channel_plane[c]] ? 2'd1 : texel_pair;
      case (control.channel_op[c])
        CHANNEL_INTERPOLATE: base_slot[c] = {pair[c], 1'b0};
        CHANNEL_PALETTE: base_slot[c] = control.channel_subblock[c] ? {subblock, channel_index[c][1:0]} : channel_index[c][2:0];
        default: base_slot[c] = 3'd0;
      endcase
    end
  end

  logic [8:0]     d09_table_weight [2];
  logic [2:0]     d09_base_slot [CHANNELS];
  logic [1:0]     d09_pair [CHANNELS];
  logic [3:0]     d09_channel_index [CHANNELS];
  logic [1:0]     d09_x;
  logic [1:0]     d09_y;
  logic [10:0]    d09_tap_product [2][4];
  logic           d09_zero;
  logic           d09_astc;
  logic [CHANNELS-1:0]        d09_channel_plane;
  channel_op_e [CHANNELS-1:0] d09_channel_op;
  logic [1:0]                 d09_channel_eac;
  logic                       d09_eac_signed;

  always_ff @(posedge d09_clk) begin
    for (int plane = 0; plane < 2; plane++) begin
      d09_table_weight[plane] <= table_entry[plane][8:0];
    end
    d09_base_slot <= base_slot;
    d09_pair <= pair;
    d09_channel_index <= channel_index;
    d09_x <= x;
    d09_y <= y;
    d09_tap_product <= tap_product;
    d09_zero <= !in_footprint[texel];
    d09_astc <= control.astc;
    d09_channel_plane <= control.channel_plane;
    d09_channel_op <= control.channel_op;
    d09_channel_eac <= control.channel_eac[1:0];
    d09_eac_signed <= control.eac_signed;
  end

  // WEIGHTS AND ENDPOINTS
  logic [10:0] weight_sum [2];
  logic [8:0]  plane_weight [2];

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      weight_sum[plane] = 11'd8;
      for (int i = 0; i < 4; i++) begin
        weight_sum[plane] = weight_sum[plane] + d09_tap_product[plane][i];
      end
      plane_weight[plane] = d09_astc ? {weight_sum[plane][10:4], 2'b00} : d09_table_weight[plane];
    end
  end

  // per channel endpoint selection
  logic [VALUE_BITS-1:0] base [CHANNELS];
  logic [VALUE_BITS-1:0] other [CHANNELS];
  logic [VALUE_BITS:0]   delta [CHANNELS];
  logic [8:0]            weight [CHANNELS];
  logic [11:0]           planar_horizontal [3];
  logic [11:0]           planar_vertical [3];
  logic [11:0]           planar_delta [3];

  // ETC2 planar: slots 1 to 4 hold H-O, V-O, 3(H-O) and 3(V-O). The lane forms
  // x*(H-O) + y*(V-O), which the multiply scales by 64 so that the shared rounding
  // (+128, >>8) gives (... + 2) >> 2.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      case (d09_x)
        2'd0: planar_horizontal[c] = 12'd0;
        2'd1: planar_horizontal[c] = 12'(endpoints[1][c]);
        2'd2: planar_horizontal[c] = 12'(endpoints[1][c]) << 1;
        default: planar_horizontal[c] = 12'(endpoints[3][c]);
      endcase
      case (d09_y)
        2'd0: planar_vertical[c] = 12'd0;
        2'd1: planar_vertical[c] = 12'(endpoints[2][c]);
        2'd2: planar_vertical[c] = 12'(endpoints[2][c]) << 1;
        default: planar_vertical[c] = 12'(endpoints[4][c]);
      endcase
      planar_delta[c] = planar_horizontal[c] + planar_vertical[c];
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      base[c] = endpoints[d09_base_slot[c]][c];
      other[c] = endpoints[{d09_pair[c], 1'b1}][c];
      weight[c] = 9'd0;
      delta[c] = '0;
      case (d09_channel_op[c])
        CHANNEL_INTERPOLATE: begin
          weight[c] = plane_weight[d09_channel_plane[c]];
          delta[c] = {other[c][VALUE_BITS-1], other[c]} - {base[c][VALUE_BITS-1], base[c]};
        end
        CHANNEL_DIRECT: begin
          base[c] = VALUE_BITS'({d09_channel_index[c], d09_channel_index[c]});
        end
        CHANNEL_PLANAR: begin
          if (c < 3) begin
            weight[c] = 9'd64;
            delta[c] = (VALUE_BITS+1)'(signed'(planar_delta[c]));
          end
        end
        default: begin
        end
      endcase
    end
  end

  logic [VALUE_BITS-1:0] d10_base [CHANNELS];
  logic [VALUE_BITS:0]   d10_delta [CHANNELS];
  logic [8:0]            d10_weight [CHANNELS];
  logic [1:0]            d10_eac;
  logic                  d10_eac_signed;
  logic [CHANNELS-1:0]   d10_clamp;
  logic                  d10_zero;

  always_ff @(posedge d10_clk) begin
    d10_base <= base;
    d10_delta <= delta;
    d10_weight <= weight;
    d10_eac <= d09_channel_eac;
    d10_eac_signed <= d09_eac_signed;
    for (int c = 0; c < CHANNELS; c++) begin
      d10_clamp[c] <= d09_channel_op[c] == CHANNEL_PLANAR;
    end
    d10_zero <= d09_zero;
  end

  // MULTIPLY, SUM AND ROUND
  // Weights are in 256ths (a 64ths weight w enters as 4w, which gives the same result).
  // e0*(256-w) + e1*w is formed as 256*e0 + w*(e1-e0) in one multiply-add, so one
  // multiplier serves a channel and the rounding sum needs no carry chain of its own.
  logic signed [27:0]     sum [CHANNELS];
  logic signed [19:0]     rounded [CHANNELS];
  logic                   eac_negative [2];
  logic [10:0]            eac_value [2];
  logic [19:0]            eac_scaled [2];
  logic [7:0]             eac_byte [2];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      sum[c] = 28'(signed'({1'b0, d10_weight[c]})) * 28'(signed'(d10_delta[c])) + (28'(signed'(d10_base[c])) <<< 8) + 28'sd128;
      rounded[c] = 20'(sum[c] >>> 8);
    end

    // EAC 11-bit to 8-bit on red and green: (v*255 + 1024) / 2048 unsigned, and
    // (|v|*127 + 512) / 1024 with the sign of v for snorm.
    for (int c = 0; c < 2; c++) begin
      eac_negative[c] = d10_eac_signed && d10_base[c][VALUE_BITS-1];
      eac_value[c] = eac_negative[c] ? 11'(-d10_base[c]) : d10_base[c][10:0];
      if (d10_eac_signed) begin
        eac_scaled[c] = ((20'(eac_value[c]) << 7) - 20'(eac_value[c]) + 20'd512) >> 10;
      end else begin
        eac_scaled[c] = ((20'(eac_value[c]) << 8) - 20'(eac_value[c]) + 20'd1024) >> 11;
      end
      eac_byte[c] = eac_negative[c] ? 8'(-eac_scaled[c][7:0]) : eac_scaled[c][7:0];
      if (d10_eac[c]) begin
        rounded[c] = 20'(signed'(eac_byte[c]));
      end
    end
  end

  logic signed [19:0]    d11_rounded [CHANNELS];
  logic [CHANNELS-1:0]   d11_clamp;
  logic                  d11_zero;

  always_ff @(posedge d11_clk) begin
    d11_rounded <= rounded;
    d11_clamp <= d10_clamp;
    d11_zero <= d10_zero;
  end

  // CLAMP
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (d11_clamp[c] && d11_rounded[c] < 0) begin
        value[c] = '0;
      end else if (d11_clamp[c] && d11_rounded[c] > 20'sd255) begin
        value[c] = VALUE_BITS'(255);
      end else begin
        value[c] = VALUE_BITS'(d11_rounded[c]);
      end
    end
  end

  assign zero = d11_zero;

  // Weight in 256ths and pair of an index: bit 9 selects pair 1, bits 8:0 the weight.
  function automatic logic [9:0] index_weight(input index_table_e table_select, input logic [3:0] index);
    logic [9:0] entry;
    entry = 10'd0;
    case (table_select)
      TABLE_2: begin
        case (index[1:0])
          2'd0: entry = 10'd0;
          2'd1: entry = 10'd84;
          2'd2: entry = 10'd172;
          default: entry = 10'd256;
        endcase
      end
      TABLE_3: begin
        case (index[2:0])
          3'd0: entry = 10'd0;
          3'd1: entry = 10'd36;
          3'd2: entry = 10'd72;
          3'd3: entry = 10'd108;
          3'd4: entry = 10'd148;
          3'd5: entry = 10'd184;
          3'd6: entry = 10'd220;
          default: entry = 10'd256;
        endcase
      end
      TABLE_4: begin
        case (index)
          4'd0: entry = 10'd0;
          4'd1: entry = 10'd16;
          4'd2: entry = 10'd36;
          4'd3: entry = 10'd52;
          4'd4: entry = 10'd68;
          4'd5: entry = 10'd84;
          4'd6: entry = 10'd104;
          4'd7: entry = 10'd120;
          4'd8: entry = 10'd136;
          4'd9: entry = 10'd152;
          4'd10: entry = 10'd172;
          4'd11: entry = 10'd188;
          4'd12: entry = 10'd204;
          4'd13: entry = 10'd220;
          4'd14: entry = 10'd240;
          default: entry = 10'd256;
        endcase
      end
      TABLE_BC1_FOUR: begin
        case (index[1:0])
          2'd0: entry = 10'd0;
          2'd1: entry = 10'd256;
          2'd2: entry = 10'd84;
          default: entry = 10'd172;
        endcase
      end
      TABLE_BC1_THREE: begin
        case (index[1:0])
          2'd0: entry = 10'd0;
          2'd1: entry = 10'd256;
          2'd2: entry = 10'd128;
          default: entry = 10'h200;
        endcase
      end
      TABLE_BC4_EIGHT: begin
        case (index[2:0])
          3'd0: entry = 10'd0;
          3'd1: entry = 10'd256;
          3'd2: entry = 10'd37;
          3'd3: entry = 10'd73;
          3'd4: entry = 10'd110;
          3'd5: entry = 10'd146;
          3'd6: entry = 10'd183;
          default: entry = 10'd219;
        endcase
      end
      TABLE_BC4_SIX: begin
        case (index[2:0])
          3'd0: entry = 10'd0;
          3'd1: entry = 10'd256;
          3'd2: entry = 10'd51;
          3'd3: entry = 10'd102;
          3'd4: entry = 10'd154;
          3'd5: entry = 10'd205;
          3'd6: entry = 10'h200;
          default: entry = 10'h300;
        endcase
      end
      default: entry = 10'd0;
    endcase
    return entry;
  endfunction

endmodule
