// ============================================================================
// time_base.sv  --  module time, shutter line and calibration pulses
// ============================================================================
module time_base
  import ccu_pkg::*;
#(
  parameter int PULSES        = 8,
  parameter int PULSE_SPACING = 800,
  parameter int OUTPUT_TICKS  = 1
) (
  input  logic                      clk,
  input  logic                      rst,

  // commands from clk_sys
  input  logic                      command_open,
  input  logic                      command_close,
  input  logic                      command_calibrate,
  input  logic                      command_valid,
  output logic                      command_ready,

  // restart request after a clk_core reset
  input  logic                      restart_valid,
  output logic                      restart_ready,

  // module time in coarse ticks, Gray coded for the clk_core crossing
  output logic [MTIME_W-5:0]        time_gray,

  // frame events to clk_core: {close, time}
  output logic [MTIME_W:0]          event_data,
  output logic                      event_valid,
  input  logic                      event_ready,

  // state for clk_sys
  output logic                      shutter_line,
  output logic                      calibration_busy,

  // output cells
  output logic                      shutter_d0,
  output logic                      shutter_d1,
  output logic [CHIPS-1:0]          reference_d0,
  output logic [CHIPS-1:0]          reference_d1
);

  localparam int TICK_W = MTIME_W - 4;

  // ---------------------------------------------------------------- module time
  logic [TICK_W-1:0] ticks;
  logic [TICK_W-1:0] ticks_next;
  logic              restart;

  assign restart_ready = ~rst;
  assign restart       = restart_valid && restart_ready;
  assign ticks_next    = ticks + 1'b1;

  // The count has no reset and runs on through a reset of this domain, so
  // the sorters and the merger keep one time base. Only clk_core restarts it.
  initial ticks = '0;

  always_ff @(posedge clk) begin
    if (restart)
      ticks <= '0;
    else
      ticks <= ticks_next;
    time_gray <= ticks ^ (ticks >> 1);
  end

  // ---------------------------------------------------------------- shutter
  // O and T_close are taken at the edge that changes the line register, plus
  // the latency of the output cell, so they give the time of the pin edge.
  logic                        opened;
  logic                        calibrating;
  logic [$clog2(PULSES+1)-1:0] pulses_left;
  logic [9:0]                  spacing;
  logic                        pulse;
  logic                        open_now;
  logic                        close_now;
  logic                        pending_open;
  logic                        pending_close;
  logic [MTIME_W-1:0]          open_time;
  logic [MTIME_W-1:0]          close_time;

  // A reset in an open frame closes it at the edge that lowers the line.
  assign command_ready = ~rst;
  assign open_now      = command_valid && command_open && !opened;
  assign close_now     = (command_valid && command_close) || ((restart || rst) && opened);

  always_ff @(posedge clk) begin
    if (rst) begin
      opened      <= 1'b0;
      calibrating <= 1'b0;
      pulse       <= 1'b0;
      pulses_left <= '0;
      spacing     <= '0;
      if (close_now)
        close_time <= {ticks_next + TICK_W'(OUTPUT_TICKS), 4'b0};
    end else begin
      if (open_now) begin
        opened      <= 1'b1;
        calibrating <= 1'b0;
        pulses_left <= '0;
        open_time   <= {ticks_next + TICK_W'(OUTPUT_TICKS), 4'b0};
      end else if (close_now) begin
        opened      <= 1'b0;
        close_time  <= {ticks_next + TICK_W'(OUTPUT_TICKS), 4'b0};
      end

      // calibration pulses, one cycle high each while closed
      // The calibration stays busy for the interval after its last pulse,
      // which covers the answer window of that pulse.
      pulse <= 1'b0;
      if (command_valid && command_calibrate && !opened && !open_now && !calibrating) begin
        calibrating <= 1'b1;
        pulses_left <= ($clog2(PULSES+1))'(PULSES);
        spacing     <= '0;
      end else if (calibrating && !open_now && !restart) begin
        if (spacing != '0) begin
          spacing <= spacing - 1'b1;
        end else if (pulses_left != '0) begin
          pulse       <= 1'b1;
          pulses_left <= pulses_left - 1'b1;
          spacing     <= 10'(PULSE_SPACING - 1);
        end else begin
          calibrating <= 1'b0;
        end
      end else if (restart) begin
        calibrating <= 1'b0;
        pulses_left <= '0;
      end
    end
  end

  // ---------------------------------------------------------------- events
  // The events and their crossing run on through a reset of this domain, so
  // the close that a reset makes reaches the sorters as soon as a commanded
  // one would. A later close would let hits past T_close into them.
  logic close_first;
  logic close_sent;
  logic open_sent;

  assign close_sent = event_valid && event_ready && event_data[MTIME_W];
  assign open_sent  = event_valid && event_ready && !event_data[MTIME_W];

  initial pending_open  = 1'b0;
  initial pending_close = 1'b0;
  initial close_first   = 1'b0;

  always_ff @(posedge clk) begin
    if (open_now && pending_close)
      close_first <= 1'b1;
    else if (close_sent)
      close_first <= 1'b0;

    if (open_now)
      pending_open <= 1'b1;
    else if (open_sent)
      pending_open <= 1'b0;

    if (close_now)
      pending_close <= 1'b1;
    else if (close_sent)
      pending_close <= 1'b0;
  end

  // Events leave in the order they happened.
  assign event_valid = pending_open || pending_close;
  assign event_data  = (pending_open && !close_first) ? {1'b0, open_time} : {1'b1, close_time};

  // ---------------------------------------------------------------- outputs
  assign shutter_line     = opened;
  assign calibration_busy = calibrating;

  assign shutter_d0 = opened || pulse;
  assign shutter_d1 = opened || pulse;

  // The references are constant data into their output cells, so they keep
  // running through every reset.
  assign reference_d0 = '1;
  assign reference_d1 = '0;

endmodule
