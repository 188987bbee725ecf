.. ============================================================================
.. verification.rst  --  top-level testbench, models and scenarios
.. ============================================================================

=====================================
bretten-ccu Top-Level Verification
=====================================

1 Testbench Structure
=====================

The top-level testbench (tb/top/top_tb.sv) places the device top
``bretten_ccu`` on a modelled board. Eight chip models drive the sixteen
lanes, two PHY models sit on the RGMII ports and act as the host, and the
SDRAM model holds the ring. A 25 MHz oscillator feeds both PLLs. The host
sequence talks to the device only through register requests, PAUSE frames
and the chip models, so every check is made at the pins.

A run writes the records of both ports, the fate of every stimulus word,
the measured chip delays and every counter. The scoreboard
(tb/top/scoreboard.py) then compares these files with the reference model
``ccu_model`` and decides the test.

The parts of the testbench are listed below.

=============================  ==============================================================
File                           Content
=============================  ==============================================================
tb/models/line_code_pkg.sv     8b/10b encoder and code tables, PRBS-7, CRC-32
tb/models/chip_model.sv        one chip: lanes, training pattern, serial bus, shutter,
                               calibration answers, error injection, receiver view
tb/models/phy_model.sv         one PHY and host port: RGMII both ways, frame checks,
                               data packets, register requests, PAUSE
tb/models/sdram_model.sv       the SDRAM with its timing checks (record path)
tb/top/top_tb.sv               board, device and host sequence
tb/top/scoreboard.py           alignment, model runs, comparison and counter checks
tb/top/fake_run.py             run files built from the model, for the scoreboard check
tb/top/record_check.py         records checked against a rule without the model
tb/top/link_harness_tb.sv      chip model through ccu_io into one link_receiver
tb/top/phy_harness_tb.sv       PHY models through ccu_io into eth_unit
=============================  ==============================================================

2 Models
========

2.1 Chip model
--------------

The chip model takes its bit clock from the forwarded reference. Once three
reference periods agree, bit n leaves at a fixed reference edge plus n
twelfths of the period, so the lanes run at exactly 480 Mb/s against the
device clocks and rounding never accumulates. Each lane adds its own delay
and a uniformly distributed jitter before the pin.

In data mode a lane sends 8b/10b characters with running disparity. A
stimulus word starts at the first character boundary at or after its send
time, so it leaves at most one character (13.3 fine bins) late. A K28.5 is
sent whenever no word is due and after 256 words without one. A time
marker carries the chip time of its own first bit, which the model writes
into the word when it starts. Once the stimulus words of the current
segment are all sent, the model sends a marker of its own on lane 0 every
1.5 us, so that it keeps the marker interval of specification Section 3.7
after each frame's words and after the last frame. These markers take no
part in the word fates. A calibration pulse is answered on lane 0
with a calibration answer that holds the chip time of the pulse and the
wait from the pulse to the first bit of the answer. Two answers never
follow each other. In training mode both lanes carry raw PRBS-7.

The serial bus is SPI mode 0. A write frame to register 0x01 sets the
mode after the switch time. A read frame returns the mode on ctl_miso in
its last eight bits. Chip time restarts at the rising shutter edge of an
opening, which is told from a calibration pulse by a level that lasts more
than one and a half reference periods. The model is off until the host
powers it, so that training starts only after the dwell has been written.

The chip model keeps a receiver view of every lane. It follows the
characters as sent, after any injected error, and applies the link rules
of the specification (Section 3.2) to decide which words the receiver
delivers and which it discards. The receiver is taken to be framed and in
step with the sender. Each stimulus word ends with one of the fates below.

============  ================================================================
Fate          Meaning
============  ================================================================
delivered     confirmed by a later clean character
error         discarded by the link rules, counted as link_error
unsent        fell due while the chip was off, broken or in training mode
cut           cut short by a power-down or a mode change
============  ================================================================

Errors are injected on request. A comma flip waits for the next data
character D28.5 on the lane and flips the single bit that makes it K28.5.
A bit flip changes one random bit of the next data character. Line errors
come as a list, and each waits for one character of the word on a given
stimulus line. A code error flips the lowest bit that leaves no character
of the code, so the receiver sees a code error in exactly that character.
A disparity error sends the character's form of the other running
disparity, or that of the first later character of the word that has two
forms. A comma error sends K28.5 in place of the character. Only data
characters inside words are changed, because a damaged comma between words
shifts the framing in a way that the link rules do not define. The model
can also be powered down and up (its time restarts) or go quiet for a
time with its state kept.

The figures that the chip model assumes are given below.

