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
the serial control bus to the chips. The register file, the port counters
and chip control run in clk_sys. The per-chip and record counters are kept
in clk_core, where most of their events arise, and clk_sys reads them
through one request and reply handshake. Module time and the shutter line
run in clk_ref, and clk_core receives module time, the frame events and the
chip offsets from the unit. Every crossing uses a common block
(handshake_xfer or sync_bits).

The blocks are listed below.

=================  ==========  ============================================================
Block              Clock       Function
=================  ==========  ============================================================
register_file      clk_sys     bus slave, map, settings, command and shutter sequencing
core_counters      clk_core    per-chip and record counters in block RAM, hits in flight
sys_counters       clk_sys     port and record-path counters in block RAM
counter_totals     source      running totals of a word clock, copied into clk_core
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
count_overload_add, count_clustered_add,  in      clk_core    per-chip hit counts, 16 bits per chip
count_buffer_full_add, count_reset_add
count_accepted_add                        in      clk_core    not used (clustered is counted at the accept point)
record_accepted, record_dropped,          in      clk_core    module counter events
marker_written
chip_down[7:0], release_time[7:0]         in      clk_core    chip state and sorter release points
rebuild_valid[7:0], rebuild_delta[7:0]    in      clk_core    first marker after a retrain, offset less O and trim
pipeline_empty                            in      clk_core    sorters, engines, merger, divider empty, no marker pending
merge_protocol_error                      in      clk_core    seam merger protocol error level (SHUTTER_STATUS bit 5)
module_time[47:0]                         out     clk_core    module time in fine bins
shutter_open, record_time[47:0]           out     clk_core    frame state and the time for markers
frame_close                               out     clk_core    one-cycle request for the closing marker
close_valid, close_time[31:0]             out     clk_core    last close for the sorters
chip_offset[7:0][17:0], offset_valid      out     clk_core    chip offsets for the sorters
join_window, pileup_threshold             out     clk_core    settings
chip_lost[7:0], lost_from[7:0][31:0]      out     clk_core    chips taken as lost, earliest last time flagged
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
register read or write                            5
port or record-path counter LOW read              11 to 35
per-chip or record counter LOW read, LANE_TAP     about 20 to 70
counter read during a counter clear               waits for the clear, up to about 250
COMMAND that sends a shutter or calibration step  7 plus the clk_ref handshake, about 15
first access after a clk_sys reset                up to 264
================================================  ========================

Every setting that the host writes is also written to a block RAM copy of
256 words, at index {address[10:8], address[6:2]}, and is read back from
there. The copy has no reset. After every clk_sys reset the register file
rewrites all 256 words with the reset values, and a request waits in
BUS_SELECT until that has finished. The other registers are read in two
registered steps. The address first selects one value in each of three
groups (the per-lane and per-chip status arrays, the status of the
addressed port, and the remaining map registers), and the next cycle picks
the group. The arrays are read as an AND-OR over one-hot element selects
that are registered with the address. The status code, the write reply and
the busy check of a write are settled before BUS_EXEC, so each load enable
of a setting comes from two flops.

The map is the one of the specification. The unit adds one register that
the specification leaves open, listed below.

=======  ==========  ====  =====  ======================================================
Address  Name        Type  Reset  Content
=======  ==========  ====  =====  ======================================================
0x0034   BALANCE     R     0      [7:0] the balance of chip c closed at its last group visit
=======  ==========  ====  =====  ======================================================

A settings register that is used in another clock reaches it through a
snapshot handshake that runs all the time. The settings of one clock cross
in a few copies of at most 68 bits, which keeps each load enable local. A
copy carries whole fields, and the offset terms of a chip share one copy,
so a change of one register lands in one destination cycle, within about
250 ns. The destination loads a word one cycle after it arrives, from a
flop, and acknowledges it in the same cycle, so the wide load enable has a
whole cycle to reach its flops. JOIN_WINDOW and OFFSET_TRIM are idle-only, so every frame runs with
one value. TRAIN_DWELL, LOSS_ERRORS and LOSS_SILENCE may change between two
tap steps. A reset of the destination returns its copy to the reset values
until the next transfer arrives.

4 Counters
==========

4.1 Stores
----------

The counters are kept in two block RAM stores as 48-bit values. Each
source of events has a delta accumulator in its own clock, and a sweep
folds one accumulator per cycle into its store entry. The slot that takes
an accumulator adds the input of that cycle and clears the accumulator
through its synchronous reset, so no event falls between the two. Neither
the accumulators nor the stores have a reset, so a domain reset never
changes a count.

