// ============================================================================
// sort_smoke_tb.sv  --  smoke testbench of one time sorter
// ============================================================================
module sort_smoke_tb;
  import ccu_pkg::*;

  parameter int CHIP = 5;

  localparam int  MAX_WORDS   = 8192;
  localparam int  WORD_BINS   = 80;
  localparam int  SILENT_TICKS = 940;
  localparam int  DRAIN_LIMIT = 6400;

  // ==========================================================================
  // Clock, reset and module time
  // ==========================================================================
  logic               clk;
  logic               rst = 1'b1;
  logic [MTIME_W-1:0] module_time;
  longint             time_base;
  logic               shutter_open;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always_ff @(posedge clk) begin
    if (rst)               module_time <= MTIME_W'(time_base);
    else if (shutter_open) module_time <= '0;
    else                   module_time <= module_time + MTIME_W'(8);
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  link_word_t [1:0]  lane_word;
  logic [1:0]        lane_valid;
  logic [1:0]        lane_ready;
  logic [17:0]       chip_offset;
  logic              offset_valid;
  logic              chip_down;
  logic [TIME_W-1:0] release_floor;
  logic              close_valid;
  logic [TIME_W-1:0] close_time;
  logic              rebuild_valid;
  logic [17:0]       rebuild_delta;
  sort_t             sort_data;
  logic              sort_valid;
  logic              sort_ready;
  logic              count_received;
  logic              count_late;
  logic              count_out_of_range;
  logic [TIME_W-1:0] release_time;
  logic              store_empty;
  logic              unproven;
  logic [TIME_W-1:0] proven_time;

  time_sorter #(.CHIP(CHIP)) dut (
    .clk                (clk),
    .rst                (rst),
    .lane_word          (lane_word),
    .lane_rebuild       ('0),
    .lane_valid         (lane_valid),
    .lane_ready         (lane_ready),
    .module_time        (module_time),
    .chip_offset        (chip_offset),
    .offset_valid       (offset_valid),
    .chip_down          (chip_down),
    .release_floor      (release_floor),
    .close_valid        (close_valid),
    .close_time         (close_time),
    .rebuild_valid      (rebuild_valid),
    .rebuild_delta      (rebuild_delta),
    .sort_data          (sort_data),
    .sort_valid         (sort_valid),
    .sort_ready         (sort_ready),
    .count_received     (count_received),
    .count_late         (count_late),
    .count_out_of_range (count_out_of_range),
    .release_time       (release_time),
    .store_empty        (store_empty),
    .unproven           (unproven),
    .proven_time        (proven_time)
  );

  // ==========================================================================
  // Stimulus and expected hits
  // ==========================================================================
  int           word_total;
  int           lane_total   [0:1];
  int           lane_next    [0:1];
  int           lane_index   [0:1][0:MAX_WORDS-1];
  longint       word_arrival [0:MAX_WORDS-1];
  logic [47:0]  word_data    [0:MAX_WORDS-1];
  longint       lane_delay   [0:1];

  int           hit_total;
  logic [31:0]  hit_time     [0:MAX_WORDS-1];
  logic [9:0]   hit_x        [0:MAX_WORDS-1];
  logic [8:0]   hit_y        [0:MAX_WORDS-1];
  logic [9:0]   hit_tot      [0:MAX_WORDS-1];
  bit           hit_seen     [0:MAX_WORDS-1];

  int           expect_late;
  int           expect_range;
  int           range_at_least;
  longint       stall_from;
  longint       stall_until;
  int           errors;

  function automatic logic [31:0] expected_time(logic [31:0] send, logic [17:0] chip_time,
                                                logic [17:0] offset);
    logic [17:0] delta;
    delta = chip_time + offset - send[17:0];
    return send + {{14{delta[17]}}, delta};
  endfunction

  task automatic read_stimulus(input string path);
    int          fd;
    int          chip;
    int          lane;
    longint      send;
    int          value;
    logic [47:0] word;
    string       line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL sort_smoke: cannot open %s", path);
      $fatal(1);
    end
    while (!$feof(fd)) begin
      if ($fgets(line, fd) == 0) break;
      if ($sscanf(line, "offset %d %d", chip, value) == 2) begin
        // a run moved by time_base keeps the chip counter where it was
        chip_offset = 18'(value + 32'(time_base));
      end else if ($sscanf(line, "word %d %d %d %h", chip, lane, send, word) == 4) begin
        if (chip != CHIP || lane < 0 || lane > 1) begin
          $display("FAIL sort_smoke: word for chip %0d lane %0d", chip, lane);
          $fatal(1);
        end
        send = send + time_base;
        word_data[word_total]    = word;
        word_arrival[word_total] = send + longint'(WORD_BINS) + lane_delay[lane];
        lane_index[lane][lane_total[lane]] = word_total;
        lane_total[lane] = lane_total[lane] + 1;
        if (word[47:44] == WORD_HIT) begin
          hit_time[hit_total] = expected_time(32'(send), word[27:10], chip_offset);
          hit_x[hit_total]    = (CHIP < 4) ? 10'(256 * (CHIP % 4) + int'(word[43:36]))
                                           : 10'(256 * (CHIP % 4) + 255 - int'(word[43:36]));
          hit_y[hit_total]    = (CHIP < 4) ? 9'(word[35:28]) : 9'(511 - int'(word[35:28]));
          hit_tot[hit_total]  = word[9:0];
          hit_seen[hit_total] = 1'b0;
          hit_total = hit_total + 1;
        end
        word_total = word_total + 1;
      end
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Lane drivers
  // ==========================================================================
  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!rst && lane_next[lane] < lane_total[lane]
          && longint'(module_time) >= word_arrival[lane_index[lane][lane_next[lane]]]) begin
        lane_valid[lane] <= 1'b1;
        lane_word[lane]  <= word_data[lane_index[lane][lane_next[lane]]];
      end else begin
        lane_valid[lane] <= 1'b0;
        lane_word[lane]  <= '0;
      end
    end
    if (longint'(module_time) >= stall_from && longint'(module_time) < stall_until)
      sort_ready <= 1'b0;
    else
      sort_ready <= ($urandom_range(9) < 7);
  end

  initial forever @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++)
      if (lane_valid[lane] && lane_ready[lane]) lane_next[lane] = lane_next[lane] + 1;
    if (rst && lane_ready != 2'b00) begin
      $display("ERROR lane ready during reset");
      errors = errors + 1;
    end
    if (rebuild_valid) begin
      $display("ERROR offset rebuild %h without a rebuild marker", rebuild_delta);
      errors = errors + 1;
    end
    // reduction rather than $isunknown, which misreads wide vectors in Icarus
    if (!rst && (^{lane_ready, sort_valid, count_received, count_late, count_out_of_range,
                   store_empty, release_time}) === 1'bx) begin
      $display("ERROR unknown control output at module time %0d", module_time);
      errors = errors + 1;
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================
  int          received;
  int          late;
  int          out_of_range;
  int          matched;
  int          advances;
  bit          any_item;
  logic [27:0] last_coarse;
  logic [27:0] last_advance;

  initial forever @(posedge clk) begin
    if (!rst) begin
      received     = received + int'(count_received);
      late         = late + int'(count_late);
      out_of_range = out_of_range + int'(count_out_of_range);
    end
    if (!rst && sort_valid && sort_ready) begin
      logic [27:0] coarse;
      logic [27:0] step;
      bit          found;
      coarse = sort_data.hit.t[31:4];
      step   = coarse - last_coarse;
      if (any_item && $signed(step) < 0) begin
        $display("ERROR item at coarse %0d follows coarse %0d", coarse, last_coarse);
        errors = errors + 1;
      end
      if (!unproven && $signed(coarse - (proven_time[31:4] - 28'd800)) > 0) begin
        $display("ERROR item at coarse %0d past the proof point of proven time %0d", coarse, proven_time);
        errors = errors + 1;
      end
      any_item    = 1'b1;
      last_coarse = coarse;
      if (sort_data.kind == SORT_ADVANCE) begin
        advances     = advances + 1;
        last_advance = coarse;
      end else begin
        found = 1'b0;
        for (int i = 0; i < hit_total && !found; i++) begin
          if (!hit_seen[i] && hit_time[i] == sort_data.hit.t && hit_x[i] == sort_data.hit.x
              && hit_y[i] == sort_data.hit.y && hit_tot[i] == sort_data.hit.tot) begin
            hit_seen[i] = 1'b1;
            found       = 1'b1;
          end
        end
        if (found) matched = matched + 1;
        else begin
          $display("ERROR unexpected hit x %0d y %0d t %0d tot %0d", sort_data.hit.x,
                   sort_data.hit.y, sort_data.hit.t, sort_data.hit.tot);
          errors = errors + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string       path;
    longint      delay;
    longint      close_at;
    int          waited;
    int          closed;
    logic [27:0] lag;
    logic [27:0] floor_step;
    logic [27:0] restart_lag;

    errors       = 0;
    word_total   = 0;
    hit_total    = 0;
    lane_total   = '{0, 0};
    lane_next    = '{0, 0};
    received     = 0;
    late         = 0;
    out_of_range = 0;
    matched      = 0;
    advances     = 0;
    any_item     = 1'b0;
    last_coarse  = '0;
    last_advance = '0;
    shutter_open = 1'b0;
    chip_down    = 1'b0;
    chip_offset  = '0;
    offset_valid = 1'b1;
    release_floor = '0;
    close_valid  = 1'b0;
    close_time   = '0;
    lane_valid   = 2'b00;
    lane_word    = '0;
    sort_ready   = 1'b0;

    if (!$value$plusargs("stim=%s", path)) path = "tests/cases/sort_smoke_good.stim";
    if (!$value$plusargs("time_base=%d", time_base)) time_base = 0;
    if (!$value$plusargs("expect_late=%d", expect_late)) expect_late = 0;
    if (!$value$plusargs("expect_range=%d", expect_range)) expect_range = 0;
    if (!$value$plusargs("range_at_least=%d", range_at_least)) range_at_least = 0;
    if (!$value$plusargs("stall_from=%d", stall_from)) stall_from = 0;
    if (!$value$plusargs("stall_for=%d", delay)) delay = 0;
    stall_from  = stall_from + time_base;
    stall_until = stall_from + delay;
    if (!$value$plusargs("lane0_delay=%d", delay)) delay = 160;
    lane_delay[0] = delay;
    if (!$value$plusargs("lane1_delay=%d", delay)) delay = 160;
    lane_delay[1] = delay;
    read_stimulus(path);

    // hits after a shutter close count as out of range
    closed = 0;
    if ($value$plusargs("close_at=%d", close_at)) begin
      logic [31:0] after;
      close_valid = 1'b1;
      close_time  = 32'(close_at + time_base);
      for (int i = 0; i < hit_total; i++) begin
        after = hit_time[i] - close_time;
        if (!after[31] && after != 0) closed = closed + 1;
      end
    end

    // reset
    repeat (10) @(negedge clk);
    rst = 1'b0;

    // traffic
    while (lane_next[0] < lane_total[0] || lane_next[1] < lane_total[1]) @(posedge clk);
    repeat (160) @(negedge clk);

    // drain with the chip down
    chip_down = 1'b1;
    waited = 0;
    while (!(store_empty && matched + late + out_of_range == hit_total) && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    repeat (20) @(posedge clk);
    lag = module_time[31:4] - last_advance;

    // coming up raises the release point to the floor
    release_floor = {release_time[31:4] + 28'd200, 4'd0};
    @(negedge clk);
    chip_down = 1'b0;
    repeat (400) @(negedge clk);
    floor_step = release_time[31:4] - release_floor[31:4];
    if ($signed(floor_step) < 0) begin
      $display("ERROR release point %0d stayed below the floor %0d after coming up",
               release_time[31:4], release_floor[31:4]);
      errors = errors + 1;
    end

    // a shutter opening restarts module time and the release point with it
    shutter_open = 1'b1;
    @(negedge clk);
    shutter_open = 1'b0;
    repeat (4) @(negedge clk);
    any_item = 1'b0;
    repeat (100) @(negedge clk);
    restart_lag = module_time[31:4] - release_time[31:4];
    if (restart_lag < 28'(SILENT_TICKS - 160) || restart_lag > 28'(SILENT_TICKS) || lane_ready == 2'b00) begin
      $display("ERROR release point %0d at module time %0d after a restart", release_time[31:4],
               module_time[31:4]);
      errors = errors + 1;
    end

    // results
    if (received != hit_total) begin
      $display("ERROR received %0d of %0d hit words", received, hit_total);
      errors = errors + 1;
    end
    if (late != expect_late || out_of_range < expect_range + closed
        || (range_at_least == 0 && out_of_range != expect_range + closed)) begin
      $display("ERROR late %0d (expected %0d), out of range %0d (expected %0d)",
               late, expect_late, out_of_range, expect_range + closed);
      errors = errors + 1;
    end
    if (matched + late + out_of_range != hit_total) begin
      $display("ERROR %0d hits out, %0d dropped, of %0d", matched, late + out_of_range, hit_total);
      errors = errors + 1;
    end
    if (!store_empty) begin
      $display("ERROR store not empty after the chip went down");
      errors = errors + 1;
    end
    if (release_time[3:0] != 4'd0) begin
      $display("ERROR release time %0d is not on a coarse tick", release_time);
      errors = errors + 1;
    end
    if (lag > 28'(SILENT_TICKS + 64)) begin
      $display("ERROR release point lags module time by %0d ticks while the chip is down", lag);
      errors = errors + 1;
    end

    $display("sort_smoke: %0d words, %0d hits out, late %0d, out of range %0d, %0d advances",
             word_total, matched, late, out_of_range, advances);
    if (errors == 0) $display("PASS sort_smoke");
    else begin
      $display("FAIL sort_smoke: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
