# record-ring -- SDRAM read capture, chunk time-out and group ends

The record unit testbench (`make test-record-*`, Verilator 5.046) was run on the record path
before and after each of three mends: the read capture at 072394f (its parent for the failing
run), the chunk time-out at 6d4f089 and the group ends at 103a157, with the tests of 2759744.
Every figure below comes from the test logs in build/unit_b/record/.

## Cause and fix

The SDRAM model drove each read word from its due edge, one clock later than an SDR device at
CAS latency 3, which drives it from the edge before and holds it tOH past the due edge. The
controller's READ_LATENCY of 7 matched the model, not interface 2.5. With the model corrected,
every chunk came back shifted by one word. READ_LATENCY is now 6, so word 0 is taken from the
input register that captured it at E + 5.

The chunk writer closed a chunk CHUNK_TIMEOUT after its first record even while records waited
in the record FIFO. It takes one record every three cycles, so at CHUNK_TIMEOUT 1 a chunk held
at most about 41 records and still cost a full burst. Once reads alternate with writes that is
below the sustained rate, so the FIFO filled while the ring was empty, and a stalled output left
the ring full of short chunks that it read back at a fraction of the port rate. A timed-out
chunk now closes only when no record waits at the FIFO output and no other chunk is in the ring
or being read.

The reader held the last record of a chunk while the ring was not empty, and a chunk counted as
in the ring from its write grant. At low rates the next partial chunk was granted just before
each read ended, so groups ran on towards 120 records. The ring now counts a chunk as complete
only once its write burst has ended, and the reader's rule is unchanged.

## Results

Lines from the logs after the mends:

    short timeout: offered 3333, accepted 3333, dropped 0, out 3333 records and 2 markers, reset 0, ring peak 1
    backlog: 299.2 MB/s over the first 60 us of output
    low rate: groups of 1 4 4 2 1 1 2 3 3 4 6 2 4 2 3 3 3 4 4 5 1 2 records, worst latency 16.89 us, 0 records later than 17.80 us

The targets before and after are listed below.

| Target | Before | After |
|---|---|---|
| test-record-seam-balance, model corrected, READ_LATENCY 7 | 0 of 9768 records out, 91 malformed markers | all out in order (READ_LATENCY 6) |
| test-record-short-timeout | 2187 of 3333 records dropped, ring peak 1 | none dropped, 32 chunks |
| test-record-short-backlog | 1082 of 2000 dropped, 37.2 MB/s | none dropped, 9 chunks, 299.2 MB/s |
| test-record-low-rate | groups of 1, 1, 31, 29, 2; worst wait 30.42 us | groups of 1 to 6; worst wait 16.89 us |

With the time-out mend alone, test-record-low-rate still sent groups of 1, 11, 50 and 2 records
with a worst wait of 23.66 us. A first form of the time-out rule closed a chunk whenever the ring
held no complete chunk. It passed the first two targets but left a worst wait of 24.04 us at the
low rate, because a chunk closed during the previous chunk's write then waited for that chunk's
read while later records piled up behind it. The rule that waits for an idle ring replaced it.

`make test-record-synth` and `make record-ooc` (seed 1, grade 8) at 42fbe4c give 1290 LUTs
(924 LUT4, 183 CCU2C), 1458 flip-flops and 6 EBR, and after routing:

    Info: Max frequency for clock  'clk_sys': 154.92 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock 'clk_core': 103.22 MHz (PASS at 80.00 MHz)

The planted fault of record_reader.sv line 181 (`||` turned into `&&`) was applied by hand to a
copy of 42fbe4c. test-record-short-timeout and test-record-stall-resume each fail on it with one
group that ended while a complete chunk was in the ring. The other record unit targets and the
smoke test pass on it.

`JOBS=2 make test` at 008cce4 passed 94 targets, with the two known failures of the README
(test-regs-synth, test-cluster-ring3), the 19 top-level scenarios among the passes.

## Not checked

Seeds 2 to 4 and grade 7 were not run again. The whole `make plant-check` was not run.

The capture budget is not checked on a routed I/O ring. The low-rate bound is taken from the
burst arithmetic of the datasheet (4.2 us per burst), with 1 us left for refresh and output.
