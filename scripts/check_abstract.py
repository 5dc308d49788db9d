#!/usr/bin/env python3
"""Abstract pins against the routed DEF."""

import argparse
import re
import sys
from pathlib import Path

TOLERANCE = 0.005


class ParseError(Exception):
    pass


def read_lef(path, macro):
    """Size and pins of one macro: name -> direction, use and a list of (layer, rectangle)."""
    lines = Path(path).read_text().splitlines()
    size = None
    pins = {}
    pin = None
    layer = None
    inside = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            layer = None
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise ParseError(f"{path}:{number}: a rectangle without a layer, or unread: {line.strip()}")
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "OBS":
            pin = None
    if size is None:
        raise ParseError(f"{path}: no macro {macro} with a SIZE")
    return size, pins


def read_def(path):
    """Die and pins of a DEF, in microns, with each shape moved to its placement."""
    units = None
    die = None
    pins = {}
    pin = None
    port = None
    in_pins = False
    statement = ""
    with open(path) as file:
        for line in file:
            words = line.split()
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ParseError(f"{path}: die area is not a rectangle: {line.strip()}")
                    die = numbers
                elif words[:1] == ["PINS"]:
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            pins.update(parse_pin(statement, path))
            statement = ""
    if units is None or die is None or not in_pins:
        raise ParseError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for entry in pins.values():
        entry["shapes"] = [(layer, tuple(value * scale for value in box)) for layer, box in entry["shapes"]]
    return die, pins


def parse_pin(statement, path):
    """One pin statement of the PINS section, with all its ports."""
    parts = [part.strip() for part in statement.strip().rstrip(";").split("+")]
    head = parts[0].split()
    if head[:1] != ["-"] or len(head) != 2:
        raise ParseError(f"{path}: unread pin statement: {statement[:120]}")
    entry = {"direction": None, "use": "SIGNAL", "shapes": []}
    pending = []

    # Place the shapes of the current port once its location is known
    def place(location):
        numbers = [float(value) for value in re.findall(r"-?\d+", location)]
        orient = location.split(")")[-1].strip()
        if orient != "N" or len(numbers) != 2:
            raise ParseError(f"{path}: pin {head[1]} placed as '{location}', only orientation N is read")
        for layer, box in pending:
            entry["shapes"].append((layer, (box[0] + numbers[0], box[1] + numbers[1],
                                            box[2] + numbers[0], box[3] + numbers[1])))
        pending.clear()

    for part in parts[1:]:
        words = part.split()
        if not words:
            continue
        if words[0] == "DIRECTION":
            entry["direction"] = words[1]
        elif words[0] == "USE":
            entry["use"] = words[1]
        elif words[0] == "LAYER":
            numbers = [float(value) for value in re.findall(r"-?\d+", " ".join(words[2:]))]
            if len(numbers) != 4:
                raise ParseError(f"{path}: pin {head[1]} has an unread shape: {part}")
            pending.append((words[1], tuple(numbers)))
        elif words[0] in ("PLACED", "FIXED", "COVER"):
            place(" ".join(words[1:]))
        elif words[0] in ("NET", "SPECIAL", "PORT"):
            continue
        else:
            raise ParseError(f"{path}: pin {head[1]} has an unread part: {part}")
    if pending:
        raise ParseError(f"{path}: pin {head[1]} has shapes without a placement")
    return {head[1]: entry}


def side(box, width, height):
    """The die edge that a pin shape touches, or 'inside'."""
    x0, y0, x1, y1 = box
    edges = []
    if x0 <= TOLERANCE:
        edges.append("west")
    if x1 >= width - TOLERANCE:
        edges.append("east")
    if y0 <= TOLERANCE:
        edges.append("south")
    if y1 >= height - TOLERANCE:
        edges.append("north")
    return "+".join(edges) if edges else "inside"


def same_shapes(first, second):
    """Equal lists of (layer, rectangle), within the tolerance."""
    if len(first) != len(second):
        return False
    for (layer_a, box_a), (layer_b, box_b) in zip(sorted(first), sorted(second)):
        if layer_a != layer_b or any(abs(a - b) > TOLERANCE for a, b in zip(box_a, box_b)):
            return False
    return True


def compare(level, lef_size, lef_pins, die, def_pins):
    """Every difference of size, pins, sides and layers, and a count of pins by side."""
    problems = []
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(lef_size[0] - width) > TOLERANCE or abs(lef_size[1] - height) > TOLERANCE:
        problems.append(f"size {lef_size[0]} x {lef_size[1]} um, the die is {width:.3f} x {height:.3f} um")
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"pin {name} of the DEF is missing from the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"pin {name} of the abstract is not in the DEF")
    sides = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            problems.append(f"pin {name} is {ours['direction']} {ours['use']} in the abstract, "
                            f"{theirs['direction']} {theirs['use']} in the DEF")
        if not ours["shapes"]:
            problems.append(f"pin {name} has no shape in the abstract")
            continue
        lef_layers = sorted({layer for layer, _ in ours["shapes"]})
        def_layers = sorted({layer for layer, _ in theirs["shapes"]})
        if lef_layers != def_layers:
            problems.append(f"pin {name} is on {', '.join(lef_layers)} in the abstract, on {', '.join(def_layers)} in the DEF")
        if ours["use"] == "SIGNAL":
            lef_sides = sorted({side(box, width, height) for _, box in ours["shapes"]})
            def_sides = sorted({side(box, width, height) for _, box in theirs["shapes"]})
            if lef_sides != def_sides:
                problems.append(f"pin {name} is on the {', '.join(lef_sides)} side in the abstract, "
                                f"on the {', '.join(def_sides)} side in the DEF")
            if "inside" in lef_sides:
                problems.append(f"pin {name} does not reach the edge of the abstract")
            key = f"{'/'.join(lef_sides)} {'/'.join(lef_layers)}"
            sides[key] = sides.get(key, 0) + 1
        if not same_shapes(ours["shapes"], theirs["shapes"]):
            problems.append(f"pin {name} has {len(ours['shapes'])} shapes in the abstract that differ from the "
                            f"{len(theirs['shapes'])} of the DEF")
    return problems, sides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    arguments = parser.parse_args()

    # Read both views
    try:
        print(f"abstract {arguments.level}: reading {arguments.lef} and {arguments.def_file}", flush=True)
        lef_size, lef_pins = read_lef(arguments.lef, arguments.level)
        die, def_pins = read_def(arguments.def_file)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"abstract {arguments.level}: FAIL, {error}")
        return 1
    if not def_pins:
        print(f"abstract {arguments.level}: FAIL, the DEF has no pins")
        return 1

    # Compare and count
    problems, sides = compare(arguments.level, lef_size, lef_pins, die, def_pins)
    print(f"abstract {arguments.level}: {len(lef_pins)} pins in the abstract, {len(def_pins)} in the DEF, "
          f"size {lef_size[0]} x {lef_size[1]} um")
    for key in sorted(sides):
        print(f"abstract {arguments.level}: {sides[key]:4d} signal pins on {key}")
    for problem in problems:
        print(f"abstract {arguments.level}: {problem}")
    if problems:
        print(f"abstract {arguments.level}: FAIL, {len(problems)} differences")
        return 1
    print(f"abstract {arguments.level}: PASS, pins, sides and layers as in the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
