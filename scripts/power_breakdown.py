#!/usr/bin/env python3
"""Power by unit and kind"""

import argparse
import csv
import json
import os
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_netlist import CLOCK_PORTS, KINDS, Attribution, Library, Netlist, added_class, register_of, unit_of

KIT_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
FIGURES = {
    "sequential": "sequential_power_mw",
    "clock": "clock_power_mw",
    "combinational": "combinational_power_mw",
    "macro": "macro_power_mw",
    "total": "power_mw",
}


def fail(message):
    print(f"power breakdown: FAIL, {message}")
    sys.exit(1)


def read_instances(path, without_switching=()):
    """Power of each instance in mW, leaving out the switching power of the cells named"""
    powers = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        for column in ("instance", "cell", "switching_w", "total_w"):
            if column not in (reader.fieldnames or []):
                fail(f"{path} has no column {column}")
        for row in reader:
            power = float(row["total_w"])
            if row["instance"] in without_switching:
                power -= float(row["switching_w"])
            powers[row["instance"]] = (row["cell"], power * 1e3)
    return powers


def macro_powers(specs):
    """Power of each macro cell from its own sign-off report, as CELL=REPORT"""
    powers = {}
    for spec in specs:
        cell, _, path = spec.partition("=")
        try:
            powers[cell] = json.load(open(path))["figures"]["power_mw"]
        except (OSError, KeyError, ValueError) as error:
            fail(f"no power_mw in {path} ({error})")
    return powers


def read_design(liberty, macro_liberty, netlist_path, clock_ports):
    library = Library()
    for path in liberty:
        library.read(path)
    for path in macro_liberty:
        library.read(path, macro=True)
    netlist = Netlist(library)
    print(f"power breakdown: reading {netlist_path}", flush=True)
    netlist.read(netlist_path)
    kinds, clocks = netlist.kinds(clock_ports)
    return library, netlist, kinds, clocks


def clock_of(netlist, clocks, name):
    carried = set()
    for net in netlist.input_nets(name):
        carried |= clocks.get(net, set())
    return "+".join(sorted(carried)) or "none"


def breakdown(netlist, kinds, powers):
    """Power by unit and kind, with the cells that the layout added spread over the units they drive"""
    units = {name: unit_of(name, kinds[name]) for name in netlist.cells}
    attribution = Attribution(netlist, units)
    by_unit = defaultdict(Counter)
    added = defaultdict(Counter)
    added_units = defaultdict(Counter)
    tree_share = Counter()
    for name, kind in kinds.items():
        power = powers[name]
        unit = units[name]
        if unit:
            by_unit[unit][kind] += power
            continue
        label = added_class(name)
        added[label]["cells"] += 1
        added[label][kind] += power
        shares = attribution.shares(name)
        if not shares:
            by_unit["(no load)"][kind] += power
            added_units[label]["(no load)"] += power
            continue
        for leaf, share in shares.items():
            by_unit[units[leaf]][kind] += power * share
            added_units[label][units[leaf]] += power * share
            if kind == "clock":
                tree_share[leaf] += power * share
    return by_unit, added, added_units, tree_share


def registers(netlist, kinds, clocks, powers, tree_share):
    groups = defaultdict(Counter)
    units = {}
    group_clocks = defaultdict(set)
    for name, kind in kinds.items():
        if kind != "sequential":
            continue
        unit = unit_of(name, kind)
        group = register_of(name) if unit else added_class(name)
        groups[group]["flops"] += 1
        groups[group]["enable"] += "$_DFFE" in name
        groups[group]["power"] += powers[name]
        groups[group]["tree"] += tree_share.get(name, 0.0)
        units.setdefault(group, unit or "(added)")
        group_clocks[group].add(clock_of(netlist, clocks, name))
    details = {group: (units[group], ", ".join(sorted(group_clocks[group]))) for group in groups}
    return groups, details


def print_table(title, header, rows, out=sys.stdout):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print(f"\n{title}", file=out)
    for row in [header] + rows:
        cells = [str(value).ljust(widths[0]) if i == 0 else str(value).rjust(widths[i]) for i, value in enumerate(row)]
        print("  ".join(cells).rstrip(), file=out)


