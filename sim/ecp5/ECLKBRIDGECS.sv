// ============================================================================
// ECLKBRIDGECS.sv  --  behavioural edge-clock bridge
// ============================================================================
// Synthesis reads this module as a blackbox and takes the yosys ECP5 cell.
(* blackbox *)
module ECLKBRIDGECS (
  input  logic CLK0,
  input  logic CLK1,
  input  logic SEL,
  output logic ECSOUT
);

  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
