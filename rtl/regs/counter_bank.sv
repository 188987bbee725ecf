// ============================================================================
// counter_bank.sv  --  48-bit event counters with block RAM store
// ============================================================================
module counter_bank #(
  parameter int WIDTH        = 16,
  parameter int CORE_SOURCES = 59,
  parameter int WORD_SOURCES = 12,
  parameter int SYS_SOURCES  = 21
) (
  input  logic                                  clk,
  input  logic                                  rst,

  // running totals from other domains
  input  logic [CORE_SOURCES-1:0][WIDTH-1:0]    core_totals,
  input  logic                                  core_valid,
  output logic                                  core_ready,
  input  logic [WORD_SOURCES-1:0][WIDTH-1:0]    left_totals,
  input  logic                                  left_valid,
  output logic                                  left_ready,
  input  logic [WORD_SOURCES-1:0][WIDTH-1:0]    right_totals,
  input  logic                                  right_valid,
  output logic                                  right_ready,

  // events in clk_sys
  input  logic [SYS_SOURCES-1:0][WIDTH-1:0]     sys_add,

  // host access
  input  logic                                  read_request,
  input  logic [6:0]                            read_index,
  output logic                                  read_done,
  output logic [47:0]                           read_value,
  input  logic                                  clear_request,
  output logic                                  clear_busy,

  output logic [7:0]                            balanced
);

  import ccu_pkg::CHIPS;

  // ==========================================================================
  // Counter numbering
  // ==========================================================================
  localparam int REASONS     = 9;
  localparam int PORT_BASE   = 72;
  localparam int MODULE_BASE = 90;
  localparam int TRAIN_BASE  = 96;
  localparam int COUNTERS    = 104;

  localparam int R_RECEIVED  = 0;

  typedef logic [6:0] index_t;

  typedef struct packed {
    logic [WIDTH-1:0] folded;
    logic [47:0]      base;
  } entry_t;

  typedef enum logic [1:0] {
    OP_FOLD,
    OP_READ,
    OP_CLEAR
  } op_t;

  // ==========================================================================
  // Totals taken into clk_sys
  // ==========================================================================
  // The taken totals and the local totals have no reset, like the sources
  // they follow. A counter clear freezes them so it falls in one cycle.
  logic [CORE_SOURCES-1:0][WIDTH-1:0] core_taken;
  logic [WORD_SOURCES-1:0][WIDTH-1:0] left_taken;
  logic [WORD_SOURCES-1:0][WIDTH-1:0] right_taken;
  logic [SYS_SOURCES-1:0][WIDTH-1:0]  sys_running;
  logic [SYS_SOURCES-1:0][WIDTH-1:0]  sys_taken;
  logic                               freeze;
  initial core_taken  = '0;
  initial left_taken  = '0;
  initial right_taken = '0;
  initial sys_running = '0;
  initial sys_taken   = '0;

  assign core_ready  = ~freeze;
  assign left_ready  = ~freeze;
  assign right_ready = ~freeze;

  always_ff @(posedge clk) begin
    if (core_valid && !freeze)
      core_taken <= core_totals;
    if (left_valid && !freeze)
      left_taken <= left_totals;
    if (right_valid && !freeze)
      right_taken <= right_totals;

    for (int s = 0; s < SYS_SOURCES; s++)
      sys_running[s] <= sys_running[s] + sys_add[s];
    if (!freeze)
      sys_taken <= sys_running;
  end

  // ---------------------------------------------------------------- source map
  logic [COUNTERS-1:0][WIDTH-1:0] source;
  logic [CHIPS-1:0][WIDTH-1:0]    link_error_taken;
  logic [CHIPS-1:0][WIDTH-1:0]    link_lost_taken;

  always_comb begin
    for (int c = 0; c < CHIPS; c++) begin
      link_error_taken[c] = (c < 4) ? left_taken[(c % 4) * 3]     : right_taken[(c % 4) * 3];
      link_lost_taken[c]  = (c < 4) ? left_taken[(c % 4) * 3 + 1] : right_taken[(c % 4) * 3 + 1];

      source[c * REASONS + 0] = core_taken[c * 7 + 0];
      source[c * REASONS + 1] = core_taken[c * 7 + 4];
      source[c * REASONS + 2] = link_error_taken[c];
      source[c * REASONS + 3] = link_lost_taken[c];
      source[c * REASONS + 4] = core_taken[c * 7 + 1];
      source[c * REASONS + 5] = core_taken[c * 7 + 2];
      source[c * REASONS + 6] = core_taken[c * 7 + 3];
      source[c * REASONS + 7] = core_taken[c * 7 + 5];
      source[c * REASONS + 8] = core_taken[c * 7 + 6];

      source[TRAIN_BASE + c]  = (c < 4) ? left_taken[(c % 4) * 3 + 2] : right_taken[(c % 4) * 3 + 2];
    end

    for (int k = 0; k < 18; k++)
      source[PORT_BASE + k] = sys_taken[k];

    source[MODULE_BASE + 0] = core_taken[56];
    source[MODULE_BASE + 1] = core_taken[57];
    source[MODULE_BASE + 2] = core_taken[58];
    source[MODULE_BASE + 3] = sys_taken[18];
    source[MODULE_BASE + 4] = sys_taken[19];
    source[MODULE_BASE + 5] = sys_taken[20];
  end

  // ==========================================================================
  // Slot scheduler
  // ==========================================================================
  logic       read_pending;
  index_t     read_slot_index;
  logic       clear_active;
  index_t     clear_index;
  index_t     sweep_index;

  op_t        op0;
  index_t     index0;

  assign freeze     = clear_active;
  assign clear_busy = clear_active;

  always_comb begin
    if (clear_active) begin
      op0    = OP_CLEAR;
      index0 = clear_index;
    end else if (read_pending) begin
      op0    = OP_READ;
      index0 = read_slot_index;
    end else begin
      op0    = OP_FOLD;
      index0 = sweep_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      clear_active <= 1'b0;
      clear_index  <= '0;
      sweep_index  <= '0;
    end else begin
      if (read_request) begin
        read_pending    <= 1'b1;
        read_slot_index <= read_index;
      end else if (op0 == OP_READ) begin
        read_pending <= 1'b0;
      end

      if (clear_request && !clear_active) begin
        clear_active <= 1'b1;
        clear_index  <= '0;
      end else if (clear_active) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == index_t'(COUNTERS - 1))
          clear_active <= 1'b0;
      end

      if (op0 == OP_FOLD)
        sweep_index <= (sweep_index == index_t'(COUNTERS - 1)) ? '0 : sweep_index + 1'b1;
    end
  end

  // ==========================================================================
  // Fold pipeline
  // ==========================================================================
  // Stage 1 reads the store and samples the totals. Stage 2 adds them. Stage
  // 3 writes back, with the last two writes forwarded because the store
  // returns the old word for an address written in the cycle of its read.
  entry_t     memory [128];
  entry_t     stored;
  initial for (int i = 0; i < 128; i++) memory[i] = '0;

  logic             valid1, valid2;
  op_t              op1, op2;
  index_t           index1, index2;
  logic [WIDTH-1:0] primary1;
  logic [WIDTH-1:0] error1, lost1;
  logic             received1;
  logic             balance1, balance2;
  logic [2:0]       chip1, chip2;
  logic [3:0]       reason1, reason2;
  logic [WIDTH-1:0] taken2;
  entry_t           stored2;

  logic             write_valid;
  index_t           write_index;
  entry_t           write_entry;
  logic             history_valid [2];
  index_t           history_index [2];
  entry_t           history_entry [2];

  always_ff @(posedge clk) begin
    stored <= memory[index0];
    if (write_valid)
      memory[write_index] <= write_entry;
  end

  logic [2:0] chip0;
  logic [3:0] reason0;
  logic       per_chip0;

  always_comb begin
    chip0     = '0;
    reason0   = '0;
    per_chip0 = index0 < index_t'(PORT_BASE);
    for (int c = 0; c < CHIPS; c++) begin
      if (index0 >= index_t'(c * REASONS) && index0 < index_t'((c + 1) * REASONS)) begin
        chip0   = 3'(c);
        reason0 = 4'(index0 - index_t'(c * REASONS));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= 1'b1;
      valid2 <= valid1;
    end

    op1       <= op0;
    index1    <= index0;
    primary1  <= source[index0];
    error1    <= link_error_taken[chip0];
    lost1     <= link_lost_taken[chip0];
    received1 <= per_chip0 && reason0 == 4'(R_RECEIVED);
    balance1  <= per_chip0 && op0 == OP_FOLD;
    chip1     <= chip0;
    reason1   <= reason0;

    op2      <= op1;
    index2   <= index1;
    taken2   <= received1 ? primary1 + error1 + lost1 : primary1;
    stored2  <= stored;
    balance2 <= balance1;
    chip2    <= chip1;
    reason2  <= reason1;
  end

  // Received also counts the words that the lanes discard before the sorter.
  entry_t           current;
  logic [WIDTH-1:0] delta;
  logic [47:0]      value;

  always_comb begin
    current = stored2;
    if (history_valid[1] && history_index[1] == index2)
      current = history_entry[1];
    if (history_valid[0] && history_index[0] == index2)
      current = history_entry[0];

    delta = taken2 - current.folded;
    value = (op2 == OP_CLEAR) ? 48'd0 : current.base + 48'(delta);

    write_valid        = valid2 && !rst;
    write_index        = index2;
    write_entry.folded = taken2;
    write_entry.base   = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
    end else begin
      history_valid[0] <= write_valid;
      history_valid[1] <= history_valid[0];
    end
    history_index[0] <= write_index;
    history_entry[0] <= write_entry;
    history_index[1] <= history_index[0];
    history_entry[1] <= history_entry[0];
  end

  // ---------------------------------------------------------------- results
  logic [47:0] balance_sum;

  always_ff @(posedge clk) begin
    read_done  <= valid2 && !rst && (op2 == OP_READ);
    read_value <= value;

    if (rst) begin
      balanced <= '0;
    end else if (valid2 && balance2) begin
      if (reason2 == 4'(R_RECEIVED))
        balance_sum <= value;
      else
        balance_sum <= balance_sum - value;
      if (reason2 == 4'(REASONS - 1))
        balanced[chip2] <= (balance_sum == value);
    end
  end

endmodule
