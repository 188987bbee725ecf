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

The engine keeps three structures. The live-hit store is a ring of 32
entries in arrival order, held in four lanes of distributed RAM so that a
hit is compared with a group of four consecutive entries per cycle. The
open-cluster table is a block RAM of 32 rows with the running sums, read,
merged and written back by a three-stage loop without forwarding. The edge lists hold every
seam-edge hit of each open row as a linked list in a block RAM pool of 256
nodes, so a fragment or a dropped row can list all of its edge hits,
including those that have left the store.

The top module is ``cluster_engine`` in rtl/engine/cluster_engine.sv, with
its CHIP parameter set to the chip number. The loop is ``engine_rmw``
(rtl/engine/engine_rmw.sv), the close pipeline and both output streams are
``engine_output`` (rtl/engine/engine_output.sv), the queue of merger words
is ``engine_stream``, and the small queues are ``engine_fifo``. The row, access and word types are in ``engine_pkg``.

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
merge_word          out    72      engine-to-merger word from the queue, kind in [71:68]
merge_valid         out    1       word valid, held high from the first EDGE word to FRAG_END
merge_ready         in     1       word taken
overload_valid      out    1       overload_hits holds a count for this cycle
overload_hits       out    17      hits dropped for overload in this cycle, lost fragments included
idle                out    1       no hit offered or in the search, store, table, queues and output empty
==================  =====  ======  ==============================================================

Only slot CHIP of chip_hits is filled, with the hit count of the cluster.
The seam flag is left at 0 for the merger, and the chip link degraded flag
for the cluster stage (specification, Section 9.3).

2.2 Rates
---------

A hit takes three cycles while the live hits it is compared with fit in one
group of four store entries: a take cycle that compares the tail's group, a
cycle that gathers the lane results, and an issue cycle. Each further group
adds one cycle. Each touched cluster beyond the first, merged or dropped,
adds two cycles, one to select it and one for its access, and so does each
row of the other epoch that takes the split flag. A time advance takes one
cycle. An item waits while more than one entry at the tail has expired,
because the tail gives up one entry per cycle. The capacity at the link
peak is derived in the specification's Section 14.3.

Back pressure reaches the sorter only through sort_ready, which is high in
a search cycle with no hit in flight, no row left to merge, drop or flag,
and no dropped edge hit waiting. A hit that needs a new row while every
row is open or held goes back to the search and is issued again every
second cycle until a held row comes back. Closes leave the issue stage at
most every third cycle, and at most two are between the issue stage and
the divider port.

3 Pipeline
==========

The stages are listed below. The search stages and the issue stages never
overlap, so every issue sees the store and the rows as the previous hit
left them.

==========  ===========================================================================
Stage       Work
==========  ===========================================================================
take        takes a sorter item and compares it with the tail's group of entries
sweep       compares the following groups, one per cycle, up to the newest entry
gather      collects the registered lane results over the store and keeps the first
            match in scan order one-hot
settle      waits until at most one expired entry is left at the tail
issue       decides quarantine or retry, writes the store entry, opens or picks the
            target row and issues the first table access
merge       selects a further touched row in a search cycle, then relabels its entries
            to the target and issues its read
drop        selects and reads a further touched row of a quarantined hit
split       selects a row of the other epoch and sets its split flag
close       in a search cycle, reads a closed row at most every third cycle
S2 read     takes the table data
S3 merge    adds the row into the accumulator and writes the last result into the
            table, or passes a closing or dropped row on
==========  ===========================================================================

Every search cycle with an item in flight removes the tail entry when it
has expired. The close test runs a cycle after the removal: the row named
in the entry's order record closes when it is open and its newest entry is
the one removed. A row merged away since then no longer names that entry,
and a row opened again names a newer one.

The loop has no forwarding. The issue puts at least three cycles between
the last access of one hit and the first of the next, and a close is read
no earlier than the fourth cycle after its row's last write, because the
close queue adds two cycles. The pipeline model of the specification's
Section 15.9 finds no read of stale data under these rules, and the tests
MB-1 to MB-3 of the cluster testbench cover the closest cases. A new hit
preloads the accumulator, and a new row is merged with the empty row that
the RAM's read register gives at its synchronous reset, so S3 has one form
for every role.

The row lists have one block RAM read port, and every user takes the list a
cycle after it names the row. Issue and merge cycles read the selected row.
In search cycles the output may start a list walk, and the watermark scan
reads when neither the output nor a list write uses the port, because a
read and a write of one row at the same edge give no defined data. An
absorbed row's list is joined to the target's two cycles after its read,
from a register.

