#!/usr/bin/env python3
"""Beam port comparison of two traces

Usage: python3 scripts/compare_beams.py RELEASE_TRACE CURRENT_TRACE
"""

import sys

FIELDS = ["beam_i", "beam_q", "beam_soft", "beam_stamp", "beam_first", "beam_last", "beam_error"]


def beam_ready(cycle):
    # Same pattern as the trace testbench drives, as seen at the falling edge of each cycle
    return not (cycle % 61 < 3 or cycle % 2003 < 40)


def read_trace(path):
    rows = []
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            words = line.split()
            if len(words) != 16:
                raise ValueError(f"{path}:{number}: {len(words)} fields, expected 16")
            rows.append((int(words[0]), [int(word, 16) for word in words[1:13]]))
    return rows


def collect_beams(rows):
    """Beams in the order of their first sample, and the problems of the trace itself."""
    beams = []
    problems = []
    open_beams = {}
    for index, (cycle, values) in enumerate(rows):
        valid, beam_i, beam_q, soft, tag, doppler, stamp, channel, first, last, error = values[1:]
        end = rows[index + 1][0] if index + 1 < len(rows) else cycle + 1
        if not valid:
            continue
        presented = cycle
        for taken in range(cycle, end):
            if not beam_ready(taken):
                continue
            key = (channel, doppler, tag)
            sample = (beam_i, beam_q, soft, stamp, first, last, error)
            if first:
                if key in open_beams:
                    problems.append(f"cycle {taken}: beam_first for ch {channel} hyp {doppler} tag {tag}, "
                                    f"whose beam from ramp {open_beams[key]['ramp']} is still open")
                beam = {"channel": channel, "doppler": doppler, "tag": tag, "ramp": stamp,
                        "start": presented, "samples": [], "complete": False}
                beams.append(beam)
                open_beams[key] = beam
            beam = open_beams.get(key)
            if beam is None:
                problems.append(f"cycle {taken}: sample of ch {channel} hyp {doppler} tag {tag} outside a beam")
            else:
                beam["samples"].append(sample)
                if last:
                    beam["complete"] = True
                    del open_beams[key]
            presented = taken + 1
    return beams, problems


def describe(beam):
    return f"ch {beam['channel']} ramp {beam['ramp']} hyp {beam['doppler']}"


def first_difference(old, new):
    if old["tag"] != new["tag"]:
        return f"tag {old['tag']} in the release, {new['tag']} now"
    for number, (before, after) in enumerate(zip(old["samples"], new["samples"])):
        if before != after:
            changed = [f"{name} {a:#x} -> {b:#x}" for name, a, b in zip(FIELDS, before, after) if a != b]
            return f"sample {number}: " + ", ".join(changed)
    return f"{len(old['samples'])} samples in the release, {len(new['samples'])} now"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    traces = {"release": sys.argv[1], "current": sys.argv[2]}

    # read and split into beams
    beams = {}
    failed = False
    for name, path in traces.items():
        try:
            rows = read_trace(path)
        except (OSError, ValueError) as error:
            print(f"{name}: cannot read the trace: {error}")
            print("BEAMS DIFFER: missing or unreadable trace")
            return 1
        beams[name], problems = collect_beams(rows)
        samples = sum(len(beam["samples"]) for beam in beams[name])
        open_count = sum(1 for beam in beams[name] if not beam["complete"])
        print(f"{name}: {path}, {len(rows)} lines, {len(beams[name])} beams ({open_count} cut by the end of the case), "
              f"{samples} samples")
        for problem in problems[:5]:
            print(f"  {problem}")
        if problems:
            failed = True
        if not beams[name]:
            print(f"{name}: no beam in the trace")
            failed = True

    # pair the beams by channel, ramp and hypothesis
    current = {}
    for beam in beams["current"]:
        current.setdefault((beam["channel"], beam["ramp"], beam["doppler"]), []).append(beam)
    differing = []
    missing = []
    shifted = []
    for old in beams["release"]:
        matches = current.get((old["channel"], old["ramp"], old["doppler"]))
        if not matches:
            missing.append(old)
            continue
        new = matches.pop(0)
        if (old["tag"], old["samples"]) != (new["tag"], new["samples"]):
            differing.append((old, new))
        if new["start"] != old["start"]:
            shifted.append((old, new))
    extra = [beam for rest in current.values() for beam in rest]

    # report
    for old, new in differing:
        print(f"content differs: {describe(old)}: {first_difference(old, new)}")
    for beam in missing:
        print(f"missing now: {describe(beam)} tag {beam['tag']}, started at cycle {beam['start']} in the release")
    for beam in extra:
        print(f"not in the release: {describe(beam)} tag {beam['tag']}, starts at cycle {beam['start']}")
    for old, new in shifted:
        print(f"start shifted: {describe(old)}: cycle {old['start']} in the release, {new['start']} now, "
              f"{new['start'] - old['start']:+d} cycles")

    paired = len(beams["release"]) - len(missing)
    same = paired - len(differing)
    if failed or differing or missing or extra:
        print(f"BEAMS DIFFER: {same} of {len(beams['release'])} release beams identical, "
              f"{len(differing)} differ, {len(missing)} missing, {len(extra)} extra, {len(shifted)} shifted")
        return 1
    print(f"BEAMS MATCH: {same} beams identical in content, {len(shifted)} start at another cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
