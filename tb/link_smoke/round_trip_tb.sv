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
  logic [11:0]      cycle_count = '0;
  logic [3:0]       loop_bits = '0;
  logic [1:0]       answer_valid = '0;
  logic [1:0][13:0] answer_stamp = '0;
  logic [1:0][11:0] answer_wait = '0;
  logic [1:0][6:0]  answer_tap = '0;
  logic [1:0]       answer_confirmed = '0;
  logic [1:0]       answer_dropped = '0;
  logic             delay_valid;
  logic [15:0]      delay_fine;
  logic [11:0]      delay_wait;

  round_trip dut (
    .clk              (clk),
    .rst              (rst),
    .cycle_count      (cycle_count),
    .loop_bits        (loop_bits),
    .answer_valid     (answer_valid),
    .answer_stamp     (answer_stamp),
    .answer_wait      (answer_wait),
    .answer_tap       (answer_tap),
    .answer_confirmed (answer_confirmed),
    .answer_dropped   (answer_dropped),
    .delay_valid      (delay_valid),
    .delay_fine       (delay_fine),
    .delay_wait       (delay_wait)
  );

  always @(posedge clk)
    cycle_count <= cycle_count + 12'd1;

  int failures = 0;
  int checked  = 0;
  int tap_weight = 3;

  task automatic fail(input string reason);
    failures++;
    if (failures <= 10)
      $display("error: %s (at %0t)", reason, $time);
  endtask

  // ==========================================================================
  // Reference
  // ==========================================================================
  // Units of 1/192 fine bin, as the datasheet gives them.
  function automatic int expected(input int between, input int tap, input int wait_bins);
    int trip;
    trip = 256 * between + 192 - 9 * 256 - tap_weight * tap - 192 * wait_bins;
    return trip < 0 ? 0 : trip / 384;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic [13:0] edge_stamp;
  int          edge_seen = 0;

  // A rising edge at bit j of one cycle is stamped with the count three
  // cycles later. The line is driven at the falling clock edge to keep the
  // count read free of races.
  task automatic loop_edge(input int j);
    logic [11:0] at;
    @(negedge clk);
    loop_bits = 4'b1111 << j;
    at        = cycle_count + 12'd3;
    @(negedge clk);
    loop_bits = 4'b1111;
    repeat (4) @(negedge clk);
    loop_bits = '0;
    edge_stamp = {at, 2'(j)};
    if (dut.edge_stamp !== edge_stamp)
      fail($sformatf("edge at bit %0d stamped %h, expected %h", j, dut.edge_stamp, edge_stamp));
    edge_seen++;
  endtask

  task automatic answer(input int lane, input int between, input int tap, input int wait_bins);
    @(posedge clk);
    answer_valid[lane]       <= 1'b1;
    answer_stamp[lane]       <= 14'(int'(edge_stamp) + between);
    answer_wait[lane]        <= 12'(wait_bins);
    answer_tap[lane]         <= 7'(tap);
    answer_tap[1 - lane]     <= 7'($urandom);
    answer_wait[1 - lane]    <= 12'($urandom);
    answer_stamp[1 - lane]   <= 14'($urandom);
    @(posedge clk);
    answer_valid <= '0;
  endtask

  task automatic settle(input int lane, input bit confirm);
    repeat ($urandom_range(1, 20)) @(posedge clk);
    if (confirm) answer_confirmed[lane] <= 1'b1;
    else         answer_dropped[lane]   <= 1'b1;
    @(posedge clk);
    answer_confirmed <= '0;
    answer_dropped   <= '0;
  endtask

  // One measurement: the result must come with the expected value and the
  // wait of the answer, or not at all for a dropped answer.
  task automatic measure(input int lane, input int between, input int tap, input int wait_bins,
                         input bit confirm);
    int waited;
    answer(lane, between, tap, wait_bins);
    settle(lane, confirm);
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
      fail($sformatf("b %0d, tap %0d, wait %0d: delay %0d, expected %0d", between, tap, wait_bins,
                     delay_fine, expected(between, tap, wait_bins)));
    if (int'(delay_wait) != wait_bins)
      fail($sformatf("wait %0d reported as %0d", wait_bins, delay_wait));
    @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if ($test$plusargs("tap_weight_two")) tap_weight = 2;

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // directed corners: extremes of every field, zero and negative trips
    for (int j = 0; j < 4; j++) begin
      loop_edge(j);
      measure(j % 2, 16383, 0, 0, 1'b1);
      measure(j % 2, 16383, 127, 4095, 1'b1);
      measure(1 - j % 2, 0, 127, 4095, 1'b1);
      measure(1 - j % 2, 9, 0, 0, 1'b1);
      measure(j % 2, 10, 64, 1, 1'b1);
      measure(j % 2, 8, 0, 0, 1'b1);
    end

    // a newer answer replaces a pending one
    answer(0, 3000, 10, 100);
    measure(1, 2500, 20, 50, 1'b1);

    // a dropped answer gives nothing and the next one is measured
    measure(0, 4000, 30, 200, 1'b0);
    measure(0, 4000, 30, 200, 1'b1);

    // random answers near real delays and over the whole range
    for (int n = 0; n < 3000; n++) begin
      int between, tap, wait_bins;
      if (n % 50 == 0) loop_edge($urandom_range(0, 3));
      wait_bins = $urandom_range(0, 4095);
      tap       = $urandom_range(0, 127);
      if (n % 2 == 0) between = (192 * wait_bins + 2112 + 3 * tap) / 256 + $urandom_range(0, 600);
      else            between = $urandom_range(0, 16383);
      if (between > 16383) between = 16383;
      measure($urandom_range(0, 1), between, tap, wait_bins, $urandom_range(0, 9) != 0);
    end

    // reset in the middle of a division, then a clean measurement
    answer(1, 5000, 40, 300);
    settle(1, 1'b1);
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
