# coverage  --  RTL line coverage of the top-level testbench

## 1. Run

The device simulation was built as the top-level testbench builds it (same sources, lint
configurations and top `top_tb`) with `--coverage-line` added, in build/coverage. Every top-level
scenario of `make test` ran on it with its own stimulus and plusargs, and the scoreboard judged each
one as in CI. verilator_coverage merged the coverage files. Only points in rtl/ are counted, so the
testbench, the chip, PHY and SDRAM models and the ECP5 models of sim/ecp5 are left out. `make
coverage` repeats the whole run and is part of `make full`.

The sixteen scenarios of the run are listed below. The first eleven were the scenarios of `make
test` before this run. The clk_core, clk_ref and clk_sys domain resets join the coverage set now that
they pass. The last five were added to reach the lines that no scenario reached.

| Scenario         | Stimulus      | Counters | Reaches                                                     | Simulated | Wall time |
|------------------|---------------|----------|-------------------------------------------------------------|-----------|-----------|
| nominal          | nominal.stim  | exact    | two frames, seam and corner photons                         | 705.1 us  | 60 s      |
| pause            | pause.stim    | exact    | PAUSE on both ports across the frame                        | 689.9 us  | 59 s      |
| errors           | errors.stim   | exact    | comma and bit errors on one lane                            | 611.0 us  | 50 s      |
| drift            | nominal.stim  | exact    | receive clocks at +100 and -100 ppm                         | 705.5 us  | 59 s      |
| reset-word-left  | nominal.stim  | balance  | clk_word_left reset in the frame                            | 747.5 us  | 53 s      |
| reset-word-right | nominal.stim  | balance  | clk_word_right reset in the frame                           | 747.5 us  | 50 s      |
| reset-core       | nominal.stim  | balance  | clk_core reset in the frame                                 | 727.0 us  | 55 s      |
| reset-ref        | nominal.stim  | balance  | clk_ref reset in the frame                                  | 704.7 us  | 49 s      |
| reset-sys        | nominal.stim  | balance  | clk_sys reset in the frame, first request after it          | 729.0 us  | 55 s      |
| reset-rx0        | nominal.stim  | exact    | clk_rx0 reset, first request after it                       | 705.1 us  | 49 s      |
| reset-rx1        | nominal.stim  | exact    | clk_rx1 reset, first request after it                       | 705.1 us  | 51 s      |
| registers        | nominal.stim  | exact    | every reply status, counter clear, malformed request, ARP   | 780.6 us  | 67 s      |
| link-break       | nominal.stim  | balance  | one chip's lanes silent between the frames, lost, retrained | 800.3 us  | 74 s      |
| faults           | faults.stim   | exact    | invalid words, late hits, hits ahead of their send time     | 606.4 us  | 59 s      |
| patterns         | patterns.stim | exact    | saturating charge and size, six-cluster merge               | 646.0 us  | 59 s      |
| peak             | peak.stim     | balance  | 20 us at link peak with seam photons, merger overload       | 742.2 us  | 55 s      |

The registers scenario sends one request of 25 operations before the first frame, each with the
status that the specification gives for it (ok, no register, bad value, read only, bad opcode,
unaligned), and four more while the shutter is open, of which three must answer busy. The link-break
scenario counts exactly 16 link errors on the broken chip, the loss count of 8 on each of its two
lanes, which the reference model cannot know, so it is judged by the counter balance. Its records
are compared exactly.

The run was made on the RTL of commit a8aa2f3 with the testbench of commit 9c14a87, on the
15-core machine of the project at a load of 15 to 29 from other work. The first `make coverage`
took 7 min 58 s of wall time: about 4 min 20 s for the Verilator build and the rest for the
sixteen scenarios, four at a time. It judged link-break by exact counters and failed on the 16
link errors. With the balance rule for link-break in `make coverage`, a second run reused the
build, passed all sixteen scoreboards and gave the same figures in 4 min 3 s. The wall times in
the table are those of the first run.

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

The sign-off target of 90 % is met. The testbench covers 4,352 of the 4,708 RTL lines, which is
92.44 %. The figures per unit folder are given below, before the five new scenarios (the eleven
scenarios of `make test` on the same RTL) and after. Partial lines are uncovered lines on which
another point was reached, mostly an arm that was never taken. Return lines are uncovered lines that
hold a return statement (Section 4).