The stores are listed below.

=============  ========  =======  ==========================================================
Store          Clock     Entries  Counters
=============  ========  =======  ==========================================================
core_counters  clk_core  99       per-chip counters, training attempts, hits in flight,
                                  records accepted, records dropped, markers
sys_counters   clk_sys   21       port counters, records reset, chunks written and read
=============  ========  =======  ==========================================================

The clk_core store takes two EBR. The clk_sys store keeps bits [35:0] in
one EBR and bits [47:36] in distributed RAM. In both stores the source
taken in a cycle is marked by one-hot flops, and the taken sum is formed as
an AND-OR over the sources instead of a multiplexer on the slot number.

The link errors, link losses and training attempts of each chip arise in
the word clocks. Each side keeps a 10-bit running total per chip and
counter and copies all twelve into clk_core through one handshake_xfer that
repeats without a pause. That crossing has no reset on either side, so a
domain reset never stops it for longer than a few cycles. The store keeps
the total it last folded beside the counter and adds the difference.

4.2 Sweep of the clk_core store
-------------------------------

The clk_core store is swept by group. A group holds the eleven entries of
one chip, or the three record counters, and takes eleven cycles. The nine
groups make a pass of 99 cycles (1.24 us). The entry of chip c and slot s
is at index 16 c + s, and the record counters are group 8. The slots of a
chip group, in the order in which they are visited, are given below.

=====  ====  ============  ===============================================================
Step   Slot  Entry         Delta folded
=====  ====  ============  ===============================================================
0      2     link_error    difference of the running total
1      3     link_lost     difference of the running total
2      9     attempts      difference of the running total (LANE_TAP [31:24])
3      6     overload      accumulator
4      7     buffer_full   accumulator
5      1     clustered     accumulator
6      10    open          minus the sum of steps 3 to 5
7      0     received      accumulator (hits and lane FIFO discards) plus steps 0 and 1
8      4     late          accumulator
9      5     out_of_range  accumulator
10     8     reset         accumulator, lane FIFO discards and the loss of a clk_core reset
=====  ====  ============  ===============================================================

A store entry is read five cycles after its slot is issued and written
four cycles later, in two 24-bit halves. No entry is visited twice within
eleven cycles, so the store needs no forwarding.

An accumulator must hold every event between two visits. A visit comes at
least every second group, because a read group is never followed by a
second one, so the longest gap is about 2 passes (198 cycles, 2.5 us).
The 9-bit accumulators of the single-hit sources and the 16-bit ones of the
per-chip hit counts hold this with margin. The word totals wrap at 1024,
against at most 2 events per word-clock cycle for about 310 cycles.

4.3 Atomic read
---------------

A LOW read of a clk_core counter sends its index through the request
handshake. At the next group boundary the store sweeps the group of that
counter out of turn and returns the value written for it through the reply
handshake. The 48-bit value therefore holds every event taken into the
accumulators before the group started. The upper 16 bits are latched for
the next HIGH read. Requests and replies carry a 4-bit tag from a counter
without reset, so a reply that a clk_sys reset left behind never answers a
later request.

The clk_sys store is swept over 24 slots in three groups of eight, one
slot per cycle, by a one-hot take ring. The taken sum is formed within its
group in the cycle of the take and across the groups one cycle later. A LOW read of a clk_sys
counter waits until the sweep reaches its entry, at most 24 cycles, and
returns the value written there.

4.4 Clear
---------

A counter clear waits for the idle point (shutter closed, SHUTTER_STATUS
bit 4 clear). In clk_sys it empties every accumulator in one cycle and
marks every entry, and each marked entry is written with the delta taken
at its next visit, so an event in the cycle of the clear reads 1. The clear
request also crosses to clk_core, where every group is marked and written
with zero at its next visit. At the idle point no per-chip event arrives
in that pass. The running word totals are taken as folded at that visit.
The open entries are left alone, because they must stay consistent with
the hits in flight. SHUTTER_STATUS bit 3 stays set until both stores have
finished, and counter reads wait for it. A clear is not started while a
counter read is in BUS_EXEC or BUS_COUNTER, so the clear request and a read
request never replace each other in the crossing to clk_core. A clear taken
by the clk_core store in the cycle in which a group starts marks that group
too, and it is zeroed one pass later.

4.5 Hits in flight and clk_core resets
--------------------------------------

