// ============================================================================
// time_core.sv  --  module time, frames and offsets in clk_core
// ============================================================================
module time_core
  import ccu_pkg::*;
#(
  parameter int DRAIN_CYCLES = 1640
) (
  input  logic                          clk,
  input  logic                          rst,

  // module time from clk_ref
  input  logic [MTIME_W-5:0]            time_gray,

  // frame events from clk_ref: {close, time}
  input  logic [MTIME_W:0]              event_data,
  input  logic                          event_valid,
  output logic                          event_ready,

  // restart request to clk_ref
  output logic                          restart_valid,
  input  logic                          restart_ready,

  // settings from clk_sys
  input  logic [CHIPS-1:0][15:0]        measured_delay,
  input  logic [CHIPS-1:0][15:0]        offset_trim,
  input  logic [CHIPS-1:0]              offset_known,
  input  logic [CHIPS-1:0]              rebuild_valid,
  input  logic [CHIPS-1:0][17:0]        rebuild_delta,

  // pipeline state
  input  logic [CHIPS-1:0]              chip_down,
  input  logic [CHIPS-1:0][TIME_W-1:0]  release_time,
  input  logic [CHIPS-1:0]              unproven,
  input  logic [CHIPS-1:0][TIME_W-1:0]  proven_time,
  input  logic [3:0]                    join_window,
  input  logic                          pipeline_empty,

  // outputs in clk_core
  output logic [MTIME_W-1:0]            module_time,
  output logic                          shutter_open,
  output logic                          frame_close,
  output logic [MTIME_W-1:0]            record_time,
  output logic                          close_valid,
  output logic [TIME_W-1:0]             close_time,
  output logic [CHIPS-1:0][17:0]        chip_offset,
  output logic [CHIPS-1:0]              offset_valid,
  output logic                          draining,
  output logic [CHIPS-1:0][TIME_W-1:0]  down_time,
  output logic [CHIPS-1:0]              degraded,
  output logic [CHIPS-1:0]              chip_lost,
  output logic [CHIPS-1:0][TIME_W-1:0]  lost_from
);

  localparam int TICK_W  = MTIME_W - 4;
  localparam int BLOCK_W = 11;
  localparam int BLOCKS  = TICK_W / BLOCK_W;

  // ==========================================================================
  // Module time
  // ==========================================================================
  logic [TICK_W-1:0] gray_sync;

  sync_bits #(.WIDTH(TICK_W)) time_sync (
    .clk (clk),
    .rst (1'b0),
    .in  (time_gray),
    .out (gray_sync)
  );

  // Gray decode in two registered stages: prefix within each 11-bit block,
  // then the parity of every higher block.
  logic [TICK_W-1:0] partial;
  logic [BLOCKS-1:0] block_parity;
  logic [TICK_W-1:0] decoded;
  logic [TICK_W-1:0] decoded_last;
  logic [TICK_W-1:0] ticks;
  logic [TICK_W-1:0] step;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BLOCKS; b++) begin
      for (int i = BLOCK_W - 1; i >= 0; i--)
        partial[b*BLOCK_W + i] <= ^(gray_sync[b*BLOCK_W +: BLOCK_W] >> i);
      block_parity[b] <= ^gray_sync[b*BLOCK_W +: BLOCK_W];
    end
  end

  always_ff @(posedge clk) begin
    logic carry;
    carry = 1'b0;
    for (int b = BLOCKS - 1; b >= 0; b--) begin
      for (int i = 0; i < BLOCK_W; i++)
        decoded[b*BLOCK_W + i] <= partial[b*BLOCK_W + i] ^ carry;
      carry = carry ^ block_parity[b];
    end
  end

  // A sample is taken only when it is at most 3 ticks past the one before.
  // A sample caught while clk_ref restarts the count can mix two values, and
  // the next consistent pair replaces it.
  logic              accept;

  assign step   = decoded - decoded_last;
  assign accept = step < TICK_W'(4);

  always_ff @(posedge clk) begin
    decoded_last <= decoded;
    if (accept)
      ticks <= decoded;
  end

  assign module_time = {ticks, 4'b0};

  // ---------------------------------------------------------------- restart
  // After its own reset clk_core asks clk_ref to start module time again.
  always_ff @(posedge clk) begin
    if (rst)
      restart_valid <= 1'b1;
    else if (restart_ready)
      restart_valid <= 1'b0;
  end

  // ==========================================================================
  // Frames
  // ==========================================================================
  logic              event_close;
  logic [MTIME_W-1:0] event_time;
  logic              apply_open;
  logic              apply_close;
  logic              closing;
  logic [17:0]       open_time;
  logic [10:0]       drain_timer;
  logic              check_release;
  logic [CHIPS-1:0]  released;
  logic              drained;
  logic              marker_due;
  logic              marker_asked;
  logic [MTIME_W-1:0] marker_time;

  assign event_ready = ~rst;
  assign event_close = event_data[MTIME_W];
  assign event_time  = event_data[MTIME_W-1:0];
  assign apply_open  = event_valid && event_ready && !event_close && !shutter_open;
  assign apply_close = event_valid && event_ready && event_close;

  // registered, so the drain ends one cycle after the last release
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHIPS; c++)
      released[c] <= chip_down[c] || $signed(release_time[c] - close_time) > 0;
  end

  assign drained = draining && !apply_open && !apply_close && drain_timer == '0 &&
                   pipeline_empty && !closing && (!check_release || &released);

  // The sorters keep hits up to close_time, so it is the last fine bin
  // before T_close, which the frame no longer holds.
  //
  // A reset of this domain in an open frame leaves shutter_open high until
  // the close from clk_ref arrives. record_time stays at 0 meanwhile to avoid
  // a periodic marker. The restarted sorters are compared with 0, where the
  // new count began as the line fell, and the closing marker keeps T_close of
  // the old count.
  initial shutter_open = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      closing       <= shutter_open;
      close_valid   <= 1'b1;
      close_time    <= '0;
      open_time     <= '0;
      draining      <= 1'b1;
      drain_timer   <= '0;
      check_release <= 1'b0;
      record_time   <= '0;
      frame_close   <= 1'b0;
      marker_asked  <= 1'b0;
    end else begin
      frame_close <= 1'b0;
      if (!closing)
        record_time <= {ticks, 4'b0};

      if (apply_close)
        closing <= 1'b0;

      if (apply_open) begin
        shutter_open <= 1'b1;
        close_valid  <= 1'b0;
        open_time    <= event_time[17:0];
        record_time  <= event_time;
      end else if (apply_close) begin
        shutter_open  <= 1'b0;
        close_valid   <= 1'b1;
        close_time    <= closing ? '0 : event_time[TIME_W-1:0] - 1'b1;
        draining      <= 1'b1;
        drain_timer   <= 11'(DRAIN_CYCLES);
        check_release <= 1'b1;
      end else if (draining && drain_timer != '0) begin
        drain_timer <= drain_timer - 1'b1;
      end

      // closing marker, then the end of the drain once it has entered
      if (drained && marker_due && !marker_asked) begin
        frame_close  <= 1'b1;
        marker_asked <= 1'b1;
        record_time  <= marker_time;
      end else if (drained) begin
        draining     <= 1'b0;
        marker_asked <= 1'b0;
      end
    end
  end

  // The closing marker stays due through a reset of this domain, which
  // would clear a request already made, so the drain after it asks again.
  initial marker_due = 1'b0;

  always_ff @(posedge clk) begin
    if (apply_close && shutter_open) begin
      marker_due  <= 1'b1;
      marker_time <= event_time;
    end else if (drained && marker_asked && !rst) begin
      marker_due  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- lost chips
  // A chip is lost for the flag when it was down at the opening, with
  // lost_from at the opening, or while its sorter is unproven, with
  // lost_from at the proof point less W + 1 ticks, taken afresh at each
  // unproven start. A loss in the frame needs no rule of its own, because the
  // sorter of a down chip goes unproven 3.5 us after its last trusted time,
  // before it releases any hit that the chip may have held, and stays so
  // until the next opening.
  //
  // Once lost_from is about 2^30 fine bins old it moves up by 2^29, so the
  // 32-bit compare against a cluster's last time never wraps in a long
  // frame. Every cluster still to come is far younger than that, so it is
  // flagged either way. The age is taken in steps of 2^24.
  localparam logic [TIME_W-1:0] UNPROVEN_REACH = TIME_W'(12816);

  logic [CHIPS-1:0]  down_last;
  logic [CHIPS-1:0]  unproven_last;
  logic [CHIPS-1:0]  opened_down;
  logic [CHIPS-1:0]  lost_old;
  logic [TIME_W-1:0] unproven_reach;

  assign chip_lost = opened_down | unproven_last;

  always_ff @(posedge clk)
    unproven_reach <= UNPROVEN_REACH + {24'd0, join_window, 4'b0};

  for (genvar c = 0; c < CHIPS; c++) begin : g_lost_age
    logic [7:0] age;

    assign age         = ticks[TIME_W-5:TIME_W-12] - lost_from[c][TIME_W-1:TIME_W-8];
    assign lost_old[c] = age >= 8'h40 && age < 8'h80;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      down_last     <= '0;
      unproven_last <= '0;
      opened_down   <= '0;
      down_time     <= '0;
      degraded      <= '0;
      lost_from     <= '0;
    end else begin
      down_last     <= chip_down;
      unproven_last <= unproven;
      for (int c = 0; c < CHIPS; c++) begin
        if (apply_open) begin
          down_time[c]   <= '0;
          degraded[c]    <= chip_down[c];
          opened_down[c] <= chip_down[c];
          lost_from[c]   <= event_time[TIME_W-1:0];
        end else begin
          if (chip_down[c] && !down_last[c]) begin
            down_time[c] <= {ticks[TIME_W-5:0], 4'b0};
            degraded[c]  <= 1'b1;
          end

          if (unproven[c] && !unproven_last[c])
            lost_from[c] <= proven_time[c] - unproven_reach;
          else if (chip_lost[c] && lost_old[c])
            lost_from[c] <= lost_from[c] + TIME_W'(1 << 29);
        end
      end
    end
  end

  // ==========================================================================
  // Chip offsets
  // ==========================================================================
  // One chip per cycle: offset = O + measured delay + trim, modulo 2^18. A
  // chip that comes up again while a frame is open or drains has restarted
  // its time, so its offset stays invalid until its first marker arrives.
  // From then on rebuild_delta, A - MEASURED_DELAY less the marker time,
  // which its sorter holds, takes the place of the measured delay. The
  // sorter waits for the round to pass the chip before it takes the next
  // word.
  //
  // The round takes two stages, the term with its trim and then the sum with
  // O, so its longest path holds clk_core. offset_valid follows the second
  // stage, and a term picked at an opening or while the chip awaits its
  // marker never sets it.
  //
  // The up edge arrives here through two synchronizer stages, well before
  // the chip's first word has passed its lane hold and the crossing.
  logic [2:0]       offset_chip;
  logic [15:0]      delay_selected;
  logic [15:0]      trim_selected;
  logic [17:0]      term_selected;
  logic [2:0]       offset_target;
  logic [17:0]      offset_term;
  logic             target_ready;
  logic [CHIPS-1:0] up_last;
  logic [CHIPS-1:0] awaiting;
  logic [CHIPS-1:0] rebuilt;
  logic             frame_active;

  assign delay_selected  = measured_delay[offset_chip];
  assign trim_selected   = offset_trim[offset_chip];
  assign term_selected   = rebuilt[offset_chip] ? rebuild_delta[offset_chip]
                                                : {{2{delay_selected[15]}}, delay_selected};
  assign frame_active    = shutter_open || draining;

  always_ff @(posedge clk) begin
    offset_target <= offset_chip;
    offset_term   <= term_selected + {{2{trim_selected[15]}}, trim_selected};
  end

  always_ff @(posedge clk) begin
    up_last <= ~chip_down;

    if (rst) begin
      offset_chip  <= '0;
      target_ready <= 1'b0;
      chip_offset  <= '0;
      offset_valid <= '0;
      awaiting     <= '0;
      rebuilt      <= '0;
    end else begin
      offset_chip  <= offset_chip + 1'b1;
      target_ready <= !apply_open && !awaiting[offset_chip] && offset_known[offset_chip];
      chip_offset[offset_target] <= open_time + offset_term;

      if (apply_open) begin
        offset_valid <= '0;
        awaiting     <= '0;
        rebuilt      <= '0;
      end else begin
        if (!awaiting[offset_target])
          offset_valid[offset_target] <= target_ready;

        for (int c = 0; c < CHIPS; c++) begin
          if (frame_active && !chip_down[c] && !up_last[c]) begin
            awaiting[c]     <= 1'b1;
            rebuilt[c]      <= 1'b0;
            offset_valid[c] <= 1'b0;
          end else if (awaiting[c] && rebuild_valid[c]) begin
            awaiting[c] <= 1'b0;
            rebuilt[c]  <= 1'b1;
          end
        end
      end
    end
  end

endmodule
