"""Map the existing signals that the netlist edit uses onto the routed layout's nets."""

import argparse
import json
import random
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1
SEQUENTIAL = ("sg13g2_dfrb", "sg13g2_sdfrb", "sg13g2_dllr", "sg13g2_dlh", "sg13g2_slgcp", "sg13g2_lgcp")


# Read each cell's output functions from Liberty
def read_functions(path):
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth, index = 1, cell.end()
        while depth:
            depth += (text[index] == "{") - (text[index] == "}")
            index += 1
        body = text[cell.end():index]
        pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body)]
        for match in re.finditer(r'function\s*:\s*"([^"]+)"', body):
            before = [pin for pin in pins if pin[0] < match.start()]
            if before:
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell.group(1), {})[before[-1][1]] = expression
    return functions


# Read a flat netlist: instance name, master and pin connections, buses split
def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body):
            value = value.strip()
            if value.startswith("{"):
                parts = [part.strip() for part in value.strip("{} \n").split(",")]
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = part
            else:
                pins[pin] = value
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def bare(name):
    return name.replace("\\", "").strip()


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Simulation:
    def __init__(self, instances, functions, seed):
        self.instances = instances
        self.functions = functions
        self.seed = seed
        self.drivers = {}
        for name, (master, pins) in instances.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or (master.startswith(SEQUENTIAL + ("RM_",)) and pin.split("[")[0] in ("Q", "Q_N", "A_DOUT", "GCLK")):
                    self.drivers[bare(net)] = (name, master, pin)
        self.values = {}

    def source(self, key):
        generator = random.Random(f"{self.seed}/{key}")
        return generator.getrandbits(WIDTH)

    def value(self, net):
        net = bare(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or driver[1].startswith(SEQUENTIAL + ("RM_",)):
                if driver is not None and driver[2] == "Q_N":
                    self.values[current] = ~self.source(driver[0] + "/Q") & MASK
                elif driver is not None:
                    self.values[current] = self.source(driver[0] + "/" + driver[2])
                else:
                    self.values[current] = self.source(current)
                stack.pop()
                continue
            name, master, pin = driver
            expression = self.functions[master][pin]
            inputs = {token: bare(self.instances[name][1][token]) for token in set(re.findall(r"[A-Za-z_]\w*", expression))}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            environment = {token: self.values[net] for token, net in inputs.items()}
            self.values[current] = eval(expression, {}, environment) & MASK
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist that the change list names")
    parser.add_argument("--layout", required=True, help="routed netlist that the edit is applied to")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    synth = Simulation(read_netlist(args.synth), functions, 1)
    layout = Simulation(read_netlist(args.layout), functions, 1)
    changes = json.load(open(args.changes))

    # Collect the existing signals that the edit reads or drives
    added = {bare(net) for net in changes["nets_added"]}
    used = set()
    for instance in changes["instances_added"]:
        for pin, net in instance["pins"].items():
            if bare(net) not in added and pin != "CLK":
                used.add(bare(net))
    for change in changes["connections_changed"]:
        if bare(change["new_net"]) not in added:
            used.add(bare(change["new_net"]))
        used.add(bare(change["old_net"]))
    used = sorted(net for net in used if net in synth.drivers or net in layout.drivers)
    print(f"net map: {len(used)} existing signals of the edit")

    # Match each by its values over the same random states
    by_value = None
    mapping = {}
    failures = []
    for net in used:
        wanted = synth.value(net)
        if net in layout.drivers and layout.value(net) == wanted:
            mapping[net] = net
            continue
        if by_value is None:
            by_value = {}
            for candidate in layout.drivers:
                by_value.setdefault(layout.value(candidate), []).append(candidate)
        matches = by_value.get(wanted, [])
        if not matches:
            failures.append(net)
            continue
        roots = [match for match in matches if not layout.drivers[match][1].startswith(("sg13g2_buf", "sg13g2_dlygate"))]
        mapping[net] = sorted(roots or matches)[0]
        print(f"net map: {net} is {mapping[net]} in the layout")
    if failures:
        print(f"net map: FAIL no layout net carries {len(failures)} signals: {' '.join(failures[:10])}")
        return 1

    with open(args.output, "w") as handle:
        handle.write("# Layout nets of the existing signals of the netlist edit, written by eco/net_map.py\n")
        for net, target in sorted(mapping.items()):
            handle.write(f"dict set eco_net_map {{{escaped(net)}}} {{{escaped(target)}}}\n")
    renamed = sum(1 for net, target in mapping.items() if net != target)
    print(f"net map: {len(mapping)} signals matched by value, {renamed} under another name; wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
