.. ============================================================================
.. registers_control.rst  --  register unit, counters and chip control
.. ============================================================================

========================================
bretten-ccu Registers and Chip Control
========================================

1 Design
========

The register unit (ccu_regs) holds the register map of the specification,
the 48-bit counters, the shutter and calibration sequencing, module time and
the serial control bus to the chips. The register file, the counter store
and chip control run in clk_sys. Module time and the shutter line run in
clk_ref, and clk_core receives module time, the frame events and the chip
offsets from the unit. Every crossing uses a common block (handshake_xfer or
sync_bits).

The blocks are listed below.

=================  ==========  ============================================================
Block              Clock       Function
=================  ==========  ============================================================
register_file      clk_sys     bus slave, map, settings, command and shutter sequencing
counter_bank       clk_sys     104 counters of 48 bits in block RAM, atomic read, clear
counter_totals     source      running totals of one domain, sent by handshake_xfer
core_events        clk_core    per-chip hit events, hits in flight, loss at a reset
word_side          clk_word    totals, status and settings of one word-clock side
time_base          clk_ref     module time, shutter line, calibration pulses
time_core          clk_core    module time, frames, drain, offsets, lost chips
serial_control     clk_sys     serial bus, MODE frames and host frames
snapshot_xfer      any         status or settings word copied across by handshake
=================  ==========  ============================================================

2 Ports
=======

The ports of ccu_regs are grouped by clock below. Widths with two
dimensions are indexed by side (0 left, chips 0 to 3, and 1 right) or by
port.

========================================  ======  ==========  ===================================================
Port                                      Dir     Clock       Function
========================================  ======  ==========  ===================================================
bus_addr, bus_wdata, bus_write, bus_read  in      clk_sys     register bus, one-cycle request (Section 3)
bus_rdata, bus_status[2:0], bus_ack       out     clk_sys     reply data and status code, valid with ack
chunk_timeout[15:0]                       out     clk_sys     CHUNK_TIMEOUT in microseconds
own_mac, own_ip, udp_ports, dest_*        out     clk_sys     network registers of each port
port_control[1:0][1:0]                    out     clk_sys     data enable and PHY reset hold of each port
domain_reset[6:0]                         out     clk_sys     one-cycle request per DOMAIN_RESET bit
mdio_start[1:0], mdio_command             out     clk_sys     MDIO operation written by the host
pll_a_locked, pll_b_locked                in      none        lock levels, synchronized inside
rx_clock_running, port_paused             in      clk_sys     PORT_STATUS and CLOCK_STATUS bits
mdio_busy, mdio_data                      in      clk_sys     MDIO read-back
ring_level, sdram_ready, ring_full        in      clk_sys     record path status
record_fifo_full                          in      clk_sys     SDRAM_STATUS bit 3
port_count_add[1:0][8:0][15:0]            in      clk_sys     per-port counter increments
records_reset_add, chunk_written/read     in      clk_sys     module counter increments
ctl_sclk, ctl_mosi, ctl_sel_n, ctl_miso   io      clk_sys     serial control bus
chip_rst_n[7:0]                           out     clk_sys     chip resets
count_received, count_late,               in      clk_core    sorter events, one hit per bit and cycle
count_out_of_range
lane_discard_valid, lane_discard_count    in      clk_core    lane FIFO entries thrown away by a reset
count_overload_add, count_accepted_add,   in      clk_core    per-chip hit counts, 16 bits per chip
count_clustered_add,
count_buffer_full_add, count_reset_add
record_accepted, record_dropped,          in      clk_core    module counter events
marker_written
chip_down[7:0], release_time[7:0]         in      clk_core    chip state and sorter release points
pipeline_empty                            in      clk_core    engines, merger, divider empty, close marker written
module_time[47:0]                         out     clk_core    module time in fine bins
shutter_open, record_time[47:0]           out     clk_core    frame state and the time for markers
close_valid, close_time[31:0]             out     clk_core    last close for the sorters
chip_offset[7:0][17:0], offset_valid      out     clk_core    chip offsets for the sorters
join_window, pileup_threshold             out     clk_core    settings
shutter_d0, shutter_d1                    out     clk_ref     ODDRX1F data of shutter_p
reference_d0, reference_d1                out     clk_ref     ODDRX1F data of ref_p, constant 1 and 0
prbs_request, mode_done                   io      clk_word    MODE handshake, one level and toggle per chip
link_error, link_lost                     in      clk_word    one pulse per lane and word discarded
train_attempt                             in      clk_word    one pulse per training attempt
chip_up, lane_* , window_*, delay_*       in      clk_word    lane, training and calibration status
word_train_dwell, word_loss_errors,       out     clk_word    link settings and calibration start toggle
word_loss_silence,
word_calibration_toggle
========================================  ======  ==========  ===================================================

