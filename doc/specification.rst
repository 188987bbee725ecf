.. ============================================================================
.. specification.rst  --  functional specification of bretten-ccu
.. ============================================================================

=============================
bretten-ccu Specification
=============================

1 Design
========

bretten-ccu is the event-mode cluster unit of the eight-chip soft X-ray pixel
module. It receives hit words from the eight chips over sixteen 8b/10b lanes,
restores their time order, groups them into clusters of touching pixels, and
sends one 12-byte record per cluster to the host over two Gigabit Ethernet
ports. The device is an LFE5U-85F in the CABGA381 package. The grade 8 and
grade 7 images share one pinout and produce bit-identical records.

Each hit passes the link receiver, the time sorter and the cluster engine of
its own chip. Clusters with a hit on a seam edge are joined by the seam
merger, and every closed cluster is turned into centroids by the shared
divider array. Records are written through an elastic ring in a 64 MB SDRAM
to the two UDP senders. The host reaches the registers through UDP requests
on either port.

The design is sized for the rates below.

======================  ==============================  ===========================
Point                   Rate                            Capacity
======================  ==============================  ===========================
Lane                    480 Mb/s, 8 Mword/s             4 bits per 120 MHz cycle
Chip                    16 Mhit/s link peak             engine 40 Mhit/s
Module                  48 Mhit/s, 12 M clusters/s      divider 80 M clusters/s
SDRAM ring              144 MB/s in, 144 MB/s out       about 350 MB/s usable
Ethernet                144 MB/s of records             2 x 118 MB/s of records
======================  ==============================  ===========================

2 Time and Coordinates
======================

2.1 Time units
--------------

Every time in the core is a count of fine bins. The units are given below.

==================  ==================  ============================================
Unit                Size                Use
==================  ==================  ============================================
fine bin            1.5625 ns           chip fine ToA, module time, hit time
coarse tick         25 ns, 16 bins      chip coarse ToA, join window, sorter buckets
epoch               2^14 ticks          409.6 us, the longest life of a cluster
record time unit    1/16 fine bin       record field t (U28.4 fine bins)
==================  ==================  ============================================

Module time is a 48-bit count of fine bins. It is zeroed when clk_core leaves
reset and at every shutter opening, and it counts for the whole frame. The hit
time inside the core, from the sorter output onward, is
t = module time mod 2^32. The coarse time is coarse(t) = t[31:4] and the
epoch is epoch(t) = t[31:18]. Every comparison of two times uses their
modular difference, which is correct because no window in the core reaches
2^31 bins.

2.2 Module coordinates
----------------------

The chips are 256 x 256 pixel matrices placed as a 4 x 2 module of
1024 x 512 pixels. Chip n sits at module column cm = n mod 4 and module row
rm = n div 4, and the upper row is rotated by 180 degrees. A chip pixel
(col, row) maps to the module pixel (x, y) as follows.

==========  ========================  ====================
Chips       x                         y
==========  ========================  ====================
0 to 3      256 * cm + col            row
4 to 7      256 * cm + 255 - col      511 - row
==========  ========================  ====================

Seam pixels are adjacent, for example module pixel 255 touches 256. The
module has ten seams (three vertical seams in each chip row and four
horizontal ones between the rows) and three four-chip corners, at
x = 255 | 256, 511 | 512 and 767 | 768 with y = 255 | 256. A seam-edge pixel
is a pixel of the outermost column or row that faces another chip.

3 Chip Link
===========

3.1 Hit word
------------

A chip sends 48-bit words as six 8b/10b data characters, most significant
byte first. The three word types are listed below. Any other type code is
invalid, and the word is discarded and counted as link error.

