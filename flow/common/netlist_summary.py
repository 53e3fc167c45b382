#!/usr/bin/env python3
"""Cell count, area and threshold mix of a mapped ASAP7 netlist."""

import glob
import gzip
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
VT_SUFFIX = (("_SL", "SLVT"), ("_SRAM", "SRAM"), ("_L", "LVT"), ("_R", "RVT"))


def read_areas(kit, extra):
    areas = {}
    pattern = re.compile(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{\s*(?:[^{}]*?)area\s*:\s*([\d.]+)', re.S)
    for path in glob.glob(f"{kit}/lib/NLDM/*_SS_*.lib*") + glob.glob(f"{kit}/lib/NLDM/fakeram*.lib") + extra:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for name, area in pattern.findall(handle.read()):
                areas.setdefault(name, float(area))
    return areas


def vt_of(cell):
    for suffix, vt in VT_SUFFIX:
        if cell.endswith(suffix):
            return vt
    return "macro"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: netlist_summary.py NETLIST ASAP7_PLATFORM_DIR [LIBERTY ...]")
    netlist, kit = sys.argv[1:3]
    cells = Counter()
    modules = 0
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
            if line.lstrip().startswith("module"):
                modules += 1
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    if modules != 1:
        sys.exit(f"netlist_summary: expected one flat module, found {modules}")
    # Liberty files named after the kit's folder give blocks such as a partition
    areas = read_areas(kit, sys.argv[3:])
    missing = sorted(c for c in cells if c not in areas)
    if missing:
        sys.exit(f"netlist_summary: no Liberty area for {', '.join(missing[:5])}")

    by_vt = Counter()
    area_vt = Counter()
    for cell, count in cells.items():
        by_vt[vt_of(cell)] += count
        area_vt[vt_of(cell)] += count * areas[cell]
    std = sum(n for vt, n in by_vt.items() if vt != "macro")
    std_area = sum(a for vt, a in area_vt.items() if vt != "macro")
    flops = sum(n for c, n in cells.items() if c.startswith(("DFF", "SDF")))
    plain = sum(n for c, n in cells.items() if c.startswith("DFFHQN"))
    gates = sum(n for c, n in cells.items() if c.startswith("ICG"))

    print(f"cells {std}")
    print(f"cell_area_um2 {std_area:.1f}")
    print(f"macros {by_vt['macro']}")
    print(f"macro_area_um2 {area_vt['macro']:.1f}")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    for vt in ("RVT", "LVT", "SLVT"):
        share = 100.0 * by_vt[vt] / std if std else 0.0
        print(f"{vt.lower()}_cells {by_vt[vt]} ({share:.1f}%)")
    # Swapping each plain flop for its scan twin adds the difference in area
    scan_delta = sum(n * (areas.get(c.replace("DFFHQN", "SDFH"), areas[c]) - areas[c])
                     for c, n in cells.items() if c.startswith("DFFHQN"))
    print(f"scan_area_um2 {std_area + scan_delta:.1f} ({plain} flops to swap)")


if __name__ == "__main__":
    main()
