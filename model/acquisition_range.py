#!/usr/bin/env python3
# Acquisition range and residual timing error

import argparse
import importlib.util
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ctr_model as cm
import gen_cases
import stimulus as st

LANES = gen_cases.LANES
FULL_RATE = gen_cases.FULL_RATE
TRACKED_FRAMES = 40
BOX_TRACKED = 56
SETTLED = 8
RESIDUAL_FRAMES = 160
RESIDUAL_SETTLED = 40
WORKERS = 4

# Header samples tried at every offset, spread over the sweep frame
HEADERS = {0: (300.6, 1500.3, 3000.4, 4700.5, 6100.3, 7300.8),
           1: (900.4, 2000.3, 3900.8, 5200.6, 7000.2, 8600.7),
           2: (2200.6, 4100.7, 7000.3, 9400.2, 12000.3, 15100.4)}
NAMES = {0: "PN420", 1: "PN595", 2: "PN945"}

# Stated range: sample clock edges (ppm) and the carrier edge (Hz) with the estimate
RANGE = {0: (-100, 100, 10000), 1: (-90, 100, 9000), 2: (-80, 80, 6000)}
ESTIMATE_PPM = 5
LOOP_CARRIER = 800

# The box: the carrier edge (Hz) that holds at every sample clock offset of the range
BOX_CARRIER = {0: 4000, 1: 7000, 2: 5000}
WORKERS_BOX = 8

# PN945 headers that the sweep passes over, at +40 and +80 ppm (15100.4 at both and 9400.2 at +80 are
# among the six header positions)
PASS_OVER = {40: (1878.3, 3768.1, 9438.4, 15100.4), 80: (1850.6, 3760.2, 7540.8, 9400.2, 15100.4)}

# Points beyond the box: carriers (kHz) at the sample clock edges and at 0 ppm, and sample clock offsets
# (ppm) at the box's carrier edge
PUSH_CARRIER = {0: (5, 6, 7), 1: (8, 9), 2: (6, 7)}
PUSH_CENTRE = {0: (11, 12), 1: (10, 11), 2: (7, 8)}
PUSH_PPM = {0: (-120, -110, 110, 120), 1: (-110, -100, 110, 120), 2: (-100, -90, 90, 100)}

# Largest error of a sent frame's frequency word, in turns a frame
SENT_WORD_LIMIT = 0.05

# Worst body symbol of a sent frame, in samples (plan, "Residual timing error")
BODY_LIMIT = 0.25


def use_model(path):
    """Run the trials on another copy of the reference model, such as an earlier release's."""
    global cm
    if path:
        spec = importlib.util.spec_from_file_location("ctr_model_other", path)
        cm = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(cm)


def stimulus_hz(full_rate_hz):
    """Carrier offset of the stimulus for an offset given at the full sample rate."""
    return full_rate_hz * st.SAMPLE_RATE / FULL_RATE


