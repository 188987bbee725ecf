.. ============================================================================
.. time_sorter.rst  --  time sorter datasheet
.. ============================================================================

=============
Time Sorter
=============

1 Design
========

One time sorter serves each chip. It runs in clk_core at 80 MHz, takes the
words of the chip's two lanes after their crossing FIFOs, and hands the
chip's hits to the cluster engine in non-decreasing coarse time. Each hit
time is extended from the 18-bit chip time to module time, checked against
the release point, and stored in a calendar queue with one bucket per
coarse tick. The release point follows the latest trusted time of the chip
as the specification defines it, and a walk releases every bucket that it
has passed. Time advance items tell the engine how far the release point
has come when no hit is waiting.

The calendar queue is built from four block RAMs. The bucket table holds
the head of a linked list for each of 1024 coarse ticks. The link table and
the entry table form a pool of 512 hits that every bucket shares. A hit is
pushed at the front of its bucket's list, so the order inside one coarse
tick is not kept, which the clustering rule does not need. Free entries are
kept as one more linked list in the link table, and a released bucket's
list is returned to it in a single write. The list queue holds the walked
buckets whose lists wait to be read.

The module is ``time_sorter`` in rtl/sort/time_sorter.sv. Its block RAMs
are instances of ``sort_ram`` (rtl/sort/sort_ram.sv), which synthesis maps
to DP16KD cells. No port of these RAMs relies on the data read from an
address written in the same cycle (Section 3.6), so ``sort_ram`` marks the
collision as undefined and synthesis adds no bypass logic.

2 Interface
===========

2.1 Ports
---------

The ports are listed below. Every port is in clk_core, and every output
except lane_ready is registered.

====================  =====  ======  ==================================================================
Port                  Dir    Width   Function
====================  =====  ======  ==================================================================
clk                   in     1       clk_core
rst                   in     1       synchronous reset, active high
lane_word             in     2 x 48  link_word_t of lane 0 and lane 1
lane_rebuild          in     2       the lane's word is the first marker after a retrain
lane_valid            in     2       word valid per lane
lane_ready            out    2       word taken per lane, low during reset and initialisation
module_time           in     48      module time in fine bins, bits [47:32] serve restart detection only
chip_offset           in     18      chip offset in fine bins, modulo 2^18
offset_valid          in     1       offset is valid, otherwise every hit is out of range
chip_down             in     1       chip declared down, its falling edge applies release_floor (Section 3.5)
release_floor         in     32      largest release point among the chips that are up, fine bins
close_valid           in     1       the shutter has closed in this frame
close_time            in     32      module time t of the close, fine bins
rebuild_valid         out    1       one pulse per first marker after a retrain
rebuild_delta         out    18      rebuilt offset less O and OFFSET_TRIM, fine bins modulo 2^18, held
sort_data             out    62      sort_t item, a hit or a time advance
sort_valid            out    1       item valid
sort_ready            in     1       item taken
count_received        out    1       one pulse per hit word taken from a lane
count_late            out    1       one pulse per hit dropped as late
count_out_of_range    out    1       one pulse per hit dropped as out of range
release_time          out    32      walked release point, fine bins, bits [3:0] zero
store_empty           out    1       no hit is held in the sorter
unproven              out    1       module time is more than 3.5 us past the proven time (Section 3.5)
proven_time           out    32      largest trusted time while proven, fine bins, bits [3:0] zero
====================  =====  ======  ==================================================================

2.2 Parameters
--------------

The parameters are listed below.

============  =========  ===============================================================
Parameter     Default    Function
============  =========  ===============================================================
CHIP          0          chip number, sets the module coordinates of its pixels
GUARD_FINE    320        release guard G in fine bins (500 ns, Section 5.1)
AHEAD_FINE    640        trust limit in fine bins (1 us)
============  =========  ===============================================================

3 Operation
===========

3.1 Input and time extension
----------------------------

The two lanes share one input. A word is taken from one lane at most every
second cycle, and the lanes take turns when both are valid, so a lane waits
two cycles at most. The input takes 40 M words per second against the
16 M words per second that a chip delivers at link peak.

With M the module time when the word is taken, the extended time is::

    T = M + sext18((c + offset - M) mod 2^18)

where c is the 18-bit chip time of the word. T is the value congruent to
c + offset that lies nearest to M, and only T mod 2^32 is kept. A word with
T more than AHEAD_FINE ahead of M is not trusted. The pixel is converted to
module coordinates on the way in.

The offset is added in the cycle the word is taken and M is subtracted in
the next one, where offset_valid is sampled. A change of chip_offset or
offset_valid therefore applies to words taken from the cycle after it.

3.2 Admission
-------------

