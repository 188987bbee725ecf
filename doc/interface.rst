.. ============================================================================
.. interface.rst  --  device pins, register behaviour and ordering
.. ============================================================================

===========================
bretten-ccu Interface
===========================

1 Device Pins
=============

bretten-ccu is seen from outside at its pins, through its registers and in
its UDP packets. Packet and register formats are defined in the
specification (Sections 6 to 8), and the pin numbers and banks in the pin
and bank plan. Every port and its clock at the boundary are listed below.
Lanes 2n and 2n + 1 belong to chip n. Chips 0 to 3 and port 0 sit on the
left side, chips 4 to 7 and port 1 on the right.

========================  ====  ==========  ========================  ==============================================
Port                      Dir   Standard    Clock at the boundary     Function
========================  ====  ==========  ========================  ==============================================
osc_25m                   in    LVCMOS25    own, 25 MHz               reference of PLL A and PLL B
lane_p[15:0]              in    LVDS25      clk_edge of its side      chip lanes, DELAYF then IDDRX2F, on-die
                                                                      100 ohm termination
ref_p[7:0]                out   LVDS25      clk_ref                   forwarded 40 MHz reference, ODDRX1F
shutter_p                 out   LVDS25      clk_ref                   shared shutter and calibration pulse
shutter_loop_p[1:0]       in    LVDS25      clk_edge of its side      board loopback of shutter_p, [0] left,
                                                                      [1] right, DELAYF then IDDRX2F
ctl_sclk                  out   LVCMOS25    clk_sys / 13              serial control clock, 9.62 MHz, SPI mode 0
ctl_mosi                  out   LVCMOS25    clk_sys                   serial data to the chips
ctl_miso                  in    LVCMOS25    clk_sys                   serial data from the selected chip
ctl_sel_n[7:0]            out   LVCMOS25    clk_sys                   chip select, low for one frame
chip_rst_n[7:0]           out   LVCMOS25    clk_sys                   chip reset, low while CHIP_RESET bit c is set
                                                                      or PLL A is unlocked
eth0_txc, eth1_txc        out   LVCMOS25    clk_sys_90                RGMII transmit clock, ODDRX1F
eth<p>_txd[3:0]           out   LVCMOS25    clk_sys                   RGMII transmit data, ODDRX1F
eth<p>_tx_ctl             out   LVCMOS25    clk_sys                   RGMII transmit control, ODDRX1F
eth0_rxc, eth1_rxc        in    LVCMOS25    own, clk_rx0 and clk_rx1  RGMII receive clock on a PCLK pin
eth<p>_rxd[3:0]           in    LVCMOS25    clk_rx<p>                 RGMII receive data, IDDRX1F
eth<p>_rx_ctl             in    LVCMOS25    clk_rx<p>                 RGMII receive control, IDDRX1F
eth<p>_mdc                out   LVCMOS25    clk_sys / 50              management clock, 2.5 MHz
eth<p>_mdio               io    LVCMOS25    clk_sys                   management data
eth<p>_rst_n              out   LVCMOS25    clk_sys                   PHY reset, see Section 2.6
sdram_clk                 out   LVCMOS33    clk_sdram                 SDRAM clock, ODDRX1F, clk_sys inverted and
                                                                      advanced by 0.75 ns
sdram_cke, sdram_cs_n     out   LVCMOS33    clk_sys                   SDRAM command, output registers
sdram_ras_n, sdram_cas_n  out   LVCMOS33    clk_sys                   SDRAM command, output registers
sdram_we_n                out   LVCMOS33    clk_sys                   SDRAM command, output register
sdram_ba[1:0]             out   LVCMOS33    clk_sys                   SDRAM bank address, output registers
sdram_a[12:0]             out   LVCMOS33    clk_sys                   SDRAM address, output registers
sdram_dq[31:0]            io    LVCMOS33    clk_sys                   SDRAM data, output, tristate and input
                                                                      registers in the I/O cell
sdram_dqm[3:0]            out   LVCMOS33    clk_sys                   SDRAM byte masks, output registers
========================  ====  ==========  ========================  ==============================================

