#!/usr/bin/env python3
# Test cases for the top-level testbench

import argparse
import math
import os
import sys
import time
from dataclasses import dataclass, field, replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ctr_model as cm
import stimulus as st

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")
LONG_DIR = os.path.join(REPOSITORY, "build", "cases")
LANES = 24
SILENT = ("power_full", "power_idle", "ring", "fine", "reset_pulse", "ppm", "pull_in")
FULL_RATE = 20e6
CARRIER_TURNS = 1.03

# Load the timing gains that the register guide recommends
TIMING_KP, TIMING_KI = 31, 3

# The PN945 header repeats its first 434 chips 511 chips (1,022 samples) after it starts
REPEAT = 1022


@dataclass
class Case:
    name: str
    summary: str
    samples_i: np.ndarray
    samples_q: np.ndarray
    events: list
    result: cm.Result = None
    facts: dict = field(default_factory=dict)
    checks: list = field(default_factory=list)
    status: list = None
    frame_acc: dict = None
    transmitted: list = None


# Status registers as loop control reports them

STATUS_CHECK = 0x100


class StatusModel(cm.Model):
    """The reference model, with the status fields kept as the core holds them.

    A check event (kind STATUS_CHECK, never written to events.hex) records the
    fields before its sample, after that sample's own events.
    """

    def run(self, samples_i, samples_q, events=()):
        self.snapshots = []
        self.frame_acc = {}
        return super().run(samples_i, samples_q, events)

    def _frame_start(self, sample, mu, strobe, aligned):
        # Keep the accumulator that the frame start strobe saw, before its own step
        self.frame_acc[sample] = (self.acc - self.step) & cm.MASK24
        super()._frame_start(sample, mu, strobe, aligned)

    def _core_reset(self):
        super()._core_reset()
        self.reported = dict(peak_power=0, peak_position=0, timing_error=0, header_phase=0, coarse_position=0,
                             sweeps=0)

    def _event(self, sample, kind, argument):
        if kind != STATUS_CHECK:
            super()._event(sample, kind, argument)
            return

        # Take the origin and miss count that the fine peak loads before tracking starts
        entry = self.entry_index is not None
        self.snapshots.append(dict(self.reported, sample=sample, era=self.era, state=self.state,
                                   configured=self.configured, missed=0 if entry else self.missed,
                                   origin=self.entry_origin if entry else self.origin, freq=self.freq,
                                   step=self.step, flags=self.status_flags()))

    def _sweep_done(self, sweep):
        super()._sweep_done(sweep)
        self.reported.update(peak_power=sweep.best_power, coarse_position=sweep.best_position,
                             sweeps=self.reported["sweeps"] + 1)

    def _fine_frame(self, frame):
        super()._fine_frame(frame)
        if frame.fine_peak is not None:
            self.reported.update(peak_power=frame.fine_power, peak_position=frame.fine_peak)

    def _tracking_frame(self, frame):
        super()._tracking_frame(frame)
        self.reported.update(peak_power=frame.peak_power, peak_position=frame.peak_relative + frame.origin,
                             timing_error=frame.timing_error_clamped, header_phase=frame.theta)


def status_words(snapshot, frames_sent):
    """The eight status registers 0x10 to 0x17 of one snapshot."""
    return [
        snapshot["state"] | int(snapshot["configured"]) << 2 | snapshot["flags"] | snapshot["missed"] << 8
        | (frames_sent & cm.MASK16) << 16,
        snapshot["peak_power"] & cm.MASK32,
        (snapshot["peak_position"] & cm.MASK16) | (snapshot["origin"] & cm.MASK16) << 16,
        snapshot["timing_error"] & cm.MASK32,
        snapshot["freq"] & cm.MASK32,
        cm.step_phase(snapshot["step"]) | (snapshot["header_phase"] & cm.MASK16) << 16,
        (snapshot["coarse_position"] & cm.MASK16) | (snapshot["sweeps"] & cm.MASK16) << 16,
        0,
    ]


def base_config(mode, start_state, **changes):
    values = dict(pn_mode=mode, start_state=start_state, restart=1, timing_kp=TIMING_KP, timing_ki=TIMING_KI)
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
    """Run the model, with a status check at each of the case's check samples and after the last sample."""
    points = sorted(n for n in set(case.checks) if n < len(case.samples_i)) + [len(case.samples_i)]
    model = StatusModel(lanes=LANES, log=log)
    result = model.run(case.samples_i, case.samples_q, case.events + [(n, STATUS_CHECK, 0) for n in points])
    case.result = result
    case.frame_acc = model.frame_acc

    # Count the frames whose first symbol has left by each check, since the last core reset
    starts = result.symbols[result.symbols["frame_start"] == 1]
    eras = np.array([result.frames[index].era for index in starts["frame"]], dtype=np.int64)
    case.status = []
    for snapshot in model.snapshots:
        sent = int(np.count_nonzero((starts["trigger"] < snapshot["sample"]) & (eras == snapshot["era"])))
        case.status.append((snapshot["sample"], status_words(snapshot, sent)))
    return result


def sent_frames(result):
    return [f for f in result.frames if f.sent]


def last_trigger(result, frame):
    rows = result.symbols[result.symbols["frame"] == frame.index]
    return int(rows["trigger"][-1])


def trim_after(case, sample):
    """Cut the samples after the given one, drop later events and the symbols they would trigger."""
    case.samples_i = case.samples_i[:sample + 1]
    case.samples_q = case.samples_q[:sample + 1]
    case.events = [e for e in case.events if e[0] <= sample + 1]
    if case.result is not None:
        symbols = case.result.symbols
        case.result.symbols = symbols[symbols["trigger"] <= sample]


def whole(result, frame):
    """Whether every symbol of the frame leaves before the stream ends."""
    return np.count_nonzero(result.symbols["frame"] == frame.index) == cm.frame_length(frame.mode)


def end_with_frame(case, count):
    """End the case with the last symbol of the count-th sent frame."""
    frames = sent_frames(case.result)
    if len(frames) < count:
        raise RuntimeError(f"{case.name}: {len(frames)} frames sent, {count} wanted")
    if not whole(case.result, frames[count - 1]):
        raise RuntimeError(f"{case.name}: the stream ends inside sent frame {frames[count - 1].index}")
    trim_after(case, last_trigger(case.result, frames[count - 1]))


# Transmitted frames, for the testbench's check of every sent frame

QAM_OUTER = 2 / math.sqrt(5)


def transmitted(stimulus, shift=0, end=None):
    """Frames of a stimulus whose samples are driven from the shift on.

    Each frame is its header instant, mode, modulation, symbols and symbol period in samples.

    With an end, only frames whose header starts before that sample of the stimulus are kept.
    """
    frames = []
    for header in stimulus.headers:
        if end is not None and header.time >= end:
            continue
        symbols = stimulus.symbols[header.symbol:header.symbol + cm.frame_length(header.mode)]
        frames.append((header.time + shift, header.mode, header.modulation, symbols, stimulus.samples_per_symbol))
    return frames


def body_timing(case, frame):
    """Strobe instants of a frame minus those of its transmitted symbols: start, body mean and worst body error."""
    F = cm.frame_length(frame.mode)
    H = cm.header_length(frame.mode)
    strobes = slice(frame.first_strobe, frame.first_strobe + F)
    instants = case.result.strobe_sample[strobes] - 2 + case.result.strobe_mu[strobes] / 65536
    start, _, _, _, period = min((f for f in case.transmitted if f[1] == frame.mode),
                                 key=lambda f: abs(f[0] - instants[0]))
    error = instants - (start + period * np.arange(len(instants)))
    return float(error[0]), float(error[H:].mean()), float(np.abs(error[H:]).max())


def symbol_codes(symbols):
    """One hex digit a symbol: I negative, I outer level, Q negative, Q outer level."""
    return ((symbols.real < 0).astype(np.int64) << 3 | (np.abs(symbols.real) > QAM_OUTER).astype(np.int64) << 2
            | (symbols.imag < 0).astype(np.int64) << 1 | (np.abs(symbols.imag) > QAM_OUTER).astype(np.int64))


def consecutive_strobes(acc, step, count):
    """Samples whose strobe follows one on the sample before."""
    n = np.arange(count, dtype=np.int64)
    before = (acc + step * n) & cm.MASK16
    strobes = np.flatnonzero(before + step >= 1 << 16)
    return strobes[1:][np.diff(strobes) == 1]


# Interval states of release 1.2
# The interval accumulator takes fraction bits only from the first loop word,
# which a tracked frame loads at the start of the frame after it. A lock loaded
# at sample 0 therefore reaches a chosen accumulator or step no earlier than
# frame 3. The header measures of a tracking run (timing error plus muref) do
# not depend on acc_init while the frame starts keep their samples, so every
# acc_init of one half can be walked through the loop at once.

FLOOR_ACC = 0xA00040
ROUND_STEP = 0x7FFFF0
ROUND_PPM = 1.7
INTERVAL_ONE = 1 << 24


def header_measures(stimulus, mode, acc, symbol_init, frames, **changes):
    """Timing error plus muref of each tracked frame up to the given one, from a lock at sample 0."""
    config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init, **changes)
    count = min(len(stimulus.i), (frames + 1) * 2 * cm.frame_length(mode) + 3000)
    result = cm.Model(lanes=LANES).run(stimulus.i[:count], stimulus.q[:count], configure(0, config))
    measures = [None]
    for frame in result.frames[1:frames + 1]:
        if frame.timing_error is None or not frame.found:
            raise RuntimeError(f"frame {frame.index} is not a found header")
        measures.append(frame.timing_error + frame.muref)
    return measures


