// ============================================================================
// link_reset_tb.sv  --  four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module link_reset_tb;
  import ccu_pkg::*;

  logic clk_word = 1'b0;
  logic clk_core = 1'b0;
  logic rst_word = 1'b1;
  logic rst_core = 1'b1;

  always #4.166 clk_word = ~clk_word;
  always #6.25  clk_core = ~clk_core;

  logic [1:0][3:0] lane_bits = '0;
  logic [1:0]      delay_load_n, delay_move, delay_direction;
  logic            prbs_request, chip_up, train_attempt;
  logic [1:0]      lane_aligned, lane_training, link_error, link_lost, overflow;
  logic [1:0][6:0] lane_tap, window_first, window_last;
  logic [1:0]      answer_valid, answer_confirmed, answer_dropped;
  logic [1:0][1:0] answer_bit;
  logic [11:0]     answer_wait;
  logic [3:0]      loop_bits = '0;
  logic            loop_load_n, loop_move, measure, delay_valid;
  logic [11:0]     since_edge;
  logic [1:0]      edge_bit;
  logic [6:0]      edge_tap;
  logic [15:0]     delay_fine;
  logic [11:0]     delay_wait;
  link_word_t      core_word;
  logic            core_lane, core_valid, core_discard_valid;
  logic [4:0]      core_discard_count;
  int              unknown = 0;

  link_receiver dut (
    .clk_word           (clk_word),
    .rst_word           (rst_word),
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .lane_bits          (lane_bits),
    .delay_load_n       (delay_load_n),
    .delay_move         (delay_move),
    .delay_direction    (delay_direction),
    .delay_cflag        (2'b00),
    .prbs_request       (prbs_request),
    .mode_done          (1'b0),
    .train_dwell        (16'd384),
    .loss_errors        (8'd8),
    .loss_silence       (16'd240),
    .chip_up            (chip_up),
    .lane_aligned       (lane_aligned),
    .lane_training      (lane_training),
    .lane_tap           (lane_tap),
    .window_first       (window_first),
    .window_last        (window_last),
    .train_attempt      (train_attempt),
    .link_error         (link_error),
    .link_lost          (link_lost),
    .overflow           (overflow),
    .answer_valid       (answer_valid),
    .answer_bit         (answer_bit),
    .answer_confirmed   (answer_confirmed),
    .answer_dropped     (answer_dropped),
    .answer_wait        (answer_wait),
    .phase_valid        (1'b0),
    .phase_bins         ('0),
    .phase_third        ('0),
    .reference_bit      ('0),
    .reference_tap      ('0),
    .delay_valid        (1'b0),
    .delay_fine         ('0),
    .core_word          (core_word),
    .core_lane          (core_lane),
    .core_valid         (core_valid),
    .core_rebuild       (),
    .core_ready         (1'b1),
    .core_discard_valid (core_discard_valid),
    .core_discard_count (core_discard_count)
  );

  loop_search search (
    .clk          (clk_word),
    .rst          (rst_word),
    .loop_bits    (loop_bits),
    .delay_load_n (loop_load_n),
    .delay_move   (loop_move),
    .since_edge   (since_edge),
    .edge_bit     (edge_bit),
    .edge_tap     (edge_tap),
    .measure      (measure)
  );

  round_trip #(.CHIPS(1)) timing (
    .clk              (clk_word),
    .rst              (rst_word),
    .since_edge       (since_edge),
    .edge_bit         (edge_bit),
    .edge_tap         (edge_tap),
    .measure          (measure),
    .answer_valid     (answer_valid),
    .answer_bit       (answer_bit),
    .answer_tap       (lane_tap),
    .answer_confirmed (answer_confirmed),
    .answer_dropped   (answer_dropped),
    .answer_wait      (answer_wait),
    .delay_valid      (delay_valid),
    .delay_fine       (delay_fine),
    .delay_wait       (delay_wait)
  );

  // A reduction XOR of the outputs is x as soon as one bit is x or z.

  // the lanes toggle, so an attempt starts and PRBS-7 is requested
  always @(posedge clk_word)
    lane_bits <= {2{4'b0101}};

  // a loopback pulse every 400 cycles, so the search moves its taps
  int loop_count = 0;

  always @(posedge clk_word) begin
    loop_count <= loop_count == 399 ? 0 : loop_count + 1;
    loop_bits  <= loop_count < 3 ? 4'b1110 : 4'b0000;
  end

  always @(negedge clk_word)
    if (!rst_word && ^{delay_load_n, delay_move, delay_direction, prbs_request, chip_up,
                       lane_aligned, lane_training, train_attempt, link_error, link_lost,
                       overflow, answer_valid, answer_confirmed, answer_dropped, lane_tap,
                       loop_load_n, loop_move, measure, since_edge, edge_bit, edge_tap,
                       delay_valid} === 1'bx) begin
      unknown++;
      if (unknown < 5) $display("unknown word-clock control output at %0t", $time);
    end

  always @(negedge clk_core)
    if (!rst_core && ^{core_valid, core_discard_valid} === 1'bx) begin
      unknown++;
      if (unknown < 5) $display("unknown core control output at %0t", $time);
    end

  initial begin
    repeat (8) @(posedge clk_core);
    rst_word = 1'b0;
    rst_core = 1'b0;
    if ($test$plusargs("force_unknown")) begin
      repeat (100) @(posedge clk_word);
      force dut.g_lane[1].lane.link_error = 1'bx;
    end
    repeat (5000) @(posedge clk_word);
    if (!prbs_request) unknown++;
    if (unknown == 0) $display("PASS link-reset-xcheck");
    else              $display("FAIL link-reset-xcheck: %0d unknown or missing outputs", unknown);
    $finish;
  end

endmodule
