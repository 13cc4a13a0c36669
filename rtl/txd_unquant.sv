// Endpoint unquantizer: d08 unquantization and d09 endpoint modes and palettes for the lanes.
module txd_unquant
  import txd_pkg::*;
  import txd_decode_pkg::*;
  import txd_lane_pkg::*;
#(
  parameter int LANES = 4,
  parameter int WINDOWS = (LANES == 8) ? 2 : 1
) (
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        scan_en,

  // BLOCK DESCRIPTION, CYCLES 3 TO 7
  // The ASTC infill geometry is formed ahead of the fields from the front end's block
  // description, which holds through cycles 3 to 6.
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                     d02_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        d06_valid,

  // D07 FIELDS, CYCLE 8
  // The bundle also carries fields that only the front end uses.
  /* verilator lint_off UNUSEDSIGNAL */
  input  fields_t                     fields,
  /* verilator lint_on UNUSEDSIGNAL */

  // D08 PARTITION, CYCLE 9
  input  partition_t                  partition,

  // LANE SELECT, CYCLE 9+t
  output logic                        step_valid,
  output logic [2:0]                  step,
  output logic [SET_BITS-1:0]         step_slot,
  output logic [ID_BITS-1:0]          step_id,
  output output_kind_e                step_kind,
  output lane_control_t [LANES-1:0]   lane_control,
  output logic [31:0]                 texel_partition,
  output logic [15:0]                 texel_in_footprint,
  output grid_geometry_t              geometry,
  output quad_window_t [WINDOWS-1:0]  window,

  // ENDPOINT SET, CYCLE 10+t
  output endpoint_set_t               endpoints
);

  localparam int STEPS = 16 / LANES;
  localparam int SPACING = (LANES == 8) ? 2 : 1;
  localparam int RUN_CYCLES = tile_cycles(LANES);

  // FORMAT DECODE
  family_t family;
  logic    format_signed;
  logic    alpha_from_eac;

  assign family = fields.family;
  assign format_signed = (fields.format == FMT_BC4_SNORM) || (fields.format == FMT_BC5_SNORM)
                      || (fields.format == FMT_EAC_R11_SNORM) || (fields.format == FMT_EAC_RG11_SNORM)
                      || (fields.format == FMT_BC6H_SF16);
  assign alpha_from_eac = fields.format == FMT_ETC2_RGBA8;

  // BC6H
  // Six unquantizers serve the twelve components. They take the region 0 endpoints in
  // cycle 8, into the d08 data, and the region 1 endpoints in cycle 9, straight into
  // the endpoint set, while the field bundle still holds.
  logic [5:0][15:0]           bc6h_component;
  logic [5:0][VALUE_BITS-1:0] bc6h_value;

  for (genvar i = 0; i < 6; i++) begin : g_bc6h
    assign bc6h_component[i] = fields.valid ? fields.endpoint.half16[i] : fields.endpoint.half16[6+i];

    txd_unquant_bc6h u_bc6h (
      .is_signed(fields.format == FMT_BC6H_SF16),
      .precision(fields.precision_copy[0]),
      .component(bc6h_component[i]),
      .value(bc6h_value[i])
    );
  end

  // BC7
  logic [23:0][7:0] bc7_value;

  always_comb begin
    for (int e = 0; e < 6; e++) begin
      for (int c = 0; c < 3; c++) begin
        bc7_value[4*e+c] = replicate(fields.endpoint.byte8[4*e+c], fields.precision_copy[1 + e / 2][3:0]);
      end
      if (fields.alpha_precision == 4'd0) begin
        bc7_value[4*e+3] = 8'hff;
      end else begin
        bc7_value[4*e+3] = replicate(fields.endpoint.byte8[4*e+3], fields.alpha_precision);
      end
    end
  end

  // ASTC COLOUR VALUES
  // Partition p takes its values after those of partitions 0 to p-1, two for every
  // class step of their endpoint modes. They are laid out eight per partition.
  logic [17:0][7:0]     colour_value;
  logic [15:0][15:0]    colour_pair;
  logic [1:0]           class_step [3];
  logic [1:0]           start1;
  logic [2:0]           start2;
  logic [3:0]           start3;
  logic [3:0][3:0][15:0] colour_aligned;

  for (genvar i = 0; i < 18; i++) begin : g_colour
    txd_unquant_colour u_colour (
      .range(fields.colour_range),
      .coded(fields.endpoint.byte8[i]),
      .value(colour_value[i])
    );
  end

  assign colour_pair = 256'(colour_value);

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      class_step[p] = fields.cem[p][3:2];
    end
    start1 = class_step[0];
    start2 = 3'(class_step[0]) + 3'(class_step[1]);
    start3 = 4'(class_step[0]) + 4'(class_step[1]) + 4'(class_step[2]);
    for (int j = 0; j < 4; j++) begin
      colour_aligned[0][j] = colour_pair[j];
      colour_aligned[1][j] = colour_pair[4'(start1) + 4'(1 + j)];
      colour_aligned[2][j] = colour_pair[4'(start2) + 4'(2 + j)];
      colour_aligned[3][j] = colour_pair[start3 + 4'(3 + j)];
    end
  end

  // D08 DATA
  // One register serves every family. BC6H keeps twelve 17-bit values, BC7 24 RGBA8
  // channels, ASTC its aligned colour values (or the void-extent colour as stored), and
  // the other families the endpoint fields as extracted.
  logic [255:0] data;

  always_comb begin
    data = 256'(fields.endpoint);
    case (family)
      FAM_BC6H: data = 256'(bc6h_value);   // region 0 only
      FAM_BC7: data = 256'(bc7_value);
      FAM_ASTC: begin
        if (!fields.void_extent) begin
          data = colour_aligned;
        end
      end
      default: begin
      end
    endcase
  end

  // LANE CONTROL
  lane_control_t control;
  logic          bc1_four;
  logic          alpha_eight;
  logic          red_eight;
  logic          green_eight;
  logic          colour_plane;

  assign bc1_four = fields.endpoint.half16[0] > fields.endpoint.half16[1];
  assign alpha_eight = fields.endpoint.byte8[4] > fields.endpoint.byte8[5];
  assign red_eight = format_signed ? (signed'(fields.endpoint.byte8[4]) > signed'(fields.endpoint.byte8[5])) : alpha_eight;
  assign green_eight = format_signed ? (signed'(fields.endpoint.byte8[6]) > signed'(fields.endpoint.byte8[7]))
                                     : (fields.endpoint.byte8[6] > fields.endpoint.byte8[7]);
  assign colour_plane = fields.select && (fields.mode == 4'd4);

  always_comb begin
    control = '0;
    control.astc = family == FAM_ASTC;
    control.partitioned = (family == FAM_BC6H) || (family == FAM_BC7) || (family == FAM_ASTC);
    control.plane_table = {TABLE_2, TABLE_2};
    control.channel_op = {4{CHANNEL_INTERPOLATE}};
    control.eac_signed = format_signed;
    control.etc_flip = fields.select;
    case (family)
      FAM_BC1: begin
        control.plane_table[0] = bc1_four ? TABLE_BC1_FOUR : TABLE_BC1_THREE;
      end
      FAM_BC2: begin
        control.plane_table[0] = TABLE_BC1_FOUR;
        control.channel_plane[3] = 1'b1;
        control.channel_op[3] = CHANNEL_DIRECT;
      end
      FAM_BC3: begin
        control.plane_table[0] = TABLE_BC1_FOUR;
        control.plane_table[1] = alpha_eight ? TABLE_BC4_EIGHT : TABLE_BC4_SIX;
        control.channel_plane[3] = 1'b1;
      end
      FAM_BC4: begin
        control.plane_table[0] = red_eight ? TABLE_BC4_EIGHT : TABLE_BC4_SIX;
      end
      FAM_BC5: begin
        control.plane_table[0] = red_eight ? TABLE_BC4_EIGHT : TABLE_BC4_SIX;
        control.plane_table[1] = green_eight ? TABLE_BC4_EIGHT : TABLE_BC4_SIX;
        control.channel_plane[1] = 1'b1;
      end
      FAM_BC6H: begin
        control.plane_table[0] = (fields.subsets == 2'd0) ? TABLE_4 : TABLE_3;
      end
      FAM_BC7: begin
        case (fields.mode)
          4'd0, 4'd1: control.plane_table[0] = TABLE_3;
          4'd6: control.plane_table[0] = TABLE_4;
          default: control.plane_table[0] = TABLE_2;
        endcase
        control.plane_table[1] = (fields.mode == 4'd4) ? TABLE_3 : TABLE_2;
        // Modes 4 and 5 index alpha from the second set unless the selector swaps them,
        // and the rotation swaps a colour channel with alpha.
        if (fields.mode == 4'd4 || fields.mode == 4'd5) begin
          control.channel_plane = {!colour_plane, {3{colour_plane}}};
          if (fields.rotation != 2'd0) begin
            control.channel_plane[fields.rotation - 2'd1] = !colour_plane;
            control.channel_plane[3] = colour_plane;
          end
        end
      end
      FAM_ETC2: begin
        if (fields.mode == ETC2_PLANAR) begin
          control.channel_op = {CHANNEL_PALETTE, {3{CHANNEL_PLANAR}}};
        end else begin
          control.channel_op = {4{CHANNEL_PALETTE}};
        end
        if (fields.mode == ETC2_INDIVIDUAL || fields.mode == ETC2_DIFFERENTIAL) begin
          control.channel_subblock = 4'b1111;
        end
        if (alpha_from_eac) begin
          control.channel_op[3] = CHANNEL_PALETTE;
          control.channel_subblock[3] = 1'b0;
          control.channel_plane[3] = 1'b1;
        end
      end
      FAM_EAC: begin
        control.channel_op = {4{CHANNEL_PALETTE}};
        control.channel_plane[1] = 1'b1;
        control.channel_eac[0] = 1'b1;
        control.channel_eac[1] = (fields.format == FMT_EAC_RG11_UNORM) || (fields.format == FMT_EAC_RG11_SNORM);
      end
      FAM_ASTC: begin
        if (fields.select) begin
          control.channel_plane[fields.rotation] = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // OUTPUT KIND
  output_kind_e kind;

  always_comb begin
    case (family)
      FAM_NONE: kind = OUTPUT_ZERO;
      FAM_BC6H: kind = (fields.format == FMT_BC6H_SF16) ? OUTPUT_HALF_SIGNED : OUTPUT_HALF_UNSIGNED;
      FAM_ASTC: kind = OUTPUT_TOP_BYTE;
      default: kind = OUTPUT_BYTE;
    endcase
  end

  // ASTC GEOMETRY
  // Grid position g = (scale * s + 32) >> 6 of footprint column or row s, with the step
  // scale of its axis, gives grid cell g >> 4 and fraction g & 15. Cycle 5 forms the
  // scales, cycle 6 the cells and fractions of every tile column and row, and cycle 7
  // the offsets of the quad rows into the weight field, so that the window stage needs
  // only additions from cycle 8 on.
  logic [3:0]  footprint_width;
  logic [3:0]  footprint_height;
  logic [11:0] column_scale;
  logic [11:0] row_scale;

  always_comb begin
    case (d02_config.format[3:0])
      4'd0: {footprint_width, footprint_height} = {4'd4, 4'd4};
      4'd1: {footprint_width, footprint_height} = {4'd5, 4'd4};
      4'd2: {footprint_width, footprint_height} = {4'd5, 4'd5};
      4'd3: {footprint_width, footprint_height} = {4'd6, 4'd5};
      4'd4: {footprint_width, footprint_height} = {4'd6, 4'd6};
      4'd5: {footprint_width, footprint_height} = {4'd8, 4'd5};
      4'd6: {footprint_width, footprint_height} = {4'd8, 4'd6};
      4'd7: {footprint_width, footprint_height} = {4'd8, 4'd8};
      4'd8: {footprint_width, footprint_height} = {4'd10, 4'd5};
      4'd9: {footprint_width, footprint_height} = {4'd10, 4'd6};
      4'd10: {footprint_width, footprint_height} = {4'd10, 4'd8};
      4'd11: {footprint_width, footprint_height} = {4'd10, 4'd10};
      4'd12: {footprint_width, footprint_height} = {4'd12, 4'd10};
      default: {footprint_width, footprint_height} = {4'd12, 4'd12};
    endcase
  end

  txd_unquant_grid u_column_scale (
    .size(footprint_width),
    .grid_size(d02_config.grid_width),
    .scale(column_scale)
  );

  txd_unquant_grid u_row_scale (
    .size(footprint_height),
    .grid_size(d02_config.grid_height),
    .scale(row_scale)
  );

  // The d05 and d06 registers follow the description every cycle. Its last cycle, 6,
  // leaves the block's values in the d06 registers for cycle 7.
  logic [11:0] d05_column_scale;
  logic [11:0] d05_row_scale;
  logic [3:0]  d05_tile;
  logic [3:0]  d05_grid_width;
  logic        d05_dual_plane;

  always_ff @(posedge clk) begin
    d05_column_scale <= column_scale;
    d05_row_scale <= row_scale;
    d05_tile <= d02_config.tile;
    d05_grid_width <= d02_config.grid_width;
    d05_dual_plane <= d02_config.dual_plane;
  end

  logic [7:0] column_position [4];
  logic [7:0] row_position [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      column_position[i] = 8'((16'(d05_column_scale) * 16'({d05_tile[1:0], 2'(i)}) + 16'd32) >> 6);
      row_position[i] = 8'((16'(d05_row_scale) * 16'({d05_tile[3:2], 2'(i)}) + 16'd32) >> 6);
    end
  end

  logic [3:0]     d06_column_cell [2];   // tile columns 0 and 2
  logic [3:0]     d06_row_cell [2];
  logic [3:0]     d06_grid_width;
  logic           d06_dual_plane;
  tile_grid_t     d06_grid;

  always_ff @(posedge clk) begin
    d06_grid_width <= d05_grid_width;
    d06_dual_plane <= d05_dual_plane;
    for (int i = 0; i < 4; i++) begin
      d06_grid.column_fraction[i] <= column_position[i][3:0];
      d06_grid.row_fraction[i] <= row_position[i][3:0];
    end
    for (int h = 0; h < 2; h++) begin
      d06_column_cell[h] <= column_position[2*h][7:4];
      d06_row_cell[h] <= row_position[2*h][7:4];
      d06_grid.column_step[h] <= column_position[2*h+1][7:4] != column_position[2*h][7:4];
      d06_grid.row_step[h] <= row_position[2*h+1][7:4] != row_position[2*h][7:4];
    end
  end

  // WINDOW INDICES
  // Window entry 3r+c of quad q reads grid weight (jt + r) * N + js + c, with jt and js
  // the cells of the quad's origin texel. The first quad's indices are formed here, and
  // later quads add a column move (js of quad column 1 minus js of column 0) or a row
  // move, so that the window stage starts from registers and needs no adder.
  logic [WINDOWS-1:0][8:0][5:0] first_index;
  logic [5:0]                   column_move;
  logic [5:0]                   row_move;
  logic [5:0]                   row_cells;
  logic [5:0]                   quad_row_move;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 3; c++) begin
          first_index[w][3*r+c] = (6'(d06_row_cell[0]) + 6'(r)) * 6'(d06_grid_width) + 6'(d06_column_cell[w]) + 6'(c);
        end
      end
    end
    column_move = 6'(d06_column_cell[1]) - 6'(d06_column_cell[0]);
    // Tile rows 0 and 2 are at most two grid cells apart, because the grid is never
    // larger than the footprint.
    row_cells = 6'(d06_row_cell[1] - d06_row_cell[0]);
    row_move = (row_cells == 6'd0) ? 6'd0 : (row_cells == 6'd1) ? 6'(d06_grid_width) : 6'({d06_grid_width, 1'b0});
    quad_row_move = (WINDOWS == 2) ? row_move : row_move - column_move;
  end

  logic            d07_clk;
  logic [5:0]      d07_column_move;
  logic [5:0]      d07_row_move;
  tile_grid_t      d07_grid;

  txd_clock_gate u_gate_d07 (
    .clk(clk),
    .enable(d06_valid),
    .test_enable(scan_en),
    .gated_clk(d07_clk)
  );

  // Eight lanes move each window two quads down, the others one quad along a row or
  // back to the start of the next row.
  always_ff @(posedge d07_clk) begin
    d07_column_move <= d06_dual_plane ? {column_move[4:0], 1'b0} : column_move;
    d07_row_move <= d06_dual_plane ? {quad_row_move[4:0], 1'b0} : quad_row_move;
    d07_grid <= d06_grid;
  end

  // D08 REGISTERS
  logic                d08_valid;
  logic                d08_clk;
  logic [255:0]        d08_data;
  grid_geometry_t      d08_geometry;
  family_t             d08_family;
  logic [5:0]          d08_format;
  logic                d08_signed;
  logic                d08_error;
  logic                d08_void_extent;
  logic [3:0]          d08_mode;
  logic                d08_opaque;
  logic [1:0]          d08_rotation;
  logic [3:0][3:0]     d08_cem;
  logic [SET_BITS-1:0] d08_slot;
  logic [ID_BITS-1:0]  d08_id;
  output_kind_e        d08_kind;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      d08_valid <= 1'b0;
    end else begin
      d08_valid <= fields.valid;
    end
  end

  txd_clock_gate u_gate_d08 (
    .clk(clk),
    .enable(fields.valid),
    .test_enable(scan_en),
    .gated_clk(d08_clk)
  );

  // bilinear corner factors of the sixteen tile texels
  grid_geometry_t geometry_next;

  always_comb begin
    geometry_next.grid = d07_grid;
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        geometry_next.corner_factor[4*y+x] = 5'((8'(d07_grid.column_fraction[x]) * 8'(d07_grid.row_fraction[y]) + 8'd8) >> 4);
      end
    end
  end

  always_ff @(posedge d08_clk) begin
    d08_data <= data;
    d08_geometry <= geometry_next;
    d08_family <= family;
    d08_format <= fields.format;
    d08_signed <= format_signed;
    d08_error <= fields.error;
    d08_void_extent <= fields.void_extent;
    d08_mode <= fields.mode;
    d08_opaque <= fields.opaque;
    d08_rotation <= fields.rotation;
    d08_cem <= fields.cem;
    d08_slot <= fields.slot;
    d08_id <= fields.id;
    d08_kind <= kind;
  end

  // Each lane reads its own copy of the control word, so that the format fan-out
  // stays inside the lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_replica
    (* keep *) lane_control_t d08_control_rep;

    always_ff @(posedge d08_clk) begin
      d08_control_rep <= control;
    end

    assign lane_control[lane] = d08_control_rep;
  end

  // WINDOW SEQUENCER
  // The window of step t is formed in cycle 8+t from the d07 bundle, and the lanes
  // take step t in cycle 9+t. Steps come every cycle, or every other cycle with 8 lanes
  // so that the fill can pass two quads to the banks one at a time.
  logic       window_run;
  logic [2:0] window_count;
  logic [2:0] window_cycle;
  logic       window_valid;
  logic [2:0] window_step;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      window_run <= 1'b0;
      window_count <= 3'd0;
    end else if (fields.valid) begin
      window_run <= RUN_CYCLES > 1;
      window_count <= 3'd1;
    end else if (window_run) begin
      window_run <= window_count != 3'(RUN_CYCLES - 1);
      window_count <= window_count + 3'd1;
    end
  end

  assign window_cycle = fields.valid ? 3'd0 : window_count;
  assign window_valid = (fields.valid || window_run) && (SPACING == 1 || !window_cycle[0]);
  assign window_step = (SPACING == 1) ? window_cycle : {1'b0, window_cycle[2:1]};

  logic       d08_step_valid;
  logic [2:0] d08_step;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      d08_step_valid <= 1'b0;
    end else begin
      d08_step_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      d08_step <= window_step;
    end
  end

  assign step_valid = d08_step_valid;
  assign step = d08_step;
  assign step_slot = d08_slot;
  assign step_id = d08_id;
  assign step_kind = d08_kind;
  assign texel_partition = partition.texel;
  assign texel_in_footprint = partition.in_footprint;
  assign geometry = d08_geometry;

  // ASTC WEIGHT WINDOWS
  // Window w serves quad LANES*t/4 + w. Weights are read in pairs through bits 5:1 of
  // the index, and bit 0 picks the half. Dual-plane indices are kept doubled, so that a
  // pair holds the two planes of one grid point.
  logic [31:0][9:0]             weight_pair;
  logic [1:0]                   window_quad [WINDOWS];
  logic                         window_advance;
  logic [5:0]                   window_move;
  logic [4:0]                   window_coded [WINDOWS][9][2];
  quad_window_t [WINDOWS-1:0]   window_next;

  assign weight_pair = fields.weight;
  assign window_advance = window_valid && (LANES != 2 || window_step[0]);
  assign window_move = (WINDOWS == 2 || window_quad[0][0]) ? d07_row_move : d07_column_move;

  // WINDOW INDEX COPIES
  // Copy b of the indices selects bits b and b+5 of each weight pair, so that each
  // copy drives 64 select inputs. One index drove all 320 through three buffers
  // (run D, d08).
  logic [WINDOWS-1:0][8:0][4:0] pair_low;
  logic [WINDOWS-1:0][8:0][4:0] pair_high;
  logic [WINDOWS-1:0][8:0][4:0] upper_half;

  for (genvar b = 0; b < 5; b++) begin : g_index
    (* keep *) logic [WINDOWS-1:0][8:0][5:0] d07_window_index_rep;

    always_ff @(posedge clk) begin
      for (int w = 0; w < WINDOWS; w++) begin
        for (int i = 0; i < 9; i++) begin
          if (d06_valid) begin
            d07_window_index_rep[w][i] <= d06_dual_plane ? {first_index[w][i][4:0], 1'b0} : first_index[w][i];
          end else if (window_advance) begin
            d07_window_index_rep[w][i] <= d07_window_index_rep[w][i] + window_move;
          end
        end
      end
    end

    for (genvar w = 0; w < WINDOWS; w++) begin : g_window
      for (genvar i = 0; i < 9; i++) begin : g_entry
        assign pair_low[w][i][b] = weight_pair[d07_window_index_rep[w][i][5:1]][b];
        assign pair_high[w][i][b] = weight_pair[d07_window_index_rep[w][i][5:1]][b + 5];
        assign upper_half[w][i][b] = d07_window_index_rep[w][i][0];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      window_quad[w] = 2'((int'(window_step) * LANES) / 4 + w);
      for (int i = 0; i < 9; i++) begin
        for (int b = 0; b < 5; b++) begin
          window_coded[w][i][0][b] = upper_half[w][i][b] ? pair_high[w][i][b] : pair_low[w][i][b];
        end
        window_coded[w][i][1] = pair_high[w][i];
      end
      // index planes of the quad's texels
      for (int k = 0; k < 4; k++) begin
        window_next[w].index[k][0] = fields.weight[{window_quad[w][1], k[1], window_quad[w][0], k[0]}][3:0];
        window_next[w].index[k][1] = fields.weight[{1'b1, window_quad[w][1], k[1], window_quad[w][0], k[0]}][3:0];
      end
    end
  end

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    for (genvar i = 0; i < 9; i++) begin : g_entry
      for (genvar plane = 0; plane < 2; plane++) begin : g_plane
        txd_unquant_weight u_weight (
          .range(fields.weight_range[3:0]),
          .coded(window_coded[w][i][plane]),
          .weight(window_next[w].weight[i][plane])
        );
      end
    end
  end

  logic window_clk;

  txd_clock_gate u_gate_window (
    .clk(clk),
    .enable(window_valid),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  quad_window_t [WINDOWS-1:0] d08_window;

  always_ff @(posedge window_clk) begin
    d08_window <= window_next;
  end

  assign window = d08_window;

  // D09 ASTC ENDPOINTS
  localparam logic [63:0] ASTC_ERROR = {16'hffff, 16'hffff, 16'h0000, 16'hffff};

  logic [3:0][31:0] cem_endpoint0;
  logic [3:0][31:0] cem_endpoint1;
  logic [3:0]       cem_hdr;
  logic [3:0][1:0][63:0] astc_pair;

  for (genvar p = 0; p < 4; p++) begin : g_cem
    txd_unquant_cem u_cem (
      .mode(d08_cem[p]),
      .values(d08_data[64*p +: 64]),
      .endpoint0(cem_endpoint0[p]),
      .endpoint1(cem_endpoint1[p]),
      .hdr(cem_hdr[p])
    );
  end

  // Endpoints widen to 16 bits by replication, or for the sRGB formats with 0x80 below,
  // alpha included.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        astc_pair[p][0][16*c +: 16] = widen(cem_endpoint0[p][8*c +: 8], d08_format[4]);
        astc_pair[p][1][16*c +: 16] = widen(cem_endpoint1[p][8*c +: 8], d08_format[4]);
      end
      if (d08_void_extent) begin
        astc_pair[p][0] = d08_data[63:0];
        astc_pair[p][1] = d08_data[63:0];
      end
      if (d08_error || (cem_hdr[p] && !d08_void_extent)) begin
        astc_pair[p][0] = ASTC_ERROR;
        astc_pair[p][1] = ASTC_ERROR;
      end
    end
  end

  // D09 ETC2 AND EAC PALETTES
  logic [7:0][31:0] etc2_palette;
  logic [2:0][23:0] etc2_planar;
  logic [1:0][7:0][10:0] eac_palette;

  txd_unquant_etc2 u_etc2 (
    .mode(d08_mode),
    .field(d08_data[87:0]),
    .opaque(d08_opaque),
    .palette(etc2_palette),
    .planar(etc2_planar)
  );

  for (genvar k = 0; k < 2; k++) begin : g_eac
    txd_unquant_eac u_eac (
      .base(d08_data[8*(12+4*k) +: 8]),
      .multiplier(d08_data[8*(13+4*k) +: 4]),
      .table_index(d08_data[8*(14+4*k) +: 4]),
      .eleven_bit(d08_family == FAM_EAC),
      .is_signed(d08_signed),
      .palette(eac_palette[k])
    );
  end

  // D09 BC1 TO BC5
  logic [2:0][7:0]       colour0;
  logic [2:0][7:0]       colour1;
  logic [3:0][VALUE_BITS-1:0] scalar_red;
  logic [3:0][VALUE_BITS-1:0] scalar_green;
  logic [3:0][VALUE_BITS-1:0] scalar_alpha;
  logic [VALUE_BITS-1:0] opaque_alpha;

  assign colour0 = expand_565(d08_data[15:0]);
  assign colour1 = expand_565(d08_data[31:16]);
  assign scalar_red = scalar_pair(d08_data[39:32], d08_data[47:40], d08_signed);
  assign scalar_green = scalar_pair(d08_data[55:48], d08_data[63:56], d08_signed);
  assign scalar_alpha = scalar_pair(d08_data[39:32], d08_data[47:40], 1'b0);
  assign opaque_alpha = d08_signed ? VALUE_BITS'(127) : VALUE_BITS'(255);

  // D09 ETC2 PLANAR DIFFERENCES
  // They are taken from the planar colours ahead of the palette select, which would
  // otherwise start two carry chains late.
  logic [2:0][VALUE_BITS-1:0] planar_horizontal;
  logic [2:0][VALUE_BITS-1:0] planar_vertical;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      planar_horizontal[c] = VALUE_BITS'(etc2_planar[1][8*c +: 8]) - VALUE_BITS'(etc2_planar[0][8*c +: 8]);
      planar_vertical[c] = VALUE_BITS'(etc2_planar[2][8*c +: 8]) - VALUE_BITS'(etc2_planar[0][8*c +: 8]);
    end
  end

  // D09 ENDPOINT SET
  endpoint_set_t set;

  always_comb begin
    set = '0;
    case (d08_family)
      FAM_BC1, FAM_BC2, FAM_BC3: begin
        for (int c = 0; c < 3; c++) begin
          set[0][c] = VALUE_BITS'(colour0[c]);
          set[1][c] = VALUE_BITS'(colour1[c]);
        end
        if (d08_family == FAM_BC3) begin
          for (int i = 0; i < 4; i++) begin
            set[i][3] = scalar_alpha[i];
          end
        end else begin
          set[0][3] = VALUE_BITS'(255);
          set[1][3] = VALUE_BITS'(255);
        end
      end
      FAM_BC4, FAM_BC5: begin
        for (int i = 0; i < 4; i++) begin
          set[i][0] = scalar_red[i];
          if (d08_family == FAM_BC5) begin
            set[i][1] = scalar_green[i];
          end
          set[i][3] = opaque_alpha;
        end
      end
      FAM_BC6H: begin
        if (!d08_error) begin
          for (int c = 0; c < 3; c++) begin
            set[0][c] = d08_data[VALUE_BITS*c +: VALUE_BITS];
            set[1][c] = d08_data[VALUE_BITS*(3+c) +: VALUE_BITS];
            set[2][c] = bc6h_value[c];
            set[3][c] = bc6h_value[3+c];
          end
        end
      end
      FAM_BC7: begin
        if (!d08_error) begin
          for (int e = 0; e < 6; e++) begin
            for (int c = 0; c < 4; c++) begin
              set[e][c] = VALUE_BITS'(d08_data[8*(4*e+c) +: 8]);
            end
            if (d08_rotation != 2'd0) begin
              set[e][d08_rotation - 2'd1] = VALUE_BITS'(d08_data[8*(4*e+3) +: 8]);
              set[e][3] = VALUE_BITS'(d08_data[8*(4*e+int'(d08_rotation)-1) +: 8]);
            end
          end
        end
      end
      FAM_ETC2: begin
        for (int i = 0; i < 8; i++) begin
          for (int c = 0; c < 4; c++) begin
            set[i][c] = VALUE_BITS'(etc2_palette[i][8*c +: 8]);
          end
        end
        if (d08_mode == ETC2_PLANAR) begin
          for (int c = 0; c < 3; c++) begin
            set[1][c] = planar_horizontal[c];
            set[2][c] = planar_vertical[c];
            set[3][c] = planar_horizontal[c] + (planar_horizontal[c] << 1);
            set[4][c] = planar_vertical[c] + (planar_vertical[c] << 1);
          end
          for (int i = 0; i < 8; i++) begin
            set[i][3] = VALUE_BITS'(255);
          end
        end
        if (d08_format == FMT_ETC2_RGBA8) begin
          for (int i = 0; i < 8; i++) begin
            set[i][3] = VALUE_BITS'(eac_palette[0][i]);
          end
        end
      end
      FAM_EAC: begin
        for (int i = 0; i < 8; i++) begin
          set[i][0] = widen_eac(eac_palette[0][i], d08_signed);
          if (d08_format == FMT_EAC_RG11_UNORM || d08_format == FMT_EAC_RG11_SNORM) begin
            set[i][1] = widen_eac(eac_palette[1][i], d08_signed);
          end
          set[i][3] = opaque_alpha;
        end
      end
      FAM_ASTC: begin
        for (int p = 0; p < 4; p++) begin
          for (int c = 0; c < 4; c++) begin
            set[2*p][c] = VALUE_BITS'(astc_pair[p][0][16*c +: 16]);
            set[2*p+1][c] = VALUE_BITS'(astc_pair[p][1][16*c +: 16]);
          end
        end
      end
      default: begin
      end
    endcase
  end

  // D09 REGISTERS
  logic d09_clk;

  txd_clock_gate u_gate_d09 (
    .clk(clk),
    .enable(d08_valid),
    .test_enable(scan_en),
    .gated_clk(d09_clk)
  );

  endpoint_set_t d09_endpoints;

  always_ff @(posedge d09_clk) begin
    d09_endpoints <= set;
  end

  assign endpoints = d09_endpoints;

  // BUNDLE TIMING
  // The partition bundle of a block loads one cycle after its field bundle.
  partition_follows_fields : assert property (
    @(posedge clk) disable iff (!rst_sync_n)
    partition.valid == d08_valid
  );

  // REPLICAS
  for (genvar b = 1; b < 5; b++) begin : g_index_check
    a_window_index_copy_equal : assert property (@(posedge clk) disable iff (!rst_sync_n)
      window_valid |-> g_index[b].d07_window_index_rep == g_index[0].d07_window_index_rep);
  end

  // Value of `precision` bits, widened to 8 bits by repeating its top bits
  function automatic logic [7:0] replicate(input logic [7:0] value, input logic [3:0] precision);
    logic [15:0] placed;
    placed = {value, 8'd0} << (4'd8 - precision);
    placed = placed | (placed >> precision);
    return placed[15:8];
  endfunction

  function automatic logic [2:0][7:0] expand_565(input logic [15:0] colour);
    logic [2:0][7:0] rgb;
    rgb[0] = {colour[15:11], colour[15:13]};
    rgb[1] = {colour[10:5], colour[10:9]};
    rgb[2] = {colour[4:0], colour[4:2]};
    return rgb;
  endfunction

  // BC4 endpoints and the constant pair of six-value blocks
  function automatic logic [3:0][VALUE_BITS-1:0] scalar_pair(
    input logic [7:0] code0,
    input logic [7:0] code1,
    input logic       is_signed
  );
    logic [3:0][VALUE_BITS-1:0] pair;
    if (is_signed) begin
      pair[0] = (code0 == 8'h80) ? -VALUE_BITS'(127) : VALUE_BITS'(signed'(code0));
      pair[1] = (code1 == 8'h80) ? -VALUE_BITS'(127) : VALUE_BITS'(signed'(code1));
      pair[2] = -VALUE_BITS'(127);
      pair[3] = VALUE_BITS'(127);
    end else begin
      pair[0] = VALUE_BITS'(code0);
      pair[1] = VALUE_BITS'(code1);
      pair[2] = VALUE_BITS'(0);
      pair[3] = VALUE_BITS'(255);
    end
    return pair;
  endfunction

  function automatic logic [VALUE_BITS-1:0] widen_eac(input logic [10:0] value, input logic is_signed);
    return is_signed ? VALUE_BITS'(signed'(value)) : VALUE_BITS'(value);
  endfunction

  function automatic logic [15:0] widen(input logic [7:0] value, input logic srgb);
    return srgb ? {value, 8'h80} : {value, value};
  endfunction

endmodule
