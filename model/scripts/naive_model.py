#!/usr/bin/env python3
# ============================================================================
# naive_model.py  --  all-pairs clustering for cross-checking ccu_model
# ============================================================================
import sys

SPAN = 1 << 18
LIMIT = 12800
PERIOD = 1 << 26


def module_pixel(chip, column, row):
    base = 256 * (chip % 4)
    return (base + column, row) if chip < 4 else (base + 255 - column, 511 - row)


def chip_of(x, y):
    return (y // 256) * 4 + x // 256


def touched(x, y):
    return {chip_of(x + dx, y + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
            if 0 <= x + dx < 1024 and 0 <= y + dy < 512}


def read_stimulus(path):
    window, offsets, frames, downs, outages, words = 4, [0] * 8, [], {}, [], []
    for text in open(path):
        tok = text.split('#')[0].split()
        if not tok:
            continue
        if tok[0] == 'window':
            window = int(tok[1])
        elif tok[0] == 'offset':
            offsets[int(tok[1])] = int(tok[2])
        elif tok[0] == 'shutter' and tok[1] == 'open':
            frames.append([int(tok[2]), None])
        elif tok[0] == 'shutter':
            frames[-1][1] = int(tok[2])
        elif tok[0] == 'down':
            downs[int(tok[1])] = int(tok[2])
        elif tok[0] == 'up':
            outages.append((int(tok[1]), downs.pop(int(tok[1])), int(tok[2])))
        elif tok[0] == 'word':
            chip = int(tok[1])
            words.append((chip, int(tok[3]), int(tok[4], 16), offsets[chip]))
        else:
            sys.exit('unknown item ' + tok[0])
    for chip, down in downs.items():
        outages.append((chip, down, 1 << 62))
    return window, frames, outages, words


def main(stim_path, out_path):
    window, frames, outages, words = read_stimulus(stim_path)
    names = ['received', 'clustered', 'link_error', 'link_lost', 'late', 'out_of_range',
             'overload', 'buffer_full', 'reset']
    counts = [dict.fromkeys(names, 0) for _ in range(8)]
    hits = []

    # word fates
    for chip, send, bits, offset in words:
        kind = bits >> 44
        lost = any(c == chip and d <= send < u for c, d, u in outages)
        if not lost and kind in (6, 12):
            continue
        counts[chip]['received'] += 1
        if lost:
            counts[chip]['link_lost'] += 1
            continue
        if kind != 9:
            counts[chip]['link_error'] += 1
            continue
        chip_time = ((bits >> 14) & 0x3FFF) * 16 + ((bits >> 10) & 0xF)
        reference = send - offset
        candidates = [reference + ((chip_time - reference) % SPAN) - k * SPAN for k in (0, 1)]
        extended = min(candidates, key=lambda v: (abs(v - reference), v))
        t = extended + offset
        frame = next((i for i, (o, c) in enumerate(frames) if o <= t < c), None)
        if send - t > LIMIT:
            counts[chip]['late'] += 1
        elif t > send or frame is None:
            counts[chip]['out_of_range'] += 1
        else:
            x, y = module_pixel(chip, (bits >> 36) & 0xFF, (bits >> 28) & 0xFF)
            hits.append((t, x, y, bits & 0x3FF, chip, frame))
            counts[chip]['clustered'] += 1

    # unproven sorters: a trusted word more than 140 ticks after the latest
    # trusted time, the opening counting as one, or an outage after the last
    # trusted word, up to the next opening
    starts = {}
    for index, (opened, _closed) in enumerate(frames):
        end = frames[index + 1][0] if index + 1 < len(frames) else 1 << 62
        for chip in range(8):
            latest, last_send, quiet = opened, opened, False
            for word_chip, send, bits, offset in words:
                kind = bits >> 44
                if word_chip != chip or not opened <= send < end or kind not in (6, 9):
                    continue
                if any(c == chip and d <= send < u for c, d, u in outages):
                    continue
                chip_time = (bits >> 10) & (SPAN - 1)
                reference = send - offset
                candidates = [reference + ((chip_time - reference) % SPAN) - k * SPAN for k in (0, 1)]
                t = min(candidates, key=lambda v: (abs(v - reference), v)) + offset
                if t > send:
                    continue
                if (send >> 4) - (latest >> 4) > 140:
                    quiet = True
                    break
                latest, last_send = max(latest, t), send
            if any(c == chip and u > last_send and d < end for c, d, u in outages):
                quiet = True
            if quiet:
                starts[(index, chip)] = ((latest >> 4) - 800 - window - 1) << 4

    # all pairs
    parent = list(range(len(hits)))

    def find(a):
        while parent[a] != a:
            a = parent[a]
        return a

    split = [False] * len(hits)
    for i, a in enumerate(hits):
        for j in range(i):
            b = hits[j]
            near = abs(a[1] - b[1]) <= 1 and abs(a[2] - b[2]) <= 1 and a[5] == b[5] \
                and abs((a[0] >> 4) - (b[0] >> 4)) <= window
            if not near:
                continue
            if a[0] >> 18 == b[0] >> 18:
                parent[find(i)] = find(j)
            else:
                split[i] = split[j] = True
    groups = {}
    for i in range(len(hits)):
        groups.setdefault(find(i), []).append(i)

    # records
    items = {i: [] for i in range(len(frames))}
    for members in groups.values():
        hs = [hits[i] for i in members]
        t_first = min(h[0] for h in hs)
        t_last = max(h[0] for h in hs)
        chips_near = set().union(*(touched(h[1], h[2]) for h in hs))
        opened = frames[hs[0][5]][0]
        lost = any(c in chips_near and d <= opened < u for c, d, u in outages) \
            or any(t_last >= starts.get((hs[0][5], c), 1 << 62) for c in chips_near)
        q = sum(h[3] for h in hs)
        sx = sum(h[3] * (2 * h[1] + 1) for h in hs)
        sy = sum(h[3] * (2 * h[2] + 1) for h in hs)
        st = sum(h[3] * (h[0] - t_first) for h in hs)
        size = len(hs)
        saturated = q >= 1 << 26 or sx >= 1 << 37 or sy >= 1 << 36 or st >= 1 << 44 or size >= 1 << 16
        q, sx, sy = min(q, (1 << 26) - 1), min(sx, (1 << 37) - 1), min(sy, (1 << 36) - 1)
        st, size = min(st, (1 << 44) - 1), min(size, (1 << 16) - 1)
        if q == 0:
            x = y = 0xFFFF
            full = 16 * t_first
        else:
            x = min((64 * sx + q) // (2 * q), 0xFFFF)
            y = min((64 * sy + q) // (2 * q), 0xFFFF)
            full = 16 * t_first + (32 * st + q) // (2 * q)
        saturated = saturated or q > 0xFFFF or size > 0xFF
        flags = (len({h[4] for h in hs}) > 1) | lost << 1 \
            | any(split[i] for i in members) << 2 | saturated << 3
        bits = x << 80 | y << 64 | (full % (1 << 32)) << 32 | min(q, 0xFFFF) << 16 | min(size, 0xFF) << 8 | flags
        items[hs[0][5]].append((full, 1, bits))

    with open(out_path, 'w') as out:
        out.write('# generated by naive_model.py: naive_model.py %s %s\n' % (stim_path, out_path))
        for index, (open_time, close_time) in enumerate(frames):
            marks = [(16 * m, 0, (m << 48) | (2 << 16))
                     for m in range(-(-open_time // PERIOD) * PERIOD, close_time, PERIOD) if m != open_time]
            reason = 1 | (2 if open_time % PERIOD == 0 else 0)
            out.write('marker %024x\n' % ((open_time << 48) | (reason << 16)))
            for _, kind, bits in sorted(items[index] + marks):
                out.write('%s %024x\n' % ('marker' if kind == 0 else 'record', bits))
            out.write('marker %024x\n' % ((close_time << 48) | (8 << 16)))
        for chip in range(8):
            out.write('count %d %s\n' % (chip, ' '.join('%s %d' % (n, counts[chip][n]) for n in names)))


if __name__ == '__main__':
    main(sys.argv[1], sys.argv[2])
