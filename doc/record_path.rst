.. ============================================================================
.. record_path.rst  --  record path and SDRAM ring datasheet
.. ============================================================================

===========================
Record Path and SDRAM Ring
===========================

1 Design
========

The record path (``record_path``) takes the record stream of the divider
array in clk_core and delivers it in order to the two UDP senders in
clk_sys. Between them sits a 64 MB elastic ring in the SDR SDRAM that rides
out host stalls.

A record passes the blocks below in order.

1. The accept point (``record_accept``, clk_core) admits a record into the
   record FIFO or drops it whole, and inserts the epoch markers.
2. The record FIFO (``cdc_fifo``, 512 x 96 bits) carries records and markers
   into clk_sys.
3. The chunk writer (``record_chunker``) gathers them into 2 KB chunks in
   one EBR.
4. The SDRAM controller (``sdram_ctrl``) writes each chunk into the ring as
   one full-row burst and reads chunks back into two read buffers.
5. The reader (``record_reader``) turns the read buffers into the output
   stream, in groups of at most 120 records. A group ends early at the end
   of a chunk when no further chunk is in the read buffers or being read
   into them, and the ring holds no chunk whose write burst has ended.

The accept point decides in the cycle a record arrives, so the divider never
waits for the output. Nothing after the accept point drops a record except a
domain reset. A full ring stops the writes, the record FIFO then fills, and
records are dropped at the accept point.

2 Interface
===========

2.1 Ports
---------

The ports in clk_core are listed below. Streams transfer when valid and ready
are both high in a clock cycle, and every add value and event pulse is
valid for one cycle.

=============================  =====  ===========================================================
Port                           Dir    Function
=============================  =====  ===========================================================
clk_core, core_rst             in     80 MHz clock, synchronous reset, active high
in_rec (rec_t)                 in     record and chip_hits from the divider array
in_valid                       in     record offered
in_ready                       out    low in reset, until the FIFO has left its reset, and in a
                                      cycle that writes an after-drop marker
record_time[47:0]              in     module time, O in the cycle of the opening, T_close in the
                                      cycle of frame_close
shutter_open                   in     shutter state, from the time base
frame_close                    in     one cycle when the closed frame has drained
marker_pending                 out    a shutter or periodic marker waits for the FIFO, or
                                      frame_close is high
count_clustered_add[127:0]     out    per-chip hits of the record accepted in the previous cycle
count_buffer_full_add[127:0]   out    per-chip hits of the record dropped in the previous cycle
record_accepted                out    a cluster record entered the FIFO
record_dropped                 out    a cluster record was dropped as buffer full
marker_written                 out    a marker entered the FIFO
=============================  =====  ===========================================================

The ports in clk_sys are listed below.

=============================  =====  ===========================================================
Port                           Dir    Function
=============================  =====  ===========================================================
clk_sys, sys_rst               in     125 MHz clock, synchronous reset, active high
chunk_timeout[15:0]            in     CHUNK_TIMEOUT register, microseconds
out_record[95:0]               out    record or marker, bit 95 sent first
out_last                       out    last record of a group
out_valid                      out    record offered, low in reset
out_ready                      in     record taken
ring_level[15:0]               out    chunks in the ring, 0 to 32768
ring_full                      out    ring level at 32768
record_fifo_full               out    accept point has no room for a record, two-flop synchronized
sdram_ready                    out    initialisation sequence done
records_reset_add[15:0]        out    records and markers lost to a reset, 0 while sys_rst is high
chunk_written, chunk_read      out    a chunk burst was granted
sdram_cke to sdram_dqm         out    command, address, write data and output enable, registered
sdram_dq_in[31:0]              in     read data from the input registers of the I/O ring
=============================  =====  ===========================================================

The SDRAM outputs are sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
sdram_we_n, sdram_ba[1:0], sdram_a[12:0], sdram_dq_out[31:0], sdram_dq_oe and
sdram_dqm[3:0]. Each comes from a flip-flop, and the I/O ring adds its own
output register, so a command loaded at clk_sys edge E leaves the device
after edge E + 1. sdram_cke is held high.

2.2 Parameters
--------------

The parameters are listed below. Every figure that the timing budget of
Section 7 depends on is a parameter of ``sdram_ctrl``.

