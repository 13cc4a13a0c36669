// Endpoint set, lane control and tile geometry passed from the unquantizer to the lanes and the fill.
package txd_lane_pkg;

  // ENDPOINT SET
  // Eight slots of four 17-bit two's complement channels (R, G, B, A). Interpolating
  // formats keep pair p in slots 2p (endpoint 0) and 2p+1 (endpoint 1), with p the
  // partition or subset. BC1 three-colour and BC4 six-value blocks keep their constant
  // entries in pair 1. Palette formats keep entry i in slot i (ETC2 individual and
  // differential: subblock s, index i in slot 4s+i; T and H: paint colour i in slot i;
  // EAC: value i of the channel's own palette in slot i). ETC2 planar keeps O, H-O,
  // V-O, 3(H-O) and 3(V-O) in slots 0 to 4, for red, green and blue. Missing channels
  // hold their constants, so the lanes need no per-format fixups.
  localparam int SLOTS = 8;
  localparam int CHANNELS = 4;
  localparam int VALUE_BITS = 17;

  typedef logic [SLOTS-1:0][CHANNELS-1:0][VALUE_BITS-1:0] endpoint_set_t;

  // QUAD WINDOW
  // What the lanes of one quad read in the step after the window stage: the unquantized
  // ASTC grid weights around the quad, three grid rows by three grid columns from the
  // cell of the quad's origin texel (entry 3r+c, plane 0 weight in bits 6:0 and plane 1
  // in bits 13:7), and the two index planes of the quad's four texels. Every tap of the
  // four texels lies in the window, because neighbouring texels are at most one grid
  // cell apart.
  typedef struct packed {
    logic [8:0][1:0][6:0] weight;
    logic [3:0][1:0][3:0] index;    // texel k of the quad, plane p
  } quad_window_t;

  // LANE CONTROL
  typedef enum logic [1:0] {
    CHANNEL_INTERPOLATE = 2'd0,   // pair from partition, weight from the plane
    CHANNEL_PALETTE = 2'd1,       // slot from the index
    CHANNEL_DIRECT = 2'd2,        // 4-bit index times 17 (BC2 alpha)
    CHANNEL_PLANAR = 2'd3         // ETC2 planar, clamped to 0..255, red to blue only
  } channel_op_e;

  // Index to weight tables, weights in 256ths. BC4 and BC5 use 256ths of their own,
  // the others four times their 64ths. BC1_THREE index 3 and BC4_SIX indices 6 and 7
  // take pair 1.
  typedef enum logic [2:0] {
    TABLE_2 = 3'd0,
    TABLE_3 = 3'd1,
    TABLE_4 = 3'd2,
    TABLE_BC1_FOUR = 3'd3,
    TABLE_BC1_THREE = 3'd4,
    TABLE_BC4_EIGHT = 3'd5,
    TABLE_BC4_SIX = 3'd6
  } index_table_e;

  typedef struct packed {
    logic                          astc;              // weights from the ASTC grid
    logic                          partitioned;       // pair from the texel partition
    index_table_e [1:0]            plane_table;
    logic [CHANNELS-1:0]           channel_plane;
    channel_op_e [CHANNELS-1:0]    channel_op;
    logic [CHANNELS-1:0]           channel_subblock;  // ETC2 palette slot bit 2 is the subblock
    logic [1:0]                    channel_eac;       // EAC 11-bit to 8-bit, red and green
    logic                          eac_signed;
    logic                          etc_flip;
  } lane_control_t;

  // ASTC INFILL GEOMETRY
  // Fractions fs of the tile columns and ft of the tile rows, and for each quad column
  // (x = 0 or 2) and quad row whether the second texel lies one grid cell further on.
  typedef struct packed {
    logic [3:0][3:0] column_fraction;
    logic [3:0][3:0] row_fraction;
    logic [1:0]      column_step;
    logic [1:0]      row_step;
  } tile_grid_t;

  // The lanes also get the corner factor (fs*ft + 8) >> 4 of every tile texel 4y+x.
  typedef struct packed {
    tile_grid_t      grid;
    logic [15:0][4:0] corner_factor;
  } grid_geometry_t;

  // OUTPUT CONVERSION
  typedef enum logic [2:0] {
    OUTPUT_ZERO = 3'd0,            // unsupported format
    OUTPUT_BYTE = 3'd1,            // channel values are 8-bit unorm or snorm
    OUTPUT_TOP_BYTE = 3'd2,        // ASTC 16-bit values
    OUTPUT_HALF_UNSIGNED = 3'd3,   // BC6H unsigned
    OUTPUT_HALF_SIGNED = 3'd4      // BC6H signed
  } output_kind_e;

  // Tile texel of lane texel n, numbered in quad order (n = 4q + k)
  function automatic logic [3:0] texel_of(input logic [3:0] number);
    logic [1:0] x;
    logic [1:0] y;
    x = {number[2], number[0]};
    y = {number[3], number[1]};
    return {y, x};
  endfunction

endpackage
