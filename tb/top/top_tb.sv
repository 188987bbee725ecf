// ============================================================================
// top_tb.sv  --  bretten_ccu with chips, PHYs, SDRAM and host
// ============================================================================
`timescale 1ps/1ps

// Path of the I/O ring inside the top, for the reset release probes.
`ifndef TOPTB_RING
`define TOPTB_RING dut.u_io
`endif

module top_tb;
  import ccu_pkg::*;

  // ==========================================================================
  // Board figures (assumed)
  // ==========================================================================
  // Shutter and reference reach chip c after shutter_ps(c). Its lanes return
  // over paths of the same length plus LANE_SKEW_PS on lane 1, so forward and
  // return paths match. The loopback is a short trace on each side.
  function automatic real shutter_ps(input int c);
    case (c)
      0:       return 3100.0;
      1:       return 3650.0;
      2:       return 4200.0;
      3:       return 3900.0;
      4:       return 3300.0;
      5:       return 4700.0;
      6:       return 3500.0;
      default: return 4050.0;
    endcase
  endfunction

  localparam real LANE_SKEW_PS       = 450.0;
  localparam real JITTER_PS          = 120.0;
  localparam real LOOP_PS            = 500.0;
  localparam real SDRAM_TRACE_PS     = 500.0;
  localparam real SDRAM_T_CO_PS      = 2500.0;
  localparam real FINE_PS            = 1562.5;

  localparam logic [47:0] HOST_MAC = 48'h0248_4F53_5400;
  localparam logic [31:0] HOST_IP  = 32'hC0A8_0A01;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic       osc_25m = 1'b0;
  always #20_000 osc_25m = ~osc_25m;

  wire [15:0] lane_p;
  wire [7:0]  ref_p;
  wire        shutter_p;
  wire [1:0]  shutter_loop_p;
  wire        ctl_sclk, ctl_mosi, ctl_miso;
  wire [7:0]  ctl_sel_n, chip_rst_n;
  wire        eth0_txc, eth0_tx_ctl, eth0_rxc, eth0_rx_ctl, eth0_mdc, eth0_mdio, eth0_rst_n;
  wire [3:0]  eth0_txd, eth0_rxd;
  wire        eth1_txc, eth1_tx_ctl, eth1_rxc, eth1_rx_ctl, eth1_mdc, eth1_mdio, eth1_rst_n;
  wire [3:0]  eth1_txd, eth1_rxd;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [31:0] sdram_dq;
  wire [3:0]  sdram_dqm;

  // The PHY reset hold is cut to 20 us, because 10 ms is beyond every run.
  // The netlist keeps the 10 ms of its synthesis.
  localparam int PHY_RESET_CYCLES = 2500;

`ifdef TOPTB_NETLIST
  bretten_ccu dut (
`else
  bretten_ccu #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) dut (
