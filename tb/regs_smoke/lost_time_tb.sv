// ============================================================================
// lost_time_tb.sv  --  lost chips of time_core over a long frame
// ============================================================================
`timescale 1ns / 1ps

module lost_time_tb;
  import ccu_pkg::*;

  localparam int                TICK_W     = MTIME_W - 4;
  localparam logic [TIME_W-1:0] LOST_REACH = TIME_W'(12160);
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
  logic [CHIPS-1:0][TIME_W-1:0] lost_from;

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
    .lost_from      (lost_from)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  // the cluster stage's compare
  function automatic logic flagged(input int chip, input logic [TIME_W-1:0] t_last);
    logic [TIME_W-1:0] margin;
    margin = t_last - lost_from[chip];
    return degraded[chip] && !margin[TIME_W-1];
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

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Chip 5 is down at the opening, chip 3 is lost in the frame and chip 0
  // stays up. Module time then runs 3 ticks a cycle, the most that time_core
  // takes, for 1.5 times the signed range of the 32-bit compare.
  logic [TIME_W-1:0] loss;
  longint            start;

  initial begin
    chip_down[5] = 1'b1;
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);

    event_data  <= {1'b0, ticks, 4'b0};
    event_valid <= 1'b1;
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
    if (lost_from[3] + LOST_REACH != loss) begin
      errors++;
      $display("error: chip 3 lost_from %0d for a loss at %0d", lost_from[3], loss);
    end
    expect_flag(3, loss - LOST_REACH, 1'b1, "cluster at the reach");
    expect_flag(3, loss - LOST_REACH - 16, 1'b0, "cluster before the reach");

    start = longint'(module_time);
    while (longint'(module_time) - start < RUN_FINE) begin
      ticks <= ticks + TICK_W'(3);
      @(posedge clk);
      if (longint'(module_time) - start < longint'(CLUSTER))
        continue;
      expect_flag(3, module_time[TIME_W-1:0] - CLUSTER, 1'b1, "cluster after the loss");
      expect_flag(5, module_time[TIME_W-1:0] - CLUSTER, 1'b1, "cluster of a chip down at the opening");
      expect_flag(0, module_time[TIME_W-1:0] - CLUSTER, 1'b0, "cluster of a chip that stayed up");
    end

    if (errors == 0)
      $display("PASS lost-time (%0d checks over %0d fine bins)", checks, longint'(module_time) - start);
    else
      $display("FAIL lost-time: %0d errors", errors);
    $finish;
  end

endmodule
