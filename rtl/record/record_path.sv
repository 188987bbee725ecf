// ============================================================================
// record_path.sv  --  accept point, record FIFO, SDRAM ring, output
// ============================================================================
module record_path
  import ccu_pkg::*;
  import record_pkg::*;
#(
  parameter int RING_LOG2      = 15,
  parameter int RESUME_LEVEL   = FIFO_DEPTH - 1,
  parameter int CLOCK_MHZ      = 125,
  parameter int INIT_CYCLES    = 25000,
  parameter int REFRESH_CYCLES = 960,
  parameter int READ_LATENCY   = 6
) (
  // ---------------------------------------------------------------- clk_core
  input  logic                         clk_core,
  input  logic                         core_rst,

  input  rec_t                         in_rec,
  input  logic                         in_valid,
  output logic                         in_ready,

  input  logic [MTIME_W-1:0]           record_time,
  input  logic                         shutter_open,
  input  logic                         frame_close,

  output logic                         marker_pending,
  output logic [CHIPS*CHIP_HITS_W-1:0] count_clustered_add,
  output logic [CHIPS*CHIP_HITS_W-1:0] count_buffer_full_add,
  output logic                         record_accepted,
  output logic                         record_dropped,
  output logic                         marker_written,

  // ---------------------------------------------------------------- clk_sys
  input  logic                         clk_sys,
  input  logic                         sys_rst,

  input  logic [15:0]                  chunk_timeout,

  output logic [RECORD_W-1:0]          out_record,
  output logic                         out_last,
  output logic                         out_valid,
  input  logic                         out_ready,

  output logic [15:0]                  ring_level,
  output logic                         ring_full,
  output logic                         record_fifo_full,
  output logic                         sdram_ready,
  output logic [15:0]                  records_reset_add,
  output logic                         chunk_written,
  output logic                         chunk_read,

  output logic                         sdram_cke,
  output logic                         sdram_cs_n,
  output logic                         sdram_ras_n,
  output logic                         sdram_cas_n,
  output logic                         sdram_we_n,
  output logic [1:0]                   sdram_ba,
  output logic [12:0]                  sdram_a,
  output logic [31:0]                  sdram_dq_out,
  output logic                         sdram_dq_oe,
  output logic [3:0]                   sdram_dqm,
  input  logic [31:0]                  sdram_dq_in
);

  // ==========================================================================
  // Accept point (clk_core)
  // ==========================================================================
  logic [RECORD_W-1:0] write_data;
  logic                write_valid;
  logic                write_ready;
  logic [INDEX_W-1:0]  retired_core;
  logic                retired_core_valid;
  logic                fifo_full_core;

  record_accept #(.RESUME_LEVEL(RESUME_LEVEL)) accept_point (
    .clk                   (clk_core),
    .rst                   (core_rst),
    .in_rec                (in_rec),
    .in_valid              (in_valid),
    .in_ready              (in_ready),
    .record_time           (record_time),
    .shutter_open          (shutter_open),
    .frame_close           (frame_close),
    .fifo_data             (write_data),
    .fifo_valid            (write_valid),
    .fifo_ready            (write_ready),
    .retired               (retired_core),
    .retired_valid         (retired_core_valid),
    .fifo_full             (fifo_full_core),
    .marker_pending        (marker_pending),
    .count_clustered_add   (count_clustered_add),
    .count_buffer_full_add (count_buffer_full_add),
    .record_accepted       (record_accepted),
    .record_dropped        (record_dropped),
    .marker_written        (marker_written)
  );

  // ==========================================================================
  // Crossings
  // ==========================================================================
  logic [RECORD_W-1:0]      read_data;
  logic                     read_valid;
  logic                     read_ready;
  logic                     discard_valid;
  logic [FIFO_DEPTH_LOG2:0] discard_count;
  logic [INDEX_W-1:0]       retired_message;
  logic                     retired_ready;

  cdc_fifo #(.WIDTH(RECORD_W), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) record_fifo (
    .write_clk     (clk_core),
    .write_rst     (core_rst),
    .write_data    (write_data),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .read_clk      (clk_sys),
    .read_rst      (sys_rst),
    .read_data     (read_data),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .discard_valid (discard_valid),
    .discard_count (discard_count)
  );

  // The count of entries read or discarded is sent as a running total, so a
  // transfer cancelled by a reset is made up by the next one.
  handshake_xfer #(.WIDTH(INDEX_W)) retired_xfer (
    .src_clk   (clk_sys),
    .src_rst   (sys_rst),
    .src_data  (retired_message),
    .src_valid (!sys_rst),
    .src_ready (retired_ready),
    .dst_clk   (clk_core),
    .dst_rst   (core_rst),
    .dst_data  (retired_core),
    .dst_valid (retired_core_valid),
    .dst_ready (1'b1)
  );

  sync_bits #(.WIDTH(1)) fifo_full_sync (
    .clk (clk_sys),
    .rst (sys_rst),
    .in  (fifo_full_core),
    .out (record_fifo_full)
  );

  // ==========================================================================
  // Records lost to resets (clk_sys)
  // ==========================================================================
  // Entries discarded by the FIFO, and every record or marker between the
  // FIFO output and out_valid when clk_sys resets, count as records reset.
  // These registers take their value from configuration and keep it through
  // a reset, so the loss is still known when the reset ends.
  logic [INDEX_W-1:0] retired_total;
  logic [23:0]        in_flight;
  logic [23:0]        lost;
  logic [23:0]        reported;
  logic [23:0]        unreported;
  logic [15:0]        lost_add;
  logic               present;
  logic               reset_seen;
  logic               first_reset;
  logic               take;
  logic               delivered;

  initial begin
    retired_total   = '0;
    retired_message = '0;
    in_flight       = '0;
    lost            = '0;
    reported        = '0;
    lost_add        = '0;
    present         = 1'b0;
    reset_seen      = 1'b0;
  end

  assign take              = read_valid && read_ready;
  assign delivered         = out_valid && out_ready && !sys_rst;
  assign first_reset       = sys_rst && !reset_seen;
  assign records_reset_add = sys_rst ? '0 : lost_add;
  assign unreported        = lost - reported;

  // The loss is offered every other cycle, so each offer is computed after
  // the previous one has been booked.
  always_ff @(posedge clk_sys) begin
    retired_total <= retired_total + INDEX_W'(take) +
                     (discard_valid ? INDEX_W'(discard_count) : '0);
    if (retired_ready)
      retired_message <= retired_total;

    reset_seen <= sys_rst;
    in_flight  <= first_reset ? '0 : in_flight + 24'(take) - 24'(delivered);
    lost       <= lost + (first_reset ? in_flight : '0) +
                  (discard_valid ? 24'(discard_count) : '0);
    reported   <= reported + 24'(records_reset_add);
    present    <= !present;
    lost_add   <= !present ? '0 :
                  (unreported > 24'hffff) ? 16'hffff : unreported[15:0];
  end

  // ==========================================================================
  // Chunk writer (clk_sys)
  // ==========================================================================
  logic                        chunk_ready;
  logic                        write_grant;
  logic                        read_grant;
  logic                        fetch_enable;
  logic [CHUNK_WORDS_LOG2-1:0] fetch_address;
  logic [31:0]                 fetch_data;

  logic                        ring_idle;

  record_chunker #(.CLOCK_MHZ(CLOCK_MHZ)) chunker (
    .clk           (clk_sys),
    .rst           (sys_rst),
    .fifo_data     (read_data),
    .fifo_valid    (read_valid),
    .fifo_ready    (read_ready),
    .chunk_timeout (chunk_timeout),
    .ring_idle     (ring_idle),
    .chunk_ready   (chunk_ready),
    .chunk_granted (write_grant),
    .fetch_enable  (fetch_enable),
    .fetch_address (fetch_address),
    .fetch_data    (fetch_data)
  );

  // ==========================================================================
  // Ring pointers
  // ==========================================================================
  logic [RING_LOG2:0] write_pointer;
  logic [RING_LOG2:0] read_pointer;
  logic [RING_LOG2:0] level;
  logic               ring_empty;
  logic               writing;
  logic               write_done;
  logic               reading;
  logic               capture_done;
  logic               buffer_free;
  logic               write_request;
  logic               read_request;

  assign ring_level = 16'(level);
  assign ring_full  = level[RING_LOG2];

  // Requests are registered. The controller spends at least T_RCD cycles away
  // from its idle state after a grant, so it never sees a stale request.
  // The level counts a chunk from its write grant, ring_empty only once its
  // burst has ended. ring_idle holds while no chunk is in the ring or being
  // read.
  always_ff @(posedge clk_sys) begin
    if (sys_rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
      writing       <= 1'b0;
      reading       <= 1'b0;
      ring_empty    <= 1'b1;
      ring_idle     <= 1'b1;
      write_request <= 1'b0;
      read_request  <= 1'b0;
      chunk_written <= 1'b0;
      chunk_read    <= 1'b0;
    end else begin
      if (write_grant)
        write_pointer <= write_pointer + 1'b1;
      if (read_grant)
        read_pointer <= read_pointer + 1'b1;
      level      <= level + (RING_LOG2 + 1)'(write_grant) - (RING_LOG2 + 1)'(read_grant);
      writing    <= write_grant || (writing && !write_done);
      reading    <= read_grant || (reading && !capture_done);
      ring_empty <= level == (RING_LOG2 + 1)'(writing);
      ring_idle  <= level == '0 && !reading;
      write_request <= chunk_ready && !level[RING_LOG2] && !write_grant;
      read_request  <= buffer_free && level != '0 && !read_grant;
      chunk_written <= write_grant;
      chunk_read    <= read_grant;
    end
  end

  // ==========================================================================
  // SDRAM controller
  // ==========================================================================
  logic                        capture_valid;
  logic [CHUNK_WORDS_LOG2-1:0] capture_address;

  sdram_ctrl #(
    .INIT_CYCLES    (INIT_CYCLES),
    .REFRESH_CYCLES (REFRESH_CYCLES),
    .READ_LATENCY   (READ_LATENCY)
  ) controller (
    .clk             (clk_sys),
    .rst             (sys_rst),
    .ready           (sdram_ready),
    .write_request   (write_request),
    .write_chunk     (15'(write_pointer[RING_LOG2-1:0])),
    .write_grant     (write_grant),
    .read_request    (read_request),
    .read_chunk      (15'(read_pointer[RING_LOG2-1:0])),
    .read_grant      (read_grant),
    .write_done      (write_done),
    .fetch_enable    (fetch_enable),
    .fetch_address   (fetch_address),
    .fetch_data      (fetch_data),
    .capture_valid   (capture_valid),
    .capture_address (capture_address),
    .capture_done    (capture_done),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dq_out    (sdram_dq_out),
    .sdram_dq_oe     (sdram_dq_oe),
    .sdram_dqm       (sdram_dqm)
  );

  // ==========================================================================
  // Reader
  // ==========================================================================
  record_reader reader (
    .clk             (clk_sys),
    .rst             (sys_rst),
    .buffer_free     (buffer_free),
    .chunk_granted   (read_grant),
    .capture_valid   (capture_valid),
    .capture_address (capture_address),
    .capture_data    (sdram_dq_in),
    .capture_done    (capture_done),
    .ring_empty      (ring_empty),
    .out_record      (out_record),
    .out_last        (out_last),
    .out_valid       (out_valid),
    .out_ready       (out_ready)
  );

endmodule
