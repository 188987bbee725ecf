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
1    chip link degraded           a hit's chip had a ``down`` at or before the hit's send time,
                                  whose ``up`` came after the opening of the hit's frame
2    split                        Section 4
3    saturated                    Section 5
4    overload neighbour           never
5    pile-up                      never
===  ===========================  ==============================================================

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
taken from the opening and closing markers of each file. A record is placed by its own time, unwrapped to
the value congruent to t modulo 2^32 nearest to 16 times the time of the last marker before it in the
file, so a frame's records may follow its closing marker. Records are compared on all 96 bits and markers
on their reason and time (the dropped-record count is not compared). The counters are compared per chip
when either file has them. The options are listed below.

=======================  ==========================================================================
Option                   Effect
=======================  ==========================================================================
``--mask-flags HEX``     Clears these flag bits in every record before comparing
``--skip-reasons HEX``   Clears these reason bits in every marker and skips markers left at 0
``--subset``             Reports only items of A missing from B (every record of A is a B cluster)
``--ignore-counts``      Skips the counters
=======================  ==========================================================================

Every difference is printed on one line with its frame, the decoded record and the number of copies in
each file.

10. Commands
============

The commands and their exit status are listed below.

==============================================  ======================================================
Command                                         Exit status
==============================================  ======================================================
``ccu_model [-o OUT.rec] [--stats] IN.stim``    0 written, 2 unreadable input
``ccu_model --check IN.stim``                   0 rules obeyed, 1 violations, 2 unreadable input
``ccu_model --compare A.rec B.rec [options]``   0 equal, 1 differences, 2 unreadable input
==============================================  ======================================================
