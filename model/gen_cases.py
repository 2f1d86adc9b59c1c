#!/usr/bin/env python3
# Test cases for the top-level testbench

import argparse
import os
import sys
import time
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ctr_model as cm
import stimulus as st

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")
LANES = 32

# The reset timing gains (kp 32, ki 8) put the timing loop into a limit cycle of several
# samples that loses lock at 100 ppm, so every case runs it with kp 32, ki 2.
TIMING_KP, TIMING_KI = 32, 2
TRACK_THRESHOLD = 0x100000
FRAME_420 = cm.frame_length(0)


@dataclass
class Case:
    name: str
    summary: str
    samples_i: np.ndarray
    samples_q: np.ndarray
    events: list
    result: cm.Result = None
    facts: dict = field(default_factory=dict)


def base_config(mode, start_state, **changes):
    values = dict(pn_mode=mode, start_state=start_state, restart=1, timing_kp=TIMING_KP, timing_ki=TIMING_KI,
                  track_threshold=TRACK_THRESHOLD)
    values.update(changes)
    return cm.Config(**values)


def write_events(sample, registers):
    events = []
    for address, value in registers.items():
        events.append((sample, cm.EV_ADDRESS, address))
        events.append((sample, cm.EV_DATA, value & cm.MASK32))
    return events


def configure(sample, config, only=None):
    registers = config.registers()
    if only is not None:
        registers = {a: registers[a] for a in only}
    return write_events(sample, registers) + [(sample, cm.EV_APPLY, 1)]


def first_strobe(acc, step, sample):
    while True:
        total = acc + step
        if total >= 1 << 16:
            mu = min(cm.MASK16, 2 * ((1 << 16) - acc))
            return sample, sample - 2 + mu / 65536
        acc = total & cm.MASK16
        sample += 1


def lock(stimulus, mode, sample, step=0x8000, offset=0.0):
    """acc_init and symbol_init for a restart just before the sample, strobes offset from the symbols."""
    best = None
    for acc in range(0, 1 << 16, 8):
        _, instant = first_strobe(acc, step, sample)
        phase = (instant - offset - stimulus.tau) / stimulus.samples_per_symbol
        error = abs(phase - round(phase))
        if best is None or error < best[0] - 1e-12:
            best = (error, acc, instant)
    _, acc, instant = best
    return acc, st.symbol_index(stimulus, instant - offset, mode)


def run_model(case, log=None):
    case.result = cm.Model(lanes=LANES, log=log).run(case.samples_i, case.samples_q, case.events)
    return case.result


def sent_frames(result):
    return [f for f in result.frames if f.sent]


def trim_after(case, sample):
    """Cut the samples after the given one and drop later events."""
    case.samples_i = case.samples_i[:sample + 1]
    case.samples_q = case.samples_q[:sample + 1]
    case.events = [e for e in case.events if e[0] <= sample + 1]


def last_trigger(result, frame):
    rows = result.symbols[result.symbols["frame"] == frame.index]
    return int(rows["trigger"][-1])


# Cases

def workload():
    mode = 0
    stimulus = st.make_stimulus([st.Segment(mode, 6, lead=100)], seed=101, tau=0.4, carrier_hz=120.0,
                                snr_db=28, tail=40)
    acc, symbol_init = lock(stimulus, mode, 0)
    config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    events = [(0, cm.EV_PACING, 6)] + configure(0, config)
    case = Case("workload", "PN420 tracking from a loaded lock at one sample every 6 cycles with a 120 Hz "
                "carrier offset; sustained throughput and the tracking power window (marks around frame 3)",
                stimulus.i, stimulus.q, events)
    run_model(case)
    starts = [f.nref for f in case.result.frames]
    case.events += [(starts[3] + 1, cm.EV_MARK, 1), (starts[4] + 1, cm.EV_MARK, 2)]
    case.events.sort(key=lambda e: e[0])
    return case


