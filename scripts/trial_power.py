#!/usr/bin/env python3
"""Trial power of a netlist before placement"""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import (FIGURES, KIT_LIB, breakdown, macro_powers, print_table, read_design, read_instances,
                             write_tsv)
from power_netlist import CLOCK_PORTS, KINDS, ClockSinks, unit_of
from saif_activity import Saif


def fail(message):
    print(f"trial power: FAIL, {message}")
    sys.exit(1)


def gate_duties(netlist, saif, gates):
    """Share of time each gate's enable is high, and share of its clock's cycles in which it passes a pulse"""
    duties = {}
    for gate in gates:
        signal = {}
        for pin, net in netlist.pins[gate]:
            for path in (f"{gate}.{pin}", net):
                if path in saif.signals:
                    signal[pin] = saif.signals[path]
                    break
        if "GCLK" not in signal or "CLK" not in signal:
            duties[gate] = None
            continue
        t0, t1, _ = signal.get("GATE", (0.0, 0.0, 0.0))
        enable = t1 / (t0 + t1) if t0 + t1 else 0.0
        opened = signal["GCLK"][2] / signal["CLK"][2] if signal["CLK"][2] else 0.0
        duties[gate] = (enable, opened)
    return duties


def effective_sinks(sinks, duties):
    """Clock sinks of each clock by unit, each gated one counted by the share of cycles its gate is open"""
    by_unit = defaultdict(Counter)
    for clock, loads in sinks.free.items():
        for load in loads:
            by_unit[clock][unit_of(load, "sequential") or "(added)"] += 1
    for gate, loads in sinks.behind.items():
        for load in loads:
            by_unit[sinks.clock_of_gate[gate]][unit_of(load, "sequential") or "(added)"] += duties[gate][1]
    counts = Counter({clock: sum(units.values()) for clock, units in by_unit.items()})
    return counts, by_unit


def tree_estimate(netlist, clocks, saif, per_sink_uw):
    """Power of the clock trees that the layout will build, spread over the units of their sinks"""
    sinks = ClockSinks(netlist, clocks)
    duties = gate_duties(netlist, saif, sinks.gates)
    missing = [gate for gate, duty in duties.items() if duty is None]
    if missing:
        fail(f"the simulation has no clock pins of {len(missing)} clock gates, such as {missing[0]}")
    counts, units = effective_sinks(sinks, duties)
    trees = Counter()
    tree_units = Counter()
    for clock, count in counts.items():
        if clock not in per_sink_uw:
            fail(f"no tree power per sink for {clock} in the calibration")
        trees[clock] = per_sink_uw[clock] * count / 1e3
        for unit, weight in units[clock].items():
            tree_units[unit] += per_sink_uw[clock] * weight / 1e3
    return trees, tree_units, counts, sinks, duties


