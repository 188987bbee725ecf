.. ============================================================================
.. pinout.rst  --  pin and bank plan of the LFE5U-85F CABGA381
.. ============================================================================

=====================================
bretten-ccu Pin and Bank Plan
=====================================

1 Banks
=======

bretten-ccu uses six of the seven I/O banks of the LFE5U-85F in the CABGA381
package. The chip links, forwarded references, chip control and both RGMII
ports sit on the left and right banks at 2.5 V, and the SDRAM takes the two
top banks at 3.3 V. Bank 8 carries the configuration flash and has no design
pin. The pin numbers, banks, PIO letters and pin functions below are taken
from the Trellis database of the device (iodb.json, package CABGA381). The
bank supplies and their use are given below.

====  ======  ======  =========  =====================================================
Bank  Side    VCCIO   Pins used  Contents
====  ======  ======  =========  =====================================================
7     left    2.5 V   28 of 32   lanes of chips 0 and 1, ref_p[1:0], shutter_p,
                                 shutter_loop_p[0], osc_25m, serial bus, chip 0 to 3
                                 selects and resets
6     left    2.5 V   27 of 33   lanes of chips 2 and 3, ref_p[3:2], RGMII port 0
2     right   2.5 V   22 of 34   lanes of chips 4 and 5, ref_p[5:4], shutter_loop_p[1],
                                 chip 4 to 7 selects and resets
3     right   2.5 V   27 of 33   lanes of chips 6 and 7, ref_p[7:6], RGMII port 1
0     top     3.3 V   27 of 27   SDRAM data 15 to 0, masks 1 and 0, address 8 to 0
1     top     3.3 V   30 of 33   SDRAM data 31 to 16, masks 3 and 2, address 12 to 9,
                                 bank address, clock and command
8     bottom  -       0 of 13    configuration flash
====  ======  ======  =========  =====================================================

The LPF declares these supplies in BANK lines. nextpnr derives the bank
voltage from the IO types and stops on a mix, while the pin check compares
every IO type with the BANK line of its bank.

2 Pin Count
===========

The top level has 134 port bits. A differential port names only its P pin,
and its N pin is taken with it, so the 27 differential ports occupy 54 pins.
The count per group is given below.

=================================  =========  ====
Group                              Port bits  Pins
=================================  =========  ====
Lanes, LVDS input                  16         32
Forwarded references and shutter   9          18
Shutter loopback, LVDS input       2          4
Chip control                       19         19
RGMII port 0 with MDIO and reset   15         15
RGMII port 1 with MDIO and reset   15         15
SDRAM                              57         57
Oscillator                         1          1
Total                              134        161
=================================  =========  ====

The package has 205 user I/O, so 161 of 205 pins are used and 44 are free.
Of the free pins, 13 are in bank 8 and 31 are spread over banks 1, 2, 3, 6
and 7 (section 1).

3 Pin Groups
============

3.1 Chip lanes
--------------

Lane 2n and lane 2n + 1 belong to chip n, and both lanes of a chip sit in
one bank. Every lane is an LVDS25 input (IO_TYPE LVDS) with the on-die
100 ohm termination (DIFFRESISTOR=100). The lane pins are listed below.

==========  ====  ====  =====  =====  ===
Port        Chip  Bank  P pin  N pin  PIO
==========  ====  ====  =====  =====  ===
lane_p[0]   0     7     B5     C5     C
lane_p[1]   0     7     A3     B3     C
lane_p[2]   1     7     C3     D3     C
lane_p[3]   1     7     E5     F5     C
lane_p[4]   2     6     N4     P5     C
lane_p[5]   2     6     L3     L2     C
lane_p[6]   3     6     N2     M1     A
lane_p[7]   3     6     L1     N1     C
lane_p[8]   4     2     E16    F16    C
lane_p[9]   4     2     E18    F18    C
lane_p[10]  5     2     G16    H16    C
lane_p[11]  5     2     J17    J16    C
lane_p[12]  6     3     P19    P18    C
lane_p[13]  6     3     T20    U20    C
lane_p[14]  7     3     T19    R18    A
lane_p[15]  7     3     U19    T18    C
==========  ====  ====  =====  =====  ===

3.2 Forwarded references, shutter and loopback
----------------------------------------------

The eight references and the shared shutter are true LVDS25 outputs, so
each sits on the A pin of an A/B pair. The two loopback inputs return the
shutter on the board, [0] on the left and [1] on the right. These pins are
listed below.