Per chip, a 16-bit register counts hits entering the sorter less the late
and out_of_range drops, and the open entry holds minus every hit that has
left through overload, buffer_full or clustered. Their sum is the number of
hits in flight. A clk_core reset loses exactly these hits. The register
value is copied in every reset cycle, and at the first visit of the chip
group that starts after the reset, the loss is computed from the copy and
the open entry and added to reset. The open entry is then set to minus the
copy, so later hits start from zero.

This relies on no hit that enters after the reset leaving within those
visits (at most about 2.5 us). It holds because the sorter keeps every hit
for at least 20 us (specification, Section 9.2). A second reset before the
visit is covered by the same computation.

count_accepted_add is not used. clustered is counted at the accept point,
as the specification defines it, so it also closes the hits in flight.

4.6 Balance
-----------

The sweep sums every value written in a chip group except attempts and
open, and sets bit c of BALANCE when the sum equals received. The bit is
exact at an idle point and may be clear while hits are in flight.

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
2 calibration busy    a calibration runs in clk_ref, from its start to 800 cycles after its
                      eighth pulse, through two flops
3 clear pending       a counter clear waits or runs
4 frame draining      a close was sent and clk_core has not finished draining
5 protocol error      merge_protocol_error is high, through two flops
====================  =======================================================================

5.2 Line and times
------------------

time_base drives shutter_d0 and shutter_d1 from the line register, and the
output cell adds one clk_ref cycle. The opening time O and the close time
T_close are therefore taken one tick after the edge that changes the
register, so they are the module time of the pin edge. The data must reach
ODDRX1F with no register between. A calibration sends eight pulses of one
clk_ref cycle, 800 cycles (20 us) apart, and is busy for 160 us from its
first pulse. Busy is a register that clears 800 cycles after the eighth
pulse, past the answer window of that pulse. An open cancels the
calibration.

5.3 Drain and reopening
-----------------------

clk_core drains a frame after each close. The frame has drained when all
of these hold:

* 1640 clk_core cycles (20.5 us, 20 us plus the guard) have passed,
* the release point of every chip that is not down has passed T_close,
* pipeline_empty is high.

pipeline_empty is formed in ccu_core. It needs every sorter store, engine
and the merger idle, no record in the divider pipeline or at its output,
and no marker waiting at the accept point. The divider records are counted
in ccu_core as they enter and leave, because the divider has no idle
output.

When a frame that was open has drained, time_core raises frame_close for
one cycle with T_close on record_time. The accept point writes the closing
marker behind the last record of the frame, and frame_close counts as a
pending marker in its own cycle. The drain ends once pipeline_empty is
high again, so the marker is in the record FIFO before SHUTTER_STATUS
bit 4 clears. A close that finds no open frame drains without a marker.

A chip that is down never holds the opening. An open command during the
drain sets open pending and is carried out when the drain ends, so the
next opening marker follows the closing marker. A close that clk_ref never
saw still produces a close event there, so the drain always completes.

5.4 Resets
----------

A reset of clk_ref lowers the line and leaves module time running. A frame
that it cuts is closed at the first edge of the reset as by a close
command, and the close event is sent at once, because the events and their
crossing have no reset. The sorters take close_time as T_close - 1, the
last fine bin of the frame. A reset of clk_sys returns
the settings to their reset values and sends a close to clk_ref when the line
is still high.

A reset of clk_core holds the draining flag high and asks clk_ref to restart
module time. If the shutter was open, clk_ref lowers the line at the restart
edge and sends a close with T_close in the count of the frame, just before
the restart. shutter_open in clk_core has no reset and stays high until that
close arrives, and record_time stays at 0 meanwhile, so no periodic marker
falls due. The accept point keeps its copy of shutter_open through the reset
as well, so the frame gets no second opening marker. The sorters restart
with module time, so close_time is set to 0 for them, which is where the
new count began as the line fell. Their release points pass it after the
20 us hold of the sorter. The closing marker then carries T_close of the old
count. A closing marker that is due keeps its T_close in registers without
reset, and if a clk_core reset clears the accept point after frame_close,
the drain after the reset requests the marker again.

A close sent before or during a clk_core reset waits in the event crossing
until time_core leaves its reset, and a restart sent before or during a
clk_ref reset waits in its own crossing. A frame cut by resets of clk_core
and clk_ref therefore ends as after a close, whatever the order and overlap
of the two resets.

6 Module Time
=============

