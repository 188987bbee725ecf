// ============================================================================
// ccu_io.sv  --  I/O ring, PLLs, edge clocks and domain resets
// ============================================================================
module ccu_io
  import ccu_pkg::*;
#(
  // clk_sdram phase against clk_sys, in steps of 11.25 degrees (0.25 ns)
  parameter int SDRAM_CLOCK_STEPS = 13
) (
  // ---------------------------------------------------------------- pins
  input  wire                   osc_25m,
  input  wire  [LANES-1:0]      lane_p,
  output wire  [CHIPS-1:0]      ref_p,
  output wire                   shutter_p,
  input  wire  [1:0]            shutter_loop_p,

  output wire                   ctl_sclk,
  output wire                   ctl_mosi,
  input  wire                   ctl_miso,
  output wire  [CHIPS-1:0]      ctl_sel_n,
  output wire  [CHIPS-1:0]      chip_rst_n,

  output wire                   eth0_txc,
  output wire  [3:0]            eth0_txd,
  output wire                   eth0_tx_ctl,
  input  wire                   eth0_rxc,
  input  wire  [3:0]            eth0_rxd,
  input  wire                   eth0_rx_ctl,
  output wire                   eth0_mdc,
  inout  wire                   eth0_mdio,
  output wire                   eth0_rst_n,

  output wire                   eth1_txc,
  output wire  [3:0]            eth1_txd,
  output wire                   eth1_tx_ctl,
  input  wire                   eth1_rxc,
  input  wire  [3:0]            eth1_rxd,
  input  wire                   eth1_rx_ctl,
  output wire                   eth1_mdc,
  inout  wire                   eth1_mdio,
  output wire                   eth1_rst_n,

  output wire                   sdram_clk,
  output wire                   sdram_cke,
  output wire                   sdram_cs_n,
  output wire                   sdram_ras_n,
  output wire                   sdram_cas_n,
  output wire                   sdram_we_n,
  output wire  [1:0]            sdram_ba,
  output wire  [12:0]           sdram_a,
  inout  wire  [31:0]           sdram_dq,
  output wire  [3:0]            sdram_dqm,

  // ---------------------------------------------------------------- clocks and resets
  output logic                  clk_word_left,
  output logic                  rst_word_left,
  output logic                  clk_word_right,
  output logic                  rst_word_right,
  output logic                  clk_core,
  output logic                  rst_core,
  output logic                  clk_ref,
  output logic                  rst_ref,
  output logic                  clk_sys,
  output logic                  rst_sys,
  output logic                  clk_rx0,
  output logic                  rst_rx0,
  output logic                  clk_rx1,
  output logic                  rst_rx1,
  output logic                  pll_a_locked,
  output logic                  pll_b_locked,
  input  logic [6:0]            domain_reset_request,

  // ---------------------------------------------------------------- lanes, clk_word of the side
  output logic [LANES-1:0][3:0] lane_bits,
  input  logic [LANES-1:0]      lane_delay_load_n,
  input  logic [LANES-1:0]      lane_delay_move,
  input  logic [LANES-1:0]      lane_delay_direction,
  output logic [LANES-1:0]      lane_delay_cflag,
  output logic [1:0][3:0]       loop_bits,
  input  logic [1:0]            loop_delay_load_n,
  input  logic [1:0]            loop_delay_move,
  input  logic [1:0]            loop_delay_direction,
  output logic [1:0]            loop_delay_cflag,

  // ---------------------------------------------------------------- references and shutter, clk_ref
  input  logic [CHIPS-1:0][1:0] ref_bits,
  input  logic [1:0]            shutter_bits,

  // ---------------------------------------------------------------- chip control, clk_sys
  input  logic                  chip_sclk,
  input  logic                  chip_mosi,
  output logic                  chip_miso,
  input  logic [CHIPS-1:0]      chip_sel_n,
  input  logic [CHIPS-1:0]      chip_reset_n,

  // ---------------------------------------------------------------- Ethernet
  input  logic [1:0][7:0]       gmii_tx_data,
  input  logic [1:0]            gmii_tx_enable,
  input  logic [1:0]            gmii_tx_error,
  output logic [1:0][7:0]       gmii_rx_data,
  output logic [1:0]            gmii_rx_valid,
  output logic [1:0]            gmii_rx_error,
  input  logic [1:0]            mdio_clock,
  input  logic [1:0]            mdio_out,
  input  logic [1:0]            mdio_enable,
  output logic [1:0]            mdio_in,
  input  logic [1:0]            phy_reset_n,

  // ---------------------------------------------------------------- SDRAM, clk_sys
  input  logic                  mem_cke,
  input  logic                  mem_cs_n,
  input  logic                  mem_ras_n,
  input  logic                  mem_cas_n,
  input  logic                  mem_we_n,
  input  logic [1:0]            mem_ba,
  input  logic [12:0]           mem_a,
  input  logic [3:0]            mem_dqm,
  input  logic [31:0]           mem_dq_out,
  input  logic                  mem_dq_oe,
  output logic [31:0]           mem_dq_in
);

  localparam int SIDE_LANES = LANES / 2;

  // ==========================================================================
  // PLL A: 25 MHz in, 480 MHz VCO
  // ==========================================================================
  logic pll_a_edge;
  logic pll_b_sys;
  logic clk_sys_90;
  logic clk_sdram;

  // unused PLL outputs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] pll_a_spare;
  logic [3:0] pll_b_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV      (5),
    .CLKFB_DIV     (48),
    .CLKOP_DIV     (2),
    .CLKOS_DIV     (6),
    .CLKOS2_DIV    (12),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS3_ENABLE ("DISABLED"),
    .CLKOP_CPHASE  (1),
    .CLKOS_CPHASE  (5),
    .CLKOS2_CPHASE (11),
    .FEEDBK_PATH   ("CLKOP")
  ) pll_a (
    .CLKI         (osc_25m),
    .CLKFB        (pll_a_edge),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (pll_a_edge),
    .CLKOS        (clk_core),
    .CLKOS2       (clk_ref),
    .CLKOS3       (pll_a_spare[0]),
    .LOCK         (pll_a_locked),
    .INTLOCK      (pll_a_spare[1]),
    .REFCLK       (pll_a_spare[2]),
    .CLKINTFB     (pll_a_spare[3])
  );

  // ==========================================================================
  // PLL B: 25 MHz in, 500 MHz VCO, 125 MHz at 0, 90 and a set phase
  // ==========================================================================
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .CLKOP_DIV     (4),
    .CLKOS_DIV     (4),
    .CLKOS2_DIV    (4),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS3_ENABLE ("DISABLED"),
    .CLKOP_CPHASE  (3),
    .CLKOS_CPHASE  (4),
    .CLKOS2_CPHASE (3 + SDRAM_CLOCK_STEPS / 8),
    .CLKOS2_FPHASE (SDRAM_CLOCK_STEPS % 8),
    .FEEDBK_PATH   ("CLKOP")
  ) pll_b (
    .CLKI         (osc_25m),
    .CLKFB        (pll_b_sys),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (pll_b_sys),
    .CLKOS        (clk_sys_90),
    .CLKOS2       (clk_sdram),
    .CLKOS3       (pll_b_spare[0]),
    .LOCK         (pll_b_locked),
    .INTLOCK      (pll_b_spare[1]),
    .REFCLK       (pll_b_spare[2]),
    .CLKINTFB     (pll_b_spare[3])
  );

  assign clk_sys = pll_b_sys;
  assign clk_rx0 = eth0_rxc;
  assign clk_rx1 = eth1_rxc;

  // ==========================================================================
  // Edge clocks
  // ==========================================================================
  // PLL UL reaches the left ECLKSYNCB directly. The right side has no
  // dedicated path from it, so its edge clock crosses on ECLKBRIDGECS.
  logic [1:0] clk_edge;
  logic [1:0] clk_word;
  logic [1:0] edge_stop;
  logic [1:0] edge_reset;
  logic [1:0] edge_running;
  logic       bridge_edge;

  ECLKSYNCB edge_sync_left (
    .ECLKI (pll_a_edge),
    .STOP  (edge_stop[0]),
    .ECLKO (clk_edge[0])
  );

  ECLKBRIDGECS edge_bridge (
    .CLK0   (pll_a_edge),
    .CLK1   (pll_a_edge),
    .SEL    (1'b0),
    .ECSOUT (bridge_edge)
  );

  ECLKSYNCB edge_sync_right (
    .ECLKI (bridge_edge),
    .STOP  (edge_stop[1]),
    .ECLKO (clk_edge[1])
  );

  for (genvar side = 0; side < 2; side++) begin : g_divider
    CLKDIVF #(
      .DIV ("2.0")
    ) word_divider (
      .CLKI    (clk_edge[side]),
      .RST     (edge_reset[side]),
      .ALIGNWD (1'b0),
      .CDIVX   (clk_word[side])
    );
  end

  assign clk_word_left  = clk_word[0];
  assign clk_word_right = clk_word[1];

  // ---------------------------------------------------------------- edge start sequence
  // After lock, and after every word-clock reset request, each side stops its
  // edge clock, releases CLKDIVF and the IDDRX2F while stopped, and restarts
  // it, so the word clock and every gearbox of the side start on one edge.
  logic [1:0] word_request_osc;
  logic       pll_a_locked_osc;

  sync_bits #(
    .WIDTH (3)
  ) osc_sync (
    .clk (osc_25m),
    .rst (1'b0),
    .in  ({domain_reset_request[1:0], pll_a_locked}),
    .out ({word_request_osc, pll_a_locked_osc})
  );

  typedef enum logic [1:0] {
    EDGE_HOLD,
    EDGE_STOP,
    EDGE_RELEASE,
    EDGE_RUN
  } edge_state_t;

  for (genvar side = 0; side < 2; side++) begin : g_edge_start
    edge_state_t state;
    logic [3:0]  count;

    always_ff @(posedge osc_25m) begin
      if (!pll_a_locked_osc || word_request_osc[side]) begin
        state <= EDGE_HOLD;
        count <= '0;
      end else begin
        count <= count + 4'd1;
        case (state)
          EDGE_HOLD: begin
            if (count == 4'd15) begin
              state <= EDGE_STOP;
              count <= '0;
            end
          end
          EDGE_STOP: begin
            if (count == 4'd3) begin
              state <= EDGE_RELEASE;
              count <= '0;
            end
          end
          EDGE_RELEASE: begin
            if (count == 4'd3) begin
              state <= EDGE_RUN;
              count <= '0;
            end
          end
          default: begin
            count <= '0;
          end
        endcase
      end
    end

    assign edge_stop[side]    = (state == EDGE_STOP) || (state == EDGE_RELEASE);
    assign edge_reset[side]   = (state == EDGE_HOLD) || (state == EDGE_STOP);
    assign edge_running[side] = (state == EDGE_RUN);
  end

  // ==========================================================================
  // Domain resets
  // ==========================================================================
  reset_sync word_left_reset (
    .clk     (clk_word_left),
    .rst_in  (!edge_running[0] || domain_reset_request[0]),
    .rst_out (rst_word_left)
  );

  reset_sync word_right_reset (
    .clk     (clk_word_right),
    .rst_in  (!edge_running[1] || domain_reset_request[1]),
    .rst_out (rst_word_right)
  );

  reset_sync core_reset (
    .clk     (clk_core),
    .rst_in  (!pll_a_locked || domain_reset_request[2]),
    .rst_out (rst_core)
  );

  reset_sync ref_reset (
    .clk     (clk_ref),
    .rst_in  (!pll_a_locked || domain_reset_request[3]),
    .rst_out (rst_ref)
  );

  reset_sync sys_reset (
    .clk     (clk_sys),
    .rst_in  (!pll_b_locked || domain_reset_request[4]),
    .rst_out (rst_sys)
  );

  reset_sync rx0_reset (
    .clk     (clk_rx0),
    .rst_in  (!pll_b_locked || domain_reset_request[5]),
    .rst_out (rst_rx0)
  );

  reset_sync rx1_reset (
    .clk     (clk_rx1),
    .rst_in  (!pll_b_locked || domain_reset_request[6]),
    .rst_out (rst_rx1)
  );

  // ==========================================================================
  // Chip lanes and shutter loopback
  // ==========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int SIDE = lane / SIDE_LANES;
    logic delayed;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) lane_delay (
      .A         (lane_p[lane]),
      .LOADN     (lane_delay_load_n[lane]),
      .MOVE      (lane_delay_move[lane]),
      .DIRECTION (lane_delay_direction[lane]),
      .Z         (delayed),
      .CFLAG     (lane_delay_cflag[lane])
    );

    IDDRX2F lane_gearbox (
      .D       (delayed),
      .SCLK    (clk_word[SIDE]),
      .ECLK    (clk_edge[SIDE]),
      .RST     (edge_reset[SIDE]),
      .ALIGNWD (1'b0),
      .Q0      (lane_bits[lane][0]),
      .Q1      (lane_bits[lane][1]),
      .Q2      (lane_bits[lane][2]),
      .Q3      (lane_bits[lane][3])
    );
  end

  for (genvar side = 0; side < 2; side++) begin : g_loop
    logic delayed;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) loop_delay (
      .A         (shutter_loop_p[side]),
      .LOADN     (loop_delay_load_n[side]),
      .MOVE      (loop_delay_move[side]),
      .DIRECTION (loop_delay_direction[side]),
      .Z         (delayed),
      .CFLAG     (loop_delay_cflag[side])
    );

    IDDRX2F loop_gearbox (
      .D       (delayed),
      .SCLK    (clk_word[side]),
      .ECLK    (clk_edge[side]),
      .RST     (edge_reset[side]),
      .ALIGNWD (1'b0),
      .Q0      (loop_bits[side][0]),
      .Q1      (loop_bits[side][1]),
      .Q2      (loop_bits[side][2]),
      .Q3      (loop_bits[side][3])
    );
  end

  // ==========================================================================
  // Forwarded references and shutter
  // ==========================================================================
  for (genvar chip = 0; chip < CHIPS; chip++) begin : g_reference
    ODDRX1F reference_out (
      .D0   (ref_bits[chip][0]),
      .D1   (ref_bits[chip][1]),
      .SCLK (clk_ref),
      .RST  (1'b0),
      .Q    (ref_p[chip])
    );
  end

  ODDRX1F shutter_out (
    .D0   (shutter_bits[0]),
    .D1   (shutter_bits[1]),
    .SCLK (clk_ref),
    .RST  (1'b0),
    .Q    (shutter_p)
  );

  // ==========================================================================
  // Chip control
  // ==========================================================================
  assign ctl_sclk   = chip_sclk;
  assign ctl_mosi   = chip_mosi;
  assign chip_miso  = ctl_miso;
  assign ctl_sel_n  = chip_sel_n;
  assign chip_rst_n = chip_reset_n;

  // ==========================================================================
  // RGMII
  // ==========================================================================
  logic [1:0]      rgmii_txc;
  logic [1:0][3:0] rgmii_txd;
  logic [1:0]      rgmii_tx_ctl;
  logic [1:0]      rgmii_rxc;
  logic [1:0][3:0] rgmii_rxd;
  logic [1:0]      rgmii_rx_ctl;
  logic [1:0]      mdio_pin_out;
  logic [1:0]      mdc_pin;
  logic [1:0]      phy_reset_pin;

  assign eth0_txc    = rgmii_txc[0];
  assign eth0_txd    = rgmii_txd[0];
  assign eth0_tx_ctl = rgmii_tx_ctl[0];
  assign eth1_txc    = rgmii_txc[1];
  assign eth1_txd    = rgmii_txd[1];
  assign eth1_tx_ctl = rgmii_tx_ctl[1];
  assign rgmii_rxc    = {clk_rx1, clk_rx0};
  assign rgmii_rxd    = {eth1_rxd, eth0_rxd};
  assign rgmii_rx_ctl = {eth1_rx_ctl, eth0_rx_ctl};
  assign eth0_mdc    = mdc_pin[0];
  assign eth1_mdc    = mdc_pin[1];
  assign eth0_rst_n  = phy_reset_pin[0];
  assign eth1_rst_n  = phy_reset_pin[1];

  for (genvar port = 0; port < 2; port++) begin : g_rgmii
    logic [3:0] rx_rise;
    logic [3:0] rx_fall;
    logic       ctl_rise;
    logic       ctl_fall;

    // transmit: low nibble and TX_EN on the rising half, high nibble and
    // TX_EN xor TX_ER on the falling half, clock on clk_sys_90
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_txd
      ODDRX1F txd_out (
        .D0   (gmii_tx_data[port][bit_index]),
        .D1   (gmii_tx_data[port][bit_index + 4]),
        .SCLK (clk_sys),
        .RST  (1'b0),
        .Q    (rgmii_txd[port][bit_index])
      );
    end

    ODDRX1F tx_ctl_out (
      .D0   (gmii_tx_enable[port]),
      .D1   (gmii_tx_enable[port] ^ gmii_tx_error[port]),
      .SCLK (clk_sys),
      .RST  (1'b0),
      .Q    (rgmii_tx_ctl[port])
    );

    ODDRX1F txc_out (
      .D0   (1'b1),
      .D1   (1'b0),
      .SCLK (clk_sys_90),
      .RST  (1'b0),
      .Q    (rgmii_txc[port])
    );

    // receive
    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_rx
      logic pin;
      logic delayed;
      logic rise;
      logic fall;

      assign pin = (bit_index < 4) ? rgmii_rxd[port][bit_index % 4] : rgmii_rx_ctl[port];

      DELAYG #(
        .DEL_MODE ("SCLK_ZEROHOLD")
      ) rx_delay (
        .A (pin),
        .Z (delayed)
      );

      IDDRX1F rx_in (
        .D    (delayed),
        .SCLK (rgmii_rxc[port]),
        .RST  (1'b0),
        .Q0   (rise),
        .Q1   (fall)
      );

      if (bit_index < 4) begin : g_data
        assign rx_rise[bit_index] = rise;
        assign rx_fall[bit_index] = fall;
      end else begin : g_control
        assign ctl_rise = rise;
        assign ctl_fall = fall;
      end
    end

    assign gmii_rx_data[port]  = {rx_fall, rx_rise};
    assign gmii_rx_valid[port] = ctl_rise;
    assign gmii_rx_error[port] = ctl_rise ^ ctl_fall;

    // management and PHY reset
    assign mdc_pin[port]       = mdio_clock[port];
    assign phy_reset_pin[port] = phy_reset_n[port];
    assign mdio_pin_out[port]  = mdio_out[port];
  end

  BB eth0_mdio_buffer (
    .I (mdio_pin_out[0]),
    .T (!mdio_enable[0]),
    .O (mdio_in[0]),
    .B (eth0_mdio)
  );

  BB eth1_mdio_buffer (
    .I (mdio_pin_out[1]),
    .T (!mdio_enable[1]),
    .O (mdio_in[1]),
    .B (eth1_mdio)
  );

  // ==========================================================================
  // SDRAM
  // ==========================================================================
  // Every register below sits in the IOLOGIC of its pin. The input, output and
  // tristate registers of one pin share its single IOLOGIC clock, so read data
  // are taken on clk_sys and the SDRAM clock itself carries the phase.
  ODDRX1F sdram_clock_out (
    .D0   (1'b1),
    .D1   (1'b0),
    .SCLK (clk_sdram),
    .RST  (1'b0),
    .Q    (sdram_clk)
  );

  logic [8:0] command_in;
  logic [8:0] command_pin;

  assign command_in = {mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n, mem_dqm};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm} = command_pin;

  // command and byte masks come out of reset as inhibit, masked
  for (genvar index = 0; index < 9; index++) begin : g_command
    OFS1P3BX command_register (
      .PD   (rst_sys),
      .D    (command_in[index]),
      .SP   (1'b1),
      .SCLK (clk_sys),
      .Q    (command_pin[index])
    );
  end

  logic [14:0] address_in;
  logic [14:0] address_pin;

  assign address_in = {mem_ba, mem_a};
  assign {sdram_ba, sdram_a} = address_pin;

  for (genvar index = 0; index < 15; index++) begin : g_address
    OFS1P3DX address_register (
      .CD   (rst_sys),
      .D    (address_in[index]),
      .SP   (1'b1),
      .SCLK (clk_sys),
      .Q    (address_pin[index])
    );
  end

  for (genvar index = 0; index < 32; index++) begin : g_data
    logic data_out;
    logic tristate;
    logic pad_in;

    OFS1P3DX data_register (
      .CD   (rst_sys),
      .D    (mem_dq_out[index]),
      .SP   (1'b1),
      .SCLK (clk_sys),
      .Q    (data_out)
    );

    OFS1P3BX tristate_register (
      .PD   (rst_sys),
      .D    (!mem_dq_oe),
      .SP   (1'b1),
      .SCLK (clk_sys),
      .Q    (tristate)
    );

    BB data_buffer (
      .I (data_out),
      .T (tristate),
      .O (pad_in),
      .B (sdram_dq[index])
    );

    IFS1P3DX capture_register (
      .CD   (rst_sys),
      .D    (pad_in),
      .SP   (1'b1),
      .SCLK (clk_sys),
      .Q    (mem_dq_in[index])
    );
  end

endmodule
