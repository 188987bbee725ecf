# xcheck: four-state Icarus run of the whole device

## 1. Run

The whole device (`bretten_ccu` with the I/O ring on the project's own ECP5
models) is simulated in Icarus Verilog 13.0 with four-state values, on an idle
board, for 250 us of simulated time. The command is `make test-device-xcheck`,
which is listed in FULL. The testbench is `tb/xcheck/device_xcheck_tb.sv`, and
the design files are the lint list of the Makefile in its own order.

The board conditions are given in the table below.

| Input                      | Drive                                                  |
|----------------------------|--------------------------------------------------------|
| `osc_25m`                  | 25 MHz square wave                                     |
| `lane_p[15:0]`             | alternating bits at about 480 Mb/s, all lanes in phase |
| `shutter_loop_p`, `ctl_miso` | low                                                  |
| `eth0_rxc`, `eth1_rxc`     | 125 MHz, with `rxd` and `rx_ctl` low (idle receiver)   |
| `eth0_mdio`, `eth1_mdio`   | pull-up, no PHY driver                                 |
| `sdram_dq[31:0]`           | pull-down on every bit, no SDRAM model                 |

The PLL models are compiled with `ECP5_PLL_LOCK_PS` at 10 us instead of their
2 ms default, because a full lock time would take most of the run.

Every control output is sampled on a free 250 ps strobe from the release of its
domain reset onward. A sample that holds X or Z in any bit fails the run, and
the first sample of each pin is reported with its time. The sampled pins are
listed below with the reset that arms them.

