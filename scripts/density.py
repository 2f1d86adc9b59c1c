#!/usr/bin/env python3
# Layer density of the block by the kit's density deck

import argparse
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Window rules of each layer, as the deck names its markers
WINDOW_RULES = {"Activ": "AFil.g2", **{f"Metal{n}": f"M{n}Fil.h" for n in range(1, 6)}}

# A minimum of 100% makes the deck report every window with its density,
# and a maximum of 100% none.
EVERY_WINDOW = {"AFil_g2": 1.0, "AFil_g3": 1.0, "MFil_h": 1.0, "MFil_k": 1.0}


def fail(message):
    print(f"density: FAIL {message}", flush=True)
    sys.exit(1)


def report(message):
    print(f"density: {message}", flush=True)


def run_deck(deck, gds, top, work, threads, rules=None):
    """Run the density deck on one GDS and return its log and its marker database."""
    work.mkdir(parents=True, exist_ok=True)
    log = (work / "density.log").resolve()
    markers = (work / "density.lyrdb").resolve()
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={top}",
               "-rd", f"report={markers}", "-rd", f"log={log}", "-rd", f"threads={threads}"]
    if rules:
        command += ["-rd", f"drc_json={rules}"]
    log.unlink(missing_ok=True)
    start = time.time()
    with open(work / "klayout.log", "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not markers.is_file():
        fail(f"the density deck ended with status {status} on {gds}, see {work / 'klayout.log'}")
    report(f"deck done on {gds.name} in {time.time() - start:.0f} s ({work.name})")
    return log.read_text(), ElementTree.parse(markers).getroot()


def global_density(text):
    figures = {}
    for name, value in re.findall(r"(\w+)\s+Density % =\s*([\d.]+)%", text):
        figures[name] = float(value)
    missing = [layer for layer in LAYERS if layer not in figures]
    if missing:
        fail(f"no global density in the deck's log for {', '.join(missing)}")
    return figures


def marker_items(root):
    """Each marker as its rule and its text values."""
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        yield rule, values


def window_density(root):
    windows = {}
    for rule, values in marker_items(root):
        for value in values:
            match = re.search(r"ratio_percent\s*:\s*([\d.]+)", value)
            if match:
                windows.setdefault(rule, []).append(float(match.group(1)))
    ranges = {}
    for layer, rule in WINDOW_RULES.items():
        if rule not in windows:
            fail(f"the every-window run reported no window of {rule}")
        ranges[layer] = (min(windows[rule]), max(windows[rule]), len(windows[rule]))
    return ranges


parser = argparse.ArgumentParser(description="Global and 800 um window density of each layer, by the kit's density deck")
parser.add_argument("--gds", action="append", required=True, type=Path, help="NAME=PATH")
parser.add_argument("--top", required=True)
parser.add_argument("--work", required=True, type=Path)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--table", required=True, type=Path)
arguments = parser.parse_args()

pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
decks = Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
deck = decks / "density.drc"
kit_rules = Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
for path in [deck, kit_rules]:
    if not path.is_file():
        fail(f"no file {path}")
layouts = []
for entry in arguments.gds:
    name, _, path = str(entry).partition("=")
    if not path or not Path(path).is_file():
        fail(f"no GDS for {entry}")
    layouts.append((name, Path(path)))

# Write the kit's rules with every window reported
arguments.work.mkdir(parents=True, exist_ok=True)
rules = json.loads(kit_rules.read_text())
rules["drc_rules"].update(EVERY_WINDOW)
every_window = arguments.work / "every_window.json"
every_window.write_text(json.dumps(rules, indent=1, sort_keys=True))

# Judge each layout by the kit's own rules, then measure every window
figures, broken = {}, {}
for name, gds in layouts:
    _, root = run_deck(deck, gds, arguments.top, arguments.work / f"{name}_rules", arguments.threads)
    broken[name] = sorted({rule for rule, _ in marker_items(root)})
    report(f"{name}: rules broken: {', '.join(broken[name]) if broken[name] else 'none'}")
    text, root = run_deck(deck, gds, arguments.top, arguments.work / f"{name}_windows", arguments.threads, every_window)
    figures[name] = (global_density(text), window_density(root))

# Tabulate
names = [name for name, _ in layouts]
lines = ["layer\t" + "\t".join(f"{name}_global\t{name}_window_min\t{name}_window_max" for name in names)]
for layer in LAYERS:
    row = [layer]
    for name in names:
        overall, windows = figures[name]
        low, high, _ = windows.get(layer, (None, None, 0))
        row += [f"{overall[layer]:.2f}", "-" if low is None else f"{low:.2f}", "-" if high is None else f"{high:.2f}"]
    lines.append("\t".join(row))
for name in names:
    lines.append(f"{name}_broken\t{' '.join(broken[name]) if broken[name] else 'none'}")
arguments.table.write_text("\n".join(lines) + "\n")
for line in lines:
    report(line.replace("\t", "  "))
