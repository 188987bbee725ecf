# link-ooc: one chip's link receiver, out of context

`make link-ooc` synthesizes `link_receiver` (two lanes, training controller,
decode table, round-trip timer and the crossing FIFO) with
`synth_ecp5 -nowidelut` and places and routes it with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context`, seed 1.
The word clock is asked for 160 MHz, a third above its 120 MHz, and clk_core
for 107 MHz. The target fails on a synthesis warning or on a missed clock.
Seeds 2 to 4 were run by hand on the same netlist.

## Result

The netlist after the LUT reduction below has 1118 TRELLIS_COMB, down from
1420, and meets 160 MHz on the word clock on all four seeds. Seeds 2 to 4
were run by hand on the same netlist.

| Seed | clk_word (MHz) | clk_core (MHz) |
|---|---|---|
| 1 | 175.72 | 173.70 |
| 2 | 190.01 | 178.00 |
| 3 | 191.28 | 180.31 |
| 4 | 184.06 | 174.55 |

```
Info: Max frequency for clock 'clk_word': 175.72 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'clk_core': 173.70 MHz (PASS at 107.01 MHz)
Info: 	          TRELLIS_FF:    1557/  83640     1%
Info: 	        TRELLIS_COMB:    1118/  83640     1%
Info: 	        TRELLIS_RAMW:      12/  10455     0%
```

The critical clk_word path on seed 1 is now the clock-to-output of the
decode table EBR into its first output register (4.26 ns of 5.69 ns). The
budget of 600 LUTs per chip is still not met. Eight receivers take 8,944
TRELLIS_COMB against 4,800.

## LUT reduction

One chip's receiver took 1420 TRELLIS_COMB, which puts the eight receivers
more than twice over their share of the device. Each block was synthesized
alone with `synth_ecp5 -nowidelut` and its cells traced back to the
registers that they feed. Three causes stood out. The round-trip sum was
mapped by yosys as a multi-operand adder into 62 LUT4 and 13 CCU2C, for a
result needed a few times per exposure. Many registers with a clear and a
load in separate branches got a multiplexer per bit in front of them, where
a flip-flop reset and enable would do (the window registers alone took 28
LUT4). And nextpnr adds two feed CCU2C to every carry chain, so each short
counter or constant compare in a chain cost four cells more than `stat`
shows (84 cells for 22 chains at run 26).

The changes are listed below with the seed-1 figures after each.

| Run | Change | TRELLIS_COMB | clk_word (MHz) |
|---|---|---|---|
| 21 | starting point | 1420 | 161.97 |
| 22 | lane: tap step on one adder, one-hot character counts with only first and last flags piped, error count held one ahead so the limit compare needs no adder, hold count one-hot, character taken in two shifts | 1340 | 178.51 |
| 23 | training timer of 15 bits, constant limits compared on their set bits, dwell read on nine bits and compared without an adder | 1292 | 154.25 (fail) |
| 24 | release decision of the hold taken from a registered flag | 1296 | 177.34 |
| 25 | round-trip timer bit-serial, stamps of 14 bits | 1228 | 168.29 |
| 26 | loss counters cleared through flip-flop resets, type codes cross on two bits (FIFO 47 bits, 12 DPR16X4) | 1206 | 170.04 |
| 27 | good-word run counted by an LFSR, window registers with one clear and one load each | 1151 | 156.94 (fail) |
| 28 | window enables taken from the registered dwell end without the state decode | 1135 | 175.87 |
| 29 | disparity hold kept as full, waiting and fate bits per stage | 1118 | 175.72 |

Run 23 missed on the release decision of the hold, which went through the
new one-hot count and the pushed state into the slot-state reset (seven LUT
levels). The pushed word's waiting flag is now registered with the push.
Run 27 missed on seed 1 only (seeds 2 to 4 gave 172.18 to 173.97 MHz), on
the path from the training state through `record` into the enables of the
window registers. `dwell_done` can only be high in a cycle that is still in
SCAN_TAP, so `record` no longer decodes the state.

```
Info: Max frequency for clock 'clk_word': 154.25 MHz (FAIL at 160.00 MHz)   run 23
Info: Max frequency for clock 'clk_word': 156.94 MHz (FAIL at 160.00 MHz)   run 27
```

The disparity hold of run 29 keeps a full bit, a waiting bit and two fate
bits (error, lost) per stage instead of a three-bit state. The fate bits of a
waiting word are rewritten from the events every cycle, so they are already
right in the cycle that the word stops waiting, and a released word needs
only its waiting bit cleared. Before it went in, the new hold and the former
one were run side by side in Verilator and Icarus on 4 million cycles of
random pushes, confirmations, errors, losses, stalls and resets with no
difference in any output. A copy with a planted fault in the loss rule gave
1267 differences. The harness is not part of the repository, because it
needs the former hold as its reference.

The round-trip timer now sums 256 b + constant - (3 tap + 192 wait) one bit
a cycle, least significant first, and keeps the residue of the sum over 128
modulo 3 as it goes. The division by 3 then runs on the difference, which is
a multiple of 3, and is exact from the bottom up. The result comes 40 cycles
after the answer is confirmed instead of about 20. A new testbench
(`make test-link-round-trip`) checks it against the datasheet formula over
the field extremes, negative results, replaced and dropped answers and 3000
random answers. The former timer, wrapped to the narrower stamps, passed the
same testbench in Icarus before it was replaced.

Three other changes were synthesized and not kept, because they gained
nothing: the comma compare written as three overlapping groups of four bits
(249 LUT4 for the lane either way), a `wider` flag kept by an equality
compare instead of the carry-chain compare (16 LUT4 more for 6 CCU2C less),
and one-hot coding of the training state (131 against 128 LUT4). Seven-bit
increments built from gates in the training controller gave 1131 cells
against 1135 and were not kept either. One adder for the tap, error and
silence counts of a lane, with zero bits between the fields, was meant to
save the feed cells of two chains. yosys split it again at the constant bits
into three chains, and the receiver grew to 1126 cells, so it was not kept.

The per-block figures, each block synthesized alone, are below (the last
column is taken at run 29).

| Block | LUT4 / CCU2C at run 21 | LUT4 / CCU2C at run 29 |
|---|---|---|
| lane_receiver, each | 274 / 24 | 227 / 16 |
| link_training | 181 / 56 | 136 / 34 |
| round_trip | 136 / 22 | 118 / 7 |
| whole receiver | 946 / 141 | 792 / 88 |

The retrain times of `make test-link-unit` are unchanged (916.0 us at
TRAIN_DWELL 384 and 965.1 us at 400), and so are the windows and taps that
it reports. The link targets lint-link, test-link-smoke, test-link-rom,
test-link-xcheck, test-link-crossing, test-link-unit and test-link-round-trip
pass on the run-29 sources. At the repository head with these sources,
test-top-nominal and test-top-reset-word-left pass, and test-top-nominal
prints the same lines as with the run-21 receiver sources, calibration and
both exact frame comparisons included. The other top-level scenarios were
not run.

Of the two feed cells per chain, the one at the top is added even where
nothing uses the carry-out. yosys leaves the last CCU2C's COUT on a net
without loads, and nextpnr then places a feed-out CCU2C for it. With those
17 COUT pins disconnected in the run-29 JSON (an edit for this measurement
only, not part of the flow), seed 1 gives 1084 TRELLIS_COMB and 177.59 MHz.
The same edit in the device flow would save two cells on every carry chain
of every unit.

The remaining logic is spread thinly. Each lane holds about 30 LUT4 of comma
search over four bit positions, 22 of character selects in front of the
decode table, about 30 of disparity hold and 30 of loss monitoring. The crossing
takes 72 cells of distributed RAM and 46 LUT4 of lane select. Reaching 600
would take a different partition, for example one framing and hold path
shared by both lanes of a chip, and was not attempted.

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

The run-21 netlist had the cells below for one chip, against 792 LUT4, 88
CCU2C, 12 DPR16X4 and 1557 TRELLIS_FF at run 29.

| Cell | Count |
|---|---|
| LUT4 | 946 |
| CCU2C | 141 |
| TRELLIS_DPR16X4 | 13 |
| TRELLIS_FF | 1492 |
| DP16KD | 1 |

The EBR budget of 8 is met exactly, with one decode table per chip.

## Not checked

Hold slack was not looked at beyond nextpnr's own routed check. The crossing
paths (Gray pointers and handshake flags into their synchronizers) carry no
max-delay constraint in this run, and grade 7 was not run. Seed 1 now passes
with 0.56 ns of slack on clk_word, the least of the four seeds. The figures
move by a few cells with incidental source edits. Moving one declaration in
the training controller gave 1123 TRELLIS_COMB and 171.32 MHz, and it was
moved back.