2 Interface Timing
==================

Each external interface has the timing budget below. Figures marked
assumed come from no measurement or data sheet of the board and must be
confirmed on it. Every budget must leave a positive margin.

2.1 Chip lanes and loopback
---------------------------

The lanes are mesochronous and need no fixed budget. Training places the
sampling point in the middle of the error-free window of each lane
(specification, Section 3.4), and a window narrower than 8 taps
(0.2 ns at 25 ps per tap, assumed) fails the attempt. The loopback inputs
are timed to one tap by the calibration (specification, Section 13.1).

2.2 Forwarded reference and shutter
-----------------------------------

ref_p and shutter_p leave from output cells clocked by clk_ref. The shutter
edge reaches each chip at its own delay, which the calibration measures, so
the only budget is the error budget of the specification, Section 13.2.

2.3 RGMII transmit
------------------

The data leave on both edges of clk_sys and the clock on clk_sys_90, so the
clock edge at the pins sits 2 ns after each data edge. The PHY is set
without transmit clock delay. The budget is given below.

==================================================  ========  ========
Item                                                Setup     Hold
==================================================  ========  ========
clock edge after data edge, half period 4 ns        2.0 ns    2.0 ns
output skew between pins of one bank (assumed)      -0.2 ns   -0.2 ns
board trace mismatch (assumed)                      -0.1 ns   -0.1 ns
PHY requirement (assumed)                           -1.0 ns   -0.8 ns
margin                                              0.7 ns    0.9 ns
==================================================  ========  ========

2.4 RGMII receive
-----------------

The PHY is set to delay its receive clock, so the data are centred on
eth<p>_rxc at the pins. The data inputs pass DELAYG in zero-hold mode and
are captured by IDDRX1F on the receive clock from its PCLK pin. The budget
is given below.

==================================================  ========  ========
Item                                                Setup     Hold
==================================================  ========  ========
data valid around the clock edge (assumed PHY)      1.2 ns    1.2 ns
board trace mismatch (assumed)                      -0.1 ns   -0.1 ns
input register requirement, zero-hold (assumed)     -1.0 ns   0.0 ns
margin                                              0.1 ns    1.1 ns
==================================================  ========  ========

2.5 SDRAM
---------

One I/O cell has a single clock for its input, output and tristate
registers, so every SDRAM pin is registered on clk_sys in both directions
and no read data cross between clocks. The phase is applied to the
forwarded clock instead. sdram_clk is driven from clk_sdram, which is
clk_sys inverted and advanced by 0.75 ns (146.25 degrees of PLL B), so its
rising edge leaves 3.25 ns after the clk_sys edge that launches a command.
Commands, write data and the clock all leave from I/O cells, and their
clock-to-pin delays cancel except for the skew between pins. The command
and write budget is given below.

==================================================  ========  ========
Item                                                Setup     Hold
==================================================  ========  ========
clock edge after command edge                       3.25 ns   4.75 ns
output skew between pins (assumed)                  -0.3 ns   -0.3 ns
board trace mismatch (assumed)                      -0.1 ns   -0.1 ns
SDRAM tIS and tIH (assumed)                         -1.5 ns   -0.8 ns
margin                                              1.35 ns   3.55 ns
==================================================  ========  ========

At CAS latency 3 the SDRAM drives a word from the clock edge before the one
at which it is due, and holds it past the due edge. With a clock-to-pin
delay of 2.5 to 4.5 ns (assumed), 0.5 ns of trace each way (assumed), tAC
of at most 5.4 ns and tOH of at least 2.5 ns (assumed), the data due at an
SDRAM clock edge are valid at the device pins from 6.15 ns to 9.25 ns after
the clk_sys edge that launched that clock edge. They are captured on the
next clk_sys edge, at 8.0 ns. The read budget is given below.

==================================================  ========  ========
Item                                                Setup     Hold
==================================================  ========  ========
capture edge within the valid window                1.85 ns   1.25 ns
input register requirement (assumed)                -1.0 ns   -0.5 ns
margin                                              0.85 ns   0.75 ns
==================================================  ========  ========

