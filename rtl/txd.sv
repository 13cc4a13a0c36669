// Texture block decoder: L1 block port, filter quad port, ring node and texel cache.
module txd
  import txd_pkg::*;
#(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // L1 MISS REQUEST
  output logic         l1_miss_valid,
  input  logic         l1_miss_ready,
  output logic [23:0]  l1_miss_block,
  output logic [5:0]   l1_miss_format,
  output logic [2:0]   l1_miss_id,

  // L1 BLOCK RETURN
  input  logic         l1_blk_valid,
  output logic         l1_blk_ready,
  input  logic [127:0] l1_blk_data,
  input  logic [5:0]   l1_blk_format,
  input  logic [2:0]   l1_blk_id,

  // FILTER QUAD REQUEST
  input  logic         flt_req_valid,
  output logic         flt_req_ready,
  input  logic [23:0]  flt_req_block,
  input  logic [3:0]   flt_req_tile,
  input  logic [3:0]   flt_req_quad,
  input  logic [5:0]   flt_req_format,

  // FILTER TEXELS
  output logic         flt_rsp_valid,
  input  logic         flt_rsp_ready,
  output logic [255:0] flt_rsp_data,

  // RING
  input  logic         ring_in_valid,
  input  logic         ring_in_head,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_head,
  output logic [31:0]  ring_out_data,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
