// ============================================================================
// ECLKSYNCB.sv  --  behavioural edge-clock buffer with stop
// ============================================================================
// Synthesis reads this module as a blackbox and takes the yosys ECP5 cell.
// STOP is taken on the falling edge, so the clock is gated only while low.
(* blackbox *)
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  logic stop_meta;
  logic stop_taken;

  initial begin
    stop_meta  = 1'b1;
    stop_taken = 1'b1;
  end

  always @(negedge ECLKI) begin
    stop_meta  <= STOP;
    stop_taken <= stop_meta;
  end

  assign ECLKO = ECLKI & ~stop_taken;

endmodule
