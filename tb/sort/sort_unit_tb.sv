// ============================================================================
// sort_unit_tb.sv  --  time sorter against the specification's release rules
// ============================================================================
`timescale 1ns/1ps

module sort_unit_tb;
  import ccu_pkg::*;

  localparam int CHIP        = 5;
  localparam int CYCLE_FINE  = 8;
  localparam int WORD_CYCLES = 10;
  localparam int US          = 640;
  localparam int WINDOW_FINE = 20 * US;
  localparam int QUEUE       = 8192;

  // ==========================================================================
  // Clock, time base, device
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.25 clk = ~clk;

  longint cycle = 0;
  longint time_base = 64'h0000_0000_FFFD_A000;
  longint lag_ticks = 3;

  // true module time of the current cycle, fine bins
  function automatic longint now_fine();
    return time_base + cycle * CYCLE_FINE;
  endfunction

  link_word_t [1:0]   lane_word;
  logic [1:0]         lane_valid = '0;
  logic [1:0]         lane_ready;
  logic [MTIME_W-1:0] module_time;
  logic [17:0]        chip_offset = 18'h2A5F3;
  logic               offset_valid = 1'b1;
  logic               chip_down = 1'b0;
  logic [TIME_W-1:0]  release_floor = '0;
  logic               close_valid = 1'b0;
  logic [TIME_W-1:0]  close_time = '0;
  logic               rebuild_valid;
  logic [17:0]        rebuild_delta;
  sort_t              sort_data;
  logic               sort_valid;
  logic               sort_ready = 1'b1;
  logic               count_received, count_late, count_out_of_range;
  logic [TIME_W-1:0]  release_time;
  logic               store_empty;
  logic               unproven;
  logic [TIME_W-1:0]  proven_time;

  // module time in clk_core lags the clk_ref count by up to three ticks
  always_comb module_time = MTIME_W'(((now_fine() >> 4) - lag_ticks) << 4);

  time_sorter #(.CHIP(CHIP)) dut (
    .clk                (clk),
    .rst                (rst),
    .lane_word          (lane_word),
    .lane_rebuild       ('0),
    .lane_valid         (lane_valid),
    .lane_ready         (lane_ready),
    .module_time        (module_time),
    .chip_offset        (chip_offset),
    .offset_valid       (offset_valid),
    .chip_down          (chip_down),
    .release_floor      (release_floor),
    .close_valid        (close_valid),
    .close_time         (close_time),
    .rebuild_valid      (rebuild_valid),
    .rebuild_delta      (rebuild_delta),
    .sort_data          (sort_data),
    .sort_valid         (sort_valid),
    .sort_ready         (sort_ready),
    .count_received     (count_received),
    .count_late         (count_late),
    .count_out_of_range (count_out_of_range),
    .release_time       (release_time),
    .store_empty        (store_empty),
    .unproven           (unproven),
    .proven_time        (proven_time)
  );

  int failures = 0;

  task automatic fail(input string reason);
    failures++;
    if (failures <= 15)
      $display("error: %s (%0t)", reason, $time);
  endtask

  always @(posedge clk)
    if (rebuild_valid)
      fail($sformatf("offset rebuild %h without a rebuild marker", rebuild_delta));

  // ==========================================================================
  // Chip model
  // ==========================================================================
  // Classes of hit, by the rule that must decide its fate.
  localparam int KEEP   = 0;
  localparam int LATE   = 1;
  localparam int RANGE  = 2;
  localparam int MARKER = 3;

  typedef struct packed {
    longint     arrival;
    logic [1:0] kind;
    link_word_t word;
    longint     toa;
  } entry_t;

  entry_t lane_queue [2][QUEUE];
  int     queue_head [2] = '{0, 0};
  int     queue_tail [2] = '{0, 0};

  int     latency_cycles [2] = '{32, 60};
  int     busy_percent = 90;
  int     exact_percent = 30;
  int     late_percent = 0;
  int     ahead_percent = 0;
  int     disorder_fine = WINDOW_FINE;
  bit     sending = 1'b0;
  longint last_marker [2] = '{0, 0};
  int     marker_period = 1200;
  bit     marker_lane [2] = '{1'b1, 1'b1};
  int     serial = 0;

  function automatic logic [17:0] chip_time(input longint module_fine);
    return 18'(module_fine - longint'(chip_offset));
  endfunction

  function automatic link_word_t hit_word(input longint toa);
    link_word_t  w;
    logic [17:0] c;
    c = chip_time(toa);
    serial++;
    w.kind    = WORD_HIT;
    w.payload = {8'(serial * 37), 8'(serial * 11 + 3), c[17:4], c[3:0], 10'(serial * 7 + 1)};
    return w;
  endfunction

  function automatic link_word_t marker_word(input longint at);
    link_word_t  w;
    logic [17:0] c;
    c = chip_time(at);
    w.kind    = WORD_MARKER;
    w.payload = {16'h0000, c[17:4], c[3:0], 10'h000};
    return w;
  endfunction

  function automatic void push(input int lane, input logic [1:0] kind, input link_word_t word,
                               input longint toa);
    entry_t e;
    e.arrival = cycle + latency_cycles[lane];
    e.kind    = kind;
    e.word    = word;
    e.toa     = toa;
    lane_queue[lane][queue_tail[lane] % QUEUE] = e;
    queue_tail[lane]++;
  endfunction

  // one word slot of a lane
  function automatic void word_slot(input int lane);
    longint at, toa;
    int     pick;
    at = now_fine();
    if (marker_lane[lane] && at - last_marker[lane] >= marker_period) begin
      push(lane, MARKER, marker_word(at), at);
      last_marker[lane] = at;
      return;
    end
    if ($urandom_range(99) >= busy_percent) return;
    pick = $urandom_range(99);
    if (pick < late_percent) begin
      toa = at - 24 * US - $urandom_range(US);
      push(lane, LATE, hit_word(toa), toa);
    end else if (pick < late_percent + ahead_percent) begin
      toa = at + 3 * US + $urandom_range(US);
      push(lane, RANGE, hit_word(toa), toa);
    end else begin
      if (lane == 1 && $urandom_range(99) < exact_percent) toa = at - disorder_fine;
      else toa = at - $urandom_range(disorder_fine);
      push(lane, KEEP, hit_word(toa), toa);
    end
  endfunction

  always @(posedge clk)
    if (sending && cycle % WORD_CYCLES == 0) begin
      word_slot(0);
      word_slot(1);
    end

  // ==========================================================================
  // Lanes into the sorter, expectations at admission
  // ==========================================================================
  int expected [hit_t];
  int expected_count = 0;
  int expected_late  = 0;
  int expected_range = 0;
  int offered_hits   = 0;
  entry_t presented [2];

  function automatic hit_t module_hit(input link_word_t w, input longint toa);
    hit_t h;
    h.x   = module_x(CHIP, w.payload[43:36]);
    h.y   = module_y(CHIP, w.payload[35:28]);
    h.t   = 32'(toa);
    h.tot = w.payload[9:0];
    return h;
  endfunction

  // The fate of a hit is fixed by its class, the offset flag and the close
  // at the moment the sorter takes it.
  function automatic void admitted(input entry_t e);
    int fate;
    if (e.kind == MARKER) return;
    offered_hits++;
    fate = e.kind;
    if (!offset_valid) fate = RANGE;
    if (fate == KEEP && close_valid && $signed(32'(e.toa) - close_time) > 0) fate = RANGE;
    case (fate)
      KEEP: begin
        hit_t h;
        h = module_hit(e.word, e.toa);
        if (expected.exists(h)) expected[h]++;
        else expected[h] = 1;
        expected_count++;
      end
      LATE:    expected_late++;
      default: expected_range++;
    endcase
  endfunction

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (lane_valid[l] && lane_ready[l]) begin
        if (rst) fail("lane word taken during reset");
        admitted(presented[l]);
      end
      if (!lane_valid[l] || lane_ready[l]) begin
        if (queue_head[l] != queue_tail[l] && lane_queue[l][queue_head[l] % QUEUE].arrival <= cycle) begin
          presented[l]  = lane_queue[l][queue_head[l] % QUEUE];
          lane_word[l] <= presented[l].word;
          lane_valid[l] <= 1'b1;
          queue_head[l]++;
        end else begin
          lane_valid[l] <= 1'b0;
        end
      end
    end
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================
  int  ready_percent = 60;
  int  hits_out = 0;
  int  advances = 0;
  int  unexpected = 0;
  int  received = 0;
  int  late = 0;
  int  out_of_range = 0;
  bit  order_known = 1'b0;
  logic [27:0] last_coarse;
  longint last_hit_cycle = 0;

  always @(posedge clk) begin
    sort_ready <= $urandom_range(99) < ready_percent;

    if (!rst) begin
      received     += int'(count_received);
      late         += int'(count_late);
      out_of_range += int'(count_out_of_range);
    end

    if (rst && (lane_ready != '0)) fail("lane_ready high during reset");

    if (sort_valid && sort_ready && !rst) begin
      logic [27:0] coarse;
      coarse = sort_data.hit.t[31:4];
      if (order_known && $signed(coarse - last_coarse) < 0)
        fail($sformatf("output went back in coarse time: %h after %h", coarse, last_coarse));
      order_known = 1'b1;
      last_coarse = coarse;
      if (sort_data.kind == SORT_HIT) begin
        hits_out++;
        last_hit_cycle = cycle;
        if (expected.exists(sort_data.hit) && expected[sort_data.hit] > 0) begin
          expected[sort_data.hit]--;
          expected_count--;
        end else begin
          unexpected++;
          fail($sformatf("hit out that was not expected: x %0d y %0d t %h tot %0d",
                         sort_data.hit.x, sort_data.hit.y, sort_data.hit.t, sort_data.hit.tot));
        end
      end else begin
        advances++;
      end
    end
  end

  // ==========================================================================
  // Proof point checks
  // ==========================================================================
  // unproven rises exactly one cycle after module time has run more than 140
  // ticks past the proven time, and while it is low nothing leaves past the
  // proof point 800 ticks before the proven time.
  logic [27:0] proven_age;
  logic [27:0] age_before;
  logic        unproven_before = 1'b0;
  logic        clear_before = 1'b1;
  int          age_peak = 0;
  int          rises = 0;

  assign proven_age = module_time[31:4] - proven_time[31:4];

  always @(posedge clk) begin
    if (!rst && !clear_before && !unproven_before) begin
      if (unproven && !($signed(age_before) > 140))
        fail($sformatf("unproven set at an age of %0d ticks", $signed(age_before)));
      if (!unproven && $signed(age_before) > 140)
        fail($sformatf("unproven not set at an age of %0d ticks", $signed(age_before)));
    end
    if (!rst && unproven && !unproven_before) rises++;
    if (!rst && !unproven && $signed(proven_age) > age_peak) age_peak = $signed(proven_age);

    if (!rst && sort_valid && sort_ready && !unproven
        && $signed(sort_data.hit.t[31:4] - (proven_time[31:4] - 28'd800)) > 0)
      fail($sformatf("output at %h past the proof point of proven time %h while proven",
                     sort_data.hit.t, proven_time));

    age_before      <= proven_age;
    unproven_before <= unproven;
    clear_before    <= rst || dut.settle || dut.frame_start;
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
  task automatic run_us(input int us);
    repeat (us * 80) @(posedge clk);
  endtask

  // All lanes empty and every stored hit released.
  task automatic settle();
    sending = 1'b0;
    while (queue_head[0] != queue_tail[0] || queue_head[1] != queue_tail[1] || lane_valid != '0)
      @(posedge clk);
    run_us(27);
  endtask

  task automatic check_balance(input string phase);
    $display("%s: received %0d, out %0d, late %0d (expected %0d), out of range %0d (expected %0d), missing %0d",
             phase, received, hits_out, late, expected_late, out_of_range, expected_range, expected_count);
    if (received != offered_hits)
      fail($sformatf("%s: %0d hit words taken, %0d counted as received", phase, offered_hits, received));
    if (received != hits_out + late + out_of_range)
      fail($sformatf("%s: received %0d != out %0d + late %0d + out of range %0d",
                     phase, received, hits_out, late, out_of_range));
    if (late != expected_late)
      fail($sformatf("%s: %0d late drops, %0d expected", phase, late, expected_late));
    if (out_of_range != expected_range)
      fail($sformatf("%s: %0d out-of-range drops, %0d expected", phase, out_of_range, expected_range));
    if (expected_count != 0) begin
      fail($sformatf("%s: %0d expected hits never came out", phase, expected_count));
      foreach (expected[h])
        if (expected[h] > 0)
          $display("  missing: x %0d y %0d t %h tot %0d", h.x, h.y, h.t, h.tot);
      expected.delete();
      expected_count = 0;
    end
    if (!store_empty)
      fail($sformatf("%s: store not empty when idle", phase));
  endtask

  // A shutter opening, seen by the sorter as close_valid falling.
  task automatic open_frame();
    close_valid = 1'b1;
    repeat (2) @(posedge clk);
    close_valid = 1'b0;
    repeat (4) @(posedge clk);
    if (unproven) fail("opening: unproven not cleared");
    if ($signed(proven_age) < 0 || $signed(proven_age) > 3)
      fail($sformatf("opening: proven time %h not the module time %h", proven_time, module_time));
  endtask

  // Markers alone on lane 0 every 2 us with the given latency, for 12 us.
  task automatic marker_run(input int latency, output bit rose, output int peak);
    int rises_before;
    open_frame();
    latency_cycles[0] = latency;
    rises_before = rises;
    age_peak = 0;
    sending = 1'b1;
    run_us(12);
    rose = rises != rises_before;
    peak = age_peak;
    sending = 1'b0;
    while (queue_head[0] != queue_tail[0] || lane_valid != '0) @(posedge clk);
  endtask

  // Markers alone on lane 0 every 2 us for 10 us, then none until unproven.
  // Returns the time of the last marker.
  task automatic fall_quiet(output longint last_marker_time);
    open_frame();
    sending = 1'b1;
    run_us(10);
    sending = 1'b0;
    last_marker_time = last_marker[0];
    while (!unproven) @(posedge clk);
    if (proven_time != 32'((last_marker_time >> 4) << 4))
      fail($sformatf("quiet chip: proven time %h, last marker at %h", proven_time, 32'(last_marker_time)));
  endtask

  // One marker of the given time, taken by the sorter 1 us after it is sent.
  task automatic late_marker(input longint at);
    push(0, MARKER, marker_word(at), at);
    while (queue_head[0] != queue_tail[0] || lane_valid != '0) @(posedge clk);
    repeat (8) @(posedge clk);
  endtask

  // Markers every 2 us for the given time. Returns whether unproven was low
  // in any cycle of it.
  task automatic markers_watched(input int us, output bit cleared);
    cleared = 1'b0;
    sending = 1'b1;
    repeat (us * 80) begin
      @(posedge clk);
      if (!unproven) cleared = 1'b1;
    end
    sending = 1'b0;
  endtask

  // A chip that is not declared down is proven again by a trusted time no
  // more than 140 ticks behind module time, and by no older one. A chip
  // declared down in the frame stays unproven until the next opening.
  task automatic reproof_cases(input bit open_between);
    longint last_marker_time, fresh;
    bit     cleared;
    busy_percent      = 0;
    marker_period     = 1280;
    marker_lane       = '{1'b1, 1'b0};
    last_marker       = '{0, 0};
    latency_cycles[0] = 80;

    // older than 140 ticks at arrival
    fall_quiet(last_marker_time);
    run_us(2);
    fresh = last_marker_time + US;
    late_marker(fresh);
    if (!unproven)
      fail($sformatf("stale marker: unproven cleared by a marker %0d ticks behind module time",
                     (now_fine() - fresh) >> 4));

    // within 140 ticks
    fresh = now_fine();
    late_marker(fresh);
    if (unproven)
      fail($sformatf("live chip: unproven still set after a marker %0d ticks behind module time",
                     (now_fine() - fresh) >> 4));
    if (proven_time != 32'((fresh >> 4) << 4))
      fail($sformatf("live chip: proven time %h, marker at %h", proven_time, 32'(fresh)));
    sending = 1'b1;
    run_us(8);
    sending = 1'b0;
    if (unproven)
      fail("live chip: unproven again under markers every 2 us");

    // declared down after the unproven start
    fall_quiet(last_marker_time);
    chip_down = 1'b1;
    run_us(2);
    release_floor = 32'(now_fine() - 21 * US);
    chip_down = 1'b0;
    run_us(1);
    if (open_between) open_frame();
    late_marker(now_fine());
    markers_watched(6, cleared);
    if (cleared)
      fail("down chip: unproven cleared by markers after a loss in the frame");

    // declared down before the unproven start
    open_frame();
    sending = 1'b1;
    run_us(10);
    sending = 1'b0;
    chip_down = 1'b1;
    while (!unproven) @(posedge clk);
    run_us(2);
    release_floor = 32'(now_fine() - 21 * US);
    chip_down = 1'b0;
    run_us(1);
    late_marker(now_fine());
    markers_watched(6, cleared);
    if (cleared)
      fail("lost chip: unproven cleared by markers after its return");

    open_frame();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    longint down_at, floor_fine;
    int     first_delay;
    int     quiet_latency, peak, proven_peak;
    bit     rose;
    longint last_marker_time;
    void'($value$plusargs("disorder_fine=%d", disorder_fine));

    repeat (8) @(posedge clk);
    rst <= 1'b0;
    while (lane_ready != 2'b11) @(posedge clk);

    if ($test$plusargs("reproof")) begin
      reproof_cases($test$plusargs("reproof_open"));
      if (failures == 0) $display("PASS sort-reproof");
      else               $display("FAIL sort-reproof: %0d check(s) failed", failures);
      $finish;
    end

    // lane 1 is 350 ns slower, and a third of its hits leave exactly 20 us
    // after their time of arrival
    sending = 1'b1;
    run_us(300);
    settle();
    check_balance("disorder of 20 us with lane skew");
    if (late != 0) fail("hits within the 20 us bound were dropped as late");

    // late and untrusted hits, and a marker far ahead that must not move R
    late_percent  = 4;
    ahead_percent = 4;
    sending = 1'b1;
    run_us(40);
    push(0, MARKER, marker_word(now_fine() + 15 * US), now_fine() + 15 * US);
    push(0, RANGE, hit_word(now_fine() + 15 * US), now_fine() + 15 * US);
    run_us(60);
    settle();
    late_percent  = 0;
    ahead_percent = 0;
    check_balance("late and untrusted hits");

    // no valid offset
    sending = 1'b1;
    run_us(10);
    settle();
    offset_valid = 1'b0;
    sending = 1'b1;
    run_us(5);
    settle();
    offset_valid = 1'b1;
    sending = 1'b1;
    run_us(10);
    settle();
    check_balance("offset not valid");

    // chip down: the store drains from module time alone
    disorder_fine = 0;
    sending = 1'b1;
    run_us(25);
    sending = 1'b0;
    while (queue_head[0] != queue_tail[0] || queue_head[1] != queue_tail[1] || lane_valid != '0)
      @(posedge clk);
    chip_down = 1'b1;
    down_at = cycle;
    while (!(store_empty && expected_count == 0) && cycle - down_at < 80 * 40) @(posedge clk);
    $display("chip down: store drained %0d ns after the last word", (cycle - down_at) * 125 / 10);
    if (cycle - down_at > 80 * 25)
      fail($sformatf("chip down: drain took %0d ns, longer than 24.5 us plus 0.5 us of output",
                     (cycle - down_at) * 125 / 10));
    run_us(10);
    if ($signed(release_time - 32'(now_fine() - 24 * US - 48)) < 0)
      fail($sformatf("chip down: release point %h lags module time %h by more than 23.5 us",
                     release_time, 32'(now_fine())));

    // back up: the release point is raised to the floor of the chips that are up
    floor_fine    = now_fine() - 21 * US;
    release_floor = 32'(floor_fine);
    repeat (4) @(posedge clk);
    chip_down = 1'b0;
    repeat (200) @(posedge clk);
    if ($signed(release_time - 32'((floor_fine >> 4) << 4)) < 0)
      fail($sformatf("chip up: release point %h below the floor %h", release_time, release_floor));
    push(0, LATE, hit_word(floor_fine - US), floor_fine - US);
    disorder_fine = WINDOW_FINE / 2;
    sending = 1'b1;
    run_us(20);
    settle();
    check_balance("chip down and back up");
    disorder_fine = WINDOW_FINE;

    // shutter close: later hits are out of range, earlier ones still leave
    sending = 1'b1;
    run_us(30);
    close_time  = 32'(now_fine());
    close_valid = 1'b1;
    ahead_percent = 2;
    run_us(30);
    settle();
    check_balance("shutter close");
    close_valid = 1'b0;
    ahead_percent = 0;

    // proof point: a chip whose markers lag module time by up to 140 ticks
    // stays proven, and one tick more makes it unproven
    busy_percent      = 0;
    marker_period     = 1280;
    marker_lane       = '{1'b1, 1'b0};
    last_marker       = '{0, 0};
    quiet_latency     = 0;
    proven_peak       = 0;
    for (int latency = 100; latency <= 140; latency += 2) begin
      marker_run(latency, rose, peak);
      if (rose) break;
      quiet_latency = latency;
      proven_peak   = peak;
    end
    $display("proof point: proven up to a latency of %0d cycles at a peak age of %0d ticks, unproven at %0d",
             quiet_latency, proven_peak, peak);
    if (!rose || quiet_latency == 0 || proven_peak != 140 || peak != 141)
      fail("proof point: the 140-tick bound is not where unproven starts");

    // a chip that falls quiet keeps its latest marker as the proven time,
    // a marker 5 us old changes nothing, and a fresh one proves it again
    latency_cycles[0] = 80;
    open_frame();
    sending = 1'b1;
    run_us(10);
    sending = 1'b0;
    last_marker_time = last_marker[0];
    while (!unproven) @(posedge clk);
    if (proven_time != 32'((last_marker_time >> 4) << 4))
      fail($sformatf("quiet chip: proven time %h, last marker at %h", proven_time, 32'(last_marker_time)));
    push(0, MARKER, marker_word(now_fine() - 4 * US), now_fine() - 4 * US);
    run_us(3);
    if (!unproven || proven_time != 32'((last_marker_time >> 4) << 4))
      fail("quiet chip: a marker older than 3.5 us moved the proven time");
    last_marker_time = now_fine();
    push(0, MARKER, marker_word(last_marker_time), last_marker_time);
    run_us(2);
    if (unproven || proven_time != 32'((last_marker_time >> 4) << 4))
      fail($sformatf("quiet chip: a fresh marker at %h left unproven %0d, proven time %h",
                     32'(last_marker_time), unproven, proven_time));
    while (!unproven) @(posedge clk);

    // a chip that was down in the frame stays unproven until the next opening
    chip_down = 1'b1;
    repeat (4) @(posedge clk);
    chip_down = 1'b0;
    repeat (200) @(posedge clk);
    last_marker_time = now_fine();
    push(0, MARKER, marker_word(last_marker_time), last_marker_time);
    run_us(3);
    if (!unproven)
      fail("down chip: a marker after the loss proved the chip again");
    open_frame();
    busy_percent  = 90;
    marker_period = 1200;
    marker_lane   = '{1'b1, 1'b1};
    latency_cycles[0] = 32;
    sending = 1'b1;
    run_us(30);
    settle();
    check_balance("proof point");

    // clk_core reset in mid-traffic; module time restarts and the chip has a
    // new offset. A word offered in the first cycle after the reset must come out.
    sending = 1'b1;
    run_us(30);
    sending = 1'b0;
    rst <= 1'b1;
    @(posedge clk);
    repeat (16) @(posedge clk);
    expected.delete();
    expected_count = 0;
    queue_head = queue_tail;
    time_base   = (lag_ticks << 4) - cycle * CYCLE_FINE;
    chip_offset = 18'h00C35;
    begin
      entry_t e;
      longint toa;
      toa = now_fine() + 16 * CYCLE_FINE;
      e.arrival = cycle;
      e.kind    = KEEP;
      e.word    = hit_word(toa);
      e.toa     = toa;
      lane_word[1]  <= e.word;
      lane_valid[1] <= 1'b1;
      presented[1]  = e;
      lane_valid[0] <= 1'b0;
      rst <= 1'b0;
    end
    received = 0; late = 0; out_of_range = 0; hits_out = 0;
    offered_hits = 0; expected_late = 0; expected_range = 0;
    order_known = 1'b0;
    last_marker = '{0, 0};
    first_delay = 0;
    @(posedge clk);
    while (!(lane_valid[1] && lane_ready[1])) begin
      @(posedge clk);
      first_delay++;
    end
    $display("reset: word offered in the first cycle after the reset taken after %0d cycles", first_delay);
    if (unproven) fail("reset: unproven after the restart");
    @(posedge clk);
    sending = 1'b1;
    run_us(40);
    settle();
    check_balance("after a clk_core reset");

    if (unexpected != 0) fail($sformatf("%0d hits out that were never sent or were lost", unexpected));
    if (advances == 0) fail("no time advance seen");
    if (failures == 0) $display("PASS sort-unit");
    else               $display("FAIL sort-unit: %0d check(s) failed", failures);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL sort-unit: time limit");
    $finish;
  end

endmodule
