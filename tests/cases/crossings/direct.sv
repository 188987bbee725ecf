// ============================================================================
// direct.sv  --  flag crossing into another clock without a synchronizer
// ============================================================================
module direct (
  input  logic clk_a,
  input  logic clk_b,
  input  logic in,
  output logic out
);

  logic flag_a;
  logic flag_b;

  always_ff @(posedge clk_a) flag_a <= in;
  always_ff @(posedge clk_b) flag_b <= flag_a;

  assign out = flag_b;

endmodule
