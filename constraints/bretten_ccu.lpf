# ============================================================================
# bretten_ccu.lpf  --  fixed pinout of the LFE5U-85F CABGA381
# ============================================================================

# Bank supplies. nextpnr takes the voltage from the IO types and ignores
# these lines, which scripts/check_pins.py reads. Bank 8 is kept for
# configuration. IO_TYPE LVDS is the ECP5 name of 2.5 V LVDS (LVDS25).
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# ============================================================================
# Oscillator
# ============================================================================
# G3 is PCLKT7_1 and a reference input of PLL UL (PLL A).
# PLL B takes it through the primary clock network.
LOCATE COMP "osc_25m"  SITE "G3";
IOBUF  PORT "osc_25m"  IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc_25m" 25 MHZ;

# ============================================================================
# Chip lanes, left, clk_edge_left
# ============================================================================
# Chips 0 and 1 in bank 7, chips 2 and 3 in bank 6. Only the P pin of a pair
# is named, and its N pin is the B or D pin beside it.
LOCATE COMP "lane_p[0]"  SITE "B5";
LOCATE COMP "lane_p[1]"  SITE "A3";
LOCATE COMP "lane_p[2]"  SITE "C3";
LOCATE COMP "lane_p[3]"  SITE "E5";
LOCATE COMP "lane_p[4]"  SITE "N4";
LOCATE COMP "lane_p[5]"  SITE "L3";
LOCATE COMP "lane_p[6]"  SITE "N2";
LOCATE COMP "lane_p[7]"  SITE "L1";
IOBUF  PORT "lane_p[0]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "lane_p[1]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "lane_p[2]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "lane_p[3]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "lane_p[4]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "lane_p[5]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "lane_p[6]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "lane_p[7]"  IO_TYPE=LVDS DIFFRESISTOR=100;

# ============================================================================
# Chip lanes, right, clk_edge_right
# ============================================================================
# Chips 4 and 5 in bank 2, chips 6 and 7 in bank 3.
LOCATE COMP "lane_p[8]"   SITE "E16";
LOCATE COMP "lane_p[9]"   SITE "E18";
LOCATE COMP "lane_p[10]"  SITE "G16";
LOCATE COMP "lane_p[11]"  SITE "J17";
LOCATE COMP "lane_p[12]"  SITE "P19";
LOCATE COMP "lane_p[13]"  SITE "T20";
LOCATE COMP "lane_p[14]"  SITE "T19";
LOCATE COMP "lane_p[15]"  SITE "U19";
IOBUF  PORT "lane_p[8]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "lane_p[9]"   IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "lane_p[10]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "lane_p[11]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "lane_p[12]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "lane_p[13]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "lane_p[14]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "lane_p[15]"  IO_TYPE=LVDS DIFFRESISTOR=100;

# ============================================================================
# Shutter loopback, clk_edge of each side
# ============================================================================
# [0] in bank 7, [1] in bank 2.
LOCATE COMP "shutter_loop_p[0]"  SITE "A2";
LOCATE COMP "shutter_loop_p[1]"  SITE "H18";
IOBUF  PORT "shutter_loop_p[0]"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "shutter_loop_p[1]"  IO_TYPE=LVDS DIFFRESISTOR=100;

# ============================================================================
# Forwarded references and shutter, clk_ref
# ============================================================================
# True LVDS drivers exist only on the A/B pairs of the left and right banks.
LOCATE COMP "ref_p[0]"   SITE "C4";
LOCATE COMP "ref_p[1]"   SITE "E4";
LOCATE COMP "ref_p[2]"   SITE "M4";
LOCATE COMP "ref_p[3]"   SITE "N3";
LOCATE COMP "ref_p[4]"   SITE "D18";
LOCATE COMP "ref_p[5]"   SITE "F17";
LOCATE COMP "ref_p[6]"   SITE "N19";
LOCATE COMP "ref_p[7]"   SITE "P20";
LOCATE COMP "shutter_p"  SITE "F4";
IOBUF  PORT "ref_p[0]"   IO_TYPE=LVDS;
IOBUF  PORT "ref_p[1]"   IO_TYPE=LVDS;
IOBUF  PORT "ref_p[2]"   IO_TYPE=LVDS;
IOBUF  PORT "ref_p[3]"   IO_TYPE=LVDS;
IOBUF  PORT "ref_p[4]"   IO_TYPE=LVDS;
IOBUF  PORT "ref_p[5]"   IO_TYPE=LVDS;
IOBUF  PORT "ref_p[6]"   IO_TYPE=LVDS;
IOBUF  PORT "ref_p[7]"   IO_TYPE=LVDS;
IOBUF  PORT "shutter_p"  IO_TYPE=LVDS;

