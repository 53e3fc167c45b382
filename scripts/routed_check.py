#!/usr/bin/env python3
"""Routed-layout check of both levels"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

PARTITIONS = 4
HOLD_AREA_PCT = 7.0
SLVT_PCT = 28.0
PARTITION_UTILIZATION_PCT = 62.0

LINE = re.compile(r"^route_report: (\S+) (\S+) (\S+)$")


def read_reports(folder, sessions):
    """Figures of each session's report, by session and key"""
    figures = {}
    for session in sessions:
        path = Path(folder) / f"{session}.log"
        if not path.is_file():
            raise RuntimeError(f"no report {path}")
        found = {}
        for line in path.read_text().splitlines():
            match = LINE.match(line)
            if match and match.group(1) == session:
                found[match.group(2)] = float(match.group(3))
        if not found:
            raise RuntimeError(f"no figures in {path}")
        figures[session] = found
    return figures


def figure(figures, session, key):
    if key not in figures[session]:
        raise RuntimeError(f"no {key} in the {session} report")
    return figures[session][key]


def count_violations(path):
    """Markers in a detailed router's violation report; an empty one has none"""
    path = Path(path)
    if not path.is_file():
        raise RuntimeError(f"no violation report {path}")
    return sum(1 for line in path.read_text().splitlines() if line.startswith("violation type:"))


def main():
    parser = argparse.ArgumentParser(description="judge both routed levels")
    parser.add_argument("--partition", required=True, help="folder of the partition's route reports")
    parser.add_argument("--top", required=True, help="folder of the top's route reports")
    parser.add_argument("--drc", nargs="+", required=True, help="violation reports of the final routing steps")
    parser.add_argument("--pending", help="list of known misses, rows keyed routed:NAME")
    args = parser.parse_args()

    listed = {}
    if args.pending and Path(args.pending).is_file():
        for row in Path(args.pending).read_text().splitlines():
            fields = row.split(None, 1)
            if fields and fields[0].startswith("routed:"):
                listed[fields[0][len("routed:"):]] = fields[1] if len(fields) > 1 else ""
    failures = []
    lines = []

    used = set()

    def listing(name):
        """The pending row that names an item, with * allowed"""
        for key, reason in listed.items():
            if fnmatch.fnmatchcase(name, key):
                return key, reason
        return None, None

    def judge(name, value, limit, passed, unit=""):
        key, reason = listing(name)
        if passed and reason is not None:
            verdict = "pass (under a row of signoff/pending)"
        elif passed:
            verdict = "pass"
        elif reason is not None:
            verdict = f"open (listed: {reason})"
            used.add(key)
        else:
            verdict = "FAIL"
            failures.append(name)
        lines.append(f"routed_check: {name} {value:.2f}{unit} (limit {limit}) {verdict}")

    try:
        partition = read_reports(args.partition, ["SS", "TT", "FF"])
        top = read_reports(args.top, [f"{mode}_{corner}" for mode in ("func", "capture", "shift")
                                      for corner in ("SS", "FF")])

        # Slack of every session
        for session in partition:
            judge(f"partition:{session}:setup_wns_ps", figure(partition, session, "setup_wns_ps"), ">= 0",
                  figure(partition, session, "setup_wns_ps") >= 0)
            judge(f"partition:{session}:hold_wns_ps", figure(partition, session, "hold_wns_ps"), ">= 0",
                  figure(partition, session, "hold_wns_ps") >= 0)
        for session in top:
            judge(f"top:{session}:setup_wns_ps", figure(top, session, "setup_wns_ps"), ">= 0",
                  figure(top, session, "setup_wns_ps") >= 0)
            judge(f"top:{session}:hold_wns_ps", figure(top, session, "hold_wns_ps"), ">= 0",
                  figure(top, session, "hold_wns_ps") >= 0)

        # Hold cells, threshold voltage and utilization of the block
        partition_area = figure(partition, "SS", "cell_area_um2")
        partition_hold = figure(partition, "SS", "hold_area_um2")
        partition_cells = figure(partition, "SS", "cells")
        partition_slvt = figure(partition, "SS", "slvt_pct") * partition_cells / 100.0
        top_area = figure(top, "func_SS", "cell_area_um2")
        top_hold = figure(top, "func_SS", "hold_area_um2")
        top_cells = figure(top, "func_SS", "cells")
        top_slvt = figure(top, "func_SS", "slvt_pct") * top_cells / 100.0
        block_area = top_area + PARTITIONS * partition_area
        block_hold = top_hold + PARTITIONS * partition_hold
        block_cells = top_cells + PARTITIONS * partition_cells
        block_slvt = top_slvt + PARTITIONS * partition_slvt
        lines.append(f"routed_check: hold cells, partition {partition_hold:.1f} um2 of {partition_area:.1f} "
                     f"({100 * partition_hold / partition_area:.2f}%), top {top_hold:.1f} um2 of {top_area:.1f} "
                     f"({100 * top_hold / top_area:.2f}%)")
        for cause in ("sram", "ports", "scan", "other", "partition"):
            for name, figures, session in (("partition", partition, "SS"), ("top", top, "func_SS")):
                key = f"hold_area_{cause}_um2"
                if key in figures[session]:
                    lines.append(f"routed_check: hold cells, {name}, {cause} {figures[session][key]:.1f} um2")
        judge("block:hold_area_pct", 100.0 * block_hold / block_area, f"<= {HOLD_AREA_PCT}",
              100.0 * block_hold / block_area <= HOLD_AREA_PCT, "%")
        judge("block:slvt_pct", 100.0 * block_slvt / block_cells, f"<= {SLVT_PCT}",
              100.0 * block_slvt / block_cells <= SLVT_PCT, "%")
        judge("partition:utilization_pct", figure(partition, "SS", "utilization_pct"),
              f"<= {PARTITION_UTILIZATION_PCT}",
              figure(partition, "SS", "utilization_pct") <= PARTITION_UTILIZATION_PCT, "%")
        lines.append(f"routed_check: top utilization {figure(top, 'func_SS', 'utilization_pct'):.1f}% (reported)")

        # Router violations
        for report in args.drc:
            markers = count_violations(report)
            judge(f"violations:{Path(report).name}", markers, "0", markers == 0)
    except (RuntimeError, ValueError) as error:
        print("\n".join(lines))
        print(f"routed_check: FAIL, {error}")
        return 1

    # A row under which nothing fails must go
    for key in listed:
        if key not in used:
            lines.append(f"routed_check: the row routed:{key} of signoff/pending covers no miss FAIL")
            failures.append(f"row routed:{key}")

    print("\n".join(lines))
    if failures:
        print(f"routed_check: FAIL, {len(failures)} checks missed: {', '.join(failures)}")
        return 1
    print("routed_check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
