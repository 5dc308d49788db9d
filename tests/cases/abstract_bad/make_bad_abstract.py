#!/usr/bin/env python3
"""Bad slice abstract: a pin moved to the other side, a pin on the wrong layer and a pin left out."""

import re
import sys
from pathlib import Path


def pin_block(text, name):
    """The PIN ... END block of one pin."""
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if match is None:
        sys.exit(f"make_bad_abstract: no pin {name} in the abstract")
    return match


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    width = float(re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", text, re.M).group(1))

    # Move ret_valid from the east edge to the west edge
    block = pin_block(text, "ret_valid")
    moved = re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
                   lambda m: f"RECT  0 {m.group(2)} {float(m.group(3)) - float(m.group(1)):.3f} {m.group(4)}",
                   block.group(0))
    edges = [float(value) for value in re.findall(r"RECT\s+[\d.]+\s+[\d.]+\s+([\d.]+)", block.group(0))]
    if not edges or any(abs(edge - width) > 0.005 for edge in edges):
        sys.exit("make_bad_abstract: ret_valid is not on the east edge")
    text = text.replace(block.group(0), moved)
    print("moved ret_valid to the west edge")

    # Put bc_valid on Metal4
    block = pin_block(text, "bc_valid")
    text = text.replace(block.group(0), block.group(0).replace("LAYER Metal3 ;", "LAYER Metal4 ;"))
    print("moved bc_valid to Metal4")

    # Leave sts_ready out
    text = text.replace(pin_block(text, "sts_ready").group(0), "")
    print("removed sts_ready")

    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"bad abstract {target}")


if __name__ == "__main__":
    main()
