// ============================================================================
// round_trip.sv  --  shutter loopback to calibration answer delay
// ============================================================================
module round_trip (
  input  logic            clk,
  input  logic            rst,

  input  logic [3:0]      loop_bits,

  input  logic [1:0]      answer_valid,
  input  logic [1:0][1:0] answer_bit,
  input  logic [1:0][6:0] answer_tap,
  input  logic [1:0]      answer_confirmed,
  input  logic [1:0]      answer_dropped,
  input  logic [11:0]     confirmed_wait,

  output logic            delay_valid,
  output logic [15:0]     delay_fine,
  output logic [11:0]     delay_wait
);

  // ---------------------------------------------------------------- loopback edge
  // Three registers match the lane path from lane_bits to the framing
  // stage, so the edge and the answer are seen at the same depth.
  logic [3:0]  loop_first, loop_middle, loop_second;
  logic        loop_last;
  logic [3:0]  rising;
  logic [1:0]  edge_bit;
  logic [11:0] since_edge;

  // The count is stepped in gates. nextpnr adds two feed cells to every
  // carry chain, which costs more than a chain this short saves.
  function automatic logic [11:0] next_count(input logic [11:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 12; i++) begin
      next_count[i] = value[i] ^ carry;
      carry        = carry & value[i];
    end
  endfunction

  assign rising = loop_second & ~{loop_second[2:0], loop_last};

  always_ff @(posedge clk) begin
    loop_first  <= loop_bits;
    loop_middle <= loop_first;
    loop_second <= loop_middle;
    loop_last   <= loop_second[3];

    if (|rising) begin
      since_edge <= '0;
      edge_bit   <= rising[0] ? 2'd0 : rising[1] ? 2'd1 : rising[2] ? 2'd2 : 2'd3;
    end else begin
      since_edge <= next_count(since_edge);
    end
  end

  // ---------------------------------------------------------------- round trip
  // Units of 1/192 fine bin: one bit period (2.083 ns) is 256, one fine bin
  // 192 and one 25 ps tap 3. The answer is taken at n = 4 since_edge +
  // answer_bit, which counts from the edge bit j to the last bit of the
  // answer's sixth character, four cycles up the lane pipeline. With b the
  // bit periods from the edge to the last bit of the first character,
  // b = n - 50 - 16 - j and
  //   trip  = 256 b - 9 * 256 + 192 - 3 tap - 192 wait
  //         = 256 n - 19008 - 256 j - 3 tap - 192 wait
  //   delay = trip < 0 ? 0 : floor(trip / 384).
  // The counter wraps after 4096 cycles (34 us), far beyond the 5 us in
  // which a chip answers.
  //
  // The answers are rare, so both steps are bit-serial, least significant
  // bit first. The sum takes 23 cycles. The division by 3 of x = trip / 128
  // takes 16 more and is exact on x less its residue, which the sum leaves.
  localparam int SUM_W      = 23;
  localparam int QUOTIENT_W = SUM_W - 7;

  typedef enum logic [1:0] {IDLE, PENDING, SUM, DIVIDE} state_t;

  state_t           state;
  logic             lane;
  logic             start;
  logic             last_step;
  logic [SUM_W-2:0] elapsed;
  logic             odd;

  // operand streams
  logic [13:0] between;
  logic [1:0]  between_edge;
  logic [11:0] wait_bits;
  logic [7:0]  tap_bits;
  logic        between_bit, wait_bit, wait_last, constant_bit;

  // sum columns: 256 n + constant - (3 tap + 192 wait)
  logic [2:0]  product_sum;
  logic [1:0]  product_carry;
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

  // n enters at weight 256 and wait at 64 and 128
  assign between_bit = elapsed[7] && between[0];
  assign wait_bit    = elapsed[5] && wait_bits[0];

  // -19008 - 256 j in 23 bits: bits 6, 7, 12, 13 and 15 up are set, bit 8
  // for even j, bit 9 for j of 2 or 3 and bit 10 for j of 0 or 1. Each bit
  // is registered a step ahead, to keep its decode out of the sum column.
  logic constant_next;

  assign constant_next = elapsed[4] && !(elapsed[9] && !elapsed[10]) && !(elapsed[12] && !elapsed[13]) &&
                         !(elapsed[6] && !elapsed[7] && between_edge[0]) &&
                         !(elapsed[7] && !elapsed[8] && !between_edge[1]) &&
                         !(elapsed[8] && !elapsed[9] && between_edge[1]);

  assign product_sum = 3'(tap_bits[1]) + 3'(tap_bits[0]) + 3'(wait_bit) + 3'(wait_last) + 3'(product_carry);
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
    weight       = !trip_bit || !elapsed[6] ? 3'd0 : odd ? 3'd1 : 3'd2;
    residue_next = 2'((3'(residue) + weight) % 3'd3);
  end

  // q = (x - r) / 3 as q + 2q = x - r
  assign dividend_bit   = dividend[0];
  assign difference_bit = dividend_bit ^ residue_bits[0] ^ difference_borrow;
  assign quotient_bit   = difference_bit ^ quotient_last ^ quotient_carry;
  assign quotient_kept  = quotient_bit && !negative;

  assign start = state == PENDING && !answer_dropped[lane] && !(|answer_valid) && answer_confirmed[lane];

  always_ff @(posedge clk) begin
    delay_valid <= 1'b0;

    // answer taken
    if (!rst && (state == IDLE || (state == PENDING && !answer_dropped[lane])) && |answer_valid) begin
      lane         <= answer_valid[1];
      between      <= {since_edge, answer_bit[answer_valid[1]]};
      between_edge <= edge_bit;
    end else if (state == SUM && elapsed[7]) begin
      between <= {1'b0, between[13:1]};
    end

    // operands loaded, the wait from the confirmed word itself
    if (start) begin
      wait_bits  <= confirmed_wait;
      delay_wait <= confirmed_wait;
      tap_bits  <= {answer_tap[lane], 1'b0};
    end else begin
      if (elapsed[5])
        wait_bits <= {1'b0, wait_bits[11:1]};
      tap_bits <= {1'b0, tap_bits[7:1]};
    end

    constant_bit <= !start && constant_next;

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
    end else if (state == SUM) begin
      product_carry <= product_sum[2:1];
      trip_carry    <= trip_carry_next;
      residue       <= residue_next;
      wait_last     <= wait_bit;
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

    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (|answer_valid)
            state <= PENDING;

        // the pending answer never left the hold when a newer one comes
        PENDING:
          if (answer_dropped[lane])
            state <= IDLE;
          else if (start)
            state <= SUM;

        SUM:
          if (last_step)
            state <= DIVIDE;

        default:
          if (last_step) begin
            delay_fine  <= {quotient_kept, dividend[QUOTIENT_W-1:1]};
            delay_valid <= 1'b1;
            state       <= IDLE;
          end
      endcase
    end
  end

endmodule
