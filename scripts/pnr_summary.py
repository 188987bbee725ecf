#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py  --  judge one whole-device place-and-route run
# ============================================================================
"""usage: pnr_summary.py RUN_DIR

RUN_DIR holds pnr.log and report.json of one nextpnr run. The run passes
when nextpnr finished, every clock of the design reports its final
frequency with PASS, and the log has no hold-time violation. nextpnr
prints hold violations only when it finds some, so a log without its
final timing section fails instead of passing by silence. The summary
goes to standard output and RUN_DIR/summary.txt."""
import json
import re
import sys

# nextpnr names a clock after its global net, for example $glbnet$clk_core
CLOCKS = {
    "clk_core":       r"clk_core\b",
    "clk_sys":        r"clk_sys\b",
    "clk_ref":        r"clk_ref\b",
    "clk_word_left":  r"clk_word(_left|\[0\])",
    "clk_word_right": r"clk_word(_right|\[1\])",
    "clk_rx0":        r"clk_rx0|eth0_rxc",
    "clk_rx1":        r"clk_rx1|eth1_rxc",
    "osc_25m":        r"osc_25m",
}


def main():
    if len(sys.argv) != 2:
        print("FAIL pnr_summary: usage: pnr_summary.py RUN_DIR")
        return 1
    run = sys.argv[1]
    problems = []
    lines = []
    try:
        log = open(f"{run}/pnr.log").read().splitlines()
    except OSError as error:
        print(f"FAIL pnr_summary: {error}")
        return 1

    # utilisation
    for line in log:
        match = re.match(r"^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW|"
                         r"TRELLIS_IO):\s+(\d+)/\s*(\d+)\s+(\d+)%", line)
        if match:
            lines.append(f"{match.group(1):<14} {int(match.group(2)):>7} / {int(match.group(3)):>6}"
                         f"  {match.group(4):>3} %")

    # final frequency of each clock, the last report in the log
    final = {}
    for line in log:
        match = re.match(r"^(Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': "
                         r"([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", line)
        if match:
            final[match.group(2)] = (float(match.group(3)), match.group(4), float(match.group(5)))
    if not any("Program finished normally" in line for line in log):
        problems.append("nextpnr did not finish normally")
    for clock, (achieved, state, target) in sorted(final.items()):
        lines.append(f"clock {clock:<24} {achieved:8.2f} MHz  target {target:7.2f} MHz  {state}")
        if state != "PASS":
            problems.append(f"clock {clock} at {achieved:.2f} MHz misses {target:.2f} MHz")
    for clock, pattern in CLOCKS.items():
        if not any(re.search(pattern, name) for name in final):
            problems.append(f"no final frequency for {clock}")

    # hold
    hold = [line for line in log if "Hold/min time violation" in line]
    if hold:
        problems.append(f"{len(hold)} hold-time violation lines")
        lines.extend(hold[:10])
    elif final:
        lines.append("hold           no violation reported")

    # report present and readable
    try:
        report = json.load(open(f"{run}/report.json"))
        if "fmax" not in report or "critical_paths" not in report:
            problems.append("report.json lacks fmax or critical_paths")
    except (OSError, ValueError) as error:
        problems.append(f"report.json unreadable: {error}")

    text = "\n".join(lines + [f"problem: {p}" for p in problems])
    text += "\n" + ("PASS" if not problems else "FAIL") + f" pnr_summary {run}\n"
    open(f"{run}/summary.txt", "w").write(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
