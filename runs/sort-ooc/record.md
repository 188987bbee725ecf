# sort-ooc -- one time sorter placed and routed out of context

`make sort-ooc` synthesizes `time_sorter` (CHIP = 0) alone with yosys 0.69 and places and routes
it with nextpnr-ecp5 0.11.1 `--out-of-context` on the LFE5U-85F CABGA381, constrained to 107 MHz,
a third above clk_core. The target uses grade 8 and seed 1. Seeds 2 to 4 and grade 7 were run by
hand from the same netlist with the same options. Every figure below comes from the nextpnr log.

## Cause and fix

The first run, at the specification's sizes (1024 buckets, 512 hits, three EBRs), met 107 MHz on
seed 1 only (120.66 MHz) and failed on seeds 3 and 4 (106.42 and 103.21 MHz). Its critical path ran
from the walk pointer through the 28-bit span compare and the admission decision into the clock
enable of the link RAM. The bucket read, the free-list prefetch and the entry write were then
issued for every hit in the check stage before its admission is known, so the compares end at
flip-flops only.

The next limit was the EBR output itself (4.26 ns clock to output on grade 8, 5.05 ns on grade 7)
feeding the bucket forwarding mux and the clock enable of the list queue. The bucket head is now
registered before use, and the list queue moved into 16 words of LUT RAM so that it no longer
reserves a slot for each walk in flight.

The last step removed the read enables of the three RAMs. yosys built each enable as a hold LUT
behind the EBR output, and that LUT sat on the free-list prefetch path together with three levels
of splice priority. The prefetch result now takes priority over the splices, which never meet it.
The guard against a stale latest time added a term to the admission logic, and grade 7 lost about
8 MHz on the four seeds.

## Results

The steps are listed below (Fmax of the routed design, MHz).

| Step | LUTs | Grade 8, seeds 1 / 2 / 3 / 4 | Grade 7, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| first run | 1223 | 120.66 / 108.53 / 106.42 / 103.21 | 97.11 / 97.84 / - / - |
| admission off RAM controls | 1175 | 119.70 / 116.00 / 116.46 / 114.16 | 97.68 / - / - / - |
| bucket head registered, LUT-RAM queue | 1262 | 122.53 / 127.19 / 124.52 / 121.71 | 104.91 / 105.14 / 106.64 / 103.81 |
| RAM reads without enables | 1295 | 135.98 / 142.09 / 138.43 / 139.98 | 125.09 / 122.99 / 124.42 / 119.01 |
| stale latest-time guard (committed) | 1293 | 131.56 / 127.02 / 136.84 / 145.39 | 113.16 / 115.77 / 113.39 / 117.27 |

Lines from the committed run (grade 8, seed 1):

```
Info: 	              DP16KD:       3/    208     1%
Info: 	          TRELLIS_FF:     830/  83640     0%
Info: 	        TRELLIS_COMB:    1293/  83640     1%
Info: 	        TRELLIS_RAMW:      10/  10455     0%
Info:   clk-to-q  0.40  0.40 Source release_coarse_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  7.60 Source free_second_valid_TRELLIS_FF_Q.CE
Info: Max frequency for clock 'clk': 131.56 MHz (PASS at 107.00 MHz)
```

The critical path now runs from the walk pointer through the span compare and the admission
decision into the free-list state, 7.60 ns. The LUT count includes the 20 cells of the LUT-RAM
queue and stays within the budget of 1,400. Three EBRs are used against a budget of six.

## Not checked

Grade 6 was tried once for information and failed 107 MHz (95.52 MHz). The run times the sorter
alone, with its ports unconstrained, so paths to the lane FIFOs and the engine in the whole design
are not covered, and nextpnr reports no hold analysis for this run.
