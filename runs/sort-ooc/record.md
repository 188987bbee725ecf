# sort-ooc -- one time sorter placed and routed out of context

`make sort-ooc` synthesizes `time_sorter` (CHIP = 0) alone with yosys 0.69 and places and routes
it with nextpnr-ecp5 0.11.1 `--out-of-context` on the LFE5U-85F CABGA381, constrained to 107 MHz,
a third above clk_core. The target uses grade 8 and seed 1. Seeds 2 to 4 and grade 7 were run by
hand from the same netlist with the same options. Every figure below comes from the nextpnr log.

## Cause and fix

The first run, at the specification's sizes (1024 buckets, 512 hits, three EBRs), met 107 MHz on
seed 1 only (120.66 MHz) and failed on seeds 3 and 4 (106.42 and 103.21 MHz). Its critical path ran
from the walk pointer through the 28-bit span compare and the admission decision into the clock
enable of the link RAM. The bucket read, the free-list prefetch and the entry write were then
issued for every hit in the check stage before its admission is known, so the compares end at
flip-flops only.

The next limit was the EBR output itself (4.26 ns clock to output on grade 8, 5.05 ns on grade 7)
feeding the bucket forwarding mux and the clock enable of the list queue. The bucket head is now
registered before use, and the list queue moved into 16 words of LUT RAM so that it no longer
reserves a slot for each walk in flight.

The last step removed the read enables of the three RAMs. yosys built each enable as a hold LUT
behind the EBR output, and that LUT sat on the free-list prefetch path together with three levels
of splice priority. The prefetch result now takes priority over the splices, which never meet it.
The guard against a stale latest time added a term to the admission logic, and grade 7 lost about
8 MHz on the four seeds.

## Results

The steps are listed below (Fmax of the routed design, MHz).

| Step | LUTs | Grade 8, seeds 1 / 2 / 3 / 4 | Grade 7, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| first run | 1223 | 120.66 / 108.53 / 106.42 / 103.21 | 97.11 / 97.84 / - / - |
| admission off RAM controls | 1175 | 119.70 / 116.00 / 116.46 / 114.16 | 97.68 / - / - / - |
| bucket head registered, LUT-RAM queue | 1262 | 122.53 / 127.19 / 124.52 / 121.71 | 104.91 / 105.14 / 106.64 / 103.81 |
| RAM reads without enables | 1295 | 135.98 / 142.09 / 138.43 / 139.98 | 125.09 / 122.99 / 124.42 / 119.01 |
| stale latest-time guard (committed) | 1293 | 131.56 / 127.02 / 136.84 / 145.39 | 113.16 / 115.77 / 113.39 / 117.27 |

Lines from the committed run (grade 8, seed 1):

```
Info: 	              DP16KD:       3/    208     1%
Info: 	          TRELLIS_FF:     830/  83640     0%
Info: 	        TRELLIS_COMB:    1293/  83640     1%
Info: 	        TRELLIS_RAMW:      10/  10455     0%
Info:   clk-to-q  0.40  0.40 Source release_coarse_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.60 Source free_second_valid_TRELLIS_FF_Q.CE
Info: Max frequency for clock 'clk': 131.56 MHz (PASS at 107.00 MHz)
```

The critical path now runs from the walk pointer through the span compare and the admission
decision into the free-list state, 7.60 ns. The LUT count includes the 20 cells of the LUT-RAM
queue and stays within the budget of 1,400. Three EBRs are used against a budget of six.

## Not checked

Grade 6 was tried once for information and failed 107 MHz (95.52 MHz). The run times the sorter
alone, with its ports unconstrained, so paths to the lane FIFOs and the engine in the whole design
are not covered, and nextpnr reports no hold analysis for this run.

## Logic cell reduction

The whole design packs to 80,817 of the 83,640 logic cells of the device,
so the sorter was reworked for cells rather than speed, since every cell
saved counts eight times. Cells are counted as TRELLIS_COMB after
`nextpnr-ecp5 --pack-only` of the sorter alone (`make sort-cells`), from
the same netlist that `make sort-ooc` places. Timing was run on grade 8
with seeds 1 to 3 and then on grade 7 with the final netlist.

The largest single loss was in the RAMs. The read of each `sort_ram` was
written as read-first, and yosys built that with address compares, bypass
registers and output muxes around every EBR. No port of the sorter reads an
address that is written in the same cycle (the datasheet lists why for
each RAM), so the memory is now marked `no_rw_check` and the emulation is
gone. On the former RTL alone this gives 1,216 cells instead of 1,293 and
116 fewer flip-flops. The synthesis log of the former netlist shows the
cells it added:

```
Adding SRST signal on $auto$mem.cc:1646:emulate_read_first$1130 ($dff) from module time_sorter
Removing always-active EN on $auto$mem.cc:1169:emulate_transparency$1164 ($dffe) from module time_sorter.
```

