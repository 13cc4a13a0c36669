// Shared sizes, format codes and decode families of the texture block decoder.
package txd_pkg;

  // SIZES
  localparam int BLOCK_BITS = 128;
  localparam int ADDR_BITS = 24;
  localparam int FORMAT_BITS = 6;
  localparam int TILE_BITS = 4;
  localparam int QUAD_BITS = 4;
  localparam int ID_BITS = 3;
  localparam int KEY_BITS = ADDR_BITS + TILE_BITS + FORMAT_BITS;
  localparam int SETS = 64;
  localparam int SET_BITS = 6;
  localparam int TAG_BITS = KEY_BITS - SET_BITS;
  localparam int MISS_ENTRIES = 8;
  localparam int TEXEL_BITS = 64;
  localparam int QUAD_DATA_BITS = 4 * TEXEL_BITS;
  localparam int UCODE_WORDS = 128;
  localparam int UCODE_ADDR_BITS = 7;
  localparam int UCODE_BITS = 64;
  localparam int BANK_WORDS = 256;
  localparam int BANK_ADDR_BITS = 8;
  localparam int DECODE_LATENCY = 16;

  // Cycles that a tile holds the lane sequencer of the unquantizer: 16 / lanes steps,
  // each taking two cycles with 8 lanes. The block port takes at most one block in
  // this many cycles.
  function automatic int tile_cycles(input int lanes);
    return (16 / lanes) * ((lanes == 8) ? 2 : 1);
  endfunction

  // Cycles from the block transfer to the last fill write of its tile: the decode
  // latency with 4 and 8 lanes, 20 with 2, whose fill writes a quad every other cycle.
  function automatic int last_write_latency(input int lanes);
    return (lanes == 2) ? 20 : DECODE_LATENCY;
  endfunction

  // Cycles between two fill writes of one tile: 2 with 2 lanes, else 1.
  function automatic int fill_write_gap(input int lanes);
    return (lanes == 2) ? 2 : 1;
  endfunction

  // FORMAT CODES
  // Bit 5 marks ASTC, bit 4 sRGB within ASTC, bits 3:0 the footprint.
  localparam logic [5:0] FMT_BC1 = 6'd0;
  localparam logic [5:0] FMT_BC2 = 6'd1;
  localparam logic [5:0] FMT_BC3 = 6'd2;
  localparam logic [5:0] FMT_BC4_UNORM = 6'd3;
  localparam logic [5:0] FMT_BC4_SNORM = 6'd4;
  localparam logic [5:0] FMT_BC5_UNORM = 6'd5;
  localparam logic [5:0] FMT_BC5_SNORM = 6'd6;
  localparam logic [5:0] FMT_BC6H_UF16 = 6'd7;
  localparam logic [5:0] FMT_BC6H_SF16 = 6'd8;
  localparam logic [5:0] FMT_BC7 = 6'd9;
  localparam logic [5:0] FMT_ETC2_RGB8 = 6'd10;
  localparam logic [5:0] FMT_ETC2_RGB8A1 = 6'd11;
  localparam logic [5:0] FMT_ETC2_RGBA8 = 6'd12;
  localparam logic [5:0] FMT_EAC_R11_UNORM = 6'd13;
  localparam logic [5:0] FMT_EAC_R11_SNORM = 6'd14;
  localparam logic [5:0] FMT_EAC_RG11_UNORM = 6'd15;
  localparam logic [5:0] FMT_EAC_RG11_SNORM = 6'd16;
  localparam logic [5:0] FMT_ASTC_BASE = 6'd32;
  localparam logic [5:0] FMT_ASTC_SRGB_BASE = 6'd48;

  // ASTC footprints by format bits 3:0 (width x height)
  // 0 4x4, 1 5x4, 2 5x5, 3 6x5, 4 6x6, 5 8x5, 6 8x6, 7 8x8,
  // 8 10x5, 9 10x6, 10 10x8, 11 10x10, 12 12x10, 13 12x12
  localparam int ASTC_FOOTPRINTS = 14;

  // DECODE FAMILIES
  typedef enum logic [3:0] {
    FAM_NONE = 4'd0,
    FAM_BC1 = 4'd1,
    FAM_BC2 = 4'd2,
    FAM_BC3 = 4'd3,
    FAM_BC4 = 4'd4,
    FAM_BC5 = 4'd5,
    FAM_BC6H = 4'd6,
    FAM_BC7 = 4'd7,
    FAM_ETC2 = 4'd8,
    FAM_EAC = 4'd9,
    FAM_ASTC = 4'd10
  } family_t;

  function automatic family_t format_family(input logic [5:0] format);
    family_t family;
    family = FAM_NONE;
    if (format[5]) begin
      if (format[3:0] < 4'd14) begin
        family = FAM_ASTC;
      end
    end else begin
      case (format)
        FMT_BC1: family = FAM_BC1;
        FMT_BC2: family = FAM_BC2;
        FMT_BC3: family = FAM_BC3;
        FMT_BC4_UNORM: family = FAM_BC4;
        FMT_BC4_SNORM: family = FAM_BC4;
        FMT_BC5_UNORM: family = FAM_BC5;
        FMT_BC5_SNORM: family = FAM_BC5;
        FMT_BC6H_UF16: family = FAM_BC6H;
        FMT_BC6H_SF16: family = FAM_BC6H;
        FMT_BC7: family = FAM_BC7;
        FMT_ETC2_RGB8: family = FAM_ETC2;
        FMT_ETC2_RGB8A1: family = FAM_ETC2;
        FMT_ETC2_RGBA8: family = FAM_ETC2;
        FMT_EAC_R11_UNORM: family = FAM_EAC;
        FMT_EAC_R11_SNORM: family = FAM_EAC;
        FMT_EAC_RG11_UNORM: family = FAM_EAC;
        FMT_EAC_RG11_SNORM: family = FAM_EAC;
        default: family = FAM_NONE;
      endcase
    end
    return family;
  endfunction

  // 8-byte formats decode one half of the 16-byte word, chosen by tile bit 0
  function automatic logic format_is_half(input logic [5:0] format);
    return (format == FMT_BC1) || (format == FMT_BC4_UNORM) || (format == FMT_BC4_SNORM)
        || (format == FMT_ETC2_RGB8) || (format == FMT_ETC2_RGB8A1)
        || (format == FMT_EAC_R11_UNORM) || (format == FMT_EAC_R11_SNORM);
  endfunction

  // RING
  localparam logic [2:0] RING_OP_UCODE_WRITE = 3'd1;
  localparam logic [2:0] RING_OP_UCODE_READ = 3'd2;
  localparam logic [2:0] RING_OP_CONTROL_WRITE = 3'd3;
  localparam logic [2:0] RING_OP_STATUS_READ = 3'd4;
  localparam logic [2:0] RING_OP_REPLY = 3'd5;

endpackage
