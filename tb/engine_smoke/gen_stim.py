#!/usr/bin/env python3
# ============================================================================
# gen_stim.py  --  sorted hit streams for the engine smoke test
# ============================================================================
import argparse
import random

EPOCH_FINE = 1 << 18
TICK = 16

# chip 1 covers module x 256..511 and y 0..255
X_LOW, X_HIGH = 256, 511
Y_LOW, Y_HIGH = 0, 255


def clamp(value, low, high):
    return max(low, min(high, value))


class Stream:
    def __init__(self, start_tick):
        self.items = []
        self.tick = start_tick

    def hit(self, x, y, tick, tot, fine=None):
        fine = random.randrange(16) if fine is None else fine
        self.items.append(("hit", tick, x, y, tick * TICK + fine, tot))

    def advance(self, tick):
        self.items.append(("advance", tick, 0, 0, tick * TICK, 0))

    def down(self, tick):
        self.items.append(("down", tick, 0, 0, 0, 0))

    def lines(self):
        # stable sort by coarse tick keeps directed orders, shuffles nothing
        self.items.sort(key=lambda item: item[1])
        out = []
        last = None
        for kind, tick, x, y, t, tot in self.items:
            if last is not None and tick < last:
                raise SystemExit("stream not sorted")
            last = tick
            if kind == "hit":
                out.append(f"hit {x} {y} {t & 0xFFFFFFFF} {tot}")
            elif kind == "down":
                out.append("down")
            else:
                out.append(f"advance {t & 0xFFFFFFFF}")
        return out


