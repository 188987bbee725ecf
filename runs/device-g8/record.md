# device-g8: first whole-device place and route, grade 8

The whole design at commit 0b468a9 was synthesized from a fresh clone with `make synth`
(yosys `synth_ecp5 -nowidelut`, 8 min 0 s) and given to `make pnr SEED=1`, which runs
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --seed 1` with the committed LPF
and no allow option. It does not fit the device. nextpnr packed it, reported 115 % of the logic
cells and 93 % of the flip-flops, and its static placer then sat in strict legalisation of
120,434 cells for more than ten minutes, where it was stopped. No timing figure exists.

```
Info: 	              DP16KD:     125/    208    60%
Info: 	          MULT18X18D:      58/    156    37%
Info: 	          TRELLIS_FF:   78493/  83640    93%
Info: 	        TRELLIS_COMB:   96213/  83640   115%
Info: overlap: COMB=18.2%, FF=8.8%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 120434 cells...
```

## Cause

The cluster engines take most of the device. The table lists each unit's logic cells from its own
out-of-context run record against the estimate of the requirements.

| Unit | Count | Estimate (LUTs) | Out of context (TRELLIS_COMB) | Source |
|---|---|---|---|---|
| Link receiver and training | 8 | 4,800 | 8 x 1,206 = 9,648 | runs/link-ooc, run 24 (1,118 after run 29) |
| Time sorter | 8 | 11,200 | 8 x 1,293 = 10,344 (LUTs) | runs/sort-ooc |
| Cluster engine | 8 | 17,600 | 8 x 6,928 = 55,424 | runs/engine-ooc |
| Seam merger | 1 | 2,500 | about 4,100 LUT4 | runs/merge-ooc |
| Centroid divider array | 1 | 3,200 | 2,935 LUT4 | runs/divide-ooc |
| SDRAM buffer and controller | 1 | 2,600 | 1,283 | runs/record-ooc |
| Gigabit MAC and UDP | 2 | 5,000 | 5,327 | runs/eth-ooc |
| Registers, chip control, counters | 1 | 3,000 | 7,761 | runs/regs-ooc |

The engine's 32-entry parallel search, its per-entry and per-row control and the edge-hit lists
take about 6,900 cells against an estimate of 2,200, so eight engines alone use two thirds of the
device. The flip-flops are nearly full as well (engines about 4,400 each, divider about 7,000).

## Next

The engine must come down to about 3,000 cells and about 2,500 flip-flops before any placement can
succeed, and the register unit and link receiver must move towards their estimates. The synthesis
also leaves an unused carry-out at the top of most carry chains, for which nextpnr adds a CCU2C;
cutting those in the flow saves two cells per chain in every unit. Routing, timing per clock, hold
and the placement picture wait for a design that fits.

## Second round: units cut for the fit

The engines were restructured around a ring store, and the link receiver, sorter, register unit
and Ethernet unit were cut. The flow also opens every CCU2C carry output that nothing reads before
packing (scripts/flow/prepack.py), because nextpnr adds a whole feed-out CCU2C for each connected
top carry output, even one that drives nothing. On the old netlist that removed 1,942 such
pairs (3,884 logic cells), and on the final one 880. Every pack below was made from a fresh clone
with `make synth pack` (yosys `synth_ecp5 -nowidelut`, nextpnr `--pack-only`).

| Commit | Engine (cells) | Logic cells | Flip-flops | DP16KD | Result |
|---|---|---|---|---|---|
| 0b468a9 | 6,928 | 96,213 (115 %) | 78,493 (93 %) | 125 | placer stopped in legalisation |
| ff98f3f | about 5,800 | 85,381 (102 %) | 66,976 (80 %) | 125 | not placed |
| 5edcf55 | about 5,300 | 80,817 (96 %) | 59,628 (71 %) | 125 | static placer, seed 1: strict legalisation for 26 min, stopped |
| c17a5e6 | 5,055 | 77,362 (92 %) | 58,131 (69 %) | 149 | no legal placement, below |
| 7c3a670 | 5,009 | 77,144 (92 %) | 58,051 (69 %) | 165 | static, seeds 1 to 3, and analytical placer (density 0.95), seed 2: no legal placement, below |
| 8398d7f | 4,997 | 76,936 (92 %) | 58,059 (69 %) | 165 | packed by the CI run of that commit, not placed |

A synthesis of 7c3a670 without `-nowidelut` packed to 78,189 cells, more than with it, so the
flag stays.

```
Info: 	              DP16KD:     165/    208    79%
Info: 	          MULT18X18D:      58/    156    37%
Info: 	          TRELLIS_FF:   58051/  83640    69%
Info: 	        TRELLIS_COMB:   77144/  83640    92%
Info: overlap: COMB=10.0%, FF=2.0%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 92164 cells...
```

The global placement leaves about a tenth of the logic sites overfilled, and with 8 % of the
sites free the legaliser has to carry those cells far, past carry chains and distributed RAMs
that need whole slices. The runs below were stopped by hand, none of them having left that step. They shared the
machine with other work at a load of 5 to 46 on 15 cores.

| Netlist | Placer | Seed | Time in the step when stopped |
|---|---|---|---|
| c17a5e6 | static | 1 | 90 min in strict legalisation |
| 7c3a670 | static | 1 | 50 min in strict legalisation |
| 7c3a670 | static | 2 | 34 min in strict legalisation |
| 7c3a670 | static | 3 | 34 min in strict legalisation |
| 7c3a670 | analytical (`--placer-heap-beta 0.95`) | 2 | 54 min in its first legalisation |
| c17a5e6 | analytical (default) | 1 | 25 min in its first legalisation |

## Not done

No routing, clock frequency, hold check, routed crossing delay, placement picture or bitstream
exists for the whole device. Grade 7 was not attempted. An estimated 10,000 more logic cells must
go (the engines are 8 x 4,997 against 8 x 2,200 estimated, the merger 6,330 LUT4 against 2,500 and
the register unit 6,881 against 3,000) before a placement can be expected.

## Pack after the defect mends

The CI pack of commit e932312 (`make pack`, from the clean clone that ran
`.ci/run`) holds the merger queues, the marker timing of the offset rebuild,
the per-chip loss times of the degraded flag and the other mends.

```
Info: 	              DP16KD:     181/    208    87%
Info: 	          MULT18X18D:      58/    156    37%
Info: 	          TRELLIS_FF:   60275/  83640    72%
Info: 	        TRELLIS_COMB:   82190/  83640    98%
```

| Item | 8398d7f | e932312 |
|---|---|---|
| TRELLIS_COMB | 76,936 (92 %) | 82,190 (98 %) |
| TRELLIS_FF | 58,059 (69 %) | 60,275 (72 %) |
| DP16KD | 165 | 181 |
| MULT18X18D | 58 | 58 |

No placement was tried on this netlist. With 2 % of the logic sites free
the legalisation that did not finish at 92 % can be expected to fare no
better, so about 15,000 logic cells must now go before a placement can be
expected.

## Pack at 4f4e647

The CI pack of commit 4f4e647 adds the sorters' proof point for the chip
link degraded flag and OFFSET_TRIM crossing to clk_core beside
MEASURED_DELAY. The sorter grew by about 81 LUTs and the register unit to
7,821 LUTs (test-regs-synth).

```
Info: 	              DP16KD:     181/    208    87%
Info: 	          TRELLIS_FF:   60846/  83640    72%
Info: 	        TRELLIS_COMB:   83070/  83640    99%
```

| Item | e932312 | 4f4e647 |
|---|---|---|
| TRELLIS_COMB | 82,190 (98 %) | 83,070 (99 %) |
| TRELLIS_FF | 60,275 (72 %) | 60,846 (72 %) |
| DP16KD | 181 | 181 |
| MULT18X18D | 58 | 58 |

No placement was tried on this netlist either.

## Mapping scripts

Before more logic is cut, the LUT mapping was tried on the netlist of
d6919e4, whose RTL is that of 4f4e647. Each row was synthesized from a fresh
clone with `make synth pack`, the mapping given to yosys by
`scratchpad -set abc9.script` ahead of `synth_ecp5 -nowidelut`. The yosys
of this machine maps with ABC9 by default, so `-abc9` gave the default
netlist cell for cell.

| Mapping | LUT4 | CCU2C | TRELLIS_COMB packed | Synthesis and pack |
|---|---|---|---|---|
| default, and `-abc9` | 59,370 | 9,223 | 83,070 (99 %) | 9.5 min |
| default script with `&if -a` | 59,351 | 9,223 | 83,051 (99 %) | 11.4 min |
| deep script, below | 57,167 | 9,210 | 80,829 (96 %) | 16.0 min |
| `-abc9 -dff` | | | | stopped after 50 min in one ABC call |

The flip-flops pack to 60,846 in every finished row. The deep script repeats
rounds of restructuring and remapping with `&mfs` after each:

```
+&scorr; &sweep;&dch -C 500;&unmap; &if {W} {D} {R} -v; &save; &load; &mfs;&st; &dsdb;&unmap;
&if {W} {D} {R} -v; &save; &load; &mfs;&st; &syn2 -m -R 10; &dsdb;&blut -a -K 6;&unmap;
&if {W} {D} {R} -v; &save; &load; &mfs;&st; &sopb;&unmap; &if {W} {D} {R} -v; &save; &load;
&mfs;&st; &dsdb;&unmap; &if {W} {D} {R} -v; &save; &load; &mfs;&st; &syn2 -m -R 10; &dsdb;
&blut -a -K 6;&unmap; &if {W} {D} {R} -v; &save; &load; &mfs;&unmap; &if {W} {D} {R} -v;
&save; &load; &mfs;&st; &dsdb;&unmap; &if {W} {D} {R} -v; &save; &load; &mfs;&st;
&syn2 -m -R 10; &dsdb;&blut -a -K 6;&unmap; &if {W} {D} {R} -v; &save; &load; &mfs;
```

(one line in use, broken here for width). It saves 2,241 logic cells, 2.7 %
of the device, and on the engine alone it also gains speed (runs/engine-ooc,
"Routed with the merger queue"):

| cluster_engine, out of context | Default | Deep script |
|---|---|---|
| LUT4 | 4,027 | 3,779 |
| TRELLIS_COMB | 5,319 | 5,071 |
| Seeds 1, 2, 3 (MHz, aim 107) | 92.58, 96.00, 93.65 | 98.90, 103.27, 100.50 |

The flow keeps the default mapping for now. The deep script adds about
6.5 minutes to every synthesis, the CI run's included, every unit timing
run would have to be repeated under it, and 96 % still leaves the device
short of the room that placement needs.

## Placement of the deep-mapped netlist

The netlist of the deep script (80,829 logic cells, 96 %) was given to
`scripts/flow/pnr.sh 8 1`, the command of `make pnr SEED=1` (static placer),
from the fresh clone of d6919e4, beside the other runs described here. The
global placement ended with about a tenth of the logic sites overfilled, as
at 92 %, and the strict legalisation of all cells then ran for 2 h 31 min
without an end, after which the run was stopped.

```
Info: 	        TRELLIS_COMB:   80829/  83640    96%
Info: overlap: COMB=11.9%, FF=2.9%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 94576 cells...
```

So the deep mapping alone does not make the device placeable. No placement
picture exists, because nextpnr writes none before it legalises.

## Pack at d883cb5

The pack of d883cb5 (`make synth pack` from a fresh clone) adds the
sorters' re-proof of a chip that is not lost, about 46 logic cells per
sorter.

```
Info: 	              DP16KD:     181/    208    87%
Info: 	          TRELLIS_FF:   60854/  83640    72%
Info: 	        TRELLIS_COMB:   83557/  83640    99%
```

83 logic cells are left free.
