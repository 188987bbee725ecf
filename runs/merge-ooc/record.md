# Out-of-context runs of the seam merger

The merger was synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--freq 80 --seed 1`, as `make merge-ooc` does. The check asks for 106.7 MHz
routed (80 MHz and a third), at most 2,500 LUT4, 6 block RAMs and no
multiplier. Every run below failed it. From run 7 on, every run meets the
80 MHz clock itself.

## Before and after

The table below compares run 4, the state handed over, with run 29. The cycle
counts are from simulation with one-hit fragments and W = 4.

| Figure | Run 4 | Run 29 | Limit |
|---|---|---|---|
| Routed fmax, seed 1 | 65.19 MHz | 119.01 MHz | 80 MHz clock, 106.7 MHz margin |
| Routed fmax, seeds 2 to 5 | not run | 121.09, 112.04, 118.33, 122.09 MHz | |
| LUT4 | 7,706 | 4,073 | 2,500 |
| Block RAM | 11 | 10 | 6 |
| Flip-flops | 3,418 | 2,141 | |
| Multipliers | 0 | 0 | 0 |
| One-hit fragment, new union | 38 cycles | 37 cycles | 16 cycles (noisy pixel pair) |
| One-hit fragment joining a union | 57 cycles | 43 cycles | |
| Release of one union | about 14 cycles | about 19 cycles | |
| Noisy pair bench, per fragment | 50 cycles | 52 cycles | 16 cycles |

## Runs

| Run | Change before the run | Routed fmax | LUT4 | EBR | FF |
|---|---|---|---|---|---|
| 1 | first netlist | 50.56 MHz | 6,739 LUT4 and 660 CCU2C in synthesis | 11 | 3,201 |
| 2 | edge-map output registered, watermark less W precomputed, row words and chip slots picked by compare | 61.39 MHz | 7,658 | 11 | 3,391 |
| 3 | lowest free and touched rows registered a cycle ahead | 59.98 MHz | 7,635 | 11 | 3,405 |
| 4 | word decode registered a cycle ahead of the dispatch | 65.19 MHz | 7,706 | 11 | 3,418 |
| 5 | root and root state of a touched row read in two stages | 70.52 MHz | 7,633 | 11 | 3,426 |
| 6 | lowest-row encoders built as eight groups of eight | 77.25 MHz | 7,774 | 11 | 3,426 |
| 7 | union rows merged one word at a time, row tables in distributed RAM | 82.22 MHz | 5,935 | 10 | 2,298 |
| 8 | limits (time + W) stored instead of watermark floors, one adder in the product, facing mask registered at decode | 88.97 MHz | 5,504 | 10 | 2,212 |
| 9 | watermarks in distributed RAM, one read port per row table, blackout raise registered | 83.02 MHz | 5,633 | 10 | 2,148 |
| 10 | release scan through the union RAM, scan copies removed | 88.44 MHz | 5,406 | 10 | 2,153 |
| 11 | sign-only stamp compare, window test on the low bits, blackout clearing one engine pair per cycle | 93.49 MHz | 4,575 | 10 | 2,160 |
| 12 | one-hot input select, overload counts one LUT per bit, fresh rows zeroed by the register reset | 89.11 MHz | 4,477 | 10 | 2,168 |
| 13 | row sweeps act one cycle after the root read | 88.75 MHz | 4,283 | 10 | 2,176 |
| 14 | split write-back kept off the table read | 91.92 MHz | 4,333 | 10 | 2,176 |
| 15 | b operand registered a stage early, adder cut at bit 51, times compared within the epoch, blackout test one engine per cycle | 93.15 MHz | 4,135 | 10 | 2,039 |
| 16 | st relative to the union's first time again, product only when two parts merge, releases allowed between the words of a fragment | 90.52 MHz | 4,153 | 10 | 2,112 |
| 17 | sequencer state one-hot | 94.08 MHz | 4,167 | 10 | 2,144 |
| 18 | scan read address chosen by the step alone | 95.54 MHz | 4,153 | 10 | 2,144 |
| 19 | lookup item address registered before the edge-map RAM | 94.46 MHz | 4,104 | 10 | 2,159 |
| 20 | blackout clearing acts a cycle after each test | 101.13 MHz | 4,155 | 10 | 2,165 |
| 21 | scrubber yields to every possible merger write, burst counts kept off the other reads | 96.31 MHz | 4,170 | 10 | 2,165 |
| 22 | edge entries written three cycles per hit, no wait before them | 98.05 MHz | 4,090 | 10 | 2,151 |
| 23 | next word taken while the previous one is dispatched | 99.96 MHz | 4,107 | 10 | 2,151 |
| 24 | release record sent as its row is freed, one step fewer (reverted) | 91.33 MHz | 4,181 | 10 | 2,151 |
| 25 | run 23 with the record sent a cycle after its last word | 103.43 MHz | 4,124 | 10 | 2,151 |
| 26 | release scan on its own row-table read port, grant moved a cycle after each word is taken | 103.67 MHz | 4,112 | 10 | 2,158 |
| 27 | watermark stamps kept less W from each WMARK, no adder after the edge-map RAM | 125.02 MHz | 4,132 | 10 | 2,142 |
| 28 | edge map split at entry 4096, a two-way select after the RAMs | 116.12 MHz | 4,089 | 10 | 2,141 |
| 29 | one row decoder shared by setting and clearing the touched mask | 119.01 MHz | 4,073 | 10 | 2,141 |
| 30 | idle registered, held through WMARK and DOWN words, poison left in the edge map tracked | 116.75 MHz | 4,258 | 10 | 2,167 |

**Run 1.** The edge map's block RAM has no output register, so its data came
4.26 ns after the clock and went through the stamp add, the watermark compare
and the scrubber's clear enable.

    clk-to-q  4.26  4.26 Source edge_map.memory.0.0.DOB8
    setup     0.00 19.78 Source clear_address_TRELLIS_FF_Q_9.CE

A second register after the RAM and a per-chip register of the watermark less
W took the RAM and the add off that path. The row words and the chip slot of
overload_add had been indexed by multiplied offsets, which synthesis built as
shifters and one MULT18X18D. They are now chosen by compare.

**Run 2.** The path ran from the row states through the priority encoders of
the lowest free and lowest touched rows into the enables of every row root,
25 levels deep.

    clk-to-q  0.40  0.40 Source row_state_TRELLIS_FF_Q_1.Q
    setup     0.00 16.29 Source row_root_TRELLIS_FF_Q_211.CE

**Run 3.** Both encoders are registered a cycle ahead. The next path ran from
the engine number of the held word through its watermark compare, the word
order check and protocol_error into overload_add, 16.67 ns.

**Run 4.** The word order, watermark and blackout checks are registered in a
decode cycle, which costs one cycle per word. The path is now the third lookup
stage, which reads the root of the touched row and then that root's state,
two 64-way selects in a row, before it sets the touched mask.

    clk-to-q  0.40  0.40 Source touch_row_TRELLIS_FF_Q.Q
    setup     0.00 15.34 Source touched_TRELLIS_FF_Q_23.DI
    3.45 ns logic, 11.89 ns routing

**Run 5.** The touched row's root is registered before its state is read,
so the two 64-way selects sit in separate cycles. The path moved to the
lowest touched row, whose encoder synthesis had built as a chain of 64 LUTs
from the loop that scans the mask from the top.

    clk-to-q  0.40  0.40 Source touched_TRELLIS_FF_Q_63.Q
    setup     0.00 14.18 Source touched_row_TRELLIS_FF_Q_2.DI

**Run 6.** Both encoders now find the lowest row in each group of eight in
parallel and then pick the group. The path is the fragment buffer's block
RAM output through the entry address of the commit rewrite into the
scrubber's clear enable.

    clk-to-q  4.26  4.26 Source fragment_buffer.memory.0.0.DOB14
    setup     0.00 12.94 Source clear_address_TRELLIS_FF_Q_6.CE

**Run 7.** The 407-bit accumulator, operand and output registers with their
saturating adds, the row roots and states in registers with 64-way selects,
and the scan copies made up most of the area. The union rows were changed to
eight 72-bit words merged one at a time through one adder, with a zero guard
bit above each summed field to stop carries. Roots, row states and the free
rows moved to distributed RAM, where a merge repoints the absorbed rows in a
64-cycle sweep instead of in one cycle. The fragment buffer moved into the
eighth word of each union row, which frees one block RAM.

**Runs 8 to 15.** Most of what remained were compares against the eight
watermarks and the logic around the blackouts. The entry time + W is formed
once as the RAM output is registered, instead of eight watermark floors. The
release scan reads each root's word 1 through the union RAM in quiet cycles
rather than a copy in distributed RAM. Stamp compares take only the sign of
the difference. Blackout clearing and the blackout test of an edge word go one
engine per cycle from distributed RAM. The input word is picked with a
one-hot grant, and the overload counts take one LUT per bit. Run 9 lost
5 MHz on a path through the shared row-table read port, which run 14 took off
the write address.

**Run 16.** A bench of a noisy seam pixel pair showed that with the
four-cycle release scan no union was released while fragments kept arriving,
because a release had to start between fragments. Releases may now come
between any two words, which is safe because a union that may be released
cannot be touched by the fragment in progress. The same bench is now part of
`test-merge-smoke`. In the same run st went back to being relative to the
union's first time, so that new unions and releases need no product.

**Runs 17 to 26.** The sequencer state is one-hot, the scan's RAM address
follows the step alone, the lookup address is registered before the edge-map
RAM, blackout clearing and the scrubber were cut off the settled compare, and
a word is taken while the previous one is dispatched. Run 24 also freed the
released row in the step that sends the record. It saved a cycle per release
but lost about 6 MHz over five seeds on the row-table write path, so it was
reverted. In run 26 the release scan reads the row table through its own
port, which takes the step off the shared read address, and the grant moves
a cycle after each word is taken, which takes the input select off it. The
worst path of seed 1 then ran from the edge-map RAM output, which has no
output register in the inferred RAM, through the adder of the entry time + W.

    clk-to-q  4.26  4.26 Source edge_map.memory.0.1.DOB12
    setup     0.00  9.65 Source map_read_limit_TRELLIS_FF_Q_15.DI

**Runs 27 and 28.** Each engine's watermark stamp less W is now formed once
when its WMARK is taken, and the entry's stamp is compared with it directly,
so no adder follows the RAM. The release scan uses the same values. All five
seeds then passed 106.7 MHz. Run 28 splits the edge map at entry 4096, so that
the first eight seams fill block RAMs four bits wide at full depth and a
single two-way select follows the RAMs instead of the select of a RAM stacked
by depth. It saves 43 LUT4 for about 3 MHz on average over the five seeds.

**Run 29.** Setting and clearing the touched mask never happen in the same
cycle, so they now share one row decoder, which saves 16 LUT4. The worst path
of seed 1 runs from the sequencer's row through the row-table read into the
row-table write data.

    clk-to-q  0.40  0.40 Source operand_row_TRELLIS_FF_Q.Q
    setup     0.00  8.40 Source info_of.1.2$DPRAM_COMB3.WD
    1.44 ns logic, 6.57 ns routing

    Info:     Total LUT4s:      4073/83640     4%
    Info:               DP16KD:      10/    208     4%
    Info:           TRELLIS_FF:    2141/  83640     2%
    Info: Max frequency for clock 'clk': 119.01 MHz (PASS at 80.00 MHz)

Besides the smoke, rate and random benches of `test-merge-smoke`, the mergers
of runs 25 to 29 were compared in simulation with the merger of run 4 on the
same random traffic. With no blocked hit, 101 seeds on run 25 and 61 each on
runs 26 to 29 gave the same records and overload counts. With blocked
hits the two differ in which unions a blackout drops, which depends on when
unions are released, and both keep every hit in exactly one record or
overload count. That comparison needs the run 4 sources and is not part of
the repository.

The merger unit testbenches of the cluster stage were also run on runs 26
to 29, with the same results. test-merge-protocol, test-cluster-icarus
and 16 of the 21 test-cluster lists pass. The lists r5, r8, reuse, restart and traffic fail on the cases
r5_epoch_seam_repeat, r8_pixel_twice_seam, seam_reuse_8, seam_reuse_20,
time_restart and random_corners, with the same messages that the run 4
merger gives on the same cases.

**Run 30.** The idle output had been true only in the waiting step. Because
the next word is taken during a dispatch, the per-tick WMARK words of eight
engines kept the merger out of that step even with no union held, and frames
did not drain. The cluster stage had held watermark words back in the last 8
of every 64 cycles to get around it. Idle is now a register that stays high
through the decode and dispatch of a WMARK or DOWN word and also requires no
blackout and no unsettled poison left by a dropped, lost or abandoned
fragment. The cluster stage passes the merger words straight through again.
The worst path of seed 1 ends at the row-table write data, as in run 29, and
does not pass through idle. A synthesis without the poison term gives 405 CCU2C and 3,024 LUT4
against 477 and 3,064 with it, so nearly all of the 185 added LUT4 are its
eight stamp compares and its latest-stamp compare. The same netlist placed and
routed with seeds 2 to 5 and otherwise the same options reaches 118.93,
118.84, 120.58 and 120.88 MHz.

    clk-to-q  0.40  0.40 Source root_split_TRELLIS_FF_Q.Q
    setup     0.00  8.56 Source info_of.1.2$DPRAM_COMB3.WD

    Info:     Total LUT4s:      4258/83640     5%
    Info:               DP16KD:      10/    208     4%
    Info:           TRELLIS_FF:    2167/  83640     2%
    Info: Max frequency for clock 'clk': 116.75 MHz (PASS at 80.00 MHz)

On run 30, test-merge-smoke, test-merge-protocol, test-cluster-icarus and the
same 16 test-cluster lists pass, and r5, r8, reuse, restart and traffic fail on
the same cases and messages as on run 29. The rate bench still takes 52 cycles
per fragment.

The top-level scenarios test-top-nominal, test-top-pause and
test-top-reset-word-left pass with the pacing removed, so frames still drain.
top-long-sustained was run once and still fails on merger throughput, but the
merger now takes more of the load. Its counts before and after run 30 are
listed below. Both runs balance the counters over the 23,958 hits.

| Hits of top-long-sustained | Pacing, last 8 of 64 cycles | Run 30, no pacing |
|---|---|---|
| clustered | 4,271 | 6,627 |
| out_of_range | 9,307 | 7,850 |
| overload | 10,380 | 9,481 |

The run 30 figures were taken on a working tree that also held uncommitted
changes to the record path and the time base.

## Re-fired pixels, time-base restart and rate (runs 31 to 46)

The merger that run 30 describes dropped a seam or corner pixel that fired
again while the facing engine's watermark had not yet settled its earlier
edge-map entry, because each pixel had one entry and an unsettled one could
not be replaced. The hit was blocked, and the blackout then dropped the
earlier union too. The cluster lists r5, r8, reuse and traffic failed on it.
An unsettled entry now moves to a spill store of four registers, where the
facing lookups still find it, and only a full store blocks a hit. A pixel
that fires twice in one fragment spills its first hit, which joins the union
at commit. Poison became row code 63, which frees the bit for a map
generation.

A restart of module time without a clk_core reset made every engine send a
WMARK below its last one, which the merger reported as a protocol error, and
the next hits were then lost uncounted. A lower WMARK is now a time-base
restart. The first of a round flips the map generation, so every entry turns
empty at once, and lowers every engine's floor to the new time. The cluster
monitor accepts one lower WMARK after an engine's input time steps back, and
the protocol section gained a section on the restart.

The rate bench of a noisy seam pixel pair took 52 cycles per fragment. The
reads of the release, the seven word writes of a commit, the four-cycle drain
of each lookup and the two cycles of every word were all spent in series. The
merger now releases a root without absorbed rows beside the stream words,
writes a fresh one-hit row straight from registers and merges a one-hit
fragment into a single union beside the next words, skips the decode cycle of
SUM_X to FRAG_END, and takes the next word while the lookups drain. In the
whole-device sustained run the engines' WMARK words, about one per engine and
tick, then filled the sequencer, so a lane now takes the WMARK words of every
engine in one cycle beside it. The rate bench gives 16 cycles per fragment.

Each step of this work cost timing, and the run that gave 16 cycles per
fragment also lost the 106.7 MHz margin. Runs 33 to 45 moved the lane's
compares, the commit holds, the blackout reads, the own-entry writes and the
blocked-hit stamps a cycle later each, which took the worst paths from the
lane's ready outputs and from the settled compare. The last run still misses
the margin, with a path from the free-row count into the enables of the
watermark floors that is mostly routing.

    clk-to-q  0.40  0.40 Source free_count_TRELLIS_FF_Q_1.Q
    setup     0.00  9.78 Source mark_floor_TRELLIS_FF_Q_73.CE
    2.19 ns logic, 7.59 ns routing

    Info:     Total LUT4s:      6330/83640     7%
    Info:               DP16KD:      10/    208     4%
    Info:           TRELLIS_FF:    3225/  83640     3%
    Info: Max frequency for clock 'clk': 102.24 MHz (PASS at 80.00 MHz)

The table below compares run 30 with run 46. Cycle counts are from the rate
bench and the smoke bench with W = 4.

| Figure | Run 30 | Run 46 | Limit |
|---|---|---|---|
| Routed fmax, seed 1 | 116.75 MHz | 102.24 MHz | 80 MHz clock, 106.7 MHz margin |
| Routed fmax, seeds 2 to 5 | 118.93, 118.84, 120.58, 120.88 MHz | 102.60, 107.90, 107.85, 84.90 MHz | |
| LUT4 | 4,258 | 6,330 | 2,500 |
| Block RAM | 10 | 10 | 6 |
| Flip-flops | 2,167 | 3,225 | |
| Noisy pair bench, per fragment | 52 cycles | 16 cycles | 16 cycles |
| One-hit fragment, new union | 37 cycles | 8 sequencer cycles, 16 with its release | |
| Release of one union | about 19 cycles | none in the sequencer, 10 beside it | |
| Cluster lists failing | r5, r8, reuse, restart, traffic | none | |

The runs of this round are listed below. Each was made with
`make merge-ooc` on the working tree after the change named.

| Run | Change before the run | Routed fmax | LUT4 | EBR | FF |
|---|---|---|---|---|---|
| 31 | spill store of eight, restart, generation bit | 97.51 MHz | 5,397 | 10 | 2,574 |
| 32 | spill store of four, picked entry registered | 110.29 MHz | 4,967 | 10 | 2,446 |
| 33 | release beside the words, fresh row in the background | 99.27 MHz | 5,196 | 10 | 2,583 |
| 34 | next word taken while lookups drain, spill insert a cycle late | 107.78 MHz | 5,274 | 10 | 2,686 |
| 35 | sum words without decode, fresh row written from registers | 105.83 MHz | 5,396 | 10 | 2,687 |
| 36 | blackout read a cycle before its compare | 100.34 MHz | 5,399 | 10 | 2,706 |
| 37 | own entry written a cycle after its probe | 103.54 MHz | 5,384 | 10 | 2,736 |
| 38 | watermark lane, compare before ready | 81.43 MHz | 6,635 | 10 | 2,961 |
| 39 | every WMARK in the lane, restart in the lane | 74.58 MHz | 6,235 | 10 | 2,960 |
| 40 | WMARK held a cycle before its compare, single-union join beside the words | 91.35 MHz | 6,422 | 10 | 3,194 |
| 41 | restart pick registered | 91.52 MHz | 6,347 | 10 | 3,214 |
| 42 | commit and drop holds registered | 97.11 MHz | 6,354 | 10 | 3,216 |
| 43 | blocked-hit stamp a cycle after its probe | 96.57 MHz | 6,341 | 10 | 3,217 |
| 44 | restart compare registered, lane open during fragments | 86.84 MHz | 6,326 | 10 | 3,225 |
| 45 | restart pick no longer waits on the restart it follows (seeds 2 to 5: 100.69, 99.28, 82.54, 85.61 MHz) | 91.55 MHz | 6,333 | 10 | 3,225 |
| 46 | no release while a fresh row is written | 102.24 MHz | 6,330 | 10 | 3,225 |

`make top-long-sustained` (0.5 ms at 48 Mhit/s, 10 % seam photons, 23,958
hits) was run on four states of this round, each build with
`TOPTB_VFLAGS` set to three Verilator jobs. It still fails, and the counters
balance in every run. The clustered counts per state are listed below.

| State | Rate bench | Clustered | Out of range | Overload |
|---|---|---|---|---|
| run 30 (before) | 52 cycles | 6,627 | 7,850 | 9,481 |
| release beside words, sum fast path (7717bec) | 16 cycles | 8,576 | 6,909 | 8,473 |
| WMARK lane outside fragments (43c24af) | 16 cycles | 11,575 | 5,623 | 6,760 |
| single-union join beside the words (d8e907a) | 16 cycles | 13,637 | 5,195 | 5,126 |
| lane open during fragments (520de5a) | 16 cycles | 12,539 | 6,993 | 4,426 |
| no release while a fresh row is written (58bf442) | 16 cycles | 12,539 | 6,991 | 4,428 |

A probe of the cluster stage on the state with the single-union join, which
is not part of the repository, showed every engine with a merger word waiting in about 70 % of
the cycles while the merger took about two words per cycle, nearly all of
them WMARK words. An engine starts a fragment only in the cycle after its
WMARK is taken and sends a new WMARK about once a tick, so the engines spend
most cycles offering watermarks. The chips with two or three seams (1, 2, 5
and 6) lose the most hits. The remaining loss was not traced further. The
sequencer's slow paths, a fragment of two or more edge hits and a merge of
two unions, are the next candidates on the merger side, and the engine's
watermark policy on the engine side.

test-top-nominal failed on 916bae2. An extra record with q = 0 and size 0
reached the host, which read it as a marker, so six later records of frame 0
were unwrapped against a wrong time. A release had started while a fresh
row was still written beside the words, and it read the sums word in the
cycle of its write, which returns the old contents. No release now starts
while a row is written, and test-top-nominal, test-top-pause and
test-top-reset-word-left pass on 58bf442. The sustained-run counts above
before that commit may include such records.

Not checked in this round: the merger's Icarus run of the cluster lists beyond
`test-cluster-icarus`, the top-level scenarios other than
`top-long-sustained`, and a clk_ref reset at the top level (test-top-reset-ref
still fails for its sorter cause).

## Open

The merger passes every cluster list, the protocol scenarios and its smoke,
rate and random benches, and the rate bench meets 16 cycles per fragment. It
misses three limits. The routed frequency of run 46 is 102.24 MHz on seed 1
against the 106.7 MHz margin, with paths that are mostly routing. The same
netlist reaches 102.60, 107.90, 107.85 and 84.90 MHz on seeds 2 to 5, so the margin
is met on two of the four other seeds but not on the seed that the check
uses. The size is
6,330 LUT4 against 2,500, of which about 2,000 came in this round with the
spill store, the watermark lane, the holding registers and the paths beside
the sequencer. The block RAM count is 10 against 6. The edge map alone needs
7 block RAMs by capacity and 8 in any layout that reads one entry per access,
and the union words need two more, as derived in the datasheet.

`make top-long-sustained` still fails. The merger meets the noisy-pair rate,
but the engines still back up in the whole device, as described above.

After reset the edge map is still cleared in 5120 cycles (64 us). The
generation bit would allow a lazy clear, but it is used for the time-base
restart only.


## BLACKOUT word

The merger takes the engines' BLACKOUT word as a raise of the sender's
blackout, and blackouts no longer keep or compare an epoch (specification,
Section 15.5). Synthesis alone before and after, with the yosys of this
machine (`synth_ecp5 -nowidelut`, stat of seam_merger), gives the figures
below. The merger was not placed or routed again.

| Figure | Before (8f84aad) | After |
|---|---|---|
| LUT4 | 4,666 | 4,642 |
| CCU2C | 745 | 745 |
| TRELLIS_DPR16X4 | 29 | 28 |
| DP16KD | 10 | 10 |
| TRELLIS_FF | 3,225 | 3,219 |
