// ============================================================================
// lost_time_tb.sv  --  lost chips of time_core over a long frame
// ============================================================================
`timescale 1ns / 1ps

module lost_time_tb;
  import ccu_pkg::*;

  localparam int                TICK_W     = MTIME_W - 4;
  localparam int                WINDOW     = 7;
  localparam logic [TIME_W-1:0] PROOF_REACH = TIME_W'(12816 + 16 * WINDOW);
  localparam logic [TIME_W-1:0] CLUSTER    = TIME_W'(16000);
  localparam longint            RUN_FINE   = (longint'(1) << 31) + (longint'(1) << 30);

  logic clk = 1'b0;
  always #6.25 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                         rst         = 1'b1;
  logic [TICK_W-1:0]            ticks       = TICK_W'(1000);
  logic [MTIME_W:0]             event_data  = '0;
  logic                         event_valid = 1'b0;
  logic                         event_ready;
  logic [CHIPS-1:0]             chip_down   = '0;
  logic [MTIME_W-1:0]           module_time;
  logic [CHIPS-1:0]             degraded;
  logic [CHIPS-1:0]             chip_lost;
  logic [CHIPS-1:0][TIME_W-1:0] lost_from;
  logic [CHIPS-1:0]             unproven    = '0;
  logic [CHIPS-1:0][TIME_W-1:0] proven_time = '0;

  time_core dut (
    .clk            (clk),
    .rst            (rst),
    .time_gray      (ticks ^ (ticks >> 1)),
    .event_data     (event_data),
    .event_valid    (event_valid),
    .event_ready    (event_ready),
    .restart_valid  (),
    .restart_ready  (1'b1),
    .measured_delay ('0),
    .offset_trim    ('0),
    .offset_known   ('0),
    .chip_down      (chip_down),
    .release_time   ('0),
    .unproven       (unproven),
    .proven_time    (proven_time),
    .join_window    (4'(WINDOW)),
    .pipeline_empty (1'b1),
    .module_time    (module_time),
    .shutter_open   (),
    .record_time    (),
    .close_valid    (),
    .close_time     (),
    .chip_offset    (),
    .offset_valid   (),
    .draining       (),
    .down_time      (),
    .degraded       (degraded),
    .chip_lost      (chip_lost),
    .lost_from      (lost_from)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  // the cluster stage's compare
  function automatic logic flagged(input int chip, input logic [TIME_W-1:0] t_last);
    logic [TIME_W-1:0] margin;
    margin = t_last - lost_from[chip];
    return chip_lost[chip] && !margin[TIME_W-1];
  endfunction

  int     errors = 0;
  longint checks = 0;

  task automatic expect_flag(input int chip, input logic [TIME_W-1:0] t_last, input logic wanted,
                             input string what);
    if (flagged(chip, t_last) !== wanted) begin
      errors++;
      if (errors <= 10)
        $display("error: chip %0d %s: flag %0b at module time %0d, lost_from %0d", chip, what,
                 flagged(chip, t_last), module_time, lost_from[chip]);
    end
    checks++;
  endtask

  // The sorter of the chip goes unproven with the given proven time. From
  // the cycle in which time_core shows the chip lost, lost_from must be the
  // proof point less W + 1 ticks, and a cluster that closes one tick before
  // it is not flagged.
  task automatic check_unproven(input int chip, input logic [TIME_W-1:0] proven, input string what);
    logic was_lost;
    @(negedge clk);
    was_lost = chip_lost[chip];
    proven_time[chip] = {proven[TIME_W-1:4], 4'b0};
    unproven[chip]    = 1'b1;
    #1;
    if (chip_lost[chip] != was_lost) begin
      errors++;
      $display("error: chip %0d %s: lost before time_core took the unproven start", chip, what);
    end
    @(posedge clk);
    #1;
    if (!chip_lost[chip] || lost_from[chip] != proven_time[chip] - PROOF_REACH) begin
      errors++;
      $display("error: chip %0d %s: lost %0b with lost_from %0d for a proven time %0d", chip, what,
               chip_lost[chip], lost_from[chip], proven_time[chip]);
    end
    expect_flag(chip, proven_time[chip] - PROOF_REACH, 1'b1, {"cluster closing at the proof point ", what});
    expect_flag(chip, proven_time[chip] - PROOF_REACH - 16, 1'b0, {"cluster closing before it ", what});
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Chip 5 is down at the opening, chip 3 is lost in the frame, chip 6 goes
  // unproven while up and chip 0 stays up. Module time then runs 3 ticks a cycle, the most that time_core
  // takes, for 1.5 times the signed range of the 32-bit compare.
  logic [TIME_W-1:0] loss;
  logic [TIME_W-1:0] opening;
  longint            start;

  initial begin
    chip_down[5] = 1'b1;
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);

    event_data  <= {1'b0, ticks, 4'b0};
    event_valid <= 1'b1;
    opening      = {ticks[TIME_W-5:0], 4'b0};
    @(posedge clk);
    event_valid <= 1'b0;
    repeat (20) @(posedge clk);

    // chip 3 lost a few ticks after the opening
    repeat (4) begin
      ticks <= ticks + TICK_W'(3);
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    loss = module_time[TIME_W-1:0];
    chip_down[3] <= 1'b1;
    repeat (10) @(posedge clk);
    if (!degraded[3] || chip_lost[3]) begin
      errors++;
      $display("error: chip 3 degraded %0b, lost %0b after a loss with its sorter proven", degraded[3],
               chip_lost[3]);
    end
    expect_flag(3, loss, 1'b0, "cluster at the loss while its sorter is proven");

    // Chip 3 then goes unproven, with its latest trusted time 1 us before
    // the loss, and is flagged from the proof point less W + 1 ticks on.
    check_unproven(3, loss - TIME_W'(640), "after a loss");

    // chip 6 goes unproven while up and keeps its start through a loss
    check_unproven(6, module_time[TIME_W-1:0] - TIME_W'(2000), "while up");
    chip_down[6] <= 1'b1;
    repeat (4) @(posedge clk);
    if (lost_from[6] != proven_time[6] - PROOF_REACH || !degraded[6] || !chip_lost[6]) begin
      errors++;
      $display("error: chip 6 lost_from %0d after a loss that followed its unproven start", lost_from[6]);
    end

    // chip 5, down at the opening, keeps every cluster of the frame flagged
    check_unproven(5, module_time[TIME_W-1:0] - TIME_W'(3 * 640), "down at the opening");
    expect_flag(5, opening, 1'b1, "cluster at the opening");

    start = longint'(module_time);
    while (longint'(module_time) - start < RUN_FINE) begin
      ticks <= ticks + TICK_W'(3);
      @(posedge clk);
      if (longint'(module_time) - start < longint'(CLUSTER))
        continue;
      expect_flag(3, module_time[TIME_W-1:0] - CLUSTER, 1'b1, "cluster after the loss");
      expect_flag(5, module_time[TIME_W-1:0] - CLUSTER, 1'b1, "cluster of a chip down at the opening");
      expect_flag(0, module_time[TIME_W-1:0] - CLUSTER, 1'b0, "cluster of a chip that stayed up");
      expect_flag(6, module_time[TIME_W-1:0] - CLUSTER, 1'b1, "cluster after an unproven start");
    end

    // An opening while the sorter still shows the last frame's unproven
    // state starts from the opening, and the next unproven start counts.
    chip_down[6] <= 1'b0;
    event_data  <= {1'b1, ticks, 4'b0};
    event_valid <= 1'b1;
    @(posedge clk);
    event_valid <= 1'b0;
    repeat (4) @(posedge clk);
    event_data  <= {1'b0, ticks, 4'b0};
    event_valid <= 1'b1;
    @(posedge clk);
    event_valid <= 1'b0;
    repeat (2) @(posedge clk);
    unproven[6] <= 1'b0;
    repeat (4) @(posedge clk);
    if (chip_lost[6] || lost_from[6] != {ticks[TIME_W-5:0], 4'b0}) begin
      errors++;
      $display("error: chip 6 lost %0b from %0d after the opening", chip_lost[6], lost_from[6]);
    end
    repeat (20) begin
      ticks <= ticks + TICK_W'(1);
      @(posedge clk);
    end
    check_unproven(6, module_time[TIME_W-1:0] - TIME_W'(1280), "in the next frame");

    if (errors == 0)
      $display("PASS lost-time (%0d checks over %0d fine bins)", checks, longint'(module_time) - start);
    else
      $display("FAIL lost-time: %0d errors", errors);
    $finish;
  end

endmodule