def acquisition(mode, header_sample, ppm=0.0, carrier=0.0, seed=None, tracked=TRACKED_FRAMES, snr_db=25):
    """Stimulus and model result of an acquisition from the coarse sweep with the timing gains of the cases."""
    _, sweep_frames, _ = cm.sweep_plan(mode, LANES)
    frames = sweep_frames + cm.fine_frames(LANES) + tracked + 2
    lead = int(header_sample // 2)
    stimulus = st.make_stimulus([st.Segment(mode, frames, lead=lead)], seed=seed or 31 + lead,
                                tau=header_sample - 2 * lead, ppm=ppm, snr_db=snr_db,
                                carrier_hz=stimulus_hz(carrier))
    config = gen_cases.base_config(mode, cm.COARSE)
    result = cm.Model(lanes=LANES).run(stimulus.i, stimulus.q, gen_cases.configure(0, config))
    return stimulus, result


REPEAT_OFFSET = 1022


def strobe_instant(sample, mu):
    return sample - 2 + mu / 65536


def header_symbol(stimulus, frame):
    """The first symbol of the header nearest to the frame's first strobe."""
    instant = strobe_instant(frame.nref, frame.muref)
    return min((h.symbol for h in stimulus.headers), key=lambda k: abs(stimulus.symbol_time(k) - instant))


def start_error(stimulus, frame):
    """The frame's first strobe instant minus the centre of the header's first symbol, in samples."""
    return strobe_instant(frame.nref, frame.muref) - stimulus.symbol_time(header_symbol(stimulus, frame))


def body_error(stimulus, result, frame):
    """Largest distance of a body strobe instant of the frame from its symbol's centre, in samples."""
    F = cm.frame_length(frame.mode)
    H = cm.header_length(frame.mode)
    strobes = slice(frame.first_strobe + H, frame.first_strobe + F)
    instants = strobe_instant(result.strobe_sample[strobes], result.strobe_mu[strobes])
    symbols = header_symbol(stimulus, frame) + np.arange(H, H + len(instants))
    return float(np.abs(instants - stimulus.symbol_time(symbols)).max())


def wrong_decisions(stimulus, result, frame):
    """Symbols of a sent frame whose I or Q sign differs from the transmitted symbol."""
    rows = result.symbols[result.symbols["frame"] == frame.index]
    first = header_symbol(stimulus, frame)
    sent = stimulus.symbols[first:first + len(rows)]
    rows = rows[:len(sent)]
    wrong = (np.sign(rows["i"]) != np.sign(sent.real)) | (np.sign(rows["q"]) != np.sign(sent.imag))
    return int(np.count_nonzero(wrong))


def carrier_residual(frame, carrier):
    """Frequency word error of the frame, in Hz at the full sample rate."""
    word = cm.wrap(frame.freq_word, 32) / 2 ** 32
    return (word - carrier / FULL_RATE) * FULL_RATE


def word_error(frame, carrier):
    """Frequency word in effect during the frame minus the true offset, in turns a frame."""
    word = cm.wrap(frame.freq_in_effect, 32) / 2 ** 32
    return (word - carrier / FULL_RATE) * 2 * cm.frame_length(frame.mode)


def outcome(stimulus, result, carrier, tracked_frames=TRACKED_FRAMES, sent_checks=False):
    """The stage an acquisition reached, and why it stopped there."""
    sweeps = [s for s in result.sweeps if s.best_power is not None]
    fine = [f for f in result.frames if f.fine_peak is not None]
    tracked = [f for f in result.frames if f.peak_relative is not None]
    first = tracked[0] if tracked else None
    moves = sum(bool(getattr(f, "moved", False)) for f in result.frames)

    # Keep the PN945 balance of the window halves and the check frame's pair ratio
    balances = [cm.power(f.half_i, f.half_q) / max(1, cm.power(f.header_a_i - f.half_i, f.header_a_q - f.half_q))
                for f in result.frames if getattr(f, "balance", None) is not None]
    checks = [(f.check_powers[0] if f.check_side < 0 else f.check_powers[1]) / f.check_tracked
              for f in result.frames if getattr(f, "check", False)]
    figures = dict(sweeps=len(sweeps), coarse_power=sweeps[0].best_power if sweeps else None,
                   fine_peak=fine[0].fine_peak if fine else None,
                   first_rp=first.peak_relative if first else None,
                   first_origin=first.origin if first else None,
                   estimated=any(f.estimated for f in tracked), tracked=len(tracked),
                   missed=sum(not f.found for f in tracked), moves=moves, balances=balances, checks=checks)

    # Follow the first sweep through the fine search into tracking
    if not sweeps or not sweeps[0].found:
        return dict(figures, ok=False, stage="sweep", cause="coarse power below threshold")
    if fine[0].fine_power < cm.fine_threshold(cm.Config().track_threshold):
        return dict(figures, ok=False, stage="fine", cause="fine peak below threshold")
    lost = [f for f in tracked if f.missed >= cm.Config().loss_limit]
    if len(sweeps) > 1 or lost or len(tracked) < tracked_frames - 2 - 2 * moves:
        return dict(figures, ok=False, stage="tracking", cause="lock lost")

    # Judge the last frames, and count the frames until the timing stays within a sample
    errors = np.array([start_error(stimulus, f) for f in tracked])
    held = (np.abs(errors) < 1) & np.array([bool(f.found) for f in tracked])
    settled = 0 if held.all() else len(held) - int(np.argmin(held[::-1]))
    figures["pull_in"] = tracked[settled].index - first.index if settled < len(tracked) else None
    figures["first_error"] = float(errors[0])
    figures["worst_error"] = float(np.abs(errors).max())
    figures["carrier_hz"] = carrier_residual(tracked[-1], carrier)

    # Hold every frame sent east to the true carrier offset, and note where the first leaves
    sent = [f for f in result.frames if f.sent]
    figures["sent"] = len(sent)
    figures["sent_word"] = max((abs(word_error(f, carrier)) for f in sent), default=0.0)
    figures["first_sent"] = sent[0].index - first.index if sent else None
    figures["sent_start"] = max((abs(start_error(stimulus, f)) for f in sent), default=0.0)
    figures["sent_body"] = max((body_error(stimulus, result, f) for f in sent), default=0.0)
    wrong = [wrong_decisions(stimulus, result, f) for f in sent]
    figures["sent_wrong"] = max(wrong, default=0)
    figures["sent_flawed"] = sum(1 for w in wrong if w)
    if not held[-SETTLED:].all():
        repeat = abs(abs(errors[-1]) - REPEAT_OFFSET) < 2
        return dict(figures, ok=False, stage="tracking",
                    cause="locked on the header's repeat" if repeat else "timing not held")
    if sent_checks and not sent:
        return dict(figures, ok=False, stage="tracking", cause="no frame sent")
    if sent_checks and figures["sent_body"] > BODY_LIMIT:
        return dict(figures, ok=False, stage="tracking", cause="a sent body symbol beyond 0.25 sample")
    if sent_checks and figures["sent_flawed"]:
        return dict(figures, ok=False, stage="tracking", cause="a sent frame with a wrong decision")
    if figures["sent_word"] > SENT_WORD_LIMIT:
        return dict(figures, ok=False, stage="tracking", cause="a sent frame's word beyond 0.05 turn a frame")
    frame_samples = 2 * cm.frame_length(first.mode)
    if abs(figures["carrier_hz"]) * frame_samples / FULL_RATE > 0.05:
        return dict(figures, ok=False, stage="tracking", cause="carrier word off by whole turns a frame")
    return dict(figures, ok=True, stage="tracking", cause="")


def trial(arguments):
    mode, header, ppm, carrier = arguments
    started = time.time()
    stimulus, result = acquisition(mode, header, ppm, carrier)
    return dict(outcome(stimulus, result, carrier), mode=mode, header=header, ppm=ppm, carrier=carrier,
                seconds=time.time() - started)


def box_trial(arguments):
    """An acquisition long enough for the settled timing to send, with its sent frames held to the limits."""
    mode, header, ppm, carrier = arguments
    started = time.time()
    stimulus, result = acquisition(mode, header, ppm, carrier, tracked=BOX_TRACKED)
    return dict(outcome(stimulus, result, carrier, BOX_TRACKED, sent_checks=True), mode=mode, header=header,
                ppm=ppm, carrier=carrier, seconds=time.time() - started)


def describe(row):
    text = (f"{NAMES[row['mode']]} header {row['header']:7.1f} {row['ppm']:+6.0f} ppm {row['carrier']:+7.0f} Hz: "
            f"{'acquired' if row['ok'] else 'FAILED in ' + row['stage'] + ' (' + row['cause'] + ')'}, "
            f"coarse power {row['coarse_power']}, fine peak {row['fine_peak']}, first rp {row['first_rp']}, "
            f"estimate {'used' if row['estimated'] else 'skipped'}, {row['missed']} of {row['tracked']} missed")
    if "carrier_hz" in row:
        text += (f", first error {row['first_error']:+.2f}, worst {row['worst_error']:.2f}, held after "
                 f"{row['pull_in']} frames, carrier word off by {row['carrier_hz']:+.0f} Hz, {row['sent']} sent "
                 f"within {row['sent_word']:.3f} turn a frame, the first {row['first_sent']} frames after the first "
                 f"tracked, starts within {row['sent_start']:.2f} sample, bodies within {row['sent_body']:.3f} sample, "
                 f"{row['sent_flawed']} with a wrong "
                 f"decision (at most {row['sent_wrong']})")
    if row.get("balances"):
        text += f", halves {' '.join(f'{b:.3g}' for b in row['balances'])}"
    if row.get("checks"):
        text += f", check pair {' '.join(f'{c:.3g}' for c in row['checks'])} of the tracked"
    if row.get("moves"):
        text += f", {row['moves']} repeat move"
    return text + f", {row['seconds']:.1f} s"


def sweep(trials, pool, function=trial):
    rows = []
    for row in pool.map(function, trials):
        print(describe(row), flush=True)
        rows.append(row)
    return rows


def limits(rows, key):
    """Largest offsets of each sign below which every header position acquired."""
    edges = {}
    for sign in (1, -1):
        values = sorted({r[key] for r in rows if r[key] * sign >= 0}, key=abs)
        reached = 0.0
        for value in values:
            if not all(r["ok"] for r in rows if r[key] == value):
                break
            reached = value
        edges[sign] = reached
    return edges


# Headers that the sweep passes over

def sweep_distance(mode, ppm, step=0.1):
    """Least distance between a drifting header and any sweep window, for headers at every start position.

    The header moves by 2F * ppm samples a sweep frame while the lanes step by
    LANES, so a header that drifts forward near the end of a window's range
    can leave it before the lanes get there.
    """
    F = cm.frame_length(mode)
    H = cm.header_length(mode)
    windows, frames, _ = cm.sweep_plan(mode, LANES)
    period = 2 * F
    start = np.arange(0.0, period, step)
    least = np.full(len(start), np.inf)
    for b in range(frames):
        position = start + period * ppm * 1e-6 * b
        for j in range(windows):
            t = (position - b * LANES - j * 2 * H) % period
            inside = t <= LANES - 1
            distance = np.where(inside, np.abs(t - np.round(t)), np.minimum(t - (LANES - 1), period - t))
            least = np.minimum(least, distance)
    return start, least


def passed_over(mode, ppm, step=0.1):
    """Share of header positions that no sweep window meets within one sample."""
    _, least = sweep_distance(mode, ppm, step)
    return float(np.mean(least >= 1.0))


# Residual timing error of the body

def tracking_run(mode, ppm, frames=RESIDUAL_FRAMES, carrier=100.0, seed=41, tau=0.3):
    """Tracking from a lock loaded 0.3 sample off the header, with the step at 0x8000."""
    stimulus = st.make_stimulus([st.Segment(mode, frames, lead=100)], seed=seed, tau=tau, ppm=ppm, snr_db=25,
                                carrier_hz=stimulus_hz(carrier))
    acc, symbol_init = gen_cases.lock(stimulus, mode, 0, offset=-0.3)
    config = gen_cases.base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    result = cm.Model(lanes=LANES).run(stimulus.i, stimulus.q, gen_cases.configure(0, config))
    return stimulus, result


def body_timing(stimulus, result, settled=RESIDUAL_SETTLED):
    """Strobe instant minus symbol centre over each tracked frame's body, in samples.

    The drift is the change across one body, the wander the spread of the
    bodies' mean errors over the frames after the first settled ones.
    """
    frames = [f for f in result.frames if f.state == cm.TRACKING and f.tracked]
    H = cm.header_length(frames[0].mode)
    F = cm.frame_length(frames[0].mode)
    drift, mean, worst, steps = [], [], [], []
    for frame in frames[settled:]:
        strobes = slice(frame.first_strobe + H, frame.first_strobe + F)
        instants = strobe_instant(result.strobe_sample[strobes], result.strobe_mu[strobes])
        if len(instants) < F - H:
            break
        symbols = header_symbol(stimulus, frame) + np.arange(H, F)
        error = instants - (stimulus.tau + symbols * stimulus.samples_per_symbol)
        drift.append(error[-1] - error[0])
        mean.append(error.mean())
        worst.append(np.abs(error).max())
        steps.append(frame.step_in_effect)
    drift, mean = np.array(drift), np.array(mean)
    return dict(settled=settled, frames=len(drift), drift=float(np.abs(drift).max()), low=float(mean.min()),
                high=float(mean.max()), wander=float(mean.max() - mean.min()), rms=float(np.sqrt(np.mean(mean ** 2))),
                worst=float(max(worst)), steps=sorted(set(steps)))


def describe_timing(mode, ppm, timing):
    return (f"{NAMES[mode]} {ppm:+5.0f} ppm: {timing['frames']} frames after the first {timing['settled']}, "
            f"drift within a body up to {timing['drift']:.3f} sample, body mean from {timing['low']:+.3f} to "
            f"{timing['high']:+.3f} ({timing['wander']:.3f} wander, rms {timing['rms']:.3f}), worst body "
            f"symbol {timing['worst']:.3f} sample off, steps {', '.join(f'{s:#06x}' for s in timing['steps'])}")


def residual_trial(arguments):
    mode, ppm = arguments
    stimulus, result = tracking_run(mode, ppm)
    return mode, ppm, body_timing(stimulus, result)


def edges(mode):
    """The corners of the stated range, each edge with the other offset at its own edge."""
    slow, fast, carrier = RANGE[mode]
    corners = [(ppm, sign * LOOP_CARRIER) for ppm in (slow, fast) for sign in (1, -1)]
    corners += [(sign * ESTIMATE_PPM, other * carrier) for sign in (1, -1) for other in (1, -1)]
    return corners


# Release 2.0 box

def box_offsets(mode):
    """Sample clock offsets of the box: the range's edges and half-edges, +-10, +-1 and 0 ppm."""
    slow, fast, _ = RANGE[mode]
    return sorted({slow, fast, slow / 2, fast / 2, -10, 10, -1, 1, 0})


def box_runs(mode):
    """Every run of the box in one mode, as (mode, header sample, ppm, carrier Hz)."""
    runs = []
    for ppm in box_offsets(mode):
        carriers = [BOX_CARRIER[mode], -BOX_CARRIER[mode]]
        if abs(ppm) <= ESTIMATE_PPM:
            carriers += [RANGE[mode][2], -RANGE[mode][2]]

        # Shift every header by one sample at +-1 ppm, so both window origins occur
        shifts = (0.0, 1.0) if abs(ppm) == 1 else (0.0,)
        runs += [(mode, header + shift, float(ppm), float(carrier)) for carrier in carriers
                 for header in HEADERS[mode] for shift in shifts]
    if mode == 2:
        runs += [(mode, header, float(ppm), float(carrier)) for ppm, headers in PASS_OVER.items()
                 for header in headers for carrier in (0, BOX_CARRIER[mode], -BOX_CARRIER[mode])]
    return list(dict.fromkeys(runs))


def push_runs(mode):
    """A few runs beyond each edge of the box, to find where it stops."""
    slow, fast, _ = RANGE[mode]
    points = [(ppm, sign * 1000 * khz) for ppm in (slow, fast) for khz in PUSH_CARRIER[mode] for sign in (1, -1)]
    points += [(0, sign * 1000 * khz) for khz in PUSH_CENTRE[mode] for sign in (1, -1)]
    points += [(ppm, sign * BOX_CARRIER[mode]) for ppm in PUSH_PPM[mode] for sign in (1, -1)]
    return [(mode, header, float(ppm), float(carrier)) for ppm, carrier in points for header in HEADERS[mode]]


# Restarts into tracking from a loaded lock

RESTART_FRAMES = 48
RESTART_OFFSETS = (-0.2, -0.1, 0.0, 0.1, 0.2)


def restart_runs(mode):
    """A lock loaded near the header with the reset step, over the sample clock range, five offsets each."""
    slow, fast, _ = RANGE[mode]
    offsets = sorted(set(range(slow, fast + 1, 10)) | {-5, -2, 2, 5, 15, 25})
    return [(mode, float(ppm), offset, LOOP_CARRIER * (1 if k % 2 else -1), 300 + k)
            for ppm in offsets for k, offset in enumerate(RESTART_OFFSETS)]


def restart_trial(arguments):
    """Frames sent after a restart into tracking, held to the body limit and the transmitted decisions."""
    mode, ppm, offset, carrier, seed = arguments
    stimulus = st.make_stimulus([st.Segment(mode, RESTART_FRAMES, lead=100)], seed=seed, tau=0.3, ppm=ppm,
                                snr_db=25, carrier_hz=stimulus_hz(carrier))
    acc, symbol_init = gen_cases.lock(stimulus, mode, 0, offset=offset)
    config = gen_cases.base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    result = cm.Model(lanes=LANES).run(stimulus.i, stimulus.q, gen_cases.configure(0, config))
    tracked = [f for f in result.frames if f.peak_relative is not None]
    sent = [f for f in result.frames if f.sent]
    bodies = [body_error(stimulus, result, f) for f in sent]
    wrong = [wrong_decisions(stimulus, result, f) for f in sent]
    row = dict(mode=mode, ppm=ppm, offset=offset, carrier=carrier, sent=len(sent),
               first_sent=sent[0].index - tracked[0].index if sent else None,
               sent_body=max(bodies, default=0.0), over=sum(b > BODY_LIMIT for b in bodies),
               sent_flawed=sum(1 for w in wrong if w))
    row["ok"] = bool(sent) and not row["over"] and not row["sent_flawed"]
    return row


def restart_summary(rows):
    """Worst sent body and first sent frame at each mode and sample clock offset."""
    groups = {}
    for row in rows:
        groups.setdefault((row["mode"], row["ppm"]), []).append(row)
    lines = []
    for (mode, ppm), group in sorted(groups.items()):
        first = [r["first_sent"] for r in group if r["first_sent"] is not None]
        lines.append(f"{NAMES[mode]} {ppm:+6.0f} ppm: {sum(r['ok'] for r in group)} of {len(group)} within the "
                     f"limits, bodies within {max(r['sent_body'] for r in group):.3f} sample"
                     + (f", first sent {min(first)} to {max(first)} frames after the first tracked" if first else "")
                     + (f", {sum(r['over'] for r in group)} sent frames beyond 0.25 sample"
                        if any(r["over"] for r in group) else "")
                     + (f", {sum(r['sent_flawed'] for r in group)} with a wrong decision"
                        if any(r["sent_flawed"] for r in group) else "")
                     + ("" if all(r["sent"] for r in group) else ", a run sent nothing"))
    return lines


# Fades once the timing has settled

FADE_RUNS = 60
FADE_LEVELS = (0.0, 0.4)


def fade_runs(mode, count=FADE_RUNS):
    """Runs at the box's corners and centre, each with two fades of one to three headers after settling.

    Each fade zeroes its headers or takes them 8 dB down (a factor of 0.4) and
    keeps the bodies. The first fade starts at header 16 to 23, and the second
    12 to 19 headers after the first ends.
    """
    slow, fast, _ = RANGE[mode]
    corners = [(float(ppm), float(carrier)) for ppm in (slow, fast, 0)
               for carrier in (-BOX_CARRIER[mode], 0, BOX_CARRIER[mode])]
    rng = np.random.default_rng(1700 + mode)
    runs = []
    for k, (ppm, carrier) in enumerate(corners):
        for index in range(count):
            first_count, second_count = (int(c) for c in rng.integers(1, 4, size=2))
            first = int(rng.integers(16, 24))
            second = int(rng.integers(first + first_count + 12, first + first_count + 20))
            levels = [FADE_LEVELS[int(v)] for v in rng.integers(0, 2, size=2)]
            fades = ((levels[0], first, first_count), (levels[1], second, second_count))
            runs.append((mode, ppm, carrier, 2000 + 1000 * mode + 100 * k + index, fades))
    return runs


def fade_stimulus(mode, ppm, carrier, seed, fades, frames):
    """A stream whose faded headers are scaled and given fresh noise at the 25 dB level, bodies kept."""
    stimulus = st.make_stimulus([st.Segment(mode, frames, lead=100)], seed=seed, tau=0.3, ppm=ppm, snr_db=25,
                                carrier_hz=stimulus_hz(carrier))
    rng = np.random.default_rng(seed + 1)
    sigma = 520 * 10 ** (-25 / 20)
    span = (cm.header_length(mode) - 1) * stimulus.samples_per_symbol
    for level, first, count in fades:
        for header in stimulus.headers[first:first + count]:
            start, end = int(header.time), int(header.time + span) + 2
            for part in (stimulus.i, stimulus.q):
                noise = rng.standard_normal(end - start) * sigma
                part[start:end] = np.round(part[start:end] * level + noise).astype(np.int64)
    return stimulus


def fade_trial(arguments):
    """Frames sent around two fades, from a lock on the header at the stream's rate, held to the limits."""
    mode, ppm, carrier, seed, fades = arguments
    level, first, count = fades[-1]
    stimulus = fade_stimulus(mode, ppm, carrier, seed, fades, first + count + 8)
    step = int(round(0x8000 / (1 + ppm * 1e-6)))
    acc, symbol_init = gen_cases.lock(stimulus, mode, 0, step=step)
    config = gen_cases.base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init, step_init=step,
                                   freq_init=int(round(carrier / FULL_RATE * 2 ** 32)) & cm.MASK32)
    result = cm.Model(lanes=LANES).run(stimulus.i, stimulus.q, gen_cases.configure(0, config))
    tracked = [f for f in result.frames if f.tracked]
    sent = [f for f in result.frames if f.sent]
    bodies = [body_error(stimulus, result, f) for f in sent]
    wrong = [wrong_decisions(stimulus, result, f) for f in sent]
    faded = {k for _, first, count in fades for k in range(first, first + count)}
    settled = next((f.index for f in tracked if f.settled), None)
    after = [b for f, b in zip(sent, bodies) if f.index > min(faded)]
    row = dict(mode=mode, ppm=ppm, carrier=carrier, seed=seed, fades=fades, sent=len(sent), settled=settled,
               missed=[f.index for f in tracked if not f.found], sent_body=max(bodies, default=0.0),
               after_body=max(after, default=0.0), over=sum(b > BODY_LIMIT for b in bodies),
               sent_flawed=sum(1 for w in wrong if w), lost=any(f.missed >= cm.Config().loss_limit for f in tracked))
    row["ok"] = (settled is not None and settled < min(faded) and bool(after) and not row["over"]
                 and not row["sent_flawed"] and not row["lost"])
    return row


