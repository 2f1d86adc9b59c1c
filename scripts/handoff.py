#!/usr/bin/env python3
# Hand-off set of the block

import argparse
import hashlib
import re
import shutil
import struct
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C", "typ_1p20V_25C")
MODES = ("func", "shift")

# Lines that carry a time or a path of the machine that wrote the file
TIME_PATTERN = re.compile(
    rb"\b(?:Mon|Tue|Wed|Thu|Fri|Sat|Sun)\b[ ,]+(?:Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)\b"
    rb"|\b20\d\d-\d\d-\d\d[T ]\d\d:\d\d"
    rb"|\b\d\d:\d\d:\d\d\b")
PATH_PATTERN = re.compile(rb"(?<![\w.])/(?:work|var|tmp|home|root|opt|usr)/")
HEADER_LINES = 40

failures = []


def fail(message):
    failures.append(message)
    print(f"handoff: FAIL {message}", flush=True)


def say(message):
    print(f"handoff: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


# Check the date fields of a GDS file
# BGNLIB and BGNSTR each hold two dates of six 16-bit fields, which the
# stream writer leaves at zero when it writes no time stamps.
def gds_dates(path):
    dated = 0
    records = 0
    with open(path, "rb") as handle:
        while True:
            head = handle.read(4)
            if len(head) < 4:
                break
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                fail(f"{path.name}: record of length {length} after {records} records")
                return
            body = handle.read(length - 4)
            records += 1
            if kind in (0x0102, 0x0502) and any(struct.unpack(">12h", body[:24])):
                dated += 1
            if kind == 0x0400:
                break
    if dated:
        fail(f"{path.name}: {dated} library or structure records carry a date")
    else:
        say(f"{path.name}: {records} records, no dates")


# Check a text view for time stamps and machine paths
# Time stamps stand in the first lines of every format here, and the SPEF and
# Liberty files have their own date fields.
def text_stamps(path):
    with open(path, "rb") as handle:
        head = b"".join(handle.readline() for _ in range(HEADER_LINES))
    for line in head.splitlines():
        if TIME_PATTERN.search(line):
            fail(f"{path.name}: time stamp in '{line.decode(errors='replace').strip()}'")
        if re.match(rb"\s*(\*DATE|date\s*:)", line) and not re.search(rb'""', line):
            fail(f"{path.name}: date field '{line.decode(errors='replace').strip()}'")
    paths = 0
    with open(path, "rb") as handle:
        for line in handle:
            if PATH_PATTERN.search(line):
                paths += 1
                if paths == 1:
                    fail(f"{path.name}: machine path in '{line.decode(errors='replace').strip()[:120]}'")
    if paths > 1:
        fail(f"{path.name}: {paths} lines with machine paths")


def main():
    parser = argparse.ArgumentParser(description="Copy the views of the signed-off layout into one folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--power", required=True, type=Path)
    parser.add_argument("--registers", required=True, type=Path)
    parser.add_argument("--record", required=True, help="run record of the sign-off")
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()
    top = arguments.top
    views = arguments.views

    # List the set: name in the folder, source
    files = [(f"{top}.gds", arguments.gds), (f"{top}.lef", views / f"{top}.lef")]
    files += [(f"{top}_{corner}.lib", views / f"{top}_{corner}.lib") for corner in CORNERS]
    files += [(f"{top}.v", views / f"{top}.v"), (f"{top}.pg.v", views / f"{top}.pg.v")]
    files += [(f"{top}_{corner}.spef", views / f"{top}_{corner}.spef") for corner in CORNERS]
    files += [(f"{top}_{mode}.sdc", views / f"{top}_{mode}.sdc") for mode in MODES]
    files += [("power_states.rst", arguments.power), ("registers.rst", arguments.registers)]
    missing = [str(source) for _, source in files if not source.is_file()]
    if missing:
        for source in missing:
            fail(f"no file {source}")
        return 1

    # Copy into a fresh folder
    output = arguments.output
    shutil.rmtree(output, ignore_errors=True)
    output.mkdir(parents=True)
    for name, source in files:
        shutil.copyfile(source, output / name)
        say(f"copied {source} to {name}")

    # Check every copy for time stamps and machine paths
    for name, _ in files:
        if name.endswith(".gds"):
            gds_dates(output / name)
        else:
            text_stamps(output / name)
    if failures:
        shutil.rmtree(output)
        print(f"handoff: FAIL {len(failures)} problem(s), no set written")
        return 1

    # Name the commit and whether the work tree differs from it
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
    state = "clean" if not changed else f"dirty, {len(changed)} tracked files differ from the commit"
    if changed:
        say(f"the work tree is {state}")

    # Write the manifest
    entries = [(name, (output / name).stat().st_size, sha256(output / name)) for name, _ in files]
    width = max(len(name) for name, _, _ in entries)
    lines = [f"block: {top}", f"commit: {commit}", f"tree: {state}", f"sign-off record: {arguments.record}", "",
             f"{'file':<{width}}  {'bytes':>10}  sha256"]
    lines += [f"{name:<{width}}  {size:>10}  {digest}" for name, size, digest in entries]
    (output / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    say(f"wrote {output}/MANIFEST.txt, {len(entries)} files, commit {commit[:7]} ({state})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