def routed_tree(signoff_netlist, signoff_kinds, signoff_clocks, signoff_powers):
    """Power of the cells that the layout added to each clock's tree"""
    trees = Counter()
    for name, kind in signoff_kinds.items():
        if kind != "clock" or unit_of(name, kind):
            continue
        carried = set()
        for net in signoff_netlist.output_nets(name):
            carried |= signoff_clocks.get(net, set())
        trees["+".join(sorted(carried))] += signoff_powers[name][1]
    return trees


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", default="build/power/trial/instances.tsv")
    parser.add_argument("--netlist", default="build/lualaba_vrs/synth.v")
    parser.add_argument("--saif", default="build/power/netlist/workload.saif")
    parser.add_argument("--scope", default="lualaba_vrs_tb.dut")
    parser.add_argument("--liberty", action="append",
                        default=[os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LIB)])
    parser.add_argument("--macro-liberty", action="append", default=["build/vrs_slice/layout/vrs_slice_typ.lib"])
    parser.add_argument("--macro-report", action="append", default=["vrs_slice=build/signoff/vrs_slice/report.json"])
    parser.add_argument("--calibration", default="flow/power/calibration.json")
    parser.add_argument("--compare", help="sign-off report of the same design, to show the differences")
    parser.add_argument("--calibrate", action="store_true",
                        help="derive the calibration from a signed-off design and write it")
    parser.add_argument("--signoff-instances", default="build/signoff/lualaba_vrs/power/instances.tsv")
    parser.add_argument("--routed-netlist", default="build/lualaba_vrs/layout/final.v")
    parser.add_argument("--slews", default="build/power/calibration/slews.log")
    parser.add_argument("--label", help="name of the netlist in the result, by default --netlist")
    parser.add_argument("--out-dir", default="build/power/trial")
    args = parser.parse_args()

    inputs = [args.instances, args.netlist, args.saif] + args.liberty + args.macro_liberty
    if args.calibrate:
        inputs += [args.compare or "", args.signoff_instances, args.routed_netlist, args.slews]
    else:
        inputs.append(args.calibration)
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"{path or 'a sign-off report (--compare)'} is missing")

    # Read the netlist, its power before placement and its simulation
    _, netlist, kinds, clocks = read_design(args.liberty, args.macro_liberty, args.netlist, CLOCK_PORTS)
    # The clock muxes and gates drive their whole trees here, whose switching the tree estimate holds.
    table = read_instances(args.instances, {name for name, kind in kinds.items() if kind == "clock"})
    unknown = sorted(set(netlist.cells) ^ set(table))
    if unknown:
        fail(f"{len(unknown)} instances are in only one of the netlist and the table, such as {unknown[0]}")
    macros = macro_powers(args.macro_report)
    powers = {}
    for name, (cell, power) in table.items():
        powers[name] = macros.get(cell, power) if kinds[name] == "macro" and power == 0.0 else power
    print(f"trial power: reading {args.saif}", flush=True)
    saif = Saif(args.saif, args.scope)

    # Derive the calibration from the signed-off design
    if args.calibrate:
        figures = json.load(open(args.compare))["figures"]
        slews = re.search(r"slews: clock ([\d.]+) ns .* data ([\d.]+) ns", open(args.slews).read())
        if not slews:
            fail(f"no slews in {args.slews}")
        print(f"trial power: reading the routed netlist {args.routed_netlist}", flush=True)
        _, routed, routed_kinds, routed_clocks = read_design(
            args.liberty, args.macro_liberty, args.routed_netlist, CLOCK_PORTS)
        signoff_table = read_instances(args.signoff_instances)
        routed_trees = routed_tree(routed, routed_kinds, routed_clocks, signoff_table)
        routed_sinks = ClockSinks(routed, routed_clocks)

        # The simulation ran the synthesized netlist, whose gates have the routed gates' names
        duties = gate_duties(netlist, saif, ClockSinks(netlist, clocks).gates)
        routed_duties = {gate: duties.get(gate) for gate in routed_sinks.gates}
        missing = [gate for gate, duty in routed_duties.items() if duty is None]
        if missing:
            fail(f"no duty for {len(missing)} clock gates of the routed netlist, such as {missing[0]}")
        counts, _ = effective_sinks(routed_sinks, routed_duties)
        per_sink_uw = {clock: 1e3 * routed_trees[clock] / counts[clock] for clock in counts}
        trees, tree_units, _, _, _ = tree_estimate(netlist, clocks, saif, per_sink_uw)
        raw = Counter()
        for name, kind in kinds.items():
            raw[kind] += powers[name]
        # Scale the registers and the logic only: the clock gates' own power before placement matches the routed
        # gates', and the clock muxes differ only by their load, which the tree estimate holds.
        factors = {
            "sequential": figures["sequential_power_mw"] / raw["sequential"],
            "combinational": figures["combinational_power_mw"] / raw["combinational"],
        }
        calibration = {
            "generator": "make power-calibration (scripts/trial_power.py --calibrate) from release 1.0's sign-off "
                         "power report, its routed netlist and its synthesized netlist, typical corner, workload run",
            "clock_slew_ns": float(slews.group(1)),
            "wide_slew_ns": float(slews.group(2)),
            "tree_uw_per_sink": {clock: round(value, 5) for clock, value in sorted(per_sink_uw.items())},
            "factors": {kind: round(value, 5) for kind, value in factors.items()},
            "release_1_0": {
                "signoff_mw": {kind: round(figures[key], 4) for kind, key in FIGURES.items()},
                "trial_mw": {kind: round(raw[kind], 4) for kind in KINDS},
                "routed_tree_mw": round(sum(routed_trees.values()), 4),
                "trial_tree_mw": round(sum(trees.values()), 4),
            },
        }
        with open(args.calibration, "w") as output:
            json.dump(calibration, output, indent=2)
            output.write("\n")
        print(f"trial power: wrote {args.calibration}")
        calibration_data = calibration
    else:
        calibration_data = json.load(open(args.calibration))

    # Estimate the trees and scale the cells by the calibration
    factors = calibration_data["factors"]
    trees, tree_units, counts, sinks, duties = tree_estimate(netlist, clocks, saif,
                                                             calibration_data["tree_uw_per_sink"])
    by_unit, _, _, _ = breakdown(netlist, kinds, powers)
    raw = Counter()
    scaled = defaultdict(Counter)
    for unit, power in by_unit.items():
        for kind in KINDS:
            raw[kind] += power[kind]
            scaled[unit][kind] += power[kind] * factors.get(kind, 1.0)
    for unit, power in tree_units.items():
        scaled[unit]["clock"] += power

    # Print the units
    header = ["unit", "sequential", "clock", "combinational", "macro", "total"]
    rows = []
    for unit, power in sorted(scaled.items(), key=lambda item: -sum(item[1].values())):
        rows.append([unit] + [f"{power[kind]:.3f}" for kind in KINDS] + [f"{sum(power.values()):.3f}"])
    totals = Counter()
    for power in scaled.values():
        totals.update(power)
    rows.append(["all"] + [f"{totals[kind]:.3f}" for kind in KINDS] + [f"{sum(totals.values()):.3f}"])
    os.makedirs(args.out_dir, exist_ok=True)
    print_table("Trial power by unit and kind, calibrated, with the estimated clock trees (mW)", header, rows)
    write_tsv(os.path.join(args.out_dir, "units.tsv"), header, rows)

    # Print the clock trees
    header = ["clock", "free sinks", "gated sinks", "effective sinks", "uW per sink", "tree mW"]
    rows = []
    gated = Counter()
    for gate, loads in sinks.behind.items():
        gated[sinks.clock_of_gate[gate]] += len(loads)
    for clock in sorted(counts):
        rows.append([clock, len(sinks.free[clock]), gated[clock], f"{counts[clock]:.1f}",
                     f"{calibration_data['tree_uw_per_sink'][clock]:.3f}", f"{trees[clock]:.3f}"])
    print_table("Estimated clock trees", header, rows)

    # Print the kinds before and after calibration
    top_raw = {kind: raw[kind] for kind in KINDS}
    top = {kind: totals[kind] for kind in KINDS}
    print("\nKind            before calibration   factor   trial estimate")
    for kind in KINDS:
        extra = f" (cells {top_raw[kind] * factors.get(kind, 1.0):.3f} + trees {sum(trees.values()):.3f})" \
            if kind == "clock" else ""
        print(f"  {kind:14s} {top_raw[kind]:12.3f} mW   {factors.get(kind, 1.0):6.3f}   {top[kind]:9.3f} mW{extra}")
    own = top["sequential"] + top["clock"] + top["combinational"]
    print(f"  top's own cells {own:.3f} mW, slices {top['macro']:.3f} mW")
    if args.compare:
        figures = json.load(open(args.compare))["figures"]
        print("\nAgainst sign-off of the same design")
        for kind in KINDS:
            key = FIGURES[kind]
            raw_value = top_raw[kind] + (sum(trees.values()) if kind == "clock" else 0.0)
            print(f"  {key:24s} sign-off {figures[key]:9.3f}  before calibration {raw_value:9.3f} "
                  f"({100 * (raw_value - figures[key]) / figures[key]:+.1f}%)  calibrated {top[kind]:9.3f} "
                  f"({100 * (top[kind] - figures[key]) / figures[key]:+.1f}%)")
    print(f"\ntrial power: estimate {sum(top.values()):.1f} mW for {args.label or args.netlist} "
          f"(top's own cells {own:.1f} mW)")


if __name__ == "__main__":
    main()
