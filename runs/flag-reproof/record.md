# flag-reproof: a chip that is not lost is proven again by a fresh trusted time

## 1. Cause

The sorter set unproven once module time ran more than 140 ticks (3.5 us) past the largest trusted
time and kept it to the next opening. time_core then showed the chip lost with lost_from at the
proof point less W + 1 ticks for the rest of the frame. A chip that is never lost can still fall
3.5 us behind, for example when a code error discards a marker while the markers come about 2 us
apart, and every later record of that chip carried the chip link degraded flag.
`test-top-marker-lost` shows it: one marker of chip 2 carries a code error 30 us into the frame
with LOSS_ERRORS 255, so the chip stays up. On the RTL and model of main, with the tests added
(b04692e), the model comparison passes and the record check fails.

```
chip 2: 22 of 25 records flagged, 22 of the 22 ending after 10.998 us
FAIL test-top-marker-lost: flagged_after flagged_count
```

## 2. Fix

While unproven, a trusted hit or marker time fewer than 140 ticks behind module time now clears
unproven and becomes the proven time, unless chip_down has been high at any time since the last
opening or restart. The release point lies below the new proof point at that moment, because it has
followed M - 23.5 us and older trusted times only, so the sorter's rule that nothing leaves past
the proof point while proven holds again from that cycle. A chip lost later goes unproven again
from its newer time, and time_core takes lost_from afresh at each unproven start, so the lead of
the flag over the release point is the same at every start. The bound is strict so that the age
cannot pass 140 ticks in the cycle after the re-proof. An older time would set the proof point
below the release point and is ignored.

The reference model keeps unproven windows per chip and frame. A window opens as before and is
closed by the first trusted word fewer than 140 ticks behind its send time, unless the chip was
down in the frame. A cluster is flagged when it reaches the window and would leave under the
module term (closing tick + 15,040 fine bins) before the window closes. The Python oracle of the
model unit tests follows the same rule for every case.

## 3. Results

`JOBS=4 make test` on ff5a3be took 995 s of wall time: 118 targets pass, and test-regs-synth and
test-cluster-ring3 fail in exactly their listed cases. The tests that the mend must turn were also
run on the code before it.

| Target | Before | After |
|---|---|---|
| test-top-marker-lost | fail, 22 of 25 chip 2 records flagged (b04692e) | pass, exact, 0 of 25 flagged |
| test-sort-reproof | fail, 3 checks (main sorter, new bench) | pass |
| test-sort-unit, quiet-chip step | fail, fresh marker leaves unproven set (main sorter) | pass |
| model_unit_reproven | fail (model of b04692e) | pass |

The scenarios with a loss flag as many records as the proof-flag record gives for them, and the
scenarios were not rerun on main record by record. The counts below are flagged of all device
records.

| Scenario | Flagged after |
|---|---|
| lost-held, lost-held-slow | 6 of 68, 6 of 489, the six chip 4 records in each |
| lost-in-frame, lost-at-opening | 16 of 195, 15 of 184 |
| retrain, retrain-right, retrain-trim | 15 of 95, 15 of 92, 15 of 103 |
| reset-word-left, reset-word-right | 11 of 74, 14 of 83 |
| every other scenario, marker-lost and errors included | none |

`make sort-ooc` and the same nextpnr command on seeds 2 and 3 give the sorter's size and speed
(grade 8, 107 MHz aim). The before column is main's sorter, run the same way.

| Figure | main | After |
|---|---|---|
| LUT4 / CCU2C (yosys) | 511 / 254 | 519 / 269 |
| flip-flops | 752 | 753 |
| logic cells (TRELLIS_COMB) | 1,129 | 1,175 |
| EBRs | 4 | 4 |
| Fmax, seeds 1, 2, 3 | 135.65, 139.24, 131.25 MHz | 136.33, 142.13, 134.28 MHz |

## 4. Release checks after the merge

The mend was merged as d883cb5, and the release checks were run on clean clones of it (CI on
0f8688d, which adds run records only). Each has its own run record.