A hit word is counted as received and then stored or dropped by the first
rule below that applies. Markers and calibration answers are taken and
discarded. A marker that comes with lane_rebuild holds A_m - MEASURED_DELAY
from the link receiver in its reserved bits [43:28] and [9:8], and the
sorter reports that value less the marker time on rebuild_delta, which
holds until the next such marker. time_core forms the chip offset from it
on its round of the eight chips, so the input takes no word for
CHIPS + 2 = 10 cycles after such a marker, and the next word meets the
rebuilt offset.

===============================================  ===============
Condition                                        Result
===============================================  ===============
offset_valid low, or T more than 1 us ahead      out of range
T before the release point R                     late
T at or beyond the walked point W + 1024 ticks   out of range
T after close_time while close_valid is high     out of range
no free entry in the pool                        out of range
otherwise                                        stored
===============================================  ===============

Each drop is a chip fault, never overload. A full pool is counted as out of
range because the sorter holds no cluster and the pool fills only when the
chip breaks its rate or order properties or the engine stops taking hits
for longer than the span.

3.3 Release point and walk
--------------------------

The release point follows the rule of the specification, in coarse ticks::

    R = max(T_latest - 20 us - G, M - 23.5 us)

T_latest is the latest trusted hit or marker time. R never decreases
within a frame, so every trusted time is taken as T_latest, newer or not,
because an older one cannot move R. T_latest is dropped once the module
term governs and counts again from the next trusted word. This keeps both
terms within a few microseconds of M, and the choice between them, the
gain of R and the late check are decided on the low 16 bits of the coarse
times. These compares are exact while module time moves forward by less
than 2^15 ticks (819 us) from one cycle to the next, which the time base
guarantees (a restart, where module time moves back, is handled by
Section 4.2). The raise to release_floor is compared on all 28 bits,
because release_floor stops moving while every chip is down.

The walk reads the bucket at W, clears it, queues its list if it holds
one, and moves W up by one tick while W differs from R. It reads one bucket
per cycle when the input stage holds no word and the list queue has room,
against the half tick per cycle that R advances by.

Queued lists are read one entry every two cycles, each entry becoming one
hit of the output. Each list is then spliced onto the free list. The list
queue is written in stage 1 of the walk, before the bucket's valid bit is
known, into the slot that the next push will take, and the push is counted
in stage 2. The slot is simply overwritten when the bucket was empty. In
this way the read latency of the EBR is spent before the entry can be
popped.

3.4 Output stream
-----------------

A hit leaves with kind SORT_HIT, its module pixel and its time
t = {bucket coarse time, fine bits}. Bits [27:1] of the bucket time come
from the list queue and bit 0 from the entry, which keeps the queue word
within 36 bits. A time advance leaves with kind SORT_ADVANCE, zero pixel
and charge, and t equal to the oldest bucket still in the walk, with bits
[3:0] zero. That bucket is W less the number of walks in the two pipeline
stages. No hit that leaves later has a smaller coarse time. An advance is
sent whenever W has moved, no list is queued or being read, and the output
register is free. Hits take precedence.

3.5 Proof point
---------------

The sorter keeps the coarse time of the largest trusted hit or marker time
for the proof rule of the specification, Section 9.3. A shutter opening
(close_valid falling) and a restart set it to the coarse module time.
unproven is set in the cycle after module time first runs more than 140
ticks (3.5 us) past it, and the proven time is held while unproven is high.
The compare takes module time directly, while R takes it through
term_module, term_larger and release_point, so unproven is set two cycles
before R can pass the proof point 800 ticks before the proven time. While
unproven is low, no item leaves with a coarse time past that point. Both
compares use the low 16 bits of the coarse times, and the age is taken as
signed, so a trusted time up to 1 us ahead of module time is no fault.

A trusted time that is fewer than 140 ticks behind module time clears
unproven and becomes the proven time, unless chip_down has been high at any
time since the last opening or restart. The bound is strict so that the age
cannot pass 140 ticks again in the next cycle. The older times that R has
followed while unproven all lie below the new proof point, so the rule
above holds from that cycle on.

3.6 RAM access
--------------

Each RAM has one write port and one read port. The table below shows why
no read depends on a write to the same address in the same cycle.

==============  =====================================================================
RAM             Reason
==============  =====================================================================
bucket table    a read of the bucket written in stage 1 takes the forwarded head
link table      the list walk reads an entry of a released list, which is never
                written. The prefetch reads the second free entry, which is not the
                entry being linked, and its result is unused when a splice writes
entry table     the write goes to the free head, the read to an entry of a released
                list
list queue      the read slot equals the written slot only while the queue is
                empty, and the data are read again before the entry can be popped
==============  =====================================================================

4 Special Cases
===============

4.1 Chip down and back up
-------------------------

While a chip is down and sends nothing, the second term of R moves the
release point with module time, so the store drains within 23.5 us plus the
walk, and the chip's engine keeps sending ordinary watermarks (specification,
Section 15.7). On the falling edge of chip_down, R is raised to
release_floor if that is larger.

