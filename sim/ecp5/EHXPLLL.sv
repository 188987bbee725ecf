// ============================================================================
// EHXPLLL.sv  --  behavioural PLL for simulation
// ============================================================================
// Dynamic phase stepping, standby and the output enables are not modelled.
// Synthesis reads this module as a blackbox and takes the yosys ECP5 cell.
// Time from a steady input to LOCK, a model figure only.
`ifndef ECP5_PLL_LOCK_PS
`define ECP5_PLL_LOCK_PS 2_000_000
`endif

(* blackbox *)
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  /* verilator lint_off UNUSEDPARAM */
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic CLKI,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // ---------------------------------------------------------------- divider arithmetic
  // The feedback output runs at fin * CLKFB_DIV / CLKI_DIV, which fixes the VCO.
  function automatic int feedback_divider();
    case (FEEDBK_PATH)
      "CLKOS", "INT_OS":   return CLKOS_DIV;
      "CLKOS2", "INT_OS2": return CLKOS2_DIV;
      "CLKOS3", "INT_OS3": return CLKOS3_DIV;
      default:             return CLKOP_DIV;
    endcase
  endfunction

  function automatic real phase_offset(input int divider, input int cphase, input int fphase,
                                       input real vco);
    return (real'(cphase - (divider - 1)) + real'(fphase) / 8.0) * vco;
  endfunction

  // ---------------------------------------------------------------- input measurement
  // Times are kept in picoseconds whatever the time unit of the module.
  function automatic real now_ps();
    return $realtime / 1ps;
  endfunction

  // The VCO starts once three input periods agree within 1 ps.
  real     last_edge;
  real     in_period;
  real     vco_period;
  real     origin;
  logic    running;
  int      steady;

  initial begin
    last_edge  = 0;
    in_period  = 0;
    vco_period = 0;
    origin     = 0;
    running    = 1'b0;
    steady     = 0;
  end

  // The model runs on blocking assignments and real delays throughout.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off ZERODLY */
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      running = 1'b0;
      steady  = 0;
    end else begin
      if (last_edge > 0 && (now_ps() - last_edge - in_period) < 1.0
                        && (in_period - (now_ps() - last_edge)) < 1.0)
        steady = steady + 1;
      else
        steady = 0;
      in_period = now_ps() - last_edge;
      last_edge = now_ps();
      if (steady >= 2 && !running) begin
        vco_period = in_period * real'(CLKI_DIV)
                   / (real'(CLKFB_DIV) * real'(feedback_divider()));
        origin     = now_ps();
        running    = 1'b1;
      end
    end
  end
  // ---------------------------------------------------------------- lock
  initial LOCK = 1'b0;

  always @(posedge running or negedge running) begin
    LOCK = 1'b0;
    if (running) begin
      #(`ECP5_PLL_LOCK_PS * 1ps);
      LOCK = running;
    end
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // ---------------------------------------------------------------- outputs
  // Every edge is placed from the common origin, so rounding to the time
  // step never accumulates between outputs of different dividers.
  logic [3:0] outputs;

  assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = outputs;

  task automatic drive(input bit [1:0] index, input int divider, input int cphase, input int fphase,
                       input bit enabled);
    real     period;
    real     start;
    longint  count;
    real     next;
    outputs[index] = 1'b0;
    forever begin
      wait (running && enabled);
      period = vco_period * real'(divider);
      start  = origin + phase_offset(divider, cphase, fphase, vco_period);
      count  = 0;
      while (start + real'(count) * period / 2.0 < now_ps())
        count++;
      while (running) begin
        next = start + real'(count) * period / 2.0;
        #((next - now_ps()) * 1ps);
        if (running)
          outputs[index] = (count % 2 == 0);
        count++;
      end
      outputs[index] = 1'b0;
    end
  endtask

  initial drive(0, CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE,  CLKOP_ENABLE == "ENABLED");
  initial drive(1, CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE,  CLKOS_ENABLE == "ENABLED");
  initial drive(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_ENABLE == "ENABLED");
  initial drive(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_ENABLE == "ENABLED");
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on ZERODLY */
  /* verilator lint_on BLKSEQ */

endmodule
