#!/usr/bin/env python3
"""Flat timing summary and verdict"""

import argparse
import math
import re
import sys
from pathlib import Path

SKEW_LIMIT_PS = 120.0
SPACING_PS = 2500.0
SPACING_MARGIN_PS = 250.0

TEXT_KEYS = {
    f"{check}_{kind}worst_path" for check in ("setup", "hold") for kind in ("", "cross_", "register_")
}
COMMON_KEYS = [
    "instances", "unannotated_drivers", "partially_annotated_drivers",
    "setup_wns_ps", "setup_tns_ps", "setup_worst_path", "setup_cross_wns_ps", "setup_cross_worst_path",
    "setup_register_wns_ps", "setup_register_worst_path",
    "hold_wns_ps", "hold_tns_ps", "hold_worst_path", "hold_cross_wns_ps", "hold_cross_worst_path",
    "hold_register_wns_ps", "hold_register_worst_path",
    "finished", "status", "wall_s", "peak_kb",
] + [f"u_part{part}_{check}_wns_ps" for part in range(4) for check in ("setup", "hold")]
SHIFT_KEYS = ["divider_flops", "unclocked_flops", "misplaced_flops"] + [
    f"phase{phase}_{item}" for phase in range(4) for item in ("flops", "mean_ps", "skew_ps")
] + [f"spacing_{pair}{kind}_ps" for pair in ("01", "12", "23", "30") for kind in ("", "_low", "_high")]


def number(value):
    """Print a figure as the session did, whole numbers without a point."""
    return str(int(value)) if value.is_integer() else f"{value:.1f}"


def read_session(path, mode, corner, failures):
    """Return the figures of one session's log, noting what is wrong with it."""
    label = f"{mode} {corner}"
    if not path.is_file():
        failures.append(f"{label} log missing: {path}")
        return {}
    figures = {}
    errors = []
    for line_number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith("Error") or line.startswith("[ERROR"):
            errors.append(line.strip())
        if not line.startswith("flat:"):
            continue
        match = re.match(r"flat: (\S+) (\S+) (\w+) (.+)$", line)
        if not match or (match.group(1), match.group(2)) != (mode, corner):
            failures.append(f"{label} unparsed line {line_number} of {path.name}: {line.strip()}")
            continue
        key, value = match.group(3), match.group(4).strip()
        if key not in TEXT_KEYS:
            try:
                value = float(value)
            except ValueError:
                failures.append(f"{label} unparsed value of {key}: '{value}'")
                continue
            if not math.isfinite(value):
                failures.append(f"{label} {key} is not a finite number: {value}")
                continue
        figures[key] = value
    status = figures.get("status")
    if status is not None and status != 0:
        reason = "timed out" if status == 124 else f"ended with status {status:g}"
        detail = f": {errors[0]}" if errors else ""
        failures.append(f"{label} session {reason}{detail}")
    return figures


def judge(figures, mode, corner, failures):
    """Hold one session's figures to the limits."""
    label = f"{mode} {corner}"
    keys = COMMON_KEYS + (SHIFT_KEYS if mode == "shift" else [])
    missing = [key for key in keys if key not in figures]
    if missing:
        failures.append(f"{label} missing figures: {' '.join(missing)}")

    def check(key, good, limit):
        if key in figures and not good(figures[key]):
            failures.append(f"{label} {key} {number(figures[key])} {limit}")

    check("unannotated_drivers", lambda value: value == 0, "loaded nets lack parasitics")
    check("partially_annotated_drivers", lambda value: value == 0, "nets are annotated in part")
    # Paths between registers, across the partitions' edges and inside them
    # Port paths are judged by each level's own sign-off, against the mean of
    # that level's registers. Flat, the mean takes in the partitions' flops
    # and the SRAMs' clock pins too, so the port figures are reported only.
    for key in ("setup_register_wns_ps", "hold_register_wns_ps", "setup_cross_wns_ps", "hold_cross_wns_ps"):
        check(key, lambda value: value >= 0, "is negative")
    for part in range(4):
        for kind in ("setup", "hold"):
            check(f"u_part{part}_{kind}_wns_ps", lambda value: value >= 0, "is negative")
    if mode != "shift":
        return
    check("unclocked_flops", lambda value: value == 0, "flops take no clock")
    check("misplaced_flops", lambda value: value == 0, "flops take another phase than their block's")
    for phase in range(4):
        check(f"phase{phase}_flops", lambda value: value > 0, "(empty phase)")
        check(f"phase{phase}_skew_ps", lambda value: value <= SKEW_LIMIT_PS, f"is above {SKEW_LIMIT_PS:g}")
    low = SPACING_PS - SPACING_MARGIN_PS
    high = SPACING_PS + SPACING_MARGIN_PS
    # Judge the means, and the latest and earliest flop of each pair
    for pair in ("01", "12", "23", "30"):
        for kind in ("", "_low", "_high"):
            check(f"spacing_{pair}{kind}_ps", lambda value: low <= value <= high, f"is outside {low:g} to {high:g}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, type=Path, help="folder of MODE_CORNER.log files")
    parser.add_argument("--modes", required=True, help="modes, separated by spaces")
    parser.add_argument("--corners", required=True, help="corners, separated by spaces")
    parser.add_argument("--out", required=True, type=Path, help="summary file to write")
    args = parser.parse_args()

    modes = args.modes.split()
    corners = args.corners.split()
    lines = []
    failures = []
    if not modes or not corners:
        failures.append("no mode or corner named")
    for mode in modes:
        for corner in corners:
            figures = read_session(args.logs / f"{mode}_{corner}.log", mode, corner, failures)
            judge(figures, mode, corner, failures)
            for key, value in figures.items():
                text = value if isinstance(value, str) else number(value)
                lines.append(f"flat: {mode} {corner} {key} {text}")
    lines += [f"flat: fail {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"flat: verdict {verdict}, {len(modes) * len(corners)} sessions, {len(failures)} failures")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith(("flat: fail", "flat: verdict")) or "_wns_ps" in line or "spacing_" in line or "skew_ps" in line:
            print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
