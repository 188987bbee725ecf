.. ============================================================================
.. link_receiver.rst  --  link receiver of one chip
.. ============================================================================

=====================
Link Receiver
=====================

1 Design
========

One ``link_receiver`` serves one chip. It trains the input delay of both lanes
on PRBS-7, frames each lane on K28.5 commas, decodes 8b/10b with running
disparity, holds each word until its disparity is confirmed, and writes the
words of both lanes into one ``cdc_fifo`` towards clk_core. The 8b/10b decode
is a table of 1024 entries in one EBR, read by both lanes through its two
ports. It also marks the chip's calibration answers for the round trip of
its side, which times them against the looped-back shutter edge (Section 8).
Everything except the FIFO read side runs in the word clock of the chip's
side (120 MHz).

2 Ports
=======

The ports are listed below. Lane 0 of chip n is lane 2n of the module.

==========================  ===  ========  ================================================================
Port                        Dir  Clock     Function
==========================  ===  ========  ================================================================
lane_bits[1:0][3:0]         in   word      IDDRX2F Q0 to Q3 of each lane, Q0 received first
delay_load_n[1:0]           out  word      DELAYF LOADN, tap 0 when low
delay_move[1:0]             out  word      DELAYF MOVE, one tap per rising edge
delay_direction[1:0]        out  word      DELAYF DIRECTION, 1 decreases the delay
delay_cflag[1:0]            in   word      DELAYF CFLAG
prbs_request                out  word      level, high asks chip control for PRBS-7 mode
mode_done                   in   sys       toggle from chip control, synchronized inside
train_dwell[15:0]           in   static    TRAIN_DWELL, word-clock cycles per tap, [8:0] read
loss_errors[7:0]            in   static    LOSS_ERRORS
loss_silence[15:0]          in   static    LOSS_SILENCE, word-clock cycles
chip_up                     out  word      both lanes trained and aligned
lane_aligned[1:0]           out  word      LANE_ALIGNED bits of the chip
lane_training[1:0]          out  word      LANE_TRAINING bits of the chip
lane_tap[1:0][6:0]          out  word      tracked tap of each lane
window_first[1:0][6:0]      out  word      first error-free tap of the chosen window
window_last[1:0][6:0]       out  word      last error-free tap of the chosen window
train_attempt               out  word      pulse per training attempt
link_error[1:0]             out  word      pulse per word discarded as link error
link_lost[1:0]              out  word      pulse per word discarded as link lost
overflow[1:0]               out  word      pulse per word refused because the crossing was full
answer_valid[1:0]           out  word      pulse per calibration answer, five cycles after its last pick
answer_bit[1:0][1:0]        out  word      bit of the cycle at which the answer's last character ends
answer_confirmed[1:0]       out  word      pulse, the answer is confirmed and sits in the staging register
answer_dropped[1:0]         out  word      pulse, the held answer was discarded
answer_wait[11:0]           out  word      wait field of the word in the staging register
phase_valid                 in   word      the side's frame phase runs from the last opening
phase_bins[17:0]            in   word      fine bins since the opening edge, modulo 2^18
phase_third[1:0]            in   word      thirds of a fine bin beyond phase_bins
reference_bit[1:0]          in   word      reference bit j of the opening edge
reference_tap[6:0]          in   word      loopback tap r of the last calibration
delay_valid                 in   word      MEASURED_DELAY of the chip is valid
delay_fine[15:0]            in   word      MEASURED_DELAY of the chip in fine bins
core_word                   out  core      link_word_t
core_lane                   out  core      lane within the chip
core_valid, core_ready      -    core      word transfer
core_rebuild                out  core      the word is the first marker after a retrain
core_discard_valid          out  core      pulse after a crossing reset
core_discard_count[4:0]     out  core      words thrown away by that reset (reason reset)
==========================  ===  ========  ================================================================

