#!/usr/bin/env python3
# ============================================================================
# ooc_check.py  --  seam merger out-of-context figures against the budget
# ============================================================================
import re
import sys

# ---------------------------------------------------------------- limits
LUT_LIMIT  = 2500
EBR_LIMIT  = 6
MULT_LIMIT = 0
CLOCK_MHZ  = 80.0
MARGIN_MHZ = CLOCK_MHZ * 4 / 3


def fail(reason):
    print(f"FAIL merge-ooc: {reason}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: ooc_check.py PNR_LOG")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")

    # only the figure after routing counts, and the run must have ended
    if "Program finished normally." not in text:
        fail("the run did not finish")
    routed = text.split("Info: Routing complete.", 1)
    if len(routed) != 2:
        fail("no routing in the log")
    frequencies = re.findall(r"Max frequency for clock\s+'clk': ([0-9.]+) MHz", routed[1])
    if not frequencies:
        fail("no routed frequency for clk in the log")
    fmax = float(frequencies[0])

    usage = {}
    for name in ("Total LUT4s", "DP16KD", "MULT18X18D", "TRELLIS_FF"):
        found = re.findall(rf"{name}:\s+(\d+)/\s*\d+", text)
        if not found:
            fail(f"no {name} line in the log")
        usage[name] = int(found[-1])

    print(f"fmax {fmax:.2f} MHz, LUT4 {usage['Total LUT4s']}, EBR {usage['DP16KD']}, "
          f"MULT18X18D {usage['MULT18X18D']}, FF {usage['TRELLIS_FF']}")
    problems = []
    if fmax < MARGIN_MHZ:
        problems.append(f"fmax {fmax:.2f} MHz below the {MARGIN_MHZ:.1f} MHz margin")
    if usage["Total LUT4s"] > LUT_LIMIT:
        problems.append(f"{usage['Total LUT4s']} LUT4 over {LUT_LIMIT}")
    if usage["DP16KD"] > EBR_LIMIT:
        problems.append(f"{usage['DP16KD']} EBR over {EBR_LIMIT}")
    if usage["MULT18X18D"] > MULT_LIMIT:
        problems.append(f"{usage['MULT18X18D']} multipliers over {MULT_LIMIT}")
    if problems:
        fail(", ".join(problems))
    print("PASS merge-ooc")


if __name__ == "__main__":
    main()
