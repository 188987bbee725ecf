// ============================================================================
// BB.sv  --  behavioural bidirectional I/O buffer
// ============================================================================
// Synthesis reads this module as a blackbox and takes the yosys ECP5 cell.
(* blackbox *)
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
