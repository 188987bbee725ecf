// ============================================================================
// round_trip.sv  --  shutter loopback to calibration answer delay
// ============================================================================
module round_trip (
  input  logic             clk,
  input  logic             rst,
  input  logic [15:0]      cycle_count,

  input  logic [3:0]       loop_bits,

  input  logic [1:0]       answer_valid,
  input  logic [1:0][17:0] answer_stamp,
  input  logic [1:0][11:0] answer_wait,
  input  logic [1:0][6:0]  answer_tap,
  input  logic [1:0]       answer_confirmed,
  input  logic [1:0]       answer_dropped,

  output logic             delay_valid,
  output logic [15:0]      delay_fine,
  output logic [11:0]      delay_wait
);

  // ---------------------------------------------------------------- loopback edge
  // Three registers match the lane path from lane_bits to the framing
  // stage, so both stamps count bit periods from the same origin.
  logic [3:0]  loop_first, loop_middle, loop_second;
  logic        loop_last;
  logic [17:0] edge_stamp;

  always_ff @(posedge clk) begin
    loop_first  <= loop_bits;
    loop_middle <= loop_first;
    loop_second <= loop_middle;
    loop_last   <= loop_second[3];
    for (int j = 3; j >= 0; j--)
      if (loop_second[j] && !(j == 0 ? loop_last : loop_second[j-1]))
        edge_stamp <= {cycle_count, 2'(j)};
  end

  // ---------------------------------------------------------------- round trip
  // Units of 1/192 fine bin: one bit period (2.083 ns) is 256, one fine bin
  // 192 and one 25 ps tap 3. The one-way delay is (trip + 192) / 384. The
  // answer stamp marks the last bit of its first character, nine bits after
  // the first.
  localparam int SUM_W = 23;

  typedef enum logic [1:0] {IDLE, PENDING, DIVIDE} state_t;

  state_t             state;
  logic [13:0]        bits_between;
  logic signed [SUM_W-1:0] trip;
  logic [SUM_W-8:0]   dividend;
  logic [1:0]         remainder;
  logic [4:0]         step;
  logic               lane;
  logic [2:0]         partial;

  logic [SUM_W-1:0] tap_part;

  assign partial  = {remainder, dividend[SUM_W-8]};
  assign tap_part = SUM_W'(answer_tap[lane]) + SUM_W'({answer_tap[lane], 1'b0});

  always_ff @(posedge clk) begin
    delay_valid <= 1'b0;

    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (|answer_valid) begin
            lane         <= answer_valid[1];
            bits_between <= 14'(answer_stamp[answer_valid[1]] - edge_stamp);
            delay_wait   <= answer_wait[answer_valid[1]];
            state        <= PENDING;
          end

        PENDING: begin
          trip <= (SUM_W'(bits_between) << 8) + SUM_W'(192 - 9 * 256) - tap_part -
                  ((SUM_W'(delay_wait) << 7) + (SUM_W'(delay_wait) << 6));
          if (answer_dropped[lane]) begin
            state <= IDLE;
          end else if (|answer_valid) begin
            // the pending answer never left the hold: take the newer one
            lane         <= answer_valid[1];
            bits_between <= 14'(answer_stamp[answer_valid[1]] - edge_stamp);
            delay_wait   <= answer_wait[answer_valid[1]];
          end else if (answer_confirmed[lane]) begin
            dividend  <= '0;
            remainder <= '0;
            step      <= '0;
            state     <= DIVIDE;
          end
        end

        default: begin
          // bit-serial division by 3 of trip / 128
          if (step == 5'd0) begin
            dividend <= trip[SUM_W-1] ? '0 : trip[SUM_W-1:7];
            step     <= 5'd1;
          end else if (step <= 5'(SUM_W - 7)) begin
            dividend  <= {dividend[SUM_W-9:0], partial >= 3'd3};
            remainder <= partial >= 3'd3 ? 2'(partial - 3'd3) : partial[1:0];
            step      <= step + 5'd1;
          end else begin
            delay_fine  <= 16'(dividend);
            delay_valid <= 1'b1;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
