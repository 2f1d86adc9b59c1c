#!/usr/bin/env python3
# Fill the block's GDS below TopMetal2

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
ACTIV = 1
GATPOLY = 5
METALS = [8, 10, 30, 50, 67, 126]
TOPMETAL2 = 134
EDGE_SEAL = 39
OUTLINE = (189, 4)

# Layers that the kit's filler reads to keep fill away from drawn shapes
DRAWN = [(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (26, 0), (28, 0), (31, 0), (46, 21),
         (8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0), (160, 0)]
PINS = {8: 2, 10: 2, 30: 2, 50: 2, 67: 2, 126: 2, 134: 2, 1: 2, 5: 2}

# The largest distance at which the filler looks at a drawn shape
# (TRANS sized by 4.9 um for TopMetal1), with some margin.
REACH = 6.0


def fail(message):
    print(f"fill: FAIL {message}", flush=True)
    sys.exit(1)


def report(message):
    print(f"fill: {message}", flush=True)


def flat(layout, cell, layer, datatype, region=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    if region is None:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(db.RecursiveShapeIterator(layout, cell, index, region, True))


def outlines(layout, top, names=None):
    """The placed outline of every instance in the top cell, or of the named masters only."""
    index = layout.find_layer(*OUTLINE)
    boxes = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if names is not None and cell.name not in names:
            continue
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        local = db.Region(shapes)
        for place in instance.cell_inst.each_cplx_trans():
            boxes.insert(local.transformed(place))
    return boxes.merged()


parser = argparse.ArgumentParser(description="Add the kit's metal and active fill to the block's top cell")
parser.add_argument("--input", required=True, type=Path, help="the unfilled GDS")
parser.add_argument("--output", required=True, type=Path)
parser.add_argument("--macro", action="append", required=True, help="masters that take no fill")
parser.add_argument("--edge", type=float, default=2.0, help="fill-free band inside the die edge, um")
parser.add_argument("--work", required=True, type=Path)
arguments = parser.parse_args()
start = time.time()

pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
kit = Path(pdk_root) / "ihp-sg13g2"
filler = kit / "libs.tech/klayout/tech/scripts/filler.py"
for path in [arguments.input, filler]:
    if not path.is_file():
        fail(f"no file {path}")

# Read the unfilled block
layout = db.Layout()
layout.read(str(arguments.input))
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{arguments.input} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu
die = top.bbox()
report(f"read {arguments.input.name}: top {top.name}, die {die.to_dtype(dbu)}")

# Find the macros and every cell's outline
macros = outlines(layout, top, set(arguments.macro))
cells = outlines(layout, top)
if macros.is_empty():
    fail(f"no instance of {', '.join(arguments.macro)}")
report(f"outlines: {macros.count()} macro areas, {cells.count()} merged cell areas")

# Build the filler's input
# The kit's filler fills only inside the holes of the seal ring, so a ring
# drawn around the die, minus an edge band, gives it the block's area. It
# reads every layer flat, so each layer is read only where it can steer the
# fill: metal outside the macros' interiors, and the device layers near the
# edges of the cells' area, which takes no Activ or GatPoly fill.
edge = int(round(arguments.edge / dbu))
reach = int(round(REACH / dbu))
inner = db.Box(die).enlarged(-edge, -edge)
ring = db.Region(db.Box(inner).enlarged(10 * edge, 10 * edge)) - db.Region(inner)
metal_area = db.Region(die) - macros.sized(-reach)
device_area = db.Region(die) - cells.sized(-reach)
prepared = db.Layout()
prepared.dbu = dbu
frame = prepared.create_cell(top.name)
frame.shapes(prepared.layer(EDGE_SEAL, 0)).insert(ring)
for layer, datatype in DRAWN:
    area = metal_area if layer in METALS else device_area
    shapes = flat(layout, top, layer, datatype, area)
    if layer in PINS:
        shapes += flat(layout, top, layer, PINS[layer], area)
    frame.shapes(prepared.layer(layer, datatype)).insert(shapes)

# Mark where the filler must not fill
# Activ and GatPoly fill stays off every cell's outline, filler cells
# included, and no fill enters a macro. TopMetal2 is left to the chip.
for layer in [ACTIV, GATPOLY]:
    frame.shapes(prepared.layer(layer, NOFILL_DATATYPE)).insert(cells)
for layer in METALS:
    frame.shapes(prepared.layer(layer, NOFILL_DATATYPE)).insert(macros)
frame.shapes(prepared.layer(TOPMETAL2, NOFILL_DATATYPE)).insert(db.Region(die))
arguments.work.mkdir(parents=True, exist_ok=True)
filler_input = arguments.work / "filler_input.oas"
filler_output = arguments.work / "filler_output.oas"
prepared.write(str(filler_input))
report(f"wrote the filler's input in {time.time() - start:.0f} s")

# Run the kit's filler
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit / "libs.tech/klayout"))
command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(filler), "-rd", f"output_file={filler_output}", str(filler_input)]
filler_output.unlink(missing_ok=True)
with open(arguments.work / "filler.log", "w") as log:
    process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        log.write(line)
        if line.startswith(("Start", "Filling", "Skip")):
            report(f"{time.time() - start:.0f} s: {line.strip()}")
    status = process.wait()
