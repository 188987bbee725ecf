#!/usr/bin/env python3
# ============================================================================
# overload_gen.py  --  stimuli of the overload scenarios
# ============================================================================
import argparse
import random

CHIPS          = 8
FINE_PER_US    = 640
WORD_SPACING   = 80
MARKER_SPACING = 1200
DISORDER_LIMIT = 12800
EPOCH_BOUNDARY = 1 << 18
WINDOW         = 4

# The testbench opens its first frame at this module time and measures a
# path delay of 2 fine bins on every chip, so the device sees the hit times
# written here and the first epoch boundary falls 6 us into the frame. Other
# values move the hits in time without failing the scenario, and the
# straddling hits may then miss the boundary.
START          = 258304
DURATION       = 20 * FINE_PER_US
PATH_DELAY     = [2] * CHIPS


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
    return (0x6 << 44) | ((chip_time & (EPOCH_BOUNDARY - 1)) << 10)


# ---------------------------------------------------------------- hits
def tick_time(tick, rng):
    return tick * 16 + rng.randint(3, 12)


def overload_kit(block_a, block_b, bridge, late, tick, rng, join=True):
    """Block A fills half the store and block B, two ticks later, the rest.
    The bridge joins both and is dropped with them, and the late hit touches
    B after A has left the store."""
    hits = [(x, y, tick_time(tick, rng), rng.randint(20, 120)) for x, y in block_a]
    hits += [(x, y, tick_time(tick + 2, rng), rng.randint(20, 120)) for x, y in block_b]
    if join:
        hits.append((*bridge, tick_time(tick + 3, rng), 80))
        hits.append((*late, tick_time(tick + WINDOW + 2, rng), 50))
    return hits


def seam_hits(rng):
    hits = []
    boundary_tick = EPOCH_BOUNDARY >> 4

    # 2 x 2 block across the epoch boundary, inside chip 2 and across the 0|1 seam
    hits += [(600, 100, tick_time(boundary_tick - 1, rng), 150),
             (601, 100, tick_time(boundary_tick - 1, rng), 90),
             (600, 101, tick_time(boundary_tick, rng), 70),
             (601, 101, tick_time(boundary_tick + 1, rng), 40),
             (255, 200, tick_time(boundary_tick - 1, rng), 120),
             (256, 200, tick_time(boundary_tick, rng), 110)]

    # two clusters on chip 3 joined by a later hit
    tick = (START + 5120) >> 4
    hits += [(800, 50, tick_time(tick, rng), 100),
             (802, 50, tick_time(tick, rng), 80),
             (801, 50, tick_time(tick + 2, rng), 60)]

    # Two fragments on chip 2 and one on chip 3 that touches both. The chip 3
    # fragment ends 8 ticks later, so the two unions are open when it arrives.
    tick = (START + 6400) >> 4
    for y in (150, 156):
        hits += [(767, y, tick_time(tick, rng), 90), (766, y, tick_time(tick, rng), 50)]
    hits += [(768, y, tick_time(tick, rng), 70) for y in range(150, 157)]
    hits += [(769, 156, tick_time(tick + WINDOW, rng), 60),
             (770, 156, tick_time(tick + 2 * WINDOW, rng), 30)]

    # Overload burst of 42 hits in two ticks at the 0|1 seam on chip 1, with
    # three hits on chip 0 of the same cluster.
    tick = (START + 8000) >> 4
    burst = [(x, y) for x in range(256, 263) for y in range(60, 66)]
    rng.shuffle(burst)
    hits += [(x, y, tick_time(tick + rng.randint(0, 1), rng), rng.randint(20, 120)) for x, y in burst]
    hits += [(255, 62, tick_time(tick, rng), 90),
             (254, 62, tick_time(tick, rng), 40),
             (255, 63, tick_time(tick + 1, rng), 60)]
    return hits


