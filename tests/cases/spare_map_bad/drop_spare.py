#!/usr/bin/env python3
"""Spare group with one cell removed"""

import re
import sys

source, target, cell = sys.argv[1:4]
removed = 0
connections = 0
with open(source) as def_in:
    lines = def_in.readlines()

# Drop the cell's component and its connections, and count one component less
section = None
with open(target, "w") as def_out:
    for line in lines:
        stripped = line.strip()
        if re.match(r"^COMPONENTS \d+ ;$", stripped):
            section = "components"
            line = f"COMPONENTS {int(stripped.split()[1]) - 1} ;\n"
        elif re.match(r"^NETS \d+ ;$", stripped):
            section = "nets"
        elif stripped.startswith("END "):
            section = None
        if section == "components" and stripped.startswith(f"- {cell} "):
            removed += 1
            continue
        if section == "nets":
            line, count = re.subn(rf"\(\s*{re.escape(cell)}\s+\S+\s*\)\s?", "", line)
            connections += count
        def_out.write(line)

if removed != 1:
    sys.exit(f"drop_spare: {cell} found {removed} times among the components of {source}")
print(f"drop_spare: removed {cell} and its {connections} connections")