# ============================================================================
# Chip control, clk_sys
# ============================================================================
LOCATE COMP "ctl_sclk"       SITE "C1";
LOCATE COMP "ctl_mosi"       SITE "D1";
LOCATE COMP "ctl_miso"       SITE "D2";
LOCATE COMP "ctl_sel_n[0]"   SITE "E1";
LOCATE COMP "ctl_sel_n[1]"   SITE "B2";
LOCATE COMP "ctl_sel_n[2]"   SITE "C2";
LOCATE COMP "ctl_sel_n[3]"   SITE "H4";
LOCATE COMP "ctl_sel_n[4]"   SITE "C20";
LOCATE COMP "ctl_sel_n[5]"   SITE "D19";
LOCATE COMP "ctl_sel_n[6]"   SITE "D20";
LOCATE COMP "ctl_sel_n[7]"   SITE "E19";
LOCATE COMP "chip_rst_n[0]"  SITE "G5";
LOCATE COMP "chip_rst_n[1]"  SITE "H5";
LOCATE COMP "chip_rst_n[2]"  SITE "H3";
LOCATE COMP "chip_rst_n[3]"  SITE "F3";
LOCATE COMP "chip_rst_n[4]"  SITE "E20";
LOCATE COMP "chip_rst_n[5]"  SITE "F19";
LOCATE COMP "chip_rst_n[6]"  SITE "F20";
LOCATE COMP "chip_rst_n[7]"  SITE "G20";
IOBUF  PORT "ctl_sclk"       IO_TYPE=LVCMOS25;
IOBUF  PORT "ctl_mosi"       IO_TYPE=LVCMOS25;
IOBUF  PORT "ctl_miso"       IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF  PORT "ctl_sel_n[0]"   IO_TYPE=LVCMOS25;
IOBUF  PORT "ctl_sel_n[1]"   IO_TYPE=LVCMOS25;
IOBUF  PORT "ctl_sel_n[2]"   IO_TYPE=LVCMOS25;
IOBUF  PORT "ctl_sel_n[3]"   IO_TYPE=LVCMOS25;
IOBUF  PORT "ctl_sel_n[4]"   IO_TYPE=LVCMOS25;
IOBUF  PORT "ctl_sel_n[5]"   IO_TYPE=LVCMOS25;
IOBUF  PORT "ctl_sel_n[6]"   IO_TYPE=LVCMOS25;
IOBUF  PORT "ctl_sel_n[7]"   IO_TYPE=LVCMOS25;
IOBUF  PORT "chip_rst_n[0]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "chip_rst_n[1]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "chip_rst_n[2]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "chip_rst_n[3]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "chip_rst_n[4]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "chip_rst_n[5]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "chip_rst_n[6]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "chip_rst_n[7]"  IO_TYPE=LVCMOS25;