=================  ====  =====  =====  ===
Port               Bank  P pin  N pin  PIO
=================  ====  =====  =====  ===
ref_p[0]           7     C4     B4     A
ref_p[1]           7     E4     D5     A
ref_p[2]           6     M4     N5     A
ref_p[3]           6     N3     M3     A
ref_p[4]           2     D18    E17    A
ref_p[5]           2     F17    G18    A
ref_p[6]           3     N19    N20    A
ref_p[7]           3     P20    R20    A
shutter_p          7     F4     E3     A
shutter_loop_p[0]  7     A2     B1     A
shutter_loop_p[1]  2     H18    H17    A
=================  ====  =====  =====  ===

3.3 Chip control
----------------

The serial bus and the selects and resets of chips 0 to 3 sit in bank 7,
those of chips 4 to 7 in bank 2. All are LVCMOS25, and ctl_miso has the
weak pull-up. The pins are listed below.

=============  ====  ===
Port           Bank  Pin
=============  ====  ===
ctl_sclk       7     C1
ctl_mosi       7     D1
ctl_miso       7     D2
ctl_sel_n[0]   7     E1
ctl_sel_n[1]   7     B2
ctl_sel_n[2]   7     C2
ctl_sel_n[3]   7     H4
ctl_sel_n[4]   2     C20
ctl_sel_n[5]   2     D19
ctl_sel_n[6]   2     D20
ctl_sel_n[7]   2     E19
chip_rst_n[0]  7     G5
chip_rst_n[1]  7     H5
chip_rst_n[2]  7     H3
chip_rst_n[3]  7     F3
chip_rst_n[4]  2     E20
chip_rst_n[5]  2     F19
chip_rst_n[6]  2     F20
chip_rst_n[7]  2     G20
=============  ====  ===

3.4 RGMII
---------

Each port keeps its receive group on the PCLK pins of its bank and its
transmit group beside it. Transmit outputs use SLEWRATE=FAST, and mdio has
the weak pull-up. The pins of port 0 (left) are listed below.

===========  ====  ===  ==========
Port         Bank  Pin  Function
===========  ====  ===  ==========
eth0_rxc     6     G2   PCLKT6_1
eth0_rx_ctl  6     F1   PCLKC6_1
eth0_rxd[0]  6     H2   PCLKT6_0
eth0_rxd[1]  6     G1   PCLKC6_0
eth0_rxd[2]  6     J4   GR_PCLK6_0
eth0_rxd[3]  6     J5   -
eth0_txc     6     K2   -
eth0_tx_ctl  6     J1   -
eth0_txd[0]  6     H1   -
eth0_txd[1]  6     K1   -
eth0_txd[2]  6     K4   -
eth0_txd[3]  6     K5   VREF1_6
eth0_mdc     6     J3   GR_PCLK6_1
eth0_mdio    6     K3   -
eth0_rst_n   6     L4   -
===========  ====  ===  ==========

The pins of port 1 (right) are listed below.

===========  ====  ===  ==========
Port         Bank  Pin  Function
===========  ====  ===  ==========
eth1_rxc     3     L20  PCLKT3_1
eth1_rx_ctl  3     M20  PCLKC3_1
eth1_rxd[0]  3     L19  PCLKT3_0
eth1_rxd[1]  3     M19  PCLKC3_0
eth1_rxd[2]  3     L16  GR_PCLK3_0
eth1_rxd[3]  3     L17  -
eth1_txc     3     N16  -
eth1_tx_ctl  3     M17  -
eth1_txd[0]  3     N18  -
eth1_txd[1]  3     P17  -
eth1_txd[2]  3     N17  -
eth1_txd[3]  3     P16  VREF1_3
eth1_mdc     3     L18  GR_PCLK3_1
eth1_mdio    3     M18  -
eth1_rst_n   3     R16  -
===========  ====  ===  ==========

3.5 SDRAM
---------

All SDRAM pins are LVCMOS33 with SLEWRATE=FAST and DRIVE=8. The low data
half and its masks sit in bank 0, the high half in bank 1. The pins are
listed below, in the order of the port indices.

========================================  ====  =================================
Ports (in index order)                    Bank  Pins
========================================  ====  =================================
sdram_dq[7:0]                             0     A6 B6 E6 D6 E7 D7 C6 C7
sdram_dq[15:8]                            0     D8 C8 B8 A7 A8 D9 E9 C9
sdram_dqm[1:0]                            0     E8 D10
sdram_a[8:0]                              0     E10 B9 C10 A9 B10 A10 A11 B11 C11
sdram_a[12:9]                             1     D11 E11 B12 C12
sdram_ba[1:0]                             1     D12 E12
sdram_clk, cke, cs_n, ras_n, cas_n, we_n  1     A12 A13 B13 C13 D13 E13
sdram_dq[23:16]                           1     C14 D14 E14 A15 B15 C15 D15 E15
sdram_dq[31:24]                           1     B16 C16 D16 B17 C17 A17 B18 A18
sdram_dqm[3:2]                            1     A14 A16
========================================  ====  =================================

