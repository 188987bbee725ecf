// ============================================================================
// divide_arbiter.sv  --  registered round-robin grant over the sources
// ============================================================================
// The grant is chosen a cycle ahead from the requests then present, so the
// data multiplexer and every ready depend on registers only. A source that
// has just moved yields to any other waiting source. When none waits, the
// grant stays, so a single busy source still moves one item per cycle.
module divide_arbiter #(
  parameter int SOURCES = 9
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [SOURCES-1:0] request,
  input  logic               advance,
  output logic [SOURCES-1:0] grant,
  output logic               transfer
);

  logic [SOURCES-1:0] waiting;
  logic [SOURCES-1:0] above_grant;
  logic [SOURCES-1:0] after_grant;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] above;
  logic [SOURCES-1:0] first;

  assign transfer = ((request & grant) != '0) && advance && !rst;

  // rotating priority starting above the current grant
  assign waiting     = request & ~(transfer ? grant : '0);
  assign after_grant = waiting & above_grant;
  assign candidates  = (after_grant != '0) ? after_grant : waiting;

  // sources above the lowest candidate, which is the one granted
  function automatic logic [SOURCES-1:0] above_lowest(input logic [SOURCES-1:0] value);
    logic [SOURCES-1:0] mask;
    logic               seen;
    seen = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      mask[i] = seen;
      seen    = seen || value[i];
    end
    return mask;
  endfunction

  assign above = above_lowest(candidates);
  assign first = candidates & ~above;

  // The grant keeps following the requests in reset, so a source that waits
  // there moves in the first cycle after it.
  always_ff @(posedge clk)
    if (first != '0 && (advance || rst)) begin
      grant       <= first;
      above_grant <= above;
    end else if (rst) begin
      grant       <= SOURCES'(1);
      above_grant <= ~SOURCES'(1);
    end

endmodule
