#!/usr/bin/env python3
# ============================================================================
# placement_png.py  --  draw a routed design's placement as PNG
# ============================================================================
"""usage: placement_png.py ROUTED.json OUT.png [GROUP=REGEX ...]

Each tile is coloured by the group that owns most of its cells. Groups are
matched in order against the cell name; unmatched cells are grey."""
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200),
    (245, 130, 48), (145, 30, 180), (70, 240, 240), (240, 50, 230),
    (210, 245, 60), (250, 190, 190), (0, 128, 128), (170, 110, 40),
]
DEFAULT_GROUPS = [
    ("link", r"link"), ("sort", r"sort"), ("engine", r"engine"),
    ("merge", r"merge"), ("divide", r"divid"), ("record", r"record|sdram|ring"),
    ("eth", r"eth|mac|udp"), ("regs", r"regs|counter|chip_control"),
]
SCALE = 5


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3])
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    netlist, out = sys.argv[1], sys.argv[2]
    groups = DEFAULT_GROUPS
    if len(sys.argv) > 3:
        groups = [tuple(arg.split("=", 1)) for arg in sys.argv[3:]]
    patterns = [(name, re.compile(regex)) for name, regex in groups]

    with open(netlist) as handle:
        design = json.load(handle)
    modules = design["modules"]
    top = next(iter(modules.values()))
    tiles = defaultdict(Counter)
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit(f"unparsed BEL {bel!r}")
        group = next((gname for gname, regex in patterns if regex.search(name)), None)
        tiles[(int(match.group(1)), int(match.group(2)))][group] += 1
        placed += 1
    if placed == 0:
        sys.exit("no placed cell in the netlist")

    width = (max(x for x, _ in tiles) + 2) * SCALE
    height = (max(y for _, y in tiles) + 2) * SCALE
    pixels = bytearray([255] * width * height * 3)
    colour = {gname: PALETTE[index % len(PALETTE)] for index, (gname, _) in enumerate(patterns)}
    for (x, y), count in tiles.items():
        group = count.most_common(1)[0][0]
        rgb = colour.get(group, (150, 150, 150))
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(rgb)
    write_png(out, width, height, pixels)

    legend = ", ".join(f"{gname} rgb{colour[gname]}" for gname, _ in patterns)
    print(f"{placed} placed cells, {len(tiles)} tiles; {legend}; other grey")


if __name__ == "__main__":
    main()
