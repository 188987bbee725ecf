// ============================================================================
// record_chunker.sv  --  gathers FIFO records into 2 KB chunks
// ============================================================================
module record_chunker
  import ccu_pkg::*;
  import record_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic [ENTRY_W-1:0]          fifo_data,
  input  logic                        fifo_valid,
  output logic                        fifo_ready,
  input  logic                        discard_valid,
  input  logic [FIFO_DEPTH_LOG2:0]    discard_count,

  output logic [RETIRE_MSG_W-1:0]     retire_data,
  output logic                        retire_valid,
  input  logic                        retire_ready,

  input  logic [23:0]                 chunk_timeout,

  output logic                        chunk_ready,
  input  logic                        chunk_granted,
  input  logic                        fetch_enable,
  input  logic [CHUNK_WORDS_LOG2-1:0] fetch_address,
  output logic [31:0]                 fetch_data
);

  localparam logic [CHUNK_WORDS_LOG2-1:0] RELEASE_WORD = 8;

  typedef enum logic [1:0] {GATHER, FULL, DRAIN} state_t;

  state_t                      state;
  logic [7:0]                  record_count;
  logic [CHUNK_WORDS_LOG2-1:0] word_address;
  logic [1:0]                  phase;
  logic [63:0]                 held;
  logic [23:0]                 age;

  logic                        close_now;
  logic                        take;
  logic                        take_record;

  // ==========================================================================
  // Gather
  // ==========================================================================
  assign close_now   = state == GATHER && phase == 2'd0 &&
                       (record_count == 8'(CHUNK_RECORDS) ||
                        (record_count != 8'd0 && age >= chunk_timeout));
  assign fifo_ready  = !rst && state == GATHER && phase == 2'd0 && !close_now;
  assign take        = fifo_valid && fifo_ready;
  assign take_record = take && !fifo_data[ENTRY_FILLER];
  assign chunk_ready = state == FULL;

  // Buffer write port
  logic                        buffer_write;
  logic [CHUNK_WORDS_LOG2-1:0] buffer_address;
  logic [31:0]                 buffer_data;

  always_comb begin
    buffer_write   = 1'b1;
    buffer_address = word_address;
    buffer_data    = held[63:32];
    if (close_now) begin
      buffer_address = '0;
      buffer_data    = {24'h000000, record_count};
    end else if (take_record) begin
      buffer_data    = fifo_data[95:64];
    end else if (phase == 2'd2) begin
      buffer_data    = held[31:0];
    end else if (phase != 2'd1) begin
      buffer_write   = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= GATHER;
      record_count <= '0;
      word_address <= CHUNK_WORDS_LOG2'(1);
      phase        <= '0;
      held         <= '0;
      age          <= '0;
    end else begin
      case (state)
        GATHER: begin
          if (close_now)
            state <= FULL;
          if (take_record) begin
            held         <= fifo_data[63:0];
            phase        <= 2'd1;
            word_address <= word_address + 1'b1;
          end else if (phase == 2'd1) begin
            phase        <= 2'd2;
            word_address <= word_address + 1'b1;
          end else if (phase == 2'd2) begin
            phase        <= 2'd0;
            word_address <= word_address + 1'b1;
            record_count <= record_count + 1'b1;
          end
          if (record_count == 8'd0 && phase == 2'd0 && !take_record)
            age <= '0;
          else if (age != '1)
            age <= age + 1'b1;
        end
        FULL: begin
          if (chunk_granted)
            state <= DRAIN;
        end
        default: begin
          // The burst reads the buffer one word per cycle without stalls, so
          // gathering restarts behind it once it is a few words in.
          if (fetch_enable && fetch_address == RELEASE_WORD) begin
            state        <= GATHER;
            record_count <= '0;
            word_address <= CHUNK_WORDS_LOG2'(1);
            age          <= '0;
          end
        end
      endcase
    end
  end

  record_ram #(.WIDTH(32), .DEPTH_LOG2(CHUNK_WORDS_LOG2)) buffer (
    .clk           (clk),
    .write_enable  (buffer_write && !rst),
    .write_address (buffer_address),
    .write_data    (buffer_data),
    .read_enable   (fetch_enable),
    .read_address  (fetch_address),
    .read_data     (fetch_data)
  );

  // ==========================================================================
  // Retire report
  // ==========================================================================
  // Every entry taken or discarded retires one ledger slot in clk_core. The
  // counts run across resets, like the ledger they index.
  logic [INDEX_W-1:0] retired;
  logic [INDEX_W-1:0] block_start;
  logic [INDEX_W-1:0] block_count;
  logic               block_toggle;

  initial begin
    retired      = '0;
    block_start  = '0;
    block_count  = '0;
    block_toggle = 1'b0;
    retire_data  = '0;
  end

  always_ff @(posedge clk) begin
    if (discard_valid) begin
      block_start  <= retired;
      block_count  <= INDEX_W'(discard_count);
      block_toggle <= ~block_toggle;
      retired      <= retired + INDEX_W'(discard_count) + INDEX_W'(take);
    end else if (take) begin
      retired      <= retired + 1'b1;
    end

    if (!retire_valid || retire_ready)
      retire_data <= {retired, block_start, block_count, block_toggle};
  end

  assign retire_valid = !rst;

endmodule
