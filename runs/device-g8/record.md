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
