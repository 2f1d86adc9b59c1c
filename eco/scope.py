#!/usr/bin/env python3
# ECO scope against the start layout

import argparse
import hashlib
import json
import re
import sys

FILLER = re.compile(r"^sg13g2_fill_\d+$")


def say(message):
    print(f"scope: {message}", flush=True)


# Read the components and each net's routing from a DEF
def read_def(path):
    components = {}
    nets = {}
    pins = hashlib.sha256()
    header = hashlib.sha256()
    section = None
    current = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS ", "NETS ", "PINS ", "SPECIALNETS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            if section is None:
                if stripped.startswith(("DIEAREA", "ROW ", "TRACKS ")):
                    header.update(stripped.encode())
                continue
            if section == "PINS":
                pins.update(stripped.encode())
                continue
            if section == "SPECIALNETS":
                continue
            current.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(current)
            current = []
            if section == "COMPONENTS":
                fields = text.split()
                name, master = fields[1], fields[2]
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                components[name] = (master, place.groups()[1:] if place else None)
            elif section == "NETS":
                name = text.split()[1]
                connections = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])))
                routing = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                nets[name] = (connections, hashlib.sha256(routing.encode()).hexdigest())
    return components, nets, pins.hexdigest(), header.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--end", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--added", required=True, help="file for the names of the added cells")
    args = parser.parse_args()

    start_cells, start_nets, start_pins, start_header = read_def(args.start)
    end_cells, end_nets, end_pins, end_header = read_def(args.end)
    say(f"read {len(start_cells)} and {len(end_cells)} components, {len(start_nets)} and {len(end_nets)} nets")
    with open(args.changes) as handle:
        changes = json.load(handle)
    replaced = {entry["name"] for entry in changes["instances_removed"]}

    def is_filler(cells, name):
        return bool(FILLER.match(cells[name][0]))

    added = sorted(n for n in end_cells if n not in start_cells and not is_filler(end_cells, n))
    removed = sorted(n for n in start_cells if n not in end_cells and not is_filler(start_cells, n))
    fillers_added = sum(1 for n in end_cells if n not in start_cells and is_filler(end_cells, n))
    fillers_removed = sum(1 for n in start_cells if n not in end_cells and is_filler(start_cells, n))
    kept = [n for n in start_cells if n in end_cells]
    resized = sorted(n for n in kept if start_cells[n][0] != end_cells[n][0] and n not in replaced)
    readded = sorted(n for n in kept if n in replaced and start_cells[n] != end_cells[n])
    left = sorted(n for n in kept if n in replaced and start_cells[n] == end_cells[n])
    moved = sorted(n for n in kept if start_cells[n][1] != end_cells[n][1] and n not in replaced)
    moved_fillers = [n for n in moved if is_filler(start_cells, n)]
    moved_cells = [n for n in moved if not is_filler(start_cells, n)]

    rerouted = sorted(n for n in end_nets if n in start_nets and start_nets[n][1] != end_nets[n][1])
    reconnected = sorted(n for n in end_nets if n in start_nets and start_nets[n][0] != end_nets[n][0])
    new_nets = sorted(n for n in end_nets if n not in start_nets)
    gone_nets = sorted(n for n in start_nets if n not in end_nets)
    rerouted_untouched = [n for n in rerouted if n not in reconnected]

    lines = [
        f"cells added\t{len(added)}",
        f"cells removed\t{len(removed)}",
        f"cells removed and added again under their name\t{len(readded)}",
        f"cells that the edit removes and the layout keeps\t{len(left)}",
        f"cells resized\t{len(resized)}",
        f"cells moved\t{len(moved_cells)}",
        f"fillers removed\t{fillers_removed}",
        f"fillers added\t{fillers_added}",
        f"fillers moved\t{len(moved_fillers)}",
        f"nets added\t{len(new_nets)}",
        f"nets removed\t{len(gone_nets)}",
        f"nets with changed pins\t{len(reconnected)}",
        f"nets rerouted\t{len(rerouted) + len(new_nets)}",
        f"nets rerouted with unchanged pins\t{len(rerouted_untouched)}",
        f"pins unchanged\t{'yes' if start_pins == end_pins else 'no'}",
        f"outline, rows and tracks unchanged\t{'yes' if start_header == end_header else 'no'}",
    ]
    masters = {}
    for name in added:
        masters[end_cells[name][0]] = masters.get(end_cells[name][0], 0) + 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n\n")
        handle.write("added by master\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {master}\t{count}\n")
        for title, names in (("added", added), ("removed", removed), ("removed and added again", readded),
                             ("removed by the edit and kept", left),
                             ("resized", resized), ("moved", moved_cells),
                             ("rerouted with unchanged pins", rerouted_untouched)):
            handle.write(f"\n{title}\n")
            for name in names:
                handle.write(f"  {name}\n")
    with open(args.added, "w") as handle:
        handle.write("".join(f"{name}\n" for name in added))
    for line in lines:
        say(line.replace("\t", ": "))
    say(f"wrote {args.output}")
    if moved_cells or resized or start_pins != end_pins or start_header != end_header:
        say("FAIL start cells moved or resized, or pins or outline changed")
        sys.exit(1)


if __name__ == "__main__":
    main()