==================================  =======================  =========================
Figure                              Value                    Source
==================================  =======================  =========================
bit period                          reference period / 12    480 Mb/s
lane delay, serializer to pin       equal to the shutter     assumed
                                    path, lane 1 longer by
                                    450 ps
edge jitter                         uniform, +/-120 ps       assumed
mode switch after the MODE frame    2 us                     assumed, within 10 us
calibration answer turnaround       0.4 us                   assumed, within 5 us
ctl_miso after the falling edge     15 ns                    assumed, within 20 ns
==================================  =======================  =========================

2.2 PHY model
-------------

The PHY model takes the device's RGMII transmit on both edges of its
transmit clock and rebuilds each frame. It checks the preamble, the SFD,
the FCS and TX_ER, the host addresses, the IPv4 header checksum and the
IPv4 and UDP lengths. A data packet is checked against the packet header
of the specification (Section 7.3) and its records and markers are written
to the port's record file with the sequence number and arrival time of the
packet. A register reply is checked against its request layout and kept
for the host sequence.

Towards the device the model sends register requests and PAUSE frames on
its own receive clock, which runs at a set offset of up to +/-100 ppm from
125 MHz. Data change a quarter period ahead of each clock edge, as from a
PHY with its receive clock delay set. The model does not follow
eth<p>_rst_n and has no MDIO. The bench cuts the PHY reset hold to 2,500
clk_sys cycles (20 us) and checks in every RTL scenario that both pins stay low
until PLL B has held its lock that long and are high after it.

2.3 SDRAM and board
-------------------

The SDRAM model of the record path checks the command, refresh and data
timing of the device. Clock, command and data each pass a 0.5 ns trace,
and the read data add the same flight back to the device. The models of
the I/O cells have no clock-to-pin delay, so the lowest t_co of the
interface budget (2.5 ns, assumed) is added to the SDRAM clock, command,
address and mask pins. This places the read capture at the hold side of
its window. The write data share the bidirectional pins and leave without
t_co, which shortens their hold at the SDRAM from 4.25 ns to 1.75 ns, still
above tIH.

The read data delay inside the SDRAM model (tAC plus the trace) must stay
below one clock period. Verilator 5.046 takes the value of a delayed
non-blocking assignment from an unpacked array when the delay expires,
not when it is scheduled, so a longer delay returns the following word.

The board delays of the chips are given below.

=========================  ======================================================
Path                       Delay (assumed)
=========================  ======================================================
reference and shutter      3.1 to 4.7 ns, a different length for each chip
lanes back to the device   equal to the shutter path, lane 1 450 ps longer
shutter loopback           0.5 ns on each side
=========================  ======================================================

3 Host Sequence
===============

Every scenario follows the same sequence.

1. The host reads ID until the first reply, then sets the host addresses
   and data enable of both ports. It waits until SHUTTER_STATUS bit 4 is
   clear, because the seam merger clears its edge map for 64 us after a
   clk_core reset and JOIN_WINDOW is idle-only. It then sets JOIN_WINDOW
   from the stimulus, TRAIN_DWELL (64 cycles by default) and CHUNK_TIMEOUT
   (4 us).
2. The chips are powered, and the host waits until CHIP_STATUS shows all
   eight up.
3. A calibration is run, and every MEASURED_DELAY must be valid and
   within one fine bin of the chip's shutter path.
4. For each frame of the stimulus the host reads MEASURED_DELAY and
   OFFSET_TRIM, opens the shutter, and closes it once the frame's length in
   the stimulus has passed plus 1 us. It then waits until the frame has
   drained. The disturbance of the scenario is applied in the first frame.
5. After the ring has drained, every per-chip, port and module counter is
   read with LOW and HIGH in one request.

Control outputs are checked for unknown values from 10 us after start,
which matters only in a four-state simulator. A run that has not ended
after 1500 us of simulated time fails (``+limit_us`` changes the limit).

4 Comparison and Counters
=========================

4.1 Alignment
-------------

The chips count time from the shutter edge they receive, and the device
extends their times with its own offsets. The scoreboard therefore rebuilds
each frame of the stimulus as the device saw it. The opening and closing
times are taken from the device's opening and closing markers, and the
offset of chip c is the opening time plus its MEASURED_DELAY and
OFFSET_TRIM read before the frame. Each word keeps its chip time and gets
the send time that this offset gives. Words that the chip did not send are
removed, and words that the link rules discard get an invalid type code,
which the model counts as link_error as the device does. Calibration
answers that were discarded are added as invalid words.

