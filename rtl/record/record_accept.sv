// ============================================================================
// record_accept.sv  --  markers, accept point and hit ledger
// ============================================================================
module record_accept
  import ccu_pkg::*;
  import record_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  rec_t                         in_rec,
  input  logic                         in_valid,
  output logic                         in_ready,

  input  logic [MTIME_W-1:0]           module_time,
  input  logic                         shutter_open,

  output logic [ENTRY_W-1:0]           fifo_data,
  output logic                         fifo_valid,
  input  logic                         fifo_ready,

  input  logic [RETIRE_MSG_W-1:0]      retire_data,
  input  logic                         retire_valid,

  output logic [CHIPS*CHIP_HITS_W-1:0] count_clustered_add,
  output logic [CHIPS*CHIP_HITS_W-1:0] count_buffer_full_add,
  output logic [CHIPS*CHIP_HITS_W-1:0] count_reset_add
);

  typedef logic [CHIPS*CHIP_HITS_W-1:0] hits_t;

  // ==========================================================================
  // Slot split
  // ==========================================================================
  function automatic logic [4:0] slots_needed(input hits_t hits);
    logic [4:0]             total;
    logic [CHIP_HITS_W-1:0] count;
    total = '0;
    for (int c = 0; c < CHIPS; c++) begin
      count = hits[c*CHIP_HITS_W +: CHIP_HITS_W];
      if (count > CHIP_HITS_W'(2 * SLOT_COUNT_MAX))
        total = total + 5'd3;
      else if (count > CHIP_HITS_W'(SLOT_COUNT_MAX))
        total = total + 5'd2;
      else if (count != '0)
        total = total + 5'd1;
    end
    return (total == '0) ? 5'd1 : total;
  endfunction

  function automatic hits_t slot_hits(input slot_t slot);
    hits_t hits;
    hits = '0;
    hits[slot.chip*CHIP_HITS_W +: CHIP_HITS_W] = CHIP_HITS_W'(slot.count);
    return hits;
  endfunction

  // ==========================================================================
  // Ledger state
  // ==========================================================================
  // These registers follow the record FIFO across resets of either domain and
  // are set only at configuration, so they sit outside the domain reset.
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] walk_index;
  logic [INDEX_W-1:0] retired_seen;
  logic [INDEX_W-1:0] block_start;
  logic [INDEX_W-1:0] block_count;
  logic               block_toggle;
  logic               block_done;
  logic               walk_valid;
  logic               walk_reset;

  initial begin
    write_index           = '0;
    walk_index            = '0;
    retired_seen          = '0;
    block_start           = '0;
    block_count           = '0;
    block_toggle          = 1'b0;
    block_done            = 1'b0;
    walk_valid            = 1'b0;
    walk_reset            = 1'b0;
    count_clustered_add   = '0;
    count_reset_add       = '0;
  end

  // ==========================================================================
  // Accept point
  // ==========================================================================
  logic                 busy;
  hits_t                sequence_hits;
  logic [RECORD_W-1:0]  sequence_record;
  logic [REASON_W-1:0]  event_reason;
  logic                 drop_pending;
  logic [MTIME_W-1:0]   marker_time;
  logic [DROPPED_W-1:0] dropped_records;
  logic                 shutter_last;
  logic                 period_last;
  logic                 overflow;

  logic [INDEX_W-1:0]   occupancy;
  logic [4:0]           slots;
  logic                 event_pending;
  logic [REASON_W-1:0]  marker_reason;
  logic                 marker_fits;
  logic                 record_fits;
  hits_t                current_hits;
  slot_t                slot;
  hits_t                remaining_hits;
  logic                 last_slot;
  logic                 write_marker;
  logic                 accept;
  logic                 drop;
  logic [ENTRY_W-1:0]   marker_entry;

  assign occupancy      = write_index - walk_index;
  assign slots          = slots_needed(in_rec.chip_hits);
  assign event_pending  = |event_reason;
  assign marker_reason  = event_reason | (REASON_W'(drop_pending) << MARK_AFTER_DROP);
  assign marker_fits    = occupancy < INDEX_W'(FIFO_DEPTH);
  assign record_fits    = (occupancy + INDEX_W'(slots)) < INDEX_W'(FIFO_DEPTH) &&
                          (!overflow || occupancy < INDEX_W'(LOW_WATER));

  assign current_hits   = busy ? sequence_hits : in_rec.chip_hits;

  // Slot of the lowest chip with hits, split per chip to keep it shallow
  logic [CHIPS-1:0] nonzero;
  logic [CHIPS-1:0] oversized;
  logic [CHIPS-1:0] first;

  always_comb begin
    logic [CHIP_HITS_W-1:0] count;
    slot           = '0;
    remaining_hits = current_hits;
    for (int c = 0; c < CHIPS; c++) begin
      count      = current_hits[c*CHIP_HITS_W +: CHIP_HITS_W];
      nonzero[c] = count != '0;
      oversized[c]   = count > CHIP_HITS_W'(SLOT_COUNT_MAX);
    end
    first = nonzero & ~(nonzero - 1'b1);
    for (int c = 0; c < CHIPS; c++) begin
      count = current_hits[c*CHIP_HITS_W +: CHIP_HITS_W];
      if (first[c]) begin
        slot.chip  = slot.chip | CHIP_W'(c);
        slot.count = oversized[c] ? SLOT_COUNT_W'(SLOT_COUNT_MAX) : count[SLOT_COUNT_W-1:0];
        remaining_hits[c*CHIP_HITS_W +: CHIP_HITS_W] =
          oversized[c] ? count - CHIP_HITS_W'(SLOT_COUNT_MAX) : '0;
      end
    end
    last_slot = (nonzero & ~first) == '0 && (first & oversized) == '0;
  end

  assign marker_entry   = {1'b0, event_pending ? marker_time : module_time, dropped_records,
                           4'b0, marker_reason, 16'h0000};

  // Entry mux
  // In the accept branch valid follows write_ready, which the FIFO drives from
  // a register, so the record is either written or dropped in this cycle.
  always_comb begin
    in_ready     = 1'b0;
    fifo_valid   = 1'b0;
    fifo_data    = {~last_slot, in_rec.record};
    write_marker = 1'b0;
    accept       = 1'b0;
    drop         = 1'b0;
    if (rst) begin
      fifo_valid = 1'b0;
    end else if (busy) begin
      fifo_valid = 1'b1;
      fifo_data  = {~last_slot, sequence_record};
    end else if (marker_fits && (event_pending || (drop_pending && in_valid && record_fits))) begin
      fifo_valid   = 1'b1;
      fifo_data    = marker_entry;
      write_marker = 1'b1;
    end else begin
      in_ready   = 1'b1;
      accept     = in_valid && record_fits && fifo_ready && !event_pending && !drop_pending;
      drop       = in_valid && !accept;
      fifo_valid = accept;
      fifo_data  = {~last_slot, in_rec.record};
    end
  end

  // Sequencer, markers, drops
  logic                transfer;
  logic                open_event;
  logic                close_event;
  logic                period_event;
  logic                marker_done;
  logic [REASON_W-1:0] new_events;
  logic [REASON_W-1:0] kept_events;

  assign transfer     = fifo_valid && fifo_ready;
  assign open_event   = shutter_open && !shutter_last;
  assign close_event  = !shutter_open && shutter_last;
  assign period_event = module_time[26] != period_last;
  assign marker_done  = write_marker && transfer;
  assign new_events   = {close_event, 1'b0, period_event, open_event};
  assign kept_events  = marker_done ? '0 : event_reason;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy                  <= 1'b0;
      sequence_hits         <= '0;
      sequence_record       <= '0;
      event_reason          <= '0;
      drop_pending          <= 1'b0;
      marker_time           <= '0;
      dropped_records       <= '0;
      shutter_last          <= 1'b0;
      period_last           <= 1'b0;
      overflow              <= 1'b0;
      count_buffer_full_add <= '0;
    end else begin
      shutter_last <= shutter_open;
      period_last  <= module_time[26];

      if (transfer && !write_marker) begin
        busy          <= !last_slot;
        sequence_hits <= remaining_hits;
        if (!busy)
          sequence_record <= in_rec.record;
      end

      // The after-drop marker waits for the next record that fits, so a run
      // of drops yields one marker.
      event_reason <= kept_events | new_events;
      if (kept_events == '0 && new_events != '0)
        marker_time <= module_time;
      drop_pending <= (drop_pending && !marker_done) || drop;

      // After a drop the FIFO must fall to LOW_WATER before records enter
      // again, so an overload costs one marker per episode, not per record.
      if (drop)
        overflow <= 1'b1;
      else if (occupancy < INDEX_W'(LOW_WATER))
        overflow <= 1'b0;

      count_buffer_full_add <= drop ? in_rec.chip_hits : '0;
      if (drop)
        dropped_records <= dropped_records + 1'b1;
    end
  end

  // ==========================================================================
  // Hit ledger
  // ==========================================================================
  slot_t              ledger_slot;
  slot_t              ledger_read;
  retire_msg_t        message;
  logic [INDEX_W-1:0] walk_offset;
  logic               block_active;
  logic               in_block;
  logic               walk_go;

  assign ledger_slot  = write_marker ? '0 : slot;
  assign message      = retire_msg_t'(retire_data);
  assign walk_go      = walk_index != retired_seen;
  assign walk_offset  = walk_index - block_start;
  assign block_active = block_toggle != block_done;
  assign in_block     = block_active && (walk_offset < block_count);

  record_ram #(.WIDTH(SLOT_W), .DEPTH_LOG2(LEDGER_DEPTH_LOG2)) ledger (
    .clk           (clk),
    .write_enable  (transfer),
    .write_address (write_index[LEDGER_DEPTH_LOG2-1:0]),
    .write_data    (ledger_slot),
    .read_enable   (walk_go),
    .read_address  (walk_index[LEDGER_DEPTH_LOG2-1:0]),
    .read_data     (ledger_read)
  );

  always_ff @(posedge clk) begin
    if (transfer)
      write_index <= write_index + 1'b1;

    if (retire_valid) begin
      retired_seen <= message.retired;
      block_start  <= message.block_start;
      block_count  <= message.block_count;
      block_toggle <= message.block_toggle;
    end

    // walk every retired slot once, reads as clustered and discards as reset
    walk_valid <= walk_go;
    walk_reset <= in_block;
    if (walk_go)
      walk_index <= walk_index + 1'b1;
    if (block_active && (block_count == '0 || (walk_go && walk_offset == block_count - 1'b1)))
      block_done <= block_toggle;

    count_clustered_add <= (walk_valid && !walk_reset) ? slot_hits(ledger_read) : '0;
    count_reset_add     <= (walk_valid &&  walk_reset) ? slot_hits(ledger_read) : '0;
  end

endmodule
