#!/usr/bin/env python3
# Acquisition range and residual timing error

import argparse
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


def strobe_instant(sample, mu):
    return sample - 2 + mu / 65536


def header_symbol(stimulus, frame):
    """The first symbol of the header nearest to the frame's first strobe."""
    instant = strobe_instant(frame.nref, frame.muref)
    return min((h.symbol for h in stimulus.headers), key=lambda k: abs(stimulus.symbol_time(k) - instant))


def start_error(stimulus, frame):
    """The frame's first strobe instant minus the centre of the header's first symbol, in samples."""
    return strobe_instant(frame.nref, frame.muref) - stimulus.symbol_time(header_symbol(stimulus, frame))


def carrier_residual(frame, carrier):
    """Frequency word error of the frame, in Hz at the full sample rate."""
    word = cm.wrap(frame.freq_word, 32) / 2 ** 32
    return (word - carrier / FULL_RATE) * FULL_RATE


def outcome(stimulus, result, carrier):
    """The stage an acquisition reached, and why it stopped there."""
    sweeps = [s for s in result.sweeps if s.best_power is not None]
    fine = [f for f in result.frames if f.fine_peak is not None]
    tracked = [f for f in result.frames if f.peak_relative is not None]
    first = tracked[0] if tracked else None
    figures = dict(sweeps=len(sweeps), coarse_power=sweeps[0].best_power if sweeps else None,
                   fine_peak=fine[0].fine_peak if fine else None,
                   first_rp=first.peak_relative if first else None,
                   estimated=any(f.estimated for f in tracked), tracked=len(tracked),
                   missed=sum(not f.found for f in tracked))

    # Follow the first sweep through the fine search into tracking
    if not sweeps or not sweeps[0].found:
        return dict(figures, ok=False, stage="sweep", cause="coarse power below threshold")
    if fine[0].fine_power < cm.fine_threshold(cm.Config().track_threshold):
        return dict(figures, ok=False, stage="fine", cause="fine peak below threshold")
    lost = [f for f in tracked if f.missed >= cm.Config().loss_limit]
    if len(sweeps) > 1 or lost or len(tracked) < TRACKED_FRAMES - 2:
        return dict(figures, ok=False, stage="tracking", cause="lock lost")

    # Judge the last frames, and count the frames until the timing stays within a sample
    errors = np.array([start_error(stimulus, f) for f in tracked])
    held = (np.abs(errors) < 1) & np.array([bool(f.found) for f in tracked])
    figures["pull_in"] = len(held) - int(np.argmin(held[::-1])) if not held.all() else 0
    figures["first_error"] = float(errors[0])
    figures["worst_error"] = float(np.abs(errors).max())
    figures["carrier_hz"] = carrier_residual(tracked[-1], carrier)
    if not held[-SETTLED:].all():
        return dict(figures, ok=False, stage="tracking", cause="timing not held")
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


def describe(row):
    text = (f"{NAMES[row['mode']]} header {row['header']:7.1f} {row['ppm']:+6.0f} ppm {row['carrier']:+7.0f} Hz: "
            f"{'acquired' if row['ok'] else 'FAILED in ' + row['stage'] + ' (' + row['cause'] + ')'}, "
            f"coarse power {row['coarse_power']}, fine peak {row['fine_peak']}, first rp {row['first_rp']}, "
            f"estimate {'used' if row['estimated'] else 'skipped'}, {row['missed']} of {row['tracked']} missed")
    if "carrier_hz" in row:
        text += (f", first error {row['first_error']:+.2f}, worst {row['worst_error']:.2f}, held after "
                 f"{row['pull_in']} frames, carrier word off by {row['carrier_hz']:+.0f} Hz")
    return text + f", {row['seconds']:.1f} s"


def sweep(trials, pool):
    rows = []
    for row in pool.map(trial, trials):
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


def main():
    parser = argparse.ArgumentParser(description="Search the acquisition range and the residual timing error "
                                                 "in the reference model.")
    parser.add_argument("--modes", default="0,1,2", help="header modes (0 PN420, 1 PN595, 2 PN945)")
    parser.add_argument("--ppm", default="-160:160:20", help="sample clock offsets, first:last:step")
    parser.add_argument("--carrier", default="-13000:13000:1000", help="carrier offsets in Hz at the full "
                                                                        "rate, first:last:step")
    parser.add_argument("--residual", default="-100,-80,-5,0,5,80,100",
                        help="sample clock offsets of the residual runs")
    parser.add_argument("--skip", default="", help="parts to leave out: ppm, carrier, edges, gate, passed, residual")
    args = parser.parse_args()

    def span(text):
        first, last, step = (float(v) for v in text.split(":"))
        return list(np.arange(first, last + step / 2, step))

    modes = [int(m) for m in args.modes.split(",")]
    skip = args.skip.split(",")
    started = time.time()
    with ProcessPoolExecutor(max_workers=WORKERS) as pool:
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
