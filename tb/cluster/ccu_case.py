# ============================================================================
# ccu_case.py  --  stimulus reading, hit fates and reference clusters
# ============================================================================
import sys

TICK = 16
EPOCH_FINE = 1 << 18
CHIP_SPAN = 1 << 18
LATE_LIMIT = 12800
LOST_REACH = 12160

# ---------------------------------------------------------------- field limits
Q_MAX = (1 << 26) - 1
SX_MAX = (1 << 37) - 1
SY_MAX = (1 << 36) - 1
ST_MAX = (1 << 44) - 1
SIZE_MAX = (1 << 16) - 1
OFFSET_MAX = (1 << 23) - 1

FLAG_SEAM = 0x01
FLAG_DEGRADED = 0x02
FLAG_SPLIT = 0x04
FLAG_SATURATED = 0x08
FLAG_OVERLOAD = 0x10

SEAM_X = (255, 256, 511, 512, 767, 768)
SEAM_Y = (255, 256)


class CaseError(Exception):
    pass


def module_pixel(chip, col, row):
    base = 256 * (chip % 4)
    if chip < 4:
        return base + col, row
    return base + 255 - col, 511 - row


def chip_pixel(x, y):
    """Chip, column and row of a module pixel."""
    if y < 256:
        return x // 256, x % 256, y
    return 4 + x // 256, 255 - x % 256, 511 - y


def is_edge(x, y):
    return x in SEAM_X or y in SEAM_Y


class Hit:
    __slots__ = ("index", "chip", "x", "y", "t", "tot", "send", "frame")

    def __init__(self, index, chip, x, y, t, tot, send, frame):
        self.index, self.chip, self.x, self.y = index, chip, x, y
        self.t, self.tot, self.send, self.frame = t, tot, send, frame

    @property
    def tick(self):
        return self.t // TICK

    @property
    def epoch(self):
        return self.t // EPOCH_FINE


class Stimulus:
    """A .stim file with its fates, as the reference model defines them."""

    def __init__(self, path):
        self.path = path
        self.window = 4
        self.opens = []
        self.closes = []
        self.links = {chip: [] for chip in range(8)}
        self.directives = []
        self.expects = []
        self.words = []
        self.hits = []
        self.counts = {chip: dict(received=0, clustered=0, link_error=0, link_lost=0,
                                  late=0, out_of_range=0) for chip in range(8)}
        self._read()
        self._fates()

    # ------------------------------------------------------------ reading
    def _read(self):
        offset = [0] * 8
        with open(self.path) as source:
            for number, line in enumerate(source, 1):
                text = line.strip()
                if text.startswith("#"):
                    body = text[1:].split()
                    if body[:1] == ["tb"]:
                        self.directives.append(body[1:])
                    elif body[:1] == ["expect"]:
                        self.expects.append(body[1:])
                    continue
                fields = text.split()
                if not fields:
                    continue
                try:
                    self._item(fields, offset)
                except (ValueError, IndexError) as error:
                    raise CaseError("%s:%d: unreadable line (%s)" % (self.path, number, error))

    def _item(self, fields, offset):
        kind = fields[0]
        if kind == "window":
            self.window = int(fields[1])
        elif kind == "offset":
            offset[int(fields[1])] = int(fields[2])
        elif kind == "shutter":
            (self.opens if fields[1] == "open" else self.closes).append(int(fields[2]))
        elif kind == "word":
            chip = int(fields[1])
            self.words.append((chip, int(fields[3]), int(fields[4], 16), offset[chip]))
        elif kind in ("down", "up"):
            self.links[int(fields[1])].append((kind, int(fields[2])))
        else:
            raise ValueError("unknown item " + kind)

    # ------------------------------------------------------------ fates
    def down_intervals(self, chip):
        spans = []
        start = None
        for kind, time in self.links[chip]:
            if kind == "down":
                start = time
            elif start is not None:
                spans.append((start, time))
                start = None
        if start is not None:
            spans.append((start, 1 << 62))
        return spans

    def frame_of(self, time):
        for number, (opened, closed) in enumerate(zip(self.opens, self.closes)):
            if opened <= time < closed:
                return number
        return None

    def _fates(self):
        for index, (chip, send, word, offset) in enumerate(self.words):
            kind = word >> 44
            count = self.counts[chip]
            if any(start <= send < stop for start, stop in self.down_intervals(chip)):
                count["received"] += 1
                count["link_lost"] += 1
                continue
            if kind in (0x6, 0xC):
                continue
            count["received"] += 1
            if kind != 0x9:
                count["link_error"] += 1
                continue
            chip_time = (((word >> 14) & 0x3FFF) << 4) | ((word >> 10) & 0xF)
            delta = (chip_time - (send - offset)) % CHIP_SPAN
            if delta >= CHIP_SPAN // 2:
                delta -= CHIP_SPAN
            time = send + delta
            if send - time > LATE_LIMIT:
                count["late"] += 1
                continue
            frame = self.frame_of(time)
            if time > send or frame is None:
                count["out_of_range"] += 1
                continue
            count["clustered"] += 1
            x, y = module_pixel(chip, (word >> 36) & 0xFF, (word >> 28) & 0xFF)
            self.hits.append(Hit(index, chip, x, y, time, word & 0x3FF, send, frame))

    def degraded(self, members):
        """A chip on or next to a hit flags the cluster when its link was down
        at the opening or was lost no later than LOST_REACH after the last hit."""
        opened = self.opens[members[0].frame]
        t_last = max(hit.t for hit in members)
        near = set()
        for hit in members:
            for x in range(max(hit.x - 1, 0), min(hit.x + 2, 1024)):
                for y in range(max(hit.y - 1, 0), min(hit.y + 2, 512)):
                    near.add(chip_pixel(x, y)[0])
        for chip in near:
            for start, stop in self.down_intervals(chip):
                if stop > opened and start <= t_last + LOST_REACH:
                    return True
        return False