The settings are sampled without synchronizers, so chip control must change
them only while the lanes are not training. Only the low nine bits of
TRAIN_DWELL are read, which covers its register range of 8 to 400. The
counter pulses are in the word clock and must be counted there or crossed as
counts. ``answer_wait`` is valid only in the cycle in which
``answer_confirmed`` is high.

3 Training
==========

Training is joint for the two lanes of a chip. An attempt starts when either
lane shows activity, which means a transition in each of the last two
64-cycle windows. The activity history of both lanes is cleared when either
lane is lost, so a chip that has just died starts no attempt until its lines
show new activity. The controller raises
``prbs_request``, waits for ``mode_done`` and then waits a further 10 us
(1200 cycles) for the chip to switch to PRBS-7. A ``mode_done`` toggle that
arrives during this wait or during the scan restarts the wait and the scan,
because it means a MODE frame has only just been sent.

Taps 0 to 127 are then scanned on both lanes together. Each tap takes
exactly ``train_dwell`` cycles counted from its move, and the first 16 of
them are left unchecked for the move and the input pipeline to settle. A
dwell below 24 cycles is stretched to 24. A tap passes when no bit breaks
the recurrence and both levels were seen. Each lane keeps its widest run of
passing taps, and the tap is then stepped down to the middle of that run,
(first + last) / 2. A step takes two cycles, so the centring needs at most
255 cycles. The controller drops the request and searches for commas from
the ``mode_done`` of the MODE = 0 frame. The chip is up when both lanes have
framed.

An attempt fails when either window is narrower than MIN_WINDOW, when chip
control does not answer within 2^14 cycles, or when the lanes are not framed
within 100 us of the MODE = 0 frame. After a failed scan the request is
dropped for 32 cycles and raised again. Each MODE frame carries the level of
``prbs_request`` at its start, so when the serial bus is free during the drop
a MODE = 0 frame goes out first and the new MODE = 1 frame follows. The
controller restarts its switch wait on the second ``mode_done``. If neither
lane is active at that point, the controller waits for activity instead.

The training parameters are listed below.

=================  =======  ======================================================
Parameter          Default  Rule
=================  =======  ======================================================
LATE_LOCK_TAPS     88       a lane whose first passing tap is at or above this tap
                            restarts the scan from tap 0, once per attempt
MIN_WINDOW         8        a window narrower than this fails the attempt
SETTLE_CYCLES      16       unchecked cycles at the start of each tap
MIN_TAP_CYCLES     24       shortest tap period
SWITCH_CYCLES      1200     wait for the chip to enter PRBS-7 (10 us)
FRAMING_CYCLES     12000    framing limit after the MODE = 0 frame (100 us)
RETRY_CYCLES       32       request drop between two attempts
TIMEOUT_LOG2       14       wait for a MODE frame at most 2^14 cycles
=================  =======  ======================================================

With an assumed tap step of 25 ps, one bit period is 83 taps, so the first
eye must begin before tap 88 if the pattern was present from the start.

The worst retrain is a chip that returns just after a MODE = 1 frame that it
missed. Its steps are listed below for a dwell D per tap.

=====================================================  ====================
Step                                                   Time
=====================================================  ====================
switch wait and scan of the missed attempt             10.1 us + 128 D
request drop                                           0.3 us
MODE = 0 frame sent during the drop                    1.8 us
MODE = 1 frame behind seven others                     14.4 us
switch wait                                            10.0 us
scan                                                   128 D
centring, 255 cycles at most                           2.1 us
MODE = 0 frame behind seven others                     14.4 us
chip switch to data mode                               10.0 us
framing, two commas at link peak                       64.3 us
total                                                  256 D + 127.4 us
=====================================================  ====================

At the largest TRAIN_DWELL of 400 cycles (D = 3.33 us) this gives 980.7 us,
and at the default of 384 it gives 946.6 us, both inside 1 ms. The unit
testbench measures 965.1 us at 400 cycles and 916.0 us at 384.

4 Framing and Decoding
======================

