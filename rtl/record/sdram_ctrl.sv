// ============================================================================
// sdram_ctrl.sv  --  16M x 32 SDR SDRAM, full-row chunk bursts
// ============================================================================
module sdram_ctrl
  import record_pkg::*;
#(
  parameter int INIT_CYCLES    = 25000,
  parameter int REFRESH_CYCLES = 960,
  parameter int READ_LATENCY   = 6,
  parameter int T_RCD          = 3,
  parameter int T_RP           = 3,
  parameter int T_RFC          = 9,
  parameter int T_WR           = 2,
  parameter int T_MRD          = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  output logic                        ready,

  input  logic                        write_request,
  input  logic [14:0]                 write_chunk,
  output logic                        write_grant,
  input  logic                        read_request,
  input  logic [14:0]                 read_chunk,
  output logic                        read_grant,
  output logic                        write_done,

  output logic                        fetch_enable,
  output logic [CHUNK_WORDS_LOG2-1:0] fetch_address,
  input  logic [31:0]                 fetch_data,

  output logic                        capture_valid,
  output logic [CHUNK_WORDS_LOG2-1:0] capture_address,
  output logic                        capture_done,

  output logic                        sdram_cke,
  output logic                        sdram_cs_n,
  output logic                        sdram_ras_n,
  output logic                        sdram_cas_n,
  output logic                        sdram_we_n,
  output logic [1:0]                  sdram_ba,
  output logic [12:0]                 sdram_a,
  output logic [31:0]                 sdram_dq_out,
  output logic                        sdram_dq_oe,
  output logic [3:0]                  sdram_dqm
);

  // ---------------------------------------------------------------- commands
  //                                      cs_n ras_n cas_n we_n
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // full-page burst, sequential, CL 3, burst writes
  localparam logic [12:0] MODE_WORD    = 13'b000_0_00_011_0_111;

  if (T_RCD < 3) begin : g_rcd_check
    $error("sdram_ctrl: the write data fetch needs T_RCD of at least 3");
  end
  if (READ_LATENCY < 2 || READ_LATENCY > 15) begin : g_latency_check
    $error("sdram_ctrl: READ_LATENCY must lie in 2 to 15");
  end

  localparam int INIT_REFRESHES = 2;
  // covers tRAS of a row and tRFC of a refresh cut short by the reset
  localparam int REPEAT_WAIT    = 16;
  localparam int BURST_WORDS    = CHUNK_WORDS;
  localparam int WRITE_END      = BURST_WORDS - 1 + T_WR;

  typedef enum logic [3:0] {
    INIT_WAIT, INIT_REFRESH, IDLE, ACTIVATE, BURST, WAIT
  } state_t;

  state_t      state;
  state_t      after_wait;
  logic [15:0] timer;
  logic [1:0]  init_refreshes;
  logic        burst_write;
  logic [9:0]  beat;
  logic [3:0]  command;
  logic        last_was_read;
  logic        capture_busy;

  // Set after the first initialisation and cleared only by configuration. A
  // later clk_sys reset finds the device powered and refreshed, so it skips
  // the 200 us power-up wait, which would otherwise break the refresh rate.
  logic        powered = 1'b0;

  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command;
  assign sdram_cke = 1'b1;

  // ==========================================================================
  // Refresh timer
  // ==========================================================================
  logic [11:0] refresh_timer;
  logic        refresh_due;
  logic        refresh_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_timer <= 12'(REFRESH_CYCLES - 1);
      refresh_due   <= 1'b0;
    end else if (ready) begin
      if (refresh_timer == '0) begin
        refresh_timer <= 12'(REFRESH_CYCLES - 1);
        refresh_due   <= 1'b1;
      end else begin
        refresh_timer <= refresh_timer - 1'b1;
        if (refresh_issue)
          refresh_due <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================
  // Alternate when both wait, so a backlog of reads after a host stall can
  // never starve the writes of the incoming records.
  logic want_read;
  logic pick_read;
  logic pick_write;

  assign want_read     = read_request && !capture_busy;
  assign pick_read     = want_read && (!write_request || !last_was_read);
  assign pick_write    = write_request && !pick_read;
  assign refresh_issue = state == IDLE && refresh_due;

  // ==========================================================================
  // Command sequencer
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= INIT_WAIT;
      after_wait     <= INIT_WAIT;
      timer          <= powered ? 16'(REPEAT_WAIT - 1) : 16'(INIT_CYCLES - 1);
      init_refreshes <= 2'(INIT_REFRESHES);
      ready          <= 1'b0;
      burst_write    <= 1'b0;
      beat           <= '0;
      last_was_read  <= 1'b0;
      write_grant    <= 1'b0;
      read_grant     <= 1'b0;
      write_done     <= 1'b0;
      fetch_enable   <= 1'b0;
      fetch_address  <= '0;
      command        <= CMD_INHIBIT;
      sdram_ba       <= '0;
      sdram_a        <= '0;
      sdram_dq_out   <= '0;
      sdram_dq_oe    <= 1'b0;
      sdram_dqm      <= '1;
    end else begin
      command     <= CMD_NOP;
      write_grant <= 1'b0;
      read_grant  <= 1'b0;
      write_done  <= 1'b0;

      // write data fetch, two cycles ahead of the data register
      if (fetch_enable) begin
        fetch_address <= fetch_address + 1'b1;
        if (fetch_address == CHUNK_WORDS_LOG2'(BURST_WORDS - 1))
          fetch_enable <= 1'b0;
      end

      case (state)
        INIT_WAIT: begin
          if (timer == '0) begin
            command     <= CMD_PRECHARGE;
            sdram_a[10] <= 1'b1;
            timer       <= 16'(T_RP - 1);
            state       <= WAIT;
            after_wait  <= INIT_REFRESH;
          end else begin
            timer <= timer - 1'b1;
          end
        end

        INIT_REFRESH: begin
          if (init_refreshes != '0) begin
            command        <= CMD_REFRESH;
            init_refreshes <= init_refreshes - 1'b1;
            timer          <= 16'(T_RFC - 1);
            after_wait     <= INIT_REFRESH;
          end else begin
            command    <= CMD_MODE;
            sdram_ba   <= '0;
            sdram_a    <= MODE_WORD;
            timer      <= 16'(T_MRD - 1);
            after_wait <= IDLE;
          end
          state <= WAIT;
        end

        IDLE: begin
          ready   <= 1'b1;
          powered <= 1'b1;
          if (refresh_due) begin
            command    <= CMD_REFRESH;
            timer      <= 16'(T_RFC - 1);
            state      <= WAIT;
            after_wait <= IDLE;
          end else if (pick_read || pick_write) begin
            command       <= CMD_ACTIVE;
            sdram_ba      <= pick_read ? read_chunk[1:0]  : write_chunk[1:0];
            sdram_a       <= pick_read ? read_chunk[14:2] : write_chunk[14:2];
            burst_write   <= pick_write;
            last_was_read <= pick_read;
            read_grant    <= pick_read;
            write_grant   <= pick_write;
            timer         <= 16'(T_RCD - 1);
            state         <= ACTIVATE;
          end
        end

        ACTIVATE: begin
          if (timer == 16'd2 && burst_write) begin
            fetch_enable  <= 1'b1;
            fetch_address <= '0;
          end
          if (timer == '0) begin
            command      <= burst_write ? CMD_WRITE : CMD_READ;
            sdram_a      <= '0;
            sdram_dq_out <= fetch_data;
            sdram_dq_oe  <= burst_write;
            sdram_dqm    <= '0;
            beat         <= 10'd1;
            state        <= BURST;
          end else begin
            timer <= timer - 1'b1;
          end
        end

        BURST: begin
          beat         <= beat + 1'b1;
          sdram_dq_out <= fetch_data;
          if (burst_write) begin
            // A full-page burst wraps, so the words after the last are masked
            // until the precharge ends it.
            if (beat >= 10'(BURST_WORDS))
              sdram_dqm <= '1;
            if (beat == 10'(WRITE_END)) begin
              command     <= CMD_PRECHARGE;
              sdram_a[10] <= 1'b1;
              sdram_dq_oe <= 1'b0;
              write_done  <= 1'b1;
              timer       <= 16'(T_RP - 1);
              state       <= WAIT;
              after_wait  <= IDLE;
            end
          end else if (beat == 10'(BURST_WORDS)) begin
            // The precharge ends the read burst after CL - 1 more words.
            command     <= CMD_PRECHARGE;
            sdram_a[10] <= 1'b1;
            timer       <= 16'(T_RP - 1);
            state       <= WAIT;
            after_wait  <= IDLE;
          end
        end

        default: begin
          if (timer == '0)
            state <= after_wait;
          else
            timer <= timer - 1'b1;
        end
      endcase
    end
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================
  // Word i of a READ loaded at edge E is on dq_in at edge E + READ_LATENCY + i.
  logic [3:0] capture_delay;
  logic       capture_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_delay   <= '0;
      capture_armed   <= 1'b0;
      capture_valid   <= 1'b0;
      capture_address <= '0;
      capture_done    <= 1'b0;
      capture_busy    <= 1'b0;
    end else begin
      capture_done <= 1'b0;
      if (read_grant)
        capture_busy <= 1'b1;

      if (state == ACTIVATE && timer == '0 && !burst_write) begin
        capture_armed <= 1'b1;
        capture_delay <= 4'(READ_LATENCY - 1);
      end else if (capture_armed) begin
        if (capture_delay == 4'd1) begin
          capture_armed   <= 1'b0;
          capture_valid   <= 1'b1;
          capture_address <= '0;
        end else begin
          capture_delay <= capture_delay - 1'b1;
        end
      end

      if (capture_valid) begin
        capture_address <= capture_address + 1'b1;
        if (capture_address == CHUNK_WORDS_LOG2'(BURST_WORDS - 1)) begin
          capture_valid <= 1'b0;
          capture_done  <= 1'b1;
          capture_busy  <= 1'b0;
        end
      end
    end
  end

endmodule
