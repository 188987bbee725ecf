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
runs and the divider sweep, `make pnr` places and routes the whole device (`SPEED`, `SEED`), and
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

The figures below come from the runs recorded in runs/ and name their commit there. The whole
design lints clean and synthesizes. It does not yet fit the device, so no whole-device
place and route has completed (see the known issues).

| Item | State | Source |
|---|---|---|
| Pinout, 134 ports on 161 pins, proven by place and route of the I/O ring on grade 8 | met | runs/pins-ring |
| Murphi models of the engine-to-merger protocol and the engine pipeline | met, with what they leave out listed | runs/murphi |
| Reference model and its 78 ctest unit tests | met | `make test-model-unit` |
| Link receiver, 160 MHz out of context on seeds 1 to 4 | met | runs/link-ooc |
| Time sorter, 107 MHz out of context on seeds 1 to 4 | met | runs/sort-ooc |
| Centroid divider, exact rounding over every q, 107 MHz out of context | met | runs/divide-ooc |
| Record path, 125 and 80 MHz out of context | met | runs/record-ooc |
| Top-level nominal scenario against the reference model | met | `make test-top-nominal` |
| Whole device placed and routed on grade 8 | open | runs/ (see known issues) |
| Grade 7 image, second moments and pile-up flag | not built | |

## Known issues

Every missed target, failing test and unbuilt part is listed here with its reason. Test targets that
fail are also listed in tests/known_failures.txt, so they keep running in CI and are reported as
known failures; a listed target that starts to pass fails the run until it is taken off the list.
