#!/usr/bin/env python3
# ============================================================================
# lost_chip_gen.py  --  stimuli of the lost-chip scenarios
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
LOST_CHIP      = 4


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
def photon(x, y, time, rng, shape=((0, 0), (1, 0), (0, 1), (1, 1))):
    return [(x + dx, y + dy, time + rng.randint(0, 12), rng.randint(40, 160)) for dx, dy in shape]


def inner_pixel(chip, rng):
    """Module pixel of a photon inside the chip, away from its seam edges."""
    left, top = 256 * (chip % 4), 256 * (chip // 4)
    return left + rng.randint(20, 230), top + rng.randint(20, 230)


def background(duration, rng):
    hits = []
    for chip in range(CHIPS):
        if chip == LOST_CHIP:
            continue
        time = START + rng.randint(2, 6) * FINE_PER_US
        while time < START + duration - 3 * FINE_PER_US:
            hits += photon(*inner_pixel(chip, rng), time, rng)
            time += rng.randint(6, 12) * FINE_PER_US
    return hits


def returned(return_us, rng):
    """Twelve photons of three hits inside the lost chip after its return, a
    photon across its seam with chip 5, and clusters of chips 5 and 0 that
    touch its edge pixels without a hit of it."""
    hits = []
    time = START + (return_us + 20) * FINE_PER_US
    for _ in range(12):
        hits += photon(*inner_pixel(LOST_CHIP, rng), time, rng, ((0, 0), (1, 0), (0, 1)))
        time += 3 * FINE_PER_US
    hits += photon(255, 400, time, rng)
    hits += photon(256, 440, time + 2 * FINE_PER_US, rng, ((0, 0), (1, 0)))
    hits += photon(100, 254, time + 4 * FINE_PER_US, rng)
    return hits


def before_loss(rng):
    """One photon of the lost chip more than 19 us before the corrupted
    character and one less than 19 us before it."""
    return photon(*inner_pixel(LOST_CHIP, rng), START + 4 * FINE_PER_US, rng) + \
        photon(*inner_pixel(LOST_CHIP, rng), START + 20 * FINE_PER_US, rng)


# ---------------------------------------------------------------- words
def make_words(hits, duration, rng):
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

        send = offsets[chip] + rng.randint(40, 600)
        while send <= close + DISORDER_LIMIT:
            emit(send, marker_word(send - offsets[chip]))
            send += MARKER_SPACING

        own = sorted((t, x, y, tot) for x, y, t, tot in hits if chip_of(x, y)[0] == chip)
        for t, x, y, tot in own:
            _, column, row = chip_of(x, y)
            sent = emit(t + rng.randint(200, 2000), hit_word(column, row, t - offsets[chip], tot))
            if sent > t + DISORDER_LIMIT:
                raise ValueError(f"hit at {t} on chip {chip} sent too late")
    return offsets, words


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Write a lost-chip scenario stimulus.")
    parser.add_argument("--seed", type=int, default=411)
    parser.add_argument("--mode", choices=["error", "open"], required=True,
                        help="error: chip 4 is lost in the frame, open: it is down at the opening")
    parser.add_argument("--return-us", type=int, required=True,
                        help="latest time after the opening at which chip 4 is up again")
    parser.add_argument("--duration-us", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    duration = args.duration_us * FINE_PER_US
    hits = background(duration, rng) + returned(args.return_us, rng)
    if args.mode == "error":
        hits += before_loss(rng)
    if max(t for _, _, t, _ in hits) >= START + duration:
        raise ValueError("photons after the closing")
    offsets, words = make_words(hits, duration, rng)
    words.sort()

    lines = [f"# generated by lost_chip_gen.py, seed {args.seed}: tests/cases/toptb/lost_chip_gen.py "
             f"--seed {args.seed} --mode {args.mode} --return-us {args.return_us} "
             f"--duration-us {args.duration_us} -o {args.output}",
             f"# hits {len(hits)}, words {len(words)}",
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
