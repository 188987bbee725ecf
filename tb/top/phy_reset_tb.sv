// ============================================================================
// phy_reset_tb.sv  --  PHY reset pins against PLL B lock
// ============================================================================
`timescale 1ns/1ps

module phy_reset_tb;

  // The design holds 10 ms; a run told to expect more must fail.
  real hold_ns = 10.0e6;

  // ==========================================================================
  // Clock, lock and design
  // ==========================================================================
  // clk_sys runs only while the testbench lets it, as PLL B may stop it
  // while unlocked.
  logic       clk = 1'b0;
  bit         clock_on = 1'b0;
  logic       pll_locked = 1'b0;
  logic [1:0] port_reset = '0;
  logic [1:0] phy_reset_n;

  always #4 if (clock_on) clk = ~clk;

  phy_reset dut (
    .clk         (clk),
    .pll_locked  (pll_locked),
    .port_reset  (port_reset),
    .phy_reset_n (phy_reset_n)
  );

  int failures = 0;

  task automatic fail(input string reason);
    failures++;
    if (failures <= 20)
      $display("error: %s (at %0.3f us)", reason, $realtime / 1000.0);
  endtask

  // ==========================================================================
  // Pin watch
  // ==========================================================================
  realtime lock_ns = -1.0;
  realtime rise_ns [2] = '{-1.0, -1.0};

  for (genvar p = 0; p < 2; p++) begin : g_watch
    always @(phy_reset_n[p]) begin
      if (phy_reset_n[p] === 1'b1) begin
        rise_ns[p] = $realtime;
        if (!pll_locked || lock_ns < 0.0 || $realtime - lock_ns < hold_ns)
          fail($sformatf("port %0d: reset released %0.3f us after the lock", p, ($realtime - lock_ns) / 1000.0));
        if (port_reset[p])
          fail($sformatf("port %0d: reset released with PORT_CONTROL bit 1 set", p));
      end else if (phy_reset_n[p] !== 1'b0) begin
        fail($sformatf("port %0d: reset pin %b", p, phy_reset_n[p]));
      end
    end
  end

  // Both pins released within 50 ns of the end of the hold.
  task automatic check_release(input string what);
    int wait_ns;
    wait_ns = int'(lock_ns + hold_ns + 50.0 - $realtime);
    repeat (wait_ns / 1000) #1000;
    repeat (wait_ns % 1000) #1;
    for (int p = 0; p < 2; p++)
      if (phy_reset_n[p] !== 1'b1)
        fail($sformatf("%s: port %0d still in reset 50 ns after the hold", what, p));
      else
        $display("%s: port %0d released %0.3f us after the lock", what, p, (rise_ns[p] - lock_ns) / 1000.0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    void'($value$plusargs("hold_ns=%f", hold_ns));

    // power-up, with clk_sys running before the lock
    #1;
    if (phy_reset_n !== 2'b00)
      fail($sformatf("pins %b at power-up", phy_reset_n));
    #1000;
    clock_on = 1'b1;
    #1000;
    pll_locked = 1'b1;
    lock_ns    = $realtime;
    check_release("power-up");

    // PORT_CONTROL bit 1 of each port alone
    for (int p = 0; p < 2; p++) begin
      @(posedge clk) port_reset[p] = 1'b1;
      #1;
      if (phy_reset_n[p] !== 1'b0 || phy_reset_n[1 - p] !== 1'b1)
        fail($sformatf("pins %b with PORT_CONTROL bit 1 of port %0d set", phy_reset_n, p));
      #1000;
      @(posedge clk) port_reset[p] = 1'b0;
      #1;
      if (phy_reset_n !== 2'b11)
        fail($sformatf("pins %b after PORT_CONTROL bit 1 of port %0d cleared", phy_reset_n, p));
    end

    // loss of lock with clk_sys stopped, then a new lock
    #1000;
    clock_on = 1'b0;
    #100;
    pll_locked = 1'b0;
    #1;
    if (phy_reset_n !== 2'b00)
      fail($sformatf("pins %b 1 ns after the loss of lock", phy_reset_n));
    #5000;
    clock_on = 1'b1;
    #5000;
    pll_locked = 1'b1;
    lock_ns    = $realtime;
    check_release("relock");

    if (failures == 0) $display("PASS phy-reset");
    else               $display("FAIL phy-reset: %0d check(s) failed", failures);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL phy-reset: time limit");
    $finish;
  end

endmodule
