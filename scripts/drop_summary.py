#!/usr/bin/env python3
# =============================================================================
# drop_summary.py : worst drop of each rail from the drop estimate
# =============================================================================
"""Print the worst drop of each rail and the instance where it lies.

    drop_summary.py VOLTS FOLDER    reads FOLDER/VDD.voltage.csv and VSS.voltage.csv
"""

import csv
import sys


def worst(path, supply):
    rows = 0
    found = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            rows += 1
            voltage = float(row["Voltage"])
            drop = supply - voltage if supply > 0 else voltage
            if found is None or drop > found[0]:
                found = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if not rows:
        sys.exit(f"drop_summary: no pin in {path}")
    return found


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    volts, folder = float(argv[0]), argv[1]
    for net, supply in (("VDD", volts), ("VSS", 0.0)):
        drop, instance, x, y = worst(f"{folder}/{net}.voltage.csv", supply)
        print(f"Drop {net}: {drop * 1000:.2f} mV ({100 * drop / volts:.2f} %) at {instance} ({x:.2f}, {y:.2f})")


if __name__ == "__main__":
    main(sys.argv[1:])
