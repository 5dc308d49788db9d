#!/usr/bin/env python3
"""Bad top abstract: a pin moved to the other side, a pin renamed and a pin moved along its edge."""

import re
import sys
from pathlib import Path


def pin_block(text, name):
    """The PIN ... END block of one pin."""
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if match is None:
        sys.exit(f"make_bad_pins: no pin {name} in the abstract")
    return match.group(0)


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    width = float(re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", text, re.M).group(1))

    # Move vox_valid from the east edge to the west edge
    block = pin_block(text, "vox_valid")
    edges = [float(value) for value in re.findall(r"RECT\s+[\d.]+\s+[\d.]+\s+([\d.]+)", block)]
    if not edges or any(abs(edge - width) > 0.005 for edge in edges):
        sys.exit("make_bad_pins: vox_valid is not on the east edge")
    moved = re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
                   lambda m: f"RECT  0 {m.group(2)} {float(m.group(3)) - float(m.group(1)):.3f} {m.group(4)}", block)
    text = text.replace(block, moved)
    print("moved vox_valid to the west edge")

    # Rename stage_pos[0]
    block = pin_block(text, "stage_pos[0]")
    text = text.replace(block, block.replace("stage_pos[0]", "stage_position[0]"))
    print("renamed stage_pos[0] to stage_position[0]")

    # Move stage_pos[1] 10 um east along the north edge
    block = pin_block(text, "stage_pos[1]")
    shifted = re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
                     lambda m: f"RECT  {float(m.group(1)) + 10:.3f} {m.group(2)} {float(m.group(3)) + 10:.3f} {m.group(4)}",
                     block)
    text = text.replace(block, shifted)
    print("moved stage_pos[1] 10 um along the north edge")

    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"bad abstract {target}")


if __name__ == "__main__":
    main()