===============  =======  ===============================================================
Parameter        Default  Meaning
===============  =======  ===============================================================
RING_LOG2        15       ring size, 2^RING_LOG2 chunks
RESUME_LEVEL     511      FIFO occupancy below which records enter again after a drop
CLOCK_MHZ        125      clk_sys cycles per microsecond of CHUNK_TIMEOUT
INIT_CYCLES      25000    power-up wait before the first command, 200 us
REFRESH_CYCLES   960      cycles between refresh requests, 7.68 us
READ_LATENCY     6        clk_sys edges from a READ to the capture of its first word
T_RCD, T_RP      3, 3     ACTIVE to READ or WRITE, PRECHARGE to ACTIVE, cycles
T_RFC            9        REFRESH to the next command, cycles
T_WR, T_MRD      2, 2     last write data to PRECHARGE, MODE to the next command, cycles
===============  =======  ===============================================================

3 Formats
=========

3.1 Record FIFO entry
---------------------

A FIFO entry is the 96-bit record or marker of the specification. chip_hits
stays at the accept point, because every per-chip count is taken there.

3.2 Chunk
---------

A chunk fills one SDRAM row of 512 words of 32 bits. Its layout is given
below.

==============  ======================================================================
Word            Content
==============  ======================================================================
0               [7:0] number n of records and markers in the chunk, 1 to 170, [31:8] 0
1 + 3k          bits [95:64] of record k
2 + 3k          bits [63:32] of record k
3 + 3k          bits [31:0] of record k
3n + 1 to 511   not written, undefined
==============  ======================================================================

A chunk closes when it holds 170 records, which use 2040 of the 2048 bytes.
A partial chunk closes once CHUNK_TIMEOUT has passed since its first record
entered it, no record waits at the FIFO output, and the ring holds no chunk
and none is being read. The age counts the ticks of a free-running
microsecond prescaler, and the first tick can come in the cycle after the
first record, so the chunk waits for CHUNK_TIMEOUT + 1 ticks, between
CHUNK_TIMEOUT and CHUNK_TIMEOUT + 1 us. Its write would wait for those chunks in any case,
and the records that arrive meanwhile still join it. At a steady rate and a
CHUNK_TIMEOUT below 8.4 us a chunk therefore holds about what arrives
during one write and one read, and every chunk that is written while
another waits in the ring is full.

3.3 Ring addressing
-------------------

Chunk index i (0 to 32767) is held in bank i[1:0], row i[14:2], so that
successive chunks fall in different banks. The ring keeps a write and a read
pointer of 16 bits. The ring level is their difference, and the ring is full
at 32768 chunks.

4 Accept Point and Markers
==========================

4.1 Admission
-------------

The accept point counts the entries it has written into the FIFO, and
clk_sys returns the running count of entries read or discarded through a
handshake. Their difference is an occupancy that never reads lower than the
true one. A cluster record enters when the occupancy is at most 510, which
leaves room for itself and one marker. Otherwise it is dropped whole.

Under overload this rule keeps the FIFO at the edge of full, so nearly every
record accepted follows a drop and needs a marker of its own. In the overload
phase of the smoke test 3177 records enter together with 1408 markers.
With RESUME_LEVEL set to 256, records enter again after a drop only once the
occupancy has fallen below 256, and an overload episode costs one marker.
The same phase then admits 4229 records with 7 markers. The default of 511
keeps the admission rule of the specification, which a value of 256 would
change.

4.2 Markers
-----------

A marker falls due at the shutter opening, at every multiple of 2^26 fine
bins of record_time while the shutter is open, at frame_close, and with
every drop. The time base raises frame_close once the closed frame has
drained, so the closing marker follows the last record of its frame. The first three wait in the marker slot and enter the FIFO
ahead of any record. An after-drop marker waits until the next cluster record
fits, enters in that cycle with in_ready low, and the record follows in the
next cycle. A marker that falls due while the slot is occupied merges into
it. The reason bits are ORed, the slot takes the later time, and the drop
count is the one at the moment the marker enters. A periodic marker alone carries
the multiple of 2^26 itself.

The FIFO always has room for a marker when a cluster record has just been
refused, so markers are never dropped. In the worst case a marker waits for
one entry to leave the FIFO.

5 Ring and Arbitration
======================

5.1 Burst timing
----------------

