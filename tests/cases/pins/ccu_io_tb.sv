// ============================================================================
// ccu_io_tb.sv  --  I/O ring smoke test on the own ECP5 models
// ============================================================================
`timescale 1ps / 1ps

module ccu_io_tb;
  import ccu_pkg::*;

  // ---------------------------------------------------------------- pins
  logic             osc_25m = 1'b0;
  logic [15:0]      lane_p  = '0;
  wire  [7:0]       ref_p;
  wire              shutter_p;
  logic [1:0]       shutter_loop_p = '0;
  wire              ctl_sclk, ctl_mosi;
  logic             ctl_miso = 1'b0;
  wire  [7:0]       ctl_sel_n, chip_rst_n;
  wire              eth0_txc, eth0_tx_ctl, eth0_mdc, eth0_rst_n;
  wire  [3:0]       eth0_txd;
  wire              eth1_txc, eth1_tx_ctl, eth1_mdc, eth1_rst_n;
  wire  [3:0]       eth1_txd;
  wire              eth0_mdio, eth1_mdio;
  wire              sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]       sdram_ba;
  wire  [12:0]      sdram_a;
  wire  [31:0]      sdram_dq;
  wire  [3:0]       sdram_dqm;

  // RGMII port 0 is looped back on itself, port 1 sees a quiet PHY
  wire              eth0_rxc    = eth0_txc;
  wire  [3:0]       eth0_rxd    = eth0_txd;
  wire              eth0_rx_ctl = eth0_tx_ctl;
  logic             eth1_rxc    = 1'b0;
  logic [3:0]       eth1_rxd    = '0;
  logic             eth1_rx_ctl = 1'b0;

  logic [31:0]      memory_drive = '0;
  logic             memory_drives = 1'b0;
  assign sdram_dq  = memory_drives ? memory_drive : 'z;
  assign eth0_mdio = 1'bz;
  assign eth1_mdio = 1'bz;

  // ---------------------------------------------------------------- core side
  logic clk_word_left, rst_word_left, clk_word_right, rst_word_right;
  logic clk_core, rst_core, clk_ref, rst_ref, clk_sys, rst_sys;
  logic clk_rx0, rst_rx0, clk_rx1, rst_rx1, pll_a_locked, pll_b_locked;
  logic [6:0]                 domain_reset_request = '0;
  logic [LANES-1:0][3:0]      lane_bits;
  logic [LANES-1:0]           lane_delay_load_n    = '1;
  logic [LANES-1:0]           lane_delay_move      = '0;
  logic [LANES-1:0]           lane_delay_direction = '0;
  logic [LANES-1:0]           lane_delay_cflag;
  logic [1:0][3:0]            loop_bits;
  logic [1:0]                 loop_delay_load_n    = '1;
  logic [1:0]                 loop_delay_move      = '0;
  logic [1:0]                 loop_delay_direction = '0;
  logic [1:0]                 loop_delay_cflag;
  logic [CHIPS-1:0][1:0]      ref_bits     = {CHIPS{2'b01}};
  logic [1:0]                 shutter_bits = '0;
  logic                       chip_sclk = 1'b0, chip_mosi = 1'b0, chip_miso;
  logic [CHIPS-1:0]           chip_sel_n = '1, chip_reset_n = '1;
  logic [1:0][7:0]            gmii_tx_data   = '0;
  logic [1:0]                 gmii_tx_enable = '0;
  logic [1:0]                 gmii_tx_error  = '0;
  logic [1:0][7:0]            gmii_rx_data;
  logic [1:0]                 gmii_rx_valid, gmii_rx_error;
  logic [1:0]                 mdio_clock = '0, mdio_out = '0, mdio_enable = '0, mdio_in;
  logic [1:0]                 phy_reset_n = '1;
  logic                       mem_cke = 1'b1, mem_cs_n = 1'b1, mem_ras_n = 1'b1;
  logic                       mem_cas_n = 1'b1, mem_we_n = 1'b1, mem_dq_oe = 1'b0;
  logic [1:0]                 mem_ba = '0;
  logic [12:0]                mem_a = '0;
  logic [3:0]                 mem_dqm = '0;
  logic [31:0]                mem_dq_out = '0;
  logic [31:0]                mem_dq_in;

  ccu_io ring (.*);

  // ---------------------------------------------------------------- stimulus
  localparam real OSC_PS = 40000.0;
  localparam real UI_PS  = OSC_PS * 5.0 / 48.0 / 2.0;

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL ccu_io_tb: %s", text);
    errors++;
  endtask

  always #(OSC_PS / 2.0) osc_25m = ~osc_25m;

  // lane 3 (left) and lane 12 (right) carry PRBS-7 from time zero, bit centred
  logic [6:0] prbs = 7'h7F;
  logic       sent [0:4095];
  int         sent_count = 0;

  initial begin
    #(UI_PS / 2.0);
    forever begin
      lane_p[3]  = prbs[6];
      lane_p[12] = prbs[6];
      if (sent_count < 4096)
        sent[sent_count] = prbs[6];
      sent_count++;
      prbs = {prbs[5:0], prbs[6] ^ prbs[5]};
      #(UI_PS);
    end
  end

  // ---------------------------------------------------------------- clock periods
  logic [4:0] clocks;
  real        last_rise [5];
  real        period    [5];

  assign clocks = {clk_word_right, clk_word_left, clk_sys, clk_ref, clk_core};

  for (genvar index = 0; index < 5; index++) begin : g_period
    initial last_rise[index] = 0.0;
    always @(posedge clocks[index]) begin
      period[index]    = $realtime - last_rise[index];
      last_rise[index] = $realtime;
    end
  end

  task automatic check_period(input int index, input real expected, input string name);
    if (period[index] < expected - 2.0 || period[index] > expected + 2.0)
      fail($sformatf("%s period %0.1f ps, expected %0.1f ps", name, period[index], expected));
  endtask

  // ---------------------------------------------------------------- lane gearbox
  logic received [0:4095];
  int   received_count = 0;

  always @(posedge clk_word_left) begin
    if (!rst_word_left && received_count < 4092) begin
      for (int index = 0; index < 4; index++)
        received[received_count + index] = lane_bits[3][index];
      received_count += 4;
    end
  end

  function automatic bit prbs_found();
    bit match;
    for (int offset = 0; offset < 4096 - 400; offset++) begin
      match = 1'b1;
      for (int index = 0; index < 256; index++)
        if (received[100 + index] !== sent[offset + index])
          match = 1'b0;
      if (match)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------- RGMII loopback
  int rx_bytes = 0;
  int rx_errors = 0;
  logic [7:0] rx_last = '0;

  always @(posedge clk_sys) begin
    if (!rst_sys) begin
      gmii_tx_data[0]   <= gmii_tx_data[0] + 8'd1;
      gmii_tx_enable[0] <= 1'b1;
    end
  end

  always @(posedge clk_rx0) begin
    if (!rst_rx0 && gmii_rx_valid[0]) begin
      if (rx_bytes > 0 && gmii_rx_data[0] != rx_last + 8'd1)
        rx_errors++;
      if (gmii_rx_error[0])
        rx_errors++;
      rx_last  <= gmii_rx_data[0];
      rx_bytes <= rx_bytes + 1;
    end
  end

  // ---------------------------------------------------------------- sequence
  initial begin
    fork
      begin
        #(200_000_000.0);
        fail("time-out");
        $finish;
      end
    join_none

    wait (!rst_word_left && !rst_word_right && !rst_sys && !rst_core && !rst_ref);
    #(100_000.0);
    check_period(0, 12500.0, "clk_core");
    check_period(1, 25000.0, "clk_ref");
    check_period(2,  8000.0, "clk_sys");
    check_period(3,  8333.3, "clk_word_left");
    check_period(4,  8333.3, "clk_word_right");

    // forwarded reference follows clk_ref
    @(posedge clk_ref);
    #(6000.0);
    if (ref_p[5] !== 1'b1) fail("ref_p not high in the first half of clk_ref");
    #(12500.0);
    if (ref_p[5] !== 1'b0) fail("ref_p not low in the second half of clk_ref");

    // delay taps run to the end of the range
    @(posedge clk_word_right);
    lane_delay_load_n[9] = 1'b0;
    @(posedge clk_word_right);
    lane_delay_load_n[9] = 1'b1;
    if (lane_delay_cflag[9]) fail("cflag set at tap 0 while increasing");
    for (int step = 0; step < 127; step++) begin
      @(posedge clk_word_right) lane_delay_move[9] = 1'b1;
      @(posedge clk_word_right) lane_delay_move[9] = 1'b0;
    end
    #1;
    if (!lane_delay_cflag[9]) fail("cflag clear at tap 127");

    // SDRAM write through the output registers, read through the input registers
    @(posedge clk_sys);
    mem_dq_out <= 32'hA5C3_0F96;
    mem_dq_oe  <= 1'b1;
    mem_a      <= 13'h1ABC;
    mem_cs_n   <= 1'b0;
    repeat (2) @(posedge clk_sys);
    #1;
    if (sdram_dq !== 32'hA5C3_0F96) fail($sformatf("sdram_dq %h after write", sdram_dq));
    if (sdram_a !== 13'h1ABC || sdram_cs_n !== 1'b0) fail("command registers");
    @(posedge clk_sys);
    mem_dq_oe <= 1'b0;
    repeat (2) @(posedge clk_sys);
    #1;
    if (sdram_dq !== 32'hzzzz_zzzz) fail("sdram_dq still driven after the output enable fell");
    memory_drive  = 32'h1234_8765;
    memory_drives = 1'b1;
    repeat (2) @(posedge clk_sys);
    #1;
    if (mem_dq_in !== 32'h1234_8765) fail($sformatf("mem_dq_in %h", mem_dq_in));

    // lane data and Ethernet loopback
    wait (received_count >= 4092);
    if (!prbs_found()) fail("lane 3 bits do not follow the PRBS-7 sent");
    if (rx_bytes < 100) fail($sformatf("only %0d RGMII bytes looped back", rx_bytes));
    if (rx_errors != 0) fail($sformatf("%0d RGMII loopback errors", rx_errors));

    if (errors == 0)
      $display("PASS ccu_io_tb");
    $finish;
  end

endmodule
