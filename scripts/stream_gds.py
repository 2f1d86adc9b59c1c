#!/usr/bin/env python3
# Stream a routed DEF to GDS

import argparse
import sys
import time
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"stream: FAIL {message}", flush=True)
    sys.exit(1)


def report(message):
    print(f"stream: {message}", flush=True)


def shape_digest(cell, known):
    """A hash of a cell's shapes and of what lies below it, blind to the names of the cells below."""
    if cell.cell_index() not in known:
        layout = cell.layout()
        shapes = set()
        for layer, info in zip(layout.layer_indexes(), layout.layer_infos()):
            for shape in cell.shapes(layer).each():
                shapes.add((info.layer, info.datatype, str(shape.text if shape.is_text() else shape.polygon)))
        below = set()
        for instance in cell.each_inst():
            for place in instance.cell_inst.each_cplx_trans():
                below.add((shape_digest(instance.cell, known), str(place)))
        known[cell.cell_index()] = hash(frozenset(shapes | below))
    return known[cell.cell_index()]


parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' and macros' layouts")
parser.add_argument("--def", dest="def_file", required=True, type=Path)
parser.add_argument("--lef", action="append", required=True, type=Path, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True, type=Path, help="layouts of the cells and macros")
parser.add_argument("--map", required=True, type=Path, help="the kit's LEF/DEF layer map")
parser.add_argument("--output", required=True, type=Path)
arguments = parser.parse_args()
start = time.time()

for path in [arguments.def_file, arguments.map, *arguments.lef, *arguments.gds]:
    if not path.is_file():
        fail(f"no file {path}")

# Read the cells' and macros' layouts
# Each file stays a layout of its own, so that cells below two macros that
# share a name but differ (the 512x64 and 512x32 SRAMs have two) are copied
# apart instead of being merged.
libraries = []
for path in arguments.gds:
    library = db.Layout()
    library.read(str(path))
    libraries.append(library)
    report(f"read {path.name}: {library.cells()} cells")

# Read the DEF with every macro taken from those layouts
# The LEF files are given with their full paths, so nothing depends on the
# folder that the DEF lies in.
config = db.LEFDEFReaderConfiguration()
config.map_file = str(arguments.map.resolve())
config.lef_files = [str(path.resolve()) for path in arguments.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
config.produce_fills = True
config.produce_pins = True
config.produce_lef_pins = False
config.produce_labels = True
config.produce_lef_labels = False
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.dbu = 0.001
options = db.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 1
layout = db.Layout()
layout.read(str(arguments.def_file), options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"the DEF gave {len(tops)} top cells: {[cell.name for cell in tops]}")
top = tops[0]
report(f"read {arguments.def_file.name}: top {top.name}, {layout.cells()} cells, {top.child_instances()} instances")

# Check every placed master against its own layout
# A master that no GDS holds comes out empty, and one that the reader renamed
# or merged comes out with other shapes than its source.
sources = {}
for library in libraries:
    for cell in library.each_cell():
        sources.setdefault(cell.name, (library, cell))
digests, placed = {}, set()
for instance in top.each_inst():
    if not layout.cell(instance.cell_index).name.startswith("VIA_"):
        placed.add(instance.cell_index)
missing, changed = [], []
for index in sorted(placed):
    cell = layout.cell(index)
    if cell.name not in sources or cell.bbox().empty():
        missing.append(cell.name)
        continue
    library, source = sources[cell.name]
    if shape_digest(cell, digests) != shape_digest(source, {}):
        changed.append(cell.name)
if missing:
    fail(f"{len(missing)} masters have no layout: {', '.join(missing[:5])}")
if changed:
    fail(f"{len(changed)} masters differ from their layout: {', '.join(changed[:5])}")
report(f"checked {len(placed)} masters against their layouts")

# Check the block's pins and labels
pin_layers = [index for index, info in zip(layout.layer_indexes(), layout.layer_infos()) if info.datatype == 2]
label_layers = [index for index, info in zip(layout.layer_indexes(), layout.layer_infos()) if info.datatype == 25]
pins = sum(db.Region(top.shapes(index)).count() for index in pin_layers)
labels = {text.string for index in label_layers for text in db.Texts(top.shapes(index)).each()}
if not pins or not labels:
    fail(f"the top cell has {pins} pin shapes and {len(labels)} pin labels")
report(f"top pins: {pins} shapes, {len(labels)} labels")

# Write the top and everything below it
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
save.gds2_write_timestamps = False
arguments.output.parent.mkdir(parents=True, exist_ok=True)
partial = arguments.output.with_suffix(".gds.tmp")
top.write(str(partial), save)
partial.rename(arguments.output)
report(f"wrote {arguments.output} in {time.time() - start:.0f} s")
