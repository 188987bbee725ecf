# regs-ooc -- register unit out of context, grade 8

The register unit (ccu_regs) was synthesized alone with yosys (`synth_ecp5
-nowidelut`) and placed and routed out of context with nextpnr-ecp5 on the
LFE5U-85F CABGA381, speed 8, seed 1 (`make regs-ooc`). Every clock was asked a
third above its own frequency: clk_sys 167 MHz, clk_core 107 MHz, clk_ref
53 MHz and both word clocks 160 MHz. Size is from `make test-regs-synth`,
counted as LUT4 plus two per CCU2C plus four per TRELLIS_DPR16X4, against a
budget of 3,000 LUTs and 4 EBR (DP16KD and PDPW16KD).

## First design

The first two runs timed the first design, which carried every counter source
to clk_sys as a 16-bit running total and folded them there.

    ERROR: Max frequency for clock    'clk_core': 93.92 MHz (FAIL at 107.01 MHz)
    ERROR: Max frequency for clock     'clk_sys': 68.79 MHz (FAIL at 167.00 MHz)

The arbiter then lost its modulo and the release comparisons were
registered. The second run failed on the counter store write-back (forwarding
compare, 16-bit total difference and 48-bit add in one cycle) and on the Gray
decode followed by the 44-bit step check.

    ERROR: Max frequency for clock    'clk_core': 100.47 MHz (FAIL at 107.01 MHz)
    ERROR: Max frequency for clock     'clk_sys': 75.92 MHz (FAIL at 167.00 MHz)

At that point synthesis gave 9,157 LUTs (6,385 LUT4, 1,386 CCU2C) and 2 EBR.
The 104-way total selector of the counter store, the register read
multiplexer and the clk_core event block with its in-flight counts were the
largest parts.

## Restructured counters

The per-chip and record counters now live in a block RAM store in clk_core.
Each source has a take-and-clear delta accumulator, and a sweep visits the
eleven entries of one chip per group, so received, reset and the hits in
flight are formed from deltas of the same visit. The 48-bit add is split
over two cycles and no entry returns within eleven cycles, so the store has
no forwarding. Link and training counts cross as 10-bit running totals on a
crossing without reset. The port and record-path counters have their own
store in clk_sys. Counters are read through one request and reply
handshake. The Gray decode got a register before the step check.

The third run found a multiplier. `chip * 3` in the word-total index became a
MULT18X18D on the clk_core path, and the word clocks missed on the enable of
the 304-bit status copy.

    ERROR: Max frequency for clock 'clk_word[0]': 151.79 MHz (FAIL at 160.00 MHz)
    ERROR: Max frequency for clock    'clk_core': 80.43 MHz (FAIL at 107.01 MHz)
    ERROR: Max frequency for clock     'clk_sys': 84.90 MHz (FAIL at 167.00 MHz)

The fixes that followed, one run each:

* word totals split into per-kind arrays (no multiplier), serial arbiter by
  mask instead of a nine-step rotation, clk_sys store forced into block RAM,
* block RAM output registered once more in the clk_core store (the DP16KD
  output took 4.1 ns), range checks and the command decode registered,
* accepted accumulator dropped (clustered closes the hits in flight), status
  copies split by field so each load enable stays local,
* register outcome and write reply settled in BUS_SELECT, map decoded from a
  7-bit key, range checks written without 32-bit compares,
* the read value registered in a new BUS_PICK state, chip arrays picked by
  address bits,
* address classes and the map key registered with the address, and the next
  sweep slot of the clk_core store looked up a cycle early,
* the serial bus choice registered, and blocked writes decided from
  registered flags,
* the busy levels of the serial bus and MDIO registered before they block a
  write, then the idle level too,
* the clk_sys store picks its taken sum within a group of eight in the cycle
  of the take and between groups one cycle later,
* both network blocks selected in BUS_SELECT and the port in BUS_PICK,
* clear_busy of the clk_sys store taken from a flop (run 17 had failed on
  it), and the clk_core settings split into three copies like the status.

## Results

The design before and after is compared below (run 2 and run 19).

