#!/usr/bin/env python3
"""Spare map of both levels"""

import argparse
import collections
import re
import sys
import textwrap

LEVELS = ("lualaba_vrs", "vrs_slice")
BANDS = ("west", "east", "north", "northeast")

# Cells of one group: kind, master, count
GROUP_CELLS = (
    ("sdff", "sg13g2_sdfrbpq_1", 2),
    ("cg", "sg13g2_slgcp_1", 1),
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("inv", "sg13g2_inv_1", 2),
    ("mux2", "sg13g2_mux2_1", 1),
    ("aoi22", "sg13g2_a22oi_1", 1),
    ("oai21", "sg13g2_o21ai_1", 1),
    ("xor2", "sg13g2_xor2_1", 1),
    ("buf", "sg13g2_buf_4", 1),
    ("tiehi", "sg13g2_tiehi", 1),
    ("tielo", "sg13g2_tielo", 4),
)
TIE_KINDS = ("tiehi", "tielo")
MEMBERS = [f"{kind}_{k}" for kind, _, count in GROUP_CELLS for k in range(count)]
MASTER_OF = {f"{kind}_{k}": master for kind, master, count in GROUP_CELLS for k in range(count)}
TIES = [member for member in MEMBERS if member.rsplit("_", 1)[0] in TIE_KINDS]

NAME_PATTERN = {
    "lualaba_vrs": re.compile(rf"^spare_(?P<band>{'|'.join(BANDS)})_(?P<ix>\d+)_(?P<iy>\d+)"
                              r"_(?P<member>[a-z0-9]+_\d+)$"),
    "vrs_slice": re.compile(r"^spare_(?P<ix>\d+)_(?P<iy>\d+)_(?P<member>[a-z0-9]+_\d+)$"),
}

# Orientations that swap a cell's width and height
TURNED = {"E", "W", "FE", "FW"}


class MapError(Exception):
    def __init__(self, reasons):
        super().__init__(reasons)
        self.reasons = reasons if isinstance(reasons, list) else [reasons]


def read_lef(path):
    """Size and signal pins (name, direction) of each macro of a cell LEF."""
    sizes = {}
    pins = collections.defaultdict(list)
    macro = pin = None
    direction = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                direction = None
            elif macro and pin and words[0] == "DIRECTION":
                direction = words[1]
            elif macro and pin and words[0] == "USE" and words[1] == "SIGNAL":
                pins[macro].append((pin, direction))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not sizes:
        raise MapError(f"{path} holds no macro with a SIZE")
    return sizes, pins


