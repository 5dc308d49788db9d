#!/usr/bin/env python3
"""Netlist with its flip-flops as their scan twins"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_netlist import CLOCK_PORTS, Library, Netlist

KIT_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LIB))
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    library = Library()
    library.read(args.liberty)
    for path in args.macro_liberty:
        library.read(path, macro=True)
    netlist = Netlist(library)
    netlist.read(args.netlist)
    clocks = netlist.clock_nets(CLOCK_PORTS)

    # Chain the flip-flops of each clock in name order
    # The layout stitches its chains by place, and neighbours by name are mostly bits of one register, which sit
    # together, so each scan data pin sees a neighbour's output much as it will in the layout.
    chains = defaultdict(list)
    outputs = {}
    for name, cell in netlist.cells.items():
        if cell not in TWINS:
            continue
        pins = dict(netlist.pins[name])
        outputs[name] = pins.get("Q") or pins.get("Q_N")
        clock = "+".join(sorted(clocks.get(pins.get("CLK"), ())))
        chains[clock].append(name)
    previous = {}
    for names in chains.values():
        names.sort()
        for index, name in enumerate(names):
            previous[name] = outputs[names[index - 1]] or args.scan_enable

    # Rename each flip-flop's cell and connect its scan pins
    with open(args.netlist) as source:
        text = source.read()
    header = re.compile(r"\b(sg13g2_dfrbpq?_[12])(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*)\(")
    swapped = 0

    def swap(match):
        nonlocal swapped
        name = match.group(3)[1:] if match.group(3).startswith("\\") else match.group(3)
        if name not in previous:
            return match.group(0)
        swapped += 1
        return (f"{TWINS[match.group(1)]}{match.group(2)}{match.group(3)}{match.group(4)}("
                f".SCE({args.scan_enable}), .SCD({verilog_name(previous[name])}), ")

    text = header.sub(swap, text)
    with open(args.output, "w") as output:
        output.write(text)
    others = sum(1 for cell in netlist.cells.values() if cell in library.sequential and cell not in TWINS)
    print(f"scan twins: {swapped} flip-flops in {len(chains)} clock domains, written to {args.output}, "
          f"{others} other registers left as they are")
    if swapped != len(previous):
        print(f"scan twins: FAIL, {len(previous) - swapped} flip-flops were not found in the text")
        sys.exit(1)


if __name__ == "__main__":
    main()
