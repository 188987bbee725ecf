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

Module time is counted in clk_ref, one coarse tick per 40 MHz cycle, so the
shutter edges fall exactly on coarse ticks. clk_core receives it as a Gray
count through sync_bits and lags it by at most 0.1 us (register unit
datasheet, Section 6). This lag only touches the uses of module time that
tolerate a microsecond (extension, trust, the release floor and draining).

1.4 PLL B
---------

PLL B takes osc_25m and runs its VCO at 500 MHz. The input divider is 1
and the feedback divider 5, with feedback from CLKOP. The fine phase step
is one eighth of a VCO cycle (0.25 ns). The outputs are given below.

=========  ==========  =========  ==============  ============================================
Output     Frequency   Divider    Phase           Use
=========  ==========  =========  ==============  ============================================
CLKOP      125 MHz     4          0               clk_sys
CLKOS      125 MHz     4          90 degrees      clk_sys_90, RGMII transmit clocks only
CLKOS2     125 MHz     4          146.25 degrees  clk_sdram, forwarded SDRAM clock only
=========  ==========  =========  ==============  ============================================

clk_sys_90 drives only the ODDRX1F cells of eth0_txc and eth1_txc, and
clk_sdram only the ODDRX1F cell of sdram_clk. Their data inputs are
constant, so no data crosses into either clock. clk_sdram is clk_sys
inverted and advanced by 0.75 ns (SDRAM_CLOCK_STEPS = 13 steps of 11.25
degrees). The SDRAM data are registered on clk_sys in both directions,
because the input, output and tristate registers of one I/O cell share one
clock. The phase is derived in the interface description, Section 2.5.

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
clk_sdram           125 MHz      8 ns        sdram_clk only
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
domain, that it must meet. The bound is one period of the destination
clock. For Gray pointers and counts it is the shorter of the two periods,
and it also applies to the skew between the bits, so that no two changes
meet in one sampling window. The block that holds each crossing is named
in parentheses.

====  ==============================  ==============================  ==================================================  ===============  ==========
No.   From                            To                              Signals                                             Synchronizer     Bound
====  ==============================  ==============================  ==================================================  ===============  ==========
1     clk_word_left                   clk_core                        words of chips 0 to 3, one FIFO of 16 x 48 per      cdc_fifo x 4     8.33 ns
                                                                      chip (link_receiver)
2     clk_word_right                  clk_core                        words of chips 4 to 7, one FIFO of 16 x 48 per      cdc_fifo x 4     8.33 ns
                                                                      chip (link_receiver)
3     clk_word_left, clk_word_right   clk_core                        chip_up per chip, which gives chip_down to the      sync_bits        12.5 ns
                                                                      sorter, engine and merger (ccu_core)
4     clk_word_left, clk_word_right   clk_core                        running totals of link_error, link_lost and         handshake_xfer   12.5 ns
                                                                      training attempts per chip (word_side)
5     clk_word_left, clk_word_right   clk_sys                         lane flags, taps, window ends and measured delays,  handshake_xfer   8.0 ns
                                                                      one copy per field (word_side)
6     clk_word_left, clk_word_right   clk_sys                         prbs_request per chip (word_side)                   sync_bits        8.0 ns
7     clk_sys                         clk_word_left, clk_word_right   mode_done toggle per chip (word_side, and again in  sync_bits        8.33 ns
                                                                      link_training)
8     clk_sys                         clk_word_left, clk_word_right   TRAIN_DWELL, LOSS_ERRORS, LOSS_SILENCE,             handshake_xfer   8.33 ns
                                                                      calibration toggle (word_side)
9     clk_ref                         clk_core                        module time, Gray count of coarse ticks             sync_bits        12.5 ns
                                                                      (time_core)
10    clk_ref                         clk_core                        frame events with O and T_close (ccu_regs)          handshake_xfer   12.5 ns
11    clk_ref                         clk_sys                         shutter line, calibration busy (ccu_regs)           sync_bits        8.0 ns
12    clk_sys                         clk_ref                         shutter open and close, calibration start           handshake_xfer   25 ns
                                                                      (ccu_regs)
