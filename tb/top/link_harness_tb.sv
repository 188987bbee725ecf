// ============================================================================
// link_harness_tb.sv  --  chip model against the I/O ring and link receiver
// ============================================================================
`timescale 1ps/1ps

module link_harness_tb;
  import ccu_pkg::*;

  // ==========================================================================
  // Board figures (assumed)
  // ==========================================================================
  localparam real SHUTTER_PATH_PS = 4100.0;
  localparam real RETURN_PATH_PS  = 4100.0;
  localparam real LOOP_PATH_PS    = 600.0;
  localparam real FINE_PS         = 1562.5;
  localparam int  CHIP            = 1;

  // ==========================================================================
  // Device side: I/O ring, one link receiver, serial bus
  // ==========================================================================
  logic osc_25m = 1'b0;
  always #20_000 osc_25m = ~osc_25m;

  wire  [LANES-1:0] lane_p;
  wire  [CHIPS-1:0] ref_p;
  wire              shutter_p;
  wire  [1:0]       shutter_loop_p;
  wire              ctl_sclk, ctl_mosi, ctl_miso;
  wire  [CHIPS-1:0] ctl_sel_n, chip_rst_n;
  wire  [31:0]      sdram_dq;
  wire              eth0_mdio, eth1_mdio;

  logic clk_word_left, rst_word_left, clk_word_right, rst_word_right;
  logic clk_core, rst_core, clk_ref, rst_ref, clk_sys, rst_sys;
  logic clk_rx0, rst_rx0, clk_rx1, rst_rx1;
  logic pll_a_locked, pll_b_locked;
  logic [LANES-1:0][3:0]  lane_bits;
  logic [LANES-1:0]       lane_delay_load_n, lane_delay_move, lane_delay_direction, lane_delay_cflag;
  logic [1:0][3:0]        loop_bits;
  logic [1:0]             loop_delay_cflag;
  logic [CHIPS-1:0][1:0]  ref_bits;
  logic [1:0]             shutter_bits = 2'b00;
  logic                   chip_sclk, chip_mosi, chip_miso;
  logic [CHIPS-1:0]       chip_sel_n;

  /* verilator lint_off PINCONNECTEMPTY */
  ccu_io ring (
    .osc_25m (osc_25m), .lane_p (lane_p), .ref_p (ref_p), .shutter_p (shutter_p),
    .shutter_loop_p (shutter_loop_p),
    .ctl_sclk (ctl_sclk), .ctl_mosi (ctl_mosi), .ctl_miso (ctl_miso), .ctl_sel_n (ctl_sel_n),
    .chip_rst_n (chip_rst_n),
    .eth0_txc (), .eth0_txd (), .eth0_tx_ctl (), .eth0_rxc (clk_sys), .eth0_rxd (4'h0),
    .eth0_rx_ctl (1'b0), .eth0_mdc (), .eth0_mdio (eth0_mdio), .eth0_rst_n (),
    .eth1_txc (), .eth1_txd (), .eth1_tx_ctl (), .eth1_rxc (clk_sys), .eth1_rxd (4'h0),
    .eth1_rx_ctl (1'b0), .eth1_mdc (), .eth1_mdio (eth1_mdio), .eth1_rst_n (),
    .sdram_clk (), .sdram_cke (), .sdram_cs_n (), .sdram_ras_n (), .sdram_cas_n (), .sdram_we_n (),
    .sdram_ba (), .sdram_a (), .sdram_dq (sdram_dq), .sdram_dqm (),
    .clk_word_left (clk_word_left), .rst_word_left (rst_word_left),
    .clk_word_right (clk_word_right), .rst_word_right (rst_word_right),
    .clk_core (clk_core), .rst_core (rst_core), .clk_ref (clk_ref), .rst_ref (rst_ref),
    .clk_sys (clk_sys), .rst_sys (rst_sys), .clk_rx0 (clk_rx0), .rst_rx0 (rst_rx0),
    .clk_rx1 (clk_rx1), .rst_rx1 (rst_rx1), .pll_a_locked (pll_a_locked), .pll_b_locked (pll_b_locked),
    .domain_reset_request (7'd0),
    .lane_bits (lane_bits), .lane_delay_load_n (lane_delay_load_n), .lane_delay_move (lane_delay_move),
    .lane_delay_direction (lane_delay_direction), .lane_delay_cflag (lane_delay_cflag),
    .loop_bits (loop_bits), .loop_delay_load_n ({1'b1, loop_load_n}), .loop_delay_move ({1'b0, loop_move}),
    .loop_delay_direction (2'b00), .loop_delay_cflag (loop_delay_cflag),
    .ref_bits (ref_bits), .shutter_bits (shutter_bits),
    .chip_sclk (chip_sclk), .chip_mosi (chip_mosi), .chip_miso (chip_miso), .chip_sel_n (chip_sel_n),
    .chip_reset_n ('1),
    .gmii_tx_data ('0), .gmii_tx_enable ('0), .gmii_tx_error ('0),
    .gmii_rx_data (), .gmii_rx_valid (), .gmii_rx_error (),
    .mdio_clock ('0), .mdio_out ('0), .mdio_enable ('0), .mdio_in (), .phy_reset_n ('1),
    .mem_cke (1'b0), .mem_cs_n (1'b1), .mem_ras_n (1'b1), .mem_cas_n (1'b1), .mem_we_n (1'b1),
    .mem_ba ('0), .mem_a ('0), .mem_dqm ('1), .mem_dq_out ('0), .mem_dq_oe (1'b0), .mem_dq_in ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  for (genvar c = 0; c < CHIPS; c++) begin : g_ref
    assign ref_bits[c] = 2'b01;
  end

  // ---------------------------------------------------------------- link receiver
  logic            prbs_request, chip_up, train_attempt;
  logic [1:0]      lane_aligned, lane_training, link_error, link_lost, overflow;
  logic [1:0][6:0] lane_tap, window_first, window_last;
  logic [1:0]      answer_valid, answer_confirmed, answer_dropped;
  logic [1:0][1:0] answer_bit;
  logic [11:0]     answer_wait;
  logic            loop_load_n, loop_move, measure;
  logic [11:0]     since_edge;
  logic [1:0]      edge_bit;
  logic [6:0]      edge_tap;
  logic            delay_valid;
  logic [15:0]     delay_fine;
  logic [11:0]     delay_wait;
  link_word_t      core_word;
  logic            core_lane, core_valid, core_discard_valid;
  logic [4:0]      core_discard_count;
  logic            mode_done_word;
  logic [CHIPS-1:0] mode_done;
  logic            request_sys;
  logic            host_busy;
  logic [7:0]      host_data;

  link_receiver receiver (
    .clk_word (clk_word_left), .rst_word (rst_word_left), .clk_core (clk_core), .rst_core (rst_core),
    .lane_bits (lane_bits[2*CHIP +: 2]), .delay_load_n (lane_delay_load_n[2*CHIP +: 2]),
    .delay_move (lane_delay_move[2*CHIP +: 2]), .delay_direction (lane_delay_direction[2*CHIP +: 2]),
    .delay_cflag (lane_delay_cflag[2*CHIP +: 2]),
    .prbs_request (prbs_request), .mode_done (mode_done_word),
    .train_dwell (16'd64), .loss_errors (8'd8), .loss_silence (16'd240),
    .chip_up (chip_up), .lane_aligned (lane_aligned), .lane_training (lane_training),
    .lane_tap (lane_tap), .window_first (window_first), .window_last (window_last),
    .train_attempt (train_attempt), .link_error (link_error), .link_lost (link_lost),
    .overflow (overflow), .answer_valid (answer_valid), .answer_bit (answer_bit),
    .answer_confirmed (answer_confirmed), .answer_dropped (answer_dropped), .answer_wait (answer_wait),
    .phase_valid (1'b0), .phase_bins ('0), .phase_third ('0), .reference_bit ('0), .reference_tap ('0),
    .delay_valid (1'b0), .delay_fine ('0),
    .core_word (core_word), .core_lane (core_lane), .core_valid (core_valid), .core_rebuild (),
    .core_ready (1'b1),
    .core_discard_valid (core_discard_valid), .core_discard_count (core_discard_count)
  );

  // ---------------------------------------------------------------- loopback search and round trip
  loop_search search (
    .clk (clk_word_left), .rst (rst_word_left), .loop_bits (loop_bits[0]),
    .delay_load_n (loop_load_n), .delay_move (loop_move),
    .since_edge (since_edge), .edge_bit (edge_bit), .edge_tap (edge_tap), .measure (measure)
  );

  round_trip #(.CHIPS(1)) timing (
    .clk (clk_word_left), .rst (rst_word_left),
    .since_edge (since_edge), .edge_bit (edge_bit), .edge_tap (edge_tap), .measure (measure),
    .answer_valid (answer_valid), .answer_bit (answer_bit), .answer_tap (lane_tap),
    .answer_confirmed (answer_confirmed), .answer_dropped (answer_dropped), .answer_wait (answer_wait),
    .delay_valid (delay_valid), .delay_fine (delay_fine), .delay_wait (delay_wait)
  );

  // unused lanes are tied off in the ring's inputs only
  for (genvar l = 0; l < LANES; l++) begin : g_idle
    if (l / 2 != CHIP) begin : g_tie
      assign lane_delay_load_n[l]    = 1'b1;
      assign lane_delay_move[l]      = 1'b0;
      assign lane_delay_direction[l] = 1'b0;
    end
  end

  sync_bits #(.WIDTH(1)) request_sync (
    .clk (clk_sys), .rst (1'b0), .in (prbs_request), .out (request_sys)
  );

  sync_bits #(.WIDTH(1)) done_sync (
    .clk (clk_word_left), .rst (1'b0), .in (mode_done[CHIP]), .out (mode_done_word)
  );

  serial_control serial (
    .clk (clk_sys), .rst (rst_sys),
    .prbs_request (CHIPS'(request_sys) << CHIP), .mode_done (mode_done),
    .host_valid (1'b0), .host_chip (3'd0), .host_frame (16'd0), .host_busy (host_busy), .host_data (host_data),
    .ctl_sclk (chip_sclk), .ctl_mosi (chip_mosi), .ctl_sel_n (chip_sel_n), .ctl_miso (chip_miso)
  );

  // ==========================================================================
  // Board and chip
  // ==========================================================================
  logic reference_at_chip, shutter_at_chip;
  logic [1:0] chip_lanes;
  logic miso_value, miso_enable;

  assign #(SHUTTER_PATH_PS * 1ps) reference_at_chip = ref_p[CHIP];
  assign #(SHUTTER_PATH_PS * 1ps) shutter_at_chip   = shutter_p;
  assign #(LOOP_PATH_PS * 1ps)    shutter_loop_p[0] = shutter_p;
  assign shutter_loop_p[1] = 1'b0;
  assign ctl_miso = miso_enable ? miso_value : 1'b0;

  for (genvar l = 0; l < LANES; l++) begin : g_lanes
    if (l / 2 == CHIP) begin : g_chip
      assign lane_p[l] = chip_lanes[l % 2];
    end else begin : g_quiet
      assign lane_p[l] = 1'b0;
    end
  end

  chip_model #(
    .CHIP           (CHIP),
    .LANE0_DELAY_PS (RETURN_PATH_PS),
    .LANE1_DELAY_PS (RETURN_PATH_PS + 700.0)
  ) chip (
    .reference   (reference_at_chip),
    .shutter     (shutter_at_chip),
    .sclk        (ctl_sclk),
    .mosi        (ctl_mosi),
    .sel_n       (ctl_sel_n[CHIP]),
    .reset_n     (chip_rst_n[CHIP]),
    .miso        (miso_value),
    .miso_enable (miso_enable),
    .lane        (chip_lanes)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int failures = 0;
  bit delay_seen = 1'b0;

  always @(posedge clk_word_left)
    if (delay_valid)
      delay_seen <= 1'b1;

  task automatic fail(input string reason);
    failures++;
    $display("error: %s (at %0t ps)", reason, $time);
  endtask

  // Delivered words must follow the chip's own list of the lane, skipping
  // exactly the words that the link rules discard.
  int delivered [2]    = '{0, 0};
  int answers          = 0;
  int expected_next [2] = '{0, 0};
  int error_pulses     = 0;
  int lost_pulses      = 0;
  bit checking         = 1'b0;

  always @(posedge clk_word_left) begin
    error_pulses += int'(link_error[0]) + int'(link_error[1]);
    lost_pulses  += int'(link_lost[0]) + int'(link_lost[1]);
    if (|overflow) fail("crossing refused a word");
  end

  // A word that the receiver drops although the link rules deliver it is
  // reported with its stimulus line, and the comparison resumes after it.
  int extra_discards = 0;

  function automatic int next_of_lane(input int lane_index, input int from);
    int k;
    k = from;
    while (k < chip.words_loaded && chip.word_lane[k] != lane_index)
      k++;
    return k;
  endfunction

  always @(posedge clk_core) begin : compare
    int l, k, found;
    if (core_valid && checking) begin
      l = int'(core_lane);
      if (core_word.kind == WORD_CALIB) begin
        answers++;
      end else begin
        found = -1;
        k = next_of_lane(l, expected_next[l]);
        while (k < chip.words_loaded && found < 0) begin
          if (chip.word_value[k] == core_word && chip.word_fate[k] == chip.FATE_DELIVERED)
            found = k;
          else
            k = next_of_lane(l, k + 1);
        end
        if (found < 0) begin
          fail($sformatf("lane %0d delivered %h, which the chip never sent or the rules discard", l, core_word));
        end else begin
          for (int j = next_of_lane(l, expected_next[l]); j < found; j = next_of_lane(l, j + 1))
            if (chip.word_fate[j] == chip.FATE_DELIVERED) begin
              extra_discards++;
              fail($sformatf("lane %0d dropped stimulus line %0d, which the link rules deliver",
                             l, chip.word_line[j]));
            end
          expected_next[l] = found + 1;
        end
        delivered[l]++;
        if ($test$plusargs("trace"))
          $display("%0t core lane %0d word %h", $time, l, core_word);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic wait_up(input real limit_ps, input string what);
    real start;
    start = $realtime;
    while (!chip_up && $realtime - start < limit_ps) @(posedge clk_word_left);
    if (!chip_up)
      fail({"chip not up: ", what});
    else
      $display("chip up %0.1f us after %s, taps %0d %0d, windows %0d-%0d %0d-%0d", ($realtime - start) / 1e6,
               what, lane_tap[0], lane_tap[1], window_first[0], window_last[0], window_first[1], window_last[1]);
  endtask

  task automatic pulse_shutter(input int cycles);
    @(posedge clk_ref);
    shutter_bits <= 2'b11;
    repeat (cycles) @(posedge clk_ref);
    shutter_bits <= 2'b00;
  endtask

  string stim_file;
  bit    inject = 1'b0;
  bit    blind  = 1'b0;
  real   expected_delay;
  int    errors_expected;

  initial begin
    int segments;
    if (!$value$plusargs("stim=%s", stim_file))
      stim_file = "tests/cases/toptb/link_harness.stim";
    inject = $test$plusargs("errors");
    blind  = $test$plusargs("blind");
    if ($test$plusargs("trace"))
      chip.open_log("build/toptb/link_harness_chip.log");
    segments = chip.load_stimulus(stim_file);
    if (segments == 0 || chip.words_loaded == 0)
      fail($sformatf("no words for chip %0d in %s", CHIP, stim_file));
    $display("chip %0d: %0d words in %0d segments", CHIP, chip.words_loaded, segments);

    wait (pll_a_locked && pll_b_locked && !rst_word_left && !rst_core && !rst_sys);
    #1_000_000;
    chip.power_on();
    wait_up(1.0e9, "power-on");

    // calibration round trip: (forward + return - loopback) / 2
    // eight pulses 20 us apart, searched on the first seven, measured on the eighth
    for (int p = 0; p < 8; p++) begin
      pulse_shutter(1);
      repeat (799) @(posedge clk_ref);
    end
    expected_delay = (SHUTTER_PATH_PS + RETURN_PATH_PS - LOOP_PATH_PS) / 2.0 / FINE_PS;
    $display("round trip valid %0d, %0d fine bins, expected %0.2f, wait %0d, loop tap %0d", delay_seen, delay_fine,
             expected_delay, delay_wait, edge_tap);
    if (!delay_seen || real'(delay_fine) - expected_delay > 1.0 || expected_delay - real'(delay_fine) > 1.0)
      fail("round trip off by more than one fine bin");

    // one frame of words, with errors on request
    checking = 1'b1;
    shutter_bits <= 2'b11;
    #10_000_000;
    if (inject) chip.arm_comma_flip(0);
    if (blind)  chip.arm_blind_flip(0);
    #5_000_000;
    if (inject) chip.arm_flip(1);
    #10_000_000;
    if (inject) chip.arm_flip(0);
    #20_000_000;
    shutter_bits <= 2'b00;
    #20_000_000;

    errors_expected = chip.count_fate(chip.FATE_ERROR);
    if ($test$plusargs("trace"))
      chip.write_fates("build/toptb/link_harness.fates");
    $display("delivered %0d %0d, answers %0d, link_error %0d (expected %0d), link_lost %0d",
             delivered[0], delivered[1], answers, error_pulses, errors_expected, lost_pulses);
    $display("comma flips %0d, bit flips %0d, unsent %0d, pending %0d", chip.comma_flips, chip.flips_done,
             chip.count_fate(chip.FATE_UNSENT), chip.count_fate(chip.FATE_PENDING));
    if (error_pulses != errors_expected)
      fail("link_error count differs from the link rules");
    if (inject && (chip.comma_flips != 1 || chip.flips_done != 2))
      fail("not every armed error was injected");
    if (blind && chip.blind_flips != 1)
      fail("the blind flip was not injected");
    if (delivered[0] + delivered[1] < 100)
      fail("too few words delivered");
    if (!chip_up)
      fail("chip lost its link");

    // power cycle and retraining within 1 ms of the return
    chip.power_off();
    #30_000_000;
    chip.power_on();
    wait_up(1.0e9, "power cycle");

    if (failures == 0) $display("PASS link-harness");
    else               $display("FAIL link-harness: %0d check(s) failed", failures);
    $finish;
  end

  logic [3:0] state_seen = '0;

  always @(posedge clk_word_left) begin
    state_seen <= receiver.training_control.state;
    if ($test$plusargs("trace") && receiver.training_control.state != state_seen)
      $display("%0d ns: training state %0d", $time / 1000, receiver.training_control.state);
    if ($test$plusargs("taps") && receiver.training_control.record)
      $display("%0d ns: tap %0d pass %b", $time / 1000, receiver.training_control.scan_tap,
               receiver.training_control.check_pass);
  end

  initial begin
    #50_000_000;
    if ($test$plusargs("edges"))
      repeat (30) begin
        @(chip_lanes[0]);
        $display("%0t lane0 %b ref %b", $time, chip_lanes[0], reference_at_chip);
      end
    if ($test$plusargs("bits"))
      repeat (12) begin
        @(posedge clk_word_left);
        $display("%0t lane bits %b %b prbs err %b tog %b", $time, lane_bits[2*CHIP], lane_bits[2*CHIP+1],
                 receiver.g_lane[0].lane.prbs_error, receiver.g_lane[0].lane.prbs_toggled);
      end
  end

  initial begin
    #(64'd3_000_000_000);
    $display("FAIL link-harness: time limit");
    $finish;
  end

endmodule
