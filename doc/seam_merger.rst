.. ============================================================================
.. seam_merger.rst  --  seam merger datasheet
.. ============================================================================

=====================
Seam Merger
=====================

1 Design
========

The seam merger (``seam_merger``) joins the fragments of clusters that cross
chip seams and sends each joined cluster to the centroid divider as one
``cluster_t``. It runs in clk_core at 80 MHz and serves the eight engines
through one sequencer that takes a single stream word at a time. Its rules are
those of the Engine-to-Merger Protocol section of the specification (Section
15), and this datasheet gives the implementation.

The state is split by how it is accessed. The edge map is one block RAM entry
per seam-edge pixel and side of the ten seams, and a spill store of four
registers keeps earlier hits of pixels that fired again. The union table has
63 rows. Each row's root, state and two flags sit in distributed RAM, and its
sums sit in a second block RAM as eight 72-bit words, of which seven hold the
union and the eighth serves as one slot of the fragment buffer. Unions are
merged one word at a time through a single 72-bit adder, so no register holds
a whole union.

Three pieces of work run beside the sequencer so that a noisy seam pixel pair
costs 16 cycles per fragment: a watermark lane takes the WMARK words of every
engine, a fresh or single-union row of a one-hit fragment is written while the
next words arrive, and a union without absorbed rows is released while the
sequencer handles stream words.

2 Ports
=======

The ports are listed below. Every port is in clk_core.

=================  =====  ===================  ==============================================
Port               Dir    Type                 Function
=================  =====  ===================  ==============================================
clk                in     logic                clk_core
rst                in     logic                synchronous reset, active high
join_window        in     [3:0]                W in coarse ticks (JOIN_WINDOW)
frame_start        in     logic                one-cycle pulse at a shutter opening
lost               in     [7:0]                chips whose loss flags the union on out_data
engine_word        in     [7:0][71:0]          stream word of each engine (Section 15.1)
engine_valid       in     [7:0]                word valid, one per engine
engine_ready       out    [7:0]                word taken, one per engine
out_data           out    cluster_t            released union to divider input 8
out_valid          out    logic                out_data valid
out_ready          in     logic                divider takes out_data
overload_add       out    [127:0]              hits dropped in this cycle, 16 bits per chip
protocol_error     out    logic                sticky PROTOCOL_ERROR status
idle               out    logic                nothing held that can lead to a record or drop
=================  =====  ===================  ==============================================

Every ready output is low while rst is high and while the edge map is cleared
after reset (Section 5).

3 Operation
===========

3.1 Stream words
----------------

A registered one-hot grant points at one engine. While the sequencer waits and
no release with absorbed rows is due, ready is raised for that engine when its
word is not a WMARK, and the word is taken into a holding register. After the
first EDGE word of a fragment the grant stays on that engine until FRAG_END. A
word is decoded in the cycle after it is taken and acted on in the one after
that, and the next word is taken in that same cycle unless a lookup or a
commit follows. SUM_X, SUM_Y, SUM_T and FRAG_END need only a kind compare and
are acted on in the cycle after they are taken. An EDGE word takes the next
word when its last lookup is issued, and its lookups drain behind the words
that follow. A commit waits for them.

WMARK words never reach the sequencer outside a fragment. The watermark lane
raises ready for every engine whose head word is a WMARK, in the same cycle,
once the sequencer is done with that engine's last word, also while another
engine's fragment is open. An engine starts a fragment only in the cycle after
its WMARK is taken, so a lane that waited for the fragments of other engines
would hold its fragments back. The WMARK is held for one cycle and then applied. A WMARK below the
engine's watermark is a time-base restart (Section 3.9), applied only while
the sequencer waits. An engine with a held WMARK gives the sequencer no word
until it is applied, so the order of every stream is kept.

The cycle costs of the sequencer measured in simulation with one-hit fragments
are listed below.

====================================  ==============
Work                                  Cycles
====================================  ==============
WMARK                                 0 (lane)
DOWN, SUM_Q                           2
BLACKOUT                              3, then the pass of Section 3.6
SUM_X, SUM_Y, SUM_T, FRAG_END         1
EDGE or POISON                        n + 3, n edge-map reads (3 to 9)
commit of a one-hit fragment          2 to 3, its row written beside the words
release of one union                  0, 10 cycles beside the words
noisy seam pixel pair, per fragment   16
====================================  ==============

A fragment with more than one edge hit, or one that touches two or more
unions, is committed by the sequencer alone as before. A merge of two existing
unions adds 14 union-RAM reads and a 64-cycle sweep (Section 3.3). A release
of a union with absorbed rows is done by the sequencer and adds the same
sweep.

