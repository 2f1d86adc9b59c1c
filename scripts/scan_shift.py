#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.path.join(ROOT, "tools", "simulate.sh")
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "cells", "sg13g2_slgcp_1.v")
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
CHAINS = 8

# Cells that a chain may pass between two flops
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERT_CELLS = re.compile(r"sg13g2_inv_\d+$")

failures = []


def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    failures.append(message)
    print(f"scan_shift: FAIL {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    if base == "s":
        value = value[1:]
        base = value[0].lower()
    digits = value[1:].replace("_", "")
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        number = bin(int(digits))[2:]
    else:
        number = ""
        for digit in digits:
            if digit in "xXzZ":
                number += digit.lower() * bits_per_digit
            else:
                number += bin(int(digit, 16))[2:].zfill(bits_per_digit)
    width = int(width) if width else len(number)
    number = number.zfill(width)[-width:]
    return [f"const{bit}" for bit in number]


class Reader:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def next(self):
        item = self.items[self.position]
        self.position += 1
        return item

    def expect(self, item):
        got = self.next()
        if got != item:
            raise ValueError(f"netlist: expected '{item}', found '{got}' at token {self.position}")

    def bits(self, buses):
        """Read one expression and return its bits, most significant first"""
        item = self.next()
        if item == "{":
            result = []
            while True:
                result += self.bits(buses)
                if self.peek() == ",":
                    self.next()
                    continue
                self.expect("}")
                return result
        if "'" in item:
            return constant_bits(item)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{item}[{index}]" for index in range(high, low + step, step)]
        if item in buses:
            high, low = buses[item]
            step = -1 if high >= low else 1
            return [f"{item}[{index}]" for index in range(high, low + step, step)]
        return [item]


def read_netlist(path):
    with open(path) as handle:
        reader = Reader(tokens(handle.read()))
    while reader.peek() not in ("module", None):
        reader.next()
    if reader.peek() is None:
        raise ValueError("netlist: no module")
    reader.next()
    top = reader.next()
    while reader.next() != ";":
        pass

    ports = {}
    buses = {}
    instances = {}
    assigns = []
    while True:
        item = reader.next()
        if item == "endmodule":
            break
        if item in ("input", "output", "inout", "wire"):
            width = None
            if reader.peek() == "[":
                reader.next()
                high = int(reader.next())
                reader.expect(":")
                low = int(reader.next())
                reader.expect("]")
                width = (high, low)
            while True:
                name = reader.next()
                if width:
                    buses[name] = width
                if item != "wire":
                    ports[name] = (item, width)
                if reader.next() == ";":
                    break
            continue
        if item == "assign":
            left = reader.bits(buses)
            reader.expect("=")
            right = reader.bits(buses)
            reader.expect(";")
            if len(left) != len(right):
                raise ValueError(f"netlist: assign of {len(right)} bits to {len(left)}")
            assigns += list(zip(left, right))
            continue
        cell = item
        if reader.peek() == "#":
            raise ValueError(f"netlist: parameters on {cell} are not read")
        name = reader.next()
        reader.expect("(")
        pins = {}
        while reader.peek() != ")":
            reader.expect(".")
            pin = reader.next()
            reader.expect("(")
            bits = [] if reader.peek() == ")" else reader.bits(buses)
            reader.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            if reader.peek() == ",":
                reader.next()
        reader.expect(")")
        reader.expect(";")
        instances[name] = (cell, pins)
    return top, ports, buses, instances, assigns


def model_outputs(paths):
    """Output pins of every model module, by module name"""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            names = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", declaration)
                names.update(name.strip() for name in declaration.split(",") if name.strip())
            for port in re.findall(r"\boutput\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body):
                names.add(port)
            outputs[module] = names
    return outputs


# Chain tracing

def trace_chains(ports, buses, instances, assigns, outputs):
    drivers = {}
    for left, right in assigns:
        drivers[left] = ("assign", right)
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        if width:
            high, low = width
            for index in range(min(high, low), max(high, low) + 1):
                drivers[f"{name}[{index}]"] = ("port", f"{name}[{index}]")
        else:
            drivers[name] = ("port", name)
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            raise ValueError(f"no model for cell {cell} ({plain(name)})")
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs[cell] and not net.startswith("const"):
                drivers[net] = ("cell", name, pin)

    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins}
    chains = []
    owner = {}
    for index in range(CHAINS):
        path = []
        buffers = 0
        inverted = False
        source = None
        net = f"scan_out[{index}]"
        seen = set()
        while True:
            driver = drivers.get(net)
            if driver is None:
                fail(f"chain {index}: net {plain(net)} has no driver")
                break
            if driver[0] == "assign":
                net = driver[1]
                if net.startswith("const"):
                    fail(f"chain {index}: tied to {net[5:]} behind {len(path)} flops")
                    break
                continue
            if driver[0] == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", driver[1])
                if match:
                    source = int(match.group(1))
                else:
                    fail(f"chain {index}: reaches input port {driver[1]}")
                break
            name, pin = driver[1], driver[2]
            if name in seen:
                fail(f"chain {index}: loops at {plain(name)}")
                break
            seen.add(name)
            cell, pins = instances[name]
            if name in scan_flops and pin in ("Q", "Q_N"):
                path.append(name)
                inverted ^= pin == "Q_N"
                net = pins.get("SCD", "")
            elif PASS_CELLS.match(cell) and pin == "X":
                buffers += 1
                net = pins.get("A", "")
            elif INVERT_CELLS.match(cell) and pin == "Y":
                buffers += 1
                inverted = not inverted
                net = pins.get("A", "")
            else:
                fail(f"chain {index}: reaches {cell} pin {pin} of {plain(name)} behind {len(path)} flops")
                break
            if net.startswith("const"):
                fail(f"chain {index}: tied to {net[5:]} at {plain(name)} behind {len(path)} flops")
                break
        path.reverse()
        if source is not None and source != index:
            fail(f"chain {index}: scan_out[{index}] traces back to scan_in[{source}]")
        for name in path:
            if name in owner:
                fail(f"flop {plain(name)} is on chains {owner[name]} and {index}")
            owner[name] = index
        chains.append({"index": index, "source": source, "flops": path, "buffers": buffers,
                       "inverted": inverted})

    missing = sorted(scan_flops - set(owner))
    if missing:
        fail(f"{len(missing)} scan flops on no chain, first {plain(missing[0])}")
    return chains, len(scan_flops)


def read_stitch_log(path):
    stitched = {}
    pattern = re.compile(r"^scan: chain (\d+) on (\S+), (\d+) flops, (\S+) to (\S+)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                index = int(match.group(1))
                stitched[index] = {"domain": match.group(2), "length": int(match.group(3)),
                                   "first": plain(match.group(4)), "last": plain(match.group(5))}
    return stitched


# Stimulus and response

def stimulus_streams(segment, seed):
    """One bit stream a chain: a walking one, alternating bits, then random bits"""
    generator = random.Random(seed)
    streams = []
    for index in range(CHAINS):
        walking = [0] * segment
        walking[(16 + 37 * index) % segment] = 1
        alternating = [(cycle + index) % 2 for cycle in range(segment)]
        scrambled = [generator.getrandbits(1) for _ in range(segment)]
        streams.append(walking + alternating + scrambled)
    return streams


def describe(observed):
    leading = next((cycle for cycle, bit in enumerate(observed) if bit in "01"), len(observed))
    rest = observed[leading:]
    if not rest:
        return "is unknown throughout"
    unknown = sum(1 for bit in rest if bit not in "01")
    if unknown:
        return f"is unknown for {leading} cycles and in {unknown} later ones"
    if len(set(rest)) == 1:
        return f"is unknown for {leading} cycles, then constant {rest[0]}"
    return f"is unknown for {leading} cycles, then matches no scan_in"


def find_source(observed, streams, start_at):
    """Return (chain, length, inverted) whose stream scan_out shows from start_at on"""
    cycles = len(observed)
    for length in range(1, cycles):
        window = range(max(length - 1, start_at), cycles)
        seen = [observed[cycle] for cycle in window]
        if seen.count("0") < 32 or seen.count("1") < 32:
            continue
        for source, stream in enumerate(streams):
            for inverted in (0, 1):
                if all(observed[cycle] == str(stream[cycle - length + 1] ^ inverted) for cycle in window):
                    return source, length, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--stitch-log", help="log of the stitching stage, with one 'scan: chain' line a chain")
    parser.add_argument("--work", default="build/scan_check", help="work folder")
    parser.add_argument("--liberty", help="cell Liberty for the models (default: the flow platform's slow corner)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    arguments = parser.parse_args()
    started = time.time()

    # Copy the netlist into the work folder
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if variable not in os.environ:
            fail(f"{variable} is not set")
            return finish(started)
    for path in filter(None, [arguments.netlist, arguments.stitch_log]):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
            return finish(started)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "netlist.v")
    if os.path.abspath(arguments.netlist) != netlist:
        shutil.copyfile(arguments.netlist, netlist)
    with open(netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    say(f"netlist {arguments.netlist} copied to {netlist}, sha256 {digest[:16]}")

    # Write the cell models from Liberty
    # Liberty leaves the clock gate's function out, so its model comes from the
    # project's behavioural cells.
    liberty = arguments.liberty or os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib",
                                                "sg13g2_stdcell_slow_1p08V_125C.lib")
    cells = os.path.join(work, "cells.v")
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir "
                             f"-ignore_miss_data_latch {liberty}; write_verilog -noattr {cells}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("cell models from Liberty could not be written")
        return finish(started)
    sram_folder = os.path.join(os.environ["PDK_ROOT"], SRAM_MODELS)
    sram_files = [os.path.join(sram_folder, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    sram_files += [os.path.join(sram_folder, f"{macro}.v") for macro in MACROS]
    outputs = model_outputs([cells, CLOCK_GATE_MODEL] + sram_files)
    say(f"cell models from {liberty}")

    # Trace the chains from scan_out back to scan_in
    try:
        top, ports, buses, instances, assigns = read_netlist(netlist)
        say(f"top {top}, {len(instances)} instances")
        chains, flop_count = trace_chains(ports, buses, instances, assigns, outputs)
    except (ValueError, IndexError) as error:
        fail(f"netlist not read: {error}")
        return finish(started)
    say(f"{flop_count} scan flops")
    for chain in chains:
        flops = chain["flops"]
        ends = f", {plain(flops[0])} to {plain(flops[-1])}" if flops else ""
        source = "no scan input" if chain["source"] is None else f"scan_in[{chain['source']}]"
        say(f"traced chain {chain['index']}: {len(flops)} flops and {chain['buffers']} buffers "
            f"from {source}{', inverted' if chain['inverted'] else ''}{ends}")

    # Hold the traced chains to the stitching report
    if arguments.stitch_log:
        failures_before = len(failures)
        stitched = read_stitch_log(arguments.stitch_log)
        if sorted(stitched) != list(range(CHAINS)):
            fail(f"stitch log {arguments.stitch_log} reports chains {sorted(stitched)}, not 0 to {CHAINS - 1}")
        for chain in chains:
            report = stitched.get(chain["index"])
            if report is None:
                continue
            flops = chain["flops"]
            if len(flops) != report["length"]:
                fail(f"chain {chain['index']}: {len(flops)} flops traced, {report['length']} stitched")
            elif flops and (plain(flops[0]) != report["first"] or plain(flops[-1]) != report["last"]):
                fail(f"chain {chain['index']}: runs {plain(flops[0])} to {plain(flops[-1])}, "
                     f"stitched {report['first']} to {report['last']}")
        if len(failures) - failures_before >= CHAINS:
            say("the netlist and the stitching report may come from different placements")
        say(f"traced chains compared with {arguments.stitch_log}")

    # Expect each chain at its stitched length, or at its traced one
    expected = {}
    for chain in chains:
        if arguments.stitch_log and chain["index"] in stitched:
            expected[chain["index"]] = (stitched[chain["index"]]["length"], 0)
        elif chain["source"] == chain["index"] and chain["flops"]:
            expected[chain["index"]] = (len(chain["flops"]), int(chain["inverted"]))
    longest = max([length for length, _ in expected.values()] + [len(chain["flops"]) for chain in chains])
    if longest == 0:
        fail("no chain to shift through")
        return finish(started)

    # Write the stimulus
    segment = longest + 32
    streams = stimulus_streams(segment, arguments.seed)
    cycles = len(streams[0])
    stimulus = os.path.join(work, "stimulus.hex")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            word = sum(streams[index][cycle] << index for index in range(CHAINS))
            handle.write(f"{word:02x}\n")
    say(f"{cycles} shift cycles: walking one, alternating and random bits, {segment} cycles each")

    # Simulate the shift
    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        handle.write("-DFUNCTIONAL\n")
        for path in sram_files + [cells, CLOCK_GATE_MODEL, netlist, BENCH]:
            handle.write(path + "\n")
    response = os.path.join(work, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    log = os.path.join(work, "simulation.log")
    say(f"simulating, log in {log}")
    simulation_started = time.time()
    command = [SIMULATE, "scan_shift_tb", files, f"+stimulus={stimulus}", f"+response={response}",
               f"+cycles={cycles}"]
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       cwd=work)
            for line in process.stdout:
                handle.write(line)
                if line.startswith("scan shift"):
                    print(f"  {line.rstrip()}", flush=True)
            status = process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"simulation took more than {arguments.timeout} s")
        return finish(started)
    say(f"simulation ended with status {status} after {time.time() - simulation_started:.1f} s")
    with open(log) as handle:
        done = "SCAN SHIFT DONE" in handle.read()
    if status != 0 or not done:
        fail(f"simulation did not complete (status {status}), see {log}")
        return finish(started)
    with open(response) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        fail(f"response has {len(lines)} lines, expected {cycles} of {CHAINS} bits")
        return finish(started)

    # Compare every scan_out with its own scan_in, delayed by the chain's length
    for index in range(CHAINS):
        observed = [line[CHAINS - 1 - index] for line in lines]
        if index not in expected:
            found = find_source(observed, streams, 0)
            seen = f"shows scan_in[{found[0]}] after {found[1]} clocks" if found else describe(observed)
            fail(f"scan_out[{index}]: no expected length; it {seen}")
            continue
        length, inverted = expected[index]
        wrong = [cycle for cycle in range(length - 1, cycles)
                 if observed[cycle] != str(streams[index][cycle - length + 1] ^ inverted)]
        if not wrong:
            say(f"scan_out[{index}]: pattern of scan_in[{index}] after exactly {length} clocks, "
                f"{cycles - length + 1} cycles compared")
            continue
        found = find_source(observed, streams, length - 1)
        if found:
            source, measured, flipped = found
            seen = f"shows {'inverted ' if flipped else ''}scan_in[{source}] after {measured} clocks"
        else:
            seen = describe(observed)
        fail(f"scan_out[{index}]: {len(wrong)} of {cycles - length + 1} cycles wrong from cycle {wrong[0]}, "
             f"expected scan_in[{index}] after {length} clocks; it {seen}")

    say("chain lengths: " + " ".join(str(len(chain["flops"])) for chain in chains))
    return finish(started)


def finish(started):
    elapsed = time.time() - started
    if failures:
        print(f"SCAN CHECK FAIL: {len(failures)} faults, {elapsed:.1f} s", flush=True)
        return 1
    print(f"SCAN CHECK PASS: {CHAINS} chains shift exactly, {elapsed:.1f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
