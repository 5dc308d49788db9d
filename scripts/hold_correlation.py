#!/usr/bin/env python3
"""Hold slack of the flow's extraction against sign-off's, endpoint by endpoint."""

import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = {"fast": "fast_1p32V_m40C", "slow": "slow_1p08V_125C"}
WINDOW_NS = 0.3
STEP_NS = 0.01


class InputError(Exception):
    pass


def read_measured(path):
    """Slacks of one router session: corner, role, slack, endpoint, startpoint."""
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path} is missing or empty")
    lines = path.read_text().splitlines()
    header = lines[0].split() if lines else []
    if len(header) < 9 or header[0] != "#" or header[-2] != "unannotated":
        raise InputError(f"{path}: no header line")
    if header[-1] != "0":
        raise InputError(f"{path}: {header[-1]} drivers without parasitics")
    slacks = {corner: {} for corner in CORNERS}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in CORNERS:
            raise InputError(f"{path}:{number}: cannot read '{line[:80]}'")
        corner, role, slack, endpoint, start = fields
        keep(slacks[corner], (endpoint, role), slack, start, f"{path}:{number}")
    for corner, ends in slacks.items():
        if not ends:
            raise InputError(f"{path}: no endpoints at {corner}")
    return slacks


def read_signoff(path):
    """Hold slacks from sign-off's timing facts of one mode and corner."""
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path} is missing or empty")
    slacks = {}
    loaded = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "unannotated":
            raise InputError(f"{path}:{number}: sign-off timed net {fields[1]} without parasitics")
        if fields[0] == "loaded":
            loaded = fields[1]
        elif fields[0] == "end":
            ended = True
        elif fields[0] == "slack" and fields[1] == "min":
            if len(fields) != 7:
                raise InputError(f"{path}:{number}: cannot read '{line[:80]}'")
            keep(slacks, (fields[5], fields[2]), fields[4], fields[6], f"{path}:{number}")
    if not ended or loaded is None:
        raise InputError(f"{path}: no end line or no count of loaded nets, so the run did not finish")
    if not slacks:
        raise InputError(f"{path}: no hold slacks")
    return slacks


def keep(slacks, key, text, start, where):
    """Keep an endpoint's worst slack where path groups give it twice."""
    try:
        slack = float(text)
    except ValueError:
        raise InputError(f"{where}: slack '{text}' is no number") from None
    if not math.isfinite(slack):
        raise InputError(f"{where}: slack {text}")
    if key not in slacks or slack < slacks[key][0]:
        slacks[key] = (slack, start)


