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
committed pinout, checks every port against the LPF in the packed netlist, checks every clock
crossing of the netlist against the crossing table (`make crossings`), and runs the planted-fault
check. Synthesis runs beside the tests, and the checks of its netlist follow it side by side. Each
stage writes its log to build/ci, and the logs are printed in stage order with a table of stage
times at the end. `.ci/run` installs the packages it needs, checks the FPGA tools and calls it.
Outside CI, `make full` runs the out-of-context timing runs, the pinout proof, the long top-level
runs, the line coverage, the netlist smoke test, the four-state Icarus run of the device, the
divider sweep and the whole-device place and route on four seeds (`make pnr-seeds`). `make pnr`
places and routes one seed (`SPEED`, `SEED`) and judges its clocks, hold and routed crossings, and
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
| formal/murphi/ | the engine-to-merger message model and the engine pipeline models |
| tb/ | unit testbenches, the top-level testbench and its chip, PHY and SDRAM models |
| scripts/ | flow scripts, pin, packed-I/O and crossing checks, planted-fault check, placement drawing |
| tests/cases/ | test inputs written by the project; generated files name their generator |
| runs/ | a record of each run that decided something, with report excerpts |

## Status

The whole design lints clean, synthesizes and packs, and `make test` passes every target except the
cases listed below. `.ci/run` passed on clean clones of 0f8688d (`make ci` 895 s of wall time beside
other runs) and 5f6a65b (761 s), and later commits change only documents and run records. The
figures below come from runs at d883cb5 where the row says so, and d883cb5 has the RTL and the
models of every later commit. The table gives what is met and what is open, with the run record that
holds the figures and the commit that last changed that record. The unit timing runs are out of
context on grade 8.

| Item | State | Record | Commit |
|---|---|---|---|
| Pinout, 134 ports on 161 pins, I/O ring placed and routed on grade 8 with every clock met | met | runs/pins-ring | d1f4230 |
| Murphi models of the engine-to-merger protocol and of the engine pipeline, as planned, as a ring store and as built | met, with what they leave out listed | runs/murphi | 054396c |
| Reference model with 83 ctest unit tests | met | `make test-model-unit` | |
| Link receiver at 160 MHz (seeds 1 to 4 at 1,014 cells, seed 1 at the final 1,141 cells per chip, 179.28 MHz at 5945aea) | timing met; size open | runs/link-ooc | 997722d |
| Loopback delay search, round trip within one fine bin in the link smoke test (3 against 2.94) | met on assumed board figures | runs/link-ooc | 997722d |
| Time sorter at 107 MHz on seeds 1 to 3 at d883cb5, 134.3 to 142.1 MHz at 1,175 logic cells and 4 EBR with the proof point and the re-proof, 109.7 to 122.3 MHz on grade 7 | met | runs/sort-ooc | 92d70cc |
| Centroid divider, exact over every q, 126 to 134 MHz, 2,935 LUT4 | met | runs/divide-ooc | 3889262 |
| Record path at 125 and 80 MHz on seeds 1 to 4, 1,283 LUTs and 6 EBR | met | runs/record-ooc | 1409ff1 |
| Seam merger, re-fired seam pixels and time-base restarts, 16 cycles per fragment | met; size and 107 MHz aim open | runs/merge-ooc | 50ef48a |
| Cluster engine at 80 MHz with the merger queue, routed at 92.6 to 96.0 MHz on seeds 1 to 3 (d883cb5, seed 1; d6919e4, seeds 2 and 3), 5,319 logic cells, 14 EBR | clk_core met; 107 MHz aim, size and block RAM open | runs/engine-ooc | 0f8688d |
| Ethernet unit, 4,763 LUTs, requests in FCS order, MDIO master | met; clk_sys 167 MHz aim open on two of three seeds | runs/eth-ooc | 380b6bd |
| Register unit, every clock routed at its aim on seeds 1 to 3 at d883cb5 (clk_sys 169.5 to 183.2 MHz, clk_core 141.2 to 146.5 MHz), clk_sys 141.6 to 146.7 MHz on grade 7 | grade 8 timing met; size and the grade 7 clk_sys aim open | runs/regs-ooc | 92d70cc |
| CI (`.ci/run` on a clean clone), `make ci` 761 s of wall time against the twenty-minute aim, run at 5f6a65b | met | runs/ci-time | 60aa5ae |
| Thirty-three top-level scenarios against the reference model, overload at a seam, full stores, seam fragments at link peak, a chip power-cycled or lost in a frame, a marker lost to a link error, random link errors on live chips and the frame close order included | all pass | `make test` | |
| Line coverage by the top-level scenarios, 91.74 % (5,264 of 5,738 lines), run at d883cb5 | met | runs/coverage | 0f8688d |
| Smoke test on the synthesized netlist (nominal scenario), run at d883cb5 | met | runs/netlist-smoke | fd04e30 |
| All eight chips at link peak for 100 us (`top-long-peak`), run at d883cb5 | met | runs/top-long-peak | 0f8688d |
| Sustained rate for 0.5 ms (`top-long-sustained`), run at d883cb5 | open, 22,360 of 23,958 hits clustered, the rest dropped whole | runs/top-long-sustained | 0f8688d |
| Every clock crossing of the netlist synchronized and listed (`make crossings`, in CI) | met; routed delays not checked, no routing | doc/clocks_resets.rst | |
| Four-state Icarus run, no unknown control output after reset, run at d883cb5 | met on an idle board | runs/xcheck | 0f8688d |
| Whole device placed and routed on grade 8 | open: packs to 83,557 of 83,640 logic cells (99.9 %) at d883cb5, no placement legalised | runs/device-g8 | c94d452 |
| Grade 7 image, second moments and pile-up flag | not built | | |

