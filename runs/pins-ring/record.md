# pins-ring: the fixed pinout through nextpnr and ecppack

The run synthesizes `bretten_ccu_ring_test` (tests/cases/pins), which is
`ccu_io` with a token core that uses every input and drives every output,
with `read_slang` and `synth_ecp5`. It then places and routes it with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1` and the real
`constraints/bretten_ccu.lpf`, without any allow option, and packs the
bitstream with `ecppack`. The command is `make pins-pnr`.

## Result

All 134 ports were placed on their LPF pins, both PLLs at their corners, the
edge clocks on the planned bank clocks, and every I/O cell in the IOLOGIC of
its pin. Every clock met its target after routing, and the bitstream packed.

```
Info: Promoted 'ring.clk_edge[0]' to bank 7 ECLK0.
Info: Promoted 'ring.clk_edge[1]' to bank 2 ECLK1.
Info: Promoted 'ring.clk_edge[1]' to bank 3 ECLK1.
Info: Promoted 'ring.clk_edge[0]' to bank 6 ECLK0.
Info:           TRELLIS_IO:     134/    365    36%
Info:              EHXPLLL:       2/      4    50%
Info:              IOLOGIC:      49/    224    21%
Info:             SIOLOGIC:      57/    141    40%
Info:              CLKDIVF:       2/      4    50%
Info:            ECLKSYNCB:       2/     10    20%
Info:         ECLKBRIDGECS:       1/      2    50%
Info: Max frequency for clock            '$glbnet$clk_word[1]': 160.03 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock            '$glbnet$clk_word[0]': 173.28 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock               '$glbnet$clk_core': 421.94 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_sys': 184.60 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_ref': 502.01 MHz (PASS at 40.00 MHz)
Info: Max frequency for clock '$glbnet$eth0_rxc$TRELLIS_IO_IN': 520.56 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$eth1_rxc$TRELLIS_IO_IN': 641.44 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock  '$glbnet$osc_25m$TRELLIS_IO_IN': 294.72 MHz (PASS at 25.00 MHz)
```

The 49 IOLOGIC cells are the 18 lane and loopback gearboxes with their
DELAYF, the 9 reference and shutter ODDRX1F and the 22 RGMII ODDRX1F and
IDDRX1F. The 57 SIOLOGIC cells are every SDRAM pin. `placement.png` shows the
placement (lanes red, references green, RGMII yellow, SDRAM blue, chip
control orange, clocks and resets purple, token core cyan).

## Runs and fixes

Trial designs settled the clock plan before the ring was written. PLL UR
could not drive a left ECLKSYNCB ("Unable to route edge clock source ... using
dedicated routing"), and the routing graph shows that each side's ECLKSYNCB
inputs reach only the PLLs and PCLK pins of that side. The right edge clock
therefore crosses on ECLKBRIDGECS, which also needs both of its inputs
connected. A data pin with its input register on a capture clock and its
output and tristate registers on clk_sys failed with "IOLOGIC has
conflicting clocks 'sys' and 'cap'", so the SDRAM phase moved to the
forwarded clock (doc/pinout.rst, section 7). yosys-slang passes every
parameter of a blackbox to the cell, local ones included, so the own models
keep their model-only figures in macros.

The first ring run failed timing in the token core, and nextpnr warned that
DRIVE can be set only on 3.3 V pins. The core fed the SDRAM pins and the
right RGMII port from one counter, so the placer stretched it across the
die. Each interface now has its own counter, and DRIVE was removed from the
2.5 V RGMII outputs. The pins did not move.

| Run | Change | clk_sys routed | clk_word_right routed | Warnings |
|---|---|---|---|---|
| 1 | first ring and token core | 103.99 MHz, FAIL | pass | DRIVE on 2.5 V pins |
| 2 | one counter per interface, no DRIVE at 2.5 V | 184.60 MHz, pass | 160.03 MHz, pass | none |

## The faulty LPF copies through the tools

Each faulty copy of tests/cases/pins was also run through nextpnr and
ecppack on the same netlist, to see which faults the tools stop on their
own. The pin check stops on every one of them.

| Copy | nextpnr | ecppack |
|---|---|---|
| bad_bank_voltage | stops, incompatible IO voltages on bank 0 | - |
| bad_no_pin | stops, ctl_miso unconstrained | - |
| bad_unparsed | stops, expected SITE | - |
| bad_pair_side | stops, "No wire found for port SLIP" | - |
| bad_lvds_output | passes | stops, cannot set OUTPUT_LVDS |
| bad_io_type_name | passes | stops, cannot set INPUT_LVDS25 |
| bad_pin_twice | passes | passes |
| bad_clock_pin | passes | passes |
| bad_no_io_type | passes | passes |
| bad_config_bank | passes | passes |

A single-ended output on the N pin of a true LVDS output, a receive clock on
a pin without clock routing, a port left at the default IO type and a port
in the configuration bank all reach a bitstream, so the pin check is needed
beside the tools.

## Not checked

nextpnr printed setup figures only and no hold report, so hold was not
checked in this run. The 240 MHz edge clocks feed IOLOGIC cells alone and
have no timed path. The interface budgets of the chip lanes, RGMII and SDRAM
are not timed by nextpnr at all. One seed was run. The LPF settings
(termination, slew, pull-ups) were checked for legality, not on a board.
