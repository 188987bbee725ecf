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
Chip                    16 Mhit/s link peak             engine 18 to 27 Mhit/s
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

Module time is a 48-bit count of fine bins. It is zeroed when clk_core or
clk_ref leaves reset and runs on across shutter frames. The time O of each shutter opening
is latched in module time. The hit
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

3.2 Framing and errors
----------------------

Each lane is one LVDS pair at 480 Mb/s with its own 8b/10b coding, and a
word travels whole on one lane in 125 ns. The chip spreads its words over
both lanes, so the lanes need no deskew and the sorter restores the order
between them. A lane carries 48 M characters per second, or 8 M words per
second, and the two lanes of a chip carry 16 M words per second.

The chip sends a K28.5 comma at least every 256 words on each lane and only
between words, and it sends commas while it has nothing else to send. The
receiver frames words by counting six data characters from a comma. Once a
lane is framed, a comma is accepted only at a word boundary, and the lane
moves to a new boundary only when two consecutive commas agree on it.

The link errors and the words they discard are listed below. The word after
an errored one is discarded as well, because a slipped or damaged character
can leave its start unreliable. Discarded words are counted as link_error.

============================================  ==================================================
Error                                         Words discarded
============================================  ==================================================
code error (a character not in the code)      the word it falls in, the next one and every
                                              unconfirmed word
disparity error                               the word it falls in, the next one and every
                                              unconfirmed word
comma inside a word                           that word, the next one and every unconfirmed word
error in a comma between words                every unconfirmed word and the next word
invalid type code                             that word
============================================  ==================================================

3.3 Disparity confirmation
--------------------------

A single bit error can turn a character into another valid character of the
wrong disparity. The running disparity then disagrees with the sender, and
the error shows only at the next sub-block that is unbalanced or has a
disparity-specific form. The receiver therefore holds every word until the
running disparity is confirmed, and discards held words on an error. After
a character with a code or disparity error, the running disparity is taken
from the received character's unbalanced sub-blocks, and a balanced
sub-block keeps it.

A word is confirmed when a later sub-block on the same lane is unbalanced
or disparity-specific and decodes without error. A character with a code or
disparity error confirms no word, although one of its sub-blocks may be
valid on its own. Every hit word begins with
a type byte of the form 0x9X, coded as D.x.4 with the unbalanced 4-bit
sub-block 1101 or 0010. Every marker begins with 0x6X, coded as D.x.3 with
the disparity-specific sub-block 1100 or 0011, and K28.5 is unbalanced.
Only a calibration answer (type byte 0xCX, D.x.6, neutral) may fail to
confirm its predecessor, and the chip never sends two calibration answers
in a row. A word is thus confirmed at the latest by the first character of
the second word or comma after it.

The receiver holds at most HOLD_WORDS = 2 words per lane. When a word
completes while two words wait, the oldest is released unconfirmed. For a
chip that keeps the rules above this never releases an unconfirmed word,
because the second word after it has already confirmed it. A word
therefore waits at most two word times (250 ns), and it reaches clk_core
within about 0.4 us of its last bit, crossing included. The hold needs no
extra commas, so the link peak stays at 16 M words per second per chip.
The hold enters the sorter guard of Section 14.2.

3.4 Training
------------

One training controller per chip trains both of its lanes together. It
raises prbs_request for the chip, and chip control sends MODE = 1 over the
serial control bus. In training mode the chip sends raw PRBS-7
(x^7 + x^6 + 1) on both lanes without 8b/10b coding. The controller waits
10 us for the chip to switch, then scans both lanes over all 128 DELAYF
taps at once, dwelling TRAIN_DWELL word-clock cycles on each tap. A tap is
error-free when the PRBS-7 checker finds no error during its dwell. Each
lane takes the widest run of error-free taps and sets its tap to the middle
of it, rounded down. Training a delay to the middle of its error-free
window on a pseudo-random pattern follows *Multiboard trigger link
synchronization and diagnostics for the soft X-ray plasma radiation
measurements*, Section 3.

When both scans have finished, the controller lowers prbs_request, and chip
control sends MODE = 0. Each lane then searches all ten bit positions for
K28.5 and is framed when two consecutive commas agree. The chip is up when
both lanes are framed.

An attempt fails when either lane has no error-free run of at least 8 taps,
or when either lane is not framed within 100 us of the MODE = 0 frame. A
failed attempt starts again with a new MODE = 1 frame, so a chip that
missed a command receives it again. If the PRBS-7 pattern first locks on a
lane part way through a scan, the scan restarts from tap 0 for both lanes.
An attempt starts only when either lane of the chip shows line activity.

3.5 Lane loss and retraining
----------------------------

A lane is declared lost when LOSS_ERRORS link errors occur with fewer than
256 error-free words between them, or when no comma and no valid word
arrives for LOSS_SILENCE word-clock cycles. The chip is down from the loss
of either lane until both lanes are framed again, and its controller
retrains both lanes. Both lanes discard the words they hold unconfirmed
and every word that arrives while the chip is down, and these words are
counted as link_lost. The other seven chips are not affected.

A chip must be back in data mode within 1 ms of its return, which is the
moment it drives its lanes again after a power cycle. The worst case is a
return just after a MODE = 1 frame that the chip missed. That attempt scans
to its end and fails, and the next one succeeds. Every serial frame may
wait behind one frame for each of the other seven chips. The timeline is
given below, with D the dwell per tap.

=====================================================  ====================
Step                                                   Time
=====================================================  ====================
switch wait (assumed) and scan of the missed attempt   10.1 us + 128 D
request drop                                           0.3 us
MODE = 0 frame sent during the drop                    1.8 us
MODE = 1 frame behind seven others                     14.4 us
chip switch to PRBS-7 (assumed)                        10.0 us
scan                                                   128 D
centring, 255 cycles at most                           2.1 us
MODE = 0 frame behind seven others                     14.4 us
chip switch to data mode (assumed)                     10.0 us
framing, two commas at link peak                       64.3 us
total                                                  256 D + 127.4 us
=====================================================  ====================

