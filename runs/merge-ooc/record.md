# Out-of-context runs of the seam merger

The merger was synthesized alone with `synth_ecp5 -nowidelut` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--freq 80 --seed 1`, as `make merge-ooc` does. The check asks for 106.7 MHz
routed (80 MHz and a third), at most 2,500 LUT4, 6 block RAMs and no
multiplier. Every run below failed it.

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

## Open

The merger misses all three limits. The routed clock is 65.19 MHz against
106.7 MHz and below the 80 MHz clock itself. The root and state selects of the
third lookup stage are the next path to split. The size is 7,706 LUT4 against
2,500. Most of it is the 407-bit accumulator and operand of the union rows,
their saturating adds and the per-row root and state logic of 64 rows. The
block RAM count is 11 against 6, because the edge map of the protocol section
alone needs 6.7 block RAMs of storage. Only seed 1 was run.
