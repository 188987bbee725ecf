// ============================================================================
// IDDRX1F.sv  --  behavioural 2:1 DDR input register
// ============================================================================
// Synthesis reads this module as a blackbox and takes the yosys ECP5 cell.
// Q0 is the bit taken on the rising edge, Q1 the bit on the falling edge
// after it, both presented at the next rising edge.
(* blackbox *)
module IDDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_bit;
  logic fall_bit;

  initial begin
    rise_bit = 1'b0;
    fall_bit = 1'b0;
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST)
      fall_bit <= 1'b0;
    else
      fall_bit <= D;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_bit <= 1'b0;
      Q0       <= 1'b0;
      Q1       <= 1'b0;
    end else begin
      Q0       <= rise_bit;
      Q1       <= fall_bit;
      rise_bit <= D;
    end
  end

endmodule
