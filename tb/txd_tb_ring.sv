// Ring master of the testbench: sends packets, takes replies and checks the flits that the node passes on.
// Bench state is kept with blocking assignments in clocked processes, and replies are read only in part.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
module txd_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic        ring_in_head,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_head,
  input  logic [31:0] ring_out_data
);

  localparam logic [2:0] OP_UCODE_WRITE = 3'd1;
  localparam logic [2:0] OP_UCODE_READ = 3'd2;
  localparam logic [2:0] OP_CONTROL_WRITE = 3'd3;
  localparam logic [2:0] OP_STATUS_READ = 3'd4;
  localparam logic [2:0] OP_REPLY = 3'd5;
  localparam int REPLY_TIMEOUT = 400;
  localparam longint STATUS_REPLY_DELAY = 2;  // status and refused replies leave two cycles after the header

  typedef struct {
    longint      cycle;
    logic        head;
    logic [31:0] data;
  } flit_t;

  typedef struct {
    logic        head;
    logic [31:0] data;
    bit          passes;
    logic [31:0] passed;
    bit          hold;        // waits until the reply in progress is complete
    bit          read;
  } outgoing_t;

  // STATE
  int errors = 0;
  longint cycle = 0;
  longint flits_sent = 0;
  bit aborted = 0;              // a ring reset cut the operation in progress
  logic [63:0] image [128];
  outgoing_t outgoing [$];
  outgoing_t driven;
  bit driving = 1'b0;
  flit_t passing [$];           // flits the node must pass on, with the cycle they are due
  int awaiting = 0;             // reply flits still to come
  logic [31:0] reply [$];
  longint reply_last = 0;
  longint read_taken = 0;       // cycle at which the node took the read header
  longint reply_delay = 0;      // cycles from that edge to the reply head
  event sampled;

  logic        valid_q = 1'b0;
  logic        head_q = 1'b0;
  logic [31:0] data_q = '0;

  // The master sends nothing while the shared ring reset is asserted.
  assign ring_in_valid = valid_q && ring_rst_n;
  assign ring_in_head = head_q && ring_rst_n;
  assign ring_in_data = data_q;

  function automatic void report(input string text);
    errors++;
    $display("FAIL ring cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [31:0] header(input logic [2:0] opcode, input bit broadcast, input logic [6:0] address);
    return {4'd0, broadcast, opcode, 17'd0, address};
  endfunction

  // MASTER
  // A flit driven at one edge is taken by the node at the next, and a
  // passed flit is due on ring_out one edge after that.
  always @(posedge ring_clk) begin
    outgoing_t flit;
    if (!ring_rst_n) begin
      if (ring_out_valid) begin
        report("ring_out_valid while ring_rst_n is low");
      end
      passing.delete();
      outgoing.delete();
      awaiting = 0;
      driving = 1'b0;
      valid_q <= 1'b0;
      head_q <= 1'b0;
    end else begin

      // flit taken by the node at this edge
      if (driving) begin
        flits_sent++;
        if (driven.read) begin
          read_taken = cycle;
        end
        if (driven.passes) begin
          passing.push_back('{cycle + 1, driven.head, driven.passed});
        end
      end

      // node output
      if (passing.size() > 0 && passing[0].cycle == cycle) begin
        if (!ring_out_valid || ring_out_head !== passing[0].head || ring_out_data !== passing[0].data) begin
          report($sformatf("passed flit: expected head %0d data %h, seen valid %0d head %0d data %h",
                           passing[0].head, passing[0].data, ring_out_valid, ring_out_head, ring_out_data));
        end
        void'(passing.pop_front());
      end else if (ring_out_valid) begin
        if (awaiting == 0) begin
          report($sformatf("flit with no read waiting: head %0d data %h", ring_out_head, ring_out_data));
        end else begin
          if (reply.size() == 0 && !ring_out_head) begin
            report($sformatf("reply starts without a head flit: %h", ring_out_data));
          end
          if (reply.size() > 0 && (ring_out_head || cycle != reply_last + 1)) begin
            report($sformatf("reply broken at flit %0d: head %0d data %h", reply.size(), ring_out_head, ring_out_data));
          end
          if (reply.size() == 0) begin
            reply_delay = cycle - read_taken;
          end
          reply.push_back(ring_out_data);
          reply_last = cycle;
          awaiting--;
        end
      end

      // next flit
      driving = 1'b0;
      if (outgoing.size() > 0 && !(outgoing[0].hold && awaiting > 0)) begin
        flit = outgoing.pop_front();
        valid_q <= 1'b1;
        head_q <= flit.head;
        data_q <= flit.data;
        driven = flit;
        driving = 1'b1;
      end else begin
        valid_q <= 1'b0;
        head_q <= 1'b0;
      end
    end
    cycle++;
    ->sampled;
  end

  // PACKETS
  // Packets are queued whole, so the flits of back-to-back packets leave on consecutive cycles.
  // A headless packet is a run of data flits, which the node drops.
  function automatic void queue_packet(input logic [95:0] flits, input int count, input bit hold, input bit headless);
    logic [31:0] first;
    logic [31:0] passed;
    bit passes;
    bit read;
    first = flits[31:0];
    passes = !headless;
    passed = first;
    read = !headless && !first[27] && first[31:28] == 4'd0 && first[26:24] inside {OP_UCODE_READ, OP_STATUS_READ};
    if (!first[27] && first[26:24] != OP_REPLY) begin
      if (first[31:28] != 4'd0) begin
        passed = {first[31:28] - 4'd1, first[27:0]};
      end else begin
        passes = 1'b0;
      end
    end
    for (int index = 0; index < count; index++) begin
      outgoing.push_back('{index == 0 && !headless, flits[32 * index +: 32], passes,
                           index == 0 ? passed : flits[32 * index +: 32], hold, read && index == 0});
    end
  endfunction

  // Waits until every queued flit has been taken by the node, or a ring reset has cut them.
  task automatic flush();
    while ((outgoing.size() > 0 || driving) && !aborted) begin
      @(sampled);
    end
  endtask

  task automatic raw(input logic [95:0] flits, input int count, input bit headless);
    queue_packet(flits, count, 1'b0, headless);
    flush();
  endtask

  // A read and its reply: a head flit, then data flits on consecutive cycles.
  // Packets queued between the two halves leave directly after the reply.
  function automatic void start_read(input logic [31:0] request, input int data_flits);
    reply.delete();
    awaiting = data_flits + 1;
    queue_packet({64'd0, request}, 1, 1'b0, 1'b0);
  endfunction

  task automatic finish_read(input logic [31:0] request, input int data_flits, output logic [31:0] reply_header,
                             output logic [63:0] reply_data, output bit ok);
    int waited;
    waited = 0;
    while (awaiting > 0 && !aborted) begin
      @(sampled);
      waited++;
      if (waited > REPLY_TIMEOUT) begin
        report($sformatf("no whole reply to %h after %0d cycles", request, REPLY_TIMEOUT));
        awaiting = 0;
      end
    end
    ok = !aborted && reply.size() == data_flits + 1;
    reply_header = ok ? reply[0] : '0;
    reply_data = '0;
    for (int index = 1; ok && index <= data_flits; index++) begin
      reply_data[32 * (index - 1) +: 32] = reply[index];
    end
    // hop count 0, broadcast 0, opcode 5, the refused bit and the address of the read
    if (ok && ({reply_header[31:24], reply_header[22:0]} != {8'h05, 16'd0, request[6:0]})) begin
      report($sformatf("reply header %h to read %h", reply_header, request));
    end
  endtask

  task automatic read(input logic [31:0] request, input int data_flits, output logic [31:0] reply_header,
                      output logic [63:0] reply_data, output bit ok);
    start_read(request, data_flits);
    finish_read(request, data_flits, reply_header, reply_data, ok);
  endtask

  // MICROCODE
  function automatic void read_image(input string path);
    $readmemh(path, image);
  endfunction

  function automatic void queue_word(input logic [6:0] address, input logic [63:0] value, input bit broadcast);
    queue_packet({value, header(OP_UCODE_WRITE, broadcast, address)}, 3, 1'b0, 1'b0);
  endfunction

  task automatic write_word(input logic [6:0] address, input logic [63:0] value, input bit broadcast);
    queue_word(address, value, broadcast);
    flush();
  endtask

  // At full ring rate: every word is queued before the first leaves.
  task automatic load(input int first, input int last, input bit complement, input bit broadcast);
    for (int address = first; address <= last; address++) begin
      queue_word(7'(address), complement ? ~image[address] : image[address], broadcast);
    end
    flush();
  endtask

  task automatic read_word(input logic [6:0] address, output logic [63:0] value, output bit refused, output bit ok);
    logic [31:0] reply_header;
    read(header(OP_UCODE_READ, 1'b0, address), 2, reply_header, value, ok);
    refused = reply_header[23];
    if (ok && refused && value != '0) begin
      report($sformatf("refused microcode read %0d returns data %h", address, value));
    end
    if (ok && refused && reply_delay != STATUS_REPLY_DELAY) begin
      report($sformatf("refused microcode read %0d answered %0d cycles after its header", address, reply_delay));
    end
  endtask

  // mode 0: image, 1: inverted image, 2: either, whole
  task automatic verify(input int first, input int last, input int mode);
    logic [63:0] value;
    logic [63:0] expected;
    bit refused;
    bit ok;
    for (int address = first; address <= last && !aborted; address++) begin
      read_word(7'(address), value, refused, ok);
      if (!ok) begin
        break;
      end
      expected = mode == 1 ? ~image[address] : image[address];
      if (refused) begin
        report($sformatf("microcode read %0d refused", address));
      end else if (mode == 2 ? (value !== image[address] && value !== ~image[address]) : value !== expected) begin
        report($sformatf("microcode word %0d: expected %h%s seen %h", address, expected,
                         mode == 2 ? " or its inverse," : "", value));
      end
    end
  endtask

  // CONTROL AND STATUS
  task automatic control_write(input logic [31:0] value, input bit broadcast);
    queue_packet({32'd0, value, header(OP_CONTROL_WRITE, broadcast, 7'd0)}, 2, 1'b0, 1'b0);
    flush();
  endtask

  task automatic status_read(output logic [31:0] value, output bit ok);
    logic [31:0] reply_header;
    logic [63:0] reply_data;
    read(header(OP_STATUS_READ, 1'b0, 7'd0), 1, reply_header, reply_data, ok);
    value = reply_data[31:0];
    if (ok && reply_header[23]) begin
      report("status read refused");
    end
    if (ok && reply_delay != STATUS_REPLY_DELAY) begin
      report($sformatf("status reply %0d cycles after its header", reply_delay));
    end
    if (ok && value[31:8] != '0) begin
      report($sformatf("status %h has bits above 7", value));
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(sampled);
    end
  endtask

endmodule