def read_settings(path):
    """Margins of the timing ECO stage in the layout settings that were measured."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    text = path.read_text()
    margins = {}
    for mode, name in (("func", "eco_hold_margin"), ("shift", "eco_shift_hold_margin")):
        found = re.search(rf"^set {name} ([0-9.]+)$", text, re.M)
        if found is None:
            raise InputError(f"{path}: no {name}")
        margins[mode] = float(found.group(1))
    return margins


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def compare(flow, signoff, label):
    """Differences flow minus sign-off over the same endpoints; positive where the flow reads hold better."""
    missing = sorted(set(signoff) - set(flow))
    extra = sorted(set(flow) - set(signoff))
    if missing or extra:
        sample = ", ".join(f"{end} ({role})" for end, role in (missing + extra)[:3])
        raise InputError(f"{label}: {len(missing)} sign-off endpoints not in the flow's session and {len(extra)} "
                         f"the other way, for example {sample}; the layouts differ")
    return {key: flow[key][0] - signoff[key][0] for key in signoff}


def ceil_step(value):
    return math.ceil(round(value / STEP_NS, 6)) * STEP_NS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--measured", type=Path, required=True, help="folder of the router's slack files")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's folder of the level")
    parser.add_argument("--stage", default="9_eco", help="database that the timing ECO stage reads")
    parser.add_argument("--filled", default="final", help="the same routing with fill, as sign-off read it")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--settings", type=Path, help="layout settings of the measured layout, to compare margins")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings) if arguments.settings else {}
    rows = []
    differences = []
    largest = {}
    for mode in arguments.modes:
        print(f"hold correlation: reading {mode}")
        flow = read_measured(arguments.measured / f"{arguments.stage}_{mode}_flow.tsv")
        filled = read_measured(arguments.measured / f"{arguments.filled}_{mode}_flow.tsv")
        spef = read_measured(arguments.measured / f"{arguments.filled}_{mode}_signoff.tsv")
        for corner, corner_name in CORNERS.items():
            signoff = read_signoff(arguments.signoff / "timing" / mode / corner_name / "sta.tsv")
            label = f"{mode} {corner}"
            total = compare(flow[corner], signoff, label)
            fill = compare(flow[corner], filled[corner], label + " fill")
            extraction = compare(filled[corner], spef[corner], label + " parasitics")
            near = [total[key] for key in total if flow[corner][key][0] < WINDOW_NS]
            worst_key = max(total, key=total.get)
            largest[(mode, corner)] = (total[worst_key], worst_key, flow[corner][worst_key][0], signoff[worst_key][0])
            rows.append({
                "mode": mode, "corner": corner, "endpoints": len(total),
                "flow_worst": min(value[0] for value in flow[corner].values()),
                "signoff_worst": min(value[0] for value in signoff.values()),
                "median": quantile(total.values(), 0.5), "p99": quantile(total.values(), 0.99),
                "p999": quantile(total.values(), 0.999), "max": total[worst_key],
                "near_max": max(near) if near else float("nan"), "near_count": len(near),
                "over_005": sum(value > 0.05 for value in total.values()),
                "over_010": sum(value > 0.10 for value in total.values()),
                "fill_max": max(abs(value) for value in fill.values()),
                "extraction_max": max(extraction.values()),
                "rest_max": max(spef[corner][key][0] - signoff[key][0] for key in signoff),
                "rest_median": quantile([spef[corner][key][0] - signoff[key][0] for key in signoff], 0.5),
            })
            for key, value in total.items():
                differences.append((mode, corner, value, flow[corner][key][0], signoff[key][0], key[1], key[0]))
            print(f"hold correlation: {label}, {len(total)} endpoints, flow over sign-off by at most "
                  f"{total[worst_key]:.3f} ns")

    # Margins: the largest optimistic difference of each mode over both corners, rounded up
    margins = {mode: ceil_step(max(max(largest[(mode, corner)][0] for corner in CORNERS), 0.0))
               for mode in arguments.modes}

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.output, "w") as report:
        report.write(f"Hold slack, flow's extraction ({arguments.stage}) minus sign-off's, in ns; "
                     f"positive where the flow reads hold better\n\n")
        head = ("mode", "corner", "endpoints", "flow worst", "sign-off worst", "median", "99%", "99.9%", "largest",
                f"largest, flow < {WINDOW_NS}", "over 0.05", "over 0.10", "fill", "parasitics", "rest")
        report.write("\t".join(head) + "\n")
        for row in rows:
            report.write("\t".join([row["mode"], row["corner"], str(row["endpoints"])] + [
                f"{row[name]:.3f}" for name in ("flow_worst", "signoff_worst", "median", "p99", "p999", "max")] + [
                f"{row['near_max']:.3f} of {row['near_count']}" if row["near_count"] else "none", str(row["over_005"]), str(row["over_010"]),
                f"{row['fill_max']:.3f}", f"{row['extraction_max']:.3f}",
                f"{row['rest_median']:.3f} to {row['rest_max']:.3f}"]) + "\n")
        report.write("\nLargest optimistic difference of each mode and corner\n")
        for (mode, corner), (value, (endpoint, role), flow_slack, signoff_slack) in largest.items():
            report.write(f"{mode} {corner}: {value:.3f} at {endpoint} ({role}), flow {flow_slack:.3f}, "
                         f"sign-off {signoff_slack:.3f}\n")
        report.write("\n")
        for mode, margin in margins.items():
            report.write(f"hold margin {mode} {margin:.2f} ns\n")
        for mode, setting in settings.items():
            if mode in margins:
                report.write(f"measured layout's margin {mode} {setting:.2f} ns, short of the measured margin by "
                             f"{margins[mode] - setting:.2f} ns\n")

    with open(arguments.output.with_suffix(".tsv"), "w") as table:
        table.write("mode\tcorner\tdifference\tflow\tsignoff\trole\tendpoint\n")
        for mode, corner, value, flow_slack, signoff_slack, role, endpoint in sorted(
                differences, key=lambda row: -row[2]):
            table.write(f"{mode}\t{corner}\t{value:.6f}\t{flow_slack:.6f}\t{signoff_slack:.6f}\t{role}\t{endpoint}\n")

    print(arguments.output.read_text(), end="")
    print(f"hold correlation: wrote {arguments.output} and {arguments.output.with_suffix('.tsv')}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"hold correlation: FAIL, {error}")
        sys.exit(1)
