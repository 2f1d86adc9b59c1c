#!/usr/bin/env python3
# Hand-off view checks

import argparse
import glob
import os
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
BLOCKED_LAYERS = SIGNAL_LAYERS + [SUPPLY_LAYER]

# Model figures may differ from flat ones by this much, in ns or as a share
ABSOLUTE_TOLERANCE = 0.010
RELATIVE_TOLERANCE = 0.02

# Slack with the written constraints against the source constraints, in ns
# The source constraints name the register nearest the mean clock arrival in
# the session that reads them, and the written ones keep the layout session's
# choice. The two sessions' latencies differ by a few ps (release 2.4's shift
# mode: the written reference register lies 2.5 ps from the netlist session's
# mean, and the slack differs by 4.5 ps), so the budgets can move by that much.
SLACK_TOLERANCE = 0.006

faults = []


def fail(text):
    faults.append(text)
    print(f"check_views: FAIL {text}", flush=True)


def report(text):
    print(f"check_views: {text}", flush=True)


def one_file(pattern):
    found = glob.glob(pattern)
    if len(found) != 1:
        fail(f"{len(found)} files match {pattern}, not one")
        return None
    return found[0]


def bits(ports):
    """Each port's bits, by name, with its direction."""
    found = {}
    for name, (direction, width) in ports.items():
        if width == 0:
            found[name] = direction
        else:
            for bit in range(width):
                found[f"{name}[{bit}]"] = direction
    return found


def read_rtl_ports(path, top):
    text = open(path).read()
    header = re.search(rf"module\s+{top}\s*(?:#\s*\(.*?\))?\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in {path}")
        return {}
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1)):
        ports[name] = (direction, int(msb) - int(lsb) + 1 if msb else 0)
    return ports


def read_interface_ports(path):
    """Edge, width and clock of each port in the interface description's port table."""
    ports = {}
    for edge, name, width, clock in re.findall(
            r"^(West|East|North|South)\s+``(\w+)``\s+(\d+)\s+(\w*)", open(path).read(), re.M):
        ports[name] = (edge.lower(), int(width), clock if clock.endswith("clk") else "")
    return ports


