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
run 6   Info: 2.56 ns logic, 9.39 ns routing      ERROR: Max frequency for clock 'clk': 83.75 MHz (FAIL at 107.00 MHz)
```

| Engine run | Change | Worst path | Fmax, seed 1 |
|---|---|---|---|
| 1 | one issue cycle holding search and decisions | FIFO flag, search, encoder chain, list RAM write, 27.5 ns | 36.42 MHz |
| 2 | search and issue in separate cycles, vectors registered between | phase, encoder chain, close push, list write, 22.2 ns | 45.07 MHz |
| 3 | one-hot lowest entry on a carry chain, expiry picked a cycle ahead, list joins a cycle after the merge read, last flag from the next phase | phase, carry chain, row select, list write, 19.1 ns | 52.50 MHz |
| 4 | selections held in one-hot registers, new edge node joined a cycle after the issue | row select, relabel compares, close push into the queue, 14.7 ns | 67.90 MHz |
| 5 | close test a cycle after the expiry | row select, compares, pending carry chain, 13.6 ns | 73.64 MHz |
| 6 | matches loaded straight into the pending set, close test two cycles after the expiry | store row field, row select, relabel compares, 11.9 ns | 83.75 MHz |

Run 6 on seeds 2 and 3 gave 82.20 and 83.17 MHz. The engine therefore meets clk_core on all three
seeds, with 2.4 % to 4.5 % of margin, and misses the 107 MHz aim. The remaining path runs from the row field of the selected store
entry through the 32-way row select and the 32 row compares into the relabel enables, and more than
three quarters of it is routing. The next step is to hold the selected row in a register beside the
one-hot selection, which needs its value to follow a relabel in the same cycle.

The resources of run 6 are listed below, against the budget of one engine.

| Resource | Run 6 | Budget |
|---|---|---|
| LUT4 (yosys) | 5,746 | |
| CCU2C (yosys) | 1,023 | |
| TRELLIS_COMB (nextpnr) | 9,088 | 2,200 LUTs |
| TRELLIS_FF | 4,123 | |
| DP16KD | 8 | 7 |
| MULT18X18D | 5 | 8 |
| TRELLIS_DPR16X4 | 77 | |

## Not met or not checked

The engine misses the 107 MHz aim on every seed and leaves clk_core less than 5 % of margin. It is more than three times
over its LUT budget and one block RAM over, which the whole design cannot absorb at eight engines.
Grade 7 was not run. The out-of-context runs give no figure for the paths into and out of the
engine, which the top-level run must cover.
