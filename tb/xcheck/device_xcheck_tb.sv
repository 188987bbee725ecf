// ============================================================================
// device_xcheck_tb.sv  --  four-state control output check, whole device
// ============================================================================
`timescale 1ps / 1ps

module device_xcheck_tb;

  // ==========================================================================
  // Board
  // ==========================================================================
  logic        osc_25m    = 1'b0;
  logic        rxc        = 1'b0;
  logic        lane_level = 1'b0;
  logic        osc_enable;

  wire  [7:0]  ref_p;
  wire         shutter_p;
  wire         ctl_sclk;
  wire         ctl_mosi;
  wire  [7:0]  ctl_sel_n;
  wire  [7:0]  chip_rst_n;
  wire         eth0_txc;
  wire  [3:0]  eth0_txd;
  wire         eth0_tx_ctl;
  wire         eth0_mdc;
  wire         eth0_mdio;
  wire         eth0_rst_n;
  wire         eth1_txc;
  wire  [3:0]  eth1_txd;
  wire         eth1_tx_ctl;
  wire         eth1_mdc;
  wire         eth1_mdio;
  wire         eth1_rst_n;
  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;

  // oscillator and PHY receive clock
  initial osc_enable = !$test$plusargs("no_osc");

  always #20000 if (osc_enable) osc_25m = !osc_25m;
  always #4000  rxc = !rxc;

  // Every lane carries alternating bits near 480 Mb/s. The toggling counts as
  // lane activity, so training starts and the chip control bus sends frames.
  always #2083  lane_level = !lane_level;

  // pulls on the shared and bidirectional lines
  pullup   (eth0_mdio);
  pullup   (eth1_mdio);
  pulldown dq_pull [31:0] (sdram_dq);

  bretten_ccu dut (
    .osc_25m        (osc_25m),
    .lane_p         ({16{lane_level}}),
    .ref_p          (ref_p),
    .shutter_p      (shutter_p),
    .shutter_loop_p (2'b00),
    .ctl_sclk       (ctl_sclk),
    .ctl_mosi       (ctl_mosi),
    .ctl_miso       (1'b0),
    .ctl_sel_n      (ctl_sel_n),
    .chip_rst_n     (chip_rst_n),
    .eth0_txc       (eth0_txc),
    .eth0_txd       (eth0_txd),
    .eth0_tx_ctl    (eth0_tx_ctl),
    .eth0_rxc       (rxc),
    .eth0_rxd       (4'h0),
    .eth0_rx_ctl    (1'b0),
    .eth0_mdc       (eth0_mdc),
    .eth0_mdio      (eth0_mdio),
    .eth0_rst_n     (eth0_rst_n),
    .eth1_txc       (eth1_txc),
    .eth1_txd       (eth1_txd),
    .eth1_tx_ctl    (eth1_tx_ctl),
    .eth1_rxc       (rxc),
    .eth1_rxd       (4'h0),
    .eth1_rx_ctl    (1'b0),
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
  // Reset tracking
  // ==========================================================================
  // A domain is armed from the first release of its reset after it was seen
  // asserted, and disarmed again while its reset is asserted.
  logic sys_seen = 1'b0;
  logic ref_seen = 1'b0;
  logic sys_armed;
  logic ref_armed;
  time  sys_release = 0;
  time  ref_release = 0;

  always @(dut.rst_sys) if (dut.rst_sys === 1'b1) sys_seen = 1'b1;
  always @(dut.rst_ref) if (dut.rst_ref === 1'b1) ref_seen = 1'b1;

  assign sys_armed = sys_seen && dut.rst_sys === 1'b0;
  assign ref_armed = ref_seen && dut.rst_ref === 1'b0;

  always @(posedge sys_armed) if (sys_release == 0) sys_release = $time;
  always @(posedge ref_armed) if (ref_release == 0) ref_release = $time;

  // ==========================================================================
  // Checker
  // ==========================================================================
  wire [31:0] dq_tristate;

  for (genvar index = 0; index < 32; index++) begin : g_dq
    assign dq_tristate[index] = dut.u_io.g_data[index].tristate;
  end

  int    unknowns = 0;
  int    samples  = 0;
  string first_pin;
  time   first_time;
  string reported[$];

  // every pin is reported once, at its first unknown sample
  task automatic check(input string pin, input logic [31:0] value, input int width);
    string text;
    bit    seen;
    if ($isunknown(value)) begin
      if (unknowns == 0) begin
        first_pin  = pin;
        first_time = $time;
      end
      seen = 1'b0;
      foreach (reported[index])
        if (reported[index] == pin) seen = 1'b1;
      if (!seen) begin
        reported.push_back(pin);
        text = "";
        for (int index = width - 1; index >= 0; index--)
          text = {text, $sformatf("%b", value[index])};
        $display("xcheck: unknown at %0t ps on %s = %s", $time, pin, text);
      end
      unknowns++;
    end
  endtask

  // Samples are taken on a free 250 ps strobe, offset from the device clock
  // edges, so a zero-time glitch between two known values is never reported.
  always begin
    #250;
    if (sys_armed) begin
      samples++;
      check("sdram_clk",   32'(sdram_clk),   1);
      check("sdram_cke",   32'(sdram_cke),   1);
      check("sdram_cs_n",  32'(sdram_cs_n),  1);
      check("sdram_ras_n", 32'(sdram_ras_n), 1);
      check("sdram_cas_n", 32'(sdram_cas_n), 1);
      check("sdram_we_n",  32'(sdram_we_n),  1);
      check("sdram_ba",    32'(sdram_ba),    2);
      check("sdram_a",     32'(sdram_a),     13);
      check("sdram_dqm",   32'(sdram_dqm),   4);
      check("sdram_dq",    32'(sdram_dq),    32);
      check("sdram_dq_oe", 32'(dq_tristate), 32);
      check("eth0_txc",    32'(eth0_txc),    1);
      check("eth0_txd",    32'(eth0_txd),    4);
      check("eth0_tx_ctl", 32'(eth0_tx_ctl), 1);
      check("eth0_mdc",    32'(eth0_mdc),    1);
      check("eth0_mdio",   32'(eth0_mdio),   1);
      check("eth0_rst_n",  32'(eth0_rst_n),  1);
      check("eth1_txc",    32'(eth1_txc),    1);
      check("eth1_txd",    32'(eth1_txd),    4);
      check("eth1_tx_ctl", 32'(eth1_tx_ctl), 1);
      check("eth1_mdc",    32'(eth1_mdc),    1);
      check("eth1_mdio",   32'(eth1_mdio),   1);
      check("eth1_rst_n",  32'(eth1_rst_n),  1);
      check("ctl_sclk",    32'(ctl_sclk),    1);
      check("ctl_mosi",    32'(ctl_mosi),    1);
      check("ctl_sel_n",   32'(ctl_sel_n),   8);
      check("chip_rst_n",  32'(chip_rst_n),  8);
    end
    if (ref_armed) begin
      check("ref_p",       32'(ref_p),       8);
      check("shutter_p",   32'(shutter_p),   1);
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================
  // Commands other than NOP and edges on a few outputs show that the checked
  // logic left its reset state.
  int sdram_commands  = 0;
  int select_edges    = 0;
  int reference_edges = 0;
  int tx_edges        = 0;

  always @(posedge sdram_clk)
    if (sys_armed && sdram_cs_n === 1'b0 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111)
      sdram_commands++;

  always @(ctl_sel_n)                  if (sys_armed) select_edges++;
  always @(ref_p[0])                   if (ref_armed) reference_edges++;
  always @(eth0_tx_ctl or eth1_tx_ctl) if (sys_armed) tx_edges++;

  // ==========================================================================
  // Negative case
  // ==========================================================================
  // +force_unknown drives the core's clock enable to X 20 us after clk_sys
  // leaves reset, and the checker must report it at sdram_cke.
  initial begin
    if ($test$plusargs("force_unknown")) begin
      wait (sys_release != 0);
      #20_000_000;
      $display("xcheck: forcing dut.mem_cke to X at %0t ps", $time);
      force dut.mem_cke = 1'bx;
    end
  end

  // ==========================================================================
  // Run and verdict
  // ==========================================================================
  time run_us;
  time settle_us;

  task automatic verdict();
    $display("xcheck: %0d samples, %0d unknown samples, stopped at %0t ps", samples, unknowns, $time);
    $display("xcheck: activity %0d SDRAM commands, %0d select edges, %0d ref_p[0] edges, %0d tx_ctl edges",
             sdram_commands, select_edges, reference_edges, tx_edges);
    if (samples == 0)
      $display("FAIL device-xcheck: no samples taken");
    else if (unknowns != 0)
      $display("FAIL device-xcheck: %s unknown at %0t ps", first_pin, first_time);
    else
      $display("PASS device-xcheck");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("run_us=%d", run_us)) run_us = 250;
    settle_us = 40;

    #(settle_us * 1_000_000);
    $display("xcheck: resets released at rst_sys %0t ps, rst_ref %0t ps, rst_core %b, rst_word %b%b, rst_rx %b%b",
             sys_release, ref_release, dut.rst_core, dut.rst_word_left, dut.rst_word_right,
             dut.rst_rx0, dut.rst_rx1);
    if (sys_release == 0 || ref_release == 0) begin
      $display("FAIL device-xcheck: domain reset not released within %0t us", settle_us);
      $finish;
    end

    #((run_us - settle_us) * 1_000_000);
    verdict();
  end

  // a run with an unknown stops 10 us after the first one
  initial begin
    wait (unknowns != 0);
    #10_000_000;
    verdict();
  end

endmodule
