#!/usr/bin/env python3
"""Cells and wires of an ECO stage against its start.

Usage: eco_compare.py START.def STAGE.def
Compares the components (master, place, orientation) and the routing of every net of two DEF files, and prints the
cells added, removed, resized and moved and the nets new, rerouted and removed. Filler and decap cells are left
out, since the finishing stage places them.
"""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"sg13g2_(fill|decap)_")


def read_def(path):
    components = {}
    nets = {}
    section = None
    name = None
    text = []
    pending = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS" and name is not None:
                    nets[name] = hashlib.sha1(" ".join(text).encode()).hexdigest()
                section = None
                name = None
                continue
            if section == "COMPONENTS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = COMPONENT.match(pending.strip())
                    if match:
                        place = PLACEMENT.search(match.group(3))
                        where = place.group(2, 3, 4) if place else None
                        components[match.group(1)] = (match.group(2), where)
                    pending = ""
            elif section == "NETS":
                if words[0] == "-":
                    if name is not None:
                        nets[name] = hashlib.sha1(" ".join(text).encode()).hexdigest()
                    name = words[1]
                    text = []
                else:
                    # Only the wiring counts, from the first ROUTED keyword on
                    if "+ ROUTED" in line or text:
                        text.append(line.strip())
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("stage")
    arguments = parser.parse_args()

    start_cells, start_nets = read_def(arguments.start)
    stage_cells, stage_nets = read_def(arguments.stage)
    if not start_cells or not stage_cells:
        print("eco compare: FAIL, a DEF has no components")
        sys.exit(1)

    def kept(name):
        return not FILL.search((start_cells.get(name) or stage_cells.get(name))[0])

    added = [name for name in stage_cells if name not in start_cells and kept(name)]
    removed = [name for name in start_cells if name not in stage_cells and kept(name)]
    resized = [name for name in start_cells if name in stage_cells and kept(name)
               and start_cells[name][0] != stage_cells[name][0]]
    moved = [name for name in start_cells if name in stage_cells and kept(name)
             and start_cells[name][1] != stage_cells[name][1]]
    new_nets = [name for name in stage_nets if name not in start_nets]
    rerouted = [name for name in stage_nets if name in start_nets and stage_nets[name] != start_nets[name]]
    gone_nets = [name for name in start_nets if name not in stage_nets]

    print(f"eco compare: {arguments.stage} against {arguments.start}")
    print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    print(f"nets new {len(new_nets)}, rerouted {len(rerouted)}, removed {len(gone_nets)}")
    for label, names in (("resized", resized), ("moved", moved)):
        for name in sorted(names)[:20]:
            print(f"  {label} {name}: {start_cells[name]} -> {stage_cells[name]}")


if __name__ == "__main__":
    main()