13    clk_core                        clk_ref                         module time restart after a clk_core reset          handshake_xfer   25 ns
                                                                      (ccu_regs)
14    clk_sys                         clk_core                        JOIN_WINDOW, PILEUP_THRESHOLD, offset terms         handshake_xfer   12.5 ns
                                                                      (ccu_regs)
15    clk_core                        clk_sys                         DOWN_TIME, degraded and offset valid bits           handshake_xfer   8.0 ns
                                                                      (ccu_regs)
16    clk_core                        clk_sys                         frame draining (ccu_regs)                           sync_bits        8.0 ns
17    clk_sys                         clk_core                        counter request: index, clear and tag (ccu_regs)    handshake_xfer   12.5 ns
18    clk_core                        clk_sys                         counter reply: 48-bit value and tag (ccu_regs)      handshake_xfer   8.0 ns
19    clk_core                        clk_sys                         BALANCE bits (ccu_regs)                             sync_bits        8.0 ns
20    clk_core                        clk_sys                         records and markers, 512 x 96 in EBR (record_path)  cdc_fifo         8.0 ns
21    clk_sys                         clk_core                        running count of FIFO entries read or discarded     handshake_xfer   12.5 ns
                                                                      (record_path)
22    clk_core                        clk_sys                         record FIFO full, SDRAM_STATUS bit 3 (record_path)  sync_bits        8.0 ns
23    clk_rx0, clk_rx1                clk_sys                         committed pointer of the frame store of each port   handshake_xfer   8.0 ns
                                                                      (eth_rx_buffer)
24    clk_sys                         clk_rx0, clk_rx1                consumed pointer of the frame store of each port    handshake_xfer   8.0 ns
                                                                      (eth_rx_buffer)
25    clk_rx0, clk_rx1                clk_sys                         receive clock divider bit, PORT_STATUS bit 0        sync_bits        8.0 ns
                                                                      (eth_rx_buffer)
26    pll_lock                        clk_sys                         CLOCK_STATUS lock bits (ccu_regs)                   sync_bits        8.0 ns
27    pll_lock, clk_sys               osc_25m                         PLL A lock and word-clock reset requests of the     sync_bits        40 ns
                                                                      edge start sequence (ccu_io)
28    pll_lock, clk_sys               clk_core, clk_ref, clk_rx0,     resets of clk_core, clk_ref and the receive         reset_sync       none
                                      clk_rx1                         clocks from lock and DOMAIN_RESET (ccu_io)
29    pll_lock                        clk_sys                         clk_sys reset and PHY reset hold from PLL B lock    reset_sync       none
                                                                      (ccu_io, phy_reset)
30    clk_sys, osc_25m                clk_word_left, clk_word_right   word-clock resets from DOMAIN_RESET and the edge    reset_sync       none
                                                                      start sequence (ccu_io)
====  ==============================  ==============================  ==================================================  ===============  ==========

The FIFO memories of rows 1, 2 and 20 and the frame stores of row 23 are
read only after the write pointer has passed two flops, so their data
paths must meet one read clock period. A handshake_xfer or cdc_fifo row
also covers the acknowledge or read pointer that returns to the source
domain, with the same bound. The read data of the SDRAM do not cross,
because they are captured on clk_sys. PLL lock is not a clock and a
domain reset is asserted asynchronously and released through three flops,
so rows 26, 28, 29 and 30 and the lock input of row 27 have no routed
bound.

scripts/check_crossings.py reads this table. On the synthesized netlist
it finds every path from a flop, memory or PLL lock output of one domain
to a clocked input of another, fails when one ends neither in a
sync_bits or reset_sync stage nor starts at handshake_xfer's held word or
a FIFO memory, and fails when a pair of domains is found that no row
lists or a row lists a pair that has no path. Given nextpnr timing
reports, it also compares the worst routed path of each listed pair with
the row's bound.

3 Resets
========