| Figure       | Target    | Before | After |
|--------------|-----------|--------|-------|
| clk_sys      | 167 MHz   | 75.9   | 151.5 |
| clk_core     | 107 MHz   | 100.5  | 137.7 |
| clk_ref      | 53 MHz    | 167.6  | 141.2 |
| clk_word[0]  | 160 MHz   | 209.6  | 219.5 |
| clk_word[1]  | 160 MHz   | 211.8  | 209.0 |
| LUTs         | 3,000     | 9,157  | 7,761 |
| Flip-flops   |           | 9,736  | 9,477 |
| EBR          | 4         | 2      | 4     |

The runs are given below in order.

| Run | Change                                  | clk_sys | clk_core | clk_ref | clk_word[0] | clk_word[1] | LUTs  | EBR |
|-----|-----------------------------------------|---------|----------|---------|-------------|-------------|-------|-----|
| 2   | first design                            | 75.9    | 100.5    | 167.6   | 209.6       | 211.8       | 9,157 | 2   |
| 3   | counters restructured                   | 84.9    | 80.4     | 153.6   | 151.8       | 174.9       | 8,526 | 2   |
| 4   | no multiplier, mask arbiter             | 99.1    | 105.7    | 187.5   | 159.7       | 165.6       | 7,728 | 4   |
| 5   | RAM output registered                   | 110.5   | 107.8    | 146.4   | 143.6       | 137.0       | 7,720 | 4   |
| 6   | outcome early, status split             | 111.5   | 114.9    | 149.2   | 148.9       | 160.4       | 7,671 | 4   |
| 7   | map key, range without compares         | 112.6   | 110.4    | 143.9   | 202.5       | 198.5       | 7,637 | 4   |
| 8   | BUS_PICK                                | 116.6   | 109.3    | 158.7   | 220.9       | 188.4       | 7,619 | 4   |
| 9   | chip arrays by address bits             | 117.6   | 116.4    | 157.1   | 216.9       | 206.5       | 7,646 | 4   |
| 10  | address classes registered at IDLE      | 123.7   | 105.7    | 149.5   | 221.7       | 238.8       | 7,634 | 4   |
| 11  | next slot a cycle early                 | 127.1   | 126.8    | 161.4   | 233.1       | 212.2       | 7,678 | 4   |
| 12  | serial choice registered                | 145.0   | 123.0    | 157.5   | 202.1       | 210.7       | 7,713 | 4   |
| 13  | blocked writes from registered flags    | 127.4   | 126.1    | 161.3   | 226.7       | 216.3       | 7,632 | 4   |
| 14  | busy levels registered                  | 151.5   | 117.7    | 168.4   | 224.1       | 242.2       | 7,608 | 4   |
| 15  | clk_sys store picked in two steps       | 132.2   | 127.4    | 137.3   | 207.2       | 214.2       | 7,704 | 4   |
| 16  | network blocks per port                 | 147.7   | 134.1    | 156.5   | 246.1       | 226.2       | 7,697 | 4   |
| 17  | idle level registered                   | 121.6   | 121.0    | 157.0   | 172.3       | 187.7       | 7,737 | 4   |
| 18  | clk_sys store clear_busy from a flop    | 142.4   | 126.2    | 136.1   | 242.3       | 233.5       | 7,695 | 4   |
| 19  | clk_core settings in three copies       | 151.5   | 137.7    | 141.2   | 219.5       | 209.0       | 7,761 | 4   |

Frequencies are in MHz. Run 10 failed clk_core on the slot lookup in front of
the accumulator multiplexer, which run 11 moved a cycle earlier. From run 11
on, clk_core holds its aim with 10 to 29 % to spare and the word clocks and
clk_ref pass with wide margins. The last run reports:

    Info: Max frequency for clock 'clk_word[1]': 209.03 MHz (PASS at 160.00 MHz)
    Info: Max frequency for clock 'clk_word[0]': 219.54 MHz (PASS at 160.00 MHz)
    Info: Max frequency for clock    'clk_core': 137.70 MHz (PASS at 107.01 MHz)
    Info: Max frequency for clock     'clk_ref': 141.20 MHz (PASS at 53.00 MHz)
    ERROR: Max frequency for clock     'clk_sys': 151.45 MHz (FAIL at 167.00 MHz)