The list queue of 16 x 37 bits took ten TRELLIS_DPR16X4 cells, six logic
cells each. It moved into one EBR. Bit 0 of the bucket time now travels
with each entry, so the queue word fits in 36 bits. The queue slot is
written in stage 1 of the walk, before the valid bit of the bucket is
known, which hides the EBR read latency and keeps the hit timing of the
former design.

Most of the rest is the 28 and 32-bit time arithmetic, at about one cell
per bit for every carry chain. Each trusted word is now taken as the
latest time, newer or not, because the release point only moves up, and
this removed the 32-bit step compare. The latest time is dropped once the
module term governs, so the term choice, the gain of the release point and
the late check compare on 16 bits. The raise to release_floor keeps all 28
bits, because the floor stops moving while every chip is down. The walk
stops on equality, the advance is W less the walks in flight instead of a
three-way mux of stage registers, and the chip offset is added as the word
is taken instead of in a three-operand sum one stage later.

## Results of the reduction

The steps are listed below, one per commit, with the cells counted by the
packer and the yosys cells of the same netlist (Fmax of the routed design,
MHz, grade 8).

| Step | TRELLIS_COMB | LUT4 | CCU2C | LUT4 + 2 x CCU2C | DPR16X4 | FF | EBR | Seeds 1 / 2 / 3 |
|---|---|---|---|---|---|---|---|---|
| former design | 1293 | 633 | 251 | 1135 | 10 | 830 | 3 | 131.56 / 127.02 / 136.84 |
| no collision logic, queue in EBR, no step compare | 1054 | 502 | 231 | 964 | 0 | 676 | 4 | 136.61 / 124.05 / 136.35 |
| offset in the input stage, 16-bit gain | 1016 | 468 | 229 | 926 | 0 | 677 | 4 | 123.55 / 123.82 / 123.23 |
| latest time dropped, 16-bit choice and late check | 993 | 469 | 217 | 903 | 0 | 680 | 4 | 130.79 / 144.05 / 139.66 |

Grade 7 gives 115.26 / 108.61 / 118.93 MHz on seeds 1 to 3 for the final
netlist, against 113.16 / 115.77 / 113.39 MHz before. Synthesized as it is
instantiated in the core (lane 1 idle, module time bits [3:0] zero), the
sorter packs to 926 cells instead of 1,222.

The whole design was synthesized and packed with `make pack` on this branch
and on the commit it started from. The table below lists the packer's
figures.

| Design | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|
| former sorter | 80,817 / 83,640 (96.6 %) | 59,628 | 125 |
| reworked sorter | 78,612 / 83,640 (94.0 %) | 58,428 | 133 |

Lines from the final run (grade 8, seed 1):

```
Info: 	              DP16KD:       4/    208     1%
Info: 	          TRELLIS_FF:     680/  83640     0%
Info: 	        TRELLIS_COMB:     993/  83640     1%
Info:   clk-to-q  0.40  0.40 Source chk_time_TRELLIS_FF_Q_13.Q
Info:      setup  0.20  7.65 Source link_table.memory.0.0.ADA0
Info: Max frequency for clock 'clk': 130.79 MHz (PASS at 107.00 MHz)
```

The critical path runs from the check-stage time through the close compare
and the admission decision into the read address of the link RAM.

## Behaviour against the former design

The former and the final sorter were run side by side in a Verilator bench
with random hits, markers, calibration answers and invalid words on both
lanes, engine stalls, chip-down edges, shutter closes, offset changes and
module-time restarts, comparing every port in every cycle (chips 0 and 5,
ten seeds of 400,000 cycles each). The former design was fed chip_offset
and offset_valid one cycle late, which is the intended change. The ports
agreed in every cycle except these two cases, both within six cycles of a
reset or a module-time restart:

- release_time during the settle cycles, where both designs show a value
  left over from the old frame,
- a word that was already in the input pipeline when module time moved
  back, which can be counted as late instead of out of range.

The bench is not kept in the repository, because it needs a copy of the
former RTL.

On the final RTL, test-sort-smoke, test-sort-unit, test-device-xcheck and
every top-level scenario except peak pass (nominal, pause, errors, drift,
reset-word-left, reset-word-right, reset-core, reset-ref, reset-sys,
reset-rx0, reset-rx1, registers, link-break, faults and patterns). test-top-peak fails with one record (x 185.45, y 256.5,
size 3) that the model does not form, and it fails in the same way on the
commit this work started from. `make lint` reports the same eight warnings
in rtl/top/ccu_core.sv before and after, and none in rtl/sort.

## Not checked after the reduction

