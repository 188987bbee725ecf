// ============================================================================
// engine_output.sv  --  closed rows to divider, fragments and words to merger
// ============================================================================
module engine_output
  import ccu_pkg::*;
  import engine_pkg::*;
#(
  parameter int CHIP = 0
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     chip_down,
  input  logic                     frame_start,

  // closes from the loop
  input  logic                     close_valid,
  input  logic [ROW_ID_W-1:0]      close_row,
  input  row_t                     close_data,
  input  logic                     close_split,
  input  logic                     close_overload,
  input  logic                     close_edge,
  output logic                     close_leave,

  // dropped rows and dropped edge hits
  input  logic [ROW_ID_W-1:0]      poison_row,
  input  logic                     poison_row_valid,
  output logic                     poison_row_ready,
  input  edge_hit_t                poison_hit,
  input  logic                     poison_hit_valid,
  output logic                     poison_hit_ready,

  // row lists and edge nodes
  output logic [ROW_ID_W-1:0]      list_row,
  output logic                     list_wanted,
  input  logic                     list_free,
  input  logic [NODE_W-1:0]        list_head,
  input  logic [NODE_W-1:0]        list_tail,
  input  logic [TICK_W-1:0]        list_first,
  output logic [NODE_W-1:0]        node_address,
  input  logic [35:0]              node_data,
  output logic                     free_valid,
  output logic [NODE_W-1:0]        free_node,

  output logic                     release_close,
  output logic                     release_poison,
  output logic [ROW_ID_W-1:0]      release_close_row,
  output logic [ROW_ID_W-1:0]      release_poison_row,

  input  logic [TICK_W-1:0]        watermark,

  output cluster_t                 div_data,
  output logic                     div_valid,
  input  logic                     div_ready,

  output logic [MERGE_WORD_W-1:0]  merge_word,
  output logic                     merge_valid,
  input  logic                     merge_ready,

  output logic                     lost_valid,
  output logic [SIZE_W-1:0]        lost_hits,

  output logic                     idle
);

  localparam logic [1:0] COLUMN = 2'(CHIP % 4);
  localparam logic       ROW    = 1'(CHIP / 4);

  function automatic logic [EPOCH_W-1:0] epoch_of(input logic [TICK_W-1:0] tick);
    return EPOCH_W'(tick >> (TICK_W - EPOCH_W));
  endfunction

  // ==========================================================================
  // Close pipeline and re-base of st
  // ==========================================================================
  typedef struct packed {
    logic [ROW_ID_W-1:0] row;
    row_t                data;
    logic                split;
    logic                overload;
    logic                edges;
  } closed_t;

  logic                  capture_valid, product_valid, held_valid;
  closed_t               captured, held_close;
  logic [ST_W-1:0]       product;
  logic [ST_W-1:0]       st_first;
  logic                  held_edge;
  logic [ROW_ID_W-1:0]   held_row;
  logic                  held_leave;
  logic                  move_held;

  assign captured   = {close_row, close_data, close_split, close_overload, close_edge};
  assign held_edge  = held_close.edges;
  assign held_row   = held_close.row;
  assign move_held  = product_valid && (!held_valid || held_leave);

  // The loop sends a close only while the issue stage holds a credit for it,
  // so its close register, which serves as the capture stage, is free when
  // one arrives. The close stays there while its product is formed and moves
  // to the held stage with it.
  // A saturated charge or st leaves no exact re-base, so st is held at its
  // maximum, where the saturated flag already marks the record.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      product_valid <= 1'b0;
      held_valid    <= 1'b0;
    end else begin
      if (close_valid)     capture_valid <= 1'b1;
      else if (move_held)  capture_valid <= 1'b0;
      if (move_held)       product_valid <= 1'b0;
      else if (capture_valid) product_valid <= 1'b1;
      if (move_held)       held_valid    <= 1'b1;
      else if (held_leave) held_valid    <= 1'b0;
    end
    product <= ST_W'(captured.data.q * captured.data.t_first[OFFSET_W-1:0]);
    if (move_held) begin
      held_close <= captured;
      st_first   <= (&captured.data.q || &captured.data.st) ? '1 : captured.data.st - product;
    end
  end

  assign close_leave = held_valid && held_leave;

  // cluster record
  cluster_t              cluster;
  logic [7:0]            flags;
  logic [CHIPS*CHIP_HITS_W-1:0] chip_hits;

  always_comb begin
    flags                 = '0;
    flags[FLAG_SPLIT]     = held_close.split;
    flags[FLAG_SATURATED] = held_close.data.saturated;
    flags[FLAG_OVERLOAD]  = held_close.overload;

    cluster           = '0;
    cluster.q         = held_close.data.q;
    cluster.sx        = held_close.data.sx;
    cluster.sy        = held_close.data.sy;
    cluster.st        = st_first;
    cluster.size      = held_close.data.size;
    cluster.t_first   = held_close.data.t_first;
    cluster.t_last    = {held_close.data.t_first[TIME_W-1:OFFSET_W], held_close.data.t_last};
    cluster.flags     = flags;
    chip_hits             = '0;
    chip_hits[CHIP*CHIP_HITS_W +: CHIP_HITS_W] = held_close.data.size;
    cluster.chip_hits     = chip_hits;
  end

  // ==========================================================================
  // Divider port
  // ==========================================================================
  // The held close is the divider port register.
  assign div_valid = held_valid && !held_edge;
  assign div_data  = cluster;

  // ==========================================================================
  // Merger stream
  // ==========================================================================
  // Words go into a queue that the merger drains at its own pace, so the
  // output never waits for the merger. A fragment is committed to the queue
  // at FRAG_END. One that finds the queue full is cancelled and dropped
  // whole, and so is a POISON word. Each such loss raises a pending BLACKOUT
  // to the latest time lost, which the merger must see before any later
  // WMARK.
  typedef enum logic [2:0] {
    OUT_IDLE, OUT_WALK, OUT_SUM_Q, OUT_SUM_X, OUT_SUM_Y, OUT_SUM_T, OUT_END
  } out_state_t;

  out_state_t            out_state;
  logic                  down_seen;
  logic                  down_pending;
  logic [TICK_W-1:0]     mark_sent;
  logic                  mark_due;
  logic [TICK_W-1:0]     mark_step;
  logic [TICK_W-1:0]     mark_value;
  logic                  mark_last;

  logic                  walk_fragment;
  logic                  walk_valid;
  logic [NODE_W-1:0]     walk_node;
  logic [NODE_W-1:0]     walk_tail;
  logic [EPOCH_W-1:0]    walk_epoch;
  logic [ROW_ID_W-1:0]   walk_row;
  logic                  walk_last;
  logic                  start_poison;
  logic                  start_fragment;
  logic                  send_mark;
  logic                  send_down;
  logic                  send_blackout;
  logic                  item_waiting;
  logic [EPOCH_W-1:0]    list_epoch;
  node_data_t            node;
  logic [NODE_W-1:0]     node_next;
  logic [X_W-1:0]        node_x;
  logic [Y_W-1:0]        node_y;
  logic [TIME_W-1:0]     node_time;

  logic [MERGE_WORD_W-1:0] queue_word;
  logic                  queue_write;
  logic                  queue_commit;
  logic                  queue_cancel;
  logic                  queue_room;
  logic                  queue_unfetched;
  logic                  queue_held;
  logic                  queue_hit_word;

  logic                  dropping;
  logic                  fragment_lost;
  logic                  blackout_pending;
  logic [TIME_W-1:0]     blackout_time;
  logic                  fold;
  logic [TIME_W-1:0]     fold_time;
  logic [TIME_W-1:0]     fold_step;

  // Icarus gives the kind of a WMARK as Z when this compare sits in the port
  // list, so it is a net of its own.
  assign queue_hit_word = queue_word[MERGE_WORD_W-1 -: 4] != WORD_WMARK;

  engine_stream #(.WIDTH(MERGE_WORD_W), .DEPTH_LOG2(STREAM_LOG2)) queue (
    .clk, .rst,
    .write_data  (queue_word),
    .write_valid (queue_write),
    .write_held  (queue_hit_word),
    .commit      (queue_commit),
    .cancel      (queue_cancel),
    .room        (queue_room),
    .read_data   (merge_word),
    .read_valid  (merge_valid),
    .read_ready  (merge_ready),
    .unfetched   (queue_unfetched),
    .held        (queue_held)
  );

  assign mark_step = watermark - mark_sent;

  // The due test is registered together with the value it passed, which
  // takes its subtraction off the output decisions. A WMARK then carries a
  // watermark at most a cycle old, which only holds the merger back longer.
  always_ff @(posedge clk) begin
    mark_value <= watermark;
    if (rst) mark_due <= 1'b0;
    else     mark_due <= !mark_step[TICK_W-1] && mark_step != '0 && !send_mark && !frame_start;
  end

  // word sources in order of priority
  assign item_waiting   = poison_row_valid || (held_valid && held_edge);
  assign send_down      = out_state == OUT_IDLE && !poison_hit_valid && down_pending && queue_room;
  assign send_blackout  = out_state == OUT_IDLE && !poison_hit_valid && !down_pending && blackout_pending &&
                          queue_room;

  // A due watermark goes ahead of dropped rows and fragments, whose rows
  // still hold it back. Otherwise it waits while the last WMARK is still in
  // the queue, so a busy merger finds one WMARK per stretch of words rather
  // than one per tick.
  assign send_mark      = out_state == OUT_IDLE && queue_room && mark_due && !down_pending &&
                          !blackout_pending && !poison_hit_valid &&
                          !(mark_last && queue_unfetched && !item_waiting);
  assign start_poison   = out_state == OUT_IDLE && list_free && !poison_hit_valid && !send_down &&
                          !send_blackout && !send_mark && poison_row_valid;
  assign start_fragment = out_state == OUT_IDLE && list_free && !poison_hit_valid && !send_down &&
                          !send_blackout && !send_mark && !poison_row_valid && held_valid && held_edge;

  assign list_row          = poison_row_valid && out_state == OUT_IDLE ? poison_row : held_row;
  assign list_wanted       = out_state == OUT_IDLE && (poison_row_valid || (held_valid && held_edge));
  assign poison_row_ready  = start_poison;
  assign poison_hit_ready  = out_state == OUT_IDLE && poison_hit_valid;

  assign list_epoch = epoch_of(list_first);

  assign node      = node_data[35:8];
  assign node_next = node_data[NODE_W-1:0];
  assign node_x    = code_x(COLUMN, node.code);
  assign node_y    = code_y(ROW, node.code[9], node.code[7:0]);
  assign node_time = {walk_epoch, node.offset};
  assign walk_last = walk_node == walk_tail;

  // list walk, one node per cycle
  // The list port answers a cycle after the start, and its head is the
  // first node address.
  assign node_address = !walk_valid ? list_head : !walk_last ? node_next : walk_node;

  assign free_valid = out_state == OUT_WALK && walk_valid;
  assign free_node  = walk_node;

  // queue writes
  assign fragment_lost = dropping || !queue_room;

  always_comb begin
    queue_word   = '0;
    queue_write  = 1'b0;
    queue_commit = 1'b0;
    queue_cancel = 1'b0;
    fold         = 1'b0;
    fold_time    = poison_hit.t;
    case (out_state)
      OUT_IDLE:
        if (poison_hit_valid) begin
          queue_word   = {WORD_POISON, edge_payload(poison_hit.x, poison_hit.y, poison_hit.t)};
          queue_write  = queue_room;
          queue_commit = queue_room;
          fold         = !queue_room;
        end else if (send_down) begin
          queue_word   = {WORD_DOWN, 68'd0};
          queue_write  = 1'b1;
          queue_commit = 1'b1;
        end else if (send_blackout) begin
          queue_word   = {WORD_BLACKOUT, edge_payload('0, '0, blackout_time)};
          queue_write  = 1'b1;
          queue_commit = 1'b1;
        end else if (send_mark) begin
          queue_word   = {WORD_WMARK, 40'd0, mark_value};
          queue_write  = 1'b1;
          queue_commit = 1'b1;
        end

      OUT_WALK: begin
        queue_word   = {walk_fragment ? WORD_EDGE : WORD_POISON, edge_payload(node_x, node_y, node_time)};
        queue_write  = walk_valid && !dropping && queue_room;
        queue_commit = queue_write && !walk_fragment;
        queue_cancel = walk_valid && !dropping && !queue_room && walk_fragment;
        fold         = walk_valid && !walk_fragment && (dropping || !queue_room);
        fold_time    = node_time;
      end

      OUT_SUM_Q, OUT_SUM_X, OUT_SUM_Y, OUT_SUM_T: begin
        case (out_state)
          OUT_SUM_Q: queue_word = {WORD_SUM_Q, 18'd0, cluster.flags, cluster.size, cluster.q};
          OUT_SUM_X: queue_word = {WORD_SUM_X, 31'd0, cluster.sx};
          OUT_SUM_Y: queue_word = {WORD_SUM_Y, 32'd0, cluster.sy};
          default:   queue_word = {WORD_SUM_T, 24'd0, cluster.st};
        endcase
        queue_write  = !dropping && queue_room;
        queue_cancel = !dropping && !queue_room;
      end

      OUT_END: begin
        queue_word   = {WORD_FRAG_END, 4'd0, cluster.t_last, cluster.t_first};
        queue_write  = !fragment_lost;
        queue_commit = !fragment_lost;
        queue_cancel = !dropping && !queue_room;
        fold         = fragment_lost;
        fold_time    = cluster.t_last;
      end

      default: ;
    endcase
  end

  // the blackout keeps the latest time lost
  assign fold_step = fold_time - blackout_time;

  always_ff @(posedge clk) begin
    down_seen <= chip_down;
    if (rst) begin
      down_seen        <= 1'b0;
      down_pending     <= 1'b0;
      blackout_pending <= 1'b0;
      out_state        <= OUT_IDLE;
      walk_valid       <= 1'b0;
      dropping         <= 1'b0;
      mark_sent        <= '0;
      mark_last        <= 1'b0;
      release_close    <= 1'b0;
      release_poison   <= 1'b0;
      lost_valid       <= 1'b0;
    end else begin
      release_close  <= 1'b0;
      release_poison <= 1'b0;
      lost_valid     <= out_state == OUT_END && fragment_lost;
      if (chip_down && !down_seen) down_pending <= 1'b1;
      if (queue_write)             mark_last    <= queue_word[MERGE_WORD_W-1 -: 4] == WORD_WMARK;

      if (fold) begin
        blackout_pending <= 1'b1;
        if (!blackout_pending || !fold_step[TIME_W-1]) blackout_time <= fold_time;
      end else if (send_blackout) begin
        blackout_pending <= 1'b0;
      end

      if (close_leave) begin
        release_close     <= 1'b1;
        release_close_row <= held_row;
      end

      case (out_state)
        OUT_IDLE: begin
          if (send_down) begin
            down_pending <= 1'b0;
          end else if (send_mark) begin
            mark_sent <= mark_value;
          end else if (start_poison || start_fragment) begin
            walk_fragment <= start_fragment;
            walk_valid    <= 1'b0;
            walk_row      <= list_row;
            dropping      <= 1'b0;
            out_state     <= OUT_WALK;
          end
        end

        OUT_WALK: begin
          if (!walk_valid) begin
            walk_valid <= 1'b1;
            walk_node  <= list_head;
            walk_tail  <= list_tail;
            walk_epoch <= walk_fragment ? held_close.data.t_first[TIME_W-1:OFFSET_W] : list_epoch;
          end else begin
            if (!queue_room) dropping <= 1'b1;
            walk_node <= node_next;
            if (walk_last) begin
              walk_valid <= 1'b0;
              if (walk_fragment) begin
                out_state <= OUT_SUM_Q;
              end else begin
                out_state          <= OUT_IDLE;
                release_poison     <= 1'b1;
                release_poison_row <= walk_row;
              end
            end
          end
        end

        OUT_SUM_Q, OUT_SUM_X, OUT_SUM_Y, OUT_SUM_T: begin
          if (!queue_room) dropping <= 1'b1;
          out_state <= out_state_t'(out_state + 1'b1);
        end

        OUT_END: out_state <= OUT_IDLE;

        default: out_state <= OUT_IDLE;
      endcase

      // A WMARK of the old time base may still go out in the cycle of a
      // restart, so the restart is applied after it.
      if (frame_start) mark_sent <= '0;
    end
    if (out_state == OUT_END) lost_hits <= held_close.data.size;
  end

  assign held_leave = held_edge ? out_state == OUT_END : div_ready;

  // A WMARK carries no hit, so a queue that holds nothing else leaves the
  // engine idle. Counting it as busy kept the pipeline from ever being
  // empty, because the watermarks of eight engines keep the merger busy as
  // module time runs.
  assign idle = out_state == OUT_IDLE && !queue_held &&
                !(merge_valid && merge_word[MERGE_WORD_W-1 -: 4] != WORD_WMARK) &&
                !capture_valid && !product_valid && !held_valid &&
                !down_pending && !blackout_pending && !poison_row_valid && !poison_hit_valid;

endmodule
