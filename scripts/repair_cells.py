#!/usr/bin/env python3
"""Repair cells of a routed layout, by the class of the net that each one serves.

Reads one DEF (cells, places, connections) and the LEF of each hardened block placed in it (the slices in the
top, the SRAMs in the slice), for the direction of the block's pins. A repair cell is one that the layout tools
added by name: rebuffer* (timing and electrical repair, buffers and inverters), fanout* (fanout repair), hold*
(hold repair), load_slew*, max_cap* and split* (other electrical repair, the column "other") and antenna diodes
(antenna_diode* and any other instance of the kit's diode). The cells of the spare groups (spare_*) are not repair
cells. For each repair buffer the net it serves is followed back through other repair cells, inverters among
them, to its first driver, and forward to its last sinks. The classes, the first that fits:

  constant       the first driver is a tie cell (a buffer or inverter on a constant net)
  wide net       more than --wide last sinks (resets, scan enable, selects: fanout trees)
  scan link      every last sink is a scan data pin (SCD)
  scan enable    every last sink is a scan enable pin (SCE)
  bundle         the sinks reach two or more hardened blocks
  block edge     the driver or a sink is a pin of one hardened block
  port           the driver or a sink is a port of the level
  band crossing  the driver and a sink lie in different bands of the floorplan (west, north, east), only
                 when the band widths are given
  between units  the driver's unit differs from a sink's
  in one unit    driver and sinks in one unit

An antenna diode is classed by the net that it sits on, with the same rules from that net. A diode on a
constant net is counted in a line of its own, "constant (antenna diodes)", apart from the buffers.
With --no-constant-buffers the report fails on any repair buffer in the class constant, and with
--no-diode-only-ties on any tie cell whose only sinks are antenna diodes.
The tie cells are counted apart: those of the spare groups, the local ones (tie_local*, tie_opposite*), the
largest tie outside the spare groups, and the ties whose only sinks are antenna diodes.
The figures are counts and the span, the driver to its farthest last sink, in um (Manhattan distance between the
cells' placement origins, a hardened block's pins at the block's origin). A tree that a port drives, or that
drives only ports, has no span. The trees with the most repair cells are listed by their first net.
It fails where a section is missing, where a repair cell has no net on a pin, or where a net has no driver.
"""

import argparse
import collections
import re
import sys

# Output pins of the kit's cells that the tools insert or that drive nets
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "ZN", "SO", "L_HI", "L_LO"}
BUFFER_PREFIXES = ("rebuffer", "fanout", "hold", "load_slew", "max_cap", "split")
OTHER_PREFIXES = ("load_slew", "max_cap", "split")
TIE_PINS = {"L_HI", "L_LO"}
TIE_CELLS = {"sg13g2_tiehi", "sg13g2_tielo"}
LOCAL_TIE_PREFIXES = ("tie_local", "tie_opposite")


def fail(text):
    print(f"repair cells: FAIL, {text}")
    sys.exit(1)


