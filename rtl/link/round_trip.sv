// ============================================================================
// round_trip.sv  --  loopback to calibration answer delay, one side
// ============================================================================
module round_trip #(
  parameter int CHIPS = 4
) (
  input  logic                       clk,
  input  logic                       rst,

  // loopback edge of the side
  input  logic [11:0]                since_edge,
  input  logic [1:0]                 edge_bit,
  input  logic [6:0]                 edge_tap,
  input  logic                       measure,

  // answers of each chip
  input  logic [CHIPS-1:0][1:0]      answer_valid,
  input  logic [CHIPS-1:0][1:0][1:0] answer_bit,
  input  logic [CHIPS-1:0][1:0][6:0] answer_tap,
  input  logic [CHIPS-1:0][1:0]      answer_confirmed,
  input  logic [CHIPS-1:0][1:0]      answer_dropped,
  input  logic [CHIPS-1:0][11:0]     answer_wait,

  output logic [CHIPS-1:0]           delay_valid,
  output logic [CHIPS-1:0][15:0]     delay_fine,
  output logic [CHIPS-1:0][11:0]     delay_wait
);

  localparam int CHIP_W = CHIPS > 1 ? $clog2(CHIPS) : 1;

  // ==========================================================================
  // Answers held per chip
  // ==========================================================================
  // An answer is taken only while the side measures, which is after the
  // eighth pulse of a calibration. Its count is held until it is confirmed
  // and then waits for the shared arithmetic.
  logic [CHIPS-1:0]       pending;
  logic [CHIPS-1:0]       ready;
  logic [CHIPS-1:0]       answer_lane;
  logic [CHIPS-1:0][13:0] stamp;
  logic                   finished;
  logic [CHIP_W-1:0]      chip;

  for (genvar c = 0; c < CHIPS; c++) begin : g_chip
    logic lane;
    logic taken;
    logic dropped;
    logic confirmed;

    assign lane      = answer_lane[c];
    assign dropped   = pending[c] && answer_dropped[c][lane];
    assign taken     = measure && !ready[c] && !dropped && |answer_valid[c];
    assign confirmed = pending[c] && !dropped && !(|answer_valid[c]) && answer_confirmed[c][lane];

    // the confirmed word sits in the staging register in this cycle
    always_ff @(posedge clk) begin
      if (taken) begin
        answer_lane[c] <= answer_valid[c][1];
        stamp[c]       <= {since_edge, answer_bit[c][answer_valid[c][1]]};
      end
      if (confirmed)
        delay_wait[c] <= answer_wait[c];

      if (rst) begin
        pending[c] <= 1'b0;
        ready[c]   <= 1'b0;
      end else begin
        pending[c] <= taken || (pending[c] && !dropped && !confirmed);
        ready[c]   <= confirmed || (ready[c] && !(finished && chip == CHIP_W'(c)));
      end
    end
  end

  // ==========================================================================
  // Serial arithmetic
  // ==========================================================================
  // Units of 1/3072 fine bin: one bit period (2.083 ns) is 4096, one fine
  // bin 3072 and one tap 49 (24.92 ps against an assumed 25 ps). The answer
  // is taken at n = 4 since_edge + answer_bit, four cycles up the lane
  // pipeline from the last bit of its sixth character, so its first bit lies
  // at bit n - 75 of the edge's cycle. With the reference bit j, the
  // loopback tap r and the lane tap t,
  //   trip  = 4096 (n - 75 - j) - 2048 - 49 t + 49 r + 24.5
  //   delay = floor((trip - 3072 wait - 1536 + 3072) / 6144)
  //         = floor((4096 n - 4096 j - 49 t - 49 (127 - r) - 3072 wait - 301465) / 6144)
  // and a negative numerator gives 0.
  //
  // The sum is bit-serial, least significant bit first, over 27 cycles.
  // The division by 3 of x = trip / 2048 takes 16 more and is exact on x
  // less its residue, which the sum leaves.
  localparam int SUM_W      = 27;
  localparam int QUOTIENT_W = SUM_W - 11;

  typedef enum logic [1:0] {IDLE, SUM, DIVIDE} state_t;

  state_t            state;
  logic              start;
  logic [CHIP_W-1:0] pick;
  logic              last_step;
  logic [SUM_W-2:0]  elapsed;
  logic              odd;

  // lowest ready chip first
  logic [CHIPS-1:0][6:0] chip_tap;
  logic [6:0]            pick_tap;

  for (genvar c = 0; c < CHIPS; c++) begin : g_tap
    assign chip_tap[c] = answer_lane[c] ? answer_tap[c][1] : answer_tap[c][0];
  end

  always_comb begin
    pick = '0;
    for (int c = CHIPS - 1; c >= 0; c--)
      if (ready[c])
        pick = CHIP_W'(c);
  end

  assign pick_tap = chip_tap[pick];

  assign start    = state == IDLE && |ready;
  assign finished = state == DIVIDE && last_step;

  // operand streams
  logic [13:0] between;
  logic [1:0]  between_edge;
  logic [11:0] wait_bits;
  logic [11:0] tap_bits;
  logic        between_bit, wait_bit, wait_last, constant_bit;
  logic        loop_bit;
  logic [4:0]  loop_history;

  // sum columns: 4096 n + constant - (49 t + 49 (127 - r) + 3072 wait)
  logic [4:0]  product_sum;
  logic [3:0]  product_carry;
  logic        product_bit;
  logic [1:0]  trip_carry, trip_carry_next;
  logic        trip_bit;
  logic        negative;
  logic [1:0]  residue, residue_next;
  logic [QUOTIENT_W-1:0] dividend;

  // exact division
  logic [1:0]  residue_bits;
  logic        dividend_bit, difference_bit, quotient_bit, quotient_kept;
  logic        difference_borrow, quotient_carry, quotient_last;

  // elapsed[k] is set from step k + 1 of the sum or the division
  assign last_step = state == SUM ? elapsed[SUM_W-2] : elapsed[QUOTIENT_W-2];

  // n enters at weight 4096 and wait at 1024 and 2048
  assign between_bit = elapsed[11] && between[0];
  assign wait_bit    = elapsed[9] && wait_bits[0];

  // bit k of 127 - r in step k, registered a step ahead
  logic loop_next;

  always_comb begin
    loop_next = !elapsed[0] && !edge_tap[1];
    for (int k = 2; k < 7; k++)
      if (elapsed[k-2] && !elapsed[k-1])
        loop_next = !edge_tap[k];
  end

  // -301465 - 4096 j in 27 bits: bits 0 to 2, 5, 6, 9, 10, 16, 17 and 19
  // up are set, bit 12 for odd j, bit 13 for j of 0 or 3 and bit 14 for j
  // below 3. Each bit is registered a step ahead, to keep its decode out of
  // the sum column.
  logic constant_next;

  assign constant_next = !elapsed[1] || (elapsed[3] && !elapsed[5]) ||
                         (elapsed[7] && !elapsed[9]) || (elapsed[14] && !elapsed[16]) || elapsed[17] ||
                         (elapsed[10] && !elapsed[11] && between_edge[0]) ||
                         (elapsed[11] && !elapsed[12] && (between_edge == 2'd0 || between_edge == 2'd3)) ||
                         (elapsed[12] && !elapsed[13] && between_edge != 2'd3);

  // 49 = 32 + 16 + 1, so each tap enters as bits k, k - 4 and k - 5
  assign product_sum = 5'(tap_bits[5]) + 5'(tap_bits[1]) + 5'(tap_bits[0]) +
                       5'(loop_bit) + 5'(loop_history[3]) + 5'(loop_history[4]) +
                       5'(wait_bit) + 5'(wait_last) + 5'(product_carry);
  assign product_bit = product_sum[0];

  // column of 256 n + constant - product, with a signed carry of -1 to 1
  always_comb begin
    logic [2:0] column;
    column          = 3'(between_bit) + 3'(constant_bit) - 3'(product_bit) + {trip_carry[1], trip_carry};
    trip_bit        = column[0];
    trip_carry_next = column[2:1];
  end

  // residue of x modulo 3: bit k of x weighs 1 when k is even
  always_comb begin
    logic [2:0] weight;
    weight       = !trip_bit || !elapsed[10] ? 3'd0 : odd ? 3'd1 : 3'd2;
    residue_next = 2'((3'(residue) + weight) % 3'd3);
  end

  // q = (x - r) / 3 as q + 2q = x - r
  assign dividend_bit   = dividend[0];
  assign difference_bit = dividend_bit ^ residue_bits[0] ^ difference_borrow;
  assign quotient_bit   = difference_bit ^ quotient_last ^ quotient_carry;
  assign quotient_kept  = quotient_bit && !negative;

  always_ff @(posedge clk) begin
    delay_valid <= '0;

    // operands of the picked chip
    if (start) begin
      chip         <= pick;
      between      <= stamp[pick];
      between_edge <= edge_bit;
      wait_bits    <= delay_wait[pick];
      tap_bits     <= {pick_tap, 5'd0};
    end else begin
      if (state == SUM && elapsed[11])
        between <= {1'b0, between[13:1]};
      if (elapsed[9])
        wait_bits <= {1'b0, wait_bits[11:1]};
      tap_bits <= {1'b0, tap_bits[11:1]};
    end

    // bit 0 of the constant is set for every j
    constant_bit <= start || constant_next;
    loop_bit     <= start ? !edge_tap[0] : loop_next;

    // step count
    if (start || last_step)
      elapsed <= '0;
    else
      elapsed <= {elapsed[SUM_W-3:0], 1'b1};
    odd <= !start && !odd;

    // serial sum
    if (start) begin
      product_carry <= '0;
      trip_carry    <= '0;
      residue       <= '0;
      wait_last     <= 1'b0;
      loop_history  <= '0;
    end else if (state == SUM) begin
      product_carry <= product_sum[4:1];
      trip_carry    <= trip_carry_next;
      residue       <= residue_next;
      wait_last     <= wait_bit;
      loop_history  <= {loop_history[3:0], loop_bit};
      negative      <= trip_bit;
    end

    // serial division
    if (state == SUM) begin
      residue_bits      <= residue_next;
      difference_borrow <= 1'b0;
      quotient_last     <= 1'b0;
      quotient_carry    <= 1'b0;
    end else if (state == DIVIDE) begin
      residue_bits      <= {1'b0, residue_bits[1]};
      difference_borrow <= (!dividend_bit && (residue_bits[0] || difference_borrow)) ||
                           (residue_bits[0] && difference_borrow);
      quotient_last     <= quotient_bit;
      quotient_carry    <= (quotient_bit && quotient_last) || (quotient_bit && quotient_carry) ||
                           (quotient_last && quotient_carry);
    end

    // The sum shifts in at the top and the division reads at the bottom,
    // where the quotient takes the place of the bits already read.
    if (state == SUM || state == DIVIDE)
      dividend <= {state == SUM ? trip_bit : quotient_kept, dividend[QUOTIENT_W-1:1]};

    if (finished)
      delay_fine[chip] <= {quotient_kept, dividend[QUOTIENT_W-1:1]};

    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (start)
            state <= SUM;

        SUM:
          if (last_step)
            state <= DIVIDE;

        default:
          if (last_step) begin
            delay_valid[chip] <= 1'b1;
            state             <= IDLE;
          end
      endcase
    end
  end

endmodule
