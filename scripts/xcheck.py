#!/usr/bin/env python3
# Four-state simulation of the RTL from reset

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIMULATE = os.path.join(ROOT, "tools", "simulate.sh")
MONITOR = os.path.join(ROOT, "tests", "xcheck", "ctr_xcheck.sv")
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Lines of the bench and the monitor that are shown while a case runs
SHOWN = ("case ", "xcheck:", "XCHECK", "BENCH", "ERROR")


def say(message):
    print(f"xcheck: {message}", flush=True)


def read_design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)


def write_file_list(path, design, rtl_folder):
    sram_folder = os.path.join(os.environ["PDK_ROOT"], SRAM_MODELS)
    with open(path, "w") as handle:
        handle.write("-DFUNCTIONAL\n")
        handle.write(os.path.join(sram_folder, "RM_IHPSG13_1P_core_behavioral_bm_bist.v") + "\n")
        for macro in design["macros"]:
            handle.write(os.path.join(sram_folder, f"{macro}.v") + "\n")
        cells = os.path.join(ROOT, "tb", "cells")
        for name in sorted(os.listdir(cells)):
            handle.write(os.path.join(cells, name) + "\n")
        for name in design["files"]:
            if rtl_folder and name.startswith("rtl/"):
                handle.write(os.path.join(rtl_folder, name[len("rtl/"):]) + "\n")
            else:
                handle.write(os.path.join(ROOT, name) + "\n")
        for name in design["bench"]["files"]:
            handle.write(os.path.join(ROOT, name) + "\n")
        handle.write(MONITOR + "\n")
    return design["bench"]["top"]


def run_case(name, top, files, work, timeout):
    log = os.path.join(work, f"{os.path.basename(name)}.log")
    started = time.time()
    say(f"case {name}")
    lines = []
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen([SIMULATE, top, files, f"+case={name}"], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, cwd=ROOT)
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip())
                if line.startswith(SHOWN):
                    print(f"  {line.rstrip()}", flush=True)
            status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        return f"{name}: no result within {timeout} s", time.time() - started
    elapsed = time.time() - started

    # Pass only on a clean exit with both verdicts present
    problems = []
    if status != 0:
        problems.append(f"simulator status {status}")
    if "BENCH PASS" not in lines:
        problems.append("no BENCH PASS")
    if "XCHECK PASS" not in lines:
        problems.append("no XCHECK PASS")
    for domain in ("core", "ring"):
        if not any(line.startswith(f"xcheck: {domain} checks armed") for line in lines):
            problems.append(f"{domain} checks never armed")
    if not any(line.startswith("xcheck: unknown SRAM words at start") for line in lines):
        problems.append("SRAM start not checked")
    if problems:
        return f"{name}: {', '.join(problems)} (log {log})", elapsed
    say(f"case {name} passed in {elapsed:.1f} s")
    return None, elapsed


def main():
    parser = argparse.ArgumentParser(description="Run bench cases in four states and check the control outputs")
    parser.add_argument("--cases", nargs="+", help="bench cases to run (default: every case of the bench)")
    parser.add_argument("--long-cases", help="folder of long cases; runs its acquisitions instead of the bench cases")
    parser.add_argument("--lanes", type=int, help="lane count, where the cases were made at another count")
    parser.add_argument("--rtl", help="folder that replaces rtl/, for a changed copy of the RTL")
    parser.add_argument("--work", default="build/xcheck", help="work folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each case")
    arguments = parser.parse_args()
    started = time.time()

    if "PDK_ROOT" not in os.environ:
        print("XCHECK FAIL: PDK_ROOT is not set", flush=True)
        return 1
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    rtl = os.path.abspath(arguments.rtl) if arguments.rtl else None
    design = read_design()
    cases = arguments.cases or [word.split("=", 1)[1] for word in design["bench"]["plusargs"]
                                if word.startswith("+case=")]

    # Take the acquisitions from the long cases
    # The bench reads a case from tests/cases/NAME, so a case elsewhere is
    # named by its path from there.
    if arguments.long_cases:
        folder = os.path.abspath(arguments.long_cases)
        names = sorted(name for name in os.listdir(folder) if name.startswith("long_acquire")) \
            if os.path.isdir(folder) else []
        if not names:
            print(f"XCHECK FAIL: no long_acquire cases in {folder} (make long-cases writes them)", flush=True)
            return 1
        cases = [os.path.relpath(os.path.join(folder, name), os.path.join(ROOT, "tests", "cases"))
                 for name in names]

    files = os.path.join(work, "files.f")
    top = write_file_list(files, design, rtl)
    if arguments.lanes:
        override = os.path.join(work, "lanes.sv")
        with open(override, "w") as handle:
            handle.write(f"// Lane count of the design under the bench\nmodule xcheck_lanes;\n"
                         f"  defparam {top}.dut.LANES = {arguments.lanes};\nendmodule\n")
        with open(files, "a") as handle:
            handle.write(override + "\n")
        top += ",xcheck_lanes"
        say(f"design at {arguments.lanes} lanes")
    say(f"RTL from {rtl or os.path.join(ROOT, 'rtl')}, file list {files}")

    failures = []
    for name in cases:
        failure, _ = run_case(name, top, files, work, arguments.timeout)
        if failure:
            failures.append(failure)
            print(f"xcheck: FAIL {failure}", flush=True)

    elapsed = time.time() - started
    if failures:
        print(f"XCHECK FAIL: {len(failures)} of {len(cases)} cases, {elapsed:.1f} s", flush=True)
        return 1
    print(f"XCHECK PASS: {len(cases)} cases, no control output unknown after reset, {elapsed:.1f} s",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