=========  ===========================  ==============================  ===========================================
Bits       Hit (type 0x9)               Time marker (type 0x6)          Calibration answer (type 0xC)
=========  ===========================  ==============================  ===========================================
[47:44]    type                         type                            type
[43:36]    column, 0 to 255             reserved, 0                     wait [11:4], fine bins
[35:28]    row, 0 to 255                reserved, 0                     wait [3:0] in [35:32], [31:28] reserved 0
[27:14]    coarse ToA, 25 ns            chip coarse time                chip coarse time of pulse arrival
[13:10]    fine ToA, 1.5625 ns          chip fine time                  chip fine time of pulse arrival
[9:0]      ToT, 25 ns                   reserved, 0                     reserved, 0
=========  ===========================  ==============================  ===========================================

The chip time of a time marker is the chip time at which the first bit of
the marker leaves the chip. The wait of a calibration answer is the time in
fine bins from the arrival of the calibration pulse to the first bit of the
answer, measured by the chip.

4 Clustering
============

Two hits are neighbours when all three conditions hold:

* their module pixels satisfy ``abs(dx) <= 1`` and ``abs(dy) <= 1``, which
  includes the same pixel firing twice,
* ``abs(coarse(t1) - coarse(t2)) <= W``, where W is the join window in coarse ticks
  (register JOIN_WINDOW, 1 to 15, default 4),
* epoch(t1) = epoch(t2).

A cluster is a connected set of neighbours. There is no limit on its size.
A cluster that would have continued across an epoch boundary is split there,
and both parts carry the split flag. The flag is set on a part when a hit of
the other epoch would have been its neighbour apart from the epoch rule.
Because the definition does not depend on arrival order, the reference
model computes the same clusters from any order within the disorder bound.

A live hit is a hit that a later hit can still join. It stops being live
when the current coarse time exceeds coarse(t) + W + 1, and a cluster closes
when its last live hit stops being live.

5 Sums and Centroids
====================

5.1 Running sums
----------------

Each open cluster carries the running sums below. The widths are derived in
Section 14.1 so that no cluster that the links can deliver within one epoch
saturates.

=============  =========  ========================================================
Field          Width      Content
=============  =========  ========================================================
q              26         sum of ToT
sx             37         sum of ToT * (2x + 1), half-pixel units at pixel centre
sy             36         sum of ToT * (2y + 1)
st             44         sum of ToT * (t - t_first), fine bins
size           16         hit count
t_first        32         earliest hit time, fine bins
t_last         32         latest hit time, fine bins
flags          8          record flags (Section 6.1)
chip_hits      8 x 16     hit count per chip, never saturated
=============  =========  ========================================================

Every term added is non-negative. An add that would pass the field maximum
holds the maximum and sets the saturated flag, so a saturated result is
still independent of order. When clusters A and B merge, the sums add and
st is re-based to the earlier first time::

    t_first = min(tA_first, tB_first)

    st = stA + stB + qA * (tA_first - t_first) + qB * (tB_first - t_first)

Forming centroids from running sums of the charge and the charge-weighted
coordinates follows *Data Processing Electronics for an Ultra-Fast
Single-Photon Counting Camera*, Sections 2.4.1 and 2.4.2. Its time-wrapping
step (Section 3.5.2) is replaced here by summing times relative to
t_first, so no wrapped value enters a sum.

5.2 Centroid rounding
---------------------

Each centroid is computed from the final sums and rounded once, half up.
No floor is taken before or during accumulation::

    x = floor((64 * sx + q) / (2 * q))                      U10.6 module pixels
    y = floor((64 * sy + q) / (2 * q))                      U10.6 module pixels
    t = (16 * t_first + floor((32 * st + q) / (2 * q)))     U28.4 fine bins, mod 2^32

A pixel centre sits at x + 0.5, so the largest x is 1023.5 pixels, or 65504
in U10.6. For q = 0 the centroids are x = y = 0xFFFF and t = 16 * t_first.
The record carries min(q, 65535) as charge and min(size, 255) as size, and
either limit sets the saturated flag.

6 Records
=========

6.1 Cluster record
------------------

