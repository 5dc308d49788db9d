#!/usr/bin/env python3
"""Top constraints without the output delays of the voxel stream."""

import shutil
import sys
from pathlib import Path


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    for path in source.glob("lualaba_vrs_*.sdc"):
        shutil.copy(path, target / path.name)

    # Drop the output delays of vox_data and vox_valid
    functional = target / "lualaba_vrs_func.sdc"
    lines = functional.read_text().splitlines()
    kept = [line for line in lines if not (line.startswith("set_output_delay") and "vox_data" in line)]
    if len(lines) - len(kept) != 2:
        sys.exit(f"make_unconstrained_sdc: expected 2 output delays of the voxel stream, found {len(lines) - len(kept)}")
    functional.write_text("\n".join(kept) + "\n")
    print(f"dropped the output delays of the voxel stream in {functional}")


if __name__ == "__main__":
    main()
