#!/usr/bin/env python3
"""Timing models of a level: clock pins and arcs against the constraints, and clock to output by corner."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
KIT_CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
KIT_SRAM = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"


class CheckError(Exception):
    pass


def read_model(path):
    """Pins of the one cell of a model: name -> direction, clock flag and its arcs."""
    pins = {}
    pin = None
    arc = None
    depth = 0
    pin_depth = arc_depth = None
    table = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        opened, closed = text.count("{"), text.count("}")
        match = re.match(r'pin\("([^"]+)"\)\s*\{', text)
        if match and pin is None:
            pin = {"direction": None, "clock": False, "arcs": []}
            pins[match.group(1)] = pin
            pin_depth = depth
        elif pin is not None and text.startswith("timing()"):
            arc = {"related_pin": None, "type": None, "early": False, "cell_rise": None}
            pin["arcs"].append(arc)
            arc_depth = depth
        elif arc is not None and text.startswith("cell_rise("):
            table = "cell_rise"
        elif arc is not None and table and text.startswith("values("):
            numbers = re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text[len("values("):])
            if not numbers:
                raise CheckError(f"{path}:{number}: unread values: {text[:80]}")
            if arc[table] is None:
                arc[table] = float(numbers[0])
            table = None
        elif arc is not None:
            field = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
            if field and field.group(1) == "related_pin":
                arc["related_pin"] = field.group(2)
            elif field and field.group(1) == "timing_type":
                arc["type"] = field.group(2)
            elif field and field.group(1) == "sdf_cond":
                arc["early"] = True
        elif pin is not None:
            field = re.match(r"(\w+)\s*:\s*([^;]*)\s*;", text)
            if field and field.group(1) == "direction":
                pin["direction"] = field.group(2).strip()
            elif field and field.group(1) == "clock":
                pin["clock"] = field.group(2).strip() == "true"
        depth += opened - closed
        if arc is not None and depth <= arc_depth:
            arc = None
            table = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if depth != 0:
        raise CheckError(f"{path}: braces do not balance")
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins


def read_constraints(level, mode, views_dir, work_dir, timeout):
    """Clock ports and the clocks at both ends of every port's paths, from the netlist and the mode's SDC."""
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    libraries = [f"{kit}/{KIT_CELLS}"]
    libraries.append(f"{kit}/{KIT_SRAM}" if level == "vrs_slice" else str(views_dir.parent / "vrs_slice" / f"vrs_slice_{mode}_slow.lib"))
    output = work_dir / f"{level}_{mode}_constraints.txt"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, LIBERTY_FILES=" ".join(libraries), NETLIST=str(views_dir / f"{level}.v"),
                       DESIGN=level, SDC_FILE=str(views_dir / f"{level}_{mode}.sdc"), OUTPUT=str(output),
                       PORT_PATHS="1", ENDPOINTS="0", CORNER="slow")
    for path in libraries + [environment["NETLIST"], environment["SDC_FILE"]]:
        if not Path(path).is_file():
            raise CheckError(f"missing {path}")
    log = work_dir / f"{level}_{mode}_constraints.log"
    script = Path(__file__).resolve().parent / "view_timing.tcl"
    with open(log, "w") as file:
        try:
            code = subprocess.run(["sta", "-no_init", "-exit", str(script)], env=environment, stdout=file,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the timer ran past {timeout} s, log in {log}")
    if code != 0 or not output.exists():
        raise CheckError(f"the timer ended with {code}, log in {log}")
    clocks, ports = {}, {}
    for line in output.read_text().splitlines():
        words = line.split()
        if words[0] == "clock":
            clocks[words[1]] = words[2].split(",") if len(words) > 2 else []
        elif words[0] == "port":
            pairs = [pair.split(">") for pair in words[3].split(",")] if len(words) > 3 else []
            ports[words[1]] = {"direction": words[2], "pairs": pairs}
        else:
            raise CheckError(f"{output}: unread line: {line}")
    return clocks, ports


def expected_arcs(clocks, ports):
    """Clock ports, and the arcs that the constraints ask for: (pin, kind, related clock port)."""
    clock_ports = {source: name for name, sources in clocks.items() for source in sources}
    expected = set()
    for name, port in ports.items():
        if name in clock_ports:
            continue
        for start, end in port["pairs"]:
            # An input without a clock that only a max delay bounds gets a setup arc alone, as its hold is cut
            if port["direction"] == "input" and end != "-":
                for source in clocks[end]:
                    expected.add((name, "setup", source))
                    if start != "-":
                        expected.add((name, "hold", source))
            elif port["direction"] == "output" and start != "-":
                for source in clocks[start]:
                    expected.add((name, "clock to output", source))
    return set(clock_ports), expected


def model_arcs(pins):
    """Clock pins and the arcs of a model in the same form."""
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output",
             "setup_falling": "setup on a falling edge", "hold_falling": "hold on a falling edge",
             "falling_edge": "clock to output on a falling edge"}
    arcs = set()
    delays = {}
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["type"] not in kinds or arc["related_pin"] is None:
                continue
            arcs.add((name, kinds[arc["type"]], arc["related_pin"]))
            if arc["type"] == "rising_edge" and not arc["early"]:
                if arc["cell_rise"] is None:
                    raise CheckError(f"pin {name}: a clock to output arc without cell_rise")
                delays[name] = arc["cell_rise"]
    clock_pins = {name for name, pin in pins.items() if pin["clock"]}
    return clock_pins, arcs, delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views-dir", type=Path, required=True, help="hand-off folder of the level")
    parser.add_argument("--models-dir", type=Path, help="folder of the models, by default the views folder")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--work-dir", type=Path, default=Path("build/handoff_work/checks"))
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    models_dir = arguments.models_dir or arguments.views_dir
    arguments.work_dir.mkdir(parents=True, exist_ok=True)
    level = arguments.level
    problems = []

    for mode in arguments.modes:
        try:
            # Read what the constraints ask for
            print(f"models {level} {mode}: reading the netlist with {level}_{mode}.sdc", flush=True)
            clocks, ports = read_constraints(level, mode, arguments.views_dir, arguments.work_dir, arguments.timeout)
            clock_ports, expected = expected_arcs(clocks, ports)
            listed = ", ".join(f"{name} on {' '.join(sources)}" if sources else f"{name} virtual"
                               for name, sources in sorted(clocks.items()))
            print(f"models {level} {mode}: clocks {listed}, {len(expected)} arcs asked for", flush=True)

            # Compare each corner's model
            delays = {}
            for corner in CORNERS:
                path = models_dir / f"{level}_{mode}_{corner}.lib"
                if not path.is_file() or path.stat().st_size == 0:
                    raise CheckError(f"missing or empty {path}")
                pins = read_model(path)
                clock_pins, arcs, delays[corner] = model_arcs(pins)
                where = f"{level} {mode} {corner}"
                if set(pins) != set(ports):
                    problems.append(f"{where}: pins differ from the netlist's ports: "
                                    f"{sorted(set(pins) ^ set(ports))[:6]}")
                if clock_pins != clock_ports:
                    problems.append(f"{where}: clock pins {sorted(clock_pins)}, the constraints clock {sorted(clock_ports)}")
                missing = sorted(expected - arcs)
                extra = sorted(arcs - expected)
                for name, kind, related in missing[:10]:
                    problems.append(f"{where}: no {kind} arc of {name} to {related}")
                for name, kind, related in extra[:10]:
                    problems.append(f"{where}: {kind} arc of {name} to {related}, which the constraints do not time")
                if len(missing) + len(extra) > 20:
                    problems.append(f"{where}: {len(missing)} arcs missing and {len(extra)} not asked for in all")
                print(f"models {where}: {len(pins)} pins, {len(arcs)} arcs, {len(missing)} missing, "
                      f"{len(extra)} not asked for", flush=True)

            # Every clock to output falls from slow to typical to fast, or a model holds another corner's delays
            outputs = sorted(set(delays["slow"]) & set(delays["typ"]) & set(delays["fast"]))
            disorder = [name for name in outputs
                        if not delays["slow"][name] > delays["typ"][name] > delays["fast"][name]]
            for name in disorder[:10]:
                problems.append(f"{level} {mode}: clock to output of {name} is {delays['slow'][name]:.3f} slow, "
                                f"{delays['typ'][name]:.3f} typical, {delays['fast'][name]:.3f} fast ns, not falling")
            if outputs:
                worst = max(outputs, key=lambda name: delays["fast"][name] / delays["slow"][name])
                print(f"models {level} {mode}: clock to output in {len(outputs)} outputs, for example {worst} "
                      f"{delays['slow'][worst]:.3f} / {delays['typ'][worst]:.3f} / {delays['fast'][worst]:.3f} ns "
                      f"slow / typical / fast, {len(disorder)} out of order", flush=True)
            else:
                problems.append(f"{level} {mode}: no clock to output arc in all three corners")
        except (CheckError, OSError, ValueError, KeyError) as error:
            problems.append(f"{level} {mode}: cannot run, {error}")

    for problem in problems:
        print(f"models {problem}")
    if problems:
        print(f"models {level}: FAIL, {len(problems)} problems")
        return 1
    print(f"models {level}: PASS, clock pins and arcs as the constraints ask, clock to output falling from slow to fast")
    return 0


if __name__ == "__main__":
    sys.exit(main())
