// ============================================================================
// link_receiver.sv  --  both lanes of one chip into clk_core
// ============================================================================
module link_receiver
  import ccu_pkg::*;
#(
  parameter int HOLD_WORDS      = 2,
  parameter int FIFO_DEPTH_LOG2 = 4
) (
  input  logic                     clk_word,
  input  logic                     rst_word,
  input  logic                     clk_core,
  input  logic                     rst_core,

  // I/O ring, lane 2n and 2n+1 of chip n
  input  logic [1:0][3:0]          lane_bits,
  output logic [1:0]               delay_load_n,
  output logic [1:0]               delay_move,
  output logic [1:0]               delay_direction,
  input  logic [1:0]               delay_cflag,

  // chip control
  output logic                     prbs_request,
  input  logic                     mode_done,

  // settings, held steady while the lanes train
  input  logic [15:0]              train_dwell,
  input  logic [7:0]               loss_errors,
  input  logic [15:0]              loss_silence,

  // status
  output logic                     chip_up,
  output logic [1:0]               lane_aligned,
  output logic [1:0]               lane_training,
  output logic [1:0][6:0]          lane_tap,
  output logic [1:0][6:0]          window_first,
  output logic [1:0][6:0]          window_last,
  output logic                     train_attempt,

  // counter pulses
  output logic [1:0]               link_error,
  output logic [1:0]               link_lost,
  output logic [1:0]               overflow,

  // calibration answers, timed by the side's round trip
  output logic [1:0]               answer_valid,
  output logic [1:0][1:0]          answer_bit,
  output logic [1:0]               answer_confirmed,
  output logic [1:0]               answer_dropped,
  output logic [11:0]              answer_wait,

  // words in clk_core
  output link_word_t               core_word,
  output logic                     core_lane,
  output logic                     core_valid,
  input  logic                     core_ready,
  output logic                     core_discard_valid,
  output logic [FIFO_DEPTH_LOG2:0] core_discard_count
);

  // ---------------------------------------------------------------- activity windows
  logic [5:0] cycle_count;
  logic       activity_tick;

  // Short counts are stepped in gates. nextpnr adds two feed cells to every
  // carry chain, which costs more than a chain this short saves.
  function automatic logic [5:0] next_cycle(input logic [5:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 6; i++) begin
      next_cycle[i] = value[i] ^ carry;
      carry        = carry & value[i];
    end
  endfunction

  always_ff @(posedge clk_word) begin
    cycle_count   <= rst_word ? '0 : next_cycle(cycle_count);
    activity_tick <= !rst_word && cycle_count == 6'd62;
  end

  // ---------------------------------------------------------------- training
  logic            tap_reload;
  logic [1:0][6:0] tap_target;
  logic            tap_down;
  logic [1:0]      tap_settled, tap_at_end;
  logic            check_clear;
  logic [1:0]      check_pass, lane_active;
  logic            words_enable, loss_enable;
  logic [1:0]      aligned, lost;
  logic            training;

  link_training training_control (
    .clk          (clk_word),
    .rst          (rst_word),
    .train_dwell  (train_dwell[8:0]),
    .prbs_request (prbs_request),
    .mode_done    (mode_done),
    .lane_active  (lane_active),
    .tap_reload   (tap_reload),
    .tap_target   (tap_target),
    .tap_down     (tap_down),
    .tap_settled  (tap_settled),
    .tap_at_end   (tap_at_end),
    .check_clear  (check_clear),
    .check_pass   (check_pass),
    .words_enable (words_enable),
    .loss_enable  (loss_enable),
    .lane_aligned (aligned),
    .lane_lost    (lost),
    .chip_up      (chip_up),
    .training     (training),
    .window_first (window_first),
    .window_last  (window_last),
    .attempt      (train_attempt)
  );

  assign lane_aligned  = aligned & {2{words_enable}};
  assign lane_training = {2{training}};

  // ---------------------------------------------------------------- lanes
  link_word_t       word [2];
  logic [1:0]       word_valid, word_ready;
  logic [1:0][9:0]  symbol;
  logic [1:0][15:0] entry;

  decode_rom decode_table (
    .clk      (clk_word),
    .symbol_a (symbol[0]),
    .symbol_b (symbol[1]),
    .entry_a  (entry[0]),
    .entry_b  (entry[1])
  );

  for (genvar l = 0; l < 2; l++) begin : g_lane
    lane_receiver #(.HOLD_WORDS(HOLD_WORDS)) lane (
      .clk              (clk_word),
      .rst              (rst_word),
      .lane_bits        (lane_bits[l]),
      .delay_load_n     (delay_load_n[l]),
      .delay_move       (delay_move[l]),
      .delay_direction  (delay_direction[l]),
      .delay_cflag      (delay_cflag[l]),
      .tap_reload       (tap_reload),
      .tap_target       (tap_target[l]),
      .tap_down         (tap_down),
      .tap              (lane_tap[l]),
      .tap_settled      (tap_settled[l]),
      .tap_at_end       (tap_at_end[l]),
      .check_clear      (check_clear),
      .check_pass       (check_pass[l]),
      .active           (lane_active[l]),
      .activity_clear   (|lost),
      .words_enable     (words_enable),
      .loss_enable      (loss_enable),
      .aligned          (aligned[l]),
      .lost             (lost[l]),
      .loss_errors      (loss_errors),
      .loss_silence     (loss_silence),
      .activity_tick    (activity_tick),
      .symbol           (symbol[l]),
      .entry            (entry[l]),
      .word             (word[l]),
      .word_valid       (word_valid[l]),
      .word_ready       (word_ready[l]),
      .answer_valid     (answer_valid[l]),
      .answer_bit       (answer_bit[l]),
      .answer_confirmed (answer_confirmed[l]),
      .answer_dropped   (answer_dropped[l]),
      .link_error       (link_error[l]),
      .link_lost        (link_lost[l]),
      .overflow         (overflow[l])
    );
  end

  // ---------------------------------------------------------------- crossing
  // Lane 0 goes first. A staging register sits before the FIFO so that the
  // FIFO's ready never reaches the hold chains. Each lane offers at most one
  // word in 15 cycles, so one word every other cycle is ample.
  //
  // Only hits, markers and calibration answers leave the lanes, and their
  // type codes (9, 6 and C) differ in the upper two bits. Those two bits
  // cross alone, which keeps the FIFO at 47 bits and twelve DPR16X4.
  localparam int CODE_W = $bits(link_word_t) - 2;

  logic              write_ready;
  logic              pick;
  logic              staged;
  logic              staged_lane;
  logic [CODE_W-1:0] staged_word;
  logic [CODE_W-1:0] core_code_word;

  function automatic logic [CODE_W-1:0] compact(input link_word_t full);
    return {full.kind[3:2], full.payload};
  endfunction

  assign pick          = !word_valid[0];
  assign word_ready[0] = !staged;
  assign word_ready[1] = !staged && pick;

  always_ff @(posedge clk_word) begin
    if (rst_word) begin
      staged <= 1'b0;
    end else if (!staged && |word_valid) begin
      staged      <= 1'b1;
      staged_lane <= pick;
      staged_word <= pick ? compact(word[1]) : compact(word[0]);
    end else if (write_ready) begin
      staged <= 1'b0;
    end
  end

  cdc_fifo #(
    .WIDTH      (CODE_W + 1),
    .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) crossing (
    .write_clk     (clk_word),
    .write_rst     (rst_word),
    .write_data    ({staged_lane, staged_word}),
    .write_valid   (staged),
    .write_ready   (write_ready),
    .read_clk      (clk_core),
    .read_rst      (rst_core),
    .read_data     ({core_lane, core_code_word}),
    .read_valid    (core_valid),
    .read_ready    (core_ready),
    .discard_valid (core_discard_valid),
    .discard_count (core_discard_count)
  );

  // upper bits 10, 01, 11 restore 9, 6, C
  assign core_word.kind    = {core_code_word[CODE_W-1 -: 2], core_code_word[CODE_W-1:CODE_W-2] == 2'b01,
                              core_code_word[CODE_W-1:CODE_W-2] == 2'b10};
  assign core_word.payload = core_code_word[CODE_W-3:0];

  // A confirmed answer sits in the staging register in the cycle that
  // answer_confirmed is high, so its wait is read there.
  assign answer_wait = staged_word[43:32];

endmodule
