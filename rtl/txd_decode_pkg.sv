// Bundles passed between the decode units, and the tables they share.
package txd_decode_pkg;

  import txd_pkg::*;

  // ETC2 MODES
  localparam logic [3:0] ETC2_INDIVIDUAL = 4'd0;
  localparam logic [3:0] ETC2_DIFFERENTIAL = 4'd1;
  localparam logic [3:0] ETC2_T = 4'd2;
  localparam logic [3:0] ETC2_H = 4'd3;
  localparam logic [3:0] ETC2_PLANAR = 4'd4;

  // INTEGER SEQUENCE RANGES
  // A range is an index into the levels 2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32,
  // 40, 48, 64, 80, 96, 128, 160, 192, 256. Weights use 0 to 11, colours 4 to 20.
  localparam int RANGES = 21;
  localparam logic [4:0] RANGE_6 = 5'd4;

  // Low bits of each value
  function automatic logic [3:0] range_bits(input logic [4:0] range);
    logic [3:0] bits;
    case (range)
      5'd0: bits = 4'd1;
      5'd1: bits = 4'd0;
      5'd2: bits = 4'd2;
      5'd3: bits = 4'd0;
      5'd4: bits = 4'd1;
      5'd5: bits = 4'd3;
      5'd6: bits = 4'd1;
      5'd7: bits = 4'd2;
      5'd8: bits = 4'd4;
      5'd9: bits = 4'd2;
      5'd10: bits = 4'd3;
      5'd11: bits = 4'd5;
      5'd12: bits = 4'd3;
      5'd13: bits = 4'd4;
      5'd14: bits = 4'd6;
      5'd15: bits = 4'd4;
      5'd16: bits = 4'd5;
      5'd17: bits = 4'd7;
      5'd18: bits = 4'd5;
      5'd19: bits = 4'd6;
      default: bits = 4'd8;
    endcase
    return bits;
  endfunction

  function automatic logic range_trit(input logic [4:0] range);
    return (range == 5'd1) || (range == 5'd4) || (range == 5'd7) || (range == 5'd10)
        || (range == 5'd13) || (range == 5'd16) || (range == 5'd19);
  endfunction

  function automatic logic range_quint(input logic [4:0] range);
    return (range == 5'd3) || (range == 5'd6) || (range == 5'd9) || (range == 5'd12)
        || (range == 5'd15) || (range == 5'd18);
  endfunction

  // D07 BUNDLE
  // Endpoint storage, one layout per family:
  //   BC1-BC3  half16[0] c0, half16[1] c1 (565 as stored)
  //   BC3      byte8[4] a0, byte8[5] a1
  //   BC4      byte8[4] r0, byte8[5] r1
  //   BC5      byte8[4] r0, byte8[5] r1, byte8[6] g0, byte8[7] g1
  //   BC6H     half16[3*e+c], e = 0 e0a, 1 e0b, 2 e1a, 3 e1b, c = R, G, B; two's complement
  //   BC7      byte8[4*e+c], e = 0..5 (subset s owns 2s and 2s+1), c = R, G, B, A; p-bit inserted
  //   ETC2     byte8[0..2] first colour R, G, B, byte8[3..5] second colour
  //            (individual 4 bits, differential 5 bits with the delta added, T and H 4 bits),
  //            planar byte8[0..2] O, byte8[3..5] H, byte8[6..8] V (6, 7, 6 bits),
  //            byte8[6] T and H distance index (3 bits), byte8[9], byte8[10] table codewords
  //   EAC      channel k at byte8[12+4k] base, byte8[13+4k] multiplier, byte8[14+4k] table;
  //            k = 0 is R or the alpha of ETC2 RGBA8, k = 1 is G
  //   ASTC     byte8[0..17] colour values, void extent half16[0..3] R, G, B, A
  typedef union packed {
    logic [23:0][7:0]  byte8;
    logic [11:0][15:0] half16;
  } endpoint_t;

  // Weight storage, texel i = 4y+x:
  //   plane 0 weight[i]: BC1-BC3 colour, BC4 and BC5 red, BC6H, BC7 primary,
  //     ETC2 colour ({msb, lsb}), EAC R
  //   plane 1 weight[16+i]: BC2 and BC3 alpha, BC5 green, BC7 secondary, EAC G,
  //     alpha of ETC2 RGBA8
  //   ASTC weight[j]: decoded weights in stored order, planes interleaved for dual plane
  // Anchor indices have their missing top bit restored as zero.
  typedef logic [63:0][4:0] weight_t;

  // The BC6H and BC7 unquantizers of d08 read the precision in four copies: one for the
  // six BC6H units and one for each pair of BC7 endpoints. The BC7 copies hold bits 3:0
  // alone, because a BC7 colour precision with its p-bit is 5 to 8.
  localparam int PRECISION_COPIES = 4;
  localparam int PRECISION_COPY_BITS [PRECISION_COPIES] = '{5, 4, 4, 4};

  typedef struct packed {
    logic            valid;            // high in the one cycle after the bundle loads
    logic [5:0]      format;
    family_t         family;
    logic [5:0]      slot;
    logic [3:0]      tile;
    logic [2:0]      id;
    logic            unsupported;      // format code outside the table
    logic            error;            // reserved mode or illegal ASTC encoding
    logic [3:0]      mode;             // BC6H 0..13, BC7 0..7, ETC2 mode
    logic [1:0]      subsets;          // regions minus one (BC6H, BC7, ASTC)
    logic [5:0]      shape;            // BC6H shape, BC7 partition
    logic [1:0]      rotation;         // BC7 rotation, ASTC plane 2 component
    logic            select;           // BC7 index selection, ETC2 flip, ASTC dual plane
    logic            transformed;      // BC6H
    logic            opaque;           // ETC2 RGB8A1 opaque bit, else 1
    logic            void_extent;      // ASTC
    logic [4:0]      precision;        // BC6H endpoint bits, BC7 colour bits with p-bit
    logic [3:0]      alpha_precision;  // BC7 alpha bits with p-bit, 0 without alpha
    logic [PRECISION_COPIES-1:0][4:0] precision_copy;  // d07 replicas of precision, bit 4 zero in copies 1 to 3
    logic [3:0][3:0] cem;              // ASTC colour endpoint mode per partition
    logic [4:0]      colour_count;     // ASTC colour values
    logic [4:0]      colour_range;     // ASTC
    logic [4:0]      weight_range;     // ASTC
    logic [3:0]      grid_width;       // ASTC weight grid, 2..12
    logic [3:0]      grid_height;
    endpoint_t       endpoint;
    weight_t         weight;
  } fields_t;

  // D08 BUNDLE
  typedef struct packed {
    logic             valid;           // high in the one cycle after the bundle loads
    logic [15:0][1:0] texel;           // partition of tile texel 4y+x
    logic [15:0]      in_footprint;    // ASTC texel lies in the footprint, else 1
  } partition_t;

  // FRONT END PIPELINE
  // The weight sequence decode is split into groups of 16 values, each of which reads
  // its own copy of the weight range select from d06 on.
  localparam int WEIGHT_GROUPS = 4;

  // Ranges that each weight group can decode. Group g holds values 16g and up, which a
  // range reaches only if 16g+1 of its values fit the 96 weight bits. A copy keeps the
  // select bits of these ranges alone.
  localparam int WEIGHT_GROUP_RANGES [WEIGHT_GROUPS] = '{12, 12, 5, 2};

  // Block description from mode decode, as the sequencer hands it to the extractor
  // and partition units.
  typedef struct packed {
    logic [5:0]       format;
    family_t          family;
    logic [5:0]       slot;
    logic [3:0]       tile;
    logic [2:0]       id;
    logic             unsupported;
    logic             error;
    logic [3:0]       mode;
    logic             void_extent;
    logic [1:0]       subsets;
    logic             dual_plane;
    logic [4:0]       weight_range;
    logic [3:0]       grid_width;
    logic [3:0]       grid_height;
    logic [6:0]       weight_bits;     // ASTC weight data length, bits 6:0
    logic             weight_long;     // ASTC weight data length 128 or more
    logic [3:0]       config_bits;     // ASTC extra endpoint mode and component selector bits
    logic             small_block;     // ASTC footprint under 31 texels
    logic [31:0]      partition_hash;  // ASTC hash of the partition seed, complete from d06
    logic [1:0]       partition_seed;  // ASTC partition index bits 1:0
    logic [5:0]       table_shape;     // BC6H and BC7 shape table entry, from d06 on
    logic [1:0]       table_subsets;
    logic [3:0]       anchor_second;
    logic [3:0]       anchor_third;
    logic [6:0]       colour_bits;     // ASTC colour data length, from d02
    logic [11:0]      weight_select;   // ASTC weight range one-hot, zero above 11
    logic [RANGES-1:RANGE_6] colour_select;  // ASTC colour range one-hot, from d06
    logic [WEIGHT_GROUPS-1:0][11:0] weight_select_copy;  // d06 replicas of weight_select, zero before and above the group's ranges
  } config_t;

  // One extractor operation after decode: `width` view bits from `source`
  // go to the field register from `destination` up. The copies of the shift
  // selects drive the upper half of each shifter.
  typedef struct packed {
    logic [6:0] source;
    logic [7:0] destination;
    logic [4:0] width;
    logic [6:0] source_copy;
    logic [7:0] destination_copy;
  } operation_t;

  // Integer sequence length of `count` values; the divisions by 5 and 3 are
  // exact for these operand sizes as multiplications by 205/1024 and 683/2048.
  function automatic logic [9:0] ise_length(input logic [6:0] count, input logic [4:0] range);
    logic [9:0] length;
    logic [9:0] trits;
    logic [9:0] quints;
    trits = 10'(((({10'b0, count, 3'b0} + 20'd4) * 20'd205)) >> 10);
    quints = 10'(((({13'b0, count} * 20'd7) + 20'd2) * 20'd683) >> 11);
    length = {3'b0, count} * {6'b0, range_bits(range)};
    if (range_trit(range)) begin
      length = length + trits;
    end
    if (range_quint(range)) begin
      length = length + quints;
    end
    return length;
  endfunction

  // ASTC partition hash in three parts of about one carry chain each. The first
  // shift by 15 is left out, because the seed has 12 bits.
  function automatic logic [31:0] partition_hash_first(input logic [11:0] seed);
    logic [31:0] value;
    value = {20'b0, seed};
    value = value - (value << 17);
    value = value + (value << 7);
    return value;
  endfunction

  function automatic logic [31:0] partition_hash_second(input logic [31:0] partial);
    logic [31:0] value;
    value = partial + (partial << 4);
    value = value ^ (value >> 5);
    return value;
  endfunction

  function automatic logic [31:0] partition_hash_third(input logic [31:0] partial);
    logic [31:0] value;
    value = partial + (partial << 16);
    value = value ^ (value >> 7);
    value = value ^ (value >> 3);
    value = value ^ (value << 6);
    value = value ^ (value >> 17);
    return value;
  endfunction

  // ASTC footprint width and height by format bits 3:0
  function automatic logic [7:0] astc_footprint(input logic [3:0] footprint);
    logic [7:0] size;
    case (footprint)
      4'd0: size = {4'd4, 4'd4};
      4'd1: size = {4'd5, 4'd4};
      4'd2: size = {4'd5, 4'd5};
      4'd3: size = {4'd6, 4'd5};
      4'd4: size = {4'd6, 4'd6};
      4'd5: size = {4'd8, 4'd5};
      4'd6: size = {4'd8, 4'd6};
      4'd7: size = {4'd8, 4'd8};
      4'd8: size = {4'd10, 4'd5};
      4'd9: size = {4'd10, 4'd6};
      4'd10: size = {4'd10, 4'd8};
      4'd11: size = {4'd10, 4'd10};
      4'd12: size = {4'd12, 4'd10};
      default: size = {4'd12, 4'd12};
    endcase
    return size;
  endfunction

  // ASTC colour data length, the bits between the fixed fields and the weights
  function automatic logic [6:0] astc_colour_bits(input logic [6:0] weight_bits,
                                                  input logic [3:0] config_bits,
                                                  input logic [1:0] subsets);
    logic [7:0] used;
    used = {1'b0, weight_bits} + {4'b0, config_bits} + ((subsets == 2'd0) ? 8'd17 : 8'd29);
    return used > 8'd128 ? 7'd0 : 7'(8'd128 - used);
  endfunction

  localparam int OPERATIONS = 3;
  localparam int RAW_BITS = 256;

  // Block views
  localparam logic [1:0] VIEW_NORMAL = 2'd0;
  localparam logic [1:0] VIEW_REVERSED = 2'd1;
  localparam logic [1:0] VIEW_SWAPPED = 2'd2;

endpackage
