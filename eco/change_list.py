#!/usr/bin/env python3
# Change list for the layout edit

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")


def say(message):
    print(f"change list: {message}", flush=True)


def database_name(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_word(text):
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(tcl_word(item) for item in items)


# Index every scalar pin of the synthesized netlist by net
def read_pins(path):
    pins = {}
    instance = None
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                instance = database_name(match.group(2))
                continue
            if instance is None:
                continue
            match = PIN.match(line)
            if match and not match.group(2).strip().startswith("{"):
                net = database_name(match.group(2))
                pins.setdefault(net, []).append((instance, match.group(1)))
            if line.strip() == ");":
                instance = None
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.changes) as handle:
        changes = json.load(handle)
    for key in ("instances_removed", "nets_added", "instances_added", "connections_changed"):
        if key not in changes:
            sys.exit(f"change list: {args.changes} has no section {key}")

    pins = read_pins(args.synth)
    say(f"read {sum(len(refs) for refs in pins.values())} pins of {len(pins)} nets from {args.synth}")

    removed = [entry["name"] for entry in changes["instances_removed"]]
    added_nets = list(changes["nets_added"])
    added = changes["instances_added"]
    reconnected = changes["connections_changed"]

    # Give each existing net that the edit reads its pins in the synthesized netlist
    referenced = set()
    for entry in added:
        referenced.update(entry["pins"].values())
    for entry in reconnected:
        referenced.add(entry["new_net"])
        referenced.add(entry["old_net"])
    existing = sorted(referenced - set(added_nets))
    missing = [net for net in existing if net not in pins]
    if missing:
        sys.exit(f"change list: nets {missing[:5]} are neither added nor in {args.synth}")

    lines = [f"# Written by eco/change_list.py from {args.changes}", ""]
    lines.append(f"set eco_removed [list {tcl_list(removed)}]")
    lines.append(f"set eco_removed_nets [list {tcl_list(changes.get('nets_removed', []))}]")
    lines.append(f"set eco_added_nets [list {tcl_list(added_nets)}]")
    lines.append("set eco_cells {}")
    for entry in added:
        connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(entry["pins"].items()))
        lines.append(f"lappend eco_cells [dict create name {tcl_word(entry['name'])} master {entry['master']} "
                     f"register {tcl_word(entry.get('register', ''))} clock_gate {tcl_word(entry.get('clock_gate', ''))} "
                     f"clock_net {tcl_word(entry.get('clock_net', ''))} "
                     f"pins [list {connections}]]")
    lines.append("set eco_reconnect {}")
    for entry in reconnected:
        lines.append(f"lappend eco_reconnect [list {tcl_word(entry['instance'])} {entry['pin']} "
                     f"{tcl_word(entry['new_net'])} {tcl_word(entry['old_net'])}]")
    lines.append("set eco_synth_pins [dict create]")
    for net in existing:
        refs = " ".join(f"{tcl_word(instance)} {pin}" for instance, pin in pins[net])
        lines.append(f"dict set eco_synth_pins {tcl_word(net)} [list {refs}]")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    flops = sum(1 for entry in added if entry.get("register"))
    say(f"{len(removed)} cells removed, {len(added)} added ({flops} registers), "
        f"{len(added_nets)} nets added, {len(reconnected)} pins reconnected, {len(existing)} existing nets read")
    say(f"wrote {args.output}")


if __name__ == "__main__":
    main()
