// Texel output: three places written and read in turn, then the port register.
module txd_req_output
  import txd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_sync_n,
  input  logic                      scan_en,

  input  logic                      push,
  input  logic [QUAD_DATA_BITS-1:0] push_data,
  input  logic                      ready,

  output logic                      valid,
  output logic [QUAD_DATA_BITS-1:0] data,

  input  logic                      read_valid,
  output logic                      place_free,    // read stage and places hold fewer than three
  output logic                      taken_seen     // response taken in the cycle before
);

  localparam int DEPTH = 3;

  logic [DEPTH-1:0]          write_place;       // one-hot
  logic [DEPTH-1:0]          read_place;        // one-hot, pop of the cycle before not applied
  logic [1:0]                count;             // places in use, pop of the cycle before not applied
  logic                      ready_seen;
  logic                      was_valid;
  logic                      had_place;
  logic                      popped_seen;
  logic [1:0]                count_effective;
  logic [DEPTH-1:0]          read_effective;
  logic [DEPTH-1:0]          entry_clk;
  logic [QUAD_DATA_BITS-1:0] entry_data [DEPTH];
  logic [QUAD_DATA_BITS-1:0] selected;
  logic                      load;
  logic                      port_clk;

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

  always_comb begin
    selected = '0;
    for (int i = 0; i < DEPTH; i++) begin
      selected = selected | ({QUAD_DATA_BITS{read_effective[i]}} & entry_data[i]);
    end
  end

  // SAMPLED TRANSFER
  // The pop and the transfer of a cycle are applied one cycle late from registered
  // copies, so that ready reaches only the port gate, valid and ready_seen. The
  // effective count and pointer equal an immediate update in every cycle. The valid
  // and place copies are reset, or a pop seen in reset would wrap the count.
  always_ff @(posedge clk) begin
    ready_seen <= ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      was_valid <= 1'b0;
      had_place <= 1'b0;
    end else begin
      was_valid <= valid;
      had_place <= count_effective != 2'd0;
    end
  end

  assign popped_seen = (!was_valid || ready_seen) && had_place;
  assign taken_seen = was_valid && ready_seen;
  assign count_effective = count - 2'(popped_seen);
  assign read_effective = popped_seen ? {read_place[DEPTH-2:0], read_place[DEPTH-1]} : read_place;

  // issue check from flip-flops only
  assign place_free = !(count[1] && (count[0] || read_valid))
                      || (had_place && (!was_valid || ready_seen) && !(count[0] && read_valid));

  // PORT REGISTER
  // The register loads whenever it is empty or its texels are taken, and a place is
  // popped into it on that load. The gate enable leaves out the place count, because
  // flt_rsp_ready is the latest input of the block and a gate is clocked ahead of its
  // registers. A load with no place in use copies a stale place and clears valid.
  assign load = !valid || ready;

  txd_clock_gate u_port_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    data <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid <= 1'b0;
    end else if (load) begin
      valid <= count_effective != 2'd0;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= 2'd0;
      write_place <= 3'b001;
      read_place <= 3'b001;
    end else begin
      count <= count_effective + 2'(push);
      read_place <= read_effective;
      if (push) begin
        write_place <= {write_place[DEPTH-2:0], write_place[DEPTH-1]};
      end
    end
  end

  // ASSERTIONS
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_sync_n)
    push |-> count_effective < 2'(DEPTH));
  a_places_one_hot: assert property (@(posedge clk) disable iff (!rst_sync_n)
    $onehot(write_place) && $onehot(read_effective));
  a_pop_seen_of_place: assert property (@(posedge clk) disable iff (!rst_sync_n)
    popped_seen |-> count != 2'd0);
  a_place_free: assert property (@(posedge clk) disable iff (!rst_sync_n)
    place_free == ((3'(read_valid) + 3'(count_effective)) < 3'(DEPTH)));
  a_port_held: assert property (@(posedge clk) disable iff (!rst_sync_n)
    valid && !ready |=> valid && $stable(data));

endmodule
