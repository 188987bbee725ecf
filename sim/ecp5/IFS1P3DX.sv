// ============================================================================
// IFS1P3DX.sv  --  behavioural input register with clear
// ============================================================================
// yosys maps this cell to TRELLIS_FF with syn_useioff, and nextpnr then
// places it in the IOLOGIC of its pin or stops with an error.
// Synthesis reads this module as a blackbox and takes the yosys ECP5 cell.
(* blackbox *)
module IFS1P3DX #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic CD,
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD)
      Q <= 1'b0;
    else if (SP)
      Q <= D;
  end

endmodule
