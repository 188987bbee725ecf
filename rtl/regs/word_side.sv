// ============================================================================
// word_side.sv  --  crossings between one word-clock side and clk_sys
// ============================================================================
module word_side
  import ccu_pkg::*;
#(
  parameter int SIDE_CHIPS = 4,
  parameter int WIDTH      = 10
) (
  // ---------------------------------------------------------------- clk_word
  input  logic                                   clk_word,
  input  logic                                   word_rst,

  input  logic [SIDE_CHIPS-1:0]                  prbs_request,
  output logic [SIDE_CHIPS-1:0]                  mode_done,
  input  logic [SIDE_CHIPS-1:0][1:0]             link_error,
  input  logic [SIDE_CHIPS-1:0][1:0]             link_lost,
  input  logic [SIDE_CHIPS-1:0]                  train_attempt,

  input  logic [SIDE_CHIPS-1:0]                  chip_up,
  input  logic [2*SIDE_CHIPS-1:0]                lane_aligned,
  input  logic [2*SIDE_CHIPS-1:0]                lane_training,
  input  logic [2*SIDE_CHIPS-1:0][6:0]           lane_tap,
  input  logic [2*SIDE_CHIPS-1:0][6:0]           window_first,
  input  logic [2*SIDE_CHIPS-1:0][6:0]           window_last,
  input  logic [SIDE_CHIPS-1:0]                  delay_valid,
  input  logic [SIDE_CHIPS-1:0][15:0]            delay_fine,
  input  logic [SIDE_CHIPS-1:0][11:0]            delay_wait,

  output logic [15:0]                            word_train_dwell,
  output logic [7:0]                             word_loss_errors,
  output logic [15:0]                            word_loss_silence,
  output logic                                   word_calibration_toggle,

  // ---------------------------------------------------------------- clk_core
  input  logic                                   clk_core,
  output logic [SIDE_CHIPS*3-1:0][WIDTH-1:0]     core_totals,

  // ---------------------------------------------------------------- clk_sys
  input  logic                                   clk_sys,
  input  logic                                   sys_rst,

  output logic [SIDE_CHIPS-1:0]                  sys_prbs_request,
  input  logic [SIDE_CHIPS-1:0]                  sys_mode_done,


  output logic [SIDE_CHIPS-1:0]                  sys_chip_up,
  output logic [2*SIDE_CHIPS-1:0]                sys_lane_aligned,
  output logic [2*SIDE_CHIPS-1:0]                sys_lane_training,
  output logic [2*SIDE_CHIPS-1:0][6:0]           sys_lane_tap,
  output logic [2*SIDE_CHIPS-1:0][6:0]           sys_window_first,
  output logic [2*SIDE_CHIPS-1:0][6:0]           sys_window_last,
  output logic [SIDE_CHIPS-1:0]                  sys_delay_valid,
  output logic [SIDE_CHIPS-1:0][15:0]            sys_delay_fine,
  output logic [SIDE_CHIPS-1:0][11:0]            sys_delay_wait,

  input  logic [15:0]                            train_dwell,
  input  logic [7:0]                             loss_errors,
  input  logic [15:0]                            loss_silence,
  input  logic                                   calibration_toggle
);

  // ---------------------------------------------------------------- MODE handshake
  sync_bits #(.WIDTH(SIDE_CHIPS)) request_sync (
    .clk (clk_sys),
    .rst (sys_rst),
    .in  (prbs_request),
    .out (sys_prbs_request)
  );

  sync_bits #(.WIDTH(SIDE_CHIPS)) done_sync (
    .clk (clk_word),
    .rst (1'b0),
    .in  (sys_mode_done),
    .out (mode_done)
  );

  // ---------------------------------------------------------------- event totals
  logic [SIDE_CHIPS*3-1:0][WIDTH-1:0] add;
  logic [2*SIDE_CHIPS-1:0]            error_lanes;
  logic [2*SIDE_CHIPS-1:0]            lost_lanes;

  assign error_lanes = link_error;
  assign lost_lanes  = link_lost;

  always_comb begin
    for (int c = 0; c < SIDE_CHIPS; c++) begin
      add[c * 3 + 0] = WIDTH'(error_lanes[2 * c]) + WIDTH'(error_lanes[2 * c + 1]);
      add[c * 3 + 1] = WIDTH'(lost_lanes[2 * c]) + WIDTH'(lost_lanes[2 * c + 1]);
      add[c * 3 + 2] = WIDTH'(train_attempt[c]);
    end
  end

  counter_totals #(.SOURCES(SIDE_CHIPS * 3), .WIDTH(WIDTH)) event_totals (
    .src_clk (clk_word),
    .add     (add),
    .dst_clk (clk_core),
    .totals  (core_totals)
  );

  // ---------------------------------------------------------------- status
  // Each field crosses in its own copy, which keeps the load enable of every
  // held word small enough to route within a word-clock cycle. A chip's
  // delay fields share one copy, so MEASURED_DELAY is never torn.
  localparam int HALF = SIDE_CHIPS / 2;

  snapshot_xfer #(.WIDTH(SIDE_CHIPS + 4 * SIDE_CHIPS)) flag_status (
    .src_clk  (clk_word),
    .src_rst  (word_rst),
    .src_data ({chip_up, lane_aligned, lane_training}),
    .dst_clk  (clk_sys),
    .dst_rst  (sys_rst),
    .dst_data ({sys_chip_up, sys_lane_aligned, sys_lane_training})
  );

  snapshot_xfer #(.WIDTH(14 * SIDE_CHIPS)) tap_status (
    .src_clk  (clk_word),
    .src_rst  (word_rst),
    .src_data (lane_tap),
    .dst_clk  (clk_sys),
    .dst_rst  (sys_rst),
    .dst_data (sys_lane_tap)
  );

  snapshot_xfer #(.WIDTH(14 * SIDE_CHIPS)) first_status (
    .src_clk  (clk_word),
    .src_rst  (word_rst),
    .src_data (window_first),
    .dst_clk  (clk_sys),
    .dst_rst  (sys_rst),
    .dst_data (sys_window_first)
  );

  snapshot_xfer #(.WIDTH(14 * SIDE_CHIPS)) last_status (
    .src_clk  (clk_word),
    .src_rst  (word_rst),
    .src_data (window_last),
    .dst_clk  (clk_sys),
    .dst_rst  (sys_rst),
    .dst_data (sys_window_last)
  );

  for (genvar half = 0; half < 2; half++) begin : g_delay
    snapshot_xfer #(.WIDTH(HALF * 29)) delay_status (
      .src_clk  (clk_word),
      .src_rst  (word_rst),
      .src_data ({delay_valid[half*HALF +: HALF], delay_fine[half*HALF +: HALF],
                  delay_wait[half*HALF +: HALF]}),
      .dst_clk  (clk_sys),
      .dst_rst  (sys_rst),
      .dst_data ({sys_delay_valid[half*HALF +: HALF], sys_delay_fine[half*HALF +: HALF],
                  sys_delay_wait[half*HALF +: HALF]})
    );
  end

  // ---------------------------------------------------------------- settings
  localparam logic [40:0] SETTINGS_RESET = {16'd384, 8'd8, 16'd240, 1'b0};

  snapshot_xfer #(.WIDTH(41), .RESET(SETTINGS_RESET)) settings (
    .src_clk  (clk_sys),
    .src_rst  (sys_rst),
    .src_data ({train_dwell, loss_errors, loss_silence, calibration_toggle}),
    .dst_clk  (clk_word),
    .dst_rst  (word_rst),
    .dst_data ({word_train_dwell, word_loss_errors, word_loss_silence, word_calibration_toggle})
  );

endmodule
