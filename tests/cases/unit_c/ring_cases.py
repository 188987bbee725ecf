#!/usr/bin/env python3
# ============================================================================
# ring_cases.py  --  directed cases for the ring-store engine
# ============================================================================
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "tb", "cluster"))

import make_cases  # noqa: E402

Case = make_cases.Case
START = make_cases.START
TICK = make_cases.TICK
STORE = 32                # live-hit store entries of the specification


# ================================================================ model counterexamples
def jump_full(window):
    case = Case("ring_jump_full_w%d" % window, window,
                "MR-1: a full store expires on a time jump and 32 hits follow at once")
    case.fillers(0, START, STORE)
    for number in range(16):
        x = 20 + 6 * number
        case.hit(x, 60, START + 200)
        case.hit(x + 1, 60, START + 200, fine=2)
    case.expect("records %d" % (STORE + 16))
    return case


def region_tail(window):
    case = Case("ring_region_tail_w%d" % window, window,
                "MR-2: a dropped cluster's entry reaches the tail as a region entry, new clusters follow")
    case.fillers(0, START, STORE)
    case.hit(11, 21, START)
    later = START + window + 2
    for number in range(20):
        x = 20 + 6 * number
        case.hit(x, 200, later + 2 * number)
        case.hit(x + 1, 201, later + 2 * number)
    case.expect("mode overload")
    case.expect("overload 0 2")
    case.expect("records %d" % (STORE - 1 + 20))
    return case


def relabel_unmatched(window, mirror):
    name = "ring_relabel_unmatched%s_w%d" % ("_mirror" if mirror else "", window)
    case = Case(name, window,
                "MR-3: a merge matches one entry of each row, a later hit joins the entry left out")
    left = [(900, 100), (901, 100)]
    right = [(904, 100), (903, 100)]
    first, second = (right, left) if mirror else (left, right)
    for x, y in first + second:
        case.hit(x, y, START)
    case.hit(902, 100, START, fine=1)
    case.hit(960, 100, START + 1)
    case.hit(899 if mirror else 905, 100, START + 1, fine=1)
    case.expect("records 2")
    case.expect("sizes 1 6")
    return case


def close_merge(window):
    case = Case("ring_close_merge_w%d" % window, window,
                "MR-4: a close is issued just before a hit that merges two rows")
    case.hit(850, 100, START)
    case.hit(850, 100, START + window + 1)
    case.hit(852, 100, START + window + 2)
    case.hit(851, 100, START + window + 2, fine=1)
    case.expect("records 2")
    case.expect("sizes 1 3")
    return case


# ================================================================ ring structure
def full_wrap(window, extra):
    over = extra > 10
    case = Case("ring_full_wrap%s_w%d" % ("_over" if over else "", window), window,
                "Store refilled to exactly full after its head has wrapped%s"
                % (", then one hit more" if over else ""))
    case.fillers(0, START, 10, y=20)
    case.fillers(0, START + 1, STORE - 10, y=60)
    case.fillers(0, START + window + 2, extra, y=120)
    if over:
        case.expect("mode overload")
        case.expect("overload 0 1")
    case.expect("records %d" % (STORE + 10))
    return case


def relabelled_newest(window):
    case = Case("ring_relabelled_newest_w%d" % window, window,
                "A row whose newest entry was relabelled by a merge across the ring wrap, then expires")
    case.fillers(0, START, STORE - 2)
    later = START + window + 2
    case.hit(200, 100, later)
    case.hit(201, 100, later + 1)
    case.hit(203, 100, later + 1, fine=1)
    case.hit(202, 100, later + 1, fine=2)
    case.expect("records %d" % (STORE - 2 + 1))
    return case


def newest_same_tick(window):
    case = Case("ring_newest_same_tick_w%d" % window, window,
                "Three clusters whose newest entries share one tick close back to back")
    for x in (300, 380, 460):
        case.hit(x, 100, START)
        case.hit(x + 1, 101, START + 1)
    case.hit(381, 100, START + 1, fine=5)
    case.expect("records 3")
    case.expect("sizes 2 2 3")
    return case


