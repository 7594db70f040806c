// src_sync with the drawn mutant: the reset term of stage_2 stuck inactive.
module src_sync_mut #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  logic [WIDTH-1:0] stage_1;
  logic [WIDTH-1:0] stage_2;
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_1 <= '0;
    else
      stage_1 <= d;
    stage_2 <= stage_1;
  end
  assign q = stage_2;
endmodule