def read_lef_directions(paths):
    """Pin directions of each macro in the given LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_def(path):
    """Cells with master and place, and each net's connections, from one DEF."""
    cells = {}
    nets = {}
    die = None
    units = None
    section = None
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                die = numbers
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("END COMPONENTS"):
                section = None
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END NETS"):
                section = None
                pending = ""
            elif section == "components" and stripped.startswith("- "):
                words = stripped.split()
                place = re.search(r"\b(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
                cells[words[1]] = (words[2], (int(place.group(1)), int(place.group(2))) if place else None)
            elif section == "nets":
                # Connections run from '- name' up to the first '+' or ';'
                if stripped.startswith("- "):
                    pending = stripped
                elif pending:
                    pending += " " + stripped
                if pending and ("+" in pending or pending.endswith(";")):
                    head = re.split(r"\s\+\s|\s\+$|;", pending, maxsplit=1)[0]
                    name = head.split()[1]
                    nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    pending = ""
    if units is None or die is None or not cells or not nets:
        fail(f"{path} has no UNITS, DIEAREA, COMPONENTS or NETS section")
    return units, die, cells, nets


def unit_of(name):
    """The unit of a cell: the first level of its name, with a generate scope kept whole."""
    if name.startswith("g_lane"):
        return ".".join(name.split(".")[:2])
    return name.split(".")[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block placed in the DEF")
    parser.add_argument("--west", type=float, help="west band width, um (the top)")
    parser.add_argument("--north", type=float, help="north band height, um (the top)")
    parser.add_argument("--east", type=float, help="east band width, um (the top)")
    parser.add_argument("--diode-cell", default="sg13g2_antennanp", help="the kit's antenna diode")
    parser.add_argument("--no-constant-buffers", action="store_true",
                        help="fail on any repair buffer or inverter whose first driver is a tie cell")
    parser.add_argument("--no-diode-only-ties", action="store_true",
                        help="fail on any tie cell whose only sinks are antenna diodes")
    parser.add_argument("--wide", type=int, default=64, help="last sinks above which a net is a wide net")
    parser.add_argument("--list", type=int, default=12, help="trees to list, with the most repair cells")
    args = parser.parse_args()
    band_widths = [args.west, args.north, args.east]
    if any(width is None for width in band_widths) and any(width is not None for width in band_widths):
        fail("give all three band widths (--west, --north, --east) or none")
    bands = band_widths[0] is not None

    block_pins = read_lef_directions(args.lef)
    dbu, die, cells, nets = read_def(args.def_file)
    die_x, die_y = die[2] / dbu, die[3] / dbu

    def band(place):
        x, y = place[0] / dbu, place[1] / dbu
        if x < args.west:
            return "west"
        if x > die_x - args.east:
            return "east"
        if y > die_y - args.north:
            return "north"
        return "middle"

    # Driver and sinks of each net; pins of cells on nets
    driver = {}
    sinks = collections.defaultdict(list)
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                # A port drives the net when it is an input, and is a sink otherwise; the name tells nothing, so
                # a net with no other driver takes the port as its driver
                sinks[net].append(("PIN", pin))
                continue
            pin_net[(inst, pin)] = net
            master = cells.get(inst, ("?", None))[0]
            if master in block_pins:
                is_output = block_pins[master].get(pin) == "OUTPUT"
            else:
                is_output = pin in OUTPUT_PINS
            if is_output:
                driver[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))
        if net not in driver:
            ports = [s for s in sinks[net] if s[0] == "PIN"]
            if ports:
                driver[net] = ports[0]
                sinks[net].remove(ports[0])

    def is_repair(inst):
        return inst.startswith(BUFFER_PREFIXES)

    def is_diode(inst):
        return inst.startswith("antenna_diode") or cells[inst][0] == args.diode_cell

    def input_net(inst):
        net = pin_net.get((inst, "A"))
        if net is None:
            fail(f"repair cell {inst} has no net on its input A")
        return net

    def output_net(inst):
        for pin in ("X", "Y"):
            if (inst, pin) in pin_net:
                return pin_net[(inst, pin)]
        fail(f"repair cell {inst} has no net on its output")

    def first_driver(net):
        seen = set()
        while True:
            if net not in driver:
                fail(f"net {net} has no driver")
            inst, pin = driver[net]
            if inst == "PIN" or not is_repair(inst) or net in seen:
                return inst, pin
            seen.add(net)
            net = input_net(inst)

    def last_sinks(net):
        result = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in sinks[current]:
                if inst != "PIN" and is_repair(inst):
                    stack.append(output_net(inst))
                elif inst != "PIN" and is_diode(inst):
                    continue
                else:
                    result.append((inst, pin))
        return result

    def place_of(inst):
        if inst == "PIN":
            return None
        return cells[inst][1]

    def root_of(net):
        # The driver's net, so that every cell of one tree gets the same class
        seen = set()
        while driver[net][0] != "PIN" and is_repair(driver[net][0]) and net not in seen:
            seen.add(net)
            net = input_net(driver[net][0])
        return net

    tree_class = {}

    def classify(net):
        root = root_of(net)
        if root not in tree_class:
            tree_class[root] = classify_tree(root)
        return root, tree_class[root]

    def classify_tree(root):
        source = first_driver(root)
        ends = last_sinks(root)
        source_place = place_of(source[0])
        # A port has no place here, so a tree that a port drives, or that drives only ports, has no span
        span = None
        if source_place:
            for inst, _ in ends:
                place = place_of(inst)
                if place:
                    distance = (abs(place[0] - source_place[0]) + abs(place[1] - source_place[1])) / dbu
                    span = distance if span is None else max(span, distance)
        if source[1] in TIE_PINS:
            return "constant", span, len(ends)
        if not ends:
            return "no sink", None, 0
        sink_pins = {pin for _, pin in ends}
        if len(ends) > args.wide:
            return "wide net", span, len(ends)
        blocks = {inst for inst, _ in ends + [source] if inst != "PIN" and cells[inst][0] in block_pins}
        sink_blocks = {inst for inst, _ in ends if inst != "PIN" and cells[inst][0] in block_pins}
        if sink_pins == {"SCD"}:
            return "scan link", span, len(ends)
        if sink_pins == {"SCE"}:
            return "scan enable", span, len(ends)
        if len(sink_blocks) >= 2:
            return "bundle", span, len(ends)
        if blocks:
            return "block edge", span, len(ends)
        if source[0] == "PIN" or any(inst == "PIN" for inst, _ in ends):
            return "port", span, len(ends)
        if bands:
            source_band = band(source_place)
            if any(place_of(inst) and band(place_of(inst)) != source_band for inst, _ in ends):
                return "band crossing", span, len(ends)
        if any(unit_of(inst) != unit_of(source[0]) for inst, _ in ends):
            return "between units", span, len(ends)
        return "in one unit", span, len(ends)

    counts = collections.defaultdict(lambda: collections.Counter())
    spans = collections.defaultdict(list)
    kinds = ("rebuffer", "fanout", "hold", "antenna_diode", "other")
    total = collections.Counter()
    trees = collections.defaultdict(collections.Counter)
    constant_buffers = []
    for inst, (master, _) in cells.items():
        if inst.startswith("spare_"):
            continue
        if is_diode(inst):
            kind = "antenna_diode"
        elif inst.startswith(OTHER_PREFIXES):
            kind = "other"
        else:
            kind = next((k for k in kinds if inst.startswith(k)), None)
        if kind is None:
            continue
        total[kind] += 1
        if kind == "antenna_diode":
            net = pin_net.get((inst, "A"))
            if net is None:
                fail(f"antenna diode {inst} sits on no net")
        else:
            net = input_net(inst)
        root, (cls, span, fanout) = classify(net)
        if cls == "constant" and kind == "antenna_diode":
            cls = "constant (antenna diodes)"
        elif cls == "constant":
            constant_buffers.append((inst, root))
        trees[root][kind] += 1
        counts[kind][cls] += 1
        if span is not None:
            spans[(kind, cls)].append(span)
    if not total:
        fail(f"{args.def_file} holds no repair cell")

    classes = ["constant", "constant (antenna diodes)", "wide net", "scan link", "scan enable", "bundle", "block edge",
               "port", "band crossing", "between units", "in one unit", "no sink"]
    print(f"Repair cells of {args.def_file}, by the class of the net that each serves")
    if not bands:
        print("No band widths given, so no class band crossing")
    print()
    # Show both constant lines even when empty, so that the rule on constant nets reads off the table
    shown = [cls for cls in classes if cls.startswith("constant") or any(counts[k][cls] for k in kinds)]
    width = max([14] + [len(cls) for cls in shown])
    header = f"{'Class':{width}} " + " ".join(f"{k:>14}" for k in kinds) + "   span median / max (um), buffers"
    print(header)
    print("-" * len(header))
    for cls in shown:
        row = [counts[k][cls] for k in kinds]
        buffers = sorted(sum((spans[(k, cls)] for k in kinds if k != "antenna_diode"), []))
        span_text = f"{buffers[len(buffers) // 2]:.0f} / {buffers[-1]:.0f}" if buffers else "-"
        print(f"{cls:{width}} " + " ".join(f"{n:>14}" for n in row) + f"   {span_text}")
    print(f"{'total':{width}} " + " ".join(f"{total[k]:>14}" for k in kinds))
    print(f"other: {', '.join(p + '*' for p in OTHER_PREFIXES)}")
    for kind in kinds:
        if sum(counts[kind].values()) != total[kind]:
            fail(f"{kind}: {sum(counts[kind].values())} classed of {total[kind]}")
    print()
    print(f"Trees with the most repair cells: first net, its driver, class, last sinks, span (um), cells by kind")
    for root, kinds_of in sorted(trees.items(), key=lambda item: -sum(item[1].values()))[:args.list]:
        cls, span, fanout = tree_class[root]
        source = first_driver(root)
        cells_text = ", ".join(f"{kinds_of[k]} {k}" for k in kinds if kinds_of[k])
        span_text = "no span (driven by a port, or driving only ports)" if span is None else f"{span:.0f} um"
        print(f"  {root} from {source[0]}/{source[1]}: {cls}, {fanout} sinks, {span_text}; {cells_text}")

    # Tie cells and their sinks
    ties = collections.Counter()
    largest = (0, None)
    widest = (0, None)
    diode_only = []
    for inst, (master, _) in cells.items():
        outputs = [(inst, pin) for pin in TIE_PINS if (inst, pin) in pin_net]
        if not outputs and master not in TIE_CELLS:
            continue
        ties["all"] += 1
        if inst.startswith("spare_"):
            ties["spare"] += 1
            continue
        ties["local" if inst.startswith(LOCAL_TIE_PREFIXES) else "other"] += 1
        ends = sinks[pin_net[outputs[0]]] if outputs else []
        if len(ends) > widest[0]:
            widest = (len(ends), inst)
        loads = len(last_sinks(pin_net[outputs[0]])) if outputs else 0
        if loads > largest[0]:
            largest = (loads, inst)
        if ends and all(other != "PIN" and is_diode(other) for other, _ in ends):
            diode_only.append(inst)
        if not ends:
            ties["idle"] += 1
    print()
    print(f"Tie cells: {ties['all']}, of which {ties['spare']} in spare groups, {ties['local']} local "
          f"({', '.join(p + '*' for p in LOCAL_TIE_PREFIXES)}) and {ties['other']} others")
    print(f"Largest tie outside the spare groups: {largest[0]} last sinks through repair cells ({largest[1]}), "
          f"{widest[0]} pins on its own net with antenna diodes ({widest[1]})")
    print(f"Tie cells that drive only antenna diodes: {len(diode_only)}"
          + (f" ({', '.join(sorted(diode_only)[:8])})" if diode_only else ""))
    print(f"Tie cells without a sink: {ties['idle']}")

    print()
    if args.no_constant_buffers and constant_buffers:
        for inst, root in sorted(constant_buffers)[:8]:
            source = first_driver(root)
            print(f"  {inst} on the tree of {root} from {source[0]}/{source[1]}")
        fail(f"repair buffers on constant nets: {len(constant_buffers)}, the first {sorted(constant_buffers)[0][0]}")
    if args.no_diode_only_ties and diode_only:
        fail(f"tie cells that drive only antenna diodes: {len(diode_only)}, the first {sorted(diode_only)[0]}")
    print("repair cells: every repair cell classed")


if __name__ == "__main__":
    main()
