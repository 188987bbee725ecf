# link-ooc: one chip's link receiver, out of context

`make link-ooc` synthesizes `link_receiver` (two lanes, training controller,
decode table, round-trip timer and the crossing FIFO) with
`synth_ecp5 -nowidelut` and places and routes it with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context`, seed 1.
The word clock is asked for 160 MHz, a third above its 120 MHz, and clk_core
for 107 MHz. The target fails on a synthesis warning or on a missed clock.
Seeds 2 to 4 were run by hand on the same netlist.

## Result

The netlist after the training changes below meets 160 MHz on all four
seeds. Seeds 2 to 4 were run by hand on the same netlist.

| Seed | clk_word (MHz) | clk_core (MHz) |
|---|---|---|
| 1 | 161.97 | 164.58 |
| 2 | 168.10 | 172.38 |
| 3 | 179.95 | 183.76 |
| 4 | 172.74 | 168.18 |

```
Info: Max frequency for clock 'clk_word': 161.97 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'clk_core': 164.58 MHz (PASS at 107.01 MHz)
Info: 	        TRELLIS_COMB:    1420/  83640     1%
Info: 	              DP16KD:       1/    208     0%
```

## Training timeline rework

The link unit testbench failed on the training controller in two ways.
The scan began as soon as chip control answered the MODE = 1 frame, while
the chip switches up to 10 us later, so lane 1's window of taps 0 to 54 was
recorded as 3 to 54. Each tap also cost the dwell plus about 22 cycles of
move and settling, and a failed attempt sent a MODE = 0 frame before the
next MODE = 1 frame, so the power-cycle retrain at TRAIN_DWELL 400 took
1025 us against the 1 ms limit.

The controller now waits 1200 cycles after the answer before it scans, and
it restarts that wait if another answer arrives during the wait or the
scan. The tap period is counted from the move, so a scan takes 128 dwells
and the first 16 cycles of each tap go unchecked. Tap steps take two cycles
instead of four, which keeps the centring within 2.1 us. A failed scan drops
the request for 32 cycles only, and chip control sends one MODE = 1 frame
for it. Attempts now start on activity of either lane.

The first netlist with these changes missed on seed 1 (154.56 MHz) on the
late-lock and mode-answer terms into the window enables, and then
(158.73 MHz) on the timer compare through the lane's settled flag into the
timer reset. The check results, the late-lock flag, the settled flag and
the timer compares are now registered.

| Run | Change | clk_word (MHz) | TRELLIS_COMB | Retrain at dwell 400 |
|---|---|---|---|---|
| 18 | before the rework | 178.41 | 1354 | 1025.3 us |
| 19 | switch wait, tap periods from the move, retry without MODE = 0 | 154.56 | not kept | 965.1 us |
| 20 | check results and late lock registered | 158.73 | not kept | 965.1 us |
| 21 | settled flag and timer compares registered | 161.97 | 1420 | 965.1 us |

The retrain figures are from `make test-link-unit`, measured from the
chip's return to chip up. At TRAIN_DWELL 384 the same test measures
916.0 us.

## Earlier steps

The table lists the seed-1 figures after each earlier change.

| Run | Change | clk_word (MHz) | TRELLIS_COMB |
|---|---|---|---|
| 1 | first complete receiver, table decoder in LUTs | 136.35 | 1896 |
| 2 | comma search one register ahead of the framing | 136.59 | 1928 |
| 3 | window centre and width registered | 134.05 | 1934 |
| 4 to 13 | decode table in EBR, training rewrite, one-hot framing rings, registered hold decisions | 140.8 to 170.9 | 1282 to 1358 |
| 14 | window registers driven from one process | 156.89 | 1357 |
| 15 | registered dwell end and late-lock flag | 164.31 | 1359 |
| 16 | staging register before the crossing FIFO | 175.87 | 1342 |
| 17 | registered tap-end flag | 164.66 | 1345 |
| 18 | round trip takes a newer answer, lane registers regrouped | 178.41 | 1354 |

Runs 1 to 3 failed in the framing stage, where the comma flags, the
candidate boundary and its adder formed eight to ten logic levels. The
framing was rebuilt as two one-hot rings of the ten bit phases that turn by
four bits a cycle, and a stray comma now seeds the candidate one cycle later,
which takes every adder out of the loop. The EBR read is registered twice,
because its clock-to-output of 4.26 ns left too little of the 6.25 ns period.

Runs 4 to 13 are not valid. The training rewrite reset `window_first` and
`window_last` in a second process, and yosys resolved the conflict by tying
both registers to zero:

```
Warning: Driver-driver conflict for \training_control.window_first  between cell
$auto$ff.cc:337:slice$3847.Q and constant 1'0 in link_receiver: Resolved using constant.
```

Verilator's lint did not report it. The registers are now driven from one
process, and `link-ooc` fails on any synthesis warning. With the real window
logic back, run 14 missed on the dwell and late-lock compare into the window
enables, and seed 3 of run 16 missed on the CFLAG compare into the scan
counter. Registering those flags closed all four seeds.

## Size

The final netlist has the cells below for one chip.

| Cell | Count |
|---|---|
| LUT4 | 946 |
| CCU2C | 141 |
| TRELLIS_DPR16X4 | 13 |
| TRELLIS_FF | 1492 |
| DP16KD | 1 |

nextpnr counts 1420 TRELLIS_COMB per chip, so eight receivers take about
11,360 against the budget of 4,800 LUTs. This budget is not met. The EBR
budget of 8 is met exactly, with one decode table per chip. Synthesized on
their own, one lane takes 273 LUT4 and 24 CCU2C, the training controller 194
and 41, the round-trip timer 133 and 22, and the crossing FIFO 47 and 9 with
13 DPR16X4. These block figures date from run 18 and were not taken again
after the training rework.

## Not checked

Hold slack was not looked at beyond nextpnr's own routed check. The crossing
paths (Gray pointers and handshake flags into their synchronizers) carry no
max-delay constraint in this run, and grade 7 was not run. Seed 1 passes
with 0.08 ns of slack, so small changes elsewhere in the receiver can tip it.
