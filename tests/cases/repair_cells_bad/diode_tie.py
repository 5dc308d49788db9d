#!/usr/bin/env python3
"""Stray tie cell that drives only an antenna diode"""

import re
import sys

source, target = sys.argv[1:3]
with open(source) as def_in:
    text = def_in.read()

# Take the first antenna diode of the repair and its place
diode = re.search(r"^\s*- (antenna_diode_\d+) sg13g2_antennanp \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$", text, re.M)
if diode is None:
    sys.exit("diode_tie: no antenna diode in the DEF")
name, x, y, orient = diode.groups()
tie = "tie_stray_bad"

# Take the diode off its net, in the NETS section only
head, nets = text.split("\nNETS ", 1)
pin = re.compile(rf"\(\s*{re.escape(name)}\s+A\s*\)")
if len(pin.findall(nets)) != 1:
    sys.exit(f"diode_tie: {name} is not on exactly one net")
nets = pin.sub("", nets)

# Add the tie cell beside the diode, and a net from the tie to the diode alone
count = re.search(r"^COMPONENTS (\d+) ;$", head, re.M)
head = head.replace(count.group(0), f"COMPONENTS {int(count.group(1)) + 1} ;\n"
                    f"    - {tie} sg13g2_tiehi + PLACED ( {x} {y} ) {orient} ;", 1)
number = re.match(r"(\d+) ;", nets)
nets = f"{int(number.group(1)) + 1}" + nets[len(number.group(1)):]
nets = nets.replace("END NETS", f"    - {tie}_net ( {tie} L_HI ) ( {name} A ) + USE SIGNAL ;\nEND NETS", 1)

with open(target, "w") as def_out:
    def_out.write(head + "\nNETS " + nets)
print(f"diode_tie: {tie} drives {name} alone")
