// ============================================================================
// ref_reset_tb.sv  --  time_base through a clk_ref reset
// ============================================================================
`timescale 1ns/1ps

module ref_reset_tb;
  import ccu_pkg::*;

  localparam int TICK_W = MTIME_W - 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #12.5 clk = ~clk;

  logic               command_open, command_close, command_calibrate;
  logic               command_valid, command_ready;
  logic               restart_valid, restart_ready;
  logic [TICK_W-1:0]  time_gray;
  logic [MTIME_W:0]   event_data;
  logic               event_valid;
  logic               shutter_line, calibration_busy;
  logic               shutter_d0, shutter_d1;
  logic [CHIPS-1:0]   reference_d0, reference_d1;

  time_base #(.PULSE_SPACING(20)) dut (
    .clk               (clk),
    .rst               (rst),
    .command_open      (command_open),
    .command_close     (command_close),
    .command_calibrate (command_calibrate),
    .command_valid     (command_valid),
    .command_ready     (command_ready),
    .restart_valid     (restart_valid),
    .restart_ready     (restart_ready),
    .time_gray         (time_gray),
    .event_data        (event_data),
    .event_valid       (event_valid),
    .event_ready       (1'b1),
    .shutter_line      (shutter_line),
    .calibration_busy  (calibration_busy),
    .shutter_d0        (shutter_d0),
    .shutter_d1        (shutter_d1),
    .reference_d0      (reference_d0),
    .reference_d1      (reference_d1)
  );

  // ==========================================================================
  // Observation
  // ==========================================================================
  int failures = 0;
  int close_skew = 0;

  task automatic fail(input string reason);
    failures++;
    if (failures <= 20)
      $display("error: %s (at %0t)", reason, $time);
  endtask

  function automatic logic [TICK_W-1:0] gray_decode(input logic [TICK_W-1:0] gray);
    logic [TICK_W-1:0] value;
    value[TICK_W-1] = gray[TICK_W-1];
    for (int i = TICK_W - 2; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  // module time must step by one tick in every cycle, reset or not
  logic [TICK_W-1:0] ticks_seen;
  logic [TICK_W-1:0] ticks_last;
  int                edges      = 0;
  bit                restarting = 1'b0;

  always @(posedge clk) begin
    ticks_seen = gray_decode(time_gray);
    if (edges > 2 && !restarting && ticks_seen != ticks_last + 1'b1)
      fail($sformatf("module time stepped from %0d to %0d", ticks_last, ticks_seen));
    ticks_last = ticks_seen;
    edges++;
  end

  // every event, with the reset level and the time it left
  logic [MTIME_W:0] events [$];
  bit               event_in_reset [$];

  always @(posedge clk) begin
    if (event_valid) begin
      events.push_back(event_data);
      event_in_reset.push_back(rst);
    end
  end

  // Time of the last line edge, in ticks of the count. The edge is seen one
  // cycle after the line register changed, with time_gray one cycle behind
  // the count, and the output cell adds one more, so O and T_close lie two
  // ticks after the value seen here.
  longint rise_tick = -1, fall_tick = -1;
  bit     line_last = 1'b0;

  always @(posedge clk) begin
    if (shutter_d0 && !line_last) rise_tick = longint'(gray_decode(time_gray));
    if (!shutter_d0 && line_last) fall_tick = longint'(gray_decode(time_gray));
    line_last = shutter_d0;
  end

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic command(input bit open, input bit close, input bit calibrate);
    #1;
    {command_open, command_close, command_calibrate} = {open, close, calibrate};
    command_valid = 1'b1;
    do @(posedge clk); while (!command_ready);
    #1 command_valid = 1'b0;
  endtask

  task automatic expect_event(input bit close, input string what);
    if (events.size() == 0) begin
      fail({"no event after ", what});
      return;
    end
    if (events[0][MTIME_W] != close)
      fail($sformatf("event after %s is %s", what, events[0][MTIME_W] ? "a close" : "an open"));
    void'(events.pop_front());
    void'(event_in_reset.pop_front());
  endtask

  logic [MTIME_W-1:0] open_time;
  logic [MTIME_W-1:0] close_time;

  initial begin : sequence_main
    void'($value$plusargs("close_skew=%d", close_skew));
    {command_open, command_close, command_calibrate, command_valid, restart_valid} = '0;

    // power-up, then the restart that a clk_core reset asks for
    repeat (5) @(posedge clk);
    #1 rst = 1'b0;
    restart_valid = 1'b1;
    restarting    = 1'b1;
    @(posedge clk);
    if (!restart_ready)
      fail("restart refused out of reset");
    #1 restart_valid = 1'b0;
    repeat (3) @(posedge clk);
    restarting = 1'b0;

    // frame opened by a command
    command(1'b1, 1'b0, 1'b0);
    repeat (20) @(posedge clk);
    expect_event(1'b0, "the open command");
    if (!shutter_line)
      fail("line low after the open command");

    // reset in the open frame
    #1 rst = 1'b1;
    @(posedge clk);
    #1;
    if (command_ready || restart_ready)
      fail("a port is ready while clk_ref is in reset");
    repeat (15) @(posedge clk);
    #1;
    if (shutter_line || shutter_d0)
      fail("line high in reset");
    if (events.size() != 1)
      fail($sformatf("%0d events in reset, one close expected", events.size()));
    else if (!event_in_reset[0])
      fail("the close left only after the reset");
    else begin
      close_time = events[0][MTIME_W-1:0];
      if (close_time != MTIME_W'((fall_tick + 2 + longint'(close_skew)) * 16))
        fail($sformatf("T_close %0d, line fell at tick %0d", close_time / 16, fall_tick));
    end
    expect_event(1'b1, "the reset");

    // open in the first cycle after the release
    rst = 1'b0;
    {command_open, command_close, command_calibrate} = 3'b100;
    command_valid = 1'b1;
    @(posedge clk);
    if (!command_ready)
      fail("open refused in the first cycle after the reset");
    #1 command_valid = 1'b0;
    repeat (20) @(posedge clk);
    if (!shutter_line)
      fail("open in the first cycle after the reset not carried out");
    if (events.size() == 0)
      fail("no open event after the reset");
    else begin
      open_time = events[0][MTIME_W-1:0];
      if (open_time != MTIME_W'((rise_tick + 2) * 16))
        fail($sformatf("O %0d, line rose at tick %0d", open_time / 16, rise_tick));
    end
    expect_event(1'b0, "the open after the reset");

    // close, reset while closed, calibration in the first cycle after it
    command(1'b0, 1'b1, 1'b0);
    repeat (20) @(posedge clk);
    expect_event(1'b1, "the close command");
    #1 rst = 1'b1;
    repeat (16) @(posedge clk);
    if (events.size() != 0)
      fail($sformatf("a reset while closed sent %0d event(s), first %h", events.size(), events[0]));
    #1 rst = 1'b0;
    {command_open, command_close, command_calibrate} = 3'b001;
    command_valid = 1'b1;
    @(posedge clk);
    if (!command_ready)
      fail("calibration refused in the first cycle after the reset");
    #1 command_valid = 1'b0;
    @(posedge clk);
    #1;
    if (!calibration_busy)
      fail("calibration in the first cycle after the reset not started");

    // restart in the first cycle after a reset
    #1 rst = 1'b1;
    repeat (16) @(posedge clk);
    #1 rst = 1'b0;
    restart_valid = 1'b1;
    restarting    = 1'b1;
    @(posedge clk);
    if (!restart_ready)
      fail("restart refused in the first cycle after the reset");
    #1 restart_valid = 1'b0;
    repeat (3) @(posedge clk);
    restarting = 1'b0;
    if (gray_decode(time_gray) > TICK_W'(4))
      fail($sformatf("module time at %0d after the restart", gray_decode(time_gray)));

    repeat (5) @(posedge clk);
    if (failures == 0)
      $display("PASS ref-reset");
    else
      $display("FAIL ref-reset: %0d check(s) failed", failures);
    $finish;
  end

endmodule
