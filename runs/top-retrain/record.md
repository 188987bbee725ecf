# top-retrain: a chip power-cycled inside a frame

## 1. Run

`make test-top-retrain` runs the whole device in the top-level testbench on
tests/cases/toptb/retrain.stim, written by `retrain_gen.py --up-us 112`. All
chips are up and calibrated, and TRAIN_DWELL is 24. Photons of three hits
arrive on every chip for 40 us after the opening. Chip 1 is switched off
46 us after the opening and on 20 us later, with its time restarting from
0. It is up again 112 us after the opening, and from 117 us twelve photons
arrive on it 1.5 us apart, each hit sent up to 3 us after its time. The
frame closes 30 us after the last photon.

`make test-top-retrain-right` does the same on chip 6 of the right side,
switched on 66.37 us after the opening so that its time starts at another
phase of the fine bin, on retrain_right.stim.

The scoreboard takes the true offset of chip 1 after its power-up as the
opening time plus the power-up time since the opening, less half the
loopback trace, as for the measured delays. It tries every whole offset
within 2 fine bins of it and passes the frame when the records equal the
model's for one of them, with flag bit 1 masked. The counters are judged
for balance, because the chip's link errors while it trains are not in the
model.

## 2. Cause

time_core formed every offset as O + MEASURED_DELAY + OFFSET_TRIM, and no
unit took the arrival of the returning chip's first marker. The sorter went
on extending the restarted chip time with the old offset, so every later
hit of chip 1 lay about 66 us before its true time, behind the release
point, and was dropped as late.

## 3. Fix

Each side got a `frame_phase` that counts fine bins and thirds of a bin
from the opening edge at the loopback input. Every lane times its markers
as the round trip times calibration answers, and the first marker after
the chip is up carries A - MEASURED_DELAY in its reserved bits and a flag
in the spare bit of the link crossing. The sorter turns it into the
rebuilt offset less O and holds its input ten cycles, while the round of
offsets in time_core sets the chip's offset to O plus that value. From the
chip's return until then its offset is not valid. The rules are in the specification, Section 13.3,
and the link receiver datasheet, Section 8.3.

## 4. Result

The run before the fix used the RTL of 8f84aad with the testbench of
55b563f, and the runs after it the RTL of d9883a4. Both scenarios gave the
same offsets again on 5a2d89f, where the rebuilt offset is formed on the
round of offsets in time_core. test-top-retrain-right
was not run before the fix, because its power-up time needs a testbench
option added with it.

| Item | test-top-retrain before | test-top-retrain after | test-top-retrain-right after |
|---|---|---|---|
| records of the frame, device against model | 83 of 95 | 95 of 95 | 92 of 92 |
| hits of the returning chip clustered, late | 27, 36 | 63, 0 | 63, 0 |
| rebuilt offset against the true one | none | +0.16 fine bin | -0.64 fine bin |
| result | fail, 12 differences | pass | pass |

Two more runs were made by hand on stimuli from the same generator and
are not part of the test list: chip 6 switched on at 66 us came out
-0.84 fine bin from its true offset, and chip 2 switched on at 66.37 us
+0.36. The nineteen earlier top-level scenarios pass with the fix as well,
on d9883a4 and on 5a2d89f. On 5a2d89f the first attempt of
test-top-reset-sys ended with make reporting Terminated before its
simulation finished, and the second attempt passed.

```
chips up 63.9 us after power-on
frame 0 open at 363.415 us
chip 1 up 112.5 us after the opening
simulation done at 717.1 us, 0 testbench failure(s)
frame 0: chip 1 offset 273280 after its power-up, +0.16 fine bins from the true one, matches
frame 0: exact comparison passes
PASS test-top-retrain
```

## 5. Not checked

An opening edge seen one bit off the calibration's reference bit, a
word-clock reset between the calibration and the opening, and a marker
skipped after a discarded one are not exercised. Each run gives one
offset, so the spread of the rebuild over the error budget's terms is not
measured. The link receiver with the marker timing was placed and routed
out of context on seed 1 only (runs/link-ooc), and the whole device was not
synthesized with it for this record.
