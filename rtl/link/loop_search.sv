// ============================================================================
// loop_search.sv  --  shutter loopback edge timed to one tap
// ============================================================================
module loop_search (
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

  // ---------------------------------------------------------------- search
  // The first pulse of a calibration is taken at tap 0 and gives the
  // reference bit. Each of the next seven tries one tap, most significant
  // bit first, and keeps the bit when the edge stays in the reference bit.
  // edge_tap ends as the last tap that keeps it there. The eighth pulse is
  // the one that is measured.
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

  // A slip of 3 is the edge seen one bit early, which only noise on an
  // edge at a bit boundary can do, so it counts as not crossed.
  assign slip     = rising_bit - reference_bit;
  assign starting = trial_bit == '0;
  assign crossed  = slip == 2'd1 || slip == 2'd2;
  assign target   = starting ? 7'd0 : edge_tap | trial_bit;

  // 9.6 us for an answer, 25.6 us to the next pulse of the same calibration
  assign late    = since_edge[10] && since_edge[7];
  assign abandon = since_edge[11] && since_edge[10];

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
      measure       <= !starting && trial_bit[0];
      if (starting) begin
        reference_bit <= rising_bit;
        edge_tap      <= '0;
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

      if (late)
        measure <= 1'b0;

      if (abandon || level) begin
        trial_bit    <= '0;
        measure      <= 1'b0;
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
        end else if (!loading && tap != target) begin
          delay_move <= 1'b1;
          tap        <= next_tap(tap);
        end
      end
    end
  end

endmodule
