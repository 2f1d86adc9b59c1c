#!/usr/bin/env python3
# Cell census by unit and by origin

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

# Units by instance name, first match wins
UNITS = [
    ("Correlator lanes", r"u_corr\.g_lane\["),
    ("Squarer", r"u_corr\.u_power\.u_squarer\."),
    ("Power SRAM and its wrapper", r"u_corr\.u_power\.u_sram\."),
    ("Power control and peak search", r"u_corr\.u_power\."),
    ("Correlator input, PN generator and banks", r"u_corr\."),
    ("Carrier NCO and derotator", r"u_nco\."),
    ("Farrow interpolator", r"u_farrow\."),
    ("Loop filters", r"u_loop\.u_filter\."),
    ("CORDIC", r"u_loop\.u_cordic\."),
    ("Divider", r"u_loop\.u_divider\."),
    ("Loop control", r"u_loop\."),
    ("Frame buffer SRAMs and their wrapper", r"u_track\.u_sram\."),
    ("Phase tracker", r"u_track\."),
    ("Register ring", r"u_ring\."),
]
TOP_UNIT = "Port registers, resets, clock muxes, ties"
SHARED = "Shared"

# Added cells by instance name
PORT_BUFFER = re.compile(r"(input|output|port_buffer)\d+$")
CLOCK_BUFFER = re.compile(r"(clkbuf_|ring_clock_delay)")
HOLD = re.compile(r"hold\d+$")
REMAP = re.compile(r"remap")
REPAIR = re.compile(r"(rebuffer|fanout|load_slew|max_cap|split|wire)\d+$")

ORIGINS = [
    "Synthesized cells kept",
    "Port buffers",
    "Fanout, slew and setup buffers",
    "Scan enable tree",
    "Tie cells",
    "Clock buffers, core clock tree",
    "Clock buffers, ring clock tree",
    "Clock buffers between clock ports and their muxes",
    "Hold buffers and delay cells",
    "Logic rebuilt by setup repair",
    "Antenna diodes",
]


def unescape(name):
    return name.replace("\\", "").strip()


def read_lefs(paths):
    classes, directions = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and pin is None:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return classes, directions


def read_netlist(path):
    masters, pins, outputs = {}, {}, set()
    instance = None
    for line in open(path):
        text = line.strip()
        if instance is None:
            match = re.match(r"output\s+(\[(\d+):(\d+)\]\s+)?(\S+);", text)
            if match:
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        outputs.add(f"{match.group(4)}[{bit}]")
                else:
                    outputs.add(match.group(4))
                continue
            match = re.match(r"((?:sg13g2|RM_)\S+)\s+(\\\S+|\S+)\s*\($", text)
            if match:
                instance = unescape(match.group(2))
                masters[instance] = match.group(1)
                pins[instance] = {}
            continue
        if text.startswith(");"):
            instance = None
            continue
        match = re.match(r"\.(\w+)\((.*)\),?$", text)
        if not match or not match.group(2).strip():
            continue
        value = match.group(2).strip()
        if value.startswith("{"):
            bits = [unescape(bit) for bit in value.strip("{} ").split(",")]
            for index, net in enumerate(bits):
                pins[instance][f"{match.group(1)}[{len(bits) - 1 - index}]"] = net
        else:
            pins[instance][match.group(1)] = unescape(value)
    return masters, pins, outputs


def read_def(path):
    masters, connections, section = {}, defaultdict(list), None
    statement = []
    declared, ended = {}, set()
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            declared[section] = int(words[1])
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            ended.add(section)
            section = None
            continue
        if section is None:
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            fields = text.split()
            masters[unescape(fields[1])] = fields[2]
        else:
            head = text.split(" + ")[0]
            net = unescape(head.split()[1])
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                connections[net].append((unescape(inst), pin))

    # Refuse a DEF cut short
    if ended != {"COMPONENTS", "NETS"}:
        sys.exit(f"census: {path} lacks a whole COMPONENTS or NETS section")
    if len(masters) != declared["COMPONENTS"] or len(connections) > declared["NETS"]:
        sys.exit(f"census: {path} holds {len(masters)} of {declared['COMPONENTS']} components")
    return masters, connections


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return TOP_UNIT


