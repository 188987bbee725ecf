// ============================================================================
// divide_time.sv  --  floor(n / q) for the time centroid offset
// ============================================================================
// The estimate is Q - 1 or Q, so the remainder is below 2q < 2^27 and is
// formed modulo 2^27 only.
module divide_time (
  input  logic        clk,
  input  logic        advance,
  input  logic [26:0] numerator_top,
  input  logic [26:0] numerator_low,
  input  logic [25:0] q,
  input  logic [27:0] recip,
  output logic [22:0] quotient
);

  logic [26:0] numerator_1, numerator_2, numerator_3, numerator_4, numerator_5;
  logic [25:0] q_1, q_2, q_3, q_4, q_5, q_6;
  logic [22:0] estimate_4, estimate_5, estimate_6, estimate_7;

  always_ff @(posedge clk)
    if (advance) begin
      numerator_1 <= numerator_low;
      numerator_2 <= numerator_1;
      numerator_3 <= numerator_2;
      numerator_4 <= numerator_3;
      numerator_5 <= numerator_4;
      q_1         <= q;
      q_2         <= q_1;
      q_3         <= q_2;
      q_4         <= q_3;
      q_5         <= q_4;
      q_6         <= q_5;
      estimate_5  <= estimate_4;
      estimate_6  <= estimate_5;
      estimate_7  <= estimate_6;
    end

  // ---------------------------------------------------------------- estimate
  // 27 x 28 bits as four 18 x 18 partials, summed over two stages
  logic [35:0] partial_00_1;
  logic [26:0] partial_10_1;
  logic [27:0] partial_01_1;
  logic [18:0] partial_11_1;
  logic [45:0] sum_low_2;
  logic [37:0] sum_high_2;
  logic [22:0] estimate_3;

  always_ff @(posedge clk)
    if (advance) begin
      partial_00_1 <= 36'(numerator_top[17:0])  * 36'(recip[17:0]);
      partial_10_1 <= 27'(numerator_top[26:18]) * 27'(recip[17:0]);
      partial_01_1 <= 28'(numerator_top[17:0])  * 28'(recip[27:18]);
      partial_11_1 <= 19'(numerator_top[26:18]) * 19'(recip[27:18]);
      sum_low_2    <= 46'(partial_00_1) + (46'(partial_10_1) << 18);
      sum_high_2   <= 38'(partial_01_1) + (38'(partial_11_1) << 18);
      estimate_3   <= 23'((55'(sum_low_2) + (55'(sum_high_2) << 18)) >> 31);
    end

  // ---------------------------------------------------------------- remainder
  logic [26:0] product_00_4;
  logic [8:0]  product_10_4, product_01_4;
  logic [26:0] back_5;
  logic [26:0] remainder_6;
  logic        step_7;

  always_ff @(posedge clk)
    if (advance) begin
      product_00_4 <= 27'(36'(estimate_3[17:0]) * 36'(q_3[17:0]));
      product_10_4 <= 9'(23'(estimate_3[22:18]) * 23'(q_3[17:0]));
      product_01_4 <= 9'(26'(estimate_3[17:0]) * 26'(q_3[25:18]));
      estimate_4   <= estimate_3;
      back_5       <= {product_00_4[26:18] + product_10_4 + product_01_4, product_00_4[17:0]};
      remainder_6  <= numerator_5 - back_5;
    end

  // ---------------------------------------------------------------- correction
  always_ff @(posedge clk)
    if (advance) begin
      step_7   <= remainder_6 >= 27'(q_6);
      quotient <= estimate_7 + 23'(step_7);
    end

endmodule