| Unit   | Lines | Before covered | Before   | After covered | After    | Partial | Return |
|--------|------:|---------------:|---------:|--------------:|---------:|--------:|-------:|
| common |    83 |             77 |  92.77 % |            77 |  92.77 % |       6 |      0 |
| divide |   173 |            150 |  86.71 % |           150 |  86.71 % |      23 |      0 |
| engine |   566 |            475 |  83.92 % |           491 |  86.75 % |      27 |      0 |
| eth    |   826 |            720 |  87.17 % |           778 |  94.19 % |      12 |     18 |
| link   |   639 |            596 |  93.27 % |           601 |  94.05 % |       5 |      1 |
| merge  |   756 |            562 |  74.34 % |           653 |  86.38 % |      21 |     15 |
| record |   436 |            425 |  97.48 % |           425 |  97.48 % |       4 |      0 |
| regs   |   963 |            830 |  86.19 % |           924 |  95.95 % |       7 |     11 |
| sort   |   194 |            181 |  93.30 % |           181 |  93.30 % |       5 |      0 |
| top    |    72 |             72 | 100.00 % |            72 | 100.00 % |       0 |      0 |
| Total  | 4,708 |          4,088 |  86.83 % |         4,352 |  92.44 % |     110 |     45 |

The earlier record of this run gave 86.82 % (4,070 of 4,688 lines) on commit b51541f. The merger
and the time logic changed since, so the line count differs. The packages and
rtl/top/bretten_ccu.sv hold no statement and have no points.

```
total          4352     4708    92.44 %      110       45
total with every return line taken as covered: 93.39 %
verilator_coverage total: 4352/4708
PASS coverage: 92.44 % of the RTL lines covered
```

Note that the cluster engine is being rewritten for size. Its 566 lines are 12 % of the total, so
its figure is given on its own, and the total must be measured again once the new engine lands.

## 4. Arms that end in return

Verilator 5.046 never counts a case or if arm that ends in a return statement. A small module
with a four-arm case in a function, called three times, showed every arm at zero. The same
function with the arms written as assignments counted one for each arm taken. The register,
Ethernet and merger units use such functions as lookup tables (`chip_slot`, `arp_byte`,
`apply_word`), and 45 uncovered lines hold a return. Some or all of them are false misses. If
every one were counted as covered the total would be 93.39 %. The target is met without them. The
functions `run_after`, `span` and `odd_span` are evaluated only for constants at elaboration,
so they have no run-time calls and their lines stay uncovered too.

## 5. Largest gaps

The largest runs of uncovered lines in each unit after the run are listed below, with return lines
left out.

| Unit   | Lines                                  | Count | Code not reached                                        |
|--------|----------------------------------------|------:|---------------------------------------------------------|
| engine | rtl/engine/cluster_engine.sv:729-757   |    21 | hit dropped into a quarantine region, store full        |
| engine | rtl/engine/cluster_engine.sv:421-430   |     9 | merge phase under quarantine                            |
| engine | rtl/engine/engine_rmw.sv:145-149       |     5 | saturating running sums                                 |
| merge  | rtl/merge/seam_merger.sv:1069-1089     |    16 | S_MERGE_READ, merging two existing unions               |
| merge  | rtl/merge/seam_merger.sv:1463-1480     |    11 | S_MERGE_READ word sequence                              |
| merge  | rtl/merge/seam_merger.sv:1150-1155     |     6 | S_FREE_SWEEP                                            |
| link   | rtl/link/link_training.sv:353-362      |    10 | retry state, a new PRBS request after a failed attempt  |
| sort   | rtl/sort/time_sorter.sv:496-502        |     7 | splice into an empty free list                          |
| record | rtl/record/record_accept.sv:163-178    |     7 | record dropped at the accept point                      |
| divide | rtl/divide/centroid_divider.sv:67-175  |     5 | pipeline stall (`advance` low), one line per stage      |
| eth    | rtl/eth/eth_rx_buffer.sv:106-114       |     4 | frame start without a full preamble, broken preamble    |
| common | rtl/common/handshake_xfer.sv:54-79     |     4 | handshake cleared by a domain reset                     |

