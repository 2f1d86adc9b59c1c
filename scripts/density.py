#!/usr/bin/env python3
# Density check of the block's GDS by the kit's density deck

import argparse
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]
WINDOW_LAYERS = ["Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Rules of the deck, each with its layer, its kind and its value's key in the kit's rule files
RULES = {
    "AFil.g": ("Activ", "global min", "AFil_g"),
    "AFil.g1": ("Activ", "global max", "AFil_g1"),
    "AFil.g2": ("Activ", "window min", "AFil_g2"),
    "AFil.g3": ("Activ", "window max", "AFil_g3"),
    "GFil.g": ("GatPoly", "global min", "GFil_g"),
    "M1.j": ("Metal1", "global min", "M1_j"),
    "M1.k": ("Metal1", "global max", "M1_k"),
    **{f"M{n}.j": (f"Metal{n}", "global min", "Mn_j") for n in range(2, 6)},
    **{f"M{n}.k": (f"Metal{n}", "global max", "Mn_k") for n in range(2, 6)},
    **{f"M{n}Fil.h": (f"Metal{n}", "window min", "MFil_h") for n in range(1, 6)},
    **{f"M{n}Fil.k": (f"Metal{n}", "window max", "MFil_k") for n in range(1, 6)},
    "TM1.c": ("TopMetal1", "global min", "TM1_c"),
    "TM1.d": ("TopMetal1", "global max", "TM1_d"),
    "TM2.c": ("TopMetal2", "global min", "TM2_c"),
    "TM2.d": ("TopMetal2", "global max", "TM2_d"),
    "LBE.i": ("LBE", "global max", "LBE_i"),
    **{f"Slt.i_{name}": (layer, "slits", "Slt_i") for name, layer in
       [("M1", "Metal1"), ("M2", "Metal2"), ("M3", "Metal3"), ("M4", "Metal4"), ("M5", "Metal5"),
        ("TM1", "TopMetal1"), ("TM2", "TopMetal2")]},
}
WINDOW_SIZE_KEYS = {"Activ": "AFil_g_w", **{f"Metal{n}": "MFil_h_w" for n in range(1, 6)}}

# Window minima raised to 100%, so that the deck reports every window with its
# density; the check judges those figures against the kit's own minima. Every
# other rule keeps the kit's value and is judged by the deck itself.
EVERY_WINDOW = {"AFil_g2": 1.0, "MFil_h": 1.0}

# Messages of the deck's log, past its time and memory prefix
LOG_PREFIX = re.compile(r"\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) : (.*)")
LOG_MESSAGES = [
    ("start", r"Starting running IHP-SG13G2 Klayout DRC Density runset on (.+)"),
    ("ignore", r"Ruby Version for klayout: \S+"),
    ("ignore", r"Loading database to memory is complete\."),
    ("report", r"IHP-SG13G2 Klayout DRC Density runset output at: (.+)"),
    ("ignore", r"Evaluate switches\."),
    ("threads", r"Configured KLayout worker thread\(s\): (\d+)\."),
    ("ignore", r"Deep mode enabled: reading layers and preparing general derivations\."),
    ("precheck", r"PreCheck DRC enabled: (\w+)"),
    ("ignore", r"Density sanity checks enabled: false"),
    ("ignore", r"Density sanity markers are disabled \(set -rd density_sanity=true to enable\)\."),
    ("ignore", r"Read in polygons from layers\."),
    ("ignore", r"\w+ has \d+ polygons"),
    ("tech_rules", r"Loaded TECH DRC rules values from (.+)"),
    ("default_rules", r"Loaded default DRC rules values from (.+)"),
    ("ignore", r"The following rules values were missing in tech json and default values were used:"),
    ("ignore", r"  - \w+"),
    ("ignore", r"No prBoundary found\. Using layout extent for chip area: [\d.]+ um\^2\."),
    ("ignore", r"Using prBoundary \(189/0\) for chip area: [\d.]+ um\^2\."),
    ("ignore", r"Using EdgeSeal\.boundary \(39/4\) for chip area: [\d.]+ um\^2\."),
    ("bbox", r"Using bbox \(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\) for density window origin\."),
    ("outside", r"Layout extent \(.+\) > chip boundary \(.+\)\. Shapes exist outside boundary\."),
    ("ignore", r"Total area of the design is [\d.]+ um\^2\."),
    ("ignore", r"Starting density IHP-SG13G2 derivations\."),
    ("ignore", r"Starting IHP-SG13G2 DENSITY DRC rules\."),
    ("ignore", r"Computing \w+ area and density\.\.\."),
    ("rule", r"Executing rule (\S+)"),
    ("ignore", r"#+"),
    ("ignore", r" *Density Report *#"),
    ("ignore", r""),
    ("ignore", r"Layer areas and percentages \(units: um\^2\)"),
    ("ignore", r"-+"),
    ("total", r"Total Area += ([\d.]+) um\^2"),
    ("area", r"(\w+) +Area += +([\d.]+) µm²"),
    ("density", r"(\w+) +Density % = +([\d.]+)% +(?:\[(?:Min = +([\d.]+)%)?(?:, +)?(?:Max = +([\d.]+)%)?\])?"),
    ("done", r"KLayout DRC run for density table completed in ([\d.]+) seconds"),
]

MARKER_TEXT = re.compile(r"(\w+?) +: (.*)")

started = []


def say(message):
    print(f"density: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    for process in started:
        if process.poll() is None:
            process.kill()
            process.wait()
    sys.exit(1)


def kit_files():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    decks = Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    files = {"deck": decks / "density.drc",
             "default": decks / "sg13g2_tech_default.json",
             "tech": decks.parents[2] / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"}
    for path in files.values():
        if not path.is_file():
            fail(f"no file {path}")
    return files


def kit_values(files):
    """The rule values that the deck uses: the kit's defaults, overridden by its process file."""
    values = json.loads(files["default"].read_text())["drc_rules"]
    values.update(json.loads(files["tech"].read_text())["drc_rules"])
    for key in {key for _, _, key in RULES.values()} | set(WINDOW_SIZE_KEYS.values()):
        if not isinstance(values.get(key), (int, float)):
            fail(f"no value for {key} in the kit's rule files")
    return values


def start_deck(files, gds, top, work, threads):
    """Start the deck on one GDS with every window reported."""
    work.mkdir(parents=True, exist_ok=True)
    rules = json.loads(files["tech"].read_text())
    rules["drc_rules"].update(EVERY_WINDOW)
    rules_file = (work / "rules.json").resolve()
    rules_file.write_text(json.dumps(rules, indent=1, sort_keys=True) + "\n")
    log = (work / "density.log").resolve()
    markers = (work / "density.lyrdb").resolve()
    for path in [log, markers]:
        path.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(files["deck"]), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={top}",
               "-rd", f"report={markers}", "-rd", f"log={log}", "-rd", f"threads={threads}",
               "-rd", f"drc_json={rules_file}"]
    (work / "command.txt").write_text(" ".join(command) + "\n")
    say(f"running the kit's density deck on {gds} with {threads} threads, log in {log}")
    output = open(work / "klayout.log", "w")
    try:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"the density deck could not start: {error}")
    started.append(process)
    return {"gds": gds, "work": work, "process": process, "output": output, "start": time.time(),
            "log": log, "markers": markers, "rules": rules_file, "threads": threads}


def finish_deck(run, deadline):
    try:
        status = run["process"].wait(timeout=max(deadline - time.time(), 1))
    except subprocess.TimeoutExpired:
        fail(f"the density deck on {run['gds']} did not finish in time, see {run['work'] / 'klayout.log'}")
    run["output"].close()
    run["seconds"] = time.time() - run["start"]
    if status != 0:
        fail(f"the density deck ended with status {status} on {run['gds']}, see {run['work'] / 'klayout.log'}")
    for path in [run["log"], run["markers"]]:
        if not path.is_file():
            fail(f"the density deck wrote no {path.name} on {run['gds']}")
    say(f"deck done on {run['gds']} in {run['seconds']:.0f} s")


def read_log(run, files):
    """Every line of the deck's log, each matched to one known message."""
    found = {"rules": [], "area": {}, "density": {}, "limits": {}}
    patterns = [(kind, re.compile(pattern)) for kind, pattern in LOG_MESSAGES]
    lines = run["log"].read_text(encoding="utf-8").splitlines()
    if not lines or not lines[0].startswith("# Logfile created on "):
        fail(f"the deck's log {run['log']} has no header line")
    for line in lines[1:]:
        prefix = LOG_PREFIX.fullmatch(line)
        if not prefix:
            fail(f"unparsed line in the deck's log: {line!r}")
        message = prefix.group(1)
        for kind, pattern in patterns:
            match = pattern.fullmatch(message)
            if match:
                break
        else:
            fail(f"unparsed line in the deck's log: {message!r}")
        if kind == "rule":
            found["rules"].append(match.group(1))
        elif kind == "area":
            found["area"][match.group(1)] = float(match.group(2))
        elif kind == "density":
            layer, _, low, high = match.groups()
            found["density"][layer] = float(match.group(2))
            found["limits"][layer] = (None if low is None else float(low), None if high is None else float(high))
        elif kind == "bbox":
            found["bbox"] = tuple(float(value) for value in match.groups())
        elif kind == "total":
            found["total"] = float(match.group(1))
        elif kind != "ignore":
            found[kind] = match.group(1) if match.groups() else True

    # Take nothing that the deck printed outside its log
    logged = set(lines[1:])
    for line in (run["work"] / "klayout.log").read_text(encoding="utf-8", errors="replace").splitlines():
        if line not in logged:
            fail(f"unparsed line in the deck's output: {line!r}")

    # Hold the log to the run that was asked for
    if Path(found.get("start", "")).resolve() != run["gds"].resolve():
        fail(f"the deck's log names another input: {found.get('start')}")
    if Path(found.get("report", "")).resolve() != run["markers"].resolve():
        fail(f"the deck's log names another report: {found.get('report')}")
    if found.get("threads") != str(run["threads"]):
        fail(f"the deck ran with {found.get('threads')} threads instead of {run['threads']}")
    if found.get("precheck") != "false":
        fail("the deck ran without its slit rules")
    if Path(found.get("tech_rules", "")).resolve() != run["rules"].resolve():
        fail(f"the deck read other rule values: {found.get('tech_rules')}")
    if Path(found.get("default_rules", "")).resolve() != files["default"].resolve():
        fail(f"the deck read other default rule values: {found.get('default_rules')}")
    if "outside" in found:
        fail("the deck found shapes outside the chip boundary")
    for key in ["bbox", "total", "done"]:
        if key not in found:
            fail(f"the deck's log has no {key} line, so the run did not finish")
    unknown = sorted(set(found["rules"]) - set(RULES))
    if unknown:
        fail(f"the deck ran rules that the check does not know: {', '.join(unknown)}")
    missing = [rule for rule in RULES if rule not in found["rules"]]
    if missing:
        fail(f"the deck's log lacks the rules {', '.join(missing)}")
    for layer in LAYERS:
        if layer not in found["area"] or layer not in found["density"]:
            fail(f"the deck's log lacks the area or density of {layer}")
    return found


def read_markers(run):
    """Each marker of the deck's report as its rule and its values."""
    try:
        root = ElementTree.parse(run["markers"]).getroot()
    except ElementTree.ParseError as error:
        fail(f"the deck's report {run['markers']} cannot be read: {error}")
    categories = {element.findtext("name") for element in root.find("categories").findall("category")}
    unknown = sorted(categories - set(RULES))
    if unknown:
        fail(f"the deck's report has rules that the check does not know: {', '.join(unknown)}")
    markers = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in categories:
            fail(f"a marker of the deck's report has an unknown rule: {rule!r}")
        values = {"shapes": 0}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith(("polygon: ", "box: ", "edge-pair: ", "edge: ", "path: ")):
                values["shapes"] += 1
            elif text in ("text: 'Global Density Violation'", "text: 'Local Density Window Violation'"):
                values["scope"] = text[7:-1]
            elif text.startswith("text: '") and text.endswith("'") and MARKER_TEXT.fullmatch(text[7:-1]):
                key, figure = MARKER_TEXT.fullmatch(text[7:-1]).groups()
                values[key] = figure
            else:
                fail(f"unparsed value in a {rule} marker of the deck's report: {text!r}")
        markers.setdefault(rule, []).append(values)
    return categories, markers


def number(values, key, rule):
    match = re.fullmatch(r"(-?\d+\.\d+)(?: \(.+\))?", values.get(key, ""))
    if not match:
        fail(f"a {rule} marker of the deck's report lacks its {key}")
    return float(match.group(1))


def window_box(values, rule):
    match = re.fullmatch(r"\(([-\d.]+),([-\d.]+)\) - \(([-\d.]+),([-\d.]+)\)", values.get("window_bbox_um", ""))
    if not match:
        fail(f"a {rule} marker of the deck's report lacks its window")
    return tuple(float(value) for value in match.groups())


def judge(run, files, limits):
    """Each rule of the deck with its figure, its limit and whether it is met."""
    log = read_log(run, files)
    categories, markers = read_markers(run)
    left, bottom, right, top = log["bbox"]
    total = log["total"]
    if abs((right - left) * (top - bottom) - total) > 0.01 * total:
        fail(f"the deck's chip area of {total} um2 is not its bounding box")
    results = {}

    # Global rules: the deck's markers, checked against the figures of its log
    for rule, (layer, kind, key) in RULES.items():
        if not kind.startswith("global"):
            continue
        figure = 100 * log["area"][layer] / total
        limit = 100 * limits[key]
        low, high = log["limits"][layer]
        printed = low if kind == "global min" else high
        if printed is None or abs(printed - limit) > 0.005:
            fail(f"the deck's log gives {layer} a limit of {printed}% for {rule}, the kit's rule files {limit:.2f}%")
        broken = rule in markers
        if broken != (figure < limit if kind == "global min" else figure > limit):
            fail(f"the deck's marker and its log disagree on {rule} ({figure:.3f}% against {limit:.2f}%)")
        for values in markers.get(rule, []):
            if values.get("scope") != "Global Density Violation" or abs(number(values, "ratio_percent", rule) - figure) > 0.01:
                fail(f"the deck's {rule} marker does not match its log")
        results[rule] = (figure, limit, broken, "")

    # Window rules: every window from the raised minimum, the maxima from the deck's own markers
    windows = {}
    for layer in WINDOW_LAYERS:
        rule = next(name for name, (where, kind, _) in RULES.items() if where == layer and kind == "window min")
        size = limits[WINDOW_SIZE_KEYS[layer]]
        figures = {}
        for values in markers.get(rule, []):
            box = window_box(values, rule)
            if abs(box[2] - box[0] - size) > 0.01 or abs(box[3] - box[1] - size) > 0.01:
                fail(f"a {rule} window is not {size} um square: {box}")
            if box[0] < left - 0.01 or box[1] < bottom - 0.01 or box[2] > right + 0.01 or box[3] > top + 0.01:
                fail(f"a {rule} window lies outside the die: {box}")
            if values.get("scope") != "Local Density Window Violation" or abs(number(values, "limit_percent", rule) - 100) > 0.001:
                fail(f"the deck did not take the raised minimum for {rule}")
            figures[box] = number(values, "ratio_percent", rule)
        if not figures:
            fail(f"the deck reported no window of {rule}")
        windows[layer] = figures
    boxes = set().union(*(set(figures) for figures in windows.values()))
    for layer, figures in windows.items():
        if set(figures) != boxes:
            fail(f"the deck reported {len(figures)} windows of {layer} but {len(boxes)} in all")
    for rule, (layer, kind, key) in RULES.items():
        if not kind.startswith("window"):
            continue
        figures = windows[layer].values()
        limit = 100 * limits[key]
        if kind == "window min":
            figure = min(figures)
            broken = figure < limit
        else:
            figure = max(figures)
            broken = rule in markers
            if broken != (figure > limit):
                fail(f"the deck's markers and its window figures disagree on {rule} ({figure:.3f}% against {limit:.2f}%)")
        results[rule] = (figure, limit, broken, f"{'lowest' if kind == 'window min' else 'highest'} of {len(figures)} windows")

    # Slit rules: the deck's markers alone
    for rule, (layer, kind, key) in RULES.items():
        if kind == "slits":
            if rule not in categories:
                fail(f"the deck's report lacks the rule {rule}")
            count = len(markers.get(rule, []))
            results[rule] = (count, 100 * limits[key], count > 0, "plates")
    return {"results": results, "log": log, "windows": windows, "boxes": boxes}


def read_chip_rules(path):
    """The rules left to the chip, each with its reason."""
    if not path.is_file():
        fail(f"no list of the rules left to the chip: {path}")
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0].split("\t") != ["rule", "reason"]:
        fail(f"{path} does not begin with the header line 'rule<TAB>reason'")
    rules = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].strip():
            fail(f"unparsed line in {path}: {line!r}")
        rule, reason = fields[0].strip(), fields[1].strip()
        if rule not in RULES or RULES[rule][1] != "global min":
            fail(f"{path} lists {rule}, but only a global minimum of the deck can be left to the chip")
        if rule in rules:
            fail(f"{path} lists {rule} twice")
        rules[rule] = reason
    return rules


