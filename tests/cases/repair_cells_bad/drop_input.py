#!/usr/bin/env python3
"""Bad case of the repair-cell report: a copy of a routed DEF in which the first rebuffer cell's input
connection is left out of its net, so that the report must fail on a repair cell without an input net.

Usage: drop_input.py IN.def OUT.def
"""
import re
import sys

source, target = sys.argv[1:3]
dropped = None
with open(source) as def_in, open(target, "w") as def_out:
    section = None
    for line in def_in:
        stripped = line.strip()
        if stripped.startswith("NETS "):
            section = "nets"
        elif stripped.startswith("END NETS"):
            section = None
        if section == "nets" and dropped is None:
            match = re.search(r"\(\s*(rebuffer\d+)\s+A\s*\)", line)
            if match:
                dropped = match.group(1)
                line = line.replace(match.group(0), "", 1)
        def_out.write(line)
if dropped is None:
    sys.exit("drop_input: no rebuffer input found in the nets")
print(f"drop_input: removed the input of {dropped}")