def pn595():
    mode = 1
    stimulus = st.make_stimulus([st.Segment(mode, 4, lead=80, modulation="qam16")], seed=103, tau=1.2,
                                carrier_hz=60.0, snr_db=28, tail=40)
    acc, symbol_init = lock(stimulus, mode, 0)
    config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    return Case("pn595", "PN595 tracking from a loaded lock for four frames with 16QAM bodies",
                stimulus.i, stimulus.q, configure(0, config))


def pn945():
    mode = 2
    step = 0x8002
    ppm = (0x8000 / step - 1) * 1e6
    stimulus = st.make_stimulus([st.Segment(mode, 4, lead=80)], seed=104, tau=0.5, ppm=ppm, carrier_hz=40.0,
                                snr_db=28, tail=40)
    acc, symbol_init = lock(stimulus, mode, 0, step=step)
    config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init, step_init=step,
                         timing_kp=0, timing_ki=0)
    case = Case("pn945", "PN945 tracking from a loaded lock with the interval step held at 0x8002 (timing "
                "gains 0), so strobes fall on consecutive samples, through three frame buffer wraps",
                stimulus.i, stimulus.q, configure(0, config))
    result = run_model(case)
    gaps = np.diff(result.strobe_sample)
    case.facts["consecutive_strobes"] = int(np.count_nonzero(gaps == 1))
    return case


def ppm():
    mode = 0
    stimulus = st.make_stimulus([st.Segment(mode, 24, lead=100)], seed=105, tau=0.3, ppm=100.0,
                                carrier_hz=200.0, snr_db=25)
    acc, symbol_init = lock(stimulus, mode, 0, offset=-0.3)
    config = base_config(mode, cm.FINE, acc_init=acc, symbol_init=symbol_init)
    case = Case("ppm", "PN420 at +100 ppm sample clock offset with the header 0.3 sample off the strobe grid, "
                "from a fine-search start, until three frames are sent",
                stimulus.i, stimulus.q, configure(0, config))
    result = run_model(case)
    frames = sent_frames(result)
    if len(frames) < 3:
        raise RuntimeError("ppm: fewer than three frames sent")
    trim_after(case, last_trigger(result, frames[2]) + 8)
    run_model(case)
    return case


