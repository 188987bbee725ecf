// ============================================================================
// core_events.sv  --  per-chip hit events in clk_core
// ============================================================================
module core_events
  import ccu_pkg::*;
#(
  parameter int WIDTH       = 16,
  parameter int DISCARD_W   = 5
) (
  input  logic                                  clk,
  input  logic                                  rst,

  // sorter input
  input  logic [CHIPS-1:0]                      received,
  input  logic [CHIPS-1:0]                      late,
  input  logic [CHIPS-1:0]                      out_of_range,

  // lane FIFO contents thrown away by a reset
  input  logic [CHIPS-1:0]                      lane_discard_valid,
  input  logic [CHIPS-1:0][DISCARD_W-1:0]       lane_discard_count,

  // engines, merger and accept point
  input  logic [CHIPS*CHIP_HITS_W-1:0]          overload_add,
  input  logic [CHIPS*CHIP_HITS_W-1:0]          accepted_add,
  input  logic [CHIPS*CHIP_HITS_W-1:0]          clustered_add,
  input  logic [CHIPS*CHIP_HITS_W-1:0]          buffer_full_add,
  input  logic [CHIPS*CHIP_HITS_W-1:0]          reset_add,

  // module events
  input  logic                                  record_accepted,
  input  logic                                  record_dropped,
  input  logic                                  marker_written,

  output logic [CHIPS*7+3-1:0][WIDTH-1:0]       add
);

  function automatic logic [WIDTH-1:0] hits(input logic [CHIPS*CHIP_HITS_W-1:0] vector, input int chip);
    return WIDTH'(vector[chip*CHIP_HITS_W +: CHIP_HITS_W]);
  endfunction

  // ---------------------------------------------------------------- hits in flight
  // open counts the hits of each chip between the sorter input and the accept
  // point. A reset of clk_core loses exactly these, so they are added to the
  // reset count in the first reset cycle.
  logic [CHIPS-1:0][WIDTH-1:0] open;
  logic [CHIPS-1:0][WIDTH-1:0] open_next;
  logic [CHIPS-1:0][WIDTH-1:0] discard;

  always_comb begin
    for (int c = 0; c < CHIPS; c++) begin
      open_next[c] = open[c] + WIDTH'(received[c]) - WIDTH'(late[c]) - WIDTH'(out_of_range[c])
                     - hits(overload_add, c) - hits(buffer_full_add, c) - hits(accepted_add, c);
      discard[c]   = lane_discard_valid[c] ? WIDTH'(lane_discard_count[c]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHIPS; c++)
      open[c] <= rst ? '0 : open_next[c];
  end

  // ---------------------------------------------------------------- adds
  always_comb begin
    for (int c = 0; c < CHIPS; c++) begin
      add[c * 7 + 0] = WIDTH'(received[c]) + discard[c];
      add[c * 7 + 1] = WIDTH'(late[c]);
      add[c * 7 + 2] = WIDTH'(out_of_range[c]);
      add[c * 7 + 3] = hits(overload_add, c);
      add[c * 7 + 4] = hits(clustered_add, c);
      add[c * 7 + 5] = hits(buffer_full_add, c);
      add[c * 7 + 6] = hits(reset_add, c) + discard[c] + (rst ? open_next[c] : '0);
    end
    add[CHIPS * 7 + 0] = WIDTH'(record_accepted);
    add[CHIPS * 7 + 1] = WIDTH'(record_dropped);
    add[CHIPS * 7 + 2] = WIDTH'(marker_written);
  end

endmodule