A chip that is power-cycled in a frame restarts its time at its power-up,
and its later words take an offset of their own in the aligned frame. The
testbench writes the time of the power-up, and the true offset is the
opening time plus the time since the opening less half the loopback trace,
as for the measured delays, plus the chip's OFFSET_TRIM. The specification places the
rebuilt offset within 2.2 fine bins of it (Section 13.3). The scoreboard tries
every whole offset within 2 fine bins of it, nearest first, and the frame compares when the
records equal the model's for one of them. The link events of the stimulus
enter the aligned frame.

A chip lost in a frame shows in CHIP_STATUS [15:8], which the host reads
after the frame has drained, with the chip's DOWN_TIME. The scoreboard
gives the model a ``down`` at DOWN_TIME, or just before the opening when
DOWN_TIME is 0, and an ``up`` at the moment the chip model went back to
data mode, when that falls inside the frame, unless the stimulus gives the
chip's outage itself. Every word of the outage is passed to the model,
which discards it as link_lost. A clk_core reset marks every chip lost as
it ends, after the last record of its frame, so no outage is given for a
frame with that reset.

A clk_sys reset empties the ring, so the opening marker of the frame that
was open can be lost. The opening time of that frame is then taken from
the marker of another frame and the times at which the testbench saw the
two openings at shutter_p, 16 fine bins per 25 ns. A marker with that time
and no drop count is put in its place for the comparison.

4.2 Judgement
-------------

The model runs on each aligned frame, and ``ccu_model --compare`` compares
the device's records of that frame with the model's as multisets. A frame
is judged in one of two ways.

======  ========================================================================
Judge   Rule
======  ========================================================================
exact   every record and marker equal, counters excluded
subset  every device record is a model record with the overload flag masked,
        after-drop markers skipped
======  ========================================================================

A word-clock reset discards the words held in the lanes of its side and
every word that arrives until the chips are retrained, so clusters of
those chips that straddle the reset come out partial. For each affected
chip the sorter has received the words sent before some cut shortly
ahead of the reset. In a subset frame the scoreboard therefore runs the
model once for every cut between the words sent in the last 2 us before
the reset, leaves out all later words of the side, and accepts a device
record that equals a model record of any cut.

Before the comparison the scoreboard checks the stream as a host splits it
at the markers. A record must follow the opening marker of its frame and
precede the closing marker, its time unwrapped against the last marker
before it must not lie before the opening time, and every opening marker
must follow the closing marker of the frame before.

The counters are checked once for the whole run. Every chip must balance,
with received equal to clustered plus the seven drop counters. Where the
scenario allows no loss, each counter must also equal the sum of the
model's counters over all frames.

A test passes only when the simulation reaches its end, the testbench
checks pass, every frame compares, the data sequence numbers have no gap
and the counters hold. A time-out, a missing output file, a missing frame
marker or an unknown control output fails it.

5 Scenarios
===========

The CI scenarios are listed below. Most run one or two frames of 20 to
25 us of beam.

=========================  =====================  ===================================================  ========
Target                     Stimulus               Disturbance                                          Judge
=========================  =====================  ===================================================  ========
test-top-nominal           nominal.stim           none, two frames with seam and corner photons        exact
test-top-pause             pause.stim             both ports paused for 200 quanta from 2 us into      exact
                                                  the frame, which hold the close request's reply
test-top-errors            errors.stim            on lane 0 of chip 3, a D28.5-to-K28.5 flip and a     exact
                                                  single bit flip 5 us later
test-top-drift             nominal.stim           receive clocks at +100 and -100 ppm                  exact
test-top-reset-<domain>    nominal.stim           DOMAIN_RESET of one domain 8 us into the first       subset,
                                                  frame, then a register request as soon as the        then
                                                  domain leaves reset (clk_sys, clk_rx0, clk_rx1)      exact
test-top-registers         nominal.stim           25 operations with every reply status before the     exact
                                                  first frame, a malformed request, a counter clear,
                                                  ARP on both ports, busy answers in the frame
test-top-link-break        nominal.stim           lanes of chip 5 silent for 10 us between the         exact,
                                                  frames, chip lost and trained again                  balance
test-top-faults            faults.stim            invalid words, late hits, hits ahead of their send   exact
                                                  time
test-top-patterns          patterns.stim          saturating charge and size, six-cluster merge,       exact
                                                  60 us frame
test-top-peak              peak.stim              20 us at link peak with seam photons, merger         subset,
                                                  overload                                             balance
test-top-overload          overload.stim          42 hits in two ticks on chip 1 at the chip 0|1       subset,
                                                  seam, an epoch straddle, an engine merge and a       balance
                                                  two-union merge
