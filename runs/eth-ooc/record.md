# eth-ooc: Ethernet unit out of context

`make eth-ooc` synthesizes eth_unit with `synth_ecp5 -nowidelut` and places and routes it alone with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context` on seeds 1, 2 and 3 side by side,
asking 167 MHz of clk_sys, clk_rx[0] and clk_rx[1] (125 MHz and a third). `tb/eth/ooc_check.py`
judges the routed figures: seed 1 and at least one other must meet every clock. The receive clocks
meet 167 MHz on every seed of the committed state. clk_sys meets it on one seed of a run but never on
two, so the target is not met. Its best routed figures are 167.36 MHz (run 14, seed 1) and 171.26 MHz (run 15, seed 3).

## First runs

Four runs were made before this round, each after a fix of the critical path of the run before.
All were seed 1.

| Run | Change                                                        | clk_sys    | clk_rx[0]  | clk_rx[1]  | LUTs  |
|-----|---------------------------------------------------------------|------------|------------|------------|-------|
| 1   | first netlist                                                 | 93.89 MHz  | 159.54 MHz | 148.17 MHz | 5,518 |
| 2   | block RAM outputs registered, header checks off carry chains  | 101.58 MHz | 151.72 MHz | 152.65 MHz | 5,178 |
| 3   | last-operation flag and frame status registered, frame store  | 94.53 MHz  | 181.36 MHz | 162.87 MHz | 5,320 |
|     | length read and write pointer registered                      |            |            |            |       |
| 4   | pause flag and reply start registered                         | 126.17 MHz | 164.96 MHz | 170.94 MHz | 5,327 |

LUTs count LUT4 plus two per CCU2C, as `test-eth-synth` does.

## Size

Run 4 was 5,327 LUTs against the estimate of 5,000 for both ports. Serving requests in FCS order
added about 170 (the time stamps, their crossing and the held-request compare), and the MDIO master
about 80. The committed unit takes 4,763 LUTs (3,775 LUT4 and 494 CCU2C), 3,747 flip-flops and 8
EBRs, and packs into 5,209 TRELLIS_COMB. The cuts were these:

- The reply addresses and tag are no longer copied into registers of the request block and then
  into the transmitter. The parser writes the request header words into the slot RAM next to the
  operations, and the transmitter sends them from there through the payload byte lanes. Data frames
  read the port settings directly, since those only change between frames.
- Both block RAMs of the request slots and the record groups are built without read-write collision
  logic (`no_rw_check`), because no read meets a write on one address. This saved 167 LUTs and 229
  flip-flops.
- The transmit byte index is six bits, and the register bus is driven straight from the operation
  words.

## Timing

Every change from run 5 on registers a decision that had reached across blocks or through a carry
chain, or splits a wide select in two. The routed paths spend 4 to 6 ns in routing out of 6 to 8 ns,
because the two ports, the request block and the dispatcher spread over the die, so a path at
167 MHz has room for about four LUT levels. The clk_sys figures per seed are given below.

| Run | Change                                                              | clk_sys, seeds 1 / 2 / 3 | clk_rx[0] worst | clk_rx[1] worst | LUTs  | COMB  | FF    |
|-----|---------------------------------------------------------------------|--------------------------|-----------------|-----------------|-------|-------|-------|
| 4   | start of this round, seed 1 again                                   | 126.17                   | 164.96          | 170.94          | 5,327 | 5,729 | 4,078 |
| 5   | FCS order, reply header in the slot RAM, size cuts                  | 92.16                    | 174.58          | 166.14          | 4,979 | 5,417 | 3,463 |
| 6   | FCS-order decision, frame checks, reply offer, settings enable and  | 123.00 / 115.35 / 119.59 | 167.08          | 175.25          | 4,855 |       |       |
|     | FCS bytes registered                                                |                          |                 |                 |       |       |       |
| 7   | MDIO added, header byte chosen in two steps, RAMs read every cycle  | 124.35 / 122.22 / 129.15 | 181.98          | 181.00          | 4,909 | 5,363 | 3,516 |
| 8   | FCS-order compare in two steps, no collision logic, reply header    | 147.75 / 137.55 / 129.05 | 165.34          | 172.00          | 4,772 | 5,218 | 3,355 |
|     | reads decided a cycle ahead                                         |                          |                 |                 |       |       |       |
| 9   | reply done, receive-store writes and dispatcher space registered    | 143.47 / 142.67 / 151.88 | 177.15          | 182.02          | 4,776 | 5,222 | 3,401 |
| 10  | ends of header, payload and padding flagged a cycle ahead           | 149.32 / 151.38 / 159.72 | 178.00          | 174.43          | 4,755 | 5,205 | 3,411 |
| 11  | parser checksum terms and slot-word decodes, IP checksum terms      | 147.56 / 162.89 / 146.20 | 182.25          | 181.36          | 4,766 | 5,216 | 3,571 |
|     | registered                                                          |                          |                 |                 |       |       |       |
| 12  | FCS-order compare a step of its own, slot events and parser length  | 160.05 / 156.23 / 151.26 | 185.94          | 184.37          | 4,761 | 5,203 | 3,589 |
|     | compares registered                                                 |                          |                 |                 |       |       |       |
| 13  | receive-store output drives one register, parser below-64 flag      | 163.08 / 148.52 / 158.78 | 182.28          | 184.67          | 4,768 | 5,218 | 3,615 |
|     | registered                                                          |                          |                 |                 |       |       |       |
| 14  | header byte chosen from eighths, parser length terms derived ahead  | 167.36 / 163.40 / 166.61 | 182.48          | 183.99          | 4,763 | 5,209 | 3,747 |
| 15  | slot RAM output drives one register shared by master and            | 165.51 / 152.09 / 171.26 | 177.46          | 179.40          | 4,843 | 5,289 | 3,749 |
|     | transmitter, dispatcher target follows the choice                   |                          |                 |                 |       |       |       |
| 16  | group sequence number and marker latched at the frame start         | 163.61 / 161.55 / 164.04 | 182.18          | 194.93          | 4,865 | 5,311 | 3,815 |
| 17  | group size on offer and UDP source port registered ahead of start   | 144.86 / 145.82 / 154.08 | 187.55          | 185.46          | 4,861 | 5,311 | 3,879 |
| 18  | RTL of run 14 restored, the committed state                         | 167.36 / 163.40 / 166.61 | 182.48          | 183.99          | 4,763 | 5,209 | 3,747 |

COMB is TRELLIS_COMB after packing and FF is TRELLIS_FF, both from the nextpnr log. Figures are in
MHz. Run 5 was seed 1 only.

The last runs moved by a few MHz either way from placement alone. Run 14 is the only run in which
the committed seed meets every clock, and the RTL was set back to it after runs 15 to 17. Run 15
fixed the block RAM path that run 14 missed on seed 3, but lost seed 1 to the header select, and
runs 16 and 17 lost more. The figures of the committed state, from its own run, are these:

```
Info: Max frequency for clock 'clk_rx[1]': 186.19 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_rx[0]': 190.66 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'clk_sys': 167.36 MHz (PASS at 167.00 MHz)
build/eth/ooc/pnr_2.log: clk_sys 163.40 MHz, clk_rx[0] 182.48 MHz, clk_rx[1] 192.72 MHz, DP16KD 8, TRELLIS_FF 3747, TRELLIS_COMB 5209
build/eth/ooc/pnr_3.log: clk_sys 166.61 MHz, clk_rx[0] 192.94 MHz, clk_rx[1] 183.99 MHz, DP16KD 8, TRELLIS_FF 3747, TRELLIS_COMB 5209
FAIL eth-ooc: every clock met on 1 of 3 seeds, the committed one among them
```

The paths left at the end of runs 14 to 17 are of four kinds, each 6.0 to 6.9 ns with 4 to 5.4 ns of
routing: the slot RAM and receive-store outputs to their first register (4.26 ns clock-to-output
of a DP16KD without output register, then 1.7 to 1.9 ns of routing), the header byte select of a
transmitter (five to six LUT levels from the byte index and the frame kind), the frame start of a
transmitter, and the dispatcher's accept. The next step would be the DP16KD output register, which
yosys does not infer and which needs the primitive and a model of it, and a header built from a
one-hot byte position.

## Not done or unchecked

- clk_sys reaches 167 MHz on one seed per run at best (167.36 MHz on seed 1 of run 14, 171.26 MHz
  on seed 3 of run 15), never on two, so `make eth-ooc` fails. The receive clocks pass on every seed
  from run 9 on.
- Cross-domain paths were reported by nextpnr but not checked against the bounds of the crossing list.
- The eth_unit figures are out of context. In the whole design the unit shares the die with the
  rest, and its ports are not placed next to their pins.
