#!/usr/bin/env python3
"""Placement map of a DEF: macros grey, cells dim, chosen groups in colour."""

import re
import struct
import sys
import zlib

import numpy as np

COLOURS = [(230, 60, 60), (60, 200, 90), (70, 130, 240), (240, 200, 40), (200, 80, 220), (40, 210, 210), (255, 140, 0), (255, 255, 255)]
SCALE = 4  # pixels per um


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: placement_map.py DEF PNG MACRO_MASTER [GROUP_REGEX ...]")
    def_path, png_path, macro_master = sys.argv[1:4]
    groups = [re.compile(pattern) for pattern in sys.argv[4:]]
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    image = np.full((height, width, 3), 16, dtype=np.uint8)

    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    counts = [0] * len(groups)
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", components):
        name, master, x, y, _ = match.groups()
        name = name.replace("\\", "")
        x0 = int((int(x) / units - die[0]) * SCALE)
        y0 = int((int(y) / units - die[1]) * SCALE)
        if master == macro_master:
            # 16.72 by 84 um, upright in R0 and MY
            x1, y1 = x0 + int(16.72 * SCALE), y0 + int(84.0 * SCALE)
            image[height - y1:height - y0, x0:x1] = (120, 120, 120)
            continue
        colour = (70, 70, 80)
        for index, group in enumerate(groups):
            if group.search(name):
                colour = COLOURS[index % len(COLOURS)]
                counts[index] += 1
                break
        image[max(0, height - y0 - 2):height - y0, x0:x0 + 2] = colour
    write_png(png_path, image)
    for group, count in zip(sys.argv[4:], counts):
        print(f"placement_map: {count} cells match {group}")
    print(f"placement_map: {png_path}")


if __name__ == "__main__":
    main()