if status != 0 or not filler_output.is_file():
    fail(f"the kit's filler ended with status {status}, see {arguments.work / 'filler.log'}")
report(f"kit's filler done at {time.time() - start:.0f} s")

# Copy the fill into the block's top cell
# The fill masters take the block's name, so that they cannot clash with
# the chip's own fill masters when the block's GDS is merged.
filled = db.Layout()
filled.read(str(filler_output))
if abs(filled.dbu - dbu) > 1e-9:
    fail(f"the filler wrote a database unit of {filled.dbu} um")
masters = {}
for cell in filled.each_cell():
    if not cell.name.endswith("_FILL_CELL"):
        continue
    master = layout.create_cell(f"{top.name}_{cell.name}")
    for index, info in zip(filled.layer_indexes(), filled.layer_infos()):
        if cell.shapes(index).is_empty():
            continue
        if info.datatype != FILL_DATATYPE:
            fail(f"fill master {cell.name} has shapes on {info}")
        master.shapes(layout.layer(info)).insert(cell.shapes(index))
    masters[cell.cell_index()] = master.cell_index()
placed = 0
for instance in filled.top_cell().each_inst():
    if instance.cell_index not in masters:
        fail(f"the filler placed {instance.cell.name}, which is no fill master")
    array = instance.cell_inst.dup()
    array.cell_index = masters[instance.cell_index]
    top.insert(array)
    placed += array.size()
report(f"placed {placed} fill cells of {len(masters)} masters")

# Check where the fill went
fill = {layer: flat(layout, top, layer, FILL_DATATYPE) for layer in [ACTIV, GATPOLY] + METALS}
die_area = die.area() * dbu * dbu
for layer, shapes in fill.items():
    report(f"fill on {layer}/{FILL_DATATYPE}: {shapes.count()} shapes, {shapes.area() * dbu * dbu / die_area:.2%} of the die")
    if not (shapes & macros).is_empty():
        fail(f"fill on {layer}/{FILL_DATATYPE} inside a macro")
    if not (shapes - db.Region(inner)).is_empty():
        fail(f"fill on {layer}/{FILL_DATATYPE} in the band along the die edge")
for layer in [ACTIV, GATPOLY]:
    if not (fill[layer] & cells).is_empty():
        fail(f"fill on {layer}/{FILL_DATATYPE} over a cell outline")
if fill[ACTIV].is_empty() or any(fill[layer].is_empty() for layer in METALS):
    fail("a layer below TopMetal2 took no fill")
on_topmetal2 = [info for index, info in zip(layout.layer_indexes(), layout.layer_infos())
                if info.layer == TOPMETAL2 and not top.begin_shapes_rec(index).at_end()]
if on_topmetal2:
    fail(f"shapes on TopMetal2: {', '.join(str(info) for info in on_topmetal2)}")
report("fill is outside the macros and the edge band, no Activ or GatPoly fill over a cell, TopMetal2 empty")

# Write the filled block
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
save.gds2_write_timestamps = False
arguments.output.parent.mkdir(parents=True, exist_ok=True)
partial = arguments.output.with_suffix(".gds.tmp")
top.write(str(partial), save)
partial.rename(arguments.output)
report(f"wrote {arguments.output} in {time.time() - start:.0f} s")
