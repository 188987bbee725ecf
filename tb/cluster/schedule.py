#!/usr/bin/env python3
# ============================================================================
# schedule.py  --  sorted engine streams from a stimulus file
# ============================================================================
import argparse
import random
import sys

import ccu_case


def parse_options(stim, overrides):
    options = dict(order="file", seed=1, sync="on", ticks="dense", lead={}, holds=[],
                   down_gap=20, idle=0, resets=[], restart=None)
    for words in stim.directives + [item.split() for item in overrides]:
        key, values = words[0], words[1:]
        if key == "order":
            options["order"] = values[0]
            if len(values) > 1:
                options["seed"] = int(values[1])
        elif key in ("sync", "ticks"):
            options[key] = values[0]
        elif key == "lead":
            options["lead"][int(values[0])] = int(values[1])
        elif key == "hold":
            options["holds"].append(values)
        elif key == "down-gap":
            options["down_gap"] = int(values[0])
        elif key == "reset":
            options["resets"].append((int(values[0]), int(values[1])))
        elif key == "restart":
            options["restart"] = (int(values[0]), int(values[1]))
        elif key == "idle":
            options["idle"] = int(values[0])
        else:
            ccu_case.fatal("FAIL schedule: unknown directive tb %s" % " ".join(words))
    return options


def arrange(hits, order, generator):
    if order == "reverse":
        return list(reversed(hits))
    if order == "shuffle":
        hits = list(hits)
        generator.shuffle(hits)
        return hits
    return hits


def build(stim, options):
    window = stim.window
    lead = options["lead"]
    generator = random.Random(options["seed"])

    # hits by chip and tick, in file order
    per_tick = {}
    for hit in sorted(stim.hits, key=lambda item: item.index):
        per_tick.setdefault((hit.chip, hit.tick), []).append(hit)

    # link and shutter events at the tick of their module time
    events = {}
    for chip in range(8):
        for kind, time in stim.links[chip]:
            events.setdefault(time // ccu_case.TICK - lead.get(chip, 0), []).append((time, kind, chip))
    for time in stim.opens:
        events.setdefault(time // ccu_case.TICK, []).append((time, "frame", -1))
    for tick, cycles in options["resets"]:
        events.setdefault(tick, []).append((tick * ccu_case.TICK, "reset", cycles))

    # steps of the global schedule
    hit_steps = {tick - lead.get(chip, 0) for chip, tick in per_tick}
    if not hit_steps:
        hit_steps = {stim.opens[0] // ccu_case.TICK}
    first, last = min(hit_steps) - 2, max(hit_steps)
    steps = set(hit_steps) | set(events)
    if options["ticks"] == "dense":
        steps |= set(range(first, last + window + 4))
    else:
        steps |= {last + window + 2, last + 2 * window + 4}
    final = max(steps) + 64 + max(lead.values(), default=0)

    lines = ["window %d" % window]
    for values in options["holds"]:
        if values[1] == "until-frag":
            lines.append("holdfrag %s %s %s" % (values[0], values[2], values[3]))
        elif values[1] == "after-up":
            lines.append("holdup %s %s" % (values[0], values[2]))
        elif values[1] == "for":
            lines.append("holdfor %s %s" % (values[0], values[2]))
        else:
            ccu_case.fatal("FAIL schedule: unknown hold %s" % " ".join(values))

    # Module time starts at 0 after reset, so a case that begins late first
    # walks the engines there in steps well inside the modular compare range.
    # After a restart the engines see module time from the new start.
    def shown(step, time):
        restart = options["restart"]
        if restart and step >= restart[0]:
            time -= (restart[0] - restart[1]) * ccu_case.TICK
        return time % (1 << 32)

    advanced = [None] * 8
    walk = 1 << 25
    for tick in range(0, min(steps) - walk, walk):
        for chip in range(8):
            lines.append("adv %d %d" % (chip, (tick * ccu_case.TICK) % (1 << 32)))
        lines.append("sync")
        lines.append("wait 200")
    for step in sorted(steps):
        if options["sync"] == "on":
            lines.append("tick %d" % step)
        for time, kind, chip in sorted(events.get(step, [])):
            if kind == "frame":
                lines.append("frame")
            elif kind == "reset":
                lines.append("reset %d" % chip)
            else:
                lines.append("%s %d" % (kind, chip))
                if kind == "down":
                    lines.append("wait %d" % options["down_gap"])
        for chip in range(8):
            tick = step + lead.get(chip, 0)
            if advanced[chip] is None or tick > advanced[chip]:
                lines.append("adv %d %d" % (chip, shown(step, tick * ccu_case.TICK)))
                advanced[chip] = tick
            for hit in arrange(per_tick.get((chip, tick), []), options["order"], generator):
                lines.append("hit %d %d %d %d %d" % (chip, shown(step, hit.t), hit.x, hit.y, hit.tot))
        if options["sync"] == "on":
            lines.append("sync")
            if options["idle"]:
                lines.append("wait %d" % options["idle"])
    for chip in range(8):
        lines.append("adv %d %d" % (chip, shown(final, (final + lead.get(chip, 0)) * ccu_case.TICK)))
    lines.append("end")
    return lines


def main():
    parser = argparse.ArgumentParser(description="engine streams from a stimulus file")
    parser.add_argument("stim")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--tb", action="append", default=[], help="extra tb directive")
    args = parser.parse_args()
    try:
        stim = ccu_case.Stimulus(args.stim)
    except ccu_case.CaseError as error:
        ccu_case.fatal("FAIL schedule: %s" % error)
    if not stim.opens:
        ccu_case.fatal("FAIL schedule: %s has no shutter frame" % args.stim)
    lines = build(stim, parse_options(stim, args.tb))
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
