// Top-level testbench of the texture block decoder, driven by the vector files in tests/cases.
// The bench drives its resets from delays, keeps its state with blocking assignments and reads record fields in part.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
module txd_tb;

  // RECORD LAYOUT
  localparam int RECORDS = 16384;
  localparam int ERROR_LIMIT = 5;
  localparam longint IDLE_LIMIT = 40000;     // core cycles with no transfer anywhere
  localparam int HIT_LATENCY_LIMIT = 6;
  localparam real TILE_CYCLES_LIMIT = 4.0;
  localparam real QUAD_CYCLES_LIMIT = 1.0;

  localparam logic [7:0] FILTER = 8'd0;
  localparam logic [7:0] CONTROL = 8'd1;
  localparam logic [7:0] MEMORY = 8'd2;

  localparam logic [7:0] END = 8'h00;
  localparam logic [7:0] REQUEST = 8'h01;
  localparam logic [7:0] GAP = 8'h02;
  localparam logic [7:0] DRAIN = 8'h03;
  localparam logic [7:0] CHECK_MISSES = 8'h04;
  localparam logic [7:0] SIGNAL = 8'h05;
  localparam logic [7:0] WAIT = 8'h06;
  localparam logic [7:0] VERSION = 8'h07;
  localparam logic [7:0] STALE_RETURN = 8'h08;
  localparam logic [7:0] L1_MODE = 8'h09;
  localparam logic [7:0] RSP_MODE = 8'h0A;
  localparam logic [7:0] PAUSE_RSP = 8'h0B;
  localparam logic [7:0] L1_HOLD = 8'h0C;
  localparam logic [7:0] STALE_WAIT = 8'h0D;
  localparam logic [7:0] HELD_MISS = 8'h0E;
  localparam logic [7:0] CHECK_HELD = 8'h0F;
  localparam logic [7:0] THROTTLE_WATCH = 8'h10;
  localparam logic [7:0] RETURN_MARK = 8'h11;
  localparam logic [7:0] CHECK_RETURNS = 8'h12;
  localparam logic [7:0] RSP_TAKE = 8'h13;
  localparam logic [7:0] UCODE_LOAD = 8'h21;
  localparam logic [7:0] UCODE_VERIFY = 8'h22;
  localparam logic [7:0] CONTROL_WRITE = 8'h23;
  localparam logic [7:0] STATUS_EXPECT = 8'h24;
  localparam logic [7:0] STATUS_WAIT = 8'h25;
  localparam logic [7:0] CORE_RESET = 8'h26;
  localparam logic [7:0] ARM_RING_RESET = 8'h27;
  localparam logic [7:0] ARM_CORE_RESET = 8'h28;
  localparam logic [7:0] RAW_PACKET = 8'h29;
  localparam logic [7:0] UCODE_READ = 8'h2A;
  localparam logic [7:0] UCODE_WRITE = 8'h2B;
  localparam logic [7:0] WAIT_RING = 8'h2C;
  localparam logic [7:0] RELOAD_IF_REFUSED = 8'h2D;
  localparam logic [7:0] NO_ACCEPT_END = 8'h2E;
  localparam logic [7:0] WAIT_CORE = 8'h2F;
  localparam logic [7:0] NO_ACCEPT_BEGIN = 8'h30;
  localparam logic [7:0] MEMORY_WORD = 8'h40;

  localparam logic [7:0] BROADCAST = 8'h01;
  localparam logic [7:0] COMPLEMENT = 8'h02;
  localparam logic [7:0] EITHER_IMAGE = 8'h04;
  localparam logic [7:0] SIGNAL_AT_END = 8'h08;
  localparam logic [7:0] NONBLOCKING = 8'h10;
  localparam logic [7:0] STALE_AFTER = 8'h20;
  localparam logic [7:0] REFUSED = 8'h40;
  localparam logic [7:0] CLOSED_AFTER = 8'h80;
  localparam logic [7:0] FROM_IMAGE = 8'h02;
  localparam logic [7:0] FOLLOWED = 8'h10;    // the next record's packet leaves directly after the reply
  localparam logic [7:0] INVALIDATES = 8'h04;
  localparam logic [7:0] HEADLESS = 8'h20;    // data flits with no head flit before them
  localparam logic [31:0] STATUS_ENABLE = 32'h1;
  localparam logic [31:0] STATUS_INVALIDATE_PENDING = 32'h2;

  typedef struct packed {
    logic [7:0]   stream;
    logic [7:0]   op;
    logic [7:0]   flags;
    logic [31:0]  arg;
    logic [7:0]   format;
    logic [3:0]   quad;
    logic [3:0]   tile;
    logic [23:0]  block;
    logic [255:0] data;
  } record_t;

  // CLOCKS AND RESETS
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Both resets fall just after time 0, so that asynchronous resets act before any edge is judged.
  initial begin
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts off the core clock's grid, so that no edges of the two coincide.
  initial begin
    #3.301;
    forever begin
      ring_clk = ~ring_clk;
      #5.0;
    end
  end

  // DESIGN
  logic         l1_miss_valid;
  logic         l1_miss_ready;
  logic [23:0]  l1_miss_block;
  logic [5:0]   l1_miss_format;
  logic [2:0]   l1_miss_id;
  logic         l1_blk_valid;
  logic         l1_blk_ready;
  logic [127:0] l1_blk_data;
  logic [5:0]   l1_blk_format;
  logic [2:0]   l1_blk_id;
  logic         flt_req_valid;
  logic         flt_req_ready;
  logic [23:0]  flt_req_block;
  logic [3:0]   flt_req_tile;
  logic [3:0]   flt_req_quad;
  logic [5:0]   flt_req_format;
  logic         flt_rsp_valid;
  logic         flt_rsp_ready;
  logic [255:0] flt_rsp_data;
  logic         ring_in_valid;
  logic         ring_in_head;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_head;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  txd dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .l1_miss_valid(l1_miss_valid),
    .l1_miss_ready(l1_miss_ready),
    .l1_miss_block(l1_miss_block),
    .l1_miss_format(l1_miss_format),
    .l1_miss_id(l1_miss_id),
    .l1_blk_valid(l1_blk_valid),
    .l1_blk_ready(l1_blk_ready),
    .l1_blk_data(l1_blk_data),
    .l1_blk_format(l1_blk_format),
    .l1_blk_id(l1_blk_id),
    .flt_req_valid(flt_req_valid),
    .flt_req_ready(flt_req_ready),
    .flt_req_block(flt_req_block),
    .flt_req_tile(flt_req_tile),
    .flt_req_quad(flt_req_quad),
    .flt_req_format(flt_req_format),
    .flt_rsp_valid(flt_rsp_valid),
    .flt_rsp_ready(flt_rsp_ready),
    .flt_rsp_data(flt_rsp_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_head(ring_in_head),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_head(ring_out_head),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // BENCH MODELS
  txd_tb_l1 u_l1 (
    .clk(clk),
    .rst_n(rst_n),
    .l1_miss_valid(l1_miss_valid),
    .l1_miss_ready(l1_miss_ready),
    .l1_miss_block(l1_miss_block),
    .l1_miss_format(l1_miss_format),
    .l1_miss_id(l1_miss_id),
    .l1_blk_valid(l1_blk_valid),
    .l1_blk_ready(l1_blk_ready),
    .l1_blk_data(l1_blk_data),
    .l1_blk_format(l1_blk_format),
    .l1_blk_id(l1_blk_id),
    .flt_rsp_ready(flt_rsp_ready)
  );

  txd_tb_filter u_filter (
    .clk(clk),
    .rst_n(rst_n),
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
    .l1_miss_format(l1_miss_format)
  );

  txd_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_head(ring_in_head),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_head(ring_out_head),
    .ring_out_data(ring_out_data)
  );

  // STATE
  logic [351:0] records [RECORDS];
  bit events [256];
  string test = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint quiet = 0;
  bit started = 1'b0;
  bit filter_done = 1'b0;
  bit control_done = 1'b0;
  bit decode_off = 1'b1;            // a status read has shown decode disabled since the last enabling write

  // armed resets and the held L1, each served by its own process below
  bit ring_reset_armed = 1'b0;
  longint ring_reset_target = 0;
  int ring_reset_cycles = 0;
  int ring_reset_settle = 0;
  bit ring_reset_closes = 1'b0;
  bit core_reset_armed = 1'b0;
  longint core_reset_target = 0;
  int core_reset_cycles = 0;
  real core_reset_lead = 0.0;
  bit closing = 1'b0;
  bit hold_armed = 1'b0;
  int hold_event = 0;
  int hold_stagger = 0;

  function automatic void report(input string text);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + u_l1.errors + u_filter.errors + u_ring.errors;
  endfunction

  function automatic void finish_run();
    $display("FIGURE max_hit_latency %0d", u_filter.hit_latency);
    if (u_filter.stream_count[0] > 0) begin
      $display("FIGURE tile_cycles %0.3f", u_filter.stream_rate(0, 4));
    end
    if (u_filter.stream_count[1] > 0) begin
      $display("FIGURE quad_cycles %0.3f", u_filter.stream_rate(1, 1));
    end
    $display("requests %0d responses %0d misses %0d ring flits %0d ready checks %0d, %0d errors",
             u_filter.accepted_count, u_filter.response_count, u_filter.miss_count, u_ring.flits_sent,
             u_filter.ready_check_count, total_errors());
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // WATCHDOG
  // A run ends on a few failures, and when no port moves for a long time.
  always @(posedge clk) begin
    cycle++;
    if ((flt_req_valid && flt_req_ready) || (flt_rsp_valid && flt_rsp_ready) || (l1_miss_valid && l1_miss_ready)
        || (l1_blk_valid && l1_blk_ready) || ring_in_valid || ring_out_valid) begin
      quiet = 0;
    end else begin
      quiet++;
    end
    if (quiet > IDLE_LIMIT) begin
      report($sformatf("watchdog: no transfer for %0d cycles, %0d requests waiting, %0d misses outstanding",
                       IDLE_LIMIT, u_filter.waiting.size(), u_l1.outstanding.size()));
      finish_run();
    end
    if (total_errors() >= ERROR_LIMIT) begin
      $display("stopped after %0d failures", total_errors());
      finish_run();
    end
  end

  // RESETS
  // The reset is asserted inside a cycle and released just after a rising edge.
  task automatic core_reset(input int cycles, input logic [7:0] flags, input logic [255:0] data, input real lead);
    #(lead);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
    end
    #(period_ns * 0.05);
    if ((flags & STALE_AFTER) != 0) begin
      u_l1.stale_data = data[127:0];
      u_l1.stale_format = data[133:128];
      u_l1.stale_id = data[138:136];
      u_l1.stale_pending = 1'b1;
      u_l1.present_stale();
    end
    rst_n = 1'b1;
  endtask

  // With closed set, the request port must stay shut from three ring cycles into the reset.
  task automatic ring_reset(input int cycles, input bit closed);
    #2.0;
    ring_rst_n = 1'b0;
    u_ring.aborted = 1'b1;
    for (int count = 0; count < cycles || (closed && count < 3); count++) begin
      @(posedge ring_clk);
      if (count == cycles - 1) begin
        #0.1;
        ring_rst_n = 1'b1;
      end
      if (closed && count == 2) begin
        u_filter.closed = 1'b1;
      end
    end
  endtask

  // ARMED RESETS AND HELD RETURNS
  // A reset armed by the control stream fires once the ring master has sent enough flits.
  initial begin
    forever begin
      wait (ring_reset_armed);
      wait (u_ring.flits_sent >= ring_reset_target);
      ring_reset_armed = 1'b0;
      ring_reset(ring_reset_cycles, ring_reset_closes);
    end
  end

  initial begin
    forever begin
      wait (core_reset_armed);
      wait (u_ring.flits_sent >= core_reset_target);
      core_reset_armed = 1'b0;
      core_reset(core_reset_cycles, '0, '0, core_reset_lead);
    end
  end

  initial begin
    forever begin
      wait (hold_armed);
      wait (events[hold_event]);
      hold_armed = 1'b0;
      u_l1.stagger = hold_stagger;
      u_l1.holding = 1'b0;
    end
  end

  task automatic wait_stale();
    int waited;
    waited = 0;
    while (u_l1.stale_pending) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        report("a block return with no miss behind it is not taken");
        u_l1.stale_pending = 1'b0;
      end
    end
  endtask

  // FILTER STREAM
  // Requests and idle cycles are queued for the filter's driver. Every other
  // step first waits until the requests before it have been taken.
  task automatic filter_stream();
    record_t entry;
    for (int index = 0; index < RECORDS; index++) begin
      entry = records[index];
      if (entry.stream != FILTER) begin
        continue;
      end
      if (entry.op == END) begin
        break;
      end
      if (entry.op == REQUEST) begin
        u_filter.add_request(index, entry.block, entry.tile, entry.quad, entry.format[5:0], entry.data, entry.flags,
                             entry.arg);
        continue;
      end
      if (entry.op == GAP) begin
        u_filter.add_step(u_filter.IDLE, int'(entry.arg));
        continue;
      end
      if (entry.op == PAUSE_RSP) begin
        u_filter.add_step(u_filter.STALL, int'(entry.arg));
        continue;
      end
      if (entry.op == RSP_TAKE) begin
        u_filter.add_step(u_filter.TAKE, int'(entry.arg));
        continue;
      end
      u_filter.flush();
      case (entry.op)
        DRAIN: u_filter.drain();
        CHECK_MISSES: begin
          if (u_filter.misses_since_check < longint'(entry.data[31:0])
              || u_filter.misses_since_check > longint'(entry.data[63:32])) begin
            report($sformatf("%0d L1 misses before record %0d, expected %0d to %0d", u_filter.misses_since_check,
                             index, entry.data[31:0], entry.data[63:32]));
          end
          u_filter.misses_since_check = 0;
        end
        SIGNAL: events[entry.arg[7:0]] = 1'b1;
        WAIT: wait (events[entry.arg[7:0]]);
        VERSION: u_l1.version = int'(entry.arg);
        STALE_RETURN: begin
          u_l1.stale_id = entry.arg[2:0];
          u_l1.stale_data = entry.data[127:0];
          u_l1.stale_format = entry.data[133:128];
          u_l1.stale_pending = 1'b1;
        end
        STALE_WAIT: wait_stale();
        HELD_MISS: u_l1.hold_next(int'(entry.arg), entry.data[7:0]);
        THROTTLE_WATCH: u_l1.watch(entry.block);
        RETURN_MARK: u_l1.returns_since_mark = 0;
        CHECK_RETURNS: begin
          if (u_l1.returns_since_mark < int'(entry.data[31:0]) || u_l1.returns_since_mark > int'(entry.data[63:32])) begin
            report($sformatf("%0d L1 block returns taken before record %0d was accepted, expected %0d to %0d",
                             u_l1.returns_since_mark, index - 1, entry.data[31:0], entry.data[63:32]));
          end
        end
        CHECK_HELD: begin
          if (u_l1.held_waiting != '0 || u_l1.held_overlap < 0) begin
            report($sformatf("held L1 returns before record %0d were never taken", index));
          end else if (longint'(u_l1.held_overlap) < longint'(entry.data[31:0])
                       || longint'(u_l1.held_overlap) > longint'(entry.data[63:32])) begin
            report($sformatf("%0d L1 misses before the first held return, before record %0d, expected %0d to %0d",
                             u_l1.held_overlap, index, entry.data[31:0], entry.data[63:32]));
          end
        end
        L1_MODE: begin
          u_l1.latency_low = int'(entry.data[15:0]);
          u_l1.latency_high = int'(entry.data[31:16]);
          u_l1.ready_percent = int'(entry.data[39:32]);
          u_l1.in_order = entry.data[40];
        end
        RSP_MODE: begin
          u_filter.ready_percent = int'(entry.arg);
          u_filter.holding = 1'b0;
        end
        L1_HOLD: begin
          u_l1.holding = 1'b1;
          hold_event = int'(entry.arg[7:0]);
          hold_stagger = int'(entry.data[15:0]);
          hold_armed = 1'b1;
        end
        default: report($sformatf("unknown filter record %0d op %h", index, entry.op));
      endcase
    end
    u_filter.flush();
  endtask

  // CONTROL STREAM
  task automatic status_check(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] status;
    bit ok;
    u_ring.status_read(status, ok);
    if (ok && (status & mask) != value) begin
      report($sformatf("status %h, expected %h under mask %h", status, value, mask));
    end
  endtask

  task automatic status_wait(input logic [31:0] mask, input logic [31:0] value, input int timeout);
    logic [31:0] status;
    bit ok;
    int waited;
    waited = 0;
    forever begin
      u_ring.status_read(status, ok);
      if (!ok || (status & mask) == value) begin
        break;
      end
      u_ring.idle(8);
      waited += 8;
      if (waited > timeout) begin
        report($sformatf("status %h, still not %h under mask %h after %0d ring cycles", status, value, mask, timeout));
        break;
      end
    end
  endtask

  task automatic microcode_read(input logic [6:0] address, input logic [7:0] flags, input logic [127:0] data);
    logic [63:0] value;
    bit refused;
    bit ok;
    u_ring.read_word(address, value, refused, ok);
    microcode_check(address, flags, data, value, refused, ok);
  endtask

  function automatic void microcode_check(input logic [6:0] address, input logic [7:0] flags, input logic [127:0] data,
                                          input logic [63:0] value, input bit refused, input bit ok);
    logic [63:0] expected;
    expected = (flags & FROM_IMAGE) != 0 ? u_ring.image[address] : data[63:0];
    if (!ok) begin
      return;
    end
    if ((flags & REFUSED) != 0) begin
      if (!refused) begin
        report($sformatf("microcode read %0d answered %h, expected a refusal", address, value));
      end
    end else if (refused) begin
      report($sformatf("microcode read %0d refused", address));
    end else if (value !== expected) begin
      report($sformatf("microcode word %0d: expected %h seen %h", address, expected, value));
    end
  endfunction

  // A read, then at once the packet of the next record, as a master may send it.
  task automatic read_then_packet(input record_t entry, input record_t next);
    logic [31:0] request;
    logic [31:0] reply_header;
    logic [63:0] reply_data;
    int flits;
    bit ok;
    flits = entry.op == STATUS_EXPECT ? 1 : 2;
    request = entry.op == STATUS_EXPECT ? 32'h0400_0000 : {8'h02, 17'd0, entry.arg[6:0]};
    u_ring.start_read(request, flits);
    u_ring.queue_packet(next.data[95:0], int'(next.arg) + 1, 1'b1, (next.flags & HEADLESS) != 0);
    u_ring.finish_read(request, flits, reply_header, reply_data, ok);
    u_ring.flush();
    if (entry.op == STATUS_EXPECT) begin
      if (ok && (reply_data[31:0] & entry.data[31:0]) != entry.data[63:32]) begin
        report($sformatf("status %h, expected %h under mask %h", reply_data[31:0], entry.data[63:32], entry.data[31:0]));
      end
    end else begin
      microcode_check(entry.arg[6:0], entry.flags, entry.data[127:0], reply_data, reply_header[23], ok);
    end
  endtask

  task automatic control_stream();
    record_t entry;
    logic [31:0] status;
    bit ok;
    for (int index = 0; index < RECORDS; index++) begin
      entry = records[index];
      if (entry.stream != CONTROL) begin
        continue;
      end
      if (entry.op == END) begin
        break;
      end
      if ((entry.op == STATUS_EXPECT || entry.op == UCODE_READ) && (entry.flags & FOLLOWED) != 0) begin
        read_then_packet(entry, records[index + 1]);
        index++;
        continue;
      end
      case (entry.op)
        UCODE_LOAD: u_ring.load(int'(entry.arg[6:0]), int'(entry.arg[14:8]), (entry.flags & COMPLEMENT) != 0,
                                (entry.flags & BROADCAST) != 0);
        UCODE_VERIFY: u_ring.verify(int'(entry.arg[6:0]), int'(entry.arg[14:8]),
                                    (entry.flags & EITHER_IMAGE) != 0 ? 2 : (entry.flags & COMPLEMENT) != 0 ? 1 : 0);
        CONTROL_WRITE: begin
          // An invalidate written while decode is enabled may clear the valid bits between any
          // two acceptances until a status read shows it done. A ring reset may cut the write.
          if ((entry.flags & INVALIDATES) != 0) begin
            u_filter.start_invalidate(decode_off && !ring_reset_armed && ring_rst_n);
          end
          if (entry.arg[0]) begin
            decode_off = 1'b0;
          end
          u_ring.control_write(entry.arg, (entry.flags & BROADCAST) != 0);
          if ((entry.flags & SIGNAL_AT_END) != 0) begin
            events[entry.data[7:0]] = 1'b1;
          end
        end
        STATUS_EXPECT: status_check(entry.data[31:0], entry.data[63:32]);
        STATUS_WAIT: begin
          status_wait(entry.data[31:0], entry.data[63:32], int'(entry.data[95:64]));
          if (u_filter.invalidating && (entry.data[31:0] & STATUS_INVALIDATE_PENDING) != 0
              && (entry.data[63:32] & STATUS_INVALIDATE_PENDING) == 0) begin
            u_filter.end_invalidate();
          end
          if ((entry.data[31:0] & STATUS_ENABLE) != 0 && (entry.data[63:32] & STATUS_ENABLE) == 0) begin
            decode_off = 1'b1;
          end
        end
        // a reset that does not block is armed to fire after no more flits
        CORE_RESET: begin
          if ((entry.flags & NONBLOCKING) != 0) begin
            core_reset_target = u_ring.flits_sent;
            core_reset_cycles = int'(entry.arg);
            core_reset_lead = 2.0 + period_ns * 0.3;
            core_reset_armed = 1'b1;
          end else begin
            core_reset(int'(entry.arg), entry.flags, entry.data, period_ns * 0.3);
          end
        end
        ARM_RING_RESET: begin
          ring_reset_target = u_ring.flits_sent + longint'(entry.arg);
          ring_reset_cycles = int'(entry.data[15:0]);
          ring_reset_settle = int'(entry.data[31:16]);
          ring_reset_closes = (entry.flags & CLOSED_AFTER) != 0;
          ring_reset_armed = 1'b1;
        end
        // the reset falls a given number of picoseconds after the ring edge that took the
        // last counted flit, or 2 ns and a bit when none is given
        ARM_CORE_RESET: begin
          core_reset_target = u_ring.flits_sent + longint'(entry.arg);
          core_reset_cycles = int'(entry.data[15:0]);
          core_reset_lead = entry.data[31:16] == '0 ? 2.0 + period_ns * 0.3 : real'(entry.data[31:16]) / 1000.0;
          core_reset_armed = 1'b1;
        end
        RAW_PACKET: u_ring.raw(entry.data[95:0], int'(entry.arg) + 1, (entry.flags & HEADLESS) != 0);
        UCODE_READ: microcode_read(entry.arg[6:0], entry.flags, entry.data[127:0]);
        UCODE_WRITE: u_ring.write_word(entry.arg[6:0], (entry.flags & FROM_IMAGE) != 0 ? u_ring.image[entry.arg[6:0]]
                                       : entry.data[63:0], (entry.flags & BROADCAST) != 0);
        WAIT_RING: u_ring.idle(int'(entry.arg));
        WAIT_CORE: begin
          repeat (entry.arg) begin
            @(posedge clk);
          end
        end
        // a driver that finds the refused flag set clears it and loads the image again
        RELOAD_IF_REFUSED: begin
          u_ring.status_read(status, ok);
          if (ok && (status & entry.data[31:0]) != 0) begin
            $display("refused flag set after the load at ring cycle %0d, loading again", u_ring.cycle);
            u_ring.control_write(entry.data[63:32], 1'b1);
            u_ring.load(0, 127, 1'b0, 1'b1);
            status_wait(entry.data[95:64], '0, 2000);
            status_check(entry.data[31:0], '0);
          end
        end
        NO_ACCEPT_BEGIN: u_filter.closed = 1'b1;
        NO_ACCEPT_END: u_filter.closed = 1'b0;
        SIGNAL: events[entry.arg[7:0]] = 1'b1;
        WAIT: wait (events[entry.arg[7:0]]);
        STALE_WAIT: wait_stale();
        default: report($sformatf("unknown control record %0d op %h", index, entry.op));
      endcase

      // an operation cut by a ring reset: the next one starts in the first cycle after
      // it, or once the master's own reset synchronizer has let go
      if (u_ring.aborted) begin
        wait (ring_rst_n);
        u_ring.aborted = 1'b0;
        u_ring.idle(ring_reset_settle);
      end
    end
  endtask

  // STREAMS
  initial begin
    wait (started);
    filter_stream();
    filter_done = 1'b1;
  end

  initial begin
    wait (started);
    control_stream();
    control_done = 1'b1;
  end

  // A run that outlives its budget has hung somewhere the port watchdog cannot see.
  initial begin
    #1000000;
    report("time limit of 1 ms reached");
    finish_run();
  end

  // RUN
  function automatic bit readable(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      return 1'b0;
    end
    $fclose(file);
    return 1'b1;
  endfunction

  initial begin
    string path;
    record_t entry;
    int words;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    u_l1.seed(seed);
    u_filter.seed(seed + 1);
    $display("test %s seed %0d clock period %0.3f ns", test, seed, period_ns);

    path = {"tests/cases/", test, ".hex"};
    if (!readable(path) || !readable("tests/cases/ucode.hex")) begin
      report($sformatf("cannot read %s or tests/cases/ucode.hex", path));
      finish_run();
    end
    $readmemh(path, records);
    u_ring.read_image("tests/cases/ucode.hex");

    words = 0;
    for (int index = 0; index < RECORDS; index++) begin
      entry = records[index];
      if (entry.stream == MEMORY && entry.op == MEMORY_WORD) begin
        u_l1.memory[{entry.arg[7:0], entry.block}] = entry.data[127:0];
        words++;
      end
    end
    if (words == 0) begin
      report($sformatf("%s holds no memory image", path));
      finish_run();
    end

    // Both domains leave reset. The master sends its first header in the third ring cycle after the release.
    repeat (8) begin
      @(posedge clk);
    end
    @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.05);
    rst_n = 1'b1;
    u_ring.idle(1);

    started = 1'b1;
    wait (filter_done && control_done);
    u_filter.drain();
    repeat (20) begin
      @(posedge clk);
    end

    // final checks
    if (u_filter.hit_latency < 0) begin
      report("no lone hit was measured");
    end
    if (u_filter.hit_latency > HIT_LATENCY_LIMIT) begin
      report($sformatf("hit latency %0d cycles, over the limit of %0d", u_filter.hit_latency, HIT_LATENCY_LIMIT));
    end
    if (u_filter.stream_count[0] > 0 && u_filter.stream_rate(0, 4) > TILE_CYCLES_LIMIT) begin
      report($sformatf("new tiles take %0.3f cycles each, over %0.1f", u_filter.stream_rate(0, 4), TILE_CYCLES_LIMIT));
    end
    if (u_filter.stream_count[1] > 0 && u_filter.stream_rate(1, 1) > QUAD_CYCLES_LIMIT) begin
      report($sformatf("hits take %0.3f cycles each, over %0.1f", u_filter.stream_rate(1, 1), QUAD_CYCLES_LIMIT));
    end
    if (u_l1.outstanding.size() > 0) begin
      report($sformatf("%0d L1 misses still outstanding at the end", u_l1.outstanding.size()));
    end
    if (u_filter.pause_cycles.size() >= 64) begin
      int last;
      last = u_filter.pause_cycles.size() - 1;
      $display("FIGURE pause_quad_cycles %0.3f",
               real'(u_filter.pause_cycles[last] - u_filter.pause_cycles[last - 63] + 1) / 64.0);
      if (u_filter.pause_cycles[last] - u_filter.pause_cycles[last - 63] != 63) begin
        report("the new-tile stream does not return to one quad per cycle after the response pause");
      end
    end
    finish_run();
  end

endmodule