A record is 96 bits, sent in network byte order with bit 95 first. The
fields of a cluster record are given below.

=========  ======  =======================================================
Bits       Field   Format
=========  ======  =======================================================
[95:80]    x       U10.6 module pixels
[79:64]    y       U10.6 module pixels
[63:32]    t       U28.4 fine bins, wraps every 2^28 bins (419.4 ms)
[31:16]    charge  sum of ToT, 25 ns units, saturating
[15:8]     size    hits, saturating at 255, never 0
[7:0]      flags   see the flag table
=========  ======  =======================================================

The flag bits are listed below.

=====  ====================  ===========================================================
Bit    Flag                  Set when
=====  ====================  ===========================================================
0      seam                  the cluster was joined by the seam merger
1      chip link degraded    a chip that holds or can hold part of it was down (Section 9.3)
2      split                 the cluster was cut at an epoch boundary
3      saturated             a sum, the charge or the size reached its limit
4      overload neighbour    a touching cluster or region was dropped for overload
5      pile-up               reserved for the second moments, 0
6, 7   spare                 0
=====  ====================  ===========================================================

6.2 Epoch marker
----------------

A marker record has size 0 and carries the full module time. The host
unwraps each record time t against the last marker. The full time is the
value congruent to t modulo 2^32 (in 1/16 fine bins) that lies nearest to
16 times the marker's module time. The marker fields are given below.

=========  ================  ==============================================================
Bits       Field             Content
=========  ================  ==============================================================
[95:48]    module time       fine bins, at entry into the record FIFO
[47:24]    dropped records   running count of records dropped as buffer full, wraps
[23:16]    reason            bit 0 shutter open, bit 1 periodic, bit 2 after drop, bit 3 shutter close
[15:8]     size              0
[7:0]      flags             0
=========  ================  ==============================================================

A marker is inserted at shutter open, every 2^26 fine bins of module time
(104.9 ms, a quarter of the record time wrap), before the first record
accepted after any drop, and at shutter close. Markers are never dropped.
The record FIFO admits a cluster record only while it has room for that
record and one marker, and a marker that is due while the FIFO is full waits
in a single marker slot. A second marker that falls due while the slot is
occupied updates it in place with the later module time and drop count, and
the reason bits are ORed.

7 Ethernet
==========

7.1 Ports and addresses
-----------------------

Each port has its own MAC address, IPv4 address and UDP ports (Section 8.6).
A port accepts frames addressed to its own MAC address and broadcast ARP
requests. It discards every other frame, frames with an FCS error, VLAN
tags, IPv4 options or fragments, and IPv4 packets to another address. The
device sends no ARP requests and answers no ICMP. UDP checksums are checked
when non-zero, and every UDP packet sent carries checksum 0.

7.2 ARP
-------

A port answers an ARP request (hardware type 1, protocol 0x0800, operation 1)
whose target protocol address is its own IP address with an ARP reply that
carries its own MAC address. Every other ARP frame is discarded.

7.3 Data packets
----------------

Data packets carry records from the ring. They are sent from the port's data
source port (default 0xCC00) to the host destination of that port
(registers DEST_MAC, DEST_IP and DEST_PORT) while its DATA_ENABLE bit is
set. The UDP payload starts with the 16-byte header below and continues
with 1 to 120 records.

==========  =======  ==============================================================
Bytes       Field    Content
==========  =======  ==============================================================
0, 1        magic    0x4343
2           version  1
3           port     0 or 1, the port that sends the packet
4 to 7      seq      module-wide sequence number, one per data packet, wraps
8, 9        count    records in the packet, 1 to 120
10, 11      flags    bit 0 set when the packet holds a marker, other bits 0
12 to 15    spare    0
==========  =======  ==============================================================

Sequence numbers are given in the order in which records leave the ring,
so the host restores record order across both ports by sequence number.
A gap in the sequence never occurs, because no packet is dropped after the
accept point.