Every transfer is one full-page burst of 512 words on one row. The write
burst masks the words after the last one with DQM until the precharge ends
it, and the read burst is ended by a precharge 512 cycles after the READ.
The cycle counts are given below.

=====================  =======================================================  ======
Transfer               Sequence                                                 Cycles
=====================  =======================================================  ======
chunk write            ACTIVE, 3, WRITE, 513, PRECHARGE, 4                      520
chunk read             ACTIVE, 3, READ, 512, PRECHARGE, 4                       519
read after a read      waits for the last word to be captured                   521
refresh                REFRESH, 10                                              10
=====================  =======================================================  ======

One chunk of 2040 bytes per 520 cycles of 8 ns gives 490 MB/s of records.
Refresh takes 10 of every 960 cycles, which leaves 485 MB/s for reads and
writes together. The chunk writer takes one record per 3 cycles (500 MB/s)
and the reader gives one per 5 cycles (300 MB/s), so neither limits the
ring. The chunk buffer is free for the next chunk as soon as the burst has
fetched its first eight words, because the burst reads one word per cycle
without stalls.

5.2 Arbitration
---------------

A write is requested when a chunk is closed and the ring is not full. A read
is requested when a read buffer is free and the ring holds a chunk. When only
one waits, it is granted at once. When both wait, the grant alternates with
the previous one, so writes keep half of the SDRAM while a backlog drains.
Refresh is issued between bursts, at most 4.2 us after it falls due.

5.3 Host stall
--------------

The sustained rate is 144 MB/s in and out. A host stall of 100 ms leaves
14.4 MB in the ring, which holds 66.8 MB of records, so a stall of up to
464 ms is ridden out at that rate. After the stall both ports take data at
237 MB/s. The cases below are worked at the 485 MB/s of Section 5.1 and at
the 350 MB/s of the requirements.

=====================================  =======  ========  =========  ===========================
Case                                   Usable   Writes    Reads      Outcome
=====================================  =======  ========  =========  ===========================
after the stall, alternation           485      144       237        backlog drains in 155 ms
after the stall, read priority         485      144       237        no loss, 248 MB/s left
after the stall, alternation           350      144       206        backlog drains in 232 ms
after the stall, read priority         350      113       237        31 MB/s dropped for 116 ms
=====================================  =======  ========  =========  ===========================

Alternation never gives the writes less than half of the usable rate, 242 or
175 MB/s, both above the 144 MB/s that can arrive. With full-row bursts even
read priority would hold, so the alternation is what keeps the margin if the
usable rate falls to the figure of the requirements. The record FIFO covers the
wait of a write for one read burst and one refresh, 4.3 us, against the
42 us that 511 records last at 144 MB/s.

5.4 All chips at link peak
--------------------------

At link peak on all eight chips the divider delivers about 32 M records/s,
or 384 MB/s. The accept point takes one record per clk_core cycle, so the
divider is never held. The ports drain 237 MB/s, which is less than half of
the SDRAM, so the writes get the rest, 248 MB/s. The ring fills at 11 MB/s
and is full after about 6 s. Meanwhile 136 MB/s are dropped whole at the
accept point, and 147 MB/s once the ring is full.

These figures count markers as records. With the default RESUME_LEVEL
almost every accepted record brings a marker, so up to half of the 248 MB/s
carries markers. With RESUME_LEVEL = 256 an overload episode lasts about
35 us (256 entries drained at 20.7 M/s and refilled at 11.3 M/s), and the
after-drop markers take about 0.1 % of the ring.

6 SDRAM Controller
==================

6.1 Initialisation
------------------

After reset the controller holds NOP for INIT_CYCLES, then issues PRECHARGE
ALL, two AUTO REFRESH commands and LOAD MODE REGISTER with 0x037 (full-page
burst, sequential, CAS latency 3, burst writes). sdram_ready rises when the
mode register has settled, and refresh starts counting then.

6.2 Refresh
-----------

A refresh falls due every REFRESH_CYCLES cycles and is issued when the
current burst has ended. Each request is served before the next, so the
average interval is 7.68 us and the longest 11.9 us, against 8192 refreshes
in 64 ms.

6.3 Read capture
----------------

