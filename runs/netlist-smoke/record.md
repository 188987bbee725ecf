# netlist-smoke: nominal scenario on the synthesized netlist

## 1. Run

`make test-netlist-smoke` takes the whole design from `make synth` (build/synth/bretten_ccu.json,
yosys `synth_ecp5 -nowidelut`), writes it as a flat Verilog netlist with `write_verilog -noattr`,
and runs the top-level nominal scenario on it under Verilator with the unchanged testbench, chip,
PHY and SDRAM models and the scoreboard. The target is in FULL. The netlist came from the RTL of
commit a8aa2f3 and holds the cells below.

| Cell             | Count  | Model                                                        |
|------------------|-------:|--------------------------------------------------------------|
| LUT4             | 68,514 | yosys library, common_sim.vh, read in place                  |
| TRELLIS_FF       | 78,674 | yosys library, common_sim.vh                                 |
| CCU2C            |  9,428 | yosys library, ccu2c_sim.vh                                  |
| TRELLIS_DPR16X4  |    592 | yosys library, common_sim.vh                                 |
| DP16KD           |    125 | own, sim/ecp5/netlist (a blackbox in the yosys library)      |
| MULT18X18D       |     58 | own, sim/ecp5/netlist (a blackbox in the yosys library)      |
| TRELLIS_IO       |     34 | own, sim/ecp5/netlist                                        |
| I/O primitives   |     85 | own, sim/ecp5, as in the RTL simulation                      |

The library's TRELLIS_IO compares T with z, which Verilator takes for a tristate top-level port and
refuses (`Unsupported: tristate in top-level IO: 'T'`). The own model is read first and takes the
name, with MODDUP waived. Of the block RAMs, 78 are 36-bit write and read pairs, 31 are 18-bit
(nine of them ROMs with INITVAL contents), 10 are 9-bit and 6 are 4-bit, all without output
registers.

Before the smoke test, `make test-netlist-cells` synthesizes a small design with the same RAM and
multiplier uses (tests/cases/top_netlist_cells.sv) and compares it with its own RTL for 100,000
cycles of random stimulus. It passes, and the same netlist with the 36-bit RAM read at width 18
(tests/cases/top_netlist_cells_fault.sed) fails as it must.

## 2. Result

The smoke test passes. The netlist gives the same records as the RTL simulation, byte for byte and
in the same packets at the same times, and the same counters for every chip.

```
netlist simulation: exit 0, 156 s
chips up 105.0 us after power-on
frame 0 open at 399.415 us
chips up 7.0 us after frame 0
frame 1 open at 498.815 us
simulation done at 705.1 us, 0 testbench failure(s)
frame 0: exact comparison passes
frame 1: exact comparison passes
PASS netlist-nominal
damage_run: record 3 of build/netlist/nominal/run, bit 40 changed
caught damaged record
PASS test-netlist-smoke
```

The cost of the netlist against the RTL is given below, on the 15-core machine at a load of about
20 from other work, with the C++ build on three cores.

| Step                                  | RTL         | Netlist                              |
|---------------------------------------|-------------|--------------------------------------|
| Verilator build, verilation and C++   | 4 min 59 s  | about 46 min (10 min and 36 min)     |
| Nominal scenario, 705 us simulated    | 34 s        | 156 s                                |

The run-once code is compiled at -O0 and the evaluation code at -Os. One of the three evaluation
units (67 MB of C++) took 35 min of the C++ build alone.

## 3. Attempts and checks

The first build stopped on the tristate error above. The second was stopped by hand during the C++
build, because the DP16KD model did not yet take width 36 and would have stopped the run at time 0.
The third is the one recorded here. The scoreboard is shown to fail on this run's outputs with one
record bit changed (tests/cases/top_netlist_damage.args).

## 4. Not checked

Only the nominal scenario runs on the netlist. The simulation has zero delay and two-state values,
so it shows the logic of the netlist and nothing of its timing, and the four-state behaviour is
left to the Icarus run of the RTL (runs/xcheck). The DP16KD model covers the configurations that
synthesis writes and stops on any other. The netlist is that of synthesis, not of place and route,
because the whole design does not yet fit the device.

## 5. Rerun at 8f84aad

`make test-netlist-smoke` was run again on the design of commit 8f84aad,
whose RTL holds the ring-store engine, the merger's watermark lane and
spill store and the reworked Ethernet unit and sorter. The netlist came
from a fresh `make synth` and holds the cells below.