def interval_walk(half, measures, mode, kp=TIMING_KP, ki=TIMING_KI):
    """Frame start accumulators and loop words of every acc_init from half to half + 0x7FFF."""
    frame = cm.frame_length(mode)
    acc_init = np.arange(half, half + 0x8000, dtype=np.int64)
    first = acc_init << 8
    first = np.where(first < 0x800000, first + 0x800000, first)
    plain = np.full_like(first, 0x800000)
    starts = {1: first}
    words = {-1: plain, 0: plain, 1: plain}
    integrator = plain.copy()
    for k in range(1, len(measures)):
        if k > 1:
            # The strobe of frame k - 1 took the step before its loop word
            after = starts[k - 1] + words[k - 2] - INTERVAL_ONE
            count = -(-(frame * INTERVAL_ONE - after) // words[k - 1])
            starts[k] = after + (count - 1) * words[k - 1] - (frame - 1) * INTERVAL_ONE
        error = np.clip(measures[k] - cm.interval_mu(starts[k]), -131071, 131071)
        integrator = np.clip(integrator - cm.rnd_array(error * ki, 12), 0, cm.MASK24)
        words[k + 1] = np.clip(integrator - cm.rnd_array(error * kp, 12), 0, cm.MASK24)
    return acc_init, starts, {k - 1: words[k] for k in words if k > 1}


def nearest(acc_init, hits, acc):
    return int(acc_init[hits[np.argmin(np.abs(acc_init[hits] - acc))]])


def floor_lock(make, tau, mode, frame, tries=250):
    """Stimulus and acc_init whose frame start strobe of the given frame sees acc 0xA00040.

    The header is moved in steps of 0.002 sample from tau until the walk finds an acc_init.
    """
    for attempt in range(tries):
        shift = round(tau + 0.002 * attempt, 3)
        stimulus = make(shift)
        acc, symbol_init = lock(stimulus, mode, 0)
        measures = header_measures(stimulus, mode, acc, symbol_init, frame)
        acc_init, starts, _ = interval_walk(acc & 0x8000, measures, mode)
        hits = np.flatnonzero(starts[frame] == FLOOR_ACC)
        if len(hits):
            return stimulus, nearest(acc_init, hits, acc), symbol_init, shift
    raise RuntimeError(f"no lock puts acc {FLOOR_ACC:#x} at frame {frame}")


def round_lock(stimulus, mode, acc, symbol_init, frame, **changes):
    """acc_init nearest the lock whose loop word of the given frame is 0x7FFFF0."""
    measures = header_measures(stimulus, mode, acc, symbol_init, frame, **changes)
    acc_init, _, words = interval_walk(acc & 0x8000, measures, mode)
    hits = np.flatnonzero(words[frame] == ROUND_STEP)
    if not len(hits):
        raise RuntimeError(f"no acc_init gives the loop word {ROUND_STEP:#x} in frame {frame}")
    return nearest(acc_init, hits, acc)


def lock_offset(acc_init, acc):
    """How far the strobes of acc_init lie from those of the lock acc, both of one half."""
    offset = 2 * (acc - acc_init) / 65536
    return f"{abs(offset):.3f} sample {'late' if offset > 0 else 'early'}"


# Cases for the testbench

def workload():
    mode = 0
    stimulus = st.make_stimulus([st.Segment(mode, 13, lead=20)], seed=101, tau=0.4, carrier_hz=120.0, snr_db=28)
    acc, symbol_init = lock(stimulus, mode, 0)
    config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    events = [(0, cm.EV_PACING, 6)] + configure(0, config)
    case = Case("workload", "", stimulus.i, stimulus.q, events)
    case.transmitted = transmitted(stimulus)
    run_model(case)

    # Mark the frame in which the first sent frame leaves
    sent = sent_frames(case.result)[0].index
    starts = [f.nref for f in case.result.frames]
    case.events += [(starts[sent + 1] + 1, cm.EV_MARK, 1), (starts[sent + 2] + 1, cm.EV_MARK, 2)]
    case.events.sort(key=lambda e: e[0])
    end_with_frame(case, 1)
    if len(case.samples_i) <= starts[sent + 2] + 1:
        raise RuntimeError("workload: the case ends before the second mark")
    case.summary = ("PN420 tracking from a loaded lock at one sample every 6 cycles with a 120 Hz carrier offset, "
                    "until one frame is sent; sustained throughput and the tracking power window (marks around "
                    f"frame {sent + 1}, while frame {sent} leaves)")
    return case


def pn595():
    mode = 1
    # Drive rms 24 instead of the usual 520, so that the header powers and the
    # refinement's divisor come out small, and run the sample clock 1.7 ppm
    # fast, so that the loop word settles near 0x7FFFF0. The seed is chosen so
    # that the refinements' low remainder bits reach the east port and
    # TIMING_ERROR, which they do not with many seeds.
    stimulus = st.make_stimulus([st.Segment(mode, 13, lead=20, modulation="qam16")], seed=119, tau=1.2, ppm=ROUND_PPM,
                                carrier_hz=60.0, snr_db=28, rms=24.0)
    acc, symbol_init = lock(stimulus, mode, 0)
    probe = Case("pn595", "", stimulus.i, stimulus.q, configure(0, base_config(
        mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init, track_threshold=0x800)))
    run_model(probe)
    word_frame = sent_frames(probe.result)[0].index + 1

    # Load the lock so that the loop word of the frame after the first sent one is 0x7FFFF0
    # It is in effect at the last status check, which must read it as 0x8000.
    acc_init = round_lock(stimulus, mode, acc, symbol_init, word_frame, track_threshold=0x800)
    config = base_config(mode, cm.TRACKING, acc_init=acc_init, symbol_init=symbol_init, track_threshold=0x800)
    moved = "" if acc_init == acc else f" with the lock loaded {lock_offset(acc_init, acc)}"
    case = Case("pn595", "PN595 tracking from a loaded lock with 16QAM bodies at input level rms 24 (the usual "
                f"520), track_threshold 0x800 and the sample clock {ROUND_PPM} ppm fast, until one "
                f"frame is sent; the loop word of frame "
                f"{word_frame} is 0x7FFFF0{moved}, so the last status check reads STEP_PHASE 0x8000 (0x7FFF by "
                f"truncation)",
                stimulus.i, stimulus.q, configure(0, config))
    case.transmitted = transmitted(stimulus)
    run_model(case)
    end_with_frame(case, 1)
    run_model(case)
    last = case.result.frames[-1]
    if last.index != word_frame + 1 or last.step_in_effect != ROUND_STEP \
            or case.status[-1][1][5] & cm.MASK16 != 0x8000:
        raise RuntimeError("pn595: the last status check does not see the step 0x7FFFF0")
    case.facts["round_step_from"] = last.nref
    return case


def check_frames(result):
    return [f for f in result.frames if f.check]


def pn945():
    mode = 2
    H = cm.header_length(mode)
    step = 0x8002
    ppm = (0x8000 / step - 1) * 1e6

    # Load the lock 1,022 samples early, where the window's second half matches the header's first 434 chips
    # The next frame is then a repeat check frame that finds the header
    # 1,022 samples after the tracked peak and moves the frame there. The
    # lead puts the first frame start near sample 0.
    for tenth in range(20):
        tau = 0.1 * tenth
        stimulus = st.make_stimulus([st.Segment(mode, 15, lead=REPEAT // 2 + 20)], seed=104, tau=tau, ppm=ppm,
                                    carrier_hz=40.0, snr_db=28)
        acc, symbol_init = lock(stimulus, mode, 0, step=step, offset=-REPEAT)
        config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init, step_init=step,
                             timing_kp=0, timing_ki=0)
        case = Case("pn945", "", stimulus.i, stimulus.q, configure(0, config))
        run_model(case)
        sent = sent_frames(case.result)
        if not sent:
            raise RuntimeError("pn945: no frame sent")

        # Place a pair of strobes on consecutive samples while the sent frame's start is read
        rows = case.result.symbols[case.result.symbols["frame"] == sent[0].index]
        end = int(rows["trigger"][H + 599])
        pairs = consecutive_strobes(acc, step, len(stimulus.i))
        inside = pairs[(pairs > rows["trigger"][0] + 200) & (pairs < end - 200)]
        if len(inside):
            break
    else:
        raise RuntimeError("pn945: no consecutive strobes while the sent frame is read")

    # Check that the check frame moved the frame onto the header
    checks = check_frames(case.result)
    tracked = [f for f in case.result.frames if f.peak_relative is not None]
    headers = np.array([h.time for h in stimulus.headers])
    errors = [f.nref - 2 + f.muref / 65536 - headers[np.argmin(np.abs(headers - f.nref))] for f in tracked]
    if len(checks) != 1 or not checks[0].moved or abs(errors[0] + REPEAT) > 2 \
            or any(abs(e) > 2 for e in errors[1:]) or sent[0].index <= checks[0].index:
        raise RuntimeError(f"pn945: check frames {[f.index for f in checks]}, frame start errors {errors}")
    check = checks[0]
    case.summary = (f"PN945 tracking from a lock loaded 1,022 samples early, with the interval step held at "
                    f"0x8002 (timing gains 0); the first tracked window matches the header's first 434 chips in "
                    f"its second half, frame {check.index} is the repeat check frame, which finds the header in "
                    f"its window after and moves the frame 511 symbols on, and tracking starts again there; the "
                    f"status is also read in the check frame; frame {sent[0].index} is the first sent, once "
                    f"{cm.SETTLED_HEADERS} headers in a row lie within a quarter sample of their frame starts, and "
                    f"strobes fall on consecutive samples while it is read, until its header and 600 body symbols "
                    f"have left")
    trim_after(case, end)
    case.transmitted = transmitted(stimulus)
    case.checks = [check.nref + 100]
    case.facts.update(consecutive_strobe=int(inside[0]), check_frame=check.index, tau=tau)
    return case


def ppm():
    mode = 0
    stimulus = st.make_stimulus([st.Segment(mode, 8, lead=20)], seed=105, tau=0.8, ppm=-100.0, carrier_hz=200.0,
                                snr_db=25)
    acc, symbol_init = lock(stimulus, mode, 0, offset=0.3)
    config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    case = Case("ppm", "", stimulus.i, stimulus.q, configure(0, config))
    case.transmitted = transmitted(stimulus)
    run_model(case)

    # End once the origin has climbed from below zero, where its upper bits are all ones
    climbs = [f for f in case.result.frames
              if f.origin is not None and f.origin < 0 and f.next_origin is not None and f.next_origin > f.origin]
    if not climbs:
        raise RuntimeError("ppm: the origin never climbs from below zero")
    climb = climbs[0]
    trim_after(case, climb.window_end + 2)
    tracked = [f for f in case.result.frames if f.peak_relative is not None]
    estimates = [f.index for f in tracked if f.estimate_frame]
    case.summary = (f"PN420 at -100 ppm sample clock offset from a tracking lock loaded 0.3 sample off the header; "
                    f"the first header peaks {cm.PEAK_HOME - tracked[0].peak_relative} positions below the "
                    f"window's centre, so the carrier estimates wait for frames {estimates[0]} and {estimates[1]}; "
                    f"the window origin "
                    f"falls to {min(f.origin for f in tracked)} and climbs back to {climb.next_origin} at the header "
                    f"of frame {climb.index}, and the case ends after that header's window; no frame leaves, "
                    f"because the timing is still pulling in")
    case.facts["climb_frame"] = climb.index
    return case


def fine():
    mode = 0
    position = 40
    stimulus = st.make_stimulus([st.Segment(mode, 24, lead=20)], seed=111, tau=0.5, carrier_hz=-40.0, snr_db=25)
    acc, symbol_init = lock(stimulus, mode, 0, offset=cm.PEAK_HOME + 0.5 - position)
    config = base_config(mode, cm.FINE, acc_init=acc, symbol_init=symbol_init)
    frames = cm.fine_frames(LANES)
    case = Case("fine", f"PN420 fine search from a loaded alignment with the header at position {position}, "
                f"through the windows and averaging of all {frames} fine frames and the scan, until the strobe "
                "that ends the last fine frame has entered tracking; the status is also read after the scan; "
                "no symbols leave",
                stimulus.i, stimulus.q, configure(0, config))
    run_model(case)

    # Read the status after the scan and once tracking has begun
    last = next(f for f in case.result.frames if f.fine_frame == frames)
    if last.fine_peak != position:
        raise RuntimeError(f"fine: fine peak at {last.fine_peak}, header at {position}")
    entry = last.nref + 2 * cm.frame_length(mode)
    trim_after(case, entry + 20)
    case.checks = [last.window_end + 1]
    run_model(case)
    if case.status[-1][1][0] & 3 != cm.TRACKING:
        raise RuntimeError("fine: tracking has not begun by the last status check")
    case.facts.update(scan_check=last.window_end + 1, entry=entry)
    return case


def mode_change():
    lead = 20
    segments = [st.Segment(2, 14, lead=lead), st.Segment(0, 19, lead=lead), st.Segment(2, 4, lead=lead)]

    # Move the header from tau 0.9 until a PN945 lock puts acc 0xA00040 at frame 3
    # The first status check reads frame 3's TIMING_ERROR before frame 4's
    # header is taken.
    floor_frame = 3

    def make(tau):
        return st.make_stimulus(segments, seed=106, tau=tau, carrier_hz=80.0, snr_db=28)
    stimulus, acc_init, symbol_init, tau = floor_lock(make, 0.9, 2, floor_frame)
    acc, _ = lock(stimulus, 2, 0)
    first = base_config(2, cm.TRACKING, acc_init=acc_init, symbol_init=symbol_init)
    case = Case("mode_change", "", stimulus.i, stimulus.q, configure(0, first))
    case.transmitted = transmitted(stimulus)

    # Apply PN420 mid-header of the frame in which the first sent frame leaves
    run_model(case)
    leaving = sent_frames(case.result)[0].index + 1
    switch_420 = case.result.frames[leaving].nref + 1000

    # Lock each restart to the stream once the model shows its sample
    # The PN420 lock is half a symbol off the other way from reset_core's, so
    # that its first header peaks on the central lane above the centre. A lock
    # a symbol or more off would delay the estimates past the PN945 apply.
    # The PN945 lock lies on the header's repeat, 1,022 samples late, and is
    # applied mid-body of the frame in which the first PN420 frame leaves.
    switch_945 = None
    for mode, offset in ((0, -1.0), (2, REPEAT)):
        if mode == 2:
            pn420 = [f for f in sent_frames(case.result) if f.mode == 0]
            switch_945 = case.result.frames[pn420[0].index + 1].nref + 5000
        switch = switch_420 if mode == 0 else switch_945
        case.events += configure(switch, base_config(mode, cm.TRACKING))
        case.events.sort(key=lambda e: e[0])
        run_model(case)
        restart = [f for f in case.result.frames if f.cut][-1]
        acc, symbol_init = lock(stimulus, mode, restart.nref + 1, offset=offset)
        config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
        case.events = [e for e in case.events if e[0] != switch] + configure(switch, config)
        case.events.sort(key=lambda e: e[0])
        run_model(case)

    # Check both runs' frames sent and where the PN420 estimate took its half sums
    if [f.mode for f in sent_frames(case.result)][:2] != [2, 0]:
        raise RuntimeError("mode_change: one PN945 and one PN420 frame should be sent")
    estimate = next(f for f in case.result.frames if f.mode == 0 and f.estimated)
    if not estimate.run_first or estimate.peak_relative != cm.PEAK_HOME + 1:
        raise RuntimeError(f"mode_change: the PN420 estimate runs in frame {estimate.index} at rp "
                           f"{estimate.peak_relative}")

    # Zero the header that the repeat check frame weighs, so the check keeps the tracked repeat
    # The decision then rests on the tracked pair power that the frame before
    # it remembered. The case ends after the next header's window, which a
    # move would have left out, and in which the estimate runs on the kept
    # peak.
    check = next(f for f in check_frames(case.result) if f.mode == 2 and f.index > estimate.index)
    first = header_start(stimulus, check.nref - REPEAT)
    H = cm.header_length(2)
    case.samples_i[first:first + 2 * H] = 0
    case.samples_q[first:first + 2 * H] = 0
    run_model(case)
    check = next(f for f in check_frames(case.result) if f.mode == 2 and f.index > estimate.index)
    weighed = case.result.frames[check.index - 1]
    following = case.result.frames[check.index + 1]
    if check.moved or weighed.balance != -1 or len(sent_frames(case.result)) != 2 or not following.estimate_frame:
        raise RuntimeError(f"mode_change: check frame {check.index} moved {check.moved}, balance "
                           f"{weighed.balance}, estimate in the next frame {following.estimate_frame}")
    trim_after(case, following.window_end + 2)
    case.checks = [case.result.frames[floor_frame + 1].nref + 999, switch_420 - 1, switch_945 - 1]
    run_model(case)
    floor = next(f for f in case.result.frames if case.frame_acc[f.nref] == FLOOR_ACC)
    if floor.index != floor_frame or not floor.found or floor.muref != 0xBFFF \
            or case.status[0][1][3] != floor.timing_error_clamped & cm.MASK32:
        raise RuntimeError("mode_change: the first status check does not read the frame at acc 0xA00040")
    case.summary = (f"PN945 tracking from a lock loaded {lock_offset(acc_init, lock(stimulus, 2, 0)[0])}, so that "
                    f"the strobe that starts frame {floor_frame} sees acc 0xA00040 (mu 0xBFFF by the floor, 0xC000 "
                    f"by rounding) and the first status check reads that frame's TIMING_ERROR, then PN420 applied "
                    f"mid-header and PN945 applied mid-body, both with a restart into tracking; the frame being "
                    f"read finishes, no partial frame, the PN420 frame leaves F + 32 symbols late; the PN420 lock "
                    f"is half a symbol off, so that its first header peaks one position above the window's centre "
                    f"and the carrier estimate takes the half sums of that lane, not the centre lane's; the PN945 "
                    f"lock lies on the header's repeat, 1,022 samples late, so its first header is taken for the "
                    f"repeat and the next frame is a repeat check frame, in which the header 1,022 samples before "
                    f"is zeroed, so the check keeps the tracked peak and the next header's estimate runs on it; the "
                    f"case ends after that header's window; the status is also read before each apply")
    case.facts.update(switches=(switch_420, switch_945), check_frame=check.index, fade=(first, first + 2 * H),
                      tau=tau, floor_sample=floor.nref)
    return case


def power_full():
    mode = 0
    frame = 2 * cm.frame_length(mode)
    stimulus = st.make_stimulus([st.Segment(mode, 2, lead=100)], seed=107, tau=0.0, snr_db=28)
    config = base_config(mode, cm.COARSE)
    events = [(0, cm.EV_PACING, 6)] + configure(0, config)
    events += [(frame, cm.EV_MARK, 1), (2 * frame, cm.EV_MARK, 2)]
    case = Case("power_full", "Coarse sweep in PN420 at the full sample rate for two frames, the second "
                "between the marks (full-load power window); no symbols leave", stimulus.i, stimulus.q, events)
    trim_after(case, 2 * frame + 100)
    return case


def power_idle():
    config = base_config(0, cm.COARSE)
    stimulus = st.make_stimulus([st.Segment(0, 0, lead=16)], seed=108)
    events = configure(0, config)
    events += [(0, cm.EV_MARK, 1), (0, cm.EV_IDLE, 2 * cm.frame_length(0) * 6), (0, cm.EV_MARK, 2)]
    return Case("power_idle", "Input valid held low for one PN420 frame time between the marks after the "
                "configuration (idle power window), then a few samples; no symbols leave",
                stimulus.i, stimulus.q, events)


def stimulus_hz(full_rate_hz):
    """Carrier offset of the stimulus for an offset given at one sample every 6 cycles."""
    return full_rate_hz * st.SAMPLE_RATE / FULL_RATE


def header_start(stimulus, sample, shift=0):
    """First sample of the header nearest to the sample, in a stream that starts at the shift."""
    times = np.array([h.time for h in stimulus.headers]) + shift
    return int(math.floor(times[np.argmin(np.abs(times - sample))]))


RELOCK_OFFSET = 6.0
RELOCK_CARRIER = 4000.0
RELOCK_KP, RELOCK_KI = 8, 1


def reset_core():
    mode = 0
    H = cm.header_length(mode)
    before = st.make_stimulus([st.Segment(mode, 12, lead=20)], seed=109, tau=0.9, carrier_hz=50.0, snr_db=28)
    acc, symbol_init = lock(before, mode, 0)
    config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    probe = Case("reset_core", "", before.i, before.q, configure(0, config))
    run_model(probe)
    leaving = sent_frames(probe.result)[0].index

    # Reset in the header of the frame in which the first sent frame leaves, then lock to a new stream
    # The new lock is three symbols off and the carrier 4 kHz, so the first
    # headers peak on lanes 6 and 7, which a centred peak never uses, the
    # carrier estimate waits for a central peak lane, and the frames before
    # it must not leave. The lower timing gains let the window origin walk
    # the peak in while every header is found; at the recommended gains the
    # timing loop overshoots and the headers after the fourth are missed.
    reset_at = int(round(before.headers[leaving + 1].time)) + 600
    after = st.make_stimulus([st.Segment(mode, 10, lead=20)], seed=112, tau=1.3,
                             carrier_hz=stimulus_hz(RELOCK_CARRIER), snr_db=28)
    acc, symbol_init = lock(after, mode, 0, offset=RELOCK_OFFSET)
    relock = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init, timing_kp=RELOCK_KP,
                         timing_ki=RELOCK_KI)
    samples_i = np.concatenate([before.i[:reset_at], after.i])
    samples_q = np.concatenate([before.q[:reset_at], after.q])
    events = configure(0, config)
    events += write_events(reset_at, {a: relock.registers()[a] for a in (cm.STEP_INIT, cm.SYMBOL_INIT,
                                                                         cm.TIMING_GAINS)})
    events += [(reset_at, cm.EV_CORE_RESET, 20), (reset_at, cm.EV_APPLY, 1)]
    case = Case("reset_core", "", samples_i, samples_q, events)
    case.transmitted = transmitted(before, end=reset_at) + transmitted(after, shift=reset_at)
    run_model(case)

    # Zero the header two frames after the second estimate's
    # With its next header missed, the frame after the second estimate's keeps
    # slope 0, not the slope formed before the estimates at the old frequency
    # word. The timing is still pulling in, so no frame of the new stream is
    # sent.
    run = [f for f in case.result.frames if f.era == 1 and f.peak_relative is not None]
    estimates = [f for f in run if f.estimate_frame]
    if len(estimates) < 2 or run.index(estimates[0]) < 3:
        raise RuntimeError(f"reset_core: the estimates run in tracked frames "
                           f"{[run.index(f) + 1 for f in estimates]}, not the fourth or later")
    first = header_start(after, case.result.frames[estimates[1].index + 2].nref, reset_at)
    case.samples_i[first:first + 2 * H] = 0
    case.samples_q[first:first + 2 * H] = 0
    run_model(case)
    frames = case.result.frames
    run = [f for f in frames if f.era == 1 and f.peak_relative is not None]
    estimates = [f for f in run if f.estimate_frame]
    estimate = estimates[1]
    formed = [f.slope for f in run if f.index < estimates[0].index and f.slope is not None and not f.slope_held]
    sent = [f for f in sent_frames(case.result) if f.era == 1]
    following = frames[estimate.index + 1]
    if not formed or abs(formed[-1]) < 2048 or sent \
            or following.slope != 0 or not following.slope_held or frames[estimate.index + 2].found:
        raise RuntimeError(f"reset_core: slopes before the estimate {formed}, frames sent "
                           f"{[f.index for f in sent]}, frame {following.index} slope {following.slope}")
    trim_after(case, frames[estimate.index + 2].window_end + 2)
    below = [cm.PEAK_HOME - f.peak_relative for f in run[:2]]
    case.summary = (f"PN420 tracking, a core reset alone in the header of frame {leaving + 1} while frame "
                    f"{leaving} leaves, then an apply right after the reset ends with a lock loaded three symbols "
                    f"off for a new stream with a 4 kHz carrier offset (1.68 turns a frame) and timing gains kp "
                    f"{RELOCK_KP} and ki {RELOCK_KI}, so that its first headers peak {below[0]} and {below[1]} "
                    f"positions below the window's centre and the carrier estimates wait for tracked frames "
                    f"{run.index(estimates[0]) + 1} and {run.index(estimate) + 1}, whose peak lanes are central; "
                    f"the header two frames after the second estimate's is zeroed, so the frame after that "
                    f"estimate keeps body slope 0 and not the slope {formed[-1]} formed before the estimates; no "
                    f"frame of the new stream leaves, because its timing is still pulling in; the case ends after the "
                    f"zeroed header's window; the "
                    f"status is also read before the reset and after the second header of the new stream, "
                    f"whose power and phase come from lane 7")
    case.facts.update(reset=reset_at, estimate_frames=(run.index(estimates[0]) + 1, run.index(estimate) + 1),
                      old_slope=formed[-1],
                      fade=(first, first + 2 * H))
    case.checks = [reset_at - 1, run[1].window_end + 1]
    return case


def reset_ring():
    mode = 0
    stimulus = st.make_stimulus([st.Segment(mode, 12, lead=20)], seed=110, tau=1.6, carrier_hz=-70.0, snr_db=28)
    acc, symbol_init = lock(stimulus, mode, 0)
    config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    probe = Case("reset_ring", "", stimulus.i, stimulus.q, configure(0, config))
    run_model(probe)
    sent = sent_frames(probe.result)[0].index

    # Reset the ring while the first sent frame leaves
    reset_at = int(round(stimulus.headers[sent + 1].time)) + 3000
    events = configure(0, config) + [(reset_at, cm.EV_RING_RESET, 5)]
    events += write_events(reset_at, {cm.LOSS_LIMIT: 6})
    case = Case("reset_ring", f"PN420 tracking, a ring reset alone while frame {sent} leaves, then a ring write "
                "right after the reset ends; the east port is unaffected until 600 symbols after the reset",
                stimulus.i, stimulus.q, events)
    case.transmitted = transmitted(stimulus)
    run_model(case)
    trim_after(case, reset_at + 1200)
    case.facts["reset"] = reset_at
    return case


FADE_KI = 4


def carrier_fade(faded=11):
    mode = 0
    H = cm.header_length(mode)
    turns = CARRIER_TURNS
    frame = 2 * cm.frame_length(mode)
    carrier_hz = turns * st.SAMPLE_RATE / frame
    stimulus = st.make_stimulus([st.Segment(mode, faded + 3, lead=20)], seed=113, tau=0.5, carrier_hz=carrier_hz,
                                snr_db=28)
    # Load the lock 0.15 sample off, within the quarter sample that lets the
    # first ten headers settle the timing
    acc, symbol_init = lock(stimulus, mode, 0, offset=0.15)

    # Zero the samples of one header
    first = int(math.floor(stimulus.headers[faded].time))
    samples_i, samples_q = stimulus.i.copy(), stimulus.q.copy()
    samples_i[first:first + 2 * H] = 0
    samples_q[first:first + 2 * H] = 0

    # Slow the carrier integrator, so that the slope is still large when the timing lets frames leave
    # At the reset ki of 32 the body slope is below 500 from frame 8 on, and a
    # held slope that small turns the body by less than half a step of the
    # derotator's phase table.
    config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init, carrier_ki=FADE_KI)
    threshold = config.track_threshold
    case = Case("carrier_fade", f"PN420 tracking from a lock loaded 0.15 sample off the header with freq_init "
                f"0, carrier gain ki {FADE_KI} and a carrier offset of "
                f"{turns} turns a frame ({turns * FULL_RATE / frame / 1e3:.2f} kHz at one sample every 6 cycles), "
                f"which the header-to-header difference alone would take for {turns - 1:.2f} turns, so the "
                f"carrier estimates of the first two tracked headers set the frequency word; the header of frame "
                f"{faded} is zeroed, so that header alone is missed at the reset track_threshold, frame "
                f"{faded - 1} is sent whole with the body slope of frame {faded - 2}, frame {faded} is not sent "
                f"and leaves the window and the frequency word alone, and frame {faded + 1} is sent, until its header "
                f"and 600 body symbols have left",
                samples_i, samples_q, configure(0, config))
    case.transmitted = transmitted(stimulus)
    run_model(case)
    found = [f.found for f in case.result.frames[1:faded + 3]]
    if found != [True] * (faded - 1) + [False] + [True] * 2:
        raise RuntimeError(f"carrier_fade: headers found {found}")
    sent = [f.index for f in case.result.frames if f.sent]
    if faded - 1 not in sent or faded in sent or faded + 1 not in sent:
        raise RuntimeError(f"carrier_fade: frames sent {sent}")
    # A held slope of 2048 turns the body by two steps of the derotator's phase table
    held = case.result.frames[faded - 1]
    if abs(held.slope) < 2048:
        raise RuntimeError(f"carrier_fade: frame {faded - 1} keeps the slope {held.slope}")
    sent = case.result.frames[faded + 1]
    rows = case.result.symbols[case.result.symbols["frame"] == sent.index]
    trim_after(case, int(rows["trigger"][H + 599]))
    case.facts.update(faded=faded, fade=(first, first + 2 * H), threshold=threshold, held_slope=held.slope,
                      stimulus=stimulus,
                      carrier_word=carrier_hz / st.SAMPLE_RATE * 2 ** 32)
    return case


