#!/usr/bin/env python3
"""Bad netlist: the reset pin of every flip-flop whose name starts with a prefix tied inactive."""

import re
import sys
from pathlib import Path


def main():
    source, prefix, target = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
    text = source.read_text()
    pattern = re.compile(rf"(sg13g2_s?dfrbp\w*\s+\\{re.escape(prefix)}\S*\s*\()(.*?);", re.S)
    count = 0

    # Tie each matching register's RESET_B high
    def untie(match):
        nonlocal count
        body, changed = re.subn(r"\.RESET_B\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", match.group(2))
        count += changed
        return match.group(1) + body + ";"

    text = pattern.sub(untie, text)
    if count == 0:
        sys.exit(f"unreset: no reset pin of a register {prefix}* in {source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"unreset: {count} registers {prefix}* without reset in {target}")


if __name__ == "__main__":
    main()
