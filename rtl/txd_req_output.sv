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

  logic [DEPTH-1:0]          write_place;       // one-hot
  logic [DEPTH-1:0]          read_place;        // one-hot
  logic [DEPTH-1:0]          entry_clk;
  logic [QUAD_DATA_BITS-1:0] entry_data [DEPTH];

  // READ
  // The output is an AND-OR of the places under the one-hot read pointer. A place is
  // written only by a push and never moves, so the late pop reaches the read pointer
  // and the count alone.
  assign valid = count != 2'd0;

  always_comb begin
    data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      data = data | ({QUAD_DATA_BITS{read_place[i]}} & entry_data[i]);
    end
  end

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
      read_place <= 3'b001;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (push) begin
        write_place <= {write_place[DEPTH-2:0], write_place[DEPTH-1]};
      end
      if (pop) begin
        read_place <= {read_place[DEPTH-2:0], read_place[DEPTH-1]};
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

endmodule
