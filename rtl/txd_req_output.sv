// Texel output with three places that are written in turn and read in turn.
module txd_req_output
  import txd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_sync_n,
  input  logic                      scan_en,

  input  logic                      push,
  input  logic [QUAD_DATA_BITS-1:0] push_data,
  input  logic                      pop,

  output logic                      valid,
  output logic [QUAD_DATA_BITS-1:0] data,
  output logic [1:0]                count
);

  localparam int DEPTH = 3;
  localparam int COPIES = 8;
  localparam int COPY_BITS = QUAD_DATA_BITS / COPIES;

  logic [DEPTH-1:0]          write_place;       // one-hot
  logic [DEPTH-1:0]          read_place;        // one-hot, copy 0 of the read pointer
  logic [DEPTH-1:0]          entry_clk;
  logic [QUAD_DATA_BITS-1:0] entry_data [DEPTH];

  // READ
  // The output is an AND-OR of the places under the one-hot read pointer. A place is
  // written only by a push and never moves, so the late pop reaches the read pointer
  // and the count alone. The read pointer is kept in eight copies, each of which
  // selects 32 of the 256 data bits, because one copy drove 768 AND-OR inputs through
  // a buffer tree inside the 290 ps that the output budget leaves.
  assign valid = count != 2'd0;

  for (genvar c = 0; c < COPIES; c++) begin : g_read_copy
    (* keep *) logic [DEPTH-1:0] read_place_rep;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        read_place_rep <= 3'b001;
      end else if (pop) begin
        read_place_rep <= {read_place_rep[DEPTH-2:0], read_place_rep[DEPTH-1]};
      end
    end

    logic [COPY_BITS-1:0] copy_data;

    always_comb begin
      copy_data = '0;
      for (int i = 0; i < DEPTH; i++) begin
        copy_data = copy_data
            | ({COPY_BITS{read_place_rep[i]}} & entry_data[i][c*COPY_BITS +: COPY_BITS]);
      end
    end

    assign data[c*COPY_BITS +: COPY_BITS] = copy_data;
  end

  assign read_place = g_read_copy[0].read_place_rep;

  // PLACES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    txd_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_place[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [QUAD_DATA_BITS-1:0] texels;

    always_ff @(posedge entry_clk[i]) begin
      texels <= push_data;
    end

    assign entry_data[i] = texels;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= 2'd0;
      write_place <= 3'b001;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (push) begin
        write_place <= {write_place[DEPTH-2:0], write_place[DEPTH-1]};
      end
    end
  end

  // ASSERTIONS
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_sync_n)
    push && !pop |-> count < 2'(DEPTH));
  a_pop_valid: assert property (@(posedge clk) disable iff (!rst_sync_n)
    pop |-> valid);
  a_places_one_hot: assert property (@(posedge clk) disable iff (!rst_sync_n)
    $onehot(write_place) && $onehot(read_place));

  for (genvar c = 1; c < COPIES; c++) begin : g_copy_check
    a_read_copy_equal: assert property (@(posedge clk) disable iff (!rst_sync_n)
      g_read_copy[c].read_place_rep == read_place);
  end

endmodule