4 Pair Rules
============

The rules below hold for every differential port. Each is checked by
scripts/check_pins.py against the device database, and the pinout run of
section 9 shows which of them nextpnr and ecppack also enforce.

* The P pin of an LVDS pair is the A or C pin of its PIO group, and the N pin
  is the B or D pin beside it. No other port may use the N pin.
* True LVDS output drivers exist only on A/B pairs in the left and right
  banks (2, 3, 6, 7). The Trellis tile data define OUTPUT_LVDS only for PIO A
  of the left and right PIC tiles, and ecppack refuses it anywhere else.
* The IO type of 2.5 V LVDS is named LVDS in the LPF. The name LVDS25 passes
  nextpnr but gives a bitstream setting that ecppack cannot set.
* LVDS inputs carry DIFFRESISTOR=100. DRIVE and SLEWRATE are never set on a
  differential pin, and DRIVE is set only on 3.3 V pins, because nextpnr
  can set it only there and warns otherwise.

5 Clock Pins and PLLs
=====================

The clock inputs are placed on clock-capable pins, as given below.

========  ===  ====  ========  ============================================
Port      Pin  Bank  Function  Use
========  ===  ====  ========  ============================================
osc_25m   G3   7     PCLKT7_1  reference of PLL A (dedicated path to PLL UL)
                               and, over the primary network, of PLL B
eth0_rxc  G2   6     PCLKT6_1  clk_rx0
eth1_rxc  L20  3     PCLKT3_1  clk_rx1
========  ===  ====  ========  ============================================

PLL A is placed at PLL UL, because only the corner PLLs on the left reach
the left edge clocks and G3 has a dedicated path to PLL UL. PLL B is placed
at PLL UR. Both run from the 25 MHz oscillator with CLKOP as feedback. The
outputs are given below. A phase is given against the output with phase 0
of the same PLL.

======  ======  ===========  ==========  ===========  =====================
PLL     Output  Clock        Frequency   Divider      Phase
======  ======  ===========  ==========  ===========  =====================
A (UL)  VCO                  480 MHz     CLKI 5,      -
                                         CLKFB 48
A (UL)  CLKOP   edge clocks  240 MHz     2            0
A (UL)  CLKOS   clk_core     80 MHz      6            0
A (UL)  CLKOS2  clk_ref      40 MHz      12           0
B (UR)  VCO                  500 MHz     CLKI 1,      -
                                         CLKFB 5
B (UR)  CLKOP   clk_sys      125 MHz     4            0
B (UR)  CLKOS   clk_sys_90   125 MHz     4            90 degrees
B (UR)  CLKOS2  clk_sdram    125 MHz     4            146.25 degrees
                                                      (SDRAM_CLOCK_STEPS 13)
======  ======  ===========  ==========  ===========  =====================

The phase of clk_sdram is set by the ccu_io parameter SDRAM_CLOCK_STEPS in
steps of 11.25 degrees (0.25 ns, one eighth of a 500 MHz VCO period).

6 Edge Clocks
=============

Each IDDRX2F takes the edge clock of its own bank. An ECLKSYNCB input on the
left reaches only PLL UL, PLL LL and the left PCLK pins, and one on the
right only PLL UR, PLL LR and the right PCLK pins. A bank edge clock can be
driven by the ECLKSYNCB of its own bank, by that of the other bank of its
side, or by a bridge ECLKSYNCB that ECLKBRIDGECS feeds across the device.
The plan per bank is given below.

====  ============  =======================================  ==============
Bank  Edge clock    Source                                   CLKDIVF
====  ============  =======================================  ==============
7     ECLK0         ECLKSYNCB of bank 7, from PLL A CLKOP    left CLKDIV0
6     ECLK0         the same ECLKSYNCB, neighbour path       left CLKDIV0
2     ECLK1         bridge ECLKSYNCB, fed by ECLKBRIDGECS    right CLKDIV1
                    on the left from PLL A CLKOP
3     ECLK1         the same bridge ECLKSYNCB                right CLKDIV1
====  ============  =======================================  ==============

