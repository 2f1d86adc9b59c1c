#!/usr/bin/env python3
"""Stimulus and expected reports for the header correlator unit bench."""

import argparse
import os
import pathlib
import random
import sys

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPOSITORY / "model"))
import ctr_model  # noqa: E402

HEADER = {pn: ctr_model.header_length(ctr_model.effective_mode(pn)) for pn in range(4)}
FRAME = {pn: ctr_model.frame_length(ctr_model.effective_mode(pn)) for pn in range(4)}
WORDS = ctr_model.POWER_WORDS

# Bench timing, in cycles of the bench's counter
RESET_RELEASE = 5
START_GAP = 600
REQUEST_LEAD = 2
RESET_LEAD = 12
RESET_LENGTH = 4

# Cycle of a lane's second pass, after the sample's own cycle
LAST_PASS = 3

# Power stage job lengths, from the cycle after the job starts to its last cycle
CLEAR_LAST = 512
SCAN_LAST = 515

COARSE, FINE, TRACKING, FIRST_TRACKING, CHECK = 0, 1, 2, 3, 4

# Cycles that a tracking unload with half sums adds for the balance
HALF_CYCLES = 7


def bits(value, width):
    return value & ((1 << width) - 1)


def signed2(value):
    return value - 4 if value >= 2 else value


def first_largest(values):
    best = 0
    for index, value in enumerate(values):
        if value > values[best]:
            best = index
    return best


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")
    print(f"wrote {len(words)} words to {path}")


def record(mode, pn, pos=0, origin=0, delta=0, halves=False):
    return {"mode": mode, "pn": pn, "pos": pos, "origin": bits(origin, 16), "delta": bits(delta, 2),
            "halves": int(halves)}


class Case:
    def __init__(self, lanes, rng):
        self.lanes = lanes
        self.rng = rng
        self.samples = []
        self.count = rng.randrange(0, 1 << 16)
        self.frame_ref = rng.randrange(0, 1 << 16)

    def add(self, y_i, y_q, gap=6, start=None, clear=False, scan=False, abort=False, reset=False,
            scan_at_release=False):
        assert -2048 <= y_i < 2048 and -2048 <= y_q < 2048, "sample outside 12 bits"
        assert gap >= 6 and (not reset or gap >= RESET_LEAD + 2), "samples too close"
        self.samples.append({
            "i": y_i, "q": y_q, "gap": gap, "start": start, "clear": clear, "scan": scan,
            "abort": abort, "reset": reset, "scan_at_release": scan_at_release,
            "count": self.count, "frame_ref": self.frame_ref,
        })
        self.count = bits(self.count + 1, 16)

    def noise(self, amplitude):
        return self.rng.randrange(-amplitude, amplitude + 1)

    def noisy(self, amplitude):
        return self.noise(amplitude), self.noise(amplitude)

    def header_samples(self, pn, amplitude, noise, second=None):
        # Either half of the header may have an amplitude of its own, given as
        # the second amplitude or as a pair
        values = []
        chips = ctr_model.pn_chips(ctr_model.effective_mode(pn))
        first = amplitude
        if isinstance(second, tuple):
            first, second = second
        for index, chip in enumerate(chips):
            scale = first if second is None or 2 * index < len(chips) else second
            level = -scale if chip else scale
            for _ in range(2):
                values.append((clip(level + self.noise(noise)), clip(level + self.noise(noise))))
        return values

    def gap(self):
        pick = self.rng.random()
        if pick < 0.8:
            return 6
        if pick < 0.97:
            return self.rng.randrange(7, 16)
        return self.rng.randrange(16, 80)


def clip(value):
    return max(-2048, min(2047, value))


# Stimulus

def build_idle(case, count=200):
    # Drive samples with no window, which must leave the unit clock stopped
    for _ in range(count):
        case.add(*case.noisy(2000), gap=case.gap())


def build_coarse(case, pn, generations):
    # Sweep back to back with a header somewhere in the first windows
    header = HEADER[pn]
    body = [case.noisy(300) for _ in range(case.rng.randrange(0, 2 * header))]
    body += case.header_samples(pn, 900, 200)
    while len(body) < generations * 2 * header + case.lanes + 10:
        body.append(case.noisy(300))
    base = case.rng.randrange(0, 2 * FRAME[pn])
    for index, (y_i, y_q) in enumerate(body):
        start = None
        if index % (2 * header) == 0 and index < generations * 2 * header:
            start = record(COARSE, pn, pos=(base + index) % (2 * FRAME[pn]))
        case.add(y_i, y_q, gap=case.gap(), start=start)