A READ command loaded at clk_sys edge E reaches the SDRAM pins after edge
E + 1, and the SDRAM registers it on the clock edge that E + 1 launches. At
CAS latency 3 word 0 is due at the clock edge that E + 4 launches. The
SDRAM drives it from the clock edge before and holds it past the due edge,
and the I/O ring captures it in its input register at E + 5. The
controller writes word k of the burst from sdram_dq_in into the read buffer
at edge E + READ_LATENCY + k, one edge after the input register. Section 7
shows where the capture edge lies.

7 SDRAM Interface Timing
========================

The I/O ring (``ccu_io``) registers every output and the read data in the
I/O cells on clk_sys and forwards the SDRAM clock through ODDRX1F from a PLL
output shifted by 13 steps of 0.25 ns (phi = 3.25 ns). Commands and clock
leave their I/O cells with the same clock-to-pin delay, apart from the skew
between pins. The command and write data budget is given below.

==================================================  ========  ========
Item                                                Setup     Hold
==================================================  ========  ========
SDRAM clock edge after the data edge (phi)          3.25 ns   4.75 ns
output skew between pins (assumed)                  -0.30 ns  -0.30 ns
board trace mismatch (assumed)                      -0.10 ns  -0.10 ns
SDRAM tIS and tIH (assumed)                         -1.50 ns  -0.80 ns
margin                                              1.35 ns   3.55 ns
==================================================  ========  ========

Let L be the clk_sys edge that launches the SDRAM clock edge at which a
word is due (L = E + 4 for word 0). The SDRAM drives the word tAC after the
clock edge before and holds it tOH after the due edge. With a clock-to-pin
delay t_co of 2.5 to 4.5 ns (assumed), 0.5 ns of trace each way (assumed),
tAC of at most 5.4 ns and tOH of at least 2.5 ns at CAS latency 3
(assumed), the word is valid at the device pins from L + phi + t_co - 1.6 ns
to L + phi + t_co + 3.5 ns. Over the range of t_co that is 6.15 ns to
9.25 ns after L, which contains edge L + 1 at 8.0 ns. The capture budget is
given below.

==================================================  ========  ========
Item                                                Setup     Hold
==================================================  ========  ========
edge L + 1 within the valid window, worst t_co      1.85 ns   1.25 ns
input register requirement (assumed)                -1.00 ns  -0.50 ns
margin                                              0.85 ns   0.75 ns
==================================================  ========  ========

The capture margins are 4.1 ns - phi of setup and phi - 2.5 ns of hold, so
the phase of 3.25 ns lies within 0.05 ns of the balance point. The SDRAM
model of the testbench drives read data the same way, from the clock edge
before the due edge. It takes tAC, tOH, tIS, tIH and the array timings as
parameters and reports every violation.

8 Resets and Counting
=====================

8.1 Counters
------------

The per-chip counts are taken at the accept point from chip_hits: clustered
for every record that enters the FIFO and buffer_full for every record
dropped. Records that are lost after the accept point leave the per-chip
counts unchanged and are counted once in records reset, markers included.
At an idle point the module counts therefore balance as::

    records accepted + markers = records sent on both ports + records reset

8.2 Domain resets
-----------------

The effect of a reset of each domain alone is given below.

==========  ===========================================================================
Domain      Effect
==========  ===========================================================================
clk_core    The accept point and the marker slot are cleared. The record FIFO resets
            as a unit and its discarded entries count as records reset. in_ready
            stays low after the release until the FIFO has left its reset, about
            nine cycles, so the first record offered is accepted. The ring and the
            output keep running.
clk_sys     The ring is emptied and the SDRAM is set up again. Every record and
            marker between the FIFO output and out_valid counts as records reset, and
            so do the entries that the FIFO discards.
==========  ===========================================================================

The count of entries read or discarded, the written count at the accept
point and the loss count in clk_sys take their value from configuration and
keep it through a reset of either domain, so the occupancy stays true and
the loss is still known when the reset ends. The loss is offered on
records_reset_add after the reset, in every other cycle and at most 65535 at
a time.

9 Resources and Timing
======================

The unit was synthesized alone with synth_ecp5 and placed and routed out of
context for the LFE5U-85F, speed grade 8, with clk_sys at 125 MHz and
clk_core at 80 MHz (runs/record-ooc). The results are given below.

