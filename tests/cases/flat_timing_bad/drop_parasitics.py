#!/usr/bin/env python3
# A copy of the top's parasitics without the sections of some loaded nets

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF, leaving out the first COUNT nets that have one driver "
                                                 "and at least one load")
    parser.add_argument("spef", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--count", type=int, default=200)
    arguments = parser.parse_args()

    # Split the file into its header and one block a net, each block starting at *D_NET
    lines = arguments.spef.read_text().splitlines(keepends=True)
    header = []
    blocks = []
    for line in lines:
        if line.startswith("*D_NET"):
            blocks.append([line])
        elif blocks:
            blocks[-1].append(line)
        else:
            header.append(line)

    # A block's connections are the *I and *P lines between *CONN and the next section
    def loaded(block):
        directions = []
        inside = False
        for line in block:
            if line.startswith("*CONN"):
                inside = True
            elif line.startswith("*") and not line.startswith(("*I ", "*P ")):
                inside = False
            elif inside and line.strip():
                directions.append(line.split()[2])
        return directions.count("O") == 1 and directions.count("I") >= 1

    dropped = []
    kept = []
    for block in blocks:
        if len(dropped) < arguments.count and loaded(block):
            dropped.append(block[0].split()[1])
        else:
            kept.append(block)
    if len(dropped) < arguments.count:
        print(f"drop_parasitics: only {len(dropped)} loaded nets in {arguments.spef}, {arguments.count} asked")
        return 1
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.output, "w") as file:
        file.writelines(header)
        for block in kept:
            file.writelines(block)
    print(f"drop_parasitics: {len(dropped)} of {len(blocks)} nets left out, the first {dropped[0]}, the last {dropped[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
