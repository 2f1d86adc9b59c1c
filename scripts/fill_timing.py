#!/usr/bin/env python3
# Timing with the fill's capacitance added to the parasitics

import argparse
import os
import re
import subprocess
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

# GDS layer of each metal and its number in the extraction rules
METALS = [("Metal1", 8, 1), ("Metal2", 10, 2), ("Metal3", 30, 3), ("Metal4", 50, 4), ("Metal5", 67, 5), ("TopMetal1", 126, 6)]
SIGNAL_LAYERS = [1, 2, 3, 4, 5]
FILL_DATATYPE = 22
FILL_SPACE = 0.42
START = time.time()
PRINTING = threading.Lock()
RUNNING = set()


def fail(message):
    """Stop with a message, and stop the timer sessions still running."""
    with PRINTING:
        print(f"fill_timing: FAIL {message}", flush=True)
        for process in list(RUNNING):
            process.kill()
        os._exit(1)


def report(message):
    with PRINTING:
        print(f"fill_timing: {time.time() - START:5.0f} s: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_rules(path):
    """Capacitance per um of one side of a wire, pF, by neighbour distance, for each pattern.

    The extraction adds a row's coupling and fringe once for each side of a
    wire, so a lone wire has twice the value of the farthest row.
    """
    tables, widths, name = {}, {}, None
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("Metal ") and len(words) >= 4 and words[2] in ("OVER", "UNDER"):
            name = " ".join(words[1:])
            tables[name] = []
        elif name and words[:2] == ["DIST", "count"]:
            widths[name] = float(words[4])
        elif words[:1] == ["END"]:
            name = None
        elif name and len(words) == 4:
            tables[name].append((float(words[0]), float(words[1]) + float(words[2])))
    for name in list(tables):
        tables[name].sort()
        if not tables[name]:
            del tables[name]
    return tables, widths


def at(table, distance=None):
    """A pattern's capacitance at a distance, interpolated, or at its farthest neighbour."""
    if distance is None or distance >= table[-1][0]:
        return table[-1][1]
    if distance <= table[0][0]:
        return table[0][1]
    for (near, low), (far, high) in zip(table, table[1:]):
        if near <= distance <= far:
            return low + (high - low) * (distance - near) / (far - near)


def pattern(tables, name):
    if name not in tables:
        fail(f"the extraction rules have no table '{name}'")
    return tables[name]


def read_fill(path):
    layout = db.Layout()
    layout.read(str(path))
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    fill = {}
    for name, number, rule in METALS:
        index = layout.find_layer(number, FILL_DATATYPE)
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        region.merge()
        if region.is_empty():
            fail(f"no fill on {name} ({number}/{FILL_DATATYPE}) in {path}")
        fill[rule] = region
    return layout.dbu, fill


def read_wires(def_file, lefs, layer_map):
    """Each layer's routed metal, all of it, and by net with the net name as a property."""
    config = db.LEFDEFReaderConfiguration()
    config.map_file = str(layer_map.resolve())
    config.lef_files = [str(path.resolve()) for path in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = False
    config.produce_fills = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.net_property_name = "net"
    config.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.warn_level = 0
    layout = db.Layout()
    layout.read(str(def_file), options)
    top = layout.top_cell()
    routed, by_net = {}, {}
    for name, number, rule in METALS:
        index = layout.find_layer(number, 0)
        if index is None:
            fail(f"no routing on {name} in {def_file}")
        shapes = db.Region(top.begin_shapes_rec(index))
        routed[rule] = shapes.merged()
        if rule in SIGNAL_LAYERS:
            # Merge the via pads into the wires they sit on, so that they
            # take the wire's net; the reader gives vias no net name.
            nets = db.Region(top.begin_shapes_rec(index))
            nets.enable_properties()
            nets.join_properties_on_merge = True
            by_net[rule] = nets.merged()
    return layout, routed, by_net


def net_sums(layout, region, scale, totals, layer, slot, names, signal):
    """Add each signal net's area in the region times scale to its slot; return the signal nets' area."""
    area = 0
    for piece in region.each():
        if not piece.prop_id:
            continue
        if piece.prop_id not in names:
            values = [value for key, value in layout.properties(piece.prop_id) if key == "net"]
            names[piece.prop_id] = plain(str(values[0])) if len(values) == 1 else None
        net = names[piece.prop_id]
        if net in signal:
            area += piece.area()
            if totals is not None:
                totals.setdefault(net, {}).setdefault(layer, [0.0, 0.0, 0.0])[slot] += piece.area() * scale
    return area


def fill_capacitance(tables, widths, dbu, fill, routed, by_net, layout, signal):
    """Each signal net's added capacitance, pF, on each layer: beside, under and over fill."""
    totals, names, layers = {}, {}, {}
    for layer in SIGNAL_LAYERS:
        name = METALS[layer - 1][0]
        beside_table = pattern(tables, f"{layer} OVER 0")
        alone = at(beside_table)
        reach = beside_table[-1][0]
        width = widths[f"{layer} OVER 0"]
        wires, nets = routed[layer], by_net[layer]
        summary = {"wire": net_sums(layout, nets, 0, None, layer, 0, names, signal) * dbu * dbu / width, "facing": {}}

        # Find the wire edges that face fill of the same layer
        # Each check shields only by its second input, so the edge must face
        # the fill past the other fill and be seen from the fill past the
        # other wires.
        reach_units = int(round(reach / dbu))
        seen_from_wire = wires.separation_check(fill[layer], reach_units, False, db.Region.Projection, None, None, None, True)
        seen_from_fill = fill[layer].separation_check(wires, reach_units, False, db.Region.Projection, None, None, None, True)
        unshadowed = seen_from_fill.second_edges()

        # Sum the facing length in each distance band
        # A band takes the rules' capacitance at its near end, and the fill's
        # spacing is a band edge of its own, so that fill at 0.42 um is not
        # taken at the next closer row of the rules.
        edges = sorted({0.0, FILL_SPACE, *[distance for distance, _ in beside_table]})
        for near, far in zip(edges, edges[1:]):
            added = at(beside_table, near) - alone
            band = seen_from_wire.with_distance(int(round(near / dbu)), int(round(far / dbu)), False)
            facing = (band.first_edges() & unshadowed).extended_in(1)
            tagged = nets.and_(facing, db.Region.NoPropertyConstraint)
            summary["facing"][near] = net_sums(layout, tagged, dbu * added, totals, layer, 0, names, signal) * dbu

        # Find the wire area under fill of the layer above and over fill of the layer below
        # Each side of the wire takes the rules' value, so a covered um of
        # wire gains twice the difference between the patterns, spread over
        # the rules' wire width. Where routed metal lies on the other side,
        # the pattern with both neighbours replaces the one-sided pattern.
        per_area = 2 * dbu * dbu / width
        under_above = at(pattern(tables, f"{layer} UNDER {layer + 1}"))
        above = nets.and_(fill[layer + 1], db.Region.NoPropertyConstraint)
        summary["under"] = net_sums(layout, above, 0, None, layer, 1, names, signal) * dbu * dbu
        summary["over"] = 0.0
        summary["per_um"] = [at(beside_table, FILL_SPACE) - alone, 2 * (under_above - alone), 0.0]
        if layer == 1:
            net_sums(layout, above, per_area * (under_above - alone), totals, layer, 1, names, signal)
        else:
            over_below = at(pattern(tables, f"{layer} OVER {layer - 1}"))
            between = at(pattern(tables, f"{layer} OVER {layer - 1} UNDER {layer + 1}"))
            summary["per_um"][2] = 2 * (over_below - alone)
            above_routed_below = above.and_(routed[layer - 1], db.Region.NoPropertyConstraint)
            above_fill_below = above.and_(fill[layer - 1], db.Region.NoPropertyConstraint)
            above_open_below = above.not_(routed[layer - 1] + fill[layer - 1], db.Region.NoPropertyConstraint)
            net_sums(layout, above_open_below, per_area * (under_above - alone), totals, layer, 1, names, signal)
            net_sums(layout, above_routed_below, per_area * (between - over_below), totals, layer, 1, names, signal)
            net_sums(layout, above_fill_below, per_area * (between - alone), totals, layer, 1, names, signal)
            below = nets.and_(fill[layer - 1], db.Region.NoPropertyConstraint)
            summary["over"] = net_sums(layout, below, 0, None, layer, 2, names, signal) * dbu * dbu
            below_routed_above = below.and_(routed[layer + 1], db.Region.NoPropertyConstraint)
            below_open_above = below.not_(routed[layer + 1] + fill[layer + 1], db.Region.NoPropertyConstraint)
            net_sums(layout, below_open_above, per_area * (over_below - alone), totals, layer, 2, names, signal)
            net_sums(layout, below_routed_above, per_area * (between - under_above), totals, layer, 2, names, signal)
        summary["added"] = [sum(per_layer[layer][slot] for per_layer in totals.values() if layer in per_layer) for slot in range(3)]
        layers[layer] = summary
        added = summary["added"]
        report(f"{name}: {summary['wire'] / 1e3:.0f} mm of signal wire, {sum(summary['facing'].values()) / 1e3:.1f} mm of its edges "
               f"face fill, {summary['under']:.0f} um2 lie under fill and {summary['over']:.0f} um2 over fill; added "
               f"{sum(added):.3f} pF (beside {added[0]:.3f}, under {added[1]:.3f}, over {added[2]:.3f})")
    return totals, layers


def spef_names(lines):
    names, unit, scale = {}, None, None
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif line.startswith(("*PORTS", "*D_NET")):
            in_map = False
        match = re.match(r"\*(\d+)\s+(\S+)", line)
        if in_map and match:
            names["*" + match.group(1)] = plain(match.group(2))
        if line.startswith("*C_UNIT"):
            scale = float(line.split()[1])
            unit = {"PF": 1.0, "FF": 1e-3}.get(line.split()[2].upper())
        if line.startswith("*D_NET"):
            break
    return names, unit, scale


def spef_coverage(source, wired):
    """The SPEF's nets and how many of them have a wire in the DEF."""
    text = source.read_text()
    names, _, _ = spef_names(text.splitlines())
    nets = [names.get(name, plain(name)) for name in re.findall(r"^\*D_NET\s+(\S+)", text, re.M)]
    return nets, [net for net in nets if net not in wired]


def scale_spef(source, target, extra):
    """Add each net's fill capacitance to its ground capacitances, in proportion.

    The file's values are the nominal extraction's and its unit line carries
    the corner's scale, so the fill's nominal capacitance is added as it is
    and takes the same scale.
    """
    lines = source.read_text().splitlines(keepends=True)
    names, unit, scale = spef_names(lines)
    if unit is None:
        fail(f"no capacitance unit in {source}")
    output, index, total_before, total_added, new_ground = [], 0, 0.0, 0.0, 0
    while index < len(lines):
        line = lines[index]
        if not line.startswith("*D_NET"):
            output.append(line)
            index += 1
            continue
        words = line.split()
        net = names.get(words[1], plain(words[1]))
        end = index
        while not lines[end].startswith("*END"):
            end += 1
        body = lines[index + 1:end]
        total_before += float(words[2])
        added = extra.get(net, 0.0) / unit
        if added > 0:
            ground, in_cap, first_node = [], False, None
            for position, entry in enumerate(body):
                if entry.startswith("*"):
                    in_cap = entry.startswith("*CAP")
                elif in_cap:
                    fields = entry.split()
                    if len(fields) == 3:
                        ground.append(position)
                    if first_node is None and len(fields) >= 3:
                        first_node = fields[1]
            grounded = sum(float(body[position].split()[2]) for position in ground)
            if grounded > 0:
                factor = 1 + added / grounded
                for position in ground:
                    number, node, value = body[position].split()
                    body[position] = f"{number} {node} {float(value) * factor:.6g}\n"
            elif first_node:
                # A net with coupling alone takes the fill as a ground capacitance of its first node
                cap = [position for position, entry in enumerate(body) if entry.startswith("*CAP")][0]
                body.insert(cap + 1, f"0 {first_node} {added:.6g}\n")
                new_ground += 1
            else:
                fail(f"net {net} in {source.name} has no capacitance to take the fill's")
            words[2] = f"{float(words[2]) + added:.6g}"
            total_added += added
        output.append(" ".join(words) + "\n")
        output.extend(body)
        output.append(lines[end])
        index = end + 1
    target.write_text("".join(output))
    return total_before * unit * scale, total_added * unit * scale, new_ground


def read_table(path, columns):
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != columns:
            fail(f"unparsed line in {path}: {line!r}")
        rows.append(fields)
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"no figure in {where}: {text!r}")


parser = argparse.ArgumentParser(description="Setup and hold slack, port figures and clock skew with and without the fill's capacitance")
parser.add_argument("--rules", required=True, type=Path, help="the kit's extraction rules")
parser.add_argument("--gds", required=True, type=Path, help="the filled GDS")
parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the routed DEF that the GDS was streamed from")
parser.add_argument("--lef", action="append", required=True, type=Path, help="technology LEF first")
parser.add_argument("--map", required=True, type=Path, help="the kit's LEF/DEF layer map")
parser.add_argument("--views", required=True, type=Path)
parser.add_argument("--top", required=True)
parser.add_argument("--sdc", action="append", required=True, type=Path, help="each mode's constraints")
parser.add_argument("--port-sdc", required=True, type=Path, help="functional constraints without port drivers")
parser.add_argument("--corner", action="append", required=True, help="NAME=LIB[,LIB...]")
parser.add_argument("--macro", action="append", required=True, help="the SRAMs' masters")
parser.add_argument("--setup-window", type=float, default=0.32, help="ns above the worst setup slack")
parser.add_argument("--hold-window", type=float, default=0.03, help="ns above the worst hold slack")
parser.add_argument("--paths", type=int, default=5, help="worst paths listed per corner, mode and check")
parser.add_argument("--least-setup", type=float, default=0.0, help="ns of setup slack that the filled layout must keep")
parser.add_argument("--least-hold", type=float, default=0.0, help="ns of hold slack that the filled layout must keep")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--work", required=True, type=Path)
arguments = parser.parse_args()
arguments.work.mkdir(parents=True, exist_ok=True)
for path in [arguments.rules, arguments.gds, arguments.def_file, arguments.map, arguments.port_sdc, *arguments.lef, *arguments.sdc]:
    if not path.is_file():
        fail(f"no file {path}")
netlist = arguments.views / f"{arguments.top}.v"
corners = {}
for corner in arguments.corner:
    name, _, libraries = corner.partition("=")
    spefs = list(arguments.views.glob(f"{arguments.top}_{name}_*.spef"))
    if len(spefs) != 1:
        fail(f"{len(spefs)} parasitics files of the {name} corner in {arguments.views}")
    corners[name] = (libraries.split(","), spefs[0])
modes = [sdc.stem.split("_")[-1] for sdc in arguments.sdc]
timer_script = Path(__file__).with_name("fill_timing.tcl")
slots = threading.Semaphore(arguments.threads)


def time_corner(corner, state, task, mode, spef, sdc):
    """One timer session with one thread; its figures go to files named by corner, state and task."""
    label = f"{corner}_{state}_{task}_{mode}"
    environment = dict(os.environ, TOP=arguments.top, NETLIST=str(netlist), LIBERTY=" ".join(corners[corner][0]),
                       SPEF=str(spef), SDC=str(sdc), TASK=task, OUTPUT=str(arguments.work / label),
                       SETUP_WINDOW=str(arguments.setup_window), HOLD_WINDOW=str(arguments.hold_window),
                       PATH_COUNT=str(arguments.paths), MACROS=" ".join(arguments.macro))
    with slots, open(arguments.work / f"{label}.log", "w") as log:
        with PRINTING:
            process = subprocess.Popen(["sta", "-threads", "1", "-no_splash", "-exit", str(timer_script)],
                                       env=environment, stdout=log, stderr=subprocess.STDOUT)
            RUNNING.add(process)
        status = process.wait()
        RUNNING.discard(process)
    text = (arguments.work / f"{label}.log").read_text()
    if status != 0 or "fill_timing: done" not in text:
        return label, f"the timer failed ({status}): {text[-400:]}"
    report(f"timed {corner} {mode} {state} ({task})")
    return label, None


def sessions(state, spef_of):
    for corner in corners:
        for mode, sdc in zip(modes, arguments.sdc):
            yield (corner, state, "slack", mode, spef_of(corner), sdc)
        yield (corner, state, "ports", "func", spef_of(corner), arguments.port_sdc)


# Read the rules and the fill
tables, widths = read_rules(arguments.rules)
dbu, fill = read_fill(arguments.gds)
report(f"read the fill of {arguments.gds.name}: " + ", ".join(f"{METALS[rule - 1][0]} {region.area() * dbu * dbu / 1e6:.3f} mm2"
                                                        for rule, region in fill.items()))

# Time the unfilled views while the fill is measured
# The geometry holds one of the thread slots, so that no more than the
# given count run at once.
pool = ThreadPoolExecutor(max_workers=arguments.threads)
slots.acquire()
jobs = [pool.submit(time_corner, *job) for job in sessions("unfilled", lambda corner: corners[corner][1])]

# Read the routed wires
layout, routed, by_net = read_wires(arguments.def_file, arguments.lef, arguments.map)
if abs(layout.dbu - dbu) > 1e-12:
    fail(f"the DEF's unit {layout.dbu} differs from the GDS's {dbu}")
report(f"read the routing of {arguments.def_file.name}")

# Check that the SPEF's nets are the DEF's
identities = {piece.prop_id for layer in SIGNAL_LAYERS for piece in by_net[layer].each() if piece.prop_id}
wired = {plain(str(value)) for identity in identities for key, value in layout.properties(identity) if key == "net"}
first_spef = next(iter(corners.values()))[1]
spef_nets, unwired = spef_coverage(first_spef, wired)
share = 1 - len(unwired) / max(len(spef_nets), 1)
report(f"{len(spef_nets) - len(unwired)} of the {len(spef_nets)} nets in {first_spef.name} have a wire in the DEF ({share:.2%})")
if share < 0.99:
    fail(f"only {share:.2%} of the nets in {first_spef.name} have a wire in the DEF, for example {', '.join(unwired[:5])}")

# Measure each signal net's added capacitance
# The supply nets are left out, because the parasitics hold none.
totals, layers = fill_capacitance(tables, widths, dbu, fill, routed, by_net, layout, set(spef_nets))
extra = {net: sum(sum(parts) for parts in per_layer.values()) for net, per_layer in totals.items()}

# Write each corner's parasitics with the fill
filled_spef = {}
for corner, (libraries, spef) in corners.items():
    filled_spef[corner] = arguments.work / f"{corner}_filled.spef"
    before, added, new_ground = scale_spef(spef, filled_spef[corner], extra)
    report(f"{corner}: added {added:.2f} pF to the nets' {before:.1f} pF ({added / before:.2%})"
           + (f", {new_ground} nets with coupling alone took a ground capacitance" if new_ground else ""))
slots.release()

# Time the filled parasitics
jobs += [pool.submit(time_corner, *job) for job in sessions("filled", lambda corner: filled_spef[corner])]
failures = [message for label, message in (job.result() for job in jobs) if message]
pool.shutdown()
if failures:
    fail(failures[0])


# Read the timer's figures
def slack_of(corner, state, mode):
    text = (arguments.work / f"{corner}_{state}_slack_{mode}.log").read_text()
    match = re.search(r"^slack: setup (\S+) hold (\S+)$", text, re.M)
    if not match:
        fail(f"no slack line in {corner}_{state}_slack_{mode}.log")
    return number(match.group(1), f"{corner} {state} {mode} setup"), number(match.group(2), f"{corner} {state} {mode} hold")


def paths_of(corner, state, mode):
    rows = read_table(arguments.work / f"{corner}_{state}_slack_{mode}" / "paths.tsv", 5)
    return [(check, number(slack, f"paths of {corner} {state} {mode}"), start, end, nets.split())
            for check, slack, start, end, nets in rows]


def endpoints_of(corner, state, mode):
    rows = read_table(arguments.work / f"{corner}_{state}_slack_{mode}" / "endpoints.tsv", 3)
    return {(check, end): number(value, f"endpoints of {corner} {state} {mode}") for check, end, value in rows}


slack = {(corner, state, mode): slack_of(corner, state, mode) for corner in corners for state in ("unfilled", "filled") for mode in modes}
paths = {(corner, state, mode): paths_of(corner, state, mode) for corner in corners for state in ("unfilled", "filled") for mode in modes}
endpoint_slack = {(corner, mode): endpoints_of(corner, "unfilled", mode) for corner in corners for mode in modes}
clock_nets = set()
for corner in corners:
    for state in ("unfilled", "filled"):
        for mode in modes:
            names = (arguments.work / f"{corner}_{state}_slack_{mode}" / "clock_nets.txt").read_text().split()
            if not names and mode == "func":
                fail(f"no clock nets in {corner} {state} {mode}")
            clock_nets.update(plain(name) for name in names)

# Tabulate the slack
with open(arguments.work / "slack.tsv", "w") as table:
    table.write("corner\tmode\tsetup_unfilled\tsetup_filled\tsetup_change\thold_unfilled\thold_filled\thold_change\n")
    for corner in corners:
        for mode in modes:
            (setup, hold), (setup_filled, hold_filled) = slack[corner, "unfilled", mode], slack[corner, "filled", mode]
            table.write(f"{corner}\t{mode}\t{setup:.3f}\t{setup_filled:.3f}\t{setup_filled - setup:+.3f}\t"
                        f"{hold:.3f}\t{hold_filled:.3f}\t{hold_filled - hold:+.3f}\n")
            report(f"{corner} {mode}: setup {setup:+.3f} -> {setup_filled:+.3f} ns, hold {hold:+.3f} -> {hold_filled:+.3f} ns")


# Tabulate the port figures by edge
def edge_figures(corner, state):
    text = (arguments.work / f"{corner}_{state}_ports_func" / "ports.tsv").read_text().splitlines()
    periods, ports = {}, {}
    for line in text:
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 4:
            periods[fields[1]] = number(fields[2], f"the period of {fields[1]}")
        elif fields[0] in ("input", "output") and len(fields) == 6:
            ports[fields[1]] = fields
        else:
            fail(f"unparsed line in the port figures of {corner} {state}: {line!r}")
    edges = {}
    for edge, kind, pattern_text in [("west inputs", "input", r"smp_"), ("north inputs", "input", r"ring_in_"),
                                     ("east outputs", "output", r"sym_"), ("north outputs", "output", r"ring_out_")]:
        chosen = [fields for name, fields in ports.items() if fields[0] == kind and name.startswith(pattern_text)]
        if not chosen or any("-" in (fields[2], fields[3], fields[4], fields[5]) for fields in chosen):
            fail(f"the port figures of {corner} {state} lack the {edge}")
        where = f"the {edge} of {corner} {state}"
        if kind == "input":
            first = max(periods[fields[2]] - number(fields[3], where) for fields in chosen)
            second = max(number(fields[5], where) for fields in chosen)
        else:
            first = max(number(fields[3], where) for fields in chosen)
            second = min(number(fields[5], where) for fields in chosen)
        edges[edge] = (first, second)
    return edges


with open(arguments.work / "ports.tsv", "w") as table:
    table.write("corner\tedge\tfigure\tunfilled\tfilled\tchange\n")
    for corner in corners:
        before, after = edge_figures(corner, "unfilled"), edge_figures(corner, "filled")
        for edge in before:
            kinds = ("setup", "hold") if "inputs" in edge else ("clock_to_output_max", "clock_to_output_min")
            for position, kind in enumerate(kinds):
                table.write(f"{corner}\t{edge}\t{kind}\t{before[edge][position]:.3f}\t{after[edge][position]:.3f}\t"
                            f"{after[edge][position] - before[edge][position]:+.3f}\n")
            report(f"{corner} {edge}: {before[edge][0]:.3f} / {before[edge][1]:.3f} -> {after[edge][0]:.3f} / {after[edge][1]:.3f} ns")


# Tabulate the clock arrivals at the sinks
def skew_of(corner, state):
    found = {}
    for fields in read_table(arguments.work / f"{corner}_{state}_ports_func" / "skew.tsv", 6):
        clock, group, count, earliest, latest, mean = fields
        where = f"the skew of {corner} {state}"
        found[clock, group] = (int(number(count, where)), number(earliest, where), number(latest, where), number(mean, where))
    for key in [("clk", "flops"), ("clk", "srams"), ("ring_clk", "flops")]:
        if key not in found or found[key][0] == 0:
            fail(f"no arrivals of {key[0]} at its {key[1]} in {corner} {state}")
    return found


with open(arguments.work / "skew.tsv", "w") as table:
    table.write("corner\tclock\tsinks\tcount\tunfilled_earliest\tunfilled_latest\tunfilled_spread\tfilled_earliest\tfilled_latest\tfilled_spread\tfilled_mean\n")
    for corner in corners:
        before, after = skew_of(corner, "unfilled"), skew_of(corner, "filled")
        for key in sorted(before):
            count, early, late, _ = before[key]
            _, early_filled, late_filled, mean_filled = after[key]
            table.write(f"{corner}\t{key[0]}\t{key[1]}\t{count}\t{early:.3f}\t{late:.3f}\t{late - early:.3f}\t"
                        f"{early_filled:.3f}\t{late_filled:.3f}\t{late_filled - early_filled:.3f}\t{mean_filled:.3f}\n")
            report(f"{corner} {key[0]} at {count} {key[1]}: {early:.3f} to {late:.3f} -> {early_filled:.3f} to {late_filled:.3f} ns")
        for clock in sorted({clock for clock, group in before if group == "ports"}):
            skews = []
            for found in (before, after):
                mean = found[clock, "flops"][3]
                _, early, late, _ = found[clock, "ports"]
                skews.append(max(abs(early - mean), abs(late - mean)))
            report(f"{corner} {clock} port skew, the port registers' farthest arrival from the flops' mean: "
                   f"{skews[0]:.3f} -> {skews[1]:.3f} ns")

# Tabulate the added capacitance by layer and by net
with open(arguments.work / "layers.tsv", "w") as table:
    table.write("layer\twire_mm\tfacing_fill_mm\tunder_fill_um2\tover_fill_um2\tbeside_at_0.42_fF_per_um\tunder_fF_per_um\t"
                "over_fF_per_um\tbeside_pF\tunder_pF\tover_pF\ttotal_pF\n")
    for layer, summary in layers.items():
        beside, under, over = summary["added"]
        table.write(f"{METALS[layer - 1][0]}\t{summary['wire'] / 1e3:.1f}\t{sum(summary['facing'].values()) / 1e3:.2f}\t"
                    f"{summary['under']:.0f}\t{summary['over']:.0f}\t" + "\t".join(f"{value * 1e3:.4f}" for value in summary["per_um"])
                    + f"\t{beside:.4f}\t{under:.4f}\t{over:.4f}\t{beside + under + over:.4f}\n")
with open(arguments.work / "bands.tsv", "w") as table:
    table.write("layer\tfrom_um\tfacing_mm\n")
    for layer, summary in layers.items():
        for near, length in summary["facing"].items():
            table.write(f"{METALS[layer - 1][0]}\t{near:.3f}\t{length / 1e3:.3f}\n")


def net_row(net):
    per_layer = totals.get(net, {})
    parts = [sum(values[slot] for values in per_layer.values()) for slot in range(3)]
    return f"{net}\t{'clock' if net in clock_nets else 'signal'}\t{parts[0] * 1e3:.4f}\t{parts[1] * 1e3:.4f}\t{parts[2] * 1e3:.4f}\t{extra.get(net, 0.0) * 1e3:.4f}"


ranked = sorted(extra, key=lambda net: -extra[net])
with open(arguments.work / "nets.tsv", "w") as table:
    table.write("net\tkind\tbeside_fF\tunder_fF\tover_fF\ttotal_fF\n")
    for net in ranked:
        table.write(net_row(net) + "\n")
report("most added: " + ", ".join(f"{net} {extra[net] * 1e3:.2f} fF" for net in ranked[:5]))
clock_added = sorted(((extra.get(net, 0.0), net) for net in clock_nets), reverse=True)
with open(arguments.work / "clock_nets.tsv", "w") as table:
    table.write("net\tkind\tbeside_fF\tunder_fF\tover_fF\ttotal_fF\n")
    for _, net in clock_added:
        table.write(net_row(net) + "\n")
report(f"clock nets: {len(clock_nets)}, {sum(value for value, _ in clock_added) * 1e3:.1f} fF added in all, "
       f"most {clock_added[0][0] * 1e3:.2f} fF on {clock_added[0][1]}")

# List the worst paths with the fill on their nets
with open(arguments.work / "paths.tsv", "w") as table, open(arguments.work / "path_nets.tsv", "w") as detail:
    table.write("corner\tmode\tcheck\trank\tslack_unfilled\tslack_filled\tstartpoint\tendpoint\tnets\tnets_with_fill\tadded_fF\n")
    detail.write("corner\tmode\tcheck\trank\tnet\tkind\tbeside_fF\tunder_fF\tover_fF\ttotal_fF\n")
    for corner in corners:
        for mode in modes:
            for check in ("setup", "hold"):
                unfilled = {end: value for (kind, end), value in endpoint_slack[corner, mode].items() if kind == check}
                worst = [path for path in paths[corner, "filled", mode] if path[0] == check][:arguments.paths]
                for rank, (_, value, start, end, nets) in enumerate(worst, 1):
                    names = [plain(net) for net in nets]
                    added = sum(extra.get(net, 0.0) for net in names)
                    before = f"{unfilled[end]:.3f}" if end in unfilled else "-"
                    table.write(f"{corner}\t{mode}\t{check}\t{rank}\t{before}\t{value:.3f}\t{start}\t{end}\t{len(names)}\t"
                                f"{sum(1 for net in names if extra.get(net, 0.0) > 0)}\t{added * 1e3:.3f}\n")
                    for net in names:
                        detail.write(f"{corner}\t{mode}\t{check}\t{rank}\t{net_row(net)}\n")

# Write the nets for the fill to keep apart from
# Every clock net, and the nets of the worst path to each endpoint whose slack
# lies within the window of the block's worst, over every corner and mode,
# with and without the fill.
worst = {"setup": min(value[0] for value in slack.values()), "hold": min(value[1] for value in slack.values())}
window = {"setup": arguments.setup_window, "hold": arguments.hold_window}
near_worst = {"setup": set(), "hold": set()}
endpoints = {"setup": set(), "hold": set()}
for found in paths.values():
    for check, value, _, end, nets in found:
        if value <= worst[check] + window[check]:
            near_worst[check].update(plain(net) for net in nets)
            endpoints[check].add(end)
keep = clock_nets | near_worst["setup"] | near_worst["hold"]
(arguments.work / "keep_apart.txt").write_text("".join(f"{net}\n" for net in sorted(keep)))
report(f"keep apart: {len(keep)} nets, {len(clock_nets)} clock nets, {len(near_worst['setup'])} on paths to "
       f"{len(endpoints['setup'])} endpoints within {window['setup']} ns of the worst setup ({worst['setup']:+.3f} ns), "
       f"{len(near_worst['hold'])} on paths to {len(endpoints['hold'])} endpoints within {window['hold']} ns of the worst hold ({worst['hold']:+.3f} ns)")
report(f"done, tables in {arguments.work}")

# Judge the filled layout
# Setup and hold must keep their least slack at every corner and mode once
# the fill's capacitance is on the nets.
filled = {key: value for key, value in slack.items() if key[1] == "filled"}
least_setup = min(filled.items(), key=lambda item: item[1][0])
least_hold = min(filled.items(), key=lambda item: item[1][1])
summary = (f"setup {least_setup[1][0]:+.3f} ns ({least_setup[0][0]} {least_setup[0][2]}), "
           f"hold {least_hold[1][1]:+.3f} ns ({least_hold[0][0]} {least_hold[0][2]}) with the fill")
if least_setup[1][0] < arguments.least_setup or least_hold[1][1] < arguments.least_hold:
    fail(f"{summary}, against at least {arguments.least_setup:+.3f} and {arguments.least_hold:+.3f} ns")
print(f"fill_timing: PASS {summary}", flush=True)
