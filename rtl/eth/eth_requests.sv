// ============================================================================
// eth_requests.sv  --  request slots and register master
// ============================================================================
module eth_requests
  import eth_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // ---------------------------------------------------------------- parsers
  input  logic [PORTS-1:0]                    slot_write_enable,
  input  logic [PORTS-1:0][SLOT_WORDS_W:0]    slot_write_address,
  input  logic [PORTS-1:0][31:0]              slot_write_data,
  input  logic [PORTS-1:0]                    commit,
  input  logic [PORTS-1:0]                    commit_slot,
  input  logic [PORTS-1:0][6:0]               commit_count,
  input  logic [PORTS-1:0][STAMP_W-1:0]       frame_stamp,
  input  logic [PORTS-1:0]                    frame_pending,
  input  logic [PORTS-1:0]                    frame_busy,
  output logic [PORTS-1:0]                    slot_free_valid,
  output logic [PORTS-1:0]                    slot_free,

  // ---------------------------------------------------------------- transmitters
  output logic [PORTS-1:0]                    reply_ready,
  output logic [PORTS-1:0]                    reply_slot,
  output logic [PORTS-1:0][6:0]               reply_count,
  input  logic [PORTS-1:0]                    reply_start,
  input  logic [PORTS-1:0]                    reply_started_slot,
  input  logic [PORTS-1:0]                    reply_done,
  input  logic [PORTS-1:0]                    reply_read_enable,
  input  logic [PORTS-1:0][SLOT_WORDS_W:0]    reply_read_address,
  output logic [PORTS-1:0][31:0]              reply_read_data,

  // ---------------------------------------------------------------- register bus
  output logic [15:0]                         reg_addr,
  output logic [31:0]                         reg_wdata,
  output logic                                reg_write,
  output logic                                reg_read,
  input  logic [31:0]                         reg_rdata,
  input  logic [7:0]                          reg_status,
  input  logic                                reg_ack,

  output logic [PORTS-1:0]                    count_requests,
  output logic                                requests_idle
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_HELD,
    SLOT_QUEUED,
    SLOT_EXECUTE,
    SLOT_REPLY,
    SLOT_SEND
  } slot_state_t;

  typedef enum logic [3:0] {
    MASTER_IDLE,
    MASTER_READ_OP,
    MASTER_READ_DATA,
    MASTER_SETTLE,
    MASTER_STAGE,
    MASTER_CHECK,
    MASTER_BUS,
    MASTER_WRITE_OP,
    MASTER_WRITE_DATA
  } master_state_t;

  slot_state_t   slot_state [PORTS][2];
  logic [STAMP_W-1:0] slot_stamp [PORTS][2];
  logic [6:0]    slot_count [2 * PORTS];
  logic [PORTS-1:0] older;
  logic [PORTS-1:0]              push;
  logic [PORTS-1:0]              push_slot;
  logic [PORTS-1:0]              held;
  logic [PORTS-1:0][STAMP_W-1:0] held_stamp;
  logic [PORTS-1:0]              known;
  logic [PORTS-1:0][STAMP_W-1:0] waiting_stamp;
  logic [7:0]       order;
  logic [2:0]       order_count;

  master_state_t    master_state;
  logic             master_port;
  logic             master_slot;
  logic [5:0]       operation;
  logic [31:0]      op_word;
  logic [31:0]      op_data;
  logic [7:0]       op_status;
  logic             master_read_request;
  logic             master_write_request;
  logic             master_word;
  logic [31:0]      master_write_data;
  logic [SLOT_WORDS_W:0] master_address;
  logic             read_granted;
  logic             write_granted;
  logic             capture;
  logic             capture_data;
  logic             stage_valid;
  logic             stage_data;
  logic [PORTS-1:0][31:0] read_stage;
  logic             start;
  logic             finish;

  // ==========================================================================
  // Slot memories
  // ==========================================================================
  logic [PORTS-1:0][SLOT_WORDS_W:0] read_address;
  logic [PORTS-1:0]                 write_enable;
  logic [PORTS-1:0][SLOT_WORDS_W:0] write_address;
  logic [PORTS-1:0][31:0]           write_data;

  assign master_address = {master_slot, 1'b0, operation, master_word};
  assign read_granted   = master_read_request  && !reply_read_enable[master_port];
  assign write_granted  = master_write_request && !slot_write_enable[master_port];

  // The parser never waits, so it owns the write port whenever it writes, and
  // the transmitter likewise owns the read port. The master takes the gaps.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      read_address[p]  = reply_read_enable[p] ? reply_read_address[p] : master_address;
      write_enable[p]  = slot_write_enable[p] || (write_granted && master_port == 1'(p));
      write_address[p] = slot_write_enable[p] ? slot_write_address[p] : master_address;
      write_data[p]    = slot_write_enable[p] ? slot_write_data[p] : master_write_data;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_memory
    // The parser fills a free slot, the master works on the executing one and
    // the transmitter reads the one being sent, so a read never meets a write
    // on one address and no collision logic is built.
    (* no_rw_check *) logic [31:0] memory [2 << SLOT_WORDS_W];

    always_ff @(posedge clk)
      if (write_enable[p])
        memory[write_address[p]] <= write_data[p];

    // read every cycle, each reader takes its word in the cycle after its read
    always_ff @(posedge clk)
      reply_read_data[p] <= memory[read_address[p]];

    // The master takes the block RAM output only through a register, because
    // its clock-to-output delay leaves no room for the port select.
    always_ff @(posedge clk)
      read_stage[p] <= reply_read_data[p];
  end

  // ==========================================================================
  // Slot states
  // ==========================================================================
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic free0, free1;
      free0 = slot_state[p][0] == SLOT_FREE && !(commit[p] && !commit_slot[p]);
      free1 = slot_state[p][1] == SLOT_FREE && !(commit[p] &&  commit_slot[p]);
      slot_free_valid[p] = free0 || free1;
      slot_free[p]       = !free0;
    end
  end

  // The reply offer is registered. A slot just started is offered for two
  // more cycles, while its transmitter is already past the start.
  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      logic offered;
      offered        = (slot_state[p][older[p]] == SLOT_REPLY) ? older[p] : !older[p];
      reply_slot[p]  <= offered;
      reply_ready[p] <= !rst && slot_state[p][offered] == SLOT_REPLY;
      reply_count[p] <= slot_count[{1'(p), offered}];
    end

  // The master's start and finish reach the slot states a cycle late, so
  // every slot transition starts from a register.
  logic       started;
  logic [1:0] started_slot;
  logic       finished;
  logic [1:0] finished_slot;

  always_ff @(posedge clk) begin
    started       <= start;
    started_slot  <= order[1:0];
    finished      <= finish;
    finished_slot <= {master_port, master_slot};
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < 2; s++) begin
        if (rst)
          slot_state[p][s] <= SLOT_FREE;
        else if (commit[p] && commit_slot[p] == 1'(s))
          slot_state[p][s] <= SLOT_HELD;
        else if (push[p] && push_slot[p] == 1'(s))
          slot_state[p][s] <= SLOT_QUEUED;
        else if (started && started_slot == {1'(p), 1'(s)})
          slot_state[p][s] <= SLOT_EXECUTE;
        else if (finished && finished_slot == {1'(p), 1'(s)})
          slot_state[p][s] <= SLOT_REPLY;
        else if (reply_start[p] && reply_started_slot[p] == 1'(s))
          slot_state[p][s] <= SLOT_SEND;
        else if (reply_done[p] && slot_state[p][s] == SLOT_SEND)
          slot_state[p][s] <= SLOT_FREE;
      end

      if (commit[p]) begin
        slot_count[{1'(p), commit_slot[p]}] <= commit_count[p];
        slot_stamp[p][commit_slot[p]]       <= frame_stamp[p];
        older[p] <= (slot_state[p][!commit_slot[p]] == SLOT_FREE) ? commit_slot[p] : !commit_slot[p];
      end
    end
  end

  always_comb begin
    requests_idle = 1'b1;
    for (int p = 0; p < PORTS; p++)
      for (int s = 0; s < 2; s++)
        if (slot_state[p][s] != SLOT_FREE && slot_state[p][s] != SLOT_HELD &&
            slot_state[p][s] != SLOT_QUEUED)
          requests_idle = 1'b0;
  end

  // ==========================================================================
  // FCS order
  // ==========================================================================
  // A committed request is held until no frame on the other port that passed
  // its FCS check earlier is still undecided. The stamp of a frame not yet
  // opened is unknown and holds the other port too. A stamp pair exactly half
  // the count apart holds neither, so two held requests never wait on each
  // other.
  //
  // The decision takes three registered steps. It cannot go stale, because
  // every frame that passed its FCS check before a held request did was
  // already seen when that request was committed, at least one minimum frame
  // later. A port waits three cycles after a push, until the steps show its
  // slot states after it.
  logic [PORTS-1:0]              clear;
  logic [PORTS-1:0]              oldest_held;
  logic [PORTS-1:0]              held_step;
  logic [PORTS-1:0]              known_step;
  logic [PORTS-1:0]              pending_step;
  logic [PORTS-1:0]              oldest_step;
  logic [PORTS-1:0][STAMP_W-1:0] held_stamp_step;
  logic [PORTS-1:0][STAMP_W-1:0] waiting_stamp_step;
  logic [PORTS-1:0]              pushed;
  logic [PORTS-1:0]              pushed_before;
  logic [PORTS-1:0]              blocked;
  logic [PORTS-1:0]              held_ready;
  logic [PORTS-1:0]              oldest_ready;

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      oldest_held[p]   = (slot_state[p][older[p]] == SLOT_HELD) ? older[p] : !older[p];
      held[p]          = slot_state[p][oldest_held[p]] == SLOT_HELD;
      held_stamp[p]    = slot_stamp[p][oldest_held[p]];
      known[p]         = held[p] || frame_busy[p] || commit[p];
      waiting_stamp[p] = held[p] ? held_stamp[p] : frame_stamp[p];
    end

  always_ff @(posedge clk) begin
    held_step          <= held;
    known_step         <= known;
    pending_step       <= frame_pending;
    oldest_step        <= oldest_held;
    held_stamp_step    <= held_stamp;
    waiting_stamp_step <= waiting_stamp;
  end

  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      int                 q;
      logic [STAMP_W-1:0] difference;
      q          = 1 - p;
      difference = held_stamp_step[p] - waiting_stamp_step[q];
      if (known_step[q])
        blocked[p] <= !difference[STAMP_W-1] && (difference != '0 || q < p);
      else
        blocked[p] <= pending_step[q];
      held_ready[p]   <= held_step[p];
      oldest_ready[p] <= oldest_step[p];
    end

  always_comb
    for (int p = 0; p < PORTS; p++)
      clear[p] = held_ready[p] && !blocked[p] && !push[p] && !pushed[p] && !pushed_before[p];

  always_ff @(posedge clk) begin
    push          <= rst ? '0 : clear;
    push_slot     <= oldest_ready;
    pushed        <= push;
    pushed_before <= pushed;
  end

  // ==========================================================================
  // Arrival order
  // ==========================================================================
  // Four slots in all, so four entries never overflow. Pushes in the same
  // cycle enter port 0 first.

  always_ff @(posedge clk) begin
    logic [7:0]      next_order;
    logic [2:0]      next_count;
    next_order = order;
    next_count = order_count;
    if (start) begin
      next_order = {2'b00, order[7:2]};
      next_count = next_count - 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (push[p]) begin
        next_order[2 * next_count[1:0] +: 2] = {1'(p), push_slot[p]};
        next_count = next_count + 1'b1;
      end
    end
    if (rst) begin
      order       <= '0;
      order_count <= '0;
    end else begin
      order       <= next_order;
      order_count <= next_count;
    end
  end

  // ==========================================================================
  // Register master
  // ==========================================================================
  logic [7:0]  opcode;
  logic [15:0] address;
  logic [6:0]  last_operation;
  logic        final_operation;
  logic [1:0]  head;

  assign opcode         = op_word[31:24];
  assign address        = op_word[15:0];

  // op_word and op_data hold still from the check until the acknowledge.
  assign reg_addr       = address;
  assign reg_wdata      = op_data;
  // The last operation is known a state ahead, to keep the count compare off
  // the slot state path.
  assign head           = order[1:0];
  assign start          = master_state == MASTER_IDLE && order_count != '0 && !rst;
  assign finish         = master_state == MASTER_WRITE_DATA && write_granted && final_operation;

  always_comb begin
    master_read_request  = 1'b0;
    master_write_request = 1'b0;
    master_word          = 1'b0;
    master_write_data    = op_data;
    case (master_state)
      MASTER_READ_OP:    master_read_request = 1'b1;
      MASTER_READ_DATA: begin
        master_read_request = 1'b1;
        master_word         = 1'b1;
      end
      MASTER_WRITE_OP: begin
        master_write_request = 1'b1;
        master_write_data    = {opcode, op_status, address};
      end
      MASTER_WRITE_DATA: begin
        master_write_request = 1'b1;
        master_word          = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      master_state   <= MASTER_IDLE;
      master_port    <= 1'b0;
      master_slot    <= 1'b0;
      capture        <= 1'b0;
      stage_valid    <= 1'b0;
      reg_read       <= 1'b0;
      reg_write      <= 1'b0;
      count_requests <= '0;
    end else begin
      count_requests <= '0;
      capture        <= read_granted;
      capture_data   <= master_word;
      stage_valid    <= capture;
      stage_data     <= capture_data;
      if (stage_valid) begin
        if (stage_data)
          op_data <= read_stage[master_port];
        else
          op_word <= read_stage[master_port];
      end

      case (master_state)
        MASTER_IDLE:
          if (start) begin
            master_port    <= order[1];
            master_slot    <= order[0];
            operation      <= '0;
            last_operation <= slot_count[head] - 7'd1;
            master_state <= MASTER_READ_OP;
          end
        MASTER_READ_OP:
          if (read_granted)
            master_state <= MASTER_READ_DATA;
        MASTER_READ_DATA:
          if (read_granted)
            master_state <= MASTER_SETTLE;
        MASTER_SETTLE:
          master_state <= MASTER_STAGE;
        MASTER_STAGE:
          master_state <= MASTER_CHECK;
        MASTER_CHECK: begin
          if (opcode != 8'h01 && opcode != 8'h02) begin
            op_status    <= STATUS_BAD_OPCODE;
            op_data      <= '0;
            master_state <= MASTER_WRITE_OP;
          end else if (address[1:0] != 2'b00) begin
            op_status    <= STATUS_UNALIGNED;
            op_data      <= '0;
            master_state <= MASTER_WRITE_OP;
          end else begin
            reg_read     <= opcode == 8'h01;
            reg_write    <= opcode == 8'h02;
            master_state <= MASTER_BUS;
          end
        end
        MASTER_BUS:
          if (reg_ack) begin
            reg_read     <= 1'b0;
            reg_write    <= 1'b0;
            op_status    <= reg_status;
            op_data      <= reg_rdata;
            master_state <= MASTER_WRITE_OP;
          end
        MASTER_WRITE_OP: begin
          final_operation <= {1'b0, operation} == last_operation;
          if (write_granted)
            master_state <= MASTER_WRITE_DATA;
        end
        MASTER_WRITE_DATA:
          if (write_granted) begin
            if (finish) begin
              count_requests[master_port] <= 1'b1;
              master_state                <= MASTER_IDLE;
            end else begin
              operation    <= operation + 1'b1;
              master_state <= MASTER_READ_OP;
            end
          end
        default:
          master_state <= MASTER_IDLE;
      endcase
    end
  end

endmodule
