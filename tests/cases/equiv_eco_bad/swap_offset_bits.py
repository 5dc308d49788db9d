#!/usr/bin/env python3
"""Netlist of the patched top with the data inputs of two PHASE_OFFSET register bits swapped."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Find the data pin of each of the two lowest offset bits
pins = []
for bit in (0, 1):
    instance = re.compile(r"^\s*\w+\s+\\u_sweep\.phase_offset\[" + str(bit) + r"\]\S*\s*\((.*?)\);", re.M | re.S)
    match = instance.search(text)
    if match is None:
        sys.exit(f"swap offset bits: no register u_sweep.phase_offset[{bit}] in {source}")
    data = re.search(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(1))
    if data is None:
        sys.exit(f"swap offset bits: u_sweep.phase_offset[{bit}] has no D pin in {source}")
    pins.append((match.start(1) + data.start(1), match.start(1) + data.end(1), data.group(1).strip()))

# Swap them, both positions taken from the original text
(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(pins)
text = (text[:first_start] + second_net + " " + text[first_end:second_start] + first_net + " " + text[second_end:])
open(target, "w").write(text)
print(f"swap offset bits: u_sweep.phase_offset[0] takes {pins[1][2]} and u_sweep.phase_offset[1] takes {pins[0][2]}")
