// ============================================================================
// eth_unit.sv  --  two Gigabit ports, UDP senders, register requests
// ============================================================================
module eth_unit
  import eth_pkg::*;
(
  // ---------------------------------------------------------------- clk_sys
  input  logic                       clk_sys,
  input  logic                       sys_rst,

  // ---------------------------------------------------------------- GMII towards the I/O ring
  output logic [PORTS-1:0][7:0]      tx_data,
  output logic [PORTS-1:0]           tx_en,
  output logic [PORTS-1:0]           tx_er,

  input  logic [PORTS-1:0]           clk_rx,
  input  logic [PORTS-1:0]           rx_rst,
  input  logic [PORTS-1:0][7:0]      rx_data,
  input  logic [PORTS-1:0]           rx_dv,
  input  logic [PORTS-1:0]           rx_er,

  // ---------------------------------------------------------------- record groups
  input  logic [95:0]                out_record,
  input  logic                       out_last,
  input  logic                       out_valid,
  output logic                       out_ready,

  // ---------------------------------------------------------------- register file
  input  port_config_t [PORTS-1:0]   port_settings,
  output logic [15:0]                reg_addr,
  output logic [31:0]                reg_wdata,
  output logic                       reg_write,
  output logic                       reg_read,
  input  logic [31:0]                reg_rdata,
  input  logic [7:0]                 reg_status,
  input  logic                       reg_ack,

  // ---------------------------------------------------------------- management
  input  logic [PORTS-1:0]           mdio_start,
  input  logic [31:0]                mdio_command,
  output logic [PORTS-1:0]           mdio_busy,
  output logic [PORTS-1:0][15:0]     mdio_data,
  output logic [PORTS-1:0]           mdio_clock,
  output logic [PORTS-1:0]           mdio_out,
  output logic [PORTS-1:0]           mdio_enable,
  input  logic [PORTS-1:0]           mdio_in,

  output logic [PORTS-1:0]           port_paused,
  output logic [PORTS-1:0]           rx_clock_running,
  output logic                       requests_idle,

  // ---------------------------------------------------------------- counter events
  output logic [PORTS-1:0]           count_data_packets,
  output logic [PORTS-1:0][6:0]      count_records,
  output logic [PORTS-1:0]           count_frames_good,
  output logic [PORTS-1:0]           count_fcs_errors,
  output logic [PORTS-1:0]           count_pause_frames,
  output logic [PORTS-1:0][15:0]     count_pause_quanta,
  output logic [PORTS-1:0]           count_requests,
  output logic [PORTS-1:0]           count_malformed,
  output logic [PORTS-1:0]           count_arp_replies
);

  port_config_t [PORTS-1:0]          settings;

  logic [PORTS-1:0]                  slot_write_enable;
  logic [PORTS-1:0][SLOT_WORDS_W:0]  slot_write_address;
  logic [PORTS-1:0][31:0]            slot_write_data;
  logic [PORTS-1:0]                  commit;
  logic [PORTS-1:0]                  commit_slot;
  logic [PORTS-1:0][6:0]             commit_count;
  logic [PORTS-1:0]                  slot_free_valid;
  logic [PORTS-1:0]                  slot_free;

  logic [PORTS-1:0]                  reply_ready;
  logic [PORTS-1:0]                  reply_slot;
  logic [PORTS-1:0][6:0]             reply_count;
  logic [PORTS-1:0]                  reply_start;
  logic [PORTS-1:0]                  reply_started_slot;
  logic [PORTS-1:0]                  reply_done;
  logic [PORTS-1:0]                  reply_read_enable;
  logic [PORTS-1:0][SLOT_WORDS_W:0]  reply_read_address;
  logic [PORTS-1:0][31:0]            reply_read_data;

  logic [PORTS-1:0]                  port_open;
  logic [PORTS-1:0]                  group_space;
  logic [PORTS-1:0]                  group_write_enable;
  logic [GROUP_WORDS_W-1:0]          group_write_address;
  logic [31:0]                       group_write_data;
  logic [PORTS-1:0]                  group_close;
  logic [6:0]                        group_count;
  logic [31:0]                       group_sequence;
  logic                              group_marker;

  logic [PORTS-1:0]                  parser_busy;
  logic [PORTS-1:0][STAMP_W-1:0]     frame_stamp;
  logic [PORTS-1:0]                  frame_pending;
  logic [STAMP_W-1:0]                stamp_count;
  logic [STAMP_W-1:0]                stamp_gray;
  logic [PORTS-1:0]                  transmit_active;

  // ==========================================================================
  // FCS time stamps
  // ==========================================================================
  initial stamp_count = '0;
  initial stamp_gray  = '0;

  always_ff @(posedge clk_sys) begin
    stamp_count <= stamp_count + 1'b1;
    stamp_gray  <= stamp_count ^ (stamp_count >> 1);
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic        frame_start;
    logic        frame_good;
    logic        frame_truncated;
    logic        byte_valid;
    logic [7:0]  byte_data;
    logic        frame_end;
    logic        pause_load;
    logic [15:0] pause_quanta;
    logic        arp_load;
    logic [47:0] arp_mac;
    logic [31:0] arp_ip;

    // Settings change only between frames of this port and while no reply is
    // owed, so a reply leaves with the addresses its request arrived on. The
    // enable is a cycle late, which is safe because port_settings changes only
    // by a register write, and its request holds the enable low until the
    // reply has left.
    logic settings_open;

    always_ff @(posedge clk_sys)
      settings_open <= !transmit_active[p] && !parser_busy[p] && requests_idle;

    always_ff @(posedge clk_sys)
      if (sys_rst || settings_open)
        settings[p] <= port_settings[p];

    eth_rx_buffer receive_buffer (
      .rx_clk          (clk_rx[p]),
      .rx_rst          (rx_rst[p]),
      .rx_data         (rx_data[p]),
      .rx_dv           (rx_dv[p]),
      .rx_er           (rx_er[p]),
      .clk             (clk_sys),
      .rst             (sys_rst),
      .stamp_gray      (stamp_gray),
      .frame_start     (frame_start),
      .frame_good      (frame_good),
      .frame_truncated (frame_truncated),
      .frame_stamp     (frame_stamp[p]),
      .frame_pending   (frame_pending[p]),
      .byte_valid      (byte_valid),
      .byte_data       (byte_data),
      .frame_end       (frame_end),
      .clock_running   (rx_clock_running[p])
    );

    eth_rx_parse parser (
      .clk                (clk_sys),
      .rst                (sys_rst),
      .settings           (settings[p]),
      .frame_start        (frame_start),
      .frame_good         (frame_good),
      .frame_truncated    (frame_truncated),
      .byte_valid         (byte_valid),
      .byte_data          (byte_data),
      .frame_end          (frame_end),
      .slot_free_valid    (slot_free_valid[p]),
      .slot_free          (slot_free[p]),
      .slot_write_enable  (slot_write_enable[p]),
      .slot_write_address (slot_write_address[p]),
      .slot_write_data    (slot_write_data[p]),
      .commit             (commit[p]),
      .commit_slot        (commit_slot[p]),
      .commit_count       (commit_count[p]),
      .pause_load         (pause_load),
      .pause_quanta       (pause_quanta),
      .arp_load           (arp_load),
      .arp_mac            (arp_mac),
      .arp_ip             (arp_ip),
      .count_good         (count_frames_good[p]),
      .count_bad          (count_fcs_errors[p]),
      .count_malformed    (count_malformed[p]),
      .busy               (parser_busy[p])
    );

    eth_tx #(.PORT_NUMBER(8'(p))) transmitter (
      .clk                 (clk_sys),
      .rst                 (sys_rst),
      .settings            (settings[p]),
      .pause_load          (pause_load),
      .pause_quanta        (pause_quanta),
      .paused              (port_paused[p]),
      .group_space         (group_space[p]),
      .group_write_enable  (group_write_enable[p]),
      .group_write_address (group_write_address),
      .group_write_data    (group_write_data),
      .group_close         (group_close[p]),
      .group_count         (group_count),
      .group_sequence      (group_sequence),
      .group_marker        (group_marker),
      .reply_ready         (reply_ready[p]),
      .reply_slot          (reply_slot[p]),
      .reply_count         (reply_count[p]),
      .reply_start         (reply_start[p]),
      .reply_started_slot  (reply_started_slot[p]),
      .reply_done          (reply_done[p]),
      .reply_read_enable   (reply_read_enable[p]),
      .reply_read_address  (reply_read_address[p]),
      .reply_read_data     (reply_read_data[p]),
      .arp_load            (arp_load),
      .arp_mac             (arp_mac),
      .arp_ip              (arp_ip),
      .tx_data             (tx_data[p]),
      .tx_en               (tx_en[p]),
      .tx_er               (tx_er[p]),
      .count_data_packets  (count_data_packets[p]),
      .count_records       (count_records[p]),
      .count_arp_replies   (count_arp_replies[p]),
      .active              (transmit_active[p])
    );

    assign count_pause_frames[p] = pause_load;
    assign count_pause_quanta[p] = pause_load ? pause_quanta : 16'd0;
    assign port_open[p]          = group_space[p] && settings[p].data_enable;
  end

  // ==========================================================================
  // Requests and records
  // ==========================================================================
  eth_requests requests (
    .clk                (clk_sys),
    .rst                (sys_rst),
    .slot_write_enable  (slot_write_enable),
    .slot_write_address (slot_write_address),
    .slot_write_data    (slot_write_data),
    .commit             (commit),
    .commit_slot        (commit_slot),
    .commit_count       (commit_count),
    .frame_stamp        (frame_stamp),
    .frame_pending      (frame_pending),
    .frame_busy         (parser_busy),
    .slot_free_valid    (slot_free_valid),
    .slot_free          (slot_free),
    .reply_ready        (reply_ready),
    .reply_slot         (reply_slot),
    .reply_count        (reply_count),
    .reply_start        (reply_start),
    .reply_started_slot (reply_started_slot),
    .reply_done         (reply_done),
    .reply_read_enable  (reply_read_enable),
    .reply_read_address (reply_read_address),
    .reply_read_data    (reply_read_data),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_write          (reg_write),
    .reg_read           (reg_read),
    .reg_rdata          (reg_rdata),
    .reg_status         (reg_status),
    .reg_ack            (reg_ack),
    .count_requests     (count_requests),
    .requests_idle      (requests_idle)
  );

  eth_dispatch dispatch (
    .clk                 (clk_sys),
    .rst                 (sys_rst),
    .out_record          (out_record),
    .out_last            (out_last),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .port_open           (port_open),
    .port_paused         (port_paused),
    .group_write_enable  (group_write_enable),
    .group_write_address (group_write_address),
    .group_write_data    (group_write_data),
    .group_close         (group_close),
    .group_count         (group_count),
    .group_sequence      (group_sequence),
    .group_marker        (group_marker)
  );

  eth_mdio management (
    .clk         (clk_sys),
    .rst         (sys_rst),
    .start       (mdio_start),
    .command     (mdio_command),
    .busy        (mdio_busy),
    .read_data   (mdio_data),
    .mdc         (mdio_clock),
    .mdio_out    (mdio_out),
    .mdio_enable (mdio_enable),
    .mdio_in     (mdio_in)
  );

endmodule
