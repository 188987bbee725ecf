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
| RAMs start from zero (committed) | 1295 | 6 | 157.75 | 107.02 |

The committed netlist on all seeds is given below (MHz, clk_sys / clk_core).

| Grade | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 8 | 157.75 / 107.02 | 137.89 / 115.19 | 148.37 / 111.82 | 156.91 / 111.79 |
| 7 | 117.95 / 92.40 | 131.70 / 96.39 | 126.04 / 97.80 | 123.21 / 92.36 |

Lines from the committed run (grade 8, seed 1):

```
Info: 	              DP16KD:       6/    208     2%
Info: 	          TRELLIS_FF:    1485/  83640     1%
Info: 	        TRELLIS_COMB:    1409/  83640     1%
Info:      setup  0.26  6.34 Source reader.gen_buffer[0].buffer.memory.0.0.CEB
Info:      setup  0.29  9.34 Source accept_point.count_buffer_full_add_TRELLIS_FF_Q_64.LSR
Info: Max frequency for clock  'clk_sys': 157.75 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'clk_core': 107.02 MHz (PASS at 80.00 MHz)
Info: Max delay posedge clk_core -> posedge clk_sys : 1.39 ns
Info: Max delay posedge clk_sys  -> posedge clk_core: 1.54 ns
```

yosys counts 909 LUT4 and 193 CCU2C, 1295 LUTs against the budget of 2,600, and 6 DP16KD against
8. The clk_sys path runs from the group count through the group-end decision into the clock
enable of a read buffer, 6.34 ns. The clk_core path runs from the written count through the
occupancy compare and the drop decision into the clear of the buffer_full add, 9.34 ns.

## Failed or not checked

Grade 7 misses clk_sys on seeds 1 and 4 (117.95 and 123.21 MHz), both on a path inside the
record FIFO, from the reset bridge state through read_valid, the next read pointer and the fill
flag. That path lies in rtl/common and is left to its owner. Both crossing paths in the report start
at the reset bridge state and pass logic before the first synchronizer stage. The run times the
unit alone with its ports unconstrained, so paths to the divider, the UDP senders and the I/O
cells of the SDRAM are not covered, and the SDRAM interface budget is derived in the datasheet,
not timed here. nextpnr reports no hold analysis for this run.
