// ============================================================================
// merge_random_tb.sv  --  random seam traffic, every hit accounted once
// ============================================================================
`timescale 1ns / 1ps
module merge_random_tb;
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

  // ---------------------------------------------------------------- accounting
  // Hits sent, released in records and counted as overload, per chip.
  longint sent     [CHIPS];
  longint released [CHIPS];
  longint dropped  [CHIPS];
  int     records = 0;

  initial
    for (int c = 0; c < CHIPS; c++) begin
      sent[c]     = 0;
      released[c] = 0;
      dropped[c]  = 0;
    end

  always @(posedge clk) begin
    if (out_valid) begin
      records++;
      for (int c = 0; c < CHIPS; c++) released[c] += out_data.chip_hits[c * CHIP_HITS_W +: CHIP_HITS_W];
    end
    for (int c = 0; c < CHIPS; c++) dropped[c] += overload_add[c * CHIP_HITS_W +: CHIP_HITS_W];
  end

  // ---------------------------------------------------------------- stream words
  task automatic send(input int chip, input logic [WORD_W-1:0] value);
    engine_word[chip]  = value;
    engine_valid[chip] = 1'b1;
    do @(negedge clk); while (!engine_ready[chip]);
    @(posedge clk);
    #1 engine_valid[chip] = 1'b0;
  endtask

  // A seam-edge pixel of the chip, near a few spots so that fragments of
  // facing chips touch, and sometimes a corner pixel.
  function automatic void edge_pixel(input int chip, input int spread, output int x, output int y);
    int column;
    int row;
    int side;
    int position;
    column = chip % 4;
    row    = chip / 4;
    forever begin
      side     = $urandom_range(0, 3);
      position = ($urandom_range(0, 9) == 0) ? (($urandom_range(0, 1) == 0) ? 0 : 255)
                                             : 98 + $urandom_range(0, spread);
      if (side == 0 && column < 3) begin
        x = 256 * column + 255;
        y = 256 * row + position;
        return;
      end
      if (side == 1 && column > 0) begin
        x = 256 * column;
        y = 256 * row + position;
        return;
      end
      if (side >= 2) begin
        x = 256 * column + position;
        y = row == 1 ? 256 : 255;
        return;
      end
    end
  endfunction

  // ---------------------------------------------------------------- traffic
  // Fragments of one to three edge hits, poisons and link losses, with every
  // engine's watermark one tick behind the current time. The run starts
  // shortly before an epoch boundary.
  localparam int STEPS = 400;

  initial begin
    int seed;
    int spread;
    int lose;
    int now;
    int chip;
    int hits;
    int tick;
    int first;
    int last;
    int failures;
    int xs    [3];
    int ys    [3];
    int times [3];
    int tots  [3];
    longint q;
    longint sx;
    longint sy;
    longint st;

    if (!$value$plusargs("seed=%d", seed))     seed   = 1;
    if (!$value$plusargs("spread=%d", spread)) spread = 20;
    if (!$value$plusargs("lose=%d", lose))     lose   = 0;
    void'($urandom(seed));
    now = 16370;

    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    wait (idle);

    for (int c = 0; c < CHIPS; c++) send(c, {KIND_WMARK, 40'd0, 28'(now - 1)});
    for (int i = 0; i < STEPS; i++) begin
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 68) begin
        chip  = $urandom_range(0, CHIPS - 1);
        hits  = $urandom_range(1, 3);
        first = 32'h7fff_ffff;
        last  = 0;
        for (int h = 0; h < hits; h++) begin
          edge_pixel(chip, spread, xs[h], ys[h]);
          tick = now + $urandom_range(0, 1);
          if ((tick >> COARSE_W) != (now >> COARSE_W)) tick = now;
          times[h] = tick * 16 + $urandom_range(0, 15);
          tots[h]  = $urandom_range(1, 60);
          if (times[h] < first) first = times[h];
          if (times[h] > last)  last  = times[h];
        end
        q  = 0;
        sx = 0;
        sy = 0;
        st = 0;
        for (int h = 0; h < hits; h++) begin
          q  += tots[h];
          sx += tots[h] * (2 * xs[h] + 1);
          sy += tots[h] * (2 * ys[h] + 1);
          st += tots[h] * (times[h] - first);
          send(chip, {KIND_EDGE, 17'd0, 10'(xs[h]), 9'(ys[h]), 32'(times[h])});
        end
        send(chip, {KIND_SUM_Q, 18'd0, 8'd0, 16'(hits), 26'(q)});
        send(chip, {KIND_SUM_X, 31'd0, 37'(sx)});
        send(chip, {KIND_SUM_Y, 32'd0, 36'(sy)});
        send(chip, {KIND_SUM_T, 24'd0, 44'(st)});
        send(chip, {KIND_FRAG_END, 4'd0, 32'(last), 32'(first)});
        sent[chip] += hits;
      end else if (pick < 73) begin
        int x;
        int y;
        chip = $urandom_range(0, CHIPS - 1);
        edge_pixel(chip, spread, x, y);
        send(chip, {KIND_POISON, 17'd0, 10'(x), 9'(y), 32'(now * 16)});
      end else if (pick < 74) begin
        send($urandom_range(0, CHIPS - 1), {KIND_DOWN, 68'd0});
      end else begin
        now += $urandom_range(1, 3);
        for (int c = 0; c < CHIPS; c++) send(c, {KIND_WMARK, 40'd0, 28'(now - 1)});
      end
    end
    for (int c = 0; c < CHIPS; c++) send(c, {KIND_WMARK, 40'd0, 28'(now + 5000)});
    repeat (3000) @(posedge clk);

    // ---------------------------------------------------------------- checks
    // The bad case counts one hit too few for chip 0, which must fail.
    sent[0] -= lose;
    failures = 0;
    for (int c = 0; c < CHIPS; c++)
      if (released[c] + dropped[c] != sent[c]) begin
        $display("error: chip %0d: %0d hits released and %0d dropped, %0d sent", c, released[c], dropped[c],
                 sent[c]);
        failures++;
      end
    if (protocol_error) begin
      $display("error: protocol error");
      failures++;
    end
    if (!idle) begin
      $display("error: merger not idle at the end");
      failures++;
    end
    if (failures == 0) $display("PASS merge-random: seed %0d, %0d records", seed, records);
    else               $display("FAIL merge-random: seed %0d, %0d errors", seed, failures);
    $finish;
  end

  initial begin
    #50000000;
    $display("FAIL merge-random: time-out");
    $finish;
  end

endmodule