4.2 Shutter close and opening
-----------------------------

Hits after close_time are dropped while close_valid is high, and markers
still move the release point, so the frame drains past the close. Module
time runs on across shutter frames and restarts only when clk_core or
clk_ref leaves reset (specification, Section 2.1). The sorter detects module
time moving backwards, holds lane_ready low for six cycles, and restarts
T_latest, R and W from the new module time. The first advance after such a
restart is therefore smaller than the last one before it, and hits still in
the store are not cleared. Up to three words can still be in the input
pipeline when module time moves back. They are judged against the release
point of the old frame, and release_time is not meaningful during the six
cycles.

4.3 Reset and initialisation
----------------------------

After rst falls the sorter clears the bucket table and builds the free list
in 1024 cycles (12.8 us), with lane_ready low. The hits held at a reset are
lost, and the sorter does not count them.

5 Sizing
========

5.1 Guard
---------

The guard G of 500 ns (20 coarse ticks, parameter GUARD_FINE) is derived in
the specification, Section 14.2, where the receiver term includes the
disparity hold of two words and the crossing into clk_core. The sorter's
own share is its input wait of two clk_core cycles (25 ns), because both
lanes of a chip share one input.

5.2 Span
--------

A conforming chip keeps T_latest within 3 us of M, so M - R never exceeds
20 us + G + 3 us = 23.5 us, and a trusted time leads M by 1 us at most. A
stored hit therefore lies within 24.5 us (980 ticks) of R. The 1024 buckets
leave 44 ticks for W to trail R. In the smoke test at 14.4 Mhit/s with the
engine ready 70 % of the time, the largest distance of a hit from W was
878 ticks.

5.3 Pool
--------

A hit stays at most 24.5 us in the sorter, which is 392 hits at 16 Mhit/s.
The pool holds 512.

5.4 Storage
-----------

The memories are listed below.

==============  ============  =====  ===============================================
Memory          Words x bits  EBRs   Content
==============  ============  =====  ===============================================
bucket table    1024 x 10     1      list head and valid, per coarse tick
link table      512 x 10      1      next entry and valid, per entry
entry table     512 x 34      1      x, y, bit 0 of the coarse time, fine time, ToT
list queue      16 x 36       1      head and bits [27:1] of the bucket time
==============  ============  =====  ===============================================

6 Results
=========

The results of one sorter placed and routed out of context are listed
below (``make sort-ooc``, CHIP = 0, constrained to 107 MHz). The cell
counts come from the packer. The budget is 1,400 LUTs and 6 EBRs.

==========================  ==========  ==========  ==========
Figure                      Seed 1      Seed 2      Seed 3
==========================  ==========  ==========  ==========
logic cells (TRELLIS_COMB)  993         993         993
LUT4 + 2 x CCU2C            903         903         903
flip-flops                  680         680         680
EBRs                        4           4           4
Fmax, grade 8               130.79 MHz  144.05 MHz  139.66 MHz
Fmax, grade 7               115.26 MHz  108.61 MHz  118.93 MHz
==========================  ==========  ==========  ==========

The offset rebuild adds the held rebuild_delta, its subtraction and the
input wait. With it the sorter packs to 1,036 logic cells (LUT4 + 2 x CCU2C
938) and 722 flip-flops, and seed 1 routes at 116.16 MHz on grade 8 (run
record sort-ooc). The other seeds and grade 7 were not run again.

7 Verification
==============

The smoke test (``make test-sort-smoke``) drives both lanes from a stimulus
file near link peak, with lane 1 trailing lane 0 by 375 ns and a random
engine stall. It checks every hit that leaves against the one that was
sent, the order of all items, the received, late and out-of-range counts,
the drain after chip_down, the raise to release_floor and the restart at a
shutter opening. It runs once with module time crossing 2^32, once with a
278-hit bucket and a full pool, and once with hits sent 24 us after their
ToA, which it must report as a failure. The unit test (``make
test-sort-unit``) checks the release rules against the specification,
including a reset in mid-traffic. It also checks in every cycle that
unproven rises exactly one cycle after the age passes 140 ticks and that
nothing leaves past the proof point while the chip is proven, and it sweeps
the marker latency of a chip that sends markers every 2 us to find the last
latency that stays proven at a peak age of exactly 140 ticks. A quiet chip
stays unproven after a marker 5 us old, is proven again by a fresh one, and
stays unproven after a fresh marker once chip_down has pulsed. A second run
of the same testbench (``make test-sort-reproof``) lets a chip fall quiet
until it is unproven. A marker that arrives fewer than 140 ticks behind
module time must then clear unproven and move the proven time to it, an
older one must not, and a chip for which chip_down was asserted in the
frame must stay unproven until the next opening. None of these runs covers
a change of chip_offset or offset_valid while words are in flight, a
forward jump of module time, or a splice onto a free list of one entry.
