// ============================================================================
// round_trip_tb.sv  --  round-trip timer against its delay formula
// ============================================================================
`timescale 1ns/1ps

module round_trip_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4.166 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [3:0]       loop_bits = '0;
  logic [1:0]       answer_valid = '0;
  logic [1:0][1:0]  answer_bit = '0;
  logic [1:0][6:0]  answer_tap = '0;
  logic [1:0]       answer_confirmed = '0;
  logic [1:0]       answer_dropped = '0;
  logic [11:0]      confirmed_wait = '0;
  logic             delay_valid;
  logic [15:0]      delay_fine;
  logic [11:0]      delay_wait;

  round_trip dut (
    .clk              (clk),
    .rst              (rst),
    .loop_bits        (loop_bits),
    .answer_valid     (answer_valid),
    .answer_bit       (answer_bit),
    .answer_tap       (answer_tap),
    .answer_confirmed (answer_confirmed),
    .answer_dropped   (answer_dropped),
    .confirmed_wait   (confirmed_wait),
    .delay_valid      (delay_valid),
    .delay_fine       (delay_fine),
    .delay_wait       (delay_wait)
  );

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  int failures = 0;
  int checked  = 0;
  int tap_weight = 3;
  int measurements = 3000;

  task automatic fail(input string reason);
    failures++;
    if (failures <= 10)
      $display("error: %s (at %0t)", reason, $time);
  endtask

  // ==========================================================================
  // Reference
  // ==========================================================================
  // Units of 1/192 fine bin, as the datasheet gives them. b counts bit
  // periods from the loopback edge to the last bit of the answer's first
  // character.
  function automatic int expected(input int between, input int tap, input int wait_bins);
    int trip;
    trip = 256 * between + 192 - 9 * 256 - tap_weight * tap - 192 * wait_bins;
    return trip < 0 ? 0 : trip / 384;
  endfunction

  // Largest b that the 12-bit edge counter reaches for every edge bit
  localparam int B_MAX = 4 * 4096 - 1 - 66 - 3;

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Every input changes at the falling edge, so the cycle in which it is
  // high is the one whose closing rising edge samples it.
  int edge_cycle;
  int edge_bit;
  int edge_seen = 0;

  // A rising edge at bit j of cycle X reaches the counter in cycle X + 3.
  task automatic loop_edge(input int j);
    @(negedge clk);
    loop_bits  = 4'b1111 << j;
    edge_cycle = cycle + 3;
    edge_bit   = j;
    @(negedge clk);
    loop_bits = 4'b1111;
    repeat (4) @(negedge clk);
    loop_bits = '0;
    if (dut.edge_bit !== 2'(j) || int'(dut.since_edge) != cycle - edge_cycle - 1)
      fail($sformatf("edge at bit %0d seen as bit %0d, %0d cycles ago, expected %0d", j, dut.edge_bit,
                     dut.since_edge, cycle - edge_cycle - 1));
    edge_seen++;
  endtask

  // The lane raises answer_valid five cycles after the pick of the last
  // character, so the answer of a first character ending b bits after the
  // edge is seen 66 + j bits after the edge cycle's bit j.
  task automatic answer(input int lane, input int between, input int tap);
    int bits;
    int at;
    bits = between + 66 + edge_bit;
    at   = edge_cycle + bits / 4 + 1;
    @(negedge clk);
    if (cycle > at) fail($sformatf("b %0d is too short for the stimulus", between));
    while (cycle < at) @(negedge clk);
    answer_valid[lane]     = 1'b1;
    answer_bit[lane]       = 2'(bits % 4);
    answer_tap[lane]       = 7'(tap);
    answer_bit[1 - lane]   = 2'($urandom);
    answer_tap[1 - lane]   = 7'($urandom);
    @(negedge clk);
    answer_valid = '0;
    answer_bit   = 4'($urandom);
  endtask

  task automatic settle(input int lane, input int wait_bins, input bit confirm);
    repeat ($urandom_range(1, 20)) begin
      @(negedge clk);
      confirmed_wait = 12'($urandom);
    end
    @(negedge clk);
    if (confirm) begin
      answer_confirmed[lane] = 1'b1;
      confirmed_wait         = 12'(wait_bins);
    end else begin
      answer_dropped[lane] = 1'b1;
    end
    @(negedge clk);
    answer_confirmed = '0;
    answer_dropped   = '0;
    confirmed_wait   = 12'($urandom);
  endtask

  // One measurement: the result must come with the expected value and the
  // wait of the answer, or not at all for a dropped answer.
  task automatic measure(input int lane, input int between, input int tap, input int wait_bins,
                         input bit confirm, input bit new_edge = 1'b1);
    int waited;
    if (new_edge) loop_edge($urandom_range(0, 3));
    answer(lane, between, tap);
    settle(lane, wait_bins, confirm);
    waited = 0;
    while (!delay_valid && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (!confirm) begin
      if (delay_valid) fail("a dropped answer gave a result");
      return;
    end
    if (!delay_valid) begin
      fail($sformatf("no result for b %0d, tap %0d, wait %0d", between, tap, wait_bins));
      return;
    end
    checked++;
    if (int'(delay_fine) != expected(between, tap, wait_bins))
      fail($sformatf("b %0d, tap %0d, wait %0d, edge bit %0d: delay %0d, expected %0d", between, tap,
                     wait_bins, edge_bit, delay_fine, expected(between, tap, wait_bins)));
    if (int'(delay_wait) != wait_bins)
      fail($sformatf("wait %0d reported as %0d", wait_bins, delay_wait));
    @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if ($test$plusargs("tap_weight_two")) tap_weight = 2;
    void'($value$plusargs("measurements=%d", measurements));

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // directed corners: extremes of every field, zero and negative trips
    for (int j = 0; j < 4; j++) begin
      loop_edge(j);
      measure(j % 2, B_MAX, 0, 0, 1'b1, 1'b0);
      loop_edge(j);
      measure(j % 2, B_MAX, 127, 4095, 1'b1, 1'b0);
      loop_edge(j);
      measure(1 - j % 2, 0, 127, 4095, 1'b1, 1'b0);
      loop_edge(j);
      measure(1 - j % 2, 9, 0, 0, 1'b1, 1'b0);
      loop_edge(j);
      measure(j % 2, 10, 64, 1, 1'b1, 1'b0);
      loop_edge(j);
      measure(j % 2, 8, 0, 0, 1'b1, 1'b0);
    end

    // a newer answer replaces a pending one
    loop_edge(1);
    answer(0, 2500, 10);
    measure(1, 3000, 20, 50, 1'b1, 1'b0);

    // a dropped answer gives nothing and the next one is measured
    measure(0, 4000, 30, 200, 1'b0);
    measure(0, 4000, 30, 200, 1'b1);

    // random answers near real delays and over the whole range
    for (int n = 0; n < measurements; n++) begin
      int between, tap, wait_bins;
      wait_bins = $urandom_range(0, 4095);
      tap       = $urandom_range(0, 127);
      if (n % 2 == 0) between = (192 * wait_bins + 2112 + 3 * tap) / 256 + $urandom_range(0, 600);
      else            between = $urandom_range(0, B_MAX);
      if (between > B_MAX) between = B_MAX;
      measure($urandom_range(0, 1), between, tap, wait_bins, $urandom_range(0, 9) != 0);
    end

    // reset in the middle of a division, then a clean measurement
    loop_edge(2);
    answer(1, 5000, 40);
    settle(1, 300, 1'b1);
    repeat (5) @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    rst <= 1'b0;
    repeat (60) @(posedge clk);
    measure(1, 5000, 40, 300, 1'b1);

    $display("round trip: %0d results checked, %0d edges", checked, edge_seen);
    if (failures == 0) $display("PASS round-trip");
    else               $display("FAIL round-trip: %0d check(s) failed", failures);
    $finish;
  end

  initial begin
    #100_000_000;
    $display("FAIL round-trip: time limit");
    $finish;
  end

endmodule