Its clk_sys path runs from the reply crossing through the tag compare and
the counter-done select into the enable of the reply register, 6.60 ns
against 5.99 ns:

    Info:   clk-to-q  0.40  0.40 Source reply_crossing.bridge.read_state_TRELLIS_FF_Q_2.Q
    Info:      setup  0.00  6.60 Source registers.reply_TRELLIS_FF_Q_13.CE

A run 20 registered the counter done and value once more. clk_sys fell to
135.6 MHz on a network readback path (clk_core 123.0, clk_ref 176.5, word
clocks 231.4 and 226.3 MHz, 7,774 LUTs), so the change was taken back and the
committed design is the one of run 19.

## Close after a clk_core reset

A clk_core reset in an open frame lost the closing marker and left the frame
draining for about 430 us. clk_ref timed the close in the count of the frame
(260,704 fine bins in test-top-reset-core), and clk_core compared the
restarted sorter release points with it. shutter_open in clk_core and the
accept point's copy of it were both cleared by the reset, so no falling edge
reached the accept point. shutter_open and that copy now have no reset, so
the frame stays open in clk_core until the close arrives and gets its
closing marker at that time, and the sorters are compared with 0. A probe
bound into time_core for one run of the scenario (not committed) gave these
times:

    probe 409.815 us: rst 0 open 0 closing 0 draining 1 check 1 released 11111111 empty 0 timer 1640 close_time 0
    probe 433.428 us: rst 0 open 0 closing 0 draining 1 check 1 released 11111111 empty 0 timer 0 close_time 0
    probe 473.702 us: rst 0 open 0 closing 0 draining 0 check 1 released 11111111 empty 1 timer 0 close_time 0

The release points pass the close 24.1 us after the reset. pipeline_empty
rises only 64.4 us after it, while the seam merger clears its edge map, so
the drain still ends later than the 25 us of the specification.

The first version cleared the new closing flag in the close branch, which
put the 44-bit step check in front of its reset input (clk_core 119.2 MHz,
run 21). Clearing it on the close alone gave run 22. Both runs are compared
with run 19 below.

| Figure       | Target    | Run 19 | Run 21 | Run 22 |
|--------------|-----------|--------|--------|--------|
| clk_sys      | 167 MHz   | 151.5  | 141.9  | 137.4  |
| clk_core     | 107 MHz   | 137.7  | 119.2  | 122.1  |
| clk_ref      | 53 MHz    | 141.2  | 133.9  | 146.9  |
| clk_word[0]  | 160 MHz   | 219.5  | 226.2  | 218.9  |
| clk_word[1]  | 160 MHz   | 209.0  | 218.3  | 227.8  |
| LUTs         | 3,000     | 7,761  | 7,730  | 7,736  |
| EBR          | 4         | 4      | 4      | 4      |

The clk_core path of run 22 still starts at the Gray decode and now ends on
the enable of record_time, 8.19 ns against 9.35 ns. clk_sys lost 14 MHz
without a change in its own logic, which is within the spread between runs
noted below. Only seed 1 was run. The closing-marker path was checked in
test-top-reset-core, test-top-nominal and the record path tests, and the
clk_ref restart of test-top-reset-ref still fails as before.

## What is still missed

clk_sys misses its aim of 167 MHz by about 10 %. Its best figure is
151.5 MHz (run 14 and the last run), and it met its own 125 MHz in every run
from run 11 except run 17. The remaining paths are spread over the register
file and the counter reply and no longer share one cause. Registering the counter done
(run 20) moved the worst path elsewhere and lost 16 MHz on seed 1. The figure
moves by up to 20 % between runs with small changes, so further stages
should be judged over several seeds. Only seed 1 was run.

The size misses its budget by a factor of about 2.6. Per block, each
synthesized alone with the same flow:

