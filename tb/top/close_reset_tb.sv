// ============================================================================
// close_reset_tb.sv  --  frame close through clk_core and clk_ref resets
// ============================================================================
`timescale 1ns / 1ps

module close_reset_tb;
  import ccu_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_sys = 0, clk_core = 0, clk_ref = 0;
  logic [1:0] clk_word = '0;
  logic sys_rst = 1, core_rst = 1, ref_rst = 1;
  logic [1:0] word_rst = '1;

  always #4.0    clk_sys     = ~clk_sys;
  always #6.25   clk_core    = ~clk_core;
  always #12.5   clk_ref     = ~clk_ref;
  always #4.1667 clk_word[0] = ~clk_word[0];
  always #4.1671 clk_word[1] = ~clk_word[1];

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic [15:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_write = 0, bus_read = 0;
  logic [31:0] bus_rdata;
  logic [2:0]  bus_status;
  logic        bus_ack;

  logic [1:0][8:0][15:0] port_count_add = '0;
  logic [15:0] records_reset_add = '0;
  logic        chunk_written = 0, chunk_read = 0;
  logic [7:0]  ctl_sel_n, chip_rst_n;
  logic        ctl_sclk, ctl_mosi;

  logic [CHIPS*CHIP_HITS_W-1:0] no_hits = '0;
  logic [7:0][31:0] release_time = '0;
  logic        pipeline_empty;

  logic [47:0] module_time, record_time;
  logic        shutter_open, frame_close, close_valid;
  logic [31:0] close_time;
  logic        shutter_d0, shutter_d1;

  ccu_regs #(.DRAIN_CYCLES(1640), .PULSE_SPACING(800)) dut (
    .clk_sys, .sys_rst, .bus_addr, .bus_wdata, .bus_write, .bus_read, .bus_rdata, .bus_status, .bus_ack,
    .chunk_timeout (), .own_mac (), .own_ip (), .udp_ports (), .dest_mac (), .dest_ip (), .dest_port (),
    .port_control (), .domain_reset (), .mdio_start (), .mdio_command (),
    .pll_a_locked (1'b1), .pll_b_locked (1'b1), .rx_clock_running (2'b11), .port_paused (2'b00),
    .mdio_busy (2'b00), .mdio_data ('0), .ring_level (16'd0), .sdram_ready (1'b1), .ring_full (1'b0),
    .record_fifo_full (1'b0), .port_count_add, .records_reset_add, .chunk_written, .chunk_read,
    .ctl_sclk, .ctl_mosi, .ctl_sel_n, .ctl_miso (1'b1), .chip_rst_n,
    .clk_core, .core_rst, .count_received ('0), .count_late ('0), .count_out_of_range ('0),
    .lane_discard_valid ('0), .lane_discard_count ('0), .count_overload_add (no_hits),
    .count_accepted_add (no_hits), .count_clustered_add (no_hits), .count_buffer_full_add (no_hits),
    .count_reset_add (no_hits), .record_accepted (1'b0), .record_dropped (1'b0), .marker_written (1'b0),
    .chip_down ('0), .release_time, .unproven ('0), .proven_time ('0), .pipeline_empty,
    .merge_protocol_error (1'b0),
    .module_time, .shutter_open, .frame_close, .record_time, .close_valid, .close_time,
    .chip_offset (), .offset_valid (), .join_window (), .pileup_threshold (), .chip_lost (), .lost_from (),
    .clk_ref, .ref_rst, .shutter_d0, .shutter_d1, .reference_d0 (), .reference_d1 (),
    .clk_word, .word_rst, .prbs_request ('0), .mode_done (), .link_error ('0), .link_lost ('0),
    .train_attempt ('0), .chip_up ('0), .lane_aligned ('0), .lane_training ('0), .lane_tap ('0),
    .window_first ('0), .window_last ('0), .delay_valid ('1), .delay_fine ('0), .delay_wait ('0),
    .word_train_dwell (), .word_loss_errors (), .word_loss_silence (), .word_calibration_toggle ()
  );

  // ==========================================================================
  // Pipeline stand-in
  // ==========================================================================
  // Every sorter releases 20 us behind module time. A closing marker takes
  // four cycles to enter the FIFO and is pending from its request on.
  int          markers = 0;
  logic [2:0]  marker_wait = '0;

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 8; c++)
      release_time[c] <= module_time[31:0] - 32'd12800;
    if (frame_close) begin
      marker_wait <= 3'd4;
    end else if (marker_wait != '0) begin
      marker_wait <= marker_wait - 1'b1;
      if (marker_wait == 3'd1)
        markers <= markers + 1;
    end
  end

  assign pipeline_empty = !frame_close && marker_wait == '0;

  // ==========================================================================
  // Bus and checks
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("error: %s (at %0.3f us)", what, $realtime / 1000.0);
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] data);
    @(posedge clk_sys);
    bus_addr  <= address;
    bus_wdata <= value;
    @(posedge clk_sys);
    bus_write <= write;
    bus_read  <= !write;
    @(posedge clk_sys);
    bus_write <= 0;
    bus_read  <= 0;
    while (!bus_ack) @(posedge clk_sys);
    data = bus_rdata;
  endtask

  // SHUTTER_STATUS until the drain has ended, or fail after the limit
  task automatic wait_drained(input string what, input real limit_ns);
    logic [31:0] data;
    realtime     start;
    realtime     reset_at;
    start = $realtime;
    data  = 32'h10;
    while (data[4] && $realtime - start < limit_ns) begin
      #500;
      access(0, 16'h0014, 0, data);
    end
    if (data[4])
      fail($sformatf("%s: SHUTTER_STATUS %h, still draining %0.1f us later", what, data, limit_ns / 1000.0));
  endtask

  // clk_ref reset at the start, clk_core reset skew_ns later or earlier.
  // Resets change on the falling edge, so every flop samples one value.
  task automatic reset_pair(input int skew_ns);
    fork
      begin
        if (skew_ns < 0) #(-skew_ns);
        @(negedge clk_ref) ref_rst <= 1;
        repeat (16) @(negedge clk_ref);
        ref_rst <= 0;
      end
      begin
        if (skew_ns > 0) #(skew_ns);
        @(negedge clk_core) core_rst <= 1;
        repeat (16) @(negedge clk_core);
        core_rst <= 0;
      end
    join
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int skew_first = -600;
  int skew_last  = 600;
  int skew_step  = 10;

  initial begin
    logic [31:0] data;
    int          frames;
    int          held;
    realtime     start;
    realtime     reset_at;

    void'($value$plusargs("skew_first=%d", skew_first));
    void'($value$plusargs("skew_last=%d", skew_last));
    void'($value$plusargs("skew_step=%d", skew_step));

    #200;
    @(negedge clk_ref)     ref_rst     <= 0;
    @(negedge clk_core)    core_rst    <= 0;
    @(negedge clk_word[0]) word_rst[0] <= 0;
    @(negedge clk_word[1]) word_rst[1] <= 0;
    @(negedge clk_sys)     sys_rst     <= 0;
    wait_drained("start", 50_000.0);

    frames = 0;
    held   = 0;
    for (int skew = skew_first; skew <= skew_last; skew += skew_step) begin
      string what;
      what = $sformatf("skew %0d ns", skew);

      // open, then both resets 2 us into the frame
      access(1, 16'h0010, 1, data);
      start = $realtime;
      while (!shutter_open && $realtime - start < 10_000.0)
        #100;
      if (!shutter_open) begin
        fail({what, ": the open was not carried out"});
        break;
      end
      frames++;
      #2000;
      reset_at = $realtime;
      reset_pair(skew);

      // The frame ends as after a close, with one closing marker.
      #1000;
      if (shutter_d0)
        fail({what, ": shutter line still high after the clk_ref reset"});
      wait_drained(what, 100_000.0);
      if (shutter_open)
        fail({what, ": clk_core still sees the frame open"});
      // module time restarted with the clk_core reset, 640 fine bins per us
      if (real'(module_time) / 640.0 > ($realtime - reset_at) / 1000.0 + 1.0)
        fail($sformatf("%s: module time %0d fine bins, not restarted", what, module_time));
      if (markers != frames)
        fail($sformatf("%s: %0d closing markers for %0d frames", what, markers, frames));
      else
        held++;
      #1000;
    end

    if (frames == 0)
      fail("no frame was run");
    $display("%0d of %0d skews closed their frame with one closing marker", held, frames);
    if (errors == 0)
      $display("PASS close-reset");
    else
      $display("FAIL close-reset: %0d error(s)", errors);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL close-reset: time limit");
    $finish;
  end

endmodule
