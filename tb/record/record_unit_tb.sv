// ============================================================================
// record_unit_tb.sv  --  record path checked against the specification
// ============================================================================
`timescale 1ns/1ps

module record_unit_tb;

  import ccu_pkg::*;

  parameter int RING_LOG2 = 4;

  localparam int     FIFO_ENTRIES  = 512;
  localparam int     PERIOD_LOG2   = 26;
  localparam int     RESET_CYCLES  = 16;
  localparam longint RECORD_WRAP   = 64'h1_0000_0000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_core = 1'b0;
  logic clk_sys  = 1'b0;
  logic core_rst = 1'b1;
  logic sys_rst  = 1'b1;

  always #6.25 clk_core = ~clk_core;
  always #4.0  clk_sys  = ~clk_sys;

  // ==========================================================================
  // Design
  // ==========================================================================
  rec_t                         in_rec = '0;
  logic                         in_valid = 1'b0;
  logic                         in_ready;
  logic [MTIME_W-1:0]           module_time;
  logic                         shutter_open = 1'b0;
  logic                         shutter_was = 1'b0;
  logic                         frame_close;

  // the closing marker falls due in the cycle after the shutter closes
  always @(posedge clk_core)
    shutter_was <= shutter_open;

  assign frame_close = shutter_was && !shutter_open;
  logic [15:0]                  chunk_timeout = 16'd16;
  logic [CHIPS*CHIP_HITS_W-1:0] count_clustered_add;
  logic [CHIPS*CHIP_HITS_W-1:0] count_buffer_full_add;
  logic                         marker_pending;
  logic                         record_accepted;
  logic                         record_dropped;
  logic                         marker_written;
  logic                         ring_full;
  logic                         record_fifo_full;
  logic [15:0]                  records_reset_add;
  logic                         chunk_written;
  logic                         chunk_read;
  logic [RECORD_W-1:0]          out_record;
  logic                         out_last;
  logic                         out_valid;
  logic                         out_ready = 1'b0;
  logic [15:0]                  ring_level;
  logic                         sdram_ready;

  logic                         cke, cs_n, ras_n, cas_n, we_n, dq_oe;
  logic [1:0]                   ba;
  logic [12:0]                  a;
  logic [31:0]                  dq_out;
  logic [3:0]                   dqm;
  logic [31:0]                  dq_in;

  record_path #(
    .RING_LOG2      (RING_LOG2),
    .INIT_CYCLES    (200),
    .REFRESH_CYCLES (960),
    .READ_LATENCY   (6)
  ) dut (
    .clk_core              (clk_core),
    .core_rst              (core_rst),
    .in_rec                (in_rec),
    .in_valid              (in_valid),
    .in_ready              (in_ready),
    .record_time           (module_time),
    .shutter_open          (shutter_open),
    .frame_close           (frame_close),
    .marker_pending        (marker_pending),
    .count_clustered_add   (count_clustered_add),
    .count_buffer_full_add (count_buffer_full_add),
    .record_accepted       (record_accepted),
    .record_dropped        (record_dropped),
    .marker_written        (marker_written),
    .clk_sys               (clk_sys),
    .sys_rst               (sys_rst),
    .chunk_timeout         (chunk_timeout),
    .out_record            (out_record),
    .out_last              (out_last),
    .out_valid             (out_valid),
    .out_ready             (out_ready),
    .ring_level            (ring_level),
    .ring_full             (ring_full),
    .record_fifo_full      (record_fifo_full),
    .sdram_ready           (sdram_ready),
    .records_reset_add     (records_reset_add),
    .chunk_written         (chunk_written),
    .chunk_read            (chunk_read),
    .sdram_cke             (cke),
    .sdram_cs_n            (cs_n),
    .sdram_ras_n           (ras_n),
    .sdram_cas_n           (cas_n),
    .sdram_we_n            (we_n),
    .sdram_ba              (ba),
    .sdram_a               (a),
    .sdram_dq_out          (dq_out),
    .sdram_dq_oe           (dq_oe),
    .sdram_dqm             (dqm),
    .sdram_dq_in           (dq_in)
  );

  // ==========================================================================
  // I/O ring and SDRAM
  // ==========================================================================
  // Output registers 3 ns to the pins and read data captured on clk_sys. The
  // SDRAM clock trails clk_sys by the 3.25 ns PLL phase plus the same 3 ns.
  localparam real CLOCK_TO_OUT = 3.0;

  logic        pin_cke = 1'b0, pin_cs_n = 1'b1, pin_ras_n = 1'b1, pin_cas_n = 1'b1;
  logic        pin_we_n = 1'b1, pin_oe = 1'b0;
  logic [1:0]  pin_ba = '0;
  logic [12:0] pin_a = '0;
  logic [31:0] pin_dq_out = '0;
  logic [3:0]  pin_dqm = '1;
  wire  [31:0] sdram_dq;
  logic        sdram_clk = 1'b0;

  always @(posedge clk_sys) begin
    pin_cke    <= #(CLOCK_TO_OUT) sys_rst | cke;
    pin_cs_n   <= #(CLOCK_TO_OUT) sys_rst | cs_n;
    pin_ras_n  <= #(CLOCK_TO_OUT) sys_rst | ras_n;
    pin_cas_n  <= #(CLOCK_TO_OUT) sys_rst | cas_n;
    pin_we_n   <= #(CLOCK_TO_OUT) sys_rst | we_n;
    pin_ba     <= #(CLOCK_TO_OUT) sys_rst ? '0 : ba;
    pin_a      <= #(CLOCK_TO_OUT) sys_rst ? '0 : a;
    pin_dq_out <= #(CLOCK_TO_OUT) sys_rst ? '0 : dq_out;
    pin_oe     <= #(CLOCK_TO_OUT) !sys_rst & dq_oe;
    pin_dqm    <= #(CLOCK_TO_OUT) sys_rst ? '1 : dqm;
    dq_in      <= sdram_dq;
  end

  initial begin
    #(4.0 + 3.25 + CLOCK_TO_OUT);
    forever begin
      sdram_clk = ~sdram_clk;
      #4.0;
    end
  end

  assign sdram_dq = pin_oe ? pin_dq_out : 'z;

  sdram_model #(
    .ADDRESS_W (RING_LOG2 + 9),
    .T_INIT    (1000.0)
  ) sdram (
    .clk   (sdram_clk),
    .cke   (pin_cke),
    .cs_n  (pin_cs_n),
    .ras_n (pin_ras_n),
    .cas_n (pin_cas_n),
    .we_n  (pin_we_n),
    .ba    (pin_ba),
    .a     (pin_a),
    .dqm   (pin_dqm),
    .dq    (sdram_dq)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  string scenario;
  int    errors = 0;
  string first_error = "";

  task automatic fail(input string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= 25)
      $display("%.1f ns ERROR %s", $realtime, message);
  endtask

  // ==========================================================================
  // Time base (clk_core)
  // ==========================================================================
  // Module time restarts with clk_core. The wrap scenario runs it much
  // faster than real time, which the record path only samples.
  logic [MTIME_W-1:0] time_preset = '0;
  logic [MTIME_W-1:0] time_step   = 48'd8;

  always @(posedge clk_core)
    if (core_rst)
      module_time <= time_preset;
    else
      module_time <= module_time + time_step;

  // ==========================================================================
  // Record source
  // ==========================================================================
  typedef struct {
    logic [RECORD_W-1:0]          record;
    logic [CHIPS*CHIP_HITS_W-1:0] chip_hits;
    longint                       full_time;
    int                           index;
    logic                         after_drop;
    longint                       drops_before;
    longint                       drops_since_reset;
    realtime                      accepted_at;
  } entry_t;

  int     next_index   = 0;
  int     offer_period = 0;
  int     offer_count  = 0;
  logic   corrupt_expected = 1'b0;

  function automatic entry_t make_entry(input int index, input logic [MTIME_W-1:0] now);
    entry_t                       item;
    logic [CHIPS*CHIP_HITS_W-1:0] hits;
    longint                       sum;
    int                           chips;
    int                           chip;
    int                           lag;
    logic [3:0]                   fraction;
    logic [31:0]                  t;
    logic [15:0]                  charge;
    logic [7:0]                   flags;
    logic [7:0]                   size;

    hits  = '0;
    chips = 1 + $urandom_range(0, 2);
    chip  = $urandom_range(0, CHIPS - 1);
    for (int k = 0; k < chips; k++) begin
      int count;
      count = ($urandom_range(0, 19) == 0) ? $urandom_range(200, 65535) : $urandom_range(1, 12);
      hits[((chip + k) % CHIPS)*CHIP_HITS_W +: CHIP_HITS_W] = 16'(count);
    end
    sum = 0;
    for (int c = 0; c < CHIPS; c++)
      sum += longint'(hits[c*CHIP_HITS_W +: CHIP_HITS_W]);

    lag            = $urandom_range(0, 3);
    fraction       = 4'($urandom_range(0, 15));
    item.full_time = 16 * (longint'(now) - longint'(lag) * longint'(time_step)) + longint'(fraction);
    if (item.full_time < 0)
      item.full_time = 16 * longint'(now);
    t      = item.full_time[31:0];
    charge = 16'($urandom_range(1, 65535));
    size   = (sum > 255) ? 8'd255 : 8'(sum);
    flags  = {4'b0, (sum > 255), 2'b00, (chips > 1)};

    item.record     = {16'(index % 65000), 16'(index / 65000), t, charge, size, flags};
    item.chip_hits  = hits;
    item.index      = index;
    item.after_drop = 1'b0;
    item.drops_before = 0;
    item.drops_since_reset = 0;
    item.accepted_at  = 0.0;
    return item;
  endfunction

  // ==========================================================================
  // Accept point monitor (clk_core)
  // ==========================================================================
  entry_t offered;
  entry_t taken;
  logic   taken_valid = 1'b0;
  logic   marker_taken = 1'b0;

  entry_t accepted_list [$];
  longint sent_hits      [CHIPS];
  longint clustered_hits [CHIPS];
  longint full_hits      [CHIPS];
  longint offered_records  = 0;
  longint accepted_records = 0;
  longint dropped_records  = 0;
  longint markers_in       = 0;
  longint drops_since_core_reset = 0;
  logic   drop_seen = 1'b0;
  longint fifo_read_total = 0;
  longint read_history [64];
  int     history_slot = 0;
  logic   check_admission = 1'b0;
  int     admission_errors = 0;
  int     lowest_refusal = FIFO_ENTRIES;
  int     held_cycles = 0;
  int     core_reset_left = 0;
  realtime hold_exempt_until = 0.0;
  int     longest_hold = 0;
  int     accepted_in_window = 0;
  int     dropped_in_window  = 0;
  logic   check_no_drops = 1'b0;

  initial
    for (int c = 0; c < CHIPS; c++) begin
      sent_hits[c]      = 0;
      clustered_hits[c] = 0;
      full_hits[c]      = 0;
    end

  // Record offered in the first cycle after a clk_core reset, and its fate.
  int     first_after_reset_index = -1;
  int     first_after_reset_fate  = 0;

  always @(posedge clk_core) begin
    // classify the transfer of the previous cycle
    if (taken_valid) begin
      if (record_accepted == record_dropped)
        fail($sformatf("record %0d taken, accepted %0d and dropped %0d",
                       taken.index, record_accepted, record_dropped));
      if (record_accepted) begin
        if (count_clustered_add != taken.chip_hits)
          fail($sformatf("record %0d: clustered add %h, chip_hits %h", taken.index,
                         count_clustered_add, taken.chip_hits));
        taken.after_drop   = drop_seen;
        taken.drops_before = dropped_records;
        taken.drops_since_reset = drops_since_core_reset;
        taken.accepted_at  = $realtime;
        drop_seen          = 1'b0;
        accepted_list.push_back(taken);
        accepted_records++;
        accepted_in_window++;
        if (taken.index == first_after_reset_index)
          first_after_reset_fate = 1;
      end
      if (record_dropped) begin
        if (count_buffer_full_add != taken.chip_hits)
          fail($sformatf("record %0d: buffer_full add %h, chip_hits %h", taken.index,
                         count_buffer_full_add, taken.chip_hits));
        dropped_records++;
        drops_since_core_reset++;
        dropped_in_window++;
        drop_seen = 1'b1;
        if (check_no_drops)
          fail($sformatf("record %0d dropped while the output kept up", taken.index));
        if (taken.index == first_after_reset_index)
          first_after_reset_fate = 2;
      end
    end else if (record_accepted || record_dropped) begin
      fail("accepted or dropped without a transfer");
    end
    if (marker_written)
      markers_in++;
    if (taken_valid && record_dropped && check_admission)
      check_room(taken.index);
    for (int c = 0; c < CHIPS; c++) begin
      clustered_hits[c] += longint'(count_clustered_add[c*CHIP_HITS_W +: CHIP_HITS_W]);
      full_hits[c]      += longint'(count_buffer_full_add[c*CHIP_HITS_W +: CHIP_HITS_W]);
    end

    // transfer of this cycle
    if (core_rst && in_ready)
      fail("in_ready high during the clk_core reset");
    if (!core_rst && $isunknown({in_ready, record_accepted, record_dropped, marker_written,
                                 count_clustered_add, count_buffer_full_add}))
      fail("unknown clk_core output");
    taken_valid = in_valid && in_ready && !core_rst;
    if (taken_valid) begin
      taken = offered;
      offered_records++;
      for (int c = 0; c < CHIPS; c++)
        sent_hits[c] += longint'(offered.chip_hits[c*CHIP_HITS_W +: CHIP_HITS_W]);
    end

    // Nothing before the accept point waits for the output. A marker may
    // take the cycle of the record behind it, and the FIFO may hold the
    // input for a while after a reset of either side.
    if (in_valid && !in_ready && !core_rst && !sys_rst && $realtime > hold_exempt_until)
      held_cycles++;
    else
      held_cycles = 0;
    if (held_cycles > longest_hold)
      longest_hold = held_cycles;
    if (held_cycles == 3)
      fail("in_ready held low for more than two cycles outside reset");

    // clk_core reset, with a record offered in the first cycle after it
    if (core_reset_left > 0) begin
      core_reset_left--;
      core_rst <= 1'b1;
      if (core_reset_left == 0) begin
        core_rst               <= 1'b0;
        drops_since_core_reset  = 0;
        first_after_reset_index = next_index;
        first_after_reset_fate  = 0;
        hold_exempt_until       = $realtime + 2000.0;
        offered          = make_entry(next_index, time_preset);
        next_index++;
        in_rec.record    <= offered.record;
        in_rec.chip_hits <= offered.chip_hits;
        in_valid         <= 1'b1;
      end else begin
        in_valid <= 1'b0;
      end
    end else if (taken_valid || !in_valid) begin
      if (offer_count > 0 && (offer_period <= 1 || $urandom_range(1, offer_period) == 1)) begin
        offered     = make_entry(next_index, module_time);
        next_index++;
        offer_count--;
        in_rec.record    <= offered.record;
        in_rec.chip_hits <= offered.chip_hits;
        in_valid         <= 1'b1;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // FIFO occupancy probe
  // ==========================================================================
  // Entries leaving the record FIFO are read at its own read port. The count
  // seen from clk_core is taken 64 cycles late, far behind any crossing.

  initial
    foreach (read_history[i])
      read_history[i] = 0;

  always @(posedge clk_sys)
    if (dut.read_valid && dut.read_ready && !sys_rst)
      fifo_read_total++;

  // Called at the classification of a drop, when every earlier write has
  // been counted.
  task automatic check_room(input int index);
    longint occupancy;
    occupancy = accepted_records + markers_in - read_history[history_slot];
    if (occupancy < lowest_refusal)
      lowest_refusal = int'(occupancy);
    if (occupancy <= longint'(FIFO_ENTRIES - 2)) begin
      admission_errors++;
      if (admission_errors <= 3)
        fail($sformatf("record %0d dropped with at most %0d of %0d FIFO entries in use",
                       index, occupancy, FIFO_ENTRIES));
    end
  endtask

  always @(posedge clk_core) begin
    read_history[history_slot] = fifo_read_total;
    history_slot = (history_slot + 1) % 64;
  end

  // ==========================================================================
  // Output monitor and host decoder (clk_sys)
  // ==========================================================================
  int          ready_mode = 0;
  logic [15:0] lfsr = 16'hb5a3;
  longint      records_out = 0;
  longint      markers_out = 0;
  longint      records_reset = 0;
  longint      lost_to_reset = 0;
  logic        allow_reset_loss = 1'b0;
  realtime     reset_loss_until = 0.0;
  int          peak_level = 0;
  int          group_length = 0;
  realtime     last_output = 0.0;
  realtime     first_output_after = 0.0;
  logic        watch_first_output = 1'b0;

  realtime     latency_limit = 0.0;
  realtime     worst_latency = 0.0;
  int          late_records = 0;
  string       group_sizes = "";
  logic        log_groups = 1'b0;

  logic        marker_seen = 1'b0;
  int          core_resets = 0;
  int          core_resets_used = 0;
  longint      marker_time = 0;
  logic        drop_marker_since_record = 1'b0;
  longint      drop_marker_count = 0;
  longint      markers_open = 0;
  longint      markers_periodic = 0;
  longint      markers_close = 0;
  longint      markers_drop = 0;

  // The full time is the value congruent to t modulo 2^32 nearest to 16
  // times the marker time.
  function automatic longint unwrap(input logic [31:0] t, input longint marker);
    longint base;
    longint difference;
    base       = 16 * marker;
    difference = longint'(t) - (base % RECORD_WRAP);
    if (difference >= RECORD_WRAP / 2)
      difference -= RECORD_WRAP;
    else if (difference < -(RECORD_WRAP / 2))
      difference += RECORD_WRAP;
    return base + difference;
  endfunction

  // A chunk is complete once the precharge that ends its write burst is
  // issued. The reader learns of it a few cycles later, so here a write
  // counts four cycles after its precharge.
  logic   write_burst = 1'b0;
  longint writes_done = 0;
  longint writes_settled [4] = '{0, 0, 0, 0};
  longint reads_started = 0;
  longint complete_at_decision = 0;
  logic   output_free = 1'b1;

  always @(posedge clk_sys) begin
    if (sys_rst) begin
      write_burst    = 1'b0;
      writes_done    = 0;
      writes_settled = '{0, 0, 0, 0};
      reads_started  = 0;
    end else begin
      if ({cs_n, ras_n, cas_n, we_n} == 4'b0100)
        write_burst = 1'b1;
      if ({cs_n, ras_n, cas_n, we_n} == 4'b0010 && write_burst) begin
        write_burst = 1'b0;
        writes_done++;
      end
      if (chunk_read)
        reads_started++;
      writes_settled = '{writes_settled[1], writes_settled[2], writes_settled[3], writes_done};
    end
    if (out_valid && output_free)
      complete_at_decision = writes_settled[0] - reads_started;
    output_free = !out_valid || out_ready;

    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    case (ready_mode)
      0:       out_ready <= 1'b0;
      1:       out_ready <= 1'b1;
      default: out_ready <= lfsr[1:0] != 2'b00;
    endcase
    if (int'(ring_level) > peak_level)
      peak_level = int'(ring_level);

    if (!sys_rst && $isunknown({out_valid, out_last, ring_level, ring_full, record_fifo_full,
                                records_reset_add, chunk_written, chunk_read}))
      fail("unknown clk_sys output");
    records_reset += longint'(records_reset_add);

    if (out_valid && out_ready && !sys_rst) begin
      last_output = $realtime;
      if (watch_first_output && out_record[15:8] != 8'd0) begin
        first_output_after = $realtime;
        watch_first_output = 1'b0;
      end
      group_length++;
      // a group ends short of 120 records only when the ring holds no
      // complete chunk at the time the reader decides
      if (out_last && group_length < 120 && complete_at_decision >= 1)
        fail($sformatf("group of %0d records ended with %0d complete chunks in the ring",
                       group_length, complete_at_decision));
      if (out_last && log_groups)
        group_sizes = $sformatf("%s %0d", group_sizes, group_length);
      if (out_last)
        group_length = 0;
      else if (group_length >= 120)
        fail("group of more than 120 records");

      if (out_record[15:8] == 8'd0) begin
        longint time_of_marker;
        markers_out++;
        time_of_marker = longint'(out_record[95:48]);
        if (out_record[7:0] != 8'd0 || out_record[23:20] != 4'd0 || out_record[19:16] == 4'd0)
          fail($sformatf("malformed marker %h", out_record));
        if (out_record[16]) markers_open++;
        if (out_record[17]) markers_periodic++;
        if (out_record[19]) markers_close++;
        if (out_record[18]) begin
          markers_drop++;
          drop_marker_since_record = 1'b1;
          drop_marker_count        = longint'(out_record[47:24]);
        end
        if (out_record[17] && !out_record[16] && !out_record[18] && !out_record[19] &&
            time_of_marker % (64'd1 << PERIOD_LOG2) != 0)
          fail($sformatf("periodic marker at %0d, not a multiple of 2^26", time_of_marker));
        // module time restarts at a clk_core reset
        if (marker_seen && time_of_marker < marker_time && !out_record[16]) begin
          if (core_resets > core_resets_used && time_of_marker <= longint'(module_time))
            core_resets_used = core_resets;
          else
            fail($sformatf("marker time %0d before the previous %0d", time_of_marker, marker_time));
        end
        marker_seen = 1'b1;
        marker_time = time_of_marker;
      end else begin
        entry_t expected;
        records_out++;
        if (accepted_list.size() == 0) begin
          fail($sformatf("record %h never accepted, or sent twice", out_record));
        end else begin
          if (corrupt_expected && records_out == 100)
            accepted_list[0].record[40] = ~accepted_list[0].record[40];
          expected = accepted_list[0];
          if (out_record != expected.record) begin
            int position;
            position = -1;
            foreach (accepted_list[i])
              if (position < 0 && accepted_list[i].record == out_record)
                position = i;
            if (position < 0) begin
              fail($sformatf("record %h out of order, repeated or never accepted (expected record %0d)",
                             out_record, expected.index));
              void'(accepted_list.pop_front());
            end else begin
              if (!allow_reset_loss)
                fail($sformatf("%0d accepted records missing before record %0d",
                               position, accepted_list[position].index));
              for (int i = 0; i < position; i++)
                if (accepted_list[0].accepted_at > reset_loss_until) begin
                  fail($sformatf("record %0d accepted after the reset ended but lost",
                                 accepted_list[0].index));
                  void'(accepted_list.pop_front());
                end else begin
                  void'(accepted_list.pop_front());
                  lost_to_reset++;
                end
              expected = accepted_list.pop_front();
            end
          end else begin
            void'(accepted_list.pop_front());
          end

          if (latency_limit > 0.0) begin
            realtime latency;
            latency = $realtime - expected.accepted_at;
            if (latency > worst_latency)
              worst_latency = latency;
            if (latency > latency_limit) begin
              late_records++;
              if (late_records <= 3)
                fail($sformatf("record %0d out %.2f us after it was accepted", expected.index,
                               latency / 1000.0));
            end
          end

          // the host view of the record
          if (expected.after_drop) begin
            if (!drop_marker_since_record)
              fail($sformatf("record %0d follows a drop without an after-drop marker", expected.index));
            else if (drop_marker_count != (expected.drops_before % (64'd1 << 24)) &&
                     drop_marker_count != (expected.drops_since_reset % (64'd1 << 24)))
              fail($sformatf("after-drop marker carries %0d drops, %0d were dropped",
                             drop_marker_count, expected.drops_before));
          end
          if (!marker_seen) begin
            fail($sformatf("record %0d before any marker", expected.index));
          end else begin
            longint full;
            longint period_start;
            full = unwrap(out_record[63:32], marker_time);
            if (full != expected.full_time)
              fail($sformatf("record %0d unwraps to %0d, true time %0d (marker %0d)",
                             expected.index, full, expected.full_time, marker_time));
            period_start = (expected.full_time / 16) & ~((64'd1 << PERIOD_LOG2) - 1);
            if (period_start > open_time && marker_time < period_start)
              fail($sformatf("record %0d at %0d follows marker %0d, period marker %0d missing",
                             expected.index, expected.full_time / 16, marker_time, period_start));
          end
        end
        drop_marker_since_record = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
  longint open_time = 0;

  task automatic open_shutter();
    @(posedge clk_core);
    open_time = longint'(module_time) + longint'(time_step);
    shutter_open <= 1'b1;
  endtask

  task automatic close_shutter();
    @(posedge clk_core);
    shutter_open <= 1'b0;
  endtask

  task automatic offer(input int count, input int period);
    @(posedge clk_core);
    offer_period = period;
    offer_count  = count;
  endtask

  task automatic wait_offers();
    while (offer_count != 0 || in_valid)
      @(posedge clk_core);
    repeat (4) @(posedge clk_core);
  endtask

  task automatic drain(input string phase, input realtime limit);
    realtime start;
    start = $realtime;
    while (accepted_list.size() != 0 && $realtime - start < limit)
      @(posedge clk_sys);
    if (accepted_list.size() != 0)
      fail($sformatf("%s: %0d accepted records never came out", phase, accepted_list.size()));
  endtask

  // Every hit offered is counted once as clustered or buffer_full, and every
  // record or marker that entered the FIFO comes out or counts as reset.
  task automatic check_balance(input string phase);
    repeat (200) @(posedge clk_sys);
    for (int c = 0; c < CHIPS; c++)
      if (clustered_hits[c] + full_hits[c] != sent_hits[c])
        fail($sformatf("%s, chip %0d: offered %0d hits, clustered %0d + buffer_full %0d",
                       phase, c, sent_hits[c], clustered_hits[c], full_hits[c]));
    if (accepted_records + markers_in != records_out + markers_out + records_reset)
      fail($sformatf("%s: %0d records and %0d markers entered, %0d and %0d left, %0d counted as reset",
                     phase, accepted_records, markers_in, records_out, markers_out, records_reset));
    if (records_reset < lost_to_reset)
      fail($sformatf("%s: %0d records lost, %0d counted as reset", phase, lost_to_reset, records_reset));
    $display("%s: offered %0d, accepted %0d, dropped %0d, out %0d records and %0d markers, reset %0d, ring peak %0d",
             phase, offered_records, accepted_records, dropped_records, records_out, markers_out,
             records_reset, peak_level);
  endtask

  task automatic start_up();
    repeat (20) @(posedge clk_sys);
    sys_rst <= 1'b0;
    @(posedge clk_core);
    core_rst <= 1'b0;
    wait (sdram_ready);
    repeat (10) @(posedge clk_sys);
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  // Seam records at a sustained rate, then overload with the output stalled
  // and running, and the drain.
  task automatic run_balance();
    start_up();
    open_shutter();
    ready_mode     = 2;
    check_no_drops = 1'b1;
    offer(3000, 6);
    wait_offers();
    drain("sustained", 500_000.0);
    check_no_drops = 1'b0;

    ready_mode = 0;
    offer(8000, 1);
    wait_offers();
    ready_mode = 2;
    offer(6000, 2);
    wait_offers();
    offer(1500, 8);
    wait_offers();
    drain("overload", 3_000_000.0);
    close_shutter();
    repeat (125 * 20 + 3000) @(posedge clk_sys);
    if (dropped_records == 0)
      fail("overload dropped nothing");
    if (markers_drop == 0)
      fail("no after-drop marker");
    if (markers_open != 1 || markers_close != 1)
      fail($sformatf("%0d open and %0d close markers", markers_open, markers_close));
    check_balance("balance");
  endtask

  // The FIFO fills behind a full ring, then drains in chunks while records
  // keep arriving. Every record that fits with a marker must enter.
  task automatic run_admission();
    start_up();
    open_shutter();
    ready_mode = 0;
    offer(5200, 2);
    wait_offers();
    check_admission = 1'b1;
    ready_mode = 1;
    offer(6000, 4);
    wait_offers();
    check_admission = 1'b0;
    drain("admission", 2_000_000.0);
    $display("admission: %0d drops, %0d with room, lowest occupancy at a drop %0d",
             dropped_records, admission_errors, lowest_refusal);
    if (dropped_records == 0)
      fail("FIFO never refused a record");
    close_shutter();
    repeat (125 * 20 + 3000) @(posedge clk_sys);
    check_balance("admission");
  endtask

  // Module time runs 2^11 times fast from just before a record-time wrap.
  // The output stalls across three wraps while records are dropped, and
  // every record must unwrap against the marker before it.
  task automatic run_wrap();
    time_step   = 48'd1 << 14;
    time_preset = (48'd1 << 28) - 48'd3 * (48'd1 << 26) + 48'd12345;
    start_up();
    open_shutter();
    ready_mode = 2;
    offer(2000, 3);
    wait_offers();
    ready_mode = 0;
    offer(14000, 4);
    wait_offers();
    ready_mode = 2;
    offer(8000, 3);
    wait_offers();
    drain("stall across wraps", 3_000_000.0);
    close_shutter();
    repeat (125 * 20 + 3000) @(posedge clk_sys);
    $display("wrap: module time from %0d to %0d fine bins, %0d periodic markers, %0d after drops",
             time_preset, module_time, markers_periodic, markers_drop);
    if (module_time < 48'd3 * (48'd1 << 28))
      fail("module time did not pass two record-time wraps");
    if (dropped_records == 0 || markers_drop == 0)
      fail("the stall dropped nothing");
    if (markers_periodic < 10)
      fail($sformatf("%0d periodic markers", markers_periodic));
    check_balance("wrap");
  endtask

  // The 100 ms stall at 144 MB/s leaves 14.4 MB, or 22.5 %, in the 64 MB
  // ring. Here the same share of a ring of 2^RING_LOG2 chunks is filled. The
  // input keeps the ratio of 144 to the 350 MB/s usable, scaled to the
  // 485 MB/s that the controller's bursts give, so about 200 MB/s (one
  // record in 5 clk_core cycles on average, 192 MB/s). The host then drains
  // at full speed, which the reader caps at 300 MB/s.
  //
  // At that rate read priority also holds in this unit, so a second stall
  // runs at one record in 4 cycles (240 MB/s), just below the 242 MB/s that
  // alternation leaves the writes. A copy of the controller with read
  // priority drops records there.
  task automatic stall_case(input string name, input int period);
    int      stall_records;
    realtime stall_start;
    stall_records = int'(0.225 * real'(1 << RING_LOG2) * 170.0);
    ready_mode     = 1;
    check_no_drops = 1'b1;
    offer(2000, period);
    wait_offers();
    ready_mode  = 0;
    stall_start = $realtime;
    offer(stall_records, period);
    wait_offers();
    $display("%s: %0d records in %.0f us, ring at %0d chunks", name, stall_records,
             ($realtime - stall_start) / 1000.0, ring_level);
    ready_mode = 1;
    offer(40000, period);
    wait_offers();
    drain(name, 3_000_000.0);
    check_no_drops = 1'b0;
  endtask

  task automatic run_stall();
    start_up();
    open_shutter();
    stall_case("stall at 192 MB/s", 5);
    stall_case("stall at 240 MB/s", 4);
    close_shutter();
    repeat (125 * 20 + 3000) @(posedge clk_sys);
    check_balance("stall");
  endtask

  // A lone record, a few spread within the timeout, and records spread over
  // more than one timeout. Each partial chunk leaves after the timeout and
  // before it plus one write, one read and one refresh wait.
  task automatic partial_case(input string name, input int count, input int spacing);
    realtime first;
    realtime latency;
    repeat (6000) @(posedge clk_sys);
    watch_first_output = 1'b1;
    @(posedge clk_core);
    first = $realtime;
    for (int i = 0; i < count; i++) begin
      offer(1, 1);
      wait_offers();
      repeat (spacing) @(posedge clk_core);
    end
    drain(name, 200_000.0);
    latency = first_output_after - first;
    $display("%s: first record out after %.2f us", name, latency / 1000.0);
    if (latency < 1000.0 * real'(chunk_timeout) - 100.0)
      fail($sformatf("%s: partial chunk left after %.2f us, before the timeout", name, latency / 1000.0));
    if (latency > 1000.0 * real'(chunk_timeout) + 15_000.0)
      fail($sformatf("%s: partial chunk left after %.2f us", name, latency / 1000.0));
  endtask

  task automatic run_partial();
    chunk_timeout = 16'd10;
    start_up();
    open_shutter();
    ready_mode = 1;
    partial_case("one record", 1, 0);
    partial_case("17 records in 4 us", 17, 20);
    partial_case("records over 25 us", 40, 50);
    close_shutter();
    repeat (125 * 30 + 3000) @(posedge clk_sys);
    check_balance("partial");
  endtask

  // Records at 13.3 M/s, above the sustained 12 M/s, for 250 us with the
  // least CHUNK_TIMEOUT. The ring never fills, so nothing may be dropped.
  task automatic run_short_timeout();
    chunk_timeout = 16'd1;
    start_up();
    open_shutter();
    ready_mode     = 1;
    check_no_drops = 1'b1;
    offer(3333, 6);
    wait_offers();
    drain("sustained, CHUNK_TIMEOUT 1", 500_000.0);
    check_no_drops = 1'b0;
    close_shutter();
    repeat (125 * 20 + 3000) @(posedge clk_sys);
    $display("short timeout: %0d chunks written for %0d records and %0d markers", writes_done,
             records_out, markers_out);
    check_balance("short timeout");
  endtask

  // 20 M records/s for 100 us with the output stalled and the least
  // CHUNK_TIMEOUT, then the output runs. The ring must deliver at least the
  // 237 MB/s that both ports take after a stall.
  task automatic run_short_backlog();
    longint  out_before;
    realtime start;
    real     rate;
    chunk_timeout = 16'd1;
    start_up();
    open_shutter();
    ready_mode     = 0;
    check_no_drops = 1'b1;
    offer(2000, 4);
    wait_offers();
    close_shutter();
    repeat (125 * 40) @(posedge clk_sys);
    $display("backlog: %0d records and %0d markers in %0d chunks", accepted_records, markers_in,
             ring_level);
    out_before = records_out + markers_out;
    start      = $realtime;
    ready_mode = 1;
    repeat (125 * 60) @(posedge clk_sys);
    rate = 12.0 * real'(records_out + markers_out - out_before) / (($realtime - start) / 1000.0);
    $display("backlog: %.1f MB/s over the first 60 us of output", rate);
    if (rate < 237.0)
      fail($sformatf("backlog drained at %.1f MB/s, below 237 MB/s", rate));
    drain("backlog", 500_000.0);
    check_no_drops = 1'b0;
    repeat (3000) @(posedge clk_sys);
    check_balance("short backlog");
  endtask

  // Single records at 0.4 M/s for 160 us with CHUNK_TIMEOUT 2. A group must
  // close after each chunk read that leaves no complete chunk in the ring.
  // A record then waits for the longer of its time-out and the write and
  // read of the chunk before (4.2 us per burst), then for the write and read
  // of its own chunk, with 1 us for refresh and output.
  task automatic run_low_rate();
    chunk_timeout = 16'd2;
    start_up();
    open_shutter();
    ready_mode    = 1;
    repeat (125 * 20) @(posedge clk_sys);
    latency_limit = 1000.0 * real'(chunk_timeout);
    if (latency_limit < 2.0 * 4200.0)
      latency_limit = 2.0 * 4200.0;
    latency_limit += 2.0 * 4200.0 + 1000.0;
    log_groups    = 1'b1;
    offer(64, 200);
    wait_offers();
    drain("low rate", 500_000.0);
    $display("low rate: groups of%s records, worst latency %.2f us, %0d records later than %.2f us",
             group_sizes, worst_latency / 1000.0, late_records, latency_limit / 1000.0);
    latency_limit = 0.0;
    close_shutter();
    repeat (125 * 20 + 3000) @(posedge clk_sys);
    check_balance("low rate");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic reset_sys(input string name);
    @(posedge clk_sys);
    allow_reset_loss = 1'b1;
    reset_loss_until = 1.0e30;
    sys_rst   <= 1'b1;
    ready_mode = 1;
    repeat (RESET_CYCLES) @(posedge clk_sys);
    sys_rst   <= 1'b0;
    hold_exempt_until = $realtime + 2000.0;
    @(posedge clk_sys);
    // first cycle after the release, out_ready is already high
    reset_loss_until = $realtime + 2000.0;
    if (out_valid)
      fail($sformatf("%s: out_valid in the first cycle after the clk_sys reset", name));
  endtask

  task automatic reset_core(input string name);
    @(posedge clk_core);
    allow_reset_loss = 1'b1;
    reset_loss_until = 1.0e30;
    offer_count      = 0;
    first_after_reset_index = -1;
    core_reset_left  = RESET_CYCLES + 1;
    core_resets++;
    shutter_open    <= 1'b0;
    while (core_reset_left != 0)
      @(posedge clk_core);
    reset_loss_until = $realtime;
    while (first_after_reset_fate == 0)
      @(posedge clk_core);
    if (first_after_reset_fate != 1)
      fail($sformatf("%s: record offered in the first cycle after the clk_core reset was dropped as buffer full",
                     name));
    begin
      longint accepted_before;
      realtime released;
      released        = reset_loss_until;
      accepted_before = accepted_records;
      offer(400, 1);
      while (accepted_records == accepted_before && offer_count != 0)
        @(posedge clk_core);
      $display("%s: first record accepted %.0f ns after the release", name, $realtime - released);
      wait_offers();
    end
    open_time = longint'(module_time);
    shutter_open <= 1'b1;
  endtask

  task automatic run_resets();
    start_up();
    open_shutter();

    // idle resets with both pointers at 13, nothing may come out
    ready_mode = 1;
    offer(12, 3);
    wait_offers();
    drain("before the idle resets", 100_000.0);
    repeat (3000) @(posedge clk_sys);
    reset_sys("clk_sys, idle");
    repeat (3000) @(posedge clk_sys);
    allow_reset_loss = 1'b0;
    check_balance("clk_sys reset, idle");
    offer(500, 3);
    wait_offers();
    drain("after the idle clk_sys reset", 100_000.0);
    offer(12, 3);
    wait_offers();
    drain("before the idle clk_core reset", 100_000.0);
    repeat (3000) @(posedge clk_sys);
    reset_core("clk_core, idle");
    drain("clk_core, idle", 100_000.0);
    allow_reset_loss = 1'b0;
    check_balance("clk_core reset, idle");

    // pointers away from zero, FIFO empty
    ready_mode = 1;
    offer(1013, 3);
    wait_offers();
    drain("before the resets", 500_000.0);
    offer(3000, 3);
    repeat (400) @(posedge clk_core);
    reset_sys("clk_sys, FIFO near empty");
    wait_offers();
    drain("clk_sys, FIFO near empty", 1_000_000.0);
    allow_reset_loss = 1'b0;
    check_balance("clk_sys reset, FIFO near empty");

    // FIFO holding entries behind a full ring
    ready_mode = 0;
    offer(3400, 2);
    wait_offers();
    offer(2000, 3);
    repeat (200) @(posedge clk_core);
    reset_sys("clk_sys, FIFO full");
    wait_offers();
    drain("clk_sys, FIFO full", 2_000_000.0);
    allow_reset_loss = 1'b0;
    check_balance("clk_sys reset, FIFO full");

    // clk_core reset with the pointers away from zero
    ready_mode = 1;
    offer(777, 3);
    wait_offers();
    drain("before the clk_core reset", 500_000.0);
    offer(2000, 3);
    repeat (300) @(posedge clk_core);
    reset_core("clk_core, FIFO near empty");
    offer(1000, 3);
    wait_offers();
    drain("clk_core, FIFO near empty", 1_000_000.0);
    allow_reset_loss = 1'b0;
    check_balance("clk_core reset, FIFO near empty");

    // clk_core reset with entries in the FIFO
    ready_mode = 0;
    offer(3400, 2);
    wait_offers();
    offer(2000, 3);
    repeat (200) @(posedge clk_core);
    reset_core("clk_core, FIFO full");
    ready_mode = 1;
    offer(1000, 3);
    wait_offers();
    drain("clk_core, FIFO full", 2_000_000.0);
    allow_reset_loss = 1'b0;
    close_shutter();
    repeat (125 * 20 + 3000) @(posedge clk_sys);
    check_balance("clk_core reset, FIFO full");
    if (records_reset == 0)
      fail("the resets discarded nothing");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int seed;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "balance";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    corrupt_expected = $test$plusargs("corrupt_expected");

    case (scenario)
      "balance":       run_balance();
      "admission":     run_admission();
      "wrap":          run_wrap();
      "stall":         run_stall();
      "partial":       run_partial();
      "resets":        run_resets();
      "short-timeout": run_short_timeout();
      "short-backlog": run_short_backlog();
      "low-rate":      run_low_rate();
      default:         fail($sformatf("unknown scenario %s", scenario));
    endcase

    if (sdram.errors != 0)
      fail($sformatf("%0d SDRAM model violations", sdram.errors));
    $display("in_ready held low for at most %0d cycles", longest_hold);
    if (errors == 0)
      $display("PASS record-%s", scenario);
    else
      $display("FAIL record-%s: %0d errors, first: %s", scenario, errors, first_error);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL record-%s: time-out", scenario);
    $finish;
  end

endmodule
