.. ============================================================================
.. spec_protocol.rst  --  engine-to-merger protocol and engine pipeline
.. ============================================================================

Each engine talks to the seam merger over its own in-order stream. The
engine sends the fragments of clusters that hold a seam-edge hit, the edge
hits of everything it drops, and a watermark that bounds the time of every
edge hit it can still send. The merger joins fragments that touch into
unions and releases a union only when no engine can still add to it. The
merger never waits for table space, and an engine never waits for the
merger, because it drops what its queue cannot take and reports the loss
(Section 15.2). The rules of this section were model-checked with Murphi
(Section 15.10), and the engine and merger RTL implement them as written.

15.1 Stream and words
---------------------

Each engine drives one valid/ready stream into the merger in clk_core,
from a queue of 512 words in the engine. The stream carries 72-bit words, a
4-bit kind in bits [71:68] and a payload in bits [67:0]. Words are taken in
the order sent. The chip number is implied by the stream. Unused payload
bits are 0. The word kinds are listed below.

=====  ==========  ==============================================================
Kind   Name        Payload
=====  ==========  ==============================================================
0x1    EDGE        edge hit of the fragment being sent: t [31:0] (fine bins),
                   y [40:32], x [50:41] (module pixels)
0x2    SUM_Q       q [25:0], size [41:26], flags [49:42]
0x3    SUM_X       sx [36:0]
0x4    SUM_Y       sy [35:0]
0x5    SUM_T       st [43:0]
0x6    FRAG_END    t_first [31:0], t_last [63:32], ends the fragment
0x8    POISON      dropped edge hit, same layout as EDGE
0x9    WMARK       watermark, coarse ticks [27:0]
0xA    DOWN        none, the chip's link was lost
0xB    BLACKOUT    edge hits lost in the engine: latest time t [31:0], x and y 0
=====  ==========  ==============================================================

A fragment is one or more EDGE words followed by SUM_Q, SUM_X, SUM_Y, SUM_T
and FRAG_END in that order. A fragment enters the engine's queue whole, so
once its first EDGE word is accepted, valid stays high on every following
cycle until FRAG_END, and the merger
takes no other engine's word until FRAG_END except WMARK words, which it may
take from every other engine at any time. A fragment carries no per-chip hit
counts, because all its hits belong to its own chip and their number is
size.

15.2 Engine side
----------------

A closed cluster with at least one hit on a seam-edge pixel (module x of
255, 256, 511, 512, 767 or 768, or module y of 255 or 256) is sent as a
fragment. Its EDGE words list every seam-edge hit the cluster ever held,
including hits that have already left the live-hit store.

When the engine drops hits for overload (Section 9.4), it sends a POISON
word for each of them that lies on a seam-edge pixel:

* the hit that opened or extended the quarantine region,
* every edge hit of every open cluster dropped with it, taken from the
  cluster's edge-hit list, expired hits included.

The POISON words are written before any later WMARK. A hit at one pixel from
the edge needs no word, because it can reach another chip only through an
edge hit of its own chip, and that hit is posted when it is dropped.

The engine never waits for the merger. Its words are written into its
queue, and the queue holds a fragment back from the merger until its
FRAG_END is written. A fragment that finds no room for one of its words is
taken back from the queue and dropped, and its hits are counted as
overload for the chip. A POISON word that finds the queue full is not
written. In both cases the engine keeps the latest time of the edge hits
so lost, and writes one BLACKOUT word with it as soon as the queue has room
again, before any later WMARK. Further losses before that word is written
raise its time. The merger takes the BLACKOUT as the blackout of Section
15.5, so every union that a lost edge hit could have joined is dropped, and
so is every later word of another engine that could touch one. The
watermark of the engine keeps a lost fragment's or dropped row's edge hits
until the row is freed, which happens after the loss is recorded, and a
dropped edge hit holds every WMARK back until its POISON word is written or
its loss is recorded. No WMARK can therefore pass a lost hit ahead of its
BLACKOUT.

The watermark of an engine, in coarse ticks, is::

    wm = min(E, C - 1)

E is the earliest coarse time of an edge hit held by any allocated row of
the open-cluster table, kept per row in a t_edge_first register that S1
updates together with the store (Section 15.9). C is the current coarse
time of S1. Every EDGE or POISON word that the engine sends after a WMARK
carries a coarse time of at least wm. A WMARK is computed and written in a
slot cycle, only when wm exceeds the last value sent, and only when no close
is between S1 and the output, the close issued in that slot included. A row
is freed when its close is issued, so without this hold the watermark could
overtake the fragment of that row (MB-4).

