#!/usr/bin/env python3
"""Gray pointer buses of the lane buffers: worst delay and bit-to-bit spread at the slow and fast corners."""

import argparse
import math
import re
import sys
from pathlib import Path

import corner_sessions
from corner_sessions import SessionError

CORNERS = ("slow", "fast")
DIRECTIONS = {"write": "rx to core", "read": "core to rx"}


def expected_buses(root):
    """Lanes from the package and pointer widths from the buffer's declarations."""
    package = (root / "rtl/vrs_pkg.sv").read_text()
    buffer = (root / "rtl/vrs_elastic_buffer.sv").read_text()
    top = (root / "rtl/lualaba_vrs.sv").read_text()
    lanes = re.search(r"localparam int LANES\s*=\s*(\d+);", package)
    if lanes is None:
        raise SessionError("no LANES in rtl/vrs_pkg.sv")
    if not re.search(r"g_lane.*?vrs_elastic_buffer\s+u_buffer", top, re.S):
        raise SessionError("no vrs_elastic_buffer u_buffer under g_lane in rtl/lualaba_vrs.sv")
    buses = {}
    for direction in DIRECTIONS:
        width = re.search(rf"logic\s*\[(\d+):0\]\s+{direction}_gray\s*;", buffer)
        if width is None:
            raise SessionError(f"no {direction}_gray register in rtl/vrs_elastic_buffer.sv")
        for lane in range(int(lanes.group(1))):
            buses[(lane, direction)] = int(width.group(1)) + 1
    return buses


def check_bits(buses, rows):
    """Group the bits by bus and hold each to its launch register and clocks."""
    found = {corner: {} for corner in CORNERS}
    problems = []
    for corner in CORNERS:
        for row in rows[corner]:
            lane, direction, bit = int(row["lane"]), row["direction"], int(row["bit"])
            domain = f"rx_clk{lane}"
            launch_clock, capture_clock = (domain, "core_clk") if direction == "write" else ("core_clk", domain)
            expected_launch = f"g_lane[{lane}].u_buffer.{direction}_gray[{bit}]"
            if not row["launch"].startswith(expected_launch):
                problems.append(f"lane {lane} {direction} bit {bit} at {corner}: launched by {row['launch']}")
            if (row["launch_clock"], row["capture_clock"]) != (launch_clock, capture_clock):
                problems.append(f"lane {lane} {direction} bit {bit} at {corner}: clocks {row['launch_clock']} "
                                f"to {row['capture_clock']}, expected {launch_clock} to {capture_clock}")
            delay, arrival = float(row["delay"]), float(row["arrival"])
            if not (math.isfinite(delay) and math.isfinite(arrival)):
                problems.append(f"lane {lane} {direction} bit {bit} at {corner}: no arrival at the synchronizer")
                continue
            found[corner].setdefault((lane, direction), {})[bit] = (delay, arrival)
    for bus, width in buses.items():
        for corner in CORNERS:
            bits = sorted(found[corner].get(bus, {}))
            if bits != list(range(width)):
                problems.append(f"lane {bus[0]} {bus[1]} at {corner}: bits {bits}, expected 0 to {width - 1}")
    for bus in sorted(set(found["slow"]) - set(buses)):
        problems.append(f"lane {bus[0]} {bus[1]}: not an expected bus")
    return found, problems


