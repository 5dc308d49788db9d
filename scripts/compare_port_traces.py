#!/usr/bin/env python3
# Port trace comparison

import argparse
import os
import sys

CTRL_ADDRESS = "04"
FLUSH_BIT = 1
STREAMING_WINDOW = 2000
LANES = 4


def read_streams(path):
    """Split a trace into its clock streams, each a list of lines in time order."""
    streams = {}
    with open(path) as trace:
        for line in trace:
            line = line.rstrip("\n")
            streams.setdefault(line.split(" ", 1)[0], []).append(line)
    return streams


def edge_time(line):
    return int(line.split()[2])


def first_difference(reference, candidate, names):
    """Describe the earliest edge at which the two traces differ, or return None."""
    earliest = None
    for stream in sorted(set(reference) | set(candidate)):
        expected = reference.get(stream, [])
        found = candidate.get(stream, [])
        for index, (left, right) in enumerate(zip(expected, found)):
            if left != right:
                time = min(edge_time(left), edge_time(right))
                text = f"{stream} edge {index + 1}:\n    {names[0]}: {left}\n    {names[1]}: {right}"
                break
        else:
            if len(expected) == len(found):
                continue
            shorter = min(len(expected), len(found))
            longer = expected if len(expected) > shorter else found
            time = edge_time(longer[shorter])
            text = f"{stream} edge {shorter + 1}: {len(expected)} edges in {names[0]}, {len(found)} in {names[1]}"
        if earliest is None or time < earliest[0]:
            earliest = (time, text)
    return earliest[1] if earliest else None


def events(path):
    """Count the stimulus events that the comparison must include, from one trace in time order."""
    core_reset = False
    lane_reset = [False] * LANES
    last_beat = None
    core_edge = 0
    alone_core = 0
    alone_lanes = [0] * LANES
    flushes = 0
    ready_low = 0
    longest_ready_low = 0
    core_start = None
    lane_start = [None] * LANES

    with open(path) as trace:
        for line in trace:
            words = line.split()
            kind = words[0]
            if kind == "core":
                core_edge = int(words[1])
                reset = words[4] == "0"
                valid = words[6] == "1"
                ready = words[8] == "1"
                request = words[10] == "1"
                write = words[11] == "1"
                address = words[12]
                data = int(words[13], 16) if "x" not in words[13] else 0
                ack = words[14] == "1"

                # Core reset with every lane running and voxels streaming before it
                if reset and not core_reset:
                    streaming = last_beat is not None and core_edge - last_beat <= STREAMING_WINDOW
                    core_start = core_edge if streaming and not any(lane_reset) else None
                if not reset and core_reset and core_start is not None:
                    alone_core += 1
                core_reset = reset

                if valid and ready and not reset:
                    last_beat = core_edge

                # Lane resets must not meet a core reset
                if reset:
                    lane_start = [None] * LANES

                # Flush written to CTRL, counted at its acknowledge
                if request and write and address == CTRL_ADDRESS and (data >> FLUSH_BIT) & 1 and ack:
                    flushes += 1

                # Longest wait of a valid beat for vox_ready
                ready_low = ready_low + 1 if valid and not ready and not reset else 0
                longest_ready_low = max(longest_ready_low, ready_low)
            elif kind.startswith("lane"):
                lane = int(kind[4:])
                reset = words[3] == "0"
                if reset and not lane_reset[lane]:
                    core_start = None
                    streaming = last_beat is not None and core_edge - last_beat <= STREAMING_WINDOW
                    others = any(lane_reset[other] for other in range(LANES) if other != lane)
                    lane_start[lane] = core_edge if streaming and not core_reset and not others else None
                    for other in range(LANES):
                        if other != lane:
                            lane_start[other] = None
                if not reset and lane_reset[lane] and lane_start[lane] is not None:
                    alone_lanes[lane] += 1
                    lane_start[lane] = None
                lane_reset[lane] = reset
    return {
        "core_alone": alone_core,
        "lanes_alone": alone_lanes,
        "flushes": flushes,
        "ready_low": longest_ready_low,
    }


