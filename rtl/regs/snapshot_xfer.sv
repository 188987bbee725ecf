// ============================================================================
// snapshot_xfer.sv  --  repeated copy of a status word across clocks
// ============================================================================
module snapshot_xfer #(
  parameter int                WIDTH = 32,
  parameter logic [WIDTH-1:0]  RESET = '0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data
);

  logic             sent;
  logic             arrived;
  logic             take;
  initial take = 1'b0;
  logic [WIDTH-1:0] crossing_data;

  handshake_xfer #(.WIDTH(WIDTH)) crossing (
    .src_clk   (src_clk),
    .src_rst   (src_rst),
    .src_data  (src_data),
    .src_valid (1'b1),
    .src_ready (sent),
    .dst_clk   (dst_clk),
    .dst_rst   (dst_rst),
    .dst_data  (crossing_data),
    .dst_valid (arrived),
    .dst_ready (take)
  );

  // The word is taken one cycle after it arrives, together with the
  // acknowledge, so the wide load enable starts at a flop. The source keeps
  // the word until it sees the acknowledge.
  always_ff @(posedge dst_clk) begin
    take <= !dst_rst && arrived && !take;
    if (dst_rst)
      dst_data <= RESET;
    else if (take)
      dst_data <= crossing_data;
  end

  logic unused;
  assign unused = sent;

endmodule
