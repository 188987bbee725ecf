# top-lost-chip: chip link degraded flag for a chip lost in the frame

## 1. Runs

`test-top-lost-in-frame` sets LOSS_ERRORS to 1 and flips one bit on lane 0 of chip 4 30 us into a
230 us frame with traffic on every chip. Chip 4 is lost at the next character, retrains and is in
data mode again 116 us after the opening. Twelve photons of three hits inside chip 4 follow from
170 us, then a photon across the chip 4|5 seam and clusters of chips 5 and 0 on the pixels beside
chip 4's edges. Two photons of chip 4 lie 26 us and 10 us before the loss.
`test-top-lost-at-opening` silences chip 4's lanes from 20 us before the opening for 40 us, so the
chip is down at the opening and back in data mode 103 us into a 220 us frame, with the same photons
after its return. Both stimuli come from tests/cases/toptb/lost_chip_gen.py (seed 411).

Both were run first on the RTL of commit 8f84aad with the testbench, scoreboard and reference
model of commit 7f98873, then on the RTL of commit d7e55e9, and last on commit 0248653, which only
keeps the loss time less the reach so that each compare is one subtract. Each simulation took 70
to 97 s of wall time for about 840 us of simulated time, at a machine load of about 13.

## 2. Cause and fix

The merger set the flag alone, on a seam union released after its engine's DOWN and cleared at the
opening, so an engine's own cluster never carried it. After a return every cluster of chip 4 away
from its seams left unflagged, and a chip that was down at the opening had sent DOWN before the
opening cleared the bit, so nothing of that frame was flagged.

time_core now keeps the first loss of each chip in the frame, or the opening for a chip that is
down at it. The cluster stage flags a cluster that touches a chip lost no later than 19 us after the
cluster's last hit, with the chips that a seam union holds or faces taken from the merger. No
cluster gets there less than 19.5 us after its last hit, so every loss that counts is known in
time. The reference model and the scoreboard take the same rule, and the subset judge no longer
masks the flag.

## 3. Results

The scoreboard lines before the fix, first of each frame:

```
frame 0: record 072959bf005d3b5201330300 (x 28.6406 y 358.9844 t 381877.1250 charge 307 size 3 flags 0x00): 1 in .../run.frame0.dut.rec, 0 in .../run.frame0.model.rec
FAIL test-top-lost-in-frame: 1 problem(s)
frame 0: record 053b57ac0060ab77017e0300 (x 20.9219 y 350.6875 t 395959.4375 charge 382 size 3 flags 0x00): 1 in .../run.frame0.dut.rec, 0 in .../run.frame0.model.rec
FAIL test-top-lost-at-opening: 1 problem(s)
```

The records with flag bit 1 are counted below.

| Scenario | Records | Flagged, model | Flagged, 8f84aad | Flagged, d7e55e9 and 0248653 | Result after |
|---|---|---|---|---|---|
| lost-in-frame | 195 | 16 | 3 | 16 | pass |
| lost-at-opening | 184 | 15 | 0 | 15 | pass |

Before the fix the three flagged records of lost-in-frame were the seam union and the two clusters
beside chip 4's edges, which the merger flagged, and the 13 others were the 12 photons after the
return and the photon 10 us before the loss. The photon 26 us before the loss is unflagged in both.

With the mask removed, test-top-reset-word-left and test-top-reset-word-right pass on commits
d7e55e9 and 0248653 with 11 of 32 and 14 of 41 records flagged in their subset frames, and the
other 17 CI scenarios pass on both builds, test-top-link-break and test-top-reset-core among them. A clk_core reset releases nothing of its frame after it, so no outage is
given there.

The state costs logic. `make synth pack` gives the figures below, and `make test-regs-synth` the
register unit's.

| Commit | TRELLIS_COMB | TRELLIS_FF | Register unit LUTs | Register unit FFs |
|---|---|---|---|---|
| 8f84aad | 76,936 | 58,059 | 6,934 | 8,827 |
| d7e55e9 | 78,211 | 58,315 | 7,129 | 9,059 |
| 0248653 | 77,645 | 58,315 | 7,117 | 9,059 |

test-regs-lost-time runs time_core alone for 1.5 times the signed range of the 32-bit compare after
a loss. Without the move of an old loss time it fails from module time 2,147,503,696 (2^31 and
20,048 fine bins, 3.4 s), with 44,738,835 wrong checks, and with it all 201,325,595 checks pass.

## 4. Not checked

The outage handed to the model is taken from DOWN_TIME and from the chip model's return to data
mode, not word by word, so both scenarios judge the counters for balance only. Chip 4 received 47
words in lost-in-frame against 49 in the model, because the two markers sent between the loss and
the switch to PRBS-7 are counted by neither received nor link_lost. The cause was not traced. The
19 us reach was not run against a loss 19 to 20.4 us after a cluster, where a hit can be lost
without the flag.
