#!/usr/bin/env python3
# Fill the block's GDS below TopMetal2

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
PIN_DATATYPE = 2
ACTIV = 1
GATPOLY = 5
TOPMETAL1 = 126
TOPMETAL2 = 134
EDGE_SEAL = 39
OUTLINE = (189, 4)

# The kit's Activ fill rules: the space to each drawn layer, um
# Activ fill takes the same widths and space as metal fill.
ACTIV_SPACE = {(1, 0): 0.42, (5, 0): 1.1, (6, 0): 1.1, (31, 0): 1.0, (32, 0): 1.0, (26, 0): 1.0, (46, 21): 1.5}
ACTIV_SHAPES = [(5, 5), (3, 5), (5, 3), (2, 5), (5, 2), (1, 5), (5, 1), (2, 2), (1, 2), (2, 1), (1, 1)]

# The kit's metal fill rules, um
FILL_MIN_WIDTH = 1.0
FILL_MAX_WIDTH = 5.0
FILL_SPACE = 0.42
WIRE_SPACE = 0.42

# Metal layers below TopMetal1, their routing directions and the fill's space to wires, um
# Metal3 to Metal5 have more room than the density rules need, so their fill
# keeps farther from the wires than the kit's minimum, which lowers the
# coupling that it adds to them.
METALS = {8: ("Metal1", "horizontal", WIRE_SPACE), 10: ("Metal2", "vertical", WIRE_SPACE),
          30: ("Metal3", "horizontal", 0.8), 50: ("Metal4", "vertical", 1.2), 67: ("Metal5", "horizontal", 1.2)}

# Distance of the metal fill from clock wires on their own layer and on the
# layers above and below them, um
# With fill at the kit's minimum space from every wire, the fill timing
# estimate slowed the clock trees by up to 0.5 ns at the slow corner, and the
# ports' clock to output with them.
CLOCK_SPACE = 2.0
CLOCK_CLEARANCE = 1.0

# Metal fill shapes, across and along the routing direction, um
# Each pass fills what the larger shapes left, so open areas take 5 um
# squares and the channels between wires take strips that run with them.
FILL_SHAPES = [(5.0, 5.0), (2.0, 5.0), (1.0, 5.0), (1.0, 2.5), (1.0, 1.0)]

# Layers that the kit's filler reads to keep fill away from drawn shapes
DRAWN = [(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (26, 0), (28, 0), (31, 0), (46, 21),
         (8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0), (160, 0)]
PINS = {8: 2, 10: 2, 30: 2, 50: 2, 67: 2, 126: 2, 134: 2, 1: 2, 5: 2}

# The largest distance at which the kit's filler looks at a drawn shape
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


def clock_wires(def_file, lefs, layer_map):
    """The routed wires of the DEF's clock nets on each metal layer below TopMetal1."""
    text = def_file.read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no NETS section in {def_file}")
    names = set()
    for block in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if head and re.search(r"\+\s+USE\s+CLOCK\b", block):
            names.update({head.group(1), head.group(1).replace("\\", "")})
    if not names:
        fail(f"no clock net in {def_file}")
    config = db.LEFDEFReaderConfiguration()
    config.map_file = str(layer_map.resolve())
    config.lef_files = [str(path.resolve()) for path in lefs]
    config.read_lef_with_def = False
    for option in ["cell_outlines", "placement_blockages", "regions", "blockages", "obstructions", "fills",
                   "pins", "lef_pins", "labels", "lef_labels", "special_routing"]:
        setattr(config, f"produce_{option}", False)
    config.produce_routing = True
    config.produce_via_geometry = False
    config.net_property_name = "net"
    config.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.warn_level = 0
    routing = db.Layout()
    routing.read(str(def_file), options)
    wires, found = {}, set()
    for layer in METALS:
        wires[layer] = db.Region()
        index = routing.find_layer(layer, 0)
        if index is None:
            continue
        for shape in routing.top_cell().shapes(index).each():
            net = shape.property("net")
            if net in names:
                wires[layer].insert(shape.polygon)
                found.add(net)
        wires[layer].merge()
    if not found:
        fail(f"none of the {len(names) // 2} clock nets has a wire in {def_file}")
    return wires, len(found)


parser = argparse.ArgumentParser(description="Add metal and active fill to the block's top cell")
parser.add_argument("--input", required=True, type=Path, help="the unfilled GDS")
parser.add_argument("--output", required=True, type=Path)
parser.add_argument("--macro", action="append", required=True, help="masters that take no fill")
parser.add_argument("--edge", type=float, default=2.0, help="fill-free band inside the die edge, um")
parser.add_argument("--work", required=True, type=Path)
parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the routed DEF, for the clock nets")
parser.add_argument("--lef", action="append", required=True, type=Path, help="technology LEF first")
parser.add_argument("--map", required=True, type=Path, help="the kit's LEF/DEF layer map")
arguments = parser.parse_args()
start = time.time()

pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
kit = Path(pdk_root) / "ihp-sg13g2"
filler = kit / "libs.tech/klayout/tech/scripts/filler.py"
for path in [arguments.input, filler, arguments.def_file, arguments.map, *arguments.lef]:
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

# Build the kit filler's input
# The kit's filler draws the TopMetal1 fill here. It fills
# only inside the holes of the seal ring, so a ring drawn around the die,
# minus an edge band, gives it the block's area. It
# reads every layer flat, so each layer is read only where it can steer the
# fill: metal outside the macros' interiors, and the device layers near the
# edges of the cells' area, which takes no Activ or GatPoly fill.
metal_layers = list(METALS) + [TOPMETAL1, TOPMETAL2]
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
    area = metal_area if layer in metal_layers else device_area
    shapes = flat(layout, top, layer, datatype, area)
    if layer in PINS:
        shapes += flat(layout, top, layer, PINS[layer], area)
    frame.shapes(prepared.layer(layer, datatype)).insert(shapes)

# Mark where the filler must not fill
# Activ and GatPoly fill stays off every cell's outline, filler cells
# included, and no fill enters a macro. TopMetal2 is left to the chip.
for layer in [ACTIV, GATPOLY]:
    frame.shapes(prepared.layer(layer, NOFILL_DATATYPE)).insert(cells)
for layer in list(METALS) + [TOPMETAL1]:
    frame.shapes(prepared.layer(layer, NOFILL_DATATYPE)).insert(macros)
frame.shapes(prepared.layer(TOPMETAL2, NOFILL_DATATYPE)).insert(db.Region(die))
arguments.work.mkdir(parents=True, exist_ok=True)
filler_input = arguments.work / "filler_input.oas"
filler_output = arguments.work / "filler_output.oas"
prepared.write(str(filler_input))
report(f"wrote the filler's input in {time.time() - start:.0f} s")

# Run the kit's filler without its Activ and metal steps
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit / "libs.tech/klayout"))
command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(filler), "-rd", f"output_file={filler_output}", "-rd", "no_activ",
           "-rd", "no_metal", str(filler_input)]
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
        if info.datatype != FILL_DATATYPE or info.layer != TOPMETAL1:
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

