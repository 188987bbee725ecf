# engine-ooc  --  cluster engine out-of-context timing

The read-merge-write loop (`engine_rmw`) and the whole engine (`cluster_engine`, CHIP 0) were
synthesized with `synth_ecp5 -nowidelut` and placed and routed alone with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 107`. The aim is 107 MHz,
a third above clk_core. `make engine-ooc` repeats the final runs on the committed seed.

## Loop

The loop met the aim from the first run and stayed there. Its worst path starts at the block RAM
output, which has no output register, and passes the two-level forwarding multiplexer into the S2
register. The merge stage itself is shorter, because the charge-weighted time is kept against the
start of the epoch and needs no multiply in the loop.

```
Info:   clk-to-q  4.10  4.10 Source table_ram.0.0.DOA14
Info:    routing  1.70  5.80 Net read_data[14] (28,22) -> (28,3)
...
Info:      setup  0.00  7.05 Source fetched_row_TRELLIS_FF_Q_134.DI
Info: 4.46 ns logic, 2.59 ns routing
Info: Max frequency for clock 'clk': 141.88 MHz (PASS at 107.00 MHz)
```

| Loop run | Change | LUT4 | CCU2C | DP16KD | MULT18X18D | Fmax, seed 1 / 2 / 3 |
|---|---|---|---|---|---|---|
| 1 | first version, hit and open rows through a result multiplexer | 913 | 102 | 6 | 3 | 145.20 / - / - MHz |
| 2 | accumulator preloaded with the hit, one merge form | 782 | 102 | 6 | 3 | 141.88 / 142.65 / 144.99 MHz |

## Engine

The first engine run missed even clk_core by a wide margin. Its issue stage chained the parallel
search, a priority encoder, the row of the chosen entry, the 32 row compares of the relabel and
the write of the row list into one cycle, and the placer spread that cone over much of the die.
Each later run took one link out of that chain without changing the two cycles per hit.

```
run 1   Info: 6.50 ns logic, 20.96 ns routing     ERROR: Max frequency for clock 'clk': 36.42 MHz
run 11  Info: 3.05 ns logic, 8.21 ns routing      ERROR: Max frequency for clock 'clk': 88.83 MHz (FAIL at 107.00 MHz)
```

| Engine run | Change | Worst path | Fmax |
|---|---|---|---|
| 1 | one issue cycle holding search and decisions | FIFO flag, search, encoder chain, list RAM write, 27.5 ns | 36.42 MHz |
| 2 | search and issue in separate cycles, vectors registered between | phase, encoder chain, close push, list write, 22.2 ns | 45.07 MHz |
| 3 | one-hot lowest entry on a carry chain, expiry picked a cycle ahead, list joins a cycle after the merge read, last flag from the next phase | phase, carry chain, row select, list write, 19.1 ns | 52.50 MHz |
| 4 | selections held in one-hot registers, new edge node joined a cycle after the issue | row select, relabel compares, close push into the queue, 14.7 ns | 67.90 MHz |
| 5 | close test a cycle after the expiry | row select, compares, pending carry chain, 13.6 ns | 73.64 MHz |
| 6 | matches loaded straight into the pending set, close test two cycles after the expiry | store row field, row select, relabel compares, 11.9 ns | 83.75 / 82.20 / 83.17 MHz |
| 7 | row flags by set and clear masks (443 LUT4 fewer) | store full flag, quarantine, target decoder, flag masks, 13.6 ns | 73.30 / 76.91 / 76.94 MHz |
| 8 | free entry, free row and full flags registered in the search cycle | row select, decoder, flag masks, 12.2 ns | 81.98 / 85.32 / 89.79 MHz |
| 9 | flags of selected rows changed a cycle late from registered masks | row select, decoder, dropped-row queue write enable, 11.9 ns | 86.03 / 83.84 / 87.10 MHz |
| 10 | relabel and dropped-row queue push a cycle late | three paths near 11.6 ns | 86.88 / 86.07 / 86.28 MHz |
| 11 | watermark scan over rows with edge hits only, due watermark ahead of fragments | row select to the late flag masks, 11.1 to 11.6 ns | 90.04 / 88.83 / 86.50 MHz |

Run 7 shows that the masks alone put the store-full flag and the target decoder in front of every
flag register, which run 8 took back out by registering the flags the issue needs.

Run 11 was made for the merger rather than for timing. The cluster testbench showed merger drops
when a seam pixel fires again a few ticks after its first cluster, because the facing engine's
watermark came late, and the full 32-row scan was part of that delay. The engine meets clk_core on
all three seeds of run 11, with 8.1 % to 12.6 % of margin, and misses the 107 MHz aim. The
remaining paths of runs 10 and 11 are listed below, and more than 70 % of each is routing.

```
run 10 seed 2  entry_row -> select_row -> select_mates -> lowest -> pending_first  11.62 ns, 8.35 ns routing
run 10 seed 3  scan_index -> list RAM -> two earlier() compares -> scan_min        11.59 ns, 8.35 ns routing
run 11 seed 1  entry_row -> select_row -> select_mask -> late_over_set (LSR)       11.11 ns, 8.44 ns routing
run 11 seed 2  watermark -> due test -> fragment start -> node RAM address         11.26 ns, 8.21 ns routing
```

The flag path, the scan and the due test can be registered once more without changing behaviour.
The pending path is the merge loop itself, from the selected entry through its row and the 32 row
compares to the next selected entry, and it needs the selected row held in a register beside the
one-hot entry.

The resources of run 11 are listed below, against the budget of one engine.

| Resource | Run 1 | Run 11 | Budget |
|---|---|---|---|
| LUT4 (yosys) | 5,411 | 5,656 | |
| CCU2C (yosys) | 921 | 1,004 | |
| TRELLIS_COMB (nextpnr) | 8,517 | 8,832 | 2,200 LUTs |
| TRELLIS_FF | 3,912 | 4,458 | |
| DP16KD | 8 | 8 | 7 |
| MULT18X18D | 5 | 5 | 8 |
| TRELLIS_DPR16X4 | 77 | 77 | |

Removing parts of a copy of the engine and synthesizing it again shows where the logic goes. The
parallel search costs about 620 LUT4 and 545 CCU2C, the row lists about 450 LUT4 and all 62
distributed RAM cells of the issue stage, the watermark scan about 220 LUT4 and 75 CCU2C, the
expiry close test about 285 LUT4, the loop 782 LUT4 and 102 CCU2C, and the output about 420 LUT4.
The rest is the control of the 32 store entries and the 32 rows.

## Not met or not checked

The engine misses the 107 MHz aim on every seed, with 8 % to 13 % of margin on clk_core. It uses
about four times its LUT budget (8,832 TRELLIS_COMB against 2,200) and one block RAM more than its
budget, so eight engines (about 70,000 COMB cells) do not fit the device beside the other units.
Grade 7 was not run. The out-of-context runs give no figure for the paths into and out of the
engine, which the top-level run must cover. `make engine-ooc` fails while the engine misses
107 MHz, as intended.
