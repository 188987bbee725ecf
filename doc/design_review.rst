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
rows S1 to S6 from a second pass over the same plan. Rows MA-1 to MB-4 are
the counterexamples of the protocol models, described in the specification,
Section 15.11. Rows MR-1 to MR-10 are the counterexamples of the ring-store
model of the restructured engine and rows RS-1 to RS-4 come from working
cases through that restructure, both described in the specification,
Section 15.9.1. MR-5 repeats MB-1 and has no row of its own. Row RM-1
comes from the top-level seam-peak case, which changed the hand-over from
the engines to the merger. Rows RV-1 to RV-6 come from working cases through
the offset rebuild after a retrain, the degraded flag of a lost chip, the
merger queue, the frame close and the chunk time-out. Each row
gives the failing case, its severity, the fix and the make target that
covers it. The fixes are specified in the
specification at the sections named.

The results below are those of ``make test`` on commit 5f6a65b and of
``make model`` and the full-size targets on commit d883cb5, with the Murphi
verifiers on two threads. The RTL and the models are the same at both
commits. A full-size target that was not run at d883cb5 is marked not
rerun. A target marked planned does not exist yet.

=====  ==================================================  ========  ============================================  ============================================
Id     Failing case                                        Severity  Fix                                           Covered by
=====  ==================================================  ========  ============================================  ============================================
R1     At link peak on all chips, 384 MB/s of records      serious   One accept point at the record FIFO input     test-record-seam-balance and
       meet 237 MB/s of drain. The backed-up FIFO stalls             drops whole records, and nothing before it    test-record-admission: pass. top-long-peak:
       the sorters, which drop single hits as late and               waits (9.6).                                  passes (runs/top-long-peak).
       leave partial clusters.
R2     A 0.8 s host stall drops the epoch markers with     serious   Markers are never dropped, and an after-drop  test-record-stall-wrap: passes.
       the records, and later records unwrap one 419 ms              marker precedes the next record (6.2).
       wrap early.
R3     A hit sent 20 us after its ToA on the slower lane   moderate  The release point subtracts a guard for the   test-sort-unit: passes.
       arrives after the release point passed it and is              lane-to-lane latency (9.2, 14.2).
       dropped as late.
R4     A corner photon fires (255,255) on chip 0 and       moderate  The merger also looks up the diagonal corner  test-cluster-r4, test-merge-smoke (corner
       (256,256) on chip 5, and no seam lookup joins                 pixel (9.5).                                  case) and test-model-unit: pass.
       them.
R5     A size limit closes a cluster at a hit that         moderate  No size limit. Clusters are cut at epochs     test-model-unit (epoch and saturation cases)
       depends on arrival order, which the model cannot              and flagged split, and sums saturate (4,      and test-cluster-r5: pass.
       follow.                                                       5.1).
R6     Two noisy pixels facing across a seam make a union  serious   The epoch rule bounds unions, and a union     test-merge-smoke (noisy pair rate bench):
       that grows forever and backs the merger into two              that does not fit is dropped whole (9.5).     passes at 16 cycles per fragment.
       healthy engines.
R7     A dropped seam record carries only its saturating   moderate  Unsaturated per-chip hit counts travel to     test-record-seam-balance: passes.
       size, so the per-chip balance cannot close.                   the accept point (9.6, 10).
R8     One hit touches six clusters, and the engine        moderate  Every touched cluster is merged, one cycle    test-engine-smoke (merge cases),
       merges four.                                                  each beyond the first (9.4).                  test-model-unit and test-cluster-r8: pass.
R9     Timing the answer in clk_word against a pulse from  serious   Both ends are timed in one word clock         test-top-nominal (calibration): passes.
       clk_ref gives up to 2.7 fine bins of offset error.            through a board loopback (13.1).
R10    A quarantine drops one chip's part of a seam        serious   Regions end one tick later and take in the    test-cluster-r10 and test-engine-smoke
       cluster while the other part is released, and a               live hits of dropped clusters. Every dropped  (overload case): pass. make model
       region one tick short lets a neighbour through.               edge hit is sent as POISON (9.4).             seam-no-edge-list: counterexample found as
                                                                                                                   expected.