# ---------------------------------------------------------------- clusters
def neighbours(a, b, window):
    return (abs(a.x - b.x) <= 1 and abs(a.y - b.y) <= 1
            and abs(a.tick - b.tick) <= window and a.frame == b.frame)


def clusters(stim):
    """Connected sets of neighbours, with their split marks."""
    hits = stim.hits
    parent = list(range(len(hits)))
    split = set()

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    by_pixel = {}
    for number, hit in enumerate(hits):
        by_pixel.setdefault((hit.x, hit.y), []).append(number)
    for number, hit in enumerate(hits):
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in by_pixel.get((hit.x + dx, hit.y + dy), []):
                    if other <= number or not neighbours(hit, hits[other], stim.window):
                        continue
                    if hit.epoch == hits[other].epoch:
                        parent[find(number)] = find(other)
                    else:
                        split.update((number, other))
    groups = {}
    for number in range(len(hits)):
        groups.setdefault(find(number), []).append(number)
    result = []
    for members in groups.values():
        result.append(Cluster([hits[n] for n in members], any(n in split for n in members), stim))
    return result


class Cluster:
    def __init__(self, members, split, stim):
        self.hits = members
        t_first = min(hit.t for hit in members)
        flags = FLAG_SPLIT if split else 0
        if len({hit.chip for hit in members}) > 1:
            flags |= FLAG_SEAM
        if stim.degraded(members):
            flags |= FLAG_DEGRADED
        self.sums = saturate(dict(
            q=sum(hit.tot for hit in members),
            sx=sum(hit.tot * (2 * hit.x + 1) for hit in members),
            sy=sum(hit.tot * (2 * hit.y + 1) for hit in members),
            st=sum(hit.tot * (hit.t - t_first) for hit in members),
            size=len(members), t_first=t_first % (1 << 32),
            t_last=max(hit.t for hit in members) % (1 << 32), flags=flags))
        self.chip_hits = tuple(sum(1 for hit in members if hit.chip == chip) for chip in range(8))
        self.record = record(self.sums)


def saturate(sums):
    for field, limit in (("q", Q_MAX), ("sx", SX_MAX), ("sy", SY_MAX), ("st", ST_MAX),
                         ("size", SIZE_MAX)):
        if sums[field] > limit:
            sums[field] = limit
            sums["flags"] |= FLAG_SATURATED
    return sums


# ---------------------------------------------------------------- record
def record(sums):
    """The 96-bit record of a set of sums, rounded once, half up."""
    q, flags = sums["q"], sums["flags"]
    if q == 0:
        x = y = 0xFFFF
        t = (16 * sums["t_first"]) % (1 << 32)
    else:
        x = min((64 * sums["sx"] + q) // (2 * q), 0xFFFF)
        y = min((64 * sums["sy"] + q) // (2 * q), 0xFFFF)
        offset = (32 * sums["st"] + q) // (2 * q)
        if offset > OFFSET_MAX:
            offset = OFFSET_MAX
            flags |= FLAG_SATURATED
        t = (16 * sums["t_first"] + offset) % (1 << 32)
    if q > 0xFFFF or sums["size"] > 0xFF:
        flags |= FLAG_SATURATED
    return (x << 80) | (y << 64) | (t << 32) | (min(q, 0xFFFF) << 16) | (min(sums["size"], 0xFF) << 8) | flags


def decode(value):
    return "x %d/64 y %d/64 t %d/16 charge %d size %d flags %02x" % (
        value >> 80, (value >> 64) & 0xFFFF, (value >> 32) & 0xFFFFFFFF,
        (value >> 16) & 0xFFFF, (value >> 8) & 0xFF, value & 0xFF)


def read_model(path):
    records, counts = [], {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "record":
                records.append(int(fields[1], 16))
            elif fields[0] == "count":
                counts[int(fields[1])] = {fields[n]: int(fields[n + 1]) for n in range(2, len(fields), 2)}
    return records, counts


def fatal(message):
    print(message)
    sys.exit(2)
