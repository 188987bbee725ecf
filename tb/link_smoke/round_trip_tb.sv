// ============================================================================
// round_trip_tb.sv  --  loopback search and round trip of one side
// ============================================================================
`timescale 1ps/1ps

module round_trip_tb;

  // ==========================================================================
  // Line and clock figures
  // ==========================================================================
  localparam int BIT_PS   = 2083;
  localparam int WORD_PS  = 4 * BIT_PS;
  localparam int TAP_PS   = 25;
  localparam int PULSE_PS = 25000;
  localparam int SPACING  = 400;
  localparam int CHIPS    = 4;

  // cycles from the loop_bits cycle of an edge to a since_edge of 0
  localparam int EDGE_DEPTH = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(WORD_PS / 2) clk = ~clk;

  // ==========================================================================
  // Devices under test
  // ==========================================================================
  logic [3:0]                 loop_bits = '0;
  logic                       delay_load_n, delay_move;
  logic [11:0]                since_edge;
  logic [1:0]                 edge_bit;
  logic [6:0]                 edge_tap;
  logic                       measure;
  // flat, so that Icarus takes a variable chip index
  logic [2*CHIPS-1:0]         answer_valid = '0;
  logic [4*CHIPS-1:0]         answer_bit = '0;
  logic [14*CHIPS-1:0]        answer_tap = '0;
  logic [2*CHIPS-1:0]         answer_confirmed = '0;
  logic [2*CHIPS-1:0]         answer_dropped = '0;
  logic [12*CHIPS-1:0]        answer_wait = '0;
  logic [CHIPS-1:0]           delay_valid;
  logic [16*CHIPS-1:0]        delay_fine;
  logic [12*CHIPS-1:0]        delay_wait;

  loop_search #(.PULSE_SPACING(SPACING)) search (
    .clk          (clk),
    .rst          (rst),
    .loop_bits    (loop_bits),
    .delay_load_n (delay_load_n),
    .delay_move   (delay_move),
    .since_edge   (since_edge),
    .edge_bit     (edge_bit),
    .edge_tap     (edge_tap),
    .measure      (measure)
  );

  round_trip #(.CHIPS(CHIPS)) dut (
    .clk              (clk),
    .rst              (rst),
    .since_edge       (since_edge),
    .edge_bit         (edge_bit),
    .edge_tap         (edge_tap),
    .measure          (measure),
    .answer_valid     (answer_valid),
    .answer_bit       (answer_bit),
    .answer_tap       (answer_tap),
    .answer_confirmed (answer_confirmed),
    .answer_dropped   (answer_dropped),
    .answer_wait      (answer_wait),
    .delay_valid      (delay_valid),
    .delay_fine       (delay_fine),
    .delay_wait       (delay_wait)
  );

  int failures   = 0;
  int checked    = 0;
  int searches   = 0;
  int tap_weight = 49;
  int calibrations = 600;
  int sweep_step   = 25;

  task automatic fail(input string reason);
    failures++;
    if (failures <= 10)
      $display("error: %s (at %0t ps)", reason, $time);
  endtask

  // ==========================================================================
  // Loopback line with its delay taps
  // ==========================================================================
  // Every input changes at the falling edge. cycle counts the rising edges,
  // so the inputs set now are sampled in cycle number cycle.
  longint cycle = 0;
  int     tap = 0;
  logic   move_last = 1'b0;
  longint pulse_ps = -1;
  bit     level = 1'b0;

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    if (!delay_load_n)
      tap = 0;
    else if (delay_move && !move_last && tap < 127)
      tap++;
    move_last = delay_move;

    for (int j = 0; j < 4; j++) begin
      longint at;
      at = cycle * WORD_PS + j * BIT_PS - tap * TAP_PS;
      loop_bits[j] = pulse_ps >= 0 && at >= pulse_ps && (level || at < pulse_ps + PULSE_PS);
    end
  end

  // ==========================================================================
  // Calibration: eight pulses, then the search result
  // ==========================================================================
  longint reference_slot;
  int     reference_tap;

  task automatic calibration(input int offset_ps);
    longint first;
    @(negedge clk);
    first = cycle + 2;
    for (int p = 0; p < 8; p++) begin
      pulse_ps = (first + p * SPACING) * WORD_PS + offset_ps;
      while (cycle < first + p * SPACING + 10) @(negedge clk);
      if (p < 7 && measure)
        fail($sformatf("measuring after pulse %0d", p));
    end

    // first slot that sees the edge at tap 0, and the last tap that keeps it there
    reference_slot = (pulse_ps + BIT_PS - 1) / BIT_PS;
    reference_tap  = int'((reference_slot * BIT_PS - pulse_ps) / TAP_PS);
    if (reference_tap > 127) reference_tap = 127;
    searches++;
    if (!measure)
      fail("not measuring after the eighth pulse");
    if (int'(edge_tap) != reference_tap)
      fail($sformatf("edge %0d ps into its bit: tap %0d, expected %0d", pulse_ps % BIT_PS, edge_tap, reference_tap));
    if (int'(edge_bit) != int'(reference_slot % 4) ||
        longint'(since_edge) != cycle - reference_slot / 4 - EDGE_DEPTH)
      fail($sformatf("edge slot %0d seen as bit %0d, %0d cycles ago", reference_slot, edge_bit, since_edge));
  endtask

  // Spec rule: a calibration's search starts at its own first pulse. The
  // word clock is reset after pulse cut_after of a calibration at another
  // phase, and the next calibration begins gap cycles after its last pulse.
  // A first pulse that comes while the delay may be off tap 0 must give no
  // measurement at all.
  task automatic cut_calibration(input int cut_offset_ps, input int cut_after, input int gap, input int offset_ps,
                                 input bit spoiled);
    longint first;
    @(negedge clk);
    first = cycle + 2;
    for (int p = 0; p < 8; p++) begin
      pulse_ps = (first + p * SPACING) * WORD_PS + cut_offset_ps;
      while (cycle < first + p * SPACING + 10) @(negedge clk);
      if (p == cut_after) begin
        rst <= 1'b1;
        repeat (16) @(negedge clk);
        rst <= 1'b0;
      end
    end
    while (cycle < first + 7 * SPACING + gap - 2) @(negedge clk);
    if (!spoiled) begin
      calibration(offset_ps);
      return;
    end
    first = cycle + 2;
    for (int p = 0; p < 8; p++) begin
      pulse_ps = (first + p * SPACING) * WORD_PS + offset_ps;
      while (cycle < first + p * SPACING + 10) @(negedge clk);
      if (measure) fail($sformatf("a first pulse %0d cycles after a trial pulse was taken off tap 0", gap));
    end
    repeat (1200) @(posedge clk);
  endtask

  // ==========================================================================
  // Reference of the round trip
  // ==========================================================================
  function automatic int expected(input longint n, input int lane_tap, input int wait_bins);
    longint trip;
    trip = 4096 * n - 4096 * longint'(reference_slot % 4) - tap_weight * lane_tap
         - 49 * (127 - reference_tap) - 3072 * wait_bins - 301465;
    return trip < 0 ? 0 : int'(trip / 6144);
  endfunction

  // answer n counted in bits from the start of the reference cycle
  longint answer_n [CHIPS];
  int     answer_lane_tap [CHIPS];

  task automatic answer(input int chip, input int lane, input longint n, input int lane_tap);
    longint at;
    at = reference_slot / 4 + EDGE_DEPTH + n / 4;
    @(negedge clk);
    if (cycle > at) fail($sformatf("n %0d is too short for the stimulus", n));
    while (cycle < at) @(negedge clk);
    answer_valid[2 * chip + lane]            = 1'b1;
    answer_bit[4 * chip + 2 * lane +: 2]     = 2'(n % 4);
    answer_tap[14 * chip + 7 * lane +: 7]    = 7'(lane_tap);
    answer_tap[14 * chip + 7 - 7 * lane +: 7] = 7'($urandom);
    answer_n[chip]        = n;
    answer_lane_tap[chip] = lane_tap;
    @(negedge clk);
    answer_valid[2 * chip +: 2] = '0;
    answer_bit[4 * chip +: 4]   = 4'($urandom);
  endtask

  task automatic settle(input int chip, input int lane, input int wait_bins, input bit confirm);
    @(negedge clk);
    answer_wait[12 * chip +: 12] = 12'(wait_bins);
    if (confirm) answer_confirmed[2 * chip + lane] = 1'b1;
    else         answer_dropped[2 * chip + lane]   = 1'b1;
    @(negedge clk);
    answer_confirmed[2 * chip +: 2] = '0;
    answer_dropped[2 * chip +: 2]   = '0;
    answer_wait[12 * chip +: 12]    = 12'($urandom);
  endtask

  // results, checked as they come
  int     wait_of [CHIPS];
  bit     expect_result [CHIPS];
  int     results [CHIPS];

  always @(posedge clk)
    for (int c = 0; c < CHIPS; c++)
      if (delay_valid[c]) begin
        results[c]++;
        if (!expect_result[c]) begin
          fail($sformatf("chip %0d: result without a confirmed answer", c));
        end else begin
          checked++;
          expect_result[c] = 1'b0;
          if (int'(delay_fine[16 * c +: 16]) != expected(answer_n[c], answer_lane_tap[c], wait_of[c]))
            fail($sformatf("chip %0d, n %0d, tap %0d, loop tap %0d, bit %0d, wait %0d: delay %0d, expected %0d",
                           c, answer_n[c], answer_lane_tap[c], reference_tap, reference_slot % 4, wait_of[c],
                           delay_fine[16 * c +: 16], expected(answer_n[c], answer_lane_tap[c], wait_of[c])));
          if (int'(delay_wait[12 * c +: 12]) != wait_of[c])
            fail($sformatf("chip %0d: wait %0d reported as %0d", c, wait_of[c], delay_wait[12 * c +: 12]));
        end
      end

  task automatic drain();
    repeat (CHIPS * 45) @(posedge clk);
    for (int c = 0; c < CHIPS; c++)
      if (expect_result[c]) begin
        fail($sformatf("chip %0d: no result for n %0d", c, answer_n[c]));
        expect_result[c] = 1'b0;
      end
  endtask

  // answer, then confirm or drop it
  task automatic measured(input int chip, input int lane, input longint n, input int lane_tap,
                          input int wait_bins, input bit confirm);
    answer(chip, lane, n, lane_tap);
    settle(chip, lane, wait_bins, confirm);
    if (confirm) begin
      wait_of[chip]       = wait_bins;
      expect_result[chip] = 1'b1;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // the measure window of 1152 cycles holds n up to about 4500
  localparam int N_MAX = 4 * 1100;

  initial begin
    int wrong;
    int checked_before [CHIPS];
    void'($value$plusargs("tap_weight=%d", tap_weight));
    void'($value$plusargs("calibrations=%d", calibrations));
    void'($value$plusargs("sweep_step=%d", sweep_step));

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // answers before the eighth pulse are not measured
    @(negedge clk);
    pulse_ps = (cycle + 2) * WORD_PS + 700;
    repeat (30) @(negedge clk);
    answer_valid[2] = 1'b1;
    @(negedge clk);
    answer_valid[2] = 1'b0;
    settle(1, 0, 100, 1'b1);
    repeat (100) @(posedge clk);
    if (results[1] != 0) fail("an answer to the first pulse was measured");

    // a sequence cut by a long gap starts again at its next pulse
    repeat (3200) @(posedge clk);

    // every edge position in a cycle, one tap apart, and the directed corners
    for (int offset = 0; offset < WORD_PS; offset += sweep_step) begin
      calibration(offset);
      if (offset % 1000 == 0) begin
        measured(3, 1, 100, 0, 0, 1'b1);
        measured(2, 0, 300, 127, 4095, 1'b1);
        measured(0, 0, N_MAX, 0, 0, 1'b1);
        measured(1, 1, N_MAX + 20, 127, 4095, 1'b1);
        drain();
      end
    end

    // a newer answer replaces a pending one, and a dropped answer gives nothing
    calibration(1234);
    answer(2, 0, 2500, 10);
    measured(2, 1, 3000, 20, 50, 1'b1);
    measured(0, 0, 3200, 30, 200, 1'b0);
    drain();

    // four chips at once
    calibration(333);
    @(negedge clk);
    for (int c = 0; c < CHIPS; c++) begin
      answer_valid[2 * c + c % 2]           = 1'b1;
      answer_bit[4 * c + 2 * (c % 2) +: 2]  = 2'(c);
      answer_tap[14 * c + 7 * (c % 2) +: 7] = 7'(40 + c);
      answer_n[c]        = (cycle - reference_slot / 4 - EDGE_DEPTH) * 4 + c;
      answer_lane_tap[c] = 40 + c;
    end
    @(negedge clk);
    answer_valid = '0;
    for (int c = 0; c < CHIPS; c++) begin
      answer_wait[12 * c +: 12]         = 12'(c * 7);
      answer_confirmed[2 * c + c % 2] = 1'b1;
      wait_of[c]       = c * 7;
      expect_result[c] = 1'b1;
    end
    @(negedge clk);
    answer_confirmed = '0;
    drain();

    // random answers near real delays and over the whole range
    for (int k = 0; k < calibrations; k++) begin
      longint n [CHIPS];
      int     wait_bins [CHIPS];
      int     order [CHIPS];
      longint last;
      calibration($urandom_range(0, WORD_PS - 1));
      for (int c = 0; c < CHIPS; c++) begin
        wait_bins[c] = $urandom_range(0, 4095);
        if (c % 2 == 0) n[c] = (192 * wait_bins[c] + 19200) / 256 + $urandom_range(0, 600);
        else            n[c] = $urandom_range(100, N_MAX);
        if (n[c] > N_MAX) n[c] = N_MAX - $urandom_range(0, 100);
        order[c] = c;
      end
      for (int i = 1; i < CHIPS; i++)
        for (int k = i; k > 0 && n[order[k]] < n[order[k - 1]]; k--) begin
          int swap;
          swap         = order[k];
          order[k]     = order[k - 1];
          order[k - 1] = swap;
        end

      // in time order, at least six cycles apart
      last = 60;
      foreach (order[i]) begin
        int c;
        c = order[i];
        if (n[c] < last + 24) n[c] = last + 24 + $urandom_range(0, 3);
        last = n[c];
        measured(c, $urandom_range(0, 1), n[c], $urandom_range(0, 127), wait_bins[c], $urandom_range(0, 9) != 0);
      end
      drain();
    end

    // a long level is a shutter opening and ends the search
    calibration(4000);
    level = 1'b1;
    pulse_ps = (cycle + 2) * WORD_PS;
    repeat (20) @(posedge clk);
    if (measure) fail("still measuring during a shutter opening");
    level = 1'b0;
    pulse_ps = -1;

    // reset in the middle of a division, then a clean measurement
    calibration(5555);
    answer(1, 1, 3000, 40);
    settle(1, 1, 300, 1'b1);
    repeat (10) @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    rst <= 1'b0;
    repeat (60) @(posedge clk);
    if (delay_valid[1]) fail("a result after the reset");
    repeat (3200) @(posedge clk);
    calibration(5555);
    measured(1, 1, 3000, 40, 300, 1'b1);
    drain();

    // calibrations that follow one cut by a word-clock reset
    repeat (3200) @(posedge clk);
    wrong = 0;
    for (int k = 0; k < 12; k++) begin
      int gap, failures_before;
      failures_before = failures;
      gap = k % 3 == 0 ? 60 + 5 * k : k % 3 == 1 ? SPACING + 10 + k : 2 * SPACING + k;
      cut_calibration($urandom_range(0, WORD_PS - 1), 1 + k % 6, gap, $urandom_range(0, WORD_PS - 1), 1'b0);
      measured(k % CHIPS, k % 2, 2000 + 8 * k, 64, 100 + k, 1'b1);
      drain();
      if (failures != failures_before) wrong++;
    end
    $display("calibration after one cut by a reset: %0d of 12 searched or measured wrongly", wrong);
    foreach (results[c]) checked_before[c] = results[c];
    cut_calibration(1000, 2, SPACING - 100, 300, 1'b1);
    cut_calibration(1000, 4, SPACING + 4, 300, 1'b1);
    foreach (results[c])
      if (results[c] != checked_before[c]) fail("a result from a calibration whose first pulse was off tap 0");

    $display("round trip: %0d searches, %0d results checked", searches, checked);
    if (failures == 0) $display("PASS round-trip");
    else               $display("FAIL round-trip: %0d check(s) failed", failures);
    $finish;
  end

  initial begin
    #(64'd100_000_000_000);
    $display("FAIL round-trip: time limit");
    $finish;
  end

endmodule
