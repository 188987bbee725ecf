// ============================================================================
// link_training.sv  --  joint training of both lanes of one chip
// ============================================================================
module link_training #(
  parameter int LATE_LOCK_TAPS = 88,
  parameter int MIN_WINDOW     = 8,
  parameter int SETTLE_CYCLES  = 16,
  parameter int MIN_TAP_CYCLES = 24,
  parameter int SWITCH_CYCLES  = 1200,
  parameter int FRAMING_CYCLES = 12000,
  parameter int RETRY_CYCLES   = 32,
  parameter int TIMEOUT_LOG2   = 14
) (
  input  logic            clk,
  input  logic            rst,

  input  logic [8:0]      train_dwell,

  // chip control
  output logic            prbs_request,
  input  logic            mode_done,

  // lanes
  input  logic [1:0]      lane_active,
  output logic            tap_reload,
  output logic [1:0][6:0] tap_target,
  output logic            tap_down,
  input  logic [1:0]      tap_settled,
  input  logic [1:0]      tap_at_end,
  output logic            check_clear,
  input  logic [1:0]      check_pass,
  output logic            words_enable,
  output logic            loss_enable,
  input  logic [1:0]      lane_aligned,
  input  logic [1:0]      lane_lost,

  // status
  output logic            chip_up,
  output logic            training,
  output logic [1:0][6:0] window_first,
  output logic [1:0][6:0] window_last,
  output logic            attempt
);

  typedef enum logic [3:0] {
    WAIT_ACTIVITY,
    WAIT_PRBS,
    SWITCH_PRBS,
    SCAN_START,
    SCAN_LOAD,
    SCAN_TAP,
    SCAN_SUM,
    SCAN_DONE,
    CENTRE,
    WAIT_DATA,
    ALIGN,
    UP,
    RETRY
  } state_t;

  state_t state;

  // ---------------------------------------------------------------- mode handshake
  logic mode_synced;
  logic mode_seen;
  logic mode_answered;

  sync_bits #(.WIDTH(1)) mode_sync (
    .clk (clk),
    .rst (rst),
    .in  (mode_done),
    .out (mode_synced)
  );

  assign mode_answered = mode_synced != mode_seen;

  // ---------------------------------------------------------------- timer
  // One counter serves the tap periods, the chip switch and the waits for
  // chip control. It stops at 2^TIMEOUT_LOG2.
  localparam int TIMER_W = TIMEOUT_LOG2 + 1;
  localparam int DWELL_W = 9;

  logic [TIMER_W-1:0] timer;
  logic               timer_clear;
  logic               timed_out;
  logic [DWELL_W-1:0] dwell_limit;
  logic               tap_start;
  logic               dwell_done;
  logic               settling;

  assign timed_out = timer[TIMEOUT_LOG2];

  // The timer runs up from below every limit that it is compared with, so it
  // first holds all set bits of the limit at the limit itself.
  function automatic logic reached(input logic [TIMER_W-1:0] count, input logic [TIMER_W-1:0] limit);
    return (count & limit) == limit;
  endfunction

  // constant compare kept out of the carry chain
  function automatic logic below(input logic [TIMER_W-1:0] count, input logic [TIMER_W-1:0] limit);
    logic decided, result;
    decided = 1'b0;
    result  = 1'b0;
    for (int i = TIMER_W - 1; i >= 0; i--)
      if (!decided && count[i] != limit[i]) begin
        decided = 1'b1;
        result  = !count[i];
      end
    return result;
  endfunction

  // A tap period is counted from the move, so the dwell already holds the
  // move and the settling. Dwells too short for that are stretched. The
  // timer starts a tap at 2 so that the dwell is compared without an adder
  // for the two cycles of the registered end flag.
  assign tap_start = (state == SCAN_LOAD || state == SCAN_TAP) && !mode_answered;

  always_ff @(posedge clk) begin
    dwell_limit <= below(TIMER_W'(train_dwell), TIMER_W'(MIN_TAP_CYCLES)) ? DWELL_W'(MIN_TAP_CYCLES) : train_dwell;
    if (rst || timer_clear)
      timer <= tap_start && !rst ? TIMER_W'(2) : '0;
    else
      timer <= timer + TIMER_W'(!timed_out);
    dwell_done <= !rst && state == SCAN_TAP && reached(timer, TIMER_W'(dwell_limit)) && !dwell_done && !timer_clear;
    settling   <= state != SCAN_TAP || timer_clear || below(timer, TIMER_W'(SETTLE_CYCLES + 1));
  end

  // ---------------------------------------------------------------- windows
  // A run of passing taps starts after the last failing one, so its first
  // tap is always known without a subtraction.
  logic [6:0]      scan_tap;
  logic [6:0]      scan_next;
  logic            scan_late;
  logic            restarted;
  logic            centring;

  // the scan only climbs and the centring only descends
  assign tap_down = centring;
  logic [1:0][6:0] run_first;
  logic [1:0][6:0] run_length;
  logic [1:0][6:0] best_length;
  logic [1:0]      locked;
  logic [1:0]      wider;
  logic [1:0]      pass;
  logic            late_lock;
  logic            usable;
  logic            record;
  logic            scan_begin;

  // Tap counts are stepped in gates. nextpnr adds two feed cells to every
  // carry chain, which costs more than a chain this short saves.
  function automatic logic [6:0] next_tap(input logic [6:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 7; i++) begin
      next_tap[i] = value[i] ^ carry;
      carry        = carry & value[i];
    end
  endfunction

  assign scan_next = next_tap(scan_tap);

  // The check results are registered before they reach the window
  // enables, so a tap is judged on its dwell less the last cycle.
  always_ff @(posedge clk) begin
    scan_late <= scan_tap >= 7'(LATE_LOCK_TAPS);
    pass      <= check_pass;
    late_lock <= |(check_pass & ~locked) && scan_late && !restarted;
  end

  // The present run never outgrows the widest one, which it follows once it
  // has caught up, so an equality compare finds the taps that widen it.
  logic [1:0][6:0] run_longer;

  always_comb
    for (int l = 0; l < 2; l++) begin
      run_longer[l] = next_tap(run_length[l]);
      wider[l]      = run_length[l] == best_length[l];
    end

  // Every register here has one clear and one load condition, so the
  // clears map onto the flip-flop resets and the loads onto the enables.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      // present run
      if (scan_begin || (record && !pass[l]))
        run_length[l] <= '0;
      else if (record)
        run_length[l] <= run_longer[l];

      if (scan_begin)
        run_first[l] <= '0;
      else if (record && !pass[l])
        run_first[l] <= scan_next;

      if (scan_begin)
        locked[l] <= 1'b0;
      else if (record && pass[l])
        locked[l] <= 1'b1;

      // widest run
      if (scan_begin)
        best_length[l] <= '0;
      else if (record && pass[l] && wider[l])
        best_length[l] <= run_longer[l];

      if (rst) begin
        window_first[l] <= '0;
        window_last[l]  <= '0;
      end else if (record && pass[l] && wider[l]) begin
        window_first[l] <= run_first[l];
        window_last[l]  <= scan_tap;
      end

      tap_target[l] <= centring ? 7'((8'(window_first[l]) + 8'(window_last[l])) >> 1) : scan_tap;
    end
    usable <= best_length[0] >= 7'(MIN_WINDOW) && best_length[1] >= 7'(MIN_WINDOW);
  end

  // ---------------------------------------------------------------- sequence
  // tap_target is registered, so a tap is taken as settled only after the
  // timer has run two cycles past the change. The flags are registered to
  // keep the lane and timer compares off the timer reset.
  logic target_seen;
  logic taps_settled;
  logic switch_done;
  logic framing_late;
  logic retry_done;


  always_ff @(posedge clk) begin
    target_seen  <= !timer_clear && timer != '0;
    taps_settled <= !timer_clear && target_seen && &tap_settled;
    switch_done  <= !timer_clear && reached(timer, TIMER_W'(SWITCH_CYCLES - 1));
    framing_late <= !timer_clear && reached(timer, TIMER_W'(FRAMING_CYCLES - 1));
    retry_done   <= !timer_clear && reached(timer, TIMER_W'(RETRY_CYCLES - 1));
  end

  // dwell_done is high only in a cycle that is still in SCAN_TAP, so the
  // window enables take it without the state decode.
  always_comb begin
    scan_begin  = state == SCAN_START;
    record      = dwell_done && !mode_answered && !late_lock;
    timer_clear = 1'b0;
    case (state)
      WAIT_ACTIVITY: timer_clear = 1'b1;
      WAIT_PRBS:     timer_clear = mode_answered || timed_out;
      SWITCH_PRBS:   timer_clear = mode_answered;
      SCAN_START:    timer_clear = 1'b1;
      SCAN_LOAD:     timer_clear = mode_answered || taps_settled;
      SCAN_TAP:      timer_clear = mode_answered || dwell_done;
      SCAN_DONE:     timer_clear = 1'b1;
      WAIT_DATA:     timer_clear = mode_answered;
      RETRY:         timer_clear = retry_done;
      default:       timer_clear = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    tap_reload  <= 1'b0;
    check_clear <= settling;
    attempt     <= 1'b0;

    if (rst) begin
      state        <= WAIT_ACTIVITY;
      prbs_request <= 1'b0;
      mode_seen    <= mode_synced;
      centring     <= 1'b0;
      restarted    <= 1'b0;
    end else begin
      if (mode_answered)
        mode_seen <= mode_synced;

      case (state)
        WAIT_ACTIVITY:
          if (|lane_active) begin
            attempt      <= 1'b1;
            prbs_request <= 1'b1;
            restarted    <= 1'b0;
            state        <= WAIT_PRBS;
          end

        WAIT_PRBS:
          if (mode_answered)
            state <= SWITCH_PRBS;
          else if (timed_out)
            state <= RETRY;

        // A frame answered here or during the scan means the chip may only
        // now be switching, so the wait starts again and the scan with it.
        SWITCH_PRBS:
          if (switch_done && !mode_answered)
            state <= SCAN_START;

        SCAN_START: begin
          tap_reload <= 1'b1;
          centring   <= 1'b0;
          scan_tap   <= '0;
          if (mode_answered)
            state <= SWITCH_PRBS;
          else
            state <= SCAN_LOAD;
        end

        SCAN_LOAD:
          if (mode_answered)
            state <= SWITCH_PRBS;
          else if (taps_settled)
            state <= SCAN_TAP;

        SCAN_TAP:
          if (mode_answered) begin
            state <= SWITCH_PRBS;
          end else if (dwell_done) begin
            if (late_lock) begin
              // the pattern appeared part way through: scan again from tap 0
              restarted <= 1'b1;
              state     <= SCAN_START;
            end else if (|tap_at_end) begin
              state <= SCAN_SUM;
            end else begin
              scan_tap <= scan_next;
            end
          end

        // window registers settle for one cycle
        SCAN_SUM:
          state <= SCAN_DONE;

        SCAN_DONE:
          if (usable) begin
            centring <= 1'b1;
            state    <= CENTRE;
          end else begin
            prbs_request <= 1'b0;
            state        <= RETRY;
          end

        CENTRE:
          if (taps_settled) begin
            prbs_request <= 1'b0;
            state        <= WAIT_DATA;
          end

        WAIT_DATA:
          if (mode_answered)
            state <= ALIGN;
          else if (timed_out)
            state <= WAIT_ACTIVITY;

        ALIGN:
          if (&lane_aligned)
            state <= UP;
          else if (framing_late)
            state <= WAIT_ACTIVITY;

        UP:
          if (|lane_lost)
            state <= WAIT_ACTIVITY;

        // The request drops for a few cycles and rises again. A MODE frame
        // carries the request level at its start, so a MODE = 0 frame can go
        // out during the drop, and the switch wait restarts on the second
        // mode_done. A lane that has gone quiet waits for activity instead.
        default: begin
          prbs_request <= 1'b0;
          if (retry_done) begin
            if (|lane_active) begin
              attempt      <= 1'b1;
              prbs_request <= 1'b1;
              restarted    <= 1'b0;
              state        <= WAIT_PRBS;
            end else begin
              state <= WAIT_ACTIVITY;
            end
          end
        end
      endcase
    end
  end

  // registered copies of the state, for fan-out into both lanes
  always_ff @(posedge clk) begin
    words_enable <= !rst && (state == ALIGN || state == UP);
    loss_enable  <= !rst && state == UP && !(|lane_lost);
    chip_up      <= !rst && state == UP && !(|lane_lost);
    training     <= !rst && state != UP && state != WAIT_ACTIVITY;
  end

endmodule