====================  =====================  =================
Quantity              Result                 Budget or target
====================  =====================  =================
LUTs                  1283                   2600
EBR                   6                      8
flip-flops            1453
clk_sys, grade 8      149.4 to 161.3 MHz     125 MHz
clk_core, grade 8     102.7 to 112.5 MHz     80 MHz
clk_sys, grade 7      126.9 to 137.5 MHz     125 MHz
clk_core, grade 7     87.7 to 101.7 MHz      80 MHz
====================  =====================  =================

Each range covers seeds 1 to 4. The clk_sys limit at grade 7 lies inside
the record FIFO, from its reset bridge to its fill flag, and has little
margin.

The EBRs hold the record FIFO (3), the chunk buffer (1) and the two read
buffers (2). The read buffers are read every cycle through an output
register, because the clock-to-output of an EBR (5.05 ns at grade 7) left too
little time for the buffer select behind it.

10 Verification
===============

``make test-record-smoke`` drives records through the whole unit, the SDRAM
model and a stand-in of the I/O ring with the same registers and clock
phase as ``ccu_io``. It uses a ring of 16 chunks and CHUNK_TIMEOUT = 16 us.
The testbench raises frame_close in the first cycle after the shutter
closes. The phases and checks are given below.

=============================  ================================================================
Phase                          Checked
=============================  ================================================================
steady traffic, ragged output  every record once and in order, groups of at most 120
output stall                   the ring fills to 16 chunks, nothing is dropped
host stall and recovery        input continues at 11.4 M records/s while the backlog drains
partial chunk                  17 records leave within CHUNK_TIMEOUT + 20 us
shutter and period             one opening, one periodic and one closing marker, in place
overload                       every gap follows an after-drop marker, gaps equal drops
clk_sys reset, ring full       records and a closing marker arrive during the reset, per-chip
                               counts balance, records reset closes the module count
clk_core reset, FIFO full      the same, with the FIFO discard
after the resets               exact order again
throughout                     no SDRAM model violation, grants alternate when both wait, the
                               divider is never held for more than two cycles
=============================  ================================================================

Two planted faults in the I/O ring stand-in must make the test fail: a
capture one cycle late (tests/cases/record/smoke_late_capture.args) and
outputs 5.5 ns after the clock (smoke_slow_outputs.args). The alternation
check was seen to fail on a copy of the controller with read priority, and
the hold check on a copy of the accept point whose marker waited for a FIFO
in reset with in_ready low.
``make lint-record`` runs Verilator -Wall, Icarus and read_slang on the RTL
and compiles the testbench in Icarus. read_slang does not take the timing
constructs of the SDRAM model, which is checked in Verilator and Icarus only.
``make record-smoke-icarus`` runs the same test four-state in Icarus (a few
minutes, outside CI) and fails on any unknown output after reset or any
unknown data written to the SDRAM. It was seen to fail on a copy of the
reader without the reset of out_valid.

The smoke test does not run the full-size ring, an access in the first cycle
after each reset, or the timing budget of Section 7 on the routed I/O ring.

The SDRAM model drives each read word from the clock edge before its due
edge and holds it tOH past that edge, as Section 7 assumes. Every test of
the unit reads its records back through it. With READ_LATENCY 7, one edge
late, test-record-seam-balance brought out no record (runs/record-ring).

The unit testbench (``record_unit_tb``) adds the scenarios below on the
chunk time-out and the group ends. Its output monitor fails any group that
ends short of 120 records while a complete chunk is in the ring.

=========================  =====================================================================
Target                     Checked
=========================  =====================================================================
test-record-short-timeout  13.3 M records/s for 250 us at CHUNK_TIMEOUT 1 with the output
                           running, no record dropped
test-record-short-backlog  20 M records/s for 100 us at CHUNK_TIMEOUT 1 with the output
                           stalled, then at least 237 MB/s over the first 60 us of output
test-record-low-rate       0.4 M records/s for 160 us at CHUNK_TIMEOUT 2, every record out
                           within the longer of the time-out and 8.4 us, plus 9.4 us
test-record-chunk-age      record_chunker alone, one record at each of the 125 prescaler phases
                           at CHUNK_TIMEOUT 1, and at 3 and 65535, the chunk closed no sooner
                           than CHUNK_TIMEOUT after it and at most 1 us later
=========================  =====================================================================
