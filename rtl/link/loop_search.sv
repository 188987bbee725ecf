// ============================================================================
// loop_search.sv  --  shutter loopback edge timed to one tap
// ============================================================================
module loop_search #(
  parameter int PULSE_SPACING = 2400
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  loop_bits,
  output logic        delay_load_n,
  output logic        delay_move,

  output logic [11:0] since_edge,
  output logic [1:0]  edge_bit,
  output logic [6:0]  edge_tap,
  output logic        measure
);

  // ---------------------------------------------------------------- loopback edge
  // Three registers match the lane path from lane_bits to the framing
  // stage, so the edge and the answers are seen at the same depth.
  logic [3:0] loop_first, loop_middle, loop_second;
  logic       loop_last;
  logic [3:0] rising;
  logic [1:0] rising_bit;

  assign rising     = loop_second & ~{loop_second[2:0], loop_last};
  assign rising_bit = rising[0] ? 2'd0 : rising[1] ? 2'd1 : rising[2] ? 2'd2 : 2'd3;

  always_ff @(posedge clk) begin
    loop_first  <= loop_bits;
    loop_middle <= loop_first;
    loop_second <= loop_middle;
    loop_last   <= loop_second[3];
  end

  // The count is stepped in gates. nextpnr adds two feed cells to every
  // carry chain, which costs more than a chain this short saves.
  function automatic logic [11:0] next_count(input logic [11:0] value, input logic step);
    logic carry;
    carry = step;
    for (int i = 0; i < 12; i++) begin
      next_count[i] = value[i] ^ carry;
      carry         = carry & value[i];
    end
  endfunction

  function automatic logic [6:0] next_tap(input logic [6:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 7; i++) begin
      next_tap[i] = value[i] ^ carry;
      carry       = carry & value[i];
    end
  endfunction

  // The count runs up from below every limit, so it first holds all set
  // bits of a limit at the limit itself.
  function automatic logic reached(input logic [11:0] count, input logic [11:0] limit);
    return (count & limit) == limit;
  endfunction

  // ---------------------------------------------------------------- search
  // The first pulse of a calibration is taken at tap 0 and gives the
  // reference bit. Each of the next seven tries one tap, most significant
  // bit first, and keeps the bit when the edge stays in the reference bit.
  // edge_tap ends as the last tap that keeps it there. The eighth pulse is
  // the one that is measured.
  //
  // Only the pulses of one calibration follow each other at exactly
  // PULSE_SPACING cycles. A pulse that comes earlier than that starts a new
  // search, and so does any pulse after the count has passed it, so a
  // search never runs over the pulses of two calibrations.
  //
  // The delay stays at tap 0 until STEP_LEAD cycles before the next pulse
  // is due, so that an early first pulse is still taken at tap 0. A first
  // pulse that the input may have sampled at another tap spoils its search,
  // which then runs to its end without a measurement.
  localparam int STEP_LEAD = 272;

  logic [1:0] reference_bit;
  logic [6:0] trial_bit;
  logic [6:0] tap;
  logic [6:0] target;
  logic [1:0] slip;
  logic       starting;
  logic       crossed;
  logic       hold;
  logic       loading;
  logic       late;
  logic       level;
  logic       abandon;
  logic       early;
  logic       trial_due;
  logic       window_open;
  logic       spoiled;
  logic [3:0] zero_history;

  // A slip of 3 is the edge seen one bit early, which only noise on an
  // edge at a bit boundary can do, so it counts as not crossed.
  assign slip     = rising_bit - reference_bit;
  assign early    = !window_open && !reached(since_edge, 12'(PULSE_SPACING - 3));
  assign starting = trial_bit == '0 || early;
  assign crossed  = slip == 2'd1 || slip == 2'd2;
  assign target   = trial_bit == '0 ? 7'd0 : edge_tap | trial_bit;

  // 9.6 us for an answer, two cycles of slip either side of the spacing
  assign late    = since_edge[10] && since_edge[7];
  assign abandon = reached(since_edge, 12'(PULSE_SPACING + 2));

  // tap 0 over the input registers in front of the edge detection
  always_ff @(posedge clk)
    zero_history <= rst ? '0 : {zero_history[2:0], tap == '0};

  // a line still high six cycles on is a shutter opening, not a pulse
  assign level   = since_edge[2] && since_edge[1] && loop_second[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      since_edge   <= '0;
      hold         <= 1'b0;
      edge_bit     <= '0;
      trial_bit    <= '0;
      edge_tap     <= '0;
      measure      <= 1'b0;
      trial_due    <= 1'b0;
      window_open  <= 1'b0;
      spoiled      <= 1'b0;
      tap          <= '0;
      loading      <= 1'b1;
      delay_load_n <= 1'b0;
      delay_move   <= 1'b0;
    end else if (|rising) begin
      // The pulse at a trial tap is referred to the reference bit, one
      // cycle earlier when it has moved past the end of its cycle and one
      // cycle later, by holding the count, when noise moved it back over
      // the start of the cycle.
      since_edge    <= {11'd0, !starting && crossed && rising_bit < reference_bit};
      hold          <= !starting && slip == 2'd3 && rising_bit > reference_bit;
      edge_bit      <= starting ? rising_bit : reference_bit;
      trial_bit     <= starting ? 7'h40 : trial_bit >> 1;
      measure       <= !starting && trial_bit[0] && !spoiled;
      trial_due     <= 1'b0;
      window_open   <= 1'b0;
      if (starting) begin
        reference_bit <= rising_bit;
        edge_tap      <= '0;
        spoiled       <= !(&zero_history);
      end else if (!crossed) begin
        edge_tap      <= edge_tap | trial_bit;
      end

      // every pulse restarts the delay line from tap 0
      tap          <= '0;
      loading      <= 1'b1;
      delay_load_n <= 1'b0;
      delay_move   <= 1'b0;
    end else begin
      since_edge <= next_count(since_edge, !hold);
      hold       <= 1'b0;

      if (late || level)
        measure <= 1'b0;

      if (reached(since_edge, 12'(PULSE_SPACING - STEP_LEAD)))
        trial_due <= 1'b1;
      if (reached(since_edge, 12'(PULSE_SPACING - 3)))
        window_open <= 1'b1;

      if (abandon || level) begin
        trial_bit    <= '0;
        trial_due    <= 1'b0;
        tap          <= '0;
        loading      <= 1'b1;
        delay_load_n <= 1'b0;
        delay_move   <= 1'b0;
      end else begin
        loading      <= 1'b0;
        delay_load_n <= 1'b1;

        // One tap per two cycles up to the target. The load is kept apart
        // from the first move, and a copy of it is read here because
        // delay_load_n itself acts asynchronously in the DELAYF.
        if (delay_move) begin
          delay_move <= 1'b0;
        end else if (!loading && trial_due && tap != target) begin
          delay_move <= 1'b1;
          tap        <= next_tap(tap);
        end
      end
    end
  end

endmodule
