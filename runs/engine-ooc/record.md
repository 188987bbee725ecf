# engine-ooc  --  cluster engine out-of-context timing

The read-merge-write loop (`engine_rmw`) and the whole engine (`cluster_engine`, CHIP 0) were
synthesized with `synth_ecp5 -nowidelut` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 107`. The aim is 107 MHz,
a third above clk_core. `make engine-ooc` repeats the final runs on the committed seed.

## Loop

The loop met the aim from the first run and stayed there. In runs 1 and 2 its worst path started
at the block RAM output, which has no output register, and passed the two-level forwarding
multiplexer into the S2 register. The merge stage itself is shorter, because the charge-weighted
time is kept against the start of the epoch and needs no multiply in the loop.

Run 3 writes the table from the merge result at the edge that loads S4 instead of from S4. The
history register and one level of the forwarding multiplexer went away (216 LUT4 and 216 flip-flops
fewer), and the worst path is now the adders into the RAM data input.

```
Info:   clk-to-q  0.40  0.40 Source fetched_row_TRELLIS_FF_Q_200.Q
...
Info:      setup  0.18  6.40 Source table_ram.0.0.DIA0
Info: 2.62 ns logic, 3.77 ns routing
Info: Max frequency for clock 'clk': 156.27 MHz (PASS at 107.00 MHz)
```

```
Info:   clk-to-q  4.10  4.10 Source table_ram.0.0.DOA14
Info:    routing  1.70  5.80 Net read_data[14] (28,22) -> (28,3)
...
Info:      setup  0.00  7.05 Source fetched_row_TRELLIS_FF_Q_134.DI
Info: 4.46 ns logic, 2.59 ns routing
Info: Max frequency for clock 'clk': 141.88 MHz (PASS at 107.00 MHz)
```

| Loop run | Change | LUT4 | CCU2C | DP16KD | MULT18X18D | Fmax, seed 1 / 2 / 3 |
|---|---|---|---|---|---|---|
| 1 | first version, hit and open rows through a result multiplexer | 913 | 102 | 6 | 3 | 145.20 / - / - MHz |
| 2 | accumulator preloaded with the hit, one merge form | 782 | 102 | 6 | 3 | 141.88 / 142.65 / 144.99 MHz |
| 3 | table written from the merge result, S4 the only forwarding source | 566 | 102 | 6 | 3 | 156.27 / 152.51 / 155.26 MHz |

## Engine

The first engine run missed even clk_core by a wide margin. Its issue stage chained the parallel
search, a priority encoder, the row of the chosen entry, the 32 row compares of the relabel and
the write of the row list into one cycle, and the placer spread that cone over much of the die.
Each later run took one link out of that chain without changing the two cycles per hit.

```
run 1   Info: 6.50 ns logic, 20.96 ns routing     ERROR: Max frequency for clock 'clk': 36.42 MHz
run 11  Info: 3.05 ns logic, 8.21 ns routing      ERROR: Max frequency for clock 'clk': 88.83 MHz (FAIL at 107.00 MHz)
```

| Engine run | Change | Worst path | Fmax |
|---|---|---|---|
| 1 | one issue cycle holding search and decisions | FIFO flag, search, encoder chain, list RAM write, 27.5 ns | 36.42 MHz |
| 2 | search and issue in separate cycles, vectors registered between | phase, encoder chain, close push, list write, 22.2 ns | 45.07 MHz |
| 3 | one-hot lowest entry on a carry chain, expiry picked a cycle ahead, list joins a cycle after the merge read, last flag from the next phase | phase, carry chain, row select, list write, 19.1 ns | 52.50 MHz |
| 4 | selections held in one-hot registers, new edge node joined a cycle after the issue | row select, relabel compares, close push into the queue, 14.7 ns | 67.90 MHz |
| 5 | close test a cycle after the expiry | row select, compares, pending carry chain, 13.6 ns | 73.64 MHz |
| 6 | matches loaded straight into the pending set, close test two cycles after the expiry | store row field, row select, relabel compares, 11.9 ns | 83.75 / 82.20 / 83.17 MHz |
| 7 | row flags by set and clear masks (443 LUT4 fewer) | store full flag, quarantine, target decoder, flag masks, 13.6 ns | 73.30 / 76.91 / 76.94 MHz |
| 8 | free entry, free row and full flags registered in the search cycle | row select, decoder, flag masks, 12.2 ns | 81.98 / 85.32 / 89.79 MHz |
| 9 | flags of selected rows changed a cycle late from registered masks | row select, decoder, dropped-row queue write enable, 11.9 ns | 86.03 / 83.84 / 87.10 MHz |
| 10 | relabel and dropped-row queue push a cycle late | three paths near 11.6 ns | 86.88 / 86.07 / 86.28 MHz |
| 11 | watermark scan over rows with edge hits only, due watermark ahead of fragments | row select to the late flag masks, 11.1 to 11.6 ns | 90.04 / 88.83 / 86.50 MHz |
| 12 | one 6-bit time subtraction per entry, pixels against the hit less one | row select to the late flag masks, 12.1 ns | 82.74 / - / - MHz |
| 17 | late row flag changes kept as a row number and change bits | watermark due test to the walk start; time step to the pending entry | 87.06 / 91.84 / 87.04 MHz |
| 18 | one list read port for issue, output and scan | selected row through the list port into the scan compare, 14.9 ns | 67.19 / 68.76 / 67.72 MHz |
| 19 | scan read registered before its compare | time step through the search to the pending entry, 11.6 to 12.1 ns | 86.01 / 82.89 / 85.09 MHz |
| 20 | a time jump clears the search results at their registers | due test to the walk start; selection loop | 95.00 / 95.31 / 91.86 MHz |
| 21 | watermark due test registered | selection loop, 10.3 to 11.2 ns | 96.63 / 89.86 / 89.73 MHz |

Run 7 shows that the masks alone put the store-full flag and the target decoder in front of every
flag register, which run 8 took back out by registering the flags the issue needs.

Run 11 was made for the merger rather than for timing. The cluster testbench showed merger drops
when a seam pixel fires again a few ticks after its first cluster, because the facing engine's
watermark came late, and the full 32-row scan was part of that delay. The engine meets clk_core on
all three seeds of run 11, with 8.1 % to 12.6 % of margin, and misses the 107 MHz aim. The
remaining paths of runs 10 and 11 are listed below, and more than 70 % of each is routing.

```
run 10 seed 2  entry_row -> select_row -> select_mates -> lowest -> pending_first  11.62 ns, 8.35 ns routing
run 10 seed 3  scan_index -> list RAM -> two earlier() compares -> scan_min        11.59 ns, 8.35 ns routing
run 11 seed 1  entry_row -> select_row -> select_mask -> late_over_set (LSR)       11.11 ns, 8.44 ns routing
run 11 seed 2  watermark -> due test -> fragment start -> node RAM address         11.26 ns, 8.21 ns routing
```

The flag path, the scan and the due test can be registered once more without changing behaviour.
The pending path is the merge loop itself, from the selected entry through its row and the 32 row
compares to the next selected entry, and it needs the selected row held in a register beside the
one-hot entry.

## Logic reduction, runs 12 to 21

Run 11 was four times over the budget of 2,200 LUTs. Runs 12 to 21 took out logic that the
function does not need, without changing a size or a port. Every committed state passed the
smoke test and the cluster testbench with the same 72 runs passing and the same five seam re-fire
runs failing. The count below is TRELLIS_COMB after
nextpnr packing (`--pack-only`), which is what the budget is held against. Runs 13 to 16 were
synthesized only.

| Run | Change | TRELLIS_COMB |
|---|---|---|
| 11 | starting point | 8,832 |
| 12 | per entry one 6-bit subtraction of its time from the item tick less W + 1, read modulo 64, instead of an age, two compares and two 9-bit pixel subtractions | 8,128 |
| 13 | relabel and new entry write one shared row value, so each entry's row field has an enable instead of a multiplexer | 7,971 |
| 14 | table written from the merge result, history register removed (loop run 3) | 7,702 |
| 15 | quarantine box keeps its low edges less one and finds the time since its last hit once per item | 7,568 |
| 16 | each entry keeps pair and shifted-pair numbers of x and y, so adjacency is two equalities per axis | 7,212 |
| 17 | late row flag changes as a row number and change bits | 7,205 |
| 18 | one read port on the row lists instead of three | 6,942 |
| 19 | scan read registered | 6,913 |
| 20, 21 | time jump at the registers, due test registered | 6,928 |

The search was the largest single item. Its per-entry age compares and nine-bit pixel
subtractions took 545 CCU2C, and the two equalities per axis of run 16 need no adder at all. The
row lists had three copies of the distributed RAM, one per read port. The issue reads them only
in issue and merge cycles, so the output now starts a list walk in a search cycle and the scan
takes the search cycles that the output leaves free, and 32 of the 77 RAM cells went away.

Run 18 fell to 67 MHz, because the timer followed the selected row through the shared port into
the scan's 28-bit compare, a path that the phase never enables. Run 19 registered the scan's
read and was back at 83 to 86 MHz. Run 20 took the 28-bit time step out of every entry's
neighbour test, and run 21 took the due test out of the output decisions.

```
run 18 seed 1  pending_first -> select_row -> list_read_row -> list RAM -> scan compare -> scan_min  14.9 ns
run 21 seed 3  pending_first -> select_row -> select_mates -> lowest -> pending_first              11.2 ns
Info: 3.40 ns logic, 7.74 ns routing
```

The resources before and after are listed below, against the budget of one engine.

| Resource | Run 1 | Run 11 | Run 21 | Budget |
|---|---|---|---|---|
| LUT4 (yosys) | 5,411 | 5,656 | 5,272 | |
| CCU2C (yosys) | 921 | 1,004 | 534 | |
| TRELLIS_COMB (nextpnr) | 8,517 | 8,832 | 6,928 | 2,200 LUTs |
| TRELLIS_FF | 3,912 | 4,458 | 4,568 | |
| DP16KD | 8 | 8 | 8 | 7 |
| MULT18X18D | 5 | 5 | 5 | 8 |
| TRELLIS_DPR16X4 | 77 | 77 | 45 | |

A run that moved the lowest pending entry from a register into the selection path (a carry
chain on the pending set) saved 102 COMB but fell to 73.7 to 76.7 MHz, and was not kept.

Synthesizing run 21 with 16 store entries (5,495) and with 16 rows (5,963) puts 90 COMB on each
store entry and 60 on each row, and removing the list writes takes away 800. Removing the time
test and the pixel test of run 15 one at a time took away 411 and 1,029, and run 16 cut the pixel
test by 356, so about 34 of the 90 per entry are the search. The rest is the selection, relabel,
close test, expiry and free-entry logic. The search of 32 entries and the loop alone come to
about 1,900.

## Not met or not checked

The engine uses 6,928 TRELLIS_COMB against its budget of 2,200, about three times over, so eight
engines (about 55,400) still do not fit beside the other units. The 32-entry store searched in one
cycle and the 210-bit loop already take about 1,900 of the budget, so the budget needs another
structure, for example a store searched over two cycles at a lower hit rate than the
specification's 40 Mhit/s, or fewer entries than the specification's Section 14.3 sizes. Neither
was tried. The engine uses one block RAM more than its budget. It misses the 107 MHz aim on every
seed, with 12 % to 21 % of margin on clk_core. Grade 7 was not run. The out-of-context runs give
no figure for the paths into and out of the engine, which the top-level run must cover. `make
engine-ooc` fails while the engine misses 107 MHz, as intended.

`make synth pack` on the repository with run 21 and the other units as they stood gave the lines
below, so the device is still 14 % over, and the eight engines are 55,400 of the 96,100.

```
Info: 	              DP16KD:     125/    208    60%
Info: 	          MULT18X18D:      58/    156    37%
Info: 	        TRELLIS_COMB:   96096/  83640   114%
```

## Third attempt

Runs 12 to 21 showed that the structure itself sets the size: 32 store entries searched in
parallel, each with its own expiry test, dead flag, pick chain and free-entry encoder, and row
flags moved by set and clear masks from six decoders. The third attempt keeps the ports, the
merger words, the sums and the loop's merge stage, and replaces the store.

The live-hit store is now a ring in arrival order. Its pixel and time fields sit in four banks
of distributed RAM, entry k in bank k mod 4, so one read of the four banks gives a group of
four consecutive entries. A hit is compared with one group per cycle, from the group of the
tail to the group of the newest entry, with a 6-bit time difference and two 8-bit pixel
differences per lane. The lane results are registered and gathered over the 32 entries a cycle
later, and the first match in scan order is kept one-hot for the issue. Entries leave from the
tail. The two oldest entries' ticks are read from an even and an odd bank, so the search knows
in the same cycle whether more pops are due, and the issue waits until they are done. A jump
of 32 ticks or more flushes every older entry. Each row keeps the index of its newest entry in
distributed RAM, and a row closes when the entry that leaves the tail is that newest one. This
replaces the expiry test, dead flag, pick chain and free-entry encoder of every entry, and the
32 row compares of the old close test.

The rows of entries from the other epoch get their split flag in a pass after the hit, like a
merge pass, instead of a split bit per entry that was moved to the row at expiry. Each further
row of a hit is picked in a search cycle of its own, which takes the priority chain out of the
select, compare and relabel path. The loop lost its forwarding, because the issue now puts at
least three cycles between the last access of one hit and the first of the next, and the empty
row that an opening merges with comes from the synchronous reset of the RAM's read register
(rows are kept exclusive-or the empty row). The output takes its capture stage from the loop's
close register and the divider port from its held stage, and forms the re-base product while
the close waits in capture. Closes therefore leave the issue stage at most every third cycle.
The watermark scan has one compare, and the quarantine box keeps six bits of its last tick. A
dropped edge hit waits in one register for its POISON word instead of a four-deep queue in
distributed RAM, because no item is taken while it waits.

Three parts of the intended direction were measured and not taken. A free-row FIFO would need
two pushes in a cycle (rows freed by the selection and rows released by the output), and the
priority encoder over the free mask that it would replace costs 65 COMB (synthesis with the
encoder stubbed out). The row flags stay as vectors because the overload flag is set on every
open row at once while a region is active and the watermark scan takes a snapshot of the rows
with edge hits. Reading the list port a cycle after the issue, from registered row numbers,
cost 103 LUT4 and gave 96.5 to 97.2 MHz on seeds 1 to 3, so it was not kept. Handing walked
edge lists back whole as a chain threaded through their own next pointers would free the
eighth block RAM, but the read ahead of the chain head needs a port. Taking the walk's port
broke the rule that a fragment's words follow each other without a gap, and a read on the
write port's address made yosys keep a second block RAM (8 DP16KD, 135 LUT4 more), so the
free-node FIFO stays.

```
Info: 	              DP16KD:       8/    208     3%
Info: 	          MULT18X18D:       5/    156     3%
Info: 	          TRELLIS_FF:    2492/  83640     2%
Info: 	        TRELLIS_COMB:    5246/  83640     6%
Info: 2.52 ns logic, 6.99 ns routing
ERROR: Max frequency for clock 'clk': 105.22 MHz (FAIL at 107.00 MHz)
```

The first version compared the item straight from the sorter port through the lanes into the
one-hot first match in one cycle and reached 58.43 MHz (`take -> base -> lane -> near ->
first`, 15.0 ns, 11.57 ns of it routing). Registering the lane results added a cycle to every
hit. The worst paths of the final runs go from the tail pointer through a bank read into a lane
result (seed 1), from the pending set through the search handshake into the watermark scan
(seed 2) and from the selection through the list port into the target's list (seed 3), each
9.5 to 9.7 ns with about 73 % routing.

The placement of seed 1 is drawn in placement.png (`make engine-placement`): the loop in red,
the output in green, the scan lanes in yellow, the selection in blue, the row flags in orange,
the row lists in purple and the watermark scan in cyan.

The table gives run 21 and the committed state (`make engine-ooc`, seeds 2 and 3 from the same
netlist).

| Resource | Run 21 | Third attempt | Target |
|---|---|---|---|
| LUT4 (yosys) | 5,272 | 3,798 | |
| CCU2C (yosys) | 534 | 411 | |
| TRELLIS_DPR16X4 | 45 | 66 | |
| TRELLIS_COMB (nextpnr) | 6,928 | 5,246 | 2,200 |
| TRELLIS_FF | 4,568 | 2,492 | 2,500 |
| DP16KD | 8 | 8 | 7 |
| MULT18X18D | 5 | 5 | 8 |
| Engine Fmax, seed 1 / 2 / 3 | 96.63 / 89.86 / 89.73 MHz | 105.22 / 103.16 / 104.71 MHz | 107 MHz |
| Loop LUT4 and CCU2C | 566 and 102 | 367 and 102 | |
| Loop TRELLIS_COMB | 770 | 601 | |
| Loop Fmax, seed 1 / 2 / 3 | 156.27 / 152.51 / 155.26 MHz | 159.90 / 147.54 / 159.87 MHz | 107 MHz |

### Pixel test at the block ends

The first committed states compared pixels with an 8-bit difference, which wraps, so column 0
of the chip's block looked adjacent to column 255 and row 0 to row 255. No directed case put
hits on both ends of a row or column at once. `make cluster-fuzz` found it: seed 44 (W = 15,
36 Mhit/s, corners 0.04) gave one merger record of two corner clusters 256 pixels apart.

```
FAIL fuzz_44: record from source 8 matches no model cluster: x 40566/64 y 16376/64 t 139761/16
charge 591 size 8 flags 01 chip_hits [0, 1, 2, 1, 0, 1, 2, 1]
```

The difference is now nine bits wide. The smoke test has a block-ends case
(tests/cases/engine_smoke_ends.stim), which fails on the 8-bit test with three records that
match no cluster and passes on the 9-bit one.

### Rate

The rate is lower than the 40 Mhit/s of runs 1 to 21, for timing and for size. A hit
takes three cycles when the live entries fit in one group (take and compare, gather, issue),
one cycle more for each further group, and two cycles more for each further merged or dropped
cluster. With L live hits at a random alignment the scan spans (L + 3) / 4 groups on average.
The link peak of 16 Mhit/s leaves five cycles per hit at 80 MHz.

| W | Live hits at the link peak | Cycles per hit | Capacity | Against the link peak | Extra merges per hit covered |
|---|---|---|---|---|---|
| 4 | 2.4 | 3.35 | 23.9 Mhit/s | 1.49 | 0.82 |
| 15 | 6.8 | 4.45 | 18.0 Mhit/s | 1.12 | 0.27 |

At the default W = 4 the margin is half the link peak. At W = 15 it is 12 %, enough for one
extra merged cluster in about four hits, and short excesses wait in the sorter's pool. Eight
lanes instead of four would bring W = 15 to about 21.6 Mhit/s for an estimated 260 COMB more
(not built).

### Not met or not checked

The engine is 5,246 TRELLIS_COMB against its budget of 2,200, 2.4 times over, so eight engines
take about 42,000. `make synth pack` of the whole repository at the committed state packs the
device at 99.2 % of its logic cells, which leaves no room for placement.

```
Info: 	              DP16KD:     125/    208    60%
Info: 	          MULT18X18D:      58/    156    37%
Info: 	          TRELLIS_FF:   62116/  83640    74%
Info: 	        TRELLIS_COMB:   82989/  83640    99%
```

What remains of the engine is spread over the loop (601), the output (about 540 before
packing), the 626 cells that packing adds for the 66 distributed RAMs and their write ports,
the four scan lanes, the per-entry gather, select and relabel logic, the row flags, the row
lists and the watermark scan, and no single part would close the gap.

The engine misses 107 MHz on every seed. It uses eight block RAMs against seven, the eighth
being the free edge-node FIFO, whose 256 entries would cost 32 distributed RAMs instead.
Grade 7 was not run. The out-of-context runs give no figure for the paths into and out of the
engine. `make engine-ooc` fails while the engine misses 107 MHz, as intended.

Every committed RTL state passed test-engine-smoke and the cluster lists with the same failing runs
as before (r5_epoch_seam_repeat, r8_pixel_twice_seam, seam_reuse_8, seam_reuse_20,
time_restart). random_corners, which failed before, now passes, so test-cluster-traffic passes
although it is listed as a known failure. The directed ring cases written from the pipeline
model (test-cluster-ring, 45 runs, not yet in this branch) were run against the engine in a
copy of the repository: 42 pass, and the three restart runs fail on the merger's protocol
error, as time_restart does. `make cluster-fuzz` (48 seeds) passes 38 seeds against 37 before
the third attempt. Every failing seed misses seam clusters that the merger dropped and counted,
and they are a subset of the seeds that failed before. The top-level scenarios (test-top-*)
pass but for test-top-reset-ref, a known failure, which reports the same ten problems as
before the third attempt.

## Fixes and device fit

### Held row (MR-7)

A closing row stays held from its close test until the output has passed
the close on, at least nine cycles and longer while the divider or the
merger stalls. The issue treated a table with every row open or held as
full and quarantined a hit that needed a new row. A hit that opens a
cluster while no row is free, and some row is held or a removal in the
cycle before may close one, now returns to the search and is issued again.
Closes are taken only in search cycles, so the hit alternates between a
search and an issue cycle until a row comes back. A table with every row
open and none on its way back is still full.

```
before  FAIL ring3_held_row_w1: record from source 0 matches no model cluster: x 672/64 y 1312/64 ... flags 10
after   PASS ring3_held_row_w1 (33 records, 0 hits dropped)
after   PASS ring3_held_rows_jump_w1_stall (64 records, 0 hits dropped)
```

Seven of the nine runs of test-cluster-ring3 pass. The two
ring3_held_row_pair runs still fail. Their second new hit comes at a tick
when 31 fillers and the first new hit are live, so the 32-entry store is
full and the specification's Section 9.4 quarantines it, while the case
expects 34 records. The expectation, not the engine, needs a change.

### Top-level peak

The stimulus of test-top-peak was run through the cluster testbench, whose
engines and merger see the sorted streams without the link and the record
path. The engine before the fix dropped 190 of 2,644 hits as overload
(1,702 with the sorter unpaced), every drop a whole cluster. The fixed
engine drops none and gives all 668 model records, paced and unpaced.

On the current main the subset comparison of test-top-peak passes with the
engine before and after the fix (225 and 741 record lines in the DUT file),
and the test fails on a calibration check that does not involve the engine.
The record reported earlier, a chip-4 part of a seam union with no seam
flag, was therefore not reproduced, and its mechanism was not isolated.
The overload that fed it no longer occurs on this stimulus.

```
error: chip 5: measured delay 2 fine bins, path 3.01 (at 364.600 us)
frame 0: subset comparison passes
FAIL test-top-peak: 1 problem(s)
```

test-cluster-restart passed before and after, so the restart watermark
needed no change.

### Logic cells

The device packs at 99 % of its logic cells, and logic cells rather than
flip-flops or block RAM are short. Each of the engine's distributed RAMs
costs six cells, so RAMs whose reads can wait a cycle went into block RAM.
The row lists are read a cycle after their row is named, and every user
already registered the read. The join of a merged list moved a cycle later,
from a register, which keeps the list RAM's 4.1 ns output off the time
compare that precedes its own write. The close and dropped-row queues have
registered reads and went into block RAM unchanged. The pixel test became
a pair equality and an equality with the one neighbour outside the pair,
formed once on the probe side, which replaces the eight carry chains of the
lanes by two on the probe side.

The counts are listed below. Every state was synthesized with the flow of
`make engine-ooc`. Counts of the same RTL moved by up to 60 cells between
small unrelated edits, because the logic mapping is not stable, so only
differences well above that are taken as real.

| State | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB | FF | DP16KD | Fmax, seed 1 / 2 / 3 |
|---|---|---|---|---|---|---|---|
| Third attempt, as recorded | 3,798 | 411 | 66 | 5,246 | 2,492 | 8 | 105.22 / 103.16 / 104.71 MHz |
| Third attempt with the held-row fix | 3,839 | 411 | 66 | 5,287 | 2,493 | 8 | |
| Row lists in block RAM | 3,751 | 411 | 42 | 5,055 | 2,468 | 10 | 103.51 / 103.75 / 100.75 MHz |
| Queues in block RAM | 3,786 | 411 | 34 | 5,042 | 2,458 | 12 | 101.95 / 102.63 / 104.03 MHz |
| Pixel test without carry chains | 3,809 | 391 | 34 | 5,009 | 2,458 | 12 | 104.56 / 103.22 / 101.56 MHz |

The first list version fed the merged list's time compare straight from
the RAM output and fell to 95.8 to 99.8 MHz. The held-row test first used
the selection's any-match signal and put it in front of the store's write
enables (98.5 MHz). Both were registered before the figures above.

```
Info: 	              DP16KD:      12/    208     5%
Info: 	          MULT18X18D:       5/    156     3%
Info: 	          TRELLIS_FF:    2458/  83640     2%
Info: 	        TRELLIS_COMB:    5009/  83640     5%
Info: 2.48 ns logic, 7.20 ns routing
ERROR: Max frequency for clock 'clk': 103.22 MHz (FAIL at 107.00 MHz)
```

Three further steps were measured and not kept.

* The four store lanes in block RAM, read a cycle ahead at the next
  group, with a hit written at the head in the last cycles of its search:
  4,869 to 4,951 cells with 16 block RAMs, 100.1 to 104.0 MHz once the read
  address no longer waited for the removal. test-cluster-overload then
  failed in burst_seam_3. The engine's words were those of the passing run,
  three cycles later, yet the merger emitted the one-hit union as a record
  with charge 0 and size 0. The fault lies in the merger's handling of that
  timing and is not fixed here.
* The split flag in the table row, set by a split access of the loop,
  saved 6 cells.
* The newest-entry indices in block RAM put the RAM output in front of the
  close test and the row flags (77.7 to 81.3 MHz).

### Top-level scenarios

All sixteen top-level scenarios were run on the final state. Fifteen fail
on the calibration check quoted above, and test-top-drift passes. The
record comparisons pass in every scenario but three. test-top-reset-sys
(one extra record in frame 0) and test-top-reset-word-right (a held word)
fail the same way with the engine before this work. test-top-reset-rx0
fails its exact comparison in frame 1, which passes with the engine of the
held-row fix alone. There the merger sends the one-hit seam union that the
earlier run gives as record 3ca03fe000506d9000110100 with charge 0 and size
0, so the host reads it as a marker and places the later records outside
the frame. The engine's words for that fragment are well formed. The same
empty union appeared in burst_seam_3 with the store lanes in block RAM
(above), so the merger loses the charge and size of a fragment under some
word timings, and the one-cycle later list walk of this engine meets that
timing in test-top-reset-rx0.

```
frame 1 (exact): outside every frame: record 1b55359500517d6200f40300 (x 109.3281 y 214.3281 ...)
marker ffffffff00506d9000000000
```

### Not met or not checked

The engine is 5,009 cells against the aim of 4,300 and the budget of 2,200,
so eight engines take about 40,100, about 1,900 fewer than before.
`make synth pack` of the whole tree at the final state gives the lines
below. The tree also holds the other units' latest work, so the drop from
82,989 is not the engine's alone. At 95 % the device may still be too full
to place, which was not tried.

```
Info: 	              DP16KD:     157/    208    75%
Info: 	          MULT18X18D:      58/    156    37%
Info: 	          TRELLIS_FF:   59194/  83640    70%
Info: 	        TRELLIS_COMB:   79389/  83640    94%
```

The engine uses 12 block RAMs against its estimate of 7, 32 more on the
device than before. It misses 107 MHz on every seed and meets
clk_core with 27 % to 31 % of margin. The loop was not changed and keeps
its figures of the third attempt. Grade 7 was not run.

## Sweep of a wrapped ring

### Cause

The sweep ran from the tail's group to the newest entry's group, taken
from head - 1, and treated only a full store as a ring that wraps. A
store of 31 entries from a tail at offset 2 or 3 in its group, or of 30
from offset 3, also ends in the tail's own group. The take cycle then saw
its group equal to the last one and ended the sweep after four entries,
so the hit missed its cluster and opened a row of its own.

test-top-store-full shows it directly. The 31st or 32nd entry of a store
filled by two 16-hit blocks split off its block on the six chips whose
tail offset allowed it. test-top-overload-engines had the same cause. The
split-off hit did not touch the hit that joined the blocks, so when the
full store dropped both blocks the small row survived and left as a
single-hit record, and the overload count fell short by its size.

```
store-full, before       frame 0: record 19e03f600041443000450100 (x 103.5000 y 253.5000 ... size 1 ...): 1 in ...dut.rec, 0 in ...model.rec
overload-engines, before frame 0: record 1a203e6000414470004b0100 (x 104.5000 y 249.5000 ... size 1 ...): 1 in ...dut.rec, 0 in ...model.rec
```

### Fix

A register marks a ring that has wrapped into the tail's group. An insert
below the tail in the tail's group sets it, and a removal that moves the
tail to the start of a group clears it. A wrapped sweep ends at the group
before the tail's. The first version formed the same condition from
head - tail in the take cycle, which cost 69 cells and about 7 MHz on
seeds 1 and 2, so it was replaced. For the register a simulation check compared
it with the subtraction in every cycle, over every cluster list, the two
top-level stimuli run through the cluster testbench and 48 fuzz seeds. It
found no difference and was removed before the commit.

The new list test-cluster-wrap (24 runs, W = 1, 4 and 15, paced and at the
full rate) stores 30 or 31 entries from tail offsets 2 and 3. A hit must
join a cluster in the next group, and a later hit that finds the store full
must drop that cluster whole. Every run fails on the engine before the fix.

```
before  FAIL wrap_drop_2_31_w4: record from source 0 matches no model cluster: x 12896/64 y 6432/64 ... size 1 flags 10
after   PASS wrap_drop_2_31_w4 (32 records, 3 hits dropped)
```

All nineteen top-level scenarios pass on the committed state, among them
test-top-store-full with an exact comparison and test-top-overload-engines
with 275 hits dropped, every one in a model cluster that was not sent.

The table gives the engine before the fix, the first version and the
committed one (`make engine-ooc` flow, seeds 2 and 3 from the same
netlist).

| State | LUT4 | CCU2C | TRELLIS_COMB | FF | Fmax, seed 1 / 2 / 3 |
|---|---|---|---|---|---|
| Before the fix | 3,809 | 391 | 5,009 | 2,458 | 104.56 / 103.22 / 101.56 MHz |
| Pointer subtraction at the take | 3,868 | 394 | 5,078 | 2,458 | 97.21 / 96.26 / 101.34 MHz |
| Registered wrap flag | 3,797 | 391 | 4,997 | 2,459 | 102.76 / 104.91 / 106.16 MHz |

```
Info: 	              DP16KD:      12/    208     5%
Info: 	          TRELLIS_FF:    2459/  83640     2%
Info: 	        TRELLIS_COMB:    4997/  83640     5%
Info: 2.48 ns logic, 7.25 ns routing
ERROR: Max frequency for clock 'clk': 102.76 MHz (FAIL at 107.00 MHz)
```

The worst path of seed 1 runs from the order record at the tail through
the expiry test into the issue decision, 9.7 ns with 75 % routing. The
12-cell drop against the state before lies within the mapping noise noted
above.

### Held rows at a full store

The two ring3_held_row_pair runs still fail, and their cause is not the
sweep. The second new hit comes at S + W + 3, while the 31 fillers of
S + W + 1 stay live up to S + 2W + 2 and the first new hit is live too. The
store holds 32 live hits, so the hit has no free entry and the
specification's Section 9.4 requires the drop. The same stimulus judged in
overload mode passes with that hit alone dropped (33 records, 1 hit
dropped). The case's expectation of 34 records is what needs the change,
and the list stays a known failure.

### Not checked

The loop is unchanged and was not run again. `make synth pack` of the
whole tree and grade 7 were not run. The 48 fuzz seeds, run with three
jobs, pass 47. fuzz_29 misses four seam records that the merger dropped and
counted, and it fails the same way on the engine before the fix.

## Routed check and rerun at 8f84aad

`make engine-ooc` discarded nextpnr's exit status and passed when the last
"Max frequency" line of a log said PASS. nextpnr prints that line after
placement too, as an estimate, so a run stopped before routing passed on
it. Each top is now judged by scripts/check_routed.py, which needs exit
status 0, a completed routing and the routed frequency of clk.
test-engine-ooc-check feeds it the placement part of the engine_rmw log of
seed 1 (tests/cases/engine_ooc_unrouted.log), whose estimate of 140.41 MHz
passed the old check. The new check rejects it:

    FAIL engine-ooc-unrouted: no completed routing in the log, no routed frequency for clk

`make engine-ooc` was run on the RTL of commit 8f84aad with SEED 1, 2 and
3, one run at a time. Every run completed its routing, and the figures are
those recorded above for the registered wrap flag, so those figures were
routed ones. The engine_rmw runs exit with status 0 and the cluster_engine
runs with status 1 on the 107 MHz aim.

    routed clock clk              102.76 MHz  target  107.00 MHz  FAIL
    FAIL engine-ooc-cluster_engine: nextpnr exit status 1, clock clk at 102.76 MHz misses 107.00 MHz

| Top            | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | DP16KD | Aim     |
|----------------|--------|--------|--------|--------------|--------|---------|
| engine_rmw     | 159.90 | 147.54 | 159.87 | 601          | 6      | 107 MHz |
| cluster_engine | 102.76 | 104.91 | 106.16 | 4,997        | 12     | 107 MHz |

Frequencies are routed, in MHz. clk_core (80 MHz) is met on every seed
with 28 % to 33 % of margin, and the 107 MHz aim is missed, so
`make engine-ooc` fails. The worst path of seed 1 is unchanged, from the
order record at the tail to the pending entry, 9.73 ns with 7.25 ns of
routing. Grade 7 was not run.

## Merger queue

The output now writes its merger words into a 512-word queue with a
commit pointer (engine_stream) and drops a fragment or POISON word that does
not fit, reporting it by a BLACKOUT word (specification, Section 15.2). The
engine was synthesized before and after with the yosys of this machine
(`synth_ecp5 -nowidelut`, stat of cluster_engine). It was not placed or
routed, because the queue sits beside the output and away from the loop.

| Figure | Before (8f84aad) | After |
|---|---|---|
| LUT4 | 3,797 | 4,009 |
| CCU2C | 391 | 427 |
| TRELLIS_DPR16X4 | 34 | 34 |
| DP16KD | 12 | 14 |
| MULT18X18D | 5 | 5 |
| TRELLIS_FF | 2,459 | 2,481 |

The two block RAMs are the 512 x 72 queue. The added 212 LUT4 and 36 CCU2C
were not traced to their parts. The queue brings three 10-bit pointers with
their compares, and the output a 32-bit blackout time with its compare and
the changed word decisions. Eight engines add about 1,700 LUT4 and 290 CCU2C
to a device that is already short of logic cells.

## Routed with the merger queue

The engine with its merger queue was placed and routed out of context from
a fresh clone of d883cb5 with `make engine-ooc SEED=1` and
`make engine-placement`, and on seeds 2 and 3 with the same yosys and
nextpnr commands by hand from a fresh clone of d6919e4. The engine's RTL is
the same at both commits.

    routed clock clk               92.58 MHz  target  107.00 MHz  FAIL
    FAIL engine-ooc-cluster_engine: nextpnr exit status 1, clock clk at 92.58 MHz misses 107.00 MHz

| Top            | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | DP16KD | Aim     |
|----------------|--------|--------|--------|--------------|--------|---------|
| engine_rmw     | 159.90 |        |        | 601          | 6      | 107 MHz |
| cluster_engine | 92.58  | 96.00  | 93.65  | 5,319        | 14     | 107 MHz |

clk_core (80 MHz) is met on every seed with 16 % to 20 % of margin, against
28 % to 33 % before the queue. The worst path of seed 1 now starts at the
edge-list node RAM, read without the block RAM's output register (4.26 ns
from clock to output), and runs
through the choice of the lost time (fold_time) and its 32-bit difference
to the blackout time (engine_output.sv, line 352) into the enable of
blackout_time, 10.80 ns in all. The placement picture is runs/engine-ooc/placement.png.

The same engine mapped with a deeper ABC9 script (runs/device-g8, "Mapping
scripts") routes at 98.90, 103.27 and 100.50 MHz on seeds 1 to 3 at 5,071
logic cells, with 3,779 LUT4 against 4,027. Grade 7 was not run.
