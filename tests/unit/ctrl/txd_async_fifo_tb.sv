`timescale 1ns / 1ps

module txd_async_fifo_tb;

  localparam int WIDTH = 72;
  localparam int DEPTH = 4;
  localparam int WORDS = 3000;

  // CLOCKS
  // Periods come from +write_ns and +read_ns, so each run sets its own ratio.
  real  write_half = 5.0;
  real  read_half = 0.4545;
  real  period;
  int   seed = 1;
  logic write_clk = 1'b0;
  logic read_clk = 1'b0;

  initial begin
    if ($value$plusargs("write_ns=%f", period)) begin
      write_half = period / 2.0;
    end
    if ($value$plusargs("read_ns=%f", period)) begin
      read_half = period / 2.0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  always #(write_half) write_clk = !write_clk;
  always #(read_half) read_clk = !read_clk;

  // RESETS
  // One pin, synchronized into each side, as the ring reset is in the design.
  logic rst_n = 1'b0;
  logic write_rst_sync_n;
  logic read_rst_sync_n;

  txd_reset_sync u_write_reset (
    .clk(write_clk),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .rst_sync_n(write_rst_sync_n)
  );

  txd_reset_sync u_read_reset (
    .clk(read_clk),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .rst_sync_n(read_rst_sync_n)
  );

  // FIFO
  logic             write_valid = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic             write_full;
  logic             write_empty;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;
  logic             read_pop = 1'b0;

  txd_async_fifo #(
    .WIDTH(WIDTH),
    .DEPTH_BITS(2)
  ) dut (
    .write_clk(write_clk),
    .write_rst_sync_n(write_rst_sync_n),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_full(write_full),
    .write_empty(write_empty),
    .read_clk(read_clk),
    .read_rst_sync_n(read_rst_sync_n),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_pop(read_pop)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("MISMATCH at %0t: %s", $time, message);
    if (errors >= 10) begin
      $fatal(1, "FAIL: too many mismatches");
    end
  endtask

  function automatic logic [WIDTH-1:0] word_of(input int number);
    return {8'(number), 32'(number * 32'h9e37_79b9), 32'(~number)};
  endfunction

  // WRITER
  // Pushes numbered words whenever the FIFO is not full, at a random rate.
  int   pushed = 0;
  int   popped = 0;
  int   push_rate = 70;
  int   pop_rate = 50;
  int   full_seen = 0;
  logic writer_on = 1'b0;
  logic reader_on = 1'b1;

  always @(posedge write_clk) begin
    if (!write_rst_sync_n || !writer_on) begin
      write_valid <= 1'b0;
    end else begin
      if (write_valid && !write_full) begin
        pushed <= pushed + 1;
      end
      if (write_full) begin
        full_seen <= full_seen + 1;
      end
      if (write_valid && write_full) begin
        write_valid <= 1'b1;
      end else if (pushed + (write_valid ? 1 : 0) < WORDS && ($urandom % 100) < push_rate) begin
        write_valid <= 1'b1;
        write_data <= word_of(pushed + (write_valid ? 1 : 0));
      end else begin
        write_valid <= 1'b0;
      end
    end
  end

  // READER
  // Checks order, and that the FIFO never shows a word that was not pushed.
  always @(posedge read_clk) begin
    if (!read_rst_sync_n) begin
      read_pop <= 1'b0;
    end else begin
      if (read_pop && read_valid) begin
        if (read_data != word_of(popped)) begin
          fail($sformatf("word %0d read as %h, expected %h", popped, read_data, word_of(popped)));
        end
        popped <= popped + 1;
      end
      read_pop <= reader_on && (($urandom % 100) < pop_rate);
    end
  end

  // OCCUPANCY
  always @(posedge write_clk) begin
    if (pushed - popped > DEPTH) begin
      fail($sformatf("%0d words held, depth %0d", pushed - popped, DEPTH));
    end
  end

  always @(posedge read_clk) begin
    if (read_valid && popped >= pushed && read_rst_sync_n) begin
      fail($sformatf("read valid with word %0d not yet pushed", popped));
    end
  end

  task automatic run_until_done();
    int waited = 0;
    while (popped < WORDS && waited < 400000) begin
      @(posedge read_clk);
      waited++;
    end
    if (popped != WORDS) begin
      fail($sformatf("only %0d of %0d words arrived", popped, WORDS));
    end
  endtask

  initial begin
    #40;
    rst_n = 1'b1;
    #40;

    // fast writer, slow reader, then the other way round, on the same clocks
    writer_on = 1'b1;
    push_rate = 90;
    pop_rate = 20;
    run_until_done();
    if (full_seen == 0) begin
      fail("FIFO never filled with a slow reader");
    end

    // A reset of both sides with words held empties the FIFO. Words in flight are dropped.
    reader_on = 1'b0;
    pushed = 0;
    popped = 0;
    #100;
    if (!write_full) begin
      fail("FIFO not full before the reset");
    end
    writer_on = 1'b0;
    rst_n = 1'b0;
    #60;
    pushed = 0;
    popped = 0;
    full_seen = 0;
    rst_n = 1'b1;
    #60;
    if (read_valid || !write_empty) begin
      fail("FIFO not empty after reset");
    end
    reader_on = 1'b1;
    writer_on = 1'b1;
    push_rate = 30;
    pop_rate = 95;
    run_until_done();

    writer_on = 1'b0;
    #100;
    if (read_valid || !write_empty || write_full) begin
      fail("FIFO not empty at the end");
    end
    if (errors == 0) begin
      $display("PASS txd_async_fifo_tb write %0.3f ns read %0.3f ns", 2.0 * write_half, 2.0 * read_half);
    end else begin
      $fatal(1, "FAIL txd_async_fifo_tb: %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL txd_async_fifo_tb: watchdog");
  end

endmodule
