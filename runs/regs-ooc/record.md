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
  sweep slot of the clk_core store looked up a cycle early.

## Results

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
| 11  | next slot a cycle early                 | RESULT  |          |         |             |             | 7,678 | 4   |

Frequencies are in MHz. Run 10 failed clk_core on the slot lookup in front of
the accumulator multiplexer, which run 11 moves a cycle earlier.

## What is still missed

NOTES