| Block          | LUT4  | CCU2C | LUTs  |
|----------------|-------|-------|-------|
| core_counters  | 1,630 | 641   | 2,912 |
| register_file  | 1,988 | 33    | 2,054 |
| sys_counters   | 460   | 200   | 860   |
| time_core      | 412   | 208   | 828   |
| word_side (x2) | 129   | 60    | 249   |
| time_base      | 127   | 49    | 225   |
| serial_control | 155   | 0     | 155   |

The counters set the floor. Every source takes an event each cycle, and 32
per-chip sources (overload, clustered, buffer_full and reset) and the 18 port
sources take a 16-bit add, so an accumulator cannot be narrower than 16 bits
however fast the sweep runs. With 8 x (4 x 16 + 4 x 9) + 21 x 16 + 3 x 8 =
1,160 accumulator bits, at one LUT per bit for the adder and about 0.7 for
the sweep multiplexer, the accumulators alone need about 1,950 LUTs. The
register read path has about 1,700 readable bits, most of them settings
that must stay in flops as outputs, and costs about 1,000 LUTs as a
multiplexer. The budget of 3,000 LUTs is therefore out of reach while the
hit-count and port-count inputs carry a full 16-bit add per source and
cycle. It would come closer if the record path delivered one chip's
hit count per cycle instead of eight, and if the network and settings
readback moved into a block RAM, which needs a fifth EBR.

Not checked: seeds other than 1, grade 7, the unit inside the full design.

## Size and clk_sys, runs 23 to 28

From run 23 on, every run places and routes seeds 1, 2 and 3
(`make regs-ooc-seeds`), and the size is that of `make test-regs-synth`.
Run 22 was placed again on seeds 2 and 3 to give the starting point. It
reached clk_sys 137.4, 131.0 and 136.9 MHz, so the spread between seeds is
about as large as the gap to the aim.

Most of the read multiplexer held settings that the unit itself had
written. Every setting is now also written to a block RAM copy of 256 words
and read back from there, and the network, trim and map settings left the
multiplexer. The copy has no reset, so the register file rewrites it with
the reset values for 256 cycles after every clk_sys reset while a request
waits. The clk_sys counter store was moved into one EBR (bits [35:0]) and
distributed RAM (bits [47:36]) to free the EBR for the copy. The taken sums
of both counter stores and the lane and chip status arrays are now formed
as an AND-OR over one-hot flops instead of a multiplexer on a binary index,
which saves about a third of each selector.

The clk_sys paths were all in the register file and the counter handshake.
They ran from the bus state and the address through the write check into
the load enables of every setting, from the reply tag into the reply
register, and from the counter clear into every accumulator of the clk_sys
store. The write and its busy check are now decided in BUS_PICK and held in
flops, each setting loads from a target flag and one write flop, the range
checks are compared one by one in BUS_SELECT and picked in BUS_PICK, the
write reply is the data masked by a registered width, the counter done and
the counter clear come from flops, and COMMAND uses the registered idle
level. Run 27 then failed on a bypass that yosys had put around the block
RAM outputs of both counter stores and the settings copy (4.26 ns
clock-to-output plus one LUT). None of these reads can meet the write of
its own word, so the memories carry no_rw_check, which also removed 134
LUTs and 222 flip-flops.

Registering the counter clear exposed a fault of the clk_core store. A
clear taken in the cycle in which a group starts set every pending flag and
cleared the flag of that group in the same cycle, so that chip kept its
counts. The smoke test found it when the clear moved by one cycle (chip 5
read 2,328 after the clear). The clear is now applied after the group
update, so that group is zeroed one pass later.

The runs are given below, with the clk_sys figures of seeds 1, 2 and 3.

