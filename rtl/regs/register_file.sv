// ============================================================================
// register_file.sv  --  register map, commands and shutter sequencing
// ============================================================================
module register_file
  import ccu_pkg::*;
#(
  parameter logic [31:0] VERSION = 32'h0001_0008
) (
  input  logic                      clk,
  input  logic                      rst,

  // register bus
  input  logic [15:0]               bus_addr,
  input  logic [31:0]               bus_wdata,
  input  logic                      bus_write,
  input  logic                      bus_read,
  output logic [31:0]               bus_rdata,
  output logic [2:0]                bus_status,
  output logic                      bus_ack,

  // settings
  output logic [3:0]                join_window,
  output logic [15:0]               train_dwell,
  output logic [7:0]                loss_errors,
  output logic [15:0]               loss_silence,
  output logic [15:0]               pileup_threshold,
  output logic [CHIPS-1:0][15:0]    offset_trim,
  output logic [15:0]               chunk_timeout,
  output logic [1:0][47:0]          own_mac,
  output logic [1:0][31:0]          own_ip,
  output logic [1:0][31:0]          udp_ports,
  output logic [1:0][47:0]          dest_mac,
  output logic [1:0][31:0]          dest_ip,
  output logic [1:0][15:0]          dest_port,
  output logic [1:0][1:0]           port_control,
  output logic [CHIPS-1:0]          chip_reset,
  output logic [6:0]                domain_reset,
  output logic [1:0]                mdio_start,
  output logic [31:0]               mdio_command,
  output logic                      calibration_toggle,

  // status
  input  logic [LANES-1:0]          lane_aligned,
  input  logic [LANES-1:0]          lane_training,
  input  logic [LANES-1:0][6:0]     lane_tap,
  input  logic [LANES-1:0][6:0]     window_first,
  input  logic [LANES-1:0][6:0]     window_last,
  input  logic [CHIPS-1:0]          chip_up,
  input  logic [CHIPS-1:0]          degraded,
  input  logic [CHIPS-1:0]          offset_valid,
  input  logic [CHIPS-1:0]          delay_valid,
  input  logic [CHIPS-1:0][15:0]    delay_fine,
  input  logic [CHIPS-1:0][11:0]    delay_wait,
  input  logic [CHIPS-1:0][31:0]    down_time,
  input  logic                      pll_a_locked,
  input  logic                      pll_b_locked,
  input  logic [1:0]                rx_clock_running,
  input  logic [1:0]                port_paused,
  input  logic [1:0]                mdio_busy,
  input  logic [1:0][15:0]          mdio_data,
  input  logic [15:0]               ring_level,
  input  logic                      sdram_ready,
  input  logic                      ring_full,
  input  logic                      record_fifo_full,

  // shutter, levels already in clk_sys
  input  logic                      shutter_line,
  input  logic                      calibration_busy,
  input  logic                      core_draining,
  input  logic                      protocol_error,
  output logic                      command_open,
  output logic                      command_close,
  output logic                      command_calibrate,
  output logic                      command_valid,
  input  logic                      command_ready,

  // counters
  output logic                      counter_read,
  output logic [8:0]                counter_index,
  input  logic                      counter_done,
  input  logic [47:0]               counter_value,
  output logic                      counter_clear,
  input  logic                      counter_clear_busy,
  input  logic [7:0]                balanced,

  // serial bus
  output logic                      spi_valid,
  output logic [2:0]                spi_chip,
  output logic [15:0]               spi_frame,
  input  logic                      spi_busy,
  input  logic [7:0]                spi_data
);

  // ==========================================================================
  // Status codes and addresses
  // ==========================================================================
  localparam logic [2:0] ST_OK          = 3'h0;
  localparam logic [2:0] ST_NO_REGISTER = 3'h1;
  localparam logic [2:0] ST_BAD_VALUE   = 3'h2;
  localparam logic [2:0] ST_READ_ONLY   = 3'h3;
  localparam logic [2:0] ST_BUSY        = 3'h4;
  localparam logic [2:0] ST_UNALIGNED   = 3'h6;

  localparam logic [15:0] A_ID             = 16'h0000;
  localparam logic [15:0] A_VERSION        = 16'h0004;
  localparam logic [15:0] A_SCRATCH        = 16'h0008;
  localparam logic [15:0] A_COMMAND        = 16'h0010;
  localparam logic [15:0] A_SHUTTER_STATUS = 16'h0014;
  localparam logic [15:0] A_CHIP_RESET     = 16'h0018;
  localparam logic [15:0] A_DOMAIN_RESET   = 16'h001C;
  localparam logic [15:0] A_LANE_ALIGNED   = 16'h0020;
  localparam logic [15:0] A_LANE_TRAINING  = 16'h0024;
  localparam logic [15:0] A_CHIP_STATUS    = 16'h0028;
  localparam logic [15:0] A_CLOCK_STATUS   = 16'h002C;
  localparam logic [15:0] A_CHIP_SPI       = 16'h0030;
  localparam logic [15:0] A_BALANCE        = 16'h0034;
  localparam logic [15:0] A_JOIN_WINDOW    = 16'h0100;
  localparam logic [15:0] A_TRAIN_DWELL    = 16'h0104;
  localparam logic [15:0] A_LOSS_ERRORS    = 16'h0108;
  localparam logic [15:0] A_LOSS_SILENCE   = 16'h010C;
  localparam logic [15:0] A_PILEUP         = 16'h0110;
  localparam logic [15:0] A_CHUNK_TIMEOUT  = 16'h0300;
  localparam logic [15:0] A_RING_LEVEL     = 16'h0304;
  localparam logic [15:0] A_RING_PEAK      = 16'h0308;
  localparam logic [15:0] A_SDRAM_STATUS   = 16'h030C;

  // Registers of the map pages 0x00, 0x01 and 0x03 are decoded from a short
  // key, which keeps the read multiplexer shallow.
  localparam logic [6:0]  K_ID              = {1'b1, A_ID[9:8], A_ID[5:2]};
  localparam logic [6:0]  K_VERSION         = {1'b1, A_VERSION[9:8], A_VERSION[5:2]};
  localparam logic [6:0]  K_SCRATCH         = {1'b1, A_SCRATCH[9:8], A_SCRATCH[5:2]};
  localparam logic [6:0]  K_COMMAND         = {1'b1, A_COMMAND[9:8], A_COMMAND[5:2]};
  localparam logic [6:0]  K_SHUTTER_STATUS  = {1'b1, A_SHUTTER_STATUS[9:8], A_SHUTTER_STATUS[5:2]};
  localparam logic [6:0]  K_CHIP_RESET      = {1'b1, A_CHIP_RESET[9:8], A_CHIP_RESET[5:2]};
  localparam logic [6:0]  K_DOMAIN_RESET    = {1'b1, A_DOMAIN_RESET[9:8], A_DOMAIN_RESET[5:2]};
  localparam logic [6:0]  K_LANE_ALIGNED    = {1'b1, A_LANE_ALIGNED[9:8], A_LANE_ALIGNED[5:2]};
  localparam logic [6:0]  K_LANE_TRAINING   = {1'b1, A_LANE_TRAINING[9:8], A_LANE_TRAINING[5:2]};
  localparam logic [6:0]  K_CHIP_STATUS     = {1'b1, A_CHIP_STATUS[9:8], A_CHIP_STATUS[5:2]};
  localparam logic [6:0]  K_CLOCK_STATUS    = {1'b1, A_CLOCK_STATUS[9:8], A_CLOCK_STATUS[5:2]};
  localparam logic [6:0]  K_CHIP_SPI        = {1'b1, A_CHIP_SPI[9:8], A_CHIP_SPI[5:2]};
  localparam logic [6:0]  K_BALANCE         = {1'b1, A_BALANCE[9:8], A_BALANCE[5:2]};
  localparam logic [6:0]  K_JOIN_WINDOW     = {1'b1, A_JOIN_WINDOW[9:8], A_JOIN_WINDOW[5:2]};
  localparam logic [6:0]  K_TRAIN_DWELL     = {1'b1, A_TRAIN_DWELL[9:8], A_TRAIN_DWELL[5:2]};
  localparam logic [6:0]  K_LOSS_ERRORS     = {1'b1, A_LOSS_ERRORS[9:8], A_LOSS_ERRORS[5:2]};
  localparam logic [6:0]  K_LOSS_SILENCE    = {1'b1, A_LOSS_SILENCE[9:8], A_LOSS_SILENCE[5:2]};
  localparam logic [6:0]  K_PILEUP          = {1'b1, A_PILEUP[9:8], A_PILEUP[5:2]};
  localparam logic [6:0]  K_CHUNK_TIMEOUT   = {1'b1, A_CHUNK_TIMEOUT[9:8], A_CHUNK_TIMEOUT[5:2]};
  localparam logic [6:0]  K_RING_LEVEL      = {1'b1, A_RING_LEVEL[9:8], A_RING_LEVEL[5:2]};
  localparam logic [6:0]  K_RING_PEAK       = {1'b1, A_RING_PEAK[9:8], A_RING_PEAK[5:2]};
  localparam logic [6:0]  K_SDRAM_STATUS    = {1'b1, A_SDRAM_STATUS[9:8], A_SDRAM_STATUS[5:2]};

  localparam logic [31:0] ID_VALUE         = 32'h4343_5530;
  localparam logic [3:0]  ATTEMPTS_SLOT    = 4'd9;

  // ==========================================================================
  // Shutter sequencing
  // ==========================================================================
  logic        frame_open;
  logic        clear_busy;
  logic        bus_counting;
  logic        open_pending;
  logic        close_recent;
  logic        clear_pending;
  logic        clear_started;
  logic        line_last;
  logic [15:0] frame_number;
  logic        draining;
  logic        idle;
  logic        idle_q;

  logic        issue_open;
  logic        bus_command_open_held;
  logic        bus_command_close;
  logic        bus_command_clear;
  logic        bus_clear_a;
  logic        bus_clear_b;
  logic        issue_close;
  logic        issue_calibrate;
  logic        auto_open;
  logic        force_close;

  assign draining = close_recent || core_draining;
  assign idle     = !frame_open && !draining;

  // A clear waits for the idle point, and an open waits for the clear.
  assign auto_open   = open_pending && idle_q && !clear_pending && !clear_busy && !command_valid;
  assign force_close = shutter_line && !frame_open && !close_recent && !command_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open        <= 1'b0;
      open_pending      <= 1'b0;
      close_recent      <= 1'b0;
      clear_pending     <= 1'b0;
      clear_started     <= 1'b0;
      line_last         <= 1'b0;
      frame_number      <= '0;
      command_valid     <= 1'b0;
      command_open      <= 1'b0;
      command_close     <= 1'b0;
      command_calibrate <= 1'b0;
    end else begin
      line_last <= shutter_line;

      if (command_valid && command_ready)
        command_valid <= 1'b0;

      if (issue_open || auto_open) begin
        command_valid     <= 1'b1;
        {command_open, command_close, command_calibrate} <= 3'b100;
        frame_open        <= 1'b1;
        open_pending      <= 1'b0;
        frame_number      <= frame_number + 1'b1;
      end else if (issue_close || force_close) begin
        command_valid     <= 1'b1;
        {command_open, command_close, command_calibrate} <= 3'b010;
        frame_open        <= 1'b0;
        close_recent      <= 1'b1;
      end else if (issue_calibrate) begin
        command_valid     <= 1'b1;
        {command_open, command_close, command_calibrate} <= 3'b001;
      end

      // A line that falls without a close was cut by a reset of clk_ref.
      if (frame_open && line_last && !shutter_line && !command_valid) begin
        frame_open   <= 1'b0;
        close_recent <= 1'b1;
      end

      if (core_draining)
        close_recent <= 1'b0;

      if (bus_command_open_held)
        open_pending <= 1'b1;
      if (bus_command_close)
        open_pending <= 1'b0;
      if (bus_command_clear)
        clear_pending <= 1'b1;
      if (counter_clear)
        clear_started <= 1'b1;
      else if (clear_started && !clear_busy) begin
        clear_started <= 1'b0;
        clear_pending <= 1'b0;
      end
    end
  end

  // counter_clear is a one-cycle pulse from a flop, because it fans out to
  // every accumulator of the clk_sys store
  always_ff @(posedge clk)
    counter_clear <= !rst && clear_pending && !clear_started && !counter_clear && idle && !clear_busy &&
                     !bus_counting;

  // clear_busy covers the cycle after the clear pulse, before the stores
  // report busy
  always_ff @(posedge clk)
    clear_busy <= counter_clear_busy || counter_clear;

  // ==========================================================================
  // Settings
  // ==========================================================================
  logic [1:0][15:0]      mac_high;
  logic [1:0][31:0]      mac_low;
  logic [1:0][15:0]      dest_mac_high;
  logic [1:0][31:0]      dest_mac_low;
  logic                  a_seen, b_seen, a_lost, b_lost;
  logic                  full_seen;
  logic [15:0]           ring_peak;
  logic [15:0]           latched_high;

  // The lock flags are sticky through a reset of clk_sys, because a loss of
  // PLL B lock is itself what resets clk_sys.
  initial {a_seen, b_seen, a_lost, b_lost} = '0;

  always_ff @(posedge clk) begin
    if (pll_a_locked) a_seen <= 1'b1;
    if (pll_b_locked) b_seen <= 1'b1;
    if (a_seen && !pll_a_locked) a_lost <= 1'b1;
    if (b_seen && !pll_b_locked) b_lost <= 1'b1;
    if (bus_clear_a) a_lost <= 1'b0;
    if (bus_clear_b) b_lost <= 1'b0;
  end

  for (genvar p = 0; p < 2; p++) begin : g_mac
    assign own_mac[p]  = {mac_high[p], mac_low[p]};
    assign dest_mac[p] = {dest_mac_high[p], dest_mac_low[p]};
  end

  // ==========================================================================
  // Bus access
  // ==========================================================================
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_SELECT,
    BUS_PICK,
    BUS_EXEC,
    BUS_COUNTER,
    BUS_COMMAND,
    BUS_DONE
  } bus_state_t;

  bus_state_t  bus_state;
  logic [15:0] address;
  logic [31:0] data;
  logic        writing;
  logic [31:0] reply;
  logic [2:0]  status;

  // a counter read in progress, which a clear must not overtake
  assign bus_counting = bus_state == BUS_EXEC || bus_state == BUS_COUNTER;

  // ---------------------------------------------------------------- decode
  logic        is_chip_counter, is_port_counter, is_module_counter, is_counter;
  logic [8:0]  index;
  logic        counter_high;
  logic        is_lane_tap;
  logic        is_trim, is_delay, is_down;
  logic [2:0]  chip;
  logic        is_net;
  logic        port;
  logic [3:0]  net_register;

  // The address classes are decoded from bus_addr and registered with the
  // address, so BUS_SELECT starts from flops.
  logic        chip_counter_next, port_counter_next, module_counter_next;
  logic        lane_tap_next, trim_next, delay_next, down_next, net_next;

  // one-hot element selects for the AND-OR read of the lane and chip arrays
  logic [LANES-1:0] lane_select;
  logic [CHIPS-1:0] delay_select, down_select;

  always_comb begin
    chip_counter_next   = bus_addr[15:10] == 6'b000100 && bus_addr[6:3] < 4'd9;
    port_counter_next   = bus_addr[15:8] == 8'h14 && bus_addr[6:3] < 4'd9;
    module_counter_next = bus_addr[15:6] == 10'h054 && bus_addr[5:3] < 3'd6;
    lane_tap_next       = bus_addr[15:6] == 10'h001;
    trim_next           = bus_addr[15:5] == 11'h010;
    delay_next          = bus_addr[15:5] == 11'h011;
    down_next           = bus_addr[15:5] == 11'h012;
    net_next            = bus_addr[15:7] == 9'h008 && bus_addr[5:2] < 4'd11;
  end

  always_ff @(posedge clk) begin
    if (bus_state == BUS_IDLE) begin
      is_chip_counter   <= chip_counter_next;
      is_port_counter   <= port_counter_next;
      is_module_counter <= module_counter_next;
      is_lane_tap       <= lane_tap_next;
      is_trim           <= trim_next;
      is_delay          <= delay_next;
      is_down           <= down_next;
      is_net            <= net_next;
      for (int l = 0; l < LANES; l++)
        lane_select[l] <= bus_addr[5:2] == 4'(l);
      for (int c = 0; c < CHIPS; c++) begin
        delay_select[c] <= bus_addr[6:2] == 5'(8 + c);
        down_select[c]  <= bus_addr[6:2] == 5'(16 + c);
      end
    end
  end

  always_comb begin
    is_counter   = is_chip_counter || is_port_counter || is_module_counter;
    counter_high = address[2];
    // bit 8 selects the clk_sys store, otherwise {group, slot} of clk_core
    if (is_chip_counter)
      index = {2'b00, address[9:7], address[6:3]};
    else if (is_port_counter)
      index = {4'b1000, address[7] ? 5'd9 + 5'(address[6:3]) : 5'(address[6:3])};
    else if (address[5:3] < 3'd3)
      index = {5'b0_1000, 1'b0, address[5:3]};
    else
      index = {4'b1000, 5'(15 + address[5:3])};

    chip         = address[4:2];
    port         = address[6];
    net_register = address[5:2];
  end

  // ---------------------------------------------------------------- read values
  // Four groups are selected from the address in BUS_SELECT and registered,
  // BUS_PICK registers one of them, and BUS_EXEC only chooses the reply.
  logic [31:0] net_value, map_value;
  logic [6:0]  map_key;
  logic [31:0] map_value_q;
  logic        is_array;
  logic        pick_array, pick_net;
  logic [31:0] value_now, value;
  logic [8:0]  index_q;

  assign is_array = is_lane_tap || is_trim || is_delay || is_down;

  logic [31:0] lane_value, lane_value_q;
  logic [31:0] chip_value, chip_value_q;
  logic        pick_lane;

  always_comb begin
    lane_value = '0;
    for (int l = 0; l < LANES; l++)
      lane_value = lane_value | ({8'h00, 1'b0, window_last[l], 1'b0, window_first[l], 1'b0, lane_tap[l]}
                                 & {32{lane_select[l]}});
  end

  always_comb begin
    chip_value = '0;
    for (int c = 0; c < CHIPS; c++)
      chip_value = chip_value | (down_time[c] & {32{down_select[c]}})
                              | ({delay_valid[c], 3'b000, delay_wait[c], delay_fine[c]} & {32{delay_select[c]}});
  end

  // both ports are selected here and the port in BUS_PICK
  logic [1:0][31:0] port_value, port_value_q;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (net_register[1])
        port_value[p] = {mdio_busy[p], 15'h0000, mdio_data[p]};
      else
        port_value[p] = {30'h0, port_paused[p], rx_clock_running[p]};
    end
  end

  assign net_value = port_value_q[port];

  // known and writable are decoded from bus_addr and registered with it, so
  // the outcome in BUS_SELECT starts from flops
  logic [6:0] key_next;
  logic       known_next, writable_next;
  logic       known, writable;

  assign key_next = {bus_addr[15:10] == 6'd0 && bus_addr[7:6] == 2'd0, bus_addr[9:8], bus_addr[5:2]};

  always_comb begin
    known_next    = 1'b1;
    writable_next = 1'b0;
    if (lane_tap_next || trim_next || delay_next || down_next) begin
      writable_next = trim_next;
    end else if (net_next) begin
      writable_next = bus_addr[5:2] != 4'h9;
    end else begin
      case (key_next)
        K_SCRATCH, K_COMMAND, K_CHIP_RESET, K_DOMAIN_RESET, K_CLOCK_STATUS, K_CHIP_SPI,
        K_JOIN_WINDOW, K_TRAIN_DWELL, K_LOSS_ERRORS, K_LOSS_SILENCE, K_PILEUP,
        K_CHUNK_TIMEOUT:  writable_next = 1'b1;
        K_ID, K_VERSION, K_SHUTTER_STATUS, K_LANE_ALIGNED, K_LANE_TRAINING, K_CHIP_STATUS,
        K_BALANCE, K_RING_LEVEL, K_RING_PEAK, K_SDRAM_STATUS: ;
        default:          known_next = 1'b0;
      endcase
    end
  end

  // one-hot selects of the map registers that are read or range checked
  localparam int KS_ID       = 0;
  localparam int KS_VERSION  = 1;
  localparam int KS_SHUTTER  = 2;
  localparam int KS_ALIGNED  = 3;
  localparam int KS_TRAINING = 4;
  localparam int KS_CHIP     = 5;
  localparam int KS_CLOCK    = 6;
  localparam int KS_CHIP_SPI = 7;
  localparam int KS_BALANCE  = 8;
  localparam int KS_LEVEL    = 9;
  localparam int KS_PEAK     = 10;
  localparam int KS_SDRAM    = 11;
  localparam int KS_COMMAND  = 12;
  localparam int KS_JOIN     = 13;
  localparam int KS_DWELL    = 14;
  localparam int KS_ERRORS   = 15;
  localparam int KS_SILENCE  = 16;
  localparam int KS_CHUNK    = 17;
  localparam int KEYS        = 18;

  logic [KEYS-1:0] key_select;

  // width of a writable setting, for the write reply
  logic width_32_next, width_16_next, width_8_next, width_2_next;
  logic width_32, width_16, width_8, width_2;

  always_comb begin
    width_32_next = 1'b0;
    width_16_next = trim_next;
    width_8_next  = 1'b0;
    width_2_next  = 1'b0;
    if (net_next) begin
      case (bus_addr[5:2])
        4'h0, 4'h4, 4'h7:             width_16_next = 1'b1;
        4'h1, 4'h2, 4'h3, 4'h5, 4'h6: width_32_next = 1'b1;
        4'h8:                         width_2_next  = 1'b1;
        default:                      ;
      endcase
    end else if (!(lane_tap_next || trim_next || delay_next || down_next)) begin
      case (key_next)
        K_SCRATCH, K_JOIN_WINDOW, K_TRAIN_DWELL, K_LOSS_ERRORS, K_LOSS_SILENCE,
        K_CHUNK_TIMEOUT:  width_32_next = 1'b1;
        K_PILEUP:         width_16_next = 1'b1;
        K_CHIP_RESET:     width_8_next  = 1'b1;
        default:          ;
      endcase
    end
  end

  always_ff @(posedge clk)
    if (bus_state == BUS_IDLE) begin
      map_key  <= key_next;
      known    <= known_next;
      writable <= writable_next;
      width_32 <= width_32_next;
      width_16 <= width_16_next;
      width_8  <= width_8_next;
      width_2  <= width_2_next;
      key_select[KS_ID]       <= key_next == K_ID;
      key_select[KS_VERSION]  <= key_next == K_VERSION;
      key_select[KS_SHUTTER]  <= key_next == K_SHUTTER_STATUS;
      key_select[KS_ALIGNED]  <= key_next == K_LANE_ALIGNED;
      key_select[KS_TRAINING] <= key_next == K_LANE_TRAINING;
      key_select[KS_CHIP]     <= key_next == K_CHIP_STATUS;
      key_select[KS_CLOCK]    <= key_next == K_CLOCK_STATUS;
      key_select[KS_CHIP_SPI] <= key_next == K_CHIP_SPI;
      key_select[KS_BALANCE]  <= key_next == K_BALANCE;
      key_select[KS_LEVEL]    <= key_next == K_RING_LEVEL;
      key_select[KS_PEAK]     <= key_next == K_RING_PEAK;
      key_select[KS_SDRAM]    <= key_next == K_SDRAM_STATUS;
      key_select[KS_COMMAND]  <= key_next == K_COMMAND;
      key_select[KS_JOIN]     <= key_next == K_JOIN_WINDOW;
      key_select[KS_DWELL]    <= key_next == K_TRAIN_DWELL;
      key_select[KS_ERRORS]   <= key_next == K_LOSS_ERRORS;
      key_select[KS_SILENCE]  <= key_next == K_LOSS_SILENCE;
      key_select[KS_CHUNK]    <= key_next == K_CHUNK_TIMEOUT;
    end

  always_comb
    map_value = (ID_VALUE & {32{key_select[KS_ID]}})
              | (VERSION  & {32{key_select[KS_VERSION]}})
              | ({frame_number, 10'h000, protocol_error, draining, clear_pending, calibration_busy,
                  open_pending, shutter_line} & {32{key_select[KS_SHUTTER]}})
              | ({16'h0000, lane_aligned} & {32{key_select[KS_ALIGNED]}})
              | ({16'h0000, lane_training} & {32{key_select[KS_TRAINING]}})
              | ({8'h00, offset_valid, degraded, chip_up} & {32{key_select[KS_CHIP]}})
              | ({26'h0, rx_clock_running, b_lost, a_lost, pll_b_locked, pll_a_locked}
                 & {32{key_select[KS_CLOCK]}})
              | ({spi_busy, 23'h0, spi_data} & {32{key_select[KS_CHIP_SPI]}})
              | ({24'h0, balanced} & {32{key_select[KS_BALANCE]}})
              | ({16'h0, ring_level} & {32{key_select[KS_LEVEL]}})
              | ({16'h0, ring_peak} & {32{key_select[KS_PEAK]}})
              | ({28'h0, record_fifo_full, full_seen, ring_full, sdram_ready} & {32{key_select[KS_SDRAM]}});

  assign value_now = pick_lane ? lane_value_q : pick_array ? chip_value_q : pick_net ? net_value : map_value_q;

  always_ff @(posedge clk) begin
    lane_value_q  <= lane_value;
    chip_value_q  <= chip_value;
    pick_lane     <= is_lane_tap;
    port_value_q  <= port_value;
    map_value_q   <= map_value;
    pick_array    <= is_array;
    pick_net      <= is_net;
    index_q       <= index;
    value         <= value_now;
  end

  // ---------------------------------------------------------------- write checks
  // Each range is compared in BUS_SELECT on its own, and the one of the
  // addressed register is picked in BUS_PICK.
  logic        command_ok, join_ok, dwell_ok, errors_ok, silence_ok, chunk_ok, spi_ok;
  logic        range_ok, idle_only;
  logic        is_command, is_clock_status;

  always_ff @(posedge clk) begin
    command_ok      <= !(data[0] && data[1]);
    join_ok         <= data[31:4] == '0 && data[3:0] != '0;
    dwell_ok        <= data[31:9] == '0 && data[8:0] >= 9'd8 && data[8:0] <= 9'd400;
    errors_ok       <= data[31:8] == '0 && data[7:0] != '0;
    silence_ok      <= data[31:16] == '0 && data[15:0] >= 16'd17;
    chunk_ok        <= data[31:16] == '0 && data[15:0] != '0;
    spi_ok          <= data[14:8] != 7'h01;
    idle_only       <= is_trim || map_key == K_JOIN_WINDOW;
    is_command      <= address == A_COMMAND;
    is_clock_status <= address == A_CLOCK_STATUS;
  end

  assign range_ok = !(key_select[KS_COMMAND]   && !command_ok) &&
                    !(key_select[KS_JOIN]      && !join_ok)    &&
                    !(key_select[KS_DWELL]     && !dwell_ok)   &&
                    !(key_select[KS_ERRORS]    && !errors_ok)  &&
                    !(key_select[KS_SILENCE]   && !silence_ok) &&
                    !(key_select[KS_CHUNK]     && !chunk_ok)   &&
                    !(key_select[KS_CHIP_SPI]  && !spi_ok);

  // ---------------------------------------------------------------- outcome
  // Everything that depends on the address and data alone is settled in
  // BUS_SELECT, so BUS_EXEC only adds the conditions that change with time.
  typedef enum logic [2:0] {
    OUT_ZERO,
    OUT_HIGH,
    OUT_VALUE,
    OUT_COUNTER,
    OUT_ATTEMPTS,
    OUT_WRITE
  } outcome_t;

  outcome_t    outcome_now, outcome_first, outcome;
  logic [2:0]  outcome_status_now, status_first, outcome_status;
  logic [31:0] write_value_now, write_value;
  logic        write_clears_now, write_clears;
  logic        write_starts_now, write_starts;
  logic        write_spi, write_mdio;
  logic        write_blocked;

  always_comb begin
    outcome_status_now = ST_OK;
    if (address[1:0] != 2'b00) begin
      outcome_now        = OUT_ZERO;
      outcome_status_now = ST_UNALIGNED;
    end else if (is_counter && writing) begin
      outcome_now        = OUT_ZERO;
      outcome_status_now = ST_READ_ONLY;
    end else if (is_counter) begin
      if (counter_high) outcome_now = OUT_HIGH;
      else              outcome_now = OUT_COUNTER;
    end else if (is_lane_tap && !writing) begin
      outcome_now = OUT_ATTEMPTS;
    end else if (!known) begin
      outcome_now        = OUT_ZERO;
      outcome_status_now = ST_NO_REGISTER;
    end else if (!writing) begin
      outcome_now = OUT_VALUE;
    end else if (!writable) begin
      outcome_now        = OUT_VALUE;
      outcome_status_now = ST_READ_ONLY;
    end else begin
      outcome_now = OUT_WRITE;
    end
  end

  // reply of a write, the register value after it, as data masked to the
  // register width
  assign write_value_now = data & {{16{width_32}}, {8{width_32 || width_16}},
                                   {6{width_32 || width_16 || width_8}},
                                   {2{width_32 || width_16 || width_8 || width_2}}};

  // CLOCK_STATUS answers with the bits left after its clear, CHIP_SPI and
  // MDIO with the busy bit of the operation just started
  assign write_clears_now = !is_net && map_key == K_CLOCK_STATUS;
  assign write_starts_now = (is_net && net_register == 4'hA) || (!is_net && map_key == K_CHIP_SPI);

  logic [31:0] write_reply;

  // the range check joins the outcome a cycle later, in BUS_PICK
  always_ff @(posedge clk) begin
    if (outcome_first == OUT_WRITE && !range_ok) begin
      outcome        <= OUT_VALUE;
      outcome_status <= ST_BAD_VALUE;
    end else begin
      outcome        <= outcome_first;
      outcome_status <= status_first;
    end
  end

  always_ff @(posedge clk) begin
    outcome_first  <= outcome_now;
    status_first   <= outcome_status_now;
    write_value    <= write_value_now;
    write_clears   <= write_clears_now;
    write_starts   <= write_starts_now;
    write_spi      <= !is_net && map_key == K_CHIP_SPI;
    write_mdio     <= is_net && net_register == 4'hA;
    if (write_clears)
      write_reply <= value_now & ~{28'h0, data[3:2], 2'b00};
    else if (write_starts)
      write_reply <= {1'b1, value_now[30:0]};
    else
      write_reply <= write_value;
  end

  // ---------------------------------------------------------------- access
  // A write waits for idle or for a serial or MDIO operation. The levels
  // are registered, which is safe because the next access reaches BUS_EXEC
  // at least five cycles after a command or operation is started.
  logic       spi_busy_q;
  logic [1:0] mdio_busy_q;

  always_ff @(posedge clk) begin
    spi_busy_q  <= spi_busy;
    mdio_busy_q <= mdio_busy;
    idle_q      <= idle;
  end

  // The block and the write itself are decided in BUS_PICK, so every load
  // enable in BUS_EXEC comes from two flops.
  logic write_now;

  always_ff @(posedge clk) begin
    if (bus_state == BUS_PICK)
      write_blocked <= (idle_only && !idle_q) || (write_spi && spi_busy_q) || (write_mdio && mdio_busy_q[port]);
    write_now <= bus_state == BUS_PICK && outcome_first == OUT_WRITE && range_ok &&
                 !((idle_only && !idle_q) || (write_spi && spi_busy_q) || (write_mdio && mdio_busy_q[port]));
  end

  // A COMMAND write is marked from BUS_PICK for as long as it stays in
  // BUS_EXEC. The commands use the registered idle level, one cycle behind
  // idle, which is within the delay of the draining crossing.
  logic calibrate_allowed;
  logic command_write;

  always_ff @(posedge clk) begin
    if (bus_state == BUS_PICK)
      command_write <= writing && is_command && range_ok;
    else if (!(bus_state == BUS_EXEC && command_valid))
      command_write <= 1'b0;
  end

  assign calibrate_allowed = idle_q && !data[0] && !calibration_busy;

  always_comb begin
    issue_open            = 1'b0;
    issue_close           = 1'b0;
    issue_calibrate       = 1'b0;
    bus_command_open_held = 1'b0;
    bus_command_close     = 1'b0;
    bus_command_clear     = 1'b0;
    bus_clear_a           = 1'b0;
    bus_clear_b           = 1'b0;
    if (command_write && !command_valid) begin
      if (data[0] && !frame_open) begin
        if (idle_q && !clear_pending && !clear_busy)
          issue_open = 1'b1;
        else
          bus_command_open_held = 1'b1;
      end
      if (data[1]) begin
        bus_command_close = 1'b1;
        issue_close       = frame_open;
      end
      if (data[2] && calibrate_allowed)
        issue_calibrate = 1'b1;
      if (data[3])
        bus_command_clear = 1'b1;
    end
    if (bus_state == BUS_EXEC && writing && is_clock_status) begin
      bus_clear_a = data[2];
      bus_clear_b = data[3];
    end
  end

  // ---------------------------------------------------------------- settings store
  // Settings are read back from a block RAM copy instead of the multiplexer.
  // The copy is rewritten with the reset values after every clk_sys reset
  // (256 cycles), and a request waits in BUS_SELECT until that has ended.
  logic        from_store_now, from_store;
  logic        loading, store_ready;
  logic [7:0]  load_index;
  logic        store_write;
  logic [7:0]  store_write_index;
  logic [31:0] store_write_value;
  logic [31:0] store_read, store_value;
  logic [31:0] load_value;
  logic [7:0]  store_index;

  // A value read in the cycle of a write to the same word is never used.
  (* ram_style = "block", no_rw_check *) logic [31:0] store [256];

  assign store_index = {address[10:8], address[6:2]};

  always_comb begin
    from_store_now = is_trim || (is_net && net_register < 4'h9);
    if (!is_array && !is_net)
      case (map_key)
        K_SCRATCH, K_CHIP_RESET, K_JOIN_WINDOW, K_TRAIN_DWELL, K_LOSS_ERRORS, K_LOSS_SILENCE,
        K_PILEUP, K_CHUNK_TIMEOUT: from_store_now = 1'b1;
        default:                   ;
      endcase
  end

  // reset values by store index {address[10:8], address[6:2]}
  always_comb begin
    case (load_index)
      8'h20:        load_value = 32'd4;
      8'h21:        load_value = 32'd384;
      8'h22:        load_value = 32'd8;
      8'h23:        load_value = 32'd240;
      8'h60:        load_value = 32'd100;
      8'h80:        load_value = 32'h0000_0243;
      8'h81:        load_value = 32'h4355_0000;
      8'h82:        load_value = 32'hC0A8_0A0A;
      8'h83, 8'h93: load_value = 32'hCC01_CC00;
      8'h87, 8'h97: load_value = 32'h0000_CC00;
      8'h90:        load_value = 32'h0000_0243;
      8'h91:        load_value = 32'h4355_0001;
      8'h92:        load_value = 32'hC0A8_0A0B;
      default:      load_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loading     <= 1'b1;
      load_index  <= '0;
      store_ready <= 1'b0;
    end else begin
      if (loading)
        load_index <= load_index + 1'b1;
      if (load_index == 8'hFF)
        loading <= 1'b0;
      store_ready <= !loading && !store_write;
    end
  end

  assign store_write       = loading || (write_now && from_store);
  assign store_write_index = loading ? load_index : store_index;
  assign store_write_value = loading ? load_value : write_reply;

  always_ff @(posedge clk) begin
    from_store <= from_store_now;
    if (store_write)
      store[store_write_index] <= store_write_value;
    store_read  <= store[store_index];
    store_value <= store_read;
  end

  // ---------------------------------------------------------------- settings writes
  logic [CHIPS-1:0] target_trim;
  logic [9:0]       target_net [2];
  logic             target_chip_reset, target_domain_reset, target_join, target_dwell;
  logic             target_errors, target_silence, target_pileup, target_chunk, target_spi;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHIPS; c++)
      target_trim[c] <= is_trim && chip == 3'(c);
    for (int r = 0; r < 10; r++) begin
      target_net[0][r] <= is_net && !port && (r == 9 ? net_register == 4'hA : net_register == 4'(r));
      target_net[1][r] <= is_net && port && (r == 9 ? net_register == 4'hA : net_register == 4'(r));
    end
    target_chip_reset   <= !is_net && map_key == K_CHIP_RESET;
    target_domain_reset <= !is_net && map_key == K_DOMAIN_RESET;
    target_join         <= !is_net && map_key == K_JOIN_WINDOW;
    target_dwell        <= !is_net && map_key == K_TRAIN_DWELL;
    target_errors       <= !is_net && map_key == K_LOSS_ERRORS;
    target_silence      <= !is_net && map_key == K_LOSS_SILENCE;
    target_pileup       <= !is_net && map_key == K_PILEUP;
    target_chunk        <= !is_net && map_key == K_CHUNK_TIMEOUT;
    target_spi          <= !is_net && map_key == K_CHIP_SPI;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chip_reset       <= '0;
      join_window      <= 4'd4;
      train_dwell      <= 16'd384;
      loss_errors      <= 8'd8;
      loss_silence     <= 16'd240;
      pileup_threshold <= '0;
      offset_trim      <= '0;
      chunk_timeout    <= 16'd100;
    end else if (write_now) begin
      for (int c = 0; c < CHIPS; c++)
        if (target_trim[c]) offset_trim[c] <= data[15:0];
      if (target_chip_reset) chip_reset       <= data[7:0];
      if (target_join)       join_window      <= data[3:0];
      if (target_dwell)      train_dwell      <= data[15:0];
      if (target_errors)     loss_errors      <= data[7:0];
      if (target_silence)    loss_silence     <= data[15:0];
      if (target_pileup)     pileup_threshold <= data[15:0];
      if (target_chunk)      chunk_timeout    <= data[15:0];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_net
    always_ff @(posedge clk) begin
      if (rst) begin
        mac_high[p]      <= 16'h0243;
        mac_low[p]       <= 32'h4355_0000 | 32'(p);
        own_ip[p]        <= 32'hC0A8_0A0A + 32'(p);
        udp_ports[p]     <= 32'hCC01_CC00;
        dest_mac_high[p] <= '0;
        dest_mac_low[p]  <= '0;
        dest_ip[p]       <= '0;
        dest_port[p]     <= 16'hCC00;
        port_control[p]  <= '0;
        mdio_start[p]    <= 1'b0;
      end else begin
        if (write_now && target_net[p][0]) mac_high[p]      <= data[15:0];
        if (write_now && target_net[p][1]) mac_low[p]       <= data;
        if (write_now && target_net[p][2]) own_ip[p]        <= data;
        if (write_now && target_net[p][3]) udp_ports[p]     <= data;
        if (write_now && target_net[p][4]) dest_mac_high[p] <= data[15:0];
        if (write_now && target_net[p][5]) dest_mac_low[p]  <= data;
        if (write_now && target_net[p][6]) dest_ip[p]       <= data;
        if (write_now && target_net[p][7]) dest_port[p]     <= data[15:0];
        if (write_now && target_net[p][8]) port_control[p]  <= data[1:0];
        mdio_start[p] <= write_now && target_net[p][9];
      end
    end
  end

  // one-cycle requests
  always_ff @(posedge clk) begin
    if (rst) begin
      spi_valid    <= 1'b0;
      domain_reset <= '0;
    end else begin
      spi_valid    <= write_now && target_spi;
      domain_reset <= (write_now && target_domain_reset) ? data[6:0] : '0;
    end
    if (write_now && target_spi) begin
      spi_chip  <= data[26:24];
      spi_frame <= data[15:0];
    end
    if (write_now && (target_net[0][9] || target_net[1][9]))
      mdio_command <= data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_state          <= BUS_IDLE;
      bus_ack            <= 1'b0;
      bus_rdata          <= '0;
      bus_status         <= ST_OK;
      counter_read       <= 1'b0;
      calibration_toggle <= 1'b0;
      ring_peak          <= '0;
      full_seen          <= 1'b0;
      latched_high       <= '0;
    end else begin
      bus_ack      <= 1'b0;
      counter_read <= 1'b0;

      if (ring_level > ring_peak)
        ring_peak <= ring_level;
      if (ring_full)
        full_seen <= 1'b1;
      if (counter_clear) begin
        ring_peak <= '0;
        full_seen <= 1'b0;
      end

      case (bus_state)
        BUS_IDLE: if (bus_write || bus_read) begin
          address   <= bus_addr;
          writing   <= bus_write;
          data      <= bus_wdata;
          bus_state <= BUS_SELECT;
        end

        BUS_SELECT: if (store_ready) bus_state <= BUS_PICK;

        BUS_PICK:   bus_state <= BUS_EXEC;

        // A command waits here while the previous one is still on its way
        // to clk_ref.
        BUS_EXEC: if (!(writing && is_command && command_valid)) begin
          reply     <= '0;
          status    <= outcome_status;
          bus_state <= BUS_DONE;
          case (outcome)
            OUT_HIGH:  reply <= {16'h0000, latched_high};
            OUT_VALUE: reply <= from_store ? store_value : value;
            OUT_COUNTER, OUT_ATTEMPTS: begin
              reply <= value;
              if (clear_busy || counter_clear) begin
                bus_state <= BUS_EXEC;
              end else begin
                counter_read  <= 1'b1;
                counter_index <= (outcome == OUT_ATTEMPTS) ? {2'b00, address[5:3], ATTEMPTS_SLOT} : index_q;
                bus_state     <= BUS_COUNTER;
              end
            end
            OUT_WRITE: begin
              reply <= write_reply;
              if (write_blocked) begin
                reply  <= from_store ? store_value : value;
                status <= ST_BUSY;
              end else if (is_command) begin
                if (data[2] && !calibrate_allowed)
                  status <= ST_BUSY;
                else if (data[2])
                  calibration_toggle <= ~calibration_toggle;
                bus_state <= BUS_COMMAND;
              end
            end
            default: ;
          endcase
        end

        BUS_COUNTER: if (counter_done) begin
          if (is_lane_tap)
            reply <= {(counter_value[47:8] != '0) ? 8'hFF : counter_value[7:0], reply[23:0]};
          else begin
            reply        <= counter_value[31:0];
            latched_high <= counter_value[47:32];
          end
          bus_state <= BUS_DONE;
        end

        // The reply waits until clk_ref has taken the command. A COMMAND
        // write that issued nothing passes here after one cycle.
        BUS_COMMAND: if (!command_valid)
          bus_state <= BUS_DONE;

        default: begin
          bus_ack    <= 1'b1;
          bus_rdata  <= reply;
          bus_status <= status;
          bus_state  <= BUS_IDLE;
        end
      endcase
    end
  end

  logic unused;
  assign unused = ^{data, writing, address[1:0]};

endmodule
