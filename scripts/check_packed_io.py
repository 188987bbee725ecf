#!/usr/bin/env python3
# ============================================================================
# check_packed_io.py  --  packed netlist I/O against the LPF
# ============================================================================
"""usage: check_packed_io.py PACKED.json PINS.lpf

Every LOCATE and IOBUF of the LPF must appear on exactly one I/O cell of the
packed netlist, with the same site and I/O standard, and no I/O cell may be
left without a site."""
import json
import re
import sys


def read_lpf(path):
    sites, standards = {}, {}
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        locate = re.match(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$', line)
        iobuf = re.match(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);$', line)
        if locate:
            sites[locate.group(1)] = locate.group(2)
        elif iobuf:
            found = re.search(r"IO_TYPE=(\w+)", iobuf.group(2))
            if not found:
                sys.exit(f"{path}:{number}: IOBUF without IO_TYPE")
            standards[iobuf.group(1)] = found.group(1)
        elif not re.match(r"(BANK|FREQUENCY|BLOCK|SYSCONFIG|MAXDELAY|INPUT_SETUP|CLOCK_TO_OUT)\b", line):
            sys.exit(f"{path}:{number}: unparsed line: {line}")
    return sites, standards


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    packed, lpf = sys.argv[1], sys.argv[2]
    sites, standards = read_lpf(lpf)
    if not sites:
        sys.exit(f"{lpf}: no LOCATE")
    design = json.load(open(packed))
    top = next(iter(design["modules"].values()))
    cells = [cell for cell in top["cells"].values() if cell["type"] == "TRELLIS_IO"]
    if not cells:
        sys.exit(f"{packed}: no I/O cell")

    placed = {}
    errors = []
    for cell in cells:
        attributes = cell.get("attributes", {})
        site = attributes.get("LOC")
        if not site:
            errors.append(f"I/O cell {attributes.get('hdlname', '?')} has no site")
            continue
        if site in placed:
            errors.append(f"site {site} holds two I/O cells")
        placed[site] = attributes.get("IO_TYPE", "")

    for port, site in sorted(sites.items()):
        standard = standards.get(port)
        if standard is None:
            errors.append(f"{port}: no IOBUF in the LPF")
        elif site not in placed:
            errors.append(f"{port}: site {site} has no I/O cell in the packed netlist")
        elif placed[site] != standard:
            errors.append(f"{port}: site {site} is {placed[site] or 'unset'}, the LPF says {standard}")
    if len(placed) != len(sites):
        errors.append(f"{len(placed)} placed I/O cells against {len(sites)} LOCATEs")

    for error in errors:
        print(f"check_packed_io: {error}")
    if errors:
        print(f"FAIL check-packed-io: {len(errors)} errors")
        sys.exit(1)
    print(f"PASS check-packed-io: {len(sites)} ports on their sites and standards")


if __name__ == "__main__":
    main()
