// Two fill buffers that keep the last two tiles written, for waiting requests.
module txd_req_fill_buffer
  import txd_pkg::*;
#(
  parameter int LANES = 4
)
(
  input  logic                      clk,
  input  logic                      rst_sync_n,
  input  logic                      scan_en,

  // FILL WRITES
  input  logic                      fill_valid,
  input  logic [SET_BITS-1:0]       fill_slot,
  input  logic [1:0]                fill_quad,
  input  logic                      fill_last,
  input  logic [QUAD_DATA_BITS-1:0] fill_data,

  // LOOKUP
  input  logic [SET_BITS-1:0]       lookup_slot,
  output logic [1:0]                lookup_hit,
  output logic [1:0]                restart,        // takes the first write of a new tile

  // READ
  input  logic                      read_buffer,
  input  logic [QUAD_BITS-1:0]      read_origin,
  output logic [QUAD_DATA_BITS-1:0] read_data
);

  localparam int WRITE_GAP = fill_write_gap(LANES);

  logic [1:0]                buffer_complete;
  logic [SET_BITS-1:0]       buffer_slot [2];
  logic                      target;
  logic [7:0]                capture;
  logic [7:0]                capture_clk;
  logic [QUAD_DATA_BITS-1:0] buffer_data [8];   // buffer 4b+q holds aligned quad q
  logic                      first_write;
  logic [7:0]                pick [4];          // captured quad read by each bank position
  logic [TEXEL_BITS-1:0]     bank_texel [4];
  logic [TEXEL_BITS-1:0]     swapped [4];
  logic [1:0]                parity;

  assign first_write = fill_valid && (fill_quad == 2'd0);

  // TAGS
  // A refilled slot may still sit complete in the other buffer with the tile it held
  // before, so that copy is dropped at the first write of the new tile.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      buffer_complete <= 2'b00;
      target <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (first_write && (target == 1'(b))) begin
          buffer_complete[b] <= 1'b0;
        end else if (first_write && (buffer_slot[b] == fill_slot)) begin
          buffer_complete[b] <= 1'b0;
        end else if (fill_valid && fill_last && (target == 1'(b))) begin
          buffer_complete[b] <= 1'b1;
        end
      end
      if (fill_valid && fill_last) begin
        target <= !target;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (first_write && (target == 1'(b))) begin
        buffer_slot[b] <= fill_slot;
      end
    end
  end

  // A buffer that takes the first write of a new tile in this cycle no longer holds its
  // old tile in the next, so it is neither found nor read from after this cycle.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      restart[b] = first_write && (target == 1'(b));
      lookup_hit[b] = buffer_complete[b] && (buffer_slot[b] == lookup_slot) && !restart[b];
    end
  end

  // QUAD CAPTURE
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      capture[i] = fill_valid && (target == 1'(i / 4)) && (fill_quad == 2'(i % 4));
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_quad
    txd_clock_gate u_gate (
      .clk(clk),
      .enable(capture[i]),
      .test_enable(scan_en),
      .gated_clk(capture_clk[i])
    );

    logic [QUAD_DATA_BITS-1:0] quad_data;

    always_ff @(posedge capture_clk[i]) begin
      quad_data <= fill_data;
    end

    assign buffer_data[i] = quad_data;
  end

  // QUAD SELECT
  // A captured quad q holds its texel k in the bank k position, as the banks hold word
  // 4*slot + q. Each bank position picks one of the eight captured quads, with one-hot
  // selects shared by its 64 bits, and two swaps by the origin parity give quad order
  // as on the bank read path. An even bank column reads the right-hand quads for
  // origin x 1 and 2, an odd one for origin x 2 only, and rows likewise.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic high_x;
      logic high_y;
      high_x = (b % 2 == 0) ? (read_origin[1] || read_origin[0]) : read_origin[1];
      high_y = (b / 2 == 0) ? (read_origin[3] || read_origin[2]) : read_origin[3];
      for (int i = 0; i < 8; i++) begin
        pick[b][i] = (read_buffer == 1'(i / 4)) && (high_y == 1'((i / 2) % 2)) && (high_x == 1'(i % 2));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_texel[b] = '0;
      for (int i = 0; i < 8; i++) begin
        bank_texel[b] = bank_texel[b] | ({TEXEL_BITS{pick[b][i]}} & buffer_data[i][b * TEXEL_BITS +: TEXEL_BITS]);
      end
    end
  end

  assign parity = {read_origin[2] && !read_origin[3], read_origin[0] && !read_origin[1]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      swapped[k] = parity[0] ? bank_texel[k ^ 1] : bank_texel[k];
    end
    for (int k = 0; k < 4; k++) begin
      read_data[k * TEXEL_BITS +: TEXEL_BITS] = parity[1] ? swapped[k ^ 2] : swapped[k];
    end
  end

  // ASSERTIONS
  a_one_copy_per_slot: assert property (@(posedge clk) disable iff (!rst_sync_n)
    &buffer_complete |-> buffer_slot[0] != buffer_slot[1]);
  // Quads 1 to 3 follow the quad before them by the fill's write gap.
  a_quads_in_order: assert property (@(posedge clk) disable iff (!rst_sync_n)
    fill_valid && (fill_quad != 2'd0) |-> $past(fill_valid, WRITE_GAP)
                                          && (fill_quad == $past(fill_quad, WRITE_GAP) + 2'd1));
  a_last_is_quad_three: assert property (@(posedge clk) disable iff (!rst_sync_n)
    fill_valid |-> fill_last == (fill_quad == 2'd3));

endmodule
