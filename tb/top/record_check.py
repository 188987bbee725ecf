#!/usr/bin/env python3
# ============================================================================
# record_check.py  --  device records checked against a rule, not the model
# ============================================================================
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scoreboard import Failure, read_info, read_packets, split_frames  # noqa: E402

FLAG_DEGRADED = 0x02


# ---------------------------------------------------------------- records
def chip_of(x, y):
    column, row = x // 256, y // 256
    return column if row == 0 else 4 + column


def frame_records(prefix):
    """Records of every frame, each with its pixel centroid, its time in
    fine bins unwrapped against the frame's opening, its size and flags."""
    info = read_info(prefix)
    items, problems = read_packets(prefix)
    if problems:
        raise Failure("; ".join(problems[:4]))
    frames = split_frames(items, info)
    result = []
    for frame in frames:
        if frame["open"] is None or frame["close"] is None:
            raise Failure("a frame without its opening or closing marker")
        records = []
        for text in frame["lines"]:
            kind, value = text.split()[:2]
            if kind != "record":
                continue
            word = int(value, 16)
            delta = ((word >> 32) - 16 * frame["open"]) & 0xFFFFFFFF
            if delta >= 1 << 31:
                delta -= 1 << 32
            records.append({"x": (word >> 80) >> 6, "y": (word >> 64 & 0xFFFF) >> 6,
                            "time": (16 * frame["open"] + delta) / 16.0,
                            "size": word >> 8 & 0xFF, "flags": word & 0xFF})
        result.append((frame["open"], records))
    return info, result


# ---------------------------------------------------------------- degraded flag
def check_degraded(args):
    """Every record of the lost chip carries the chip link degraded flag, and
    there are exactly the given number of them, each of the given size."""
    _info, frames = frame_records(args.prefix)
    problems = []
    own = [record for _open, records in frames for record in records
           if chip_of(record["x"], record["y"]) == args.chip]
    if len(own) != args.records:
        problems.append(f"{len(own)} records on chip {args.chip}, {args.records} expected")
    for record in own:
        if record["size"] != args.size:
            problems.append(f"record at {record['time']:.1f} of size {record['size']}, {args.size} expected")
    unflagged = [record for record in own if not record["flags"] & FLAG_DEGRADED]
    for record in own:
        print(f"chip {args.chip} record at {record['time'] - frames[0][0]:.1f} fine bins after the opening, "
              f"size {record['size']}, flags {record['flags']:02x}")
    cases = []
    if problems:
        cases.append("records")
    if unflagged:
        problems.append(f"{len(unflagged)} of {len(own)} records of chip {args.chip} without the chip link "
                        f"degraded flag")
        cases.append("degraded_flag")
    return problems, cases


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Check device records against a rule of the specification.")
    parser.add_argument("--prefix", required=True, help="output prefix of the testbench run")
    parser.add_argument("--name", required=True)
    parser.add_argument("--failed", default="", help="cases that failed in an earlier step of the target")
    sub = parser.add_subparsers(dest="check", required=True)
    degraded = sub.add_parser("degraded", help="records of a lost chip and their flag")
    degraded.add_argument("--chip", type=int, required=True)
    degraded.add_argument("--records", type=int, required=True)
    degraded.add_argument("--size", type=int, required=True)
    args = parser.parse_args()

    try:
        problems, cases = check_degraded(args)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        problems, cases = [str(error)], ["unreadable"]
    cases = sorted(set(args.failed.split()) | set(cases))
    for text in problems[:30]:
        print(f"  {text}")
    if cases:
        print(f"FAIL {args.name}: {' '.join(cases)}")
        return 1
    print(f"PASS {args.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
