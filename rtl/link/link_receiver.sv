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

  // frame phase of the side and the chip's delay, for the offset rebuild
  input  logic                     phase_valid,
  input  logic [17:0]              phase_bins,
  input  logic [1:0]               phase_third,
  input  logic [1:0]               reference_bit,
  input  logic [6:0]               reference_tap,
  input  logic                     delay_valid,
  input  logic [15:0]              delay_fine,

  // words in clk_core
  output link_word_t               core_word,
  output logic                     core_lane,
  output logic                     core_valid,
  output logic                     core_rebuild,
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
  logic [1:0]       marker_valid;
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
      .marker_valid     (marker_valid[l]),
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
  // cross alone, which keeps the FIFO at 48 bits with the rebuild flag, in
  // twelve DPR16X4.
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

  // ---------------------------------------------------------------- first marker after a retrain
  // A marker is timed like a calibration answer, its first bit 75 bits
  // before n = 4 cycles + bit, with 3 bins + third = 16 cycles. In fine bins
  // since the opening edge,
  //   A = bins + floor((third + 4 bit - 4 j - 302 + k) / 3)
  //   k = floor((98 (r - t) + 49) / 2048)
  // with no rounding term, because the half bin that rounding adds cancels
  // the half bin that the truncated marker time lacks. The quotient is taken
  // of the sum plus 3 x 128, which keeps it positive and below 128, so that
  // less 128 it is {1, quotient} with no adder.
  //
  // A lane keeps the arrival of its last marker. The marker that leaves the
  // hold next takes it only when no other marker of the lane completed in
  // between, because a marker that the hold discards leaves its arrival.
  logic [1:0][17:0] stamp_bins;
  logic [1:0][6:0]  stamp_sum;
  logic [1:0][6:0]  stamp_quotient;
  logic [1:0][17:0] arrival;
  logic [1:0][1:0]  arrival_age;
  logic [1:0][1:0]  markers_seen;
  logic [1:0][6:0]  lane_constant;
  logic             up_last;
  logic             armed;

  // floor(v / 3) by long division in gates, one remainder step a bit, so
  // that it maps to LUTs rather than to compare chains
  function automatic logic [6:0] third_of(input logic [6:0] value);
    logic [1:0] remainder;
    remainder = 2'd0;
    for (int i = 6; i >= 0; i--) begin
      third_of[i] = remainder[1] || (remainder[0] && value[i]);
      remainder   = {(!remainder[1] && remainder[0] && !value[i]) || (remainder[1] && value[i]),
                     (!remainder[1] && !remainder[0] && value[i]) || (remainder[1] && !value[i])};
    end
  endfunction

  // The taps only change while the chip trains, so the lane constant
  // 82 - 4 j + k is formed for the two lanes in turn. 98 (r - t) + 49 = 49 e
  // with e = 2 (r - t) + 1, and 49 e = 17 e + 32 e, one registered adder
  // each, keeps the multiply out of the DSP blocks.
  logic [1:0]        constant_lane;
  logic [8:0]        tap_odd;
  logic [8:0]        tap_odd_last;
  logic [14:0]       tap_partial;
  logic [14:0]       tap_scaled;
  logic              unused_bits;

  initial constant_lane = 2'b00;

  assign unused_bits = ^tap_scaled[10:0];

  always_ff @(posedge clk_word) begin
    constant_lane <= {constant_lane[0], !constant_lane[0]};
    tap_odd       <= {{1'b0, reference_tap} - {1'b0, lane_tap[constant_lane[0]]}, 1'b1};
    tap_odd_last  <= tap_odd;
    tap_partial   <= {{6{tap_odd[8]}}, tap_odd} + {{2{tap_odd[8]}}, tap_odd, 4'b0000};
    tap_scaled    <= tap_partial + {tap_odd_last[8], tap_odd_last, 5'b00000};
    lane_constant[constant_lane[1]] <= 7'd82 - {3'b000, reference_bit, 2'b00}
                                     + {{3{tap_scaled[14]}}, tap_scaled[14:11]};
  end

  // Three steps: the stamp with its sum, the quotient, the arrival. A marker
  // leaves the hold three cycles after marker_valid at the earliest, when
  // its arrival is ready, and arrival_age guards this for a shorter hold.
  for (genvar l = 0; l < 2; l++) begin : g_marker
    always_ff @(posedge clk_word) begin
      if (marker_valid[l]) begin
        stamp_bins[l] <= phase_bins;
        stamp_sum[l]  <= {3'b000, answer_bit[l], phase_third} + lane_constant[l];
      end
      stamp_quotient[l] <= third_of(stamp_sum[l]);
      arrival[l]        <= stamp_bins[l] + {11'h7FF, stamp_quotient[l]};

      if (rst_word || marker_valid[l])
        arrival_age[l] <= '0;
      else if (arrival_age[l] != 2'd3)
        arrival_age[l] <= arrival_age[l] + 2'd1;
    end
  end

  // The retrain ends when the chip comes up, and its next timed marker
  // carries A - MEASURED_DELAY in its reserved bits.
  logic              staged_rebuild;
  logic [CODE_W-1:0] picked_word;
  logic              take_marker;
  logic              rebuild_next;
  logic              picked_ready;
  logic [1:0]        taken_lane;
  logic [17:0]       marker_time;

  assign taken_lane   = pick ? 2'b10 : 2'b01;
  assign picked_word  = pick ? compact(word[1]) : compact(word[0]);
  assign take_marker  = !staged && |word_valid && picked_word[CODE_W-1 -: 2] == WORD_MARKER[3:2];
  assign picked_ready = arrival_age[pick] >= 2'd2;
  assign rebuild_next = armed && phase_valid && delay_valid && markers_seen[pick] == 2'd1 && picked_ready;
  assign marker_time  = arrival[pick] - {2'b00, delay_fine};

  always_ff @(posedge clk_word) begin
    up_last <= chip_up;

    if (rst_word)
      armed <= 1'b0;
    else if (chip_up && !up_last)
      armed <= 1'b1;
    else if (take_marker && rebuild_next)
      armed <= 1'b0;

    for (int l = 0; l < 2; l++) begin
      logic [1:0] seen;
      seen = (take_marker && taken_lane[l]) ? 2'd0 : markers_seen[l];
      if (rst_word || !chip_up)
        markers_seen[l] <= '0;
      else
        markers_seen[l] <= (seen == 2'd2) ? 2'd2 : seen + 2'(marker_valid[l]);
    end
  end

  always_ff @(posedge clk_word) begin
    if (rst_word) begin
      staged <= 1'b0;
    end else if (!staged && |word_valid) begin
      staged         <= 1'b1;
      staged_lane    <= pick;
      staged_word    <= picked_word;
      staged_rebuild <= take_marker && rebuild_next;
      if (take_marker && rebuild_next) begin
        staged_word[43:28] <= marker_time[17:2];
        staged_word[9:8]   <= marker_time[1:0];
      end
    end else if (write_ready) begin
      staged <= 1'b0;
    end
  end

  cdc_fifo #(
    .WIDTH      (CODE_W + 2),
    .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) crossing (
    .write_clk     (clk_word),
    .write_rst     (rst_word),
    .write_data    ({staged_rebuild, staged_lane, staged_word}),
    .write_valid   (staged),
    .write_ready   (write_ready),
    .read_clk      (clk_core),
    .read_rst      (rst_core),
    .read_data     ({core_rebuild, core_lane, core_code_word}),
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
