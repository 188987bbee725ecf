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

## Four-lane ring engine (formal/murphi/ring3.m)

The ring engine as built searches one group of four entries per cycle with
registered lane results, picks each further row in a search cycle of its
own, sends closes through a queue and has no forwarding. ring3.m follows it
cycle by cycle with the same geometry and W = 1. Its verifiers were
generated with `--deadlock-detection stuttering` and run on three threads.

**Staged hit not counted.** The first run stopped after three states.

    invariant "every live hit in exactly one open row or close" failed

A hit is taken from the sorter two or more cycles before it issues, and the
invariant did not allow for it. This was a fault of the model. The hit is
now counted as searching until its issue.

**Held row.** With that fixed, the engine as built failed the check that
no hit is dropped for want of a row while one is held.

    Assertion failed: ring3.m:679.9-680.58: hit dropped for a row while a row is held
    2085 states, 3210 rules fired in 0s.

A hit on the left pixel opens row 0, a time advance of W + 2 ticks pops it
and the close test holds row 0, a second left hit opens row 1, and a right
hit in the same tick finds both rows taken. Row 0 stays held until the
output has passed its close on, for at least ten cycles after the pop, and
the quarantine counts held rows as full. This is MR-7. On the engine it is a
new single hit beside 31 open clusters while a 32nd closes. test-cluster-ring3
fails there in 7 of its 9 held-row runs, with the hit dropped as overload and
the 31 other records flagged overload neighbour.

    FAIL ring3_held_row_w1: record from source 0 matches no model cluster: ... size 1 flags 10
    overload 0 1 0                     (ring3_held_row_w1, 32 records of 33)
    overload 0 22 0                    (ring3_held_rows_jump_w1_stall, 42 records of 64)

The two runs that close 32 rows on a time jump without a stall pass,
because the rows come back as fast as the new hits arrive.

**Wait in the issue stage.** The first fix tried in the model let such a hit
wait in the issue stage. The run could then no longer finish.

    liveness property "run can always finish" violated
    833145 states, 1895687 rules fired in 42s.

Closes are issued only in search cycles, so a hit that holds the issue
stage also holds back the close of the row it waits for. This is MR-8. The
hit now goes back to the search and issues again, which passes with the
held-row check on (ring3-retry).

**Run time.** With five hits the search itself took 65 s on three threads,
but the proof of the liveness property still had 2.9 M constraints left at
about 15,000 per second and would have passed 300 s. A finished run now
starts again, so stuttering detection reports a pipeline that only repeats
its state, as it did for MR-8 in 2,611 states. The five-hit runs leave the
liveness property out, and ring3-finish keeps it at four hits.

**No stale read.** No run found a read that differs from the zero-latency
table. Two rejected schedules show that the check works and where the
margin lies. Gathering the lane results in the cycle of their read puts a
join two cycles after the open (ring3-two-cycle, MB-1 again, MR-9), and
issuing a close in the cycle after its pop reads the row at the edge of its
first write (ring3-close-direct, MB-2 again, MR-10). Both stop at the stale
read assertion within 200 states. Probes with temporary assertions reached
a first read and a drop read one cycle after the row's write (238 and 3,451
states, the drop only with the whole store in one group), an opening of a
row released the cycle before (3,439), a merge read right after a close read
(115,088) and a close read between the reads of a merge (280,769). A close
read or a merge read one cycle after the row's write was not reached in
1.1 M to 1.2 M states.

| Run | Before | After |
|---|---|---|
| ring3, 5 hits, 2 rows, 3 entries, one lane | liveness proof past 300 s | 5,251,231 states, 12,250,745 rules, 72 s, no error |
| ring3-lanes, 5 hits, 3 rows, 4 entries, two lanes | not run | 7,667,695 states, 18,147,457 rules, 130 s, no error |
| ring3-group, 5 hits, 2 rows, 3 entries, three lanes | not run | 5,258,111 states, 12,522,809 rules, 78 s, no error |
| ring3-finish, 4 hits with liveness | not run | 887,071 states, 2,078,317 rules, 42 s, no error |
| ring3-retry, hit without a row retries | deadlock when it waits in the issue stage (MR-8) | 774,991 states, 1,781,941 rules, 33 s, no error |
| ring3-held-row, engine as built | not run | counterexample MR-7 as expected |