The limit of 1 ms allows D up to 3.41 us, so TRAIN_DWELL is limited to 400
cycles (3.33 us, 980.7 us in total). The default of 384 cycles (3.2 us) gives
946.6 us.

3.6 Shutter line and calibration pulse
--------------------------------------

The shared shutter line is driven from clk_ref. It is held high while the
shutter is open. While it is closed, a single 40 MHz cycle high is a
calibration pulse, and every chip answers it with one calibration answer.
The chips count time from the shutter opening edge as they receive it.

3.7 Chip properties
-------------------

The design relies on the chip properties below, which the chip model of
the testbench obeys.

* A hit leaves the chip no later than 20 us after its ToA.
* A time marker is sent at least every 2 us, in the shutter's open and
  closed states alike.
* Hits are sent only for ToAs while the shutter is open.
* A calibration answer is sent within 5 us of the pulse, and two answers
  are never sent back to back.
* After power-up the chip is in data mode and sends commas.
* The mode changes within 10 us of the MODE frame.

Note that the markers take part of the link. At 16 M words per second, one
comma per 256 words leaves 15.99 M words per second (16 x 1536 / 1537), and
markers every 2 us take 0.5 M of these, so a chip that is busy on both
lanes delivers at most 15.49 Mhit/s. The design is still sized for the
16 Mhit/s of the requirements.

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

A cluster from an engine holds hits of its own chip only, so only its own
slot of chip_hits is carried. The divider array takes slot n from engine n
and treats the other seven as zero. A union from the merger carries all
eight slots.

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
The record carries min(q, 65535) as charge and min(size, 255) as size. The
saturated flag is set when a sum, the charge or the size passed its field
maximum, so it stays clear at exactly 65535 and 255.

The time offset floor((32 * st + q) / (2 * q)) is formed in 23 bits (U19.4
fine bins). An offset of 2^23 or more is held at 2^23 - 1 and sets the
saturated flag. Every hit lies in the epoch of t_first, so st < q * 2^18
and the offset stays below 2^22 even for a saturated charge sum. The limit
is therefore never reached and is kept only as a defence.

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
0      seam                  the cluster holds hits of two or more chips
1      chip link degraded    a touched chip was down at the opening or unproven as the
                             cluster left (Section 9.3)
2      split                 the cluster was cut at an epoch boundary
3      saturated             a sum, the charge or the size passed its field maximum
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
[95:48]    module time       fine bins, the time of the event that caused it
[47:24]    dropped records   running count of records dropped as buffer full, wraps
[23:16]    reason            bit 0 shutter open, bit 1 periodic, bit 2 after drop, bit 3 shutter close
[15:8]     size              0
[7:0]      flags             0
=========  ================  ==============================================================

A marker is inserted at the shutter opening with time O, at every module
time that is a multiple of 2^26 fine bins while the shutter is open
(104.9 ms, a quarter of the record time wrap), before the first record
accepted after any drop, and at the shutter close with time T_close. A
periodic time equal to O gives one marker with both reasons. The time of an
after-drop marker is the module time at which it falls due. Markers are
never dropped.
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

7.5 Request order
-----------------

Requests from both ports are executed in the order in which their frames
passed the FCS check (interface, Section 5). A free-running 12-bit count of
clk_sys cycles is passed to each receive clock as a Gray code through a
two-flop synchronizer. When the last FCS byte of a frame arrives, the count
seen there is stored with the frame in the receive store, so each frame
carries the clk_sys cycle of its check, about five cycles old. A request
that has been parsed is held until the other port has no frame with an
earlier count that is still undecided. A frame whose count is not yet known
on the clk_sys side, because it is still being opened, holds the other port
as well. Equal counts are taken port 0 first.

The counts are compared modulo 4096, so the order is exact for checks less
than 2048 cycles apart. The parser reads a frame one byte per cycle, faster
than the line delivers it, so a frame is decided within one maximum frame
(about 800 cycles) of its check, and a held request waits at most that
long. Only frames that wait in the receive store through a clk_sys reset
can be further apart, and those may run out of order among themselves.
The hold relies on the crossing delay of a frame's commit, at most about
20 cycles from the check through the head writes and the pointer handshake.
A request is decided at least one minimum frame (64 cycles) after its own
commit is seen, so by then every frame that passed its check earlier is
visible on the clk_sys side.

7.6 Management frames
---------------------

One Clause 22 management master serves both ports, one frame at a time.
A write to the MDIO register of port p (Section 8.6) starts a frame on
eth<p>_mdc and eth<p>_mdio, and MDIO of both ports reads busy until it
ends. The frame is one bit time with the clock low, 32 preamble ones, the
start code 01, the operation bits [31:30] as written, the PHY address, the
register address, the turnaround and 16 data bits, 65 bit times of 400 ns
in all (26.0 us). A write sends turnaround 10 and bits [15:0]. A read (10)
releases the line from the turnaround on and shifts in the 16 bits that
the PHY drives, which then show in bits [15:0] of that port's MDIO
register. A PHY address with no PHY reads 0xFFFF through the pull-up.
Operation codes 00 and 11 are sent as written and drive the line as a write
does. The line timing is given in the interface document, Section 2.6.

A clk_sys reset cuts a frame in progress without breaking the line timing.
A high phase of eth<p>_mdc that the reset falls in runs its full 200 ns,
and eth<p>_mdio keeps its level and its drive until that phase ends, so the
line is released no earlier than 200 ns after the last rising edge. Each
frame starts with its bit time of low clock, so across the reset neither
phase falls below 200 ns, the period stays at 400 ns or more, and no rising
edge comes within 200 ns of a change of eth<p>_mdio. What the PHY makes of
a cut frame is given in the interface document, Section 6.

8 Register Map
==============

Registers are 32 bits wide at 16-bit byte addresses. Unused bits read 0 and
ignore writes. Type R is read only, RW read and write, and W a command
register that reads 0. Registers marked idle-only answer busy to a write
while the shutter is open or a frame is still draining (Section 11).
LANE_TAP, MEASURED_DELAY and the MDIO read data take their power-up value of
0 from configuration.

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
                                            bit 5 merger protocol error, [31:16] frame number, counts
                                            shutter openings, wraps