def engine_hits(rng, join):
    hits = []
    boundary_tick = EPOCH_BOUNDARY >> 4

    # per engine: a 2 x 2 block across the epoch boundary, two clusters
    # joined by a later hit, and an overload at the row seam
    for chip in range(CHIPS):
        left = 256 * (chip % 4)
        top = chip < 4
        y = 100 if top else 410
        x = left + 40
        hits += [(x, y, tick_time(boundary_tick - 1, rng), 150),
                 (x + 1, y, tick_time(boundary_tick - 1, rng), 90),
                 (x, y + 1, tick_time(boundary_tick, rng), 70),
                 (x + 1, y + 1, tick_time(boundary_tick + 1, rng), 40)]

        tick = (START + 5120) >> 4
        y = 50 if top else 460
        x = left + 60
        hits += [(x, y, tick_time(tick, rng), 100),
                 (x + 2, y, tick_time(tick, rng), 80),
                 (x + 1, y, tick_time(tick + 2, rng), 60)]

        if chip == 1:
            continue
        rows = range(248, 256) if top else range(256, 264)
        x = left + (100 if top else 150)
        tick = (START + (9000 if chip == 0 else 8000)) >> 4
        hits += overload_kit([(x + k, y) for k in (0, 1) for y in rows],
                             [(x + k, y) for k in (3, 4) for y in rows],
                             (x + 2, rows[3]), (x + 5, rows[4]), tick, rng, join)

    # the same overload on chip 1 at the 0|1 seam, with three hits on chip 0
    tick = (START + 8000) >> 4
    rows = range(60, 68)
    hits += overload_kit([(x, y) for x in (256, 257) for y in rows],
                         [(x, y) for x in (259, 260) for y in rows],
                         (258, 63), (261, 64), tick, rng, join)
    hits += [(255, 62, tick_time(tick, rng), 90),
             (254, 62, tick_time(tick, rng), 40),
             (255, 63, tick_time(tick + 1, rng), 60)]

    # two single hits across the 0|1 seam and the epoch boundary
    hits += [(255, 200, tick_time(boundary_tick - 1, rng), 120),
             (256, 200, tick_time(boundary_tick, rng), 110)]

    # Two fragments on chip 2 and one on chip 3 that touches both. The chip 3
    # fragment ends 8 ticks later, so the two unions are open when it arrives.
    tick = (START + 6400) >> 4
    for y in (150, 156):
        hits += [(767, y, tick_time(tick, rng), 90), (766, y, tick_time(tick, rng), 50)]
    hits += [(768, y, tick_time(tick, rng), 70) for y in range(150, 157)]
    hits += [(769, 156, tick_time(tick + WINDOW, rng), 60),
             (770, 156, tick_time(tick + 2 * WINDOW, rng), 30)]
    return hits


# ---------------------------------------------------------------- words
def make_words(hits, rng):
    offsets = [START + delay for delay in PATH_DELAY]
    close = START + DURATION
    words = []
    for chip in range(CHIPS):
        lanes = [Lane(), Lane()]

        def emit(send, value):
            lane = 0 if lanes[0].earliest(send) <= lanes[1].earliest(send) else 1
            send = lanes[lane].earliest(send)
            lanes[lane].starts.append(send)
            words.append((send, chip, lane, value))
            return send

        # markers first, so every hit fits around them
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
    parser = argparse.ArgumentParser(description="Write the overload scenario stimulus.")
    parser.add_argument("--seed", type=int, default=409)
    parser.add_argument("--every-engine", action="store_true",
                        help="straddle, merge and overload in each of the eight engines")
    parser.add_argument("--no-join", action="store_true",
                        help="leave out the joining and the late hit, so the blocks only fill the store")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    hits = engine_hits(rng, not args.no_join) if args.every_engine else seam_hits(rng)
    offsets, words = make_words(hits, rng)
    words.sort()

    option = (" --every-engine" if args.every_engine else "") + (" --no-join" if args.no_join else "")
    lines = [f"# generated by overload_gen.py, seed {args.seed}: tests/cases/toptb/overload_gen.py "
             f"--seed {args.seed}{option} -o {args.output}",
             f"# hits {len(hits)}, words {len(words)}",
             f"window {WINDOW}"]
    lines += [f"offset {chip} {offsets[chip]}" for chip in range(CHIPS)]
    lines.append(f"shutter open {START}")
    closed = False
    for send, chip, lane, value in words:
        if not closed and send >= START + DURATION:
            lines.append(f"shutter close {START + DURATION}")
            closed = True
        lines.append(f"word {chip} {lane} {send} {value:012x}")
    if not closed:
        lines.append(f"shutter close {START + DURATION}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
