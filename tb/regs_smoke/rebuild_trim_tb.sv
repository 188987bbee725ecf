// ============================================================================
// rebuild_trim_tb.sv  --  time_core offsets with a trim set
// ============================================================================
`timescale 1ns / 1ps

module rebuild_trim_tb;
  import ccu_pkg::*;

  localparam int TICK_W = MTIME_W - 4;

  // the sorter takes its next word REBUILD_CYCLES after the report
  localparam int REBUILD_CYCLES = CHIPS + 2;

  logic clk = 1'b0;
  always #6.25 clk = ~clk;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // Chip 0 stays up with a trim, chips 2 and 5 are power-cycled in the frame
  // and chip 7 is down at the opening. Chip 7's trim takes its rebuilt
  // offset below 0, and chip 2's rebuild delta takes it past 2^18.
  int        delay [CHIPS] = '{40, 41, 43, 44, 46, 47, 49, 50};
  int        trim  [CHIPS] = '{6, 0, 6, 0, 0, -3, 0, -200};
  int        delta [CHIPS] = '{0, 0, 262130, 0, 0, 1234, 0, 5};

  logic [CHIPS-1:0][15:0] measured_delay;
  logic [CHIPS-1:0][15:0] offset_trim;

  always_comb
    for (int c = 0; c < CHIPS; c++) begin
      measured_delay[c] = 16'(delay[c]);
      offset_trim[c]    = 16'(trim[c]);
    end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                          rst           = 1'b1;
  logic [TICK_W-1:0]             ticks         = TICK_W'(16380 + 3 * 16384);
  logic [MTIME_W:0]              event_data    = '0;
  logic                          event_valid   = 1'b0;
  logic [CHIPS-1:0]              chip_down     = '0;
  logic [CHIPS-1:0]              rebuild_valid = '0;
  logic [CHIPS-1:0][17:0]        rebuild_delta = '0;
  logic [CHIPS-1:0][TIME_W-1:0]  release_time;
  logic [CHIPS-1:0][17:0]        chip_offset;
  logic [CHIPS-1:0]              offset_valid;
  logic                          shutter_open;
  logic                          draining;

  assign release_time = {CHIPS{32'h4000_0000}};

  time_core dut (
    .clk            (clk),
    .rst            (rst),
    .time_gray      (ticks ^ (ticks >> 1)),
    .event_data     (event_data),
    .event_valid    (event_valid),
    .event_ready    (),
    .restart_valid  (),
    .restart_ready  (1'b1),
    .measured_delay (measured_delay),
    .offset_trim    (offset_trim),
    .offset_known   ('1),
    .rebuild_valid  (rebuild_valid),
    .rebuild_delta  (rebuild_delta),
    .chip_down      (chip_down),
    .release_time   (release_time),
    .pipeline_empty (1'b1),
    .module_time    (),
    .shutter_open   (shutter_open),
    .frame_close    (),
    .record_time    (),
    .close_valid    (),
    .close_time     (),
    .chip_offset    (chip_offset),
    .offset_valid   (offset_valid),
    .draining       (draining),
    .down_time      (),
    .degraded       (),
    .lost_from      ()
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int          errors = 0;
  int          checks = 0;
  string       failed [$];
  logic [17:0] opening = 18'd0;

  task automatic fail_case(input string name, input string text);
    errors++;
    if (errors <= 20)
      $display("error: %s: %s", name, text);
    foreach (failed[k])
      if (failed[k] == name)
        return;
    failed.push_back(name);
  endtask

  task automatic expect_offset(input string name, input int chip, input int term);
    logic [17:0] wanted;
    wanted = opening + 18'(term) + 18'(trim[chip]);
    checks++;
    if (!offset_valid[chip])
      fail_case(name, $sformatf("chip %0d offset not valid", chip));
    else if (chip_offset[chip] !== wanted)
      fail_case(name, $sformatf("chip %0d offset %0d, expected %0d (term %0d, trim %0d)", chip,
                                chip_offset[chip], wanted, term, trim[chip]));
  endtask

  // Whenever a chip's offset is valid it must be the one its state gives:
  // the measured delay, or the rebuild delta once the report is taken. The
  // state changes on the falling edge after the rising edge that takes an
  // event, and the check looks 2 ns after every rising edge.
  int term    [CHIPS];
  bit waiting [CHIPS];

  always @(posedge clk) begin
    #2;
    if (!rst)
      for (int c = 0; c < CHIPS; c++) begin
        if (!offset_valid[c])
          continue;
        checks++;
        if (waiting[c])
          fail_case("valid_offsets", $sformatf("chip %0d offset valid at %0t while it awaits its marker",
                                               c, $realtime));
        else if (chip_offset[c] !== opening + 18'(term[c]) + 18'(trim[c]))
          fail_case("valid_offsets", $sformatf("chip %0d valid offset %0d at %0t, expected %0d", c,
                                               chip_offset[c], $realtime, opening + 18'(term[c]) + 18'(trim[c])));
      end
  end

  task automatic expect_steady(input string name);
    for (int c = 0; c < CHIPS; c++)
      if (c != 2 && c != 5 && c != 7)
        expect_offset(name, c, delay[c]);
  endtask

  // Inputs change on the falling edge, so the rising edge that takes them
  // is never in doubt.
  task automatic open_frame();
    @(negedge clk);
    event_data  = {1'b0, ticks, 4'b0};
    event_valid = 1'b1;
    @(negedge clk);
    event_valid = 1'b0;
    opening     = {ticks[13:0], 4'b0};
    for (int c = 0; c < CHIPS; c++) begin
      term[c]    = delay[c];
      waiting[c] = 1'b0;
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic close_frame();
    @(negedge clk);
    event_data  = {1'b1, ticks, 4'b0};
    event_valid = 1'b1;
    @(negedge clk);
    event_valid = 1'b0;
    while (draining || shutter_open) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  task automatic power_cycle(input int chip);
    @(negedge clk);
    chip_down[chip] = 1'b1;
    repeat (12) @(negedge clk);
    chip_down[chip] = 1'b0;
    @(negedge clk);
    waiting[chip] = 1'b1;
  endtask

  // The round of offsets steps once a cycle from the reset, and phase is the
  // chip that it serves at the edge that takes the report. The sorter takes
  // its next word at the edge REBUILD_CYCLES after that one, so the offset
  // must be in place one edge earlier.
  int unsigned cycle = 0;

  always @(posedge clk)
    cycle <= rst ? 0 : cycle + 1;

  task automatic rebuild(input string name, input int chip, input int phase);
    repeat (10) @(negedge clk);
    while (cycle % CHIPS != phase) @(negedge clk);
    checks++;
    if (offset_valid[chip])
      fail_case("invalid_until_rebuilt", $sformatf("chip %0d offset valid before its first marker", chip));
    rebuild_valid[chip] = 1'b1;
    rebuild_delta[chip] = 18'(delta[chip]);
    @(negedge clk);
    rebuild_valid[chip] = 1'b0;
    term[chip]          = delta[chip];
    waiting[chip]       = 1'b0;
    repeat (REBUILD_CYCLES - 1) @(negedge clk);
    expect_offset(name, chip, delta[chip]);
    expect_steady("steady_trim");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    for (int c = 0; c < CHIPS; c++)
      term[c] = delay[c];
    chip_down[7] = 1'b1;
    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);

    open_frame();
    expect_steady("steady_trim");
    expect_offset("steady_trim", 2, delay[2]);
    expect_offset("steady_trim", 5, delay[5]);

    for (int phase = 0; phase < CHIPS; phase++) begin
      power_cycle(2);
      rebuild("rebuilt_positive_trim", 2, phase);
    end

    power_cycle(5);
    rebuild("rebuilt_negative_trim", 5, 3);

    @(negedge clk);
    chip_down[7] = 1'b0;
    @(negedge clk);
    waiting[7] = 1'b1;
    rebuild("rebuilt_down_at_opening", 7, 5);

    // every chip takes its measured delay again at the next opening
    close_frame();
    ticks = ticks + TICK_W'(70000);
    repeat (10) @(negedge clk);
    open_frame();
    for (int c = 0; c < CHIPS; c++)
      expect_offset("next_frame", c, delay[c]);

    if (errors == 0) begin
      $display("PASS rebuild-trim (%0d checks)", checks);
    end else begin
      string names;
      names = "";
      foreach (failed[k])
        names = {names, " ", failed[k]};
      $display("FAIL test-regs-rebuild-trim:%s", names);
    end
    $finish;
  end

endmodule
