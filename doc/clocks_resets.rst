.. ============================================================================
.. clocks_resets.rst  --  clock plan, crossings and domain resets
.. ============================================================================

=====================================
bretten-ccu Clocks, Crossings, Resets
=====================================

1 Clocks
========

1.1 PLL A
---------

PLL A takes osc_25m and runs its VCO at 480 MHz, so the edge clocks, the
cluster core and the references forwarded to the chips share one frequency
base and the links are mesochronous. The input divider is 5 and the
feedback divider 48, with feedback from CLKOP, so the phase-frequency
detector runs at 5 MHz. The outputs are given below.

=========  ==========  =========  ======  =============================================
Output     Frequency   Divider    Phase   Use
=========  ==========  =========  ======  =============================================
CLKOP      240 MHz     2          0       ECLKSYNCB left and right
CLKOS      80 MHz      6          0       clk_core
CLKOS2     40 MHz      12         0       clk_ref
=========  ==========  =========  ======  =============================================

1.2 Edge and word clocks
------------------------

Each side has its own ECLKSYNCB, driven by CLKOP, whose output is the edge
clock of that side (clk_edge_left, clk_edge_right, 240 MHz). A CLKDIVF
with DIV 2.0 on each edge clock makes the word clock of that side
(clk_word_left, clk_word_right, 120 MHz). Every IDDRX2F of a side takes the
edge clock as ECLK and the CLKDIVF output itself as SCLK, and the lane
receivers of that side run on the same CLKDIVF output net. The two sides
are never timed together.

A word clock is started by this sequence: ECLKSYNCB STOP is raised, the
CLKDIVF RST is raised and released, and STOP is lowered again. The word
clock can then start on either edge of the edge clock, so its phase against
module time can differ by one edge-clock period (4.17 ns) from the last
start. The loopback measurement of the specification, Section 13.1,
restores the phase after every start.

1.3 Module time
---------------

Module time is counted in clk_ref, one coarse tick per 40 MHz cycle, so
the shutter edges fall exactly on coarse ticks. clk_core receives it as a
Gray count through sync_bits and lags it by at most 75 ns. This lag only
touches the uses of module time that tolerate a microsecond (extension,
trust, the release floor and draining).

1.4 PLL B
---------

PLL B takes osc_25m and runs its VCO at 500 MHz. The input divider is 1
and the feedback divider 5, with feedback from CLKOP. The fine phase step
is one eighth of a VCO cycle (0.25 ns). The outputs are given below.

=========  ==========  =========  =============  ============================================
Output     Frequency   Divider    Phase          Use
=========  ==========  =========  =============  ============================================
CLKOP      125 MHz     4          0              clk_sys
CLKOS      125 MHz     4          90 degrees     clk_sys_90, RGMII transmit clocks only
CLKOS2     125 MHz     4          33.75 degrees  clk_sdram_capture, SDRAM read capture
=========  ==========  =========  =============  ============================================

clk_sys_90 drives only the ODDRX1F cells of eth0_txc and eth1_txc, whose
data inputs are constant, so no data crosses into it. The choice of the
capture phase is derived in the interface description, Section 2.5.

1.5 Receive clocks
------------------

Each PHY drives its receive clock (125 MHz +/- 100 ppm) on a PCLK pin.
eth0_rxc makes clk_rx0 and eth1_rxc makes clk_rx1, each a domain of its
own on a primary clock net. A receive clock stops while its PHY has no
link, and the domain then simply holds its state.

1.6 Clock summary
-----------------

Every clock and the constraint it is timed against are listed below.

==================  ===========  ==========  ============================================
Clock               Frequency    Period      Logic
==================  ===========  ==========  ============================================
clk_edge_left       240 MHz      4.167 ns    IDDRX2F ECLK, chips 0 to 3 and loopback [0]
clk_edge_right      240 MHz      4.167 ns    IDDRX2F ECLK, chips 4 to 7 and loopback [1]
clk_word_left       120 MHz      8.333 ns    lane receivers and training, left
clk_word_right      120 MHz      8.333 ns    lane receivers and training, right
clk_core            80 MHz       12.5 ns     sorters, engines, merger, divider, accept point
clk_ref             40 MHz       25 ns       module time, references, shutter
clk_sys             125 MHz      8 ns        SDRAM, MAC transmit, registers, chip control
clk_sys_90          125 MHz      8 ns        eth0_txc and eth1_txc only
clk_sdram_capture   125 MHz      8 ns        SDRAM read capture registers
clk_rx0, clk_rx1    125 MHz      8 ns        RGMII receive, checked at 125 MHz + 100 ppm
==================  ===========  ==========  ============================================

2 Crossings
===========

No crossing relies on the phase or frequency relation of two clocks, even
of two outputs of one PLL, because the timing tool does not time them
together. Every crossing uses one of the synchronizers below, from the
common blocks.

