#!/usr/bin/env python3
# Picture of a placed block by unit

import argparse
import re
import struct
import sys
import zlib

import numpy as np

UNIT_COLOURS = {
    "u_nco": (230, 25, 75),
    "u_farrow": (60, 180, 75),
    "u_corr": (0, 130, 200),
    "u_loop": (245, 130, 48),
    "u_track": (145, 30, 180),
    "u_ring": (70, 200, 200),
}
OTHER = (170, 170, 170)
MARKED = (0, 0, 0)
MACRO_FILL = (215, 215, 215)
MACRO_EDGE = (60, 60, 60)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF with each unit's cells in its own colour")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--mark", help="regular expression of instance names drawn in black")
    parser.add_argument("--scale", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width, height = int(die[2] / args.scale) + 1, int(die[3] / args.scale) + 1
    image = np.full((height, width, 3), 255, np.uint8)
    mark = re.compile(args.mark) if args.mark else None
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)

    # Draw the macros, then the cells over them
    counts = {}
    places = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section)
    for macro_pass in (True, False):
        for name, master, x, y, orient in places:
            if master not in sizes:
                print(f"unit_picture: FAIL master {master} is in no LEF")
                return 1
            is_macro = master.startswith("RM_")
            if is_macro != macro_pass or master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            name = name.replace("\\", "")
            cell_width, cell_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            left, bottom = int(x) / dbu / args.scale, int(y) / dbu / args.scale
            x0, y0 = int(left), int(bottom)
            x1 = max(x0 + 1, int(left + cell_width / args.scale))
            y1 = max(y0 + 1, int(bottom + cell_height / args.scale))
            rows = slice(height - y1, height - y0)
            if is_macro:
                image[rows, x0:x1] = MACRO_FILL
                image[rows, x0] = image[rows, x1 - 1] = MACRO_EDGE
                image[height - y1, x0:x1] = image[height - y0 - 1, x0:x1] = MACRO_EDGE
                continue
            unit = name.split(".")[0]
            key = "marked" if mark and mark.search(name) else (unit if unit in UNIT_COLOURS else "other")
            image[rows, x0:x1] = MARKED if key == "marked" else UNIT_COLOURS.get(key, OTHER)
            counts[key] = counts.get(key, 0) + 1

    write_png(args.output, image)
    legend = ", ".join(f"{unit} rgb{colour}" for unit, colour in UNIT_COLOURS.items())
    print(f"unit_picture: wrote {args.output}, {width} x {height} pixels at {args.scale} um each")
    print(f"unit_picture: colours {legend}, other cells grey, marked cells black")
    print("unit_picture: cells " + ", ".join(f"{key} {count}" for key, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
