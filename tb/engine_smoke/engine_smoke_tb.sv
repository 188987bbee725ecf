// ============================================================================
// engine_smoke_tb.sv  --  cluster engine smoke test against clustered hits
// ============================================================================
`timescale 1ns / 1ps

module engine_smoke_tb;
  import ccu_pkg::*;
  import engine_pkg::*;

  localparam int CHIP      = 1;
  localparam int MAX_ITEMS = 8192;
  localparam int MAX_OUT   = 4096;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================
  logic                    clk = 1'b0;
  logic                    rst = 1'b1;
  always #6.25 clk = !clk;

  logic [WINDOW_W-1:0]     join_window;
  logic                    chip_down;
  sort_t                   sort_data;
  logic                    sort_valid;
  logic                    sort_ready;
  cluster_t                div_data;
  logic                    div_valid;
  logic                    div_ready;
  logic [MERGE_WORD_W-1:0] merge_word;
  logic                    merge_valid;
  logic                    merge_ready;
  logic                    overload_valid;
  logic [DROP_W-1:0]       overload_hits;
  logic                    idle;

  cluster_engine #(.CHIP(CHIP)) dut (
    .clk, .rst, .join_window, .chip_down,
    .sort_data, .sort_valid, .sort_ready,
    .div_data, .div_valid, .div_ready,
    .merge_word, .merge_valid, .merge_ready,
    .overload_valid, .overload_hits, .idle
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  int                      item_count;
  bit                      item_advance [MAX_ITEMS];
  bit                      item_down    [MAX_ITEMS];
  bit                      item_restart [MAX_ITEMS];
  int unsigned             item_x   [MAX_ITEMS];
  int unsigned             item_y   [MAX_ITEMS];
  int unsigned             item_t   [MAX_ITEMS];
  int unsigned             item_tot [MAX_ITEMS];
  int                      window;
  bit                      expect_overload;
  bit                      expect_down;
  int                      downs;
  int                      marks_before_down;
  int                      flip_index;
  int                      errors;

  task automatic fail(input string reason);
    errors++;
    if (errors <= 10) $display("error: %s", reason);
  endtask

  task automatic read_stim(input string path);
    int    file, code;
    string word;
    int unsigned a, b, c, d;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL engine_smoke: cannot open %s", path);
      $fatal(1, "no stimulus");
    end
    item_count = 0;
    window     = 4;
    flip_index = -1;
    for (int i = 0; i < MAX_ITEMS; i++) begin
      item_down[i]    = 1'b0;
      item_restart[i] = 1'b0;
    end
    forever begin
      code = $fscanf(file, "%s", word);
      if (code != 1 || word == "end") break;
      if (word == "#") begin
        code = $fgets(word, file);
      end else if (word == "window") begin
        code = $fscanf(file, "%d", window);
      end else if (word == "expect") begin
        code = $fscanf(file, "%s", word);
        expect_overload = 1'b1;
      end else if (word == "down") begin
        item_down[item_count] = 1'b1;
        expect_down = 1'b1;
      end else if (word == "restart") begin
        item_restart[item_count] = 1'b1;
      end else if (word == "flip") begin
        code = $fscanf(file, "%d", flip_index);
      end else if (word == "hit") begin
        code = $fscanf(file, "%d %d %d %d", a, b, c, d);
        item_advance[item_count] = 1'b0;
        item_x[item_count]   = a;
        item_y[item_count]   = b;
        item_t[item_count]   = c;
        item_tot[item_count] = d;
        item_count++;
      end else if (word == "advance") begin
        code = $fscanf(file, "%d", c);
        item_advance[item_count] = 1'b1;
        item_x[item_count]   = 0;
        item_y[item_count]   = 0;
        item_t[item_count]   = c;
        item_tot[item_count] = 0;
        item_count++;
      end else begin
        $display("FAIL engine_smoke: unparsed word '%s' in %s", word, path);
        $fatal(1, "unparsed stimulus");
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Reference clusters (plain union-find over the hit list)
  // ==========================================================================
  int                      parent     [MAX_ITEMS];
  bit                      split_mark [MAX_ITEMS];
  int                      ref_count;
  int                      ref_root   [MAX_ITEMS];
  longint unsigned         ref_q      [MAX_ITEMS];
  longint unsigned         ref_sx     [MAX_ITEMS];
  longint unsigned         ref_sy     [MAX_ITEMS];
  longint unsigned         ref_st     [MAX_ITEMS];
  int unsigned             ref_size   [MAX_ITEMS];
  int unsigned             ref_first  [MAX_ITEMS];
  int unsigned             ref_last   [MAX_ITEMS];
  bit                      ref_split  [MAX_ITEMS];
  bit                      ref_used   [MAX_ITEMS];
  int                      ref_edges  [MAX_ITEMS];
  int                      hit_total;

  function automatic int find(input int index);
    int root;
    root = index;
    while (parent[root] != root) root = parent[root];
    return root;
  endfunction

  function automatic int unsigned coarse(input int unsigned t);
    return t >> 4;
  endfunction

  function automatic bit is_edge(input int unsigned x, input int unsigned y);
    return x == 255 || x == 256 || x == 511 || x == 512 || x == 767 || x == 768 ||
           y == 255 || y == 256;
  endfunction

  task automatic build_reference();
    int          cluster_of [MAX_ITEMS];
    int          scan_j;
    bit          scanning;
    int unsigned gap;
    hit_total = 0;
    for (int i = 0; i < item_count; i++) begin
      parent[i]     = i;
      split_mark[i] = 1'b0;
    end
    for (int i = 0; i < item_count; i++) begin
      if (item_advance[i]) continue;
      hit_total++;
      // Icarus mishandles a break after a continue here, so the scan is a
      // while loop with an explicit end.
      scan_j   = i - 1;
      scanning = 1'b1;
      while (scanning && scan_j >= 0) begin
        if (!item_advance[scan_j]) begin
          gap = (coarse(item_t[i]) - coarse(item_t[scan_j])) & 28'hFFFFFFF;
          if (gap > 64) begin
            scanning = 1'b0;
          end else if (gap <= window &&
                       (item_x[i] + 1 >= item_x[scan_j]) && (item_x[scan_j] + 1 >= item_x[i]) &&
                       (item_y[i] + 1 >= item_y[scan_j]) && (item_y[scan_j] + 1 >= item_y[i])) begin
            if ((item_t[i] >> 18) == (item_t[scan_j] >> 18)) begin
              parent[find(i)] = find(scan_j);
            end else begin
              split_mark[i]      = 1'b1;
              split_mark[scan_j] = 1'b1;
            end
          end
        end
        scan_j--;
      end
    end

    ref_count = 0;
    for (int i = 0; i < item_count; i++) begin
      int root, k;
      if (item_advance[i]) continue;
      root = find(i);
      k = -1;
      for (int c = 0; c < ref_count; c++) if (ref_root[c] == root) k = c;
      if (k < 0) begin
        k = ref_count++;
        ref_root[k]  = root;
        ref_q[k]     = 0;
        ref_sx[k]    = 0;
        ref_sy[k]    = 0;
        ref_size[k]  = 0;
        ref_first[k] = item_t[i];
        ref_last[k]  = item_t[i];
        ref_split[k] = 1'b0;
        ref_used[k]  = 1'b0;
        ref_edges[k] = 0;
      end
      cluster_of[i] = k;
      ref_q[k]    += item_tot[i];
      ref_sx[k]   += longint'(item_tot[i]) * (2 * item_x[i] + 1);
      ref_sy[k]   += longint'(item_tot[i]) * (2 * item_y[i] + 1);
      ref_size[k] += 1;
      if (int'(item_t[i] - ref_first[k]) < 0) ref_first[k] = item_t[i];
      if (int'(item_t[i] - ref_last[k]) > 0)  ref_last[k]  = item_t[i];
      if (split_mark[i]) ref_split[k] = 1'b1;
      if (is_edge(item_x[i], item_y[i])) ref_edges[k]++;
    end
    for (int c = 0; c < ref_count; c++) ref_st[c] = 0;
    for (int i = 0; i < item_count; i++) begin
      if (item_advance[i]) continue;
      ref_st[cluster_of[i]] += longint'(item_tot[i]) * (item_t[i] - ref_first[cluster_of[i]]);
    end
  endtask

  // ==========================================================================
  // Output collection
  // ==========================================================================
  int                      out_count;
  longint unsigned         out_q     [MAX_OUT];
  longint unsigned         out_sx    [MAX_OUT];
  longint unsigned         out_sy    [MAX_OUT];
  longint unsigned         out_st    [MAX_OUT];
  int unsigned             out_size  [MAX_OUT];
  int unsigned             out_first [MAX_OUT];
  int unsigned             out_last  [MAX_OUT];
  int unsigned             out_flags [MAX_OUT];
  int unsigned             out_chip  [MAX_OUT];
  int                      out_edges [MAX_OUT];
  int                      poison_count;
  int unsigned             poison_x  [MAX_OUT];
  int unsigned             poison_y  [MAX_OUT];
  int unsigned             poison_t  [MAX_OUT];
  longint unsigned         dropped;
  longint unsigned         last_mark;
  int                      marks;

  // merger stream checker
  typedef enum { WAIT_ANY, WAIT_EDGE_OR_Q, WAIT_X, WAIT_Y, WAIT_T, WAIT_END } stream_state_t;
  stream_state_t           stream_state;
  int                      fragment_edges;
  longint unsigned         fragment_q, fragment_sx, fragment_sy, fragment_st;
  int unsigned             fragment_size, fragment_flags;
  bit                      mark_seen;

  task automatic check_time(input int unsigned t, input string what);
    int unsigned gap;
    gap = (coarse(t) - int'(last_mark)) & 28'hFFFFFFF;
    if (mark_seen && gap >= 28'h8000000)
      fail($sformatf("%s at tick %0d behind watermark %0d", what, coarse(t), last_mark));
  endtask

  bit trace;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace) begin
      if (sort_valid && sort_ready)
        $display("%0t take kind %0d x %0d y %0d t %0d", $time, sort_data.kind, sort_data.hit.x, sort_data.hit.y, sort_data.hit.t);
      if (dut.loop.issue.valid)
        $display("%0t issue role %0d row %0d target %0d", $time, dut.loop.issue.role, dut.loop.issue.row,
                 dut.loop.issue.target);
      if (merge_valid && merge_ready) $display("%0t word %h", $time, merge_word);
      if (dut.loop.writes)
        $display("%0t write row %0d q %0d", $time, dut.loop.fetched.target, dut.loop.merged.q);
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (div_valid && div_ready) begin
        out_q[out_count]     = div_data.q;
        out_sx[out_count]    = div_data.sx;
        out_sy[out_count]    = div_data.sy;
        out_st[out_count]    = div_data.st;
        out_size[out_count]  = div_data.size;
        out_first[out_count] = div_data.t_first;
        out_last[out_count]  = div_data.t_last;
        out_flags[out_count] = div_data.flags;
        out_chip[out_count]  = div_data.chip_hits[CHIP*CHIP_HITS_W +: CHIP_HITS_W];
        out_edges[out_count] = 0;
        out_count++;
      end

      if (stream_state != WAIT_ANY && stream_state != WAIT_EDGE_OR_Q && !merge_valid)
        fail("merger valid dropped inside a fragment");
      if (stream_state == WAIT_EDGE_OR_Q && !merge_valid)
        fail("merger valid dropped after an edge word");

      if (overload_valid) dropped += overload_hits;

      if (merge_valid && merge_ready) begin
        logic [3:0]  kind;
        logic [67:0] payload;
        kind    = merge_word[71:68];
        payload = merge_word[67:0];
        case (stream_state)
          WAIT_ANY: begin
            if (kind == WORD_EDGE) begin
              check_time(payload[31:0], "edge");
              if (!is_edge(payload[50:41], payload[40:32])) fail("edge word off the seam");
              fragment_edges = 1;
              stream_state   = WAIT_EDGE_OR_Q;
            end else if (kind == WORD_POISON) begin
              check_time(payload[31:0], "poison");
              poison_x[poison_count] = payload[50:41];
              poison_y[poison_count] = payload[40:32];
              poison_t[poison_count] = payload[31:0];
              poison_count++;
            end else if (kind == WORD_DOWN) begin
              if (!chip_down) fail("DOWN without a lost chip");
              downs++;
            end else if (kind == WORD_WMARK) begin
              if (chip_down && downs == 0) marks_before_down++;
              if (mark_seen && (payload[27:0] - last_mark[27:0]) >= 28'h8000000)
                fail("watermark moved back");
              if (mark_seen && payload[27:0] == last_mark[27:0]) fail("watermark repeated");
              last_mark = payload[27:0];
              mark_seen = 1'b1;
              marks++;
            end else begin
              fail($sformatf("word kind %h between fragments", kind));
            end
          end
          WAIT_EDGE_OR_Q: begin
            if (kind == WORD_EDGE) begin
              check_time(payload[31:0], "edge");
              fragment_edges++;
            end else if (kind == WORD_SUM_Q) begin
              fragment_q     = payload[25:0];
              fragment_size  = payload[41:26];
              fragment_flags = payload[49:42];
              stream_state = WAIT_X;
            end else begin
              fail($sformatf("word kind %h after an edge word", kind));
              stream_state = WAIT_ANY;
            end
          end
          WAIT_X: begin
            if (kind != WORD_SUM_X) fail("SUM_X missing");
            fragment_sx = payload[36:0];
            stream_state = WAIT_Y;
          end
          WAIT_Y: begin
            if (kind != WORD_SUM_Y) fail("SUM_Y missing");
            fragment_sy = payload[35:0];
            stream_state = WAIT_T;
          end
          WAIT_T: begin
            if (kind != WORD_SUM_T) fail("SUM_T missing");
            fragment_st = payload[43:0];
            stream_state = WAIT_END;
          end
          WAIT_END: begin
            if (kind != WORD_FRAG_END) fail("FRAG_END missing");
            out_q[out_count]     = fragment_q;
            out_sx[out_count]    = fragment_sx;
            out_sy[out_count]    = fragment_sy;
            out_st[out_count]    = fragment_st;
            out_size[out_count]  = fragment_size;
            out_flags[out_count] = fragment_flags;
            out_chip[out_count]  = fragment_size;
            out_edges[out_count] = fragment_edges;
            out_first[out_count] = payload[31:0];
            out_last[out_count]  = payload[63:32];
            out_count++;
            stream_state = WAIT_ANY;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================
  task automatic compare();
    longint unsigned unmatched_hits;
    int              clustered;
    clustered = 0;
    if (flip_index >= 0 && flip_index < out_count) out_q[flip_index] ^= 1;
    if ($test$plusargs("verbose")) begin
      for (int c = 0; c < ref_count; c++)
        $display("cluster %0d: q %0d size %0d t_first %0d t_last %0d st %0d sx %0d", c, ref_q[c], ref_size[c],
                 ref_first[c], ref_last[c], ref_st[c], ref_sx[c]);
      for (int o = 0; o < out_count; o++)
        $display("record %0d: q %0d size %0d t_first %0d t_last %0d st %0d sx %0d flags %h", o, out_q[o], out_size[o],
                 out_first[o], out_last[o], out_st[o], out_sx[o], out_flags[o]);
    end

    for (int o = 0; o < out_count; o++) begin
      int k;
      k = -1;
      for (int c = 0; c < ref_count && k < 0; c++)
        if (!ref_used[c] && ref_first[c] == out_first[o] && ref_q[c] == out_q[o] &&
            ref_size[c] == out_size[o] && ref_sx[c] == out_sx[o] && ref_sy[c] == out_sy[o] &&
            ref_st[c] == out_st[o] && ref_last[c] == out_last[o])
          k = c;
      if (k < 0) begin
        fail($sformatf("record %0d (q %0d size %0d t_first %0d) matches no cluster",
                       o, out_q[o], out_size[o], out_first[o]));
        continue;
      end
      ref_used[k] = 1'b1;
      clustered += out_size[o];
      if (out_flags[o][FLAG_SPLIT] != ref_split[k])
        fail($sformatf("record %0d split flag %0d, expected %0d", o, out_flags[o][FLAG_SPLIT], ref_split[k]));
      if (out_flags[o][FLAG_SATURATED]) fail($sformatf("record %0d saturated", o));
      if (!expect_overload && out_flags[o][FLAG_OVERLOAD]) fail($sformatf("record %0d overload flag", o));
      if (out_chip[o] != out_size[o]) fail($sformatf("record %0d chip hits %0d", o, out_chip[o]));
      if (out_edges[o] != ref_edges[k])
        fail($sformatf("record %0d has %0d edge words, expected %0d", o, out_edges[o], ref_edges[k]));
    end

    unmatched_hits = 0;
    for (int c = 0; c < ref_count; c++) begin
      if (ref_used[c]) continue;
      unmatched_hits += ref_size[c];
      if (!expect_overload) fail($sformatf("cluster at t_first %0d size %0d not sent", ref_first[c], ref_size[c]));
    end

    // every edge hit of a dropped cluster is posted
    for (int i = 0; i < item_count; i++) begin
      int k;
      bit posted;
      if (item_advance[i] || !is_edge(item_x[i], item_y[i])) continue;
      k = -1;
      for (int c = 0; c < ref_count; c++) if (ref_root[c] == find(i)) k = c;
      if (k < 0 || ref_used[k]) continue;
      posted = 1'b0;
      for (int p = 0; p < poison_count; p++)
        if (poison_x[p] == item_x[i] && poison_y[p] == item_y[i] && poison_t[p] == item_t[i]) posted = 1'b1;
      if (!posted) fail($sformatf("dropped edge hit (%0d, %0d) at %0d not posted", item_x[i], item_y[i], item_t[i]));
    end

    if (unmatched_hits != dropped)
      fail($sformatf("dropped clusters hold %0d hits, overload count %0d", unmatched_hits, dropped));
    if (clustered + dropped != hit_total)
      fail($sformatf("%0d hits in, %0d clustered, %0d dropped", hit_total, clustered, dropped));
    if (expect_overload && dropped == 0) fail("overload case dropped nothing");
    if (marks == 0) fail("no watermark");
    if (downs != (expect_down ? 1 : 0)) fail($sformatf("%0d DOWN words", downs));
    // one watermark may already sit in the output register when the chip goes down
    if (marks_before_down > 1) fail($sformatf("%0d watermarks between the loss and DOWN", marks_before_down));
    $display("engine_smoke: %0d hits, %0d records, %0d dropped, %0d poison words, %0d watermarks",
             hit_total, out_count, dropped, poison_count, marks);
  endtask

  // ==========================================================================
  // Drive
  // ==========================================================================
  int unsigned             stall_percent;
  int unsigned             seed;
  longint                  cycles;

  // Every input changes at the falling edge, so the rising edge that moves an
  // item never races the testbench processes.
  task automatic offer();
    forever begin
      #1;
      if (sort_ready) break;
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  always @(negedge clk) begin
    div_ready   = ($urandom % 100) >= stall_percent;
    merge_ready = ($urandom % 100) >= stall_percent;
  end

  initial begin
    string path;
    if (!$value$plusargs("stim=%s", path)) begin
      $display("FAIL engine_smoke: no +stim file");
      $fatal(1, "no stimulus");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 20;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors          = 0;
    expect_down     = 1'b0;
    chip_down       = 1'b0;
    downs           = 0;
    marks_before_down = 0;
    out_count       = 0;
    poison_count    = 0;
    dropped         = 0;
    marks           = 0;
    mark_seen       = 1'b0;
    stream_state    = WAIT_ANY;
    expect_overload = 1'b0;
    read_stim(path);
    build_reference();
    join_window = WINDOW_W'(window);
    sort_valid  = 1'b0;
    sort_data   = '0;

    repeat (5) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    for (int i = 0; i < item_count; i++) begin
      if (item_down[i]) chip_down = 1'b1;
      if (item_restart[i]) begin
        // the frame drains before the next opening
        cycles = 0;
        while ((!idle || stream_state != WAIT_ANY) && cycles < 200000) begin
          @(negedge clk);
          cycles++;
        end
        repeat (200) @(negedge clk);
        mark_seen = 1'b0;
      end
      while (($urandom % 100) < stall_percent) @(negedge clk);
      sort_valid        = 1'b1;
      sort_data.kind    = item_advance[i] ? SORT_ADVANCE : SORT_HIT;
      sort_data.hit.x   = X_W'(item_x[i]);
      sort_data.hit.y   = Y_W'(item_y[i]);
      sort_data.hit.t   = item_t[i];
      sort_data.hit.tot = TOT_W'(item_tot[i]);
      offer();
      sort_valid = 1'b0;
    end

    // move time past every live hit, then wait for the engine to drain
    sort_valid      = 1'b1;
    sort_data       = '0;
    sort_data.kind  = SORT_ADVANCE;
    sort_data.hit.t = item_t[item_count - 1] + 32'd16 * (window + 3);
    offer();
    sort_valid = 1'b0;

    cycles = 0;
    while (!(idle && stream_state == WAIT_ANY) && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    // a last watermark may still be on its way out
    repeat (64) @(posedge clk);
    cycles = 0;
    while (!idle && cycles < 1000) begin
      @(posedge clk);
      cycles++;
    end
    if (!idle) fail("engine not idle at the end");

    compare();
    if (errors == 0) begin
      $display("PASS engine_smoke");
      $finish;
    end else begin
      $display("FAIL engine_smoke: %0d errors", errors);
      $fatal(1, "engine_smoke failed");
    end
  end

endmodule
