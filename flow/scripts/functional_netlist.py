#!/usr/bin/env python3
# Functional copy of a scan netlist

import argparse
import re
import sys


def connection_span(text, start):
    """Return the span of the parenthesized expression that opens at text[start]."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return start, index + 1
        index += 1
    raise ValueError("unbalanced parentheses")


def instance_span(text, name):
    match = re.search(r"^\s*\S+\s+" + re.escape(name) + r"\s*\(", text, re.MULTILINE)
    if not match:
        raise ValueError(f"no instance {name}")
    return connection_span(text, match.end() - 1)


def pin_expression(text, instance, pin):
    first, last = instance_span(text, instance)
    body = text[first:last]
    match = re.search(r"\." + re.escape(pin) + r"\s*\(", body)
    if not match:
        raise ValueError(f"no pin {pin} on {instance}")
    begin, end = connection_span(body, match.end() - 1)
    return first + begin, first + end


def remove_output(text, port):
    # Take the port out of the header and keep its net as a wire, so that assigns and pins on it still read
    header_end = text.index(");")
    header = text[:header_end]
    header, count = re.subn(r"(?<=[(,\s])" + re.escape(port) + r"\s*,\s*", "", header)
    if count == 0:
        header, count = re.subn(r",\s*" + re.escape(port) + r"\s*$", "", header)
    if count != 1:
        raise ValueError(f"no port {port} in the module header")
    text = header + text[header_end:]
    text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2", text,
                          count=1, flags=re.MULTILINE)
    if count != 1:
        raise ValueError(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist for a functional comparison with its RTL")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--chain", nargs="*", default=[], metavar="INSTANCE",
                        help="blocks whose scan input takes the scan input port, then the block before")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    for port in arguments.remove_output:
        text = remove_output(text, port)
        print(f"removed output {port}")

    # Join the blocks' scan pins in the order that the RTL has, without the stitched registers and lockups between
    previous = arguments.scan_in
    for instance in arguments.chain:
        begin, end = pin_expression(text, instance, arguments.scan_in)
        text = text[:begin] + "(" + previous + ")" + text[end:]
        begin, end = pin_expression(text, instance, arguments.scan_out)
        print(f"{instance}.{arguments.scan_in} joined to {' '.join(previous.split())[:60]}")
        previous = text[begin + 1:end - 1]

    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
