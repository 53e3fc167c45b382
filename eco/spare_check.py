#!/usr/bin/env python3
"""Spares left after the fix"""

import argparse
import csv
import sys
from pathlib import Path


def instances(path, column="instance"):
    if not Path(path).is_file():
        raise FileNotFoundError(path)
    with open(path, newline="") as handle:
        return {row[column] for row in csv.DictReader(handle)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="free spares of the start")
    parser.add_argument("--used", required=True, help="spares that the patch used")
    parser.add_argument("--final", required=True, help="free spares of the patched layout")
    args = parser.parse_args()

    try:
        start = instances(args.start)
        used = instances(args.used)
        final = instances(args.final)
    except (FileNotFoundError, KeyError) as error:
        print(f"spare_check: FAIL, can't read {error}")
        return 1

    # Compare the lists
    print(f"spare_check: {len(start)} free cells and ties at the start, {len(used)} used, {len(final)} free after the fix")
    failures = []
    if not used:
        failures.append("the patch used no spare")
    if used - start:
        failures.append(f"used but not free at the start: {', '.join(sorted(used - start))}")
    if used & final:
        failures.append(f"used but still listed as free: {', '.join(sorted(used & final))}")
    if (start - used) - final:
        failures.append(f"unused but gone from the list: {', '.join(sorted((start - used) - final))}")
    if final - start:
        failures.append(f"free after the fix but not at the start: {', '.join(sorted(final - start))}")
    if failures:
        print(f"spare_check: FAIL, {'; '.join(failures)}")
        return 1
    print(f"spare_check: pass, the list after the fix is the start's without the {len(used)} used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
