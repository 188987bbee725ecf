// ============================================================================
// link_unit_tb.sv  --  link receiver of one chip against the chip link rules
// ============================================================================
`timescale 1ps/1ps

module link_unit_tb;
  import ccu_pkg::*;

  // ==========================================================================
  // Line and clock figures
  // ==========================================================================
  localparam int  BIT_PS       = 2083;
  localparam int  WORD_PS      = 4 * BIT_PS;
  localparam int  CORE_PS      = 12500;
  localparam int  TAP_PS       = 25;
  localparam int  JITTER_PS    = 350;
  localparam int  COMMA_WORDS  = 256;
  localparam int  FRAME_PS     = 1_800_000;
  localparam int  SWITCH_PS    = 10_000_000;
  localparam int  QUEUED_FRAMES = 7;
  localparam int  SENT_MAX     = 65536;

  // Lane 0 has its eye inside the tap range and lane 1 at tap 0.
  int line_ps [2] = '{1773, 363};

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
  logic            prbs_request, mode_done = 1'b0;
  logic [15:0]     train_dwell = 16'd384;
  logic [7:0]      loss_errors = 8'd8;
  logic [15:0]     loss_silence = 16'd240;
  logic            chip_up;
  logic [1:0]      lane_aligned, lane_training;
  logic [1:0][6:0] lane_tap, window_first, window_last;
  logic            train_attempt;
  logic [1:0]      link_error, link_lost, overflow;
  logic [1:0]      answer_valid, answer_confirmed, answer_dropped;
  logic [1:0][1:0] answer_bit;
  logic [11:0]     answer_wait;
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
    .train_dwell        (train_dwell),
    .loss_errors        (loss_errors),
    .loss_silence       (loss_silence),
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

  int failures = 0;

  task automatic fail(input string reason);
    failures++;
    if (failures <= 20)
      $display("error: %s (at %0d ns)", reason, $time / 1000);
  endtask

  // ==========================================================================
  // 8b/10b encoder
  // ==========================================================================
  // 5b/6b and 3b/4b codes for negative running disparity, first bit on the left
  localparam logic [5:0] SIX [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam logic [3:0] FOUR [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};

  function automatic int weight(input logic [9:0] value, input int bits);
    int count = 0;
    for (int i = 0; i < bits; i++) count += int'(value[i]);
    return count;
  endfunction

  // rd is 1 for positive running disparity
  function automatic logic [9:0] encode(input logic [7:0] data, input logic comma, inout logic rd);
    logic [5:0] six;
    logic [3:0] four;
    int         x, y;
    if (comma) begin
      encode = rd ? 10'b1100000101 : 10'b0011111010;
      rd     = ~rd;
      return encode;
    end
    x   = int'(data[4:0]);
    y   = int'(data[7:5]);
    six = SIX[x];
    if (rd && (weight({4'b0, six}, 6) != 3 || x == 7)) six = ~six;
    if (weight({4'b0, six}, 6) != 3) rd = ~rd;
    four = FOUR[y];
    if (y == 7 && ((!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14))))
      four = 4'b0111;
    if (rd && (y == 0 || y == 3 || y == 4 || y == 7)) four = ~four;
    if (weight({6'b0, four}, 4) != 2) rd = ~rd;
    return {six, four};
  endfunction

  // ==========================================================================
  // Chip model
  // ==========================================================================
  // Injections, armed by the sequence and applied by the chip.
  localparam int INJECT_NONE       = 0;
  localparam int INJECT_FALSE_K    = 1;
  localparam int INJECT_LATE_HIT   = 2;
  localparam int INJECT_LATE_CALIB = 3;
  localparam int INJECT_BAD_SEVEN  = 4;

  bit         powered   = 1'b1;
  bit         silent    = 1'b0;
  bit         prbs_mode = 1'b0;
  bit         traffic   = 1'b1;
  bit         line [2][$];
  longint     line_base [2] = '{0, 0};
  logic [6:0] prbs_state [2] = '{7'h5A, 7'h13};
  logic       chip_rd [2] = '{1'b0, 1'b0};
  int         char_index [2] = '{6, 6};
  int         since_comma [2] = '{0, 0};
  link_word_t current [2];
  int         serial [2] = '{0, 0};

  link_word_t sent_word [2][SENT_MAX];
  longint     sent_end_ps [2][SENT_MAX];
  int         sent_count [2] = '{0, 0};

  int         wrong_word = -1;
  int         inject_kind = INJECT_NONE;
  int         inject_lane = 0;
  int         inject_stage = 0;
  int         injected_at = -1;

  // A burst sends its words back to back between idle commas, with K28.5
  // in the sixth character of its second word.
  int         burst_left [2] = '{0, 0};
  int         burst_sent [2] = '{0, 0};
  int         comma_char [2] = '{-1, -1};

  function automatic link_word_t next_hit(input int lane);
    link_word_t w;
    int         n;
    n = serial[lane]++;
    w.kind    = WORD_HIT;
    w.payload = {8'(n), 8'(n >> 8), 14'(n * 13 + lane), 4'(n * 5), 10'(n * 7 + 1)};
    if (n % 16 == 5) begin
      w.kind    = WORD_MARKER;
      w.payload = {16'h0000, 14'(n), 4'(n >> 3), 10'h000};
    end
    return w;
  endfunction

  function automatic void put(input int lane, input logic [9:0] symbol);
    for (int i = 9; i >= 0; i--) line[lane].push_back(symbol[i]);
  endfunction

  function automatic longint line_end_ps(input int lane);
    return (line_base[lane] + line[lane].size()) * BIT_PS;
  endfunction

  // The armed error waits for the negative disparity that it needs.
  function automatic link_word_t inject_word(input int lane);
    link_word_t w;
    w = next_hit(lane);
    case (inject_stage)
      1: begin
        if (inject_kind == INJECT_FALSE_K)        w = {48'h91_23_BC_45_67_89};
        else if (inject_kind == INJECT_BAD_SEVEN) w = {48'h9A_5C_F4_0E_42_35};
        else                                      w = {48'h9A_5C_71_0E_42_35};
      end
      2: if (inject_kind == INJECT_LATE_CALIB) w = {48'hC3_4A_0B_C3_4A_03};
      default: ;
    endcase
    return w;
  endfunction

  function automatic void emit(input int lane);
    logic [9:0] symbol;
    logic [7:0] data;
    bit         armed;
    logic       rd_before;
    if (!powered) begin
      for (int i = 0; i < 10; i++) line[lane].push_back(silent ? 1'b0 : 1'($urandom));
      return;
    end
    if (prbs_mode) begin
      for (int i = 0; i < 10; i++) begin
        logic next;
        next = prbs_state[lane][6] ^ prbs_state[lane][5];
        prbs_state[lane] = {prbs_state[lane][5:0], next};
        line[lane].push_back(next);
      end
      return;
    end

    // word boundary: a comma every 256 words, or commas while idle
    if (char_index[lane] == 6) begin
      if ((!traffic && burst_left[lane] == 0) || since_comma[lane] >= COMMA_WORDS) begin
        since_comma[lane] = 0;
        put(lane, encode(8'hBC, 1'b1, chip_rd[lane]));
        return;
      end
      since_comma[lane]++;
      comma_char[lane] = -1;
      if (burst_left[lane] > 0) begin
        if (burst_sent[lane] == 1) comma_char[lane] = 5;
        burst_left[lane]--;
        burst_sent[lane]++;
      end
      armed = inject_kind != INJECT_NONE && inject_lane == lane && inject_stage > 0;
      current[lane] = armed ? inject_word(lane) : next_hit(lane);
      char_index[lane] = 0;
      if (armed && inject_stage == 1) injected_at = sent_count[lane];
      if (armed && inject_stage == 2) inject_stage = 3;
    end

    data      = current[lane][47 - 8 * char_index[lane] -: 8];
    rd_before = chip_rd[lane];
    symbol    = encode(data, char_index[lane] == comma_char[lane], chip_rd[lane]);

    // D28.5 at negative disparity becomes K28.5 with one bit flipped
    if (inject_stage == 1 && inject_lane == lane && inject_kind == INJECT_FALSE_K && char_index[lane] == 2) begin
      if (symbol == 10'b0011101010) begin
        symbol[4]    = 1'b1;
        inject_stage = 2;
      end else begin
        injected_at = -1;
      end
    end

    // D20.A7 at negative disparity arrives with the primary D.x.7 sub-block,
    // which is valid on its own and of the same disparity
    if (inject_stage == 1 && inject_lane == lane && inject_kind == INJECT_BAD_SEVEN && char_index[lane] == 2) begin
      if (symbol == 10'b0010110111) begin
        symbol[3:0]  = 4'b1110;
        inject_stage = 2;
      end else begin
        injected_at = -1;
      end
    end

    // D21.1 at negative disparity arrives as a legal D21.0 of the wrong disparity
    if (inject_stage == 1 && inject_lane == lane && (inject_kind == INJECT_LATE_HIT || inject_kind == INJECT_LATE_CALIB) &&
        char_index[lane] == 5) begin
      if (symbol == 10'b1010101001 && !rd_before) begin
        symbol[1]    = 1'b1;
        inject_stage = 2;
      end else begin
        injected_at = -1;
      end
    end

    put(lane, symbol);
    char_index[lane]++;
    if (char_index[lane] == 6) begin
      sent_word[lane][sent_count[lane]]   = current[lane] ^ 48'(lane == 0 && sent_count[lane] == wrong_word);
      sent_end_ps[lane][sent_count[lane]] = line_end_ps(lane);
      sent_count[lane]++;
    end
  endfunction

  function automatic bit line_bit(input int lane, input longint n);
    if (n < line_base[lane]) return 1'b0;
    while (n >= line_base[lane] + line[lane].size()) emit(lane);
    return line[lane][n - line_base[lane]];
  endfunction

  // A power cycle cuts the word on the line.
  task automatic power_off();
    powered    = 1'b0;
    prbs_mode  = 1'b0;
    char_index = '{6, 6};
  endtask

  task automatic power_on();
    chip_rd     = '{1'b0, 1'b0};
    since_comma = '{0, 0};
    powered     = 1'b1;
  endtask

  // ==========================================================================
  // Input delay and deserializer
  // ==========================================================================
  int         tap [2] = '{0, 0};
  logic [1:0] move_before = '0;

  assign delay_cflag[0] = tap[0] == 127 || tap[0] == 0;
  assign delay_cflag[1] = tap[1] == 127 || tap[1] == 0;

  always @(posedge clk_word) begin
    for (int l = 0; l < 2; l++)
      if (!delay_load_n[l])
        tap[l] <= 0;
      else if (delay_move[l] && !move_before[l])
        tap[l] <= delay_direction[l] ? (tap[l] > 0 ? tap[l] - 1 : 0) : (tap[l] < 127 ? tap[l] + 1 : 127);
    move_before <= delay_move;
  end

  function automatic int sample_offset(input int lane, input int at_tap);
    int offset;
    offset = -(line_ps[lane] + at_tap * TAP_PS);
    offset = offset % BIT_PS;
    return offset < 0 ? offset + BIT_PS : offset;
  endfunction

  function automatic bit clean_tap(input int lane, input int at_tap);
    int offset;
    offset = sample_offset(lane, at_tap);
    return offset >= JITTER_PS && offset <= BIT_PS - JITTER_PS;
  endfunction

  always @(posedge clk_word) begin : sampler
    longint     edge_ps, at, n;
    int         offset;
    logic [3:0] sample;
    edge_ps = $time;
    for (int l = 0; l < 2; l++) begin
      for (int j = 0; j < 4; j++) begin
        at     = edge_ps + j * BIT_PS - line_ps[l] - tap[l] * TAP_PS;
        n      = at >= 0 ? at / BIT_PS : -1;
        offset = int'(at - n * BIT_PS);
        if (n >= 0 && (offset < JITTER_PS || offset > BIT_PS - JITTER_PS)) sample[j] = 1'($urandom);
        else                                                               sample[j] = line_bit(l, n);
      end
      lane_bits[l] <= sample;
      while (line_base[l] + 64 < edge_ps / BIT_PS - 64 && line[l].size() > 0) begin
        void'(line[l].pop_front());
        line_base[l]++;
      end
    end
  end

  // ==========================================================================
  // Chip control and serial bus
  // ==========================================================================
  // A MODE frame waits behind seven others and carries the request level at
  // its start. The chip changes mode 10 us after the frame.
  bit     level_sent = 1'b0;
  int     requests_raised = 0;
  longint mode_frame_end_ps = -1;
  bit     frame_missed = 1'b0;
  logic   request_before = 1'b0;

  int attempts = 0;
  int training_cycles = 0;

  always @(posedge clk_word) begin
    attempts        += int'(train_attempt);
    training_cycles += int'(|lane_training);
  end

  always @(posedge clk_word) begin
    if (prbs_request && !request_before) requests_raised++;
    request_before <= prbs_request;
  end

  initial begin
    forever begin
      bit level;
      @(posedge clk_word);
      if (prbs_request != level_sent) begin
        #(QUEUED_FRAMES * FRAME_PS);
        level = prbs_request;
        #(FRAME_PS);
        level_sent        = level;
        mode_frame_end_ps = $time;
        mode_done         = ~mode_done;
        frame_missed      = !powered;
        if (powered)
          fork
            begin
              bit switch_to;
              switch_to = level;
              #(SWITCH_PS);
              if (powered) prbs_mode = switch_to;
            end
          join_none
      end
    end
  end

  // ==========================================================================
  // Words out of the crossing
  // ==========================================================================
  bit  delivered [2][SENT_MAX];
  int  next_index [2] = '{0, 0};
  int  delivered_count [2] = '{0, 0};
  int  stray = 0;
  int  errors_counted [2] = '{0, 0};
  int  lost_counted [2] = '{0, 0};
  int  refused [2] = '{0, 0};
  int  reset_discarded = 0;
  int  core_ready_percent = 60;
  bit  core_hold = 1'b0;

  always @(posedge clk_word)
    for (int l = 0; l < 2; l++) begin
      errors_counted[l] += int'(link_error[l]);
      lost_counted[l]   += int'(link_lost[l]);
      refused[l]        += int'(overflow[l]);
    end

  logic core_reset_before = 1'b0;

  always @(posedge clk_core) begin
    if (core_discard_valid) reset_discarded += int'(core_discard_count);
    if (rst_core && core_reset_before && core_valid) fail("core_valid high in the second cycle of a clk_core reset");
    core_reset_before <= rst_core;
    if (core_valid && core_ready && !rst_core) begin
      int l, k;
      l = int'(core_lane);
      k = next_index[l];
      while (k < sent_count[l] && sent_word[l][k] != core_word) k++;
      if (k >= sent_count[l]) begin
        stray++;
        fail($sformatf("lane %0d delivered a word that was not sent next: %h", l, core_word));
      end else begin
        delivered[l][k] = 1'b1;
        delivered_count[l]++;
        next_index[l] = k + 1;
      end
    end
    core_ready <= !core_hold && $urandom_range(99) < core_ready_percent;
  end

  // words never delivered among sent words first to last
  function automatic int missing(input int lane, input int first, input int last);
    int count = 0;
    for (int k = first; k <= last && k < sent_count[lane]; k++)
      if (!delivered[lane][k]) count++;
    return count;
  endfunction

  function automatic string missing_list(input int lane, input int first, input int last);
    string text = "";
    for (int k = first; k <= last && k < sent_count[lane]; k++)
      if (!delivered[lane][k]) text = {text, $sformatf(" %0d", k)};
    return text;
  endfunction

  // ==========================================================================
  // Training checks
  // ==========================================================================
  int expected_first [2], expected_last [2], expected_tap [2];
  bit scan_apart = 1'b0;
  int scan_top [2] = '{0, 0};

  task automatic expected_windows();
    for (int l = 0; l < 2; l++) begin
      int run_first, run_length, best;
      run_length = 0;
      best       = 0;
      for (int t = 0; t < 128; t++) begin
        if (clean_tap(l, t)) begin
          if (run_length == 0) run_first = t;
          run_length++;
          if (run_length > best) begin
            best              = run_length;
            expected_first[l] = run_first;
            expected_last[l]  = t;
          end
        end else begin
          run_length = 0;
        end
      end
      expected_tap[l] = (expected_first[l] + expected_last[l]) / 2;
    end
  endtask

  // Both lanes must step through the scan together, up to the centring.
  bit         centring = 1'b0;
  logic [1:0][6:0] tap_before;

  always @(posedge clk_word) begin
    if (prbs_request && !request_before) centring = 1'b0;
    for (int l = 0; l < 2; l++)
      if (lane_tap[l] < tap_before[l] && lane_tap[l] != 0) centring = 1'b1;
    if (prbs_request && prbs_mode && !centring) begin
      if (lane_tap[0] > lane_tap[1] + 1 || lane_tap[1] > lane_tap[0] + 1) scan_apart = 1'b1;
      for (int l = 0; l < 2; l++)
        if (int'(lane_tap[l]) > scan_top[l]) scan_top[l] = int'(lane_tap[l]);
    end
    tap_before <= lane_tap;
  end

  // At the fall of the request, both scans must be done and both taps centred.
  int request_falls = 0;

  always @(posedge clk_word)
    if (!prbs_request && request_before && chip_up === 1'b0 && powered) begin
      request_falls++;
      $display("request dropped at %0d ns: taps %0d %0d, windows %0d-%0d %0d-%0d",
               $time / 1000, lane_tap[0], lane_tap[1],
               window_first[0], window_last[0], window_first[1], window_last[1]);
    end

  task automatic check_training(input string what);
    for (int l = 0; l < 2; l++) begin
      if (window_first[l] != 7'(expected_first[l]) || window_last[l] != 7'(expected_last[l]))
        fail($sformatf("%s: lane %0d window %0d-%0d, the error-free window is %0d-%0d",
                       what, l, window_first[l], window_last[l], expected_first[l], expected_last[l]));
      if (lane_tap[l] != 7'(expected_tap[l]))
        fail($sformatf("%s: lane %0d tap %0d, the window centre is %0d", what, l, lane_tap[l], expected_tap[l]));
    end
  endtask

  task automatic wait_up(input longint limit_ps, input string what, output longint took_ps);
    longint start;
    start = $time;
    while (!chip_up && $time - start < limit_ps) @(posedge clk_word);
    took_ps = $time - start;
    if (!chip_up) fail({"chip not up: ", what});
    else $display("%s: chip up after %0d ns, taps %0d %0d, windows %0d-%0d %0d-%0d", what, took_ps / 1000,
                  lane_tap[0], lane_tap[1], window_first[0], window_last[0], window_first[1], window_last[1]);
  endtask

  task automatic run_ns(input longint ns);
    #(ns * 1000);
  endtask

  // ==========================================================================
  // Error injection checks
  // ==========================================================================
  // Spec rule: the listed words go, nothing else, and each is counted once.
  task automatic inject(input int kind, input int lane, input int expect_discards, input string what);
    int errors_before, start_index, tries;
    int expect_first, expect_last, lost_now;
    tries = 0;
    do begin
      errors_before = errors_counted[lane];
      start_index   = sent_count[lane];
      inject_kind   = kind;
      inject_lane   = lane;
      inject_stage  = 1;
      injected_at   = -1;
      while (inject_stage == 1 && tries < 100000) begin
        @(posedge clk_word);
        tries++;
      end
    end while (injected_at < 0 && tries < 100000);
    while (inject_stage == 2) @(posedge clk_word);
    inject_kind  = INJECT_NONE;
    inject_stage = 0;
    if (injected_at < 0) begin
      fail({what, ": the error was never placed"});
      return;
    end
    run_ns(40_000);
    expect_first = injected_at;
    expect_last  = injected_at + expect_discards - 1;
    lost_now     = missing(lane, start_index, sent_count[lane] - 60);
    $display("%s on lane %0d at word %0d: missing words%s, link_error %0d",
             what, lane, injected_at, missing_list(lane, start_index, sent_count[lane] - 60),
             errors_counted[lane] - errors_before);
    if (delivered[lane][injected_at])
      fail($sformatf("%s: the corrupted word %0d was delivered", what, injected_at));
    if (lost_now != expect_discards || missing(lane, expect_first, expect_last) != expect_discards)
      fail($sformatf("%s: words%s discarded, the specification discards %0d to %0d", what,
                     missing_list(lane, start_index, sent_count[lane] - 60), expect_first, expect_last));
    if (errors_counted[lane] - errors_before != lost_now)
      fail($sformatf("%s: %0d words missing, %0d counted as link_error", what, lost_now,
                     errors_counted[lane] - errors_before));
    if (!chip_up) fail({what, ": the chip went down"});
  endtask

  // Spec rule: a comma inside a word discards that word and the next, and
  // the word confirmed by the following idle comma is kept. More than 256
  // words at link peak separate the bursts, so the errors never add up to
  // a loss.
  task automatic comma_bursts(input int lane, input int bursts);
    int first, errors_before, failed;
    failed  = 0;
    for (int b = 0; b < bursts; b++) begin
      traffic = 1'b1;
      run_ns(40_000);
      traffic = 1'b0;
      run_ns(2_000 + $urandom_range(400));
      errors_before    = errors_counted[lane];
      first            = sent_count[lane];
      burst_sent[lane] = 0;
      burst_left[lane] = 5;
      while (burst_left[lane] > 0 || char_index[lane] != 6) @(posedge clk_word);
      run_ns(3_000);
      if (!delivered[lane][first] || !delivered[lane][first + 3] || !delivered[lane][first + 4] ||
          delivered[lane][first + 1] || delivered[lane][first + 2] || errors_counted[lane] - errors_before != 2) begin
        string gone = "";
        for (int k = 0; k < 5; k++)
          if (!delivered[lane][first + k]) gone = {gone, $sformatf(" %0d", k)};
        failed++;
        fail($sformatf("comma in the last character of burst word 1 on lane %0d: burst words%s missing, link_error %0d",
                       lane, gone, errors_counted[lane] - errors_before));
      end
    end
    $display("comma in the last character of a word: %0d of %0d bursts on lane %0d wrong", failed, bursts, lane);
    traffic = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    longint took, returned_ps, reset_ps;
    int     first [2], last [2], before_errors, before_lost, before_refused, before_discarded;
    int     firm, counted, lost_words, before_attempts, before_training;

    if ($value$plusargs("wrong_word=%d", wrong_word)) $display("word %0d of lane 0 recorded wrongly", wrong_word);
    if ($value$plusargs("dwell=%d", train_dwell)) $display("TRAIN_DWELL %0d", train_dwell);
    if ($value$plusargs("loss_silence=%d", loss_silence)) $display("LOSS_SILENCE %0d", loss_silence);
    if ($test$plusargs("no_injections")) $display("no error injections");
    if ($value$plusargs("lane1_line_ps=%d", line_ps[1])) $display("lane 1 line delay %0d ps", line_ps[1]);
    expected_windows();
    $display("error-free windows: lane 0 %0d-%0d, lane 1 %0d-%0d", expected_first[0], expected_last[0],
             expected_first[1], expected_last[1]);

    #100_000;
    rst_word = 1'b0;
    rst_core = 1'b0;

    // ---------------------------------------------------------------- training
    wait_up(64'd2_000_000_000, "first training", took);
    if (requests_raised != 1) fail($sformatf("%0d PRBS-7 requests for one training", requests_raised));
    if (request_falls != 1) fail($sformatf("request dropped %0d times", request_falls));
    if (scan_apart) fail("the two lanes did not scan together");
    if (scan_top[0] != 127 || scan_top[1] != 127)
      fail($sformatf("scans ended at taps %0d and %0d, not 127", scan_top[0], scan_top[1]));
    check_training("first training");

    // ---------------------------------------------------------------- words at link peak
    first = '{sent_count[0], sent_count[1]};
    run_ns(100_000);
    last  = '{sent_count[0] - 40, sent_count[1] - 40};
    for (int l = 0; l < 2; l++) begin
      if (missing(l, first[l], last[l]) != 0 || errors_counted[l] != 0 || lost_counted[l] != 0)
        fail($sformatf("clean lane %0d lost words%s, link_error %0d, link_lost %0d", l,
                       missing_list(l, first[l], last[l]), errors_counted[l], lost_counted[l]));
      $display("lane %0d: words %0d to %0d delivered", l, first[l], last[l]);
    end

    // ---------------------------------------------------------------- errors
    if (!$test$plusargs("no_injections")) begin
      inject(INJECT_FALSE_K, 0, 2, "D28.5 read as K28.5");
      inject(INJECT_FALSE_K, 1, 2, "D28.5 read as K28.5");
      inject(INJECT_LATE_HIT, 0, 3, "late disparity error, hit next");
      inject(INJECT_LATE_CALIB, 1, 3, "late disparity error, neutral answer next");
      inject(INJECT_BAD_SEVEN, 0, 2, "D20.P7 at negative disparity");
      comma_bursts(0, 16);
      comma_bursts(1, 16);
    end
    if (stray != 0) fail($sformatf("%0d words delivered out of order or corrupted", stray));

    // ---------------------------------------------------------------- clk_core reset
    core_hold = 1'b1;
    run_ns(500);
    before_discarded = reset_discarded;
    before_refused   = refused[0] + refused[1];
    first = '{next_index[0], next_index[1]};
    @(posedge clk_core) rst_core <= 1'b1;
    repeat (16) @(posedge clk_core);
    rst_core  <= 1'b0;
    core_hold = 1'b0;
    core_ready <= 1'b1;
    run_ns(20_000);
    last = '{next_index[0] - 1, next_index[1] - 1};
    lost_words = missing(0, first[0], last[0]) + missing(1, first[1], last[1]);
    counted = reset_discarded - before_discarded + refused[0] + refused[1] - before_refused;
    $display("clk_core reset: %0d words missing, %0d reported discarded by the reset, %0d refused",
             lost_words, reset_discarded - before_discarded, refused[0] + refused[1] - before_refused);
    if (lost_words != counted) fail("words lost across the clk_core reset differ from the discard report");
    if (reset_discarded == before_discarded) fail("the clk_core reset found the crossing empty");

    // ---------------------------------------------------------------- clk_word reset
    core_hold = 1'b1;
    run_ns(600);
    before_errors    = errors_counted[0] + errors_counted[1];
    before_lost      = lost_counted[0] + lost_counted[1];
    before_discarded = reset_discarded;
    before_refused   = refused[0] + refused[1];
    first = '{next_index[0], next_index[1]};
    @(posedge clk_word) rst_word <= 1'b1;
    reset_ps = $time;
    repeat (16) @(posedge clk_word);
    rst_word  <= 1'b0;
    core_hold = 1'b0;
    wait_up(64'd1_000_000_000, "after a clk_word reset", took);
    if (took > 64'd1_000_000_000) fail("retrain after a clk_word reset took longer than 1 ms");
    check_training("after a clk_word reset");
    run_ns(80_000);
    firm = 0;
    lost_words = 0;
    for (int l = 0; l < 2; l++)
      for (int k = first[l]; k < sent_count[l] && sent_end_ps[l][k] + line_ps[l] < reset_ps; k++)
        if (!delivered[l][k]) begin
          lost_words++;
          if (sent_end_ps[l][k] + line_ps[l] < reset_ps - 400_000) firm++;
        end
    counted = reset_discarded - before_discarded + refused[0] + refused[1] - before_refused
              + errors_counted[0] + errors_counted[1] - before_errors + lost_counted[0] + lost_counted[1] - before_lost;
    $display("clk_word reset: %0d words received before it missing (%0d of them 400 ns before it), %0d counted",
             lost_words, firm, counted);
    if (counted < firm || counted > lost_words)
      fail($sformatf("clk_word reset: %0d to %0d received words lost, %0d counted", firm, lost_words, counted));

    // ---------------------------------------------------------------- power cycle
    // The chip goes off, its lanes float, and it returns just after the
    // PRBS-7 command that it missed.
    before_errors = errors_counted[0] + errors_counted[1];
    before_lost   = lost_counted[0] + lost_counted[1];
    first = '{next_index[0], next_index[1]};
    last = '{sent_count[0] - 1, sent_count[1] - 1};
    power_off();
    while (!(frame_missed && level_sent)) @(posedge clk_word);
    power_on();
    returned_ps = $time;
    $display("chip back at %0d ns, %0d ns after the missed MODE frame", returned_ps / 1000,
             (returned_ps - mode_frame_end_ps) / 1000);
    wait_up(64'd1_500_000_000, "after a power cycle", took);
    if (took > 64'd1_000_000_000)
      fail($sformatf("chip back in data mode %0d ns after its return, the limit is 1 ms", took / 1000));
    check_training("after a power cycle");
    counted = errors_counted[0] + errors_counted[1] - before_errors + lost_counted[0] + lost_counted[1] - before_lost;
    lost_words = missing(0, first[0], last[0]) + missing(1, first[1], last[1]);
    $display("power cycle: %0d words sent before it went off missing, %0d counted (link_error + link_lost)",
             lost_words, counted);
    if (counted < lost_words) fail("words lost at the power cycle were not all counted");
    run_ns(60_000);
    for (int l = 0; l < 2; l++)
      if (delivered_count[l] == 0 || next_index[l] < sent_count[l] - 60)
        fail($sformatf("lane %0d delivers no words after the power cycle", l));

    // ---------------------------------------------------------------- silent power-off
    // Spec rule: a chip that has just lost its link starts no attempt until
    // a lane shows new activity. The first code error declares a lane lost.
    loss_errors = 8'd1;
    run_ns(5_000);
    silent = 1'b1;
    power_off();
    while (chip_up) @(posedge clk_word);
    before_attempts = attempts;
    before_training = training_cycles;
    run_ns(20_000);
    $display("silent power-off: %0d attempts and %0d training cycles in the 20 us after the loss",
             attempts - before_attempts, training_cycles - before_training);
    if (attempts != before_attempts || training_cycles != before_training || prbs_request)
      fail("a training attempt started on silent lanes after the loss");
    silent = 1'b0;
    power_on();
    wait_up(64'd1_500_000_000, "after a silent power-off", took);
    if (took > 64'd1_000_000_000)
      fail($sformatf("chip back in data mode %0d ns after its return, the limit is 1 ms", took / 1000));
    loss_errors = 8'd8;

    $display("delivered %0d %0d, link_error %0d %0d, link_lost %0d %0d, refused %0d %0d, reset %0d",
             delivered_count[0], delivered_count[1], errors_counted[0], errors_counted[1],
             lost_counted[0], lost_counted[1], refused[0], refused[1], reset_discarded);
    if (failures == 0) $display("PASS link-unit");
    else               $display("FAIL link-unit: %0d check(s) failed", failures);
    $finish;
  end

  initial begin
    #(64'd6_000_000_000);
    $display("FAIL link-unit: time limit");
    $finish;
  end

endmodule
