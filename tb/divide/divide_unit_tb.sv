// ============================================================================
// divide_unit_tb.sv  --  centroid divider against an exact integer model
// ============================================================================
`timescale 1ns/1ps

module divide_unit_tb;
  import ccu_pkg::*;

  localparam int SOURCES  = CHIPS + 1;
  localparam int MERGER   = CHIPS;
  localparam int DEPTH    = 4096;

  localparam longint unsigned Q_MAX  = (64'd1 << Q_W) - 1;
  localparam longint unsigned SX_MAX = (64'd1 << SX_W) - 1;
  localparam longint unsigned SY_MAX = (64'd1 << SY_W) - 1;
  localparam longint unsigned ST_MAX = (64'd1 << ST_W) - 1;
  localparam longint unsigned T_SPAN = (64'd1 << EPOCH_LSB) - 1;

  // ==========================================================================
  // Clock, device
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.25 clk = ~clk;

  cluster_t [SOURCES-1:0] in_data;
  logic     [SOURCES-1:0] in_valid;
  logic     [SOURCES-1:0] in_ready;
  rec_t                   out_data;
  logic                   out_valid;
  logic                   out_ready;

  centroid_divider dut (
    .clk       (clk),
    .rst       (rst),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready)
  );

  // ==========================================================================
  // Settings and bookkeeping
  // ==========================================================================
  bit     floor_model = 1'b0;
  int     random_count = 20000;
  int     failures = 0;
  longint cycle = 0;

  task automatic fail(input string reason);
    failures++;
    if (failures <= 12)
      $display("error: %s (cycle %0d)", reason, cycle);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Exact model
  // ==========================================================================
  // Record fields from the final sums. x and y above 16 bits are held at
  // 65535 as in the reference model, because the record field is 16 bits.
  function automatic rec_t expected_record(input cluster_t c, input int source);
    longint unsigned q, xv, yv, tv;
    logic [15:0]     x, y, charge;
    logic [31:0]     t;
    logic [7:0]      size, flags;
    logic            saturated;
    logic [CHIPS*CHIP_HITS_W-1:0] hits;
    rec_t            r;
    q = longint'(c.q);
    if (q == 0) begin
      x = 16'hFFFF;
      y = 16'hFFFF;
      t = 32'(64'(c.t_first) * 16);
    end else begin
      if (floor_model) begin
        xv = (64'(c.sx) * 32) / q;
        yv = (64'(c.sy) * 32) / q;
        tv = (64'(c.st) * 16) / q;
      end else begin
        xv = (64'(c.sx) * 64 + q) / (2 * q);
        yv = (64'(c.sy) * 64 + q) / (2 * q);
        tv = (64'(c.st) * 32 + q) / (2 * q);
      end
      x = xv > 65535 ? 16'hFFFF : 16'(xv);
      y = yv > 65535 ? 16'hFFFF : 16'(yv);
      t = 32'(64'(c.t_first) * 16 + tv);
    end
    saturated = q > 65535 || c.size > 255;
    charge    = q > 65535 ? 16'hFFFF : 16'(q);
    size      = c.size > 255 ? 8'hFF : 8'(c.size);
    flags     = c.flags;
    flags[FLAG_SATURATED] = flags[FLAG_SATURATED] | saturated;
    flags[FLAG_PILEUP]    = 1'b0;
    hits = c.chip_hits;
    if (source != MERGER)
      for (int n = 0; n < CHIPS; n++)
        if (n != source) hits[n * CHIP_HITS_W +: CHIP_HITS_W] = '0;
    r.record    = {x, y, t, charge, size, flags};
    r.chip_hits = hits;
    return r;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic longint unsigned random64();
    return {$urandom, $urandom};
  endfunction

  function automatic longint unsigned below(input longint unsigned limit);
    return limit == 64'hFFFF_FFFF_FFFF_FFFF ? random64() : random64() % (limit + 1);
  endfunction

  // Sums that an engine can build: every term is ToT times a pixel or time
  // inside the epoch, unless the charge saturated.
  function automatic cluster_t random_cluster(input int source);
    cluster_t        c;
    longint unsigned q;
    int              bits;
    logic [CHIPS*CHIP_HITS_W-1:0] hits;
    c    = '0;
    bits = $urandom_range(Q_W);
    q    = bits == 0 ? 0 : below((64'd1 << bits) - 1);
    if ($urandom_range(40) == 0) q = Q_MAX;
    c.q  = Q_W'(q);
    if (q == Q_MAX && $urandom_range(1) == 1) begin
      c.sx = SX_W'(below(SX_MAX));
      c.sy = SY_W'(below(SY_MAX));
      c.st = ST_W'(below(ST_MAX));
      c.flags[FLAG_SATURATED] = 1'b1;
    end else begin
      c.sx = SX_W'(below(q * 2047));
      c.sy = SY_W'(below(q * 1023));
      c.st = ST_W'(below(q * T_SPAN));
    end
    c.size    = $urandom_range(3) == 0 ? SIZE_W'($urandom) : SIZE_W'($urandom_range(300, 1));
    c.t_first = $urandom;
    c.t_last  = c.t_first + $urandom_range(4000);
    c.flags   = c.flags | 8'($urandom_range(63) & 8'h37);
    hits = '0;
    for (int n = 0; n < CHIPS; n++)
      if (source == MERGER || source == n)
        hits[n * CHIP_HITS_W +: CHIP_HITS_W] = CHIP_HITS_W'($urandom);
    c.chip_hits = hits;
    return c;
  endfunction

  function automatic cluster_t directed(input longint unsigned q, input longint unsigned sx,
                                        input longint unsigned sy, input longint unsigned st,
                                        input int size, input logic [31:0] t_first);
    cluster_t c;
    c         = '0;
    c.q       = Q_W'(q);
    c.sx      = SX_W'(sx);
    c.sy      = SY_W'(sy);
    c.st      = ST_W'(st);
    c.size    = SIZE_W'(size);
    c.t_first = t_first;
    c.t_last  = t_first;
    c.chip_hits = {8{16'h0101}};
    return c;
  endfunction

  // ---------------------------------------------------------------- directed list
  cluster_t directed_list [64];
  int       directed_count = 0;
  int       directed_next  = 0;

  function automatic void add(input cluster_t c);
    directed_list[directed_count] = c;
    directed_count++;
  endfunction

  task automatic build_directed();
    longint unsigned q;
    // q = 0
    add(directed(0, 0, 0, 0, 1, 32'hFFFF_FFFF));
    add(directed(0, 0, 0, 0, 300, 32'h1234_5678));
    // q = 1
    add(directed(1, 0, 0, 0, 1, 0));
    add(directed(1, 2047, 1023, T_SPAN, 1, 32'hFFFF_FFF0));
    add(directed(1, 1023, 511, 77, 1, 32'h0000_0100));
    // q = 2 and 3, half steps
    add(directed(2, 1, 1, 1, 2, 5));
    add(directed(3, 1, 2, 1, 2, 5));
    add(directed(3, 6141, 3069, 3 * T_SPAN, 3, 9));
    // ties, exactly half way between two codes, must round up
    add(directed(64, 1, 3, 2, 4, 100));
    add(directed(128, 2, 6, 4, 4, 100));
    add(directed(32, 64, 64, 1, 4, 100));
    add(directed(32, 65, 63, 3, 4, 100));
    q = 64 * 1048575;
    add(directed(q, (q / 64) * 2047, (q / 64) * 1023, (q / 32) * 5, 9, 7));
    // one below and one above a tie
    add(directed(65, 1, 1, 1, 4, 100));
    add(directed(63, 1, 1, 1, 4, 100));
    // q = 2^26 - 1, largest sums inside the envelope and saturated
    add(directed(Q_MAX, Q_MAX * 2047, Q_MAX * 1023, Q_MAX * T_SPAN, 65535, 32'hFFFF_FFFF));
    add(directed(Q_MAX, 0, 0, 0, 54989, 0));
    add(directed(Q_MAX, SX_MAX, SY_MAX, ST_MAX, 65535, 32'h8000_0000));
    add(directed(Q_MAX - 1, SX_MAX - 1, SY_MAX, ST_MAX, 65535, 32'h7FFF_FFFF));
    // the largest cluster that the links deliver in one epoch
    add(directed(56_253_747, 56_253_747 * 2047, 56_253_747 * 1023,
                                     56_253_747 * T_SPAN, 54989, 32'hFFFC_0000));
    // charge and size limits
    add(directed(65535, 65535 * 100, 65535 * 200, 65535 * 5, 255, 1));
    add(directed(65536, 65536 * 100, 65536 * 200, 65536 * 5, 255, 1));
    add(directed(65535, 65535 * 100, 65535 * 200, 65535 * 5, 256, 1));
    add(directed(1000, 1000 * 2047, 1000 * 1023, 1000 * T_SPAN, 65535, 32'hFFFF_FFFF));
    // flags pass, pile-up cleared
    begin
      cluster_t c;
      c = directed(10, 5000, 3000, 100, 3, 42);
      c.flags = 8'h3F;
      add(c);
      c.flags = 8'h17;
      add(c);
    end
  endtask

  // ==========================================================================
  // Sources
  // ==========================================================================
  // Each source holds its cluster until it is taken. gap_percent sets the
  // share of cycles a source leaves idle between clusters.
  int  gap_percent  = 0;
  int  ready_percent = 100;
  bit  sources_on [SOURCES];
  int  to_send [SOURCES];
  bit  use_directed = 1'b0;

  cluster_t expected_cluster [DEPTH];
  int       expected_source  [DEPTH];
  int       write_index = 0;
  int       read_index  = 0;

  int       grant_log [$];
  int       transfers = 0;
  longint   taken_at [SOURCES];
  longint   release_edge = -1;
  int       moved;
  logic     rst_before = 1'b1;

  function automatic cluster_t next_cluster(input int source);
    if (use_directed && directed_next < directed_count) begin
      cluster_t c;
      logic [CHIPS*CHIP_HITS_W-1:0] hits;
      c = directed_list[directed_next];
      directed_next++;
      hits = c.chip_hits;
      for (int n = 0; n < CHIPS; n++)
        if (source != MERGER && n != source) hits[n * CHIP_HITS_W +: CHIP_HITS_W] = '0;
      c.chip_hits = hits;
      return c;
    end
    return random_cluster(source);
  endfunction

  function automatic int pending_sends();
    int total = 0;
    for (int s = 0; s < SOURCES; s++) total += to_send[s];
    return total;
  endfunction

  initial begin
    in_valid  = '0;
    in_data   = '0;
    out_ready = 1'b1;
    for (int s = 0; s < SOURCES; s++) begin
      sources_on[s] = 1'b0;
      to_send[s]    = 0;
    end
  end

  always @(posedge clk) begin
    // transfers of this edge
    for (int s = 0; s < SOURCES; s++)
      if (in_valid[s] && in_ready[s]) begin
        if (rst) fail($sformatf("source %0d transferred during reset", s));
        expected_cluster[write_index % DEPTH] = in_data[s];
        expected_source[write_index % DEPTH]  = s;
        write_index++;
        transfers++;
        grant_log.push_back(s);
        taken_at[s] = cycle;
        if (to_send[s] > 0) to_send[s]--;
      end

    if (rst_before && !rst) release_edge = cycle;
    rst_before = rst;

    moved = 0;
    for (int s = 0; s < SOURCES; s++) moved += int'(in_valid[s] && in_ready[s]);
    if (moved > 1)
      fail($sformatf("two sources transferred in one cycle: valid %b ready %b", in_valid, in_ready));

    // next offers
    for (int s = 0; s < SOURCES; s++)
      if (!in_valid[s] || in_ready[s]) begin
        if (sources_on[s] && to_send[s] > 0 && $urandom_range(99) >= gap_percent) begin
          in_valid[s] <= 1'b1;
          in_data[s]  <= next_cluster(s);
        end else begin
          in_valid[s] <= 1'b0;
        end
      end

    out_ready <= $urandom_range(99) < ready_percent;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================
  bit   held_valid = 1'b0;
  rec_t held_data;
  int   records = 0;
  int   burst_records = 0;

  always @(posedge clk) begin
    if (rst && out_valid) fail("out_valid high during reset");
    if (rst && in_ready != '0) fail("in_ready high during reset");

    // a stalled record stays put
    if (held_valid && !rst && (!out_valid || out_data != held_data))
      fail("record changed while the output stalled");
    held_valid = out_valid && !out_ready && !rst;
    held_data  = out_data;

    if (out_valid && out_ready && !rst) begin
      records++;
      burst_records++;
      if (read_index >= write_index) begin
        fail("record with no cluster offered");
      end else begin
        cluster_t c;
        rec_t     want;
        int       s;
        c    = expected_cluster[read_index % DEPTH];
        s    = expected_source[read_index % DEPTH];
        want = expected_record(c, s);
        if (out_data != want)
          fail($sformatf("source %0d q %0d sx %0d sy %0d st %0d size %0d t_first %h flags %h: record %h, expected %h, chip_hits %h, expected %h",
                         s, c.q, c.sx, c.sy, c.st, c.size, c.t_first, c.flags,
                         out_data.record, want.record, out_data.chip_hits, want.chip_hits));
        read_index++;
      end
    end
  end

  // ==========================================================================
  // Fairness
  // ==========================================================================
  // With every source waiting, each run of nine grants holds every source once.
  function automatic int check_rotation(input int from);
    int bad = 0;
    for (int k = from; k + SOURCES <= grant_log.size(); k++) begin
      bit [SOURCES-1:0] seen = '0;
      for (int j = 0; j < SOURCES; j++) seen[grant_log[k + j]] = 1'b1;
      if (seen != '1) bad++;
    end
    return bad;
  endfunction

  // A waiting source is passed over by at most eight other grants.
  int waited [SOURCES];
  int longest_wait = 0;

  always @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SOURCES; s++) waited[s] = 0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (in_valid[s] && in_ready[s]) waited[s] = 0;
        else if (in_valid[s] && (in_valid & in_ready) != '0) waited[s]++;
        if (waited[s] > longest_wait) longest_wait = waited[s];
      end
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================
  task automatic drain();
    int idle = 0;
    while (idle < 60) begin
      @(posedge clk);
      if (read_index == write_index && in_valid == '0) idle++;
      else idle = 0;
    end
  endtask

  task automatic start(input int count_each, input int gaps, input int ready);
    gap_percent   = gaps;
    ready_percent = ready;
    for (int s = 0; s < SOURCES; s++) begin
      to_send[s]    = count_each;
      sources_on[s] = count_each > 0;
    end
  endtask

  initial begin
    int rotation_from, rotation_bad, records_before, cycles, burst_cycles, lost, first_offer, accepted_at, first_taken;
    void'($value$plusargs("count=%d", random_count));
    if ($test$plusargs("floor_model")) floor_model = 1'b1;

    build_directed();
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // directed clusters through the merger and through engine 3
    use_directed = 1'b1;
    begin
      int n;
      n = directed_count;
      to_send[MERGER] = n;
      sources_on[MERGER] = 1'b1;
      while (directed_next < directed_count) @(posedge clk);
      drain();
      sources_on[MERGER] = 1'b0;
      directed_next = 0;
      to_send[3] = n;
      sources_on[3] = 1'b1;
      while (directed_next < directed_count) @(posedge clk);
      drain();
      sources_on[3] = 1'b0;
    end
    use_directed = 1'b0;
    $display("directed: %0d records, %0d errors", records, failures);

    // random clusters, random gaps and output stalls
    start(random_count / SOURCES, 40, 60);
    while (pending_sends() != 0) @(posedge clk);
    drain();
    $display("random: %0d records, longest wait %0d grants", records, longest_wait);
    if (longest_wait > SOURCES - 1)
      fail($sformatf("a waiting source was passed over by %0d grants", longest_wait));

    // all nine busy, output ready: one record per cycle and a strict rotation
    rotation_from = grant_log.size();
    records_before        = records;
    start(400, 0, 100);
    repeat (40) @(posedge clk);
    burst_records = 0;
    cycles        = 0;
    repeat (2000) begin
      @(posedge clk);
      cycles++;
    end
    burst_cycles  = cycles;
    records_before = burst_records;
    rotation_bad = check_rotation(rotation_from + 20);
    while (pending_sends() != 0) @(posedge clk);
    drain();
    $display("all sources busy: %0d records in %0d cycles, %0d windows out of rotation",
             records_before, burst_cycles, rotation_bad);
    if (records_before != burst_cycles)
      fail($sformatf("%0d records in %0d cycles with every source busy", records_before, burst_cycles));
    if (rotation_bad != 0)
      fail($sformatf("%0d runs of nine grants missed a source", rotation_bad));

    // all nine busy with output stalls
    rotation_from = grant_log.size();
    start(200, 0, 50);
    while (pending_sends() != 0) @(posedge clk);
    drain();
    rotation_bad = check_rotation(rotation_from + 1);
    if (rotation_bad != 0)
      fail($sformatf("%0d runs of nine grants missed a source under stalls", rotation_bad));

    // reset in mid-traffic, then a cluster offered in the first cycle after it
    start(100, 0, 70);
    repeat (30) @(posedge clk);
    rst <= 1'b1;
    for (int s = 0; s < SOURCES; s++) sources_on[s] = s == 5;
    to_send[5] = 1;
    @(posedge clk);
    lost = write_index - read_index;
    read_index = write_index;
    repeat (5) @(posedge clk);
    if (!in_valid[5]) fail("source 5 holds no offer at the end of the reset");
    for (int s = 0; s < SOURCES; s++) taken_at[s] = -1;
    rst <= 1'b0;
    repeat (40) @(posedge clk);
    first_offer = int'(release_edge);
    accepted_at = int'(taken_at[5]);
    first_taken = -1;
    for (int s = 0; s < SOURCES; s++)
      if (taken_at[s] >= 0 && (first_taken < 0 || taken_at[s] < first_taken)) first_taken = int'(taken_at[s]);
    $display("reset: %0d clusters in flight lost, first transfer in cycle %0d after the release, source 5 in cycle %0d",
             lost, first_taken - first_offer + 1, accepted_at - first_offer + 1);
    if (first_taken != first_offer)
      fail("no transfer in the first cycle after the reset");
    if (accepted_at < 0 || accepted_at >= first_offer + SOURCES)
      fail("cluster offered across the reset not taken within one rotation");
    drain();
    start(100, 20, 80);
    while (pending_sends() != 0) @(posedge clk);
    drain();

    if (read_index != write_index)
      fail($sformatf("%0d clusters never came out", write_index - read_index));
    $display("records %0d, transfers %0d", records, transfers);
    if (failures == 0) $display("PASS divide-unit");
    else               $display("FAIL divide-unit: %0d check(s) failed", failures);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL divide-unit: time limit");
    $finish;
  end

endmodule