def merge_tail_pop(window):
    case = Case("ring_merge_tail_pop_w%d" % window, window,
                "A merge while the oldest entry of one merged row leaves the tail")
    case.hit(620, 20, START)
    case.hit(640, 20, START)
    case.hit(600, 100, START)
    case.hit(601, 100, START + window)
    case.hit(603, 100, START + window + 2)
    case.hit(602, 100, START + window + 2, fine=1)
    case.expect("records 3")
    case.expect("sizes 1 1 4")
    return case


def close_edge(window):
    case = Case("ring_close_edge_w%d" % window, window,
                "Hits at W and W + 1 ticks after a row's newest entry, and at the close itself")
    case.hit(700, 100, START)
    case.hit(701, 100, START + window + 1)
    case.hit(700, 110, START)
    case.hit(701, 110, START + window)
    case.hit(700, 120, START)
    case.hit(700, 120, START + window + 2)
    case.expect("records 5")
    case.expect("sizes 1 1 1 1 2")
    return case


def region_at_tail_seam(window):
    case = Case("ring_region_tail_seam_w%d" % window, window,
                "A dropped seam cluster's entries reach the tail as region entries")
    case.tb("idle 40")
    case.hit(255, 100, START)
    case.hit(256, 100, START)
    case.fillers(0, START, STORE - 1)
    case.hit(254, 100, START, fine=1)
    later = START + window + 2
    for number in range(6):
        case.hit(255, 140 + 4 * number, later + number)
        case.hit(256, 140 + 4 * number, later + number)
    case.expect("mode overload")
    case.expect("overload 0 2")
    case.expect("overload 1 1")
    case.expect("records %d" % (STORE - 1 + 6))
    return case


def restart_full(window):
    first = 20000
    restart = first + window + 1
    case = Case("ring_restart_full_w%d" % window, window,
                "Module time restarts while the store is full of live entries",
                open_tick=first - 100)
    case.frames = [((first - 100) * TICK, restart * TICK),
                   (restart * TICK + 1, (restart + 2000) * TICK)]
    case.tb("restart %d 400" % restart)
    case.fillers(0, first, STORE)
    for number in range(16):
        x = 20 + 6 * number
        case.hit(x, 60, restart + 20)
        case.hit(x + 1, 60, restart + 20, fine=2)
    case.expect("records %d" % (STORE + 16))
    return case


def ring_cases():
    cases = []
    for window in (1, 15):
        cases += [jump_full(window), region_tail(window), relabel_unmatched(window, False),
                  relabel_unmatched(window, True), close_merge(window), full_wrap(window, 10),
                  full_wrap(window, 11), relabelled_newest(window), newest_same_tick(window),
                  close_edge(window), region_at_tail_seam(window), restart_full(window)]
    for window in (2, 15):
        cases.append(merge_tail_pop(window))
    return cases


# ================================================================ generated traffic
# One chip at its link peak with W = 15, whose store passes 32 entries.
PEAK = ("ring_peak_w15", "--seed 5 --rate 0.08 --chip-rate 0:15.9 --window 15 --duration-us 20")


def main():
    parser = argparse.ArgumentParser(description="write the ring-store engine cases")
    parser.add_argument("directory")
    parser.add_argument("--generator", help="ccu_gen for the generated traffic case")
    args = parser.parse_args()
    command = "python3 tests/cases/unit_c/ring_cases.py " + " ".join(sys.argv[1:])
    for case in ring_cases():
        lines = case.lines(command)
        lines[0] = "# generated by tests/cases/unit_c/ring_cases.py: %s" % command
        with open(os.path.join(args.directory, case.name + ".stim"), "w") as out:
            out.write("\n".join(lines) + "\n")
    if args.generator:
        name, options = PEAK
        path = os.path.join(args.directory, name + ".stim")
        subprocess.run([args.generator] + options.split() + ["-o", path], check=True)
        with open(path, "a") as out:
            out.write("# mode line below added by tests/cases/unit_c/ring_cases.py\n# expect mode overload\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
