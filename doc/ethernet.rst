.. ============================================================================
.. ethernet.rst  --  Gigabit ports, UDP senders and register requests
.. ============================================================================

===========================
bretten-ccu Ethernet Unit
===========================

1 Design
========

The Ethernet unit (eth_unit) drives the two Gigabit ports. Each port has a
receive path in its own receive clock, a parser and a transmitter in
clk_sys. The two ports share the register master, the request slots and the
dispatcher that hands record groups from the record path to the ports. The
I/O ring turns the byte interface into RGMII, so the unit sees one byte per
cycle in each direction and runs at 1000 Mb/s only.

A received frame is written whole into a frame store in its receive clock,
checked against its FCS there, and read in clk_sys once it is complete. The
parser accepts PAUSE frames, ARP requests and register requests and drops
everything else. A register request is copied into a request slot, executed
on the register bus and answered from the same slot. Data packets carry the
record groups, and every frame leaves with preamble, SFD, FCS and a gap of
12 bytes.

2 Ports
=======

The ports of eth_unit are listed below. Port arrays are indexed by the
Ethernet port p (0 left, 1 right).

========================  ====  ===========  ===============================================
Port                      Dir   Clock        Function
========================  ====  ===========  ===============================================
clk_sys, sys_rst          in                 system clock and its reset
tx_data[p][7:0]           out   clk_sys      transmit byte to the I/O ring
tx_en[p], tx_er[p]        out   clk_sys      transmit enable, transmit error (always 0)
clk_rx[p], rx_rst[p]      in                 receive clock of the PHY and its reset
rx_data[p][7:0]           in    clk_rx[p]    receive byte from the I/O ring
rx_dv[p], rx_er[p]        in    clk_rx[p]    receive data valid and error
out_record[95:0]          in    clk_sys      record from the ring reader
out_last, out_valid       in    clk_sys      last record of a group, record valid
out_ready                 out   clk_sys      record taken, low during sys_rst
port_settings[p]          in    clk_sys      network registers of the port (port_config_t)
reg_addr, reg_wdata       out   clk_sys      register bus address and write data
reg_write, reg_read       out   clk_sys      strobes, held until reg_ack
reg_rdata, reg_status     in    clk_sys      read data and status with reg_ack
reg_ack                   in    clk_sys      one-cycle acknowledge
mdio_start[p]             in    clk_sys      starts a management frame on port p
mdio_command[31:0]        in    clk_sys      MDIO register value, held while busy
mdio_busy[p]              out   clk_sys      a management frame runs on either port
mdio_data[p][15:0]        out   clk_sys      data of the last read on port p
mdio_clock[p]             out   clk_sys      eth<p>_mdc, from a register
mdio_out[p]               out   clk_sys      level driven on eth<p>_mdio, from a register
mdio_enable[p]            out   clk_sys      drives eth<p>_mdio while high, from a register
mdio_in[p]                in    none         eth<p>_mdio at the pin, not synchronized
port_paused[p]            out   clk_sys      PORT_STATUS bit 1
rx_clock_running[p]       out   clk_sys      PORT_STATUS bit 0
requests_idle             out   clk_sys      no request executing and no reply owed
count_*                   out   clk_sys      counter events (Section 8)
========================  ====  ===========  ===============================================

port_config_t holds own_mac, own_ip, data_port, register_port, dest_mac,
dest_ip, dest_port and data_enable, taken from the network registers of the
specification, Section 8.6.

3 Receive
=========

3.1 Frame store
---------------

The receive side waits for a rising rx_dv, skips any number of 0x55 bytes
and starts the frame at 0xD5. Every byte up to the fall of rx_dv enters the
CRC, and rx_er anywhere in the frame marks it bad. The store is one block
RAM of 2048 bytes per port. Each frame takes a two-byte head (good,
truncated, stored length) and at most 768 bytes, which holds the longest
register request (570 bytes) with room to spare. A longer frame is still
checked and counted, but only its first 768 bytes are stored and it is not
parsed.

A frame start needs 770 free bytes. The store then holds the frame being
parsed and the frame being received, because the parser reads one byte per
clk_sys cycle and every frame on the wire is followed by at least 20 idle
byte times.

3.2 Crossing
------------

The receive side advances its committed pointer after the head is written,
and clk_sys advances its consumed pointer after the last byte of a frame
has been read. Each pointer crosses as a running value through a
handshake_xfer, which is offered again after every transfer. A transfer
cancelled by a reset on either side is replaced by the next one, so the
pointers never need a joint reset. Neither pointer has a reset. A reset on
either side only rewinds its own working pointer to the last frame
boundary, so the other side never sees a pointer move backwards. The RAM is
read only after the committed pointer has passed the two flops of the
handshake.

3.3 Accepted frames
-------------------

A frame is used only when its FCS is good and it was not truncated. The
frames that are used are listed below. Every other frame is dropped after
it has been counted.

==============  =======================================  =======================================
Frame           Conditions                               Action
==============  =======================================  =======================================
PAUSE           type 0x8808, opcode 0x0001, to           pause time set to quanta x 64 cycles
                01-80-C2-00-00-01 or own MAC
ARP request     type 0x0806, fields 1, 0x0800, 6, 4,     ARP reply pending with the sender's MAC
                operation 1, target IP own IP, to        and IP (a newer request replaces it)
                broadcast or own MAC
register        to own MAC, IPv4 with header length 5,   copied to a free slot and committed
request         no fragment, header checksum good,       when well formed, counted as malformed
                protocol 17, to own IP, to the           otherwise
                register port, UDP length equal to the
                IP length less 20, UDP checksum good
                or 0
==============  =======================================  =======================================