3 Register Bus
==============

A request is held for one clk_sys cycle on bus_read or bus_write with
bus_addr and bus_wdata. bus_ack answers it one or more cycles later with
bus_rdata and bus_status, which carries the status code of the
specification (0 ok to 6 unaligned). The master issues no new request
before the acknowledge. A write returns the register value after the write.

The time to the acknowledge is given below.

================================================  ========================
Access                                            clk_sys cycles
================================================  ========================
register read or write                            3
counter LOW read, LANE_TAP read                   6 to 8
counter read during a counter clear               up to 112
COMMAND that sends a shutter or calibration step  5 plus the clk_ref handshake, about 13
================================================  ========================

The map is the one of the specification. The unit adds one register that
the specification leaves open, listed below.

=======  ==========  ====  =====  ======================================================
Address  Name        Type  Reset  Content
=======  ==========  ====  =====  ======================================================
0x0034   BALANCE     R     0      [7:0] the balance of chip c closed in the last sweep
=======  ==========  ====  =====  ======================================================

A settings register that is used in another clock reaches it through a
snapshot handshake that runs all the time. Each transfer carries the whole
settings word, so a change lands in one destination cycle, within about
250 ns. JOIN_WINDOW and OFFSET_TRIM are idle-only, so every frame runs with
one value. TRAIN_DWELL, LOSS_ERRORS and LOSS_SILENCE may change between two
tap steps. A reset of the destination returns its copy to the reset values
until the next transfer arrives.

4 Counters
==========

4.1 Running totals
------------------

Every source of events keeps a 16-bit running total of its own events in
its own clock, with no reset. The totals of one domain cross to clk_sys in
one handshake_xfer that repeats without a pause, so a transfer cancelled by
a reset of either side is made up by the next one, which carries every
event since. The domains and their totals are listed below.

=============  ========  ===========================================================================
Domain         Totals    Content
=============  ========  ===========================================================================
clk_core       59        per chip: received, late, out_of_range, overload, clustered, buffer_full,
                         reset, and records accepted, records dropped, markers
clk_word       2 x 12    per chip: link_error, link_lost, training attempts
clk_sys        21        port counters, records reset, chunks written and read
=============  ========  ===========================================================================

The received counter of a chip adds the received total of clk_core and the
link_error and link_lost totals, because a word discarded before the sorter
counts as received. A lane FIFO discard counts as received and as reset.

A 16-bit total can carry 65,535 events across one gap in its crossing. At
the link peak of 16 Mhit/s that covers a clk_sys reset of 4.1 ms. A longer
reset of clk_sys under full traffic loses counts in multiples of 2^16.

4.2 Store and atomic read
-------------------------

The counter_bank keeps, for each of the 104 counters, a 48-bit base and the
total that was last folded into it, in one word of block RAM. The value of a
counter is base + (taken total - folded total). A sweep folds one counter
per cycle, so each counter is folded every 104 cycles (0.83 us). A LOW read
takes one slot of the same pipeline, folds the counter and returns the new
base, so the whole 48-bit value is taken in one cycle. The upper 16 bits are
latched for the next HIGH read. The store is read one cycle after its
address, and the last two writes are forwarded to the read because the RAM
returns old data for an address written in the cycle of its read.

The counters are numbered as given below.

===========  ===============================================
Index        Counter
===========  ===============================================
9 c + r      chip c, reason r of the specification
72 + 9 p + k port p, counter k
90 + k       module counter k
96 + c       training attempts of chip c (LANE_TAP [31:24])
===========  ===============================================

4.3 Latency
-----------