test-top-overload-engines  overload_engines.stim  an epoch straddle, a merge and a two-block           subset,
                                                  overload in each of the eight engines                balance
test-top-store-full        store_full.stim        the blocks of test-top-overload-engines without      exact
                                                  the joining hits, every store filled to 32 entries
test-top-calibration-busy  nominal.stim           the first calibration polled with SHUTTER_STATUS     exact
                                                  and the eight MEASURED_DELAY in one request, which
                                                  must hold the new delays once busy has cleared,
                                                  160 to 175 us after the first pulse
test-top-close-order       close_order.stim       three frames, each next open sent while the frame    exact
                                                  before drains
test-top-reset-core-ref    nominal.stim           DOMAIN_RESET = 0x0C 12 us into the first frame,      subset,
                                                  clk_core and clk_ref together                        then
                                                                                                       exact
test-top-seam-peak         seam_peak.stim         80 us with every chip near its link peak and 5 %     subset,
                                                  of the photons on a seam edge, no late or            balance
                                                  out-of-range hit allowed
test-top-retrain           retrain.stim           chip 1 off 46 us after the opening and on 20 us      exact,
                                                  later, retrained at TRAIN_DWELL 24, twelve photons   balance
                                                  from 5 us after it is up
test-top-retrain-right     retrain_right.stim     the same on chip 6, switched on 66.37 us after the   exact,
                                                  opening                                              balance
test-top-lost-in-frame     lost_in_frame.stim     LOSS_ERRORS 1 and a bit flip on lane 0 of chip 4,    exact,
                                                  30 us into a 300 us frame, chip 4 retrained in the   balance
                                                  frame
test-top-lost-at-opening   lost_at_opening.stim   lanes of chip 4 silent from 20 us before the         exact,
                                                  opening for 40 us, chip 4 retrained in the frame     balance
test-top-lost-held         lost_held.stim         chip 4 powered off 49 us into the frame, 19 us       exact,
                                                  after six photons whose third hits it still holds    balance
test-top-lost-held-slow    lost_held_slow.stim    the same with LOSS_SILENCE 65535 and LOSS_ERRORS     exact,
                                                  255 in a 620 us frame                                balance
test-top-marker-lost       marker_lost.stim       LOSS_ERRORS 255 and a code error in the second       exact
                                                  character of one chip 2 marker 30 us into the
                                                  frame, which discards it and the hit after it
test-top-marker-errors     marker_errors.stim     LOSS_ERRORS 255 and 53 code errors, disparity        exact
                                                  errors and commas inside words on markers and hits
                                                  of chips 0, 2, 3, 5 and 6 in an 80 us frame
test-top-retrain-trim      retrain_trim.stim      OFFSET_TRIM +6 on chips 1 and 5, chip 1 off 46 us    exact,
                                                  and on 67 us after the opening, twelve single hits   balance
                                                  on each of the two chips once chip 1 is up
=========================  =====================  ===================================================  ========

The reset targets cover word-left, word-right, core, ref, sys, rx0 and rx1.
After a reset of clk_word, clk_core, clk_ref or clk_sys the first frame is
judged as a subset and the counters only for balance, and the second frame
must be exact. After a reset of clk_sys the host sets the ports up again.
A receive-clock reset loses no record, so both frames are exact. The link
break counts the 16 link errors that declare both lanes lost (8 per lane),
which the model cannot know, so its counters are judged for balance only.
The retrain stimuli are written by tests/cases/toptb/retrain_gen.py for a
chip that the testbench sees up about 112 us after the opening, which a
dwell of 24 cycles gives. The chip's link errors while it trains are not
in the model either, so these runs are also judged for balance.

The lost-held stimuli are written by tests/cases/toptb/lost_held_gen.py.
Six photons of three hits fall inside chip 4, 0.3 us apart from 30 us after
the opening. Two hits of each leave the chip 0.5 and 0.6 us after their
time and the third is due 19.5 us after it, so the power-off at 49 us takes
every third hit. Besides the model comparison, tb/top/record_check.py
requires exactly six records on chip 4, each of two hits and each with the
chip link degraded flag, because each lacks a hit that the loss took. The
powered-off lanes decode as link errors, so the loss is declared by
LOSS_ERRORS before LOSS_SILENCE runs out, about 1 us after the power-off at
the reset values and about 32 us after it in the slow run.

