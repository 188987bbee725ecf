.. ============================================================================
.. divider.rst  --  centroid divider array datasheet
.. ============================================================================

===========================
Centroid Divider Array
===========================

1 Design
========

The centroid divider array (``centroid_divider``) turns the running sums of a
closed cluster into the 96-bit cluster record. One array serves the module in
clk_core. Nine cluster streams enter it, the eight engines on sources 0 to 7
and the seam merger on source 8, and a round-robin arbiter passes one cluster
per cycle into a single pipeline of 19 stages. The record stream leaves with
the chip hit counts beside it, towards the accept point.

All three centroids share the charge sum q as divisor. The pipeline therefore
forms one reciprocal of q per cluster, from a seed table in one EBR and two
Newton steps, and uses it for three quotient estimates. Each estimate is then
made exact by a remainder check, so every centroid is rounded once, half up,
from the full sums::

    x = floor((64 * sx + q) / (2 * q))
    y = floor((64 * sy + q) / (2 * q))
    t = (16 * t_first + floor((32 * st + q) / (2 * q))) mod 2^32

1.1 Ports
---------

The ports are listed below. Every stream transfers when valid and ready are
both high in a clock cycle.

=============  =====  ===============  ==================================================
Port           Dir    Type             Function
=============  =====  ===============  ==================================================
clk            in     logic            clk_core, 80 MHz
rst            in     logic            synchronous reset of the array, active high
in_data[8:0]   in     cluster_t        sums from engines 0 to 7, then the seam merger
in_valid[8:0]  in     logic            cluster offered
in_ready[8:0]  out    logic            cluster taken when valid is high, low in reset
out_data       out    rec_t            record and chip_hits
out_valid      out    logic            record offered, low in reset
out_ready      in     logic            record taken, a low level stalls the pipeline
=============  =====  ===============  ==================================================

Note that an engine's cluster holds hits of its own chip only. The array takes
slot n of chip_hits from engine n and ignores the other seven slots of that
source. The merger's chip_hits pass whole.

1.2 Throughput and latency
--------------------------

The figures below hold with the output ready.

============================  ===============================================
Quantity                      Value
============================  ===============================================
Clusters per cycle            1, from any mix of sources, one source alone too
Rate at 80 MHz                80 M clusters/s against 12 M clusters/s needed
Latency                       out_valid rises 18 cycles after the input transfer
Stall                         out_ready low holds every stage and every grant
============================  ===============================================

2 Fixed-Point Formats
=====================

The floor of a quotient by 2q equals the floor of half the numerator by q, so
each centroid is floor(n / q) with the numerators below. The divisor is
normalized to d = q * 2^(25 - m), where m is the index of the leading one of q,
so d lies in [2^25, 2^26) and u = d / 2^25 lies in [1, 2).

================  ======  ===================================  ===========================
Value             Bits    Definition                           Range
================  ======  ===================================  ===========================
q                 26      charge sum                           1 .. 2^26 - 1
nx                43      32 * sx + floor(q / 2)               below 2^43
ny                42      32 * sy + floor(q / 2)               below 2^42
nt                49      16 * st + floor(q / 2)               below 2^49
d                 26      q * 2^(25 - m)                       2^25 .. 2^26 - 1
seed r0           18      floor(2^28 / (1025 + i)) / 2^18      1/2 .. 1
reciprocal R      28      approximates 2^53 / d from below     2^27 .. 2^28 - 1
x, y quotient     16      floor(n / q), limit 65535            U10.6 module pixels
t offset          23      floor(nt / q), limit 2^23 - 1        U19.4 fine bins
================  ======  ===================================  ===========================

The seed index i is the ten bits of d below its leading one (d[24:15]).

3 Pipeline
==========

Every register of the array sits behind one enable, which is high while the
output register is empty or taken. Each MULT18X18D has registers on its
operands and its product, and wide products are split into 18 x 18 partials
whose sums follow in later stages. The stages are listed below, counted from
the arbiter register.