| Check | Result at d883cb5 |
|---|---|
| `.ci/run` (0f8688d) | pass, 118 targets, the 3 listed failure cases, `make ci` 895 s |
| `make synth pack` | 83,557 of 83,640 logic cells, 487 more than at 4f4e647 (runs/device-g8) |
| `make coverage` | 91.74 % (runs/coverage) |
| `make test-device-xcheck` | pass (runs/xcheck) |
| `make test-netlist-smoke` | pass, both frames exact (runs/netlist-smoke) |
| `make top-long-peak` | pass (runs/top-long-peak) |
| `make top-long-sustained` | the figures of 4f4e647, no flag differing from the model (runs/top-long-sustained) |
| `make sort-ooc`, seeds 1 to 3 | 136.33, 142.13, 134.28 MHz at 1,175 cells (runs/sort-ooc) |
| `make regs-ooc-seeds` | every clock met, as at 4f4e647 (runs/regs-ooc) |
| `make -j2 model MURPHI_THREADS=2` | 25 of 29 runs, four cut at 300 s (runs/murphi) |

## 5. Not checked

Grade 7 timing was not run. The model takes a word's send time for its arrival and the closing
tick plus 23.5 us for a cluster's departure, so a cluster that leaves within the link latency of
the word that proves its chip again, or that an engine holds back, can be flagged by one and not
the other. marker_lost.stim keeps every chip 2 photon at least 1 us from that point. The seam
Murphi model was not changed. Random link errors with markers 1.3 to 1.5 us apart were run
afterwards (Section 6).

## 6. Random link errors on live chips

`test-top-marker-errors` runs one 80 us frame with markers every 1.3 to 1.5 us on every chip,
isolated photons of one to three hits and LOSS_ERRORS 255. Chips 0, 2, 3, 5 and 6 take 53 line
errors on single markers, on two markers in a row and on hits: 24 code errors, 13 disparity errors
and 16 commas inside words (marker_errors_gen.py, seed 29). The chip model takes the errors as a
list of stimulus lines, and the testbench notes the windows in which each sorter's unproven output
is high. The record check predicts the windows from the delivered words and allows at most two
flagged records in each, each ending between the window's proof point less W + 1 ticks and the
release point of the word that ends it, with 1 us of slack.

The same test files were run on main (32151fe plus the test commits) and, uncommitted, on a
detached checkout of d6919e4, the code before the re-proof. Both runs compare exactly with their
own model, and no chip is declared down in either.

| Run | Windows predicted / seen | Flagged records of never-lost chips | Model | Record check |
|---|---|---|---|---|
| d6919e4, before the re-proof | 17 / 5, none of the 5 ending | 149 of 258 (chips 0, 2, 3, 5, 6: 26 of 31, 33 of 33, 30 of 32, 29 of 29, 31 of 31) | exact | fail, flagged_outside |
| main, after | 17 / 18 | 6 of 258 (chips 3, 5, 6: 3, 2, 1), each in a predicted window | exact | pass |

```
d6919e4:  all chips: 17 unproven windows predicted, 5 seen, 149 of 258 records flagged
          FAIL test-top-marker-errors: flagged_outside
main:     all chips: 17 unproven windows predicted, 18 seen, 6 of 258 records flagged
          PASS test-top-marker-errors
```

Before the re-proof the first window of each chip never ends, so every record of the chip from
its proof point on is flagged, far more than the few per frame that had been estimated for this
case. On main each seen window starts about 0.1 us and ends 0.32 to 0.34 us after the predicted one,
which is the link latency that the prediction leaves out. The one window seen and not predicted lasts 62 ns on chip
3 at 53.5 us: its trusted words came 3.35 us apart by send time, so the latency takes the gap past
3.5 us on the device only, as the known model approximation allows. No cluster left in it, so the
comparison stays exact. `test-top-marker-lost` passes on main with the list plumbing and fails on
d6919e4 as in Section 3 (22 of 25 chip 2 records flagged). Only this one seed was run.

