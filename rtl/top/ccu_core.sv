// ============================================================================
// ccu_core.sv  --  units of the cluster unit between the I/O cells
// ============================================================================
module ccu_core
  import ccu_pkg::*;
  import eth_pkg::*;
#(
  parameter int RING_LOG2        = 15,
  parameter int INIT_CYCLES      = 25000,
  parameter int PHY_RESET_CYCLES = 1_250_000
) (
  // ---------------------------------------------------------------- clocks and resets
  input  logic                  clk_word_left,
  input  logic                  rst_word_left,
  input  logic                  clk_word_right,
  input  logic                  rst_word_right,
  input  logic                  clk_core,
  input  logic                  rst_core,
  input  logic                  clk_ref,
  input  logic                  rst_ref,
  input  logic                  clk_sys,
  input  logic                  rst_sys,
  input  logic                  clk_rx0,
  input  logic                  rst_rx0,
  input  logic                  clk_rx1,
  input  logic                  rst_rx1,
  input  logic                  pll_a_locked,
  input  logic                  pll_b_locked,
  output logic [6:0]            domain_reset_request,

  // ---------------------------------------------------------------- lanes
  input  logic [LANES-1:0][3:0] lane_bits,
  output logic [LANES-1:0]      lane_delay_load_n,
  output logic [LANES-1:0]      lane_delay_move,
  output logic [LANES-1:0]      lane_delay_direction,
  input  logic [LANES-1:0]      lane_delay_cflag,
  input  logic [1:0][3:0]       loop_bits,
  output logic [1:0]            loop_delay_load_n,
  output logic [1:0]            loop_delay_move,
  output logic [1:0]            loop_delay_direction,
  input  logic [1:0]            loop_delay_cflag,

  // ---------------------------------------------------------------- references and shutter
  output logic [CHIPS-1:0][1:0] ref_bits,
  output logic [1:0]            shutter_bits,

  // ---------------------------------------------------------------- chip control
  output logic                  chip_sclk,
  output logic                  chip_mosi,
  input  logic                  chip_miso,
  output logic [CHIPS-1:0]      chip_sel_n,
  output logic [CHIPS-1:0]      chip_reset_n,

  // ---------------------------------------------------------------- Ethernet
  output logic [1:0][7:0]       gmii_tx_data,
  output logic [1:0]            gmii_tx_enable,
  output logic [1:0]            gmii_tx_error,
  input  logic [1:0][7:0]       gmii_rx_data,
  input  logic [1:0]            gmii_rx_valid,
  input  logic [1:0]            gmii_rx_error,
  output logic [1:0]            mdio_clock,
  output logic [1:0]            mdio_out,
  output logic [1:0]            mdio_enable,
  input  logic [1:0]            mdio_in,
  output logic [1:0]            phy_reset_n,

  // ---------------------------------------------------------------- SDRAM
  output logic                  mem_cke,
  output logic                  mem_cs_n,
  output logic                  mem_ras_n,
  output logic                  mem_cas_n,
  output logic                  mem_we_n,
  output logic [1:0]            mem_ba,
  output logic [12:0]           mem_a,
  output logic [3:0]            mem_dqm,
  output logic [31:0]           mem_dq_out,
  output logic                  mem_dq_oe,
  input  logic [31:0]           mem_dq_in
);

  // ==========================================================================
  // Settings and status nets
  // ==========================================================================
  logic [1:0]                   clk_word;
  logic [1:0]                   rst_word;

  logic [1:0][15:0]             train_dwell;
  logic [1:0][7:0]              loss_errors;
  logic [1:0][15:0]             loss_silence;
  logic [1:0]                   calibration_toggle;
  logic [1:0][3:0]              prbs_request;
  logic [1:0][3:0]              mode_done;
  logic [1:0][3:0][1:0]         link_error;
  logic [1:0][3:0][1:0]         link_lost;
  logic [1:0][3:0]              train_attempt;
  logic [1:0][3:0]              chip_up;
  logic [1:0][7:0]              lane_aligned;
  logic [1:0][7:0]              lane_training;
  logic [1:0][7:0][6:0]         lane_tap;
  logic [1:0][7:0][6:0]         window_first;
  logic [1:0][7:0][6:0]         window_last;
  logic [1:0][3:0]              delay_valid;
  logic [1:0][3:0][15:0]        delay_fine;
  logic [1:0][3:0][11:0]        delay_wait;

  logic [MTIME_W-1:0]           module_time;
  logic                         shutter_open;
  logic                         frame_close;
  logic [MTIME_W-1:0]           record_time;
  logic                         close_valid;
  logic [TIME_W-1:0]            close_time;
  logic [CHIPS-1:0][17:0]       chip_offset;
  logic [CHIPS-1:0]             offset_valid;
  logic [CHIPS-1:0]             rebuild_valid;
  logic [CHIPS-1:0][17:0]       rebuild_delta;
  logic [1:0]                   phase_valid;
  logic [1:0][17:0]             phase_bins;
  logic [1:0][1:0]              phase_third;
  logic [1:0][1:0]              reference_bit;
  logic [1:0][6:0]              reference_tap;
  logic [3:0]                   join_window;
  logic [15:0]                  pileup_threshold;
  logic [CHIPS-1:0]             chip_lost;
  logic [CHIPS-1:0][TIME_W-1:0] lost_from;

  assign clk_word = {clk_word_right, clk_word_left};
  assign rst_word = {rst_word_right, rst_word_left};

  // the loopback search only ever steps up from tap 0
  assign loop_delay_direction = '0;

  // ==========================================================================
  // Link receivers, one per chip
  // ==========================================================================
  link_word_t [CHIPS-1:0]       core_word;
  logic [CHIPS-1:0]             core_lane;
  logic [CHIPS-1:0]             core_valid;
  logic [CHIPS-1:0]             core_rebuild;
  logic [CHIPS-1:0]             core_ready;
  logic [CHIPS-1:0]             lane_discard_valid;
  logic [CHIPS-1:0][4:0]        lane_discard_count;
  logic [1:0][3:0][1:0]         answer_valid;
  logic [1:0][3:0][1:0][1:0]    answer_bit;
  logic [1:0][3:0][1:0]         answer_confirmed;
  logic [1:0][3:0][1:0]         answer_dropped;
  logic [1:0][3:0][11:0]        answer_wait;
  logic [1:0][3:0]              delay_pulse;

  for (genvar chip = 0; chip < CHIPS; chip++) begin : g_link
    localparam int SIDE = chip / 4;
    localparam int SLOT = chip % 4;

    logic [1:0] overflow;

    // local reset copies keep the reset nets of one chip short
    (* keep *) logic word_reset;
    (* keep *) logic core_reset;

    always_ff @(posedge clk_word[SIDE]) word_reset <= rst_word[SIDE];
    always_ff @(posedge clk_core)       core_reset <= rst_core;

    // The round trip reports one pulse per measurement, held here as the
    // valid level of MEASURED_DELAY. It starts at zero from configuration
    // and has no reset, because a word-clock reset leaves a measured delay
    // valid and the chip's hits must not turn out_of_range in later frames.
    logic delay_level;

    initial delay_level = 1'b0;

    always_ff @(posedge clk_word[SIDE])
      if (delay_pulse[SIDE][SLOT])
        delay_level <= 1'b1;

    assign delay_valid[SIDE][SLOT] = delay_level;

    link_receiver u_link (
      .clk_word           (clk_word[SIDE]),
      .rst_word           (word_reset),
      .clk_core           (clk_core),
      .rst_core           (core_reset),
      .lane_bits          (lane_bits[2*chip +: 2]),
      .delay_load_n       (lane_delay_load_n[2*chip +: 2]),
      .delay_move         (lane_delay_move[2*chip +: 2]),
      .delay_direction    (lane_delay_direction[2*chip +: 2]),
      .delay_cflag        (lane_delay_cflag[2*chip +: 2]),
      .prbs_request       (prbs_request[SIDE][SLOT]),
      .mode_done          (mode_done[SIDE][SLOT]),
      .train_dwell        (train_dwell[SIDE]),
      .loss_errors        (loss_errors[SIDE]),
      .loss_silence       (loss_silence[SIDE]),
      .chip_up            (chip_up[SIDE][SLOT]),
      .lane_aligned       (lane_aligned[SIDE][2*SLOT +: 2]),
      .lane_training      (lane_training[SIDE][2*SLOT +: 2]),
      .lane_tap           (lane_tap[SIDE][2*SLOT +: 2]),
      .window_first       (window_first[SIDE][2*SLOT +: 2]),
      .window_last        (window_last[SIDE][2*SLOT +: 2]),
      .train_attempt      (train_attempt[SIDE][SLOT]),
      .link_error         (link_error[SIDE][SLOT]),
      .link_lost          (link_lost[SIDE][SLOT]),
      .overflow           (overflow),
      .answer_valid       (answer_valid[SIDE][SLOT]),
      .answer_bit         (answer_bit[SIDE][SLOT]),
      .answer_confirmed   (answer_confirmed[SIDE][SLOT]),
      .answer_dropped     (answer_dropped[SIDE][SLOT]),
      .answer_wait        (answer_wait[SIDE][SLOT]),
      .phase_valid        (phase_valid[SIDE]),
      .phase_bins         (phase_bins[SIDE]),
      .phase_third        (phase_third[SIDE]),
      .reference_bit      (reference_bit[SIDE]),
      .reference_tap      (reference_tap[SIDE]),
      .delay_valid        (delay_level),
      .delay_fine         (delay_fine[SIDE][SLOT]),
      .core_word          (core_word[chip]),
      .core_lane          (core_lane[chip]),
      .core_valid         (core_valid[chip]),
      .core_rebuild       (core_rebuild[chip]),
      .core_ready         (core_ready[chip]),
      .core_discard_valid (lane_discard_valid[chip]),
      .core_discard_count (lane_discard_count[chip])
    );
  end

  // ==========================================================================
  // Loopback search and round trip, one per side
  // ==========================================================================
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [11:0] since_edge;
    logic [1:0]  edge_bit;
    logic [6:0]  edge_tap;
    logic        measure;

    (* keep *) logic word_reset;

    always_ff @(posedge clk_word[side]) word_reset <= rst_word[side];

    loop_search u_search (
      .clk          (clk_word[side]),
      .rst          (word_reset),
      .loop_bits    (loop_bits[side]),
      .delay_load_n (loop_delay_load_n[side]),
      .delay_move   (loop_delay_move[side]),
      .since_edge   (since_edge),
      .edge_bit     (edge_bit),
      .edge_tap     (edge_tap),
      .measure      (measure)
    );

    frame_phase u_phase (
      .clk           (clk_word[side]),
      .rst           (word_reset),
      .loop_bits     (loop_bits[side]),
      .edge_bit      (edge_bit),
      .edge_tap      (edge_tap),
      .measure       (measure),
      .phase_valid   (phase_valid[side]),
      .phase_bins    (phase_bins[side]),
      .phase_third   (phase_third[side]),
      .reference_bit (reference_bit[side]),
      .reference_tap (reference_tap[side])
    );

    round_trip u_round_trip (
      .clk              (clk_word[side]),
      .rst              (word_reset),
      .since_edge       (since_edge),
      .edge_bit         (edge_bit),
      .edge_tap         (edge_tap),
      .measure          (measure),
      .answer_valid     (answer_valid[side]),
      .answer_bit       (answer_bit[side]),
      .answer_tap       (lane_tap[side]),
      .answer_confirmed (answer_confirmed[side]),
      .answer_dropped   (answer_dropped[side]),
      .answer_wait      (answer_wait[side]),
      .delay_valid      (delay_pulse[side]),
      .delay_fine       (delay_fine[side]),
      .delay_wait       (delay_wait[side])
    );
  end

  // ==========================================================================
  // Time sorters
  // ==========================================================================
  logic [CHIPS-1:0]             chip_up_core;
  logic [CHIPS-1:0]             chip_down;
  sort_t [CHIPS-1:0]            sort_data;
  logic [CHIPS-1:0]             sort_valid;
  logic [CHIPS-1:0]             sort_ready;
  logic [CHIPS-1:0]             count_received;
  logic [CHIPS-1:0]             count_late;
  logic [CHIPS-1:0]             count_out_of_range;
  logic [CHIPS-1:0][TIME_W-1:0] release_time;
  logic [CHIPS-1:0]             store_empty;
  logic [TIME_W-1:0]            release_floor;
  logic [CHIPS-1:0]             unproven;
  logic [CHIPS-1:0][TIME_W-1:0] proven_time;

  sync_bits #(.WIDTH(CHIPS)) u_chip_up_sync (
    .clk (clk_core),
    .rst (rst_core),
    .in  ({chip_up[1], chip_up[0]}),
    .out (chip_up_core)
  );

  assign chip_down = ~chip_up_core;

  // latest release point among the chips that are up, scanned one chip per
  // cycle because it only matters when a chip returns
  logic [2:0]        floor_chip;
  logic [TIME_W-1:0] floor_latest;
  logic              floor_found;
  logic              floor_take;

  assign floor_take = chip_up_core[floor_chip] &&
                      (!floor_found || $signed(release_time[floor_chip] - floor_latest) > 0);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      floor_chip    <= '0;
      floor_latest  <= '0;
      floor_found   <= 1'b0;
      release_floor <= '0;
    end else begin
      floor_chip   <= floor_chip + 3'd1;
      floor_latest <= floor_take ? release_time[floor_chip] : floor_latest;
      floor_found  <= (floor_found || floor_take) && floor_chip != 3'(CHIPS - 1);
      if (floor_chip == 3'(CHIPS - 1) && (floor_found || floor_take))
        release_floor <= floor_take ? release_time[floor_chip] : floor_latest;
    end
  end

  for (genvar chip = 0; chip < CHIPS; chip++) begin : g_sort
    link_word_t [1:0] lane_word;
    logic [1:0]       lane_rebuild;
    logic [1:0]       lane_valid;
    logic [1:0]       lane_ready;

    // both lanes of a chip share one crossing, so the sorter sees one stream
    assign lane_word        = {core_word[chip], core_word[chip]};
    assign lane_rebuild     = {1'b0, core_rebuild[chip]};
    assign lane_valid       = {1'b0, core_valid[chip]};
    assign core_ready[chip] = lane_ready[0];

    (* keep *) logic sort_reset;

    always_ff @(posedge clk_core) sort_reset <= rst_core;

    time_sorter #(.CHIP(chip)) u_sort (
      .clk                (clk_core),
      .rst                (sort_reset),
      .lane_word          (lane_word),
      .lane_rebuild       (lane_rebuild),
      .lane_valid         (lane_valid),
      .lane_ready         (lane_ready),
      .module_time        (module_time),
      .chip_offset        (chip_offset[chip]),
      .offset_valid       (offset_valid[chip]),
      .chip_down          (chip_down[chip]),
      .release_floor      (release_floor),
      .close_valid        (close_valid),
      .close_time         (close_time),
      .rebuild_valid      (rebuild_valid[chip]),
      .rebuild_delta      (rebuild_delta[chip]),
      .sort_data          (sort_data[chip]),
      .sort_valid         (sort_valid[chip]),
      .sort_ready         (sort_ready[chip]),
      .count_received     (count_received[chip]),
      .count_late         (count_late[chip]),
      .count_out_of_range (count_out_of_range[chip]),
      .release_time       (release_time[chip]),
      .store_empty        (store_empty[chip]),
      .unproven           (unproven[chip]),
      .proven_time        (proven_time[chip])
    );
  end

  // ==========================================================================
  // Cluster engines and seam merger
  // ==========================================================================
  cluster_t [CHIPS:0]           cluster_data;
  logic [CHIPS:0]               cluster_valid;
  logic [CHIPS:0]               cluster_ready;
  logic [CHIPS*CHIP_HITS_W-1:0] count_overload_add;
  logic                         clusters_idle;
  logic                         protocol_error;

  cluster_stage u_clusters (
    .clk                (clk_core),
    .rst                (rst_core),
    .join_window        (join_window),
    .shutter_open       (shutter_open),
    .chip_down          (chip_down),
    .chip_lost          (chip_lost),
    .lost_from          (lost_from),
    .sort_data          (sort_data),
    .sort_valid         (sort_valid),
    .sort_ready         (sort_ready),
    .cluster_data       (cluster_data),
    .cluster_valid      (cluster_valid),
    .cluster_ready      (cluster_ready),
    .count_overload_add (count_overload_add),
    .protocol_error     (protocol_error),
    .idle               (clusters_idle)
  );

  // ==========================================================================
  // Centroid divider array
  // ==========================================================================
  rec_t                         divided;
  logic                         divided_valid;
  logic                         divided_ready;

  centroid_divider u_divide (
    .clk       (clk_core),
    .rst       (rst_core),
    .in_data   (cluster_data),
    .in_valid  (cluster_valid),
    .in_ready  (cluster_ready),
    .out_data  (divided),
    .out_valid (divided_valid),
    .out_ready (divided_ready)
  );

  // ==========================================================================
  // Record path and SDRAM ring
  // ==========================================================================
  logic                         marker_pending;
  logic [CHIPS*CHIP_HITS_W-1:0] count_clustered_add;
  logic [CHIPS*CHIP_HITS_W-1:0] count_buffer_full_add;
  logic                         record_accepted;
  logic                         record_dropped;
  logic                         marker_written;
  logic [15:0]                  chunk_timeout;
  logic [RECORD_W-1:0]          out_record;
  logic                         out_last;
  logic                         out_valid;
  logic                         out_ready;
  logic [15:0]                  ring_level;
  logic                         ring_full;
  logic                         record_fifo_full;
  logic                         sdram_ready;
  logic [15:0]                  records_reset_add;
  logic                         chunk_written;
  logic                         chunk_read;

  record_path #(
    .RING_LOG2   (RING_LOG2),
    .INIT_CYCLES (INIT_CYCLES)
  ) u_record (
    .clk_core              (clk_core),
    .core_rst              (rst_core),
    .in_rec                (divided),
    .in_valid              (divided_valid),
    .in_ready              (divided_ready),
    .record_time           (record_time),
    .shutter_open          (shutter_open),
    .frame_close           (frame_close),
    .marker_pending        (marker_pending),
    .count_clustered_add   (count_clustered_add),
    .count_buffer_full_add (count_buffer_full_add),
    .record_accepted       (record_accepted),
    .record_dropped        (record_dropped),
    .marker_written        (marker_written),
    .clk_sys               (clk_sys),
    .sys_rst               (rst_sys),
    .chunk_timeout         (chunk_timeout),
    .out_record            (out_record),
    .out_last              (out_last),
    .out_valid             (out_valid),
    .out_ready             (out_ready),
    .ring_level            (ring_level),
    .ring_full             (ring_full),
    .record_fifo_full      (record_fifo_full),
    .sdram_ready           (sdram_ready),
    .records_reset_add     (records_reset_add),
    .chunk_written         (chunk_written),
    .chunk_read            (chunk_read),
    .sdram_cke             (mem_cke),
    .sdram_cs_n            (mem_cs_n),
    .sdram_ras_n           (mem_ras_n),
    .sdram_cas_n           (mem_cas_n),
    .sdram_we_n            (mem_we_n),
    .sdram_ba              (mem_ba),
    .sdram_a               (mem_a),
    .sdram_dq_out          (mem_dq_out),
    .sdram_dq_oe           (mem_dq_oe),
    .sdram_dqm             (mem_dqm),
    .sdram_dq_in           (mem_dq_in)
  );

  // ==========================================================================
  // Gigabit ports
  // ==========================================================================
  port_config_t [1:0]           port_settings;
  logic [1:0][47:0]             own_mac;
  logic [1:0][31:0]             own_ip;
  logic [1:0][31:0]             udp_ports;
  logic [1:0][47:0]             dest_mac;
  logic [1:0][31:0]             dest_ip;
  logic [1:0][15:0]             dest_port;
  logic [1:0][1:0]              port_control;
  logic [1:0]                   port_paused;
  logic [1:0]                   rx_clock_running;
  logic                         requests_idle;

  logic [15:0]                  master_addr;
  logic [31:0]                  master_wdata;
  logic                         master_write;
  logic                         master_read;
  logic [31:0]                  bus_rdata;
  logic [2:0]                   bus_status;
  logic                         bus_ack;

  logic [1:0]                   count_data_packets;
  logic [1:0][6:0]              count_records;
  logic [1:0]                   count_frames_good;
  logic [1:0]                   count_fcs_errors;
  logic [1:0]                   count_pause_frames;
  logic [1:0][15:0]             count_pause_quanta;
  logic [1:0]                   count_requests;
  logic [1:0]                   count_malformed;
  logic [1:0]                   count_arp_replies;
  logic [1:0]                   mdio_start;
  logic [31:0]                  mdio_command;
  logic [1:0]                   mdio_busy;
  logic [1:0][15:0]             mdio_data;
  logic [1:0][8:0][15:0]        port_count_add;

  for (genvar port = 0; port < 2; port++) begin : g_port_settings
    assign port_settings[port].own_mac       = own_mac[port];
    assign port_settings[port].own_ip        = own_ip[port];
    assign port_settings[port].data_port     = udp_ports[port][15:0];
    assign port_settings[port].register_port = udp_ports[port][31:16];
    assign port_settings[port].dest_mac      = dest_mac[port];
    assign port_settings[port].dest_ip       = dest_ip[port];
    assign port_settings[port].dest_port     = dest_port[port];
    assign port_settings[port].data_enable   = port_control[port][0];

    assign port_count_add[port] = {
      16'(count_arp_replies[port]),
      16'(count_malformed[port]),
      16'(count_requests[port]),
      count_pause_quanta[port],
      16'(count_pause_frames[port]),
      16'(count_fcs_errors[port]),
      16'(count_frames_good[port]),
      16'(count_records[port]),
      16'(count_data_packets[port])
    };
  end

  phy_reset #(
    .HOLD_CYCLES (PHY_RESET_CYCLES)
  ) u_phy_reset (
    .clk         (clk_sys),
    .pll_locked  (pll_b_locked),
    .port_reset  ({port_control[1][1], port_control[0][1]}),
    .phy_reset_n (phy_reset_n)
  );

  eth_unit u_eth (
    .clk_sys            (clk_sys),
    .sys_rst            (rst_sys),
    .tx_data            (gmii_tx_data),
    .tx_en              (gmii_tx_enable),
    .tx_er              (gmii_tx_error),
    .clk_rx             ({clk_rx1, clk_rx0}),
    .rx_rst             ({rst_rx1, rst_rx0}),
    .rx_data            (gmii_rx_data),
    .rx_dv              (gmii_rx_valid),
    .rx_er              (gmii_rx_error),
    .out_record         (out_record),
    .out_last           (out_last),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .port_settings      (port_settings),
    .reg_addr           (master_addr),
    .reg_wdata          (master_wdata),
    .reg_write          (master_write),
    .reg_read           (master_read),
    .reg_rdata          (bus_rdata),
    .reg_status         (8'(bus_status)),
    .reg_ack            (bus_ack),
    .mdio_start         (mdio_start),
    .mdio_command       (mdio_command),
    .mdio_busy          (mdio_busy),
    .mdio_data          (mdio_data),
    .mdio_clock         (mdio_clock),
    .mdio_out           (mdio_out),
    .mdio_enable        (mdio_enable),
    .mdio_in            (mdio_in),
    .port_paused        (port_paused),
    .rx_clock_running   (rx_clock_running),
    .requests_idle      (requests_idle),
    .count_data_packets (count_data_packets),
    .count_records      (count_records),
    .count_frames_good  (count_frames_good),
    .count_fcs_errors   (count_fcs_errors),
    .count_pause_frames (count_pause_frames),
    .count_pause_quanta (count_pause_quanta),
    .count_requests     (count_requests),
    .count_malformed    (count_malformed),
    .count_arp_replies  (count_arp_replies)
  );

  // ==========================================================================
  // Register bus: the master holds its strobe until ack, the file takes a pulse
  // ==========================================================================
  logic        bus_pending;
  logic        bus_read;
  logic        bus_write;

  assign bus_read  = master_read  && !bus_pending;
  assign bus_write = master_write && !bus_pending;

  always_ff @(posedge clk_sys) begin
    if (rst_sys || bus_ack)
      bus_pending <= 1'b0;
    else if (bus_read || bus_write)
      bus_pending <= 1'b1;
  end

  // ==========================================================================
  // Domain resets: clk_sys waits until the reply that asked for it has left
  // ==========================================================================
  // Requests for other domains are held 16 clk_sys cycles, because the
  // word-clock requests are sampled on the 25 MHz oscillator inside the I/O
  // ring. The clk_sys request is a single cycle, which its own reset
  // synchronizer stretches.
  logic [6:0]       domain_reset;
  logic             sys_reset_wait;
  logic [6:0]       reset_start;
  logic [6:0][3:0]  reset_hold;

  assign reset_start = {domain_reset[6:5], sys_reset_wait && requests_idle, domain_reset[3:0]};

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      sys_reset_wait       <= 1'b0;
      reset_hold           <= '0;
      domain_reset_request <= '0;
    end else begin
      if (domain_reset[4])
        sys_reset_wait <= 1'b1;
      else if (requests_idle)
        sys_reset_wait <= 1'b0;

      for (int domain = 0; domain < 7; domain++) begin
        if (reset_start[domain] && domain != 4)
          reset_hold[domain] <= 4'd15;
        else if (reset_hold[domain] != 4'd0)
          reset_hold[domain] <= reset_hold[domain] - 4'd1;
        domain_reset_request[domain] <= reset_start[domain] || reset_hold[domain] != 4'd0;
      end
    end
  end

  // ==========================================================================
  // Registers, counters, chip control and module time
  // ==========================================================================
  logic             pipeline_empty;
  logic [CHIPS-1:0] reference_low;
  logic [CHIPS-1:0] reference_high;
  logic [4:0]       divider_held;

  // records inside the divider pipeline, its output register included
  always_ff @(posedge clk_core) begin
    if (rst_core)
      divider_held <= '0;
    else
      divider_held <= divider_held + 5'(|(cluster_valid & cluster_ready))
                      - 5'(divided_valid && divided_ready);
  end

  assign pipeline_empty = clusters_idle && (&store_empty) && divider_held == '0
                          && !marker_pending;

  ccu_regs u_regs (
    .clk_sys                 (clk_sys),
    .sys_rst                 (rst_sys),
    .bus_addr                (master_addr),
    .bus_wdata               (master_wdata),
    .bus_write               (bus_write),
    .bus_read                (bus_read),
    .bus_rdata               (bus_rdata),
    .bus_status              (bus_status),
    .bus_ack                 (bus_ack),
    .chunk_timeout           (chunk_timeout),
    .own_mac                 (own_mac),
    .own_ip                  (own_ip),
    .udp_ports               (udp_ports),
    .dest_mac                (dest_mac),
    .dest_ip                 (dest_ip),
    .dest_port               (dest_port),
    .port_control            (port_control),
    .domain_reset            (domain_reset),
    .mdio_start              (mdio_start),
    .mdio_command            (mdio_command),
    .pll_a_locked            (pll_a_locked),
    .pll_b_locked            (pll_b_locked),
    .rx_clock_running        (rx_clock_running),
    .port_paused             (port_paused),
    .mdio_busy               (mdio_busy),
    .mdio_data               (mdio_data),
    .ring_level              (ring_level),
    .sdram_ready             (sdram_ready),
    .ring_full               (ring_full),
    .record_fifo_full        (record_fifo_full),
    .port_count_add          (port_count_add),
    .records_reset_add       (records_reset_add),
    .chunk_written           (chunk_written),
    .chunk_read              (chunk_read),
    .ctl_sclk                (chip_sclk),
    .ctl_mosi                (chip_mosi),
    .ctl_sel_n               (chip_sel_n),
    .ctl_miso                (chip_miso),
    .chip_rst_n              (chip_reset_n),
    .clk_core                (clk_core),
    .core_rst                (rst_core),
    .count_received          (count_received),
    .count_late              (count_late),
    .count_out_of_range      (count_out_of_range),
    .lane_discard_valid      (lane_discard_valid),
    .lane_discard_count      (lane_discard_count),
    .count_overload_add      (count_overload_add),
    .count_accepted_add      (count_clustered_add),
    .count_clustered_add     (count_clustered_add),
    .count_buffer_full_add   (count_buffer_full_add),
    .count_reset_add         ('0),
    .record_accepted         (record_accepted),
    .record_dropped          (record_dropped),
    .marker_written          (marker_written),
    .chip_down               (chip_down),
    .rebuild_valid           (rebuild_valid),
    .rebuild_delta           (rebuild_delta),
    .release_time            (release_time),
    .unproven                (unproven),
    .proven_time             (proven_time),
    .pipeline_empty          (pipeline_empty),
    .merge_protocol_error    (protocol_error),
    .module_time             (module_time),
    .shutter_open            (shutter_open),
    .frame_close             (frame_close),
    .record_time             (record_time),
    .close_valid             (close_valid),
    .close_time              (close_time),
    .chip_offset             (chip_offset),
    .offset_valid            (offset_valid),
    .join_window             (join_window),
    .pileup_threshold        (pileup_threshold),
    .chip_lost               (chip_lost),
    .lost_from               (lost_from),
    .clk_ref                 (clk_ref),
    .ref_rst                 (rst_ref),
    .shutter_d0              (shutter_bits[0]),
    .shutter_d1              (shutter_bits[1]),
    .reference_d0            (reference_low),
    .reference_d1            (reference_high),
    .clk_word                (clk_word),
    .word_rst                (rst_word),
    .prbs_request            (prbs_request),
    .mode_done               (mode_done),
    .link_error              (link_error),
    .link_lost               (link_lost),
    .train_attempt           (train_attempt),
    .chip_up                 (chip_up),
    .lane_aligned            (lane_aligned),
    .lane_training           (lane_training),
    .lane_tap                (lane_tap),
    .window_first            (window_first),
    .window_last             (window_last),
    .delay_valid             (delay_valid),
    .delay_fine              (delay_fine),
    .delay_wait              (delay_wait),
    .word_train_dwell        (train_dwell),
    .word_loss_errors        (loss_errors),
    .word_loss_silence       (loss_silence),
    .word_calibration_toggle (calibration_toggle)
  );

  for (genvar chip = 0; chip < CHIPS; chip++) begin : g_reference
    assign ref_bits[chip] = {reference_high[chip], reference_low[chip]};
  end

endmodule
