#!/usr/bin/env python3
# Timing with the fill's capacitance added to the parasitics

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# Layer numbers of the extraction rules (TopMetal1 is 6)
RULE_LAYERS = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5, "TopMetal1": 6}
FILL_LAYERS = {"8/22": 1, "10/22": 2, "30/22": 3, "50/22": 4, "67/22": 5, "126/22": 6}
FILL_SPACE = 0.42


def fail(message):
    print(f"fill_timing: FAIL {message}", flush=True)
    sys.exit(1)


def report(message):
    print(f"fill_timing: {message}", flush=True)


def read_rules(path):
    """Total capacitance per um, pF, of each pattern at each neighbour distance."""
    tables, name = {}, None
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("Metal ") and len(words) >= 4 and words[2] in ("OVER", "UNDER"):
            name = " ".join(words[1:])
            tables[name] = {}
        elif words[:1] == ["END"]:
            name = None
        elif name and len(words) == 4:
            tables[name][float(words[0])] = float(words[1]) + float(words[2])
    return tables


def at(table, distance=None):
    """A pattern's capacitance at a distance, interpolated, or at its farthest neighbour."""
    points = sorted(table.items())
    if distance is None or distance >= points[-1][0]:
        return points[-1][1]
    for (near, low), (far, high) in zip(points, points[1:]):
        if near <= distance <= far:
            return low + (high - low) * (distance - near) / (far - near)
    return points[0][1]


def read_fill_shares(path):
    shares = {}
    for layer, value in re.findall(r"^fill: fill on (\d+/22): \d+ shapes, ([\d.]+)% of the die", path.read_text(), re.M):
        if layer in FILL_LAYERS:
            shares[FILL_LAYERS[layer]] = float(value) / 100
    if len(shares) != len(FILL_LAYERS):
        fail(f"the fill log gives the fill of {len(shares)} of {len(FILL_LAYERS)} metal layers")
    return shares


def added_capacitance(tables, shares):
    """Capacitance per um that the fill adds to a minimum wire on each layer, pF.

    A side or face of a wire meets fill as often as the fill covers the die
    on that layer, and the fill is taken as grounded, which bounds the
    floating fill's effect from above.
    """
    added = {}
    for layer in range(1, 6):
        alone = at(tables[f"{layer} OVER 0"])
        beside = (at(tables[f"{layer} OVER 0"], FILL_SPACE) - alone) * shares[layer]
        below = (at(tables[f"{layer} OVER {layer - 1}"]) - alone) * shares[layer - 1] if layer > 1 else 0.0
        above = (at(tables[f"{layer} UNDER {layer + 1}"]) - alone) * shares[layer + 1]
        added[layer] = (beside + below + above, alone, beside, below, above)
    return added


def wire_lengths(path):
    """Routed length of each net on each layer, um, from the DEF's NETS section."""
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no NETS section in {path}")
    lengths = {}
    for block in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        net = head.group(1).replace("\\", "")
        per_layer = lengths.setdefault(net, {})
        for wire in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            words = wire.split("+")[0].split(None, 1)
            layer = RULE_LAYERS.get(words[0]) if words else None
            if not layer or len(words) < 2:
                continue
            last = None
            for point in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\d+)?\s*\)", words[1]):
                x = last[0] if point[0] == "*" else float(point[0])
                y = last[1] if point[1] == "*" else float(point[1])
                if last:
                    per_layer[layer] = per_layer.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
    return lengths


def scale_spef(source, target, lengths, added):
    """Add each net's fill capacitance to its ground capacitances, in proportion.

    The file's values are the nominal extraction's and its unit line carries
    the corner's scale, so the fill's nominal capacitance is added as it is
    and takes the same scale.
    """
    lines = source.read_text().splitlines(keepends=True)
    names, unit, in_map = {}, None, False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif line.startswith(("*PORTS", "*D_NET")):
            in_map = False
        match = re.match(r"\*(\d+)\s+(\S+)", line)
        if in_map and match:
            names["*" + match.group(1)] = match.group(2).replace("\\", "")
        if line.startswith("*C_UNIT"):
            scale = float(line.split()[1])
            unit = {"PF": 1.0, "FF": 1e-3}[line.split()[2].upper()]
        if line.startswith("*D_NET"):
            break
    if unit is None:
        fail(f"no capacitance unit in {source}")
    output, index, nets, matched, total_before, total_added = [], 0, 0, 0, 0.0, 0.0
    while index < len(lines):
        line = lines[index]
        if not line.startswith("*D_NET"):
            output.append(line)
            index += 1
            continue
        words = line.split()
        net = names.get(words[1], words[1])
        nets += 1
        matched += net in lengths
        end = index
        while not lines[end].startswith("*END"):
            end += 1
        body = lines[index + 1:end]
        ground = []
        in_cap = False
        for position, entry in enumerate(body):
            if entry.startswith("*"):
                in_cap = entry.startswith("*CAP")
            elif in_cap and len(entry.split()) == 3:
                ground.append(position)
        extra = sum(length * added[layer][0] for layer, length in lengths.get(net, {}).items() if layer in added) / unit
        grounded = sum(float(body[position].split()[2]) for position in ground)
        if extra > 0 and grounded > 0:
            factor = 1 + extra / grounded
            for position in ground:
                number, node, value = body[position].split()
                body[position] = f"{number} {node} {float(value) * factor:.6g}\n"
            words[2] = f"{float(words[2]) + extra:.6g}"
            total_added += extra
        total_before += float(words[2]) - (extra if extra > 0 and grounded > 0 else 0)
        output.append(" ".join(words) + "\n")
        output.extend(body)
        output.append(lines[end])
        index = end + 1
    if matched < 0.99 * nets:
        fail(f"only {matched} of the {nets} nets in {source.name} have a routed wire in the DEF")
    target.write_text("".join(output))
    return matched, total_before * unit * scale, total_added * unit * scale