def show(rule, result):
    figure, limit, _, note = result
    layer, kind, _ = RULES[rule]
    if kind == "slits":
        return f"{rule:10} {layer:10} {kind:11} {figure:>9} plates under {limit:.2f}% slits"
    return f"{rule:10} {layer:10} {kind:11} {figure:8.3f}%  limit {limit:6.2f}%  {note}".rstrip()


def write_table(path, judged):
    lines = ["layer\tglobal_percent\twindow_min_percent\twindow_max_percent\twindows"]
    for layer in LAYERS:
        figures = judged["windows"].get(layer)
        window = [f"{min(figures.values()):.2f}", f"{max(figures.values()):.2f}", str(len(figures))] if figures else ["-", "-", "-"]
        lines.append("\t".join([layer, f"{judged['log']['density'][layer]:.2f}", *window]))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return lines


def check(arguments):
    files = kit_files()
    limits = kit_values(files)
    chip_rules = read_chip_rules(arguments.chip_rules)
    gds = arguments.gds
    if not gds.is_file():
        fail(f"no GDS {gds}")
    run = start_deck(files, gds, arguments.top, arguments.work, arguments.threads)
    finish_deck(run, time.time() + arguments.timeout)
    judged = judge(run, files, limits)

    # Judge every rule, the chip's own list included
    failures = []
    for rule in RULES:
        result = judged["results"][rule]
        broken = result[2]
        if rule in chip_rules:
            verdict = f"left to the chip: {chip_rules[rule]}" if broken else "met, take it off the list of rules left to the chip"
            if not broken:
                failures.append(f"{rule} met but listed")
        else:
            verdict = "BROKEN" if broken else "met"
            if broken:
                failures.append(rule)
        say(f"{show(rule, result)}  {verdict}")

    lines = write_table(arguments.work / "table.tsv", judged)
    for line in lines:
        say(line.replace("\t", "  "))
    say(f"table in {arguments.work / 'table.tsv'}, {len(judged['boxes'])} windows, deck {run['seconds']:.0f} s")
    left = ", ".join(rule for rule in chip_rules)
    if failures:
        say(f"FAIL {gds}: {', '.join(failures)} ({len(judged['results'])} rules judged, left to the chip: {left})")
        sys.exit(1)
    say(f"PASS {gds}: {len(judged['results']) - len(chip_rules)} rules met, left to the chip: {left}")


