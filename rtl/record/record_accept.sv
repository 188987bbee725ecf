// ============================================================================
// record_accept.sv  --  markers and the accept point
// ============================================================================
module record_accept
  import ccu_pkg::*;
  import record_pkg::*;
#(
  parameter int RESUME_LEVEL = FIFO_DEPTH - 1
) (
  input  logic                         clk,
  input  logic                         rst,

  input  rec_t                         in_rec,
  input  logic                         in_valid,
  output logic                         in_ready,

  input  logic [MTIME_W-1:0]           record_time,
  input  logic                         shutter_open,
  input  logic                         frame_close,

  output logic [RECORD_W-1:0]          fifo_data,
  output logic                         fifo_valid,
  input  logic                         fifo_ready,

  input  logic [INDEX_W-1:0]           retired,
  input  logic                         retired_valid,

  output logic                         fifo_full,
  output logic                         marker_pending,
  output logic [CHIPS*CHIP_HITS_W-1:0] count_clustered_add,
  output logic [CHIPS*CHIP_HITS_W-1:0] count_buffer_full_add,
  output logic                         record_accepted,
  output logic                         record_dropped,
  output logic                         marker_written
);

  // ==========================================================================
  // FIFO occupancy
  // ==========================================================================
  // Both counts follow the record FIFO across resets of either domain, so
  // they take their value from configuration and have no reset.
  logic [INDEX_W-1:0] written;
  logic [INDEX_W-1:0] retired_seen;
  logic [INDEX_W-1:0] occupancy;
  logic               transfer;

  initial begin
    written      = '0;
    retired_seen = '0;
  end

  always_ff @(posedge clk) begin
    if (transfer)
      written <= written + 1'b1;
    if (retired_valid)
      retired_seen <= retired;
  end

  // retired_seen lags the FIFO, so occupancy never reads low
  assign occupancy = written - retired_seen;

  // ==========================================================================
  // Accept point
  // ==========================================================================
  logic [REASON_W-1:0]  event_reason;
  logic                 drop_pending;
  logic [MTIME_W-1:0]   marker_time;
  logic [DROPPED_W-1:0] dropped_records;
  logic                 shutter_last;
  logic                 period_last;
  logic                 overflow;
  logic                 starting;

  logic                 event_pending;
  logic [REASON_W-1:0]  marker_reason;
  logic                 marker_fits;
  logic                 record_fits;
  logic                 write_marker;
  logic                 accept;
  logic                 drop;

  assign event_pending = |event_reason;
  assign marker_reason = event_reason | (REASON_W'(drop_pending) << MARK_AFTER_DROP);
  assign marker_fits   = occupancy < INDEX_W'(FIFO_DEPTH);
  assign record_fits   = occupancy < INDEX_W'(FIFO_DEPTH - 1) &&
                         (!overflow || occupancy < INDEX_W'(RESUME_LEVEL));

  // A marker waiting for an event goes first. The after-drop marker waits for
  // the next record that fits and holds that record for one cycle. While the
  // FIFO is in reset the marker waits and records are dropped, so the divider
  // is never held for the length of a clk_sys reset. After a reset of this
  // domain in_ready stays low until the FIFO has come out of its own reset.
  always_comb begin
    in_ready     = 1'b0;
    fifo_valid   = 1'b0;
    fifo_data    = in_rec.record;
    write_marker = 1'b0;
    accept       = 1'b0;
    drop         = 1'b0;
    if (rst || starting) begin
      in_ready = 1'b0;
    end else if (fifo_ready && marker_fits &&
                 (event_pending || (drop_pending && in_valid && record_fits))) begin
      fifo_valid   = 1'b1;
      fifo_data    = {marker_time, dropped_records, 4'b0, marker_reason, 16'h0000};
      write_marker = 1'b1;
    end else begin
      in_ready   = 1'b1;
      accept     = in_valid && record_fits && fifo_ready && !event_pending && !drop_pending;
      drop       = in_valid && !accept;
      fifo_valid = accept;
    end
  end

  assign transfer = fifo_valid && fifo_ready;

  // ==========================================================================
  // Marker events
  // ==========================================================================
  logic                marker_done;
  logic                open_event;
  logic                close_event;
  logic                period_event;
  logic [REASON_W-1:0] new_events;

  // The closing marker falls due when the frame has drained, so it enters
  // behind the last record of the frame.
  assign marker_done  = write_marker && transfer;
  assign open_event   = shutter_open && !shutter_last;
  assign close_event  = frame_close;
  assign period_event = shutter_open && shutter_last && record_time[PERIOD_LOG2] != period_last;
  assign new_events   = {close_event, 1'b0, period_event, open_event};

  // shutter_last has no reset, so a frame that stays open across a reset of
  // this domain gets no second opening marker.
  initial shutter_last = 1'b0;

  always_ff @(posedge clk)
    shutter_last <= shutter_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_reason          <= '0;
      drop_pending          <= 1'b0;
      marker_time           <= '0;
      dropped_records       <= '0;
      period_last           <= 1'b0;
      overflow              <= 1'b0;
      starting              <= 1'b1;
      fifo_full             <= 1'b0;
      count_clustered_add   <= '0;
      count_buffer_full_add <= '0;
      record_accepted       <= 1'b0;
      record_dropped        <= 1'b0;
      marker_written        <= 1'b0;
    end else begin
      period_last  <= record_time[PERIOD_LOG2];
      if (fifo_ready)
        starting <= 1'b0;

      // A marker that falls due while one waits merges into it and takes
      // the later time.
      event_reason <= (marker_done ? '0 : event_reason) | new_events;
      drop_pending <= (drop_pending && !marker_done) || drop;
      if (period_event && !open_event && !close_event && !drop)
        marker_time <= {record_time[MTIME_W-1:PERIOD_LOG2], PERIOD_LOG2'(0)};
      else if (new_events != '0 || drop)
        marker_time <= record_time;

      // After a drop, records enter again only below RESUME_LEVEL. Below
      // FIFO_DEPTH - 1 this makes an overload cost one marker per episode
      // instead of nearly one per accepted record.
      if (drop)
        overflow <= 1'b1;
      else if (occupancy < INDEX_W'(RESUME_LEVEL))
        overflow <= 1'b0;
      fifo_full <= !record_fits;

      if (drop)
        dropped_records <= dropped_records + 1'b1;
      count_clustered_add   <= accept ? in_rec.chip_hits : '0;
      count_buffer_full_add <= drop ? in_rec.chip_hits : '0;
      record_accepted       <= accept;
      record_dropped        <= drop;
      marker_written        <= marker_done;
    end
  end

  // the request counts as pending in its own cycle, so the drain waits for it
  assign marker_pending = event_pending || frame_close;

endmodule
