// Decode latency driver: loads the microcode over the ring, then sends one miss per format code.
module latency_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime CORE_HALF = 0.4545ns;
  localparam realtime RING_HALF = 5ns;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int RESPONSE_CYCLES = 400;
  localparam int L1_DELAY = 3;                 // cycles from miss to block return

  // Every supported code, two unsupported ones (17 and 46), and both ASTC colour spaces
  localparam int FORMATS = 47;
  localparam logic [5:0] FORMAT_CODES [FORMATS] = '{
    6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11, 6'd12, 6'd13, 6'd14, 6'd15,
    6'd16, 6'd17,
    6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38, 6'd39, 6'd40, 6'd41, 6'd42, 6'd43, 6'd44, 6'd45,
    6'd46,
    6'd48, 6'd49, 6'd50, 6'd51, 6'd52, 6'd53, 6'd54, 6'd55, 6'd56, 6'd57, 6'd58, 6'd59, 6'd60, 6'd61
  };

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #CORE_HALF clk = !clk;
  always #RING_HALF ring_clk = !ring_clk;

  // DUT PORTS
  logic         l1_miss_valid;
  logic         l1_miss_ready = 1'b0;
  logic [23:0]  l1_miss_block;
  logic [5:0]   l1_miss_format;
  logic [2:0]   l1_miss_id;
  logic         l1_blk_valid = 1'b0;
  logic         l1_blk_ready;
  logic [127:0] l1_blk_data = '0;
  logic [5:0]   l1_blk_format = '0;
  logic [2:0]   l1_blk_id = '0;
  logic         flt_req_valid = 1'b0;
  logic         flt_req_ready;
  logic [23:0]  flt_req_block = '0;
  logic [3:0]   flt_req_tile = '0;
  logic [3:0]   flt_req_quad = '0;
  logic [5:0]   flt_req_format = '0;
  logic         flt_rsp_valid;
  logic         flt_rsp_ready = 1'b1;
  logic [255:0] flt_rsp_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_head = 1'b0;
  logic [31:0]  ring_in_data = '0;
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

  // Inputs change on the falling edge of their clock and outputs are read just
  // after the rising edge. Driving on the rising edge races the design's own
  // registers in Verilator.

  // RING MASTER
  logic [63:0] image [128];

  task automatic ring_flit(input logic head, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_head = head;
    ring_in_data = data;
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_head = 1'b0;
  endtask

  // Header: hop count 0, no broadcast, opcode, microcode word address
  function automatic logic [31:0] header(input logic [2:0] opcode, input logic [6:0] address);
    return {4'd0, 1'b0, opcode, 17'd0, address};
  endfunction

  task automatic load_microcode();
    for (int address = 0; address < 128; address++) begin
      ring_flit(1'b1, header(3'd1, 7'(address)));
      ring_flit(1'b0, image[address][31:0]);
      ring_flit(1'b0, image[address][63:32]);
      ring_idle();
    end
  endtask

  // Status bit 4 is set if the node refused a microcode write.
  task automatic check_status();
    logic [31:0] status;
    int waited;
    ring_flit(1'b1, header(3'd4, 7'd0));
    ring_idle();
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
      if (waited > 100) begin
        $display("latency_tb: no status reply");
        $finish;
      end
    end while (!(ring_out_valid && ring_out_head && ring_out_data[26:24] == 3'd5));
    do begin
      @(posedge ring_clk);
    end while (!ring_out_valid);
    status = ring_out_data;
    if (status[4]) begin
      $display("latency_tb: microcode refused, status %h", status);
      $finish;
    end
  endtask

  // Control register: bit 0 decode enable, bit 1 invalidate
  task automatic enable_decode();
    ring_flit(1'b1, header(3'd3, 7'd0));
    ring_flit(1'b0, 32'h3);
    ring_idle();
    repeat (20) @(posedge ring_clk);
  endtask

  // L1 MODEL
  // Answers each miss after a fixed delay, one block at a time, with data
  // drawn from a fixed seed.
  int unsigned data_seed = 32'h1234_5678;

  function automatic logic [31:0] next_word();
    data_seed = data_seed * 32'd1664525 + 32'd1013904223;
    return data_seed;
  endfunction

  initial begin
    logic [5:0] format;
    logic [2:0] id;
    forever begin
      @(posedge clk);
      if (rst_n && l1_miss_valid) begin
        format = l1_miss_format;
        id = l1_miss_id;
        @(negedge clk);
        l1_miss_ready = 1'b1;
        @(posedge clk);
        @(negedge clk);
        l1_miss_ready = 1'b0;
        l1_blk_format = format;
        l1_blk_id = id;
        l1_blk_data = {next_word(), next_word(), next_word(), next_word()};
        repeat (L1_DELAY - 1) @(posedge clk);
        @(negedge clk);
        l1_blk_valid = 1'b1;
        do begin
          @(posedge clk);
        end while (!l1_blk_ready);
        @(negedge clk);
        l1_blk_valid = 1'b0;
      end
    end
  end

  // QUAD REQUESTS
  task automatic request(input int number, input logic [5:0] format);
    int waited;
    @(negedge clk);
    flt_req_valid = 1'b1;
    flt_req_block = 24'h10_0000 + 24'(number);
    flt_req_format = format;
    do begin
      @(posedge clk);
    end while (!flt_req_ready);
    @(negedge clk);
    flt_req_valid = 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > RESPONSE_CYCLES) begin
        $display("latency_tb: no response for format %0d", format);
        $finish;
      end
    end while (!flt_rsp_valid);
  endtask

  // SEQUENCE
  string vcd_path;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_path)) begin
      vcd_path = "latency.vcd";
    end
    $readmemh("tests/cases/ucode.hex", image);

    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    load_microcode();
    check_status();
    enable_decode();

    $dumpfile(vcd_path);
    $dumpvars(0, dut);
    for (int number = 0; number < FORMATS; number++) begin
      request(number, FORMAT_CODES[number]);
      repeat (8) @(posedge clk);
    end
    repeat (40) @(posedge clk);
    $display("latency_tb: done, %0d blocks", FORMATS);
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("latency_tb: watchdog");
    $finish;
  end

endmodule
