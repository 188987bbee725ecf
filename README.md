# bretten-ccu

bretten-ccu is the event-mode cluster unit of an eight-chip soft X-ray pixel module. It receives the
eight chips' two-lane 480 Mb/s 8b/10b links, restores time order, clusters hits, merges clusters
across chip seams, forms charge-weighted centroids, buffers 12-byte cluster records in a 64 MB SDR
SDRAM and sends them over two Gigabit Ethernet ports. The device is an LFE5U-85F in the CABGA381
package. The first image is to close on speed grade 8 and the second, with the same pinout and
bit-identical records, on grade 7.

## Test command

```
make ci
```

`make ci` lints the whole RTL in Verilator, runs every unit, model and top-level test target
(`make test`), synthesizes the whole design with yosys, packs it for the LFE5U-85F with the
committed pinout, checks every port against the LPF in the packed netlist, and runs the
planted-fault check. `.ci/run` installs the packages it needs, checks the FPGA tools and calls it.
Outside CI, `make full` runs the out-of-context timing runs, the pinout proof, the long top-level
runs, the line coverage, the four-state Icarus run of the device and the divider sweep, `make pnr` places and routes the whole device (`SPEED`, `SEED`), and
`make model` runs the Murphi models.

`build/` holds every result and is never committed. One command rebuilds each result from the
committed files; synthesis reruns only when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| doc/ | specification (with the protocol section), interface, pinout, clocks and resets, design review, one datasheet per unit, verification |
| rtl/ | SystemVerilog of the units (common, link, sort, engine, merge, divide, record, eth, regs) and the device top |
| sim/ecp5/ | behavioural models of the ECP5 primitives that the I/O ring instantiates |
| constraints/ | the fixed pinout (LPF) and its port list |
| model/ | bit-exact C++ reference model `ccu_model`, stimulus generator `ccu_gen`, ctest unit tests |
| formal/murphi/ | the engine-to-merger message model and the engine pipeline model |
| tb/ | unit testbenches, the top-level testbench and its chip, PHY and SDRAM models |
| scripts/ | flow scripts, pin and packed-I/O checks, planted-fault check, placement drawing |
| tests/cases/ | test inputs written by the project; generated files name their generator |
| runs/ | a record of each run that decided something, with report excerpts |

## Status

The whole design lints clean, synthesizes and packs, and `make test` passes every target except
the nine listed below. It does not yet fit the device, so no whole-device place and route has
completed. The table below gives what is met and what is open, with the run record that holds the
figures and the commit that last changed that record. The unit timing runs are out of context on
grade 8.

| Item | State | Record | Commit |
|---|---|---|---|
| Pinout, 134 ports on 161 pins, I/O ring placed and routed on grade 8 with every clock met | met | runs/pins-ring | d1f4230 |
| Murphi models of the engine-to-merger protocol and the engine pipeline | met, with what they leave out listed | runs/murphi | fef044c |
| Reference model with 78 ctest unit tests | met | `make test-model-unit` | |
| Link receiver at 160 MHz on seeds 1 to 4 | met; size open | runs/link-ooc | 625e361 |
| Time sorter at 107 MHz on seeds 1 to 4, 1,293 LUTs and 3 EBR | met | runs/sort-ooc | 383bfa2 |
| Centroid divider, exact over every q, 126 to 134 MHz, 2,935 LUT4 | met | runs/divide-ooc | 3889262 |
| Record path at 125 and 80 MHz on seeds 1 to 4, 1,283 LUTs and 6 EBR | met | runs/record-ooc | 1409ff1 |
| Seam merger at 116.75 to 120.88 MHz | met; size open | runs/merge-ooc | f8c7da6 |
| Cluster engine at 80 MHz (89.7 to 96.6 MHz) | met; 107 MHz aim and size open | runs/engine-ooc | f31246e |
| Ethernet unit at 125 MHz (126 MHz) | met; 167 MHz aim and size open | runs/eth-ooc | f00a9f6 |
| Register unit at 125 and 80 MHz | met; clk_sys aim and size open | runs/regs-ooc | 7195028 |
| Top-level scenarios against the reference model | 10 of 11 pass | `make test` | |
| Line coverage by the top-level scenarios, 86.82 % | open, target 90 % | runs/coverage | 2b82b5a |
| Four-state Icarus run, no unknown control output after reset | met on an idle board | runs/xcheck | 3538428 |
| Whole device placed and routed on grade 8 | open, does not fit (115 % of logic) | runs/device-g8 | e82194e |
| Grade 7 image, second moments and pile-up flag | not built | | |

## Known issues

Every missed target, failing test and unbuilt part is listed here with its reason. Test targets that
fail are also listed in tests/known_failures.txt, so they keep running in CI and are reported as
known failures; a listed target that starts to pass fails the run until it is taken off the list.

### Missed targets

1. The whole design does not fit the LFE5U-85F. At commit 0b468a9 it packs to 96,213 of 83,640
   logic cells (115 %) and 78,493 of 83,640 flip-flops (93 %), and the placer stops in
   legalisation (runs/device-g8). No whole-device routing, clock figure, hold check, placement
   picture or bitstream exists yet, so grade 8 closure is open.
2. The cluster engine is 6,928 logic cells against its estimate of 2,200, with 8 block RAMs against
   7. Two attempts brought it from 8,832 (runs/engine-ooc): the first built the 32-entry one-cycle
   search and per-row control, the second narrowed every compare and shared the list RAM. The
   32-entry search and the loop alone need about 1,900 cells, so the budget needs a search over
   several cycles or a smaller store, which changes the specification's sizing.
3. The engine routes out of context at 89.7 to 96.6 MHz on three seeds against the 107 MHz aim
   (clk_core is 80 MHz and is met).
