// ============================================================================
// merge_rate_tb.sv  --  noisy seam pixel pair through the seam merger
// ============================================================================
`timescale 1ns / 1ps
module merge_rate_tb;
  import ccu_pkg::*;
  import merge_pkg::*;

  // ---------------------------------------------------------------- clock and ports
  logic                         clk = 1'b0;
  logic                         rst = 1'b1;
  logic [CHIPS-1:0][WORD_W-1:0] engine_word = '0;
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
    .join_window    (4'd4),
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

  // ---------------------------------------------------------------- counters
  int cycle   = 0;
  int records = 0;
  int dropped = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) records <= records + 1;
    if (overload_add != '0) dropped <= dropped + 1;
  end

  // ---------------------------------------------------------------- stream words
  task automatic send(input int chip, input logic [WORD_W-1:0] value);
    engine_word[chip]  = value;
    engine_valid[chip] = 1'b1;
    do @(negedge clk); while (!engine_ready[chip]);
    @(posedge clk);
    #1 engine_valid[chip] = 1'b0;
  endtask

  task automatic single(input int chip, input int x, input int y, input int tick, input int tot);
    logic [TIME_W-1:0] t;
    t = TIME_W'(tick * 16);
    send(chip, {KIND_EDGE, 17'd0, 10'(x), 9'(y), t});
    send(chip, {KIND_SUM_Q, 18'd0, 8'd0, 16'd1, 26'(tot)});
    send(chip, {KIND_SUM_X, 31'd0, 37'(tot * (2 * x + 1))});
    send(chip, {KIND_SUM_Y, 32'd0, 36'(tot * (2 * y + 1))});
    send(chip, {KIND_SUM_T, 24'd0, 44'd0});
    send(chip, {KIND_FRAG_END, 4'd0, t, t});
  endtask

  // ---------------------------------------------------------------- run
  // Two facing pixels fire in turn every 8 ticks, each hit its own fragment
  // and union, and each engine marks its time after every fragment.
  localparam int FRAGMENTS = 40;

  initial begin
    int start;
    int spent;
    int released;
    int need_records;
    int most_cycles;

    if (!$value$plusargs("rate_records=%d", need_records)) need_records = 30;
    if (!$value$plusargs("rate_cycles=%d", most_cycles))   most_cycles  = 16;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    wait (idle);

    start = cycle;
    for (int i = 0; i < FRAGMENTS; i++) begin
      single(i % 2, (i % 2 == 1) ? 256 : 255, 100, 1000 + 8 * i, 5);
      send(i % 2, {KIND_WMARK, 40'd0, 28'(1000 + 8 * i - 1)});
    end
    spent    = (cycle - start) / FRAGMENTS;
    released = records;

    if (released < need_records || spent > most_cycles) begin
      $display("FAIL merge-rate: %0d records during the run (at least %0d), %0d cycles per fragment (at most %0d)",
               released, need_records, spent, most_cycles);
      $finish;
    end

    for (int i = 0; i < CHIPS; i++) send(i, {KIND_WMARK, 40'd0, 28'd2000});
    repeat (2000) @(posedge clk);
    if (records != FRAGMENTS || dropped != 0 || protocol_error || !idle)
      $display("FAIL merge-rate: %0d records of %0d, %0d overload cycles, protocol error %0b, idle %0b",
               records, FRAGMENTS, dropped, protocol_error, idle);
    else
      $display("PASS merge-rate: %0d cycles per fragment, %0d of %0d released during the run",
               spent, released, FRAGMENTS);
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL merge-rate: time-out");
    $finish;
  end

endmodule