| Reset     | Pins                                                                              |
|-----------|-----------------------------------------------------------------------------------|
| `rst_sys` | `sdram_clk`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n` |
|           | `sdram_ba`, `sdram_a`, `sdram_dqm`, `sdram_dq`, DQ output enable (32 tristate registers) |
|           | `eth0_*` and `eth1_*`: `txc`, `txd`, `tx_ctl`, `mdc`, `mdio`, `rst_n`             |
|           | `ctl_sclk`, `ctl_mosi`, `ctl_sel_n`, `chip_rst_n`                                 |
| `rst_ref` | `ref_p[7:0]`, `shutter_p`                                                         |

The bidirectional pins are checked at the pin. A driven X, or an unknown
output enable, resolves to X against the pull, and an undriven pin reads its
pull level.

## 2. Result

The nominal run passed. No control output held X or Z at any of the 959,375
samples taken after `rst_sys` was released at 10.156 us. The wall time of the
target was 236 s and 217 s on two runs, with its three runs side by side and
the nominal run taking nearly all of it. That is over the three minutes allowed for a CI target, so
the target is in FULL.

```
xcheck: resets released at rst_sys 10156000 ps, rst_ref 10190000 ps, rst_core 0, rst_word 00, rst_rx 00
xcheck: 959375 samples, 0 unknown samples, stopped at 250000000 ps
xcheck: activity 9 SDRAM commands, 16 select edges, 19184 ref_p[0] edges, 0 tx_ctl edges
pass nominal run
caught forced sdram_cke
caught undriven oscillator
PASS test-device-xcheck
```

The activity line shows how far the outputs moved off their reset values. The
SDRAM controller left its 200 us initial wait at about 210 us, and the 9
commands other than NOP match its start-up sequence (precharge, two refreshes,
mode register) followed by refreshes every 7.68 us. The commands were counted,
not decoded one by one. The training controllers asked every chip for PRBS-7
over the serial bus (eight frames), and the references ran at 40 MHz.

## 3. Negative cases

The target runs the same build twice more, and each run must fail with the
reason given in the table below.

| Case             | Plusarg          | Expected and seen                                           |
|------------------|------------------|-------------------------------------------------------------|
| Forced unknown   | `+force_unknown` | `FAIL device-xcheck: sdram_cke unknown at 30164250 ps`      |
| No oscillator    | `+no_osc`        | `FAIL device-xcheck: domain reset not released within 40 us` |

In the first case `dut.mem_cke` is forced to X 20 us after the release of
`rst_sys`, and the X is reported at the pin one clk_sys cycle later, after the
command register in the I/O ring. In the second case the PLLs never lock, so
no domain leaves reset and the run fails at its 40 us limit instead of passing
with no samples.

## 4. Not covered

The run holds the board idle, so several output states were never reached and
are not checked by it:

- No Ethernet frame was sent (`tx_ctl` never toggled), because no host request
  or record arrived.
- The SDRAM saw no read or write burst, so the DQ output enable was never
  asserted and the data path was not driven.
- The shutter stayed closed and no calibration pulse was sent.
- The MDIO master is not built, so `eth0_mdc` and `eth1_mdc` are tied low and
  both `mdio` pins are never driven.
- No domain reset was requested after start-up, so the release after a
  single-domain reset was not checked.
- The lanes carried a toggle pattern only, so no link trained and the core
  domains saw no hits.

## 5. Rerun at 8f84aad

`make test-device-xcheck` was run again on the design of commit 8f84aad
with the same bench and board. It passed, with the same sample count, reset
release times and activity as the first run, and both negative cases
failed for their reasons.

```
xcheck wall time 510 s
xcheck: resets released at rst_sys 10156000 ps, rst_ref 10190000 ps, rst_core 0, rst_word 00, rst_rx 00
xcheck: 959375 samples, 0 unknown samples, stopped at 250000000 ps
xcheck: activity 9 SDRAM commands, 16 select edges, 19184 ref_p[0] edges, 0 tx_ctl edges
pass nominal run
caught forced sdram_cke
caught undriven oscillator
PASS test-device-xcheck
```

The wall time of 510 s against 217 to 236 s before was taken at a machine
load of about 14 from other work. The board is still idle, so every item of
section 4 stays unchecked. The MDIO master is now built and its pins are
sampled, but no host request reached the device, so no MDIO access was
made.

## 6. Rerun at 8d36a0b

`make test-device-xcheck` was run on the design of commit 8d36a0b, which
holds the mends of the PHY reset hold, calibration busy, the closing marker,
the merger queue, the offset rebuild and the degraded flag. It passed with
the figures of section 5.

```
xcheck wall time 537 s
xcheck: resets released at rst_sys 10156000 ps, rst_ref 10190000 ps, rst_core 0, rst_word 00, rst_rx 00
xcheck: 959375 samples, 0 unknown samples, stopped at 250000000 ps
xcheck: activity 9 SDRAM commands, 16 select edges, 19184 ref_p[0] edges, 0 tx_ctl edges
pass nominal run
caught forced sdram_cke
caught undriven oscillator
PASS test-device-xcheck
```

The board is still idle, so every item of section 4 stays unchecked.

## 7. Rerun at 4f4e647

`make test-device-xcheck` was run on a clean clone of commit 4f4e647, which
holds the sorters' proof point, OFFSET_TRIM in the rebuilt offset, the MDIO
hold through a clk_sys reset, the engine's idle term and the chunk age. It
passed with the figures of section 5.

```
xcheck wall time 517 s
xcheck: resets released at rst_sys 10156000 ps, rst_ref 10190000 ps, rst_core 0, rst_word 00, rst_rx 00
xcheck: 959375 samples, 0 unknown samples, stopped at 250000000 ps
xcheck: activity 9 SDRAM commands, 16 select edges, 19184 ref_p[0] edges, 0 tx_ctl edges
caught forced sdram_cke
caught undriven oscillator
PASS test-device-xcheck
```

The board is still idle, so every item of section 4 stays unchecked.


## 8. Rerun at d883cb5

`make test-device-xcheck` on a clean clone of d883cb5, which adds the
sorters' re-proof, passed with the figures of section 5.

```
xcheck wall time 338 s
xcheck: 959375 samples, 0 unknown samples, stopped at 250000000 ps
xcheck: activity 9 SDRAM commands, 16 select edges, 19184 ref_p[0] edges, 0 tx_ctl edges
caught forced sdram_cke
caught undriven oscillator
PASS test-device-xcheck
```

The board is still idle, so every item of section 4 stays unchecked.
