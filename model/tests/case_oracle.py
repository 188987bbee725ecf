# ============================================================================
# case_oracle.py  --  directed stimulus writer and expected model results
# ============================================================================
import bisect
from fractions import Fraction

# ---------------------------------------------------------------- constants
FINE_PER_TICK  = 16
CHIP_TIME_MOD  = 1 << 18
EPOCH_BINS     = 1 << 18
LATE_LIMIT     = 12800
LANE_SPACING   = 80
COMMA_GAP      = 94
COMMA_RUN      = 256
MARKER_PERIOD  = 1200
MARKER_TAIL    = 12800
PERIODIC_BINS  = 1 << 26
RECORD_MOD     = 1 << 32
DEFAULT_WINDOW = 4
CHIPS          = 8
QUIET_TICKS    = 140
PROOF_TICKS    = 800
SILENT_FINE    = 15040

WORD_HIT       = 0x9
WORD_MARKER    = 0x6
WORD_CALIB     = 0xC

FLAG_SEAM      = 0x01
FLAG_DEGRADED  = 0x02
FLAG_SPLIT     = 0x04
FLAG_SATURATED = 0x08

REASON_OPEN     = 0x01
REASON_PERIODIC = 0x02
REASON_CLOSE    = 0x08

COUNTERS = ("received", "clustered", "link_error", "link_lost", "late", "out_of_range",
            "overload", "buffer_full", "reset")

SUM_LIMITS = {"q": (1 << 26) - 1, "sx": (1 << 37) - 1, "sy": (1 << 36) - 1,
              "st": (1 << 44) - 1, "size": (1 << 16) - 1}


