#!/usr/bin/env python3
"""Percentiles of the static drop from the voltage files of a grid analysis."""

import csv
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: ir_summary.py NET_CSV SUPPLY_VOLTS LIMIT_PCT")
    path, supply, limit = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"ir_summary: no pins in {path}")
    # A ground net sits at 0 V, so its drop is the voltage itself
    reference = supply if float(rows[0]["Voltage"]) > supply / 2 else 0.0
    drops = sorted(abs(float(row["Voltage"]) - reference) * 1000.0 for row in rows)
    count = len(drops)
    worst = max(rows, key=lambda row: abs(float(row["Voltage"]) - reference))
    print(f"ir_summary: {path}: {count} pins, limit {limit * supply * 10:.2f} mV ({limit}%)")
    for name, share in (("median", 0.5), ("p99", 0.99), ("p99.9", 0.999)):
        print(f"ir_summary:   {name} {drops[int(share * (count - 1))]:.2f} mV")
    print(f"ir_summary:   worst {drops[-1]:.2f} mV at {worst['Instance']} "
          f"({worst['X location']}, {worst['Y location']})")


if __name__ == "__main__":
    main()