The IPv4 header checksum is checked, which the specification leaves open.
A register request with a bad UDP or IP checksum is dropped without being
counted as malformed, because its content cannot be trusted.

4 Register Requests
===================

4.1 Slots
---------

Each port has two request slots in one block RAM of 256 words. A slot holds
the operations of one request as two words each ({opcode, status,
address} and data), and the reply is built in place. The source MAC, IP
address, UDP port, tag and count of the request are kept in registers
beside the slot. The parser writes the operations into a free slot while
the frame arrives and commits the slot only when the request is well
formed. A request that finds both slots of its port busy is dropped without
a reply, and the host repeats it.

A slot passes through the states free, queued, executing, reply and send.
Committed slots enter one arrival list for both ports, with port 0 first
when both commit in one cycle. The register master takes the slots in that
order and executes every operation of a request before it takes the next.

4.2 Operations
--------------

The master reads an operation, checks it, accesses the bus and writes the
status and data back into the slot. The checks made before the bus are
listed below.

==================================  =======  =======
Case                                Status   Data
==================================  =======  =======
opcode neither 0x01 nor 0x02        0x05     0
address not a multiple of 4         0x06     0
otherwise                           bus      bus
==================================  =======  =======

On the bus the master sets reg_addr and reg_wdata and raises reg_read or
reg_write. The strobe stays high until reg_ack, which the register file
raises for one cycle together with reg_rdata and reg_status, and it is
lowered in the next cycle. The register file supplies the status codes
0x00 to 0x04 of the specification, Section 7.4, and for a write the value
of the register after it. An operation takes 7 clk_sys cycles plus the bus
time, so a request of 64 operations with a two-cycle bus takes about 600
cycles (4.8 us).

4.3 Order
---------

Requests of both ports are executed in the order in which their frames
passed the FCS check.

5 Transmit
==========

5.1 Frames
----------

A port starts a frame only while it is not paused. Register replies come
first, ARP replies next and data packets last. A frame in progress is
always completed. The fixed header fields of the frames sent are listed
below.

=====================  =====================================================
Field                  Value
=====================  =====================================================
IPv4                   version 4, header length 5, TOS 0, identification 0,
                       flags DF, TTL 64, protocol 17
UDP checksum           0
data packet            from the data port to dest_mac, dest_ip, dest_port
register reply         from the register port to the source MAC, IP address
                       and UDP port of the request
ARP reply              operation 2, own MAC and IP as sender
=====================  =====================================================

Frames shorter than 60 bytes (ARP replies and replies of one operation) are
padded with zeros before the FCS. Each frame is followed by at least 12
clk_sys cycles with tx_en low.

5.2 Pause
---------

A PAUSE frame loads the pause time with its quanta times 64 cycles and
replaces any time left. The time runs down only while the transmitter is
idle, so a PAUSE that arrives during a frame starts after that frame and
its gap. port_paused is high while time is left.

6 Record Groups
===============

Each port holds two group buffers of 512 words in two block RAMs, so it
takes a group while it sends another. A port is free when its next buffer
is empty, data_enable is set and it is not paused. The dispatcher takes the
first record of a group only when a port is free, gives the group to the
port after the one served last when both are free, and writes every record
as three words. The group then stays with that port until its last record,
even if the port is paused meanwhile. A group is closed at out_last or at
120 records. The sequence number counts groups from 0 after sys_rst, and
the marker flag is set when a record of the group has size 0.

A group that a port has taken is sent even when data_enable is cleared
later, because no record is dropped after the accept point.

7 Settings
==========

Each port uses a copy of its port_settings. The copy is updated in a cycle
in which that port sends no frame, its parser is between frames and
requests_idle is high. A new address is therefore used from the next frame
boundary, and the reply to the request that wrote it still leaves with the
old one.

8 Counter Events
================

The counter events are single-cycle outputs in clk_sys, one per port, as
listed below. The specification, Section 8.7, gives the counters they feed.

======================  =====  ================================================
Output                  k      Event
======================  =====  ================================================
count_data_packets      0      data packet sent, after its gap
count_records           1      records of that packet (1 to 120), same cycle
count_frames_good       2      frame with a good FCS, parsed or not
count_fcs_errors        3      frame with a bad FCS or rx_er
count_pause_frames      4      PAUSE frame accepted
count_pause_quanta      5      quanta of that PAUSE frame, same cycle
count_requests          6      well-formed request executed
count_malformed         7      request discarded as malformed
count_arp_replies       8      ARP reply sent
======================  =====  ================================================

9 Resets
========

The effect of each reset alone is given below.

============  ===========================================================================
Reset         Effect
============  ===========================================================================
sys_rst       tx_en and out_ready fall at once, so a frame being sent is cut short and
              fails its FCS. Slots, the arrival list, the pause time, ARP and group
              buffers are cleared and the sequence restarts at 0. Frames already in the
              frame store are parsed after the reset, starting again at the frame that
              was being parsed. A management frame is cut. A high phase of mdio_clock
              runs on to its 25 cycles, and mdio_out and mdio_enable keep their value
              until it ends, so mdio_enable falls with mdio_clock, or at once if
              mdio_clock is low.
rx_rst[p]     The frame being received is discarded and the receive side waits for the
              next rising rx_dv. Frames already committed are kept. Transmission and a
              running pause continue.
============  ===========================================================================

A frame whose carrier rises in the first cycle after rx_rst is released is
received whole, and a request that completes during sys_rst is executed
once clk_sys leaves reset.

10 Resources and Timing
=======================

The figures from yosys synthesis and the out-of-context run of nextpnr are
given in the run record of the Ethernet unit. The unit uses 8 of its 12
block RAMs: per port one for the frame store, one for the request slots and
two for the group buffers.
