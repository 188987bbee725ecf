// ============================================================================
// link_training.sv  --  joint training of both lanes of one chip
// ============================================================================
module link_training #(
  parameter int LATE_LOCK_TAPS = 88,
  parameter int MIN_WINDOW     = 8,
  parameter int SETTLE_CYCLES  = 16,
  parameter int TIMEOUT_LOG2   = 14
) (
  input  logic            clk,
  input  logic            rst,

  input  logic [15:0]     train_dwell,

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
    SCAN_START,
    SCAN_MOVE,
    SCAN_SETTLE,
    SCAN_DWELL,
    SCAN_SUM,
    SCAN_DONE,
    CENTRE,
    WAIT_DATA,
    ALIGN,
    UP,
    GIVE_UP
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
  // One counter serves settling, dwell and the waits for chip control.
  logic [15:0] timer;
  logic        timer_clear;
  logic        timed_out;
  logic        dwell_done;

  assign timed_out = timer[TIMEOUT_LOG2];

  // the end of a dwell is registered, so a tap checks one cycle longer
  always_ff @(posedge clk) begin
    timer      <= (rst || timer_clear) ? '0 : timer + 16'(!timed_out);
    dwell_done <= state == SCAN_DWELL && timer == train_dwell && !dwell_done;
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
  logic [1:0]      late_lock;
  logic [1:0][6:0] centre;
  logic            usable;
  logic            record;
  logic            scan_begin;

  assign scan_next = scan_tap + 7'd1;

  always_ff @(posedge clk)
    scan_late <= scan_tap >= 7'(LATE_LOCK_TAPS);

  always_comb
    for (int l = 0; l < 2; l++) begin
      wider[l]      = run_length[l] >= best_length[l];
      late_lock[l]  = check_pass[l] && !locked[l] && scan_late;
    end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (rst) begin
        window_first[l] <= '0;
        window_last[l]  <= '0;
      end

      if (scan_begin) begin
        run_first[l]   <= '0;
        run_length[l]  <= '0;
        best_length[l] <= '0;
        locked[l]      <= 1'b0;
      end else if (record) begin
        locked[l] <= locked[l] | check_pass[l];
        if (check_pass[l]) begin
          run_length[l] <= run_length[l] + 7'd1;
          if (wider[l]) begin
            best_length[l]  <= run_length[l] + 7'd1;
            window_first[l] <= run_first[l];
            window_last[l]  <= scan_tap;
          end
        end else begin
          run_first[l]  <= scan_next;
          run_length[l] <= '0;
        end
      end
      centre[l]     <= 7'((8'(window_first[l]) + 8'(window_last[l])) >> 1);
      tap_target[l] <= centring ? centre[l] : scan_tap;
    end
    usable <= best_length[0] >= 7'(MIN_WINDOW) && best_length[1] >= 7'(MIN_WINDOW);
  end

  // ---------------------------------------------------------------- sequence
  // tap_target is registered, so a tap is taken as settled only after the
  // timer has run two cycles past the change.
  logic target_seen;

  assign target_seen = timer >= 16'd2;

  always_comb begin
    scan_begin  = state == SCAN_START;
    record      = state == SCAN_DWELL && dwell_done && !(|late_lock && !restarted);
    timer_clear = 1'b0;
    case (state)
      WAIT_ACTIVITY: timer_clear = 1'b1;
      SCAN_START:    timer_clear = 1'b1;
      SCAN_MOVE:     timer_clear = &tap_settled && target_seen;
      SCAN_SETTLE:   timer_clear = timer == 16'(SETTLE_CYCLES);
      SCAN_DWELL:    timer_clear = dwell_done;
      SCAN_DONE:     timer_clear = 1'b1;
      CENTRE:        timer_clear = &tap_settled && target_seen;
      WAIT_DATA:     timer_clear = mode_answered;
      GIVE_UP:       timer_clear = prbs_request;
      default:       timer_clear = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    tap_reload  <= 1'b0;
    check_clear <= 1'b0;
    attempt     <= 1'b0;

    if (rst) begin
      state        <= WAIT_ACTIVITY;
      prbs_request <= 1'b0;
      mode_seen    <= mode_synced;
      centring     <= 1'b0;
    end else begin
      if (mode_answered)
        mode_seen <= mode_synced;

      case (state)
        WAIT_ACTIVITY:
          if (&lane_active) begin
            attempt      <= 1'b1;
            prbs_request <= 1'b1;
            restarted    <= 1'b0;
            state        <= WAIT_PRBS;
          end

        WAIT_PRBS:
          if (mode_answered)
            state <= SCAN_START;
          else if (timed_out)
            state <= GIVE_UP;

        SCAN_START: begin
          tap_reload <= 1'b1;
          centring   <= 1'b0;
          scan_tap   <= '0;
          state      <= SCAN_MOVE;
        end

        SCAN_MOVE:
          if (&tap_settled && target_seen)
            state <= SCAN_SETTLE;

        SCAN_SETTLE:
          if (timer == 16'(SETTLE_CYCLES)) begin
            check_clear <= 1'b1;
            state       <= SCAN_DWELL;
          end

        SCAN_DWELL:
          if (dwell_done) begin
            if (|late_lock && !restarted) begin
              // the pattern appeared part way through: scan again from tap 0
              restarted <= 1'b1;
              state     <= SCAN_START;
            end else if (|tap_at_end) begin
              state <= SCAN_SUM;
            end else begin
              scan_tap <= scan_next;
              state    <= SCAN_MOVE;
            end
          end

        // window and centre registers settle for one cycle
        SCAN_SUM:
          state <= SCAN_DONE;

        SCAN_DONE:
          if (usable) begin
            centring <= 1'b1;
            state    <= CENTRE;
          end else begin
            state <= GIVE_UP;
          end

        CENTRE:
          if (&tap_settled && target_seen) begin
            prbs_request <= 1'b0;
            state        <= WAIT_DATA;
          end

        WAIT_DATA:
          if (mode_answered)
            state <= ALIGN;
          else if (timed_out)
            state <= GIVE_UP;

        ALIGN:
          if (&lane_aligned)
            state <= UP;
          else if (timed_out)
            state <= GIVE_UP;

        UP:
          if (|lane_lost)
            state <= WAIT_ACTIVITY;

        default:
          // drop the request and wait for chip control before the next try
          if (prbs_request)
            prbs_request <= 1'b0;
          else if (mode_answered || timed_out)
            state <= WAIT_ACTIVITY;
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
