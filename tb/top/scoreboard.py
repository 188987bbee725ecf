#!/usr/bin/env python3
# ============================================================================
# scoreboard.py  --  top testbench outputs against the reference model
# ============================================================================
import argparse
import itertools
import os
from collections import Counter
import subprocess
import sys

COUNTERS = ["received", "clustered", "link_error", "link_lost", "late",
            "out_of_range", "overload", "buffer_full", "reset"]
CHIPS = 8


class Failure(Exception):
    pass


# ---------------------------------------------------------------- inputs
def read_stimulus(path):
    """Returns the window and the frames, each with its items in file order."""
    window = 4
    frames = []
    current = None
    pending_offsets = {}
    with open(path) as handle:
        for number, text in enumerate(handle, start=1):
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "window":
                window = int(fields[1])
            elif fields[0] == "offset":
                pending_offsets[int(fields[1])] = int(fields[2])
            elif fields[0] == "shutter" and fields[1] == "open":
                current = {"open": int(fields[2]), "close": None, "offsets": dict(pending_offsets),
                           "words": [], "events": [], "restarts": {}}
                if current["offsets"].keys() != set(range(CHIPS)):
                    raise Failure(f"{path}:{number}: opening without an offset for every chip")
                pending_offsets = {}
                frames.append(current)
            elif fields[0] == "shutter" and fields[1] == "close":
                current["close"] = int(fields[2])
            elif fields[0] == "word":
                if current is None:
                    raise Failure(f"{path}:{number}: word before the first opening")
                chip, lane, send, value = int(fields[1]), int(fields[2]), int(fields[3]), fields[4]
                if chip in pending_offsets:
                    raise Failure(f"{path}:{number}: offset of chip {chip} outside an opening and without an up")
                current["words"].append((number, chip, lane, send, value))
            elif fields[0] in ("down", "up"):
                if current is None or current["close"] is not None:
                    raise Failure(f"{path}:{number}: link events outside a frame are not supported")
                chip, time = int(fields[1]), int(fields[2])
                current["events"].append((fields[0], chip, time))
                if fields[0] == "up" and chip in pending_offsets:
                    # words of the chip from here on count from its power-up
                    current["restarts"][chip] = (pending_offsets.pop(chip), len(current["words"]))
    return window, frames


def read_fates(prefix):
    """Fate and send time (ps) of every stimulus line, and the answer fates."""
    fates = {}
    answers = []
    for chip in range(CHIPS):
        path = f"{prefix}.fates{chip}"
        if not os.path.exists(path):
            raise Failure(f"missing {path}")
        with open(path) as handle:
            for text in handle:
                fields = text.split()
                if fields[0] == "word":
                    fates[int(fields[2])] = (fields[3], float(fields[4]))
                elif fields[0] == "answer":
                    answers.append((int(fields[1]), fields[2]))
    return fates, answers


def read_packets(prefix):
    """Records of both ports in sequence order. A sequence that falls back
    to a low value starts a new run (clk_sys reset)."""
    packets = []
    for port in (0, 1):
        path = f"{prefix}.port{port}"
        if not os.path.exists(path):
            raise Failure(f"missing {path}")
        with open(path) as handle:
            for text in handle:
                fields = text.split()
                if fields[0] == "packet":
                    packets.append([int(fields[4]), int(fields[1]), port, []])
                elif fields[0] in ("record", "marker"):
                    packets[-1][3].append((fields[0], fields[1]))
    packets.sort(key=lambda packet: packet[0])
    run, highest, keyed = 0, -1, []
    for arrival, sequence, port, items in packets:
        if highest >= 0 and sequence + 1000 < highest:
            run += 1
            highest = -1
        highest = max(highest, sequence)
        keyed.append(((run, sequence), port, items))
    keyed.sort(key=lambda packet: packet[0])
    problems = []
    for index in range(1, len(keyed)):
        (run_a, seq_a), (run_b, seq_b) = keyed[index - 1][0], keyed[index][0]
        if run_a == run_b and seq_b != seq_a + 1:
            problems.append(f"sequence {seq_a} followed by {seq_b}")
    items = [item for packet in keyed for item in packet[2]]
    return items, problems