The engine writes DOWN as soon as the link receiver declares its chip lost,
ahead of any later WMARK. While the chip is down, its sorter advances the
release point from module time (Section 9.3), so the engine keeps closing
clusters and keeps sending fragments and watermarks by the rules above.
There is no unlimited watermark and no message for a returning chip. Its
hits resume at or after the sorter release point, which the watermark has
never passed.

15.3 Merger state
-----------------

The merger holds the state below.

==================  ========  ===========================================================
Item                Size      Contents
==================  ========  ===========================================================
edge map            5120      one entry per edge pixel and side of the 10 seams: valid,
                              generation, union row (6 bits, 63 marks poison), coarse
                              time bits [15:0]
spill store         4         entries moved out of the edge map by a pixel that fired
                              again: pixel, union row, coarse time bits [15:0]
union table         63 rows   per row: state (FREE, OPEN, DROPPED), root (6 bits), facing
                              chips (8 bits), t_edge_first, t_edge_last, flags, q, sx, sy,
                              st, size, t_first, t_last, chip_hits
fragment buffer     64        edge hits of the fragment being received
watermark           8 x 28    last WMARK of each engine
blackout            8         active, coarse time b
restart round       8 x 1     engines whose time base has not restarted yet
==================  ========  ===========================================================

Union-find is kept flat. Every row holds its root, and a merge rewrites the
root of every row that pointed to the absorbed root in one cycle, so a find
is a single read. An edge-map entry names a row, and the entry belongs to
the union of that row's root.

The facing chips of an edge hit are the chips across its seam, and at the
three four-chip corner pixels also the diagonally opposite chip. An entry
is settled when every facing chip has a watermark above its time + W. A
settled entry can never be touched again, so it counts as empty, and so does
an entry of the other generation (Section 15.12). A background scrubber
clears such entries and visits every entry at least once per epoch, so the
16 time bits never alias. Spilled entries are tested one per cycle and leave
the spill store once settled.

Two edge hits touch when they are neighbours by the rule of Section 4:
adjacent module pixels, coarse times within W, and the same epoch.

15.4 Fragment commit
--------------------

The merger looks up each EDGE word of a fragment in the edge map as it
arrives, against every facing pixel that can touch it. It collects the set
of touched roots and notes whether any touched entry is poisoned, belongs to
a DROPPED root, or falls under a blackout of another engine (Section 15.5).
A match in pixel and window but not in epoch sets the split flag of both
unions. At FRAG_END the fragment is committed by the first rule of the table
below that applies.

====  =========================================  =================================================
Step  Condition                                  Action
====  =========================================  =================================================
1     a poison, DROPPED root or blackout         drop the fragment and every touched union
      was touched
2     more edge hits than free fragment          drop the fragment and every touched union
      buffer or edge-map entries
3     no union was touched and no row is FREE    drop the fragment
4     no union was touched                       open a new row with the fragment
5     one or more unions were touched            merge the fragment and every touched union
                                                 into the lowest touched root
====  =========================================  =================================================

A merge adds the sums with the re-base of Section 5.1, adds chip_hits, ORs
the flags and the facing masks, and keeps the earliest t_edge_first and the
latest t_edge_last. The absorbed rows stay allocated under the new root
until the union leaves. The fragment's edge hits are then entered in the
edge map under the target row.

A pixel can fire again while the facing engine's watermark has not yet
settled its earlier entry, for example a noisy pixel or a seam pixel pair
hit twice within a few ticks. The earlier entry is then moved to the spill
store, where every later lookup of a facing pixel still finds it, and the
new hit takes the map entry. A pixel that fires twice in one fragment is
handled the same way, and the spilled hit joins the fragment's union at
commit. Only when the spill store is full is the hit one that cannot be
entered, which is step 2. The earlier union is then kept, and the blackout
of Section 15.5 covers the hit that was not entered.

A dropped fragment's hits are counted as overload for its chip. Its edge
hits are entered as poison, and any that cannot be entered set the blackout
of its engine. A dropped union changes its root to DROPPED and its
chip_hits are counted as overload. A DROPPED row acts as poison for every
entry that names it, and it returns to FREE by the release rule of Section
15.6, without a record.

15.5 Poison and blackout
------------------------

A POISON word is looked up like an edge hit. Every union that it touches is
dropped, because a poison can arrive after a fragment that lies beside it.
The poison is then entered in the edge map with row code 63. If its pixel
holds an unsettled entry, that entry is spilled as in Section 15.4, and only
with the spill store full is the blackout of its engine set instead.