An event reaches the counter when its total is taken in clk_sys. With the
crossing idle that is one source cycle and four clk_sys cycles after the
event, 5.6 clk_sys cycles for clk_core. When the event falls just after a
transfer left, it waits for the acknowledge of that transfer, which adds
two source cycles and four clk_sys cycles. The worst case is then 13.3
clk_sys cycles from clk_core and 11.2 from a word clock.

4.4 Clear
---------

A counter clear waits for the idle point (shutter closed, SHUTTER_STATUS
bit 4 clear). It then holds every crossing and the clk_sys totals, writes
base 0 and the current total into all 104 words (104 cycles) and releases
them. Events held back meanwhile stay in their running totals and are
counted after the clear, so the clear acts at its first cycle. RING_PEAK and
SDRAM_STATUS bit 2 are cleared in the same cycle. A shutter open waits until
the clear is done.

4.5 Balance and resets
----------------------

The sweep visits the nine counters of a chip in order and sets bit c of
BALANCE when received equals the sum of the other eight. The bit is exact
at an idle point and may be clear while hits are in flight.

core_events counts, per chip, the hits between the sorter input and the
accept point (received less late, out_of_range, overload, buffer_full and
accepted). A reset of clk_core loses exactly these hits, so they are added
to the reset total in the first reset cycle. Records already in the record
FIFO are counted later by its own hit ledger, as clustered or reset, so no
hit is counted twice. This gives the same count as the difference rule of
the specification, Section 12, without waiting for every earlier event.

Counters, totals and the folded store have no reset. A reset of clk_sys
clears the sweep and read state only.

5 Shutter and Frames
====================

5.1 Commands
------------

COMMAND is carried out in clk_sys in the order of the specification. An
open or close goes to clk_ref through a handshake, and the register reply
waits until clk_ref has taken it. The states seen in SHUTTER_STATUS are
given below.

====================  =======================================================================
Bit                   Set while
====================  =======================================================================
0 shutter open        the shutter line in clk_ref is high, through two flops
1 open pending        an open waits for the drain or a clear
2 calibration busy    calibration pulses remain in clk_ref
3 clear pending       a counter clear waits or runs
4 frame draining      a close was sent and clk_core has not finished draining
====================  =======================================================================

5.2 Line and times
------------------

time_base drives shutter_d0 and shutter_d1 from the line register, and the
output cell adds one clk_ref cycle. The opening time O and the close time
T_close are therefore taken one tick after the edge that changes the
register, so they are the module time of the pin edge. The data must reach
ODDRX1F with no register between. A calibration sends eight pulses of one
clk_ref cycle, 800 cycles (20 us) apart, and is busy for 160 us. An open
cancels the pulses that remain.

5.3 Drain and reopening
-----------------------

clk_core drains a frame after each close. Draining ends when all of these
hold:

* 1640 clk_core cycles (20.5 us, 20 us plus the guard) have passed,
* the release point of every chip that is not down has passed T_close,
* pipeline_empty is high.

A chip that is down never holds the opening. An open command during the
drain sets open pending and is carried out when the drain ends. A close
that clk_ref never saw still produces a close event there, so the drain
always completes.

5.4 Resets
----------

A reset of clk_ref zeroes module time and lowers the line. A frame that it
cuts is closed in clk_core at the last module time seen before the restart,
and no sorter release is compared for that drain. A reset of clk_core
closes the frame in clk_core, asks clk_ref to restart module time, and
holds the draining flag high while it lasts. A reset of clk_sys returns the
settings to their reset values and sends a close to clk_ref when the line is
still high.

6 Module Time
=============

Module time counts coarse ticks in clk_ref, one per cycle, as a 44-bit
count with four zero fine bits. It crosses to clk_core as a Gray count
through two flops and is decoded in two stages of 11-bit blocks. A sample is
taken only when it lies 0 to 3 ticks after the sample before it, so a value
caught while clk_ref restarts the count is not used. module_time in clk_core
lags the count in clk_ref by at most 87.5 ns (one clk_ref cycle for the Gray
register, one clk_core cycle of sampling and four clk_core cycles of flops
and decode).

record_time equals module_time except in the cycle in which shutter_open
changes, where it carries O or T_close. The record path takes its marker
time from record_time, so the opening and closing markers hold the exact
times.

