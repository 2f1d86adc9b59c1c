#!/usr/bin/env python3
# Abstract against a released one

import argparse
import re
import sys
from collections import defaultdict


def read_abstract(path):
    """Outline, pins and obstructions of the one macro, and each pin's antenna lines."""
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        raise SystemExit(f"compare_lef: FAIL {path} holds {len(macros)} macros")
    name, body = macros[0]
    shape = [line.strip() for line in body.splitlines() if not line.strip().startswith("ANTENNA")]
    pins = {}
    antenna = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
        pins[pin] = [line.strip() for line in pin_body.splitlines()
                     if line.strip() and not line.strip().startswith("ANTENNA")]
        entries = {}
        for line in pin_body.splitlines():
            words = line.strip().rstrip(";").split()
            if words and words[0].startswith("ANTENNA"):
                key = (words[0], words[-1] if "LAYER" in words else "")
                entries[key] = float(words[1]) if len(words) > 1 and re.match(r"^-?[\d.]+$", words[1]) else words[1]
        antenna[pin] = entries
    header = [line.strip() for line in text.split("MACRO")[0].splitlines()]
    return name, header, shape, pins, antenna


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract with a released one")
    parser.add_argument("--released", required=True)
    parser.add_argument("--new", required=True)
    args = parser.parse_args()

    old_name, old_header, old_shape, old_pins, old_antenna = read_abstract(args.released)
    new_name, new_header, new_shape, new_pins, new_antenna = read_abstract(args.new)
    faults = []

    # Compare all but the antenna figures
    if old_name != new_name:
        faults.append(f"macro {new_name} in place of {old_name}")
    if old_header != new_header:
        faults.append("the lines ahead of the macro differ")
    if sorted(old_pins) != sorted(new_pins):
        faults.append(f"pins only released: {sorted(set(old_pins) - set(new_pins))[:5]}, "
                      f"only new: {sorted(set(new_pins) - set(old_pins))[:5]}")
    changed = [pin for pin in old_pins if pin in new_pins and old_pins[pin] != new_pins[pin]]
    if changed:
        faults.append(f"{len(changed)} pins changed shape, layer, direction or use, such as {changed[0]}")
    if old_shape != new_shape and not changed:
        faults.append("outline, obstructions or pin order differ")
    for fault in faults:
        print(f"compare_lef: FAIL {fault}")
    if not faults:
        print(f"compare_lef: outline, {len(new_pins)} pins with their layers, shapes and order, "
              "and the obstructions are the released ones")

    # List the antenna figures that moved
    moved = defaultdict(list)
    for pin in sorted(set(old_antenna) & set(new_antenna)):
        keys = set(old_antenna[pin]) | set(new_antenna[pin])
        for key in sorted(keys):
            before, after = old_antenna[pin].get(key), new_antenna[pin].get(key)
            if before != after:
                moved[key[0]].append((pin, key[1], before, after))
    pins_moved = len({pin for rows in moved.values() for pin, *_ in rows})
    print(f"compare_lef: antenna figures differ on {pins_moved} of {len(new_pins)} pins")
    for keyword in sorted(moved):
        rows = moved[keyword]
        numeric = [(pin, layer, before, after) for pin, layer, before, after in rows
                   if isinstance(before, float) and isinstance(after, float)]
        line = f"compare_lef:   {keyword}: {len(rows)} pin layers"
        if numeric:
            pin, layer, before, after = max(numeric, key=lambda row: abs(row[3] - row[2]))
            line += f", largest change {pin} {layer} {before:g} -> {after:g}"
        added = sum(1 for row in rows if row[2] is None)
        dropped = sum(1 for row in rows if row[3] is None)
        if added or dropped:
            line += f", {added} new, {dropped} gone"
        print(line)
    worst = {}
    for antenna in (old_antenna, new_antenna):
        values = [value for entries in antenna.values() for (keyword, _), value in entries.items()
                  if keyword == "ANTENNAMAXAREACAR" and isinstance(value, float)]
        worst[id(antenna)] = max(values) if values else 0.0
    print(f"compare_lef: largest ANTENNAMAXAREACAR {worst[id(old_antenna)]:g} released, {worst[id(new_antenna)]:g} new")
    print("compare_lef: FAILED" if faults else "compare_lef: passed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