## Known issues

Every missed target, failing test and unbuilt part is listed here with its reason. Failing test
cases and bounds are also listed in tests/known_failures.txt with their target, so they keep running
in CI and are reported as known failures. Any other failure inside a listed target fails the run, and
so does a listed case that starts to pass, until it is taken off the list.

### Missed targets

1. The whole design does not yet place on the LFE5U-85F. At commit d883cb5 it packs to 83,557 of
   83,640 logic cells (99.9 %), 60,854 flip-flops (72 %) and 181 of 208 block RAMs
   (runs/device-g8). At 8398d7f it packed to 76,936 cells (92 %), and nextpnr's static placer stayed
   in its strict legalisation for 34 to 90 minutes on seeds 1 to 3 until stopped, while its
   analytical placer did not leave its first legalisation. The merger queues, the marker timing of
   the offset rebuild, the per-chip loss times and the sorters' proof point and re-proof were added
   since. No whole-device routing, clock figure, hold check, routed crossing delay, placement
   picture or bitstream exists yet, so grade 8 closure is open. An estimated 15,000 cells must go
   before a placement can be expected. A deeper ABC9 mapping script packs the netlist of 4f4e647
   to 80,829 cells (96 %) instead of 83,070 and speeds the engine up by about 6 MHz out of
   context, but nextpnr's static placer stayed in strict legalisation of that netlist for 2 h 31
   min until stopped. The flow keeps the default mapping for now, because the script adds about 6.5
   minutes to each synthesis and every unit timing run would have to be repeated under it.
2. The cluster engine is 4,997 logic cells against its estimate of 2,200, with 12 block RAMs against
   7 (runs/engine-ooc). Three attempts were made: the one-cycle 32-entry search with per-row
   control (8,832), the narrowed compares and shared list RAM (6,928), and the ring store searched
   four entries per cycle, with the row lists and queues in block RAM (4,997). The rest is spread
   over the loop (601), the output (about 540), the scan lanes, the per-entry gather and relabel,
   the row flags and the watermark scan, and no single part closes the gap. The merger queue
   adds 212 LUT4, 36 CCU2C and 2 block RAMs per engine in synthesis, and with it the engine places
   out of context in 5,319 logic cells and 14 block RAMs (runs/engine-ooc).
