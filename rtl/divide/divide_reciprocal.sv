// ============================================================================
// divide_reciprocal.sv  --  normalized reciprocal of the charge sum
// ============================================================================
// result approximates 2^53 / d from below, where d = q << (25 - msb)
module divide_reciprocal (
  input  logic        clk,
  input  logic        advance,
  input  logic [25:0] q,
  input  logic [4:0]  msb,
  output logic [27:0] result
);

  // ---------------------------------------------------------------- seed table
  // Entry i is floor(2^28 / (1025 + i)), the reciprocal at the top end of its
  // segment, so every seed lies below 1/d and all later errors keep one sign.
  logic [17:0] seed_table [1024];

  initial
    for (int i = 0; i < 1024; i++)
      seed_table[i] = 18'((64'd1 << 28) / 64'(1025 + i));

  // ---------------------------------------------------------------- normalize
  logic [25:0] normalized;
  logic [25:0] divisor_1, divisor_2;
  logic [17:0] seed_1, seed_2, seed_3, seed_4, seed_5;

  assign normalized = q << (5'd25 - msb);

  always_ff @(posedge clk)
    if (advance) begin
      seed_1    <= seed_table[normalized[24:15]];
      divisor_1 <= normalized;
      seed_2    <= seed_1;
      divisor_2 <= divisor_1;
      seed_3    <= seed_2;
      seed_4    <= seed_3;
      seed_5    <= seed_4;
    end

  // ---------------------------------------------------------------- first error
  // e0 = 1 - d r0 lies in (0, 2^-9.99), so d r0 is needed only modulo 2^34.
  // The complement stands in for the negation: it reads e0 one unit of 2^-43
  // low, which keeps every later value below 1/d.
  logic [33:0] product_low_3;
  logic [15:0] product_high_3;
  logic [33:0] error_4;

  always_ff @(posedge clk)
    if (advance) begin
      product_low_3  <= 34'(divisor_2[17:0]) * 34'(seed_2);
      product_high_3 <= 16'(26'(divisor_2[25:18]) * 26'(seed_2));
      error_4        <= ~{product_low_3[33:18] + product_high_3, product_low_3[17:0]};
    end

  // ---------------------------------------------------------------- Newton steps
  // r1 = r0 (1 + e0') and r2 = r1 (1 + e1). The second error is formed as
  // e1 = (e0 - e0') + e0'^2 from the first, so no second product with d.
  logic [17:0] error_head;
  logic [35:0] step_5, square_5;
  logic [15:0] error_tail_5;
  logic [44:0] first_6;
  logic [17:0] second_error_6;
  logic [44:0] first_7;
  logic [35:0] correction_7;

  assign error_head = error_4[33:16];

  always_ff @(posedge clk)
    if (advance) begin
      step_5       <= 36'(seed_4) * 36'(error_head);
      square_5     <= 36'(error_head) * 36'(error_head);
      error_tail_5 <= error_4[15:0];
    end

  always_ff @(posedge clk)
    if (advance) begin
      first_6        <= {seed_5 + 18'(step_5[35:27]), step_5[26:0]};
      second_error_6 <= 18'(((37'(error_tail_5) << 11) + 37'(square_5)) >> 17);
    end

  always_ff @(posedge clk)
    if (advance) begin
      correction_7 <= 36'(first_6[44:27]) * 36'(second_error_6);
      first_7      <= first_6;
    end

  // ---------------------------------------------------------------- result
  // r2 = (r1 2^10 + r1' e1) / 2^55, truncated to 28 bits
  always_ff @(posedge clk)
    if (advance)
      result <= first_7[44:17]
                + 28'(((37'(first_7[16:0]) << 10) + 37'(correction_7)) >> 27);

endmodule