0x0018   CHIP_RESET      RW    0            bit c set holds chip_rst_n[c] low
0x001C   DOMAIN_RESET    W     0            write 1 to pulse a domain reset: bit 0 clk_word_left, bit 1
                                            clk_word_right, bit 2 clk_core, bit 3 clk_ref, bit 4
                                            clk_sys (after the reply is sent), bit 5 clk_rx0, bit 6 clk_rx1
0x0030   CHIP_SPI        RW    0            write: [26:24] chip, [15] write, [14:8] chip register, [7:0]
                                            data, sends one serial frame. read: bit 31 busy, [7:0] data
                                            shifted in during the last frame
0x0034   BALANCE         R     0            bit c set when the counters of chip c balanced (Section 10)
                                            in the last sweep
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

Every chip counts as declared down when clk_core leaves reset, for
CHIP_STATUS [15:8] and DOWN_TIME, and its offset is not valid until the next
opening.

8.3 Link and clustering settings
--------------------------------

The link and clustering settings are listed below. A write outside the
range answers bad value, also while the register is locked, and leaves the
register unchanged.

=======  =================  ====  =======  ===========  ==================================================
Address  Name               Type  Reset    Range        Content
=======  =================  ====  =======  ===========  ==================================================
0x0100   JOIN_WINDOW        RW    4        1 to 15      [3:0] join window W in coarse ticks, idle-only
0x0104   TRAIN_DWELL        RW    384      8 to 400     [15:0] dwell per tap in word-clock cycles (8.33 ns)
0x0108   LOSS_ERRORS        RW    8        1 to 255     [7:0] link errors that declare a lane lost
0x010C   LOSS_SILENCE       RW    240      17 to 65535  [15:0] word-clock cycles without a comma or valid
                                                        word that declare a lane lost
0x0110   PILEUP_THRESHOLD   RW    0        any          reserved for the second moments, [15:0] U8.8
                                                        square pixels, 0 disables the pile-up flag
=======  =================  ====  =======  ===========  ==================================================

A word takes 15 word-clock cycles on its lane (60 bits at 4 bits a
cycle), so a lane that carries words back to back completes one every 15
cycles, and the cycles counted since its last comma or valid word reach
14. The comma that frames a lane is not counted, and the loss monitor
starts one cycle before that comma leaves the decoder, so the count
reaches 16 at the first word after framing. LOSS_SILENCE therefore starts
at 17.

The error count of a lane is cleared after 256 consecutive words without a
link error. PILEUP_THRESHOLD stores its value and has no effect until the
second moments are built. The pile-up test compares the charge-weighted
spatial variance with the threshold, in the way of the variance check of
*Data Processing Electronics for an Ultra-Fast Single-Photon Counting
Camera*, Section 2.4.3.

8.4 Time alignment
------------------

The time alignment registers are listed below, one per chip c.

===============  ===============  ====  =====  =============================================================
Address          Name             Type  Reset  Content
===============  ===============  ====  =====  =============================================================
0x0200 + 4 c     OFFSET_TRIM      RW    0      [15:0] signed trim in fine bins, added to the chip offset,
                                               idle-only
0x0220 + 4 c     MEASURED_DELAY   R     0      [15:0] one-way delay in fine bins, [27:16] chip wait of the
                                               measured calibration answer, bit 31 valid
0x0240 + 4 c     DOWN_TIME        R     0      time t at which the chip was last declared down in this
                                               frame, 0 when it has not been down
===============  ===============  ====  =====  =============================================================

Module time equals chip time plus the chip offset. The offset is formed
from MEASURED_DELAY at the shutter opening (Section 13.1), and again from
the first marker of a chip that retrains within a frame (Section 13.3).

8.5 Record path
---------------

The record path registers are listed below. The ring holds 32768 chunks of
2 KB.

=======  ================  ====  =====  ===========  ======================================================
Address  Name              Type  Reset  Range        Content
=======  ================  ====  =====  ===========  ======================================================
0x0300   CHUNK_TIMEOUT     RW    100    1 to 65535   [15:0] least microseconds before a partial chunk is
                                                     written (Section 9.7)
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
0x20            PORT_CONTROL    RW    0                bit 0 data enable, bit 1 holds eth<p>_rst_n low
0x24            PORT_STATUS     R     0                bit 0 receive clock running, bit 1 paused now
0x28            MDIO            RW    0                write: [31:30] 01 write or 10 read, [25:21] PHY address,
                                                       [20:16] register, [15:0] data. read: bit 31 busy,
                                                       [15:0] data of the last read on this port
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
2     frames received         every frame with a good FCS, whatever its length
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

9 Processing Rules
==================

9.1 Timestamp extension
-----------------------

The sorter extends the 18-bit chip time c (coarse and fine ToA, wrapping
every 409.6 us) to module time. With M the module time at which the word
enters the sorter, the extended time T is the value congruent to
c + offset modulo 2^18 that lies nearest to M. A time more than 1 us ahead
of M is not trusted. Such a hit is dropped as out_of_range, and such a word
never moves the release point. Markers are extended the same way. Chip time
restarts at each shutter opening, the offset changes with it, and the
opening waits until the previous frame has drained (Section 11), so no hit
is extended against the wrong frame.

9.2 Sorter release
------------------

The sorter keeps a calendar queue with one bucket per coarse tick over a
span of 1024 ticks and a pool of 512 hits (Section 14.2). For each chip,
T_latest is the latest trusted hit or marker time. The release point is::

    R = max(T_latest - 20 us - G, M - 23.5 us)

with the guard G = 20 coarse ticks (500 ns), and it never decreases. A
bucket is released once R has passed it, so the output is non-decreasing
in coarse time. A hit with T < R is dropped as late. A hit at or beyond
R + 1024 ticks, or one that finds the pool full, is dropped as
out_of_range. Both break the chip properties of Section 3.7 and are chip
faults, never overload.

For a chip that keeps its properties, T_latest is never more than 3 us
behind M (a marker every 2 us and at most 1 us of link latency), so the
first term governs. The second term advances the release point from module
time when a chip sends nothing, as while it is down. Each sorter also keeps
the largest trusted time of the frame for the proof rule of Section 9.3.

9.3 Lost chip
-------------

