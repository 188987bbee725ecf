#!/usr/bin/env python3
# ============================================================================
# record_check.py  --  device records checked against a rule, not the model
# ============================================================================
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scoreboard import Failure, read_fates, read_info, read_packets, split_frames  # noqa: E402

FLAG_DEGRADED = 0x02
CHIP_TIME     = 1 << 18
FINE_PS       = 1562.5
FINE_PER_US   = 640
RELEASE_LAG   = 23.5 * FINE_PER_US
WINDOW_TICKS  = 4


# ---------------------------------------------------------------- records
def chip_of(x, y):
    column, row = x // 256, y // 256
    return column if row == 0 else 4 + column


def module_pixel(chip, column, row):
    if chip < 4:
        return 256 * chip + column, row
    return 256 * (chip - 4) + 255 - column, 511 - row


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


# ---------------------------------------------------------------- proven again
def chip_words(prefix, chip):
    """(line, fate, sent ps, lane, value) of every stimulus word of the chip."""
    words = []
    with open(f"{prefix}.fates{chip}") as handle:
        for text in handle:
            fields = text.split()
            if fields[0] == "word":
                words.append((int(fields[2]), fields[3], float(fields[4]), int(fields[5]), int(fields[6], 16)))
    return words


def register_state(prefix, chip):
    """CHIP_STATUS and the chip's DOWN_TIME after each frame."""
    status, down_time = {}, {}
    with open(f"{prefix}.info") as handle:
        for text in handle:
            fields = text.split()
            if fields[:1] == ["status"]:
                status[int(fields[1])] = int(fields[2], 16)
            elif fields[:1] == ["down_time"] and int(fields[2]) == chip:
                down_time[int(fields[1])] = int(fields[3])
    return status, down_time


def check_reproven(args):
    """One marker of the chip and the word after it are discarded by a code
    error, and the chip is never declared down. Only records of the chip whose
    last hit lies before the release point at the next marker, T_next -
    23.5 us plus the margin, may carry the chip link degraded flag, at most
    the given number of them, and no record of another chip. A record is
    placed by its time centroid, which lies at most the spread of its hits
    (12 fine bins in the stimulus) before its last hit."""
    info, frames = frame_records(args.prefix)
    if len(frames) != 1:
        raise Failure(f"{len(frames)} frames, the check takes one")
    opening, records = frames[0]
    fates, _answers = read_fates(args.prefix)
    problems, cases = [], set()

    # discarded words and the markers around them
    words = chip_words(args.prefix, args.chip)
    discarded = [word for word in words if word[1] == "error"]
    others = sorted(line for line, (fate, _sent) in fates.items() if fate == "error"
                    and all(word[0] != line for word in words))
    if len(discarded) != 2 or discarded[0][4] >> 44 != 0x6 or discarded[1][3] != discarded[0][3]:
        raise Failure(f"chip {args.chip}: discarded words on lines {[word[0] for word in discarded]}, "
                      f"a marker and the next word on its lane expected")
    if others:
        problems.append(f"words of other chips discarded on lines {others[:8]}")
        cases.add("discarded")
    lost_line, lost_sent = discarded[0][0], discarded[0][2]
    markers = [word for word in words if word[4] >> 44 == 0x6 and word[1] == "delivered"]
    before = max((word for word in markers if word[2] < lost_sent), key=lambda word: word[2])
    after = min((word for word in markers if word[2] > lost_sent), key=lambda word: word[2])
    open_ps = info["opened"][0]
    next_marker = (after[2] - open_ps) / FINE_PS
    gap = (after[2] - before[2]) / 1.0e6
    boundary = next_marker - RELEASE_LAG + args.margin_us * FINE_PER_US
    print(f"chip {args.chip}: marker on line {lost_line} discarded, next marker {next_marker / FINE_PER_US:.3f} us "
          f"after the opening and {gap:.3f} us after the one before; records ending after "
          f"{boundary / FINE_PER_US:.3f} us must be unflagged")
    if gap < args.least_gap_us:
        problems.append(f"markers {gap:.3f} us apart around the lost one, {args.least_gap_us:g} us at least "
                        f"so that the chip goes unproven")
        cases.add("stimulus")

    # never declared down
    status, down_time = register_state(args.prefix, args.chip)
    if 0 not in status or 0 not in down_time:
        raise Failure("no CHIP_STATUS or DOWN_TIME from the testbench")
    counters = info["counters"].get(args.chip)
    if counters is None:
        raise Failure(f"no counters of chip {args.chip}")
    if info["lost"].get(0) and any(lost[0] == args.chip for lost in info["lost"][0]) \
            or status[0] >> (8 + args.chip) & 1 or not status[0] >> args.chip & 1 \
            or down_time[0] != 0 or counters["link_lost"] != 0:
        problems.append(f"chip {args.chip} declared down: CHIP_STATUS {status[0]:08x}, DOWN_TIME {down_time[0]}, "
                        f"link_lost {counters['link_lost']}")
        cases.add("declared_down")

    # flags
    own = [record for record in records if chip_of(record["x"], record["y"]) == args.chip]
    flagged = [record for record in own if record["flags"] & FLAG_DEGRADED]
    late = [record for record in flagged if record["time"] - opening > boundary]
    foreign = [record for record in records if chip_of(record["x"], record["y"]) != args.chip
               and record["flags"] & FLAG_DEGRADED]
    later = [record for record in own if record["time"] - opening > boundary]
    print(f"chip {args.chip}: {len(flagged)} of {len(own)} records flagged, {len(late)} of the {len(later)} "
          f"ending after {boundary / FINE_PER_US:.3f} us")
    for record in flagged[:40]:
        print(f"  flagged record at {(record['time'] - opening) / FINE_PER_US:.3f} us, size {record['size']}")
    if len(later) < args.least_records:
        problems.append(f"{len(later)} records of chip {args.chip} after the release point, "
                        f"{args.least_records} at least")
        cases.add("records")
    if late:
        problems.append(f"{len(late)} records of chip {args.chip} ending after {boundary / FINE_PER_US:.3f} us "
                        f"with the chip link degraded flag")
        cases.add("flagged_after")
    if len(flagged) > args.limit:
        problems.append(f"{len(flagged)} records of chip {args.chip} flagged, {args.limit} at most")
        cases.add("flagged_count")
    if foreign:
        problems.append(f"{len(foreign)} records of other chips with the chip link degraded flag")
        cases.add("flagged_other")
    return problems, sorted(cases)