3.2 Lookup
----------

Each EDGE or POISON word reads up to nine edge-map entries: the one or two own
entries of its pixel (a corner pixel sits on a column and a row seam), the
three facing entries across each seam, and at the three four-chip corners the
diagonal pixel of the opposite chip. The entry address is {seam, side,
position}, with seams 0 to 5 for the column seams and 6 to 9 for the row
seams. The entry holds valid, poison, the union row and coarse time bits
[15:0] (the stamp).

The lookup is a pipeline of six stages: item address, RAM read, RAM output
register, compare, root read and root state read. The word's stamp and facing
chips travel with its items. An own entry that is live and not settled is
moved to the spill store, and the hit is then written as a poison entry in
the cycle after its compare, so a pixel that repeats within the fragment
finds its own first hit. The commit rewrites the entry under the union row
and gives a spilled hit of the same fragment the union row too. Only with the
spill store full is the word marked blocked. The row entry of a corner pixel
holds the same hit as its column entry and is never spilled. After the map
items, every spilled entry is read in turn and looked up like a facing entry
when its pixel lies beside the word's pixel on another chip, which costs one
cycle per spilled entry and one more. A facing entry touches the word when the stamps lie within W
and in the same epoch (stamp bits [15:14]). A poison entry, or a row whose
root is DROPPED, poisons the fragment. A touched OPEN root is added to a
64-bit touched mask. A facing entry within W in another epoch sets the split
flag of the fragment and of that root.

An entry is settled when every facing chip of its pixel has a watermark above
its stamp + W. Each engine's watermark stamp less W is formed when its WMARK
is taken, and the eight of them are compared with the entry's stamp in
parallel.

3.3 Commit
----------

At FRAG_END the first matching rule of Section 15.4 is applied. The target of
a new union is the row at the head of a free list, and the target of a merge
is the lowest touched root. The fragment's words are then merged into the
target, and each other touched root is merged into it as a row, in rising
order.

A merge issues one union-RAM read per cycle and writes each result three
cycles later. For a fragment the b operand comes from the fragment registers.
For a row it comes from the absorbed row, read one cycle before the same word
of the target. The times word goes first, so that the difference of the two
first times is known, and the sums word second, which starts the product of
Section 3.4. The st word goes last and also takes every saturation of the
merge into the flags. A new union is written as a fresh row, whose old RAM
contents are replaced by zeros at the RAM output register.

A fragment of one edge hit takes a shorter path. A fresh row is written from
the fragment registers straight into the union RAM, one word per cycle, and a
fragment that touches exactly one union is merged into it through the adder.
Both run beside the stream words. The edge entries come from registers kept
at the edge word, so the sequencer takes the next word after two or three
cycles. The words that read registers a later edge word changes are written
first, and that word waits at its decode until they are.

After the words, every row that named the absorbed root is pointed at the
target by a sweep over the 64 entries of the root table, one per cycle, and
the absorbed root's split flag passes to the target. The fragment's edge hits
are then read back from the fragment buffer and entered under the target row,
three cycles each, while the last writes of the merge complete.

3.4 Union words
---------------

The layout of a union row is given below. A zero guard bit above each summed
field stops its carry, so one adder serves every word and the guard bit gives
the overflow. The adder is cut at bit 51, which no summed field crosses.

=====  ===========================================================================
Word   Fields (bits)
=====  ===========================================================================
0      q [25:0], guard [26], size [42:27], guard [43], member chips [51:44]
1      sx [36:0], guard [37], last edge stamp [53:38], facing chips [61:54]
2      sy [35:0], guard [36], first edge stamp [52:37]
3      st [43:0], guard [44], flags [52:45]
4      t_first [31:0], t_last [63:32]
5      chip_hits of chips 0 to 3, 16 bits each at [15:0], [32:17], [49:34], [66:51]
6      chip_hits of chips 4 to 7, same lanes
7      fragment buffer slot: x, y and stamp of one edge hit [34:0]
=====  ===========================================================================

The sums and chip_hits are added, each sum held at its field maximum with
the saturated flag. Member chips, facing chips and flags are ORed. The first
time and first edge stamp take the minimum, and the last time and last edge
stamp the maximum. All fragments of a union lie in one epoch, so these
compares use only the offset within the epoch (18 bits of a time, 14 bits of
a stamp).

st is kept relative to the union's first time, as in the record. When two
parts merge, the later part's charge times the difference of the first times
is added to the sum of both st values. The product is formed by shift and add,
one bit of the 18-bit difference per cycle, while the other words are merged,
so it costs no cycles unless the difference has more than about ten bits. A
new union and a release need no product.