While a chip is down, no word of it is accepted. Its engine writes DOWN to
the merger as soon as the link receiver declares the chip lost, ahead of
any later watermark. Its sorter goes on advancing the release point from
module time through the second term of Section 9.2, so it releases
everything it holds within 24.5 us. The engine goes on closing clusters and
sending fragments, POISON words and ordinary watermarks by the rules of
Section 15.2. No engine reports an unlimited watermark, because the merger
would see it after a quick return of the chip and could release a union
without the returning hits (counterexample MA-4, Section 15.11). When the
chip comes up, its release point is raised to the largest release point
among the chips that are up. Its hits resume at or after that point, which
its engine's watermark has never passed. The next shutter opening never
waits for a down chip.

A cluster touches a chip when one of its hits lies on a pixel of that chip
or next to one, across a seam or a four-chip corner. It carries the chip
link degraded flag when it touches a chip that was down at the frame's
opening, or when it leaves while the sorter of a chip that it touches is
unproven with a proof point P no later than the cluster's closing tick (its
last coarse time + W + 1). Each opening clears the state of every chip that
is up.

This flags every cluster that can have lost a hit to a loss, whatever
LOSS_SILENCE and LOSS_ERRORS are. A chip sends each hit within 20 us of its
time (Section 3.7), so a trusted hit or marker of time T proves that every
hit up to T - 20 us has left the chip. Each sorter keeps T_max, the largest
trusted time since the opening, which counts as one, and
P = T_max - 20 us. While the first term of Section 9.2 governs, R stays
G below P, so no hit that the chip may still hold is released. The sorter
goes unproven when M runs more than 3.5 us (140 ticks) past T_max, just
before the second term takes R past P, and it keeps T_max while unproven.
A hit that a loss takes lies after P, and it can join a cluster only within
W ticks of the cluster's last hit, so only a cluster whose closing tick lies
at or after P can lack it. A chip that keeps its properties trails M by 3 us
at most and never goes unproven.

An unproven chip that has not been down since the opening is proven again by
the first trusted time T less than 3.5 us behind M, which becomes T_max. R
is then below the new P, because it has followed M - 23.5 us and older
trusted times only, so every cluster that leaves from then on is complete as
far as this chip goes. Nor does a live chip lose a hit to the second term,
because a chip that keeps its properties delivers each hit within 21 us of
its time. Should the chip be lost later, it goes unproven again with P from
its newer T_max. The age bound keeps an old hit time, whose proof point R
has already passed, from ending the state. A chip whose trusted times trail
M by more than 3.5 us without a loss, as when a link error discards a marker
while the markers come 2 us apart, therefore flags only the clusters that
close at or after P and leave before its next marker arrives.

A loss needs no rule of its own. No word of a down chip is accepted, so a
lost chip goes unproven 3.5 us after its last trusted word, before any hit
that it may still hold is released. This comes after the loss at
LOSS_SILENCE 240, and well before it at larger settings. As a trusted time
leads M by at most 1 us (Section 9.1), P then lies at least 19 us before the
loss. A chip that has been down in the frame is never proven again before
the next opening, because hits that it held when it went down can be
missing from clusters that leave after it returns. A chip that is down at
the opening goes unproven 3.5 us later with P 20 us before the opening, and
the opening rule flags its clusters from the start.

The flag state is complete before a cluster that it flags can leave. The
sorter sets unproven one clk_core cycle after M passes T_max + 3.5 us, and
time_core shows the chip lost with lost_from = P - (W + 1) ticks one cycle
later. The release point takes M through three registers, so this is one
cycle before R passes P, and a cluster closing at or after P leaves only
after R has passed its closing tick. This holds at every unproven start,
as lost_from is taken afresh at each.

The flag is set where the clusters leave the cluster stage. An engine's own
cluster touches its chip only. The merger applies the same test to every
chip that a seam union holds or faces, so a union beside a lost chip is
flagged although it holds no hit of it, as when its part on that chip was
lost with the link (counterexample MA-3). The reference model applies the
same rules to its stimulus, with the send time of a word for its arrival at
the sorter and the closing tick + 23.5 us for the time that a cluster leaves
while its chip is unproven. CHIP_STATUS [15:8] shows the chips lost in the
frame and DOWN_TIME the time of the last loss of each. A chip that goes
unproven without a loss shows in neither.

9.4 Engine overload
-------------------

The engine takes one hit every three clk_core cycles while the live hits it
compares fit in one group of four store entries, and one cycle more for
each further group. Each cluster beyond the first that the hit merges or
drops takes two cycles more (Section 14.3). It merges every cluster that
the hit touches, whatever their number. A closed or dropped cluster keeps
its table row until the engine's output has passed it on. A hit that opens
a cluster while every row is open or kept this way waits for a row to come
back, and is issued again from the search (counterexample MR-7). When the
live-hit store has no free entry for a hit, or the hit opens a cluster and
every row is open, the engine never stores part of a cluster. It opens a quarantine region
that covers the pixel and time of that hit, drops the hit and every open
cluster that touches the region, takes the live hits of the dropped
clusters into the region, and extends the region while later hits touch
it. Every hit that touches the region is dropped. The region ends when the
current coarse time exceeds its last time + W + 1, the same rule as for a
live hit. Dropped hits are counted as overload for their chip.

For every dropped hit on a seam-edge pixel the engine writes a POISON word
to the merger. These are the hit that opened or extended the region and
every entry of the edge-hit list of every cluster dropped with it, expired
edge hits included. The POISON words are written before any later
watermark. A dropped hit one pixel from the edge needs no word, because it
can reach another chip only through an edge hit of its own chip. A POISON
word that finds the engine's merger queue full is replaced by a BLACKOUT
(Section 9.5). The
merger drops whole every union that a POISON word touches (Section 15.5).
The expired edge hits of a dropped cluster thus stay in view, and the part
of a seam cluster on the neighbouring chip is never sent as if it were
whole (counterexample MA-2).

A record gets the overload neighbour flag when its engine had a quarantine
region open at any time between its first hit and its closing.

9.5 Seam merger
---------------

