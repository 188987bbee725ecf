// ============================================================================
// divide_position.sv  --  floor(n / q) for the x and y centroids
// ============================================================================
// The estimate lies between Q - 2 and Q, so the remainder n - estimate * q is
// below 3q < 2^28 and is formed modulo 2^28 only.
module divide_position (
  input  logic        clk,
  input  logic        advance,
  input  logic [17:0] numerator_top,
  input  logic [27:0] numerator_low,
  input  logic [25:0] q,
  input  logic [17:0] recip_top,
  output logic [15:0] quotient
);

  logic [15:0] estimate_1, estimate_2, estimate_3, estimate_4, estimate_5;
  logic [27:0] numerator_1, numerator_2, numerator_3;
  logic [25:0] q_1, q_2, q_3, q_4;

  always_ff @(posedge clk)
    if (advance) begin
      numerator_1 <= numerator_low;
      numerator_2 <= numerator_1;
      numerator_3 <= numerator_2;
      q_1         <= q;
      q_2         <= q_1;
      q_3         <= q_2;
      q_4         <= q_3;
      estimate_2  <= estimate_1;
      estimate_3  <= estimate_2;
      estimate_4  <= estimate_3;
      estimate_5  <= estimate_4;
    end

  // ---------------------------------------------------------------- estimate
  always_ff @(posedge clk)
    if (advance)
      estimate_1 <= 16'((36'(numerator_top) * 36'(recip_top)) >> 19);

  // ---------------------------------------------------------------- remainder
  logic [27:0] product_low_2;
  logic [9:0]  product_high_2;
  logic [27:0] back_3;
  logic [27:0] remainder_4;
  logic [1:0]  step_5;

  always_ff @(posedge clk)
    if (advance) begin
      product_low_2  <= 28'(34'(estimate_1) * 34'(q_1[17:0]));
      product_high_2 <= 10'(24'(estimate_1) * 24'(q_1[25:18]));
      back_3         <= {product_low_2[27:18] + product_high_2, product_low_2[17:0]};
      remainder_4    <= numerator_3 - back_3;
    end

  // ---------------------------------------------------------------- correction
  always_ff @(posedge clk)
    if (advance) begin
      step_5   <= 2'(remainder_4 >= 28'(q_4)) + 2'(remainder_4 >= {1'b0, q_4, 1'b0});
      quotient <= estimate_5 + 16'(step_5);
    end

endmodule
