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

## After the merger queues

The run was repeated with the engines' merger queues and the BLACKOUT word
(runs/top-seam-peak) at 50ef48a, and again at f069808, which changes only the
time-base restart, with the same figures. It failed again, after 146 s and
130 s of simulation, in a different way. No hit is dropped as out of
range any more, every counter balances, and the hits that are not clustered
are dropped whole as overload. The testbench also reports that the frame
was still draining 200 us after its close, although every record came out
before the run ended.

| Chip | Clustered | Model | Overload, before | Out of range, before | Overload, after |
|---|---|---|---|---|---|
| 0 | 2,817 | 2,988 | 0 | 70 | 171 |
| 1 | 2,861 | 3,151 | 0 | 1,197 | 290 |
| 2 | 2,706 | 2,964 | 0 | 889 | 258 |
| 3 | 2,937 | 3,053 | 0 | 2 | 116 |
| 4 | 2,676 | 2,789 | 0 | 124 | 113 |
| 5 | 2,902 | 3,186 | 0 | 1,156 | 284 |
| 6 | 2,686 | 2,930 | 0 | 667 | 244 |
| 7 | 2,775 | 2,897 | 0 | 11 | 122 |
| All | 22,360 | 23,958 | 0 | 4,116 | 1,598 |

```
simulation of long-sustained: exit 0, 146 s
error: frame still draining after frame 0 (at 1143.415 us)
  chip 1: clustered 2861, model 3151
  chip 1: overload 290, model 0
FAIL test-top-long-sustained: 18 problem(s)
```

The engines no longer wait, so the merger's own rate now decides. At this
traffic the fragments come faster than the merger takes them, the queues
fill, and each loss raises a blackout that drops every open union of the
other chips up to its time and every queued word of theirs under it. The
backlog of up to 512 words per engine also makes the drain after the close
longer than the 200 us that the testbench allows. The merger's cycles per
fragment for this traffic were not measured, and the run was not repeated
with a blackout narrowed to the facing chips. The stated sustained rate is
still not shown.

## Rerun at a544d6a

The same target on a clone of a544d6a, with the closing marker written at
the end of the drain and the degraded flag of lost chips, gives the
figures above again: 22,360 of 23,958 hits clustered, 1,598 dropped whole
as overload, none out of range, and the frame still draining when the
testbench gives up.

```
simulation of long-sustained: exit 0, 128 s
error: frame still draining after frame 0 (at 1148.115 us)
FAIL test-top-long-sustained: 18 problem(s)
```

## Rerun at 4f4e647

The same target on a clean clone of 4f4e647 again clusters 22,360 of
23,958 hits, with the same overload drops per chip and none out of range,
and the frame is still draining when the testbench gives up. One problem
is new: the counters of chip 0 do not balance by one hit at that moment
(2,988 received against 2,817 clustered and 170 dropped). The frame had
not drained, so a hit may still have been inside the cluster stage, but
this was not traced.

```
simulation of long-sustained: exit 0, 86 s
error: frame still draining after frame 0 (at 1139.515 us)
  chip 0: received 2988 != clustered 2817 + dropped 170
FAIL test-top-long-sustained: 19 problem(s)
```


## Rerun at d883cb5

On a clean clone of d883cb5, which adds the sorters' re-proof, the target
gives the figures of 4f4e647 again: 22,360 of 23,958 hits clustered, the
same overload drops per chip, none out of range, the frame still draining
when the testbench gives up, and chip 0 one hit short of balance at that
moment. Each of the 5,842 device records is among the model's, and none of
either carries the chip link degraded flag.

```
simulation of long-sustained: exit 0, 91 s
error: frame still draining after frame 0 (at 1139.515 us)
  chip 0: received 2988 != clustered 2817 + dropped 170
FAIL test-top-long-sustained: 19 problem(s)
```
