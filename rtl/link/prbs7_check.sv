// ============================================================================
// prbs7_check.sv  --  self-synchronizing PRBS-7 checker, four bits a cycle
// ============================================================================
module prbs7_check (
  input  logic       clk,
  input  logic [3:0] bits,
  output logic       error,
  output logic       toggled
);

  // x^7 + x^6 + 1 on the line: every bit equals the bits 6 and 7 before it
  logic [6:0]  history;
  logic [10:0] line;

  initial history = '0;
  initial error   = 1'b0;
  initial toggled = 1'b0;

  // line[10] is the oldest bit, line[0] the newest (Q3)
  assign line = {history, bits[0], bits[1], bits[2], bits[3]};

  always_ff @(posedge clk) begin
    error <= (line[3] != (line[9]  ^ line[10])) ||
             (line[2] != (line[8]  ^ line[9]))  ||
             (line[1] != (line[7]  ^ line[8]))  ||
             (line[0] != (line[6]  ^ line[7]));
    toggled <= (line[4:0] != 5'b00000) && (line[4:0] != 5'b11111);
    history <= line[6:0];
  end

endmodule
