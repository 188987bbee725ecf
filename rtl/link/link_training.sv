// ============================================================================
// link_training.sv  --  joint training of both lanes of one chip
// ============================================================================
module link_training #(
  parameter int LATE_LOCK_TAPS = 40,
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

  // ---------------------------------------------------------------- timers
  logic [TIMEOUT_LOG2-1:0] timer;
  logic                    timed_out;
  logic [15:0]             dwell;
  logic [6:0]              scan_tap;
  logic                    restarted;

  assign timed_out = &timer;

  // ---------------------------------------------------------------- windows
  logic [1:0][6:0] run_first;
  logic [1:0]      in_run;
  logic [1:0]      locked;
  logic [1:0]      found;
  logic [1:0]      wider;
  logic [1:0]      late_lock;
  logic [1:0][7:0] centre;
  logic [1:0][6:0] centre_tap;
  logic            usable;

  always_comb
    for (int l = 0; l < 2; l++) begin
      wider[l]     = !found[l] || (scan_tap - (in_run[l] ? run_first[l] : scan_tap)) >
                                  (window_last[l] - window_first[l]);
      late_lock[l] = check_pass[l] && !locked[l] && scan_tap >= 7'(LATE_LOCK_TAPS);
      centre[l]    = (8'(window_first[l]) + 8'(window_last[l])) >> 1;
    end

  // window results are registered, so the scan spends one cycle in SCAN_SUM
  always_ff @(posedge clk) begin
    centre_tap[0] <= centre[0][6:0];
    centre_tap[1] <= centre[1][6:0];
    usable        <= found == 2'b11 &&
                     window_last[0] - window_first[0] >= 7'(MIN_WINDOW - 1) &&
                     window_last[1] - window_first[1] >= 7'(MIN_WINDOW - 1);
  end

  // ---------------------------------------------------------------- sequence
  always_ff @(posedge clk) begin
    tap_reload  <= 1'b0;
    check_clear <= 1'b0;
    attempt     <= 1'b0;
    timer       <= timed_out ? timer : timer + 1'b1;

    if (rst) begin
      state        <= WAIT_ACTIVITY;
      prbs_request <= 1'b0;
      mode_seen    <= mode_synced;
      timer        <= '0;
      found        <= '0;
      window_first <= '0;
      window_last  <= '0;
      tap_target   <= '0;
    end else begin
      if (mode_answered)
        mode_seen <= mode_synced;

      case (state)
        WAIT_ACTIVITY:
          if (&lane_active) begin
            attempt      <= 1'b1;
            prbs_request <= 1'b1;
            restarted    <= 1'b0;
            timer        <= '0;
            state        <= WAIT_PRBS;
          end

        WAIT_PRBS:
          if (mode_answered)
            state <= SCAN_START;
          else if (timed_out)
            state <= GIVE_UP;

        SCAN_START: begin
          tap_reload <= 1'b1;
          tap_target <= '0;
          scan_tap   <= '0;
          found      <= '0;
          in_run     <= '0;
          locked     <= '0;
          state      <= SCAN_MOVE;
        end

        SCAN_MOVE:
          if (&tap_settled && !tap_reload) begin
            timer <= '0;
            state <= SCAN_SETTLE;
          end

        SCAN_SETTLE:
          if (timer == TIMEOUT_LOG2'(SETTLE_CYCLES)) begin
            check_clear <= 1'b1;
            dwell       <= train_dwell;
            state       <= SCAN_DWELL;
          end

        SCAN_DWELL:
          if (dwell != 16'd0) begin
            dwell <= dwell - 16'd1;
          end else if (|late_lock && !restarted) begin
            // the pattern appeared part way through: scan again from tap 0
            restarted <= 1'b1;
            state     <= SCAN_START;
          end else begin
            for (int l = 0; l < 2; l++) begin
              locked[l] <= locked[l] | check_pass[l];
              in_run[l] <= check_pass[l];
              if (check_pass[l] && !in_run[l])
                run_first[l] <= scan_tap;
              if (check_pass[l] && wider[l]) begin
                found[l]        <= 1'b1;
                window_first[l] <= in_run[l] ? run_first[l] : scan_tap;
                window_last[l]  <= scan_tap;
              end
            end
            if (|tap_at_end) begin
              state <= SCAN_SUM;
            end else begin
              scan_tap   <= scan_tap + 7'd1;
              tap_target <= {2{scan_tap + 7'd1}};
              state      <= SCAN_MOVE;
            end
          end

        SCAN_SUM:
          state <= SCAN_DONE;

        SCAN_DONE:
          if (!usable) begin
            state <= GIVE_UP;
          end else begin
            tap_target <= centre_tap;
            state      <= CENTRE;
          end

        CENTRE:
          if (&tap_settled) begin
            prbs_request <= 1'b0;
            timer        <= '0;
            state        <= WAIT_DATA;
          end

        WAIT_DATA:
          if (mode_answered) begin
            timer <= '0;
            state <= ALIGN;
          end else if (timed_out) begin
            state <= GIVE_UP;
          end

        ALIGN:
          if (&lane_aligned)
            state <= UP;
          else if (timed_out)
            state <= GIVE_UP;

        UP:
          if (|lane_lost)
            state <= WAIT_ACTIVITY;

        default: begin
          // drop the request and wait for chip control before the next try
          if (prbs_request) begin
            prbs_request <= 1'b0;
            timer        <= '0;
          end else if (mode_answered || timed_out) begin
            state <= WAIT_ACTIVITY;
          end
        end
      endcase
    end
  end

  assign words_enable = state == ALIGN || state == UP;
  assign loss_enable  = state == UP;
  assign chip_up      = state == UP;
  assign training     = state != UP && state != WAIT_ACTIVITY;

endmodule