# Fill Activ outside the cells
# The kit's filler puts a GatPoly bar across each of its Activ squares, and
# Activ fill must keep 1.1 um from GatPoly, so its pattern left Activ short
# of its global minimum. This fill is Activ alone, in rectangles of 1 to 5 um
# that follow the space left between the cells, the SRAMs and the edge band.
near_free = (db.Region(inner) - cells).sized(int(round(2.0 / dbu)))
blocked = db.Region()
for (number, datatype), distance in ACTIV_SPACE.items():
    index = layout.find_layer(number, datatype)
    if index is not None:
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, near_free.bbox(), False)) & near_free
        blocked += shapes.sized(int(round(distance / dbu)))
half = int(round(FILL_SPACE / 2 / dbu))
todo = (db.Region(inner) - cells - macros.sized(int(round(1.0 / dbu))) - blocked).sized(half)
index = layout.layer(ACTIV, FILL_DATATYPE)
for width, height in ACTIV_SHAPES:
    master = layout.create_cell(f"{top.name}_Activ_FILL_{width:g}x{height:g}")
    shape = db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu)))
    master.shapes(index).insert(shape)
    footprint = shape.enlarged(half, half)
    remaining = db.Region()
    top.fill_region(todo, master.cell_index(), footprint, db.Vector(footprint.width(), 0),
                    db.Vector(0, footprint.height()), None, remaining, db.Vector(0, 0), None)
    todo = remaining
report(f"Activ filled at {time.time() - start:.0f} s")

# Fill Metal1 to Metal5
# The fill keeps its layer's space from every shape of the layer, SRAMs
# included, and stays out of the SRAMs and the edge band. Each shape's footprint is
# the shape grown by half the fill space, and the area to fill is grown by
# as much, so neighbouring footprints may abut and a shape may reach the
# edge of the area.
clocks, clock_count = clock_wires(arguments.def_file, arguments.lef, arguments.map)
report(f"clock nets: {clock_count} with wires, " + ", ".join(
    f"{METALS[layer][0]} {clocks[layer].area() * dbu * dbu:.0f} um2" for layer in METALS))
layers = list(METALS)
clock_keep_out = {}
for position, layer in enumerate(layers):
    near = clocks[layer].sized(int(round(CLOCK_SPACE / dbu)))
    for other in layers[max(position - 1, 0):position + 2]:
        if other != layer:
            near += clocks[other].sized(int(round(CLOCK_CLEARANCE / dbu)))
    clock_keep_out[layer] = near.merged()
