#!/usr/bin/env python3
"""Netlist with registers taken out and their outputs tied.

Usage: eco_tie_registers.py [--high] IN.v OUT.v NAME...
Every instance named (unescaped) is removed, and each net that it drove is driven by a tie cell instead, low unless
--high is given. It fails when a name matches no instance.
"""

import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n",
                      re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Q", "Q_N", "GCLK"}


def main():
    arguments = sys.argv[1:]
    high = arguments[:1] == ["--high"]
    if high:
        arguments = arguments[1:]
    if len(arguments) < 3:
        print("tie registers: FAIL, usage: eco_tie_registers.py [--high] IN.v OUT.v NAME...")
        sys.exit(1)
    source, target, names = arguments[0], arguments[1], set(arguments[2:])
    text = open(source).read()
    matched = set()
    tied = []

    def replace(match):
        name = match.group(3).strip().lstrip("\\")
        if name not in names:
            return match.group(0)
        matched.add(name)
        for pin, net in PIN.findall(match.group(4)):
            if pin in OUTPUT_PINS:
                tied.append(net.strip())
        return ""

    text = INSTANCE.sub(replace, text)
    for name in sorted(names - matched):
        print(f"tie registers: FAIL, no instance {name}")
        sys.exit(1)

    # Drive each freed net from a tie cell of its own
    cell, pin = ("sg13g2_tiehi", "L_HI") if high else ("sg13g2_tielo", "L_LO")
    ties = "".join(f"  {cell} eco_tie_{index} (\n    .{pin}({net} )\n  );\n" for index, net in enumerate(tied))
    end = text.rfind("endmodule")
    text = text[:end] + ties + text[end:]
    open(target, "w").write(text)
    print(f"tie registers: {len(matched)} instances removed, {len(tied)} nets tied {'high' if high else 'low'}")


if __name__ == "__main__":
    main()