| Run | Change                                        | clk_sys (1, 2, 3)     | LUTs  | TRELLIS_COMB |
|-----|-----------------------------------------------|-----------------------|-------|--------------|
| 22  | starting point                                | 137.4, 131.0, 136.9   | 7,736 | 8,442        |
| 23  | settings copy, AND-OR selects, done registered| 141.0, 151.3, 133.8   | 7,086 | 7,808        |
| 24  | clear from a flop, range check in BUS_PICK    | 159.6, 164.2, 156.3   | 7,081 | 7,803        |
| 25  | known and writable decoded with the address   | 162.7, 164.9, 163.4   | 7,044 | 7,766        |
| 26  | one-hot map keys, range checks split          | 161.2, 163.8, 166.2   | 7,061 | 7,783        |
| 27  | no bypass around the RAM outputs              | 149.9, 142.9, 136.5   | 6,927 | 7,649        |
| 28  | write reply by width, commands from flops     | 172.4, 179.2, 174.2   | 6,905 | 7,627        |
| 29  | offset sums and per-chip hit counts unregistered | 177.7, 162.6, 145.2 | 6,922 | 7,644        |
| 30  | status copies load one cycle after arrival    | 185.3, 172.6, 167.1   | 6,941 | 7,663        |
| 31  | clk_sys clear marks from the take ring        | 190.6, 175.4, 188.7   | 6,881 | 7,599        |

Run 28 reports on seed 1:

    Info: Max frequency for clock 'clk_word[1]': 212.27 MHz (PASS at 160.00 MHz)
    Info: Max frequency for clock 'clk_word[0]': 222.87 MHz (PASS at 160.00 MHz)
    Info: Max frequency for clock    'clk_core': 129.27 MHz (PASS at 107.01 MHz)
    Info: Max frequency for clock     'clk_ref': 180.51 MHz (PASS at 53.00 MHz)
    Info: Max frequency for clock     'clk_sys': 172.41 MHz (PASS at 167.00 MHz)

Its worst clk_sys path is now the round-robin choice of the serial bus,
5.80 ns against 5.99 ns:

    Info:   clk-to-q  0.40  0.40 Source serial.serving_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  5.80 Source serial.next_TRELLIS_FF_Q.DI

Run 29 dropped two copies that only repeated other flops. The offset sums
go into their crossing without a register, because the crossing holds
them, and the per-chip hit counts go into their accumulators without an
input register, because the engines, the merger and the accept point drive
them from flops. That saved 640 flip-flops, but clk_sys and clk_word[0]
failed on seeds 2 and 3 on the load enable of the 56-bit tap copy of the
left side, 0.94 ns of logic and over 5 ns of routing to its fanout:

    Info:   clk-to-q  0.40  0.40 Source g_side[0].crossing.tap_status.crossing.bridge.read_state_TRELLIS_FF_Q.Q
    Info:      setup  0.00  6.89 Source g_side[0].crossing.tap_status.crossing.acknowledge_TRELLIS_FF_Q.CE

A status copy now loads one cycle after the word arrives, from a flop, and
acknowledges in the same cycle (run 30). Run 31 removed the decode of the
binary slot number from the clear marks of the clk_sys store. Its worst
clk_sys paths on seeds 1 to 3 end at 5.25, 5.70 and 5.30 ns. The last one
is the block RAM output of the clk_sys store, 4.26 ns clock-to-output, so
that store leaves no more room. On seed 3 clk_word[0] reaches 161.9 MHz on
the source side of the same tap copy, whose load enable is built inside
handshake_xfer. Run 31 reports on seed 1:

    Info: Max frequency for clock 'clk_word[1]': 226.96 MHz (PASS at 160.00 MHz)
    Info: Max frequency for clock 'clk_word[0]': 220.75 MHz (PASS at 160.00 MHz)
    Info: Max frequency for clock    'clk_core': 125.63 MHz (PASS at 107.01 MHz)
    Info: Max frequency for clock     'clk_ref': 169.29 MHz (PASS at 53.00 MHz)
    Info: Max frequency for clock     'clk_sys': 190.55 MHz (PASS at 167.00 MHz)

Run 22 and run 31 are compared below for every seed.

