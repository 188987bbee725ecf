#!/usr/bin/env python3
# ============================================================================
# seam_peak_gen.py  --  stimulus of all chips at link peak with seam photons
# ============================================================================
import argparse
import bisect
import random

CHIPS          = 8
FINE_PER_US    = 640
WORD_SPACING   = 80
MARKER_SPACING = 1200
SEND_LIMIT     = 2 * FINE_PER_US
CLUSTER_SPREAD = 20
PIXEL_DEAD     = 320
WINDOW         = 4
SEAM_COLUMNS   = (255, 256, 511, 512, 767, 768)
SEAM_ROWS      = (255, 256)

# The testbench measures a path delay of 2 fine bins on every chip, and the
# first epoch boundary falls 6 us into the frame.
START          = 258304
PATH_DELAY     = [2] * CHIPS


# ---------------------------------------------------------------- lanes
class Lane:
    def __init__(self):
        self.starts = []

    def earliest(self, send):
        while True:
            index = bisect.bisect_left(self.starts, send)
            if index > 0 and send - self.starts[index - 1] < WORD_SPACING:
                send = self.starts[index - 1] + WORD_SPACING
            elif index < len(self.starts) and self.starts[index] - send < WORD_SPACING:
                send = self.starts[index] + WORD_SPACING
            else:
                return send

    def take(self, send):
        bisect.insort(self.starts, send)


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
NEIGHBOURS = [(dx, dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1) if (dx, dy) != (0, 0)]


def photon_hits(time, seam, rng):
    """One to three hits on touching pixels within CLUSTER_SPREAD fine bins.
    A seam photon is centred on a seam-edge pixel."""
    if seam and rng.random() < 0.75:
        x, y = rng.choice(SEAM_COLUMNS), rng.randrange(1, 511)
    elif seam:
        x, y = rng.randrange(1, 1023), rng.choice(SEAM_ROWS)
    else:
        x, y = rng.randrange(1, 1023), rng.randrange(1, 511)
    pixels = [(x, y)] + [(x + dx, y + dy) for dx, dy in rng.sample(NEIGHBOURS, rng.randint(0, 2))]
    return [(px, py, time + rng.randint(0, CLUSTER_SPREAD), rng.randint(20, 120)) for px, py in pixels]


def make_hits(photons_per_us, seam_fraction, duration, rng):
    hits = []
    time = START + 64
    while True:
        time += rng.expovariate(photons_per_us / FINE_PER_US)
        if time >= START + duration - CLUSTER_SPREAD:
            return hits
        hits += photon_hits(int(time), rng.random() < seam_fraction, rng)


# ---------------------------------------------------------------- words
def make_words(hits, duration, rng):
    """Markers first, then each hit in the first lane slot at least 200 fine
    bins after its time. A hit that finds no slot within SEND_LIMIT, or whose
    pixel fired less than PIXEL_DEAD before, is left out."""
    offsets = [START + delay for delay in PATH_DELAY]
    close = START + duration
    words, unsent = [], 0
    last_hit = {}
    for chip in range(CHIPS):
        lanes = [Lane(), Lane()]

        def emit(send, value):
            lane = min((0, 1), key=lambda k: lanes[k].earliest(send))
            send = lanes[lane].earliest(send)
            lanes[lane].take(send)
            words.append((send, chip, lane, value))

        send = offsets[chip] + rng.randint(40, 600)
        while send <= close + SEND_LIMIT + MARKER_SPACING:
            emit(send, marker_word(send - offsets[chip]))
            send += MARKER_SPACING

        own = sorted((t, x, y, tot) for x, y, t, tot in hits if chip_of(x, y)[0] == chip)
        for t, x, y, tot in own:
            if t - last_hit.get((x, y), -PIXEL_DEAD) < PIXEL_DEAD:
                continue
            _, column, row = chip_of(x, y)
            wanted = t + rng.randint(200, 1000)
            lane = min((0, 1), key=lambda k: lanes[k].earliest(wanted))
            send = lanes[lane].earliest(wanted)
            if send > t + SEND_LIMIT:
                unsent += 1
                continue
            last_hit[(x, y)] = t
            lanes[lane].take(send)
            words.append((send, chip, lane, hit_word(column, row, t - offsets[chip], tot)))
    return offsets, words, unsent


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Write the seam-peak scenario stimulus.")
    parser.add_argument("--seed", type=int, default=413)
    parser.add_argument("--duration-us", type=int, default=80)
    parser.add_argument("--photons", type=float, default=56.0, help="photons per microsecond on the module")
    parser.add_argument("--seam-fraction", type=float, default=0.05)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    duration = args.duration_us * FINE_PER_US
    hits = make_hits(args.photons, args.seam_fraction, duration, rng)
    offsets, words, unsent = make_words(hits, duration, rng)
    words.sort()

    sent = sum(1 for word in words if word[3] >> 44 == 0x9)
    lines = [f"# generated by seam_peak_gen.py, seed {args.seed}: tests/cases/toptb/seam_peak_gen.py "
             f"--seed {args.seed} --duration-us {args.duration_us} --photons {args.photons:g} "
             f"--seam-fraction {args.seam_fraction:g} -o {args.output}",
             f"# hits {len(hits)}, sent {sent}, left out {len(hits) - sent} ({unsent} without a lane slot), "
             f"words {len(words)}",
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
