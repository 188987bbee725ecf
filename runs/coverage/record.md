# coverage  --  RTL line coverage of the top-level testbench

## 1. Run

The device simulation was built as the top-level testbench builds it (same sources, lint
configurations and top `top_tb`) with `--coverage-line` added, in build/coverage. The eight
top-level scenarios that pass in `make test` ran on it with their own stimulus and plusargs, and
the scoreboard judged each one as in CI. verilator_coverage merged the eight coverage files.
Only points in rtl/ are counted, so the testbench, the chip, PHY and SDRAM models and the ECP5
models of sim/ecp5 are left out. `make coverage` repeats the whole run and is part of `make full`.

The scenarios of the run are listed below. The clk_core, clk_ref and clk_sys domain resets are
left out because they fail today (README, known issues).

| Scenario         | Stimulus     | Simulated | Wall time | Scoreboard |
|------------------|--------------|-----------|-----------|------------|
| nominal          | nominal.stim | 705.1 us  | 36 s      | pass       |
| pause            | pause.stim   | 689.9 us  | 35 s      | pass       |
| errors           | errors.stim  | 611.0 us  | 32 s      | pass       |
| drift            | nominal.stim | 705.5 us  | 39 s      | pass       |
| reset-word-left  | nominal.stim | 747.5 us  | 39 s      | pass       |
| reset-word-right | nominal.stim | 747.5 us  | 38 s      | pass       |
| reset-rx0        | nominal.stim | 705.1 us  | 36 s      | pass       |
| reset-rx1        | nominal.stim | 705.1 us  | 36 s      | pass       |

The run was made on commit b51541f with the RTL unchanged from it, on the 15-core machine of
the project at a load of about 8 from other work. `make coverage` took 4 min 24 s of wall time:
223 s for the Verilator build, 39 s for the eight scenarios side by side, and about 2 s for the
merge, the report and its self-test.

## 2. Counting rule

With `--coverage-line`, Verilator 5.046 writes two kinds of point: a line point for each
statement block and a branch point for each arm of an if, a case or a `?:`. A counted line is a
line of rtl/ on which a point starts or which lies in a point's span (key `S`). It is covered
when every point on it has a count of at least one, so a line on which one arm was taken and
the other was not counts as uncovered. Instances with the same parameters share one set of
points, so a line reached in any of the eight engines counts for all of them.

This is the rule of `verilator_coverage --annotate --annotate-min 1`. scripts/coverage_report.py
computes the figures from the merged file and stops if its total differs from the tool's. Note
that the tool prints its percentage cut to whole percent (`Total coverage (4070/4688) 86.00%`),
so the record takes the fraction.

## 3. Result

The sign-off target of 90 % is not met. The testbench covers 4,070 of the 4,688 RTL lines,
which is 86.82 %. The figures per unit folder are given below. Partial lines are uncovered lines
on which another point was reached, mostly an arm that was never taken. Return lines are
uncovered lines that hold a return statement (Section 4).

| Unit   | Covered | Lines | Coverage | Partial | Return |
|--------|--------:|------:|---------:|--------:|-------:|
| common |      77 |    83 |  92.77 % |       6 |      0 |
| divide |     150 |   173 |  86.71 % |      23 |      0 |
| engine |     475 |   566 |  83.92 % |      32 |      0 |
| eth    |     720 |   826 |  87.17 % |      18 |     18 |
| link   |     596 |   639 |  93.27 % |       7 |      1 |
| merge  |     552 |   735 |  75.10 % |      32 |     15 |
| record |     422 |   433 |  97.46 % |       4 |      0 |
| regs   |     826 |   966 |  85.51 % |      29 |     11 |
| sort   |     181 |   194 |  93.30 % |       5 |      0 |
| top    |      71 |    73 |  97.26 % |       0 |      0 |
| Total  |   4,070 | 4,688 |  86.82 % |     156 |     45 |

The packages and rtl/top/bretten_ccu.sv hold no statement and have no points.

```
total          4070     4688    86.82 %      156       45
total with every return line taken as covered: 87.78 %
verilator_coverage total: 4070/4688
FAIL coverage: 86.82 % of the RTL lines covered, below the 90 % target
```

## 4. Arms that end in return

Verilator 5.046 never counts a case or if arm that ends in a return statement. A small module
with a four-arm case in a function, called three times, showed every arm at zero. The same
function with the arms written as assignments counted one for each arm taken. The register,
Ethernet and merger units use such functions as lookup tables (`chip_slot`, `arp_byte`,
`apply_word`), and 45 uncovered lines hold a return. Some or all of them are false misses. If
every one were counted as covered the total would be 87.78 %, still below the target. The
functions `run_after`, `span` and `odd_span` are evaluated only for constants at elaboration,
so they have no run-time calls and their lines stay uncovered too.

