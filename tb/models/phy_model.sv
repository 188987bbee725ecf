// ============================================================================
// phy_model.sv  --  RGMII PHY and host for one Ethernet port
// ============================================================================
`timescale 1ps/1ps

module phy_model
  import line_code_pkg::*;
#(
  parameter int          PORT      = 0,
  parameter logic [47:0] HOST_MAC  = 48'h0248_4F53_5400,
  parameter logic [31:0] HOST_IP   = 32'hC0A8_0A01,
  parameter logic [15:0] HOST_PORT = 16'hCC10
) (
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl
);

  localparam logic [47:0] DEVICE_MAC  = 48'h0243_4355_0000 + 48'(PORT);
  localparam logic [31:0] DEVICE_IP   = 32'hC0A8_0A0A + 32'(PORT);
  localparam logic [15:0] DATA_PORT   = 16'hCC00;
  localparam logic [15:0] REG_PORT    = 16'hCC01;
  localparam int          FRAME_MAX   = 2048;

  // Receive clock offset against 125 MHz in ppm, set before the clock starts.
  real ppm     = 0.0;
  bit  running = 1'b0;
  int  errors  = 0;

  task automatic fail(input string reason);
    errors++;
    if (errors <= 20)
      $display("phy_model %0d: %s (at %0t ps)", PORT, reason, $time);
  endtask

  // ==========================================================================
  // Device transmit: RGMII in, frames rebuilt
  // ==========================================================================
  logic [3:0] low_nibble;
  logic       enable_rise;
  logic [7:0] frame [FRAME_MAX];
  int         frame_length = 0;
  bit         frame_error  = 1'b0;

  // A damaged frame proves that the FCS check can fail.
  bit corrupt_next    = 1'b0;
  int frames_seen     = 0;
  int fcs_errors      = 0;
  int data_packets    = 0;
  int records_seen    = 0;
  int markers_seen    = 0;
  int replies_seen    = 0;
  int other_frames    = 0;
  int arp_replies     = 0;
  int record_file     = 0;

  always @(posedge txc) begin
    low_nibble  <= txd;
    enable_rise <= tx_ctl;
  end

  always @(negedge txc) begin
    if (enable_rise) begin
      if (frame_length < FRAME_MAX)
        frame[frame_length] = {txd, low_nibble};
      frame_length++;
      if (tx_ctl != enable_rise)
        frame_error = 1'b1;
    end else if (frame_length > 0) begin
      frame_done();
      frame_length = 0;
      frame_error  = 1'b0;
    end
  end

  function automatic logic [15:0] half_word(input int at);
    return {frame[at], frame[at + 1]};
  endfunction

  function automatic logic [31:0] full_word(input int at);
    return {frame[at], frame[at + 1], frame[at + 2], frame[at + 3]};
  endfunction

  function automatic logic [15:0] ip_checksum(input int at);
    logic [31:0] sum;
    sum = '0;
    for (int i = 0; i < 20; i += 2)
      sum += 32'(half_word(at + i));
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  // Offsets below count from the first byte after the SFD.
  localparam int START = 8;
  localparam int IP    = START + 14;
  localparam int UDP   = IP + 20;
  localparam int BODY  = UDP + 8;

  task automatic frame_done();
    logic [31:0] crc;
    int          length;
    frames_seen++;
    length = frame_length - START;

    // preamble, SFD and FCS
    for (int i = 0; i < 7; i++)
      if (frame[i] != 8'h55) begin
        fail("preamble damaged");
        return;
      end
    if (frame[7] != 8'hD5) begin
      fail("no SFD");
      return;
    end
    if (length < 64 || frame_length > FRAME_MAX) begin
      fail($sformatf("frame of %0d bytes", length));
      return;
    end
    if (corrupt_next) begin
      frame[START + 20] ^= 8'h10;
      corrupt_next = 1'b0;
    end
    crc = '1;
    for (int i = START; i < frame_length; i++)
      crc = crc32_byte(crc, frame[i]);
    if (crc != 32'hDEBB_20E3 || frame_error) begin
      fcs_errors++;
      $display("phy_model %0d: frame with a bad FCS or TX_ER (at %0t ps)", PORT, $time);
      return;
    end

    // ARP reply to the host's request
    if (half_word(START + 12) == 16'h0806) begin
      if ({frame[START], frame[START+1], frame[START+2], frame[START+3], frame[START+4], frame[START+5]} != HOST_MAC ||
          half_word(START + 20) != 16'h0002 || full_word(START + 28) != DEVICE_IP ||
          {half_word(START + 22), full_word(START + 24)} != DEVICE_MAC || full_word(START + 38) != HOST_IP)
        fail("ARP reply fields");
      arp_replies++;
      return;
    end

    // addresses and headers
    if ({frame[START], frame[START+1], frame[START+2], frame[START+3], frame[START+4], frame[START+5]} != HOST_MAC ||
        half_word(START + 12) != 16'h0800 || frame[IP] != 8'h45 || frame[IP + 9] != 8'h11 ||
        full_word(IP + 12) != DEVICE_IP || full_word(IP + 16) != HOST_IP) begin
      other_frames++;
      fail("frame not addressed as a UDP packet to the host");
      return;
    end
    if (ip_checksum(IP) != 16'h0000)
      fail("IPv4 header checksum");
    if (int'(half_word(IP + 2)) != int'(half_word(UDP + 4)) + 20)
      fail("IPv4 and UDP lengths disagree");

    if (half_word(UDP) == DATA_PORT)
      data_packet(int'(half_word(UDP + 4)) - 8);
    else if (half_word(UDP) == REG_PORT && half_word(UDP + 2) == HOST_PORT)
      register_reply(int'(half_word(UDP + 4)) - 8);
    else begin
      other_frames++;
      fail($sformatf("UDP from port %h", half_word(UDP)));
    end
  endtask

  // ---------------------------------------------------------------- data packets
  task automatic data_packet(input int payload);
    int          count;
    bit          marker_flag;
    logic [95:0] record;
    count = int'(half_word(BODY + 8));
    data_packets++;
    if (half_word(BODY) != 16'h4343 || frame[BODY + 2] != 8'd1 || frame[BODY + 3] != 8'(PORT))
      fail("data packet header");
    if (count < 1 || count > 120 || payload != 16 + 12 * count)
      fail($sformatf("data packet of %0d records in %0d bytes", count, payload));
    if (full_word(BODY + 12) != 32'h0 || frame[BODY + 10] != 8'h00 || frame[BODY + 11][7:1] != 7'h0)
      fail("data packet spare bits");
    if (record_file != 0)
      $fdisplay(record_file, "packet %0d %0d %0d %0t", full_word(BODY + 4), PORT, count, $time);
    marker_flag = 1'b0;
    for (int r = 0; r < count && BODY + 16 + 12 * r + 11 < frame_length; r++) begin
      for (int b = 0; b < 12; b++)
        record[95 - 8 * b -: 8] = frame[BODY + 16 + 12 * r + b];
      if (record[15:8] == 8'h00) begin
        marker_flag = 1'b1;
        markers_seen++;
        if (record_file != 0) $fdisplay(record_file, "marker %h", record);
      end else begin
        records_seen++;
        if (record_file != 0) $fdisplay(record_file, "record %h", record);
      end
    end
    if (marker_flag != frame[BODY + 11][0])
      fail("marker flag of a data packet");
    if (record_file != 0)
      $fflush(record_file);
  endtask

  task automatic open_records(input string file_name);
    record_file = $fopen(file_name, "w");
    if (record_file == 0)
      fail({"cannot write ", file_name});
  endtask

  task automatic close_records();
    if (record_file != 0)
      $fclose(record_file);
    record_file = 0;
  endtask

  // ---------------------------------------------------------------- register replies
  logic [31:0] reply_tag = '0;
  int          reply_count = 0;
  logic [7:0]  reply_status [64];
  logic [31:0] reply_data [64];
  logic [15:0] reply_address [64];

  task automatic register_reply(input int payload);
    reply_count = int'(frame[BODY + 3]);
    if (half_word(BODY) != 16'h4352 || frame[BODY + 2] != 8'd1 || payload != 8 + 8 * reply_count)
      fail("register reply header");
    reply_tag = full_word(BODY + 4);
    for (int k = 0; k < reply_count && k < 64; k++) begin
      reply_status[k]  = frame[BODY + 9 + 8 * k];
      reply_address[k] = half_word(BODY + 10 + 8 * k);
      reply_data[k]    = full_word(BODY + 12 + 8 * k);
    end
    replies_seen++;
  endtask

  // ==========================================================================
  // Device receive: frames out on the PHY's own clock
  // ==========================================================================
  logic [7:0] tx_bytes [$];
  int         tx_lengths [$];
  int         requests_sent = 0;
  int         pauses_sent   = 0;

  // One frame from destination MAC to payload. Padding, FCS and preamble
  // are added here.
  task automatic queue_frame(input logic [7:0] body [$]);
    logic [31:0] crc;
    while (body.size() < 60)
      body.push_back(8'h00);
    crc = '1;
    foreach (body[i])
      crc = crc32_byte(crc, body[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++)
      body.push_back(crc[8 * i +: 8]);
    tx_lengths.push_back(body.size());
    foreach (body[i])
      tx_bytes.push_back(body[i]);
  endtask

  function automatic void push_bytes(ref logic [7:0] body [$], input logic [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--)
      body.push_back(value[8 * i +: 8]);
  endfunction

  // ---------------------------------------------------------------- register requests
  logic [7:0]  request_opcode  [64];
  logic [15:0] request_address [64];
  logic [31:0] request_data    [64];

  task automatic send_request(input int count, input logic [31:0] tag);
    logic [7:0]  body [$];
    logic [31:0] sum;
    int          udp_length;
    udp_length = 8 + 8 + 8 * count;
    push_bytes(body, 64'(DEVICE_MAC), 6);
    push_bytes(body, 64'(HOST_MAC), 6);
    push_bytes(body, 64'h0800, 2);

    // IPv4 header, checksum filled in below
    push_bytes(body, 64'h4500, 2);
    push_bytes(body, 64'(udp_length + 20), 2);
    push_bytes(body, 64'(requests_sent), 2);
    push_bytes(body, 64'h4000, 2);
    push_bytes(body, 64'h4011, 2);
    push_bytes(body, 64'h0000, 2);
    push_bytes(body, 64'(HOST_IP), 4);
    push_bytes(body, 64'(DEVICE_IP), 4);
    sum = '0;
    for (int i = 14; i < 34; i += 2)
      sum += 32'({body[i], body[i + 1]});
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    body[24] = ~sum[15:8];
    body[25] = ~sum[7:0];

    // UDP without checksum
    push_bytes(body, 64'(HOST_PORT), 2);
    push_bytes(body, 64'(REG_PORT), 2);
    push_bytes(body, 64'(udp_length), 2);
    push_bytes(body, 64'h0000, 2);

    push_bytes(body, 64'h4352, 2);
    push_bytes(body, 64'h01, 1);
    push_bytes(body, 64'(count), 1);
    push_bytes(body, 64'(tag), 4);
    for (int k = 0; k < count; k++) begin
      push_bytes(body, 64'(request_opcode[k]), 1);
      push_bytes(body, 64'h00, 1);
      push_bytes(body, 64'(request_address[k]), 2);
      push_bytes(body, 64'(request_data[k]), 4);
    end
    queue_frame(body);
    requests_sent++;
  endtask

  // ---------------------------------------------------------------- ARP request
  task automatic send_arp_request();
    logic [7:0] body [$];
    push_bytes(body, 64'hFFFF_FFFF_FFFF, 6);
    push_bytes(body, 64'(HOST_MAC), 6);
    push_bytes(body, 64'h0806, 2);
    push_bytes(body, 64'h0001_0800_0604_0001, 8);
    push_bytes(body, 64'(HOST_MAC), 6);
    push_bytes(body, 64'(HOST_IP), 4);
    push_bytes(body, 64'h0, 6);
    push_bytes(body, 64'(DEVICE_IP), 4);
    queue_frame(body);
  endtask

  // ---------------------------------------------------------------- PAUSE
  task automatic send_pause(input logic [15:0] quanta);
    logic [7:0] body [$];
    push_bytes(body, 64'h0180_C200_0001, 6);
    push_bytes(body, 64'(HOST_MAC), 6);
    push_bytes(body, 64'h8808, 2);
    push_bytes(body, 64'h0001, 2);
    push_bytes(body, 64'(quanta), 2);
    queue_frame(body);
    pauses_sent++;
  endtask

  // ---------------------------------------------------------------- receive clock
  // Data change a quarter period ahead of each edge, so they are centred on
  // the clock as a PHY with its receive clock delay set delivers them.
  logic [3:0] next_nibble;
  logic       next_control;

  initial begin
    rxc    = 1'b0;
    rxd    = 4'h0;
    rx_ctl = 1'b0;
  end

  initial begin : receive_clock
    real    period, origin;
    longint quarter;
    logic [7:0] value;
    logic       valid;
    int         left, gap;
    wait (running);
    period  = 8000.0 / (1.0 + ppm * 1.0e-6);
    origin  = $realtime;
    quarter = 0;
    left    = 0;
    gap     = 12;
    forever begin
      // quarter 0: low nibble, 1: rising edge, 2: high nibble, 3: falling edge
      quarter++;
      #(origin + real'(quarter) * period / 4.0 - $realtime);
      case (quarter % 4)
        0: begin
          valid = 1'b0;
          value = 8'h00;
          if (left > 0) begin
            valid = 1'b1;
            value = tx_bytes.pop_front();
            left--;
            if (left == 0)
              gap = 12;
          end else if (gap > 0) begin
            gap--;
          end else if (tx_lengths.size() > 0) begin
            left = tx_lengths.pop_front();
            for (int i = 0; i < 8; i++)
              tx_bytes.push_front(i == 0 ? 8'hD5 : 8'h55);
            left  += 8;
            valid = 1'b1;
            value = tx_bytes.pop_front();
            left--;
          end
          rxd          = value[3:0];
          rx_ctl       = valid;
          next_nibble  = value[7:4];
          next_control = valid;
        end
        1: rxc = 1'b1;
        2: begin
          rxd    = next_nibble;
          rx_ctl = next_control;
        end
        default: rxc = 1'b0;
      endcase
    end
  end

  task automatic start_clock(input real offset_ppm);
    ppm     = offset_ppm;
    running = 1'b1;
  endtask

endmodule