Module time counts coarse ticks in clk_ref, one per cycle, as a 44-bit
count with four zero fine bits. It crosses to clk_core as a Gray count
through two flops and is decoded in two registered stages of 11-bit
blocks. A sample is taken only when it lies 0 to 3 ticks after the sample
before it, so a value caught while clk_ref restarts the count is not used.
module_time in clk_core lags the count in clk_ref by at most 100 ns (one
clk_ref cycle for the Gray register, one clk_core cycle of sampling and
five clk_core cycles of flops and decode).

record_time equals module_time except in the cycle in which shutter_open
rises, where it carries O, in the cycle of frame_close, where it carries
T_close, and while a frame cut by a clk_core reset waits for its close,
where it is 0. The record path takes its marker time from record_time, so
the opening and closing markers hold the exact times.

The chip offset O + MEASURED_DELAY + OFFSET_TRIM is formed modulo 2^18 for
one chip per clk_core cycle, in two stages (the term with the trim, then
the sum with O), and offset_valid is set with the second. offset_valid of
every chip drops at an opening and returns within nine cycles when
MEASURED_DELAY is valid. A chip that comes up while the shutter is open or
the frame drains loses offset_valid until its sorter reports the first
marker after the retrain. The round then takes rebuild_delta in place of
MEASURED_DELAY for the rest of the frame, and sets offset_valid again
within ten cycles of the report, which the sorter waits for. The up edge
reaches time_core through the two synchronizer stages of chip_up in a few
clk_core cycles, before the chip's first word can pass its lane hold and
the crossing. DOWN_TIME and the degraded bits are kept in clk_core and read
through a snapshot.

chip_lost of a chip is high for the whole frame when the chip was down at
the opening, and otherwise while its sorter is unproven, one cycle behind
the sorter. lost_from is the earliest last-hit time of a cluster that the
flag reaches. It is set to the opening time at an opening, and at each rise
of unproven to the sorter's proven time less 12,816 fine bins and W ticks,
which is the proof point less W + 1 ticks. The cluster stage compares each
cluster's last time with lost_from in 32 bits (specification, Section 9.3).
Once a lost_from is about 2^30 fine bins (1.7 s) old while chip_lost is
high, it is moved up by 2^29, so that compare never wraps in a long frame
while it still flags every later cluster.

7 Serial Control Bus
====================

The serial bus runs SPI mode 0 with 13 clk_sys cycles per bit (7 low and
6 high, 9.62 MHz). ctl_mosi changes with the falling edge, and ctl_miso is
sampled at the rising edge. ctl_sel_n is low for 215 cycles, and a frame
with its gap and the registered choice of the next requester takes 223
cycles (1.78 us).

Nine requesters share the bus in round-robin order: the MODE requests of
the eight chips and the host frame of CHIP_SPI. The requesters after the
one served last win over those before it, and the choice is registered. A MODE request is pending
after any change of the chip's prbs_request, so a level that changes twice
before its frame gives one frame. The frame is a write of chip register
0x01 with the level at the start of the frame, and mode_done of the chip
toggles when ctl_sel_n rises. mode_done has no reset. After a reset of
clk_sys every chip whose prbs_request is high is sent its MODE frame again.

chip_rst_n is low while CHIP_RESET bit c is set or PLL A is unlocked.

8 Crossings
===========

The crossings of the unit are listed below.

================  ================  ======================================  ==================
From              To                Signals                                 Block
================  ================  ======================================  ==================
clk_sys           clk_core          counter request and clear, tag          handshake_xfer
clk_core          clk_sys           counter reply, tag                      handshake_xfer
clk_core          clk_sys           BALANCE                                 sync_bits
clk_word (each)   clk_core          12 running totals                       handshake_xfer
clk_word (each)   clk_sys           lane, training and calibration status   handshake_xfer x 6
clk_word (each)   clk_sys           prbs_request                            sync_bits
clk_sys           clk_word (each)   mode_done                               sync_bits
clk_sys           clk_word (each)   link settings, calibration toggle       handshake_xfer
clk_sys           clk_ref           open, close, calibrate                  handshake_xfer
clk_ref           clk_core          frame events with O and T_close         handshake_xfer
clk_ref           clk_core          module time, Gray count                 sync_bits
clk_core          clk_ref           module time restart                     handshake_xfer
clk_ref           clk_sys           shutter line, calibration busy          sync_bits
clk_core          clk_sys           draining, merger protocol error         sync_bits
clk_core          clk_sys           DOWN_TIME, degraded, offset valid       handshake_xfer
clk_sys           clk_core          join window, pile-up, offset terms      handshake_xfer x 5
none              clk_sys           PLL A and PLL B lock                    sync_bits
================  ================  ======================================  ==================

9 Verification
==============

