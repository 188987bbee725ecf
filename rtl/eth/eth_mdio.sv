// ============================================================================
// eth_mdio.sv  --  Clause 22 management master shared by both ports
// ============================================================================
module eth_mdio
  import eth_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // ---------------------------------------------------------------- register file
  input  logic [PORTS-1:0]             start,
  input  logic [31:0]                  command,
  output logic [PORTS-1:0]             busy,
  output logic [PORTS-1:0][15:0]       read_data,

  // ---------------------------------------------------------------- pins
  output logic [PORTS-1:0]             mdc,
  output logic [PORTS-1:0]             mdio_out,
  output logic [PORTS-1:0]             mdio_enable,
  input  logic [PORTS-1:0]             mdio_in
);

  // ---------------------------------------------------------------- timing
  localparam int HALF_PERIOD = 25;
  localparam int PERIOD      = 2 * HALF_PERIOD;
  localparam int PREAMBLE    = 32;
  localparam int DRIVEN_READ = PREAMBLE + 14;

  logic       running;
  logic       port;
  logic       reading;
  logic [5:0] count;
  logic [6:0] bit_index;
  logic       lead;
  logic       bit_end;
  logic       frame_bit;
  logic       sample;

  assign bit_end = count == 6'(PERIOD - 1);

  // Every frame starts with one bit time of idle line, so a frame cut by a
  // reset is never followed by a clock period shorter than the standard's,
  // nor by a rising edge of MDC within 200 ns of the release of MDIO.
  assign lead    = bit_index[6];

  // Read data are taken one clk_sys cycle before the clock pin rises, since
  // that pin leaves from a register.
  assign sample = count == 6'(HALF_PERIOD - 1);

  // ==========================================================================
  // Frame sequence
  // ==========================================================================
  // The command register holds still while busy, so each bit is taken from it
  // as it is sent.
  always_comb begin
    frame_bit = 1'b1;
    case (bit_index[5:0])
      6'd32:   frame_bit = 1'b0;
      6'd33:   frame_bit = 1'b1;
      6'd34:   frame_bit = command[31];
      6'd35:   frame_bit = command[30];
      6'd36:   frame_bit = command[25];
      6'd37:   frame_bit = command[24];
      6'd38:   frame_bit = command[23];
      6'd39:   frame_bit = command[22];
      6'd40:   frame_bit = command[21];
      6'd41:   frame_bit = command[20];
      6'd42:   frame_bit = command[19];
      6'd43:   frame_bit = command[18];
      6'd44:   frame_bit = command[17];
      6'd45:   frame_bit = command[16];
      6'd46:   frame_bit = 1'b1;
      6'd47:   frame_bit = 1'b0;
      default:
        if (bit_index[5:4] == 2'b11)
          frame_bit = command[{1'b0, ~bit_index[3:0]}];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running   <= 1'b0;
      bit_index <= '0;
    end else if (!running) begin
      if (start != '0) begin
        running   <= 1'b1;
        port      <= start[1];
        reading   <= command[31:30] == 2'b10;
        count     <= '0;
        bit_index <= '1;
      end
    end else begin
      count <= bit_end ? '0 : count + 1'b1;
      if (bit_end) begin
        bit_index <= bit_index + 1'b1;
        if (bit_index == 7'd63)
          running <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  for (genvar p = 0; p < PORTS; p++) begin : g_read
    always_ff @(posedge clk)
      if (running && reading && port == 1'(p) && sample && bit_index[6:4] == 3'b011)
        read_data[p] <= {read_data[p][14:0], mdio_in[p]};
  end

  // ==========================================================================
  // Pins
  // ==========================================================================
  // Every pin leaves from a register, one cycle after the sequence. MDC
  // starts low from configuration.
  //
  // A high phase of MDC is held for its full half period on its own count,
  // also through a reset, so a cut frame never leaves a phase below the
  // 160 ns of IEEE 802.3 22.2.2.11. MDIO and its enable are held with it, so
  // a reset releases the data pin no earlier than MDC falls, 200 ns after the
  // rising edge, against the 10 ns hold of IEEE 802.3 22.3.4.
  logic [4:0]       high_count;
  logic [PORTS-1:0] phase_held;

  initial mdc = '0;

  for (genvar p = 0; p < PORTS; p++) begin : g_held
    assign phase_held[p] = mdc[p] && high_count != 5'(HALF_PERIOD - 1);
  end

  always_ff @(posedge clk) begin
    high_count <= (mdc != '0) ? high_count + 1'b1 : '0;
    for (int p = 0; p < PORTS; p++) begin
      mdc[p] <= (!rst && running && !lead && port == 1'(p) && count >= 6'(HALF_PERIOD)) || phase_held[p];
      if (!phase_held[p]) begin
        mdio_out[p]    <= frame_bit;
        mdio_enable[p] <= !rst && running && !lead && port == 1'(p)
                          && (!reading || bit_index < 7'(DRIVEN_READ));
      end
    end
  end

  assign busy = {PORTS{running}};

endmodule
