// ============================================================================
// ccu_regs.sv  --  registers, counters, chip control and module time
// ============================================================================
module ccu_regs
  import ccu_pkg::*;
#(
  parameter logic [31:0] VERSION       = 32'h0001_0008,
  parameter int          DRAIN_CYCLES  = 1640,
  parameter int          PULSE_SPACING = 800
) (
  // ==========================================================================
  // clk_sys
  // ==========================================================================
  input  logic                            clk_sys,
  input  logic                            sys_rst,

  input  logic [15:0]                     bus_addr,
  input  logic [31:0]                     bus_wdata,
  input  logic                            bus_write,
  input  logic                            bus_read,
  output logic [31:0]                     bus_rdata,
  output logic [2:0]                      bus_status,
  output logic                            bus_ack,

  output logic [15:0]                     chunk_timeout,
  output logic [1:0][47:0]                own_mac,
  output logic [1:0][31:0]                own_ip,
  output logic [1:0][31:0]                udp_ports,
  output logic [1:0][47:0]                dest_mac,
  output logic [1:0][31:0]                dest_ip,
  output logic [1:0][15:0]                dest_port,
  output logic [1:0][1:0]                 port_control,
  output logic [6:0]                      domain_reset,
  output logic [1:0]                      mdio_start,
  output logic [31:0]                     mdio_command,

  input  logic                            pll_a_locked,
  input  logic                            pll_b_locked,
  input  logic [1:0]                      rx_clock_running,
  input  logic [1:0]                      port_paused,
  input  logic [1:0]                      mdio_busy,
  input  logic [1:0][15:0]                mdio_data,
  input  logic [15:0]                     ring_level,
  input  logic                            sdram_ready,
  input  logic                            ring_full,
  input  logic                            record_fifo_full,

  input  logic [1:0][8:0][15:0]           port_count_add,
  input  logic [15:0]                     records_reset_add,
  input  logic                            chunk_written,
  input  logic                            chunk_read,

  output logic                            ctl_sclk,
  output logic                            ctl_mosi,
  output logic [CHIPS-1:0]                ctl_sel_n,
  input  logic                            ctl_miso,
  output logic [CHIPS-1:0]                chip_rst_n,

  // ==========================================================================
  // clk_core
  // ==========================================================================
  input  logic                            clk_core,
  input  logic                            core_rst,

  input  logic [CHIPS-1:0]                count_received,
  input  logic [CHIPS-1:0]                count_late,
  input  logic [CHIPS-1:0]                count_out_of_range,
  input  logic [CHIPS-1:0]                lane_discard_valid,
  input  logic [CHIPS-1:0][4:0]           lane_discard_count,
  input  logic [CHIPS*CHIP_HITS_W-1:0]    count_overload_add,
  input  logic [CHIPS*CHIP_HITS_W-1:0]    count_accepted_add,
  input  logic [CHIPS*CHIP_HITS_W-1:0]    count_clustered_add,
  input  logic [CHIPS*CHIP_HITS_W-1:0]    count_buffer_full_add,
  input  logic [CHIPS*CHIP_HITS_W-1:0]    count_reset_add,
  input  logic                            record_accepted,
  input  logic                            record_dropped,
  input  logic                            marker_written,

  input  logic [CHIPS-1:0]                chip_down,
  input  logic [CHIPS-1:0]                rebuild_valid,
  input  logic [CHIPS-1:0][17:0]          rebuild_delta,
  input  logic [CHIPS-1:0][TIME_W-1:0]    release_time,
  input  logic [CHIPS-1:0]                unproven,
  input  logic [CHIPS-1:0][TIME_W-1:0]    proven_time,
  input  logic                            pipeline_empty,
  input  logic                            merge_protocol_error,

  output logic [MTIME_W-1:0]              module_time,
  output logic                            shutter_open,
  output logic                            frame_close,
  output logic [MTIME_W-1:0]              record_time,
  output logic                            close_valid,
  output logic [TIME_W-1:0]               close_time,
  output logic [CHIPS-1:0][17:0]          chip_offset,
  output logic [CHIPS-1:0]                offset_valid,
  output logic [3:0]                      join_window,
  output logic [15:0]                     pileup_threshold,
  output logic [CHIPS-1:0]                chip_lost,
  output logic [CHIPS-1:0][TIME_W-1:0]    lost_from,

  // ==========================================================================
  // clk_ref
  // ==========================================================================
  input  logic                            clk_ref,
  input  logic                            ref_rst,
  output logic                            shutter_d0,
  output logic                            shutter_d1,
  output logic [CHIPS-1:0]                reference_d0,
  output logic [CHIPS-1:0]                reference_d1,

  // ==========================================================================
  // clk_word_left, clk_word_right: index 0 left (chips 0 to 3), 1 right
  // ==========================================================================
  input  logic [1:0]                      clk_word,
  input  logic [1:0]                      word_rst,
  input  logic [1:0][3:0]                 prbs_request,
  output logic [1:0][3:0]                 mode_done,
  input  logic [1:0][3:0][1:0]            link_error,
  input  logic [1:0][3:0][1:0]            link_lost,
  input  logic [1:0][3:0]                 train_attempt,
  input  logic [1:0][3:0]                 chip_up,
  input  logic [1:0][7:0]                 lane_aligned,
  input  logic [1:0][7:0]                 lane_training,
  input  logic [1:0][7:0][6:0]            lane_tap,
  input  logic [1:0][7:0][6:0]            window_first,
  input  logic [1:0][7:0][6:0]            window_last,
  input  logic [1:0][3:0]                 delay_valid,
  input  logic [1:0][3:0][15:0]           delay_fine,
  input  logic [1:0][3:0][11:0]           delay_wait,
  output logic [1:0][15:0]                word_train_dwell,
  output logic [1:0][7:0]                 word_loss_errors,
  output logic [1:0][15:0]                word_loss_silence,
  output logic [1:0]                      word_calibration_toggle
);

  localparam int WORD_W = 10;

  // ==========================================================================
  // Word-clock sides
  // ==========================================================================
  logic [1:0][3:0]              sys_prbs_request;
  logic [CHIPS-1:0]             sys_mode_done;
  logic [1:0][11:0][WORD_W-1:0] side_totals;
  logic [1:0][3:0]              sys_chip_up;
  logic [1:0][7:0]              sys_lane_aligned;
  logic [1:0][7:0]              sys_lane_training;
  logic [1:0][7:0][6:0]         sys_lane_tap;
  logic [1:0][7:0][6:0]         sys_window_first;
  logic [1:0][7:0][6:0]         sys_window_last;
  logic [1:0][3:0]              sys_delay_valid;
  logic [1:0][3:0][15:0]        sys_delay_fine;
  logic [1:0][3:0][11:0]        sys_delay_wait;

  logic [15:0]                  train_dwell;
  logic [7:0]                   loss_errors;
  logic [15:0]                  loss_silence;
  logic                         calibration_toggle;

  for (genvar side = 0; side < 2; side++) begin : g_side
    word_side #(.SIDE_CHIPS(4), .WIDTH(WORD_W)) crossing (
      .clk_word                (clk_word[side]),
      .word_rst                (word_rst[side]),
      .prbs_request            (prbs_request[side]),
      .mode_done               (mode_done[side]),
      .link_error              (link_error[side]),
      .link_lost               (link_lost[side]),
      .train_attempt           (train_attempt[side]),
      .chip_up                 (chip_up[side]),
      .lane_aligned            (lane_aligned[side]),
      .lane_training           (lane_training[side]),
      .lane_tap                (lane_tap[side]),
      .window_first            (window_first[side]),
      .window_last             (window_last[side]),
      .delay_valid             (delay_valid[side]),
      .delay_fine              (delay_fine[side]),
      .delay_wait              (delay_wait[side]),
      .word_train_dwell        (word_train_dwell[side]),
      .word_loss_errors        (word_loss_errors[side]),
      .word_loss_silence       (word_loss_silence[side]),
      .word_calibration_toggle (word_calibration_toggle[side]),
      .clk_core                (clk_core),
      .core_totals             (side_totals[side]),
      .clk_sys                 (clk_sys),
      .sys_rst                 (sys_rst),
      .sys_prbs_request        (sys_prbs_request[side]),
      .sys_mode_done           (sys_mode_done[side*4 +: 4]),
      .sys_chip_up             (sys_chip_up[side]),
      .sys_lane_aligned        (sys_lane_aligned[side]),
      .sys_lane_training       (sys_lane_training[side]),
      .sys_lane_tap            (sys_lane_tap[side]),
      .sys_window_first        (sys_window_first[side]),
      .sys_window_last         (sys_window_last[side]),
      .sys_delay_valid         (sys_delay_valid[side]),
      .sys_delay_fine          (sys_delay_fine[side]),
      .sys_delay_wait          (sys_delay_wait[side]),
      .train_dwell             (train_dwell),
      .loss_errors             (loss_errors),
      .loss_silence            (loss_silence),
      .calibration_toggle      (calibration_toggle)
    );
  end

  // ==========================================================================
  // clk_core counters
  // ==========================================================================
  // Counter requests cross with no reset on the clk_core side, because the
  // counter store never resets. A reply that a clk_sys reset orphans is
  // recognised by its tag and dropped.
  logic              core_request_valid, core_request_ready;
  logic [12:0]       core_request;
  logic              core_reply_valid, core_reply_ready;
  logic [47:0]       core_reply_value;
  logic [3:0]        core_reply_tag;
  logic [51:0]       sys_reply;
  logic              sys_reply_valid;
  logic [12:0]       sys_request;
  logic              sys_request_valid, sys_request_ready;
  logic [3:0]        request_tag;
  logic [CHIPS-1:0]  core_balanced;
  logic [CHIPS-1:0]  balanced;

  core_counters #(.WORD_W(WORD_W)) core_store (
    .clk                (clk_core),
    .rst                (core_rst),
    .received           (count_received),
    .late               (count_late),
    .out_of_range       (count_out_of_range),
    .lane_discard_valid (lane_discard_valid),
    .lane_discard_count (lane_discard_count),
    .overload_add       (count_overload_add),
    .clustered_add      (count_clustered_add),
    .buffer_full_add    (count_buffer_full_add),
    .reset_add          (count_reset_add),
    .record_accepted    (record_accepted),
    .record_dropped     (record_dropped),
    .marker_written     (marker_written),
    .word_totals        (side_totals),
    .request_valid      (core_request_valid),
    .request_clear      (core_request[8]),
    .request_index      (core_request[7:0]),
    .request_ready      (core_request_ready),
    .reply_valid        (core_reply_valid),
    .reply_value        (core_reply_value),
    .reply_ready        (core_reply_ready),
    .balanced           (core_balanced)
  );

  // the tag of the request being served rides back with its reply
  always_ff @(posedge clk_core)
    if (core_request_valid && core_request_ready)
      core_reply_tag <= core_request[12:9];

  handshake_xfer #(.WIDTH(13)) request_crossing (
    .src_clk   (clk_sys),
    .src_rst   (sys_rst),
    .src_data  (sys_request),
    .src_valid (sys_request_valid),
    .src_ready (sys_request_ready),
    .dst_clk   (clk_core),
    .dst_rst   (1'b0),
    .dst_data  (core_request),
    .dst_valid (core_request_valid),
    .dst_ready (core_request_ready)
  );

  handshake_xfer #(.WIDTH(52)) reply_crossing (
    .src_clk   (clk_core),
    .src_rst   (1'b0),
    .src_data  ({core_reply_tag, core_reply_value}),
    .src_valid (core_reply_valid),
    .src_ready (core_reply_ready),
    .dst_clk   (clk_sys),
    .dst_rst   (sys_rst),
    .dst_data  (sys_reply),
    .dst_valid (sys_reply_valid),
    .dst_ready (1'b1)
  );

  sync_bits #(.WIDTH(CHIPS)) balance_sync (
    .clk (clk_sys),
    .rst (sys_rst),
    .in  (core_balanced),
    .out (balanced)
  );

  // ---------------------------------------------------------------- clk_ref
  logic [MTIME_W-5:0] time_gray;
  logic [MTIME_W:0]   ref_event_data, core_event_data;
  logic               ref_event_valid, ref_event_ready, core_event_valid, core_event_ready;
  logic               command_open, command_close, command_calibrate;
  logic               sys_command_valid, sys_command_ready, ref_command_valid, ref_command_ready;
  logic [2:0]         ref_command;
  logic               core_restart_valid, core_restart_ready, ref_restart_valid, ref_restart_ready;
  logic               shutter_line, calibration_busy;
  logic               restart_unused;

  handshake_xfer #(.WIDTH(3)) command_crossing (
    .src_clk   (clk_sys),
    .src_rst   (sys_rst),
    .src_data  ({command_open, command_close, command_calibrate}),
    .src_valid (sys_command_valid),
    .src_ready (sys_command_ready),
    .dst_clk   (clk_ref),
    .dst_rst   (ref_rst),
    .dst_data  (ref_command),
    .dst_valid (ref_command_valid),
    .dst_ready (ref_command_ready)
  );

  // A restart sent just before a clk_ref reset waits through it, because
  // the sorters have already restarted and expect the new count.
  handshake_xfer #(.WIDTH(1)) restart_crossing (
    .src_clk   (clk_core),
    .src_rst   (core_rst),
    .src_data  (1'b1),
    .src_valid (core_restart_valid),
    .src_ready (core_restart_ready),
    .dst_clk   (clk_ref),
    .dst_rst   (1'b0),
    .dst_data  (restart_unused),
    .dst_valid (ref_restart_valid),
    .dst_ready (ref_restart_ready)
  );

  time_base #(.PULSE_SPACING(PULSE_SPACING)) base (
    .clk               (clk_ref),
    .rst               (ref_rst),
    .command_open      (ref_command[2]),
    .command_close     (ref_command[1]),
    .command_calibrate (ref_command[0]),
    .command_valid     (ref_command_valid),
    .command_ready     (ref_command_ready),
    .restart_valid     (ref_restart_valid),
    .restart_ready     (ref_restart_ready),
    .time_gray         (time_gray),
    .event_data        (ref_event_data),
    .event_valid       (ref_event_valid),
    .event_ready       (ref_event_ready),
    .shutter_line      (shutter_line),
    .calibration_busy  (calibration_busy),
    .shutter_d0        (shutter_d0),
    .shutter_d1        (shutter_d1),
    .reference_d0      (reference_d0),
    .reference_d1      (reference_d1)
  );

  // Neither side resets, so an event sent before or during a clk_core reset
  // waits in the crossing until time_core leaves its reset. A joint reset
  // would lose a close that clk_ref has already counted as sent.
  handshake_xfer #(.WIDTH(MTIME_W + 1)) event_crossing (
    .src_clk   (clk_ref),
    .src_rst   (1'b0),
    .src_data  (ref_event_data),
    .src_valid (ref_event_valid),
    .src_ready (ref_event_ready),
    .dst_clk   (clk_core),
    .dst_rst   (1'b0),
    .dst_data  (core_event_data),
    .dst_valid (core_event_valid),
    .dst_ready (core_event_ready)
  );

  // ---------------------------------------------------------------- clk_core
  logic [CHIPS-1:0][15:0]       measured_delay;
  logic [CHIPS-1:0][15:0]       core_offset_trim;
  logic [CHIPS-1:0]             offset_known;
  logic                         core_draining;
  logic [CHIPS-1:0][TIME_W-1:0] down_time;
  logic [CHIPS-1:0]             degraded;
  logic                         core_restart_request;

  assign core_restart_valid = core_restart_request;

  time_core #(.DRAIN_CYCLES(DRAIN_CYCLES)) core_time (
    .clk            (clk_core),
    .rst            (core_rst),
    .time_gray      (time_gray),
    .event_data     (core_event_data),
    .event_valid    (core_event_valid),
    .event_ready    (core_event_ready),
    .restart_valid  (core_restart_request),
    .restart_ready  (core_restart_ready),
    .measured_delay (measured_delay),
    .offset_trim    (core_offset_trim),
    .offset_known   (offset_known),
    .rebuild_valid  (rebuild_valid),
    .rebuild_delta  (rebuild_delta),
    .chip_down      (chip_down),
    .release_time   (release_time),
    .unproven       (unproven),
    .proven_time    (proven_time),
    .join_window    (join_window),
    .pipeline_empty (pipeline_empty),
    .module_time    (module_time),
    .shutter_open   (shutter_open),
    .frame_close    (frame_close),
    .record_time    (record_time),
    .close_valid    (close_valid),
    .close_time     (close_time),
    .chip_offset    (chip_offset),
    .offset_valid   (offset_valid),
    .draining       (core_draining),
    .down_time      (down_time),
    .degraded       (degraded),
    .chip_lost      (chip_lost),
    .lost_from      (lost_from)
  );

  // ==========================================================================
  // clk_sys
  // ==========================================================================
  logic [CHIPS-1:0][15:0]        offset_trim;
  logic [CHIPS-1:0]              sys_delay_valid_flat;
  logic [CHIPS-1:0][15:0]        sys_delay_fine_flat;
  logic [CHIPS-1:0][11:0]        sys_delay_wait_flat;
  logic [3:0]                    sys_join_window;
  logic [15:0]                   sys_pileup;

  assign sys_delay_valid_flat = sys_delay_valid;
  assign sys_delay_fine_flat  = sys_delay_fine;
  assign sys_delay_wait_flat  = sys_delay_wait;

  // The settings cross in five copies to keep each load enable local. A
  // chip's offset terms share one copy.
  snapshot_xfer #(.WIDTH(4 + 16), .RESET({4'd4, 16'd0})) core_settings (
    .src_clk  (clk_sys),
    .src_rst  (sys_rst),
    .src_data ({sys_join_window, sys_pileup}),
    .dst_clk  (clk_core),
    .dst_rst  (core_rst),
    .dst_data ({join_window, pileup_threshold})
  );

  for (genvar pair = 0; pair < CHIPS / 2; pair++) begin : g_offset
    snapshot_xfer #(.WIDTH(2 * 33)) core_offsets (
      .src_clk  (clk_sys),
      .src_rst  (sys_rst),
      .src_data ({sys_delay_fine_flat[pair*2 +: 2], offset_trim[pair*2 +: 2],
                  sys_delay_valid_flat[pair*2 +: 2]}),
      .dst_clk  (clk_core),
      .dst_rst  (core_rst),
      .dst_data ({measured_delay[pair*2 +: 2], core_offset_trim[pair*2 +: 2],
                  offset_known[pair*2 +: 2]})
    );
  end

  // ---------------------------------------------------------------- status from clk_core
  logic                          sys_draining;
  logic [CHIPS-1:0][TIME_W-1:0]  sys_down_time;
  logic [CHIPS-1:0]              sys_degraded;
  logic [CHIPS-1:0]              sys_offset_valid;

  snapshot_xfer #(.WIDTH(CHIPS * (TIME_W + 2))) core_status (
    .src_clk  (clk_core),
    .src_rst  (core_rst),
    .src_data ({down_time, degraded, offset_valid}),
    .dst_clk  (clk_sys),
    .dst_rst  (sys_rst),
    .dst_data ({sys_down_time, sys_degraded, sys_offset_valid})
  );

  // core_draining is high through a clk_core reset, so an open waits until
  // the drain that follows the reset has ended.
  logic core_draining_level;
  assign core_draining_level = core_draining | core_rst;

  logic sys_protocol_error;

  sync_bits #(.WIDTH(2)) draining_sync (
    .clk (clk_sys),
    .rst (sys_rst),
    .in  ({core_draining_level, merge_protocol_error}),
    .out ({sys_draining, sys_protocol_error})
  );

  logic sys_shutter_line, sys_calibration_busy;

  sync_bits #(.WIDTH(2)) shutter_sync (
    .clk (clk_sys),
    .rst (sys_rst),
    .in  ({shutter_line, calibration_busy}),
    .out ({sys_shutter_line, sys_calibration_busy})
  );

  logic sys_pll_a, sys_pll_b;

  sync_bits #(.WIDTH(2)) lock_sync (
    .clk (clk_sys),
    .rst (1'b0),
    .in  ({pll_a_locked, pll_b_locked}),
    .out ({sys_pll_a, sys_pll_b})
  );

  // ---------------------------------------------------------------- counters
  logic        counter_read, counter_done, counter_clear, counter_clear_busy;
  logic [8:0]  counter_index;
  logic [47:0] counter_value;
  logic        local_done, local_clear_busy;
  logic [47:0] local_value;
  logic        core_waiting, core_clearing, core_done;
  logic [20:0][15:0] sys_add;
  logic [17:0][15:0] port_add_flat;
  initial request_tag = '0;

  assign port_add_flat = port_count_add;

  always_comb begin
    for (int k = 0; k < 18; k++)
      sys_add[k] = port_add_flat[k];
    sys_add[18] = records_reset_add;
    sys_add[19] = 16'(chunk_written);
    sys_add[20] = 16'(chunk_read);
  end

  sys_counters #(.SOURCES(21)) sys_store (
    .clk          (clk_sys),
    .rst          (sys_rst),
    .add          (sys_add),
    .read_request (counter_read && counter_index[8]),
    .read_index   (counter_index[4:0]),
    .read_done    (local_done),
    .read_value   (local_value),
    .clear        (counter_clear),
    .clear_busy   (local_clear_busy)
  );

  // The tag counter has no reset, so a reply left over from before a clk_sys
  // reset never matches the request that follows it.
  always_ff @(posedge clk_sys) begin
    if ((counter_read && !counter_index[8]) || counter_clear)
      request_tag <= request_tag + 1'b1;
  end

  always_ff @(posedge clk_sys) begin
    if (sys_rst) begin
      sys_request_valid <= 1'b0;
      core_waiting      <= 1'b0;
      core_clearing     <= 1'b0;
    end else begin
      if ((counter_read && !counter_index[8]) || counter_clear) begin
        sys_request_valid <= 1'b1;
        sys_request       <= {request_tag + 1'b1, counter_clear, counter_index[7:0]};
        core_waiting      <= !counter_clear;
        core_clearing     <= counter_clear;
      end else if (sys_request_valid && sys_request_ready) begin
        sys_request_valid <= 1'b0;
      end
      if (core_done) begin
        core_waiting  <= 1'b0;
        core_clearing <= 1'b0;
      end
    end
  end

  assign core_done          = sys_reply_valid && sys_reply[51:48] == request_tag && (core_waiting || core_clearing);
  assign counter_clear_busy = local_clear_busy || core_clearing;

  // The done pulse is registered once more before it loads the register
  // file. Both values stay put until the next request.
  logic from_local;

  always_ff @(posedge clk_sys) begin
    counter_done <= !sys_rst && (local_done || (core_done && core_waiting));
    from_local   <= local_done;
  end

  assign counter_value = from_local ? local_value : sys_reply[47:0];

  // ---------------------------------------------------------------- chip control
  logic        spi_valid, spi_busy;
  logic [2:0]  spi_chip;
  logic [15:0] spi_frame;
  logic [7:0]  spi_data;
  logic [CHIPS-1:0] chip_reset;

  serial_control serial (
    .clk          (clk_sys),
    .rst          (sys_rst),
    .prbs_request (sys_prbs_request),
    .mode_done    (sys_mode_done),
    .host_valid   (spi_valid),
    .host_chip    (spi_chip),
    .host_frame   (spi_frame),
    .host_busy    (spi_busy),
    .host_data    (spi_data),
    .ctl_sclk     (ctl_sclk),
    .ctl_mosi     (ctl_mosi),
    .ctl_sel_n    (ctl_sel_n),
    .ctl_miso     (ctl_miso)
  );

  initial chip_rst_n = '0;

  always_ff @(posedge clk_sys)
    chip_rst_n <= ~(chip_reset | {CHIPS{~sys_pll_a}});

  // ---------------------------------------------------------------- register file
  register_file #(.VERSION(VERSION)) registers (
    .clk                (clk_sys),
    .rst                (sys_rst),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_write          (bus_write),
    .bus_read           (bus_read),
    .bus_rdata          (bus_rdata),
    .bus_status         (bus_status),
    .bus_ack            (bus_ack),
    .join_window        (sys_join_window),
    .train_dwell        (train_dwell),
    .loss_errors        (loss_errors),
    .loss_silence       (loss_silence),
    .pileup_threshold   (sys_pileup),
    .offset_trim        (offset_trim),
    .chunk_timeout      (chunk_timeout),
    .own_mac            (own_mac),
    .own_ip             (own_ip),
    .udp_ports          (udp_ports),
    .dest_mac           (dest_mac),
    .dest_ip            (dest_ip),
    .dest_port          (dest_port),
    .port_control       (port_control),
    .chip_reset         (chip_reset),
    .domain_reset       (domain_reset),
    .mdio_start         (mdio_start),
    .mdio_command       (mdio_command),
    .calibration_toggle (calibration_toggle),
    .lane_aligned       (sys_lane_aligned),
    .lane_training      (sys_lane_training),
    .lane_tap           (sys_lane_tap),
    .window_first       (sys_window_first),
    .window_last        (sys_window_last),
    .chip_up            (sys_chip_up),
    .degraded           (sys_degraded),
    .offset_valid       (sys_offset_valid),
    .delay_valid        (sys_delay_valid_flat),
    .delay_fine         (sys_delay_fine_flat),
    .delay_wait         (sys_delay_wait_flat),
    .down_time          (sys_down_time),
    .pll_a_locked       (sys_pll_a),
    .pll_b_locked       (sys_pll_b),
    .rx_clock_running   (rx_clock_running),
    .port_paused        (port_paused),
    .mdio_busy          (mdio_busy),
    .mdio_data          (mdio_data),
    .ring_level         (ring_level),
    .sdram_ready        (sdram_ready),
    .ring_full          (ring_full),
    .record_fifo_full   (record_fifo_full),
    .shutter_line       (sys_shutter_line),
    .calibration_busy   (sys_calibration_busy),
    .core_draining      (sys_draining),
    .protocol_error     (sys_protocol_error),
    .command_open       (command_open),
    .command_close      (command_close),
    .command_calibrate  (command_calibrate),
    .command_valid      (sys_command_valid),
    .command_ready      (sys_command_ready),
    .counter_read       (counter_read),
    .counter_index      (counter_index),
    .counter_done       (counter_done),
    .counter_value      (counter_value),
    .counter_clear      (counter_clear),
    .counter_clear_busy (counter_clear_busy),
    .balanced           (balanced),
    .spi_valid          (spi_valid),
    .spi_chip           (spi_chip),
    .spi_frame          (spi_frame),
    .spi_busy           (spi_busy),
    .spi_data           (spi_data)
  );

  // clustered is counted at the accept point, so the accepted hit counts
  // carry nothing the counters need
  logic unused;
  assign unused = ^{restart_unused, count_accepted_add};

endmodule
