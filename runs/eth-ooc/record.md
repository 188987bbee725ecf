# eth-ooc: Ethernet unit out of context

`make eth-ooc` synthesizes eth_unit with `synth_ecp5 -nowidelut` and places and routes it alone with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed 1`, asking 167 MHz of
clk_sys, clk_rx[0] and clk_rx[1] (125 MHz and a third). The target is not met. clk_sys closes at
125 MHz with 0.9 % to spare and stops at 126 MHz. The LUT budget of 5,000 is also missed.

## Runs

Four runs were made, each after a fix of the critical path of the run before.

| Run | Change                                                        | clk_sys    | clk_rx[0]  | clk_rx[1]  | LUTs (LUT4 + 2 CCU2C) |
|-----|---------------------------------------------------------------|------------|------------|------------|-----------------------|
| 1   | first netlist                                                 | 93.89 MHz  | 159.54 MHz | 148.17 MHz | 5,518                 |
| 2   | block RAM outputs registered, header checks off carry chains  | 101.58 MHz | 151.72 MHz | 152.65 MHz | 5,178                 |
| 3   | last-operation flag and frame status registered, frame store  | 94.53 MHz  | 181.36 MHz | 162.87 MHz | 5,320                 |
|     | length read and write pointer registered                      |            |            |            |                       |
| 4   | pause flag and reply start registered                         | 126.17 MHz | 164.96 MHz | 170.94 MHz | 5,327                 |

Run 4 reports:

```
ERROR: Max frequency for clock 'clk_rx[0]': 164.96 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock   'clk_sys': 126.17 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'clk_rx[1]': 170.94 MHz (PASS at 167.00 MHz)
Info: 	        TRELLIS_COMB:    5722/  83640     6%
Info: 	          TRELLIS_FF:    4072/  83640     4%
Info: 	              DP16KD:       8/    208     3%
```

## Causes and fixes

In run 1 the transmit byte select took the block RAM output directly. The clock-to-output delay of a
DP16KD without its output register is 4.26 ns, and the byte mux and CRC select behind it made 10.7 ns.
The RAM words of the transmitter and the frame store are now registered before use. Run 2 then showed
the count compare of the register master (a subtract and a compare behind a four-way metadata mux)
driving the slot states. The last-operation flag is now set one state ahead. The receive side had
the frame status (a 32-bit CRC compare) and a three-input address adder in front of the RAM. Both
were replaced by registers in run 3.

In run 3 the frame-store read side compared the length byte straight from the RAM. After that was
fixed, the pause counter compare fed the frame start and from it the slot states, with 8.5 ns of
routing between the transmitter of port 1 and the request block. The length byte, the pause flag and
the reply start are now registered. The reply start carries its slot index, because the slot offered
can change in the cycle it waits.

The remaining clk_sys path runs from the request-slot RAM output (4.10 ns) through the two-port
select into op_word and op_data, 7.9 ns in all. Registering that RAM output as well would add one
cycle per read of the master. clk_rx[0] misses by 1.2 % on the frame-store write path, which moves
between runs with placement.

## Not done or unchecked

- 167 MHz is not reached on clk_sys (126.17 MHz) or clk_rx[0] (164.96 MHz). No other seed was run.
- The LUT count is 5,327 by yosys (LUT4 plus two per CCU2C), 6.5 % over the budget of 5,000, and
  `test-eth-synth` fails on it. The largest blocks are the two transmitters (about 1,300 each, with the
  header select and the per-frame field latches) and the request block (about 800, of which about 270
  are the metadata select of the reply slot).
- Cross-domain paths were reported by nextpnr but not checked against the bounds of the crossing list.
