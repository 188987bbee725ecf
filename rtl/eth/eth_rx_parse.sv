// ============================================================================
// eth_rx_parse.sv  --  receive filter, PAUSE, ARP and request parser
// ============================================================================
module eth_rx_parse
  import eth_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  port_config_t            settings,

  input  logic                    frame_start,
  input  logic                    frame_good,
  input  logic                    frame_truncated,
  input  logic                    byte_valid,
  input  logic [7:0]              byte_data,
  input  logic                    frame_end,

  input  logic                    slot_free_valid,
  input  logic                    slot_free,
  output logic                    slot_write_enable,
  output logic [SLOT_WORDS_W:0]   slot_write_address,
  output logic [31:0]             slot_write_data,
  output logic                    commit,
  output logic                    commit_slot,
  output logic [6:0]              commit_count,

  output logic                    pause_load,
  output logic [15:0]             pause_quanta,
  output logic                    arp_load,
  output logic [47:0]             arp_mac,
  output logic [31:0]             arp_ip,

  output logic                    count_good,
  output logic                    count_bad,
  output logic                    count_malformed,
  output logic                    busy
);

  function automatic logic [7:0] mac_byte(input logic [47:0] mac, input logic [2:0] position);
    case (position)
      3'd0:    return mac[47:40];
      3'd1:    return mac[39:32];
      3'd2:    return mac[31:24];
      3'd3:    return mac[23:16];
      3'd4:    return mac[15:8];
      default: return mac[7:0];
    endcase
  endfunction

  function automatic logic [7:0] ip_byte(input logic [31:0] ip, input logic [1:0] position);
    case (position)
      2'd0:    return ip[31:24];
      2'd1:    return ip[23:16];
      2'd2:    return ip[15:8];
      default: return ip[7:0];
    endcase
  endfunction

  // ARP request fields from hardware type to operation
  function automatic logic [7:0] arp_byte(input logic [2:0] position);
    case (position)
      3'd1:    return 8'h01;
      3'd2:    return 8'h08;
      3'd4:    return 8'h06;
      3'd5:    return 8'h04;
      3'd7:    return 8'h01;
      default: return 8'h00;
    endcase
  endfunction

  // Positions in the first 64 bytes are decoded from constant masks, which
  // keeps the many range checks in LUTs instead of carry chains.
  function automatic logic [63:0] span(input int first, input int last);
    logic [63:0] mask;
    mask = '0;
    for (int i = first; i <= last; i++)
      mask[i] = 1'b1;
    return mask;
  endfunction

  function automatic logic [63:0] odd_span(input int first, input int last);
    logic [63:0] mask;
    mask = '0;
    for (int i = first; i <= last; i += 2)
      mask[i] = 1'b1;
    return mask;
  endfunction

  localparam logic [63:0] AT_DEST        = span(0, 5);
  localparam logic [63:0] AT_TYPE        = span(12, 13);
  localparam logic [63:0] AT_FIELD14     = span(14, 15);
  localparam logic [63:0] AT_FIELD16     = span(16, 17);
  localparam logic [63:0] AT_ARP_FIXED   = span(14, 21);
  localparam logic [63:0] AT_ARP_MAC     = span(22, 27);
  localparam logic [63:0] AT_ARP_IP      = span(28, 31);
  localparam logic [63:0] AT_ARP_TARGET  = span(38, 41);
  localparam logic [63:0] AT_DEST_IP     = span(30, 33);
  localparam logic [63:0] AT_UDP_LENGTH  = span(38, 39);
  localparam logic [63:0] AT_UDP_SUM     = span(40, 41);
  localparam logic [63:0] AT_IP_WORD     = odd_span(15, 33);
  localparam logic [63:0] AT_PSEUDO_WORD = odd_span(27, 33);
  localparam logic [63:0] AT_UDP_WORD    = odd_span(35, 41);

  // ==========================================================================
  // Byte position
  // ==========================================================================
  logic [10:0] index;
  logic [5:0]  position;
  logic        early;  // index below 64
  logic [15:0] udp_length;
  logic [10:0] payload_left;
  logic [9:0]  payload_count;
  logic [7:0]  word_address;
  logic        payload_last;
  logic [7:0]  previous;
  logic [15:0] pair;
  logic        in_payload;
  logic        long_pause;
  logic        long_arp;

  logic [10:0] payload_length;

  // UDP payload length, clamped so an oversized length never wraps
  assign payload_length = (udp_length[15:11] != '0) ? '1 :
                          (udp_length[10:0] < 11'd8) ? '0 : udp_length[10:0] - 11'd8;
  assign position   = index[5:0];
  assign pair       = {previous, byte_data};
  logic        payload_active;

  assign in_payload = payload_active;

  function automatic logic at(input logic [63:0] mask, input logic [5:0] where, input logic low);
    return low && mask[where];
  endfunction

  // ==========================================================================
  // Header fields and checks
  // ==========================================================================
  logic        own_ok, broadcast_ok, pause_group_ok;
  logic        arp_ok, fragment_ok, protocol_ok, destination_ok, port_ok;
  logic [15:0] ether_type;
  logic [15:0] field14;
  logic [15:0] field16;
  logic [15:0] udp_checksum;
  logic [15:0] magic;
  logic [7:0]  version;
  logic [7:0]  count;
  logic [23:0] word_head;
  logic        fill_valid;
  logic        fill_slot;

  // one's complement sums, carry folded in at the next add
  logic [15:0] ip_sum;
  logic        ip_carry;
  logic [15:0] udp_sum;
  logic        udp_carry;
  logic        add_ip;
  logic        add_udp;
  logic [15:0] udp_term;

  always_comb begin
    add_ip   = at(AT_IP_WORD, position, early);
    add_udp  = 1'b0;
    udp_term = pair;
    if (at(AT_PSEUDO_WORD, position, early) || at(AT_UDP_WORD, position, early)) begin
      add_udp = 1'b1;
    end else if (early && position == 6'd40) begin
      add_udp  = 1'b1;
      udp_term = udp_length;
    end else if (in_payload && index[0]) begin
      add_udp = 1'b1;
    end else if (in_payload && payload_last) begin
      add_udp  = 1'b1;
      udp_term = {byte_data, 8'h00};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      index          <= '0;
      early          <= 1'b1;
      payload_active <= 1'b0;
      payload_last   <= 1'b0;
      payload_count  <= '0;
      word_address   <= '0;
      long_pause     <= 1'b0;
      long_arp       <= 1'b0;
      own_ok         <= 1'b1;
      broadcast_ok   <= 1'b1;
      pause_group_ok <= 1'b1;
      arp_ok         <= 1'b1;
      fragment_ok    <= 1'b1;
      protocol_ok    <= 1'b1;
      destination_ok <= 1'b1;
      port_ok        <= 1'b1;
      udp_length     <= '0;
      fill_valid     <= slot_free_valid;
      fill_slot      <= slot_free;
    end else if (byte_valid) begin
      if (index != '1)
        index <= index + 1'b1;
      if (position == 6'd63)
        early <= 1'b0;
      previous  <= byte_data;
      word_head <= {word_head[15:0], byte_data};

      if (at(AT_DEST, position, early)) begin
        own_ok         <= own_ok & (byte_data == mac_byte(settings.own_mac, position[2:0]));
        broadcast_ok   <= broadcast_ok & (byte_data == 8'hFF);
        pause_group_ok <= pause_group_ok & (byte_data == mac_byte(PAUSE_MAC, position[2:0]));
      end
      if (at(AT_TYPE, position, early))
        ether_type <= {ether_type[7:0], byte_data};
      if (at(AT_FIELD14, position, early))
        field14 <= {field14[7:0], byte_data};
      if (at(AT_FIELD16, position, early))
        field16 <= {field16[7:0], byte_data};
      if (early && position == 6'd21)
        long_pause <= 1'b1;
      if (early && position == 6'd45)
        long_arp <= 1'b1;

      // ARP
      if (at(AT_ARP_FIXED, position, early))
        arp_ok <= arp_ok & (byte_data == arp_byte(position[2:0] - 3'd6));
      if (at(AT_ARP_MAC, position, early))
        arp_mac <= {arp_mac[39:0], byte_data};
      if (at(AT_ARP_IP, position, early))
        arp_ip <= {arp_ip[23:0], byte_data};
      if (at(AT_ARP_TARGET, position, early))
        arp_ok <= arp_ok & (byte_data == ip_byte(settings.own_ip, position[1:0] - 2'd2));

      // IPv4 and UDP
      if (early && position == 6'd20)
        fragment_ok <= (byte_data & 8'h3F) == 8'h00;
      if (early && position == 6'd21)
        fragment_ok <= fragment_ok & (byte_data == 8'h00);
      if (early && position == 6'd23)
        protocol_ok <= byte_data == 8'd17;
      if (at(AT_DEST_IP, position, early))
        destination_ok <= destination_ok & (byte_data == ip_byte(settings.own_ip, position[1:0] - 2'd2));
      if (early && position == 6'd36)
        port_ok <= byte_data == settings.register_port[15:8];
      if (early && position == 6'd37)
        port_ok <= port_ok & (byte_data == settings.register_port[7:0]);
      if (at(AT_UDP_LENGTH, position, early))
        udp_length <= {udp_length[7:0], byte_data};
      if (at(AT_UDP_SUM, position, early))
        udp_checksum <= {udp_checksum[7:0], byte_data};

      // The payload flags are kept ahead of the count, to keep its compare
      // off the checksum adder.
      if (early && position == 6'd41) begin
        payload_left   <= payload_length;
        payload_active <= payload_length != '0;
        payload_last   <= payload_length == 11'd1;
      end else if (in_payload) begin
        payload_left   <= payload_left - 1'b1;
        payload_active <= payload_left != 11'd1;
        payload_last   <= payload_left == 11'd2;
      end

      // request payload
      if (in_payload) begin
        if (payload_count != '1)
          payload_count <= payload_count + 1'b1;
        if (payload_count < 10'd2)
          magic <= {magic[7:0], byte_data};
        if (payload_count == 10'd2)
          version <= byte_data;
        if (payload_count == 10'd3)
          count <= byte_data;
        if (payload_count[9:3] != '0 && payload_count[1:0] == 2'b11 && !word_address[7])
          word_address <= word_address + 1'b1;
      end
    end
  end

  // The checksum terms are registered and added a cycle later, which the
  // decision two cycles after the last byte leaves room for.
  logic        ip_add_step;
  logic        udp_add_step;
  logic [15:0] ip_term_step;
  logic [15:0] udp_term_step;

  always_ff @(posedge clk) begin
    ip_add_step   <= byte_valid && !frame_start && add_ip;
    udp_add_step  <= byte_valid && !frame_start && add_udp;
    ip_term_step  <= pair;
    udp_term_step <= udp_term;
    if (frame_start) begin
      ip_sum    <= '0;
      ip_carry  <= 1'b0;
      udp_sum   <= 16'h0011;
      udp_carry <= 1'b0;
    end else begin
      if (ip_add_step)
        {ip_carry, ip_sum} <= 17'(ip_sum) + 17'(ip_term_step) + 17'(ip_carry);
      if (udp_add_step)
        {udp_carry, udp_sum} <= 17'(udp_sum) + 17'(udp_term_step) + 17'(udp_carry);
    end
  end

  // Op words and the reply's header words go straight into the free slot.
  // They count only once the request is committed.
  logic       op_word_end;
  logic       meta_word_end;
  logic [2:0] meta_word;

  assign op_word_end = in_payload && payload_count[9:3] != '0 && payload_count[1:0] == 2'b11 &&
                       !word_address[7];

  always_comb begin
    meta_word_end = 1'b1;
    meta_word     = META_TAG;
    if (early && position == 6'd9)
      meta_word = META_MAC_HIGH;
    else if (early && position == 6'd13)
      meta_word = META_MAC_LOW;
    else if (early && position == 6'd29)
      meta_word = META_IP;
    else if (early && position == 6'd35)
      meta_word = META_PORT;
    else if (!(in_payload && payload_count == 10'd7))
      meta_word_end = 1'b0;
  end

  // The word ends are decoded into registers first and the write follows a
  // cycle later, well before the commit.
  logic        write_step;
  logic        op_end_step;
  logic        meta_end_step;
  logic [2:0]  meta_word_step;
  logic [6:0]  op_address_step;
  logic [31:0] word_step;

  always_ff @(posedge clk) begin
    write_step      <= byte_valid && fill_valid;
    op_end_step     <= op_word_end;
    meta_end_step   <= meta_word_end;
    meta_word_step  <= meta_word;
    op_address_step <= word_address[6:0];
    word_step       <= {word_head, byte_data};

    slot_write_enable  <= write_step && (op_end_step || meta_end_step);
    slot_write_address <= op_end_step ? {fill_slot, 1'b0, op_address_step} :
                                        {fill_slot, 1'b1, 4'd0, meta_word_step};
    slot_write_data    <= word_step;
  end

  // ==========================================================================
  // Decision
  // ==========================================================================
  // A sum with its carry still pending checks when it is 0xFFFF, or 0xFFFE
  // with a carry, so no folding adder is needed.
  logic        finish;
  logic        decide;
  logic        ip_sum_ok;
  logic        udp_sum_ok;
  logic [15:0] ip_total;
  logic        frame_usable;
  logic        ip_ok;
  logic        udp_ok;
  logic        well_formed;
  logic        is_pause;
  logic        is_arp;

  assign ip_total     = field16;
  assign frame_usable = frame_good && !frame_truncated;
  assign ip_sum_ok    = ip_sum  == {15'h7FFF, !ip_carry};
  assign udp_sum_ok   = udp_sum == {15'h7FFF, !udp_carry};

  // Every field is final once the last byte is in. The length compares are
  // taken at the frame end and the checks a cycle later, the cycle before
  // the decision, after the last checksum add.
  logic        length_ok;
  logic        udp_length_ok;
  logic        request_length_ok;
  logic        ip_total_ok;
  logic [15:0] ip_frame_length;
  logic [15:0] ip_payload_length;
  logic [15:0] request_length;

  // lengths derived from header fields, which are final long before the end
  always_ff @(posedge clk) begin
    ip_total_ok       <= ip_total >= 16'd28;
    ip_frame_length   <= ip_total + 16'd18;
    ip_payload_length <= ip_total - 16'd20;
    request_length    <= 16'd16 + {5'd0, count, 3'd0};
  end

  always_ff @(posedge clk)
    if (frame_end) begin
      length_ok         <= ip_total_ok && 16'(index) >= ip_frame_length;
      udp_length_ok     <= udp_length == ip_payload_length;
      request_length_ok <= udp_length == request_length;
    end

  always_ff @(posedge clk)
    if (finish) begin
      ip_ok       <= frame_usable && own_ok && ether_type == TYPE_IPV4 && field14[15:8] == 8'h45 &&
                     fragment_ok && protocol_ok && destination_ok && ip_sum_ok && length_ok;
      udp_ok      <= port_ok && udp_length_ok && (udp_checksum == '0 || udp_sum_ok);
      well_formed <= magic == REQUEST_MAGIC && version == 8'd1 && count >= 8'd1 &&
                     count <= 8'd64 && request_length_ok;
      is_pause    <= frame_usable && (own_ok || pause_group_ok) && ether_type == TYPE_CONTROL &&
                     field14 == 16'h0001 && long_pause;
      is_arp      <= frame_usable && (own_ok || broadcast_ok) && ether_type == TYPE_ARP &&
                     arp_ok && long_arp;
    end

  always_ff @(posedge clk) begin
    if (rst) begin
      finish          <= 1'b0;
      decide          <= 1'b0;
      busy            <= 1'b0;
      commit          <= 1'b0;
      pause_load      <= 1'b0;
      arp_load        <= 1'b0;
      count_good      <= 1'b0;
      count_bad       <= 1'b0;
      count_malformed <= 1'b0;
    end else begin
      finish          <= frame_end;
      decide          <= finish;
      commit          <= 1'b0;
      pause_load      <= 1'b0;
      arp_load        <= 1'b0;
      count_good      <= 1'b0;
      count_bad       <= 1'b0;
      count_malformed <= 1'b0;

      if (frame_start)
        busy <= 1'b1;

      if (decide) begin
        busy            <= 1'b0;
        count_good      <= frame_good;
        count_bad       <= !frame_good;
        pause_load      <= is_pause;
        arp_load        <= is_arp;
        commit          <= ip_ok && udp_ok && well_formed && fill_valid;
        count_malformed <= ip_ok && udp_ok && !well_formed;
      end
    end
  end

  assign pause_quanta = field16;
  assign commit_slot  = fill_slot;
  assign commit_count = count[6:0];

endmodule
