# top-long-peak: all eight chips at link peak

## 1. Run

`make top-long-peak` generates its stimulus with `ccu_gen --seed 405 --duration-us 100 --rate 128`
and runs the whole device on it in the top-level testbench, with the host draining both ports and
no pause. The generator asked for 16 Mhit/s on every chip for 100 us. It sent 12,108 hits in 12,620
words and left out 687 hits that no lane could send within 20 us of their time of arrival, so the
chips sent 15.1 Mhit/s each on average (121.1 Mhit/s for the module). 240 hits left exactly 20 us
after their time of arrival.

At link peak records are dropped whole at the accept point, so the frame is judged as a subset. Every
record from the ports must equal a cluster of the reference model, and the counters of every chip
must balance (received equals clustered plus the dropped reasons).

The run was made three times with the same stimulus. The first used the RTL of commit 7bcbaf5 and
the others the RTL of commit a8aa2f3, which changes only the clk_ref reset and the close time given
to the sorters. All gave the same counters to the last hit. They took 43 s, 46 s and 27 s of wall
time for 699 us of simulated time, at machine loads of 15 to 20. The third run, with `make
top-long-peak`, also had the whole-drop check of the scoreboard described below.

## 2. Result

The run passes. The scoreboard lines and the module counters are below.

```
chips up 105.0 us after power-on
frame 0 open at 399.415 us
simulation done at 698.8 us, 0 testbench failure(s)
frame 0: subset comparison passes
frame 0: 956 model clusters of 3552 hits not sent
whole drops: 3552 hits dropped, all in model clusters not sent
PASS test-top-long-peak
module accepted 2289 dropped 956 markers 23 reset 0 chunks_written 18 chunks_read 18
```

The counters of each chip are given in the table below. No hit was dropped as late, out of range or
overload, so the sorters and engines kept up with the links and every loss fell at the accept point.

| Chip | Received | Clustered | Buffer full | Balance |
|-----:|---------:|----------:|------------:|---------|
|    0 |    1,549 |     1,106 |         443 | yes     |
|    1 |    1,498 |     1,014 |         484 | yes     |
|    2 |    1,540 |     1,144 |         396 | yes     |
|    3 |    1,441 |     1,025 |         416 | yes     |
|    4 |    1,559 |     1,147 |         412 | yes     |
|    5 |    1,443 |       979 |         464 | yes     |
|    6 |    1,537 |     1,053 |         484 | yes     |
|    7 |    1,541 |     1,088 |         453 | yes     |
| All  |   12,108 |     8,556 |       3,552 | yes     |

The model makes 3,245 clusters of the frame. The device accepted 2,289 records and dropped 956 whole,
which adds up to the model's count. The 956 model clusters that the device did not send hold 3,552
hits, exactly the hits counted as buffer full, so every dropped hit belongs to a cluster that was
dropped whole. The ports sent 2,312 records and markers in 21 packets (1,112 on
port 0 and 1,200 on port 1), and 18 chunks passed through the SDRAM ring.

## 3. Not checked

The whole-drop check compares totals of hits over the module, because the model's records carry no
hit count per chip. A partial drop on one chip that another chip's surplus offsets would pass it,
although the partial record would then fail the subset comparison. The generator
places no photon on a seam on purpose at its default seam fraction of 0, so seams are crossed only by
chance. No engine overload or merger drop occurred, so the quarantine path is not reached at this
rate. The frame is 100 us long, which is far below a real
exposure, so the record FIFO and the chunk buffers absorb part of the excess and the drop ratio is
lower than a long frame would give.

## 4. Rerun with the restructured units

The same target was run again from a fresh clone of 9bc54f1, with the ring-store engines, the
faster seam merger, the smaller sorters and the loopback delay search. It passes in 127 s.

```
frame 0: subset comparison passes
frame 0: 941 model clusters of 3502 hits not sent
whole drops: 3502 hits dropped, all in model clusters not sent
PASS test-top-long-peak
```

## 5. Rerun after the defect mends

The same target was run from a clone of a544d6a, which holds the merger
queue, the closing marker written at the end of the drain, the offset
rebuild and the degraded flag for every cluster of a lost chip. It passes
in 76 s of simulation.

```
frame 0: subset comparison passes
frame 0: 660 model clusters of 2459 hits not sent
whole drops: 2459 hits dropped, all in model clusters not sent
PASS test-top-long-peak
```

## 6. Rerun at 4f4e647

The same target was run from a clean clone of 4f4e647, which adds the
sorters' proof point for the degraded flag, OFFSET_TRIM in the rebuilt
offset and the chip model's own markers after its stimulus. It passes in
50 s of simulation.

```
frame 0: subset comparison passes
frame 0: 661 model clusters of 2488 hits not sent
whole drops: 2488 hits dropped, all in model clusters not sent
PASS test-top-long-peak
```

The 29 more hits dropped whole than at a544d6a were not traced.


## 7. Rerun at d883cb5

The same target from a clean clone of d883cb5, which adds the sorters'
re-proof of a chip that is not lost, passes in 44 s of simulation with the
figures of 4f4e647.

```
frame 0: subset comparison passes
frame 0: 661 model clusters of 2488 hits not sent
whole drops: 2488 hits dropped, all in model clusters not sent
PASS test-top-long-peak
```