# ---------------------------------------------------------------- live chips under link errors
PROOF_AGE = 140 * 16
PROOF_LAG = 20 * FINE_PER_US


def predicted_windows(words, path, open_ps, close, width):
    """Unproven windows of one chip from the delivered words, each as (start,
    proof point, end) in fine bins after the opening. Module time is taken
    as the send time, and the sorter's rule of Section 9.3 is followed: the
    chip goes unproven 140 ticks past its largest trusted time and is proven
    again by a trusted time fewer than 140 ticks behind module time."""
    delivered = sorted((sent, value) for _line, fate, sent, _lane, value in words if fate == "delivered"
                       and value >> 44 in (0x6, 0x9))
    windows, largest, start = [], 0.0, None
    for sent, value in delivered:
        arrival = (sent - open_ps) / FINE_PS
        time = path + (value >> 10 & (CHIP_TIME - 1))
        if start is None and arrival > largest + PROOF_AGE:
            start = largest + PROOF_AGE
        if start is not None and arrival - time < PROOF_AGE:
            if start < close + width:
                windows.append((start, largest - PROOF_LAG, arrival))
            start = None
        if start is None:
            largest = max(largest, time)
    return windows


def check_live(args):
    """Chips with link errors and LOSS_ERRORS 255 are never declared down, and
    a record carries the chip link degraded flag only where its chip was
    unproven. Each flagged record must end between the proof point of one of
    its chip's predicted windows, less W + 1 ticks and the margin, and the
    release point at the word that ends the window (its arrival - 23.5 us)
    plus the margin, and no window may flag more than the limit."""
    info, frames = frame_records(args.prefix)
    if len(frames) != 1:
        raise Failure(f"{len(frames)} frames, the check takes one")
    opening, records = frames[0]
    problems, cases = [], set()
    open_ps = info["opened"][0]
    paths, seen = {}, {}
    with open(f"{args.prefix}.info") as handle:
        for text in handle:
            fields = text.split()
            if fields[:1] == ["path"]:
                paths[int(fields[1])] = float(fields[2])
            elif fields[:1] == ["unproven"]:
                seen.setdefault(int(fields[1]), []).append(
                    ((int(fields[2]) - open_ps) / FINE_PS,
                     (int(fields[3]) - open_ps) / FINE_PS if int(fields[3]) >= 0 else None))
    close = args.frame_us * FINE_PER_US
    margin = args.margin_us * FINE_PER_US

    # never declared down
    status, _down = register_state(args.prefix, 0)
    if 0 not in status:
        raise Failure("no CHIP_STATUS from the testbench")
    for chip in range(8):
        _status, down_time = register_state(args.prefix, chip)
        counters = info["counters"].get(chip)
        if counters is None or 0 not in down_time:
            raise Failure(f"no counters or DOWN_TIME of chip {chip}")
        if status[0] >> (8 + chip) & 1 or not status[0] >> chip & 1 or down_time[0] != 0 \
                or counters["link_lost"] != 0:
            problems.append(f"chip {chip} declared down: CHIP_STATUS {status[0]:08x}, DOWN_TIME {down_time[0]}, "
                            f"link_lost {counters['link_lost']}")
            cases.add("declared_down")
    if info["lost"].get(0):
        problems.append(f"chips lost in the frame: {sorted(lost[0] for lost in info['lost'][0])}")
        cases.add("declared_down")

    # windows and flags per chip
    total_windows, total_seen, total_flagged, total_records = 0, 0, 0, 0
    for chip in range(8):
        words = chip_words(args.prefix, chip)
        discarded = [word for word in words if word[1] == "error"]
        markers = sum(1 for word in discarded if word[4] >> 44 == 0x6)
        windows = predicted_windows(words, paths[chip], open_ps, close, PROOF_LAG)
        own = [record for record in records if chip_of(record["x"], record["y"]) == chip]
        flagged = [record for record in own if record["flags"] & FLAG_DEGRADED]
        # the state left from before the opening is cleared by it
        device = [window for window in seen.get(chip, []) if window[0] >= 0]
        total_seen += len(device)
        total_windows += len(windows)
        total_flagged += len(flagged)
        total_records += len(own)
        print(f"chip {chip}: {len(discarded)} words discarded, {markers} of them markers; {len(windows)} "
              f"unproven windows predicted, {len(device)} seen; {len(flagged)} of {len(own)} records flagged")
        for start, proof, end in windows:
            print(f"  predicted {start / FINE_PER_US:8.3f} to {end / FINE_PER_US:8.3f} us, proof point "
                  f"{proof / FINE_PER_US:8.3f} us")
        for start, end in device:
            print(f"  seen      {start / FINE_PER_US:8.3f} to "
                  f"{'open' if end is None else f'{end / FINE_PER_US:8.3f}'} us")
        counts = [0] * len(windows)
        for record in flagged:
            time = record["time"] - opening
            place = next((k for k, (_start, proof, end) in enumerate(windows)
                          if proof - (WINDOW_TICKS + 1) * 16 - margin <= time <= end - RELEASE_LAG + margin), None)
            print(f"  flagged record at {time / FINE_PER_US:8.3f} us, size {record['size']}, "
                  f"{'window ' + str(place) if place is not None else 'in no window'}")
            if place is None:
                problems.append(f"chip {chip}: flagged record at {time / FINE_PER_US:.3f} us in no unproven window")
                cases.add("flagged_outside")
            else:
                counts[place] += 1
        for k, count in enumerate(counts):
            if count > args.limit:
                problems.append(f"chip {chip}: {count} records flagged in window {k}, {args.limit} at most")
                cases.add("flagged_count")
    print(f"all chips: {total_windows} unproven windows predicted, {total_seen} seen, {total_flagged} of "
          f"{total_records} records flagged")
    if total_windows < args.least_windows:
        problems.append(f"{total_windows} unproven windows predicted, {args.least_windows} at least")
        cases.add("stimulus")
    return problems, sorted(cases)


