// ============================================================================
// OFS1P3BX.sv  --  behavioural output register with preset
// ============================================================================
// yosys maps this cell to TRELLIS_FF with syn_useioff, and nextpnr then
// places it in the IOLOGIC of its pin or stops with an error.
// Synthesis reads this module as a blackbox and takes the yosys ECP5 cell.
(* blackbox *)
module OFS1P3BX #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic PD,
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  output logic Q
);

  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD) begin
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;
  end

endmodule
