#!/usr/bin/env python3
# ============================================================================
# make_cases.py  --  directed model unit cases and their expected results
# ============================================================================
import argparse
import contextlib
import filecmp
import io
import os
import shutil
import sys
import tempfile
from fractions import Fraction

from case_oracle import (Case, Rng, calibration_word, chip_pixel, fields, host_unwrap, round_half_up,
                         FLAG_SEAM, FLAG_DEGRADED, FLAG_SPLIT, FLAG_SATURATED, EPOCH_BINS)

COMMAND = "model/tests/make_cases.py"
CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases",
                         "model_unit")


def record_with(case, hit):
    return fields(hit.record) if hasattr(hit, "record") else {}


def members_of(case, hit):
    return getattr(hit, "members", [])


# ============================================================================
# Rounding ties
# ============================================================================
def tie_sums(hits):
    q = sum(tot for _, _, _, tot in hits)
    t_first = min(time for _, _, time, _ in hits)
    sx = sum(tot * (2 * x + 1) for x, _, _, tot in hits)
    sy = sum(tot * (2 * y + 1) for _, y, _, tot in hits)
    st = sum(tot * (time - t_first) for _, _, time, tot in hits)
    return q, sx, sy, st


def find_ties(rng):
    """Shapes inside a 2 x 2 block, found by search, whose x, y or t is an exact half."""
    found = {"x": [], "y": [], "t": []}
    while min(len(shapes) for shapes in found.values()) < 2:
        hits = [(rng.below(2), rng.below(2), rng.below(41), rng.between(1, 60))
                for _ in range(rng.between(3, 5))]
        q, sx, sy, st = tie_sums(hits)
        if (64 * sx + q) % (2 * q) == 0 and len(found["x"]) < 2:
            found["x"].append(hits)
        elif (64 * sy + q) % (2 * q) == 0 and len(found["y"]) < 2:
            found["y"].append(hits)
        elif (32 * st + q) % (2 * q) == 0 and len(found["t"]) < 2:
            found["t"].append(hits)
    return found


def expect_half_up(case, hit, axis, exact):
    """exact is the centroid in output units; it must lie on .5 and round up."""
    assert exact.denominator == 2, (case.name, axis, exact)
    case.expect("%s tie at %s rounds half up to %d" % (axis, exact, exact + Fraction(1, 2)),
                lambda c: record_with(c, hit)[axis] == round_half_up(exact))