3. With its merger queue the engine routes out of context at 92.58, 96.00 and 93.65 MHz on seeds 1
   to 3 against the 107 MHz aim (runs/engine-ooc; 102.76 to 106.16 MHz before the queue). clk_core
   is 80 MHz and is met with 16 % to 20 % of margin. The worst path runs from the edge-list node
   RAM, read without the block RAM's output register, through the choice of the lost time into the
   enable of the blackout time. Its rate is three cycles a hit plus one per further group of
   four live entries and two per further merged cluster: 23.9 Mhit/s at W = 4 and 18.0 Mhit/s at
   W = 15 against the 16 Mhit/s link peak, below the plan's 40 Mhit/s (review rows RS-3, RS-4).
4. The link receiver is 1,141 logic cells per chip against 600 (runs/link-ooc, 5945aea). Three
   attempts brought it to 910 (1,118, 1,014, 910), and the marker timing of the offset rebuild after
   a retrain added 231. The two lanes (266 each), training (206) and crossing FIFO (137) leave no
   single part large enough to close the gap.
5. The register unit is 7,821 LUTs against 3,000 at 4f4e647 and 5f6a65b (test-regs-synth in CI),
   7,399 at e932312 and 6,934 at 8f84aad after three attempts (runs/regs-ooc). The 32 per-chip and
   18 per-port counter inputs need a 16-bit accumulator each, and time_core and time_base take about
   1,056. The loss time of each chip for the chip link degraded flag took it to 7,117 at commit
   0248653 (runs/top-lost-chip), and the calibration busy register, the offset rebuild, the frame
   close and the sorters' unproven start add the rest. Its clocks meet their aims on seeds 1 to 3 at
   4f4e647 and d883cb5 (runs/regs-ooc), while at 7ea3969 clk_sys missed 167 MHz on seeds 2 and 3 and
   clk_word[0] missed 160 MHz on seed 3, so the clk_sys margin of 2.5 MHz on seed 1 is within the
   spread between seeds. On grade 7 clk_sys routes at 141.60 to 146.65 MHz on seeds 1 to 3 at
   d883cb5 against its 167 MHz aim (125 MHz is met), and every other clock meets its aim.
6. The Ethernet unit meets 167 MHz on clk_sys on one seed at a time at best (167.36, 163.40 and
   166.61 MHz on seeds 1 to 3; runs/eth-ooc); 125 MHz is met on every seed.
7. The seam merger is 6,330 LUT4 against 2,500 and 10 block RAMs against 6 (runs/merge-ooc). About
   2,000 LUT4 came with the re-fire spill store and the watermark lane that bring it to 16 cycles
   per fragment. It routes at 102.24, 102.60, 107.90, 107.85 and 84.90 MHz on seeds 1 to 5 against
   the 106.7 MHz aim. The edge map alone needs 7 block RAMs by capacity.
8. The block RAMs total 181 against the estimate of 144 (runs/device-g8, e932312), because the
   engines use 14 each with their merger queues.
9. The stated sustained rate is not shown: `top-long-sustained` (0.5 ms at 48 Mhit/s, 10 % seam
   photons) clusters 22,360 of 23,958 hits at 4f4e647 and d883cb5 with no hit out of range; the
   other 1,598 are dropped whole as overload, because the seam fragments come faster than the merger
   takes them, and the frame is still draining 200 us after its close (runs/top-long-sustained). At
   that moment the counters of chip 0 do not balance by one hit (2,988 received against 2,817
   clustered and 170 dropped), which they did at a544d6a; this was not traced. Before the queues it
   clustered 19,842 at 9bc54f1.
10. The grade 7 image, the restructured loop for it, and the second moments with the pile-up flag
    are not built.

### Failing tests

| Target | Case or bound | Reason |
|---|---|---|
| test-regs-synth | luts | the register unit is over its LUT estimate (7,821 against 3,000 at 5f6a65b); its bound of 4 block RAMs is met |
| test-cluster-ring3 | ring3_held_row_pair_w1, ring3_held_row_pair_w15_fast | the two runs expect a hit to be kept while the 32-entry store holds 32 live hits; the engine quarantines it as the specification's Section 9.4 says, and judged as an overload case the same stimulus passes with that hit dropped (33 records against the 34 expected). The expectation has not been changed |

### Unbuilt parts and weaknesses