The peak scenario overloads the merger but no engine, because the seam fragments reach the merger
faster than it can take them and the engines keep up at 16 Mhit/s. It drops no record at the accept
point for the same reason, so the accept-point drop is reached only by `top-long-peak`, which is not
part of the coverage set. The saturate pattern saturates the record's charge and size, but not the
26-bit running sums of the engine.

## 6. Check of the counting

The first report counted line points only and took each point's span without its first line.
Its total disagreed with the tool's and the report stopped:

```
FAIL coverage: line count 2261/2597 differs from verilator_coverage's 4070/4688
```

Counting branch points and the first line of each point made the two agree. The table below
compares the two counts on the earlier run of commit b51541f. In this run the tool's total was
again 4352/4708.

| Count                          | Covered | Lines | Coverage |
|--------------------------------|--------:|------:|---------:|
| line points only (first try)   |   2,261 | 2,597 |  87.06 % |
| line and branch points (kept)  |   4,070 | 4,688 |  86.82 % |

Before every report, `make coverage` runs a self-test on copies of the outputs, each damaged in
one way: a coverage file removed, a log without its `simulation done` line, a coverage file
with an unparsed line, and a scenario folder removed. Each copy must be refused for its own
reason, and all four were, in this run as in the earlier one.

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

## 8. Overload scenario

The cluster engine and the seam merger were restructured after the run of Section 3, and
`make coverage` on commit cc6c75a gave 89.40 % (4,875 of 5,453 lines). The new overload and
quarantine paths of both units were not reached, because no scenario filled an engine's
live-hit store. The largest gaps were the merger's union drop (`S_DROP_ROW`,
`S_BLACKOUT_LOW`), its merge of two unions (`S_MERGE_READ`) and the engine's quarantine,
merge and split phases.

The scenario overload was added (tests/cases/toptb/overload.stim, written by
overload_gen.py with seed 409). It is one 20 us frame. A burst of 42 hits in two ticks at the
chip 0|1 seam fills the store of engine 1, whose cluster joins three hits on chip 0. Engine 1
drops its part and posts the region, and the merger drops the union with the chip 0 part. The
same frame holds a 2 x 2 block across the epoch boundary on chip 2 and across the 0|1 seam, two
clusters on chip 3 joined by a later hit, and a fragment on chip 3 that joins two open unions of
chip 2. The scoreboard judges it by the subset rule with balanced counters, and it passes.

```
coverage run overload: exit 0, 32 s
frame 0: 1 model clusters of 45 hits not sent
whole drops: 45 hits dropped, all in model clusters not sent
```

`make coverage` was run on commit b0ca803 (RTL of cc6c75a) with the seventeen scenarios, four at
a time, and every scoreboard passed. The runs took 207 s of wall time on a coverage build made
just before. The figures per unit before (the sixteen scenarios of the same run) and after are
given below.

| Unit   | Lines | Before covered | Before   | After covered | After    |
|--------|------:|---------------:|---------:|--------------:|---------:|
| common |    89 |             83 |  93.26 % |            83 |  93.26 % |
| divide |   173 |            150 |  86.71 % |           150 |  86.71 % |
| engine |   632 |            529 |  83.70 % |           531 |  84.02 % |
| eth    | 1,066 |            974 |  91.37 % |           974 |  91.37 % |
| link   |   737 |            699 |  94.84 % |           699 |  94.84 % |
| merge  | 1,004 |            748 |  74.50 % |           879 |  87.55 % |
| record |   436 |            425 |  97.48 % |           425 |  97.48 % |
| regs   | 1,048 |          1,010 |  96.37 % |         1,010 |  96.37 % |
| sort   |   194 |            183 |  94.33 % |           183 |  94.33 % |
| top    |    74 |             74 | 100.00 % |            74 | 100.00 % |
| Total  | 5,453 |          4,875 |  89.40 % |         5,008 |  91.84 % |

```
merge           879     1004    87.55 %       36       21
total          5008     5453    91.84 %      201       62
verilator_coverage total: 5008/5453
PASS coverage: 91.84 % of the RTL lines covered
```

