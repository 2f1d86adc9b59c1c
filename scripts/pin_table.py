#!/usr/bin/env python3
# Pin table of a routed block

import argparse
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def edge_of(x, y, die):
    if x <= die[0] + 1.0:
        return "west"
    if x >= die[2] - 1.0:
        return "east"
    if y <= die[1] + 1.0:
        return "south"
    if y >= die[3] - 1.0:
        return "north"
    return None


def main():
    parser = argparse.ArgumentParser(description="Write the signal pins of a DEF as a table for the floorplan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's first line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)

    # Read each signal pin's layer, shape and place
    rows = []
    for match in re.finditer(r"- (\S+) \+ NET \S+(.*?);", section, re.S):
        name, body = unescape(match.group(1)), match.group(2)
        if re.search(r"\+ USE (POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", body)
        if len(shapes) != 1 or place is None:
            print(f"pin_table: FAIL pin {name} has {len(shapes)} shapes or no place in north orientation")
            return 1
        layer, *box = shapes[0]
        x0, y0, x1, y1 = (int(v) for v in box)
        x, y = int(place.group(1)), int(place.group(2))
        centre = ((x + (x0 + x1) / 2) / dbu, (y + (y0 + y1) / 2) / dbu)
        edge = edge_of(*centre, die)
        if edge is None:
            print(f"pin_table: FAIL pin {name} lies on no edge")
            return 1
        rows.append((edge, name, layer, centre, ((x1 - x0) / dbu, (y1 - y0) / dbu)))

    # Order the pins along each edge
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order[row[0]], row[3][1] if row[0] in ("west", "east") else row[3][0]))
    with open(args.output, "w") as out:
        out.write(f"# Signal pins of {args.source}, written by scripts/pin_table.py\n")
        out.write("# edge\tpin\tlayer\tx_um\ty_um\twidth_um\theight_um\n")
        for edge, name, layer, (x, y), (width, height) in rows:
            out.write(f"{edge}\t{name}\t{layer}\t{x:.3f}\t{y:.3f}\t{width:.3f}\t{height:.3f}\n")
    counts = {edge: sum(1 for row in rows if row[0] == edge) for edge in order}
    print(f"pin_table: {len(rows)} pins written to {args.output}, " + ", ".join(f"{e} {c}" for e, c in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
