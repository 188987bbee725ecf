#!/usr/bin/env python3
# ============================================================================
# check_pins.py  --  pin, bank and I/O standard check of the LPF
# ============================================================================
import argparse
import json
import os
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# ---------------------------------------------------------------- I/O standards
#                 supply  differential
IO_TYPES = {
    "LVCMOS33": (3.3, False),
    "LVTTL33":  (3.3, False),
    "LVCMOS25": (2.5, False),
    "LVCMOS18": (1.8, False),
    "LVCMOS15": (1.5, False),
    "LVCMOS12": (1.2, False),
    "LVDS":     (2.5, True),
}

IOBUF_KEYS = {"IO_TYPE", "DIFFRESISTOR", "PULLMODE", "SLEWRATE", "DRIVE",
              "HYSTERESIS", "OPENDRAIN", "CLAMP"}

# The Trellis tile data define OUTPUT_LVDS only for PIO A of the left and right
# PIC tiles, so a true LVDS driver needs an A pin in one of these banks.
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}
CONFIG_BANK = 8

CLOCK_FUNCTION = re.compile(r"^PCLKT\d+_\d+$|GPLL\d+T_IN$")

STATEMENTS = [
    ("locate", re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+[0-9]+)"$')),
    ("iobuf", re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)$')),
    ("frequency", re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s+MHZ$')),
    ("bank", re.compile(r'^BANK\s+(\d+)\s+VCCIO\s+([0-9.]+)\s+V$')),
]


class Checker:
    def __init__(self):
        self.errors = []

    def error(self, kind, text):
        self.errors.append(f"{kind}: {text}")


# ---------------------------------------------------------------- port lists
def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_port_file(path):
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.match(r"^(input|output|inout)\s+([A-Za-z_]\w*)\s*(?:\[(\d+):(\d+)\])?$", line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed port line")
            direction, name, msb, lsb = match.groups()
            msb = None if msb is None else int(msb)
            lsb = None if lsb is None else int(lsb)
            for bit in expand(name, msb, lsb):
                ports[bit] = direction
    return ports


def read_port_sv(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not match:
        raise ValueError(f"{path}: module {top} not found")
    rest = text[match.end():]
    rest = re.sub(r"^\s*import\s+[\w:*,\s]+;", "", rest)
    if rest.lstrip().startswith("#"):
        depth, index = 0, rest.index("(")
        for index in range(rest.index("("), len(rest)):
            depth += {"(": 1, ")": -1}.get(rest[index], 0)
            if depth == 0:
                break
        rest = rest[index + 1:]
    start = rest.index("(")
    depth = 0
    for end in range(start, len(rest)):
        depth += {"(": 1, ")": -1}.get(rest[end], 0)
        if depth == 0:
            break
    ports = {}
    direction, msb, lsb = None, None, None
    for item in rest[start + 1:end].split(","):
        item = item.strip()
        if not item:
            continue
        head = re.match(r"^(input|output|inout)\b(.*)$", item, flags=re.S)
        if head:
            direction = head.group(1)
            item = head.group(2)
            width = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", item)
            msb, lsb = (int(width.group(1)), int(width.group(2))) if width else (None, None)
        name = re.search(r"([A-Za-z_]\w*)\s*$", item)
        if direction is None or not name:
            raise ValueError(f"{path}: unparsed port '{item}'")
        for bit in expand(name.group(1), msb, lsb):
            ports[bit] = direction
    return ports


# ---------------------------------------------------------------- device data
def read_iodb(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"device database {path} not found")
    database = json.load(open(path))
    if PACKAGE not in database.get("packages", {}):
        raise ValueError(f"{path}: package {PACKAGE} missing")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    by_site = {}
    for pin, site in database["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        meta = metadata.get(key)
        if meta is None:
            raise ValueError(f"{path}: pin {pin} has no metadata")
        pins[pin] = {"key": key, "bank": meta["bank"], "pio": site["pio"],
                     "function": meta.get("function", "")}
        by_site[key] = pin
    return pins, by_site


# ---------------------------------------------------------------- LPF
def read_lpf(path, check):
    locate, iobuf, frequency, banks = {}, {}, {}, {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = re.sub(r"(#|//).*$", "", raw).strip()
            if not line:
                continue
            if not line.endswith(";"):
                check.error("unparsed line", f"{path}:{number}: {raw.strip()}")
                continue
            for statement in line[:-1].split(";"):
                statement = " ".join(statement.split())
                for kind, pattern in STATEMENTS:
                    match = pattern.match(statement)
                    if match:
                        break
                else:
                    check.error("unparsed line", f"{path}:{number}: {raw.strip()}")
                    continue
                where = f"{path}:{number}"
                if kind == "locate":
                    name, site = match.groups()
                    if name in locate:
                        check.error("located twice", f"{where}: {name}")
                    locate[name] = (site, where)
                elif kind == "iobuf":
                    name = match.group(1)
                    settings = dict(pair.split("=") for pair in match.group(2).split())
                    unknown = set(settings) - IOBUF_KEYS
                    if unknown:
                        check.error("unparsed line", f"{where}: unknown IOBUF key {sorted(unknown)}")
                    if name in iobuf:
                        check.error("IOBUF twice", f"{where}: {name}")
                    iobuf[name] = (settings, where)
                elif kind == "frequency":
                    frequency[match.group(1)] = float(match.group(2))
                else:
                    banks[int(match.group(1))] = float(match.group(2))
    return locate, iobuf, frequency, banks


# ---------------------------------------------------------------- rules
def check_pins(ports, clock_ports, locate, iobuf, frequency, banks, pins, by_site, check):
    used = {}

    for name in sorted(set(locate) | set(iobuf) | set(frequency)):
        if name not in ports:
            check.error("not a port", f"{name} is constrained but is no top-level port")

    for name, direction in sorted(ports.items()):
        if name not in locate:
            check.error("no pin", f"{name} has no LOCATE")
            continue
        if name not in iobuf or "IO_TYPE" not in iobuf[name][0]:
            check.error("no IO_TYPE", f"{name} has no IOBUF IO_TYPE")
            continue
        site, where = locate[name]
        settings = iobuf[name][0]
        if site not in pins:
            check.error("no such pin", f"{where}: {name} on {site}, not a {PACKAGE} I/O pin")
            continue
        pin = pins[site]
        bank = pin["bank"]
        io_type = settings["IO_TYPE"]

        if io_type not in IO_TYPES:
            check.error("unknown IO_TYPE", f"{name} has IO_TYPE {io_type}")
            continue
        supply, differential = IO_TYPES[io_type]

        if bank == CONFIG_BANK:
            check.error("configuration bank", f"{name} on {site} in bank {bank}")
        elif bank not in banks:
            check.error("bank voltage", f"{name} on {site}: bank {bank} has no BANK VCCIO line")
        elif banks[bank] != supply:
            check.error("bank voltage", f"{name} is {io_type} ({supply} V) on {site} in bank {bank} at {banks[bank]} V")

        claimed = [site]
        if differential:
            if direction == "output":
                if bank not in LVDS_OUTPUT_BANKS or pin["pio"] != "A":
                    check.error("LVDS output pin", f"{name} on {site} (bank {bank}, PIO {pin['pio']}) has no true LVDS driver")
            elif pin["pio"] not in ("A", "C"):
                check.error("differential pair side", f"{name} on {site} is PIO {pin['pio']}, not the true (A or C) side")
            if pin["pio"] in ("A", "C"):
                row, col, pio = pin["key"]
                other = by_site.get((row, col, "B" if pio == "A" else "D"))
                if other is None:
                    check.error("differential pair side", f"{name} on {site} has no complement pin in {PACKAGE}")
                else:
                    claimed.append(other)
            if direction == "input" and settings.get("DIFFRESISTOR") != "100":
                check.error("termination", f"{name} is an LVDS input without DIFFRESISTOR=100")
            if "DRIVE" in settings or "SLEWRATE" in settings:
                check.error("differential setting", f"{name} sets DRIVE or SLEWRATE on a differential pin")
        elif "DIFFRESISTOR" in settings:
            check.error("differential setting", f"{name} sets DIFFRESISTOR on a single-ended pin")

        for claim in claimed:
            if claim in used:
                check.error("pin used twice", f"{claim} is taken by {used[claim]} and {name}")
            else:
                used[claim] = name

        if name in clock_ports or name in frequency:
            if direction != "input":
                check.error("clock pin", f"{name} has a FREQUENCY but is no input")
            elif not CLOCK_FUNCTION.search(pin["function"]):
                check.error("clock pin", f"{name} on {site} ({pin['function'] or 'no clock function'}) is not clock-capable")

    for name in clock_ports:
        if name in ports and name not in frequency:
            check.error("clock pin", f"{name} has no FREQUENCY")

    return used


def main():
    parser = argparse.ArgumentParser(description="check the pinout against the device database")
    parser.add_argument("lpf")
    parser.add_argument("--ports", help="port list file (direction name [msb:lsb]) or SystemVerilog top")
    parser.add_argument("--top", default="bretten_ccu")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--clocks", default="osc_25m,eth0_rxc,eth1_rxc")
    parser.add_argument("--name", default="check_pins")
    args = parser.parse_args()

    check = Checker()
    try:
        pins, by_site = read_iodb(args.iodb)
        if args.ports.endswith(".sv") or args.ports.endswith(".v"):
            ports = read_port_sv(args.ports, args.top)
        else:
            ports = read_port_file(args.ports)
        locate, iobuf, frequency, banks = read_lpf(args.lpf, check)
    except (OSError, ValueError, KeyError) as problem:
        print(f"FAIL {args.name}: {problem}")
        return 1

    if not ports:
        print(f"FAIL {args.name}: no ports read from {args.ports}")
        return 1

    clock_ports = [name for name in args.clocks.split(",") if name]
    used = check_pins(ports, clock_ports, locate, iobuf, frequency, banks, pins, by_site, check)

    for line in check.errors:
        print("error: " + line)
    if check.errors:
        print(f"FAIL {args.name}: {len(check.errors)} errors in {args.lpf}")
        return 1

    print(f"PASS {args.name}: {len(ports)} ports on {len(used)} of {len(pins)} pins, {args.lpf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
