#!/usr/bin/env python3
"""Cell check of a merged GDS"""

import argparse
import fnmatch
import mmap
import struct
import sys
from pathlib import Path

# Record types of the stream format
BGNSTR, STRNAME, ENDSTR = 0x05, 0x06, 0x07
BOUNDARY, PATH, SREF, AREF, TEXT, BOX = 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x2D
ENDEL, SNAME, COLROW, ENDLIB = 0x11, 0x12, 0x13, 0x04
SHAPES = {BOUNDARY, PATH, TEXT, BOX}


def fail(message):
    print(f"gds_cells: FAIL {message}")
    sys.exit(1)


def read_structures(path):
    """Shape count and placements of other cells, for each structure"""
    structures = {}
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        position = 0
        size = len(data)
        current = None
        reference = None
        ended = False
        while position + 4 <= size:
            length, kind = struct.unpack_from(">HB", data, position)
            if length < 4:
                fail(f"{path}: broken record at byte {position}")
            body = data[position + 4:position + length] if kind in (STRNAME, SNAME, COLROW) else None
            if kind == BGNSTR:
                current = None
            elif kind == STRNAME:
                name = body.rstrip(b"\0").decode("ascii")
                current = structures.setdefault(name, {"shapes": 0, "references": {}})
            elif kind == ENDSTR:
                current = None
            elif kind in SHAPES and current is not None:
                current["shapes"] += 1
            elif kind in (SREF, AREF):
                reference = {"name": None, "count": 1}
            elif kind == SNAME and reference is not None:
                reference["name"] = body.rstrip(b"\0").decode("ascii")
            elif kind == COLROW and reference is not None:
                columns, rows = struct.unpack(">hh", body)
                reference["count"] = columns * rows
            elif kind == ENDEL and reference is not None:
                if current is None or reference["name"] is None:
                    fail(f"{path}: a placement outside any structure or without a cell name")
                references = current["references"]
                references[reference["name"]] = references.get(reference["name"], 0) + reference["count"]
                reference = None
            elif kind == ENDLIB:
                ended = True
                break
            position += length
    if not ended:
        fail(f"{path}: no end of library record, the file is cut short")
    return structures


def flat_count(structures, top, pattern):
    """Placements of cells matching pattern under top, through every level"""
    memo = {}

    def count(name):
        if name in memo:
            return memo[name]
        total = 0
        for child, times in structures.get(name, {"references": {}})["references"].items():
            if fnmatch.fnmatchcase(child, pattern):
                total += times
            total += times * count(child)
        memo[name] = total
        return total

    return count(top)


def main():
    parser = argparse.ArgumentParser(description="check that a merged GDS holds its partitions")
    parser.add_argument("gds", help="merged GDS of the block")
    parser.add_argument("--top", required=True, help="the top cell")
    parser.add_argument("--cell", required=True, help="the partition cell")
    parser.add_argument("--placements", type=int, required=True, help="placements of the partition in the top")
    parser.add_argument("--no-layout", action="append", default=[],
                        help="pattern of cells that may be placed with no layout, such as the kit's SRAMs")
    parser.add_argument("--fill", action="append", default=[], help="pattern of fill cells to count")
    args = parser.parse_args()

    if not Path(args.gds).is_file():
        fail(f"no GDS {args.gds}")
    print(f"gds_cells: reading {args.gds}")
    structures = read_structures(args.gds)
    print(f"gds_cells: {len(structures)} cells")

    # One top cell, the block
    placed = {child for structure in structures.values() for child in structure["references"]}
    tops = sorted(name for name in structures if name not in placed)
    if tops != [args.top]:
        fail(f"top cells {tops}, expected only {args.top}")
    allowed = lambda name: any(fnmatch.fnmatchcase(name, pattern) for pattern in args.no_layout)
    missing = sorted(name for name in placed if name not in structures)
    unexpected = [name for name in missing if not allowed(name)]
    if unexpected:
        fail(f"{len(unexpected)} placed cells have no structure, {unexpected[0]} first")

    # The partition's own layout, placed as often as the block has partitions
    if args.cell not in structures:
        fail(f"no cell {args.cell} in the GDS, so the partition's layout was not merged")
    partition = structures[args.cell]
    if partition["shapes"] == 0 and not partition["references"]:
        fail(f"cell {args.cell} is empty, so the partition's layout was not merged")
    placements = structures[args.top]["references"].get(args.cell, 0)
    if placements != args.placements:
        fail(f"{args.top} places {args.cell} {placements} times, expected {args.placements}")
    print(f"gds_cells: {args.cell} holds {partition['shapes']} shapes and "
          f"{sum(partition['references'].values())} cell placements, and {args.top} places it {placements} times")

    # Cells without layout must be among the allowed ones
    empty = sorted(name for name, structure in structures.items()
                   if structure["shapes"] == 0 and not structure["references"])
    unexpected = [name for name in empty if not allowed(name)]
    if unexpected:
        fail(f"{len(unexpected)} cells have no shapes, {unexpected[0]} first")
    print(f"gds_cells: placed without layout, as allowed: {' '.join(sorted(missing + empty)) or 'none'}")

    # Fill in the whole block
    for pattern in args.fill:
        own = sum(times for child, times in structures[args.top]["references"].items()
                  if fnmatch.fnmatchcase(child, pattern))
        print(f"gds_cells: {pattern} placed {flat_count(structures, args.top, pattern)} times in the block, "
              f"{own} of them in {args.top} itself")


if __name__ == "__main__":
    main()