4. The link receiver is 1,118 logic cells per chip against 600 (runs/link-ooc, two attempts).
5. The register unit is 7,736 LUTs against 3,000, and clk_sys reaches 137.4 MHz out of context
   against the 167 MHz aim (runs/regs-ooc, two attempts; 125 MHz is met). 32 per-chip and 18 per-port counter
   inputs can each add a 16-bit value every cycle, which fixes about 1,950 LUTs of accumulators.
6. The Ethernet unit is 5,327 LUTs against 5,000, and clk_sys reaches 126 MHz out of context
   against the 167 MHz aim; 125 MHz is met (runs/eth-ooc).
7. The seam merger is 4,258 LUT4 against 2,500 and 10 block RAMs against 6 (runs/merge-ooc, two
   attempts; it routes at 116.75 to 120.88 MHz out of context on seeds 1 to 5). The edge map of the
   protocol alone needs 7 block RAMs by capacity. A one-hit fragment takes 37 to 52 cycles against
   the 16-cycle fragment rate of a noisy seam pixel pair (R6), so such a pair backs up into its two
   engines.
8. Line coverage of the RTL by the top-level scenarios that pass is 86.82 % (4,070 of 4,688
   lines) against the 90 % target (runs/coverage, `make coverage`). Overload, error and lost-link
   handling in the merger, engine, Ethernet and register units is not reached by any CI scenario.
9. The grade 7 image, the restructured loop for it, and the second moments with the pile-up flag
   are not built.

### Failing tests

| Target | Reason |
|---|---|
| test-eth-synth | the Ethernet unit is over its LUT estimate |
| test-regs-synth | the register unit is over its LUT estimate |
| test-eth-request-order | requests run in the order their parsing ends, not the order their frames passed the FCS check (interface, Section 5) |
| test-cluster-r5, test-cluster-r8, test-cluster-reuse, test-cluster-traffic | the merger drops a seam or corner pixel that fires again before the facing engine's watermark settles its first edge-map entry, and the blackout then drops the earlier union too; every drop is whole and counted |
| test-cluster-restart | a module-time restart under running engines raises the merger's protocol error and loses a hit uncounted |
| test-top-reset-ref | after a clk_ref reset module time restarts at 0 while the sorters' release points and the merger's watermarks keep the old time base, so hits of the open frame come out after its closing marker and counters do not balance |

### Unbuilt parts and weaknesses

- The stated rates are not shown. `top-long-sustained` (0.5 ms at 48 Mhit/s, 10 % seam photons)
  ran once at commit f8c7da6 and clustered 6,627 of 23,958 hits: the merger cannot take the
  fragments as fast as the engines send them, so 9,481 hits were dropped whole as overload and
  7,850 as out of range in the backed-up sorters, with every counter balanced (runs/merge-ooc).
  `top-long-peak` was not run.
- A calibration answer is paired with the latest loopback edge, including the shutter opening,
  without the 10 us limit of the specification (Section 13.1), and a negative round trip becomes 0.
- SHUTTER_STATUS bit 4 stays set for about 64 us after a clk_core reset while the merger clears its
  edge map, so the drain after such a reset lasts longer than the specification's 25 us.
- A close command handed to the clk_ref to clk_core crossing in the few cycles before a clk_core
  reset is dropped by the crossing's joint reset, and the frame then stays open in clk_core until
  the next close command.

- Release checks not built or not run: the routed-delay check of the crossing list, the smoke test
  on the synthesized netlist and the seeds 2 to 4 of the whole device. The four-state Icarus run
  of the whole device (`make test-device-xcheck`, runs/xcheck) passes on an idle board only: no
  frame, burst, shutter or domain reset happens in it.
- The MDIO master is not built, and the merger's protocol error bit has no register.
- The loopback delay search of the time alignment is not built. The round trip is timed to the
  nearest bit, and the link smoke test measures 4 fine bins against a true 2.94, which is more
  than the one-fine-bin limit.
- The chip link degraded flag follows a rule that differs from the reference model's; frames with
  a lost chip are compared with that flag masked, and no CI scenario has a lost link.
- The SDRAM model drives read data from the CAS-latency edge, while a real SDR device drives it
  from the edge before, so READ_LATENCY 7 may capture one clock late on hardware; the interface
  budget gives 6. The simulation cannot show this because controller and model agree.
- The reset bridge of the crossing FIFOs feeds its synchronizers from decoded state logic, not a
  register, so a glitch can be sampled.
- Records lost after the accept point by a clk_sys reset are counted as records reset, not per
  chip, and words refused by a link crossing while the sorter initialises after a clk_core reset
  (12.8 us) are counted under no drop reason.
- The link retrain takes 256 D + 125.6 us in the RTL against the specification's 256 D + 117.2 us;
  both stay within 1 ms at the largest dwell of 400 cycles (965.1 us measured).
- The engine's pipeline departs from the Murphi pipeline model in five places (merge target, row
  release after output, close test timing, late relabels and flags, registered free entry and
  row); doc/cluster_engine.rst argues each, and none is model-checked.
- Under overload nearly every accepted record follows a drop and so brings its own after-drop
  marker, as the specification's admission rule asks (1,408 markers for 3,177 records in the
  record smoke test).
- Each Ethernet port holds two register requests; a third that arrives while both are busy is
  dropped with no reply and no count, a limit the specification does not state.
- The divider clamps the time offset at 2^23 - 1 with the saturated flag, where the reference
  model takes it modulo 2^32; only sums that no cluster of the links can reach tell them apart.
- read_slang evaluates default arms of a case inside a constant function used to fill a memory
  as if they always matched; test-link-rom guards the one table built that way.
- With time-ordered input one hit can touch at most four clusters, so the six-cluster case of R8 is
  tested as a four-row merge plus later joins.