PULL_IN_PPM = 60.0
PULL_IN_CARRIER = -3000.0
PULL_IN_FRAME = 3


def pull_in():
    mode = 0
    H = cm.header_length(mode)
    F = cm.frame_length(mode)
    stimulus = st.make_stimulus([st.Segment(mode, PULL_IN_FRAME + 2)], seed=121, tau=1.5, ppm=PULL_IN_PPM,
                                carrier_hz=stimulus_hz(PULL_IN_CARRIER), snr_db=25, rms=700.0)

    # Restart into tracking on the first header, STEP_INIT 0x40008000
    acc, symbol_init = lock(stimulus, mode, 0)
    if acc != 0x4000:
        raise RuntimeError(f"pull_in: the lock on the header loads acc_init {acc:#x}")
    config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    case = Case("pull_in", "", stimulus.i, stimulus.q, configure(0, config))
    case.transmitted = transmitted(stimulus)
    run_model(case)

    # End once the header and 600 body symbols of the chosen frame would have left
    # The end follows from the stream alone, so that a send rule that holds the
    # frame back shortens nothing.
    last = stimulus.headers[PULL_IN_FRAME].symbol + H + 599
    trim_after(case, int(math.ceil(stimulus.symbol_time(last + F + 32))) + 2)
    case.summary = (f"PN420 QPSK at {PULL_IN_PPM:+.0f} ppm and {PULL_IN_CARRIER / 1e3:+.0f} kHz (rms 700, 25 dB), "
                    f"restarted into tracking on the first header (STEP_INIT 0x40008000), until the header and 600 "
                    f"body symbols of frame {PULL_IN_FRAME}, the first after the second estimate's, would have left; "
                    f"a frame sent while the timing loop pulls in fails the sent-frame check")
    return case


