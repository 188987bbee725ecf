// ============================================================================
// IDDRX2F.sv  --  behavioural 4:1 DDR input register
// ============================================================================
// Synthesis reads this module as a blackbox and takes the yosys ECP5 cell.
// Four bits per SCLK cycle, Q0 received first. The word is closed on the
// ECLK falling edge in the second half of SCLK, half an ECLK period before
// the SCLK edge that presents it, so the model has no race between clocks.
(* blackbox *)
module IDDRX2F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0,
  output logic Q1,
  output logic Q2,
  output logic Q3
);

  logic [6:0] history;
  logic [7:0] taken;
  logic [3:0] word;
  logic [1:0] slip;
  logic       align_last;

  initial begin
    history    = '0;
    word       = '0;
    slip       = '0;
    align_last = 1'b0;
  end

  // taken[0] is the bit sampled now, taken[k] the bit sampled k edges before
  assign taken = {history, D};

  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      history <= '0;
      word    <= '0;
    end else begin
      history <= taken[6:0];
      if (!ECLK && !SCLK)
        word <= {taken[{1'b0, slip}], taken[{1'b0, slip} + 3'd1], taken[{1'b0, slip} + 3'd2], taken[{1'b0, slip} + 3'd3]};
    end
  end

  // each rising ALIGNWD moves the word boundary one bit later
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q3, Q2, Q1, Q0} <= '0;
      slip       <= '0;
      align_last <= 1'b0;
    end else begin
      {Q3, Q2, Q1, Q0} <= word;
      align_last <= ALIGNWD;
      if (ALIGNWD && !align_last)
        slip <= slip + 2'd1;
    end
  end

endmodule
