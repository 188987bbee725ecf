// ============================================================================
// serial_control.sv  --  chip serial bus, MODE frames and host frames
// ============================================================================
module serial_control
  import ccu_pkg::*;
#(
  parameter int LOW_CYCLES  = 7,
  parameter int HIGH_CYCLES = 6
) (
  input  logic             clk,
  input  logic             rst,

  // training controllers, levels already in clk_sys
  input  logic [CHIPS-1:0] prbs_request,
  output logic [CHIPS-1:0] mode_done,

  // host frames
  input  logic             host_valid,
  input  logic [2:0]       host_chip,
  input  logic [15:0]      host_frame,
  output logic             host_busy,
  output logic [7:0]       host_data,

  // pins
  output logic             ctl_sclk,
  output logic             ctl_mosi,
  output logic [CHIPS-1:0] ctl_sel_n,
  input  logic             ctl_miso
);

  localparam int PERIOD  = LOW_CYCLES + HIGH_CYCLES;
  localparam int HOST    = CHIPS;
  localparam logic [6:0] MODE_REGISTER = 7'h01;

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    TAIL,
    GAP
  } state_t;

  state_t      state;
  logic [3:0]  serving;
  logic [3:0]  last_served;
  logic [3:0]  next;
  logic        found;
  logic [3:0]  phase;
  logic [3:0]  bit_index;
  logic [15:0] shift_out;
  logic [7:0]  shift_in;
  logic [2:0]  chip;

  // ---------------------------------------------------------------- requests
  // A level that changes twice before its frame gives one frame, carrying
  // the level at the start of that frame.
  logic [CHIPS-1:0] request_last;
  logic [CHIPS-1:0] mode_pending;
  logic             host_pending;
  logic [2:0]       host_target;
  logic [15:0]      host_word;
  logic [CHIPS:0]   pending;

  // mode_done is a toggle and has no reset, so a reset of clk_sys never
  // shows the training controllers a frame that was not sent.
  initial mode_done = '0;

  assign pending   = {host_pending, mode_pending};
  assign host_busy = host_pending || (state != IDLE && serving == 4'(HOST));

  // ---------------------------------------------------------------- arbiter

  // Requesters after the one served last win over those before it. The
  // choice is registered, so a request is served a cycle after it appears.
  logic [CHIPS:0] after_last;
  logic [CHIPS:0] upper;
  logic [3:0]     choice;

  always_comb begin
    for (int k = 0; k <= CHIPS; k++)
      after_last[k] = 4'(k) > last_served;
    upper  = pending & after_last;
    choice = '0;
    for (int k = CHIPS; k >= 0; k--) begin
      if (upper != '0) begin
        if (upper[k]) choice = 4'(k);
      end else if (pending[k]) begin
        choice = 4'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    next  <= choice;
    found <= pending != '0 && state == IDLE;
  end

  // ---------------------------------------------------------------- frame engine
  assign ctl_mosi = shift_out[15];


  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      request_last <= '0;
      mode_pending <= '0;
      host_pending <= 1'b0;
      serving      <= '0;
      last_served  <= 4'(HOST);
      phase        <= '0;
      bit_index    <= '0;
      ctl_sclk     <= 1'b0;
      shift_out    <= '0;
      ctl_sel_n    <= '1;
      host_data    <= '0;
    end else begin
      request_last <= prbs_request;
      mode_pending <= mode_pending | (prbs_request ^ request_last);

      if (host_valid && !host_busy) begin
        host_pending <= 1'b1;
        host_target  <= host_chip;
        host_word    <= host_frame;
      end

      case (state)
        IDLE: if (found) begin
          state       <= FRAME;
          serving     <= next;
          last_served <= next;
          phase       <= '0;
          bit_index   <= '0;
          if (next == 4'(HOST)) begin
            host_pending <= 1'b0;
            chip         <= host_target;
            shift_out    <= host_word;
            ctl_sel_n    <= ~(CHIPS'(1) << host_target);
          end else begin
            mode_pending[next[2:0]] <= 1'b0;
            chip        <= next[2:0];
            shift_out   <= {1'b1, MODE_REGISTER, 7'b0, prbs_request[next[2:0]]};
            ctl_sel_n   <= ~(CHIPS'(1) << next[2:0]);
          end
        end

        // data change on the falling edge, sample on the rising edge
        FRAME: begin
          phase <= phase + 1'b1;
          if (phase == 4'(LOW_CYCLES - 1)) begin
            ctl_sclk <= 1'b1;
            shift_in <= {shift_in[6:0], ctl_miso};
          end
          if (phase == 4'(PERIOD - 1)) begin
            phase     <= '0;
            ctl_sclk  <= 1'b0;
            bit_index <= bit_index + 1'b1;
            shift_out <= {shift_out[14:0], 1'b0};
            if (bit_index == 4'd15)
              state <= TAIL;
          end
        end

        TAIL: begin
          phase <= phase + 1'b1;
          if (phase == 4'(LOW_CYCLES - 1)) begin
            state     <= GAP;
            phase     <= '0;
            ctl_sel_n <= '1;
            if (serving == 4'(HOST))
              host_data <= shift_in;
            else
              mode_done[chip] <= ~mode_done[chip];
          end
        end

        default: begin
          phase <= phase + 1'b1;
          if (phase == 4'(HIGH_CYCLES - 1))
            state <= IDLE;
        end
      endcase
    end
  end

endmodule