def rounding_case():
    case = Case("rounding", "rounding ties of x, y and t, each rounded once and half up")
    case.frame(4096, 4096 + 70000)
    time = 8000

    # x ties from horizontal pairs, q = 128, the lighter hit odd
    for x0, y0, b in ((100, 50, 1), (700, 300, 3), (300, 10, 63), (900, 400, 127)):
        first = case.hit(x0, y0, time, 128 - b)
        case.hit(x0 + 1, y0, time, b)
        expect_half_up(case, first, "x", Fraction(64 * x0 + 32) + Fraction(b, 2))
        case.expect("x of the pair at %d is %d" % (x0, 64 * x0 + 32 + (b + 1) // 2),
                    lambda c, first=first, value=64 * x0 + 32 + (b + 1) // 2:
                    record_with(c, first)["x"] == value)
        time += 1500

    # y ties from vertical pairs
    for x0, y0, b in ((40, 20, 1), (600, 260, 5), (1000, 100, 63)):
        first = case.hit(x0, y0, time, 128 - b)
        case.hit(x0, y0 + 1, time, b)
        expect_half_up(case, first, "y", Fraction(64 * y0 + 32) + Fraction(b, 2))
        time += 1500

    # t ties, q = 32, later hit odd and an odd number of bins later
    for a, b, delay, fraction in ((31, 1, 1, 1), (29, 3, 5, 8), (1, 31, 3, 47)):
        first = case.hit(200, 200, time, a)
        case.hit(201, 200, time + delay, b)
        expect_half_up(case, first, "t", Fraction(16 * time) + Fraction(16 * b * delay, a + b))
        case.expect("t of the pair at %d is 16 t_first + %d" % (time, fraction),
                    lambda c, first=first, value=16 * time + fraction:
                    record_with(c, first)["t"] == value)
        time += 1500

    # x, y and t ties at once, diagonal pairs four bins apart
    for x0, y0, b in ((500, 100, 1), (520, 450, 3)):
        first = case.hit(x0, y0, time, 128 - b)
        case.hit(x0 + 1, y0 + 1, time + 4, b)
        for axis, base in (("x", 64 * x0 + 32), ("y", 64 * y0 + 32)):
            expect_half_up(case, first, axis, Fraction(base) + Fraction(b, 2))
        expect_half_up(case, first, "t", Fraction(16 * time) + Fraction(16 * 4 * b, 128))
        time += 1500

    # multi-hit ties from the search
    found = find_ties(Rng(0x5eed))
    places = iter(((60, 60), (400, 200), (800, 30), (150, 300), (650, 480), (960, 250)))
    for axis in ("x", "y", "t"):
        for shape in found[axis]:
            x0, y0 = next(places)
            hits = [case.hit(x0 + dx, y0 + dy, time + delay, tot) for dx, dy, delay, tot in shape]
            q, sx, sy, st = tie_sums([(h.x, h.y, h.time, h.tot) for h in hits])
            exact = {"x": Fraction(32 * sx, q), "y": Fraction(32 * sy, q),
                     "t": Fraction(16 * min(h.time for h in hits)) + Fraction(16 * st, q)}[axis]
            expect_half_up(case, hits[0], axis, exact)
            case.expect("multi-hit tie is one cluster",
                        lambda c, hits=hits: len(members_of(c, hits[0])) == len(hits))
            time += 1500
    return case


# ============================================================================
# Charge zero
# ============================================================================
def charge_zero_case():
    case = Case("charge_zero", "clusters whose hits carry ToT 0, so q = 0")
    case.frame(2048, 2048 + 30000)

    single = case.hit(100, 100, 6000, 0)
    case.expect("single ToT 0 hit gives x = y = 0xFFFF, t = 16 t_first",
                lambda c: record_with(c, single) == {"x": 0xFFFF, "y": 0xFFFF, "t": 16 * 6000,
                                                     "charge": 0, "size": 1, "flags": 0})

    triple = [case.hit(200, 100, 8003, 0), case.hit(201, 100, 8010, 0), case.hit(201, 101, 8030, 0)]
    case.expect("three ToT 0 hits: size 3, t = 16 t_first",
                lambda c: record_with(c, triple[2]) == {"x": 0xFFFF, "y": 0xFFFF, "t": 16 * 8003,
                                                        "charge": 0, "size": 3, "flags": 0})

    # a ToT 0 hit is the only link between two charged hits
    left = case.hit(300, 200, 10000, 10)
    case.hit(301, 200, 10040, 0)
    right = case.hit(302, 200, 10080, 30)
    case.expect("ToT 0 hit joins two charged hits into one record",
                lambda c: record_with(c, left)["size"] == 3 and left.record == right.record)
    case.expect("zero-charge bridge has x from the charged hits only",
                lambda c: record_with(c, left)["x"] == (64 * (10 * 601 + 30 * 605) + 40) // 80)

    # the earliest hit carries no charge
    early = case.hit(400, 300, 12000, 0)
    case.hit(401, 300, 12009, 7)
    case.expect("t_first taken from the ToT 0 hit, x from the charged one",
                lambda c: record_with(c, early) == {"x": 64 * 401 + 32, "y": 64 * 300 + 32,
                                                    "t": 16 * 12009, "charge": 7, "size": 2,
                                                    "flags": 0})

    # across a seam on rotated chips
    seam = case.hit(511, 400, 14000, 0)
    case.hit(512, 400, 14020, 0)
    case.expect("ToT 0 seam cluster is one record with the seam flag",
                lambda c: record_with(c, seam) == {"x": 0xFFFF, "y": 0xFFFF, "t": 16 * 14000,
                                                   "charge": 0, "size": 2, "flags": FLAG_SEAM})
    return case


# ============================================================================
# Chip time wrap
# ============================================================================
def chip_wrap_case():
    case = Case("chip_wrap", "chip time wrap of the 14-bit coarse ToA, extension across 409.6 us")
    open_time = 1024
    wraps = {1: 30000, 2: 60000, 4: 90000, 5: 90600}
    offsets = {chip: open_time + 40 + 37 * chip for chip in range(8)}
    offsets.update(wraps)
    case.frame(open_time, open_time + (1 << 18) + 24000, offsets)

    # straddling the wrap of chip 1
    block = [case.chip_hit(1, 10 + dx, 20 + dy, 30000 + delay, tot)
             for dx, dy, delay, tot in ((0, 0, -20, 40), (1, 0, -5, 25), (0, 1, 0, 60),
                                        (1, 1, 10, 33), (2, 1, 40, 12))]
    case.expect("cluster across the chip 1 wrap is one record",
                lambda c: len(members_of(c, block[0])) == 5)

    # last and first chip time of the period, one sent 20 us late
    last = case.chip_hit(2, 100, 100, 59999, 50, send=59999 + 12800)
    case.chip_hit(2, 101, 100, 60000, 70)
    case.chip_hit(2, 101, 101, 60005, 20)
    case.expect("last and first chip times of a period join",
                lambda c: len(members_of(c, last)) == 3)

    # ToA before the wrap, sent after it
    case.chip_hit(1, 200, 50, 29000, 44, send=29000 + 12800)
    case.chip_hit(1, 201, 50, 29010, 44, send=29010 + 12000)

    # seam cluster over chips that wrap 600 bins apart
    seam = [case.chip_hit(4, 0, 211, 89990, 30), case.chip_hit(5, 255, 211, 90005, 30),
            case.chip_hit(4, 0, 210, 90020, 30)]
    case.expect("seam cluster across two wraps has the seam flag",
                lambda c: len(members_of(c, seam[0])) == 3
                and record_with(c, seam[0])["flags"] == FLAG_SEAM)

    # one pixel and one chip time, a whole period apart
    early = case.chip_hit(0, 77, 88, 5000, 100)
    late = case.chip_hit(0, 77, 88, 5000 + (1 << 18), 100)
    case.expect("equal chip times a period apart stay two records",
                lambda c: record_with(c, early)["t"] == 16 * 5000
                and record_with(c, late)["t"] == 16 * (5000 + (1 << 18)))

    # the wrap of chip 0 near the end of the frame
    wrap0 = offsets[0] + (1 << 18)
    straddle = case.chip_hit(0, 30, 30, wrap0 - 8, 21)
    case.chip_hit(0, 31, 31, wrap0 + 9, 21)
    case.expect("cluster across the chip 0 wrap is one record",
                lambda c: len(members_of(c, straddle)) == 2)

    # away from every wrap
    case.chip_hit(3, 5, 5, 45000, 80)
    case.chip_hit(6, 5, 5, 150000, 80)
    return case


# ============================================================================
# Record time wrap
# ============================================================================
def record_wrap_case():
    case = Case("record_wrap", "record time wrap at 2^28 bins and hit time wrap at 2^32 bins")
    wrap = 1 << 28
    case.frame(wrap - 6000, wrap + 14000)

    before = case.hit(10, 10, wrap - 1, 40)
    pair = case.hit(20, 20, wrap - 40, 10)
    case.hit(21, 20, wrap - 30, 30)
    exact = case.hit(30, 30, wrap, 40)
    straddle = [case.hit(40, 40, wrap - 16, 40), case.hit(41, 40, wrap + 3, 40)]
    case.hit(50, 50, wrap + 5000, 40)
    case.hit(60, 60, wrap - 5000, 40)
    case.expect("record just before the wrap has t 0xFFFFFFF0",
                lambda c: record_with(c, before)["t"] == 0xFFFFFFF0)
    case.expect("pair before the wrap has t 0xFFFFFDF8",
                lambda c: record_with(c, pair)["t"] == 0xFFFFFDF8)
    case.expect("hit at the wrap has t 0", lambda c: record_with(c, exact)["t"] == 0)
    case.expect("cluster over the wrap is two split records",
                lambda c: record_with(c, straddle[0])["flags"] == FLAG_SPLIT
                and record_with(c, straddle[1])["flags"] == FLAG_SPLIT
                and record_with(c, straddle[0])["t"] == 0xFFFFFF00
                and record_with(c, straddle[1])["t"] == 0x30)

    wrap = 1 << 32
    case.frame(wrap - 6000, wrap + 14000)
    case.hit(100, 100, wrap - 3000, 40)
    high = [case.hit(100, 300, wrap - 5, 40), case.hit(100, 301, wrap + 10, 40)]
    case.hit(300, 100, wrap + 4000, 40)
    case.expect("cluster over the hit time wrap is two split records",
                lambda c: record_with(c, high[0])["flags"] == FLAG_SPLIT
                and record_with(c, high[1])["flags"] == FLAG_SPLIT)

    opening = (1 << 32) + (1 << 26)
    case.frame(opening, opening + 16000)
    case.hit(700, 400, opening + 3000, 40)
    twins = [case.hit(900, 20, opening + 5000, 40), case.hit(5, 300, opening + 5000, 40)]
    case.expect("records of equal time follow x",
                lambda c: [kind for kind, text, full in c.items if full == 16 * (opening + 5000)] == ["record"] * 2
                and [fields(int(text, 16))["x"] for kind, text, full in c.items
                     if full == 16 * (opening + 5000)] == [64 * 5 + 32, 64 * 900 + 32])

    # a close on a multiple of 2^26 gives no periodic marker
    closing = (1 << 32) + 2 * (1 << 26)
    case.frame(closing - 16000, closing)
    case.hit(400, 400, closing - 9000, 40)
    case.expect("no periodic marker at a close on a multiple of 2^26",
                lambda c: sum(1 for kind, text, full in c.items
                              if kind == "marker" and full == 16 * closing) == 1)

    def unwrap_holds(c):
        marker = None
        for kind, text, full in c.items:
            if kind == "marker":
                marker = int(text, 16) >> 48
            elif host_unwrap(fields(int(text, 16))["t"], marker) != full:
                return False
        return True
    case.expect("host unwrap against the last marker gives the full time", unwrap_holds)
    return case


# ============================================================================
# Epoch boundary
# ============================================================================
def epoch_case():
    case = Case("epoch", "clusters cut at the epoch boundary of 2^18 bins")
    boundary = EPOCH_BINS
    case.frame(boundary - 8000, boundary + 12000)

    block = [case.hit(50, 50, boundary - 13, 30), case.hit(51, 50, boundary - 6, 20),
             case.hit(50, 51, boundary + 2, 25), case.hit(51, 51, boundary + 9, 35)]
    case.expect("2 x 2 block over the boundary is two split records",
                lambda c: block[0].record == block[1].record and block[2].record == block[3].record
                and block[0].record != block[2].record
                and record_with(c, block[0])["flags"] == FLAG_SPLIT
                and record_with(c, block[2])["flags"] == FLAG_SPLIT)

    far = [case.hit(80, 80, boundary - 3 * 16, 30), case.hit(81, 80, boundary + 2 * 16, 30)]
    case.expect("W + 1 ticks over the boundary is not split",
                lambda c: all(record_with(c, hit)["flags"] == 0 for hit in far))

    near = [case.hit(90, 90, boundary - 2 * 16, 30), case.hit(91, 90, boundary + 2 * 16 + 15, 30)]
    case.expect("W ticks over the boundary is split on both sides",
                lambda c: all(record_with(c, hit)["flags"] == FLAG_SPLIT for hit in near))

    three = [case.hit(120, 120, boundary - 16, 30), case.hit(122, 120, boundary - 10, 30),
             case.hit(121, 120, boundary, 30)]
    case.expect("two clusters before and one after, all split",
                lambda c: len({hit.record for hit in three}) == 3
                and all(record_with(c, hit)["flags"] == FLAG_SPLIT for hit in three))

    apart = [case.hit(150, 150, boundary - 16, 30), case.hit(153, 150, boundary, 30)]
    case.expect("hits that do not touch are not split",
                lambda c: all(record_with(c, hit)["flags"] == 0 for hit in apart))

    seam = [case.hit(255, 100, boundary - 16, 30), case.hit(256, 100, boundary + 1, 30)]
    case.expect("seam pair over the boundary is split and not seam",
                lambda c: all(record_with(c, hit)["flags"] == FLAG_SPLIT for hit in seam))

    twice = [case.hit(200, 200, boundary - 8, 30), case.hit(200, 200, boundary + 8, 30)]
    case.expect("pixel firing on both sides is split",
                lambda c: all(record_with(c, hit)["flags"] == FLAG_SPLIT for hit in twice))

    case.hit(300, 10, boundary - 4000, 30)
    case.hit(301, 11, boundary - 3990, 30)
    case.hit(300, 10, boundary + 5000, 30)
    return case


# ============================================================================
# Saturation
# ============================================================================
def snake(case, chip, count, tot, start, tots=None):
    hits = []
    for i in range(count):
        row = 40 + i // 20
        col = 30 + (i % 20 if row % 2 == 0 else 19 - i % 20)
        hits.append(case.chip_hit(chip, col, row, start + 48 * i, tots[i] if tots else tot))
    return hits


def saturation_case():
    case = Case("saturation", "record charge above 65535 and size above 255")
    case.frame(2048, 2048 + 25000)
    both = snake(case, 0, 300, 300, 4000)
    charge = snake(case, 1, 100, 700, 4000)
    size = snake(case, 2, 260, 1, 4000)
    for hits, expected in ((both, (65535, 255)), (charge, (65535, 100)), (size, (260, 255))):
        case.expect("clamped to charge %d size %d with the saturated flag" % expected,
                    lambda c, hits=hits, expected=expected:
                    len(members_of(c, hits[0])) == len(hits)
                    and (record_with(c, hits[0])["charge"], record_with(c, hits[0])["size"]) == expected
                    and record_with(c, hits[0])["flags"] == FLAG_SATURATED)
    return case


def saturation_limit_case():
    case = Case("saturation_limit", "record charge and size at and one above their limits")
    case.frame(2048, 2048 + 25000)
    limit = snake(case, 0, 255, 257, 4000)
    charge = snake(case, 1, 255, 257, 4000, tots=[257] * 254 + [258])
    size = snake(case, 2, 256, 1, 4000)
    case.expect("charge 65535 and size 255 exactly are not saturated",
                lambda c: (record_with(c, limit[0])["charge"], record_with(c, limit[0])["size"],
                           record_with(c, limit[0])["flags"]) == (65535, 255, 0))
    case.expect("charge 65536 is saturated",
                lambda c: (record_with(c, charge[0])["charge"],
                           record_with(c, charge[0])["flags"]) == (65535, FLAG_SATURATED))
    case.expect("size 256 is saturated",
                lambda c: (record_with(c, size[0])["size"],
                           record_with(c, size[0])["flags"]) == (255, FLAG_SATURATED))
    return case


# ============================================================================
# Four-chip corners
# ============================================================================
def corner_case():
    case = Case("corner", "diagonal pairs at the three four-chip corners")
    case.frame(3000, 3000 + 60000)
    assert chip_pixel(255, 255) == (0, 255, 255) and chip_pixel(256, 256) == (5, 255, 255)
    time = 6000
    for left in (255, 511, 767):
        main = [case.hit(left, 255, time, 60), case.hit(left + 1, 256, time + 20, 45)]
        other = [case.hit(left + 1, 255, time + 3000, 50), case.hit(left, 256, time + 3010, 70)]
        four = [case.hit(left, 255, time + 6000, 20), case.hit(left + 1, 255, time + 6004, 30),
                case.hit(left, 256, time + 6008, 40), case.hit(left + 1, 256, time + 6012, 50)]
        miss = [case.hit(left, 255, time + 9000, 60), case.hit(left + 1, 256, time + 9000 + 5 * 16, 60)]
        for pair in (main, other):
            case.expect("diagonal at corner %d is one seam record of two hits" % left,
                        lambda c, pair=pair: pair[0].record == pair[1].record
                        and record_with(c, pair[0])["size"] == 2
                        and record_with(c, pair[0])["flags"] == FLAG_SEAM)
        case.expect("four chips at corner %d give one record" % left,
                    lambda c, four=four: len(members_of(c, four[0])) == 4
                    and len({hit.chip for hit in four}) == 4)
        case.expect("diagonal W + 1 ticks apart stays two records",
                    lambda c, miss=miss: miss[0].record != miss[1].record
                    and record_with(c, miss[0])["flags"] == 0)
        time += 12000
    return case


# ============================================================================
# Six-cluster merge
# ============================================================================
SIX_ORDERS = ("time order", "reverse time order", "centre hit last", "centre first, edges, corners",
              "shuffled", "shuffled")


def six_instance(case, x0, y0, tick, window, twice):
    corners = [case.hit(x0 - 1, y0 - 1, 16 * (tick - window), 30),
               case.hit(x0 + 1, y0 - 1, 16 * (tick - window) + 3, 25),
               case.hit(x0 - 1, y0 + 1, 16 * (tick - window) + 7, 40),
               case.hit(x0 + 1, y0 + 1, 16 * (tick - window) + 1, 35),
               case.hit(x0 - 2, y0 - 2, 16 * (tick - window) + 9, 12),
               case.hit(x0 + 2, y0 + 2, 16 * (tick - window + 1), 14)]
    edges = [case.hit(x0 - 1, y0, 16 * (tick + window) + 15, 22),
             case.hit(x0 + 1, y0, 16 * (tick + window) + 2, 28),
             case.hit(x0 + 2, y0, 16 * (tick + window) + 4, 9)]
    centre = [case.hit(x0, y0, 16 * tick + 15, 50)]
    if twice:
        centre.append(case.hit(x0, y0, 16 * (tick + window) + 8, 45))
    return corners, edges, centre


def six_merge_case(number):
    order = SIX_ORDERS[number - 1]
    case = Case("six_merge_%d" % number, "one hit joining six clusters, arrival order: %s" % order)
    case.frame(2000, 2000 + 40000)
    rng = Rng(600 + number)
    tick = 400
    for x0, y0, twice in ((300, 100, False), (600, 400, True), (255, 255, False), (512, 130, True)):
        corners, edges, centre = six_instance(case, x0, y0, tick, case.window, twice)
        hits = corners + edges + centre
        if order == "time order":
            arrival = sorted(hits, key=lambda hit: hit.time)
        elif order == "reverse time order":
            arrival = sorted(hits, key=lambda hit: -hit.time)
        elif order == "centre hit last":
            arrival = sorted(corners + edges + centre[1:], key=lambda hit: hit.time) + centre[:1]
        elif order == "centre first, edges, corners":
            arrival = centre + edges + corners
        else:
            arrival = list(hits)
            rng.shuffle(arrival)
        start = max(hit.time for hit in hits) + 40 if order != "time order" else hits[0].time
        case.in_order(arrival, start)
        case.expect("six clusters at (%d, %d) merge into one record" % (x0, y0),
                    lambda c, hits=hits: len(members_of(c, hits[0])) == len(hits)
                    and record_with(c, hits[0])["size"] == len(hits))
        if (x0, y0) == (255, 255):
            case.expect("corner instance carries the seam flag",
                        lambda c, hits=hits: record_with(c, hits[0])["flags"] == FLAG_SEAM)
        tick += 150
    return case


# ============================================================================
# Join window
# ============================================================================
def window_case(window):
    written = window != 4
    title = "join window %d at W and W + 1 ticks" % window
    if not written:
        title += ", no window line so the default applies"
    case = Case("window_%d" % window, title, window=window, write_window=written)
    case.frame(2000, 2000 + 40000)
    tick = 300
    joined, apart = [], []

    def pair(first, second, join):
        (joined if join else apart).append((first, second))

    w = window
    pair(case.hit(10, 10, 16 * tick + 15, 30), case.hit(11, 10, 16 * (tick + w), 30), True)
    tick += 100
    pair(case.hit(20, 10, 16 * tick, 30), case.hit(21, 10, 16 * (tick + w) + 15, 30), True)
    tick += 100
    pair(case.hit(30, 10, 16 * tick + 15, 30), case.hit(31, 10, 16 * (tick + w + 1), 30), False)
    tick += 100
    pair(case.hit(40, 10, 16 * tick, 30), case.hit(41, 10, 16 * (tick + w + 1) + 15, 30), False)
    tick += 100
    pair(case.hit(50, 10, 16 * tick + 3, 30), case.hit(50, 10, 16 * (tick + w) + 3, 30), True)
    tick += 100
    pair(case.hit(60, 10, 16 * tick + 3, 30), case.hit(60, 10, 16 * (tick + w + 1) + 3, 30), False)
    tick += 100
    pair(case.hit(70, 10, 16 * tick + 5, 30), case.hit(71, 11, 16 * (tick + w) + 5, 30), True)
    tick += 100
    pair(case.hit(80, 10, 16 * tick + 5, 30), case.hit(81, 11, 16 * (tick + w + 1) + 5, 30), False)
    tick += 100
    pair(case.hit(90, 10, 16 * tick, 30), case.hit(92, 10, 16 * tick, 30), False)
    tick += 100

    # the later hit arrives first
    later = case.hit(101, 10, 16 * (tick + w) + 15, 30, lag=30)
    pair(case.hit(100, 10, 16 * tick + 15, 30, lag=16 * w + 200), later, True)
    tick += 100

    chain = [case.hit(110 + i, 10, 16 * (tick + i * w) + 7, 30) for i in range(3)]
    case.expect("chain of W steps is one record of three hits",
                lambda c: len(members_of(c, chain[0])) == 3)

    for first, second in joined:
        case.expect("hits at %d and %d join" % (first.time, second.time),
                    lambda c, first=first, second=second: first.record == second.record)
    for first, second in apart:
        case.expect("hits at %d and %d stay apart" % (first.time, second.time),
                    lambda c, first=first, second=second: first.record != second.record)
    return case


# ============================================================================
# Orientation of chips 4 to 7
# ============================================================================
def orientation_case():
    case = Case("orientation", "180 degree orientation of chips 4 to 7 and their seams")
    case.frame(1500, 1500 + 40000)
    time = 4000

    # module pixels worked out by hand from the chip placement
    singles = (((4, 0, 0), (255, 511)), ((4, 255, 255), (0, 256)), ((5, 17, 200), (494, 311)),
               ((6, 255, 0), (512, 511)), ((6, 0, 255), (767, 256)), ((7, 255, 255), (768, 256)),
               ((7, 0, 0), (1023, 511)), ((5, 128, 64), (383, 447)))
    for (chip, col, row), (x, y) in singles:
        hit = case.chip_hit(chip, col, row, time, 55)
        case.expect("chip %d pixel (%d, %d) is module (%d, %d)" % (chip, col, row, x, y),
                    lambda c, hit=hit, x=x, y=y: (record_with(c, hit)["x"], record_with(c, hit)["y"])
                    == (64 * x + 32, 64 * y + 32))
        time += 700

    heavy = case.chip_hit(6, 100, 50, time, 10)
    case.chip_hit(6, 101, 50, time + 10, 30)
    case.expect("weighted pair on chip 6 lies at x 666.75",
                lambda c: (record_with(c, heavy)["x"], record_with(c, heavy)["y"]) == (42672, 64 * 461 + 32))
    time += 700

    seams = [((0, 10, 255), (4, 245, 255)), ((5, 0, 100), (6, 255, 100)), ((4, 0, 30), (5, 255, 30)),
             ((1, 3, 255), (5, 252, 255)), ((6, 0, 0), (7, 255, 0))]
    for first, second in seams:
        a = case.chip_hit(*first, time, 40)
        b = case.chip_hit(*second, time + 6, 40)
        case.expect("chip %d pixel %s touches chip %d pixel %s" % (first[0], first[1:], second[0], second[1:]),
                    lambda c, a=a, b=b: a.record == b.record and record_with(c, a)["flags"] == FLAG_SEAM)
        time += 700

    # unrotated reading of chips 5 and 6 would put these two side by side
    wrong = [case.chip_hit(5, 255, 120, time, 40), case.chip_hit(6, 0, 120, time + 6, 40)]
    case.expect("chip 5 column 255 and chip 6 column 0 stay apart",
                lambda c: wrong[0].record != wrong[1].record)
    return case


# ============================================================================
# Counter balance
# ============================================================================
def balance_case():
    case = Case("balance", "counter balance with late, out-of-range, invalid and lost words")
    open_time, close_time = 2000, 42000
    case.frame(open_time, close_time)
    offset = case.offsets[0]

    # chip 0: late hits, one exactly 20 us, aliased sends
    a = case.chip_hit(0, 10, 10, 5000, 20)
    case.chip_hit(0, 11, 10, 5010, 30)
    case.chip_hit(0, 12, 10, 5020, 50, send=5020 + 12801, fate="late")
    exact = case.chip_hit(0, 40, 40, 8000, 25, send=8000 + 12800)
    case.chip_hit(0, 60, 60, 9000, 25, send=9000 + 12801, fate="late")
    case.chip_hit(0, 80, 80, 10000, 25, send=10000 + (1 << 17), fate="late")
    case.chip_hit(0, 81, 80, 10000, 25, send=10000 + (1 << 17) + 100, fate="out_of_range")
    case.expect("late neighbour does not join", lambda c: record_with(c, a)["size"] == 2)
    case.expect("hit sent exactly 20 us late is clustered", lambda c: hasattr(exact, "record"))

    # chip 1: a time after the send time
    case.chip_hit(1, 44, 20, 6000, 30, send=5999, fate="out_of_range")
    ontime = case.chip_hit(1, 45, 20, 6000, 30, send=6000)
    case.expect("hit at its own send time is clustered alone",
                lambda c: record_with(c, ontime)["size"] == 1)

    # chip 2: times at and beside the frame edges
    case.chip_hit(2, 8, 30, open_time - 1, 30, send=open_time + 100, fate="out_of_range")
    first = case.chip_hit(2, 9, 30, open_time, 30, send=open_time + 150)
    case.chip_hit(2, 10, 30, close_time - 1, 30, send=close_time + 50)
    case.chip_hit(2, 11, 30, close_time, 30, send=close_time + 100, fate="out_of_range")
    case.expect("hit at the opening is clustered alone", lambda c: record_with(c, first)["size"] == 1)

    # chip 3: invalid types and calibration answers
    case.chip_hit(3, 100, 100, 7000, 60)
    case.chip_hit(3, 101, 100, 7005, 60)
    for send, kind in ((7100, 0x0), (9100, 0x5), (11100, 0xF), (13100, 0xA)):
        case.word(3, send, (kind << 44) | 0x12345678, "link_error")
    case.word(3, 1000, calibration_word(0x123, 500), "not_counted")
    case.word(3, 20000, calibration_word(0x045, 20000 - 3000 - offset[3]), "not_counted")

    # chip 4: link down over [15000, 25000)
    case.link(4, 15000, 25000)
    settled = case.chip_hit(4, 235, 211, 2500, 30)
    case.chip_hit(4, 234, 211, 2510, 30)
    before = case.chip_hit(4, 215, 211, 14950, 30, send=14990)
    case.chip_hit(4, 214, 211, 14960, 30, send=15000, fate="link_lost")
    after = case.chip_hit(4, 213, 211, 14970, 30, send=25000)
    later = [case.chip_hit(4, 195, 211, 30000, 30), case.chip_hit(4, 194, 210, 30010, 30)]
    seam = [case.chip_hit(4, 0, 111, 32000, 30), case.chip_hit(5, 255, 111, 32005, 30)]
    case.word(4, 20000, (0xF << 44) | 0xABCDE, "link_lost")
    case.word(4, 20100, calibration_word(0x011, 0), "link_lost")
    case.chip_hit(4, 150, 150, 17000, 30, send=17000 + 13000, fate="late")
    case.chip_hit(4, 160, 150, 19000, 30, send=19000 + 13000, fate="late")
    case.chip_hit(4, 170, 150, 12000, 30, send=16000, fate="link_lost")
    case.expect("a cluster ending within 20 us and W + 1 ticks of the last proof before the down is degraded",
                lambda c: record_with(c, settled)["flags"] == FLAG_DEGRADED)
    case.expect("a cluster ending just before the down is degraded",
                lambda c: record_with(c, before)["flags"] == FLAG_DEGRADED)
    case.expect("lost hit breaks the chain, the later part is degraded",
                lambda c: before.record != after.record
                and record_with(c, after)["flags"] == FLAG_DEGRADED
                and record_with(c, later[0])["flags"] == FLAG_DEGRADED)
    case.expect("seam record with the degraded chip is flagged",
                lambda c: record_with(c, seam[0])["flags"] == FLAG_SEAM | FLAG_DEGRADED)

    # chip 5 alone
    case.chip_hit(5, 10, 10, 20000, 30)

    # chip 7: down without an up
    case.link(7, 40000)
    kept = case.chip_hit(7, 100, 100, 26000, 30, send=26100)
    reached = case.chip_hit(7, 110, 100, 26400, 30, send=26500)
    case.chip_hit(7, 101, 100, 39500, 30, send=40010, fate="link_lost")
    case.expect("hit more than 20 us and W + 1 ticks before the last proof ahead of a down without up "
                "is not degraded", lambda c: record_with(c, kept)["flags"] == 0)
    case.expect("hit within that reach is degraded", lambda c: record_with(c, reached)["flags"] == FLAG_DEGRADED)

    def counts_hold(c):
        wanted = {0: {"late": 3, "out_of_range": 1, "clustered": 3},
                  1: {"out_of_range": 1, "clustered": 1},
                  2: {"out_of_range": 2, "clustered": 2},
                  3: {"link_error": 4, "clustered": 2},
                  4: {"link_lost": 2 + 2 + 9, "late": 2, "clustered": 7},
                  5: {"clustered": 2},
                  7: {"link_lost": 1 + 13, "clustered": 2}}
        for chip, values in wanted.items():
            for name, value in values.items():
                if c.counts[chip][name] != value:
                    return False
        for chip, values in c.counts.items():
            if values["received"] != sum(v for k, v in values.items() if k != "received"):
                return False
        return True
    case.expect("counters as worked out by hand", counts_hold)
    return case


# ============================================================================
# Chip link degraded flag over two frames
# ============================================================================
def degraded_case():
    case = Case("degraded", "chip link degraded flag against the frame opening")
    case.frame(2000, 42000)
    case.frame(80000, 120000)

    case.link(1, 10000, 20000)
    inside = case.chip_hit(1, 50, 50, 25000, 30)
    next_frame = case.chip_hit(1, 50, 50, 90000, 30)
    reach = case.chip_hit(1, 80, 80, 3000, 30)
    beside = case.chip_hit(0, 255, 40, 26000, 30)
    apart = case.chip_hit(0, 254, 60, 27000, 30)
    case.expect("outage inside the first frame flags that frame only",
                lambda c: record_with(c, inside)["flags"] == FLAG_DEGRADED
                and record_with(c, next_frame)["flags"] == 0)
    case.expect("a cluster ending before the down within the proof reach is flagged",
                lambda c: record_with(c, reach)["flags"] == FLAG_DEGRADED)
    case.expect("a cluster next to the lost chip is flagged, one a pixel further is not",
                lambda c: record_with(c, beside)["flags"] == FLAG_DEGRADED
                and record_with(c, apart)["flags"] == 0)

    case.link(2, 60000, 85000)
    earlier = case.chip_hit(2, 60, 60, 30000, 30)
    returned = case.chip_hit(2, 60, 60, 95000, 30)
    seam = [case.chip_hit(2, 255, 100, 100000, 30), case.chip_hit(3, 0, 100, 100004, 30)]
    case.expect("outage over the opening flags the second frame",
                lambda c: record_with(c, earlier)["flags"] == 0
                and record_with(c, returned)["flags"] == FLAG_DEGRADED
                and record_with(c, seam[0])["flags"] == FLAG_SEAM | FLAG_DEGRADED)

    case.link(3, 56000, 70000)
    gap = case.chip_hit(3, 70, 70, 92000, 30)
    case.expect("outage between the frames flags nothing", lambda c: record_with(c, gap)["flags"] == 0)

    case.link(6, 80000, 81000)
    edge = case.chip_hit(6, 80, 80, 96000, 30)
    case.expect("outage from the opening itself flags the frame",
                lambda c: record_with(c, edge)["flags"] == FLAG_DEGRADED)

    case.expect("lost markers are counted",
                lambda c: c.counts[2]["link_lost"] == 5 and c.counts[6]["link_lost"] == 1
                and c.counts[1]["link_lost"] == 8 and c.counts[3]["link_lost"] == 0)
    return case


# ============================================================================
# Unproven sorter
# ============================================================================
def unproven_case():
    case = Case("unproven", "a marker lost to a link error leaves a chip unproven until its next marker")
    case.frame(2000, 42000)
    case.frame(80000, 120000)

    # chip 2 loses its marker at 26000, so from its marker at 24800 the next
    # trusted word comes 150 ticks later, and that marker at 27200 proves the
    # chip again
    case.garble_marker(2, 26000)
    early = case.chip_hit(2, 40, 40, 11800, 30)
    proof = case.chip_hit(2, 60, 40, 11920, 30)
    after = case.chip_hit(2, 100, 40, 12200, 30)
    later = case.chip_hit(2, 80, 40, 35000, 30)
    next_frame = case.chip_hit(2, 80, 40, 90000, 30)
    other = case.chip_hit(3, 80, 40, 35000, 30)
    case.expect("a cluster closing before the proof point of the marker before the gap is not degraded",
                lambda c: record_with(c, early)["flags"] == 0)
    case.expect("a cluster closing at the proof point that leaves in the gap is degraded",
                lambda c: record_with(c, proof)["flags"] == FLAG_DEGRADED)
    case.expect("clusters that leave after the next marker are not degraded",
                lambda c: record_with(c, after)["flags"] == 0 and record_with(c, later)["flags"] == 0)
    case.expect("the next frame and the other chips are not degraded",
                lambda c: record_with(c, next_frame)["flags"] == 0 and record_with(c, other)["flags"] == 0)

    # chip 5 loses the same marker, but a hit sent in the gap keeps it proven
    case.garble_marker(5, 26000)
    case.chip_hit(5, 200, 200, 25900, 30, send=26100)
    kept = case.chip_hit(5, 80, 40, 35000, 30)
    case.expect("a hit in the gap keeps the chip proven", lambda c: record_with(c, kept)["flags"] == 0)

    # chip 6 loses the same marker and is down for a moment in the gap, so
    # its next marker does not prove it again
    case.garble_marker(6, 26000)
    case.link(6, 27100, 27150)
    held = case.chip_hit(6, 80, 40, 35000, 30)
    case.expect("a chip down in the gap stays unproven for the rest of the frame",
                lambda c: record_with(c, held)["flags"] == FLAG_DEGRADED)
    return case


# ============================================================================
# Chip proven again
# ============================================================================
def reproven_case():
    case = Case("reproven", "a chip that is not declared down is proven again by its next marker")
    case.frame(2000, 42000)
    case.frame(80000, 120000)

    # Chip 2 loses its marker at 26000 and is proven again by the one at
    # 27200. The clusters that leave while it is unproven end within 10 ticks
    # after P = 11920, so no hit of the chip is placed there.
    case.garble_marker(2, 26000)
    early = case.chip_hit(2, 40, 40, 11800, 30)
    after = case.chip_hit(2, 60, 40, 14000, 30)
    later = case.chip_hit(2, 80, 40, 35000, 30)
    next_frame = case.chip_hit(2, 80, 40, 90000, 30)
    case.expect("a cluster closing before the proof point is not degraded",
                lambda c: record_with(c, early)["flags"] == 0)
    case.expect("clusters leaving after the next marker are not degraded",
                lambda c: record_with(c, after)["flags"] == 0 and record_with(c, later)["flags"] == 0
                and record_with(c, next_frame)["flags"] == 0)

    # Chip 6 loses two markers and is unproven from M = 27056 to the marker
    # at 28400. A cluster with its last hit at 12600 leaves at M = 27712.
    case.garble_marker(6, 26000)
    case.garble_marker(6, 27200)
    inside = case.chip_hit(6, 40, 40, 12600, 30)
    past = case.chip_hit(6, 60, 40, 15000, 30)
    case.expect("a cluster leaving while the chip is unproven is degraded",
                lambda c: record_with(c, inside)["flags"] == FLAG_DEGRADED)
    case.expect("a cluster leaving after the chip is proven again is not degraded",
                lambda c: record_with(c, past)["flags"] == 0)

    # Chip 5 loses the same two markers and sends a hit at 27300 that lies
    # 187 ticks behind its send time, too old to prove the chip again.
    case.garble_marker(5, 26000)
    case.garble_marker(5, 27200)
    stale = case.chip_hit(5, 200, 200, 24300, 30, send=27300)
    held = case.chip_hit(5, 40, 40, 12800, 30)
    case.expect("a trusted hit more than 140 ticks behind its arrival does not prove the chip again",
                lambda c: record_with(c, held)["flags"] == FLAG_DEGRADED
                and record_with(c, stale)["flags"] == 0)

    # Chip 4 is declared down from 26000 to 27000 and stays unproven for the
    # rest of the frame.
    case.link(4, 26000, 27000)
    before_loss = case.chip_hit(4, 40, 40, 11800, 30)
    lost = [case.chip_hit(4, 60, 40, 14000, 30), case.chip_hit(4, 80, 40, 35000, 30)]
    case.expect("a chip lost in the frame flags its clusters from its proof point to the end of the frame",
                lambda c: record_with(c, before_loss)["flags"] == 0
                and all(record_with(c, hit)["flags"] == FLAG_DEGRADED for hit in lost))

    others = [case.chip_hit(3, 80, 40, 14000, 30), case.chip_hit(3, 100, 40, 35000, 30)]
    case.expect("other chips are not degraded",
                lambda c: all(record_with(c, hit)["flags"] == 0 for hit in others))
    return case


def wrong_reproven(text, case):
    hit = [h for h in case.hits if h.chip == 6 and h.time == 12600][0]
    return replace_record(text, case, hit, flags=0), \
        "chip 6 cluster that leaves while the chip is unproven given without the flag"


def wrong_degraded(text, case):
    hit = [h for h in case.hits if h.chip == 3 and h.col == 70][0]
    return replace_record(text, case, hit, flags=FLAG_DEGRADED), \
        "outage between the frames taken as degrading the second"


# ============================================================================
# Order independence
# ============================================================================
ORDER_LAGS = ("short lags in time order", "lags near the 20 us limit", "uniform lags",
              "uniform lags", "uniform lags", "uniform lags")


def order_case(number):
    kind = ORDER_LAGS[number - 1]
    case = Case("order_%d" % number, "random cluster set, arrival order %d: %s" % (number, kind),
                seed=900 + number)
    open_time = 5000
    case.frame(open_time, open_time + 32000)

    # photons, identical in every order
    photons = Rng(4711)
    for _ in range(70):
        time = open_time + photons.between(400, 28000)
        where = photons.below(10)
        if where < 6:
            x0, y0 = photons.between(1, 1022), photons.between(1, 510)
        elif where < 8:
            x0, y0 = 256 * photons.between(1, 3) - photons.below(2), photons.between(1, 510)
        else:
            x0, y0 = 256 * photons.between(1, 3) - photons.below(2), 256 - photons.below(2)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                if (dx or dy) and photons.below(3) == 0:
                    continue
                x, y = x0 + dx, y0 + dy
                if 0 <= x < 1024 and 0 <= y < 512:
                    case.hit(x, y, time + photons.below(41), photons.between(5, 200))

    # lags of this order
    rng = Rng(100 + number)
    for hit in case.hits:
        if kind == "short lags in time order":
            hit.lag = rng.between(24, 300)
        elif kind == "lags near the 20 us limit":
            hit.lag = 12800 - rng.below(300)
        else:
            hit.lag = rng.below(12801)
    return case


def dense_case(number):
    case = Case("dense_%d" % number, "dense hits at a four-chip corner over an epoch boundary, "
                "arrival order %d" % number, window=2, seed=950 + number)
    boundary = EPOCH_BINS
    case.frame(boundary - 4000, boundary + 6000)

    # many merges, pixels firing again, seams and the cut all in one place
    photons = Rng(1234)
    for _ in range(160):
        x, y = 252 + photons.below(8), 252 + photons.below(8)
        case.hit(x, y, boundary - 400 + photons.below(800), photons.between(0, 60))
    case.expect("dense set gives several records and some split ones",
                lambda c: len(c.records()) > 10
                and any(fields(r)["flags"] & FLAG_SPLIT for r in c.records()))

    rng = Rng(300 + number)
    for hit in case.hits:
        hit.lag = rng.below(12801) if number > 1 else rng.between(24, 300)
    return case


# ============================================================================
# Deliberately wrong expectations
# ============================================================================
def replace_record(text, case, hit, **changes):
    old = hit.record
    values = fields(old)
    values.update(changes)
    new = (values["x"] << 80) | (values["y"] << 64) | (values["t"] << 32) | (values["charge"] << 16) \
        | (values["size"] << 8) | values["flags"]
    line_old, line_new = "record %024x\n" % old, "record %024x\n" % new
    assert text.count(line_old) == 1
    return text.replace(line_old, line_new)


def wrong_rounding(text, case):
    hit = case.hits[0]
    return replace_record(text, case, hit, x=record_with(case, hit)["x"] - 1), \
        "x of the first tie rounded down"


def wrong_charge_zero(text, case):
    return replace_record(text, case, case.hits[0], x=0, y=0), "q = 0 record with x = y = 0"


def wrong_chip_wrap(text, case):
    hit = [h for h in case.hits if h.chip == 0 and h.time == 5000 + (1 << 18)][0]
    return replace_record(text, case, hit, t=(16 * 5000) & 0xFFFFFFFF), \
        "second hit of one chip time extended into the first period"


def wrong_record_wrap(text, case):
    line = "marker %024x\n" % ((1 << 28) << 48 | 0x02 << 16)
    assert text.count(line) == 1
    return text.replace(line, "marker %024x\n" % ((1 << 28) << 48 | 0x03 << 16)), \
        "periodic marker at 2^28 with reason 0x03"


def wrong_epoch(text, case):
    return replace_record(text, case, case.hits[0], flags=0), "split flag missing on the first block"


def wrong_saturation(text, case):
    return replace_record(text, case, case.hits[0], size=300 % 256), "size 300 wrapped to 44"


def wrong_corner(text, case):
    hit = [h for h in case.hits if (h.x, h.y) == (511, 255)][0]
    return replace_record(text, case, hit, flags=0), "seam flag missing at the middle corner"


def wrong_six_merge(text, case):
    hit = case.hits[0]
    return replace_record(text, case, hit, size=record_with(case, hit)["size"] - 1), \
        "first merge one hit short"


def wrong_window(text, case):
    hit = [h for h in case.hits if (h.x, h.y) == (30, 10)][0]
    return replace_record(text, case, hit, size=2), "pair W + 1 ticks apart taken as one"


def wrong_orientation(text, case):
    return replace_record(text, case, case.hits[0], x=32, y=32), \
        "chip 4 pixel (0, 0) placed without rotation"


def wrong_balance(text, case):
    old = [line for line in text.splitlines() if line.startswith("count 0 ")][0]
    new = old.replace("clustered 3 ", "clustered 4 ").replace("late 3 ", "late 2 ")
    assert new != old
    return text.replace(old, new), "one late hit of chip 0 counted as clustered"


def wrong_order(text, case):
    hit = case.hits[0]
    return replace_record(text, case, hit, flags=record_with(case, hit)["flags"] ^ FLAG_SPLIT), \
        "split flag added to one record"


def wrong_dense(text, case):
    hit = case.hits[0]
    return replace_record(text, case, hit, size=record_with(case, hit)["size"] + 1), \
        "one record a hit larger"


# ============================================================================
# Case list and output
# ============================================================================
def all_cases():
    cases = [(rounding_case(), wrong_rounding), (charge_zero_case(), wrong_charge_zero),
             (chip_wrap_case(), wrong_chip_wrap), (record_wrap_case(), wrong_record_wrap),
             (epoch_case(), wrong_epoch), (saturation_case(), wrong_saturation),
             (saturation_limit_case(), None), (corner_case(), wrong_corner)]
    cases += [(six_merge_case(n), wrong_six_merge if n == 1 else None) for n in range(1, 7)]
    cases += [(window_case(1), None), (window_case(4), wrong_window), (window_case(15), None)]
    cases += [(orientation_case(), wrong_orientation), (balance_case(), wrong_balance),
              (degraded_case(), wrong_degraded), (unproven_case(), None), (reproven_case(), wrong_reproven)]
    cases += [(order_case(n), wrong_order if n == 1 else None) for n in range(1, 7)]
    cases += [(dense_case(n), wrong_dense if n == 1 else None) for n in range(1, 4)]
    return cases


def write_cases(directory):
    os.makedirs(os.path.join(directory, "bad"), exist_ok=True)
    for case, wrong in all_cases():
        case.build()
        stimulus = case.stimulus(COMMAND)
        expected = case.expected(COMMAND)
        with open(os.path.join(directory, case.name + ".stim"), "w") as out:
            out.write(stimulus)
        with open(os.path.join(directory, case.name + ".rec"), "w") as out:
            out.write(expected)
        if wrong:
            text, what = wrong(expected, case)
            lines = text.splitlines(keepends=True)
            lines[1] = "# deliberately wrong expectation of %s.stim: %s\n" % (case.name, what)
            with open(os.path.join(directory, "bad", case.name + ".rec"), "w") as out:
                out.write("".join(lines))


def verify(directory):
    name = "model_unit_cases_current"
    with tempfile.TemporaryDirectory() as fresh:
        try:
            write_cases(fresh)
        except (AssertionError, ValueError) as error:
            print("FAIL %s: %s" % (name, error))
            return 1
        differ = []
        for sub in ("", "bad"):
            old = sorted(f for f in os.listdir(os.path.join(directory, sub)) if f.endswith((".stim", ".rec")))
            new = sorted(f for f in os.listdir(os.path.join(fresh, sub)) if f.endswith((".stim", ".rec")))
            if old != new:
                differ.append("file list of %s/" % (sub or "."))
            for f in set(old) & set(new):
                if not filecmp.cmp(os.path.join(directory, sub, f), os.path.join(fresh, sub, f), shallow=False):
                    differ.append(os.path.join(sub, f))
        if differ:
            print("FAIL %s: committed cases differ from the generator: %s" % (name, ", ".join(sorted(differ))))
            return 1
    print("PASS %s (%d cases regenerated)" % (name, len(all_cases())))
    return 0


def verify_catches_change(directory):
    """An altered copy of the committed cases must be reported."""
    name = "model_unit_cases_changed"
    with tempfile.TemporaryDirectory() as copy:
        shutil.copytree(directory, copy, dirs_exist_ok=True)
        path = os.path.join(copy, "rounding.rec")
        with open(path) as text:
            lines = text.read().splitlines(keepends=True)
        index = next(i for i, line in enumerate(lines) if line.startswith("record "))
        lines[index] = lines[index][:-2] + ("1" if lines[index][-2] != "1" else "0") + "\n"
        with open(path, "w") as text:
            text.writelines(lines)
        with contextlib.redirect_stdout(io.StringIO()) as report:
            status = verify(copy)
    if status == 0 or "rounding.rec" not in report.getvalue():
        print("FAIL %s: an altered rounding.rec was not reported" % name)
        return 1
    print("PASS %s (altered rounding.rec reported)" % name)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--verify", action="store_true")
    parser.add_argument("--verify-catches-change", action="store_true")
    args = parser.parse_args()
    if args.verify:
        return verify(args.out)
    if args.verify_catches_change:
        return verify_catches_change(args.out)
    write_cases(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
