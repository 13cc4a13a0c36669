// Texel bank port: fill writes ahead of quad reads, and the read swizzle into quad order.
module txd_bank
  import txd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_sync_n,

  // FILL WRITE
  input  logic                         fill_valid,
  input  logic [SET_BITS-1:0]          fill_slot,
  input  logic [1:0]                   fill_quad,
  input  logic [QUAD_DATA_BITS-1:0]    fill_data,

  // QUAD READ
  input  logic                         bank_read_valid,
  input  logic [4*BANK_ADDR_BITS-1:0]  bank_read_address,
  input  logic [QUAD_BITS-1:0]         bank_read_origin,
  output logic                         bank_read_grant,
  output logic [QUAD_DATA_BITS-1:0]    bank_read_data,

  // BANK SRAM PINS
  output logic [3:0]                   bank_enable,
  output logic [3:0]                   bank_write,
  output logic [4*BANK_ADDR_BITS-1:0]  bank_address,
  output logic [QUAD_DATA_BITS-1:0]    bank_write_data,
  input  logic [QUAD_DATA_BITS-1:0]    bank_read_word
);

  logic [1:0] origin_parity;
  logic [1:0] read_parity;

  // ARBITRATION
  assign bank_read_grant = !fill_valid;

  // Texel k of an aligned quad goes to bank k, word 4*slot + quad.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = fill_valid || bank_read_valid;
      bank_write[bank] = fill_valid;
      if (fill_valid) begin
        bank_address[bank*BANK_ADDR_BITS +: BANK_ADDR_BITS] = {fill_slot, fill_quad};
      end else begin
        bank_address[bank*BANK_ADDR_BITS +: BANK_ADDR_BITS] = bank_read_address[bank*BANK_ADDR_BITS +: BANK_ADDR_BITS];
      end
    end
  end

  assign bank_write_data = fill_data;

  // READ PARITY
  // An origin of 3 reads from the clamped origin 2, which has even parity.
  assign origin_parity[0] = bank_read_origin[0] && !bank_read_origin[1];
  assign origin_parity[1] = bank_read_origin[2] && !bank_read_origin[3];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_parity <= 2'd0;
    end else begin
      read_parity <= origin_parity;
    end
  end

  // SWIZZLE
  // Texel k = 2y + x of the quad sits in bank k xor {y parity, x parity} of the origin.
  always_comb begin
    for (int texel = 0; texel < 4; texel++) begin
      bank_read_data[texel*TEXEL_BITS +: TEXEL_BITS] = bank_read_word[(texel ^ int'(read_parity))*TEXEL_BITS +: TEXEL_BITS];
    end
  end

endmodule
