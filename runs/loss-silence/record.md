# loss-silence: least LOSS_SILENCE for a lane with words back to back

## 1. Cause

The register accepted LOSS_SILENCE from 12, while a word takes 15 word-clock cycles on its lane
(60 bits at 4 bits a cycle). The silence count of lane_receiver is cleared by a good comma or a
good word and compared for equality with the setting, so a lane that sends words back to back
reaches 14 between two words. The first word after framing comes later: the comma that frames the
lane is a restart and does not clear the count, and the loss monitor starts one cycle before that
comma leaves the decoder.

## 2. Runs

The link unit testbench (tb/link/link_unit_tb.sv) sends words back to back with a comma every 256
words. It was built with Verilator 5.046 on the RTL of commit 8f84aad and run with `+loss_silence`
at several values. A copy of lane_receiver with a print at each clear of the count above 13 was
run once at the default of 240, with the error injections in. Its clears are listed below.

| Silence at clear | Clears | When                                                     |
|-----------------:|-------:|----------------------------------------------------------|
| 14               | 6,733  | every word in steady flow                                |
| 16               | 3      | first word after the first training, the clk_word retrain and the power-cycle retrain |
| 44               | 4      | the four injected errors, each discarding two or three words |

The runs of the full sequence gave the results below. A failure in the words-at-peak phase is a
lane lost with no error on the line.

| LOSS_SILENCE | Words at peak after training                     | Injected errors          |
|-------------:|--------------------------------------------------|--------------------------|
| 14           | lane 0 lost (link_lost 1), chip down             | chip down                |
| 15           | both lanes lost (link_lost 1 each)               | chip down                |
| 16           | both lanes lost (link_lost 1 each)               | chip down                |
| 17 to 20, 24 | pass                                             | chip down at each        |
| 240          | pass                                             | pass                     |

```
LOSS_SILENCE 16
error: clean lane 0 lost words 512 ... 668 669, link_error 0, link_lost 1 (at 625411 ns)
error: clean lane 1 lost words 717 ... 872 873, link_error 0, link_lost 1 (at 625411 ns)
LOSS_SILENCE 17
after a power cycle: chip up after 965112 ns, taps 54 27, windows 27-81 0-54
PASS link-unit
```

## 3. Fix

The register check (silence_ok in register_file) and the range in Section 8.3 of the specification
start at 17, with the derivation under that table. test-link-unit now runs its sequence at 17
without injected errors, which must pass, and at 16, which must fail with a lane lost.
test-regs-smoke writes 16 (bad value before the fix: ok) and 17.

## 4. Not checked

At values below the largest gap that one link error leaves (44 cycles in these runs), a single
error declares the lane lost, which follows from the specification's definition of silence. The
least value was not checked in a top-level run, and lanes whose commas come more often than every
256 words were not run.