The blackout of engine e keeps the latest coarse time b of an edge hit of e
that could not be entered, in the merger or in the engine's own queue
(BLACKOUT, Section 15.2). While it is active, an EDGE or POISON word of
another engine with a coarse time at most b + W counts as touching poison.
Setting or raising it drops every OPEN union that holds an edge hit of
another chip with t_edge_first at most b + W. The epoch is not compared,
because the hits that an engine lost can lie on both sides of an epoch
boundary. It is cleared when every other engine's watermark exceeds b + W. A
blackout can drop a union that did not touch the lost hit, which is allowed
because only whole unions are dropped and each is counted.

15.6 Release
------------

A root in state OPEN is released when, for every chip in its facing mask::

    watermark[chip] > t_edge_last + W

The release rule does not use the epoch, so a cross-epoch neighbour is
always looked up in time to set the split flag. The released record gets
the seam flag, and the chip link degraded flag when the cluster stage marks
lost any chip that holds hits in the union or is in its facing mask
(Section 9.3). Its
sums go to the divider, and every row under the root becomes FREE. A
DROPPED root becomes FREE by the same condition. Its edge-map entries are
settled by then and need no clearing. A union may be released later than
the earliest cycle this rule allows, because nothing can join it after
that cycle.

15.7 Link loss
--------------

After DOWN the merger handles the engine as before. Because DOWN precedes
every later WMARK, a union that a lost hit could have joined is still
waiting when DOWN arrives. It is flagged at its release when the loss came
no later than 19 us after its last hit (Section 9.3), and every later union
of the returned chip, or facing it, is flagged until the next shutter
opening.

An unlimited watermark after the engine has drained was rejected. The
merger would see it some cycles after the chip had come back, and in that
time a union could leave without the returning hits that belong to it
(MA-4 in Section 15.11). Raising the returning chip's release point to the
latest release point of the chips that are up does not close that race.

15.8 Unexpected words
---------------------

A word that the merger does not expect in its current state is a design
error. The merger sets the sticky PROTOCOL_ERROR status bit, drops the
fragment being received whole, and the testbench assertions fail. The cases
are listed below.

===============================  ==============================================
State                            Unexpected word
===============================  ==============================================
between fragments                SUM_Q, SUM_X, SUM_Y, SUM_T, FRAG_END
after an EDGE                    anything except EDGE or SUM_Q, BLACKOUT included
after SUM_Q to SUM_T             anything except the next word of the order
any                              an invalid kind
any                              EDGE or POISON older than the engine's watermark
===============================  ==============================================

A WMARK below the engine's watermark is not an error. It restarts that
engine's time base (Section 15.12).

15.9 Engine pipeline
--------------------

This section gives the pipeline as it was planned and first model-checked,
with a 32-entry store searched in one cycle. The engine as built keeps its
loop but replaces the store and the issue schedule (Sections 15.9.1 to
15.9.3), and its rate is given in the specification, Section 14.3.

The read-merge-write loop on the open-cluster table has four stages. The
table is a pseudo-dual-port EBR with one read and one write port, the read
address is sampled at a clock edge and the data appear in the next cycle,
and a read sampled at the same edge as a write to the same row returns the
old data. The stages are listed below.

=====  =======  ===========================================================================
Stage  Name     Work
=====  =======  ===========================================================================
S1     issue    searches the live-hit store, decides quarantine, writes the store entry,
                relabels, allocates or frees rows, presents one read address
S2     read     takes the EBR data, applies forwarding, registers the row
S3     merge    adds the hit or the next touched row into the accumulator, re-bases St,
                saturates, or passes a closing row to the output
S4     write    drives the write port, then copies the write into the history register
=====  =======  ===========================================================================

S1 works in items. A hit that touches k rows (k is 0 for a new cluster)
uses max(k, 1) issue cycles followed by one slot cycle. A time advance or
an empty cycle uses one issue cycle and one slot cycle. The engine
therefore takes one hit every two cycles, plus one cycle for each merged
row beyond the first, which is 40 Mhit/s at 80 MHz without merges.

In the first issue cycle of a hit, the store is searched and the hit is
written to the lowest free store entry with the target row, which is the
lowest touched row or, for a new cluster, the lowest FREE row. In the same
cycle every store entry that names a touched row is relabelled to the
target, and the touched rows other than the target are freed. A new
cluster has no read and writes the hit's own sums at S4. A hit with k
touched rows reads the target first and the other rows in rising order, one
per cycle, and S3 adds them in that order.

In the slot cycle the lowest-index store entry whose coarse time + W + 1 is
below the current coarse time is removed. If no other entry names its row,
the row closes: its read is issued in the same cycle, the row is freed, and
S3 sends its data to the divider, or to the merger as a fragment when it
holds an edge hit. A row freed at S1 or in a slot can be allocated by the
next item, and its first write then comes after every read that still
names it.

