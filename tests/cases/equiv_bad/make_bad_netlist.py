#!/usr/bin/env python3
# Netlist with one gate changed

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the function of one gate changed")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="sg13g2_and2_1")
    parser.add_argument("--replacement", default="sg13g2_or2_1")
    parser.add_argument("--index", type=int, default=0, help="which instance of the cell, in file order")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # Swap the master of one instance and keep its pins, which both cells share
    pattern = re.compile(r"^(\s*)" + re.escape(arguments.cell) + r"(\s+)(\S+)(\s*\()", re.MULTILINE)
    matches = list(pattern.finditer(text))
    if len(matches) <= arguments.index:
        print(f"only {len(matches)} instances of {arguments.cell}")
        return 1
    match = matches[arguments.index]
    text = text[:match.start()] + match.expand(r"\g<1>" + arguments.replacement + r"\2\3\4") + text[match.end():]

    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"instance {match.group(3)} changed from {arguments.cell} to {arguments.replacement} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
