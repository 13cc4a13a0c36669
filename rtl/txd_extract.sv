// Programmable bit-field extractor (d03 to d06) and the ASTC colour configuration.
module txd_extract
  import txd_pkg::*;
  import txd_decode_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_sync_n,
  input  logic                        scan_en,

  // FROM THE SEQUENCER
  input  logic [127:0]                d00_block,
  input  logic                        d01_valid,
  input  logic                        d02_word_valid,
  input  logic [1:0]                  d02_word_index,
  input  logic                        d02_copy,
  input  logic [1:0]                  d02_view_rep0,
  input  logic [1:0]                  d02_view_rep1,
  input  logic [1:0]                  d02_view_rep2,
  input  operation_t [OPERATIONS-1:0] d02_operation,
  input  config_t                     d02_config,

  // TO THE PARTITION UNIT
  output logic [RAW_BITS-1:0]         d03_raw,
  output logic                        d06_valid,
  output config_t                     d06_config,
  output logic [3:0][3:0]             d06_cem,
  output logic [4:0]                  d06_colour_count,
  output logic [4:0]                  d06_colour_range,
  output logic [6:0]                  d06_colour_length,
  output logic [1:0]                  d06_component
);

  // FIELD REGISTER LAYOUT
  localparam int ASTC_CONFIG = 216;
  localparam int ASTC_MODE_FIELDS = 226;
  localparam int BC6H_SHAPE = 77;
  localparam int BC7_PARTITION = 240;

  // BLOCK COPY
  logic         block_clk;
  logic [127:0] d02_block;

  txd_clock_gate u_block_gate (
    .clk(clk),
    .enable(d01_valid),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    d02_block <= d00_block;
  end

  // VIEW
  // Every operation of a word reads the same view. Each copy of the view
  // select drives a third of the view multiplexers.
  logic [127:0] view_reversed;
  logic [127:0] view_swapped;
  logic [127:0] view;

  always_comb begin
    for (int index = 0; index < 128; index++) begin
      logic [1:0] select;
      view_reversed[index] = d02_block[127 - index];
      view_swapped[index] = d02_block[64 * (index / 64) + 8 * (7 - (index % 64) / 8) + index % 8];
      select = (index < 43) ? d02_view_rep0 : (index < 86) ? d02_view_rep1 : d02_view_rep2;
      case (select)
        VIEW_REVERSED: view[index] = view_reversed[index];
        VIEW_SWAPPED: view[index] = view_swapped[index];
        default: view[index] = d02_block[index];
      endcase
    end
  end

  // EXTRACTOR GROUPS
  // The source shift takes its largest step first and the destination shift
  // its smallest, so that each step is only as wide as the field can reach.
  // The bits that a step can still reach are split in two halves, the lower
  // one switched by the select and the upper one by its copy.
  logic [31:0]         field [OPERATIONS];
  logic [RAW_BITS-1:0] placed [OPERATIONS];

  always_comb begin
    for (int group = 0; group < OPERATIONS; group++) begin
      logic [127:0]        source_step;
      logic [127:0]        source_shifted;
      logic [RAW_BITS-1:0] destination_step;
      logic [RAW_BITS-1:0] destination_shifted;
      logic [31:0]         mask;
      logic [127:0]        source_lower;
      logic [127:0]        source_select;
      logic [RAW_BITS-1:0] destination_lower;
      logic [RAW_BITS-1:0] destination_select;

      source_step = view;
      for (int step = 6; step >= 0; step--) begin
        source_shifted = source_step >> (1 << step);
        source_lower = (128'(1) << ((32 + (1 << step)) / 2)) - 128'(1);
        source_select = (source_lower & {128{d02_operation[group].source[step]}})
                      | (~source_lower & {128{d02_operation[group].source_copy[step]}});
        source_step = (source_shifted & source_select) | (source_step & ~source_select);
      end
      mask = ~(32'hffff_ffff << d02_operation[group].width);
      field[group] = source_step[31:0] & mask;

      destination_step = {224'b0, field[group]};
      for (int step = 0; step < 8; step++) begin
        destination_shifted = destination_step << (1 << step);
        destination_lower = (RAW_BITS'(1) << ((32 + (2 << step)) / 2)) - RAW_BITS'(1);
        destination_select = (destination_lower & {RAW_BITS{d02_operation[group].destination[step]}})
                           | (~destination_lower & {RAW_BITS{d02_operation[group].destination_copy[step]}});
        destination_step = (destination_shifted & destination_select) | (destination_step & ~destination_select);
      end
      placed[group] = destination_step;
    end
  end

  // FIELD REGISTER
  logic                raw_clk;
  logic [RAW_BITS-1:0] raw_next;

  txd_clock_gate u_raw_gate (
    .clk(clk),
    .enable(d02_word_valid),
    .test_enable(scan_en),
    .gated_clk(raw_clk)
  );

  always_comb begin
    raw_next = (d02_word_index == 2'd0) ? '0 : d03_raw;
    if (d02_copy) begin
      raw_next[127:0] = raw_next[127:0] | view;
    end
    for (int group = 0; group < OPERATIONS; group++) begin
      raw_next = raw_next | placed[group];
    end
  end

  always_ff @(posedge raw_clk) begin
    d03_raw <= raw_next;
  end

  // ASTC ENDPOINT MODES
  // The mode fields and the bits below the weights are written by word 1, so
  // both are in the field register from cycle 5 on.
  logic [9:0]       config_field;
  logic [7:0]       extra_bits;
  logic [5:0]       shared_field;
  logic [13:0]      encoded;
  logic [1:0]       base_class;
  logic [3:0][3:0]  cem;
  logic [5:0]       colour_count;

  logic [3:0][3:0]  d05_cem;
  logic [5:0]       d05_colour_count;
  logic [1:0]       d05_component;

  assign config_field = d03_raw[ASTC_CONFIG +: 10];
  assign extra_bits = d02_config.dual_plane ? config_field[9:2] : config_field[7:0];
  assign shared_field = d03_raw[ASTC_MODE_FIELDS + 10 +: 6];
  assign encoded = {extra_bits, shared_field};
  assign base_class = shared_field[1:0] - 2'd1;

  always_comb begin
    cem = '0;
    colour_count = 6'd0;
    for (int partition = 0; partition < 4; partition++) begin
      if (d02_config.subsets == 2'd0) begin
        cem[partition] = d03_raw[ASTC_MODE_FIELDS +: 4];
      end else if (shared_field[1:0] == 2'b00) begin
        cem[partition] = shared_field[5:2];
      end else begin
        cem[partition][3:2] = base_class + {1'b0, encoded[2 + partition]};
        cem[partition][1:0] = encoded[3 + int'(d02_config.subsets) + 2 * partition +: 2];
      end
      if (partition <= int'(d02_config.subsets)) begin
        colour_count = colour_count + {3'b0, cem[partition][3:2], 1'b0} + 6'd2;
      end else begin
        cem[partition] = 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d02_word_valid && d02_word_index == 2'd2) begin
      d05_cem <= cem;
      d05_colour_count <= colour_count;
      d05_component <= config_field[1:0];
    end
  end

  // ASTC COLOUR RANGE
  // The largest range whose sequence fits in the colour data. The lengths are
  // constants for each pair count, and they grow with the range, so the range
  // is the last one that fits. The colour data length comes with the block
  // description from d02.
  logic [3:0]                       colour_pairs;
  logic [RANGES-1:RANGE_6][6:0]     colour_lengths;
  logic [RANGES:RANGE_6]            colour_fits;
  logic [4:0]                       colour_range;
  logic [6:0]                       colour_length;
  logic                             colour_error;

  assign colour_pairs = d05_colour_count[4:1];

  always_comb begin
    for (int range = int'(RANGE_6); range < RANGES; range++) begin
      colour_lengths[range] = 7'd127;
      for (int pairs = 1; pairs <= 9; pairs++) begin
        if (colour_pairs == 4'(pairs) && ise_length(7'(2 * pairs), 5'(range)) < 10'd127) begin
          colour_lengths[range] = 7'(ise_length(7'(2 * pairs), 5'(range)));
        end
      end
      colour_fits[range] = colour_lengths[range] <= d02_config.colour_bits;
    end
    colour_fits[RANGES] = 1'b0;

    colour_range = RANGE_6;
    colour_length = colour_lengths[RANGE_6];
    for (int range = int'(RANGE_6) + 1; range < RANGES; range++) begin
      if (colour_fits[range] && !colour_fits[range + 1]) begin
        colour_range = 5'(range);
        colour_length = colour_lengths[range];
      end
    end
    colour_error = (d02_config.family == FAM_ASTC) && !d02_config.void_extent
                && ((d05_colour_count > 6'd18) || !colour_fits[RANGE_6]);
  end

  // The colour sequence decode of d07 reads the range as a one-hot select, taken
  // straight from the fit vector. Range 6 is also the default when nothing fits.
  logic [RANGES-1:RANGE_6] colour_select;

  always_comb begin
    colour_select[RANGE_6] = !colour_fits[RANGE_6 + 1];
    for (int range = int'(RANGE_6) + 1; range < RANGES; range++) begin
      colour_select[range] = colour_fits[range] && !colour_fits[range + 1];
    end
  end

  // BC6H AND BC7 ANCHORS
  // Every shape field is written by word 0, so the shape and its anchor texels
  // are registered here, which keeps the table off the d07 path through the
  // index planes. The partition unit reads the texel map from its own copy of
  // the table.
  logic [5:0]       table_shape;
  logic [1:0]       table_subsets;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0][1:0] table_map;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       anchor_second;
  logic [3:0]       anchor_third;

  always_comb begin
    table_shape = 6'd0;
    table_subsets = 2'd0;
    if (d02_config.family == FAM_BC6H && !d02_config.error && d02_config.mode < 4'd10) begin
      table_shape = {1'b0, d03_raw[BC6H_SHAPE +: 5]};
      table_subsets = 2'd1;
    end else if (d02_config.family == FAM_BC7 && !d02_config.error) begin
      table_shape = d03_raw[BC7_PARTITION +: 6];
      case (d02_config.mode[2:0])
        3'd0, 3'd2: table_subsets = 2'd2;
        3'd1, 3'd3, 3'd7: table_subsets = 2'd1;
        default: table_subsets = 2'd0;
      endcase
    end
  end

  txd_part_table u_table (
    .shape(table_shape),
    .subsets(table_subsets),
    .map(table_map),
    .anchor_second(anchor_second),
    .anchor_third(anchor_third)
  );

  // D06 REGISTERS
  // The select copies of the description stay zero, and the copies below replace them.
  /* verilator lint_off UNUSEDSIGNAL */
  config_t d06_description;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (d02_word_valid && d02_word_index == 2'd3) begin
      d06_description <= d02_config;
      d06_description.error <= d02_config.error || colour_error;
      // The last carry chain of the partition hash is added on the way to d06,
      // so that no stage holds more than one of its two-chain halves.
      d06_description.partition_hash <= partition_hash_third(d02_config.partition_hash);
      d06_description.table_shape <= table_shape;
      d06_description.table_subsets <= table_subsets;
      d06_description.anchor_second <= anchor_second;
      d06_description.anchor_third <= anchor_third;
      d06_description.colour_select <= colour_select;
      d06_cem <= d05_cem;
      d06_colour_count <= d05_colour_count[4:0];
      d06_colour_range <= colour_range;
      d06_colour_length <= colour_length;
      d06_component <= d05_component;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      d06_valid <= 1'b0;
    end else begin
      d06_valid <= d02_word_valid && d02_word_index == 2'd3;
    end
  end

  // WEIGHT RANGE COPIES
  // Each group of 16 weight values in the partition unit reads its own copy of
  // the range select. One range register drove the selects of all 64 through a
  // 93-load net (run D, d07).
  logic [WEIGHT_GROUPS-1:0][11:0] weight_select_copies;

  for (genvar group = 0; group < WEIGHT_GROUPS; group++) begin : g_weight_select
    localparam int WIDTH = WEIGHT_GROUP_RANGES[group];

    (* keep *) logic [WIDTH-1:0] d06_weight_select_rep;

    always_ff @(posedge clk) begin
      if (d02_word_valid && d02_word_index == 2'd3) begin
        d06_weight_select_rep <= d02_config.weight_select[WIDTH-1:0];
      end
    end

    assign weight_select_copies[group] = 12'(d06_weight_select_rep);
  end

  always_comb begin
    d06_config = d06_description;
    d06_config.weight_select_copy = weight_select_copies;
  end

  // ASSERTIONS
  // Each select must be the one-hot form of the range that the field bundle
  // carries, and a weight range above 11 has no select. A copy is compared on
  // the ranges that its group decodes.
  logic [11:0]             weight_select_expected;
  logic [RANGES-1:RANGE_6] colour_select_expected;

  assign weight_select_expected = (d06_description.weight_range < 5'd12)
                                ? 12'(1) << d06_description.weight_range : 12'd0;
  assign colour_select_expected = (RANGES - int'(RANGE_6))'(1) << (d06_colour_range - RANGE_6);

  a_colour_select : assert property (@(posedge clk) disable iff (!rst_sync_n)
    d06_valid |-> d06_description.colour_select == colour_select_expected);

  for (genvar group = 0; group < WEIGHT_GROUPS; group++) begin : g_weight_select_check
    localparam int WIDTH = WEIGHT_GROUP_RANGES[group];

    a_weight_select_copy : assert property (@(posedge clk) disable iff (!rst_sync_n)
      d06_valid |-> g_weight_select[group].d06_weight_select_rep == weight_select_expected[WIDTH-1:0]);
  end

endmodule