R11    A fragment closes before its neighbour's cluster,   serious   The watermark is the earlier of the first     test-cluster-r11 and test-merge-smoke (chain
       and the merger releases it alone.                             held edge-hit time and the current time less  case): pass. make model seam-chain: no
                                                                     one tick (9.5).                               error. seam-corner: no result within 300 s
                                                                                                                   on two threads.
R12    The shutter reopens 2 us after a close, and an old  moderate  The opening waits until the frame has         test-regs-smoke (reopen gap): passes.
       hit is extended against the new frame and dropped.            drained (11).
R13    A chip returns inside a missed attempt and is back  serious   Attempts start on activity and resend the     test-link-unit (power cycle at TRAIN_DWELL
       after 1.63 ms, with good hits flushed uncounted.              command, the dwell is bounded, and only       384 and 400, back after 916.0 and 965.1 us):
                                                                     unconfirmed words are dropped as link_lost    passes.
                                                                     (3.4, 3.5).
R14    A reset of clk_sys alone restarts one FIFO pointer  serious   Crossing FIFOs reset as one unit by           test-link-crossing, test-record-resets and
       and sends 13 records twice, and clears the                    handshake, and counters ignore domain resets  test-top-reset-word-left, -right, -core,
       counters mid-frame.                                           (12).                                         -ref, -sys, -rx0 and -rx1: pass.
R15    With no commas at link peak, one bit error makes a  serious   A comma at least every 256 words, commas      test-link-unit (D28.5-to-K28.5 flip) and
       false comma, and every later word is garbage with             only at word boundaries, reframing on two     test-top-errors: pass.
       no error count.                                               agreeing commas (3.2).
S1     After a 100 ms stall, read priority leaves 113      serious   Reads and writes alternate chunk by chunk     test-record-stall-resume (including a 240
       MB/s for the 144 MB/s of writes and drops 3.6 MB              when both wait, which gives writes up to 175  MB/s phase that read priority fails):
       as buffer full.                                               MB/s and reads at least 206 MB/s (9.7).       passes.
S2     A lost chip's release point freezes, seam halves    serious   The release point advances from module time,  test-sort-unit (chip down drain),
       leave as two records, and the next opening waits              DOWN is sent at once, and the watermark       test-cluster-ma3 and -ma4, test-regs-smoke
       forever.                                                      stays ordinary while the chip is down (9.2,   (reopen with a chip down),
                                                                     9.3).                                         test-top-lost-in-frame and
                                                                                                                   test-top-lost-at-opening: pass.
S3     One lane's PRBS-7 command knocks out the other      serious   One controller trains both lanes of a chip    test-link-unit (joint training, window
       lane, whose scan then ends off centre, and the two            with one command and one scan (3.4).          centre): passes.
       lanes can alternate past 1 ms.
S4     The answer's wait for a free word slot, up to 125   serious   The answer carries the chip's wait, which is  test-link-round-trip and test-top-nominal:
       ns, adds up to 40 fine bins to the offset.                    subtracted before halving, and a marker's     pass. The round trip is timed to the nearest
                                                                     time is its first transmitted bit (3.1, 13).  bit, 3 fine bins against 2.94 in the link
                                                                                                                   smoke test.
S5     A dropped cluster's expired edge hit is forgotten,  serious   Every edge hit of a dropped cluster goes to   test-cluster-review5 and test-cluster-ma2:
       and the neighbour chip's part leaves as a whole               the merger as POISON before a later           pass.
       cluster.                                                      watermark, and touched unions are dropped
                                                                     (9.4).
S6     A bit error that makes a valid character of the     serious   Words are held until a later sub-block        test-link-unit (late disparity with a hit
       wrong disparity is found one word later, so the               confirms the running disparity, at most two   and with a neutral answer next): passes.
       bad word is kept and two good ones dropped.                   words, which the sorter guard covers (3.3,
                                                                     14.2).
MA-1   The merger takes a fragment before the POISON       serious   Every POISON word is looked up and drops the  make model seam-chain: no error.
       beside it and releases the union beside a dropped             unions it touches (15.5).                     seam-corner: no result within 300 s on two
       hit.                                                                                                        threads. test-cluster-ma1: passes.