For a READ loaded into the controller at clk_sys edge E, the command leaves
after edge E + 1, and the SDRAM registers it on the clock edge that E + 1
launches. Word 0 is due at the clock edge that E + 4 launches, so it is
captured in the input register at E + 5 and appears on mem_dq_in at E + 6,
where the record path takes it (READ_LATENCY 6 in the record path datasheet,
Section 6.3).

2.6 Serial control and MDIO
---------------------------

ctl_sclk is clk_sys divided by 13 (9.62 MHz, 104 ns), the fastest rate
not above the chips' 10 MHz that clk_sys divides into. ctl_mosi changes on
the falling edge and the chip samples it on the rising edge, which leaves
52 ns against a chip setup of 10 ns (assumed). ctl_miso is driven by the
chip within 20 ns of the falling edge (assumed) and sampled with the
rising edge, which leaves 30 ns after 2 ns of trace. ctl_sel_n is low from
half a period before the first rising edge to half a period after the last,
so a frame takes 17 periods (1.8 us).

eth<p>_mdc is clk_sys divided by 50 (2.5 MHz, 200 ns high and 200 ns
low), and it runs only during a management frame. eth<p>_mdio is driven
200 ns before the rising edge of eth<p>_mdc and held for 200 ns after it.
Read data are sampled 8 ns before the next rising edge, against the 300 ns
from the rising edge in which the PHY drives them. The line must be pulled
up on the board, because it is released between frames and during the
turnaround and data of a read.

eth<p>_rst_n is low while PLL B is unlocked, for 10 ms after it locks, and
while PORT_CONTROL bit 1 is set. The hold is counted in clk_sys from the
lock alone, so a reset of clk_sys does not assert the pins.

3 Register Behaviour
====================

The register fields are defined in the specification, Section 8. The host
reaches them through register requests (specification, Section 7.4), which
the register master in clk_sys executes one operation at a time. An
operation that reaches another domain waits for its handshake, and the
reply is sent only when every operation of the request has finished.

The master answers a bad opcode (0x05) and an unaligned address (0x06)
itself. Every other operation goes to the register bus. The master sets
the address and write data, raises its read or write strobe and holds it
until the acknowledge, and the top turns each strobe into a request of
exactly one clk_sys cycle (bus_read or bus_write). The acknowledge
(bus_ack) returns bus_rdata with bus_status, which carries the status code
of the specification, Section 7.4 (0x00 ok to 0x04 busy from the register
file). A write returns the value of the register after the write. No new
request is issued before the acknowledge. After a clk_sys reset the
register file restores the read-back copy of its settings first, so an
operation that arrives in that time is carried out up to 258 clk_sys
cycles (2.1 us) after the release.

When each access takes effect is given below.

=====================  ==============================================================================
Register               Access
=====================  ==============================================================================
ID, VERSION            constant
SCRATCH                stored, no effect
COMMAND                acts in the order open, close, calibration start, counter clear within one
                       write. Setting both bit 0 and bit 1 answers bad value and does nothing.
                       Calibration start answers busy while the shutter is open or a frame
                       drains, and also while a calibration runs. A write whose calibration
                       start is refused answers busy, and its other bits still act. An open while a frame drains or a clear waits is held (open
                       pending). A close cancels a pending open. An open while open and a close
                       while closed do nothing.
SHUTTER_STATUS         read in clk_sys, up to 4 clk_sys cycles behind the shutter line. Bit 5
                       follows the seam merger's protocol error through sync_bits. The merger
                       holds the error until a reset of clk_core, and a write cannot clear it.
CHIP_RESET             chip_rst_n follows within 2 clk_sys cycles
DOMAIN_RESET           the request is held for 16 clk_sys cycles (one for clk_sys, which its own
                       synchronizer stretches), so clk_ref stays in reset for about 7 to 8 of its
                       cycles, clk_core for 12 to 13, clk_sys for about 4, and the receive and
                       word clocks for 16 or more. Bit 4 resets clk_sys after the reply has left.