def bench_verdict(folder, name):
    log = os.path.join(folder, f"{name}.log")
    if not os.path.exists(log):
        return "missing"
    with open(log) as text:
        for line in text:
            if line.startswith("BENCH PASS"):
                return "PASS"
            if line.startswith("BENCH FAIL"):
                return "FAIL"
    return "none"


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of two builds, run by run")
    parser.add_argument("release", help="folder of the release build's traces")
    parser.add_argument("current", help="folder of the current build's traces")
    parser.add_argument("--min-ready-low", type=int, default=100,
                        help="cycles for which some run must hold vox_ready low under a valid beat")
    arguments = parser.parse_args()

    lists = []
    for folder in (arguments.release, arguments.current):
        runs_file = os.path.join(folder, "runs")
        if not os.path.exists(runs_file):
            print(f"port traces: FAIL, no list of runs in {folder}")
            return 1
        with open(runs_file) as text:
            lists.append(text.read().split())
    runs = lists[0]
    if lists[1] != runs:
        print("port traces: FAIL, the two builds ran different lists of runs")
        return 1

    names = [os.path.basename(os.path.normpath(folder)) for folder in (arguments.release, arguments.current)]
    failures = 0
    totals = {"core_alone": 0, "lanes_alone": [0] * LANES, "flushes": 0, "ready_low": 0}
    rows = []
    for name in runs:
        release_trace = os.path.join(arguments.release, f"{name}.trace")
        current_trace = os.path.join(arguments.current, f"{name}.trace")
        release_verdict = bench_verdict(arguments.release, name)
        current_verdict = bench_verdict(arguments.current, name)
        if not (os.path.exists(release_trace) and os.path.exists(current_trace)):
            print(f"port traces: {name}: a trace is missing")
            failures += 1
            rows.append((name, 0, "missing", release_verdict, current_verdict, None))
            continue
        reference = read_streams(release_trace)
        edges = sum(len(lines) for lines in reference.values())
        difference = first_difference(reference, read_streams(current_trace), names)
        if difference:
            print(f"port traces: {name} differs at {difference}")
        if release_verdict != "PASS":
            print(f"port traces: {name}: the release build's bench verdict is {release_verdict}, so it is no reference")
        if current_verdict != "PASS":
            print(f"port traces: {name}: the bench verdict of {names[1]} is {current_verdict}")
        run_events = events(release_trace)
        totals["core_alone"] += run_events["core_alone"]
        totals["lanes_alone"] = [a + b for a, b in zip(totals["lanes_alone"], run_events["lanes_alone"])]
        totals["flushes"] += run_events["flushes"]
        totals["ready_low"] = max(totals["ready_low"], run_events["ready_low"])
        result = "differs" if difference else "same"
        if difference or release_verdict != "PASS" or current_verdict != "PASS":
            failures += 1
        rows.append((name, edges, result, release_verdict, current_verdict, run_events))
        print(f"port traces: {name}: {edges} edges, {result}", flush=True)

    # Results by run
    print()
    print(f"{'run':16} {'edges':>8} {'traces':8} {names[0]:8} {names[1]:8} {'core':>5} {'lanes':>12} {'flush':>6} {'ready':>6}")
    for name, edges, result, release_verdict, current_verdict, run_events in rows:
        if run_events is None:
            print(f"{name:16} {'':>8} {result:8} {release_verdict:8} {current_verdict:8}")
            continue
        lanes = " ".join(str(count) for count in run_events["lanes_alone"])
        print(f"{name:16} {edges:8d} {result:8} {release_verdict:8} {current_verdict:8} {run_events['core_alone']:5d} "
              f"{lanes:>12} {run_events['flushes']:6d} {run_events['ready_low']:6d}")
    print("core: core resets with the lanes running, within "
          f"{STREAMING_WINDOW} cycles of a voxel beat; lanes: resets of each lane alone, likewise; flush: FLUSH "
          "writes; ready: longest vox_ready low under a valid beat, in cycles")

    # Stimulus that the runs must include
    missing = []
    if totals["core_alone"] == 0:
        missing.append("a core reset alone while voxels stream")
    for lane, count in enumerate(totals["lanes_alone"]):
        if count == 0:
            missing.append(f"a reset of lane {lane} alone while voxels stream")
    if totals["flushes"] == 0:
        missing.append("a flush")
    if totals["ready_low"] < arguments.min_ready_low:
        missing.append(f"vox_ready held low for {arguments.min_ready_low} cycles under a valid beat")
    for item in missing:
        print(f"port traces: the runs lack {item}")

    if failures or missing:
        print(f"port traces: FAIL, {failures} of {len(runs)} runs differ or failed")
        return 1
    print(f"port traces: PASS, {len(runs)} runs with the same ports in every cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