def is_register(master):
    return re.search(r"_s?df|_dl", master) is not None


def census_by_unit(masters, pins, outputs, directions):
    # Link each net to the cells that read it
    readers = defaultdict(list)
    for inst, connected in pins.items():
        for pin, net in connected.items():
            if directions[masters[inst]].get(pin) == "INPUT":
                readers[net].append(inst)

    # Take a gate's unit from the named cells and output ports in its fanout cone
    numbered = {inst for inst in masters if re.fullmatch(r"_\d+_", inst)}
    fanout, direct = defaultdict(set), defaultdict(set)
    for inst in numbered:
        for pin, net in pins[inst].items():
            if directions[masters[inst]].get(pin) != "OUTPUT":
                continue
            if net in outputs:
                direct[inst].add(TOP_UNIT)
            for reader in readers[net]:
                if reader in numbered:
                    fanout[inst].add(reader)
                else:
                    direct[inst].add(unit_of(reader))

    # Visit gates from the cone's end back to its start
    waiting = {inst: len(fanout[inst]) for inst in numbered}
    drivers = defaultdict(set)
    for inst, targets in fanout.items():
        for target in targets:
            drivers[target].add(inst)
    ready = deque(inst for inst, count in waiting.items() if count == 0)
    cone = {}
    while ready:
        inst = ready.popleft()
        units = set(direct[inst])
        for target in fanout[inst]:
            units |= cone[target]
        cone[inst] = frozenset(units)
        for driver in drivers[inst]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    if len(cone) != len(numbered):
        sys.exit(f"census: {len(numbered) - len(cone)} gates of synthesis lie on combinational loops")

    cells, registers, lanes = Counter(), Counter(), set()
    dangling = 0
    for inst, master in masters.items():
        if inst in numbered and "tie" not in master:
            units = cone[inst]
            if not units:
                dangling += 1
                unit = SHARED
            else:
                unit = next(iter(units)) if len(units) == 1 else SHARED
        elif inst in numbered:
            unit = TOP_UNIT
        else:
            unit = unit_of(inst)
            match = re.match(r"u_corr\.g_lane\[(\d+)\]", inst)
            if match:
                lanes.add(int(match.group(1)))
        cells[unit] += 1
        if is_register(master):
            registers[unit] += 1
    return cells, registers, len(lanes), dangling


