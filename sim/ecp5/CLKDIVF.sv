// ============================================================================
// CLKDIVF.sv  --  behavioural edge-clock divider
// ============================================================================
// Synthesis reads this module as a blackbox and takes the yosys ECP5 cell.
// DIV "2.0" and "4.0" are modelled. A rising ALIGNWD holds the output for
// one extra input cycle, which slips the word boundary by two bits.
(* blackbox *)
module CLKDIVF #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "DISABLED",
  /* verilator lint_on UNUSEDPARAM */
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  int   count;
  logic align_last;

  initial begin
    count      = 0;
    align_last = 1'b0;
  end

  initial begin
    if (DIV != "2.0" && DIV != "4.0")
      $fatal(1, "CLKDIVF model: DIV %s is not modelled", DIV);
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      count      <= 0;
      CDIVX      <= 1'b0;
      align_last <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (ALIGNWD && !align_last) begin
        count <= count;
      end else if (count == ((DIV == "4.0") ? 1 : 0)) begin
        count <= 0;
        CDIVX <= ~CDIVX;
      end else begin
        count <= count + 1;
      end
    end
  end

endmodule