Each engine sends a cluster with no seam-edge hit to the divider and a
cluster with one to the merger as a fragment with its edge-hit list. The
merger looks up each edge hit against the facing edge of the neighbouring
chip, and at the three four-chip corners also against the corner pixel of
the diagonally opposite chip. Fragments that touch are joined, chains that
return to a chip included. Each engine reports a watermark, the earlier of
the first edge-hit time still held in any of its open clusters and its
current time less one tick. A union is released when every engine that can
still add to it reports a watermark past its last time + W. The epoch rule
applies as in the engines.

The merger never holds back an engine. Each engine writes its words into a
queue of its own, 512 words deep, which the merger drains at its own rate.
A fragment enters the queue whole at its FRAG_END. A fragment that does
not fit is dropped by the engine, and its hits are counted as overload. A
POISON word that finds the queue full is not written. The engine then
writes one BLACKOUT word with the latest time of the hits it lost, ahead of
any later watermark. The merger then drops every open union of another chip
up to that time and W, which includes every union that those hits could
have joined (Section 15.5). A union that does not fit in the merger's
tables is dropped whole, counted as overload. The merger holds at most 64
unions and four re-fired seam-edge entries at once. A seam pixel that fires
again before the facing engine's watermark has passed its earlier hit keeps
both hits visible, so a noisy pixel needs no drop while the merger has room.
Released unions go to the divider with the seam flag. A restart of module
time without a clk_core reset is a defined event for the merger, signalled
by each engine's lower watermark. The messages between the engines and the
merger and their order are specified in Section 15.

9.6 Accept point
----------------

The accept point is the input of the record FIFO in clk_core. A cluster
record enters when the FIFO has room for it and one marker. Its per-chip
hit counts are then added to clustered. Otherwise the record is dropped
whole, its per-chip hit counts are added to buffer_full, and an after-drop
marker falls due. Nothing before the accept point waits for the output,
and nothing after it drops a record except a domain reset. The record FIFO
holds 512 records and carries them into clk_sys.

9.7 SDRAM ring
--------------

Records are packed into chunks of at most 170 whole records, and each chunk
is written to the ring as one full-row burst of 2 KB. A partial chunk is
closed and written once CHUNK_TIMEOUT has passed since its first record, no
record waits in the record FIFO, and no other chunk is in the ring or being
read. Latency thus stays bounded at low rates, and a chunk is never cut
short while records wait for it, so every CHUNK_TIMEOUT keeps the rates
below. The ring holds 32768 chunks (64 MB). A full ring stops the
writes, the record FIFO then fills, and records are dropped at the accept
point.

When a chunk waits to be written and a port waits for data from a
non-empty ring, reads and writes alternate chunk by chunk. When only one
waits, it is served at once. Refresh is issued between bursts. The rates
are given below against the 350 MB/s of the requirements, with 237 MB/s of
port drain and a 100 ms host stall at the sustained 144 MB/s, which leaves
14.4 MB in the ring.

====================================  =========  ==========  ==========  ===============================
Case                                  In, MB/s   Writes      Reads       Outcome
====================================  =========  ==========  ==========  ===============================
sustained, host draining              144        144         144         ring stays near empty
after the stall, alternation          144        144 of 175  206         backlog drains in 232 ms, no loss
after the stall, read priority        144        113         237         3.6 MB dropped over 116 ms
link peak on all chips, alternation   384        175         175         209 MB/s dropped whole
====================================  =========  ==========  ==========  ===============================

Alternation gives the writes up to 175 MB/s, above the 144 MB/s that can
arrive, so a host stall that the ring can hold never drops a record. Read
priority leaves the writes 113 MB/s and drops 31 MB/s until the backlog
has drained. Write priority is not used because under overload it would
starve the ports until the ring filled, for about 0.18 s.

9.8 Data packets and PAUSE
--------------------------

The reader takes records from the ring in order and forms packets of up to
120 records. A packet closes early at the end of a chunk when the reader
holds no further chunk and the ring holds no complete chunk. A chunk counts
as complete once its write burst has ended.
The two ports take packets in turn when free. A port whose DATA_ENABLE is
clear, or that is paused, takes none, and with no port taking packets the
records stay in the ring.

A port that receives a PAUSE frame (MAC control opcode 0x0001, to
01-80-C2-00-00-01 or to its own MAC) starts no new frame for the requested
number of quanta of 512 bit times. A frame already being sent is
completed. A new PAUSE frame replaces the remaining time, and a request of
0 quanta ends the pause at once. The pause holds register replies and ARP
replies too.

10 Counters and Drops
=====================

The counters of each chip balance at every idle point (Section 11)::

    received = clustered + link_error + link_lost + late + out_of_range
               + overload + buffer_full + reset

received counts every hit word delivered whole to the sorter and every
word discarded before the sorter, whatever its type, because the type of a
discarded word is not trusted. Markers and calibration answers delivered
whole are not counted. The place where each drop is counted is given
below.

============  =======================================  ==========================================
Counter       Counted at                               Unit
============  =======================================  ==========================================
link_error    lane receiver (Section 3.2)              words
link_lost     lane receiver (Section 3.5)              words
late          sorter input (Section 9.2)               hits
out_of_range  sorter input (Sections 9.1, 9.2, 11)     hits
overload      engine and merger (Sections 9.4, 9.5)    hits, per chip
buffer_full   accept point (Section 9.6)               hits, per chip, from chip_hits
clustered     accept point (Section 9.6)               hits, per chip, from chip_hits
reset         where a reset discards data (Sect. 12)   words before the sorter, hits after it
============  =======================================  ==========================================

Every cluster carries its unsaturated hit count per chip beside the record
until the accept point, so seam records and saturated records still
balance per chip. BALANCE bit c shows the balance of chip c from the
counter sweep. It is exact at an idle point and may be clear while hits
are in flight. Records lost after the accept point by a reset of clk_sys
are counted as records reset (module counter 3), and the per-chip
counters do not change.

11 Shutter Frames
=================

A shutter open command raises the shutter line at the next clk_ref edge.
The module time O of that edge is latched, the frame number is incremented, the
degraded state of every chip is cleared, and a marker with reason shutter
open enters the record FIFO before any record of the frame. A shutter close
command lowers the line at the next clk_ref edge at module time T_close. A
hit whose extended time lies at or after T_close is dropped as out_of_range.

