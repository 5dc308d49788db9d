#!/usr/bin/env python3
"""Setup and hold of the whole block, with the four slices timed flat inside the top, in every mode and corner."""

import argparse
import math
import os
import subprocess
import sys
import time
from pathlib import Path

import corner_sessions

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
FIELDS = ("mode", "corner", "setup_slack", "hold_slack", "setup_violations", "hold_violations", "start", "end",
          "unannotated", "unloaded", "drivers", "gates", "gating_setup_slack", "gating_hold_slack", "gating_setup_end")
PARASITICS_NOTE = ("Each level's parasitics are extracted for each corner with the kit's RC rules, maximum at the slow "
                   "corner and minimum at the fast one. The slice's file of a corner is read once for each of "
                   "u_slice0 to u_slice3.")


def parse_result(path):
    """The figures of one session, checked for completeness and sense."""
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    missing = [field for field in FIELDS if field not in values]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    for field in ("setup_slack", "hold_slack", "gating_setup_slack", "gating_hold_slack"):
        number = float(values[field])
        # A slack of about 1e30 means that no path was timed at all.
        if not math.isfinite(number) or abs(number) > 1e6:
            raise ValueError(f"{field} of {values[field]} in {path}: no path was timed")
        values[field] = number
    for field in ("setup_violations", "hold_violations", "unannotated", "unloaded", "drivers", "gates"):
        values[field] = int(values[field])
    return values


def start(script, mode, corner, arguments):
    """One session of its own for a mode and a corner."""
    name = f"{mode}_{corner}"
    result = arguments.out_dir / f"{name}.txt"
    result.unlink(missing_ok=True)
    log_path = arguments.out_dir / f"{name}.log"
    environment = dict(os.environ, MODE=mode, CORNER=corner, TOP_LAYOUT_DIR=str(arguments.top_layout_dir.resolve()),
                       SLICE_LAYOUT_DIR=str(arguments.slice_layout_dir.resolve()),
                       CONSTRAINTS_DIR=str(arguments.constraints_dir.resolve()), RESULT=str(result.resolve()))
    log = open(log_path, "w")
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    print(f"flat: {mode} at {corner} started, log in {log_path}", flush=True)
    return {"mode": mode, "corner": corner, "process": process, "log": log, "log_path": log_path, "result": result,
            "began": time.monotonic()}


def finish(session, timeout):
    """The session's figures, or the reason why it gave none."""
    try:
        code = session["process"].wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        session["process"].kill()
        session["process"].wait()
        code = f"a time-out after {timeout} s"
    session["log"].close()
    seconds = time.monotonic() - session["began"]
    label = f"{session['mode']} at {session['corner']}"
    if code != 0 or not session["result"].exists():
        lines = session["log_path"].read_text().splitlines()
        reason = next((line for line in reversed(lines) if "cannot run" in line), " | ".join(lines[-3:]))
        print(f"flat: {label} ended with {code} after {seconds:.0f} s: {reason}", flush=True)
        return None, reason
    try:
        values = parse_result(session["result"])
    except ValueError as error:
        print(f"flat: {label} gave no usable figures: {error}", flush=True)
        return None, str(error)
    print(f"flat: {label} done in {seconds:.0f} s, setup {values['setup_slack']:.3f} ns, "
          f"hold {values['hold_slack']:.3f} ns", flush=True)
    return values, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build-dir", type=Path, default=Path("build"))
    parser.add_argument("--top-layout-dir", type=Path, help="routed top, by default BUILD_DIR/lualaba_vrs/layout")
    parser.add_argument("--slice-layout-dir", type=Path, help="routed slice, by default BUILD_DIR/vrs_slice/layout")
    parser.add_argument("--constraints-dir", type=Path, default=Path("flow/constraints"))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--out-dir", type=Path, default=Path("build/flat"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.top_layout_dir = arguments.top_layout_dir or arguments.build_dir / "lualaba_vrs/layout"
    arguments.slice_layout_dir = arguments.slice_layout_dir or arguments.build_dir / "vrs_slice/layout"
    script = Path(__file__).resolve().parent / "flat_timing.tcl"
    arguments.out_dir.mkdir(parents=True, exist_ok=True)
    report_path = arguments.out_dir / "flat_timing_report.txt"
    report_path.unlink(missing_ok=True)

    # Run the sessions, a few at a time
    pending = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    running = []
    outcomes = {}
    while pending or running:
        while pending and len(running) < arguments.jobs:
            running.append(start(script, *pending.pop(0), arguments))
        session = running.pop(0)
        outcomes[(session["mode"], session["corner"])] = finish(session, arguments.timeout)

    # Judge each mode and corner
    header = ("Mode", "Corner", "Setup WNS (ns)", "Hold WNS (ns)", "Violating endpoints (setup/hold)",
              "Gating setup/hold (ns)", "Worst setup path", "Verdict")
    rows = []
    notes = []
    failures = 0
    for mode in arguments.modes:
        for corner in arguments.corners:
            values, reason = outcomes[(mode, corner)]
            if values is None:
                rows.append((mode, corner, "-", "-", "-", "-", "-", "CANNOT RUN"))
                notes.append(f"{mode} at {corner} could not run: {reason}")
                failures += 1
                continue
            negative = min(values["setup_slack"], values["hold_slack"], values["gating_setup_slack"],
                           values["gating_hold_slack"]) < 0
            counted = values["setup_violations"] + values["hold_violations"] > 0
            verdict = "FAIL" if negative or counted else "PASS"
            failures += verdict != "PASS"
            rows.append((mode, corner, f"{values['setup_slack']:.3f}", f"{values['hold_slack']:.3f}",
                         f"{values['setup_violations']}/{values['hold_violations']}",
                         f"{values['gating_setup_slack']:.3f}/{values['gating_hold_slack']:.3f}",
                         f"{values['start']} to {values['end']}", verdict))
            notes.append(f"{mode} at {corner}: {values['drivers']} driver pins, {values['unannotated']} with loads "
                         f"but without parasitics, {values['unloaded']} without loads; {values['gates']} clock "
                         f"gates, worst gating setup at {values['gating_setup_end']}.")

    # Write the table and the notes on parasitics
    lines = ["Flat timing of lualaba_vrs", "",
             f"Layouts: top {arguments.top_layout_dir}, slice {arguments.slice_layout_dir}.", ""]
    lines += corner_sessions.table(header, rows)
    lines += ["", PARASITICS_NOTE, ""] + notes
    report_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"flat: {'FAIL' if failures else 'PASS'}, {failures} of {len(rows)} failed, table in {report_path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
