# Murphi runs of the seam protocol and the engine pipeline

Both models were checked with rumur v2025.02.02 before the engine and merger RTL
were written. Each verifier was generated with `--deadlock-detection stuck`,
compiled with `gcc -O2 -mcx16 -lpthread` and run on 15 threads under a 300 s
limit. `make model` repeats the final runs. The protocol decisions are in the
specification's Engine-to-Merger Protocol section.

## Seam protocol (formal/murphi/seam.m)

**Poison after a fragment.** The first model, with five hits from one pool and a
three-word queue, failed at once.

    Assertion failed: seam.m:180.11-69: record beside a dropped hit
    30424154 states, 62229845 rules fired in 17s.

Chip 0 dropped a cluster holding an edge hit at tick 0 and posted it. The merger
took chip 1's touching fragment first and entered it as a union, and the later
POISON only marked its own entry. The union left as a one-hit record. The
merger now looks up every POISON word like an edge hit and drops each union it
touches. This is MA-1.

**Run too short.** The next run ended with a hit that never left the store.

    invariant "every hit released or dropped at the end" failed
    381127658 states, 937981276 rules fired in 284s.

A hit at tick 3 leaves only after tick 5, and the run stopped at tick 5. This was
a fault of the model, not of the protocol. The last tick became
LAST_HIT + W + 2 = 6.

**Cut down.** The corrected model did not finish in 300 s (347 M states with
five hits, 251 M with four, both still growing). The cause was hit labels drawn
from one pool, so every interleaving of the two chips relabelled the hits. Each
chip now draws from its own id range, the queue holds two words, the merger
releases at once after each word and the engine sends its watermark with each
time step. The last two remove only delays, which can never let a union leave
earlier. The corner run then finished in 86 s.

**Epoch boundary hides the chain.** The run meant to show second-review case 5
passed (44,814,602 states). A chain of three ticks cannot exist when the epoch
boundary sits at tick 2. A second configuration, seam-chain, has four hits on
chip 0, one on chip 1, no boundary and no link loss.

**Rejected rules.** Each rejected rule is kept as a run that must fail.

| Rule | Counterexample | Found in | Test |
|---|---|---|---|
| only live hits of a dropped cluster are posted | record beside a dropped hit | 680,799 states | MA-2 |
| DOWN sent once the engine has drained | record beside a lost hit is not flagged | 16,394 states | MA-3 |
| unlimited watermark once drained, return at the chip's own time | cluster split over two records | 327,084 states | MA-4 |
| as above, return raised to the latest time of the chips that are up | cluster split: hit joins a released record | 151,823 states | MA-4 |

State counts of the failing runs differ from run to run, because the verifier's
threads race to the first error. The raised-return run stops on either of two
forms of the same split, so both messages now contain the word split.

The late-down run at first stopped on the return split instead of the missing
flag. It now runs with LINK_BACK = 0 so that it shows its own fault. The raised
return still fails because the merger sees the unlimited watermark some words
before it sees the return, and a union leaves in between. The final protocol
keeps the ordinary watermark while a chip is down.

Reachability was probed with temporary invariants on the final model: an active
blackout (reached after 115,190 states), a full union table (238,528 states) and a
chain returning to the same chip (not in seam-corner, reached in seam-chain after
9,649 states).

## Engine pipeline (formal/murphi/engine.m)

The four-stage pipeline with forwarding from S4 and from the history register
passed at the first run (475,138 states). Its two weaker variants failed at once.

    engine-v2: 97 states     Assertion failed: stale read    (no forwarding, MB-1)
    engine-v1: 1,931 states  Assertion failed: stale read    (S4 only, MB-3)

MB-1 is a join two cycles after the row was opened. MB-3 is the second read of a
merge, sampled at the edge that writes the row.

Probes then showed that no close ever met a write in flight and that no hit ever
followed a close, because time moved one tick per item and the last hit came at
tick 2. A time advance of W + 2 ticks was added and the last hit moved to tick 3.
The model still passed (2,636,330 states), and the close probe now reached a close
whose read needed the history register (96 states). With six hits and the
liveness property the run passed (12,541,446 states, 69 s). The S4-only variant
now stops first on the close case, MB-2.

**Watermark ahead of a fragment.** The rule that a WMARK waits while a close is in
the pipeline was first written by hand. It was then put into the model, with the
left pixel on a seam edge and the watermark taken from the rows that the issue
stage sees. Without the hold the model failed.

    engine-early-mark: 661 states  Assertion failed: fragment behind the watermark

The slot that closes a row frees it, so the watermark no longer counts the row's
edge hit while its fragment is still two stages from the output. This is MB-4.
With the hold the full model passed (14,386,113 states, 104 s).

## Ring-store engine (formal/murphi/ring.m)

The restructured engine keeps the live hits in a ring written at the head
and popped at the tail, closes a row when the popped entry is the row's
newest, relabels the entries of merged rows, and takes free rows from a
FIFO. The read-merge-write loop and its forwarding are those of engine.m.
The model was written from that description before the RTL. All ring runs
used `MURPHI_THREADS=3`. Geometry and time follow engine.m, with W = 1.