def fade_summary(rows):
    """Worst sent body at each corner, and the runs that failed."""
    groups = {}
    for row in rows:
        groups.setdefault((row["mode"], row["ppm"], row["carrier"]), []).append(row)
    lines = []
    for (mode, ppm, carrier), group in sorted(groups.items()):
        lines.append(f"{NAMES[mode]} {ppm:+6.0f} ppm {carrier:+7.0f} Hz: {sum(r['ok'] for r in group)} of "
                     f"{len(group)} within the limits, {sum(r['sent'] for r in group)} frames sent, bodies within "
                     f"{max(r['sent_body'] for r in group):.3f} sample, after a fade within "
                     f"{max(r['after_body'] for r in group):.3f}"
                     + (f", {sum(r['over'] for r in group)} sent frames beyond 0.25 sample"
                        if any(r["over"] for r in group) else "")
                     + (f", {sum(r['sent_flawed'] for r in group)} with a wrong decision"
                        if any(r["sent_flawed"] for r in group) else ""))
    for row in rows:
        if not row["ok"]:
            lines.append(f"  failed: {NAMES[row['mode']]} {row['ppm']:+.0f} ppm {row['carrier']:+.0f} Hz seed "
                         f"{row['seed']} fades {row['fades']}: settled at {row['settled']}, missed {row['missed']}, "
                         f"bodies within {row['sent_body']:.3f}, {row['over']} beyond 0.25 sample"
                         + (", lock lost" if row["lost"] else ""))
    return lines


