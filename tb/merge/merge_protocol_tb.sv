// ============================================================================
// merge_protocol_tb.sv  --  seam merger against unexpected stream words
// ============================================================================
`timescale 1ns / 1ps

module merge_protocol_tb;
  import ccu_pkg::*;
  import merge_pkg::*;

  localparam int          CLEAR_CYCLES = 5400;
  localparam int          TICK         = 2000;
  localparam logic [3:0]  KIND_BAD     = 4'h7;

  // ==========================================================================
  // Clock and device
  // ==========================================================================
  logic                         clk = 1'b0;
  logic                         rst = 1'b1;
  logic [CHIPS-1:0][WORD_W-1:0] engine_word  = '0;
  logic [CHIPS-1:0]             engine_valid = '0;
  logic [CHIPS-1:0]             engine_ready;
  cluster_t                     out_data;
  logic                         out_valid;
  logic [CHIPS*CHIP_HITS_W-1:0] overload_add;
  logic                         protocol_error;
  logic                         idle;

  always #6.25 clk = ~clk;

  seam_merger dut (
    .clk            (clk),
    .rst            (rst),
    .join_window    (4'd1),
    .frame_start    (1'b0),
    .lost           ('0),
    .engine_word    (engine_word),
    .engine_valid   (engine_valid),
    .engine_ready   (engine_ready),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .overload_add   (overload_add),
    .protocol_error (protocol_error),
    .idle           (idle)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================
  int records = 0;
  int dropped = 0;
  int stuck   = 0;

  always @(posedge clk)
    if (!rst) begin
      int added;
      added = 0;
      for (int chip = 0; chip < CHIPS; chip++)
        added += int'(overload_add[chip*CHIP_HITS_W +: CHIP_HITS_W]);
      if (out_valid) records <= records + 1;
      dropped <= dropped + added;
    end

  // ==========================================================================
  // Words
  // ==========================================================================
  function automatic logic [WORD_W-1:0] word(input logic [3:0] kind, input logic [67:0] payload);
    return {kind, payload};
  endfunction

  function automatic logic [67:0] hit_payload(input int x, input int y, input int tick);
    logic [67:0] payload;
    payload        = '0;
    payload[50:41] = 10'(x);
    payload[40:32] = 9'(y);
    payload[31:0]  = 32'(tick * 16);
    return payload;
  endfunction

  // Ready is sampled a little after the falling edge, so a word offered with
  // ready high is taken at the next rising edge.
  task automatic send(input int chip, input logic [WORD_W-1:0] value);
    int waited;
    engine_word[chip]  = value;
    engine_valid[chip] = 1'b1;
    waited = 0;
    #1;
    while (!engine_ready[chip] && waited < 2000) begin
      @(negedge clk);
      #1;
      waited++;
    end
    if (!engine_ready[chip]) stuck++;
    @(negedge clk);
    engine_valid[chip] = 1'b0;
  endtask

  task automatic edge_hit(input int chip, input int x, input int y, input int tick);
    send(chip, word(KIND_EDGE, hit_payload(x, y, tick)));
  endtask

  task automatic poison(input int chip, input int x, input int y, input int tick);
    send(chip, word(KIND_POISON, hit_payload(x, y, tick)));
  endtask

  task automatic mark(input int chip, input int tick);
    send(chip, word(KIND_WMARK, 68'(tick)));
  endtask

  task automatic sum_q(input int chip);
    send(chip, word(KIND_SUM_Q, {18'd0, 8'd0, 16'd1, 26'd100}));
  endtask

  task automatic sums_rest(input int chip, input int x, input int y, input int tick);
    send(chip, word(KIND_SUM_X, 68'(100 * (2 * x + 1))));
    send(chip, word(KIND_SUM_Y, 68'(100 * (2 * y + 1))));
    send(chip, word(KIND_SUM_T, 68'd0));
    send(chip, word(KIND_FRAG_END, {4'd0, 32'(tick * 16), 32'(tick * 16)}));
  endtask

  task automatic fragment(input int chip, input int x, input int y, input int tick);
    edge_hit(chip, x, y, tick);
    sum_q(chip);
    sums_rest(chip, x, y, tick);
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  // Each scenario ends with a legal seam pair (chips 2 and 3), whose record
  // shows that the merger still works after the unexpected word.
  task automatic run(input string name, output bit want_error, output int want_records,
                     output int want_dropped);
    want_error   = 1'b1;
    want_records = 1;
    want_dropped = -1;
    mark(0, TICK - 2);
    mark(1, TICK - 2);
    if (name == "legal") begin
      want_error   = 1'b0;
      want_records = 2;
      fragment(0, 255, 100, TICK);
      fragment(1, 256, 100, TICK);
    end
    else if (name == "sum-between") begin
      sum_q(0);
    end
    else if (name == "end-between") begin
      send(0, word(KIND_FRAG_END, '0));
    end
    else if (name == "mark-after-edge") begin
      edge_hit(0, 255, 100, TICK);
      mark(0, TICK);
    end
    else if (name == "sums-out-of-order") begin
      want_dropped = 1;
      edge_hit(0, 255, 100, TICK);
      sum_q(0);
      send(0, word(KIND_SUM_Y, 68'd20100));
    end
    else if (name == "invalid-kind") begin
      send(0, word(KIND_BAD, '0));
    end
    else if (name == "edge-below-mark") begin
      mark(0, TICK + 10);
      fragment(0, 255, 100, TICK + 9);
    end
    else if (name == "poison-below-mark") begin
      mark(0, TICK + 10);
      poison(0, 255, 100, TICK + 9);
    end
    // a lower WMARK restarts the engine's time base and is no error
    else if (name == "mark-below-mark") begin
      want_error = 1'b0;
      mark(0, TICK + 10);
      mark(0, TICK + 9);
    end
    // a BLACKOUT belongs between fragments
    else if (name == "blackout-after-edge") begin
      edge_hit(0, 255, 100, TICK);
      send(0, word(KIND_BLACKOUT, hit_payload(0, 0, TICK)));
    end
    else if (name == "blackout-between") begin
      want_error = 1'b0;
      send(0, word(KIND_BLACKOUT, hit_payload(0, 0, TICK)));
    end
    else if (name == "edge-at-mark") begin
      want_error   = 1'b0;
      want_records = 2;
      mark(0, TICK);
      fragment(0, 255, 100, TICK);
      fragment(1, 256, 100, TICK);
    end
    else begin
      $display("FAIL merge-protocol: unknown scenario %s", name);
      $finish;
    end

    fragment(2, 767, 40, TICK + 20);
    fragment(3, 768, 40, TICK + 20);
    for (int chip = 0; chip < CHIPS; chip++) mark(chip, TICK + 40);
    repeat (400) @(negedge clk);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string name;
    bit    want_error;
    int    want_records;
    int    want_dropped;
    int    failures;
    if (!$value$plusargs("scenario=%s", name)) name = "legal";

    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (CLEAR_CYCLES) @(negedge clk);

    run(name, want_error, want_records, want_dropped);
    if ($test$plusargs("invert")) want_error = !want_error;

    failures = 0;
    if (protocol_error !== want_error) begin
      $display("error: %s: protocol_error %b, expected %b", name, protocol_error, want_error);
      failures++;
    end
    if (records != want_records) begin
      $display("error: %s: %0d records, expected %0d", name, records, want_records);
      failures++;
    end
    if (want_dropped >= 0 && dropped != want_dropped) begin
      $display("error: %s: %0d hits counted as overload, expected %0d", name, dropped, want_dropped);
      failures++;
    end
    if (stuck != 0) begin
      $display("error: %s: %0d words not taken within 2000 cycles", name, stuck);
      failures++;
    end
    if (failures == 0)
      $display("PASS merge-protocol %s (%0d records, %0d hits dropped)", name, records, dropped);
    else
      $display("FAIL merge-protocol %s: %0d checks failed", name, failures);
    $finish;
  end

endmodule