| Figure       | Target  | Run 22, seeds 1, 2, 3  | Run 31, seeds 1, 2, 3  |
|--------------|---------|------------------------|------------------------|
| clk_sys      | 167 MHz | 137.4, 131.0, 136.9    | 190.6, 175.4, 188.7 |
| clk_core     | 107 MHz | 122.1, 122.5, 120.6    | 125.6, 125.9, 124.0 |
| clk_ref      | 53 MHz  | 146.9, 127.3, 147.3    | 169.3, 139.0, 172.7 |
| clk_word[0]  | 160 MHz | 218.9, 223.9, 186.0    | 220.8, 194.3, 161.9 |
| clk_word[1]  | 160 MHz | 227.8, 225.0, 218.7    | 227.0, 177.0, 181.7 |
| LUTs         | 3,000   | 7,736                  | 6,881                  |
| LUT4, CCU2C, DPR16X4 |  | 5,142, 1,297, 0      | 4,259, 1,299, 6        |
| TRELLIS_COMB |         | 8,442                  | 7,599                  |
| Flip-flops   |         | 9,478                  | 8,831                  |
| EBR          | 4       | 4                      | 4                      |

The blocks, each synthesized alone with the same flow, are compared below.

| Block          | Run 22 LUTs | Run 31 LUT4 | Run 31 CCU2C | Run 31 LUTs | Run 31 FFs |
|----------------|-------------|-------------|--------------|-------------|------------|
| core_counters  | 2,912       | 1,421       | 641          | 2,703       | 1,881      |
| register_file  | 2,054       | 1,422       | 37           | 1,496       | 1,306      |
| sys_counters   | 860         | 325         | 198          | 745 (6 DPR16X4) | 1,041  |
| time_core      | 828         | 415         | 208          | 831         | 782        |
| word_side (x2) | 249 each    | 146         | 60           | 266 each    | 1,214 each |
| time_base      | 225         | 127         | 49           | 225         | 197        |
| serial_control | 155         | 155         | 0            | 155         | 108        |

Every clock now meets its aim on all three seeds. The size still misses
its budget by a factor of 2.3, and the floor derived under "What is still
missed" stands. The per-chip hit-count inputs (32 of 16 bits) and the port
inputs (18 of 16 bits) each need a 16-bit accumulator and its share of the
selector, and time_core and time_base, which this work did not change,
take about 1,050 LUTs. Seeds other than 1 to 3, grade 7 and the unit
inside the full design were not run.


## Routed check and rerun at 8f84aad

`make regs-ooc` and `make regs-ooc-seeds` ran nextpnr with `|| true` and
failed only on a FAIL among the last five "Max frequency" lines. nextpnr
prints those lines after placement as well, as estimates, so a run that
stopped before routing passed on them. Both targets now pass the exit
status and the log to scripts/check_routed.py, which needs status 0, a
completed routing and a routed frequency for each of the five clocks.
test-regs-ooc-check feeds it the placement part of the seed 1 log below
(tests/cases/regs_ooc_unrouted.log), and it fails as it must:

    FAIL regs-ooc-unrouted: no completed routing in the log, no routed frequency for clk_sys, ...

Both targets were then run on the RTL of commit 8f84aad, with two seeds
side by side (`REGS_OOC_JOBS=2`). The unit has grown since run 31, and
clk_sys now misses its aim on seeds 1 and 2. Seed 1 of `regs-ooc` and of
`regs-ooc-seeds` gave the same figures.

    routed clock clk_sys          157.21 MHz  target  167.00 MHz  FAIL
    FAIL regs-ooc-seed1: nextpnr exit status 1, clock clk_sys at 157.21 MHz misses 167.00 MHz
    routed clock clk_sys          166.06 MHz  target  167.00 MHz  FAIL
    FAIL regs-ooc-seed2: nextpnr exit status 1, clock clk_sys at 166.06 MHz misses 167.00 MHz
    PASS regs-ooc-seed3