At S2 the row data are chosen by the rule below, newest first.

=========  ====================================================  ==================
Priority   Condition                                             Data
=========  ====================================================  ==================
1          S4 holds a write to the same row                      S4 write data
2          the history register holds a write to the same row    history data
3          otherwise                                             EBR read data
=========  ====================================================  ==================

These two paths are sufficient, because an older write that is still in S3
when a younger read reaches S2 cannot occur with this schedule. The
schedule of a hit H1 that merges rows a, b and c, followed at once by a hit
H2 that joins a, is given below.

=====  ============  =============  ================  =================
Cycle  S1            S2             S3                S4
=====  ============  =============  ================  =================
0      H1 read a
1      H1 read b     a
2      H1 read c     b              a + H1
3      slot          c              + b
4      H2 read a                    + c
5      slot          a (from S4)                      write a (H1)
6                                   a + H2
7                                                     write a (H2)
=====  ============  =============  ================  =================

A hit is quarantined at S1 when the store has no free entry, when it opens
a new cluster and no row is FREE, or when it touches the quarantine region.
The hit and every touched row are dropped, the rows are freed, their store
entries are removed and their pixels are taken into the region, and the
POISON words of Section 15.2 are written.

15.9.1 Ring store
~~~~~~~~~~~~~~~~~

The restructured engine keeps the live-hit store as a ring of 32 entries
in arrival order. Because the sorter's output is non-decreasing in coarse
time, the entries from tail to head are in time order, and a row closes
when the entry that pops is the newest entry of its row. The loop S2 to S4
and its forwarding are unchanged. The rules below were model-checked
(Section 15.9.2), and each one marked with a counterexample is needed.

==============  ==============================================================  ==========
Item            Rule                                                            Counterex.
==============  ==============================================================  ==========
write           every stored hit, live or region, is written at the head with
                a wrap bit, and the ring is full when head and tail differ in
                the wrap bit alone
pop             in each slot cycle the tail entry leaves when the current
                coarse time exceeds its time + W + 1
close           the popped entry closes its row when it is not a region entry   MR-2
                and its index with wrap bit equals the row's newest index, or
                equally when the row it was written for is open and has the
                entry's slot as newest
newest          set to the hit's own entry when the hit opens, joins or merges
                a row, so the merged row's newest is the merging hit
merge           one touched row is taken per cycle, the row of the lowest
                pending entry, and its pending mates are cleared, and every     MR-3
                entry whose row field names that row takes the target row
free rows       row numbers wait in a FIFO, and a row returns to it when its    MR-4
                last read (merge, close or drop) passes S3, one row per cycle,
                to be allocated from the next cycle
wait, store     a hit waits, with sort_ready low, while the ring is full and    MR-1
                its tail has expired
wait, row       a hit that opens a cluster waits while the FIFO is empty and    MR-6
                a closing or dropped row has not yet passed S3
quarantine      the ring is full with a live tail, the hit opens a cluster
                with no row free or held, or the hit touches a region entry or
                the region box, and dropped rows are read one per cycle for
                their size while their entries become region entries in place
time restart    an item whose coarse time is behind the tail entry's time, or
                more than the age range ahead of it, expires every entry, and
                the entries pop one per slot cycle with their closes
watermark       a closing or dropped row keeps its first edge time in the
                watermark until its last word is written
==============  ==============================================================  ==========

A time jump that expires a full ring therefore costs one slot cycle per
entry, 64 cycles (0.8 us) for 32 entries, during which later hits wait only
while the ring is full. The closes follow at the same rate and hold the
watermark back by that time at most. At the 16 Mhit/s link peak an item
comes every five cycles, so the pops keep pace with the writes 2.5 times
over.

The search is where the ring costs time. An entry stays stored for
W + 1.5 ticks on average, so at the link peak the ring holds 6.6 entries
at W = 15 and 2.2 at W = 4, and generated traffic reaches 36 at W = 15. A
search that reads k entries per cycle takes about n / k cycles over n
stored entries, on top of the two cycles of a hit. The measured cost of one
chip at 15.9 Mhit/s with a search of four entries per cycle is listed
below, against the 1,538 cycles that the traffic lasts (RS-3).

======  ==================  =====================  ===============
W       Parallel search     Four entries a cycle   Cycles per hit
======  ==================  =====================  ===============
1       784                 1,120                  2.56 and 3.66
4       784                 1,255                  2.56 and 4.10
15      784                 1,561                  2.56 and 5.10
======  ==================  =====================  ===============

15.9.2 Ring store model
~~~~~~~~~~~~~~~~~~~~~~~

