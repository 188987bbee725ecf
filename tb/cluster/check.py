#!/usr/bin/env python3
# ============================================================================
# check.py  --  compare engine and merger output with the model
# ============================================================================
import argparse
import collections
import sys

import ccu_case


class Result:
    def __init__(self, path):
        self.clusters = []
        self.engine_drops = [0] * 8
        self.merger_drops = [0] * 8
        self.words = {}
        self.stream_errors = []
        self.protocol_error = None
        self.timed_out = False
        self.done = False
        self.resets = 0
        with open(path) as source:
            for line in source:
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                if kind == "cluster":
                    values = [int(field) for field in fields[1:]]
                    sums = dict(zip(("q", "sx", "sy", "st", "size", "t_first", "t_last", "flags"),
                                    values[1:9]))
                    self.clusters.append((values[0], sums, tuple(values[9:17])))
                elif kind == "overload":
                    chip = int(fields[1])
                    self.engine_drops[chip] = int(fields[2])
                    self.merger_drops[chip] = int(fields[3])
                elif kind == "words":
                    self.words[int(fields[1])] = [int(field) for field in fields[2:]]
                elif kind == "stream_error":
                    self.stream_errors.append("engine stream: " + line.split(None, 1)[1].strip())
                elif kind == "protocol_error":
                    self.protocol_error = int(fields[1])
                elif kind == "reset":
                    self.clusters = []
                    self.resets += 1
                elif kind == "timeout":
                    self.timed_out = True
                elif kind == "done":
                    self.done = True

    def drops(self, chip):
        return self.engine_drops[chip] + self.merger_drops[chip]