3.5 Release
-----------

A scan tests the release rule of Section 15.6 on one root at a time. It reads
the root's state from the row table and, for an OPEN or DROPPED root, word 1
of its union row through the union RAM, then compares the last edge stamp + W
with the watermark of every facing chip. The scan runs only in cycles that
change no row (waiting, decoding and dispatching a word, lookups), and a cycle
that may change a row sends it back to read the same root again. A passing root
stays due until the sequencer starts the release, which it may do between any
two stream words, including the words of one fragment. A root that may be
released cannot be touched by the fragment in progress, because the sending
engine's watermark already lies past the root's last edge stamp + W.

An OPEN root is read, flagged and registered at out_data once the previous
record has been taken. Its row, and through a sweep every row under it, returns
to the free list. A DROPPED root is freed the same way without a record. A
root without absorbed rows is released beside the stream words, because words
use neither the union RAM nor the free list. A commit or drop waits for that
release, except a fresh one-hit row, which waits only for the cycle in which
the release frees its row. A release does not start while a row is written
or merged beside the words, because the scan may find that row due before
its last word is written.

The record flags are set as listed below.

==================  =========================================================
Flag                Set when
==================  =========================================================
seam                the union holds fragments of two or more chips
chip link degraded  a chip that holds hits in the union or faces it is set in
                    lost, which the cluster stage forms from the union's last
                    time (specification, Section 9.3)
split               a fragment carried it, or an edge lookup met another epoch
saturated           a fragment carried it, or a merge add saturated
overload neighbour  a fragment carried it
==================  =========================================================

3.6 Poison and blackout
-----------------------

A POISON word is looked up like an EDGE word, every touched union is dropped,
and the hit is entered as poison. A dropped union's chip_hits are sent to
overload_add from words 5 and 6 as they are read, four chips at a time.

A blocked poison, a dropped fragment with a blocked hit, or a BLACKOUT word
sets or raises the blackout of its engine. A BLACKOUT word goes straight to
the raise, without a lookup or a count, because the engine has already
counted the hits it lost. Each blackout is kept as its limit (stamp + W) in
distributed RAM. A raise is followed by a pass over all 64 rows, two cycles
for each row and about four more for each OPEN root, whose words 0 and 2 are
read. The pass drops every OPEN root that holds another chip's fragment with
a first edge stamp at most the limit. The epoch is not compared, because the
hits of one BLACKOUT can lie on both sides of an epoch boundary. An EDGE word
is tested against the blackout of each other engine that has one, one engine
per cycle while its lookups run. Clearing tests one pair of engines per free cycle, so
a round over all blackouts takes 64 such cycles.

3.7 Unexpected words
--------------------

A word outside the order of Section 15.8, or an EDGE or POISON below its
engine's watermark, sets protocol_error. A fragment in progress is
abandoned, with its size counted as overload once SUM_Q has arrived. The hits
that it had already entered stay as poison and no union it touched is dropped.

3.8 Idle
--------

The idle output is registered and is asserted while the merger holds nothing
that can still lead to a record or an overload drop. Every condition in the
table below must hold in the cycle before.

=====================  ===============================================================
Condition              Meaning
=====================  ===============================================================
no union               all 64 rows are on the free list, so no OPEN or DROPPED root
no record              out_valid is low
no fragment            between fragments, and the sequencer waits or decodes or
                       dispatches a WMARK or DOWN word
no word taken          no word other than WMARK or DOWN is taken in that cycle
no blackout            no engine has a blackout
no poison              every poison entry left behind is settled
no spill               the spill store is empty
=====================  ===============================================================

A WMARK or DOWN word never leaves the word steps, so the steady watermarks of
the eight engines keep the merger idle. Any other word clears idle in the
cycle after it is taken rather than a cycle later at its decode, so idle is
never high while the merger works on a word that has already left its engine.

Poison entries are left in the edge map by a dropped fragment, a POISON word,
a fragment lost for want of a free row and a fragment abandoned after a
protocol error. Such an entry still drops a later neighbour until it is
settled (Section 3.2). Only the latest stamp of these entries and the union of
their facing chips are kept, and the poison condition holds once each of
those chips' watermark stamp less W lies above that stamp. It can therefore
hold idle low somewhat longer than the entries themselves need.

4 Storage
=========

The stores and their sizes are listed below.

