// ============================================================================
// lane_receiver.sv  --  one lane: tap, PRBS check, framing, decode, hold
// ============================================================================
module lane_receiver
  import ccu_pkg::*;
#(
  parameter int HOLD_WORDS = 2
) (
  input  logic        clk,
  input  logic        rst,

  // I/O ring
  input  logic [3:0]  lane_bits,
  output logic        delay_load_n,
  output logic        delay_move,
  output logic        delay_direction,
  input  logic        delay_cflag,

  // training controller
  input  logic        tap_reload,
  input  logic [6:0]  tap_target,
  input  logic        tap_down,
  output logic [6:0]  tap,
  output logic        tap_settled,
  output logic        tap_at_end,
  input  logic        check_clear,
  output logic        check_pass,
  output logic        active,
  input  logic        activity_clear,
  input  logic        words_enable,
  input  logic        loss_enable,
  output logic        aligned,
  output logic        lost,

  // settings
  input  logic [7:0]  loss_errors,
  input  logic [15:0] loss_silence,

  // time base
  input  logic        activity_tick,

  // shared decode table
  output logic [9:0]  symbol,
  input  logic [15:0] entry,

  // words towards the crossing
  output link_word_t  word,
  output logic        word_valid,
  input  logic        word_ready,

  // calibration answers
  output logic        answer_valid,
  output logic [1:0]  answer_bit,
  output logic        answer_confirmed,
  output logic        answer_dropped,

  // time markers, timed like the answers
  output logic        marker_valid,

  // counter pulses
  output logic        link_error,
  output logic        link_lost,
  output logic        overflow
);

  localparam int         SLOTS       = HOLD_WORDS + 1;
  localparam logic [9:0] COMMA_MINUS = 10'b0011111010;
  localparam logic [9:0] COMMA_PLUS  = 10'b1100000101;

  // ==========================================================================
  // Input register and training checks
  // ==========================================================================
  logic [3:0] bits;
  logic       prbs_error, prbs_toggled;
  logic       check_clean, check_toggled;

  always_ff @(posedge clk)
    bits <= lane_bits;

  prbs7_check prbs (
    .clk     (clk),
    .bits    (bits),
    .error   (prbs_error),
    .toggled (prbs_toggled)
  );

  always_ff @(posedge clk) begin
    if (check_clear) begin
      check_clean   <= 1'b1;
      check_toggled <= 1'b0;
    end else begin
      check_clean   <= check_clean & ~prbs_error;
      check_toggled <= check_toggled | prbs_toggled;
    end
  end

  assign check_pass = check_clean & check_toggled;

  // Activity over two 64-cycle windows. The history is cleared when either
  // lane of the chip is lost, so a chip that has just died does not start
  // the next attempt on the history of its other lane.
  logic [1:0] activity_windows;
  logic       activity_seen;

  always_ff @(posedge clk) begin
    if (rst || activity_clear) begin
      activity_windows <= '0;
      activity_seen    <= 1'b0;
    end else begin
      if (activity_tick) begin
        activity_windows <= {activity_windows[0], activity_seen | prbs_toggled};
        activity_seen    <= 1'b0;
      end else begin
        activity_seen <= activity_seen | prbs_toggled;
      end
    end
  end

  assign active = &activity_windows;

  // ==========================================================================
  // Delay tap
  // ==========================================================================
  // A step is two cycles, MOVE high then low. DIRECTION changes only in a
  // cycle of its own before the first step, so it is steady around every
  // MOVE edge.
  logic step_high;
  logic reload_pending;

  // The counts of this lane are stepped in gates. nextpnr adds two feed
  // cells to every carry chain, which costs more than a short chain saves.
  function automatic logic [6:0] step(input logic [6:0] value, input logic down);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 7; i++) begin
      step[i] = value[i] ^ carry;
      carry   = carry & (value[i] ^ down);
    end
  endfunction

  function automatic logic [15:0] count_up(input logic [15:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 16; i++) begin
      count_up[i] = value[i] ^ carry;
      carry       = carry & value[i];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      tap             <= '0;
      step_high       <= 1'b0;
      reload_pending  <= 1'b1;
      delay_load_n    <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
    end else if (tap_reload || reload_pending) begin
      tap            <= '0;
      step_high      <= 1'b0;
      reload_pending <= tap_reload;
      delay_load_n   <= ~tap_reload;
      delay_move     <= 1'b0;
    end else begin
      delay_load_n <= 1'b1;
      if (step_high) begin
        delay_move <= 1'b0;
        step_high  <= 1'b0;
      end else if (tap != tap_target) begin
        if (delay_direction != tap_down) begin
          delay_direction <= tap_down;
        end else begin
          delay_move <= 1'b1;
          step_high  <= 1'b1;
          tap        <= step(tap, delay_direction);
        end
      end
    end
  end

  assign tap_settled = (tap == tap_target) && !step_high && !reload_pending && delay_load_n;

  always_ff @(posedge clk)
    tap_at_end <= (tap == 7'd127) || (delay_cflag && tap[6]);

  // ==========================================================================
  // Framing (stage A)
  // ==========================================================================
  // window[0] is the newest bit; a character ending at age k is
  // window[k+9:k] with its first bit on top. Commas are found one stage
  // earlier to keep the search out of the framing path.
  //
  // Each framing is a one-hot ring over the ten bit phases. A set bit k
  // below 4 means that a character ends at age k in this cycle, and the
  // ring turns by four bits a cycle, so no adder sits in the framing loop.
  logic [12:0] recent;
  logic [12:0] window;
  logic [3:0]  comma_here;
  logic        framed;
  logic [9:0]  ring;
  logic [5:0]  position;
  logic        candidate;
  logic [9:0]  candidate_ring;
  logic [5:0]  candidate_position;

  always_ff @(posedge clk) begin
    recent <= {recent[8:0], bits[0], bits[1], bits[2], bits[3]};
    window <= recent;
    for (int k = 0; k < 4; k++)
      comma_here[k] <= (recent[k+9 -: 10] == COMMA_MINUS) || (recent[k+9 -: 10] == COMMA_PLUS);
  end

  function automatic logic [9:0] turn(input logic [9:0] phases);
    return {phases[5:0], phases[9:6]};
  endfunction

  // character counts within a word are one-hot as well
  function automatic logic [5:0] advance(input logic [5:0] characters);
    return {characters[4:0], characters[5]};
  endfunction

  // age of the one set bit among ages 1 to 3, or 0
  function automatic logic [1:0] age_of(input logic [2:0] upper);
    return {upper[1] | upper[2], upper[0] | upper[2]};
  endfunction

  logic [1:0] end_age, candidate_age;
  logic       char_end, candidate_end;
  logic       end_comma, candidate_comma;
  logic       boundary_comma, agree;
  logic [3:0] stray;

  assign char_end        = framed && |ring[3:0];
  assign end_age         = age_of(ring[3:1]);
  assign end_comma       = |(ring[3:0] & comma_here);
  assign candidate_end   = candidate && |candidate_ring[3:0];
  assign candidate_age   = age_of(candidate_ring[3:1]);
  assign candidate_comma = |(candidate_ring[3:0] & comma_here);
  assign boundary_comma  = char_end && end_comma && position[0];

  // A comma in the last character of a word seeds a candidate equal to the
  // present framing. The next boundary comma then confirms the held words
  // as any boundary comma does, and is not taken as a reframe.
  assign agree           = candidate_end && candidate_comma && candidate_position[0] && !boundary_comma;

  // A comma anywhere but a word boundary of the present framing seeds a new
  // candidate one cycle later, eight bits on in the ring. Its first boundary
  // cannot fall in that cycle, and no other comma can lie within four bits.
  logic [3:0] stray_late;

  always_comb
    for (int k = 0; k < 4; k++)
      stray[k] = comma_here[k] && !(boundary_comma && ring[k]) && !(agree && candidate_ring[k]);

  always_ff @(posedge clk)
    stray_late <= (rst || !words_enable) ? '0 : stray;

  // character picks, one cycle ahead of the symbol they select
  logic        pick_valid;
  logic        pick_restart;
  logic        pick_comma;
  logic        pick_upper;
  logic        pick_first;
  logic        pick_last;

  always_ff @(posedge clk) begin
    pick_valid   <= 1'b0;
    pick_restart <= 1'b0;
    ring <= turn(ring);

    if (rst || !words_enable) begin
      framed    <= 1'b0;
      position  <= 6'b000001;
      candidate <= 1'b0;
    end else if (agree) begin
      // second comma on the candidate boundary: adopt it
      framed        <= 1'b1;
      ring          <= turn(candidate_ring);
      position      <= 6'b000001;
      candidate     <= 1'b0;
      pick_valid    <= 1'b1;
      pick_restart  <= 1'b1;
      pick_comma    <= 1'b1;
      pick_upper    <= candidate_age[1];
      pick_first    <= 1'b1;
      pick_last     <= 1'b0;
    end else begin
      if (char_end) begin
        pick_valid    <= 1'b1;
        pick_comma    <= end_comma;
        pick_upper    <= end_age[1];
        pick_first    <= position[0];
        pick_last     <= position[5];
        // Bit of the last character's end within its cycle. It holds until
        // the next word ends, so the round-trip timer reads it with
        // answer_valid five cycles later.
        if (position[5])
          answer_bit <= ~end_age;
        if (!boundary_comma)
          position <= advance(position);
      end

      if (|stray_late)
        candidate <= 1'b1;
      else if (boundary_comma)
        candidate <= 1'b0;
    end
  end

  // The candidate counters ignore an adoption, which clears the candidate.
  always_ff @(posedge clk) begin
    if (|stray_late) begin
      candidate_position <= 6'b000001;
      candidate_ring     <= {stray_late[1:0], 6'b000000, stray_late[3:2]};
    end else begin
      candidate_ring <= turn(candidate_ring);
      if (candidate_end)
        candidate_position <= advance(candidate_position);
    end
  end

  // table address and lookup delay
  logic [11:0] window_late;
  logic        shift_odd;
  logic        a_valid;
  logic        a_restart;
  logic        a_comma;
  logic        a_first;
  logic        a_last;
  logic        lookup_valid;
  logic        lookup_restart;
  logic        lookup_comma;
  logic        lookup_first;
  logic        lookup_last;

  // The character is taken in two shifts, by the low age bit as the window
  // is registered and by the high bit after it.
  assign shift_odd = agree ? candidate_age[0] : end_age[0];
  assign symbol    = pick_upper ? window_late[11:2] : window_late[9:0];

  always_ff @(posedge clk) begin
    window_late     <= shift_odd ? window[12:1] : window[11:0];
    a_valid         <= pick_valid && words_enable && !rst;
    a_restart       <= pick_restart;
    a_comma         <= pick_comma;
    a_first         <= pick_first;
    a_last          <= pick_last;
    lookup_valid    <= a_valid && words_enable && !rst;
    lookup_restart  <= a_restart;
    lookup_comma    <= a_comma;
    lookup_first    <= a_first;
    lookup_last     <= a_last;
  end

  // ==========================================================================
  // Decode (stage B)
  // ==========================================================================
  // The table entry of the symbol taken in stage A arrives from the shared
  // EBR two cycles later, together with the lookup copies.
  // A restart takes the running disparity from the adopted comma itself.
  logic       disparity;
  logic       disparity_in;
  logic       code_error, disparity_error, disparity_next, unbalanced;
  logic [7:0] decoded;

  assign disparity_in    = lookup_restart ? entry[9] : disparity;
  assign decoded         = entry[7:0];
  assign code_error      = entry[10];
  assign disparity_error = disparity_in ? entry[12] : entry[11];
  assign disparity_next  = disparity_in ? entry[14] : entry[13];
  assign unbalanced      = entry[15];

  logic        b_valid;
  logic        b_restart;
  logic        b_comma;
  logic        b_error;
  logic        b_checked;
  logic [7:0]  b_data;
  logic        b_first;
  logic        b_last;

  always_ff @(posedge clk) begin
    b_valid <= lookup_valid && words_enable && !rst;
    if (lookup_valid)
      disparity <= disparity_next;
    b_restart  <= lookup_restart;
    b_comma    <= lookup_comma && lookup_first;
    b_error    <= code_error || disparity_error || (lookup_comma && !lookup_first);
    b_checked  <= unbalanced;
    b_data     <= decoded;
    b_first    <= lookup_first;
    b_last     <= lookup_last;
  end

  // ==========================================================================
  // Words, errors and loss (stage C)
  // ==========================================================================
  logic [47:0] partial;
  logic        word_bad;
  logic        discard_next;
  logic        confirm, doom;
  logic        push;
  logic        push_error;
  logic        error_event;
  logic        good_word;
  logic        good_comma;
  logic [3:0]  complete_type;

  function automatic logic known_type(input logic [3:0] kind);
    return kind == WORD_HIT || kind == WORD_MARKER || kind == WORD_CALIB;
  endfunction

  // type of the word that the present character completes
  assign complete_type = partial[39:36];

  always_comb begin
    confirm     = 1'b0;
    doom        = 1'b0;
    push        = 1'b0;
    push_error  = 1'b0;
    error_event = 1'b0;
    good_word   = 1'b0;
    good_comma  = 1'b0;

    if (b_valid) begin
      if (b_restart) begin
        doom = 1'b1;
      end else if (b_comma && !b_error) begin
        confirm    = 1'b1;
        good_comma = 1'b1;
      end else if (b_error) begin
        doom        = 1'b1;
        error_event = b_comma || b_last;
      end else if (b_checked) begin
        confirm = 1'b1;
      end

      if (!b_restart && !b_comma && b_last) begin
        push = 1'b1;
        if (word_bad || b_error) begin
          push_error  = 1'b1;
          error_event = 1'b1;
        end else if (discard_next) begin
          push_error = 1'b1;
        end else if (!known_type(complete_type)) begin
          push_error  = 1'b1;
          error_event = 1'b1;
        end else begin
          good_word = 1'b1;
        end
      end
    end
  end

  // The whole word stays in partial for the cycle after the push, because
  // characters are at least two cycles apart, and the hold loads it there.
  always_ff @(posedge clk)
    if (b_valid && !b_restart && !b_comma)
      partial <= {partial[39:0], b_data};

  always_ff @(posedge clk) begin
    if (rst || !words_enable) begin
      word_bad     <= 1'b0;
      discard_next <= 1'b0;
    end else if (b_valid) begin
      if (b_restart) begin
        word_bad <= 1'b0;
      end else if (b_comma) begin
        discard_next <= discard_next | b_error;
      end else begin
        if (b_first) begin
          word_bad <= b_error;
        end else begin
          word_bad <= word_bad | b_error;
        end
        if (b_last)
          discard_next <= word_bad | b_error;
      end
    end
  end

  // The hold acts one cycle later, so the decisions are registered here.
  logic confirm_late, doom_late, push_late, push_waiting_late;
  logic push_error_late;

  always_ff @(posedge clk) begin
    confirm_late      <= confirm;
    doom_late         <= doom;
    push_late         <= push && !rst;
    push_waiting_late <= push && !rst && !push_error;
    push_error_late   <= push_error;
  end

  // calibration answer of the word just completed
  always_ff @(posedge clk)
    answer_valid <= push && !push_error && complete_type == WORD_CALIB;

  always_ff @(posedge clk)
    marker_valid <= push && !push_error && complete_type == WORD_MARKER;

  // loss monitor
  // error_rank holds the count that the next error will reach, so the limit
  // compare needs no adder.
  logic [7:0]  error_rank;
  logic [8:0]  good_run;
  logic        run_full;
  logic [15:0] silence;

  // Each counter has one clear condition and one count enable, so the
  // clears map onto the flip-flop resets.
  logic monitor_off;
  logic rank_clear;
  logic run_clear;
  logic silence_clear;

  // The run of good words is counted by a nine-bit LFSR (x^9 + x^5 + 1),
  // which needs no carry chain. Its state after 255 steps marks the count
  // that the 256th good word completes.
  localparam logic [8:0] RUN_START = 9'h1FF;

  function automatic logic [8:0] run_step(input logic [8:0] state);
    return {state[7:0], state[8] ^ state[4]};
  endfunction

  function automatic logic [8:0] run_after(input int steps);
    logic [8:0] state;
    state = RUN_START;
    for (int i = 0; i < steps; i++)
      state = run_step(state);
    return state;
  endfunction

  localparam logic [8:0] RUN_LAST = run_after(255);

  assign monitor_off   = rst || !loss_enable;
  assign run_full      = good_run == RUN_LAST;
  assign rank_clear    = monitor_off || (!error_event && good_word && run_full);
  assign run_clear     = monitor_off || error_event || (good_word && run_full);
  assign silence_clear = monitor_off || good_comma || good_word;

  always_ff @(posedge clk) begin
    if (rank_clear)
      error_rank <= 8'd1;
    else if (error_event)
      error_rank <= 8'(count_up(16'(error_rank)));

    if (run_clear)
      good_run <= RUN_START;
    else if (good_word)
      good_run <= run_step(good_run);

    silence <= silence_clear ? '0 : count_up(silence);
    lost    <= !monitor_off && ((error_event && error_rank == loss_errors) || silence == loss_silence);
  end

  // ==========================================================================
  // Hold until confirmed
  // ==========================================================================
  // A word stays unconfirmed until a later unbalanced sub-block decodes
  // cleanly, because only that proves the running disparity up to its last
  // bit. The hold is a chain that ripples towards stage 0, so every stage
  // loads from one source and needs no multiplexer. A pop only empties
  // stage 0, and the chain closes up in the next cycle, which keeps the
  // FIFO ready off the load enables.
  //
  // A stage holds a word (full), which may still wait for its confirmation.
  // The fate of a word that no longer waits is confirmed, error or lost. The
  // fate bits of a waiting word are rewritten every cycle from the events, so
  // they are right in the cycle that it stops waiting.
  link_word_t       slot_word [SLOTS];
  logic [SLOTS-1:0] slot_full, slot_waiting, slot_error, slot_lost;
  logic [SLOTS-1:0] next_waiting, next_error, next_lost;
  logic [SLOTS-1:0] frees;
  logic [SLOTS-1:0] oldest_waiting;
  logic [SLOTS:0]   unconfirmed;
  logic             settled_out;
  logic             pop;
  logic             release_oldest;

  assign word        = slot_word[0];
  assign settled_out = slot_full[0] && !slot_waiting[0];
  assign word_valid  = settled_out && !slot_error[0] && !slot_lost[0];
  assign pop         = settled_out && (slot_error[0] || slot_lost[0] || word_ready);

  // one-hot count of the waiting words, oldest waiting word, free stages
  always_comb begin
    logic earlier;
    unconfirmed = 1;
    earlier     = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_waiting[i])
        unconfirmed = unconfirmed << 1;
      oldest_waiting[i] = slot_waiting[i] && !earlier;
      earlier           = earlier || slot_waiting[i];
      if (i == 0)
        frees[i] = !slot_full[i];
      else
        frees[i] = !slot_full[i] || frees[i-1];
    end
  end

  // Counted before this cycle's events: a confirmation, an error or a loss
  // leaves nothing waiting, and then no word has to be released.
  assign release_oldest = push_waiting_late && unconfirmed[HOLD_WORDS] && !confirm_late && !doom_late &&
                          words_enable;

  // a released word is confirmed, which the fate bits already say
  always_comb
    for (int i = 0; i < SLOTS; i++) begin
      next_waiting[i] = slot_waiting[i] && words_enable && !doom_late && !confirm_late &&
                        !(release_oldest && oldest_waiting[i]);
      next_error[i]   = slot_waiting[i] ? words_enable && doom_late : slot_error[i];
      next_lost[i]    = slot_waiting[i] ? !words_enable : slot_lost[i];
    end

  always_ff @(posedge clk) begin
    link_error       <= pop && slot_error[0];
    link_lost        <= pop && slot_lost[0];
    answer_confirmed <= pop && !slot_error[0] && !slot_lost[0] && slot_word[0][47:44] == WORD_CALIB;
    answer_dropped   <= pop && (slot_error[0] || slot_lost[0]) && slot_word[0][47:44] == WORD_CALIB;
    overflow         <= push_late && !frees[SLOTS-1];

    for (int i = 0; i < SLOTS; i++) begin
      if (!frees[i]) begin
        slot_full[i]    <= !(i == 0 && pop);
        slot_waiting[i] <= next_waiting[i];
        slot_error[i]   <= next_error[i];
        slot_lost[i]    <= next_lost[i];
      end else if (i < SLOTS - 1) begin
        slot_word[i]    <= slot_word[i < SLOTS - 1 ? i+1 : i];
        slot_full[i]    <= slot_full[i < SLOTS - 1 ? i+1 : i];
        slot_waiting[i] <= next_waiting[i < SLOTS - 1 ? i+1 : i];
        slot_error[i]   <= next_error[i < SLOTS - 1 ? i+1 : i];
        slot_lost[i]    <= next_lost[i < SLOTS - 1 ? i+1 : i];
      end else begin
        slot_word[i]    <= partial;
        slot_full[i]    <= push_late;
        slot_waiting[i] <= push_waiting_late;
        slot_error[i]   <= push_error_late;
        slot_lost[i]    <= 1'b0;
      end
    end

    if (rst) begin
      slot_full    <= '0;
      slot_waiting <= '0;
    end
  end

  assign aligned = framed;

endmodule