The cluster tests were run against the engine's current RTL, copied into the
build folder. test-cluster-mb1, mb2 and mb3 pass, and test-cluster-ring3
fails as above, on that RTL and on the RTL of this checkout alike.

The drop read one cycle after a write had no RTL test, so ring3_drop_margin
was added. Its first version filled the store with single hits and passed
on a copy of the loop whose drop reads see every write a cycle late,
because the reused row's old contents also had one hit. With the store
filled by pairs the same copy fails, while test-cluster-mb1, r10, overload
and ring still pass on it.

    FAIL ring3_drop_margin_w1: chip 0: 3 hits of model clusters missing, 4 counted as overload
    PASS ring3_drop_margin_w1 (16 records, 3 hits dropped)          (engine RTL)

The model leaves out the time jump of 32 ticks or more with its flush, time
restarts, the epoch rule and split pass, the edge-hit lists and node pool,
the watermark scan, the output's close register and the sorter's hold on a
full dropped-hit queue. It lets the divider and merger stall for any number
of cycles but gives an edge row no longer path to the output than any
other. Its largest store has four entries, so the eight-group search of a
full 32-entry store was not modelled, and a drop read one cycle after a
write is reached only with a store of one group.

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

## Engine queue and BLACKOUT (formal/murphi/seam.m)

The message model was changed with the hand-over of the seam-peak case
(runs/top-seam-peak). An engine no longer waits for room in its queue: a
fragment or POISON message that finds the queue full is lost, its hits are
dropped, and the engine sends a BLACKOUT with the latest lost time before
any later watermark. A watermark that finds no room, or a BLACKOUT due, is
sent by a later rule. The merger takes the BLACKOUT as a raise of the
blackout, and no blackout compares the epoch. To keep the runs within 300 s
a run loses at most LOSSES messages, after which its engine waits for room
as before. With LOSSES at 0 the model behaves as before the change.

The runs were made with one verifier thread on a machine whose other users
kept it fully loaded, at about 45,000 states per second.

| Run | Configuration | States | Time | Result |
|---|---|---|---|---|
| seam-chain | 4 + 1 hits, no losses | 4,059,888 | 96 s | no error, same count as before |
| seam-loss | 2 + 1 hits, one loss, no link loss | 4,239,505 | 89 s | no error |
| seam-loss-no-blackout | seam-loss without the BLACKOUT | 2,964,953 | 58 s | record beside a dropped hit (MA-5) |
| seam-no-edge-list | as before | 720,091 | 14 s | record beside a dropped hit (MA-2), as before |
| seam-late-down | as before | 746,134 | 14 s | record beside a lost hit is not flagged (MA-3), as before |
| seam-raised-return | as before | 824,214 | 15 s | cluster split (MA-4), as before |

```
MODEL seam-loss: 4239505 states, 13878441 rules fired in 89s. no error
MODEL seam-loss-no-blackout: 2964953 states, 8637279 rules fired in 58s. Assertion failed: ... record beside a dropped hit
```

Runs that failed or were cut:

| Run | Configuration | Result |
|---|---|---|
| seam-chain, losses unbounded | 4 + 1 hits, every full queue loses | no result in 300 s, 14.9 M states explored, 5.3 M queued |
| seam-chain, watermarks skipped freely | 4 + 1 hits, no losses | no result in 300 s, 12.7 M states explored |
| corner, one loss | 3 + 2 hits, queue of 2 | no result in 300 s, 11.4 M states explored |
| 2 + 2 hits, one loss | queue of 2 | no result in 300 s, 9.7 M states explored |
| 3 + 2 hits, queue of 1 | one loss | deadlock, because a time step needs room for a fragment and a watermark |
| blackout with the epoch compare | 2 + 1 hits, two and three losses | no error, 5.3 M states; the lost hits never straddled the boundary in so small a run |

