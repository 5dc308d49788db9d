#!/usr/bin/env python3
"""Power report with one unit's cells at zero"""

import csv
import sys

source, unit, target = sys.argv[1:4]

# Copy the table with every power of the unit's cells set to zero
with open(source) as inputs, open(target, "w") as outputs:
    reader = csv.reader(inputs, delimiter="\t")
    writer = csv.writer(outputs, delimiter="\t", lineterminator="\n")
    header = next(reader)
    writer.writerow(header)
    changed = 0
    for row in reader:
        if row[0].startswith(unit + "."):
            row[2:] = ["0.0"] * (len(row) - 2)
            changed += 1
        writer.writerow(row)

if not changed:
    sys.exit(f"no cells of {unit} in {source}")
print(f"power-breakdown-bad: {changed} cells of {unit} set to zero in {target}")
