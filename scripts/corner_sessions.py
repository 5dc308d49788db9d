"""Timing sessions in OpenROAD, one a corner, side by side."""

import csv
import os
import subprocess
from pathlib import Path

STAGES = ("final", "8_route", "7_cts", "6_place")
TREE_STAGES = ("final", "8_route", "7_cts")


class SessionError(Exception):
    pass


def choose_stage(layout_dir, stages=STAGES, stage=None):
    """The given stage, or the latest one of the list whose DEF exists."""
    for name in [stage] if stage else stages:
        if (Path(layout_dir) / f"{name}.def").exists():
            return name
    raise SessionError(f"no DEF of {', '.join([stage] if stage else stages)} in {layout_dir}")


def parasitics(layout_dir, stage, corner):
    """The parasitics of a final layout extracted for one corner, else none, for an estimate from the placement."""
    if stage != "final":
        return ""
    design = Path(layout_dir).resolve().parent.name
    spef = Path(layout_dir) / f"{design}_{corner}.spef"
    if not spef.exists():
        raise SessionError(f"no {spef}; the layout's timing views extract each corner")
    return str(spef)


def run(script, jobs, timeout):
    """Run each job {name, environment, output} and return the rows of its CSV output by name."""
    sessions = {}
    for job in jobs:
        output = Path(job["output"])
        output.unlink(missing_ok=True)
        log_path = output.with_suffix(".log")
        log = open(log_path, "w")
        command = ["openroad", "-no_splash", "-threads", "1", "-exit", str(script)]
        environment = dict(os.environ, OUTPUT=str(output), **job["environment"])
        sessions[job["name"]] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT),
                                 log, output, log_path)
        print(f"timing {job['name']}, log in {log_path}", flush=True)
    rows = {}
    failures = []
    for name, (session, log, output, log_path) in sessions.items():
        try:
            code = session.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            session.kill()
            session.wait()
            code = f"a time-out after {timeout} s"
        log.close()
        if code != 0 or not output.exists():
            tail = log_path.read_text().splitlines()[-3:]
            failures.append(f"{name} ended with {code}: " + " | ".join(tail))
            continue
        with open(output) as file:
            rows[name] = list(csv.DictReader(file))
        print(f"timing {name} done, {len(rows[name])} rows", flush=True)
    if failures:
        raise SessionError("; ".join(failures))
    return rows


def unmatched_parasitics(log_path):
    """A note on the nets and pins of the parasitics that a session could not attach, or nothing."""
    text = Path(log_path).read_text().splitlines()
    notes = []
    for code, what in (("STA-1650", "nets"), ("STA-1652", "pins")):
        lines = [line for line in text if code in line]
        if lines:
            count = f"at least {len(lines) - 1}" if "message limit" in lines[-1] else str(len(lines))
            notes.append(f"{count} {what} of the parasitics file were not found in the design, for example: "
                         + lines[0].split("] ", 1)[-1])
    return " ".join(notes)


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]