A whole-device placement (`nextpnr-ecp5 --placer static --seed 1`, the
options of `make pnr`) reached strict legalisation of 91,567 cells and
had not finished after 35 minutes in all when it was stopped. The starting
commit was not placed for comparison, and it is not known whether the
design now fits.

```
Info: 	        TRELLIS_COMB:   78612/  83640    93%
Info: overlap: COMB=11.5%, FF=2.2%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 91567 cells...
```

The 16-bit compares assume that module time
moves forward by less than 2^15 ticks between two cycles. The time base
never does, but a forward jump of module time without a reset (in a
testbench, for example) would leave the release point behind until the
low bits wrap. Seed 4 was not rerun.

## Offset rebuild

The sorter now reports the first marker after a retrain as the rebuilt
offset less O, holds that value, and takes no word for ten cycles after it
(specification, Section 13.3). `make sort-ooc` and `make sort-cells` were
run once on the new RTL, seed 1, grade 8.

| Figure | Before | With the rebuild |
|---|---|---|
| logic cells (TRELLIS_COMB) | 993 | 1,036 |
| LUT4 + 2 x CCU2C | 903 | 938 |
| flip-flops | 680 | 722 |
| EBRs | 4 | 4 |
| Fmax, grade 8, seed 1 | 130.79 MHz | 116.16 MHz |

```
Info: Max frequency for clock 'clk': 116.16 MHz (PASS at 107.00 MHz)
Info: 	          TRELLIS_FF:     722/  83640     0%
Info: 	        TRELLIS_COMB:    1036/  83640     1%
```

The critical path starts at the check stage's hit time (chk_time) and runs
through the close-time compare chain, which the change does not touch.
Seeds 2 and 3 and grade 7 were not run again.

## Proof point, seeds 1 to 3 at 4f4e647

The sorter now keeps the largest trusted time of the frame and sets unproven
once module time runs more than 140 ticks past it (specification, Section
9.3). `make sort-ooc` was run on a clean clone of commit 4f4e647 on seeds 1,
2 and 3, grade 8. Every seed meets 107 MHz.

| Figure | Offset rebuild, seed 1 | 4f4e647, seeds 1, 2, 3 |
|---|---|---|
| logic cells (TRELLIS_COMB) | 1,036 | 1,129 |
| flip-flops | 722 | 752 |
| EBRs | 4 | 4 |
| Fmax, grade 8 | 116.16 MHz | 135.65, 139.24, 131.25 MHz |

```
Info: 	          TRELLIS_FF:     752/  83640     0%
Info: 	        TRELLIS_COMB:    1129/  83640     1%
Info: Routing complete.
Info: Max frequency for clock 'clk': 135.65 MHz (PASS at 107.00 MHz)
```

The figures move by several MHz between seeds, and the rise from 116.16 MHz
was not traced. Grade 7 and seed 4 were not run.


## Re-proof, seeds 1 to 3 at d883cb5

A fresh trusted time now proves a chip that is not lost again (specification,
Section 9.3), which adds a 16-bit age and its compare, the down-since-opening
bit and a second load condition of the proven time. `make sort-ooc` was run on a clean
clone of d883cb5 on seeds 1, 2 and 3, grade 8. Every seed meets 107 MHz.

| Figure | 4f4e647, seeds 1, 2, 3 | d883cb5, seeds 1, 2, 3 |
|---|---|---|
| logic cells (TRELLIS_COMB) | 1,129 | 1,175 |
| flip-flops | 752 | 753 |
| EBRs | 4 | 4 |
| Fmax, grade 8 | 135.65, 139.24, 131.25 MHz | 136.33, 142.13, 134.28 MHz |

```
Info: 	        TRELLIS_COMB:    1175/  83640     1%
Info: Routing complete.
Info: Max frequency for clock 'clk': 136.33 MHz (PASS at 107.00 MHz)
```

Grade 7 and seed 4 were not run.

## Grade 7 at d883cb5

The same clone was run with `make sort-ooc SPEED=7` on seeds 1, 2 and 3. Every
seed meets the 107 MHz aim on grade 7 as well.

| Seed | 1 | 2 | 3 |
|---|---|---|---|
| Fmax, grade 7 | 122.29 MHz | 117.55 MHz | 109.67 MHz |

```
Info: Max frequency for clock 'clk': 109.67 MHz (PASS at 107.00 MHz)
PASS sort-ooc
```

Seed 3 passes the aim by 2.5 %, so the grade 7 figure depends on the seed
more than the grade 8 one does.

runs/sort-ooc/placement.png shows seed 1 on grade 8, placed again with the
command of `make sort-ooc` and `--write`, which gave the same 136.33 MHz, and
drawn by scripts/placement_png.py with the groups check (chk, in, ext,
trusted), release (release, term, module, close, down), queue (s1, s2, list,
free) and output (sort).