One ECLKSYNCB and one CLKDIVF serve each side, so the gearboxes of a side and
its word clock start from one edge. clk_edge_left and clk_edge_right are
those two ECLKSYNCB outputs, and clk_word_left and clk_word_right their
CLKDIVF outputs divided by 2. Each bank uses one of its two edge clocks and
the device uses one of its two bridges, so a second edge clock remains in
every bank.

After PLL A locks, and after every reset request of a word clock, a
sequencer on osc_25m holds CLKDIVF and the IDDRX2F of the side in reset for
16 cycles, stops the edge clock with STOP for 4 cycles, releases the resets
while it is stopped for 4 more, and restarts it. The word-clock reset is
released 3 word-clock cycles later.

7 I/O Cells
===========

Every lane, reference, RGMII and SDRAM pin is served by a cell in the
IOLOGIC of its own pin. The cells per group are given below.

==========================  =====================================  ===========
Group                       Cells                                  Clock
==========================  =====================================  ===========
lanes, loopback             DELAYF (128 taps), IDDRX2F             clk_edge,
                                                                   clk_word
references, shutter         ODDRX1F                                clk_ref
RGMII transmit              ODDRX1F for data and control           clk_sys
RGMII transmit clock        ODDRX1F, D0 = 1, D1 = 0                clk_sys_90
RGMII receive               DELAYG (SCLK_ZEROHOLD), IDDRX1F        clk_rx<p>
SDRAM command, address,     OFS1P3BX or OFS1P3DX                   clk_sys
masks
SDRAM data                  OFS1P3DX, OFS1P3BX on the tristate,    clk_sys
                            IFS1P3DX, BB
SDRAM clock                 ODDRX1F, D0 = 1, D1 = 0                clk_sdram
MDIO                        BB                                     -
==========================  =====================================  ===========

The Diamond register cells OFS1P3BX, OFS1P3DX and IFS1P3DX are mapped by
yosys to TRELLIS_FF with the syn_useioff attribute, and nextpnr places
each of them in the IOLOGIC of its pin or stops with an error. The pinout
run shows all 57 SDRAM pins in SIOLOGIC cells.

One IOLOGIC has a single clock for its input, output and tristate
registers, and nextpnr stops with "conflicting clocks" when they differ.
The data pins therefore capture on clk_sys, and the phase is applied to the
forwarded clock. sdram_clk is clk_sdram, which is clk_sys inverted and
advanced by 0.75 ns. Against the command and write budget of the interface
document (bretten-ccu Interface, Section 2.5), the clock edge at the
SDRAM moves from 4.0 ns to 3.25 ns after the command edge, which leaves a
setup margin of 1.35 ns and a hold margin of 3.55 ns. The read data then
arrive 0.75 ns earlier, and the capture on the next clk_sys edge keeps the
read margins of that budget (0.85 ns setup, 0.75 ns hold). No crossing from
a capture clock into clk_sys is needed.

Command, address and mask registers come out of reset set (inhibit, byte
masked), the data and tristate registers cleared and set. All SDRAM
registers share rst_sys as their reset and have no clock enable, because
the registers of one pin must share them.

8 Core Boundary
===============

ccu_io (rtl/top/ccu_io.sv) holds every I/O cell, both PLLs, the edge
clocks and the domain resets. The top level connects its pin ports one to
one to the ports of section 3 and connects the core to the ports below.
Every signal is active high unless its name ends in _n.

========================  ===  =====  ===============  ==============================================
Port                      Dir  Width  Clock            Function
========================  ===  =====  ===============  ==============================================
clk_word_left             out  1      -                120 MHz word clock of lanes 0 to 7, loopback 0
rst_word_left             out  1      clk_word_left    reset of that domain
clk_word_right            out  1      -                120 MHz word clock of lanes 8 to 15, loopback 1
rst_word_right            out  1      clk_word_right   reset of that domain
clk_core                  out  1      -                80 MHz cluster core
rst_core                  out  1      clk_core         reset of that domain
clk_ref                   out  1      -                40 MHz reference and shutter clock
rst_ref                   out  1      clk_ref          reset of that domain
clk_sys                   out  1      -                125 MHz system clock
rst_sys                   out  1      clk_sys          reset of that domain
clk_rx0, clk_rx1          out  1      -                RGMII receive clocks from eth<p>_rxc
rst_rx0, rst_rx1          out  1      clk_rx<p>        reset of that domain
pll_a_locked              out  1      none             PLL A lock, asynchronous
pll_b_locked              out  1      none             PLL B lock, asynchronous
domain_reset_request      in   7      none             asynchronous request per domain, bit order of
                                                       DOMAIN_RESET: 0 word left, 1 word right,
                                                       2 core, 3 ref, 4 sys, 5 rx0, 6 rx1
