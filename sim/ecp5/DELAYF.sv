// ============================================================================
// DELAYF.sv  --  behavioural dynamic input delay
// ============================================================================
// The tap step of 25 ps is an assumed figure, not a data-sheet value.
// Synthesis reads this module as a blackbox and takes the yosys ECP5 cell.
`ifndef ECP5_DELAY_TAP_PS
`define ECP5_DELAY_TAP_PS 25
`endif

(* blackbox *)
module DELAYF #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string DEL_MODE  = "USER_DEFINED",
  /* verilator lint_on UNUSEDPARAM */
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  int tap;

  initial begin
    tap = DEL_VALUE;
  end

  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN)
      tap <= DEL_VALUE;
    else if (!DIRECTION && tap < 127)
      tap <= tap + 1;
    else if (DIRECTION && tap > 0)
      tap <= tap - 1;
  end

  assign CFLAG = (!DIRECTION && tap == 127) || (DIRECTION && tap == 0);

  real delay_ps;
  assign delay_ps = real'(tap * `ECP5_DELAY_TAP_PS);

  // Transport delay, so pulses shorter than the delay pass unchanged
  /* verilator lint_off ZERODLY */
  always @(A)
    Z <= #(delay_ps * 1ps) A;
  /* verilator lint_on ZERODLY */

endmodule
