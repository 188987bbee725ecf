# record-ooc -- record path placed and routed out of context

`make record-ooc` synthesizes `record_path` (with its record FIFO and retire handshake from
rtl/common) alone with yosys 0.69 and places and routes it with nextpnr-ecp5 0.11.1
`--out-of-context` on the LFE5U-85F CABGA381, grade 8, seed 1, with clk_sys at 125 MHz and
clk_core at 80 MHz (rtl/record/record_ooc.py). Seeds 2 to 4 and grade 7 were run by hand from
the same netlist with the same options. Every figure below comes from the yosys statistics or
the nextpnr log.

## Cause and fix

The first run failed both clocks. In clk_core the accept point split a record's per-chip hits
into ledger slots with a 128-bit subtract behind a priority encoder, all in the cycle of the
decision. Splitting the work per chip brought clk_core to 92 MHz. In clk_sys the chunk writer's
read_ready came from the chunk timeout compare, and the record FIFO turns read_ready into its
next read pointer and fill flag in the same cycle. read_ready now comes straight from a
register computed from the next state, and the FIFO output is registered before the filler bit
is looked at. The SDRAM requests were registered as well, which took the ring level subtract off
the arbiter.

The specification then settled that per-chip counts are taken at the accept point and that
records lost after it count only as records reset. The hit ledger, the filler entries and the
per-chip walk went, which halved the LUTs and freed one EBR. Grade 7 then failed clk_sys on every
seed through the read buffers: 5.05 ns from the EBR clock to its output, then the buffer select
mux. The buffers now read through an output register. That first moved the limit to the ring
level, which fed the group-end decision and from there the clock enable of the read buffers, so
the level and the empty flag are kept as registers. Last, the count of records lost to a reset
sat in a loop of a subtract, a saturating compare and the offer itself. It is now offered every
other cycle, so each offer is computed from booked values. The RAMs now start from zero at
configuration, because the four-state run showed unknown words written with every burst (the
word after the last record of a chunk is never written).

The admission hysteresis then went back to the rule of the specification (it stays available as
RESUME_LEVEL), and clk_core holds in_ready low until the FIFO has left its reset. The group-end
decision reached the clock enable of the read buffers again and failed grade 7 on seed 1 at
124.55 MHz. Reads have no side effect, so both buffers now read every cycle.

## Results

The steps are listed below (Fmax of the routed design at grade 8, seed 1, MHz).

| Step | LUTs | EBR | clk_sys | clk_core |
|---|---|---|---|---|
| first run, hit ledger | 2394 | 7 | 89.29 | 50.96 |
| slot split per chip, timeout registered | 2410 | 7 | 96.50 | 92.34 |
| read_ready from a register | 2432 | 7 | 100.26 | 102.59 |
| FIFO entry and SDRAM requests registered | 2517 | 7 | 106.43 | 91.80 |
| counters at the accept point, no ledger | 1261 | 6 | 133.85 | 107.17 |
| read buffers through the output register | 1256 | 6 | 119.02 | 108.35 |
| ring level registered | 1276 | 6 | 148.32 | 106.30 |
| markers never hold the divider, loss offered every other cycle | 1292 | 6 | 152.74 | 114.21 |
| RAMs start from zero | 1295 | 6 | 157.75 | 107.02 |
| admission as specified, read buffers always enabled (committed) | 1283 | 6 | 152.04 | 107.20 |

The committed netlist on all seeds is given below (MHz, clk_sys / clk_core).

| Grade | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 8 | 152.04 / 107.20 | 149.41 / 102.69 | 159.59 / 112.54 | 161.29 / 109.48 |
| 7 | 134.61 / 87.68 | 137.51 / 93.26 | 126.86 / 95.97 | 127.16 / 101.69 |

Lines from the committed run (grade 8, seed 1):

```
Info: 	              DP16KD:       6/    208     2%
Info: 	          TRELLIS_FF:    1453/  83640     1%
Info: 	        TRELLIS_COMB:    1397/  83640     1%
Info:      setup  0.00  6.58 Source record_fifo.filled_TRELLIS_FF_Q.DI
Info:      setup  0.20  9.33 Source record_fifo.g_block.memory.0.0.ADA3
Info: Max frequency for clock  'clk_sys': 152.04 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'clk_core': 107.20 MHz (PASS at 80.00 MHz)
Info: Max delay posedge clk_core -> posedge clk_sys : 1.36 ns
Info: Max delay posedge clk_sys  -> posedge clk_core: 1.74 ns
```

yosys counts 897 LUT4 and 193 CCU2C, 1283 LUTs against the budget of 2,600, and 6 DP16KD against
8. The clk_sys path lies inside the record FIFO, from the reset bridge state through read_valid,
the next read pointer and the fill flag, 6.58 ns. The clk_core path runs from the written count
through the occupancy compare and the accept decision into the write address of the FIFO,
9.33 ns.

## Failed or not checked

Every seed met both clocks at both grades with the committed netlist. The record FIFO path above
stays the limit at grade 7 on two seeds of the run before (117.95 and 123.21 MHz), so it has
little margin there, and it lies in rtl/common. Both crossing paths in the report start at the
reset bridge state and pass logic before the first synchronizer stage. The run times the unit
alone with its ports unconstrained, so paths to the divider, the UDP senders and the I/O cells of
the SDRAM are not covered, and the SDRAM interface budget is derived in the datasheet, not timed
here. nextpnr reports no hold analysis for this run.
