// One coefficient column of the pipeline, from the bank word to the residual.
module src_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [15:0] coefficient,      // enhancement coefficient at E0
  input  logic [47:0] bank_levels,      // this column of the three banks' read data
  input  logic [2:0]  bank_select,      // bank of the group at E2, one-hot
  input  logic [6:0]  scale,            // S[qb mod 6] of the group at E3
  input  logic [3:0]  scale_shift,      // qb / 6 of the group at E3
  input  logic [14:0] quant,            // Q[qe mod 6] of the group at E5
  input  logic [3:0]  quant_shift,      // qe / 6 of the group at E5
  output logic [15:0] level,            // enhancement level of the group at E7
  output logic [16:0] residual,         // E8
  output logic [1:0]  context_class     // E8
);

  // Levels and coefficients travel as sign and magnitude from E2 on. The magnitude of
  // -32768 needs the full 16 bits.
  logic [15:0] coefficient_1;
  logic        coefficient_sign_2;
  logic [15:0] coefficient_magnitude_2;
  logic        coefficient_sign_3;
  logic [15:0] coefficient_magnitude_3;
  logic        coefficient_sign_4;
  logic [15:0] coefficient_magnitude_4;
  logic        coefficient_sign_5;
  logic [15:0] coefficient_magnitude_5;
  logic        base_sign_3;
  logic [15:0] base_magnitude_3;
  logic        base_sign_4;
  logic [3:0]  scale_shift_4;
  logic [21:0] product_sum_4;
  logic [21:0] product_carry_4;
  logic        recon_sign_5;
  logic [15:0] recon_magnitude_5;
  logic        prediction_sign_6;
  logic [3:0]  quant_shift_6;
  logic [30:0] prediction_sum_6;
  logic [30:0] prediction_carry_6;
  logic        coefficient_sign_6;
  logic [30:0] coefficient_sum_6;
  logic [30:0] coefficient_carry_6;
  logic        prediction_sign_7;
  logic [15:0] prediction_magnitude_7;
  logic        level_sign_7;
  logic [15:0] level_magnitude_7;
  logic [16:0] residual_8;
  logic [1:0]  class_8;

  // CARRY-SAVE REDUCTION
  // Rows are added by layers of full adders down to a sum and a carry row, which the next
  // stage adds. Every loop bound and row count is a constant.
  function automatic logic [61:0] compress(input logic [30:0] rows [16], input int count);
    logic [30:0] work [16];
    logic [30:0] next [16];
    int          size;
    int          kept;
    work = rows;
    size = count;
    for (int layer = 0; layer < 6; layer++) begin
      if (size > 2) begin
        for (int row = 0; row < 16; row++)
          next[row] = '0;
        kept = 0;
        for (int group = 0; group < 6; group++) begin
          if (3 * group + 2 < size) begin
            next[kept] = work[3*group] ^ work[3*group+1] ^ work[3*group+2];
            next[kept+1] = ((work[3*group] & work[3*group+1]) |
                            (work[3*group] & work[3*group+2]) |
                            (work[3*group+1] & work[3*group+2])) << 1;
            kept = kept + 2;
          end
        end
        for (int row = 0; row < 16; row++) begin
          if (row >= size - size % 3 && row < size) begin
            next[kept] = work[row];
            kept = kept + 1;
          end
        end
        work = next;
        size = kept;
      end
    end
    return {work[1], work[0]};
  endfunction

  // E1 AND E2 COEFFICIENT
  logic [15:0] coefficient_abs;
  assign coefficient_abs = coefficient_1[15] ? 16'(-coefficient_1) : coefficient_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coefficient_1 <= '0;
      coefficient_sign_2 <= 1'b0;
      coefficient_magnitude_2 <= '0;
    end else if (advance) begin
      coefficient_1 <= coefficient;
      coefficient_sign_2 <= coefficient_1[15];
      coefficient_magnitude_2 <= coefficient_abs;
    end
  end

  // E3 BANK SELECT
  logic [15:0] base_level;
  logic [15:0] base_abs;

  always_comb begin
    base_level = '0;
    for (int b = 0; b < 3; b++)
      if (bank_select[b])
        base_level = base_level | bank_levels[16*b +: 16];
  end

  assign base_abs = base_level[15] ? 16'(-base_level) : base_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_sign_3 <= 1'b0;
      base_magnitude_3 <= '0;
      coefficient_sign_3 <= 1'b0;
      coefficient_magnitude_3 <= '0;
    end else if (advance) begin
      base_sign_3 <= base_level[15];
      base_magnitude_3 <= base_abs;
      coefficient_sign_3 <= coefficient_sign_2;
      coefficient_magnitude_3 <= coefficient_magnitude_2;
    end
  end

  // E4 RECONSTRUCTION PRODUCT
  // The rounding constant of E5 enters the product as an eighth row. For a shift below 6 it
  // is shifted down with the product, and from 6 on it no longer reaches the result. The
  // floor of a negative value rounds its magnitude with 31 instead of 32.
  logic [30:0] scale_rows [16];
  logic [61:0] scale_product;
  logic [5:0]  rounding;

  assign rounding = scale_shift < 4'd6 ? (base_sign_3 ? 6'd31 : 6'd32) >> scale_shift : 6'd0;

  always_comb begin
    for (int row = 0; row < 16; row++)
      scale_rows[row] = '0;
    for (int i = 0; i < 7; i++)
      scale_rows[i] = scale[i] ? 31'(base_magnitude_3) << i : 31'b0;
    scale_rows[7] = 31'(rounding);
  end

  assign scale_product = compress(scale_rows, 8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_sign_4 <= 1'b0;
      scale_shift_4 <= '0;
      product_sum_4 <= '0;
      product_carry_4 <= '0;
      coefficient_sign_4 <= 1'b0;
      coefficient_magnitude_4 <= '0;
    end else if (advance) begin
      base_sign_4 <= base_sign_3;
      scale_shift_4 <= scale_shift;
      product_sum_4 <= 22'(scale_product[30:0]);
      product_carry_4 <= 22'(scale_product[61:31]);
      coefficient_sign_4 <= coefficient_sign_3;
      coefficient_magnitude_4 <= coefficient_magnitude_3;
    end
  end

  // E5 RECONSTRUCTION SHIFT AND CLIP
  // One right shift of the product placed nine bits up covers shifts of 6 down to left
  // shifts of 9. The magnitude of a negative value may reach 32768.
  logic [21:0] product;
  logic [30:0] placed;
  logic [30:0] recon_wide;
  logic [15:0] recon_limit;
  logic [15:0] recon_magnitude;

  assign product = product_sum_4 + product_carry_4;
  assign placed = {product, 9'b0};
  assign recon_wide = placed >> (4'd15 - scale_shift_4);
  assign recon_limit = base_sign_4 ? 16'd32768 : 16'd32767;
  assign recon_magnitude = (recon_wide > 31'(recon_limit)) ? recon_limit : recon_wide[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recon_sign_5 <= 1'b0;
      recon_magnitude_5 <= '0;
      coefficient_sign_5 <= 1'b0;
      coefficient_magnitude_5 <= '0;
    end else if (advance) begin
      recon_sign_5 <= base_sign_4;
      recon_magnitude_5 <= recon_magnitude;
      coefficient_sign_5 <= coefficient_sign_4;
      coefficient_magnitude_5 <= coefficient_magnitude_4;
    end
  end

  // E6 REQUANTIZATION PRODUCTS
  // The rounding bit of E7 enters both products as a sixteenth row.
  logic [30:0] prediction_rows [16];
  logic [30:0] coefficient_rows [16];
  logic [61:0] prediction_product;
  logic [61:0] coefficient_product;

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      prediction_rows[i] = quant[i] ? 31'(recon_magnitude_5) << i : 31'b0;
      coefficient_rows[i] = quant[i] ? 31'(coefficient_magnitude_5) << i : 31'b0;
    end
    prediction_rows[15] = 31'd8192 << quant_shift;
    coefficient_rows[15] = 31'd8192 << quant_shift;
  end

  assign prediction_product = compress(prediction_rows, 16);
  assign coefficient_product = compress(coefficient_rows, 16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prediction_sign_6 <= 1'b0;
      quant_shift_6 <= '0;
      prediction_sum_6 <= '0;
      prediction_carry_6 <= '0;
      coefficient_sign_6 <= 1'b0;
      coefficient_sum_6 <= '0;
      coefficient_carry_6 <= '0;
    end else if (advance) begin
      prediction_sign_6 <= recon_sign_5;
      quant_shift_6 <= quant_shift;
      prediction_sum_6 <= prediction_product[30:0];
      prediction_carry_6 <= prediction_product[61:31];
      coefficient_sign_6 <= coefficient_sign_5;
      coefficient_sum_6 <= coefficient_product[30:0];
      coefficient_carry_6 <= coefficient_product[61:31];
    end
  end

  // E7 REQUANTIZATION SHIFT AND CLIP
  function automatic logic [15:0] requantize(input logic [30:0] sum, input logic [30:0] carry,
                                             input logic [3:0] shift, input logic negative);
    logic [30:0] total;
    logic [30:0] quotient;
    logic [15:0] limit;
    total = sum + carry;
    quotient = (total >> 14) >> shift;
    limit = negative ? 16'd32768 : 16'd32767;
    return (quotient > 31'(limit)) ? limit : quotient[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prediction_sign_7 <= 1'b0;
      prediction_magnitude_7 <= '0;
      level_sign_7 <= 1'b0;
      level_magnitude_7 <= '0;
    end else if (advance) begin
      prediction_sign_7 <= prediction_sign_6;
      prediction_magnitude_7 <= requantize(prediction_sum_6, prediction_carry_6, quant_shift_6,
                                           prediction_sign_6);
      level_sign_7 <= coefficient_sign_6;
      level_magnitude_7 <= requantize(coefficient_sum_6, coefficient_carry_6, quant_shift_6,
                                      coefficient_sign_6);
    end
  end

  // E8 RESIDUAL
  // e - p is formed as one sum of the conditionally inverted magnitudes and both carry-ins.
  logic [16:0] level_term;
  logic [16:0] prediction_term;
  logic [16:0] residual_next;

  assign level_term = level_sign_7 ? ~{1'b0, level_magnitude_7} : {1'b0, level_magnitude_7};
  assign prediction_term = prediction_sign_7 ? {1'b0, prediction_magnitude_7} :
                                               ~{1'b0, prediction_magnitude_7};
  assign residual_next = level_term + prediction_term + 17'(level_sign_7) +
                         17'(!prediction_sign_7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_8 <= '0;
      class_8 <= '0;
    end else if (advance) begin
      residual_8 <= residual_next;
      class_8 <= (prediction_magnitude_7 > 16'd3) ? 2'd3 : prediction_magnitude_7[1:0];
    end
  end

  assign level = level_sign_7 ? 16'(-level_magnitude_7) : level_magnitude_7;
  assign residual = residual_8;
  assign context_class = class_8;

endmodule
