.. ============================================================================
.. reference_model.rst  --  reference model, stimulus and result formats
.. ============================================================================

============================================
bretten-ccu Reference Model and File Formats
============================================

1. Design
=========

The reference model (``ccu_model``) reads a stimulus file, which lists the words that the eight chips
send on their sixteen lanes together with the shutter and link events, and writes the result file that
the design must produce: cluster records, marker records and the per-chip counters. It clusters by the
definition alone, with no capacity limit and no dependence on arrival order, so any order of the words
within the disorder bound gives the same result. All arithmetic is exact integer arithmetic (128-bit
intermediates), and every centroid is rounded once, half up.

The stimulus generator (``ccu_gen``) writes stimulus files that obey the chip and lane rules of
Section 8. ``ccu_model --check`` tests a stimulus against those rules, and ``ccu_model --compare``
compares two result files frame by frame.

2. Stimulus file
================

2.1 Items
---------

A stimulus file is text with one item per line. A ``#`` starts a comment, and the first line of a
generated file is a comment naming its generator, seed and command. Times are decimal module times in
fine bins (1.5625 ns) and must fit in 48 bits. The items are listed below.

=========================================  ===========================================================
Item                                       Meaning
=========================================  ===========================================================
``window <W>``                             Join window in coarse ticks, 1 to 15 (default 4)
``offset <chip> <fine bins>``              Signed offset, module time = chip time + offset
``shutter open <time>``                    Start of a shutter frame
``shutter close <time>``                   End of the shutter frame, exclusive
``word <chip> <lane> <send> <hex12>``      48-bit link word, first bit leaves the chip at ``send``
``down <chip> <time>``                     Link of the chip lost at ``time``
``up <chip> <time>``                       Link of the chip regained at ``time``
=========================================  ===========================================================

2.2 Scope of each item
----------------------

``window`` may appear once, before the first word. An ``offset`` line applies to the words of its chip
that follow it in the file, so a chip that restarts its counter (at a shutter edge or after a power
cycle) gets a new ``offset`` line ahead of its next word. A chip without an ``offset`` line has offset 0.
Shutter edges must strictly increase and alternate, beginning with ``open``, and every frame must be
closed. ``down`` and ``up`` alternate per chip, and a ``down`` with no ``up`` lasts to the end of the
file. Any other line, a missing field or a value out of range makes the file unreadable, and the
model exits with status 2.

The model itself uses the send time of every word, not its position in the file, except for the scope
of ``offset``. The generator writes all lines in non-decreasing time order.

3. Word handling
================

3.1 Time extension
------------------

The 18-bit chip time of a hit word is ``c = 16 * coarse + fine``. The model extends it to the chip time
congruent to ``c`` modulo 2^18 that lies nearest to ``send - offset``, taking the earlier one on a tie,
and adds the offset. Equivalently, module time = ``send + d``, where ``d`` is
``(c - (send - offset)) mod 2^18`` mapped into [-2^17, 2^17). A hit sent more than 2^17 fine bins
(204.8 us) after its arrival therefore aliases to a time ahead of its send time.

3.2 Fate of a word
------------------

Every word gets exactly one fate, decided by the first rule that applies in the order below. A word of
any type that is lost with its link counts as received and as link_lost. Otherwise, time markers (type 6)
and calibration answers (type C) are link control and never enter the counters. Every other word is
counted as received, so received = clustered + link_error + link_lost + late + out_of_range holds for
every chip.

====  ==================================================================  ==============
Rule  Condition                                                           Fate
====  ==================================================================  ==============
1     Send time in [down, up) of its chip                                 link_lost
2     Type 6 or C                                                         not counted
3     Type other than 9                                                   link_error
4     send - module time > 12,800 (20 us)                                 late
5     module time > send, or module time outside every shutter frame      out_of_range
6     Otherwise                                                           clustered
====  ==================================================================  ==============

The model drops no hit for overload, buffer full or reset, so those three counters are always 0 in its results.

3.3 Module coordinates
----------------------

Chip n sits at module column n mod 4 and row n div 4. Chips 0 to 3 map column and row directly
(x = 256 (n mod 4) + column, y = row), and chips 4 to 7 are rotated by 180 degrees
(x = 256 (n mod 4) + 255 - column, y = 511 - row).

4. Clustering
=============

Two accepted hits are neighbours when all of the conditions below hold. A pixel that fires twice is its
own neighbour.

- ``|dx| <= 1`` and ``|dy| <= 1`` in module pixels, across chip seams and four-chip corners alike.
- ``|coarse(t1) - coarse(t2)| <= W``, with coarse(t) = t div 16.
- epoch(t1) = epoch(t2), with epoch(t) = t div 2^18.
- Both hits lie in the same shutter frame.

