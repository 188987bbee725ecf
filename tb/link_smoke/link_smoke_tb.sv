// ============================================================================
// link_smoke_tb.sv  --  one chip link from serial source to clk_core
// ============================================================================
`timescale 1ps/1ps

module link_smoke_tb;
  import ccu_pkg::*;

  // ==========================================================================
  // Line and clock figures
  // ==========================================================================
  localparam int  BIT_PS      = 2083;
  localparam int  WORD_PS     = 4 * BIT_PS;
  localparam int  CORE_PS     = 12500;
  localparam int  TAP_PS      = 25;
  localparam int  JITTER_PS   = 350;
  localparam int  FINE_PS10   = 15625;
  localparam int  DOWN_PS     = 7300;
  localparam int  COMMA_EVERY = 40;

  int line_ps [2] = '{3100, 4450};
  int loop_ps = 1200;
  int reference_skew = 0;

  logic clk_word = 1'b0;
  logic clk_core = 1'b0;
  logic rst_word = 1'b1;
  logic rst_core = 1'b1;

  always #(WORD_PS / 2) clk_word = ~clk_word;
  always #(CORE_PS / 2) clk_core = ~clk_core;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [1:0][3:0] lane_bits = '0;
  logic [1:0]      delay_load_n, delay_move, delay_direction, delay_cflag;
  logic [3:0]      loop_bits = '0;
  logic            loop_load_n, loop_move;
  logic [11:0]     since_edge;
  logic [1:0]      edge_bit;
  logic [6:0]      edge_tap;
  logic            measure;
  logic [1:0]      answer_valid, answer_confirmed, answer_dropped;
  logic [1:0][1:0] answer_bit;
  logic [11:0]     answer_wait;
  logic            prbs_request, mode_done = 1'b0;
  logic            chip_up;
  logic [1:0]      lane_aligned, lane_training;
  logic [1:0][6:0] lane_tap, window_first, window_last;
  logic            train_attempt;
  logic [1:0]      link_error, link_lost, overflow;
  logic            delay_valid;
  logic [15:0]     delay_fine;
  logic [11:0]     delay_wait;
  link_word_t      core_word;
  logic            core_lane, core_valid, core_ready = 1'b1;
  logic            core_discard_valid;
  logic [4:0]      core_discard_count;

  link_receiver dut (
    .clk_word           (clk_word),
    .rst_word           (rst_word),
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .lane_bits          (lane_bits),
    .delay_load_n       (delay_load_n),
    .delay_move         (delay_move),
    .delay_direction    (delay_direction),
    .delay_cflag        (delay_cflag),
    .prbs_request       (prbs_request),
    .mode_done          (mode_done),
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
    .core_ready         (core_ready),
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

  int failures = 0;

  task automatic fail(input string reason);
    failures++;
    if (failures <= 10)
      $display("error: %s (at %0t ps)", reason, $time);
  endtask

  // ==========================================================================
  // 8b/10b encoder
  // ==========================================================================
  // Codes for negative disparity, first bit on the left.
  logic [5:0] code6 [32] = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001,
                             6'b011001, 6'b111000, 6'b111001, 6'b100101, 6'b010101, 6'b110100,
                             6'b001101, 6'b101100, 6'b011100, 6'b010111, 6'b011011, 6'b100011,
                             6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
                             6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110,
                             6'b011110, 6'b101011};
  logic [3:0] code4 [8]  = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};

  function automatic int ones(input logic [5:0] value);
    int count = 0;
    for (int i = 0; i < 6; i++) count += int'(value[i]);
    return count;
  endfunction

  function automatic logic [9:0] encode(input logic [7:0] data, input logic comma, inout logic rd);
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] low;
    logic [2:0] high;
    low  = data[4:0];
    high = data[7:5];
    if (comma) begin
      encode = rd ? 10'b1100000101 : 10'b0011111010;
      rd     = ~rd;
      return encode;
    end
    six = code6[low];
    if (rd && (ones(six) != 3 || low == 5'd7))
      six = ~six;
    if (ones(six) != 3)
      rd = ~rd;
    four = code4[high];
    if (high == 3'd7 && ((!rd && (low == 5'd17 || low == 5'd18 || low == 5'd20)) ||
                         (rd && (low == 5'd11 || low == 5'd13 || low == 5'd14))))
      four = 4'b0111;
    if (rd && (high == 3'd0 || high == 3'd3 || high == 3'd4 || high == 3'd7))
      four = ~four;
    if (ones({2'b00, four}) != 2)
      rd = ~rd;
    encode = {six, four};
  endfunction

  // ---------------------------------------------------------------- decoder sweep
  // Every data byte and the comma from both disparities through the table.
  logic [9:0]  sweep_symbol = '0;
  logic [15:0] sweep_entry, sweep_unused;
  logic        sweep_clk = 1'b0;

  decode_rom sweep (
    .clk      (sweep_clk),
    .symbol_a (sweep_symbol),
    .symbol_b (10'd0),
    .entry_a  (sweep_entry),
    .entry_b  (sweep_unused)
  );

  task automatic sweep_decoder();
    logic rd, rd_after, wrong, next;
    for (int start = 0; start < 2; start++)
      for (int value = 0; value < 257; value++) begin
        rd           = start[0];
        rd_after     = rd;
        sweep_symbol = encode(8'(value), value == 256, rd_after);
        repeat (2) begin
          #1 sweep_clk = 1'b1;
          #1 sweep_clk = 1'b0;
        end
        wrong = rd ? sweep_entry[12] : sweep_entry[11];
        next  = rd ? sweep_entry[14] : sweep_entry[13];
        if (sweep_entry[10] || wrong || next != rd_after ||
            (value < 256 && (sweep_entry[7:0] != 8'(value) || sweep_entry[8])) ||
            (value == 256 && !sweep_entry[8]))
          fail($sformatf("decoder sweep: value %0d disparity %0d", value, start));
      end
  endtask

  // ==========================================================================
  // Chip model
  // ==========================================================================
  bit          prbs_mode  = 1'b0;
  bit          powered    = 1'b1;
  bit          line_bits [2][$];
  int          line_base [2] = '{0, 0};
  logic [6:0]  prbs_state [2] = '{7'h7F, 7'h35};
  logic        chip_rd [2] = '{1'b0, 1'b0};
  link_word_t  sent [2][$];
  link_word_t  current [2];
  int          char_index [2] = '{6, 6};
  int          since_comma [2] = '{0, 0};
  longint      word_count [2] = '{0, 0};
  bit          inject_armed = 1'b0;
  bit          false_comma = 1'b0;
  bit          inject_pair = 1'b0;
  bit          inject_flip = 1'b0;
  int          injected_at = -1;
  bit          answer_pending = 1'b0;
  longint      pulse_arrival_ps;
  bit          answer_queued = 1'b0;

  function automatic link_word_t next_hit(input int lane);
    link_word_t hit;
    longint     n = word_count[lane]++;
    hit.kind    = WORD_HIT;
    hit.payload = {8'(n * 37 + lane), 8'(n >> 3), 14'(n * 101), 4'(n), 10'(n * 7 + 3)};
    return hit;
  endfunction

  // one character (or ten PRBS bits) appended to the line of a lane
  function automatic void emit_character(input int lane);
    logic [9:0] symbol;
    logic [7:0] data;
    if (!powered) begin
      for (int i = 0; i < 10; i++) line_bits[lane].push_back(1'b0);
      return;
    end
    if (prbs_mode) begin
      for (int i = 0; i < 10; i++) begin
        bit next = prbs_state[lane][6] ^ prbs_state[lane][5];
        prbs_state[lane] = {prbs_state[lane][5:0], next};
        line_bits[lane].push_back(next);
      end
      return;
    end

    if (char_index[lane] == 6) begin
      if (since_comma[lane] >= COMMA_EVERY) begin
        since_comma[lane] = 0;
        symbol = encode(8'hBC, 1'b1, chip_rd[lane]);
        for (int i = 9; i >= 0; i--) line_bits[lane].push_back(symbol[i]);
        return;
      end
      since_comma[lane]++;
      if (lane == 0 && answer_pending) begin
        longint first_bit_ps = longint'(line_base[lane] + line_bits[lane].size()) * BIT_PS;
        longint wait_bins    = (first_bit_ps - pulse_arrival_ps) * 10 / FINE_PS10;
        current[lane].kind    = WORD_CALIB;
        current[lane].payload = {12'(wait_bins), 4'h0, 14'h0123, 4'h5, 10'h0};
        answer_pending = 1'b0;
        answer_queued  = 1'b1;
      end else if (lane == 0 && inject_pair) begin
        current[lane] = {8'h65, 8'hB7, 32'(word_count[lane]++)};
        inject_pair   = 1'b0;
      end else begin
        current[lane] = next_hit(lane);
      end
      sent[lane].push_back(current[lane]);
      char_index[lane] = 0;
    end

    data = current[lane][47 - 8 * char_index[lane] -: 8];

    // last character of an armed word becomes D21.1 when the disparity is negative
    if (lane == 0 && inject_armed && char_index[lane] == 5 && !chip_rd[lane] && !answer_queued) begin
      data = 8'h35;
      current[lane][7:0] = data;
      sent[lane][$]      = current[lane];
      inject_armed = 1'b0;
      inject_pair  = 1'b1;
      inject_flip  = 1'b1;
      injected_at  = sent[lane].size() - 1;
    end
    answer_queued = answer_queued && char_index[lane] != 5 ? answer_queued : 1'b0;

    // a comma in place of a data character, as a bit error can make of D28.5
    if (lane == 1 && false_comma && char_index[lane] == 2) begin
      symbol      = encode(8'hBC, 1'b1, chip_rd[lane]);
      false_comma = 1'b0;
      for (int i = 9; i >= 0; i--) line_bits[lane].push_back(symbol[i]);
      char_index[lane]++;
      return;
    end

    symbol = encode(data, 1'b0, chip_rd[lane]);
    if (inject_flip && lane == 0) begin
      symbol[1]   = ~symbol[1];
      inject_flip = 1'b0;
    end
    for (int i = 9; i >= 0; i--) line_bits[lane].push_back(symbol[i]);
    char_index[lane]++;
  endfunction

  // bit n of a lane as sent by the chip, generating as needed
  function automatic bit line_bit(input int lane, input longint n);
    if (n < line_base[lane]) return 1'b0;
    while (n >= line_base[lane] + line_bits[lane].size()) emit_character(lane);
    return line_bits[lane][n - line_base[lane]];
  endfunction

  // ==========================================================================
  // Input delay and deserializer
  // ==========================================================================
  int tap [2] = '{0, 0};
  int loop_tap = 0;
  logic [1:0] move_last = '0;
  logic loop_move_last = 1'b0;

  assign delay_cflag[0] = tap[0] == 127 || tap[0] == 0;
  assign delay_cflag[1] = tap[1] == 127 || tap[1] == 0;

  always @(posedge clk_word) begin
    for (int l = 0; l < 2; l++) begin
      if (!delay_load_n[l])
        tap[l] <= 0;
      else if (delay_move[l] && !move_last[l])
        tap[l] <= delay_direction[l] ? (tap[l] > 0 ? tap[l] - 1 : 0) : (tap[l] < 127 ? tap[l] + 1 : 127);
    end
    move_last <= delay_move;

    if (!loop_load_n)
      loop_tap <= 0;
    else if (loop_move && !loop_move_last && loop_tap < 127)
      loop_tap <= loop_tap + 1;
    loop_move_last <= loop_move;
  end

  always @(posedge clk_word) begin : sampler
    longint     edge_ps, at, n, off;
    logic [3:0] sample;
    edge_ps = $time;
    for (int l = 0; l < 2; l++) begin
      for (int j = 0; j < 4; j++) begin
        at  = edge_ps + j * BIT_PS - line_ps[l] - tap[l] * TAP_PS;
        n   = at >= 0 ? at / BIT_PS : -1;
        off = at - n * BIT_PS;
        if (n >= 0 && (off < JITTER_PS || off > BIT_PS - JITTER_PS))
          sample[j] = 1'($urandom);
        else
          sample[j] = line_bit(l, n);
      end
      lane_bits[l] <= sample;
      while (line_base[l] + 64 < edge_ps / BIT_PS - 64 && line_bits[l].size() > 0) begin
        void'(line_bits[l].pop_front());
        line_base[l]++;
      end
    end
    for (int j = 0; j < 4; j++) begin
      at = edge_ps + j * BIT_PS - loop_ps - loop_tap * TAP_PS;
      loop_bits[j] <= shutter_at(at);
    end
  end

  // ==========================================================================
  // Shutter, calibration and chip control
  // ==========================================================================
  longint pulse_ps = -1;

  function automatic bit shutter_at(input longint at);
    return pulse_ps >= 0 && at >= pulse_ps && at < pulse_ps + 25000;
  endfunction

  // Eight pulses 2400 word cycles (20 us) apart, each answered by the chip.
  // The device sends them from clk_ref, which shares the PLL of the word
  // clock, so every pulse arrives at the same phase of the word clock.
  task automatic calibration();
    for (int p = 0; p < 8; p++) begin
      pulse_ps         = $time + 20000;
      pulse_arrival_ps = pulse_ps + DOWN_PS;
      #(DOWN_PS + 20000);
      answer_pending = 1'b1;
      #(2400 * WORD_PS - DOWN_PS - 20000);
    end
  endtask

  // The measured one-way delay must lie within one fine bin of
  // (shutter path + return path - loopback path) / 2.
  task automatic check_round_trip();
    real true_ps, error_ps;
    true_ps  = real'(DOWN_PS + line_ps[0] - loop_ps + reference_skew) / 2.0;
    error_ps = real'(delay_fine) * FINE_PS10 / 10.0 - true_ps;
    $display("round trip: loopback %0d ps, loop tap %0d, lane tap %0d, wait %0d, measured %0d fine bins, true %0.2f, error %0.0f ps",
             loop_ps, edge_tap, lane_tap[0], delay_wait, delay_fine, true_ps * 10.0 / FINE_PS10, error_ps);
    if (!delay_valid_seen)
      fail("round trip gave no result");
    else if (error_ps > FINE_PS10 / 10.0 || error_ps < -FINE_PS10 / 10.0)
      fail("round trip off by more than one fine bin");
    delay_valid_seen = 1'b0;
  endtask

  logic request_seen = 1'b0;

  always @(posedge clk_word) begin
    if (prbs_request != request_seen) begin
      request_seen <= prbs_request;
      fork
        begin : frame
          bit level;
          level = prbs_request;
          #1600000;
          if (powered) prbs_mode = level;
          mode_done = ~mode_done;
        end
      join_none
    end
  end

  task automatic power_cycle(input longint off_ps);
    powered = 1'b0;
    if (char_index[0] < 6) void'(sent[0].pop_back());
    if (char_index[1] < 6) void'(sent[1].pop_back());
    char_index = '{6, 6};
    #(off_ps);
    prbs_mode = 1'b0;
    chip_rd   = '{1'b0, 1'b0};
    powered   = 1'b1;
  endtask

  // ==========================================================================
  // Checks in clk_core
  // ==========================================================================
  int  next_expected [2] = '{-1, -1};
  int  delivered [2] = '{0, 0};
  int  skipped [2] = '{0, 0};
  int  error_words = 0;
  int  lost_words = 0;
  bit  injected_seen = 1'b0;

  int  refused_words = 0;
  int  discarded_words = 0;
  bit  delay_valid_seen = 1'b0;

  always @(posedge clk_word)
    if (delay_valid)
      delay_valid_seen <= 1'b1;

  always @(posedge clk_word) begin
    error_words   += int'(link_error[0]) + int'(link_error[1]);
    lost_words    += int'(link_lost[0]) + int'(link_lost[1]);
    refused_words += int'(overflow[0]) + int'(overflow[1]);
  end

  always @(posedge clk_core)
    if (core_discard_valid)
      discarded_words += int'(core_discard_count);

  always @(posedge clk_core) begin : check_words
    int l, k;
    if (core_valid && core_ready) begin
      l = int'(core_lane);
      k = next_expected[l] < 0 ? 0 : next_expected[l];
      while (k < sent[l].size() && sent[l][k] != core_word) k++;
      if (k >= sent[l].size()) begin
        fail($sformatf("lane %0d delivered a word never sent: %h", l, core_word));
      end else begin
        if (next_expected[l] >= 0) skipped[l] += k - next_expected[l];
        if (l == 0 && k == injected_at) fail("corrupted word with a late disparity error delivered");
        next_expected[l] = k + 1;
        delivered[l]++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic wait_up(input longint limit_ps, input string what);
    longint start = $time;
    while (!chip_up && $time - start < limit_ps) @(posedge clk_word);
    if (!chip_up) fail({"chip not up: ", what});
    else $display("chip up after %0d ns (%s), taps %0d %0d, windows %0d-%0d %0d-%0d",
                  ($time - start) / 1000, what, lane_tap[0], lane_tap[1],
                  window_first[0], window_last[0], window_first[1], window_last[1]);
  endtask

  initial begin
    int skipped_before, errors_before, count_before;
    if ($value$plusargs("reference_skew=%d", reference_skew))
      $display("reference skew %0d ps", reference_skew);

    sweep_decoder();

    #100000;
    rst_word = 1'b0;
    rst_core = 1'b0;

    // training and alignment
    wait_up(64'd1_000_000_000, "first training");
    #20_000_000;
    if (delivered[0] < 100 || delivered[1] < 100)
      fail($sformatf("too few words: %0d %0d", delivered[0], delivered[1]));
    if (skipped[0] + skipped[1] != 0 || error_words != 0)
      fail($sformatf("clean link lost words: skipped %0d %0d, link_error %0d",
                     skipped[0], skipped[1], error_words));

    // late disparity error on lane 0
    skipped_before = skipped[0] + skipped[1];
    errors_before  = error_words;
    inject_armed   = 1'b1;
    #20_000_000;
    if (injected_at < 0) fail("error was never injected");
    if (error_words - errors_before != 3)
      fail($sformatf("late disparity error discarded %0d words, expected 3", error_words - errors_before));
    if (skipped[0] + skipped[1] - skipped_before != error_words - errors_before)
      fail("missing words differ from link_error count");
    if (!chip_up) fail("chip dropped after one error");

    // comma inside a word on lane 1: no reframe, the word and the next discarded
    skipped_before = skipped[0] + skipped[1];
    errors_before  = error_words;
    false_comma    = 1'b1;
    #20_000_000;
    if (error_words - errors_before < 2)
      fail($sformatf("comma inside a word discarded %0d words, expected at least 2", error_words - errors_before));
    if (skipped[0] + skipped[1] - skipped_before != error_words - errors_before)
      fail("missing words after the false comma differ from link_error count");
    if (!chip_up) fail("chip dropped after a false comma");

    // clk_core reset in mid-traffic: every lost word is reported
    skipped_before = skipped[0] + skipped[1];
    @(posedge clk_core) rst_core <= 1'b1;
    repeat (4) @(posedge clk_core);
    rst_core <= 1'b0;
    #20_000_000;
    if (discarded_words + refused_words == 0)
      $display("note: the clk_core reset found the crossing empty");
    if (skipped[0] + skipped[1] - skipped_before != discarded_words + refused_words)
      fail($sformatf("clk_core reset lost %0d words, reported %0d discarded and %0d refused",
                     skipped[0] + skipped[1] - skipped_before, discarded_words, refused_words));

    // calibration round trip, at two loopback delays
    calibration();
    check_round_trip();
    loop_ps = 1900;
    calibration();
    check_round_trip();

    // power cycle and retraining
    power_cycle(64'd30_000_000);
    wait_up(64'd1_000_000_000, "after power cycle");
    begin
      count_before = delivered[0] + delivered[1];
      #10_000_000;
      if (delivered[0] + delivered[1] - count_before < 100)
        fail($sformatf("only %0d words after retraining", delivered[0] + delivered[1] - count_before));
    end

    $display("delivered %0d %0d, skipped %0d %0d, link_error %0d, link_lost %0d, reset %0d, refused %0d",
             delivered[0], delivered[1], skipped[0], skipped[1], error_words, lost_words,
             discarded_words, refused_words);
    if (failures == 0) $display("PASS link-smoke");
    else               $display("FAIL link-smoke: %0d check(s) failed", failures);
    $finish;
  end

  // training trace
  logic [3:0] state_seen = '0;

  always @(posedge clk_word) begin
    state_seen <= dut.training_control.state;
    if ($test$plusargs("trace") && dut.training_control.state != state_seen)
      $display("%0d ns: training state %0d", $time / 1000, dut.training_control.state);
  end

  // progress limit
  initial begin
    #(64'd3_000_000_000);
    $display("FAIL link-smoke: time limit");
    $finish;
  end

endmodule
