#!/usr/bin/env python3
# ============================================================================
# check_crossings.py  --  clock crossings of the netlist and routed delays
# ============================================================================
"""Check every clock crossing of the synthesized design against the list.

usage: check_crossings.py [-v] NETLIST.json CROSSINGS.rst [REPORT.json ...]

NETLIST.json is the flattened yosys netlist of synth_ecp5. CROSSINGS.rst is
the clock document whose crossing table lists each pair of domains with its
bound. Each REPORT.json is a nextpnr timing report of a routed run, and the
worst cross-domain path of every listed pair must meet the pair's bound.
-v lists the endpoint registers of each crossing. Exit status 0 only when
every check ran and passed.
"""
import json
import os
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------- synchronizers
# A path may cross into a synchronizer stage from any domain. Data may cross
# without one only from a register or memory that the protocol holds stable
# while it is read: handshake_xfer's held word and the FIFO memories.
SYNC_FILES = {"rtl/common/sync_bits.sv", "rtl/common/reset_sync.sv"}
STABLE_REGISTERS = [("rtl/common/handshake_xfer.sv", "held")]
STABLE_MEMORIES = {"rtl/common/cdc_fifo.sv", "rtl/eth/eth_rx_buffer.sv"}

CLOCK_PORTS = {
    "TRELLIS_FF": "CLK",
    "TRELLIS_DPR16X4": "WCK",
    "IDDRX2F": "SCLK",
    "IDDRX1F": "SCLK",
    "ODDRX1F": "SCLK",
}

# start-up controls of the edge clocks, driven from the oscillator domain
START_CONTROLS = {
    "ECLKSYNCB": ("STOP",),
    "CLKDIVF": ("RST", "ALIGNWD"),
    "IDDRX2F": ("RST",),
}

EXTERNAL = "external"
COMB_TYPES = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "MULT18X18D", "INV"}


def fail(message):
    print(f"FAIL check_crossings: {message}")
    sys.exit(1)


def rtl_source(cell):
    """File and line of the RTL statement behind a cell, if yosys kept one."""
    for part in cell.get("attributes", {}).get("src", "").split("|"):
        match = re.match(r"^(rtl/[^:]+):(\d+)", part)
        if match:
            return match.group(1), int(match.group(2))
    return None, None


def block_line(path, register):
    """Line of the always_ff block that assigns a register."""
    lines = open(path).read().splitlines()
    block = None
    for number, line in enumerate(lines, 1):
        if "always_ff" in line:
            block = number
        if re.search(rf"\b{register}\s*<=", line):
            if block is None:
                break
            return block
    fail(f"{path}: no always_ff block assigns {register}")


def instance_files(cells):
    """Source file of each instance path, from the flops that name it."""
    files = {}
    for cell_name, cell in cells.items():
        path, _ = rtl_source(cell)
        if path and "." in cell_name:
            files.setdefault(cell_name.rsplit(".", 1)[0], path)
    return files


def file_of(cell_name, cell, files):
    path, _ = rtl_source(cell)
    prefix = cell_name
    while path is None and "." in prefix:
        prefix = prefix.rsplit(".", 1)[0]
        path = files.get(prefix)
    return path


# ---------------------------------------------------------------- crossing table
def read_table(path):
    """Rows of the crossing table: number, from domains, to domains, bound."""
    rows = []
    lines = open(path).read().splitlines()
    rulers = [i for i, line in enumerate(lines) if re.match(r"^====  =+", line)]
    if len(rulers) < 3:
        fail(f"{path}: crossing table not found")
    start, _, end = rulers[:3]
    columns = [m.span() for m in re.finditer(r"=+", lines[start])]
    row = None
    for line in lines[start + 3:end]:
        cells = [line[a:b if k + 1 < len(columns) else None].strip()
                 for k, (a, b) in enumerate(columns)]
        if cells[0]:
            row = {"number": int(cells[0]), "from": cells[1], "to": cells[2],
                   "synchronizer": cells[4], "bound": cells[5]}
            rows.append(row)
        elif row is not None:
            row["from"] += " " + cells[1] if cells[1] else ""
            row["to"] += " " + cells[2] if cells[2] else ""
            row["bound"] += " " + cells[5] if cells[5] else ""
    for row in rows:
        row["from"] = domains_of(row["from"], row["number"])
        row["to"] = domains_of(row["to"], row["number"])
        bound = row["bound"].strip()
        match = re.match(r"^([0-9.]+) ns$", bound)
        if not match and bound != "none":
            fail(f"crossing table row {row['number']}: bound '{bound}' is neither a delay nor none")
        row["bound"] = float(match.group(1)) if match else None
    return rows


def domains_of(text, number):
    names = [name.strip() for name in text.replace(" and ", ",").split(",") if name.strip()]
    if not names or any(not re.match(r"^[a-z_0-9]+$", name) for name in names):
        fail(f"crossing table row {number}: domain list '{text}' is not a list of clock names")
    return names


