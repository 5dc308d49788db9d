#!/usr/bin/env python3
"""ECO cones of the patched top.

Usage: eco_cones.py --patched PATCHED.v --release RELEASE.v --routed ROUTED.v --lef FILE [--lef FILE]...
                    --data CONES.tcl --report CONES.rpt [--differing NAME]...

The registers of the patched netlist that the release netlist lacks are new. A register is changed when it is new,
when its data cone reaches a new register, or when it is named by --differing (a point that the equivalence check
found different). The fan-in cones of the changed registers are cut at register outputs, ports, block pins and
constants, and written as Tcl data for the layout's patch stage. The report counts their cells and area, and the
cells of the routed release netlist that lose every load once the changed registers' data pins are taken from them.
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
TIE_CELLS = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
# Inputs of a register that come from a tree of the layout (clock, reset, scan), not from a copied cone
TREE_PINS = {"CLK", "RESET_B", "SCE", "SCD"}


def fail(text):
    print(f"eco cones: FAIL, {text}")
    sys.exit(1)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"pins": {}, "area": 0.0}
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[master]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[master]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return masters


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, masters):
    """Cells as name -> (master, {pin: [nets]}), and the ports' bases"""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.DOTALL)
    cells = {}
    ports = set()
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            ports.add(clean(words[-1]))
            continue
        if words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if master not in masters:
            fail(f"no LEF view of {master} ({name})")
        pins = {}
        for pin, expression in PIN.findall(body):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [clean(part) for part in expression[1:-1].split(",") if part.strip()]
            else:
                nets = [clean(expression)]
            pins[pin] = nets
        cells[name] = (master, pins)
    return cells, ports


def is_register(master, masters):
    pins = masters[master]["pins"]
    return "CLK" in pins or "GATE_N" in pins


def is_block(master, masters):
    return not master.startswith("sg13g2_")


def connectivity(cells, masters):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            # A block's bus pins stand in its LEF bit by bit
            master_pins = masters[master]["pins"]
            direction = master_pins.get(pin) or master_pins.get(f"{pin}[0]", "INPUT")
            for bit, net in enumerate(nets):
                if direction == "OUTPUT":
                    drivers[net] = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]")
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def port_base(net):
    return net.split("[")[0]