def read_netlist_ports(path, top):
    text = open(path).read()
    module = re.search(rf"^module {top} \((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        fail(f"no module {top} in {path}")
        return {}, ""
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", module.group(2), re.M):
        ports[name] = (direction, int(msb) - int(lsb) + 1 if msb else 0)
    return ports, module.group(2)


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        fail(f"no macro in {path}")
        return None
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    lef = {
        "name": macro.group(1),
        "class": re.search(r"CLASS (\w+)", body).group(1),
        "size": (float(size.group(1)), float(size.group(2))),
        "pins": {},
        "obstructions": {},
        "layers": set(re.findall(r"LAYER (\w+) ;", text)),
    }
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        pin_body = pin.group(2)
        lef["pins"][pin.group(1)] = {
            "direction": re.search(r"DIRECTION (\w+)", pin_body).group(1),
            "use": re.search(r"USE (\w+)", pin_body).group(1),
            "shapes": layer_shapes(pin_body[pin_body.find("PORT"):]),
        }
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    if obstruction:
        for layer, rect in layer_shapes(obstruction.group(1)):
            lef["obstructions"].setdefault(layer, []).append(rect)
    return lef


def layer_shapes(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        found = re.match(r"\s*LAYER (\w+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if found:
            shapes.append((layer, tuple(float(value) for value in found.groups())))
    return shapes


def read_die(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x1, y1, x2, y2 = (int(value) / units for value in die.groups())
    return x2 - x1, y2 - y1


def read_figures(path):
    clocks = {}
    ports = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = float(fields[2])
        elif fields[0] in ("input", "output"):
            ports[fields[1]] = (fields[0], *fields[2:])
    return clocks, ports


def check_lef(lef, rtl, interface, die, setup):
    if lef["name"] != args.top or lef["class"] != "BLOCK":
        fail(f"the LEF holds {lef['class']} {lef['name']}, not BLOCK {args.top}")
    width, height = lef["size"]
    if abs(width - die[0]) > 0.001 or abs(height - die[1]) > 0.001:
        fail(f"the LEF's size {width} x {height} um differs from the die's {die[0]} x {die[1]} um")
    report(f"LEF outline {width} x {height} um, as the layout's die")

    # Signal pins against the RTL's ports
    expected = bits(rtl)
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    for name in sorted(set(expected) - set(signals)):
        fail(f"RTL port bit {name} has no LEF pin")
    for name in sorted(set(signals) - set(expected)):
        fail(f"LEF pin {name} is no RTL port bit")
    for name in sorted(set(expected) & set(signals)):
        if signals[name]["direction"].lower() != expected[name]:
            fail(f"LEF pin {name} is {signals[name]['direction']}, the RTL port is {expected[name]}")
    lef_widths = {}
    for name in signals:
        found = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, -1)
        lef_widths[base] = max(lef_widths.get(base, 0), bit + 1)
    for name, (direction, port_width) in rtl.items():
        if lef_widths.get(name) != port_width:
            fail(f"port {name} is {port_width} bits wide in the RTL and {lef_widths.get(name)} in the LEF")
    report(f"LEF has {len(signals)} signal pins for the RTL's {len(rtl)} ports and {len(expected)} bits")

    # Edges and layers
    horizontal = setup["pin_layer_horizontal"][0]
    vertical = setup["pin_layer_vertical"][0]
    edge_layers = {"west": horizontal, "east": horizontal, "north": vertical, "south": vertical}
    counts = {}
    for name, pin in signals.items():
        base = re.sub(r"\[\d+\]$", "", name)
        if base not in interface:
            fail(f"port {base} is not in the interface description's port table")
            continue
        edges = set()
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            if layer != edge_layers[interface[base][0]]:
                fail(f"pin {name} has a shape on {layer}, not {edge_layers[interface[base][0]]}")
            edges.update(edge for edge, touches in (
                ("west", x1 <= 0.0), ("east", x2 >= width), ("south", y1 <= 0.0), ("north", y2 >= height)) if touches)
        if edges != {interface[base][0]}:
            fail(f"pin {name} touches {sorted(edges) or 'no edge'}, the interface description puts it {interface[base][0]}")
        counts[interface[base][0]] = counts.get(interface[base][0], 0) + 1
    report("LEF pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
    for name, (edge, port_width, clock) in interface.items():
        if name in rtl and rtl[name][1] != (port_width if port_width > 1 else 0):
            fail(f"port {name} is {port_width} bits wide in the interface description and {rtl[name][1]} in the RTL")
        if name not in rtl:
            fail(f"port {name} of the interface description is not in the RTL")

    # Supply pins
    supplies = {pin["use"]: name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if supplies != {"POWER": "VDD", "GROUND": "VSS"}:
        fail(f"supply pins are {supplies}, not VDD and VSS")
    for name in supplies.values():
        shapes = lef["pins"][name]["shapes"]
        layers = {layer for layer, _ in shapes}
        if layers != {SUPPLY_LAYER}:
            fail(f"supply pin {name} is on {sorted(layers)}, not {SUPPLY_LAYER} alone")
        widths = sorted({round(x2 - x1, 3) for _, (x1, _, x2, _) in shapes})
        report(f"supply pin {name}: {len(shapes)} straps on {sorted(layers)}, {widths} um wide")

    # Obstructions
    for layer in BLOCKED_LAYERS:
        rects = lef["obstructions"].get(layer, [])
        if not any(x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height for x1, y1, x2, y2 in rects):
            fail(f"{layer} is not blocked over the whole outline")
    if CHIP_LAYER in lef["layers"]:
        fail(f"the LEF has a shape on {CHIP_LAYER}, which belongs to the chip")
    report(f"LEF blocks {', '.join(sorted(lef['obstructions']))} over the outline and has nothing on {CHIP_LAYER}")


def check_liberty(path, corner, rtl, clocks):
    text = open(path).read()
    cell = re.search(rf'cell \("?{args.top}"?\)', text)
    if not cell:
        fail(f"no cell {args.top} in {path}")
        return {}
    pins = {}
    for name, body in re.findall(r'^\s*pin\("?([\w\[\]]+)"?\) \{(.*?)(?=^\s*(?:pin|bus)\(|\Z)', text[cell.end():], re.M | re.S):
        direction = re.search(r"direction : (\w+);", body)
        pins[name] = (direction.group(1) if direction else "", "clock : true;" in body, body)
    # Hold the operating conditions to the corner in the file's name
    label = re.search(r"_(\d+)p(\d+)V_(m?)(\d+)C\.lib$", path)
    voltage = re.search(r"nom_voltage : ([-\d.]+);", text)
    temperature = re.search(r"nom_temperature : ([-\d.]+);", text)
    if not label or not voltage or not temperature:
        fail(f"{corner} model has no corner in its name or no nominal voltage and temperature")
    else:
        wanted = (float(f"{label.group(1)}.{label.group(2)}"), float(label.group(4)) * (-1 if label.group(3) else 1))
        found = (float(voltage.group(1)), float(temperature.group(1)))
        if found != wanted:
            fail(f"{corner} model gives {found[0]} V and {found[1]} C, its name {wanted[0]} V and {wanted[1]} C")
    expected = bits(rtl)
    if set(pins) != set(expected):
        fail(f"{corner} model pins differ from the RTL's bits: "
             f"{sorted(set(pins) ^ set(expected))[:5]}")
    for name in set(pins) & set(expected):
        if pins[name][0] != expected[name]:
            fail(f"{corner} model pin {name} is {pins[name][0]}, the RTL port is {expected[name]}")
    latency = {}
    for clock, period in clocks.items():
        if clock not in pins or not pins[clock][1]:
            fail(f"{corner} model has no clock pin {clock}")
            continue
        body = pins[clock][2]
        minimum = re.search(r"minimum_period;.*?values\(\"([\d.]+)\"\)", body, re.S)
        if not minimum or float(minimum.group(1)) > period:
            fail(f"{corner} model gives {clock} no minimum period within its {period} ns")
        tree = {}
        for kind in ("min", "max"):
            found = re.search(rf"timing_type : {kind}_clock_tree_path;.*?cell_rise\(\w+\) \{{\s*values\(\"([\d.]+)",
                              body, re.S)
            tree[kind] = float(found.group(1)) if found else None
        if None in tree.values():
            fail(f"{corner} model has no clock tree delay on {clock}")
            continue
        latency[clock] = (tree["min"], tree["max"], float(minimum.group(1)) if minimum else None)
        report(f"{corner} model {clock}: clock tree {tree['min']:.3f} to {tree['max']:.3f} ns, "
               f"minimum period {float(minimum.group(1)):.3f} ns")
    return latency


def check_model_figures(corner, interface):
    flat_clocks, flat = read_figures(os.path.join(args.work, f"flat_{corner}.tsv"))
    model_clocks, model = read_figures(os.path.join(args.work, f"model_{corner}.tsv"))
    if flat_clocks != model_clocks:
        fail(f"{corner}: clocks differ between flat ({flat_clocks}) and model ({model_clocks}) runs")
    kinds = {"input": ("setup", "hold"), "output": ("clock to output max", "clock to output min")}
    worst = {}
    compared = 0
    for name, row in sorted(flat.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        other = model.get(name)
        if other is None:
            fail(f"{corner}: port {name} is missing from the model's figures")
            continue
        kind = row[0]
        if interface.get(base, ("", 0, ""))[2] in flat_clocks and "-" in (row[2], row[4]):
            fail(f"{corner}: port {name} on {interface[base][2]} has no flat figure")
        for index, label in zip((2, 4), kinds[kind]):
            if row[index] == "-" and other[index] == "-":
                continue
            if "-" in (row[index], other[index]) or row[index - 1] != other[index - 1]:
                fail(f"{corner}: {label} of {name}: flat {row[index - 1]} {row[index]}, "
                     f"model {other[index - 1]} {other[index]}")
                continue
            flat_value = float(row[index])
            model_value = float(other[index])
            if label == "setup":
                period = flat_clocks[row[index - 1]]
                flat_value, model_value = period - flat_value, period - model_value
            difference = model_value - flat_value
            compared += 1
            if abs(difference) > max(ABSOLUTE_TOLERANCE, RELATIVE_TOLERANCE * abs(flat_value)):
                fail(f"{corner}: {label} of {name} is {model_value:.4f} ns in the model, {flat_value:.4f} flat")
            if label not in worst or abs(difference) > abs(worst[label][0]):
                worst[label] = (difference, name, flat_value, model_value)
    if compared == 0:
        fail(f"{corner}: no figure compared")
    for label, (difference, name, flat_value, model_value) in sorted(worst.items()):
        report(f"{corner}: {label}: largest difference {difference * 1000:+.1f} ps at {name} "
               f"(flat {flat_value:.4f}, model {model_value:.4f} ns)")
    report(f"{corner}: {compared} figures compared, "
           f"{sum(1 for row in flat.values() if row[2] == '-' and row[4] == '-')} ports without clocked paths")
    groups = {}
    for name, row in flat.items():
        base = re.sub(r"\[\d+\]$", "", name)
        if "-" in (row[2], row[4]) or base not in interface:
            continue
        key = (interface[base][0], row[0], row[1])
        late = flat_clocks[row[1]] - float(row[2]) if row[0] == "input" else float(row[2])
        early = float(row[4])
        found = groups.get(key, (late, early, early))
        groups[key] = (max(found[0], late), max(found[1], early), min(found[2], early))
    for (edge, kind, clock), (late, early_max, early_min) in sorted(groups.items()):
        if kind == "input":
            report(f"{corner}: {edge} inputs on {clock}: setup up to {late:.3f}, hold up to {early_max:.3f} ns")
        else:
            report(f"{corner}: {edge} outputs on {clock}: clock to output up to {late:.3f}, at least {early_min:.3f} ns")
    for name in args.samples:
        if name not in flat or name not in model or "-" in flat[name] + model[name]:
            continue
        figures = []
        for row in (flat[name], model[name]):
            if row[0] == "input":
                figures.append(f"setup {flat_clocks[row[1]] - float(row[2]):.3f}, hold {float(row[4]):.3f}")
            else:
                figures.append(f"clock to output {float(row[2]):.3f} max, {float(row[4]):.3f} min")
        report(f"{corner}: {name} on {flat[name][1]}: flat {figures[0]}; model {figures[1]} ns")


def check_spef(path, corner, scale):
    with open(path) as handle:
        head = handle.read(4000)
    unit = re.search(r"^\*C_UNIT ([\d.]+) PF", head, re.M)
    if f'*DESIGN "{args.top}"' not in head or not unit:
        fail(f"{path} has no design {args.top} or no capacitance unit")
        return
    if abs(float(unit.group(1)) - scale) > 1e-9:
        fail(f"{path} scales capacitance by {unit.group(1)}, not {scale}")
    nets = sum(1 for line in open(path) if line.startswith("*D_NET"))
    if nets == 0:
        fail(f"{path} holds no net")
    report(f"{corner} SPEF: {nets} nets, capacitance unit {unit.group(1)} pF")


def read_slack(path):
    fields = open(path).read().split()
    return float(fields[1]), float(fields[2]), int(fields[3]), fields[5:]


def check_constraints(mode, source):
    path = os.path.join(args.views, f"{args.top}_{mode}.sdc")
    if not os.path.isfile(path):
        fail(f"no {path}")
        return
    text = open(path).read()
    clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
    if not clocks or "source " in text:
        fail(f"{path} creates no clock or sources another file")
    written = read_slack(os.path.join(args.work, f"netlist_{mode}_{args.top}_{mode}.tsv"))
    original = read_slack(os.path.join(args.work, f"netlist_{mode}_{os.path.splitext(os.path.basename(source))[0]}.tsv"))
    layout = open(os.path.join(args.work, f"slack_{mode}.tsv")).read().split()
    for index, label in ((0, "setup"), (1, "hold")):
        if abs(written[index] - original[index]) > SLACK_TOLERANCE:
            fail(f"{mode}: {label} slack is {written[index]:.4f} ns with the written constraints, "
                 f"{original[index]:.4f} with {source}")
    for result in (written, original):
        if result[3]:
            fail(f"{mode}: drivers with loads but no parasitics: {' '.join(result[3])}")
    report(f"{mode} constraints: clocks {', '.join(clocks)}; netlist and slow parasitics give setup "
           f"{written[0]:.4f} and hold {written[1]:.4f} ns with them, {original[0]:.4f} and {original[1]:.4f} "
           f"with {source}; {written[2]} drivers without parasitics, {len(written[3])} of them loaded")
    report(f"{mode}: the layout session gave setup {layout[1]} and hold {layout[2]} ns")


def tcl_settings(path):
    settings = {}
    for name, value in re.findall(r"^set (\w+) (\{[^}]*\}|\S+)", open(path).read(), re.M):
        settings[name] = value.strip("{}").split()
    return settings


parser = argparse.ArgumentParser(description="Check the hand-off views against the RTL, the interface and the flat timing")
parser.add_argument("--top", required=True)
parser.add_argument("--rtl", required=True)
parser.add_argument("--interface", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--setup", required=True, help="block settings with the pin layers")
parser.add_argument("--settings", required=True, help="view settings with the capacitance scales")
parser.add_argument("--views", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--sources", nargs="+", required=True, help="each mode's source constraints")
parser.add_argument("--samples", nargs="*", default=["smp_valid", "ring_in_valid", "sym_valid", "ring_out_valid"])
args = parser.parse_args()

rtl = read_rtl_ports(args.rtl, args.top)
interface = read_interface_ports(args.interface)
if not rtl or not interface:
    fail("no ports read from the RTL or the interface description")
    sys.exit(1)
report(f"RTL {args.top}: {len(rtl)} ports; interface description: {len(interface)} ports")

lef_path = os.path.join(args.views, f"{args.top}.lef")
lef = read_lef(lef_path) if os.path.isfile(lef_path) else fail(f"no {lef_path}")
if lef:
    check_lef(lef, rtl, interface, read_die(args.def_file), tcl_settings(args.setup))

for name, required_pg in ((f"{args.top}.v", False), (f"{args.top}.pg.v", True)):
    path = os.path.join(args.views, name)
    if not os.path.isfile(path):
        fail(f"no {path}")
        continue
    ports, body = read_netlist_ports(path, args.top)
    supply = {port for port in ("VDD", "VSS") if port in ports}
    if required_pg != (supply == {"VDD", "VSS"}):
        fail(f"{name} has supply ports {sorted(supply)}")
    if {key: value for key, value in ports.items() if key not in supply} != rtl:
        fail(f"{name} ports differ from the RTL's")
    fills = len(re.findall(r"^\s*sg13g2_fill_\d+ ", body, re.M))
    if not required_pg and fills:
        fail(f"{name} holds {fills} fill cells")
    report(f"{name}: {len(ports) - len(supply)} ports against the RTL's {len(rtl)}, "
           f"supply ports {sorted(supply) or 'none'}, {fills} fill cells")

scales = dict(zip(*[iter(tcl_settings(args.settings)["rc_scale"])] * 2))
latencies = {}
for corner in args.corners:
    library = one_file(os.path.join(args.views, f"{args.top}_{corner}_*.lib"))
    spef = one_file(os.path.join(args.views, f"{args.top}_{corner}_*.spef"))
    if library:
        clocks, _ = read_figures(os.path.join(args.work, f"flat_{corner}.tsv"))
        latencies[corner] = check_liberty(library, corner, rtl, clocks)
        check_model_figures(corner, interface)
    if spef:
        check_spef(spef, corner, float(scales[corner]))

# Order the minimum periods by corner
# A model written with another corner's libraries loaded as well can take
# that corner's minimum period while its port figures stay right.
speed_order = [corner for corner in ("fast", "typ", "slow") if corner in latencies]
for clock in sorted({clock for found in latencies.values() for clock in found}):
    periods = [latencies[corner].get(clock, (None, None, None))[2] for corner in speed_order]
    if None not in periods and periods != sorted(periods):
        fail(f"minimum period of {clock} by corner {dict(zip(speed_order, periods))} does not grow from fast to slow")

for mode, source in zip(args.modes, args.sources):
    check_constraints(mode, source)

if faults:
    report(f"{len(faults)} faults")
    sys.exit(1)
report("every view passed")
