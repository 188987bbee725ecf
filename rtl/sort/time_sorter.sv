// ============================================================================
// time_sorter.sv  --  chip time extension and calendar-queue sorter
// ============================================================================
module time_sorter
  import ccu_pkg::*;
#(
  parameter int CHIP       = 0,
  parameter int GUARD_FINE = 640,
  parameter int AHEAD_FINE = 2048
) (
  input  logic               clk,
  input  logic               rst,

  input  link_word_t [1:0]   lane_word,
  input  logic [1:0]         lane_valid,
  output logic [1:0]         lane_ready,

  input  logic [MTIME_W-1:0] module_time,
  input  logic [31:0]        chip_offset,
  input  logic               chip_down,

  output sort_t              sort_data,
  output logic               sort_valid,
  input  logic               sort_ready,

  output logic               count_received,
  output logic               count_late,
  output logic               count_out_of_range,

  output logic [TIME_W-1:0]  release_time,
  output logic               store_empty
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int DISORDER_FINE = 12800;
  localparam int LAG_FINE      = DISORDER_FINE + GUARD_FINE;
  localparam int CHIP_TIME_W   = COARSE_W + FINE_W;
  localparam int TICK_W        = TIME_W - FINE_W;
  localparam int BUCKET_W      = 11;
  localparam int POOL_W        = 10;
  localparam int COUNT_W       = POOL_W + 1;
  localparam int POOL_LAST     = (1 << POOL_W) - 1;

  typedef struct packed {
    logic [X_W-1:0]    x;
    logic [Y_W-1:0]    y;
    logic [FINE_W-1:0] fine;
    logic [TOT_W-1:0]  tot;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);

  // ==========================================================================
  // Control state shared by several stages
  // ==========================================================================
  logic                  init_busy;
  logic [BUCKET_W-1:0]   init_index;
  logic [1:0]            rebase_count;
  logic                  settle;

  logic [TICK_W-1:0]     release_coarse;
  logic [TICK_W-1:0]     release_target;
  logic [TIME_W-1:0]     trusted_time;

  logic [POOL_W-1:0]     free_head;
  logic [POOL_W-1:0]     free_second;
  logic                  free_second_valid;
  logic [POOL_W-1:0]     free_tail;
  logic [COUNT_W-1:0]    free_count;
  logic                  prefetch_pending;

  logic                  time_restart;

  assign settle = init_busy || time_restart || (rebase_count != 2'd0);

  // ==========================================================================
  // Lane arbitration
  // ==========================================================================
  // One word is taken every other cycle at most, which leaves the free-list
  // prefetch a cycle between two allocations.
  logic                  accept_open;
  logic                  lane_priority;
  logic [1:0]            lane_fire;
  logic                  in_valid;
  link_word_t            in_word;

  assign accept_open   = !rst && !settle && !in_valid;
  assign lane_ready[0] = accept_open && (!lane_priority || !lane_valid[1]);
  assign lane_ready[1] = accept_open && ( lane_priority || !lane_valid[0]);
  assign lane_fire     = lane_valid & lane_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid      <= 1'b0;
      lane_priority <= 1'b0;
    end else begin
      in_valid <= |lane_fire;
      if (|lane_fire) lane_priority <= lane_fire[0];
    end
    in_word <= lane_fire[1] ? lane_word[1] : lane_word[0];
  end

  // ==========================================================================
  // Time extension
  // ==========================================================================
  // The hit time is the value congruent to chip time plus offset, modulo the
  // 18-bit chip time range, that lies nearest to module time. Only the low
  // 18 bits of the offset can change that value.
  logic                   ext_valid;
  logic [3:0]             ext_kind;
  logic [CHIP_TIME_W-1:0] ext_delta;
  logic [TIME_W-1:0]      ext_base;
  logic [X_W-1:0]         ext_x;
  logic [Y_W-1:0]         ext_y;
  logic [TOT_W-1:0]       ext_tot;

  always_ff @(posedge clk) begin
    if (rst) ext_valid <= 1'b0;
    else     ext_valid <= in_valid;
    ext_kind  <= in_word.kind;
    ext_delta <= in_word.payload[27:10] + chip_offset[CHIP_TIME_W-1:0]
               - module_time[CHIP_TIME_W-1:0];
    ext_base  <= module_time[TIME_W-1:0];
    ext_x     <= module_x(CHIP, in_word.payload[43:36]);
    ext_y     <= module_y(CHIP, in_word.payload[35:28]);
    ext_tot   <= in_word.payload[9:0];
  end

  logic                   chk_valid;
  logic [3:0]             chk_kind;
  logic [TIME_W-1:0]      chk_time;
  logic                   chk_ahead;
  logic [X_W-1:0]         chk_x;
  logic [Y_W-1:0]         chk_y;
  logic [TOT_W-1:0]       chk_tot;

  always_ff @(posedge clk) begin
    if (rst) chk_valid <= 1'b0;
    else     chk_valid <= ext_valid;
    chk_kind  <= ext_kind;
    chk_time  <= ext_base + {{(TIME_W - CHIP_TIME_W){ext_delta[CHIP_TIME_W-1]}}, ext_delta};
    chk_ahead <= !ext_delta[CHIP_TIME_W-1] && (ext_delta > CHIP_TIME_W'(AHEAD_FINE));
    chk_x     <= ext_x;
    chk_y     <= ext_y;
    chk_tot   <= ext_tot;
  end

  // ==========================================================================
  // Admission
  // ==========================================================================
  logic [TICK_W-1:0]     chk_coarse;
  logic [TICK_W-1:0]     chk_distance;
  logic                  chk_late;
  logic                  chk_beyond;
  logic                  chk_hit;
  logic                  chk_marker;
  logic                  pool_ready;
  logic                  insert;
  logic                  drop_late;
  logic                  drop_range;
  logic [TIME_W-1:0]     trusted_step;
  logic                  chk_newer;

  assign chk_coarse   = chk_time[TIME_W-1:FINE_W];
  assign chk_distance = chk_coarse - release_coarse;
  assign chk_late     = chk_distance[TICK_W-1];
  assign chk_beyond   = !chk_late && (chk_distance[TICK_W-2:BUCKET_W] != '0);
  assign chk_hit      = chk_valid && (chk_kind == WORD_HIT);
  assign chk_marker   = chk_valid && (chk_kind == WORD_MARKER);
  assign pool_ready   = free_second_valid && (free_count >= COUNT_W'(2));

  assign insert       = chk_hit && !chk_ahead && !chk_late && !chk_beyond && pool_ready;
  assign drop_late    = chk_hit && !chk_ahead && chk_late;
  assign drop_range   = chk_hit && !insert && !drop_late;

  assign trusted_step = chk_time - trusted_time;
  assign chk_newer    = (chk_hit || chk_marker) && !chk_ahead
                     && !trusted_step[TIME_W-1] && (trusted_step != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_received     <= 1'b0;
      count_late         <= 1'b0;
      count_out_of_range <= 1'b0;
    end else begin
      count_received     <= chk_hit;
      count_late         <= drop_late;
      count_out_of_range <= drop_range;
    end
  end

  // ==========================================================================
  // Release point
  // ==========================================================================
  // Module time restarts at every shutter opening. The release point is then
  // moved back with it, so no word may be stored or in flight at that moment.
  logic [MTIME_W-1:0]    module_previous;
  logic [TIME_W-1:0]     lagged_time;
  logic [TICK_W-1:0]     target_gap;
  logic                  walk_want;
  logic                  walk_issue;
  logic                  queue_room;

  assign lagged_time = trusted_time - TIME_W'(LAG_FINE);
  assign target_gap  = release_target - release_coarse;
  assign walk_want   = !target_gap[TICK_W-1] && (target_gap != '0);

  always_ff @(posedge clk) begin
    module_previous <= module_time;
    if (rst) time_restart <= 1'b0;
    else     time_restart <= (module_time < module_previous);
  end

  always_ff @(posedge clk) begin
    if (rst) rebase_count <= 2'd0;
    else if (time_restart) rebase_count <= 2'd3;
    else if (rebase_count != 2'd0) rebase_count <= rebase_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (settle || chip_down) trusted_time <= module_time[TIME_W-1:0];
    else if (chk_newer)      trusted_time <= chk_time;
    release_target <= lagged_time[TIME_W-1:FINE_W];
  end

  always_ff @(posedge clk) begin
    if (settle)          release_coarse <= release_target;
    else if (walk_issue) release_coarse <= release_coarse + TICK_W'(1);
  end

  assign release_time = {release_coarse, {FINE_W{1'b0}}};

  // ==========================================================================
  // Bucket table
  // ==========================================================================
  // A bucket holds the head of a list that is pushed at the front, so an
  // insertion is one read and one write of the bucket and one link write.
  // The bucket written in stage 1 is forwarded to a read of it in the same
  // cycle.
  logic                  s1_insert;
  logic                  s1_walk;
  logic [BUCKET_W-1:0]   s1_bucket;
  logic [POOL_W-1:0]     s1_entry;
  logic [TICK_W-1:0]     s1_coarse;
  logic                  s1_forward;
  logic [POOL_W-1:0]     s1_forward_head;

  logic                  bucket_read_enable;
  logic [BUCKET_W-1:0]   bucket_read_address;
  logic [POOL_W-1:0]     bucket_read_data;
  logic [POOL_W-1:0]     bucket_head;
  logic                  bucket_write_enable;
  logic [BUCKET_W-1:0]   bucket_write_address;
  logic [POOL_W-1:0]     bucket_write_data;

  logic [1:0]            queue_count;

  assign queue_room = (queue_count == 2'd0) || (queue_count == 2'd1 && !s1_walk);
  assign walk_issue = !settle && walk_want && queue_room && !chk_valid;

  assign bucket_read_enable   = insert || walk_issue;
  assign bucket_read_address  = insert ? chk_coarse[BUCKET_W-1:0] : release_coarse[BUCKET_W-1:0];
  assign bucket_head          = s1_forward ? s1_forward_head : bucket_read_data;

  assign bucket_write_enable  = init_busy || s1_insert || s1_walk;
  assign bucket_write_address = init_busy ? init_index : s1_bucket;
  assign bucket_write_data    = (init_busy || !s1_insert) ? '0 : s1_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_insert <= 1'b0;
      s1_walk   <= 1'b0;
    end else begin
      s1_insert <= insert;
      s1_walk   <= walk_issue;
    end
    s1_bucket       <= bucket_read_address;
    s1_entry        <= free_head;
    s1_coarse       <= release_coarse;
    s1_forward      <= (s1_insert || s1_walk) && (bucket_read_address == s1_bucket);
    s1_forward_head <= s1_insert ? s1_entry : '0;
  end

  sort_ram #(.ADDR_W(BUCKET_W), .DATA_W(POOL_W)) bucket_table (
    .clk           (clk),
    .write_enable  (bucket_write_enable),
    .write_address (bucket_write_address),
    .write_data    (bucket_write_data),
    .read_enable   (bucket_read_enable),
    .read_address  (bucket_read_address),
    .read_data     (bucket_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy  <= 1'b1;
      init_index <= '0;
    end else if (init_busy) begin
      init_index <= init_index + BUCKET_W'(1);
      if (&init_index) init_busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Head queue
  // ==========================================================================
  logic [POOL_W-1:0]     queue_head   [0:1];
  logic [TICK_W-1:0]     queue_coarse [0:1];
  logic                  queue_push;
  logic                  queue_pop;

  logic                  list_active;
  logic                  list_wait;
  logic                  splice_pending;

  assign queue_push = s1_walk && (bucket_head != '0);
  assign queue_pop  = !list_active && (queue_count != 2'd0) && !splice_pending;

  always_ff @(posedge clk) begin
    if (rst) queue_count <= 2'd0;
    else     queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};

    if (queue_pop) begin
      queue_head[0]   <= queue_head[1];
      queue_coarse[0] <= queue_coarse[1];
    end
    if (queue_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue_head[0]   <= bucket_head;
        queue_coarse[0] <= s1_coarse;
      end else begin
        queue_head[1]   <= bucket_head;
        queue_coarse[1] <= s1_coarse;
      end
    end
  end

  // ==========================================================================
  // Entry pool
  // ==========================================================================
  // Entry 0 is the list terminator and never holds a hit. The free list is
  // threaded through the link RAM and keeps at least one entry, so its tail
  // is always valid for a splice.
  logic [POOL_W-1:0]     list_pointer;
  logic [POOL_W-1:0]     list_first;
  logic [TICK_W-1:0]     list_coarse;
  logic [POOL_W-1:0]     list_length;
  logic                  list_issue;
  logic                  out_free;

  logic [POOL_W-1:0]     splice_head;
  logic [POOL_W-1:0]     splice_tail;
  logic [POOL_W-1:0]     splice_length;
  logic                  splice_now;
  logic                  prefetch_now;

  logic                  link_write_enable;
  logic [POOL_W-1:0]     link_write_address;
  logic [POOL_W-1:0]     link_write_data;
  logic                  link_read_enable;
  logic [POOL_W-1:0]     link_read_address;
  logic [POOL_W-1:0]     link_read_data;

  entry_t                entry_write_data;
  entry_t                entry_read_data;

  assign prefetch_now = insert && (free_count >= COUNT_W'(3));
  assign splice_now   = splice_pending && !init_busy && !insert && !s1_insert;
  assign out_free     = !sort_valid || sort_ready;
  assign list_issue   = list_active && !list_wait && out_free && !prefetch_now;

  // link RAM write port
  logic [POOL_W-1:0]     init_entry;

  assign init_entry         = init_index[POOL_W-1:0];
  assign link_write_enable  = init_busy ? !init_index[BUCKET_W-1] : (s1_insert || splice_now);
  assign link_write_address = init_busy ? init_entry
                            : s1_insert ? s1_entry : free_tail;
  assign link_write_data    = init_busy ? init_entry + POOL_W'(1)
                            : s1_insert ? bucket_head : splice_head;

  assign link_read_enable  = prefetch_now || list_issue;
  assign link_read_address = prefetch_now ? free_second : list_pointer;

  sort_ram #(.ADDR_W(POOL_W), .DATA_W(POOL_W)) link_table (
    .clk           (clk),
    .write_enable  (link_write_enable),
    .write_address (link_write_address),
    .write_data    (link_write_data),
    .read_enable   (link_read_enable),
    .read_address  (link_read_address),
    .read_data     (link_read_data)
  );

  assign entry_write_data = {chk_x, chk_y, chk_time[FINE_W-1:0], chk_tot};

  sort_ram #(.ADDR_W(POOL_W), .DATA_W(ENTRY_W)) entry_table (
    .clk           (clk),
    .write_enable  (insert),
    .write_address (free_head),
    .write_data    (entry_write_data),
    .read_enable   (list_issue),
    .read_address  (list_pointer),
    .read_data     (entry_read_data)
  );

  // free list
  always_ff @(posedge clk) begin
    if (rst) begin
      free_head         <= POOL_W'(1);
      free_second       <= POOL_W'(2);
      free_second_valid <= 1'b1;
      free_tail         <= POOL_W'(POOL_LAST);
      free_count        <= COUNT_W'(POOL_LAST);
      prefetch_pending  <= 1'b0;
    end else begin
      if (prefetch_pending) begin
        free_second       <= link_read_data;
        free_second_valid <= 1'b1;
      end
      prefetch_pending <= prefetch_now;

      if (insert) begin
        free_head         <= free_second;
        free_count        <= free_count - COUNT_W'(1);
        free_second_valid <= 1'b0;
      end else if (splice_now) begin
        free_tail  <= splice_tail;
        free_count <= free_count + COUNT_W'(splice_length);
        if (free_count == COUNT_W'(1)) begin
          free_second       <= splice_head;
          free_second_valid <= 1'b1;
        end
      end
    end
  end

  // list walk
  always_ff @(posedge clk) begin
    if (rst) begin
      list_active    <= 1'b0;
      list_wait      <= 1'b0;
      splice_pending <= 1'b0;
    end else begin
      list_wait <= list_issue;
      if (splice_now) splice_pending <= 1'b0;

      if (queue_pop) begin
        list_active <= 1'b1;
      end else if (list_wait && link_read_data == '0) begin
        list_active    <= 1'b0;
        splice_pending <= 1'b1;
      end
    end

    if (queue_pop) begin
      list_pointer <= queue_head[0];
      list_first   <= queue_head[0];
      list_coarse  <= queue_coarse[0];
      list_length  <= '0;
    end else if (list_wait) begin
      list_pointer <= link_read_data;
      list_length  <= list_length + POOL_W'(1);
      splice_head  <= list_first;
      splice_tail  <= list_pointer;
      splice_length <= list_length + POOL_W'(1);
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================
  logic                  advance_due;
  logic                  load_advance;

  assign load_advance = advance_due && !settle && !list_active && !list_wait
                     && (queue_count == 2'd0) && !s1_walk && out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      sort_valid  <= 1'b0;
      advance_due <= 1'b0;
    end else begin
      if (list_wait || load_advance) sort_valid <= 1'b1;
      else if (sort_ready)            sort_valid <= 1'b0;

      if (walk_issue)        advance_due <= 1'b1;
      else if (load_advance) advance_due <= 1'b0;
    end

    if (list_wait) begin
      sort_data.kind    <= SORT_HIT;
      sort_data.hit.x   <= entry_read_data.x;
      sort_data.hit.y   <= entry_read_data.y;
      sort_data.hit.t   <= {list_coarse, entry_read_data.fine};
      sort_data.hit.tot <= entry_read_data.tot;
    end else if (load_advance) begin
      sort_data.kind    <= SORT_ADVANCE;
      sort_data.hit.x   <= '0;
      sort_data.hit.y   <= '0;
      sort_data.hit.t   <= release_time;
      sort_data.hit.tot <= '0;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) store_empty <= 1'b0;
    else     store_empty <= !init_busy && (free_count == COUNT_W'(POOL_LAST))
                         && !in_valid && !ext_valid && !chk_valid
                         && !(sort_valid && sort_data.kind == SORT_HIT);
  end

  logic unused_bits;
  assign unused_bits = ^{module_time[MTIME_W-1:TIME_W], chip_offset[31:CHIP_TIME_W],
                         lagged_time[FINE_W-1:0]};

endmodule
