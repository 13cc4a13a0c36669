module txd (clk, rst_n, ring_clk, ring_rst_n, l1_miss_valid, l1_miss_ready, l1_miss_block, l1_miss_format,
    l1_miss_id, l1_blk_valid, l1_blk_ready, l1_blk_data, l1_blk_format, l1_blk_id, flt_req_valid,
    flt_req_ready, flt_req_block, flt_req_tile, flt_req_quad, flt_req_format, flt_rsp_valid,
    flt_rsp_ready, flt_rsp_data, ring_in_valid, ring_in_head, ring_in_data, ring_out_valid,
    ring_out_head, ring_out_data, scan_en, scan_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 output l1_miss_valid;
 input l1_miss_ready;
 output [23:0] l1_miss_block;
 output [5:0] l1_miss_format;
 output [2:0] l1_miss_id;
 input l1_blk_valid;
 output l1_blk_ready;
 input [127:0] l1_blk_data;
 input [5:0] l1_blk_format;
 input [2:0] l1_blk_id;
 input flt_req_valid;
 output flt_req_ready;
 input [23:0] flt_req_block;
 input [3:0] flt_req_tile;
 input [3:0] flt_req_quad;
 input [5:0] flt_req_format;
 output flt_rsp_valid;
 input flt_rsp_ready;
 output [255:0] flt_rsp_data;
 input ring_in_valid;
 input ring_in_head;
 input [31:0] ring_in_data;
 output ring_out_valid;
 output ring_out_head;
 output [31:0] ring_out_data;
 input scan_en;
 input scan_mode;
 input [7:0] scan_in;
 output [7:0] scan_out;
 wire se;
 wire gated_clk;
 wire \u_a.q0 ;
 wire \u_a.q1 ;
 wire \u_a.q1_n ;
 wire [3:0] \u_b.q ;
 wire [1:0] \u_c.q ;
 wire ring_q0;

 BUFx2_ASAP7_75t_L se_buffer (.A(scan_en),
    .Y(se));
 ICGx1_ASAP7_75t_L \u_b.u_gate  (.CLK(clk),
    .ENA(1'b0),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \u_a.first  (.CLK(clk),
    .D(l1_blk_data[0]),
    .SE(se),
    .SI(scan_in[0]),
    .QN(\u_a.q0 ));
 SDFHx2_ASAP7_75t_SL \u_a.second  (.CLK(clk),
    .D(\u_a.q0 ),
    .SE(se),
    .SI(\u_a.q0 ),
    .QN(\u_a.q1 ));
 INVx1_ASAP7_75t_L \u_a.invert  (.A(\u_a.q1 ),
    .Y(\u_a.q1_n ));
 SDFHx1_ASAP7_75t_L \u_a.third  (.CLK(clk),
    .D(1'b1),
    .SE(se),
    .SI(\u_a.q1_n ),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_b.flop[0]  (.CLK(gated_clk),
    .D(l1_blk_data[1]),
    .SE(se),
    .SI(scan_in[1]),
    .QN(\u_b.q [0]));
 SDFHx1_ASAP7_75t_L \u_b.flop[1]  (.CLK(gated_clk),
    .D(\u_b.q [0]),
    .SE(se),
    .SI(\u_b.q [0]),
    .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_L \u_c.flop[0]  (.CLK(clk),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[2]),
    .QN(\u_c.q [0]));
 SDFHx1_ASAP7_75t_L \u_c.flop[6]  (.CLK(clk),
    .D(\u_c.q [0]),
    .SE(se),
    .SI(\u_c.q [0]),
    .QN(\u_c.q [1]));
 SDFHx1_ASAP7_75t_L \u_c.flop[7]  (.CLK(clk),
    .D(\u_c.q [1]),
    .SE(se),
    .SI(\u_c.q [1]),
    .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_L \u_c.flop[1]  (.CLK(clk),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[3]),
    .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_L \u_c.flop[2]  (.CLK(clk),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[4]),
    .QN(\u_b.q [2]));
 BUFx2_ASAP7_75t_L \u_c.hold  (.A(\u_b.q [2]),
    .Y(\u_b.q [3]));
 SDFHx1_ASAP7_75t_L \u_c.flop[3]  (.CLK(clk),
    .D(1'b0),
    .SE(se),
    .SI(\u_b.q [3]),
    .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_L \u_c.flop[4]  (.CLK(clk),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[5]),
    .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_L \u_c.flop[5]  (.CLK(clk),
    .D(1'b0),
    .SE(se),
    .SI(scan_in[6]),
    .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_L \u_ring.first  (.CLK(ring_clk),
    .D(ring_in_data[0]),
    .SE(scan_en),
    .SI(scan_in[7]),
    .QN(ring_q0));
 SDFHx1_ASAP7_75t_L \u_ring.second  (.CLK(ring_clk),
    .D(ring_q0),
    .SE(scan_en),
    .SI(ring_q0),
    .QN(scan_out[7]));
 TIELOx1_ASAP7_75t_L tie (.L(l1_miss_valid));
endmodule