7.4 Register requests and replies
---------------------------------

The host sends register requests to the register port of either port
(default 0xCC01). A request carries a tag and 1 to 64 operations. The UDP
payload of a request is given below.

=============  ========  ==========================================================
Bytes          Field     Content
=============  ========  ==========================================================
0, 1           magic     0x4352
2              version   1
3              count     number of operations n, 1 to 64
4 to 7         tag       any value, echoed in the reply
8 + 8k         opcode    0x01 read, 0x02 write
9 + 8k         spare     0
10 + 8k, 11    address   16-bit byte address, a multiple of 4
12 + 8k to 15  data      value to write, 0 for a read
=============  ========  ==========================================================

A request is well formed when its magic and version match, n is 1 to 64 and
the UDP payload is exactly 8 + 8n bytes long. A malformed request is
discarded whole. None of its operations is executed, no reply is sent, and
the port's malformed-request counter is incremented. A well-formed request
is executed only after the FCS of its frame has been checked.

The operations of one request are executed in order, as one unit, and no
operation of another request is placed between them. Each operation is
executed whatever the status of the others. The reply goes from the
register port to the source MAC, IP address and UDP port of the request, on
the port that received it. It has the same layout and length as the
request, with byte 9 + 8k holding the status and bytes 12 + 8k to 15 the
data. A read returns the register value. A write returns the value of the
register after the write.

The status codes are listed below.

=======  ==================  ======================================================
Code     Name                Meaning
=======  ==================  ======================================================
0x00     ok                  executed
0x01     no register         address not mapped, nothing done, data 0
0x02     bad value           value outside the register's range, register unchanged
0x03     read only           write to a read-only register, nothing done
0x04     busy                register locked while the shutter is open or not idle
0x05     bad opcode          opcode neither read nor write, nothing done
0x06     unaligned           address not a multiple of 4, nothing done
=======  ==================  ======================================================

The device keeps no record of earlier tags. A host that repeats a request
after a lost reply repeats its operations, so commands and counter reads are
re-executed.

8 Register Map
==============

Registers are 32 bits wide at 16-bit byte addresses. Unused bits read 0 and
ignore writes. Type R is read only, RW read and write, and W a command
register that reads 0. Registers marked idle-only answer busy to a write
while the shutter is open or a frame is still draining (Section 11).

8.1 Identification and control
------------------------------

The identification and control registers are listed below.

=======  ==============  ====  ===========  ===========================================================
Address  Name            Type  Reset        Content
=======  ==============  ====  ===========  ===========================================================
0x0000   ID              R     0x43435530   ASCII "CCU0"
0x0004   VERSION         R     image        [31:16] major, [15:8] minor, [7:0] speed grade (7 or 8)
0x0008   SCRATCH         RW    0            no function
0x0010   COMMAND         W     0            write 1 to act: bit 0 shutter open, bit 1 shutter close,
                                            bit 2 calibration start, bit 3 counter clear
0x0014   SHUTTER_STATUS  R     0            bit 0 shutter open, bit 1 open pending, bit 2 calibration
                                            busy, bit 3 counter clear pending, bit 4 frame draining,
                                            [31:16] frame number, counts shutter openings, wraps
=======  ==============  ====  ===========  ===========================================================

8.2 Status
----------

The status registers are listed below. Lane l belongs to chip l div 2.

=================  ==============  ====  =====  ==========================================================
Address            Name            Type  Reset  Content
=================  ==============  ====  =====  ==========================================================
0x0020             LANE_ALIGNED    R     0      [15:0] lane trained and word-aligned
0x0024             LANE_TRAINING   R     0      [15:0] lane in training or alignment
0x0028             CHIP_STATUS     R     0      [7:0] chip up (both lanes aligned), [15:8] chip
                                                degraded in this frame, [23:16] chip offset valid