The ring store was checked with formal/murphi/ring.m, in the geometry and
time steps of the pipeline model of Section 15.10 with W = 1. A run with a
rejected rule must fail with the counterexample named. The runs are listed
below, at three verifier threads.

=====================  ========================================  ============  =====  ==========
Run                    Configuration                             States        Time   Result
=====================  ========================================  ============  =====  ==========
ring                   6 hits, 3 rows, 4 entries                 14,155,373    191 s  no error
ring-wrap              6 hits, 3 rows, 3 entries                 10,822,216    143 s  no error
ring-origin            close by the written row and open flag    14,155,373    205 s  no error
ring-full-drop         a full ring drops beside an expired tail  counterex.    0 s    MR-1
ring-region-close      region entries take the close test        counterex.    0 s    MR-2
ring-relabel-matched   only matched entries are relabelled       counterex.    0 s    MR-3
ring-free-push         merged rows freed at S1, others at S3     counterex.    0 s    MR-4
ring-no-forward        no forwarding                             counterex.    0 s    MR-5
ring-row-drop          no wait for a held row                    counterex.    0 s    MR-6
=====================  ========================================  ============  =====  ==========

Besides the checks of Section 15.10, the ring model checks in every state
that every live entry names an open row that holds its hit, that the newest
index of every open row names its latest live entry, that the ring is in
time order, that the free FIFO holds exactly the free rows, once each, that
a closed row has no neighbour outside it, dropped or not, and that no hit
is dropped while the ring holds an expired entry or while a row is held. It
leaves out time restarts, the epoch rule, the edge-hit lists and output
back-pressure, and it takes the watermark from every edge hit not yet sent.

The counterexamples are directed tests of test-cluster-ring, each at W = 1
and W = 15, on a store of 32 entries and 32 rows.

* MR-1, a full ring expires on a time jump: 32 single hits at one tick,
  then 32 hits 200 ticks later at the full rate. Every hit must be
  clustered (ring_jump_full).
* MR-2, a region entry at the tail: 32 single hits fill the store, a hit
  beside the oldest one drops both, and 20 new clusters follow once the
  region entry has popped. Exactly 2 hits are dropped (ring_region_tail,
  and ring_region_tail_seam with the dropped cluster on a seam).
* MR-3, an entry that the merge did not match: rows {(900, 100),
  (901, 100)} and {(904, 100), (903, 100)}, a merging hit at (902, 100)
  and a later hit at (905, 100) beside (904, 100). One record of 6 hits
  (ring_relabel_unmatched, and its mirror).
* MR-4, a close just before a merge: a hit at (850, 100) at tick t, the
  same pixel at t + W + 1, then (852, 100) and (851, 100) at t + W + 2.
  Records of 1 and 3 hits (ring_close_merge).
* MR-6, no row while one is held: the case of MR-1, whose first pop after
  the jump holds one row while all others are open.

15.9.3 Four-lane ring engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring engine as built compares a hit with one group of four store
entries per cycle, read from distributed-RAM banks, and registers the lane
results before they are gathered. An item is taken in a search cycle, its
groups are gathered one per cycle from the next cycle on, and a hit issues
its first access in the cycle after its last group. Each further touched
row is picked in a search cycle of its own and read in the following
merge or drop cycle. A pop is tested for a close in the cycle after it,
and a close enters a close queue and is issued from it in a later search
cycle, no more often than every third cycle and only while one of two
credits is free. A closing row stays held until the output has passed the
close on, and a dropped row with an edge hit until its POISON words are
written. The loop has no forwarding.

An access issued in cycle k writes its row at the end of cycle k + 2, so a
read of that row is correct when it is issued in cycle k + 3 or later. The
fewest cycles from the last access of one operation to the next read of
the same row are listed below.

======================================  ======  ==========================================
Next read of the row                    Cycles  Path
======================================  ======  ==========================================
first access of the next hit            3       take, one group gathered, issue
further row of the next hit             5       two more cycles for its first row
close of the row                        4       pop at the next item's take, close test,
                                                queue, issue
reopened row                            none    an opening reads no row
======================================  ======  ==========================================

This schedule was checked with formal/murphi/ring3.m, in the geometry and
time steps of Section 15.10 with W = 1. The model follows the engine cycle
by cycle with the registered free row and full flag, the row flags that
change a cycle after the selection, the close queue and its credits, and
an output that may hold a close or a dropped row for any number of cycles.
A lane of the model compares one entry a cycle, so a search takes one to
three cycles with one lane and three entries, one or two with two lanes
and four entries, and always one with three lanes, as in the engine while
its live entries fit one group. The runs are listed below, at three
verifier threads.

