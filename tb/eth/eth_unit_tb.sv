// ============================================================================
// eth_unit_tb.sv  --  Ethernet unit checked against the specification
// ============================================================================
`timescale 1ns/1ps

module eth_unit_tb;

  import eth_pkg::*;

  typedef byte unsigned bytes_t[$];

  localparam logic [47:0] HOST_MAC      = 48'h0200_00C0_FFEE;
  localparam logic [31:0] HOST_IP       = 32'hC0A8_0A01;
  localparam logic [15:0] HOST_PORT     = 16'h7A00;
  localparam logic [15:0] DATA_PORT     = 16'hCC00;
  localparam logic [15:0] REGISTER_PORT = 16'hCC01;
  localparam int          RESET_CYCLES  = 16;

  // A PAUSE must hold the transmitter within 1024 bit times of the frame's
  // last byte, 128 byte times at 1000 Mb/s.
  localparam int          PAUSE_REACTION = 128;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // The receive clocks run 100 ppm fast and 100 ppm slow against clk_sys.
  logic clk_sys = 1'b0;
  logic clk_rx0 = 1'b0;
  logic clk_rx1 = 1'b0;
  logic sys_rst = 1'b1;
  logic [1:0] rx_rst = 2'b11;

  always #4.0     clk_sys = ~clk_sys;
  always #3.9996  clk_rx0 = ~clk_rx0;
  always #4.0004  clk_rx1 = ~clk_rx1;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [1:0][7:0]    tx_data;
  logic [1:0]         tx_en;
  logic [1:0]         tx_er;
  logic [1:0][7:0]    rx_data = '0;
  logic [1:0]         rx_dv   = '0;
  logic [1:0]         rx_er   = '0;
  logic [95:0]        out_record = '0;
  logic               out_last   = 1'b0;
  logic               out_valid  = 1'b0;
  logic               out_ready;
  port_config_t [1:0] port_settings;
  logic [15:0]        reg_addr;
  logic [31:0]        reg_wdata;
  logic               reg_write;
  logic               reg_read;
  logic [31:0]        reg_rdata  = '0;
  logic [7:0]         reg_status = '0;
  logic               reg_ack    = 1'b0;
  logic [1:0]         port_paused;
  logic [1:0]         rx_clock_running;
  logic               requests_idle;
  logic [1:0]         count_data_packets;
  logic [1:0][6:0]    count_records;
  logic [1:0]         count_frames_good;
  logic [1:0]         count_fcs_errors;
  logic [1:0]         count_pause_frames;
  logic [1:0][15:0]   count_pause_quanta;
  logic [1:0]         count_requests;
  logic [1:0]         count_malformed;
  logic [1:0]         count_arp_replies;
  logic [1:0]         mdio_start   = '0;
  logic [31:0]        mdio_command = '0;
  logic [1:0]         mdio_busy;
  logic [1:0][15:0]   mdio_data;
  logic [1:0]         mdio_clock;
  logic [1:0]         mdio_out;
  logic [1:0]         mdio_enable;
  logic [1:0]         mdio_in;

  function automatic logic [47:0] own_mac(input int p);
    return 48'h0243_4355_0000 + 48'(p);
  endfunction

  function automatic logic [31:0] own_ip(input int p);
    return 32'hC0A8_0A0A + 32'(p);
  endfunction

  function automatic logic [15:0] dest_port(input int p);
    return 16'hD000 + 16'(p);
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_settings
    assign port_settings[p].own_mac       = own_mac(p);
    assign port_settings[p].own_ip        = own_ip(p);
    assign port_settings[p].data_port     = DATA_PORT;
    assign port_settings[p].register_port = REGISTER_PORT;
    assign port_settings[p].dest_mac      = HOST_MAC;
    assign port_settings[p].dest_ip       = HOST_IP;
    assign port_settings[p].dest_port     = dest_port(p);
    assign port_settings[p].data_enable   = 1'b1;
  end

  eth_unit dut (
    .clk_sys            (clk_sys),
    .sys_rst            (sys_rst),
    .tx_data            (tx_data),
    .tx_en              (tx_en),
    .tx_er              (tx_er),
    .clk_rx             ({clk_rx1, clk_rx0}),
    .rx_rst             (rx_rst),
    .rx_data            (rx_data),
    .rx_dv              (rx_dv),
    .rx_er              (rx_er),
    .out_record         (out_record),
    .out_last           (out_last),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .port_settings      (port_settings),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_write          (reg_write),
    .reg_read           (reg_read),
    .reg_rdata          (reg_rdata),
    .reg_status         (reg_status),
    .reg_ack            (reg_ack),
    .mdio_start         (mdio_start),
    .mdio_command       (mdio_command),
    .mdio_busy          (mdio_busy),
    .mdio_data          (mdio_data),
    .mdio_clock         (mdio_clock),
    .mdio_out           (mdio_out),
    .mdio_enable        (mdio_enable),
    .mdio_in            (mdio_in),
    .port_paused        (port_paused),
    .rx_clock_running   (rx_clock_running),
    .requests_idle      (requests_idle),
    .count_data_packets (count_data_packets),
    .count_records      (count_records),
    .count_frames_good  (count_frames_good),
    .count_fcs_errors   (count_fcs_errors),
    .count_pause_frames (count_pause_frames),
    .count_pause_quanta (count_pause_quanta),
    .count_requests     (count_requests),
    .count_malformed    (count_malformed),
    .count_arp_replies  (count_arp_replies)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  string scenario;
  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= 25)
      $display("%.1f ns ERROR %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Frame helpers
  // ==========================================================================
  // IEEE 802.3 CRC-32, reflected, bit by bit
  function automatic logic [31:0] frame_crc(input bytes_t data, input int length);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      crc = crc ^ 32'(data[i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ip_checksum(input bytes_t data, input int start);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < 20; i += 2)
      sum += {data[start + i], data[start + i + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t data, input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic logic [15:0] get16(input bytes_t data, input int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input bytes_t data, input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic logic [47:0] get48(input bytes_t data, input int at);
    return {get16(data, at), get32(data, at + 2)};
  endfunction

  // IPv4 and UDP around a payload, from the host to port p
  function automatic bytes_t udp_frame(input int p, input logic [47:0] destination,
                                       input logic [15:0] source_port, input logic [15:0] port_number,
                                       input bytes_t payload);
    bytes_t      frame;
    logic [15:0] checksum;
    put48(frame, destination);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0800);
    put16(frame, 16'h4500);
    put16(frame, 16'(20 + 8 + payload.size()));
    put32(frame, 32'h0000_4000);
    put16(frame, 16'h4011);
    put16(frame, 16'h0000);
    put32(frame, HOST_IP);
    put32(frame, own_ip(p));
    checksum   = ip_checksum(frame, 14);
    frame[24]  = checksum[15:8];
    frame[25]  = checksum[7:0];
    put16(frame, source_port);
    put16(frame, port_number);
    put16(frame, 16'(8 + payload.size()));
    put16(frame, 16'h0000);
    foreach (payload[i])
      frame.push_back(payload[i]);
    return frame;
  endfunction

  // ==========================================================================
  // PHY receive side (host to device)
  // ==========================================================================
  logic [1:0] rx_busy = 2'b00;
  realtime    frame_end_time [2];

  task automatic rx_edge(input int p);
    if (p == 0) @(posedge clk_rx0);
    else        @(posedge clk_rx1);
    #1;
  endtask

  // Sends preamble, SFD, frame, padding and FCS, then 12 idle bytes. The end
  // time is taken after the last FCS byte.
  task automatic send_frame(input int p, input bytes_t frame, input logic bad_fcs = 1'b0,
                            input logic release_reset = 1'b0);
    bytes_t      wire_bytes;
    logic [31:0] crc;
    while (rx_busy[p])
      rx_edge(p);
    rx_busy[p] = 1'b1;
    while (frame.size() < 60)
      frame.push_back(8'h00);
    crc = frame_crc(frame, frame.size());
    if (bad_fcs)
      crc ^= 32'h0000_0100;
    repeat (7)
      wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[i])
      wire_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++)
      wire_bytes.push_back(crc[8*i +: 8]);
    foreach (wire_bytes[i]) begin
      rx_edge(p);
      rx_data[p] = wire_bytes[i];
      rx_dv[p]   = 1'b1;
      if (release_reset)
        rx_rst[p] = 1'b0;
    end
    rx_edge(p);
    rx_dv[p]   = 1'b0;
    rx_data[p] = 8'h00;
    frame_end_time[p] = $realtime;
    repeat (12) rx_edge(p);
    rx_busy[p] = 1'b0;
  endtask

  // ==========================================================================
  // Register file model
  // ==========================================================================
  // Addresses from 0xF000 are unmapped and 0x0000 is read only. Every
  // operation is logged with its answer.
  typedef struct {
    logic [15:0] address;
    logic        write;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [7:0]  status;
  } bus_op_t;

  logic [31:0] registers [logic [15:0]];
  bus_op_t     bus_log [$];
  int          bus_wait = 0;
  logic [15:0] held_address;

  always @(posedge clk_sys) begin
    reg_ack <= 1'b0;
    if (!sys_rst && reg_read && reg_write)
      fail("reg_read and reg_write together");
    if (!sys_rst && (reg_read || reg_write) && !reg_ack) begin
      if (bus_wait == 0) begin
        bus_wait     = 1 + $urandom_range(0, 4);
        held_address = reg_addr;
      end else if (reg_addr != held_address) begin
        fail("reg_addr changed before reg_ack");
      end
      bus_wait--;
      if (bus_wait == 0) begin
        bus_op_t op;
        op.address = reg_addr;
        op.write   = reg_write;
        op.wdata   = reg_wdata;
        if (reg_addr >= 16'hF000) begin
          op.status = 8'h01;
          op.rdata  = 32'h0;
        end else if (reg_write && reg_addr == 16'h0000) begin
          op.status = 8'h03;
          op.rdata  = 32'h0;
        end else begin
          if (reg_write)
            registers[reg_addr] = reg_wdata;
          op.status = 8'h00;
          op.rdata  = registers.exists(reg_addr) ? registers[reg_addr] : {16'h5A00, reg_addr};
        end
        bus_log.push_back(op);
        reg_ack    <= 1'b1;
        reg_rdata  <= op.rdata;
        reg_status <= op.status;
      end
    end
  end

  // ==========================================================================
  // Register requests
  // ==========================================================================
  typedef struct {
    int          port;
    logic [31:0] tag;
    logic [15:0] source_port;
    int          count;
    logic [7:0]  opcode  [64];
    logic [15:0] address [64];
    logic [31:0] data    [64];
    logic        good;
    realtime     fcs_time;
    int          next_op;
    logic        executed;
    int          replies;
    logic [7:0]  status  [64];
    logic [31:0] result  [64];
  } request_t;

  request_t requests [$];
  int       executed_order [$];
  int       current_request = -1;
  int       malformed_sent [2] = '{0, 0};
  int       bad_fcs_sent   [2] = '{0, 0};

  // Each request owns its own run of word addresses from 0x0400, so every
  // bus operation names its request.
  int owner_request [logic [15:0]];
  int owner_operation [logic [15:0]];
  int next_word = 16'h0100;

  function automatic int new_request(input int p, input int count, input logic bad_opcodes = 1'b0);
    request_t request;
    int       id;
    id = requests.size();
    request.port        = p;
    request.tag         = 32'hA500_0000 + 32'(id);
    request.source_port = 16'h6000 + 16'(id);
    request.count       = count;
    for (int k = 0; k < count; k++) begin
      request.opcode[k]  = $urandom_range(0, 1) ? 8'h02 : 8'h01;
      request.address[k] = 16'(4 * (next_word + k));
      owner_request[request.address[k]]   = id;
      owner_operation[request.address[k]] = k;
      request.data[k]    = (request.opcode[k] == 8'h02) ? $urandom : 32'h0;
      request.status[k]  = 8'hEE;
      request.result[k]  = 32'h0;
    end
    if (bad_opcodes && count >= 3) begin
      request.opcode[1]  = 8'h07;
      request.address[2] = request.address[2] | 16'h0002;
    end
    next_word       += count;
    request.good     = 1'b1;
    request.fcs_time = 0.0;
    request.next_op  = 0;
    request.executed = 1'b0;
    request.replies  = 0;
    requests.push_back(request);
    return id;
  endfunction

  typedef enum {WELL_FORMED, BAD_MAGIC, BAD_VERSION, COUNT_ZERO, COUNT_HIGH, LONG_PAYLOAD,
                SHORT_PAYLOAD} request_form_t;

  function automatic bytes_t request_payload(input int id, input request_form_t form);
    bytes_t payload;
    int     count;
    count = requests[id].count;
    put16(payload, form == BAD_MAGIC ? 16'h4353 : 16'h4352);
    payload.push_back(form == BAD_VERSION ? 8'd2 : 8'd1);
    payload.push_back(form == COUNT_ZERO ? 8'd0 : form == COUNT_HIGH ? 8'd65 : 8'(count));
    put32(payload, requests[id].tag);
    for (int k = 0; k < count; k++) begin
      payload.push_back(requests[id].opcode[k]);
      payload.push_back(8'h00);
      put16(payload, requests[id].address[k]);
      put32(payload, requests[id].data[k]);
    end
    if (form == LONG_PAYLOAD)
      put32(payload, 32'h0);
    if (form == SHORT_PAYLOAD)
      repeat (8) void'(payload.pop_back());
    return payload;
  endfunction

  function automatic logic outstanding(input int p);
    foreach (requests[i])
      if (requests[i].port == p && requests[i].good && requests[i].fcs_time != 0.0 &&
          requests[i].replies == 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic send_request(input int id, input request_form_t form = WELL_FORMED,
                              input logic bad_fcs = 1'b0, input logic release_reset = 1'b0);
    int      p;
    realtime start;
    p = requests[id].port;

    // The host keeps one request outstanding per port.
    start = $realtime;
    while (outstanding(p) && $realtime - start < 2_000_000.0)
      @(posedge clk_sys);
    if (outstanding(p))
      fail($sformatf("port %0d: no reply within 2 ms", p));
    if (form != WELL_FORMED) begin
      requests[id].good = 1'b0;
      malformed_sent[p]++;
    end
    if (bad_fcs) begin
      requests[id].good = 1'b0;
      bad_fcs_sent[p]++;
    end
    send_frame(p, udp_frame(p, own_mac(p), requests[id].source_port, REGISTER_PORT,
                            request_payload(id, form)), bad_fcs, release_reset);
    requests[id].fcs_time = frame_end_time[p];
  endtask

  // A bus operation must be the next one of the request being executed, or
  // the first of a request not yet started.
  int bus_seen = 0;

  function automatic int first_bus_op(input int id);
    for (int k = 0; k < requests[id].count; k++)
      if (requests[id].opcode[k] inside {8'h01, 8'h02} && requests[id].address[k][1:0] == 2'b00)
        return k;
    return requests[id].count;
  endfunction

  function automatic void settle_checks(input int id);
    while (requests[id].next_op < requests[id].count &&
           !(requests[id].opcode[requests[id].next_op] inside {8'h01, 8'h02} &&
             requests[id].address[requests[id].next_op][1:0] == 2'b00)) begin
      int k;
      k = requests[id].next_op;
      requests[id].status[k] = requests[id].opcode[k] inside {8'h01, 8'h02} ? 8'h06 : 8'h05;
      requests[id].result[k] = 32'h0;
      requests[id].next_op++;
    end
  endfunction

  always @(posedge clk_sys) begin
    while (bus_seen < bus_log.size()) begin
      bus_op_t op;
      int      id;
      int      k;
      op = bus_log[bus_seen];
      bus_seen++;
      id = owner_request.exists(op.address) ? owner_request[op.address] : -1;
      if (id < 0) begin
        fail($sformatf("bus operation at %h belongs to no request", op.address));
        continue;
      end
      if (current_request != id) begin
        if (current_request >= 0)
          fail($sformatf("request %0d interleaved with request %0d", id, current_request));
        if (requests[id].next_op != 0 || requests[id].executed)
          fail($sformatf("request %0d executed twice", id));
        if (!requests[id].good)
          fail($sformatf("request %0d executed, but it was malformed or failed its FCS", id));
        current_request = id;
        settle_checks(id);
      end
      k = requests[id].next_op;
      if (k >= requests[id].count || op.address != requests[id].address[k] ||
          op.write != (requests[id].opcode[k] == 8'h02) ||
          (op.write && op.wdata != requests[id].data[k]))
        fail($sformatf("request %0d: bus operation %h out of order", id, op.address));
      else begin
        requests[id].status[k] = op.status;
        requests[id].result[k] = op.rdata;
        requests[id].next_op++;
        settle_checks(id);
      end
      if (requests[id].next_op >= requests[id].count) begin
        requests[id].executed = 1'b1;
        executed_order.push_back(id);
        current_request = -1;
      end
    end
  end

  // ==========================================================================
  // Record source
  // ==========================================================================
  logic [95:0] fed_records [$];
  int          fed_group_end [$];
  logic [95:0] feed_queue [$];
  logic        feed_last [$];
  int          feed_gap = 0;

  function automatic logic [95:0] make_record(input int index, input logic marker);
    logic [7:0] size;
    if (marker)
      return {48'(index) << 8, 24'(index / 7), 8'h02, 16'h0000};
    size = 8'($urandom_range(1, 255));
    return {16'(index), 16'($urandom), 32'(index) * 32'd1871, 16'($urandom), size, 8'($urandom_range(0, 31))};
  endfunction

  task automatic queue_group(input int size, input int marker_at = -1);
    for (int i = 0; i < size; i++) begin
      logic [95:0] record;
      record = make_record(fed_records.size() + feed_queue.size(), i == marker_at);
      feed_queue.push_back(record);
      feed_last.push_back(i == size - 1);
    end
  endtask

  int feed_idle = 0;

  always @(posedge clk_sys) begin
    if (out_valid && out_ready && !sys_rst) begin
      fed_records.push_back(out_record);
      if (out_last)
        fed_group_end.push_back(fed_records.size());
      void'(feed_queue.pop_front());
      void'(feed_last.pop_front());
      feed_idle = feed_gap;
    end else if (feed_idle > 0 && !out_valid) begin
      feed_idle--;
    end
    if (feed_queue.size() > 0 && (feed_idle == 0 || (out_valid && !(out_ready && !sys_rst)))) begin
      out_record <= feed_queue[0];
      out_last   <= feed_last[0];
      out_valid  <= 1'b1;
    end else begin
      out_valid <= 1'b0;
    end
  end

  // Checked mid-cycle, clear of the edge on which the testbench moves sys_rst.
  always @(negedge clk_sys)
    if (sys_rst && out_ready)
      fail("out_ready high during sys_rst");

  // ==========================================================================
  // PHY transmit side (device to host)
  // ==========================================================================
  typedef struct {
    int          port;
    logic [31:0] sequence_number;
    int          count;
    logic        marker;
    logic [95:0] records [$];
  } packet_t;

  packet_t packets [$];
  int      arp_expected [2] = '{0, 0};
  int      arp_seen [2] = '{0, 0};
  int      frames_seen [2] = '{0, 0};
  realtime frame_starts [2][$];
  int      replies_seen = 0;
  logic    flip_tx_byte = 1'b0;

  function automatic void check_ipv4_udp(input int p, input bytes_t body, output logic ok,
                                         output logic [15:0] source_port,
                                         output logic [15:0] destination_port,
                                         output bytes_t payload);
    int total;
    int length;
    ok = 1'b0;
    payload.delete();
    if (body.size() < 42) begin
      fail($sformatf("port %0d: IPv4 frame of %0d bytes", p, body.size()));
      return;
    end
    total = int'(get16(body, 16));
    if (body[14] != 8'h45 || body[23] != 8'd17) begin
      fail($sformatf("port %0d: IPv4 version, length or protocol %h %h", p, body[14], body[23]));
      return;
    end
    if (ip_checksum(body, 14) != 16'h0000)
      fail($sformatf("port %0d: IPv4 header checksum wrong", p));
    if (get32(body, 26) != own_ip(p))
      fail($sformatf("port %0d: IPv4 source %h", p, get32(body, 26)));
    if (14 + total > body.size() || total < 28) begin
      fail($sformatf("port %0d: IPv4 total length %0d in a frame of %0d bytes", p, total, body.size()));
      return;
    end
    if (14 + total < 60 && body.size() != 60)
      fail($sformatf("port %0d: short frame padded to %0d bytes", p, body.size()));
    if (14 + total >= 60 && body.size() != 14 + total)
      fail($sformatf("port %0d: frame of %0d bytes for IPv4 length %0d", p, body.size(), total));
    source_port      = get16(body, 34);
    destination_port = get16(body, 36);
    length           = int'(get16(body, 38));
    if (length != total - 20)
      fail($sformatf("port %0d: UDP length %0d, IPv4 length %0d", p, length, total));
    if (get16(body, 40) != 16'h0000)
      fail($sformatf("port %0d: UDP checksum %h, must be 0", p, get16(body, 40)));
    for (int i = 42; i < 14 + total; i++)
      payload.push_back(body[i]);
    ok = 1'b1;
  endfunction

  function automatic void check_data(input int p, input bytes_t body, input bytes_t payload);
    packet_t packet;
    int      count;
    if (get48(body, 0) != HOST_MAC || get32(body, 30) != HOST_IP)
      fail($sformatf("port %0d: data packet to %h %h", p, get48(body, 0), get32(body, 30)));
    if (get16(body, 36) != dest_port(p))
      fail($sformatf("port %0d: data packet to UDP port %h", p, get16(body, 36)));
    if (payload.size() < 28 || get16(payload, 0) != 16'h4343 || payload[2] != 8'd1 ||
        payload[3] != 8'(p)) begin
      fail($sformatf("port %0d: data header %h %h %h", p, get16(payload, 0), payload[2], payload[3]));
      return;
    end
    count = int'(get16(payload, 8));
    if (count < 1 || count > 120 || payload.size() != 16 + 12 * count) begin
      fail($sformatf("port %0d: count %0d with %0d payload bytes", p, count, payload.size()));
      return;
    end
    if (get16(payload, 10) > 16'd1 || get32(payload, 12) != 32'h0)
      fail($sformatf("port %0d: header flags %h spare %h", p, get16(payload, 10), get32(payload, 12)));
    packet.port            = p;
    packet.sequence_number = get32(payload, 4);
    packet.count           = count;
    packet.marker          = payload[11][0];
    for (int r = 0; r < count; r++) begin
      logic [95:0] record;
      for (int i = 0; i < 12; i++)
        record = {record[87:0], payload[16 + 12 * r + i]};
      packet.records.push_back(record);
    end
    packets.push_back(packet);
  endfunction

  function automatic void check_reply(input int p, input bytes_t body, input bytes_t payload);
    int id;
    int count;
    if (payload.size() < 16) begin
      fail($sformatf("port %0d: reply of %0d bytes", p, payload.size()));
      return;
    end
    id = int'(get32(payload, 4) - 32'hA500_0000);
    if (id < 0 || id >= requests.size()) begin
      fail($sformatf("port %0d: reply with unknown tag %h", p, get32(payload, 4)));
      return;
    end
    replies_seen++;
    requests[id].replies++;
    count = requests[id].count;
    if (requests[id].replies > 1)
      fail($sformatf("request %0d answered twice", id));
    if (!requests[id].good)
      fail($sformatf("request %0d answered, but it was malformed or failed its FCS", id));
    if (!requests[id].executed)
      fail($sformatf("request %0d answered before its operations finished", id));
    if (requests[id].port != p)
      fail($sformatf("request %0d from port %0d answered on port %0d", id, requests[id].port, p));
    if (get48(body, 0) != HOST_MAC || get32(body, 30) != HOST_IP ||
        get16(body, 34) != REGISTER_PORT || get16(body, 36) != requests[id].source_port)
      fail($sformatf("request %0d: reply addressed wrongly", id));
    if (payload.size() != 8 + 8 * count || get16(payload, 0) != 16'h4352 || payload[2] != 8'd1 ||
        payload[3] != 8'(count)) begin
      fail($sformatf("request %0d: reply header or length %0d wrong", id, payload.size()));
      return;
    end
    for (int k = 0; k < count; k++) begin
      if (payload[8 + 8 * k] != requests[id].opcode[k] || get16(payload, 10 + 8 * k) != requests[id].address[k])
        fail($sformatf("request %0d operation %0d: opcode or address not echoed", id, k));
      if (payload[9 + 8 * k] != requests[id].status[k] || get32(payload, 12 + 8 * k) != requests[id].result[k])
        fail($sformatf("request %0d operation %0d: status %h data %h, expected %h %h", id, k,
                       payload[9 + 8 * k], get32(payload, 12 + 8 * k), requests[id].status[k],
                       requests[id].result[k]));
    end
  endfunction

  function automatic void check_arp(input int p, input bytes_t body);
    arp_seen[p]++;
    if (arp_seen[p] > arp_expected[p])
      fail($sformatf("port %0d: ARP reply not asked for", p));
    if (body.size() != 60 || get48(body, 0) != HOST_MAC || get16(body, 14) != 16'h0001 ||
        get16(body, 16) != 16'h0800 || body[18] != 8'd6 || body[19] != 8'd4 ||
        get16(body, 20) != 16'h0002 || get48(body, 22) != own_mac(p) || get32(body, 28) != own_ip(p) ||
        get48(body, 32) != HOST_MAC || get32(body, 38) != HOST_IP)
      fail($sformatf("port %0d: ARP reply fields wrong", p));
  endfunction

  function automatic void check_frame(input int p, input bytes_t wire_bytes);
    bytes_t body;
    bytes_t payload;
    logic   ok;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    frames_seen[p]++;
    if (flip_tx_byte && p == 0 && frames_seen[p] == 3)
      wire_bytes[20] ^= 8'h10;
    for (int i = 0; i < 7; i++)
      if (wire_bytes.size() <= 8 || wire_bytes[i] != 8'h55) begin
        fail($sformatf("port %0d: preamble byte %0d wrong", p, i));
        return;
      end
    if (wire_bytes[7] != 8'hD5) begin
      fail($sformatf("port %0d: no SFD", p));
      return;
    end
    for (int i = 8; i < wire_bytes.size(); i++)
      body.push_back(wire_bytes[i]);
    if (body.size() < 64) begin
      fail($sformatf("port %0d: frame of %0d bytes", p, body.size()));
      return;
    end
    if (frame_crc(body, body.size() - 4) !=
        {body[body.size() - 1], body[body.size() - 2], body[body.size() - 3], body[body.size() - 4]}) begin
      fail($sformatf("port %0d: frame %0d fails its FCS", p, frames_seen[p]));
      return;
    end
    repeat (4) void'(body.pop_back());
    if (get48(body, 6) != own_mac(p))
      fail($sformatf("port %0d: source MAC %h", p, get48(body, 6)));
    case (get16(body, 12))
      16'h0806: check_arp(p, body);
      16'h0800: begin
        check_ipv4_udp(p, body, ok, source_port, destination_port, payload);
        if (!ok)
          ;
        else if (source_port == DATA_PORT)
          check_data(p, body, payload);
        else if (source_port == REGISTER_PORT)
          check_reply(p, body, payload);
        else
          fail($sformatf("port %0d: UDP source port %h", p, source_port));
      end
      default: fail($sformatf("port %0d: frame of type %h", p, get16(body, 12)));
    endcase
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_monitor
    bytes_t frame_bytes;
    int     idle = 100;

    always @(posedge clk_sys) begin
      if (tx_er[p] === 1'b1)
        fail($sformatf("port %0d: tx_er set", p));
      if (!sys_rst && $isunknown(tx_en[p]))
        fail($sformatf("port %0d: tx_en unknown", p));
      if (tx_en[p] === 1'b1 && !sys_rst) begin
        if (frame_bytes.size() == 0) begin
          frame_starts[p].push_back($realtime);
          if (idle < GAP_BYTES)
            fail($sformatf("port %0d: gap of %0d bytes before a frame", p, idle));
        end
        frame_bytes.push_back(tx_data[p]);
        idle = 0;
      end else begin
        if (frame_bytes.size() != 0)
          check_frame(p, frame_bytes);
        frame_bytes.delete();
        idle++;
      end
    end
  end

  // ==========================================================================
  // PAUSE bookkeeping
  // ==========================================================================
  // A frame start is checked against the latest PAUSE that had certainly
  // taken hold. Starts within the reaction time of a newer PAUSE are not
  // judged.
  typedef struct {
    realtime arrived;
    int      quanta;
  } pause_t;

  pause_t pauses [2][$];
  int     pause_checked [2] = '{0, 0};

  task automatic send_pause(input int p, input int quanta, input logic unicast = 1'b0);
    bytes_t frame;
    pause_t entry;
    put48(frame, unicast ? own_mac(p) : 48'h0180_C200_0001);
    put48(frame, HOST_MAC);
    put16(frame, 16'h8808);
    put16(frame, 16'h0001);
    put16(frame, 16'(quanta));
    send_frame(p, frame);
    entry.arrived = frame_end_time[p];
    entry.quanta  = quanta;
    pauses[p].push_back(entry);
  endtask

  always @(posedge clk_sys)
    for (int p = 0; p < 2; p++)
      while (pause_checked[p] < frame_starts[p].size()) begin
        realtime start;
        int      latest;
        start  = frame_starts[p][pause_checked[p]];
        latest = -1;
        foreach (pauses[p][i])
          if (pauses[p][i].arrived <= start)
            latest = i;
        if (latest >= 0 && start >= pauses[p][latest].arrived + 8.0 * PAUSE_REACTION &&
            start < pauses[p][latest].arrived + 8.0 * 64.0 * real'(pauses[p][latest].quanta))
          fail($sformatf("port %0d: frame started %.0f ns after a PAUSE of %0d quanta", p,
                         start - pauses[p][latest].arrived, pauses[p][latest].quanta));
        pause_checked[p]++;
      end

  // ==========================================================================
  // Final checks
  // ==========================================================================
  // Sequence numbers run from 0 without a gap, and in their order the
  // packets give back every record fed, with a packet ending at every
  // out_last.
  task automatic check_records(input string phase);
    packet_t by_sequence [int];
    int      index;
    int      group;
    int      ports [2];
    ports = '{0, 0};
    foreach (packets[i]) begin
      if (by_sequence.exists(int'(packets[i].sequence_number)))
        fail($sformatf("%s: sequence %0d sent twice", phase, packets[i].sequence_number));
      by_sequence[int'(packets[i].sequence_number)] = packets[i];
      ports[packets[i].port]++;
    end
    index = 0;
    group = 0;
    for (int s = 0; s < packets.size(); s++) begin
      logic marker;
      if (!by_sequence.exists(s)) begin
        fail($sformatf("%s: sequence %0d missing", phase, s));
        return;
      end
      marker = 1'b0;
      foreach (by_sequence[s].records[r]) begin
        if (index >= fed_records.size() || by_sequence[s].records[r] != fed_records[index]) begin
          fail($sformatf("%s: packet %0d record %0d differs from record %0d fed", phase, s, r, index));
          return;
        end
        if (by_sequence[s].records[r][15:8] == 8'd0)
          marker = 1'b1;
        index++;
        while (group < fed_group_end.size() && fed_group_end[group] < index)
          group++;
        if (group < fed_group_end.size() && fed_group_end[group] == index &&
            r != by_sequence[s].records.size() - 1)
          fail($sformatf("%s: packet %0d runs past the end of a group", phase, s));
      end
      if (marker != by_sequence[s].marker)
        fail($sformatf("%s: packet %0d marker flag %0d, holds a marker %0d", phase, s,
                       by_sequence[s].marker, marker));
    end
    if (index != fed_records.size())
      fail($sformatf("%s: %0d records fed, %0d sent", phase, fed_records.size(), index));
    $display("%s: %0d packets (%0d on port 0, %0d on port 1), %0d records", phase, packets.size(),
             ports[0], ports[1], index);
  endtask

  task automatic check_requests(input string phase);
    int answered;
    answered = 0;
    foreach (requests[i]) begin
      if (requests[i].good && requests[i].replies != 1)
        fail($sformatf("%s: request %0d got %0d replies", phase, i, requests[i].replies));
      if (requests[i].good && !requests[i].executed)
        fail($sformatf("%s: request %0d never executed", phase, i));
      answered += requests[i].replies;
    end
    $display("%s: %0d requests, %0d replies, %0d bus operations", phase, requests.size(), answered,
             bus_log.size());
  endtask

  int malformed_counted [2] = '{0, 0};
  int fcs_counted [2] = '{0, 0};
  int pause_counted [2] = '{0, 0};

  always @(posedge clk_sys)
    for (int p = 0; p < 2; p++) begin
      malformed_counted[p] += int'(count_malformed[p]);
      fcs_counted[p]       += int'(count_fcs_errors[p]);
      pause_counted[p]     += int'(count_pause_frames[p]);
    end

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  task automatic start_up();
    repeat (10) @(posedge clk_sys);
    sys_rst <= 1'b0;
    rx_rst  <= 2'b00;
    repeat (50) @(posedge clk_sys);
  endtask

  task automatic wait_quiet(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk_sys);
      if (tx_en != 2'b00 || feed_queue.size() != 0 || rx_busy != 2'b00)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  // Groups at a light rate alternate between the ports. Then groups of every
  // size back to back, markers among them, and ARP requests.
  task automatic run_data();
    bytes_t arp;
    start_up();
    feed_gap = 0;
    for (int g = 0; g < 12; g++) begin
      queue_group(1 + $urandom_range(0, 40), g % 4 == 1 ? 0 : -1);
      while (feed_queue.size() != 0)
        @(posedge clk_sys);
      wait_quiet(40);
    end
    for (int i = 1; i < packets.size(); i++)
      if (packets[i].port == packets[i - 1].port)
        fail($sformatf("light load: packets %0d and %0d both on port %0d", i - 1, i, packets[i].port));

    queue_group(120);
    queue_group(1, 0);
    queue_group(119, 118);
    for (int g = 0; g < 60; g++)
      queue_group(1 + $urandom_range(0, 119), $urandom_range(0, 9) == 0 ? $urandom_range(0, 5) : -1);
    queue_group(250);

    for (int p = 0; p < 2; p++) begin
      arp.delete();
      put48(arp, 48'hFFFF_FFFF_FFFF);
      put48(arp, HOST_MAC);
      put16(arp, 16'h0806);
      put16(arp, 16'h0001);
      put16(arp, 16'h0800);
      arp.push_back(8'd6);
      arp.push_back(8'd4);
      put16(arp, 16'h0001);
      put48(arp, HOST_MAC);
      put32(arp, HOST_IP);
      put48(arp, 48'h0);
      put32(arp, own_ip(p));
      arp_expected[p]++;
      send_frame(p, arp);
      arp[41] = arp[41] ^ 8'h40;
      send_frame(p, arp);
    end
    wait_quiet(2000);
    for (int p = 0; p < 2; p++)
      if (arp_seen[p] != arp_expected[p])
        fail($sformatf("port %0d: %0d ARP replies, %0d expected", p, arp_seen[p], arp_expected[p]));
    check_records("data");
  endtask

  // Requests on both ports at once, with records flowing, some malformed and
  // some with a bad FCS.
  task automatic run_requests();
    int id;
    start_up();
    feed_gap = 3;
    for (int g = 0; g < 40; g++)
      queue_group(1 + $urandom_range(0, 119));
    for (int round = 0; round < 12; round++) begin
      fork
        begin
          send_request(new_request(0, 1 + $urandom_range(0, 15), round % 3 == 0));
          send_request(new_request(0, 64));
        end
        begin
          repeat ($urandom_range(0, 300)) rx_edge(1);
          send_request(new_request(1, 1 + $urandom_range(0, 30), round % 4 == 1));
          send_request(new_request(1, 2));
        end
      join
    end
    for (int p = 0; p < 2; p++) begin
      send_request(new_request(p, 4), BAD_MAGIC);
      send_request(new_request(p, 4), BAD_VERSION);
      send_request(new_request(p, 4), COUNT_ZERO);
      send_request(new_request(p, 4), COUNT_HIGH);
      send_request(new_request(p, 4), LONG_PAYLOAD);
      send_request(new_request(p, 4), SHORT_PAYLOAD);
      send_request(new_request(p, 4), WELL_FORMED, 1'b1);
      send_request(new_request(p, 40), WELL_FORMED, 1'b1);
      send_request(new_request(p, 3));
    end
    wait_quiet(4000);
    for (int p = 0; p < 2; p++) begin
      if (malformed_counted[p] != malformed_sent[p])
        fail($sformatf("port %0d: %0d malformed requests counted, %0d sent", p, malformed_counted[p],
                       malformed_sent[p]));
      if (fcs_counted[p] != bad_fcs_sent[p])
        fail($sformatf("port %0d: %0d FCS errors counted, %0d sent", p, fcs_counted[p], bad_fcs_sent[p]));
    end
    check_requests("requests");
    check_records("requests");
  endtask

  // Requests are executed in the order in which their frames passed the FCS
  // check. A long request on one port ends before a short one on the other.
  task automatic check_order(input string phase);
    for (int i = 0; i < executed_order.size(); i++)
      for (int j = i + 1; j < executed_order.size(); j++)
        if (requests[executed_order[j]].fcs_time + 8.0 * 16 < requests[executed_order[i]].fcs_time)
          fail($sformatf("%s: request %0d (port %0d, FCS at %.0f ns) executed before request %0d (port %0d, FCS at %.0f ns)",
                         phase, executed_order[i], requests[executed_order[i]].port,
                         requests[executed_order[i]].fcs_time, executed_order[j],
                         requests[executed_order[j]].port, requests[executed_order[j]].fcs_time));
  endtask

  task automatic run_request_order();
    start_up();
    for (int round = 0; round < 6; round++) begin
      int first;
      int second;
      int offset;
      first  = round % 2;
      second = 1 - first;
      offset = 60 + 80 * round;
      fork
        send_request(new_request(first, 64));
        begin
          // the short frame starts so that it ends offset cycles after the long one
          repeat (8 + 16 + 8 * 64 + 4 + 12 - 74 + offset) rx_edge(second);
          send_request(new_request(second, 1));
        end
      join
      wait_quiet(1500);
    end
    check_requests("request order");
    check_order("request order");
  endtask

  // PAUSE holds replies and data on its port for the quanta asked, a new
  // PAUSE replaces the time left and zero quanta releases at once.
  task automatic expect_reply_window(input string name, input int id, input realtime earliest,
                                     input realtime latest);
    realtime start;
    start = $realtime;
    while (requests[id].replies == 0 && $realtime - start < latest - start + 20_000.0)
      @(posedge clk_sys);
    if (requests[id].replies == 0) begin
      fail($sformatf("%s: no reply", name));
    end else begin
      $display("%s: reply at %.0f ns, window %.0f to %.0f ns", name, $realtime, earliest, latest);
      if ($realtime < earliest || $realtime > latest)
        fail($sformatf("%s: reply at %.0f ns, outside %.0f to %.0f ns", name, $realtime, earliest, latest));
    end
  endtask

  task automatic run_pause();
    int      id;
    realtime base;
    realtime frame_time;
    start_up();
    feed_gap = 20;

    // multicast PAUSE on port 0 with data flowing on port 1
    for (int g = 0; g < 30; g++)
      queue_group(1 + $urandom_range(0, 60));
    send_pause(0, 300);
    base = frame_end_time[0];
    id   = new_request(0, 3);
    repeat (1000) rx_edge(0);
    send_request(id);
    // the reply frame of 3 operations lasts 8 + 64 bytes before its FCS
    frame_time = 8.0 * (8 + 64 + 4);
    expect_reply_window("PAUSE of 300 quanta", id, base + 8.0 * 64 * 300,
                        base + 8.0 * (64 * 300 + PAUSE_REACTION + 200) + frame_time);

    // unicast PAUSE replaced by a shorter one
    send_pause(1, 2000, 1'b1);
    id = new_request(1, 2);
    send_request(id);
    repeat (3000) rx_edge(1);
    send_pause(1, 100);
    base = frame_end_time[1];
    expect_reply_window("PAUSE replaced by 100 quanta", id, base + 8.0 * 64 * 100,
                        base + 8.0 * (64 * 100 + PAUSE_REACTION + 200) + frame_time);

    // PAUSE released by zero quanta
    send_pause(0, 2000);
    id = new_request(0, 5);
    send_request(id);
    repeat (2000) rx_edge(0);
    send_pause(0, 0);
    base = frame_end_time[0];
    expect_reply_window("PAUSE released by 0 quanta", id, base,
                        base + 8.0 * (PAUSE_REACTION + 200) + frame_time);

    // PAUSE that arrives while a long data packet is sent
    feed_gap = 0;
    queue_group(120);
    while (tx_en == 2'b00)
      @(posedge clk_sys);
    if (tx_en[0]) send_pause(0, 50);
    else          send_pause(1, 50);

    // both ports paused, then records wait until the longer pause ends
    wait_quiet(2000);
    fork
      send_pause(0, 400);
      send_pause(1, 600);
    join
    base = frame_end_time[0] > frame_end_time[1] ? frame_end_time[0] : frame_end_time[1];
    repeat (2 * PAUSE_REACTION) @(posedge clk_sys);
    begin
      int packets_before;
      packets_before = packets.size();
      queue_group(60);
      queue_group(60);
      queue_group(60);
      wait_quiet(3000);
      if (packets.size() != packets_before + 3)
        fail($sformatf("%0d packets after both pauses", packets.size() - packets_before));
    end

    wait_quiet(3000);
    for (int p = 0; p < 2; p++)
      if (pause_counted[p] != pauses[p].size())
        fail($sformatf("port %0d: %0d PAUSE frames counted, %0d sent", p, pause_counted[p],
                       pauses[p].size()));
    check_requests("pause");
    check_records("pause");
  endtask

  // Each receive reset alone in the middle of a request frame, with the next
  // frame starting in the first cycle after the release. The other port, the
  // transmitters and a running PAUSE carry on.
  task automatic run_rx_resets();
    start_up();
    feed_gap = 2;
    for (int g = 0; g < 60; g++)
      queue_group(1 + $urandom_range(0, 119));

    for (int p = 0; p < 2; p++) begin
      int      cut;
      int      next;
      int      other;
      realtime base;
      other = 1 - p;
      send_pause(p, 600);
      base = frame_end_time[p];

      // frame cut by the reset, running on after the release
      cut = new_request(p, 20);
      requests[cut].good = 1'b0;
      fork
        send_request(cut);
        begin
          repeat (100) rx_edge(p);
          rx_rst[p] = 1'b1;
          repeat (RESET_CYCLES) rx_edge(p);
          rx_rst[p] = 1'b0;
        end
        begin
          for (int i = 0; i < 4; i++)
            send_request(new_request(other, 6));
        end
      join
      repeat (2000) rx_edge(p);

      // frame ending during the reset, then one from the first cycle after
      cut = new_request(p, 20);
      requests[cut].good = 1'b0;
      next = new_request(p, 4);
      fork
        send_request(cut);
        begin
          repeat (8 + 14 + 28 + 8 + 8 * 20 - 4) rx_edge(p);
          rx_rst[p] = 1'b1;
          repeat (RESET_CYCLES - 1) rx_edge(p);
        end
      join
      // The reset is released in the cycle that carries the first
      // preamble byte of the next frame.
      send_request(next, WELL_FORMED, 1'b0, 1'b1);
      repeat (3000) @(posedge clk_sys);
      if (!requests[next].executed)
        fail($sformatf("port %0d: frame started in the first cycle after the receive reset was lost", p));

      // its reply waits for the PAUSE, which the window check watches
      while ($realtime < base + 8.0 * (64 * 600 + PAUSE_REACTION))
        @(posedge clk_sys);
      wait_quiet(3000);
    end
    wait_quiet(3000);
    check_requests("receive resets");
    check_records("receive resets");
  endtask


  // ==========================================================================
  // PHY management side
  // ==========================================================================
  // One Clause 22 PHY per port, at address 1 on port 0 and 2 on port 1. The
  // line is pulled up. A PHY drives read data phy_delay after each rising
  // clock edge, 300 ns by the standard at most.
  localparam int MDIO_MIN_SETUP = 190;
  localparam int MDIO_MIN_HOLD  = 190;

  logic [15:0] phy_registers [2][32];
  logic [1:0]  phy_drive = '0;
  logic [1:0]  phy_value = '1;
  logic [1:0]  mdio_line;
  realtime     phy_delay = 300.0;
  int          phy_frames [2] = '{0, 0};
  realtime     line_changed [2] = '{0.0, 0.0};
  realtime     clock_rose [2] = '{0.0, 0.0};
  realtime     clock_fell [2] = '{0.0, 0.0};

  // Frames cut at any bit cannot be decoded, and their pins are judged by
  // the hold and setup watch below instead.
  bit          frames_cut = 1'b0;

  // IEEE 802.3 22.3.4: the master's MDIO (level and output enable) holds
  // still from 10 ns before to 10 ns after every rising edge of MDC.
  real         mdio_hold  = 10.0;
  real         mdio_setup = 10.0;

  int          hold_violations [2]  = '{0, 0};
  int          setup_violations [2] = '{0, 0};
  realtime     pin_moved [2] = '{-1.0e9, -1.0e9};
  realtime     edge_rose [2] = '{-1.0e9, -1.0e9};

  function automatic logic [4:0] phy_address(input int p);
    return 5'(p + 1);
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_phy
    assign mdio_line[p] = mdio_enable[p] ? mdio_out[p] : phy_drive[p] ? phy_value[p] : 1'b1;
    assign mdio_in[p]   = mdio_line[p];

    always @(mdio_out[p] or mdio_enable[p]) begin
      if (mdio_clock[p] === 1'b1 && mdio_enable[p] === 1'b1)
        fail($sformatf("port %0d: MDIO driven while MDC is high", p));
      if (clock_rose[p] > 0.0 && $realtime - clock_rose[p] < MDIO_MIN_HOLD && mdio_enable[p] !== 1'b0)
        fail($sformatf("port %0d: MDIO changed %.0f ns after the MDC edge", p, $realtime - clock_rose[p]));
      line_changed[p] = $realtime;
    end

    always @(posedge mdio_clock[p]) begin
      if ($realtime - clock_fell[p] < 190.0 || (clock_rose[p] > 0.0 && $realtime - clock_rose[p] < 399.0))
        fail($sformatf("port %0d: MDC low %.0f ns, period %.0f ns", p, $realtime - clock_fell[p],
                       $realtime - clock_rose[p]));
      if (mdio_enable[p] === 1'b1 && $realtime - line_changed[p] < MDIO_MIN_SETUP)
        fail($sformatf("port %0d: MDIO set %.0f ns before the MDC edge", p, $realtime - line_changed[p]));
      if (phy_drive[p] && mdio_enable[p])
        fail($sformatf("port %0d: PHY and master drive MDIO together", p));
      clock_rose[p] = $realtime;
    end

    always @(negedge mdio_clock[p]) begin
      if ($realtime - clock_rose[p] < 190.0 || $realtime - clock_rose[p] > 210.0)
        fail($sformatf("port %0d: MDC high %.0f ns", p, $realtime - clock_rose[p]));
      clock_fell[p] = $realtime;
    end

    // hold and setup watch
    always @(mdio_enable[p] or mdio_line[p]) begin
      if ($realtime - edge_rose[p] < mdio_hold) begin
        hold_violations[p]++;
        if (hold_violations[p] <= 5)
          $display("%.1f ns port %0d: MDIO enable %b line %b %.1f ns after the rising MDC edge", $realtime, p,
                   mdio_enable[p], mdio_line[p], $realtime - edge_rose[p]);
      end
      pin_moved[p] = $realtime;
    end

    always @(posedge mdio_clock[p]) begin
      if ($realtime - pin_moved[p] < mdio_setup) begin
        setup_violations[p]++;
        if (setup_violations[p] <= 5)
          $display("%.1f ns port %0d: MDIO moved %.1f ns before the rising MDC edge", $realtime, p,
                   $realtime - pin_moved[p]);
      end
      edge_rose[p] = $realtime;
    end

    // The pins leave from registers. From the second cycle of a reset MDC
    // only finishes a high phase, and MDIO is released once MDC is low.
    logic reset_seen = 1'b0;
    logic clock_before = 1'b0;

    always @(posedge clk_sys) begin
      if (sys_rst && reset_seen && !frames_cut
                  && ((mdio_clock[p] !== 1'b0 && clock_before !== 1'b1)
                      || (mdio_clock[p] === 1'b0 && mdio_enable[p] !== 1'b0)))
        fail($sformatf("port %0d: MDC rose or MDIO driven with MDC low during sys_rst", p));
      reset_seen   <= sys_rst;
      clock_before <= mdio_clock[p];
    end

    // frame decoder, one bit per rising edge
    initial begin
      for (int r = 0; r < 32; r++)
        phy_registers[p][r] = 16'h1000 * 16'(p) + 16'(r);
      forever begin
        int          ones;
        logic [13:0] head;
        logic [1:0]  turn;
        logic [15:0] data;
        ones = 0;
        forever begin
          @(posedge mdio_clock[p]);
          if (mdio_line[p] === 1'b1)
            ones++;
          else if (ones >= 32)
            break;
          else
            ones = 0;
        end
        head[13] = 1'b0;
        for (int i = 12; i >= 0; i--) begin
          @(posedge mdio_clock[p]);
          head[i] = mdio_line[p];
        end
        phy_frames[p]++;
        if (head[13:12] != 2'b01 && !frames_cut)
          fail($sformatf("port %0d: MDIO start %b", p, head[13:12]));
        if (head[11:10] == 2'b01) begin
          for (int i = 1; i >= 0; i--) begin
            @(posedge mdio_clock[p]);
            turn[i] = mdio_line[p];
          end
          for (int i = 15; i >= 0; i--) begin
            @(posedge mdio_clock[p]);
            data[i] = mdio_line[p];
          end
          if (turn != 2'b10 && !frames_cut)
            fail($sformatf("port %0d: MDIO write turnaround %b", p, turn));
          if (head[9:5] == phy_address(p))
            phy_registers[p][head[4:0]] = data;
        end else if (head[11:10] == 2'b10) begin
          @(posedge mdio_clock[p]);
          if (mdio_enable[p] !== 1'b0)
            fail($sformatf("port %0d: master drives the read turnaround", p));
          data = phy_registers[p][head[4:0]];
          if (head[9:5] == phy_address(p)) begin
            #(phy_delay);
            phy_drive[p] = 1'b1;
            phy_value[p] = 1'b0;
            for (int i = 15; i >= 0; i--) begin
              @(posedge mdio_clock[p]);
              #(phy_delay);
              phy_value[p] = data[i];
            end
            @(posedge mdio_clock[p]);
            #(phy_delay);
            phy_drive[p] = 1'b0;
            phy_value[p] = 1'b1;
          end
        end else if (!frames_cut) begin
          fail($sformatf("port %0d: MDIO operation %b", p, head[11:10]));
        end
      end
    end
  end

  // One management operation as the register file starts it: a single-cycle
  // start with the command held until busy falls.
  task automatic mdio_operation(input int p, input logic read, input logic [4:0] phy,
                                input logic [4:0] register, input logic [15:0] data,
                                output logic [15:0] result);
    realtime start;
    int      frames;
    frames = phy_frames[p];
    @(posedge clk_sys);
    mdio_command <= {read ? 2'b10 : 2'b01, 4'b0000, phy, register, data};
    mdio_start   <= 2'b01 << p;
    @(posedge clk_sys);
    mdio_start <= '0;
    @(posedge clk_sys);
    if (mdio_busy != 2'b11)
      fail($sformatf("port %0d: MDIO busy %b after the start", p, mdio_busy));
    start = $realtime;
    while (mdio_busy != 2'b00 && $realtime - start < 40_000.0) begin
      @(posedge clk_sys);
      if (mdio_clock[1 - p] !== 1'b0 || mdio_enable[1 - p] !== 1'b0)
        fail($sformatf("port %0d: management pins move during an operation on port %0d", 1 - p, p));
    end
    if (mdio_busy != 2'b00)
      fail($sformatf("port %0d: MDIO busy for 40 us", p));
    if (phy_frames[p] != frames + 1)
      fail($sformatf("port %0d: %0d management frames for one operation", p, phy_frames[p] - frames));
    result = mdio_data[p];
  endtask

  // Writes and reads on both ports, a read from an absent PHY, a clk_sys
  // reset in the middle of a read with an operation in the first cycle after,
  // and resets in every cycle of a bit time.
  task automatic run_mdio();
    logic [15:0] value;
    logic [15:0] other;
    int          cut_high;
    void'($value$plusargs("mdio_phy_delay=%f", phy_delay));
    start_up();
    for (int round = 0; round < 4; round++)
      for (int p = 0; p < 2; p++) begin
        logic [4:0]  register;
        logic [15:0] written;
        register = 5'($urandom_range(0, 31));
        written  = 16'($urandom);
        mdio_operation(p, 1'b0, phy_address(p), register, written, value);
        if (phy_registers[p][register] != written)
          fail($sformatf("port %0d: PHY register %0d holds %h after writing %h", p, register,
                         phy_registers[p][register], written));
        other = mdio_data[1 - p];
        mdio_operation(p, 1'b1, phy_address(p), register, 16'h0000, value);
        if (value != written)
          fail($sformatf("port %0d: read %h from PHY register %0d, expected %h", p, value, register, written));
        if (mdio_data[1 - p] != other)
          fail($sformatf("port %0d: read data changed by a read on port %0d", 1 - p, p));
        mdio_operation(p, 1'b1, phy_address(p), 5'd2, 16'h0000, value);
        if (value != 16'h1000 * 16'(p) + 16'd2)
          fail($sformatf("port %0d: read %h from PHY register 2", p, value));
      end

    for (int p = 0; p < 2; p++) begin
      mdio_operation(p, 1'b1, 5'd9, 5'd2, 16'h0000, value);
      if (value != 16'hFFFF)
        fail($sformatf("port %0d: read %h from an absent PHY", p, value));
    end

    // reset in mid-read, then a write in the first cycle after the release
    @(posedge clk_sys);
    mdio_command <= {2'b10, 4'b0000, phy_address(0), 5'd3, 16'h0000};
    mdio_start   <= 2'b01;
    @(posedge clk_sys);
    mdio_start <= '0;
    repeat (1000) @(posedge clk_sys);
    sys_rst <= 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_sys);
    if (mdio_busy != 2'b00)
      fail("MDIO busy during sys_rst");
    sys_rst      <= 1'b0;
    mdio_command <= {2'b01, 4'b0000, phy_address(0), 5'd4, 16'hC0DE};
    mdio_start   <= 2'b01;
    @(posedge clk_sys);
    mdio_start <= '0;
    @(posedge clk_sys);
    if (mdio_busy != 2'b11)
      fail("MDIO write in the first cycle after sys_rst not started");
    while (mdio_busy != 2'b00)
      @(posedge clk_sys);
    if (phy_registers[0][4] != 16'hC0DE)
      fail($sformatf("PHY register 4 holds %h after the write behind the reset", phy_registers[0][4]));

    // A reset in each clk_sys cycle of one bit time, in the preamble of a
    // read on port 1. Half of them fall in a high phase of MDC.
    cut_high = 0;
    for (int phase = 0; phase < 50; phase++) begin
      @(posedge clk_sys);
      mdio_command <= {2'b10, 4'b0000, phy_address(1), 5'd3, 16'h0000};
      mdio_start   <= 2'b10;
      @(posedge clk_sys);
      mdio_start <= '0;
      repeat (500 + phase) @(posedge clk_sys);
      if (mdio_clock[1] === 1'b1)
        cut_high++;
      sys_rst <= 1'b1;
      repeat (RESET_CYCLES) @(posedge clk_sys);
      sys_rst <= 1'b0;
      repeat (60) @(posedge clk_sys);
    end
    if (cut_high < 20)
      fail($sformatf("only %0d of 50 resets fell in a high phase of MDC", cut_high));
    mdio_operation(1, 1'b1, phy_address(1), 5'd2, 16'h0000, value);
    if (value != 16'h1002)
      fail($sformatf("port 1: read %h from PHY register 2 after the cut frames", value));
    $display("mdio: %0d of 50 resets in a high phase of MDC", cut_high);
    $display("mdio: %0d frames on port 0, %0d on port 1", phy_frames[0], phy_frames[1]);
  endtask

  // A clk_sys reset at every cycle offset of a write frame on port 1, from
  // its start to one bit time past its end, then a write that must land.
  // The write sends ones and zeros in turn, so the line moves at most bit
  // times and a release shows in the pin level as well.
  int hold_resets_high = 0;

  task automatic run_mdio_hold();
    localparam int FRAME_CYCLES = 66 * 50;
    logic [15:0] value;
    int          offsets;
    offsets = FRAME_CYCLES + 50;
    void'($value$plusargs("hold_offsets=%d", offsets));
    void'($value$plusargs("mdio_hold=%f", mdio_hold));
    void'($value$plusargs("mdio_setup=%f", mdio_setup));
    start_up();
    frames_cut = 1'b1;
    for (int offset = 0; offset < offsets; offset++) begin
      @(posedge clk_sys);
      mdio_command <= {2'b01, 4'b0000, phy_address(1), 5'd5, 16'h5AA5};
      mdio_start   <= 2'b10;
      @(posedge clk_sys);
      mdio_start <= '0;
      repeat (offset) @(posedge clk_sys);
      if (mdio_clock[1] === 1'b1)
        hold_resets_high++;
      sys_rst <= 1'b1;
      repeat (RESET_CYCLES) @(posedge clk_sys);
      sys_rst <= 1'b0;
      repeat (60) @(posedge clk_sys);
    end
    frames_cut = 1'b0;

    // The PHY decoder may still be in a cut frame, so two frames follow.
    mdio_operation(1, 1'b0, phy_address(1), 5'd6, 16'h1234, value);
    mdio_operation(1, 1'b0, phy_address(1), 5'd6, 16'h4321, value);
    if (phy_registers[1][6] != 16'h4321)
      fail($sformatf("port 1: PHY register 6 holds %h after the cut frames", phy_registers[1][6]));
    $display("mdio: %0d resets, %0d in a high phase of MDC", offsets, hold_resets_high);
    $display("mdio: %0d hold and %0d setup violations on port 1, %0d and %0d on port 0", hold_violations[1],
             setup_violations[1], hold_violations[0], setup_violations[0]);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int seed;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "data";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    flip_tx_byte = $test$plusargs("flip_tx_byte");

    case (scenario)
      "data":          run_data();
      "requests":      run_requests();
      "request-order": run_request_order();
      "pause":         run_pause();
      "rx-resets":     run_rx_resets();
      "mdio":          run_mdio();
      "mdio-hold":     run_mdio_hold();
      default:         fail($sformatf("unknown scenario %s", scenario));
    endcase

    // The hold run names its failing cases.
    if (scenario == "mdio-hold") begin
      string cases;
      cases = "";
      if (hold_violations[0] + hold_violations[1] != 0)
        cases = {cases, " hold"};
      if (setup_violations[0] + setup_violations[1] != 0)
        cases = {cases, " setup"};
      if (errors != 0)
        cases = {cases, " other"};
      if (cases != "")
        $display("FAIL eth-mdio-hold:%s", cases);
      else
        $display("PASS eth-mdio-hold");
    end else if (errors == 0)
      $display("PASS eth-%s", scenario);
    else
      $display("FAIL eth-%s: %0d errors, first: %s", scenario, errors, first_error);
    $finish;
  end

  initial begin
    real limit_ms;
    if (!$value$plusargs("limit_ms=%f", limit_ms))
      limit_ms = 20.0;
    #(limit_ms * 1.0e6);
    $display("FAIL eth-%s: time-out", scenario);
    $finish;
  end

endmodule