| Figure       | Target  | Run 31, seeds 1, 2, 3  | 8f84aad, seeds 1, 2, 3 |
|--------------|---------|------------------------|------------------------|
| clk_sys      | 167 MHz | 190.6, 175.4, 188.7    | 157.2, 166.1, 173.6 |
| clk_core     | 107 MHz | 125.6, 125.9, 124.0    | 147.0, 144.0, 150.4 |
| clk_ref      | 53 MHz  | 169.3, 139.0, 172.7    | 172.0, 168.4, 155.1 |
| clk_word[0]  | 160 MHz | 220.8, 194.3, 161.9    | 177.2, 233.4, 181.9 |
| clk_word[1]  | 160 MHz | 227.0, 177.0, 181.7    | 188.9, 196.2, 240.3 |
| LUTs (test-regs-synth) | 3,000 | 6,881          | 6,934                  |
| TRELLIS_COMB |         | 7,599                  | 7,652                  |
| Flip-flops   |         | 8,831                  | 8,827                  |
| EBR          | 4       | 4                      | 4                      |

The worst clk_sys paths are the round-robin choice of the serial bus on
seed 1 and the load enable of a time-offset crossing request on seed 2:

    seed 1  serial.serving -> serial.next                           6.36 ns, 4.53 ns routing
    seed 2  g_offset[1].core_offsets.crossing.request (CE)          6.02 ns, 5.27 ns routing

The RTL changes since run 31 are in time_base, time_core, sys_counters and
the common crossing FIFO. Which of them moved clk_sys was not traced, and
no change was made to the unit. Whether the figures of runs 23 to 31 were
routed or placement estimates cannot be told from the record. Grade 7 was
not run.

## Trim in the rebuilt offset

An offset rebuilt after a retrain in a frame left out OFFSET_TRIM, because
clk_core received only the sum MEASURED_DELAY + OFFSET_TRIM. The two values
now cross as separate fields, in four copies of two chips (66 bits each),
and the round of offsets in time_core forms O + term + OFFSET_TRIM, the
term being MEASURED_DELAY or the rebuild delta. The eight 16-bit sums in
clk_sys are gone.

With the selection, the trim and O added in one cycle, the round became the
clk_core critical path and missed the 107 MHz aim on seed 2:

    FAIL regs-ooc-seed2: nextpnr exit status 1, clock clk_core at 102.21 MHz misses 107.01 MHz, ...
    Info:   clk-to-q  0.40  0.40 Source core_time.offset_chip_TRELLIS_FF_Q_2.Q
    Info:      setup  0.00  9.78 Source core_time.chip_offset_TRELLIS_FF_Q_39.M

The round now takes two stages, the term with its trim and then the sum
with O, and offset_valid is set with the second stage. A rebuilt offset is
then in place exactly when the sorter takes its next word, ten cycles after
its report, which test-regs-rebuild-trim checks at every phase of the
round. The worst clk_core path of the two-stage round ends in the first
stage on seed 1:

    Info:   clk-to-q  0.40  0.40 Source core_time.rebuilt_TRELLIS_FF_Q.Q
    Info:      setup  0.00  7.18 Source core_time.offset_term_TRELLIS_FF_Q_17.DI

On seeds 2 and 3 the worst clk_core path is in the counter store again.
The design before the change (commit 7ea3969), the one-stage round and the
two-stage round are compared below. All runs used the same flow with
`--threads 2`.

| Figure       | Target  | 7ea3969, seeds 1, 2, 3 | One stage, seeds 1, 2, 3 | Two stages, seeds 1, 2, 3 |
|--------------|---------|------------------------|--------------------------|---------------------------|
| clk_sys      | 167 MHz | 178.2, 165.3, 163.5    | 164.9, 161.6, 170.4      | 169.5, 181.8, 179.2       |
| clk_core     | 107 MHz | 142.3, 138.3, 131.9    | 120.3, 102.2, 118.1      | 139.4, 134.4, 146.7       |
| clk_ref      | 53 MHz  | 155.0, 157.4, 126.1    | 132.2, 166.8, 126.2      | 150.2, 129.2, 161.1       |
| clk_word[0]  | 160 MHz | 212.0, 202.8, 154.6    | 182.9, 193.6, 261.0      | 256.9, 264.5, 179.0       |
| clk_word[1]  | 160 MHz | 188.9, 211.5, 179.7    | 210.4, 189.1, 244.6      | 253.9, 219.3, 185.3       |
| LUTs (test-regs-synth) | 3,000 | 7,399          | 7,435                    | 7,394                     |
| Flip-flops   |         | 9,131                  | 9,425                    | 9,447                     |
| EBR          | 4       | 4                      | 4                        | 4                         |

