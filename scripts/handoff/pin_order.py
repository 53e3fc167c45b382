#!/usr/bin/env python3
"""Pin order of a routed level"""

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(rf"\(\s*({NUMBER})\s+({NUMBER})\s*\)")
PLACEMENT = re.compile(rf"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*({NUMBER})\s+({NUMBER})\s*\)\s*(\w+)")
LAYER_RECT = re.compile(rf"\+\s*LAYER\s+(\S+)(?:\s+\+\s*\w+\s+\S+)*\s*\(\s*({NUMBER})\s+({NUMBER})\s*\)\s*\(\s*({NUMBER})\s+({NUMBER})\s*\)")

# Orientation of a pin's shapes about its placement point
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# Counterclockwise from the south-west corner
EDGE_ORDER = {"S": 0, "E": 1, "N": 2, "W": 3}


def fail(message):
    print(f"pin_order: FAIL {message}")
    sys.exit(1)


def read_pins(path):
    """Units, die box and the pins of a DEF, each with its shapes in database units"""
    units = None
    die = None
    pins = []
    in_pins = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_pins:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    points = [(float(x), float(y)) for x, y in POINT.findall(stripped)]
                    if len(points) != 2:
                        fail(f"{path}: a die area that is no rectangle: {stripped}")
                    die = (min(p[0] for p in points), min(p[1] for p in points),
                           max(p[0] for p in points), max(p[1] for p in points))
                elif stripped.startswith("PINS "):
                    in_pins = True
                continue
            if stripped.startswith("END PINS"):
                break
            statement += " " + stripped
            if statement.rstrip().endswith(";"):
                pins.append(parse_pin(statement.strip(), path))
                statement = ""
        else:
            fail(f"{path}: no complete PINS section")
    if units is None or die is None:
        fail(f"{path}: no units or die area ahead of the pins")
    if statement.strip():
        fail(f"{path}: pin statement left open: {statement.strip()[:80]}")
    return units, die, pins


def parse_pin(text, path):
    """One pin statement: name, net use, direction and shapes"""
    if not text.startswith("- "):
        fail(f"{path}: unparsed line in PINS: {text[:80]}")
    name = text.split()[1]
    use = re.search(r"\+\s*USE\s+(\w+)", text)
    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
    if "POLYGON" in text or "VIA" in text.split():
        fail(f"{path}: pin {name} has a polygon or via shape, which this script does not read")

    # Each port has its own shapes and placement
    ports = re.split(r"\+\s*PORT\b", text)
    if len(ports) > 1:
        ports = ports[1:]
    shapes = []
    for port in ports:
        placement = PLACEMENT.search(port)
        rects = LAYER_RECT.findall(port)
        if not placement or not rects:
            fail(f"{path}: pin {name} has a port with no placement or no shape")
        x0, y0, orient = float(placement.group(1)), float(placement.group(2)), placement.group(3)
        if orient not in TRANSFORMS:
            fail(f"{path}: pin {name} has an unknown orientation {orient}")
        turn = TRANSFORMS[orient]
        for layer, x1, y1, x2, y2 in rects:
            corners = [turn(float(x1), float(y1)), turn(float(x2), float(y2))]
            xs = [x0 + corner[0] for corner in corners]
            ys = [y0 + corner[1] for corner in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return {
        "name": name,
        "use": use.group(1) if use else "SIGNAL",
        "direction": direction.group(1) if direction else "INOUT",
        "shapes": shapes,
    }


def edges_touched(shape, die):
    _, x1, y1, x2, y2 = shape
    touched = []
    if y1 <= die[1]:
        touched.append("S")
    if x2 >= die[2]:
        touched.append("E")
    if y2 >= die[3]:
        touched.append("N")
    if x1 <= die[0]:
        touched.append("W")
    return touched


def main():
    parser = argparse.ArgumentParser(description="write the pin order of a routed DEF as CSV")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("csv_file", help="pin order to write")
    parser.add_argument("--rule", action="append", default=[],
                        help="PATTERN=EDGE: signal pins matching PATTERN must lie on EDGE; the first match applies")
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        fail(f"no DEF {args.def_file}")
    rules = []
    for rule in args.rule:
        pattern, _, edge = rule.partition("=")
        if edge not in EDGE_ORDER:
            fail(f"rule {rule} names no edge of N, S, E or W")
        rules.append((pattern, edge))

    units, die, pins = read_pins(args.def_file)
    print(f"pin_order: {len(pins)} pins in {args.def_file}, die {die[2] / units:g} by {die[3] / units:g} um")

    # Place each signal pin on the one edge that its shapes touch
    rows = []
    problems = []
    for pin in pins:
        touched = sorted({edge for shape in pin["shapes"] for edge in edges_touched(shape, die)},
                         key=EDGE_ORDER.get)
        layers = sorted({shape[0] for shape in pin["shapes"]})
        x1 = min(shape[1] for shape in pin["shapes"])
        y1 = min(shape[2] for shape in pin["shapes"])
        x2 = max(shape[3] for shape in pin["shapes"])
        y2 = max(shape[4] for shape in pin["shapes"])
        supply = pin["use"] in ("POWER", "GROUND")
        if not supply:
            if len(touched) != 1:
                problems.append(f"signal pin {pin['name']} touches {len(touched)} die edges ({' '.join(touched) or 'none'})")
            for pattern, edge in rules:
                if fnmatch.fnmatchcase(pin["name"], pattern):
                    if touched != [edge]:
                        problems.append(f"signal pin {pin['name']} lies on {' '.join(touched) or 'no edge'}, not {edge}")
                    break
        rows.append({
            "pin": pin["name"],
            "direction": pin["direction"].lower(),
            "use": pin["use"].lower(),
            "edge": " ".join(touched) if touched else "inside",
            "layer": " ".join(layers),
            "x_um": f"{(x1 + x2) / 2 / units:.3f}",
            "y_um": f"{(y1 + y2) / 2 / units:.3f}",
            "shapes": len(pin["shapes"]),
        })
    for problem in problems[:20]:
        print(f"pin_order: FAIL {problem}")
    if problems:
        print(f"pin_order: FAIL {len(problems)} pins break the edge rules")
        sys.exit(1)

    # Signal pins counterclockwise from the south-west corner, supply pins last
    def order(row):
        if row["use"] in ("power", "ground"):
            return (4, 0.0, row["pin"])
        x, y = float(row["x_um"]), float(row["y_um"])
        along = {"S": x, "E": y, "N": -x, "W": -y}[row["edge"]]
        return (EDGE_ORDER[row["edge"]], along, row["pin"])

    rows.sort(key=order)
    with open(args.csv_file, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)

    # Report the count on each edge and layer
    counts = {}
    for row in rows:
        key = (row["edge"], row["layer"])
        counts[key] = counts.get(key, 0) + 1
    for (edge, layer), count in sorted(counts.items()):
        print(f"pin_order: edge {edge} layer {layer}: {count} pins")
    print(f"pin_order: wrote {len(rows)} pins to {args.csv_file}")


if __name__ == "__main__":
    main()