`endif
    .osc_25m        (osc_25m),
    .lane_p         (lane_p),
    .ref_p          (ref_p),
    .shutter_p      (shutter_p),
    .shutter_loop_p (shutter_loop_p),
    .ctl_sclk       (ctl_sclk),
    .ctl_mosi       (ctl_mosi),
    .ctl_miso       (ctl_miso),
    .ctl_sel_n      (ctl_sel_n),
    .chip_rst_n     (chip_rst_n),
    .eth0_txc       (eth0_txc),
    .eth0_txd       (eth0_txd),
    .eth0_tx_ctl    (eth0_tx_ctl),
    .eth0_rxc       (eth0_rxc),
    .eth0_rxd       (eth0_rxd),
    .eth0_rx_ctl    (eth0_rx_ctl),
    .eth0_mdc       (eth0_mdc),
    .eth0_mdio      (eth0_mdio),
    .eth0_rst_n     (eth0_rst_n),
    .eth1_txc       (eth1_txc),
    .eth1_txd       (eth1_txd),
    .eth1_tx_ctl    (eth1_tx_ctl),
    .eth1_rxc       (eth1_rxc),
    .eth1_rxd       (eth1_rxd),
    .eth1_rx_ctl    (eth1_rx_ctl),
    .eth1_mdc       (eth1_mdc),
    .eth1_mdio      (eth1_mdio),
    .eth1_rst_n     (eth1_rst_n),
    .sdram_clk      (sdram_clk),
    .sdram_cke      (sdram_cke),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_a        (sdram_a),
    .sdram_dq       (sdram_dq),
    .sdram_dqm      (sdram_dqm)
  );

  // ==========================================================================
  // Chips and board
  // ==========================================================================
  wire [7:0]       miso_value, miso_enable;
  wire [7:0][1:0]  chip_lanes;

  assign ctl_miso = |(miso_value & miso_enable);
  assign #(LOOP_PS * 1ps) shutter_loop_p[0] = shutter_p;
  assign #(LOOP_PS * 1ps) shutter_loop_p[1] = shutter_p;

  for (genvar c = 0; c < CHIPS; c++) begin : g_chip
    localparam real PATH_PS = shutter_ps(c);

    wire reference_at_chip, shutter_at_chip;

    assign #(PATH_PS * 1ps) reference_at_chip = ref_p[c];
    assign #(PATH_PS * 1ps) shutter_at_chip   = shutter_p;
    assign lane_p[2 * c]     = chip_lanes[c][0];
    assign lane_p[2 * c + 1] = chip_lanes[c][1];

    chip_model #(
      .CHIP           (c),
      .LANE0_DELAY_PS (PATH_PS),
      .LANE1_DELAY_PS (PATH_PS + LANE_SKEW_PS),
      .JITTER_PS      (JITTER_PS)
    ) chip (
      .reference   (reference_at_chip),
      .shutter     (shutter_at_chip),
      .sclk        (ctl_sclk),
      .mosi        (ctl_mosi),
      .sel_n       (ctl_sel_n[c]),
      .reset_n     (chip_rst_n[c]),
      .miso        (miso_value[c]),
      .miso_enable (miso_enable[c]),
      .lane        (chip_lanes[c])
    );
  end

  // ---------------------------------------------------------------- Ethernet
  pullup (eth0_mdio);
  pullup (eth1_mdio);

  phy_model #(.PORT(0), .HOST_MAC(HOST_MAC))     phy0 (
    .txc (eth0_txc), .txd (eth0_txd), .tx_ctl (eth0_tx_ctl),
    .rxc (eth0_rxc), .rxd (eth0_rxd), .rx_ctl (eth0_rx_ctl)
  );
  phy_model #(.PORT(1), .HOST_MAC(HOST_MAC + 1)) phy1 (
    .txc (eth1_txc), .txd (eth1_txd), .tx_ctl (eth1_tx_ctl),
    .rxc (eth1_rxc), .rxd (eth1_rxd), .rx_ctl (eth1_rx_ctl)
  );

  // ---------------------------------------------------------------- SDRAM
  // Clock, command and data travel equal traces, so only the read data
  // flight back to the device adds to the budget. The I/O cell models have
  // no clock-to-pin delay, so the budget's lowest t_co is added to the
  // clock and command pins, which puts the capture at its hold-side corner.
  // The write data share the bidirectional pins and go without it, which
  // shortens their hold at the SDRAM by t_co and still meets tIH. The read
  // data flight stays below one clock period, because Verilator takes the
  // value of a delayed assignment in the SDRAM model when the delay ends.
  wire        mem_clk, mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n;
  wire [1:0]  mem_ba;
  wire [12:0] mem_a;
  wire [3:0]  mem_dqm;

  assign #((SDRAM_T_CO_PS + SDRAM_TRACE_PS) * 1ps)
    {mem_clk, mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n} =
    {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
  assign #((SDRAM_T_CO_PS + SDRAM_TRACE_PS) * 1ps) {mem_ba, mem_a, mem_dqm} = {sdram_ba, sdram_a, sdram_dqm};

  sdram_model #(
    .T_BOARD_OUT (SDRAM_TRACE_PS / 1000.0)
  ) sdram (
    .clk   (mem_clk),
    .cke   (mem_cke),
    .cs_n  (mem_cs_n),
    .ras_n (mem_ras_n),
    .cas_n (mem_cas_n),
    .we_n  (mem_we_n),
    .ba    (mem_ba),
    .a     (mem_a),
    .dqm   (mem_dqm),
    .dq    (sdram_dq)
  );

  // ==========================================================================
  // Failures and the time limit
  // ==========================================================================
  int    failures = 0;
  string out_prefix;
  string scenario;
  string judge_all = "exact";

  task automatic fail(input string reason);
    failures++;
    if (failures <= 40)
      $display("error: %s (at %0.3f us)", reason, $realtime / 1.0e6);
  endtask

  // Control outputs must be known from PLL lock on.
  bit outputs_checked = 1'b0;

  always @(posedge osc_25m) begin
    if (outputs_checked && ($isunknown({ref_p, shutter_p, ctl_sclk, ctl_mosi, ctl_sel_n, chip_rst_n,
                                        eth0_txc, eth0_txd, eth0_tx_ctl, eth1_txc, eth1_txd, eth1_tx_ctl,
                                        eth0_mdc, eth1_mdc, eth0_rst_n, eth1_rst_n, sdram_clk, sdram_cke,
                                        sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n})))
      fail("unknown value on a control output");
  end

  // Unproven windows of every sorter, as (chip, start ps, end ps)
  string      unproven_info [$];
  real        unproven_since [8];
  logic [7:0] unproven_seen = '0;

`ifndef TOPTB_NETLIST
  always @(dut.u_core.unproven) begin
    for (int c = 0; c < 8; c++) begin
      if (dut.u_core.unproven[c] === 1'b1 && !unproven_seen[c])
        unproven_since[c] = $realtime;
      if (dut.u_core.unproven[c] !== 1'b1 && unproven_seen[c])
        unproven_info.push_back($sformatf("unproven %0d %0d %0d", c, longint'(unproven_since[c]),
                                          longint'($realtime)));
    end
    unproven_seen = dut.u_core.unproven;
  end
`endif

`ifndef TOPTB_NETLIST
  // PHY reset pins: low until PLL B has held its lock for the hold, then high,
  // since no scenario sets PORT_CONTROL bit 1
  real pll_b_lock_ps = -1.0;
  bit  phy_reset_wrong = 1'b0;
  bit  phy_reset_seen  = 1'b0;

  always @(posedge `TOPTB_RING.pll_b_locked)
    if (pll_b_lock_ps < 0.0)
      pll_b_lock_ps = $realtime;

  always @(posedge osc_25m) begin
    real release_ps;
    release_ps = pll_b_lock_ps + real'(PHY_RESET_CYCLES) * 8000.0;
    if (!phy_reset_wrong && (pll_b_lock_ps < 0.0 || $realtime < release_ps)
                         && (eth0_rst_n !== 1'b0 || eth1_rst_n !== 1'b0)) begin
      phy_reset_wrong = 1'b1;
      fail($sformatf("PHY reset pins %b%b before PLL B held its lock for %0d cycles", eth1_rst_n, eth0_rst_n,
                     PHY_RESET_CYCLES));
    end
    if (!phy_reset_wrong && pll_b_lock_ps >= 0.0 && $realtime > release_ps + 100_000.0
                         && (eth0_rst_n !== 1'b1 || eth1_rst_n !== 1'b1)) begin
      phy_reset_wrong = 1'b1;
      fail($sformatf("PHY reset pins %b%b after the hold", eth1_rst_n, eth0_rst_n));
    end
    if (!phy_reset_seen && eth0_rst_n === 1'b1 && eth1_rst_n === 1'b1) begin
      phy_reset_seen = 1'b1;
      $display("PHY reset pins high %0.3f us after PLL B lock", ($realtime - pll_b_lock_ps) / 1.0e6);
    end
  end
`endif

  // ==========================================================================
  // Register access through the PHY models
  // ==========================================================================
  int          request_port = 0;
  logic [31:0] next_tag     = 32'h5400_0000;
  logic [7:0]  op_status [64];
  logic [31:0] op_data   [64];

  // One request of count operations on the given port, prepared in the
  // request arrays of that PHY. A missing reply returns 0 after the limit.
  task automatic transact(input int port, input int count, input real limit_ps, output bit answered);
    int  seen;
    real start;
    next_tag++;
    start = $realtime;
    answered = 1'b0;
    if (port == 0) begin
      seen = phy0.replies_seen;
      phy0.send_request(count, next_tag);
      while ($realtime - start < limit_ps && !answered) begin
        #100_000;
        answered = phy0.replies_seen != seen && phy0.reply_tag == next_tag;
      end
      for (int k = 0; k < count; k++) begin
        op_status[k] = phy0.reply_status[k];
        op_data[k]   = phy0.reply_data[k];
      end
    end else begin
      seen = phy1.replies_seen;
      phy1.send_request(count, next_tag);
      while ($realtime - start < limit_ps && !answered) begin
        #100_000;
        answered = phy1.replies_seen != seen && phy1.reply_tag == next_tag;
      end
      for (int k = 0; k < count; k++) begin
        op_status[k] = phy1.reply_status[k];
        op_data[k]   = phy1.reply_data[k];
      end
    end
  endtask

  task automatic set_op(input int port, input int k, input logic [7:0] opcode, input logic [15:0] address,
                        input logic [31:0] data);
    if (port == 0) begin
      phy0.request_opcode[k] = opcode; phy0.request_address[k] = address; phy0.request_data[k] = data;
    end else begin
      phy1.request_opcode[k] = opcode; phy1.request_address[k] = address; phy1.request_data[k] = data;
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    bit answered;
    set_op(request_port, 0, 8'h02, address, data);
    transact(request_port, 1, 200.0e6, answered);
    if (!answered)
      fail($sformatf("no reply to the write of %h", address));
    else if (op_status[0] != 8'h00)
      fail($sformatf("write of %h to %h answered status %h", data, address, op_status[0]));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit answered;
    set_op(request_port, 0, 8'h01, address, 32'h0);
    transact(request_port, 1, 200.0e6, answered);
    data = op_data[0];
    if (!answered)
      fail($sformatf("no reply to the read of %h", address));
    else if (op_status[0] != 8'h00)
      fail($sformatf("read of %h answered status %h", address, op_status[0]));
  endtask

  // 48-bit counter pairs, LOW then HIGH in one request
  task automatic read_counters(input logic [15:0] base, input int count, output longint values [9]);
    bit answered;
    for (int k = 0; k < count; k++) begin
      set_op(request_port, 2 * k,     8'h01, base + 16'(8 * k),     32'h0);
      set_op(request_port, 2 * k + 1, 8'h01, base + 16'(8 * k + 4), 32'h0);
    end
    transact(request_port, 2 * count, 200.0e6, answered);
    if (!answered)
      fail($sformatf("no reply to the counter read at %h", base));
    for (int k = 0; k < count; k++) begin
      values[k] = {16'h0, op_data[2 * k + 1][15:0], op_data[2 * k]};
      if (op_status[2 * k] != 8'h00 || op_status[2 * k + 1] != 8'h00)
        fail($sformatf("counter read at %h answered status %h", base + 16'(8 * k), op_status[2 * k]));
    end
  endtask

  // ==========================================================================
  // Stimulus frames
  // ==========================================================================
  string  stim_file;
  int     window = 4;
  longint stim_open [$];
  longint stim_close [$];

  task automatic read_frames();
    int     file, code;
    longint value;
    string  text, keyword, what;
    file = $fopen(stim_file, "r");
    if (file == 0) begin
      fail({"cannot open ", stim_file});
      return;
    end
    while (!$feof(file)) begin
      text = "";
      code = $fgets(text, file);
      if (code == 0)
        break;
      code = $sscanf(text, "%s", keyword);
      if (code != 1)
        continue;
      if (keyword == "window") begin
        code = $sscanf(text, "window %d", window);
      end else if (keyword == "shutter") begin
        code = $sscanf(text, "shutter %s %d", what, value);
        if (what == "open") stim_open.push_back(value);
        else                stim_close.push_back(value);
      end
    end
    $fclose(file);
    if (stim_open.size() == 0 || stim_open.size() != stim_close.size())
      fail("stimulus frames unreadable");
  endtask

  // ==========================================================================
  // Sequence steps
  // ==========================================================================
  int          dwell      = 64;
  int          chunk_us   = 4;
  int          trim       = 0;
  logic [7:0]  trim_chips = 8'h00;
  real         ppm [2]    = '{0.0, 0.0};
  int          judge [$];
  real         opened_ps [$];
  real         shutter_rise_ps = 0.0;

  // the reply to the open command can arrive after the edge
  always @(posedge shutter_p)
    shutter_rise_ps = $realtime;
  int          measured [$];
  int          trims [$];
  logic [31:0] value;

  task automatic configure();
    for (int p = 0; p < 2; p++) begin
      reg_write(16'h0410 + 16'(64 * p), 32'(HOST_MAC[47:32]));
      reg_write(16'h0414 + 16'(64 * p), HOST_MAC[31:0] + 32'(p));
      reg_write(16'h0418 + 16'(64 * p), HOST_IP);
      reg_write(16'h041C + 16'(64 * p), 32'h0000_CC00);
      reg_write(16'h0420 + 16'(64 * p), 32'h1);
    end
    // JOIN_WINDOW is idle-only, and the seam merger clears its edge map for
    // 64 us after a clk_core reset, so the host waits for the drain to end
    wait_idle("reset");
    reg_write(16'h0100, 32'(window));
    reg_write(16'h0104, 32'(dwell));
    reg_write(16'h0300, 32'(chunk_us));
    for (int c = 0; c < CHIPS; c++)
      if (trim_chips[c])
        reg_write(16'h0200 + 16'(4 * c), 32'(trim));
  endtask

  task automatic wait_chips_up(input real limit_ps, input string what);
    real start;
    start = $realtime;
    value = '0;
    while (value[7:0] != 8'hFF && $realtime - start < limit_ps) begin
      #5_000_000;
      reg_read(16'h0028, value);
    end
    if (value[7:0] != 8'hFF)
      fail($sformatf("chips not up %s: CHIP_STATUS %h", what, value));
    else
      $display("chips up %0.1f us after %s", ($realtime - start) / 1.0e6, what);
  endtask

  // Calibration, then the measured delays against the board figures.
  task automatic calibrate();
    real start, expected;
    reg_write(16'h0010, 32'h4);
    start = $realtime;
    #160_000_000;
    value = 32'h4;
    while (value[2] && $realtime - start < 400.0e6) begin
      #5_000_000;
      reg_read(16'h0014, value);
    end
    if (value[2])
      fail("calibration still busy");
    for (int c = 0; c < CHIPS; c++) begin
      reg_read(16'h0220 + 16'(4 * c), value);
      // the loopback trace takes half its delay off every chip of the side
      expected = (shutter_ps(c) - LOOP_PS / 2.0) / FINE_PS;
      if (!value[31])
        fail($sformatf("chip %0d: MEASURED_DELAY not valid", c));
      else if (real'($signed(value[15:0])) - expected > 1.0 || expected - real'($signed(value[15:0])) > 1.0)
        fail($sformatf("chip %0d: measured delay %0d fine bins, path %0.2f", c, $signed(value[15:0]), expected));
    end
  endtask

  // SHUTTER_STATUS and the eight MEASURED_DELAY registers are read in one
  // request, so the request that first finds the calibration done must also
  // find the delays it measured. Busy lasts the 160 us of eight intervals.
  real pulse_rises [$];

  always @(posedge shutter_p)
    pulse_rises.push_back($realtime);

  task automatic calibrate_watched();
    bit  answered;
    real first_ps, done_ps, expected;
    pulse_rises.delete();
    reg_write(16'h0010, 32'h4);
    #20_000_000;
    if (pulse_rises.size() == 0) begin
      fail("no calibration pulse within 20 us of the command reply");
      return;
    end
    first_ps = pulse_rises[0];
    done_ps  = -1.0;
    while (done_ps < 0.0 && $realtime - first_ps < 400.0e6) begin
      set_op(0, 0, 8'h01, 16'h0014, 32'h0);
      for (int c = 0; c < CHIPS; c++)
        set_op(0, 1 + c, 8'h01, 16'h0220 + 16'(4 * c), 32'h0);
      transact(0, 1 + CHIPS, 20.0e6, answered);
      if (answered && !op_data[0][2])
        done_ps = $realtime;
    end
    if (done_ps < 0.0) begin
      fail("calibration still busy");
      return;
    end
    $display("calibration done %0.1f us after the first pulse", (done_ps - first_ps) / 1.0e6);
    if (pulse_rises.size() != 8)
      fail($sformatf("%0d calibration pulses", pulse_rises.size()));
    if (done_ps - first_ps < 160.0e6 || done_ps - first_ps > 175.0e6)
      fail($sformatf("calibration busy seen clear %0.1f us after the first pulse, not 160 us",
                     (done_ps - first_ps) / 1.0e6));
    for (int c = 0; c < CHIPS; c++) begin
      expected = (shutter_ps(c) - LOOP_PS / 2.0) / FINE_PS;
      if (!op_data[1 + c][31])
        fail($sformatf("chip %0d: MEASURED_DELAY not valid when busy cleared", c));
      else if (real'($signed(op_data[1 + c][15:0])) - expected > 1.0
               || expected - real'($signed(op_data[1 + c][15:0])) > 1.0)
        fail($sformatf("chip %0d: measured delay %0d fine bins when busy cleared, path %0.2f", c,
                       $signed(op_data[1 + c][15:0]), expected));
    end
  endtask

  task automatic note_offsets();
    for (int c = 0; c < CHIPS; c++) begin
      reg_read(16'h0220 + 16'(4 * c), value);
      measured.push_back(int'($signed(value[15:0])));
      reg_read(16'h0200 + 16'(4 * c), value);
      trims.push_back(int'($signed(value[15:0])));
    end
  endtask

  task automatic wait_idle(input string what);
    real start;
    start = $realtime;
    value = 32'h10;
    while (value[4] && $realtime - start < 200.0e6) begin
      #2_000_000;
      reg_read(16'h0014, value);
    end
    if (value[4])
      fail({"frame still draining after ", what});
  endtask

  // ==========================================================================
  // Scenario hooks
  // ==========================================================================
  int  error_chip   = 3;
  int  break_chip   = 5;
  int  pause_quanta = 0;
  int  reset_domain = -1;
  int  pause_packets_during = 0;
  int  pause_packets_after  = 0;
  string reset_info [$];
  logic [6:0] reset_mask = 7'h0C;
  bit  open_sent = 1'b0;
  string lost_info [$];
  int    lost_chip     = 4;
  string lost_mode     = "error";
  int    lost_after_us = 30;
  int    break_us      = 40;
  int    loss_errors   = 0;
  int    loss_silence  = 0;

  // Errors go to lane 0 of one chip: a D28.5 turned into K28.5, then one
  // random bit.
  task automatic arm_error(input int chip, input bit comma);
    case (chip)
      0: if (comma) g_chip[0].chip.arm_comma_flip(0); else g_chip[0].chip.arm_flip(0);
      1: if (comma) g_chip[1].chip.arm_comma_flip(0); else g_chip[1].chip.arm_flip(0);
      2: if (comma) g_chip[2].chip.arm_comma_flip(0); else g_chip[2].chip.arm_flip(0);
      3: if (comma) g_chip[3].chip.arm_comma_flip(0); else g_chip[3].chip.arm_flip(0);
      4: if (comma) g_chip[4].chip.arm_comma_flip(0); else g_chip[4].chip.arm_flip(0);
      5: if (comma) g_chip[5].chip.arm_comma_flip(0); else g_chip[5].chip.arm_flip(0);
      6: if (comma) g_chip[6].chip.arm_comma_flip(0); else g_chip[6].chip.arm_flip(0);
      default: if (comma) g_chip[7].chip.arm_comma_flip(0); else g_chip[7].chip.arm_flip(0);
    endcase
  endtask

  // One character of the word on one stimulus line turned into a code error
  int    flip_line     = -1;
  string status_info [$];

  task automatic arm_word_flip(input int chip, input int line_number, input int position);
    case (chip)
      0: g_chip[0].chip.arm_word_flip(line_number, position);
      1: g_chip[1].chip.arm_word_flip(line_number, position);
      2: g_chip[2].chip.arm_word_flip(line_number, position);
      3: g_chip[3].chip.arm_word_flip(line_number, position);
      4: g_chip[4].chip.arm_word_flip(line_number, position);
      5: g_chip[5].chip.arm_word_flip(line_number, position);
      6: g_chip[6].chip.arm_word_flip(line_number, position);
      default: g_chip[7].chip.arm_word_flip(line_number, position);
    endcase
  endtask

  // Line errors from a file of lines: error <chip> <line> <character> <kind>
  string line_errors = "";
  int    line_errors_armed = 0;

  task automatic arm_line_error(input int chip, input int line_number, input int position, input int kind);
    case (chip)
      0: g_chip[0].chip.arm_line_error(line_number, position, kind);
      1: g_chip[1].chip.arm_line_error(line_number, position, kind);
      2: g_chip[2].chip.arm_line_error(line_number, position, kind);
      3: g_chip[3].chip.arm_line_error(line_number, position, kind);
      4: g_chip[4].chip.arm_line_error(line_number, position, kind);
      5: g_chip[5].chip.arm_line_error(line_number, position, kind);
      6: g_chip[6].chip.arm_line_error(line_number, position, kind);
      default: g_chip[7].chip.arm_line_error(line_number, position, kind);
    endcase
  endtask

  task automatic read_line_errors(input string file_name);
    int    file, chip, line_number, position, code;
    string text, kind;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail({"cannot open ", file_name});
      return;
    end
    while (!$feof(file)) begin
      text = "";
      code = $fgets(text, file);
      if (code == 0)
        break;
      code = $sscanf(text, "error %d %d %d %s", chip, line_number, position, kind);
      if (code != 4)
        continue;
      case (kind)
        "code":      arm_line_error(chip, line_number, position, 0);
        "disparity": arm_line_error(chip, line_number, position, 1);
        "comma":     arm_line_error(chip, line_number, position, 2);
        default:     fail({"unknown line error kind ", kind});
      endcase
      line_errors_armed++;
    end
    $fclose(file);
  endtask

  function automatic int disparity_total();
    return g_chip[0].chip.disparity_flips + g_chip[1].chip.disparity_flips + g_chip[2].chip.disparity_flips +
           g_chip[3].chip.disparity_flips + g_chip[4].chip.disparity_flips + g_chip[5].chip.disparity_flips +
           g_chip[6].chip.disparity_flips + g_chip[7].chip.disparity_flips;
  endfunction

  function automatic int line_errors_done();
    return word_flips() + disparity_total() + comma_total() + missed_total();
  endfunction

  function automatic int comma_total();
    return g_chip[0].chip.comma_inserts + g_chip[1].chip.comma_inserts + g_chip[2].chip.comma_inserts +
           g_chip[3].chip.comma_inserts + g_chip[4].chip.comma_inserts + g_chip[5].chip.comma_inserts +
           g_chip[6].chip.comma_inserts + g_chip[7].chip.comma_inserts;
  endfunction

  function automatic int missed_total();
    return g_chip[0].chip.errors_missed + g_chip[1].chip.errors_missed + g_chip[2].chip.errors_missed +
           g_chip[3].chip.errors_missed + g_chip[4].chip.errors_missed + g_chip[5].chip.errors_missed +
           g_chip[6].chip.errors_missed + g_chip[7].chip.errors_missed;
  endfunction

  function automatic int word_flips();
    return g_chip[0].chip.word_flips + g_chip[1].chip.word_flips + g_chip[2].chip.word_flips +
           g_chip[3].chip.word_flips + g_chip[4].chip.word_flips + g_chip[5].chip.word_flips +
           g_chip[6].chip.word_flips + g_chip[7].chip.word_flips;
  endfunction

  // CHIP_STATUS and every DOWN_TIME after the drain
  task automatic note_status(input int frame);
    logic [31:0] status;
    reg_read(16'h0028, status);
    status_info.push_back($sformatf("status %0d %h", frame, status));
    for (int c = 0; c < CHIPS; c++) begin
      reg_read(16'h0240 + 16'(4 * c), value);
      status_info.push_back($sformatf("down_time %0d %0d %0d", frame, c, value));
    end
  endtask

  task automatic break_chip_link(input int chip, input real duration_ps);
    case (chip)
      0: g_chip[0].chip.break_link(duration_ps);
      1: g_chip[1].chip.break_link(duration_ps);
      2: g_chip[2].chip.break_link(duration_ps);
      3: g_chip[3].chip.break_link(duration_ps);
      4: g_chip[4].chip.break_link(duration_ps);
      5: g_chip[5].chip.break_link(duration_ps);
      6: g_chip[6].chip.break_link(duration_ps);
      default: g_chip[7].chip.break_link(duration_ps);
    endcase
  endtask

  // ---------------------------------------------------------------- power cycle
  // One chip is switched off and on inside the first frame. Its time then
  // restarts from 0, so the device must rebuild its offset from its first
  // marker after the retrain.
  int    retrain_chip = 1;
  real   retrain_off_us = 46.0;
  real   retrain_on_us  = 66.0;
  string power_info [$];

  task automatic power_chip(input int chip, input bit on);
    case (chip)
      0: if (on) g_chip[0].chip.power_on(); else g_chip[0].chip.power_off();
      1: if (on) g_chip[1].chip.power_on(); else g_chip[1].chip.power_off();
      2: if (on) g_chip[2].chip.power_on(); else g_chip[2].chip.power_off();
      3: if (on) g_chip[3].chip.power_on(); else g_chip[3].chip.power_off();
      4: if (on) g_chip[4].chip.power_on(); else g_chip[4].chip.power_off();
      5: if (on) g_chip[5].chip.power_on(); else g_chip[5].chip.power_off();
      6: if (on) g_chip[6].chip.power_on(); else g_chip[6].chip.power_off();
      default: if (on) g_chip[7].chip.power_on(); else g_chip[7].chip.power_off();
    endcase
  endtask

  // The expected offset is taken like the measured delays, with half the
  // loopback trace off.
  task automatic power_cycle(input int frame, input int chip);
    real start;
    #(open_ps + retrain_off_us * 1.0e6 - $realtime);
    power_chip(chip, 1'b0);
    #(retrain_on_us * 1.0e6 - retrain_off_us * 1.0e6);
    power_chip(chip, 1'b1);
    start = $realtime;
    power_info.push_back($sformatf("repowered %0d %0d %0.3f", frame, chip,
                                   ($realtime - open_ps - LOOP_PS / 2.0) / FINE_PS));
    value = '0;
    while (!value[chip] && $realtime - start < 1.0e9) begin
      #1_000_000;
      reg_read(16'h0028, value);
    end
    if (!value[chip])
      fail($sformatf("chip %0d not up within 1 ms of its power-on", chip));
    else
      $display("chip %0d up %0.1f us after the opening", chip, ($realtime - open_ps) / 1.0e6);
  endtask

  function automatic real data_since(input int chip);
    case (chip)
      0: return g_chip[0].chip.data_since;
      1: return g_chip[1].chip.data_since;
      2: return g_chip[2].chip.data_since;
      3: return g_chip[3].chip.data_since;
      4: return g_chip[4].chip.data_since;
      5: return g_chip[5].chip.data_since;
      6: return g_chip[6].chip.data_since;
      default: return g_chip[7].chip.data_since;
    endcase
  endfunction

  // Chips lost in the frame, with DOWN_TIME and the time the chip last went
  // back to data mode, for the scoreboard's link outages.
  task automatic note_lost(input int frame);
    logic [31:0] status;
    reg_read(16'h0028, status);
    for (int c = 0; c < CHIPS; c++)
      if (status[8 + c]) begin
        reg_read(16'h0240 + 16'(4 * c), value);
        lost_info.push_back($sformatf("lost %0d %0d %0d %0d", frame, c, value, longint'(data_since(c))));
      end
  endtask

  function automatic int injected();
    int total;
    total = g_chip[0].chip.comma_flips + g_chip[0].chip.flips_done + g_chip[1].chip.comma_flips +
            g_chip[1].chip.flips_done + g_chip[2].chip.comma_flips + g_chip[2].chip.flips_done +
            g_chip[3].chip.comma_flips + g_chip[3].chip.flips_done + g_chip[4].chip.comma_flips +
            g_chip[4].chip.flips_done + g_chip[5].chip.comma_flips + g_chip[5].chip.flips_done +
            g_chip[6].chip.comma_flips + g_chip[6].chip.flips_done + g_chip[7].chip.comma_flips +
            g_chip[7].chip.flips_done;
    return total;
  endfunction

  // Host stall: both ports paused across the frame and released after it.
  task automatic pause_ports(input logic [15:0] quanta);
    phy0.send_pause(quanta);
    phy1.send_pause(quanta);
  endtask

  // The domain's reset is watched from before the write, because a short
  // reset can be over before the write's reply arrives.
  logic [6:0] ring_resets;
  real        reset_seen_ps;
  real        reset_released_ps;

`ifdef TOPTB_NETLIST
  // The netlist is flat, and yosys keeps the ring's nets under their full names.
  assign ring_resets = {dut.\u_io.rst_rx1 , dut.\u_io.rst_rx0 , dut.\u_io.rst_sys , dut.\u_io.rst_ref ,
                        dut.\u_io.rst_core , dut.\u_io.rst_word_right , dut.\u_io.rst_word_left };
`else
  assign ring_resets = {`TOPTB_RING.rst_rx1, `TOPTB_RING.rst_rx0, `TOPTB_RING.rst_sys, `TOPTB_RING.rst_ref,
                        `TOPTB_RING.rst_core, `TOPTB_RING.rst_word_right, `TOPTB_RING.rst_word_left};
`endif

  int watched_domain = -1;

  always @(ring_resets) begin
    if (watched_domain >= 0) begin
      if (ring_resets[watched_domain] && reset_seen_ps < 0.0)
        reset_seen_ps = $realtime;
      else if (!ring_resets[watched_domain] && reset_seen_ps >= 0.0 && reset_released_ps < 0.0)
        reset_released_ps = $realtime;
    end
  end

  task automatic watch_reset(input int domain);
    reset_seen_ps     = -1.0;
    reset_released_ps = -1.0;
    watched_domain    = domain;
  endtask

  task automatic reset_in_traffic(input int domain);
    bit  answered;
    real start;
    request_port = (domain == 5) ? 1 : 0;
    watch_reset(domain);
    start = $realtime;
    reg_write(16'h001C, 32'(1) << domain);

    // access in the first cycle after the release
    while (reset_released_ps < 0.0 && $realtime - start < 100.0e6)
      #1_000;
    if (reset_released_ps < 0.0) begin
      fail($sformatf("domain %0d reset not seen within 100 us of the request", domain));
      request_port = 0;
      return;
    end
    $display("domain %0d reset from %0.3f us to %0.3f us", domain, reset_seen_ps / 1.0e6,
             reset_released_ps / 1.0e6);
    reset_info.push_back($sformatf("reset %0d %0d %0d", domain, longint'(reset_seen_ps),
                                   longint'(reset_released_ps)));

    // A request whose frame starts right after the release must be executed
    // and answered.
    if (domain >= 4) begin
      set_op(domain == 6 ? 1 : 0, 0, 8'h01, 16'h0000, 32'h0);
      transact(domain == 6 ? 1 : 0, 1, 200.0e6, answered);
      if (!answered || op_data[0] != 32'h4343_5530)
        fail($sformatf("first request after the reset of domain %0d: answered %0d, ID %h",
                       domain, answered, op_data[0]));
    end
    request_port = 0;
    if (domain == 4)
      configure();
  endtask

  // ---------------------------------------------------------------- register paths
  // One request of many operations, each with the status that the
  // specification gives for it, then a malformed request, a counter clear
  // and an ARP request on each port.
  typedef struct {
    logic [7:0]  opcode;
    logic [15:0] address;
    logic [31:0] data;
    logic [7:0]  status;
  } operation_t;

  localparam logic [7:0] OK        = 8'h00;
  localparam logic [7:0] NO_REG    = 8'h01;
  localparam logic [7:0] BAD_VALUE = 8'h02;
  localparam logic [7:0] READ_ONLY = 8'h03;
  localparam logic [7:0] BUSY      = 8'h04;
  localparam logic [7:0] BAD_OP    = 8'h05;
  localparam logic [7:0] UNALIGNED = 8'h06;

  task automatic check_operations(input string what, input operation_t operations [$]);
    bit answered;
    foreach (operations[k])
      set_op(request_port, k, operations[k].opcode, operations[k].address, operations[k].data);
    transact(request_port, operations.size(), 200.0e6, answered);
    if (!answered) begin
      fail({"no reply to the ", what, " request"});
      return;
    end
    foreach (operations[k])
      if (op_status[k] != operations[k].status)
        fail($sformatf("%s: opcode %h at %h answered status %h, not %h", what, operations[k].opcode,
                       operations[k].address, op_status[k], operations[k].status));
  endtask

  task automatic register_paths();
    operation_t operations [$];
    int         replies;
    int         arp_before;

    // status of every kind while idle
    operations = '{
      '{8'h01, 16'h0000, 32'h0,         OK},
      '{8'h02, 16'h0008, 32'h1234_5678, OK},
      '{8'h01, 16'h0008, 32'h0,         OK},
      '{8'h01, 16'h0002, 32'h0,         UNALIGNED},
      '{8'h01, 16'h7FF0, 32'h0,         NO_REG},
      '{8'h02, 16'h0000, 32'h1,         READ_ONLY},
      '{8'h02, 16'h1000, 32'h1,         READ_ONLY},
      '{8'h07, 16'h0008, 32'h0,         BAD_OP},
      '{8'h02, 16'h0100, 32'h0,         BAD_VALUE},
      '{8'h02, 16'h0104, 32'h3,         BAD_VALUE},
      '{8'h02, 16'h0108, 32'h0,         BAD_VALUE},
      '{8'h02, 16'h010C, 32'h5,         BAD_VALUE},
      '{8'h02, 16'h0300, 32'h0,         BAD_VALUE},
      '{8'h02, 16'h002C, 32'hC,         OK},
      '{8'h02, 16'h0018, 32'h0,         OK},
      '{8'h02, 16'h0110, 32'h0100,      OK},
      '{8'h02, 16'h0200, 32'h0,         OK},
      '{8'h01, 16'h0034, 32'h0,         OK},
      '{8'h01, 16'h0040, 32'h0,         OK},
      '{8'h01, 16'h0240, 32'h0,         OK},
      '{8'h01, 16'h0308, 32'h0,         OK},
      '{8'h01, 16'h030C, 32'h0,         OK},
      '{8'h01, 16'h0424, 32'h0,         OK},
      '{8'h01, 16'h1500, 32'h0,         OK},
      '{8'h02, 16'h0030, 32'h0000_8255, OK}
    };
    check_operations("idle", operations);
    if (op_data[2] != 32'h1234_5678)
      fail($sformatf("SCRATCH reads %h", op_data[2]));

    // the serial frame to chip 0 ends
    value = 32'h8000_0000;
    for (int attempt = 0; attempt < 20 && value[31]; attempt++)
      reg_read(16'h0030, value);
    if (value[31])
      fail("CHIP_SPI still busy");

    // A request of no operation is malformed and gets no reply.
    replies = phy0.replies_seen;
    next_tag++;
    phy0.send_request(0, next_tag);
    #30_000_000;
    if (phy0.replies_seen != replies)
      fail("a malformed request was answered");

    // counter clear at an idle point
    reg_write(16'h0010, 32'h8);
    value = 32'h8;
    for (int attempt = 0; attempt < 20 && value[3]; attempt++)
      reg_read(16'h0014, value);
    if (value[3])
      fail("counter clear still pending");

    // ARP on both ports
    arp_before = phy0.arp_replies + phy1.arp_replies;
    phy0.send_arp_request();
    phy1.send_arp_request();
    #30_000_000;
    if (phy0.arp_replies + phy1.arp_replies != arp_before + 2)
      fail($sformatf("%0d of 2 ARP replies", phy0.arp_replies + phy1.arp_replies - arp_before));
  endtask

  // Idle-only registers and calibration answer busy while the shutter is open.
  task automatic busy_paths();
    operation_t operations [$];
    operations = '{
      '{8'h02, 16'h0100, 32'(window), BUSY},
      '{8'h02, 16'h0200, 32'h0,       BUSY},
      '{8'h02, 16'h0010, 32'h4,       BUSY},
      '{8'h01, 16'h0014, 32'h0,       OK}
    };
    check_operations("open", operations);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  longint counters [9];
  int     info_file;
  real    open_ps, close_due_ps;

  initial begin : sequence_main
    if (!$value$plusargs("stim=%s", stim_file))  stim_file  = "tests/cases/toptb/nominal.stim";
    if (!$value$plusargs("out=%s", out_prefix))  out_prefix = "build/toptb/top";
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "nominal";
    void'($value$plusargs("dwell=%d", dwell));
    void'($value$plusargs("chunk_us=%d", chunk_us));
    void'($value$plusargs("pause_quanta=%d", pause_quanta));
    void'($value$plusargs("reset_domain=%d", reset_domain));
    void'($value$plusargs("error_chip=%d", error_chip));
    void'($value$plusargs("break_chip=%d", break_chip));
    void'($value$plusargs("retrain_chip=%d", retrain_chip));
    void'($value$plusargs("retrain_off_us=%f", retrain_off_us));
    void'($value$plusargs("retrain_on_us=%f", retrain_on_us));
    void'($value$plusargs("judge=%s", judge_all));
    void'($value$plusargs("reset_mask=%h", reset_mask));
    void'($value$plusargs("lost_chip=%d", lost_chip));
    void'($value$plusargs("lost_mode=%s", lost_mode));
    void'($value$plusargs("lost_after_us=%d", lost_after_us));
    void'($value$plusargs("break_us=%d", break_us));
    void'($value$plusargs("loss_errors=%d", loss_errors));
    void'($value$plusargs("loss_silence=%d", loss_silence));
    void'($value$plusargs("flip_line=%d", flip_line));
    void'($value$plusargs("line_errors=%s", line_errors));
    void'($value$plusargs("trim=%d", trim));
    void'($value$plusargs("trim_chips=%h", trim_chips));
    if ($test$plusargs("drift")) begin
      ppm[0] = 100.0;
      ppm[1] = -100.0;
    end

    read_frames();
    for (int c = 0; c < CHIPS; c++) begin
      int segments;
      case (c)
        0: segments = g_chip[0].chip.load_stimulus(stim_file);
        1: segments = g_chip[1].chip.load_stimulus(stim_file);
        2: segments = g_chip[2].chip.load_stimulus(stim_file);
        3: segments = g_chip[3].chip.load_stimulus(stim_file);
        4: segments = g_chip[4].chip.load_stimulus(stim_file);
        5: segments = g_chip[5].chip.load_stimulus(stim_file);
        6: segments = g_chip[6].chip.load_stimulus(stim_file);
        default: segments = g_chip[7].chip.load_stimulus(stim_file);
      endcase
      // a chip power-cycled in a frame starts one segment more
      if (segments != stim_open.size() + int'(scenario == "retrain" && c == retrain_chip))
        fail($sformatf("chip %0d: %0d segments for %0d frames", c, segments, stim_open.size()));
    end
    phy0.open_records({out_prefix, ".port0"});
    phy1.open_records({out_prefix, ".port1"});
    phy0.start_clock(ppm[0]);
    phy1.start_clock(ppm[1]);

    // bring-up: the host waits for the first reply
    #10_000_000;
    outputs_checked = 1'b1;
    begin
      bit answered;
      answered = 1'b0;
      for (int attempt = 0; attempt < 20 && !answered; attempt++) begin
        set_op(0, 0, 8'h01, 16'h0000, 32'h0);
        transact(0, 1, 20.0e6, answered);
      end
      if (!answered || op_data[0] != 32'h4343_5530)
        fail("no ID reply after power-up");
    end
    configure();

    // chips powered once the dwell is set, then trained and calibrated
    g_chip[0].chip.power_on(); g_chip[1].chip.power_on(); g_chip[2].chip.power_on(); g_chip[3].chip.power_on();
    g_chip[4].chip.power_on(); g_chip[5].chip.power_on(); g_chip[6].chip.power_on(); g_chip[7].chip.power_on();
    wait_chips_up(2.0e9, "power-on");
    if (scenario == "calibration-busy")
      calibrate_watched();
    else
      calibrate();
    if (scenario == "registers")
      register_paths();
    if (scenario == "lost-chip" && lost_mode == "error")
      reg_write(16'h0108, 32'h1);
    if (loss_errors > 0)
      reg_write(16'h0108, 32'(loss_errors));
    if (loss_silence > 0)
      reg_write(16'h010C, 32'(loss_silence));
    if (scenario == "marker-lost")
      arm_word_flip(error_chip, flip_line, 1);
    if (line_errors != "")
      read_line_errors(line_errors);

    for (int f = 0; f < stim_open.size(); f++) begin
      judge.push_back(int'(judge_all == "subset"));
      reg_read(16'h0220, value);
      if (value == 32'h0)
        calibrate();
      if (!open_sent) begin
        note_offsets();
        // close-order opens every later frame in a drain, with these delays
        if (scenario == "close-order")
          for (int later = 1; later < stim_open.size(); later++)
            note_offsets();

        // The chip's lanes go quiet before the first opening and come back in
        // the frame, so the chip is down at the opening and returns.
        if (scenario == "lost-chip" && lost_mode == "open" && f == 0) begin
          fork
            break_chip_link(lost_chip, real'(break_us) * 1.0e6);
          join_none
          #20_000_000;
          reg_read(16'h0028, value);
          if (value[lost_chip])
            fail($sformatf("chip %0d still up before the opening", lost_chip));
        end

        reg_write(16'h0010, 32'h1);
      end
      open_sent = 1'b0;
      wait (shutter_p);
      open_ps      = shutter_rise_ps;
      opened_ps.push_back(open_ps);
      close_due_ps = open_ps + real'(stim_close[f] - stim_open[f]) * FINE_PS + 1.0e6;
      $display("frame %0d open at %0.3f us", f, open_ps / 1.0e6);

      // disturbances inside the first frame
      if (f == 0) begin
        if (pause_quanta > 0) begin
          #2_000_000;
          pause_ports(16'(pause_quanta));
          pause_packets_during = phy0.data_packets + phy1.data_packets;
          pause_packets_after  = -1;
          // The pause runs out before the close, whose reply it holds, so
          // the packets are counted when its quanta have passed.
          fork
            begin
              #(real'(pause_quanta) * 512_000.0);
              pause_packets_after = phy0.data_packets + phy1.data_packets;
            end
          join_none
        end
        if (scenario == "errors") begin
          #2_000_000;
          arm_error(error_chip, 1'b1);
          #5_000_000;
          arm_error(error_chip, 1'b0);
        end
        if (scenario == "registers") begin
          #2_000_000;
          busy_paths();
        end
        // clk_core and clk_ref together from one DOMAIN_RESET write
        if (scenario == "reset-pair") begin
          #12_000_000;
          judge[0] = 1;
          watch_reset(2);
          reg_write(16'h001C, 32'(reset_mask));
          while (reset_released_ps < 0.0 && $realtime - open_ps < 150.0e6)
            #1_000;
          if (reset_released_ps < 0.0)
            fail($sformatf("DOMAIN_RESET %h: clk_core reset not seen", reset_mask));
          $display("domain reset %h from %0.3f us to %0.3f us", reset_mask, reset_seen_ps / 1.0e6,
                   reset_released_ps / 1.0e6);
          reset_info.push_back($sformatf("reset 2 %0d %0d", longint'(reset_seen_ps),
                                         longint'(reset_released_ps)));
        end
        if (scenario == "retrain")
          power_cycle(f, retrain_chip);
        // one corrupted character declares the chip lost with LOSS_ERRORS 1
        if (scenario == "lost-chip" && lost_mode == "error") begin
          #(real'(lost_after_us) * 1.0e6);
          arm_error(lost_chip, 1'b0);
        end
        // the chip loses power for the rest of the run
        if (scenario == "lost-chip" && lost_mode == "power") begin
          #(open_ps + real'(lost_after_us) * 1.0e6 - $realtime);
          power_chip(lost_chip, 1'b0);
          $display("chip %0d powered off %0d us after the opening", lost_chip, lost_after_us);
        end
        if (reset_domain >= 0) begin
          #8_000_000;
          judge[0] = (reset_domain == 5 || reset_domain == 6) ? 0 : 1;
          reset_in_traffic(reset_domain);
        end
      end

      if ($realtime < close_due_ps)
        #(close_due_ps - $realtime);
      if (shutter_p)
        reg_write(16'h0010, 32'h2);
      if (shutter_p) wait (!shutter_p);

      // The next open is sent at once and must wait for the drain.
      if (scenario == "close-order" && f + 1 < stim_open.size()) begin
        reg_write(16'h0010, 32'h1);
        reg_read(16'h0014, value);
        if (!value[1] || !value[4])
          fail($sformatf("frame %0d: SHUTTER_STATUS %h while the open waits for the drain", f, value));
        open_sent = 1'b1;
      end
      #30_000_000;
      if (f == 0 && pause_quanta > 0) begin
        if (pause_packets_after < 0 || pause_packets_after > pause_packets_during + 2)
          fail("data packets sent during the pause");
        pause_ports(16'd0);
      end
      wait_idle($sformatf("frame %0d", f));
      note_lost(f);
      if (scenario == "marker-lost" || scenario == "marker-errors")
        note_status(f);

      // The lanes of one chip go quiet between the frames, long enough
      // for the loss, and the chip is trained again before the next one.
      if (scenario == "link-break" && f == 0) begin
        break_chip_link(break_chip, 10.0e6);
        #20_000_000;
        reg_read(16'h0028, value);
        if (value[break_chip])
          fail($sformatf("chip %0d still up after its link broke", break_chip));
      end
      if (f + 1 < stim_open.size())
        wait_chips_up(2.0e9, $sformatf("frame %0d", f));
    end

    // drain the ring and read the counters
    #(real'(chunk_us) * 1.0e6 + 20.0e6);
    value = 32'h1;
    for (int attempt = 0; attempt < 100 && value[15:0] != 0; attempt++) begin
      #5_000_000;
      reg_read(16'h0304, value);
    end
    if (value[15:0] != 0)
      fail("ring did not drain");
    #20_000_000;

    info_file = $fopen({out_prefix, ".info"}, "w");
    for (int k = 0; k < measured.size(); k++)
      $fdisplay(info_file, "measured %0d %0d %0d %0d", k / CHIPS, k % CHIPS, measured[k], trims[k]);
    foreach (opened_ps[k])
      $fdisplay(info_file, "opened %0d %0d", k, longint'(opened_ps[k]));
    for (int c = 0; c < CHIPS; c++)
      $fdisplay(info_file, "path %0d %0.3f", c, (shutter_ps(c) - LOOP_PS / 2.0) / FINE_PS);
    foreach (reset_info[k])
      $fdisplay(info_file, "%s", reset_info[k]);
    foreach (power_info[k])
      $fdisplay(info_file, "%s", power_info[k]);
    foreach (lost_info[k])
      $fdisplay(info_file, "%s", lost_info[k]);
    foreach (status_info[k])
      $fdisplay(info_file, "%s", status_info[k]);
    foreach (unproven_since[c])
      if (unproven_seen[c])
        unproven_info.push_back($sformatf("unproven %0d %0d -1", c, longint'(unproven_since[c])));
    foreach (unproven_info[k])
      $fdisplay(info_file, "%s", unproven_info[k]);
    for (int f = 0; f < judge.size(); f++)
      if (judge[f] != 0)
        $fdisplay(info_file, "judge %0d subset", f);
      else
        $fdisplay(info_file, "judge %0d exact", f);
    for (int c = 0; c < CHIPS; c++) begin
      read_counters(16'h1000 + 16'(128 * c), 9, counters);
      $fdisplay(info_file, "count %0d received %0d clustered %0d link_error %0d link_lost %0d late %0d out_of_range %0d overload %0d buffer_full %0d reset %0d",
                c, counters[0], counters[1], counters[2], counters[3], counters[4], counters[5], counters[6],
                counters[7], counters[8]);
    end
    for (int p = 0; p < 2; p++) begin
      read_counters(16'h1400 + 16'(128 * p), 9, counters);
      $fdisplay(info_file, "port %0d packets %0d records %0d frames %0d fcs_errors %0d pause %0d quanta %0d requests %0d malformed %0d arp %0d",
                p, counters[0], counters[1], counters[2], counters[3], counters[4], counters[5], counters[6],
                counters[7], counters[8]);
    end
    read_counters(16'h1500, 6, counters);
    $fdisplay(info_file, "module accepted %0d dropped %0d markers %0d reset %0d chunks_written %0d chunks_read %0d",
              counters[0], counters[1], counters[2], counters[3], counters[4], counters[5]);

    // model-side checks
    for (int c = 0; c < CHIPS; c++) begin
      int errors;
      case (c)
        0: errors = g_chip[0].chip.errors; 1: errors = g_chip[1].chip.errors;
        2: errors = g_chip[2].chip.errors; 3: errors = g_chip[3].chip.errors;
        4: errors = g_chip[4].chip.errors; 5: errors = g_chip[5].chip.errors;
        6: errors = g_chip[6].chip.errors; default: errors = g_chip[7].chip.errors;
      endcase
      if (errors != 0) fail($sformatf("chip model %0d reported errors", c));
    end
    if (phy0.errors + phy1.errors != 0)
      fail("PHY models reported frame errors");
    if (phy0.fcs_errors + phy1.fcs_errors != 0 && reset_domain != 4)
      fail("frames with a bad FCS");
    if (sdram.errors != 0)
      fail("SDRAM model reported timing errors");
    if (scenario == "errors" && injected() != 2)
      fail($sformatf("%0d of 2 errors injected", injected()));
    if (scenario == "marker-lost" && (word_flips() != 1 || injected() != 0))
      fail($sformatf("%0d word flips and %0d other errors injected, one word flip expected", word_flips(),
                     injected()));

    if (scenario == "marker-errors" && (line_errors_armed == 0 || line_errors_done() != line_errors_armed
                                        || injected() != 0))
      fail($sformatf("%0d of %0d line errors injected, %0d other errors", line_errors_done(), line_errors_armed,
                     injected()));
    if (line_errors != "")
      $display("line errors: %0d armed, %0d code, %0d disparity, %0d commas, %0d without a disparity form",
               line_errors_armed, word_flips(), disparity_total(), comma_total(), missed_total());

    g_chip[0].chip.write_fates({out_prefix, ".fates0"}); g_chip[1].chip.write_fates({out_prefix, ".fates1"});
    g_chip[2].chip.write_fates({out_prefix, ".fates2"}); g_chip[3].chip.write_fates({out_prefix, ".fates3"});
    g_chip[4].chip.write_fates({out_prefix, ".fates4"}); g_chip[5].chip.write_fates({out_prefix, ".fates5"});
    g_chip[6].chip.write_fates({out_prefix, ".fates6"}); g_chip[7].chip.write_fates({out_prefix, ".fates7"});
    phy0.close_records();
    phy1.close_records();

    $fdisplay(info_file, "result %s", failures == 0 ? "pass" : $sformatf("%0d_testbench_failures", failures));
    $fclose(info_file);
    $display("simulation done at %0.1f us, %0d testbench failure(s)", $realtime / 1.0e6, failures);
    $finish;
  end

  // time limit
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us))
      limit_us = 1500.0;
    #(limit_us * 1.0e6);
    $display("FAIL top-tb: time limit of %0.0f us", limit_us);
    $finish;
  end

endmodule
