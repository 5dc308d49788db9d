#!/usr/bin/env python3
"""Hand-off netlists read back with their constraints, and their port slacks against the flow's constraints."""

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

import timer_sessions
from timer_sessions import SessionError

LEVELS = ("vrs_slice", "lualaba_vrs")
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
NETLISTS = {"plain": "{level}.v", "power": "{level}_power.v"}
KIT = "ihp-sg13g2/libs.ref"
CORNER_CELLS = {"slow": "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                "typ": "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                "fast": "sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"}
CORNER_SRAM = {"slow": "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
               "typ": "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
               "fast": "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"}
SUPPLY_PINS = ("VDD", "VSS", "VDD!", "VSS!", "VDDARRAY!")

# The flow's constraints count each budget from the one register nearest the mean clock arrival, the hand-off's
# from the mean itself. In the release 1.0 layouts the two differ by at most 6.2 ps at a port.
SLACK_TOLERANCE = 0.010
UNCONSTRAINED = 1e20


def read_back(level, mode, kind, views_dir, constraints_dir, work_dir, timeout):
    """Problems and notes of one netlist read with one mode's constraints."""
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / KIT
    libraries = [str(kit / CORNER_CELLS["slow"]),
                 str(kit / CORNER_SRAM["slow"]) if level == "vrs_slice"
                 else str(views_dir / "vrs_slice" / f"vrs_slice_{mode}_slow.lib")]
    netlist = views_dir / level / NETLISTS[kind].format(level=level)
    sdc = constraints_dir / f"{level}_{mode}.sdc"
    for path in libraries + [netlist, sdc]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            return [f"cannot run, missing or empty {path}"], []
    name = f"{level}_{mode}_{kind}"
    output = work_dir / f"{name}.txt"
    log = work_dir / f"{name}.log"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, LIBERTY_FILES=" ".join(libraries), NETLIST=str(netlist), DESIGN=level,
                       SDC_FILE=str(sdc), OUTPUT=str(output), PORT_PATHS="0", ENDPOINTS="1", CORNER="slow")
    script = Path(__file__).resolve().parent / "view_timing.tcl"
    with open(log, "w") as file:
        try:
            code = subprocess.run(["sta", "-no_init", "-exit", str(script)], env=environment, stdout=file,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return [f"cannot run, the timer ran past {timeout} s, log in {log}"], []
    if code != 0 or not output.exists():
        return [f"cannot run, the timer ended with {code}, log in {log}"], []

    # Warnings of the reader and the constraints, except the supply pins that the cells' timing views leave out
    problems, notes = [], []
    supply_warnings = 0
    for line in log.read_text().splitlines():
        if not re.match(r"(Warning|Error)", line):
            continue
        supply = re.search(r"port (\S+) not found", line)
        if kind == "power" and line.startswith("Warning 201") and supply and supply.group(1) in SUPPLY_PINS:
            supply_warnings += 1
        else:
            problems.append(f"the timer says: {line.strip()}")
    if supply_warnings:
        notes.append(f"{supply_warnings} supply connections to cells whose timing views have no supply ports")

    # Endpoints without a clocked check must at least have a path delay. The supply ports of the netlist with
    # supplies are no signals, so the timer's listing of them is only noted.
    bounded = 0
    supply_ports = []
    for line in output.read_text().splitlines():
        words = line.split(maxsplit=1)
        if words[0] in ("clock", "unclocked_count"):
            continue
        if words[0] == "bounded":
            bounded += 1
        elif words[0] == "unconstrained" and kind == "power" and words[1] in SUPPLY_PINS:
            supply_ports.append(words[1])
        elif words[0] == "unconstrained":
            problems.append(f"unconstrained endpoint {words[1]}")
        elif words[0] == "unread_endpoint":
            problems.append(f"endpoint {words[1]} listed by the timer but not found again")
        else:
            problems.append(f"unread line: {line}")
    if supply_ports:
        notes.append(f"supply ports {' and '.join(supply_ports)} have no timing")
    if bounded:
        notes.append(f"{bounded} endpoints bounded only by set_max_delay from an input without a clock")
    return problems, notes


def slack_jobs(level, mode, corner, arguments, constraints_dir):
    """Two timer sessions of the routed netlist at one corner: the flow's constraints and the hand-off's."""
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / KIT
    libraries = [kit / CORNER_CELLS[corner]]
    if level == "vrs_slice":
        libraries.append(kit / CORNER_SRAM[corner])
    else:
        libraries.append(arguments.views_dir / "vrs_slice" / f"vrs_slice_{mode}_{corner}.lib")
    netlist = arguments.views_dir / level / f"{level}.v"
    spef = arguments.views_dir / level / f"{level}_{corner}.spef"
    sources = {"flow": arguments.flow_constraints_dir / f"{level}_{mode}.sdc",
               "handoff": constraints_dir / f"{level}_{mode}.sdc"}
    for path in libraries + [netlist, spef] + list(sources.values()):
        if not path.is_file() or path.stat().st_size == 0:
            raise SessionError(f"cannot run, missing or empty {path}")
    jobs = []
    for kind, sdc in sources.items():
        name = f"{level}_{mode}_{corner}_{kind}"
        jobs.append({"name": name, "log": arguments.work_dir / f"{name}_slacks.log",
                     "output": arguments.work_dir / f"{name}_slacks.csv",
                     "environment": {"LIBERTY_FILES": " ".join(str(path) for path in libraries),
                                     "NETLIST": str(netlist), "DESIGN": level, "SPEF_FILE": str(spef),
                                     "CORNER": corner, "SDC_FILE": str(sdc)}})
    return jobs


def slack(value):
    """A slack in ns, or None where no check reaches the port."""
    number = float(value)
    return None if math.isinf(number) or abs(number) > UNCONSTRAINED else number


def compare_slacks(flow_rows, handoff_rows, tolerance):
    """Problems, the number of checked slacks and the largest difference with its place."""
    flow = {row["port"]: row for row in flow_rows}
    handoff = {row["port"]: row for row in handoff_rows}
    problems = []
    for name in sorted(set(flow) ^ set(handoff)):
        problems.append(f"port {name} is listed with {'the flow' if name in flow else 'the hand-off'} SDC only")
    checked = 0
    largest = (0.0, "-")
    for name in sorted(set(flow) & set(handoff)):
        for check in ("setup", "hold"):
            ours, theirs = slack(handoff[name][check]), slack(flow[name][check])
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                problems.append(f"{check} of {name} is checked with the {'flow' if ours is None else 'hand-off'} "
                                f"SDC only")
                continue
            checked += 1
            difference = ours - theirs
            if abs(difference) > abs(largest[0]):
                largest = (difference, f"{check} at {name}")
            if abs(difference) > tolerance:
                problems.append(f"{check} slack of {name} is {ours:.3f} ns with the hand-off SDC and {theirs:.3f} ns "
                                f"with the flow's")
    if checked == 0:
        problems.append("cannot run, no port has a slack with either SDC")
    return problems, checked, largest


def report(where, problems, notes=()):
    for note in notes:
        print(f"{where}: note, {note}")
    for problem in problems[:100]:
        print(f"{where}: {problem}")
    if len(problems) > 100:
        print(f"{where}: {len(problems) - 100} more problems")
    print(f"{where}: {'FAIL' if problems else 'pass'}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views-dir", type=Path, default=Path("build/handoff"))
    parser.add_argument("--constraints-dir", type=Path, help="folder of the SDC files, by default each level's views")
    parser.add_argument("--flow-constraints-dir", type=Path, default=Path("flow/constraints"))
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--netlists", nargs="+", default=list(NETLISTS))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), help="corners of the port slacks")
    parser.add_argument("--tolerance", type=float, default=SLACK_TOLERANCE, help="largest slack difference in ns")
    parser.add_argument("--work-dir", type=Path, default=Path("build/handoff_work/checks"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    arguments.work_dir.mkdir(parents=True, exist_ok=True)

    # Read each netlist back with the constraints of each mode
    failures = 0
    runs = 0
    for level in arguments.levels:
        constraints_dir = arguments.constraints_dir or arguments.views_dir / level
        for mode in arguments.modes:
            for kind in arguments.netlists:
                where = f"netlists {level} {mode} {kind}"
                print(f"{where}: reading back", flush=True)
                problems, notes = read_back(level, mode, kind, arguments.views_dir, constraints_dir,
                                            arguments.work_dir, arguments.timeout)
                runs += 1
                report(where, problems, notes)
                failures += bool(problems)

    # Time the routed netlist at each corner with the flow's constraints and the hand-off's
    jobs = {}
    cases = []
    for level in arguments.levels:
        constraints_dir = arguments.constraints_dir or arguments.views_dir / level
        for mode in arguments.modes:
            for corner in arguments.corners:
                where = f"netlists {level} {mode} {corner} port slacks"
                try:
                    pair = slack_jobs(level, mode, corner, arguments, constraints_dir)
                except SessionError as error:
                    runs += 1
                    failures += 1
                    report(where, [str(error)])
                    continue
                jobs.update({job["name"]: job for job in pair})
                cases.append((where, pair[0]["name"], pair[1]["name"]))
    rows = {}
    try:
        rows = timer_sessions.run(list(jobs.values()), Path(__file__).resolve().parent / "port_slacks.tcl",
                                  arguments.jobs, arguments.timeout, "netlists")
    except SessionError as error:
        print(f"netlists: cannot run, {error}")
    for where, flow_name, handoff_name in cases:
        runs += 1
        if flow_name not in rows or handoff_name not in rows:
            failures += 1
            report(where, ["cannot run, a timer session failed"])
            continue
        problems, checked, largest = compare_slacks(rows[flow_name], rows[handoff_name], arguments.tolerance)
        print(f"{where}: {checked} slacks compared, largest difference {largest[0]:+.4f} ns ({largest[1]}), "
              f"tolerance {arguments.tolerance} ns")
        report(where, problems)
        failures += bool(problems)

    if failures:
        print(f"netlists: FAIL, {failures} of {runs} read-backs with problems")
        return 1
    print(f"netlists: PASS, {runs} read-backs with every endpoint constrained and the port slacks of the flow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