def census_by_origin(synth_masters, masters, connections, classes, directions):
    # Index the layout's nets by driver and by reader
    readers, driven = defaultdict(list), defaultdict(list)
    for net, ends in connections.items():
        for inst, pin in ends:
            if inst == "PIN":
                continue
            direction = directions[masters[inst]].get(pin)
            if direction == "INPUT":
                readers[net].append(inst)
            elif direction == "OUTPUT":
                driven[inst].append(net)

    def trace(start_nets, follow):
        reached, queue = set(), deque(start_nets)
        seen = set(start_nets)
        while queue:
            net = queue.popleft()
            for inst in readers[net]:
                if inst in reached or not follow(inst):
                    continue
                reached.add(inst)
                for out in driven[inst]:
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
        return reached

    def clock_cell(inst):
        return re.search(r"_(buf|inv|slgcp|dlygate)", masters[inst]) is not None

    def buffer_cell(inst):
        return inst not in synth_masters and re.search(r"_(buf|inv|dlygate)", masters[inst]) is not None

    # Trace the clock trees from their muxes and the clock ports
    core_mux = [n for n in driven.get("u_clk_mux.u_cell", [])]
    ring_mux = [n for n in driven.get("u_ring_clk_mux.u_cell", [])]
    core_tree = trace(core_mux, clock_cell)
    ring_tree = trace(ring_mux, clock_cell)
    port_side = trace(["clk", "ring_clk", "scan_clk"], clock_cell)
    scan_tree = trace(["scan_en"], buffer_cell)

    counts = Counter()
    unknown = []
    for inst, master in masters.items():
        kind = classes.get(master, "")
        if kind.startswith("BLOCK") or kind == "CORE SPACER":
            continue
        if kind == "CORE ANTENNACELL":
            origin = "Antenna diodes"
        elif inst in synth_masters:
            origin = "Synthesized cells kept"
        elif PORT_BUFFER.match(inst):
            origin = "Port buffers"
        elif CLOCK_BUFFER.match(inst):
            if inst in core_tree:
                origin = "Clock buffers, core clock tree"
            elif inst in ring_tree:
                origin = "Clock buffers, ring clock tree"
            elif inst in port_side:
                origin = "Clock buffers between clock ports and their muxes"
            else:
                unknown.append(inst)
                continue
        elif HOLD.match(inst):
            origin = "Hold buffers and delay cells"
        elif "tie" in master:
            origin = "Tie cells"
        elif inst in scan_tree:
            origin = "Scan enable tree"
        elif REMAP.match(inst):
            origin = "Logic rebuilt by setup repair"
        elif REPAIR.match(inst):
            origin = "Fanout, slew and setup buffers"
        else:
            unknown.append(inst)
            continue
        counts[origin] += 1
    return counts, unknown


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(v).ljust(w) for v, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description="Count a block's cells by unit in its synthesized netlist and by origin in each layout stage")
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once each")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="STAGE=FILE",
                        help="a layout stage's DEF under its column name, in stage order")
    args = parser.parse_args()

    classes, directions = read_lefs(args.lef)
    print(f"census: read {len(classes)} cell and macro views", file=sys.stderr)

    # Count the synthesized netlist by unit
    synth_masters, pins, outputs = read_netlist(args.netlist)
    missing = sorted({m for m in synth_masters.values() if m not in classes})
    if missing:
        sys.exit(f"census: no LEF view of {', '.join(missing)}")
    print(f"census: {len(synth_masters)} cells in {args.netlist}", file=sys.stderr)
    cells, registers, lanes, dangling = census_by_unit(synth_masters, pins, outputs, directions)
    if dangling:
        sys.exit(f"census: {dangling} gates of synthesis drive no cell or port")

    order = ["Correlator lanes", "Correlator input, PN generator and banks", "Power control and peak search", "Squarer",
                         "Power SRAM and its wrapper", "Carrier NCO and derotator", "Farrow interpolator",
                         "Loop control", "Loop filters", "CORDIC", "Divider", "Phase tracker",
                         "Frame buffer SRAMs and their wrapper", "Register ring", TOP_UNIT, SHARED]
    rows = []
    for unit in order:
        label = unit
        if unit == "Correlator lanes" and lanes:
            label = f"Correlator lanes ({lanes}, about {round(cells[unit] / lanes)} each)"
        rows.append([label, number(cells[unit]), number(registers[unit])])
    rows.append(["Total", number(sum(cells.values())), number(sum(registers.values()))])
    print(table(["Unit", "Cells", "Registers"], rows))
    print()

    # Count each stage's standard cells by origin
    columns = {}
    standard = sum(1 for m in synth_masters.values() if not classes[m].startswith("BLOCK"))
    for item in args.defs:
        stage, path = item.split("=", 1)
        masters, connections = read_def(path)
        counts, unknown = census_by_origin(synth_masters, masters, connections, classes, directions)
        if unknown:
            sys.exit(f"census: {len(unknown)} cells of unknown origin in {path}, such as {', '.join(unknown[:5])}")
        columns[stage] = counts
        total = sum(counts.values())
        removed = standard - counts["Synthesized cells kept"]
        print(f"census: {stage}: {total} standard cells, {removed} of synthesis taken out", file=sys.stderr)

    if columns:
        rows = []
        for origin in ORIGINS:
            values = [columns[stage][origin] for stage in columns]
            if any(values):
                rows.append([origin] + [number(v) if v else "--" for v in values])
        rows.append(["Total"] + [number(sum(columns[stage].values())) for stage in columns])
        print(table(["Cells"] + list(columns), rows))


if __name__ == "__main__":
    main()