==================  ============================================  ==========  =====  ==========
Run                 Configuration                                 States      Time   Result
==================  ============================================  ==========  =====  ==========
ring3               5 hits, 2 rows, 3 entries, one lane           5,251,231   72 s   no error
ring3-lanes         5 hits, 3 rows, 4 entries, two lanes          7,667,695   130 s  no error
ring3-group         5 hits, 2 rows, 3 entries, three lanes        5,258,111   78 s   no error
ring3-finish        ring3 with 4 hits and the liveness check      887,071     42 s   no error
ring3-retry         a hit without a row goes back to the search   774,991     33 s   no error
ring3-held-row      the engine as built, held-row check on        counterex.  0 s    MR-7
ring3-issue-wait    a hit without a row waits in the issue stage  counterex.  0 s    MR-8
ring3-two-cycle     lane results gathered as they are read        counterex.  0 s    MR-9
ring3-close-direct  a close issued in the cycle after its pop     counterex.  0 s    MR-10
==================  ============================================  ==========  =====  ==========

The model checks that every read of the table equals the row of a
zero-latency table, that every write equals that table, that no two hits
share the accumulator, and the checks of Section 15.9.2 except the free
FIFO, which the engine replaces by the lowest free row. No run found a
stale read. Probes with temporary assertions reached a first read and a
drop read issued in the cycle after the row's write, an opening of a row
released in the cycle before, a merge read right after a close read, and a
close read between the reads of a merge. A close read or a merge read
issued in the cycle after the row's write was never reached, as the table
above gives. The runs that must pass leave the held-row check off, because
the engine as built fails it (MR-7), except ring3-retry, which has it on.
A finished run starts again, so a state that only repeats itself is
reported as a deadlock. ring3, ring3-lanes and ring3-group leave out the
liveness check, whose proof would take them past 300 s, and ring3-finish
keeps it at four hits.

The model leaves out the time jump of 32 ticks or more and the flush that
follows it, time restarts, the epoch rule and the split pass, the
edge-hit lists and node pool, the watermark scan, the output's close
register, and the sorter's hold on a full dropped-hit queue. It stores the
row flags of a selected row a cycle late, as the engine does, but applies
a merge's relabel in the merge cycle, since nothing reads the row fields in
the cycle between.

The counterexamples below are directed tests of test-cluster-ring3, on a
store of 32 entries and 32 rows.

* MR-7, a new cluster beside a held row: a hit at (200, 100) at tick t, 31
  single hits at t + W + 1, and a hit at (230, 100) at t + W + 2. The item
  at t + W + 2 closes the first row, which is still held when the new hit
  issues after its eight groups. Every hit must be clustered, 33 records
  (ring3_held_row, at W = 1 and W = 15, and ring3_held_row_pair with a
  second new cluster a tick later). The same holds when 32 rows close on a
  time jump while the divider stalls (ring3_held_rows_jump_w1_stall).
* MR-8, the wait in the issue stage: the close of the held row is issued
  only in search cycles, so a hit that waits in the issue stage holds the
  row back for good. A hit that finds no free row while one is held must
  go back to the search and issue again. Its test is the MR-7 list, which
  must end.
* MR-9 and MR-10 repeat MB-1 and MB-2 on this schedule. A join two cycles
  after the open, or a close read at the edge of the row's first write,
  reads the old row, so the registered lane results and the close queue
  must stay unless forwarding returns (test-cluster-mb1, test-cluster-mb2).

The drop read in the cycle after a row's write, which the probes reached,
has a directed test of its own. Sixteen pairs fill the store, a hit beside
(200, 100) finds it full and opens the quarantine box, and once the pairs
have expired a hit at (202, 100) opens a row that last held a pair, and a
hit at (201, 100) touches it and the box. The overload count must be 3,
and a drop read of the row's old contents gives 4 (ring3_drop_margin).

15.10 Model checking
--------------------

The protocol and the pipeline were checked with rumur, and ``make model``
repeats every run. Each run must finish within 300 s on the 15-core build
machine. The runs with a rejected rule must fail with the counterexample
named, which shows that the check still detects it. The results are given
below. The message model has two chips and the pipeline model one engine,
and both use W = 1 with ticks 0 to 6.

=====================  ======================================  ============  ========  ====================
Run                    Configuration                           States        Time      Result
=====================  ======================================  ============  ========  ====================
seam-corner            3 + 2 hits, epoch boundary at tick 2    67,944,338    100 s     no error
seam-chain             4 + 1 hits, one epoch, no link loss     4,059,888     96 s      no error
seam-loss              2 + 1 hits, one message lost to a full  4,239,505     89 s      no error
                       queue, no link loss
