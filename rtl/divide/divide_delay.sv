// ============================================================================
// divide_delay.sv  --  enabled register chain for pipeline alignment
// ============================================================================
module divide_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             advance,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH-1:0][WIDTH-1:0] stages;

  always_ff @(posedge clk)
    if (advance) begin
      stages[0] <= in_data;
      for (int i = 1; i < DEPTH; i++)
        stages[i] <= stages[i-1];
    end

  assign out_data = stages[DEPTH-1];

endmodule
