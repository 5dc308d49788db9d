#!/usr/bin/env python3
"""Bad slice models: the fast model written with the slow corner's delays, and bc_valid without its arcs."""

import re
import sys
from pathlib import Path


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit("make_bad_models: braces do not balance")


def drop_arcs(text, pin):
    """The model without the timing groups of one pin."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"make_bad_models: no pin {pin}")
    end = block_end(text, start)
    body = text[start:end]
    count = 0
    while (position := body.find("timing()")) >= 0:
        body = body[:position] + body[block_end(body, position):]
        count += 1
    if count == 0:
        sys.exit(f"make_bad_models: pin {pin} has no arcs")
    return text[:start] + body + text[end:], count


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    for corner in ("slow", "typ", "fast"):
        # Take the slow model for the fast one, as a session with both corners loaded would write it
        origin = "slow" if corner == "fast" else corner
        text = (source / f"vrs_slice_func_{origin}.lib").read_text()
        text = re.sub(r"library \(vrs_slice_func_slow\)", f"library (vrs_slice_func_{corner})", text)

        # Drop the setup and hold arcs of bc_valid
        text, count = drop_arcs(text, "bc_valid")
        (target / f"vrs_slice_func_{corner}.lib").write_text(text)
        print(f"vrs_slice_func_{corner}.lib from the {origin} model, {count} arcs of bc_valid dropped")


if __name__ == "__main__":
    main()
