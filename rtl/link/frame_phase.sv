// ============================================================================
// frame_phase.sv  --  module time of the shutter opening in the word clock
// ============================================================================
module frame_phase (
  input  logic        clk,
  input  logic        rst,

  // loopback input and the result of the last calibration search
  input  logic [3:0]  loop_bits,
  input  logic [1:0]  edge_bit,
  input  logic [6:0]  edge_tap,
  input  logic        measure,

  output logic        phase_valid,
  output logic [17:0] phase_bins,
  output logic [1:0]  phase_third,
  output logic [1:0]  reference_bit,
  output logic [6:0]  reference_tap
);

  // ---------------------------------------------------------------- loopback edge
  // The same three registers as in loop_search, so an edge is seen in the
  // same cycle there and here.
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

  // ---------------------------------------------------------------- calibration result
  // The search result r and reference bit j stay valid through a frame. A
  // word-clock reset moves the phase by whole bits, so j is then taken from
  // the opening edge itself.
  logic       calibrated;
  logic [1:0] calibration_bit;
  logic [1:0] start_bit;
  logic [1:0] slip;

  always_ff @(posedge clk) begin
    if (rst)          calibrated <= 1'b0;
    else if (measure) calibrated <= 1'b1;

    if (measure) begin
      calibration_bit <= edge_bit;
      reference_tap   <= edge_tap;
    end
  end

  initial reference_tap = '0;

  assign start_bit = calibrated ? calibration_bit : rising_bit;
  assign slip      = rising_bit - start_bit;

  // ---------------------------------------------------------------- phase count
  // Fine bins and thirds of a bin since the cycle of the reference bit, as
  // since_edge of loop_search counts them. A word cycle is 16/3 fine bins.
  // An edge seen one bit late or early at a bit boundary is moved back to
  // the reference bit's cycle, as the search does.
  logic [2:0] since_rise;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_valid <= 1'b0;
      since_rise  <= '0;
    end else if (|rising) begin
      phase_valid   <= 1'b0;
      since_rise    <= '0;
      reference_bit <= start_bit;
      if (slip == 2'd1 && rising_bit < start_bit) begin
        phase_bins  <= 18'd5;
        phase_third <= 2'd1;
      end else if (slip == 2'd3 && rising_bit > start_bit) begin
        phase_bins  <= -18'd6;
        phase_third <= 2'd2;
      end else begin
        phase_bins  <= '0;
        phase_third <= 2'd0;
      end
    end else begin
      if (phase_third == 2'd2) begin
        phase_bins  <= phase_bins + 18'd6;
        phase_third <= 2'd0;
      end else begin
        phase_bins  <= phase_bins + 18'd5;
        phase_third <= phase_third + 2'd1;
      end

      // a line still high eight cycles on is an opening, not a pulse
      if (since_rise != 3'd7)
        since_rise <= since_rise + 3'd1;
      else if (&loop_second && !phase_valid)
        phase_valid <= 1'b1;
    end
  end

  initial begin
    phase_bins    = '0;
    phase_third   = '0;
    reference_bit = '0;
  end

endmodule