A row that closes, or is dropped with edge hits, is held from the close
test until the output has passed it on. A hit that opens a cluster while no
row is free and some row is held, or a removal in the cycle before may
close one, is not quarantined. It returns to the search, where closes can
be taken, and is issued again (counterexample MR-7). Waiting in the issue
cycle instead would never let the held row come back.

4 Live-Hit Store
================

The store is a ring of 32 entries written at the head in arrival order and
removed at the tail, so entries leave in time order. Its fields are listed
below.

============  =====  ============================================================
Field         Bits   Content
============  =====  ============================================================
x             8      column inside the chip's block, lane RAM
y             8      row inside the chip's block, lane RAM
time          6      coarse time, low bits, lane RAM and order record
parity        1      coarse time bit 14, the epoch parity, lane RAM
row           5      row at insertion, order record
row           5      current row, register, relabelled on a merge
valid         1      entry in use, register
region        1      entry of the quarantine region, register
============  =====  ============================================================

Entry k sits in lane k mod 4, so one read of the four lanes gives a group
of four consecutive entries. The order records sit in an even and an odd
bank, so the ticks of the two oldest entries are read at once and the
search knows whether more than one removal is due. Each row keeps the index
of its newest entry for the close test.

The sweep runs from the tail's group to the newest entry's group. A ring of
30 to 32 entries can wrap into the tail's own group (31 entries from index
2 end at index 0), and the newest entry then shares that group. Such a
sweep visits every group once and ends with the group before the tail's.
Ending it at the newest entry's group would stop it after one group, and a
hit would miss neighbours and open a cluster of its own. A register marks
the wrapped ring. An insert below the tail in the tail's group sets it, and
a removal that moves the tail to the start of a group clears it, which
keeps a subtraction of the pointers out of the take cycle.

Six time bits suffice because a live entry is never more than W + 1 ticks
old. Each lane takes one 6-bit subtraction per item, of its entry's time
from the item's coarse time less W + 1. The true value lies between -16
and 46, so it is read modulo 64, with 48 to 63 inside the window, 1 to 46
expired and 0 neither. An item that moves the time by 32 ticks or more
flushes every older entry without a time test.

Two coordinates differ by at most one exactly when they share the pair
{2k, 2k + 1} or when one is the single neighbour of the other outside that
pair. The probe side forms that neighbour once in nine bits, so the pixel
test in each lane is a 7-bit and a 9-bit equality per axis with no adder.
Pixel 255 of one chip column never looks adjacent to pixel 0, because the
coordinates are never wrapped. A hit and an entry are neighbours when the
pixels touch, the age is at most W, the parities agree and the entry is no
region entry. A match with a different parity marks the entry's row for
the split flag.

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

The split flag is set on the row of a hit that saw a neighbour of the other
epoch, and on the row of every such neighbour in the split pass after the
hit. The overload neighbour flag is set on every open row in every cycle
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
time of its list in a block RAM, read a cycle after its row is named. A new node is pushed at the head. A
merge links the target's tail to the absorbed row's head by rewriting lane 0
of the tail node alone, which holds the next pointer and offset bit 0, with
that bit restored from the copy kept for the row. New nodes come first from
a counter over the fresh pool and then from a FIFO of nodes returned by the
output.

6.2 Fragments and dropped rows
------------------------------

The output writes every merger word into a queue of 512 words in two block
RAMs and never waits for the merger. It walks a list one node per cycle and
returns each node to the pool as it is walked. A fragment is the row's EDGE
words followed by SUM_Q, SUM_X, SUM_Y, SUM_T and FRAG_END. Its words stay
behind the queue's commit pointer until FRAG_END is written, so the merger
sees the fragment whole and merge_valid stays high from the first EDGE word
to FRAG_END, as the protocol requires. A dropped row with edge hits is
walked the same way as POISON words, each committed at once. A dropped hit
on a seam edge waits in one register for its POISON word, and no item is
taken while it waits, which is one cycle unless a list walk is under way.

A fragment that finds the queue full at any of its words is cancelled back
to the commit pointer, the rest of its list is walked without writing, and
its size is reported on overload_hits when its FRAG_END would have been
written. A POISON word that finds the queue full is not written, and
neither is the rest of its dropped row's list. Each such
loss raises a pending BLACKOUT to the latest time lost, the fragment's
t_last or the POISON hit's time, and the BLACKOUT is written as soon as the
queue has room. The words in order of priority are a dropped edge hit's
POISON word, DOWN, BLACKOUT, WMARK and then the walk of a dropped row or a
fragment.

6.3 Watermark
-------------

