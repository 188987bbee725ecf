// ============================================================================
// eth_rx_buffer.sv  --  receive framing, FCS check, frame store
// ============================================================================
module eth_rx_buffer
  import eth_pkg::*;
(
  // ---------------------------------------------------------------- receive clock
  input  logic       rx_clk,
  input  logic       rx_rst,
  input  logic [7:0] rx_data,
  input  logic       rx_dv,
  input  logic       rx_er,

  // ---------------------------------------------------------------- clk_sys
  input  logic       clk,
  input  logic       rst,
  input  logic [STAMP_W-1:0] stamp_gray,
  output logic       frame_start,
  output logic       frame_good,
  output logic       frame_truncated,
  output logic [STAMP_W-1:0] frame_stamp,
  output logic       frame_pending,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       frame_end,
  output logic       clock_running
);

  localparam int DEPTH     = 1 << RX_ADDR_W;
  localparam int POINTER_W = RX_ADDR_W + 1;
  localparam int ROOM      = RX_STORE_MAX + RX_HEAD;

  // ==========================================================================
  // Frame store
  // ==========================================================================
  // Each frame is kept as a four-byte head {good, truncated, length, stamp}
  // and at most RX_STORE_MAX bytes. The pointers have no reset: a reset on either
  // side only rewinds its own working pointer to the last committed frame
  // boundary, so neither side ever sees the other jump backwards.
  logic [7:0]           memory [DEPTH];
  logic                 write_enable;
  logic [RX_ADDR_W-1:0] write_address;
  logic [7:0]           write_data;
  logic [RX_ADDR_W-1:0] read_address;
  logic [7:0]           read_data;

  logic                 store_enable;
  logic [RX_ADDR_W-1:0] store_address;
  logic [7:0]           store_data;

  // The write is registered in front of the RAM. The commit reaches the read
  // side through a handshake several cycles later, so the last head byte is
  // always in place before it is read.
  always_ff @(posedge rx_clk) begin
    store_enable  <= write_enable;
    store_address <= write_address;
    store_data    <= write_data;
  end

  always_ff @(posedge rx_clk)
    if (store_enable)
      memory[store_address] <= store_data;

  always_ff @(posedge clk)
    read_data <= memory[read_address];

  // ==========================================================================
  // Receive side
  // ==========================================================================
  typedef enum logic [2:0] {
    RX_WAIT,
    RX_PREAMBLE,
    RX_BODY,
    RX_HEAD0,
    RX_HEAD1,
    RX_HEAD2,
    RX_HEAD3
  } rx_state_t;

  rx_state_t            rx_state;
  logic                 dv_last;
  logic [POINTER_W-1:0] committed;
  logic [POINTER_W-1:0] consumed_at_rx;
  logic [10:0]          received;
  logic [10:0]          stored;
  logic [31:0]          crc;
  logic                 rx_error;
  logic                 room;
  logic [RX_ADDR_W-1:0] write_pointer;
  logic                 start_body;
  logic                 good;
  logic                 truncated;
  logic [STAMP_W-1:0]   stamp_at_rx;
  logic [STAMP_W-1:0]   stamp_count;
  logic [STAMP_W-1:0]   stamp;
  initial committed      = '0;
  initial consumed_at_rx = '0;

  // dv_last samples through a reset, so a frame whose carrier rises in the
  // first cycle after the release is still seen as starting there.
  always_ff @(posedge rx_clk)
    dv_last <= rx_dv;

  // room is taken one cycle late, which only delays a frame start after a
  // commit and keeps the pointer compare off the frame-start path.
  always_ff @(posedge rx_clk)
    room <= POINTER_W'(committed - consumed_at_rx) <= POINTER_W'(DEPTH - ROOM);

  assign truncated  = received > 11'(RX_STORE_MAX);
  assign stored     = truncated ? 11'(RX_STORE_MAX) : received;
  // The frame status is taken in the cycle in which rx_dv falls, when the CRC
  // is final, and written in the two cycles after it.
  always_ff @(posedge rx_clk)
    if (rx_state == RX_BODY && !rx_dv) begin
      good  <= (crc == CRC_RESIDUE) && !rx_error;
      stamp <= stamp_count;
    end

  // ---------------------------------------------------------------- FCS stamp
  // The clk_sys cycle count arrives as a Gray code, so the synchronized value
  // is always one of two neighbouring counts.
  sync_bits #(.WIDTH(STAMP_W)) stamp_sync (
    .clk (rx_clk),
    .rst (1'b0),
    .in  (stamp_gray),
    .out (stamp_at_rx)
  );

  always_ff @(posedge rx_clk)
    for (int i = 0; i < STAMP_W; i++)
      stamp_count[i] <= ^(stamp_at_rx >> i);

  assign start_body = (rx_data == 8'hD5) && room &&
                      ((rx_state == RX_WAIT && rx_dv && !dv_last) ||
                       (rx_state == RX_PREAMBLE && rx_dv));

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      rx_state <= RX_WAIT;
    end else begin
      case (rx_state)
        RX_WAIT:
          if (start_body)
            rx_state <= RX_BODY;
          else if (rx_dv && !dv_last && rx_data == 8'h55)
            rx_state <= RX_PREAMBLE;
        RX_PREAMBLE:
          if (start_body)
            rx_state <= RX_BODY;
          else if (!rx_dv || rx_data != 8'h55)
            rx_state <= RX_WAIT;
        RX_BODY:
          if (!rx_dv)
            rx_state <= RX_HEAD0;
        RX_HEAD0:
          rx_state <= RX_HEAD1;
        RX_HEAD1:
          rx_state <= RX_HEAD2;
        RX_HEAD2:
          rx_state <= RX_HEAD3;
        default: begin
          rx_state  <= RX_WAIT;
          committed <= committed + POINTER_W'(stored) + POINTER_W'(RX_HEAD);
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- body
  always_ff @(posedge rx_clk) begin
    if (start_body)
      write_pointer <= committed[RX_ADDR_W-1:0] + RX_ADDR_W'(RX_HEAD);
    else if (write_enable && rx_state == RX_BODY)
      write_pointer <= write_pointer + 1'b1;
  end

  always_ff @(posedge rx_clk) begin
    if (start_body) begin
      received <= '0;
      crc      <= '1;
      rx_error <= 1'b0;
    end else if (rx_state == RX_BODY && rx_dv) begin
      if (received != '1)
        received <= received + 1'b1;
      crc      <= crc32_next(crc, rx_data);
      rx_error <= rx_error | rx_er;
    end
  end

  always_comb begin
    write_enable  = 1'b0;
    write_address = write_pointer;
    write_data    = rx_data;
    case (rx_state)
      RX_BODY:  write_enable = rx_dv && received < 11'(RX_STORE_MAX) && !rx_rst;
      RX_HEAD0: begin
        write_enable  = !rx_rst;
        write_address = committed[RX_ADDR_W-1:0];
        write_data    = {good, truncated, 3'b000, stored[10:8]};
      end
      RX_HEAD1: begin
        write_enable  = !rx_rst;
        write_address = committed[RX_ADDR_W-1:0] + RX_ADDR_W'(1);
        write_data    = stored[7:0];
      end
      RX_HEAD2: begin
        write_enable  = !rx_rst;
        write_address = committed[RX_ADDR_W-1:0] + RX_ADDR_W'(2);
        write_data    = 8'(stamp >> 8);
      end
      RX_HEAD3: begin
        write_enable  = !rx_rst;
        write_address = committed[RX_ADDR_W-1:0] + RX_ADDR_W'(3);
        write_data    = stamp[7:0];
      end
      default: ;
    endcase
  end

  // ==========================================================================
  // Pointer crossings
  // ==========================================================================
  // Both pointers travel as running values through a handshake, so a transfer
  // cancelled by a reset is replaced by the next one and nothing is lost.
  logic [POINTER_W-1:0] committed_at_sys;
  logic [POINTER_W-1:0] committed_xfer;
  logic                 committed_xfer_valid;
  logic [POINTER_W-1:0] consumed;
  logic [POINTER_W-1:0] consumed_xfer;
  logic                 consumed_xfer_valid;
  logic                 committed_src_ready;
  logic                 consumed_src_ready;
  initial committed_at_sys = '0;
  initial consumed         = '0;

  handshake_xfer #(.WIDTH(POINTER_W)) committed_crossing (
    .src_clk   (rx_clk),
    .src_rst   (rx_rst),
    .src_data  (committed),
    .src_valid (1'b1),
    .src_ready (committed_src_ready),
    .dst_clk   (clk),
    .dst_rst   (rst),
    .dst_data  (committed_xfer),
    .dst_valid (committed_xfer_valid),
    .dst_ready (1'b1)
  );

  handshake_xfer #(.WIDTH(POINTER_W)) consumed_crossing (
    .src_clk   (clk),
    .src_rst   (rst),
    .src_data  (consumed),
    .src_valid (1'b1),
    .src_ready (consumed_src_ready),
    .dst_clk   (rx_clk),
    .dst_rst   (rx_rst),
    .dst_data  (consumed_xfer),
    .dst_valid (consumed_xfer_valid),
    .dst_ready (1'b1)
  );

  always_ff @(posedge clk)
    if (committed_xfer_valid)
      committed_at_sys <= committed_xfer;

  always_ff @(posedge rx_clk)
    if (consumed_xfer_valid)
      consumed_at_rx <= consumed_xfer;

  // ==========================================================================
  // Read side
  // ==========================================================================
  typedef enum logic [3:0] {
    READ_IDLE,
    READ_PRIME,
    READ_HEAD1,
    READ_LENGTH,
    READ_STAMP_HIGH,
    READ_STAMP_LOW,
    READ_CHECK,
    READ_BODY,
    READ_FINISH
  } read_state_t;

  read_state_t          read_state;
  logic                 early_start;
  logic                 early_valid;
  logic                 early_end;
  logic                 step_start;
  logic                 step_valid;
  logic                 step_end;
  logic [7:0]           read_word;
  logic [POINTER_W-1:0] read_pointer;
  logic [1:0]           head_flags;
  logic [2:0]           head_length;
  logic [10:0]          remaining;
  logic [10:0]          length;
  logic [7:0]           length_low;
  logic [STAMP_W-1:0]   head_stamp;

  assign read_address = read_pointer[RX_ADDR_W-1:0];
  assign length       = {head_length, length_low};

  // The block RAM output drives one register and nothing else, because its
  // clock-to-output delay leaves no room for routing to several loads. Every
  // byte is therefore used two cycles after its address.
  always_ff @(posedge clk)
    read_word <= read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_state   <= READ_IDLE;
      read_pointer <= consumed;
      early_start  <= 1'b0;
      early_valid  <= 1'b0;
      early_end    <= 1'b0;
    end else begin
      early_start <= 1'b0;
      early_valid <= 1'b0;
      early_end   <= 1'b0;
      case (read_state)
        READ_IDLE:
          if (committed_at_sys != read_pointer) begin
            read_pointer <= read_pointer + 1'b1;
            read_state   <= READ_PRIME;
          end
        READ_PRIME: begin
          read_pointer <= read_pointer + 1'b1;
          read_state   <= READ_HEAD1;
        end
        READ_HEAD1: begin
          head_flags   <= read_word[7:6];
          head_length  <= read_word[2:0];
          read_pointer <= read_pointer + 1'b1;
          read_state   <= READ_LENGTH;
        end
        READ_LENGTH: begin
          length_low   <= read_word;
          read_pointer <= read_pointer + 1'b1;
          read_state   <= READ_STAMP_HIGH;
        end
        READ_STAMP_HIGH: begin
          head_stamp[STAMP_W-1:8] <= read_word[STAMP_W-9:0];
          read_state              <= READ_STAMP_LOW;
        end
        READ_STAMP_LOW: begin
          head_stamp[7:0] <= read_word;
          read_state      <= READ_CHECK;
        end
        READ_CHECK: begin
          early_start <= 1'b1;
          remaining   <= length;
          if (length == '0)
            read_state <= READ_FINISH;
          else
            read_state <= READ_BODY;
        end
        READ_BODY: begin
          early_valid  <= 1'b1;
          read_pointer <= read_pointer + 1'b1;
          remaining    <= remaining - 1'b1;
          if (remaining == 11'd1)
            read_state <= READ_FINISH;
        end
        default: begin
          early_end  <= 1'b1;
          consumed   <= read_pointer;
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // frame signals in step with the bytes
  always_ff @(posedge clk) begin
    if (rst) begin
      step_start  <= 1'b0;
      step_valid  <= 1'b0;
      step_end    <= 1'b0;
      frame_start <= 1'b0;
      byte_valid  <= 1'b0;
      frame_end   <= 1'b0;
    end else begin
      step_start  <= early_start;
      step_valid  <= early_valid;
      step_end    <= early_end;
      frame_start <= step_start;
      byte_valid  <= step_valid;
      frame_end   <= step_end;
    end
    byte_data <= read_word;
    if (step_start) begin
      frame_good      <= head_flags[1];
      frame_truncated <= head_flags[0];
      frame_stamp     <= head_stamp;
    end
  end

  // A frame is pending from the cycle its commit is seen until the parser
  // holds its stamp.
  assign frame_pending = read_state != READ_IDLE || committed_at_sys != read_pointer;

  // ==========================================================================
  // Receive clock monitor
  // ==========================================================================
  logic [2:0] rx_divider;
  logic       rx_divider_at_sys;
  logic       rx_divider_last;
  logic [4:0] silent;
  initial rx_divider = '0;

  always_ff @(posedge rx_clk)
    rx_divider <= rx_divider + 1'b1;

  sync_bits #(.WIDTH(1)) divider_sync (
    .clk (clk),
    .rst (1'b0),
    .in  (rx_divider[2]),
    .out (rx_divider_at_sys)
  );

  always_ff @(posedge clk) begin
    rx_divider_last <= rx_divider_at_sys;
    if (rx_divider_at_sys != rx_divider_last)
      silent <= '0;
    else if (silent != '1)
      silent <= silent + 1'b1;
    if (rst)
      silent <= '1;
  end

  assign clock_running = silent != '1;

endmodule
