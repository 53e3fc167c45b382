#!/usr/bin/env python3
"""Logic difference of the start and the patched RTL"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the equivalence report of the start against the patched RTL")
    parser.add_argument("--expect", nargs="+", required=True, help="outputs at which the fix shows")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        report = json.loads(Path(args.report).read_text())
        verdict = report["verdict"]
        differences = report["comparison"]["differences"]
        failing = report["diagnosis"]["failing"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"difference: FAIL, no readable report in {args.report}: {error!r}")
        return 1

    # List the difference the proof refuted, then what its diagnosis adds
    refuted = [entry["golden"] for entry in differences]
    unchecked = sorted({entry["golden"] for entry in failing} - set(refuted))
    lines = [f"verdict {verdict}"] + [f"refuted {point}" for point in refuted] + \
        [f"diagnosed, unchecked {point}" for point in unchecked]
    Path(args.out).write_text("\n".join(lines) + "\n")
    for line in lines[:12]:
        print(f"difference: {line}")

    # The designs must differ, first at one of the points the fix changes
    if verdict != "NOT-EQUIVALENT" or not refuted:
        print(f"difference: FAIL, the start and the patched RTL do not differ ({verdict})")
        return 1
    if refuted[0] not in args.expect:
        print(f"difference: FAIL, the first difference is at {refuted[0]}, not at {' or '.join(args.expect)}")
        return 1
    print(f"difference: pass, the start differs from the patched RTL at {refuted[0]}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