def pull_in_runs(mode):
    """Runs at the sample clock edges, with the loop's carrier offset and at the box's carrier edge."""
    carriers = (LOOP_CARRIER, -LOOP_CARRIER, BOX_CARRIER[mode], -BOX_CARRIER[mode])
    return [(mode, header, float(ppm), float(carrier)) for ppm in RANGE[mode][:2] for carrier in carriers
            for header in HEADERS[mode]]


def pull_in_summary(rows):
    """Frames until the timing holds, one figure a header position; a dash where it never holds."""
    groups = {}
    for row in rows:
        held = row.get("pull_in") is not None and row["cause"] not in ("timing not held", "lock lost",
                                                                       "locked on the header's repeat")
        groups.setdefault((row["mode"], row["ppm"], row["carrier"]), []).append(row["pull_in"] if held else None)
    return [f"{NAMES[mode]} {ppm:+6.0f} ppm {carrier:+7.0f} Hz: pull-in "
            + " ".join("-" if value is None else str(value) for value in values)
            for (mode, ppm, carrier), values in groups.items()]


def box_summary(rows):
    """Runs acquired at each sample clock offset and carrier, with their worst figures."""
    groups = {}
    for row in rows:
        groups.setdefault((row["mode"], row["ppm"], row["carrier"]), []).append(row)
    lines = []
    for (mode, ppm, carrier), group in sorted(groups.items()):
        acquired = [r for r in group if r["ok"]]
        pull_in = [r["pull_in"] for r in acquired]
        words = [r["sent_word"] for r in group if "sent_word" in r]
        first = [r["first_sent"] for r in acquired if r["first_sent"] is not None]
        starts = [r["sent_start"] for r in acquired]
        bodies = [r["sent_body"] for r in group if "sent_body" in r]
        flawed = sum(r["sent_flawed"] for r in acquired)
        causes = sorted({r["cause"] for r in group if not r["ok"]})
        balances = [b for r in group for b in r["balances"]]
        spread = [max(b, 1 / b) for b in balances if b > 0]
        lines.append(f"{NAMES[mode]} {ppm:+6.0f} ppm {carrier:+7.0f} Hz: {len(acquired)} of {len(group)} acquired"
                     + (f", pull-in {min(pull_in)} to {max(pull_in)} frames" if pull_in else "")
                     + (f", sent words within {max(words):.3f} turn a frame" if words else "")
                     + (f", first sent {min(first)} to {max(first)} frames after the first tracked, starts within "
                        f"{max(starts):.2f} sample" if first else "")
                     + (f", bodies within {max(bodies):.3f} sample" if bodies else "")
                     + (f", {flawed} sent frames with a wrong decision" if flawed else "")
                     + (f", halves within {min(spread):.3g} to {max(spread):.3g}" if spread else "")
                     + (f", {sum(r['moves'] for r in group)} moves" if any(r["moves"] for r in group) else "")
                     + (f", failed: {'; '.join(causes)}" if causes else ""))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Search the acquisition range and the residual timing error "
                                                 "in the reference model.")
    parser.add_argument("--modes", default="0,1,2", help="header modes (0 PN420, 1 PN595, 2 PN945)")
    parser.add_argument("--ppm", default="-160:160:20", help="sample clock offsets, first:last:step")
    parser.add_argument("--carrier", default="-13000:13000:1000", help="carrier offsets in Hz at the full "
                                                                        "rate, first:last:step")
    parser.add_argument("--residual", default="-100,-80,-5,0,5,80,100",
                        help="sample clock offsets of the residual runs")
    parser.add_argument("--skip", default="box", help="parts to leave out: ppm, carrier, edges, gate, passed, "
                                                       "residual, box")
    parser.add_argument("--box", action="store_true", help="run only the release 2.0 box")
    parser.add_argument("--push", action="store_true", help="with --box, also run the points beyond its edges")
    parser.add_argument("--pull-in", action="store_true", help="run only the pull-in runs at the sample clock edges")
    parser.add_argument("--restart", action="store_true", help="run only the restarts into tracking")
    parser.add_argument("--fade", action="store_true", help="run only the fades after settling")
    parser.add_argument("--model", default="", help="copy of ctr_model.py to run instead of this one")
    args = parser.parse_args()

    def span(text):
        first, last, step = (float(v) for v in text.split(":"))
        return list(np.arange(first, last + step / 2, step))

    modes = [int(m) for m in args.modes.split(",")]
    skip = args.skip.split(",")
    started = time.time()
    if args.pull_in:
        with ProcessPoolExecutor(max_workers=WORKERS_BOX, initializer=use_model, initargs=(args.model,)) as pool:
            rows = list(pool.map(trial, [run for mode in modes for run in pull_in_runs(mode)]))
        for line in pull_in_summary(rows):
            print(line)
        print(f"done in {time.time() - started:.0f} s")
        return
    if args.restart:
        with ProcessPoolExecutor(max_workers=WORKERS_BOX, initializer=use_model, initargs=(args.model,)) as pool:
            rows = list(pool.map(restart_trial, [run for mode in modes for run in restart_runs(mode)]))
        for line in restart_summary(rows):
            print(line)
        print(f"restarts: {sum(r['ok'] for r in rows)} of {len(rows)} runs within the limits, bodies within "
              f"{max(r['sent_body'] for r in rows):.3f} sample, "
              f"{sum(r['over'] for r in rows)} sent frames beyond 0.25 sample, done in {time.time() - started:.0f} s")
        return
    if args.fade:
        with ProcessPoolExecutor(max_workers=WORKERS_BOX, initializer=use_model, initargs=(args.model,)) as pool:
            rows = list(pool.map(fade_trial, [run for mode in modes for run in fade_runs(mode)]))
        for line in fade_summary(rows):
            print(line)
        print(f"fades: {sum(r['ok'] for r in rows)} of {len(rows)} runs within the limits, "
              f"{sum(r['sent'] for r in rows)} frames sent, bodies within {max(r['sent_body'] for r in rows):.3f} "
              f"sample, {sum(r['over'] for r in rows)} sent frames beyond 0.25 sample, "
              f"{sum(r['sent_flawed'] for r in rows)} with a wrong decision, done in {time.time() - started:.0f} s")
        return
    if args.box:
        rows = []
        with ProcessPoolExecutor(max_workers=WORKERS_BOX, initializer=use_model, initargs=(args.model,)) as pool:
            for mode in modes:
                runs = box_runs(mode) + (push_runs(mode) if args.push else [])
                print(f"{NAMES[mode]}: the box, {len(runs)} runs", flush=True)
                rows += sweep(runs, pool, box_trial)
        for line in box_summary(rows):
            print(line)
        failed = [r for r in rows if not r["ok"]]
        sent = [r for r in rows if r.get("sent")]
        if sent:
            firsts = [r["first_sent"] for r in sent]
            print(f"box: {sum(r['sent'] for r in sent)} frames sent, the first {min(firsts)} to {max(firsts)} frames "
                  f"after the first tracked, starts within {max(r['sent_start'] for r in sent):.3f} sample, bodies "
                  f"within {max(r['sent_body'] for r in sent):.3f} sample, {sum(r['sent_flawed'] for r in sent)} "
                  f"with a wrong decision")
        print(f"box: {len(rows) - len(failed)} of {len(rows)} runs acquired, done in {time.time() - started:.0f} s")
        return
    with ProcessPoolExecutor(max_workers=WORKERS, initializer=use_model, initargs=(args.model,)) as pool:
        for mode in modes:
            name = NAMES[mode]

            # Search each offset alone
            if "ppm" not in skip:
                print(f"{name}: sample clock offsets at +{LOOP_CARRIER} Hz", flush=True)
                rows = sweep([(mode, h, p, LOOP_CARRIER) for p in span(args.ppm) for h in HEADERS[mode]], pool)
                reached = limits(rows, "ppm")
                print(f"{name}: every header acquired from {reached[-1]:+.0f} to {reached[1]:+.0f} ppm", flush=True)
            if "carrier" not in skip:
                print(f"{name}: carrier offsets at 0 ppm", flush=True)
                rows = sweep([(mode, h, 0.0, c) for c in span(args.carrier) for h in HEADERS[mode]], pool)
                reached = limits(rows, "carrier")
                print(f"{name}: every header acquired from {reached[-1]:+.0f} to {reached[1]:+.0f} Hz", flush=True)

            # Run the corners of the stated range
            if "edges" not in skip:
                rows = sweep([(mode, h, p, c) for p, c in edges(mode) for h in HEADERS[mode]], pool)
                for p, c in edges(mode):
                    acquired = sum(r["ok"] for r in rows if r["ppm"] == p and r["carrier"] == c)
                    print(f"{name}: edge {p:+d} ppm {c:+d} Hz acquired at {acquired} of {len(HEADERS[mode])} "
                          f"header positions", flush=True)

            # Find where a sample clock offset stops the carrier estimate
            if "gate" not in skip:
                carrier = RANGE[mode][2]
                for ppm in (ESTIMATE_PPM, 10, 15):
                    rows = sweep([(mode, h, sign * ppm, sign * carrier) for sign in (1, -1)
                                  for h in HEADERS[mode]], pool)
                    print(f"{name}: at +-{ppm} ppm and +-{carrier} Hz the estimate ran in "
                          f"{sum(r['estimated'] for r in rows)} and acquisition held in "
                          f"{sum(r['ok'] for r in rows)} of {len(rows)} runs", flush=True)

            # Count the headers that the sweep passes over at the sample clock edges
            if "passed" not in skip:
                for ppm in RANGE[mode][:2] + (20, 40):
                    print(f"{name}: the sweep passes over {100 * passed_over(mode, ppm):.2f}% of header positions "
                          f"at {ppm:+d} ppm", flush=True)

        if "residual" not in skip:
            offsets = [float(p) for p in args.residual.split(",")]
            for mode, ppm, timing in pool.map(residual_trial, [(m, p) for m in modes for p in offsets]):
                print(describe_timing(mode, ppm, timing), flush=True)
    print(f"done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