# ---------------------------------------------------------------- netlist
def load(path):
    netlist = json.load(open(path))
    tops = [m for m in netlist["modules"].values()
            if m.get("attributes", {}).get("top") in ("00000000000000000000000000000001", 1)]
    if len(tops) != 1:
        fail(f"{path}: expected one top module, found {len(tops)}")
    return tops[0]


def domain_names(module):
    """Name each clock net after its shortest top-level name."""
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)
    cache = {}

    def name_of(bit):
        if bit not in cache:
            candidates = sorted(names.get(bit, [f"net{bit}"]), key=lambda n: ("." in n, len(n), n))
            cache[bit] = candidates[0]
        return cache[bit]
    return name_of


def analyse(module, root):
    cells = module["cells"]
    files = instance_files(cells)
    stable_blocks = {(path, block_line(f"{root}/{path}", register))
                     for path, register in STABLE_REGISTERS}
    name_of = domain_names(module)
    driver = {}
    for cell_name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for index, bit in enumerate(cell["connections"][port]):
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port, index)
    for port_name, port in module["ports"].items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                if isinstance(bit, int):
                    driver.setdefault(bit, (None, port_name, 0))

    def clock_of(cell, port):
        bits = cell["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int):
            return None
        return name_of(bits[0])

    # tags: (domain, stable) of every source that reaches a bit
    memo = {}

    def source_tags(cell_name, port):
        cell = cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            stable = rtl_source(cell) in stable_blocks
            return frozenset({(clock_of(cell, "CLK"), stable)})
        if kind == "TRELLIS_DPR16X4":
            stable = file_of(cell_name, cell, files) in STABLE_MEMORIES
            return None, frozenset({(clock_of(cell, "WCK"), stable)}), ("RAD",)
        if kind == "DP16KD":
            clocks = {clock_of(cell, "CLKA"), clock_of(cell, "CLKB")} - {None}
            stable = len(clocks) > 1 and file_of(cell_name, cell, files) in STABLE_MEMORIES
            return frozenset((clock, stable) for clock in clocks)
        if kind in ("IDDRX2F", "IDDRX1F"):
            return frozenset({(clock_of(cell, "SCLK"), False)})
        if kind == "EHXPLLL" and port == "LOCK":
            return frozenset({("pll_lock", False)})
        if kind in ("TRELLIS_IO", "DELAYF", "DELAYG", "EHXPLLL", "ECLKSYNCB", "CLKDIVF",
                    "ECLKBRIDGECS"):
            return frozenset({(EXTERNAL, False)})
        return None

    def tags_of(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in memo:
            return memo[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            found = driver.get(current)
            if found is None or found[0] is None:
                memo[current] = frozenset({(EXTERNAL, False)}) if found else frozenset()
                stack.pop()
                continue
            cell_name, port, _ = found
            cell = cells[cell_name]
            fixed = source_tags(cell_name, port)
            if isinstance(fixed, frozenset):
                memo[current] = fixed
                stack.pop()
                continue
            if fixed is None:
                if cell["type"] not in COMB_TYPES:
                    fail(f"cell type {cell['type']} of {cell_name} has no crossing rule")
                inputs = [b for p, d in cell["port_directions"].items() if d == "input"
                          for b in cell["connections"][p]]
                extra = frozenset()
            else:
                _, extra, ports = fixed
                inputs = [b for p in ports for b in cell["connections"].get(p, [])]
            pending = [b for b in inputs if isinstance(b, int) and b not in memo]
            if pending:
                if len(stack) > 4 * len(driver):
                    fail("combinational loop in the netlist")
                stack.extend(pending)
                continue
            tags = set(extra)
            for b in inputs:
                if isinstance(b, int):
                    tags |= memo[b]
            memo[current] = frozenset(tags)
            stack.pop()
        return memo[bit]

    # endpoints: every input of a clocked element
    endpoints = []
    for cell_name, cell in cells.items():
        kind = cell["type"]
        if kind in CLOCK_PORTS:
            clock = clock_of(cell, CLOCK_PORTS[kind])
            skip = {CLOCK_PORTS[kind], "RAD"} if kind == "TRELLIS_DPR16X4" else {CLOCK_PORTS[kind]}
            if kind in ("IDDRX2F", "IDDRX1F"):
                skip |= {"D", "ECLK"} | set(START_CONTROLS.get(kind, ()))
            ports = [p for p, d in cell["port_directions"].items() if d == "input" and p not in skip]
            endpoints.append((cell_name, clock, ports, {clock}))
        elif kind == "DP16KD":
            # In the 36-bit mode both data buses belong to the writing port,
            # so the block is checked as one endpoint with two clocks.
            clocks = [clock_of(cell, "CLKA"), clock_of(cell, "CLKB")]
            ports = [p for p, d in cell["port_directions"].items()
                     if d == "input" and p not in ("CLKA", "CLKB")]
            for clock in dict.fromkeys(clocks):
                endpoints.append((cell_name, clock, ports, set(clocks)))
        if kind in START_CONTROLS:
            endpoints.append((cell_name, "osc_25m", list(START_CONTROLS[kind]), {"osc_25m"}))

    crossings = defaultdict(int)
    examples = defaultdict(set)
    violations = []
    for cell_name, clock, ports, own in endpoints:
        if clock is None:
            continue
        cell = cells[cell_name]
        synchronizer = file_of(cell_name, cell, files) in SYNC_FILES
        for port in ports:
            for bit in connections_of(cell, port):
                for domain, stable in tags_of(bit):
                    if domain in own or domain == EXTERNAL:
                        continue
                    crossings[(domain, clock)] += 1
                    examples[(domain, clock)].add(cell_name.split("_TRELLIS_FF")[0])
                    if not (synchronizer or stable):
                        violations.append((cell_name, port, domain, clock))
    return crossings, examples, violations


def connections_of(cell, port):
    return [bit for bit in cell["connections"].get(port, []) if isinstance(bit, int)]


# ---------------------------------------------------------------- routed delays
def clock_name(text):
    """Domain name of a nextpnr clock such as $glbnet$eth0_rxc$TRELLIS_IO_IN."""
    name = text.split()[-1].replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    name = {"eth0_rxc": "clk_rx0", "eth1_rxc": "clk_rx1"}.get(name, name)
    return re.sub(r"^clk_word\[0\]$", "clk_word_left", re.sub(r"^clk_word\[1\]$", "clk_word_right", name))


def routed_worst(report_path):
    report = json.load(open(report_path))
    if "critical_paths" not in report:
        fail(f"{report_path}: no critical_paths section")
    worst = {}
    for path in report["critical_paths"]:
        source = clock_name(path["from"])
        target = clock_name(path["to"])
        if source == target:
            continue
        delay = sum(step["delay"] for step in path["path"])
        worst[(source, target)] = max(delay, worst.get((source, target), 0.0))
    return worst


# ---------------------------------------------------------------- main
def main():
    flags = [a for a in sys.argv[1:] if a.startswith("-")]
    sys.argv = [sys.argv[0]] + [a for a in sys.argv[1:] if not a.startswith("-")]
    if len(sys.argv) < 3:
        fail("usage: check_crossings.py [-v] NETLIST.json CROSSINGS.rst [REPORT.json ...]")
    rows = read_table(sys.argv[2])
    listed = {}
    for row in rows:
        # a handshake or FIFO also returns its acknowledge or read pointer
        returns = row["synchronizer"].split()[0] in ("handshake_xfer", "cdc_fifo")
        for source in row["from"]:
            for target in row["to"]:
                listed.setdefault((source, target), []).append(row)
                if returns:
                    listed.setdefault((target, source), []).append(row)
    module = load(sys.argv[1])
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    crossings, examples, violations = analyse(module, root)

    failures = 0
    for (source, target), count in sorted(crossings.items()):
        rows_of_pair = listed.get((source, target), [])
        numbers = ",".join(str(r["number"]) for r in rows_of_pair) or "-"
        print(f"crossing {source:>16} -> {target:<16} {count:6d} endpoint bits  rows {numbers}")
        if "-v" in flags:
            for name in sorted(examples[(source, target)]):
                print(f"    {name}")
        if not rows_of_pair:
            print(f"  unlisted crossing {source} -> {target}")
            failures += 1
    seen = set(crossings)
    for pair, rows_of_pair in sorted(listed.items()):
        if pair not in seen:
            print(f"  listed pair {pair[0]} -> {pair[1]} (rows "
                  f"{','.join(str(r['number']) for r in rows_of_pair)}) has no path in the netlist")
            failures += 1
    for cell_name, port, source, target in violations[:40]:
        print(f"  unsynchronized {source} -> {target}: {cell_name} {port}")
    if violations:
        print(f"  {len(violations)} unsynchronized endpoint bits")
        failures += 1

    for report_path in sys.argv[3:]:
        worst = routed_worst(report_path)
        for pair, rows_of_pair in sorted(listed.items()):
            if pair not in seen:
                continue
            bounds = [r["bound"] for r in rows_of_pair if r["bound"] is not None]
            if pair[0] == "pll_lock" or not bounds:
                print(f"routed {pair[0]:>16} -> {pair[1]:<16} no bound, asynchronous")
                continue
            if pair not in worst:
                print(f"  routed {pair[0]} -> {pair[1]}: no path in {report_path}")
                failures += 1
                continue
            state = "meets" if worst[pair] <= min(bounds) else "MISSES"
            print(f"routed {pair[0]:>16} -> {pair[1]:<16} {worst[pair]:6.2f} ns  "
                  f"bound {min(bounds):6.2f} ns  {state}")
            if state != "meets":
                failures += 1

    if failures:
        fail(f"{failures} crossing check(s) failed")
    print("PASS check_crossings")


if __name__ == "__main__":
    main()
