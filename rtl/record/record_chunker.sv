// ============================================================================
// record_chunker.sv  --  gathers FIFO records into 2 KB chunks
// ============================================================================
module record_chunker
  import ccu_pkg::*;
  import record_pkg::*;
#(
  parameter int CLOCK_MHZ = 125
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [RECORD_W-1:0]         fifo_data,
  input  logic                        fifo_valid,
  output logic                        fifo_ready,

  input  logic [15:0]                 chunk_timeout,
  input  logic                        ring_idle,

  output logic                        chunk_ready,
  input  logic                        chunk_granted,
  input  logic                        fetch_enable,
  input  logic [CHUNK_WORDS_LOG2-1:0] fetch_address,
  output logic [31:0]                 fetch_data
);

  localparam logic [CHUNK_WORDS_LOG2-1:0] RELEASE_WORD = 8;

  typedef enum logic [1:0] {GATHER, FULL, DRAIN} state_t;
  typedef enum logic [1:0] {IDLE, WORD0, WORD1, WORD2} phase_t;

  state_t                      state;
  phase_t                      phase;
  logic [7:0]                  record_count;
  logic [CHUNK_WORDS_LOG2-1:0] word_address;
  logic [RECORD_W-1:0]         entry;
  logic [6:0]                  prescaler;
  logic                        microsecond;
  logic [16:0]                 age;
  logic                        timed_out;
  logic                        gather_open;

  state_t                      state_next;
  phase_t                      phase_next;
  logic [7:0]                  count_next;
  logic [CHUNK_WORDS_LOG2-1:0] address_next;
  logic [16:0]                 age_next;
  logic                        timed_out_next;

  logic                        close_now;
  logic                        take;

  // ==========================================================================
  // Gather
  // ==========================================================================
  // The FIFO output goes to a register before any decision, and read_ready
  // comes straight from a register, because the FIFO turns it into its next
  // read pointer and fill flag in the same cycle.
  assign fifo_ready   = gather_open && !rst;
  assign take         = fifo_valid && fifo_ready;
  assign chunk_ready  = state == FULL;

  // A timed-out chunk stays open while a record waits in the FIFO, or while
  // the ring holds a chunk or one is being read. Its write would wait for
  // those anyway, and the records that arrive meanwhile can still join it.
  assign close_now    = state == GATHER && phase == IDLE &&
                        (record_count == 8'(CHUNK_RECORDS) ||
                         (timed_out && !fifo_valid && ring_idle));

  always_comb begin
    state_next     = state;
    phase_next     = phase;
    count_next     = record_count;
    address_next   = word_address;
    age_next       = age;
    // The first microsecond tick can come one cycle after the first record,
    // so the age must pass the time-out for a full CHUNK_TIMEOUT to be sure.
    timed_out_next = state == GATHER && record_count != 8'd0 && age > {1'b0, chunk_timeout};
    case (state)
      GATHER: begin
        if (close_now)
          state_next = FULL;
        case (phase)
          WORD0: begin
            phase_next   = WORD1;
            count_next   = record_count + 1'b1;
            address_next = word_address + 1'b1;
          end
          WORD1: begin
            phase_next   = WORD2;
            address_next = word_address + 1'b1;
          end
          WORD2: begin
            phase_next   = IDLE;
            address_next = word_address + 1'b1;
            if (take)
              phase_next = WORD0;
          end
          default: begin
            if (take)
              phase_next = WORD0;
          end
        endcase
        if (record_count == 8'd0 && phase == IDLE && !take)
          age_next = '0;
        else if (microsecond && age != '1)
          age_next = age + 1'b1;
      end
      FULL: begin
        if (chunk_granted)
          state_next = DRAIN;
      end
      default: begin
        // The burst reads the buffer one word per cycle without stalls, so
        // gathering restarts behind it once it is a few words in.
        if (fetch_enable && fetch_address == RELEASE_WORD) begin
          state_next     = GATHER;
          count_next     = '0;
          address_next   = CHUNK_WORDS_LOG2'(1);
          age_next       = '0;
          timed_out_next = 1'b0;
        end
      end
    endcase
  end

  // Buffer write port
  logic                        buffer_write;
  logic [CHUNK_WORDS_LOG2-1:0] buffer_address;
  logic [31:0]                 buffer_data;

  always_comb begin
    buffer_write   = 1'b1;
    buffer_address = word_address;
    buffer_data    = entry[95:64];
    if (close_now) begin
      buffer_address = '0;
      buffer_data    = {24'h000000, record_count};
    end else if (phase == WORD1) begin
      buffer_data    = entry[63:32];
    end else if (phase == WORD2) begin
      buffer_data    = entry[31:0];
    end else if (phase != WORD0) begin
      buffer_write   = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= GATHER;
      phase        <= IDLE;
      record_count <= '0;
      word_address <= CHUNK_WORDS_LOG2'(1);
      entry        <= '0;
      age          <= '0;
      timed_out    <= 1'b0;
      gather_open  <= 1'b0;
      prescaler    <= '0;
      microsecond  <= 1'b0;
    end else begin
      microsecond  <= prescaler == 7'(CLOCK_MHZ - 1);
      prescaler    <= (prescaler == 7'(CLOCK_MHZ - 1)) ? '0 : prescaler + 1'b1;
      state        <= state_next;
      phase        <= phase_next;
      record_count <= count_next;
      word_address <= address_next;
      age          <= age_next;
      timed_out    <= timed_out_next;
      gather_open  <= state_next == GATHER && (phase_next == IDLE || phase_next == WORD2) &&
                      count_next != 8'(CHUNK_RECORDS);
      if (take)
        entry <= fifo_data;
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

endmodule
