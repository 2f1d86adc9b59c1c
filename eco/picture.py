#!/usr/bin/env python3
# Close-up of the ECO's cells

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layer and colour of each kind of cell
KINDS = {"start": (1, 0xd0d0d0), "added": (2, 0xc0392b), "clock": (3, 0x2e86c1), "repair": (4, 0xe6a817)}


def say(message):
    print(f"picture: {message}", flush=True)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_components(path):
    units = 1000
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x) / units, int(y) / units, orient))
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--added", required=True, help="names of the added cells, one a line")
    parser.add_argument("--margin", type=float, default=15.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components = read_components(args.def_file)
    with open(args.added) as handle:
        added = {line.strip() for line in handle if line.strip()}
    if not added:
        sys.exit("picture: no added cells")
    placed = {name: (master, x, y, orient) for name, master, x, y, orient in components}
    missing = sorted(added - set(placed))
    if missing:
        sys.exit(f"picture: {len(missing)} added cells not in the DEF, first {missing[0]}")

    # Frame the added cells
    left = min(placed[name][1] for name in added) - args.margin
    bottom = min(placed[name][2] for name in added) - args.margin
    right = max(placed[name][1] + sizes[placed[name][0]][0] for name in added) + args.margin
    top = max(placed[name][2] + sizes[placed[name][0]][1] for name in added) + args.margin

    # Draw each cell in the frame as a box of its kind
    layout = db.Layout()
    layout.dbu = 0.001
    top_cell = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for kind, (number, _) in KINDS.items()}
    counts = dict.fromkeys(KINDS, 0)
    for name, master, x, y, orient in components:
        if master not in sizes or re.match(r"sg13g2_fill_", master):
            continue
        width, height = sizes[master]
        if x > right or y > top or x + width < left or y + height < bottom:
            continue
        if name not in added:
            kind = "start"
        elif name.startswith("clkbuf_eco"):
            kind = "clock"
        elif re.match(r"(hold|fanout|rebuffer|split|load_slew|max_length|wire)\d+", name):
            kind = "repair"
        else:
            kind = "added"
        counts[kind] += 1
        box = db.DBox(x + 0.05, y + 0.05, x + width - 0.05, y + height - 0.05)
        top_cell.shapes(layers[kind]).insert(box)
    say(f"window {left:.1f} {bottom:.1f} {right:.1f} {top:.1f} um, cells by kind {counts}")

    # Show each kind in its colour
    sketch = args.output + ".gds"
    layout.write(sketch)
    view = lay.LayoutView()
    view.load_layout(sketch)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    colours = {number: colour for number, colour in KINDS.values()}
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        colour = colours.get(properties.source_layer, 0x000000)
        properties.fill_color = colour
        properties.frame_color = 0x606060 if properties.source_layer == 1 else colour
        properties.dither_pattern = 0
        view.set_layer_properties(layers, properties)
        layers.next()
    view.zoom_box(db.DBox(left, bottom, right, top))
    scale = 900 / (right - left)
    view.save_image(args.output, 900, max(200, int((top - bottom) * scale)))
    os.remove(sketch)
    say(f"wrote {args.output}")


if __name__ == "__main__":
    main()
