#!/usr/bin/env python3
# Provisional partition views

import argparse
import pathlib
import re
import sys

WIDTH = 154.0
HEIGHT = 232.0
EDGE_PIN_LAYER = "M4"
SOUTH_PIN_LAYER = "M5"
SUPPLY_LAYER = "M6"
SUPPLY_PITCH = 10.8
SUPPLY_WIDTH = 0.544
SOUTH_PIN_PITCH = 0.192

# Guessed timing of the partition's registered ports, in ps
INPUT_SETUP = 80.0
INPUT_HOLD = 10.0
OUTPUT_DELAY = 150.0
OUTPUT_SLEW = 20.0
PIN_CAP = 1.0


def read_ports(spec):
    text = spec.read_text()
    start = text.index("\nPartition ports\n")
    end = text.index("\nScore write\n")
    ports = []
    for line in text[start:end].splitlines():
        match = re.match(r"^``(\w+)``\s+(\d+)\s+(in|out)\b", line)
        if match:
            ports.append((match.group(1), int(match.group(2)), match.group(3)))
    if not ports:
        sys.exit("partition_stub: no partition ports found in " + str(spec))
    return ports


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def pin_related_clock(name):
    if name.startswith("scan_"):
        return "shift_clk"
    if name in ("core_clk", "shift_clk", "test_mode", "scan_en"):
        return None
    return "core_clk"


