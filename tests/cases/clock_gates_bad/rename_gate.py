#!/usr/bin/env python3
"""Netlist with one clock gate renamed"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Rename the first clock gate cell, as if synthesis had dropped the gate of the run and made another
match = re.search(r"sg13g2_slgcp_1\s+\\(\S+)\s", text)
if not match:
    sys.exit(f"no clock gate in {source}")
name = match.group(1)
text = text.replace(f"\\{name} ", f"\\{name}_renamed ", 1)
open(target, "w").write(text)
print(f"clock-gates-bad: {name} renamed in {target}")