keep_out = macros.sized(int(round(WIRE_SPACE / dbu)))
wires = {}
for layer, (name, direction, space) in METALS.items():
    wires[layer] = (flat(layout, top, layer, 0) + flat(layout, top, layer, PIN_DATATYPE)).merged()
    todo = (db.Region(inner) - keep_out - clock_keep_out[layer] - wires[layer].sized(int(round(space / dbu)))).sized(half)
    index = layout.layer(layer, FILL_DATATYPE)
    for across, along in FILL_SHAPES:
        width, height = (along, across) if direction == "horizontal" else (across, along)
        master = layout.create_cell(f"{top.name}_{name}_FILL_{width:g}x{height:g}")
        shape = db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu)))
        master.shapes(index).insert(shape)
        footprint = shape.enlarged(half, half)
        remaining = db.Region()
        top.fill_region(todo, master.cell_index(), footprint, db.Vector(footprint.width(), 0),
                        db.Vector(0, footprint.height()), None, remaining, db.Vector(0, 0), None)
        todo = remaining
    report(f"{name} filled at {time.time() - start:.0f} s")

# Check where the fill went
fill = {layer: flat(layout, top, layer, FILL_DATATYPE) for layer in [ACTIV, GATPOLY] + list(METALS) + [TOPMETAL1]}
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
if not fill[GATPOLY].is_empty():
    fail("GatPoly fill was drawn")
if any(shapes.is_empty() for layer, shapes in fill.items() if layer != GATPOLY):
    fail("a layer below TopMetal2 but GatPoly took no fill")
on_topmetal2 = [info for index, info in zip(layout.layer_indexes(), layout.layer_infos())
                if info.layer == TOPMETAL2 and not top.begin_shapes_rec(index).at_end()]
if on_topmetal2:
    fail(f"shapes on TopMetal2: {', '.join(str(info) for info in on_topmetal2)}")
report("fill is outside the macros and the edge band, no Activ or GatPoly fill over a cell, TopMetal2 empty")

# Check the Activ fill against the kit's fill rules
faults = {
    f"narrower than {FILL_MIN_WIDTH} um": fill[ACTIV].width_check(int(round(FILL_MIN_WIDTH / dbu))).count(),
    f"wider than {FILL_MAX_WIDTH} um": fill[ACTIV].with_bbox_max(int(round(FILL_MAX_WIDTH / dbu)) + 1, None).count(),
    f"closer than {FILL_SPACE} um to other fill": fill[ACTIV].space_check(int(round(FILL_SPACE / dbu))).count(),
}
for (number, datatype), distance in ACTIV_SPACE.items():
    drawn = flat(layout, top, number, datatype, near_free)
    faults[f"closer than {distance} um to {number}/{datatype}"] = \
        drawn.separation_check(fill[ACTIV], int(round(distance / dbu))).count() + (drawn & fill[ACTIV]).count()
for fault, count in faults.items():
    if count:
        fail(f"{count} Activ fill shapes {fault}")
report(f"Activ fill is {FILL_MIN_WIDTH} to {FILL_MAX_WIDTH} um wide, at least {FILL_SPACE} um apart and "
       f"at least the kit's space from Activ, GatPoly, Cont, NWell, nBuLay, TRANS and PWell:block")

# Check the metal fill against the kit's fill rules
for layer, (name, _, space) in METALS.items():
    if space < WIRE_SPACE:
        fail(f"{name} fill is set {space} um from wires, under the kit's {WIRE_SPACE} um")
    shapes = fill[layer]
    faults = {
        f"narrower than {FILL_MIN_WIDTH} um": shapes.width_check(int(round(FILL_MIN_WIDTH / dbu))).count(),
        f"wider than {FILL_MAX_WIDTH} um": shapes.with_bbox_max(int(round(FILL_MAX_WIDTH / dbu)) + 1, None).count(),
        f"closer than {FILL_SPACE} um to other fill": shapes.space_check(int(round(FILL_SPACE / dbu))).count(),
        f"closer than {space} um to a wire": wires[layer].separation_check(shapes, int(round(space / dbu))).count(),
        "over a wire": (shapes & wires[layer]).count(),
        f"closer than {CLOCK_SPACE} um to a clock wire": clocks[layer].separation_check(shapes, int(round(CLOCK_SPACE / dbu))).count(),
        "over a clock wire": (shapes & clocks[layer]).count(),
    }
    position = layers.index(layer)
    for other in layers[max(position - 1, 0):position + 2]:
        if other != layer:
            reach = clocks[other].sized(int(round(CLOCK_CLEARANCE / dbu)) - 1)
            faults[f"within {CLOCK_CLEARANCE} um of a {METALS[other][0]} clock wire"] = (shapes & reach).count()
    for fault, count in faults.items():
        if count:
            fail(f"{count} {name} fill shapes {fault}")
    both = (shapes + wires[layer]).merged()
    report(f"{name}: wires {wires[layer].area() / die.area():.2%}, fill {shapes.area() / die.area():.2%}, "
           f"together {both.area() / die.area():.2%} of the die, fill {space} um from wires")
report(f"metal fill is {FILL_MIN_WIDTH} to {FILL_MAX_WIDTH} um wide, at least {FILL_SPACE} um apart "
       f"and at least its layer's space from wires")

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
