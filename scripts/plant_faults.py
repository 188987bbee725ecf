#!/usr/bin/env python3
# ============================================================================
# plant_faults.py  --  draw and check planted faults
# ============================================================================
"""usage:
  plant_faults.py draw --kind rtl|constraints|flow --seed N   add one row to the table
  plant_faults.py check [--kind KIND ...] [ID ...]            every row must be caught

The table (tests/cases/planted_faults.tsv) is committed before any check runs.
A row leaves it only when its copy does not build or its line is gone; later
draws only add rows. A row marked equivalent stays listed and is not checked."""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests/cases/planted_faults.tsv")
FIELDS = ["id", "kind", "file", "line", "operator", "original", "planted", "check", "status"]

# ---------------------------------------------------------------- operators
RTL_OPERATORS = [
    ("equal_to_not_equal",   r"(?<![=!<>])==(?!=)",         "!="),
    ("not_equal_to_equal",   r"!=(?!=)",                    "=="),
    ("logical_and_to_or",    r"&&",                         "||"),
    ("logical_or_to_and",    r"\|\|",                       "&&"),
    ("plus_to_minus",        r"(?<=[\w)\]] )\+(?= [\w(])",  "-"),
    ("greater_to_less",      r"(?<=[\w)\]] )>(?= [\w(])",   "<"),
    ("constant_plus_one",    r"(?<=\d'd)(\d+)\b",           None),
]
CONSTRAINT_OPERATORS = [
    ("io_type_lvds_to_lvcmos", r"IO_TYPE=LVDS\b",           "IO_TYPE=LVCMOS25"),
    ("io_type_25_to_33",       r"IO_TYPE=LVCMOS25\b",       "IO_TYPE=LVCMOS33"),
    ("frequency_halved",       r"FREQUENCY PORT \"(\w+)\" ([\d.]+) MHZ", None),
]
FLOW_OPERATORS = [
    ("drop_lpf_option",        r"--lpf \$\(LPF\) ",         ""),
    ("device_85k_to_45k",      r"--85k\b",                  "--45k"),
]
KINDS = {
    "rtl":         (RTL_OPERATORS,        ["rtl"], r"\.sv$", "unit tests"),
    "constraints": (CONSTRAINT_OPERATORS, ["constraints"], r"\.lpf$", "make --no-print-directory test-pins"),
    "flow":        (FLOW_OPERATORS,       ["mk/flow.mk"], r"flow\.mk$", "make --no-print-directory pack"),
}


def apply_operator(operator, line):
    name, pattern, replacement = operator
    match = re.search(pattern, line)
    if not match:
        return None
    if name == "constant_plus_one":
        value = int(match.group(1)) + 1
        return line[:match.start(1)] + str(value) + line[match.end(1):]
    if name == "frequency_halved":
        value = float(match.group(2)) / 2
        return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]
    return line[:match.start()] + replacement + line[match.end():]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        rows = [row for row in csv.DictReader(
            (line for line in handle if not line.startswith("#")), delimiter="\t")]
    for row in rows:
        if set(row) != set(FIELDS):
            sys.exit(f"planted-fault table: unparsed row {row}")
    return rows


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        handle.write("# Planted faults, drawn by scripts/plant_faults.py draw; rows are only added.\n")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidate_files(kind):
    _, roots, suffix, _ = KINDS[kind]
    files = []
    for root in roots:
        path = os.path.join(ROOT, root)
        if os.path.isfile(path):
            files.append(root)
            continue
        for folder, _, names in os.walk(path):
            for name in sorted(names):
                if re.search(suffix, name):
                    files.append(os.path.relpath(os.path.join(folder, name), ROOT))
    return sorted(files)