MA-2   An edge hit that left the store before its cluster  serious   The whole edge-hit list of a dropped cluster  make model seam-no-edge-list: counterexample
       was dropped is never posted, and the neighbour's              is sent as POISON (15.2).                     found as expected. test-cluster-ma2: passes.
       hit leaves as a whole record.
MA-3   DOWN is sent only once the engine has drained, so   serious   DOWN is sent as soon as the link is lost      make model seam-late-down: counterexample
       a record beside a lost hit leaves unflagged.                  (15.2).                                       found as expected. test-cluster-ma3: passes.
MA-4   An unlimited watermark from a drained engine lets   serious   Ordinary watermarks continue while the chip   make model seam-raised-return:
       a union leave before the hit of a chip that                   is down (15.7).                               counterexample found as expected.
       returns at once.                                                                                            test-cluster-ma4: passes.
MB-1   A hit joins a row opened two cycles earlier, and    serious   S2 forwards from S4 and from the history      make model engine-no-forward: counterexample
       the read returns the row without the first hit.               register (15.9).                              found as expected. test-cluster-mb1: passes.
MB-2   A close is read on the edge of the row's first      serious   Forwarding from the history register (15.9).  make model engine-write-forward:
       write and sends an empty row.                                                                               counterexample found as expected.
                                                                                                                   test-cluster-mb2: passes.
MB-3   The second read of a merge falls on the edge of a   serious   Forwarding from the history register (15.9).  make model engine-write-forward:
       write and loses a hit.                                                                                      counterexample found as expected.
                                                                                                                   test-cluster-mb3: passes.
MB-4   A close frees its row, the watermark passes the     serious   No WMARK while a close is between S1 and the  make model engine-early-mark: counterexample
       edge hit, and the fragment reaches the merger                 output (15.2).                                found as expected. test-cluster-mb4: passes.
       behind it.
MR-1   A full ring whose tail has expired meets a hit in   serious   The hit waits with sort_ready low until the   make model ring-full-drop: counterexample
       the cycle before the slot pops it, and the hit is             tail pops (15.9.1).                           found as expected. test-cluster-ring
       dropped although the store has room by the expiry                                                           (ring_jump_full, ring_full_wrap): passes.
       rule.
MR-2   A dropped row's entry reaches the tail as a region  serious   A region entry never closes a row (15.9.1).   make model ring-region-close: counterexample
       entry, and the freed row's newest index still                                                               found as expected. test-cluster-ring
       names it, so a free row is closed and freed twice.                                                          (ring_region_tail): passes.
MR-3   A merge relabels only the entries that matched the  serious   Every entry whose row field names the merged  make model ring-relabel-matched:
       hit, so an older entry of the merged row names a              row is relabelled (15.9.1).                   counterexample found as expected.
       freed row that a later hit joins.                                                                           test-cluster-ring (ring_relabel_unmatched):
                                                                                                                   passes.
MR-4   A close issued in a slot is followed by a merge of  serious   Every row returns when its last read passes   make model ring-free-push: counterexample
       two rows, and both rows go back to the free FIFO              S3, one per cycle (15.9.1).                   found as expected. test-cluster-ring
       in one cycle. A FIFO with one write port loses a                                                            (ring_close_merge): passes.
       row for good.
MR-6   All 32 rows are open, the first pop after a time    moderate  A hit that opens a cluster waits while a row  make model ring-row-drop: counterexample
       jump closes one, and the next hit finds no free               is held and none is free (15.9.1).            found as expected. test-cluster-ring
       row while that row is two stages from the FIFO. It                                                          (ring_jump_full fast runs): passes.
       is dropped.
MR-7   On the four-lane ring engine a closing row stays    moderate  A hit that finds no free row while one is     make model ring3-held-row: counterexample
       held until the output has passed the close on. A              held goes back to the search and issues       found as expected, ring3-retry: passes.
       hit that opens a cluster while the other 31 rows              again (15.9.3).                               test-cluster-ring3: known failure, cases
       are open finds no free row and is dropped, with                                                             ring3_held_row_pair_w1 and
       the 31 records flagged overload neighbour.                                                                  ring3_held_row_pair_w15_fast fail on their
                                                                                                                   expectation. The other 7 of the 9 held-row
                                                                                                                   runs pass.