Each domain has its own reset, asserted asynchronously and released by
reset_sync in that domain. Every source of a domain's reset is listed
below. A DOMAIN_RESET request is held for 16 clk_sys cycles (one for
clk_sys, which its own synchronizer stretches), so clk_ref stays in reset
for about 7 to 8 of its cycles, clk_core for 12 to 13, clk_sys for about 4,
and the receive and word clocks for 16 or more. What a reset of each domain alone does is given in the
specification, Section 12.

===================  =============================================================  ===================================
Domain               Asserted by                                                    Released
===================  =============================================================  ===================================
clk_word_left        PLL A unlocked, DOMAIN_RESET bit 0                             after its CLKDIVF restarts
clk_word_right       PLL A unlocked, DOMAIN_RESET bit 1                             after its CLKDIVF restarts
clk_core             PLL A unlocked, DOMAIN_RESET bit 2                             after reset_sync
clk_ref              PLL A unlocked, DOMAIN_RESET bit 3                             after reset_sync
clk_sys              PLL B unlocked, DOMAIN_RESET bit 4 after its reply             after reset_sync
clk_rx0, clk_rx1     PLL B unlocked, DOMAIN_RESET bit 5 or 6                        after reset_sync, on the PHY clock
===================  =============================================================  ===================================

A crossing FIFO is reset as one unit. A reset on either side is passed to
the other by handshake, both pointers are cleared, write_ready and
read_valid stay low until both sides have acknowledged, and the number of
entries discarded is reported on the read side for counting with the
reason reset. A handshake_xfer in flight when either side resets is
cancelled on both sides. Paths that must not lose an event therefore send
running totals, as the counter events do (interface description,
Section 4). The frame events from clk_ref to clk_core and the module time
restart from clk_core to clk_ref are sent once, so neither crossing resets
on its destination side, and the event crossing has no reset at all. A
transfer waits there while its destination is in reset and is taken in
the first cycle after it. The handshake flops of the common blocks take
their initial value from configuration and have no reset.

3.1 Reset of clk_ref alone
--------------------------

Module time is counted by a register without reset, so it runs on through
a reset of clk_ref. The sorters, the engines, the merger and the accept
point therefore keep one time base, and no time comparison in clk_core
has to know of the reset. The count restarts at 0 only on the request of
clk_core, after a reset of clk_core or a loss of lock of PLL A.

A reset in an open frame lowers the shutter line at the first clk_ref edge
of the reset, and T_close is taken at that edge exactly as for a close
command. The frame events and their crossing to clk_core have no reset
either, so the close reaches clk_core about 0.1 us after the line falls,
as a commanded close does. The open frame then drains and ends with its
closing marker as after a close command. Hits with an extended time at or
after T_close are dropped as out_of_range, and the chips receive no
shutter edge until the host opens the next frame.

Note that a close held back by the reset of its crossing would arrive
about 0.6 us late, and a hit timed just past T_close could then reach its
sorter first and be clustered.

The table below lists what the reset changes and what it leaves alone.

==========================  =====================================================
Kept through the reset      Changed by the reset
==========================  =====================================================
module time count           shutter line forced low, open frame closed at T_close
frame events to clk_core    calibration pulses in progress cut
references (constant data)  shutter, calibration and restart commands refused
                            while in reset
==========================  =====================================================

3.2 Resets of clk_core and clk_ref together
-------------------------------------------

A loss of lock of PLL A, or a DOMAIN_RESET write with bits 2 and 3 set,
resets clk_core and clk_ref in either order and with any overlap. The frame
is closed in clk_ref once, by the clk_ref reset or by the restart that
clk_core asks for, whichever comes first. The close waits in the event
crossing while clk_core is in reset, and the restart request waits in its
own crossing while clk_ref is in reset, because neither crossing resets on
its destination side. shutter_open in clk_core has no reset, so time_core
takes the close after its reset and the frame drains and ends with its
closing marker as after a reset of clk_core alone. The next open is carried
out when the drain ends.