The marker-lost stimulus is written by tests/cases/toptb/marker_lost_gen.py.
Chip 2 sends a marker every 1.7 to 2.0 us and each hit 3.6 to 8 us after
its time, so no hit can prove the chip. The markers on either side of the
lost one are 3.94 us apart, and the sorter of chip 2 goes unproven before
the next one arrives, while the chip is never declared down. Besides the
model comparison, record_check.py requires that CHIP_STATUS shows chip 2
up and not lost, that its DOWN_TIME and link_lost are 0, that no record of
another chip is flagged, and that at most two records of chip 2 are
flagged, none of them ending more than 1 us after the next marker's send
time minus 23.5 us. No photon of chip 2 ends within 1 us of that point,
because the model takes the send time of a word for its arrival.

The marker-errors stimulus and its list of line errors are written by
tests/cases/toptb/marker_errors_gen.py. Every chip sends a marker every 1.3
to 1.5 us and isolated photons of one to three hits 1.5 to 3 us apart, each
hit 0.3 to 3 us or 4 to 8 us after its time. Each of the five chips with
errors takes eight error events, on one marker, on two markers in a row or
on a hit, so its sorter goes unproven whenever the discarded words leave
more than 3.5 us between trusted times. The testbench notes each window in
which a sorter's unproven output is high. Besides the model comparison,
record_check.py requires that no chip is declared down and predicts the
unproven windows from the delivered words, taking the send time of a word
for module time. A flagged record must end between the proof point of one
of its chip's windows less W + 1 ticks and the release point of the word
that ends the window, each widened by 1 us, and no window may flag more
than two records. The windows of the stimulus last 2.4 us at most and the
photons of a chip come 1.5 us apart at least, which gives that bound.

The stimulus of test-top-retrain-trim is written by retrain_gen.py with
--single-chip 5. Chip 1 is switched on 20 us after its loss is declared,
and from 118 us after the opening each of chips 1 and 5 gets a single hit
every 1.2 us. record_check.py takes each hit's true time as its chip
time plus the time at which the chip's time started, seen like the
measured delays with half the loopback trace off, and requires the record
at that time plus the chip's trim. The bound is one fine bin for chip 5,
as the budget of the specification's Section 13.2 gives a calibrated
offset, and 2 fine bins for the rebuilt offset of chip 1. Section 13.3
allows a rebuilt offset 2.2 bins on the assumed figures (review row RV-2),
but on the figures of the testbench the retrain scenarios stay within 2
bins, so a trim left out (6 bins) is told apart
from the rebuild's own error. The scoreboard tries the rebuilt offsets
around the true one plus the trim.

The overload stimuli are written by tests/cases/toptb/overload_gen.py. It
assumes that the testbench opens the first frame at module time 258,304
fine bins and measures a path delay of 2 fine bins on every chip, so the
epoch boundary at 2^18 fine bins lies 6 us into the frame. In
test-top-overload the burst fills the 32-entry live-hit store of engine 1,
which drops the cluster and posts its region, and the merger then drops the
union that holds the cluster's three hits on chip 0. Each overload of
test-top-overload-engines is a block of 16 hits, a second block of 16 hits
two ticks later, a hit that joins both, and a hit that meets the second
block after the first has left the store.
test-top-store-full uses the same blocks without the two joining hits, so
nothing is dropped and the records must be exact. The seam-peak stimulus is
written by tests/cases/toptb/seam_peak_gen.py, which leaves out a hit that
finds no lane slot within 2 us of its time (450 of 9,221 with seed 413), so
every chip keeps the properties of the specification's Section 3.7.

The frame close stimulus is written by tests/cases/toptb/close_order_gen.py.
Its first frame holds a single hit at 2 us, a pair across the chip 0|1 seam
two fine bins apart at 3 us and a pair across the chip 2|6 seam one fine
bin apart at 4 us, each sent 2 to 5 us after its time, and closes about
10 us after the opening. The two loaded frames hold the same photons,
56 random photons sent 2 to 19 us after their time, the last 1 us before
the close, and a train of pairs across the chip 2|3 seam every 50 ns
across T_close, so that the last union leaves the merger at the end of
the drain. The open of the next frame is written as soon as the line has
fallen and must read back as open pending.

test-toptb-close-reset runs ccu_regs alone with a stand-in for the sorters
and the accept point. In each of 121 frames clk_ref and clk_core are reset
for 16 cycles each, the clk_core reset from 600 ns before to 600 ns after
the clk_ref reset in steps of 10 ns. Each frame must end with one closing
marker and module time restarted, and the next open must be carried out.

The long runs below are part of the full-size work. Their stimuli are
generated from fixed seeds at run time.