===============  ==================================================================================
Synchronizer     Rule
===============  ==================================================================================
cdc_fifo         Gray pointers through two flops, reset as one unit by handshake (Section 3)
handshake_xfer   data held stable from request to acknowledge, both through two flops
sync_bits        two flops per bit, only for levels, toggles and Gray counts
reset_sync       asynchronous assertion, release through three flops
===============  ==================================================================================

Every crossing is listed below with the largest routed delay, from the
last flop in the source domain to the first flop in the destination
domain, that it must meet. For Gray pointers and counts the bound also
applies to the skew between the bits, so that no two changes meet in one
sampling window.

====  ==========================  ==================  ===============================================  ===============  ==========
No.   From                        To                  Signals                                          Synchronizer     Bound
====  ==========================  ==================  ===============================================  ===============  ==========
1     clk_word_left               clk_core            words and link events of lanes 0 to 7            cdc_fifo x 8     8.33 ns
2     clk_word_right              clk_core            words and link events of lanes 8 to 15           cdc_fifo x 8     8.33 ns
3     clk_word_left, _right       clk_sys             lane status, taps, calibration results,          handshake_xfer   8.0 ns
                                                      link_error and link_lost counts
4     clk_word_left, _right       clk_sys             prbs_request per chip                            sync_bits        8.0 ns
5     clk_sys                     clk_word_left,      mode_done toggle per chip                        sync_bits        8.33 ns
                                  _right
6     clk_sys                     clk_word_left,      TRAIN_DWELL, LOSS_ERRORS, LOSS_SILENCE,          handshake_xfer   8.33 ns
                                  _right              calibration start
7     clk_word_left, _right       clk_core            side phase of module time for offset rebuilds    handshake_xfer   12.5 ns
8     clk_ref                     clk_core            module time, Gray count                          sync_bits        12.5 ns
9     clk_ref                     clk_sys             shutter state, calibration pulse done            sync_bits        8.0 ns
10    clk_sys                     clk_ref             shutter open and close, calibration pulse        handshake_xfer   25 ns
11    clk_core                    clk_ref             module time restart after a clk_core reset       handshake_xfer   25 ns
12    clk_core                    clk_sys             records, 96 bits x 512                           cdc_fifo         8.0 ns
13    clk_core                    clk_sys             per-chip counter events, module counter events   handshake_xfer   8.0 ns
14    clk_core                    clk_sys             drain state, idle point                          sync_bits        8.0 ns
15    clk_sys                     clk_core            JOIN_WINDOW, offsets, counter clear, shutter     handshake_xfer   12.5 ns
                                                      frame events
16    clk_rx0, clk_rx1            clk_sys             received frames, bytes                           cdc_fifo x 2     8.0 ns
17    clk_rx0, clk_rx1            clk_sys             PAUSE quanta, port counter events                handshake_xfer   8.0 ns
18    clk_sdram_capture           clk_sys             SDRAM read data, 32 bits                         cdc_fifo         8.0 ns
19    PLL A and PLL B lock        every domain        lock, DOMAIN_RESET bits                          reset_sync       period of
                                                                                                                        the domain
====  ==========================  ==================  ===============================================  ===============  ==========

The FIFO memories of rows 1, 2, 12, 16 and 18 are read only after the
write pointer has passed two flops, so their data paths must meet one read
clock period.

3 Resets
========

Each domain has its own reset, asserted asynchronously and released by
reset_sync in that domain. Every source of a domain's reset is listed
below. A domain held by a DOMAIN_RESET bit stays in reset for 16 cycles of
its own clock. What a reset of each domain alone does is given in the
specification, Section 12.

===================  =============================================================  ===================================
Domain               Asserted by                                                    Released
===================  =============================================================  ===================================
clk_word_left        PLL A unlocked, DOMAIN_RESET bit 0                             after its CLKDIVF restarts
clk_word_right       PLL A unlocked, DOMAIN_RESET bit 1                             after its CLKDIVF restarts
clk_core             PLL A unlocked, DOMAIN_RESET bit 2                             after reset_sync
clk_ref              PLL A unlocked, DOMAIN_RESET bit 3                             after reset_sync
clk_sys              PLL B unlocked, DOMAIN_RESET bit 4 after its reply             after reset_sync
clk_rx0, clk_rx1     DOMAIN_RESET bit 5 or 6                                        after reset_sync, on the PHY clock
===================  =============================================================  ===================================

A crossing FIFO is reset as one unit. A reset on either side is passed to
the other by handshake, both pointers are cleared, write_ready and
read_valid stay low until both sides have acknowledged, and the number of
entries discarded is reported on the read side for counting with the
reason reset. A handshake_xfer in flight when either side resets is
cancelled on both sides. Paths that must not lose an event therefore send
running totals, as the counter events do (interface description,
Section 4). The handshake flops of the common blocks take their initial
value from configuration and have no reset.
