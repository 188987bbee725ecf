#!/usr/bin/env python3
# ============================================================================
# run_case.py  --  run ccu_model on a case and judge its result
# ============================================================================
import argparse
import collections
import os
import re
import subprocess
import sys

from case_oracle import COUNTERS, decode, host_unwrap

SHOWN = 12


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- result files
def read_result(path):
    items, counts = [], {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            if line[0] in ("record", "marker") and len(line) == 2 and re.fullmatch(r"[0-9a-f]{24}", line[1]):
                items.append((line[0], line[1]))
            elif line[0] == "count" and len(line) == 2 + 2 * len(COUNTERS) \
                    and tuple(line[2::2]) == COUNTERS and all(v.isdigit() for v in line[3::2]):
                counts[int(line[1])] = tuple(int(v) for v in line[3::2])
            else:
                raise Unreadable("%s line %d: %s" % (os.path.basename(path), number, " ".join(line)))
    return items, counts


def unwrap_problems(items):
    """Records unwrapped against the last marker must rise and lie inside their frame."""
    problems, marker, opening, previous, pending = [], None, None, None, []
    for kind, text in items:
        value = int(text, 16)
        if kind == "marker":
            marker, reason = value >> 48, (value >> 16) & 0xFF
            if reason & 0x01:
                opening, previous, pending = marker, None, []
            if reason & 0x08:
                for full, shown in pending:
                    if not 16 * opening <= full < 16 * marker:
                        problems.append("unwrapped time %d outside frame [%d, %d): %s"
                                        % (full, 16 * opening, 16 * marker, shown))
                pending = []
            continue
        if marker is None:
            problems.append("record before any marker: " + decode(kind, text))
            continue
        full = host_unwrap((value >> 32) & 0xFFFFFFFF, marker)
        if previous is not None and full < previous:
            problems.append("unwrapped time %d falls behind %d: %s" % (full, previous, decode(kind, text)))
        previous = full
        pending.append((full, decode(kind, text)))
    return problems


def differences(actual, expected):
    """Return (missing, extra, count lines, order, unwrap) between a model result and an expectation."""
    got, want = collections.Counter(actual[0]), collections.Counter(expected[0])
    missing = sorted((want - got).elements())
    extra = sorted((got - want).elements())
    counts = []
    for chip in sorted(set(actual[1]) | set(expected[1])):
        if actual[1].get(chip) != expected[1].get(chip):
            counts.append(chip)
    order = []
    if not missing and not extra and actual[0] != expected[0]:
        position = next(i for i, (a, b) in enumerate(zip(actual[0], expected[0])) if a != b)
        order.append("item %d is %s, expected %s" % (position + 1, decode(*actual[0][position]),
                                                     decode(*expected[0][position])))
    return missing, extra, counts, order, unwrap_problems(actual[0])


def describe(actual, expected, found):
    missing, extra, counts, order, unwrap = found
    lines = ["  expected, not produced: " + decode(*item) for item in missing]
    lines += ["  produced, not expected: " + decode(*item) for item in extra]
    for chip in counts:
        for name, source in (("model", actual[1]), ("expected", expected[1])):
            values = source.get(chip)
            shown = " ".join("%s %d" % pair for pair in zip(COUNTERS, values)) if values else "none"
            lines.append("  count %d %-8s %s" % (chip, name, shown))
    lines += ["  order: " + line for line in order]
    lines += ["  unwrap: " + line for line in unwrap]
    if len(lines) > SHOWN:
        lines = lines[:SHOWN] + ["  ... %d more lines" % (len(lines) - SHOWN)]
    return lines


def summary(found):
    missing, extra, counts, order, unwrap = found
    parts = []
    if missing or extra:
        parts.append("%d expected items not produced, %d unexpected" % (len(missing), len(extra)))
    if counts:
        parts.append("counters differ on chips %s" % ", ".join(map(str, counts)))
    if order:
        parts.append("canonical order differs")
    if unwrap:
        parts.append("%d records break the host unwrap" % len(unwrap))
    return "; ".join(parts)


# ---------------------------------------------------------------- model runs
def run_model(model, stim, work):
    os.makedirs(work, exist_ok=True)
    out = os.path.join(work, os.path.basename(stim).replace(".stim", ".rec"))
    if os.path.exists(out):
        os.remove(out)
    result = subprocess.run([model, "-o", out, stim], capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        raise Unreadable("ccu_model exited with status %d: %s" % (result.returncode, result.stderr.strip()[:200]))
    return read_result(out)


def compare(args):
    expected = read_result(args.expect)
    actual = run_model(args.model, args.stim, args.work)
    found = differences(actual, expected)
    if any(found):
        print("\n".join(describe(actual, expected, found)))
        print("FAIL %s: %s" % (args.name, summary(found)))
        return 1
    records = sum(1 for kind, _ in actual[0] if kind == "record")
    print("PASS %s (%d records, %d markers, counters of %d chips)"
          % (args.name, records, len(actual[0]) - records, len(actual[1])))
    return 0


def wrong(args):
    """A deliberately wrong expectation must be reported, with the planted items among the differences."""
    good, bad = read_result(args.good), read_result(args.expect)
    planted = sorted((collections.Counter(bad[0]) - collections.Counter(good[0])).elements())
    planted_counts = [chip for chip in bad[1] if bad[1][chip] != good[1].get(chip)]
    if not planted and not planted_counts:
        print("FAIL %s: the wrong expectation equals the right one" % args.name)
        return 1
    actual = run_model(args.model, args.stim, args.work)
    found = differences(actual, bad)
    if not any(found):
        print("FAIL %s: the wrong expectation was accepted" % args.name)
        return 1
    unseen = [decode(*item) for item in planted if item not in found[0]]
    unseen += ["count %d" % chip for chip in planted_counts if chip not in found[2]]
    if unseen:
        print("FAIL %s: the comparison failed but did not report %s" % (args.name, "; ".join(unseen)))
        return 1
    print("PASS %s (wrong expectation reported: %s)" % (args.name, summary(found)))
    return 0


def check(args):
    with open(args.stim) as text:
        header = re.search(r"^# words breaking the chip rules: (\d+)$", text.read(), re.M)
    if not header:
        print("FAIL %s: %s names no count of words breaking the chip rules" % (args.name, args.stim))
        return 1
    wanted = int(header.group(1))
    result = subprocess.run([args.model, "--check", args.stim], capture_output=True, text=True, timeout=120)
    reported = [line for line in result.stdout.splitlines() if re.search(r"line \d+:", line)]
    status = 1 if wanted else 0
    if result.returncode != status:
        print("\n".join("  " + line for line in reported[:SHOWN]))
        print("FAIL %s: --check gave status %d, %d expected" % (args.name, result.returncode, status))
        return 1
    if len(reported) != wanted:
        print("\n".join("  " + line for line in reported[:SHOWN]))
        print("FAIL %s: --check reported %d words, %d break the rules" % (args.name, len(reported), wanted))
        return 1
    print("PASS %s (status %d, %d words reported)" % (args.name, result.returncode, wanted))
    return 0


def same(args):
    if len(args.stims) < 2:
        print("FAIL %s: %d stimulus files, at least two needed" % (args.name, len(args.stims)))
        return 1
    results = [(stim, run_model(args.model, stim, args.work)) for stim in args.stims]
    first_stim, first = results[0]
    for stim, result in results[1:]:
        found = differences(result, first)
        if any(found[:4]) and not args.differ:
            print("\n".join(describe(result, first, found)))
            print("FAIL %s: %s and %s give different results" % (args.name, os.path.basename(stim),
                                                                  os.path.basename(first_stim)))
            return 1
        if not any(found[:4]) and args.differ:
            print("FAIL %s: %s and %s were taken as equal" % (args.name, os.path.basename(stim),
                                                              os.path.basename(first_stim)))
            return 1
    if args.differ:
        print("PASS %s (different results reported as different)" % args.name)
    else:
        print("PASS %s (%d arrival orders, one result)" % (args.name, len(results)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("compare", "wrong", "check", "same"))
    parser.add_argument("--name", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--stim")
    parser.add_argument("--expect")
    parser.add_argument("--good")
    parser.add_argument("--work", default=".")
    parser.add_argument("--differ", action="store_true")
    parser.add_argument("stims", nargs="*")
    args = parser.parse_intermixed_args()
    try:
        return {"compare": compare, "wrong": wrong, "check": check, "same": same}[args.mode](args)
    except (Unreadable, OSError, subprocess.TimeoutExpired) as error:
        print("FAIL %s: %s" % (args.name, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
