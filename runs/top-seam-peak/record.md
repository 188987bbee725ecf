# top-seam-peak: all chips at link peak with seam photons

`make test-top-seam-peak` runs `tests/cases/toptb/seam_peak.stim` (seam_peak_gen.py, seed 413):
80 us of 56 photons per microsecond over the module, one to three hits each within 20 fine bins,
5 % of the photons centred on a seam-edge pixel and every hit sent at most 2 us after its time,
8,767 hits in all. The frame is judged as a subset of the model's clusters with balanced counters,
and the target fails on any late or out-of-range count. It was run at the commit that added the
scenario (9506dad), which has the design before the merger queues, and again at the commit of
this record.

## Cause and fix

The engine's output waited for the merger (load = !merge_valid || merge_ready), and the merger
takes one engine's words at a time. With many seam fragments the engines stopped taking hits, and
the sorters dropped single hits as out of range once their span was passed, so records of one
hit came out of larger clusters. Each engine now writes its merger words into a 512-word queue
and never waits. A fragment that does not fit is dropped whole and a BLACKOUT word reports the
loss ahead of any later watermark (specification, Sections 9.5 and 15.2).

## Result

| Figure | Before | After |
|---|---|---|
| Subset comparison | fails, records that equal no model cluster | passes |
| Hits clustered | 3,831 | 3,460 |
| Hits out of range | 2,762 (0 to 534 per chip) | 0 |
| Hits dropped as overload | 0 | 0 |
| Hits dropped as buffer full | 2,174 | 5,307, all in model clusters not sent |
| Simulation time | 62 s | 69 s |

```
frame 0: subset comparison passes
frame 0: 2699 model clusters of 5307 hits not sent
whole drops: 5307 hits dropped, all in model clusters not sent
PASS test-top-seam-peak
```

After the change every record reaches the accept point, which drops whole records because the
two ports carry far less than the link peak, so more hits are counted as buffer full than before.
No engine queue filled in this run, so its overload count is 0, and the loss path of the queue is
not exercised here. It is covered by the queue_loss runs of test-cluster-overload and the BLACKOUT
cases of test-merge-smoke.
