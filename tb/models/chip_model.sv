// ============================================================================
// chip_model.sv  --  pixel chip link, shutter and serial bus model
// ============================================================================
`timescale 1ps/1ps

module chip_model
  import line_code_pkg::*;
#(
  parameter int  CHIP             = 0,
  parameter int  COMMA_WORDS      = 256,

  // Assumed figures: serializer to device pin per lane, edge jitter bound,
  // mode switch, answer turnaround and MISO output delay.
  parameter real LANE0_DELAY_PS   = 2600.0,
  parameter real LANE1_DELAY_PS   = 3100.0,
  parameter real JITTER_PS        = 120.0,
  parameter real MODE_SWITCH_PS   = 2_000_000.0,
  parameter real ANSWER_DELAY_PS  = 400_000.0,
  parameter real MISO_DELAY_PS    = 15_000.0
) (
  input  logic       reference,
  input  logic       shutter,
  input  logic       sclk,
  input  logic       mosi,
  input  logic       sel_n,
  input  logic       reset_n,
  output logic       miso,
  output logic       miso_enable,
  output logic [1:0] lane
);

  localparam real FINE_PS  = 1562.5;
  localparam int  UNKNOWN  = -1;
  localparam int  FILLER   = -2;

  // word fates written to the log
  localparam int FATE_PENDING   = 0;
  localparam int FATE_DELIVERED = 1;
  localparam int FATE_ERROR     = 2;
  localparam int FATE_UNSENT    = 3;
  localparam int FATE_CUT       = 4;
  localparam int FATE_HELD      = 5;
  localparam int FATE_SENDING   = 6;

  // ==========================================================================
  // Chip state
  // ==========================================================================
  bit     powered      = 1'b0;
  bit     prbs_mode    = 1'b0;
  bit     broken       = 1'b0;
  real    data_since   = -1.0;
  real    origin_ps    = 0.0;
  int     openings     = 0;
  int     errors       = 0;
  int     log_file     = 0;

  initial begin
    lane        = 2'b00;
    miso        = 1'b0;
    miso_enable = 1'b0;
  end

  function automatic logic [17:0] chip_time(input real at_ps);
    real    since;
    longint fine_count;
    since = (at_ps - origin_ps) / FINE_PS;
    fine_count = longint'($floor(since));
    return 18'(fine_count);
  endfunction

  function automatic void note(input string text);
    if (log_file != 0)
      $fdisplay(log_file, "%0t %s", $time, text);
  endfunction

  // ==========================================================================
  // Stimulus words
  // ==========================================================================
  // Words of every segment of this chip, in file order. A segment starts at an
  // opening edge or at a power-up, which sets the chip time origin.
  logic [47:0] word_value [$];
  int          word_lane  [$];
  longint      word_send  [$];
  int          word_seg   [$];
  int          word_line  [$];
  int          word_fate  [$];
  real         word_sent_ps [$];
  int          seg_kind   [$];
  real         seg_origin [$];
  int          active_seg = -1;
  int          next_word [2] = '{0, 0};
  int          words_loaded = 0;

  localparam int SEG_OPEN  = 0;
  localparam int SEG_POWER = 1;

  // Reads the words of this chip. Returns the number of segments.
  function automatic int load_stimulus(input string file_name);
    int     file, code, chip_index, lane_index, line_number;
    int     seg_pending;
    longint value, send, offset;
    string  text, keyword, word_text, what;
    logic [47:0] word;

    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("chip_model %0d: cannot open %s", CHIP, file_name);
      errors++;
      return 0;
    end

    offset      = 0;
    seg_pending = 0;
    line_number = 0;
    while (!$feof(file)) begin
      text = "";
      code = $fgets(text, file);
      if (code == 0)
        break;
      line_number++;
      keyword = "";
      code = $sscanf(text, "%s", keyword);
      if (code != 1 || keyword.substr(0, 0) == "#")
        continue;

      if (keyword == "offset") begin
        code = $sscanf(text, "offset %d %d", chip_index, value);
        if (chip_index == CHIP) begin
          offset      = value;
          seg_pending = 1;
        end
      end else if (keyword == "shutter") begin
        code = $sscanf(text, "shutter %s", what);
        if (what == "open" && seg_pending != 0) begin
          seg_kind.push_back(SEG_OPEN);
          seg_origin.push_back(0.0);
          seg_pending = 0;
        end
      end else if (keyword == "up") begin
        code = $sscanf(text, "up %d", chip_index);
        if (chip_index == CHIP && seg_pending != 0) begin
          seg_kind.push_back(SEG_POWER);
          seg_origin.push_back(0.0);
          seg_pending = 0;
        end
      end else if (keyword == "word") begin
        code = $sscanf(text, "word %d %d %d %s", chip_index, lane_index, send, word_text);
        if (code != 4) begin
          $display("chip_model %0d: unreadable line %0d of %s", CHIP, line_number, file_name);
          errors++;
        end else if (chip_index == CHIP) begin
          code = $sscanf(word_text, "%h", word);
          word_value.push_back(word);
          word_lane.push_back(lane_index);
          word_send.push_back(send - offset);
          word_seg.push_back(seg_kind.size() - 1);
          word_line.push_back(line_number);
          word_fate.push_back(FATE_PENDING);
          word_sent_ps.push_back(0.0);
        end
      end
    end
    $fclose(file);
    words_loaded = word_value.size();
    return seg_kind.size();
  endfunction

  function automatic real due_ps(input int index);
    return seg_origin[word_seg[index]] + real'(word_send[index]) * FINE_PS;
  endfunction

  // Starts the next segment of the given kind, if the stimulus has one.
  function automatic void start_segment(input int kind, input real at_ps);
    if (active_seg + 1 < seg_kind.size() && seg_kind[active_seg + 1] == kind) begin
      active_seg++;
      seg_origin[active_seg] = at_ps;
      note($sformatf("segment %0d starts", active_seg));
    end
  endfunction

  // ==========================================================================
  // Control from the testbench
  // ==========================================================================
  task automatic open_log(input string file_name);
    log_file = $fopen(file_name, "w");
  endtask

  task automatic power_on();
    powered   = 1'b1;
    prbs_mode = 1'b0;
    origin_ps = $realtime;
    start_segment(SEG_POWER, $realtime);
    note("power on");
  endtask

  task automatic power_off();
    powered = 1'b0;
    note("power off");
  endtask

  // The lanes go quiet for a while, with the chip clock and state kept.
  task automatic break_link(input real duration_ps);
    broken = 1'b1;
    note("link broken");
    #(duration_ps);
    broken = 1'b0;
    note("link restored");
  endtask

  // ==========================================================================
  // Error injection
  // ==========================================================================
  // A flip is armed per lane and fires on the first data character of a word
  // that qualifies. A comma flip takes only D28.5, which one flip turns into
  // K28.5.
  bit  flip_armed [2]  = '{1'b0, 1'b0};
  bit  comma_armed [2] = '{1'b0, 1'b0};
  bit  blind_armed [2] = '{1'b0, 1'b0};
  int  flips_done      = 0;
  int  blind_flips     = 0;
  int  comma_flips     = 0;

  // A line error waits for one character of the word on one stimulus line.
  // A code error flips the lowest bit that leaves no character of the code, a
  // disparity error sends the character's form of the other disparity, and a
  // comma error sends K28.5 in its place. A disparity error moves on to the
  // next character of the word when the character has one form only.
  typedef enum int {LINE_CODE, LINE_DISPARITY, LINE_COMMA} line_error_t;

  int          error_lines [$];
  int          error_positions [$];
  line_error_t error_kinds [$];
  int          word_flips      = 0;
  int          disparity_flips = 0;
  int          comma_inserts   = 0;
  int          errors_missed   = 0;

  task automatic arm_flip(input int lane_index);
    flip_armed[lane_index] = 1'b1;
  endtask

  task automatic arm_comma_flip(input int lane_index);
    comma_armed[lane_index] = 1'b1;
  endtask

  task automatic arm_word_flip(input int line_number, input int position);
    arm_line_error(line_number, position, int'(LINE_CODE));
  endtask

  task automatic arm_line_error(input int line_number, input int position, input int kind);
    error_lines.push_back(line_number);
    error_positions.push_back(position);
    error_kinds.push_back(line_error_t'(kind));
  endtask

  function automatic int line_error_at(input int line_number, input int character);
    foreach (error_lines[k])
      if (error_lines[k] == line_number && (character == error_positions[k] ||
          (error_kinds[k] == LINE_DISPARITY && character > error_positions[k])))
        return k;
    return -1;
  endfunction

  function automatic void line_error_done(input int entry);
    error_lines.delete(entry);
    error_positions.delete(entry);
    error_kinds.delete(entry);
  endfunction

  // A blind flip is hidden from the receiver view, so the checks that follow
  // the link rules must see words go missing.
  task automatic arm_blind_flip(input int lane_index);
    blind_armed[lane_index] = 1'b1;
  endtask

  function automatic logic [9:0] corrupt(input int lane_index, input logic [7:0] data,
                                         input logic [9:0] symbol, input int word, input int character,
                                         input logic disparity);
    logic [9:0] flipped;
    int         position;
    int         entry;
    logic       other;
    if (comma_armed[lane_index] && data == 8'hBC) begin
      for (int b = 0; b < 10; b++) begin
        flipped = symbol ^ (10'd1 << b);
        if (flipped == K28_5_MINUS || flipped == K28_5_PLUS) begin
          comma_armed[lane_index] = 1'b0;
          comma_flips++;
          note($sformatf("comma flip lane %0d line %0d: D28.5 %b to %b", lane_index,
                         word >= 0 ? word_line[word] : 0, symbol, flipped));
          return flipped;
        end
      end
    end
    entry = word >= 0 ? line_error_at(word_line[word], character) : -1;
    if (entry >= 0 && error_kinds[entry] == LINE_CODE) begin
      for (int b = 0; b < 10; b++) begin
        flipped = symbol ^ (10'd1 << b);
        if (classify(flipped, disparity) == CHAR_CODE) begin
          line_error_done(entry);
          word_flips++;
          note($sformatf("word flip lane %0d line %0d character %0d: %b to %b", lane_index,
                         word_line[word], character, symbol, flipped));
          return flipped;
        end
      end
    end
    if (entry >= 0 && error_kinds[entry] == LINE_DISPARITY) begin
      other    = !disparity;
      flipped  = encode(data, 1'b0, other);
      if (classify(flipped, disparity) == CHAR_DISPARITY) begin
        line_error_done(entry);
        disparity_flips++;
        note($sformatf("disparity error lane %0d line %0d character %0d: %b to %b", lane_index,
                       word_line[word], character, symbol, flipped));
        return flipped;
      end
      if (character == 5) begin
        line_error_done(entry);
        errors_missed++;
        note($sformatf("no disparity error possible on line %0d", word_line[word]));
      end
    end
    if (entry >= 0 && error_kinds[entry] == LINE_COMMA) begin
      flipped = disparity ? K28_5_PLUS : K28_5_MINUS;
      line_error_done(entry);
      comma_inserts++;
      note($sformatf("comma inside a word lane %0d line %0d character %0d: %b to %b", lane_index,
                     word_line[word], character, symbol, flipped));
      return flipped;
    end
    if (flip_armed[lane_index]) begin
      position = $urandom_range(9, 0);
      flipped  = symbol ^ (10'd1 << position);
      flip_armed[lane_index] = 1'b0;
      flips_done++;
      note($sformatf("bit flip lane %0d line %0d: %b to %b", lane_index,
                     word >= 0 ? word_line[word] : 0, symbol, flipped));
      return flipped;
    end
    return symbol;
  endfunction

  // ==========================================================================
  // Receiver view of the link rules
  // ==========================================================================
  // Follows every character as the receiver sees it and decides the fate of
  // each word by the framing and error rules of the link: an error discards
  // its word, the next word and every unconfirmed word, and a clean
  // unbalanced or disparity-specific character confirms
  // every word held so far. The receiver is taken to be framed.
  logic rx_disparity [2] = '{1'b0, 1'b0};
  int   held [2][$];
  bit   word_doomed [2] = '{1'b0, 1'b0};
  bit   doom_next [2] = '{1'b0, 1'b0};
  int   answer_fates [$];

  function automatic void settle(input int index, input int fate);
    if (index >= 0)
      word_fate[index] = fate;
    else if (index == UNKNOWN)
      answer_fates.push_back(fate);
  endfunction

  function automatic void doom_held(input int lane_index);
    while (held[lane_index].size() > 0)
      settle(held[lane_index].pop_front(), FATE_ERROR);
  endfunction

  function automatic void confirm_held(input int lane_index);
    while (held[lane_index].size() > 0)
      settle(held[lane_index].pop_front(), FATE_DELIVERED);
  endfunction

  // position -1 is a comma between words
  function automatic void receive(input int lane_index, input logic [9:0] symbol, input int position,
                         input int index, input logic [3:0] kind);
    char_class_t  verdict;
    bit           comma;
    verdict = classify(symbol, rx_disparity[lane_index]);
    comma   = is_comma[symbol];
    rx_disparity[lane_index] = disparity_after(symbol, rx_disparity[lane_index]);

    if (position < 0) begin
      if (comma && verdict == CHAR_GOOD)
        confirm_held(lane_index);
      else
        doom_held(lane_index);
      return;
    end

    if (position == 0) begin
      word_doomed[lane_index] = doom_next[lane_index];
      doom_next[lane_index]   = 1'b0;
    end

    if (comma) begin
      word_doomed[lane_index] = 1'b1;
      doom_next[lane_index]   = 1'b1;
      doom_held(lane_index);
    end else if (verdict != CHAR_GOOD) begin
      word_doomed[lane_index] = 1'b1;
      doom_next[lane_index]   = 1'b1;
      doom_held(lane_index);
    end else if (confirms(symbol)) begin
      confirm_held(lane_index);
    end

    if (position == 5) begin
      if (word_doomed[lane_index] || !(kind == 4'h9 || kind == 4'h6 || kind == 4'hC))
        settle(index, FATE_ERROR);
      else
        held[lane_index].push_back(index);
    end
  endfunction

  // ==========================================================================
  // Serializer
  // ==========================================================================
  logic [6:0]  prbs_state [2] = '{7'h7F, 7'h2B};
  logic        tx_disparity [2] = '{1'b0, 1'b0};
  logic [9:0]  symbol_out [2];
  int          bit_index [2] = '{10, 10};
  int          char_position [2] = '{-1, -1};
  int          char_word [2] = '{UNKNOWN, UNKNOWN};
  logic [47:0] current_word [2];
  int          since_comma [2] = '{0, 0};
  int          sent_words [2] = '{0, 0};
  bit          last_was_answer [2] = '{1'b0, 1'b0};

  // Once the words of its segment are used up the chip sends a marker of
  // its own every 1.5 us on lane 0, as a chip that keeps the marker interval
  // does between frames and after the last one.
  localparam real FILL_PS = 1_500_000.0;

  real         last_marker_ps = 0.0;
  int          fillers_sent   = 0;

  function automatic bit segment_done();
    int k;
    k = next_word[0] < next_word[1] ? next_word[0] : next_word[1];
    for (; k < words_loaded; k++) begin
      if (word_seg[k] > active_seg)
        break;
      if (word_fate[k] == FATE_PENDING)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // calibration answer, on lane 0
  bit          answer_pending = 1'b0;
  real         answer_arrival = 0.0;
  real         answer_earliest = 0.0;
  int          answers_sent = 0;

  // Skips words that fell due while the lane could not send them.
  function automatic void drop_due(input int lane_index, input real now_ps);
    int k;
    k = next_word[lane_index];
    while (k < words_loaded) begin
      if (word_lane[k] == lane_index && word_fate[k] == FATE_PENDING) begin
        if (word_seg[k] > active_seg || word_seg[k] < 0 || due_ps(k) > now_ps)
          break;
        word_fate[k] = FATE_UNSENT;
      end
      k++;
    end
    next_word[lane_index] = k;
  endfunction

  // Index of the next word of the lane if it is due, else -1.
  function automatic int due_word(input int lane_index, input real now_ps);
    int k;
    k = next_word[lane_index];
    while (k < words_loaded && (word_lane[k] != lane_index || word_fate[k] != FATE_PENDING))
      k++;
    next_word[lane_index] = k;
    if (k >= words_loaded || word_seg[k] > active_seg || word_seg[k] < 0)
      return -1;
    return (due_ps(k) <= now_ps) ? k : -1;
  endfunction

  // Picks the character that starts at now_ps.
  function automatic void next_character(input int lane_index, input real now_ps);
    logic [7:0]  data;
    logic [9:0]  symbol, line;
    int          index;
    longint      wait_bins;

    if (char_position[lane_index] >= 0 && char_position[lane_index] < 5) begin
      char_position[lane_index]++;
    end else begin
      // word boundary
      index = -1;
      char_position[lane_index] = -1;
      if (since_comma[lane_index] < COMMA_WORDS) begin
        if (lane_index == 0 && answer_pending && now_ps >= answer_earliest && !last_was_answer[0]) begin
          wait_bins = longint'($floor((now_ps - answer_arrival) / FINE_PS));
          current_word[0] = {4'hC, 12'(wait_bins), 4'h0, chip_time(answer_arrival), 10'h000};
          answer_pending  = 1'b0;
          answers_sent++;
          char_position[0] = 0;
          char_word[0]     = UNKNOWN;
          last_was_answer[0] = 1'b1;
          note($sformatf("answer wait %0d", wait_bins));
        end else begin
          index = due_word(lane_index, now_ps);
          if (index < 0 && lane_index == 0 && active_seg >= 0 && now_ps - last_marker_ps >= FILL_PS
              && segment_done()) begin
            current_word[0] = {4'h6, 16'h0000, chip_time(now_ps), 10'h000};
            last_marker_ps   = now_ps;
            fillers_sent++;
            char_position[0] = 0;
            char_word[0]     = FILLER;
            last_was_answer[0] = 1'b0;
          end else if (index >= 0) begin
            current_word[lane_index] = word_value[index];
            if (word_value[index][47:44] == 4'h6) begin
              current_word[lane_index][27:10] = chip_time(now_ps);
              word_value[index] = current_word[lane_index];
              last_marker_ps = now_ps;
            end
            word_sent_ps[index] = now_ps;
            word_fate[index]    = FATE_SENDING;
            char_position[lane_index] = 0;
            char_word[lane_index]     = index;
            last_was_answer[lane_index] = 1'b0;
          end
        end
      end
    end

    if (char_position[lane_index] < 0) begin
      symbol = encode(8'hBC, 1'b1, tx_disparity[lane_index]);
      since_comma[lane_index] = 0;
      last_was_answer[lane_index] = 1'b0;
      line = symbol;
      receive(lane_index, line, -1, UNKNOWN, 4'h0);
    end else begin
      data   = current_word[lane_index][47 - 8 * char_position[lane_index] -: 8];
      symbol = encode(data, 1'b0, tx_disparity[lane_index]);
      line   = corrupt(lane_index, data, symbol, char_word[lane_index], char_position[lane_index],
                       rx_disparity[lane_index]);
      receive(lane_index, line, char_position[lane_index], char_word[lane_index],
              current_word[lane_index][47:44]);
      if (blind_armed[lane_index] && char_position[lane_index] == 2 && char_word[lane_index] >= 0) begin
        line = symbol ^ 10'b0000100000;
        blind_armed[lane_index] = 1'b0;
        blind_flips++;
        note($sformatf("blind flip lane %0d line %0d", lane_index, word_line[char_word[lane_index]]));
      end
      if (char_position[lane_index] == 5) begin
        since_comma[lane_index]++;
        sent_words[lane_index]++;
      end
    end
    symbol_out[lane_index] = line;
  endfunction

  // A word cut short by a power-down or mode change never reaches the core.
  function automatic void cut_word(input int lane_index);
    if (char_position[lane_index] >= 0 && char_position[lane_index] < 5 && char_word[lane_index] >= 0)
      word_fate[char_word[lane_index]] = FATE_CUT;
    else if (char_position[lane_index] == 5 && word_fate[char_word[lane_index]] == FATE_SENDING)
      word_fate[char_word[lane_index]] = FATE_HELD;
    char_position[lane_index] = -1;
    bit_index[lane_index]     = 10;
    while (held[lane_index].size() > 0)
      settle(held[lane_index].pop_front(), FATE_HELD);
    rx_disparity[lane_index] = tx_disparity[lane_index];
    word_doomed[lane_index]  = 1'b0;
    doom_next[lane_index]    = 1'b0;
  endfunction

  function automatic logic line_bit(input int lane_index, input real now_ps);
    logic       value;
    logic [6:0] state;
    if (!powered || !reset_n || broken) begin
      if (bit_index[lane_index] != 10)
        cut_word(lane_index);
      drop_due(lane_index, now_ps);
      return 1'b0;
    end
    if (prbs_mode) begin
      if (bit_index[lane_index] != 10)
        cut_word(lane_index);
      drop_due(lane_index, now_ps);
      state = prbs_state[lane_index];
      value = prbs7_step(state);
      prbs_state[lane_index] = state;
      return value;
    end
    if (bit_index[lane_index] >= 10) begin
      next_character(lane_index, now_ps);
      bit_index[lane_index] = 0;
    end
    value = symbol_out[lane_index][9 - bit_index[lane_index]];
    bit_index[lane_index]++;
    return value;
  endfunction

  // ---------------------------------------------------------------- bit clock
  // Bit n leaves at origin + n P / 12, with P the measured reference period,
  // so rounding never accumulates. Each lane then adds its own delay and
  // jitter before the pin.
  real reference_period = 0.0;
  real reference_origin = 0.0;
  bit  clock_running    = 1'b0;

  function automatic real jitter();
    return (real'($urandom_range(2000, 0)) / 1000.0 - 1.0) * JITTER_PS;
  endfunction

  // The clock starts once three reference periods agree within 1 ps.
  initial begin : reference_lock
    real last, period;
    int  steady;
    @(posedge reference);
    last   = $realtime;
    period = 0.0;
    steady = 0;
    while (steady < 3) begin
      @(posedge reference);
      steady = ($realtime - last - period < 1.0 && period - ($realtime - last) < 1.0) ? steady + 1 : 0;
      period = $realtime - last;
      last   = $realtime;
    end
    reference_period = period;
    reference_origin = last;
    clock_running    = 1'b1;
  end

  task automatic drive_lane(input int lane_index, input real delay_ps);
    longint n;
    real    at_chip, at_pin;
    logic   value;
    wait (clock_running);
    n = 0;
    forever begin
      n++;
      at_chip = reference_origin + real'(n) * reference_period / 12.0;
      at_pin  = at_chip + delay_ps + jitter();
      if (at_pin > $realtime)
        #(at_pin - $realtime);
      value = line_bit(lane_index, at_chip);
      lane[lane_index] = value;
    end
  endtask

  initial drive_lane(0, LANE0_DELAY_PS);
  initial drive_lane(1, LANE1_DELAY_PS);

  // ==========================================================================
  // Shutter and calibration pulses
  // ==========================================================================
  // A level held past one and a half reference periods is an opening, and
  // chip time restarts at its edge. A single-cycle pulse is a calibration.
  real shutter_rise = 0.0;

  always @(posedge shutter) begin : opening_check
    real rise;
    rise         = $realtime;
    shutter_rise = rise;
    #37_500;
    if (shutter && shutter_rise == rise && powered && reset_n) begin
      origin_ps = rise;
      openings++;
      start_segment(SEG_OPEN, rise);
      note($sformatf("opening %0d", openings));
    end
  end

  always @(negedge shutter) begin
    if ($realtime - shutter_rise < 37_500.0 && powered && reset_n) begin
      answer_arrival  = shutter_rise;
      answer_earliest = shutter_rise + ANSWER_DELAY_PS;
      answer_pending  = 1'b1;
      note("calibration pulse");
    end
  end

  // ==========================================================================
  // Serial control bus
  // ==========================================================================
  // SPI mode 0, 16-bit frames MSB first: write, register, data. Register 0x01
  // is MODE. Every other register reads 0.
  logic [15:0] frame_in;
  logic [7:0]  frame_out;
  int          frame_bits;
  int          mode_frames = 0;

  always @(negedge sel_n) begin
    frame_bits = 0;
    frame_in   = '0;
  end

  always @(posedge sel_n) begin
    miso_enable = 1'b0;
    if (frame_bits == 16 && powered && reset_n) begin
      if (frame_in[15] && frame_in[14:8] == 7'h01) begin
        mode_frames++;
        note($sformatf("MODE %0d", frame_in[0]));
        fork
          begin : switch_mode
            bit level;
            level = frame_in[0];
            #(MODE_SWITCH_PS);
            if (powered && prbs_mode != level) begin
              prbs_mode = level;
              if (!level)
                data_since = $realtime;
              note(level ? "PRBS-7" : "data");
            end
          end
        join_none
      end
    end
  end

  always @(posedge sclk) begin
    if (!sel_n) begin
      frame_in = {frame_in[14:0], mosi};
      frame_bits++;
      if (frame_bits == 8)
        frame_out = (frame_in[6:0] == 7'h01) ? {7'd0, prbs_mode} : 8'h00;
    end
  end

  always @(negedge sclk) begin
    if (!sel_n && powered && reset_n && frame_bits >= 8 && frame_bits < 16) begin
      miso_enable <= #(MISO_DELAY_PS) 1'b1;
      miso        <= #(MISO_DELAY_PS) frame_out[15 - frame_bits];
    end
  end

  // ==========================================================================
  // Word log
  // ==========================================================================
  // One line per stimulus word (its line number and fate), then the fates of
  // the calibration answers.
  task automatic write_fates(input string file_name);
    int    file;
    string fate_name [7] = '{"pending", "delivered", "error", "unsent", "cut", "held", "sending"};
    file = $fopen(file_name, "w");
    for (int k = 0; k < words_loaded; k++)
      $fdisplay(file, "word %0d %0d %s %0.0f %0d %h", CHIP, word_line[k], fate_name[word_fate[k]],
                word_sent_ps[k], word_lane[k], word_value[k]);
    for (int k = 0; k < answer_fates.size(); k++)
      $fdisplay(file, "answer %0d %s", CHIP, fate_name[answer_fates[k]]);
    $fclose(file);
  endtask

  // The held words at the end are confirmed by the commas that follow.
  function automatic int count_fate(input int fate);
    int count;
    count = 0;
    for (int k = 0; k < words_loaded; k++)
      count += int'(word_fate[k] == fate);
    return count;
  endfunction

endmodule
