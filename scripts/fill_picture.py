#!/usr/bin/env python3
# Close-up picture of the metal fill

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Layer, datatype and colour of what the picture shows
SHOWN = {(10, 0): 0xc0392b, (10, 2): 0xc0392b, (10, 22): 0x2e86c1}


def fail(message):
    print(f"fill_picture: FAIL {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Draw Metal2 wires and fill in one window of the filled GDS")
parser.add_argument("--gds", required=True, type=Path)
parser.add_argument("--window", required=True, help="x1,y1,x2,y2 in um")
parser.add_argument("--output", required=True, type=Path)
arguments = parser.parse_args()
if not arguments.gds.is_file():
    fail(f"no file {arguments.gds}")
x1, y1, x2, y2 = (float(value) for value in arguments.window.split(","))

# Load the layout with every level of the hierarchy
view = lay.LayoutView()
view.load_layout(str(arguments.gds))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Show Metal2 wires in red and fill in blue
shown = set()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in SHOWN
    if key in SHOWN:
        properties.fill_color = SHOWN[key]
        properties.frame_color = SHOWN[key]
        properties.dither_pattern = 2
        shown.add(key)
    view.set_layer_properties(layers, properties)
    layers.next()
if (10, 22) not in shown or (10, 0) not in shown:
    fail(f"{arguments.gds} has no Metal2 wires or no Metal2 fill")

# Draw the window
view.zoom_box(db.DBox(x1, y1, x2, y2))
arguments.output.parent.mkdir(parents=True, exist_ok=True)
view.save_image(str(arguments.output), 1200, int(round(1200 * (y2 - y1) / (x2 - x1))))
print(f"fill_picture: wrote {arguments.output}", flush=True)