# ---------------------------------------------------------------- hit times
def stimulus_hits(path, chips):
    """Single hits of the given chips after each one's last power-up, as
    (chip, module x, module y, chip time, powered up)."""
    hits = []
    restarted = set()
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "up":
                restarted.add(int(fields[1]))
            elif fields[0] == "word" and int(fields[1]) in chips:
                chip, word = int(fields[1]), int(fields[4], 16)
                if word >> 44 != 0x9:
                    continue
                column, row = word >> 36 & 0xFF, word >> 28 & 0xFF
                chip_time = (word >> 14 & 0x3FFF) << 4 | (word >> 10 & 0xF)
                x, y = module_pixel(chip, column, row)
                hits.append((chip, x, y, chip_time, chip in restarted))
    return hits


def check_times(args):
    """Each single hit of the given chips after the return comes out at the
    true time of its chip's time origin plus its chip time and trim, within
    one fine bin for a calibrated chip and within the rebuild bound for a
    chip whose offset was rebuilt after a retrain."""
    info, frames = frame_records(args.prefix)
    if len(frames) != 1:
        raise Failure(f"{len(frames)} frames, the check takes one")
    opening, records = frames[0]
    paths = {}
    with open(f"{args.prefix}.info") as handle:
        for text in handle:
            fields = text.split()
            if fields[:1] == ["path"]:
                paths[int(fields[1])] = float(fields[2])
    hits = [hit for hit in stimulus_hits(args.stim, args.chips) if hit[0] != args.rebuilt or hit[4]]
    singles = {(record["x"], record["y"]): record for record in records if record["size"] == 1}
    problems, cases = [], set()
    worst = {}
    for chip, x, y, chip_time, _up in hits:
        if (x, y) not in singles:
            continue
        trim = info["trim"].get((0, chip))
        if trim is None or chip not in paths:
            raise Failure(f"no trim or path delay of chip {chip} in the testbench output")
        if chip == args.rebuilt:
            if (0, chip) not in info["repowered"]:
                raise Failure(f"no power-up time of chip {chip} from the testbench")
            origin, limit, case = info["repowered"][(0, chip)], args.rebuilt_limit, "rebuilt"
        else:
            origin, limit, case = paths[chip], 1.0, "calibrated"
        true = opening + origin + chip_time + trim
        record = singles.pop((x, y))
        # chip time wraps every 2^18 bins, the record time does not
        error = (record["time"] - true + CHIP_TIME / 2) % CHIP_TIME - CHIP_TIME / 2
        worst.setdefault(chip, []).append(error)
        if abs(error) > limit:
            problems.append(f"chip {chip} hit at ({x}, {y}) {error:+.2f} fine bins from its photon time plus "
                            f"its trim of {trim}, limit {limit:g}")
            cases.add(case)
    for chip in args.chips:
        errors = worst.get(chip, [])
        if len(errors) < args.hits:
            problems.append(f"{len(errors)} single-hit records of chip {chip} found, {args.hits} expected")
            cases.add("records")
        elif errors:
            print(f"chip {chip}: {len(errors)} hits from {min(errors):+.2f} to {max(errors):+.2f} fine bins "
                  f"of the photon time plus the trim")
    return problems, sorted(cases)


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
    times = sub.add_parser("times", help="single-hit times against photon time plus trim")
    times.add_argument("--stim", required=True)
    times.add_argument("--chips", type=int, nargs="+", required=True)
    times.add_argument("--rebuilt", type=int, required=True, help="chip whose offset is rebuilt")
    times.add_argument("--rebuilt-limit", type=float, required=True)
    times.add_argument("--hits", type=int, required=True, help="single hits expected per chip")
    reproven = sub.add_parser("reproven", help="flags of a chip proven again after a lost marker")
    reproven.add_argument("--chip", type=int, required=True)
    reproven.add_argument("--limit", type=int, required=True, help="flagged records of the chip at most")
    reproven.add_argument("--margin-us", type=float, required=True,
                          help="past the release point at the next marker")
    reproven.add_argument("--least-gap-us", type=float, required=True,
                          help="between the markers on both sides of the lost one")
    reproven.add_argument("--least-records", type=int, required=True,
                          help="records of the chip after the release point")
    live = sub.add_parser("live", help="flags of live chips under link errors")
    live.add_argument("--frame-us", type=float, required=True, help="frame length")
    live.add_argument("--limit", type=int, required=True, help="flagged records per unproven window at most")
    live.add_argument("--margin-us", type=float, required=True,
                      help="slack on either side of a window for the link latency")
    live.add_argument("--least-windows", type=int, required=True,
                      help="unproven windows that the stimulus must give")
    args = parser.parse_args()

    checks = {"degraded": check_degraded, "times": check_times, "reproven": check_reproven, "live": check_live}
    try:
        problems, cases = checks[args.check](args)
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
