#!/usr/bin/env python3
"""Masks changed between two GDS files"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

# Margin around each change in which the merged masks are compared, in um
WINDOW_MARGIN = 1.0


def layer_names(properties):
    """Layer and datatype to name and purpose, from the platform's layer properties"""
    names = {}
    text = Path(properties).read_text()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@1</source>", text):
        words = name.split()
        # Entries read 'LAYER / DATATYPE NAME PURPOSE'
        if len(words) >= 5:
            names[source] = (words[3], words[4])
    return names


def instances(cell):
    return {f"{inst.cell.name} {inst.cplx_trans} {inst.na} {inst.nb}": inst for inst in cell.each_inst()}


def texts(cell, index):
    return sorted(str(shape.text) for shape in cell.shapes(index).each(kdb.Shapes.STexts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the platform's KLayout layer properties")
    parser.add_argument("--allowed", nargs="*", default=[], help="layer names that may change")
    parser.add_argument("--out", help="the list of changed masks")
    args = parser.parse_args()

    names = layer_names(args.layers)
    layouts = []
    for path in (args.before, args.after):
        if not Path(path).is_file():
            print(f"masks: FAIL no GDS {path}")
            return 1
        layout = kdb.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            print(f"masks: FAIL no cell {args.top} in {path}")
            return 1
        layouts.append(layout)
        print(f"masks: read {path}, {layout.cells()} cells")
    before, after = layouts
    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})

    # Every cell but the top must be drawn the same
    failures = []
    cells_before = {cell.name for cell in before.each_cell()}
    cells_after = {cell.name for cell in after.each_cell()}
    for name in sorted(cells_before ^ cells_after):
        failures.append(f"cell {name} is in one GDS only")
    for name in sorted((cells_before & cells_after) - {args.top}):
        if set(instances(before.cell(name))) != set(instances(after.cell(name))):
            failures.append(f"cell {name} places other cells")
        for layer, datatype in layers:
            index_before = before.find_layer(layer, datatype)
            index_after = after.find_layer(layer, datatype)
            own_before = kdb.Region() if index_before is None else kdb.Region(before.cell(name).shapes(index_before))
            own_after = kdb.Region() if index_after is None else kdb.Region(after.cell(name).shapes(index_after))
            if not (own_before ^ own_after).is_empty():
                failures.append(f"cell {name} changed on {layer}/{datatype}")

    # Find where the top changed: its own shapes and the cells it places
    top_before = before.cell(args.top)
    top_after = after.cell(args.top)
    windows = kdb.Region()
    placed_before = instances(top_before)
    placed_after = instances(top_after)
    for key in set(placed_before) ^ set(placed_after):
        inst = placed_before.get(key) or placed_after.get(key)
        windows.insert(inst.dbbox().to_itype(before.dbu))
    for layer, datatype in layers:
        index_before = before.find_layer(layer, datatype)
        index_after = after.find_layer(layer, datatype)
        own_before = kdb.Region() if index_before is None else kdb.Region(top_before.shapes(index_before))
        own_after = kdb.Region() if index_after is None else kdb.Region(top_after.shapes(index_after))
        windows += (own_before ^ own_after).extents()
        if (index_before is None) != (index_after is None) or (
                index_before is not None and texts(top_before, index_before) != texts(top_after, index_after)):
            failures.append(f"the top's labels changed on {layer}/{datatype}")
    margin = int(round(WINDOW_MARGIN / before.dbu))
    windows = windows.sized(margin).merged()
    print(f"masks: {(set(placed_before) ^ set(placed_after)).__len__()} placements of the top differ, "
          f"compared in {windows.count()} windows")

    # Compare the merged masks, flattened, inside the windows
    changed = []
    for layer, datatype in layers:
        merged = []
        for layout in (before, after):
            index = layout.find_layer(layer, datatype)
            region = kdb.Region()
            if index is not None:
                for box in windows.each():
                    region += kdb.Region(layout.cell(args.top).begin_shapes_rec_touching(index, box.bbox()))
            merged.append(region.merged() & windows)
        difference = merged[0] ^ merged[1]
        if not difference.is_empty():
            changed.append((layer, datatype, difference.area() * before.dbu * before.dbu, difference.count()))

    # Name each changed mask, and judge it against the allowed layers
    lines = []
    for layer, datatype, area, count in changed:
        mask, purpose = names.get(f"{layer}/{datatype}", (f"{layer}/{datatype}", "unnamed"))
        allowed = mask in args.allowed
        lines.append(f"{layer}/{datatype} {mask} {purpose}: {count} shapes differ, {area:.3f} um2"
                     f"{'' if allowed else '  NOT ALLOWED'}")
        if not allowed:
            failures.append(f"{mask} {purpose} changed")
    for line in lines:
        print(f"masks: {line}")
    if args.out:
        Path(args.out).write_text("".join(f"{line}\n" for line in lines))
    if not lines:
        print("masks: no mask changed")
    if failures:
        print(f"masks: FAIL {'; '.join(failures[:20])}")
        return 1
    print(f"masks: pass, {len(lines)} masks changed, each one a fix may change")
    return 0


if __name__ == "__main__":
    sys.exit(main())