A comma is searched for at all four bit positions of every cycle. The
present framing and a candidate framing are each held as a one-hot ring of
the ten bit phases, which turns by four bits a cycle, so a character ends
wherever the ring has its bit among the four newest positions. Once framed,
a comma is accepted only where a word may start. A comma anywhere else, or
inside a word, seeds a candidate framing one cycle later, and the lane moves
to it only when a second comma lands on the candidate framing at a word
start. The first framing after training uses the same rule. A comma in the
last character of a word gives a candidate equal to the present framing.
The next comma on a word boundary then drops that candidate and confirms
the held words like any boundary comma. Adopting a candidate that differs
from the present framing is a reframe, and it sets the running disparity
from the adopting comma. Words are six
data characters counted from the boundary, most significant byte first.

A character with a code error, a disparity error or a comma inside a word
makes its word errored. A code error is a character that is not in the
8b/10b code at either running disparity. This includes a D.x.7 character
whose 4b sub-block is the primary form where the code uses the alternate
form, or the reverse, although both sub-blocks are valid on their own. The
chip sends no control character other than K28.5, so the table flags every
other one as a code error. An errored word and the following word are discarded
and counted as link error. A word with a type other than hit, time marker or
calibration answer is discarded and counted as link error alone.

5 Disparity Hold
================

A bit error can turn one valid character into another with the wrong
disparity, and it then shows only at the next unbalanced sub-block. For that
reason a complete word is held until a sub-block with non-zero disparity that
lies wholly after the word decodes without error. Such a sub-block confirms
every word held before it. An error discards every unconfirmed word together
with the errored word and the next one, all counted as link error. A reframe
discards the unconfirmed words in the same way.

The hold is bounded by HOLD_WORDS (default 2). When a word completes while
HOLD_WORDS words are already waiting, the oldest is released unconfirmed.
A word therefore waits at most HOLD_WORDS word times (250 ns). With the
pipeline and the crossing, a word reaches clk_core at most about 0.4 us
after its last bit, and the sorter's guard must include this. Commas and
most data characters are unbalanced, so a word is normally confirmed within
the next character.

6 Loss and Retraining
=====================

While the chip is up, each lane counts errored words. The count is cleared
after 256 consecutive good words. A lane is lost when the count reaches
LOSS_ERRORS or when LOSS_SILENCE cycles pass without a good comma or a good
word. Both limits are compared for equality, so a setting lowered below a
running count takes effect only after the count wraps. Loss of either lane ends the up state of the chip. Words still held
unconfirmed are then discarded and counted as link lost. Words already
confirmed, and words in the crossing, go on to the sorter. The controller
then waits for new activity on either lane and starts a new attempt.

7 Crossing
==========

The words of both lanes pass a staging register into one ``cdc_fifo`` of 16
entries and 48 bits in distributed RAM, with lane 0 served first. Only hits,
markers and calibration answers leave the lanes, and their type codes (0x9,
0x6 and 0xC) differ in the upper two bits. The FIFO therefore carries the
rebuild flag of Section 8.3, the lane, these two bits and the 44-bit
payload, and the full type code is restored on the clk_core side. Each lane
offers at most one word in 15 cycles, so the staging register, which takes a
word every other cycle, never holds a lane back while the FIFO has room. A
word that finds the hold full because the FIFO refuses it is dropped with an
``overflow`` pulse. This happens only while clk_core is in reset or
the sorter stalls. A reset of either side clears the FIFO as one unit through
the handshake of ``reset_bridge`` and reports the discarded words once in
clk_core.

8 Loopback Search and Round Trip
================================

Each side has one ``loop_search`` on its shutter loopback input, one
``round_trip`` that serves the four chips of the side and one
``frame_phase`` (Section 8.3), all in the side's word clock. The ports that
are not those of a lane or a receiver are listed below.

