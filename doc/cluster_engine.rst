.. ============================================================================
.. cluster_engine.rst  --  cluster engine datasheet
.. ============================================================================

================
Cluster Engine
================

1 Design
========

One cluster engine serves each chip. It runs in clk_core at 80 MHz, takes
the chip's hits from the time sorter in non-decreasing coarse time, joins
each hit to its space-time neighbours by the rule of the specification's
Section 4, and closes a cluster when its last live hit has expired. A
closed cluster with no seam-edge hit goes to the divider array. One with a
seam-edge hit goes to the seam merger as a fragment, followed later by
watermarks, in the protocol of the specification's Section 15.

The engine keeps three structures. The live-hit store is a register file of
32 entries that is searched in parallel for every hit. The open-cluster
table is a block RAM of 32 rows with the running sums, read, merged and
written back by a four-stage loop with forwarding. The edge lists hold every
seam-edge hit of each open row as a linked list in a block RAM pool of 256
nodes, so a fragment or a dropped row can list all of its edge hits,
including those that have left the store.

The top module is ``cluster_engine`` in rtl/engine/cluster_engine.sv, with
its CHIP parameter set to the chip number. The loop is ``engine_rmw``
(rtl/engine/engine_rmw.sv), the close pipeline and both output streams are
``engine_output`` (rtl/engine/engine_output.sv), and the small queues are
``engine_fifo``. The row, access and word types are in ``engine_pkg``.

2 Interface
===========

2.1 Ports
---------

The ports are listed below. Every port is in clk_core, and every output
except sort_ready and idle is registered.

==================  =====  ======  ==============================================================
Port                Dir    Width   Function
==================  =====  ======  ==============================================================
clk                 in     1       clk_core
rst                 in     1       synchronous reset, active high
join_window         in     4       W in coarse ticks (JOIN_WINDOW, 1 to 15), held while traffic runs
chip_down           in     1       chip declared down by its link receiver, a rising edge sends DOWN
sort_data           in     62      sort_t item from the sorter, a hit or a time advance
sort_valid          in     1       item valid
sort_ready          out    1       item taken, low during reset and outside the search cycle
div_data            out    359     cluster_t of a closed cluster with no seam-edge hit
div_valid           out    1       cluster valid
div_ready           in     1       cluster taken
merge_word          out    72      engine-to-merger word, kind in [71:68]
merge_valid         out    1       word valid, held high from the first EDGE word to FRAG_END
merge_ready         in     1       word taken
overload_valid      out    1       overload_hits holds a count for this cycle
overload_hits       out    17      hits dropped for overload in this cycle
idle                out    1       store, table, queues and output empty
==================  =====  ======  ==============================================================

Only slot CHIP of chip_hits is filled, with the hit count of the cluster.
The seam and chip link degraded flags are left at 0 for the merger and the
accept point.

2.2 Rates
---------

A hit takes a search cycle and an issue cycle, plus one merge cycle for
each touched cluster beyond the first, which gives 40 Mhit/s at 80 MHz
against the 16 Mhit/s link peak. A time advance takes one cycle. Back
pressure reaches the sorter only through sort_ready, which stays low while a
hit is issued or merged and while the queue of dropped edge hits is full.
The output takes one close every cycle while the divider is ready, and the
loop holds at most three closes between the table read and the divider
port.

3 Pipeline
==========

The issue stage of the specification's Section 15.9 is split into a search
cycle and an issue cycle, and the loop stages S2 to S4 follow it. The table
write is taken one stage earlier, as described below. The stages are listed
below.

==========  ===========================================================================
Stage       Work
==========  ===========================================================================
search      takes a sorter item, compares the hit with every store entry, marks expired
            entries, loads the matches into the pending set, removes one expired entry
            and issues one close read
issue       decides quarantine, writes the store entry, allocates or picks the target row,
            issues the first table access of the hit
merge       one cycle per further touched row, relabels its store entries to the target and
            issues its read
drop        one cycle per further touched row of a quarantined hit
S2 read     takes the table data with forwarding from S4
S3 merge    adds the row into the accumulator and writes the result into the table, or
            passes a closing row to the output
S4 write    holds the last write for forwarding
==========  ===========================================================================

The search registers its results, so the issue starts from registers and no
carry chain or phase multiplexer lies ahead of the target row. A search and
an issue never overlap, so the issue always sees the store as the previous
hit left it. The access that a phase issues learns whether it was the last
of its hit one cycle later, from the phase that follows, and the loop takes
the flag at S2.

