// Testbench of the whole block at any lane count, driven by the top-level bench's filter, L1 and ring models.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off UNUSEDSIGNAL */
module txd_lanes_tb #(
  parameter int LANES = 4
);

  localparam int RECORDS = 16384;
  localparam int ERROR_LIMIT = 20;
  localparam longint QUIET_LIMIT = 2000;     // core cycles with no transfer on any port
  localparam longint ANSWER_LIMIT = 1000;    // core cycles from a request's acceptance to its response
  localparam longint RUN_LIMIT = 200000;
  // a block every 8 cycles with two lanes, every 4 with four and eight
  localparam int BLOCK_CYCLES = (LANES == 2) ? 8 : 4;

  localparam logic [7:0] FILTER = 8'd0;
  localparam logic [7:0] MEMORY = 8'd2;
  localparam logic [7:0] END = 8'h00;
  localparam logic [7:0] REQUEST = 8'h01;
  localparam logic [7:0] GAP = 8'h02;
  localparam logic [7:0] DRAIN = 8'h03;
  localparam logic [7:0] CHECK_MISSES = 8'h04;
  localparam logic [7:0] L1_MODE = 8'h09;
  localparam logic [7:0] RSP_MODE = 8'h0A;
  localparam logic [7:0] MEMORY_WORD = 8'h40;

  localparam logic [31:0] CONTROL_ENABLE_INVALIDATE = 32'h3;
  localparam logic [31:0] STATUS_ENABLE = 32'h01;
  localparam logic [31:0] STATUS_INVALIDATE_PENDING = 32'h02;
  localparam logic [31:0] STATUS_REFUSED = 32'h10;
  localparam logic [31:0] STATUS_UCODE_PENDING = 32'h80;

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

  initial begin
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Off the core clock's grid, so that no edges of the two clocks coincide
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

  txd #(
    .LANES(LANES)
  ) dut (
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
  int errors = 0;
  longint cycle = 0;
  longint quiet = 0;
  longint offered_count = 0;
  longint request_total = 0;
  longint last_block = -1;
  longint block_count = 0;
  longint min_block_spacing = 0;
  longint max_answer = 0;
  longint last_response_count = 0;
  longint last_accepted_count = 0;
  longint oldest_accepted = 0;

  // core reset right after a block transfer (+reset_after_block=long or short)
  string       reset_after_block = "";
  bit          reset_armed = 1'b0;
  int          reset_count = 0;
  longint      reset_dropped = 0;       // requests that a core reset dropped unanswered

  // block to response of a lone miss
  bit          edge_block = 1'b0;        // port events of the last rising edge
  bit          edge_miss = 1'b0;
  bit          edge_response = 1'b0;
  bit          edge_ready = 1'b0;
  logic [2:0]  edge_block_id = '0;
  logic [2:0]  edge_miss_id = '0;
  longint      edge_cycle = 0;
  int          lone_index = -1;          // record of the lone request waiting
  int          lone_id = -1;             // L1 miss id taken for it
  longint      lone_block = -1;          // cycle of its block transfer
  bit          lone_ready = 1'b0;        // flt_rsp_ready high since that transfer
  longint      fill_wait_min = -1;
  longint      fill_wait_max = -1;
  longint      fill_wait_count = 0;

  function automatic void report(input string text);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + u_l1.errors + u_filter.errors + u_ring.errors;
  endfunction

  function automatic void finish_run();
    if (block_count > 1) begin
      $display("FIGURE min_block_spacing %0d", min_block_spacing);
    end
    $display("FIGURE max_answer_cycles %0d", max_answer);
    if (fill_wait_count > 0) begin
      $display("FIGURE block_to_response min %0d max %0d requests %0d", fill_wait_min, fill_wait_max, fill_wait_count);
    end else begin
      $display("FIGURE block_to_response min - max - requests 0");
    end
    $display("lanes %0d: requests %0d offered, %0d accepted, %0d answered, %0d misses, %0d blocks, %0d errors",
             LANES, offered_count, u_filter.accepted_count, u_filter.response_count, u_filter.miss_count,
             block_count, total_errors());
    if (total_errors() == 0) begin
      $display("LANES PASS");
    end else begin
      $display("LANES FAIL");
    end
    $finish;
  endfunction

  function automatic void time_out(input string cause);
    string counts;
    counts = $sformatf("%0d of the %0d requests offered unanswered (%0d accepted, %0d not)",
                       offered_count - u_filter.response_count, offered_count,
                       u_filter.accepted_count - u_filter.response_count, offered_count - u_filter.accepted_count);
    report($sformatf("time-out, %s: %s, %0d of the run not offered yet, %0d misses outstanding", cause, counts,
                     request_total - offered_count, u_l1.outstanding.size()));
    finish_run();
  endfunction

  // WATCHDOG
  // A request must be answered within a bound from its acceptance, and some port must move.
  always @(posedge clk) begin
    cycle++;
    if ((flt_req_valid && flt_req_ready) || (flt_rsp_valid && flt_rsp_ready) || (l1_miss_valid && l1_miss_ready)
        || (l1_blk_valid && l1_blk_ready) || ring_in_valid || ring_out_valid) begin
      quiet = 0;
    end else begin
      quiet++;
    end

    if (u_filter.response_count != last_response_count || u_filter.accepted_count != last_accepted_count) begin
      last_response_count = u_filter.response_count;
      last_accepted_count = u_filter.accepted_count;
      oldest_accepted = u_filter.waiting.size() > 0 ? u_filter.waiting[0].accepted : 0;
    end
    if (u_filter.waiting.size() > 0) begin
      if (u_filter.cycle - oldest_accepted > max_answer) begin
        max_answer = u_filter.cycle - oldest_accepted;
      end
      if (u_filter.cycle - oldest_accepted > ANSWER_LIMIT) begin
        time_out($sformatf("request %0d not answered %0d cycles after its acceptance", u_filter.waiting[0].index,
                           ANSWER_LIMIT));
      end
    end

    // block port spacing
    if (rst_n && l1_blk_valid && l1_blk_ready) begin
      if (last_block >= 0) begin
        if (min_block_spacing == 0 || cycle - last_block < min_block_spacing) begin
          min_block_spacing = cycle - last_block;
        end
        if (cycle - last_block < longint'(BLOCK_CYCLES)) begin
          report($sformatf("block taken %0d cycles after the one before, under the %0d cycles of a tile",
                           cycle - last_block, BLOCK_CYCLES));
        end
      end
      last_block = cycle;
      block_count++;
    end

    if (quiet > QUIET_LIMIT) begin
      time_out($sformatf("no transfer on any port for %0d cycles", QUIET_LIMIT));
    end
    if (cycle > RUN_LIMIT) begin
      time_out($sformatf("run longer than %0d cycles", RUN_LIMIT));
    end
    if (total_errors() >= ERROR_LIMIT) begin
      $display("stopped after %0d failures", total_errors());
      finish_run();
    end
  end

  // BLOCK TO RESPONSE
  always @(posedge clk) begin
    edge_cycle++;
    edge_block = rst_n && l1_blk_valid && l1_blk_ready;
    edge_block_id = l1_blk_id;
    edge_miss = rst_n && l1_miss_valid && l1_miss_ready;
    edge_miss_id = l1_miss_id;
    edge_response = rst_n && flt_rsp_valid && flt_rsp_ready;
    edge_ready = flt_rsp_ready;
  end

  // The edge's events are matched to the filter model's queue at the falling edge, after
  // the model has moved it. A request accepted with nothing older unanswered stays at the
  // head of the queue until its response, so at most one is followed at a time.
  always @(negedge clk) begin
    if (!rst_n) begin
      lone_index = -1;
    end else begin
      if (lone_index >= 0 && lone_block >= 0) begin
        lone_ready = lone_ready && edge_ready;
      end

      // its response
      if (lone_index >= 0 && edge_response) begin
        if (lone_block >= 0 && lone_ready) begin
          if (fill_wait_count == 0 || edge_cycle - lone_block < fill_wait_min) begin
            fill_wait_min = edge_cycle - lone_block;
          end
          if (fill_wait_count == 0 || edge_cycle - lone_block > fill_wait_max) begin
            fill_wait_max = edge_cycle - lone_block;
          end
          fill_wait_count++;
        end
        lone_index = -1;
      end

      // its miss and block transfer
      if (lone_index >= 0 && lone_id < 0 && edge_miss && u_filter.waiting[0].missed) begin
        lone_id = int'(edge_miss_id);
      end
      if (lone_index >= 0 && lone_id >= 0 && lone_block < 0 && edge_block && int'(edge_block_id) == lone_id) begin
        lone_block = edge_cycle;
        lone_ready = edge_ready;
      end

      // a new lone request
      if (lone_index < 0 && u_filter.waiting.size() > 0 && u_filter.waiting[0].alone) begin
        lone_index = u_filter.waiting[0].index;
        lone_id = -1;
        lone_block = -1;
        lone_ready = 1'b0;
      end
    end
  end

  // A block taken before a core reset does not count in the spacing, even when the
  // reset falls and rises between two clock edges.
  always @(negedge rst_n) begin
    last_block = -1;
  end

  // CORE RESET AFTER A BLOCK
  // rst_n falls just after the rising edge that takes the first block (edge 0). A long
  // pulse rises just after edge 1, a short one before it. From the cycle in which rst_n
  // rises, the L1 offers a return with the id of the miss that the reset dropped, which
  // the block must take and drop.
  task automatic reset_after_transfer(input logic [2:0] id, input logic [5:0] format);
    #(period_ns * 0.1);
    reset_dropped += longint'(u_filter.waiting.size()) + (u_filter.offering ? 64'd1 : 64'd0);
    rst_n = 1'b0;
    if (reset_after_block == "long") begin
      @(posedge clk);
      #(period_ns * 0.05);
    end else begin
      #(period_ns * 0.5);
    end
    u_l1.stale_data = {32'hDEAD_0001, 32'h5A5A_1234, 32'h0F0F_F0F0, 32'h8001_7FFE};
    u_l1.stale_format = format;
    u_l1.stale_id = id;
    u_l1.stale_pending = 1'b1;
    u_l1.present_stale();
    rst_n = 1'b1;
    reset_count++;
  endtask

  always @(posedge clk) begin
    if (reset_armed && rst_n && l1_blk_valid && l1_blk_ready) begin
      reset_armed = 1'b0;
      fork
        reset_after_transfer(l1_blk_id, l1_blk_format);
      join_none
    end
  end

  // CONTROL
  task automatic status_wait(input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] status;
    bit ok;
    for (int attempt = 0; attempt < 200; attempt++) begin
      u_ring.status_read(status, ok);
      if (ok && (status & mask) == value) begin
        return;
      end
      u_ring.idle(8);
    end
    report($sformatf("status %h, still not %h under mask %h", status, value, mask));
    finish_run();
  endtask

  task automatic prologue();
    logic [31:0] status;
    bit ok;
    u_ring.load(0, 127, 1'b0, 1'b1);
    status_wait(STATUS_UCODE_PENDING, '0);
    u_ring.status_read(status, ok);
    if (!ok || (status & STATUS_REFUSED) != 0) begin
      report($sformatf("microcode load refused, status %h", status));
      finish_run();
    end
    u_ring.control_write(CONTROL_ENABLE_INVALIDATE, 1'b0);
    status_wait(STATUS_ENABLE | STATUS_INVALIDATE_PENDING, STATUS_ENABLE);
  endtask

  // FILTER STREAM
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
      case (entry.op)
        REQUEST: begin
          u_filter.add_request(index, entry.block, entry.tile, entry.quad, entry.format[5:0], entry.data, entry.flags,
                               entry.arg);
          offered_count++;
        end
        GAP: u_filter.add_step(u_filter.IDLE, int'(entry.arg));
        DRAIN: u_filter.drain();
        CHECK_MISSES: begin
          u_filter.flush();
          if (u_filter.misses_since_check < longint'(entry.data[31:0])
              || u_filter.misses_since_check > longint'(entry.data[63:32])) begin
            report($sformatf("%0d L1 misses before record %0d, expected %0d to %0d", u_filter.misses_since_check,
                             index, entry.data[31:0], entry.data[63:32]));
          end
          u_filter.misses_since_check = 0;
        end
        L1_MODE: begin
          u_filter.flush();
          u_l1.latency_low = int'(entry.data[15:0]);
          u_l1.latency_high = int'(entry.data[31:16]);
          u_l1.ready_percent = int'(entry.data[39:32]);
          u_l1.in_order = entry.data[40];
        end
        RSP_MODE: begin
          u_filter.flush();
          u_filter.ready_percent = int'(entry.arg);
          u_filter.holding = 1'b0;
        end
        default: report($sformatf("record %0d has op %h, which this bench does not run", index, entry.op));
      endcase
    end
    u_filter.drain();
  endtask

  // RUN
  initial begin
    string path;
    string assertions = "on";
    record_t entry;
    int seed;
    int words;

    // Some runs judge the design by its ports alone, with the RTL's own checks off.
    if ($test$plusargs("assertions_off")) begin
      $assertoff(0, dut);
      assertions = "off";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("reset_after_block=%s", reset_after_block)
        && reset_after_block != "long" && reset_after_block != "short") begin
      report($sformatf("+reset_after_block=%s, expected long or short", reset_after_block));
      finish_run();
    end
    u_l1.seed(seed);
    u_filter.seed(seed + 1);
    if (!$value$plusargs("vectors=%s", path)) begin
      report("no +vectors= given");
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
      if (entry.stream == FILTER && entry.op == REQUEST) begin
        request_total++;
      end
    end
    $display("lanes %0d, %s, %0d requests on %0d memory words, assertions %0s", LANES, path, request_total, words,
             assertions);

    // Both domains leave reset, the ring first.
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

    prologue();
    @(posedge clk);
    reset_armed = (reset_after_block != "");
    filter_stream();
    repeat (20) begin
      @(posedge clk);
    end

    if (u_filter.response_count != offered_count - reset_dropped) begin
      report($sformatf("%0d requests offered, %0d dropped by a core reset, %0d answered", offered_count,
                       reset_dropped, u_filter.response_count));
    end
    if (reset_after_block != "") begin
      if (reset_count != 1) begin
        report($sformatf("%0d core resets after a block transfer, expected 1", reset_count));
      end
      if (u_l1.stale_pending) begin
        report("the return offered after the core reset was never taken");
      end
      $display("FIGURE core_resets %0d dropped_requests %0d", reset_count, reset_dropped);
    end
    if (u_l1.outstanding.size() > 0) begin
      report($sformatf("%0d L1 misses still outstanding at the end", u_l1.outstanding.size()));
    end

    // Returns that wait must be taken at the full tile rate, not only at most at it.
    if ($test$plusargs("full_rate") && min_block_spacing != longint'(BLOCK_CYCLES)) begin
      report($sformatf("blocks taken %0d or more cycles apart, expected %0d with returns waiting", min_block_spacing,
                       BLOCK_CYCLES));
    end
    finish_run();
  end

endmodule