The chip offset O + MEASURED_DELAY + OFFSET_TRIM is formed modulo 2^18 for
one chip per clk_core cycle. offset_valid of every chip drops at an opening
and returns within eight cycles when MEASURED_DELAY is valid. DOWN_TIME and
the degraded bits are kept in clk_core and read through a snapshot.

7 Serial Control Bus
====================

The serial bus runs SPI mode 0 with 13 clk_sys cycles per bit (7 low and
6 high, 9.62 MHz). ctl_mosi changes with the falling edge, and ctl_miso is
sampled at the rising edge. ctl_sel_n is low for 215 cycles, and a frame
with its gap takes 222 cycles (1.78 us).

Nine requesters share the bus in round-robin order: the MODE requests of
the eight chips and the host frame of CHIP_SPI. A MODE request is pending
after any change of the chip's prbs_request, so a level that changes twice
before its frame gives one frame. The frame is a write of chip register
0x01 with the level at the start of the frame, and mode_done of the chip
toggles when ctl_sel_n rises. mode_done has no reset. After a reset of
clk_sys every chip whose prbs_request is high is sent its MODE frame again.

chip_rst_n is low while CHIP_RESET bit c is set or PLL A is unlocked.

8 Crossings
===========

The crossings of the unit are listed below.

================  ================  ======================================  ===============
From              To                Signals                                 Block
================  ================  ======================================  ===============
clk_core          clk_sys           59 running totals                       handshake_xfer
clk_word (each)   clk_sys           12 running totals                       handshake_xfer
clk_word (each)   clk_sys           lane, training and calibration status   handshake_xfer
clk_word (each)   clk_sys           prbs_request                            sync_bits
clk_sys           clk_word (each)   mode_done                               sync_bits
clk_sys           clk_word (each)   link settings, calibration toggle       handshake_xfer
clk_sys           clk_ref           open, close, calibrate                  handshake_xfer
clk_ref           clk_core          frame events with O and T_close         handshake_xfer
clk_ref           clk_core          module time, Gray count                 sync_bits
clk_core          clk_ref           module time restart                     handshake_xfer
clk_ref           clk_sys           shutter line, calibration busy          sync_bits
clk_core          clk_sys           draining                                sync_bits
clk_core          clk_sys           DOWN_TIME, degraded, offset valid       handshake_xfer
clk_sys           clk_core          join window, pile-up, offset terms      handshake_xfer
none              clk_sys           PLL A and PLL B lock                    sync_bits
================  ================  ======================================  ===============

9 Verification
==============

The smoke test (make test-regs-smoke) runs the unit alone under Verilator
with all five clocks. It checks the status codes of the map, drives random
events in clk_core, both word clocks and clk_sys with a model of the hits
in flight, and resets clk_core twice, clk_sys once and clk_word_left once
in mid-traffic. After the drain it compares all 72 chip counters, the port
counters and two module counters with the model and checks BALANCE. It
reads ID in the first cycle after the clk_sys reset, clears the counters,
opens, closes and reopens the shutter with one chip down and checks the
20.5 us gap and the hold on the sorter release points, counts the eight
calibration pulses and decodes a MODE frame and a host frame. The case
tests/cases/regs/smoke_miscount.args adds hits that the model does not
expect, and the test must fail on it.

The following are not covered by the smoke test: resets of clk_ref and
clk_word_right, a reset of clk_sys during a counter clear, counter reads
during a clear, the 48-bit carry of a counter, MDIO and network register
writes, and the offsets.

10 Open Points
==============

The points below differ from the specification or the interface
description, or depend on other units.

* The running totals keep their values through a reset of their own
  domain. The interface description has them restart at zero, which would
  lose the events counted but not yet sent when the reset arrives.
* The worst-case event latency is 13.3 clk_sys cycles (Section 4.3),
  against 8 in the interface description.
* The record path must provide count_accepted_add, the module events and
  pipeline_empty, and must take its marker time from record_time.
* The register bus carries a status code (bus_status), which the bus of
  the common formats does not have.
* BALANCE at 0x0034 is not in the register map of the specification.
* The unit uses about three times the 3,000 LUTs of its budget (see the
  run record of the out-of-context run).
