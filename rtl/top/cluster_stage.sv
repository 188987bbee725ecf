// ============================================================================
// cluster_stage.sv  --  eight cluster engines and the seam merger
// ============================================================================
module cluster_stage
  import ccu_pkg::*;
  import engine_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic [WINDOW_W-1:0]          join_window,
  input  logic                         shutter_open,
  input  logic [CHIPS-1:0]             chip_down,
  input  logic [CHIPS-1:0]             chip_lost,
  input  logic [CHIPS-1:0][TIME_W-1:0] lost_from,

  input  sort_t [CHIPS-1:0]            sort_data,
  input  logic [CHIPS-1:0]             sort_valid,
  output logic [CHIPS-1:0]             sort_ready,

  output cluster_t [CHIPS:0]           cluster_data,
  output logic [CHIPS:0]               cluster_valid,
  input  logic [CHIPS:0]               cluster_ready,

  output logic [CHIPS*CHIP_HITS_W-1:0] count_overload_add,
  output logic                         protocol_error,
  output logic                         idle
);

  // ==========================================================================
  // Engines
  // ==========================================================================
  logic [CHIPS-1:0][MERGE_WORD_W-1:0] merge_word;
  logic [CHIPS-1:0]                   merge_valid;
  logic [CHIPS-1:0]                   merge_ready;
  logic [CHIPS-1:0]                   overload_valid;
  logic [CHIPS-1:0][DROP_W-1:0]       overload_hits;
  logic [CHIPS-1:0]                   engine_idle;
  cluster_t [CHIPS-1:0]               engine_data;

  for (genvar chip = 0; chip < CHIPS; chip++) begin : g_engine
    (* keep *) logic engine_reset;

    always_ff @(posedge clk) engine_reset <= rst;

    cluster_engine #(.CHIP(chip)) u_engine (
      .clk            (clk),
      .rst            (engine_reset),
      .join_window    (join_window),
      .chip_down      (chip_down[chip]),
      .sort_data      (sort_data[chip]),
      .sort_valid     (sort_valid[chip]),
      .sort_ready     (sort_ready[chip]),
      .div_data       (engine_data[chip]),
      .div_valid      (cluster_valid[chip]),
      .div_ready      (cluster_ready[chip]),
      .merge_word     (merge_word[chip]),
      .merge_valid    (merge_valid[chip]),
      .merge_ready    (merge_ready[chip]),
      .overload_valid (overload_valid[chip]),
      .overload_hits  (overload_hits[chip]),
      .idle           (engine_idle[chip])
    );
  end

  // ==========================================================================
  // Chip link degraded flag
  // ==========================================================================
  // A cluster is flagged when it touches a lost chip and its last hit is at
  // or after the chip's lost_from from time_core. A cluster that lost_from
  // reaches gets here only after its chip's sorter has released its closing
  // tick, by which time the loss or the unproven start is known. The merger
  // applies the same mask to the chips that a union holds or faces.
  logic [CHIPS-1:0] engine_lost;
  logic [CHIPS-1:0] merger_lost;
  cluster_t         merger_data;

  function automatic cluster_t with_lost(input cluster_t cluster, input logic lost);
    with_lost = cluster;
    with_lost.flags[FLAG_DEGRADED] = cluster.flags[FLAG_DEGRADED] | lost;
  endfunction

  for (genvar chip = 0; chip < CHIPS; chip++) begin : g_lost
    logic [TIME_W-1:0] engine_margin;
    logic [TIME_W-1:0] merger_margin;

    assign engine_margin      = engine_data[chip].t_last - lost_from[chip];
    assign merger_margin      = merger_data.t_last - lost_from[chip];
    assign engine_lost[chip]  = chip_lost[chip] && !engine_margin[TIME_W-1];
    assign merger_lost[chip]  = chip_lost[chip] && !merger_margin[TIME_W-1];
    assign cluster_data[chip] = with_lost(engine_data[chip], engine_lost[chip]);
  end

  assign cluster_data[CHIPS] = merger_data;

  // ==========================================================================
  // Seam merger
  // ==========================================================================
  logic                         shutter_was_open;
  logic                         frame_start;
  logic [CHIPS*CHIP_HITS_W-1:0] merger_overload_add;
  logic                         merger_idle;

  always_ff @(posedge clk) shutter_was_open <= rst ? 1'b0 : shutter_open;

  assign frame_start = shutter_open && !shutter_was_open;

  seam_merger u_merge (
    .clk            (clk),
    .rst            (rst),
    .join_window    (join_window),
    .frame_start    (frame_start),
    .lost           (merger_lost),
    .engine_word    (merge_word),
    .engine_valid   (merge_valid),
    .engine_ready   (merge_ready),
    .out_data       (merger_data),
    .out_valid      (cluster_valid[CHIPS]),
    .out_ready      (cluster_ready[CHIPS]),
    .overload_add   (merger_overload_add),
    .protocol_error (protocol_error),
    .idle           (merger_idle)
  );

  // ==========================================================================
  // Overload counts and idle
  // ==========================================================================
  always_ff @(posedge clk) begin
    for (int chip = 0; chip < CHIPS; chip++) begin
      count_overload_add[chip*CHIP_HITS_W +: CHIP_HITS_W] <= rst ? '0 :
          merger_overload_add[chip*CHIP_HITS_W +: CHIP_HITS_W]
          + (overload_valid[chip] ? CHIP_HITS_W'(overload_hits[chip]) : '0);
    end
    idle <= !rst && (&engine_idle) && merger_idle;
  end

endmodule
