// ============================================================================
// merge_smoke_tb.sv  --  directed seam merger cases with expected records
// ============================================================================
`timescale 1ns / 1ps
module merge_smoke_tb;
  import ccu_pkg::*;
  import merge_pkg::*;

  // ---------------------------------------------------------------- clock and ports
  logic                         clk = 1'b0;
  logic                         rst = 1'b1;
  logic                         frame_start = 1'b0;
  logic [CHIPS-1:0]             lost = '0;
  logic [CHIPS-1:0][WORD_W-1:0] engine_word = '0;
  logic [CHIPS-1:0]             engine_valid = '0;
  logic [CHIPS-1:0]             engine_ready;
  cluster_t                     out_data;
  logic                         out_valid;
  logic [CHIPS*CHIP_HITS_W-1:0] overload_add;
  logic                         protocol_error;
  logic                         idle;

  always #6.25 clk = ~clk;

  // one spill entry, so that a third firing of a pixel is blocked
  seam_merger #(.SPILL(1)) dut (
    .clk            (clk),
    .rst            (rst),
    .join_window    (4'd4),
    .frame_start    (frame_start),
    .lost           (lost),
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

  // ---------------------------------------------------------------- monitors
  int       errors = 0;
  int       corrupt = 0;
  int       records = 0;
  cluster_t last_record;
  int       overload [CHIPS];

  always @(posedge clk) begin
    if (out_valid) begin
      records     <= records + 1;
      last_record <= out_data;
    end
    for (int c = 0; c < CHIPS; c++)
      overload[c] <= overload[c] + int'(overload_add[c * CHIP_HITS_W +: CHIP_HITS_W]);
  end

  // ---------------------------------------------------------------- stream words
  task automatic send(input int chip, input logic [WORD_W-1:0] value);
    engine_word[chip]  = value;
    engine_valid[chip] = 1'b1;
    do @(negedge clk); while (!engine_ready[chip]);
    @(posedge clk);
    #1 engine_valid[chip] = 1'b0;
  endtask

  function automatic logic [TIME_W-1:0] fine(input int tick, input int bin);
    return TIME_W'(tick * 16 + bin);
  endfunction

  task automatic edge_word(input int chip, input int x, input int y, input logic [TIME_W-1:0] t,
                           input logic poison);
    send(chip, {poison ? KIND_POISON : KIND_EDGE, 17'd0, 10'(x), 9'(y), t});
  endtask

  task automatic sums(input int chip, input int q, input int size, input longint sx, input longint sy,
                      input longint st, input logic [TIME_W-1:0] first, input logic [TIME_W-1:0] last);
    send(chip, {KIND_SUM_Q, 18'd0, 8'd0, 16'(size), 26'(q)});
    send(chip, {KIND_SUM_X, 31'd0, 37'(sx)});
    send(chip, {KIND_SUM_Y, 32'd0, 36'(sy)});
    send(chip, {KIND_SUM_T, 24'd0, 44'(st)});
    send(chip, {KIND_FRAG_END, 4'd0, last, first});
  endtask

  // one-hit fragment
  task automatic single(input int chip, input int x, input int y, input logic [TIME_W-1:0] t, input int tot);
    edge_word(chip, x, y, t, 1'b0);
    sums(chip, tot, 1, longint'(tot) * (2 * x + 1), longint'(tot) * (2 * y + 1), 0, t, t);
  endtask

  task automatic mark(input int chip, input int tick);
    send(chip, {KIND_WMARK, 40'd0, 28'(tick)});
  endtask

  // ---------------------------------------------------------------- checks
  task automatic expect_record(input string name, input int q, input int size, input longint st,
                               input logic [TIME_W-1:0] first, input logic [7:0] flags,
                               input logic [CHIPS*CHIP_HITS_W-1:0] hits);
    int waited;
    waited = 0;
    while (records == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    #1;
    if (records != 1) begin
      $display("error: %s: %0d records, expected 1", name, records);
      errors++;
    end else if (last_record.q != Q_W'(q + corrupt) || last_record.size != SIZE_W'(size) ||
                 last_record.st != ST_W'(st) || last_record.t_first != first ||
                 last_record.flags != flags || last_record.chip_hits != hits) begin
      $display("error: %s: q %0d size %0d st %0d t_first %0d flags %h, expected %0d %0d %0d %0d %h",
               name, last_record.q, last_record.size, last_record.st, last_record.t_first,
               last_record.flags, q + corrupt, size, st, first, flags);
      errors++;
    end
    records = 0;
  endtask

  task automatic expect_count(input string name, input int count);
    repeat (300) @(posedge clk);
    if (records != count) begin
      $display("error: %s: %0d records, expected %0d", name, records, count);
      errors++;
    end
    records = 0;
  endtask

  // the seam record of a pair and the lone record after it, in either order
  task automatic expect_pair(input string name, input int q, input int size, input logic [TIME_W-1:0] first,
                             input int lone_q);
    int seen;
    seen = 0;
    repeat (300) begin
      @(posedge clk);
      #1;
      if (out_valid) begin
        if (out_data.q == Q_W'(q + corrupt) && out_data.size == SIZE_W'(size) && out_data.t_first == first &&
            out_data.flags == 8'(1 << FLAG_SEAM))
          seen |= 1;
        else if (out_data.q == Q_W'(lone_q) && out_data.size == SIZE_W'(1) && out_data.flags == 8'd0)
          seen |= 2;
      end
    end
    if (seen != 3 || records != 2) begin
      $display("error: %s: %0d records, seam record %s, lone record %s", name, records,
               seen[0] ? "seen" : "missing", seen[1] ? "seen" : "missing");
      errors++;
    end
    records = 0;
  endtask

  task automatic expect_none(input string name);
    repeat (300) @(posedge clk);
    if (records != 0) begin
      $display("error: %s: %0d unexpected records", name, records);
      errors++;
    end
    records = 0;
  endtask

  function automatic logic [CHIPS*CHIP_HITS_W-1:0] hits_of(input int c0, input int n0, input int c1,
                                                           input int n1);
    logic [CHIPS*CHIP_HITS_W-1:0] value;
    value = '0;
    value[c0 * CHIP_HITS_W +: CHIP_HITS_W] = CHIP_HITS_W'(n0);
    value[c1 * CHIP_HITS_W +: CHIP_HITS_W] += CHIP_HITS_W'(n1);
    return value;
  endfunction

  localparam logic [7:0] SEAM     = 8'(1 << FLAG_SEAM);
  localparam logic [7:0] DEGRADED = 8'(1 << FLAG_DEGRADED);

  // ---------------------------------------------------------------- cases
  initial begin
    logic [TIME_W-1:0] a;
    logic [TIME_W-1:0] b;
    logic [TIME_W-1:0] c;
    int                previous;

    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    for (int i = 0; i < CHIPS; i++) overload[i] = 0;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    wait (idle);

    // two fragments across the seam of chips 0 and 1
    a = fine(1000, 3);
    b = fine(1001, 5);
    single(0, 255, 100, a, 10);
    single(1, 256, 101, b, 20);
    mark(0, 1010);
    mark(1, 1010);
    expect_record("pair", 30, 2, 20 * 18, a, SEAM, hits_of(0, 1, 1, 1));

    // a fragment that touches nothing leaves without the seam flag
    a = fine(1100, 0);
    single(1, 511, 50, a, 9);
    mark(2, 1110);
    expect_record("lone", 9, 1, 0, a, 8'd0, hits_of(1, 1, 1, 0));

    // diagonal at the corner of chips 0, 1, 4 and 5
    a = fine(1200, 2);
    b = fine(1201, 0);
    single(0, 255, 255, a, 4);
    single(5, 256, 256, b, 6);
    expect_none("corner held");
    for (int i = 0; i < CHIPS; i++) mark(i, 1210);
    expect_record("corner", 10, 2, 6 * 14, a, SEAM, hits_of(0, 1, 5, 1));

    // a poison after the fragment beside it drops the union
    a = fine(1300, 0);
    single(1, 256, 150, a, 5);
    edge_word(0, 255, 150, a, 1'b1);
    for (int i = 0; i < CHIPS; i++) mark(i, 1310);
    expect_none("poison after fragment");
    if (overload[1] != 1) begin
      $display("error: poison after fragment: overload of chip 1 is %0d, expected 1", overload[1]);
      errors++;
    end

    // a union facing a lost chip is flagged
    send(3, {KIND_DOWN, 68'd0});
    lost[3] = 1'b1;
    a = fine(1400, 7);
    single(2, 767, 20, a, 3);
    for (int i = 0; i < CHIPS; i++) mark(i, 1410);
    expect_record("down", 3, 1, 0, a, DEGRADED, hits_of(2, 1, 2, 0));

    // a chain that returns to chip 0, with three first times
    a = fine(1500, 9);
    b = fine(1502, 1);
    c = fine(1504, 4);
    single(0, 255, 200, a, 7);
    single(1, 256, 201, b, 11);
    single(0, 255, 202, c, 13);
    for (int i = 0; i < CHIPS; i++) mark(i, 1520);
    expect_record("chain", 31, 3, longint'(11) * (b - a) + longint'(13) * (c - a), a, SEAM,
                  hits_of(0, 2, 1, 1));

    // one fragment joins two unions
    a = fine(1600, 0);
    b = fine(1601, 0);
    single(1, 256, 230, a, 2);
    single(1, 256, 234, a, 3);
    edge_word(0, 255, 231, b, 1'b0);
    edge_word(0, 255, 233, b, 1'b0);
    sums(0, 11, 2, 11 * 511, 5 * 463 + 6 * 467, 0, b, b);
    for (int i = 0; i < CHIPS; i++) mark(i, 1620);
    expect_record("two unions", 16, 4, longint'(11) * 16, a, SEAM, hits_of(0, 2, 1, 2));

    // a fragment that starts before the union it joins re-bases the union's st
    a = fine(1700, 1);
    b = fine(1702, 3);
    single(1, 256, 240, b, 7);
    single(0, 255, 241, a, 5);
    for (int i = 0; i < CHIPS; i++) mark(i, 1720);
    expect_record("earlier fragment", 12, 2, longint'(7) * (b - a), a, SEAM, hits_of(0, 1, 1, 1));

    // a re-fired pixel keeps its first hit visible to the facing chip
    a = fine(1800, 0);
    b = fine(1808, 0);
    c = fine(1801, 2);
    single(0, 255, 170, a, 4);
    single(0, 255, 170, b, 9);
    single(1, 256, 171, c, 6);
    for (int i = 0; i < CHIPS; i++) mark(i, 1820);
    expect_pair("re-fire", 10, 2, a, 9);

    // a blocked hit's blackout drops another chip's open union, not its own
    a = fine(2100, 0);
    b = fine(2101, 0);
    c = fine(2101, 3);
    single(1, 256, 140, a, 5);
    single(0, 255, 160, a, 6);
    single(0, 255, 160, c, 2);
    single(0, 255, 160, b, 7);
    for (int i = 0; i < CHIPS; i++) mark(i, 2120);
    expect_count("blackout pass", 2);
    if (overload[0] != 1 || overload[1] != 2) begin
      $display("error: blackout pass: overload %0d and %0d, expected 1 and 2", overload[0], overload[1]);
      errors++;
    end

    // a word of another chip under the blackout drops what it touches
    a = fine(2200, 0);
    b = fine(2201, 0);
    c = fine(2202, 0);
    single(0, 255, 180, a, 3);
    single(0, 255, 180, a + 1, 5);
    single(0, 255, 180, b, 4);
    single(1, 256, 181, c, 8);
    if (dut.blackout != 8'h01) begin
      $display("error: blackout touch: blackouts %b, expected chip 0 only", dut.blackout);
      errors++;
    end
    for (int i = 0; i < CHIPS; i++) mark(i, 2220);
    expect_none("blackout touch");
    if (dut.blackout != '0) begin
      $display("error: blackout touch: blackouts %b left after every watermark passed", dut.blackout);
      errors++;
    end
    if (overload[0] != 4 || overload[1] != 3) begin
      $display("error: blackout touch: overload %0d and %0d, expected 4 and 3", overload[0], overload[1]);
      errors++;
    end

    // An engine that lost words sends a BLACKOUT, which drops another chip's
    // open union beside the lost time and a later word under it, and keeps
    // a union of its own chip.
    previous = overload[1];
    a = fine(2300, 0);
    b = fine(2301, 0);
    single(1, 256, 190, a, 5);
    single(0, 255, 300, a, 6);
    send(0, {KIND_BLACKOUT, 17'd0, 10'd0, 9'd0, b});
    single(1, 256, 192, b, 7);
    for (int i = 0; i < CHIPS; i++) mark(i, 2320);
    expect_record("engine blackout", 6, 1, 0, a, 8'd0, hits_of(0, 1, 0, 0));
    repeat (200) @(posedge clk);
    if (overload[1] - previous != 2 || dut.blackout != '0) begin
      $display("error: engine blackout: overload of chip 1 up by %0d, expected 2, blackouts %b",
               overload[1] - previous, dut.blackout);
      errors++;
    end

    // late in an epoch, so the start-time products use every offset bit
    a = fine(16380, 5);
    b = fine(16382, 1);
    single(0, 255, 220, a, 900);
    single(1, 256, 220, b, 1000);
    for (int i = 0; i < CHIPS; i++) mark(i, 16400);
    expect_record("epoch end", 1900, 2, longint'(1000) * (b - a), a, SEAM, hits_of(0, 1, 1, 1));

    // the times an engine lost may straddle an epoch boundary
    previous = overload[1];
    a = fine(32766, 0);
    b = fine(32769, 0);
    single(1, 256, 210, a, 5);
    send(0, {KIND_BLACKOUT, 17'd0, 10'd0, 9'd0, b});
    for (int i = 0; i < CHIPS; i++) mark(i, 32800);
    expect_none("blackout across an epoch");
    if (overload[1] - previous != 1) begin
      $display("error: blackout across an epoch: overload of chip 1 up by %0d, expected 1",
               overload[1] - previous);
      errors++;
    end

    // a sum word between fragments is a protocol error
    if (protocol_error) begin
      $display("error: protocol error before the bad word");
      errors++;
    end
    send(6, {KIND_SUM_Q, 68'd1});
    repeat (4) @(posedge clk);
    if (!protocol_error) begin
      $display("error: a sum word between fragments was taken without a protocol error");
      errors++;
    end

    repeat (50) @(posedge clk);
    if (!idle) begin
      $display("error: merger not idle at the end");
      errors++;
    end
    if (errors == 0) $display("PASS merge-smoke");
    else             $display("FAIL merge-smoke: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL merge-smoke: time-out");
    $finish;
  end

endmodule
