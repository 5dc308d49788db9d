#!/usr/bin/env python3
"""Stand-alone hand-off constraints of a level, with the clock arrivals of its routed layout."""

import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

import timer_sessions
from timer_sessions import SessionError

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
CORNER_VARIABLE = "lualaba_vrs_corner"
KIT = "ihp-sg13g2/libs.ref"
KIT_CELLS = {"slow": "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             "typ": "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
             "fast": "sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"}
KIT_SRAM = {"slow": "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
            "typ": "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
            "fast": "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"}

SDC_SOURCE = re.compile(r"^\s*source\s+\S*signoff/sdc\.tcl\s*$")
ARRIVAL = re.compile(r"^\s*set (\w+) \[at_mean_arrival (\S+)\]\s*$")
ASSIGNMENT = re.compile(r"^\s*set (\w+) (\w+)\s*$")
CREATE = re.compile(r"^(\s*)create_clock -name (\S+) (.*?)\s*\[get_ports [^\]]+\]\s*$")
UNCERTAINTY = re.compile(r"^(\s*set_clock_uncertainty .*)\[get_clocks (\S+)\]\s*$")
DELAY = re.compile(r"^(\s*)set_(input|output)_delay \{\*\}\$(\w+) (.*)$")
PROPAGATE = ["if {[info exists ::clock_tree_built] && $::clock_tree_built} {",
             "  set_propagated_clock [all_clocks]",
             "}"]


class GenerateError(Exception):
    pass


def short_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def virtual_name(clock, side):
    """The name of a clock's virtual copy, with Tcl variables braced so that the suffix stays outside them."""
    return re.sub(r"\$(\w+)", r"${\1}", clock) + f"_{side}"


def real_clocks_of(clock, names):
    """The clocks among names that a clock as written in the constraints stands for, a Tcl variable matching any text."""
    pattern = re.compile("".join(".+" if part.startswith("$") else re.escape(part)
                                 for part in re.split(r"(\$\w+)", clock) if part) + "$")
    return [name for name in names if pattern.match(name)]


def clock_list(names):
    """A get_clocks argument for several names, some of which may hold Tcl variables."""
    if any("$" in name for name in names):
        return f"[list {' '.join(names)}]"
    return "{" + " ".join(names) + "}"


def arrival_jobs(level, mode, arguments):
    """One timer session a corner on the hand-off views of a level, with the flow's constraints of a mode."""
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / KIT
    views = arguments.views_dir / level
    jobs = []
    for corner in arguments.corners:
        libraries = [kit / KIT_CELLS[corner]]
        if level == "vrs_slice":
            libraries.append(kit / KIT_SRAM[corner])
        else:
            libraries.append(arguments.views_dir / "vrs_slice" / f"vrs_slice_{mode}_{corner}.lib")
        netlist = views / f"{level}.v"
        spef = views / f"{level}_{corner}.spef"
        sdc = arguments.constraints_dir / f"{level}_{mode}.sdc"
        for path in libraries + [netlist, spef, sdc]:
            if not path.is_file() or path.stat().st_size == 0:
                raise GenerateError(f"cannot run, missing or empty {path}")
        name = f"{level} {mode} {corner}"
        jobs.append({"name": name, "key": (level, mode, corner),
                     "log": arguments.work_dir / f"{level}_{mode}_{corner}_arrival.log",
                     "output": arguments.work_dir / f"{level}_{mode}_{corner}_arrival.csv",
                     "environment": {"LIBERTY_FILES": " ".join(str(path) for path in libraries),
                                     "NETLIST": str(netlist), "DESIGN": level, "SPEF_FILE": str(spef),
                                     "SDC_FILE": str(sdc)}})
    return jobs


def drop_heading(lines):
    while lines and lines[-1].lstrip().startswith("#"):
        lines.pop()


def drop_sdc_source_lines(lines):
    """Lines without the source line of sign-off's SDC procedures and clock lookups, and without a comment left heading nothing."""
    kept = []
    removed = False
    for line in lines:
        if SDC_SOURCE.match(line) or ARRIVAL.match(line):
            removed = True
            continue
        if removed and line.strip() == "":
            drop_heading(kept)
        removed = False
        kept.append(line)
    if removed:
        drop_heading(kept)
    text = "\n".join(kept)
    text = re.sub(r"\n{3,}", "\n\n", text).strip("\n")
    return text.split("\n")


