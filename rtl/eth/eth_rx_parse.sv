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
  output request_meta_t           commit_meta,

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

  // ==========================================================================
  // Byte position
  // ==========================================================================
  logic [10:0] index;
  logic [15:0] udp_length;
  logic [10:0] payload_index;
  logic [10:0] udp_offset;
  logic [7:0]  previous;
  logic [15:0] pair;
  logic        in_udp;
  logic        in_payload;

  assign payload_index = index - 11'd42;
  assign udp_offset    = index - 11'd34;
  assign pair          = {previous, byte_data};
  assign in_udp        = index >= 11'd34 && (index < 11'd42 || udp_offset < udp_length[10:0]) &&
                         udp_length[15:11] == '0;
  assign in_payload    = index >= 11'd42 && in_udp;

  // ==========================================================================
  // Header fields and checks
  // ==========================================================================
  logic        own_ok, broadcast_ok, pause_group_ok;
  logic        arp_ok, fragment_ok, protocol_ok, destination_ok, port_ok;
  logic [15:0] ether_type;
  logic [15:0] field14;
  logic [15:0] field16;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic [15:0] udp_checksum;
  logic [15:0] magic;
  logic [7:0]  version;
  logic [7:0]  count;
  logic [31:0] tag;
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
    add_ip   = index >= 11'd15 && index <= 11'd33 && index[0];
    add_udp  = 1'b0;
    udp_term = pair;
    if (index >= 11'd27 && index <= 11'd33 && index[0])
      add_udp = 1'b1;
    else if (index == 11'd40) begin
      add_udp  = 1'b1;
      udp_term = udp_length;
    end else if (in_udp && index[0])
      add_udp = 1'b1;
    else if (in_udp && !index[0] && udp_offset == udp_length[10:0] - 11'd1) begin
      add_udp  = 1'b1;
      udp_term = {byte_data, 8'h00};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      index          <= '0;
      own_ok         <= 1'b1;
      broadcast_ok   <= 1'b1;
      pause_group_ok <= 1'b1;
      arp_ok         <= 1'b1;
      fragment_ok    <= 1'b1;
      protocol_ok    <= 1'b1;
      destination_ok <= 1'b1;
      port_ok        <= 1'b1;
      udp_length     <= '0;
      ip_sum         <= '0;
      ip_carry       <= 1'b0;
      udp_sum        <= 16'h0011;
      udp_carry      <= 1'b0;
      fill_valid     <= slot_free_valid;
      fill_slot      <= slot_free;
    end else if (byte_valid) begin
      if (index != '1)
        index <= index + 1'b1;
      previous <= byte_data;

      if (index < 11'd6) begin
        own_ok         <= own_ok & (byte_data == mac_byte(settings.own_mac, index[2:0]));
        broadcast_ok   <= broadcast_ok & (byte_data == 8'hFF);
        pause_group_ok <= pause_group_ok & (byte_data == mac_byte(PAUSE_MAC, index[2:0]));
      end
      if (index >= 11'd6 && index < 11'd12)
        source_mac <= {source_mac[39:0], byte_data};
      if (index == 11'd12 || index == 11'd13)
        ether_type <= {ether_type[7:0], byte_data};
      if (index == 11'd14 || index == 11'd15)
        field14 <= {field14[7:0], byte_data};
      if (index == 11'd16 || index == 11'd17)
        field16 <= {field16[7:0], byte_data};

      // ARP
      if (index >= 11'd14 && index < 11'd22)
        arp_ok <= arp_ok & (byte_data == arp_byte(3'(index - 11'd14)));
      if (index >= 11'd22 && index < 11'd28)
        arp_mac <= {arp_mac[39:0], byte_data};
      if (index >= 11'd28 && index < 11'd32)
        arp_ip <= {arp_ip[23:0], byte_data};
      if (index >= 11'd38 && index < 11'd42)
        arp_ok <= arp_ok & (byte_data == ip_byte(settings.own_ip, 2'(index - 11'd38)));

      // IPv4 and UDP
      if (index == 11'd20)
        fragment_ok <= (byte_data & 8'h3F) == 8'h00;
      if (index == 11'd21)
        fragment_ok <= fragment_ok & (byte_data == 8'h00);
      if (index == 11'd23)
        protocol_ok <= byte_data == 8'd17;
      if (index >= 11'd26 && index < 11'd30)
        source_ip <= {source_ip[23:0], byte_data};
      if (index >= 11'd30 && index < 11'd34)
        destination_ok <= destination_ok & (byte_data == ip_byte(settings.own_ip, 2'(index - 11'd30)));
      if (index == 11'd34 || index == 11'd35)
        source_port <= {source_port[7:0], byte_data};
      if (index == 11'd36)
        port_ok <= byte_data == settings.register_port[15:8];
      if (index == 11'd37)
        port_ok <= port_ok & (byte_data == settings.register_port[7:0]);
      if (index == 11'd38 || index == 11'd39)
        udp_length <= {udp_length[7:0], byte_data};
      if (index == 11'd40 || index == 11'd41)
        udp_checksum <= {udp_checksum[7:0], byte_data};

      if (add_ip)
        {ip_carry, ip_sum} <= 17'(ip_sum) + 17'(pair) + 17'(ip_carry);
      if (add_udp)
        {udp_carry, udp_sum} <= 17'(udp_sum) + 17'(udp_term) + 17'(udp_carry);

      // request payload
      if (in_payload) begin
        if (payload_index < 11'd2)
          magic <= {magic[7:0], byte_data};
        if (payload_index == 11'd2)
          version <= byte_data;
        if (payload_index == 11'd3)
          count <= byte_data;
        if (payload_index >= 11'd4 && payload_index < 11'd8)
          tag <= {tag[23:0], byte_data};
        if (payload_index >= 11'd8)
          word_head <= {word_head[15:0], byte_data};
      end
    end
  end

  // op words go straight into the free slot and count only once committed
  always_ff @(posedge clk) begin
    slot_write_enable  <= byte_valid && fill_valid && in_payload && payload_index >= 11'd8 &&
                          payload_index < 11'd520 && payload_index[1:0] == 2'b11;
    slot_write_address <= {fill_slot, SLOT_WORDS_W'((payload_index - 11'd8) >> 2)};
    slot_write_data    <= {word_head, byte_data};
  end

  // ==========================================================================
  // Decision
  // ==========================================================================
  // The sums are folded in the cycle after the last byte and judged in the
  // next one, to keep the carry chains out of the same cycle.
  logic        finish;
  logic        decide;
  logic [16:0] ip_folded;
  logic [16:0] udp_folded;
  logic [15:0] ip_total;
  logic        frame_usable;
  logic        ip_ok;
  logic        udp_ok;
  logic        well_formed;
  logic        is_pause;
  logic        is_arp;

  assign ip_total     = field16;
  assign frame_usable = frame_good && !frame_truncated;
  assign ip_ok        = frame_usable && own_ok && ether_type == TYPE_IPV4 && field14[15:8] == 8'h45 &&
                        fragment_ok && protocol_ok && destination_ok &&
                        (ip_folded[15:0] + 16'(ip_folded[16])) == 16'hFFFF &&
                        ip_total >= 16'd28 && 16'(index) >= ip_total + 16'd18;
  assign udp_ok       = ip_ok && port_ok && udp_length == ip_total - 16'd20 &&
                        (udp_checksum == '0 || (udp_folded[15:0] + 16'(udp_folded[16])) == 16'hFFFF);
  assign well_formed  = magic == REQUEST_MAGIC && version == 8'd1 && count >= 8'd1 &&
                        count <= 8'd64 && udp_length == 16'd16 + {5'd0, count, 3'd0};
  assign is_pause     = frame_usable && (own_ok || pause_group_ok) && ether_type == TYPE_CONTROL &&
                        field14 == 16'h0001 && index >= 11'd22;
  assign is_arp       = frame_usable && (own_ok || broadcast_ok) && ether_type == TYPE_ARP &&
                        arp_ok && index >= 11'd46;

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

      if (finish) begin
        ip_folded  <= 17'(ip_sum) + 17'(ip_carry);
        udp_folded <= 17'(udp_sum) + 17'(udp_carry);
      end

      if (decide) begin
        busy            <= 1'b0;
        count_good      <= frame_good;
        count_bad       <= !frame_good;
        pause_load      <= is_pause;
        arp_load        <= is_arp;
        commit          <= udp_ok && well_formed && fill_valid;
        count_malformed <= udp_ok && !well_formed;
      end
    end
  end

  assign pause_quanta = field16;
  assign commit_slot  = fill_slot;
  assign commit_meta.mac         = source_mac;
  assign commit_meta.ip          = source_ip;
  assign commit_meta.port_number = source_port;
  assign commit_meta.tag         = tag;
  assign commit_meta.count       = count[6:0];

endmodule