The frame drains after the close. Draining ends when 20.5 us (20 us and
the guard) have passed, the release point of every chip that is up has
passed T_close, every engine, the merger and the divider are empty, and a
marker with reason shutter close has entered the record FIFO behind the
last record of the frame. SHUTTER_STATUS bit 4 is set while
the frame drains. The release point passes T_close within 23.5 us, the last
live hits expire within W + 2 ticks (0.43 us at W = 15), and the merger,
divider and accept pipeline take less than 1 us (assumed), so draining
ends within 25 us of the close when the engines and the merger keep up with
the hits that the sorters release after it. This is the minimum reopen gap.
Seam traffic near the close can queue in the merger and add its own time
(25.5 us seen after 42 Mhit/s with 10 % seam photons, 83 us after the
sustained rate). An open
command issued earlier sets bit 1 (open pending) and is carried out when
draining ends, so the next opening marker follows the closing marker. A
host that splits the record stream at the markers therefore gives every
record to its own frame.

A calibration start command is carried out only while the shutter is
closed and no frame drains, and it answers busy otherwise. Calibration
start also answers busy while a calibration runs. It sends eight
calibration pulses 20 us apart and is busy for 160 us from the first, so
busy ends 20 us after the eighth pulse, when MEASURED_DELAY already holds
the result (Section 13). Shutter commands never wait for a chip that is
down or training. A chip that misses the opening edge while it is powered
down rebuilds its offset as described in Section 13.3.

12 Resets
=========

Each clock domain has its own reset, asserted asynchronously and released
through a three-stage synchronizer after its PLL locks. No port accepts a
transfer while the logic behind it is in reset, so every ready output is
low during reset. A crossing FIFO is reset as one unit. A reset on either
side is passed across by handshake, both pointers are cleared, the flags
stay forced until both sides have acknowledged, and the entries discarded
are counted. Counters are never changed by a domain reset. What a reset of
each domain alone does is given below.

==========================  ===========================================================================
Domain                      Effect of its reset alone
==========================  ===========================================================================
clk_word_left or _right     The four chips of that side are down and retrain (Section 3.5). Words held
                            in their lanes and lane FIFOs are counted as received and reset. The side
                            loses its word-clock phase, which is measured again at the next shutter
                            edge or calibration pulse (Section 13).
clk_core                    Every hit held in the sorters, engines, merger and divider is lost and
                            counted as reset for its chip, so that the balance closes. Module time
                            restarts at 0 and an open shutter is closed. The lane FIFOs and the record
                            FIFO reset as units. Discarded lane words count as received and reset,
                            discarded records as records reset.
clk_ref                     The shutter line is forced low and a calibration pulse in progress is cut.
                            An open frame ends as after a close command, with T_close at the first edge
                            of the reset. Module time and the frame events run on through the reset.
                            The forwarded references keep running, because their output cells take
                            constant data.
clk_sys                     Every register except the counters returns to its reset value, which
                            closes an open shutter and clears DATA_ENABLE. The ring is emptied, the
                            packet being sent is cut short and fails its FCS, requests in progress
                            get no reply, and the data sequence restarts at 0. Records lost from the
                            record FIFO, chunk buffers and ring count as records reset. Chip control
                            sends the MODE frame again for every chip whose prbs_request is high. A
                            management frame in progress is cut (interface, Section 6). A received
                            frame whose reading had not ended is read again from its start.
clk_rx0 or clk_rx1          The frame being received on that port is discarded and the receive FIFO
                            resets as a unit. Transmission and a running pause continue.
==========================  ===========================================================================

A loss of lock of PLL A resets clk_word_left, clk_word_right, clk_core and
clk_ref, and a loss of lock of PLL B resets clk_sys. The counter block
counts the hits lost by a clk_core reset as the difference that closes each
chip's balance once every event from before the reset has been counted.

13 Time Alignment
=================

13.1 Method
-----------

Chip c starts its own time when the opening edge, which leaves the device
pin at module time O, reaches it d_c later. Its offset is therefore
O + d_c, with d_c the one-way delay from the shutter pin to the chip, plus
the host trim. The delay is measured as half of a round trip, with both ends
timed in the word clock of the chip's side.

A calibration sends eight pulses 20 us apart on the shutter line, and each
returns through the board loopback into shutter_loop_p of each side. Chip c answers it with a
calibration answer that carries its wait w_c, the time from the pulse's
arrival to the first transmitted bit of the answer. Two arrival times are
taken in the side's word clock, from the word, bit and DELAYF tap at which
the edge arrives:

* L, the rising edge of the pulse at the loopback input,
* A_c, the first bit of the answer at the lane input.

The chip reports its wait truncated to whole fine bins, so half a bin is
added back. The wait is subtracted before halving, and the result is
rounded once to whole fine bins::

    MEASURED_DELAY_c = round((A_c - L - (w_c + 0.5 bin)) / 2)
    offset_c         = O + MEASURED_DELAY_c + OFFSET_TRIM_c

Subtracting the far end's own delay before halving a loopback time follows
*Multiboard trigger link synchronization and diagnostics for the soft X-ray
plasma radiation measurements*, Section 3, equation 6. Without it the
answer's wait for a free word slot, up to one word (125 ns), would add up
to 40 fine bins to the offset. The board loopback delay enters every chip
of a side equally, and OFFSET_TRIM takes up the difference between the
sides.

A lane's trained tap places the answer's bits to within a tap, and A_c is
taken half a bit before the trained sampling instant. The loopback input
has no training pattern, so its DELAYF is searched over the pulses of the
calibration. Every pulse leaves on a clk_ref edge, and the pulses are 800
clk_ref cycles (2400 word-clock cycles) apart, so each one reaches the
loopback input at the same phase of the word clock. The first pulse is
taken at tap 0, and the first bit that sees it is the reference bit. The
other seven each try one tap of a binary search, most significant bit
first, and keep it when the edge is still seen in the reference bit. The
search ends with r, the last tap at which it is, and L is taken r + 0.5 taps
before the sampling instant of the reference bit. The eighth pulse is the
last step of the search and also the measured one, and the answers to it
give A_c and w_c. MEASURED_DELAY therefore changes only after the eighth
answer.