A cluster is a connected set of neighbours. A cluster gets the split flag when one of its hits would be
a neighbour of a hit in another epoch apart from the epoch rule, so both sides of a cut are flagged.
The model finds neighbours in time order through a per-pixel history of the 3 x 3 pixels around each hit,
which keeps the search linear in the number of hits.

5. Sums and centroids
=====================

5.1 Running sums
----------------

The sums of a cluster are formed as the table below gives. Each is computed exactly and then limited
to its width. A field that exceeds its width is held at its maximum and sets the saturated flag. Because
every term is non-negative, this equals the result of saturating adds in any order.

=========  =====  ===================================================
Field      Width  Value
=========  =====  ===================================================
q          26     sum of ToT
sx         37     sum of ToT * (2x + 1)
sy         36     sum of ToT * (2y + 1)
st         44     sum of ToT * (t - t_first)
size       16     number of hits
t_first    --     earliest hit time
=========  =====  ===================================================

5.2 Centroids
-------------

The limited sums give the record fields below, with every division an exact integer floor.

- x = floor((64 sx + q) / (2q)) and y = floor((64 sy + q) / (2q)), held at 65535 if larger.
- t = (16 t_first + floor((32 st + q) / (2q))) mod 2^32, in 1/16 fine bins.
- When q = 0, x = y = 65535 and t = 16 t_first mod 2^32.
- charge = min(q, 65535) and size = min(size, 255), either limit setting the saturated flag.

6. Record flags
===============

The flags of a cluster record are set as follows.

===  ===========================  ==============================================================
Bit  Flag                         Set by the model when
===  ===========================  ==============================================================
0    seam                         the cluster holds hits of two or more chips
1    chip link degraded           a chip that owns a hit's pixel or a pixel next to it was down
                                  at the frame's opening (a ``down`` at or before it whose ``up``
                                  came after it), or was unproven as the cluster left, with a
                                  proof point no later than the cluster's closing tick (below
                                  and specification, Section 9.3)
2    split                        Section 4
3    saturated                    Section 5
4    overload neighbour           never
5    pile-up                      never
===  ===========================  ==============================================================

A chip goes unproven in a frame as its sorter does. The span of the frame
runs from its opening to the next opening, the opening counts as a trusted
time, and the trusted words are the hits and markers of the chip that are
not lost to an outage and whose time is no later than their send time.
The chip goes unproven at the first trusted word whose send time lies more
than 140 ticks after the latest (largest) trusted time T_max, in coarse
ticks, or at an outage after its last trusted word in the span. The window
that this opens flags clusters whose last-hit time is at or after
16 ((T_max >> 4) - 800 - W - 1). The first trusted word whose time lies
fewer than 140 ticks before its send time, again in coarse ticks, closes
the window and becomes T_max, unless the chip was down at any time in the
span before it, in which case the window stays open to the span's end. A
cluster that a window reaches is flagged when it leaves before the window
closes, and it is taken to leave at 16 ((t_last >> 4) + W + 1) + 15,040
fine bins, when the module term of the sorter's release point passes its
closing tick.

The send time stands for the arrival at the sorter, so a stimulus with a
gap between trusted words within the link latency of 140 ticks can differ
from the device by one window. A word that closes a window within the link
latency of a cluster's leave time, or an engine that holds a cluster back
after the release point has passed it, can likewise change that cluster's
flag. A stimulus that keeps the time-marker rule below never comes near a
window outside an outage. After its last word the chip is taken to keep
sending markers, as the chip model of the top-level testbench does.

7. Result file
==============

7.1 Items
---------

A result file is text with one item per line, and its first line names the command that wrote it. The
items are listed below.

=====================================  ================================================================
Item                                   Meaning
=====================================  ================================================================
``record <hex24>``                     96-bit cluster record, bit 95 first
``marker <hex24>``                     96-bit marker record (size field 0)
``count <chip> received <n> ...``      counters of one chip in the order received, clustered,
                                       link_error, link_lost, late, out_of_range, overload,
                                       buffer_full, reset
=====================================  ================================================================

7.2 Markers
-----------

Each frame starts with a marker at its opening time (reason bit 0) and ends with a marker at its closing
time (reason bit 3). A periodic marker (reason bit 1) is placed at every multiple of 2^26 fine bins from
the opening up to, but not including, the closing. A periodic time equal to the opening gives a single
marker with reason 0x03. The dropped-record count of every model marker is 0, and the model writes no
after-drop marker.

7.3 Canonical order
-------------------