def compare(stim, model_path, result, name):
    errors = []
    mode = "exact"
    mask = 0
    for words in stim.expects:
        if words[0] == "mode":
            mode = words[1]
        elif words[0] == "mask":
            mask |= int(words[1], 16)
    if mode == "overload":
        mask |= ccu_case.FLAG_OVERLOAD
    keep = ~mask & ((1 << 96) - 1)

    # reference clusters must reproduce the model
    model_records, model_counts = ccu_case.read_model(model_path)
    reference = ccu_case.clusters(stim)
    if collections.Counter(model_records) != collections.Counter(c.record for c in reference):
        return ["reference clustering disagrees with the model on %s" % stim.path]
    for chip in range(8):
        for field, value in stim.counts[chip].items():
            if model_counts.get(chip, {}).get(field) != value:
                return ["hit fates disagree with the model: chip %d %s" % (chip, field)]

    # a reset loses everything before it
    resets = [int(words[1]) for words in stim.directives if words[0] == "reset"]
    if resets:
        since = max(resets)
        if result.resets != len(resets):
            return ["%d resets in the schedule, %d in the result" % (len(resets), result.resets)]
        for cluster in reference:
            ticks = [hit.tick for hit in cluster.hits]
            if min(ticks) < since <= max(ticks):
                return ["a model cluster straddles the reset at tick %d" % since]
        reference = [cluster for cluster in reference if cluster.hits[0].tick >= since]

    # module time restarted without a reset: shift the later clusters back
    restarts = [words for words in stim.directives if words[0] == "restart"]
    if restarts:
        shift = (int(restarts[0][1]) - int(restarts[0][2])) * ccu_case.TICK
        first = min(hit.t for hit in stim.hits)
        for _, sums, _ in result.clusters:
            if sums["t_first"] < first:
                sums["t_first"] += shift
                sums["t_last"] += shift

    # run health
    if not result.done:
        errors.append("result file incomplete (simulation ended early)")
    if result.timed_out:
        errors.append("timeout before the engines and merger drained")
    if result.protocol_error != 0:
        errors.append("merger protocol_error is %s" % result.protocol_error)
    errors.extend(result.stream_errors[:10])

    # design records against reference clusters, matched on record and chip_hits
    wanted = collections.defaultdict(list)
    for cluster in reference:
        wanted[(cluster.record & keep, cluster.chip_hits)].append(cluster)
    design = []
    for source, sums, chip_hits in result.clusters:
        value = ccu_case.record(sums)
        design.append((source, value, chip_hits, sums))
        key = (value & keep, chip_hits)
        if not wanted[key]:
            errors.append("record from source %d matches no model cluster: %s chip_hits %s"
                          % (source, ccu_case.decode(value), list(chip_hits)))
            continue
        cluster = wanted[key].pop()
        if sums["t_last"] != cluster.sums["t_last"]:
            errors.append("record %s has last time %d, model cluster %d"
                          % (ccu_case.decode(value), sums["t_last"], cluster.sums["t_last"]))
        seam = len({hit.chip for hit in cluster.hits}) > 1 or any(
            ccu_case.is_edge(hit.x, hit.y) for hit in cluster.hits)
        if (source == 8) != seam:
            errors.append("record %s left through %s" % (
                ccu_case.decode(value), "the merger" if source == 8 else "engine %d" % source))
    missing = [c for group in wanted.values() for c in group]

    # drops are whole clusters and balance per chip
    for chip in range(8):
        lost = sum(cluster.chip_hits[chip] for cluster in missing)
        if lost != result.drops(chip):
            errors.append("chip %d: %d hits of model clusters missing, %d counted as overload "
                          "(engine %d, merger %d)" % (chip, lost, result.drops(chip),
                                                      result.engine_drops[chip], result.merger_drops[chip]))
    if mode == "exact":
        for cluster in missing[:10]:
            errors.append("model record missing: %s" % ccu_case.decode(cluster.record))
    elif mode != "overload":
        errors.append("unknown mode %s" % mode)

    # directed expectations
    for words in stim.expects:
        key = words[0]
        if key == "records":
            if len(design) != int(words[1]):
                errors.append("expected %s records, got %d" % (words[1], len(design)))
        elif key == "overload":
            chip, count = int(words[1]), int(words[2])
            if result.drops(chip) != count:
                errors.append("chip %d: expected overload %d, got %d" % (chip, count, result.drops(chip)))
        elif key == "flags":
            bits, count = int(words[1], 16), int(words[2])
            seen = sum(1 for item in design if item[1] & bits == bits)
            if seen != count:
                errors.append("expected %d records with flags %02x, got %d" % (count, bits, seen))
        elif key == "sizes":
            sizes = sorted(int(word) for word in words[1:])
            seen = sorted(min(item[3]["size"], 255) for item in design)
            if seen != sizes:
                errors.append("expected record sizes %s, got %s" % (sizes, seen))
        elif key == "model":
            field, chip, count = words[1], int(words[2]), int(words[3])
            if model_counts[chip][field] != count:
                errors.append("model %s of chip %d is %d, expected %d"
                              % (field, chip, model_counts[chip][field], count))
        elif key == "words":
            chip, kind, least = int(words[1]), int(words[2], 16), int(words[3])
            taken = result.words.get(chip, [0] * 16)[kind]
            if taken < least:
                errors.append("engine %d sent %d words of kind %x, expected at least %d"
                              % (chip, taken, kind, least))
        elif key not in ("mode", "mask"):
            errors.append("unknown expectation %s" % key)
    return errors


def main():
    parser = argparse.ArgumentParser(description="check engine and merger output")
    parser.add_argument("name")
    parser.add_argument("stim")
    parser.add_argument("model")
    parser.add_argument("result")
    args = parser.parse_args()
    try:
        stim = ccu_case.Stimulus(args.stim)
        result = Result(args.result)
        errors = compare(stim, args.model, result, args.name)
    except (OSError, ccu_case.CaseError, ValueError, KeyError) as error:
        errors = ["cannot check: %s" % error]
    if errors:
        for error in errors[:12]:
            print("error: %s" % error)
        print("FAIL %s: %s" % (args.name, errors[0]))
        return 1
    count = len(result.clusters)
    drops = sum(result.drops(chip) for chip in range(8))
    print("PASS %s (%d records, %d hits dropped)" % (args.name, count, drops))
    return 0


if __name__ == "__main__":
    sys.exit(main())
