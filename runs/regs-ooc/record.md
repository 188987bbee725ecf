# regs-ooc -- register unit out of context, grade 8

The register unit (ccu_regs) was synthesized alone with yosys (`synth_ecp5
-nowidelut`) and placed and routed out of context with nextpnr-ecp5 on the
LFE5U-85F CABGA381, speed 8, seed 1 (`make regs-ooc`). Every clock was asked a
third above its own frequency: clk_sys 167 MHz, clk_core 107 MHz, clk_ref
53 MHz and both word clocks 160 MHz.

## First run

clk_sys and clk_core failed. The clk_sys path ran from the serial bus
arbiter, whose round-robin index was formed with a modulo of 9 and became a
divider chain. The clk_core path ran from the close time through eight
32-bit release comparisons into the drain state.

    ERROR: Max frequency for clock    'clk_core': 93.92 MHz (FAIL at 107.01 MHz)
    ERROR: Max frequency for clock     'clk_sys': 68.79 MHz (FAIL at 167.00 MHz)

The arbiter now wraps its index with one compare and subtract, and the
release comparisons are registered, so the drain ends one cycle later.

## Second run

Both clocks still fail. The clk_sys path is now the write-back stage of
the counter store: the forwarding compare, the 16-bit total difference and
the 48-bit add in one cycle. The clk_core path is the second Gray decode
stage followed by the 44-bit step check of the module time filter.

    Info: Max frequency for clock 'clk_word[1]': 211.77 MHz (PASS at 160.00 MHz)
    Info: Max frequency for clock 'clk_word[0]': 209.64 MHz (PASS at 160.00 MHz)
    ERROR: Max frequency for clock    'clk_core': 100.47 MHz (FAIL at 107.01 MHz)
    ERROR: Max frequency for clock     'clk_sys': 75.92 MHz (FAIL at 167.00 MHz)
    Info: Max frequency for clock     'clk_ref': 167.56 MHz (PASS at 53.00 MHz)

| Clock       | Target  | First run  | Second run |
|-------------|---------|------------|------------|
| clk_sys     | 167 MHz | 68.8 MHz   | 75.9 MHz   |
| clk_core    | 107 MHz | 93.9 MHz   | 100.5 MHz  |
| clk_ref     | 53 MHz  | 140.4 MHz  | 167.6 MHz  |
| clk_word[0] | 160 MHz | 216.4 MHz  | 209.6 MHz  |
| clk_word[1] | 160 MHz | 229.5 MHz  | 211.8 MHz  |

clk_core meets its own 80 MHz but not the margin. clk_sys misses even its
own 125 MHz. The next steps are a pipeline stage between the total
difference and the 48-bit add of the counter store (with forwarding over
three writes), and a register between the Gray decode and the step check.
Neither was run.

## Size

Synthesis gives 6,398 LUT4, 1,477 CCU2C (9,352 LUTs counted as LUT4 plus
two per CCU2C), 9,728 flip-flops and 2 DP16KD, against a budget of 3,000 LUTs
and 4 EBR (`make test-regs-synth` fails). The largest parts, synthesized one
by one, are the counter store with its 104-way total selector (2,178 LUT4,
260 CCU2C), the register read multiplexer (1,990 LUT4) and the clk_core
event block with the in-flight counts (1,064 LUT4, 152 CCU2C). The
flip-flops are mostly the running totals, the handshake copies and the
taken totals, about 64 per counter source. Only seed 1 was run.