def budget_clocks(mode_lines, common_lines):
    """The lookups of sign-off's SDC procedures, and {clock as written in create_clock: sides} of the port budgets."""
    lookups = {}
    values = {}
    for line in mode_lines + common_lines:
        match = ARRIVAL.match(line)
        if match:
            lookups[match.group(1)] = match.group(2)
        match = ASSIGNMENT.match(line)
        if match:
            values[match.group(1)] = match.group(2)
    used = {}
    for line in mode_lines + common_lines:
        match = DELAY.match(line)
        if not match:
            continue
        variable = match.group(3)
        if variable not in lookups:
            raise GenerateError(f"set_{match.group(2)}_delay uses ${variable}, which no at_mean_arrival sets")
        clock = lookups[variable]
        if clock.startswith("$") and clock[1:] in values:
            clock = values[clock[1:]]
        used.setdefault(clock, set()).add(delay_side(line))
    return lookups, used


def delay_side(line):
    """The arrival that a port delay counts from: late for a maximum delay, early for a minimum one."""
    flags = set(line.split())
    if ("-max" in flags) == ("-min" in flags):
        raise GenerateError(f"a port delay needs exactly one of -max and -min: {line.strip()}")
    return "late" if "-max" in flags else "early"


def rewrite_delays(lines, lookups):
    """Port delays against the virtual copies in place of the procedures' reference."""
    result = []
    for line in lines:
        match = DELAY.match(line)
        if match:
            indent, direction, variable, rest = match.groups()
            clock = virtual_name(lookups[variable], delay_side(line))
            line = f"{indent}set_{direction}_delay -clock {clock} -add_delay {rest}"
        result.append(line)
    return result


def arrival_table(level, mode, arrivals, used, corners):
    """The Tcl block with the measured arrivals and the corner selection."""
    lines = ["# Clock arrival",
             "# Port budgets count from the arrival of each clock at the register nearest its mean latency in the",
             "# routed block, late for the maximum delays and early for the minimum ones. The table holds those arrivals",
             "# in ns at each corner, under the derates of the common file. Two virtual copies of the clock carry them",
             "# as source latency.",
             "set clock_arrival {"]
    for corner in corners:
        measured = arrivals[(level, mode, corner)]
        budgeted = {name for clock in used for name in real_clocks_of(clock, measured)}
        lines.append(f"  {corner} {{")
        for clock in sorted(budgeted):
            early, late = measured[clock]
            lines.append(f"    {clock} {{early {early:.3f} late {late:.3f}}}")
        lines.append("  }")
    lines += ["}",
              f"if {{![info exists ::{CORNER_VARIABLE}] || ![dict exists $clock_arrival $::{CORNER_VARIABLE}]}} {{",
              f"  error \"set {CORNER_VARIABLE} to one of [dict keys $clock_arrival] before reading "
              f"[file tail [info script]]\"",
              "}",
              f"set clock_arrival [dict get $clock_arrival $::{CORNER_VARIABLE}]"]
    return lines