def cone(start_nets, cells, masters, drivers, ports):
    """Gates behind the nets up to registers, blocks, ports and constants, and the leaves found"""
    gates = set()
    leaves = {}
    stack = list(start_nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            if port_base(net) in ports:
                leaves[net] = ("port", net, "")
                continue
            fail(f"net {net} has no driver")
        name, pin = drivers[net]
        master = cells[name][0]
        if master in TIE_CELLS:
            leaves[net] = ("constant", TIE_CELLS[master], "")
        elif is_block(master, masters):
            leaves[net] = ("block", name, pin)
        elif is_register(master, masters):
            leaves[net] = ("register", name, pin)
        else:
            gates.add(name)
            for input_pin, nets in cells[name][1].items():
                if masters[master]["pins"].get(input_pin) == "INPUT":
                    stack.extend(nets)
    return gates, leaves


def odb_name(name):
    """The database keeps the netlist's escaped brackets"""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def dead_cells(cells, masters, drivers, loads, ports, cut_pins):
    """Cells whose every output loses its last load once the given (cell, pin) loads are taken away"""
    removed_loads = set(cut_pins)
    dead = set()
    candidates = set()
    for cell, pin in cut_pins:
        for net in cells[cell][1][pin]:
            if net in drivers:
                candidates.add(drivers[net][0])
    while candidates:
        name = candidates.pop()
        if name in dead:
            continue
        master, pins = cells[name]
        if is_register(master, masters) or is_block(master, masters):
            continue
        outputs = [net for pin, nets in pins.items() if masters[master]["pins"].get(pin) == "OUTPUT" for net in nets]
        if not outputs:
            continue
        alive = False
        for net in outputs:
            if port_base(net) in ports:
                alive = True
            for load in loads.get(net, []):
                # An antenna diode keeps no net alive
                if load in removed_loads or load[0] in dead or cells[load[0]][0].startswith("sg13g2_antenna"):
                    continue
                alive = True
        if alive:
            continue
        dead.add(name)
        for pin, nets in pins.items():
            if masters[master]["pins"].get(pin) == "INPUT":
                for net in nets:
                    removed_loads.add((name, pin))
                    if net in drivers:
                        candidates.add(drivers[net][0])
    return dead


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--data", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--differing", action="append", default=[])
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    print("eco cones: reading the netlists")
    patched, patched_ports = read_netlist(arguments.patched, masters)
    release, _ = read_netlist(arguments.release, masters)
    routed, routed_ports = read_netlist(arguments.routed, masters)
    drivers, loads = connectivity(patched, masters)

    # Find the new registers and those whose data cone reaches one
    registers = {name for name, (master, _) in patched.items() if is_register(master, masters)}
    release_registers = {name for name, (master, _) in release.items() if is_register(master, masters)}
    new = sorted(registers - release_registers)
    gone = sorted(release_registers - registers)
    if gone:
        fail(f"{len(gone)} registers of the release are missing from the patched netlist, such as {gone[0]}")
    for name in arguments.differing:
        if name not in registers:
            fail(f"differing register {name} is not in the patched netlist")

    def data_nets(name):
        master, pins = patched[name]
        return [net for pin, nets in pins.items() if masters[master]["pins"].get(pin) == "INPUT"
                and pin not in TREE_PINS for net in nets]

    changed = set(new) | set(arguments.differing)
    new_outputs = {net for net, (name, _) in drivers.items() if name in new}
    for name in sorted(registers - set(new)):
        _, leaves = cone(data_nets(name), patched, masters, drivers, patched_ports)
        if any(net in new_outputs for net in leaves):
            changed.add(name)
    changed = sorted(changed)
    print(f"eco cones: {len(new)} new registers, {len(changed) - len(new)} changed ones")

    # Collect the cones of the changed registers, and name their nets
    all_gates = set()
    all_leaves = {}
    register_gates = {}
    for name in changed:
        gates, leaves = cone(data_nets(name), patched, masters, drivers, patched_ports)
        register_gates[name] = gates
        all_gates |= gates
        all_leaves.update(leaves)
    net_names = {}

    def net_name(net):
        if net not in net_names:
            net_names[net] = f"eco_cone_net_{len(net_names)}"
        return net_names[net]

    gate_names = {gate: f"eco_cone_{index}" for index, gate in enumerate(sorted(all_gates))}

    # Write the data: gates, leaves, the changed registers' data pins and the new registers' masters
    with open(arguments.data, "w") as data:
        data.write("# ECO cones of the patched top\n\n")
        data.write("set eco_gates {\n")
        for gate in sorted(all_gates, key=lambda gate: gate_names[gate]):
            master, pins = patched[gate]
            connections = " ".join(f"{pin} {net_name(nets[0])}" for pin, nets in sorted(pins.items()))
            data.write(f"  {{{gate_names[gate]} {master} {{{connections}}} {tcl_word(gate)}}}\n")
        data.write("}\n\nset eco_leaves {\n")
        for net, (kind, name, pin) in sorted(all_leaves.items(), key=lambda item: net_name(item[0])):
            if kind in ("register", "block"):
                name = odb_name(name)
            data.write(f"  {{{net_name(net)} {kind} {tcl_word(name)} {tcl_word(pin)}}}\n")
        data.write("}\n\nset eco_roots {\n")
        for name in changed:
            master, pins = patched[name]
            for pin, nets in sorted(pins.items()):
                if masters[master]["pins"].get(pin) == "INPUT" and pin not in TREE_PINS:
                    data.write(f"  {{{tcl_word(odb_name(name))} {pin} {net_name(nets[0])}}}\n")
        data.write("}\n\nset eco_new_registers {\n")
        for name in new:
            data.write(f"  {{{tcl_word(odb_name(name))} {patched[name][0]}}}\n")
        # A new register's reset and test enable join the tree branch of an unchanged register or gate that
        # synthesis put on the same net
        data.write("}\n\nset eco_tree_pins {\n")
        for name in new:
            master, pins = patched[name]
            for pin in ("RESET_B", "SCE"):
                if pin not in pins:
                    continue
                alike = sorted(odb_name(load) for load, load_pin in loads[pins[pin][0]]
                               if load_pin == pin and load not in new)
                if not alike:
                    fail(f"no unchanged register shares the {pin} net of {name}")
                data.write(f"  {{{tcl_word(odb_name(name))} {pin} {{{' '.join(tcl_word(item) for item in alike)}}}}}\n")
        data.write("}\n")

    # Count the gates of the routed release that the change leaves without loads
    for name in changed:
        if name not in new and name not in routed:
            fail(f"changed register {name} is not in the routed netlist")
    routed_drivers, routed_loads = connectivity(routed, masters)
    cut = []
    for name in changed:
        if name in new:
            continue
        master, pins = routed[name]
        for pin in pins:
            if masters[master]["pins"].get(pin) == "INPUT" and pin not in TREE_PINS:
                cut.append((name, pin))
    dead = dead_cells(routed, masters, routed_drivers, routed_loads, routed_ports, cut)

    # Report the count
    def area(names, netlist):
        return sum(masters[netlist[name][0]]["area"] for name in names)

    with open(arguments.report, "w") as report:
        report.write("ECO cone count of the patched top\n\n")
        report.write(f"patched netlist: {arguments.patched}\nrelease netlist: {arguments.release}\n")
        report.write(f"routed release: {arguments.routed}\n\n")
        report.write(f"{'register':60} {'kind':8} {'cone cells':>10} {'area um2':>10}\n")
        for name in changed:
            kind = "new" if name in new else "changed"
            gates = register_gates[name]
            report.write(f"{name:60} {kind:8} {len(gates):10d} {area(gates, patched):10.1f}\n")
        new_area = area(new, patched)
        report.write(f"\nnew registers and gates: {len(new)}, {new_area:.1f} um2\n")
        report.write(f"changed registers: {len(changed) - len(new)}\n")
        report.write(f"cone cells (shared ones once): {len(all_gates)}, {area(all_gates, patched):.1f} um2\n")
        report.write(f"cone leaves: {len(all_leaves)}\n")
        dead_masters = defaultdict(int)
        for name in dead:
            dead_masters[routed[name][0]] += 1
        report.write(f"cells of the routed release left without loads: {len(dead)}, {area(dead, routed):.1f} um2\n")
        for master, count in sorted(dead_masters.items(), key=lambda item: -item[1]):
            report.write(f"  {master:28} {count:5d}\n")
    print(open(arguments.report).read())


if __name__ == "__main__":
    main()
