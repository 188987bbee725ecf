#!/usr/bin/env python3
# ============================================================================
# fake_run.py  --  testbench output files built from the reference model
# ============================================================================
import argparse
import subprocess

CHIPS = 8


def main():
    parser = argparse.ArgumentParser(description="Write the files of a top testbench run that the "
                                                 "device would give if it matched the model exactly.")
    parser.add_argument("--model", required=True)
    parser.add_argument("--stim", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--shift", type=int, default=5000, help="device opening minus stimulus opening")
    parser.add_argument("--damage", action="store_true", help="change one bit of the first record")
    parser.add_argument("--subset", action="store_true", help="judge every frame as a subset")
    parser.add_argument("--drop-record", type=int, default=0,
                        help="leave out this record (from 1) and count its hits on chip 0")
    parser.add_argument("--miscount", action="store_true",
                        help="count one more hit of chip 0 as buffer full and one fewer as clustered")
    parser.add_argument("--drop-reason", choices=["buffer_full", "out_of_range"], default="buffer_full",
                        help="counter that takes the hits of the left-out record")
    args = parser.parse_args()

    # stimulus shifted by the device's time origin
    frames, lines, offsets = 0, [], {}
    with open(args.stim) as handle:
        for number, text in enumerate(handle, start=1):
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "offset":
                offsets[int(fields[1])] = int(fields[2])
                fields[2] = str(int(fields[2]) + args.shift)
            elif fields[0] == "shutter":
                if fields[1] == "open":
                    opening = int(fields[2])
                    delays = {chip: offsets[chip] - opening for chip in range(CHIPS)}
                    frames += 1
                    with open(f"{args.prefix}.delays{frames - 1}", "w") as out:
                        out.write(" ".join(str(delays[chip]) for chip in range(CHIPS)))
                fields[2] = str(int(fields[2]) + args.shift)
            elif fields[0] == "word":
                fields[3] = str(int(fields[3]) + args.shift)
                lines.append(number)
            elif fields[0] in ("down", "up"):
                fields[2] = str(int(fields[2]) + args.shift)
            text = " ".join(fields) + "\n"
            with open(f"{args.prefix}.shifted.stim", "a" if number > 1 else "w") as out:
                out.write(text)
    subprocess.run([args.model, "-o", f"{args.prefix}.expected.rec", f"{args.prefix}.shifted.stim"], check=True)

    # records in packets of up to 120, alternating ports
    items, counts = [], []
    with open(f"{args.prefix}.expected.rec") as handle:
        for text in handle:
            fields = text.split()
            if fields and fields[0] in ("record", "marker"):
                items.append(fields)
            elif fields and fields[0] == "count":
                counts.append(text.strip())
    if args.damage:
        for item in items:
            if item[0] == "record":
                item[1] = item[1][:-1] + format(int(item[1][-1], 16) ^ 1, "x")
                break
    moved = 1 if args.miscount else 0
    if args.drop_record:
        records = [index for index, item in enumerate(items) if item[0] == "record"]
        dropped = items.pop(records[args.drop_record - 1])
        moved += (int(dropped[1], 16) >> 8) & 0xFF
    if moved:
        fields = counts[0].split()
        values = {fields[k]: int(fields[k + 1]) for k in range(2, len(fields), 2)}
        values["clustered"] -= moved
        values[args.drop_reason] += moved
        counts[0] = " ".join(fields[:2] + [f"{name} {value}" for name, value in values.items()])
    ports = [open(f"{args.prefix}.port{port}", "w") for port in (0, 1)]
    for sequence, start in enumerate(range(0, len(items), 120)):
        group = items[start:start + 120]
        port = ports[sequence % 2]
        port.write(f"packet {sequence} {sequence % 2} {len(group)} {1000 * sequence}\n")
        for kind, value in group:
            port.write(f"{kind} {value}\n")
    for port in ports:
        port.close()

    with open(f"{args.prefix}.info", "w") as info:
        for frame in range(frames):
            with open(f"{args.prefix}.delays{frame}") as handle:
                delays = handle.read().split()
            for chip in range(CHIPS):
                info.write(f"measured {frame} {chip} {delays[chip]} 0\n")
            info.write(f"judge {frame} {'subset' if args.subset else 'exact'}\n")
        for text in counts:
            info.write(text[len("count "):].join(["count ", "\n"]))
        info.write("result pass\n")
    for chip in range(CHIPS):
        with open(f"{args.prefix}.fates{chip}", "w") as fates:
            for number in lines:
                fates.write(f"word {chip} {number} delivered 0\n")


if __name__ == "__main__":
    main()