def bus_figures(found, bus, width):
    """Worst delay at each corner, then spread at each corner, or None for a missing bit."""
    figures = []
    for index in (0, 1):
        for corner in CORNERS:
            values = [found[corner].get(bus, {}).get(bit, (None, None))[index] for bit in range(width)]
            if None in values:
                figures.append(None)
            else:
                figures.append(max(values) if index == 0 else max(values) - min(values))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout-dir", type=Path, default=Path("build/lualaba_vrs/layout"))
    parser.add_argument("--slice-layout-dir", type=Path, default=Path("build/vrs_slice/layout"))
    parser.add_argument("--stage", help="stage to read, by default the latest with a DEF")
    parser.add_argument("--def", dest="def_file", type=Path, help="DEF to read in place of the stage's own")
    parser.add_argument("--delay-limit", type=float, default=3.5)
    parser.add_argument("--spread-limit", type=float, default=0.8)
    parser.add_argument("--out-dir", type=Path, default=Path("build/checks/gray"))
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    arguments.out_dir.mkdir(parents=True, exist_ok=True)

    # Measure every pointer bit at both corners
    try:
        buses = expected_buses(root)
        print(f"gray: {len(buses)} buses expected, {len(buses) // 2} lanes in both directions", flush=True)
        stage = corner_sessions.choose_stage(arguments.layout_dir, stage=arguments.stage)
        def_file = arguments.def_file or arguments.layout_dir / f"{stage}.def"
        if not def_file.exists():
            raise SessionError(f"no {def_file}")
        spef_files = {corner: "" if arguments.def_file else corner_sessions.parasitics(arguments.layout_dir, stage, corner)
                      for corner in CORNERS}
        clocks = "propagated" if stage in corner_sessions.TREE_STAGES else "ideal"
        jobs = [{"name": corner, "output": arguments.out_dir / f"{corner}.csv",
                 "environment": {"CORNER": corner, "DEF_FILE": str(def_file), "SPEF_FILE": spef_files[corner],
                                 "CLOCKS": clocks, "SLICE_LAYOUT_DIR": str(arguments.slice_layout_dir)}}
                for corner in CORNERS]
        rows = corner_sessions.run(root / "scripts/gray_bus_timing.tcl", jobs, arguments.timeout)
        found, problems = check_bits(buses, rows)
    except (SessionError, OSError, ValueError, KeyError) as error:
        print(f"gray: FAIL, {error}")
        return 1

    # Tabulate each bus against its limits
    parasitics = (f"extracted for each corner ({', '.join(spef_files.values())})" if all(spef_files.values())
                  else "estimated from the placement")
    lines = [
        "Gray pointer buses",
        "",
        f"Layout: {def_file} (stage {stage}), parasitics {parasitics}, clocks {clocks}.",
        "Delay is the launch register's clock pin to the first synchronizer's D pin, without clock latency.",
        "Spread is the latest minus the earliest late arrival at the D pins of one bus, with launch clock latency"
        + (" (none with ideal clocks)." if clocks == "ideal" else "."),
        "",
    ]
    header = ("Lane", "Direction", "Bits", "Delay slow", "Delay fast", "Spread slow", "Spread fast", "Limits", "Verdict")
    table = []
    failures = 0
    for (lane, direction), width in sorted(buses.items()):
        figures = bus_figures(found, (lane, direction), width)
        if None in figures:
            verdict = "MISSING"
        elif max(figures[:2]) >= arguments.delay_limit or max(figures[2:]) >= arguments.spread_limit:
            verdict = "FAIL"
        else:
            verdict = "pass"
        failures += verdict != "pass"
        table.append((str(lane), DIRECTIONS[direction], str(width),
                      *("-" if value is None else f"{value:.3f}" for value in figures),
                      f"{arguments.delay_limit:.1f} / {arguments.spread_limit:.1f}", verdict))
    lines += corner_sessions.table(header, table) + [""]
    lines += [f"Problem: {problem}" for problem in problems]
    note = corner_sessions.unmatched_parasitics(arguments.out_dir / "slow.log")
    if note:
        lines.append(f"Note: {note}")

    report = arguments.out_dir / "gray_bus_report.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"gray: report in {report}")
    if failures or problems:
        print(f"gray: FAIL, {failures} of {len(buses)} buses over a limit or missing, {len(problems)} problems")
        return 1
    print(f"gray: PASS, all {len(buses)} buses under {arguments.delay_limit} ns and {arguments.spread_limit} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
