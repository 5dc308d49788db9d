#!/usr/bin/env python3
# Top constraints with a fast core clock

import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy the top's constraints with core_clk at a shorter period")
    parser.add_argument("constraints_dir", type=Path)
    parser.add_argument("output_dir", type=Path)
    parser.add_argument("--period", type=float, default=5.0)
    arguments = parser.parse_args()
    arguments.output_dir.mkdir(parents=True, exist_ok=True)

    # Copy the shared and shift files as they are, since the functional file sources the shared one beside it
    for name in ("lualaba_vrs_common.sdc", "lualaba_vrs_shift.sdc"):
        shutil.copy(arguments.constraints_dir / name, arguments.output_dir / name)

    # Shorten the one core_clk definition
    text = (arguments.constraints_dir / "lualaba_vrs_func.sdc").read_text()
    pattern = re.compile(r"(create_clock -name core_clk -period )(\S+)")
    matches = pattern.findall(text)
    if len(matches) != 1:
        print(f"expected one core_clk definition, found {len(matches)}")
        return 1
    text = pattern.sub(lambda match: f"{match.group(1)}{arguments.period:g}", text)
    (arguments.output_dir / "lualaba_vrs_func.sdc").write_text(text)
    print(f"core_clk period changed from {matches[0][1]} ns to {arguments.period:g} ns in {arguments.output_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