=======  ==========================================================  ========
Stage    Work                                                        MULT
=======  ==========================================================  ========
0        grant chosen a cycle ahead, sums multiplexed                0
1        leading one of q, numerators, charge and size limits        0
2        overflow tests, coarse numerator shift, seed read (EBR)     0
3        fine numerator shift, seed registered                       0
4        d * r0 as two partials                                      2
5        first error e0 (complement of d * r0 modulo 2^34)           0
6        r0 * e0' and e0' * e0'                                      2
7        r1 = r0 (1 + e0') and the second error e1                   0
8        r1 * e1                                                     1
9        reciprocal R                                                0
10       estimates: x and y one partial each, t four partials        6
11       x, y back products; t partial sums                          4
12       x, y back sum; t estimate                                   0
13       x, y remainder; t back products                             3
14       x, y increment; t back sum                                  0
15       x, y quotient; t remainder                                  0
16       t increment                                                 0
17       t quotient                                                  0
18       limits, t = 16 * t_first + offset, flags, record register   0
=======  ==========================================================  ========

The arbiter grants a cycle ahead from the requests then present, so neither the
data multiplexer nor any ready depends on a valid of the same cycle. A source
that has just moved yields to any other waiting source, and the grant stays
where it is when no other source waits. The grant also follows the requests
while rst is high, so a source that waits through a reset moves in the first
cycle after it.

4 Rounding Proof
================

The proof holds for every q in 1 .. 2^26 - 1 and for every numerator that the
widths of Section 2 allow. It bounds the reciprocal first and the quotient
estimates after it. Every rounding in the datapath truncates, so each value
lies below its exact counterpart and all errors keep one sign.

4.1 Seed
--------

For seed index i, u lies in [1 + i/1024, 1 + (i+1)/1024), and the table holds
the reciprocal of the segment's upper end. Hence r0 <= 1024 / (1025 + i) < 1/u,
and with the truncation to 18 bits the first error is bounded::

    e0 = 1 - u * r0,     0 < e0 < 1/1025 + 2^-17 < 2^-10 + 2^-17

4.2 Newton steps
----------------

Since 0 < e0 < 2^-9.99, the value E = 2^43 * e0 is below 2^34 and is read from
the low 34 bits of d * r0. The complement gives E - 1. Its upper 18 bits form
e0' <= e0 with e0 - e0' <= 2^-27, and the first step is exact::

    r1 = r0 * (1 + e0'),          e1 = 1 - u * r1 = (e0 - e0') + e0 * e0'

so 0 < e1 < 2^-27 + 2^-43 + (2^-10 + 2^-17)^2 < 2^-19.96. The array forms e1
from the low 16 bits of E - 1 and the square e0'^2, which drops the terms
2^-43 and (e0 - e0') * e0', both positive, and truncates to 18 bits. The
estimate e1'' therefore lies below e1 by less than 2^-35.9. The second step
uses r1 truncated to 18 bits (r1h, with r1 - r1h < 2^-18)::

    r2 = r1 + r1h * e1''
    e2 = 1 - u * r2 = (e1 - e1'') + e1 * e1'' + u * (r1 - r1h) * e1''

All three terms are positive, so 0 < e2 < 2^-35.9 + 2^-39.9 + 2^-36.96
< 2^-35.28. R is r2 * 2^28 truncated, which adds less than u * 2^-28 < 2^-27.
The reciprocal error is thus one-sided and small::

    eps = 1 - u * R / 2^28,       0 < eps < 2^-27 + 2^-35.28 < 1.0064 * 2^-27

4.3 Overflow
------------

A quotient reaches 2^k exactly when n >= q * 2^k, that is when
floor(n / 2^k) >= q. The array compares these without rounding, with k = 16
for x and y and k = 23 for t, so the limits of Section 5 are exact. Below the
limit, M = n * 2^(25 - m) = n * d / q stays under 2^k * d.

4.4 Estimates
-------------

Let v = n / q and Q = floor(v). Because R < 2^53 / d and every truncation
lowers the product, each estimate qhat is below v, so qhat <= Q.

For x and y, M < 2^42. The estimate uses the upper 18 bits of M (M truncated by
less than 2^24) and of R (truncated by less than 2^10)::

    qhat = floor(floor(M / 2^24) * floor(R / 2^10) / 2^19)
    qhat > v - v * eps - 2^24 * 2^28 / 2^53 - 2^42 * 2^10 / 2^53 - 1
         > v - 2^-10.99 - 1/2 - 1/2 - 1

so Q - 2 <= qhat <= Q.

For t, M < 2^49. The estimate uses M truncated by less than 2^22 and the whole
of R, as four partial products::

    qhat = floor(floor(M / 2^22) * R / 2^31)
    qhat > v - v * eps - 2^22 * 2^28 / 2^53 - 1 > v - 0.063 - 0.125 - 1

so Q - 1 <= qhat <= Q.

4.5 Remainder correction
------------------------

The remainder r = n - qhat * q lies in [0, 3q) for x and y and in [0, 2q) for t.
Both ranges are inside [0, 2^28) and [0, 2^27), so r is formed exactly from the
low 28 (or 27) bits of n and of qhat * q, and the upper partial of qhat * q is
not needed. The correction adds one for r >= q and, for x and y, one more for
r >= 2q. The result is floor(n / q) exactly, for the tie cases too, where
2q divides 64 * sx + q and the remainder is zero.

4.6 Exhaustive check
--------------------

The check ``divider_check sweep 1`` runs the bit-exact datapath model over every
q from 1 to 2^26 - 1. For each q it tests the reciprocal bound and every width
claim of Sections 4.1 to 4.5, and compares all three quotients with exact
integer division on numerators next to each limit (2^16 - 1 and 2^23 - 1 and
their neighbours), on exact multiples of q, on multiples less one, on half
steps, on random numerators and on the largest numerator of each width. Its
result on the committed design is given below.

===================================  =======================================
Quantity                             Result
===================================  =======================================
Divisors tested                      every q in 1 .. 2^26 - 1
Quotients compared                   4,966,053,784
Errors                               0
Largest reciprocal error eps         1.0006 * 2^-27 (q = 2,096,525)
Bound of Section 4.2                 1.0064 * 2^-27
===================================  =======================================

A copy of the model with the second error halved fails the
same check, which the smoke test asserts.

The RTL itself is run over every q as well (``make divide-sweep-rtl``). The
testbench ``divider_sweep_tb`` feeds one cluster per q, with sums next to a
quotient boundary of x, y and t, and compares each record with exact integer
division. All 67,108,863 records match, in 84 s under Verilator. A seed table
built from the wrong segment end fails this run.

5 Special Cases
===============

The array handles the cases below. The x and y limit matches the reference
model. The time offset limit lies beyond every cluster, because each hit lies
in the epoch of t_first, so st < q * 2^18 and the offset stays below 2^22. A
cluster whose charge sum saturated keeps st <= 2^44 - 1 against
q = 2^26 - 1, and its offset is at most 2^22.

=========================  ========================================================
Case                       Output
=========================  ========================================================
q = 0                      x = y = 16'hFFFF, t = 16 * t_first
x or y at 2^16 or more     16'hFFFF (min(x, 65535) as in the reference model)
t offset at 2^23 or more   offset 2^23 - 1, flag saturated set
q above 65535              charge 65535, flag saturated set
size above 255             size 255, flag saturated set
flags                      passed through, except saturated as above
pile-up flag (bit 5)       cleared in the record stage
=========================  ========================================================

The pile-up flag is cleared where the record flags are assembled. A later
second-moment test will drive that bit in the same place.

6 Resources and Timing
======================

The out-of-context run (``make divide-ooc``) synthesizes the array alone with
the project's yosys settings and places and routes it with nextpnr-ecp5 on the
LFE5U-85F, CABGA381, grade 8, at 80 MHz, seed 1. The figures are given below
against the specification's budget and the 106.7 MHz that leave a third in
hand.

=======================  ==============  ============
Resource                 Used            Budget
=======================  ==============  ============
LUT4                     2,935           3,200
EBR (DP16KD)             1               2
MULT18X18D               18              24
Flip-flops               6,972           not budgeted
Fmax, grade 8            126.4 MHz       106.7 MHz
=======================  ==============  ============

The multiplexer of the nine sums takes about 1,200 LUT4s. Most flip-flops are
the alignment delays of the record fields and of chip_hits, which travel
beside the arithmetic for 17 stages. The worst path is the arbiter's choice of
the next grant. A registered 18 x 18 product takes about 5.5 ns and is never
critical.

nextpnr does not time port paths out of context, while out_ready drives the
enable of every register. The make target therefore also routes the array
inside registers on in_valid, out_ready, in_ready and out_valid
(``tb/divide_smoke/ooc_harness.sv``). The first three rows below share one
netlist, and seeds 2 to 4 and grade 7 were run by hand.

=========================================  ===========
Run                                        Fmax
=========================================  ===========
grade 8, seed 1                            126.4 MHz
grade 8, seeds 2, 3, 4                     131.7, 134.3, 133.4 MHz
grade 7, seed 1                            117.3 MHz
grade 8, seed 1, registered flow control   129.0 MHz
=========================================  ===========

7 Verification
==============

``make test-divide-smoke`` lints the array with Verilator, reads it with yosys
read_slang, runs the exhaustive check of Section 4.6 and the weakened copy,
runs the smoke testbench under Verilator on 5,000 clusters and under Icarus
on 1,500, and runs the RTL sweep on every 4,099th q (Verilator) and every
65,537th q (Icarus). The clusters are directed cases (q = 0, 1, 2, 3, 2^25 - 1, 2^25,
2^26 - 1, ties, the largest sums, the limits) and random ones, with expected
records from exact integer division. The testbench drives the nine sources
with random gaps and output stalls, then measures one record per cycle with
all sources busy and with the merger alone, and resets the array in
mid-traffic with a transfer in the first cycle after the reset. Under Icarus
it also checks that no ready and no out_valid is unknown after the first reset
edge. A vector file
with one wrong expected record (tests/cases) must make it fail.
