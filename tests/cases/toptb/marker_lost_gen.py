#!/usr/bin/env python3
# ============================================================================
# marker_lost_gen.py  --  stimulus of one marker lost to a code error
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
RELEASE_LAG    = round(23.5 * FINE_PER_US)

# The chip with the lost marker sends one every 1.7 to 2.0 us, and 1.95 to
# 2.0 us on both sides of the lost one, so that the next marker comes more
# than 3.5 us after the one before. Its hits leave 3.6 to 8 us after their
# times, which is too late for any of them to prove the chip.
MARKER_RANGE   = (round(1.7 * FINE_PER_US), round(2.0 * FINE_PER_US))
GAP_RANGE      = (round(1.95 * FINE_PER_US), round(2.0 * FINE_PER_US))
DELAY_RANGE    = (round(3.6 * FINE_PER_US), 8 * FINE_PER_US)
PHOTON_RANGE   = (round(1.5 * FINE_PER_US), 3 * FINE_PER_US)
QUIET_REACH    = FINE_PER_US

# The word after the lost marker on its lane is a single hit sent this long
# after the marker, and it is discarded with it.
FOLLOWER_AFTER = round(0.5 * FINE_PER_US)
FOLLOWER_DELAY = round(4.5 * FINE_PER_US)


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


def inner_pixel(chip, rng):
    left, top = 256 * (chip % 4), 256 * (chip // 4)
    return left + rng.randint(20, 230), top + rng.randint(20, 230)


# ---------------------------------------------------------------- markers
def marker_times(chip, lost_at, end, rng):
    """Send times of the chip's markers and the index of the lost one, the
    first after lost_at."""
    times = [START + PATH_DELAY[chip] + rng.randint(40, 600)]
    lost = None
    while times[-1] <= end - WORD_SPACING:
        if lost is None and times[-1] + MARKER_RANGE[1] > lost_at:
            times.append(times[-1] + rng.randint(*GAP_RANGE))
            lost = len(times) - 1
            times.append(times[-1] + rng.randint(*GAP_RANGE))
        else:
            times.append(times[-1] + rng.randint(*MARKER_RANGE))
    return times[:-1] if times[-1] > end - WORD_SPACING else times, lost


# ---------------------------------------------------------------- photons
def background(chip_lost, duration, rng):
    """Four-hit photons on every other chip, each hit sent 0.3 to 3 us after
    its time."""
    hits = []
    for chip in range(CHIPS):
        if chip == chip_lost:
            continue
        time = START + rng.randint(2, 6) * FINE_PER_US
        while time < START + duration - 3 * FINE_PER_US:
            x, y = inner_pixel(chip, rng)
            for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)):
                hit_time = time + rng.randint(0, 12)
                hits.append((x + dx, y + dy, hit_time, rng.randint(40, 160), hit_time + rng.randint(200, 2000)))
            time += rng.randint(6, 12) * FINE_PER_US
    return hits


def photons(chip, duration, quiet, rng):
    """One to three hits each, 1.5 to 3 us apart, none of them ending in a
    quiet span."""
    hits = []
    time = START + 2 * FINE_PER_US
    while time < START + duration - 3 * FINE_PER_US:
        shape = rng.sample(((0, 0), (1, 0), (0, 1), (1, 1)), rng.randint(1, 3))
        times = [time + rng.randint(0, 12) for _ in shape]
        if not any(low <= t <= high for low, high in quiet for t in times):
            x, y = inner_pixel(chip, rng)
            delay = rng.randint(*DELAY_RANGE)
            for (dx, dy), hit_time in zip(shape, times):
                hits.append((x + dx, y + dy, hit_time, rng.randint(40, 160), hit_time + delay))
        time += rng.randint(*PHOTON_RANGE)
    return hits


