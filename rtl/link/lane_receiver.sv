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
  output logic [6:0]  tap,
  output logic        tap_settled,
  output logic        tap_at_end,
  input  logic        check_clear,
  output logic        check_pass,
  output logic        active,
  input  logic        words_enable,
  input  logic        loss_enable,
  output logic        aligned,
  output logic        lost,

  // settings
  input  logic [7:0]  loss_errors,
  input  logic [15:0] loss_silence,

  // time base
  input  logic [15:0] cycle_count,

  // shared decode table
  output logic [9:0]  symbol,
  input  logic [15:0] entry,

  // words towards the crossing
  output link_word_t  word,
  output logic        word_valid,
  input  logic        word_ready,

  // calibration answers
  output logic        answer_valid,
  output logic [17:0] answer_stamp,
  output logic [11:0] answer_wait,
  output logic        answer_confirmed,
  output logic        answer_dropped,

  // counter pulses
  output logic        link_error,
  output logic        link_lost,
  output logic        overflow
);

  localparam int         SLOTS       = HOLD_WORDS + 1;
  localparam int         COUNT_W     = $clog2(SLOTS + 1);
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

  // activity over two 64-cycle windows, forgotten on loss so that a chip
  // that has just died does not start the next attempt
  logic [5:0] activity_cycle;
  logic [1:0] activity_windows;
  logic       activity_seen;

  always_ff @(posedge clk) begin
    if (rst || lost) begin
      activity_cycle   <= '0;
      activity_windows <= '0;
      activity_seen    <= 1'b0;
    end else begin
      activity_cycle <= activity_cycle + 6'd1;
      if (activity_cycle == '1) begin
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
  // A step holds DIRECTION for a cycle before and after the MOVE edge.
  logic [1:0] step_phase;
  logic       reload_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap             <= '0;
      step_phase      <= '0;
      reload_pending  <= 1'b1;
      delay_load_n    <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
    end else if (tap_reload || reload_pending) begin
      tap            <= '0;
      step_phase     <= '0;
      reload_pending <= tap_reload;
      delay_load_n   <= ~tap_reload;
      delay_move     <= 1'b0;
    end else begin
      delay_load_n <= 1'b1;
      case (step_phase)
        2'd0: if (tap != tap_target) begin
          delay_direction <= tap > tap_target;
          step_phase      <= 2'd1;
        end
        2'd1: begin
          delay_move <= 1'b1;
          step_phase <= 2'd2;
        end
        2'd2: begin
          delay_move <= 1'b0;
          tap        <= delay_direction ? tap - 7'd1 : tap + 7'd1;
          step_phase <= 2'd3;
        end
        default: step_phase <= 2'd0;
      endcase
    end
  end

  assign tap_settled = (tap == tap_target) && (step_phase == 2'd0) && !reload_pending && delay_load_n;
  assign tap_at_end  = (tap == 7'd127) || (delay_cflag && tap[6]);

  // ==========================================================================
  // Framing (stage A)
  // ==========================================================================
  // window[0] is the newest bit; a character ending at age k is
  // window[k+9:k] with its first bit on top. Commas are found one stage
  // earlier to keep the search out of the framing path.
  logic [12:0] recent;
  logic [12:0] window;
  logic [3:0]  comma_here;
  logic        framed;
  logic [3:0]  fill;
  logic [2:0]  position;
  logic        candidate;
  logic [3:0]  candidate_fill;
  logic [2:0]  candidate_position;

  always_ff @(posedge clk) begin
    recent <= {recent[8:0], bits[0], bits[1], bits[2], bits[3]};
    window <= recent;
    for (int k = 0; k < 4; k++)
      comma_here[k] <= (recent[k+9 -: 10] == COMMA_MINUS) || (recent[k+9 -: 10] == COMMA_PLUS);
  end

  logic [3:0] fill_total, candidate_total;
  logic [1:0] end_age, candidate_age;
  logic       char_end, candidate_end;
  logic       boundary_comma, agree;
  logic [3:0] stray;

  assign fill_total      = fill + 4'd4;
  assign char_end        = framed && fill_total >= 4'd10;
  assign end_age         = 2'(fill_total - 4'd10);
  assign candidate_total = candidate_fill + 4'd4;
  assign candidate_end   = candidate && candidate_total >= 4'd10;
  assign candidate_age   = 2'(candidate_total - 4'd10);
  assign boundary_comma  = char_end && comma_here[end_age] && position == 3'd0;
  assign agree           = candidate_end && comma_here[candidate_age] && candidate_position == 3'd0;

  // A comma anywhere but a word boundary of the present framing seeds a new
  // candidate. Two commas can never sit within four bits of each other.
  always_comb
    for (int k = 0; k < 4; k++)
      stray[k] = comma_here[k] && !(boundary_comma && end_age == 2'(k)) &&
                 !(agree && candidate_age == 2'(k));

  // Stamps count bit periods and mark the last bit of the character, so the
  // first bit of a word lies nine bits earlier.

  // character picks, one cycle ahead of the symbol they select
  logic        pick_valid;
  logic        pick_restart;
  logic        pick_comma;
  logic [1:0]  pick_age;
  logic [2:0]  pick_position;
  logic [17:0] pick_stamp;

  always_ff @(posedge clk) begin
    pick_valid   <= 1'b0;
    pick_restart <= 1'b0;

    if (rst || !words_enable) begin
      framed    <= 1'b0;
      fill      <= '0;
      position  <= '0;
      candidate <= 1'b0;
    end else if (agree) begin
      // second comma on the candidate boundary: adopt it
      framed     <= 1'b1;
      fill       <= 4'(candidate_age);
      position   <= '0;
      candidate  <= 1'b0;
      pick_valid    <= 1'b1;
      pick_restart  <= 1'b1;
      pick_comma    <= 1'b1;
      pick_age      <= candidate_age;
      pick_position <= '0;
      pick_stamp    <= {cycle_count, ~candidate_age};
    end else begin
      if (char_end) begin
        fill       <= 4'(end_age);
        pick_valid    <= 1'b1;
        pick_comma    <= comma_here[end_age];
        pick_age      <= end_age;
        pick_position <= position;
        pick_stamp    <= {cycle_count, ~end_age};
        if (!boundary_comma)
          position <= (position == 3'd5) ? 3'd0 : position + 3'd1;
      end else if (framed) begin
        fill <= fill_total;
      end

      if (|stray) begin
        candidate          <= 1'b1;
        candidate_position <= '0;
        for (int k = 0; k < 4; k++)
          if (stray[k])
            candidate_fill <= 4'(k);
      end else if (boundary_comma) begin
        candidate <= 1'b0;
      end else if (candidate_end) begin
        candidate_fill     <= 4'(candidate_age);
        candidate_position <= (candidate_position == 3'd5) ? 3'd0 : candidate_position + 3'd1;
      end else begin
        candidate_fill <= candidate_total;
      end
    end
  end

  // stage A: the picked symbol goes to the decode table
  logic [12:0] window_late;
  logic        a_valid;
  logic        a_restart;
  logic        a_comma;
  logic [2:0]  a_position;
  logic [17:0] a_stamp;

  assign symbol = window_late[4'(pick_age) + 4'd9 -: 10];

  always_ff @(posedge clk) begin
    window_late <= window;
    a_valid     <= pick_valid && words_enable && !rst;
    a_restart   <= pick_restart;
    a_comma     <= pick_comma;
    a_position  <= pick_position;
    a_stamp     <= pick_stamp;
  end

  // ==========================================================================
  // Decode (stage B)
  // ==========================================================================
  // The table entry of the symbol taken in stage A arrives from the shared
  // EBR in this cycle.
  // A restart takes the running disparity from the adopted comma itself.
  logic       disparity;
  logic       disparity_in;
  logic       code_error, disparity_error, disparity_next, unbalanced;
  logic [7:0] decoded;

  assign disparity_in    = a_restart ? entry[9] : disparity;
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
  logic [2:0]  b_position;
  logic [17:0] b_stamp;

  always_ff @(posedge clk) begin
    b_valid <= a_valid && words_enable && !rst;
    if (a_valid)
      disparity <= disparity_next;
    b_restart  <= a_restart;
    b_comma    <= a_comma && a_position == 3'd0;
    b_error    <= code_error || disparity_error || (a_comma && a_position != 3'd0);
    b_checked  <= unbalanced;
    b_data     <= decoded;
    b_position <= a_position;
    b_stamp    <= a_stamp;
  end

  // ==========================================================================
  // Words, errors and loss (stage C)
  // ==========================================================================
  logic [39:0] partial;
  logic [17:0] word_stamp;
  logic        word_bad;
  logic        discard_next;
  logic        confirm, doom;
  logic        push;
  logic [2:0]  push_state;
  link_word_t  push_word;
  logic        error_event;
  logic        good_word;
  logic        good_comma;
  logic [47:0] complete;

  localparam logic [2:0] SLOT_EMPTY       = 3'd0;
  localparam logic [2:0] SLOT_UNCONFIRMED = 3'd1;
  localparam logic [2:0] SLOT_CONFIRMED   = 3'd2;
  localparam logic [2:0] SLOT_ERROR       = 3'd3;
  localparam logic [2:0] SLOT_LOST        = 3'd4;

  function automatic logic known_type(input logic [3:0] kind);
    return kind == WORD_HIT || kind == WORD_MARKER || kind == WORD_CALIB;
  endfunction

  assign complete = {partial, b_data};

  always_comb begin
    confirm     = 1'b0;
    doom        = 1'b0;
    push        = 1'b0;
    push_state  = SLOT_UNCONFIRMED;
    push_word   = complete;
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
        error_event = b_comma || (b_position == 3'd5);
      end else if (b_checked) begin
        confirm = 1'b1;
      end

      if (!b_restart && !b_comma && b_position == 3'd5) begin
        push = 1'b1;
        if (word_bad || b_error) begin
          push_state  = SLOT_ERROR;
          error_event = 1'b1;
        end else if (discard_next) begin
          push_state = SLOT_ERROR;
        end else if (!known_type(complete[47:44])) begin
          push_state  = SLOT_ERROR;
          error_event = 1'b1;
        end else begin
          good_word = 1'b1;
        end
      end
    end
  end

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
        partial <= {partial[31:0], b_data};
        if (b_position == 3'd0) begin
          word_stamp <= b_stamp;
          word_bad   <= b_error;
        end else begin
          word_bad <= word_bad | b_error;
        end
        if (b_position == 3'd5)
          discard_next <= word_bad | b_error;
      end
    end
  end

  // calibration answer of the word just completed
  always_ff @(posedge clk) begin
    answer_valid <= push && push_state == SLOT_UNCONFIRMED && complete[47:44] == WORD_CALIB;
    if (push) begin
      answer_stamp <= word_stamp;
      answer_wait  <= complete[43:32];
    end
  end

  // loss monitor
  logic [7:0]  error_count;
  logic [7:0]  good_run;
  logic [15:0] silence;

  always_ff @(posedge clk) begin
    lost <= 1'b0;
    if (rst || !loss_enable) begin
      error_count <= '0;
      good_run    <= '0;
      silence     <= '0;
    end else begin
      silence <= (good_comma || good_word) ? '0 : silence + 16'd1;
      if (error_event) begin
        error_count <= error_count + 8'd1;
        good_run    <= '0;
      end else if (good_word) begin
        good_run <= good_run + 8'd1;
        if (good_run == 8'd255)
          error_count <= '0;
      end
      if ((error_event && error_count + 8'd1 == loss_errors) || silence == loss_silence)
        lost <= 1'b1;
    end
  end

  // ==========================================================================
  // Hold until confirmed
  // ==========================================================================
  // A word stays unconfirmed until a later unbalanced sub-block decodes
  // cleanly, because only that proves the running disparity up to its last
  // bit. The hold is a chain that ripples towards stage 0, so every stage
  // loads from one source and needs no multiplexer.
  link_word_t         slot_word  [SLOTS];
  logic [2:0]         slot_state [SLOTS];
  logic [2:0]         settled    [SLOTS];
  logic [SLOTS-1:0]   frees;
  logic [SLOTS-1:0]   oldest_waiting;
  logic [COUNT_W-1:0] unconfirmed;
  logic               pop;
  logic               release_oldest;

  assign word       = slot_word[0];
  assign word_valid = slot_state[0] == SLOT_CONFIRMED;
  assign pop        = (word_valid && word_ready) || slot_state[0] == SLOT_ERROR ||
                      slot_state[0] == SLOT_LOST;

  always_comb begin
    logic earlier;
    unconfirmed = '0;
    earlier     = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      settled[i] = slot_state[i];
      if (slot_state[i] == SLOT_UNCONFIRMED) begin
        if (!words_enable)
          settled[i] = SLOT_LOST;
        else if (doom)
          settled[i] = SLOT_ERROR;
        else if (confirm)
          settled[i] = SLOT_CONFIRMED;
      end
      unconfirmed += COUNT_W'(settled[i] == SLOT_UNCONFIRMED);
      oldest_waiting[i] = settled[i] == SLOT_UNCONFIRMED && !earlier;
      earlier           = earlier || settled[i] == SLOT_UNCONFIRMED;
      if (i == 0)
        frees[i] = slot_state[i] == SLOT_EMPTY || pop;
      else
        frees[i] = slot_state[i] == SLOT_EMPTY || frees[i-1];
    end
  end

  assign release_oldest = push && push_state == SLOT_UNCONFIRMED &&
                          unconfirmed == COUNT_W'(HOLD_WORDS);

  always_ff @(posedge clk) begin
    link_error       <= pop && slot_state[0] == SLOT_ERROR;
    link_lost        <= pop && slot_state[0] == SLOT_LOST;
    answer_confirmed <= pop && slot_state[0] == SLOT_CONFIRMED && slot_word[0][47:44] == WORD_CALIB;
    answer_dropped   <= pop && slot_state[0] != SLOT_CONFIRMED && slot_word[0][47:44] == WORD_CALIB;
    overflow         <= push && !frees[SLOTS-1];

    if (rst) begin
      for (int i = 0; i < SLOTS; i++)
        slot_state[i] <= SLOT_EMPTY;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (release_oldest && oldest_waiting[i])
          slot_state[i] <= SLOT_CONFIRMED;
        else
          slot_state[i] <= settled[i];
        if (frees[i]) begin
          if (i < SLOTS - 1) begin
            slot_word[i]  <= slot_word[i < SLOTS - 1 ? i+1 : i];
            slot_state[i] <= (release_oldest && oldest_waiting[i < SLOTS - 1 ? i+1 : i]) ?
                             SLOT_CONFIRMED : settled[i < SLOTS - 1 ? i+1 : i];
          end else begin
            slot_word[i]  <= push_word;
            slot_state[i] <= push ? push_state : SLOT_EMPTY;
          end
        end
      end
    end
  end

  assign aligned = framed;

endmodule
