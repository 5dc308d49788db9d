#!/usr/bin/env python3
"""Clock insertion delay and skew of core_clk and the lane clocks, within each slice and across the block."""

import argparse
import csv
import math
import sys
from pathlib import Path

import corner_sessions
from corner_sessions import SessionError

CORNERS = ("slow", "fast")
SLICES = 4
LANES = 4


def latencies(rows, clock, kind):
    return {row["pin"]: float(row["latency"]) for row in rows if row["clock"] == clock and row["kind"] == kind}


def unknown_arrivals(rows):
    return [row["pin"] for row in rows if not math.isfinite(float(row["latency"]))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-layout-dir", type=Path, default=Path("build/vrs_slice/layout"))
    parser.add_argument("--top-layout-dir", type=Path, default=Path("build/lualaba_vrs/layout"))
    parser.add_argument("--core-insertion", type=float, default=5.1)
    parser.add_argument("--slice-skew", type=float, default=0.5)
    parser.add_argument("--block-skew", type=float, default=0.8)
    parser.add_argument("--lane-insertion", type=float, default=2.7)
    parser.add_argument("--lane-skew", type=float, default=0.5)
    parser.add_argument("--gate-buffer-levels", type=int, default=1)
    parser.add_argument("--gate-levels-held", nargs="+", default=["lualaba_vrs"])
    parser.add_argument("--gate", nargs="+", default=[], help="clock gates of the top to report one by one")
    parser.add_argument("--gate-lead-limit", type=float, help="latest lead of a named gate at any corner, in ns")
    parser.add_argument("--gate-slew-limit", type=float, default=0.150)
    parser.add_argument("--slew-corner", default="typ", help="corner at which a named gate's slew is held")
    parser.add_argument("--out-dir", type=Path, default=Path("build/checks/clock"))
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    arguments.out_dir.mkdir(parents=True, exist_ok=True)

    # Time every clock pin of both levels at both corners, once each level has its trees
    layouts = {"vrs_slice": arguments.slice_layout_dir, "lualaba_vrs": arguments.top_layout_dir}
    try:
        stages = {}
        for level, layout_dir in layouts.items():
            try:
                stages[level] = corner_sessions.choose_stage(layout_dir, corner_sessions.TREE_STAGES)
            except SessionError:
                raise SessionError(f"cannot run, {level} has no clock tree yet "
                                   f"(no {', '.join(corner_sessions.TREE_STAGES)} DEF in {layout_dir})")
            print(f"clock: {level} from stage {stages[level]}", flush=True)
        rows = {}
        for level, layout_dir in layouts.items():
            jobs = [{"name": f"{level} {corner}", "output": arguments.out_dir / f"{level}_{corner}.csv",
                     "environment": {"DESIGN": level, "CORNER": corner,
                                     "DEF_FILE": str(layout_dir / f"{stages[level]}.def"),
                                     "SPEF_FILE": corner_sessions.parasitics(layout_dir, stages[level], corner),
                                     "SLICE_LAYOUT_DIR": str(arguments.slice_layout_dir)}}
                    for corner in CORNERS]
            if level == "lualaba_vrs" and arguments.gate and arguments.slew_corner not in CORNERS:
                jobs.append({"name": f"{level} {arguments.slew_corner}",
                             "output": arguments.out_dir / f"{level}_{arguments.slew_corner}.csv",
                             "environment": dict(jobs[0]["environment"], CORNER=arguments.slew_corner,
                                                 SPEF_FILE=corner_sessions.parasitics(
                                                     layout_dir, stages[level], arguments.slew_corner))})
            rows.update(corner_sessions.run(root / "scripts/clock_tree_timing.tcl", jobs, arguments.timeout))
    except (SessionError, OSError, ValueError, KeyError) as error:
        print(f"clock: FAIL, {error}")
        return 1

    # Read each level's clock gates, with the arrivals at the registers behind them
    gate_rows = {}
    gate_corners = list(CORNERS) + ([arguments.slew_corner] if arguments.gate and arguments.slew_corner not in CORNERS
                                    else [])
    try:
        for level in layouts:
            for corner in CORNERS if level == "vrs_slice" else gate_corners:
                with open(arguments.out_dir / f"{level}_{corner}_gates.csv") as file:
                    gate_rows[(level, corner)] = list(csv.DictReader(file))
    except (OSError, KeyError) as error:
        print(f"clock: FAIL, the clock gate table cannot be read: {error}")
        return 1

    # Gather the figures of each scope at each corner
    # A slice register's arrival in the block is the top's arrival at that slice's clock pin plus its own latency.
    figures = {}
    problems = []
    for corner in CORNERS:
        slice_rows = rows[f"vrs_slice {corner}"]
        top_rows = rows[f"lualaba_vrs {corner}"]
        for level, level_rows in (("vrs_slice", slice_rows), ("lualaba_vrs", top_rows)):
            unknown = unknown_arrivals(level_rows)
            if unknown:
                problems.append(f"{len(unknown)} clock pins of {level} without an arrival at {corner}, "
                                f"for example {unknown[0]}")
        slice_registers = list(latencies(slice_rows, "core_clk", "register").values())
        top_registers = list(latencies(top_rows, "core_clk", "register").values())
        slice_pins = latencies(top_rows, "core_clk", "block")
        if not slice_registers or not top_registers:
            problems.append(f"no core_clk registers at {corner}")
            continue
        if len(slice_pins) != SLICES:
            problems.append(f"{len(slice_pins)} slice clock pins at {corner}, expected {SLICES}")
        figures[("core_clk", "slice alone", corner)] = slice_registers
        figures[("core_clk", "top registers", corner)] = top_registers
        block = list(top_registers)
        for pin, arrival in sorted(slice_pins.items()):
            instance = pin.split("/")[0]
            figures[("core_clk", instance, corner)] = [arrival + latency for latency in slice_registers]
            block += figures[("core_clk", instance, corner)]
        figures[("core_clk", "whole block", corner)] = block
        srams = list(latencies(slice_rows, "core_clk", "macro").values())
        if srams:
            figures[("sram", "slice alone", corner)] = srams
        for lane in range(LANES):
            lane_registers = list(latencies(top_rows, f"rx_clk{lane}", "register").values())
            if not lane_registers:
                problems.append(f"no rx_clk{lane} registers at {corner}")
                continue
            figures[(f"rx_clk{lane}", f"lane {lane}", corner)] = lane_registers

    # Hold each scope to its limits
    scopes = [("core_clk", "slice alone", arguments.core_insertion, arguments.slice_skew)]
    scopes += [("core_clk", f"u_slice{index}", arguments.core_insertion, arguments.slice_skew) for index in range(SLICES)]
    scopes += [("core_clk", "top registers", arguments.core_insertion, None),
               ("core_clk", "whole block", arguments.core_insertion, arguments.block_skew)]
    scopes += [(f"rx_clk{lane}", f"lane {lane}", arguments.lane_insertion, arguments.lane_skew) for lane in range(LANES)]
    header = ("Clock", "Scope", "Sinks", "Insertion slow", "Insertion fast", "Skew slow", "Skew fast", "Limits",
              "Verdict")
    table = []
    failures = 0
    for clock, scope, insertion_limit, skew_limit in scopes:
        values = [figures.get((clock, scope, corner)) for corner in CORNERS]
        if None in values:
            table.append((clock, scope, "-", "-", "-", "-", "-", "-", "MISSING"))
            failures += 1
            continue
        insertions = [max(value) for value in values]
        skews = [max(value) - min(value) for value in values]
        over = max(insertions) >= insertion_limit or (skew_limit is not None and max(skews) >= skew_limit)
        failures += over
        limits = f"{insertion_limit:.1f} / " + ("-" if skew_limit is None else f"{skew_limit:.1f}")
        table.append((clock, scope, str(len(values[0])), *(f"{value:.3f}" for value in insertions + skews), limits,
                      "FAIL" if over else "pass"))

    lines = [
        "Clock insertion and skew",
        "",
        f"Slice: {arguments.slice_layout_dir}/{stages['vrs_slice']}.def, top: "
        f"{arguments.top_layout_dir}/{stages['lualaba_vrs']}.def, clocks propagated, functional mode.",
        "Insertion is the latest late arrival of the rising edge at a register clock pin, from the clock port.",
        "Skew is the latest minus the earliest of those arrivals in one scope. SRAM clock pins are left out,",
        "because each is tapped early on purpose. A slice register in the block adds the top's arrival at its",
        "slice's clock pin to its latency in the slice, so the slice's clock input slew is the one of its own run.",
    ]
    for level, layout_dir in layouts.items():
        spef_files = [corner_sessions.parasitics(layout_dir, stages[level], corner) for corner in CORNERS]
        lines.append(f"Parasitics of {level}: " + (f"extracted for each corner ({', '.join(spef_files)})."
                                                    if all(spef_files) else "estimated from the placement."))
    lines.append("")
    lines += corner_sessions.table(header, table) + [""]
    for corner in CORNERS:
        srams = figures.get(("sram", "slice alone", corner))
        registers = figures.get(("core_clk", "slice alone", corner))
        if srams and registers:
            lines.append(f"SRAM clock pins at {corner}: {min(srams):.3f} to {max(srams):.3f} ns, "
                         f"slice registers {min(registers):.3f} to {max(registers):.3f} ns.")

    # Count the gated sinks and each gate's lead over its registers
    gate_header = ("Level", "Corner", "Gates", "Spare gates", "Gated sinks", "Ungated sinks", "Buffer levels",
                   "Lead min", "Lead median", "Lead max", "Verdict")
    gate_table = []
    for level in layouts:
        for corner in CORNERS:
            # Leave out the spare groups' clock gates, which stand unconnected until a metal-only fix uses them
            gates = [gate for gate in gate_rows[(level, corner)] if not gate["gate"].startswith("spare_")]
            spares = len(gate_rows[(level, corner)]) - len(gates)
            registers = latencies(rows[f"{level} {corner}"], "core_clk", "register")
            for lane in range(LANES):
                registers.update(latencies(rows[f"{level} {corner}"], f"rx_clk{lane}", "register"))
            empty = [gate["gate"] for gate in gates if int(gate["sinks"]) == 0]
            if empty:
                problems.append(f"{len(empty)} clock gates of {level} clock no register at {corner}, "
                                f"for example {empty[0]}")
            clocked = [gate for gate in gates if int(gate["sinks"]) > 0]
            gated = sum(int(gate["sinks"]) for gate in clocked)
            levels = max((int(gate["levels"]) for gate in clocked), default=0)
            leads = [float(gate["earliest_sink"]) - float(gate["gate_arrival"]) for gate in clocked]
            leads += [float(gate["latest_sink"]) - float(gate["gate_arrival"]) for gate in clocked]
            held = level in arguments.gate_levels_held
            deep = [gate["gate"] for gate in clocked if held and int(gate["levels"]) > arguments.gate_buffer_levels]
            failures += bool(deep)
            if deep:
                problems.append(f"{len(deep)} clock gates of {level} have more than {arguments.gate_buffer_levels} "
                                f"buffer level behind them at {corner}, for example {deep[0]}")
            latest = sorted(float(gate["latest_sink"]) - float(gate["gate_arrival"]) for gate in clocked)
            gate_table.append((level, corner, str(len(gates)), str(spares), str(gated), str(len(registers) - gated),
                               str(levels), f"{min(leads):.3f}" if leads else "-",
                               f"{latest[len(latest) // 2]:.3f}" if latest else "-", f"{max(leads):.3f}" if leads else "-",
                               "FAIL" if deep or empty else "pass" if held else "not held"))
    lines += ["Clock gates: lead is a register's arrival minus its gate's clock arrival, over every register that",
              "the gate clocks; the median is taken over the gates, of each gate's latest register. The spare groups'",
              "gates clock nothing until a fix uses them and are counted apart. Gated sinks are the register clock pins behind a gate. Levels held to at most",
              f"{arguments.gate_buffer_levels} buffer level behind a gate: {', '.join(arguments.gate_levels_held)}. "
              "A level marked 'not held' keeps the tree builder's own branches behind its gates.", ""]
    lines += corner_sessions.table(gate_header, gate_table) + [""]

    # Report each named gate of the top with its leaves, lead and slowest clock slew
    if arguments.gate:
        named_header = ("Gate", "Corner", "Leaf buffers", "Levels", "Registers", "Lead min", "Lead max", "Slew max",
                        "Verdict")
        named_table = []
        for pattern in arguments.gate:
            for corner in gate_corners:
                matched = [gate for gate in gate_rows[("lualaba_vrs", corner)]
                           if gate["gate"] == pattern or gate["gate"].startswith(pattern + ".")]
                if not matched:
                    problems.append(f"no clock gate {pattern} in lualaba_vrs at {corner}")
                    named_table.append((pattern, corner, "-", "-", "-", "-", "-", "-", "MISSING"))
                    continue
                for gate in matched:
                    sinks = int(gate["sinks"])
                    leads = [float(gate[key]) - float(gate["gate_arrival"]) for key in ("earliest_sink", "latest_sink")]
                    slew = float(gate["slowest_slew"])
                    faults = []
                    if sinks == 0:
                        faults.append("clocks no register")
                    if int(gate["levels"]) > arguments.gate_buffer_levels:
                        faults.append(f"{gate['levels']} buffer levels")
                    if sinks and arguments.gate_lead_limit is not None and max(leads) > arguments.gate_lead_limit:
                        faults.append(f"lead {max(leads):.3f} ns over {arguments.gate_lead_limit:.3f} ns")
                    if int(gate["unannotated"]):
                        faults.append(f"{gate['unannotated']} nets of its tree without parasitics")
                    if corner == arguments.slew_corner and not slew <= arguments.gate_slew_limit:
                        faults.append(f"slew {slew * 1000:.0f} ps over {arguments.gate_slew_limit * 1000:.0f} ps")
                    for fault in faults:
                        problems.append(f"clock gate {gate['gate']} at {corner}: {fault}")
                    named_table.append((gate["gate"], corner, gate["buffers"], gate["levels"], gate["sinks"],
                                        *(f"{lead:.3f}" if sinks else "-" for lead in leads), f"{slew:.3f}",
                                        "FAIL" if faults else "pass"))
        lead_rule = ("no lead limit" if arguments.gate_lead_limit is None
                     else f"lead at most {arguments.gate_lead_limit:.3f} ns at every corner")
        lines += [f"Named clock gates: {lead_rule}, slew at the gate's output, leaf buffers and registers at most "
                  f"{arguments.gate_slew_limit * 1000:.0f} ps at the {arguments.slew_corner} corner, at most "
                  f"{arguments.gate_buffer_levels} buffer level.", ""]
        lines += corner_sessions.table(named_header, named_table) + [""]
    lines += [f"Problem: {problem}" for problem in problems]
    for level in layouts:
        note = corner_sessions.unmatched_parasitics(arguments.out_dir / f"{level}_slow.log")
        if note:
            lines.append(f"Note on {level}: {note}")

    report = arguments.out_dir / "clock_tree_report.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock: report in {report}")
    if failures or problems:
        print(f"clock: FAIL, {failures} scopes or gate groups over a limit or missing, {len(problems)} problems")
        return 1
    print(f"clock: PASS, all {len(scopes)} scopes within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
