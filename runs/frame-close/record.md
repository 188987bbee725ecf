# frame-close: closing marker order and the close through two resets

## 1. Cause and fix

The accept point wrote the closing marker on the falling edge of shutter_open. The sorters still
held up to 20 us of the frame at that point, so most records of a frame entered the record FIFO
behind its own closing marker, and the drops of the drain were missing from the marker's count.
The drain also took only the divider's output valid, so it could end, and a pending open be carried
out, while a union that the merger had just released was inside the divider pipeline. That union
then entered behind the next opening marker.

time_core now raises frame_close once the frame has drained and puts T_close on record_time in that
cycle. The accept point writes the closing marker then, and the drain ends only when that marker has
entered the FIFO. ccu_core counts the records inside the divider pipeline into pipeline_empty.

At a clk_ref reset time_base hands the close to the clk_ref to clk_core event crossing and counts it
as sent. The crossing's destination reset was the clk_core reset, so with both resets together the
joint reset cleared the request. time_core came out of its reset with shutter_open high and waited
for a close that never came. The event crossing now has no reset on either side, and the module
time restart crossing no longer resets on the clk_ref side, since a restart cancelled there left
module time in the old count after the sorters had restarted.

## 2. Runs

The "before" runs used the RTL of commit 8f84aad with the testbench and scoreboard of this change.
The "after" runs used the RTL and testbench of commit 95937b4, on one Verilator build of the top
testbench, two simulations at a time at a machine load of about 13.

| Run                                          | Before (8f84aad)                                   | After (95937b4)              |
|----------------------------------------------|----------------------------------------------------|------------------------------|
| test-top-close-order, frame 0 (3 records)    | 3 records after the closing marker                 | pass, exact                  |
| test-top-close-order, frame 1 (82 records)   | 49 records after the closing marker                | pass, exact                  |
| test-top-close-order, frame 2 (85 records)   | 50 after the closing marker, 1 of frame 1 inside   | pass, exact                  |
| test-top-nominal with the order check        | 60 of 60 and 42 of 42 after the closing marker     | pass, exact                  |
| test-top-reset-core-ref                      | still draining 200 us after the reset, time limit  | pass, frame 1 exact          |
| test-toptb-close-reset, 121 skews            | not built (no frame_close port)                    | 121 of 121 frames closed     |

The record of frame 1 that test-top-close-order found inside frame 2 is a union on the chip 2|3
seam, released by the merger at the end of the drain:

```
frame 2: 1 of 85 records timed before its opening marker
frame 2 (exact): outside every frame: record bffe166000589a0700820201 (x 767.9688 y 89.5000
  t 362912.4375 charge 130 size 2 flags 0x01): 1 in run.frame2.dut.rec, 0 in run.frame2.model.rec
```

test-toptb-close-reset was also run on the RTL of 95937b4 with one crossing reset put back at a time.

| Crossing reset put back          | Result                                                                      |
|----------------------------------|-----------------------------------------------------------------------------|
| event crossing, clk_core side    | frame still draining from a skew of -10 ns on, 59 of 121 frames closed      |
| restart crossing, clk_ref side   | every frame closed, module time not restarted at the 16 skews -420 to -270 ns |

All 21 top-level scenarios pass on 95937b4, in 63 to 91 s of simulation each. top-long-peak passes
too (940 model clusters of 3,500 hits not sent, all dropped whole). lint, lint-regs, lint-record,
test-regs-smoke, test-record-smoke, the seven test-record unit targets, test-toptb-scoreboard and
test-toptb-ref-reset pass. `make synth crossings pack` passes on the same RTL (56,325 LUT4 after
synthesis, every listed crossing found, 134 ports on their sites and standards).

## 3. Not run or not resolved

`JOBS=2 make test` on the RTL of 95937b4 took 37 min and reports 94 targets passed, none failed
and the two known failures of tests/known_failures.txt (test-regs-synth, test-cluster-ring3).
top-long-sustained, the netlist smoke test, place and route and the coverage run were not made. After each loaded frame of test-top-close-order the next opening marker comes about
36 us after T_close (567.1 us to 603.0 us of module time for frame 1), against the 25 us that the
specification gives for the drain. The RTL of 8f84aad takes the same time, and the cause was not
traced.