==========================  ===  ====================================================
Port                        Dir  Function
==========================  ===  ====================================================
loop_bits[3:0]              in   IDDRX2F Q0 to Q3 of the loopback input
delay_load_n, delay_move    out  DELAYF LOADN and MOVE of the loopback input
since_edge[11:0]            out  word-clock cycles since the reference bit's cycle
edge_bit[1:0]               out  reference bit j of the loopback edge
edge_tap[6:0]               out  search result r
measure                     out  high while answers to the measured pulse are taken
delay_valid[3:0]            out  pulse per chip, new one-way delay
delay_fine[3:0][15:0]       out  one-way delay in fine bins (MEASURED_DELAY [15:0])
delay_wait[3:0][11:0]       out  wait of the measured answer (MEASURED_DELAY [27:16])
==========================  ===  ====================================================

``loop_search`` drives DELAYF DIRECTION low, so it only steps up from tap 0.
``delay_wait`` changes when an answer is confirmed and ``delay_fine`` when
its result is reported.

8.1 Search
----------

The loopback input passes three registers, as a lane does before framing,
and every rising edge on it restarts a 12-bit count of word-clock cycles. A
calibration sends eight pulses 2400 word-clock cycles apart, so every pulse
reaches the input at the same phase of the word clock. The first pulse of a
calibration is taken at tap 0, and the first bit that sees its edge is the
reference bit j. Each of the next seven pulses tries one tap of a successive
approximation, most significant bit first. At every pulse the delay is
loaded to tap 0. It stays there until 272 cycles before the next pulse is
due and is then stepped up to the next trial tap, one step per two cycles,
so a trial is set within 256 cycles. A trial bit is kept when the
edge is still seen in the reference bit. The result r is the last tap at
which it is, so the edge lies between r and r + 1 taps before the sampling
instant of the reference bit.

At a trial tap the edge may be seen one or two bits after the reference
bit, which falls into the next cycle when it passes bit 3. The count then
starts at 1 instead of 0, and ``edge_bit`` gives the reference bit, so the
count always refers to the reference bit's cycle. An edge seen one bit
before the reference bit can only be noise on an edge at a bit boundary. It
counts as not crossed, and when it falls into the previous cycle the count
is held for one cycle.

The eighth pulse is the last trial and is also the measured one. ``measure``
rises with its edge and falls 1152 cycles (9.6 us) later or at the next
edge.

The pulses of one calibration follow each other at exactly 2400 cycles, so
a pulse continues the search only when the count reads 2397 to 2402 at its
edge. An earlier pulse starts a new search, and the search is abandoned when
the count passes 2402 without an edge. The pulses of a calibration cut short,
for example by a word-clock reset, therefore never share a search with the
calibration that follows. A search also starts again when the line is still
high six cycles after its edge, which marks a shutter opening. The delay
returns to tap 0 after the eighth pulse and in both of these cases. A
word-clock reset clears the search, so the first pulse after it starts a new
one.

A search whose first pulse finds the delay off tap 0 in any of the four
cycles before its edge runs to its eighth pulse without raising
``measure``, and every chip of the side keeps its previous MEASURED_DELAY.
This happens only when a calibration begins within 272 cycles before a
trial pulse of a cut one is due, or within four cycles after that search
gives up.

8.2 Round trip
--------------

While ``measure`` is high, the first calibration answer of each chip is
held as n = 4 since_edge + answer_bit, with its lane. A newer answer that
arrives before the held one is confirmed replaces it, and an answer that the
disparity hold discards is dropped. A confirmed answer's wait is stored in
``delay_wait``, and the chip then waits for the shared arithmetic, which
serves the lowest ready chip first and takes 44 cycles per answer.

The answer's first bit lies 75 bits before n. The answer is taken half a bit
before the trained sampling instant of its lane, the loopback edge r + 0.5
taps before the sampling instant of the reference bit, and half a fine bin
is added to the wait before the trip is halved and rounded, as the
specification's formula states. In units of 1/3072 fine bin this gives

``delay = floor((4096 n - 4096 j - 49 t - 49 (127 - r) - 3072 w - 301465) / 6144)``

where t is the lane's tap and w the wait. A negative numerator gives 0. A
bit period is 4096 units, a fine bin 3072 and a tap 49 (24.92 ps against
the assumed 25 ps). The count wraps after 4096 cycles, far beyond the
window of ``measure``.

