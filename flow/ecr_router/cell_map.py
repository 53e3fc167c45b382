#!/usr/bin/env python3
# Placement map by unit

import argparse
import csv
import struct
import zlib

# Colours of the units; buffers and anything else share grey
COLOURS = {
    "u_merge": (214, 39, 40),
    "u_renorm": (255, 127, 14),
    "u_combine_store": (140, 86, 75),
    "u_gather_store": (227, 119, 194),
    "u_top_ctrl": (31, 119, 180),
    "u_ingress": (44, 160, 44),
    "u_cw_master": (148, 103, 189),
    "u_gl_master": (188, 189, 34),
    "u_control_ring": (23, 190, 207),
    "u_config_crossing": (23, 190, 207),
    "u_top_bist": (0, 0, 0),
    "u_bus_west": (90, 90, 200),
    "u_bus_east": (90, 90, 200),
}
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("image")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--ymax", type=float, default=0.0, help="crop above this height, in um")
    args = parser.parse_args()

    with open(args.cells) as handle:
        rows = list(csv.reader(handle))
    die_width, die_height = float(rows[0][1]), float(rows[0][2])
    top = args.ymax if args.ymax > 0 else die_height
    width = int(die_width * args.scale) + 1
    height = int(top * args.scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def paint(x0, y0, x1, y1, colour, outline):
        px0, px1 = int(x0 * args.scale), min(width - 1, int(x1 * args.scale))
        py0, py1 = int(y0 * args.scale), min(height - 1, int(y1 * args.scale))
        for py in range(max(py0, 0), py1 + 1):
            row = height - 1 - py
            for px in range(max(px0, 0), px1 + 1):
                if outline and py0 < py < py1 and px0 < px < px1:
                    continue
                at = (row * width + px) * 3
                pixels[at:at + 3] = bytes(colour)

    counts = {}
    for kind, group, *box in rows[1:]:
        x0, y0, x1, y1 = map(float, box)
        if y0 > top:
            continue
        if kind == "macro":
            paint(x0, y0, x1, y1, MACRO, True)
            continue
        colour = COLOURS.get(group, OTHER)
        counts[group if group in COLOURS else "other"] = counts.get(group if group in COLOURS else "other", 0) + 1
        paint(x0, y0, x1, y1, colour, False)
    write_png(args.image, width, height, pixels)
    print(f"cell_map: {args.image}, {width} x {height} px")
    for group, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"  {group:18s} {count:6d}  rgb{COLOURS.get(group, OTHER)}")


if __name__ == "__main__":
    main()
