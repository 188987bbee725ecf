// ============================================================================
// eth_smoke_tb.sv  --  Ethernet unit frames, requests, ARP and PAUSE
// ============================================================================
`timescale 1ns/1ps

module eth_smoke_tb;

  import eth_pkg::*;

  localparam int GROUPS      = 6;
  localparam int MAX_RECORDS = 120;
  localparam int TIMEOUT_NS  = 400_000;
  localparam logic [47:0] HOST_MAC = 48'h0200_0000_00AA;
  localparam logic [31:0] HOST_IP  = 32'hC0A8_0A01;
  localparam logic [31:0] ID_VALUE = 32'h4343_5530;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // The receive clocks run 100 ppm fast and 80 ppm slow against clk_sys.
  logic clk_sys = 1'b0;
  logic clk_rx0 = 1'b0;
  logic clk_rx1 = 1'b0;
  logic sys_rst = 1'b1;
  logic [1:0] rx_rst = 2'b11;

  always #4.0      clk_sys = ~clk_sys;
  always #3.9996   clk_rx0 = ~clk_rx0;
  always #4.00032  clk_rx1 = ~clk_rx1;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [1:0][7:0]   tx_data;
  logic [1:0]        tx_en;
  logic [1:0]        tx_er;
  logic [1:0][7:0]   rx_data = '0;
  logic [1:0]        rx_dv   = '0;
  logic [1:0]        rx_er   = '0;
  logic [95:0]       out_record = '0;
  logic              out_last   = 1'b0;
  logic              out_valid  = 1'b0;
  logic              out_ready;
  port_config_t [1:0] port_settings;
  logic [15:0]       reg_addr;
  logic [31:0]       reg_wdata;
  logic              reg_write;
  logic              reg_read;
  logic [31:0]       reg_rdata  = '0;
  logic [7:0]        reg_status = '0;
  logic              reg_ack    = 1'b0;
  logic [1:0]        port_paused;
  logic [1:0]        rx_clock_running;
  logic              requests_idle;
  logic [1:0]        count_data_packets;
  logic [1:0][6:0]   count_records;
  logic [1:0]        count_frames_good;
  logic [1:0]        count_fcs_errors;
  logic [1:0]        count_pause_frames;
  logic [1:0][15:0]  count_pause_quanta;
  logic [1:0]        count_requests;
  logic [1:0]        count_malformed;
  logic [1:0]        count_arp_replies;
  logic [1:0]        mdio_busy;
  logic [1:0][15:0]  mdio_data;
  logic [1:0]        mdio_clock;
  logic [1:0]        mdio_out;
  logic [1:0]        mdio_enable;

  for (genvar p = 0; p < 2; p++) begin : g_settings
    assign port_settings[p].own_mac       = 48'h0243_4355_0000 + 48'(p);
    assign port_settings[p].own_ip        = 32'hC0A8_0A0A + 32'(p);
    assign port_settings[p].data_port     = 16'hCC00;
    assign port_settings[p].register_port = 16'hCC01;
    assign port_settings[p].dest_mac      = HOST_MAC;
    assign port_settings[p].dest_ip       = HOST_IP;
    assign port_settings[p].dest_port     = 16'hCC00 + 16'(p);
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
    .mdio_start         (2'b00),
    .mdio_command       (32'h0),
    .mdio_busy          (mdio_busy),
    .mdio_data          (mdio_data),
    .mdio_clock         (mdio_clock),
    .mdio_out           (mdio_out),
    .mdio_enable        (mdio_enable),
    .mdio_in            (2'b11),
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
  // Checks
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string reason);
    if (errors < 20)
      $display("error at %0t ns: %s", $time, reason);
    errors++;
  endtask

  function automatic logic [31:0] crc_bytes(input logic [7:0] bytes [2048], input int length);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < length; i++)
      crc = crc32_next(crc, bytes[i]);
    return crc;
  endfunction

  // ==========================================================================
  // Register file model
  // ==========================================================================
  // Two-cycle ack. Only ID (read only) and SCRATCH are mapped.
  logic [31:0] scratch = '0;
  int          reg_delay = 0;
  logic        reg_served = 1'b0;

  always @(posedge clk_sys) begin
    reg_ack <= 1'b0;
    if ((reg_read || reg_write) && !reg_served) begin
      reg_delay <= reg_delay + 1;
      if (reg_delay == 1) begin
        reg_ack    <= 1'b1;
        reg_served <= 1'b1;
        reg_delay  <= 0;
        case (reg_addr)
          16'h0000: begin
            reg_rdata  <= ID_VALUE;
            reg_status <= reg_write ? 8'h03 : 8'h00;
          end
          16'h0008: begin
            if (reg_write)
              scratch <= reg_wdata;
            reg_rdata  <= reg_write ? reg_wdata : scratch;
            reg_status <= 8'h00;
          end
          default: begin
            reg_rdata  <= '0;
            reg_status <= 8'h01;
          end
        endcase
      end
    end
    if (!reg_read && !reg_write)
      reg_served <= 1'b0;
  end

  // ==========================================================================
  // Record groups
  // ==========================================================================
  logic [95:0] records [GROUPS][MAX_RECORDS];
  int          group_size [GROUPS];
  int          group_port [GROUPS];
  int          group_seen [GROUPS];

  initial begin
    group_size[0] = 3;
    group_size[1] = 120;
    group_size[2] = 4;
    group_size[3] = 1;
    group_size[4] = 7;
    group_size[5] = 2;
    for (int g = 0; g < GROUPS; g++) begin
      group_port[g] = g % 2;
      group_seen[g] = 0;
      for (int r = 0; r < MAX_RECORDS; r++)
        records[g][r] = {16'(g * 1000 + r), 16'(r * 7 + 3), 32'hA000_0000 + 32'(g * 65536 + r),
                         16'(r + 100), 8'(r % 200 + 1), 8'(g)};
    end
    // group 2 holds a marker, group 5 is sent while port 0 is paused
    records[2][1] = {48'h0000_1234_5678, 24'd3, 8'h04, 8'h00, 8'h00};
    group_port[5] = 1;
  end

  // Inputs change on the falling edge, so the transfer edge never races them.
  task automatic send_group(input int g);
    for (int r = 0; r < group_size[g]; r++) begin
      @(negedge clk_sys);
      out_record = records[g][r];
      out_last   = r == group_size[g] - 1;
      out_valid  = 1'b1;
      while (!out_ready)
        @(negedge clk_sys);
      @(posedge clk_sys);
      if (r % 5 == 4) begin
        @(negedge clk_sys);
        out_valid = 1'b0;
        repeat (3) @(posedge clk_sys);
      end
    end
    @(negedge clk_sys);
    out_valid = 1'b0;
  endtask

  // ==========================================================================
  // Expected frames
  // ==========================================================================
  logic [7:0] expect_bytes [2048];
  int         expect_length;

  function automatic logic [15:0] fold(input logic [31:0] sum);
    logic [31:0] value;
    value = sum;
    while (value[31:16] != 0)
      value = {16'd0, value[15:0]} + {16'd0, value[31:16]};
    return value[15:0];
  endfunction

  task automatic put(input int position, input logic [7:0] value);
    expect_bytes[position] = value;
  endtask

  task automatic put16(input int position, input logic [15:0] value);
    put(position, value[15:8]);
    put(position + 1, value[7:0]);
  endtask

  task automatic put32(input int position, input logic [31:0] value);
    put16(position, value[31:16]);
    put16(position + 2, value[15:0]);
  endtask

  task automatic put48(input int position, input logic [47:0] value);
    put16(position, value[47:32]);
    put32(position + 2, value[31:0]);
  endtask

  task automatic headers(input logic [47:0] dst_mac, input logic [47:0] src_mac,
                         input logic [31:0] src_ip, input logic [31:0] dst_ip,
                         input logic [15:0] src_port, input logic [15:0] dst_port,
                         input int payload, input logic udp_checksum);
    logic [31:0] sum;
    put48(0, dst_mac);
    put48(6, src_mac);
    put16(12, 16'h0800);
    put16(14, 16'h4500);
    put16(16, 16'(28 + payload));
    put32(18, 32'h0000_4000);
    put16(22, 16'h4011);
    put16(24, 16'h0000);
    put32(26, src_ip);
    put32(30, dst_ip);
    sum = 0;
    for (int i = 14; i < 34; i += 2)
      sum += {16'd0, expect_bytes[i], expect_bytes[i + 1]};
    put16(24, ~fold(sum));
    put16(34, src_port);
    put16(36, dst_port);
    put16(38, 16'(8 + payload));
    put16(40, 16'h0000);
    if (udp_checksum) begin
      sum = {16'd0, src_ip[31:16]} + {16'd0, src_ip[15:0]} + {16'd0, dst_ip[31:16]} +
            {16'd0, dst_ip[15:0]} + 32'd17 + 32'(8 + payload);
      for (int i = 34; i < 42 + payload; i += 2)
        sum += {16'd0, expect_bytes[i], (i + 1 < 42 + payload) ? expect_bytes[i + 1] : 8'h00};
      put16(40, ~fold(sum));
    end
  endtask

  task automatic finish_frame(input int length, input logic flip_fcs);
    logic [31:0] crc;
    expect_length = length < 60 ? 60 : length;
    for (int i = length; i < expect_length; i++)
      put(i, 8'h00);
    crc = ~crc_bytes(expect_bytes, expect_length);
    if (flip_fcs)
      crc[0] = ~crc[0];
    for (int k = 0; k < 4; k++)
      put(expect_length + k, crc[8 * k +: 8]);
    expect_length += 4;
  endtask

  task automatic build_data(input int g);
    int p;
    int n;
    logic marker;
    p = group_port[g];
    n = group_size[g];
    marker = 1'b0;
    for (int r = 0; r < n; r++) begin
      put32(58 + 12 * r, records[g][r][95:64]);
      put32(62 + 12 * r, records[g][r][63:32]);
      put32(66 + 12 * r, records[g][r][31:0]);
      if (records[g][r][15:8] == 8'h00)
        marker = 1'b1;
    end
    put16(42, 16'h4343);
    put(44, 8'h01);
    put(45, 8'(p));
    put32(46, 32'(g));
    put16(50, 16'(n));
    put16(52, {15'd0, marker});
    put32(54, 32'd0);
    headers(HOST_MAC, 48'h0243_4355_0000 + 48'(p), 32'hC0A8_0A0A + 32'(p), HOST_IP,
            16'hCC00, 16'hCC00 + 16'(p), 16 + 12 * n, 1'b0);
    finish_frame(58 + 12 * n, 1'b0);
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================
  // A request is kept as opcode, address and data per operation, with the
  // reply data and status the register model will give.
  typedef struct {
    int          count;
    logic [31:0] tag;
    logic [15:0] host_port;
    logic [7:0]  opcode  [64];
    logic [15:0] address [64];
    logic [31:0] value   [64];
    logic [7:0]  status  [64];
    logic [31:0] result  [64];
  } request_t;

  request_t request_a;
  request_t request_b;

  task automatic add_op(inout request_t request, input logic [7:0] opcode, input logic [15:0] address,
                        input logic [31:0] value, input logic [7:0] status, input logic [31:0] result);
    request.opcode[request.count]  = opcode;
    request.address[request.count] = address;
    request.value[request.count]   = value;
    request.status[request.count]  = status;
    request.result[request.count]  = result;
    request.count++;
  endtask

  // Builds the request (reply = 0) or the expected reply (reply = 1).
  task automatic build_request(input request_t request, input int port, input logic reply,
                               input int claimed, input logic udp_checksum, input logic flip_fcs);
    int payload;
    payload = 8 + 8 * request.count;
    put16(42, 16'h4352);
    put(44, 8'h01);
    put(45, 8'(claimed));
    put32(46, request.tag);
    for (int k = 0; k < request.count; k++) begin
      put(50 + 8 * k, request.opcode[k]);
      put(51 + 8 * k, reply ? request.status[k] : 8'h00);
      put16(52 + 8 * k, request.address[k]);
      put32(54 + 8 * k, reply ? request.result[k] : request.value[k]);
    end
    if (reply)
      headers(HOST_MAC, 48'h0243_4355_0000 + 48'(port), 32'hC0A8_0A0A + 32'(port), HOST_IP,
              16'hCC01, request.host_port, payload, 1'b0);
    else
      headers(48'h0243_4355_0000 + 48'(port), HOST_MAC, HOST_IP, 32'hC0A8_0A0A + 32'(port),
              request.host_port, 16'hCC01, payload, udp_checksum);
    finish_frame(42 + payload, flip_fcs);
  endtask

  task automatic build_arp(input int port, input logic reply);
    put48(0, reply ? HOST_MAC : 48'hFFFF_FFFF_FFFF);
    put48(6, reply ? 48'h0243_4355_0000 + 48'(port) : HOST_MAC);
    put16(12, 16'h0806);
    put32(14, 32'h0001_0800);
    put32(18, {16'h0604, reply ? 16'h0002 : 16'h0001});
    if (reply) begin
      put48(22, 48'h0243_4355_0000 + 48'(port));
      put32(28, 32'hC0A8_0A0A + 32'(port));
      put48(32, HOST_MAC);
      put32(38, HOST_IP);
    end else begin
      put48(22, HOST_MAC);
      put32(28, HOST_IP);
      put48(32, 48'd0);
      put32(38, 32'hC0A8_0A0A + 32'(port));
    end
    finish_frame(42, 1'b0);
  endtask

  task automatic build_pause(input logic [15:0] quanta);
    put48(0, 48'h0180_C200_0001);
    put48(6, HOST_MAC);
    put16(12, 16'h8808);
    put16(14, 16'h0001);
    put16(16, quanta);
    finish_frame(18, 1'b0);
  endtask

  // ==========================================================================
  // Receive drivers
  // ==========================================================================
  logic [7:0] send_bytes [2][2048];
  int         send_length [2];

  task automatic load_send(input int port);
    for (int i = 0; i < expect_length; i++)
      send_bytes[port][i] = expect_bytes[i];
    send_length[port] = expect_length;
  endtask

  task automatic send_rx0;
    for (int i = 0; i < 8 + send_length[0]; i++) begin
      @(negedge clk_rx0);
      rx_dv[0]   = 1'b1;
      rx_data[0] = (i < 7) ? 8'h55 : (i == 7) ? 8'hD5 : send_bytes[0][i - 8];
    end
    @(negedge clk_rx0);
    rx_dv[0] = 1'b0;
    repeat (12) @(negedge clk_rx0);
  endtask

  task automatic send_rx1;
    for (int i = 0; i < 8 + send_length[1]; i++) begin
      @(negedge clk_rx1);
      rx_dv[1]   = 1'b1;
      rx_data[1] = (i < 7) ? 8'h55 : (i == 7) ? 8'hD5 : send_bytes[1][i - 8];
    end
    @(negedge clk_rx1);
    rx_dv[1] = 1'b0;
    repeat (12) @(negedge clk_rx1);
  endtask

  // ==========================================================================
  // Transmit monitors
  // ==========================================================================
  logic [7:0] seen_bytes [2][2048];
  int         seen_length [2] = '{0, 0};
  int         gap [2] = '{100, 100};
  int         flip_byte = -1;
  int         data_frames [2] = '{0, 0};
  int         replies [2] = '{0, 0};
  int         arp_frames [2] = '{0, 0};
  int         last_sequence [2] = '{-1, -1};
  logic [1:0] tx_en_last = '0;
  int         paused_cycles [2] = '{0, 0};

  task automatic compare(input int port, input string what);
    logic [7:0] frame [2048];
    int length;
    length = seen_length[port] - 8;
    for (int i = 0; i < length; i++)
      frame[i] = seen_bytes[port][i + 8];
    if (crc_bytes(frame, length) != CRC_RESIDUE)
      fail($sformatf("port %0d %s: FCS does not check", port, what));
    if (length != expect_length)
      fail($sformatf("port %0d %s: %0d bytes, expected %0d", port, what, length, expect_length));
    for (int i = 0; i < length && i < expect_length; i++)
      if (frame[i] !== expect_bytes[i]) begin
        fail($sformatf("port %0d %s: byte %0d is %02x, expected %02x", port, what, i,
                       frame[i], expect_bytes[i]));
        for (int j = 0; j < length; j++)
          $write("%02x%s", frame[j], (j % 16 == 15) ? "\n" : " ");
        $write("\n");
        break;
      end
  endtask

  task automatic check_frame(input int port);
    logic [15:0] ether_type;
    logic [15:0] source_port;
    int          sequence_number;
    for (int i = 0; i < 8; i++)
      if (seen_bytes[port][i] !== ((i == 7) ? 8'hD5 : 8'h55))
        fail($sformatf("port %0d: preamble byte %0d is %02x", port, i, seen_bytes[port][i]));
    ether_type  = {seen_bytes[port][20], seen_bytes[port][21]};
    source_port = {seen_bytes[port][42], seen_bytes[port][43]};
    if (ether_type == 16'h0806) begin
      build_arp(port, 1'b1);
      compare(port, "ARP reply");
      arp_frames[port]++;
    end else if (ether_type == 16'h0800 && source_port == 16'hCC00) begin
      sequence_number = int'({seen_bytes[port][54], seen_bytes[port][55],
                              seen_bytes[port][56], seen_bytes[port][57]});
      if (sequence_number < 0 || sequence_number >= GROUPS) begin
        fail($sformatf("port %0d: data packet with sequence %0d", port, sequence_number));
      end else begin
        if (group_port[sequence_number] != port)
          fail($sformatf("group %0d left on port %0d", sequence_number, port));
        if (sequence_number <= last_sequence[port])
          fail($sformatf("port %0d: sequence %0d after %0d", port, sequence_number,
                         last_sequence[port]));
        last_sequence[port] = sequence_number;
        group_seen[sequence_number]++;
        build_data(sequence_number);
        compare(port, $sformatf("data packet %0d", sequence_number));
      end
      data_frames[port]++;
    end else if (ether_type == 16'h0800 && source_port == 16'hCC01) begin
      if (port == 1)
        build_request(request_a, 1, 1'b1, request_a.count, 1'b0, 1'b0);
      else
        build_request(request_b, 0, 1'b1, request_b.count, 1'b0, 1'b0);
      compare(port, "register reply");
      replies[port]++;
    end else begin
      fail($sformatf("port %0d: unknown frame type %04x", port, ether_type));
    end
  endtask

  for (genvar p = 0; p < 2; p++) begin : g_monitor
    always @(posedge clk_sys) begin
      if (tx_en[p]) begin
        seen_bytes[p][seen_length[p]] = (p == 0 && seen_length[p] == flip_byte) ?
                                        tx_data[p] ^ 8'h01 : tx_data[p];
        seen_length[p]++;
        if (!tx_en_last[p] && gap[p] < 12)
          fail($sformatf("port %0d: gap of %0d bytes", p, gap[p]));
        if (!tx_en_last[p] && paused_cycles[p] > 4)
          fail($sformatf("port %0d: frame started during a pause", p));
        gap[p] = 0;
      end else begin
        if (tx_en_last[p]) begin
          check_frame(p);
          seen_length[p] = 0;
        end
        gap[p]++;
      end
      tx_en_last[p]  <= tx_en[p];
      paused_cycles[p] = port_paused[p] ? paused_cycles[p] + 1 : 0;
      if (tx_er[p])
        fail($sformatf("port %0d: tx_er asserted", p));
    end
  end

  // ==========================================================================
  // Counter events
  // ==========================================================================
  int packets [2]   = '{0, 0};
  int sent [2]      = '{0, 0};
  int good [2]      = '{0, 0};
  int bad [2]       = '{0, 0};
  int pauses [2]    = '{0, 0};
  int quanta [2]    = '{0, 0};
  int executed [2]  = '{0, 0};
  int malformed [2] = '{0, 0};
  int arps [2]      = '{0, 0};

  always @(posedge clk_sys) begin
    for (int p = 0; p < 2; p++) begin
      packets[p]   += int'(count_data_packets[p]);
      sent[p]      += int'(count_records[p]);
      good[p]      += int'(count_frames_good[p]);
      bad[p]       += int'(count_fcs_errors[p]);
      pauses[p]    += int'(count_pause_frames[p]);
      quanta[p]    += int'(count_pause_quanta[p]);
      executed[p]  += int'(count_requests[p]);
      malformed[p] += int'(count_malformed[p]);
      arps[p]      += int'(count_arp_replies[p]);
    end
  end

  task automatic expect_count(input string name, input int port, input int value, input int wanted);
    if (value != wanted)
      fail($sformatf("port %0d counter %s is %0d, expected %0d", port, name, value, wanted));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    void'($value$plusargs("flip_byte=%d", flip_byte));

    request_a.count     = 0;
    request_a.tag       = 32'hCAFE_0001;
    request_a.host_port = 16'h9000;
    add_op(request_a, 8'h01, 16'h0000, 32'h0,          8'h00, ID_VALUE);
    add_op(request_a, 8'h02, 16'h0008, 32'h1234_5678, 8'h00, 32'h1234_5678);
    add_op(request_a, 8'h01, 16'h0008, 32'h0,          8'h00, 32'h1234_5678);
    add_op(request_a, 8'h01, 16'h0100, 32'h0,          8'h01, 32'h0);
    add_op(request_a, 8'h07, 16'h0008, 32'h5555_5555, 8'h05, 32'h0);
    add_op(request_a, 8'h01, 16'h0006, 32'h0,          8'h06, 32'h0);
    add_op(request_a, 8'h02, 16'h0000, 32'h0000_0005, 8'h03, ID_VALUE);

    request_b.count     = 0;
    request_b.tag       = 32'h0000_00B0;
    request_b.host_port = 16'h9001;
    add_op(request_b, 8'h01, 16'h0008, 32'h0, 8'h00, 32'h1234_5678);

    repeat (20) @(posedge clk_sys);
    sys_rst <= 1'b0;
    rx_rst  <= 2'b00;
    repeat (40) @(posedge clk_sys);

    // five groups alternate between the ports
    fork
      for (int g = 0; g < 5; g++)
        send_group(g);
      begin
        build_request(request_a, 1, 1'b0, request_a.count, 1'b1, 1'b0);
        load_send(1);
        send_rx1();
        build_request(request_a, 1, 1'b0, request_a.count, 1'b1, 1'b1);
        load_send(1);
        send_rx1();
      end
      begin
        build_arp(0, 1'b0);
        load_send(0);
        send_rx0();
        build_request(request_a, 0, 1'b0, request_a.count + 1, 1'b0, 1'b0);
        load_send(0);
        send_rx0();
      end
    join

    // the second request reads SCRATCH after the first has written it
    wait (replies[1] == 1);
    build_request(request_b, 0, 1'b0, request_b.count, 1'b0, 1'b0);
    load_send(0);
    send_rx0();
    wait (replies[0] == 1);

    // a group offered during a pause of port 0 goes to port 1
    build_pause(16'd100);
    load_send(0);
    send_rx0();
    wait (port_paused[0]);
    send_group(5);
    wait (!port_paused[0]);

    fork
      begin
        wait (group_seen[5] == 1 && data_frames[0] + data_frames[1] == GROUPS);
        repeat (100) @(posedge clk_sys);
      end
      begin
        #(TIMEOUT_NS);
        fail("time-out");
      end
    join_any

    for (int g = 0; g < GROUPS; g++)
      if (group_seen[g] != 1)
        fail($sformatf("group %0d seen %0d times", g, group_seen[g]));
    expect_count("data packets", 0, packets[0], 3);
    expect_count("data packets", 1, packets[1], 3);
    expect_count("records", 0, sent[0], 3 + 4 + 7);
    expect_count("records", 1, sent[1], 120 + 1 + 2);
    expect_count("frames good", 0, good[0], 4);
    expect_count("frames good", 1, good[1], 1);
    expect_count("FCS errors", 0, bad[0], 0);
    expect_count("FCS errors", 1, bad[1], 1);
    expect_count("PAUSE frames", 0, pauses[0], 1);
    expect_count("PAUSE quanta", 0, quanta[0], 100);
    expect_count("requests", 0, executed[0], 1);
    expect_count("requests", 1, executed[1], 1);
    expect_count("malformed", 0, malformed[0], 1);
    expect_count("ARP replies", 0, arps[0], 1);
    expect_count("replies seen", 0, replies[0], 1);
    expect_count("replies seen", 1, replies[1], 1);
    expect_count("ARP frames seen", 0, arp_frames[0], 1);
    if (!rx_clock_running[0] || !rx_clock_running[1])
      fail("receive clock not seen running");
    if (!requests_idle)
      fail($sformatf("requests not idle at the end, slots %0d %0d %0d %0d",
                     dut.requests.slot_state[0][0], dut.requests.slot_state[0][1],
                     dut.requests.slot_state[1][0], dut.requests.slot_state[1][1]));

    if (errors == 0)
      $display("PASS eth_smoke");
    else
      $display("FAIL eth_smoke: %0d errors", errors);
    $finish;
  end

endmodule