parser = argparse.ArgumentParser(description="Worst setup and hold slack with and without the fill's estimated capacitance")
parser.add_argument("--rules", required=True, type=Path, help="the kit's extraction rules")
parser.add_argument("--fill-log", required=True, type=Path)
parser.add_argument("--def", dest="def_file", required=True, type=Path)
parser.add_argument("--views", required=True, type=Path)
parser.add_argument("--top", required=True)
parser.add_argument("--sdc", action="append", required=True, type=Path)
parser.add_argument("--corner", action="append", required=True, help="NAME=LIB[,LIB...]")
parser.add_argument("--work", required=True, type=Path)
arguments = parser.parse_args()
arguments.work.mkdir(parents=True, exist_ok=True)

# Derive the added capacitance per um of wire on each layer
tables = read_rules(arguments.rules)
shares = read_fill_shares(arguments.fill_log)
added = added_capacitance(tables, shares)
for layer, (total, alone, beside, below, above) in added.items():
    report(f"Metal{layer}: fill share {shares[layer]:.2%}, alone {alone * 1e3:.4f} fF/um, "
           f"added {total * 1e3:.4f} fF/um (beside {beside * 1e3:.4f}, below {below * 1e3:.4f}, above {above * 1e3:.4f}), "
           f"{total / alone:.1%} of a lone wire")

# Sum each net's wire on each layer
lengths = wire_lengths(arguments.def_file)
layer_totals = {}
for per_layer in lengths.values():
    for layer, length in per_layer.items():
        layer_totals[layer] = layer_totals.get(layer, 0.0) + length
report(f"routed {len(lengths)} nets: " + ", ".join(f"Metal{layer} {length / 1e3:.0f} mm" for layer, length in sorted(layer_totals.items())))

# Time each corner without and with the fill
results = []
for corner in arguments.corner:
    name, _, libraries = corner.partition("=")
    spefs = list(arguments.views.glob(f"{arguments.top}_{name}_*.spef"))
    if len(spefs) != 1:
        fail(f"{len(spefs)} parasitics files of the {name} corner in {arguments.views}")
    filled = arguments.work / f"{name}_filled.spef"
    nets, before, extra = scale_spef(spefs[0], filled, lengths, added)
    report(f"{name}: added {extra:.2f} pF over {nets} routed nets, {extra / before:.2%} of the wires' {before:.1f} pF")
    for sdc in arguments.sdc:
        for label, spef in [("unfilled", spefs[0]), ("filled", filled)]:
            environment = dict(os.environ, TOP=arguments.top, NETLIST=str(arguments.views / f"{arguments.top}.v"),
                               LIBERTY=libraries.replace(",", " "), SPEF=str(spef), SDC=str(sdc),
                               PATHS=str(arguments.work / f"{name}_{sdc.stem}_{label}.rpt"))
            run = subprocess.run(["sta", "-no_splash", "-exit", str(Path(__file__).with_name("fill_timing.tcl"))],
                                 env=environment, capture_output=True, text=True)
            match = re.search(r"^slack: setup (\S+) hold (\S+)$", run.stdout, re.M)
            if run.returncode != 0 or not match:
                fail(f"the timer failed on {name} {sdc.name} {label}: {(run.stdout + run.stderr)[-400:]}")
            results.append((name, sdc.stem, label, float(match.group(1)), float(match.group(2))))
            report(f"{name} {sdc.stem} {label}: setup {float(match.group(1)):+.3f} ns, hold {float(match.group(2)):+.3f} ns")

# Tabulate the change
with open(arguments.work / "slack.tsv", "w") as table:
    table.write("corner\tmode\tsetup_unfilled\tsetup_filled\thold_unfilled\thold_filled\n")
    for index in range(0, len(results), 2):
        name, mode, _, setup, hold = results[index]
        _, _, _, setup_filled, hold_filled = results[index + 1]
        table.write(f"{name}\t{mode}\t{setup:.3f}\t{setup_filled:.3f}\t{hold:.3f}\t{hold_filled:.3f}\n")
        report(f"{name} {mode}: setup {setup:+.3f} -> {setup_filled:+.3f} ns, hold {hold:+.3f} -> {hold_filled:+.3f} ns")
