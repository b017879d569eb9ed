#!/usr/bin/env python3
# sky130 timing estimate

import re
import sys
from pathlib import Path

PATH_LINE = re.compile(r"Path from (\S+) to (\S+): starts at (-?[\d.]+), arrives at (-?[\d.]+), "
                       r"is needed at (-?[\d.]+), slack (-?[\d.]+)$")
CELL_LINE = re.compile(r"\s+(-?[\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\d+)\s+(\S+)( .*)?$")
PERIOD_LINE = re.compile(r"Module beamformer: period ([\d.]+),")
SUMMARY = re.compile(r"\[FLOW-040\] (\d+) cells, .*the clock of [\d.]+ ns is (met with|missed by) ([\d.]+) ns")


def fail(message):
    print(f"sky130 timing: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: sky130_timing.py FOLDER PERIOD_NS")
    folder = Path(sys.argv[1])
    period = float(sys.argv[2])

    # Check the synthesis outputs
    for name in ("beamformer.v", "estimate.txt", "synth.log"):
        if not (folder / name).is_file() or (folder / name).stat().st_size == 0:
            fail(f"{folder / name} is missing or empty")
    if "sky130_fd_sc_hd__" not in (folder / "beamformer.v").read_text(errors="replace"):
        fail(f"{folder / 'beamformer.v'} holds no sky130 cells")
    print(f"sky130 timing: reading {folder}/estimate.txt and synth.log")

    # Read the period and the paths of gatesyn's layout estimate. The figure counts its wire model and
    # the buffers it leaves to layout as built, so it is no static timing run of the netlist.
    estimate_period = None
    paths = []
    current = None
    for line in (folder / "estimate.txt").read_text().splitlines():
        period_match = PERIOD_LINE.match(line)
        if period_match:
            estimate_period = float(period_match.group(1))
            continue
        if line.startswith("Path from"):
            path_match = PATH_LINE.match(line)
            if not path_match:
                fail(f"unparsed path line: {line}")
            current = {"line": line, "slack": float(path_match.group(6)), "cells": []}
            paths.append(current)
            continue
        if current is not None:
            if not line.strip():
                current = None
            elif line.lstrip().startswith("arrival"):
                continue
            elif CELL_LINE.match(line):
                current["cells"].append(line)
            else:
                fail(f"unparsed line in a path: {line}")
    if estimate_period is None:
        fail("no period line in the estimate")
    if abs(estimate_period - period) > 0.0005:
        fail(f"the estimate is at {estimate_period} ns, not {period} ns")
    if not paths:
        fail("no path in the estimate")

    # Read the summary of synthesis
    summary = None
    for line in (folder / "synth.log").read_text().splitlines():
        summary_match = SUMMARY.search(line)
        if summary_match:
            summary = summary_match
    if summary is None:
        fail("no FLOW-040 summary in synth.log")
    summary_slack = float(summary.group(3)) * (1 if summary.group(2) == "met with" else -1)

    # Report the worst paths, latest first
    paths.sort(key=lambda path: path["slack"])
    worst = paths[0]["slack"]
    print(f"sky130 timing: ss_100C_1v60, period {period} ns, synthesis estimate with its wire model")
    print(f"sky130 timing: {summary.group(1)} cells, summary slack {summary_slack:+.2f} ns")
    for path in paths[:4]:
        print(path["line"])
        for cell in path["cells"]:
            print(cell)

    # Judge the worst slack
    if (worst < 0) != (summary_slack < 0):
        fail(f"the worst path ({worst:+.3f} ns) and the summary ({summary_slack:+.2f} ns) disagree")
    if worst < 0:
        fail(f"worst setup slack {worst:+.3f} ns")
    print(f"sky130 timing: PASS, worst setup slack {worst:+.3f} ns")


if __name__ == "__main__":
    main()
