#!/usr/bin/env python3
# ============================================================================
# ooc_check.py  --  Ethernet out-of-context timing verdict from nextpnr logs
# ============================================================================
"""Usage: ooc_check.py SEED1_LOG [OTHER_SEED_LOG ...]

The first log belongs to the committed seed. It and at least one other must
meet every clock after routing.
"""
import re
import sys

CLOCKS = ("clk_sys", "clk_rx[0]", "clk_rx[1]")
FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
CELLS = re.compile(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD):\s+(\d+)/")


def verdict(path):
    try:
        lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as error:
        return None, f"{path}: {error.strerror}"
    routed = [i for i, line in enumerate(lines) if "Routing complete" in line]
    if not routed:
        return None, f"{path}: no routing"
    clocks = {}
    for line in lines[routed[-1]:]:
        match = FREQUENCY.search(line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    missing = [clock for clock in CLOCKS if clock not in clocks]
    if missing:
        return None, f"{path}: no routed figure for {', '.join(missing)}"
    cells = {}
    for line in lines:
        match = CELLS.search(line)
        if match:
            cells[match.group(1)] = int(match.group(2))
    report = ", ".join(f"{clock} {clocks[clock][0]:.2f} MHz" for clock in CLOCKS)
    report += ", " + ", ".join(f"{name} {count}" for name, count in cells.items())
    return all(clocks[clock][1] == "PASS" for clock in CLOCKS), f"{path}: {report}"


def main(paths):
    if not paths:
        print("FAIL eth-ooc: no logs given")
        return 1
    met = []
    for index, path in enumerate(paths):
        passed, report = verdict(path)
        print(report)
        if passed is None:
            print(f"FAIL eth-ooc: {report}")
            return 1
        if passed:
            met.append(index)
    if 0 not in met or len(met) < 2:
        print(f"FAIL eth-ooc: every clock met on {len(met)} of {len(paths)} seeds, the committed one "
              f"{'among them' if 0 in met else 'not among them'}")
        return 1
    print(f"PASS eth-ooc: every clock met on {len(met)} of {len(paths)} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
