// ============================================================================
// seam_merger.sv  --  joins engine fragments across chip seams
// ============================================================================
module seam_merger
  import ccu_pkg::*;
  import merge_pkg::*;
#(
  parameter int SPILL = 4
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic [WINDOW_W-1:0]             join_window,
  input  logic                            frame_start,
  input  logic [CHIPS-1:0]                lost,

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
  // True when a is later than b on the 16-bit stamp circle. Only the sign of
  // b - a is taken, so a lead of exactly half the circle also counts as
  // later, a distance that stamps held by the merger never reach.
  function automatic logic later(input logic [STAMP_W-1:0] a, input logic [STAMP_W-1:0] b);
    logic [STAMP_W-1:0] difference;
    difference = b - a;
    return difference[STAMP_W-1];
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
  typedef enum logic [5:0] {
    S_INIT, S_WAIT, S_DECODE, S_DISPATCH, S_SUMS, S_LOOKUP, S_SPILL, S_DRAIN, S_EDGE_DONE,
    S_COMMIT, S_APPLY, S_MERGE_NEXT, S_MERGE_READ, S_REROOT, S_REROOT_INFO, S_REROOT_TARGET,
    S_REWRITE_READ, S_REWRITE_WAIT, S_REWRITE_COLUMN, S_REWRITE_ROW,
    S_DROP_NEXT, S_DROP_ROW, S_DROP_HIGH, S_DROP_FINISH, S_BLACKOUT_SET,
    S_BLACKOUT_NEXT, S_BLACKOUT_READ, S_BLACKOUT_WAIT, S_BLACKOUT_LOW, S_BLACKOUT_HIGH, S_BLACKOUT_STEP,
    S_RELEASE_START, S_RELEASE_READ, S_RELEASE_WAIT, S_RELEASE_OUT, S_RELEASE_FREE, S_FREE_SWEEP,
    S_SETTLE
  } step_t;

  typedef enum logic [2:0] {
    F_BETWEEN, F_EDGES, F_SUM_X, F_SUM_Y, F_SUM_T, F_END
  } fragment_step_t;

  (* fsm_encoding = "one-hot" *)
  step_t                         step;
  fragment_step_t                fragment_step;
  fragment_step_t                fragment_next;
  fragment_step_t                fragment_held;

  logic [STAMP_W-1:0]            window;
  logic [ENTRY_ADDR_W:0]         sweep;
  logic [TICK_W-1:0]             watermark [CHIPS];
  logic [CHIPS-1:0][STAMP_W-1:0] mark_floor;
  logic [TICK_W-1:0]             chip_watermark;
  logic [CHIPS-1:0]              blackout;

  always_ff @(posedge clk) window <= STAMP_W'(join_window);

  // ==========================================================================
  // Engine streams
  // ==========================================================================
  logic [2:0]                    grant;
  logic                          keep;
  logic                          release_go;
  logic                          result_valid;
  logic                          writing;
  logic                          sums_next;
  logic                          sums_in_order;
  logic                          rewrite_last;
  logic                          accept;
  logic [WORD_W-1:0]             in_word;
  logic                          keep_next;
  logic                          accepted;
  logic [CHIPS-1:0]              candidates;
  logic [2:0]                    grant_next;
  logic                          grant_found;

  logic [WORD_W-1:0]             word;
  logic [3:0]                    kind;
  logic [2:0]                    chip;
  logic                          dispatch_returns;
  logic                          taking;

  // ---------------------------------------------------------------- watermark lane
  // Every engine sends a WMARK about once a tick, far more than the
  // sequencer could take beside the fragments. WMARK words are therefore
  // taken at the head of each stream in a lane of their own, every engine in
  // the same cycle, unless the sequencer still works on a word of that
  // engine. It also runs while another engine's fragment is open, because
  // an engine only starts a fragment in the cycle after its WMARK is taken.
  // A WMARK inside a fragment goes to the sequencer, which reports it. A
  // lower WMARK restarts the engine's time base (one per cycle, sequencer
  // waiting).
  logic [CHIPS-1:0]              lane_take;
  logic [CHIPS-1:0]              lane_held;
  logic [CHIPS-1:0]              lane_apply;
  logic [TICK_W-1:0]             held_value [CHIPS];
  logic [CHIPS-1:0]              lane_ready;
  logic [CHIPS-1:0]              lane_forward;
  logic [CHIPS-1:0]              lane_back;
  logic [2:0]                    restart_chip;
  logic [2:0]                    restart_next;
  logic [CHIPS-1:0]              back_seen;
  logic [CHIPS-1:0]              restart_left;
  logic                          restart_seen;
  logic                          restart_take;
  logic [STAMP_W-1:0]            restart_floor;
  logic [CHIPS-1:0]              sequencer_valid;
  logic [CHIPS-1:0][TICK_W-1:0]  lane_value;
  logic [CHIPS-1:0]              lane_mark;
  logic                          stream_open;
  logic                          chip_done;
  logic                          background;
  logic                          joining;
  logic                          touched_single;

  for (genvar e = 0; e < CHIPS; e++) begin : g_lane
    assign lane_value[e] = engine_word[e][TICK_W-1:0];
    assign lane_mark[e]  = engine_word[e][WORD_W-1 -: 4] == KIND_WMARK;
  end

  // A WMARK is taken into a holding register in one cycle and applied from
  // it in a later one, which keeps the compare off the ready outputs. A
  // lower WMARK is applied only while the sequencer waits, and an engine
  // with a WMARK held gives no other word until it is applied.
  always_comb
    for (int e = 0; e < CHIPS; e++)
      lane_ready[e] = !rst && step != S_INIT && engine_valid[e] && lane_mark[e] && !lane_held[e] &&
                      !(chip == 3'(e) && !chip_done);

  assign lane_take = lane_ready;

  always_comb begin
    for (int e = 0; e < CHIPS; e++) begin
      logic [TICK_W-1:0] lane_step;
      lane_step       = held_value[e] - watermark[e];
      lane_forward[e] = !lane_step[TICK_W-1];
    end
    lane_back    = lane_held & ~lane_forward;
    restart_take = restart_seen && step == S_WAIT;
    lane_apply   = (lane_held & lane_forward) | (restart_take ? chip_bit(restart_chip) : '0);
    restart_left = back_seen & lane_held;
    restart_next = '0;
    for (int e = CHIPS - 1; e >= 0; e--)
      if (restart_left[e]) restart_next = 3'(e);
  end

  // A lower WMARK stays held until it is applied, so its compare and its
  // pick are registered in turn.
  always_ff @(posedge clk) begin
    back_seen     <= rst ? '0 : lane_back;
    restart_seen  <= !rst && restart_left != '0 && !restart_take;
    restart_chip  <= restart_next;
    restart_floor <= stamp_of(held_value[restart_next]) - window;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < CHIPS; e++) begin
      if (lane_take[e]) held_value[e] <= lane_value[e];
      if (rst)               lane_held[e] <= 1'b0;
      else if (lane_take[e]) lane_held[e] <= 1'b1;
      else if (lane_apply[e]) lane_held[e] <= 1'b0;
    end
  end

  // The engine of the last word is done once its word or fragment is, a
  // fresh row's edge entries and background writes included.
  assign chip_done = fragment_step == F_BETWEEN &&
                     (step == S_WAIT || (background && (step == S_REWRITE_COLUMN || step == S_REWRITE_ROW)));

  // The sequencer sees a WMARK only inside a fragment, where it is an error.
  assign sequencer_valid = engine_valid & ~(lane_mark & {CHIPS{!stream_open}}) & ~lane_held;

  always_ff @(posedge clk)
    if (rst)         stream_open <= 1'b0;
    else if (accept) stream_open <= in_word[WORD_W-1 -: 4] == KIND_EDGE ||
                                    (stream_open && in_word[WORD_W-1 -: 4] != KIND_FRAG_END);

  // The word is picked with a one-hot grant, which maps to fewer LUTs than
  // an eight-way select.
  logic [CHIPS-1:0]              grant_hot;

  always_comb begin
    in_word = '0;
    for (int e = 0; e < CHIPS; e++)
      if (grant_hot[e]) in_word = in_word | engine_word[e];
  end

  // A word is taken while waiting, or while the previous word is dispatched
  // when nothing follows its dispatch. The grant moves on in the cycle after
  // a word is taken, judged from the registered word, which keeps the input
  // select off the grant. No word is taken in that cycle.
  assign taking         = (step == S_WAIT || (step == S_DISPATCH && dispatch_returns) ||
                           (step == S_EDGE_DONE && !result_valid && !writing) || (step == S_SUMS && sums_next) ||
                           rewrite_last) && !release_go && !rst;
  assign accept         = taking && sequencer_valid[grant];
  assign engine_ready   = (accept ? chip_bit(grant) : '0) | lane_take;
  assign keep_next      = kind != KIND_FRAG_END && (kind == KIND_EDGE || fragment_step != F_BETWEEN);

  // rotating pick, starting after the current grant
  always_comb begin
    candidates  = sequencer_valid & ~(accepted ? chip_bit(grant) : '0);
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
      grant     <= '0;
      grant_hot <= CHIPS'(1);
      keep      <= 1'b0;
      accepted  <= 1'b0;
    end else begin
      accepted <= accept;
      if (accepted)                           keep <= keep_next;
      else if (step == S_DISPATCH && !accept) keep <= fragment_held != F_BETWEEN;
      if (grant_found && ((accepted && !keep_next) || (!accepted && !keep && !sequencer_valid[grant]))) begin
        grant     <= grant_next;
        grant_hot <= chip_bit(grant_next);
      end
    end
    if (accept) begin
      word <= in_word;
      chip <= grant;
    end
  end

  // word fields
  logic [X_W-1:0]       word_x;
  logic [Y_W-1:0]       word_y;
  logic [STAMP_W-1:0]   word_stamp;
  logic [CHIPS-1:0]     word_facing;
  logic [CHIPS-1:0]     facing_held;
  logic [STAMP_W-1:0]   chip_mark;
  logic                 mark_word;

  assign kind        = word[WORD_W-1 -: 4];
  assign word_y      = word[40:32];
  assign word_x      = word[50:41];
  assign word_stamp  = word[FINE_W +: STAMP_W];
  assign word_facing = facing_chips(word_x, word_y);
  assign chip_mark   = stamp_of(chip_watermark);

  // ==========================================================================
  // Edge map
  // ==========================================================================
  logic                    map_write;
  logic [ENTRY_ADDR_W-1:0] map_write_address;
  entry_t                  map_write_data;
  logic [ENTRY_ADDR_W-1:0] map_read_address;
  entry_t                  map_ram_data;
  entry_t                  map_read_data;

  // The map is split at entry 4096, so the first eight seams fill block RAMs
  // four bits wide at full depth and only one two-way select follows them.
  // A single 5120-deep RAM would be stacked by depth behind a wider select.
  localparam int MAIN_ENTRIES = 4096;

  entry_t                  main_data;
  entry_t                  tail_data;
  logic                    tail_read;

  merge_ram #(.WIDTH(ENTRY_W), .DEPTH(MAIN_ENTRIES), .ADDR_W(ENTRY_ADDR_W - 1)) edge_map (
    .clk           (clk),
    .write_enable  (map_write && !map_write_address[ENTRY_ADDR_W-1]),
    .write_address (map_write_address[ENTRY_ADDR_W-2:0]),
    .write_data    (map_write_data),
    .read_address  (map_read_address[ENTRY_ADDR_W-2:0]),
    .read_data     (main_data)
  );

  merge_ram #(.WIDTH(ENTRY_W), .DEPTH(ENTRIES - MAIN_ENTRIES), .ADDR_W(ENTRY_ADDR_W - 3)) edge_map_tail (
    .clk           (clk),
    .write_enable  (map_write && map_write_address[ENTRY_ADDR_W-1]),
    .write_address (map_write_address[ENTRY_ADDR_W-4:0]),
    .write_data    (map_write_data),
    .read_address  (map_read_address[ENTRY_ADDR_W-4:0]),
    .read_data     (tail_data)
  );

  always_ff @(posedge clk) tail_read <= map_read_address[ENTRY_ADDR_W-1];

  assign map_ram_data = tail_read ? tail_data : main_data;

  // The block RAM output is registered once more, so the compares start
  // from a flip-flop rather than from the slow RAM output. A spilled entry
  // enters the lookup at the same register.
  logic                    fetch_spill;
  entry_t                  fetch_spill_entry;
  logic                    map_generation;
  logic                    entry_live;

  always_ff @(posedge clk) map_read_data <= fetch_spill ? fetch_spill_entry : map_ram_data;

  assign entry_live = map_read_data.valid && map_read_data.generation == map_generation;

  // Settled: every facing chip has a watermark past the entry's time + W.
  // Each engine's watermark stamp less W is kept from its last WMARK, so no
  // adder follows the RAM.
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
  item_t                   lookup;
  logic                    poison_word;

  // The word's stamp and facing chips travel with its items, so the next
  // word can be taken before the lookups drain.
  logic [STAMP_W-1:0]      lookup_stamp;
  logic [STAMP_W-1:0]      fetch_stamp;
  logic [STAMP_W-1:0]      probe_stamp;
  logic [CHIPS-1:0]        lookup_facing;
  logic [CHIPS-1:0]        fetch_facing;
  logic [CHIPS-1:0]        probe_facing;
  logic                    touch_settle;
  logic                    blocked_hit;
  logic [STAMP_W-1:0]      blocked_stamp;
  logic                    lookup_busy;
  logic                    early_done;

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

  assign distance   = probe_stamp - map_read_data.stamp;
  // |distance| <= W, with W below 16
  assign in_window  = (distance[STAMP_W-1:4] == '0 && distance[3:0] <= window[3:0]) ||
                      (distance[STAMP_W-1:4] == '1 && 5'(distance[3:0]) + 5'(window[3:0]) >= 5'd16);
  assign same_epoch = epoch_of(probe_stamp) == epoch_of(map_read_data.stamp);
  assign enterable  = !entry_live || settled;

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
  logic                    write_possible;
  logic                    own_write;
  logic [ENTRY_ADDR_W-1:0] own_address;
  logic [STAMP_W-1:0]      own_stamp;
  logic                    clear_go;
  logic [ENTRY_ADDR_W-1:0] main_write_address;
  entry_t                  main_write_data;
  logic [X_W+Y_W-1:0]      scrub_pixel;

  assign scrub_read  = step != S_INIT && !lookup.valid && !clear_pending && !scrub_fetch && !scrub_probe;
  assign scrub_pixel = entry_pixel(scrub_pointer);

  assign map_read_address  = lookup.valid ? lookup.address : scrub_pointer;
  // The scrubber yields to any cycle in which the merger may write, which
  // keeps the settled compare of an own entry off the scrubber's logic.
  assign write_possible    = own_write || step == S_INIT || step == S_REWRITE_COLUMN ||
                             step == S_REWRITE_ROW;
  assign clear_go          = clear_pending && !write_possible;
  assign map_write         = main_write || clear_go;
  assign map_write_address = clear_go ? clear_address : main_write_address;
  assign map_write_data    = clear_go ? '0 : main_write_data;
  assign settle_facing     = probe_valid ? probe_facing : scrub_facing;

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
        fetch_overwritten   <= write_possible && main_write_address == scrub_pointer;
        scrub_pointer       <= scrub_pointer == ENTRY_ADDR_W'(ENTRIES - 1) ? '0 : scrub_pointer + 1'b1;
      end
      scrub_address     <= fetch_scrub_address;
      scrub_facing      <= fetch_scrub_facing;
      scrub_overwritten <= fetch_overwritten || (write_possible && main_write_address == fetch_scrub_address);
      if (scrub_probe && map_read_data.valid && (settled || !entry_live) && !scrub_overwritten &&
          !(write_possible && main_write_address == scrub_address)) begin
        clear_pending <= 1'b1;
        clear_address <= scrub_address;
      end
      if (clear_go || (clear_pending && write_possible && main_write_address == clear_address))
        clear_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Row tables in distributed RAM
  // ==========================================================================
  // Every row names its root. A merge repoints the rows of the absorbed
  // root in a sweep over all 64 rows, and the release of a root with
  // absorbed rows frees them in a second sweep. Both are rare, and a
  // one-row write per cycle keeps the tables in distributed RAM.
  logic [ROW_ID_W-1:0]     root_of   [ROWS];
  row_info_t               info_of   [ROWS];
  logic [ROW_ID_W-1:0]     free_list [ROWS];

  logic                    root_write;
  logic [ROW_ID_W-1:0]     root_write_row;
  logic [ROW_ID_W-1:0]     root_write_data;
  logic                    info_write;
  logic [ROW_ID_W-1:0]     info_write_row;
  row_info_t               info_write_data;
  logic                    free_push;
  logic [ROW_ID_W-1:0]     free_push_row;
  logic                    free_pop;

  logic [ROW_ID_W-1:0]     free_head;
  logic [ROW_ID_W-1:0]     free_tail;
  logic [ROW_ID_W:0]       free_count;
  logic [ROW_ID_W-1:0]     free_row;
  logic [ROW_ID_W-1:0]     scan_pointer;
  logic                    quiet;
  logic                    scan_quiet;
  logic                    leave_busy;

  logic [ROW_ID_W-1:0]     target;
  logic [ROW_ID_W-1:0]     operand_row;
  logic [ROW_ID_W-1:0]     sweep_row;
  logic [ROW_ID_W-1:0]     info_address;
  row_info_t               info_touch;
  row_info_t               info_row;
  logic [ROW_ID_W-1:0]     sweep_root;
  logic                    sweeping;
  logic                    sweep_match;
  logic [ROW_ID_W-1:0]     sweep_match_row;
  logic                    sweep_last;

  always_ff @(posedge clk) begin
    if (root_write) root_of[root_write_row]   <= root_write_data;
    if (info_write) info_of[info_write_row]   <= info_write_data;
    if (free_push)  free_list[free_tail]      <= free_push_row;
  end

  // Lookups, sweeps and the sequencer never need a table in the same cycle,
  // so they share one read port. The release scan reads the row table
  // through a port of its own, which keeps the step off the read address.
  logic [ROW_ID_W-1:0]     root_address;
  logic [ROW_ID_W-1:0]     root_read;
  logic                    touch_busy;
  row_info_t               info_read;

  // Sweeps compare one row's root per cycle and act on it in the next.
  assign sweeping     = step == S_REROOT || step == S_FREE_SWEEP;
  assign root_address = sweeping ? sweep_row : touch_row;

  always_ff @(posedge clk) begin
    sweep_match     <= sweeping && sweep_root == operand_row;
    sweep_match_row <= sweep_row;
    sweep_last      <= sweeping && sweep_row == ROW_ID_W'(ROWS - 1);
  end
  assign root_read    = root_of[root_address];
  assign sweep_root   = root_read;

  assign touch_busy   = root_valid || root_split;
  assign info_address = touch_busy ? touch_root : operand_row;
  assign info_read    = info_of[info_address];
  assign info_touch   = info_read;
  assign info_row     = info_read;
  assign free_row     = free_list[free_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      free_head  <= '0;
      free_tail  <= '0;
      free_count <= '0;
    end else begin
      if (free_push) free_tail <= free_tail + 1'b1;
      if (free_pop)  free_head <= free_head + 1'b1;
      if (free_push && !free_pop) free_count <= free_count + 1'b1;
      if (free_pop && !free_push) free_count <= free_count - 1'b1;
    end
  end

  logic                    release_due;
  logic [ROW_ID_W-1:0]     release_row;
  logic [WORD_W-1:0]       result;

  // A decision is kept only from a cycle that changes no row, so it still
  // holds when the release starts.
  assign quiet      = step == S_WAIT || step == S_DECODE || step == S_DISPATCH || step == S_SUMS || step == S_LOOKUP || step == S_SPILL || step == S_DRAIN ||
                      step == S_EDGE_DONE;
  // A release may come between the words of a fragment. A union that may be
  // released cannot be touched by it, because the sending engine's
  // watermark already lies past the union's last edge time + W.


  // ==========================================================================
  // Spill store
  // ==========================================================================
  // An own entry that is still unsettled when its pixel fires again moves
  // here, so that the map can take the new hit while facing lookups still
  // see the old one. Only a full store blocks the hit.
  localparam int SPILL_W = SPILL > 1 ? $clog2(SPILL) : 1;

  logic [SPILL-1:0]        spill_valid;
  logic [ROW_ID_W-1:0]     spill_row   [SPILL];
  logic [STAMP_W-1:0]      spill_stamp [SPILL];
  logic [X_W-1:0]          spill_x     [SPILL];
  logic [Y_W-1:0]          spill_y     [SPILL];
  logic                    spill_room;
  logic [SPILL_W-1:0]      spill_free;
  logic [SPILL-1:0]        spill_left;
  logic [SPILL_W-1:0]      spill_pick;
  logic                    spill_adjacent;
  logic [SPILL_W-1:0]      spill_check;
  logic                    spill_settled;
  logic                    spill_insert;
  logic                    spill_flush;
  logic [X_W+Y_W-1:0]      probe_pixel;
  logic [STAMP_W-1:0]      rewrite_stamp;
  logic [X_W-1:0]          rewrite_x;
  logic [Y_W-1:0]          rewrite_y;
  logic [X_W:0]            spill_dx;
  logic [Y_W:0]            spill_dy;
  logic                    lookup_spill;
  entry_t                  lookup_spill_entry;
  logic                    pick_valid;
  logic                    lookup_twin;
  logic                    fetch_twin;
  logic                    probe_twin;
  logic [X_W-1:0]          pick_x;
  logic [Y_W-1:0]          pick_y;
  logic [ROW_ID_W-1:0]     pick_row;
  logic [STAMP_W-1:0]      pick_stamp;

  // An insert is written a cycle after its probe, which keeps the settled
  // compare off the store's enables. The slot is held as taken meanwhile.
  logic                    insert_pending;
  logic [SPILL_W-1:0]      insert_slot;
  logic [ROW_ID_W-1:0]     insert_row;
  logic [STAMP_W-1:0]      insert_stamp;
  logic [X_W+Y_W-1:0]      insert_pixel;
  logic [SPILL-1:0]        spill_taken;

  always_comb begin
    spill_taken = spill_valid;
    if (insert_pending) spill_taken[insert_slot] = 1'b1;
    spill_free = '0;
    spill_pick = '0;
    for (int i = SPILL - 1; i >= 0; i--) begin
      if (!spill_taken[i]) spill_free = SPILL_W'(i);
      if (spill_left[i])   spill_pick = SPILL_W'(i);
    end
  end

  assign spill_room     = spill_taken != '1;
  // The row entry of a corner pixel holds the same hit as its column entry,
  // so only the column entry is spilled.
  assign spill_insert   = probe_valid && probe_own && !probe_twin && !enterable && spill_room;
  assign probe_pixel    = entry_pixel(probe_address);

  // The picked entry is registered before its neighbour test, which keeps
  // the select off the subtractors.
  always_ff @(posedge clk) begin
    pick_valid <= step == S_SPILL && spill_valid[spill_pick];
    pick_x     <= spill_x[spill_pick];
    pick_y     <= spill_y[spill_pick];
    pick_row   <= spill_row[spill_pick];
    pick_stamp <= spill_stamp[spill_pick];
  end

  // a spilled hit of another chip within one pixel
  assign spill_dx       = {1'b0, pick_x} - {1'b0, word_x};
  assign spill_dy       = {1'b0, pick_y} - {1'b0, word_y};
  assign spill_adjacent = pick_valid &&
                          (spill_dx[X_W:1] == '0 || spill_dx == '1) && (spill_dy[Y_W:1] == '0 || spill_dy == '1) &&
                          {pick_y[Y_W-1], pick_x[X_W-1 -: 2]} != {word_y[Y_W-1], word_x[X_W-1 -: 2]};

  // one entry per cycle is tested and cleared once settled
  always_comb begin
    logic [CHIPS-1:0] facing;
    facing        = facing_chips(spill_x[spill_check], spill_y[spill_check]);
    spill_settled = 1'b1;
    for (int f = 0; f < CHIPS; f++)
      if (facing[f] && !later(mark_floor[f], spill_stamp[spill_check]))
        spill_settled = 1'b0;
  end

  always_ff @(posedge clk) begin
    insert_slot  <= spill_free;
    insert_row   <= map_read_data.row;
    insert_stamp <= map_read_data.stamp;
    insert_pixel <= probe_pixel;
    if (rst || spill_flush) begin
      spill_valid    <= '0;
      spill_check    <= '0;
      insert_pending <= 1'b0;
    end else begin
      insert_pending <= spill_insert;
      spill_check    <= spill_check == SPILL_W'(SPILL - 1) ? '0 : spill_check + 1'b1;
      if (spill_valid[spill_check] && spill_settled) spill_valid[spill_check] <= 1'b0;
      if (insert_pending) begin
        spill_valid[insert_slot] <= 1'b1;
        spill_row[insert_slot]   <= insert_row;
        spill_stamp[insert_slot] <= insert_stamp;
        spill_x[insert_slot]     <= insert_pixel[X_W+Y_W-1:Y_W];
        spill_y[insert_slot]     <= insert_pixel[Y_W-1:0];
      end
    end

    // a spilled hit of the fragment being committed joins its union
    if (step == S_REWRITE_COLUMN)
      for (int i = 0; i < SPILL; i++)
        if (spill_row[i] == POISON_ROW && spill_x[i] == rewrite_x && spill_y[i] == rewrite_y &&
            spill_stamp[i] == rewrite_stamp)
          spill_row[i] <= target;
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
  logic                    drop_fragment;
  logic                    buffer_overflow;
  logic                    fresh;



  // ==========================================================================
  // Union RAM, eight words per row
  // ==========================================================================
  logic                    issue;
  logic                    scan_issue;
  read_kind_t              issue_kind;
  logic [2:0]              issue_word;
  logic [ROW_ID_W-1:0]     issue_row;
  read_tag_t               tag_issued;
  read_tag_t               tag_ready;
  logic [WORD_W-1:0]       union_ram_data;
  logic [WORD_W-1:0]       union_data;
  logic                    busy;
  logic                    apply_flight;
  logic                    commit_hold;
  logic                    commit_clear;
  logic                    drop_clear;
  logic                    committing;
  logic                    dropping;
  logic                    write_early;
  logic                    drop_hold;
  logic                    fresh_commit;
  logic [2:0]              operand_word;
  logic [X_W-1:0]          first_x;
  logic [Y_W-1:0]          first_y;
  logic [STAMP_W-1:0]      first_stamp;
  logic [2:0]              fragment_chip;
  logic [2*TIME_W-1:0]     fragment_times;

  logic [2:0]              result_word;
  logic                    buffer_write;
  logic                    union_write;
  logic [ROW_ID_W+2:0]     union_write_address;
  logic [WORD_W-1:0]       union_write_data;

  assign buffer_write        = step == S_EDGE_DONE && !edge_count[BUFFER_W] && !result_valid && !writing;
  assign busy                = tag_issued.valid || tag_ready.valid || result_valid;

  merge_ram #(.WIDTH(WORD_W), .DEPTH(ROWS * 8), .ADDR_W(ROW_ID_W + 3)) union_ram (
    .clk           (clk),
    .write_enable  (union_write),
    .write_address (union_write_address),
    .write_data    (union_write_data),
    .read_address  ({issue_row, issue_word}),
    .read_data     (union_ram_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_issued <= '0;
      tag_ready  <= '0;
    end else begin
      tag_issued.valid <= issue || scan_issue;
      tag_issued.kind  <= issue_kind;
      tag_issued.word  <= issue_word;
      tag_ready  <= tag_issued;
    end
    // a fresh row starts from zero, which the register's reset provides
    if (tag_issued.valid && tag_issued.kind == READ_APPLY && fresh) union_data <= '0;
    else                                                            union_data <= union_ram_data;
  end

  // ==========================================================================
  // Release scan
  // ==========================================================================
  // The scan reads word 1 of each open or dropped root through the union RAM
  // in cycles that change no row. A cycle that may change a row sends it
  // back to read the same row again.
  typedef enum logic [1:0] {
    SCAN_STATE, SCAN_WAIT, SCAN_TEST
  } scan_step_t;

  scan_step_t              scan_step;
  row_info_t               info_scan;
  logic                    scan_flight;
  logic                    scan_ready;
  logic [CHIPS-1:0]        scan_facing;
  logic [STAMP_W-1:0]      scan_last;

  assign info_scan   = info_of[scan_pointer];
  assign release_row = scan_pointer;
  assign scan_flight = (tag_issued.valid && tag_issued.kind == READ_SCAN) ||
                       (tag_ready.valid && tag_ready.kind == READ_SCAN);
  assign scan_issue  = scan_step == SCAN_STATE && scan_quiet && !scan_flight &&
                       (info_scan.state == ROOT_OPEN || info_scan.state == ROOT_DROPPED);

  always_comb begin
    scan_ready = 1'b1;
    for (int f = 0; f < CHIPS; f++)
      if (scan_facing[f] && !later(mark_floor[f], scan_last))
        scan_ready = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_step    <= SCAN_STATE;
      scan_pointer <= '0;
      release_due  <= 1'b0;
    end else begin
      release_due <= 1'b0;
      case (scan_step)
        SCAN_STATE:
          if (scan_issue)                     scan_step    <= SCAN_WAIT;
          else if (scan_quiet && !scan_flight) scan_pointer <= scan_pointer + 1'b1;
        SCAN_WAIT:
          if (tag_ready.valid && tag_ready.kind == READ_SCAN) begin
            scan_facing <= union_data[FACING_LSB +: CHIPS];
            scan_last  <= union_data[LAST_LSB +: STAMP_W];
            scan_step   <= SCAN_TEST;
          end
        default: begin
          release_due <= scan_ready && scan_quiet;
          if (!scan_ready) begin
            scan_pointer <= scan_pointer + 1'b1;
            scan_step    <= SCAN_STATE;
          end
        end
      endcase
      if (!scan_quiet) scan_step <= SCAN_STATE;
    end
  end

  // ---------------------------------------------------------------- release beside the words
  // A root without absorbed rows is released while the sequencer handles
  // stream words, which use neither the union RAM nor the free list. A
  // commit or drop waits for it. A root with absorbed rows needs the row
  // sweep and is released by the sequencer.
  typedef enum logic [2:0] {
    LEAVE_IDLE, LEAVE_READ, LEAVE_WAIT, LEAVE_OUT, LEAVE_FREE
  } leave_step_t;

  leave_step_t             leave_step;
  logic [ROW_ID_W-1:0]     leave_row;
  logic [2:0]              leave_index;
  logic                    leave_start;
  logic                    leave_free;
  logic                    release_split;

  assign leave_busy  = leave_step != LEAVE_IDLE;
  assign scan_quiet  = quiet && !leave_busy && !joining;
  assign leave_start = release_due && quiet && !leave_busy && !joining && !writing && !busy && !info_scan.children &&
                       !(kind == KIND_FRAG_END && (step == S_DECODE || step == S_DISPATCH || step == S_SUMS)) &&
                       step != S_DRAIN &&
                       (info_scan.state != ROOT_OPEN || !out_valid);
  assign leave_free  = leave_step == LEAVE_FREE && !root_split && !committing;
  assign release_go  = release_due && info_scan.children && !leave_busy && !lookup_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      leave_step <= LEAVE_IDLE;
    end else begin
      case (leave_step)
        LEAVE_IDLE:
          if (leave_start) begin
            leave_row     <= scan_pointer;
            leave_index   <= '0;
            release_split <= info_scan.split;
            if (info_scan.state == ROOT_OPEN) leave_step <= LEAVE_READ;
            else                              leave_step <= LEAVE_FREE;
          end
        LEAVE_READ: begin
          leave_index <= leave_index + 1'b1;
          if (leave_index == 3'(HITS_HI_WORD)) leave_step <= LEAVE_WAIT;
        end
        LEAVE_WAIT:
          if (tag_ready.valid && tag_ready.kind == READ_OUT && tag_ready.word == 3'(HITS_HI_WORD))
            leave_step <= LEAVE_OUT;
        LEAVE_OUT:  leave_step <= LEAVE_FREE;
        default:    if (leave_free) leave_step <= LEAVE_IDLE;
      endcase
    end
    if (step == S_RELEASE_START) release_split <= info_row.split;
  end

  // ==========================================================================
  // Start-time products
  // ==========================================================================
  // st stays relative to the union's first time. When two parts merge, the
  // later part's charge times the difference of the first times is added,
  // by shift and add over 18 offset bits while the other words are merged.
  logic                    multiply_start;
  logic [Q_W-1:0]          multiply_factor;
  logic [EPOCH_LSB-1:0]    multiply_offset;
  logic                    multiply_busy;
  logic                    multiply_over;
  logic [ST_W-1:0]         multiply_sum;
  logic [ST_W-1:0]         multiply_addend;
  logic [EPOCH_LSB-1:0]    multiply_bits;
  logic [ST_W:0]           multiply_next;
  logic [ST_W-1:0]         multiply_result;
  logic [ST_W-1:0]         st_hold;
  logic [7:0]              flags_hold;

  assign multiply_next   = {1'b0, multiply_sum} + {1'b0, multiply_addend};
  assign multiply_result = multiply_over ? '1 : multiply_sum;

  always_ff @(posedge clk) begin
    if (multiply_start) begin
      multiply_sum    <= st_hold;
      multiply_addend <= ST_W'(multiply_factor);
      multiply_bits   <= multiply_offset;
      multiply_over   <= st_hold == '1;
      multiply_busy   <= multiply_offset != '0;
    end else if (multiply_busy) begin
      if (multiply_bits[0]) begin
        multiply_sum <= multiply_next[ST_W-1:0];
        if (multiply_next[ST_W]) multiply_over <= 1'b1;
      end
      multiply_addend <= multiply_addend << 1;
      multiply_bits   <= multiply_bits >> 1;
      multiply_busy   <= (multiply_bits >> 1) != '0;
    end
    if (rst) multiply_busy <= 1'b0;
  end

  // ==========================================================================
  // Word arithmetic
  // ==========================================================================
  logic [WORD_W-1:0]       fragment_operand;
  logic [WORD_W-1:0]       source_hold;
  logic [WORD_W-1:0]       alu_a;
  logic [WORD_W-1:0]       alu_b;
  logic [WORD_W-1:0]       alu_sum;
  logic [WORD_W-1:0]       alu_out;
  logic                    alu_saturated;
  logic                    alu_fresh;
  logic                    merge_saturated;
  logic                    first_lower;
  logic                    last_lower;
  logic                    start_lower;
  logic                    end_lower;
  logic                    a_earlier;
  logic [EPOCH_LSB-1:0]    start_delta;
  logic [WORD_W-1:0]       st_operand;
  logic                    merging;

  always_comb begin
    fragment_operand = '0;
    case (operand_word)
      3'(SUMS_WORD): begin
        fragment_operand[Q_LSB +: Q_W]          = fragment_q;
        fragment_operand[SIZE_LSB +: SIZE_W]    = fragment_size;
        fragment_operand[MEMBERS_LSB +: CHIPS]  = chip_bit(fragment_chip);
      end
      3'(SX_WORD): begin
        fragment_operand[SX_W-1:0]              = fragment_sx;
        fragment_operand[LAST_LSB +: STAMP_W]   = fragment_last;
        fragment_operand[FACING_LSB +: CHIPS]   = fragment_facing;
      end
      3'(SY_WORD): begin
        fragment_operand[SY_W-1:0]              = fragment_sy;
        fragment_operand[FIRST_LSB +: STAMP_W]  = fragment_first;
      end
      3'(TIMES_WORD): fragment_operand[2*TIME_W-1:0] = fragment_times;
      3'(ST_WORD): begin
        fragment_operand[ST_W-1:0]              = st_hold;
        fragment_operand[FLAGS_LSB +: 8]        = flags_hold;
      end
      3'(HITS_LO_WORD), 3'(HITS_HI_WORD):
        for (int lane = 0; lane < 4; lane++)
          if (fragment_chip == {~operand_word[0], 2'(lane)})
            fragment_operand[lane * LANE_W +: CHIP_HITS_W] = fragment_size;
      default: ;
    endcase
  end

  // A fresh row ignores what the RAM held before.
  assign alu_fresh = tag_ready.kind == READ_APPLY && fresh;
  assign alu_a     = union_data;
  assign alu_b     = source_hold;

  // No summed field crosses bit 51, so the adder is cut there to shorten
  // the carry chain.
  assign alu_sum[SPLIT_LSB-1:0]      = alu_a[SPLIT_LSB-1:0] + alu_b[SPLIT_LSB-1:0];
  assign alu_sum[WORD_W-1:SPLIT_LSB] = alu_a[WORD_W-1:SPLIT_LSB] + alu_b[WORD_W-1:SPLIT_LSB];

  // Every fragment of a union lies in one epoch, so times and stamps are
  // compared by their offsets within it.
  assign first_lower = alu_a[FIRST_LSB +: EPOCH_TICK_W] < alu_b[FIRST_LSB +: EPOCH_TICK_W];
  assign last_lower  = alu_a[LAST_LSB +: EPOCH_TICK_W] < alu_b[LAST_LSB +: EPOCH_TICK_W];
  assign start_lower = alu_a[EPOCH_LSB-1:0] < alu_b[EPOCH_LSB-1:0];
  assign end_lower   = alu_a[TIME_W +: EPOCH_LSB] < alu_b[TIME_W +: EPOCH_LSB];

  always_comb begin
    alu_out       = '0;
    alu_saturated = 1'b0;
    case (tag_ready.word)
      3'(SUMS_WORD): begin
        alu_saturated = alu_sum[Q_GUARD] || alu_sum[SIZE_GUARD];
        alu_out[Q_LSB +: Q_W]         = alu_sum[Q_GUARD] ? '1 : alu_sum[Q_LSB +: Q_W];
        alu_out[SIZE_LSB +: SIZE_W]   = alu_sum[SIZE_GUARD] ? '1 : alu_sum[SIZE_LSB +: SIZE_W];
        alu_out[MEMBERS_LSB +: CHIPS] = alu_a[MEMBERS_LSB +: CHIPS] | alu_b[MEMBERS_LSB +: CHIPS];
      end
      3'(SX_WORD): begin
        alu_saturated       = alu_sum[SX_GUARD];
        alu_out[SX_W-1:0]   = alu_saturated ? '1 : alu_sum[SX_W-1:0];
        alu_out[LAST_LSB +: STAMP_W]  = alu_fresh || last_lower ?
                                        alu_b[LAST_LSB +: STAMP_W] : alu_a[LAST_LSB +: STAMP_W];
        alu_out[FACING_LSB +: CHIPS]  = alu_a[FACING_LSB +: CHIPS] | alu_b[FACING_LSB +: CHIPS];
      end
      3'(SY_WORD): begin
        alu_saturated       = alu_sum[SY_GUARD];
        alu_out[SY_W-1:0]   = alu_saturated ? '1 : alu_sum[SY_W-1:0];
        alu_out[FIRST_LSB +: STAMP_W] = alu_fresh || !first_lower ?
                                        alu_b[FIRST_LSB +: STAMP_W] : alu_a[FIRST_LSB +: STAMP_W];
      end
      3'(ST_WORD): begin
        alu_saturated       = alu_sum[ST_GUARD] || multiply_over;
        alu_out[ST_W-1:0]   = alu_saturated ? '1 : alu_sum[ST_W-1:0];
        alu_out[FLAGS_LSB +: 8] = alu_a[FLAGS_LSB +: 8] | alu_b[FLAGS_LSB +: 8] |
                                  (alu_saturated || merge_saturated ? 8'(1 << FLAG_SATURATED) : 8'd0);
      end
      3'(TIMES_WORD): begin
        alu_out[TIME_W-1:0]          = alu_fresh || !start_lower ?
                                       alu_b[TIME_W-1:0] : alu_a[TIME_W-1:0];
        alu_out[2*TIME_W-1:TIME_W]   = alu_fresh || end_lower ?
                                       alu_b[2*TIME_W-1:TIME_W] : alu_a[2*TIME_W-1:TIME_W];
      end
      default:
        for (int lane = 0; lane < 4; lane++)
          alu_out[lane * LANE_W +: CHIP_HITS_W] = alu_sum[lane * LANE_W +: CHIP_HITS_W];
    endcase
  end

  // The product starts when the sums word is merged, with the difference
  // of the first times taken from the times word merged just before.
  assign merging         = tag_ready.valid && (tag_ready.kind == READ_APPLY || tag_ready.kind == READ_TARGET);
  assign multiply_start  = merging && tag_ready.word == 3'(SUMS_WORD);
  assign multiply_factor = a_earlier ? alu_b[Q_LSB +: Q_W] : alu_a[Q_LSB +: Q_W];
  assign multiply_offset = alu_fresh ? '0 : start_delta;

  always_comb begin
    st_operand                   = '0;
    st_operand[ST_W-1:0]         = multiply_result;
    st_operand[FLAGS_LSB +: 8]   = flags_hold;
  end

  always_ff @(posedge clk) begin
    if (merging && tag_ready.word == 3'(TIMES_WORD)) begin
      a_earlier   <= start_lower;
      start_delta <= start_lower ? alu_b[EPOCH_LSB-1:0] - alu_a[EPOCH_LSB-1:0]
                                 : alu_a[EPOCH_LSB-1:0] - alu_b[EPOCH_LSB-1:0];
    end

    // b is registered a stage early, from the absorbed row as it leaves the
    // RAM, from the fragment registers, or from the product for st
    if (tag_ready.valid && tag_ready.kind == READ_SOURCE && tag_ready.word == 3'(ST_WORD)) begin
      st_hold    <= union_data[ST_W-1:0];
      flags_hold <= union_data[FLAGS_LSB +: 8];
    end else if (tag_ready.valid && tag_ready.kind == READ_SOURCE) begin
      source_hold <= union_data;
    end else if (tag_issued.valid && tag_issued.word == 3'(ST_WORD) &&
                 (tag_issued.kind == READ_APPLY || tag_issued.kind == READ_TARGET)) begin
      source_hold <= st_operand;
    end else if (tag_issued.valid && tag_issued.kind == READ_APPLY) begin
      source_hold <= fragment_operand;
    end
    if (committing) begin
      st_hold    <= fragment_st;
      flags_hold <= fragment_flags | (fragment_split ? 8'(1 << FLAG_SPLIT) : 8'd0);
    end
    result       <= alu_out;
    result_word  <= tag_ready.word;
    result_valid <= !rst && tag_ready.valid && (tag_ready.kind == READ_APPLY || tag_ready.kind == READ_TARGET);
    if (tag_ready.valid && (tag_ready.kind == READ_APPLY || tag_ready.kind == READ_TARGET) && alu_saturated)
      merge_saturated <= 1'b1;
    if (committing) merge_saturated <= 1'b0;
  end


  // ==========================================================================
  // Word order
  // ==========================================================================
  logic                    expected;
  logic                    stale;
  logic [ITEMS-1:0]        items_valid;


  always_comb begin
    case (kind)
      KIND_EDGE:                           expected = fragment_step == F_BETWEEN || fragment_step == F_EDGES;
      KIND_POISON, KIND_WMARK, KIND_DOWN,
      KIND_BLACKOUT:                       expected = fragment_step == F_BETWEEN;
      KIND_SUM_Q:                          expected = fragment_step == F_EDGES;
      KIND_SUM_X:                          expected = fragment_step == F_SUM_X;
      KIND_SUM_Y:                          expected = fragment_step == F_SUM_Y;
      KIND_SUM_T:                          expected = fragment_step == F_SUM_T;
      KIND_FRAG_END:                       expected = fragment_step == F_END;
      default:                             expected = 1'b0;
    endcase
    stale = (kind == KIND_EDGE || kind == KIND_POISON) && later(chip_mark, word_stamp);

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
  logic                    restart_first;
  logic [CHIPS-1:0]        restart_waiting;
  logic [ITEMS-1:0]        items_held;

  always_ff @(posedge clk) begin
    facing_held   <= word_facing;
    expected_held <= expected;
    stale_held    <= stale;
    items_held    <= items_valid;
    fragment_held <= fragment_next;
  end

  // The words after SUM_Q need only a kind compare, so they skip the decode
  // cycle. A word out of order takes the full decode and is reported there.
  always_comb
    case (fragment_step)
      F_SUM_X: sums_in_order = kind == KIND_SUM_X;
      F_SUM_Y: sums_in_order = kind == KIND_SUM_Y;
      F_SUM_T: sums_in_order = kind == KIND_SUM_T;
      F_END:   sums_in_order = kind == KIND_FRAG_END;
      default: sums_in_order = 1'b0;
    endcase

  assign sums_next = sums_in_order && kind != KIND_FRAG_END;

  assign dispatch_returns = !(expected_held && !stale_held &&
                              (kind == KIND_EDGE || kind == KIND_POISON || kind == KIND_FRAG_END ||
                               kind == KIND_BLACKOUT));

  // full watermarks for the order checks, cleared with the edge map
  always_ff @(posedge clk)
    if (step == S_INIT && sweep < (ENTRY_ADDR_W + 1)'(CHIPS)) watermark[sweep[2:0]] <= '0;
    else
      for (int e = 0; e < CHIPS; e++)
        if (lane_apply[e]) watermark[e] <= held_value[e];

  assign chip_watermark = watermark[chip];
  assign restart_first  = restart_take && restart_waiting == '0;
  assign spill_flush    = restart_first;

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [2:0]              blackout_chip;
  logic [STAMP_W-1:0]      blackout_limit;
  logic [2:0]              clear_chip;
  logic [3:0]              word_index;
  logic [CHIPS-1:0]        check_members;
  logic [CHIPS-1:0]        release_members;
  logic [CHIPS-1:0]        release_facing;
  logic                    touched_any;
  logic [ROW_ID_W-1:0]     touched_row;
  logic                    touched_write;
  logic [ROW_ID_W-1:0]     touched_index;
  logic                    absorbed_split;

  // a touched root is set at the root state stage and the lowest one cleared
  // when a commit or drop takes it
  assign touched_index = root_valid ? touch_root : touched_row;
  assign touched_write = (root_valid && info_touch.state == ROOT_OPEN) ||
                         (committing && !(fragment_poisoned || fragment_blocked || buffer_overflow) &&
                          touched_any) ||
                         (step == S_MERGE_NEXT && touched_any && !busy) ||
                         (dropping && touched_any);

  // The lowest touched row is found a cycle ahead, which takes the priority
  // encoder off the row enables. The set never changes in the cycle before
  // it is used.
  always_ff @(posedge clk) begin
    touched_row    <= lowest_row(touched);
    touched_any    <= touched != '0;
    touched_single <= touched != '0 && (touched & (touched - 1'b1)) == '0;
  end

  // a blackout only ever moves to a later hit
  logic [STAMP_W-1:0]      block_limit;
  logic [STAMP_W-1:0]      held_limit;
  logic                    held_active;
  logic                    blackout_keep;
  logic [STAMP_W-1:0]      raised_limit;

  // Blackout clearing tests one pair of engines per cycle, so a round over
  // all blackouts takes 64 cycles. The blackout limits and a copy of the
  // watermark stamps are also kept in distributed RAM for these reads.
  logic [STAMP_W-1:0]      blackout_table [CHIPS];
  logic [STAMP_W-1:0]      mark_table     [CHIPS];
  logic [2:0]              clear_other;
  logic                    clear_failed;
  logic                    clear_pause;
  logic                    clear_miss;
  logic                    tested;
  logic                    tested_miss;
  logic                    tested_last;
  logic [2:0]              tested_chip;
  logic [STAMP_W-1:0]      table_read;
  logic [STAMP_W-1:0]      other_mark;

  always_ff @(posedge clk) begin
    if (step == S_BLACKOUT_SET) blackout_table[chip] <= raised_limit;
    if (step == S_INIT && sweep < (ENTRY_ADDR_W + 1)'(CHIPS)) mark_table[sweep[2:0]] <= '0;
    else
      for (int e = 0; e < CHIPS; e++)
        if (lane_apply[e]) mark_table[e] <= stamp_of(held_value[e]);
  end

  // An edge word is tested against the blackout of every other engine that
  // has one, one engine per cycle while its lookups run. Clearing waits.
  logic [CHIPS-1:0]        check_left;
  logic [2:0]              check_engine;
  logic                    checking;
  logic                    check_hit;
  logic                    check_read;
  logic [STAMP_W-1:0]      check_entry;

  assign check_engine = lowest_of_eight(check_left);
  assign checking     = check_left != '0;

  // An edge word with no blackout to test leaves its lookups to drain
  // behind the next words. A commit waits for them.
  assign early_done  = !poison_word && !checking && !check_read;
  assign lookup_busy = pick_valid || lookup.valid || fetch_valid || probe_valid || touch_valid || touch_split ||
                       root_valid || root_split || touch_settle || own_write || blocked_hit;

  // Each engine's blackout is read in one cycle and compared in the next.
  // The epoch is not compared, because the hits an engine lost can lie on
  // both sides of an epoch boundary.
  assign check_hit    = !later(word_stamp, check_entry);

  assign clear_pause = step == S_DROP_FINISH || step == S_BLACKOUT_SET || checking;
  assign table_read  = blackout_table[checking ? check_engine : step == S_DROP_FINISH ? chip : clear_chip];
  assign other_mark  = mark_table[clear_other];
  assign clear_miss  = clear_other != clear_chip && !later(other_mark, table_read);

  assign blackout_keep = held_active && later(held_limit, block_limit);
  assign raised_limit  = blackout_keep ? held_limit : block_limit;

  // edge hits of the fragment, entered under the union row at commit
  logic [BUFFER_W:0]       rewrite_index;
  logic [BUFFER_W:0]       buffer_index;
  logic [X_W-1:0]          buffer_x;
  logic [Y_W-1:0]          buffer_y;
  item_t                   rewrite_column;
  item_t                   rewrite_row;

  // A blackout drops an open union that holds another chip's fragment with
  // its first edge hit at most W after the blackout.
  logic                    blackout_hit;
  logic [STAMP_W-1:0]      check_first;

  assign check_first  = union_data[FIRST_LSB +: STAMP_W];
  assign blackout_hit = (check_members & ~chip_bit(blackout_chip)) != '0 &&
                        !later(check_first, blackout_limit);

  assign {buffer_x, buffer_y} = union_data[STAMP_W +: X_W + Y_W];

  // per-chip hit counts of a dropped union
  logic [CHIPS/2*CHIP_HITS_W-1:0] union_hits;

  always_comb
    for (int lane = 0; lane < 4; lane++)
      union_hits[lane * CHIP_HITS_W +: CHIP_HITS_W] = union_data[lane * LANE_W +: CHIP_HITS_W];

  // The sums and times of a fragment joined beside the words are read
  // before its edge registers, so the next edge word waits for four words.
  assign write_early  = (writing && (word_index < 4'd3 || kind == KIND_SUM_Q)) ||
                        (joining && (word_index < 4'd4 || kind == KIND_SUM_Q));
  assign rewrite_last = background && (step == S_REWRITE_ROW || (step == S_REWRITE_COLUMN && !rewrite_row.valid));

  // Times come first for the first-time difference, sums next to start the
  // product, and st last, so that it also takes every saturation.
  function automatic logic [2:0] apply_word(input logic [3:0] index);
    case (index)
      4'd0:    return 3'(TIMES_WORD);
      4'd1:    return 3'(SUMS_WORD);
      4'd2:    return 3'(SX_WORD);
      4'd3:    return 3'(SY_WORD);
      4'd4:    return 3'(HITS_LO_WORD);
      4'd5:    return 3'(HITS_HI_WORD);
      default: return 3'(ST_WORD);
    endcase
  endfunction

  // A fresh row written beside the words takes the three words that read
  // registers of the next edge word first, so that word need not wait long.
  function automatic logic [2:0] background_word(input logic [3:0] index);
    case (index)
      4'd0:    return 3'(SX_WORD);
      4'd1:    return 3'(SY_WORD);
      4'd2:    return 3'(ST_WORD);
      4'd3:    return 3'(TIMES_WORD);
      4'd4:    return 3'(HITS_LO_WORD);
      4'd5:    return 3'(HITS_HI_WORD);
      default: return 3'(SUMS_WORD);
    endcase
  endfunction

  // A row merge reads each word of the absorbed row and then of the target,
  // except st, whose absorbed value is the base of the product.
  function automatic logic [2:0] merge_word(input logic [3:0] index);
    case (index)
      4'd0, 4'd1:   return 3'(TIMES_WORD);
      4'd3, 4'd4:   return 3'(SUMS_WORD);
      4'd5, 4'd6:   return 3'(SX_WORD);
      4'd7, 4'd8:   return 3'(SY_WORD);
      4'd9, 4'd10:  return 3'(HITS_LO_WORD);
      4'd11, 4'd12: return 3'(HITS_HI_WORD);
      default:      return 3'(ST_WORD);
    endcase
  endfunction

  function automatic logic merge_target(input logic [3:0] index);
    return index == 4'd1 || index == 4'd4 || index == 4'd6 || index == 4'd8 || index == 4'd10 ||
           index == 4'd12 || index == 4'd13;
  endfunction

  always_comb begin
    main_write         = 1'b0;
    main_write_address = own_address;
    main_write_data    = '0;

    issue      = 1'b0;
    issue_kind = READ_APPLY;
    issue_word = apply_word(word_index);
    issue_row  = target;

    root_write      = 1'b0;
    root_write_row  = sweep_match_row;
    root_write_data = target;
    info_write      = 1'b0;
    info_write_row  = operand_row;
    info_write_data = info_row;
    free_push       = 1'b0;
    free_push_row   = operand_row;
    free_pop        = 1'b0;


    // own entries take the hit as poison at once and become union entries
    // at commit, so a repeated pixel in one fragment finds its first hit
    if (own_write) begin
      main_write                 = 1'b1;
      main_write_data.valid      = 1'b1;
      main_write_data.generation = map_generation;
      main_write_data.row        = POISON_ROW;
      main_write_data.stamp      = own_stamp;
    end

    // A split found by a lookup marks the touched root. The entry is written
    // back unchanged for a root that is not open, which keeps the table read
    // off the write address.
    if (root_split) begin
      info_write            = 1'b1;
      info_write_row        = touch_root;
      info_write_data       = info_touch;
      info_write_data.split = info_touch.split || info_touch.state == ROOT_OPEN;
    end

    case (step)
      S_INIT: begin
        main_write         = 1'b1;
        main_write_address = sweep[ENTRY_ADDR_W-1:0];
        // the last row code marks poison and is never allocated
        if (sweep < (ENTRY_ADDR_W + 1)'(ROWS)) begin
          root_write      = 1'b1;
          root_write_row  = sweep[ROW_ID_W-1:0];
          root_write_data = sweep[ROW_ID_W-1:0];
          info_write      = 1'b1;
          info_write_row  = sweep[ROW_ID_W-1:0];
          info_write_data = '0;
          free_push       = sweep[ROW_ID_W-1:0] != POISON_ROW;
          free_push_row   = sweep[ROW_ID_W-1:0];
        end
      end

      S_COMMIT:
        if (commit_clear && !(fragment_poisoned || fragment_blocked || buffer_overflow)) begin
          if (!touched_any && free_count != '0) begin
            free_pop        = 1'b1;
            root_write      = 1'b1;
            root_write_row  = free_row;
            root_write_data = free_row;
            info_write      = 1'b1;
            info_write_row  = free_row;
            info_write_data       = '0;
            info_write_data.state = ROOT_OPEN;
          end
        end

      S_APPLY: begin
        issue_word = apply_word(word_index);
        issue      = !(word_index == 4'd6 && multiply_busy);
      end

      S_MERGE_READ: begin
        issue      = !(word_index == 4'd13 && multiply_busy);
        issue_kind = READ_SOURCE;
        if (merge_target(word_index)) issue_kind = READ_TARGET;
        issue_word = merge_word(word_index);
        issue_row  = merge_target(word_index) ? target : operand_row;
      end

      S_REROOT: root_write = sweep_match;

      S_REROOT_INFO: begin
        info_write      = 1'b1;
        info_write_data = '0;
      end

      S_REROOT_TARGET: begin
        info_write               = 1'b1;
        info_write_row           = target;
        info_write_data          = info_row;
        info_write_data.children = 1'b1;
        info_write_data.split    = info_row.split || absorbed_split;
      end

      // the next buffer read goes out while the current hit is written
      S_REWRITE_READ, S_REWRITE_COLUMN: begin
        issue      = step == S_REWRITE_READ || buffer_index != edge_count;
        issue_kind = READ_BUFFER;
        issue_word = 3'(BUFFER_WORD);
        issue_row  = buffer_index[BUFFER_W-1:0];
      end

      default: ;
    endcase

    case (step)
      S_REWRITE_COLUMN, S_REWRITE_ROW: begin
        main_write             = step == S_REWRITE_COLUMN ? rewrite_column.valid : rewrite_row.valid;
        main_write_address     = step == S_REWRITE_COLUMN ? rewrite_column.address : rewrite_row.address;
        main_write_data.valid      = 1'b1;
        main_write_data.generation = map_generation;
        main_write_data.row        = target;
        main_write_data.stamp      = rewrite_stamp;
      end

      S_DROP_ROW, S_BLACKOUT_LOW: begin
        issue      = 1'b1;
        issue_kind = READ_DROP;
        issue_word = 3'(HITS_LO_WORD);
        issue_row  = operand_row;
        if (step == S_DROP_ROW) begin
          info_write            = 1'b1;
          info_write_data.state = ROOT_DROPPED;
        end
      end

      S_DROP_HIGH, S_BLACKOUT_HIGH: begin
        issue      = 1'b1;
        issue_kind = READ_DROP;
        issue_word = 3'(HITS_HI_WORD);
        issue_row  = operand_row;
      end

      S_BLACKOUT_NEXT, S_BLACKOUT_READ: begin
        issue      = info_row.state == ROOT_OPEN;
        issue_kind = READ_CHECK;
        issue_word = step == S_BLACKOUT_NEXT ? 3'(SUMS_WORD) : 3'(SY_WORD);
        issue_row  = operand_row;
      end

      S_RELEASE_READ: begin
        issue      = 1'b1;
        issue_kind = READ_OUT;
        issue_word = word_index[2:0];
        issue_row  = operand_row;
      end

      S_RELEASE_FREE: begin
        info_write      = 1'b1;
        info_write_data = '0;
        free_push       = 1'b1;
      end

      S_FREE_SWEEP:
        if (sweep_match && sweep_match_row != operand_row) begin
          root_write      = 1'b1;
          root_write_data = sweep_match_row;
          free_push       = 1'b1;
          free_push_row   = sweep_match_row;
        end

      default: ;
    endcase

    // The release scan reads in quiet cycles, when the sequencer leaves the
    // union RAM alone. The address follows the step alone, so the scan's
    // table read stays off the sequencer's paths.
    if (quiet) begin
      issue_kind = READ_SCAN;
      issue_word = 3'(SX_WORD);
      issue_row  = scan_pointer;
    end

    // release and fresh-row writes beside the words
    if (leave_step == LEAVE_READ) begin
      issue      = 1'b1;
      issue_kind = READ_OUT;
      issue_word = leave_index;
      issue_row  = leave_row;
    end
    if (joining) begin
      issue      = !(word_index == 4'd6 && multiply_busy);
      issue_kind = READ_APPLY;
      issue_word = apply_word(word_index);
      issue_row  = target;
    end

    if (leave_free) begin
      info_write      = 1'b1;
      info_write_row  = leave_row;
      info_write_data = '0;
      free_push       = 1'b1;
      free_push_row   = leave_row;
    end

    // blackout drop, decided on the second check word
    if (step == S_BLACKOUT_WAIT && tag_ready.valid && tag_ready.kind == READ_CHECK && tag_ready.word == 3'(SY_WORD) &&
        blackout_hit) begin
      info_write            = 1'b1;
      info_write_data.state = ROOT_DROPPED;
    end

  end

  // ==========================================================================
  // Union RAM write port and holds
  // ==========================================================================
  assign operand_word        = writing ? background_word(word_index) : tag_issued.word;
  assign union_write         = result_valid || writing || buffer_write;
  assign union_write_address = result_valid ? {target, result_word} :
                               writing      ? {target, operand_word} : {edge_count[BUFFER_W-1:0], 3'(BUFFER_WORD)};
  assign union_write_data    = result_valid ? result :
                               writing      ? fragment_operand : WORD_W'({word_x, word_y, word_stamp});

  // A commit or drop waits for the release beside the words, the lookups
  // and the writes still in flight. A fresh row of one edge hit reads
  // nothing, so it may be committed while a release reads the union RAM,
  // only not in the cycle the release frees its row.
  assign apply_flight = (tag_issued.valid && tag_issued.kind == READ_APPLY) ||
                        (tag_ready.valid && tag_ready.kind == READ_APPLY) || result_valid;
  assign fresh_commit = !(fragment_poisoned || fragment_blocked || buffer_overflow) && !touched_any &&
                        edge_count == (BUFFER_W + 1)'(1);
  assign drop_hold    = leave_busy || writing || joining || apply_flight || lookup_busy;
  assign commit_hold  = lookup_busy || writing || joining || apply_flight ||
                        (fresh_commit ? leave_step == LEAVE_FREE : leave_busy);
  // The holds are registered, which keeps them off the row-table writes of a
  // commit. Nothing that sets a hold can start in the cycle before a commit
  // or drop, because a release does not start then.
  always_ff @(posedge clk) begin
    commit_clear <= !commit_hold;
    drop_clear   <= !drop_hold;
  end

  assign committing   = step == S_COMMIT && commit_clear;
  assign dropping     = step == S_DROP_NEXT && drop_clear;

  // ==========================================================================
  // Overload counts
  // ==========================================================================
  // A dropped union's counts come straight from its hit words, half the chips
  // at a time. A lost fragment adds its size in its own chip's slot.
  logic                    size_lost;
  logic [1:0]              hits_lost;

  assign size_lost = (step == S_DISPATCH && (!expected_held || stale_held) && fragment_step >= F_SUM_X) ||
                     (committing && !(fragment_poisoned || fragment_blocked || buffer_overflow) &&
                      !touched_any && free_count == '0) ||
                     (step == S_DROP_FINISH && !busy && drop_fragment);

  always_comb
    for (int half = 0; half < 2; half++)
      hits_lost[half] = tag_ready.valid && tag_ready.kind == READ_DROP && tag_ready.word == 3'(HITS_LO_WORD + half);

  logic [CHIPS-1:0]        size_slot;

  assign size_slot = size_lost ? chip_bit(chip) : '0;

  always_ff @(posedge clk)
    if (rst) overload_add <= '0;
    else
      for (int c = 0; c < CHIPS; c++)
        for (int i = 0; i < CHIP_HITS_W; i++)
          overload_add[c * CHIP_HITS_W + i] <= (hits_lost[c / 4] && union_data[(c % 4) * LANE_W + i]) ||
                                               (size_slot[c] && fragment_size[i]);

  // ==========================================================================
  // Released record
  // ==========================================================================
  logic [7:0]              record_flags;

  always_comb begin
    record_flags = out_data.flags;
    if ((release_members & (release_members - 1'b1)) != '0)         record_flags[FLAG_SEAM]     = 1'b1;
    if ((lost & (release_members | release_facing)) != '0)          record_flags[FLAG_DEGRADED] = 1'b1;
    if (release_split)                                              record_flags[FLAG_SPLIT]    = 1'b1;
  end

  always_ff @(posedge clk) begin

    // ---------------------------------------------------------------- lookup pipeline
    // each item's address is registered before it goes to the RAM
    lookup             <= item;
    lookup.valid       <= (step == S_LOOKUP && item.valid) || spill_adjacent;
    lookup.own         <= step == S_LOOKUP && item.own;
    lookup_stamp       <= word_stamp;
    fetch_stamp        <= lookup_stamp;
    probe_stamp        <= fetch_stamp;
    lookup_facing      <= word_facing;
    fetch_facing       <= lookup_facing;
    probe_facing       <= fetch_facing;
    touch_settle       <= root_valid || root_split;

    // A blocked hit of an edge word reaches the fragment a cycle later, which
    // keeps the stamp compare behind the settled compare.
    blocked_hit   <= !rst && probe_valid && probe_own && !probe_twin && !enterable && !spill_room && !poison_word;
    blocked_stamp <= probe_stamp;
    if (blocked_hit) begin
      fragment_blocked <= 1'b1;
      if (!fragment_blocked || later(blocked_stamp, block_stamp)) block_stamp <= blocked_stamp;
    end

    // The own entry is written a cycle after its probe, which keeps the
    // settled compare off the RAM's write enable.
    own_write   <= !rst && probe_valid && probe_own && (enterable || (probe_twin ? !word_blocked : spill_room));
    own_address <= probe_address;
    own_stamp   <= probe_stamp;
    lookup_twin        <= item_index == 4'd1 && on_column_seam(word_x);
    fetch_twin         <= lookup_twin;
    probe_twin         <= fetch_twin;
    lookup_spill       <= spill_adjacent;
    lookup_spill_entry <= {1'b1, map_generation, pick_row, pick_stamp};
    fetch_spill        <= lookup_spill;
    fetch_spill_entry  <= lookup_spill_entry;
    fetch_valid   <= lookup.valid;
    fetch_own     <= lookup.own;
    fetch_address <= lookup.address;
    probe_valid   <= fetch_valid;
    probe_own     <= fetch_own;
    probe_address <= fetch_address;
    touch_valid   <= 1'b0;
    touch_split   <= 1'b0;
    touch_row     <= map_read_data.row;
    if (probe_valid) begin
      if (probe_own && !probe_twin && !enterable && !spill_room) word_blocked <= 1'b1;
      if (!probe_own && entry_live && in_window) begin
        if (!same_epoch) begin
          fragment_split <= 1'b1;
          touch_split    <= map_read_data.row != POISON_ROW;
        end else if (map_read_data.row == POISON_ROW) begin
          if (!poison_word) fragment_poisoned <= 1'b1;
        end else begin
          touch_valid <= 1'b1;
        end
      end
    end

    // root and its state are read in separate cycles
    root_valid <= touch_valid;
    root_split <= touch_split;
    touch_root <= root_read;
    if (root_valid) begin
      if (info_touch.state == ROOT_DROPPED && !poison_word) fragment_poisoned <= 1'b1;
    end

    // The mask is set during lookups and cleared during commits and drops,
    // never in the same cycle, so both share one row decoder.
    if (touched_write) touched[touched_index] <= root_valid;

    // ---------------------------------------------------------------- union words read back
    if (tag_ready.valid)
      case (tag_ready.kind)
        READ_CHECK:
          if (tag_ready.word == 3'(SUMS_WORD)) check_members <= union_data[MEMBERS_LSB +: CHIPS];
        READ_BUFFER:
        begin
          rewrite_column <= lookup_item(buffer_x, buffer_y, 4'd0);
          rewrite_row    <= lookup_item(buffer_x, buffer_y, 4'd1);
          rewrite_stamp  <= union_data[STAMP_W-1:0];
          rewrite_x      <= buffer_x;
          rewrite_y      <= buffer_y;
        end
        READ_OUT:
          case (tag_ready.word)
            3'(SUMS_WORD): begin
              out_data.q      <= union_data[Q_LSB +: Q_W];
              out_data.size   <= union_data[SIZE_LSB +: SIZE_W];
              release_members <= union_data[MEMBERS_LSB +: CHIPS];
            end
            3'(ST_WORD): begin
              out_data.st    <= union_data[ST_W-1:0];
              out_data.flags <= union_data[FLAGS_LSB +: 8];
            end
            3'(SX_WORD): begin
              out_data.sx    <= union_data[SX_W-1:0];
              release_facing <= union_data[FACING_LSB +: CHIPS];
            end
            3'(SY_WORD): out_data.sy <= union_data[SY_W-1:0];
            3'(TIMES_WORD): begin
              out_data.t_first <= union_data[TIME_W-1:0];
              out_data.t_last  <= union_data[2*TIME_W-1:TIME_W];
            end
            3'(HITS_LO_WORD): out_data.chip_hits <= {out_data.chip_hits[CHIPS*CHIP_HITS_W-1:CHIPS/2*CHIP_HITS_W],
                                                     union_hits};
            3'(HITS_HI_WORD): out_data.chip_hits <= {union_hits,
                                                     out_data.chip_hits[CHIPS/2*CHIP_HITS_W-1:0]};
            default: ;
          endcase
        default: ;
      endcase

    // ---------------------------------------------------------------- blackout clearing
    if (step == S_DISPATCH && kind == KIND_EDGE && expected_held && !stale_held) begin
      check_left <= blackout & ~chip_bit(chip);
    end else if (checking) begin
      check_left[check_engine] <= 1'b0;
    end
    check_read  <= checking && !rst;
    check_entry <= table_read;
    if (check_read && check_hit) fragment_poisoned <= 1'b1;

    // each pair's result is acted on a cycle after its test
    tested      <= !clear_pause;
    tested_miss <= clear_miss;
    tested_last <= clear_other == 3'(CHIPS - 1);
    tested_chip <= clear_chip;
    if (!clear_pause) begin
      clear_other <= clear_other + 1'b1;
      if (clear_other == 3'(CHIPS - 1)) clear_chip <= clear_chip + 1'b1;
    end
    if (tested) begin
      clear_failed <= (clear_failed || tested_miss) && !tested_last;
      if (tested_last && !clear_failed && !tested_miss) blackout[tested_chip] <= 1'b0;
    end

    if (frame_start) begin
      restart_waiting <= '0;
    end

    if (out_valid && out_ready) out_valid <= 1'b0;
    if (leave_step == LEAVE_OUT) begin
      out_data.flags <= record_flags;
      out_valid      <= 1'b1;
    end

    // The first restart of a round retires the map and brings every floor
    // down to the new time, and the other engines' restarts complete it.
    for (int e = 0; e < CHIPS; e++)
      if (lane_apply[e]) mark_floor[e] <= stamp_of(held_value[e]) - window;
    if (restart_first) begin
      for (int f = 0; f < CHIPS; f++) mark_floor[f] <= restart_floor;
      restart_waiting <= ~chip_bit(restart_chip);
      blackout        <= '0;
      map_generation  <= !map_generation;
    end else if (restart_take) begin
      restart_waiting[restart_chip] <= 1'b0;
    end

    // word counts of the bursts, kept apart from the other reads' conditions
    if (writing && word_index == 4'd6) writing <= 1'b0;
    if (joining && word_index == 4'd6 && !multiply_busy) joining <= 1'b0;
    if (writing || ((step == S_APPLY || joining) && !(word_index == 4'd6 && multiply_busy)) ||
        (step == S_MERGE_READ && !(word_index == 4'd13 && multiply_busy)) || step == S_RELEASE_READ)
      word_index <= word_index + 1'b1;

    case (step)
      S_INIT: begin
        sweep <= sweep + 1'b1;
        if (sweep == (ENTRY_ADDR_W + 1)'(ENTRIES - 1)) step <= S_WAIT;
      end

      // ---------------------------------------------------------------- words
      S_WAIT: begin
        if (release_go) begin
          operand_row <= release_row;
          step        <= S_RELEASE_START;
        end else if (accept) begin
          step <= S_DECODE;
        end
      end

      // fragment words wait while a fresh row still reads the fragment registers
      S_DECODE: if (!write_early || mark_word) step <= S_DISPATCH;

      S_SUMS:
        if (!sums_in_order) begin
          step <= S_DECODE;
        end else begin
          case (fragment_step)
            F_SUM_X: fragment_step <= F_SUM_Y;
            F_SUM_Y: fragment_step <= F_SUM_T;
            F_SUM_T: fragment_step <= F_END;
            default: fragment_step <= F_BETWEEN;
          endcase
          case (kind)
            KIND_SUM_X: fragment_sx <= word[SX_W-1:0];
            KIND_SUM_Y: fragment_sy <= word[SY_W-1:0];
            KIND_SUM_T: fragment_st <= word[ST_W-1:0];
            default: begin
              fragment_chip  <= chip;
              fragment_times <= word[2*TIME_W-1:0];
            end
          endcase
          if (kind == KIND_FRAG_END) step <= S_COMMIT;
          else if (accept)           step <= S_SUMS;
          else                       step <= S_WAIT;
        end

      S_DISPATCH: begin
        step          <= S_WAIT;
        if (accept && kind == KIND_SUM_Q && expected_held) step <= S_SUMS;
        else if (accept)                                   step <= S_DECODE;
        fragment_step <= fragment_held;
        if (!expected_held || stale_held) begin
          protocol_error <= 1'b1;
        end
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
            KIND_FRAG_END: begin
              fragment_chip  <= chip;
              fragment_times <= word[2*TIME_W-1:0];
              step           <= S_COMMIT;
            end
            // an engine lost words of its own, so its blackout is raised
            // as for a hit that could not be entered
            KIND_BLACKOUT: begin
              drop_fragment    <= 1'b0;
              fragment_blocked <= 1'b1;
              block_stamp      <= word_stamp;
              step             <= S_DROP_FINISH;
            end
            default: ;
          endcase
        end
      end

      // ---------------------------------------------------------------- edge and poison lookups
      S_LOOKUP: begin
        items_left[item_index] <= 1'b0;
        spill_left             <= spill_valid;
        if ((items_left & ~(ITEMS'(1) << item_index)) == '0) begin
          if (spill_valid != '0)  step <= S_SPILL;
          else if (early_done)    step <= S_EDGE_DONE;
          else                    step <= S_DRAIN;
        end
      end

      S_SPILL: begin
        spill_left[spill_pick] <= 1'b0;
        if ((spill_left & ~(SPILL'(1) << spill_pick)) == '0) step <= S_DRAIN;
      end

      S_DRAIN: if (!pick_valid && !lookup.valid && !fetch_valid && !probe_valid && !touch_valid && !touch_split && !root_valid &&
                   !root_split && !checking && !check_read) begin
        if (poison_word) begin
          drop_fragment    <= 1'b0;
          fragment_blocked <= word_blocked;
          block_stamp      <= word_stamp;
          step             <= S_DROP_NEXT;
        end else begin
          step <= S_EDGE_DONE;
        end
      end

      S_EDGE_DONE: if (!result_valid && !writing) begin
        if (edge_count[BUFFER_W]) buffer_overflow <= 1'b1;
        else                      edge_count      <= edge_count + 1'b1;
        fragment_facing <= fragment_facing | facing_held;
        if (edge_count == '0 || later(fragment_first, word_stamp)) fragment_first <= word_stamp;
        if (edge_count == '0 || later(word_stamp, fragment_last))  fragment_last  <= word_stamp;
        if (edge_count == '0) begin
          first_x     <= word_x;
          first_y     <= word_y;
          first_stamp <= word_stamp;
        end
        if (accept) step <= S_DECODE;
        else        step <= S_WAIT;
      end

      // ---------------------------------------------------------------- commit
      S_COMMIT: if (commit_clear) begin
        word_index <= '0;
        if (fragment_poisoned || fragment_blocked || buffer_overflow) begin
          drop_fragment <= 1'b1;
          step          <= S_DROP_NEXT;
        end else if (!touched_any) begin
          if (free_count == '0) begin
            step         <= S_WAIT;
          end else begin
            target <= free_row;
            fresh  <= 1'b1;
            step   <= S_APPLY;
            // A fresh row of one edge hit is written beside the next words,
            // and its edge entries come from registers.
            if (edge_count == (BUFFER_W + 1)'(1)) begin
              writing        <= 1'b1;
              background     <= 1'b1;
              rewrite_column <= lookup_item(first_x, first_y, 4'd0);
              rewrite_row    <= lookup_item(first_x, first_y, 4'd1);
              rewrite_stamp  <= first_stamp;
              rewrite_x      <= first_x;
              rewrite_y      <= first_y;
              rewrite_index  <= '0;
              buffer_index   <= edge_count;
              if (on_column_seam(first_x))                 step <= S_REWRITE_COLUMN;
              else                                            step <= S_REWRITE_ROW;
            end
          end
        end else begin
          target <= touched_row;
          fresh  <= 1'b0;
          step   <= S_APPLY;
          // one edge hit joining one union is also merged beside the words
          if (touched_single && edge_count == (BUFFER_W + 1)'(1)) begin
            joining        <= 1'b1;
            background     <= 1'b1;
            rewrite_column <= lookup_item(first_x, first_y, 4'd0);
            rewrite_row    <= lookup_item(first_x, first_y, 4'd1);
            rewrite_stamp  <= first_stamp;
            rewrite_x      <= first_x;
            rewrite_y      <= first_y;
            rewrite_index  <= '0;
            buffer_index   <= edge_count;
            if (on_column_seam(first_x)) step <= S_REWRITE_COLUMN;
            else                         step <= S_REWRITE_ROW;
          end
        end
      end

      // fragment words into the target row
      S_APPLY: if (word_index == 4'd6 && !multiply_busy) step <= S_MERGE_NEXT;

      // A row merge waits for the writes in flight to its target. The edge
      // entries read only buffer words, so they need not wait.
      S_MERGE_NEXT:
        if (touched_any) begin
          if (!busy) begin
            operand_row <= touched_row;
            word_index  <= '0;
            step        <= S_MERGE_READ;
          end
        end else begin
          rewrite_index <= '0;
          buffer_index  <= '0;
          step          <= S_REWRITE_READ;
        end

      // each word of the absorbed row, then the same word of the target
      S_MERGE_READ: if (word_index == 4'd13 && !multiply_busy) begin
        sweep_row <= '0;
        step      <= S_REROOT;
      end

      S_REROOT: begin
        sweep_row <= sweep_row + 1'b1;
        if (sweep_last) step <= S_REROOT_INFO;
      end

      // the absorbed root's split flag passes to the target
      S_REROOT_INFO: begin
        absorbed_split <= info_row.split;
        operand_row    <= target;
        step             <= S_REROOT_TARGET;
      end

      S_REROOT_TARGET: step <= S_MERGE_NEXT;

      // ---------------------------------------------------------------- edge entries
      S_REWRITE_READ: begin
        buffer_index <= buffer_index + 1'b1;
        step         <= S_REWRITE_WAIT;
      end

      S_REWRITE_WAIT: if (tag_ready.valid && tag_ready.kind == READ_BUFFER) step <= S_REWRITE_COLUMN;

      S_REWRITE_COLUMN: begin
        if (buffer_index != edge_count) buffer_index <= buffer_index + 1'b1;
        step <= S_REWRITE_ROW;
      end

      S_REWRITE_ROW: begin
        rewrite_index <= rewrite_index + 1'b1;
        if (rewrite_index + 1'b1 == edge_count) step <= S_SETTLE;
        else                                    step <= S_REWRITE_WAIT;
      end

      // ---------------------------------------------------------------- drops
      S_DROP_NEXT: if (drop_clear) begin
        if (touched_any) begin
          operand_row <= touched_row;
          step        <= S_DROP_ROW;
        end else begin
          step <= S_DROP_FINISH;
        end
      end

      S_DROP_ROW:  step <= S_DROP_HIGH;
      S_DROP_HIGH: step <= S_DROP_NEXT;

      S_DROP_FINISH: if (!busy) begin
        block_limit <= block_stamp + window;
        held_limit  <= table_read;
        held_active <= blackout[chip];
        if (fragment_blocked) step <= S_BLACKOUT_SET;
        else                  step <= S_WAIT;
      end

      S_BLACKOUT_SET: begin
        blackout[chip]        <= 1'b1;
        blackout_limit        <= raised_limit;
        blackout_chip         <= chip;
        clear_other           <= '0;
        clear_failed          <= 1'b0;
        operand_row           <= '0;
        step                  <= S_BLACKOUT_NEXT;
      end

      // A new or raised blackout drops every open union with another chip's
      // edge hit that could lie beside the hit that was not entered.
      S_BLACKOUT_NEXT:
        if (info_row.state == ROOT_OPEN) step <= S_BLACKOUT_READ;
        else                             step <= S_BLACKOUT_STEP;

      S_BLACKOUT_READ: step <= S_BLACKOUT_WAIT;

      S_BLACKOUT_WAIT:
        if (tag_ready.valid && tag_ready.kind == READ_CHECK && tag_ready.word == 3'(SY_WORD)) begin
          if (blackout_hit) step <= S_BLACKOUT_LOW;
          else              step <= S_BLACKOUT_STEP;
        end

      S_BLACKOUT_LOW:  step <= S_BLACKOUT_HIGH;
      S_BLACKOUT_HIGH: step <= S_BLACKOUT_STEP;

      S_BLACKOUT_STEP: begin
        operand_row <= operand_row + 1'b1;
        if (operand_row == ROW_ID_W'(ROWS - 1)) step <= S_SETTLE;
        else                                    step <= S_BLACKOUT_NEXT;
      end

      // ---------------------------------------------------------------- release
      S_RELEASE_START: begin
        word_index <= '0;
        if (info_row.state != ROOT_OPEN) step <= S_RELEASE_FREE;
        else if (!out_valid)             step <= S_RELEASE_READ;
      end

      S_RELEASE_READ: if (word_index == 4'd6) step <= S_RELEASE_WAIT;

      // the record goes out in the cycle after its last word arrives
      S_RELEASE_WAIT:
        if (tag_ready.valid && tag_ready.kind == READ_OUT && tag_ready.word == 3'(HITS_HI_WORD))
          step <= S_RELEASE_OUT;

      S_RELEASE_OUT: begin
        out_data.flags <= record_flags;
        out_valid      <= 1'b1;
        step           <= S_RELEASE_FREE;
      end

      S_RELEASE_FREE: begin
        sweep_row <= '0;
        if (info_row.children) step <= S_FREE_SWEEP;
        else                   step <= S_WAIT;
      end

      S_FREE_SWEEP: begin
        sweep_row <= sweep_row + 1'b1;
        if (sweep_last) step <= S_WAIT;
      end

      S_SETTLE: if (!busy) begin
        background <= 1'b0;
        step       <= S_WAIT;
      end

      default: step <= S_WAIT;
    endcase

    // the last edge entry of a fresh row takes the next word
    if (rewrite_last) begin
      background <= 1'b0;
      if (accept) step <= S_DECODE;
      else        step <= S_WAIT;
    end

    if (rst) begin
      step           <= S_INIT;
      fragment_step  <= F_BETWEEN;
      sweep          <= '0;
      for (int f = 0; f < CHIPS; f++) mark_floor[f] <= STAMP_W'(0) - window;
      blackout       <= '0;
      out_valid      <= 1'b0;
      protocol_error <= 1'b0;
      restart_waiting <= '0;
      map_generation <= 1'b0;
      writing        <= 1'b0;
      joining        <= 1'b0;
      background     <= 1'b0;
      lookup.valid   <= 1'b0;
      fetch_valid    <= 1'b0;
      probe_valid    <= 1'b0;
      touch_valid    <= 1'b0;
      touch_split    <= 1'b0;
      root_valid     <= 1'b0;
      root_split     <= 1'b0;
      clear_chip     <= '0;
      clear_other    <= '0;
      clear_failed   <= 1'b0;
      tested         <= 1'b0;
      check_left     <= '0;
      touched        <= '0;
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================
  // Poison left in the edge map by a dropped, lost or abandoned fragment
  // still drops a later neighbour, so idle waits until every facing engine's
  // watermark has passed it. Only the latest stamp and the union of the
  // facing chips are kept, which can hold idle back a little longer.
  logic                    poison_left;
  logic [STAMP_W-1:0]      poison_left_stamp;
  logic [CHIPS-1:0]        poison_left_facing;
  logic                    poison_pending;
  logic [STAMP_W-1:0]      poison_stamp;
  logic [CHIPS-1:0]        poison_facing;
  logic                    poison_passed;

  assign poison_left        = (step == S_DROP_FINISH && !busy) ||
                              (committing && !(fragment_poisoned || fragment_blocked || buffer_overflow) &&
                               !touched_any && free_count == '0) ||
                              (step == S_DISPATCH && (!expected_held || stale_held) && fragment_step != F_BETWEEN);
  assign poison_left_stamp  = step == S_DROP_FINISH && !drop_fragment ? word_stamp : fragment_last;
  assign poison_left_facing = step == S_DROP_FINISH && !drop_fragment ? facing_held : fragment_facing;

  always_comb begin
    poison_passed = 1'b1;
    for (int f = 0; f < CHIPS; f++)
      if (poison_facing[f] && !later(mark_floor[f], poison_stamp))
        poison_passed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      poison_pending <= 1'b0;
      poison_facing  <= '0;
    end else if (restart_first) begin
      poison_pending <= 1'b0;
      poison_facing  <= '0;
    end else if (poison_left) begin
      poison_pending <= 1'b1;
      poison_facing  <= poison_facing | poison_left_facing;
      if (!poison_pending || later(poison_left_stamp, poison_stamp)) poison_stamp <= poison_left_stamp;
    end else if (poison_pending && poison_passed) begin
      poison_pending <= 1'b0;
      poison_facing  <= '0;
    end
  end

  // WMARK and DOWN words leave the merger idle. Any other word ends idle in
  // the cycle after it is taken, not at its decode, so idle never shows
  // while a word that has already left its engine is being worked on.
  logic                    mark_taken;
  logic                    word_steps;

  assign mark_word  = kind == KIND_WMARK || kind == KIND_DOWN;
  assign mark_taken = in_word[WORD_W-1 -: 4] == KIND_WMARK || in_word[WORD_W-1 -: 4] == KIND_DOWN;
  assign word_steps = step == S_WAIT || ((step == S_DECODE || step == S_DISPATCH) && mark_word);

  always_ff @(posedge clk)
    idle <= !rst && word_steps && !(accept && !mark_taken) && fragment_step == F_BETWEEN &&
            free_count == (ROW_ID_W + 1)'(ROWS - 1) && !out_valid && blackout == '0 && !poison_pending &&
            spill_valid == '0 && !insert_pending;

endmodule
