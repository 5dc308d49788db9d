#!/usr/bin/env python3
"""Break one scan chain of a netlist by swapping the scan inputs of two of its flip-flops."""

import argparse
import json
import re
import sys


def scan_input_span(text, name):
    """Position of the net on the SCD pin of one instance."""
    escaped = re.escape(name)
    statement = re.search(rf"\s(\\{escaped}\s|{escaped}\s)\s*\(", text)
    if statement is None:
        raise SystemExit(f"swap: no instance {name}")
    end = text.index(";", statement.end())
    pin = re.compile(r"\.SCD\(\s*([^()]*?)\s*\)").search(text, statement.end(), end)
    if pin is None:
        raise SystemExit(f"swap: {name} has no SCD pin")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--positions", type=int, nargs=2, default=(20, 60))
    arguments = parser.parse_args()

    with open(arguments.chains) as file:
        elements = json.load(file)["chains"][arguments.chain]["elements"]
    names = []
    for position in arguments.positions:
        kind, name = elements[position].split(" ", 1)
        if kind != "register":
            raise SystemExit(f"swap: element {position} of chain {arguments.chain} is a {kind}")
        names.append(name)

    with open(arguments.netlist) as file:
        text = file.read()
    spans = sorted((scan_input_span(text, name), name) for name in names)
    (first, first_name), (second, second_name) = spans
    first_net = text[first[0]:first[1]]
    second_net = text[second[0]:second[1]]
    # An escaped name ends at white space, which the pin pattern leaves out, so give it back.
    first_token = first_net + " " if first_net.startswith("\\") else first_net
    second_token = second_net + " " if second_net.startswith("\\") else second_net
    text = text[:first[0]] + second_token + text[first[1]:second[0]] + first_token + text[second[1]:]
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"swap: chain {arguments.chain}, SCD of {first_name} now {second_net}, SCD of {second_name} now {first_net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