def read_info(prefix):
    info = {"measured": {}, "trim": {}, "judge": {}, "counters": {}, "resets": [], "opened": {},
            "repowered": {}, "lost": {}}
    path = f"{prefix}.info"
    if not os.path.exists(path):
        raise Failure(f"missing {path}")
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if not fields:
                continue
            if fields[0] == "measured":
                key = (int(fields[1]), int(fields[2]))
                info["measured"][key] = int(fields[3])
                info["trim"][key] = int(fields[4])
            elif fields[0] == "opened":
                info["opened"][int(fields[1])] = int(fields[2])
            elif fields[0] == "reset":
                info["resets"].append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif fields[0] == "repowered":
                info["repowered"][(int(fields[1]), int(fields[2]))] = float(fields[3])
            elif fields[0] == "lost":
                info["lost"].setdefault(int(fields[1]), []).append((int(fields[2]), int(fields[3]), int(fields[4])))
            elif fields[0] == "judge":
                info["judge"][int(fields[1])] = fields[2]
            elif fields[0] == "count":
                chip = int(fields[1])
                info["counters"][chip] = {fields[k]: int(fields[k + 1]) for k in range(2, len(fields), 2)}
            elif fields[0] == "result":
                info["result"] = fields[1]
    return info


# ---------------------------------------------------------------- DUT frames
def split_frames(items, info):
    """Each frame from its opening marker up to the next opening marker. A
    clk_sys reset empties the ring, so the opening marker of the frame that
    was open can be lost. That frame then starts at the first item, and its
    opening time follows from another frame's marker and the times at which
    the testbench saw both openings at the shutter pin."""
    frames = []
    sys_reset = any(domain == 4 for domain, _seen, _released in info["resets"])
    for kind, value in items:
        word = int(value, 16)
        reason = (word >> 16) & 0xFF
        if kind == "marker" and reason & 0x01:
            if frames and frames[-1]["close"] is None:
                frames[-1]["order"].append("the next opening marker comes ahead of the closing marker")
            frames.append({"open": word >> 48, "close": None, "lines": [], "order": [], "late": 0,
                           "early": 0, "records": 0, "reference": word >> 48})
        if not frames:
            if not sys_reset:
                if kind == "record":
                    raise Failure("record before the first opening marker")
                continue
            frames.append({"open": None, "close": None, "lines": [], "order": [], "late": 0, "early": 0,
                           "records": 0, "reference": None})
        frame = frames[-1]
        if kind == "marker":
            frame["reference"] = word >> 48
        else:
            frame["records"] += 1
            if frame["close"] is not None:
                frame["late"] += 1
            elif frame["open"] is not None and frame["reference"] is not None:
                delta = ((word >> 32) - 16 * frame["reference"]) & 0xFFFFFFFF
                if delta >= 1 << 31:
                    delta -= 1 << 32
                if 16 * frame["reference"] + delta < 16 * frame["open"]:
                    frame["early"] += 1
        if kind == "marker" and reason & 0x08:
            frame["close"] = word >> 48
        frame["lines"].append(f"{kind} {value}")
    if frames and frames[0]["open"] is None:
        known = [index for index, frame in enumerate(frames) if frame["open"] is not None]
        if not known or 0 not in info["opened"] or known[0] not in info["opened"]:
            raise Failure("opening marker lost and no frame to take the opening time from")
        reference = known[0]
        gap_ps = info["opened"][reference] - info["opened"][0]
        if gap_ps % 25000 != 0:
            raise Failure(f"openings {gap_ps} ps apart, not on the 25 ns shutter grid")
        frames[0]["open"] = frames[reference]["open"] - gap_ps * 2 // 3125
        # the comparison needs the marker, so it is put back without a drop count
        marker = (frames[0]["open"] << 48) | (0x01 << 16)
        frames[0]["lines"][0:0] = [f"# opening marker lost, time taken from frame {reference}",
                                   f"marker {marker:024x}"]
    return frames


# ---------------------------------------------------------------- link outages
# DOWN_TIME holds the low 32 bits of the module time of the loss, and 0 for a
# chip that was down at the opening and not lost again. The chip is taken as
# up again from the moment its model went back to data mode, when that falls
# in the frame. No word of the chip that the scenarios judge lies near either
# end, so the outage need not match the device's own to the word.
PS_PER_FINE = 1562.5


