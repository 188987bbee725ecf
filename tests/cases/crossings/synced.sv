// ============================================================================
// synced.sv  --  flag crossing through sync_bits
// ============================================================================
module synced (
  input  logic clk_a,
  input  logic clk_b,
  input  logic in,
  output logic out
);

  logic flag_a;

  always_ff @(posedge clk_a) flag_a <= in;

  sync_bits #(.WIDTH(1)) flag_sync (
    .clk (clk_b),
    .rst (1'b0),
    .in  (flag_a),
    .out (out)
  );

endmodule