def write_tsv(path, header, rows):
    with open(path, "w") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", default="build/signoff/lualaba_vrs/power/instances.tsv")
    parser.add_argument("--report", default="build/signoff/lualaba_vrs/report.json")
    parser.add_argument("--netlist", default="build/lualaba_vrs/layout/final.v")
    parser.add_argument("--liberty", action="append",
                        default=[os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LIB)])
    parser.add_argument("--macro-liberty", action="append", default=["build/vrs_slice/layout/vrs_slice_typ.lib"])
    parser.add_argument("--macro-report", action="append", default=["vrs_slice=build/signoff/vrs_slice/report.json"])
    parser.add_argument("--clock", action="append", help="clock port, by default the functional clocks")
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--out-dir", default="build/power/breakdown")
    parser.add_argument("--registers", type=int, default=40, help="register groups to print")
    args = parser.parse_args()

    for path in [args.instances, args.report, args.netlist] + args.liberty + args.macro_liberty:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    try:
        figures = json.load(open(args.report))["figures"]
    except (KeyError, ValueError) as error:
        fail(f"no figures in {args.report} ({error})")
    missing = [key for key in FIGURES.values() if key not in figures]
    if missing:
        fail(f"{args.report} has no {', '.join(missing)}")

    # Read the design and the sign-off table
    _, netlist, kinds, clocks = read_design(args.liberty, args.macro_liberty, args.netlist,
                                            args.clock or CLOCK_PORTS)
    print(f"power breakdown: reading {args.instances}", flush=True)
    table = read_instances(args.instances)
    unknown = sorted(set(netlist.cells) ^ set(table))
    if unknown:
        fail(f"{len(unknown)} instances are in only one of the netlist and the table, such as {unknown[0]}")

    # Take each macro's power from its own run where the table leaves it at zero
    macros = macro_powers(args.macro_report)
    powers = {}
    for name, (cell, power) in table.items():
        if kinds[name] == "macro" and power == 0.0:
            if cell not in macros:
                fail(f"macro {name} ({cell}) has no power in the table and no --macro-report")
            power = macros[cell]
        powers[name] = power

    print("power breakdown: spreading the added cells over the units they drive", flush=True)
    by_unit, added, added_units, tree_share = breakdown(netlist, kinds, powers)
    groups, details = registers(netlist, kinds, clocks, powers, tree_share)

    # Print the units
    header = ["unit", "sequential", "clock", "combinational", "macro", "total"]
    rows = []
    for unit, power in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        rows.append([unit] + [f"{power[kind]:.3f}" for kind in KINDS] + [f"{sum(power.values()):.3f}"])
    totals = Counter()
    for power in by_unit.values():
        totals.update(power)
    rows.append(["all"] + [f"{totals[kind]:.3f}" for kind in KINDS] + [f"{sum(totals.values()):.3f}"])
    print_table("Power by unit and kind (mW)", header, rows)
    os.makedirs(args.out_dir, exist_ok=True)
    write_tsv(os.path.join(args.out_dir, "units.tsv"), header, rows)

    # Print the added cells
    header = ["added cells", "cells", "sequential", "clock", "combinational", "total", "main units"]
    rows = []
    for label, power in sorted(added.items(), key=lambda item: -sum(v for k, v in item[1].items() if k in KINDS)):
        total = sum(power[kind] for kind in KINDS)
        spread = added_units[label]
        main = ", ".join(f"{unit} {100 * share / total:.0f}%" for unit, share in spread.most_common(3)
                         if total and share / total >= 0.05)
        rows.append([label, power["cells"], f"{power['sequential']:.3f}", f"{power['clock']:.3f}",
                     f"{power['combinational']:.3f}", f"{total:.3f}", main])
    print_table("Cells added by the layout, by name (mW)", header, rows)
    write_tsv(os.path.join(args.out_dir, "added.tsv"), header, rows)

    # Print the register groups
    header = ["register", "unit", "clock", "flops", "with enable", "flops mW", "uW each", "tree mW"]
    rows = []
    for group, count in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        unit, clock = details[group]
        rows.append([group, unit, clock, count["flops"], count["enable"], f"{count['power']:.4f}",
                     f"{1000 * count['power'] / count['flops']:.2f}", f"{count['tree']:.4f}"])
    write_tsv(os.path.join(args.out_dir, "registers.tsv"), header, rows)
    print_table(f"Register groups, the {min(args.registers, len(rows))} largest of {len(rows)} "
                f"(all in {args.out_dir}/registers.tsv)", header, rows[:args.registers])

    # Hold the totals to sign-off's own figures
    print("\nTotals against sign-off")
    failed = []
    totals["total"] = sum(totals[kind] for kind in KINDS)
    for kind, key in FIGURES.items():
        expected = figures[key]
        difference = (totals[kind] - expected) / expected if expected else (0.0 if totals[kind] == 0 else 1.0)
        verdict = "ok" if abs(difference) <= args.tolerance else "FAIL"
        print(f"  {key:24s} {totals[kind]:9.3f} mW  sign-off {expected:9.3f} mW  {100 * difference:+6.2f}%  {verdict}")
        if verdict != "ok":
            failed.append(key)
    if failed:
        fail(f"{', '.join(failed)} differ from sign-off by more than {100 * args.tolerance:g}%")
    print("power breakdown: PASS, every total within "
          f"{100 * args.tolerance:g}% of sign-off")


if __name__ == "__main__":
    main()
