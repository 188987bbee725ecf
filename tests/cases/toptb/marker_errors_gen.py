#!/usr/bin/env python3
# ============================================================================
# marker_errors_gen.py  --  stimulus of random link errors on live chips
# ============================================================================
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from marker_lost_gen import CHIPS, DISORDER_LIMIT, FINE_PER_US, START, WINDOW, WORD_SPACING, Lane, \
    chip_of, hit_word, inner_pixel, marker_word  # noqa: E402

PATH_DELAY     = [2] * CHIPS
MARKER_RANGE   = (round(1.3 * FINE_PER_US), round(1.5 * FINE_PER_US))
PHOTON_RANGE   = (round(1.5 * FINE_PER_US), 3 * FINE_PER_US)

# Hit delays stay clear of 3.0 to 4.0 us, so that the link latency never
# decides whether a hit is fresh enough to prove its chip again.
FRESH_DELAY    = (round(0.3 * FINE_PER_US), 3 * FINE_PER_US)
STALE_DELAY    = (4 * FINE_PER_US, 8 * FINE_PER_US)

ERROR_SPACING  = 6 * FINE_PER_US
ERROR_MARGIN   = 5 * FINE_PER_US
KINDS          = ("code", "code", "disparity", "comma")


# ---------------------------------------------------------------- photons
def photons(chip, duration, rng):
    """Isolated photons of one to three hits on inner pixels."""
    hits = []
    time = START + rng.randint(1, 3) * FINE_PER_US
    while time < START + duration - 3 * FINE_PER_US:
        shape = rng.sample(((0, 0), (1, 0), (0, 1), (1, 1)), rng.randint(1, 3))
        x, y = inner_pixel(chip, rng)
        delay = rng.randint(*(FRESH_DELAY if rng.random() < 0.5 else STALE_DELAY))
        for dx, dy in shape:
            hit_time = time + rng.randint(0, 12)
            hits.append((x + dx, y + dy, hit_time, rng.randint(40, 160), hit_time + delay))
        time += rng.randint(*PHOTON_RANGE)
    return hits


# ---------------------------------------------------------------- words
def make_words(hits, duration, rng):
    offsets = [START + delay for delay in PATH_DELAY]
    end = START + duration + DISORDER_LIMIT
    words = []
    for chip in range(CHIPS):
        lanes = [Lane(), Lane()]

        def emit(send, value):
            lane = 0 if lanes[0].earliest(send) <= lanes[1].earliest(send) else 1
            send = lanes[lane].earliest(send)
            lanes[lane].starts.append(send)
            words.append((send, chip, lane, value))
            return send

        send = offsets[chip] + rng.randint(40, 600)
        while send <= end - WORD_SPACING:
            if emit(send, marker_word(send - offsets[chip])) != send:
                raise ValueError(f"marker of chip {chip} at {send} moved")
            send += rng.randint(*MARKER_RANGE)

        own = sorted((due, t, x, y, tot) for x, y, t, tot, due in hits if chip_of(x, y)[0] == chip)
        for due, t, x, y, tot in own:
            _, column, row = chip_of(x, y)
            if emit(due, hit_word(column, row, t - offsets[chip], tot)) > t + DISORDER_LIMIT:
                raise ValueError(f"hit at {t} on chip {chip} sent too late")
    return offsets, words


# ---------------------------------------------------------------- errors
def pick_errors(words, chips, duration, count, rng):
    """Errored words of each chip, each as (send, chip, character, kind), one
    event in each of count equal slots of the frame. An event falls on one
    marker, on two markers in a row or on a hit."""
    errors = []
    slot = (duration - 2 * ERROR_MARGIN) // count
    for chip in chips:
        markers = sorted(send for send, c, _lane, value in words if c == chip and value >> 44 == 0x6)
        hits = sorted(send for send, c, _lane, value in words if c == chip and value >> 44 == 0x9)
        last = 0
        for index in range(count):
            at = START + ERROR_MARGIN + index * slot + rng.randint(0, slot - ERROR_SPACING)
            target = rng.random()
            if target < 0.65:
                first = next(k for k, send in enumerate(markers) if send >= at)
                chosen = markers[first:first + (2 if target < 0.35 else 1)]
            else:
                chosen = [next(send for send in hits if send >= at)]
            if chosen[0] < last + ERROR_SPACING // 2:
                continue
            for send in chosen:
                errors.append((send, chip, rng.randint(0, 5), rng.choice(KINDS)))
            last = chosen[-1]
    return errors


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Write the stimulus of random link errors on live chips.")
    parser.add_argument("--seed", type=int, default=29)
    parser.add_argument("--duration-us", type=int, default=80)
    parser.add_argument("--chips", type=int, nargs="+", default=[0, 2, 3, 5, 6], help="chips with errors")
    parser.add_argument("--errors", type=int, default=8, help="errored events per chip, one in each slot of the frame")
    parser.add_argument("-o", "--output", required=True, help="stimulus, with the errors beside it in .errors")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    duration = args.duration_us * FINE_PER_US
    hits = [hit for chip in range(CHIPS) for hit in photons(chip, duration, rng)]
    offsets, words = make_words(hits, duration, rng)
    words.sort()
    errors = pick_errors(words, args.chips, duration, args.errors, rng)
    errored = {(send, chip): (character, kind) for send, chip, character, kind in errors}

    command = (f"tests/cases/toptb/marker_errors_gen.py --seed {args.seed} --duration-us {args.duration_us} "
               f"--chips {' '.join(str(chip) for chip in args.chips)} --errors {args.errors} -o {args.output}")
    lines = [f"# generated by marker_errors_gen.py, seed {args.seed}: {command}",
             f"window {WINDOW}"]
    lines += [f"offset {chip} {offsets[chip]}" for chip in range(CHIPS)]
    lines.append(f"shutter open {START}")
    closed = False
    error_lines = [f"# generated by marker_errors_gen.py with the stimulus: {command}",
                   "# error <chip> <stimulus line> <character> <kind>"]
    for send, chip, lane, value in words:
        if not closed and send >= START + duration:
            lines.append(f"shutter close {START + duration}")
            closed = True
        lines.append(f"word {chip} {lane} {send} {value:012x}")
        if (send, chip) in errored:
            character, kind = errored[(send, chip)]
            error_lines.append(f"error {chip} {len(lines)} {character} {kind}")
    if not closed:
        lines.append(f"shutter close {START + duration}")
    if len(error_lines) - 2 != len(errors):
        raise ValueError("an errored word is missing from the stimulus")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.splitext(args.output)[0] + ".errors", "w") as handle:
        handle.write("\n".join(error_lines) + "\n")


if __name__ == "__main__":
    main()
