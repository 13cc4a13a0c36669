// Unit harness: unquantizer, lanes and fill against model tiles, one block every four cycles.
module tb_back;
  import txd_pkg::*;
  import txd_decode_pkg::*;
  import txd_lane_pkg::*;

  parameter int LANES = 4;
  localparam int MAX_BLOCKS = 4096;
  localparam int INTERVAL = (LANES == 2) ? 8 : 4;
  localparam int LAST_WRITE = (LANES == 2) ? 20 : 16;

  logic clk;
  logic rst_sync_n;
  logic blk_accept;
  fields_t fields;
  partition_t partition;
  config_t d02_config;
  logic d06_valid;

  // UNITS
  logic                               step_valid;
  logic [2:0]                         step;
  logic [SET_BITS-1:0]                step_slot;
  logic [ID_BITS-1:0]                 step_id;
  output_kind_e                       step_kind;
  localparam int WINDOWS = (LANES == 8) ? 2 : 1;

  lane_control_t [LANES-1:0]          lane_control;
  quad_window_t [WINDOWS-1:0]         window;
  logic [31:0]                        texel_partition;
  logic [15:0]                        texel_in_footprint;
  grid_geometry_t                     geometry;
  endpoint_set_t                      endpoints;
  logic [LANES-1:0][CHANNELS-1:0][VALUE_BITS-1:0] lane_value;
  logic [LANES-1:0]                   lane_zero;
  logic                               fill_valid;
  logic [SET_BITS-1:0]                fill_slot;
  logic [1:0]                         fill_quad;
  logic [QUAD_DATA_BITS-1:0]          fill_data;
  logic                               fill_last;
  logic [ID_BITS-1:0]                 fill_id;

  txd_unquant #(
    .LANES(LANES)
  ) u_unquant (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(1'b0),
    .d02_config(d02_config),
    .d06_valid(d06_valid),
    .fields(fields),
    .partition(partition),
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
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst_sync_n(rst_sync_n),
      .scan_en(1'b0),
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
    .scan_en(1'b0),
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

  // VECTORS
  fields_t                 block_fields [MAX_BLOCKS];
  partition_t              block_partition [MAX_BLOCKS];
  logic [1023:0]           block_texels [MAX_BLOCKS];
  int                      block_start [MAX_BLOCKS];
  int                      blocks;

  task automatic read_vectors(input string path);
    int file;
    logic [5:0]   format;
    logic [3:0]   family;
    logic [5:0]   slot;
    logic [3:0]   tile;
    logic [2:0]   id;
    logic         unsupported;
    logic         error;
    logic [3:0]   mode;
    logic [1:0]   subsets;
    logic [5:0]   shape;
    logic [1:0]   rotation;
    logic         select;
    logic         transformed;
    logic         opaque;
    logic         void_extent;
    logic [4:0]   precision;
    logic [3:0]   alpha_precision;
    logic [15:0]  cem;
    logic [4:0]   colour_count;
    logic [4:0]   colour_range;
    logic [4:0]   weight_range;
    logic [3:0]   grid_width;
    logic [3:0]   grid_height;
    logic [191:0] endpoint;
    logic [319:0] weight;
    logic [31:0]  texel_partition_bits;
    logic [15:0]  in_footprint;
    logic [1023:0] texels;
    int           count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    blocks = 0;
    while (blocks < MAX_BLOCKS) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                      format, family, slot, tile, id, unsupported, error, mode, subsets, shape, rotation,
                      select, transformed, opaque, void_extent, precision, alpha_precision, cem,
                      colour_count, colour_range, weight_range, grid_width, grid_height, endpoint,
                      weight, texel_partition_bits, in_footprint, texels);
      if (count != 28) begin
        break;
      end
      block_fields[blocks] = '0;
      block_fields[blocks].format = format;
      block_fields[blocks].family = family_t'(family);
      block_fields[blocks].slot = slot;
      block_fields[blocks].tile = tile;
      block_fields[blocks].id = id;
      block_fields[blocks].unsupported = unsupported;
      block_fields[blocks].error = error;
      block_fields[blocks].mode = mode;
      block_fields[blocks].subsets = subsets;
      block_fields[blocks].shape = shape;
      block_fields[blocks].rotation = rotation;
      block_fields[blocks].select = select;
      block_fields[blocks].transformed = transformed;
      block_fields[blocks].opaque = opaque;
      block_fields[blocks].void_extent = void_extent;
      block_fields[blocks].precision = precision;
      block_fields[blocks].precision_copy = {PRECISION_COPIES{precision}};
      block_fields[blocks].alpha_precision = alpha_precision;
      block_fields[blocks].cem = cem;
      block_fields[blocks].colour_count = colour_count;
      block_fields[blocks].colour_range = colour_range;
      block_fields[blocks].weight_range = weight_range;
      block_fields[blocks].grid_width = grid_width;
      block_fields[blocks].grid_height = grid_height;
      block_fields[blocks].endpoint = endpoint;
      block_fields[blocks].weight = weight;
      block_partition[blocks] = '0;
      block_partition[blocks].texel = texel_partition_bits;
      block_partition[blocks].in_footprint = in_footprint;
      block_texels[blocks] = texels;
      blocks++;
    end
    $fclose(file);
  endtask

  // CLOCK AND SCHEDULE
  // Block n is accepted in cycle block_start[n] and its bundles appear in cycles 8 and 9
  // after it. Gaps between blocks are random, at least the block interval.
  int cycle;
  int passed;
  int failed;
  int writes;
  int block_errors [MAX_BLOCKS];
  int block_writes [MAX_BLOCKS];

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  always @(negedge clk) begin
    blk_accept <= 1'b0;
    fields.valid <= 1'b0;
    partition.valid <= 1'b0;
    d06_valid <= 1'b0;
    for (int n = 0; n < blocks; n++) begin
      if (block_start[n] == cycle) begin
        blk_accept <= 1'b1;
      end
      // the front end's block description holds from cycle 3 until the next block's
      if (block_start[n] + 3 == cycle) begin
        d02_config <= '0;
        d02_config.format <= block_fields[n].format;
        d02_config.tile <= block_fields[n].tile;
        d02_config.grid_width <= block_fields[n].grid_width;
        d02_config.grid_height <= block_fields[n].grid_height;
        d02_config.dual_plane <= block_fields[n].family == FAM_ASTC && block_fields[n].select;
      end
      if (block_start[n] + 7 == cycle) begin
        d06_valid <= 1'b1;
      end
      if (block_start[n] + 8 == cycle) begin
        fields <= block_fields[n];
        fields.valid <= 1'b1;
      end
      if (block_start[n] + 9 == cycle) begin
        partition <= block_partition[n];
        partition.valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CHECK
  // The k-th fill write is quad k mod 4 of block k div 4, in cycle start + 13 + quad
  // (20 for the last quad with two lanes).
  always @(posedge clk) begin
    if (rst_sync_n && fill_valid) begin
      int n;
      int quad;
      int expected_cycle;
      n = writes / 4;
      quad = writes % 4;
      expected_cycle = (LANES == 2) ? block_start[n] + 14 + 2 * quad : block_start[n] + 13 + quad;
      if (fill_quad != 2'(quad) || fill_last != (quad == 3) || fill_slot != block_fields[n].slot
          || fill_id != block_fields[n].id || cycle != expected_cycle) begin
        block_errors[n]++;
        $display("MISMATCH block %0d quad %0d: write control quad %0d last %0b slot %0d id %0d cycle %0d (expected %0d)",
                 n, quad, fill_quad, fill_last, fill_slot, fill_id, cycle, expected_cycle);
      end
      for (int k = 0; k < 4; k++) begin
        int texel;
        logic [63:0] expected;
        texel = 4 * (2 * (quad / 2) + k / 2) + 2 * (quad % 2) + k % 2;
        expected = block_texels[n][64*texel +: 64];
        if (fill_data[64*k +: 64] !== expected) begin
          block_errors[n]++;
          if (failed + block_errors[n] <= 20) begin
            $display("MISMATCH block %0d format %0d texel %0d: got %h expected %h",
                     n, block_fields[n].format, texel, fill_data[64*k +: 64], expected);
          end
        end
      end
      block_writes[n]++;
      writes <= writes + 1;
    end
  end

  initial begin
    string path;
    int seed;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_vectors(path);
    void'($urandom(seed));
    for (int n = 0; n < blocks; n++) begin
      block_errors[n] = 0;
      block_writes[n] = 0;
      if (n == 0) begin
        block_start[n] = 4;
      end else if ($urandom_range(3) == 0) begin
        block_start[n] = block_start[n-1] + INTERVAL + int'($urandom_range(5));
      end else begin
        block_start[n] = block_start[n-1] + INTERVAL;
      end
    end
    cycle = 0;
    writes = 0;
    passed = 0;
    failed = 0;
    fields = '0;
    partition = '0;
    d02_config = '0;
    d06_valid = 1'b0;
    blk_accept = 1'b0;
    rst_sync_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_sync_n <= 1'b1;
    wait (cycle > block_start[blocks-1] + LAST_WRITE + 4);
    for (int n = 0; n < blocks; n++) begin
      if (block_errors[n] == 0 && block_writes[n] == 4) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
