// Four-state reset check: no control output of txd is unknown once both resets have acted.
`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam int RESET_RING_CYCLES = 6;
  localparam int AFTER_CORE_CYCLES = 300;
  localparam int REPORTS_PER_SIGNAL = 3;

  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg checking = 1'b0;

  always #0.4545 clk = !clk;
  always #5 ring_clk = !ring_clk;

  // DUT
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
  wire [7:0]   scan_out;

  // Every input but the clocks and resets is held at zero.
  txd dut (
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
    .flt_rsp_ready(1'b1),
    .flt_rsp_data(flt_rsp_data),
    .ring_in_valid(1'b0),
    .ring_in_head(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_head(ring_out_head),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CHECKS
  integer checks = 0;
  integer violations = 0;
  integer reported [0:5];
  string names [0:5];
  integer index;

  initial begin
    for (index = 0; index < 6; index = index + 1) begin
      reported[index] = 0;
    end
  end

  task check(input integer number, input string name, input value);
    begin
      checks = checks + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        violations = violations + 1;
        if (reported[number] < REPORTS_PER_SIGNAL) begin
          $display("XCHECK %0t %0s %b", $realtime, name, value);
        end
        reported[number] = reported[number] + 1;
        names[number] = name;
      end
    end
  endtask

  // Outputs are sampled midway between rising edges of their own clock.
  always @(negedge clk) begin
    if (checking) begin
      check(0, "l1_miss_valid", l1_miss_valid);
      check(1, "l1_blk_ready", l1_blk_ready);
      check(2, "flt_req_ready", flt_req_ready);
      check(3, "flt_rsp_valid", flt_rsp_valid);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check(4, "ring_out_valid", ring_out_valid);
      check(5, "ring_out_head", ring_out_head);
    end
  end

  // SEQUENCE
  // Both resets are held for several ring cycles, which covers the two-stage
  // synchronizers of both domains, and checking starts while they are still held.
  initial begin
    repeat (RESET_RING_CYCLES - 2) @(posedge ring_clk);
    checking = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (AFTER_CORE_CYCLES) @(posedge clk);
    for (index = 0; index < 6; index = index + 1) begin
      if (reported[index] > 0) begin
        $display("XCOUNT %0s %0d", names[index], reported[index]);
      end
    end
    $display("reset_xcheck_tb: done, %0d checks, %0d unknown", checks, violations);
    $finish;
  end

endmodule
