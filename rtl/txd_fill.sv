// Fill write registers: converted lane results, one aligned quad a write.
module txd_fill
  import txd_pkg::*;
  import txd_lane_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                             clk,
  input  logic                                             rst_sync_n,
  input  logic                                             scan_en,

  // STEP, CYCLE 9+t
  input  logic                                             step_valid,
  input  logic [2:0]                                       step,
  input  logic [SET_BITS-1:0]                              step_slot,
  input  logic [ID_BITS-1:0]                               step_id,
  input  output_kind_e                                     step_kind,

  // LANE RESULTS, CYCLE 12+t
  input  logic [LANES-1:0][CHANNELS-1:0][VALUE_BITS-1:0]   lane_value,
  input  logic [LANES-1:0]                                 lane_zero,

  // FILL WRITE, CYCLE 13+q
  output logic                                             fill_valid,
  output logic [SET_BITS-1:0]                              fill_slot,
  output logic [1:0]                                       fill_quad,
  output logic [QUAD_DATA_BITS-1:0]                        fill_data,
  output logic                                             fill_last,
  output logic [ID_BITS-1:0]                               fill_id,

  // decode latency check only
  input  logic                                             blk_accept
);

  localparam int STEPS = 16 / LANES;
  localparam int LAST_WRITE = last_write_latency(LANES);

  // STEP PIPELINE
  logic                d09_valid;
  logic                d10_valid;
  logic                d11_valid;
  logic [2:0]          d09_step;
  logic [2:0]          d10_step;
  logic [2:0]          d11_step;
  logic [SET_BITS-1:0] d09_slot;
  logic [SET_BITS-1:0] d10_slot;
  logic [SET_BITS-1:0] d11_slot;
  logic [ID_BITS-1:0]  d09_id;
  logic [ID_BITS-1:0]  d10_id;
  logic [ID_BITS-1:0]  d11_id;
  output_kind_e        d09_kind;
  output_kind_e        d10_kind;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      d09_valid <= 1'b0;
      d10_valid <= 1'b0;
      d11_valid <= 1'b0;
    end else begin
      d09_valid <= step_valid;
      d10_valid <= d09_valid;
      d11_valid <= d10_valid;
    end
  end

  always_ff @(posedge clk) begin
    d09_step <= step;
    d10_step <= d09_step;
    d11_step <= d10_step;
    d09_slot <= step_slot;
    d10_slot <= d09_slot;
    d11_slot <= d10_slot;
    d09_id <= step_id;
    d10_id <= d09_id;
    d11_id <= d10_id;
    d09_kind <= step_kind;
    d10_kind <= d09_kind;
  end

  // CONVERSION
  // Each lane's conversion reads its own copy of the output kind. One register drove
  // the kind decode of all four lanes through a 52-load buffer (run D, d12).
  logic [LANES-1:0][TEXEL_BITS-1:0] texel;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_convert
    (* keep *) output_kind_e d11_kind_rep;

    always_ff @(posedge clk) begin
      d11_kind_rep <= d10_kind;
    end

    txd_fill_convert u_convert (
      .kind(d11_kind_rep),
      .value(lane_value[lane]),
      .zero(lane_zero[lane]),
      .texel(texel[lane])
    );
  end

  // FILL REGISTERS
  logic data_enable;
  logic data_clk;
  logic write_valid;
  logic [1:0] write_quad;
  logic write_last;

  txd_clock_gate u_gate_fill (
    .clk(clk),
    .enable(data_enable),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  if (LANES == 2) begin : g_half
    // Two steps fill one quad, low texels first.
    assign data_enable = d11_valid;
    assign write_valid = d11_valid && d11_step[0];
    assign write_quad = d11_step[2:1];
    assign write_last = d11_step == 3'(STEPS - 1);

    always_ff @(posedge data_clk) begin
      if (d11_step[0]) begin
        fill_data[QUAD_DATA_BITS-1:QUAD_DATA_BITS/2] <= texel;
      end else begin
        fill_data[QUAD_DATA_BITS/2-1:0] <= texel;
      end
    end
  end else if (LANES == 4) begin : g_whole
    assign data_enable = d11_valid;
    assign write_valid = d11_valid;
    assign write_quad = d11_step[1:0];
    assign write_last = d11_step == 3'(STEPS - 1);

    always_ff @(posedge data_clk) begin
      fill_data <= texel;
    end
  end else begin : g_double
    // A step every other cycle gives two quads. The second waits one cycle in the
    // spare register, so the banks still take one quad a cycle.
    logic                      spare_valid;
    logic [1:0]                spare_quad;
    logic                      spare_last;
    logic [QUAD_DATA_BITS-1:0] spare_data;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        spare_valid <= 1'b0;
      end else begin
        spare_valid <= d11_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (d11_valid) begin
        spare_quad <= {d11_step[0], 1'b1};
        spare_last <= d11_step == 3'(STEPS - 1);
      end
    end

    always_ff @(posedge data_clk) begin
      if (d11_valid) begin
        fill_data <= texel[3:0];
        spare_data <= texel[7:4];
      end else begin
        fill_data <= spare_data;
      end
    end

    assign data_enable = d11_valid || spare_valid;
    assign write_valid = d11_valid || spare_valid;
    assign write_quad = d11_valid ? {d11_step[0], 1'b0} : spare_quad;
    assign write_last = !d11_valid && spare_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      fill_quad <= write_quad;
      fill_last <= write_last;
    end
    if (d11_valid) begin
      fill_slot <= d11_slot;
      fill_id <= d11_id;
    end
  end

  // DECODE LATENCY
  // A block accepted in cycle 0 has its last fill write in cycle 16, and every last write
  // belongs to such a block. A core reset flushes the blocks in flight, so the forward
  // check starts 16 cycles after reset. The count feeds only the assertions, and
  // synthesis drops it with them. The waiver covers the 16-cycle $past history.
  logic [4:0] reset_free_cycles;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reset_free_cycles <= 5'd0;
    end else if (reset_free_cycles != 5'd31) begin
      reset_free_cycles <= reset_free_cycles + 5'd1;
    end
  end

  /* verilator lint_off TICKCOUNT */
  decode_latency_write : assert property (
    @(posedge clk) disable iff (!rst_sync_n)
    !(fill_valid && fill_last) || $past(blk_accept, LAST_WRITE)
  );

  decode_latency_accept : assert property (
    @(posedge clk) disable iff (!rst_sync_n)
    !($past(blk_accept, LAST_WRITE) && reset_free_cycles >= 5'(LAST_WRITE)) || (fill_valid && fill_last)
  );
  /* verilator lint_on TICKCOUNT */

  for (genvar lane = 1; lane < LANES; lane++) begin : g_kind_check
    a_kind_copy_equal: assert property (@(posedge clk) disable iff (!rst_sync_n)
      d11_valid |-> g_convert[lane].d11_kind_rep == g_convert[0].d11_kind_rep);
  end

endmodule
