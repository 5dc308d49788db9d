#!/usr/bin/env python3
"""Workload activity of a netlist's pins"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_netlist import CLOCK_PORTS, Library, Netlist

KIT_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


class Saif:
    """Toggle counts and high times of every signal below a scope, by dotted name"""

    def __init__(self, path, scope):
        self.signals = {}
        self.duration_ns = None
        with open(path) as source:
            text = source.read()
        timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
        duration = re.search(r"\(DURATION\s+([\d.eE+]+)\)", text)
        if not timescale or not duration:
            raise ValueError(f"{path} has no TIMESCALE or DURATION")
        self.tick_ns = int(timescale.group(1)) * UNITS_PS[timescale.group(2).lower()] / 1e3
        self.duration_ns = float(duration.group(1)) * self.tick_ns
        self._read(text, scope.split("."))
        if not self.signals:
            raise ValueError(f"{path} has no signals below {scope}")

    def _read(self, text, scope):
        token = re.compile(r"\(\s*INSTANCE\s+((?:\\.|[^\s()])+)|(\(\s*NET\b)"
                           r"|\(\s*((?:\\.|[^\s()])+)((?:\s*\([A-Z][A-Z0-9]*\s+[\d.]+\))+)\s*\)|\)")
        stack = []
        for match in token.finditer(text):
            instance, net_group, signal, values = match.groups()
            if instance is not None:
                stack.append(unescape(instance))
            elif net_group is not None:
                stack.append(None)
            elif signal is not None:
                path = [name for name in stack if name is not None]
                if path[:len(scope)] == scope:
                    counts = {key: float(value) for key, value in re.findall(r"\(([A-Z][A-Z0-9]*)\s+([\d.]+)\)", values)}
                    name = ".".join(path[len(scope):] + [unescape(signal)])
                    self.signals[name] = (counts.get("T0", 0.0), counts.get("T1", 0.0), counts.get("TC", 0.0))
            elif stack:
                stack.pop()

    def density(self, path):
        """Toggles per ns and the share of time high"""
        t0, t1, toggles = self.signals[path]
        return toggles / self.duration_ns, t1 / (t0 + t1) if t0 + t1 else 0.0


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def pin_activity(netlist, saif):
    """Activity of the output pins that the simulation names, and how each was found"""
    found = {}
    sources = {"cell pin": 0, "named net": 0, "register": 0}
    library = netlist.library
    registers = 0
    for name, cell in netlist.cells.items():
        for pin, net in netlist.pins[name]:
            if library.direction(cell, pin) != "output":
                continue
            candidates = [("cell pin", f"{name}.{pin}"), ("named net", net)]
            if cell in library.sequential:
                candidates.append(("register", name.split("$")[0]))
            for source, path in candidates:
                if path in saif.signals:
                    found[f"{name}/{pin}"] = saif.density(path)
                    sources[source] += 1
                    registers += cell in library.sequential
                    break
    ports = {}
    for port in netlist.inputs:
        if port in saif.signals:
            ports[port] = saif.density(port)
    return found, ports, sources, registers


def slew_pins(netlist, wide_loads):
    """Pins of the clock nets, and of the nets that the layout will buffer"""
    clock_nets = netlist.clock_nets(CLOCK_PORTS)
    rows = []
    for net, loads in netlist.loads.items():
        if net in clock_nets:
            kind = "clock"
        elif len(loads) > wide_loads:
            kind = "wide"
        else:
            continue
        driver, pin = netlist.drivers.get(net, (None, None))
        if driver is not None:
            rows.append((kind, f"{driver}/{pin}"))
        rows.extend((kind, f"{load}/{pin}") for load, pin in loads if load is not None)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", default="lualaba_vrs_tb.dut")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default=None)
    parser.add_argument("--liberty", action="append",
                        default=[os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LIB)])
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--output", required=True, help="table of pins with toggles per ns and duty")
    parser.add_argument("--wide-loads", type=int, default=16,
                        help="loads above which a net counts as one that the layout buffers")
    parser.add_argument("--min-registers", type=float, default=0.95,
                        help="share of registers that the simulation must name")
    args = parser.parse_args()

    for path in [args.saif, args.netlist] + args.liberty + args.macro_liberty:
        if not os.path.isfile(path):
            print(f"activity: FAIL, {path} is missing")
            sys.exit(1)

    # Read the simulation and the netlist
    print(f"activity: reading {args.saif}", flush=True)
    saif = Saif(args.saif, args.scope)
    print(f"activity: {len(saif.signals)} signals over {saif.duration_ns:.1f} ns", flush=True)
    library = Library()
    for path in args.liberty:
        library.read(path)
    for path in args.macro_liberty:
        library.read(path, macro=True)
    netlist = Netlist(library)
    print(f"activity: reading {args.netlist}", flush=True)
    netlist.read(args.netlist, args.top)

    # Match the netlist's pins to the simulation's signals
    pins, ports, sources, annotated_registers = pin_activity(netlist, saif)
    registers = sum(1 for cell in netlist.cells.values() if cell in library.sequential)
    outputs = sum(1 for name, cell in netlist.cells.items()
                  for pin, net in netlist.pins[name] if library.direction(cell, pin) == "output")
    print(f"activity: {len(pins)} of {outputs} output pins named by the simulation "
          f"({sources['cell pin']} by cell pin, {sources['named net']} by net name, "
          f"{sources['register']} by register name), {annotated_registers} of {registers} registers, "
          f"{len(ports)} of {len(netlist.inputs)} input ports")
    with open(args.output, "w") as table:
        table.write(f"# duration_ns {saif.duration_ns:.3f}\n")
        for port, (density, duty) in sorted(ports.items()):
            table.write(f"port\t{port}\t{density:.9g}\t{duty:.6f}\n")
        for pin, (density, duty) in sorted(pins.items()):
            table.write(f"pin\t{pin}\t{density:.9g}\t{duty:.6f}\n")
        for kind, pin in slew_pins(netlist, args.wide_loads):
            table.write(f"{kind}\t{pin}\n")
    if registers and annotated_registers < args.min_registers * registers:
        print(f"activity: FAIL, the simulation names only {annotated_registers} of {registers} registers")
        sys.exit(1)
    print(f"activity: wrote {args.output}")


if __name__ == "__main__":
    main()
