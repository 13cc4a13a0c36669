// Reset synchronizer: asynchronous assert, release on the second clock edge.
module txd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic sync_stage1;
  logic sync_stage2;

  // These two flip-flops keep an asynchronous reset and stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // scan bypass
  assign rst_sync_n = scan_mode ? rst_n : sync_stage2;

endmodule
