// Push registers that send each coefficient of the group at E8 to its engine's queue.
module src_bin_route
  import src_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,
  input  logic                   group_valid,
  input  logic                   group_last,        // word 383 of a pass
  input  logic [2:0]             group_engine,      // engine of the first coefficient
  input  logic [67:0]            residuals,
  input  logic [7:0]             classes,
  input  logic [7:0]             neighbors,
  output logic [ENGINES-1:0]     push,
  output logic [ENGINES*17-1:0]  push_residual,
  output logic [ENGINES*2-1:0]   push_class,
  output logic [ENGINES*2-1:0]   push_neighbors,
  output logic [ENGINES-1:0]     push_coefficient,
  output logic [ENGINES-1:0]     push_last
);

  // LANE OF EACH ENGINE
  logic [2:0] lane [ENGINES];
  logic [ENGINES-1:0] present;

  for (genvar k = 0; k < ENGINES; k++) begin : g_lane
    assign lane[k] = 3'((k + ENGINES - int'(group_engine)) % ENGINES);
    assign present[k] = lane[k] < 3'd4;
  end

  // PUSH REGISTERS
  // The valid bits load on every edge, so a stalled edge pushes nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= '0;
      push_residual <= '0;
      push_class <= '0;
      push_neighbors <= '0;
      push_coefficient <= '0;
      push_last <= '0;
    end else begin
      for (int k = 0; k < ENGINES; k++) begin
        push[k] <= advance && group_valid && (present[k] || group_last);
        if (advance && group_valid) begin
          push_coefficient[k] <= present[k];
          push_last[k] <= group_last;
          push_residual[17*k +: 17] <= present[k] ? residuals[17*lane[k][1:0] +: 17] : 17'b0;
          push_class[2*k +: 2] <= present[k] ? classes[2*lane[k][1:0] +: 2] : 2'b0;
          push_neighbors[2*k +: 2] <= present[k] ? neighbors[2*lane[k][1:0] +: 2] : 2'b0;
        end
      end
    end
  end

endmodule