The model writes each frame as its opening marker, then its records and periodic markers sorted by full
time (module time in 1/16 fine bins, before the wrap at 2^32), then by x, y and the remaining bits, with
a marker ahead of a record of equal time, and then its closing marker. The count lines of all eight chips
follow the last frame and cover the whole file.

8. Stimulus rules
=================

``ccu_model --check`` reports every word that breaks one of the rules below and exits with status 1. A
stimulus that obeys them is the one the chips can send, so the design must match the model on it
exactly.

======================  ============================================================================
Rule                    Requirement
======================  ============================================================================
File order              Send times of words are non-decreasing in file order
Lane spacing            Words on one lane are at least 80 fine bins (one 60-bit word) apart
Comma room              At most 256 words on a lane between two gaps of at least 94 fine bins
Time markers            A marker carries the chip time of its send time, and each chip sends one at
                        least every 1,280 fine bins (2 us) from each opening until 12,800 fine bins
                        after the closing, except across its own link outages
Hits                    No hit is late, out of range or of an invalid type (Section 3.2)
======================  ============================================================================

9. Comparison
=============

``ccu_model --compare A.rec B.rec`` compares two result files as multisets per shutter frame. Frames are
numbered in each file from its opening and closing markers. A record is placed by its own time, unwrapped
to the value congruent to t modulo 2^32 nearest to 16 times the time of the last marker before it in the
file, so a frame's records may follow its closing marker. Records are compared on all 96 bits and markers
on their reason and time (the dropped-record count is not compared). The counters are compared per chip
when either file has them. The options are listed below.

===========================  ======================================================================
Option                       Effect
===========================  ======================================================================
``--mask-flags HEX``         Clears these flag bits in every record before comparing
``--skip-reasons HEX``       Clears these reason bits in every marker and skips markers left at 0
``--marker-tolerance FINE``  Matches markers of equal reason whose times differ by up to FINE
                             fine bins, and widens each frame by as much for placing records
``--subset``                 Reports only items of A missing from B
``--ignore-counts``          Skips the counters
===========================  ======================================================================

The design stamps a marker with the module time at which it enters the record FIFO, a few cycles after
the event, so a comparison with the design's output uses ``--marker-tolerance``. Under overload,
``--subset --mask-flags 10 --skip-reasons 04 --ignore-counts`` checks that every record of the design is
a model cluster. Every difference is printed on one line with its frame, the decoded record and the number
of copies in each file.

10. Stimulus generator
======================

10.1 Photons
------------

``ccu_gen`` draws photons as a Poisson process over each frame at a quarter of the requested hit rate,
uniformly over the module unless a seam or corner share is requested. Each photon deposits a charge of
ToT 300 (standard deviation 30) in a Gaussian cloud of 0.36 pixel standard deviation, shared by pixel
area over the 5 x 5 pixels around it. A pixel fires when its share reaches ToT 12. This gives a mean
cluster size of 3.97 hits at a uniform position. A pixel fires 600 / ToT fine bins (time walk) plus 0 to
7 fine bins after the photon, so the hits of one photon lie within about three coarse ticks. Photons start
one path delay (at most 320 fine bins) after each opening. Hits at or after the closing are not kept.

10.2 Chip words and lanes
-------------------------

Each chip restarts its counter at every opening, with a path delay drawn once per chip, and its offset
is written at the opening. A power-cycled chip restarts its counter when it comes back. Words are placed
on the lanes of their chip in the order below.

1. Time markers every 1,200 fine bins from the opening until 12,800 fine bins after the closing, each
   carrying the chip time of its own send time.
2. Two percent of the hits at exactly 12,800 fine bins after arrival, where a lane is free at that time.
3. The other hits in order of a wanted send time, drawn uniformly from arrival to 12,800 fine bins after
   it. A hit takes the earliest free slot of either lane at or after that time, or the latest free slot
   before its deadline, and is left out of the stimulus when both lanes are full for the whole 20 us.

Lane words sit on a grid of 80 fine bins, and one grid point per 16,000 fine bins is kept free for a
comma. Above about 12 Mhit/s on one chip, bursts of clusters fill both lanes for 20 us, and the header
line counts the hits left out. The lanes then run at their peak.

10.3 Options
------------

The generator is controlled by the options below. Link event times count from the first opening.

