# link-ooc: one chip's link receiver, out of context

`make link-ooc` synthesizes `link_receiver` (two lanes, training controller,
decode table, round-trip timer and the crossing FIFO) with
`synth_ecp5 -nowidelut` and places and routes it with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context`, seed 1.
The word clock is asked for 160 MHz, a third above its 120 MHz, and clk_core
for 107 MHz. The target fails on a synthesis warning or on a missed clock.
Seeds 2 to 4 were run by hand on the same netlist.

## Result

The netlist after the restructuring below has 1014 TRELLIS_COMB and 1258
flip-flops, down from 1118 and 1557, and meets both clocks on seeds 1 to 4. The budget of 600 LUTs
per chip is not met. Eight receivers take 8,112 TRELLIS_COMB against 4,800.

| Seed | clk_word (MHz) | clk_core (MHz) |
|---|---|---|
| 1 | 173.82 | 195.31 |
| 2 | 170.94 | 206.57 |
| 3 | 182.15 | 220.22 |
| 4 | 176.96 | 170.77 |

```
Info: Max frequency for clock 'clk_core': 195.31 MHz (PASS at 107.01 MHz)
Info: Max frequency for clock 'clk_word': 173.82 MHz (PASS at 160.00 MHz)
Info: 	          TRELLIS_FF:    1258/  83640     1%
Info: 	        TRELLIS_COMB:    1014/  83640     1%
Info: 	        TRELLIS_RAMW:      12/  10455     0%
```

The figures before and after are compared below for one chip. The
yosys count is LUT4 plus two per CCU2C.

| Item | Run 29 | Run 35 |
|---|---|---|
| TRELLIS_COMB after packing | 1118 | 1014 |
| LUT4, CCU2C (yosys) | 792, 88 | 886, 19 |
| LUT4 + 2 CCU2C | 968 | 924 |
| carry chains | 19 | 4 |
| TRELLIS_FF | 1557 | 1258 |
| DPR16X4, DP16KD | 12, 1 | 12, 1 |
| clk_word, seeds 1 to 4 (MHz) | 175.72, 190.01, 191.28, 184.06 | 173.82, 170.94, 182.15, 176.96 |

## Loopback search and one round trip per side

The loopback edge was placed to the nearest bit, so the round trip carried
up to a bit (1.33 fine bins) of error on its own, and `test-link-smoke`
measured 4 fine bins against a true 2.94. Each receiver also carried its
own round-trip timer with its own loopback edge counter, four copies per
side of the same loopback input.

The loopback edge now has its own block, `loop_search`, once per side. It
takes the first of the eight calibration pulses at tap 0 as the reference
bit and spends the other seven on a binary search of the DELAYF tap, so the
edge is placed to one tap. The eighth pulse is measured. The round trip
became one `round_trip` per side, which holds each chip's answer count, lane
and wait and runs one shared bit-serial sum and division, with the
loopback tap as one more serial operand. The receiver only marks its
answers. The smoke test at first measured 2 fine bins, because its pulses
were 20 us apart on a word clock of 8.332 ns, which moved the pulse phase
from one pulse to the next. On the device the pulses are 2400 word-clock
cycles apart and arrive at one phase, so the testbench now spaces them the
same way, and then measured 3.

```
round trip: loopback 1200 ps, loop tap 16, lane tap 84, wait 56, measured 3 fine bins, true 2.94, error 88 ps
round trip: loopback 1900 ps, loop tap 71, lane tap 84, wait 3, measured 2 fine bins, true 2.72, error -1125 ps
Info: Max frequency for clock 'clk_word': 180.44 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'clk_core': 188.86 MHz (PASS at 107.01 MHz)
Info: 	        TRELLIS_COMB:     910/  83640     1%
```

The second calibration of the smoke test is 1125 ps off, which is the chip
wait truncated to a whole fine bin (-370 ps) and the rounding of the offset
(-755 ps). Both are terms of the specification's error budget. The sizes
before and after are compared below, packed with `--pack-only`, the
receiver at commit f18e1f0 and now.

| Item | Before | After |
|---|---|---|
| link_receiver, TRELLIS_COMB | 1014 | 910 |
| link_receiver, TRELLIS_FF | 1258 | 1108 |
| round_trip, packed alone | 112 per chip | 246 per side |
| round_trip, TRELLIS_FF | 150 per chip | 294 per side |
| loop_search | none | 79 per side, 55 FF |
| one side, four receivers with timing, TRELLIS_COMB | 4056 | 3965 |
| one side, four receivers with timing, TRELLIS_FF | 5032 | 4781 |

By these counts the device saves 182 cells and 502 flip-flops, far less
than the four timers' 448 cells per side suggested. The whole device,
synthesized with `make synth` and packed with `make pack`, gives the
figures below, at commit f18e1f0 and with the change.

| Whole device | Before | After |
|---|---|---|
| TRELLIS_COMB | 80,817 | 80,533 |
| TRELLIS_FF | 59,628 | 59,216 | The shared timer still holds each
chip's answer count (14 bits), wait and result, and selects one chip's
operands into the serial sum, which takes about 43 cells per chip. The
search is 79 cells against the estimate of 50.

The tap was first weighed as 3/192 fine bin (24.41 ps). At a step of 27.5
ps, the top of the assumed range, over the 123 taps that the lane and
loopback taps can differ by, that left the worst-case budget 25 ps over one
fine bin. The tap is now weighed as 49/3072 fine bin (24.92 ps), with the
sum four bits wider and 44 cycles per answer, and the budget closes with 6.5
ps to spare. This cost the round trip 6 cells and 14 flip-flops. The wider
column first routed at 166.31 MHz, through the select of the loopback tap
bit, which is now registered a step ahead (195.69 MHz, seed 1, 160 MHz
asked).

In the top-level testbench all eight chips measure within one fine bin of
half their round trip. The chips whose lane window the scan cut short, at
tap 0 or where the PRBS-7 pattern started during the scan, came out up to
242 ps lower or 159 ps higher than half the round trip, because their
trained tap is not the middle of the eye. These figures were taken with the
earlier tap weight, from a testbench build with extra prints that was not
kept. The top-level testbench first
compared each delay with the forward path alone, without the half of the
0.5 ns loopback trace that the measurement takes off every chip of a side,
and `test-top-drift` failed on chip 5 (2 fine bins against 3.01). The
comparison now takes that half off.

Not checked: seeds 2 to 4 of `link-ooc` were not run on the new netlist,
`loop_search` and `round_trip` were placed and routed out of context on
seed 1 only, and the whole device was packed but not placed. The four-state
Icarus run of the whole device (`make test-device-xcheck`) passes.
`test-top-peak` fails on the same record with and without the change. No
board tap step or eye width was measured.

## Decode, reframe, search and training-start mends

Four defects of the receiver were mended at commit 2b9c372. The decode
table now flags a D.x.7 character whose 4b sub-block does not fit its 6b
sub-block. A comma on the boundary of a candidate equal to the present
framing confirms the held words instead of reframing. Both lanes clear
their activity history when either lane is lost. The loopback search
starts at a calibration's own first pulse, holds the delay at tap 0 until
272 cycles before a trial pulse is due, and voids a search whose first
pulse may have been sampled off tap 0. `make link-ooc` and
`make link-side-pack` were run on that commit and on main (8f84aad), the
other seeds by hand on the same netlists.

| Item | 8f84aad | 2b9c372 |
|---|---|---|
| link_receiver, TRELLIS_COMB | 910 | 908 |
| link_receiver, LUT4 and CCU2C (yosys) | 782, 19 | 780, 19 |
| link_receiver, TRELLIS_FF | 1108 | 1108 |
| lane_receiver packed alone, TRELLIS_COMB | 262 | 266 |
| loop_search packed alone, TRELLIS_COMB and FF | 79, 55 | 95, 62 |
| clk_word, seed 1 (MHz) | 180.44 | 169.06 |
| clk_word, seeds 2 to 4 (MHz) | not run | 169.15, 180.05, 184.09 |
| clk_core, seeds 1 to 4 (MHz) | 188.86 (seed 1) | 186.74, 172.50, 186.22, 185.19 |

The critical clk_word path is still the decode table's EBR output into its
first register. On seed 1 the register was placed 17 rows from the EBR:

```
Info:   clk-to-q  4.10  4.10 Source decode_table.table_rom.0.0.DOA14
Info:    routing  1.82  5.91 Net decode_table.read_a[14] (44,22) -> (43,5)
Info: Max frequency for clock 'clk_word': 169.06 MHz (PASS at 160.00 MHz)
Info: 	        TRELLIS_COMB:     908/  83640     1%
```

The table change only alters EBR contents. The search first used a
magnitude compare and two equality compares for its limits and packed at
105 cells, and then found each limit as the first count that holds all of
its set bits (95 cells). Placed and routed alone on seed 1 with its clock
asked at 160 MHz, it reaches 212.09 MHz (215.24 MHz before). Not checked: seeds 2 to 4 of main, hold beyond
nextpnr's own routed check, and the whole device with these changes.

## Restructuring for size

Run 29 was the starting point. About 300 of its flip-flops held copies of
data that the receiver kept elsewhere as well, and about a fifth of its
logic cells were carry chains with their feed cells. The changes are listed below with the seed-1
figures after each.

| Run | Change | TRELLIS_COMB | TRELLIS_FF | clk_word (MHz) |
|---|---|---|---|---|
| 29 | starting point | 1118 | 1557 | 175.72 |
| 30 | answer timed by an edge counter in the round-trip timer, whole word kept in partial | 1085 | 1286 | 172.71 |
| 31 | quotient shifted into the dividend, window centre computed into the tap target | 1079 | 1257 | 189.14 |
| 32 | widest-run test as an equality | 1074 | 1257 | 155.74 (fail) |
| 33 | round-trip constant registered a step ahead, dwell end on the set bits of the limit | 1072 | 1258 | 184.60 |
| 34 | data characters into partial from the table output, not kept | 1090 | 1241 | 185.60 |
| 35 | short counters stepped in gates, crossing FIFO pointers included | 1014 | 1258 | 173.82 |
| 36 | loopback edge taken after one register instead of three, not kept | 1018 | 1250 | 170.21 |

Each lane carried a 14-bit stamp through five pipeline registers for the
rare calibration answer, and the round-trip timer subtracted two stamps.
The timer now restarts a 12-bit cycle count at every loopback edge, and the
lane reports only the bit at which the answer's last character ends.
Counted in bits from the start of the edge's cycle, the answer's first bit
lies 75 bits before the count taken with the answer and the edge lies j
bits after the start, so the serial sum takes a constant of -19008 - 256 j,
which depends on j only in bits 8 to 10. The wait is read from the confirmed word in the
staging register, which removes the two answer registers of each lane. The
partial word was widened to 48 bits, so it holds the whole word in the
cycle after the push and the 48-bit push copy went. The quotient of the
division enters the dividend register as its bits are read.

The present run of passing taps can never outgrow the widest one and
follows it once it has caught up, so the run is widest exactly when the two
lengths are equal. The equality took the two compare chains out but moved
run 32's critical path into the round-trip sum, where the new constant took
two LUT levels ahead of the column and the residue:

```
Info:   clk-to-q  0.40  0.40 Source timing.elapsed_TRELLIS_FF_Q_12.Q
Info:    routing  1.10  1.50 Net timing.elapsed[10] (62,12) -> (62,6)
Info:      setup  0.00  6.42 Source timing.residue_bits_TRELLIS_FF_Q_1.DI
ERROR: Max frequency for clock 'clk_word': 155.74 MHz (FAIL at 160.00 MHz)
```

The constant bit is now decoded from the step count one step ahead and
registered. Run 34 shifted data characters into partial from the table
output, a stage earlier, to drop the eight-bit character register. It saved
16 flip-flops and cost 11 LUT4, so it was not kept. Run 36 took the
loopback edge after its input register, with the two cycles moved into the
constant (-21056 - 256 j). It passed the round-trip testbench and the
comparison below, but saved 8 flip-flops for 4 more LUT4, and LUTs are the
scarcer resource of the device, so it was not kept either.

nextpnr adds two feed CCU2C, four cells, to every carry chain. The packed
netlist of run 33 held 112 CCU2C for the 78 of yosys, 18 chains of which
most were short counters. The counters of up to 16 bits are now written as
gate-level increments, which yosys maps to LUT4 instead of a chain: the tap
step of each lane, the error and silence counts, the scan and run counts of
training, the edge count, the activity cycle count and the two pointer
steps of `cdc_fifo`. Only the 15-bit training timer, the two window-centre
adders and the FIFO's discard difference keep their chains, because in
gates the timer and the difference came out 4 and 2 cells larger. The
change to `cdc_fifo` reaches every crossing of the device.

The blocks packed on their own give the cells below.

| Block | TRELLIS_COMB, run 29 | TRELLIS_COMB, run 35 | TRELLIS_FF, run 29 | TRELLIS_FF, run 35 |
|---|---|---|---|---|
| lane_receiver, each | 273 | 262 | 521 | 387 |
| link_training | 238 | 206 | 159 | 145 |
| round_trip | 138 | 112 | 162 | 150 |
| cdc_fifo, 47 bits | 151 | 139 | 104 | 104 |
| whole receiver | 1118 | 1014 | 1557 | 1258 |

The rest of the whole receiver, about 33 cells, is the lane select in
front of the staging register and the cycle count. Each lane was also
synthesized with one part removed to see what the part costs. At run 33
its loss monitor was 37 LUT4 and 12 CCU2C, the error and silence counts
with their compares against LOSS_ERRORS and LOSS_SILENCE, which are
settings and cannot be folded into constants. The comma search over four
bit positions was 23 LUT4 and the disparity hold 29 LUT4 and 158
flip-flops. At run 35 the front end up to the table lookup (PRBS check,
tap, framing, comma search and character select) is 143 LUT4 of the 260.

Reaching 600 would take about 400 cells fewer. Nothing of that size is
left in one place. The lanes hold half the logic, spread over framing,
character select, hold and loss monitor, and training, the round trip and
the crossing each take 110 to 210. The crossing's twelve DPR16X4 alone
are 72 cells, because each DPR16X4 takes four RAM cells and two for its
write port, and the 47-bit lane select in front of it is one LUT4 a bit.
A shared training datapath and a shared character pipeline were costed
and not built. Processing the two lanes' windows in turn saves one
incrementer, one compare and one centre adder but needs a 2:1 select on
each operand, which costs as much. A character pipeline shared by both
lanes would save the decisions of stages B and C but needs an arbiter, a
skid register per lane and selects on every per-lane state bit. The one
EBR is taken up by the decode table (1024 entries of 16 bits on both
ports), so neither the crossing nor the hold can move into block RAM
within the budget of one EBR per chip.

## Behaviour check against the former receiver

The round-trip timer's interface changed, so `make test-link-round-trip`
was rewritten to time every answer from its own loopback edge, at a random
edge bit. It passes in Verilator and Icarus, and the case that weighs the
tap by two still fails.

Every change was also checked against the run-29 receiver. The former
sources, with their modules renamed, were instantiated beside the present
receiver in copies of the link smoke, link unit and link harness
testbenches, with the same inputs, and every output was compared at every
word and core clock cycle (`delay_wait` only with `delay_valid`, because it
now changes at the confirmation instead of at the answer). The smoke copy
sends 400 calibration pulses 3.0 to 3.05 us apart, so the edge falls on
every bit position. The harness is not part of the repository, because it
needs the former receiver as its reference.

| Testbench | Word-clock cycles compared | Results compared | Differences |
|---|---|---|---|
| link smoke, 400 calibration pulses | 266,555 | 400 | 0 |
| link unit, TRAIN_DWELL 384 | 286,962 | 0 | 0 |
| link unit, TRAIN_DWELL 400 | 296,944 | 0 | 0 |
| link harness, nominal | 33,003 | 1 | 0 |
| link harness, errors | 33,003 | 1 | 0 |

A copy whose round-trip timer took the answer bit one position off gave
109,584 differences in the smoke copy, so the comparison sees a one-bit
error of the round trip.

The whole-device testbench was also built from the run-29 checkout and run
on the scenarios nominal, errors, drift, reset-word-left and reset-ref. Its
output files (both ports' captures, the per-chip fates and the run
summary, and the record files of reset-ref) are byte for byte those of the
run-35 sources.

The link targets lint-link, test-link-smoke, test-link-rom,
test-link-xcheck, test-link-crossing, test-link-unit, test-link-round-trip
and test-toptb-link pass on the run-35 sources, and `make lint` is clean.
The top-level scenarios test-top-nominal, pause, errors, drift,
reset-word-left, reset-word-right, reset-core, reset-sys, reset-rx0 and
reset-rx1 pass, and test-top-reset-ref fails as it did before, on its known
cause outside the link. Of the other units that use `cdc_fifo`,
test-record-smoke and test-record-admission were run and pass.

## Loopback delay search

This estimate was written before the search was built. The section on the
loopback search and one round trip per side gives the result.

The search of the specification, Section 13.1, was not built, so the
loopback edge is placed to one bit (1.33 fine bins of round trip) instead
of one tap. The search moves the DELAYF of the side's loopback input
between the first seven calibration pulses until the pulse edge crosses a
bit boundary. The loopback input and its DELAYF are shared by the four
chips of a side, so the search belongs beside the I/O ring, once per side,
with a seven-bit tap and its step logic, the bit of the edge at tap 0 and a
successive-approximation register, an estimated 50 cells per side. Each
receiver would then add three times the side's crossing tap to the
round-trip sum as one more serial operand, with a shift register of eight
bits and a wider column carry, an estimated 10 cells per chip. The
receiver is over its budget already, so this adds to the excess, though
by less than one percent of the eight receivers. It was not built because
the calibration pulse sequence and the side-level wiring lie outside the
receiver.

## LUT reduction (runs 21 to 29)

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
max-delay constraint in this run, and grade 7 was not run. Seed 2 passes
with 0.40 ns of slack on clk_word, the least of the four seeds. The yosys LUT4 count moves by up to about ten
cells with incidental source edits, so changes of a few cells were judged
on TRELLIS_COMB after packing. The `cdc_fifo` change was simulated in the
link crossing test and in the top-level scenarios. The unit tests of the
other units that use it were not all run. The whole device was not
synthesized with the new receiver.

## Marker timing for the offset rebuild

The receiver now times every marker on its lane and gives the first one
after a retrain its arrival less MEASURED_DELAY (link receiver datasheet,
Section 8.3). Four `make link-ooc` runs on seed 1, R1 to R4, led to the final form.

| Run | Form of the marker arithmetic | clk_word (MHz) | TRELLIS_COMB | Result |
|---|---|---|---|---|
| R1 | sum, divide-by-3 as fifteen compares and the 18-bit add in one step at capture | 95.21 | not kept | fail |
| R2 | three registered steps, k formed by a `*` | 149.25 | 1356 | fail, yosys used a MULT18X18D |
| R3 | k as two registered adders for the two lanes in turn | 151.70 | 1370 | fail |
| R4 | sum at capture, divide-by-3 as long division in gates, quotient less 128 with no adder | 166.78 | 1141 | pass |

Runs R1 to R3 missed on the divide-by-3, which yosys built from compare
chains. In run R4 the critical clk_word path is again the decode table's
EBR output (4.26 ns) into its first register.

```
Info: Max frequency for clock 'clk_core': 191.35 MHz (PASS at 107.01 MHz)
Info: Max frequency for clock 'clk_word': 166.78 MHz (PASS at 160.00 MHz)
Info: 	          TRELLIS_FF:    1265/  83640     1%
Info: 	        TRELLIS_COMB:    1141/  83640     1%
```

| Item | Before, after the loopback search | Run R4 |
|---|---|---|
| TRELLIS_COMB | 910 | 1141 |
| LUT4, CCU2C (yosys) | 782, 19 | 873, 71 |
| TRELLIS_FF | 1108 | 1265 |
| DPR16X4, DP16KD | 12, 1 | 12, 1 |

The per-side `frame_phase` packs on its own to 102 TRELLIS_COMB and 49
flip-flops, and the crossing FIFO at 48 bits to 137 and 105 (139 and 104 at
47 bits). frame_phase was not placed and routed, and seeds 2 to 4 were not
run on the R4 netlist.

## Both link mends together, commit 5945aea

The four link mends and the marker timing were first timed on their own
branches. On the merged RTL of commit 5945aea, `make link-ooc` (seed 1,
grade 8) and `make link-side-pack` give:

```
Info: Max frequency for clock 'clk_core': 195.66 MHz (PASS at 107.01 MHz)
Info: Max frequency for clock 'clk_word': 179.28 MHz (PASS at 160.00 MHz)
Info: 	          TRELLIS_FF:    1265/  83640     1%
Info: 	        TRELLIS_COMB:    1141/  83640     1%
loop_search:  TRELLIS_COMB 95    round_trip:  TRELLIS_COMB 246
```

| Item | 2b9c372 (link mends) | d9883a4 (marker timing) | 5945aea (both) |
|---|---|---|---|
| TRELLIS_COMB per chip | 908 | 1141 | 1141 |
| LUT4, CCU2C (yosys) | 780, 19 | 873, 71 | 873, 71 |
| clk_word, seed 1 | 169.06 MHz | 166.78 MHz | 179.28 MHz |
| loop_search per side | 95 | 79 | 95 |

Seeds 2 to 4 were not run on this netlist.
