# divide-ooc: centroid divider array out of context

`make divide-ooc` synthesizes `centroid_divider` with `synth_ecp5 -nowidelut` and places and routes it with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 80 --seed 1`. The target is the
specification's 80 MHz with a third in hand (106.7 MHz), inside 3,200 LUT4, 2 EBR and 24 MULT18X18D.

## Cause and fix

The first version chose the grant combinationally from the valids of the same cycle. Synthesis gave 3,756 LUT4
and 373 CCU2C, about 4,500 LUT4 in all, so it was never placed. ABC folded the grant logic into every bit of the
nine-way multiplexer of the 327 bits of sums and chip_hits, which cost about 8.5 LUT4 per bit instead of 6.
The grant is now chosen a cycle ahead and held in a register. An engine brings only its own slot of chip_hits,
so those 128 bits need one LUT4 each. Together this brought the array to 2,950 LUT4.

The first placed run closed at 116.8 MHz. Its worst path ran from the grant register through two carry chains
in the arbiter (the mask above the grant and the lowest-one pick) into the grant's reset input. The mask is now
kept in a register beside the grant, and the lowest request is found with a prefix OR. The run closed at
126.4 MHz, and the worst path is still the arbiter's 9-bit decision, now without carry chains:

```
Info:   clk-to-q  0.40  0.40 Source arbiter.grant_TRELLIS_FF_Q_7.Q
Info:    routing  0.86  1.25 Net grant[7] (66,14) -> (71,14)
Info:      setup  0.00  7.91 Source arbiter.grant_TRELLIS_FF_Q_8.CE
Info: 2.19 ns logic, 5.72 ns routing
Info: Max frequency for clock 'clk': 126.36 MHz (PASS at 80.00 MHz)
```

The multiplier stages were never critical. A registered 18 x 18 product takes about 5.5 ns.

Most flip-flops delay the record fields and chip_hits (193 bits over 16 stages). A trial that kept them in
16 x 4 distributed RAM saved 2,814 flip-flops, but nextpnr counts 192 RAM and 96 RAMW LUT4s for it, which put the
array at 3,232 LUT4, over the budget. It was not adopted.

## Figures

| Run | LUT4 | FF | EBR | MULT | Fmax |
|---|---|---|---|---|---|
| combinational grant, synthesis only | about 4,500 | 6,965 | 1 | 18 | not placed |
| registered grant, carry-chain priority, seed 1 | 2,950 | 6,965 | 1 | 18 | 116.84 MHz |
| registered grant, prefix priority, seed 1 (committed) | 2,935 | 6,972 | 1 | 18 | 126.36 MHz |
| same netlist, seed 2 | | | | | 131.65 MHz |
| same netlist, seed 3 | | | | | 134.26 MHz |
| same netlist, seed 4 | | | | | 133.44 MHz |
| same netlist, grade 7, seed 1 | | | | | 117.29 MHz |
| registered valid and ready around the array, seed 1 | 2,935 | 6,992 | 1 | 18 | 129.00 MHz |
| trial: record fields delayed in distributed RAM, seed 1 | 3,232 | 4,158 | 1 | 18 | 138.48 MHz |

```
Info:     Total LUT4s:      2935/83640     3%
Info:               DP16KD:       1/    208     0%
Info:           MULT18X18D:      18/    156    11%
Info:           TRELLIS_FF:    6972/  83640     8%
```

## Unchecked

Out of context, nextpnr does not time paths from and to ports. In the device, out_ready comes from the accept
point and drives the enable of about 7,000 flip-flops. The last row wraps the array in registers on in_valid,
out_ready, in_ready and out_valid (tb/divide_smoke/ooc_harness.sv, the second run of the make target) so that
this fan-out is timed from a register. It closed at 129.0 MHz, but the accept point's own logic before out_ready
is not included. Seeds 2 to 4 and grade 7 were run by hand on the committed netlist and are not part of the make
target. The module renaming that followed left the seed 1 figures unchanged (126.36 and 129.00 MHz).
