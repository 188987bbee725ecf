// ============================================================================
// cluster_tb.sv  --  eight cluster engines feeding the seam merger
// ============================================================================
`timescale 1ns / 1ps

module cluster_tb;
  import ccu_pkg::*;
  import engine_pkg::*;

  localparam int SOURCES    = CHIPS + 1;
  localparam int MERGER     = CHIPS;
  localparam int DEPTH      = 4096;
  localparam int COMMANDS   = 65536;
  localparam int DRAIN_IDLE = 400;

  // ==========================================================================
  // Clock, reset and devices
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.25 clk = ~clk;

  logic [WINDOW_W-1:0]                join_window = 4'd4;
  logic                               frame_start = 1'b0;
  logic [CHIPS-1:0]                   chip_down   = '0;
  // The bench has no cluster stage to weigh a loss against each union's
  // last hit, so a lost chip counts for every union until the next frame.
  logic [CHIPS-1:0]                   chip_lost   = '0;

  sort_t                              sort_data      [CHIPS];
  logic [CHIPS-1:0]                   sort_valid;
  logic [CHIPS-1:0]                   sort_ready;
  cluster_t                           cluster_data   [SOURCES];
  logic [SOURCES-1:0]                 cluster_valid;
  logic [SOURCES-1:0]                 cluster_ready;
  logic [CHIPS-1:0][MERGE_WORD_W-1:0] merge_word;
  logic [CHIPS-1:0]                   merge_valid;
  logic [CHIPS-1:0]                   merge_ready;
  logic [CHIPS-1:0]                   merger_valid;
  logic [CHIPS-1:0]                   merger_ready;
  logic [CHIPS-1:0]                   overload_valid;
  logic [DROP_W-1:0]                  overload_hits  [CHIPS];
  logic [CHIPS-1:0]                   engine_idle;
  logic [CHIPS*CHIP_HITS_W-1:0]       merger_overload;
  logic                               protocol_error;
  logic                               merger_idle;

  for (genvar chip = 0; chip < CHIPS; chip++) begin : g_engine
    cluster_engine #(.CHIP(chip)) u_engine (
      .clk            (clk),
      .rst            (rst),
      .join_window    (join_window),
      .chip_down      (chip_down[chip]),
      .sort_data      (sort_data[chip]),
      .sort_valid     (sort_valid[chip]),
      .sort_ready     (sort_ready[chip]),
      .div_data       (cluster_data[chip]),
      .div_valid      (cluster_valid[chip]),
      .div_ready      (cluster_ready[chip]),
      .merge_word     (merge_word[chip]),
      .merge_valid    (merge_valid[chip]),
      .merge_ready    (merge_ready[chip]),
      .overload_valid (overload_valid[chip]),
      .overload_hits  (overload_hits[chip]),
      .idle           (engine_idle[chip])
    );
  end

  seam_merger u_merge (
    .clk            (clk),
    .rst            (rst),
    .join_window    (join_window),
    .frame_start    (frame_start),
    .lost           (chip_lost),
    .engine_word    (merge_word),
    .engine_valid   (merger_valid),
    .engine_ready   (merger_ready),
    .out_data       (cluster_data[MERGER]),
    .out_valid      (cluster_valid[MERGER]),
    .out_ready      (cluster_ready[MERGER]),
    .overload_add   (merger_overload),
    .protocol_error (protocol_error),
    .idle           (merger_idle)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================
  string  schedule_path;
  string  result_path;
  int     sort_stall      = 0;
  int     divider_stall   = 0;
  int     merger_stall    = 0;
  int     seed            = 1;
  longint timeout_cycles  = 2000000;
  bit     corrupt_charge  = 1'b0;
  bit     corrupt_last    = 1'b0;
  bit     corrupt_source  = 1'b0;
  bit     corrupt_count   = 1'b0;
  bit     corrupt_monitor = 1'b0;
  bit     corrupt_ready   = 1'b0;
  bit     corrupt_grant   = 1'b0;
  bit     trace           = 1'b0;
  int     pace            = 2;
  bit     paced           = 1'b0;
  longint pace_cycle      = 0;
  int unsigned pace_tick  = 0;
  longint cycle           = 0;
  int     result_file;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Sorted streams into the engines
  // ==========================================================================
  sort_t  stream_mem  [CHIPS][DEPTH];
  int     stream_head [CHIPS];
  int     stream_tail [CHIPS];
  bit     sort_hold   [CHIPS];

  initial
    for (int chip = 0; chip < CHIPS; chip++) begin
      stream_head[chip] = 0;
      stream_tail[chip] = 0;
      sort_hold[chip]   = 1'b0;
    end

  always_comb
    for (int chip = 0; chip < CHIPS; chip++) begin
      sort_valid[chip] = (stream_head[chip] != stream_tail[chip]) && !sort_hold[chip];
      sort_data[chip]  = stream_mem[chip][stream_head[chip] % DEPTH];
    end

  always @(posedge clk)
    for (int chip = 0; chip < CHIPS; chip++) begin
      if (sort_valid[chip] && sort_ready[chip]) begin
        sort_t taken;
        taken = sort_data[chip];
        stream_head[chip] <= stream_head[chip] + 1;
        if (trace && taken.kind == SORT_HIT)
          $fwrite(result_file, "in %0d %0d %0d %0d %0d\n", chip, cycle, taken.hit.t,
                  taken.hit.x, taken.hit.y);
      end
      sort_hold[chip] <= ($urandom_range(99) < sort_stall);
    end

  // time fed to each engine; a step back allows one lower WMARK
  int unsigned fed_time     [CHIPS];
  bit          time_restart [CHIPS];

  task automatic push(input int chip, input logic kind, input int unsigned t,
                      input int x, input int y, input int tot);
    sort_t       item;
    int unsigned step;
    while (stream_tail[chip] - stream_head[chip] >= DEPTH - 1) @(negedge clk);
    step = t - fed_time[chip];
    if (step[31]) time_restart[chip] = 1'b1;
    fed_time[chip] = t;
    item.kind    = kind;
    item.hit.x   = X_W'(x);
    item.hit.y   = Y_W'(y);
    item.hit.t   = t;
    item.hit.tot = TOT_W'(tot);
    stream_mem[chip][stream_tail[chip] % DEPTH] = item;
    stream_tail[chip] = stream_tail[chip] + 1;
  endtask

  function automatic bit streams_empty();
    for (int chip = 0; chip < CHIPS; chip++)
      if (stream_head[chip] != stream_tail[chip]) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Engine to merger links
  // ==========================================================================
  // A link is held or stalled only between fragments, because the protocol
  // keeps valid high from the first EDGE word to FRAG_END.
  bit       in_fragment   [CHIPS];
  bit       link_hold     [CHIPS];
  bit       link_stall    [CHIPS];
  int       hold_partner  [CHIPS];
  int       hold_delay    [CHIPS];
  int       hold_up_delay [CHIPS];
  longint   hold_release  [CHIPS];
  logic [CHIPS-1:0] link_open;

  initial
    for (int chip = 0; chip < CHIPS; chip++) begin
      in_fragment[chip]   = 1'b0;
      link_hold[chip]     = 1'b0;
      link_stall[chip]    = 1'b0;
      hold_partner[chip]  = -1;
      hold_delay[chip]    = 0;
      hold_up_delay[chip] = 0;
      hold_release[chip]  = -1;
    end

  always_comb
    for (int chip = 0; chip < CHIPS; chip++) begin
      link_open[chip]    = in_fragment[chip] || !(link_hold[chip] || link_stall[chip]);
      merger_valid[chip] = merge_valid[chip] && link_open[chip];
      merge_ready[chip]  = merger_ready[chip] && link_open[chip];
    end

  function automatic logic [3:0] word_kind(input int chip);
    logic [MERGE_WORD_W-1:0] word;
    word = merge_word[chip];
    return word[71:68];
  endfunction

  always @(posedge clk)
    for (int chip = 0; chip < CHIPS; chip++) begin
      if (merger_valid[chip] && merger_ready[chip]) begin
        if (word_kind(chip) == WORD_EDGE)     in_fragment[chip] <= 1'b1;
        if (word_kind(chip) == WORD_FRAG_END) in_fragment[chip] <= 1'b0;
        // release a hold waiting for this engine's fragment
        if (word_kind(chip) == WORD_FRAG_END)
          for (int other = 0; other < CHIPS; other++)
            if (hold_partner[other] == chip && hold_release[other] < 0)
              hold_release[other] <= cycle + longint'(hold_delay[other]);
      end
      if (hold_release[chip] >= 0 && cycle >= hold_release[chip]) begin
        link_hold[chip]    <= 1'b0;
        hold_partner[chip] <= -1;
        hold_release[chip] <= -1;
      end
      link_stall[chip] <= ($urandom_range(99) < merger_stall);
    end

  // ==========================================================================
  // Divider side
  // ==========================================================================
  longint engine_overload [CHIPS];
  longint merger_drops    [CHIPS];
  int     clusters_seen   = 0;

  initial
    for (int chip = 0; chip < CHIPS; chip++) begin
      engine_overload[chip] = 0;
      merger_drops[chip]    = 0;
    end

  always @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++)
      cluster_ready[source] <= !rst && ($urandom_range(99) >= divider_stall);
    for (int chip = 0; chip < CHIPS; chip++) begin
      if (!rst && overload_valid[chip])
        engine_overload[chip] <= engine_overload[chip] + longint'(overload_hits[chip]);
      if (!rst)
        merger_drops[chip] <= merger_drops[chip]
                              + longint'(merger_overload[chip*CHIP_HITS_W +: CHIP_HITS_W]);
      if (trace && !rst && merger_overload[chip*CHIP_HITS_W +: CHIP_HITS_W] != '0)
        $fwrite(result_file, "merger_drop %0d %0d %0d\n", chip, cycle,
                merger_overload[chip*CHIP_HITS_W +: CHIP_HITS_W]);
      if (trace && !rst && overload_valid[chip])
        $fwrite(result_file, "engine_drop %0d %0d %0d\n", chip, cycle, overload_hits[chip]);
    end
  end

  // An engine carries only its own slot of chip_hits.
  task automatic write_cluster(input int source, input cluster_t sums);
    longint unsigned              charge;
    logic [TIME_W-1:0]            last;
    logic [CHIPS*CHIP_HITS_W-1:0] chip_hits;
    int                           shown;
    charge    = longint'(sums.q);
    last      = sums.t_last;
    chip_hits = sums.chip_hits;
    shown     = source;
    if (clusters_seen == 0) begin
      if (corrupt_charge) charge = charge + 1;
      if (corrupt_last)   last   = last + 1;
      if (corrupt_source) shown  = (source == MERGER) ? 0 : MERGER;
    end
    $fwrite(result_file, "cluster %0d %0d %0d %0d %0d %0d %0d %0d %0d", shown, charge,
            sums.sx, sums.sy, sums.st, sums.size, sums.t_first, last, sums.flags);
    for (int chip = 0; chip < CHIPS; chip++)
      if (source == MERGER || source == chip)
        $fwrite(result_file, " %0d", chip_hits[chip*CHIP_HITS_W +: CHIP_HITS_W]);
      else
        $fwrite(result_file, " 0");
    $fwrite(result_file, "\n");
    clusters_seen++;
  endtask

  always @(posedge clk)
    if (!rst)
      for (int source = 0; source < SOURCES; source++)
        if (cluster_valid[source] && cluster_ready[source])
          write_cluster(source, cluster_data[source]);

  // ==========================================================================
  // Stream monitor
  // ==========================================================================
  typedef enum int { EXPECT_ANY, EXPECT_EDGE_OR_Q, EXPECT_X, EXPECT_Y, EXPECT_T, EXPECT_END } expect_t;

  expect_t      monitor_state [CHIPS];
  bit           mark_seen     [CHIPS];
  logic [27:0]  last_mark     [CHIPS];
  int           stream_errors = 0;
  int           words_taken   [CHIPS][16];

  initial
    for (int chip = 0; chip < CHIPS; chip++) begin
      monitor_state[chip] = EXPECT_ANY;
      mark_seen[chip]     = 1'b0;
      last_mark[chip]     = '0;
      for (int kind = 0; kind < 16; kind++) words_taken[chip][kind] = 0;
    end

  task automatic stream_error(input int chip, input string reason);
    stream_errors++;
    if (stream_errors <= 20)
      $fwrite(result_file, "stream_error engine %0d cycle %0d: %s\n", chip, cycle, reason);
  endtask

  function automatic bit edge_pixel(input int x, input int y);
    return x == 255 || x == 256 || x == 511 || x == 512 || x == 767 || x == 768
        || y == 255 || y == 256;
  endfunction

  function automatic int owner(input int x, input int y);
    return (y < 256) ? x / 256 : 4 + x / 256;
  endfunction

  task automatic check_hit_word(input int chip, input logic [71:0] word, input string name);
    int          x, y;
    logic [27:0] tick;
    logic [27:0] below;
    x    = int'(word[50:41]);
    y    = int'(word[40:32]);
    tick = word[31:4];
    if (!edge_pixel(x, y))
      stream_error(chip, $sformatf("%s at (%0d, %0d) is not a seam-edge pixel", name, x, y));
    if (owner(x, y) != chip)
      stream_error(chip, $sformatf("%s at (%0d, %0d) belongs to chip %0d", name, x, y, owner(x, y)));
    below = tick - last_mark[chip];
    if (mark_seen[chip] && below[27])
      stream_error(chip, $sformatf("%s at tick %0d is below the watermark %0d", name, tick, last_mark[chip]));
  endtask

  logic protocol_error_seen = 1'b0;

  always @(posedge clk) begin
    if (trace && !rst && protocol_error && !protocol_error_seen)
      $fwrite(result_file, "protocol_error_set %0d\n", cycle);
    protocol_error_seen <= protocol_error && !rst;
  end

  always @(posedge clk)
    if (rst && cycle > 2 && ((|sort_ready) || (|merger_ready) || corrupt_ready))
      $fwrite(result_file, "stream_error cycle %0d: ready high during reset (sort %b, merger %b)\n",
              cycle, sort_ready, merger_ready);

  // The merger must stay on a stream from its first EDGE word to FRAG_END,
  // apart from the WMARK words of other engines.
  always @(posedge clk)
    if (!rst)
      for (int chip = 0; chip < CHIPS; chip++)
        for (int other = 0; other < CHIPS; other++)
          if (other != chip && (in_fragment[other] || (corrupt_grant && other == CHIPS - 1))
              && merger_valid[chip] && merger_ready[chip] && word_kind(chip) != WORD_WMARK)
            $fwrite(result_file, "stream_error cycle %0d: merger took a word of engine %0d inside a fragment of engine %0d\n",
                    cycle, chip, other);

  always @(posedge clk)
    if (!rst)
      for (int chip = 0; chip < CHIPS; chip++) begin
        if (in_fragment[chip] && !merge_valid[chip])
          stream_error(chip, "valid dropped inside a fragment");
        if (merger_valid[chip] && merger_ready[chip]) begin
          logic [71:0] word;
          logic [3:0]  kind;
          logic [27:0] step;
          word = merge_word[chip];
          kind = word[71:68];
          words_taken[chip][kind]++;
          if (trace)
            $fwrite(result_file, "word %0d %0d %h\n", chip, cycle, word);
          case (kind)
            WORD_EDGE: begin
              if (monitor_state[chip] != EXPECT_ANY && monitor_state[chip] != EXPECT_EDGE_OR_Q)
                stream_error(chip, "EDGE inside the sums of a fragment");
              check_hit_word(chip, word, "EDGE");
              monitor_state[chip] = EXPECT_EDGE_OR_Q;
            end
            WORD_SUM_Q: begin
              if (monitor_state[chip] != EXPECT_EDGE_OR_Q) stream_error(chip, "SUM_Q out of order");
              monitor_state[chip] = EXPECT_X;
            end
            WORD_SUM_X: begin
              if (monitor_state[chip] != EXPECT_X) stream_error(chip, "SUM_X out of order");
              monitor_state[chip] = EXPECT_Y;
            end
            WORD_SUM_Y: begin
              if (monitor_state[chip] != EXPECT_Y) stream_error(chip, "SUM_Y out of order");
              monitor_state[chip] = EXPECT_T;
            end
            WORD_SUM_T: begin
              if (monitor_state[chip] != EXPECT_T) stream_error(chip, "SUM_T out of order");
              monitor_state[chip] = EXPECT_END;
            end
            WORD_FRAG_END: begin
              if (monitor_state[chip] != EXPECT_END) stream_error(chip, "FRAG_END out of order");
              monitor_state[chip] = EXPECT_ANY;
            end
            WORD_POISON, WORD_WMARK, WORD_DOWN: begin
              if (monitor_state[chip] != EXPECT_ANY)
                stream_error(chip, $sformatf("kind %h inside a fragment", kind));
              if (kind == WORD_POISON) check_hit_word(chip, word, "POISON");
              if (kind == WORD_WMARK) begin
                step = word[27:0] - last_mark[chip];
                if (mark_seen[chip] && (step == '0 || (step[27] && !time_restart[chip])))
                  stream_error(chip, $sformatf("WMARK %0d does not exceed %0d", word[27:0], last_mark[chip]));
                if (step[27]) time_restart[chip] = 1'b0;
                last_mark[chip] = word[27:0];
                if (corrupt_monitor && !mark_seen[chip]) last_mark[chip] = word[27:0] + 28'd4096;
                mark_seen[chip] = 1'b1;
              end
            end
            // lost edge hits are never older than the watermark already sent
            WORD_BLACKOUT: begin
              if (monitor_state[chip] != EXPECT_ANY) stream_error(chip, "BLACKOUT inside a fragment");
              step = word[31:4] - last_mark[chip];
              if (mark_seen[chip] && step[27])
                stream_error(chip, $sformatf("BLACKOUT at tick %0d is below the watermark %0d", word[31:4],
                                             last_mark[chip]));
            end
            default: stream_error(chip, $sformatf("invalid kind %h", kind));
          endcase
        end
      end

  // ==========================================================================
  // Schedule
  // ==========================================================================
  string       command_name [COMMANDS];
  int unsigned command_arg  [COMMANDS][5];
  int          command_count = 0;
  int          command_index = 0;

  task automatic read_schedule();
    int    file, code, count;
    string name;
    string line;
    int unsigned a0, a1, a2, a3, a4;
    file = $fopen(schedule_path, "r");
    if (file == 0) begin
      $display("FAIL cluster-tb: cannot open schedule %s", schedule_path);
      $finish;
    end
    while (!$feof(file)) begin
      code = $fgets(line, file);
      if (code <= 0) break;
      a0 = 0; a1 = 0; a2 = 0; a3 = 0; a4 = 0;
      // A short line makes $sscanf return -1 under Verilator, so the name is read alone.
      if ($sscanf(line, "%s", name) != 1) continue;
      count = $sscanf(line, "%s %d %d %d %d %d", name, a0, a1, a2, a3, a4);
      if (command_count >= COMMANDS) begin
        $display("FAIL cluster-tb: schedule longer than %0d commands", COMMANDS);
        $finish;
      end
      command_name[command_count]   = name;
      command_arg[command_count][0] = a0;
      command_arg[command_count][1] = a1;
      command_arg[command_count][2] = a2;
      command_arg[command_count][3] = a3;
      command_arg[command_count][4] = a4;
      command_count++;
    end
    $fclose(file);
  endtask

  // A clk_core reset loses every hit in the sorters, engines and merger, so
  // the streams are emptied and the bookkeeping restarts with it.
  task automatic apply_reset(input int cycles);
    rst = 1'b1;
    for (int chip = 0; chip < CHIPS; chip++) begin
      stream_head[chip]     = stream_tail[chip];
      chip_down[chip]       = 1'b0;
      chip_lost[chip]       = 1'b0;
      in_fragment[chip]     = 1'b0;
      monitor_state[chip]   = EXPECT_ANY;
      mark_seen[chip]       = 1'b0;
      engine_overload[chip] = 0;
      merger_drops[chip]    = 0;
      link_hold[chip]       = 1'b0;
      hold_release[chip]    = -1;
    end
    $fwrite(result_file, "reset %0d\n", cycle);
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic run_command(input int index);
    string       name;
    int unsigned arg [5];
    name = command_name[index];
    for (int n = 0; n < 5; n++) arg[n] = command_arg[index][n];
    if (name == "window") join_window = WINDOW_W'(arg[0]);
    else if (name == "hit") push(int'(arg[0]), SORT_HIT, arg[1], int'(arg[2]), int'(arg[3]), int'(arg[4]));
    else if (name == "adv") push(int'(arg[0]), SORT_ADVANCE, arg[1], 0, 0, 0);
    else if (name == "sync") while (!streams_empty()) @(negedge clk);
    else if (name == "wait") repeat (arg[0]) @(negedge clk);
    else if (name == "tick") begin
      if (!paced) begin
        paced      = 1'b1;
        pace_cycle = cycle;
        pace_tick  = arg[0];
      end
      while (cycle < pace_cycle + longint'(pace) * longint'(arg[0] - pace_tick)) @(negedge clk);
    end
    else if (name == "frame") begin
      frame_start = 1'b1;
      chip_lost   = chip_down;
      @(negedge clk);
      frame_start = 1'b0;
    end
    else if (name == "down") begin
      chip_down[arg[0]] = 1'b1;
      chip_lost[arg[0]] = 1'b1;
    end
    else if (name == "up") begin
      chip_down[arg[0]] = 1'b0;
      if (hold_up_delay[arg[0]] > 0) begin
        link_hold[arg[0]]    = 1'b1;
        hold_release[arg[0]] = cycle + longint'(hold_up_delay[arg[0]]);
      end
    end
    else if (name == "holdfrag") begin
      link_hold[arg[0]]    = 1'b1;
      hold_partner[arg[0]] = int'(arg[1]);
      hold_delay[arg[0]]   = int'(arg[2]);
    end
    else if (name == "holdup") hold_up_delay[arg[0]] = int'(arg[1]);
    else if (name == "holdfor") begin
      link_hold[arg[0]]    = 1'b1;
      hold_release[arg[0]] = cycle + longint'(arg[1]);
    end
    else if (name == "reset") apply_reset(int'(arg[0]));
    else if (name != "end") begin
      $display("FAIL cluster-tb: unknown schedule command %s", name);
      $finish;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  task automatic write_summary(input bit timed_out);
    for (int chip = 0; chip < CHIPS; chip++)
      $fwrite(result_file, "overload %0d %0d %0d\n", chip,
              engine_overload[chip] + ((corrupt_count && chip == 0) ? 1 : 0), merger_drops[chip]);
    for (int chip = 0; chip < CHIPS; chip++) begin
      $fwrite(result_file, "words %0d", chip);
      for (int kind = 0; kind < 16; kind++) $fwrite(result_file, " %0d", words_taken[chip][kind]);
      $fwrite(result_file, "\n");
    end
    $fwrite(result_file, "protocol_error %0d\n", protocol_error);
    $fwrite(result_file, "cycles %0d\n", cycle);
    if (timed_out)
      $fwrite(result_file, "timeout at command %0d of %0d: streams empty %0d, engines idle %b, merger idle %0d\n",
              command_index, command_count, streams_empty(), engine_idle, merger_idle);
    $fwrite(result_file, "done\n");
    $fclose(result_file);
  endtask

  initial begin
    int quiet;
    if (!$value$plusargs("schedule=%s", schedule_path)) schedule_path = "schedule.txt";
    if (!$value$plusargs("result=%s", result_path))     result_path   = "result.txt";
    void'($value$plusargs("sort_stall=%d", sort_stall));
    void'($value$plusargs("divider_stall=%d", divider_stall));
    void'($value$plusargs("merger_stall=%d", merger_stall));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pace=%d", pace));
    void'($value$plusargs("timeout=%d", timeout_cycles));
    corrupt_charge  = $test$plusargs("corrupt_charge");
    corrupt_last    = $test$plusargs("corrupt_last");
    corrupt_source  = $test$plusargs("corrupt_source");
    corrupt_count   = $test$plusargs("corrupt_count");
    corrupt_monitor = $test$plusargs("corrupt_monitor");
    corrupt_ready   = $test$plusargs("corrupt_ready");
    corrupt_grant   = $test$plusargs("corrupt_grant");
    trace           = $test$plusargs("trace");
    void'($urandom(seed));

    result_file = $fopen(result_path, "w");
    if (result_file == 0) begin
      $display("FAIL cluster-tb: cannot write %s", result_path);
      $finish;
    end
    read_schedule();

    // reset, then the merger clears its edge map
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (5400) @(negedge clk);

    for (command_index = 0; command_index < command_count && cycle < timeout_cycles; command_index++)
      run_command(command_index);

    // drain until every block has been idle for a while
    quiet = 0;
    while (quiet < DRAIN_IDLE && cycle < timeout_cycles) begin
      @(negedge clk);
      if (streams_empty() && (&engine_idle) && merger_idle && !(|cluster_valid)) quiet++;
      else quiet = 0;
    end
    write_summary(cycle >= timeout_cycles);
    $display("cluster-tb: %0d clusters, %0d cycles", clusters_seen, cycle);
    $finish;
  end

endmodule
