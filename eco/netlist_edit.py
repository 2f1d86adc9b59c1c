#!/usr/bin/env python3
"""Release 1.2 netlist edit.

Transplants the logic that the patched RTL changes from a resynthesis of it
into release 1.1's synthesized netlist, and writes the edited netlist and the
change list that the layout edit applies to the routed database.

Change list (JSON)
------------------
Names are spelled as the routed database and its DEF spell them: an escaped
Verilog name loses its backslash and has its brackets escaped
(u_loop.acc\\[3\\]$_DFFE_PP0P_); a port bit keeps its plain form (smp_i[3]).
Apply the sections in this order:

instances_removed
    [{"name", "master"}]. Delete these cells. A register whose reset value or
    stored polarity changed is removed and added again under the name that
    synthesis gives it.
nets_removed
    [name]. Nets left with neither driver nor load.
nets_added
    [name]. New nets, every one named eco_net_N, or the register output name
    that synthesis gives a new register (u_loop.acc\\[16\\]).
instances_added
    [{"name", "master", "pins": {pin: net}, "register", "clock_net",
    "clock_gate"}]. New gates are named eco_cell_N. A new register keeps the
    instance name of synthesis; "register" gives its RTL name, "clock_net"
    the net on its CLK pin in the synthesized netlist and "clock_gate" the
    clock gate whose GCLK drives that net ("" for gates).
connections_changed
    [{"instance", "pin", "old_net", "new_net"}]. Pins of kept cells that move
    to another net.
net_drivers
    {net: "instance/pin"}. The driver in the synthesized netlist of every
    existing net that the list connects to. Find such a net in the routed
    database by this pin, because repair may have buffered or renamed it.
"""

import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
NUMBERED = re.compile(r"^_\d+_$")
PREFIX = "eco_"


def log(message):
    print(f"netlist edit: {message}", flush=True)


# Turn a Liberty function into Python on bit vectors
def compile_function(text):
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "-1", expression)
    return eval(f"lambda pins: {expression}")


