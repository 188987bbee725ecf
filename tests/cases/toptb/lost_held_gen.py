#!/usr/bin/env python3
# ============================================================================
# lost_held_gen.py  --  stimulus of a chip lost with hits still held
# ============================================================================
import argparse
import random

CHIPS          = 8
FINE_PER_US    = 640
WORD_SPACING   = 80
MARKER_SPACING = 1200
DISORDER_LIMIT = 12800
WINDOW         = 4
START          = 1024
PATH_DELAY     = [2] * CHIPS

# Each photon of the lost chip is three hits. The first two leave soon, the
# third waits in the chip until after the power-off and is never sent.
PHOTONS        = 6
PHOTON_SPACING = round(0.3 * FINE_PER_US)
HELD_SHAPE     = ((0, 0, 0, round(0.5 * FINE_PER_US)),
                  (1, 0, 2, round(0.6 * FINE_PER_US)),
                  (0, 1, 3, round(19.5 * FINE_PER_US)))
QUIET_BEFORE   = round(0.5 * FINE_PER_US)


# ---------------------------------------------------------------- lanes
class Lane:
    def __init__(self):
        self.starts = []

    def free(self, send):
        return all(abs(send - other) >= WORD_SPACING for other in self.starts)

    def earliest(self, send):
        while not self.free(send):
            send += 1
        return send


def chip_of(x, y):
    column, row = x // 256, y // 256
    if row == 0:
        return column, x % 256, y
    return 4 + column, 255 - x % 256, 511 - y


def hit_word(column, row, chip_time, tot):
    return (0x9 << 44) | (column << 36) | (row << 28) | ((chip_time >> 4 & 0x3FFF) << 14) | \
           ((chip_time & 0xF) << 10) | tot


def marker_word(chip_time):
    return (0x6 << 44) | ((chip_time & ((1 << 18) - 1)) << 10)


# ---------------------------------------------------------------- photons
def inner_pixel(chip, rng):
    left, top = 256 * (chip % 4), 256 * (chip // 4)
    return left + rng.randint(20, 230), top + rng.randint(20, 230)


def background(lost_chip, duration, rng):
    """Light traffic of four-hit photons on every other chip, each hit sent
    0.3 to 3 us after its time."""
    hits = []
    for chip in range(CHIPS):
        if chip == lost_chip:
            continue
        time = START + rng.randint(2, 6) * FINE_PER_US
        while time < START + duration - 3 * FINE_PER_US:
            x, y = inner_pixel(chip, rng)
            for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)):
                hit_time = time + rng.randint(0, 12)
                hits.append((x + dx, y + dy, hit_time, rng.randint(40, 160), hit_time + rng.randint(200, 2000)))
            time += rng.randint(6, 12) * FINE_PER_US
    return hits


def held(lost_chip, first, rng):
    """Six photons on the lost chip, 0.3 us apart, on pixels far apart."""
    hits = []
    used = []
    for k in range(PHOTONS):
        while True:
            x, y = inner_pixel(lost_chip, rng)
            if all(abs(x - u) > 8 or abs(y - v) > 8 for u, v in used):
                break
        used.append((x, y))
        time = first + k * PHOTON_SPACING
        for dx, dy, later, wait in HELD_SHAPE:
            hits.append((x + dx, y + dy, time + later, rng.randint(40, 160), time + later + wait))
    return hits


# ---------------------------------------------------------------- words
def make_words(hits, lost_chip, off, duration, rng):
    offsets = [START + delay for delay in PATH_DELAY]
    close = START + duration
    words = []
    for chip in range(CHIPS):
        lanes = [Lane(), Lane()]

        def emit(send, value):
            lane = 0 if lanes[0].earliest(send) <= lanes[1].earliest(send) else 1
            send = lanes[lane].earliest(send)
            lanes[lane].starts.append(send)
            words.append((send, chip, lane, value))
            return send

        # The lost chip sends nothing in the last 0.5 us before it goes off,
        # so no word is cut or left unconfirmed by the power-off.
        last_marker = off - QUIET_BEFORE if chip == lost_chip else close + DISORDER_LIMIT
        send = offsets[chip] + rng.randint(40, 600)
        while send <= last_marker - WORD_SPACING:
            emit(send, marker_word(send - offsets[chip]))
            send += MARKER_SPACING

        own = sorted((due, t, x, y, tot) for x, y, t, tot, due in hits if chip_of(x, y)[0] == chip)
        for due, t, x, y, tot in own:
            _, column, row = chip_of(x, y)
            sent = emit(due, hit_word(column, row, t - offsets[chip], tot))
            if sent > t + DISORDER_LIMIT:
                raise ValueError(f"hit at {t} on chip {chip} sent too late")
            if chip == lost_chip and off - QUIET_BEFORE - WORD_SPACING < sent < off:
                raise ValueError(f"hit at {t} on chip {chip} sent next to the power-off")
    return offsets, words


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Write the stimulus of a chip lost with hits still held.")
    parser.add_argument("--seed", type=int, default=415)
    parser.add_argument("--chip", type=int, default=4)
    parser.add_argument("--first-us", type=int, default=30, help="first held photon after the opening")
    parser.add_argument("--duration-us", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    duration = args.duration_us * FINE_PER_US
    first = START + args.first_us * FINE_PER_US
    off_us = args.first_us + 19
    off = START + off_us * FINE_PER_US
    hits = background(args.chip, duration, rng) + held(args.chip, first, rng)
    if max(t for _, _, t, _, _ in hits) >= START + duration:
        raise ValueError("photons after the closing")
    offsets, words = make_words(hits, args.chip, off, duration, rng)
    words.sort()

    lines = [f"# generated by lost_held_gen.py, seed {args.seed}: tests/cases/toptb/lost_held_gen.py "
             f"--seed {args.seed} --chip {args.chip} --first-us {args.first_us} "
             f"--duration-us {args.duration_us} -o {args.output}",
             f"# chip {args.chip} powered off {off_us} us after the opening (+lost_after_us={off_us}), "
             f"{PHOTONS} photons on it from {args.first_us} us, each with its third hit held",
             f"window {WINDOW}"]
    lines += [f"offset {chip} {offsets[chip]}" for chip in range(CHIPS)]
    lines.append(f"shutter open {START}")
    closed = False
    for send, chip, lane, value in words:
        if not closed and send >= START + duration:
            lines.append(f"shutter close {START + duration}")
            closed = True
        lines.append(f"word {chip} {lane} {send} {value:012x}")
    if not closed:
        lines.append(f"shutter close {START + duration}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