# ============================================================================
# RGMII port 0, left, clk_rx0 and clk_sys
# ============================================================================
# The receive clock sits on PCLKT6_1, a PCLK pin.
LOCATE COMP "eth0_rxc"     SITE "G2";
LOCATE COMP "eth0_rx_ctl"  SITE "F1";
LOCATE COMP "eth0_rxd[0]"  SITE "H2";
LOCATE COMP "eth0_rxd[1]"  SITE "G1";
LOCATE COMP "eth0_rxd[2]"  SITE "J4";
LOCATE COMP "eth0_rxd[3]"  SITE "J5";
LOCATE COMP "eth0_txc"     SITE "K2";
LOCATE COMP "eth0_tx_ctl"  SITE "J1";
LOCATE COMP "eth0_txd[0]"  SITE "H1";
LOCATE COMP "eth0_txd[1]"  SITE "K1";
LOCATE COMP "eth0_txd[2]"  SITE "K4";
LOCATE COMP "eth0_txd[3]"  SITE "K5";
LOCATE COMP "eth0_mdc"     SITE "J3";
LOCATE COMP "eth0_mdio"    SITE "K3";
LOCATE COMP "eth0_rst_n"   SITE "L4";
IOBUF  PORT "eth0_rxc"     IO_TYPE=LVCMOS25;
IOBUF  PORT "eth0_rx_ctl"  IO_TYPE=LVCMOS25;
IOBUF  PORT "eth0_rxd[0]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "eth0_rxd[1]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "eth0_rxd[2]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "eth0_rxd[3]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "eth0_txc"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth0_tx_ctl"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth0_txd[0]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth0_txd[1]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth0_txd[2]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth0_txd[3]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth0_mdc"     IO_TYPE=LVCMOS25;
IOBUF  PORT "eth0_mdio"    IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF  PORT "eth0_rst_n"   IO_TYPE=LVCMOS25;
FREQUENCY PORT "eth0_rxc" 125 MHZ;

# ============================================================================
# RGMII port 1, right, clk_rx1 and clk_sys
# ============================================================================
# The receive clock sits on PCLKT3_1, a PCLK pin.
LOCATE COMP "eth1_rxc"     SITE "L20";
LOCATE COMP "eth1_rx_ctl"  SITE "M20";
LOCATE COMP "eth1_rxd[0]"  SITE "L19";
LOCATE COMP "eth1_rxd[1]"  SITE "M19";
LOCATE COMP "eth1_rxd[2]"  SITE "L16";
LOCATE COMP "eth1_rxd[3]"  SITE "L17";
LOCATE COMP "eth1_txc"     SITE "N16";
LOCATE COMP "eth1_tx_ctl"  SITE "M17";
LOCATE COMP "eth1_txd[0]"  SITE "N18";
LOCATE COMP "eth1_txd[1]"  SITE "P17";
LOCATE COMP "eth1_txd[2]"  SITE "N17";
LOCATE COMP "eth1_txd[3]"  SITE "P16";
LOCATE COMP "eth1_mdc"     SITE "L18";
LOCATE COMP "eth1_mdio"    SITE "M18";
LOCATE COMP "eth1_rst_n"   SITE "R16";
IOBUF  PORT "eth1_rxc"     IO_TYPE=LVCMOS25;
IOBUF  PORT "eth1_rx_ctl"  IO_TYPE=LVCMOS25;
IOBUF  PORT "eth1_rxd[0]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "eth1_rxd[1]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "eth1_rxd[2]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "eth1_rxd[3]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "eth1_txc"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth1_tx_ctl"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth1_txd[0]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth1_txd[1]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth1_txd[2]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth1_txd[3]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth1_mdc"     IO_TYPE=LVCMOS25;
IOBUF  PORT "eth1_mdio"    IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF  PORT "eth1_rst_n"   IO_TYPE=LVCMOS25;
FREQUENCY PORT "eth1_rxc" 125 MHZ;