# ---------------------------------------------------------------- random numbers
class Rng:
    """splitmix64, so a committed case regenerates identically on any Python."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)

    def below(self, n):
        return self.next() % n

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]


# ---------------------------------------------------------------- coordinates
def module_pixel(chip, col, row):
    cm, rm = chip % 4, chip // 4
    if rm == 0:
        return 256 * cm + col, row
    return 256 * cm + 255 - col, 511 - row


def chip_pixel(x, y):
    cm, rm = x // 256, y // 256
    chip = 4 * rm + cm
    if rm == 0:
        return chip, x - 256 * cm, y
    return chip, 255 - (x - 256 * cm), 511 - y


# ---------------------------------------------------------------- link words
def hit_word(col, row, chip_time, tot):
    chip_time %= CHIP_TIME_MOD
    return (WORD_HIT << 44) | (col << 36) | (row << 28) | ((chip_time >> 4) << 14) \
        | ((chip_time & 15) << 10) | tot


def marker_word(chip_time):
    chip_time %= CHIP_TIME_MOD
    return (WORD_MARKER << 44) | ((chip_time >> 4) << 14) | ((chip_time & 15) << 10)


def calibration_word(wait, chip_time):
    chip_time %= CHIP_TIME_MOD
    return (WORD_CALIB << 44) | ((wait & 0xFFF) << 32) | ((chip_time >> 4) << 14) \
        | ((chip_time & 15) << 10)


def extend(word, send, offset):
    chip_time = (word >> 10) & (CHIP_TIME_MOD - 1)
    d = (chip_time - (send - offset)) % CHIP_TIME_MOD
    if d >= CHIP_TIME_MOD // 2:
        d -= CHIP_TIME_MOD
    return send + d


# ---------------------------------------------------------------- records
def record_hex(x, y, t, charge, size, flags):
    value = (x << 80) | (y << 64) | (t << 32) | (charge << 16) | (size << 8) | flags
    return "%024x" % value


def marker_hex(time, reason):
    return "%024x" % ((time << 48) | (reason << 16))


def decode(kind, text):
    value = int(text, 16)
    if kind == "marker":
        return "marker time %d dropped %d reason 0x%02x" % (
            value >> 48, (value >> 24) & 0xFFFFFF, (value >> 16) & 0xFF)
    return "record x %d y %d t 0x%08x charge %d size %d flags 0x%02x" % (
        value >> 80, (value >> 64) & 0xFFFF, (value >> 32) & 0xFFFFFFFF,
        (value >> 16) & 0xFFFF, (value >> 8) & 0xFF, value & 0xFF)


def host_unwrap(t, marker_time):
    reference = 16 * marker_time
    return reference + ((t - reference + (1 << 31)) % RECORD_MOD) - (1 << 31)


def round_half_up(value):
    return int((value + Fraction(1, 2)).__floor__())


# ---------------------------------------------------------------- case description
class Hit:
    def __init__(self, chip, col, row, time, tot, send=None, lag=None, fate="clustered"):
        self.chip, self.col, self.row = chip, col, row
        self.time, self.tot = time, tot
        self.send, self.lag, self.fate = send, lag, fate
        self.lane = None
        self.x, self.y = module_pixel(chip, col, row)


class Word:
    def __init__(self, chip, send, value, fate, lane=None):
        self.chip, self.send, self.value, self.fate, self.lane = chip, send, value, fate, lane


class Case:
    def __init__(self, name, title, window=DEFAULT_WINDOW, write_window=True, seed=1):
        self.name, self.title = name, title
        self.window, self.write_window = window, write_window
        self.rng = Rng(seed)
        self.frames = []
        self.offsets = []
        self.hits = []
        self.raw = []
        self.links = []
        self.sequences = []
        self.checks = []
        self.garbled = set()
        self.words = None

    # ------------------------------------------------------------ building
    def frame(self, open_time, close_time, offsets=None):
        if offsets is None:
            offsets = {chip: open_time + 40 + 37 * chip for chip in range(CHIPS)}
        self.frames.append((open_time, close_time))
        self.offsets.append(offsets)

    def hit(self, x, y, time, tot, **options):
        chip, col, row = chip_pixel(x, y)
        return self.chip_hit(chip, col, row, time, tot, **options)

    def chip_hit(self, chip, col, row, time, tot, **options):
        hit = Hit(chip, col, row, time, tot, **options)
        self.hits.append(hit)
        return hit

    def word(self, chip, send, value, fate, lane=None):
        self.raw.append(Word(chip, send, value, fate, lane))

    def link(self, chip, down, up=None):
        self.links.append((chip, down, up))

    def garble_marker(self, chip, send):
        """The marker of the chip due at send arrives as a word of an invalid type."""
        self.garbled.add((chip, send))

    def in_order(self, hits, start):
        self.sequences.append((list(hits), start))

    def expect(self, message, predicate):
        self.checks.append((message, predicate))

    def offset_at(self, chip, send):
        chosen = self.offsets[0]
        for (open_time, _), offsets in zip(self.frames, self.offsets):
            if open_time <= send:
                chosen = offsets
        return chosen.get(chip, 0)

    # ------------------------------------------------------------ lane placement
    def _free(self, chip, lane, send):
        times = self.lanes[(chip, lane)]
        i = bisect.bisect_left(times, send)
        if i < len(times) and times[i] - send < LANE_SPACING:
            return False
        if i > 0 and send - times[i - 1] < LANE_SPACING:
            return False
        return True

    def _take(self, chip, lane, send):
        bisect.insort(self.lanes[(chip, lane)], send)
        return lane

    def _place_exact(self, chip, send, lane=None):
        for candidate in ((lane,) if lane is not None else (0, 1)):
            if self._free(chip, candidate, send):
                return self._take(chip, candidate, send)
        raise ValueError("%s: no lane free on chip %d at %d" % (self.name, chip, send))

    def _place_from(self, chip, earliest, deadline, lowest=None):
        candidates = range(earliest, deadline + 1)
        if lowest is not None:
            candidates = list(candidates) + list(range(earliest - 1, lowest - 1, -1))
        for send in candidates:
            for lane in (0, 1):
                if self._free(chip, lane, send):
                    return send, self._take(chip, lane, send)
        raise ValueError("%s: chip %d has no slot in [%d, %d]" % (self.name, chip, earliest, deadline))

    def build(self):
        self.lanes = {(chip, lane): [] for chip in range(CHIPS) for lane in (0, 1)}
        words = []

        # time markers of every chip
        for open_time, close_time in self.frames:
            for chip in range(CHIPS):
                send = open_time
                while send <= close_time + MARKER_TAIL:
                    offset = self.offset_at(chip, send)
                    lane = self._place_exact(chip, send, 0)
                    fate = "link_lost" if self._lost(chip, send) else "not_counted"
                    value = marker_word(send - offset)
                    if (chip, send) in self.garbled:
                        value, fate = value & ((1 << 44) - 1), "link_error"
                    words.append(Word(chip, send, value, fate, lane))
                    send += MARKER_PERIOD

        # words at fixed send times
        for word in self.raw:
            word.lane = self._place_exact(word.chip, word.send, word.lane)
            words.append(word)
        for hit in self.hits:
            if hit.send is not None:
                hit.lane = self._place_exact(hit.chip, hit.send)

        # hits in a given arrival order
        for hits, start in self.sequences:
            send = start
            for hit in hits:
                assert hit.send is None and hit.lag is None
                hit.send, hit.lane = self._place_from(hit.chip, max(send, hit.time),
                                                      hit.time + LATE_LIMIT)
                send = hit.send + 1

        # remaining hits from their wanted lag
        pending = [hit for hit in self.hits if hit.send is None]
        for hit in pending:
            if hit.lag is None:
                hit.lag = self.rng.between(24, 480)
        pending.sort(key=lambda hit: (hit.time + hit.lag, hit.chip))
        for hit in pending:
            hit.send, hit.lane = self._place_from(hit.chip, hit.time + hit.lag,
                                                  hit.time + LATE_LIMIT, hit.time)

        for hit in self.hits:
            offset = self.offset_at(hit.chip, hit.send)
            word = Word(hit.chip, hit.send, hit_word(hit.col, hit.row, hit.time - offset, hit.tot),
                        hit.fate, hit.lane)
            word.hit = hit
            words.append(word)

        words.sort(key=lambda word: (word.send, word.chip, word.lane))
        self.words = words
        self._check_lanes()

    def _check_lanes(self):
        for (chip, lane), times in self.lanes.items():
            run = 0
            for before, after in zip([None] + times, times):
                if before is not None:
                    assert after - before >= LANE_SPACING, (self.name, chip, lane, after)
                    run = run + 1 if after - before < LANE_SPACING + COMMA_GAP else 1
                else:
                    run = 1
                assert run <= COMMA_RUN, "%s: no comma room on chip %d lane %d" % (self.name, chip, lane)

    # ------------------------------------------------------------ stimulus text
    def stimulus(self, command):
        breaking = sum(1 for word in self.words
                       if self.fate(word)[0] in ("late", "out_of_range", "link_error"))
        lines = ["# generated by %s" % command, "# %s" % self.title,
                 "# words breaking the chip rules: %d" % breaking]
        if self.write_window:
            lines.append("window %d" % self.window)
        for chip in range(CHIPS):
            lines.append("offset %d %d" % (chip, self.offsets[0][chip]))

        events = []
        for index, (open_time, close_time) in enumerate(self.frames):
            events.append((open_time, 0, "shutter open %d" % open_time))
            events.append((close_time, 0, "shutter close %d" % close_time))
            if index > 0:
                for chip in range(CHIPS):
                    events.append((open_time, 1, "offset %d %d" % (chip, self.offsets[index][chip])))
        for chip, down, up in self.links:
            events.append((down, 2, "down %d %d" % (chip, down)))
            if up is not None:
                events.append((up, 2, "up %d %d" % (chip, up)))
        for number, word in enumerate(self.words):
            events.append((word.send, 3 + number,
                           "word %d %d %d %012x" % (word.chip, word.lane, word.send, word.value)))
        events.sort(key=lambda event: (event[0], event[1]))
        lines += [text for _, _, text in events]
        return "\n".join(lines) + "\n"

    # ------------------------------------------------------------ expected result
    def _frame_of(self, time):
        for index, (open_time, close_time) in enumerate(self.frames):
            if open_time <= time < close_time:
                return index
        return None

    def _lost(self, chip, send):
        for link_chip, down, up in self.links:
            if link_chip == chip and down <= send and (up is None or send < up):
                return True
        return False

    def _trusted(self, word):
        """Time of a hit or marker that the sorter trusts, else None."""
        if word.value >> 44 not in (WORD_HIT, WORD_MARKER) or self._lost(word.chip, word.send):
            return None
        time = extend(word.value, word.send, self.offset_at(word.chip, word.send))
        return time if time <= word.send else None

    def _unproven_windows(self):
        """Unproven windows (start, end) of a chip of a frame, within the span
        up to the next opening. The chip goes unproven at a trusted word more
        than QUIET_TICKS after the latest trusted time, the opening counting
        as one, or at an outage after its last trusted word. A window flags
        clusters from that time's proof point less W + 1 ticks, and it ends
        at the first trusted word less than QUIET_TICKS behind its send time
        unless the chip has been down since the opening."""
        windows = {}
        for index, (open_time, _close_time) in enumerate(self.frames):
            end = self.frames[index + 1][0] if index + 1 < len(self.frames) else None
            for chip in range(CHIPS):
                spans = [(down, up) for link_chip, down, up in self.links
                         if link_chip == chip and (up is None or up > open_time) and (end is None or down < end)]
                lost = min((down for down, _up in spans), default=None)
                found = []
                latest, last_send, unproven = open_time, open_time, False
                for word in self.words:
                    if word.chip != chip or word.send < open_time or (end is not None and word.send >= end):
                        continue
                    time = self._trusted(word)
                    if time is None:
                        continue
                    if not unproven and (word.send >> 4) - (latest >> 4) > QUIET_TICKS:
                        found.append([((latest >> 4) - PROOF_TICKS - self.window - 1) << 4, None])
                        unproven = True
                    if not unproven:
                        latest, last_send = max(latest, time), word.send
                    elif lost is not None and word.send >= lost:
                        break
                    elif (word.send >> 4) - (time >> 4) < QUIET_TICKS:
                        found[-1][1] = word.send
                        latest, last_send, unproven = time, word.send, False
                if not unproven and any(up is None or up > last_send for _down, up in spans):
                    found.append([((latest >> 4) - PROOF_TICKS - self.window - 1) << 4, None])
                if found:
                    windows[(index, chip)] = found
        return windows

    def _degraded(self, members):
        """A chip on or next to a hit flags the cluster when its link was down
        at the opening, or when the cluster ends at or after the start of one
        of the chip's unproven windows and leaves before the window ends. It
        leaves 23.5 us after its closing tick, when the module term of the
        release point passes it."""
        frame = members[0].frame
        open_time = self.frames[frame][0]
        t_last = max(hit.time for hit in members)
        leave = ((t_last >> 4) + self.window + 1) * 16 + SILENT_FINE
        near = set()
        for hit in members:
            for x in range(max(hit.x - 1, 0), min(hit.x + 2, 1024)):
                for y in range(max(hit.y - 1, 0), min(hit.y + 2, 512)):
                    near.add(y // 256 * 4 + x // 256)
        for link_chip, down, up in self.links:
            if link_chip in near and down <= open_time and (up is None or up > open_time):
                return True
        return any(t_last >= start and (end is None or leave < end)
                   for chip in near for start, end in self.windows.get((frame, chip), []))

    def fate(self, word):
        kind = word.value >> 44
        if self._lost(word.chip, word.send):
            return "link_lost", None
        if kind in (WORD_MARKER, WORD_CALIB):
            return "not_counted", None
        if kind != WORD_HIT:
            return "link_error", None
        time = extend(word.value, word.send, self.offset_at(word.chip, word.send))
        if word.send - time > LATE_LIMIT:
            return "late", time
        if time > word.send or self._frame_of(time) is None:
            return "out_of_range", time
        return "clustered", time

    def expected(self, command):
        counts = {chip: dict.fromkeys(COUNTERS, 0) for chip in range(CHIPS)}
        accepted = []
        self.windows = self._unproven_windows()
        for word in self.words:
            fate, time = self.fate(word)
            if fate != word.fate:
                raise AssertionError("%s: word %012x at %d is %s, the case meant %s"
                                     % (self.name, word.value, word.send, fate, word.fate))
            if fate == "not_counted":
                continue
            counts[word.chip]["received"] += 1
            counts[word.chip][fate] += 1
            if fate == "clustered":
                hit = word.hit
                if time != hit.time:
                    raise AssertionError("%s: hit extends to %d, meant %d" % (self.name, time, hit.time))
                accepted.append(hit)

        clusters, split = self._clusters(accepted)
        items = []
        for frame, (open_time, close_time) in enumerate(self.frames):
            frame_items = []
            for root, members in clusters.items():
                if members[0].frame == frame:
                    record = self._record(members, root in split)
                    frame_items.append(record)
                    for hit in members:
                        hit.record = record[2]
                        hit.members = members
            periodic = -(-open_time // PERIODIC_BINS) * PERIODIC_BINS
            while periodic < close_time:
                if periodic != open_time:
                    frame_items.append((16 * periodic, 0, int(marker_hex(periodic, REASON_PERIODIC), 16),
                                        "marker", marker_hex(periodic, REASON_PERIODIC)))
                periodic += PERIODIC_BINS
            frame_items.sort()
            opening = REASON_OPEN | (REASON_PERIODIC if open_time % PERIODIC_BINS == 0 else 0)
            items.append(("marker", marker_hex(open_time, opening), 16 * open_time))
            items += [(kind, text, full) for full, _, _, kind, text in frame_items]
            items.append(("marker", marker_hex(close_time, REASON_CLOSE), 16 * close_time))
        self.items, self.counts = items, counts

        lines = ["# generated by %s" % command,
                 "# expected result of %s.stim, computed from the specification" % self.name]
        for kind, text, _ in items:
            lines.append("%s %s" % (kind, text))
        for chip in range(CHIPS):
            lines.append("count %d " % chip + " ".join("%s %d" % (name, counts[chip][name])
                                                        for name in COUNTERS))
        for message, predicate in self.checks:
            if not predicate(self):
                raise AssertionError("%s: %s" % (self.name, message))
        return "\n".join(lines) + "\n"

    def _neighbours(self, a, b, epoch_rule):
        if a.frame != b.frame or abs(a.x - b.x) > 1 or abs(a.y - b.y) > 1:
            return False
        if abs(a.time // FINE_PER_TICK - b.time // FINE_PER_TICK) > self.window:
            return False
        return not epoch_rule or a.time // EPOCH_BINS == b.time // EPOCH_BINS

    def _clusters(self, hits):
        for hit in hits:
            hit.frame = self._frame_of(hit.time)
        hits = sorted(hits, key=lambda hit: hit.time)
        parent = list(range(len(hits)))

        def root(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        near = []
        for i, a in enumerate(hits):
            for j in range(i + 1, len(hits)):
                b = hits[j]
                if b.time // FINE_PER_TICK - a.time // FINE_PER_TICK > self.window:
                    break
                if self._neighbours(a, b, epoch_rule=False):
                    near.append((i, j))
        for i, j in near:
            if hits[i].time // EPOCH_BINS == hits[j].time // EPOCH_BINS:
                parent[root(i)] = root(j)

        clusters = {}
        for i, hit in enumerate(hits):
            clusters.setdefault(root(i), []).append(hit)
        split = set()
        for i, j in near:
            if hits[i].time // EPOCH_BINS != hits[j].time // EPOCH_BINS:
                split.add(root(i))
                split.add(root(j))
        return clusters, split

    def _record(self, members, split):
        t_first = min(hit.time for hit in members)
        sums = {"q": sum(hit.tot for hit in members),
                "sx": sum(hit.tot * (2 * hit.x + 1) for hit in members),
                "sy": sum(hit.tot * (2 * hit.y + 1) for hit in members),
                "st": sum(hit.tot * (hit.time - t_first) for hit in members),
                "size": len(members)}
        flags = 0
        for field, limit in SUM_LIMITS.items():
            if sums[field] > limit:
                sums[field] = limit
                flags |= FLAG_SATURATED
        q = sums["q"]
        if q == 0:
            x = y = 0xFFFF
            fraction = 0
        else:
            x = min((64 * sums["sx"] + q) // (2 * q), 0xFFFF)
            y = min((64 * sums["sy"] + q) // (2 * q), 0xFFFF)
            fraction = (32 * sums["st"] + q) // (2 * q)
        full = 16 * t_first + fraction
        charge, size = min(q, 0xFFFF), min(sums["size"], 0xFF)
        if q > 0xFFFF or sums["size"] > 0xFF:
            flags |= FLAG_SATURATED
        if len({hit.chip for hit in members}) > 1:
            flags |= FLAG_SEAM
        if self._degraded(members):
            flags |= FLAG_DEGRADED
        if split:
            flags |= FLAG_SPLIT
        text = record_hex(x, y, full % RECORD_MOD, charge, size, flags)
        return (full, 1, int(text, 16), "record", text)

    # ------------------------------------------------------------ queries for hand checks
    def records(self):
        return [int(text, 16) for kind, text, _ in self.items if kind == "record"]


def fields(record):
    return {"x": record >> 80, "y": (record >> 64) & 0xFFFF, "t": (record >> 32) & 0xFFFFFFFF,
            "charge": (record >> 16) & 0xFFFF, "size": (record >> 8) & 0xFF, "flags": record & 0xFF}