The two arrival times share one word clock, so neither the phase of CLKDIVF
nor the clk_ref crossing enters the result. The loopback also gives the
word-clock phase of module time. A reset of the word clock can move that
phase by whole bits only, so the first shutter edge or calibration pulse
after the reset restores it at bit resolution. A word-clock reset also
clears the search, so a calibration must follow it. Answers are taken for
1152 word-clock cycles (9.6 us) after the eighth pulse. A chip that does not
answer within that time keeps its previous MEASURED_DELAY and valid bit.

A calibration's search starts at its own first pulse. A pulse continues a
search only when it comes 2400 word-clock cycles after the previous one,
within two cycles of slip, and any other pulse starts a new search. A
calibration cut short, for example by a word-clock reset, thus never shares
a search with the next one, and its remaining pulses give no measurement.
The first pulse must be taken at tap 0. When the next calibration begins so
soon after a cut one that the delay may already have left tap 0 for a
trial (up to 2.3 us before a trial pulse is due), that calibration gives no
measurement either, and MEASURED_DELAY keeps its previous value.

13.2 Error budget
-----------------

The error of an offset against the true shutter edge is given below as a
worst-case sum of the terms. Figures marked assumed are not measured and
must be confirmed on the board. The tap is weighed in the arithmetic as
49/3072 fine bin (24.92 ps), against an assumed step of 25 ps, so the weight
error acts on the lane tap t less the loopback tap r. The lane tap lies
between 4 and 123, because a window is at least 8 taps wide, and r is at
most one bit of taps, so t - r lies between -88 and 123 taps. The tap term
is taken at the extremes of the assumed step, 22.5 and 27.5 ps, of which
27.5 ps over 123 taps is the larger.

==========================================================  ==========  ===========
Term                                                        Round trip  Offset
==========================================================  ==========  ===========
edge placement, one tap per edge, 25 ps per tap (assumed)   +/-50 ps    +/-25 ps
tap step 25 ps +/-10 % (assumed), weighed as 24.92 ps       +/-317 ps   +/-159 ps
chip wait in whole fine bins, half a bin added              +/-781 ps   +/-391 ps
forward and return path mismatch, 0.2 ns (assumed)          +/-200 ps   +/-100 ps
loopback mismatch between the sides, 0.2 ns (assumed)       +/-200 ps   +/-100 ps
rounding of the offset to whole fine bins                               +/-781 ps
total                                                                   +/-1556 ps
limit, one fine bin                                                     1562.5 ps
==========================================================  ==========  ===========

The budget closes with 6.5 ps to spare, so the assumed figures must hold.
The tap term may take up to 165.5 ps of offset, which a step between 22.2
and 27.6 ps keeps. The root-sum-square of the terms is 0.90 ns. Tap
nonuniformity of delay lines is discussed in *Towards pico-seconds Time
Digitization in FPGAs*, in its part on nonlinearity and bin-by-bin
calibration.

The edge placement term holds only while the trained tap is the middle of
the lane's eye. A window that the scan cuts short, at tap 0 or where the
pattern started part way through the scan, moves the trained tap off the
middle by up to half the missing part. In the top-level testbench, windows
cut this way give offsets up to about 0.15 fine bin (240 ps) away from half
the round trip, still within one fine bin.

13.3 Offset after a retrain
---------------------------

A chip that was power cycled restarts its time at an unknown point. After
every retrain within a frame, the chip's offset is rebuilt from its first
marker, whose time is that of its first transmitted bit. With A_m the
arrival of that bit in module time, taken from the side's word-clock phase
measured at the shutter opening, the rebuilt offset is::

    offset_c = (A_m - MEASURED_DELAY_c - marker time + OFFSET_TRIM_c) mod 2^18

Within a frame means from the opening until the frame has drained
(Section 11). A chip that was down at the opening and comes up within the
frame is rebuilt the same way. From the moment the chip is up until the
rebuild, its offset is not valid and its hits are dropped as out_of_range.

A_m is timed like the answer of Section 13.1, from the word, bit and lane
tap of the marker's first bit, against the opening edge at the loopback
input. The rebuilt offset therefore carries the difference between the
sides like a calibrated one, and OFFSET_TRIM takes it up. The edge is
placed with the reference bit and the loopback tap r of the last
calibration, and with the reference bit of the opening edge itself when
the word clock was reset after that calibration. The chip truncates
the marker time to whole fine bins, so half a bin is added back, and the
offset is rounded once to whole fine bins. The first marker is the first
one that leaves the disparity hold after the chip is up and is the only
marker completed on its lane since the lane's previous marker left the
hold. A marker that fails this is skipped and the next one is used,
because a marker that the hold discards leaves its arrival time behind.

The chip's wait does not enter, so the budget of Section 13.2 holds with
the wait term replaced by the marker's own rounding to a fine bin (up to
+/-781 ps), and the rebuilt offset is within 2.2 fine bins. The chip stays
marked degraded for the rest of the frame, and its records are flagged by
the rule of Section 9.3. When
the side's word clock was reset after the opening, no phase is valid, and
the chip's hits are dropped as out_of_range until the frame ends.

14 Sizing
=========

14.1 Sum widths
---------------

The largest cluster that the links can deliver within one epoch holds every
hit that the eight chips can send in an epoch plus the disorder bound::

    8 chips x 16 Mhit/s x (409.6 us + 20 us) = 54,989 hits < 2^16

The widths of Section 5.1 follow from this count N = 54,989 with the
largest term of each sum, as given below.

==========  ==================================  ===============  ===============  ======
Field       Largest term                        Largest sum      Limit            Width
==========  ==================================  ===============  ===============  ======
size        1                                   54,989           65,535           16
q           ToT 1023                            5.63 x 10^7      6.71 x 10^7      26
sx          1023 x 2047                         1.152 x 10^11    1.374 x 10^11    37
sy          1023 x 1023                         5.755 x 10^10    6.872 x 10^10    36
st          1023 x (2^18 - 1)                   1.475 x 10^13    1.759 x 10^13    44
chip_hits   1, one chip at 16 Mhit/s, 429.6 us  6,874            65,535           16
==========  ==================================  ===============  ===============  ======

