// ============================================================================
// ooc_harness.sv  --  registered flow control around the divider for timing
// ============================================================================
// Out of context, nextpnr leaves paths from and to ports untimed. The harness
// launches in_valid and out_ready from registers and captures in_ready and
// out_valid in registers, so the stall fan-out is timed as in the device.
module divider_ooc_harness
  import ccu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  cluster_t [CHIPS:0]   in_data,
  input  logic     [CHIPS:0]   in_valid,
  output logic     [CHIPS:0]   in_ready,
  output rec_t                 out_data,
  output logic                 out_valid,
  input  logic                 out_ready
);

  logic [CHIPS:0] valid_launch, ready_capture;
  logic           ready_launch, valid_capture;

  always_ff @(posedge clk) begin
    valid_launch <= in_valid;
    ready_launch <= out_ready;
    in_ready     <= ready_capture;
    out_valid    <= valid_capture;
  end

  centroid_divider divider (
    .clk       (clk),
    .rst       (rst),
    .in_data   (in_data),
    .in_valid  (valid_launch),
    .in_ready  (ready_capture),
    .out_data  (out_data),
    .out_valid (valid_capture),
    .out_ready (ready_launch)
  );

endmodule