**Drop beside an expired tail.** The first model let a hit that met a full
ring be quarantined at once. With the full test ahead of the slot's pop,
a hit that arrives with the time step fails the check that no hit is
dropped while the store holds an expired entry.

    ring-full-drop: 996 states    Assertion failed: hit dropped while the store holds an expired entry

A hit now waits, with sort_ready low, while the ring is full and its tail
has expired (MR-1).

**Region entry at the tail.** The close test first compared the row's
newest index with the popped index alone. A dropped row's entries stay in
the ring as region entries, and the row's newest register still names one
of them after the row is freed, so that entry closed a free row.

    ring-region-close: 3,408 states    Assertion failed: close of a row that is not open

A region entry never closes a row (MR-2).

**Relabel by match.** Relabelling only the entries that matched the hit
leaves older entries of a merged row naming a freed row.

    ring-relabel-matched: 25,464 states    invariant "every live entry names an open row that holds its hit" failed

Every entry whose row field equals the merged row is relabelled (MR-3).

**Two frees in a cycle.** Merged rows first went back to the FIFO from the
issue stage and closed rows from the merge stage. A close issued in a slot
followed by a merge of two rows frees both in one cycle.

    ring-free-push: 9,428 states    Assertion failed: two rows pushed into the free FIFO in one cycle

Every row now goes back from the merge stage, when its last read passes it
(MR-4).

**No row while one is held.** A hit that opens a cluster while the FIFO is
empty was quarantined even when a closing row was two stages from being
freed.

    ring-row-drop: 1,472 states    Assertion failed: hit dropped for a row while a row is held

The hit now waits for the held row (MR-6). The model without forwarding
still fails at once (ring-no-forward, 93 states, MB-1 again, listed as
MR-5).

**Close by the written row.** A close test that keeps, for each entry, the
row it was written for and closes that row when it is open and names the
entry's slot as newest needs neither the region bit nor the wrap bit. It
passed as ring-origin with the same state count as ring, because the table
rows still hold the data that tell the two apart. With the open flag
removed it closed a freed row at once (close of a row that is not open).

Probes with temporary invariants reached a ring full after its head had
wrapped (161 states), a region entry expiring at the tail (12,556 states),
a three-row merge (12,522 states), a dropped row with a second one pending
(4,801 states), a close whose read needs the history register (136
states), a close read in S2 beside a merge read in S3 (6,914 states with
four entries) and a hit waiting for the tail (467 states).

The directed cases of these counterexamples are in test-cluster-ring. On
the current register-store engine 26 of its 45 runs pass. The 16 runs that
refill a store of expired entries fail with 3 to 8 hits dropped where 0 to
2 are expected, because the free entry and the full flag are registered
before the entries that expire in the hit's own search are removed, and
each dropped hit then extends the bounding box over the next hits. The
three restart runs fail on the known watermark error after a time restart,
with records and counts correct.

| Run | Before | After |
|---|---|---|
| ring, 6 hits, 3 rows, 4 entries | counterexamples MR-1, MR-2 | 14,155,373 states, 20,147,887 rules, 191 s, no error |
| ring-wrap, 6 hits, 3 rows, 3 entries | not run | 10,822,216 states, 15,362,620 rules, 143 s, no error |
| ring-origin, close by the written row and its open flag | not run | 14,155,373 states, 20,147,887 rules, 205 s, no error |

The same list was run on the restructured engine's first ring version,
which searches the ring four entries per cycle. All 45 runs pass except the
three restart runs, which fail on the same watermark error as the current
engine. Its rate was then measured with the testbench's item trace, one
chip at 15.9 Mhit/s (ccu_gen seed 5, 307 hits), time advances only at hit
ticks and the sorter unpaced. The traffic lasts 1,538 cycles.

| W | Current engine | Four entries a cycle |
|---|---|---|
| 1 | 784 cycles | 1,120 cycles |
| 4 | 784 cycles | 1,255 cycles |
| 15 | 784 cycles | 1,561 cycles |

At W = 15 the scan leaves no margin at the link peak (RS-3). The traffic
also holds 36 live entries at its peak, and both engines drop 8 hits whole
(RS-4).

The ring model leaves out a time restart, since its ticks never go back.
The directed restart cases cover it. It also leaves out the epoch rule,
the edge-hit lists, the watermark scan as the RTL builds it (the model
takes every live edge hit) and output back-pressure, like engine.m.

## Results

| Run | Before | After |
|---|---|---|
| seam-corner | error after 30.4 M states (MA-1) | 67,944,338 states, 198,937,653 rules, 100 s, no error |
| seam-chain | not run | 4,059,888 states, 10,605,368 rules, 5 s, no error |
| engine | 475,138 states, 5 hits, no close after a write | 14,386,113 states, 21,312,785 rules, 104 s, no error |

## Not checked

The message model has two chips at one corner pixel and no third engine. It
abstracts the sums to the charge, leaves out the split and saturated flags, the
word order inside a fragment, per-pixel edge-map depth, the scrubber and the
shutter. The pipeline model has no edge-hit list storage, fragment word order or
epoch rule, and its output never stalls. The union table and edge map sizes of the
specification were not checked against the merger's EBR estimate.