=======================  ======================================================  ==========================
Target                   Stimulus                                                Judge
=======================  ======================================================  ==========================
top-long-sustained       0.5 ms at 48 Mhit/s, seed 404                           exact
top-long-peak            100 us with all eight chips at link peak, seed 405      subset, counters balanced
=======================  ======================================================  ==========================

5.1 Results
-----------

The CI scenarios were run with ``make -j11`` on a clean checkout of commit
0ae71ba, with the cluster stage's watermark pacing at 8 of 64 cycles, on the machine of the
project (15 cores, load about 10 from other work). The shared Verilator
build of the device took 266 s (126 s at a lower load), and all eleven
scenarios ran in 56 s of wall time. The results are listed below.

=========================  ======  ====  ======================================================
Target                     Result  Time  Cause of a failure
=========================  ======  ====  ======================================================
test-top-nominal           pass    42 s
test-top-pause             pass    39 s
test-top-errors            pass    35 s
test-top-drift             pass    39 s
test-top-reset-word-left   pass    45 s
test-top-reset-word-right  pass    39 s
test-top-reset-core        fail    54 s  The close that follows the reset carries the module
                                         time from before the restart, so the frame drains
                                         for about 430 us instead of 25 us, and the frame
                                         gets no closing marker.
test-top-reset-ref         fail    41 s  Module time restarts at 0 while the sorters, engines
                                         and merger keep the old time base. Hits of the open
                                         frame come out with times near 2^32 after its
                                         closing marker, hits stay held in the sorters and
                                         merger, and no chip balances at the end.
test-top-reset-sys         fail    40 s  The SDRAM controller repeats its 200 us power-up
                                         wait without refresh, and the SDRAM model reports
                                         the refresh rate. Both frames compare correctly.
test-top-reset-rx0         pass    39 s
test-top-reset-rx1         pass    39 s
=========================  ======  ====  ======================================================

top-long-sustained was run once on the same checkout and fails. Its run
of 1132 us of simulated time took 54 s. Over 180 us of the frame the seam
merger took a word from engine 1 only every 88 clk_core cycles, so that
engine's merger port was blocked in 98 % of the cycles (3 % by the
watermark pacing) and its sorter in 46 %. Of the 23,958 hits, 9,307 were
dropped as out_of_range and 10,380 as overload, and 4,271 were clustered.
The counters balance. top-long-peak was not run.

Two later changes moved these results. The merger's idle output was fixed
and the pacing removed (commit 624d609), after which top-long-sustained
clustered 6,627 hits, dropping 7,850 as out_of_range and 9,481 as overload.
The SDRAM controller now skips the power-up wait after a clk_sys reset,
after which test-top-reset-sys passes.

5.2 Results after the clk_ref change
------------------------------------

Module time now runs on through a reset of clk_ref, and the close that the
reset makes reaches clk_core at once (clocks and resets, Section 3.1). All
sixteen CI scenarios were then run with ``make -j3`` on the RTL of commit
a8aa2f3 and the testbench of commit 9c14a87, and all pass. The simulations
took 29 to 45 s each at a machine load of about 20. The figures of the
added scenarios are given below.

=========================  ======  ====  ======================================================
Target                     Result  Time  Figures
=========================  ======  ====  ======================================================
test-top-reset-ref         pass    40 s  the reset at 409.3 us closes frame 0, hits at or after
                                         T_close count as out_of_range
test-top-registers         pass    45 s  every reply status as specified, two ARP replies
test-top-link-break        pass    42 s  chip 5 lost and trained again before frame 1, 16 link
                                         errors
test-top-faults            pass    32 s  counters equal the model's
test-top-patterns          pass    33 s  counters equal the model's
test-top-peak              pass    30 s  1,917 of 2,644 hits dropped whole as overload by the
                                         merger
=========================  ======  ====  ======================================================

top-long-peak passes on the same RTL (runs/top-long-peak). The line
coverage of these sixteen scenarios is 92.44 % (runs/coverage).

5.3 Overload scenarios
----------------------

The three overload scenarios were run on the RTL of commit cc6c75a, and
test-top-nominal, test-top-patterns and test-top-peak were run again on the
same build. The results are listed below.

=========================  ======  ====  ======================================================
Target                     Result  Time  Figures
=========================  ======  ====  ======================================================
test-top-overload          pass    30 s  45 hits of one model cluster dropped whole as overload,
                                         42 by engine 1 and 3 by the merger
test-top-overload-engines  fail    33 s  five records of one hit each, from the second blocks
                                         of chips 0, 2 (two), 4 and 7, whose 34-hit model
                                         clusters were otherwise dropped as overload