The engine gained only two lines. Each of the eight engines is now its own parameterisation
(pages `cluster_engine` to `cluster_engine__C7`), so an engine line counts as covered only when
every engine reaches it, unlike the shared points that Section 2 describes. A second scenario,
overload-engines (overload_engines.stim, `--every-engine`), therefore puts a block across the
epoch boundary, a merge and an overload into every engine. Each overload is a block of 16 hits
at the row seam, a second block of 16 hits two ticks later, a hit that joins both and a hit that
meets the second block after the first has left the store. It fails. Five records of one hit
each come from the second blocks of chips 0, 2 (two), 4 and 7, whose 34-hit model clusters were
otherwise dropped as overload, so these are partial drops.

A third scenario, store-full (store_full.stim, `--every-engine --no-join`), leaves out the
joining and the late hits, so the two blocks bring each store to exactly 32 entries and nothing
is dropped. It fails too. On chips 0, 2, 4, 5, 6 and 7 the second 16-hit block comes out as two
or three records (for example sizes 15 and 1 on chip 0), with every counter equal to the model's.
The same stimulus with 8 hits in the first block of those engines (24 entries) passed exactly in
a trial run that was not kept. The partial drops of overload-engines are therefore likely a
consequence of this split at a full store. The cause in the engine was not traced.

```
record 9a203e200041067000290100 (x 616.5000 y 248.5000 t 266343.0000 charge 41 size 1 flags 0x00)
count 2 received 45 clustered 13 ... overload 32 buffer_full 0 reset 0
270 hits dropped as overload or buffer full, 0 hits in the model clusters not sent
FAIL test-top-overload-engines: 2 problem(s)
```

The report refuses a failing scenario, so overload-engines and store-full are in `make test`
but not in `make coverage`. Its coverage file, merged by hand with the seventeen of this run through the report
script's own merge and counting, gives 93.16 % (5,080 lines, engine 600 of 632). That figure
is given for information only. The merger's blackout (`S_BLACKOUT_SET` onwards, an edge map
that is full) and `restart_first` (a watermark that goes back) are still not reached. The
straddling hits rely on the testbench opening the first frame at module time 258,304 and
measuring a path delay of 2 fine bins, so a change of the bring-up would move them off the
epoch boundary without failing the scenario.

## Rerun at 4f4e647

`make coverage` was run on a clean clone of commit 4f4e647, which holds the sorters' proof
point, OFFSET_TRIM in the rebuilt offset, the MDIO hold through a clk_sys reset and the other
mends since ce22fcb. The same seventeen scenarios passed their scoreboards (52 to 69 s each, four
at a time, 8 min 46 s in all at a machine load of about 10 from other runs).

```
unit        covered    lines   coverage   partial   return
common           83       89    93.26 %        6        0
divide          150      173    86.71 %       23        0
engine          581      701    82.88 %       93        1
eth             973     1067    91.19 %       18       28
link            808      852    94.84 %        8        1
merge           882     1003    87.94 %       35       21
record          433      444    97.52 %        4        0
regs           1055     1099    96.00 %       20       11
sort            206      217    94.93 %        5        0
top              89       89   100.00 %        0        0
total          5260     5734    91.73 %      212       62
verilator_coverage total: 5260/5734
PASS coverage: 91.73 % of the RTL lines covered
```

The RTL grew by 281 counted lines and the covered lines by 252, so the figure moved from
91.84 % to 91.73 %. `make coverage` runs the seventeen scenarios of COV_SCENARIOS only. The
later top-level scenarios of `make test` (lost chips, retrains, frame closes, seam peak and the
defect scenarios among them) are not in it, so lines that only they reach count as uncovered.


## Rerun at d883cb5

`make coverage` on a clean clone of d883cb5, which adds the sorters' re-proof
of a chip that is not lost, took 8 min 25 s at a machine load of about 20
from other runs.

```
sort            210      221    95.02 %        5        0
total          5264     5738    91.74 %      212       62
PASS coverage: 91.74 % of the RTL lines covered
```

The four new sorter lines are covered. The scenarios are the seventeen of
COV_SCENARIOS, so the marker-lost scenario is not among them.
