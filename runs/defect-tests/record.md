# defect-tests: held hits at a chip's loss, trim after a retrain, MDIO hold through a reset

## 1. Runs

Three tests were written from the rules and run on the RTL of commit 7ea3969, which they were meant
to fail. `test-top-lost-held` powers chip 4 off 49 us after the opening, 19 us after six photons
whose third hits the chip still holds, and `test-top-lost-held-slow` does the same with
LOSS_SILENCE 65535 and LOSS_ERRORS 255 in a 620 us frame. `test-top-retrain-trim` sets OFFSET_TRIM
+6 on chips 1 and 5, power-cycles chip 1 in the frame and sends twelve single hits on each chip once
chip 1 is up. `test-eth-mdio-hold` resets clk_sys at each of 3,350 cycle offsets of an MDIO write
frame on port 1. All were run once by make and again by `scripts/run_tests.sh` with two jobs,
with the same results, at a machine load of about 10. Each top-level simulation took 50 to 98 s,
and the eth run 176 s.

## 2. Results

The top-level targets compare with the model and then check the records without it
(tb/top/record_check.py). Each failing case is listed in tests/known_failures.txt.

| Target | Model comparison | Direct check | Case |
|---|---|---|---|
| test-top-lost-held | pass | 4 of 6 records of chip 4 without flag bit 1 | degraded_flag |
| test-top-lost-held-slow | pass | 6 of 6 records of chip 4 without flag bit 1 | degraded_flag |
| test-top-retrain-trim | fail, no rebuilt offset within 2 bins of true + trim matches | chip 1 at -6.84 fine bins (limit 2), chip 5 at -0.85 (limit 1) | model, rebuilt |
| test-eth-mdio-hold | | 64 hold and 0 setup violations, each 8.0 ns after a rising MDC edge | hold |

The loss of chip 4 was declared 1.0 us after the power-off in the first run (16 link errors) and
31.9 us after it in the slow run (510 link errors). The dead lanes decode as link errors, so
LOSS_ERRORS declares the loss before LOSS_SILENCE runs out in both. In the first run the records
at 30.0 to 30.9 us went out without the flag and those at 31.2 and 31.5 us with it, as the reach of
19 us back from the loss gives. Chip 1 was declared lost 47.0 us after the opening and switched on
20 us later.

```
chip 4 record at 19201.1 fine bins after the opening, size 2, flags 00
chip 4 record at 19968.8 fine bins after the opening, size 2, flags 02
FAIL test-top-lost-held: degraded_flag
chip 1: 12 hits from -6.84 to -6.84 fine bins of the photon time plus the trim
chip 5: 12 hits from -0.85 to -0.85 fine bins of the photon time plus the trim
FAIL test-top-retrain-trim: model rebuilt
71324.0 ns port 1: MDIO enable 0 line 1 8.0 ns after the rising MDC edge
FAIL test-eth-mdio-hold: hold
```

test-eth-mdio, test-toptb-scoreboard, test-top-nominal, test-top-retrain, test-top-retrain-right,
test-top-lost-in-frame and test-top-lost-at-opening pass with the changed bench and scoreboard.

## 3. Not checked

No test has been seen to pass, because the design is not mended here. The degraded check passed
on a copy of the first run's records with flag bit 1 set on chip 4, and failed when asked for
seven records. The time check was not run on records with the trim in place. The MDIO watch widened to 250 ns
on both sides of the edge reports 124 hold and 163 setup violations over the first 200 reset
offsets, which test-eth-mdio-hold requires as its bad case, so both halves of the watch fire. The MDIO run cuts
write frames only, because a read cut while the PHY model drives would leave the model driving into
the next frame.
