// Unit testbench of txd_req with filter, L1, decode and bank stand-ins.
module txd_req_tb;
  import txd_pkg::*;

  localparam int WATCHDOG_CYCLES = 200000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT PORTS
  logic                      flt_req_valid = 1'b0;
  logic                      flt_req_ready;
  logic [ADDR_BITS-1:0]      flt_req_block = '0;
  logic [TILE_BITS-1:0]      flt_req_tile = '0;
  logic [QUAD_BITS-1:0]      flt_req_quad = '0;
  logic [FORMAT_BITS-1:0]    flt_req_format = '0;
  logic                      flt_rsp_valid;
  logic                      flt_rsp_ready = 1'b0;
  logic [QUAD_DATA_BITS-1:0] flt_rsp_data;
  logic                      l1_miss_valid;
  logic                      l1_miss_ready = 1'b0;
  logic [ADDR_BITS-1:0]      l1_miss_block;
  logic [FORMAT_BITS-1:0]    l1_miss_format;
  logic [ID_BITS-1:0]        l1_miss_id;
  logic                      l1_blk_valid = 1'b0;
  logic                      l1_blk_ready;
  logic [BLOCK_BITS-1:0]     l1_blk_data = '0;
  logic [ID_BITS-1:0]        l1_blk_id = '0;
  logic                      blk_transfer;
  logic                      blk_accept;
  logic [SET_BITS-1:0]       blk_slot;
  logic [TILE_BITS-1:0]      blk_tile;
  logic [ID_BITS-1:0]        blk_id;
  logic                      fill_valid;
  logic [SET_BITS-1:0]       fill_slot;
  logic [1:0]                fill_quad;
  logic [QUAD_DATA_BITS-1:0] fill_data;
  logic                      fill_last;
  logic [ID_BITS-1:0]        fill_id;
  logic                      bank_read_valid;
  logic [31:0]               bank_read_address;
  logic [QUAD_BITS-1:0]      bank_read_origin;
  logic                      bank_read_grant;
  logic [QUAD_DATA_BITS-1:0] bank_read_data;
  logic                      tags_enable;
  logic                      tags_write;
  logic [SET_BITS-1:0]       tags_address;
  logic [TAG_BITS-1:0]       tags_write_data;
  logic [TAG_BITS-1:0]       tags_read_data;
  logic                      decode_enable = 1'b1;
  logic                      invalidate_request = 1'b0;
  logic                      invalidate_pending;
  logic                      idle;

  txd_req dut (.*);

  txd_sram_tags u_tags (
    .clk(clk),
    .enable(tags_enable),
    .write(tags_write),
    .address(tags_address),
    .write_data(tags_write_data),
    .read_data(tags_read_data)
  );

  // EXPECTED TEXELS
  // A texel names its own tile and place: block, used tile bits, format, y, x and the
  // memory version that the L1 returned. The low bits are a fixed marker.
  function automatic logic [TILE_BITS-1:0] used_tile(input logic [TILE_BITS-1:0] tile,
                                                     input logic [FORMAT_BITS-1:0] format);
    if (format[5] && (format[3:0] < 4'd14)) begin
      return tile;
    end
    if (format_is_half(format)) begin
      return {3'b000, tile[0]};
    end
    return 4'b0000;
  endfunction

  function automatic logic [TEXEL_BITS-1:0] texel_of(input logic [ADDR_BITS-1:0] block,
                                                     input logic [TILE_BITS-1:0] tile,
                                                     input logic [FORMAT_BITS-1:0] format,
                                                     input logic [1:0] y,
                                                     input logic [1:0] x,
                                                     input logic [7:0] version);
    return {block, tile, format, y, x, version, 18'h2a5a5};
  endfunction

  // L1 STAND-IN
  // Block data carries its address, format and the memory version at the time of
  // the miss, which the decode stand-in turns into texels.
  int           memory_version = 0;     // version the L1 returns
  int           required_version = 0;   // version a new request must see
  int           l1_delay_min = 2;
  int           l1_delay_max = 12;
  int           l1_miss_ready_percent = 100;
  logic         l1_outstanding [8];
  logic [127:0] l1_data [8];
  int           l1_due [8];
  int           l1_order [8];
  int           l1_start = 0;
  logic         l1_in_order = 1'b0;   // returns in miss order
  int           l1_misses = 0;
  int           errors = 0;

  task automatic fail(input string message);
    $display("UNIT FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  initial begin
    for (int i = 0; i < 8; i++) begin
      l1_outstanding[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 0; i < 8; i++) begin
        l1_outstanding[i] <= 1'b0;
      end
      l1_blk_valid <= 1'b0;
      l1_miss_ready <= 1'b0;
    end else begin
      if (l1_miss_valid && l1_miss_ready) begin
        if (l1_outstanding[l1_miss_id]) begin
          fail($sformatf("miss id %0d reused while outstanding", l1_miss_id));
        end
        l1_outstanding[l1_miss_id] <= 1'b1;
        l1_data[l1_miss_id] <= {82'b0, 8'(memory_version), l1_miss_format, l1_miss_block, 8'b0};
        l1_due[l1_miss_id] <= cycle + l1_delay_min + ($urandom % (l1_delay_max - l1_delay_min + 1));
        l1_order[l1_miss_id] <= l1_misses;
        l1_misses <= l1_misses + 1;
      end
      l1_miss_ready <= ($urandom % 100) < l1_miss_ready_percent;
      if (l1_blk_valid && l1_blk_ready) begin
        l1_outstanding[l1_blk_id] <= 1'b0;
        l1_blk_valid <= 1'b0;
      end else if (!l1_blk_valid) begin
        int pick;
        pick = -1;
        for (int n = 0; n < 8; n++) begin
          int i;
          i = l1_in_order ? n : (l1_start + n) % 8;
          if (l1_outstanding[i] && (cycle >= l1_due[i])) begin
            if ((pick < 0) || (l1_in_order && (l1_order[i] < l1_order[pick]))) begin
              pick = i;
            end
          end
        end
        if (pick >= 0) begin
          l1_blk_valid <= 1'b1;
          l1_blk_id <= 3'(pick);
          l1_blk_data <= l1_data[pick];
        end
      end
      l1_start <= $urandom % 8;
    end
  end

  // DECODE STAND-IN
  // A block accepted in cycle 0 writes aligned quad q in cycle 13+q.
  int           decode_latency = DECODE_LATENCY;
  logic         line_valid [32];
  logic [5:0]   line_slot [32];
  logic [3:0]   line_tile [32];
  logic [2:0]   line_id [32];
  logic [127:0] line_data [32];

  initial begin
    for (int i = 0; i < 32; i++) begin
      line_valid[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int i = 31; i > 0; i--) begin
      line_valid[i] <= line_valid[i - 1] && rst_sync_n;
      line_slot[i] <= line_slot[i - 1];
      line_tile[i] <= line_tile[i - 1];
      line_id[i] <= line_id[i - 1];
      line_data[i] <= line_data[i - 1];
    end
    line_valid[0] <= blk_accept && rst_sync_n;
    line_slot[0] <= blk_slot;
    line_tile[0] <= blk_tile;
    line_id[0] <= blk_id;
    line_data[0] <= l1_blk_data;
  end

  always_comb begin
    fill_valid = 1'b0;
    fill_slot = '0;
    fill_quad = '0;
    fill_last = 1'b0;
    fill_id = '0;
    fill_data = '0;
    for (int q = 0; q < 4; q++) begin
      int age;
      age = decode_latency - 3 + q - 1;
      if (line_valid[age]) begin
        fill_valid = 1'b1;
        fill_slot = line_slot[age];
        fill_quad = 2'(q);
        fill_last = q == 3;
        fill_id = line_id[age];
        for (int k = 0; k < 4; k++) begin
          fill_data[64 * k +: 64] = texel_of(line_data[age][31:8], line_tile[age], line_data[age][37:32],
                                             2'(2 * (q / 2) + k / 2), 2'(2 * (q % 2) + k % 2),
                                             line_data[age][45:38]);
        end
      end
    end
  end

  // BANK STAND-IN
  // Fill writes take the bank cycle and refuse a read in the same cycle.
  logic [63:0] bank_out [4];
  logic [3:0]  read_origin;

  assign bank_read_grant = !fill_valid;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    txd_sram_bank u_bank (
      .clk(clk),
      .enable(fill_valid || bank_read_valid),
      .write(fill_valid),
      .address(fill_valid ? {fill_slot, fill_quad} : bank_read_address[8 * b +: 8]),
      .write_data(fill_data[64 * b +: 64]),
      .read_data(bank_out[b])
    );
  end

  always @(posedge clk) begin
    read_origin <= bank_read_origin;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      int x;
      int y;
      x = int'(read_origin[1:0]) + k % 2;
      y = int'(read_origin[3:2]) + k / 2;
      bank_read_data[64 * k +: 64] = bank_out[2 * (y % 2) + x % 2];
    end
  end

  // FILTER STAND-IN
  typedef struct {
    logic [ADDR_BITS-1:0]   block;
    logic [TILE_BITS-1:0]   tile;
    logic [QUAD_BITS-1:0]   quad;
    logic [FORMAT_BITS-1:0] format;
    int                     accepted;
    int                     version;
    logic                   alone;     // nothing older outstanding when accepted
  } request_t;

  request_t to_send [$];
  request_t outstanding [$];
  int       rsp_ready_percent = 100;
  int       responses = 0;
  int       hit_latency = 0;
  int       first_response_cycle = 0;
  int       last_response_cycle = 0;
  logic     ready_stalled = 1'b0;      // flt_rsp_ready was low while a response waited
  int       response_cycles [$];

  // DUPLICATE MISSES
  // While a request for a key waits, a second miss for that key is an error, except
  // across an invalidate. A key is retired when no waiting request asks for it.
  typedef struct {
    logic [ADDR_BITS-1:0]   block;
    logic [FORMAT_BITS-1:0] format;
    logic [TILE_BITS-1:0]   tile;
  } key_t;

  key_t fetching [$];
  logic invalidating = 1'b0;

  function automatic logic is_fetching(input key_t key);
    foreach (fetching[i]) begin
      if (fetching[i] == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic waits_for(input key_t key);
    foreach (outstanding[i]) begin
      if ((outstanding[i].block == key.block) && (outstanding[i].format == key.format)
          && (used_tile(outstanding[i].tile, outstanding[i].format) == key.tile)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic take_miss(input logic [ADDR_BITS-1:0] block, input logic [FORMAT_BITS-1:0] format);
    logic asked;
    key_t key;
    asked = 1'b0;
    foreach (outstanding[i]) begin
      if ((outstanding[i].block == block) && (outstanding[i].format == format)) begin
        asked = 1'b1;
        key = '{block, format, used_tile(outstanding[i].tile, format)};
        if (!is_fetching(key)) begin
          fetching.push_back(key);
          return;
        end
      end
    end
    if (!asked) begin
      fail($sformatf("miss for block %06x format %0d that no waiting request asks for", block, format));
    end else if (!invalidating) begin
      fail($sformatf("second miss for block %06x format %0d while a request for it waits", block, format));
    end
  endtask

  task automatic retire_fetching();
    for (int i = fetching.size() - 1; i >= 0; i--) begin
      if (!waits_for(fetching[i])) begin
        fetching.delete(i);
      end
    end
  endtask

  task automatic check_response(input request_t request, input logic [255:0] data);
    logic [1:0] origin_x;
    logic [1:0] origin_y;
    logic [TILE_BITS-1:0] tile;
    origin_x = (request.quad[1:0] == 2'd3) ? 2'd2 : request.quad[1:0];
    origin_y = (request.quad[3:2] == 2'd3) ? 2'd2 : request.quad[3:2];
    tile = used_tile(request.tile, request.format);
    for (int k = 0; k < 4; k++) begin
      logic [63:0] texel;
      logic [63:0] wanted;
      texel = data[64 * k +: 64];
      wanted = texel_of(request.block, tile, request.format, origin_y + 2'(k / 2),
                        origin_x + 2'(k % 2), texel[25:18]);
      if (texel != wanted) begin
        fail($sformatf("block %06x tile %0d quad %0d format %0d texel %0d: got %016x, want %016x",
                       request.block, request.tile, request.quad, request.format, k, texel, wanted));
      end else if ((int'(texel[25:18]) < request.version) || (int'(texel[25:18]) > memory_version)) begin
        fail($sformatf("block %06x texel %0d: version %0d, want at least %0d",
                       request.block, k, texel[25:18], request.version));
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      flt_req_valid <= 1'b0;
      flt_rsp_ready <= 1'b0;
      outstanding.delete();
      fetching.delete();
      ready_stalled <= 1'b0;
    end else begin
      if (flt_req_valid && flt_req_ready) begin
        request_t sent;
        sent.block = flt_req_block;
        sent.tile = flt_req_tile;
        sent.quad = flt_req_quad;
        sent.format = flt_req_format;
        sent.accepted = cycle;
        sent.version = required_version;
        sent.alone = outstanding.size() == 0;
        outstanding.push_back(sent);
      end
      if ((!flt_req_valid || flt_req_ready) && (to_send.size() > 0)) begin
        request_t next;
        next = to_send.pop_front();
        flt_req_valid <= 1'b1;
        flt_req_block <= next.block;
        flt_req_tile <= next.tile;
        flt_req_quad <= next.quad;
        flt_req_format <= next.format;
      end else if (flt_req_valid && flt_req_ready) begin
        flt_req_valid <= 1'b0;
      end
      if (flt_rsp_valid && !flt_rsp_ready) begin
        ready_stalled <= 1'b1;
      end
      if (flt_rsp_valid && flt_rsp_ready) begin
        if (outstanding.size() == 0) begin
          fail("response with no request outstanding");
        end else begin
          request_t done;
          done = outstanding.pop_front();
          check_response(done, flt_rsp_data);
          if (done.alone && !ready_stalled && (cycle - done.accepted > hit_latency)) begin
            hit_latency = cycle - done.accepted;
          end
          if (outstanding.size() == 0) begin
            ready_stalled <= 1'b0;
          end
        end
        if (responses == 0) begin
          first_response_cycle <= cycle;
        end
        response_cycles.push_back(cycle);
        retire_fetching();
        responses <= responses + 1;
        last_response_cycle <= cycle;
      end
      if (l1_miss_valid && l1_miss_ready) begin
        take_miss(l1_miss_block, l1_miss_format);
      end
      flt_rsp_ready <= ($urandom % 100) < rsp_ready_percent;
    end
  end

  // TRACE
  logic trace = 1'b0;

  always @(posedge clk) begin
    if (trace && rst_sync_n) begin
      if (flt_req_valid && flt_req_ready) begin
        $display("%0d request %06x tile %0d quad %0d format %0d", cycle, flt_req_block, flt_req_tile,
                 flt_req_quad, flt_req_format);
      end
      if (l1_miss_valid && l1_miss_ready) begin
        $display("%0d miss id %0d block %06x", cycle, l1_miss_id, l1_miss_block);
      end
      if (l1_blk_valid && l1_blk_ready) begin
        $display("%0d block id %0d accept %0d slot %0d", cycle, l1_blk_id, blk_accept, blk_slot);
      end
      if (fill_valid) begin
        $display("%0d fill slot %0d quad %0d", cycle, fill_slot, fill_quad);
      end
      if (bank_read_valid) begin
        $display("%0d bank read grant %0d", cycle, bank_read_grant);
      end
      if (flt_rsp_valid && flt_rsp_ready) begin
        $display("%0d response", cycle);
      end
    end
  end

  // PORT RULES
  logic decode_enable_before = 1'b1;
  logic idle_while_disabled = 1'b0;

  always @(posedge clk) begin
    decode_enable_before <= decode_enable;
    if (!rst_sync_n) begin
      if (flt_req_ready || l1_blk_ready || flt_rsp_valid || l1_miss_valid) begin
        fail("port active in reset");
      end
    end
    if (invalidate_pending && flt_req_ready) begin
      fail("request port open while invalidate is pending");
    end
    if (!decode_enable && !decode_enable_before && flt_req_ready) begin
      fail("request port open while decode is disabled");
    end
    idle_while_disabled <= !decode_enable && (idle || idle_while_disabled);
    if (idle_while_disabled && (blk_accept || l1_miss_valid)) begin
      fail("miss or decode after idle while decode is disabled");
    end
  end

  // INVALIDATE
  // Memory changes when the invalidate is asked for, and requests accepted after it
  // completes must see the new version.
  logic invalidate_seen = 1'b0;

  task automatic invalidate();
    @(posedge clk);
    invalidating = 1'b1;
    invalidate_request <= 1'b1;
    memory_version = memory_version + 1;
    @(posedge clk);
    invalidate_request <= 1'b0;
    @(posedge clk);
    while (invalidate_pending) begin
      @(posedge clk);
    end
    required_version = memory_version;
    fetching.delete();
    invalidating = 1'b0;
  endtask

  // TEST PROGRAM
  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic request(input logic [ADDR_BITS-1:0] block, input logic [TILE_BITS-1:0] tile,
                         input logic [QUAD_BITS-1:0] quad, input logic [FORMAT_BITS-1:0] format);
    request_t next;
    next.block = block;
    next.tile = tile;
    next.quad = quad;
    next.format = format;
    next.accepted = 0;
    next.version = 0;
    next.alone = 1'b0;
    to_send.push_back(next);
  endtask

  task automatic tile_quads(input logic [ADDR_BITS-1:0] block, input logic [TILE_BITS-1:0] tile,
                            input logic [FORMAT_BITS-1:0] format);
    request(block, tile, 4'h0, format);
    request(block, tile, 4'h2, format);
    request(block, tile, 4'h8, format);
    request(block, tile, 4'ha, format);
  endtask

  task automatic drain(input int limit);
    int start;
    start = cycle;
    while ((to_send.size() > 0) || flt_req_valid || (outstanding.size() > 0)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no progress: %0d to send, %0d outstanding", to_send.size(), outstanding.size()));
        return;
      end
    end
  endtask

  task automatic reset_all(input int length);
    @(posedge clk);
    rst_sync_n <= 1'b0;
    clocks(length);
    rst_sync_n <= 1'b1;
  endtask

  task automatic expect_value(input string name, input int got, input int want);
    if (got != want) begin
      fail($sformatf("%s is %0d, want %0d", name, got, want));
    end else begin
      $display("check %s = %0d", name, got);
    end
  endtask

  // hits after the fill, one quad a cycle, each alone in five cycles
  task automatic test_hits();
    int start;
    int count;
    real quad_cycles;
    for (int t = 0; t < 6; t++) begin
      tile_quads(24'h000100 + 24'(t), 4'h0, FMT_BC7);
    end
    drain(2000);
    hit_latency = 0;
    for (int t = 0; t < 6; t++) begin
      request(24'h000100 + 24'(t), 4'h0, 4'h5, FMT_BC7);
      drain(100);
      clocks(3);
    end
    expect_value("hit_latency", hit_latency, 6);
    count = response_cycles.size();
    for (int n = 0; n < 256; n++) begin
      request(24'h000100 + 24'(n % 6), 4'h0, 4'((n * 5) % 16), FMT_BC7);
    end
    drain(2000);
    start = response_cycles[count];
    quad_cycles = real'(response_cycles[response_cycles.size() - 1] - start + 1) / 256.0;
    $display("FIGURE quad_cycles %0.3f", quad_cycles);
    if (quad_cycles > 1.0) begin
      fail("hits slower than one quad a cycle");
    end
  endtask

  // new tiles of four quads each, optionally with a pause of flt_rsp_ready
  task automatic test_stream(input int pause_at, input int pause_length);
    int start;
    int count;
    int after;
    int tiles;
    real tile_cycles;
    if (!$value$plusargs("l1_delay=%d", l1_delay_min)) begin
      l1_delay_min = 8;
    end
    l1_delay_max = l1_delay_min;
    l1_in_order = 1'b1;
    tiles = 96;
    for (int t = 0; t < tiles; t++) begin
      tile_quads(24'h010000 + 24'(7 * t), 4'h0, FMT_BC3);
    end
    start = cycle;
    after = 0;
    count = 0;
    responses = 0;
    while ((outstanding.size() > 0) || (to_send.size() > 0) || flt_req_valid) begin
      @(posedge clk);
      if ((pause_length > 0) && (responses == pause_at)) begin
        rsp_ready_percent = 0;
        clocks(pause_length);
        rsp_ready_percent = 100;
        clocks(100);
        after = cycle;
        count = responses;
      end
      if (cycle - start > 20000) begin
        fail("stream does not finish");
        break;
      end
    end
    if (pause_length > 0) begin
      tile_cycles = 4.0 * real'(last_response_cycle - after) / real'(responses - count);
      $display("FIGURE tile_cycles_after_pause %0.2f", tile_cycles);
    end else begin
      tile_cycles = 4.0 * real'(last_response_cycle - first_response_cycle) / real'(responses - 1);
      $display("FIGURE tile_cycles %0.2f", tile_cycles);
    end
    if (tile_cycles > 4.2) begin
      fail($sformatf("stream at %0.2f cycles a tile", tile_cycles));
    end
  endtask

  // four quads of one new tile back to back make one miss
  task automatic test_merge();
    int misses;
    misses = l1_misses;
    tile_quads(24'h020000, 4'h0, FMT_BC1);
    tile_quads(24'h020000, 4'h1, FMT_BC1);
    tile_quads(24'h020001, 4'h3, 6'd32 + 6'd7);
    drain(1000);
    expect_value("misses", l1_misses - misses, 3);
    // Tile bits that the format does not use make no new key, also for the
    // unsupported ASTC codes.
    misses = l1_misses;
    request(24'h020002, 4'h0, 4'h0, FMT_BC7);
    request(24'h020002, 4'h5, 4'h2, FMT_BC7);
    request(24'h020002, 4'ha, 4'h8, FMT_BC7);
    request(24'h020002, 4'hf, 4'ha, FMT_BC7);
    request(24'h020003, 4'h0, 4'h0, 6'd46);
    request(24'h020003, 4'h1, 4'h2, 6'd46);
    request(24'h020003, 4'h2, 4'h8, 6'd46);
    request(24'h020003, 4'h3, 4'ha, 6'd46);
    drain(1000);
    expect_value("misses", l1_misses - misses, 2);
  endtask

  // random traffic on few sets, out of order returns and a random filter, with
  // invalidates and core resets when asked for
  task automatic random_request();
    logic [5:0] format;
    logic [3:0] tile;
    case ($urandom % 4)
      0: format = FMT_BC1;
      1: format = FMT_BC7;
      2: format = 6'd32 + 6'(2 * ($urandom % 2) + 5);
      default: format = FMT_ETC2_RGB8;
    endcase
    tile = 4'({$urandom % 2, 1'b0, $urandom % 2});
    if ($urandom % 2) begin
      request(24'h030000 + 24'($urandom % 4), 4'h0, 4'($urandom % 16), FMT_BC7);
    end else begin
      request(24'h030000 + 24'(($urandom % 3) * 64) + 24'($urandom % 4), tile, 4'($urandom % 16), format);
    end
  endtask

  task automatic test_random(input int count, input int events);
    l1_delay_min = 1;
    l1_delay_max = 40;
    rsp_ready_percent = 70;
    l1_miss_ready_percent = 70;
    for (int n = 0; n < count; n++) begin
      random_request();
      if ((n % 8) == 7) begin
        clocks($urandom % 8);
      end
      if ((events != 0) && (($urandom % 200) == 0)) begin
        if ($urandom % 2) begin
          invalidate();
        end else begin
          clocks($urandom % 20);
          reset_all(1 + $urandom % 3);
        end
      end
    end
    drain(100000);
  endtask

  // an invalidate with misses outstanding; nothing fetched before it hits after it
  task automatic test_invalidate();
    int waited;
    l1_delay_min = 30;
    l1_delay_max = 60;
    for (int t = 0; t < 4; t++) begin
      tile_quads(24'h040000 + 24'(t), 4'h0, FMT_BC3);
    end
    drain(2000);
    for (int t = 4; t < 8; t++) begin
      tile_quads(24'h040000 + 24'(t), 4'h0, FMT_BC3);
    end
    clocks(12);
    for (int t = 0; t < 8; t++) begin
      tile_quads(24'h040000 + 24'(t), 4'h0, FMT_BC3);
    end
    waited = cycle;
    invalidate();
    $display("invalidate done after %0d cycles", cycle - waited);
    for (int t = 0; t < 8; t++) begin
      tile_quads(24'h040000 + 24'(t), 4'h0, FMT_BC3);
    end
    drain(5000);
  endtask

  // Four misses whose tag writes wait behind a stream of hits that reads the tag port
  // every cycle, then an invalidate. The four tiles must miss again after it.
  task automatic test_invalidate_tag_write();
    l1_delay_min = 1;
    l1_delay_max = 1;
    for (int t = 0; t < 8; t++) begin
      request(24'h080000 + 24'(t), 4'h0, 4'h0, FMT_BC7);
    end
    drain(1000);
    for (int t = 0; t < 4; t++) begin
      request(24'h080018 + 24'(t), 4'h0, 4'h0, FMT_BC7);
    end
    for (int n = 0; n < 40; n++) begin
      request(24'h080000 + 24'(n % 8), 4'h0, 4'(n % 16), FMT_BC7);
    end
    while (to_send.size() > 4) begin
      @(posedge clk);
    end
    invalidate();
    for (int t = 0; t < 4; t++) begin
      request(24'h080018 + 24'(t), 4'h0, 4'h0, FMT_BC7);
    end
    drain(2000);
  endtask

  // a core reset in mid traffic, then a request in the first cycle after it
  task automatic test_reset();
    l1_delay_min = 5;
    l1_delay_max = 30;
    rsp_ready_percent = 80;
    for (int t = 0; t < 12; t++) begin
      tile_quads(24'h050000 + 24'(t), 4'h0, FMT_BC7);
    end
    clocks(40);
    reset_all(3);
    rsp_ready_percent = 100;
    request(24'h050000, 4'h0, 4'h0, FMT_BC7);
    @(posedge clk);
    if (!flt_req_ready) begin
      fail("request port closed in the first cycle after reset");
    end
    drain(1000);
    for (int t = 0; t < 12; t++) begin
      tile_quads(24'h050000 + 24'(t), 4'h0, FMT_BC7);
    end
    drain(3000);
  endtask

  // decode disable closes the port, outstanding misses fill and idle rises
  task automatic test_disable();
    l1_delay_min = 20;
    l1_delay_max = 40;
    for (int t = 0; t < 4; t++) begin
      tile_quads(24'h060000 + 24'(t), 4'h0, FMT_BC7);
    end
    clocks(6);
    decode_enable <= 1'b0;
    clocks(2);
    while (!idle) begin
      @(posedge clk);
    end
    if ((to_send.size() == 0) && !flt_req_valid) begin
      fail("disable came after every request was accepted");
    end
    clocks(20);
    decode_enable <= 1'b1;
    drain(3000);
  endtask

  // Two keys on one set asked for in turn and back to back, as in the top-level stress
  // run. Each request evicts the other key, so every one misses. The port must hold
  // each later request for the evicted key until the older ones are answered, or the
  // later one misses again while an older request for the key still waits.
  task automatic test_evict();
    int misses;
    l1_delay_min = 1;
    l1_delay_max = 40;
    rsp_ready_percent = 70;
    for (int round = 0; round < 16; round++) begin
      misses = l1_misses;
      request(24'h090000 + 24'(round), 4'h0, 4'($urandom % 16), FMT_BC7);
      request(24'h091000 + 24'(round), 4'h0, 4'($urandom % 16), FMT_BC3);
      request(24'h090000 + 24'(round), 4'h0, 4'($urandom % 16), FMT_BC7);
      request(24'h091000 + 24'(round), 4'h0, 4'($urandom % 16), FMT_BC3);
      drain(2000);
      expect_value("misses", l1_misses - misses, 4);
      misses = l1_misses;
      tile_quads(24'h092000 + 24'(round), 4'h0, 6'd32);
      request(24'h092000 + 24'(round), 4'h0, 4'h1, FMT_BC7);
      request(24'h092000 + 24'(round), 4'h0, 4'hd, 6'd32);
      drain(2000);
      expect_value("misses", l1_misses - misses, 3);
    end
  endtask

  // The pipeline model's counterexamples, replayed as port events.
  task automatic test_model_cases();
    // A refilled slot keeps no older copy in a fill buffer: tile A, then tile B on the
    // same set while A is still referenced, so B fills after A left the queue.
    l1_delay_min = 3;
    l1_delay_max = 3;
    request(24'h070000, 4'h0, 4'h0, FMT_BC7);
    request(24'h070040, 4'h0, 4'h0, FMT_BC7);
    request(24'h070000, 4'h0, 4'h0, FMT_BC7);
    request(24'h070040, 4'h0, 4'h0, FMT_BC7);
    drain(1000);
    // A request held in compare during a decode disable keeps idle low, because it
    // allocates a miss once its set is free.
    l1_delay_min = 20;
    l1_delay_max = 20;
    request(24'h071000, 4'h0, 4'h0, FMT_BC7);
    request(24'h071040, 4'h0, 4'h0, FMT_BC7);
    clocks(4);
    decode_enable <= 1'b0;
    while (!idle) begin
      @(posedge clk);
    end
    clocks(60);
    decode_enable <= 1'b1;
    drain(1000);
  endtask

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    trace = $test$plusargs("trace");
    if ($test$plusargs("late_decode")) begin
      decode_latency = DECODE_LATENCY + 1;
    end
    reset_all(4);
    clocks(2);
    case (test_name)
      "hits": test_hits();
      "stream": test_stream(0, 0);
      "pause": test_stream(120, 60);
      "merge": test_merge();
      "random": test_random(3000, 0);
      "soak": test_random(3000, 1);
      "invalidate": test_invalidate();
      "invalidate_tag_write": test_invalidate_tag_write();
      "reset": test_reset();
      "disable": test_disable();
      "model": test_model_cases();
      "evict": test_evict();
      default: fail({"unknown test ", test_name});
    endcase
    clocks(30);
    if (!idle) begin
      fail("not idle at the end");
    end
    $display("responses %0d, misses %0d, cycles %0d", responses, l1_misses, cycle);
    if (errors == 0) begin
      $display("UNIT PASS %s", test_name);
    end else begin
      $display("UNIT FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_CYCLES * 1.0);
    $display("UNIT FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
