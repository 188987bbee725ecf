// ============================================================================
// counter_totals.sv  --  running event totals copied to another clock
// ============================================================================
module counter_totals #(
  parameter int SOURCES = 8,
  parameter int WIDTH   = 10
) (
  input  logic                            src_clk,
  input  logic [SOURCES-1:0][WIDTH-1:0]   add,

  input  logic                            dst_clk,
  output logic [SOURCES-1:0][WIDTH-1:0]   totals
);

  // ---------------------------------------------------------------- totals
  // Neither side has a reset, so the copy never stops for a domain reset
  // and the gap between two copies stays a few cycles long. That is what
  // lets the totals be as narrow as the fold period allows.
  logic [SOURCES-1:0][WIDTH-1:0] running;
  initial running = '0;
  initial totals  = '0;

  always_ff @(posedge src_clk)
    for (int s = 0; s < SOURCES; s++)
      running[s] <= running[s] + add[s];

  // ---------------------------------------------------------------- crossing
  logic                          sent;
  logic                          arrived;
  logic [SOURCES-1:0][WIDTH-1:0] crossing_data;

  handshake_xfer #(.WIDTH(SOURCES * WIDTH)) crossing (
    .src_clk   (src_clk),
    .src_rst   (1'b0),
    .src_data  (running),
    .src_valid (1'b1),
    .src_ready (sent),
    .dst_clk   (dst_clk),
    .dst_rst   (1'b0),
    .dst_data  (crossing_data),
    .dst_valid (arrived),
    .dst_ready (1'b1)
  );

  always_ff @(posedge dst_clk)
    if (arrived)
      totals <= crossing_data;

  logic unused;
  assign unused = sent;

endmodule
