// ============================================================================
// bretten_ccu.sv  --  device top: I/O ring and core
// ============================================================================
module bretten_ccu #(
  parameter int PHY_RESET_CYCLES = 1_250_000
) (
  input  wire                   osc_25m,
  input  wire  [15:0]           lane_p,
  output wire  [7:0]            ref_p,
  output wire                   shutter_p,
  input  wire  [1:0]            shutter_loop_p,
  output wire                   ctl_sclk,
  output wire                   ctl_mosi,
  input  wire                   ctl_miso,
  output wire  [7:0]            ctl_sel_n,
  output wire  [7:0]            chip_rst_n,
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
  output wire  [3:0]            sdram_dqm
);

  import ccu_pkg::*;

  // ==========================================================================
  // Core boundary
  // ==========================================================================
  logic                  clk_word_left;
  logic                  rst_word_left;
  logic                  clk_word_right;
  logic                  rst_word_right;
  logic                  clk_core;
  logic                  rst_core;
  logic                  clk_ref;
  logic                  rst_ref;
  logic                  clk_sys;
  logic                  rst_sys;
  logic                  clk_rx0;
  logic                  rst_rx0;
  logic                  clk_rx1;
  logic                  rst_rx1;
  logic                  pll_a_locked;
  logic                  pll_b_locked;
  logic [6:0]            domain_reset_request;
  logic [15:0]     [3:0] lane_bits;
  logic [15:0]           lane_delay_load_n;
  logic [15:0]           lane_delay_move;
  logic [15:0]           lane_delay_direction;
  logic [LANES-1:0]      lane_delay_cflag;
  logic [1:0][3:0]       loop_bits;
  logic [1:0]            loop_delay_load_n;
  logic [1:0]            loop_delay_move;
  logic [1:0]            loop_delay_direction;
  logic [1:0]            loop_delay_cflag;
  logic [CHIPS-1:0][1:0] ref_bits;
  logic [1:0]            shutter_bits;
  logic                  chip_sclk;
  logic                  chip_mosi;
  logic                  chip_miso;
  logic [CHIPS-1:0]      chip_sel_n;
  logic [CHIPS-1:0]      chip_reset_n;
  logic [1:0][7:0]       gmii_tx_data;
  logic [1:0]            gmii_tx_enable;
  logic [1:0]            gmii_tx_error;
  logic [1:0][7:0]       gmii_rx_data;
  logic [1:0]            gmii_rx_valid;
  logic [1:0]            gmii_rx_error;
  logic [1:0]            mdio_clock;
  logic [1:0]            mdio_out;
  logic [1:0]            mdio_enable;
  logic [1:0]            mdio_in;
  logic [1:0]            phy_reset_n;
  logic                  mem_cke;
  logic                  mem_cs_n;
  logic                  mem_ras_n;
  logic                  mem_cas_n;
  logic                  mem_we_n;
  logic [1:0]            mem_ba;
  logic [12:0]           mem_a;
  logic [3:0]            mem_dqm;
  logic [31:0]           mem_dq_out;
  logic                  mem_dq_oe;
  logic [31:0]           mem_dq_in;

  ccu_io u_io (
    .osc_25m              (osc_25m),
    .lane_p               (lane_p),
    .ref_p                (ref_p),
    .shutter_p            (shutter_p),
    .shutter_loop_p       (shutter_loop_p),
    .ctl_sclk             (ctl_sclk),
    .ctl_mosi             (ctl_mosi),
    .ctl_miso             (ctl_miso),
    .ctl_sel_n            (ctl_sel_n),
    .chip_rst_n           (chip_rst_n),
    .eth0_txc             (eth0_txc),
    .eth0_txd             (eth0_txd),
    .eth0_tx_ctl          (eth0_tx_ctl),
    .eth0_rxc             (eth0_rxc),
    .eth0_rxd             (eth0_rxd),
    .eth0_rx_ctl          (eth0_rx_ctl),
    .eth0_mdc             (eth0_mdc),
    .eth0_mdio            (eth0_mdio),
    .eth0_rst_n           (eth0_rst_n),
    .eth1_txc             (eth1_txc),
    .eth1_txd             (eth1_txd),
    .eth1_tx_ctl          (eth1_tx_ctl),
    .eth1_rxc             (eth1_rxc),
    .eth1_rxd             (eth1_rxd),
    .eth1_rx_ctl          (eth1_rx_ctl),
    .eth1_mdc             (eth1_mdc),
    .eth1_mdio            (eth1_mdio),
    .eth1_rst_n           (eth1_rst_n),
    .sdram_clk            (sdram_clk),
    .sdram_cke            (sdram_cke),
    .sdram_cs_n           (sdram_cs_n),
    .sdram_ras_n          (sdram_ras_n),
    .sdram_cas_n          (sdram_cas_n),
    .sdram_we_n           (sdram_we_n),
    .sdram_ba             (sdram_ba),
    .sdram_a              (sdram_a),
    .sdram_dq             (sdram_dq),
    .sdram_dqm            (sdram_dqm),
    .clk_word_left        (clk_word_left),
    .rst_word_left        (rst_word_left),
    .clk_word_right       (clk_word_right),
    .rst_word_right       (rst_word_right),
    .clk_core             (clk_core),
    .rst_core             (rst_core),
    .clk_ref              (clk_ref),
    .rst_ref              (rst_ref),
    .clk_sys              (clk_sys),
    .rst_sys              (rst_sys),
    .clk_rx0              (clk_rx0),
    .rst_rx0              (rst_rx0),
    .clk_rx1              (clk_rx1),
    .rst_rx1              (rst_rx1),
    .pll_a_locked         (pll_a_locked),
    .pll_b_locked         (pll_b_locked),
    .domain_reset_request (domain_reset_request),
    .lane_bits            (lane_bits),
    .lane_delay_load_n    (lane_delay_load_n),
    .lane_delay_move      (lane_delay_move),
    .lane_delay_direction (lane_delay_direction),
    .lane_delay_cflag     (lane_delay_cflag),
    .loop_bits            (loop_bits),
    .loop_delay_load_n    (loop_delay_load_n),
    .loop_delay_move      (loop_delay_move),
    .loop_delay_direction (loop_delay_direction),
    .loop_delay_cflag     (loop_delay_cflag),
    .ref_bits             (ref_bits),
    .shutter_bits         (shutter_bits),
    .chip_sclk            (chip_sclk),
    .chip_mosi            (chip_mosi),
    .chip_miso            (chip_miso),
    .chip_sel_n           (chip_sel_n),
    .chip_reset_n         (chip_reset_n),
    .gmii_tx_data         (gmii_tx_data),
    .gmii_tx_enable       (gmii_tx_enable),
    .gmii_tx_error        (gmii_tx_error),
    .gmii_rx_data         (gmii_rx_data),
    .gmii_rx_valid        (gmii_rx_valid),
    .gmii_rx_error        (gmii_rx_error),
    .mdio_clock           (mdio_clock),
    .mdio_out             (mdio_out),
    .mdio_enable          (mdio_enable),
    .mdio_in              (mdio_in),
    .phy_reset_n          (phy_reset_n),
    .mem_cke              (mem_cke),
    .mem_cs_n             (mem_cs_n),
    .mem_ras_n            (mem_ras_n),
    .mem_cas_n            (mem_cas_n),
    .mem_we_n             (mem_we_n),
    .mem_ba               (mem_ba),
    .mem_a                (mem_a),
    .mem_dqm              (mem_dqm),
    .mem_dq_out           (mem_dq_out),
    .mem_dq_oe            (mem_dq_oe),
    .mem_dq_in            (mem_dq_in)
  );

  ccu_core #(
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
  ) u_core (
    .clk_word_left        (clk_word_left),
    .rst_word_left        (rst_word_left),
    .clk_word_right       (clk_word_right),
    .rst_word_right       (rst_word_right),
    .clk_core             (clk_core),
    .rst_core             (rst_core),
    .clk_ref              (clk_ref),
    .rst_ref              (rst_ref),
    .clk_sys              (clk_sys),
    .rst_sys              (rst_sys),
    .clk_rx0              (clk_rx0),
    .rst_rx0              (rst_rx0),
    .clk_rx1              (clk_rx1),
    .rst_rx1              (rst_rx1),
    .pll_a_locked         (pll_a_locked),
    .pll_b_locked         (pll_b_locked),
    .domain_reset_request (domain_reset_request),
    .lane_bits            (lane_bits),
    .lane_delay_load_n    (lane_delay_load_n),
    .lane_delay_move      (lane_delay_move),
    .lane_delay_direction (lane_delay_direction),
    .lane_delay_cflag     (lane_delay_cflag),
    .loop_bits            (loop_bits),
    .loop_delay_load_n    (loop_delay_load_n),
    .loop_delay_move      (loop_delay_move),
    .loop_delay_direction (loop_delay_direction),
    .loop_delay_cflag     (loop_delay_cflag),
    .ref_bits             (ref_bits),
    .shutter_bits         (shutter_bits),
    .chip_sclk            (chip_sclk),
    .chip_mosi            (chip_mosi),
    .chip_miso            (chip_miso),
    .chip_sel_n           (chip_sel_n),
    .chip_reset_n         (chip_reset_n),
    .gmii_tx_data         (gmii_tx_data),
    .gmii_tx_enable       (gmii_tx_enable),
    .gmii_tx_error        (gmii_tx_error),
    .gmii_rx_data         (gmii_rx_data),
    .gmii_rx_valid        (gmii_rx_valid),
    .gmii_rx_error        (gmii_rx_error),
    .mdio_clock           (mdio_clock),
    .mdio_out             (mdio_out),
    .mdio_enable          (mdio_enable),
    .mdio_in              (mdio_in),
    .phy_reset_n          (phy_reset_n),
    .mem_cke              (mem_cke),
    .mem_cs_n             (mem_cs_n),
    .mem_ras_n            (mem_ras_n),
    .mem_cas_n            (mem_cas_n),
    .mem_we_n             (mem_we_n),
    .mem_ba               (mem_ba),
    .mem_a                (mem_a),
    .mem_dqm              (mem_dqm),
    .mem_dq_out           (mem_dq_out),
    .mem_dq_oe            (mem_dq_oe),
    .mem_dq_in            (mem_dq_in)
  );

endmodule