- Release checks not run: the whole-device place and route and with it the routed-delay half of the
  crossing check, hold, the seeds 2 to 4 and the bitstream. The structural half of the crossing
  check runs in CI. The four-state Icarus run of the whole device (`make test-device-xcheck`,
  runs/xcheck) passes on an idle board only.
- The ring engine's retry of a hit that needs a row while a closing row is still held (model rule of
  MR-7) counts a row removed in the cycle before the issue as on its way; that term is not in the
  Murphi model, which also leaves out time jumps, epochs, edge lists and stores above four entries.
- On two verifier threads, `make model` at d883cb5 gives no result within its 300 s limit for
  seam-corner, ring, ring-origin and ring3-lanes, which passed on three or 15 threads when they
  were written (runs/murphi). ring and ring-origin explore every state without an error and are
  cut while proving their liveness property. The other 25 runs give their expected result. Which
  runs finish depends on the machine's load: at 4f4e647 engine was cut and ring3-lanes passed in
  287 s.
- The seam Murphi model does not model the merger's time-base restart (protocol section 15.12),
  the re-fire spill store or the watermark lane, and its seam-corner run was not repeated after
  them because it passed 300 s on three cores. The engine queue's losses and the BLACKOUT word are
  checked only in the small seam-loss run (two hits on one chip, one on the other, one lost
  message, no link loss), and seam-corner was not repeated after they were added either.
- A BLACKOUT drops every open union that holds another chip's edge hit up to its time, also on
  seams that do not face the engine that lost the words, so a merger that falls behind drops many
  more whole unions than the lost hits could touch. The seam-peak scenario fills no engine queue,
  so the loss path runs only in the cluster and merger unit tests.
- At W = 15 and the link peak the live hits reach 36 against the 32-entry store, so such traffic
  drops whole clusters as overload (review row RS-4).
- The merger's spill store holds four re-fired seam entries; a fifth unsettled firing is dropped
  whole. A second module-time restart within one scrubber pass (about 56,000 cycles) could bring old
  edge-map entries back, and a restart in the middle of another engine's fragment is not handled
  specially. The edge map still takes 64 us to clear after reset, so SHUTTER_STATUS bit 4 stays set
  that long after a clk_core reset, longer than the specification's 25 us drain.
- The time alignment closes its one-fine-bin budget with 6.5 ps to spare, on an assumed tap step of
  25 ps +/- 10 % and assumed board mismatches. A lane whose training window was cut short sits off
  the centre of its eye, which can add about 240 ps. The search needs the calibration pulses
  exactly 2400 word-clock cycles apart, and it takes a first pulse that comes 2397 to 2402 cycles
  after a pulse of a cut calibration as that calibration's next trial. Nothing recalibrates after a
  word-clock reset until the host starts a calibration, and a negative round trip becomes 0.
- A close command that reaches clk_ref after a clk_ref reset has closed the frame closes it again
  with a later time.
- After a loaded frame of test-top-close-order the next opening marker comes about 36 us after
  T_close, against the specification's 25 us drain (runs/frame-close); the cause was not traced.
- An open still in the clk_ref to clk_core crossing when clk_core resets is taken after the reset,
  and the close from the restart then carries T_close in the old count, so the drain waits until
  the restarted sorters' release points pass it. This was found by reading and has no test.
- The Ethernet FCS-order stamp is 12 bits, so requests stay in order only for checks less than
  16.4 us apart. Both ports share one MDIO engine, and a clk_sys reset in mid-frame can leave a cut
  MDIO write. Each Ethernet port holds two register requests; a third that arrives while both are
  busy is dropped with no reply and no count.
- A word is confirmed by a later unbalanced sub-block only. Specification 3.3 also counts the
  balanced disparity-specific forms, such as the 1100 or 0011 of a marker's D.x.3 type byte, so a
  word followed by a marker can wait longer for its confirmation than the specification gives. This
  was found by reading and not examined further.
- The sorter's 16-bit release compares are exact while module time moves by less than 2^15 ticks
  per cycle, which the time base guarantees but a preset in a testbench would not.