# ---------------------------------------------------------------- draw
def draw(kind, seed):
    operators, _, _, check = KINDS[kind]
    generator = random.Random(seed)
    sites = []
    for relative in candidate_files(kind):
        with open(os.path.join(ROOT, relative)) as handle:
            for number, line in enumerate(handle, 1):
                code = line.split("//")[0] if relative.endswith(".sv") else line
                if code.lstrip().startswith("#"):
                    continue
                for operator in operators:
                    planted = apply_operator(operator, code)
                    if planted is not None and planted != code:
                        sites.append((relative, number, operator[0], line.rstrip("\n"),
                                      planted.rstrip("\n") + line[len(code):].rstrip("\n")))
    if not sites:
        sys.exit(f"draw: no site for kind {kind}")
    relative, number, operator, original, planted = generator.choice(sites)
    rows = read_table()
    row = {"id": f"P{len(rows) + 1}", "kind": kind, "file": relative, "line": str(number),
           "operator": operator, "original": original, "planted": planted,
           "check": check, "status": "drawn"}
    rows.append(row)
    write_table(rows)
    print(f"{row['id']}: {relative}:{number} {operator}")


# ---------------------------------------------------------------- check
def unit_tests(copy, relative):
    """The TESTS targets that belong to the unit of an RTL file."""
    unit = relative.split("/")[1]
    listing = subprocess.run(["make", "-pn", "test"], cwd=copy, capture_output=True, text=True).stdout
    tests = next((line.split(":=", 1)[1].split() for line in listing.splitlines()
                  if line.startswith("TESTS :=")), None)
    if tests is None:
        sys.exit("check: TESTS not found in the make database")
    names = {"common": ["link", "record"], "top": ["top"]}.get(unit, [unit])
    chosen = [test for test in tests if any(f"-{name}" in test for name in names)]
    if not chosen:
        sys.exit(f"check: no test target for the unit of {relative}")
    return chosen


def check(ids, kinds):
    rows = [row for row in read_table()
            if (not ids or row["id"] in ids) and (not kinds or row["kind"] in kinds)]
    if not rows:
        sys.exit("check: no row of the planted-fault table is selected")
    missed = []
    for row in rows:
        if row["status"] == "equivalent":
            print(f"SKIP {row['id']}: listed as equivalent")
            continue
        copy = os.path.join(ROOT, "build/plant", row["id"])
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(copy)
        tracked = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True,
                                 capture_output=True).stdout.split(b"\0")
        for name in filter(None, tracked):
            source = os.path.join(ROOT, name.decode())
            target = os.path.join(copy, name.decode())
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(source, target)
        target = os.path.join(copy, row["file"])
        with open(target) as handle:
            lines = handle.readlines()
        number = int(row["line"])
        if number > len(lines) or lines[number - 1].rstrip("\n") != row["original"]:
            missed.append(f"{row['id']}: line gone from {row['file']}:{number}")
            continue
        lines[number - 1] = row["planted"] + "\n"
        with open(target, "w") as handle:
            handle.writelines(lines)
        synthesized = os.path.join(ROOT, "build/synth")
        if row["kind"] != "rtl" and os.path.isdir(synthesized):
            shutil.copytree(synthesized, os.path.join(copy, "build/synth"))
        command = row["check"]
        if command == "unit tests":
            command = "scripts/run_tests.sh " + " ".join(unit_tests(copy, row["file"]))
        log = os.path.join(copy, "plant.log")
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, cwd=copy, stdout=handle,
                                    stderr=subprocess.STDOUT,
                                    env=dict(os.environ, STOP_ON_FAIL="1"))
        if result.returncode == 0:
            missed.append(f"{row['id']}: not caught ({row['file']}:{number} {row['operator']})")
            print(f"FAIL {row['id']}: not caught")
        else:
            print(f"PASS {row['id']}: caught by '{row['check']}'")
    if missed:
        print("planted faults missed:\n  " + "\n  ".join(missed))
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--kind", choices=sorted(KINDS), required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    check_parser = sub.add_parser("check")
    check_parser.add_argument("--kind", action="append", choices=sorted(KINDS), default=[])
    check_parser.add_argument("ids", nargs="*")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.kind, arguments.seed)
    else:
        check(arguments.ids, arguments.kind)


if __name__ == "__main__":
    main()
