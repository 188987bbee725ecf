// ============================================================================
// seam_merger.sv  --  joins engine fragments across chip seams
// ============================================================================
module seam_merger
  import ccu_pkg::*;
  import merge_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic [WINDOW_W-1:0]             join_window,
  input  logic                            frame_start,

  input  logic [CHIPS-1:0][WORD_W-1:0]    engine_word,
  input  logic [CHIPS-1:0]                engine_valid,
  output logic [CHIPS-1:0]                engine_ready,

  output cluster_t                        out_data,
  output logic                            out_valid,
  input  logic                            out_ready,

  output logic [CHIPS*CHIP_HITS_W-1:0]    overload_add,
  output logic                            protocol_error,
  output logic                            idle
);

  // ==========================================================================
  // Helpers
  // ==========================================================================
  // true when a is later than b on the 16-bit stamp circle
  function automatic logic later(input logic [STAMP_W-1:0] a, input logic [STAMP_W-1:0] b);
    logic [STAMP_W-1:0] difference;
    difference = a - b;
    return !difference[STAMP_W-1] && difference != '0;
  endfunction

  function automatic logic [STAMP_W-1:0] stamp_of(input logic [TICK_W-1:0] mark);
    return mark[STAMP_W-1:0];
  endfunction

  function automatic logic [1:0] epoch_of(input logic [STAMP_W-1:0] stamp);
    return stamp[STAMP_W-1 -: 2];
  endfunction

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] mask);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--)
      if (mask[i]) index = 3'(i);
    return index;
  endfunction

  // Groups of eight are encoded in parallel and one group is then picked,
  // which keeps the encoder a few levels deep instead of a 64-long chain.
  function automatic logic [ROW_ID_W-1:0] lowest_row(input logic [ROWS-1:0] mask);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_low;
    logic [2:0]      group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = mask[g * 8 +: 8] != '0;
      group_low[g] = lowest_of_eight(mask[g * 8 +: 8]);
    end
    group = lowest_of_eight(group_any);
    return {group, group_low[group]};
  endfunction

  function automatic logic [3:0] lowest_item(input logic [ITEMS-1:0] mask);
    logic [3:0] index;
    index = '0;
    for (int i = ITEMS - 1; i >= 0; i--)
      if (mask[i]) index = 4'(i);
    return index;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================
  typedef enum logic [4:0] {
    S_INIT, S_WAIT, S_DECODE, S_DISPATCH, S_LOOKUP, S_DRAIN, S_EDGE_DONE,
    S_COMMIT, S_DROP_NEXT, S_DROP_READ, S_DROP_FINISH,
    S_BLACKOUT_NEXT, S_BLACKOUT_READ,
    S_MERGE_NEXT, S_MERGE_READ, S_MERGE_MULTIPLY, S_MERGE_ADD,
    S_WRITE_ROW, S_WRITE_WAIT, S_REWRITE_READ, S_REWRITE_COLUMN, S_REWRITE_ROW,
    S_RELEASE_READ, S_RELEASE_OUT, S_RELEASE_FREE
  } step_t;

  typedef enum logic [2:0] {
    F_BETWEEN, F_EDGES, F_SUM_X, F_SUM_Y, F_SUM_T, F_END
  } fragment_step_t;

  step_t                         step;
  fragment_step_t                fragment_step;
  fragment_step_t                fragment_next;
  fragment_step_t                fragment_held;

  logic [STAMP_W-1:0]            window;
  logic [CHIPS-1:0][TICK_W-1:0]  watermark;
  logic [CHIPS-1:0]              degraded;
  logic [CHIPS-1:0]              blackout;
  logic [CHIPS-1:0][STAMP_W-1:0] blackout_stamp;

  row_state_t [ROWS-1:0]         row_state;
  logic [ROWS-1:0][ROW_ID_W-1:0] row_root;
  logic [ROWS-1:0]               row_split;

  always_ff @(posedge clk) window <= STAMP_W'(join_window);

  // ==========================================================================
  // Engine streams
  // ==========================================================================
  logic [2:0]                    grant;
  logic                          keep;
  logic                          release_go;
  logic                          accept;
  logic [WORD_W-1:0]             in_word;
  logic [3:0]                    in_kind;
  logic                          keep_next;
  logic [CHIPS-1:0]              candidates;
  logic [2:0]                    grant_next;
  logic                          grant_found;

  logic [WORD_W-1:0]             word;
  logic [2:0]                    chip;

  assign in_word      = engine_word[grant];
  assign in_kind      = in_word[WORD_W-1 -: 4];
  assign accept       = step == S_WAIT && !release_go && engine_valid[grant] && !rst;
  assign engine_ready = (step == S_WAIT && !release_go && !rst) ? chip_bit(grant) : '0;
  assign keep_next    = in_kind != KIND_FRAG_END && (in_kind == KIND_EDGE || fragment_step != F_BETWEEN);

  // rotating pick, starting after the current grant
  always_comb begin
    candidates  = engine_valid & ~(accept ? chip_bit(grant) : '0);
    grant_next  = grant;
    grant_found = 1'b0;
    for (int offset = 1; offset <= CHIPS; offset++)
      if (!grant_found && candidates[3'(grant + 3'(offset))]) begin
        grant_next  = 3'(grant + 3'(offset));
        grant_found = 1'b1;
      end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
      keep  <= 1'b0;
    end else begin
      if (accept) keep <= keep_next;
      if (step == S_DISPATCH) keep <= fragment_held != F_BETWEEN;
      if (grant_found && ((accept && !keep_next) || (!keep && !engine_valid[grant]))) grant <= grant_next;
    end
    if (accept) begin
      word <= in_word;
      chip <= grant;
    end
  end

  // word fields
  logic [3:0]           kind;
  logic [TIME_W-1:0]    word_time;
  logic [X_W-1:0]       word_x;
  logic [Y_W-1:0]       word_y;
  logic [STAMP_W-1:0]   word_stamp;
  logic [CHIPS-1:0]     word_facing;
  logic [STAMP_W-1:0]   chip_mark;

  assign kind        = word[WORD_W-1 -: 4];
  assign word_time   = word[TIME_W-1:0];
  assign word_y      = word[40:32];
  assign word_x      = word[50:41];
  assign word_stamp  = word_time[FINE_W +: STAMP_W];
  assign word_facing = facing_chips(word_x, word_y);
  assign chip_mark   = stamp_of(watermark[chip]);

  // ==========================================================================
  // Edge map
  // ==========================================================================
  logic                    map_write;
  logic [ENTRY_ADDR_W-1:0] map_write_address;
  entry_t                  map_write_data;
  logic [ENTRY_ADDR_W-1:0] map_read_address;
  entry_t                  map_ram_data;
  entry_t                  map_read_data;

  merge_ram #(.WIDTH(ENTRY_W), .DEPTH(ENTRIES), .ADDR_W(ENTRY_ADDR_W)) edge_map (
    .clk           (clk),
    .write_enable  (map_write),
    .write_address (map_write_address),
    .write_data    (map_write_data),
    .read_address  (map_read_address),
    .read_data     (map_ram_data)
  );

  // The block RAM output is registered once more, so the compares start
  // from a flip-flop rather than from the slow RAM output.
  always_ff @(posedge clk) map_read_data <= map_ram_data;

  // watermark less the window, one cycle late, which only delays a decision
  logic [CHIPS-1:0][STAMP_W-1:0] mark_floor;

  always_ff @(posedge clk)
    for (int f = 0; f < CHIPS; f++) mark_floor[f] <= stamp_of(watermark[f]) - window;

  // settled: every facing chip has a watermark past the entry's time + W
  logic [CHIPS-1:0]        settle_facing;
  logic                    settled;

  always_comb begin
    settled = 1'b1;
    for (int f = 0; f < CHIPS; f++)
      if (settle_facing[f] && !later(mark_floor[f], map_read_data.stamp))
        settled = 1'b0;
  end

  // ---------------------------------------------------------------- lookup stages
  logic [ITEMS-1:0]        items_left;
  logic [3:0]              item_index;
  item_t                   item;
  logic                    poison_word;

  logic                    fetch_valid;
  logic                    fetch_own;
  logic [ENTRY_ADDR_W-1:0] fetch_address;
  logic                    probe_valid;
  logic                    probe_own;
  logic [ENTRY_ADDR_W-1:0] probe_address;

  logic                    touch_valid;
  logic                    touch_split;
  logic [ROW_ID_W-1:0]     touch_row;
  logic                    root_valid;
  logic                    root_split;
  logic [ROW_ID_W-1:0]     touch_root;

  logic [STAMP_W-1:0]      distance;
  logic                    in_window;
  logic                    same_epoch;
  logic                    enterable;

  assign item_index = lowest_item(items_left);
  assign item       = lookup_item(word_x, word_y, item_index);

  assign distance   = word_stamp - map_read_data.stamp;
  assign in_window  = distance <= window || (STAMP_W'(0) - distance) <= window;
  assign same_epoch = epoch_of(word_stamp) == epoch_of(map_read_data.stamp);
  assign enterable  = !map_read_data.valid || settled;

  // ---------------------------------------------------------------- scrubber
  // Settled entries are cleared in read cycles the lookups leave free. A
  // clear is cancelled when the merger writes the same entry meanwhile,
  // because that write may hold a new hit.
  logic [ENTRY_ADDR_W-1:0] scrub_pointer;
  logic                    scrub_read;
  logic                    scrub_fetch;
  logic                    scrub_probe;
  logic                    fetch_overwritten;
  logic                    scrub_overwritten;
  logic [ENTRY_ADDR_W-1:0] fetch_scrub_address;
  logic [ENTRY_ADDR_W-1:0] scrub_address;
  logic [CHIPS-1:0]        fetch_scrub_facing;
  logic [CHIPS-1:0]        scrub_facing;
  logic                    clear_pending;
  logic [ENTRY_ADDR_W-1:0] clear_address;
  logic                    main_write;
  logic [ENTRY_ADDR_W-1:0] main_write_address;
  entry_t                  main_write_data;
  logic [X_W+Y_W-1:0]      scrub_pixel;

  assign scrub_read  = step != S_INIT && step != S_LOOKUP && !clear_pending && !scrub_fetch && !scrub_probe;
  assign scrub_pixel = entry_pixel(scrub_pointer);

  assign map_read_address  = step == S_LOOKUP ? item.address : scrub_pointer;
  assign map_write         = main_write || clear_pending;
  assign map_write_address = main_write ? main_write_address : clear_address;
  assign map_write_data    = main_write ? main_write_data : '0;
  assign settle_facing     = probe_valid ? word_facing : scrub_facing;

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_pointer <= '0;
      scrub_fetch   <= 1'b0;
      scrub_probe   <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      scrub_fetch <= scrub_read;
      scrub_probe <= scrub_fetch;
      if (scrub_read) begin
        fetch_scrub_address <= scrub_pointer;
        fetch_scrub_facing  <= facing_chips(scrub_pixel[X_W+Y_W-1:Y_W], scrub_pixel[Y_W-1:0]);
        fetch_overwritten   <= main_write && main_write_address == scrub_pointer;
        scrub_pointer       <= scrub_pointer == ENTRY_ADDR_W'(ENTRIES - 1) ? '0 : scrub_pointer + 1'b1;
      end
      scrub_address     <= fetch_scrub_address;
      scrub_facing      <= fetch_scrub_facing;
      scrub_overwritten <= fetch_overwritten || (main_write && main_write_address == fetch_scrub_address);
      if (scrub_probe && map_read_data.valid && settled && !scrub_overwritten &&
          !(main_write && main_write_address == scrub_address)) begin
        clear_pending <= 1'b1;
        clear_address <= scrub_address;
      end
      if (clear_pending && (!main_write || main_write_address == clear_address)) clear_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Union rows in block RAM, six words each
  // ==========================================================================
  logic                    row_read_start;
  logic [ROW_ID_W-1:0]     row_read_index;
  logic                    row_read_issue;
  logic [2:0]              row_read_word;
  logic                    row_read_capture;
  logic [2:0]              row_read_capture_word;
  logic                    row_read_done;
  logic [RAM_ROW_W-1:0]    operand_bits;
  logic [ROW_ID_W-1:0]     operand_row;
  union_t                  operand;

  logic                    row_write_start;
  logic                    row_write_issue;
  logic [2:0]              row_write_word;
  logic                    row_write_done;
  logic [ROW_ID_W-1:0]     target;
  union_t                  merged;
  logic [RAM_ROW_W-1:0]    merged_bits;

  logic [WORD_W-1:0]       union_read_data;
  logic [WORD_W-1:0]       row_write_data;

  always_comb begin
    row_write_data = merged_bits[0 +: WORD_W];
    for (int w = 1; w < ROW_WORDS; w++)
      if (row_write_word == 3'(w)) row_write_data = merged_bits[w * WORD_W +: WORD_W];
  end

  assign operand     = operand_bits[UNION_W-1:0];
  assign merged_bits = RAM_ROW_W'(merged);

  merge_ram #(.WIDTH(WORD_W), .DEPTH(ROWS * 8), .ADDR_W(ROW_ID_W + 3)) union_ram (
    .clk           (clk),
    .write_enable  (row_write_issue),
    .write_address ({target, row_write_word}),
    .write_data    (row_write_data),
    .read_address  ({row_read_index, row_read_word}),
    .read_data     (union_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      row_read_issue   <= 1'b0;
      row_read_capture <= 1'b0;
      row_read_done    <= 1'b0;
      row_write_issue  <= 1'b0;
      row_write_done   <= 1'b0;
    end else begin
      if (row_read_start) begin
        row_read_issue <= 1'b1;
        row_read_word  <= '0;
      end else if (row_read_issue) begin
        row_read_word <= row_read_word + 1'b1;
        if (row_read_word == 3'(ROW_WORDS - 1)) row_read_issue <= 1'b0;
      end
      row_read_capture      <= row_read_issue;
      row_read_capture_word <= row_read_word;
      row_read_done         <= row_read_capture && row_read_capture_word == 3'(ROW_WORDS - 1);

      if (row_write_start) begin
        row_write_issue <= 1'b1;
        row_write_word  <= '0;
      end else if (row_write_issue) begin
        row_write_word <= row_write_word + 1'b1;
        if (row_write_word == 3'(ROW_WORDS - 1)) row_write_issue <= 1'b0;
      end
      row_write_done <= row_write_issue && row_write_word == 3'(ROW_WORDS - 1);
    end
    for (int w = 0; w < ROW_WORDS; w++)
      if (row_read_capture && row_read_capture_word == 3'(w)) operand_bits[w * WORD_W +: WORD_W] <= union_read_data;
  end

  // ==========================================================================
  // Release scan
  // ==========================================================================
  // facing mask and last edge time of each row, kept beside the block RAM
  // copy so the scan reads one row every cycle
  logic [CHIPS-1:0]        scan_facing [ROWS];
  logic [STAMP_W-1:0]      scan_last   [ROWS];
  logic                    scan_write;
  logic [ROW_ID_W-1:0]     scan_pointer;
  logic                    scan_ready;
  logic                    release_due;
  logic [ROW_ID_W-1:0]     release_row;
  logic                    quiet;

  always_ff @(posedge clk)
    if (scan_write) begin
      scan_facing[target] <= merged.meta.facing;
      scan_last[target]   <= merged.meta.edge_last;
    end

  always_comb begin
    scan_ready = row_state[scan_pointer] == ROW_OPEN || row_state[scan_pointer] == ROW_DROPPED;
    for (int f = 0; f < CHIPS; f++)
      if (scan_facing[scan_pointer][f] &&
          !later(mark_floor[f], scan_last[scan_pointer]))
        scan_ready = 1'b0;
  end

  // A decision is kept only from a cycle that changes no row, so it still
  // holds when the release starts.
  assign quiet      = step == S_WAIT || step == S_DECODE || step == S_DISPATCH || step == S_LOOKUP || step == S_DRAIN ||
                      step == S_EDGE_DONE;
  assign release_go = release_due && !keep && fragment_step == F_BETWEEN;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_pointer <= '0;
      release_due  <= 1'b0;
    end else begin
      release_due <= scan_ready && quiet;
      release_row <= scan_pointer;
      if (!scan_ready) scan_pointer <= scan_pointer + 1'b1;
    end
  end

  // ==========================================================================
  // Fragment being received
  // ==========================================================================
  logic [BUFFER_W:0]       edge_count;
  logic                    fragment_blocked;
  logic [STAMP_W-1:0]      block_stamp;
  logic                    fragment_poisoned;
  logic                    fragment_split;
  logic [CHIPS-1:0]        fragment_facing;
  logic [STAMP_W-1:0]      fragment_first;
  logic [STAMP_W-1:0]      fragment_last;
  logic [Q_W-1:0]          fragment_q;
  logic [SIZE_W-1:0]       fragment_size;
  logic [7:0]              fragment_flags;
  logic [SX_W-1:0]         fragment_sx;
  logic [SY_W-1:0]         fragment_sy;
  logic [ST_W-1:0]         fragment_st;
  logic [ROWS-1:0]         touched;
  logic                    word_blocked;
  logic                    blackout_touch;
  logic                    drop_fragment;
  logic                    buffer_overflow;

  // other engines under a blackout that this word falls into
  always_comb begin
    blackout_touch = 1'b0;
    for (int e = 0; e < CHIPS; e++)
      if (blackout[e] && 3'(e) != chip && !later(word_stamp, blackout_stamp[e] + window) &&
          epoch_of(word_stamp) == epoch_of(blackout_stamp[e]))
        blackout_touch = 1'b1;
  end

  // fragment size in its chip's slot
  logic [CHIPS*CHIP_HITS_W-1:0] chip_size;

  always_comb
    for (int c = 0; c < CHIPS; c++)
      chip_size[c * CHIP_HITS_W +: CHIP_HITS_W] = chip == 3'(c) ? fragment_size : '0;

  // edge hits of the fragment, for the entries written at commit
  logic                    buffer_write;
  logic [BUFFER_W-1:0]     buffer_read_address;
  logic [X_W+Y_W+STAMP_W-1:0] buffer_read_data;
  logic [BUFFER_W:0]       rewrite_index;
  logic [X_W-1:0]          rewrite_x;
  logic [Y_W-1:0]          rewrite_y;
  logic [STAMP_W-1:0]      rewrite_stamp;
  item_t                   rewrite_column;
  item_t                   rewrite_row;

  assign buffer_write        = step == S_EDGE_DONE && !edge_count[BUFFER_W];
  assign buffer_read_address = rewrite_index[BUFFER_W-1:0];
  assign {rewrite_x, rewrite_y, rewrite_stamp} = buffer_read_data;
  assign rewrite_column      = lookup_item(rewrite_x, rewrite_y, 4'd0);
  assign rewrite_row         = lookup_item(rewrite_x, rewrite_y, 4'd1);

  merge_ram #(.WIDTH(X_W + Y_W + STAMP_W), .DEPTH(BUFFER), .ADDR_W(BUFFER_W)) fragment_buffer (
    .clk           (clk),
    .write_enable  (buffer_write),
    .write_address (edge_count[BUFFER_W-1:0]),
    .write_data    ({word_x, word_y, word_stamp}),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  // ==========================================================================
  // Merge arithmetic
  // ==========================================================================
  union_t                  fragment_union;
  logic                    accumulator_later;
  logic [TIME_W-1:0]       first_difference;
  logic [TIME_W-1:0]       delta;
  logic [ST_W-1:0]         product;
  logic [ST_W-1:0]         multiplicand;
  logic [DELTA_W-1:0]      multiplier;
  logic                    delta_wide;
  union_t                  sum;

  always_comb begin
    fragment_union                  = '0;
    fragment_union.meta.facing      = fragment_facing;
    fragment_union.meta.members     = chip_bit(chip);
    fragment_union.meta.edge_first  = fragment_first;
    fragment_union.meta.edge_last   = fragment_last;
    fragment_union.sums.q           = fragment_q;
    fragment_union.sums.sx          = fragment_sx;
    fragment_union.sums.sy          = fragment_sy;
    fragment_union.sums.st          = fragment_st;
    fragment_union.sums.size        = fragment_size;
    fragment_union.sums.t_first     = word_time;
    fragment_union.sums.t_last      = word[63:32];
    fragment_union.sums.flags       = fragment_flags | (fragment_split ? 8'(1 << FLAG_SPLIT) : 8'd0);
    fragment_union.sums.chip_hits   = chip_size;
  end

  assign first_difference  = merged.sums.t_first - operand.sums.t_first;
  assign accumulator_later = !first_difference[TIME_W-1] && first_difference != '0;
  assign delta             = accumulator_later ? first_difference : TIME_W'(0) - first_difference;

  // sums of merged and operand, each add held at its field maximum
  logic [Q_W:0]            q_sum;
  logic [SX_W:0]           sx_sum;
  logic [SY_W:0]           sy_sum;
  logic [ST_W+1:0]         st_sum;
  logic [SIZE_W:0]         size_sum;
  logic [TIME_W-1:0]       last_difference;
  logic                    saturated;
  logic [CHIPS*CHIP_HITS_W-1:0] merged_hits;
  logic [CHIPS*CHIP_HITS_W-1:0] operand_hits;
  logic [CHIPS*CHIP_HITS_W-1:0] hits_sum;

  always_comb begin
    q_sum           = {1'b0, merged.sums.q} + {1'b0, operand.sums.q};
    sx_sum          = {1'b0, merged.sums.sx} + {1'b0, operand.sums.sx};
    sy_sum          = {1'b0, merged.sums.sy} + {1'b0, operand.sums.sy};
    st_sum          = {2'b0, merged.sums.st} + {2'b0, operand.sums.st} + {2'b0, product};
    size_sum        = {1'b0, merged.sums.size} + {1'b0, operand.sums.size};
    last_difference = merged.sums.t_last - operand.sums.t_last;
    saturated       = q_sum[Q_W] || sx_sum[SX_W] || sy_sum[SY_W] || st_sum[ST_W+1:ST_W] != '0 ||
                      size_sum[SIZE_W] || delta_wide;

    sum              = merged;
    sum.sums.q       = q_sum[Q_W] ? '1 : q_sum[Q_W-1:0];
    sum.sums.sx      = sx_sum[SX_W] ? '1 : sx_sum[SX_W-1:0];
    sum.sums.sy      = sy_sum[SY_W] ? '1 : sy_sum[SY_W-1:0];
    sum.sums.st      = (st_sum[ST_W+1:ST_W] != '0 || delta_wide) ? '1 : st_sum[ST_W-1:0];
    sum.sums.size    = size_sum[SIZE_W] ? '1 : size_sum[SIZE_W-1:0];
    sum.sums.t_first = accumulator_later ? operand.sums.t_first : merged.sums.t_first;
    sum.sums.t_last  = last_difference[TIME_W-1] ? operand.sums.t_last : merged.sums.t_last;
    sum.sums.flags   = merged.sums.flags | operand.sums.flags | (saturated ? 8'(1 << FLAG_SATURATED) : 8'd0);
    merged_hits  = merged.sums.chip_hits;
    operand_hits = operand.sums.chip_hits;
    for (int c = 0; c < CHIPS; c++)
      hits_sum[c * CHIP_HITS_W +: CHIP_HITS_W] = merged_hits[c * CHIP_HITS_W +: CHIP_HITS_W] +
                                                 operand_hits[c * CHIP_HITS_W +: CHIP_HITS_W];
    sum.sums.chip_hits = hits_sum;
    sum.meta.facing     = merged.meta.facing | operand.meta.facing;
    sum.meta.members    = merged.meta.members | operand.meta.members;
    sum.meta.edge_first = later(merged.meta.edge_first, operand.meta.edge_first) ?
                          operand.meta.edge_first : merged.meta.edge_first;
    sum.meta.edge_last  = later(operand.meta.edge_last, merged.meta.edge_last) ?
                          operand.meta.edge_last : merged.meta.edge_last;
  end

  // ==========================================================================
  // Released record
  // ==========================================================================
  cluster_t                record;
  logic [CHIPS-1:0]        members;

  logic [7:0]              record_flags;

  always_comb begin
    members      = operand.meta.members;
    record_flags = operand.sums.flags;
    if ((members & (members - 1'b1)) != '0)                 record_flags[FLAG_SEAM]     = 1'b1;
    if ((degraded & (members | operand.meta.facing)) != '0) record_flags[FLAG_DEGRADED] = 1'b1;
    if (row_split[operand_row])                             record_flags[FLAG_SPLIT]    = 1'b1;
    record       = operand.sums;
    record.flags = record_flags;
  end

  // ==========================================================================
  // Word order
  // ==========================================================================
  logic                    expected;
  logic                    stale;
  logic [TICK_W-1:0]       mark_step;
  logic [ITEMS-1:0]        items_valid;

  assign mark_step = word[TICK_W-1:0] - watermark[chip];

  always_comb begin
    case (kind)
      KIND_EDGE:                           expected = fragment_step == F_BETWEEN || fragment_step == F_EDGES;
      KIND_POISON, KIND_WMARK, KIND_DOWN:  expected = fragment_step == F_BETWEEN;
      KIND_SUM_Q:                          expected = fragment_step == F_EDGES;
      KIND_SUM_X:                          expected = fragment_step == F_SUM_X;
      KIND_SUM_Y:                          expected = fragment_step == F_SUM_Y;
      KIND_SUM_T:                          expected = fragment_step == F_SUM_T;
      KIND_FRAG_END:                       expected = fragment_step == F_END;
      default:                             expected = 1'b0;
    endcase
    stale = ((kind == KIND_EDGE || kind == KIND_POISON) && later(chip_mark, word_stamp)) ||
            (kind == KIND_WMARK && mark_step[TICK_W-1]);

    fragment_next = F_BETWEEN;
    if (expected && !stale)
      case (kind)
        KIND_EDGE:  fragment_next = F_EDGES;
        KIND_SUM_Q: fragment_next = F_SUM_X;
        KIND_SUM_X: fragment_next = F_SUM_Y;
        KIND_SUM_Y: fragment_next = F_SUM_T;
        KIND_SUM_T: fragment_next = F_END;
        default:    fragment_next = F_BETWEEN;
      endcase

    for (int i = 0; i < ITEMS; i++)
      items_valid[i] = item_exists(word_x, word_y, 4'(i));
  end

  // decode registered a cycle ahead of the dispatch
  logic                    expected_held;
  logic                    stale_held;
  logic                    blackout_held;
  logic [ITEMS-1:0]        items_held;

  always_ff @(posedge clk) begin
    expected_held <= expected;
    stale_held    <= stale;
    blackout_held <= blackout_touch;
    items_held    <= items_valid;
    fragment_held <= fragment_next;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [ENTRY_ADDR_W:0]   sweep;
  logic [ROW_ID_W-1:0]     blackout_pointer;
  logic [2:0]              blackout_chip;
  logic [ROWS-1:0]         free_rows;
  logic [ROWS-1:0]         same_root;
  logic [2:0]              clear_chip;
  logic                    clear_ready;

  always_comb
    for (int r = 0; r < ROWS; r++) begin
      free_rows[r] = row_state[r] == ROW_FREE;
      same_root[r] = row_state[r] != ROW_FREE && row_root[r] == operand_row;
    end

  // The lowest free and lowest touched rows are found a cycle ahead, which
  // takes the priority encoders off the row enables. Neither set changes in
  // the cycle before they are used.
  logic [ROW_ID_W-1:0]     free_row;
  logic                    free_any;
  logic [ROW_ID_W-1:0]     touched_row;
  logic                    touched_any;

  always_ff @(posedge clk) begin
    free_row    <= lowest_row(free_rows);
    free_any    <= free_rows != '0;
    touched_row <= lowest_row(touched);
    touched_any <= touched != '0;
  end

  // blackout clearing, one engine per cycle
  always_comb begin
    clear_ready = blackout[clear_chip];
    for (int f = 0; f < CHIPS; f++)
      if (3'(f) != clear_chip &&
          !later(mark_floor[f], blackout_stamp[clear_chip]))
        clear_ready = 1'b0;
  end

  logic [STAMP_W-1:0]      raised_stamp;
  assign raised_stamp = (blackout[chip] && later(blackout_stamp[chip], block_stamp)) ?
                        blackout_stamp[chip] : block_stamp;

  always_comb begin
    main_write         = 1'b0;
    main_write_address = probe_address;
    main_write_data    = '0;
    row_read_start     = 1'b0;
    row_write_start    = 1'b0;
    scan_write         = 1'b0;

    // own entries take the hit as poison at once and become union entries
    // at commit, so a repeated pixel in one fragment finds its first hit
    if (probe_valid && probe_own && enterable) begin
      main_write             = 1'b1;
      main_write_data.valid  = 1'b1;
      main_write_data.poison = 1'b1;
      main_write_data.stamp  = word_stamp;
    end

    case (step)
      S_INIT: begin
        main_write         = 1'b1;
        main_write_address = sweep[ENTRY_ADDR_W-1:0];
      end
      S_DROP_NEXT:     row_read_start = touched_any;
      S_MERGE_NEXT:    row_read_start = touched_any;
      S_BLACKOUT_NEXT: row_read_start = row_state[blackout_pointer] == ROW_OPEN;
      S_WAIT:          row_read_start = release_go && row_state[release_row] == ROW_OPEN;
      S_WRITE_ROW: begin
        row_write_start = 1'b1;
        scan_write      = 1'b1;
      end
      S_REWRITE_COLUMN, S_REWRITE_ROW: begin
        main_write             = step == S_REWRITE_COLUMN ? rewrite_column.valid : rewrite_row.valid;
        main_write_address     = step == S_REWRITE_COLUMN ? rewrite_column.address : rewrite_row.address;
        main_write_data.valid  = 1'b1;
        main_write_data.row    = target;
        main_write_data.stamp  = rewrite_stamp;
      end
      default: ;
    endcase
  end

  always_comb begin
    row_read_index = operand_row;
    case (step)
      S_DROP_NEXT, S_MERGE_NEXT: row_read_index = touched_row;
      S_BLACKOUT_NEXT:           row_read_index = blackout_pointer;
      S_WAIT:                    row_read_index = release_row;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    overload_add <= '0;

    if (row_read_start) operand_row <= row_read_index;

    // ---------------------------------------------------------------- lookup pipeline
    fetch_valid   <= step == S_LOOKUP && item.valid;
    fetch_own     <= item.own;
    fetch_address <= item.address;
    probe_valid   <= fetch_valid;
    probe_own     <= fetch_own;
    probe_address <= fetch_address;
    touch_valid   <= 1'b0;
    touch_split   <= 1'b0;
    touch_row     <= map_read_data.row;
    if (probe_valid) begin
      if (probe_own && !enterable) begin
        word_blocked <= 1'b1;
      end
      if (!probe_own && map_read_data.valid && in_window) begin
        if (!same_epoch) begin
          fragment_split <= 1'b1;
          touch_split    <= !map_read_data.poison;
        end else if (map_read_data.poison) begin
          if (!poison_word) fragment_poisoned <= 1'b1;
        end else begin
          touch_valid <= 1'b1;
        end
      end
    end
    // root and its state are read in separate cycles
    root_valid <= touch_valid;
    root_split <= touch_split;
    touch_root <= row_root[touch_row];
    if (root_valid || root_split) begin
      if (row_state[touch_root] == ROW_DROPPED && root_valid && !poison_word)
        fragment_poisoned <= 1'b1;
      if (row_state[touch_root] == ROW_OPEN) begin
        if (root_valid) touched[touch_root]   <= 1'b1;
        if (root_split) row_split[touch_root] <= 1'b1;
      end
    end

    // ---------------------------------------------------------------- blackout clearing
    clear_chip <= clear_chip + 1'b1;
    if (clear_ready) blackout[clear_chip] <= 1'b0;

    if (frame_start) degraded <= '0;

    if (out_valid && out_ready) out_valid <= 1'b0;

    case (step)
      S_INIT: begin
        sweep <= sweep + 1'b1;
        if (sweep == (ENTRY_ADDR_W + 1)'(ENTRIES - 1)) step <= S_WAIT;
      end

      // ---------------------------------------------------------------- words
      S_WAIT: begin
        if (release_go) begin
          operand_row <= release_row;
          if (row_state[release_row] == ROW_OPEN) step <= S_RELEASE_READ;
          else                                    step <= S_RELEASE_FREE;
        end else if (accept) begin
          step <= S_DECODE;
        end
      end

      S_DECODE: step <= S_DISPATCH;

      S_DISPATCH: begin
        step          <= S_WAIT;
        fragment_step <= fragment_held;
        if (!expected_held || stale_held) begin
          protocol_error <= 1'b1;
          if (fragment_step >= F_SUM_X) overload_add <= chip_size;
        end
        if (kind == KIND_DOWN) degraded[chip] <= 1'b1;
        if (expected_held && !stale_held) begin
          case (kind)
            KIND_EDGE, KIND_POISON: begin
              if (fragment_step == F_BETWEEN) begin
                touched           <= '0;
                fragment_poisoned <= 1'b0;
                fragment_split    <= 1'b0;
                fragment_blocked  <= 1'b0;
                buffer_overflow   <= 1'b0;
                fragment_facing   <= '0;
                edge_count        <= '0;
              end
              if (kind == KIND_EDGE && blackout_held) fragment_poisoned <= 1'b1;
              poison_word  <= kind == KIND_POISON;
              word_blocked <= 1'b0;
              items_left   <= items_held;
              step         <= S_LOOKUP;
            end
            KIND_SUM_Q: begin
              fragment_q     <= word[Q_W-1:0];
              fragment_size  <= word[41:26];
              fragment_flags <= word[49:42];
            end
            KIND_SUM_X:    fragment_sx <= word[SX_W-1:0];
            KIND_SUM_Y:    fragment_sy <= word[SY_W-1:0];
            KIND_SUM_T:    fragment_st <= word[ST_W-1:0];
            KIND_FRAG_END: step <= S_COMMIT;
            KIND_WMARK:    watermark[chip] <= word[TICK_W-1:0];
            default: ;
          endcase
        end
      end

      // ---------------------------------------------------------------- edge and poison lookups
      S_LOOKUP: begin
        items_left[item_index] <= 1'b0;
        if ((items_left & ~(ITEMS'(1) << item_index)) == '0) step <= S_DRAIN;
      end

      S_DRAIN: if (!fetch_valid && !probe_valid && !touch_valid && !touch_split && !root_valid && !root_split) begin
        if (word_blocked) begin
          fragment_blocked <= 1'b1;
          block_stamp      <= (fragment_blocked && later(block_stamp, word_stamp)) ? block_stamp : word_stamp;
        end
        if (poison_word) begin
          drop_fragment    <= 1'b0;
          fragment_blocked <= word_blocked;
          block_stamp      <= word_stamp;
          step             <= S_DROP_NEXT;
        end else begin
          step <= S_EDGE_DONE;
        end
      end

      S_EDGE_DONE: begin
        if (edge_count[BUFFER_W]) buffer_overflow <= 1'b1;
        else                      edge_count      <= edge_count + 1'b1;
        fragment_facing <= fragment_facing | word_facing;
        if (edge_count == '0 || later(fragment_first, word_stamp)) fragment_first <= word_stamp;
        if (edge_count == '0 || later(word_stamp, fragment_last))  fragment_last  <= word_stamp;
        step <= S_WAIT;
      end

      // ---------------------------------------------------------------- commit
      S_COMMIT: begin
        merged <= fragment_union;
        if (fragment_poisoned || fragment_blocked || buffer_overflow) begin
          drop_fragment <= 1'b1;
          step          <= S_DROP_NEXT;
        end else if (!touched_any) begin
          if (!free_any) begin
            overload_add <= chip_size;
            step <= S_WAIT;
          end else begin
            target              <= free_row;
            row_state[free_row] <= ROW_OPEN;
            row_root[free_row]  <= free_row;
            row_split[free_row] <= 1'b0;
            step                <= S_WRITE_ROW;
          end
        end else begin
          target <= touched_row;
          step   <= S_MERGE_NEXT;
        end
      end

      // ---------------------------------------------------------------- drops
      S_DROP_NEXT: begin
        if (touched_any) begin
          touched[touched_row] <= 1'b0;
          step <= S_DROP_READ;
        end else begin
          step <= S_DROP_FINISH;
        end
      end

      S_DROP_READ: if (row_read_done) begin
        overload_add           <= operand.sums.chip_hits;
        row_state[operand_row] <= ROW_DROPPED;
        step                   <= S_DROP_NEXT;
      end

      S_DROP_FINISH: begin
        if (drop_fragment) overload_add <= chip_size;
        step <= S_WAIT;
        if (fragment_blocked) begin
          blackout[chip]       <= 1'b1;
          blackout_stamp[chip] <= raised_stamp;
          blackout_chip        <= chip;
          blackout_pointer     <= '0;
          step                 <= S_BLACKOUT_NEXT;
        end
      end

      // A new or raised blackout drops every open union with another chip's
      // edge hit that could lie beside the hit that was not entered.
      S_BLACKOUT_NEXT: begin
        if (row_state[blackout_pointer] == ROW_OPEN) begin
          step <= S_BLACKOUT_READ;
        end else begin
          blackout_pointer <= blackout_pointer + 1'b1;
          if (blackout_pointer == ROW_ID_W'(ROWS - 1)) step <= S_WAIT;
        end
      end

      S_BLACKOUT_READ: if (row_read_done) begin
        if ((operand.meta.members & ~chip_bit(blackout_chip)) != '0 &&
            !later(operand.meta.edge_first, blackout_stamp[blackout_chip] + window) &&
            epoch_of(operand.meta.edge_first) == epoch_of(blackout_stamp[blackout_chip])) begin
          overload_add           <= operand.sums.chip_hits;
          row_state[operand_row] <= ROW_DROPPED;
        end
        blackout_pointer <= blackout_pointer + 1'b1;
        if (blackout_pointer == ROW_ID_W'(ROWS - 1)) step <= S_WAIT;
        else                                         step <= S_BLACKOUT_NEXT;
      end

      // ---------------------------------------------------------------- merges
      S_MERGE_NEXT: begin
        if (touched_any) begin
          touched[touched_row] <= 1'b0;
          step <= S_MERGE_READ;
        end else begin
          step <= S_WRITE_ROW;
        end
      end

      S_MERGE_READ: if (row_read_done) begin
        if (operand_row != target) begin
          for (int r = 0; r < ROWS; r++)
            if (same_root[r]) row_root[r] <= target;
          row_state[operand_row] <= ROW_CHILD;
        end
        if (row_split[operand_row]) merged.sums.flags <= merged.sums.flags | 8'(1 << FLAG_SPLIT);
        product      <= '0;
        multiplicand <= ST_W'(accumulator_later ? merged.sums.q : operand.sums.q);
        multiplier   <= delta[DELTA_W-1:0];
        delta_wide   <= delta[TIME_W-1:DELTA_W] != '0;
        step         <= S_MERGE_MULTIPLY;
      end

      // shift and add, one bit of the time difference per cycle
      S_MERGE_MULTIPLY: begin
        if (multiplier[0]) product <= product + multiplicand;
        multiplicand <= multiplicand << 1;
        multiplier   <= multiplier >> 1;
        if (multiplier == '0) step <= S_MERGE_ADD;
      end

      S_MERGE_ADD: begin
        merged <= sum;
        step   <= S_MERGE_NEXT;
      end

      S_WRITE_ROW: step <= S_WRITE_WAIT;

      S_WRITE_WAIT: if (row_write_done) begin
        rewrite_index <= '0;
        step          <= S_REWRITE_READ;
      end

      // ---------------------------------------------------------------- edge entries
      S_REWRITE_READ:
        if (rewrite_index == edge_count) step <= S_WAIT;
        else                             step <= S_REWRITE_COLUMN;

      S_REWRITE_COLUMN: step <= S_REWRITE_ROW;

      S_REWRITE_ROW: begin
        rewrite_index <= rewrite_index + 1'b1;
        step          <= S_REWRITE_READ;
      end

      // ---------------------------------------------------------------- release
      S_RELEASE_READ: if (row_read_done) step <= S_RELEASE_OUT;

      S_RELEASE_OUT: if (!out_valid) begin
        out_data  <= record;
        out_valid <= 1'b1;
        step      <= S_RELEASE_FREE;
      end

      S_RELEASE_FREE: begin
        for (int r = 0; r < ROWS; r++)
          if (same_root[r]) row_state[r] <= ROW_FREE;
        step <= S_WAIT;
      end

      default: step <= S_WAIT;
    endcase

    if (rst) begin
      step           <= S_INIT;
      fragment_step  <= F_BETWEEN;
      sweep          <= '0;
      watermark      <= '0;
      degraded       <= '0;
      blackout       <= '0;
      for (int r = 0; r < ROWS; r++) row_state[r] <= ROW_FREE;
      row_split      <= '0;
      out_valid      <= 1'b0;
      overload_add   <= '0;
      protocol_error <= 1'b0;
      fetch_valid    <= 1'b0;
      probe_valid    <= 1'b0;
      touch_valid    <= 1'b0;
      touch_split    <= 1'b0;
      root_valid     <= 1'b0;
      root_split     <= 1'b0;
      clear_chip     <= '0;
    end
  end

  assign idle = step == S_WAIT && free_rows == '1 && !out_valid && fragment_step == F_BETWEEN;

endmodule
