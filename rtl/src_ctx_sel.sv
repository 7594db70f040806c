// Neighbor count of each coefficient of the group at E8 from the coded residuals.
module src_ctx_sel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        group_valid,
  input  logic        column_zero,     // first word of a row
  input  logic        row_zero,        // first row of a component
  input  logic [2:0]  column,          // word position within the row
  input  logic [67:0] residuals,       // four 17-bit residuals
  output logic [7:0]  neighbors        // four 2-bit counts
);

  logic [31:0] upper_flags;            // nonzero residuals of the previous row
  logic        left_flag;              // nonzero last residual of the previous group
  logic [3:0]  nonzero;
  logic [3:0]  left;
  logic [3:0]  upper;

  // NONZERO FLAGS
  for (genvar j = 0; j < 4; j++) begin : g_nonzero
    assign nonzero[j] = |residuals[17*j +: 17];
  end

  // NEIGHBORS
  // One flag row serves all three components because each component starts with a row
  // whose upper neighbors lie outside it.
  assign left = {nonzero[2:0], left_flag && !column_zero};
  always_comb begin
    upper = 4'b0;
    for (int word = 0; word < 8; word++) begin
      if (!row_zero && column == 3'(word))
        upper = upper_flags[4*word +: 4];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_count
    assign neighbors[2*j +: 2] = 2'(left[j]) + 2'(upper[j]);
  end

  // FLAG UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_flags <= '0;
      left_flag <= 1'b0;
    end else if (advance && group_valid) begin
      for (int word = 0; word < 8; word++) begin
        if (column == 3'(word))
          upper_flags[4*word +: 4] <= nonzero;
      end
      left_flag <= nonzero[3];
    end
  end

endmodule