- On the assumed figures of the specification's Section 13.2 an offset rebuilt after a retrain in
  a frame can be 2.2 fine bins off, because MEASURED_DELAY keeps its wait term, the marker
  time and the offset are each rounded, and the marker lane's tap need not be the calibration
  tap. The one-fine-bin requirement is therefore missed for a rebuilt chip (specification, Section
  13.3, review row RV-2). The retrain
  scenarios power-cycle one chip on each side; an opening edge seen a bit off the calibration's
  reference bit, a word-clock reset after the calibration and a skipped marker are not tested.
  Hits that a returning chip sends before its first marker are dropped as out of range. With the
  rebuild the whole device packs to 79,190 of 83,640 logic cells (94 %) at 5a2d89f (`make pack`),
  with the receivers (231 cells each), the two frame_phase blocks (102 each), the sorters (43 each)
  and the register unit (165 LUTs) larger.
- A chip whose trusted times trail module time by more than 3.5 us without a loss, as when a link
  error discards a marker while the markers come 2 us apart, goes unproven until a trusted time less
  than 3.5 us old arrives, usually its next marker. The few clusters at or after its proof point
  that leave in that gap are flagged chip link degraded although none lacks a hit, because the
  sorter cannot tell a live chip from a dying one then (specification, Section 9.3). In
  test-top-marker-errors, 53 random link errors on five live chips leave 6 of 258 records flagged,
  each in a window in which its chip was unproven. The reference model takes a word's send time for
  its arrival at the sorter and a cluster's closing tick plus 23.5 us for the time it leaves, so a
  stimulus with a gap between trusted words of about 3 to 3.5 us can differ from the device by one
  unproven window, and a cluster that leaves within the link latency of the word that proves the
  chip again, or that an engine holds back, by its flag. A word that the lanes of a dying chip
  decode without error as a trusted time less than 3.5 us old proves the chip again, as it would
  move the proof point of a proven chip. This was found by reading and has no test. The seam Murphi
  model flags a union by the DOWN bit at its release and has no unproven start.
- After a clk_core reset every chip shows a down edge, because the chip-up synchronizer restarts
  at 0, so CHIP_STATUS [15:8] and DOWN_TIME mark all eight chips lost and their offsets stay
  invalid until the next opening, as the specification's Section 8.2 states (review row RV-5).
- The scoreboard takes a link outage from DOWN_TIME and the chip model's return to data mode, not
  word by word, so the lost-chip scenarios keep the lost chip's hits away from both ends of the
  outage and judge the counters for balance only.
- After a loss declared by a link error, words that still arrive before the chip switches to
  PRBS-7 are not counted: in test-top-lost-in-frame two markers of chip 4 that the model counts as
  link_lost are missing from received and link_lost. The balance still closes. The cause was not
  traced.
- The reset bridge of the crossing FIFOs feeds its synchronizers from decoded state logic, not a
  register, so a glitch can be sampled. The crossing check accepts any path into a synchronizer
  stage and does not catch this.
- A timed-out chunk stays open while another chunk is in the ring or being read, so with no port
  taking packets up to 169 records wait in the chunk buffer, where RING_LEVEL does not count them.
- Records lost after the accept point by a clk_sys reset are counted as records reset, not per
  chip, and words refused by a link crossing while the sorter initialises after a clk_core reset
  (12.8 us) are counted under no drop reason.
- A LOSS_SILENCE of 44 or less can declare a lane lost at a single link error, because the words
  that the error discards count as silence (44 cycles seen, runs/loss-silence).
- Under overload nearly every accepted record follows a drop and so brings its own after-drop
  marker, as the specification's admission rule asks.
- The divider clamps the time offset at 2^23 - 1 with the saturated flag, where the reference
  model takes it modulo 2^32; only sums that no cluster of the links can reach tell them apart.
- read_slang evaluates default arms of a case inside a constant function used to fill a memory
  as if they always matched; test-link-rom guards the one table built that way.
- With time-ordered input one hit can touch at most four clusters, so the six-cluster case of R8 is
  tested as a four-row merge plus later joins.
- The netlist smoke test needs about 68 minutes to build the netlist simulation on three cores.
