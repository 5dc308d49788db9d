#!/usr/bin/env python3
"""Hand-off netlists read back with their constraints: every endpoint constrained."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("vrs_slice", "lualaba_vrs")
MODES = ("func", "shift")
NETLISTS = {"plain": "{level}.v", "power": "{level}_power.v"}
KIT_CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
KIT_SRAM = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
SUPPLY_PINS = ("VDD", "VSS", "VDD!", "VSS!", "VDDARRAY!")


def read_back(level, mode, kind, views_dir, constraints_dir, work_dir, timeout):
    """Problems and notes of one netlist read with one mode's constraints."""
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    libraries = [f"{kit}/{KIT_CELLS}",
                 f"{kit}/{KIT_SRAM}" if level == "vrs_slice" else str(views_dir / "vrs_slice" / f"vrs_slice_{mode}_slow.lib")]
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
                       SDC_FILE=str(sdc), OUTPUT=str(output), PORT_PATHS="0", ENDPOINTS="1")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views-dir", type=Path, default=Path("build/handoff"))
    parser.add_argument("--constraints-dir", type=Path, help="folder of the SDC files, by default each level's views")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--netlists", nargs="+", default=list(NETLISTS))
    parser.add_argument("--work-dir", type=Path, default=Path("build/handoff_work/checks"))
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    arguments.work_dir.mkdir(parents=True, exist_ok=True)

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
                for note in notes:
                    print(f"{where}: note, {note}")
                for problem in problems[:100]:
                    print(f"{where}: {problem}")
                if len(problems) > 100:
                    print(f"{where}: {len(problems) - 100} more problems")
                print(f"{where}: {'FAIL' if problems else 'pass'}", flush=True)
                failures += bool(problems)
    if failures:
        print(f"netlists: FAIL, {failures} of {runs} read-backs with problems")
        return 1
    print(f"netlists: PASS, {runs} read-backs with every endpoint constrained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