=================  ==============================  =============  ===============
Store              Contents                        Size           Cell
=================  ==============================  =============  ===============
edge map           valid, generation, row, stamp   5120 x 24      8 block RAMs
spill store        pixel, row, stamp               4 x 41         registers
union words        Section 3.4                     512 x 72       2 block RAMs
root table         root row                        64 x 6         distributed
row table          state, absorbed rows, split     64 x 4         distributed
free list          free rows in order of release   64 x 6         distributed
watermarks         coarse ticks                    8 x 28         registers
held WMARKs        coarse ticks                    8 x 28         registers
watermark stamps   low 16 bits less W              8 x 16         registers
watermark stamps   low 16 bits, for clearing       8 x 16         registers
blackouts          active, limit                   8 x 17         registers, dist.
touched mask       roots touched by a fragment     64             registers
poison left        latest stamp, facing chips      16 + 8         registers
=================  ==============================  =============  ===============

The edge map of the protocol section needs 5120 x 24 = 122,880 bits, which is
7 block RAMs of 18,432 bits by capacity alone. At a depth of 5120 a block RAM
gives 2 bits (8K x 2) in one block, 4 bits in two (4K x 4), 9 bits in three
(2K x 9) or 18 bits in five (1K x 18). The cheapest split of a 24-bit entry
that is read in one access is 18 bits in five blocks and 6 bits in three, so
the map takes 8 block RAMs. Seven would need entries packed across RAM words
and written by read-modify-write. As built, entries 0 to 4095 (seams 0 to 7)
sit in six blocks four bits wide and entries 4096 to 5119 in two more, so a
single two-way select follows the RAMs. The union words need 64 x 7 x 72 = 32,256
bits and a 72-bit port, which is two blocks. The merger therefore needs 10
block RAMs as built and at least 9 by capacity. The budget of 6 block RAMs
cannot be met with the edge map that the protocol section specifies.

The stamp keeps 16 bits. An entry can stay unsettled while a facing engine
holds an open cluster with an older edge hit, which is at most one epoch
(16,384 ticks) plus the sorter lag of 23.5 us (940 ticks). The scrubber clears
settled entries in the read cycles that lookups leave free, at least one for
each word taken, so one pass over 5120 entries takes at most about 56,000
cycles (28,000 ticks) under continuous EDGE traffic. An entry is therefore
compared with watermarks at most about 17,300 ticks below or 28,000 ticks
above its stamp, both within the 32,768 ticks of a modular compare. Stamp
compares take the sign of the difference only, which differs from a strict
compare only at a distance of exactly 32,768 ticks.

3.9 Time-base restart
---------------------

A WMARK below the engine's watermark restarts that engine's time base as
Section 15.12 specifies. The first one of a round flips the generation bit
against which every map entry is compared, so every entry turns empty at once
and the scrubber clears them in its next pass. It also empties the spill
store, ends every blackout and poison left, and lowers every engine's floor to
the new time. The other engines' lower WMARKs only clear their bits of the
round. A second restart must not come before the scrubber has passed every
entry once (at most about 56,000 cycles), or an old entry of the same
generation would become live again.

5 Reset and frame start
=======================

After rst the sequencer writes every edge-map entry to zero, one per cycle,
which takes 5120 cycles (64 us), and only then raises ready. In the first 64
of these cycles it also clears the row tables, fills the free list and
clears the watermarks. Blackouts and the touched mask are cleared by rst.
Watermarks are not cleared at a frame start because module time runs on
across frames and every compare is modular. join_window must not change
while unions or blackouts are held, because each watermark and each blackout
keeps the W with which it was taken or raised.

6 Decisions beyond the protocol
===============================

The protocol section leaves the points below open, and the merger settles them
as stated.

* The seam flag is set only for unions of two or more chips, as in the
  reference model. A single fragment that touched nothing leaves without it.
* Own entries are entered as poison during the lookup and rewritten at commit.
  A pixel that fires twice within one fragment spills its first hit, which
  joins the union at commit.
* Poison is row code 63, so the union table has 63 rows and the entry keeps
  24 bits with the generation bit.
* The watermarks keep 28 bits, and compares use their low 16 bits.
* An abandoned fragment after a protocol error is counted as overload from its
  SUM_Q size, and its entries stay as poison.
* A release may come between the words of a fragment, for the reason given in
  Section 3.5. Without it, a release would need four quiet cycles after a
  commit and steady traffic would hold every union back.
* New unions take rows in the order in which rows were freed, not the lowest
  free row.
* Section 9.3 still describes an unlimited watermark after a lost chip has
  drained. The merger follows Section 15.7, which keeps the ordinary watermark.