The table is written from the merge result at the edge that loads S4, one
cycle ahead of the specification's S4 write. Every write that the
specification serves from its history register is then already in the
RAM, and the one write that a read can meet at the same edge is held in
S4. The data seen by every read are those of the specification's rule, with
one forwarding source instead of two. The cases MB-2 and MB-3 of the
cluster testbench cover both collisions. A read sampled at the edge of a
write to the same row never uses the RAM data, so the RAM is declared
without a defined collision behaviour. A new hit preloads
the accumulator, and a new row is merged with an empty row whose first time
is the latest of the epoch, so S3 has one form for every role.

The changes to the schedule of Section 15.9 are listed below, each with the
reason it is safe.

* The target of a merge is the row of the lowest-index matching store entry,
  not the lowest touched row, and the further rows follow in entry order.
  Every touched row is still read once, and the target is still read first.
* A row is freed at the end of its output, not when its close is issued,
  so no row in flight can be allocated again.
* The close test of an expired entry runs two cycles after its removal. No
  hit can join the row in that time unless another entry still names it, in
  which case the row stays open. A row whose last two entries leave in
  consecutive cycles is tested twice, and the second test finds it closed.
* The store entries of a merged row take the target's number a cycle after
  the merge. The next merge selects only among rows not yet merged, and an
  issue never follows a merge directly, so no selection sees the old number.
* Flags of a row named by the selection (freed by a merge, dropped, or
  joined by an edge hit) change a cycle late. A row freed this way is not
  offered for allocation until its flags have moved, and the close test
  skips a row whose open flag is about to clear.
* The free store entry, the free row and both full flags are registered in
  the search cycle from the state that the following issue will see, that
  is after the search's own expiry and the output's releases.
* The row lists have one read port. Issue and merge cycles read the
  selected row, the output starts a list walk only in a search cycle, and
  the watermark scan reads in the search cycles that the output leaves
  free.
* A WMARK is sent on the due test of the cycle before and carries the
  watermark that passed it, so it can be one cycle older than the current
  watermark.

4 Live-Hit Store
================

Each store entry holds the fields below.

============  =====  ============================================================
Field         Bits   Content
============  =====  ============================================================
x pair        7      x div 2, with x the column inside the chip's block
x shift       8      (x + 1) div 2
y pair        7      y div 2, with y the row inside the chip's block
y shift       8      (y + 1) div 2
time          6      coarse time, low bits
parity        1      coarse time bit 14, the epoch parity
row           5      open-cluster row
valid         1      entry in use
dead          1      the entry has expired and waits for removal
region        1      the entry belongs to the quarantine region
split         1      a neighbour of the other epoch was seen
============  =====  ============================================================

Six time bits suffice because a live entry is never more than W + 1 ticks
old. An item that moves the time by less than 32 ticks keeps every age
below 48 and exact, and an item that moves it further marks the whole store
dead. A hit and an entry are neighbours when the pixels differ by at most
one in x and y, the age is at most W, the parities agree and the entry is
neither dead nor a region entry. An entry expires when its age exceeds
W + 1, which is the specification's rule, and one expired entry is removed
in every search cycle. A hit can never join an entry that has expired, so a
removal that waits does not change any cluster.

Each entry takes one 6-bit subtraction per item, of its time from the item's
coarse time less W + 1. The true value of that difference lies between -16
and 45, so it is read modulo 64, with 48 to 63 inside the window, 1 to 47
expired and 0 neither. A jump of 32 ticks or more clears the search results
at their registers.

Two coordinates differ by at most one exactly when they fall in the same
pair {2k, 2k + 1} or in the same shifted pair {2k - 1, 2k}. The entry keeps
both pair numbers of x and y, so the pixel test is two equalities per axis
and needs no adder. Pixel 255 of one chip column never looks adjacent to
pixel 0, because the coordinates are never wrapped.

5 Open-Cluster Table
====================

5.1 Row layout
--------------

A table row holds the running sums in 210 bits, which fit six DP16KD
blocks. The row layout is given below.