lane_bits                 out  16x4   clk_word side    IDDRX2F Q0 to Q3, Q0 received first
lane_delay_load_n         in   16     clk_word side    DELAYF LOADN, tap to 0 while low
lane_delay_move           in   16     clk_word side    DELAYF MOVE, one tap per rising edge
lane_delay_direction      in   16     clk_word side    DELAYF DIRECTION, 0 increase, 1 decrease
lane_delay_cflag          out  16     clk_word side    DELAYF CFLAG, at the end of the range
loop_bits                 out  2x4    clk_word side    loopback IDDRX2F Q0 to Q3, [0] left
loop_delay_load_n         in   2      clk_word side    loopback DELAYF LOADN
loop_delay_move           in   2      clk_word side    loopback DELAYF MOVE
loop_delay_direction      in   2      clk_word side    loopback DELAYF DIRECTION
loop_delay_cflag          out  2      clk_word side    loopback DELAYF CFLAG
ref_bits                  in   8x2    clk_ref          reference n, [0] first half, [1] second half
                                                       of the clk_ref cycle (2'b01 forwards clk_ref)
shutter_bits              in   2      clk_ref          shutter, [0] first half, [1] second half
chip_sclk                 in   1      clk_sys          to ctl_sclk
chip_mosi                 in   1      clk_sys          to ctl_mosi
chip_miso                 out  1      none             from ctl_miso, not synchronized
chip_sel_n                in   8      clk_sys          to ctl_sel_n
chip_reset_n              in   8      clk_sys          to chip_rst_n
gmii_tx_data              in   2x8    clk_sys          transmit byte of port p, [3:0] leaves first
gmii_tx_enable            in   2      clk_sys          TX_EN
gmii_tx_error             in   2      clk_sys          TX_ER
gmii_rx_data              out  2x8    clk_rx<p>        receive byte of port p, [3:0] arrived first
gmii_rx_valid             out  2      clk_rx<p>        RX_DV
gmii_rx_error             out  2      clk_rx<p>        RX_ER
mdio_clock                in   2      clk_sys          to eth<p>_mdc
mdio_out                  in   2      clk_sys          data driven on eth<p>_mdio
mdio_enable               in   2      clk_sys          drives eth<p>_mdio while high
mdio_in                   out  2      none             level of eth<p>_mdio, not synchronized
phy_reset_n               in   2      clk_sys          to eth<p>_rst_n
mem_cke                   in   1      clk_sys          sdram_cke, one cycle later
mem_cs_n, mem_ras_n,      in   1      clk_sys          SDRAM command, one cycle later
mem_cas_n, mem_we_n
mem_ba                    in   2      clk_sys          sdram_ba, one cycle later
mem_a                     in   13     clk_sys          sdram_a, one cycle later
mem_dqm                   in   4      clk_sys          sdram_dqm, one cycle later
mem_dq_out                in   32     clk_sys          write data, on sdram_dq one cycle later
mem_dq_oe                 in   1      clk_sys          drives sdram_dq from the next cycle while high
mem_dq_in                 out  32     clk_sys          sdram_dq taken at each clk_sys edge
========================  ===  =====  ===============  ==============================================

A port of a word clock belongs to the side of its lane (lanes 0 to 7 left,
8 to 15 right). The RGMII receive path delivers a byte one receive clock
after its second nibble, and mem_dq_in shows the pins as they were at the
previous clk_sys edge, so the SDRAM controller counts one cycle for the
output register and one for the capture register in its read latency.

9 Verification
==============

The checks of the pinout and the ring are listed below.

=============  ============================================================  ====================
Target         Content                                                       Result
=============  ============================================================  ====================
test-pins      check_pins.py on the LPF against the port list and iodb.json  pass, 10 faulty LPF
               (must pass), on ten faulty copies (each must fail with its    copies caught and the
               message) and without the database (must fail)                 missing database
test-ring      lint of every model, then the ring testbench in Verilator     pass in both
               and in Icarus: clock periods, PRBS-7 through DELAYF and
               IDDRX2F, DELAYF end flag, SDRAM registers, RGMII loopback
pins-pnr       the ring with a token core through yosys, nextpnr (speed 8,   pass, every clock
               real LPF) and ecppack, outside CI                             met after routing
=============  ============================================================  ====================

The pin check reads the top-level ports from rtl/top/bretten_ccu.sv once it
exists and from constraints/ports.txt until then. The pinout run is
recorded in runs/pins-ring/.