def rewrite_mode(mode_lines, used, real_clocks, table):
    """The mode file with virtual copies beside each budgeted clock and propagated clocks."""
    result = []
    defined = set()
    index = 0
    while index < len(mode_lines):
        line = mode_lines[index]
        if [text.strip() for text in mode_lines[index:index + 3]] == [text.strip() for text in PROPAGATE]:
            if result and result[-1].lstrip().startswith("#"):
                result.pop()
            indent = line[:len(line) - len(line.lstrip())]
            result.append(f"{indent}# The clock trees are built, so the clocks are propagated. "
                          f"Their virtual copies stay ideal.")
            result.append(f"{indent}set_propagated_clock [get_clocks {{{' '.join(real_clocks)}}}]")
            index += 3
            continue
        index += 1
        create = CREATE.match(line)
        uncertainty = UNCERTAINTY.match(line)
        if create and create.group(2) in used:
            indent, clock, options = create.groups()
            result.append(line)
            for side in sorted(used[clock], reverse=True):
                result.append(f"{indent}create_clock -name {virtual_name(clock, side)} {options}")
                result.append(f"{indent}set_clock_latency -source [dict get $clock_arrival {clock} {side}] "
                              f"[get_clocks {virtual_name(clock, side)}]")
            defined.add(clock)
        elif uncertainty and uncertainty.group(2) in used:
            head, clock = uncertainty.groups()
            names = [clock] + [virtual_name(clock, side) for side in sorted(used[clock], reverse=True)]
            result.append(f"{head}[get_clocks {clock_list(names)}]")
        else:
            result.append(line)
    missing = set(used) - defined
    if missing:
        raise GenerateError(f"no create_clock on a port for {', '.join(sorted(missing))}")

    # Put the arrival table after the title
    title_end = next((number for number, line in enumerate(result) if not line.startswith("#")), len(result))
    return result[:title_end] + [""] + table + result[title_end:]


def check_text(name, lines):
    text = "\n".join(lines)
    for word in ("at_mean_arrival", "signoff", "clock_tree_built", "{*}$"):
        if word in text:
            raise GenerateError(f"{name} still holds {word}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="+", default=["vrs_slice", "lualaba_vrs"])
    parser.add_argument("--views-dir", type=Path, default=Path("build/handoff"))
    parser.add_argument("--constraints-dir", type=Path, default=Path("flow/constraints"))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--work-dir", type=Path, default=Path("build/handoff_work/sdc"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    arguments.work_dir.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).resolve().parent / "clock_arrival.tcl"

    try:
        # Measure every level, mode and corner
        jobs = [job for level in arguments.levels for mode in MODES for job in arrival_jobs(level, mode, arguments)]
        rows = timer_sessions.run(jobs, script, arguments.jobs, arguments.timeout, "handoff sdc")
        arrivals = {job["key"]: {row["clock"]: (float(row["early"]), float(row["late"])) for row in rows[job["name"]]}
                    for job in jobs}

        for level in arguments.levels:
            views = arguments.views_dir / level
            netlist = views / f"{level}.v"
            parasitics = [views / f"{level}_{corner}.spef" for corner in arguments.corners]
            common_source = arguments.constraints_dir / f"{level}_common.sdc"
            common_lines = common_source.read_text().splitlines()
            outputs = {}
            common_users = {}
            for mode in MODES:
                source = arguments.constraints_dir / f"{level}_{mode}.sdc"
                mode_lines = source.read_text().splitlines()
                lookups, used = budget_clocks(mode_lines, common_lines)
                for clock in used:
                    for corner in arguments.corners:
                        if not real_clocks_of(clock, arrivals[(level, mode, corner)]):
                            raise GenerateError(f"{level} {mode}: no arrival of {clock} at {corner}")
                real_clocks = sorted(arrivals[(level, mode, arguments.corners[0])])
                table = arrival_table(level, mode, arrivals, used, arguments.corners)
                body = rewrite_mode(rewrite_delays(drop_sdc_source_lines(mode_lines), lookups), used,
                                    real_clocks, table)
                measured = ", ".join(f"{path.name} {short_hash(path)}" for path in parasitics)
                header = [f"# Generated by scripts/handoff_sdc.py from {source} and the routed {netlist.name} "
                          f"(sha256 {short_hash(netlist)})",
                          f"# Clock arrivals measured with the parasitics {measured}"]
                outputs[views / f"{level}_{mode}.sdc"] = header + body
                common_users[mode] = lookups

            # The common file serves both modes, and its own lookups are the same in each
            common_body = rewrite_delays(drop_sdc_source_lines(common_lines), common_users[MODES[0]])
            outputs[views / f"{level}_common.sdc"] = \
                [f"# Generated by scripts/handoff_sdc.py from {common_source}"] + common_body

            for path, lines in outputs.items():
                check_text(path.name, lines)
                path.write_text("\n".join(lines) + "\n")
                print(f"handoff sdc: wrote {path}", flush=True)
    except (GenerateError, SessionError, OSError, ValueError, KeyError) as error:
        print(f"handoff sdc: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
