// ============================================================================
// record_reader.sv  --  read chunk buffers and output record groups
// ============================================================================
module record_reader
  import ccu_pkg::*;
  import record_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  output logic                        buffer_free,
  input  logic                        chunk_granted,
  input  logic                        capture_valid,
  input  logic [CHUNK_WORDS_LOG2-1:0] capture_address,
  input  logic [31:0]                 capture_data,
  input  logic                        capture_done,

  input  logic                        ring_empty,

  output logic [RECORD_W-1:0]         out_record,
  output logic                        out_last,
  output logic                        out_valid,
  input  logic                        out_ready
);

  // ==========================================================================
  // Buffer states
  // ==========================================================================
  logic [1:0] full;
  logic [1:0] filling;
  logic       fill_select;
  logic       capture_select;
  logic       drain_select;
  logic       release_buffer;

  assign buffer_free = !full[fill_select] && !filling[fill_select];

  always_ff @(posedge clk) begin
    if (rst) begin
      full           <= '0;
      filling        <= '0;
      fill_select    <= 1'b0;
      capture_select <= 1'b0;
      drain_select   <= 1'b0;
    end else begin
      if (chunk_granted) begin
        filling[fill_select] <= 1'b1;
        capture_select       <= fill_select;
        fill_select          <= ~fill_select;
      end
      if (capture_done) begin
        filling[capture_select] <= 1'b0;
        full[capture_select]    <= 1'b1;
      end
      if (release_buffer) begin
        full[drain_select] <= 1'b0;
        drain_select       <= ~drain_select;
      end
    end
  end

  logic [31:0]                 read_data [2];
  logic [CHUNK_WORDS_LOG2-1:0] read_address;

  for (genvar b = 0; b < 2; b++) begin : gen_buffer
    record_ram #(.WIDTH(32), .DEPTH_LOG2(CHUNK_WORDS_LOG2), .OUTPUT_REG(1'b1)) buffer (
      .clk           (clk),
      .write_enable  (capture_valid && capture_select == 1'(b)),
      .write_address (capture_address),
      .write_data    (capture_data),
      .read_enable   (1'b1),
      .read_address  (read_address),
      .read_data     (read_data[b])
    );
  end

  // ==========================================================================
  // Record assembly
  // ==========================================================================
  // The buffers read through the EBR output register, so a word arrives two
  // cycles after its address.
  typedef enum logic [2:0] {IDLE, HEADER_WAIT, HEADER, NEXT, FETCH, WORD0, WORD1, WORD2} step_t;

  step_t                       step;
  logic [7:0]                  remaining;
  logic [CHUNK_WORDS_LOG2-1:0] word_pointer;
  logic [31:0]                 word0;
  logic [31:0]                 word1;
  logic [31:0]                 current_data;
  logic [RECORD_W-1:0]         staged;
  logic                        staged_valid;
  logic                        staged_chunk_end;
  logic                        staged_taken;
  logic                        start_record;

  assign current_data   = read_data[drain_select];
  assign start_record   = step == NEXT && remaining != 8'd0 && (!staged_valid || staged_taken);
  assign release_buffer = (step == NEXT && remaining == 8'd0) ||
                          (step == WORD2 && remaining == 8'd1);

  // Reads have no side effect, so both buffers read every cycle and the
  // decisions stay off the clock enables of the EBRs.
  assign read_address = (step == IDLE) ? '0 : word_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      step             <= IDLE;
      remaining        <= '0;
      word_pointer     <= '0;
      word0            <= '0;
      word1            <= '0;
      staged           <= '0;
      staged_valid     <= 1'b0;
      staged_chunk_end <= 1'b0;
    end else begin
      if (staged_taken)
        staged_valid <= 1'b0;

      case (step)
        IDLE: begin
          if (full[drain_select])
            step <= HEADER_WAIT;
        end
        HEADER_WAIT: begin
          step <= HEADER;
        end
        HEADER: begin
          remaining    <= current_data[7:0];
          word_pointer <= CHUNK_WORDS_LOG2'(1);
          step         <= NEXT;
        end
        NEXT: begin
          if (remaining == 8'd0) begin
            step <= IDLE;
          end else if (start_record) begin
            word_pointer <= word_pointer + 1'b1;
            step         <= FETCH;
          end
        end
        FETCH: begin
          word_pointer <= word_pointer + 1'b1;
          step         <= WORD0;
        end
        WORD0: begin
          word0        <= current_data;
          word_pointer <= word_pointer + 1'b1;
          step         <= WORD1;
        end
        WORD1: begin
          word1 <= current_data;
          step  <= WORD2;
        end
        default: begin
          staged           <= {word0, word1, current_data};
          staged_valid     <= 1'b1;
          staged_chunk_end <= remaining == 8'd1;
          remaining        <= remaining - 1'b1;
          if (remaining == 8'd1)
            step <= IDLE;
          else
            step <= NEXT;
        end
      endcase
    end
  end

  // ==========================================================================
  // Output groups
  // ==========================================================================
  // The last record of a chunk waits while a complete chunk is in the ring or
  // being read, so a group ends early only when neither is.
  logic [6:0]  group_count;
  logic        group_full;
  logic        next_chunk_ready;
  logic        more_coming;
  logic        load;
  logic        load_last;

  assign group_full       = group_count == 7'(GROUP_RECORDS - 1);
  assign next_chunk_ready = full[drain_select];
  assign more_coming      = !ring_empty || filling != '0;

  always_comb begin
    load      = 1'b0;
    load_last = group_full;
    if (staged_valid && (!out_valid || out_ready)) begin
      if (!staged_chunk_end || group_full || next_chunk_ready) begin
        load = 1'b1;
      end else if (!more_coming) begin
        load      = 1'b1;
        load_last = 1'b1;
      end
    end
  end

  assign staged_taken = load;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_record  <= '0;
      out_last    <= 1'b0;
      out_valid   <= 1'b0;
      group_count <= '0;
    end else begin
      if (load) begin
        out_record  <= staged;
        out_last    <= load_last;
        out_valid   <= 1'b1;
        group_count <= load_last ? 7'd0 : group_count + 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
