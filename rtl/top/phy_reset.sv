// ============================================================================
// phy_reset.sv  --  PHY reset pins held after PLL B lock
// ============================================================================
module phy_reset #(
  parameter int HOLD_CYCLES = 1_250_000
) (
  input  logic       clk,
  input  logic       pll_locked,
  input  logic [1:0] port_reset,
  output logic [1:0] phy_reset_n
);

  localparam int COUNT_W = $clog2(HOLD_CYCLES + 1);

  // The hold has its own reset from the lock alone, so a DOMAIN_RESET of
  // clk_sys leaves the PHYs running. That reset is asserted asynchronously
  // and also gates the pins, because clk_sys need not run while unlocked.
  logic               hold_rst;
  logic [COUNT_W-1:0] count;
  logic               held;

  reset_sync lock_reset (
    .clk     (clk),
    .rst_in  (!pll_locked),
    .rst_out (hold_rst)
  );

  always_ff @(posedge clk) begin
    if (hold_rst) begin
      count <= '0;
      held  <= 1'b0;
    end else if (!held) begin
      count <= count + 1'b1;
      held  <= count == COUNT_W'(HOLD_CYCLES - 1);
    end
  end

  assign phy_reset_n = {2{!hold_rst && held}} & ~port_reset;

endmodule