def compare(arguments):
    files = kit_files()
    limits = kit_values(files)
    layouts = []
    for entry in arguments.gds:
        name, _, path = entry.partition("=")
        if not name or not path or not Path(path).is_file():
            fail(f"no GDS for {entry}")
        layouts.append((name, Path(path)))

    # Run the deck on every GDS at once, the threads shared out between them
    threads = max(arguments.threads // len(layouts), 1)
    runs = [start_deck(files, gds, arguments.top, arguments.work / name, threads) for name, gds in layouts]
    deadline = time.time() + arguments.timeout
    for run in runs:
        finish_deck(run, deadline)
    judged = {name: judge(run, files, limits) for (name, _), run in zip(layouts, runs)}

    # Tabulate
    names = [name for name, _ in layouts]
    lines = ["layer\t" + "\t".join(f"{name}_global\t{name}_window_min\t{name}_window_max" for name in names)]
    for layer in LAYERS:
        row = [layer]
        for name in names:
            figures = judged[name]["windows"].get(layer)
            row.append(f"{judged[name]['log']['density'][layer]:.2f}")
            row += [f"{min(figures.values()):.2f}", f"{max(figures.values()):.2f}"] if figures else ["-", "-"]
        lines.append("\t".join(row))
    for name in names:
        broken = [rule for rule in RULES if judged[name]["results"][rule][2]]
        lines.append(f"{name}_broken\t{' '.join(broken) if broken else 'none'}")
    table = arguments.work / "table.tsv"
    table.write_text("\n".join(lines) + "\n")
    for line in lines:
        say(line.replace("\t", "  "))
    say(f"table in {table}")


parser = argparse.ArgumentParser(description="Density of the block's GDS by the kit's density deck")
commands = parser.add_subparsers(dest="command", required=True)
check_parser = commands.add_parser("check", help="judge one GDS")
check_parser.add_argument("--gds", required=True, type=Path)
check_parser.add_argument("--chip-rules", required=True, type=Path)
compare_parser = commands.add_parser("compare", help="tabulate several GDS side by side")
compare_parser.add_argument("--gds", action="append", required=True, help="NAME=PATH")
for command_parser in [check_parser, compare_parser]:
    command_parser.add_argument("--top", required=True)
    command_parser.add_argument("--work", required=True, type=Path)
    command_parser.add_argument("--threads", type=int, required=True)
    command_parser.add_argument("--timeout", type=float, default=3600, help="seconds")
arguments = parser.parse_args()
if arguments.command == "check":
    check(arguments)
else:
    compare(arguments)