test-top-store-full        fail    26 s  the second 16-hit block of chips 0, 2, 4, 5, 6 and 7
                                         comes out as two or three records, with no hit
                                         dropped
test-top-nominal           pass    32 s  counters equal the model's
test-top-patterns          pass    45 s  counters equal the model's
test-top-peak              pass    57 s  no hit dropped
=========================  ======  ====  ======================================================

The records that test-top-overload-engines rejects are given below as the
scoreboard prints them. The overload counters are 36, 34, 32, 34, 33, 34,
34 and 33 for chips 0 to 7 against 37, 34, 34, 34, 34, 34, 34 and 34 hits
of the model clusters, so every rejected record holds a hit of a cluster
that was otherwise dropped. This is a partial drop, which the
specification forbids. test-top-store-full shows the same split of the
second block with no overload at all, when that block brings the store to
exactly 32 entries, so the partial drops are likely a consequence of it. A
run with 8 hits in the first block of every engine but chip 1 (24 entries)
passed exactly. The cause was not traced further.

::

    record 1a203e6000414470004b0100 (x 104.5000 y 249.5000 charge 75 size 1)
    record 9a203e200041067000290100 (x 616.5000 y 248.5000 charge 41 size 1)
    record 9a203fe00041064000540100 (x 616.5000 y 255.5000 charge 84 size 1)
    record 26a041e0004106b000140100 (x 154.5000 y 263.5000 charge 20 size 1)
    record e6a041a00041063000180100 (x 922.5000 y 262.5000 charge 24 size 1)

The line coverage of the seventeen scenarios with test-top-overload is
91.84 % (runs/coverage). test-top-overload-engines and test-top-store-full
are not part of it, because the coverage report refuses a scenario that
fails.

5.4 Frame close and drain
-------------------------

With the closing marker written when the frame has drained and the event
and restart crossings kept through domain resets, all 21 CI scenarios
were run on the RTL and testbench of commit 95937b4, two at a time, and all
pass in 63 to 91 s each (runs/frame-close). The figures of the added
targets are given below, with those of the RTL of commit 8f84aad.

=========================  ======  ====  ======================================================
Target                     Result  Time  Figures
=========================  ======  ====  ======================================================
test-top-close-order       pass    85 s  every record between the markers of its frame, all
                                         three frames exact. On 8f84aad 3 of 3, 49 of 82 and
                                         50 of 85 records followed their closing marker, and
                                         one union of frame 1 followed the opening of frame 2
test-top-reset-core-ref    pass    70 s  frame 1 exact. On 8f84aad the frame was still draining
                                         200 us after the reset and the run hit its time limit
test-top-nominal           pass    79 s  on 8f84aad the order check fails with 60 of 60 and 42
                                         of 42 records after the closing marker
test-toptb-close-reset     pass    2 s   121 of 121 frames closed with one marker each, 57 s
                                         with the build
=========================  ======  ====  ======================================================

The coverage run was not repeated with these scenarios.

5.5 Lost chip
-------------

The two lost-chip scenarios were run on the RTL of commit 8f84aad with the
testbench and model of commit 7f98873, where both fail, and then with every
other CI scenario on the RTL of commits d7e55e9 and 0248653, where all 21
pass in 54 to 97 s each (runs/top-lost-chip). The figures of the scenarios
that judge the flag are given below, with the times on 0248653.

=========================  ======  ====  ======================================================
Target                     Result  Time  Figures
=========================  ======  ====  ======================================================
test-top-lost-in-frame     pass    70 s  16 of 195 records flagged, 3 on commit 8f84aad
test-top-lost-at-opening   pass    70 s  15 of 184 records flagged, none on commit 8f84aad
test-top-reset-word-left   pass    71 s  11 of 32 records of the subset frame flagged
test-top-reset-word-right  pass    76 s  14 of 41 records of the subset frame flagged
=========================  ======  ====  ======================================================

6 Model Checks
==============

The models are checked against the units on their own before the whole
device runs. Each check also runs a bad case that must fail.

=========================  ===============================================================  =====================
Target                     Content                                                          Bad case
=========================  ===============================================================  =====================
test-toptb-link            chip model through ccu_io into link_receiver and                 a bit flip hidden
                           serial_control: training, round trip, one frame of words, power  from the receiver
                           cycle, and a run with one comma flip and two bit flips           view
test-toptb-phy             PHY models at +100 and -100 ppm through ccu_io into eth_unit:    a damaged frame
                           register requests on both ports, data packets, PAUSE
