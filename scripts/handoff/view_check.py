#!/usr/bin/env python3
"""Partition views against the top's sign-off and the routed layout"""

import argparse
import hashlib
import re
import sys
import tomllib
from pathlib import Path

from pin_order import read_pins

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLOCKS = ("core_clk", "shift_clk")


class CheckError(Exception):
    pass


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_views(toml_path, macro, root):
    """LEF and Liberty by corner that the sign-off configuration names for a macro"""
    path = Path(toml_path)
    if not path.is_file():
        raise CheckError(f"no sign-off configuration {path}")
    config = tomllib.loads(path.read_text())
    variables = config.get("vars", {})

    # Take the macros of the included files too
    includes = config.get("include", [])
    macros = list(config.get("macro", []))
    for name in [includes] if isinstance(includes, str) else includes:
        included = Path(root) / re.sub(r"\$(\w+)", lambda match: str(variables.get(match.group(1), "")), name)
        if not included.is_file():
            raise CheckError(f"{path}: no included file {included}")
        macros += tomllib.loads(included.read_text()).get("macro", [])

    def resolve(value):
        def lookup(match):
            if match.group(1) not in variables:
                raise CheckError(f"{path}: ${match.group(1)} is not in [vars]")
            return str(variables[match.group(1)])
        return Path(root) / re.sub(r"\$(\w+)", lookup, value)

    entries = [entry for entry in macros if entry.get("name") == macro]
    if len(entries) != 1:
        raise CheckError(f"{path}: {len(entries)} [[macro]] entries named {macro}")
    entry = entries[0]
    if "lef" not in entry or not isinstance(entry.get("lib"), dict):
        raise CheckError(f"{path}: the {macro} entry names no lef or no lib table")
    libs = {}
    for name, value in entry["lib"].items():
        if name not in CORNERS:
            raise CheckError(f"{path}: unknown corner {name} for {macro}")
        libs[CORNERS[name]] = resolve(value)
    return resolve(entry["lef"]), libs


def read_lef(path, macro):
    """Size and pins of one macro, each pin with its use and its shapes in um"""
    text = Path(path).read_text()
    block = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not block:
        raise CheckError(f"{path}: no macro {macro}")
    body = block.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", match.group(2))
        shapes = set()
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, *(round(float(value), 3) for value in words[1:5])))
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = re.search(r"^\s*OBS\s*$", body, re.M) is not None
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def read_liberty(path, cell):
    """Pin names of one cell and the number of timing groups related to each clock"""
    text = Path(path).read_text()
    if not re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text, re.M):
        raise CheckError(f"{path}: no cell {cell}")
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M))
    related = {clock: len(re.findall(rf'related_pin\s*:\s*"{clock}"', text)) for clock in CLOCKS}
    return pins, related


def main():
    parser = argparse.ArgumentParser(description="check the handed-over partition views")
    parser.add_argument("--toml", required=True, help="the top's sign-off configuration")
    parser.add_argument("--root", required=True, help="project root, against which the configuration's paths count")
    parser.add_argument("--macro", required=True, help="the partition's cell name")
    parser.add_argument("--lef", required=True, help="handed-over LEF")
    parser.add_argument("--lib", action="append", required=True, help="CORNER=PATH of a handed-over Liberty file")
    parser.add_argument("--def", dest="def_file", required=True, help="the partition's routed DEF")
    args = parser.parse_args()

    try:
        handed_libs = {}
        for item in args.lib:
            corner, _, path = item.partition("=")
            handed_libs[corner] = Path(path)
        for path in [Path(args.lef), Path(args.def_file), *handed_libs.values()]:
            if not path.is_file():
                raise CheckError(f"no file {path}")

        # The same bytes as the top's sign-off reads
        lef, libs = signoff_views(args.toml, args.macro, args.root)
        if sorted(libs) != sorted(handed_libs):
            raise CheckError(f"corners {sorted(handed_libs)} handed over, sign-off reads {sorted(libs)}")
        pairs = [("LEF", Path(args.lef), lef)] + [(corner, handed_libs[corner], libs[corner]) for corner in sorted(libs)]
        for label, handed, read in pairs:
            if not read.is_file():
                raise CheckError(f"sign-off's {label} view {read} does not exist")
            handed_sum, read_sum = md5(handed), md5(read)
            if handed_sum != read_sum:
                raise CheckError(f"md5 of the handed-over {label} view {handed} is {handed_sum}, "
                                 f"sign-off reads {read} with {read_sum}")
            print(f"view_check: {label} md5 {handed_sum} equals sign-off's {read}")

        # The abstract matches the routed layout: size, pins and their shapes
        units, die, def_pins = read_pins(args.def_file)
        size, lef_pins, obstructions = read_lef(args.lef, args.macro)
        die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
        if any(abs(a - b) > 0.001 for a, b in zip(size, die_size)):
            raise CheckError(f"LEF size {size[0]:g} by {size[1]:g} um, routed die {die_size[0]:g} by {die_size[1]:g} um")
        layout_pins = {}
        for pin in def_pins:
            layout_pins[pin["name"]] = {(shape[0], *(round((value - origin) / units, 3)
                                                      for value, origin in zip(shape[1:], (die[0], die[1]) * 2)))
                                        for shape in pin["shapes"]}
        if set(lef_pins) != set(layout_pins):
            extra = sorted(set(lef_pins) ^ set(layout_pins))
            raise CheckError(f"{len(extra)} pins differ between the LEF and the routed DEF, {extra[0]} first")
        moved = [name for name in lef_pins if lef_pins[name]["shapes"] != layout_pins[name]]
        if moved:
            raise CheckError(f"{len(moved)} pins have other shapes in the LEF than in the routed DEF, {moved[0]} first")
        supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
        if not {"POWER", "GROUND"} <= {lef_pins[name]["use"] for name in supplies}:
            raise CheckError(f"the LEF has no power or no ground pin ({' '.join(supplies) or 'none'})")
        if not obstructions:
            raise CheckError("the LEF has no obstructions")
        print(f"view_check: LEF {size[0]:g} by {size[1]:g} um, {len(lef_pins)} pins as routed, "
              f"supply pins {' '.join(supplies)}, obstructions present")

        # Each timing model has every signal pin and arcs of both clocks
        signal_pins = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        for corner, path in sorted(handed_libs.items()):
            pins, related = read_liberty(path, args.macro)
            if pins != signal_pins:
                extra = sorted(pins ^ signal_pins)
                raise CheckError(f"{corner}: {len(extra)} pins differ between the Liberty and the LEF, {extra[0]} first")
            for clock, count in related.items():
                if count == 0:
                    raise CheckError(f"{corner}: no timing group related to {clock}")
            print(f"view_check: {corner} Liberty has all {len(pins)} signal pins, timing groups "
                  + ", ".join(f"{count} on {clock}" for clock, count in related.items()))
    except CheckError as error:
        print(f"view_check: FAIL {error}")
        sys.exit(1)
    print("view_check: the partition views are sign-off's and match the routed layout")


if __name__ == "__main__":
    main()
