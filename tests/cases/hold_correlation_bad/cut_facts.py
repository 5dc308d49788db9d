#!/usr/bin/env python3
"""Sign-off's hold facts with one file cut in the middle of a slack line."""

import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
cut = Path("timing/func/fast_1p32V_m40C/sta.tsv")

# Copy each mode's facts at both corners
for mode in ("func", "shift"):
    for corner in ("fast_1p32V_m40C", "slow_1p08V_125C"):
        name = Path("timing") / mode / corner / "sta.tsv"
        lines = (source / name).read_text().splitlines(keepends=True)
        if name == cut:
            slack_lines = [number for number, line in enumerate(lines) if line.startswith("slack\tmin\t")]
            if not slack_lines:
                sys.exit(f"cut facts: no hold slack in {source / name}")
            middle = slack_lines[len(slack_lines) // 2]
            fields = lines[middle].split("\t")
            lines = lines[:middle] + ["\t".join(fields[:4])]
            print(f"cut facts: {name} ends after {middle} lines, in the middle of the slack of {fields[5]}")
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        (target / name).write_text("".join(lines))
