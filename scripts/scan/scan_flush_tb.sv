// Shifts a stimulus through every scan chain of the txd netlist and records scan_out each cycle.
`timescale 1ns/10ps
module scan_flush_tb;

  // Each domain shifts on its own clock, at a period the other one doesn't divide.
  localparam real CORE_HALF_PERIOD = 5.0;
  localparam real RING_HALF_PERIOD = 7.0;
  localparam int MAX_CYCLES = 65536;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  logic [7:0] stimulus [MAX_CYCLES];
  logic [7:0] ring_chains;
  int cycles;
  int ring_cycles;
  int responses;
  int core_cycle;
  int ring_cycle;
  string stimulus_file;
  string response_file;

  // FUNCTIONAL PORTS HELD IDLE
  /* verilator lint_off UNUSEDSIGNAL */
  wire         l1_miss_valid;
  wire [23:0]  l1_miss_block;
  wire [5:0]   l1_miss_format;
  wire [2:0]   l1_miss_id;
  wire         l1_blk_ready;
  wire         flt_req_ready;
  wire         flt_rsp_valid;
  wire [255:0] flt_rsp_data;
  wire         ring_out_valid;
  wire         ring_out_head;
  wire [31:0]  ring_out_data;
  /* verilator lint_on UNUSEDSIGNAL */

  txd u_txd (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .l1_miss_valid(l1_miss_valid),
    .l1_miss_ready(1'b0),
    .l1_miss_block(l1_miss_block),
    .l1_miss_format(l1_miss_format),
    .l1_miss_id(l1_miss_id),
    .l1_blk_valid(1'b0),
    .l1_blk_ready(l1_blk_ready),
    .l1_blk_data(128'd0),
    .l1_blk_format(6'd0),
    .l1_blk_id(3'd0),
    .flt_req_valid(1'b0),
    .flt_req_ready(flt_req_ready),
    .flt_req_block(24'd0),
    .flt_req_tile(4'd0),
    .flt_req_quad(4'd0),
    .flt_req_format(6'd0),
    .flt_rsp_valid(flt_rsp_valid),
    .flt_rsp_ready(1'b0),
    .flt_rsp_data(flt_rsp_data),
    .ring_in_valid(1'b0),
    .ring_in_head(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_head(ring_out_head),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CORE_HALF_PERIOD) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
  end

  // SHIFT MODE
  // The resets stay released. scan_mode hands them to the pins, bypassing
  // the synchronizers, and shift ignores the functional inputs anyway.
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = 8'd0;
    core_cycle = 0;
    ring_cycle = 0;
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan_flush_tb: error: +cycles=N is missing or out of range");
      $finish;
    end
    if (!$value$plusargs("ring_cycles=%d", ring_cycles) || ring_cycles < 1 || ring_cycles > cycles) begin
      $display("scan_flush_tb: error: +ring_cycles=N is missing or out of range");
      $finish;
    end
    if (!$value$plusargs("ring_chains=%h", ring_chains)) begin
      $display("scan_flush_tb: error: +ring_chains=MASK is missing");
      $finish;
    end
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("responses=%s", response_file)) begin
      $display("scan_flush_tb: error: +stimulus=FILE and +responses=FILE are needed");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    responses = $fopen(response_file, "w");
    if (responses == 0) begin
      $display("scan_flush_tb: error: can't write %s", response_file);
      $finish;
    end
  end

  // SAMPLE AND DRIVE
  // scan_out settles after the rising edge, so it is sampled at the falling
  // edge, just before the next stimulus bit goes on. Both domains update
  // their own bits of scan_in at once every 70 ns, so the writes are blocking.
  /* verilator lint_off BLKSEQ */
  always @(negedge clk) begin
    if (core_cycle < cycles) begin
      $fdisplay(responses, "clk %0d %b", core_cycle, scan_out & ~ring_chains);
      scan_in = (scan_in & ring_chains) | (stimulus[core_cycle] & ~ring_chains);
      core_cycle = core_cycle + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle < ring_cycles) begin
      $fdisplay(responses, "ring_clk %0d %b", ring_cycle, scan_out & ring_chains);
      scan_in = (scan_in & ~ring_chains) | (stimulus[ring_cycle] & ring_chains);
      ring_cycle = ring_cycle + 1;
    end
  end

  /* verilator lint_on BLKSEQ */

  always @(negedge clk) begin
    if (core_cycle >= cycles && ring_cycle >= ring_cycles) begin
      $fdisplay(responses, "done %0d %0d", cycles, ring_cycles);
      $fclose(responses);
      $display("scan_flush_tb: done, %0d clk and %0d ring_clk cycles", cycles, ring_cycles);
      $finish;
    end
  end

endmodule