def directed(stream, window):
    tick = stream.tick
    tot = lambda: random.randrange(1, 1024)

    # back-to-back join, then close on the edge of the first write
    stream.hit(300, 40, tick, tot(), 3)
    stream.hit(301, 40, tick, tot(), 5)
    tick += window + 3
    stream.hit(320, 60, tick, tot())
    stream.advance(tick + window + 2)
    tick += window + 3

    # left and right rows merged by a centre hit
    stream.hit(340, 80, tick, tot())
    stream.hit(342, 80, tick, tot())
    stream.hit(341, 80, tick, tot())
    tick += window + 3

    # six clusters around one centre, all joined by it
    for dx, dy in ((-1, -1), (1, -1), (-1, 1), (1, 1), (-1, 0), (1, 0)):
        stream.hit(400 + dx, 100 + dy, tick, tot())
    stream.hit(400, 100, tick, tot())
    tick += window + 3

    # a pixel that fires twice within the window
    stream.hit(420, 120, tick, tot())
    stream.hit(420, 120, tick + window, tot())
    tick += 2 * window + 3

    # seam-edge clusters: left column, right column, row edge, corner
    stream.hit(256, 10, tick, tot())
    stream.hit(257, 11, tick, tot())
    stream.hit(511, 30, tick, tot())
    stream.hit(510, 30, tick + 1, tot())
    stream.hit(380, 255, tick, tot())
    stream.hit(381, 254, tick, tot())
    stream.hit(256, 255, tick + 1, tot())
    tick += window + 3

    # an edge hit that expires long before its cluster closes
    for step in range(6):
        stream.hit(256 + step, 200, tick + step, tot())
    tick += 6 + window + 3

    # a cluster that straddles an epoch boundary
    boundary = ((tick * TICK) // EPOCH_FINE + 1) * EPOCH_FINE // TICK
    stream.advance(boundary - 2)
    stream.hit(450, 150, boundary - 1, tot())
    stream.hit(451, 150, boundary, tot())
    stream.hit(452, 150, boundary, tot())
    stream.tick = boundary + window + 3


def block_ends(stream, window):
    tick = stream.tick
    # local column 0 and 255 in one row, local row 0 and 255 in one column
    stream.hit(X_LOW, 100, tick, 300)
    stream.hit(X_HIGH, 100, tick, 301)
    stream.hit(400, Y_LOW, tick, 302)
    stream.hit(400, Y_HIGH, tick, 303)
    # the four corners of the block at once
    stream.hit(X_LOW, Y_LOW, tick + 1, 304)
    stream.hit(X_HIGH, Y_HIGH, tick + 1, 305)
    stream.hit(X_LOW, Y_HIGH, tick + 1, 306)
    stream.hit(X_HIGH, Y_LOW, tick + 1, 307)
    stream.tick = tick + window + 3


def live_hits(stream, tick, window):
    return sum(1 for item in stream.items[-64:] if item[0] == "hit" and tick - item[1] <= window + 1)


def random_clusters(stream, count, window, seam_share):
    tick = stream.tick
    for _ in range(count):
        tick += random.choice((0, 1, 1, 2, 2, 3, window + 2))
        # stay well inside the 32-entry store
        while live_hits(stream, tick, window) > 20:
            tick += 1
        size = random.choice((1, 1, 2, 3, 4, 4, 5, 6, 8))
        if random.random() < seam_share:
            x = random.choice((X_LOW, X_HIGH, random.randint(X_LOW, X_HIGH)))
            y = Y_HIGH if x not in (X_LOW, X_HIGH) else random.randint(Y_LOW, Y_HIGH)
        else:
            x = random.randint(X_LOW + 2, X_HIGH - 2)
            y = random.randint(Y_LOW, Y_HIGH - 2)
        for _ in range(size):
            stream.hit(x, y, tick + random.randrange(2), random.randrange(1, 1024))
            x = clamp(x + random.choice((-1, 0, 1)), X_LOW, X_HIGH)
            y = clamp(y + random.choice((-1, 0, 1)), Y_LOW, Y_HIGH)
        if random.random() < 0.2:
            stream.advance(tick + 1)
    stream.tick = tick + window + 3


def overload(stream, window):
    base = stream.tick
    # a seam cluster whose edge hit has left the store when it is dropped
    for step in range(4):
        stream.hit(256 + step, 60, base + 3 * step, 100 + step)
    # two groups of isolated hits fill the store at base + 9
    for index in range(20):
        stream.hit(300 + 3 * index, 10, base + 6, 50 + index)
        stream.hit(300 + 3 * index, 20, base + 9, 80 + index)
    # a hit that joins the seam cluster once the store is full
    stream.hit(260, 60, base + 9, 104)
    # once the first group has left, a hit beside the dropped cluster is
    # kept as a region entry, and a later hit is dropped through it alone
    for _ in range(24):
        stream.advance(base + 12)
    stream.hit(260, 61, base + 13, 105)
    stream.hit(261, 62, base + 16, 106)
    # a cluster well after the region ends comes out whole
    tick = base + 16 + 2 * window + 6
    stream.hit(350, 50, tick, 200)
    stream.hit(351, 50, tick, 201)
    stream.tick = tick + window + 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--window", type=int, default=4)
    parser.add_argument("--clusters", type=int, default=400)
    parser.add_argument("--start", type=int, default=1000)
    parser.add_argument("--overload", action="store_true")
    parser.add_argument("--flip", type=int, default=-1)
    parser.add_argument("--down", action="store_true")
    parser.add_argument("--restart", action="store_true")
    parser.add_argument("--ends", action="store_true")
    args = parser.parse_args()
    random.seed(args.seed)

    stream = Stream(args.start)
    if args.ends:
        block_ends(stream, args.window)
    directed(stream, args.window)
    if args.down:
        stream.down(stream.tick)
    random_clusters(stream, args.clusters // 2, args.window, 0.25)

    # step up to just short of the 2^32 wrap of the fine-bin time
    while stream.tick + (1 << 20) < (1 << 28) - 400:
        stream.tick += 1 << 20
        stream.advance(stream.tick)
    stream.tick = (1 << 28) - 400
    stream.advance(stream.tick)
    directed(stream, args.window)
    random_clusters(stream, args.clusters // 2, args.window, 0.25)
    if args.overload:
        overload(stream, args.window)
        random_clusters(stream, args.clusters // 4, args.window, 0.25)

    # a second shutter frame restarts time near zero
    frame = None
    if args.restart:
        frame = Stream(200)
        directed(frame, args.window)
        random_clusters(frame, args.clusters // 4, args.window, 0.25)

    command = " ".join(f"--{k} {v}" if not isinstance(v, bool) else (f"--{k}" if v else "")
                       for k, v in vars(args).items()).split()
    print("# generated by tb/engine_smoke/gen_stim.py " + " ".join(command))
    print(f"window {args.window}")
    if args.overload:
        print("expect overload")
    if args.flip >= 0:
        print(f"flip {args.flip}")
    for line in stream.lines():
        print(line)
    if frame is not None:
        print("restart")
        for line in frame.lines():
            print(line)
    print("end")


if __name__ == "__main__":
    main()
