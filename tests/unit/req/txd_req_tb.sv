// Unit testbench of txd_req with filter, L1, decode and bank stand-ins.
module txd_req_tb #(
  parameter int LANES = 4
);
  import txd_pkg::*;

  localparam int WATCHDOG_CYCLES = 200000;
  // Two lanes write a quad every other cycle, the last in cycle 20, and take a block
  // every 8 cycles. Four and eight lanes write the quads in cycles 13 to 16.
  localparam int WRITE_GAP = (LANES == 2) ? 2 : 1;
  localparam int LAST_WRITE = (LANES == 2) ? 20 : 16;
  localparam int BLOCK_CYCLES = (LANES == 2) ? 8 : 4;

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

  txd_req #(
    .LANES(LANES)
  ) dut (.*);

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
  // A block accepted in cycle 0 writes aligned quad q in cycle 13+q, or 14+2q with two lanes.
  int           decode_latency = LAST_WRITE;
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
      age = decode_latency - 1 - WRITE_GAP * (3 - q);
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
    int                     delay;     // idle cycles before it is offered
    int                     serial;    // order of acceptance
    int                     accepted;
    int                     version;
    logic                   alone;     // nothing older outstanding when accepted
    logic [SET_BITS-1:0]    set;
    logic                   predicted; // a miss by the per-set rule
    logic                   allocated;
    logic                   missed;
  } request_t;

  request_t to_send [$];
  request_t outstanding [$];
  int       rsp_ready_percent = 100;
  int       rsp_budget = -1;           // responses still to take, or no limit
  int       accepted_count = 0;
  int       accept_cycle [int];
  int       answer_cycle [int];
  int       allocate_cycle [int];
  logic     ready_at [int];
  int       responses = 0;
  int       hit_latency = 0;
  int       first_response_cycle = 0;
  int       last_response_cycle = 0;
  logic     ready_stalled = 1'b0;      // flt_rsp_ready was low while a response waited
  int       response_cycles [$];

  // MISS RULE
  // A request misses exactly when its key is not the last key allocated on its set,
  // in request order, since the last core reset or completed invalidate. A miss
  // allocates only once every older request on its set has been answered, which is
  // checked at the allocation itself.
  typedef struct {
    logic [ADDR_BITS-1:0]   block;
    logic [FORMAT_BITS-1:0] format;
    logic [TILE_BITS-1:0]   tile;
  } key_t;

  logic set_loaded [SETS];
  key_t set_key [SETS];

  function automatic logic [SET_BITS-1:0] set_of(input logic [ADDR_BITS-1:0] block,
                                                 input logic [TILE_BITS-1:0] tile);
    return {block[4:2] ^ tile[3:1], block[1:0], block[5] ^ tile[0]};
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(input logic [ADDR_BITS-1:0] block,
                                                 input logic [TILE_BITS-1:0] tile,
                                                 input logic [FORMAT_BITS-1:0] format);
    return {block[ADDR_BITS-1:5], tile[3:1], format};
  endfunction

  task automatic clear_sets();
    for (int i = 0; i < SETS; i++) begin
      set_loaded[i] = 1'b0;
    end
  endtask

  initial begin
    clear_sets();
  end

  task automatic predict(inout request_t request);
    key_t key;
    key = '{request.block, request.format, used_tile(request.tile, request.format)};
    request.set = set_of(request.block, key.tile);
    request.predicted = !(set_loaded[request.set] && (set_key[request.set] == key));
    request.allocated = 1'b0;
    request.missed = 1'b0;
    set_loaded[request.set] = 1'b1;
    set_key[request.set] = key;
  endtask

  task automatic take_allocation(input logic [SET_BITS-1:0] set, input logic [TAG_BITS-1:0] tag);
    foreach (outstanding[i]) begin
      if (outstanding[i].predicted && !outstanding[i].allocated) begin
        request_t request;
        request = outstanding[i];
        if ((request.set != set)
            || (tag_of(request.block, used_tile(request.tile, request.format), request.format) != tag)) begin
          fail($sformatf("allocation on set %0d, want the predicted miss of block %06x on set %0d",
                         set, request.block, request.set));
        end
        for (int j = 0; j < i; j++) begin
          if (outstanding[j].set == set) begin
            fail($sformatf("allocation on set %0d while older request %0d on it is unanswered",
                           set, outstanding[j].serial));
          end
        end
        outstanding[i].allocated = 1'b1;
        allocate_cycle[request.serial] = cycle;
        return;
      end
    end
    fail($sformatf("allocation on set %0d that no predicted miss accounts for", set));
  endtask

  task automatic take_miss(input logic [ADDR_BITS-1:0] block, input logic [FORMAT_BITS-1:0] format);
    foreach (outstanding[i]) begin
      if (outstanding[i].allocated && !outstanding[i].missed && (outstanding[i].block == block)
          && (outstanding[i].format == format)) begin
        outstanding[i].missed = 1'b1;
        return;
      end
    end
    fail($sformatf("miss for block %06x format %0d that no predicted miss accounts for", block, format));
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
    ready_at[cycle] = flt_req_ready;
    if (!rst_sync_n) begin
      flt_req_valid <= 1'b0;
      flt_rsp_ready <= 1'b0;
      outstanding.delete();
      clear_sets();
      ready_stalled <= 1'b0;
    end else begin
      if (dut.invalidate_done) begin
        clear_sets();
      end
      if (dut.compare_allocate) begin
        take_allocation(dut.compare_set, dut.compare_tag);
      end
      if (flt_req_valid && flt_req_ready) begin
        request_t sent;
        sent.block = flt_req_block;
        sent.tile = flt_req_tile;
        sent.quad = flt_req_quad;
        sent.format = flt_req_format;
        sent.serial = accepted_count;
        sent.accepted = cycle;
        sent.version = required_version;
        sent.alone = outstanding.size() == 0;
        predict(sent);
        accept_cycle[accepted_count] = cycle;
        accepted_count++;
        outstanding.push_back(sent);
      end
      if ((!flt_req_valid || flt_req_ready) && (to_send.size() > 0) && (to_send[0].delay > 0)) begin
        to_send[0].delay--;
        flt_req_valid <= 1'b0;
      end else if ((!flt_req_valid || flt_req_ready) && (to_send.size() > 0)) begin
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
          answer_cycle[done.serial] = cycle;
          if (done.predicted && !(done.allocated && done.missed)) begin
            fail($sformatf("request %0d answered without its predicted miss", done.serial));
          end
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
        responses <= responses + 1;
        if (rsp_budget > 0) begin
          rsp_budget--;
        end
        last_response_cycle <= cycle;
      end
      if (l1_miss_valid && l1_miss_ready) begin
        take_miss(l1_miss_block, l1_miss_format);
      end
      if (rsp_budget >= 0) begin
        flt_rsp_ready <= rsp_budget > 0;
      end else begin
        flt_rsp_ready <= ($urandom % 100) < rsp_ready_percent;
      end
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
  int   last_block_cycle = -1000;

  always @(posedge clk) begin
    decode_enable_before <= decode_enable;
    if (!rst_sync_n) begin
      last_block_cycle <= -1000;
    end else if (l1_blk_valid && l1_blk_ready) begin
      if (cycle - last_block_cycle < BLOCK_CYCLES) begin
        fail($sformatf("block taken %0d cycles after the one before, under %0d", cycle - last_block_cycle,
                       BLOCK_CYCLES));
      end
      last_block_cycle <= cycle;
    end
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

  // COVERS
  // The bench counts the RTL covers of the request port, and one of its own for a
  // conflict that ends while its request stays in lookup, so that each test can show
  // that it reached its case.
  int   covers [string];
  logic held_conflicting = 1'b0;       // lookup kept a conflicting request into this cycle

  always @(posedge clk) begin
    held_conflicting <= rst_sync_n && dut.lookup_valid && !dut.lookup_go && dut.lookup_conflict;
    if (rst_sync_n) begin
      if (held_conflicting && !dut.lookup_conflict) begin
        covers["lookup_release"]++;
      end
      if (dut.lookup_conflict && dut.accept) begin
        covers["accept_behind_conflict"]++;
      end
      if (dut.lookup_valid && dut.kept_exempt && !dut.exempt_now && dut.lookup_owned) begin
        covers["kept_exemption"]++;
      end
      if (dut.compare_allocate && dut.lookup_same_set && !dut.lookup_same_key && dut.kept_exempt) begin
        covers["kept_exemption_cleared"]++;
      end
      if (dut.compare_go && dut.taken_seen && dut.answer_last && (dut.compare_set == dut.answer_slot)) begin
        covers["owned_in_release_cycle"]++;
      end
      if (dut.lookup_valid && !dut.compare_valid && dut.lookup_owned && dut.lookup_after_key
          && !dut.lookup_issued && !dut.kept_exempt) begin
        covers["exempt_after_compare"]++;
      end
      if (dut.u_queue.issue && dut.u_queue.issued_valid[dut.u_queue.issued_tail] && dut.u_queue.answer
          && (dut.u_queue.issued_head == dut.u_queue.issued_tail)) begin
        covers["issue_into_popped"]++;
      end
    end
  end

  // LOOKUP RECORD
  typedef struct {
    logic                 valid;
    logic [ADDR_BITS-1:0] block;
    logic                 conflict;
    logic                 queue_full;  // response queue or miss queue
  } lookup_state_t;

  lookup_state_t lookup_at [int];

  always @(posedge clk) begin
    lookup_at[cycle] = '{dut.lookup_valid, dut.lookup_block, dut.lookup_conflict,
                         dut.queue_full || dut.miss_full};
  end

  function automatic int cover_count(input string name);
    return covers.exists(name) ? covers[name] : 0;
  endfunction

  // INVALIDATE
  // Memory changes when the invalidate is asked for, and requests accepted after it
  // completes must see the new version.
  logic invalidate_seen = 1'b0;

  task automatic invalidate();
    @(posedge clk);
    invalidate_request <= 1'b1;
    memory_version = memory_version + 1;
    @(posedge clk);
    invalidate_request <= 1'b0;
    @(posedge clk);
    while (invalidate_pending) begin
      @(posedge clk);
    end
    required_version = memory_version;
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
    next.delay = 0;
    next.accepted = 0;
    next.version = 0;
    next.alone = 1'b0;
    to_send.push_back(next);
  endtask

  task automatic request_after(input int delay, input logic [ADDR_BITS-1:0] block,
                               input logic [QUAD_BITS-1:0] quad, input logic [FORMAT_BITS-1:0] format);
    request(block, 4'h0, quad, format);
    to_send[to_send.size() - 1].delay = delay;
  endtask

  task automatic wait_accepted(input int serial);
    while (!accept_cycle.exists(serial)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_answered(input int serial);
    while (!answer_cycle.exists(serial)) begin
      @(posedge clk);
    end
  endtask

  // flt_req_ready in every cycle from first to last
  task automatic expect_ready(input string name, input int first, input int last, input logic value);
    for (int c = first; c <= last; c++) begin
      if (!ready_at.exists(c)) begin
        fail($sformatf("%s: cycle %0d not yet seen", name, c));
        return;
      end
      if (ready_at[c] != value) begin
        fail($sformatf("%s: flt_req_ready is %0d in cycle %0d, want %0d from %0d to %0d",
                       name, ready_at[c], c, value, first, last));
        return;
      end
    end
    $display("check %s: flt_req_ready %0d from %0d to %0d", name, value, first, last);
  endtask

  // the request for block waits in lookup from first to last, with the conflict given
  task automatic expect_lookup(input string name, input logic [ADDR_BITS-1:0] block, input int first,
                               input int last, input logic conflict);
    for (int c = first; c <= last; c++) begin
      if (!lookup_at.exists(c)) begin
        fail($sformatf("%s: cycle %0d not yet seen", name, c));
        return;
      end
      if (!lookup_at[c].valid || (lookup_at[c].block != block)) begin
        fail($sformatf("%s: block %06x is not in lookup in cycle %0d", name, block, c));
        return;
      end
      if (lookup_at[c].conflict != conflict) begin
        fail($sformatf("%s: conflict is %0d in cycle %0d, want %0d from %0d to %0d",
                       name, lookup_at[c].conflict, c, conflict, first, last));
        return;
      end
    end
    $display("check %s: block %06x in lookup with conflict %0d from %0d to %0d", name, block, conflict,
             first, last);
  endtask

  task automatic expect_cover(input string name, input int seen);
    if (cover_count(name) <= seen) begin
      fail($sformatf("cover %s not reached", name));
    end
  endtask

  task automatic show_covers();
    foreach (covers[name]) begin
      $display("cover %s %0d", name, covers[name]);
    end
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

  // new tiles of four quads each, optionally with a pause of flt_rsp_ready or with idle
  // cycles after the first quad of each tile
  task automatic test_stream(input int pause_at, input int pause_length, input int gap);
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
      to_send[to_send.size() - 3].delay = gap;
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
    end else if (gap > 0) begin
      tile_cycles = 4.0 * real'(last_response_cycle - first_response_cycle) / real'(responses - 1);
      $display("FIGURE tile_cycles_gapped %0.2f", tile_cycles);
      tile_cycles = tile_cycles - real'(gap);
    end else begin
      tile_cycles = 4.0 * real'(last_response_cycle - first_response_cycle) / real'(responses - 1);
      $display("FIGURE tile_cycles %0.2f", tile_cycles);
    end
    if (tile_cycles > 1.05 * real'(BLOCK_CYCLES)) begin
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
  // run. In A, B, A, B each request evicts the other key, so every one misses. In
  // A, B, A, A the second A misses again after B and the third merges with it.
  task automatic test_evict();
    int misses;
    int base;
    int early;                         // third request accepted before the first is answered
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
      base = accepted_count;
      misses = l1_misses;
      request(24'h090000 + 24'(round), 4'h0, 4'($urandom % 16), FMT_BC7);
      request(24'h091000 + 24'(round), 4'h0, 4'($urandom % 16), FMT_BC3);
      request(24'h090000 + 24'(round), 4'h0, 4'($urandom % 16), FMT_BC7);
      request(24'h090000 + 24'(round), 4'h0, 4'($urandom % 16), FMT_BC7);
      drain(2000);
      expect_value("misses", l1_misses - misses, 3);
      if (accept_cycle[base + 2] < answer_cycle[base]) begin
        early++;
      end
      misses = l1_misses;
      tile_quads(24'h092000 + 24'(round), 4'h0, 6'd32);
      request(24'h092000 + 24'(round), 4'h0, 4'h1, FMT_BC7);
      request(24'h092000 + 24'(round), 4'h0, 4'hd, 6'd32);
      drain(2000);
      expect_value("misses", l1_misses - misses, 3);
    end
    $display("A, B, A, A with the second A accepted before the first was answered: %0d of 16", early);
    if (early == 0) begin
      fail("the second A was never accepted before the first A was answered");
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

  // Cycle-exact closing of the request port, one case for each cause. Set 0 takes
  // blocks H and J, set 2 block K and set 4 block L, all BC7.
  task automatic test_port();
    localparam logic [ADDR_BITS-1:0] H = 24'h0a0000;
    localparam logic [ADDR_BITS-1:0] J = 24'h0a0040;
    localparam logic [ADDR_BITS-1:0] K = 24'h0a0001;
    localparam logic [ADDR_BITS-1:0] K_OTHER = 24'h0a0041;
    localparam logic [ADDR_BITS-1:0] L = 24'h0a0002;
    localparam logic [ADDR_BITS-1:0] N = 24'h0a0003;
    localparam logic [ADDR_BITS-1:0] X = 24'h0a0104;
    localparam logic [ADDR_BITS-1:0] Z = 24'h0a0105;
    localparam logic [ADDR_BITS-1:0] M = 24'h0a0145;
    int base;
    int a;
    int r;
    int misses;
    int seen;
    logic found;
    l1_delay_min = 10;
    l1_delay_max = 10;
    request(H, 4'h0, 4'h0, FMT_BC7);
    request(K, 4'h0, 4'h0, FMT_BC7);
    request(L, 4'h0, 4'h0, FMT_BC7);
    request(X, 4'h0, 4'h0, FMT_BC7);
    request(M, 4'h0, 4'h0, FMT_BC7);
    drain(1000);
    clocks(4);

    // J behind a resident hit on its set, and K accepted in the cycle after J
    base = accepted_count;
    seen = cover_count("accept_behind_conflict");
    request(H, 4'h0, 4'h5, FMT_BC7);
    request(J, 4'h0, 4'h0, FMT_BC7);
    request(K, 4'h0, 4'h0, FMT_BC7);
    drain(1000);
    a = accept_cycle[base + 1];
    r = answer_cycle[base];
    expect_value("ahead set: accepted after J", accept_cycle[base + 2] - a, 1);
    expect_ready("ahead set", a + 2, r + 2, 1'b0);
    expect_ready("ahead set reopened", r + 3, r + 3, 1'b1);
    expect_cover("accept_behind_conflict", seen);
    clocks(4);

    // H on set 0 owned by a resident hit on J whose response is held
    base = accepted_count;
    rsp_budget = 0;
    request(J, 4'h0, 4'h0, FMT_BC7);
    request_after(8, H, 4'h0, FMT_BC7);
    wait_accepted(base + 1);
    clocks(12);
    rsp_budget = -1;
    drain(1000);
    a = accept_cycle[base + 1];
    r = answer_cycle[base];
    expect_ready("owned set", a + 1, a + 1, 1'b1);
    expect_ready("owned set", a + 2, r + 2, 1'b0);
    expect_ready("owned set reopened", r + 3, r + 3, 1'b1);
    clocks(4);

    // H again while a queued H holds set 0 and K was the last to enter compare, so
    // the second H conflicts although it hits
    base = accepted_count;
    rsp_budget = 0;
    for (int n = 0; n < 5; n++) begin
      request(L, 4'h0, 4'(n), FMT_BC7);
    end
    request(H, 4'h0, 4'h1, FMT_BC7);
    request(K, 4'h0, 4'h2, FMT_BC7);
    request_after(6, H, 4'h3, FMT_BC7);
    wait_accepted(base + 7);
    clocks(8);
    rsp_budget = -1;
    drain(1000);
    a = accept_cycle[base + 7];
    expect_ready("same key, one cycle", a + 1, a + 1, 1'b1);
    expect_ready("same key, one cycle", a + 2, a + 2, 1'b0);
    expect_ready("same key, one cycle", a + 3, a + 5, 1'b1);
    clocks(4);

    // A, B, A: the second A is accepted behind B, conflicts in turn and waits for B
    base = accepted_count;
    misses = l1_misses;
    request(H, 4'h0, 4'h0, FMT_BC7);
    request(J, 4'h0, 4'h0, FMT_BC7);
    request(H, 4'h0, 4'h6, FMT_BC7);
    drain(1000);
    a = accept_cycle[base + 1];
    r = answer_cycle[base + 1];
    expect_value("A, B, A: accepted after B", accept_cycle[base + 2] - a, 1);
    expect_value("A, B, A: misses", l1_misses - misses, 2);
    expect_ready("A, B, A", a + 2, r + 2, 1'b0);
    expect_ready("A, B, A reopened", r + 3, r + 3, 1'b1);
    clocks(4);

    // K2 one cycle after a queued K1 is exempt by the key that left compare
    base = accepted_count;
    seen = cover_count("exempt_after_compare");
    rsp_budget = 0;
    for (int n = 0; n < 5; n++) begin
      request(L, 4'h0, 4'(n), FMT_BC7);
    end
    request(K, 4'h0, 4'h0, FMT_BC7);
    request_after(1, K, 4'h2, FMT_BC7);
    wait_accepted(base + 6);
    clocks(10);
    rsp_budget = -1;
    drain(1000);
    a = accept_cycle[base + 5];
    expect_value("key that left compare: gap", accept_cycle[base + 6] - a, 2);
    expect_ready("key that left compare", a + 1, a + 10, 1'b1);
    expect_cover("exempt_after_compare", seen);
    clocks(4);

    // a new tile with a one-cycle gap after its first quad
    base = accepted_count;
    misses = l1_misses;
    request(N, 4'h0, 4'h0, FMT_BC7);
    request_after(1, N, 4'h2, FMT_BC7);
    request(N, 4'h0, 4'h8, FMT_BC7);
    request(N, 4'h0, 4'ha, FMT_BC7);
    drain(1000);
    expect_value("gapped tile: misses", l1_misses - misses, 1);
    expect_ready("gapped tile", accept_cycle[base] + 1, accept_cycle[base + 3] + 4, 1'b1);
    clocks(4);

    // K3 passes compare in the cycle in which the answer to K2 releases set 2, and
    // J on set 2 must then wait for K3
    base = accepted_count;
    seen = cover_count("owned_in_release_cycle");
    request(K, 4'h0, 4'h0, FMT_BC7);
    request_after(4, K, 4'h5, FMT_BC7);
    request(K_OTHER, 4'h0, 4'h0, FMT_BC7);
    drain(1000);
    expect_cover("owned_in_release_cycle", seen);
    a = accept_cycle[base + 2];
    r = answer_cycle[base + 1];
    expect_ready("release cycle", a + 2, r + 2, 1'b0);
    expect_ready("release cycle reopened", r + 3, r + 3, 1'b1);
    clocks(4);

    // A queued hit on M issues while compare still holds the tag of X. Its issued
    // entry has no known tag, so Z, with that tag on the set of M, conflicts.
    base = accepted_count;
    rsp_budget = 0;
    for (int n = 0; n < 5; n++) begin
      request(L, 4'h0, 4'(n), FMT_BC7);
    end
    request(M, 4'h0, 4'h0, FMT_BC7);
    request(X, 4'h0, 4'h0, FMT_BC7);
    wait_accepted(base + 6);
    clocks(8);
    rsp_budget = 1;
    clocks(12);
    found = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (dut.u_queue.issued_valid[i] && !dut.u_queue.issued_known[i]
          && (dut.u_queue.issued_slot[i] == set_of(Z, 4'h0))
          && (dut.u_queue.issued_tag[i] == tag_of(Z, 4'h0, FMT_BC7))) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail("issued entry with the tag of Z but no known tag was not built");
    end
    request(Z, 4'h0, 4'h0, FMT_BC7);
    wait_accepted(base + 7);
    clocks(6);
    rsp_budget = -1;
    drain(1000);
    a = accept_cycle[base + 7];
    expect_ready("unknown issued tag", a + 1, a + 1, 1'b1);
    expect_ready("unknown issued tag", a + 2, a + 2, 1'b0);
    clocks(4);

    // both queues full and the skid
    seen = 0;
    misses = 0;
    rsp_budget = 0;
    for (int n = 0; n < 40; n++) begin
      request(L, 4'h0, 4'(n % 16), FMT_BC7);
    end
    for (int c = 0; c < 200; c++) begin
      @(posedge clk);
      seen = seen + int'(dut.queue_full);
    end
    rsp_budget = -1;
    drain(2000);
    l1_delay_min = 80;
    l1_delay_max = 80;
    for (int n = 0; n < 12; n++) begin
      request(24'h0a1000 + 24'(n), 4'h0, 4'h0, FMT_BC7);
    end
    for (int c = 0; c < 60; c++) begin
      @(posedge clk);
      misses = misses + int'(dut.miss_full);
    end
    drain(2000);
    if ((seen == 0) || (misses == 0)) begin
      fail("response queue or miss queue never full");
    end
  endtask

  // A request that waits in lookup keeps its exemption after the issued hit that gave
  // it is answered, and loses it when compare allocates its set for another key.
  // Set 0 takes K and J, set 2 takes P and Q, set 4 takes F, all BC7.
  task automatic test_exempt();
    localparam logic [ADDR_BITS-1:0] K = 24'h0b0000;
    localparam logic [ADDR_BITS-1:0] J = 24'h0b0040;
    localparam logic [ADDR_BITS-1:0] P = 24'h0b0001;
    localparam logic [ADDR_BITS-1:0] Q = 24'h0b0041;
    localparam logic [ADDR_BITS-1:0] F = 24'h0b0002;
    int base;
    int a;
    int r;
    int g;
    int kept;
    int cleared;
    l1_delay_min = 10;
    l1_delay_max = 10;
    request(K, 4'h0, 4'h0, FMT_BC7);
    request(P, 4'h0, 4'h0, FMT_BC7);
    request(F, 4'h0, 4'h0, FMT_BC7);
    drain(1000);
    clocks(4);

    // K1 issued, three hits, P1, K2 queued, Z on P's set, X with key K behind Z
    base = accepted_count;
    kept = cover_count("kept_exemption");
    rsp_budget = 0;
    request(K, 4'h0, 4'h0, FMT_BC7);
    request(F, 4'h0, 4'h1, FMT_BC7);
    request(F, 4'h0, 4'h2, FMT_BC7);
    request(F, 4'h0, 4'h4, FMT_BC7);
    request(P, 4'h0, 4'h0, FMT_BC7);
    request(K, 4'h0, 4'h5, FMT_BC7);
    request(Q, 4'h0, 4'h0, FMT_BC7);
    request(K, 4'h0, 4'h6, FMT_BC7);
    wait_accepted(base + 7);
    clocks(10);
    rsp_budget = 5;
    wait_answered(base + 4);
    clocks(20);
    a = accept_cycle[base + 6];
    r = answer_cycle[base + 4];
    expect_value("kept: accepted after Z", accept_cycle[base + 7] - a, 1);
    expect_ready("kept: Z", a + 1, a + 1, 1'b1);
    expect_ready("kept: Z", a + 2, r + 2, 1'b0);
    expect_ready("kept: X keeps its exemption", r + 3, r + 8, 1'b1);
    expect_cover("kept_exemption", kept);
    rsp_budget = -1;
    drain(1000);
    clocks(4);

    // K1 issued, four hits, K2 queued, J on set 0 conflicts and X behind it loses
    // the kept exemption when J allocates
    base = accepted_count;
    cleared = cover_count("kept_exemption_cleared");
    rsp_budget = 0;
    request(K, 4'h0, 4'h0, FMT_BC7);
    for (int n = 0; n < 4; n++) begin
      request(F, 4'h0, 4'(n), FMT_BC7);
    end
    request(K, 4'h0, 4'h5, FMT_BC7);
    request(J, 4'h0, 4'h0, FMT_BC7);
    request(K, 4'h0, 4'h6, FMT_BC7);
    wait_accepted(base + 7);
    clocks(10);
    rsp_budget = 6;
    while (!allocate_cycle.exists(base + 6)) begin
      @(posedge clk);
    end
    clocks(12);
    a = accept_cycle[base + 6];
    g = allocate_cycle[base + 6];
    expect_value("cleared: accepted after J", accept_cycle[base + 7] - a, 1);
    expect_ready("cleared: J and X", a + 2, g + 10, 1'b0);
    expect_cover("kept_exemption_cleared", cleared);
    rsp_budget = -1;
    drain(1000);
  endtask

  // A request that conflicts in lookup and waits there while the last older request on
  // its set is answered in cycle r. It must stop conflicting in r+2, still in lookup,
  // and the port must open in r+3. Set 0 takes H and K, set 2 takes G and J, set 4
  // takes L and set 6 takes C, all BC7.
  task automatic test_lookup_release();
    localparam logic [ADDR_BITS-1:0] H = 24'h0d0000;
    localparam logic [ADDR_BITS-1:0] K = 24'h0d0040;
    localparam logic [ADDR_BITS-1:0] G = 24'h0d0001;
    localparam logic [ADDR_BITS-1:0] J = 24'h0d0041;
    localparam logic [ADDR_BITS-1:0] L = 24'h0d0002;
    localparam logic [ADDR_BITS-1:0] C = 24'h0d0003;
    localparam int FILLERS = 36;
    int base;
    int waiting;
    int a;
    int r;
    int misses;
    int seen;
    l1_delay_min = 10;
    l1_delay_max = 10;
    request(H, 4'h0, 4'h0, FMT_BC7);
    request(G, 4'h0, 4'h0, FMT_BC7);
    request(L, 4'h0, 4'h0, FMT_BC7);
    drain(1000);
    clocks(4);

    // H and 36 hits on L fill the port register, three output places, the issue stage
    // and the response queue, so the miss C waits in compare with K behind it in lookup
    base = accepted_count;
    misses = l1_misses;
    seen = cover_count("lookup_release");
    rsp_budget = 0;
    request(H, 4'h0, 4'h0, FMT_BC7);
    for (int n = 0; n < FILLERS; n++) begin
      request(L, 4'h0, 4'(n % 16), FMT_BC7);
    end
    request(C, 4'h0, 4'h0, FMT_BC7);
    request(K, 4'h0, 4'h5, FMT_BC7);
    waiting = base + FILLERS + 2;
    wait_accepted(waiting);
    clocks(10);
    rsp_budget = -1;
    drain(1000);
    a = accept_cycle[waiting];
    r = answer_cycle[base];
    if (lookup_at[r + 2].queue_full) begin
      fail("full queue: a queue is still full in r+2, so the case is not built");
    end
    expect_lookup("full queue: K", K, a + 1, r + 1, 1'b1);
    expect_lookup("full queue: K released", K, r + 2, r + 3, 1'b0);
    expect_ready("full queue", a + 2, r + 2, 1'b0);
    expect_ready("full queue reopened", r + 3, r + 3, 1'b1);
    expect_value("full queue: K answered after C",
                 int'(answer_cycle[waiting] > answer_cycle[waiting - 1]), 1);
    expect_value("full queue: misses", l1_misses - misses, 2);
    expect_cover("lookup_release", seen);
    clocks(4);

    // G and K answered in r-1 and r. J leaves compare in r+1, so in r+2 only the
    // conflict of H in r+1 keeps the port low.
    base = accepted_count;
    misses = l1_misses;
    seen = cover_count("lookup_release");
    rsp_budget = 0;
    request(G, 4'h0, 4'h0, FMT_BC7);
    request(K, 4'h0, 4'h0, FMT_BC7);
    request(J, 4'h0, 4'h0, FMT_BC7);
    request(H, 4'h0, 4'ha, FMT_BC7);
    waiting = base + 3;
    wait_accepted(waiting);
    clocks(10);
    rsp_budget = -1;
    drain(1000);
    a = accept_cycle[waiting];
    r = answer_cycle[base + 1];
    expect_value("conflict ahead: G answered in r-1", answer_cycle[base], r - 1);
    expect_lookup("conflict ahead: H", H, a + 1, r + 1, 1'b1);
    expect_lookup("conflict ahead: H released", H, r + 2, r + 2, 1'b0);
    expect_ready("conflict ahead", a + 2, r + 2, 1'b0);
    expect_ready("conflict ahead reopened", r + 3, r + 3, 1'b1);
    expect_value("conflict ahead: H answered after J",
                 int'(answer_cycle[waiting] > answer_cycle[waiting - 1]), 1);
    expect_value("conflict ahead: misses", l1_misses - misses, 2);
    expect_cover("lookup_release", seen);
  endtask

  // A core reset while a place is in use and flt_rsp_ready is high. The reset is
  // driven between edges, so that it covers exactly the given number of edges.
  task automatic test_reset_output();
    for (int length = 1; length <= 3; length++) begin
      for (int n = 0; n < 40; n++) begin
        request(24'h0c0000 + 24'(n % 4), 4'h0, 4'(n % 16), FMT_BC7);
      end
      drain(1000);
      for (int n = 0; n < 40; n++) begin
        request(24'h0c0000 + 24'(n % 4), 4'h0, 4'(n % 16), FMT_BC7);
      end
      do begin
        @(posedge clk);
        #0.1;
      end while (!((dut.u_output.count_effective != 2'd0) && flt_rsp_ready));
      rst_sync_n = 1'b0;
      to_send.delete();
      clocks(length);
      #0.1;
      rst_sync_n = 1'b1;
      for (int c = 0; c < 20; c++) begin
        @(posedge clk);
        if (flt_rsp_valid || (dut.u_output.count_effective != 2'd0)) begin
          fail($sformatf("output not empty %0d cycles after a reset of %0d cycles", c, length));
        end
      end
      request(24'h0c0000, 4'h0, 4'h3, FMT_BC7);
      drain(1000);
    end
  endtask

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    trace = $test$plusargs("trace");
    if ($test$plusargs("late_decode")) begin
      decode_latency = LAST_WRITE + 1;
    end
    reset_all(4);
    clocks(2);
    case (test_name)
      "hits": test_hits();
      "stream": test_stream(0, 0, 0);
      "pause": test_stream(120, 60, 0);
      "merge": test_merge();
      "random": test_random(3000, 0);
      "soak": test_random(3000, 1);
      "invalidate": test_invalidate();
      "invalidate_tag_write": test_invalidate_tag_write();
      "reset": test_reset();
      "disable": test_disable();
      "model": test_model_cases();
      "evict": test_evict();
      "port": test_port();
      "exempt": test_exempt();
      "lookup_release": test_lookup_release();
      "reset_output": test_reset_output();
      "stream_gapped": test_stream(0, 0, 1);
      default: fail({"unknown test ", test_name});
    endcase
    clocks(30);
    show_covers();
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
