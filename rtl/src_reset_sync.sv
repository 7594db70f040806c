// Core reset synchronizer, asserting and releasing on clk edges.
module src_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage_1;
  logic stage_2;

  // The raw reset is sampled as data, so both edges reach the core two to three clk edges late.
  always_ff @(posedge clk) begin
    stage_1 <= rst_n;
    stage_2 <= stage_1;
  end

  // Scan bypass
  assign rst_sync_n = test_mode ? rst_n : stage_2;

endmodule
