#!/usr/bin/env python3
"""Bad case of the top's equivalence check: a copy of the routed top's netlist in which the first clock gate copy
(NAME_copyK) takes its enable from another gate, so that the registers behind it load on the wrong cycles.

Usage: make_bad_copy.py IN.v OUT.v NAME_FILE
The changed copy's name, without the escape, goes into NAME_FILE.
"""
import re
import sys

source, target, name_file = sys.argv[1:4]
text = open(source).read()
instance = re.compile(r"^\s*sg13g2_slgcp_1\s+(\\\S+\s|\S+)\s*\((.*?)\);\s*$", re.MULTILINE | re.DOTALL)
gate_pin = re.compile(r"\.GATE\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
gates = []
for match in instance.finditer(text):
    enable = gate_pin.search(match.group(2))
    gates.append((match.group(1).strip(), enable.group(1).strip(), match.start(2) + enable.start(1),
                  match.start(2) + enable.end(1)))
copy = next((gate for gate in gates if re.search(r"_copy\d+$", gate[0])), None)
if copy is None:
    sys.exit("make_bad_copy: no clock gate copy in the netlist")
other = next((gate for gate in gates if gate[1] != copy[1]), None)
if other is None:
    sys.exit("make_bad_copy: no gate with another enable")
name, enable, first, last = copy
text = text[:first] + other[1] + " " + text[last:]
open(target, "w").write(text)
open(name_file, "w").write(name.lstrip("\\") + "\n")
print(f"make_bad_copy: {name} takes the enable {other[1]} of {other[0]} in place of {enable}")
