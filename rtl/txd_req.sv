// Request and tag stage with the miss queue, response order and texel output.
module txd_req
  import txd_pkg::*;
#(
  parameter int LANES = 4
)
(
  input  logic                      clk,
  input  logic                      rst_sync_n,
  input  logic                      scan_en,

  // FILTER QUAD REQUEST
  input  logic                      flt_req_valid,
  output logic                      flt_req_ready,
  input  logic [ADDR_BITS-1:0]      flt_req_block,
  input  logic [TILE_BITS-1:0]      flt_req_tile,
  input  logic [QUAD_BITS-1:0]      flt_req_quad,
  input  logic [FORMAT_BITS-1:0]    flt_req_format,

  // FILTER TEXELS
  output logic                      flt_rsp_valid,
  input  logic                      flt_rsp_ready,
  output logic [QUAD_DATA_BITS-1:0] flt_rsp_data,

  // L1 MISS REQUEST
  output logic                      l1_miss_valid,
  input  logic                      l1_miss_ready,
  output logic [ADDR_BITS-1:0]      l1_miss_block,
  output logic [FORMAT_BITS-1:0]    l1_miss_format,
  output logic [ID_BITS-1:0]        l1_miss_id,

  // L1 BLOCK RETURN
  input  logic                      l1_blk_valid,
  output logic                      l1_blk_ready,
  input  logic [ID_BITS-1:0]        l1_blk_id,

  // DECODE START
  output logic                      blk_transfer,
  output logic                      blk_accept,
  output logic [SET_BITS-1:0]       blk_slot,
  output logic [TILE_BITS-1:0]      blk_tile,
  output logic [ID_BITS-1:0]        blk_id,

  // FILL WRITES
  input  logic                      fill_valid,
  input  logic [SET_BITS-1:0]       fill_slot,
  input  logic [1:0]                fill_quad,
  input  logic [QUAD_DATA_BITS-1:0] fill_data,
  input  logic                      fill_last,
  input  logic [ID_BITS-1:0]        fill_id,

  // BANK READ
  output logic                      bank_read_valid,
  output logic [31:0]               bank_read_address,
  output logic [QUAD_BITS-1:0]      bank_read_origin,
  input  logic                      bank_read_grant,
  input  logic [QUAD_DATA_BITS-1:0] bank_read_data,

  // TAG SRAM
  output logic                      tags_enable,
  output logic                      tags_write,
  output logic [SET_BITS-1:0]       tags_address,
  output logic [TAG_BITS-1:0]       tags_write_data,
  input  logic [TAG_BITS-1:0]       tags_read_data,

  // CONTROL AND STATUS
  input  logic                      decode_enable,
  input  logic                      invalidate_request,
  output logic                      invalidate_pending,
  output logic                      idle
);

  localparam int QUEUE_DEPTH = 32;
  localparam int OUTPUT_DEPTH = 3;
  // The block port takes at most one block in the cycles that a tile holds the lane
  // sequencer; the last fill write of a tile comes a fixed time after its block.
  localparam int BLOCK_SPACING = tile_cycles(LANES);
  localparam int SPACING_BITS = $clog2(BLOCK_SPACING);
  localparam int LAST_WRITE = last_write_latency(LANES);

  // KEY, SET AND TAG
  // The key is {block, tile, format} with the tile bits that the format does not use
  // cleared. The set is {block[4:2] ^ tile[3:1], block[1:0], block[5] ^ tile[0]} and
  // the tag {block[23:5], tile[3:1], format}, so that set and tag give back the key,
  // both halves of an 8-byte word and the tiles of a footprint take different sets,
  // and 16-byte formats use every set. The stages keep the key as tag and set.
  function automatic logic [KEY_BITS-1:0] tag_and_set(input logic [ADDR_BITS-1:0] block,
                                                      input logic [TILE_BITS-1:0] tile,
                                                      input logic [FORMAT_BITS-1:0] format);
    return {block[ADDR_BITS-1:5], tile[3:1], format, block[4:2] ^ tile[3:1], block[1:0], block[5] ^ tile[0]};
  endfunction

  function automatic logic [QUAD_BITS-1:0] clamp_origin(input logic [QUAD_BITS-1:0] quad);
    logic [QUAD_BITS-1:0] origin;
    origin[1:0] = (quad[1:0] == 2'd3) ? 2'd2 : quad[1:0];
    origin[3:2] = (quad[3:2] == 2'd3) ? 2'd2 : quad[3:2];
    return origin;
  endfunction

  function automatic logic [31:0] bank_addresses(input logic [SET_BITS-1:0] slot,
                                                 input logic [QUAD_BITS-1:0] origin);
    logic [31:0] addresses;
    int x;
    int y;
    for (int b = 0; b < 4; b++) begin
      x = int'(origin[1:0]) + ((b % 2) ^ int'(origin[0]));
      y = int'(origin[3:2]) + ((b / 2) ^ int'(origin[2]));
      addresses[8 * b +: 8] = {slot, 1'(y / 2), 1'(x / 2)};
    end
    return addresses;
  endfunction

  // STATE
  logic                      request_ready;
  logic                      skid_valid;
  logic [ADDR_BITS-1:0]      skid_block;
  logic [TILE_BITS-1:0]      skid_tile;             // unused tile bits cleared
  logic [FORMAT_BITS-1:0]    skid_format;
  logic [QUAD_BITS-1:0]      skid_quad;
  logic                      lookup_valid;
  logic [ADDR_BITS-1:0]      lookup_block;
  logic [TILE_BITS-1:0]      lookup_tile;
  logic [FORMAT_BITS-1:0]    lookup_format;
  logic [QUAD_BITS-1:0]      lookup_quad;
  logic                      compare_valid;
  logic                      compare_loaded;        // compare_tag and compare_set hold a request
  logic [TAG_BITS-1:0]       compare_tag;
  logic [SET_BITS-1:0]       compare_set;
  logic [QUAD_BITS-1:0]      compare_origin;
  logic                      compare_matched;       // key found in a miss entry or in compare
  logic                      compare_hold;          // stalled before, outcome stored
  logic                      compare_stored_match;
  logic                      compare_conflict;      // set held by an older request for another key
  logic                      kept_exempt;           // exemption kept while waiting in lookup
  logic [SETS-1:0]           tag_valid;
  logic [SETS-1:0]           fill_pending;
  logic [SETS-1:0]           set_owned;             // a request past compare waits on the set
  logic                      issue_valid;
  logic [SET_BITS-1:0]       issue_slot;
  logic [QUAD_BITS-1:0]      issue_origin;
  logic                      issue_waiter;
  logic                      issue_from_buffer;
  logic                      issue_buffer;
  logic                      read_valid;
  logic                      read_from_buffer;
  logic [QUAD_DATA_BITS-1:0] read_data;
  logic                      block_ready;
  logic [SPACING_BITS-1:0]   block_spacing;
  logic                      invalidate_waiting;
  logic                      idle_status;

  // UNIT SIGNALS
  logic                      accept;
  logic                      request_astc;          // all tile bits take part in the key
  logic                      request_half;          // tile bit 0 takes part
  logic [TILE_BITS-1:0]      request_tile;
  logic [TAG_BITS-1:0]       lookup_tag;
  logic [SET_BITS-1:0]       lookup_set;
  logic [QUAD_BITS-1:0]      lookup_origin;
  logic                      lookup_same_set;
  logic                      lookup_same_key;
  logic                      lookup_after_key;      // key of the last request to enter compare
  logic                      lookup_match;
  logic                      lookup_read;
  logic                      lookup_go;
  logic                      lookup_free;
  logic                      lookup_conflict;
  logic                      lookup_owned;
  logic                      lookup_issued;         // key of a hit issued from compare
  logic                      exempt_now;
  logic                      lookup_exempt;
  logic                      skid_next_valid;
  logic [SET_BITS-1:0]       answer_slot;
  logic                      answer_last;
  logic                      compare_tag_hit;
  logic                      compare_match;
  logic                      compare_busy;
  logic                      compare_go;
  logic                      compare_allocate;
  logic                      compare_waiter;
  logic                      miss_lookup_match;
  logic                      miss_set_busy;
  logic                      miss_full;
  logic                      miss_empty;
  logic                      tag_write_request;
  logic                      tag_write_grant;
  logic [TAG_BITS-1:0]       tag_write_tag;
  logic [SET_BITS-1:0]       tag_write_set;
  logic                      queue_push;
  logic                      queue_head_valid;
  logic [SET_BITS-1:0]       queue_head_slot;
  logic [QUAD_BITS-1:0]      queue_head_origin;
  logic                      queue_head_waiter;
  logic                      queue_full;
  logic [SET_BITS-1:0]       candidate_slot;
  logic [QUAD_BITS-1:0]      candidate_origin;
  logic                      candidate_waiter;
  logic                      candidate_pending;
  logic [1:0]                buffer_hit;
  logic [1:0]                buffer_restart;
  logic                      candidate_from_buffer;
  logic                      place_free;
  logic                      issue_lost;
  logic                      issue_done;
  logic                      issue_free;
  logic                      issue_new;
  logic                      issue_from_queue;
  logic                      issue_bypass;
  logic                      taken_seen;            // response taken in the cycle before
  logic                      throttle;
  logic                      block_transfer;
  logic [SPACING_BITS-1:0]   block_spacing_next;
  logic                      invalidate_done;
  logic [QUAD_DATA_BITS-1:0] buffer_read_data;
  logic                      read_capture_clk;
  logic                      skid_clk;
  logic                      lookup_clk;
  logic                      compare_clk;
  logic                      output_valid;

  // REQUEST PORT
  // Ready comes from a register, because the conflict flags do not fit in the quad
  // port's input budget. A conflict therefore closes the port one cycle after it is
  // seen, and one more request can be accepted behind a conflicting one.
  assign flt_req_ready = request_ready && rst_sync_n;
  assign accept = flt_req_valid && flt_req_ready;
  assign lookup_free = !lookup_valid || lookup_go;
  assign skid_next_valid = (skid_valid || accept) && !lookup_free;

  // tile mask ahead of the skid and lookup registers
  assign request_astc = flt_req_format[5] && (flt_req_format[3:0] < 4'(ASTC_FOOTPRINTS));
  assign request_half = format_is_half(flt_req_format);
  assign request_tile = {flt_req_tile[3:1] & {3{request_astc}}, flt_req_tile[0] && (request_astc || request_half)};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      skid_valid <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      skid_valid <= skid_next_valid;
      if (lookup_free) begin
        lookup_valid <= skid_valid || accept;
      end
    end
  end

  // The skid and lookup gates open on internal state alone, so the skid loads the
  // port in every cycle while empty and lookup in every cycle while free. This keeps
  // flt_req_valid off the gate enables at the cost of idle clocking.
  txd_clock_gate u_skid_gate (
    .clk(clk),
    .enable(!skid_valid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_block <= flt_req_block;
    skid_tile <= request_tile;
    skid_format <= flt_req_format;
    skid_quad <= flt_req_quad;
  end

  txd_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(lookup_free),
    .test_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    if (skid_valid) begin
      lookup_block <= skid_block;
      lookup_tile <= skid_tile;
      lookup_format <= skid_format;
      lookup_quad <= skid_quad;
    end else begin
      lookup_block <= flt_req_block;
      lookup_tile <= request_tile;
      lookup_format <= flt_req_format;
      lookup_quad <= flt_req_quad;
    end
  end

  // LOOKUP
  // A request whose key is in a miss entry or in compare needs no tag read, which
  // leaves the port to the tag writes. While compare holds a stalled request the
  // lookup does not read either, because that stall may wait for a tag write.
  assign {lookup_tag, lookup_set} = tag_and_set(lookup_block, lookup_tile, lookup_format);
  assign lookup_origin = clamp_origin(lookup_quad);

  assign lookup_same_set = compare_valid && (compare_set == lookup_set);
  assign lookup_same_key = lookup_same_set && (compare_tag == lookup_tag);
  assign lookup_match = miss_lookup_match || lookup_same_key;
  assign lookup_read = lookup_valid && !lookup_match && !compare_hold;
  assign lookup_go = lookup_valid && (lookup_match || lookup_read) && (!compare_valid || compare_go);

  // SET CONFLICTS
  // Every request that waits on an owned set asks for the tile that the set holds or
  // will hold, so a request with the key of the last request to enter compare or of
  // a hit issued from compare asks for it too. The compare registers keep the last
  // request after it leaves, and no request has passed compare since. Any other
  // request on an owned set, or on the set of compare with another key, conflicts.
  assign lookup_after_key = compare_loaded && (compare_set == lookup_set) && (compare_tag == lookup_tag);
  assign lookup_owned = set_owned[lookup_set];
  assign exempt_now = lookup_after_key || lookup_issued;
  assign lookup_exempt = exempt_now || kept_exempt;
  assign lookup_conflict = lookup_valid && (lookup_same_set ? !lookup_same_key
                                                            : (lookup_owned && !lookup_exempt));

  // A waiting request keeps its exemption when the issued hit that gave it is
  // answered, because another request for its key may still hold the set. It loses it
  // when compare allocates the set for another key, as only compare allocates and
  // the request there is the one just ahead.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      kept_exempt <= 1'b0;
    end else if (lookup_free) begin
      kept_exempt <= 1'b0;
    end else begin
      kept_exempt <= lookup_exempt && !(compare_allocate && lookup_same_set && !lookup_same_key);
    end
  end

  // TAG PORT
  assign tag_write_grant = tag_write_request && !lookup_read;
  assign tags_enable = lookup_read || tag_write_grant;
  assign tags_write = !lookup_read;
  assign tags_address = lookup_read ? lookup_set : tag_write_set;
  assign tags_write_data = tag_write_tag;

  // COMPARE
  assign compare_tag_hit = tag_valid[compare_set] && (tags_read_data == compare_tag);
  assign compare_match = compare_hold ? compare_stored_match : (compare_matched || compare_tag_hit);
  assign compare_busy = fill_pending[compare_set] || miss_set_busy || set_owned[compare_set];
  assign compare_go = compare_valid && !queue_full
                      && (compare_match || (!compare_busy && !miss_full));
  assign compare_allocate = compare_go && !compare_match;
  assign compare_waiter = fill_pending[compare_set] || compare_allocate;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      compare_valid <= 1'b0;
      compare_loaded <= 1'b0;
      compare_hold <= 1'b0;
    end else if (lookup_go) begin
      compare_valid <= 1'b1;
      compare_loaded <= 1'b1;
      compare_hold <= 1'b0;
    end else if (compare_go) begin
      compare_valid <= 1'b0;
      compare_hold <= 1'b0;
    end else if (compare_valid) begin
      compare_hold <= 1'b1;
    end
  end

  txd_clock_gate u_compare_gate (
    .clk(clk),
    .enable(lookup_go),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_tag <= lookup_tag;
    compare_set <= lookup_set;
    compare_origin <= lookup_origin;
    compare_matched <= lookup_match;
    compare_conflict <= lookup_conflict;
  end

  always_ff @(posedge clk) begin
    if (compare_valid && !compare_hold) begin
      compare_stored_match <= compare_match;
    end
  end

  // VALID, FILL PENDING AND OWNED BITS
  // A set is owned from the compare of a request on it until the cycle after the
  // filter has taken the texels of the last such request. The set wins over the clear.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tag_valid <= '0;
      fill_pending <= '0;
      set_owned <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (compare_go && (compare_set == SET_BITS'(s))) begin
          set_owned[s] <= 1'b1;
        end else if (taken_seen && answer_last && (answer_slot == SET_BITS'(s))) begin
          set_owned[s] <= 1'b0;
        end
        if (invalidate_done) begin
          tag_valid[s] <= 1'b0;
        end else if (compare_allocate && (compare_set == SET_BITS'(s))) begin
          tag_valid[s] <= 1'b0;
        end else if (tag_write_grant && (tag_write_set == SET_BITS'(s))) begin
          tag_valid[s] <= 1'b1;
        end
        if (compare_allocate && (compare_set == SET_BITS'(s))) begin
          fill_pending[s] <= 1'b1;
        end else if (fill_valid && fill_last && (fill_slot == SET_BITS'(s))) begin
          fill_pending[s] <= 1'b0;
        end
      end
    end
  end

  // MISS QUEUE
  txd_req_miss u_miss (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .lookup_tag(lookup_tag),
    .lookup_set(lookup_set),
    .lookup_match(miss_lookup_match),
    .compare_set(compare_set),
    .set_busy(miss_set_busy),
    .allocate(compare_allocate),
    .allocate_tag(compare_tag),
    .allocate_set(compare_set),
    .full(miss_full),
    .empty(miss_empty),
    .tag_write_request(tag_write_request),
    .tag_write_tag(tag_write_tag),
    .tag_write_set(tag_write_set),
    .tag_write_grant(tag_write_grant),
    .l1_miss_valid(l1_miss_valid),
    .l1_miss_ready(l1_miss_ready),
    .l1_miss_block(l1_miss_block),
    .l1_miss_format(l1_miss_format),
    .l1_miss_id(l1_miss_id),
    .block_transfer(block_transfer),
    .block_id(l1_blk_id),
    .blk_accept(blk_accept),
    .blk_slot(blk_slot),
    .blk_tile(blk_tile)
  );

  assign blk_id = l1_blk_id;

  // RESPONSE QUEUE
  // A hit that can issue as it leaves compare goes straight to the issue stage, which
  // gives the six-cycle hit when nothing older waits.
  assign queue_push = compare_go && !issue_bypass;

  txd_req_queue #(
    .DEPTH(QUEUE_DEPTH),
    .ISSUED_DEPTH(OUTPUT_DEPTH + 2)
  ) u_queue (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .push(queue_push),
    .push_slot(compare_set),
    .push_origin(compare_origin),
    .push_waiter(compare_waiter),
    .pop(issue_from_queue),
    .head_valid(queue_head_valid),
    .head_slot(queue_head_slot),
    .head_origin(queue_head_origin),
    .head_waiter(queue_head_waiter),
    .full(queue_full),
    .issue(issue_new),
    .issue_slot(candidate_slot),
    .issue_tag(compare_tag),
    .issue_tag_known(issue_bypass),
    .answer(taken_seen),
    .probe_tag(lookup_tag),
    .probe_set(lookup_set),
    .probe_issued(lookup_issued),
    .answer_slot(answer_slot),
    .answer_last(answer_last),
    .allocate(compare_allocate),
    .allocate_set(compare_set)
  );

  // ISSUE
  // The issue stage reads only when the output has a place for the data two cycles on,
  // counting the read in flight but no response, so the late flt_rsp_ready reaches no
  // issue or queue enable. A buffer read whose buffer restarts while it waits falls
  // back to the banks, which keep the tile while its set is referenced. A restart in
  // the cycle of the read itself is harmless, as the read sees the old texels.
  assign candidate_slot = queue_head_valid ? queue_head_slot : compare_set;
  assign candidate_origin = queue_head_valid ? queue_head_origin : compare_origin;
  assign candidate_waiter = queue_head_valid ? queue_head_waiter : compare_waiter;
  assign candidate_pending = fill_pending[candidate_slot];
  assign candidate_from_buffer = |buffer_hit;

  assign issue_done = issue_valid && place_free && (issue_from_buffer || bank_read_grant);
  assign issue_lost = issue_valid && !issue_done && issue_from_buffer && buffer_restart[issue_buffer];
  assign issue_free = !issue_valid || issue_done;
  assign issue_from_queue = queue_head_valid && !candidate_pending && issue_free;
  assign issue_bypass = !queue_head_valid && compare_go && compare_match && !candidate_pending
                        && issue_free;
  assign issue_new = issue_from_queue || issue_bypass;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      issue_valid <= 1'b0;
    end else if (issue_new) begin
      issue_valid <= 1'b1;
    end else if (issue_done) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_new) begin
      issue_slot <= candidate_slot;
      issue_origin <= candidate_origin;
      issue_waiter <= candidate_waiter;
      issue_from_buffer <= candidate_from_buffer;
      issue_buffer <= buffer_hit[1];
    end else if (issue_lost) begin
      issue_from_buffer <= 1'b0;
    end
  end

  assign bank_read_valid = issue_valid && !issue_from_buffer && place_free;
  assign bank_read_address = bank_addresses(issue_slot, issue_origin);
  assign bank_read_origin = issue_origin;

  // FILL BUFFERS
  txd_req_fill_buffer #(
    .LANES(LANES)
  ) u_fill_buffer (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_quad(fill_quad),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .lookup_slot(candidate_slot),
    .lookup_hit(buffer_hit),
    .restart(buffer_restart),
    .read_buffer(issue_buffer),
    .read_origin(issue_origin),
    .read_data(buffer_read_data)
  );

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_done;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_done) begin
      read_from_buffer <= issue_from_buffer;
    end
  end

  txd_clock_gate u_read_gate (
    .clk(clk),
    .enable(issue_done && issue_from_buffer),
    .test_enable(scan_en),
    .gated_clk(read_capture_clk)
  );

  always_ff @(posedge read_capture_clk) begin
    read_data <= buffer_read_data;
  end

  // OUTPUT
  txd_req_output u_output (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .scan_en(scan_en),
    .push(read_valid),
    .push_data(read_from_buffer ? read_data : bank_read_data),
    .ready(flt_rsp_ready),
    .valid(output_valid),
    .data(flt_rsp_data),
    .read_valid(read_valid),
    .place_free(place_free),
    .taken_seen(taken_seen)
  );

  assign flt_rsp_valid = output_valid && rst_sync_n;

  // L1 BLOCK PORT
  // Blocks are held while the oldest waiting request needs a bank read for a tile that
  // has left both fill buffers. Fills would otherwise take every bank cycle while the
  // head falls further behind, and a stream of new tiles would stay at half rate.
  assign throttle = (queue_head_valid && queue_head_waiter && !candidate_pending
                     && !candidate_from_buffer)
                    || (issue_valid && !issue_from_buffer && issue_waiter);
  assign block_transfer = l1_blk_valid && l1_blk_ready;
  assign blk_transfer = block_transfer;
  assign l1_blk_ready = block_ready && rst_sync_n;

  always_comb begin
    if (block_transfer) begin
      block_spacing_next = SPACING_BITS'(BLOCK_SPACING - 1);
    end else if (block_spacing != '0) begin
      block_spacing_next = block_spacing - SPACING_BITS'(1);
    end else begin
      block_spacing_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      block_spacing <= '0;
      block_ready <= 1'b0;
    end else begin
      block_spacing <= block_spacing_next;
      block_ready <= (block_spacing_next == '0) && !throttle;
    end
  end

  // INVALIDATE AND STATUS
  assign invalidate_done = invalidate_waiting && miss_empty && !(|fill_pending)
                           && !skid_valid && !lookup_valid && !compare_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      invalidate_waiting <= 1'b0;
      request_ready <= 1'b0;
      idle_status <= 1'b0;
    end else begin
      invalidate_waiting <= invalidate_request || (invalidate_waiting && !invalidate_done);
      request_ready <= !skid_next_valid && !queue_full && !miss_full && decode_enable
                       && !invalidate_request && !(invalidate_waiting && !invalidate_done)
                       && !lookup_conflict && !(compare_valid && compare_conflict && !compare_go);
      idle_status <= miss_empty && !(|fill_pending) && !skid_valid && !lookup_valid
                     && !compare_valid;
    end
  end

  assign invalidate_pending = invalidate_waiting;
  assign idle = idle_status;

  // ASSERTIONS
  a_skid_free: assert property (@(posedge clk) disable iff (!rst_sync_n)
    accept |-> !skid_valid);
  a_allocate_free_slot: assert property (@(posedge clk) disable iff (!rst_sync_n)
    compare_allocate |-> !fill_pending[compare_set] && !miss_set_busy);
  a_fill_of_pending_slot: assert property (@(posedge clk) disable iff (!rst_sync_n)
    fill_valid |-> fill_pending[fill_slot]);
  a_one_buffer_hit: assert property (@(posedge clk) disable iff (!rst_sync_n)
    $onehot0(buffer_hit));
  a_bank_data_after_read: assert property (@(posedge clk) disable iff (!rst_sync_n)
    read_valid && !read_from_buffer |-> $past(bank_read_valid && bank_read_grant));
  // A core reset clears the pipeline, so a transfer before it does not count: the check
  // passes when the core reset was active at an edge between the two transfers. The
  // terms cover the 16 cycles of a one-lane tile; those at k and beyond are false.
  // verilator lint_off TICKCOUNT
  for (genvar k = 1; k < BLOCK_SPACING; k++) begin : g_block_spacing
    a_block_spacing: assert property (@(posedge clk) disable iff (!rst_sync_n)
      block_transfer && $past(block_transfer, k)
      |-> (k > 1 && !$past(rst_sync_n, 1)) || (k > 2 && !$past(rst_sync_n, 2))
          || (k > 3 && !$past(rst_sync_n, 3)) || (k > 4 && !$past(rst_sync_n, 4))
          || (k > 5 && !$past(rst_sync_n, 5)) || (k > 6 && !$past(rst_sync_n, 6))
          || (k > 7 && !$past(rst_sync_n, 7)) || (k > 8 && !$past(rst_sync_n, 8))
          || (k > 9 && !$past(rst_sync_n, 9)) || (k > 10 && !$past(rst_sync_n, 10))
          || (k > 11 && !$past(rst_sync_n, 11)) || (k > 12 && !$past(rst_sync_n, 12))
          || (k > 13 && !$past(rst_sync_n, 13)) || (k > 14 && !$past(rst_sync_n, 14)));
  end
  a_decode_latency: assert property (@(posedge clk) disable iff (!rst_sync_n)
    fill_valid && fill_last |-> $past(blk_accept, LAST_WRITE)
                                && (fill_slot == $past(blk_slot, LAST_WRITE))
                                && (fill_id == $past(blk_id, LAST_WRITE)));
  // verilator lint_on TICKCOUNT
  a_invalidate_clean: assert property (@(posedge clk) disable iff (!rst_sync_n)
    invalidate_done |-> !tag_write_grant && !compare_allocate);
  a_ready_after_lookup_conflict: assert property (@(posedge clk) disable iff (!rst_sync_n)
    $past(lookup_conflict) |-> !flt_req_ready);
  a_ready_after_compare_conflict: assert property (@(posedge clk) disable iff (!rst_sync_n)
    $past(compare_valid && compare_conflict && !compare_go) |-> !flt_req_ready);
  c_accept_behind_conflict: cover property (@(posedge clk) disable iff (!rst_sync_n)
    lookup_conflict && accept);
  c_kept_exemption: cover property (@(posedge clk) disable iff (!rst_sync_n)
    lookup_valid && kept_exempt && !exempt_now && lookup_owned);
  c_kept_exemption_cleared: cover property (@(posedge clk) disable iff (!rst_sync_n)
    compare_allocate && lookup_same_set && !lookup_same_key && kept_exempt);
  c_owned_in_release_cycle: cover property (@(posedge clk) disable iff (!rst_sync_n)
    compare_go && taken_seen && answer_last && (compare_set == answer_slot));
  c_exempt_after_compare: cover property (@(posedge clk) disable iff (!rst_sync_n)
    lookup_valid && !compare_valid && lookup_owned && lookup_after_key && !lookup_issued && !kept_exempt);

endmodule
