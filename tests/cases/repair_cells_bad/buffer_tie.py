#!/usr/bin/env python3
"""Repair buffer on a local tie net"""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as def_in:
    lines = def_in.readlines()

# Find the first local tie net without a port, and a free rebuffer name
numbers = [int(n) for n in re.findall(r"^\s*- rebuffer(\d+) ", "".join(lines), re.M)]
buffer = f"rebuffer{max(numbers, default=0) + 1}"
section = None
chosen = None
for index, line in enumerate(lines):
    stripped = line.strip()
    if stripped.startswith("NETS "):
        section = "nets"
    elif section == "nets" and re.match(r"^- tie_local_\d+_net \(", stripped):
        head = stripped
        end = index
        while "+" not in head and not head.endswith(";"):
            end += 1
            head += " " + lines[end].strip()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+|;", head, maxsplit=1)[0])
        ties = [pin for _, pin in connections if pin in ("L_HI", "L_LO")]
        if len(connections) >= 3 and len(ties) == 1 and all(inst != "PIN" for inst, _ in connections):
            chosen = (index, end, stripped.split()[1], connections, head[head.index("+"):] if "+" in head else ";")
            break
if chosen is None:
    sys.exit("buffer_tie: no local tie net with two loads and no port")
start, end, net, connections, rest = chosen
tie, tie_pin = next(item for item in connections if item[1] in ("L_HI", "L_LO"))
loads = [item for item in connections if item != (tie, tie_pin)]
place = re.search(rf"^\s*- {tie} \S+ \+ PLACED \( (-?\d+) (-?\d+) \)", "".join(lines), re.M)

# Put the buffer behind the tie and move the tie's loads onto the buffer's output
output = []
section = None
for index, line in enumerate(lines):
    stripped = line.strip()
    if re.match(r"^COMPONENTS \d+ ;$", stripped):
        line = f"COMPONENTS {int(stripped.split()[1]) + 1} ;\n"
        output.append(line)
        output.append(f"    - {buffer} sg13g2_buf_1 + PLACED ( {place.group(1)} {place.group(2)} ) N ;\n")
        continue
    if re.match(r"^NETS \d+ ;$", stripped):
        line = f"NETS {int(stripped.split()[1]) + 1} ;\n"
    if index == start:
        output.append(f"    - {net} ( {tie} {tie_pin} ) ( {buffer} A ) {rest}\n")
        continue
    if start < index <= end:
        continue
    if stripped == "END NETS":
        moved = " ".join(f"( {inst} {pin} )" for inst, pin in loads)
        output.append(f"    - {buffer}_net ( {buffer} X ) {moved} + USE SIGNAL ;\n")
    output.append(line)

with open(target, "w") as def_out:
    def_out.writelines(output)
print(f"buffer_tie: {buffer} put on {net} behind {tie}, driving its {len(loads)} loads")
