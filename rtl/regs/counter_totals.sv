// ============================================================================
// counter_totals.sv  --  running event totals sent to clk_sys
// ============================================================================
module counter_totals #(
  parameter int SOURCES = 8,
  parameter int WIDTH   = 16
) (
  input  logic                            src_clk,
  input  logic                            src_rst,
  input  logic [SOURCES-1:0][WIDTH-1:0]   add,

  input  logic                            dst_clk,
  input  logic                            dst_rst,
  output logic [SOURCES-1:0][WIDTH-1:0]   totals,
  output logic                            totals_valid,
  input  logic                            totals_ready
);

  // ---------------------------------------------------------------- totals
  // The totals have no reset. A transfer cancelled by a reset of either side
  // is made up by the next one, which carries every event since.
  logic [SOURCES-1:0][WIDTH-1:0] running;
  initial running = '0;

  always_ff @(posedge src_clk) begin
    for (int s = 0; s < SOURCES; s++)
      running[s] <= running[s] + add[s];
  end

  // ---------------------------------------------------------------- crossing
  logic sent;

  handshake_xfer #(.WIDTH(SOURCES * WIDTH)) crossing (
    .src_clk   (src_clk),
    .src_rst   (src_rst),
    .src_data  (running),
    .src_valid (1'b1),
    .src_ready (sent),
    .dst_clk   (dst_clk),
    .dst_rst   (dst_rst),
    .dst_data  (totals),
    .dst_valid (totals_valid),
    .dst_ready (totals_ready)
  );

  logic unused;
  assign unused = sent;

endmodule
