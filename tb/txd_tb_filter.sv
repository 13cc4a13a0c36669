// Filter model of the testbench: sends quad requests, checks every response and every L1 miss.
// Bench state is kept with blocking assignments in clocked processes, and the ports are also driven at reset edges.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
module txd_tb_filter (
  input  logic         clk,
  input  logic         rst_n,
  output logic         flt_req_valid,
  input  logic         flt_req_ready,
  output logic [23:0]  flt_req_block,
  output logic [3:0]   flt_req_tile,
  output logic [3:0]   flt_req_quad,
  output logic [5:0]   flt_req_format,
  input  logic         flt_rsp_valid,
  output logic         flt_rsp_ready,
  input  logic [255:0] flt_rsp_data,
  input  logic         l1_miss_valid,
  input  logic         l1_miss_ready,
  input  logic [23:0]  l1_miss_block,
  input  logic [5:0]   l1_miss_format
);

  localparam logic [7:0] CERTAIN_HIT = 8'h01;
  localparam logic [7:0] TILE_STREAM = 8'h02;
  localparam logic [7:0] HIT_STREAM = 8'h04;
  localparam logic [7:0] PAUSE_STREAM = 8'h08;
  localparam logic [7:0] LATENCY_PROBE = 8'h10;
  localparam int STREAMS = 3;
  localparam logic [7:0] STREAM_FLAGS [STREAMS] = '{TILE_STREAM, HIT_STREAM, PAUSE_STREAM};

  typedef enum int {
    HIT,
    MISS,
    EITHER
  } outcome_t;

  typedef struct {
    int           index;        // record number in the vector file
    logic [23:0]  block;
    logic [3:0]   tile;
    logic [3:0]   quad;
    logic [5:0]   format;
    logic [255:0] expected;
    logic [7:0]   flags;
    logic [31:0]  ready_pattern;  // flt_req_ready after the request transfer, then after the response transfer
    longint       accepted;
    bit           alone;        // no older request waiting when it was accepted
    longint       stalls;       // response stall count when it was accepted
    int           set;
    outcome_t     outcome;
    bit           missed;       // an L1 miss has been taken for it
  } request_t;

  typedef struct {
    logic [23:0] block;
    logic [5:0]  format;
    logic [3:0]  tile;
  } key_t;

  // Key of the last allocation on a set, in request order.
  typedef struct {
    bit   valid;
    bit   certain;              // not written since an invalidate that may have cleared it
    int   epoch;                // invalidates started before it was written
    key_t key;
  } set_entry_t;

  // Two bits for each of the 8 cycles after a transfer: whether flt_req_ready is checked, then its value.
  typedef struct {
    int          index;
    longint      reference;
    logic [15:0] pattern;
  } ready_check_t;

  // What the driver does next: offer a request, idle a number of cycles, stall responses,
  // or take a number of responses and then hold flt_rsp_ready low.
  typedef enum int {
    OFFER,
    IDLE,
    STALL,
    TAKE
  } step_kind_t;

  typedef struct {
    step_kind_t kind;
    int         cycles;
    request_t   request;
  } step_t;

  // STATE
  int errors = 0;
  longint cycle = 0;
  longint unsigned random_state = 64'h6A09_E667_F3BC_C908;
  request_t waiting [$];
  step_t plan [$];
  bit offering = 1'b0;
  int idle_left = 0;
  set_entry_t sets [64];
  key_t spare_misses [$];       // misses taken by a request that may have hit
  ready_check_t ready_checks [$];
  int epoch = 0;
  longint accepted_count = 0;
  longint response_count = 0;
  longint miss_count = 0;
  longint misses_since_check = 0;
  longint stall_count = 0;
  bit closed = 1'b0;            // request port must be closed
  bit invalidating = 1'b0;      // valid bits may be cleared between any two acceptances
  int ready_percent = 100;
  int pause = 0;
  bit holding = 1'b0;
  int take_left = 0;
  longint ready_check_count = 0;

  // FIGURES
  int hit_latency = -1;
  int latency_samples = 0;
  longint stream_first [STREAMS];
  longint stream_last [STREAMS];
  longint stream_count [STREAMS];
  longint pause_cycles [$];

  // PORT REGISTERS
  logic         valid_q = 1'b0;
  logic [23:0]  block_q = '0;
  logic [3:0]   tile_q = '0;
  logic [3:0]   quad_q = '0;
  logic [5:0]   format_q = '0;
  request_t     offered_q;
  logic         ready_q = 1'b1;
  logic         pending_q = 1'b0;
  logic [255:0] data_q = '0;

  // While rst_n is low a request is offered, so that a transfer would show.
  assign flt_req_valid = valid_q || !rst_n;
  assign flt_req_block = block_q;
  assign flt_req_tile = tile_q;
  assign flt_req_quad = quad_q;
  assign flt_req_format = format_q;
  assign flt_rsp_ready = ready_q;

  function automatic void report(input string text);
    errors++;
    $display("FAIL filter cycle %0d: %s", cycle, text);
  endfunction

  function automatic int unsigned random_below(input int unsigned bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % 64'(bound));
  endfunction

  function automatic void seed(input int value);
    random_state = 64'h6A09_E667_F3BC_C908 ^ (64'(value) * 64'h0000_0100_0000_01B3);
    void'(random_below(2));
  endfunction

  // Tile bits that take part in the key: all for ASTC, bit 0 for 8-byte formats.
  function automatic logic [3:0] key_tile(input logic [5:0] format, input logic [3:0] tile);
    if (format[5] && format[3:0] < 4'd14) begin
      return tile;
    end
    if (format inside {6'd0, 6'd3, 6'd4, 6'd10, 6'd11, 6'd13, 6'd14}) begin
      return {3'd0, tile[0]};
    end
    return 4'd0;
  endfunction

  function automatic string describe(input request_t request);
    return $sformatf("request %0d (block %h tile %0d quad %0d format %0d)", request.index, request.block,
                     request.tile, request.quad, request.format);
  endfunction

  // Set of a key: {block[4:2] xor tile[3:1], block[1:0], block[5] xor tile[0]}.
  function automatic int set_of(input key_t key);
    return int'({key.block[4:2] ^ key.tile[3:1], key.block[1:0], key.block[5] ^ key.tile[0]});
  endfunction

  function automatic key_t key_of(input request_t request);
    return '{request.block, request.format, key_tile(request.format, request.tile)};
  endfunction

  // A request misses when its key is not that of the last allocation on its set. While an
  // invalidate may clear the set between two acceptances, a key that would hit may also miss.
  function automatic void predict(inout request_t request);
    key_t key;
    key = key_of(request);
    request.set = set_of(key);
    request.missed = 1'b0;
    if (!sets[request.set].valid || sets[request.set].key != key) begin
      request.outcome = MISS;
    end else if (sets[request.set].certain && !invalidating) begin
      request.outcome = HIT;
    end else begin
      request.outcome = EITHER;
    end
    sets[request.set] = '{1'b1, !invalidating, epoch, key};
  endfunction

  // With decode disabled the port stays closed until the valid bits are cleared, so the
  // clear falls between the acceptances before the write and those after it.
  function automatic void start_invalidate(input bit decode_off);
    epoch++;
    if (decode_off) begin
      foreach (sets[set]) begin
        sets[set].valid = 1'b0;
      end
    end else begin
      invalidating = 1'b1;
    end
  endfunction

  // Sets written before the invalidate started are cleared, and those written since may be.
  function automatic void end_invalidate();
    foreach (sets[set]) begin
      if (sets[set].epoch < epoch) begin
        sets[set].valid = 1'b0;
      end
      sets[set].certain = 1'b0;
    end
    invalidating = 1'b0;
  endfunction

  function automatic bit older_on_set(input int position);
    for (int index = 0; index < position; index++) begin
      if (waiting[index].set == waiting[position].set) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A miss is taken for the oldest waiting request that is predicted to miss, has none yet,
  // and has no older request on its set still unanswered. Misses leave in any order, and
  // the miss names no tile bits, so the oldest such request is the one that can wait least.
  function automatic void take_miss(input logic [23:0] block, input logic [5:0] format);
    int blocked;
    bit asked;
    blocked = -1;
    asked = 1'b0;
    foreach (waiting[index]) begin
      if (waiting[index].block == block && waiting[index].format == format) begin
        asked = 1'b1;
        if (waiting[index].outcome != HIT && !waiting[index].missed) begin
          if (!older_on_set(index)) begin
            waiting[index].missed = 1'b1;
            return;
          end
          if (blocked < 0) begin
            blocked = index;
          end
        end
      end
    end
    if (blocked >= 0) begin
      report($sformatf("miss for %s while an older request on set %0d is unanswered", describe(waiting[blocked]),
                       waiting[blocked].set));
    end else if (asked) begin
      report($sformatf("second miss for block %h format %0d, which every waiting request for it hits", block, format));
    end else begin
      report($sformatf("miss for block %h format %0d, which no waiting request asks for", block, format));
    end
  endfunction

  // A request that may have hit can take the miss of a younger request for the same word.
  function automatic void check_answered(input request_t request);
    if (request.outcome == EITHER && request.missed) begin
      spare_misses.push_back('{request.block, request.format, '0});
    end
    if (request.outcome != MISS || request.missed) begin
      return;
    end
    foreach (spare_misses[index]) begin
      if (spare_misses[index].block == request.block && spare_misses[index].format == request.format) begin
        spare_misses.delete(index);
        return;
      end
    end
    report($sformatf("%s answered with no L1 miss, but its set held another key", describe(request)));
  endfunction

  // READY CHECKS
  function automatic void arm_ready_check(input int index, input longint reference, input logic [15:0] pattern);
    if (pattern != '0) begin
      ready_checks.push_back('{index, reference, pattern});
    end
  endfunction

  function automatic void check_ready();
    longint offset;
    logic [1:0] expected;
    for (int index = ready_checks.size() - 1; index >= 0; index--) begin
      offset = cycle - ready_checks[index].reference;
      if (offset >= 1 && offset <= 8) begin
        expected = ready_checks[index].pattern[2 * offset - 2 +: 2];
        if (expected[1]) begin
          ready_check_count++;
          if (flt_req_ready !== expected[0]) begin
            report($sformatf("flt_req_ready %b in cycle %0d after the reference of request %0d, expected %b",
                             flt_req_ready, offset, ready_checks[index].index, expected[0]));
          end
        end
      end
      if (offset >= 8) begin
        ready_checks.delete(index);
      end
    end
  endfunction

  // The core reset is shared with the filter, which drops every outstanding transfer.
  always @(negedge rst_n) begin
    waiting.delete();
    foreach (sets[set]) begin
      sets[set].valid = 1'b0;
    end
    spare_misses.delete();
    ready_checks.delete();
    offering = 1'b0;
  end

  function automatic void offer(input request_t request);
    valid_q <= 1'b1;
    block_q <= request.block;
    tile_q <= request.tile;
    quad_q <= request.quad;
    format_q <= request.format;
    offered_q <= request;
    offering = 1'b1;
  endfunction

  // Takes steps until one offers a request or idles.
  function automatic void next_steps();
    step_t step;
    while (!offering && idle_left == 0 && plan.size() > 0) begin
      step = plan.pop_front();
      case (step.kind)
        OFFER: offer(step.request);
        IDLE: idle_left = step.cycles;
        STALL: pause = step.cycles;
        TAKE: begin
          take_left = holding ? take_left + step.cycles : step.cycles;
          holding = 1'b1;
        end
        default: ;
      endcase
    end
  endfunction

  // A request waiting in the plan goes out in the first cycle after a core reset.
  always @(posedge rst_n) begin
    next_steps();
  end

  // MONITOR
  always @(posedge clk) begin
    request_t request;
    int latency;
    if (!rst_n) begin
      if (flt_req_ready) begin
        report("flt_req_ready while rst_n is low");
      end
      if (flt_rsp_valid) begin
        report("flt_rsp_valid while rst_n is low");
      end
      pending_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin

      // valid and its data hold until the transfer
      if (pending_q && (!flt_rsp_valid || flt_rsp_data !== data_q)) begin
        report("response changed before its transfer");
      end
      pending_q <= flt_rsp_valid && !flt_rsp_ready;
      data_q <= flt_rsp_data;
      check_ready();

      // response
      if (flt_rsp_valid && flt_rsp_ready) begin
        if (waiting.size() == 0) begin
          report($sformatf("response %h with no request waiting", flt_rsp_data));
        end else begin
          request = waiting.pop_front();
          response_count++;
          if (holding && take_left > 0) begin
            take_left--;
          end
          arm_ready_check(request.index, cycle, request.ready_pattern[31:16]);
          if (flt_rsp_data !== request.expected) begin
            report($sformatf("%s: expected %h seen %h", describe(request), request.expected, flt_rsp_data));
          end
          if ((request.flags & CERTAIN_HIT) != 0 && request.alone && request.stalls == stall_count) begin
            latency = int'(cycle - request.accepted);
            latency_samples++;
            if (latency > hit_latency) begin
              hit_latency = latency;
            end
          end
          for (int stream = 0; stream < STREAMS; stream++) begin
            if ((request.flags & STREAM_FLAGS[stream]) != 0) begin
              if (stream_count[stream] == 0) begin
                stream_first[stream] = cycle;
              end
              stream_last[stream] = cycle;
              stream_count[stream]++;
            end
          end
          if ((request.flags & PAUSE_STREAM) != 0) begin
            pause_cycles.push_back(cycle);
          end
          check_answered(request);
        end
      end
      if (!flt_rsp_ready) begin
        stall_count++;
      end

      // request
      if (valid_q && flt_req_ready) begin
        if (closed) begin
          report($sformatf("%s accepted while decode is disabled", describe(offered_q)));
        end
        request = offered_q;
        request.accepted = cycle;
        request.alone = waiting.size() == 0;
        request.stalls = stall_count;
        predict(request);
        arm_ready_check(request.index, cycle, request.ready_pattern[15:0]);
        waiting.push_back(request);
        accepted_count++;
        offering = 1'b0;
      end
      if (!offering && idle_left > 0) begin
        idle_left--;
      end
      next_steps();
      if (!offering) begin
        valid_q <= 1'b0;
      end

      // L1 miss
      if (l1_miss_valid && l1_miss_ready) begin
        take_miss(l1_miss_block, l1_miss_format);
        miss_count++;
        misses_since_check++;
      end

      // response ready: a lone probe is always taken at once
      if (holding) begin
        ready_q <= take_left > 0;
      end else if (pause > 0) begin
        ready_q <= 1'b0;
        pause--;
      end else if (waiting.size() > 0 && (waiting[0].flags & LATENCY_PROBE) != 0) begin
        ready_q <= 1'b1;
      end else begin
        ready_q <= random_below(100) < 32'(ready_percent);
      end
    end
    cycle++;
  end

  // STREAM SIDE
  // The stream adds steps at falling edges, so the driver above never races it.
  task automatic add_request(input int index, input logic [23:0] block, input logic [3:0] tile, input logic [3:0] quad,
                             input logic [5:0] format, input logic [255:0] expected, input logic [7:0] flags,
                             input logic [31:0] ready_pattern);
    while (plan.size() >= 4) begin
      @(negedge clk);
    end
    plan.push_back('{OFFER, 0, '{index, block, tile, quad, format, expected, flags, ready_pattern, 0, 1'b0, 0, 0, HIT,
                                 1'b0}});
  endtask

  task automatic add_step(input step_kind_t kind, input int cycles);
    request_t none;
    none = '{0, '0, '0, '0, '0, '0, '0, '0, 0, 1'b0, 0, 0, HIT, 1'b0};
    plan.push_back('{kind, cycles, none});
  endtask

  // Every request so far has been taken or dropped.
  task automatic flush();
    @(negedge clk);
    while (plan.size() > 0 || offering || idle_left > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic drain();
    flush();
    while (waiting.size() > 0) begin
      @(negedge clk);
    end
  endtask

  // Mean cycles per tile or per quad between the first and last response of a stream.
  function automatic real stream_rate(input int stream, input int per_item);
    if (stream_count[stream] == 0) begin
      return 0.0;
    end
    return real'(stream_last[stream] - stream_first[stream] + 1) * real'(per_item) / real'(stream_count[stream]);
  endfunction

endmodule