0x002C             CLOCK_STATUS    R     0      bit 0 PLL A locked, bit 1 PLL B locked, bit 2 PLL A lost
                                                lock, bit 3 PLL B lost lock (bits 2, 3 sticky, write 1
                                                to clear), bit 4 eth0_rxc running, bit 5 eth1_rxc running
0x0040 + 4 l       LANE_TAP        R     0      [6:0] trained tap, [14:8] first error-free tap, [22:16]
                                                last error-free tap, [31:24] training attempts
                                                (saturating, cleared by counter clear)
=================  ==============  ====  =====  ==========================================================

8.3 Link and clustering settings
--------------------------------

The link and clustering settings are listed below. A write outside the
range answers bad value and leaves the register unchanged.

=======  =================  ====  =======  ===========  ==================================================
Address  Name               Type  Reset    Range        Content
=======  =================  ====  =======  ===========  ==================================================
0x0100   JOIN_WINDOW        RW    4        1 to 15      [3:0] join window W in coarse ticks, idle-only
0x0104   TRAIN_DWELL        RW    384      8 to 420     [15:0] dwell per tap in word-clock cycles (8.33 ns)
0x0108   LOSS_ERRORS        RW    8        1 to 255     [7:0] link errors that declare a lane lost
0x010C   LOSS_SILENCE       RW    240      12 to 65535  [15:0] word-clock cycles without a comma or valid
                                                        word that declare a lane lost
0x0110   PILEUP_THRESHOLD   RW    0        any          reserved for the second moments, [15:0] U8.8
                                                        square pixels, 0 disables the pile-up flag
=======  =================  ====  =======  ===========  ==================================================

The error count of a lane is cleared after 256 consecutive words without a
link error. PILEUP_THRESHOLD stores its value and has no effect until the
second moments are built.

8.4 Time alignment
------------------

The time alignment registers are listed below, one per chip c.

===============  ===============  ====  =====  =============================================================
Address          Name             Type  Reset  Content
===============  ===============  ====  =====  =============================================================
0x0200 + 4 c     OFFSET_TRIM      RW    0      [15:0] signed trim in fine bins, added to the measured delay,
                                               idle-only
0x0220 + 4 c     MEASURED_DELAY   R     0      [15:0] one-way delay in fine bins, [27:16] chip wait of the
                                               last calibration answer, bit 31 valid
===============  ===============  ====  =====  =============================================================

The offset of chip c is MEASURED_DELAY + OFFSET_TRIM, and module time equals
chip time plus the offset.

8.5 Record path
---------------

The record path registers are listed below. The ring holds 32768 chunks of
2 KB.

=======  ================  ====  =====  ===========  ======================================================
Address  Name              Type  Reset  Range        Content
=======  ================  ====  =====  ===========  ======================================================
0x0300   CHUNK_TIMEOUT     RW    100    1 to 65535   [15:0] microseconds before a partial chunk is written
0x0304   RING_LEVEL        R     0                   [15:0] chunks held in the ring, 0 to 32768
0x0308   RING_PEAK         R     0                   [15:0] highest ring level since the last counter clear
0x030C   SDRAM_STATUS      R     0                   bit 0 SDRAM initialised, bit 1 ring full, bit 2 ring
                                                     was full since the last counter clear, bit 3 record
                                                     FIFO full
=======  ================  ====  =====  ===========  ======================================================

8.6 Network
-----------

Each port p has the block of registers below at 0x0400 + 0x40 p. The
default MAC address of port p is 02:43:43:55:00:0p and its default IP
address is 192.168.10.(10 + p). A write takes effect at the next frame
boundary of that port, after the reply to the request that wrote it.