MR-8   A hit that waits for a held row in the issue stage  serious   The wait is made from the search, not in the  make model ring3-issue-wait: counterexample
       stops the search cycles in which the close of that            issue stage (15.9.3).                         found as expected. test-cluster-ring3: every
       row would be issued, so the row never comes back.                                                           held-row run ends.
MR-9   Without forwarding, a hit issued two cycles after   serious   The lane results stay registered, so hits     make model ring3-two-cycle: counterexample
       the hit that opened its row reads the row without             issue three cycles apart (15.9.3).            found as expected. test-cluster-mb1: passes.
       that hit (MB-1 on the four-lane schedule).
MR-10  Without forwarding, a close issued in the cycle     serious   Closes pass through the close queue, which    make model ring3-close-direct:
       after its pop reads the row at the edge of its                puts four cycles between the open and the     counterexample found as expected.
       first write and sends an empty row (MB-2 on the               close read (15.9.3).                          test-cluster-mb2: passes.
       four-lane schedule).
RS-1   On the current engine, 10 hits refill a store       moderate  The ring store waits for the pop (MR-1,       test-cluster-ring: passes.
       whose 10 oldest entries expire at that tick. The              MR-6).
       full flag is registered before the hit's own
       expiry, so 7 hits are dropped, and each drop
       widens the region box over the next.
RS-2   Module time restarts while the ring holds 32 live   serious   An item behind the tail entry's time, or      test-cluster-ring (ring_restart_full):
       entries. The tail's time is then ahead of the                 beyond the age range, expires every entry     passes.
       current time, so it never expires, and every later            (15.9.1).
       hit meets a full ring.
RS-3   One chip at 15.9 Mhit/s with W = 15 (ccu_gen seed   serious   None chosen. The scan width and the ring      planned: a rate run of ring_peak_w15 that
       5, 307 hits in 1,538 cycles of traffic) takes                 depth are to be sized together so that a      compares engine cycles with the traffic's
       1,561 engine cycles when the ring is searched four            full ring is searched within the five cycles  duration.
       entries per cycle, so the engine has no margin at             of a hit at link peak (15.9.1).
       its link peak. With W = 4 it takes 1,255.
RS-4   The same traffic holds 36 live entries at its peak  moderate  None chosen. A deeper ring costs distributed  test-cluster-ring (ring_peak_w15): passes,
       against 32, and 8 hits (2 clusters of 77) are                 RAM and scan cycles (RS-3). Drops stay whole  drops whole and balanced.
       dropped as overload. One of eight generated 20 us             and counted.
       frames passes 32 entries.
RM-1   All chips at link peak for 80 us with 5 % of the    serious   Each engine writes its merger words into a    test-top-seam-peak: passes, no late or
       photons on a seam edge (seam_peak.stim). The                  512-word queue and never waits. A fragment    out-of-range hit. test-cluster-overload
       merger takes one engine's fragment at a time and              or POISON word that does not fit is dropped   (queue_loss): passes. test-merge-smoke
       holds the engines through merger_ready, so the                whole and counted as overload, and a          (engine blackout, blackout across an
       sorters drop 2,762 hits as out_of_range and                   BLACKOUT word ahead of any later WMARK        epoch): passes. make model seam-loss: no
       records of one hit leave three-hit clusters.                  drops every union it could touch (9.5,        error. seam-loss-no-blackout:
                                                                     15.2, 15.5).                                  counterexample found as expected (MA-5).
RV-1   Frame 0 of nominal.stim with its hits from chip     serious   The engine's idle also needs no hit offered   test-top-close-last: passes.
       time 10,398 removed and one lone hit 8 fine bins              or in the search (11).
       ahead of T_close (close_last.stim). The hit is in
       its engine's search when the sorters pass
       T_close, the engine reports idle, and the closing
       marker enters ahead of its record (1 of 50).
