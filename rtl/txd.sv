// Texture block decoder: L1 block port, filter quad port, ring node and texel cache.
module txd
  import txd_pkg::*;
  import txd_decode_pkg::*;
  import txd_lane_pkg::*;
#(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // L1 MISS REQUEST
  output logic         l1_miss_valid,
  input  logic         l1_miss_ready,
  output logic [23:0]  l1_miss_block,
  output logic [5:0]   l1_miss_format,
  output logic [2:0]   l1_miss_id,

  // L1 BLOCK RETURN
  input  logic         l1_blk_valid,
  output logic         l1_blk_ready,
  input  logic [127:0] l1_blk_data,
  input  logic [5:0]   l1_blk_format,
  input  logic [2:0]   l1_blk_id,

  // FILTER QUAD REQUEST
  input  logic         flt_req_valid,
  output logic         flt_req_ready,
  input  logic [23:0]  flt_req_block,
  input  logic [3:0]   flt_req_tile,
  input  logic [3:0]   flt_req_quad,
  input  logic [5:0]   flt_req_format,

  // FILTER TEXELS
  output logic         flt_rsp_valid,
  input  logic         flt_rsp_ready,
  output logic [255:0] flt_rsp_data,

  // RING
  input  logic         ring_in_valid,
  input  logic         ring_in_head,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_head,
  output logic [31:0]  ring_out_data,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  // Chains are stitched after placement, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Eight lanes read two ASTC weight windows a cycle.
  localparam int WINDOWS = (LANES == 8) ? 2 : 1;

  // RESETS
  logic rst_sync_n;        // core domain
  logic ring_rst_sync_n;   // ring domain
  logic ring_rst_core_n;   // ring reset in the core domain, for the microcode crossing

  txd_reset_sync u_reset_core (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_sync_n)
  );

  txd_reset_sync u_reset_ring (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(ring_rst_sync_n)
  );

  txd_reset_sync u_reset_ring_core (
    .clk(clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(ring_rst_core_n)
  );

  // REQUEST TO SEQUENCER
  logic                         blk_transfer;
  logic                         blk_accept;
  logic [SET_BITS-1:0]          blk_slot;
  logic [TILE_BITS-1:0]         blk_tile;
  logic [ID_BITS-1:0]           blk_id;

  // RING TO CORE
  logic                         decode_enable;
  logic                         invalidate_request;
  logic                         invalidate_pending;
  logic                         idle;
  logic                         ucode_access_valid;
  logic                         ucode_access_write;
  logic [UCODE_ADDR_BITS-1:0]   ucode_access_address;
  logic [UCODE_BITS-1:0]        ucode_access_data;
  logic                         ucode_access_done;
  logic [UCODE_BITS-1:0]        ucode_read_data;

  // MICROCODE SRAM PINS
  logic                         ucode_enable;
  logic                         ucode_write;
  logic [UCODE_ADDR_BITS-1:0]   ucode_address;
  logic [UCODE_BITS-1:0]        ucode_write_data;
  logic [UCODE_BITS-1:0]        ucode_data;

  // TAG SRAM PINS
  logic                         tags_enable;
  logic                         tags_write;
  logic [SET_BITS-1:0]          tags_address;
  logic [TAG_BITS-1:0]          tags_write_data;
  logic [TAG_BITS-1:0]          tags_read_data;

  // SEQUENCER TO EXTRACTOR
  logic [BLOCK_BITS-1:0]        d00_block;
  logic                         d01_valid;
  logic                         d02_word_valid;
  logic [1:0]                   d02_word_index;
  logic                         d02_copy;
  logic [1:0]                   d02_view_rep0;
  logic [1:0]                   d02_view_rep1;
  logic [1:0]                   d02_view_rep2;
  operation_t [OPERATIONS-1:0]  d02_operation;
  config_t                      d02_config;

  // EXTRACTOR TO PARTITION
  logic [RAW_BITS-1:0]          d03_raw;
  logic                         d06_valid;
  config_t                      d06_config;
  logic [3:0][3:0]              d06_cem;
  logic [4:0]                   d06_colour_count;
  logic [4:0]                   d06_colour_range;
  logic [6:0]                   d06_colour_length;
  logic [1:0]                   d06_component;

  // PARTITION TO UNQUANTIZER
  fields_t                      d07_fields;
  partition_t                   d08_partition;

  // UNQUANTIZER TO LANES AND FILL
  logic                         step_valid;
  logic [2:0]                   step;
  logic [SET_BITS-1:0]          step_slot;
  logic [ID_BITS-1:0]           step_id;
  output_kind_e                 step_kind;
  lane_control_t [LANES-1:0]    lane_control;
  logic [31:0]                  texel_partition;
  logic [15:0]                  texel_in_footprint;
  grid_geometry_t               geometry;
  quad_window_t [WINDOWS-1:0]   window;
  endpoint_set_t                endpoints;

  // LANES TO FILL
  logic [LANES-1:0][CHANNELS-1:0][VALUE_BITS-1:0] lane_value;
  logic [LANES-1:0]                               lane_zero;

  // FILL WRITE
  logic                         fill_valid;
  logic [SET_BITS-1:0]          fill_slot;
  logic [1:0]                   fill_quad;
  logic [QUAD_DATA_BITS-1:0]    fill_data;
  logic                         fill_last;
  logic [ID_BITS-1:0]           fill_id;

  // BANK READ
  logic                         bank_read_valid;
  logic [4*BANK_ADDR_BITS-1:0]  bank_read_address;
  logic [QUAD_BITS-1:0]         bank_read_origin;
  logic                         bank_read_grant;
  logic [QUAD_DATA_BITS-1:0]    bank_read_data;

  // BANK SRAM PINS
  logic [3:0]                   bank_enable;
  logic [3:0]                   bank_write;
  logic [4*BANK_ADDR_BITS-1:0]  bank_address;
  logic [QUAD_DATA_BITS-1:0]    bank_write_data;
  logic [QUAD_DATA_BITS-1:0]    bank_read_word;

  // REQUEST AND TAGS
  txd_req #(
    .LANES(LANES)
  ) u_req (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .flt_req_valid(flt_req_valid),
    .flt_req_ready(flt_req_ready),
    .flt_req_block(flt_req_block),
    .flt_req_tile(flt_req_tile),
    .flt_req_quad(flt_req_quad),
    .flt_req_format(flt_req_format),
    .flt_rsp_valid(flt_rsp_valid),
    .flt_rsp_ready(flt_rsp_ready),
    .flt_rsp_data(flt_rsp_data),
    .l1_miss_valid(l1_miss_valid),
    .l1_miss_ready(l1_miss_ready),
    .l1_miss_block(l1_miss_block),
    .l1_miss_format(l1_miss_format),
    .l1_miss_id(l1_miss_id),
    .l1_blk_valid(l1_blk_valid),
    .l1_blk_ready(l1_blk_ready),
    .l1_blk_id(l1_blk_id),
    .blk_transfer(blk_transfer),
    .blk_accept(blk_accept),
    .blk_slot(blk_slot),
    .blk_tile(blk_tile),
    .blk_id(blk_id),
    .tags_enable(tags_enable),
    .tags_write(tags_write),
    .tags_address(tags_address),
    .tags_write_data(tags_write_data),
    .tags_read_data(tags_read_data),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_quad(fill_quad),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .fill_id(fill_id),
    .bank_read_valid(bank_read_valid),
    .bank_read_address(bank_read_address),
    .bank_read_origin(bank_read_origin),
    .bank_read_grant(bank_read_grant),
    .bank_read_data(bank_read_data),
    .decode_enable(decode_enable),
    .invalidate_request(invalidate_request),
    .invalidate_pending(invalidate_pending),
    .idle(idle)
  );

  txd_sram_tags u_tags (
    .clk(clk),
    .enable(tags_enable),
    .write(tags_write),
    .address(tags_address),
    .write_data(tags_write_data),
    .read_data(tags_read_data)
  );

  // DECODE FRONT END
  txd_seq #(
    .LANES(LANES)
  ) u_seq (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .blk_transfer(blk_transfer),
    .blk_accept(blk_accept),
    .blk_slot(blk_slot),
    .blk_tile(blk_tile),
    .blk_id(blk_id),
    .l1_blk_data(l1_blk_data),
    .l1_blk_format(l1_blk_format),
    .ucode_access_valid(ucode_access_valid),
    .ucode_access_write(ucode_access_write),
    .ucode_access_address(ucode_access_address),
    .ucode_access_data(ucode_access_data),
    .ucode_access_done(ucode_access_done),
    .ucode_read_data(ucode_read_data),
    .ucode_enable(ucode_enable),
    .ucode_write(ucode_write),
    .ucode_address(ucode_address),
    .ucode_write_data(ucode_write_data),
    .ucode_data(ucode_data),
    // The extractor starts from d01_valid.
    /* verilator lint_off PINCONNECTEMPTY */
    .d00_valid(),
    /* verilator lint_on PINCONNECTEMPTY */
    .d00_block(d00_block),
    .d01_valid(d01_valid),
    .d02_word_valid(d02_word_valid),
    .d02_word_index(d02_word_index),
    .d02_copy(d02_copy),
    .d02_view_rep0(d02_view_rep0),
    .d02_view_rep1(d02_view_rep1),
    .d02_view_rep2(d02_view_rep2),
    .d02_operation(d02_operation),
    .d02_config(d02_config)
  );

  txd_sram_ucode u_ucode (
    .clk(clk),
    .enable(ucode_enable),
    .write(ucode_write),
    .address(ucode_address),
    .write_data(ucode_write_data),
    .read_data(ucode_data)
  );

  txd_extract u_extract (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .d00_block(d00_block),
    .d01_valid(d01_valid),
    .d02_word_valid(d02_word_valid),
    .d02_word_index(d02_word_index),
    .d02_copy(d02_copy),
    .d02_view_rep0(d02_view_rep0),
    .d02_view_rep1(d02_view_rep1),
    .d02_view_rep2(d02_view_rep2),
    .d02_operation(d02_operation),
    .d02_config(d02_config),
    .d03_raw(d03_raw),
    .d06_valid(d06_valid),
    .d06_config(d06_config),
    .d06_cem(d06_cem),
    .d06_colour_count(d06_colour_count),
    .d06_colour_range(d06_colour_range),
    .d06_colour_length(d06_colour_length),
    .d06_component(d06_component)
  );

  txd_part u_part (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .d03_raw(d03_raw),
    .d06_valid(d06_valid),
    .d06_config(d06_config),
    .d06_cem(d06_cem),
    .d06_colour_count(d06_colour_count),
    .d06_colour_range(d06_colour_range),
    .d06_colour_length(d06_colour_length),
    .d06_component(d06_component),
    .d07_fields(d07_fields),
    .d08_partition(d08_partition)
  );

  // DECODE BACK END
  txd_unquant #(
    .LANES(LANES),
    .WINDOWS(WINDOWS)
  ) u_unquant (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .d02_config(d02_config),
    .d06_valid(d06_valid),
    .fields(d07_fields),
    .partition(d08_partition),
    .step_valid(step_valid),
    .step(step),
    .step_slot(step_slot),
    .step_id(step_id),
    .step_kind(step_kind),
    .lane_control(lane_control),
    .texel_partition(texel_partition),
    .texel_in_footprint(texel_in_footprint),
    .geometry(geometry),
    .window(window),
    .endpoints(endpoints)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    txd_lane #(
      .LANES(LANES),
      .LANE(lane),
      .WINDOWS(WINDOWS)
    ) u_lane (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .scan_en(scan_en),
      .step_valid(step_valid),
      .step(step),
      .control(lane_control[lane]),
      .partition(texel_partition),
      .in_footprint(texel_in_footprint),
      .geometry(geometry),
      .window(window),
      .endpoints(endpoints),
      .value(lane_value[lane]),
      .zero(lane_zero[lane])
    );
  end

  txd_fill #(
    .LANES(LANES)
  ) u_fill (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .step_valid(step_valid),
    .step(step),
    .step_slot(step_slot),
    .step_id(step_id),
    .step_kind(step_kind),
    .lane_value(lane_value),
    .lane_zero(lane_zero),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_quad(fill_quad),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .fill_id(fill_id),
    .blk_accept(blk_accept)
  );

  // TEXEL BANKS
  txd_bank u_bank (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_quad(fill_quad),
    .fill_data(fill_data),
    .bank_read_valid(bank_read_valid),
    .bank_read_address(bank_read_address),
    .bank_read_origin(bank_read_origin),
    .bank_read_grant(bank_read_grant),
    .bank_read_data(bank_read_data),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .bank_read_word(bank_read_word)
  );

  txd_sram_bank u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data(bank_write_data[0*TEXEL_BITS +: TEXEL_BITS]),
    .read_data(bank_read_word[0*TEXEL_BITS +: TEXEL_BITS])
  );

  txd_sram_bank u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data(bank_write_data[1*TEXEL_BITS +: TEXEL_BITS]),
    .read_data(bank_read_word[1*TEXEL_BITS +: TEXEL_BITS])
  );

  txd_sram_bank u_bank2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data(bank_write_data[2*TEXEL_BITS +: TEXEL_BITS]),
    .read_data(bank_read_word[2*TEXEL_BITS +: TEXEL_BITS])
  );

  txd_sram_bank u_bank3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
    .write_data(bank_write_data[3*TEXEL_BITS +: TEXEL_BITS]),
    .read_data(bank_read_word[3*TEXEL_BITS +: TEXEL_BITS])
  );

  // RING NODE
  txd_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_sync_n(ring_rst_sync_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_head(ring_in_head),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_head(ring_out_head),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .ring_rst_core_n(ring_rst_core_n),
    .rst_sync_n(rst_sync_n),
    .decode_enable(decode_enable),
    .invalidate_request(invalidate_request),
    .invalidate_pending(invalidate_pending),
    .idle(idle),
    .ucode_access_valid(ucode_access_valid),
    .ucode_access_write(ucode_access_write),
    .ucode_access_address(ucode_access_address),
    .ucode_access_data(ucode_access_data),
    .ucode_access_done(ucode_access_done),
    .ucode_read_data(ucode_read_data)
  );

  // SCAN
  assign scan_out = 8'd0;

endmodule
