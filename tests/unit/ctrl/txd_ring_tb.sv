`timescale 1ns / 1ps

module txd_ring_tb;
  import txd_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst_sync_n;
  logic ring_rst_sync_n;
  logic ring_rst_core_n;

  always #0.4545 clk = !clk;
  always #5.0 ring_clk = !ring_clk;

  // RING PORTS
  logic        ring_in_valid = 1'b0;
  logic        ring_in_head = 1'b0;
  logic [31:0] ring_in_data = 32'd0;
  logic        ring_out_valid;
  logic        ring_out_head;
  logic [31:0] ring_out_data;

  // CORE SIDE
  logic        decode_enable;
  logic        invalidate_request;
  logic        invalidate_pending = 1'b0;
  logic        idle = 1'b1;
  logic        ucode_access_valid;
  logic        ucode_access_write;
  logic [6:0]  ucode_access_address;
  logic [63:0] ucode_access_data;
  logic        ucode_access_done = 1'b0;
  logic [63:0] ucode_read_data = 64'd0;

  txd_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .rst_sync_n(rst_sync_n)
  );

  txd_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(1'b0),
    .rst_sync_n(ring_rst_sync_n)
  );

  txd_reset_sync u_ring_reset_core (
    .clk(clk),
    .rst_n(ring_rst_n),
    .scan_mode(1'b0),
    .rst_sync_n(ring_rst_core_n)
  );

  txd_ring dut (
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

  // STATUS BITS
  localparam int ST_ENABLED = 0;
  localparam int ST_INVALIDATE = 1;
  localparam int ST_DISABLE = 2;
  localparam int ST_IDLE = 3;
  localparam int ST_REFUSED = 4;
  localparam int ST_CORE_RESET = 5;
  localparam int ST_FULL = 6;
  localparam int ST_BUSY = 7;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("MISMATCH at %0t: %s", $time, message);
    if (errors >= 10) begin
      $fatal(1, "FAIL: too many mismatches");
    end
  endtask

  // SEQUENCER STAND-IN
  // Answers an access two cycles after it appears, never during a core reset or a stall.
  logic [63:0] memory [128];
  int          write_count [128];
  int          write_order [$];
  logic        core_stall = 1'b0;
  int          access_age = 0;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      ucode_access_done <= 1'b0;
      access_age <= 0;
    end else if (ucode_access_done) begin
      ucode_access_done <= 1'b0;
      access_age <= 0;
    end else if (ucode_access_valid && !core_stall) begin
      access_age <= access_age + 1;
      if (access_age == 2) begin
        ucode_access_done <= 1'b1;
        if (ucode_access_write) begin
          memory[ucode_access_address] <= ucode_access_data;
          write_count[ucode_access_address] <= write_count[ucode_access_address] + 1;
          write_order.push_back(int'(ucode_access_address));
        end else begin
          ucode_read_data <= memory[ucode_access_address];
        end
      end
    end
  end

  // INVALIDATE STAND-IN
  int invalidate_pulses = 0;
  int invalidate_hold = 30;
  int invalidate_count = 0;
  time invalidate_time = 0;
  time enable_time = 0;
  logic enable_last = 1'b0;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      invalidate_pending <= 1'b0;
      invalidate_count <= 0;
    end else if (invalidate_request) begin
      invalidate_pulses <= invalidate_pulses + 1;
      invalidate_time <= $time;
      invalidate_pending <= 1'b1;
      invalidate_count <= invalidate_hold;
    end else if (invalidate_count > 0) begin
      invalidate_count <= invalidate_count - 1;
      if (invalidate_count == 1) begin
        invalidate_pending <= 1'b0;
      end
    end
    enable_last <= decode_enable;
    if (decode_enable && !enable_last) begin
      enable_time <= $time;
    end
  end

  // RING MONITOR
  typedef struct {
    int          cycle;
    logic        head;
    logic [31:0] data;
  } flit_t;

  flit_t seen [$];
  int    ring_cycle = 0;

  always @(negedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_out_valid) begin
      seen.push_back('{cycle: ring_cycle, head: ring_out_head, data: ring_out_data});
    end
  end

  // The ring valid output must drop in the cycle in which ring_rst_n falls.
  always @(negedge ring_rst_n) begin
    #0.1;
    if (ring_out_valid) begin
      fail("ring_out_valid high while ring_rst_n is low");
    end
  end

  // RING MASTER
  function automatic logic [31:0] header(input int hop, input logic broadcast, input logic [2:0] opcode, input int address);
    return {4'(hop), broadcast, opcode, 1'b0, 16'd0, 7'(address)};
  endfunction

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_head <= 1'b0;
    end
  endtask

  // Sends a packet on consecutive cycles and returns the cycle of its head.
  task automatic send(input logic [31:0] flits [$], output int head_cycle);
    for (int index = 0; index < flits.size(); index++) begin
      @(negedge ring_clk);
      if (index == 0) begin
        head_cycle = ring_cycle;
      end
      ring_in_valid <= 1'b1;
      ring_in_head <= index == 0;
      ring_in_data <= flits[index];
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_head <= 1'b0;
    ring_in_data <= 32'hdead_beef;
  endtask

  task automatic send_packet(input logic [31:0] flits [$]);
    int head_cycle;
    send(flits, head_cycle);
  endtask

  // Compares what left the node with a packet expected one cycle after each flit went in.
  task automatic expect_forward(input string name, input logic [31:0] flits [$], input int head_cycle);
    if (seen.size() != flits.size()) begin
      fail($sformatf("%s: %0d flits forwarded, expected %0d", name, seen.size(), flits.size()));
      return;
    end
    for (int index = 0; index < flits.size(); index++) begin
      if (seen[index].cycle != head_cycle + 1 + index) begin
        fail($sformatf("%s: flit %0d left in cycle %0d, expected %0d", name, index, seen[index].cycle, head_cycle + 1 + index));
      end
      if (seen[index].head != (index == 0)) begin
        fail($sformatf("%s: flit %0d head flag %0b", name, index, seen[index].head));
      end
      if (seen[index].data != flits[index]) begin
        fail($sformatf("%s: flit %0d data %h, expected %h", name, index, seen[index].data, flits[index]));
      end
    end
  endtask

  task automatic expect_nothing(input string name);
    if (seen.size() != 0) begin
      fail($sformatf("%s: %0d unexpected flits, first %h", name, seen.size(), seen[0].data));
    end
  endtask

  // Waits for a reply and returns its header and data flits.
  task automatic take_reply(input string name, input int length, output logic [31:0] reply_header, output logic [63:0] reply_data);
    int waited = 0;
    reply_header = 32'd0;
    reply_data = 64'd0;
    while (seen.size() < length + 1 && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    if (seen.size() != length + 1) begin
      fail($sformatf("%s: reply has %0d flits, expected %0d", name, seen.size(), length + 1));
      return;
    end
    if (!seen[0].head || seen[0].data[26:24] != RING_OP_REPLY || seen[0].data[31:27] != 5'd0) begin
      fail($sformatf("%s: bad reply header %h", name, seen[0].data));
    end
    for (int index = 1; index <= length; index++) begin
      if (seen[index].head || seen[index].cycle != seen[0].cycle + index) begin
        fail($sformatf("%s: reply flit %0d out of place", name, index));
      end
    end
    reply_header = seen[0].data;
    reply_data[31:0] = seen[1].data;
    if (length == 2) begin
      reply_data[63:32] = seen[2].data;
    end
  endtask

  task automatic read_status(output logic [7:0] status);
    logic [31:0] reply_header;
    logic [63:0] reply_data;
    int          head_cycle;
    seen.delete();
    send('{header(0, 1'b0, RING_OP_STATUS_READ, 0)}, head_cycle);
    take_reply("status read", 1, reply_header, reply_data);
    if (seen.size() > 0 && seen[0].cycle != head_cycle + 2) begin
      fail($sformatf("status reply in cycle %0d, read in cycle %0d", seen[0].cycle, head_cycle));
    end
    if (reply_data[31:8] != 24'd0) begin
      fail($sformatf("status reply has stray bits %h", reply_data[31:0]));
    end
    status = reply_data[7:0];
    seen.delete();
  endtask

  int reply_cycles = 0;

  task automatic read_ucode(input int address, output logic refused, output logic [63:0] word);
    logic [31:0] reply_header;
    int          head_cycle;
    seen.delete();
    send('{header(0, 1'b0, RING_OP_UCODE_READ, address)}, head_cycle);
    take_reply("microcode read", 2, reply_header, word);
    if (reply_header[6:0] != 7'(address)) begin
      fail($sformatf("microcode reply for address %0d, expected %0d", reply_header[6:0], address));
    end
    refused = reply_header[23];
    if (refused && seen[0].cycle != head_cycle + 2) begin
      fail($sformatf("refused reply in cycle %0d, read in cycle %0d", seen[0].cycle, head_cycle));
    end
    if (!refused) begin
      reply_cycles = seen[0].cycle - head_cycle;
    end
    seen.delete();
  endtask

  task automatic write_ucode(input int hop, input logic broadcast, input int address, input logic [63:0] word);
    send_packet('{header(hop, broadcast, RING_OP_UCODE_WRITE, address), word[31:0], word[63:32]});
  endtask

  task automatic write_control(input logic enable, input logic invalidate, input logic clear_refused);
    send_packet('{header(0, 1'b0, RING_OP_CONTROL_WRITE, 0), {29'd0, clear_refused, invalidate, enable}});
  endtask

  task automatic expect_status(input string name, input int bit_index, input logic value);
    logic [7:0] status;
    read_status(status);
    if (status[bit_index] != value) begin
      fail($sformatf("%s: status bit %0d is %0b (status %h)", name, bit_index, status[bit_index], status));
    end
  endtask

  // Releases a ring reset. The node takes flits from the third cycle on, which is the
  // caller's next negedge.
  task automatic release_ring_reset();
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_in_valid <= 1'b0;
    @(negedge ring_clk);
  endtask

  task automatic settle();
    ring_idle(8);
    seen.delete();
  endtask

  function automatic logic [63:0] pattern(input int address);
    return {32'(address) ^ 32'h5a5a_0000, 32'(address) * 32'h0101_0101 + 32'h1357_9bdf};
  endfunction

  function automatic logic [31:0] pattern_low(input int address);
    logic [63:0] word;
    word = pattern(address);
    return word[31:0];
  endfunction

  function automatic logic [31:0] pattern_high(input int address);
    logic [63:0] word;
    word = pattern(address);
    return word[63:32];
  endfunction

  // TESTS
  int          head_cycle;
  logic [7:0]  status;
  logic        refused;
  logic [63:0] word;
  logic [31:0] flits [$];

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int address = 0; address < 128; address++) begin
      memory[address] = 64'd0;
      write_count[address] = 0;
    end

    // reset release
    repeat (3) @(negedge ring_clk);
    rst_n <= 1'b1;
    release_ring_reset();
    settle();

    // forwarding with the hop count decremented
    flits = '{header(3, 1'b0, RING_OP_UCODE_WRITE, 5), 32'h1111_2222, 32'h3333_4444};
    send(flits, head_cycle);
    ring_idle(3);
    expect_forward("forward", '{header(2, 1'b0, RING_OP_UCODE_WRITE, 5), 32'h1111_2222, 32'h3333_4444}, head_cycle);
    settle();
    if (write_count[5] != 0) begin
      fail("forwarded microcode write was taken");
    end

    flits = '{header(1, 1'b0, RING_OP_STATUS_READ, 0)};
    send(flits, head_cycle);
    ring_idle(3);
    expect_forward("forward to hop 0", '{header(0, 1'b0, RING_OP_STATUS_READ, 0)}, head_cycle);
    settle();

    // random traffic that passes through: hop counts above 0, replies, reserved broadcasts
    begin
      logic [31:0] sent [$];
      logic [31:0] expected [$];
      logic        sent_head [$];
      int          sent_cycle [$];
      int          hop;
      int          kind;
      logic [2:0]  opcode;
      logic        broadcast;
      seen.delete();
      for (int packet = 0; packet < 300; packet++) begin
        kind = $urandom % 3;
        hop = kind == 0 ? 1 + $urandom % 15 : $urandom % 16;
        broadcast = kind == 2;
        if (kind == 1) begin
          opcode = RING_OP_REPLY;
        end else if (kind == 2) begin
          opcode = 3'($urandom % 2 == 0 ? 0 : 6 + $urandom % 2);
        end else begin
          opcode = 3'($urandom % 8);
          if (opcode == RING_OP_REPLY) begin
            opcode = RING_OP_UCODE_READ;
          end
        end
        flits = '{{4'(hop), broadcast, opcode, 24'($urandom)}};
        for (int index = $urandom % 5; index > 0; index--) begin
          flits.push_back($urandom);
        end
        for (int index = 0; index < flits.size(); index++) begin
          @(negedge ring_clk);
          ring_in_valid <= 1'b1;
          ring_in_head <= index == 0;
          ring_in_data <= flits[index];
          sent_cycle.push_back(ring_cycle);
          sent_head.push_back(index == 0);
          if (index == 0 && kind == 0) begin
            expected.push_back({4'(hop - 1), flits[0][27:0]});
          end else begin
            expected.push_back(flits[index]);
          end
        end
        for (int gap = $urandom % 3; gap > 0; gap--) begin
          @(negedge ring_clk);
          ring_in_valid <= 1'b0;
          ring_in_data <= $urandom;
        end
      end
      ring_idle(3);
      if (seen.size() != expected.size()) begin
        fail($sformatf("random traffic: %0d flits out, expected %0d", seen.size(), expected.size()));
      end else begin
        for (int index = 0; index < expected.size(); index++) begin
          if (seen[index].data != expected[index] || seen[index].head != sent_head[index] || seen[index].cycle != sent_cycle[index] + 1) begin
            fail($sformatf("random traffic flit %0d: %h head %0b cycle %0d, expected %h head %0b cycle %0d", index, seen[index].data, seen[index].head, seen[index].cycle, expected[index], sent_head[index], sent_cycle[index] + 1));
          end
        end
      end
      settle();
      if (decode_enable || write_order.size() != 0) begin
        fail("random traffic changed the node");
      end
    end

    // replies pass unchanged, hop count included
    flits = '{header(0, 1'b0, RING_OP_REPLY, 9), 32'hcafe_0001, 32'hcafe_0002};
    send(flits, head_cycle);
    ring_idle(3);
    expect_forward("reply hop 0", flits, head_cycle);
    settle();
    flits = '{header(6, 1'b0, RING_OP_REPLY, 0) | 32'h0080_0000, 32'hcafe_0003};
    send(flits, head_cycle);
    ring_idle(3);
    expect_forward("reply hop 6", flits, head_cycle);
    settle();

    // consumed packets are not forwarded
    flits = '{header(0, 1'b0, RING_OP_UCODE_WRITE, 7), 32'haaaa_0007, 32'hbbbb_0007};
    send(flits, head_cycle);
    ring_idle(4);
    expect_nothing("consume");
    repeat (20) @(posedge clk);
    if (write_count[7] != 1 || memory[7] != 64'hbbbb_0007_aaaa_0007) begin
      fail($sformatf("consumed write: count %0d word %h", write_count[7], memory[7]));
    end
    settle();

    // status after reset
    read_status(status);
    if (status != 8'b0000_1000) begin
      fail($sformatf("status after reset %b, expected idle only", status));
    end

    // read back
    read_ucode(7, refused, word);
    if (refused || word != 64'hbbbb_0007_aaaa_0007) begin
      fail($sformatf("read back: refused %0b word %h", refused, word));
    end

    // broadcast reload at full ring rate, forwarded unchanged and taken
    for (int address = 64; address < 72; address++) begin
      flits.delete();
      flits = '{header(5, 1'b1, RING_OP_UCODE_WRITE, address), pattern_low(address), pattern_high(address)};
      send(flits, head_cycle);
      ring_idle(1);
      expect_forward($sformatf("broadcast %0d", address), flits, head_cycle);
      seen.delete();
    end
    ring_idle(1);
    for (int address = 80; address < 88; address++) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_head <= 1'b1;
      ring_in_data <= header(2, 1'b1, RING_OP_UCODE_WRITE, address);
      @(negedge ring_clk);
      ring_in_head <= 1'b0;
      ring_in_data <= pattern_low(address);
      @(negedge ring_clk);
      ring_in_data <= pattern_high(address);
    end
    settle();
    repeat (40) @(posedge clk);
    for (int address = 64; address < 88; address++) begin
      if (address >= 72 && address < 80) begin
        continue;
      end
      if (write_count[address] != 1 || memory[address] != pattern(address)) begin
        fail($sformatf("broadcast write %0d: count %0d word %h", address, write_count[address], memory[address]));
      end
    end
    expect_status("after back-to-back broadcast", ST_REFUSED, 1'b0);
    for (int address = 80; address < 88; address++) begin
      read_ucode(address, refused, word);
      if (refused || word != pattern(address)) begin
        fail($sformatf("read back %0d: refused %0b word %h", address, refused, word));
      end
    end

    // broadcast control write, and a broadcast read that nobody answers
    flits = '{header(4, 1'b1, RING_OP_CONTROL_WRITE, 0), 32'd1};
    send(flits, head_cycle);
    ring_idle(3);
    expect_forward("broadcast control", flits, head_cycle);
    settle();
    repeat (10) @(negedge ring_clk);
    if (!decode_enable) begin
      fail("broadcast control write did not enable decode");
    end
    expect_status("enabled", ST_ENABLED, 1'b1);
    flits = '{header(0, 1'b1, RING_OP_STATUS_READ, 0)};
    send(flits, head_cycle);
    ring_idle(6);
    expect_forward("broadcast read", flits, head_cycle);
    settle();

    // refused while decode is enabled
    write_ucode(0, 1'b0, 40, 64'h4040_4040_4040_4040);
    repeat (40) @(posedge clk);
    if (write_count[40] != 0) begin
      fail("microcode write taken while decode is enabled");
    end
    expect_status("refused write", ST_REFUSED, 1'b1);
    read_ucode(7, refused, word);
    if (!refused || word != 64'd0) begin
      fail($sformatf("read while enabled: refused %0b word %h", refused, word));
    end

    // disable pending until idle
    idle = 1'b0;
    write_control(1'b0, 1'b0, 1'b1);
    ring_idle(6);
    read_status(status);
    if (!status[ST_DISABLE] || status[ST_REFUSED] || status[ST_IDLE]) begin
      fail($sformatf("disable while busy: status %b", status));
    end
    if (decode_enable) begin
      fail("decode still enabled after disable");
    end
    idle = 1'b1;
    ring_idle(4);
    read_status(status);
    if (status[ST_DISABLE] || status[ST_ENABLED] || !status[ST_IDLE]) begin
      fail($sformatf("disable when idle: status %b", status));
    end

    // invalidate
    invalidate_hold = 60;
    invalidate_pulses = 0;
    write_control(1'b0, 1'b1, 1'b0);
    expect_status("invalidate started", ST_INVALIDATE, 1'b1);
    repeat (80) @(posedge clk);
    ring_idle(4);
    expect_status("invalidate done", ST_INVALIDATE, 1'b0);
    if (invalidate_pulses != 1) begin
      fail($sformatf("%0d invalidate pulses, expected 1", invalidate_pulses));
    end

    // enable and invalidate in one write: the core sees the invalidate first
    invalidate_hold = 5;
    invalidate_pulses = 0;
    write_control(1'b1, 1'b1, 1'b0);
    ring_idle(10);
    if (invalidate_pulses != 1 || !decode_enable || !(invalidate_time < enable_time)) begin
      fail($sformatf("enable with invalidate: %0d pulses, invalidate at %0t, enable at %0t", invalidate_pulses, invalidate_time, enable_time));
    end
    write_control(1'b0, 1'b0, 1'b0);
    ring_idle(8);
    expect_status("disabled again", ST_ENABLED, 1'b0);

    // refused while the FIFO is full
    core_stall = 1'b1;
    for (int address = 50; address < 55; address++) begin
      write_ucode(0, 1'b0, address, pattern(address));
    end
    read_status(status);
    if (!status[ST_FULL] || !status[ST_REFUSED] || !status[ST_BUSY]) begin
      fail($sformatf("FIFO full: status %b", status));
    end
    core_stall = 1'b0;
    repeat (60) @(posedge clk);
    ring_idle(4);
    for (int address = 50; address < 55; address++) begin
      if (write_count[address] != (address < 54 ? 1 : 0)) begin
        fail($sformatf("FIFO full: address %0d written %0d times", address, write_count[address]));
      end
    end
    read_status(status);
    if (status[ST_FULL] || status[ST_BUSY]) begin
      fail($sformatf("FIFO drained: status %b", status));
    end
    write_control(1'b0, 1'b0, 1'b1);
    ring_idle(4);

    // a core reset alone keeps accepted words and replays none
    core_stall = 1'b1;
    write_order.delete();
    for (int address = 20; address < 23; address++) begin
      write_ucode(0, 1'b0, address, pattern(address));
    end
    ring_idle(2);
    @(negedge clk);
    rst_n <= 1'b0;
    ring_idle(4);
    read_status(status);
    if (!status[ST_CORE_RESET] || !status[ST_BUSY]) begin
      fail($sformatf("core reset: status %b", status));
    end
    write_ucode(0, 1'b0, 23, pattern(23));
    core_stall = 1'b0;
    ring_idle(4);
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (80) @(posedge clk);
    for (int address = 20; address < 24; address++) begin
      if (write_count[address] != (address < 23 ? 1 : 0) || (address < 23 && memory[address] != pattern(address))) begin
        fail($sformatf("core reset: address %0d written %0d times, word %h", address, write_count[address], memory[address]));
      end
    end
    if (write_order.size() != 3 || write_order[0] != 20 || write_order[1] != 21 || write_order[2] != 22) begin
      fail($sformatf("core reset: write order %p", write_order));
    end
    expect_status("core reset refusal", ST_REFUSED, 1'b1);
    write_control(1'b0, 1'b0, 1'b1);
    ring_idle(4);

    // a microcode write right after a core reset
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    ring_idle(3);
    write_ucode(0, 1'b0, 24, pattern(24));
    repeat (40) @(posedge clk);
    ring_idle(2);
    if (write_count[24] != 1) begin
      fail("write after core reset was lost");
    end

    // a ring reset alone empties the FIFO and loses the words in flight, even a part-sent one
    core_stall = 1'b1;
    for (int address = 30; address < 32; address++) begin
      write_ucode(0, 1'b0, address, pattern(address));
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_head <= 1'b1;
    ring_in_data <= header(0, 1'b0, RING_OP_UCODE_WRITE, 32);
    @(negedge ring_clk);
    ring_in_head <= 1'b0;
    ring_in_data <= pattern_low(32);
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    #1.0;
    ring_rst_n <= 1'b0;
    repeat (5) @(negedge ring_clk);
    core_stall = 1'b0;
    release_ring_reset();
    // the rest of the interrupted packet must not be parsed as a header
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_head <= 1'b0;
    ring_in_data <= header(0, 1'b0, RING_OP_CONTROL_WRITE, 0);
    @(negedge ring_clk);
    ring_in_data <= 32'd1;
    ring_idle(4);
    expect_nothing("flits after ring reset");
    repeat (60) @(posedge clk);
    if (decode_enable) begin
      fail("data flit after ring reset parsed as a header");
    end
    for (int address = 30; address < 33; address++) begin
      if (write_count[address] != 0) begin
        fail($sformatf("ring reset: address %0d written %0d times", address, write_count[address]));
      end
    end
    read_status(status);
    if (status != 8'b0000_1000) begin
      fail($sformatf("status after ring reset %b", status));
    end

    // a ring reset in the middle of a forwarded packet disables decode; a flit during the
    // synchronizer's cycles is ignored and a packet in the first cycle after reset is taken
    write_control(1'b1, 1'b0, 1'b0);
    ring_idle(8);
    if (!decode_enable) begin
      fail("decode not enabled before the ring reset");
    end
    seen.delete();
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_head <= 1'b1;
    ring_in_data <= header(2, 1'b0, RING_OP_UCODE_WRITE, 3);
    @(negedge ring_clk);
    ring_in_head <= 1'b0;
    ring_in_data <= 32'h0bad_0000;
    #1.0;
    ring_rst_n <= 1'b0;
    ring_in_valid <= 1'b0;
    repeat (3) @(negedge ring_clk);
    if (decode_enable) begin
      fail("ring reset left decode enabled");
    end
    if (seen.size() != 1) begin
      fail($sformatf("%0d flits left the node across the ring reset, expected the head only", seen.size()));
    end
    seen.delete();
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_in_valid <= 1'b1;
    ring_in_head <= 1'b1;
    ring_in_data <= header(3, 1'b0, RING_OP_STATUS_READ, 0);
    @(negedge ring_clk);
    ring_in_data <= header(4, 1'b0, RING_OP_STATUS_READ, 0);
    flits = '{header(2, 1'b0, RING_OP_UCODE_WRITE, 3), 32'h0bad_0001, 32'h0bad_0002};
    send(flits, head_cycle);
    ring_idle(3);
    expect_forward("first cycle after ring reset", '{header(1, 1'b0, RING_OP_UCODE_WRITE, 3), 32'h0bad_0001, 32'h0bad_0002}, head_cycle);
    settle();

    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (3) @(negedge ring_clk);
    release_ring_reset();
    write_ucode(0, 1'b0, 33, pattern(33));
    repeat (40) @(posedge clk);
    if (write_count[33] != 1 || memory[33] != pattern(33)) begin
      fail("microcode write in the first cycle after ring reset was lost");
    end

    if (errors == 0) begin
      $display("PASS txd_ring_tb: microcode reply %0d ring cycles after the read", reply_cycles);
    end else begin
      $fatal(1, "FAIL txd_ring_tb: %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL txd_ring_tb: watchdog");
  end

endmodule
