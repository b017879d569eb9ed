#!/usr/bin/env python3
# Deliberate test bug: bit 0 of beam_i flipped in one beam sample of the current RTL's built port trace

import sys

TRACE = "build/trace_release/current_small.trace"

path = sys.argv[1] if len(sys.argv) > 1 else TRACE
with open(path) as trace:
    lines = trace.readlines()

# Change the 200th line that shows a beam sample, inside the first beam
shown = [number for number, line in enumerate(lines) if line.split()[2] == "1"]
if len(shown) < 200:
    sys.exit(f"{path}: only {len(shown)} lines with a beam sample")
number = shown[199]
words = lines[number].split()
words[3] = f"{int(words[3], 16) ^ 1:04x}"
lines[number] = " ".join(words) + "\n"

with open(path, "w") as trace:
    trace.writelines(lines)
print(f"{path}: beam_i of the sample shown in cycle {words[0]} changed to {words[3]}")