The watermark is min(E, C - 1) of the specification. C is the coarse time
of the latest sorter item. E is found by a scan that visits, one per cycle,
the rows that hold an edge hit, whether open, closing or dropped, and reads
each row's first edge time. The scan shares the list read port and waits
in cycles that the issue, the output or a list write takes. The compare
takes the first time from the port's output register. With one such row and no other use of the
port a scan takes four cycles. A
row merged away during a scan folds its first edge time in, and the start
and the result of a scan take in a fold from the cycle before. Edge hits
that arrive later are never older than C, so the scan result bounds every
edge hit still to be sent. Closing and dropped rows keep their edge time in
the scan until their last word has been loaded, which gives the order that
Section 15.2 asks for without holding the watermark while a close is in the
pipeline. For the same reason a due WMARK may go ahead of a waiting
fragment or dropped row. It never goes ahead of DOWN, of a pending
BLACKOUT or of a dropped edge hit, whose time the scan does not see, and
never inside a fragment. A WMARK is sent only when it exceeds the last one
sent. While the last WMARK is still in the queue, a due WMARK waits unless a
fragment or dropped row is waiting too, so a busy merger finds one WMARK
between two stretches of other words rather than one for every tick.

The engine restarts its watermark at 0 when the sorter's time moves
backwards, which the sorter guarantees at each shutter opening.

DOWN is sent on each rising edge of chip_down ahead of any later WMARK.
While the chip is down the engine goes on closing clusters and sending
ordinary watermarks, as Section 15.7 requires. It never reports an
unlimited watermark.

7 Overload
==========

A hit is quarantined when the store has no free entry, when it opens a new
cluster and no row is free or held, when it is a seam-edge hit and the node pool is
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
itself, the size of each dropped row as its read passes S3, and the size of
a fragment lost to a full merger queue (Section 6.2).

8 Resources and Timing
======================

The figures below come from yosys synth_ecp5 -nowidelut and nextpnr-ecp5 on
grade 8 out of context, target ``engine-ooc``. TRELLIS_COMB is the count
after packing, in which a CCU2C takes two cells and a distributed RAM six.
The run record gives the paths and the history.

The resources and the routed maximum frequency of seeds 1, 2 and 3 are
listed below, against the budget of one engine.

==================  ==========================  ===========================  ==========
Figure              engine_rmw                  cluster_engine               Budget
==================  ==========================  ===========================  ==========
LUT4                367                         3,797
CCU2C               102                         391
TRELLIS_COMB        601                         4,997                        2,200
TRELLIS_DPR16X4     0                           34
DP16KD              6                           12                           7
MULT18X18D          3                           5                            8
TRELLIS_FF          752                         2,459
Fmax                159.9, 147.5, 159.9 MHz     102.8, 104.9, 106.2 MHz      107 MHz
==================  ==========================  ===========================  ==========

The engine meets clk_core on every seed with 28 % to 33 % of margin and
misses the 107 MHz aim. The worst paths, 9.4 to 9.7 ns, run from the
order record at the tail through the expiry test into the issue decision
(seed 1), from the row released by the output through the free-row
encoder (seed 2), and from the selected entry through the row select into
the table address (seed 3).

The figures above were taken before the merger queue of Section 6.2. In
synthesis the queue adds 212 LUT4, 36 CCU2C, 22 flip-flops and two block
RAMs (runs/engine-ooc, section Merger queue), and the engine with it has not
been placed or routed.

The twelve block RAMs are six for the table, one for the node pool, one
for the FIFO of returned nodes, two for the row lists and one each for the
close queue and the dropped-row queue, and the merger queue takes two more. The row lists and both queues were
moved out of distributed RAM because the device is short of logic cells and
not of block RAM. The 34 distributed RAMs left are the four store lanes
(24), the order records (6) and the newest-entry indices (4), which are
read in the cycle in which they are addressed. The engine stays more than
twice over its LUT budget, and eight engines take about 40,000 logic cells.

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
engines and the seam merger (tests/cases/unit_c), where every list passes
except two runs of test-cluster-ring3. Those two (ring3_held_row_pair) ask
for a hit to be kept at a tick when the store holds 32 live hits, which
Section 7 quarantines. The list test-cluster-wrap stores 30 and 31 entries
from a tail inside its group at W = 1, 4 and 15. A hit must join a
cluster outside the tail's group, and a later hit that finds the store full
must drop that cluster whole.

The smoke test checks that DOWN comes once and that
at most one watermark, already in the output register, passes it. Its
stalls never fill the merger queue, so the loss of a fragment to a full
queue and the BLACKOUT word are tested in the cluster testbench
(queue_loss in test-cluster-overload), which holds one engine's stream
until its queue overflows. It does
not check fragments against a merger model, and it runs no grade 7 or
top-level timing.