def read_def(path):
    """Design name, units, the spare cells with master and place, and every net's connections."""
    design = units = None
    declared = {}
    ended = set()
    spares = {}
    slices = {}
    components = set()
    nets = {}
    section = None
    pending = ""
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            stripped = line.strip()
            if stripped.startswith("DESIGN "):
                design = stripped.split()[1]
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif re.match(r"^(COMPONENTS|NETS) \d+ ;$", stripped):
                section = stripped.split()[0]
                declared[section] = int(stripped.split()[1])
            elif stripped in ("END COMPONENTS", "END NETS"):
                ended.add(section)
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- "):
                match = re.match(r"^- (\S+) (\S+) .*\b(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if not match:
                    name = stripped.split()[1]
                    if name.startswith("spare_"):
                        raise MapError(f"{path} line {number}: spare cell {name} has no place")
                    components.add(name)
                    continue
                name, master, x, y, orient = match.groups()
                components.add(name)
                if name.startswith("spare_"):
                    spares[name] = (master, int(x), int(y), orient)
                elif master == "vrs_slice":
                    slices[name] = (int(x), int(y), orient)
            elif section == "NETS":
                # A net's connections run from its name to the first '+' or ';'
                if stripped.startswith("- "):
                    pending = stripped
                elif pending:
                    pending += " " + stripped
                if pending and ("+" in pending or pending.endswith(";")):
                    head = re.split(r"\s\+\s|\s\+$|;", pending, maxsplit=1)[0]
                    nets[head.split()[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    pending = ""
    missing = [name for name, value in (("DESIGN", design), ("UNITS", units)) if value is None]
    missing += [section for section in ("COMPONENTS", "NETS") if section not in declared or section not in ended]
    if missing:
        raise MapError(f"{path} has no {', '.join(missing)} section")
    if len(components) != declared["COMPONENTS"]:
        raise MapError(f"{path}: {len(components)} components read, the DEF declares {declared['COMPONENTS']}")
    if len(nets) != declared["NETS"]:
        raise MapError(f"{path}: {len(nets)} nets read, the DEF declares {declared['NETS']}")
    for net, connections in nets.items():
        for inst, _ in connections:
            if inst != "PIN" and inst not in components:
                raise MapError(f"{path}: net {net} connects {inst}, which is no component")
    return design, units, spares, slices, nets


def read_groups(path, sizes, lef_pins):
    """The spare groups of one routed DEF, each checked, and the tie of each input of each member."""
    design, dbu, spares, slices, nets = read_def(path)
    if design not in NAME_PATTERN:
        raise MapError(f"{path} holds design {design}, not one of {', '.join(LEVELS)}")
    pattern = NAME_PATTERN[design]
    problems = []

    # Sort the spare cells into groups
    groups = collections.defaultdict(dict)
    bands = {}
    for name, (master, x, y, orient) in spares.items():
        match = pattern.match(name)
        if not match:
            problems.append(f"{design} cell {name} is named like a spare cell but fits no group name")
            continue
        group = name[: -len(match.group("member")) - 1]
        groups[group][match.group("member")] = (name, master, x, y, orient)
        bands[group] = match.groupdict().get("band") or "logic rows"

    # Index each pin's net
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    result = []
    for group in sorted(groups, key=lambda g: [int(part) if part.isdigit() else part for part in g.split("_")]):
        members = groups[group]
        lacking = [member for member in MEMBERS if member not in members]
        extra = [member for member in members if member not in MEMBERS]
        wrong = [member for member in members if member in MEMBERS and members[member][1] != MASTER_OF[member]]
        if lacking or extra or wrong:
            for member in lacking:
                problems.append(f"{design} group {group} is incomplete, it lacks {group}_{member}")
            for member in extra:
                problems.append(f"{design} group {group} has a cell {group}_{member} of no spare kind")
            for member in wrong:
                problems.append(f"{design} group {group}: {group}_{member} is a {members[member][1]}")
            continue

        # Find the nets of the group's own ties
        tie_of_net = {}
        for member in TIES:
            name, master = members[member][:2]
            output = [pin for pin, direction in lef_pins[master] if direction == "OUTPUT"][0]
            net = pin_net.get((name, output))
            if net is None:
                problems.append(f"{design} tie {name} drives no net")
                continue
            tie_of_net[net] = member
            if net != f"{name}_net":
                problems.append(f"{design} tie {name} drives net {net}, not its own net {name}_net")
            outside = [f"{inst}/{pin}" for inst, pin in nets[net] if inst != name and not inst.startswith(group + "_")]
            if outside:
                problems.append(f"{design} tie {name} connects pins outside its group: {', '.join(outside[:4])}")

        # Check that every input is on those ties and every output open
        ties = {}
        for member in MEMBERS:
            if member in TIES:
                continue
            name, master = members[member][:2]
            for pin, direction in lef_pins[master]:
                net = pin_net.get((name, pin))
                if direction == "INPUT":
                    if net not in tie_of_net:
                        problems.append(f"{design} spare input {name}/{pin} is on {net or 'no net'}, "
                                        f"not on a tie of {group}")
                    else:
                        ties[(member, pin)] = tie_of_net[net]
                elif net is not None:
                    loads = [f"{inst}/{other}" for inst, other in nets[net] if (inst, other) != (name, pin)]
                    if loads:
                        problems.append(f"{design} spare output {name}/{pin} has a load: {', '.join(loads[:4])}")

        # Box the group from the places and LEF sizes
        boxes = []
        for name, master, x, y, orient in members.values():
            width, height = sizes[master]
            if orient in TURNED:
                width, height = height, width
            boxes.append((x / dbu, y / dbu, x / dbu + width, y / dbu + height))
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        result.append({"name": group, "band": bands[group], "box": box, "ties": ties, "cells": len(members)})

    if not groups:
        problems.append(f"{design} has no spare group")
    if problems:
        raise MapError(problems)
    slices = {name: (x / dbu, y / dbu, orient) for name, (x, y, orient) in slices.items()}
    return design, result, slices


def table(header, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def write_map(path, levels, slices, sizes, lef_pins):
    masters = [MASTER_OF[member] for member in MEMBERS]
    area = sum(sizes[master][0] * sizes[master][1] for master in masters)
    text = ["=====================", "lualaba-vrs spare map", "=====================", ""]

    def paragraph(words):
        text.extend(textwrap.wrap(words, 79, break_on_hyphens=False) + [""])

    paragraph("This document is generated by ``scripts/spare_map.py`` (``make spare-map``) from the routed DEFs of "
              "both levels and must not be edited by hand. Run ``make spare-map`` again whenever a layout changes.")
    paragraph(f"The top (``lualaba_vrs``) has {len(levels['lualaba_vrs'])} spare groups in its bands, and the slice "
              f"(``vrs_slice``) has {len(levels['vrs_slice'])} in its logic rows. Every group contains the same "
              f"{len(MEMBERS)} cells, {area:.1f} um2 by the kit's LEF sizes. A cell is named after its group and its "
              "place in the group (for example ``spare_north_1_0_nand2_1`` or ``spare_3_0_tielo_2``). Boxes and "
              "centres are in um in the level's own coordinates, and each box spans the group's cells as placed.")

    # Tabulate the groups of each level
    for level, title in (("lualaba_vrs", "Top"), ("vrs_slice", "Slice")):
        heading = f"{title} (``{level}``)"
        text.extend([heading, "=" * len(heading), ""])
        if level == "vrs_slice":
            if all(orient == "N" for _, _, orient in slices.values()):
                paragraph(f"The top places {len(slices)} slices, each unturned (``N``), so a slice group's place in "
                          "the top is its place below plus the slice's origin.")
            else:
                paragraph(f"The top places {len(slices)} slices. A slice group's place in the top follows from the "
                          "slice's origin and orientation.")
            rows = [(f"``{name}``", f"{x:.2f} {y:.2f}", orient) for name, (x, y, orient) in sorted(slices.items())]
            text.extend([table(("Slice", "Origin (um)", "Orientation"), rows), ""])
        rows = []
        for group in levels[level]:
            x0, y0, x1, y1 = group["box"]
            rows.append((f"``{group['name']}``", group["band"], f"{x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}",
                         f"{(x0 + x1) / 2:.2f} {(y0 + y1) / 2:.2f}", str(group["cells"])))
        header = ("Group", "Band" if level == "lualaba_vrs" else "Area", "Box x0 y0 x1 y1 (um)", "Centre (um)", "Cells")
        text.extend([table(header, rows), ""])

    # Tabulate one group's cells and ties, the same in every group
    pattern = levels["lualaba_vrs"][0]["ties"]
    loads = collections.Counter(pattern.values())
    rows = []
    for member, master in zip(MEMBERS, masters):
        if member in TIES:
            inputs = f"none (drives {loads[member]} inputs)"
        else:
            inputs = ", ".join(f"{pin} {pattern[(member, pin)]}" for pin, direction in lef_pins[master]
                               if direction == "INPUT")
        outputs = ", ".join(pin for pin, direction in lef_pins[master] if direction == "OUTPUT")
        rows.append((f"``{member}``", f"``{master}``", inputs, outputs))
    text.extend(["Cells of a group", "================", ""])
    paragraph("Every group of both levels contains these cells, with each input on the tie cell named beside it. "
              "Each tie net has the name of its tie cell with _net added, and every output is open. To use an input in a metal-only "
              "fix, cut only its own branch of the tie net.")
    text.extend([table(("Cell", "Master", "Inputs and their ties", "Outputs"), rows)])
    with open(path, "w") as out:
        out.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Spare groups of both levels, checked, as a reStructuredText map")
    parser.add_argument("defs", nargs=2, help="routed DEF of each level")
    parser.add_argument("--cell-lef", required=True, help="LEF of the kit's standard cells")
    parser.add_argument("--out", required=True, help="document to write")
    args = parser.parse_args()

    try:
        sizes, lef_pins = read_lef(args.cell_lef)
        for master in MASTER_OF.values():
            if master not in sizes or not lef_pins[master]:
                raise MapError(f"{args.cell_lef} has no size or pins for {master}")
        levels = {}
        slices = {}
        problems = []
        for path in args.defs:
            try:
                design, groups, placed = read_groups(path, sizes, lef_pins)
            except MapError as error:
                problems += error.reasons
                continue
            if design in levels:
                raise MapError(f"{design} is given twice")
            levels[design] = groups
            if design == "lualaba_vrs":
                slices = placed
            print(f"spare map: {design}, {len(groups)} groups read from {path}")
        if problems:
            raise MapError(problems)
        missing = [level for level in LEVELS if level not in levels]
        if missing:
            raise MapError(f"no DEF of {', '.join(missing)}")

        # Check that every group shares the first one's ties
        first = levels["lualaba_vrs"][0]
        for level in LEVELS:
            for group in levels[level]:
                if group["ties"] != first["ties"]:
                    changed = sorted(key for key in first["ties"] if group["ties"].get(key) != first["ties"][key])
                    key = changed[0]
                    raise MapError(f"{level} group {group['name']} ties {key[0]}/{key[1]} to {group['ties'].get(key)}, "
                                   f"group {first['name']} to {first['ties'][key]}")
    except (MapError, OSError) as error:
        for reason in error.reasons if isinstance(error, MapError) else [str(error)]:
            print(f"spare map: FAIL, {reason}")
        sys.exit(1)

    if not slices:
        print("spare map: FAIL, the top places no vrs_slice")
        sys.exit(1)
    write_map(args.out, levels, slices, sizes, lef_pins)
    print(f"spare map: {len(levels['lualaba_vrs'])} top groups and {len(levels['vrs_slice'])} slice groups "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
