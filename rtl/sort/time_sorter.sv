// ============================================================================
// time_sorter.sv  --  chip time extension and calendar-queue sorter
// ============================================================================
module time_sorter
  import ccu_pkg::*;
#(
  parameter int CHIP       = 0,
  parameter int GUARD_FINE = 320,
  parameter int AHEAD_FINE = 640
) (
  input  logic               clk,
  input  logic               rst,

  input  link_word_t [1:0]   lane_word,
  input  logic [1:0]         lane_rebuild,
  input  logic [1:0]         lane_valid,
  output logic [1:0]         lane_ready,

  input  logic [MTIME_W-1:0] module_time,
  input  logic [17:0]        chip_offset,
  input  logic               offset_valid,
  input  logic               chip_down,
  input  logic [TIME_W-1:0]  release_floor,
  input  logic               close_valid,
  input  logic [TIME_W-1:0]  close_time,

  output logic               rebuild_valid,
  output logic [17:0]        rebuild_delta,

  output sort_t              sort_data,
  output logic               sort_valid,
  input  logic               sort_ready,

  output logic               count_received,
  output logic               count_late,
  output logic               count_out_of_range,

  output logic [TIME_W-1:0]  release_time,
  output logic               store_empty,
  output logic               unproven,
  output logic [TIME_W-1:0]  proven_time
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int DISORDER_FINE = 12800;
  localparam int LATENCY_FINE  = 640;
  localparam int MARKER_FINE   = 1280;
  localparam int LAG_FINE      = DISORDER_FINE + GUARD_FINE;
  localparam int QUIET_TICKS   = (LATENCY_FINE + MARKER_FINE + GUARD_FINE) >> FINE_W;
  localparam int SILENT_FINE   = LAG_FINE + LATENCY_FINE + MARKER_FINE;
  localparam int CHIP_TIME_W   = COARSE_W + FINE_W;
  localparam int TICK_W        = TIME_W - FINE_W;
  localparam int BUCKET_W      = 10;
  localparam int POOL_W        = 9;
  localparam int COUNT_W       = POOL_W + 1;
  localparam int POOL_SIZE     = 1 << POOL_W;
  localparam int LINK_W        = POOL_W + 1;
  localparam int GAIN_W        = 16;

  typedef struct packed {
    logic [X_W-1:0]    x;
    logic [Y_W-1:0]    y;
    logic              coarse_low;
    logic [FINE_W-1:0] fine;
    logic [TOT_W-1:0]  tot;
  } entry_t;

  // bit 0 of the bucket time travels with each hit, which keeps the queue
  // word within one EBR row of 36 bits
  typedef struct packed {
    logic [TICK_W-1:1] coarse;
    logic [POOL_W-1:0] head;
  } queued_t;

  // valid marks a bucket with a list, or a link with a successor
  typedef struct packed {
    logic              valid;
    logic [POOL_W-1:0] index;
  } link_t;

  localparam int ENTRY_W = $bits(entry_t);

  // ==========================================================================
  // State shared between stages
  // ==========================================================================
  logic                  init_busy;
  logic [BUCKET_W-1:0]   init_index;
  logic                  time_restart;
  logic [2:0]            rebase_count;
  logic                  settle;

  logic [TICK_W-1:0]     release_coarse;
  logic [TICK_W-1:0]     release_point;
  logic [TIME_W-1:0]     trusted_time;
  logic [GAIN_W-1:0]     term_choice;

  logic [POOL_W-1:0]     free_head;
  logic [POOL_W-1:0]     free_second;
  logic                  free_second_valid;
  logic [POOL_W-1:0]     free_tail;
  logic [COUNT_W-1:0]    free_count;

  assign settle = init_busy || time_restart || (rebase_count != 3'd0);

  // ==========================================================================
  // Lane arbitration
  // ==========================================================================
  // One word is taken every other cycle at most, which leaves the free-list
  // prefetch a cycle between two allocations. After the first marker of a
  // retrain the input waits REBUILD_CYCLES, the longest that the round of
  // offsets in time_core takes to reach this chip, so the next word meets
  // the rebuilt offset.
  localparam int REBUILD_CYCLES = CHIPS + 2;

  logic [3:0]            rebuild_wait;
  logic                  accept_open;
  logic                  lane_priority;
  logic [1:0]            lane_fire;
  logic                  in_valid;
  logic                  in_rebuild;
  link_word_t            in_word;
  link_word_t            lane_chosen;
  logic [CHIP_TIME_W-1:0] in_time;

  assign accept_open   = !rst && !settle && !in_valid && rebuild_wait == '0;
  assign lane_ready[0] = accept_open && (!lane_priority || !lane_valid[1]);
  assign lane_ready[1] = accept_open && ( lane_priority || !lane_valid[0]);
  assign lane_fire     = lane_valid & lane_ready;
  assign lane_chosen   = lane_fire[1] ? lane_word[1] : lane_word[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid      <= 1'b0;
      lane_priority <= 1'b0;
    end else begin
      in_valid <= |lane_fire;
      if (|lane_fire) lane_priority <= lane_fire[0];
    end
    in_word    <= lane_chosen;
    in_rebuild <= lane_fire[1] ? lane_rebuild[1] : lane_rebuild[0];
    in_time    <= lane_chosen.payload[27:10] + chip_offset;
  end

  // rebuilt offset less O: A - MEASURED_DELAY from the reserved bits, less
  // the marker time, held until the next retrain
  logic in_marker_rebuild;

  assign in_marker_rebuild = in_valid && in_rebuild && in_word.kind == WORD_MARKER;

  always_ff @(posedge clk) begin
    if (rst) begin
      rebuild_valid <= 1'b0;
      rebuild_wait  <= '0;
    end else begin
      rebuild_valid <= in_marker_rebuild;
      if (in_marker_rebuild)
        rebuild_wait <= 4'(REBUILD_CYCLES);
      else if (rebuild_wait != '0)
        rebuild_wait <= rebuild_wait - 4'd1;
    end
    if (in_marker_rebuild)
      rebuild_delta <= {in_word.payload[43:28], in_word.payload[9:8]} - in_word.payload[27:10];
  end

  // ==========================================================================
  // Time extension
  // ==========================================================================
  // The hit time is the value congruent to chip time plus offset, modulo the
  // 18-bit chip time range, that lies nearest to module time.
  logic                   ext_valid;
  logic [3:0]             ext_kind;
  logic [CHIP_TIME_W-1:0] ext_delta;
  logic                   ext_offset_valid;
  logic [TIME_W-1:0]      ext_base;
  logic [X_W-1:0]         ext_x;
  logic [Y_W-1:0]         ext_y;
  logic [TOT_W-1:0]       ext_tot;

  always_ff @(posedge clk) begin
    if (rst) ext_valid <= 1'b0;
    else     ext_valid <= in_valid;
    ext_kind  <= in_word.kind;
    ext_delta <= in_time - module_time[CHIP_TIME_W-1:0];
    ext_offset_valid <= offset_valid;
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
    chk_ahead <= !ext_offset_valid
              || (!ext_delta[CHIP_TIME_W-1] && (ext_delta > CHIP_TIME_W'(AHEAD_FINE)));
    chk_x     <= ext_x;
    chk_y     <= ext_y;
    chk_tot   <= ext_tot;
  end

  // ==========================================================================
  // Admission
  // ==========================================================================
  logic [TICK_W-1:0]     chk_coarse;
  logic [GAIN_W-1:0]     chk_behind;
  logic [TICK_W-1:0]     chk_distance;
  logic [TIME_W-1:0]     chk_after_close;
  logic                  chk_late;
  logic                  chk_beyond;
  logic                  chk_closed;
  logic                  chk_hit;
  logic                  chk_marker;
  logic                  chk_newer;
  logic                  pool_ready;
  logic                  insert;
  logic                  drop_late;
  logic                  drop_range;

  assign chk_coarse      = chk_time[TIME_W-1:FINE_W];
  assign chk_behind      = chk_coarse[GAIN_W-1:0] - release_point[GAIN_W-1:0];
  assign chk_distance    = chk_coarse - release_coarse;
  assign chk_after_close = close_time - chk_time;

  assign chk_late    = chk_behind[GAIN_W-1];
  assign chk_beyond  = chk_distance[TICK_W-1:BUCKET_W] != '0;
  assign chk_closed  = close_valid && chk_after_close[TIME_W-1];
  assign chk_hit     = chk_valid && (chk_kind == WORD_HIT);
  assign chk_marker  = chk_valid && (chk_kind == WORD_MARKER);
  // Every trusted time is taken, newer or not. An older one cannot pull the
  // release point back because the point only moves up.
  assign chk_newer   = (chk_hit || chk_marker) && !chk_ahead;
  assign pool_ready  = (free_count >= COUNT_W'(2)) ? free_second_valid
                                                   : (free_count == COUNT_W'(1));

  assign insert      = chk_hit && !chk_ahead && !chk_late && !chk_beyond && !chk_closed
                    && pool_ready;
  assign drop_late   = chk_hit && !chk_ahead && chk_late;
  assign drop_range  = chk_hit && !insert && !drop_late;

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
  // Module time restarts only when clk_core or clk_ref leaves reset, and the
  // release point restarts with it. Hits still stored are not cleared.
  logic [MTIME_W-1:0]    module_previous;
  logic                  down_previous;
  logic [TIME_W-1:0]     trusted_lagged;
  logic [TIME_W-1:0]     module_lagged;
  logic [TICK_W-1:0]     term_trusted;
  logic [TICK_W-1:0]     term_module;
  logic [TICK_W-1:0]     term_larger;
  logic                  trusted_valid;
  logic                  term_valid;
  logic                  trusted_moved;
  logic                  module_governs;
  logic [GAIN_W-1:0]     point_gain;
  logic [TICK_W-1:0]     floor_gain;
  logic                  floor_take;
  logic                  walk_want;
  logic                  walk_issue;

  assign trusted_lagged = trusted_time - TIME_W'(LAG_FINE);
  assign module_lagged  = module_time[TIME_W-1:0] - TIME_W'(SILENT_FINE);
  assign term_choice    = term_trusted[GAIN_W-1:0] - term_module[GAIN_W-1:0];
  assign module_governs = !term_valid || term_choice[GAIN_W-1];
  assign point_gain     = term_larger[GAIN_W-1:0] - release_point[GAIN_W-1:0];
  assign floor_gain     = release_floor[TIME_W-1:FINE_W] - release_point;
  assign floor_take     = down_previous && !chip_down && !floor_gain[TICK_W-1] && !settle;
  assign walk_want      = release_point != release_coarse;

  always_ff @(posedge clk) begin
    module_previous <= module_time;
    down_previous   <= chip_down;
    if (rst) time_restart <= 1'b0;
    else     time_restart <= (module_time < module_previous);
  end

  always_ff @(posedge clk) begin
    if (rst) rebase_count <= 3'd0;
    else if (time_restart) rebase_count <= 3'd5;
    else if (rebase_count != 3'd0) rebase_count <= rebase_count - 3'd1;
  end

  // The latest time is dropped once the module term has passed it, so it
  // never ages far enough to leave the 16-bit compare. The drop waits a cycle
  // after a new time is taken, because the compare still holds the old one.
  always_ff @(posedge clk) begin
    if (settle)         trusted_time <= module_time[TIME_W-1:0];
    else if (chk_newer) trusted_time <= chk_time;

    if (settle || chk_newer)                   trusted_valid <= 1'b1;
    else if (module_governs && !trusted_moved) trusted_valid <= 1'b0;
    trusted_moved <= settle || chk_newer;

    term_trusted <= trusted_lagged[TIME_W-1:FINE_W];
    term_valid   <= trusted_valid;
    term_module  <= module_lagged[TIME_W-1:FINE_W];
    term_larger  <= module_governs ? term_module : term_trusted;

    if (settle || floor_take || !point_gain[GAIN_W-1])
      release_point <= floor_take ? release_floor[TIME_W-1:FINE_W] : term_larger;
  end

  always_ff @(posedge clk) begin
    if (settle)          release_coarse <= release_point;
    else if (walk_issue) release_coarse <= release_coarse + TICK_W'(1);
  end

  assign release_time = {release_coarse, {FINE_W{1'b0}}};

  // ==========================================================================
  // Proof point
  // ==========================================================================
  // The largest trusted time proves that the chip has sent every hit up to
  // 20 us before it. Once module time runs more than 3.5 us past it, the
  // module term is about to release hits that the chip may still hold, so
  // unproven is set and the proven time is held. The compare reads module
  // time directly and is two cycles ahead of the release point, which takes
  // it through term_module and term_larger.
  //
  // A trusted time less than 3.5 us behind module time proves the chip
  // again, unless the chip has been down since the opening. The age bound
  // keeps an old hit time from clearing unproven for a cycle or two only.
  //
  // A shutter opening and a restart count as a trusted time at the module
  // time of their arrival. A chip that was quiet before the opening is then
  // judged afresh, and one that is down at the opening is unproven 3.5 us
  // later with its proof point 20 us before the opening.
  logic              close_previous;
  logic              frame_start;
  logic              down_seen;
  logic              reprove;
  logic [TICK_W-1:0] proven_coarse;
  logic [GAIN_W-1:0] proven_gain;
  logic [GAIN_W-1:0] proven_age;
  logic [GAIN_W-1:0] chk_age;

  assign frame_start = close_previous && !close_valid;
  assign proven_gain = chk_coarse[GAIN_W-1:0] - proven_coarse[GAIN_W-1:0];
  assign proven_age  = module_time[FINE_W +: GAIN_W] - proven_coarse[GAIN_W-1:0];
  assign chk_age     = module_time[FINE_W +: GAIN_W] - chk_coarse[GAIN_W-1:0];
  assign reprove     = unproven && chk_newer && !down_seen && !chip_down
                    && (chk_age[GAIN_W-1] || chk_age < GAIN_W'(QUIET_TICKS));
  assign proven_time = {proven_coarse, {FINE_W{1'b0}}};

  always_ff @(posedge clk) begin
    close_previous <= close_valid;

    if (settle || frame_start)
      down_seen <= chip_down;
    else if (chip_down)
      down_seen <= 1'b1;

    if (settle || frame_start)
      proven_coarse <= module_time[TIME_W-1:FINE_W];
    else if (reprove || (chk_newer && !proven_gain[GAIN_W-1] && !unproven))
      proven_coarse <= chk_coarse;

    if (settle || frame_start || reprove)
      unproven <= 1'b0;
    else if (!proven_age[GAIN_W-1] && proven_age > GAIN_W'(QUIET_TICKS))
      unproven <= 1'b1;
  end

  // ==========================================================================
  // Bucket table
  // ==========================================================================
  // A list is pushed at its front, so an insertion is one read and one write
  // of the bucket and one link write. The read is issued for every hit in
  // the check stage before admission is decided, which keeps the admission
  // compares off the RAM control inputs. A bucket written in stage 1 is
  // forwarded to a read of it in the same cycle.
  logic                  s1_insert;
  logic                  s1_walk;
  logic [BUCKET_W-1:0]   s1_bucket;
  logic [POOL_W-1:0]     s1_entry;
  logic [TICK_W-1:1]     s1_coarse;
  logic                  s1_forward;
  link_t                 s1_forward_head;

  logic                  s2_insert;
  logic                  s2_walk;
  logic [POOL_W-1:0]     s2_entry;
  link_t                 s2_head;

  logic [BUCKET_W-1:0]   bucket_read_address;
  link_t                 bucket_read_data;
  link_t                 bucket_head;
  logic                  bucket_write_enable;
  logic [BUCKET_W-1:0]   bucket_write_address;
  link_t                 bucket_write_data;

  logic [4:0]            queue_count;
  logic                  queue_room;

  assign queue_room = queue_count < 5'd14;
  assign walk_issue = !settle && walk_want && queue_room && !chk_valid;

  assign bucket_read_address  = chk_hit ? chk_coarse[BUCKET_W-1:0] : release_coarse[BUCKET_W-1:0];
  assign bucket_head          = s1_forward ? s1_forward_head : bucket_read_data;

  assign bucket_write_enable  = init_busy || s1_insert || s1_walk;
  assign bucket_write_address = init_busy ? init_index : s1_bucket;
  assign bucket_write_data    = {s1_insert && !init_busy, s1_entry};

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
    s1_coarse       <= release_coarse[TICK_W-1:1];
    s1_forward      <= (s1_insert || s1_walk) && (bucket_read_address == s1_bucket);
    s1_forward_head <= {s1_insert, s1_entry};
  end

  // The bucket head is registered before use because the EBR output is slow.
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_insert <= 1'b0;
      s2_walk   <= 1'b0;
    end else begin
      s2_insert <= s1_insert;
      s2_walk   <= s1_walk;
    end
    s2_entry  <= s1_entry;
    s2_head   <= bucket_head;
  end

  sort_ram #(.ADDR_W(BUCKET_W), .DATA_W(LINK_W)) bucket_table (
    .clk           (clk),
    .write_enable  (bucket_write_enable),
    .write_address (bucket_write_address),
    .write_data    (bucket_write_data),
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
  queued_t               queue_front;
  logic [3:0]            queue_write_pointer;
  logic [3:0]            queue_slot;
  logic [3:0]            queue_read_pointer;
  logic                  queue_push;
  logic                  queue_pop;

  logic                  list_active;
  logic                  list_wait;
  logic                  splice_pending;

  assign queue_push  = s2_walk && s2_head.valid;
  assign queue_pop   = !list_active && (queue_count != '0) && !splice_pending;

  // Every walked bucket is written to the next free slot in stage 1, before
  // its valid bit is known, so the EBR read latency is hidden by the time the
  // push is counted in stage 2. The slot is overwritten if the bucket is empty.
  assign queue_slot  = queue_write_pointer + {3'd0, queue_push};

  sort_ram #(.ADDR_W(4), .DATA_W($bits(queued_t))) queue_table (
    .clk           (clk),
    .write_enable  (s1_walk),
    .write_address (queue_slot),
    .write_data    ({s1_coarse, bucket_head.index}),
    .read_address  (queue_read_pointer),
    .read_data     (queue_front)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count         <= '0;
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
    end else begin
      queue_count <= queue_count + {4'd0, queue_push} - {4'd0, queue_pop};
      if (queue_push) queue_write_pointer <= queue_write_pointer + 4'd1;
      if (queue_pop)  queue_read_pointer  <= queue_read_pointer + 4'd1;
    end
  end

  // ==========================================================================
  // Entry pool
  // ==========================================================================
  // The free list is threaded through the link RAM. Its second entry is read
  // ahead for every hit in the check stage, and a released list is spliced
  // onto its tail in one write. The hit is written to the free head before
  // admission is known, which is harmless while the free list is not empty.
  logic [POOL_W-1:0]     list_pointer;
  logic [POOL_W-1:0]     list_first;
  logic [POOL_W-1:0]     list_second;
  logic [TICK_W-1:1]     list_coarse;
  logic [COUNT_W-1:0]    list_length;
  logic                  list_issue;
  logic                  out_free;

  logic [POOL_W-1:0]     splice_head;
  logic [POOL_W-1:0]     splice_second;
  logic [POOL_W-1:0]     splice_tail;
  logic [COUNT_W-1:0]    splice_length;
  logic                  splice_now;
  logic                  prefetch_now;
  logic                  prefetch_pending;

  logic                  link_write_enable;
  logic [POOL_W-1:0]     link_write_address;
  link_t                 link_write_data;
  logic [POOL_W-1:0]     link_read_address;
  link_t                 link_read_data;
  logic [POOL_W-1:0]     init_entry;

  entry_t                entry_write_data;
  entry_t                entry_read_data;

  assign prefetch_now = insert && (free_count >= COUNT_W'(3));
  assign splice_now   = splice_pending && !init_busy && !insert && !s2_insert;
  assign out_free     = !sort_valid || sort_ready;
  assign list_issue   = list_active && !list_wait && out_free && !chk_hit;

  // link RAM ports
  assign init_entry         = init_index[POOL_W-1:0];
  assign link_write_enable  = init_busy ? !init_index[BUCKET_W-1]
                            : s2_insert || (splice_now && free_count != '0);
  assign link_write_address = init_busy ? init_entry
                            : s2_insert ? s2_entry : free_tail;
  assign link_write_data    = init_busy ? {1'b1, init_entry + POOL_W'(1)}
                            : s2_insert ? s2_head : {1'b1, splice_head};

  assign link_read_address  = chk_hit ? free_second : list_pointer;

  sort_ram #(.ADDR_W(POOL_W), .DATA_W(LINK_W)) link_table (
    .clk           (clk),
    .write_enable  (link_write_enable),
    .write_address (link_write_address),
    .write_data    (link_write_data),
    .read_address  (link_read_address),
    .read_data     (link_read_data)
  );

  assign entry_write_data = {chk_x, chk_y, chk_time[FINE_W], chk_time[FINE_W-1:0], chk_tot};

  sort_ram #(.ADDR_W(POOL_W), .DATA_W(ENTRY_W)) entry_table (
    .clk           (clk),
    .write_enable  (chk_hit && free_count != '0),
    .write_address (free_head),
    .write_data    (entry_write_data),
    .read_address  (list_pointer),
    .read_data     (entry_read_data)
  );

  // free list
  always_ff @(posedge clk) begin
    if (rst) begin
      free_head         <= POOL_W'(0);
      free_second       <= POOL_W'(1);
      free_second_valid <= 1'b1;
      free_tail         <= POOL_W'(POOL_SIZE - 1);
      free_count        <= COUNT_W'(POOL_SIZE);
      prefetch_pending  <= 1'b0;
    end else begin
      prefetch_pending <= prefetch_now;

      if (insert) begin
        free_count <= free_count - COUNT_W'(1);
        if (free_count >= COUNT_W'(2)) begin
          free_head         <= free_second;
          free_second_valid <= 1'b0;
        end
      end else if (splice_now) begin
        free_count <= free_count + splice_length;
        free_tail  <= splice_tail;
        if (free_count == '0) begin
          free_head         <= splice_head;
          free_second       <= splice_second;
          free_second_valid <= splice_length >= COUNT_W'(2);
        end else if (free_count == COUNT_W'(1)) begin
          free_second       <= splice_head;
          free_second_valid <= 1'b1;
        end
      end

      // a prefetch never meets a splice onto a list of one or none
      if (prefetch_pending) begin
        free_second       <= link_read_data.index;
        free_second_valid <= 1'b1;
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
      end else if (list_wait && !link_read_data.valid) begin
        list_active    <= 1'b0;
        splice_pending <= 1'b1;
      end
    end

    if (queue_pop) begin
      list_pointer <= queue_front.head;
      list_first   <= queue_front.head;
      list_coarse  <= queue_front.coarse;
      list_length  <= '0;
    end else if (list_wait) begin
      list_pointer  <= link_read_data.index;
      list_length   <= list_length + COUNT_W'(1);
      if (list_length == '0) list_second <= link_read_data.index;
      splice_head   <= list_first;
      splice_second <= (list_length == '0) ? link_read_data.index : list_second;
      splice_tail   <= list_pointer;
      splice_length <= list_length + COUNT_W'(1);
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================
  logic                  advance_due;
  logic                  load_advance;
  logic [TICK_W-1:0]     advance_coarse;

  // A bucket still in the walk pipeline may yet hold hits, so the advance
  // stops at the oldest one, one tick back for each walk in flight.
  assign advance_coarse = release_coarse - TICK_W'({1'b0, s1_walk} + {1'b0, s2_walk});
  assign load_advance   = advance_due && !settle && !list_active && !list_wait
                       && (queue_count == '0) && out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      sort_valid  <= 1'b0;
      advance_due <= 1'b0;
    end else begin
      if (list_wait || load_advance) sort_valid <= 1'b1;
      else if (sort_ready)            sort_valid <= 1'b0;

      if (walk_issue)        advance_due <= 1'b1;
      else if (load_advance) advance_due <= s1_walk || s2_walk;
    end

    if (list_wait) begin
      sort_data.kind    <= SORT_HIT;
      sort_data.hit.x   <= entry_read_data.x;
      sort_data.hit.y   <= entry_read_data.y;
      sort_data.hit.t   <= {list_coarse, entry_read_data.coarse_low, entry_read_data.fine};
      sort_data.hit.tot <= entry_read_data.tot;
    end else if (load_advance) begin
      sort_data.kind    <= SORT_ADVANCE;
      sort_data.hit.x   <= '0;
      sort_data.hit.y   <= '0;
      sort_data.hit.t   <= {advance_coarse, {FINE_W{1'b0}}};
      sort_data.hit.tot <= '0;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) store_empty <= 1'b0;
    else     store_empty <= !init_busy && (free_count == COUNT_W'(POOL_SIZE))
                         && !in_valid && !ext_valid && !chk_valid
                         && !(sort_valid && sort_data.kind == SORT_HIT);
  end

  logic unused_bits;
  assign unused_bits = ^{module_time[MTIME_W-1:TIME_W], trusted_lagged[FINE_W-1:0],
                         module_lagged[FINE_W-1:0], release_floor[FINE_W-1:0],
                         chk_distance[BUCKET_W-1:0]};

endmodule