The epoch compare was therefore taken out of the blackout on the argument
of the specification's Section 15.5, and its directed test is the merger
smoke case "blackout across an epoch", which fails on the merger before
the change. seam-corner, which has the link loss and the corner, was not
repeated, because at this rate it would run past 300 s. The model still
has no merger rate: it cannot show that the queue of 512 words is deep
enough, only that a loss is handled whole.

## make model at 4f4e647 on two threads

`make -j2 model MURPHI_THREADS=2` was run on a clean clone of commit 4f4e647,
two runs side by side with two verifier threads each, and its results are
those of the design review table. It ends with status 2, because four runs
gave no result within 300 s.

| Run | States | Time | Result |
|---|---|---|---|
| seam-corner | 24.6 M explored, 3.4 M queued | 300 s | no result, still exploring |
| seam-chain | 4,059,888 | 53 s | no error |
| seam-no-edge-list | 1,026,549 | 13 s | record beside a dropped hit, as expected |
| seam-late-down | 895,161 | 9 s | record beside a lost hit is not flagged, as expected |
| seam-raised-return | 1,458,616 | 16 s | cluster split over two records, as expected |
| seam-loss | 4,239,505 | 47 s | no error |
| seam-loss-no-blackout | 453,861 | 3 s | record beside a dropped hit, as expected |
| engine | 14.4 M, all explored by 168 s | 300 s | no result, liveness proof cut with 7.4 M constraints left |
| engine-no-forward, -write-forward, -early-mark | 74 to 292 | 0 s | expected error each |
| ring | 14.2 M, all explored by 214 s | 300 s | no result, liveness proof cut with 8.7 M constraints left |
| ring-wrap | 10,822,216 | 202 s | no error |
| ring-origin | 14.2 M, all explored by 225 s | 300 s | no result, liveness proof cut with 8.7 M constraints left |
| six rejected ring rules | 82 to 28,498 | 0 s | expected error each |
| ring3 | 5,251,231 | 141 s | no error |
| ring3-lanes | 7,667,695 | 287 s | no error |
| ring3-group | 5,258,111 | 146 s | no error |
| ring3-finish | 887,071 | 63 s | no error |
| ring3-retry | 774,991 | 55 s | no error |
| four rejected ring3 rules | 135 to 10,283 | 0 s | expected error each (ring3-issue-wait a deadlock) |

```
MODEL ring3-lanes: 7667695 states, 18147457 rules fired in 287s. no error
FAIL murphi-ring: no result within 300 s
```

No assertion or invariant failed in the states that the four cut runs
explored, but a cut run is not a pass. ring3-lanes finished 13 s inside
the limit, so on a busier machine it can be cut too.

## Rerun at d883cb5

`make -j2 model MURPHI_THREADS=2` was run on a clean clone of d883cb5 (43 min
of wall time) at a machine load of about 15 to 25 from other runs. The
models are those of 4f4e647. 25 of the 29 runs gave their expected result,
and four were cut at 300 s. engine now finished in 244 s, and ring3-lanes
was cut with about 6.95 M of its 7.67 M states explored.

| Run | At 4f4e647 | At d883cb5 |
|---|---|---|
| seam-corner | cut, 24.6 M states explored | cut, 28.7 M states explored |
| engine | cut while proving liveness | no error, 14,386,113 states, 244 s |
| ring | cut while proving liveness | cut, 8.7 M constraints left |
| ring-origin | cut while proving liveness | cut, 9.1 M constraints left |
| ring3-lanes | no error, 287 s | cut at about 6.95 M states |
| every other run | expected result | expected result |

```
MODEL engine: 14386113 states, 21312785 rules fired in 244s. no error
FAIL murphi-ring3-lanes: no result within 300 s
```

No assertion or invariant failed in what the cut runs explored, but a cut
run is not a pass.
