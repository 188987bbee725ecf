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

Three stores hold the state. The edge map is one block RAM entry per seam-edge
pixel and side of the ten seams. The union table keeps the state and root of
its 64 rows in registers, and their sums in block RAM. The fragment buffer
holds the edge hits of the fragment being received, so that their entries can
be written under the union row at commit.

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
engine_word        in     [7:0][71:0]          stream word of each engine (Section 15.1)
engine_valid       in     [7:0]                word valid, one per engine
engine_ready       out    [7:0]                word taken, one per engine
out_data           out    cluster_t            released union to divider input 8
out_valid          out    logic                out_data valid
out_ready          in     logic                divider takes out_data
overload_add       out    [127:0]              hits dropped in this cycle, 16 bits per chip
protocol_error     out    logic                sticky PROTOCOL_ERROR status
idle               out    logic                no union held, no word or record pending
=================  =====  ===================  ==============================================

Every ready output is low while rst is high and while the edge map is cleared
after reset (Section 6).

3 Operation
===========

3.1 Stream words
----------------

A registered round-robin grant points at one engine. While the sequencer waits
and no release is due, ready is raised for that engine, and its word is taken
into a holding register. After the first EDGE word of a fragment the grant
stays on that engine until FRAG_END. Words that arrive in an order the protocol
does not allow set protocol_error (Section 3.6).

The sequencer costs the cycles below per word.

==================================  =======================================
Word                                Cycles
==================================  =======================================
WMARK, DOWN, SUM_Q to SUM_T         3
EDGE or POISON                      8 + n, n edge-map reads (3 to 7)
FRAG_END, new union                 11 + 3 per edge hit
FRAG_END, each union merged         12 + bits of the first-time difference
release of one union                12
==================================  =======================================

A one-hit fragment that touches nothing therefore takes about 40 cycles, and
one that joins a union about 60.

3.2 Lookup
----------

Each EDGE or POISON word reads up to nine edge-map entries: the one or two own
entries of its pixel (a corner pixel sits on a column and a row seam), the
three facing entries across each seam, and at the three four-chip corners the
diagonal pixel of the opposite chip. The entry address is
{seam, side, position}, with seams 0 to 5 for the column seams and 6 to 9 for
the row seams. The entry holds valid, poison, the union row and coarse time
bits [15:0] (the stamp).

An own entry that is valid and not settled cannot be entered, and the word is
marked blocked. Otherwise the hit is written at once as a poison entry with its
stamp, so a pixel that repeats within the fragment finds its own first hit. The
commit then rewrites the entry under the union row. A facing entry touches the
word when the stamps lie within W and in the same epoch (stamp bits [15:14]).
A poison entry, or a row whose root is DROPPED, poisons the fragment. A touched
OPEN root is added to a 64-bit touched mask. A facing entry within W in another
epoch sets the split flag of the fragment and of that root.

The edge-map output passes through a second register, so the settled and
window compares start from flip-flops. An entry is settled when every facing
chip of its pixel has a watermark less W above its stamp. The watermarks less
W are registered once per cycle, which can delay a decision by one cycle but
never brings it forward.

3.3 Commit
----------

At FRAG_END the first matching rule of Section 15.4 is applied. A drop counts
the fragment's size for its chip, and each touched union is read, counted from
its chip_hits and set DROPPED. A new union takes the lowest FREE row. A merge
reads the touched roots in rising order into one accumulator and writes it to
the lowest, and every row that named an absorbed root is pointed at the target
in one cycle. Merging adds the sums with saturation and the re-base of Section
5.1, where the product of charge and first-time difference is formed by shift
and add, one bit per cycle. A difference of 2^18 bins or more cannot arise
within one epoch and saturates st. The edge hits of the fragment are then
entered under the target row.

3.4 Release
-----------

A scan visits one row per cycle and tests the release rule of Section 15.6 on
a distributed copy of each row's facing mask and last edge stamp. A result is
kept only from a cycle that changes no row, so it still holds when the
sequencer acts on it between fragments. An OPEN root is read, flagged and
registered at out_data, and every row under it becomes FREE. A DROPPED root
becomes FREE without a record.

The record flags are set as listed below.

==================  =========================================================
Flag                Set when
==================  =========================================================
seam                the union holds fragments of two or more chips
chip link degraded  a chip that holds hits or faces the union has sent DOWN
                    since the last frame_start
split               a fragment carried it, or an edge lookup met another epoch
saturated           a fragment carried it, or a merge add saturated
overload neighbour  a fragment carried it
==================  =========================================================

3.5 Poison and blackout
-----------------------

