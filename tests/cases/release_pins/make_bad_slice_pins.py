#!/usr/bin/env python3
"""Bad slice abstract: one pin moved 10 um along its edge."""

import re
import sys
from pathlib import Path


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()

    # Move ret_valid 10 um north along the east edge
    match = re.search(r"^  PIN ret_valid\n.*?^  END ret_valid\n", text, re.M | re.S)
    if match is None:
        sys.exit("make_bad_slice_pins: no pin ret_valid in the abstract")
    block = match.group(0)
    shifted = re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
                     lambda m: f"RECT  {m.group(1)} {float(m.group(2)) + 10:.3f} {m.group(3)} {float(m.group(4)) + 10:.3f}",
                     block)
    if shifted == block:
        sys.exit("make_bad_slice_pins: ret_valid has no rectangle")
    target.write_text(text.replace(block, shifted))
    print("moved ret_valid 10 um north along the east edge")


if __name__ == "__main__":
    main()
