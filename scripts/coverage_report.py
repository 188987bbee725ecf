#!/usr/bin/env python3
# ============================================================================
# coverage_report.py  --  merge and report RTL line coverage
# ============================================================================
"""Merge the coverage files of the top-level scenarios and report the line
coverage of rtl/ per unit folder and in total.

--coverage-line gives two kinds of point: line (a statement block) and
branch (an arm of if, case or ?:). A counted line is a source line of rtl/
that is the first line of a point or lies in its span (key S). It is
covered when every point on it has a count of at least one, so a line with
one arm taken and the other not is uncovered. A module parameterised in two
ways has a point set per parameterisation, and instances that share one
share their points. This is the rule of verilator_coverage --annotate
--annotate-min 1, and its total is checked against the one computed here.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

TARGET = 90.0
POINT  = re.compile(r"^C '(.*)' (\d+)$")
TOTAL  = re.compile(r"^Total coverage \((\d+)/(\d+)\)")
KINDS  = {"line", "branch"}
RETURN = re.compile(r"\breturn\b")
KEPT   = ("exit", "seconds", "sim.log", "scoreboard", "coverage.dat")


class CoverageError(Exception):
    pass


# ============================================================================
# Scenario outputs
# ============================================================================
def check_scenario(directory, name):
    folder = os.path.join(directory, name)
    if not os.path.isdir(folder):
        raise CoverageError(f"scenario {name} did not run ({folder} is missing)")

    def read(file_name):
        path = os.path.join(folder, file_name)
        if not os.path.isfile(path):
            raise CoverageError(f"scenario {name}: {file_name} is missing")
        with open(path, errors="replace") as handle:
            return handle.read()

    status = read("exit").strip()
    if status != "0":
        raise CoverageError(f"scenario {name}: simulation exit status {status}")
    log = read("sim.log")
    done = re.search(r"^simulation done at ([\d.]+) us, (\d+) testbench failure", log, re.M)
    if not done:
        raise CoverageError(f"scenario {name}: sim.log has no 'simulation done' line")
    if int(done.group(2)) != 0:
        raise CoverageError(f"scenario {name}: {done.group(2)} testbench failures")
    if read("scoreboard").strip() != "0":
        raise CoverageError(f"scenario {name}: scoreboard failed (see {folder}/scoreboard.log)")

    data = os.path.join(folder, "coverage.dat")
    if not os.path.isfile(data) or os.path.getsize(data) == 0:
        raise CoverageError(f"scenario {name}: coverage file {data} is missing or empty")
    if not any(k.get("f", "").startswith("rtl/") for k, _ in parse_points(data)):
        raise CoverageError(f"scenario {name}: coverage file has no points in rtl/")
    return {
        "name":     name,
        "data":     data,
        "seconds":  int(read("seconds").strip()),
        "sim_us":   float(done.group(1)),
    }


# ============================================================================
# Coverage data
# ============================================================================
def parse_points(path):
    points = []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if number == 1 and line.startswith("# SystemC::Coverage"):
                continue
            match = POINT.match(line)
            if not match:
                raise CoverageError(f"{path}:{number}: unparsed line: {line[:60]!r}")
            keys = {}
            for field in match.group(1).split("\x01")[1:]:
                key, _, value = field.partition("\x02")
                keys[key] = value
            points.append((keys, int(match.group(2))))
    if not points:
        raise CoverageError(f"{path}: no coverage points")
    return points


def span_lines(keys):
    lines = {int(keys["l"])}
    for part in keys.get("S", "").split(","):
        if "-" in part:
            start, end = part.split("-")
            lines.update(range(int(start), int(end) + 1))
        elif part:
            lines.add(int(part))
    return lines


def run_tool(arguments):
    if shutil.which("verilator_coverage") is None:
        raise CoverageError("verilator_coverage is not installed")
    result = subprocess.run(["verilator_coverage"] + arguments, capture_output=True, text=True)
    if result.returncode != 0:
        raise CoverageError(f"verilator_coverage {' '.join(arguments[:2])} failed: "
                            f"{result.stderr.strip()[:200]}")
    return result.stdout


def merge(scenarios, work):
    merged = os.path.join(work, "merged.dat")
    run_tool(["--write", merged] + [s["data"] for s in scenarios])
    points = parse_points(merged)

    rtl = [(k, c) for k, c in points if k.get("f", "").startswith("rtl/")]
    if not rtl:
        raise CoverageError("merged file has no points in rtl/")
    kinds = {k.get("t") for k, _ in rtl}
    if not kinds <= KINDS:
        raise CoverageError(f"unexpected point types {sorted(kinds - KINDS)}")

    # Keep only rtl/ for the cross-check by verilator_coverage itself.
    filtered = os.path.join(work, "rtl.dat")
    with open(merged, errors="replace") as source, open(filtered, "w") as target:
        for number, line in enumerate(source):
            if number == 0 or "\x01f\x02rtl/" in line:
                target.write(line)
    return rtl, filtered


def line_table(points):
    """Per (file, line): covered only when every point holding it was hit."""
    table = {}
    for keys, count in points:
        for line in span_lines(keys):
            where = (keys["f"], line)
            table[where] = table.get(where, True) and count > 0
    return table


def unit_of(path):
    parts = path.split("/")
    return parts[1] if len(parts) > 2 else "."


# ============================================================================
# Gaps
# ============================================================================
def gaps(table):
    """Runs of uncovered lines per file, largest first, return lines left out."""
    by_file = defaultdict(list)
    for (path, line), covered in table.items():
        by_file[path].append((line, covered))
    runs = []
    for path, lines in by_file.items():
        lines.sort()
        current = []
        for line, covered in lines + [(None, True)]:
            if not covered and not RETURN.search(source_text(path, line)):
                current.append(line)
            elif current:
                runs.append((path, current[0], current[-1], len(current)))
                current = []
    runs.sort(key=lambda run: (-run[3], run[0], run[1]))
    return runs


SOURCES = {}


def source_text(path, line):
    if path not in SOURCES:
        with open(path, errors="replace") as handle:
            SOURCES[path] = handle.read().split("\n")
    lines = SOURCES[path]
    return lines[line - 1].strip()[:70] if line <= len(lines) else ""


# ============================================================================
# Report
# ============================================================================
def report(directory, names, work):
    scenarios = [check_scenario(directory, name) for name in names]
    points, filtered = merge(scenarios, work)
    table = line_table(points)

    # Cross-check with verilator_coverage
    annotate = os.path.join(work, "annotate")
    output = run_tool(["--annotate", annotate, "--annotate-min", "1", filtered])
    match = next((TOTAL.match(line) for line in output.splitlines() if TOTAL.match(line)), None)
    if not match:
        raise CoverageError("verilator_coverage printed no total")
    tool_covered, tool_lines = int(match.group(1)), int(match.group(2))
    covered = sum(table.values())
    if (tool_covered, tool_lines) != (covered, len(table)):
        raise CoverageError(f"line count {covered}/{len(table)} differs from "
                            f"verilator_coverage's {tool_covered}/{tool_lines}")

    # Lines that some point reached but another did not
    reached = set()
    for keys, count in points:
        if count > 0:
            reached.update((keys["f"], line) for line in span_lines(keys))

    # Verilator 5.046 never counts a case or if arm that ends in return, so
    # uncovered lines holding a return are listed apart as possible false misses.
    units = defaultdict(lambda: [0, 0, 0, 0])
    for where, hit in table.items():
        units[unit_of(where[0])][0] += hit
        units[unit_of(where[0])][1] += 1
        units[unit_of(where[0])][2] += (not hit) and where in reached
        units[unit_of(where[0])][3] += (not hit) and RETURN.search(source_text(*where)) is not None

    seen = {k["f"] for k, _ in points}
    unseen = sorted(path for path in
                    (os.path.join(root, f) for root, _, files in os.walk("rtl") for f in files)
                    if path.endswith(".sv") and path not in seen)

    out = []
    out.append("scenario            sim us   wall s")
    for s in scenarios:
        out.append(f"{s['name']:<18} {s['sim_us']:7.1f}  {s['seconds']:7d}")
    out.append("")
    out.append("unit        covered    lines   coverage   partial   return")
    for unit in sorted(units):
        hit, total, partial, returns = units[unit]
        out.append(f"{unit:<10} {hit:8d} {total:8d}   {100.0 * hit / total:6.2f} %  {partial:7d}  {returns:7d}")
    total_pct = 100.0 * covered / len(table)
    partial = sum(unit[2] for unit in units.values())
    returns = sum(unit[3] for unit in units.values())
    out.append(f"{'total':<10} {covered:8d} {len(table):8d}   {total_pct:6.2f} %  {partial:7d}  {returns:7d}")
    out.append("partial: uncovered lines on which another point was reached")
    out.append("return:  uncovered lines holding a return statement, which Verilator never counts")
    out.append(f"total with every return line taken as covered: "
               f"{100.0 * (covered + returns) / len(table):.2f} %")
    out.append(f"verilator_coverage total: {tool_covered}/{tool_lines}")
    out.append("files of rtl/ without line points: " + (", ".join(unseen) if unseen else "none"))
    out.append("")
    out.append("largest uncovered runs per unit (file:first-last, lines, first line)")
    runs = gaps(table)
    for unit in sorted(units):
        mine = [run for run in runs if unit_of(run[0]) == unit][:6]
        for path, first, last, size in mine:
            out.append(f"  {unit:<8} {path}:{first}-{last}  {size:4d}  {source_text(path, first)}")
    return out, total_pct


# ============================================================================
# Self-test on damaged copies
# ============================================================================
def selftest(directory, names):
    """Damaged copies of the outputs must each be refused."""
    cases = [
        ("missing coverage file", "coverage file", lambda f: os.remove(os.path.join(f, "coverage.dat"))),
        ("run not finished",      "no 'simulation done'",
         lambda f: open(os.path.join(f, "sim.log"), "w").write("stopped\n")),
        ("unparsed data line",    "unparsed line",
         lambda f: open(os.path.join(f, "coverage.dat"), "a").write("garbage\n")),
        ("scenario absent",       "did not run", lambda f: shutil.rmtree(f)),
    ]
    failures = 0
    for label, expected, damage in cases:
        with tempfile.TemporaryDirectory() as copy:
            for name in names:
                os.makedirs(os.path.join(copy, name))
                for file_name in KEPT:
                    source = os.path.join(directory, name, file_name)
                    if os.path.exists(source):
                        shutil.copy(source, os.path.join(copy, name))
            damage(os.path.join(copy, names[0]))
            try:
                with tempfile.TemporaryDirectory() as work:
                    report(copy, names, work)
                print(f"FAIL coverage-selftest: {label} was accepted")
                failures += 1
            except CoverageError as error:
                if expected in str(error):
                    print(f"refused {label}: {error}")
                else:
                    print(f"FAIL coverage-selftest: {label} refused for another reason: {error}")
                    failures += 1
    if failures:
        return 1
    print("PASS coverage-selftest")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--scenarios", nargs="+", required=True)
    parser.add_argument("--report")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        try:
            return selftest(args.dir, args.scenarios)
        except CoverageError as error:
            print(f"FAIL coverage-selftest: {error}")
            return 1

    work = os.path.join(args.dir, "merged")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    try:
        lines, total = report(args.dir, args.scenarios, work)
    except CoverageError as error:
        print(f"FAIL coverage: {error}")
        return 1

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if total < TARGET:
        print(f"FAIL coverage: {total:.2f} % of the RTL lines covered, below the {TARGET:.0f} % target")
        return 1
    print(f"PASS coverage: {total:.2f} % of the RTL lines covered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
