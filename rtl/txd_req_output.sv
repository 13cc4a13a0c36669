// Texel output register with a two-entry skid for the reads in flight.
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

  logic [QUAD_DATA_BITS-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0]          load;
  logic [DEPTH-2:0]          shift;
  logic [DEPTH-1:0]          entry_clk;

  assign valid = count != 2'd0;
  assign data = entry_data[0];

  // Entry 0 is the output register. Every entry loads either from the entry behind it or
  // from the incoming data, and the choice does not depend on pop, which arrives late
  // from the filter and so only reaches the clock gate enables.
  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shift[i] = i + 1 < int'(count);
    end
    for (int i = 0; i < DEPTH; i++) begin
      load[i] = pop ? (i + 1 < int'(count) + int'(push)) : (push && (i == int'(count)));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    txd_clock_gate u_gate (
      .clk(clk),
      .enable(load[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [QUAD_DATA_BITS-1:0] texels;

    if (i + 1 < DEPTH) begin : g_shift
      always_ff @(posedge entry_clk[i]) begin
        texels <= shift[i] ? entry_data[i + 1] : push_data;
      end
    end else begin : g_last
      always_ff @(posedge entry_clk[i]) begin
        texels <= push_data;
      end
    end

    assign entry_data[i] = texels;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // ASSERTIONS
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_sync_n)
    push && !pop |-> count < 2'(DEPTH));
  a_pop_valid: assert property (@(posedge clk) disable iff (!rst_sync_n)
    pop |-> valid);

endmodule
