// ============================================================================
// handshake_xfer.sv  --  request and acknowledge word transfer
// ============================================================================
module handshake_xfer #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             src_valid,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid,
  input  logic             dst_ready
);

  // ---------------------------------------------------------------- joint reset
  logic src_hold, src_clear;
  logic dst_hold, dst_clear;

  reset_bridge bridge (
    .write_clk   (src_clk),
    .write_rst   (src_rst),
    .write_hold  (src_hold),
    .write_clear (src_clear),
    .read_clk    (dst_clk),
    .read_rst    (dst_rst),
    .read_hold   (dst_hold),
    .read_clear  (dst_clear)
  );

  // ---------------------------------------------------------------- source
  logic             request;
  logic             acknowledge;
  logic             acknowledge_at_src;
  logic [WIDTH-1:0] held;
  initial request     = 1'b0;
  initial acknowledge = 1'b0;
  initial held        = '0;

  sync_bits #(.WIDTH(1)) acknowledge_sync (
    .clk (src_clk),
    .rst (1'b0),
    .in  (acknowledge),
    .out (acknowledge_at_src)
  );

  assign src_ready = ~src_hold & (request == acknowledge_at_src);

  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      request <= 1'b0;
    end else if (src_valid && src_ready) begin
      request <= ~request;
      held    <= src_data;
    end
  end

  // ---------------------------------------------------------------- destination
  // held is stable from the request toggle until the acknowledge returns, so
  // it is read across the boundary without its own synchronizer.
  logic request_at_dst;

  sync_bits #(.WIDTH(1)) request_sync (
    .clk (dst_clk),
    .rst (1'b0),
    .in  (request),
    .out (request_at_dst)
  );

  assign dst_valid = ~dst_hold & (request_at_dst != acknowledge);
  assign dst_data  = held;

  always_ff @(posedge dst_clk) begin
    if (dst_clear)
      acknowledge <= 1'b0;
    else if (dst_valid && dst_ready)
      acknowledge <= ~acknowledge;
  end

endmodule