def write_lef(ports, path):
    lines = [
        "# Provisional abstract written by flow/ecr_router/partition_stub.py",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO ecr_partition",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN ecr_partition 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    def pin(name, direction, layer, rect, use="SIGNAL"):
        x0, y0, x1, y1 = rect
        lines.extend([
            f"  PIN {name}",
            f"    DIRECTION {direction} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {layer} ;",
            f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;",
            "    END",
            f"  END {name}",
        ])

    # Place the bus with bit i at the same height on both edges
    bus_bits = 521
    bus_pitch = (HEIGHT - 8.0) / bus_bits
    for index in range(bus_bits):
        y = 4.0 + (index + 0.5) * bus_pitch
        y = round(y / 0.048) * 0.048 + 0.003
        pin(f"act_in[{index}]", "INPUT", EDGE_PIN_LAYER, (0.0, y - 0.012, 0.4, y + 0.012))
        pin(f"act_out[{index}]", "OUTPUT", EDGE_PIN_LAYER, (WIDTH - 0.4, y - 0.012, WIDTH, y + 0.012))

    # Spread the other pins along the south edge, centred
    south = []
    for name, width, direction in ports:
        if name in ("act_in", "act_out"):
            continue
        for bit in bits(name, width):
            south.append((bit, "INPUT" if direction == "in" else "OUTPUT"))
    span = len(south) * SOUTH_PIN_PITCH
    if span > WIDTH - 4.0:
        sys.exit("partition_stub: south pins do not fit the edge")
    x = (WIDTH - span) / 2
    for bit, direction in south:
        centre = round((x + SOUTH_PIN_PITCH / 2) / 0.048) * 0.048
        pin(bit, direction, SOUTH_PIN_LAYER, (centre - 0.012, 0.0, centre + 0.012, 0.4))
        x += SOUTH_PIN_PITCH

    # Alternate supply straps across the width
    straps = {"VDD": [], "VSS": []}
    y = SUPPLY_PITCH / 2
    net = "VDD"
    while y + SUPPLY_WIDTH < HEIGHT - 1.0:
        straps[net].append(y)
        net = "VSS" if net == "VDD" else "VDD"
        y += SUPPLY_PITCH / 2
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                      f"      LAYER {SUPPLY_LAYER} ;"])
        for y in straps[net]:
            lines.append(f"        RECT 1.000 {y:.3f} {WIDTH - 1.0:.3f} {y + SUPPLY_WIDTH:.3f} ;")
        lines.extend(["    END", f"  END {net}"])

    # Block the inside, leaving the pin edges free
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3"):
        lines.extend([f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"])
    lines.extend([f"    LAYER {EDGE_PIN_LAYER} ;", f"      RECT 0.600 0.000 {WIDTH - 0.6:.3f} {HEIGHT:.3f} ;"])
    lines.extend([f"    LAYER {SOUTH_PIN_LAYER} ;", f"      RECT 0.000 0.600 {WIDTH:.3f} {HEIGHT:.3f} ;"])
    lines.append(f"    LAYER {SUPPLY_LAYER} ;")
    edges = sorted(straps["VDD"] + straps["VSS"])
    bottom = 0.0
    for y in edges:
        if y - 0.1 > bottom + 0.1:
            lines.append(f"      RECT 0.000 {bottom + 0.1:.3f} {WIDTH:.3f} {y - 0.1:.3f} ;")
        bottom = y + SUPPLY_WIDTH
    lines.append(f"      RECT 0.000 {bottom + 0.1:.3f} {WIDTH:.3f} {HEIGHT:.3f} ;")
    lines.extend(["  END", "END ecr_partition", "", "END LIBRARY", ""])
    path.write_text("\n".join(lines))


CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}


def write_lib(ports, path, corner):
    voltage, temperature = CORNERS[corner]
    out = [
        f"library (ecr_partition_stub_{corner}) {{",
        "  comment : \"provisional view written by flow/ecr_router/partition_stub.py\" ;",
        "  delay_model : table_lookup ;",
        "  time_unit : \"1ps\" ;",
        "  voltage_unit : \"1V\" ;",
        "  current_unit : \"1mA\" ;",
        "  pulling_resistance_unit : \"1kohm\" ;",
        "  leakage_power_unit : \"1nW\" ;",
        "  capacitive_load_unit (1, ff) ;",
        "  nom_process : 1 ;",
        f"  nom_temperature : {temperature:g} ;",
        f"  nom_voltage : {voltage:g} ;",
        f"  operating_conditions ({corner}) {{ process : 1 ; temperature : {temperature:g} ; voltage : {voltage:g} ; }}",
        f"  default_operating_conditions : {corner} ;",
        "  default_max_transition : 320 ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
        "  bus_naming_style : \"%s[%d]\" ;",
    ]
    for name, width, _ in ports:
        if width > 1:
            out.extend([
                f"  type ({name}_type) {{",
                "    base_type : array ;",
                "    data_type : bit ;",
                f"    bit_width : {width} ;",
                f"    bit_from : {width - 1} ;",
                "    bit_to : 0 ;",
                "    downto : true ;",
                "  }",
            ])
    out.extend([
        "  cell (ecr_partition) {",
        f"    area : {WIDTH * HEIGHT:.1f} ;",
        "    interface_timing : true ;",
        "    dont_touch : true ;",
        "    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }",
        "    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }",
    ])

    def scalar(group, value):
        return f"          {group} (scalar) {{ values (\"{value:.1f}\") ; }}"

    for name, width, direction in ports:
        related = pin_related_clock(name)
        body = [f"        direction : {'input' if direction == 'in' else 'output'} ;"]
        if direction == "in":
            body.append(f"        capacitance : {PIN_CAP:.2f} ;")
        if name in ("core_clk", "shift_clk"):
            body.append("        clock : true ;")
        if related and direction == "in":
            for kind, value in (("setup_rising", INPUT_SETUP), ("hold_rising", INPUT_HOLD)):
                body.extend([
                    "        timing () {",
                    f"          related_pin : \"{related}\" ;",
                    f"          timing_type : {kind} ;",
                    scalar("rise_constraint", value),
                    scalar("fall_constraint", value),
                    "        }",
                ])
        if related and direction == "out":
            body.extend([
                "        timing () {",
                f"          related_pin : \"{related}\" ;",
                "          timing_type : rising_edge ;",
                scalar("cell_rise", OUTPUT_DELAY),
                scalar("cell_fall", OUTPUT_DELAY),
                scalar("rise_transition", OUTPUT_SLEW),
                scalar("fall_transition", OUTPUT_SLEW),
                "        }",
            ])
        if width > 1:
            out.append(f"    bus ({name}) {{")
            out.append(f"      bus_type : {name}_type ;")
            out.extend(line[2:] for line in body)
            out.append("    }")
        else:
            out.append(f"    pin ({name}) {{")
            out.extend(line[2:] for line in body)
            out.append("    }")
    out.extend(["  }", "}", ""])
    path.write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", default="doc/interface.rst")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = read_ports(pathlib.Path(args.spec))
    print(f"partition_stub: {len(ports)} ports read")
    write_lef(ports, out / "ecr_partition.lef")
    for corner in CORNERS:
        write_lib(ports, out / f"ecr_partition_{corner}.lib", corner)
    print(f"partition_stub: wrote {out}/ecr_partition.lef and three Liberty views")


if __name__ == "__main__":
    main()