seam-loss-no-blackout  seam-loss, lost words not reported      counterex.    58 s      MA-5
seam-no-edge-list      seam-chain, live hits posted only       counterex.    1 s       MA-2
seam-late-down         DOWN once drained, no return            counterex.    0 s       MA-3
seam-raised-return     unlimited watermark, raised return      counterex.    1 s       MA-4
engine                 3 rows, 4 store entries, 6 hits         14,386,113    104 s     no error
engine-no-forward      no forwarding                           counterex.    0 s       MB-1
engine-write-forward   forwarding from S4 only                 counterex.    0 s       MB-2, MB-3
engine-early-mark      WMARK with a close in the pipeline      counterex.    0 s       MB-4
=====================  ======================================  ============  ========  ====================

The seam-chain and seam-loss runs above were made with one verifier thread
on a loaded machine, after the engine queue and the BLACKOUT word were
added to the model. seam-chain gave the same state count as before. The
seam-corner run, whose model without losses did not change, was not repeated,
because at the verifier rate of that machine it would run past 300 s.

The message model (seam.m) checks, in every state:

* every hit is released in exactly one record or dropped exactly once,
  and by the end of the run every hit is one or the other,
* a record is one connected cluster, with no neighbour outside it that is
  still open, released in another record, or dropped,
* a record's charge equals the sum of its hits,
* a record beside a hit lost with its link, or holding a hit of a returned
  chip, is flagged chip link degraded,
* every word is expected in the merger's state, as listed in Section 15.8,
* no BLACKOUT reports a lost hit below a watermark that the merger already
  holds,
* the run can always reach its end (no deadlock), and the merger accepts
  every word without condition.

The pipeline model (engine.m) checks, in every cycle, that every S2 read
equals the row of a zero-latency table, that every S4 write equals that
table, that a row is never allocated while an access or write in flight
names it, that every live hit is held by exactly one row or close, that no
closing row or dropped hit on a seam edge is older than a watermark already
written, and that every hit is closed or dropped by the end. It also checks
that the run can always finish.

The message model leaves out the following: more than two chips and more
than one corner pixel, the sums other than the charge, the split and
saturated flags, the engine's cycle timing, the word order inside a
fragment (a fragment is one atomic message), per-pixel edge-map depth (the
edge map is a pool of three entries, which stands for the map and the spill
store together, so a pixel that fires again is modelled as the RTL handles
it while the spill store has room), the scrubber, shutter opening and
closing, restarts of the time base, and more than one link loss. The merger releases a union as soon
as it may, which is the earliest and hardest case, and engines send a
watermark with every time step. The engine queue holds two messages. A run
loses at most LOSSES messages to a full queue (none in seam-corner and
seam-chain, one in seam-loss), and once they are spent the engine waits for
room as an engine without losses would. A watermark that finds no room or a
BLACKOUT due is sent by a later rule, where the RTL keeps only the newest. Hits arrive at the engine's current tick,
in ticks 0 to 3 with W = 1.

The pipeline model leaves out the edge-hit list storage and the word order
of a fragment, the epoch rule, the sums (a row is the set of its hits), and
back-pressure on the output. Geometry is four pixels, a centre touching
three pixels that do not touch each other, one of them on a seam edge, and
time advances by one tick or by W + 2 ticks at once.

15.11 Counterexamples and directed tests
----------------------------------------

Each counterexample found by the models is a directed test for the RTL
testbenches. W is 1 in every test, chip 0 and chip 1 meet at the seam
between module columns 255 and 256, and all hits of a test lie in module
row 100 unless stated.

**MA-1, poison after the fragment beside it.** Chip 0 has an edge hit at
(255, 100) at tick 0, and a hit at (254, 100) at tick 0 finds the live-hit
store full, so the cluster is dropped. Chip 1 has an edge hit at
(256, 100) at tick 0, which closes at tick 3. The merger took chip 1's
fragment before chip 0's POISON, kept the union, and released it as a
one-hit record beside a dropped hit. The fix is the lookup of every POISON
word (Section 15.5). The test fills chip 0's store with hits far from the
seam, holds chip 0's stream into the merger until chip 1's fragment is
committed, and expects no seam record and overload counts of 2 on chip 0
and 1 on chip 1.

**MA-2, expired edge hit of a dropped cluster.** Chip 0 has hits at
(255, 100) at tick 0, (254, 100) at tick 1 and (253, 100) at tick 2. At
tick 3 a hit at (253, 100) finds the store full and is dropped with the
open cluster, whose edge hit has already left the store. Chip 1 has an
edge hit at (256, 100) at tick 0. When only the live hits were posted,
chip 1's hit was released as a whole record. The fix is the full edge-hit
list in POISON words (Section 15.2). The test fills chip 0's store with hits
far from the seam at tick 3 and expects no seam record and overload counts
of 4 on chip 0 and 1 on chip 1.

