// ============================================================================
// reset_sync.sv  --  asynchronous assert, synchronous release reset
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  (* async_reg = "true" *) logic [2:0] stage;
  initial stage = '1;

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in)
      stage <= '1;
    else
      stage <= {stage[1:0], 1'b0};
  end

  assign rst_out = stage[2];

endmodule