| Cell             | a8aa2f3 | 8f84aad |
|------------------|--------:|--------:|
| LUT4             | 68,514  | 56,342  |
| TRELLIS_FF       | 78,674  | 58,179  |
| CCU2C            |  9,428  |  7,855  |
| TRELLIS_DPR16X4  |    592  |    419  |
| DP16KD           |    125  |    165  |
| MULT18X18D       |     58  |     58  |
| TRELLIS_IO       |     34  |     34  |
| I/O primitives   |     85  |     85  |

test-netlist-cells passed first, and the smoke test passed. The port
files of the netlist run (every packet with its arrival time, records and
markers) are identical to those of test-top-nominal on the RTL of the same
commit, as are the frame files that the scoreboard compares.

```
netlist simulation: exit 0, 338 s
chips up 106.5 us after power-on
frame 0 open at 406.015 us
chips up 7.1 us after frame 0
frame 1 open at 507.615 us
simulation done at 718.0 us, 0 testbench failure(s)
frame 0: exact comparison passes
frame 1: exact comparison passes
PASS netlist-nominal
damage_run: record 3 of build/netlist/nominal/run, bit 40 changed
caught damaged record
PASS test-netlist-smoke
```

The run took longer than the first one, at a machine load of 11 to 27 from
other work, with the C++ build on three cores.

| Step                                  | a8aa2f3                        | 8f84aad                         |
|---------------------------------------|--------------------------------|---------------------------------|
| Synthesis (`make synth`)              | not recorded                   | 16 min 33 s                     |
| Verilator build of the netlist        | about 46 min (10 min and 36 min) | 67 min 41 s (11 min and 56 min) |
| Nominal scenario, 718 us simulated    | 156 s (705 us)                 | 338 s                           |

The limits of section 4 still apply. Only the nominal scenario ran, with
zero delay and two-state values.

## Rerun at 8d36a0b

`make test-netlist-smoke` was run again from a clone of commit 8d36a0b,
which holds the mends of the PHY reset hold, calibration busy, the closing
marker, the merger queue, the offset rebuild and the degraded flag. It
passes. The build time was not recorded.

```
netlist simulation: exit 0, 250 s
simulation done at 718.0 us, 0 testbench failure(s)
frame 0: exact comparison passes
frame 1: exact comparison passes
PASS netlist-nominal
damage_run: record 3 of build/netlist/nominal/run, bit 40 changed
caught damaged record
PASS test-netlist-smoke
```

The limits of section 4 still apply.

## Rerun at 4f4e647

`make test-netlist-smoke NETLIST_JOBS=6` was run on a clean clone of commit 4f4e647, which holds
the sorters' proof point, OFFSET_TRIM in the rebuilt offset, the MDIO hold through a clk_sys
reset, the engine's idle term and the chunk age. The netlist came from the synthesis of that
clone and holds 59,370 LUT4, 60,966 TRELLIS_FF, 9,223 CCU2C, 418 TRELLIS_DPR16X4, 181 DP16KD, 58
MULT18X18D and 34 TRELLIS_IO. test-netlist-cells ran first and caught its narrowed read again.
The smoke test passes.

```
netlist simulation: exit 0, 233 s
chips up 106.5 us after power-on
frame 0 open at 406.015 us
chips up 7.1 us after frame 0
frame 1 open at 509.715 us
simulation done at 722.0 us, 0 testbench failure(s)
frame 0: exact comparison passes
frame 1: exact comparison passes
PASS netlist-nominal
damage_run: record 3 of build/netlist/nominal/run, bit 40 changed
caught damaged record
PASS test-netlist-smoke
```

The whole target took 58 min of wall time (synthesis about 13 min, the netlist build on six jobs
most of the rest) at a machine load of about 10 from other runs. The opening times differ from
the first run because the chip model now sends a marker of its own every 1.5 us once its
stimulus words run out.


## Rerun at d883cb5

`make synth pack crossings` and then `make test-netlist-smoke NETLIST_JOBS=5`
were run on a clean clone of d883cb5, which adds the sorters' re-proof. The
netlist holds 59,579 LUT4, 60,974 TRELLIS_FF, 9,340 CCU2C, 418
TRELLIS_DPR16X4, 181 DP16KD, 58 MULT18X18D and 34 TRELLIS_IO.
test-netlist-cells caught its narrowed read again, and the smoke test
passes.

```
netlist simulation: exit 0, 241 s
frame 0: exact comparison passes
frame 1: exact comparison passes
PASS netlist-nominal
caught damaged record
PASS test-netlist-smoke
```

The smoke target took 59 min 40 s of wall time after synthesis, pack and
crossings (11 min 21 s), beside `make model`, CI and a whole-device placement.