def ring():
    empty = np.zeros(0, dtype=np.int64)
    return Case("ring", "Ring protocol and register map, checked by the testbench alone; no samples",
                empty, empty, [])


def reset_pulse():
    empty = np.zeros(0, dtype=np.int64)
    return Case("reset_pulse", "Core resets of one and two clk cycles at several phases against a STATUS read in "
                "every ring cycle, and applies met by one-cycle resets, checked by the testbench alone; no samples",
                empty, empty, [])


BUILDERS = [workload, pn595, pn945, ppm, fine, mode_change, power_full, power_idle, reset_core, reset_ring,
            carrier_fade, ring, pull_in, reset_pulse]


# Long cases, run outside the sign-off bench

LONG_SUMMARIES = {
    "long_acquire_0": "PN420 acquisition from the coarse sweep with the first header at sample 0.3, through the "
                      "fine search into tracking, until two frames are sent",
    "long_acquire_3000": "PN420 acquisition as above with the first header at sample 3000.4",
    "long_acquire_8300": "PN420 acquisition as above with the first header at sample 8300.6",
    "long_acquire_pn945": "PN945 acquisition as above with the first header at sample 9400.2",
    "long_acquire_pn595": "PN595 acquisition as above with the first header at sample 8600.7, a position that "
                          "only the last window of sweep frame 61 of 68 tests",
    "long_ppm": "60 PN420 frames at +100 ppm from a tracking lock loaded 0.3 sample off the header, every "
                f"frame sent from the first whose header ends a row of {cm.SETTLED_HEADERS} found headers within "
                "a quarter sample",
    "long_reset_move": "PN420 tracking, a core reset alone in the header of frame 3, then the stream goes on with "
                       "its headers 100 samples later and no apply, so the core acquires on its reset values from "
                       "the coarse sweep and finds the moved header in one sweep, until two frames after the reset "
                       "are sent",
    "long_range_pn420_fast": "PN420 acquisition from the coarse sweep at +100 ppm and +800 Hz, the sample clock "
                             "edge of the acquisition range, until two frames are sent after the timing loop has "
                             "pulled the frame start within a sample of the header",
    "long_range_pn420_slow": "PN420 acquisition as above at -100 ppm and -800 Hz",
    "long_range_pn420_high": "PN420 acquisition as above at +5 ppm and +10 kHz, the carrier edge near 0 ppm, which "
                             "the carrier estimate must reach",
    "long_range_pn420_low": "PN420 acquisition as above at -5 ppm and -10 kHz",
    "long_range_pn595_fast": "PN595 acquisition as above at +100 ppm and +800 Hz",
    "long_range_pn595_slow": "PN595 acquisition as above at -90 ppm and -800 Hz",
    "long_range_pn945_fast": "PN945 acquisition as above at +80 ppm and +800 Hz",
    "long_range_pn945_slow": "PN945 acquisition as above at -80 ppm and -800 Hz",
    "long_range_pn945_high": "PN945 acquisition as above at +5 ppm and +6 kHz",
    "long_range_pn945_low": "PN945 acquisition as above at -5 ppm and -6 kHz",
    "long_range_pn945_passed": "PN945 acquisition as above at +80 ppm with the header at sample 9400.2, near the "
                               "end of a sweep window, so the sweep passes over it and takes the repeat of the "
                               "header's first 434 chips 511 chips late; the first tracked header's halves show "
                               "the repeat, and the repeat check frame finds the header 1,022 samples before it "
                               "and moves the frame there; no frame is sent before the move",
    "long_range_pn945_pass40": "PN945 acquisition as above at +40 ppm with the header at sample 9430.3, in the "
                               "sweep's pass-over band at that offset, where the sweep takes the position 511 "
                               "chips before the header, whose window's second half matches the header's first "
                               "434 chips; the repeat check frame finds the header 1,022 samples after it and moves "
                               "the frame there",
    "long_range_pn420_corner": "PN420 acquisition as above at -100 ppm and +4 kHz, a corner of the acquisition "
                               "box, where the carrier estimate waits for a central peak lane during the pull-in "
                               "and no frame before it is sent",
    "long_range_pn595_corner": "PN595 acquisition as above at +100 ppm and -7 kHz, a corner of the acquisition box",
    "long_range_pn945_corner": "PN945 acquisition as above at -80 ppm and +5 kHz, a corner of the acquisition box",
    "long_eco_align": "PN420 acquisition as long_acquire_0 with the first header at sample 5000.5 and acc_init "
                      "chosen so that the strobe at the alignment sample sees acc 0xC00000, where mu is exactly "
                      "0x8000 and that strobe becomes symbol 0",
    "long_pull_in": "PN420 acquisition from the coarse sweep at +20 ppm and +2 kHz (rms 700, 25 dB) with every "
                    "register at its reset value and the stream fed from inside a frame, until the last whole sent "
                    "frame of 86; a frame sent while the timing loop pulls in fails the sent-frame check",
    "long_corner_instants": "PN420 acquisition from the coarse sweep on reset values (CONTROL 0x10 alone) at +100 "
                            "ppm and +4 kHz, a corner of the acquisition box, with the stream fed from inside a "
                            "frame and the first header at sample 268.37, until the last whole sent frame of 122; "
                            "every sent body symbol must lie within 0.25 sample of its transmitted instant",
    "long_corner_instants_pn945": "PN945 acquisition as long_corner_instants (CONTROL 0x12 alone) at +80 ppm and "
                                  "+5 kHz with the first header at sample 1900.4, until the last whole sent frame "
                                  "of 158",
    "long_fade_settled": "PN595 tracking at +100 ppm from a lock loaded 0.3 sample off the header, with frames 42 "
                         "to 44 faded by 8 dB once the timing has settled and the stream's timing moved 0.4 sample "
                         "later at the end of the fade, just before header 45; header 45, the first found after the "
                         "fade, lies beyond the quarter sample and unsettles the run, and frames leave again only "
                         "after ten more headers within it",
    "long_fade_corner": "PN420 tracking at -100 ppm and -4 kHz, a corner of the acquisition box, from a lock loaded "
                        "on the first header at the stream's own rate with the input idle (CONTROL 0x18, STEP_INIT "
                        "step 0x8003 and SYMBOL_INIT from the lock, FREQ_INIT 0xFFF2E48F, every other register at "
                        "its reset value), with the headers of frames 16 to 18 faded by 8 dB once the timing has "
                        "settled; the step coasts on the timing integrator through the misses, frame 19, the first "
                        "found after the fade, is sent, and the case ends with frame 20; every sent body symbol must "
                        "lie within 0.25 sample of its transmitted instant",
    "long_fade_corner_pn945": "PN945 tracking as long_fade_corner at +80 ppm and +5 kHz (step 0x7FFD, FREQ_INIT "
                              "0x0010624E), with the headers of frames 16 to 18 and 22 to 23 zeroed once the timing "
                              "has settled; frames 19 and 24, each the first found after a fade, are sent, and the "
                              "case ends with frame 25",
    "long_fade_alternate_pn595": "PN595 tracking as long_fade_corner at +100 ppm and -7 kHz (step 0x7FFD, FREQ_INIT "
                                 "0xFFE90FF9), with the headers of frames 16, 18, 20, 22 and 24 faded by 8 dB once "
                                 "the timing has settled; the step coasts through each miss, every found frame from "
                                 "13, the first sent, is sent, and no two found headers pair from header 15 to 25, so "
                                 "frames 15 to 23 keep the body slope formed between headers 14 and 15 and the "
                                 "frequency word of header 15; the case ends with frame 26",
}


