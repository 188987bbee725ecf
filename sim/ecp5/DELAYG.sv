// ============================================================================
// DELAYG.sv  --  behavioural fixed input delay
// ============================================================================
// The tap step of 25 ps and the fixed-mode delay are assumed figures.
// Synthesis reads this module as a blackbox and takes the yosys ECP5 cell.
// SCLK_ZEROHOLD and the other fixed modes use ECP5_DELAY_MODE_PS.
`ifndef ECP5_DELAY_TAP_PS
`define ECP5_DELAY_TAP_PS 25
`endif
`ifndef ECP5_DELAY_MODE_PS
`define ECP5_DELAY_MODE_PS 0
`endif

(* blackbox *)
module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  // Transport delay, so pulses shorter than the delay pass unchanged
  /* verilator lint_off ZERODLY */
  always @(A)
    Z <= #(((DEL_MODE == "USER_DEFINED") ? DEL_VALUE * `ECP5_DELAY_TAP_PS : `ECP5_DELAY_MODE_PS) * 1ps) A;
  /* verilator lint_on ZERODLY */

endmodule