* The spill store has four entries, which the re-fired and corner pixels of
  the cluster testbench lists need. A fifth unsettled hit on spilled pixels
  is blocked and dropped whole.

7 Verification
==============

The smoke testbench ``tb/merge_smoke`` runs the cases below in Verilator and
Icarus with W = 4 (``make test-merge-smoke``). Its merger has a spill store of
one entry, so that the third unsettled firing of a pixel is blocked. Each case checks charge, size,
st, t_first, flags and chip_hits of the record, and the overload counts where
the case drops hits.

=====================  ====================================================  ==============
Case                   Stimulus                                              Expected
=====================  ====================================================  ==============
pair                   one-hit fragments at (255, 100) and (256, 101)        one record
lone                   one fragment at (511, 50), nothing beside it          no seam flag
corner                 (255, 255) on chip 0 and (256, 256) on chip 5         one record
poison after fragment  fragment at (256, 150), then POISON at (255, 150)      no record
down                   DOWN and lost of chip 3, fragment of chip 2 at        degraded
                       (767, 20)
chain                  chips 0, 1 and 0 again, three first times             one record
two unions             a two-hit fragment joins two unions of chip 1         one record
earlier fragment       a fragment that starts before the union it joins      re-based st
blackout pass          a third firing is blocked and drops another chip's    own unions kept
                       open union
blackout touch         a word of another chip under the blackout             no record, cleared
engine blackout        a BLACKOUT beside another chip's open union, then a   own union kept, two
                       word of that chip under it                            dropped, cleared
re-fire                a pixel fires again before its first hit settles      first hit joined
epoch end              a pair 4 ticks before an epoch boundary               full product
blackout across an     a BLACKOUT just past an epoch boundary beside a       no record
epoch                  union just before it
protocol error         SUM_Q between fragments                               flag set
=====================  ====================================================  ==============

The same run with every expected charge raised by one must fail
(tests/cases/merge_smoke_wrong_charge.args), and the report check must reject
a log without routing (tests/cases/merge_ooc_unrouted.log). The smoke run ends
with the merger idle, which also checks that every row returned to the free
list.

A second bench (``merge_rate_tb``) sends a noisy seam pixel pair, 40 one-hit
fragments of chips 0 and 1 at (255, 100) and (256, 100), 8 ticks apart, each
followed by its engine's WMARK. It passes when at least 30 unions are released
while the fragments still arrive, each fragment takes at most 16 cycles, and
all 40 records leave with no drop. The same run asking for 41 releases must
fail (tests/cases/merge_rate_strict.args).

A third bench (``merge_random_tb``) sends 400 random steps of fragments with
one to three edge hits, POISON and DOWN words and watermark advances, starting
14 ticks before an epoch boundary, with three seeds and spreads of the hit
positions (20, 60 and 120 pixels). It passes when, for every chip, the hits
released in records plus those counted as overload equal the hits sent, with
no protocol error and the merger idle at the end. The same run with one hit
left out of the count must fail (tests/cases/merge_random_lose.args). This
bench checks the accounting only, not the grouping of hits into records.

The unit testbench with the counterexample tests of Section 15.11 and reset in
mid-traffic is not part of these tests.

8 Implementation
================

``make merge-ooc`` synthesizes the merger alone and places and routes it out
of context on the LFE5U-85F, grade 8, at 80 MHz with seed 1, then checks the
figures against the budget and a routed frequency of 106.7 MHz. The figures
of each run are kept in the out-of-context run record. The merger meets the
80 MHz clock on seed 1 and on four other seeds and the 106.7 MHz margin on
seeds 3 and 4. It misses the margin on seed 1, which the check uses, the LUT
budget of 2,500 and the block RAM budget of 6 (Section 4).
The figures of the last run are listed below.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
routed fmax, seed 1                    102.24 MHz
routed fmax, seeds 2 to 5              102.60, 107.90, 107.85, 84.90 MHz
LUT4                                   6,330
flip-flops                             3,225
block RAMs                             10
multipliers                            0
=====================================  ==========================================

A LUT split has not been traced for the last run. Before the spill store, the
watermark lane and the paths beside the sequencer were added, the 4,073 LUT4
of an earlier run split as follows, by tracing each LUT to the registers that
it feeds, with a carry cell counted as two LUTs and a distributed RAM cell as
six.

=====================================  ==========
Part                                   LUT4
=====================================  ==========
word datapath and product              1,210
edge-map lookup and scrubber           760
input select and grant                 290
watermarks, blackouts, order checks    380
row tables in distributed RAM          240
overload counts                        140
sequencer, release scan, shared        1,060
=====================================  ==========