**MA-3, DOWN sent only after the engine drained.** Chip 0's link is lost at
tick 0 with an edge hit at (255, 100) in flight. Chip 1 has an edge hit at
(256, 100) at tick 0. Chip 0's watermarks passed tick 1 before DOWN, so
chip 1's record left without the chip link degraded flag. The fix is DOWN at
once (Section 15.2). The test expects one record from chip 1 with the
degraded flag, and one hit of chip 0 counted as link lost.

**MA-4, unlimited watermark and a returning chip.** Chip 0 has three hits at
tick 0 with one at (255, 100). Chip 1's link is lost at tick 1, its engine
drains and reports an unlimited watermark, and the chip returns at once,
raised to tick 1. The merger took chip 0's fragment and the unlimited
watermark before the return, released the union, and chip 1's next hit at
(256, 100) at tick 1 was left for a second record. The fix is to keep the
ordinary watermark while down (Section 15.7). The test brings chip 1 back
before its release point passes tick 1, delays chip 1's stream into the
merger by 20 cycles after the return, and expects one record holding the
four accepted hits, flagged degraded.

**MA-5, POISON lost to a full queue.** Chip 0 has an edge hit at (255, 100)
at tick 2. Chip 1's queue is full of watermarks when its edge hit at
(256, 100) at tick 3 finds the store full, so its POISON word is lost.
Without a BLACKOUT the merger released chip 0's fragment as a record beside
the dropped hit. The fix is the BLACKOUT of Section 15.2 ahead of any later
WMARK. The test holds chip 0's stream into the merger until its queue
overflows while it closes 120 seam fragments, five of them beside chip 1
hits, and expects at least one BLACKOUT, records that each equal a model
cluster, and every missing cluster counted as overload (queue_loss in
test-cluster-overload).

**MB-1, back-to-back join.** A hit opens a row at cycle 0, and the next hit
joins it at cycle 2. Without forwarding, the read of cycle 2 returned the
row without the first hit. The test sends two touching hits in one coarse
tick at the full rate and expects one record of two hits.

**MB-2, close on the edge of a write.** A hit opens a row at cycle 0, and a
time advance of W + 2 ticks follows at cycle 2. The slot of cycle 3 closes
the row, and its read is sampled at the edge of the row's own first write.
With forwarding from S4 alone the close sent an empty row. The test sends
one hit and at once a time advance of W + 2 ticks and expects one record of
one hit.

**MB-3, second read of a merge on the edge of a write.** Hits at the left
and the right pixel open rows 0 and 1 at cycles 0 and 2, and a hit at the
centre merges both at cycle 4. Its read of row 1 at cycle 5 is sampled at
the edge of row 1's first write. With forwarding from S4 alone the merge
lost the right hit. The test sends the three hits at the full rate in one
coarse tick and expects one record of three hits, and repeats it with a
six-row merge of Section 9.4.

**MB-4, watermark ahead of a closing fragment.** A hit on a seam-edge pixel
opens a row at tick 1, and a time advance of W + 2 ticks follows. The slot
that closes the row frees it, so the watermark no longer saw the hit and
moved to tick 3 while the fragment was still in S2. The fragment then
reached the merger behind the watermark. The fix is to hold the WMARK while
a close is between S1 and the output (Section 15.2). The test sends the hit
at (255, 100) and the time advance on chip 0 with a touching hit at
(256, 100) on chip 1, and expects one seam record and no protocol error.

15.12 Time-base restart
-----------------------

Module time restarts at 0 after a reset of clk_ref alone (Section 12). Each
engine sees its sorter's time move backwards, restarts its watermark at 0
and then sends a WMARK below the last one it sent. The merger takes such a
WMARK as the restart of that engine's time base. The first restart of a
round retires every edge-map entry by flipping the map generation, empties
the spill store, ends every blackout and lowers the watermark of every
engine to the new value. Each later engine's own lower WMARK completes the
round for that engine, and a shutter opening closes the round. No union may
be held across a restart, which the drain of the frame that the reset ends
normally gives. A union of the old time base that is still held waits until
the new time passes its last time + W.

The engine must send its lower WMARK before any EDGE or POISON word of the
new time base. An EDGE or POISON below the engine's watermark is still a
protocol error, so an engine that skips its restart WMARK is reported. The
list ``restart`` of the cluster testbench covers a restart under running
engines.