==============  ==============  ====  ===============  ========================================================
Offset          Name            Type  Reset            Content
==============  ==============  ====  ===============  ========================================================
0x00            MAC_HIGH        RW    0x00000243       [15:0] own MAC bytes 0 and 1
0x04            MAC_LOW         RW    0x4355000p       own MAC bytes 2 to 5
0x08            IP              RW    0xC0A80A0A + p   own IPv4 address
0x0C            UDP_PORTS       RW    0xCC01CC00       [15:0] data source port, [31:16] register port
0x10            DEST_MAC_HIGH   RW    0                [15:0] host MAC bytes 0 and 1 for data
0x14            DEST_MAC_LOW    RW    0                host MAC bytes 2 to 5 for data
0x18            DEST_IP         RW    0                host IPv4 address for data
0x1C            DEST_PORT       RW    0x0000CC00       [15:0] host UDP port for data
0x20            PORT_CONTROL    RW    0                bit 0 data enable
0x24            PORT_STATUS     R     0                bit 0 receive clock running, bit 1 paused now
0x28            MDIO            RW    0                write: [31:30] 01 write or 10 read, [25:21] PHY address,
                                                       [20:16] register, [15:0] data. read: bit 31 busy,
                                                       [15:0] data of the last read
==============  ==============  ====  ===============  ========================================================

8.7 Counters
------------

Every counter is 48 bits wide and wraps at 2^48. It occupies a pair of
registers: LOW at the counter address holds bits [31:0], and HIGH at the
address plus 4 holds bits [47:32] in [15:0]. A read of any LOW latches the
high word of the same counter, and a read of any HIGH returns the word
latched by the last LOW read. A LOW read followed by the matching HIGH read
in one request is therefore a consistent 48-bit value. Counters are
cleared by configuration and by the counter clear command only, never by a
domain reset, and writes to them answer read only.

The per-chip counters sit at 0x1000 + 0x80 c + 8 r for chip c and reason r,
as listed below. Their meaning and balance are given in Section 10.

====  ==============  ==============================================================
r     Counter         Counted
====  ==============  ==============================================================
0     received        hit words delivered to the sorter, and every word discarded
                      before it
1     clustered       hits of records accepted into the record FIFO
2     link_error      words discarded for a code, disparity, framing or type error
3     link_lost       words discarded when a lane is declared lost
4     late            hits older than the released region
5     out_of_range    hits beyond the sorter span or with untrusted time
6     overload        hits of clusters dropped whole for lack of engine or merger space
7     buffer_full     hits of records dropped whole at the accept point
8     reset           hits discarded by a domain reset
====  ==============  ==============================================================

The per-port counters sit at 0x1400 + 0x80 p + 8 k for port p, as listed
below.

====  ======================  ================================================
k     Counter                 Counted
====  ======================  ================================================
0     data packets            data packets sent
1     records                 records sent, markers included
2     frames received         frames with a good FCS
3     FCS errors              frames discarded for a bad FCS
4     PAUSE frames            PAUSE frames received
5     PAUSE quanta            pause quanta requested, 512 bit times each
6     requests                well-formed register requests executed
7     malformed requests      register requests discarded as malformed
8     ARP replies             ARP replies sent
====  ======================  ================================================

The module counters sit at 0x1500 + 8 k, as listed below.

====  ======================  ========================================================
k     Counter                 Counted
====  ======================  ========================================================
0     records accepted        cluster records that entered the record FIFO
1     records dropped         cluster records dropped as buffer full
2     markers                 markers that entered the record FIFO
3     records reset           records discarded after the accept point by a reset
4     chunks written          chunks written to the ring
5     chunks read             chunks read from the ring
====  ======================  ========================================================

A counter clear is a request. It waits until the pipeline is idle, which
means the shutter is closed and the previous frame has drained
(SHUTTER_STATUS bit 4 clear), then zeroes every counter in one clk_sys
cycle together with RING_PEAK, SDRAM_STATUS bit 2 and the training attempts
of LANE_TAP. Bit 3 of SHUTTER_STATUS is set while the clear waits. A shutter
open command that arrives while a clear waits is held until the clear is
done.

15 Engine-to-Merger Protocol
============================

.. include:: spec_protocol.rst
