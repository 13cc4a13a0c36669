`timescale 1ns / 1ps

module txd_bank_tb;
  import txd_pkg::*;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;

  always #0.4545 clk = !clk;

  // PORTS
  logic         fill_valid = 1'b0;
  logic [5:0]   fill_slot = 6'd0;
  logic [1:0]   fill_quad = 2'd0;
  logic [255:0] fill_data = '0;
  logic         bank_read_valid = 1'b0;
  logic [31:0]  bank_read_address = '0;
  logic [3:0]   bank_read_origin = 4'd0;
  logic         bank_read_grant;
  logic [255:0] bank_read_data;
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [31:0]  bank_address;
  logic [255:0] bank_write_data;
  logic [255:0] bank_read_word;

  txd_bank dut (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_quad(fill_quad),
    .fill_data(fill_data),
    .bank_read_valid(bank_read_valid),
    .bank_read_address(bank_read_address),
    .bank_read_origin(bank_read_origin),
    .bank_read_grant(bank_read_grant),
    .bank_read_data(bank_read_data),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .bank_read_word(bank_read_word)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    txd_sram_bank u_bank (
      .clk(clk),
      .enable(bank_enable[bank]),
      .write(bank_write[bank]),
      .address(bank_address[8*bank +: 8]),
      .write_data(bank_write_data[64*bank +: 64]),
      .read_data(bank_read_word[64*bank +: 64])
    );
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("MISMATCH at %0t: %s", $time, message);
    if (errors >= 10) begin
      $fatal(1, "FAIL: too many mismatches");
    end
  endtask

  // TILE MODEL
  // texel[slot][4y + x], the contents that the banks should hold
  logic [63:0] texel [64][16];
  logic        written [64];

  function automatic logic [63:0] texel_value(input int slot, input int x, input int y, input int generation);
    return {16'(generation), 8'(slot), 4'(y), 4'(x), 32'($urandom)};
  endfunction

  // Word addresses of a quad read, formed as the request unit forms them.
  function automatic logic [31:0] read_address(input int slot, input int origin_x, input int origin_y);
    logic [31:0] address;
    int x;
    int y;
    int texel_index;
    int parity;
    origin_x = origin_x > 2 ? 2 : origin_x;
    origin_y = origin_y > 2 ? 2 : origin_y;
    parity = 2 * (origin_y % 2) + (origin_x % 2);
    for (int bank = 0; bank < 4; bank++) begin
      texel_index = bank ^ parity;
      x = origin_x + texel_index % 2;
      y = origin_y + texel_index / 2;
      address[8*bank +: 8] = 8'(4 * slot + 2 * (y / 2) + x / 2);
    end
    return address;
  endfunction

  function automatic logic [255:0] expected_quad(input int slot, input int origin_x, input int origin_y);
    logic [255:0] quad;
    origin_x = origin_x > 2 ? 2 : origin_x;
    origin_y = origin_y > 2 ? 2 : origin_y;
    for (int index = 0; index < 4; index++) begin
      quad[64*index +: 64] = texel[slot][4 * (origin_y + index / 2) + origin_x + index % 2];
    end
    return quad;
  endfunction

  // STIMULUS
  // Each cycle may carry a fill write and a read request. A read that meets a fill is not
  // granted and is repeated, as the request unit does.
  typedef struct {
    int slot;
    int origin_x;
    int origin_y;
  } read_t;

  int          fill_slots [$];
  int          fill_step = 0;
  int          fill_gap = 1;           // cycles from one write of a tile to the next
  int          fill_wait = 0;
  int          reads_inside_fill = 0;  // granted between two writes of one tile
  int          generation = 0;
  logic [63:0] fill_texels [16];
  read_t       read_now;
  logic        read_pending = 1'b0;
  logic        check_next = 1'b0;
  logic [255:0] quad_expected;
  read_t       checked;
  int          reads_done = 0;
  int          reads_refused = 0;
  int          fills_done = 0;
  int          origin_count [16];

  task automatic start_fill(input int slot);
    generation++;
    for (int index = 0; index < 16; index++) begin
      fill_texels[index] = texel_value(slot, index % 4, index / 4, generation);
    end
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int slot = 0; slot < 64; slot++) begin
      written[slot] = 1'b0;
    end
    for (int index = 0; index < 16; index++) begin
      origin_count[index] = 0;
    end
    repeat (3) @(negedge clk);
    rst_sync_n = 1'b1;

    for (int cycle = 0; cycle < 6000; cycle++) begin
      @(negedge clk);

      // check the read of the last cycle
      if (check_next) begin
        if (bank_read_data !== quad_expected) begin
          fail($sformatf("slot %0d origin (%0d,%0d): read %h, expected %h", checked.slot, checked.origin_x, checked.origin_y, bank_read_data, quad_expected));
        end
        reads_done++;
      end
      check_next = 1'b0;

      // Fill writes come four quads a tile, one tile at a time, in consecutive cycles
      // as with four and eight lanes or every other cycle as with two.
      fill_valid = 1'b0;
      if (fill_step == 0 && ($urandom % 100) < 15) begin
        fill_slots.push_back($urandom % 8 + 8 * ($urandom % 8));
        start_fill(fill_slots[fill_slots.size() - 1]);
        fill_step = 1;
        fill_gap = 1 + $urandom % 2;
        fill_wait = 0;
      end
      if (fill_step > 0 && fill_wait == 0) begin
        fill_valid = 1'b1;
        fill_slot = 6'(fill_slots[fill_slots.size() - 1]);
        fill_quad = 2'(fill_step - 1);
        for (int index = 0; index < 4; index++) begin
          fill_data[64*index +: 64] = fill_texels[4 * (2 * ((fill_step - 1) / 2) + index / 2) + 2 * ((fill_step - 1) % 2) + index % 2];
        end
      end

      // a new read when the last one was granted
      if (!read_pending && ($urandom % 100) < 80) begin
        read_now.slot = fill_slots.size() == 0 ? 0 : fill_slots[$urandom % fill_slots.size()];
        read_now.origin_x = $urandom % 4;
        read_now.origin_y = $urandom % 4;
        read_pending = written[read_now.slot];
      end
      bank_read_valid = read_pending;
      bank_read_address = read_address(read_now.slot, read_now.origin_x, read_now.origin_y);
      bank_read_origin = {2'(read_now.origin_y), 2'(read_now.origin_x)};

      #0.1;
      if (bank_read_grant != !fill_valid) begin
        fail($sformatf("grant %0b with fill %0b", bank_read_grant, fill_valid));
      end
      if (fill_valid && (bank_enable != 4'hf || bank_write != 4'hf || bank_address != {4{fill_slot, fill_quad}} || bank_write_data != fill_data)) begin
        fail($sformatf("fill pins: enable %b write %b address %h", bank_enable, bank_write, bank_address));
      end
      if (!fill_valid && bank_read_valid && (bank_enable != 4'hf || bank_write != 4'h0 || bank_address != bank_read_address)) begin
        fail($sformatf("read pins: enable %b write %b address %h", bank_enable, bank_write, bank_address));
      end
      if (!fill_valid && !bank_read_valid && bank_enable != 4'h0) begin
        fail($sformatf("idle pins: enable %b", bank_enable));
      end

      if (read_pending && bank_read_grant) begin
        if (fill_step > 1) begin
          reads_inside_fill++;
        end
        quad_expected = expected_quad(read_now.slot, read_now.origin_x, read_now.origin_y);
        checked = read_now;
        check_next = 1'b1;
        read_pending = 1'b0;
        origin_count[4 * read_now.origin_y + read_now.origin_x]++;
      end else if (read_pending) begin
        reads_refused++;
      end

      // the model takes the fill write at the end of the cycle
      if (fill_valid) begin
        for (int index = 0; index < 4; index++) begin
          texel[fill_slot][4 * (2 * (fill_quad / 2) + index / 2) + 2 * (fill_quad % 2) + index % 2] = fill_data[64*index +: 64];
        end
        if (fill_step == 4) begin
          written[fill_slot] = 1'b1;
          fill_step = 0;
          fills_done++;
        end else begin
          fill_step++;
          fill_wait = fill_gap - 1;
        end
      end else if (fill_step > 0) begin
        fill_wait--;
      end
    end

    for (int index = 0; index < 16; index++) begin
      if (origin_count[index] == 0) begin
        fail($sformatf("origin (%0d,%0d) never read", index % 4, index / 4));
      end
    end
    if (reads_refused == 0) begin
      fail("no read met a fill write");
    end
    if (reads_inside_fill == 0) begin
      fail("no read came between two fill writes of one tile");
    end
    if (errors == 0) begin
      $display("PASS txd_bank_tb: %0d reads, %0d repeated after a fill, %0d between two writes of a tile, %0d tiles filled",
               reads_done, reads_refused, reads_inside_fill, fills_done);
    end else begin
      $fatal(1, "FAIL txd_bank_tb: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
