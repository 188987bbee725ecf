// ============================================================================
// ODDRX1F.sv  --  behavioural 1:2 DDR output register
// ============================================================================
// Synthesis reads this module as a blackbox and takes the yosys ECP5 cell.
// D0 is driven while SCLK is high and D1 while it is low.
(* blackbox *)
module ODDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D0,
  input  logic D1,
  input  logic SCLK,
  input  logic RST,
  output logic Q
);

  logic rise_bit;
  logic fall_bit;

  initial begin
    rise_bit = 1'b0;
    fall_bit = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_bit <= 1'b0;
      fall_bit <= 1'b0;
    end else begin
      rise_bit <= D0;
      fall_bit <= D1;
    end
  end

  assign Q = SCLK ? rise_bit : fall_bit;

endmodule
