#!/usr/bin/env python3
"""Change list replay check.

Applies the change list of the netlist edit to release 1.1's synthesized
netlist, the way the layout edit applies it to the routed database, and
compares every cell and connection with the edited netlist.
"""

import argparse
import hashlib
import json
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) ?\($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")


def database_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


# Read cells as {name: (master, {pin: net})} in database spelling
def read_cells(path):
    cells = {}
    current = None
    for line in open(path):
        line = line.rstrip("\n")
        match = INSTANCE.match(line)
        if match:
            current = database_name(match.group(2).strip())
            cells[current] = (match.group(1), {})
            continue
        match = PIN.match(line)
        if match and current:
            value = match.group(2).strip()
            if value.startswith("{"):
                nets = [database_name(n.strip()) for n in value.strip("{} ").split(",")]
                for index, net in enumerate(nets):
                    cells[current][1][f"{match.group(1)}[{len(nets) - 1 - index}]"] = net
            else:
                cells[current][1][match.group(1)] = database_name(value)
            continue
        if line == "  );":
            current = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--edited", required=True)
    args = parser.parse_args()

    changes = json.load(open(args.changes))
    digest = hashlib.sha256(open(args.base, "rb").read()).hexdigest()
    if digest != changes["base"]["sha256"]:
        sys.exit(f"check changes: {args.base} is not the netlist the change list was made from")

    # Apply the change list in its order
    cells = read_cells(args.base)
    print(f"check changes: {len(cells)} cells in {args.base}", flush=True)
    for entry in changes["instances_removed"]:
        if cells.pop(entry["name"], (None,))[0] != entry["master"]:
            sys.exit(f"check changes: no {entry['master']} {entry['name']} to remove")
    for entry in changes["instances_added"]:
        if entry["name"] in cells:
            sys.exit(f"check changes: {entry['name']} is added twice")
        cells[entry["name"]] = (entry["master"], dict(entry["pins"]))
    for entry in changes["connections_changed"]:
        master, pins = cells[entry["instance"]]
        if pins.get(entry["pin"]) != entry["old_net"]:
            sys.exit(f"check changes: {entry['instance']}/{entry['pin']} is not on {entry['old_net']}")
        pins[entry["pin"]] = entry["new_net"]

    # Check the nets that the list adds and removes
    nets = {net for master, pins in cells.values() for net in pins.values()}
    for net in changes["nets_added"]:
        if net not in nets:
            sys.exit(f"check changes: added net {net} connects nothing")
    for net in changes["nets_removed"]:
        if net in nets:
            sys.exit(f"check changes: removed net {net} is still connected")

    # Compare with the edited netlist
    edited = read_cells(args.edited)
    differences = sorted(set(cells) ^ set(edited))
    differences += sorted(name for name in set(cells) & set(edited) if cells[name] != edited[name])
    for name in differences[:20]:
        print(f"check changes: differs from {args.edited}: {name}")
    if differences:
        sys.exit(f"check changes: {len(differences)} cells differ")
    print(f"check changes: the change list applied to {args.base} gives {args.edited} "
          f"({len(edited)} cells)")


if __name__ == "__main__":
    main()