## 5. Largest gaps

The largest runs of uncovered lines in each unit are listed below, with return lines left out.
Most belong to overload, error and lost-link handling that no CI scenario reaches.

| Unit   | Lines                                  | Count | Code not reached                                      |
|--------|----------------------------------------|------:|-------------------------------------------------------|
| merge  | rtl/merge/seam_merger.sv:1502-1554     |    38 | S_DROP_NEXT, whole-union drops                         |
| merge  | rtl/merge/seam_merger.sv:1112-1134     |    18 | S_DROP_ROW and S_BLACKOUT_LOW reads                    |
| merge  | rtl/merge/seam_merger.sv:1069-1089     |    16 | S_MERGE_READ, merging two existing unions              |
| merge  | rtl/merge/seam_merger.sv:1400-1408     |     8 | blocked fragment word                                  |
| engine | rtl/engine/cluster_engine.sv:725-757   |    24 | hit dropped into a quarantine region, store full       |
| engine | rtl/engine/cluster_engine.sv:572-586   |    12 | quarantine bookkeeping at issue                        |
| engine | rtl/engine/engine_rmw.sv:145-149       |     5 | saturating sums                                        |
| eth    | rtl/eth/eth_tx.sv:412-439              |    28 | ARP frame header                                       |
| eth    | rtl/eth/eth_requests.sv:285-292        |     8 | request with an unknown opcode                         |
| regs   | rtl/regs/register_file.sv:233-239      |     7 | counter clear command                                  |
| regs   | rtl/regs/register_file.sv:520-541      |    12 | misaligned and read-only writes                        |
| regs   | rtl/regs/register_file.sv:687-691      |     5 | SDRAM ring full                                        |
| divide | rtl/divide/centroid_divider.sv:67-175  |     5 | pipeline stall (`advance` low), one line per stage     |
| link   | rtl/link/link_training.sv:347-362      |    12 | lane lost after training, retrain                      |
| sort   | rtl/sort/time_sorter.sv:496-502        |     7 | splice into an empty free list                         |
| sort   | rtl/sort/time_sorter.sv:267-269        |     3 | chip back up after a loss                              |
| record | rtl/record/record_accept.sv:157-172    |     7 | record dropped at the accept point                     |
| top    | rtl/top/ccu_core.sv:535-536            |     2 | clk_sys domain reset from the register                 |
| common | rtl/common/handshake_xfer.sv:54-79     |     4 | handshake cleared by a domain reset                    |

The merger has the largest gap, because its drop and blackout states run only on overload or
a posted quarantine, and no top-level scenario overloads a seam. The engine gap is the same
overload path. A scenario at link peak and one with a lost chip link would reach most of the
engine, merger, link and record gaps, and the three failing domain resets would reach the rest
of the reset handling.

## 6. Check of the counting

The first report counted line points only and took each point's span without its first line.
Its total disagreed with the tool's and the report stopped:

```
FAIL coverage: line count 2261/2597 differs from verilator_coverage's 4070/4688
```

Counting branch points and the first line of each point made the two agree. The table below
compares the two counts.

| Count                          | Covered | Lines | Coverage |
|--------------------------------|--------:|------:|---------:|
| line points only (first try)   |   2,261 | 2,597 |  87.06 % |
| line and branch points (kept)  |   4,070 | 4,688 |  86.82 % |

Before every report, `make coverage` runs a self-test on copies of the outputs, each damaged in
one way: a coverage file removed, a log without its `simulation done` line, a coverage file
with an unparsed line, and a scenario folder removed. Each copy must be refused for its own
reason, and all four were.

```
refused missing coverage file: scenario nominal: coverage file .../nominal/coverage.dat is missing or empty
refused run not finished: scenario nominal: sim.log has no 'simulation done' line
refused unparsed data line: .../nominal/coverage.dat:8256: unparsed line: 'garbage'
refused scenario absent: scenario nominal did not run (.../nominal is missing)
PASS coverage-selftest
```

## 7. Not covered by this run

The damaged inputs of the self-test are made at run time from the real outputs and are not kept
as files. Toggle and expression coverage were not measured. The unit testbenches and the long
top-level runs (`top-long-*`) were not included, because the sign-off figure is that of the
top-level testbench. Because instances share their points, the figures cannot show a line that
only some of the eight chips' instances reach.
