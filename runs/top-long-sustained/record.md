# top-long-sustained: 0.5 ms at the sustained rate

`make top-long-sustained` generates 0.5 ms of beam at 48 Mhit/s over the eight chips with a tenth
of the photons on seams (`ccu_gen --seed 404 --duration-us 500 --rate 48 --seam-fraction 0.1`,
23,958 hits) and runs it through the top-level testbench with the exact comparison. It was run
once from a fresh clone of commit 9bc54f1 and failed, after 45 s of simulation and 145 s in all.

## Result

The counters balance on every chip, and every hit that was not clustered was dropped as out of
range in its sorter, which had backed up behind its engine. Chips 1, 2, 5 and 6, whose traffic
holds most seam fragments, lose the most.

| Chip | Clustered | Model | Out of range |
|---|---|---|---|
| 0 | 2,918 | 2,988 | 70 |
| 1 | 1,954 | 3,151 | 1,197 |
| 2 | 2,075 | 2,964 | 889 |
| 3 | 3,051 | 3,053 | 2 |
| 4 | 2,665 | 2,789 | 124 |
| 5 | 2,030 | 3,186 | 1,156 |
| 6 | 2,263 | 2,930 | 667 |
| 7 | 2,886 | 2,897 | 11 |
| All | 19,842 | 23,958 | 4,116 |

```
simulation done at 1104.5 us, 0 testbench failure(s)
  chip 1: clustered 1954, model 3151
  chip 1: out_of_range 1197, model 0
FAIL test-top-long-sustained: 17 problem(s)
```

Earlier figures of the same run were 6,627 clustered hits at f8c7da6 and 12,539 with the
seam merger of de8f32c (runs/merge-ooc). Since then the engines run on the ring store and the
merger takes a fragment in 16 cycles.

## Cause and what was not checked

An engine whose close output waits for the merger stops taking hits, and its sorter then drops
hits whose time falls behind its release point. The cause was not traced further in this run:
the engine's rate at W = 4 (23.9 Mhit/s against the chip's 6 Mhit/s here) leaves room, so the
wait lies in the hand-over of seam fragments, either the engine's output policy or the merger's
slower paths for fragments with several edge hits. The stated sustained rate is therefore not
shown.