def mode_change():
    lead = 60
    segments = [st.Segment(2, 3, lead=lead), st.Segment(0, 3, lead=lead), st.Segment(2, 3, lead=lead)]
    stimulus = st.make_stimulus(segments, seed=106, tau=0.6, carrier_hz=80.0, snr_db=28, tail=40)
    acc, symbol_init = lock(stimulus, 2, 0)
    first = base_config(2, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    case = Case("mode_change", "PN945 tracking, then PN420 applied mid-body and PN945 applied mid-header, "
                "both with a restart into tracking; no partial frame and the new frame delay on each switch",
                stimulus.i, stimulus.q, configure(0, first))

    # Apply PN420 in the body of the third PN945 frame
    result = run_model(case)
    frames = [f for f in result.frames if f.mode == 2]
    switch_420 = frames[2].nref + 5000
    second = base_config(0, cm.TRACKING, acc_init=0, symbol_init=0)
    case.events += configure(switch_420, second)
    result = run_model(case)
    restart = next(f for f in result.frames if f.cut)
    acc, symbol_init = lock(stimulus, 0, restart.nref + 1)
    second = base_config(0, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    case.events = [e for e in case.events if e[0] != switch_420] + configure(switch_420, second)

    # Apply PN945 in the header of the third PN420 frame
    result = run_model(case)
    frames = [f for f in result.frames if f.mode == 0 and not f.cut]
    switch_945 = frames[2].nref + 400
    third = base_config(2, cm.TRACKING, acc_init=0, symbol_init=0)
    case.events += configure(switch_945, third)
    result = run_model(case)
    restart = [f for f in result.frames if f.cut][1]
    acc, symbol_init = lock(stimulus, 2, restart.nref + 1)
    third = base_config(2, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    case.events = [e for e in case.events if e[0] != switch_945] + configure(switch_945, third)
    case.events.sort(key=lambda e: e[0])
    case.facts["switches"] = (switch_420, switch_945)
    return case


def power_full():
    mode = 0
    stimulus = st.make_stimulus([st.Segment(mode, 1, lead=200)], seed=107, tau=0.0, snr_db=28, tail=100)
    config = base_config(mode, cm.COARSE)
    events = [(0, cm.EV_PACING, 6)] + configure(0, config)
    events += [(100, cm.EV_MARK, 1), (100 + 2 * FRAME_420, cm.EV_MARK, 2)]
    return Case("power_full", "Coarse sweep in PN420 at the full sample rate for one frame between the marks "
                "(full-load power window); no symbols leave", stimulus.i, stimulus.q, events)


def power_idle():
    config = base_config(0, cm.COARSE)
    stimulus = st.make_stimulus([st.Segment(0, 0, lead=16)], seed=108)
    events = configure(0, config)
    events += [(0, cm.EV_MARK, 1), (0, cm.EV_IDLE, 2 * FRAME_420 * 6), (0, cm.EV_MARK, 2)]
    return Case("power_idle", "Input valid held low for one PN420 frame time between the marks after the "
                "configuration (idle power window), then a few samples; no symbols leave",
                stimulus.i, stimulus.q, events)


def reset_core():
    mode = 0
    stimulus = st.make_stimulus([st.Segment(mode, 6, lead=100)], seed=109, tau=0.9, carrier_hz=50.0,
                                snr_db=28, tail=40)
    acc, symbol_init = lock(stimulus, mode, 0)
    config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    case = Case("reset_core", "PN420 tracking, a core reset alone in the header of frame 2 while frame 1 is "
                "sent, an apply right after the reset ends with a new loaded lock, frames sent again",
                stimulus.i, stimulus.q, configure(0, config))
    result = run_model(case)
    reset_at = result.frames[2].nref + 600
    acc, symbol_init = lock(stimulus, mode, reset_at)
    relock = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    case.events += write_events(reset_at, {cm.STEP_INIT: relock.registers()[cm.STEP_INIT],
                                           cm.SYMBOL_INIT: symbol_init})
    case.events += [(reset_at, cm.EV_CORE_RESET, 20), (reset_at, cm.EV_APPLY, 1)]
    case.facts["reset"] = reset_at
    return case


def reset_ring():
    mode = 0
    stimulus = st.make_stimulus([st.Segment(mode, 4, lead=100)], seed=110, tau=1.6, carrier_hz=-70.0,
                                snr_db=28, tail=40)
    acc, symbol_init = lock(stimulus, mode, 0)
    config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    case = Case("reset_ring", "PN420 tracking, a ring reset alone while frame 1 is sent, then a ring write "
                "right after the reset ends; the east port is unaffected",
                stimulus.i, stimulus.q, configure(0, config))
    result = run_model(case)
    reset_at = result.frames[2].nref + 3000
    case.events += [(reset_at, cm.EV_RING_RESET, 5)]
    case.events += write_events(reset_at, {cm.LOSS_LIMIT: 6})
    case.facts["reset"] = reset_at
    return case


def ring():
    empty = np.zeros(0, dtype=np.int64)
    return Case("ring", "Ring protocol and register map, checked by the testbench alone; no samples",
                empty, empty, [])


BUILDERS = [workload, pn595, pn945, ppm, mode_change, power_full, power_idle, reset_core, reset_ring,
            ring]


# Files

def write_case(case, directory):
    os.makedirs(directory, exist_ok=True)
    symbols = case.result.symbols
    with open(os.path.join(directory, "meta.hex"), "w") as out:
        out.write(f"{len(case.samples_i):x}\n{len(symbols):x}\n{len(case.events):x}\n")
    words = ((case.samples_i.astype(np.int64) & 0xFFF) << 12) | (case.samples_q.astype(np.int64) & 0xFFF)
    with open(os.path.join(directory, "samples.hex"), "w") as out:
        out.write("".join(f"{w:06x}\n" for w in words.tolist()))
    with open(os.path.join(directory, "events.hex"), "w") as out:
        for sample, kind, argument in sorted(case.events, key=lambda e: e[0]):
            out.write(f"{(sample << 40) | (kind << 32) | (argument & cm.MASK32):016x}\n")
    words = ((symbols["trigger"] << 32) | (symbols["frame_start"] << 31) | (symbols["header"] << 30)
             | (symbols["pn"] << 28) | ((symbols["i"] & 0x3FF) << 10) | (symbols["q"] & 0x3FF))
    with open(os.path.join(directory, "expected.hex"), "w") as out:
        out.write("".join(f"{w:014x}\n" for w in words.tolist()))


def check_case(case):
    result = case.result
    symbols = result.symbols
    if len(case.samples_i) and len(symbols["trigger"]) and symbols["trigger"][-1] >= len(case.samples_i):
        raise RuntimeError(f"{case.name}: trigger beyond the last sample")
    if np.any(np.diff(symbols["trigger"]) <= 0):
        raise RuntimeError(f"{case.name}: triggers not increasing")
    late = [text for _, text in result.notes if "body read" in text]
    if late:
        raise RuntimeError(f"{case.name}: {late[0]}")
    for sample, kind, _ in case.events:
        if not 0 <= sample <= len(case.samples_i):
            raise RuntimeError(f"{case.name}: event outside the samples")
    silent = case.name in ("power_full", "power_idle", "ring")
    if silent and len(symbols):
        raise RuntimeError(f"{case.name}: symbols expected to be absent")
    if not silent and not len(symbols):
        raise RuntimeError(f"{case.name}: no symbols")


README_HEAD = """Test cases
==========

Each folder holds one case of the top-level testbench, selected with the
plusarg ``+case=NAME``. The files are generated by ``model/gen_cases.py`` from
the reference model and the stimulus generator, so they must not be edited by
hand. To regenerate every case, run this from the repository root::

    python3 model/gen_cases.py

and ``python3 model/gen_cases.py NAME ...`` to regenerate some of them. The
generator is seeded, so a run reproduces the committed files exactly.

A case folder contains ``meta.hex`` (sample, symbol and event counts),
``samples.hex``, ``events.hex`` and ``expected.hex``, in the formats that the
testbench reads. Unless a case says otherwise, the configuration is written
through the ring at sample 0 and applied with a restart, with timing gains
kp {kp} and ki {ki} and a track threshold of {threshold:#x}.

"""


def write_readme(cases):
    rows = [("Case", "Samples", "Symbols", "What it tests")]
    for case in cases:
        rows.append((case.name, str(len(case.samples_i)), str(len(case.result.symbols)), case.summary))
    widths = [max(len(r[c]) for r in rows) for c in range(4)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(v.ljust(w) for v, w in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    text = README_HEAD.format(kp=TIMING_KP, ki=TIMING_KI, threshold=TRACK_THRESHOLD) + "\n".join(lines) + "\n"
    with open(os.path.join(CASES_DIR, "README.rst"), "w") as out:
        out.write(text)


def build(builder):
    started = time.time()
    case = builder()
    run_model(case)
    check_case(case)
    return case, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (all when none are given)")
    parser.add_argument("--output", default=CASES_DIR, help="folder for the case folders")
    args = parser.parse_args()
    known = {b.__name__: b for b in BUILDERS}
    names = args.names or list(known)
    for name in names:
        if name not in known:
            parser.error(f"unknown case {name}")
    cases = []
    for name in names:
        case, seconds = build(known[name])
        write_case(case, os.path.join(args.output, name))
        cases.append(case)
        facts = " ".join(f"{k} {v}" for k, v in case.facts.items())
        print(f"{name}: {len(case.samples_i)} samples, {len(case.result.symbols)} symbols, "
              f"{len(case.events)} events, {seconds:.1f} s {facts}".rstrip(), flush=True)
    if not args.names and args.output == CASES_DIR:
        write_readme(cases)


if __name__ == "__main__":
    main()