The smoke test (make test-regs-smoke) runs the unit alone under Verilator
with all five clocks. It checks the status codes of the map, drives random
events in clk_core, both word clocks and clk_sys with a model of the hits
in flight, and resets clk_core twice, clk_sys once and clk_word_left once
in mid-traffic. Because the sorter holds every hit for at least 20 us, the
model lets no hit leave within 4 us after a clk_core reset. After the drain
it compares all 72 chip counters, the port counters and two record counters
with the model and checks BALANCE. It reads ID in the first cycle after the
clk_sys reset and then every stored setting, which must be back at its reset
value, together with the network outputs. It writes and reads back an
offset trim and the network registers of port 1, reads every LANE_TAP and
MEASURED_DELAY against distinct values per lane and chip, and follows
merge_protocol_error in SHUTTER_STATUS bit 5. It clears the counters, then
repeats a clear 20 times after one late hit per chip, each one clk_sys cycle
later in the phase of the clk_core sweep, and checks every late counter at
zero after each. It opens, closes and reopens the shutter with one chip
down and checks the 20.5 us gap and the hold on the sorter release points,
counts the eight calibration pulses and decodes a MODE frame and a host
frame. With the fix of Section 4.4 undone, the phase sweep fails at its
eleventh and twelfth clear.

Each case below plants one fault, and the test must fail on it.

==============================  ============================================================
Case (tests/cases/regs/)        Fault
==============================  ============================================================
smoke_miscount.args             hits that the model does not expect
smoke_skip_reload.args          the settings copy is not rewritten after the clk_sys reset
smoke_wrong_tap.args            lane 5 reports the tap of lane 6
smoke_quiet_merger.args         the protocol error level never rises
smoke_late_after_clear.args     a late hit on chip 2 after the fifth clear of the phase sweep
==============================  ============================================================

The following are not covered by the smoke test: resets of clk_ref and
clk_word_right, a reset of clk_sys during a counter clear or a counter read,
counter reads during a clear, a second clk_core reset before the loss of
the first is taken, the 48-bit carry of a counter, MDIO, DOWN_TIME and the
offsets. A clk_core reset in an open frame is checked only by the top-level
scenario test-top-reset-core.

test-regs-rebuild-trim runs time_core alone with OFFSET_TRIM set on four
chips, two of them negative. It checks the offsets of the chips that stay
up, of two chips power-cycled in a frame and of one that is down at the
opening, each rebuilt with its trim, and of every chip at the next
opening. One chip is rebuilt at each of the eight phases of the round, and
its offset must be in place ten cycles after the sorter's report, one
cycle before the sorter takes its next word. Every cycle, each valid offset
must equal the one that the chip's state gives, so a valid bit that runs
ahead of its offset fails.

10 Open Points
==============

The points below differ from the specification or the interface
description, or depend on other units.

* The unit uses 6,881 LUTs against the 3,000 of its budget (see the run
  record of the out-of-context runs). Every clock meets its aim on seeds 1
  to 3.
* After a clk_sys reset the first register request waits up to 264 cycles
  while the settings copy is rewritten.
* The loss of a clk_core reset is taken up to about 2.5 us after the reset.
  It is exact only while no hit that enters after the reset leaves within
  that time, which the sorter release rule guarantees.
* A counter clear acts on each clk_core group at its next visit, up to one
  pass (1.24 us) after the request, and a word-clock event in that time is
  lost. At the idle point no such event is expected.
* count_accepted_add is not used. The record path must count clustered at
  the accept point, and must provide the module events and pipeline_empty
  and take its marker time from record_time.
* The running totals of the word clocks keep their values through a reset
  of their own domain. The interface description has them restart at zero,
  which would lose the events counted but not yet sent when the reset
  arrives.
* A counter LOW read takes up to about 70 clk_sys cycles, against the 8
  cycles within which the interface description counts an event.
* The register bus carries a status code (bus_status), which the bus of
  the common formats does not have.
* The busy levels of the serial bus and of MDIO are registered before they
  block a write. mdio_busy must therefore rise within two clk_sys cycles
  of mdio_start.
* BALANCE at 0x0034 is not in the register map of the specification.
* After a clk_core reset, pipeline_empty stays low for about 64 us while
  the seam merger clears its edge map, so the drain ends about 64 us after
  the reset instead of within the 25 us of the specification. The sorter
  release points pass the close about 24 us after the reset.
* A reset of clk_ref alone restarts module time while the sorters, engines
  and merger keep the old time base, so the frame that it cuts does not
  balance.
