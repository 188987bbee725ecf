// ============================================================================
// core_counters.sv  --  per-chip counters in block RAM, clk_core
// ============================================================================
module core_counters
  import ccu_pkg::*;
#(
  parameter int WORD_W = 10
) (
  input  logic                              clk,
  input  logic                              rst,

  input  logic [CHIPS-1:0]                  received,
  input  logic [CHIPS-1:0]                  late,
  input  logic [CHIPS-1:0]                  out_of_range,
  input  logic [CHIPS-1:0]                  lane_discard_valid,
  input  logic [CHIPS-1:0][4:0]             lane_discard_count,

  input  logic [CHIPS*CHIP_HITS_W-1:0]      overload_add,
  input  logic [CHIPS*CHIP_HITS_W-1:0]      clustered_add,
  input  logic [CHIPS*CHIP_HITS_W-1:0]      buffer_full_add,
  input  logic [CHIPS*CHIP_HITS_W-1:0]      reset_add,
  input  logic                              record_accepted,
  input  logic                              record_dropped,
  input  logic                              marker_written,

  input  logic [CHIPS*3-1:0][WORD_W-1:0]    word_totals,

  input  logic                              request_valid,
  input  logic                              request_clear,
  input  logic [7:0]                        request_index,
  output logic                              request_ready,
  output logic                              reply_valid,
  output logic [47:0]                       reply_value,
  input  logic                              reply_ready,
  output logic [CHIPS-1:0]                  balanced
);

  // ==========================================================================
  // Entry layout: index = {group, slot}
  // ==========================================================================
  localparam logic [3:0] S_RECEIVED   = 4'd0;
  localparam logic [3:0] S_CLUSTERED  = 4'd1;
  localparam logic [3:0] S_LINK_ERROR = 4'd2;
  localparam logic [3:0] S_LINK_LOST  = 4'd3;
  localparam logic [3:0] S_LATE       = 4'd4;
  localparam logic [3:0] S_RANGE      = 4'd5;
  localparam logic [3:0] S_OVERLOAD   = 4'd6;
  localparam logic [3:0] S_FULL       = 4'd7;
  localparam logic [3:0] S_RESET      = 4'd8;
  localparam logic [3:0] S_ATTEMPTS   = 4'd9;
  localparam logic [3:0] S_OPEN       = 4'd10;
  localparam logic [3:0] S_NONE       = 4'd15;

  localparam int          GROUPS       = CHIPS + 1;
  localparam logic [3:0]  MODULE_GROUP = 4'(CHIPS);
  localparam logic [3:0]  LAST_STEP    = 4'd10;

  localparam int W = CHIP_HITS_W;

  // Sweep order within a chip group. The link slots come first because
  // received adds their deltas, open follows the three slots it subtracts,
  // and reset comes at least three steps after open because it adds the
  // loss that open computes.
  function automatic logic [3:0] chip_slot(input logic [3:0] step);
    case (step)
      4'd0:    return S_LINK_ERROR;
      4'd1:    return S_LINK_LOST;
      4'd2:    return S_ATTEMPTS;
      4'd3:    return S_OVERLOAD;
      4'd4:    return S_FULL;
      4'd5:    return S_CLUSTERED;
      4'd6:    return S_OPEN;
      4'd7:    return S_RECEIVED;
      4'd8:    return S_LATE;
      4'd9:    return S_RANGE;
      default: return S_RESET;
    endcase
  endfunction

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic [CHIPS-1:0]        late_q, range_q;
  logic [CHIPS-1:0][5:0]   arrived_q;
  logic [CHIPS-1:0][4:0]   discard_q;
  // The per-chip hit counts go straight into their accumulators, because
  // every source already drives them from a flop.
  logic [CHIPS-1:0][W-1:0] overload_q, clustered_q, full_q, reset_q;
  logic [CHIPS-1:0][1:0]   entered_q;
  logic [2:0]              module_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHIPS; c++) begin
      late_q[c]      <= late[c];
      range_q[c]     <= out_of_range[c];
      discard_q[c]   <= lane_discard_valid[c] ? lane_discard_count[c] : 5'd0;
      arrived_q[c]   <= 6'(received[c]) + 6'(lane_discard_valid[c] ? lane_discard_count[c] : 5'd0);
      entered_q[c]   <= 2'(received[c]) - 2'(late[c]) - 2'(out_of_range[c]);
    end
    module_q <= {marker_written, record_dropped, record_accepted};
  end

  always_comb
    for (int c = 0; c < CHIPS; c++) begin
      overload_q[c]  = overload_add[c*W +: W];
      clustered_q[c] = clustered_add[c*W +: W];
      full_q[c]      = buffer_full_add[c*W +: W];
      reset_q[c]     = reset_add[c*W +: W];
    end

  // ==========================================================================
  // Delta accumulators
  // ==========================================================================
  // Each accumulator is emptied in the cycle its slot is issued. The slot
  // takes the sum including that cycle's input, and the flop clears through
  // its synchronous reset, so no event falls between the two. Nothing here
  // has a reset: counts survive every domain reset.
  logic [3:0] issue_group;
  logic [3:0] issue_slot;
  logic       issue_valid;

  logic [CHIPS-1:0][8:0]   arrived_acc, late_acc, range_acc, discard_acc;
  logic [CHIPS-1:0][W-1:0] overload_acc, clustered_acc, full_acc, reset_acc;
  logic [2:0][7:0]         module_acc;

  logic [CHIPS-1:0][8:0]   arrived_sum, late_sum, range_sum, discard_sum;
  logic [CHIPS-1:0][W-1:0] overload_sum, clustered_sum, full_sum, reset_sum;
  logic [2:0][7:0]         module_sum;

  initial begin
    arrived_acc   = '0;
    late_acc      = '0;
    range_acc     = '0;
    discard_acc   = '0;
    overload_acc  = '0;
    clustered_acc = '0;
    full_acc      = '0;
    reset_acc     = '0;
    module_acc    = '0;
  end

  always_comb begin
    for (int c = 0; c < CHIPS; c++) begin
      arrived_sum[c]   = arrived_acc[c] + 9'(arrived_q[c]);
      late_sum[c]      = late_acc[c] + 9'(late_q[c]);
      range_sum[c]     = range_acc[c] + 9'(range_q[c]);
      discard_sum[c]   = discard_acc[c] + 9'(discard_q[c]);
      overload_sum[c]  = overload_acc[c] + overload_q[c];
      clustered_sum[c] = clustered_acc[c] + clustered_q[c];
      full_sum[c]      = full_acc[c] + full_q[c];
      reset_sum[c]     = reset_acc[c] + reset_q[c];
    end
    for (int k = 0; k < 3; k++)
      module_sum[k] = module_acc[k] + 8'(module_q[k]);
  end

  // The issued entry is also held one-hot (take_group, take_slot). Each
  // source is taken by the AND of two flops, and the taken sum is an AND-OR
  // over the sources, which is cheaper than a multiplexer on the index.
  logic [GROUPS-1:0]      take_group;
  logic [10:0]            take_slot;
  logic [CHIPS*11-1:0]    take;
  logic [2:0]             module_take;

  always_comb begin
    for (int c = 0; c < CHIPS; c++)
      for (int k = 0; k < 11; k++)
        take[c*11 + k] = take_group[c] && take_slot[k];
    for (int k = 0; k < 3; k++)
      module_take[k] = take_group[GROUPS-1] && take_slot[k];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHIPS; c++) begin
      if (take[c*11 + int'(S_RECEIVED)])  arrived_acc[c] <= '0;
      else                      arrived_acc[c] <= arrived_sum[c];
      if (take[c*11 + int'(S_LATE)])      late_acc[c] <= '0;
      else                      late_acc[c] <= late_sum[c];
      if (take[c*11 + int'(S_RANGE)])     range_acc[c] <= '0;
      else                      range_acc[c] <= range_sum[c];
      if (take[c*11 + int'(S_FULL)])      discard_acc[c] <= '0;
      else                      discard_acc[c] <= discard_sum[c];
      if (take[c*11 + int'(S_OVERLOAD)])  overload_acc[c] <= '0;
      else                      overload_acc[c] <= overload_sum[c];
      if (take[c*11 + int'(S_CLUSTERED)]) clustered_acc[c] <= '0;
      else                      clustered_acc[c] <= clustered_sum[c];
      if (take[c*11 + int'(S_FULL)])      full_acc[c] <= '0;
      else                      full_acc[c] <= full_sum[c];
      if (take[c*11 + int'(S_RESET)])     reset_acc[c] <= '0;
      else                      reset_acc[c] <= reset_sum[c];
    end
    for (int k = 0; k < 3; k++) begin
      if (module_take[k]) module_acc[k] <= '0;
      else                module_acc[k] <= module_sum[k];
    end
  end

  // ==========================================================================
  // Hits in flight
  // ==========================================================================
  // held counts sorter entries less sorter drops. The open entry of each
  // chip holds minus the hits that have left through overload, buffer_full
  // or clustered, so held + open is the number of hits in flight.
  // A clk_core reset loses exactly these hits. The loss is taken at the
  // first group visit after the reset, which relies on no hit entering
  // after the reset leaving within one sweep pass (the sorter holds every
  // hit for at least 20 us).
  logic [CHIPS-1:0][15:0] held;
  logic [CHIPS-1:0][15:0] held_at_reset;
  logic [CHIPS-1:0]       loss_pending;
  initial begin
    held          = '0;
    held_at_reset = '0;
    loss_pending    = '0;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHIPS; c++) begin
      held[c] <= held[c] + 16'($signed(entered_q[c]));
      if (rst)
        held_at_reset[c] <= held[c];
    end
  end

  // ==========================================================================
  // Group scheduler
  // ==========================================================================
  logic [3:0] sweep_group;
  logic [3:0] step;
  logic       read_pending;
  logic       read_active;
  logic [7:0] read_index;
  logic       clear_waiting;
  logic [GROUPS-1:0] zero_pending;
  logic       zeroing;
  logic       armed;
  logic [15:0] group_held_at_reset;
  initial begin
    sweep_group   = '0;
    step          = '0;
    issue_group   = '0;
    issue_slot    = S_LINK_ERROR;
    issue_valid   = 1'b1;
    take_group    = GROUPS'(1);
    take_slot     = 11'(1) << S_LINK_ERROR;
    read_pending  = 1'b0;
    read_active   = 1'b0;
    clear_waiting = 1'b0;
    zero_pending  = '0;
    zeroing       = 1'b0;
    armed         = 1'b0;
  end

  // The slot of the next step is looked up a cycle early, so the
  // accumulator multiplexer starts from flops.
  logic [3:0] next_step;
  logic [3:0] next_group;
  logic       next_read;

  assign next_read  = step == LAST_STEP && read_pending && !read_active;
  assign next_step  = (step == LAST_STEP) ? '0 : step + 1'b1;
  assign next_group = (step != LAST_STEP) ? issue_group : next_read ? read_index[7:4] : sweep_group;

  logic [3:0] next_slot;
  logic       next_valid;

  assign next_slot  = (next_group == MODULE_GROUP) ? next_step : chip_slot(next_step);
  assign next_valid = next_group != MODULE_GROUP || next_step < 4'd3;

  always_ff @(posedge clk) begin
    issue_slot  <= next_slot;
    issue_valid <= next_valid;
    for (int g = 0; g < GROUPS; g++)
      take_group[g] <= next_group == 4'(g);
    for (int k = 0; k < 11; k++)
      take_slot[k] <= next_valid && next_slot == 4'(k);
  end
  assign request_ready = !read_pending && !clear_waiting && !reply_valid;

  logic reply_now;
  logic [47:0] reply_data;
  logic [15:0] group_held_now;

  always_comb begin
    group_held_now = '0;
    for (int c = 0; c < CHIPS; c++)
      group_held_now = group_held_now | (held_at_reset[c] & {16{take_group[c]}});
  end

  always_ff @(posedge clk) begin
    // a group starts at step 0
    step        <= next_step;
    issue_group <= next_group;
    if (step == LAST_STEP) begin
      read_active <= next_read;
      if (!next_read)
        sweep_group <= (sweep_group == 4'(GROUPS - 1)) ? '0 : sweep_group + 1'b1;
    end

    if (step == '0) begin
      zeroing <= zero_pending[issue_group];
      zero_pending[issue_group] <= 1'b0;
      if (issue_group != MODULE_GROUP) begin
        armed <= loss_pending[issue_group[2:0]];
        loss_pending[issue_group[2:0]] <= 1'b0;
        group_held_at_reset <= group_held_now;
      end else begin
        armed <= 1'b0;
      end
    end
    if (rst)
      loss_pending <= '1;

    // A clear taken at step 0 must also mark the group being started, so it
    // comes after the step-0 update and that group is zeroed a pass later.
    if (request_valid && request_ready) begin
      if (request_clear) begin
        clear_waiting <= 1'b1;
        zero_pending  <= '1;
      end else begin
        read_pending <= 1'b1;
        read_index   <= request_index;
      end
    end

    if (reply_now) begin
      read_pending <= 1'b0;
      reply_valid  <= 1'b1;
      reply_value  <= reply_data;
    end else if (clear_waiting && zero_pending == '0 && step == '0) begin
      clear_waiting <= 1'b0;
      reply_valid   <= 1'b1;
      reply_value   <= '0;
    end else if (reply_valid && reply_ready) begin
      reply_valid <= 1'b0;
    end
  end

  initial reply_valid = 1'b0;

  // ==========================================================================
  // Stage A: issue, take the delta, read the store
  // ==========================================================================
  typedef struct packed {
    logic [WORD_W-1:0] folded;
    logic [47:0]       base;
  } entry_t;

  (* no_rw_check *) entry_t memory [256];
  entry_t stored;
  initial for (int i = 0; i < 256; i++) memory[i] = '0;

  logic [CHIPS-1:0][WORD_W-1:0] error_totals, lost_totals, attempt_totals;
  logic [W-1:0]                 delta_a;
  logic [W-1:0]      side_a;
  logic [WORD_W-1:0] total_a;

  always_comb
    for (int c = 0; c < CHIPS; c++) begin
      error_totals[c]   = word_totals[c * 3 + 0];
      lost_totals[c]    = word_totals[c * 3 + 1];
      attempt_totals[c] = word_totals[c * 3 + 2];
    end

  always_comb begin
    delta_a = '0;
    side_a  = '0;
    total_a = '0;
    for (int k = 0; k < 3; k++)
      delta_a = delta_a | (W'(module_sum[k]) & {W{module_take[k]}});
    for (int c = 0; c < CHIPS; c++) begin
      delta_a = delta_a | (W'(arrived_sum[c]) & {W{take[c*11 + int'(S_RECEIVED)]}})
                        | (W'(late_sum[c])    & {W{take[c*11 + int'(S_LATE)]}})
                        | (W'(range_sum[c])   & {W{take[c*11 + int'(S_RANGE)]}})
                        | (overload_sum[c]    & {W{take[c*11 + int'(S_OVERLOAD)]}})
                        | (clustered_sum[c]   & {W{take[c*11 + int'(S_CLUSTERED)]}})
                        | (full_sum[c]        & {W{take[c*11 + int'(S_FULL)]}})
                        | (reset_sum[c]       & {W{take[c*11 + int'(S_RESET)]}});
      side_a  = side_a  | (W'(discard_sum[c]) & {W{take[c*11 + int'(S_FULL)]}});
      total_a = total_a | (error_totals[c]    & {WORD_W{take[c*11 + int'(S_LINK_ERROR)]}})
                        | (lost_totals[c]     & {WORD_W{take[c*11 + int'(S_LINK_LOST)]}})
                        | (attempt_totals[c]  & {WORD_W{take[c*11 + int'(S_ATTEMPTS)]}});
    end
  end

  // The store output is registered once more before use, because the block
  // RAM output alone takes about half a clk_core cycle.
  logic              valid_p, valid_b;
  logic [7:0]        index_p, index_b;
  logic              word_p, word_b;
  logic [W-1:0]      delta_p, delta_b;
  logic [W-1:0]      side_p, side_b;
  logic [WORD_W-1:0] total_p, total_b;
  logic              zeroing_p, armed_p, reading_p;
  logic              zeroing_b, armed_b, reading_b;
  entry_t            read_word;
  initial valid_p = 1'b0;
  initial valid_b = 1'b0;

  always_ff @(posedge clk) begin
    read_word <= memory[{issue_group, issue_slot}];
    valid_p   <= issue_valid;
    index_p   <= {issue_group, issue_slot};
    word_p    <= issue_group != MODULE_GROUP &&
                 (issue_slot == S_LINK_ERROR || issue_slot == S_LINK_LOST || issue_slot == S_ATTEMPTS);
    delta_p   <= delta_a;
    side_p    <= side_a;
    total_p   <= total_a;
    zeroing_p <= zeroing;
    armed_p   <= armed;
    reading_p <= read_active && read_pending;

    stored    <= read_word;
    valid_b   <= valid_p;
    index_b   <= index_p;
    word_b    <= word_p;
    delta_b   <= delta_p;
    side_b    <= side_p;
    total_b   <= total_p;
    zeroing_b <= zeroing_p;
    armed_b   <= armed_p;
    reading_b <= reading_p;
  end

  // ==========================================================================
  // Stage B: form the delta
  // ==========================================================================
  // received adds both link deltas of its chip, reset adds the lane FIFO
  // discards and the loss of a clk_core reset, and open subtracts every
  // hit that left through overload, buffer_full or clustered.
  logic [W:0]        link_sum;
  logic [W+1:0]      wide_sum;
  logic [W-1:0]      discard_saved;
  logic [W:0]        reset_extra;
  logic [WORD_W-1:0] word_delta;
  logic [23:0]       delta_c;

  logic              valid_c;
  logic [7:0]        index_c;
  logic              word_c, zeroing_c, armed_c, reading_c;
  logic [WORD_W-1:0] total_c;
  logic [47:0]       base_c;
  initial valid_c = 1'b0;

  assign word_delta = total_b - stored.folded;

  always_ff @(posedge clk) begin
    valid_c   <= valid_b;
    index_c   <= index_b;
    word_c    <= word_b;
    zeroing_c <= zeroing_b;
    armed_c   <= armed_b;
    reading_c <= reading_b;
    total_c   <= total_b;
    base_c    <= stored.base;

    if (index_b[7:4] == MODULE_GROUP) begin
      delta_c <= 24'(delta_b);
    end else begin
      case (index_b[3:0])
        S_LINK_ERROR: begin delta_c <= 24'(word_delta); link_sum <= (W+1)'(word_delta); end
        S_LINK_LOST:  begin delta_c <= 24'(word_delta); link_sum <= link_sum + (W+1)'(word_delta); end
        S_ATTEMPTS:   delta_c <= 24'(word_delta);
        S_OVERLOAD:   begin delta_c <= 24'(delta_b); wide_sum <= (W+2)'(delta_b); end
        S_FULL:       begin delta_c <= 24'(delta_b); wide_sum <= wide_sum + (W+2)'(delta_b);
                            discard_saved <= side_b; end
        S_CLUSTERED:  begin delta_c <= 24'(delta_b); wide_sum <= wide_sum + (W+2)'(delta_b); end
        S_OPEN:       delta_c <= -24'(wide_sum);
        S_RECEIVED:   delta_c <= 24'(delta_b) + 24'(link_sum);
        S_RESET:      delta_c <= 24'(delta_b) + 24'(reset_extra);
        default:      delta_c <= 24'(delta_b);
      endcase
    end
  end

  // ==========================================================================
  // Stages C and D: 48-bit add in two halves, write back
  // ==========================================================================
  // A slot comes back to the same entry no sooner than eleven cycles later
  // and is written five cycles after its read, so the store needs no
  // forwarding.
  logic              valid_d;
  logic [7:0]        index_d;
  logic              word_d, zeroing_d, armed_d, reading_d;
  logic [WORD_W-1:0] total_d;
  logic [24:0]       low_d;
  logic [23:0]       high_d;
  initial valid_d = 1'b0;

  always_ff @(posedge clk) begin
    valid_d   <= valid_c;
    index_d   <= index_c;
    word_d    <= word_c;
    zeroing_d <= zeroing_c;
    armed_d   <= armed_c;
    reading_d <= reading_c;
    total_d   <= total_c;
    low_d     <= {1'b0, base_c[23:0]} + {1'b0, delta_c};
    high_d    <= base_c[47:24];
  end

  logic        is_open_d;
  logic [15:0] loss_d;
  logic [47:0] value_d;
  entry_t      written;

  assign is_open_d = index_d[7:4] != MODULE_GROUP && index_d[3:0] == S_OPEN;
  assign loss_d    = group_held_at_reset + low_d[15:0];

  always_comb begin
    value_d = {high_d + 24'(low_d[24]), low_d[23:0]};
    if (is_open_d) begin
      value_d = {32'd0, armed_d ? -group_held_at_reset : low_d[15:0]};
    end else if (zeroing_d) begin
      value_d = '0;
    end
    written.base   = value_d;
    written.folded = word_d ? total_d : '0;
  end

  always_ff @(posedge clk) begin
    if (valid_d)
      memory[index_d] <= written;

    if (valid_d && is_open_d)
      reset_extra <= (W+1)'(discard_saved) + (armed_d ? (W+1)'(loss_d) : '0);
  end

  assign reply_now  = valid_d && reading_d && index_d == read_index && read_pending;
  assign reply_data = value_d;

  // ==========================================================================
  // Balance
  // ==========================================================================
  // Every written value of a chip group except attempts and open is summed.
  // The group ends with the reset slot, after which the sum is compared.
  logic [47:0] balance_received;
  logic [47:0] balance_sum;
  logic [47:0] value_e;
  logic [7:0]  index_e;
  logic        valid_e;
  logic        compare;
  logic [2:0]  compare_chip;
  initial begin
    valid_e  = 1'b0;
    compare  = 1'b0;
    balanced = '0;
  end

  always_ff @(posedge clk) begin
    valid_e <= valid_d;
    index_e <= index_d;
    value_e <= value_d;
    compare <= 1'b0;

    if (valid_e && index_e[7:4] != MODULE_GROUP) begin
      case (index_e[3:0])
        S_LINK_ERROR: balance_sum <= value_e;
        S_RECEIVED:   balance_received <= value_e;
        S_ATTEMPTS, S_OPEN: ;
        default:      balance_sum <= balance_sum + value_e;
      endcase
      if (index_e[3:0] == S_RESET) begin
        compare      <= 1'b1;
        compare_chip <= index_e[6:4];
      end
    end

    if (compare)
      balanced[compare_chip] <= balance_sum == balance_received;
  end

  logic unused;
  assign unused = ^{S_NONE, index_e[7], discard_q};

endmodule
