#!/usr/bin/env python3
"""Top hand-off constraints whose virtual clocks have lost their latency."""

import shutil
import sys
from pathlib import Path


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    for path in source.glob("lualaba_vrs_*.sdc"):
        shutil.copy(path, target / path.name)

    # Drop the source latency of every virtual clock, as a reader would that ignores it
    functional = target / "lualaba_vrs_func.sdc"
    lines = functional.read_text().splitlines()
    kept = [line for line in lines if not line.lstrip().startswith("set_clock_latency")]
    if len(lines) - len(kept) < 2:
        sys.exit(f"drop_clock_latency: expected the latencies of the virtual clocks in {functional}, "
                 f"found {len(lines) - len(kept)}")
    functional.write_text("\n".join(kept) + "\n")
    print(f"dropped {len(lines) - len(kept)} clock latencies in {functional}")


if __name__ == "__main__":
    main()