Answers are rare, so the arithmetic is bit-serial, least significant bit
first. The numerator is summed in 27 cycles, which also leave its value over
2048 (x) modulo 3. The terms 49 t and 49 (127 - r) enter one column as each
bit and the bits four and five places below it, the second selected from r
by the step count one step ahead. The constant term depends on j only in
bits 12 to 14 and is also decoded from the step count one step ahead. The division by 3 then runs over 16 cycles and is
exact on x less that residue, so no remainder has to be carried from the
top. The quotient bits enter the dividend register as its bits are read.
The loopback input is assumed to pass the same register stages as a lane.
Its board delay enters every chip of the side alike, and the
specification's error budget states what the board must match.

8.3 First marker after a retrain
--------------------------------

A chip that retrains within a frame gets its offset rebuilt from its first
marker (specification, Section 13.3). Each side has one ``frame_phase`` that
counts fine bins and thirds of a bin from the opening edge at the loopback
input, a word cycle being 16/3 fine bins. It uses the three input registers
and the cycle convention of ``since_edge``, and it moves an edge seen one
bit early or late back to the reference bit's cycle as the search does.
phase_valid is set when the line is still high eight cycles after the edge,
and a word-clock reset or the next rising edge clears it. The reference bit
j and the loopback tap r are kept from the last calibration, and j comes
from the opening edge when the word clock was reset after it.

Every lane times its markers like the calibration answers. A marker's first
bit lies 75 bits before n = 4 cycles + bit, so in fine bins since the
opening edge

``A = bins + floor((third + 4 bit - 4 j - 302 + k) / 3)``, with
``k = floor((98 (r - t) + 49) / 2048)``

where t is the lane's tap. No rounding term enters, because the half bin of
the rounding cancels the half bin that the chip's truncated marker time
lacks. The taps change only while the chip trains, so the lane constant
82 - 4 j + k is formed for the two lanes in turn, with k as
floor(49 (2 (r - t) + 1) / 2048) in two registered adders and no
multiplier. The arrival takes three steps after marker_valid. The first
stamps the phase and adds 4 bit + third to the lane constant, which gives
the sum of the formula plus 3 x 128, between 63 and 102. The second
divides it by 3 in gates, one
remainder step a bit, and the third adds the quotient less 128, which is
the quotient with its upper bits set, to the stamped phase. A marker leaves
a hold of two words three cycles after marker_valid at the earliest, when
the arrival is ready, and a marker that leaves sooner is not taken.

Each lane keeps the arrival of its last marker and counts the markers that
completed since a marker of the lane last left the hold. The first marker
that reaches the staging register after the chip is up takes the arrival
when that count is 1. A marker that the hold discards leaves the count at
2 for the next one, which is then skipped. The reserved bits [43:28] and
[9:8] of the marker taken carry A - MEASURED_DELAY modulo 2^18, and the
FIFO carries the rebuild flag with it. The flag is set only while
phase_valid and the chip's MEASURED_DELAY are valid. Every later marker of
the chip leaves unchanged until the chip is up again.

9 Resources and Timing
======================

The figures below are for one chip, synthesized and placed out of context
at commit 5945aea (run record link-ooc, seed 1). Before the marker timing,
at commit 2b9c372, seeds 2 to 4 reached 169.15, 180.05 and 184.09 MHz on
clk_word.

=====================  ================  ======================
Item                   Result            Budget
=====================  ================  ======================
TRELLIS_COMB           1141              600 LUTs
LUT4, CCU2C            873, 71
TRELLIS_FF             1265
DPR16X4, EBR           12, 1             1 EBR
clk_word               179.28 MHz        160 MHz asked
clk_core               195.66 MHz        107 MHz asked
=====================  ================  ======================

The receiver meets the timing asked but is still 541 cells over its LUT
budget. The marker timing of Section 8.3 takes about 231 of them and 157
flip-flops. The critical clk_word path is the clock-to-output of the decode
table EBR into its first output register.

