#!/usr/bin/env python3
# ============================================================================
# check_routed.py  --  judge an out-of-context run on its routed figures
# ============================================================================
"""usage: check_routed.py NAME STATUS PNR_LOG CLOCK...

STATUS is the exit status of nextpnr. Only the frequencies reported after
the last 'Routing complete' line count, because nextpnr prints the same
lines after placement as estimates. Every CLOCK must be among them."""
import re
import sys

FREQUENCY = re.compile(r"^(Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': "
                       r"([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
USAGE = re.compile(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|Total LUT4s):\s+(\d+)/\s*(\d+)")


def main():
    if len(sys.argv) < 5:
        print("FAIL check_routed: usage: check_routed.py NAME STATUS PNR_LOG CLOCK...")
        return 1
    name, status, path, clocks = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    try:
        log = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL {name}: {error}")
        return 1
    problems = []

    # run ended and routed
    if status != "0":
        problems.append(f"nextpnr exit status {status}")
    if not any("Program finished normally" in line for line in log):
        problems.append("nextpnr did not finish normally")
    routed = [number for number, line in enumerate(log) if re.match(r"^Info: Routing complete", line)]
    if not routed:
        problems.append("no completed routing in the log")
        after = []
    else:
        after = log[routed[-1]:]

    # utilisation after packing
    usage = {}
    for line in log:
        match = USAGE.match(line)
        if match:
            usage[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for cell, (used, available) in sorted(usage.items()):
        print(f"{cell:<14} {used:>7} / {available:>6}")

    # routed frequencies
    final = {}
    for line in after:
        match = FREQUENCY.match(line)
        if match:
            final[match.group(2)] = (float(match.group(3)), match.group(4), float(match.group(5)))
    for clock, (achieved, state, target) in final.items():
        print(f"routed clock {clock:<14} {achieved:8.2f} MHz  target {target:7.2f} MHz  {state}")
        if state != "PASS":
            problems.append(f"clock {clock} at {achieved:.2f} MHz misses {target:.2f} MHz")
    for clock in clocks:
        if clock not in final:
            problems.append(f"no routed frequency for {clock}")

    if problems:
        print(f"FAIL {name}: " + ", ".join(problems))
        return 1
    print(f"PASS {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