==========  =====  ================================================================
Field       Bits   Content
==========  =====  ================================================================
q           26     sum of ToT
sx          37     sum of ToT * (2x + 1)
sy          36     sum of ToT * (2y + 1)
st          44     sum of ToT * (t - start of the row's epoch), fine bins
size        16     hit count, also the chip's slot of chip_hits
t_first     32     earliest hit time, fine bins
t_last      18     latest hit time within the epoch, fine bins
saturated   1      some add reached its field maximum
==========  =====  ================================================================

Every hit of a row lies in one epoch, so t_last and the comparisons of
first and last times need only the 18 bits within the epoch.

5.2 Charge-weighted time
------------------------

The table keeps st against the start of the row's epoch instead of against
t_first. A merge then adds st like the other sums, and no multiply lies in
the loop. At the close the output forms the specification's sum once::

    st(t_first) = st(epoch) - q * (t_first - start of epoch)

The product has 26 x 18 bits and takes two MULT18X18D blocks. The result is
the specification's st for every cluster whose charge has not saturated,
because both forms are exact integer sums. The stored form stays below
2^44 while q stays below 2^26. A row with a saturated charge or st is sent
with st at its maximum, and the saturated flag marks it. Saturation cannot
occur at the link rates (specification Section 14.1).

5.3 Row state
-------------

Each row has five flags in registers: open, hold (closing or dropped with
edge hits, waiting for the output), edge (holds an edge hit), split and
overload neighbour. A row is free when it is neither open nor held. Every
flag moves by set and clear masks, with one decoder per source of a row
number, so no flag needs a multiplexer per writer. Changes to the selected
row are registered as its number and one bit per change and decoded a
cycle later, which keeps the decoder off the selection path.

5.4 Flags
---------

The split flag of a row collects the split bits of its store entries as
they leave and is set on a new entry whose hit saw a neighbour of the other
epoch. The overload neighbour flag is set on every open row in every cycle
in which a quarantine region exists, and on a new row that opens during
one. Merges OR both flags into the target.

6 Edge Lists and Merger Words
=============================

6.1 Lists
---------

A seam-edge hit takes a node of the pool when it is stored. A node holds a
10-bit edge code, the 18-bit time within the epoch and an 8-bit next
pointer in one 36-bit word. The code names the side (left column, right
column or row edge of the chip) and the position along it, from which the
output rebuilds module x and y with the chip's position. The epoch comes
from the row's first edge time or t_first.

A row keeps the head, the tail, the tail's offset bit 0 and the first edge
time of its list in a distributed RAM. A new node is pushed at the head. A
merge links the target's tail to the absorbed row's head by rewriting lane 0
of the tail node alone, which holds the next pointer and offset bit 0, with
that bit restored from the copy kept for the row. New nodes come first from
a counter over the fresh pool and then from a FIFO of nodes returned by the
output.

6.2 Fragments and dropped rows
------------------------------

The output walks a list one node per cycle, reading the next node while the
current word waits, so merge_valid stays high from the first EDGE word to
FRAG_END as the protocol requires. Each node is returned to the pool as its
word is loaded. A fragment is the row's EDGE words followed by SUM_Q,
SUM_X, SUM_Y, SUM_T and FRAG_END. A dropped row with edge hits is walked the
same way as POISON words. A dropped hit on a seam edge is posted directly
from a four-entry queue.

6.3 Watermark
-------------

The watermark is min(E, C - 1) of the specification. C is the coarse time
of the latest sorter item. E is found by a scan that visits, one per cycle,
the rows that hold an edge hit, whether open, closing or dropped, and reads
each row's first edge time. The scan shares the list read port and waits
in cycles that the issue or the output takes. The time it reads is
registered before the compare. With one such row and no other use of the
port a scan takes four cycles. A
row merged away during a scan folds its first edge time in, and the start
and the result of a scan take in a fold from the cycle before. Edge hits
that arrive later are never older than C, so the scan result bounds every
edge hit still to be sent. Closing and dropped rows keep their edge time in
the scan until their last word has been loaded, which gives the order that
Section 15.2 asks for without holding the watermark while a close is in the
pipeline. For the same reason a due WMARK may go ahead of a waiting
fragment or dropped row. It never goes ahead of DOWN or of a dropped edge
hit, whose time the scan does not see, and never inside a fragment. A WMARK
is sent only when it exceeds the last one sent.

The engine restarts its watermark at 0 when the sorter's time moves
backwards, which the sorter guarantees at each shutter opening.

DOWN is sent on each rising edge of chip_down ahead of any later WMARK.
While the chip is down the engine goes on closing clusters and sending
ordinary watermarks, as Section 15.7 requires. It never reports an
unlimited watermark.

7 Overload
==========

A hit is quarantined when the store has no free entry, when it opens a new
cluster and no row is free, when it is a seam-edge hit and the node pool is
empty, or when it touches the quarantine region. The hit and every row it
touches are dropped, the rows' store entries become region entries, and the
rows' edge lists are posted as POISON words. A dropped row without edge
hits is freed at once, and one with edge hits is freed when its list has
been walked.

The region is held in two forms. A dropped hit that finds room in the store
is kept as a region entry, and every entry of a dropped row becomes one.
Region entries expire like live hits, and a hit that would be their
neighbour is dropped. A dropped hit that finds the store full extends a
bounding box instead, which ends when the current time passes its last time
plus W + 1. A box is larger than the pixels it stands for, so it can drop
hits that the exact region would not, always together with every cluster
they touch.

The hits dropped in a cycle are reported on overload_hits: one for the hit
itself, and the size of each dropped row as its read passes S3.

8 Resources and Timing
======================

The figures below come from yosys synth_ecp5 -nowidelut and nextpnr-ecp5 on
grade 8 out of context, target ``engine-ooc``. TRELLIS_COMB is the count
after packing, in which a CCU2C and a distributed RAM cell take more than
one. The run record gives the paths and the history.

The resources and the routed maximum frequency of seeds 1, 2 and 3 are
listed below, against the budget of one engine.

==================  ==========================  ===========================  ==========
Figure              engine_rmw                  cluster_engine               Budget
==================  ==========================  ===========================  ==========
LUT4                566                         5,272
CCU2C               102                         534
TRELLIS_COMB        800                         6,928                        2,200
TRELLIS_DPR16X4     0                           45
DP16KD              6                           8                            7
MULT18X18D          3                           5                            8
TRELLIS_FF          952                         4,568
Fmax                156.3, 152.5, 155.3 MHz     96.6, 89.9, 89.7 MHz         107 MHz
==================  ==========================  ===========================  ==========

The loop meets its aim with almost half to spare. The whole engine meets
clk_core on every seed with 12 % to 21 % of margin and misses the 107 MHz
aim. Its worst path is the selection loop, from the selected store entry
through its row number and the 32 row compares to the next selected entry.

The cost of each structure was measured by synthesizing the engine with 16
store entries, with 16 rows, and without the row lists, and the loop alone.
The results are listed below. The row and list figures overlap, because
the list RAM grows with the rows.

==========================================  ==============  ==================
Structure                                   TRELLIS_COMB    Per unit
==========================================  ==============  ==================
live-hit store, 32 entries                  2,870           90 per entry
open-cluster rows, 32 rows                  1,930           60 per row
row lists, joins, links and scan reads      800
read-merge-write loop                       800
==========================================  ==============  ==================

About a third of the 90 per entry is the search itself (one 6-bit
subtraction and four equalities), and the rest is the selection, relabel,
close test, expiry and free-entry logic. The loop alone needs 800 for its
210-bit row. With 32 entries searched in one cycle, the search and the loop
already take about 1,900 of the 2,200, so the budget cannot be met by
trimming this structure. The engine stays about three times over it, and
eight engines take about 55,400 of the device's 83,640 LUTs. The block RAM
count is one over its budget, with six blocks for the table, one for the
node pool and one for the FIFO of returned nodes.

9 Verification
==============

The smoke test (target ``test-engine-smoke``) feeds generated hit streams
through the engine with random stalls on all three streams and compares
every record with clusters found by union-find over the whole hit list. It
checks sums, sizes, times, the split and saturated flags, the chip slot of
chip_hits, the number of EDGE words of every fragment, the order and
validity of every merger word, the watermark against every later EDGE and
POISON word, and the overload balance. The cases are listed below.

====================  ======================================================================
Case                  Content
====================  ======================================================================
good                  back-to-back joins, a close on the edge of a write, a three-row and a
                      seven-row merge, a pixel firing twice, clusters on every seam side and
                      a corner, an edge hit that expires before its cluster closes, a
                      cluster across an epoch boundary, 400 random clusters, a climb to the
                      2^32 wrap of the fine time and the same cases across it, a chip loss,
                      and a second shutter frame with time restarting near zero
overload              a seam cluster dropped after its edge hit has left the store, a full
                      store, a region entry that alone drops a later hit
flip                  the good case with one record bit inverted, which must fail
====================  ======================================================================

The good and overload cases run at 0, 20 and 50 % stall in Verilator and
once each in Icarus. The Murphi counterexample tests of the
specification's Section 15.11 belong to the unit testbench and are not
part of the smoke test. They run in the cluster testbench of the eight
engines and the seam merger (tests/cases/unit_c), where 72 runs pass. Five
runs fail, each with a seam-edge pixel that fires again a few ticks after
its first cluster. The merger receives the second fragment before the
facing engine's watermark has settled the first entry of that pixel and
drops both as overload, while the reference model keeps them.

The smoke test checks that DOWN comes once and that
at most one watermark, already in the output register, passes it. It does
not check fragments against a merger model, and it runs no grade 7 or
top-level timing.