def r1_case(ppm_offset, frames=60, name="r1", **changes):
    stimulus = st.make_stimulus([st.Segment(0, frames, lead=100)], seed=21, tau=0.3, ppm=ppm_offset, snr_db=25,
                                carrier_hz=100.0)
    acc, symbol_init = lock(stimulus, 0, 0, offset=-0.3)
    config = base_config(0, cm.TRACKING, acc_init=acc, symbol_init=symbol_init, **changes)
    case = Case(name, LONG_SUMMARIES.get(name, ""), stimulus.i, stimulus.q, configure(0, config))
    case.transmitted = transmitted(stimulus)
    case.facts["headers"] = np.array([h.time for h in stimulus.headers])
    return case


def acquisition_case(name, mode, header_sample, lanes=LANES):
    _, sweep_frames, _ = cm.sweep_plan(mode, lanes)
    frames = sweep_frames + cm.fine_frames(lanes) + 22
    lead = int(header_sample // 2)
    tau = header_sample - 2 * lead
    stimulus = st.make_stimulus([st.Segment(mode, frames, lead=lead)], seed=31 + lead, tau=tau, snr_db=25,
                                carrier_hz=150.0)
    config = base_config(mode, cm.COARSE)
    case = Case(name, LONG_SUMMARIES[name], stimulus.i, stimulus.q, configure(0, config))
    case.transmitted = transmitted(stimulus)
    case.facts["header"] = header_sample
    case.facts["sweep_frames"] = sweep_frames
    run_model(case)
    end_with_frame(case, 2)

    # Read the status after each sweep and after the fine search's scan
    case.checks = [s.done_sample + 1 for s in case.result.sweeps if s.best_power is not None]
    case.checks += [f.window_end + 1 for f in case.result.frames if f.fine_peak is not None]
    return case


def long_acquire_0():
    return acquisition_case("long_acquire_0", 0, 0.3)


def long_acquire_3000():
    return acquisition_case("long_acquire_3000", 0, 3000.4)


def long_acquire_8300():
    return acquisition_case("long_acquire_8300", 0, 8300.6)


def long_acquire_pn945():
    return acquisition_case("long_acquire_pn945", 2, 9400.2)


def long_acquire_pn595():
    return acquisition_case("long_acquire_pn595", 1, 8600.7)


TIMING_STEP = 0.4


def long_fade_settled():
    mode = 1

    def render(tau):
        return st.make_stimulus([st.Segment(mode, 70, lead=100)], seed=41, tau=tau, ppm=100.0, snr_db=25,
                                carrier_hz=stimulus_hz(800.0))

    # Move the stream's timing 0.4 sample later just before header 45
    # Both renderings hold the same symbols and carrier, so the splice moves
    # the symbol instants alone, inside the body of frame 44, whose header is
    # faded and which is therefore never sent.
    before = render(0.3)
    after = render(0.3 + TIMING_STEP)
    splice = int(before.headers[45].time) - 40
    count = min(len(before.i), len(after.i))
    samples_i = np.concatenate([before.i[:splice], after.i[splice:count]])
    samples_q = np.concatenate([before.q[:splice], after.q[splice:count]])

    # Fade frames 42 to 44 by 8 dB once the timing has settled
    start = int(before.headers[42].time) - 40
    rng = np.random.default_rng(7)
    sigma = 520 * 10 ** (-25 / 20)
    for part in (samples_i, samples_q):
        noise = rng.standard_normal(splice - start) * sigma
        part[start:splice] = np.round(part[start:splice] * 0.4 + noise).astype(np.int64)
    acc, symbol_init = lock(before, mode, 0, offset=-0.3)
    config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    case = Case("long_fade_settled", LONG_SUMMARIES["long_fade_settled"], samples_i, samples_q,
                configure(0, config))
    case.transmitted = transmitted(before, end=splice) + [f for f in transmitted(after) if f[0] >= splice]
    run_model(case)

    # Check that header 45 unsettles the run and that frames leave again from the tenth header within the
    # quarter sample after the last one beyond it
    frames = case.result.frames
    missed = [f.index for f in frames if f.tracked and not f.found]
    sent = [f.index for f in sent_frames(case.result)]
    far = [f.index for f in frames[45:] if f.found and abs(f.timing_error_clamped) >= cm.SETTLED_ERROR]
    close = [f.index for f in frames[45:] if f.found and abs(f.timing_error_clamped) < cm.SETTLED_ERROR
             and f.index > far[-1]] if far else []
    resent = [k for k in sent if k >= 45]
    if missed != [42, 43, 44] or not frames[41].settled or 41 not in sent or not far or far[0] != 45 \
            or len(close) < 10 or len(resent) < 2 or resent[0] != close[9]:
        raise RuntimeError(f"long_fade_settled: headers {missed} missed, headers {far} beyond the quarter sample, "
                           f"sent {sent}")
    end_with_frame(case, len(sent) - 1)
    case.facts.update(splice=splice, unsettled=far[-1], resent=resent[0],
                      error=frames[45].timing_error_clamped)
    return case


def long_ppm():
    case = r1_case(100, name="long_ppm")
    run_model(case)
    end_with_frame(case, len(sent_frames(case.result)) - 1)
    return case


def long_reset_move(moved=100):
    mode = 0
    before = st.make_stimulus([st.Segment(mode, 4, lead=20)], seed=115, tau=0.4, carrier_hz=70.0, snr_db=25)
    acc, symbol_init = lock(before, mode, 0)
    config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)

    # Reset in the header of frame 3, then move the next header by 100 samples
    reset_at = int(round(before.headers[3].time)) + 600
    header_after = before.headers[3].time + 2 * cm.frame_length(mode) - reset_at + moved
    lead = int(header_after // 2)
    _, sweep_frames, _ = cm.sweep_plan(mode, LANES)
    frames = sweep_frames + cm.fine_frames(LANES) + 22
    after = st.make_stimulus([st.Segment(mode, frames, lead=lead)], seed=116, tau=header_after - 2 * lead,
                             carrier_hz=70.0, snr_db=25)
    samples_i = np.concatenate([before.i[:reset_at], after.i])
    samples_q = np.concatenate([before.q[:reset_at], after.q])
    events = configure(0, config) + [(reset_at, cm.EV_CORE_RESET, 20)]
    case = Case("long_reset_move", LONG_SUMMARIES["long_reset_move"], samples_i, samples_q, events)
    case.transmitted = transmitted(before, end=reset_at) + transmitted(after, shift=reset_at)
    run_model(case)
    sweeps = [s for s in case.result.sweeps if s.start >= reset_at]
    if not sweeps or not sweeps[0].found:
        raise RuntimeError("long_reset_move: the first sweep after the reset found nothing")
    expected = (reset_at + header_after - sweeps[0].start) % (2 * cm.frame_length(mode))
    if abs(sweeps[0].best_position - expected) > 1:
        raise RuntimeError(f"long_reset_move: coarse position {sweeps[0].best_position}, header at {expected:.1f}")
    end_with_frame(case, sum(1 for f in sent_frames(case.result) if f.era == 0) + 2)
    case.facts.update(reset=reset_at, header_after=header_after)
    case.checks = [reset_at - 1] + [s.done_sample + 1 for s in sweeps if s.best_power is not None]
    case.checks += [f.window_end + 1 for f in case.result.frames if f.fine_peak is not None]
    return case


def long_pull_in():
    mode = 0
    stimulus = st.make_stimulus([st.Segment(mode, 86, lead=1500)], seed=131, tau=0.4, ppm=20.0,
                                carrier_hz=stimulus_hz(2000.0), snr_db=25, rms=700.0)

    # Restart into the coarse sweep on reset values: CONTROL 0x10 alone, applied with the input idle
    config = cm.Config(restart=1)
    case = Case("long_pull_in", LONG_SUMMARIES["long_pull_in"], stimulus.i, stimulus.q,
                configure(0, config, only=[cm.CONTROL]))
    case.transmitted = transmitted(stimulus)
    run_model(case)
    end_with_frame(case, len(sent_frames(case.result)) - 1)
    return case


def corner_case(name, mode, header_sample, ppm, carrier, seed, frames):
    """Acquisition on reset values at a corner of the acquisition box, until the last whole sent frame."""
    lead = int(header_sample // 2)
    stimulus = st.make_stimulus([st.Segment(mode, frames, lead=lead)], seed=seed, tau=header_sample - 2 * lead,
                                ppm=ppm, snr_db=25, carrier_hz=stimulus_hz(carrier))
    config = cm.Config(pn_mode=mode, restart=1)
    case = Case(name, LONG_SUMMARIES[name], stimulus.i, stimulus.q, configure(0, config, only=[cm.CONTROL]))
    case.transmitted = transmitted(stimulus)
    run_model(case)
    sent = sent_frames(case.result)
    if len(sent) < 3:
        raise RuntimeError(f"{name}: {len(sent)} frames sent")

    # Keep the first sent frame's timing, then end with the last whole frame
    start, mean, worst = body_timing(case, sent[0])
    end_with_frame(case, len(sent) - 1)
    if len(case.samples_i) > BENCH_SAMPLES or len(case.result.symbols) > BENCH_SYMBOLS:
        raise RuntimeError(f"{name}: {len(case.samples_i)} samples and {len(case.result.symbols)} symbols")
    case.checks = [s.done_sample + 1 for s in case.result.sweeps if s.best_power is not None]
    case.checks += [f.window_end + 1 for f in case.result.frames if f.fine_peak is not None]
    case.checks += [f.nref + 100 for f in check_frames(case.result)]
    case.facts.update(first_sent=sent[0].index, sent=len(sent) - 1, first_start=round(start, 3),
                      first_mean=round(mean, 3), first_worst=round(worst, 3))
    return case


def long_corner_instants():
    return corner_case("long_corner_instants", 0, 268.37, 100, 4000, 81, 122)


def long_corner_instants_pn945():
    return corner_case("long_corner_instants_pn945", 2, 1900.4, 80, 5000, 82, 158)


def long_eco_align():
    mode = 0
    header = 5000.5
    _, sweep_frames, _ = cm.sweep_plan(mode, LANES)
    frames = sweep_frames + cm.fine_frames(LANES) + 22
    lead = int(header // 2)
    stimulus = st.make_stimulus([st.Segment(mode, frames, lead=lead)], seed=41, tau=header - 2 * lead, snr_db=25,
                                carrier_hz=150.0)

    # Find the alignment sample, which acc_init does not move
    # acc is acc_init * 256 on even samples and that plus 0x800000 on odd ones
    # until the first loop word, so the half of acc_init picks 0xC00000.
    case = Case("long_eco_align", LONG_SUMMARIES["long_eco_align"], stimulus.i, stimulus.q,
                configure(0, base_config(mode, cm.COARSE, acc_init=0xC000)))
    case.transmitted = transmitted(stimulus)
    run_model(case)
    align = next(s.align_sample for s in case.result.sweeps if s.align_sample is not None)
    if align % 2:
        case.events = configure(0, base_config(mode, cm.COARSE, acc_init=0x4000))
        run_model(case)
    strobes = case.result.strobe_sample
    at = np.flatnonzero(strobes == align)
    if len(at) != 1 or case.result.strobe_mu[at[0]] != 0x8000 \
            or case.result.strobe_index[at[0]] != 0:
        raise RuntimeError("long_eco_align: the strobe at the alignment sample is not symbol 0 at mu 0x8000")
    end_with_frame(case, 2)
    case.checks = [s.done_sample + 1 for s in case.result.sweeps if s.best_power is not None]
    case.checks += [f.window_end + 1 for f in case.result.frames if f.fine_peak is not None]
    case.facts.update(header=header, align=align)
    return case


BENCH_SAMPLES = 1 << 21
BENCH_SYMBOLS = 1 << 18
SENT_WORD_TURNS = 0.05


def range_case(name, mode, header_sample, ppm, carrier, seed, sent=2, repeat=None):
    """Acquisition from the coarse sweep at a sample clock and a carrier offset (Hz at the full rate).

    repeat is the side ("late" or "early") on which the sweep takes the header's
    repeat, so that one repeat check frame must move the frame; otherwise no
    check frame may move it.
    """
    _, sweep_frames, _ = cm.sweep_plan(mode, LANES)
    frames = sweep_frames + cm.fine_frames(LANES) + 56
    lead = int(header_sample // 2)
    stimulus = st.make_stimulus([st.Segment(mode, frames, lead=lead)], seed=seed, tau=header_sample - 2 * lead,
                                ppm=ppm, snr_db=25, carrier_hz=stimulus_hz(carrier))
    case = Case(name, LONG_SUMMARIES[name], stimulus.i, stimulus.q, configure(0, base_config(mode, cm.COARSE)))
    case.transmitted = transmitted(stimulus)
    run_model(case)

    # Check the repeat check against the side on which the sweep took the repeat
    headers = np.array([h.time for h in stimulus.headers])
    tracked = [f for f in case.result.frames if f.peak_relative is not None]
    errors = [f.nref - 2 + f.muref / 65536 - headers[np.argmin(np.abs(headers - f.nref))] for f in tracked]
    moves = [f for f in check_frames(case.result) if f.moved]
    if repeat is None and moves:
        raise RuntimeError(f"{name}: the repeat check moved frame {moves[0].index}")
    if repeat is not None:
        offset = REPEAT if repeat == "late" else -REPEAT
        before = [e for f, e in zip(tracked, errors) if moves and f.index < moves[0].index]
        if len(moves) != 1 or not before or any(abs(e - offset) > 40 for e in before):
            raise RuntimeError(f"{name}: moves {[f.index for f in moves]}, frame start errors {errors[:4]}")
    run = [(f, e) for f, e in zip(tracked, errors) if not moves or f.index > moves[-1].index]

    # Check every sent frame's place and frequency word
    frames = sent_frames(case.result)
    frame_samples = 2 * cm.frame_length(mode)
    words = [abs(cm.wrap(f.freq_in_effect, 32) / 2 ** 32 - carrier / FULL_RATE) * frame_samples for f in frames]
    placed = [abs(errors[tracked.index(f)]) for f in frames]
    if max(words) > SENT_WORD_TURNS or max(placed) > 20:
        raise RuntimeError(f"{name}: a sent frame's word lies {max(words):.3f} turn a frame off, or its start "
                           f"{max(placed):.1f} samples off the header")

    # Find the frame from which every header is found within a sample of its place
    held = [f.found and abs(e) < 1 for f, e in run]
    settled = len(held) - next((k for k, h in enumerate(reversed(held)) if not h), len(held))
    if settled >= len(held) - sent - 2:
        raise RuntimeError(f"{name}: timing not held after {len(held)} tracked frames")
    last = [f for f in frames if f.index >= run[settled][0].index][sent - 1]
    if not whole(case.result, last):
        raise RuntimeError(f"{name}: the stream ends inside sent frame {last.index}")

    # Stop at the last whole sent frame within the testbench's 2^21 samples
    if last_trigger(case.result, last) >= BENCH_SAMPLES - 1:
        last = [f for f in frames if last_trigger(case.result, f) < BENCH_SAMPLES - 1][-1]
        case.facts["cut_at_frame"] = last.index - tracked[0].index
    trim_after(case, last_trigger(case.result, last))
    case.checks = [s.done_sample + 1 for s in case.result.sweeps if s.best_power is not None]
    case.checks += [f.window_end + 1 for f in case.result.frames if f.fine_peak is not None]
    case.checks += [f.nref + 100 for f in check_frames(case.result)]
    estimate = next(f for f in tracked if f.estimated)
    case.facts.update(header=header_sample, pull_in=settled, first_error=round(float(run[0][1]), 2),
                      estimate_frame=tracked.index(estimate) + 1, worst_word=round(max(words), 4),
                      moved_at=tracked.index(next(f for f in tracked if f.index > moves[0].index)) if moves else 0)
    return case


def long_range_pn420_fast():
    return range_case("long_range_pn420_fast", 0, 4700.5, 100, 800, 51)


def long_range_pn420_slow():
    return range_case("long_range_pn420_slow", 0, 1500.3, -100, -800, 52)


def long_range_pn420_high():
    return range_case("long_range_pn420_high", 0, 7300.8, 5, 10000, 53)


def long_range_pn420_low():
    return range_case("long_range_pn420_low", 0, 4700.5, -5, -10000, 54)


def long_range_pn595_fast():
    return range_case("long_range_pn595_fast", 1, 3900.8, 100, 800, 61)


def long_range_pn595_slow():
    return range_case("long_range_pn595_slow", 1, 7000.2, -90, -800, 62)


def long_range_pn945_fast():
    return range_case("long_range_pn945_fast", 2, 12000.3, 80, 800, 55)


def long_range_pn945_slow():
    return range_case("long_range_pn945_slow", 2, 4100.7, -80, -800, 56)


def long_range_pn945_high():
    return range_case("long_range_pn945_high", 2, 2200.6, 5, 6000, 57)


def long_range_pn945_low():
    return range_case("long_range_pn945_low", 2, 12000.3, -5, -6000, 58)


def long_range_pn945_passed():
    return range_case("long_range_pn945_passed", 2, 9400.2, 80, 800, 59, repeat="late")


def long_range_pn945_pass40():
    return range_case("long_range_pn945_pass40", 2, 9430.3, 40, 800, 60, repeat="early")


def long_range_pn420_corner():
    return range_case("long_range_pn420_corner", 0, 1500.3, -100, 4000, 71)


def long_range_pn595_corner():
    return range_case("long_range_pn595_corner", 1, 5200.6, 100, -7000, 72)


def long_range_pn945_corner():
    return range_case("long_range_pn945_corner", 2, 12000.3, -80, 5000, 73)


# Fades once the timing has settled

BODY_LIMIT = 0.25
FADE_GAIN = 0.4


def fade_headers(stimulus, frames, gain, seed):
    """Scale the header samples of the frames by the gain and add fresh noise at the 25 dB level, or zero them."""
    rng = np.random.default_rng(seed)
    sigma = 520 * 10 ** (-25 / 20)
    for index in frames:
        header = stimulus.headers[index]
        first = int(math.floor(header.time))
        span = slice(first, first + 2 * cm.header_length(header.mode))
        for part in (stimulus.i, stimulus.q):
            noise = rng.standard_normal(span.stop - span.start) * sigma if gain else 0.0
            part[span] = np.round(part[span] * gain + noise).astype(np.int64)


def fade_runs(frames):
    """The first and last frame of each run of consecutive faded frames."""
    runs = []
    for index in frames:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return [tuple(run) for run in runs]


def fade_corner_case(name, mode, ppm, carrier, step, tau, seed, frames, faded, gain):
    """Tracking at a box corner from a lock loaded on the header at the stream's rate and carrier, with faded headers.

    Only CONTROL, FREQ_INIT, STEP_INIT and SYMBOL_INIT are written, before the first sample of frame 0.
    """
    stimulus = st.make_stimulus([st.Segment(mode, frames)], seed=seed, tau=tau, ppm=ppm, snr_db=25,
                                carrier_hz=stimulus_hz(carrier))
    fade_headers(stimulus, faded, gain, seed + 1)
    acc, symbol_init = lock(stimulus, mode, 0, step=step)
    freq = round(carrier / FULL_RATE * 2 ** 32) & cm.MASK32
    config = cm.Config(pn_mode=mode, start_state=cm.TRACKING, restart=1, freq_init=freq, step_init=step,
                       acc_init=acc, symbol_init=symbol_init)
    registers = [cm.CONTROL, cm.FREQ_INIT, cm.STEP_INIT, cm.SYMBOL_INIT]
    case = Case(name, LONG_SUMMARIES[name], stimulus.i, stimulus.q, configure(0, config, only=registers))
    case.transmitted = transmitted(stimulus)
    run_model(case)

    # Check that exactly the faded headers are missed, after the timing has settled
    result = case.result
    runs = fade_runs(faded)
    tracked = {f.index: f for f in result.frames if f.tracked}
    missed = [index for index, f in tracked.items() if not f.found]
    settled = [tracked[first - 1].settled for first, _ in runs]
    if missed != list(faded) or not all(settled):
        raise RuntimeError(f"{name}: headers {missed} missed, settled before each fade {settled}")

    # Check that the step coasts on the integrator at the first miss of each fade, where it had a push
    pushes = [(tracked[first - 1].step - tracked[first - 1].tint, tracked[first].step - tracked[first].tint)
              for first, _ in runs]
    if any(before == 0 or after != 0 for before, after in pushes):
        raise RuntimeError(f"{name}: pushes before and after the first miss of each fade {pushes}")

    # Check that every header found from the first sent frame on sends its frame, the first found after each
    # fade among them
    sent = [f.index for f in sent_frames(result)]
    resumed = [last + 1 for _, last in runs]
    end = resumed[-1] + 1
    wanted = [index for index in range(sent[0] if sent else end, end + 1) if index not in faded]
    if not sent or sent[0] >= faded[0] or sent[:len(wanted)] != wanted:
        raise RuntimeError(f"{name}: frames {sent} sent, {wanted} wanted")

    # End with the frame after the last one resumed, every sent body within the limit
    end_with_frame(case, len(wanted))
    bodies = {k: body_timing(case, result.frames[k])[2] for k in wanted}
    worst = max(bodies, key=bodies.get)
    if bodies[worst] > BODY_LIMIT or len(case.samples_i) > BENCH_SAMPLES or len(result.symbols) > BENCH_SYMBOLS:
        raise RuntimeError(f"{name}: body of frame {worst} {bodies[worst]:.3f} sample off, "
                           f"{len(case.samples_i)} samples, {len(result.symbols)} symbols")
    case.facts.update(freq_init=freq, resumed=tuple(resumed), worst_frame=worst, worst_body=round(bodies[worst], 3),
                      resumed_bodies=tuple(round(bodies[k], 3) for k in resumed))
    return case


def long_fade_corner():
    return fade_corner_case("long_fade_corner", 0, -100.0, -4000.0, 0x8003, 0.5, 37, 23, (16, 17, 18), FADE_GAIN)


def long_fade_corner_pn945():
    return fade_corner_case("long_fade_corner_pn945", 2, 80.0, 5000.0, 0x7FFD, 0.1, 62, 28, (16, 17, 18, 22, 23),
                            0.0)


def long_fade_alternate_pn595():
    case = fade_corner_case("long_fade_alternate_pn595", 1, 100.0, -7000.0, 0x7FFD, 0.5, 41, 29,
                            (16, 18, 20, 22, 24), FADE_GAIN)

    # Check that the found frames 15 to 23 keep the slope formed between headers 14 and 15
    frames = case.result.frames
    slopes = [(frames[k].slope, frames[k].slope_held) for k in range(15, 24) if frames[k].found]
    if frames[14].slope_held or any(slope != (frames[14].slope, True) for slope in slopes):
        raise RuntimeError(f"long_fade_alternate_pn595: slopes of the found frames 15 to 23 {slopes}")
    return case

LONG_BUILDERS = [long_acquire_0, long_acquire_3000, long_acquire_8300, long_acquire_pn945, long_acquire_pn595,
                 long_ppm, long_reset_move,
                 long_range_pn420_fast, long_range_pn420_slow, long_range_pn420_high, long_range_pn420_low,
                 long_range_pn595_fast, long_range_pn595_slow, long_range_pn945_fast, long_range_pn945_slow,
                 long_range_pn945_high, long_range_pn945_low, long_range_pn945_passed, long_range_pn945_pass40,
                 long_range_pn420_corner, long_range_pn595_corner, long_range_pn945_corner, long_eco_align,
                 long_pull_in, long_fade_settled, long_corner_instants, long_corner_instants_pn945,
                 long_fade_corner, long_fade_corner_pn945, long_fade_alternate_pn595]


# Files

def write_case(case, directory, instants=False):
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
    if not len(case.samples_i):
        return
    with open(os.path.join(directory, "status.hex"), "w") as out:
        for sample, registers in case.status:
            out.write("".join(f"{w:08x}\n" for w in [sample] + registers))
    if case.transmitted:
        write_transmitted(case, directory, instants)


def write_transmitted(case, directory, instants=False):
    """frames.hex: header instant in 1/256 sample, modulation, mode and first symbol; symbols.hex: symbol codes.

    With instants, instants.hex holds each frame's mode, header instant in 2^-16 sample and symbol period in 2^-32
    sample.
    """
    # Keep the frames whose start can be due at the east port before the last sample
    frames = [f for f in case.transmitted if f[0] + 2 * (cm.frame_length(f[1]) + 32) < len(case.samples_i) + 100]
    offset = 0
    with open(os.path.join(directory, "frames.hex"), "w") as out:
        for start, mode, modulation, _, _ in frames:
            qam = int(modulation == "qam16")
            out.write(f"{int(round(start * 256)) << 32 | qam << 30 | mode << 28 | offset:016x}\n")
            offset += cm.frame_length(mode)
    codes = np.concatenate([symbol_codes(f[3]) for f in frames])
    with open(os.path.join(directory, "symbols.hex"), "w") as out:
        out.write("".join(f"{c:x}\n" for c in codes.tolist()))
    if instants:
        with open(os.path.join(directory, "instants.hex"), "w") as out:
            for start, mode, _, _, period in frames:
                out.write(f"{mode << 78 | int(round(start * 65536)) << 40 | int(round(period * 2 ** 32)):020x}\n")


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
    silent = case.name in SILENT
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

The testbench takes several cases in one run when they are separated by
commas (``+case=ppm,pull_in``), each from its own resets. The sign-off command
allows twelve runs, so its bench runs ``pull_in`` after ``ppm`` and
``reset_pulse`` after ``reset_core``.

A case folder contains ``meta.hex`` (sample, symbol and event counts),
``samples.hex``, ``events.hex``, ``expected.hex`` and, in every case with
samples, ``status.hex``, in the formats that the testbench reads. The status
file holds one block of nine words for each status check: the sample before
which the testbench stops the input and reads the status registers, then the
values of ``STATUS`` to ``ERRORS`` (0x10 to 0x17) that the model predicts. The
last check follows the last sample.

Every case with symbols also holds the transmitted frames, taken from the
stimulus and not from the model, so that the testbench can check each sent
frame whatever the send rule decides. ``frames.hex`` has one word for each
frame whose start can leave before the last sample: the instant of its first
header symbol in 1/256 sample of the driven stream (63:32), 1 for 16QAM bodies
(30), the PN mode (29:28) and the index of its first symbol in
``symbols.hex`` (23:0). ``symbols.hex`` holds one hex digit a symbol, header
and body: I negative (3), I on an outer 16QAM level (2), Q negative (1) and Q on
an outer level (0). Unless a case says otherwise, the
configuration is written through the ring at sample 0 and applied with a
restart, with timing gains kp {kp} and ki {ki} and every other register at its
reset value.

"""

README_LONG = """
Long cases
----------

The long cases hold 0.18 to 1.5 million samples each, so they run outside
sign-off and are not committed. ``make long-cases`` writes them to
``build/cases/NAME/`` in the same format (about 210 MB in all), and
``python3 model/gen_cases.py --long NAME ...`` writes some of them. The
testbench takes them with ``+case_dir=build/cases +case=NAME``, and
``make long-tests`` runs them all (``LONG_CASES="NAME ..."`` runs some).
The testbench holds at most 2^21 samples and 2^18 symbols, and ``long_ppm``
comes closest to the second limit. The acquisitions also check the status
after each coarse sweep, after the fine search's scan and in each repeat check
frame.

The long cases also hold ``instants.hex`` for the instant check of the long
runs, one word for each frame of ``frames.hex``: the mode (79:78), the header
instant in 2^-16 sample of the driven stream (77:40) and the symbol period in
2^-32 sample (39:0). Body symbol j of a frame lies at the header instant plus
j symbol periods.

{table}
"""


def table(rows):
    widths = [max(len(r[c]) for r in rows) for c in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(v.ljust(w) for v, w in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_readme(cases):
    rows = [("Case", "Samples", "Symbols", "What it tests")]
    for case in cases:
        rows.append((case.name, str(len(case.samples_i)), str(len(case.result.symbols)), case.summary))
    long_rows = [("Case", "What it tests")] + list(LONG_SUMMARIES.items())
    text = (README_HEAD.format(kp=TIMING_KP, ki=TIMING_KI) + table(rows) + "\n"
            + README_LONG.format(table=table(long_rows)))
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
    parser.add_argument("--long", action="store_true", help="write the long cases instead")
    parser.add_argument("--output", help="folder for the case folders")
    args = parser.parse_args()
    builders = LONG_BUILDERS if args.long else BUILDERS
    output = args.output or (LONG_DIR if args.long else CASES_DIR)
    known = {b.__name__: b for b in builders}
    names = args.names or list(known)
    for name in names:
        if name not in known:
            parser.error(f"unknown case {name}")
    cases = []
    for name in names:
        case, seconds = build(known[name])
        write_case(case, os.path.join(output, name), instants=args.long)
        cases.append(case)
        facts = " ".join(f"{k} {v}" for k, v in case.facts.items() if isinstance(v, (int, float, tuple)))
        print(f"{name}: {len(case.samples_i)} samples, {len(case.result.symbols)} symbols, "
              f"{len(case.events)} events, {seconds:.1f} s {facts}".rstrip(), flush=True)
    if not args.names and not args.long and output == CASES_DIR:
        write_readme(cases)


if __name__ == "__main__":
    main()