RV-2   A chip rebuilt after a retrain on the assumed       moderate  None yet. The one-bin requirement is missed   None. test-top-retrain and
       figures of 13.2. MEASURED_DELAY keeps its wait                for a rebuilt chip, listed in the README.     test-top-retrain-right pass, their rebuilt
       term, the marker time and the offset are each                                                               offsets +0.16 and -0.64 fine bins off on the
       rounded once, and the marker lane's tap need not                                                            testbench's figures (2 allowed).
       be the calibration tap, so the rebuilt offset can
       be 2.2 fine bins off.
RV-3   OFFSET_TRIM of +1 bin set on the right side as      moderate  A rebuilt offset takes OFFSET_TRIM like a     test-regs-rebuild-trim and
       13.1 intends, chip 6 power-cycled in a frame. The             calibrated one (13.3).                        test-top-retrain-trim: pass.
       rebuilt offset of 13.3 leaves the trim out, so
       chip 6 moves by 1 bin against its neighbours.
RV-4   Chip 2 powered off at P with LOSS_SILENCE 240. A    moderate  Proof rule of 9.3: the sorter goes unproven   test-top-lost-held and
       hit of time P - 19.8 us due at P + 0.1 us is lost,            3.5 us after the chip's last trusted time T   test-top-lost-held-slow (LOSS_SILENCE 65535)
       the loss is declared at P + 2 us and the flag                 and flags every cluster closing at or after   pass. test-sort-unit checks the 140-tick
       reaches back to P - 17 us, so the cluster leaves              T - 20 us, whatever LOSS_SILENCE is.          bound and that nothing leaves past the proof
       unflagged. The gap grows with LOSS_SILENCE.                                                                 point while proven, test-regs-lost-time the
                                                                                                                   lost_from rule.
RV-5   test-top-reset-core: after the clk_core reset       minor     None yet, listed in the README.               test-top-reset-core: passes. It records the
       every chip shows a down edge, so CHIP_STATUS                                                                lost chips in its info file and does not
       [15:8] and DOWN_TIME mark all eight chips lost                                                              judge them.
       and their offsets stay invalid until the next
       opening.
RV-6   record_chunker alone, CHUNK_TIMEOUT 1, one record   minor     The age must pass CHUNK_TIMEOUT, so the wait  test-record-chunk-age: passes.
       as the microsecond prescaler is at 124. The chunk             is between CHUNK_TIMEOUT and CHUNK_TIMEOUT +
       closes 32 ns after the record, because the first              1 us (record path 3.2).
       tick can follow in the next cycle.
=====  ==================================================  ========  ============================================  ============================================

2 Protocol Models
=================

The ordering of the engine-to-merger messages and the engine's
read-merge-write pipeline were checked with two Murphi models before their
RTL was written, and ``make model`` repeats every run. Their findings are
recorded with the protocol in the specification, Section 15, and each
counterexample is to become a directed test of the RTL testbenches. At
commit d883cb5 on two verifier threads, eight of the nine runs gave their
expected result, engine without an error in 244 s and the others within
41 s. seam-corner gave no result within the limit of 300 s, which it met on
15 threads when it was written (about 100 s, runs/murphi), and was still
exploring at 28.7 M states. At 4f4e647 engine had been cut while proving
its liveness property. seam-raised-return found the expected split. Its
check depends on the thread interleaving, because the run stops on
whichever of two assertions a thread reaches first.
The message model also covers the engine queue's losses and the BLACKOUT
word for row RM-1. At the same commit seam-loss gave no error in 38 s and
seam-loss-no-blackout found its counterexample in 3 s.

The restructured engine's ring store was checked with a third model before
its RTL was merged, and the four-lane ring engine with a fourth
(specification, Sections 15.9.2 and 15.9.3). Each has nine runs. At commit
d883cb5 on two threads, ring-wrap passed in 214 s and its six rejected
rules failed as expected, while ring and ring-origin gave no result within
300 s (191 s and 205 s on three threads when they were written). Both had
explored all of their 14.2 M states without an error and were still
proving their liveness property. ring3, ring3-group, ring3-finish and
ring3-retry passed in 71 to 190 s, and the four rejected rules failed as
expected. ring3-lanes gave no result within 300 s with about 6.95 M of its
7.67 M states explored, where at 4f4e647 it had passed in 287 s.
