// ============================================================================
// eth_tx.sv  --  transmit frames: data groups, replies, ARP
// ============================================================================
module eth_tx
  import eth_pkg::*;
#(
  parameter logic [7:0] PORT_NUMBER = 8'd0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  port_config_t               settings,

  // ---------------------------------------------------------------- pause
  input  logic                       pause_load,
  input  logic [15:0]                pause_quanta,
  output logic                       paused,

  // ---------------------------------------------------------------- record groups
  output logic                       group_space,
  input  logic                       group_write_enable,
  input  logic [GROUP_WORDS_W-1:0]   group_write_address,
  input  logic [31:0]                group_write_data,
  input  logic                       group_close,
  input  logic [6:0]                 group_count,
  input  logic [31:0]                group_sequence,
  input  logic                       group_marker,

  // ---------------------------------------------------------------- replies
  input  logic                       reply_ready,
  input  logic                       reply_slot,
  input  logic [6:0]                 reply_count,
  output logic                       reply_start,
  output logic                       reply_started_slot,
  output logic                       reply_done,
  output logic                       reply_read_enable,
  output logic [SLOT_WORDS_W:0]      reply_read_address,
  input  logic [31:0]                reply_read_data,

  // ---------------------------------------------------------------- ARP
  input  logic                       arp_load,
  input  logic [47:0]                arp_mac,
  input  logic [31:0]                arp_ip,

  // ---------------------------------------------------------------- GMII towards the I/O ring
  output logic [7:0]                 tx_data,
  output logic                       tx_en,
  output logic                       tx_er,

  output logic                       count_data_packets,
  output logic [6:0]                 count_records,
  output logic                       count_arp_replies,
  output logic                       active
);

  function automatic logic [7:0] mac_byte(input logic [47:0] value, input logic [2:0] position);
    case (position)
      3'd0:    return value[47:40];
      3'd1:    return value[39:32];
      3'd2:    return value[31:24];
      3'd3:    return value[23:16];
      3'd4:    return value[15:8];
      default: return value[7:0];
    endcase
  endfunction

  function automatic logic [7:0] word_byte(input logic [31:0] value, input logic [1:0] lane);
    case (lane)
      2'd0:    return value[31:24];
      2'd1:    return value[23:16];
      2'd2:    return value[15:8];
      default: return value[7:0];
    endcase
  endfunction

  typedef enum logic [1:0] {
    KIND_DATA,
    KIND_REPLY,
    KIND_ARP
  } kind_t;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_PREAMBLE,
    PHASE_BODY,
    PHASE_FCS,
    PHASE_GAP
  } phase_t;

  // ==========================================================================
  // Record groups
  // ==========================================================================
  // The dispatcher fills one half while the other is sent, so a read never
  // meets a write on one address and no collision logic is built.
  (* no_rw_check *) logic [31:0] group_memory [2 << GROUP_WORDS_W];
  logic [1:0]  half_full;
  logic [6:0]  half_count    [2];
  logic [31:0] half_sequence [2];
  logic [1:0]  half_marker;
  logic        fill_half;
  logic        send_half;
  logic [GROUP_WORDS_W-1:0] group_read_address;
  logic [31:0] group_read_data;
  logic        group_release;

  assign group_space = !half_full[fill_half];

  always_ff @(posedge clk)
    if (group_write_enable)
      group_memory[{fill_half, group_write_address}] <= group_write_data;

  always_ff @(posedge clk)
    group_read_data <= group_memory[{send_half, group_read_address}];

  always_ff @(posedge clk) begin
    if (rst) begin
      half_full <= '0;
      fill_half <= 1'b0;
      send_half <= 1'b0;
    end else begin
      if (group_close) begin
        half_full[fill_half]     <= 1'b1;
        half_count[fill_half]    <= group_count;
        half_sequence[fill_half] <= group_sequence;
        half_marker[fill_half]   <= group_marker;
        fill_half                <= !fill_half;
      end
      if (group_release) begin
        half_full[send_half] <= 1'b0;
        send_half            <= !send_half;
      end
    end
  end

  // ==========================================================================
  // Pause and ARP
  // ==========================================================================
  // The pause runs down only while no frame or gap is in progress, so a PAUSE
  // that arrives during a frame starts after its gap.
  logic [21:0] pause_time;
  logic        arp_pending;
  logic [47:0] arp_target_mac;
  logic [31:0] arp_target_ip;
  phase_t      phase;
  logic [5:0]  index;
  logic        start;
  kind_t       start_kind;

  // paused is kept as its own flop to keep the counter compare off the
  // frame-start path.

  always_ff @(posedge clk) begin
    if (rst) begin
      pause_time  <= '0;
      paused      <= 1'b0;
      arp_pending <= 1'b0;
    end else begin
      if (pause_load) begin
        pause_time <= {pause_quanta, 6'd0};
        paused     <= pause_quanta != '0;
      end else if (phase == PHASE_IDLE && paused) begin
        pause_time <= pause_time - 1'b1;
        paused     <= pause_time != 22'd1;
      end

      if (arp_load) begin
        arp_pending    <= 1'b1;
        arp_target_mac <= arp_mac;
        arp_target_ip  <= arp_ip;
      end else if (start && start_kind == KIND_ARP) begin
        arp_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Frame selection
  // ==========================================================================
  // Data frames take their addresses from the settings, which hold still
  // while a frame is sent. Replies read theirs from the request slot as the
  // header goes out, and only the ARP target is copied.
  kind_t       kind;
  logic [47:0] arp_mac_copy;
  logic [31:0] arp_ip_copy;
  logic [15:0] udp_length;
  logic [15:0] ip_total;
  logic [5:0]  header_before_last;
  logic        no_payload;
  logic [10:0] payload_bytes;
  logic        needs_pad;
  logic [6:0]  group_records;
  logic [10:0] group_bytes;
  logic [6:0]  record_count;
  logic        slot;
  logic [31:0] reply_hold;
  logic        is_reply;
  logic        is_arp;

  assign is_reply = kind == KIND_REPLY;
  assign is_arp   = kind == KIND_ARP;

  always_comb begin
    start      = 1'b0;
    start_kind = KIND_DATA;
    if (phase == PHASE_IDLE && !paused && !rst) begin
      if (reply_ready) begin
        start      = 1'b1;
        start_kind = KIND_REPLY;
      end else if (arp_pending) begin
        start      = 1'b1;
        start_kind = KIND_ARP;
      end else if (half_full[send_half]) begin
        start = 1'b1;
      end
    end
  end

  // The slot moves to send one cycle after the start and carries its own
  // index, because the slot offered may change in that cycle.
  always_ff @(posedge clk) begin
    reply_start        <= !rst && start && start_kind == KIND_REPLY;
    reply_started_slot <= reply_slot;
  end
  assign group_records = half_count[send_half];
  assign group_bytes   = {1'b0, group_records, 3'd0} + {2'b00, group_records, 2'd0};

  always_ff @(posedge clk) begin
    if (start) begin
      kind <= start_kind;
      case (start_kind)
        KIND_REPLY: begin
          udp_length    <= 16'd16 + {6'd0, reply_count, 3'd0};
          header_before_last <= 6'd48;
          payload_bytes <= {1'b0, reply_count, 3'd0};
          needs_pad     <= reply_count == 7'd1;
          record_count  <= reply_count;
        end
        KIND_ARP: begin
          udp_length    <= '0;
          header_before_last <= 6'd40;
          payload_bytes <= '0;
          needs_pad     <= 1'b1;
        end
        default: begin
          udp_length    <= 16'd24 + 16'(group_bytes);
          header_before_last <= 6'd56;
          payload_bytes <= group_bytes;
          needs_pad     <= 1'b0;
          record_count  <= group_records;
        end
      endcase
    end
    if (start)
      no_payload <= start_kind == KIND_ARP;
    if (start && start_kind == KIND_ARP) begin
      arp_mac_copy <= arp_target_mac;
      arp_ip_copy  <= arp_target_ip;
    end
    if (start)
      slot <= reply_slot;
    if (phase == PHASE_PREAMBLE && index == 6'd0)
      ip_total <= udp_length + 16'd20;
  end

  // ==========================================================================
  // Byte sequence
  // ==========================================================================
  typedef enum logic [1:0] {
    REGION_HEADER,
    REGION_PAYLOAD,
    REGION_PAD
  } region_t;

  logic        done;
  region_t     region;
  logic [10:0] payload_left;
  logic [1:0]  lane;
  logic [GROUP_WORDS_W-1:0] word_address;
  logic        body_last;
  logic        header_final;
  logic        payload_final;
  logic        pad_final;
  logic        payload_word;

  // The ends of the header, payload and padding are flagged a cycle ahead,
  // to keep their compares off the phase and read paths. Frames shorter
  // than the minimum are padded to byte 59. The index wraps in a long
  // payload, where only the payload count is used.
  always_comb begin
    case (region)
      REGION_HEADER:  body_last = header_final && no_payload && !needs_pad;
      REGION_PAYLOAD: body_last = payload_final && !needs_pad;
      default:        body_last = pad_final;
    endcase
  end

  always_ff @(posedge clk) begin
    header_final <= phase == PHASE_BODY && index == header_before_last;
    pad_final    <= phase == PHASE_BODY && index == 6'(MIN_FRAME - 2);
    payload_word <= phase == PHASE_BODY &&
                    ((region == REGION_HEADER && header_final && !no_payload) ||
                     (region == REGION_PAYLOAD && lane == 2'd3 && !payload_final));
  end

  always_ff @(posedge clk) begin
    if (phase != PHASE_BODY) begin
      region       <= REGION_HEADER;
      lane         <= '0;
      word_address <= '0;
    end else begin
      case (region)
        REGION_HEADER:
          if (header_final) begin
            payload_left  <= payload_bytes;
            payload_final <= payload_bytes == 11'd1;
            if (!no_payload)
              region <= REGION_PAYLOAD;
            else
              region <= REGION_PAD;
          end
        REGION_PAYLOAD: begin
          payload_left  <= payload_left - 1'b1;
          payload_final <= payload_left == 11'd2;
          lane          <= lane + 1'b1;
          if (lane == 2'd3)
            word_address <= word_address + 1'b1;
          if (payload_final)
            region <= REGION_PAD;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      index <= '0;
    end else begin
      case (phase)
        PHASE_IDLE:
          if (start) begin
            phase <= PHASE_PREAMBLE;
            index <= '0;
          end
        PHASE_PREAMBLE:
          if (index == 6'd7) begin
            phase <= PHASE_BODY;
            index <= '0;
          end else begin
            index <= index + 1'b1;
          end
        PHASE_BODY:
          if (body_last) begin
            phase <= PHASE_FCS;
            index <= '0;
          end else begin
            index <= index + 1'b1;
          end
        PHASE_FCS:
          if (index == 6'd3) begin
            phase <= PHASE_GAP;
            index <= '0;
          end else begin
            index <= index + 1'b1;
          end
        default:
          if (done)
            phase <= PHASE_IDLE;
          else
            index <= index + 1'b1;
      endcase
    end
  end

  assign done          = phase == PHASE_GAP && index == 6'(GAP_BYTES - 2);
  assign group_release = done && kind == KIND_DATA;
  assign active        = phase != PHASE_IDLE;

  always_ff @(posedge clk)
    reply_done <= !rst && done && kind == KIND_REPLY;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_data_packets <= 1'b0;
      count_records      <= '0;
      count_arp_replies  <= 1'b0;
    end else begin
      count_data_packets <= done && kind == KIND_DATA;
      count_records      <= (done && kind == KIND_DATA) ? record_count : 7'd0;
      count_arp_replies  <= done && kind == KIND_ARP;
    end
  end

  // ==========================================================================
  // IP header checksum
  // ==========================================================================
  // Summed one term per preamble cycle, long before byte 24 needs it.
  logic [19:0] checksum_sum;
  logic [15:0] checksum_term;
  logic [15:0] checksum;

  always_comb begin
    case (index[2:0])
      3'd0:    checksum_term = 16'hC511;
      3'd1:    checksum_term = ip_total;
      3'd2:    checksum_term = settings.own_ip[31:16];
      3'd3:    checksum_term = settings.own_ip[15:0];
      3'd4:    checksum_term = is_reply ? reply_hold[31:16] : settings.dest_ip[31:16];
      3'd5:    checksum_term = is_reply ? reply_hold[15:0]  : settings.dest_ip[15:0];
      default: checksum_term = 16'd0;
    endcase
  end

  logic [15:0] checksum_term_step;
  logic        checksum_add;

  // Each term is registered and added a cycle later. Two folds follow, at
  // the last preamble byte and the first header byte.
  always_ff @(posedge clk) begin
    checksum_term_step <= checksum_term;
    checksum_add       <= phase == PHASE_PREAMBLE && index < 6'd6;
    if (phase == PHASE_IDLE)
      checksum_sum <= '0;
    else if (checksum_add)
      checksum_sum <= checksum_sum + 20'(checksum_term_step);
    else if (phase == PHASE_PREAMBLE || (phase == PHASE_BODY && index == 6'd0))
      checksum_sum <= 20'(checksum_sum[15:0]) + 20'(checksum_sum[19:16]);
  end

  assign checksum = ~checksum_sum[15:0];

  // ==========================================================================
  // Header bytes
  // ==========================================================================
  // A reply's addresses and tag come from the word read for them, at the
  // lane given by the byte position. The byte is chosen in two steps, an
  // eighth of the positions each first, to keep the select within a cycle.
  logic [7:0][7:0] header_eighth;
  logic       header_word;
  logic [1:0] header_lane;
  logic       slot_read;
  logic [2:0] slot_word;

  assign header_lane = {index[1] ^ (index[5] || index[4:1] == 4'b1111), index[0]};

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      logic [5:0] position;
      logic [1:0] position_lane;
      position      = {3'(q), index[2:0]};
      position_lane = {position[1] ^ (position[5] || position[4:1] == 4'b1111), position[0]};
      header_eighth[q] = 8'h00;
      case (position)
        6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5:
          header_eighth[q] = mac_byte(is_arp ? arp_mac_copy : settings.dest_mac, position[2:0]);
        6'd6:  header_eighth[q] = settings.own_mac[47:40];
        6'd7:  header_eighth[q] = settings.own_mac[39:32];
        6'd8:  header_eighth[q] = settings.own_mac[31:24];
        6'd9:  header_eighth[q] = settings.own_mac[23:16];
        6'd10: header_eighth[q] = settings.own_mac[15:8];
        6'd11: header_eighth[q] = settings.own_mac[7:0];
        6'd12: header_eighth[q] = 8'h08;
        6'd13: header_eighth[q] = is_arp ? 8'h06 : 8'h00;
        default:
          if (is_arp) begin
            case (position)
              6'd15: header_eighth[q] = 8'h01;
              6'd16: header_eighth[q] = 8'h08;
              6'd18: header_eighth[q] = 8'h06;
              6'd19: header_eighth[q] = 8'h04;
              6'd21: header_eighth[q] = 8'h02;
              6'd22: header_eighth[q] = settings.own_mac[47:40];
              6'd23: header_eighth[q] = settings.own_mac[39:32];
              6'd24: header_eighth[q] = settings.own_mac[31:24];
              6'd25: header_eighth[q] = settings.own_mac[23:16];
              6'd26: header_eighth[q] = settings.own_mac[15:8];
              6'd27: header_eighth[q] = settings.own_mac[7:0];
              6'd28: header_eighth[q] = settings.own_ip[31:24];
              6'd29: header_eighth[q] = settings.own_ip[23:16];
              6'd30: header_eighth[q] = settings.own_ip[15:8];
              6'd31: header_eighth[q] = settings.own_ip[7:0];
              6'd32: header_eighth[q] = arp_mac_copy[47:40];
              6'd33: header_eighth[q] = arp_mac_copy[39:32];
              6'd34: header_eighth[q] = arp_mac_copy[31:24];
              6'd35: header_eighth[q] = arp_mac_copy[23:16];
              6'd36: header_eighth[q] = arp_mac_copy[15:8];
              6'd37: header_eighth[q] = arp_mac_copy[7:0];
              6'd38: header_eighth[q] = arp_ip_copy[31:24];
              6'd39: header_eighth[q] = arp_ip_copy[23:16];
              6'd40: header_eighth[q] = arp_ip_copy[15:8];
              6'd41: header_eighth[q] = arp_ip_copy[7:0];
              default: ;
            endcase
          end else begin
            case (position)
              6'd14: header_eighth[q] = 8'h45;
              6'd16: header_eighth[q] = ip_total[15:8];
              6'd17: header_eighth[q] = ip_total[7:0];
              6'd20: header_eighth[q] = 8'h40;
              6'd22: header_eighth[q] = 8'h40;
              6'd23: header_eighth[q] = 8'h11;
              6'd24: header_eighth[q] = checksum[15:8];
              6'd25: header_eighth[q] = checksum[7:0];
              6'd26: header_eighth[q] = settings.own_ip[31:24];
              6'd27: header_eighth[q] = settings.own_ip[23:16];
              6'd28: header_eighth[q] = settings.own_ip[15:8];
              6'd29: header_eighth[q] = settings.own_ip[7:0];
              6'd30, 6'd31, 6'd32, 6'd33:
                header_eighth[q] = word_byte(settings.dest_ip, position_lane);
              6'd34: header_eighth[q] = is_reply ? settings.register_port[15:8] : settings.data_port[15:8];
              6'd35: header_eighth[q] = is_reply ? settings.register_port[7:0]  : settings.data_port[7:0];
              6'd36: header_eighth[q] = settings.dest_port[15:8];
              6'd37: header_eighth[q] = settings.dest_port[7:0];
              6'd38: header_eighth[q] = udp_length[15:8];
              6'd39: header_eighth[q] = udp_length[7:0];
              6'd42: header_eighth[q] = is_reply ? REQUEST_MAGIC[15:8] : DATA_MAGIC[15:8];
              6'd43: header_eighth[q] = is_reply ? REQUEST_MAGIC[7:0]  : DATA_MAGIC[7:0];
              6'd44: header_eighth[q] = 8'h01;
              6'd45: header_eighth[q] = is_reply ? {1'b0, record_count} : PORT_NUMBER;
              6'd46, 6'd47, 6'd48, 6'd49:
                header_eighth[q] = word_byte(half_sequence[send_half], position_lane);
              6'd51: header_eighth[q] = {1'b0, record_count};
              6'd53: header_eighth[q] = {7'd0, half_marker[send_half]};
              default: ;
            endcase
          end
      endcase
    end
  end

  always_comb begin
    header_word = 1'b0;
    if (is_reply)
      case (index)
        6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5,
        6'd30, 6'd31, 6'd32, 6'd33, 6'd36, 6'd37,
        6'd46, 6'd47, 6'd48, 6'd49: header_word = 1'b1;
        default: ;
      endcase
  end

  // reply header words, each read at the position of its first byte and
  // decided a cycle ahead
  always_ff @(posedge clk) begin
    slot_read <= 1'b0;
    slot_word <= META_IP;
    if (start && start_kind == KIND_REPLY) begin
      slot_read <= 1'b1;
    end else if (is_reply && phase == PHASE_PREAMBLE && index == 6'd7) begin
      slot_read <= 1'b1;
      slot_word <= META_MAC_HIGH;
    end else if (is_reply && phase == PHASE_BODY && region == REGION_HEADER) begin
      case (index)
        6'd3:  begin slot_read <= 1'b1; slot_word <= META_MAC_LOW; end
        6'd29: begin slot_read <= 1'b1; slot_word <= META_IP;      end
        6'd35: begin slot_read <= 1'b1; slot_word <= META_PORT;    end
        6'd45: begin slot_read <= 1'b1; slot_word <= META_TAG;     end
        default: ;
      endcase
    end
    if (rst)
      slot_read <= 1'b0;
  end

  // ==========================================================================
  // Payload reads
  // ==========================================================================
  logic        in_payload;

  assign in_payload         = phase == PHASE_BODY && region == REGION_PAYLOAD;
  assign group_read_address = word_address;
  assign reply_read_enable  = (payload_word && is_reply) || slot_read;
  assign reply_read_address = slot_read ? {slot, 1'b1, 4'd0, slot_word} :
                                          {slot, 1'b0, word_address[6:0]};

  // ==========================================================================
  // Output pipeline
  // ==========================================================================
  phase_t      stage_phase;
  logic [1:0]  stage_lane;
  logic        stage_header;
  logic        stage_from_word;
  logic        stage_payload;
  logic        stage_sfd;
  logic [7:0]  stage_byte;
  logic [31:0] group_hold;
  logic [31:0] word;
  logic [31:0] crc;
  phase_t      out_phase;
  logic [7:0]  out_byte;
  logic [1:0]  out_lane;
  logic [7:0]  next_byte;

  // The block RAM outputs are registered before the byte select, because
  // their clock-to-output delay alone takes most of a cycle.
  phase_t      early_phase;
  logic [1:0]  early_lane;
  logic        early_header;
  logic        early_from_word;
  logic        early_payload;
  logic        early_word;
  logic        early_read;
  logic        early_sfd;
  logic [7:0][7:0] early_eighth;
  logic [2:0]  early_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_phase <= PHASE_IDLE;
      stage_phase <= PHASE_IDLE;
    end else begin
      early_phase <= phase;
      stage_phase <= early_phase;
    end
    early_header    <= region == REGION_HEADER && !(header_word && phase == PHASE_BODY);
    early_from_word <= region == REGION_HEADER && header_word && phase == PHASE_BODY;
    early_payload   <= in_payload;
    early_word      <= payload_word;
    early_read      <= slot_read;
    early_sfd       <= index == 6'd7;
    early_eighth    <= header_eighth;
    early_high      <= index[5:3];
    early_lane      <= in_payload ? lane : (phase == PHASE_BODY) ? header_lane : index[1:0];
    stage_header    <= early_header;
    stage_from_word <= early_from_word;
    stage_payload   <= early_payload;
    stage_sfd       <= early_sfd;
    stage_byte      <= early_eighth[early_high];
    stage_lane      <= early_lane;
    if (early_word)
      group_hold <= group_read_data;
    if (early_word || early_read)
      reply_hold <= reply_read_data;
  end

  assign word = (kind == KIND_REPLY) ? reply_hold : group_hold;

  always_comb begin
    next_byte = 8'h00;
    case (stage_phase)
      PHASE_PREAMBLE: next_byte = stage_sfd ? 8'hD5 : 8'h55;
      PHASE_BODY:
        if (stage_header)
          next_byte = stage_byte;
        else if (stage_payload || stage_from_word)
          next_byte = word_byte(word, stage_lane);
      default: ;
    endcase
  end

  // The CRC takes each byte one stage before the output, so the FCS bytes
  // leave straight from its register.
  always_ff @(posedge clk) begin
    if (rst)
      out_phase <= PHASE_IDLE;
    else
      out_phase <= stage_phase;
    out_byte <= next_byte;
    out_lane <= stage_lane;
    if (out_phase == PHASE_PREAMBLE)
      crc <= '1;
    else if (out_phase == PHASE_BODY)
      crc <= crc32_next(crc, out_byte);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_en   <= 1'b0;
      tx_data <= 8'h00;
    end else begin
      tx_en   <= out_phase == PHASE_PREAMBLE || out_phase == PHASE_BODY || out_phase == PHASE_FCS;
      tx_data <= (out_phase == PHASE_FCS) ? ~crc[8 * out_lane +: 8] : out_byte;
    end
  end

  assign tx_er = 1'b0;

endmodule