A POISON word is looked up like an EDGE word, every touched union is dropped,
and the hit is entered as poison. A blocked poison, or a dropped fragment with
a blocked hit, sets or raises the blackout of its engine with the latest
blocked stamp. A raise is followed by a pass over every OPEN root, each read
from block RAM, that drops those holding another chip's fragment with a first
edge stamp at most the blackout stamp plus W in the same epoch. One engine per
cycle is tested for clearing, when every other engine's watermark exceeds the
blackout stamp plus W.

3.6 Unexpected words
--------------------

A word outside the order of Section 15.8, an EDGE or POISON below its engine's
watermark, or a WMARK below it sets protocol_error. A fragment in progress is
abandoned, with its size counted as overload once SUM_Q has arrived. The hits
that it had already entered stay as poison and no union it touched is dropped.
A DOWN word always sets the degraded bit.

4 Storage
=========

The stores and their sizes are listed below.

=================  ===========================  =============  ===========
Store              Contents                     Size           Cell
=================  ===========================  =============  ===========
edge map           valid, poison, row, stamp    5120 x 24      block RAM
union sums         meta and cluster_t, padded   64 x 6 x 72    block RAM
fragment buffer    x, y, stamp                  64 x 35        block RAM
row state, root    state, root, split flag      64 x 9         registers
scan copy          facing mask, last stamp      64 x 24        distributed
watermarks         coarse ticks                 8 x 28         registers
blackouts          active, stamp                8 x 17         registers
=================  ===========================  =============  ===========

The edge map needs 5120 x 24 = 122,880 bits, which is 6.7 block RAMs of
18,432 bits before any layout loss. The union sums need 64 x 407 bits, held as
six 72-bit words per row in two block RAMs. These two stores alone exceed the
budget of 6 block RAMs (Section 8).

The stamp keeps 16 bits. An entry can stay unsettled while a facing engine
holds an open cluster with an older edge hit, which is at most one epoch
(16,384 ticks) plus the sorter lag of 23.5 us (940 ticks). The scrubber clears
settled entries in the read cycles that lookups leave free, at least one for
each word taken, so one pass over 5120 entries takes at most about 56,000
cycles (28,000 ticks) under continuous EDGE traffic. An entry is therefore
compared with watermarks at most about 17,300 ticks below or 28,000 ticks
above its stamp, both within the 32,768 ticks of a modular compare.

5 Reset and frame start
=======================

After rst the sequencer writes every edge-map entry to zero, one per cycle,
which takes 5120 cycles (64 us), and only then raises ready. Watermarks,
degraded bits, blackouts and the union table are cleared by rst.
frame_start clears the degraded bits. Watermarks are not cleared at a frame
start because module time runs on across frames and every compare is modular.

6 Decisions beyond the protocol
===============================

The protocol section leaves the points below open, and the merger settles them
as stated.

* The seam flag is set only for unions of two or more chips, as in the
  reference model. A single fragment that touched nothing leaves without it.
* Own entries are entered as poison during the lookup and rewritten at commit,
  so a pixel that fires twice within one fragment is blocked (step 2 of
  Section 15.4).
* The watermarks keep 28 bits, and compares use their low 16 bits.
* An abandoned fragment after a protocol error is counted as overload from its
  SUM_Q size, and its entries stay as poison.
* Releases wait while a fragment is being received.
* Section 9.3 still describes an unlimited watermark after a lost chip has
  drained. The merger follows Section 15.7, which keeps the ordinary watermark.

7 Verification
==============

The smoke testbench ``tb/merge_smoke`` runs the cases below in Verilator and
Icarus with W = 4 (``make test-merge-smoke``). Each case checks charge, size,
st, t_first, flags and chip_hits of the record.

=====================  ====================================================  ==========
Case                   Stimulus                                              Expected
=====================  ====================================================  ==========
pair                   one-hit fragments at (255, 100) and (256, 101)        one record
lone                   one fragment at (511, 50), nothing beside it          no seam flag
corner                 (255, 255) on chip 0 and (256, 256) on chip 5         one record
poison after fragment  fragment at (256, 150), then POISON at (255, 150)      no record
down                   DOWN of chip 3, fragment of chip 2 at (767, 20)       degraded
chain                  chips 0, 1 and 0 again, three first times             one record
two unions             a two-hit fragment joins two unions of chip 1         one record
protocol error         SUM_Q between fragments                               flag set
=====================  ====================================================  ==========

The same run with every expected charge raised by one must fail
(tests/cases/merge_smoke_wrong_charge.args), and the report check must reject
a log without routing (tests/cases/merge_ooc_unrouted.log). The unit testbench
with the counterexample tests of Section 15.11 and reset in mid-traffic is not
part of this smoke test.

8 Implementation
================

``make merge-ooc`` synthesizes the merger alone and places and routes it
out of context on the LFE5U-85F, grade 8, at 80 MHz, then checks the figures
against the budget and a routed frequency of 106.7 MHz. The figures are kept
in the out-of-context run record.