TRELLIS_COMB counts every LUT4, two cells per CCU2C and six per DPR16X4.
nextpnr also adds two feed CCU2C to every carry chain, four cells a chain.
The counters of up to 16 bits are therefore stepped in gates, and only the
training timer, the two window-centre adders and the FIFO's discard
difference remain carry chains.

The blocks packed on their own give the cells below. The last three are
counted once per side. loop_search and round_trip (``make link-side-pack``)
were placed and routed out of context once, at 212.09 MHz (commit 2b9c372)
and 195.69 MHz against 160 MHz asked, and frame_phase was only packed.

=====================  ============  ==========
Block                  TRELLIS_COMB  TRELLIS_FF
=====================  ============  ==========
lane_receiver, each    266           387
link_training          206           145
cdc_fifo, 48 bits      137           105
loop_search, per side  95            62
round_trip, per side   246           294
frame_phase, per side  102           49
=====================  ============  ==========

Eight receivers and both sides take 10,014 TRELLIS_COMB against 4,800. Of
the round trip's cells, about 43 per chip hold and select that chip's
answer, and the rest is the shared arithmetic. The remainder of the
receiver's netlist, about 270 cells, is the marker timing, the lane select
in front of the staging register and the cycle count. Of the crossing's cells, 72 are its
twelve DPR16X4.

10 Verification
===============

The checks of the receiver are listed below. Each one that can miss a fault
runs a bad case as well and must see it fail.

==================  ============================================================
Target              Content
==================  ============================================================
lint-link           Verilator -Wall on the crossing blocks and the receiver
test-link-smoke     serial PRBS-7 and 8b/10b source, training at the default
                    dwell, alignment, words out, a late disparity error, a
                    comma inside a word, a clk_core reset in mid-traffic, two
                    calibrations through the search at loopback delays of 1.2
                    and 1.9 ns, each within one fine bin of half the round
                    trip, and a power cycle. A wrong reference delay must
                    fail.
test-link-rom       the decode table computed by yosys against the RTL for all
                    1024 symbols. A table that flags codes in a default arm
                    must fail.
test-link-code      the decode table against a table built from the 8b/10b
                    code, for all 1024 symbols at both running disparities.
                    A reference that allows D.x.P7 for every x must fail.
test-link-xcheck    no unknown control output after reset in Icarus. A forced
                    unknown must fail.
test-link-round-    ``loop_search`` and ``round_trip`` of one side in Verilator
trip                and Icarus: the search result and reference bit for edges
                    at every tap position of a cycle (every fifth in Icarus),
                    no answer taken before the eighth pulse, a calibration cut
                    by a gap or a shutter opening, field extremes, negative
                    and zero results, a replaced and a dropped answer, four
                    chips in one cycle, 600 calibrations with four random
                    answers each (60 in Icarus), a reset during the
                    division, twelve calibrations that follow one cut by a
                    reset, and two whose first pulse comes while the delay
                    may be off tap 0, which must give no result. A reference
                    that weighs the tap as 48 units instead of 49 must fail.
test-link-crossing  ``cdc_fifo`` and ``handshake_xfer`` under 300 random resets
                    of either side or both, in Verilator and Icarus: order
                    kept, no ready or valid in reset, every FIFO word read or
                    reported. A run that ignores the reports must fail.
test-link-unit      one receiver against a chip model at link peak, at
                    TRAIN_DWELL 384 and 400: joint training to the window
                    centres, D28.5 read as K28.5, late disparity errors, D20.A7
                    sent with the primary sub-block, 16 bursts per lane with
                    K28.5 in the sixth character of a word, clk_core and
                    clk_word resets, a return just after a missed MODE frame,
                    and a silent power-off at LOSS_ERRORS 1 that must start no
                    attempt in the 20 us after the loss. A word recorded
                    wrongly must fail.
link-ooc            out-of-context place and route, outside CI
==================  ============================================================
