.. ============================================================================
.. design_review.rst  --  review findings, fixes and covering tests
.. ============================================================================

=============================
bretten-ccu Design Review
=============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Rows R1 to R15 come from that review and
rows S1 to S6 from a second pass over the same plan. Each row gives the
failing case, its severity, the fix, and the test that covers it. A test
marked planned does not exist yet. The fixes are specified in the
specification at the sections named.

=====  ==============================================================  ========  =================================================  ======================================
Id     Failing case                                                    Severity  Fix                                                Covered by
=====  ==============================================================  ========  =================================================  ======================================
R1     At link peak on all chips, 384 MB/s of records meet 237 MB/s    serious   One accept point at the record FIFO input drops    test-top-link-peak (planned)
       of drain. The backed-up FIFO stalls the sorters, which drop               whole records, and nothing before it waits
       single hits as late and leave partial clusters.                           (9.6).
R2     A 0.8 s host stall drops the epoch markers with the records,    serious   Markers are never dropped, and an after-drop       test-record-stall-wrap (planned)
       and later records unwrap one 419 ms wrap early.                           marker precedes the next record (6.2).
R3     A hit sent 20 us after its ToA on the slower lane arrives       moderate  The release point subtracts a guard for the        test-sort-lane-skew (planned)
       after the release point passed it and is dropped as late.                 lane-to-lane latency (9.2, 14.2).
R4     A corner photon fires (255,255) on chip 0 and (256,256) on      moderate  The merger also looks up the diagonal corner       test-merge-corner (planned)
       chip 5, and no seam lookup joins them.                                    pixel (9.5).
R5     A size limit closes a cluster at a hit that depends on          moderate  No size limit. Clusters are cut at epochs and      test-engine-epoch-order (planned)
       arrival order, which the model cannot follow.                             flagged split, and sums saturate (4, 5.1).
R6     Two noisy pixels facing across a seam make a union that grows   serious   The epoch rule bounds unions, and a union that     test-merge-noisy-seam (planned)
       forever and backs the merger into two healthy engines.                    does not fit is dropped whole (9.5).
R7     A dropped seam record carries only its saturating size, so the  moderate  Unsaturated per-chip hit counts travel to the      test-record-seam-balance (planned)
       per-chip balance cannot close.                                            accept point (9.6, 10).
R8     One hit touches six clusters, and the engine merges four.       moderate  Every touched cluster is merged, one cycle each    test-engine-six-merge (planned)
                                                                                 beyond the first (9.4).
R9     Timing the answer in clk_word against a pulse from clk_ref      serious   Both ends are timed in one word clock through a    test-top-align-wordclock-reset
       gives up to 2.7 fine bins of offset error.                                board loopback (13.1).                             (planned)
R10    A quarantine drops one chip's part of a seam cluster while the  serious   Regions end one tick later, take in the live       test-engine-quarantine-seam (planned)
       other part is released, and a region one tick short lets a                hits of dropped clusters, and are posted to the
       neighbour through.                                                        merger near a seam (9.4).
R11    A fragment closes before its neighbour's cluster, and the       serious   The watermark is the earlier of the first held     test-merge-close-order (planned)
       merger releases it alone.                                                 edge-hit time and the current time less one tick
                                                                                 (9.5).
R12    The shutter reopens 2 us after a close, and an old hit is       moderate  The opening waits until the frame has drained      test-top-reopen (planned)
       extended against the new frame and dropped.                               (11).
R13    A chip returns inside a missed attempt and is back after        serious   Attempts start on activity and resend the          test-top-power-cycle (planned)
       1.63 ms, with good hits flushed uncounted.                                command, the dwell is bounded, and only
                                                                                 unconfirmed words are dropped as link_lost
                                                                                 (3.4, 3.5).
R14    A reset of clk_sys alone restarts one FIFO pointer and sends    serious   Crossing FIFOs reset as one unit by handshake,     test-top-domain-resets (planned)
       13 records twice, and clears the counters mid-frame.                      and counters ignore domain resets (12).
R15    With no commas at link peak, one bit error makes a false        serious   A comma at least every 256 words, commas only at   test-link-bit-errors (planned)
       comma, and every later word is garbage with no error count.               word boundaries, reframing on two agreeing
                                                                                 commas (3.2).
S1     After a 100 ms stall, read priority leaves 113 MB/s for the     serious   Reads and writes alternate chunk by chunk when     test-record-stall-resume (planned)
       144 MB/s of writes and drops 3.6 MB as buffer full.                       both wait, which gives writes up to 175 MB/s
                                                                                 and reads at least 206 MB/s (9.7).
S2     A lost chip's release point freezes, seam halves leave as two   serious   The release point advances from module time,       test-top-chip-down-seam (planned)
       records, and the next opening waits forever.                              and the watermark becomes unlimited only once
                                                                                 the chip's sorter and engine are empty (9.2,
                                                                                 9.3).
S3     One lane's PRBS-7 command knocks out the other lane, whose      serious   One controller trains both lanes of a chip with    test-link-lane-loss (planned)
       scan then ends off centre, and the two lanes can alternate                one command and one scan (3.4).
       past 1 ms.
S4     The answer's wait for a free word slot, up to 125 ns, adds up   serious   The answer carries the chip's wait, which is       test-top-calib-wait (planned)
       to 40 fine bins to the offset.                                            subtracted before halving, and a marker's time
                                                                                 is its first transmitted bit (3.1, 13).
S5     A dropped cluster's expired edge hit is forgotten, and the      serious   The full edge-hit list of a dropped cluster goes   test-engine-dropped-edge-list
       neighbour chip's part leaves as a whole cluster.                          to the merger before the watermark passes it,      (planned)
                                                                                 and touching unions are dropped (9.4).
S6     A bit error that makes a valid character of the wrong           serious   Words are held until a later sub-block confirms    test-link-late-disparity (planned)
       disparity is found one word later, so the bad word is kept                the running disparity, at most 270.8 ns, which
       and two good ones dropped.                                                the sorter guard covers (3.3, 14.2).
=====  ==============================================================  ========  =================================================  ======================================

2 Protocol Models
=================

The ordering of the engine-to-merger messages and the engine's
read-merge-write pipeline are checked with two Murphi models before their
RTL is written (make model). Their findings are recorded with the protocol
in the specification, Section 15, and each counterexample becomes a test.