test-toptb-scoreboard      scoreboard on files built from the model                         one changed record
test-netlist-cells         block RAM and multiplier models of the netlist against the RTL   36-bit RAM read at
                           that synthesis mapped onto them, 100,000 random cycles           width 18
test-toptb-ref-reset       time_base alone through a clk_ref reset in an open frame:        T_close expected one
                           module time steps every cycle, the close leaves in the reset     tick late
                           with the time of the line edge, no port is ready in reset, and
                           an open, a calibration and a restart are taken in the first
                           cycle after a release
test-toptb-phy-reset       phy_reset alone at its 10 ms hold: both pins low from power-up   a hold expected
                           until 10 ms after the lock, PORT_CONTROL bit 1 of each port,     100 ns longer
                           and a loss of lock with clk_sys stopped, then a new lock
=========================  ===============================================================  =====================

6.1 Netlist smoke test
----------------------

``make test-netlist-smoke`` (FULL) writes the netlist of ``make synth``
with yosys and runs the nominal scenario on it with the same bench and
scoreboard. The logic cells are the yosys library models, read where
yosys is installed. DP16KD, MULT18X18D and TRELLIS_IO are the project's
own (sim/ecp5/netlist), and the I/O primitives are those of the RTL
simulation. The test first runs test-netlist-cells, and it must also
fail on its own outputs with one record bit changed. The result is in
runs/netlist-smoke.

7 Limits of the Testbench
=========================

The receiver view assumes that the lane is framed and that no comma
between words is damaged. The chip model counts its time from the received
opening edge but does not restart it on chip_rst_n. The scoreboard takes
a link outage from DOWN_TIME and the moment the chip model returned to data
mode, not word by word, so the lost-chip stimuli keep the lost chip's hits
well away from both ends of the outage, and those scenarios judge the
counters for balance only. A chip that is down at the opening and lost
again in the frame would be given the later loss. The retrain scenarios
power-cycle one chip on each side, and the edge cases of the offset
rebuild (an opening edge seen one bit early or late, a word-clock reset
after the calibration, a skipped marker) are not covered by a test.
The PHY model ignores eth<p>_rst_n and MDIO.

The cuts of a word-clock reset are taken by send time for all lanes of a
side together. Two words of one chip sent within the lane skew (450 ps) of
each other on different lanes could reach the sorter in the other order,
which no cut covers. The SDRAM write data leave without t_co (Section
2.3), so the write hold at the SDRAM is checked with less margin than the
board has, and only the lowest t_co of the budget is simulated.

The bench runs in Verilator only. The chip, PHY and code-table models use
functions with output and ref arguments and queues of arrays, which
Icarus 13 does not accept. The four-state run of the device
(``make test-device-xcheck``, FULL) therefore has a bench of its own
(tb/xcheck/device_xcheck_tb.sv) with an idle board and no chip, PHY or
SDRAM traffic. Its result is in runs/xcheck.

8 Test Runner
=============

``make test`` runs the targets of TESTS through scripts/run_tests.sh. The
targets of one unit run in order and the units run side by side. The
top-level scenarios (test-top-*) and the cluster case lists
(test-cluster-*) only read one simulation build each, which the Makefile
names in SHARED_UNITS. That build is made first, and the unit's targets then
run side by side, each in its own output folder. If the build fails, every
target of the unit fails without running.
tests/known_failures.txt lists each failing case or bound with its target
and a reason. A listed target must name its failing cases on its last
``FAIL <target>:`` line, as the cluster case lists and test-regs-synth
(bounds ``luts`` and ``ebr``) do. The runner judges each target as given
below.

==========================================  ===============
Target                                      Outcome
==========================================  ===============
passes, nothing listed                      pass
fails, nothing listed                       fail
fails and names exactly the listed cases    known failure
fails and names a case that is not listed   fail
fails without a listed case                 fail
fails and names no case                     fail
passes with a case listed                   fail
==========================================  ===============

test-cluster-known runs the runner on test-cluster-ring3 with one passing
run given a corrupted charge (tests/cases/unit_c/ring3_planted.runs). The
runner must fail and name that run.

The out-of-context timing targets engine-ooc, regs-ooc and regs-ooc-seeds
are judged by scripts/check_routed.py. It needs nextpnr's exit status 0, a
completed routing and a routed frequency for every clock, and it reads the
frequencies after the last ``Routing complete`` line only, because nextpnr
prints the same lines after placement as estimates. test-engine-ooc-check
and test-regs-ooc-check show it rejecting logs cut after placement
(tests/cases/engine_ooc_unrouted.log and regs_ooc_unrouted.log).
