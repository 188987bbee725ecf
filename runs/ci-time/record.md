# ci-time: wall time of .ci/run on a clean clone

## 1. Runs

Each run cloned the branch into an empty folder with an empty build/ and ran
`env -i PATH=$PATH HOME=$(mktemp -d) CI=true TMPDIR=/tmp bash .ci/run`, with the default of
six test groups at a time (JOBS unset), on the 15-core machine of the project. Other work on the
machine kept the load at about 3 to 5 while the runs were single-threaded. The mean load was 5.6
during the run before and 10.3 (at most 14.8) during the run after, including the run itself.
During the run before, a two-group test of four cluster targets and one `make plant-check-rtl`
ran beside it for about six minutes. Stage times come from the time stamps of each output line
before, and from the stage table of `make ci` after.

## 2. Cause and fix

The 28 top-level scenarios (test-top-*) formed one group of the test runner, because the runner
puts the targets of one unit in one group that runs in order. They ran one after another from
4 minutes into the test stage to its end, 2,012 s in all (59 s per simulation on average, and the
simulation build inside the first). The 27 cluster targets (case lists, the Icarus run and the
runner check) formed the next longest group (435 s). Both units read one simulation build and
the model, which only the Icarus run adds to with a build of its own, and each target writes
into its own folder. After the tests, synthesis of the whole design ran alone for 697 s, and
pack, crossings and the planted-fault check followed in turn.

A unit in SHARED_UNITS now names its shared builds, which the runner makes first and then runs
each target of the unit as a group of its own. `make ci` starts lint, the tests, synthesis and
the RTL row of the planted-fault check together, and pack, crossings and the constraint and flow
rows side by side once synthesis has passed. No target, case, bound or known-failure rule
changed.

## 3. Result

The stage times of both runs are given below. Stages after the change overlap, so their times do
not add up to the total.

| Stage                   | Before, 7ea3969    | After, 8d5a8c0     |
|-------------------------|--------------------|--------------------|
| Packages and tool check | 5 s                | 5 s                |
| lint                    | 9 s                | 12 s               |
| test                    | 2,246 s            | 852 s              |
| synth                   | 697 s              | 853 s, beside test |
| pack                    | 37 s               | 51 s               |
| crossings               | 7 s                | 10 s               |
| plant-check, RTL row    | 212 s, all rows    | 217 s, beside test |
| plant-check, other rows | in the above       | 22 s               |
| `.ci/run`               | 3,213 s (53.6 min) | 930 s (15.5 min)   |

```
tests: 111 passed, 0 failed
known failures, listed in README.md: 3 cases
PASS P1: caught by 'unit tests'
PASS P2: caught by 'make --no-print-directory test-pins'
PASS P3: caught by 'make --no-print-directory pack'
make ci: 925 s wall
```

Both runs gave the same result lines for every target, the same known failures, the same
crossing list, and byte-identical netlist (build/synth/bretten_ccu.json) and packed netlist
(build/pack/packed.json). In the run after, the top-level simulation built in 318 s and the
cluster testbench in 167 s. The scenarios then took 76 s each on average (92 s at most), slower
than alone because the machine was fuller, and the top-level unit ended with the test stage at
852 s. Synthesis took 853 s beside the tests, so the two now bound the run together, and a
faster test stage alone would gain little.

## 4. Checks of the mechanism

With the cluster testbench source broken in a copy, both cluster targets of a run failed on the
shared build without running, test-cluster-ring3 among them as a failure without named cases.
With STOP_ON_FAIL and one group at a time, a failing test-cluster-r4 stopped test-cluster-mb1
from starting. A stand-in make showed `make ci` failing when synthesis fails (pack, crossings and
the netlist rows then reported as not run) and when crossings fails.

## 5. Not covered

Each figure comes from one run. CI itself was not run with more than six groups at a time, and
the Ethernet unit still runs its eleven targets in order (434 s), which is the longest serial
group left.

## 6. Run at 4f4e647

`.ci/run` on a clean clone of 4f4e647, with the three defect tests, the sorters' proof point and
the two-stage offset round, passed with the stage times below. The machine carried the netlist
smoke build, `make model` and the four-state run beside it, a load of about 10 to 15.

```
lint               exit 0      12 s
test               exit 0     887 s
synth              exit 0     785 s
pack               exit 0      41 s
crossings          exit 0       8 s
plant-check-rtl    exit 0     218 s
plant-check-flow   exit 0      20 s
make ci: 887 s wall
tests: 116 passed, 0 failed
known failures, listed in README.md: 3 cases
```

On a clean clone of 1041e47, which changes only documents and run records after 4f4e647,
`.ci/run` passed again with `make ci` at 753 s of wall time (test 753 s, synth 691 s beside it),
116 targets passing and the same 3 known failure cases.
On a clean clone of 5914aaa, which adds the setup bad case of test-eth-mdio-hold, it passed with
`make ci` at 649 s (test 647 s, synth 618 s beside it) on an otherwise idle machine, with 116
targets passing and the same 3 known failure cases.


## 7. Run at 0f8688d

`.ci/run` on a clean clone of 0f8688d, which adds the sorters' re-proof with
test-top-marker-lost, test-sort-reproof and the model case `reproven`,
passed with the stage times below. The netlist smoke build, `make model`
and a whole-device placement ran beside it.

```
lint               exit 0      11 s
test               exit 0     895 s
synth              exit 0     794 s
pack               exit 0      38 s
crossings          exit 0       9 s
plant-check-rtl    exit 0     221 s
plant-check-flow   exit 0      18 s
make ci: 895 s wall
tests: 118 passed, 0 failed
known failures, listed in README.md: 3 cases
```

On a clean clone of 5f6a65b, which adds test-top-marker-errors with its chip model and testbench
plumbing and otherwise changes documents and run records, `.ci/run` passed with `make ci` at 761 s
(test 761 s, synth 723 s beside it) while only a whole-device placement ran beside it, with 119
targets passing and the same 3 known failure cases.
