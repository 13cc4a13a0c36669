// Block accept, mode decode and microcode sequencer of the decode pipeline (d00 to d02).
module txd_seq
  import txd_pkg::*;
  import txd_decode_pkg::*;
#(
  parameter int LANES = 4
)
(
  input  logic                      clk,
  input  logic                      rst_sync_n,
  input  logic                      scan_en,

  // BLOCK RETURN
  input  logic                      blk_transfer,
  input  logic                      blk_accept,
  input  logic [5:0]                blk_slot,
  input  logic [3:0]                blk_tile,
  input  logic [2:0]                blk_id,
  input  logic [127:0]              l1_blk_data,
  input  logic [5:0]                l1_blk_format,

  // RING ACCESS
  input  logic                      ucode_access_valid,
  input  logic                      ucode_access_write,
  input  logic [6:0]                ucode_access_address,
  input  logic [63:0]               ucode_access_data,
  output logic                      ucode_access_done,
  output logic [63:0]               ucode_read_data,

  // MICROCODE SRAM
  output logic                      ucode_enable,
  output logic                      ucode_write,
  output logic [6:0]                ucode_address,
  output logic [63:0]               ucode_write_data,
  input  logic [63:0]               ucode_data,

  // TO THE EXTRACTOR
  output logic                      d00_valid,
  output logic [127:0]              d00_block,       // d00_data after the half select
  output logic                      d01_valid,
  output logic                      d02_word_valid,
  output logic [1:0]                d02_word_index,
  output logic                      d02_copy,
  output logic [1:0]                d02_view_rep0,
  output logic [1:0]                d02_view_rep1,
  output logic [1:0]                d02_view_rep2,
  output operation_t [OPERATIONS-1:0] d02_operation,
  output config_t                   d02_config
);

  // PROGRAMS
  localparam logic [4:0] PROGRAM_COPY = 5'd0;
  localparam logic [4:0] PROGRAM_COPY_SWAPPED = 5'd1;
  localparam logic [4:0] PROGRAM_ETC2_T = 5'd2;
  localparam logic [4:0] PROGRAM_ETC2_H = 5'd3;
  localparam logic [4:0] PROGRAM_ETC2_PLANAR = 5'd4;
  localparam logic [4:0] PROGRAM_BC6H = 5'd5;
  localparam logic [4:0] PROGRAM_BC7 = 5'd19;
  localparam logic [4:0] PROGRAM_ASTC_SINGLE = 5'd27;
  localparam logic [4:0] PROGRAM_ASTC_MULTI = 5'd28;

  // WIDTH CODE OF THE ASTC CONFIGURATION BITS
  localparam logic [4:0] WIDTH_CONFIG = 5'd31;

  // BC7 mode from the lowest set bit; 8 marks the reserved mode
  function automatic logic [3:0] bc7_mode(input logic [7:0] bits);
    logic [3:0] mode;
    mode = 4'd8;
    for (int index = 7; index >= 0; index--) begin
      if (bits[index]) begin
        mode = 4'(index);
      end
    end
    return mode;
  endfunction

  // BC6H mode field to the row of the mode table; 15 marks a reserved mode
  function automatic logic [3:0] bc6h_mode(input logic [4:0] bits);
    logic [3:0] mode;
    if (!bits[1]) begin
      mode = {3'b0, bits[0]};
    end else begin
      case (bits)
        5'h02: mode = 4'd2;
        5'h06: mode = 4'd3;
        5'h0a: mode = 4'd4;
        5'h0e: mode = 4'd5;
        5'h12: mode = 4'd6;
        5'h16: mode = 4'd7;
        5'h1a: mode = 4'd8;
        5'h1e: mode = 4'd9;
        5'h03: mode = 4'd10;
        5'h07: mode = 4'd11;
        5'h0b: mode = 4'd12;
        5'h0f: mode = 4'd13;
        default: mode = 4'd15;
      endcase
    end
    return mode;
  endfunction

  // ETC2 differential component overflows 0..31
  function automatic logic etc2_overflow(input logic [7:0] bits);
    logic signed [6:0] sum;
    sum = $signed({2'b0, bits[7:3]}) + $signed({{4{bits[2]}}, bits[2:0]});
    return (sum < 0) || (sum > 7'sd31);
  endfunction

  // Trit or quint bits of the weight sequence, from a table of the grid size
  // so that d01 does not wait for the weight count. The count wraps at 128
  // like the count register, which only matters for blocks in error. The
  // tables are built at elaboration and indexed by {width, height, dual
  // plane}, because a loop of compares became a 240-deep priority chain.
  function automatic logic [511:0][7:0] digit_table(input logic quint);
    logic [511:0][7:0] table_bits;
    int count;
    table_bits = '0;
    for (int columns = 2; columns <= 12; columns++) begin
      for (int rows = 2; rows <= 12; rows++) begin
        for (int planes = 1; planes <= 2; planes++) begin
          count = (columns * rows * planes) % 128;
          if (quint) begin
            table_bits[{4'(columns), 4'(rows), planes == 2}] = 8'((7 * count + 2) / 3);
          end else begin
            table_bits[{4'(columns), 4'(rows), planes == 2}] = 8'((8 * count + 4) / 5);
          end
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [511:0][7:0] TRIT_DIGIT_BITS = digit_table(1'b0);
  localparam logic [511:0][7:0] QUINT_DIGIT_BITS = digit_table(1'b1);

  function automatic logic [7:0] weight_digit_bits(input logic [3:0] width, input logic [3:0] height,
                                                   input logic dual_plane, input logic trit, input logic quint);
    logic [7:0] bits;
    bits = 8'd0;
    if (trit) begin
      bits = TRIT_DIGIT_BITS[{width, height, dual_plane}];
    end else if (quint) begin
      bits = QUINT_DIGIT_BITS[{width, height, dual_plane}];
    end
    return bits;
  endfunction

  // D00: ACCEPT AND PREDECODE
  logic                block_clk;
  family_t             accept_family;
  logic [3:0]          accept_grid_width;
  logic [3:0]          accept_grid_height;
  logic                accept_high_precision;
  logic                accept_mode_reserved;
  logic [2:0]          accept_range;
  logic [1:0]          accept_a;
  logic [1:0]          accept_b;

  logic [127:0]        d00_data;
  logic                d00_half;
  logic [5:0]          d00_format;
  family_t             d00_family;
  logic [5:0]          d00_slot;
  logic [3:0]          d00_tile;
  logic [2:0]          d00_id;
  logic [3:0]          d00_bc7_mode;
  logic [3:0]          d00_bc6h_mode;
  logic [3:0]          d00_grid_width;
  logic [3:0]          d00_grid_height;
  logic [2:0]          d00_range_code;
  logic                d00_high_precision;
  logic                d00_dual_plane;
  logic                d00_mode_reserved;
  logic                d00_void_extent;

  // The block registers load on every transfer at the L1 port, accepted or
  // not, because blk_accept comes through the miss entry lookup and is too late
  // for a clock gate's enable. Transfers come at most once every four cycles,
  // so an accepted block is held until the extractor has copied it.
  txd_clock_gate u_block_gate (
    .clk(clk),
    .enable(blk_transfer),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  assign accept_family = format_family(l1_blk_format);

  // ASTC block mode
  assign accept_a = l1_blk_data[6:5];
  assign accept_b = l1_blk_data[8:7];

  always_comb begin
    accept_grid_width = 4'd0;
    accept_grid_height = 4'd0;
    accept_mode_reserved = 1'b0;
    if (l1_blk_data[1:0] != 2'b00) begin
      accept_range = {l1_blk_data[1:0], l1_blk_data[4]};
      case (l1_blk_data[3:2])
        2'd0: begin
          accept_grid_width = {2'b0, accept_b} + 4'd4;
          accept_grid_height = {2'b0, accept_a} + 4'd2;
        end
        2'd1: begin
          accept_grid_width = {2'b0, accept_b} + 4'd8;
          accept_grid_height = {2'b0, accept_a} + 4'd2;
        end
        2'd2: begin
          accept_grid_width = {2'b0, accept_a} + 4'd2;
          accept_grid_height = {2'b0, accept_b} + 4'd8;
        end
        default: begin
          if (l1_blk_data[8]) begin
            accept_grid_width = {3'b0, accept_b[0]} + 4'd2;
            accept_grid_height = {2'b0, accept_a} + 4'd2;
          end else begin
            accept_grid_width = {2'b0, accept_a} + 4'd2;
            accept_grid_height = {3'b0, accept_b[0]} + 4'd6;
          end
        end
      endcase
    end else begin
      accept_range = {l1_blk_data[3:2], l1_blk_data[4]};
      accept_mode_reserved = l1_blk_data[3:2] == 2'b00;
      case (accept_b)
        2'd0: begin
          accept_grid_width = 4'd12;
          accept_grid_height = {2'b0, accept_a} + 4'd2;
        end
        2'd1: begin
          accept_grid_width = {2'b0, accept_a} + 4'd2;
          accept_grid_height = 4'd12;
        end
        2'd2: begin
          accept_grid_width = {2'b0, accept_a} + 4'd6;
          accept_grid_height = {2'b0, l1_blk_data[10:9]} + 4'd6;
        end
        default: begin
          accept_grid_width = accept_a[0] ? 4'd10 : 4'd6;
          accept_grid_height = accept_a[0] ? 4'd6 : 4'd10;
          accept_mode_reserved = accept_mode_reserved || accept_a[1];
        end
      endcase
    end
  end

  // The high-precision bit is part of the grid size in the 6+A by 6+B layout.
  // The weight range is added up from these two in d01, because the adder
  // behind the mode layout select left d00 no time at the L1 port.
  assign accept_high_precision = l1_blk_data[9] && !(l1_blk_data[1:0] == 2'b00 && accept_b == 2'd2);

  always_ff @(posedge block_clk) begin
    d00_data <= l1_blk_data;
    d00_half <= format_is_half(l1_blk_format);
    d00_format <= l1_blk_format;
    d00_family <= accept_family;
    d00_slot <= blk_slot;
    d00_tile <= blk_tile;
    d00_id <= blk_id;
    d00_bc7_mode <= bc7_mode(l1_blk_data[7:0]);
    d00_bc6h_mode <= bc6h_mode(l1_blk_data[4:0]);
    d00_grid_width <= accept_grid_width;
    d00_grid_height <= accept_grid_height;
    d00_range_code <= accept_range;
    d00_high_precision <= accept_high_precision;
    d00_dual_plane <= l1_blk_data[10] && !(l1_blk_data[1:0] == 2'b00 && accept_b == 2'd2);
    d00_mode_reserved <= accept_mode_reserved;
    d00_void_extent <= l1_blk_data[8:0] == 9'h1fc;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      d00_valid <= 1'b0;
    end else begin
      d00_valid <= blk_accept;
    end
  end

  // D01: HALF SELECT
  // The 8-byte formats take their half here and not at the L1 port, because
  // the tile bit comes late from the miss entry lookup of the request unit.
  logic [63:0]         half_data;

  assign half_data = d00_tile[0] ? d00_data[127:64] : d00_data[63:0];
  assign d00_block = d00_half ? {half_data, half_data} : d00_data;

  // D01: MODE DECODE
  logic [7:0]          footprint;
  logic [1:0]          partitions;
  logic [8:0]          grid_count;
  logic                void_coordinates_bad;
  logic                void_all_ones;
  logic                astc_error;
  logic [3:0]          extra_cem_bits;
  logic [3:0]          etc2_mode;
  logic [4:0]          program_number;
  logic [3:0]          mode;
  logic                mode_error;

  logic [4:0]          weight_range;
  logic [11:0]         weight_select;

  logic [4:0]          d01_program;
  config_t             d01_config;
  logic [6:0]          d01_weight_count;
  logic [3:0]          d01_weight_value_bits;
  logic [7:0]          d01_weight_digit_bits;
  logic [31:0]         d01_hash;

  assign footprint = astc_footprint(d00_format[3:0]);

  // ASTC weight range, and its one-hot select for the weight sequence decode of
  // d07. A reserved block mode can give a range above 11, whose select is zero.
  assign weight_range = {2'b0, d00_range_code} - 5'd2 + (d00_high_precision ? 5'd6 : 5'd0);

  always_comb begin
    for (int range = 0; range < 12; range++) begin
      weight_select[range] = weight_range == 5'(range);
    end
  end

  assign partitions = d00_data[12:11];
  assign grid_count = ({5'b0, d00_grid_width} * {5'b0, d00_grid_height}) << d00_dual_plane;

  // Void extent
  assign void_all_ones = (d00_data[63:12] == {52{1'b1}});
  assign void_coordinates_bad = !void_all_ones
                             && ((d00_data[24:12] >= d00_data[37:25]) || (d00_data[50:38] >= d00_data[63:51]));

  always_comb begin
    if (d00_void_extent) begin
      astc_error = (d00_data[11:10] != 2'b11) || d00_data[9] || void_coordinates_bad;
    end else begin
      astc_error = d00_mode_reserved
                || (grid_count > 9'd64)
                || (d00_grid_width > footprint[7:4])
                || (d00_grid_height > footprint[3:0])
                || (d00_dual_plane && (partitions == 2'd3));
    end
  end

  assign extra_cem_bits = ((partitions != 2'd0) && (d00_data[24:23] != 2'b00))
                        ? (4'd3 * {2'b0, partitions} - 4'd1) : 4'd0;

  // ETC2 colour word: bytes 8 to 15 after the half select
  always_comb begin
    if (d00_format != FMT_ETC2_RGB8A1 && !d00_block[89]) begin
      etc2_mode = ETC2_INDIVIDUAL;
    end else if (etc2_overflow(d00_block[71:64])) begin
      etc2_mode = ETC2_T;
    end else if (etc2_overflow(d00_block[79:72])) begin
      etc2_mode = ETC2_H;
    end else if (etc2_overflow(d00_block[87:80])) begin
      etc2_mode = ETC2_PLANAR;
    end else begin
      etc2_mode = ETC2_DIFFERENTIAL;
    end
  end

  // The program depends on the mode alone, so that the microcode address does
  // not wait for the error checks; a block in error runs any program.
  always_comb begin
    program_number = PROGRAM_COPY;
    mode = 4'd0;
    mode_error = 1'b0;
    case (d00_family)
      FAM_BC6H: begin
        mode = d00_bc6h_mode;
        mode_error = d00_bc6h_mode == 4'd15;
        program_number = PROGRAM_BC6H + {1'b0, d00_bc6h_mode};
      end
      FAM_BC7: begin
        mode = d00_bc7_mode;
        mode_error = d00_bc7_mode[3];
        program_number = PROGRAM_BC7 + {2'b0, d00_bc7_mode[2:0]};
      end
      FAM_ETC2: begin
        mode = etc2_mode;
        case (etc2_mode)
          ETC2_T: program_number = PROGRAM_ETC2_T;
          ETC2_H: program_number = PROGRAM_ETC2_H;
          ETC2_PLANAR: program_number = PROGRAM_ETC2_PLANAR;
          default: program_number = PROGRAM_COPY_SWAPPED;
        endcase
      end
      FAM_EAC: begin
        program_number = PROGRAM_COPY_SWAPPED;
      end
      FAM_ASTC: begin
        mode_error = astc_error;
        if (d00_void_extent) begin
          program_number = PROGRAM_COPY;
        end else if (partitions == 2'd0) begin
          program_number = PROGRAM_ASTC_SINGLE;
        end else begin
          program_number = PROGRAM_ASTC_MULTI;
        end
      end
      default: begin
        program_number = PROGRAM_COPY;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      d01_valid <= 1'b0;
    end else begin
      d01_valid <= d00_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d00_valid) begin
      d01_program <= program_number;
      d01_config.format <= d00_format;
      d01_config.family <= d00_family;
      d01_config.slot <= d00_slot;
      d01_config.tile <= d00_tile;
      d01_config.id <= d00_id;
      d01_config.unsupported <= d00_family == FAM_NONE;
      d01_config.error <= mode_error;
      d01_config.mode <= mode;
      d01_config.void_extent <= (d00_family == FAM_ASTC) && d00_void_extent;
      d01_config.subsets <= (d00_family == FAM_ASTC && !d00_void_extent) ? partitions : 2'd0;
      d01_config.dual_plane <= d00_dual_plane && !d00_void_extent;
      d01_config.weight_range <= weight_range;
      d01_config.weight_select <= weight_select;
      d01_config.grid_width <= d00_grid_width;
      d01_config.grid_height <= d00_grid_height;
      d01_config.weight_bits <= 7'd0;
      d01_config.weight_long <= 1'b0;
      d01_config.config_bits <= extra_cem_bits + {2'b0, d00_dual_plane, 1'b0};
      d01_config.small_block <= {4'b0, footprint[7:4]} * {4'b0, footprint[3:0]} < 8'd31;
      d01_config.partition_hash <= '0;
      d01_config.partition_seed <= d00_data[14:13];
      d01_config.table_shape <= 6'd0;
      d01_config.table_subsets <= 2'd0;
      d01_config.anchor_second <= 4'd0;
      d01_config.anchor_third <= 4'd0;
      d01_config.colour_bits <= 7'd0;
      d01_config.colour_select <= '0;
      d01_config.weight_select_copy <= '0;
      d01_weight_count <= grid_count[6:0];
      d01_weight_value_bits <= range_bits(weight_range);
      d01_weight_digit_bits <= weight_digit_bits(d00_grid_width, d00_grid_height, d00_dual_plane,
                                                 range_trit(weight_range), range_quint(weight_range));
      d01_hash <= partition_hash_first({partitions, d00_data[22:13]});
    end
  end

  // D02: WEIGHT LENGTH AND PARTITION HASH
  // The weight length limits and the colour data length that follows from the
  // weight length are formed here, where the stage has time to spare. A block
  // outside the limits is marked in error, which only d06 and later read for
  // ASTC.
  logic [9:0]          weight_length;
  logic                weight_limit_error;
  logic [6:0]          colour_bits;

  assign weight_length = {3'b0, d01_weight_count} * {6'b0, d01_weight_value_bits} + {2'b0, d01_weight_digit_bits};
  assign weight_limit_error = (d01_config.family == FAM_ASTC) && !d01_config.void_extent
                           && ((weight_length[9:7] != 3'd0) || (weight_length[6:0] < 7'd24)
                               || (weight_length[6:0] > 7'd96));
  assign colour_bits = astc_colour_bits(weight_length[6:0], d01_config.config_bits, d01_config.subsets);

  always_ff @(posedge clk) begin
    if (d01_valid) begin
      d02_config <= d01_config;
      d02_config.error <= d01_config.error || weight_limit_error;
      d02_config.weight_bits <= weight_length[6:0];
      d02_config.weight_long <= weight_length[9:7] != 3'd0;
      d02_config.partition_hash <= partition_hash_second(d01_hash);
      d02_config.colour_bits <= colour_bits;
    end
  end

  // MICROCODE READ
  // Words 0 to 3 of a program_number are read in cycles 1 to 4 of the block. The ring
  // port takes any cycle that no block needs.
  logic                d01_reading;
  logic [1:0]          d01_word;
  logic                decode_read;
  logic [1:0]          read_word;
  logic                access_start;
  logic                d01_read_valid;
  logic [1:0]          d01_read_word;

  assign decode_read = d00_valid || d01_reading;
  assign read_word = d00_valid ? 2'd0 : d01_word;
  assign access_start = ucode_access_valid && !decode_read && !ucode_access_done;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      d01_reading <= 1'b0;
      d01_word <= 2'd0;
      d01_read_valid <= 1'b0;
      d01_read_word <= 2'd0;
      ucode_access_done <= 1'b0;
    end else begin
      if (d00_valid) begin
        d01_reading <= 1'b1;
        d01_word <= 2'd1;
      end else if (d01_reading) begin
        d01_reading <= d01_word != 2'd3;
        d01_word <= d01_word + 2'd1;
      end
      d01_read_valid <= decode_read;
      d01_read_word <= read_word;
      ucode_access_done <= access_start;
    end
  end

  always_comb begin
    ucode_enable = decode_read || access_start;
    ucode_write = !decode_read && access_start && ucode_access_write;
    ucode_write_data = ucode_access_data;
    if (decode_read) begin
      ucode_address = {d00_valid ? program_number : d01_program, read_word};
    end else begin
      ucode_address = ucode_access_address;
    end
  end

  assign ucode_read_data = ucode_data;

  // D02: MICRO-WORD DECODE
  // The configuration source and length come from d02_config, which is loaded
  // at the end of cycle 2, so only words 1 to 3 may use width code 31.
  logic [6:0]          config_source;
  operation_t [OPERATIONS-1:0] operation;

  assign config_source = 7'(8'd128 - {1'b0, d02_config.weight_bits} - {4'b0, d02_config.config_bits});

  always_comb begin
    for (int group = 0; group < OPERATIONS; group++) begin
      operation[group].source = ucode_data[20 * group +: 7];
      operation[group].destination = ucode_data[20 * group + 7 +: 8];
      operation[group].width = ucode_data[20 * group + 15 +: 5];
      operation[group].source_copy = 7'd0;
      operation[group].destination_copy = 8'd0;
      if (operation[group].width == WIDTH_CONFIG) begin
        operation[group].source = config_source;
        operation[group].width = {1'b0, d02_config.config_bits};
      end
    end
  end

  // The copy fields of this register stay zero, and the copies below replace them.
  /* verilator lint_off UNUSEDSIGNAL */
  operation_t [OPERATIONS-1:0] d02_word;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (d01_read_valid) begin
      d02_word <= operation;
      d02_copy <= ucode_data[62];
      d02_word_index <= d01_read_word;
    end
  end

  // SHIFT SELECT REPLICAS
  // Each group's source and destination selects are kept twice, one copy for
  // each half of the extractor's shifters. One copy drove 128 source and 192
  // destination multiplexers through a buffer tree (run D, d03).
  for (genvar group = 0; group < OPERATIONS; group++) begin : g_shift_copy
    (* keep *) logic [6:0] d02_source_rep;
    (* keep *) logic [7:0] d02_destination_rep;
    operation_t            merged;

    always_ff @(posedge clk) begin
      if (d01_read_valid) begin
        d02_source_rep <= operation[group].source;
        d02_destination_rep <= operation[group].destination;
      end
    end

    always_comb begin
      merged = d02_word[group];
      merged.source_copy = d02_source_rep;
      merged.destination_copy = d02_destination_rep;
    end

    assign d02_operation[group] = merged;

    a_shift_copy_equal : assert property (@(posedge clk) disable iff (!rst_sync_n)
      d02_word_valid |-> d02_source_rep == d02_word[group].source
                      && d02_destination_rep == d02_word[group].destination);
  end

  // VIEW SELECT REPLICAS
  // One copy per third of the view multiplexers. The attribute on each process
  // keeps synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (d01_read_valid) begin
      d02_view_rep0 <= ucode_data[61:60];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (d01_read_valid) begin
      d02_view_rep1 <= ucode_data[61:60];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (d01_read_valid) begin
      d02_view_rep2 <= ucode_data[61:60];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      d02_word_valid <= 1'b0;
    end else begin
      d02_word_valid <= d01_read_valid;
    end
  end

  // ASSERTIONS
  localparam int BLOCK_SPACING = tile_cycles(LANES);

  // A core reset clears the pipeline, so a block accepted before it does not count: the
  // check passes when the core reset was active at an edge between the two acceptances.
  // The terms cover the 16 cycles of a one-lane tile; those at k and beyond are false.
  // verilator lint_off TICKCOUNT
  for (genvar k = 1; k < BLOCK_SPACING; k++) begin : g_accept_spacing
    accept_spacing: assert property (@(posedge clk) disable iff (!rst_sync_n)
      blk_accept && $past(blk_accept, k)
      |-> (k > 1 && !$past(rst_sync_n, 1)) || (k > 2 && !$past(rst_sync_n, 2))
          || (k > 3 && !$past(rst_sync_n, 3)) || (k > 4 && !$past(rst_sync_n, 4))
          || (k > 5 && !$past(rst_sync_n, 5)) || (k > 6 && !$past(rst_sync_n, 6))
          || (k > 7 && !$past(rst_sync_n, 7)) || (k > 8 && !$past(rst_sync_n, 8))
          || (k > 9 && !$past(rst_sync_n, 9)) || (k > 10 && !$past(rst_sync_n, 10))
          || (k > 11 && !$past(rst_sync_n, 11)) || (k > 12 && !$past(rst_sync_n, 12))
          || (k > 13 && !$past(rst_sync_n, 13)) || (k > 14 && !$past(rst_sync_n, 14)))
      else $error("block accepted within %0d cycles of the last one", BLOCK_SPACING);
  end
  // verilator lint_on TICKCOUNT

endmodule
