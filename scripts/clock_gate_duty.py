#!/usr/bin/env python3
"""Enable duty of every clock gate in the workload run"""

import argparse
import os
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import KIT_LIB, print_table, write_tsv
from power_netlist import CLOCK_PORTS, ClockSinks, Library, Netlist
from saif_activity import Saif
from trial_power import gate_duties

WRAPPER_CELL = ".u_cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", default="build/power/activity/workload.saif")
    parser.add_argument("--scope", default="lualaba_vrs_tb.dut")
    parser.add_argument("--netlist", default="build/lualaba_vrs/synth.v")
    parser.add_argument("--liberty", action="append",
                        default=[os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LIB)])
    parser.add_argument("--macro-liberty", action="append", default=["build/vrs_slice/layout/vrs_slice_typ.lib"])
    parser.add_argument("--output", default="build/power/clock_gates.tsv")
    parser.add_argument("--rows", type=int, default=20, help="gates to print, the least enabled first")
    args = parser.parse_args()

    for path in [args.saif, args.netlist] + args.liberty + args.macro_liberty:
        if not os.path.isfile(path):
            print(f"clock gates: FAIL, {path} is missing")
            sys.exit(1)

    # Read the netlist and the run
    library = Library()
    for path in args.liberty:
        library.read(path)
    for path in args.macro_liberty:
        library.read(path, macro=True)
    netlist = Netlist(library)
    print(f"clock gates: reading {args.netlist}", flush=True)
    netlist.read(args.netlist)
    print(f"clock gates: reading {args.saif}", flush=True)
    saif = Saif(args.saif, args.scope)

    # Find each gate's flip-flops and its duty
    clocks = netlist.clock_nets(CLOCK_PORTS)
    sinks = ClockSinks(netlist, clocks)
    cells = [name for name, cell in netlist.cells.items() if cell in library.clock_gates]
    unclocked = sorted(set(cells) - set(sinks.gates))
    duties = gate_duties(netlist, saif, sinks.gates)
    missing = sorted(gate for gate, duty in duties.items() if duty is None)

    # Find the gates that the run has and the netlist lost, leaving out those inside the macros
    macros = {name for name, cell in netlist.cells.items() if library.kind_of_cell(cell) == "macro"}
    simulated = {path[:-len(".GCLK")] for path in saif.signals
                 if path.endswith(WRAPPER_CELL + ".GCLK") and path.split(".")[0] not in macros}
    lost = sorted(simulated - set(cells))

    header = ["clock gate", "clock", "flops", "enable high", "open cycles"]
    rows = []
    for gate in sorted(sinks.gates, key=lambda gate: (duties[gate] or (2.0, 2.0))[0]):
        enable, opened = duties[gate] or (float("nan"), float("nan"))
        flops = sum(1 for load in sinks.behind[gate] if netlist.cells[load] in library.sequential)
        name = gate[:-len(WRAPPER_CELL)] if gate.endswith(WRAPPER_CELL) else gate
        rows.append([name, sinks.clock_of_gate[gate], flops, f"{enable:.4f}", f"{opened:.4f}"])
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    write_tsv(args.output, header, rows)
    print_table(f"Clock gates, the {min(args.rows, len(rows))} least enabled of {len(rows)} "
                f"(all in {args.output})", header, rows[:args.rows])

    # Sum the gates by clock
    by_clock = defaultdict(Counter)
    for row in rows:
        by_clock[row[1]]["gates"] += 1
        by_clock[row[1]]["flops"] += row[2]
        by_clock[row[1]]["open"] += row[2] * float(row[4])
    summary = [[clock, count["gates"], count["flops"],
                f"{count['open'] / count['flops']:.4f}" if count["flops"] else "-"]
               for clock, count in sorted(by_clock.items())]
    print_table("Gates by clock", ["clock", "gates", "flops", "open cycles, by flop"], summary)

    problems = []
    if unclocked:
        problems.append(f"{len(unclocked)} gates have no clock, such as {unclocked[0]}")
    if missing:
        problems.append(f"the run has no clock pins of {len(missing)} gates, such as {missing[0]}")
    if lost:
        problems.append(f"{len(lost)} gates of the run are not in the netlist, such as {lost[0]}")
    if not rows:
        problems.append("the netlist has no clock gate")
    if problems:
        for problem in problems:
            print(f"clock gates: FAIL, {problem}")
        sys.exit(1)
    print(f"clock gates: {len(rows)} gates, {sum(row[2] for row in rows)} flip-flops behind them")


if __name__ == "__main__":
    main()
