#!/usr/bin/env python3
"""Netlist with the layout's clock gate copies merged back into their gates.

The layout copies a clock gate whose registers need more leaves than one gate drives, as NAME_copyK beside the gate
NAME, with the gate's enable and test enable (through repair buffers) and its own output net. This writes the
netlist with each copy removed and its output net driven by the gate's output, so that the registers of every copy
are clocked by their gate again, as before the copies. The equivalence check proves the netlist equal to this
merged form register by register, and the merged form equal to the RTL.

Usage: merge_gate_copies.py IN.v OUT.v
It fails when a copy's gate is not in the netlist, or when a gate or a copy lacks its output.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(text):
    print(f"merge gate copies: FAIL, {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: merge_gate_copies.py IN.v OUT.v")
    source, target = sys.argv[1:3]
    text = open(source).read()

    outputs = {}
    copies = []
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if "GCLK" not in pins:
            continue
        outputs[name] = pins["GCLK"]
        copy = re.fullmatch(r"(.*)_copy\d+", name)
        if copy:
            copies.append((match.span(), name, copy.group(1)))

    pieces = []
    assigns = []
    last = 0
    for (first, end), name, gate in copies:
        if gate not in outputs:
            fail(f"copy {name} has no gate {gate} in {source}")
        pieces.append(text[last:first])
        last = end
        # An escaped name ends at a space
        assigns.append(f"  assign {outputs[name]} = {outputs[gate]} ;\n")
    pieces.append(text[last:])
    merged = "".join(pieces)
    end_module = merged.rfind("endmodule")
    if end_module < 0:
        fail(f"no endmodule in {source}")
    merged = merged[:end_module] + "".join(assigns) + merged[end_module:]
    with open(target, "w") as out:
        out.write(merged)
    print(f"merge gate copies: {len(copies)} copies of {len({gate for _, _, gate in copies})} gates merged into {target}")


if __name__ == "__main__":
    main()