def outages(index, dut_frame, info):
    """(chip, down, up) in module time for each chip lost in the frame, up
    None when the chip did not return in it. A clk_core reset ends the frame
    and marks every chip lost as it is released, after the last record of the
    frame, so such marks flag nothing and are left out."""
    if any(domain == 2 for domain, _seen, _released in info["resets"]):
        return []
    opening = dut_frame["open"]
    result = []
    for chip, down_time, data_ps in info["lost"].get(index, []):
        if down_time == 0:
            down = opening - 1
        else:
            down = opening + ((down_time - opening + (1 << 31)) % (1 << 32)) - (1 << 31)
        up = None
        if data_ps >= 0 and index in info["opened"]:
            up = opening + -(-(data_ps - info["opened"][index]) * 2 // 3125)
            if up <= down:
                up = None
        result.append((chip, down, up))
    return result


# ---------------------------------------------------------------- aligned stimulus
def aligned_stimulus(index, window, frame, dut_frame, info, fates, extra_errors, lost=None, rebuilt=None):
    """The stimulus frame as the device saw it: its own opening and closing
    times, its own offsets, its link outages, no word that the chip could not
    send, and every word that the link rules discard turned into an invalid
    type. Words in lost (stimulus line numbers) are left out. A chip that
    restarts its time in the frame takes the offset given for it in rebuilt
    from then on, and its outage is the one that the stimulus gives."""
    opening, closing = dut_frame["open"], dut_frame["close"]
    lines = [f"# aligned from the stimulus for the device's frame at {opening}", f"window {window}"]
    offsets = {}
    for chip in range(CHIPS):
        key = (index, chip)
        if key not in info["measured"]:
            raise Failure(f"frame {index}: no measured delay of chip {chip}")
        offsets[chip] = opening + info["measured"][key] + info["trim"][key]
        lines.append(f"offset {chip} {offsets[chip]}")
    lines.append(f"shutter open {opening}")
    shift = opening - frame["open"]
    # A loss counts from when the device declared it (DOWN_TIME), also for a
    # chip whose outage the stimulus gives, because the flag reaches back
    # from that moment.
    measured = outages(index, dut_frame, info)
    declared = {chip: down for chip, down, _up in measured}
    items = []
    for kind, chip, time in frame["events"]:
        when = declared.get(chip, time + shift) if kind == "down" else time + shift
        items.append((when, 0, f"{kind} {chip} {when}"))
    for chip, (_stim_offset, _first) in frame["restarts"].items():
        up = next(time for kind, event_chip, time in frame["events"] if kind == "up" and event_chip == chip)
        items.append((up + shift, -1, f"offset {chip} {rebuilt[chip]}"))
    given = {chip for _kind, chip, _time in frame["events"]}
    down_lines = [outage for outage in measured if outage[0] not in given]
    for chip, down, up in down_lines:
        lines.append(f"down {chip} {down}")
        if up is not None:
            lines.append(f"up {chip} {up}")
    for position, (number, chip, lane, send, value) in enumerate(frame["words"]):
        fate = fates.get(number, ("pending", 0.0))[0]
        if fate in ("unsent", "cut", "pending") or (lost and number in lost):
            continue
        restart = frame["restarts"].get(chip)
        if restart and position >= restart[1]:
            shifted = send - restart[0] + rebuilt[chip]
        else:
            shifted = send - frame["offsets"][chip] + offsets[chip]
        # the model discards every word of an outage whatever its fate
        if any(c == chip and down <= shifted and (up is None or shifted < up) for c, down, up in down_lines):
            items.append((shifted, 1, f"word {chip} {lane} {shifted} {value}"))
            continue
        if fate not in ("delivered", "error"):
            raise Failure(f"stimulus line {number}: word left {fate}")
        if fate == "error":
            value = "0" + value[1:]
        items.append((shifted, 1, f"word {chip} {lane} {shifted} {value}"))
    for chip in extra_errors:
        items.append((opening, 1, f"word {chip} 0 {opening} 000000000000"))
    items.sort(key=lambda item: item[:2])
    lines += [text for _time, _order, text in items]
    lines.append(f"shutter close {closing}")
    return "\n".join(lines) + "\n"


# A chip power-cycled in a frame gets an offset rebuilt from its first marker,
# which the specification places within 2 fine bins of the true one plus the
# chip's OFFSET_TRIM. Each whole value in that range is tried, and the
# records must match exactly for one of them.
REBUILD_LIMIT = 2.0


def rebuilt_candidates(index, frame, dut_frame, info):
    """Offsets to try for each restarted chip, nearest to the true one first."""
    choices = {}
    for chip in frame["restarts"]:
        key = (index, chip)
        if key not in info["repowered"]:
            raise Failure(f"frame {index}: no power-up time of chip {chip} from the testbench")
        true = dut_frame["open"] + info["repowered"][key] + info["trim"].get(key, 0)
        values = [value for value in range(int(true) - 3, int(true) + 4) if abs(value - true) <= REBUILD_LIMIT]
        choices[chip] = (true, sorted(values, key=lambda value: abs(value - true)))
    return choices


# A word-clock reset discards what the side's lanes hold and everything that
# arrives until the chips are retrained. Of each affected chip the sorter
# therefore got the words sent before some cut shortly ahead of the reset.
# Every cut within RESET_GUARD_PS of the reset is tried.
RESET_GUARD_PS = 2.0e6
SIDE_CHIPS = {0: range(0, 4), 1: range(4, 8)}


def reset_cuts(frame, fates, resets):
    """Sets of stimulus lines lost under each possible cut, or [None] when no
    word-clock reset falls into the frame."""
    cuts = [None]
    for domain, seen_ps, _released_ps in resets:
        if domain not in SIDE_CHIPS:
            continue
        chips = SIDE_CHIPS[domain]
        times = []
        for number, chip, _lane, _send, _value in frame["words"]:
            fate, sent_ps = fates.get(number, ("pending", 0.0))
            # A word sent after the reset that the retraining cut unconfirmed is lost as well.
            if chip in chips and sent_ps >= seen_ps - RESET_GUARD_PS and (
                    fate in ("delivered", "error") or (fate == "held" and sent_ps >= seen_ps)):
                times.append((sent_ps, number))
        if not times:
            continue
        times.sort()
        certain = {number for sent_ps, number in times if sent_ps >= seen_ps}
        uncertain = [(sent_ps, number) for sent_ps, number in times if sent_ps < seen_ps]
        cuts = []
        for k in range(len(uncertain) + 1):
            cuts.append(certain | {number for _sent, number in uncertain[k:]})
    return cuts


def run(command):
    return subprocess.run(command, capture_output=True, text=True)


def read_counts(path):
    counts = {}
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if fields and fields[0] == "count":
                counts[int(fields[1])] = {fields[k]: int(fields[k + 1]) for k in range(2, len(fields), 2)}
    return counts


# ---------------------------------------------------------------- whole drops
SUBSET_MASK = 0x10
SIZE_FULL = 255


def record_values(path):
    values = []
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if fields[:1] == ["record"]:
                values.append(int(fields[1], 16) & ~SUBSET_MASK)
    return values


def dropped_hits(stem):
    """Hits of the model clusters that the device did not send, and the
    number of those clusters, from the subset files of one frame."""
    missing = Counter(record_values(f"{stem}.model.rec"))
    missing.subtract(Counter(record_values(f"{stem}.dut.rec")))
    hits, clusters = 0, 0
    for value, count in missing.items():
        if count <= 0:
            continue
        size = (value >> 8) & 0xFF
        if size == SIZE_FULL:
            raise Failure(f"{stem}: a dropped cluster of saturated size, its hits cannot be counted")
        hits += size * count
        clusters += count
    return hits, clusters


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Compare a top testbench run with the reference model.")
    parser.add_argument("--model", required=True, help="ccu_model executable")
    parser.add_argument("--stim", required=True)
    parser.add_argument("--prefix", required=True, help="output prefix of the testbench run")
    parser.add_argument("--name", required=True)
    parser.add_argument("--counts", choices=["exact", "balance"], default="exact",
                        help="exact: counters equal the model's, balance: received equals the sum of fates")
    args = parser.parse_args()

    failures = []
    try:
        window, frames = read_stimulus(args.stim)
        fates, answers = read_fates(args.prefix)
        info = read_info(args.prefix)
        if info.get("result") != "pass":
            failures.append(f"testbench checks: {info.get('result', 'no result line')}")
        if sorted(info["counters"]) != list(range(CHIPS)):
            raise Failure("counters missing from the testbench output")
        items, problems = read_packets(args.prefix)
        failures += problems
        dut_frames = split_frames(items, info)
        # A host that splits the stream at markers must give every record to its own frame.
        for index, frame in enumerate(dut_frames):
            if frame["late"]:
                failures.append(f"frame {index}: {frame['late']} of {frame['records']} records after its "
                                f"closing marker")
            if frame["early"]:
                failures.append(f"frame {index}: {frame['early']} of {frame['records']} records timed before "
                                f"its opening marker")
            failures += [f"frame {index}: {text}" for text in frame["order"]]
        if len(dut_frames) != len(frames):
            raise Failure(f"{len(frames)} frames in the stimulus, {len(dut_frames)} opening markers from the device")

        extra = [chip for chip, fate in answers if fate == "error"]
        whole_drops = 0
        model_total = {chip: {name: 0 for name in COUNTERS} for chip in range(CHIPS)}
        for index, (frame, dut_frame) in enumerate(zip(frames, dut_frames)):
            if dut_frame["close"] is None:
                raise Failure(f"frame {index}: no closing marker from the device")
            judge = info["judge"].get(index, "exact")
            stem = f"{args.prefix}.frame{index}"
            cuts = reset_cuts(frame, fates, info["resets"]) if judge == "subset" else [None]
            choices = rebuilt_candidates(index, frame, dut_frame, info)
            restarted = sorted(choices)
            trials = list(itertools.product(*(choices[chip][1] for chip in restarted))) or [()]
            with open(f"{stem}.dut.rec", "w") as handle:
                handle.write(f"# device records of frame {index}\n")
                handle.write("\n".join(dut_frame["lines"]) + "\n")
            options = ["--ignore-counts"]
            if judge == "subset":
                options += ["--subset", "--mask-flags", "10", "--skip-reasons", "04"]
            for trial_index, trial in enumerate(trials):
                rebuilt = dict(zip(restarted, trial))
                model_lines = []
                trial_total = {chip: {name: 0 for name in COUNTERS} for chip in range(CHIPS)}
                for cut_index, lost in enumerate(cuts):
                    cut_stem = stem if lost is None else f"{stem}.cut{cut_index}"
                    with open(f"{cut_stem}.stim", "w") as handle:
                        handle.write(aligned_stimulus(index, window, frame, dut_frame, info, fates,
                                                      extra if index == 0 else [], lost, rebuilt))
                    result = run([args.model, "-o", f"{cut_stem}.model.rec", f"{cut_stem}.stim"])
                    if result.returncode != 0:
                        raise Failure(f"frame {index}: ccu_model exited {result.returncode}: "
                                      f"{result.stderr.strip()}")
                    with open(f"{cut_stem}.model.rec") as handle:
                        model_lines += [text for text in handle if text.split()[:1] in (["record"], ["marker"])]
                    if cut_index == 0:
                        for chip, values in read_counts(f"{cut_stem}.model.rec").items():
                            for name in COUNTERS:
                                trial_total[chip][name] += values[name]
                if cuts != [None]:
                    print(f"frame {index}: model run for {len(cuts)} cuts ahead of the word-clock reset")
                    with open(f"{stem}.model.rec", "w") as handle:
                        handle.write(f"# model records of frame {index} under every cut\n")
                        handle.writelines(model_lines)
                result = run([args.model, "--compare", f"{stem}.dut.rec", f"{stem}.model.rec"] + options)
                if trial_index == 0:
                    nearest = (rebuilt, result)
                if result.returncode == 0 or trial_index == len(trials) - 1:
                    break
            for chip in range(CHIPS):
                for name in COUNTERS:
                    model_total[chip][name] += trial_total[chip][name]
            if result.returncode != 0:
                rebuilt, result = nearest
            for chip, value in rebuilt.items():
                true = choices[chip][0]
                verdict = "matches" if result.returncode == 0 else "fails, as does every offset within 2 fine bins"
                print(f"frame {index}: chip {chip} offset {value} after its power-up, {value - true:+.2f} "
                      f"fine bins from the true one, {verdict}")
            if result.returncode != 0:
                lines = (result.stdout + result.stderr).strip().splitlines()
                failures.append(f"frame {index} ({judge}): " + "; ".join(lines[:6]))
            else:
                print(f"frame {index}: {judge} comparison passes")
                if judge == "subset" and cuts == [None]:
                    hits, clusters = dropped_hits(stem)
                    whole_drops += hits
                    print(f"frame {index}: {clusters} model clusters of {hits} hits not sent")

        # Without a domain reset every loss of a subset run is an overload or
        # buffer-full drop, and the hits so dropped must be exactly those of
        # the model clusters that the device did not send.
        judged = [info["judge"].get(index, "exact") for index in range(len(frames))]
        if args.counts == "balance" and not info["resets"] and set(judged) == {"subset"}:
            dropped = sum(info["counters"][chip]["overload"] + info["counters"][chip]["buffer_full"]
                          for chip in range(CHIPS))
            if dropped != whole_drops:
                failures.append(f"{dropped} hits dropped as overload or buffer full, {whole_drops} hits "
                                f"in the model clusters not sent")
            else:
                print(f"whole drops: {dropped} hits dropped, all in model clusters not sent")

        # counters
        for chip in range(CHIPS):
            dut = info["counters"][chip]
            dropped = sum(dut[name] for name in COUNTERS[2:])
            if dut["received"] != dut["clustered"] + dropped:
                failures.append(f"chip {chip}: received {dut['received']} != clustered {dut['clustered']} "
                                f"+ dropped {dropped}")
            if args.counts == "exact":
                for name in COUNTERS:
                    if dut[name] != model_total[chip][name]:
                        failures.append(f"chip {chip}: {name} {dut[name]}, model {model_total[chip][name]}")
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        failures.append(str(error))

    if failures:
        for text in failures[:30]:
            print(f"  {text}")
        print(f"FAIL {args.name}: {len(failures)} problem(s)")
        return 1
    print(f"PASS {args.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