BALANCE                set by the counter sweep, exact at an idle point, read through sync_bits
CHIP_SPI               a write while busy answers busy. A frame that names chip register 0x01, read
                       or write, answers bad value and sends nothing, because the training
                       controllers own MODE. The frame waits behind
                       MODE frames already queued.
LANE_ALIGNED to        read through a sync_bits crossing, at most 4 cycles of the source clock
LANE_TAP               and 3 clk_sys cycles old
CLOCK_STATUS           bits 2 and 3 are cleared by writing 1. A loss of lock in the cycle of the
                       clear leaves the bit set.
JOIN_WINDOW,           idle-only. A write while the shutter is open or a frame drains answers busy,
OFFSET_TRIM            so every frame runs with one value
TRAIN_DWELL,           used from the next tap step, so a scan in progress may mix two values
LOSS_ERRORS,
LOSS_SILENCE
PILEUP_THRESHOLD       stored, no effect
MEASURED_DELAY         updated after the eighth answer of a calibration, before SHUTTER_STATUS bit 2
                       clears
DOWN_TIME              set when the chip is declared down, cleared at the shutter opening
CHUNK_TIMEOUT          used from the next chunk
RING_LEVEL, RING_PEAK  updated after every chunk written or read
SDRAM_STATUS           bit 2 is cleared only by a counter clear
network registers      used from the next frame boundary of that port, after the reply to the
                       request that wrote them
MDIO                   a write while busy answers busy. Both ports share one management master, so a
                       write to either MDIO register answers busy while a frame runs on either
                       port. Bit 31 reads 1 from the write until the frame has ended (26.0 us).
                       Bits [15:0] hold the last read on that port, and are valid while bit 31 is
                       clear.
counters               see Section 4
=====================  ==============================================================================

4 Counters
==========

A counter is updated by hardware only. A write to it answers read only. A
LOW read takes a snapshot of the whole 48-bit value at once, and the HIGH
read returns the upper part of that snapshot. The per-chip counters and the
module counters of the accept point (records accepted, records dropped,
markers) are kept in clk_core, and the other counters in clk_sys. A read of
a clk_core counter crosses to clk_core as a request and comes back as a
reply. Events of the word clocks reach the clk_core counters as running
totals of each source, and the counters add the difference from the last
total they took, so a transfer cancelled by a reset of either side is made
up by the next one. The running totals, like the counters, have no reset and
keep their values through a reset of either domain.

A counter clear waits for the idle point of the specification, Section 10,
and then zeroes every counter in one clk_sys cycle. At the idle point no
hit or record event is in flight, so the per-chip and module counters
start from a balanced zero. The port counters keep counting through the
clear, and an event that reaches the counter block in the cycle of the
clear is counted after it, so it reads 1.

5 Requests That Meet
====================

Where two requests can meet on one address or resource, the outcome is
given below.

======================================  =========================================================================
Requests                                Outcome
======================================  =========================================================================
register requests on both ports         Executed one whole request at a time, in the order in which their frames
                                        passed the FCS check. A frame passes its check in the clk_sys cycle
                                        that its receive clock sees, through a Gray-coded count, when the last
                                        FCS byte arrives. Frames of the two ports checked in the same cycle are
                                        taken port 0 first. The order is exact for checks less than 2048
                                        cycles (16.4 us) apart, which covers every frame except those held in
                                        the receive store through a clk_sys reset. Each reply leaves on the
                                        port that received its request.
MDIO on both ports                      One frame at a time. A write to the MDIO register of either port while
                                        a frame runs answers busy and starts nothing.
two writes to one register in one       Executed in order, and the last value stays. Each reply data field
request                                 shows the value after its own operation.
host write and hardware update          Host writes reach only settings. Hardware-updated registers are read
                                        only, except the write-1-to-clear bits of CLOCK_STATUS (Section 3).
counter read and counting               The snapshot holds every event counted before the LOW read. The order
                                        of a read and an event in the same cycle is free, and the next read
                                        shows the event.