# ---------------------------------------------------------------- words
def make_words(hits, chip_lost, lost_times, duration, rng):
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

        if chip == chip_lost:
            times = lost_times
        else:
            times = range(offsets[chip] + rng.randint(40, 600), end - WORD_SPACING + 1, MARKER_SPACING)
        for send in times:
            if emit(send, marker_word(send - offsets[chip])) != send:
                raise ValueError(f"marker of chip {chip} at {send} moved")

        own = sorted((due, t, x, y, tot) for x, y, t, tot, due in hits if chip_of(x, y)[0] == chip)
        for due, t, x, y, tot in own:
            _, column, row = chip_of(x, y)
            sent = emit(due, hit_word(column, row, t - offsets[chip], tot))
            if sent > t + DISORDER_LIMIT:
                raise ValueError(f"hit at {t} on chip {chip} sent too late")
    return offsets, words


def follower(words, chip, lost_send):
    """The word after the lost marker on its lane."""
    lane = next(lane for send, c, lane, _ in words if c == chip and send == lost_send)
    later = sorted((send, value) for send, c, l, value in words if c == chip and l == lane and send > lost_send)
    return later[0]


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Write the stimulus of one marker lost to a code error.")
    parser.add_argument("--seed", type=int, default=29)
    parser.add_argument("--chip", type=int, default=2)
    parser.add_argument("--error-us", type=float, default=30.0, help="lost marker after the opening")
    parser.add_argument("--after-us", type=int, default=40, help="closing after the lost marker")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lost_at = START + round(args.error_us * FINE_PER_US)
    duration = round(args.error_us * FINE_PER_US) + args.after_us * FINE_PER_US
    times, lost = marker_times(args.chip, lost_at, START + duration + DISORDER_LIMIT, rng)
    before, lost_send, after = times[lost - 1], times[lost], times[lost + 1]

    # No photon of the chip ends within 1 us of the release point at the next
    # marker, and none lies between the markers on either side of the lost one.
    boundary = after - RELEASE_LAG
    quiet = [(boundary - QUIET_REACH, boundary + QUIET_REACH), (before, after)]
    x, y = inner_pixel(args.chip, rng)
    follower_time = lost_send + FOLLOWER_AFTER - FOLLOWER_DELAY
    hits = background(args.chip, duration, rng) + photons(args.chip, duration, quiet, rng)
    hits = [hit for hit in hits if abs(hit[2] - follower_time) > 64 or chip_of(hit[0], hit[1])[0] != args.chip]
    hits.append((x, y, follower_time, rng.randint(40, 160), follower_time + FOLLOWER_DELAY))
    offsets, words = make_words(hits, args.chip, times, duration, rng)
    words.sort()
    follower_send, follower_value = follower(words, args.chip, lost_send)
    if follower_value >> 44 != 0x9 or follower_send >= after:
        raise ValueError("the word after the lost marker is no hit sent ahead of the next marker")

    lines = [f"# generated by marker_lost_gen.py, seed {args.seed}: tests/cases/toptb/marker_lost_gen.py "
             f"--seed {args.seed} --chip {args.chip} --error-us {args.error_us:g} --after-us {args.after_us} "
             f"-o {args.output}",
             f"# chip {args.chip} markers at {before}, {lost_send} and {after}, the one at {lost_send} "
             f"to be lost with the hit at {follower_send}; no photon of the chip ends from "
             f"{boundary - QUIET_REACH} to {boundary + QUIET_REACH}",
             f"window {WINDOW}"]
    lines += [f"offset {chip} {offsets[chip]}" for chip in range(CHIPS)]
    lines.append(f"shutter open {START}")
    closed = False
    flip_line = None
    for send, chip, lane, value in words:
        if not closed and send >= START + duration:
            lines.append(f"shutter close {START + duration}")
            closed = True
        lines.append(f"word {chip} {lane} {send} {value:012x}")
        if chip == args.chip and send == lost_send:
            flip_line = len(lines)
    if not closed:
        lines.append(f"shutter close {START + duration}")
    lines[1] += f" (+flip_line={flip_line})"
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