def run_window(case, window_start, end, rec, header_at=None, header_values=None, frame_start=None,
               frame_ref=None, amplitude=250):
    # Drive samples up to end, with one window start and one frame start
    index = len(case.samples)
    while index < end:
        if header_at is not None and header_at <= index < header_at + len(header_values):
            y_i, y_q = header_values[index - header_at]
        else:
            y_i, y_q = case.noisy(amplitude)
        if index == frame_start:
            case.frame_ref = frame_ref
        case.add(y_i, y_q, gap=case.gap(), start=rec if index == window_start else None)
        index += 1


def build_fine(case, pn, frames, scan=True):
    # Step the window by the lane count over 512 positions, partly outside at both ends
    header = HEADER[pn]
    lanes = case.lanes
    peak = case.rng.randrange(40, 470)
    case.add(*case.noisy(200), clear=True, gap=40)
    for _ in range(100):
        case.add(*case.noisy(200))
    for frame in range(frames):
        base = min(frame * lanes, WORDS - lanes)
        if frame == 0:
            base = -(lanes // 2)
        if frame == frames - 1:
            base = WORDS - lanes // 2
        frame_start = len(case.samples) + 300
        frame_ref = bits(case.count + 300, 16)
        window_start = frame_start + base - 258
        header_at = frame_start + peak - 258
        end = max(window_start + 2 * header + lanes + 20, header_at + 2 * header + 4)
        run_window(case, window_start, end, record(FINE, pn), header_at, case.header_samples(pn, 700, 250),
                   frame_start, frame_ref)
    if scan:
        case.add(*case.noisy(200), gap=30, scan=True)
        for _ in range(120):
            case.add(*case.noisy(200))


def build_tracking(case, pn, frames, moves, first=True, origin=None, offsets=None, halves=False, seconds=None):
    # Keep the window around position 256, moving the origin and the header as told
    header = HEADER[pn]
    lanes = case.lanes
    if origin is None:
        origin = case.rng.randrange(-40, 40)
    if offsets is None:
        offset = case.rng.randrange(-lanes // 2 + 1, lanes // 2)
        offsets = [offset] * (frames - 2) + [-(lanes // 2), lanes // 2 - 1]
    for frame in range(frames):
        delta = moves[frame % len(moves)] if frame > 0 or not first else 0
        origin += delta
        mode = FIRST_TRACKING if frame == 0 and first else TRACKING
        frame_start = len(case.samples) + 300
        frame_ref = bits(case.count + 300, 16)
        slip = case.rng.choice([-1, 0, 0, 0, 1])
        window_start = frame_start + 256 - lanes // 2 + origin - 258 + slip
        header_at = window_start + lanes // 2 + offsets[frame]
        end = window_start + 2 * header + lanes + 20
        second = None if seconds is None else seconds[frame % len(seconds)]
        run_window(case, window_start, end, record(mode, pn, origin=origin, delta=delta, halves=halves), header_at,
                   case.header_samples(pn, 800, 300, second), frame_start, frame_ref)
    return origin


def build_halves(case):
    # Keep half sums with the peak on and around the central lanes, with the
    # header's power in both halves, in the first half only and in the second only
    for pn in (0, 1, 2):
        build_tracking(case, pn, 6, [0, 1, -1], offsets=[-1, 0, 1, -2, 2, 0], halves=True,
                       seconds=[800, 800, 0, 60, 800, (100, 800)])
        build_tracking(case, pn, 4, [0], first=False, offsets=[-1, 0, 1, 0], halves=True,
                       seconds=[(0, 800), 800, 100, (380, 800)])
        build_tracking(case, 0, 2, [0], first=False, offsets=[0, 1], halves=False)


def run_check(case, pn, u0, header_lane=None, amplitude=800, second=None, zero=False):
    # Drive one repeat check window whose lane 0 lies at position u0
    header = HEADER[pn]
    lanes = case.lanes
    window_start = len(case.samples) + 40
    case.frame_ref = bits(case.count + 40 - u0 + 258, 16)
    values = case.header_samples(pn, amplitude, 300, second) if header_lane is not None else []
    header_at = window_start + (header_lane or 0)
    for index in range(len(case.samples), window_start + 2 * header + lanes + 20):
        if zero:
            y_i, y_q = 0, 0
        elif header_at <= index < header_at + len(values):
            y_i, y_q = values[index - header_at]
        else:
            y_i, y_q = case.noisy(250)
        start = record(CHECK, pn) if index == window_start else None
        case.add(y_i, y_q, gap=case.gap(), start=start)


def build_check(case):
    # Run check windows before and after a tracked header, with the candidate
    # at either edge and inside, a window of equal powers, and one with the
    # header's power in one half only
    lanes = case.lanes
    build_tracking(case, 2, 1, [0], offsets=[0], halves=True, seconds=[0])
    run_check(case, 2, -778, header_lane=3)
    run_check(case, 2, 1266, header_lane=lanes - 3)
    run_check(case, 2, -790, header_lane=0)
    run_check(case, 2, 1250, header_lane=lanes - 1)
    run_check(case, 2, 1275, header_lane=lanes // 2, second=0)
    run_check(case, 2, -760, header_lane=lanes // 2 + 1, second=(0, 800))
    run_check(case, 2, -770)
    run_check(case, 2, 17, zero=True)
    run_check(case, 0, -100, header_lane=7)
    build_tracking(case, 2, 2, [0, 1], first=False, offsets=[1, -1], halves=True, seconds=[800, 0])


def build_abort(case, pn):
    # Cut coarse windows at several points
    header = HEADER[pn]
    lanes = case.lanes
    for cut in (5, 2 * header - 3, 2 * header + lanes // 2):
        for index in range(cut + 30):
            start = record(COARSE, pn, pos=index) if index == 0 else None
            case.add(*case.noisy(800), gap=case.gap(), start=start, abort=(index == cut))

    # Cut tracking unloads in the middle of their SRAM traffic, once between
    # writes and once in the cycle that would issue one, and track on at the
    # same origin so that the next frames read what was written
    origin = build_tracking(case, pn, 1, [0], offsets=[0])
    for spare in (4, 5):
        window = len(case.samples) + 10
        frame_start = window + 258 - 256 + lanes // 2 - origin
        cut = window + 2 * header + lanes - 1
        for index in range(len(case.samples), cut + 10):
            if index == frame_start:
                case.frame_ref = case.count
            start = record(TRACKING, pn, origin=origin, delta=0) if index == window else None
            case.add(*case.noisy(800), gap=lanes + spare if index == cut else 6, start=start,
                     abort=(index == cut))
        origin = build_tracking(case, pn, 2, [0, 1], first=False, origin=origin, offsets=[-1, -1])


def build_order(case, pn):
    # Ask for a clear and a scan while a fine generation averages
    build_fine(case, pn, 2, scan=False)
    header = HEADER[pn]
    lanes = case.lanes
    frame_start = len(case.samples) + 300
    case.frame_ref = bits(case.count + 300, 16)
    window_start = frame_start + 100 - 258
    last = window_start + 2 * header + lanes - 2
    for index in range(len(case.samples), last + 40):
        start = record(FINE, pn) if index == window_start else None
        late = index == last + 1
        case.add(*case.noisy(900), gap=12 if late else 6, start=start, clear=late, scan=late)

    # Average once more on the cleared SRAM and scan it
    window_start = len(case.samples) + 40
    for index in range(len(case.samples), window_start + 2 * header + lanes + 40):
        start = record(FINE, pn) if index == window_start else None
        case.add(*case.noisy(900), start=start)
    case.add(0, 0, gap=30, scan=True)
    for _ in range(100):
        case.add(0, 0)

    # Ask for a second clear while the first one runs
    case.add(*case.noisy(900), clear=True)
    for index in range(200):
        case.add(*case.noisy(900), clear=(index == 20))

    # Let a clear and an unload wait behind a scan, so the clear must go first
    frame_start = len(case.samples) + 300
    case.frame_ref = bits(case.count + 300, 16)
    window_start = frame_start + 200 - 258
    final = window_start + 2 * header + lanes - 2
    for index in range(len(case.samples), final + 120):
        start = record(FINE, pn) if index == window_start else None
        case.add(*case.noisy(900), start=start, scan=(index == final - 40), clear=(index == final + 5))
    case.add(0, 0, gap=30, scan=True)
    for _ in range(100):
        case.add(0, 0)


def build_full_scale(case):
    # Drive the accumulators near their limits in PN945, once on each of A_I and A_Q
    header = HEADER[2]
    chips = ctr_model.pn_chips(2)
    for index in range(2 * header + case.lanes + 20):
        start = record(COARSE, 2, pos=2 * FRAME[2] - 3) if index == 0 else None
        chip = chips[((index - 5) >> 1) % header] if 5 <= index < 2 * header + 5 else 0
        level = -2048 if chip else 2047
        case.add(level, level, start=start)
    for index in range(2 * header + case.lanes + 20):
        start = record(COARSE, 2, pos=100) if index == 0 else None
        chip = chips[(index >> 1) % header] if index < 2 * header else 0
        level = -2048 if chip else 2047
        case.add(level, clip(-level), start=start)


def build_reset(case, pn):
    # Reset the core during a tracking unload, then scan in the first cycle after it
    header = HEADER[pn]
    lanes = case.lanes
    build_tracking(case, pn, 2, [1], offsets=[0, 0])
    window = len(case.samples) + 10
    final = window + 2 * header + lanes - 2
    for index in range(len(case.samples), final + 40):
        start = record(TRACKING, pn, origin=0, delta=0) if index == window else None
        hit = index == final + 1
        case.add(*case.noisy(800), gap=lanes + 8 if hit else 6, start=start, reset=hit,
                 scan_at_release=hit)

    # Reset again in the middle of a coarse window, then track from a clean start
    for index in range(header):
        start = record(COARSE, pn, pos=7) if index == 0 else None
        case.add(*case.noisy(800), gap=20 if index == header // 2 else 6, start=start,
                 reset=(index == header // 2))
    for _ in range(600):
        case.add(*case.noisy(300))
    build_tracking(case, pn, 2, [-1])


def build_tracking_cases(case):
    # Track with the origin moving both ways, then restart with the peak at either edge
    lanes = case.lanes
    build_tracking(case, 0, 8, [1, 1, -1, 0, -1, -1, 0])
    build_tracking(case, 0, 2, [1], offsets=[-(lanes // 2), -(lanes // 2)])
    build_tracking(case, 0, 2, [-1], offsets=[lanes // 2 - 1, lanes // 2 - 1])
    build_tracking(case, 0, 4, [0, -1], offsets=[0, 3, 6, 9])


BUILDERS = {
    "coarse": lambda case: build_coarse(case, 0, 3),
    "coarse595": lambda case: build_coarse(case, 1, 2),
    "coarse945": lambda case: build_coarse(case, 2, 2),
    "fine": lambda case: build_fine(case, 0, -(-WORDS // case.lanes)),
    "tracking": build_tracking_cases,
    "tracking945": lambda case: build_tracking(case, 2, 4, [-1, 1, 0]),
    "abort": lambda case: build_abort(case, 0),
    "order": lambda case: build_order(case, 0),
    "full": build_full_scale,
    "reset": lambda case: build_reset(case, 0),
    "idle": build_idle,
    "halves": build_halves,
    "check": build_check,
}


# Expected reports

def sample_times(case):
    times = []
    cycle = RESET_RELEASE + START_GAP
    for index, sample in enumerate(case.samples):
        if index > 0:
            cycle += sample["gap"]
        times.append(cycle)
    return times


def reset_spans(case, times):
    spans = []
    for n, s in enumerate(case.samples):
        if s["reset"]:
            low = times[n] - RESET_LEAD
            spans.append((low, low + RESET_LENGTH))
    return spans


def generations(case, times, aborts, resets):
    # Find the windows that every lane finishes, and the cycle their last lane ends
    samples = case.samples
    lanes = case.lanes
    starts = [n for n, s in enumerate(samples) if s["start"] is not None]
    done = {}
    lost = 0
    for position, n in enumerate(starts):
        rec = samples[n]["start"]
        lane0_last = n + 2 * HEADER[rec["pn"]] - 1
        final = lane0_last + lanes - 1
        if final >= len(samples):
            continue
        cut = position + 1 < len(starts) and starts[position + 1] <= lane0_last
        cut = cut or any(times[n] <= a <= times[final] + LAST_PASS for a in aborts)
        cut = cut or any(low <= times[final] + LAST_PASS and times[n] < high for low, high in resets)
        if cut:
            lost += 1
            continue
        done[times[final] + LAST_PASS] = n
    return done, lost


def unload(case, start, frame_ref, memory, decision, abort_cycle):
    # Correlate every lane, then average and search as the power stage does
    samples = case.samples
    lanes = case.lanes
    rec = samples[start]["start"]
    mode = ctr_model.effective_mode(rec["pn"])
    length = 2 * HEADER[rec["pn"]]
    c_i = [ctr_model.correlator_input(s["i"]) for s in samples[start:start + lanes + length]]
    c_q = [ctr_model.correlator_input(s["q"]) for s in samples[start:start + lanes + length]]
    results = [ctr_model.lane_correlation(c_i[k:k + length], c_q[k:k + length], mode) for k in range(lanes)]
    powers = [ctr_model.power(a_i, a_q) for a_i, a_q in results]
    if rec["mode"] == COARSE:
        best = first_largest(powers)
        return "gen", {"power": powers[best], "pos": (rec["pos"] + best) % (2 * FRAME[rec["pn"]])}
    offset = bits(samples[start]["count"] - frame_ref + 258, 16)
    if rec["mode"] == CHECK:
        # Take the strongest pair of adjacent lanes and its stronger lane
        best_sum, stronger = None, 0
        for k in range(lanes - 1):
            if best_sum is None or powers[k] + powers[k + 1] > best_sum:
                best_sum = powers[k] + powers[k + 1]
                stronger = k if powers[k] >= powers[k + 1] else k + 1
        return "check", {"sum": best_sum, "pos": bits(offset + stronger, 16)}
    written = lanes
    if abort_cycle is not None:
        written = sum(1 for k in range(lanes) if abort_cycle > decision + 5 + 2 * k)
    old = list(memory)
    if rec["mode"] == FINE:
        for k in range(written):
            u = bits(offset + k, 16)
            if u < WORDS:
                memory[u] = ctr_model.average(old[u], powers[k])
        return "avg", {}
    base = bits(offset - rec["origin"], 16)
    shift = signed2(rec["delta"]) if rec["mode"] == TRACKING else 0
    values = []
    for k in range(lanes):
        if rec["mode"] == FIRST_TRACKING:
            value = powers[k]
        else:
            value = ctr_model.average(old[(base + shift + k) % WORDS], powers[k])
        if k < written:
            memory[(base + k) % WORDS] = value
        values.append(value)
    averaged = first_largest(values)
    best = ctr_model.peak_lane(powers, values)
    centre = lanes // 2
    half = {"halves": 0, "half_i": 0, "half_q": 0, "second_i": 0, "second_q": 0, "late": 0, "early": 0}
    if rec["halves"] and centre - 1 <= best <= centre + 1:
        # Take the peak lane's sums over the first H samples of its window
        signs = ctr_model.chip_signs(mode)[:HEADER[rec["pn"]]]
        first_i = np.asarray(c_i[best:best + HEADER[rec["pn"]]])
        first_q = np.asarray(c_q[best:best + HEADER[rec["pn"]]])
        half_i = int(signs @ (first_i + first_q))
        half_q = int(signs @ (first_q - first_i))
        second_i = results[best][0] - half_i
        second_q = results[best][1] - half_q
        power_first = ctr_model.power(half_i, half_q)
        power_second = ctr_model.power(second_i, second_q)
        half = {"halves": 1, "half_i": bits(half_i, 20), "half_q": bits(half_q, 20),
                "second_i": bits(second_i, 20), "second_q": bits(second_q, 20),
                "late": int(power_first > 4 * power_second), "early": int(power_second > 4 * power_first)}
    return "peak", {
        **half,
        "beside": int(best != averaged),
        "central": int(centre - 1 <= best <= centre + 1),
        "power": values[averaged],
        "raw": powers[best],
        "prev": powers[best - 1] if best > 0 else 0,
        "next": powers[best + 1] if best < lanes - 1 else 0,
        "edge": int(best in (0, lanes - 1)),
        "rel": bits(base + best, 10),
        "ai": bits(results[best][0], 20),
        "aq": bits(results[best][1], 20),
    }


def run_model(case):
    # Step the power stage's jobs cycle by cycle
    samples = case.samples
    lanes = case.lanes
    times = sample_times(case)
    aborts = {times[n] - REQUEST_LEAD for n, s in enumerate(samples) if s["abort"]}
    resets = reset_spans(case, times)
    done, lost = generations(case, times, aborts, resets)
    clears = {times[n] - REQUEST_LEAD for n, s in enumerate(samples) if s["clear"]}
    scans = {times[n] - REQUEST_LEAD for n, s in enumerate(samples) if s["scan"]}
    scans |= {high for (low, high), n in zip(resets, [n for n, s in enumerate(samples) if s["reset"]])
              if samples[n]["scan_at_release"]}
    reset_cycles = set()
    for low, high in resets:
        reset_cycles.update(range(low, high))
    frame_refs = {times[n]: s["frame_ref"] for n, s in enumerate(samples)}

    expected = {"gen": [], "avg": [], "scan": [], "peak": [], "clear": [], "check": []}
    busy = set()
    memory = [0] * WORDS
    state, count = "clear", 0
    clear_pending = scan_pending = False
    unload_pending = None
    job = None
    frame_ref = samples[0]["frame_ref"]
    release = RESET_RELEASE
    last_cycle = times[-1] + 1200
    for cycle in range(RESET_RELEASE, last_cycle):
        frame_ref = frame_refs.get(cycle, frame_ref)
        if cycle in reset_cycles:
            state, count = "clear", 0
            clear_pending = scan_pending = False
            unload_pending = None
            job = None
            release = cycle + 1
            continue
        if state != "idle":
            busy.add(cycle)
        abort = cycle in aborts

        # Start a job in an idle cycle
        idle = state == "idle"
        start = None
        if idle and clear_pending:
            start = "clear"
        elif idle and unload_pending is not None and not abort:
            start = "unload"
        elif idle and unload_pending is None and scan_pending:
            start = "scan"

        # Finish the running job in its last cycle
        if state == "unload" and abort:
            lost += 1
            unload(case, job["start"], job["frame_ref"], memory, job["decision"], cycle)
            state, count, job = "idle", 0, None
        elif state == "clear" and count == CLEAR_LAST:
            memory = [0] * WORDS
            if not clear_pending and cycle not in clears:
                expected["clear"].append({"cycle": cycle + 1, "release": release})
            state, count = "idle", 0
        elif state == "scan" and count == SCAN_LAST:
            best = first_largest(memory)
            expected["scan"].append({"power": memory[best], "pos": best, "cycle": cycle + 1})
            state, count = "idle", 0
        elif state == "unload" and count == job["last"]:
            kind, fields = unload(case, job["start"], job["frame_ref"], memory, job["decision"], None)
            fields["cycle"] = cycle + 1
            expected[kind].append(fields)
            state, count, job = "idle", 0, None
        elif start is not None:
            state, count = start, 0
            if start == "unload":
                rec = samples[unload_pending]["start"]
                last = 2 * lanes + 3
                if rec["halves"] and rec["mode"] in (TRACKING, FIRST_TRACKING):
                    last += HALF_CYCLES
                job = {"start": unload_pending, "frame_ref": frame_ref, "decision": cycle, "last": last}
        elif state != "idle":
            count += 1

        # Take this cycle's requests
        if cycle in clears:
            clear_pending = True
        elif start == "clear":
            clear_pending = False
        if cycle in scans:
            scan_pending = True
        elif start == "scan":
            scan_pending = False
        if abort:
            if unload_pending is not None:
                lost += 1
            unload_pending = None
        elif cycle in done:
            assert unload_pending is None and state != "unload", "unload overrun"
            unload_pending = done[cycle]
        elif start == "unload":
            unload_pending = None
    return times, expected, busy, lost


def mark_quiet(case, times, busy):
    # A sample gap is quiet when no lane runs, no job runs and nothing is asked for
    lanes = case.lanes
    samples = case.samples
    covered = [False] * len(samples)
    for n, s in enumerate(samples):
        if s["start"] is not None:
            for m in range(n, min(len(samples), n + 2 * HEADER[s["start"]["pn"]] + lanes + 1)):
                covered[m] = True
    quiet = []
    for n in range(len(samples)):
        if n + 1 >= len(samples) or covered[n] or covered[n + 1]:
            quiet.append(False)
            continue
        following = samples[n + 1]
        if following["clear"] or following["scan"] or following["abort"] or following["reset"]:
            quiet.append(False)
            continue
        span = range(times[n] - 4, times[n + 1] + 2)
        quiet.append(not any(cycle in busy for cycle in span))
    return quiet


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, choices=sorted(BUILDERS))
    parser.add_argument("--lanes", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed * 1000 + args.lanes)
    case = Case(args.lanes, rng)
    build_idle(case)
    BUILDERS[args.case](case)
    build_idle(case)
    times, expected, busy, lost = run_model(case)
    quiet = mark_quiet(case, times, busy)

    # Pack one word per sample
    words = []
    for n, s in enumerate(case.samples):
        rec = s["start"] or record(0, 0)
        word = bits(s["i"], 12)
        word |= bits(s["q"], 12) << 12
        word |= int(s["start"] is not None) << 24
        word |= rec["mode"] << 25
        word |= rec["pn"] << 28
        word |= rec["pos"] << 30
        word |= rec["origin"] << 44
        word |= rec["delta"] << 60
        word |= s["count"] << 62
        word |= s["frame_ref"] << 78
        word |= int(s["clear"]) << 94
        word |= int(s["scan"]) << 95
        word |= int(s["abort"]) << 96
        word |= s["gap"] << 97
        word |= int(quiet[n]) << 113
        word |= int(s["reset"]) << 114
        word |= int(s["scan_at_release"]) << 115
        word |= rec["halves"] << 116
        words.append(word)

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "samples.hex"), words, 32)
    write_hex(os.path.join(args.out, "gen.hex"),
              [e["power"] | e["pos"] << 32 | e["cycle"] << 64 for e in expected["gen"]], 24)
    write_hex(os.path.join(args.out, "avg.hex"), [e["cycle"] for e in expected["avg"]], 8)
    write_hex(os.path.join(args.out, "scan.hex"),
              [e["power"] | e["pos"] << 32 | e["cycle"] << 64 for e in expected["scan"]], 24)
    write_hex(os.path.join(args.out, "peak.hex"),
              [e["power"] | e["prev"] << 32 | e["next"] << 64 | e["ai"] << 96 | e["aq"] << 116
               | e["rel"] << 136 | e["edge"] << 146 | e["cycle"] << 160 | e["raw"] << 192
               | e["half_i"] << 224 | e["half_q"] << 244 | e["second_i"] << 264 | e["second_q"] << 284
               | e["halves"] << 304 | e["late"] << 305 | e["early"] << 306 | e["central"] << 307
               for e in expected["peak"]], 80)
    write_hex(os.path.join(args.out, "clear.hex"), [e["cycle"] for e in expected["clear"]], 8)
    write_hex(os.path.join(args.out, "check.hex"),
              [e["sum"] | e["pos"] << 33 | e["cycle"] << 64 for e in expected["check"]], 24)
    meta = [len(case.samples), len(expected["gen"]), len(expected["avg"]), len(expected["scan"]),
            len(expected["peak"]), START_GAP, 1200, args.lanes, len(expected["clear"]), len(expected["check"])]
    write_hex(os.path.join(args.out, "meta.hex"), meta, 8)
    print(f"case {args.case}, {args.lanes} lanes: {len(case.samples)} samples, {len(expected['gen'])} coarse, "
          f"{len(expected['avg'])} fine, {len(expected['scan'])} scans, {len(expected['peak'])} peaks, "
          f"{len(expected['clear'])} clears, {len(expected['check'])} check windows, {lost} cut, "
          f"{sum(quiet)} quiet gaps, {sum(e['beside'] for e in expected['peak'])} peaks beside the averaged lane, "
          f"{sum(e['halves'] for e in expected['peak'])} central peaks with half sums "
          f"({sum(e['late'] for e in expected['peak'])} late, {sum(e['early'] for e in expected['peak'])} early)")


if __name__ == "__main__":
    sys.exit(main())
