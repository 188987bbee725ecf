# link-ooc: one chip's link receiver, out of context

The run synthesizes `link_receiver` (two lanes, training controller, round-trip
timer and the crossing FIFO) with `synth_ecp5 -nowidelut` and places and routes
it with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context`,
seed 1. The word clock is asked for 160 MHz, a third above its 120 MHz, and
clk_core for 107 MHz. The command is `make link-ooc`.

## Results

Three runs were made. The table gives the routed figures of each.

| Run | Change before the run | clk_word (MHz) | clk_core (MHz) | TRELLIS_COMB |
|---|---|---|---|---|
| 1 | first complete receiver | 136.35 | 166.56 | 1896 |
| 2 | comma search moved one register ahead of the framing counters | 136.59 | 186.57 | 1896 |
| 3 | window centre and width check registered (SCAN_SUM state) | 134.05 | 161.00 | 1934 |

Run 1 failed on the framing stage: the comma flags, the candidate boundary and
`candidate_fill` formed an eight-level path from `recent` to an LSR input.
Registering the comma search removed that path, and run 2 then failed on the
training controller, from `window_first` through the centre adder to the CE of
`tap_target`. Run 3 registers the centre and the width check, and the worst
path is again in the framing stage, ten levels from `fill` to the reset of
`candidate_position`:

```
Info:   clk-to-q  0.40  0.40 Source g_lane[1].lane.fill_TRELLIS_FF_Q.Q
Info: 2.48 ns logic, 4.98 ns routing
ERROR: Max frequency for clock 'clk_word': 134.05 MHz (FAIL at 160.00 MHz)
Info: Max frequency for clock 'clk_core': 161.00 MHz (PASS at 107.01 MHz)
```

Every run meets 120 MHz on clk_word, with 12 % margin at best. The target of
160 MHz is not met. The next step is to pipeline the candidate framing (agree
and stray decided one cycle after the comma flags, with the candidate counters
advanced by a registered age) so that no path crosses both framings.

## Size

Run 3 reports the cells below for one chip (`stat` after synthesis).

| Cell | Count |
|---|---|
| LUT4 | 1244 |
| CCU2C | 219 |
| TRELLIS_DPR16X4 | 13 |
| TRELLIS_FF | 1229 |
| DP16KD | 0 |

nextpnr counts 1934 TRELLIS_COMB for the chip, so eight receivers need about
15,500 against the budget of 4,800 LUTs, more than three times over. No EBR is
used (budget 8). The largest parts are the two 8b/10b decoders (about 114 LUT4
each as a table), the training window logic and counters (165 LUT4, 55 CCU2C),
the round-trip timer (about 128 LUT4, 27 CCU2C) and the loss counters of each
lane.

## Not checked

Hold time is reported by nextpnr only as part of the routed check and was not
looked at separately. Seeds other than 1 were not run. The crossing paths
(Gray pointers and handshake flags into the synchronizers) carry no max-delay
constraint in this run.
