#!/usr/bin/env python3
# ============================================================================
# retrain_gen.py  --  stimulus of the power-cycle retrain scenario
# ============================================================================
import argparse
import random

CHIPS          = 8
FINE_PER_US    = 640
WORD_SPACING   = 80
MARKER_SPACING = 1200
DISORDER_LIMIT = 12800
CHIP_TIME      = 1 << 18
WINDOW         = 4
START          = 1024
PATH_DELAY     = [2] * CHIPS


class Lane:
    def __init__(self):
        self.starts = []

    def free(self, send):
        return all(abs(send - other) >= WORD_SPACING for other in self.starts)

    def earliest(self, send):
        while not self.free(send):
            send += 1
        return send


def hit_word(column, row, chip_time, tot):
    chip_time %= CHIP_TIME
    return (0x9 << 44) | (column << 36) | (row << 28) | ((chip_time >> 4) << 14) | \
           ((chip_time & 0xF) << 10) | tot


def marker_word(chip_time):
    return (0x6 << 44) | ((chip_time % CHIP_TIME) << 10)


def photon(t, rng):
    """Three touching hits inside one chip, away from its edges."""
    column, row = rng.randint(20, 230), rng.randint(20, 230)
    return [(column, row, t, rng.randint(40, 120)),
            (column + 1, row, t + rng.randint(0, 20), rng.randint(20, 80)),
            (column, row + 1, t + rng.randint(0, 20), rng.randint(20, 80))]


def main():
    parser = argparse.ArgumentParser(description="Write the power-cycle retrain stimulus.")
    parser.add_argument("--seed", type=int, default=414)
    parser.add_argument("--chip", type=int, default=1)
    parser.add_argument("--traffic-us", type=float, default=40.0, help="photons on every chip until then")
    parser.add_argument("--off-us", type=float, default=46.0)
    parser.add_argument("--on-us", type=float, default=66.0)
    parser.add_argument("--up-us", type=float, required=True,
                        help="when the chip is up again, as the testbench sees it")
    parser.add_argument("--single-chip", type=int, default=-1,
                        help="single-hit photons 1.2 us apart on the returning chip and on this one")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    off = START + round(args.off_us * FINE_PER_US)
    on = START + round(args.on_us * FINE_PER_US)
    first = START + round((args.up_us + 5.0) * FINE_PER_US)
    spacing = round((1.5 if args.single_chip < 0 else 1.2) * FINE_PER_US)
    last = first + 11 * spacing
    close = last + 30 * FINE_PER_US
    offsets = [START + delay for delay in PATH_DELAY]

    words = []
    for chip in range(CHIPS):
        lanes = [Lane(), Lane()]

        def emit(send, value):
            lane = 0 if lanes[0].earliest(send) <= lanes[1].earliest(send) else 1
            send = lanes[lane].earliest(send)
            lanes[lane].starts.append(send)
            words.append((send, chip, lane, value))
            return send

        # markers, with a gap while the chip is off and its own time after
        send = offsets[chip] + rng.randint(40, 600)
        while send <= close + DISORDER_LIMIT:
            if chip != args.chip or send < off:
                emit(send, marker_word(send - offsets[chip]))
            send += MARKER_SPACING
        if chip == args.chip:
            send = on + rng.randint(40, 600)
            while send <= close + DISORDER_LIMIT:
                emit(send, marker_word(send - on))
                send += MARKER_SPACING

        # photons on every chip, then twelve on the returning chip 1.5 us
        # apart, or twelve single hits 1.2 us apart on it and on the other
        hits = []
        t = START + rng.randint(300, 900)
        while t < START + args.traffic_us * FINE_PER_US - 20:
            hits += [(chip, *hit, offsets[chip]) for hit in photon(t, rng)]
            t += rng.randint(1500, 3500)
        if chip in (args.chip, args.single_chip):
            origin = on if chip == args.chip else offsets[chip]
            pixels = set()
            for k in range(12):
                t = first + k * spacing
                if args.single_chip < 0:
                    hits += [(chip, *hit, origin) for hit in photon(t, rng)]
                    continue
                while True:
                    column, row = rng.randint(20, 230), rng.randint(20, 230)
                    if (column, row) not in pixels:
                        break
                pixels.add((column, row))
                hits.append((chip, column, row, t, rng.randint(40, 120), origin))
        for _chip, column, row, t, tot, origin in sorted(hits, key=lambda hit: hit[3]):
            sent = emit(t + rng.randint(0, 3 * FINE_PER_US), hit_word(column, row, t - origin, tot))
            if sent > t + DISORDER_LIMIT:
                raise ValueError(f"hit at {t} on chip {chip} sent too late")
    words.sort()

    options = "".join(f" --{name.replace('_', '-')} {getattr(args, name):g}"
                      for name in ("chip", "traffic_us", "off_us", "on_us", "single_chip")
                      if getattr(args, name) != parser.get_default(name))
    lines = [f"# generated by retrain_gen.py, seed {args.seed}: tests/cases/toptb/retrain_gen.py "
             f"--seed {args.seed}{options} --up-us {args.up_us:g} -o {args.output}",
             f"# chip {args.chip} off {args.off_us:g} us and on {args.on_us:g} us after the opening, "
             f"twelve photons from {args.up_us + 5.0:g} us"
             + (f", single hits on it and on chip {args.single_chip}" if args.single_chip >= 0 else ""),
             f"window {WINDOW}"]
    lines += [f"offset {chip} {offsets[chip]}" for chip in range(CHIPS)]
    lines.append(f"shutter open {START}")
    pending = [(off, f"down {args.chip} {off}"),
               (on, f"offset {args.chip} {on}\nup {args.chip} {on}"),
               (close, f"shutter close {close}")]
    for send, chip, lane, value in words:
        while pending and send >= pending[0][0]:
            lines.append(pending.pop(0)[1])
        lines.append(f"word {chip} {lane} {send} {value:012x}")
    lines += [text for _time, text in pending]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
