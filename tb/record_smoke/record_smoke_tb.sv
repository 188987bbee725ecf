// ============================================================================
// record_smoke_tb.sv  --  record path through the SDRAM model
// ============================================================================
`timescale 1ns/1ps

module record_smoke_tb;

  import ccu_pkg::*;

  localparam int RING_LOG2     = 4;
  localparam int CHUNK_TIMEOUT = 16;
  localparam int STALL_RECORDS = 3400;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_core = 1'b0;
  logic clk_sys  = 1'b0;
  logic core_rst = 1'b1;
  logic sys_rst  = 1'b1;

  always #6.25 clk_core = ~clk_core;
  always #4.0  clk_sys  = ~clk_sys;

  // ==========================================================================
  // Design
  // ==========================================================================
  rec_t                         in_rec;
  logic                         in_valid;
  logic                         in_ready;
  logic [MTIME_W-1:0]           module_time;
  logic                         shutter_open;
  logic                         shutter_was = 1'b0;
  logic                         frame_close;

  // the closing marker falls due in the cycle after the shutter closes
  always @(posedge clk_core)
    shutter_was <= shutter_open;

  assign frame_close = shutter_was && !shutter_open;
  logic [CHIPS*CHIP_HITS_W-1:0] count_clustered_add;
  logic [CHIPS*CHIP_HITS_W-1:0] count_buffer_full_add;
  logic                         marker_pending;
  logic                         record_accepted;
  logic                         record_dropped;
  logic                         marker_written;
  logic                         ring_full;
  logic                         record_fifo_full;
  logic [15:0]                  records_reset_add;
  logic                         chunk_written;
  logic                         chunk_read;
  logic [RECORD_W-1:0]          out_record;
  logic                         out_last;
  logic                         out_valid;
  logic                         out_ready;
  logic [15:0]                  ring_level;
  logic                         sdram_ready;

  logic                         cke, cs_n, ras_n, cas_n, we_n, dq_oe;
  logic [1:0]                   ba;
  logic [12:0]                  a;
  logic [31:0]                  dq_out;
  logic [3:0]                   dqm;
  logic [31:0]                  dq_in;

  record_path #(
    .RING_LOG2      (RING_LOG2),
    .INIT_CYCLES    (200),
    .REFRESH_CYCLES (960),
    .READ_LATENCY   (6)
  ) dut (
    .clk_core              (clk_core),
    .core_rst              (core_rst),
    .in_rec                (in_rec),
    .in_valid              (in_valid),
    .in_ready              (in_ready),
    .record_time           (module_time),
    .shutter_open          (shutter_open),
    .frame_close           (frame_close),
    .count_clustered_add   (count_clustered_add),
    .count_buffer_full_add (count_buffer_full_add),
    .marker_pending        (marker_pending),
    .record_accepted       (record_accepted),
    .record_dropped        (record_dropped),
    .marker_written        (marker_written),
    .clk_sys               (clk_sys),
    .sys_rst               (sys_rst),
    .chunk_timeout         (16'(CHUNK_TIMEOUT)),
    .out_record            (out_record),
    .out_last              (out_last),
    .out_valid             (out_valid),
    .out_ready             (out_ready),
    .ring_level            (ring_level),
    .ring_full             (ring_full),
    .record_fifo_full      (record_fifo_full),
    .records_reset_add     (records_reset_add),
    .chunk_written         (chunk_written),
    .chunk_read            (chunk_read),
    .sdram_ready           (sdram_ready),
    .sdram_cke             (cke),
    .sdram_cs_n            (cs_n),
    .sdram_ras_n           (ras_n),
    .sdram_cas_n           (cas_n),
    .sdram_we_n            (we_n),
    .sdram_ba              (ba),
    .sdram_a               (a),
    .sdram_dq_out          (dq_out),
    .sdram_dq_oe           (dq_oe),
    .sdram_dqm             (dqm),
    .sdram_dq_in           (dq_in)
  );

  // ==========================================================================
  // I/O ring stand-in
  // ==========================================================================
  // Output and input registers in the I/O cells on clk_sys, and the SDRAM
  // clock shifted so that the read data window spans a clk_sys edge.
  // +clock_to_out and +extra_capture_stage plant timing faults.
  real         clock_to_out = 3.0;
  logic        extra_capture_stage = 1'b0;
  logic        pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_oe;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [31:0] pin_dq_out;
  logic [3:0]  pin_dqm;
  wire  [31:0] sdram_dq;
  logic        sdram_clk;

  logic [31:0] captured_late;

  initial begin
    {pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_oe} = 6'b011110;
    pin_ba = '0; pin_a = '0; pin_dq_out = '0; pin_dqm = '1;
    if ($value$plusargs("clock_to_out=%f", clock_to_out))
      $display("I/O ring clock to out %.2f ns", clock_to_out);
    if ($test$plusargs("extra_capture_stage")) begin
      extra_capture_stage = 1'b1;
      $display("I/O ring with an extra capture stage");
    end
  end

  // In reset the command registers are preset to inhibit and the data
  // registers cleared, as in the I/O ring.
  always @(posedge clk_sys) begin
    pin_cke       <= #(clock_to_out) sys_rst | cke;
    pin_cs_n      <= #(clock_to_out) sys_rst | cs_n;
    pin_ras_n     <= #(clock_to_out) sys_rst | ras_n;
    pin_cas_n     <= #(clock_to_out) sys_rst | cas_n;
    pin_we_n      <= #(clock_to_out) sys_rst | we_n;
    pin_ba        <= #(clock_to_out) sys_rst ? '0 : ba;
    pin_a         <= #(clock_to_out) sys_rst ? '0 : a;
    pin_dq_out    <= #(clock_to_out) sys_rst ? '0 : dq_out;
    pin_oe        <= #(clock_to_out) !sys_rst & dq_oe;
    pin_dqm       <= #(clock_to_out) sys_rst ? '1 : dqm;
    captured_late <= sdram_dq;
    dq_in         <= extra_capture_stage ? captured_late : sdram_dq;
  end

  // clk_sys rises at 4 ns. The SDRAM clock follows every clk_sys edge by the
  // 3.25 ns PLL phase plus the 3 ns clock-to-pin delay.
  initial begin
    sdram_clk = 1'b0;
    #(4.0 + 6.25);
    forever begin
      sdram_clk = ~sdram_clk;
      #4.0;
    end
  end

  assign sdram_dq = pin_oe ? pin_dq_out : 'z;

  sdram_model #(
    .ADDRESS_W (RING_LOG2 + 9),
    .T_INIT    (1000.0)
  ) sdram (
    .clk   (sdram_clk),
    .cke   (pin_cke),
    .cs_n  (pin_cs_n),
    .ras_n (pin_ras_n),
    .cas_n (pin_cas_n),
    .we_n  (pin_we_n),
    .ba    (pin_ba),
    .a     (pin_a),
    .dqm   (pin_dqm),
    .dq    (sdram_dq)
  );

  // ==========================================================================
  // Records
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("%.1f ns ERROR %s", $realtime, message);
  endtask

  function automatic rec_t make_record(input int index);
    rec_t                         item;
    logic [CHIPS*CHIP_HITS_W-1:0] hits;
    logic [31:0]                  number;
    logic [7:0]                   size;
    int                           chip;
    number = 32'(index);
    size   = 8'(1 + index % 200);
    chip   = index % CHIPS;
    hits   = '0;
    hits[chip*CHIP_HITS_W +: CHIP_HITS_W] = 16'(size);
    if (index % 7 == 3)
      hits[((chip + 1) % CHIPS)*CHIP_HITS_W +: CHIP_HITS_W] = 16'd5;
    if (index % 97 == 50) begin
      hits[((chip + 3) % CHIPS)*CHIP_HITS_W +: CHIP_HITS_W] = 16'd40000;
      hits[((chip + 5) % CHIPS)*CHIP_HITS_W +: CHIP_HITS_W] = 16'd65535;
    end
    item.record    = {number[15:0], number[31:16] ^ 16'h5a5a, number * 32'd977,
                      ~number[15:0], size, number[7:0] & 8'h1f};
    item.chip_hits = hits;
    return item;
  endfunction

  logic [RECORD_W-1:0] expected [$];
  longint              sent_hits      [CHIPS];
  longint              clustered_hits [CHIPS];
  longint              full_hits      [CHIPS];
  longint              records_in;
  longint              records_out;
  longint              records_lost;
  int                  next_index = 0;
  int                  held_cycles = 0;
  int                  since_core_reset = 0;

  initial begin
    records_in   = 0;
    records_out  = 0;
    records_lost = 0;
  end

  initial
    for (int c = 0; c < CHIPS; c++) begin
      sent_hits[c]      = 0;
      clustered_hits[c] = 0;
      full_hits[c]      = 0;
    end

  // Inputs change 1 ns after the clk_core edge, and in_ready, which comes
  // from registers, is sampled on the falling edge.
  task automatic send(input int count, input int gap);
    rec_t                         item;
    logic [CHIPS*CHIP_HITS_W-1:0] hits;
    logic                         taken;
    @(posedge clk_core);
    #1;
    for (int n = 0; n < count; n++) begin
      item = make_record(next_index);
      next_index++;
      in_rec   = item;
      in_valid = 1'b1;
      do begin
        @(negedge clk_core);
        taken = in_ready;
        @(posedge clk_core);
        #1;
      end while (!taken);
      expected.push_back(item.record);
      hits = item.chip_hits;
      for (int c = 0; c < CHIPS; c++)
        sent_hits[c] += longint'(hits[c*CHIP_HITS_W +: CHIP_HITS_W]);
      in_valid = 1'b0;
      repeat (gap - 1) @(posedge clk_core);
      #1;
    end
  endtask

  // With allow_gaps set, records may be missing from the output but never
  // repeated or reordered. A gap left by the accept point must follow an
  // after-drop marker.
  logic    allow_gaps = 1'b0;
  logic    gaps_need_marker = 1'b0;
  logic    after_drop_seen = 1'b0;
  int      dropped = 0;
  int      skipped = 0;

  // ==========================================================================
  // Time base and counters (clk_core)
  // ==========================================================================
  always @(posedge clk_core) begin
    if (core_rst)
      module_time <= 48'(64'd67108864 - 64'd8 * 64'd12000);
    else
      module_time <= module_time + 48'd8;
    for (int c = 0; c < CHIPS; c++) begin
      clustered_hits[c] += longint'(count_clustered_add[c*CHIP_HITS_W +: CHIP_HITS_W]);
      full_hits[c]      += longint'(count_buffer_full_add[c*CHIP_HITS_W +: CHIP_HITS_W]);
    end
    if (!core_rst && ($isunknown(in_ready) || $isunknown(record_accepted) ||
                      $isunknown(record_dropped) || $isunknown(marker_written) ||
                      $isunknown(marker_pending) || $isunknown(count_clustered_add) ||
                      $isunknown(count_buffer_full_add)))
      fail("unknown clk_core output");
    records_in += longint'(record_accepted) + longint'(marker_written);
    // in_ready may stay low while the record FIFO leaves its own reset
    since_core_reset = core_rst ? 0 : since_core_reset + 1;
    if (in_valid && !in_ready && since_core_reset > 32)
      held_cycles++;
    else
      held_cycles = 0;
    if (held_cycles > 2)
      fail("divider held for more than two cycles");
    if (count_buffer_full_add != '0) begin
      dropped++;
      if (!allow_gaps)
        fail("record dropped at the accept point");
    end
  end

  // ==========================================================================
  // Output monitor (clk_sys)
  // ==========================================================================
  int      markers_after_drop = 0;
  int      delivered = 0;
  int      group_size = 0;
  int      markers_open = 0;
  int      markers_periodic = 0;
  int      markers_close = 0;
  int      items_seen = 0;
  int      last_reason = 0;
  int      max_level = 0;
  realtime last_output = 0.0;
  logic    stall = 1'b0;
  logic [15:0] lfsr = 16'hace1;

  always @(posedge clk_sys) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    out_ready <= !sys_rst && !stall && lfsr[1:0] != 2'b00;
    if (int'(ring_level) > max_level)
      max_level = int'(ring_level);

    if (!sys_rst && ($isunknown(out_valid) || $isunknown(out_last) || $isunknown(ring_level) ||
                     $isunknown(ring_full) || $isunknown(record_fifo_full) ||
                     $isunknown(sdram_ready) || $isunknown(records_reset_add) ||
                     $isunknown(chunk_written) || $isunknown(chunk_read) || $isunknown(cke) ||
                     $isunknown(cs_n) || $isunknown(ras_n) || $isunknown(cas_n) ||
                     $isunknown(we_n) || $isunknown(dq_oe) || $isunknown(dqm)))
      fail("unknown clk_sys output");
    records_lost += longint'(records_reset_add);
    if (out_valid && out_ready) begin
      records_out++;
      items_seen++;
      last_output = $realtime;
      group_size++;
      if (out_last)
        group_size = 0;
      else if (group_size >= 120)
        fail("group longer than 120 records");

      if (out_record[15:8] == 8'd0) begin
        last_reason = int'(out_record[23:16]);
        if (out_record[16]) markers_open++;
        if (out_record[17]) markers_periodic++;
        if (out_record[18]) begin
          markers_after_drop++;
          after_drop_seen = 1'b1;
          if (!allow_gaps)
            fail("marker after drop");
        end
        if (out_record[19]) markers_close++;
        if (items_seen == 1 && !out_record[16])
          fail("first item is not the shutter-open marker");
      end else if (expected.size() == 0) begin
        fail($sformatf("unexpected record %h", out_record));
      end else if (out_record == expected[0]) begin
        void'(expected.pop_front());
        delivered++;
        after_drop_seen = 1'b0;
      end else if (!allow_gaps) begin
        fail($sformatf("record %0d is %h, expected %h", delivered, out_record, expected[0]));
        void'(expected.pop_front());
        delivered++;
      end else begin
        int position;
        position = -1;
        foreach (expected[i])
          if (position < 0 && expected[i] == out_record)
            position = i;
        if (position < 0) begin
          fail($sformatf("record %h repeated, reordered or never sent", out_record));
        end else begin
          if (gaps_need_marker && !after_drop_seen)
            fail($sformatf("gap of %0d records without an after-drop marker", position));
          skipped += position;
          repeat (position + 1) void'(expected.pop_front());
          delivered++;
        end
        after_drop_seen = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================
  // When a read and a write both wait, grants must alternate.
  int   both_waiting = 0;
  logic both_before = 1'b0;
  logic read_before = 1'b0;

  always @(posedge clk_sys) begin
    if (dut.read_grant || dut.write_grant) begin
      if (both_before) begin
        both_waiting++;
        if (dut.read_grant == read_before)
          fail("read and write waited, but the same kind was granted twice");
      end
      read_before = dut.read_grant;
    end
    both_before = dut.controller.want_read && dut.write_request;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic drain(input string phase, input realtime limit);
    realtime start;
    start = $realtime;
    while (expected.size() != 0 && $realtime - start < limit)
      @(posedge clk_sys);
    if (expected.size() != 0)
      fail($sformatf("%s: %0d records still missing", phase, expected.size()));
  endtask

  // Every hit sent is counted once as clustered or buffer_full, and every
  // record or marker that entered the FIFO leaves it or counts as reset.
  task automatic check_counts(input string phase, input logic clean);
    repeat (100) @(posedge clk_core);
    for (int c = 0; c < CHIPS; c++) begin
      if (clustered_hits[c] + full_hits[c] != sent_hits[c])
        fail($sformatf("%s, chip %0d: sent %0d, clustered %0d + buffer_full %0d",
                       phase, c, sent_hits[c], clustered_hits[c], full_hits[c]));
      if (clean && full_hits[c] != 0)
        fail($sformatf("%s, chip %0d: buffer_full %0d", phase, c, full_hits[c]));
    end
    if (records_in != records_out + records_lost)
      fail($sformatf("%s: %0d records and markers entered, %0d left, %0d counted as reset",
                     phase, records_in, records_out, records_lost));
    if (clean && records_lost != 0)
      fail($sformatf("%s: %0d records reset", phase, records_lost));
  endtask

  // Records lost with the ring at a reset leave the expected list here.
  task automatic settle(input string phase);
    realtime quiet;
    quiet = $realtime;
    while ($realtime - quiet < 100_000.0) begin
      @(posedge clk_sys);
      if (out_valid)
        quiet = $realtime;
    end
    if (expected.size() != 0)
      $display("%s: %0d records lost with the ring", phase, expected.size());
    expected.delete();
  endtask

  initial begin
    realtime sent_at;
    in_valid     = 1'b0;
    in_rec       = '0;
    shutter_open = 1'b0;
    out_ready    = 1'b0;

    repeat (20) @(posedge clk_sys);
    #1 sys_rst = 1'b0;
    @(posedge clk_core);
    #1 core_rst = 1'b0;
    wait (sdram_ready);
    @(posedge clk_core);
    #1 shutter_open = 1'b1;

    // steady traffic with a ragged output
    send(1200, 5);
    drain("steady", 200_000.0);

    // output stall long enough to fill the ring
    stall = 1'b1;
    send(STALL_RECORDS, 6);
    repeat (2000) @(posedge clk_sys);
    if (max_level != (1 << RING_LOG2))
      fail($sformatf("ring never filled, highest level %0d", max_level));
    stall = 1'b0;
    drain("stall", 1_000_000.0);

    // host stall at the sustained rate, recovered with the input running
    fork
      send(6000, 7);
      begin
        stall = 1'b1;
        repeat (20000) @(posedge clk_sys);
        stall = 1'b0;
      end
    join
    drain("stall recovery", 1_000_000.0);

    // partial chunk written after the timeout
    repeat (500) @(posedge clk_core);
    sent_at = $realtime;
    send(17, 4);
    drain("partial chunk", 200_000.0);
    if (last_output - sent_at > 1000.0 * CHUNK_TIMEOUT + 20_000.0)
      fail($sformatf("partial chunk took %.0f ns", last_output - sent_at));

    // shutter close
    @(posedge clk_core);
    #1 shutter_open = 1'b0;
    repeat (125 * CHUNK_TIMEOUT + 4000) @(posedge clk_sys);

    if (markers_open != 1)     fail($sformatf("%0d shutter-open markers", markers_open));
    if (markers_periodic != 1) fail($sformatf("%0d periodic markers", markers_periodic));
    if (markers_close != 1)    fail($sformatf("%0d shutter-close markers", markers_close));
    if (last_reason != 8)      fail("last item is not the shutter-close marker");
    check_counts("clean run", 1'b1);
    $display("clean run: %0d records, ring peak %0d chunks", delivered, max_level);

    // overload with the output stalled, then running
    allow_gaps       = 1'b1;
    gaps_need_marker = 1'b1;
    @(posedge clk_core);
    #1 shutter_open = 1'b1;
    stall = 1'b1;
    send(6000, 1);
    stall = 1'b0;
    send(2000, 2);
    send(20, 40);
    drain("overload", 2_000_000.0);
    if (markers_after_drop == 0 || dropped == 0)
      fail($sformatf("overload: %0d drops, %0d after-drop markers", dropped, markers_after_drop));
    if (skipped != dropped)
      fail($sformatf("overload: %0d records dropped, %0d missing at the output", dropped, skipped));
    check_counts("overload", 1'b0);
    $display("overload: %0d dropped whole, %0d after-drop markers, %0d grants with both waiting",
             dropped, markers_after_drop, both_waiting);
    if (both_waiting == 0)
      fail("read and write never waited together");

    // clk_sys reset with the ring full and records in the FIFO, while records
    // keep arriving and a shutter-close marker falls due
    gaps_need_marker = 1'b0;
    stall = 1'b1;
    send(STALL_RECORDS, 6);
    repeat (200) @(posedge clk_sys);
    fork
      send(600, 2);
      begin
        #1 sys_rst = 1'b1;
        repeat (100) @(posedge clk_sys);
        @(posedge clk_core);
        #1 shutter_open = 1'b0;
        repeat (100) @(posedge clk_sys);
        #1 sys_rst = 1'b0;
        stall = 1'b0;
      end
    join
    @(posedge clk_core);
    #1 shutter_open = 1'b1;
    wait (sdram_ready);
    send(300, 6);
    settle("clk_sys reset");
    check_counts("clk_sys reset", 1'b0);
    if (records_lost == 0)
      fail("clk_sys reset discarded nothing");
    $display("clk_sys reset: %0d records counted as reset", records_lost);

    // clk_core reset with records in the FIFO
    begin
      longint reset_before;
      stall = 1'b1;
      send(STALL_RECORDS, 6);
      repeat (200) @(posedge clk_core);
      reset_before = records_lost;
      #1 core_rst = 1'b1;
      repeat (20) @(posedge clk_core);
      #1 core_rst = 1'b0;
      stall = 1'b0;
      send(300, 6);
      settle("clk_core reset");
      check_counts("clk_core reset", 1'b0);
      if (records_lost == reset_before)
        fail("clk_core reset discarded nothing");
      $display("clk_core reset: %0d records counted as reset", records_lost - reset_before);
    end

    // exact again after the resets
    allow_gaps = 1'b0;
    send(500, 6);
    drain("after resets", 500_000.0);
    check_counts("after resets", 1'b0);

    if (sdram.errors != 0)
      fail($sformatf("%0d SDRAM model errors", sdram.errors));

    $display("records %0d delivered, SDRAM model errors %0d", delivered, sdram.errors);
    if (errors == 0)
      $display("PASS record_smoke");
    else
      $display("FAIL record_smoke: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL record_smoke: time-out");
    $finish;
  end

endmodule