The time term of st stays below 2^18 bins because a cluster never outlives
its epoch. Saturation is therefore out of reach at the link rates and is
kept only as a defence.

14.2 Sorter guard, span and pool
--------------------------------

The guard G covers the largest difference in latency, from the time a word
carries to its arrival at the sorter, between any two words of one chip. A
marker's time is its first transmitted bit and a hit is sent at or after
its ToA, so serialization cancels and only the terms below remain.

===========================================================  ==========
Term                                                         Bound
===========================================================  ==========
board skew between the two lanes of a chip (assumed)         1.0 ns
DELAYF setting, 127 taps x 25 ps (assumed step)              3.2 ns
last bit to clk_core, disparity hold of two words included   400 ns
sorter input shared by two lanes, 2 clk_core cycles          25.0 ns
total                                                        429.2 ns
guard G, 20 coarse ticks                                     500 ns
===========================================================  ==========

The receiver term is the bound of Section 3.3, which covers the
deserializer, the character alignment, the hold and the crossing. The
guard leaves 70.8 ns.

The latency of any word, serialization included, is below 1 us with up to
100 ns of cable (assumed). The release point can thus lag module time by
20 us + G + 1 us + 2 us (the marker interval) = 23.5 us, and a trusted time
can lead it by 1 us, so the span must cover 24.5 us. 1024 buckets of one
coarse tick (25.6 us) leave 1.1 us. A hit stays in the sorter for at most
24.5 us, which at 16 Mhit/s is 392 hits, held in a pool of 512.

14.3 Live-hit store and open-cluster table
------------------------------------------

A hit stays live for at most W + 2 coarse ticks after its own time. At the
link peak of 0.4 hits per tick, the mean number of live hits is given
below.

========  ==============  ===============  =====================
W         Live ticks      Mean live hits   Store of 32 / mean
========  ==============  ===============  =====================
4         6               2.4              13.3
15        17              6.8              4.7
========  ==============  ===============  =====================

Every open cluster holds at least one live hit, so the 32-entry table
never fills before the 32-entry store. More than 32 live hits arise only
when the density of hit times exceeds 32 hits in W + 2 ticks, which the
chip can deliver from its 20 us of disorder in bursts. The engine then
drops whole clusters by the quarantine rule of Section 9.4, counted as
overload, and the other engines are not affected.

The store is a ring in arrival order, so its entries leave from the tail
in time order. Each table row keeps the index of its newest entry, and a
cluster closes when that entry leaves. A hit is compared with one group of
four consecutive entries per cycle, from the group of the tail to the group
of the newest entry. When 30 to 32 live hits wrap the ring into the tail's
own group, every group is compared. L live hits at a random alignment span
(L + 3) / 4 groups on average, and a hit takes two cycles besides its
groups. The capacity at the link peak follows from the table above.

========  =================  ==============  ==========  ================
W         Cycles per hit     Capacity        Ratio       Merges per hit
========  =================  ==============  ==========  ================
4         3.35               23.9 Mhit/s     1.49        0.82
15        4.45               18.0 Mhit/s     1.12        0.27
========  =================  ==============  ==========  ================

The ratio is the capacity over the link peak, which allows five cycles per
hit at 80 MHz. The last column gives the extra merged clusters per hit, at
two cycles each, that the remaining cycles cover. With no live hit to
compare the capacity is 26.7 Mhit/s.

14.4 SDRAM bandwidth
--------------------

The SDRAM is one 16M x 32 SDR device at 125 MHz with CAS latency 3, 4 banks
of 8192 rows of 512 columns. A full row is 2 KB, which is one chunk and one
burst. The cost of a chunk is given below, with the device timing assumed
for a part of the 166 MHz grade.

======================================================  ==============
Item                                                    Cycles (8 ns)
======================================================  ==============
activate and tRCD 18 ns (assumed)                       3
512 data words                                          512
CAS latency (reads)                                     3
write recovery and precharge with tRP 18 ns (assumed)   5
bus turnaround                                          1
total per chunk                                         524
======================================================  ==============

A chunk of 2048 bytes in 524 cycles gives 489 MB/s. Refresh takes 8192
commands per 64 ms, one every 7.8 us, at tRFC 60 ns (8 cycles, assumed),
which is 0.8 %, so the arithmetic gives about 485 MB/s. The requirements
give about 350 MB/s usable, and that external figure is kept as the design
figure, which leaves 135 MB/s of margin for the assumed timing. The
records need 144 MB/s in and 144 MB/s out, 288 MB/s together. A write
waits at most one read chunk and one refresh (4.3 us), which at
144 MB/s is 620 bytes, or 52 records of the 512 that the record FIFO holds.

14.5 Ethernet load
------------------

A full data packet carries 120 records (1440 bytes) and its 16-byte header.
With the UDP, IPv4 and Ethernet headers, the FCS, the preamble and the
inter-frame gap, it takes 1522 bytes on the wire. The 12 M records per
second of the sustained rate make 100,000 packets per second, or
152.2 MB/s, which is 76.1 MB/s and 60.9 % on each of the two ports. Each
port can send 118.3 MB/s of records (125 MB/s x 1440 / 1522), 236.5 MB/s
for both. Markers, about ten per second, do not count.

14.6 Figures kept from the requirements
---------------------------------------

Where the arithmetic differs from a figure of the requirements, the
external figure is kept, as listed below.

======================  ================  ==================================================
Figure                  Kept              Arithmetic
======================  ================  ==================================================
chip link peak          16 Mhit/s         15.99 M words/s with a comma every 256 words
                                          (Section 3.7), 15.49 Mhit/s with markers
port load               about 60 %        60.9 % (Section 14.5)
I/O count               about 160         161 of 205 pins, with the two shutter loopbacks
usable SDRAM rate       about 350 MB/s    485 MB/s from the assumed timing (Section 14.4)
======================  ================  ==================================================

15 Engine-to-Merger Protocol
============================

.. include:: spec_protocol.rst
