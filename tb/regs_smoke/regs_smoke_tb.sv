// ============================================================================
// regs_smoke_tb.sv  --  smoke test of counters, shutter and serial bus
// ============================================================================
`timescale 1ns / 1ps

module regs_smoke_tb;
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
  logic [15:0] chunk_timeout;
  logic [1:0][47:0] own_mac, dest_mac;
  logic [1:0][31:0] own_ip, udp_ports, dest_ip;
  logic [1:0][15:0] dest_port;
  logic [1:0][1:0]  port_control;
  logic [15:0] records_reset_add = '0;
  logic        chunk_written = 0, chunk_read = 0;
  logic        ctl_sclk, ctl_mosi, ctl_miso;
  logic [7:0]  ctl_sel_n, chip_rst_n;

  logic [7:0]  count_received = '0, count_late = '0, count_out_of_range = '0;
  logic [7:0]  lane_discard_valid = '0;
  logic [7:0][4:0] lane_discard_count = '0;
  logic [CHIPS*CHIP_HITS_W-1:0] overload_add = '0, accepted_add = '0, clustered_add = '0;
  logic [CHIPS*CHIP_HITS_W-1:0] buffer_full_add = '0, reset_add = '0;
  logic        record_accepted = 0, record_dropped = 0, marker_written = 0;
  logic [7:0]  chip_down = '0;
  logic [7:0][31:0] release_time = '0;
  logic        pipeline_empty = 1;
  logic        merge_protocol_error = 0;

  logic [47:0] module_time, record_time;
  logic        shutter_open, frame_close, close_valid;
  logic [31:0] close_time;
  logic [7:0][17:0] chip_offset;
  logic [7:0]  offset_valid;
  logic [3:0]  join_window;
  logic [15:0] pileup_threshold;
  logic        shutter_d0, shutter_d1;
  logic [7:0]  reference_d0, reference_d1;

  logic [1:0][3:0] prbs_request = '0, mode_done;
  logic [1:0][3:0][1:0] link_error = '0, link_lost = '0;
  logic [1:0][3:0] train_attempt = '0;

  // distinct status per lane and chip, so a wrong element select shows
  bit wrong_tap = 0;
  initial wrong_tap = $test$plusargs("wrong_tap");

  logic [1:0][7:0][6:0] lane_tap, window_first, window_last;
  logic [1:0][3:0][15:0] delay_fine;
  logic [1:0][3:0][11:0] delay_wait;

  always_comb
    for (int side = 0; side < 2; side++) begin
      for (int l = 0; l < 8; l++) begin
        lane_tap[side][l]     = 7'(side * 8 + l + 1);
        window_first[side][l] = 7'(side * 8 + l + 33);
        window_last[side][l]  = 7'(side * 8 + l + 65);
      end
      for (int c = 0; c < 4; c++) begin
        delay_fine[side][c] = 16'h1000 + 16'(side * 4 + c);
        delay_wait[side][c] = 12'h200 + 12'(side * 4 + c);
      end
      // planted fault: lane 5 reports the tap of lane 6
      if (wrong_tap) lane_tap[0][5] = 7'd7;
    end

  ccu_regs #(.DRAIN_CYCLES(1640), .PULSE_SPACING(800)) dut (
    .clk_sys, .sys_rst, .bus_addr, .bus_wdata, .bus_write, .bus_read, .bus_rdata, .bus_status, .bus_ack,
    .chunk_timeout, .own_mac, .own_ip, .udp_ports, .dest_mac, .dest_ip, .dest_port,
    .port_control, .domain_reset (), .mdio_start (), .mdio_command (),
    .pll_a_locked (1'b1), .pll_b_locked (1'b1), .rx_clock_running (2'b11), .port_paused (2'b00),
    .mdio_busy (2'b00), .mdio_data ('0), .ring_level (16'd0), .sdram_ready (1'b1), .ring_full (1'b0),
    .record_fifo_full (1'b0), .port_count_add, .records_reset_add, .chunk_written, .chunk_read,
    .ctl_sclk, .ctl_mosi, .ctl_sel_n, .ctl_miso, .chip_rst_n,
    .clk_core, .core_rst, .count_received, .count_late, .count_out_of_range, .lane_discard_valid,
    .lane_discard_count, .count_overload_add (overload_add), .count_accepted_add (accepted_add),
    .count_clustered_add (clustered_add), .count_buffer_full_add (buffer_full_add),
    .count_reset_add (reset_add), .record_accepted, .record_dropped, .marker_written,
    .chip_down, .rebuild_valid ('0), .rebuild_delta ('0), .release_time, .unproven ('0),
    .proven_time ('0), .pipeline_empty,
    .merge_protocol_error,
    .module_time, .shutter_open, .frame_close, .record_time, .close_valid, .close_time, .chip_offset, .offset_valid,
    .join_window, .pileup_threshold, .chip_lost (), .lost_from (),
    .clk_ref, .ref_rst, .shutter_d0, .shutter_d1, .reference_d0, .reference_d1,
    .clk_word, .word_rst, .prbs_request, .mode_done, .link_error, .link_lost, .train_attempt,
    .chip_up ('0), .lane_aligned ('0), .lane_training ('0), .lane_tap, .window_first,
    .window_last, .delay_valid ('1), .delay_fine, .delay_wait,
    .word_train_dwell (), .word_loss_errors (), .word_loss_silence (), .word_calibration_toggle ()
  );

  assign ctl_miso = 1'b1;

  // ==========================================================================
  // Result bookkeeping
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("error: %s", what);
  endtask

  // ---------------------------------------------------------------- bus
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] data, output logic [2:0] status);
    @(posedge clk_sys);
    while (sys_rst) @(posedge clk_sys);
    bus_addr  <= address;
    bus_wdata <= value;
    bus_write <= write;
    bus_read  <= !write;
    @(posedge clk_sys);
    bus_write <= 0;
    bus_read  <= 0;
    while (!bus_ack) @(posedge clk_sys);
    data   = bus_rdata;
    status = bus_status;
  endtask

  task automatic expect_access(input logic write, input logic [15:0] address, input logic [31:0] value,
                               input logic [2:0] want_status, input logic [31:0] want_data,
                               input logic check_data);
    logic [31:0] data;
    logic [2:0]  status;
    access(write, address, value, data, status);
    if (status != want_status || (check_data && data != want_data))
      fail($sformatf("%s 0x%04h: status %0d data 0x%08h, expected status %0d data 0x%08h",
                     write ? "write" : "read", address, status, data, want_status, want_data));
  endtask

  // reset values of every stored setting
  task automatic expect_settings_reset();
    expect_access(0, 16'h0008, 0, 3'h0, 32'h0000_0000, 1);
    expect_access(0, 16'h0018, 0, 3'h0, 32'h0000_0000, 1);
    expect_access(0, 16'h0100, 0, 3'h0, 32'd4, 1);
    expect_access(0, 16'h0104, 0, 3'h0, 32'd384, 1);
    expect_access(0, 16'h0108, 0, 3'h0, 32'd8, 1);
    expect_access(0, 16'h010C, 0, 3'h0, 32'd240, 1);
    expect_access(0, 16'h0110, 0, 3'h0, 32'd0, 1);
    expect_access(0, 16'h0300, 0, 3'h0, 32'd100, 1);
    for (int c = 0; c < 8; c++)
      expect_access(0, 16'h0200 + 16'(4 * c), 0, 3'h0, 32'd0, 1);
    for (int p = 0; p < 2; p++) begin
      expect_access(0, 16'h0400 + 16'(p * 'h40), 0, 3'h0, 32'h0000_0243, 1);
      expect_access(0, 16'h0404 + 16'(p * 'h40), 0, 3'h0, 32'h4355_0000 + 32'(p), 1);
      expect_access(0, 16'h0408 + 16'(p * 'h40), 0, 3'h0, 32'hC0A8_0A0A + 32'(p), 1);
      expect_access(0, 16'h040C + 16'(p * 'h40), 0, 3'h0, 32'hCC01_CC00, 1);
      expect_access(0, 16'h0410 + 16'(p * 'h40), 0, 3'h0, 32'h0000_0000, 1);
      expect_access(0, 16'h0414 + 16'(p * 'h40), 0, 3'h0, 32'h0000_0000, 1);
      expect_access(0, 16'h0418 + 16'(p * 'h40), 0, 3'h0, 32'h0000_0000, 1);
      expect_access(0, 16'h041C + 16'(p * 'h40), 0, 3'h0, 32'h0000_CC00, 1);
      expect_access(0, 16'h0420 + 16'(p * 'h40), 0, 3'h0, 32'h0000_0000, 1);
      if (own_mac[p] != {32'h0243_4355, 16'(p)} || own_ip[p] != 32'hC0A8_0A0A + 32'(p) ||
          udp_ports[p] != 32'hCC01_CC00 || dest_mac[p] != '0 || dest_ip[p] != '0 ||
          dest_port[p] != 16'hCC00 || port_control[p] != '0)
        fail($sformatf("network outputs of port %0d are not at their reset values", p));
    end
    if (chunk_timeout != 16'd100) fail("chunk_timeout output is not at its reset value");
  endtask

  task automatic read_counter(input logic [15:0] address, output logic [47:0] value);
    logic [31:0] low, high;
    logic [2:0]  status;
    access(0, address, 0, low, status);
    access(0, address + 16'd4, 0, high, status);
    value = {high[15:0], low};
  endtask

  // ==========================================================================
  // Event traffic with its expected counts
  // ==========================================================================
  longint expect_count [8][9];
  longint open_hits [8];
  longint module_expect [3];
  longint port_expect [2][9];
  bit     traffic = 0;
  bit     miscount = 0;

  // The sorter holds every hit for at least 20 us, so no hit that enters
  // after a clk_core reset leaves within 4 us of it.
  realtime exit_after = 0;

  localparam int R_RECEIVED = 0, R_CLUSTERED = 1, R_LINK_ERROR = 2, R_LINK_LOST = 3, R_LATE = 4,
                 R_OUT_OF_RANGE = 5, R_OVERLOAD = 6, R_BUFFER_FULL = 7, R_RESET = 8;

  logic [7:0] late_chips = '0;

  // clk_core events: hits enter, some drop, the rest leave in records
  always @(posedge clk_core) begin
    count_received     <= '0;
    count_late         <= '0;
    count_out_of_range <= '0;
    lane_discard_valid <= '0;
    overload_add       <= '0;
    accepted_add       <= '0;
    clustered_add      <= '0;
    buffer_full_add    <= '0;
    record_accepted    <= 0;
    record_dropped     <= 0;

    // one late hit per chip, for the clear phase sweep
    if (late_chips != '0) begin
      count_received <= late_chips;
      count_late     <= late_chips;
      late_chips     = '0;
    end

    if (core_rst) begin
      exit_after = $realtime + 4000.0;
      for (int c = 0; c < 8; c++) begin
        expect_count[c][R_RESET] += open_hits[c];
        open_hits[c] = 0;
      end
    end else if (traffic) begin
      bit planted;
      planted = miscount && $urandom_range(0, 499) == 0;

      // planted fault: a hit that the expected counts never see
      if (planted) begin
        count_received[3] <= 1;
        open_hits[3]++;
      end

      for (int c = 0; c < 8; c++) begin
        if (!(planted && c == 3) && $urandom_range(0, 3) == 0) begin
          count_received[c] <= 1;
          expect_count[c][R_RECEIVED]++;
          case ($urandom_range(0, 19))
            0: begin count_late[c] <= 1;         expect_count[c][R_LATE]++; end
            1: begin count_out_of_range[c] <= 1; expect_count[c][R_OUT_OF_RANGE]++; end
            default: open_hits[c]++;
          endcase
        end
        if ($urandom_range(0, 499) == 0) begin
          int n;
          n = $urandom_range(1, 16);
          lane_discard_valid[c] <= 1;
          lane_discard_count[c] <= 5'(n);
          expect_count[c][R_RECEIVED] += n;
          expect_count[c][R_RESET]    += n;
        end
      end

      // one outcome per cycle, whole clusters only
      begin
        int c, n;
        c = $urandom_range(0, 7);
        n = (open_hits[c] > 5) ? 5 : int'(open_hits[c]);
        if (n > 0 && $realtime >= exit_after) begin
          case ($urandom_range(0, 9))
            0: begin overload_add[c*16 +: 16] <= 16'(n);    expect_count[c][R_OVERLOAD] += n;    open_hits[c] -= n; end
            1: begin buffer_full_add[c*16 +: 16] <= 16'(n); expect_count[c][R_BUFFER_FULL] += n; open_hits[c] -= n;
                     record_dropped <= 1; module_expect[1]++; end
            2, 3, 4: begin accepted_add[c*16 +: 16] <= 16'(n); clustered_add[c*16 +: 16] <= 16'(n);
                     expect_count[c][R_CLUSTERED] += n; open_hits[c] -= n;
                     record_accepted <= 1; module_expect[0]++; end
            default: ;
          endcase
        end
      end


    end
  end

  // clk_word events: lane errors, losses and training attempts
  for (genvar side = 0; side < 2; side++) begin : g_word
    always @(posedge clk_word[side]) begin
      link_error[side]    <= '0;
      link_lost[side]     <= '0;
      train_attempt[side] <= '0;
      if (traffic && !word_rst[side]) begin
        for (int c = 0; c < 4; c++) begin
          for (int l = 0; l < 2; l++) begin
            if ($urandom_range(0, 63) == 0) begin
              link_error[side][c][l] <= 1;
              expect_count[side*4 + c][R_LINK_ERROR]++;
              expect_count[side*4 + c][R_RECEIVED]++;
            end
            if ($urandom_range(0, 127) == 0) begin
              link_lost[side][c][l] <= 1;
              expect_count[side*4 + c][R_LINK_LOST]++;
              expect_count[side*4 + c][R_RECEIVED]++;
            end
          end
        end
      end
    end
  end

  // clk_sys events: port counters keep counting through a clk_sys reset
  always @(posedge clk_sys) begin
    port_count_add <= '0;
    if (traffic) begin
      int p, k, n;
      p = $urandom_range(0, 1);
      k = $urandom_range(0, 8);
      n = $urandom_range(0, 3);
      port_count_add[p][k] <= 16'(n);
      port_expect[p][k] += n;
    end
  end

  // ==========================================================================
  // Serial bus monitor
  // ==========================================================================
  logic [15:0] frame_bits;
  int          frame_bit_count;
  int          frame_chip;
  logic [15:0] last_frame [8];
  int          frames_seen [8];

  always @(negedge ctl_sel_n[0] or negedge ctl_sel_n[1] or negedge ctl_sel_n[2] or negedge ctl_sel_n[3] or
           negedge ctl_sel_n[4] or negedge ctl_sel_n[5] or negedge ctl_sel_n[6] or negedge ctl_sel_n[7]) begin
    frame_bit_count = 0;
    frame_bits      = '0;
    for (int c = 0; c < 8; c++)
      if (!ctl_sel_n[c]) frame_chip = c;
  end

  always @(posedge ctl_sclk) begin
    frame_bits = {frame_bits[14:0], ctl_mosi};
    frame_bit_count++;
  end

  always @(posedge ctl_sel_n[0] or posedge ctl_sel_n[1] or posedge ctl_sel_n[2] or posedge ctl_sel_n[3] or
           posedge ctl_sel_n[4] or posedge ctl_sel_n[5] or posedge ctl_sel_n[6] or posedge ctl_sel_n[7]) begin
    if (!sys_rst) begin
      if (frame_bit_count != 16)
        fail($sformatf("serial frame to chip %0d had %0d bits", frame_chip, frame_bit_count));
      last_frame[frame_chip] = frame_bits;
      frames_seen[frame_chip]++;
    end
  end

  // ==========================================================================
  // Shutter line monitor
  // ==========================================================================
  realtime line_rise, line_fall;
  int      pulses;
  logic    line_last = 0;
  int      high_cycles;

  always @(posedge clk_ref) begin
    line_last <= shutter_d0;
    if (shutter_d0 && !line_last) begin
      line_rise   = $realtime;
      high_cycles = 1;
    end else if (shutter_d0) begin
      high_cycles++;
    end
    if (!shutter_d0 && line_last) begin
      line_fall = $realtime;
      if (high_cycles == 1) pulses++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    realtime     calibration_start;
    logic [31:0] data;
    logic [2:0]  status;
    logic [47:0] value;
    realtime     close_at, reopen_at;

    for (int c = 0; c < 8; c++) begin
      open_hits[c] = 0;
      for (int r = 0; r < 9; r++) expect_count[c][r] = 0;
    end
    foreach (module_expect[k]) module_expect[k] = 0;
    for (int p = 0; p < 2; p++) for (int k = 0; k < 9; k++) port_expect[p][k] = 0;
    if ($test$plusargs("miscount")) miscount = 1;

    #200;
    @(posedge clk_ref)     ref_rst  = 0;
    @(posedge clk_core)    core_rst = 0;
    @(posedge clk_word[0]) word_rst[0] = 0;
    @(posedge clk_word[1]) word_rst[1] = 0;
    @(posedge clk_sys)     sys_rst  = 0;
    #2000;

    // ---------------------------------------------------------------- register map
    $display("%0t: register map", $realtime);
    expect_access(0, 16'h0000, 0, 3'h0, 32'h4343_5530, 1);
    expect_access(0, 16'h0002, 0, 3'h6, 0, 0);
    expect_access(0, 16'h0F00, 0, 3'h1, 0, 1);
    expect_access(1, 16'h0000, 5, 3'h3, 0, 0);
    expect_access(1, 16'h0008, 32'hA5A5_0001, 3'h0, 32'hA5A5_0001, 1);
    expect_access(0, 16'h0008, 0, 3'h0, 32'hA5A5_0001, 1);
    expect_access(1, 16'h0100, 16, 3'h2, 0, 0);
    expect_access(1, 16'h0100, 7, 3'h0, 7, 1);
    expect_access(1, 16'h0010, 3, 3'h2, 0, 0);
    expect_access(1, 16'h1000, 1, 3'h3, 0, 0);
    expect_access(1, 16'h0030, 32'h0000_0155, 3'h2, 0, 0);

    // ---------------------------------------------------------------- settings
    $display("%0t: settings", $realtime);
    expect_access(1, 16'h0100, 4, 3'h0, 4, 1);
    expect_access(1, 16'h0008, 0, 3'h0, 0, 1);
    expect_settings_reset();
    expect_access(1, 16'h0204, 32'h1234_ABCD, 3'h0, 32'h0000_ABCD, 1);
    expect_access(0, 16'h0204, 0, 3'h0, 32'h0000_ABCD, 1);
    expect_access(1, 16'h0450, 32'hFFFF_1234, 3'h0, 32'h0000_1234, 1);
    expect_access(1, 16'h0454, 32'h89AB_CDEF, 3'h0, 32'h89AB_CDEF, 1);
    expect_access(0, 16'h0450, 0, 3'h0, 32'h0000_1234, 1);
    expect_access(0, 16'h0410, 0, 3'h0, 32'h0000_0000, 1);
    if (dest_mac[1] != 48'h1234_89AB_CDEF || dest_mac[0] != '0)
      fail($sformatf("dest_mac output reads 0x%012h after its write", dest_mac[1]));
    expect_access(1, 16'h0424, 5, 3'h3, 0, 0);
    expect_access(1, 16'h0108, 0, 3'h2, 32'd8, 1);
    expect_access(1, 16'h0108, 9, 3'h0, 32'd9, 1);
    expect_access(0, 16'h0108, 0, 3'h0, 32'd9, 1);
    expect_access(1, 16'h010C, 16, 3'h2, 32'd240, 1);
    expect_access(1, 16'h010C, 17, 3'h0, 32'd17, 1);
    expect_access(1, 16'h010C, 240, 3'h0, 32'd240, 1);
    expect_access(1, 16'h0008, 32'hA5A5_0001, 3'h0, 32'hA5A5_0001, 1);

    // ---------------------------------------------------------------- merger protocol error
    access(0, 16'h0014, 0, data, status);
    if (data[5]) fail("SHUTTER_STATUS bit 5 set without a protocol error");
    // planted fault: the level never rises
    if (!$test$plusargs("quiet_merger")) begin
      @(posedge clk_core) merge_protocol_error <= 1;
    end
    #100;
    access(0, 16'h0014, 0, data, status);
    if (!data[5]) fail("SHUTTER_STATUS bit 5 clear with the protocol error level high");
    @(posedge clk_core) merge_protocol_error <= 0;
    #100;

    // ---------------------------------------------------------------- status arrays
    $display("%0t: status arrays", $realtime);
    for (int l = 0; l < 16; l++) begin
      access(0, 16'h0040 + 16'(4 * l), 0, data, status);
      if (status != 0 || data[23:0] != {1'b0, 7'(l + 65), 1'b0, 7'(l + 33), 1'b0, 7'(l + 1)})
        fail($sformatf("LANE_TAP %0d reads 0x%08h with status %0d", l, data, status));
    end
    for (int c = 0; c < 8; c++)
      expect_access(0, 16'h0220 + 16'(4 * c), 0, 3'h0, {1'b1, 3'b000, 12'h200 + 12'(c), 16'h1000 + 16'(c)}, 1);

    // ---------------------------------------------------------------- counters under resets
    $display("%0t: counters under resets", $realtime);
    traffic = 1;
    #20000;
    @(posedge clk_core) core_rst = 1;
    repeat (5) @(posedge clk_core);
    core_rst = 0;
    #15000;
    @(posedge clk_sys) sys_rst = 1;
    // planted fault: the settings store is not rewritten after the reset
    if ($test$plusargs("skip_reload")) force dut.registers.loading = 1'b0;
    repeat (12) @(posedge clk_sys);
    sys_rst = 0;
    // an access in the first cycle after the reset ends
    bus_addr  <= 16'h0000;
    bus_read  <= 1;
    @(posedge clk_sys);
    bus_read  <= 0;
    while (!bus_ack) @(posedge clk_sys);
    $display("%0t: first access after clk_sys reset", $realtime);
    if (bus_rdata != 32'h4343_5530 || bus_status != 0)
      fail("read in the first cycle after a clk_sys reset");
    expect_settings_reset();
    release dut.registers.loading;
    #15000;
    @(posedge clk_word[0]) word_rst[0] = 1;
    repeat (16) @(posedge clk_word[0]);
    word_rst[0] = 0;
    #10000;
    @(posedge clk_core) core_rst = 1;
    repeat (16) @(posedge clk_core);
    core_rst = 0;
    #20000;
    traffic = 0;
    $display("%0t: traffic stopped", $realtime);

    // drain: every hit in flight leaves in a record
    while (1) begin
      bit busy;
      busy = 0;
      for (int c = 0; c < 8; c++) begin
        if (open_hits[c] > 0) begin
          busy = 1;
          @(posedge clk_core);
          accepted_add[c*16 +: 16]  <= 16'(open_hits[c]);
          clustered_add[c*16 +: 16] <= 16'(open_hits[c]);
          expect_count[c][R_CLUSTERED] += open_hits[c];
          open_hits[c] = 0;
          @(posedge clk_core);
          accepted_add  <= '0;
          clustered_add <= '0;
        end
      end
      if (!busy) break;
      #1000;
    end
    #5000;
    $display("%0t: drained", $realtime);

    for (int c = 0; c < 8; c++) begin
      for (int r = 0; r < 9; r++) begin
        read_counter(16'h1000 + 16'(c * 'h80 + r * 8), value);
        if (value != 48'(expect_count[c][r]))
          fail($sformatf("chip %0d counter %0d reads %0d, expected %0d", c, r, value, expect_count[c][r]));
      end
    end
    for (int k = 0; k < 2; k++) begin
      read_counter(16'h1500 + 16'(k * 8), value);
      if (value != 48'(module_expect[k]))
        fail($sformatf("module counter %0d reads %0d, expected %0d", k, value, module_expect[k]));
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 9; k++) begin
        read_counter(16'h1400 + 16'(p * 'h80 + k * 8), value);
        if (value != 48'(port_expect[p][k]))
          fail($sformatf("port %0d counter %0d reads %0d, expected %0d", p, k, value, port_expect[p][k]));
      end
    end
    #2000;
    expect_access(0, 16'h0034, 0, 3'h0, 32'h0000_00FF, 1);

    // ---------------------------------------------------------------- counter clear
    $display("%0t: counter clear", $realtime);
    expect_access(1, 16'h0010, 8, 3'h0, 0, 0);
    #3000;
    for (int c = 0; c < 8; c++) begin
      read_counter(16'h1000 + 16'(c * 'h80), value);
      if (value != 0) fail($sformatf("chip %0d received reads %0d after the clear", c, value));
    end

    // A clear must zero every group whatever the phase of the clk_core
    // sweep, so it is repeated 20 times, each one clk_sys cycle later than a
    // whole number of sweep groups would put it.
    $display("%0t: clear phase sweep", $realtime);
    for (int i = 0; i < 20; i++) begin
      @(posedge clk_core) late_chips = '1;
      #3000;
      repeat (i) @(posedge clk_sys);
      expect_access(1, 16'h0010, 8, 3'h0, 0, 0);
      // planted fault: a late hit on chip 2 after the fifth clear
      if (i == 5 && $test$plusargs("late_after_clear")) begin
        #2000;
        @(posedge clk_core) late_chips = 8'h04;
      end
      data = 32'h8;
      while (data[3]) access(0, 16'h0014, 0, data, status);
      #3000;
      for (int c = 0; c < 8; c++) begin
        read_counter(16'h1000 + 16'(c * 'h80 + R_LATE * 8), value);
        if (value != 0) fail($sformatf("clear %0d: chip %0d late reads %0d after the clear", i, c, value));
      end
    end

    // ---------------------------------------------------------------- shutter
    $display("%0t: shutter", $realtime);
    expect_access(1, 16'h0010, 1, 3'h0, 0, 0);
    #2000;
    access(0, 16'h0014, 0, data, status);
    if (!data[0]) fail("shutter did not open");
    if (!shutter_open) fail("clk_core did not see the opening");
    expect_access(1, 16'h0100, 5, 3'h4, 0, 0);
    #5000;
    for (int c = 0; c < 8; c++) release_time[c] = module_time[31:0] - 32'd12800;
    chip_down[6] = 1;
    expect_access(1, 16'h0010, 2, 3'h0, 0, 0);
    close_at = $realtime;
    expect_access(1, 16'h0010, 1, 3'h0, 0, 0);
    access(0, 16'h0014, 0, data, status);
    if (!data[1] || !data[4]) fail($sformatf("reopen not held: status 0x%08h", data));
    #30000;
    if (shutter_d0) fail("shutter reopened before every sorter released past the close");
    for (int c = 0; c < 8; c++) if (c != 6) release_time[c] = close_time + 32'd16;
    #3000;
    if (!shutter_d0) fail("shutter did not reopen after the drain");
    reopen_at = line_rise;
    if (reopen_at - line_fall < 20500.0)
      fail($sformatf("reopen gap %0t is below 20.5 us", reopen_at - line_fall));
    expect_access(1, 16'h0010, 2, 3'h0, 0, 0);
    #30000;
    for (int c = 0; c < 8; c++) release_time[c] = close_time + 32'd16;
    #2000;

    // ---------------------------------------------------------------- calibration
    $display("%0t: calibration", $realtime);
    pulses = 0;
    expect_access(1, 16'h0010, 4, 3'h0, 0, 0);
    wait (shutter_d0);
    calibration_start = $realtime;
    data = 32'h4;
    while (data[2] && $realtime - calibration_start < 200000) access(0, 16'h0014, 0, data, status);
    if (pulses != 8) fail($sformatf("%0d calibration pulses, expected 8", pulses));
    if ($realtime - calibration_start < 160000 || $realtime - calibration_start > 160300)
      fail($sformatf("calibration busy for %0.3f us after its first pulse, not 160 us",
                     ($realtime - calibration_start) / 1000.0));
    #10000;

    // ---------------------------------------------------------------- serial bus
    $display("%0t: serial bus", $realtime);
    prbs_request[0][2] = 1;
    #4000;
    if (last_frame[2] != 16'h8101) fail($sformatf("MODE frame to chip 2 was 0x%04h", last_frame[2]));
    if (mode_done[0][2] != 1) fail("mode_done of chip 2 did not toggle");
    expect_access(1, 16'h0030, 32'h0500_8280, 3'h0, 0, 0);
    #4000;
    if (last_frame[5] != 16'h8280) fail($sformatf("host frame to chip 5 was 0x%04h", last_frame[5]));

    if (errors == 0) $display("PASS regs_smoke");
    else             $display("FAIL regs_smoke: %0d errors", errors);
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL regs_smoke: time-out");
    $finish;
  end

endmodule