==================================  ===============================================================
Option                              Effect (default)
==================================  ===============================================================
``--seed N``                        Random seed (drawn and written into the header)
``--frames N``                      Shutter frames (1)
``--duration-us US``                Open time of each frame (20)
``--gap-us US``                     Closed time between frames, at least 23 (30)
``--start FINE``                    Module time of the first opening (1024)
``--rate MHITS``                    Module hit rate (8)
``--chip-rate CHIP:MHITS``          Additional hit rate on one chip, up to 16 per chip in total
``--noise MHITS``                   Single noise hits of ToT 1 to 40 over the module (0)
``--seam-fraction F``               Share of photons centred on one of the ten seams (0)
``--corner-fraction F``             Share of photons centred on a four-chip corner (0)
``--exact-fraction F``              Share of hits sent exactly 20 us after arrival (0.02)
``--window W``                      Join window written into the stimulus (4)
``--path-delay FINE``               Largest shutter path delay of a chip (320)
``--pattern NAME[:N]``              Directed pattern, N times (Section 10.4)
``--link-down CHIP:FROM:TO``        Link lost over [FROM, TO) us, words still written
``--power-cycle CHIP:FROM:TO``      Chip off over [FROM, TO) us, no words, new offset at TO
``--fault-invalid N``               Words of an invalid type, spread over the chips
``--fault-late N``                  Hits sent 10 to 20 us after their deadline
``--fault-ahead N``                 Hits with a time 62 to 187 us after their send time
==================================  ===============================================================

The model applies the late and ahead limits exactly, while the design's sorter judges both against its
release point with a guard. Injected faults therefore lie far beyond both limits, and a stimulus with hits
near a limit tests the guard of the specification rather than the model.

10.4 Directed patterns
----------------------

The patterns below are placed at random times inside a frame, away from its edges.

===================  ==============================================================================
Pattern              Hits
===================  ==============================================================================
``corner-diagonal``  At each of the three four-chip corners, two hits on the diagonal only (chips
                     0 and 5, 1 and 6, 2 and 7, or the other diagonal on every second use)
``six-merge``        Four corner clusters at coarse tick c - W and two edge clusters at c + W
                     around a centre pixel that fires at c and again at c + W, so one hit joins six
                     clusters that are not neighbours of each other
``epoch-straddle``   A 2 x 2 block with hits one tick before and after an epoch boundary, giving
                     two split clusters. The frame must contain a boundary (``--start``)
``saturate``         A track of 300 hits of ToT 300 inside one chip and epoch, so record charge and
                     size saturate
``seam``             One photon centred on a seam
``corner``           One photon centred on a four-chip corner
===================  ==============================================================================

Note that no hit can meet more than four open clusters when hits arrive in time order, because at most
four of the pixels around it are not neighbours of each other within the window. In the six-merge pattern
the engine therefore merges four clusters at the centre hit, and the two edge clusters join later.

10.5 Header and reproducibility
-------------------------------

The first line of a stimulus names ``ccu_gen``, the seed and the full command. The second line counts
photons, hits sent, hits sent at exactly 20 us, hits not sendable in time, hits lost while a chip was off
and words. The generator draws from a 64-bit Mersenne twister through its own distributions, so a seed gives the
same file with any C++17 standard library. The charge cloud uses the C library's error function, and
another C library may move a hit across a threshold.

11. Commands and tests
======================

The commands and their exit status are listed below.

===========================================================  ======================================================
Command                                                      Exit status
===========================================================  ======================================================
``ccu_model [-o OUT.rec] [--stats] [--no-proof] IN.stim``    0 written, 2 unreadable input
``ccu_model --check IN.stim``                                0 rules obeyed, 1 violations, 2 unreadable input
``ccu_model --compare A.rec B.rec [options]``                0 equal, 1 differences, 2 unreadable input
``ccu_gen [options] [-o OUT.stim]``                          0 written, 2 bad option or impossible request
===========================================================  ======================================================

``--no-proof`` leaves out the unproven windows of Section 6, and a ``down``
then flags the clusters whose last hit lies at most 12,160 fine bins before
it, as the reference clustering of the cluster testbench does. That
testbench uses it, because it gives its stimuli to the engines without a
sorter, and its stimuli carry no time markers.

The make targets below build and test the model.

=======================  ==========================================================================
Target                   Action
=======================  ==========================================================================
``model-build``          Builds both tools into ``build/model`` with CMake
``model-cases``          Regenerates the stimulus and result files in ``tests/cases/model``
``test-model-smoke``     Generates a case with faults, checks the counter balance, the fault count
                         of ``--check``, and that ``--compare`` passes a result against itself and
                         fails on a changed flag bit
``test-model-cases``     Regenerates every committed stimulus from its header and compares it, runs
                         the model and an all-pairs clustering on it, checks the chip rules, and
                         asserts that the bad inputs in ``tests/cases/model/bad`` fail
``test-model-unit``      Runs the unit tests of ``model/tests`` through ctest
=======================  ==========================================================================

The model handles 0.5 ms of beam at 48 Mhit/s (23,400 hits) in 0.04 s and 10 ms at the same rate
(477,000 hits) in 0.5 s, including reading and writing the files.
