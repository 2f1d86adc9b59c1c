#!/usr/bin/env python3
# Floorplan and scan check of a placed block

import argparse
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
MACRO_PLACES = {
    "u_fb0": ("north", "N"),
    "u_fb1": ("north", "N"),
    "u_fb2": ("south", "FS"),
    "u_fb3": ("south", "FS"),
    "u_cp": ("south", "FS"),
}
PIN_EDGES = [
    (r"^(clk|rst_n|smp_.*)$", "west"),
    (r"^sym_.*$", "east"),
    (r"^ring_.*$", "north"),
    (r"^(scan_.*|test_mode)$", "south"),
]

faults = []


def fail(text):
    faults.append(text)
    print(f"check_floorplan: FAIL {text}")


def tcl_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            block = re.search(r"CLASS BLOCK", body) is not None
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(map(float, r.split())) for r in re.findall(r"RECT ([\d.\s-]+);", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": block,
                "pins": pins,
            }
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": defaultdict(set), "rows": [], "routed": set()}
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append((x, y, x + count * step))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        body = match.group(3)
        layers = set(re.findall(r"LAYER (\S+)", body))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        use = re.search(r"\+ USE (\w+)", body)
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layers": layers,
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        name = unescape(match.group(1))
        body = match.group(2)
        design["nets"][name] = [(unescape(c), p) for c, p in re.findall(r"\( (\S+) (\S+) \)", body)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", body):
            design["routed"].add(layer)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        for match in re.finditer(r"- (\S+)(.*?);", special.group(1), re.S):
            design["special"][match.group(1)].update(re.findall(r"(?:ROUTED|NEW) (\w+)", match.group(2)))
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--pins", required=True, help="the floorplan's pin table")
    args = parser.parse_args()

    # Read the flow settings
    setup = tcl_settings(args.setup)
    floorplan = tcl_settings(args.floorplan)
    halo = float(floorplan["halo"][0])
    target = float(floorplan["utilization"][0]) * 100
    chains_wanted = int(setup["scan_chains"][0])
    domains = setup["scan_domains"]
    print(f"check_floorplan: reading {args.def_file}")

    # Read the views and the layout
    lefs = [os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(KIT, "sg13g2_sram", "lef", f"{master}.lef") for master in setup["macro_masters"]]
    masters = read_lef(lefs)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]
    for name, component in components.items():
        if component["master"] not in masters:
            fail(f"{name}: master {component['master']} is in no LEF")
            return 1
        if component["place"] is None:
            fail(f"{name} is not placed")
    if faults:
        return 1

    # Measure the core and the utilization
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + round(3.78 * dbu))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    cell_area = 0.0
    macro_area = 0.0
    for component in components.values():
        master = masters[component["master"]]
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area = master["width"] * master["height"]
        if master["block"]:
            macro_area += area
        else:
            cell_area += area
    utilization = 100 * (cell_area + macro_area) / core_area
    print(f"check_floorplan: core {(core[2] - core[0]) / dbu:.2f} x {(core[3] - core[1]) / dbu:.2f} um, "
          f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {utilization:.1f}% (target {target:.0f}%)")
    if abs(utilization - target) > 3.0:
        fail(f"utilization {utilization:.1f}% is more than 3 points from {target:.0f}%")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    if not 1.8 <= aspect <= 2.3:
        fail(f"core aspect {aspect:.2f} is not about 2:1")

    # Check the macros: strip, orientation, pins toward the core, halos
    boxes = {}
    for name, component in components.items():
        master = masters[component["master"]]
        if not master["block"]:
            continue
        key = next((k for k in MACRO_PLACES if name.endswith(k)), None)
        if key is None:
            fail(f"macro {name} has no place in the floorplan")
            continue
        x, y, orient = component["place"]
        width, height = round(master["width"] * dbu), round(master["height"] * dbu)
        boxes[key] = (x, y, x + width, y + height)
        strip, wanted = MACRO_PLACES[key]
        if orient != wanted:
            fail(f"macro {name} is oriented {orient}, not {wanted}")
        if strip == "north" and core[3] - (y + height) > round(3.78 * dbu):
            fail(f"macro {name} is not at the core's north edge")
        if strip == "south" and y != core[1]:
            fail(f"macro {name} is not at the core's south edge")
        signal_y = [r[1] for p in master["pins"].values() if p["use"] == "SIGNAL" for r in p["rects"]]
        pins_low = max(signal_y) < master["height"] / 2
        facing = "down" if pins_low == (orient in ("N", "FN")) else "up"
        if (strip, facing) not in (("north", "down"), ("south", "up")):
            fail(f"macro {name} has its pins facing {facing}, away from the core")
    if len(boxes) != len(MACRO_PLACES):
        fail(f"found macros {sorted(boxes)}, expected {sorted(MACRO_PLACES)}")
        return 1
    east = core[2] - boxes["u_fb1"][2]
    if east > round(0.48 * dbu) or core[2] - boxes["u_fb3"][2] > round(0.48 * dbu):
        fail("frame buffer strips are not anchored at the east edge")
    if boxes["u_cp"][0] != core[0]:
        fail("the power SRAM is not in the south-west corner")
    if not (boxes["u_fb0"][2] < boxes["u_fb1"][0] and boxes["u_fb2"][2] < boxes["u_fb3"][0]):
        fail("frame buffer macros are out of order west to east")
    for first in boxes:
        for second in boxes:
            a, b = boxes[first], boxes[second]
            if first < second and a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail(f"macros {first} and {second} overlap")
    halo_dbu = round(halo * dbu)
    intruders = 0
    for name, component in components.items():
        master = masters[component["master"]]
        if master["block"]:
            continue
        x, y, _ = component["place"]
        box = (x, y, x + round(master["width"] * dbu), y + round(master["height"] * dbu))
        for key, macro in boxes.items():
            if box[0] < macro[2] + halo_dbu and macro[0] - halo_dbu < box[2] and box[1] < macro[3] + halo_dbu and macro[1] - halo_dbu < box[3]:
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {name} lies within the {halo:.0f} um halo of {key}")
    print(f"check_floorplan: macros placed, {intruders} cells inside halos")

    # Check the pin edges
    band = (boxes["u_fb2"][3] + halo_dbu, boxes["u_fb0"][1] - halo_dbu)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {SUPPLY_LAYER}:
                fail(f"supply pin {name} is on {sorted(pin['layers'])}, not {SUPPLY_LAYER}")
            continue
        if not pin["layers"] <= set(SIGNAL_LAYERS):
            fail(f"pin {name} is on {sorted(pin['layers'])}")
        edge = next((e for pattern, e in PIN_EDGES if re.match(pattern, name)), None)
        if edge is None or pin["place"] is None:
            fail(f"pin {name} has no edge in the floorplan or no place")
            continue
        x, y = pin["place"]
        die = design["die"]
        found = {"west": x <= die[0] + dbu, "east": x >= die[2] - dbu,
                 "south": y <= die[1] + dbu, "north": y >= die[3] - dbu}
        if not found[edge]:
            fail(f"pin {name} is not on the {edge} edge")
        elif edge in ("west", "east") and not band[0] <= y <= band[1]:
            fail(f"pin {name} lies outside the band between the strips")
        elif edge == "north" and x >= boxes["u_fb0"][0]:
            fail(f"ring pin {name} is not west of u_fb0")
        elif edge == "south" and not boxes["u_cp"][2] < x < boxes["u_fb2"][0]:
            fail(f"scan pin {name} is not between u_cp and u_fb2")
    print(f"check_floorplan: {len(design['pins'])} pins checked")

    # Hold the outline and the pins to the kept floorplan
    die = design["die"]
    outline = [float(floorplan[key][0]) + 2 * float(floorplan[margin][0])
               for key, margin in (("core_width", "margin_x"), ("core_height", "margin_y"))]
    if [round(value * dbu) for value in outline] != [die[2] - die[0], die[3] - die[1]]:
        fail(f"die {(die[2] - die[0]) / dbu} x {(die[3] - die[1]) / dbu} um is not the kept {outline[0]:.2f} x {outline[1]:.2f} um")
    table = {}
    for line in open(args.pins):
        if line.strip() and not line.startswith("#"):
            edge, name, layer, x, y, width, height = line.split("\t")
            table[name] = (layer, round(float(x) * dbu), round(float(y) * dbu))
    signal_pins = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if set(table) != signal_pins:
        fail(f"pins without a table row: {sorted(signal_pins - set(table))[:5]}, "
             f"rows without a pin: {sorted(set(table) - signal_pins)[:5]}")
    moved = [name for name in sorted(signal_pins & set(table))
             if design["pins"][name]["place"] != table[name][1:] or design["pins"][name]["layers"] != {table[name][0]}]
    for name in moved[:5]:
        fail(f"pin {name} is at {design['pins'][name]['place']} on {sorted(design['pins'][name]['layers'])}, "
             f"the table has {table[name][1:]} on {table[name][0]}")
    print(f"check_floorplan: outline and {len(signal_pins & set(table)) - len(moved)} pins as kept, {len(moved)} moved")

    # Check the layers
    for net, layers in design["special"].items():
        if "TopMetal2" in layers:
            fail(f"supply net {net} uses TopMetal2")
    if not design["routed"] <= set(SIGNAL_LAYERS):
        fail(f"signal wires on {sorted(design['routed'] - set(SIGNAL_LAYERS))}")
    for key in ("signal_layers", "clock_layers"):
        top_layer = setup[key][0].split("-")[-1]
        if top_layer not in SIGNAL_LAYERS:
            fail(f"{key} in the flow settings reach {top_layer}")

    # Index the netlist
    loads = defaultdict(list)
    drivers = {}
    net_of = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            net_of[(component, pin)] = net
            if component == "PIN":
                if design["pins"].get(pin, {}).get("net") == net and not pin.startswith(("sym_", "ring_out", "scan_out")):
                    drivers[net] = ("PIN", pin)
                continue
            direction = masters[components[component]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                loads[net].append((component, pin))

    def clock_ports(net, seen=None):
        seen = seen if seen is not None else set()
        if net in seen or net not in drivers:
            return set()
        seen.add(net)
        component, pin = drivers[net]
        if component == "PIN":
            return {pin}
        master = masters[components[component]["master"]]
        if "GCLK" in master["pins"]:
            inputs = ["CLK"]
        elif "CLK" in master["pins"]:
            return set()
        else:
            inputs = [p for p, v in master["pins"].items() if v["direction"] == "INPUT" and v["use"] == "SIGNAL"]
        found = set()
        for name in inputs:
            if (component, name) in net_of:
                found |= clock_ports(net_of[(component, name)], seen)
        return found

    def next_scan_inputs(net, seen=None):
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for component, pin in loads[net]:
            master = components[component]["master"]
            if pin == "SCD":
                found.append(component)
            elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")) and pin == "A":
                found += next_scan_inputs(net_of.get((component, "X")), seen)
        return found

    def reaches_port(net, port, seen=None):
        seen = seen if seen is not None else set()
        if net is None or net in seen:
            return False
        seen.add(net)
        if design["pins"].get(port, {}).get("net") == net:
            return True
        return any(reaches_port(net_of.get((c, "X")), port, seen)
                   for c, p in loads[net] if components[c]["master"].startswith("sg13g2_buf") and p == "A")

    # Trace the scan chains
    scan_flops = {n for n, c in components.items() if "SCD" in masters[c["master"]]["pins"]}
    stitched = set()
    chains = 0
    for index in range(chains_wanted):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if port_in not in design["pins"] or port_out not in design["pins"]:
            fail(f"chain {index} has no ports")
            continue
        net = design["pins"][port_in]["net"]
        order = []
        while True:
            following = next_scan_inputs(net)
            if len(following) != 1:
                break
            flop = following[0]
            if flop in stitched:
                fail(f"chain {index} meets {flop} twice")
                break
            stitched.add(flop)
            order.append(flop)
            net = net_of.get((flop, "Q"))
        if not order or not reaches_port(net, port_out):
            fail(f"chain {index} does not run from {port_in} to {port_out} ({len(order)} flops traced)")
            continue
        chain_domains = set()
        for flop in order:
            ports = clock_ports(net_of.get((flop, "CLK"))) & set(domains)
            if len(ports) != 1:
                fail(f"chain {index}: {flop} has clock ports {sorted(ports)}")
            chain_domains |= ports
        if len(chain_domains) != 1:
            fail(f"chain {index} mixes the domains {sorted(chain_domains)}")
        chains += 1
        print(f"check_floorplan: chain {index} on {'/'.join(sorted(chain_domains))}, {len(order)} flops")
    if chains != chains_wanted:
        fail(f"{chains} chains traced, {chains_wanted} wanted")
    left = scan_flops - stitched
    if left:
        fail(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")

    if faults:
        print(f"check_floorplan: FAILED with {len(faults)} faults")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
