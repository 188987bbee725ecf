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
      .div_data       (cluster_data[chip]),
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
    .engine_word    (merge_word),
    .engine_valid   (merge_valid),
    .engine_ready   (merge_ready),
    .out_data       (cluster_data[CHIPS]),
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