Every clock meets its aim on all three seeds with the two-stage round. At
7ea3969 clk_sys missed on seed 2 at the block RAM output of the clk_sys
counter store and on seed 3 at the load enable of the request of an offset
crossing copy, and clk_word[0] missed on seed 3 at the request enable of a
word-side crossing. The offset copies are now half as wide, which may
account for part of the clk_sys gain, but the figures move by several MHz
between seeds, as noted above, and this was not traced further. The worst
clk_sys paths of the two-stage round are in the register file (seeds 1 and
3) and the serial bus choice (seed 2), 5.90, 5.50 and 5.58 ns against
5.99 ns. The size still misses its budget. Grade 7, other seeds and the unit inside
the whole device were not run, and the device was not packed again.

## Seeds 1 to 3 at 4f4e647

`make regs-ooc-seeds` was run on a clean clone of commit 4f4e647, where time_core also keeps
the sorters' unproven start for the chip link degraded flag (lost_from from the proof point less
the join window). Every clock meets its aim on every seed.

| Figure       | Target  | 4f4e647, seeds 1, 2, 3 |
|--------------|---------|------------------------|
| clk_sys      | 167 MHz | 169.49, 183.15, 180.28 |
| clk_core     | 107 MHz | 146.50, 142.84, 141.22 |
| clk_ref      | 53 MHz  | 136.93, 145.75, 141.40 |
| clk_word[0]  | 160 MHz | 187.48, 168.80, 209.51 |
| clk_word[1]  | 160 MHz | 265.39, 230.57, 221.29 |
| LUTs (test-regs-synth) | 3,000 | 7,821          |
| Flip-flops   |         | 9,492                  |
| EBR          | 4       | 4                      |

```
routed clock clk_sys          169.49 MHz  target  167.00 MHz  PASS
routed clock clk_core         146.50 MHz  target  107.01 MHz  PASS
PASS regs-ooc-seeds
```

The size still misses its budget, now by 4,821 LUTs. Grade 7 was not run.


## Seeds 1 to 3 at d883cb5

`make regs-ooc-seeds` was run again on a clean clone of d883cb5. The register
unit's RTL differs from 4f4e647 in one comment of time_core only, and every
clock routes at the figures of 4f4e647 on every seed (clk_sys 169.49, 183.15
and 180.28 MHz).

```
routed clock clk_sys          169.49 MHz  target  167.00 MHz  PASS
PASS regs-ooc-seeds
```

## Grade 7 at d883cb5

`make regs-ooc-seeds SPEED=7` on the same clone meets every aim but that of
clk_sys, which misses 167 MHz on all three seeds while it still clears the
125 MHz of the clock itself by 13 % to 17 %.

| Figure       | Target  | Grade 7, seeds 1, 2, 3 |
|--------------|---------|------------------------|
| clk_sys      | 167 MHz | 146.65, 145.65, 141.60 |
| clk_core     | 107 MHz | 125.94, 124.12, 132.96 |
| clk_ref      | 53 MHz  | 127.80, 125.69, 146.80 |
| clk_word[0]  | 160 MHz | 178.73, 196.12, 196.58 |
| clk_word[1]  | 160 MHz | 180.08, 196.16, 197.67 |

```
routed clock clk_sys          146.65 MHz  target  167.00 MHz  FAIL
FAIL regs-ooc-seeds: seeds 1 2 3
```

The clk_sys paths were not traced for grade 7.

runs/regs-ooc/placement.png shows seed 1 on grade 8 at d883cb5, placed again
with the command of `make regs-ooc` and `--write`, which gave the same
figures (clk_sys 169.49 MHz), and drawn by scripts/placement_png.py with the
groups counters (core_store, sys_store), time (core_time, base, unproven),
registers, sides (g_side) and serial.