# ============================================================================
# SDRAM, clk_sys
# ============================================================================
LOCATE COMP "sdram_dq[0]"   SITE "A6";
LOCATE COMP "sdram_dq[1]"   SITE "B6";
LOCATE COMP "sdram_dq[2]"   SITE "E6";
LOCATE COMP "sdram_dq[3]"   SITE "D6";
LOCATE COMP "sdram_dq[4]"   SITE "E7";
LOCATE COMP "sdram_dq[5]"   SITE "D7";
LOCATE COMP "sdram_dq[6]"   SITE "C6";
LOCATE COMP "sdram_dq[7]"   SITE "C7";
LOCATE COMP "sdram_dqm[0]"  SITE "E8";
LOCATE COMP "sdram_dq[8]"   SITE "D8";
LOCATE COMP "sdram_dq[9]"   SITE "C8";
LOCATE COMP "sdram_dq[10]"  SITE "B8";
LOCATE COMP "sdram_dq[11]"  SITE "A7";
LOCATE COMP "sdram_dq[12]"  SITE "A8";
LOCATE COMP "sdram_dq[13]"  SITE "D9";
LOCATE COMP "sdram_dq[14]"  SITE "E9";
LOCATE COMP "sdram_dq[15]"  SITE "C9";
LOCATE COMP "sdram_dqm[1]"  SITE "D10";
LOCATE COMP "sdram_a[0]"    SITE "E10";
LOCATE COMP "sdram_a[1]"    SITE "B9";
LOCATE COMP "sdram_a[2]"    SITE "C10";
LOCATE COMP "sdram_a[3]"    SITE "A9";
LOCATE COMP "sdram_a[4]"    SITE "B10";
LOCATE COMP "sdram_a[5]"    SITE "A10";
LOCATE COMP "sdram_a[6]"    SITE "A11";
LOCATE COMP "sdram_a[7]"    SITE "B11";
LOCATE COMP "sdram_a[8]"    SITE "C11";
LOCATE COMP "sdram_a[9]"    SITE "D11";
LOCATE COMP "sdram_a[10]"   SITE "E11";
LOCATE COMP "sdram_a[11]"   SITE "B12";
LOCATE COMP "sdram_a[12]"   SITE "C12";
LOCATE COMP "sdram_ba[0]"   SITE "D12";
LOCATE COMP "sdram_ba[1]"   SITE "E12";
LOCATE COMP "sdram_clk"     SITE "A12";
LOCATE COMP "sdram_cke"     SITE "A13";
LOCATE COMP "sdram_cs_n"    SITE "B13";
LOCATE COMP "sdram_ras_n"   SITE "C13";
LOCATE COMP "sdram_cas_n"   SITE "D13";
LOCATE COMP "sdram_we_n"    SITE "E13";
LOCATE COMP "sdram_dqm[2]"  SITE "A14";
LOCATE COMP "sdram_dq[16]"  SITE "C14";
LOCATE COMP "sdram_dq[17]"  SITE "D14";
LOCATE COMP "sdram_dq[18]"  SITE "E14";
LOCATE COMP "sdram_dq[19]"  SITE "A15";
LOCATE COMP "sdram_dq[20]"  SITE "B15";
LOCATE COMP "sdram_dq[21]"  SITE "C15";
LOCATE COMP "sdram_dq[22]"  SITE "D15";
LOCATE COMP "sdram_dq[23]"  SITE "E15";
LOCATE COMP "sdram_dqm[3]"  SITE "A16";
LOCATE COMP "sdram_dq[24]"  SITE "B16";
LOCATE COMP "sdram_dq[25]"  SITE "C16";
LOCATE COMP "sdram_dq[26]"  SITE "D16";
LOCATE COMP "sdram_dq[27]"  SITE "B17";
LOCATE COMP "sdram_dq[28]"  SITE "C17";
LOCATE COMP "sdram_dq[29]"  SITE "A17";
LOCATE COMP "sdram_dq[30]"  SITE "B18";
LOCATE COMP "sdram_dq[31]"  SITE "A18";
IOBUF  PORT "sdram_dq[0]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[1]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[2]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[3]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[4]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[5]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[6]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[7]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dqm[0]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[8]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[9]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[10]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[11]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[12]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[13]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[14]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[15]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dqm[1]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_a[0]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_a[1]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_a[2]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_a[3]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_a[4]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_a[5]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_a[6]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_a[7]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_a[8]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_a[9]"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_a[10]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_a[11]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_a[12]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_ba[0]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_ba[1]"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_clk"     IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_cke"     IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_cs_n"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_ras_n"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_cas_n"   IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_we_n"    IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dqm[2]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[16]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[17]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[18]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[19]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[20]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[21]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[22]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[23]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dqm[3]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[24]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[25]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[26]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[27]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[28]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[29]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[30]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF  PORT "sdram_dq[31]"  IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