counter clear and counting              Per-chip and module counters have no events at the idle point. Port
                                        counters count after the clear (Section 4).
counter clear and shutter open          The open waits until the clear is done.
shutter commands during a retrain       Carried out at once. The training chip receives the edge on the shared
                                        line and counts from it. A chip that is down keeps its degraded state.
calibration during a retrain            Carried out. A chip that does not answer keeps its MEASURED_DELAY and
                                        valid bit.
MODE frames from several chips          Sent one at a time in round-robin order of the chips. Each frame carries
                                        the level of prbs_request at its start, and mode_done toggles after it.
                                        A level that changes twice before its frame is sent gives one frame for
                                        the final level.
CHIP_SPI frame and MODE frames          The host frame joins the round-robin as a ninth requester.
two ports free for one packet           The port after the one served last takes it.
PAUSE during a packet                   The packet is completed, and the pause starts after its last byte and
                                        the inter-frame gap.
PAUSE during a pause                    The new request replaces the remaining time. 0 quanta ends the pause.
register reply during a pause           Held until the pause ends, like every frame of that port.
SDRAM read and write waiting            Alternate chunk by chunk (specification, Section 9.7).
refresh due during a burst              Issued after the burst, within 4.3 us.
record and marker at the accept point   A record enters only with room for itself and a marker. A waiting
                                        marker enters before the next record.
two markers due together                Merged into one, with the later module time and drop count and the
                                        reason bits ORed.
domain reset during a transfer          See Section 6.
======================================  =========================================================================

6 Resets at the Ports
=====================

No port accepts a transfer while the logic behind it is in reset. What is
seen at each interface during and after a reset of each domain alone is
given below. The first access after each reset ends is accepted as stated
in the last column. The effects inside the design are given in the
specification, Section 12.

====================  ===================================================  ================================================
Domain in reset       Seen at the ports                                    First access after the reset ends
====================  ===================================================  ================================================
clk_word_left,        Lanes of that side are ignored. Chips of that side   The first comma after the chip enters data
clk_word_right        are down and retrain, with MODE frames on the        mode starts framing. Registers answer
                      serial bus.                                          throughout.
clk_core              No records enter the ring. shutter_p goes low if     A record of a hit that arrives after the reset
                      the shutter was open. Packets of records already     is accepted. A shutter open is accepted in the
                      accepted continue from the ring.                     first clk_sys cycle after the release, and is
                                                                           carried out once clk_core is out of reset.
clk_ref               shutter_p is low. ref_p keeps toggling.              A calibration or shutter command in the first
                                                                           clk_sys cycle after the release is carried out
                                                                           at the next clk_ref edge.
clk_sys               No frame starts on either port. A frame being sent   A request frame whose FCS completes in the first
                      ends with a bad FCS. SDRAM commands stop with        clk_sys cycle after the release is executed and
                      sdram_cke high and NOP, and the SDRAM is set up      answered with reset values. Data packets resume
                      again after the reset. ctl_sel_n stops high, and     with sequence 0 once DATA_ENABLE is set again.
                      eth<p>_mdc stops low once a high phase in progress   An MDIO write in the first cycle after the
                      has lasted its 200 ns. eth<p>_mdio is released as    release starts its frame.
                      eth<p>_mdc falls, or at once if it is low.
clk_rx0, clk_rx1      Frames received on that port are ignored. Its        A frame whose preamble starts after the release
                      transmit side keeps running.                         is received whole.
====================  ===================================================  ================================================

A reset of clk_sys does not change chip_rst_n for a chip whose CHIP_RESET
bit was clear, because the register returns to 0. A clk_sys reset in the
middle of a MODE frame cuts the frame, and the frame is sent again for
every chip whose prbs_request is high.

A clk_sys reset in the middle of a management frame cuts it, and the line
timing holds across the reset as the specification gives in Section 7.6.
The PHY takes the next clock edges as the rest of that frame, so a cut write
can leave ones in the PHY register it addressed, and a PHY cut in the data
of a read can drive eth<p>_mdio during the first bits of the next preamble.
