// ============================================================================
// sync_bits.sv  --  multi-flop level synchronizer
// ============================================================================
module sync_bits #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // Each bit is synchronized on its own, so a bus is safe only when at most
  // one bit changes between samples (levels, toggles, Gray counts).
  (* async_reg = "true" *) logic [STAGES-1:0][WIDTH-1:0] stage;
  initial stage = '0;

  always_ff @(posedge clk) begin
    if (rst)
      stage <= '0;
    else
      stage <= {stage[STAGES-2:0], in};
  end

  assign out = stage[STAGES-1];

endmodule
