#!/usr/bin/env python3
# ============================================================================
# damage_run.py  --  copy of a testbench run with one record bit changed
# ============================================================================
import argparse
import glob
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy the output files of a top testbench run and "
                                                 "change one bit of one record in the copy.")
    parser.add_argument("--prefix", required=True, help="output prefix of the run")
    parser.add_argument("--out", required=True, help="output prefix of the damaged copy")
    parser.add_argument("--record", type=int, default=1, help="record to change, counted from 1 over port 0, then port 1")
    parser.add_argument("--bit", type=int, default=0, help="bit of the 96-bit record, 0 is the last one sent")
    args = parser.parse_args()

    files = sorted(glob.glob(glob.escape(args.prefix) + ".*"))
    if not files:
        print(f"damage_run: no files under {args.prefix}", file=sys.stderr)
        return 1
    for path in files:
        shutil.copyfile(path, args.out + path[len(args.prefix):])

    seen = 0
    for port in (0, 1):
        path = f"{args.out}.port{port}"
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            lines = handle.readlines()
        for index, text in enumerate(lines):
            fields = text.split()
            if fields[:1] != ["record"]:
                continue
            seen += 1
            if seen == args.record:
                value = int(fields[1], 16) ^ (1 << args.bit)
                lines[index] = f"record {value:024x}\n"
                with open(path, "w") as handle:
                    handle.writelines(lines)
                print(f"damage_run: record {args.record} of {args.prefix}, bit {args.bit} changed")
                return 0
    print(f"damage_run: the run holds {seen} records, fewer than {args.record}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
