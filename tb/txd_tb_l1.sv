// L1 model of the testbench: takes misses and returns their words after a random latency, in any order.
// Bench state is kept with blocking assignments in clocked processes, and the ports are also driven at reset edges.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off INITIALDLY */
/* verilator lint_off UNUSEDSIGNAL */
module txd_tb_l1 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l1_miss_valid,
  output logic         l1_miss_ready,
  input  logic [23:0]  l1_miss_block,
  input  logic [5:0]   l1_miss_format,
  input  logic [2:0]   l1_miss_id,
  output logic         l1_blk_valid,
  input  logic         l1_blk_ready,
  output logic [127:0] l1_blk_data,
  output logic [5:0]   l1_blk_format,
  output logic [2:0]   l1_blk_id,
  input  logic         flt_rsp_ready
);

  typedef struct {
    logic [23:0]  block;
    logic [5:0]   format;
    logic [2:0]   id;
    longint       due;
    logic [127:0] data;
  } miss_t;

  // STATE
  int errors = 0;
  longint cycle = 0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  logic [127:0] memory [logic [31:0]];  // {version, block}
  int version = 0;
  miss_t outstanding [$];
  int due [$];
  bit busy [8];

  // SETTINGS
  int latency_low = 4;
  int latency_high = 4;
  int ready_percent = 100;
  bit in_order = 1'b1;
  bit holding = 1'b0;
  int stagger = 0;
  longint last_return = 0;

  // HELD RETURNS
  // The next miss of each id in the mask is answered late, and the misses that the
  // design sends from the hold until the first of them is answered are counted.
  int held_latency = 0;
  logic [7:0] held_mask = '0;
  logic [7:0] held_waiting = '0;
  int held_count = 0;
  int held_overlap = -1;

  // block returns taken since the filter stream last marked the count
  int returns_since_mark = 0;

  // BLOCK THROTTLE
  // Once the watched block's first write has dropped the oldest waiter's tile
  // from the fill buffers and responses are still held, that waiter needs a bank
  // read, and l1_blk_ready must stay low until responses are taken again.
  logic [23:0] watch_block = '0;
  bit watch_armed = 1'b0;
  longint watch_taken = -1;
  int watch_offered = 0;

  // STALE RETURN
  bit stale_pending = 1'b0;
  bit stale_presented = 1'b0;
  logic [2:0] stale_id;
  logic [5:0] stale_format;
  logic [127:0] stale_data;

  // PORT REGISTERS
  logic         valid_q = 1'b0;
  logic         ready_q = 1'b0;
  logic [127:0] data_q = '0;
  logic [5:0]   format_q = '0;
  logic [2:0]   id_q = '0;
  logic         pending_q = 1'b0;
  logic [23:0]  block_q = '0;
  logic [5:0]   miss_format_q = '0;
  logic [2:0]   miss_id_q = '0;

  // While rst_n is low both handshakes are offered, so that a transfer would show.
  assign l1_blk_valid = valid_q || !rst_n;
  assign l1_miss_ready = ready_q || !rst_n;
  assign l1_blk_data = data_q;
  assign l1_blk_format = format_q;
  assign l1_blk_id = id_q;

  function automatic void report(input string text);
    errors++;
    $display("FAIL l1 cycle %0d: %s", cycle, text);
  endfunction

  function automatic int unsigned random_below(input int unsigned bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % 64'(bound));
  endfunction

  function automatic void seed(input int value);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'h0000_0100_0000_01B3);
    void'(random_below(2));
  endfunction

  function automatic logic [127:0] word(input logic [23:0] block, output bit found);
    found = 1'b1;
    if (memory.exists({8'(version), block})) begin
      return memory[{8'(version), block}];
    end
    if (memory.exists({8'd0, block})) begin
      return memory[{8'd0, block}];
    end
    found = 1'b0;
    return '0;
  endfunction

  // The core reset is shared with the L1, which drops every outstanding transfer.
  always @(negedge rst_n) begin
    outstanding.delete();
    foreach (busy[index]) begin
      busy[index] = 1'b0;
    end
    valid_q <= 1'b0;
    stale_presented = 1'b0;
    held_mask = '0;
    held_waiting = '0;
    watch_armed = 1'b0;
  end

  function automatic void hold_next(input int latency, input logic [7:0] mask);
    held_latency = latency;
    held_mask = mask;
    held_waiting = '0;
    held_count = 0;
    held_overlap = -1;
  endfunction

  function automatic void watch(input logic [23:0] block);
    watch_block = block;
    watch_armed = 1'b1;
    watch_taken = -1;
    watch_offered = 0;
  endfunction

  // A return with no miss behind it, offered in the cycle this is called.
  function automatic void present_stale();
    valid_q <= 1'b1;
    data_q <= stale_data;
    format_q <= stale_format;
    id_q <= stale_id;
    stale_presented = 1'b1;
  endfunction

  // PORTS
  always @(posedge clk) begin
    int choice;
    bit found;
    logic [127:0] data;
    if (!rst_n) begin
      if (l1_miss_valid) begin
        report("l1_miss_valid while rst_n is low");
      end
      if (l1_blk_ready) begin
        report("l1_blk_ready while rst_n is low");
      end
      pending_q <= 1'b0;
    end else begin

      // valid and its data hold until the transfer
      if (pending_q && (!l1_miss_valid || l1_miss_block !== block_q || l1_miss_format !== miss_format_q
                        || l1_miss_id !== miss_id_q)) begin
        report("L1 miss request changed before its transfer");
      end
      pending_q <= l1_miss_valid && !l1_miss_ready;
      block_q <= l1_miss_block;
      miss_format_q <= l1_miss_format;
      miss_id_q <= l1_miss_id;

      // The window opens two cycles after the watched block's first bank write,
      // which restarts the fill buffer that held the oldest waiter's tile, and
      // leaves one cycle for a registered ready.
      if (watch_armed && watch_taken >= 0) begin
        if (flt_rsp_ready) begin
          if (watch_offered == 0) begin
            report($sformatf("no block return waited between the fill of block %h and the end of the response pause",
                             watch_block));
          end
          watch_armed = 1'b0;
        end else if (cycle >= watch_taken + 15) begin
          if (l1_blk_ready) begin
            report($sformatf("l1_blk_ready high %0d cycles after block %h while a bank read of an old tile waits",
                             cycle - watch_taken, watch_block));
            watch_armed = 1'b0;
          end
          if (valid_q) begin
            watch_offered++;
          end
        end
      end

      // block return taken
      if (valid_q && l1_blk_ready) begin
        if (stale_presented) begin
          stale_presented = 1'b0;
          stale_pending = 1'b0;
        end else begin
          foreach (outstanding[index]) begin
            if (outstanding[index].id == id_q) begin
              if (watch_armed && watch_taken < 0 && outstanding[index].block == watch_block) begin
                watch_taken = cycle;
              end
              outstanding.delete(index);
              break;
            end
          end
          busy[id_q] = 1'b0;
          returns_since_mark++;
          if (held_waiting[id_q]) begin
            held_waiting[id_q] = 1'b0;
            if (held_overlap < 0) begin
              held_overlap = held_count;
            end
          end
        end
        valid_q <= 1'b0;
      end

      // miss taken
      if (l1_miss_valid && l1_miss_ready) begin
        if (busy[l1_miss_id]) begin
          report($sformatf("miss id %0d is already outstanding", l1_miss_id));
        end
        data = word(l1_miss_block, found);
        if (!found) begin
          report($sformatf("miss for block %h, which is not in the memory image", l1_miss_block));
        end
        if (held_overlap < 0) begin
          held_count++;
        end
        if (held_mask[l1_miss_id]) begin
          outstanding.push_back('{l1_miss_block, l1_miss_format, l1_miss_id, cycle + longint'(held_latency), data});
          held_mask[l1_miss_id] = 1'b0;
          held_waiting[l1_miss_id] = 1'b1;
        end else begin
          outstanding.push_back('{l1_miss_block, l1_miss_format, l1_miss_id,
                                  cycle + longint'(latency_low) + longint'(random_below(32'(latency_high - latency_low + 1))),
                                  data});
        end
        busy[l1_miss_id] = 1'b1;
      end

      // next return
      if (!(valid_q && !l1_blk_ready)) begin
        if (stale_pending && !stale_presented && !busy[stale_id]) begin
          present_stale();
        end else if (!holding && cycle - last_return >= longint'(stagger)) begin
          choice = -1;
          if (in_order) begin
            if (outstanding.size() > 0 && outstanding[0].due <= cycle) begin
              choice = 0;
            end
          end else begin
            due.delete();
            foreach (outstanding[index]) begin
              if (outstanding[index].due <= cycle) begin
                due.push_back(index);
              end
            end
            if (due.size() > 0) begin
              choice = due[random_below(32'(due.size()))];
            end
          end
          if (choice >= 0) begin
            valid_q <= 1'b1;
            data_q <= outstanding[choice].data;
            format_q <= outstanding[choice].format;
            id_q <= outstanding[choice].id;
            last_return = cycle;
            // a return stays offered, so the entry leaves the list when it is taken
            outstanding[choice].due = 64'h7FFF_FFFF_FFFF_FFFF;
          end
        end
      end

      ready_q <= random_below(100) < 32'(ready_percent);
    end
    cycle++;
  end

endmodule
