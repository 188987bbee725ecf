// ============================================================================
// phy_harness_tb.sv  --  PHY models against the I/O ring and Ethernet unit
// ============================================================================
`timescale 1ps/1ps

module phy_harness_tb;
  import ccu_pkg::*;
  import eth_pkg::*;

  localparam logic [47:0] HOST_MAC = 48'h0248_4F53_5400;
  localparam logic [31:0] HOST_IP  = 32'hC0A8_0A01;
  localparam int          GROUPS   = 5;

  // ==========================================================================
  // I/O ring and Ethernet unit
  // ==========================================================================
  logic osc_25m = 1'b0;
  always #20_000 osc_25m = ~osc_25m;

  wire  [31:0]      sdram_dq;
  wire              eth0_mdio, eth1_mdio;
  wire  [1:0]       txc, tx_ctl, rxc, rx_ctl;
  wire  [1:0][3:0]  txd, rxd;

  logic clk_word_left, rst_word_left, clk_word_right, rst_word_right;
  logic clk_core, rst_core, clk_ref, rst_ref, clk_sys, rst_sys;
  logic clk_rx0, rst_rx0, clk_rx1, rst_rx1;
  logic pll_a_locked, pll_b_locked;
  logic [1:0][7:0] gmii_tx_data, gmii_rx_data;
  logic [1:0]      gmii_tx_enable, gmii_tx_error, gmii_rx_valid, gmii_rx_error;

  ccu_io ring (
    .osc_25m (osc_25m), .lane_p ('0), .ref_p (), .shutter_p (), .shutter_loop_p (2'b00),
    .ctl_sclk (), .ctl_mosi (), .ctl_miso (1'b0), .ctl_sel_n (), .chip_rst_n (),
    .eth0_txc (txc[0]), .eth0_txd (txd[0]), .eth0_tx_ctl (tx_ctl[0]), .eth0_rxc (rxc[0]),
    .eth0_rxd (rxd[0]), .eth0_rx_ctl (rx_ctl[0]), .eth0_mdc (), .eth0_mdio (eth0_mdio), .eth0_rst_n (),
    .eth1_txc (txc[1]), .eth1_txd (txd[1]), .eth1_tx_ctl (tx_ctl[1]), .eth1_rxc (rxc[1]),
    .eth1_rxd (rxd[1]), .eth1_rx_ctl (rx_ctl[1]), .eth1_mdc (), .eth1_mdio (eth1_mdio), .eth1_rst_n (),
    .sdram_clk (), .sdram_cke (), .sdram_cs_n (), .sdram_ras_n (), .sdram_cas_n (), .sdram_we_n (),
    .sdram_ba (), .sdram_a (), .sdram_dq (sdram_dq), .sdram_dqm (),
    .clk_word_left (clk_word_left), .rst_word_left (rst_word_left),
    .clk_word_right (clk_word_right), .rst_word_right (rst_word_right),
    .clk_core (clk_core), .rst_core (rst_core), .clk_ref (clk_ref), .rst_ref (rst_ref),
    .clk_sys (clk_sys), .rst_sys (rst_sys), .clk_rx0 (clk_rx0), .rst_rx0 (rst_rx0),
    .clk_rx1 (clk_rx1), .rst_rx1 (rst_rx1), .pll_a_locked (pll_a_locked), .pll_b_locked (pll_b_locked),
    .domain_reset_request (7'd0),
    .lane_bits (), .lane_delay_load_n ('1), .lane_delay_move ('0), .lane_delay_direction ('0),
    .lane_delay_cflag (), .loop_bits (), .loop_delay_load_n (2'b11), .loop_delay_move (2'b00),
    .loop_delay_direction (2'b00), .loop_delay_cflag (),
    .ref_bits ('0), .shutter_bits (2'b00),
    .chip_sclk (1'b0), .chip_mosi (1'b0), .chip_miso (), .chip_sel_n ('1), .chip_reset_n ('1),
    .gmii_tx_data (gmii_tx_data), .gmii_tx_enable (gmii_tx_enable), .gmii_tx_error (gmii_tx_error),
    .gmii_rx_data (gmii_rx_data), .gmii_rx_valid (gmii_rx_valid), .gmii_rx_error (gmii_rx_error),
    .mdio_clock ('0), .mdio_out ('0), .mdio_enable ('0), .mdio_in (), .phy_reset_n ('1),
    .mem_cke (1'b0), .mem_cs_n (1'b1), .mem_ras_n (1'b1), .mem_cas_n (1'b1), .mem_we_n (1'b1),
    .mem_ba ('0), .mem_a ('0), .mem_dqm ('1), .mem_dq_out ('0), .mem_dq_oe (1'b0), .mem_dq_in ()
  );

  port_config_t [1:0] port_settings;
  logic [95:0]  out_record = '0;
  logic         out_last   = 1'b0;
  logic         out_valid  = 1'b0;
  logic         out_ready;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata, reg_rdata = '0;
  logic         reg_write, reg_read, reg_ack = 1'b0;
  logic [7:0]   reg_status = '0;
  logic [1:0]   port_paused, rx_clock_running;
  logic         requests_idle;

  for (genvar p = 0; p < 2; p++) begin : g_settings
    assign port_settings[p].own_mac       = 48'h0243_4355_0000 + 48'(p);
    assign port_settings[p].own_ip        = 32'hC0A8_0A0A + 32'(p);
    assign port_settings[p].data_port     = 16'hCC00;
    assign port_settings[p].register_port = 16'hCC01;
    assign port_settings[p].dest_mac      = HOST_MAC + 48'(p);
    assign port_settings[p].dest_ip       = HOST_IP;
    assign port_settings[p].dest_port     = 16'hCC00;
    assign port_settings[p].data_enable   = 1'b1;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  eth_unit ethernet (
    .clk_sys (clk_sys), .sys_rst (rst_sys),
    .tx_data (gmii_tx_data), .tx_en (gmii_tx_enable), .tx_er (gmii_tx_error),
    .clk_rx ({clk_rx1, clk_rx0}), .rx_rst ({rst_rx1, rst_rx0}),
    .rx_data (gmii_rx_data), .rx_dv (gmii_rx_valid), .rx_er (gmii_rx_error),
    .out_record (out_record), .out_last (out_last), .out_valid (out_valid), .out_ready (out_ready),
    .port_settings (port_settings),
    .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_write (reg_write), .reg_read (reg_read),
    .reg_rdata (reg_rdata), .reg_status (reg_status), .reg_ack (reg_ack),
    .port_paused (port_paused), .rx_clock_running (rx_clock_running), .requests_idle (requests_idle),
    .count_data_packets (), .count_records (), .count_frames_good (), .count_fcs_errors (),
    .count_pause_frames (), .count_pause_quanta (), .count_requests (), .count_malformed (),
    .count_arp_replies ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // PHY models, one fast and one slow receive clock
  // ==========================================================================
  phy_model #(.PORT(0), .HOST_MAC(HOST_MAC))      phy0 (
    .txc (txc[0]), .txd (txd[0]), .tx_ctl (tx_ctl[0]), .rxc (rxc[0]), .rxd (rxd[0]), .rx_ctl (rx_ctl[0])
  );
  phy_model #(.PORT(1), .HOST_MAC(HOST_MAC + 1))  phy1 (
    .txc (txc[1]), .txd (txd[1]), .tx_ctl (tx_ctl[1]), .rxc (rxc[1]), .rxd (rxd[1]), .rx_ctl (rx_ctl[1])
  );

  // ==========================================================================
  // Register file stand-in: ID and SCRATCH
  // ==========================================================================
  logic [31:0] scratch = '0;

  always @(posedge clk_sys) begin
    reg_ack <= 1'b0;
    if ((reg_read || reg_write) && !reg_ack) begin
      reg_ack <= 1'b1;
      case (reg_addr)
        16'h0000: begin
          reg_rdata  <= 32'h4343_5530;
          reg_status <= reg_write ? 8'h03 : 8'h00;
        end
        16'h0008: begin
          if (reg_write) scratch <= reg_wdata;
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

  // ==========================================================================
  // Checks
  // ==========================================================================
  int failures = 0;

  task automatic fail(input string reason);
    failures++;
    $display("error: %s (at %0t ps)", reason, $time);
  endtask

  // One operation per request, answered on the port that asked.
  task automatic access(input int port, input logic [7:0] opcode, input logic [15:0] address,
                        input logic [31:0] data, output logic [7:0] status, output logic [31:0] value);
    int          seen;
    logic [31:0] tag;
    real         start;
    tag   = $urandom;
    start = $realtime;
    if (port == 0) begin
      seen = phy0.replies_seen;
      phy0.request_opcode[0] = opcode; phy0.request_address[0] = address; phy0.request_data[0] = data;
      phy0.send_request(1, tag);
      while (phy0.replies_seen == seen && $realtime - start < 100.0e6) @(posedge clk_sys);
      status = phy0.reply_status[0];
      value  = phy0.reply_data[0];
      if (phy0.replies_seen == seen || phy0.reply_tag != tag) fail("no reply on port 0");
    end else begin
      seen = phy1.replies_seen;
      phy1.request_opcode[0] = opcode; phy1.request_address[0] = address; phy1.request_data[0] = data;
      phy1.send_request(1, tag);
      while (phy1.replies_seen == seen && $realtime - start < 100.0e6) @(posedge clk_sys);
      status = phy1.reply_status[0];
      value  = phy1.reply_data[0];
      if (phy1.replies_seen == seen || phy1.reply_tag != tag) fail("no reply on port 1");
    end
  endtask

  // Record groups of known content, checked against the PHY record files.
  task automatic send_group(input int group, input int size);
    for (int r = 0; r < size; r++) begin
      @(negedge clk_sys);
      out_record = {16'(group * 256 + r), 16'(r), 32'hC000_0000 + 32'(group), 16'(r + 7), 8'(r % 250 + 1), 8'h00};
      out_last   = r == size - 1;
      out_valid  = 1'b1;
      @(posedge clk_sys);
      while (!out_ready) @(posedge clk_sys);
    end
    @(negedge clk_sys);
    out_valid = 1'b0;
  endtask

  string out_prefix;
  logic [7:0]  status;
  logic [31:0] value;
  int          sent_records;
  real         paused_at;

  initial begin
    if (!$value$plusargs("out=%s", out_prefix))
      out_prefix = "build/toptb/phy_harness";
    phy0.open_records({out_prefix, ".port0"});
    phy1.open_records({out_prefix, ".port1"});
    phy0.start_clock(100.0);
    phy1.start_clock(-100.0);

    wait (pll_b_locked && !rst_sys && !rst_rx0 && !rst_rx1);
    #2_000_000;

    // register access on both ports
    access(0, 8'h02, 16'h0008, 32'hA5A5_0F0F, status, value);
    if (status != 8'h00 || value != 32'hA5A5_0F0F) fail($sformatf("write SCRATCH: %h %h", status, value));
    access(1, 8'h01, 16'h0008, 32'h0, status, value);
    if (status != 8'h00 || value != 32'hA5A5_0F0F) fail($sformatf("read SCRATCH: %h %h", status, value));
    access(1, 8'h01, 16'h0000, 32'h0, status, value);
    if (status != 8'h00 || value != 32'h4343_5530) fail($sformatf("read ID: %h %h", status, value));
    access(0, 8'h02, 16'h0000, 32'h1, status, value);
    if (status != 8'h03) fail($sformatf("write ID answered %h", status));

    // data packets on both ports, the first one damaged on request
    phy0.corrupt_next = $test$plusargs("corrupt");
    sent_records = 0;
    for (int g = 0; g < GROUPS; g++) begin
      send_group(g, g == 2 ? 120 : 3 + g);
      sent_records += g == 2 ? 120 : 3 + g;
    end
    #40_000_000;
    if (phy0.records_seen + phy1.records_seen != sent_records)
      fail($sformatf("%0d records sent, %0d seen", sent_records, phy0.records_seen + phy1.records_seen));
    if (phy0.data_packets == 0 || phy1.data_packets == 0)
      fail("a port sent no data packet");

    // PAUSE holds port 0 for 1000 quanta (about 512 us at 1 Gb/s)
    phy0.send_pause(16'd1000);
    paused_at = $realtime;
    while (!port_paused[0] && $realtime - paused_at < 5.0e6) @(posedge clk_sys);
    if (!port_paused[0]) fail("PAUSE not taken by port 0");
    phy0.send_pause(16'd0);
    paused_at = $realtime;
    while (port_paused[0] && $realtime - paused_at < 5.0e6) @(posedge clk_sys);
    if (port_paused[0]) fail("zero-quanta PAUSE did not end the pause");

    phy0.close_records();
    phy1.close_records();
    $display("port 0: %0d frames, %0d packets, %0d records, %0d replies; port 1: %0d frames, %0d packets, %0d records, %0d replies",
             phy0.frames_seen, phy0.data_packets, phy0.records_seen, phy0.replies_seen,
             phy1.frames_seen, phy1.data_packets, phy1.records_seen, phy1.replies_seen);
    if (phy0.errors + phy1.errors + phy0.fcs_errors + phy1.fcs_errors != 0)
      fail("PHY models found frame errors");
    if (failures == 0) $display("PASS phy-harness");
    else               $display("FAIL phy-harness: %0d check(s) failed", failures);
    $finish;
  end

  initial begin
    #(64'd500_000_000);
    $display("FAIL phy-harness: time limit");
    $finish;
  end

endmodule