# Read cell pin directions and functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        starts.append((len(text), None))
        for (begin, name), (end, _) in zip(starts, starts[1:]):
            body = text[begin:end]
            outputs = set()
            inputs = set()
            functions = {}
            pins = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([A-Za-z_]\w*)\"?\s*\)\s*\{", body))
            for pin, following in zip(pins, pins[1:] + [None]):
                block = body[pin.end():following.start() if following else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                if direction is None:
                    continue
                (outputs if direction.group(1) == "output" else inputs).add(pin.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                if direction.group(1) == "output" and function:
                    functions[pin.group(1)] = compile_function(function.group(1))
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            sequential = sequential or outputs != set(functions)
            cells[name] = {"outputs": outputs, "inputs": inputs, "sequential": sequential,
                           "functions": functions}
    return cells


class Netlist:
    """One flat module as synthesis writes it: scalar wires, one instance a statement."""

    def __init__(self, path, cells):
        self.path = path
        text = open(path).read()
        self.sha256 = hashlib.sha256(text.encode()).hexdigest()
        head, _, rest = text.partition("\n  wire ")
        self.head = head + "\n"
        rest = "  wire " + rest
        self.wires = []
        self.instances = {}
        self.order = []
        body, _, tail = rest.rpartition("endmodule")
        self.tail = "endmodule" + tail
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith("wire "):
                self.wires.append(statement[5:].strip())
                continue
            match = STATEMENT.match(statement)
            if match is None:
                sys.exit(f"netlist edit: cannot read '{statement[:80]}' in {path}")
            master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
            connections = []
            for pin in CONNECTION.finditer(pins.strip()):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    value = [token.strip() for token in value.strip("{} ").split(",")]
                connections.append([pin.group(1), value])
            self.instances[name] = {"master": master, "pins": connections}
            self.order.append(name)
        self.ports = self.read_ports(self.head)
        self.cells = cells
        for name in self.order:
            if self.instances[name]["master"] not in cells:
                sys.exit(f"netlist edit: no Liberty for {self.instances[name]['master']} ({name})")

    @staticmethod
    def read_ports(head):
        ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", head, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width.strip("[]").split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
        return ports

    def boundary(self, name):
        return self.cells[self.instances[name]["master"]]["sequential"]

    # List every pin bit as (instance, pin key, net, is output)
    def pin_bits(self, name):
        instance = self.instances[name]
        outputs = self.cells[instance["master"]]["outputs"]
        for pin, value in instance["pins"]:
            if isinstance(value, list):
                for index, net in enumerate(value):
                    yield f"{pin}[{len(value) - 1 - index}]", net, pin in outputs
            else:
                yield pin, value, pin in outputs

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name in self.order:
            for pin, net, output in self.pin_bits(name):
                if output:
                    if net in self.driver:
                        sys.exit(f"netlist edit: {net} has several drivers in {self.path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def write(self, path=None):
        lines = [self.head.rstrip("\n")]
        lines += [f"  wire {spell(net)};" for net in self.wires]
        for name in self.order:
            instance = self.instances[name]
            lines.append(f"  {instance['master']} {spell(name)} (")
            pins = []
            for pin, value in instance["pins"]:
                if isinstance(value, list):
                    value = "{ " + ", ".join(spell(net) for net in value) + " }"
                else:
                    value = spell(value)
                pins.append(f"    .{pin}({value})")
            lines.append(",\n".join(pins))
            lines.append("  );")
        text = "\n".join(lines) + "\n" + self.tail
        if path:
            with open(path, "w") as handle:
                handle.write(text)
        return text


def spell(name):
    return name + " " if name.startswith("\\") else name


def database_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


# Give every net a number that stands for its logic in terms of named leaves
# Leaves are register, clock gate and macro outputs (by instance and pin) and
# input ports. Buffers are transparent, so that a net that synthesis buffered
# differently still matches.
class Structure:
    def __init__(self, transparent):
        self.keys = {}
        self.transparent = transparent

    def intern(self, key):
        return self.keys.setdefault(key, len(self.keys))

    def label(self, netlist):
        labels = {}
        for net in list(netlist.driver) + [port for port, d in netlist.ports.items() if d == "input"]:
            if net in labels:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in labels:
                    stack.pop()
                    continue
                source = netlist.driver.get(current)
                if source is None:
                    kind = "port" if netlist.ports.get(current) == "input" else "undriven"
                    labels[current] = self.intern((kind, current))
                    stack.pop()
                    continue
                name, pin = source
                if netlist.boundary(name):
                    labels[current] = self.intern(("leaf", name, pin))
                    stack.pop()
                    continue
                inputs = [(p, n) for p, n, output in netlist.pin_bits(name) if not output]
                pending = [n for _, n in inputs if n not in labels]
                if pending:
                    stack.extend(pending)
                    continue
                master = netlist.instances[name]["master"]
                if self.transparent(master):
                    labels[current] = labels[inputs[0][1]]
                else:
                    key = (re.sub(r"_\d+$", "", master), pin) + tuple((p, labels[n]) for p, n in inputs)
                    labels[current] = self.intern(key)
                stack.pop()
        return labels


# Simulate random words on the leaves and give each net its bit vector
# A register's leaf is its RTL value, so a register that synthesis stores
# inverted (reset value 1) shows its output complemented. Three densities of
# ones reach comparators and wide gates that even words would leave at 0.
WIDTH = 1024


def leaf_value(key):
    generator = random.Random(repr(key))
    dense = generator.getrandbits(WIDTH)
    sparse = generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
    full = generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH)
    return dense | sparse << WIDTH | full << 2 * WIDTH


MASK = (1 << 3 * WIDTH) - 1


def inverted(instance):
    return re.search(r"\$_DFFE?_[PN][PN]1", instance) is not None


def simulate(netlist, leaf=leaf_value, mask=None):
    mask = MASK if mask is None else mask
    values = {}
    for net in list(netlist.driver) + [port for port, d in netlist.ports.items() if d == "input"]:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                values[current] = leaf(("port", current))
                stack.pop()
                continue
            name, pin = source
            if netlist.boundary(name):
                if "$" in name:
                    value = leaf(("register", register_name(name)))
                    values[current] = value ^ mask if inverted(name) else value
                else:
                    values[current] = leaf(("leaf", name, pin))
                stack.pop()
                continue
            inputs = {p: n for p, n, output in netlist.pin_bits(name) if not output}
            pending = [n for n in inputs.values() if n not in values]
            if pending:
                stack.extend(pending)
                continue
            function = netlist.cells[netlist.instances[name]["master"]]["functions"][pin]
            values[current] = function({p: values[n] for p, n in inputs.items()}) & mask
            stack.pop()
    return values


def endpoint_value(values, instance, pin, net, mask=MASK):
    value = values[net]
    if pin == "D" and inverted(instance):
        value ^= mask
    return value


# Enumerate every leaf value of a small support
# Each leaf of the support gets one column of the truth table, so equal
# vectors prove the two cones equal. Leaves outside the support are 0.
EXHAUSTIVE = 14


def truth_table(keys):
    rows = 1 << len(keys)
    columns = {}
    for index, key in enumerate(keys):
        period = 1 << index
        word = 0
        for start in range(period, rows, 2 * period):
            word |= ((1 << period) - 1) << start
        columns[key] = word
    return columns, (1 << rows) - 1


def leaf_key(netlist, net):
    source = netlist.driver.get(net)
    if source is None:
        return ("port", net)
    name, pin = source
    return ("register", register_name(name)) if "$" in name else ("leaf", name, pin)


def support(netlist, net, memo):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        source = netlist.driver.get(current)
        if source is None or netlist.boundary(source[0]):
            memo[current] = frozenset([leaf_key(netlist, current)])
            stack.pop()
            continue
        inputs = [n for p, n, output in netlist.pin_bits(source[0]) if not output]
        pending = [n for n in inputs if n not in memo]
        if pending:
            stack.extend(pending)
            continue
        memo[current] = frozenset().union(*[memo[n] for n in inputs]) if inputs else frozenset()
        stack.pop()
    return memo[net]


def cone_values(netlist, net, columns, mask):
    values = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        source = netlist.driver.get(current)
        if source is None or netlist.boundary(source[0]):
            value = columns.get(leaf_key(netlist, current), 0)
            if source is not None and "$" in source[0] and inverted(source[0]):
                value ^= mask
            values[current] = value
            stack.pop()
            continue
        name, pin = source
        inputs = {p: n for p, n, output in netlist.pin_bits(name) if not output}
        pending = [n for n in inputs.values() if n not in values]
        if pending:
            stack.extend(pending)
            continue
        function = netlist.cells[netlist.instances[name]["master"]]["functions"][pin]
        values[current] = function({p: values[n] for p, n in inputs.items()}) & mask
        stack.pop()
    return values[net]


# Old and new functions of the signals that change at every use
# Each is written on the registers' simulated values, from the patch: the
# accumulator and step grow from 16 to 24 bits, the strobe is the carry out
# of their sum, mu is floored from the accumulator's complement, and the
# alignment bound moves from 0xC000 to 0xC00000.
def changed_signals():
    acc = [leaf_value(("register", f"u_loop.acc[{bit}]")) for bit in range(24)]
    step = [leaf_value(("register", f"u_loop.step[{bit}]")) for bit in range(24)]

    def carry(a, b):
        value = 0
        for x, y in zip(a, b):
            value = (x & y) | (value & (x ^ y))
        return value

    def negate(a):
        bits = []
        value = MASK
        for x in a:
            bits.append((x ^ MASK) ^ value)
            value &= x ^ MASK
        return bits

    def greater(a, constant):
        more = 0
        equal = MASK
        for bit in reversed(range(len(a))):
            if constant >> bit & 1:
                equal &= a[bit]
            else:
                more |= equal & a[bit]
                equal &= a[bit] ^ MASK
        return more

    def registers(name, width):
        return frozenset(("register", f"u_loop.{name}[{bit}]") for bit in range(width))

    old_reach = registers("acc", 16) | registers("step", 16)
    new_reach = registers("acc", 24) | registers("step", 24)
    signals = [("strobe", carry(acc[:16], step[:16]), carry(acc, step), old_reach, new_reach)]
    old_above = greater(acc[:16], 0x8000)
    new_above = greater(acc, 0x800000)
    old_negative = negate(acc[:16])
    new_negative = negate(acc)
    for bit in range(16):
        old_mu = old_above ^ MASK if bit == 0 else (old_above & old_negative[bit - 1]) | (old_above ^ MASK)
        new_mu = (new_above & new_negative[bit + 7]) | (new_above ^ MASK)
        signals.append((f"mu[{bit}]", old_mu, new_mu, registers("acc", 16), registers("acc", 24)))
    signals.append(("alignment bound", greater(acc[:16], 0xC000) ^ MASK, greater(acc, 0xC00000) ^ MASK,
                    registers("acc", 16), registers("acc", 24)))

    # Round the filter's product: the step's 20 bit shift joins the 12 bit one
    product = [leaf_value(("register", f"u_loop.u_filter.product[{bit}]")) for bit in range(36)]
    sequence = [leaf_value(("register", f"u_loop.u_filter.sequence_step[{bit}]")) for bit in range(4)]

    def state(number):
        value = MASK
        for bit, word in enumerate(sequence):
            value &= word if number >> bit & 1 else word ^ MASK
        return value

    def add(a, b):
        bits = []
        value = 0
        for x, y in zip(a, b):
            bits.append(x ^ y ^ value)
            value = (x & y) | (value & (x ^ y))
        return bits

    def rounded(shift):
        bias = [MASK if 1 << (shift - 1) >> bit & 1 else 0 for bit in range(36)]
        total = add(add(product, bias), [product[35]] * 36)
        return [total[min(shift + bit, 35)] for bit in range(24)]

    def filter_registers(first, last):
        names = {("register", f"u_loop.u_filter.product[{bit}]") for bit in range(first, last + 1)}
        names |= {("register", f"u_loop.u_filter.product[35]")}
        return frozenset(names | {("register", f"u_loop.u_filter.sequence_step[{bit}]") for bit in range(4)})

    old_step = state(12)
    old_twelve = state(3) | state(4) | state(10)
    new_twelve = old_twelve | old_step
    by_shift = {shift: rounded(shift) for shift in (4, 12, 20)}
    for bit in range(24):
        four, twelve, twenty = (by_shift[shift][bit] for shift in (4, 12, 20))
        old_value = (old_step & twenty) | (old_twelve & twelve) | ((old_step | old_twelve) ^ MASK) & four
        new_value = (new_twelve & twelve) | (new_twelve ^ MASK) & four
        signals.append((f"product_rounded[{bit}]", old_value, new_value,
                        filter_registers(0, min(20 + bit, 35)), filter_registers(0, min(12 + bit, 35))))
    return signals


def register_name(instance):
    return instance.lstrip("\\").split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--resynthesis", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--open-list", help="file for the pins that random simulation left open")
    parser.add_argument("--equivalence-copy", help="copy of the output without --drop-port")
    parser.add_argument("--drop-port", default="scan_out")
    parser.add_argument("--inject", help="cell of the output whose master is swapped, to see the checks fail")
    parser.add_argument("--unchecked", action="store_true", help="write the netlist even if simulation differs")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    base = Netlist(args.base, cells)
    new = Netlist(args.resynthesis, cells)
    log(f"read {len(base.order)} cells of {args.base} and {len(new.order)} of {args.resynthesis}")

    # Check that the writer gives the base back unchanged
    if base.write() != open(args.base).read():
        sys.exit("netlist edit: the writer does not reproduce the base netlist")

    base.index()
    new.index()
    structure = Structure(lambda master: master.startswith("sg13g2_buf_"))
    base_label = structure.label(base)
    new_label = structure.label(new)

    # Pick one base net for each label, the first driven in file order
    existing = {}
    for net in [p for p, d in base.ports.items() if d == "input"]:
        existing.setdefault(base_label[net], net)
    for name in base.order:
        for pin, net, output in base.pin_bits(name):
            if output:
                existing.setdefault(base_label[net], net)

    # Compare registers, clock gates, macros and output ports
    base_boundary = {n for n in base.order if base.boundary(n)}
    new_boundary = {n for n in new.order if new.boundary(n)}
    removed_registers = sorted(base_boundary - new_boundary)
    added_registers = sorted(new_boundary - base_boundary, key=new.order.index)
    # Keep to the masters that the base netlist uses
    # A size that the base lacks becomes the nearest size of the same function
    # that it has, so the layout needs no new cell views.
    base_masters = {base.instances[n]["master"] for n in base.order}

    def used_master(master):
        if master in base_masters:
            return master
        family = re.sub(r"_\d+$", "", master)
        sizes = sorted(int(m.rsplit("_", 1)[1]) for m in base_masters if re.sub(r"_\d+$", "", m) == family)
        if not sizes:
            sys.exit(f"netlist edit: the base netlist has no {family}")
        size = int(master.rsplit("_", 1)[1])
        return f"{family}_{min(sizes, key=lambda s: (abs(s - size), s))}"

    # Build the missing logic from the resynthesis
    counter = {"cell": 0, "net": 0}
    made = {}
    sibling = {}
    added_cells = []
    added_nets = []
    register_outputs = {}

    def new_net():
        counter["net"] += 1
        net = f"{PREFIX}net_{counter['net']}"
        added_nets.append(net)
        return net

    def realize(net):
        label = new_label[net]
        if label in existing:
            return existing[label]
        if label in made:
            return made[label]
        if label in sibling:
            return sibling[label]
        name, pin = new.driver[net]
        if new.boundary(name):
            return register_outputs[(name, pin)]
        master = new.instances[name]["master"]
        inputs = [(p, n) for p, n, output in new.pin_bits(name) if not output]
        if structure.transparent(master):
            made[label] = realize(inputs[0][1])
            return made[label]
        connections = [[p, realize(n)] for p, n in inputs]
        master = used_master(master)
        counter["cell"] += 1
        cell = f"{PREFIX}cell_{counter['cell']}"
        output = new_net()
        made[label] = output
        outputs = [[p, output] for p, n, is_output in new.pin_bits(name) if is_output and p == pin]
        base.instances[cell] = {"master": master, "pins": outputs + connections}
        added_cells.append(cell)
        return output

    # Name the outputs of added registers first, as loops close through them
    for name in added_registers:
        for pin, net, output in new.pin_bits(name):
            if output and new.loads.get(net):
                taken = NUMBERED.match(net) or net in base.driver or net in base.loads
                register_outputs[(name, pin)] = new_net() if taken else net
                if register_outputs[(name, pin)] == net:
                    added_nets.append(net)

    # Move every load of a changed signal to its new logic
    # Strobe, mu and the alignment bound change at every use, so their loads
    # move to the new function and the logic behind them stays. The nets are
    # found by their simulated function, in either polarity, and must read
    # exactly the registers of the signal, because a partial carry agrees with
    # the strobe on nearly every random word. Nets behind them
    # change function with the move, so new logic never reuses them.
    base_values = simulate(base)
    new_values = simulate(new)
    base_by_value = defaultdict(list)
    for net in base.driver:
        if not base.boundary(base.driver[net][0]):
            base_by_value[base_values[net]].append(net)
    moves = []
    new_by_value = defaultdict(list)
    for net in new.driver:
        new_by_value[new_values[net]].append(net)
    base_reach = {}
    new_reach = {}
    for point, old_value, new_value, old_support, new_support in changed_signals():
        sources = [(net, flip) for flip, v in ((False, old_value), (True, old_value ^ MASK))
                   for net in base_by_value.get(v, []) if support(base, net, base_reach) == old_support]
        targets = [(net, flip) for flip, v in ((False, new_value), (True, new_value ^ MASK))
                   for net in new_by_value.get(v, []) if support(new, net, new_reach) == new_support]
        targets = [(net, flip) for index, (net, flip) in enumerate(targets)
                   if flip not in [f for n, f in targets[:index]]]
        if not sources or not targets:
            log(f"signal {point}: {len(sources)} nets of the old function, {len(targets)} of the new, "
                "left to its registers")
            continue
        moves.append((point, sources, targets))

    behind = set()
    queue = [net for point, sources, targets in moves for net, polarity in sources]
    while queue:
        net = queue.pop()
        for name, pin in base.loads.get(net, []):
            if base.boundary(name):
                continue
            for p, out, output in base.pin_bits(name):
                if output and out not in behind:
                    behind.add(out)
                    queue.append(out)
    existing.clear()
    for net in [p for p, d in base.ports.items() if d == "input"]:
        existing.setdefault(base_label[net], net)
    for name in base.order:
        for pin, net, output in base.pin_bits(name):
            if output and net not in behind:
                existing.setdefault(base_label[net], net)

    reconnected = []

    def move_loads(source, target):
        for name, pin in list(base.loads.get(source, [])):
            if name.startswith(PREFIX):
                continue
            for connection in base.instances[name]["pins"]:
                if connection[0] == pin and connection[1] == source:
                    reconnected.append((name, pin, source, target))
                    connection[1] = target

    inverter = used_master("sg13g2_inv_1")
    for point, sources, found in moves:
        targets = {flip: realize(net) for net, flip in found}
        for polarity in (False, True):
            if polarity not in targets:
                counter["cell"] += 1
                cell = f"{PREFIX}cell_{counter['cell']}"
                output = new_net()
                base.instances[cell] = {"master": inverter, "pins": [["Y", output], ["A", targets[not polarity]]]}
                added_cells.append(cell)
                targets[polarity] = output
        for net, polarity in sources:
            move_loads(net, targets[polarity])
        log(f"signal {point}: loads of {', '.join(n + ('(inverted)' if f else '') for n, f in sources)} "
            f"moved to {targets[False]}")

    # Add the new registers with every pin from the resynthesis
    for name in added_registers:
        pins = []
        for pin, net, output in new.pin_bits(name):
            if output:
                pins.append([pin, register_outputs.get((name, pin), new_net())])
            else:
                pins.append([pin, realize(net)])
        base.instances[name] = {"master": used_master(new.instances[name]["master"]), "pins": pins}
    base.order += added_registers + [c for c in added_cells if c not in base.order]
    base.index()

    # Label the base again, now that loads moved
    base.order += [c for c in added_cells if c not in base.order]
    base.index()
    base_label = structure.label(base)
    existing.clear()
    for net in [p for p, d in base.ports.items() if d == "input"]:
        existing.setdefault(base_label[net], net)
    for name in base.order:
        for pin, net, output in base.pin_bits(name):
            if output:
                existing.setdefault(base_label[net], net)

    # Find the pins that still read a resized register through the base's gates
    # A bus that gained or lost bits changes its meaning, so every reader of it
    # that the moved signals do not cover is rebuilt. This catches uses that
    # synthesis merged into larger gates, which random words rarely reach.
    resized = {re.sub(r"\[\d+\]$", "", register_name(n)) for n in added_registers + removed_registers}
    seeds = [n for n in base.order if base.boundary(n) and "$" in n
             and re.sub(r"\[\d+\]$", "", register_name(n)) in resized and n not in added_registers]
    stale = set()
    queue = [net for name in seeds for pin, net, output in base.pin_bits(name) if output]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, pin in base.loads.get(net, []):
            if base.boundary(name):
                stale.add((name, pin))
                continue
            if name.startswith(PREFIX):
                continue
            for p, out, output in base.pin_bits(name):
                if output and out not in seen:
                    seen.add(out)
                    queue.append(out)
    log(f"registers resized: {', '.join(sorted(resized))}; pins that read them: {len(stale)}")

    # Classify each pin of the kept registers, clock gates and macros
    # Equal structure or an exhaustive table proves a pin unchanged, and a
    # random difference proves it changed. A pin left open counts as changed
    # inside the changed modules and as unchanged elsewhere, where the proof
    # of the edited netlist has the last word.
    base_values = simulate(base)
    base_support = {}
    new_support = {}
    verdicts = defaultdict(int)
    undecided = []
    changed_pins = []
    for name in sorted(base_boundary & new_boundary, key=base.order.index):
        old_pins = {pin: net for pin, net, output in base.pin_bits(name) if not output}
        for pin, net, output in new.pin_bits(name):
            if output:
                continue
            old = old_pins.get(pin)
            if old is None or (name, pin) in stale:
                verdict = "changed"
            elif base_label[old] == new_label[net]:
                verdict = "same structure"
            elif endpoint_value(base_values, name, pin, old) != endpoint_value(new_values, name, pin, net):
                verdict = "changed"
            else:
                keys = sorted(support(base, old, base_support) | support(new, net, new_support))
                if len(keys) <= EXHAUSTIVE:
                    columns, mask = truth_table(keys)
                    equal = (endpoint_value({0: cone_values(base, old, columns, mask)}, name, pin, 0, mask)
                             == endpoint_value({0: cone_values(new, net, columns, mask)}, name, pin, 0, mask))
                    verdict = "same table" if equal else "changed"
                else:
                    verdict = "same by simulation"
                    undecided.append((name, pin))
            verdicts[verdict] += 1
            if verdict == "changed":
                changed_pins.append((name, pin, net))
            else:
                sibling.setdefault(new_label[net], old)
    log("pins of kept cells: " + ", ".join(f"{k} {v}" for k, v in sorted(verdicts.items())))
    log(f"pins that random simulation left open: {len(undecided)}")
    if args.open_list:
        with open(args.open_list, "w") as handle:
            handle.writelines(f"{name} {pin}\n" for name, pin in undecided)
    for port, direction in base.ports.items():
        if direction == "output" and base_values.get(port) != new_values.get(port):
            sys.exit(f"netlist edit: output port {port} changed, which this edit does not handle")
    log(f"registers removed {len(removed_registers)}, added {len(added_registers)}, "
        f"pins of kept registers changed {len(changed_pins)}")

    # Rebuild the cones of the changed pins
    for name, pin, net in changed_pins:
        target = realize(net)
        for connection in base.instances[name]["pins"]:
            if connection[0] == pin:
                reconnected.append((name, pin, connection[1], target))
                connection[1] = target
                break
        else:
            sys.exit(f"netlist edit: {name} has no pin {pin}, and bus pins are not handled")

    # Remove the registers that the patched RTL lacks
    for name in removed_registers:
        del base.instances[name]

    base.order = [n for n in base.order if n in base.instances] + [c for c in added_cells if c not in base.order]

    # Inject a fault on request, to see the proof fail
    if args.inject:
        instance = base.instances[args.inject]
        swap = {"sg13g2_nand2_1": "sg13g2_nor2_1", "sg13g2_nor2_1": "sg13g2_nand2_1",
                "sg13g2_xor2_1": "sg13g2_xnor2_1", "sg13g2_xnor2_1": "sg13g2_xor2_1"}
        if instance["master"] not in swap:
            sys.exit(f"netlist edit: no swap for {instance['master']}")
        log(f"injecting a fault: {args.inject} {instance['master']} -> {swap[instance['master']]}")
        instance["master"] = swap[instance["master"]]

    # Sweep gates that drive nothing
    base.index()
    swept = []
    kept_ports = {p for p, d in base.ports.items() if d == "output"}
    queue = [n for n in base.order if not base.boundary(n)]
    while queue:
        name = queue.pop()
        if name not in base.instances or base.boundary(name):
            continue
        outputs = [net for pin, net, output in base.pin_bits(name) if output]
        if any(base.loads.get(net) or net in kept_ports for net in outputs):
            continue
        for pin, net, output in base.pin_bits(name):
            if not output:
                base.loads[net] = [load for load in base.loads[net] if load[0] != name]
                if net in base.driver:
                    queue.append(base.driver[net][0])
        for net in outputs:
            base.driver.pop(net, None)
        swept.append(name)
        del base.instances[name]
    base.order = [n for n in base.order if n in base.instances]

    # Keep the wire list to the nets in use
    base.index()
    used = set(base.driver) | {net for net, loads in base.loads.items() if loads}
    old_wires = set(base.wires)
    base.wires = [w for w in base.wires if w in used] + [n for n in added_nets if n in used and n not in old_wires]
    removed_nets = sorted(old_wires - set(base.wires))
    added_nets = [n for n in added_nets if n in used and n not in old_wires]

    # Check drivers of every net in use
    for net, loads in base.loads.items():
        if loads and net not in base.driver and base.ports.get(net) != "input":
            sys.exit(f"netlist edit: {net} is read by {loads[0]} but has no driver")

    # Check every register, clock gate and macro pin against the resynthesis
    final_values = simulate(base)
    mismatches = []
    for name in new.order:
        if not new.boundary(name):
            continue
        edited = {pin: net for pin, net, output in base.pin_bits(name) if not output}
        for pin, net, output in new.pin_bits(name):
            if not output and (endpoint_value(final_values, name, pin, edited[pin])
                               != endpoint_value(new_values, name, pin, net)):
                mismatches.append((name, pin))
    for name, pin in mismatches[:20]:
        log(f"differs from the resynthesis: {name} {pin}")
    if mismatches and not args.unchecked:
        sys.exit(f"netlist edit: {len(mismatches)} pins differ from the resynthesis in simulation")
    if mismatches:
        log(f"{len(mismatches)} pins differ from the resynthesis in simulation, written anyway (--unchecked)")
    else:
        log("every register, clock gate and macro pin agrees with the resynthesis in simulation")

    base.write(args.output)
    log(f"wrote {args.output}: {len(base.order)} cells")

    # Write a copy without the scan outputs for the equivalence check
    # The RTL ties them low and the layout's chains drive them, so neither
    # design compares them.
    if args.equivalence_copy:
        port = args.drop_port
        drivers = []
        for name in base.order:
            outputs = [net for p, net, o in base.pin_bits(name) if o]
            if outputs and all(net.startswith(port + "[") for net in outputs):
                drivers.append(name)
        text = base.write(args.equivalence_copy)
        text = re.sub(rf",\s*{port}\);", ");", text, count=1)
        text = re.sub(rf"\n\s*output \[\d+:\d+\] {port};", "", text, count=1)
        for name in drivers:
            text = re.sub(rf"\n  \S+ {re.escape(spell(name))} ?\(\n[^;]*?\n  \);", "", text, count=1)
        if re.search(rf"\b{port}\b", text):
            sys.exit(f"netlist edit: {port} is still in {args.equivalence_copy}")
        with open(args.equivalence_copy, "w") as handle:
            handle.write(text)
        log(f"wrote {args.equivalence_copy} without {port}")

    # Write the change list
    original = Netlist(args.base, cells)
    original.index()
    removed = [n for n in original.order if n not in base.instances]
    added = [n for n in base.order if n not in original.instances]
    clock_of = {}
    for name in base.order:
        if base.instances[name]["master"].startswith("sg13g2_slgcp"):
            for pin, net, output in base.pin_bits(name):
                if output:
                    clock_of[net] = name

    def clock_gate(net):
        while net in base.driver:
            name, _ = base.driver[net]
            if name in clock_of.values():
                return database_name(name)
            inputs = [n for p, n, output in base.pin_bits(name) if not output]
            if not base.instances[name]["master"].startswith("sg13g2_buf_") or not inputs:
                return ""
            net = inputs[0]
        return ""

    connections = []
    for name in base.order:
        if name not in original.instances:
            continue
        before = {pin: net for pin, net, output in original.pin_bits(name)}
        for pin, net, output in base.pin_bits(name):
            if before.get(pin) != net:
                connections.append({"instance": database_name(name), "pin": pin,
                                    "old_net": database_name(before.get(pin, "")), "new_net": database_name(net)})

    # Name the base driver of every kept net that the list reads
    kept_nets = {net for name in added for pin, net, output in base.pin_bits(name)}
    kept_nets |= {net for name in base.order if name in original.instances
                  for pin, net, output in base.pin_bits(name)
                  if net != dict((p, n) for p, n, o in original.pin_bits(name)).get(pin)}
    drivers = {}
    for net in sorted(kept_nets):
        if net in original.driver and net not in added_nets:
            name, pin = original.driver[net]
            drivers[database_name(net)] = f"{database_name(name)}/{pin}"

    entries = []
    for name in added:
        instance = base.instances[name]
        pins = {pin: database_name(net) for pin, net, output in base.pin_bits(name)}
        entry = {"name": database_name(name), "master": instance["master"], "pins": pins,
                 "register": "", "clock_net": "", "clock_gate": ""}
        if base.boundary(name):
            entry["register"] = register_name(name)
            clock = dict((p, n) for p, n, o in base.pin_bits(name)).get("CLK", "")
            entry["clock_net"] = database_name(clock)
            entry["clock_gate"] = clock_gate(clock)
        entries.append(entry)
    changes = {
        "base": {"path": args.base, "sha256": original.sha256},
        "resynthesis": {"path": args.resynthesis, "sha256": new.sha256},
        "instances_removed": [{"name": database_name(n), "master": original.instances[n]["master"]} for n in removed],
        "nets_removed": [database_name(n) for n in removed_nets],
        "nets_added": [database_name(n) for n in added_nets],
        "instances_added": entries,
        "connections_changed": connections,
        "net_drivers": drivers,
    }
    with open(args.changes, "w") as handle:
        json.dump(changes, handle, indent=1)
        handle.write("\n")

    # Count the pins whose whole cone kept its cells and connections
    intact = {}

    def kept(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in intact:
                stack.pop()
                continue
            source = original.driver.get(current)
            if source is None:
                intact[current] = True
                stack.pop()
                continue
            name, pin = source
            if original.boundary(name):
                intact[current] = name in base.instances
                stack.pop()
                continue
            same = name in base.instances and base.instances[name] == original.instances[name]
            if not same:
                intact[current] = False
                stack.pop()
                continue
            inputs = [n for p, n, output in original.pin_bits(name) if not output]
            pending = [n for n in inputs if n not in intact]
            if pending:
                stack.extend(pending)
                continue
            intact[current] = all(intact[n] for n in inputs)
            stack.pop()
        return intact[net]

    touched = defaultdict(int)
    total = 0
    for name in original.order:
        if not original.boundary(name) or name not in base.instances:
            continue
        now = {pin: net for pin, net, output in base.pin_bits(name)}
        for pin, net, output in original.pin_bits(name):
            if output:
                continue
            total += 1
            if now.get(pin) != net or not kept(net):
                group = ".".join(register_name(name).split(".")[:2]) if "$" in name else name.lstrip("\\")
                touched[re.sub(r"\[\d+\]", "[]", group)] += 1
    log(f"pins of kept cells whose cone lost or changed a cell: {sum(touched.values())} of {total}")
    for group, count in sorted(touched.items()):
        log(f"  {group}: {count}")

    # Report the counts by master
    def by_master(names, netlist):
        counts = defaultdict(int)
        for name in names:
            counts[netlist.instances[name]["master"]] += 1
        return dict(sorted(counts.items()))

    log(f"removed {len(removed)} cells {by_master(removed, original)}")
    log(f"added {len(added)} cells {by_master(added, base)}")
    log(f"registers added {len(added_registers)}, removed {len(removed_registers)}, "
        f"reconnected pins {len(changes['connections_changed'])}")
    log(f"nets added {len(added_nets)}, removed {len(removed_nets)}")
    log(f"wrote {args.changes}")


if __name__ == "__main__":
    main()
