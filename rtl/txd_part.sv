// Field decode of every family (d07) and the partition of each tile texel (d08).
module txd_part
  import txd_pkg::*;
  import txd_decode_pkg::*;
(
  input  logic                clk,
  input  logic                rst_sync_n,

  // FROM THE EXTRACTOR
  input  logic [RAW_BITS-1:0] d03_raw,
  input  logic                d06_valid,
  input  config_t             d06_config,
  input  logic [3:0][3:0]     d06_cem,
  input  logic [4:0]          d06_colour_count,
  input  logic [4:0]          d06_colour_range,
  input  logic [6:0]          d06_colour_length,
  input  logic [1:0]          d06_component,

  // BUNDLES
  output fields_t             d07_fields,
  output partition_t          d08_partition
);

  // FIELD REGISTER LAYOUT
  localparam int BC6H_HIGH_RW = 128;
  localparam int BC6H_HIGH_GW = 134;
  localparam int BC6H_HIGH_BW = 140;
  localparam int BC6H_HIGH_GY = 146;
  localparam int BC6H_HIGH_GZ = 148;
  localparam int BC6H_HIGH_BY = 150;
  localparam int BC6H_BZ = 152;
  localparam int BC7_PRIMARY = 128;
  localparam int BC7_SECONDARY = 192;
  localparam int BC7_ROTATION = 246;
  localparam int BC7_SELECTOR = 248;
  localparam int BC7_PBITS = 249;
  localparam int ETC2_SLOT_A = 128;
  localparam int ETC2_SLOT_B = 136;
  localparam int ETC2_SLOT_C = 144;
  localparam int ASTC_COLOUR = 128;

  // BC6H precision, stored bits of the other values per channel, transform
  function automatic logic [17:0] bc6h_table(input logic [3:0] mode);
    logic [17:0] entry;
    case (mode)
      4'd0: entry = {5'd10, 4'd5, 4'd5, 4'd5, 1'b1};
      4'd1: entry = {5'd7, 4'd6, 4'd6, 4'd6, 1'b1};
      4'd2: entry = {5'd11, 4'd5, 4'd4, 4'd4, 1'b1};
      4'd3: entry = {5'd11, 4'd4, 4'd5, 4'd4, 1'b1};
      4'd4: entry = {5'd11, 4'd4, 4'd4, 4'd5, 1'b1};
      4'd5: entry = {5'd9, 4'd5, 4'd5, 4'd5, 1'b1};
      4'd6: entry = {5'd8, 4'd6, 4'd5, 4'd5, 1'b1};
      4'd7: entry = {5'd8, 4'd5, 4'd6, 4'd5, 1'b1};
      4'd8: entry = {5'd8, 4'd5, 4'd5, 4'd6, 1'b1};
      4'd9: entry = {5'd6, 4'd6, 4'd6, 4'd6, 1'b0};
      4'd10: entry = {5'd10, 4'd10, 4'd10, 4'd10, 1'b0};
      4'd11: entry = {5'd11, 4'd9, 4'd9, 4'd9, 1'b1};
      4'd12: entry = {5'd12, 4'd8, 4'd8, 4'd8, 1'b1};
      default: entry = {5'd16, 4'd4, 4'd4, 4'd4, 1'b1};
    endcase
    return entry;
  endfunction

  // BC7 subsets, colour bits, alpha bits, p-bit kind (0 none, 1 per endpoint,
  // 2 shared), primary and secondary index bits
  function automatic logic [17:0] bc7_table(input logic [2:0] mode);
    logic [17:0] entry;
    case (mode)
      3'd0: entry = {2'd3, 4'd4, 4'd0, 2'd1, 3'd3, 3'd0};
      3'd1: entry = {2'd2, 4'd6, 4'd0, 2'd2, 3'd3, 3'd0};
      3'd2: entry = {2'd3, 4'd5, 4'd0, 2'd0, 3'd2, 3'd0};
      3'd3: entry = {2'd2, 4'd7, 4'd0, 2'd1, 3'd2, 3'd0};
      3'd4: entry = {2'd1, 4'd5, 4'd6, 2'd0, 3'd2, 3'd3};
      3'd5: entry = {2'd1, 4'd7, 4'd8, 2'd0, 3'd2, 3'd2};
      3'd6: entry = {2'd1, 4'd7, 4'd7, 2'd1, 3'd4, 3'd0};
      default: entry = {2'd2, 4'd5, 4'd5, 2'd1, 3'd2, 3'd0};
    endcase
    return entry;
  endfunction

  function automatic logic [15:0] low_mask(input logic [4:0] width);
    return 16'((17'd1 << width) - 17'd1);
  endfunction

  function automatic logic [15:0] sign_extend(input logic [15:0] value, input logic [4:0] width);
    logic [15:0] mask;
    mask = low_mask(width);
    return value[4'(width - 5'd1)] ? (value | ~mask) : (value & mask);
  endfunction

  logic [RAW_BITS-1:0] raw;
  // The configuration length in the block description serves the extractor only
  /* verilator lint_off UNUSEDSIGNAL */
  config_t             block;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]          mode;

  assign raw = d03_raw;
  assign block = d06_config;
  assign mode = block.mode;

  // PARTITION TABLES
  // The extractor registers the shape and its anchor texels in d06. The
  // anchors of this copy of the table are left unused.
  logic [5:0]       table_shape;
  logic [1:0]       table_subsets;
  logic [15:0][1:0] table_map;
  logic [3:0]       anchor_second;
  logic [3:0]       anchor_third;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       table_anchor_second;
  logic [3:0]       table_anchor_third;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0]      bc6h_entry;
  // The subset count of the BC7 entry serves the extractor only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0]      bc7_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             bc6h_two;

  assign bc6h_entry = bc6h_table(mode);
  assign bc7_entry = bc7_table(mode[2:0]);
  assign bc6h_two = mode < 4'd10;
  assign table_shape = block.table_shape;
  assign table_subsets = block.table_subsets;
  assign anchor_second = block.anchor_second;
  assign anchor_third = block.anchor_third;

  txd_part_table u_table (
    .shape(table_shape),
    .subsets(table_subsets),
    .map(table_map),
    .anchor_second(table_anchor_second),
    .anchor_third(table_anchor_third)
  );

  // BC6H AND BC7 INDICES
  logic [63:0]      primary_stream;
  logic [2:0]       primary_bits;
  logic [15:0][3:0] primary_index;
  logic [15:0][3:0] secondary_index;

  always_comb begin
    if (block.family == FAM_BC6H) begin
      primary_stream = bc6h_two ? {18'b0, raw[82 +: 46]} : {1'b0, raw[65 +: 63]};
      primary_bits = bc6h_two ? 3'd3 : 3'd4;
    end else begin
      primary_stream = raw[BC7_PRIMARY +: 64];
      primary_bits = bc7_entry[5:3];
    end
  end

  txd_part_index #(
    .STREAM_BITS(64)
  ) u_primary (
    .stream(primary_stream),
    .bits(primary_bits),
    .subsets(table_subsets),
    .anchor_second(anchor_second),
    .anchor_third(anchor_third),
    .index(primary_index)
  );

  txd_part_index #(
    .STREAM_BITS(48)
  ) u_secondary (
    .stream(raw[BC7_SECONDARY +: 48]),
    .bits(bc7_entry[2:0]),
    .subsets(2'd0),
    .anchor_second(4'd0),
    .anchor_third(4'd0),
    .index(secondary_index)
  );

  // BC6H ENDPOINTS
  // The block copy holds the low bits of each value; the bits a mode stores
  // elsewhere were gathered into the high slots.
  logic [4:0]             bc6h_precision;
  logic [2:0][4:0]        bc6h_delta;
  logic                   bc6h_transformed;
  logic                   bc6h_signed;
  logic [4:0]             bc6h_low;
  logic [3:0][2:0][15:0]  bc6h_stored;
  logic [3:0][2:0][15:0]  bc6h_endpoint;

  assign bc6h_precision = bc6h_entry[17:13];
  assign bc6h_delta[0] = {1'b0, bc6h_entry[12:9]};
  assign bc6h_delta[1] = {1'b0, bc6h_entry[8:5]};
  assign bc6h_delta[2] = {1'b0, bc6h_entry[4:1]};
  assign bc6h_transformed = bc6h_entry[0];
  assign bc6h_signed = block.format == FMT_BC6H_SF16;
  assign bc6h_low = (bc6h_precision > 5'd10) ? 5'd10 : bc6h_precision;

  always_comb begin
    logic [4:0] short_green;
    logic [4:0] short_blue;
    short_green = (bc6h_delta[1] > 5'd4) ? 5'd4 : bc6h_delta[1];
    short_blue = (bc6h_delta[2] > 5'd4) ? 5'd4 : bc6h_delta[2];

    bc6h_stored[0][0] = ({6'b0, raw[5 +: 10]} & low_mask(bc6h_low)) | {raw[BC6H_HIGH_RW +: 6], 10'b0};
    bc6h_stored[0][1] = ({6'b0, raw[15 +: 10]} & low_mask(bc6h_low)) | {raw[BC6H_HIGH_GW +: 6], 10'b0};
    bc6h_stored[0][2] = ({6'b0, raw[25 +: 10]} & low_mask(bc6h_low)) | {raw[BC6H_HIGH_BW +: 6], 10'b0};
    bc6h_stored[1][0] = {6'b0, raw[35 +: 10]} & low_mask(bc6h_delta[0]);
    bc6h_stored[1][1] = {6'b0, raw[45 +: 10]} & low_mask(bc6h_delta[1]);
    bc6h_stored[1][2] = {6'b0, raw[55 +: 10]} & low_mask(bc6h_delta[2]);
    bc6h_stored[2][0] = {10'b0, raw[65 +: 6]} & low_mask(bc6h_delta[0]);
    bc6h_stored[2][1] = ({12'b0, raw[41 +: 4]} & low_mask(short_green)) | {10'b0, raw[BC6H_HIGH_GY +: 2], 4'b0};
    bc6h_stored[2][2] = ({12'b0, raw[61 +: 4]} & low_mask(short_blue)) | {10'b0, raw[BC6H_HIGH_BY +: 2], 4'b0};
    bc6h_stored[3][0] = {10'b0, raw[71 +: 6]} & low_mask(bc6h_delta[0]);
    bc6h_stored[3][1] = ({12'b0, raw[51 +: 4]} & low_mask(short_green)) | {10'b0, raw[BC6H_HIGH_GZ +: 2], 4'b0};
    bc6h_stored[3][2] = {10'b0, raw[BC6H_BZ +: 6]};
    if (!bc6h_two) begin
      bc6h_stored[2] = '0;
      bc6h_stored[3] = '0;
    end
  end

  // Sign extension and transform inversion
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [15:0] base;
      base = bc6h_stored[0][channel];
      if (bc6h_signed) begin
        base = sign_extend(base, bc6h_precision);
      end
      bc6h_endpoint[0][channel] = base;
      for (int endpoint = 1; endpoint < 4; endpoint++) begin
        logic [15:0] value;
        value = bc6h_stored[endpoint][channel];
        if (bc6h_transformed || bc6h_signed) begin
          value = sign_extend(value, bc6h_delta[channel]);
        end
        if (bc6h_transformed) begin
          value = (base + value) & low_mask(bc6h_precision);
          if (bc6h_signed) begin
            value = sign_extend(value, bc6h_precision);
          end
        end
        bc6h_endpoint[endpoint][channel] = value;
      end
    end
    if (!bc6h_two) begin
      bc6h_endpoint[2] = '0;
      bc6h_endpoint[3] = '0;
    end
  end

  // BC7 ENDPOINTS
  // Each channel's endpoints are packed at the mode's width; the p-bit goes
  // below each value.
  logic [7:0][5:0][3:0][7:0] bc7_candidate;
  logic [5:0][3:0][7:0]      bc7_endpoint;

  for (genvar bc7_mode = 0; bc7_mode < 8; bc7_mode++) begin : g_bc7
    localparam logic [17:0] ENTRY = bc7_table(3'(bc7_mode));
    localparam int ENDPOINTS = 2 * int'(ENTRY[17:16]);
    localparam int COLOUR_BITS = int'(ENTRY[15:12]);
    localparam int ALPHA_BITS = int'(ENTRY[11:8]);
    localparam int PBITS = int'(ENTRY[7:6]);

    for (genvar endpoint = 0; endpoint < 6; endpoint++) begin : g_endpoint
      for (genvar channel = 0; channel < 4; channel++) begin : g_channel
        localparam int WIDTH = (channel == 3) ? ALPHA_BITS : COLOUR_BITS;
        if (endpoint >= ENDPOINTS || WIDTH == 0) begin : g_absent
          assign bc7_candidate[bc7_mode][endpoint][channel] = 8'd0;
        end else if (PBITS == 0) begin : g_plain
          assign bc7_candidate[bc7_mode][endpoint][channel] = 8'(raw[32 * channel + WIDTH * endpoint +: WIDTH]);
        end else begin : g_pbit
          localparam int PBIT = (PBITS == 1) ? endpoint : endpoint / 2;
          assign bc7_candidate[bc7_mode][endpoint][channel] =
            8'({raw[32 * channel + WIDTH * endpoint +: WIDTH], raw[BC7_PBITS + PBIT]});
        end
      end
    end
  end

  assign bc7_endpoint = bc7_candidate[mode[2:0]];

  // ETC2 AND EAC
  // The block was copied as big-endian words: colour word bits 63:0 at field
  // bits 127:64, EAC channel k at 64k.
  logic [63:0]       etc2_word;
  logic [2:0][3:0]   etc2_first;
  logic [2:0][3:0]   etc2_second;
  logic [2:0][4:0]   etc2_base;
  logic [2:0][4:0]   etc2_sum;
  logic              etc2_order;
  logic [15:0][1:0]  etc2_index;
  logic [1:0][15:0][2:0] eac_index;

  assign etc2_word = raw[127:64];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      etc2_base[channel] = etc2_word[59 - 8 * channel +: 5];
      etc2_sum[channel] = etc2_base[channel] + {{2{etc2_word[58 - 8 * channel]}}, etc2_word[56 - 8 * channel +: 3]};
    end
    etc2_first = {etc2_word[44 +: 4], etc2_word[52 +: 4], etc2_word[60 +: 4]};
    etc2_second = {etc2_word[40 +: 4], etc2_word[48 +: 4], etc2_word[56 +: 4]};
    if (mode == ETC2_T) begin
      etc2_first = {etc2_word[48 +: 4], etc2_word[52 +: 4], raw[ETC2_SLOT_A +: 4]};
      etc2_second = {etc2_word[36 +: 4], etc2_word[40 +: 4], etc2_word[44 +: 4]};
    end else if (mode == ETC2_H) begin
      etc2_first = {raw[ETC2_SLOT_B +: 4], raw[ETC2_SLOT_A +: 4], etc2_word[59 +: 4]};
      etc2_second = {etc2_word[35 +: 4], etc2_word[39 +: 4], etc2_word[43 +: 4]};
    end
    etc2_order = {etc2_first[0], etc2_first[1], etc2_first[2]} >= {etc2_second[0], etc2_second[1], etc2_second[2]};

    // Pixel indices run down the columns
    for (int texel = 0; texel < 16; texel++) begin
      int column_major;
      column_major = 4 * (texel % 4) + texel / 4;
      etc2_index[texel] = {etc2_word[16 + column_major], etc2_word[column_major]};
      for (int channel = 0; channel < 2; channel++) begin
        eac_index[channel][texel] = raw[64 * channel + 45 - 3 * column_major +: 3];
      end
    end
  end

  // ASTC INTEGER SEQUENCES
  // A short last trit or quint group reads zeros past the end of its sequence,
  // so both streams are cut at their lengths.
  logic [87:0]           colour_mask;
  logic [95:0]           weight_mask;
  logic [17:0][7:0]      colour_value;
  logic [63:0][4:0]      weight_value;

  assign colour_mask = ~({88{1'b1}} << d06_colour_length);
  assign weight_mask = ~({96{1'b1}} << block.weight_bits);

  txd_part_ise #(
    .VALUES(18),
    .VALUE_BITS(8),
    .STREAM_BITS(88),
    .RANGE_LOW(4),
    .RANGE_HIGH(20)
  ) u_colour_ise (
    .stream(raw[ASTC_COLOUR +: 88] & colour_mask),
    .select(block.colour_select),
    .value(colour_value)
  );

  txd_part_ise #(
    .VALUES(64),
    .VALUE_BITS(5),
    .STREAM_BITS(96),
    .RANGE_LOW(0),
    .RANGE_HIGH(11),
    .COPIES(WEIGHT_GROUPS)
  ) u_weight_ise (
    .stream(raw[95:0] & weight_mask),
    .select(block.weight_select_copy),
    .value(weight_value)
  );

  // ASTC PARTITION SUMS
  // Each of the four sums is m_x * x + m_y * y + offset modulo 64, with the
  // multipliers squared hash digits shifted right. Row bases and column steps
  // are formed here so that d08 adds two terms per texel.
  logic [2:0]           shift_x;
  logic [2:0]           shift_y;
  logic [7:0][3:0]      multiplier;
  logic [3:0][5:0]      offset;
  logic [3:0][3:0][5:0] row_base;
  logic [3:0][3:0][5:0] column_step;
  logic [7:0]           footprint;
  logic [15:0]          in_footprint;

  assign footprint = astc_footprint(block.format[3:0]);

  always_comb begin
    if (block.partition_seed[0]) begin
      shift_x = block.partition_seed[1] ? 3'd4 : 3'd5;
      shift_y = (block.subsets == 2'd2) ? 3'd6 : 3'd5;
    end else begin
      shift_x = (block.subsets == 2'd2) ? 3'd6 : 3'd5;
      shift_y = block.partition_seed[1] ? 3'd4 : 3'd5;
    end
    for (int index = 0; index < 8; index++) begin
      logic [3:0] digit;
      logic [7:0] square;
      digit = block.partition_hash[4 * index +: 4];
      square = {4'b0, digit} * {4'b0, digit};
      multiplier[index] = 4'(square >> ((index % 2 == 0) ? shift_x : shift_y));
    end
    offset[0] = block.partition_hash[19:14];
    offset[1] = block.partition_hash[15:10];
    offset[2] = block.partition_hash[11:6];
    offset[3] = block.partition_hash[7:2];
  end

  always_comb begin
    for (int sum = 0; sum < 4; sum++) begin
      for (int line = 0; line < 4; line++) begin
        logic [5:0] x;
        logic [5:0] y;
        logic [5:0] total;
        x = {2'b0, block.tile[1:0], 2'b0};
        y = {2'b0, block.tile[3:2], 2'b0} + 6'(line);
        if (block.small_block) begin
          x = x << 1;
          y = y << 1;
        end
        total = 6'({2'b0, multiplier[2 * sum]} * x + {2'b0, multiplier[2 * sum + 1]} * y + offset[sum]);
        row_base[sum][line] = total;
        column_step[sum][line] = 6'({2'b0, multiplier[2 * sum]} * 6'(block.small_block ? 2 * line : line));
      end
    end
    for (int texel = 0; texel < 16; texel++) begin
      in_footprint[texel] = ({2'b0, block.tile[1:0], 2'b0} + 6'(texel % 4) < {2'b0, footprint[7:4]})
                         && ({2'b0, block.tile[3:2], 2'b0} + 6'(texel / 4) < {2'b0, footprint[3:0]});
    end
  end

  // D07: FIELDS BY FAMILY
  fields_t     fields;
  logic [63:0] colour_block;

  always_comb begin
    colour_block = (block.family == FAM_BC1) ? raw[63:0] : raw[127:64];
    fields = '0;
    fields.valid = 1'b1;
    fields.format = block.format;
    fields.family = block.family;
    fields.slot = block.slot;
    fields.tile = block.tile;
    fields.id = block.id;
    fields.unsupported = block.unsupported;
    fields.error = block.error;
    fields.mode = (block.family == FAM_ASTC) ? 4'd0 : mode;
    fields.opaque = 1'b1;

    case (block.family)
      FAM_BC1, FAM_BC2, FAM_BC3: begin
        fields.endpoint.half16[0] = colour_block[15:0];
        fields.endpoint.half16[1] = colour_block[31:16];
        for (int texel = 0; texel < 16; texel++) begin
          fields.weight[texel] = {3'b0, colour_block[32 + 2 * texel +: 2]};
          if (block.family == FAM_BC2) begin
            fields.weight[16 + texel] = {1'b0, raw[4 * texel +: 4]};
          end else if (block.family == FAM_BC3) begin
            fields.weight[16 + texel] = {2'b0, raw[16 + 3 * texel +: 3]};
          end
        end
        if (block.family == FAM_BC3) begin
          fields.endpoint.byte8[4] = raw[7:0];
          fields.endpoint.byte8[5] = raw[15:8];
        end
      end

      FAM_BC4, FAM_BC5: begin
        fields.endpoint.byte8[4] = raw[7:0];
        fields.endpoint.byte8[5] = raw[15:8];
        for (int texel = 0; texel < 16; texel++) begin
          fields.weight[texel] = {2'b0, raw[16 + 3 * texel +: 3]};
        end
        if (block.family == FAM_BC5) begin
          fields.endpoint.byte8[6] = raw[71:64];
          fields.endpoint.byte8[7] = raw[79:72];
          for (int texel = 0; texel < 16; texel++) begin
            fields.weight[16 + texel] = {2'b0, raw[80 + 3 * texel +: 3]};
          end
        end
      end

      FAM_BC6H: begin
        fields.subsets = bc6h_two ? 2'd1 : 2'd0;
        fields.shape = table_shape;
        fields.transformed = bc6h_transformed;
        fields.precision = bc6h_precision;
        for (int endpoint = 0; endpoint < 4; endpoint++) begin
          for (int channel = 0; channel < 3; channel++) begin
            fields.endpoint.half16[3 * endpoint + channel] = bc6h_endpoint[endpoint][channel];
          end
        end
        for (int texel = 0; texel < 16; texel++) begin
          fields.weight[texel] = {1'b0, primary_index[texel]};
        end
      end

      FAM_BC7: begin
        fields.subsets = table_subsets;
        fields.shape = table_shape;
        fields.rotation = raw[BC7_ROTATION +: 2];
        fields.select = raw[BC7_SELECTOR];
        fields.precision = {1'b0, bc7_entry[15:12]} + ((bc7_entry[7:6] != 2'd0) ? 5'd1 : 5'd0);
        fields.alpha_precision = (bc7_entry[11:8] == 4'd0) ? 4'd0
                               : bc7_entry[11:8] + ((bc7_entry[7:6] != 2'd0) ? 4'd1 : 4'd0);
        for (int endpoint = 0; endpoint < 6; endpoint++) begin
          for (int channel = 0; channel < 4; channel++) begin
            fields.endpoint.byte8[4 * endpoint + channel] = bc7_endpoint[endpoint][channel];
          end
        end
        for (int texel = 0; texel < 16; texel++) begin
          fields.weight[texel] = {1'b0, primary_index[texel]};
          fields.weight[16 + texel] = {1'b0, secondary_index[texel]};
        end
      end

      FAM_ETC2: begin
        fields.select = etc2_word[32];
        fields.opaque = (block.format != FMT_ETC2_RGB8A1) || etc2_word[33];
        if (mode == ETC2_PLANAR) begin
          fields.endpoint.byte8[0] = {2'b0, etc2_word[57 +: 6]};
          fields.endpoint.byte8[1] = {1'b0, raw[ETC2_SLOT_A +: 7]};
          fields.endpoint.byte8[2] = {2'b0, raw[ETC2_SLOT_B +: 6]};
          fields.endpoint.byte8[3] = {2'b0, raw[ETC2_SLOT_C +: 6]};
          fields.endpoint.byte8[4] = {1'b0, etc2_word[25 +: 7]};
          fields.endpoint.byte8[5] = {2'b0, etc2_word[19 +: 6]};
          fields.endpoint.byte8[6] = {2'b0, etc2_word[13 +: 6]};
          fields.endpoint.byte8[7] = {1'b0, etc2_word[6 +: 7]};
          fields.endpoint.byte8[8] = {2'b0, etc2_word[0 +: 6]};
        end else if (mode == ETC2_DIFFERENTIAL) begin
          for (int channel = 0; channel < 3; channel++) begin
            fields.endpoint.byte8[channel] = {3'b0, etc2_base[channel]};
            fields.endpoint.byte8[3 + channel] = {3'b0, etc2_sum[channel]};
          end
        end else begin
          for (int channel = 0; channel < 3; channel++) begin
            fields.endpoint.byte8[channel] = {4'b0, etc2_first[channel]};
            fields.endpoint.byte8[3 + channel] = {4'b0, etc2_second[channel]};
          end
        end
        if (mode == ETC2_T) begin
          fields.endpoint.byte8[6] = {5'b0, etc2_word[35:34], etc2_word[32]};
        end else if (mode == ETC2_H) begin
          fields.endpoint.byte8[6] = {5'b0, etc2_word[34], etc2_word[32], etc2_order};
        end
        fields.endpoint.byte8[9] = {5'b0, etc2_word[39:37]};
        fields.endpoint.byte8[10] = {5'b0, etc2_word[36:34]};
        for (int texel = 0; texel < 16; texel++) begin
          fields.weight[texel] = {3'b0, etc2_index[texel]};
        end
        if (block.format == FMT_ETC2_RGBA8) begin
          fields.endpoint.byte8[12] = raw[56 +: 8];
          fields.endpoint.byte8[13] = {4'b0, raw[52 +: 4]};
          fields.endpoint.byte8[14] = {4'b0, raw[48 +: 4]};
          for (int texel = 0; texel < 16; texel++) begin
            fields.weight[16 + texel] = {2'b0, eac_index[0][texel]};
          end
        end
      end

      FAM_EAC: begin
        for (int channel = 0; channel < 2; channel++) begin
          fields.endpoint.byte8[12 + 4 * channel] = raw[64 * channel + 56 +: 8];
          fields.endpoint.byte8[13 + 4 * channel] = {4'b0, raw[64 * channel + 52 +: 4]};
          fields.endpoint.byte8[14 + 4 * channel] = {4'b0, raw[64 * channel + 48 +: 4]};
          for (int texel = 0; texel < 16; texel++) begin
            fields.weight[16 * channel + texel] = {2'b0, eac_index[channel][texel]};
          end
        end
        if (block.format == FMT_EAC_R11_UNORM || block.format == FMT_EAC_R11_SNORM) begin
          fields.endpoint.byte8[16] = 8'd0;
          fields.endpoint.byte8[17] = 8'd0;
          fields.endpoint.byte8[18] = 8'd0;
          for (int texel = 0; texel < 16; texel++) begin
            fields.weight[16 + texel] = 5'd0;
          end
        end
      end

      FAM_ASTC: begin
        fields.void_extent = block.void_extent;
        if (block.void_extent) begin
          for (int channel = 0; channel < 4; channel++) begin
            fields.endpoint.half16[channel] = raw[64 + 16 * channel +: 16];
          end
        end else begin
          fields.subsets = block.subsets;
          fields.select = block.dual_plane;
          fields.rotation = block.dual_plane ? d06_component : 2'd0;
          fields.cem = d06_cem;
          fields.colour_count = d06_colour_count;
          fields.colour_range = d06_colour_range;
          fields.weight_range = block.weight_range;
          fields.grid_width = block.grid_width;
          fields.grid_height = block.grid_height;
          for (int index = 0; index < 18; index++) begin
            fields.endpoint.byte8[index] = colour_value[index];
          end
          fields.weight = weight_value;
        end
      end

      default: begin
        fields.unsupported = 1'b1;
      end
    endcase
  end

  // D07 REGISTERS
  fields_t              d07_data;
  logic                 d07_valid;
  logic                 d07_astc_partition;
  logic                 d07_table_partition;
  logic [1:0]           d07_subsets;
  logic [3:0][3:0][5:0] d07_row_base;
  logic [3:0][3:0][5:0] d07_column_step;
  logic [15:0]          d07_in_footprint;

  always_ff @(posedge clk) begin
    if (d06_valid) begin
      d07_data <= fields;
      d07_astc_partition <= block.family == FAM_ASTC && !block.void_extent && !block.error
                         && block.subsets != 2'd0;
      d07_table_partition <= (block.family == FAM_BC6H || block.family == FAM_BC7) && !block.error;
      d07_subsets <= block.subsets;
      d07_row_base <= row_base;
      d07_column_step <= column_step;
      d07_in_footprint <= (block.family == FAM_ASTC) ? in_footprint : 16'hffff;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      d07_valid <= 1'b0;
    end else begin
      d07_valid <= d06_valid;
    end
  end

  // PRECISION COPIES
  // One precision register drove every BC6H and BC7 unquantizer of d08 through a
  // 497-load tree (run D).
  logic [PRECISION_COPIES-1:0][4:0] precision_copies;

  for (genvar copy = 0; copy < PRECISION_COPIES; copy++) begin : g_precision
    localparam int WIDTH = PRECISION_COPY_BITS[copy];

    (* keep *) logic [WIDTH-1:0] d07_precision_rep;

    always_ff @(posedge clk) begin
      if (d06_valid) begin
        d07_precision_rep <= fields.precision[WIDTH-1:0];
      end
    end

    assign precision_copies[copy] = 5'(d07_precision_rep);
  end

  always_comb begin
    d07_fields = d07_data;
    d07_fields.valid = d07_valid;
    d07_fields.precision_copy = precision_copies;
  end

  // D08: PARTITION PER TEXEL
  // The table map is formed from the d06 shape registers, which hold until
  // the next block loads them at the end of cycle 10.
  logic [15:0][1:0] texel_partition;

  always_comb begin
    for (int texel = 0; texel < 16; texel++) begin
      logic [3:0][5:0] sum;
      for (int index = 0; index < 4; index++) begin
        sum[index] = d07_row_base[index][texel / 4] + d07_column_step[index][texel % 4];
      end
      if (d07_subsets < 2'd3) begin
        sum[3] = 6'd0;
      end
      if (d07_subsets < 2'd2) begin
        sum[2] = 6'd0;
      end

      if (d07_astc_partition) begin
        if (sum[0] >= sum[1] && sum[0] >= sum[2] && sum[0] >= sum[3]) begin
          texel_partition[texel] = 2'd0;
        end else if (sum[1] >= sum[2] && sum[1] >= sum[3]) begin
          texel_partition[texel] = 2'd1;
        end else if (sum[2] >= sum[3]) begin
          texel_partition[texel] = 2'd2;
        end else begin
          texel_partition[texel] = 2'd3;
        end
      end else if (d07_table_partition) begin
        texel_partition[texel] = table_map[texel];
      end else begin
        texel_partition[texel] = 2'd0;
      end
    end
  end

  logic [15:0][1:0] d08_texel;
  logic [15:0]      d08_in_footprint;
  logic             d08_valid;

  always_ff @(posedge clk) begin
    if (d07_valid) begin
      d08_texel <= texel_partition;
      d08_in_footprint <= d07_in_footprint;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      d08_valid <= 1'b0;
    end else begin
      d08_valid <= d07_valid;
    end
  end

  assign d08_partition.valid = d08_valid;
  assign d08_partition.texel = d08_texel;
  assign d08_partition.in_footprint = d08_in_footprint;

  // ASSERTIONS
  property fields_follow_extraction;
    @(posedge clk) disable iff (!rst_sync_n)
    d06_valid |=> d07_valid;
  endproperty

  property partition_follows_fields;
    @(posedge clk) disable iff (!rst_sync_n)
    d07_valid |=> d08_valid;
  endproperty

  assert property (fields_follow_extraction)
    else $error("d07 bundle missing one cycle after extraction");

  assert property (partition_follows_fields)
    else $error("d08 bundle missing one cycle after the d07 bundle");

  for (genvar copy = 0; copy < PRECISION_COPIES; copy++) begin : g_precision_check
    localparam int WIDTH = PRECISION_COPY_BITS[copy];

    a_precision_copy_equal : assert property (@(posedge clk) disable iff (!rst_sync_n)
      d07_valid |-> g_precision[copy].d07_precision_rep == d07_data.precision[WIDTH-1:0]);
  end

endmodule
