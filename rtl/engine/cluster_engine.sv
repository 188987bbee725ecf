// ============================================================================
// cluster_engine.sv  --  per-chip cluster engine, clk_core
// ============================================================================
module cluster_engine
  import ccu_pkg::*;
  import engine_pkg::*;
#(
  parameter int CHIP = 0
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic [WINDOW_W-1:0]      join_window,
  input  logic                     chip_down,

  input  sort_t                    sort_data,
  input  logic                     sort_valid,
  output logic                     sort_ready,

  output cluster_t                 div_data,
  output logic                     div_valid,
  input  logic                     div_ready,

  output logic [MERGE_WORD_W-1:0]  merge_word,
  output logic                     merge_valid,
  input  logic                     merge_ready,

  output logic                     overload_valid,
  output logic [DROP_W-1:0]        overload_hits,

  output logic                     idle
);

  // ==========================================================================
  // State
  // ==========================================================================
  typedef enum logic [2:0] {
    PHASE_SEARCH, PHASE_ISSUE, PHASE_MERGE, PHASE_DROP, PHASE_SPLIT
  } phase_t;

  // live-hit store, a ring in arrival order
  logic [ENTRY_W:0]      head, tail;
  logic [STORE-1:0]      head_slot, tail_slot;
  logic [STORE-1:0]      entry_valid;
  logic [STORE-1:0]      entry_region;
  logic [ROW_ID_W-1:0]   entry_row [STORE];

  // open-cluster rows
  logic [ROWS-1:0]       row_open;
  logic [ROWS-1:0]       row_hold;
  logic [ROWS-1:0]       row_edge;
  logic [ROWS-1:0]       row_split;
  logic [ROWS-1:0]       row_over;

  // quarantine box for hits that found the store full
  logic                  box_active;
  logic [7:0]            box_x_from, box_x_high, box_y_from, box_y_high;
  logic [AGE_W-1:0]      box_last;
  logic                  box_stale;

  phase_t                phase;
  logic                  retry;
  logic                  popped_valid;
  logic [TICK_W-1:0]     now;
  logic [STORE-1:0]      pending;
  logic [STORE-1:0]      pending_first;
  logic                  split_wanted;
  phase_t                pending_phase;
  logic [ROW_ID_W-1:0]   op_target;
  list_t                 op_list;
  logic                  op_edge;

  logic [WINDOW_W:0]     window;
  assign window = {1'b0, join_window};

  function automatic logic [STORE-1:0] lowest(input logic [STORE-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  function automatic logic [TICK_W-1:0] earlier(input logic [TICK_W-1:0] a, input logic [TICK_W-1:0] b);
    logic [TICK_W-1:0] difference;
    difference = a - b;
    return difference[TICK_W-1] ? a : b;
  endfunction

  // The base is the item tick less W + 1. A live entry is at most 47 ticks
  // old when it is compared, so the difference lies in -16 .. 46 and is read
  // modulo 64: 48 and above is inside the window, 1 to 46 has expired.
  function automatic logic expired(input logic [AGE_W-1:0] base, input logic [AGE_W-1:0] tick);
    logic [AGE_W-1:0] late;
    late = base - tick;
    return !(late[AGE_W-1] && late[AGE_W-2]) && late != '0;
  endfunction

  function automatic logic recent(input logic [AGE_W-1:0] base, input logic [AGE_W-1:0] tick);
    logic [AGE_W-1:0] late;
    late = base - tick;
    return late[AGE_W-1] && late[AGE_W-2];
  endfunction

  // A pixel touches the pair it shares with its neighbour (2k, 2k + 1) and
  // the one pixel outside that pair, which the probe side gives in nine bits
  // so that pixel 0 of the chip's block never meets pixel 255. The lane side
  // is then two equalities and no carry chain.
  function automatic logic [8:0] partner(input logic [7:0] b);
    return b[0] ? {1'b0, b} + 1'b1 : {1'b0, b} - 1'b1;
  endfunction

  function automatic logic touches(input logic [7:0] a, input logic [6:0] pair, input logic [8:0] outside);
    return a[7:1] == pair || {1'b0, a} == outside;
  endfunction

  // ==========================================================================
  // Row lists, edge nodes and node allocation
  // ==========================================================================
  (* ram_style = "block", no_rw_check *)
  list_t                 list_ram [ROWS];
  logic                  list_write;
  logic [ROW_ID_W-1:0]   list_write_row;
  list_t                 list_write_data;
  logic [ROW_ID_W-1:0]   out_list_row;
  logic [NODE_W-1:0]     out_head;
  logic [NODE_W-1:0]     out_tail;
  logic [TICK_W-1:0]     out_first;
  logic [ROW_ID_W-1:0]   scan_index;
  logic                  out_list_wanted;
  logic                  list_free;
  logic                  scan_served;
  logic [ROW_ID_W-1:0]   list_read_row;
  list_t                 list_read;

  // Every user takes the list a cycle after naming its row.
  always_ff @(posedge clk) begin
    if (list_write) list_ram[list_write_row] <= list_write_data;
    list_read <= list_ram[list_read_row];
  end

  // Lane 0 holds the next pointer and offset bit 0, so a link rewrites lane 0
  // alone and restores that bit from the tail copy kept per row.
  (* no_rw_check *)
  logic [35:0]           node_ram [NODES];
  logic                  node_write;
  logic                  node_link;
  logic [NODE_W-1:0]     node_write_address;
  logic [35:0]           node_write_data;
  logic [NODE_W-1:0]     node_read_address;
  logic [35:0]           node_read_data;

  logic [3:0]            node_lanes;

  assign node_lanes = node_write ? 4'b1111 : {3'b000, node_link};

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      if (node_lanes[lane]) node_ram[node_write_address][9*lane +: 9] <= node_write_data[9*lane +: 9];
    node_read_data <= node_ram[node_read_address];
  end

  // node allocation
  logic [NODE_W:0]       fresh_nodes;
  logic [NODE_W-1:0]     recycled_node;
  logic                  recycled_valid;
  logic                  recycled_take;
  logic                  node_take;
  logic                  node_available;
  logic [NODE_W-1:0]     new_node;
  logic                  free_valid;
  logic [NODE_W-1:0]     free_node;

  assign node_available = !fresh_nodes[NODE_W] || recycled_valid;
  assign new_node       = fresh_nodes[NODE_W] ? recycled_node : fresh_nodes[NODE_W-1:0];
  assign recycled_take  = node_take && fresh_nodes[NODE_W];

  always_ff @(posedge clk) begin
    if (rst)                                    fresh_nodes <= '0;
    else if (node_take && !fresh_nodes[NODE_W]) fresh_nodes <= fresh_nodes + 1'b1;
  end

  engine_fifo #(.WIDTH(NODE_W), .DEPTH_LOG2(NODE_W)) free_fifo (
    .clk, .rst,
    .write_data (free_node),      .write_valid (free_valid),
    .read_data  (recycled_node),  .read_valid  (recycled_valid), .read_ready (recycled_take),
    .full       ()
  );

  // ==========================================================================
  // Item, expiry and scan
  // ==========================================================================
  typedef struct packed {
    logic [7:0]          x;
    logic [7:0]          y;
    logic [AGE_W-1:0]    tick;
    logic                parity;
  } probe_t;

  typedef struct packed {
    logic [AGE_W-1:0]    tick;
    logic [ROW_ID_W-1:0] row;
  } order_t;

  logic                  take;
  logic                  take_hit;
  hit_t                  hit;
  logic [TICK_W-1:0]     item_tick;
  logic [TICK_W-1:0]     step;
  logic                  jump;
  logic                  backwards;
  logic                  hit_edge;
  logic                  poison_hit_full;
  logic [AGE_W-1:0]      item_base, now_base, base;
  logic                  parity;
  logic [7:0]            probe_x, probe_y;
  logic [8:0]            outside_x, outside_y;

  hit_t                  staged_hit;
  logic [TICK_W-1:0]     staged_tick;
  logic                  staged_edge;
  logic                  staged_box;
  logic                  staged_across;
  logic                  staged_region;
  logic                  staged_opens;
  logic [7:0]            staged_x_from, staged_y_from;

  logic                  sweeping;
  logic                  settling;
  logic                  settle_hit;
  logic                  busy;
  logic [GROUP_W-1:0]    sweep_group;
  logic [GROUP_W-1:0]    sweep_last;
  logic [GROUP_W-1:0]    group;
  logic [GROUP_W-1:0]    last_group;
  logic                  probing;
  logic                  sweep_done;
  logic                  collect;
  logic                  collect_last;
  logic [GROUP_W-1:0]    collect_group;
  logic                  to_issue;

  logic                  insert;
  logic                  store_full;
  logic                  nonempty;
  logic [ENTRY_W:0]      tail_next;
  logic                  flushing;
  logic [ENTRY_W:0]      flush_mark;
  order_t                order_tail;
  logic [AGE_W-1:0]      next_tick;
  logic                  tail_due, next_due, due_after;
  logic                  pop;

  assign hit       = sort_data.hit;
  assign item_tick = hit.t[TIME_W-1:FINE_W];
  assign step      = item_tick - now;
  assign jump      = |step[TICK_W-1:5];
  assign backwards = step[TICK_W-1];
  assign hit_edge  = seam_x(hit.x) || seam_y(hit.y);

  // A new item is taken only when the last one has left the search, so
  // every entry is at most W + 1 ticks behind now when the next one arrives.
  assign busy       = sweeping || collect || settling;
  assign sort_ready = !rst && phase == PHASE_SEARCH && !busy && !split_wanted && ~|pending && !poison_hit_full;
  assign take       = sort_valid && sort_ready;
  assign take_hit   = take && sort_data.kind == SORT_HIT;

  // The item is compared straight from the port in its first cycle and from
  // its staged copy after that. Only the enables see the handshake.
  assign item_base  = item_tick[AGE_W-1:0] - AGE_W'(window) - 1'b1;
  assign base       = busy ? now_base : item_base;
  assign parity     = busy ? now[COARSE_W] : item_tick[COARSE_W];
  assign probe_x    = busy ? staged_hit.x[7:0] : hit.x[7:0];
  assign probe_y    = busy ? staged_hit.y[7:0] : hit.y[7:0];
  assign outside_x  = partner(probe_x);
  assign outside_y  = partner(probe_y);

  // ---------------------------------------------------------------- ring pointers
  assign nonempty   = head != tail;
  assign store_full = head[ENTRY_W] != tail[ENTRY_W] && head[ENTRY_W-1:0] == tail[ENTRY_W-1:0];

  // tick and row of the two oldest entries, even and odd entries apart
  order_t                order_even [STORE/2];
  order_t                order_odd  [STORE/2];
  order_t                order_write;

  always_ff @(posedge clk) begin
    if (insert && !head[0]) order_even[head[ENTRY_W-1:1]] <= order_write;
    if (insert &&  head[0]) order_odd[head[ENTRY_W-1:1]]  <= order_write;
  end

  // An even tail reads both banks at tail / 2, an odd one the even bank a
  // word further on, so each bank has one read address.
  order_t                even_read, odd_read;

  assign even_read  = order_even[tail_next[ENTRY_W-1:1]];
  assign odd_read   = order_odd[tail[ENTRY_W-1:1]];
  assign order_tail = tail[0] ? odd_read : even_read;
  assign next_tick  = tail[0] ? even_read.tick : odd_read.tick;

  // ---------------------------------------------------------------- expiry at the tail
  // Entries leave in order from the tail, one per search cycle. A jump of
  // 32 ticks or more expires every entry older than the item, and those are
  // flushed without a time test.
  assign tail_due  = nonempty && ((flushing && tail != flush_mark) || expired(base, order_tail.tick));
  assign next_due  = tail_next != head &&
                     ((flushing && tail_next != flush_mark) || expired(base, next_tick));
  assign due_after = tail_due && next_due;
  assign pop       = phase == PHASE_SEARCH && (take || busy) && tail_due;

  // ---------------------------------------------------------------- scan lanes
  // Lane k holds the entries whose index is k modulo BANKS, so one read of
  // every lane covers one group of consecutive entries. The lane results are
  // registered and gathered over the store a cycle later.
  probe_t                probe_write;
  logic [BANKS-1:0]      lane_near, lane_across;
  logic [BANKS-1:0]      near_group, across_group;

  // A ring of 30 to 32 entries can wrap into the tail's own group, and the
  // newest entry then sits below the tail. The sweep must go once round
  // every group, or it ends after the tail's group. The flag follows the
  // inserts and pops, which keeps a subtraction off the take.
  logic [GROUP_W-1:0]    tail_group, newest_group;
  logic                  wrapped;

  assign tail_group   = tail[ENTRY_W-1:BANK_W];
  assign newest_group = GROUP_W'((head[ENTRY_W-1:0] - 1'b1) >> BANK_W);

  always_ff @(posedge clk) begin
    if (rst)
      wrapped <= 1'b0;
    else if (pop && tail_next[BANK_W-1:0] == '0)
      wrapped <= 1'b0;
    else if (insert && head[ENTRY_W-1:BANK_W] == tail_group && head[BANK_W-1:0] < tail[BANK_W-1:0])
      wrapped <= 1'b1;
  end

  assign probing    = take_hit || sweeping;
  assign group      = sweeping ? sweep_group : tail_group;
  assign last_group = wrapped ? tail_group - 1'b1 : newest_group;
  assign sweep_done = sweeping ? sweep_group == sweep_last : !nonempty || group == last_group;

  for (genvar lane = 0; lane < BANKS; lane++) begin : g_lane
    probe_t bank [GROUPS];
    probe_t entry;
    logic   near;

    always_ff @(posedge clk) begin
      if (insert && head[BANK_W-1:0] == BANK_W'(lane)) bank[head[ENTRY_W-1:BANK_W]] <= probe_write;
    end

    assign entry             = bank[group];
    assign near              = recent(base, entry.tick) && touches(entry.x, probe_x[7:1], outside_x) &&
                               touches(entry.y, probe_y[7:1], outside_y);
    assign lane_near[lane]   = near && entry.parity == parity;
    assign lane_across[lane] = near && entry.parity != parity;
  end

  always_ff @(posedge clk) begin
    near_group    <= lane_near;
    across_group  <= lane_across;
    collect_group <= group;
  end

  // ---------------------------------------------------------------- results over the groups
  // The first match in scan order is kept one-hot, so the issue starts
  // without a priority chain over the whole store.
  logic [STORE-1:0]      found_near, found_across, found_first;
  logic [STORE-1:0]      near_now, across_now, match_now, first_now;
  logic                  found_any;

  always_comb begin
    logic [BANKS-1:0] group_match;
    logic [BANKS-1:0] group_first;
    for (int e = 0; e < STORE; e++) begin
      logic in_group;
      in_group      = collect && GROUP_W'(e / BANKS) == collect_group;
      near_now[e]   = entry_valid[e] && (found_near[e]   || (in_group && near_group[e % BANKS]));
      across_now[e] = entry_valid[e] && (found_across[e] || (in_group && across_group[e % BANKS]));
    end
    match_now = near_now & ~entry_region;
    for (int k = 0; k < BANKS; k++) group_match[k] = match_now[{collect_group, BANK_W'(k)}];
    group_first = group_match & (~group_match + 1'b1);
    first_now   = found_first;
    if (!found_any) begin
      first_now = '0;
      for (int k = 0; k < BANKS; k++) first_now[{collect_group, BANK_W'(k)}] = collect && group_first[k];
    end
  end

  assign to_issue = phase == PHASE_SEARCH && settle_hit && !due_after &&
                    ((collect && collect_last) || settling);

  // A jump leaves nothing to compare, so its hit waits for the flush alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping  <= 1'b0;
      collect   <= 1'b0;
      settling  <= 1'b0;
      flushing  <= 1'b0;
      found_any <= 1'b0;
    end else if (phase == PHASE_SEARCH) begin
      collect <= 1'b0;
      if (take) begin
        found_near   <= '0;
        found_across <= '0;
        found_first  <= '0;
        found_any    <= 1'b0;
        now_base     <= item_base;
        sweep_last   <= last_group;
        settle_hit   <= take_hit;
      end else if (collect) begin
        found_near   <= near_now;
        found_across <= across_now;
        found_first  <= first_now;
        found_any    <= |match_now;
      end
      if (probing && !(take && jump)) begin
        collect      <= 1'b1;
        collect_last <= sweep_done;
        sweeping     <= !sweep_done;
        sweep_group  <= group + 1'b1;
      end
      if (take && jump) begin
        flushing   <= 1'b1;
        flush_mark <= head;
      end else if (tail == flush_mark) begin
        flushing   <= 1'b0;
      end
      if (take && (!take_hit || jump)) settling <= due_after || jump;
      else if (collect && collect_last)  settling <= due_after;
      else if (settling && !due_after)   settling <= 1'b0;
    end else if (retry) begin
      settling <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- box test
  // The box keeps its low edges less one (x_from, y_from), so the touch needs
  // no adders. Its expiry is found once per item and kept for the search
  // cycles that follow.
  logic [7:0]            hit_x, hit_y;
  logic [7:0]            hit_x_before, hit_y_before;
  logic [AGE_W-1:0]      box_since;
  logic                  box_recent, box_expired;
  logic                  box_touch;
  logic                  region_active;

  assign hit_x        = hit.x[7:0];
  assign hit_y        = hit.y[7:0];
  assign hit_x_before = hit_x - 1'b1;
  assign hit_y_before = hit_y - 1'b1;

  // The box is tested at every item, so its last time is at most W + 1
  // ticks behind now, and six bits of the difference are exact unless the
  // item jumps. A restart leaves the box in view, as a later hit would.
  assign box_since   = item_tick[AGE_W-1:0] - box_last;
  assign box_recent  = backwards || (!jump && box_since <= AGE_W'(window));
  assign box_expired = !backwards && (jump || box_since > AGE_W'(window) + 1'b1);

  assign box_touch = box_active && box_recent &&
                     hit_x >= box_x_from && (hit_x == 8'd0 || hit_x_before <= box_x_high) &&
                     hit_y >= box_y_from && (hit_y == 8'd0 || hit_y_before <= box_y_high);

  assign region_active = box_active || |(entry_valid & entry_region);

  // the item waits here for the issue
  always_ff @(posedge clk) begin
    if (take_hit) begin
      staged_hit     <= hit;
      staged_tick    <= item_tick;
      staged_edge    <= hit_edge;
      staged_box     <= box_touch;
      staged_x_from  <= hit_x == 8'd0 ? 8'd0 : hit_x_before;
      staged_y_from  <= hit_y == 8'd0 ? 8'd0 : hit_y_before;
    end
    if (to_issue) begin
      staged_opens   <= ~|match_now;
      staged_across  <= |across_now;
      staged_region  <= |(near_now & entry_region) || staged_box;
    end
  end

  assign probe_write = {staged_hit.x[7:0], staged_hit.y[7:0], staged_tick[AGE_W-1:0], staged_tick[COARSE_W]};

  // ==========================================================================
  // Selection for issue, merge, drop and split
  // ==========================================================================
  function automatic logic [ROW_ID_W-1:0] row_index(input logic [ROWS-1:0] one_hot);
    logic [ROW_ID_W-1:0] index;
    index = '0;
    for (int r = 0; r < ROWS; r++) if (one_hot[r]) index = index | ROW_ID_W'(r);
    return index;
  endfunction

  logic [STORE-1:0]      select_from;
  logic [STORE-1:0]      select_entry;
  logic                  select_any;
  logic [ROW_ID_W-1:0]   select_row;
  logic [STORE-1:0]      select_mates;
  logic [STORE-1:0]      select_rest;
  logic                  select_edge;

  // Every phase selects from one registered one-hot entry, which keeps carry
  // chains and phase multiplexers off the issue paths.
  assign select_from  = pending;
  assign select_entry = pending_first;
  assign select_any   = |pending_first;

  // row of the selected entry
  always_comb begin
    select_row = '0;
    for (int e = 0; e < STORE; e++) if (select_entry[e]) select_row = select_row | entry_row[e];
  end

  // One read port serves the issue, the output and the watermark scan, in
  // that order. Issue and merge cycles read the selected row. In search
  // cycles the output may start a list, and the scan reads whenever the
  // output does not want the port and no list is written, because a read
  // and a write of one row at the same edge give no defined data.
  assign list_free     = phase == PHASE_SEARCH;
  assign scan_served   = list_free && !out_list_wanted && !list_write;
  assign list_read_row = !list_free ? select_row : out_list_wanted ? out_list_row : scan_index;
  assign out_head      = list_read.head;
  assign out_tail      = list_read.tail;
  assign out_first     = list_read.first;

  always_comb begin
    for (int e = 0; e < STORE; e++)
      select_mates[e] = select_any && entry_valid[e] && !entry_region[e] && entry_row[e] == select_row;
  end

  assign select_rest   = select_from & ~select_mates & ~select_entry;

  // ==========================================================================
  // Free row
  // ==========================================================================
  // Registered in every search cycle from the rows after their releases, so
  // it is exact when the issue uses it.
  logic [ROWS-1:0]       free_row_mask;
  logic [ROW_ID_W-1:0]   free_row;
  logic                  rows_full;
  logic                  rows_held;
  logic [ROWS-1:0]       release_mask;
  logic [ROWS-1:0]       hold_clear, hold_set;

  always_ff @(posedge clk) begin
    logic [ROWS-1:0]  row_free;
    row_free      = ~(row_open | row_hold) | release_mask;
    rows_full     <= ~|row_free;
    rows_held     <= |((row_hold & ~hold_clear) | hold_set);
    free_row_mask <= row_free & (~row_free + 1'b1);
    free_row      <= row_index(row_free & (~row_free + 1'b1));
  end

  // ==========================================================================
  // Issue decisions
  // ==========================================================================
  logic                  quarantine;
  logic [ROW_ID_W-1:0]   target;
  logic                  target_edge;
  list_t                 joined_list;
  access_t               issue;
  logic                  issue_last;
  logic                  close_pending;
  logic [ROW_ID_W-1:0]   close_next;
  logic                  close_take;
  logic [1:0]            close_credits;
  logic                  close_leave;
  logic                  poison_row_push;
  logic [ROW_ID_W-1:0]   poison_row_id;
  logic                  close_push;
  logic [ROW_ID_W-1:0]   close_push_row;

  // quarantine and target
  // A hit that needs a row while every free row is still held by a close or
  // a drop goes back to the search and is issued again. Waiting in the issue
  // phase would deadlock, because closes are taken only in search cycles.
  // A pop in the cycle before may close a row that the registered flags do
  // not show yet, so it also counts as a row on its way.
  logic                  blocked;
  logic                  row_coming;

  assign blocked     = store_full || staged_region || (staged_edge && !node_available);
  assign row_coming  = rows_held || popped_valid;
  assign retry       = phase == PHASE_ISSUE && !blocked && staged_opens && rows_full && row_coming;
  assign quarantine  = blocked || (staged_opens && rows_full && !row_coming);
  assign target      = select_any ? select_row : free_row;
  assign target_edge = select_any && row_edge[select_row];

  // A new edge hit joins the target's list in the cycle after its issue. No
  // later item is staged before the end of that cycle, so the join reads the
  // staged hit.
  logic                  join_valid;
  logic [NODE_W-1:0]     join_node;
  logic [CODE_W-1:0]     join_code;
  logic [OFFSET_W-1:0]   join_offset;
  logic [TICK_W-1:0]     join_tick;

  assign join_code   = edge_code(staged_hit.x, staged_hit.y[7:0]);
  assign join_offset = staged_hit.t[OFFSET_W-1:0];
  assign join_tick   = staged_tick;

  always_comb begin
    joined_list      = list_read;
    joined_list.head = join_node;
    if (!op_edge) begin
      joined_list.tail     = join_node;
      joined_list.tail_bit = join_offset[0];
      joined_list.first    = join_tick;
    end
  end

  // A close stays in the output's capture stage for two cycles while its
  // product is formed, so closes leave the issue stage at most every third
  // cycle.
  logic [1:0]            close_taken;

  assign close_take = phase == PHASE_SEARCH && close_pending && close_credits != '0 && ~|close_taken;

  always_ff @(posedge clk) begin
    if (rst) close_taken <= '0;
    else     close_taken <= {close_taken[0], close_take};
  end

  // The loop takes the last flag of an access a cycle after the access, from
  // the rows still pending, which keeps the selection off that path.
  assign issue_last = ~|pending;

  always_comb begin
    issue        = '0;
    issue.hit    = staged_hit;
    issue.target = target;
    issue.row    = target;
    case (phase)
      PHASE_ISSUE: begin
        issue.valid = !retry;
        if (quarantine) begin
          issue.valid = select_any;
          issue.role  = ROLE_DROP;
        end else begin
          issue.role  = role_t'(select_any ? ROLE_FIRST : ROLE_OPEN);
        end
      end
      PHASE_MERGE: begin
        issue.valid  = 1'b1;
        issue.role   = ROLE_MORE;
        issue.row    = select_row;
        issue.target = op_target;
      end
      PHASE_DROP: begin
        issue.valid  = 1'b1;
        issue.role   = ROLE_DROP;
        issue.row    = select_row;
      end
      default: if (close_take) begin
        issue.valid    = 1'b1;
        issue.role     = ROLE_CLOSE;
        issue.row      = close_next;
        issue.target   = close_next;
        issue.split    = row_split[close_next];
        issue.overload = row_over[close_next];
        issue.edges    = row_edge[close_next];
      end
    endcase
  end

  // ==========================================================================
  // Store, rows, lists and region
  // ==========================================================================
  logic                  drop_row;
  logic                  release_close, release_poison;
  logic [ROW_ID_W-1:0]   release_close_row, release_poison_row;
  logic                  hit_dropped;
  logic                  poison_hit_push;
  logic                  absorbed_valid;
  logic                  op_fresh;
  logic                  absorbed_wanted;
  list_t                 absorbed_list;
  logic [STORE-1:0]      relabel;
  list_t                 linked_list;

  assign drop_row        = (phase == PHASE_ISSUE && quarantine && select_any) || phase == PHASE_DROP;
  // a dropped row with edge hits is queued for its POISON words a cycle later
  always_ff @(posedge clk) begin
    if (rst) poison_row_push <= 1'b0;
    else     poison_row_push <= drop_row && select_edge;
    poison_row_id <= select_row;
  end
  assign hit_dropped     = phase == PHASE_ISSUE && quarantine;
  assign poison_hit_push = hit_dropped && staged_edge;
  assign node_take       = phase == PHASE_ISSUE && !quarantine && !retry && staged_edge;

  // Each row keeps the index of its newest entry. A row closes when the
  // entry that leaves the tail is its newest, tested a cycle after the pop.
  // The row in the order record is the row at the entry's insertion. A row
  // merged away since then no longer names the entry as newest, and the test
  // of a row that was opened again fails because its newest is still live.
  logic [ENTRY_W-1:0]    newest_ram [ROWS];
  logic [ENTRY_W-1:0]    popped_index;
  logic [ROW_ID_W-1:0]   popped_row;

  always_ff @(posedge clk) begin
    if (insert && !quarantine) newest_ram[target] <= head[ENTRY_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) popped_valid <= 1'b0;
    else     popped_valid <= pop;
    popped_index <= tail[ENTRY_W-1:0];
    popped_row   <= order_tail.row;
  end

  // ==========================================================================
  // Row state
  // ==========================================================================
  // Every row flag moves by set and clear masks, one decoder per row source.
  // Changes to rows named by the selection land a cycle late, from the
  // registered row number and one bit per change, which keeps the row
  // decoder off the selection path. Nothing reads such a row in that cycle,
  // because pops start with the next item and the close test follows a pop
  // by a cycle. Changes to the target use op_target itself, which no merge
  // cycle changes.
  logic [ROWS-1:0]       late_mask, popped_mask, op_target_mask;
  logic [ROWS-1:0]       open_set, open_clear, edge_set, edge_clear;
  logic [ROWS-1:0]       split_set, split_clear, over_set, over_clear;
  logic [ROW_ID_W-1:0]   late_row;
  logic                  late_open_clear, late_hold_set, late_edge_clear, late_edge_set, late_split_set;
  logic                  late_target_edge, late_target_split, late_target_over;
  logic                  select_split, select_over;

  assign late_mask      = ROWS'(1) << late_row;
  assign popped_mask    = ROWS'(1) << popped_row;
  assign op_target_mask = ROWS'(1) << op_target;
  assign release_mask   = (release_close  ? ROWS'(1) << release_close_row  : '0) |
                          (release_poison ? ROWS'(1) << release_poison_row : '0);
  assign select_edge    = select_any && row_edge[select_row];
  assign select_split   = select_any && row_split[select_row];
  assign select_over    = select_any && row_over[select_row];

  // current cycle
  always_comb begin
    open_set    = '0;
    open_clear  = late_open_clear ? late_mask : '0;
    hold_set    = late_hold_set ? late_mask : '0;
    hold_clear  = release_mask;
    edge_set    = (late_edge_set ? late_mask : '0) | (late_target_edge ? op_target_mask : '0);
    edge_clear  = release_mask | (late_edge_clear ? late_mask : '0);
    split_set   = (late_target_split ? op_target_mask : '0) | (late_split_set ? late_mask : '0);
    split_clear = '0;
    over_set    = (late_target_over ? op_target_mask : '0) | (region_active ? row_open : '0);
    over_clear  = '0;
    if (close_push) begin
      open_clear = open_clear | popped_mask;
      hold_set   = hold_set | popped_mask;
    end
    if (phase == PHASE_ISSUE && !quarantine && !retry && !select_any) begin
      open_set    = free_row_mask;
      split_clear = free_row_mask;
      over_clear  = free_row_mask;
      if (staged_edge)   edge_set = edge_set | free_row_mask;
      if (region_active) over_set = over_set | free_row_mask;
      if (staged_across) split_set = split_set | free_row_mask;
    end
  end

  assign close_push     = popped_valid && row_open[popped_row] && newest_ram[popped_row] == popped_index;
  assign close_push_row = popped_row;

  // selected rows, a cycle late
  always_ff @(posedge clk) begin
    late_row          <= select_row;
    late_open_clear   <= 1'b0;
    late_hold_set     <= 1'b0;
    late_edge_clear   <= 1'b0;
    late_edge_set     <= 1'b0;
    late_split_set    <= 1'b0;
    late_target_edge  <= 1'b0;
    late_target_split <= 1'b0;
    late_target_over  <= 1'b0;
    if (!rst) begin
      case (phase)
        PHASE_ISSUE: begin
          if (!quarantine && staged_edge)   late_edge_set  <= select_any;
          if (!quarantine && staged_across) late_split_set <= select_any;
          if (quarantine) begin
            late_open_clear <= select_any;
            late_hold_set   <= select_edge;
          end
        end
        PHASE_MERGE: begin
          late_open_clear   <= select_any;
          late_edge_clear   <= select_any;
          late_target_edge  <= select_edge;
          late_target_split <= select_split;
          late_target_over  <= select_over;
        end
        PHASE_DROP: begin
          late_open_clear <= select_any;
          late_hold_set   <= select_edge;
        end
        PHASE_SPLIT: late_split_set <= select_any;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_open <= '0;
      row_hold <= '0;
      row_edge <= '0;
    end else begin
      row_open  <= (row_open  & ~open_clear)  | open_set;
      row_hold  <= (row_hold  & ~hold_clear)  | hold_set;
      row_edge  <= (row_edge  & ~edge_clear)  | edge_set;
      row_split <= (row_split & ~split_clear) | split_set;
      row_over  <= (row_over  & ~over_clear)  | over_set;
    end
  end

  // A merged row's list is joined to the target's two cycles after its
  // read, from a register, which keeps the time compare off the RAM output.
  always_comb begin
    linked_list = absorbed_list;
    if (op_edge) begin
      linked_list.head  = op_list.head;
      linked_list.first = earlier(absorbed_list.first, op_list.first);
    end
  end

  // list and node writes
  always_comb begin
    list_write         = 1'b0;
    list_write_row     = op_target;
    list_write_data    = linked_list;
    node_write         = 1'b0;
    node_link          = 1'b0;
    node_write_address = op_list.tail;
    node_write_data    = {27'd0, op_list.tail_bit, absorbed_list.head};
    if (join_valid) begin
      list_write         = 1'b1;
      list_write_data    = joined_list;
      node_write         = 1'b1;
      node_write_address = join_node;
      node_write_data    = {join_code, join_offset, list_read.head};
    end else if (absorbed_valid) begin
      list_write = 1'b1;
      node_link  = op_edge;
    end
  end

  // Entries of a merged row take the target a cycle after the merge. The
  // next merge selects only among other rows, and no issue follows a merge
  // directly, so the relabel and the new entry share one row value.
  logic [ROW_ID_W-1:0]   row_label;
  logic [STORE-1:0]      row_write;

  assign insert      = phase == PHASE_ISSUE && !retry && (!quarantine || !store_full);
  assign order_write = {staged_tick[AGE_W-1:0], target};
  assign row_label   = phase == PHASE_ISSUE ? target : op_target;
  assign row_write   = relabel | (insert ? head_slot : '0);

  always_ff @(posedge clk) begin
    for (int e = 0; e < STORE; e++)
      if (row_write[e]) entry_row[e] <= row_label;
  end

  // ring pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head        <= '0;
      tail        <= '0;
      tail_next   <= (ENTRY_W+1)'(1);
      head_slot   <= STORE'(1);
      tail_slot   <= STORE'(1);
      entry_valid <= '0;
    end else begin
      if (insert) begin
        head      <= head + 1'b1;
        head_slot <= {head_slot[STORE-2:0], head_slot[STORE-1]};
      end
      if (pop) begin
        tail      <= tail_next;
        tail_next <= tail_next + 1'b1;
        tail_slot <= {tail_slot[STORE-2:0], tail_slot[STORE-1]};
      end
      entry_valid <= (entry_valid & ~(pop ? tail_slot : '0)) | (insert ? head_slot : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      box_active      <= 1'b0;
      phase           <= PHASE_SEARCH;
      now             <= '0;
      pending         <= '0;
      pending_first   <= '0;
      split_wanted    <= 1'b0;
      absorbed_wanted <= 1'b0;
      absorbed_valid  <= 1'b0;
      join_valid      <= 1'b0;
      op_fresh        <= 1'b0;
      relabel         <= '0;
    end else begin
      absorbed_wanted <= 1'b0;
      absorbed_valid  <= absorbed_wanted;
      join_valid      <= 1'b0;
      op_fresh        <= 1'b0;
      relabel         <= '0;

      if (absorbed_wanted) absorbed_list <= list_read;
      if (op_fresh) op_list <= list_read;
      if (join_valid) begin
        op_list <= joined_list;
        op_edge <= 1'b1;
      end
      if (absorbed_valid) begin
        op_list <= linked_list;
        op_edge <= 1'b1;
      end

      case (phase)
        // ------------------------------------------------------------ search
        PHASE_SEARCH: begin
          if (take) now <= item_tick;
          if (to_issue) begin
            phase         <= PHASE_ISSUE;
            pending       <= match_now;
            pending_first <= first_now;
            split_wanted  <= |(across_now & ~entry_region);
          end

          // Each further row of a hit is picked in a search cycle of its
          // own, which keeps the priority chain out of the row selection.
          // The rows of entries from the other epoch get the split flag
          // after the hit, in a pass of their own like the merge.
          if (|pending) begin
            phase         <= pending_phase;
            pending_first <= lowest(pending);
          end else if (split_wanted) begin
            pending       <= found_across & ~entry_region;
            pending_phase <= PHASE_SPLIT;
            split_wanted  <= 1'b0;
          end
          if (take) box_stale <= box_expired;
          if (box_stale) box_active <= 1'b0;
        end

        // ------------------------------------------------------------ issue
        PHASE_ISSUE: begin
          phase         <= PHASE_SEARCH;
          pending       <= select_rest;
          pending_first <= '0;
          pending_phase <= phase_t'(quarantine ? PHASE_DROP : PHASE_MERGE);
          if (retry) begin
            split_wanted <= 1'b0;
          end else if (!quarantine) begin
            entry_region <= entry_region & ~head_slot;
            op_target   <= target;
            op_fresh    <= 1'b1;
            op_edge     <= target_edge;
            join_valid  <= staged_edge;
            join_node   <= new_node;
          end else begin
            // the dropped hit stays in view as a region entry, or in the box
            entry_region <= entry_region | select_mates | (store_full ? '0 : head_slot);
            if (store_full) begin
              box_last  <= staged_tick[AGE_W-1:0];
              box_stale <= 1'b0;
              if (!box_active || staged_x_from < box_x_from)     box_x_from <= staged_x_from;
              if (!box_active || staged_hit.x[7:0] > box_x_high) box_x_high <= staged_hit.x[7:0];
              if (!box_active || staged_y_from < box_y_from)     box_y_from <= staged_y_from;
              if (!box_active || staged_hit.y[7:0] > box_y_high) box_y_high <= staged_hit.y[7:0];
              box_active <= 1'b1;
            end
          end
        end

        // ------------------------------------------------------------ merge
        PHASE_MERGE: begin
          phase           <= PHASE_SEARCH;
          relabel         <= select_mates;
          absorbed_wanted <= row_edge[select_row];
          pending         <= select_rest;
          pending_first   <= '0;
        end

        // ------------------------------------------------------------ drop
        PHASE_DROP: begin
          phase         <= PHASE_SEARCH;
          entry_region  <= entry_region | select_mates;
          pending       <= select_rest;
          pending_first <= '0;
        end

        // ------------------------------------------------------------ split
        PHASE_SPLIT: begin
          phase         <= PHASE_SEARCH;
          pending       <= select_rest;
          pending_first <= '0;
        end

        default: phase <= PHASE_SEARCH;
      endcase

    end
  end

  // ==========================================================================
  // Close queue, dropped-row queue and dropped edge hit
  // ==========================================================================
  logic                  poison_row_valid;
  logic                  poison_row_ready;
  logic [ROW_ID_W-1:0]   poison_row;

  engine_fifo #(.WIDTH(ROW_ID_W), .DEPTH_LOG2(ROW_ID_W)) close_fifo (
    .clk, .rst,
    .write_data (close_push_row), .write_valid (close_push),
    .read_data  (close_next),     .read_valid  (close_pending), .read_ready (close_take),
    .full       ()
  );

  engine_fifo #(.WIDTH(ROW_ID_W), .DEPTH_LOG2(ROW_ID_W)) poison_row_fifo (
    .clk, .rst,
    .write_data (poison_row_id),  .write_valid (poison_row_push),
    .read_data  (poison_row),     .read_valid  (poison_row_valid), .read_ready (poison_row_ready),
    .full       ()
  );

  // A dropped edge hit waits in one slot for its POISON word. No item is
  // taken while the slot is full, so no second one can arrive before it
  // leaves.
  edge_hit_t             poison_hit;
  logic                  poison_hit_valid;
  logic                  poison_hit_ready;

  assign poison_hit_full = poison_hit_valid;

  always_ff @(posedge clk) begin
    if (rst)                   poison_hit_valid <= 1'b0;
    else if (poison_hit_push)  poison_hit_valid <= 1'b1;
    else if (poison_hit_ready) poison_hit_valid <= 1'b0;
    if (poison_hit_push) poison_hit <= {staged_hit.x, staged_hit.y, staged_hit.t};
  end

  // ==========================================================================
  // Read-merge-write loop
  // ==========================================================================
  logic                  close_valid;
  logic [ROW_ID_W-1:0]   close_row;
  row_t                  close_data;
  logic                  close_split;
  logic                  close_overload;
  logic                  close_edge;
  logic                  drop_valid;
  logic [SIZE_W-1:0]     drop_size;
  logic                  loop_busy;

  engine_rmw loop (
    .clk, .rst,
    .issue, .issue_last,
    .close_valid, .close_row, .close_data, .close_split, .close_overload, .close_edge,
    .drop_valid,  .drop_size,
    .busy        (loop_busy)
  );

  // two closes fit between the issue stage and the divider port
  always_ff @(posedge clk) begin
    if (rst)                              close_credits <= 2'd2;
    else if (close_take && !close_leave)  close_credits <= close_credits - 1'b1;
    else if (!close_take && close_leave)  close_credits <= close_credits + 1'b1;
  end

  // ==========================================================================
  // Watermark scan
  // ==========================================================================
  // The scan visits only rows that hold edge hits, one per cycle, so it ends
  // a few cycles after it starts when few rows have edge hits. A row merged
  // away mid-scan folds its first edge time in a cycle later, and a new scan
  // starts only after such a fold. New edge hits are never older than
  // now, so the minimum bounds every edge hit still to be sent. A fold and
  // a scan read both take the first time from the list port's output.
  typedef enum logic { SCAN_START, SCAN_RUN } scan_state_t;

  scan_state_t           scan_state;
  logic [ROWS-1:0]       scan_todo;
  logic                  scan_read;
  logic                  scan_taken;
  logic [TICK_W-1:0]     scan_min;
  logic                  scan_done;
  logic [TICK_W-1:0]     watermark;
  logic                  fold_use;

  always_ff @(posedge clk) begin
    logic [TICK_W-1:0] found;
    logic [ROWS-1:0]   pick;
    // a fold follows a merge cycle and a scan read a search cycle, never both
    found = earlier(scan_min, list_read.first);
    pick  = scan_todo & (~scan_todo + 1'b1);

    fold_use  <= phase == PHASE_MERGE && row_edge[select_row];

    scan_taken <= scan_state == SCAN_RUN && scan_read && scan_served;

    if (rst) begin
      scan_state <= SCAN_START;
      scan_read  <= 1'b0;
      scan_taken <= 1'b0;
      scan_done  <= 1'b0;
      watermark  <= '0;
      fold_use   <= 1'b0;
    end else if (take && backwards) begin
      scan_state <= SCAN_START;
      scan_read  <= 1'b0;
      scan_taken <= 1'b0;
      scan_done  <= 1'b0;
      watermark  <= '0;
    end else begin
      if (fold_use || scan_taken) scan_min <= found;
      case (scan_state)
        SCAN_START: if (!fold_use) begin
          if (scan_done) watermark <= scan_min;
          scan_done  <= 1'b0;
          scan_min   <= now - 1'b1;
          scan_todo  <= row_edge & (row_open | row_hold);
          scan_read  <= 1'b0;
          scan_state <= SCAN_RUN;
        end
        SCAN_RUN: if (scan_served || !scan_read) begin
          scan_read  <= |scan_todo;
          scan_index <= row_index(pick);
          scan_todo  <= scan_todo & ~pick;
          if (~|scan_todo && !scan_read) begin
            scan_done  <= 1'b1;
            scan_state <= SCAN_START;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================
  logic                  output_idle;
  logic                  lost_valid;
  logic [SIZE_W-1:0]     lost_hits;

  engine_output #(.CHIP(CHIP)) out (
    .clk, .rst,
    .chip_down,
    .frame_start       (take && backwards),
    .close_valid, .close_row, .close_data, .close_split, .close_overload, .close_edge,
    .close_leave,
    .poison_row, .poison_row_valid, .poison_row_ready,
    .poison_hit, .poison_hit_valid, .poison_hit_ready,
    .list_row          (out_list_row),
    .list_wanted       (out_list_wanted),
    .list_free,
    .list_head         (out_head),
    .list_tail         (out_tail),
    .list_first        (out_first),
    .node_address      (node_read_address),
    .node_data         (node_read_data),
    .free_valid, .free_node,
    .release_close, .release_poison, .release_close_row, .release_poison_row,
    .watermark,
    .div_data, .div_valid, .div_ready,
    .merge_word, .merge_valid, .merge_ready,
    .lost_valid, .lost_hits,
    .idle              (output_idle)
  );

  // ==========================================================================
  // Overload count and idle
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      overload_valid <= 1'b0;
    end else begin
      overload_valid <= hit_dropped || drop_valid || lost_valid;
    end
    overload_hits <= DROP_W'(hit_dropped) + (drop_valid ? DROP_W'(drop_size) : '0) +
                     (lost_valid ? DROP_W'(lost_hits) : '0);
  end

  // A hit offered or in the search is not yet an entry, so it keeps the
  // engine busy too.
  assign idle = ~|entry_valid && ~|row_open && ~|row_hold && !loop_busy && !close_pending &&
                close_credits == 2'd2 && output_idle && !box_active &&
                !(sort_valid && sort_data.kind == SORT_HIT) && !busy && phase == PHASE_SEARCH && ~|pending;

endmodule
