# proof-flag: chip link degraded flag from the sorters' proof point

## 1. Cause

The flag of a lost chip reached back 19 us from the moment clk_core saw the loss. That moment
comes LOSS_SILENCE word cycles or LOSS_ERRORS errors after the chip's last word, while a chip may
still hold a hit for 20 us, so a cluster that lacked such a hit could leave the cluster stage
before the loss was known. `test-top-lost-held` and `test-top-lost-held-slow` (run record
defect-tests) failed on commit 7ea3969 with 4 and 6 of the six records of chip 4 unflagged.

## 2. Fix

Each sorter keeps the largest trusted time T_max of the frame, the opening counting as one. Once
module time runs more than 140 ticks (3.5 us) past it, the module term is two cycles from taking
the release point past P = T_max - 20 us, so the sorter sets unproven and freezes P. time_core sets
lost_from to P less W + 1 ticks in the next cycle and shows the chip lost. A cluster closing at or
after P can lack a hit that the chip held, and it leaves only after the release point has passed
its closing tick. A down chip sends nothing, so every loss makes its sorter unproven, with P at
least 19 us before the loss. The loss reach of 19 us was therefore dropped from lost_from; the
opening rule stays. The reference model applies the same rule, with the send time of a word for its
arrival at the sorter. The chip model now sends a marker of its own every 1.5 us once its stimulus
words are used up, because specification 3.7 asks for one every 2 us and a quiet chip would
otherwise go unproven after each frame.

A first version kept the loss reach and took the earlier of the two in lost_from. It passed the
same scenarios up to test-top-reset-word-right, but its four-way select per bit put the register
unit at 8,063 LUTs, so it was replaced before the final runs.

## 3. Results

All runs used two jobs (`JOBS=2 scripts/run_tests.sh`), each top-level simulation 50 to 100 s.
Before: RTL, bench and model of 7ea3969, run by a copy of the scenario commands. After: a8adeb6
with the model of 846c787.

| Scenario | Before | Flagged before | After | Flagged after |
|---|---|---|---|---|
| lost-held | fail, chip 4 check | 2 of the 6 chip 4 records | pass | 6 of 68, all six of chip 4 |
| lost-held-slow | fail, chip 4 check | 0 of the 6 chip 4 records | pass | 6 of 489, all six of chip 4 |
| lost-in-frame | pass | 16 of 195 | pass | 16 of 195 |
| lost-at-opening | pass | 15 of 184 | pass | 15 of 184 |
| retrain | pass | 14 of 95 | pass | 15 of 95 |
| retrain-right | pass | 15 of 92 | pass | 15 of 92 |
| nominal, errors, close-order, close-last, reset-core, reset-core-ref | pass | none | pass | none |

The extra flagged record of retrain is a cluster of chip 1 whose time lies 19.1 us before the
declared loss, just beyond the old reach of 19 us and within the new one. After the fix
the other top-level scenarios pass as well (reset-word-left and -right with 11 of 74 and 14 of 83
records flagged, link-break, drift, the three other resets, registers, faults, patterns, peak,
overload, overload-engines, store-full, calibration-busy, seam-peak), and retrain-trim fails only
in its two listed cases. test-sort-unit, test-sort-smoke, test-regs-lost-time, test-regs-smoke,
lint, lint-regs, the model targets (80 ctest tests), the toptb harnesses and every cluster target
pass, test-cluster-ring3 with its two listed cases.

```
chip 4 record at 19201.1 fine bins after the opening, size 2, flags 02
chip 4 record at 20161.2 fine bins after the opening, size 2, flags 02
PASS test-top-lost-held
proof point: proven up to a latency of 122 cycles at a peak age of 140 ticks, unproven at 141
PASS sort-unit
```

The logic grows as below (yosys `synth_ecp5 -nowidelut`, and `make synth pack` for the device).

| Figure | 7ea3969 | After |
|---|---|---|
| time_sorter, LUT4 + 2 CCU2C | 938 | 1,019 |
| time_sorter, flip-flops | 722 | 752 |
| register unit (`make test-regs-synth`), LUTs | 7,399 | 7,800 |
| register unit, flip-flops | 9,131 | 9,176 |
| device, logic cells (pack) | 82,190 (98 %, e932312, same RTL) | 83,088 (99 %) |
| device, flip-flops (pack) | 60,275 | 60,529 |

## 4. Not checked

The unit benches need the new ports, so they cannot run on the RTL before the fix. Each was instead
run on a changed copy: test-sort-unit with the bound raised by 3 ticks reports the missing unproven
start, and test-regs-lost-time without W in the reach reports the wrong lost_from. The model takes
the send time for the arrival at the sorter, so a stimulus with a trusted-word gap of about 3 to
3.5 us could split it from the device; no scenario has one. No placement, timing run, netlist smoke
test or four-state run was made with the change, and the seam Murphi model was not changed.
