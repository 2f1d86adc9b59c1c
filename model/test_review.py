# Timing search checks

import functools
import os
import sys
import time

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ctr_model as cm
import gen_cases
import stimulus as st


# Timing error against the stimulus

class PowerRecorder(cm.Model):
    """The reference model, keeping each tracked frame's lane powers."""

    def run(self, samples_i, samples_q, events=()):
        self.powers = {}
        return super().run(samples_i, samples_q, events)

    def _lanes(self, frame):
        a_i, a_q, powers, positions = super()._lanes(frame)
        self.powers[frame.index] = powers.copy()
        return a_i, a_q, powers, positions


def header_offsets(result, headers):
    """True timing offset of each tracked frame, in samples, as the timing error should report it.

    A strobe at sample n with mu lies at n - 2 + mu / 2^16, and a header found
    at its right place lies at u = 255.5 + muref / 2^16, so the error
    e / 2^16 estimates the header's first symbol time minus the frame's
    reference strobe instant.
    """
    offsets = {}
    for frame in result.frames:
        if frame.peak_relative is None:
            continue
        instant = frame.nref - 2 + frame.muref / 65536
        offsets[frame.index] = headers[np.argmin(np.abs(headers - instant))] - instant
    return offsets


def drift_run(ppm, frames=60, seed=23, tau=0.3):
    """PN420 tracking from an exact lock, with the interval step matched to the sample clock."""
    started = time.time()
    stimulus = st.make_stimulus([st.Segment(0, frames, lead=100)], seed=seed, tau=tau, ppm=ppm, snr_db=25,
                                carrier_hz=100.0)
    step = int(round(32768 / (1 + ppm * 1e-6)))
    acc, symbol_init = gen_cases.lock(stimulus, 0, 0, step=step)
    config = gen_cases.base_config(0, cm.TRACKING, acc_init=acc, symbol_init=symbol_init, step_init=step)
    model = PowerRecorder(lanes=gen_cases.LANES)
    result = model.run(stimulus.i, stimulus.q, gen_cases.configure(0, config))
    offsets = header_offsets(result, np.array([h.time for h in stimulus.headers]))

    # Compare each tracked frame's error with the header's true offset
    rows = []
    for frame in result.frames:
        if frame.peak_relative is None:
            continue
        powers = model.powers[frame.index]
        averaged_lane = frame.peak_relative - (frame.positions[0] - frame.origin)
        rows.append((frame.index, frame.muref, frame.timing_error / 65536, offsets[frame.index],
                     int(np.argmax(powers)) == averaged_lane))
    index, muref, error, true, same_lane = (np.array(column) for column in zip(*rows))
    return dict(index=index, muref=muref, error=error, true=true, same_lane=same_lane, difference=error - true,
                seconds=time.time() - started)


@functools.lru_cache(maxsize=None)
def drift(ppm):
    return drift_run(ppm)


SETTLED = 2
DRIFT_PPM = (20, -20)


def describe(run, ppm):
    settled = run["difference"][SETTLED:]
    same = run["same_lane"][SETTLED:]
    return (f"{ppm:+d} ppm: {len(run['difference'])} tracked frames, |e - true| at most "
            f"{np.max(np.abs(settled)):.3f} sample (rms {np.sqrt(np.mean(settled ** 2)):.3f}), "
            f"{np.count_nonzero(np.abs(settled) > 0.1)} frames beyond 0.1; "
            f"at most {np.max(np.abs(settled[same])):.3f} where the frame's own peak lane is the averaged one "
            f"and {np.count_nonzero(~same)} frames where it is not; "
            f"true offset {run['true'].min():+.2f} to {run['true'].max():+.2f}, muref swept "
            f"{run['muref'].min()} to {run['muref'].max()}, {run['seconds']:.1f} s")


@pytest.mark.parametrize("ppm", DRIFT_PPM)
def test_timing_error_from_own_powers(ppm, progress):
    run = drift(ppm)
    progress("timing error " + describe(run, ppm))
    settled = slice(SETTLED, None)
    same = run["same_lane"][settled]
    difference = run["difference"][settled]

    # Check the header drifts through the sample grid
    assert len(run["difference"]) >= 59
    assert run["muref"].max() - run["muref"].min() > 60000

    # Check the refinement where the averaged peak is this frame's own peak
    assert np.count_nonzero(same) >= len(same) // 2
    assert np.max(np.abs(difference[same])) <= 0.1

    # Check there is no half-sample sweep
    assert np.sqrt(np.mean(difference ** 2)) < 0.15
    assert np.max(np.abs(difference)) < 0.5


@pytest.mark.parametrize("ppm", DRIFT_PPM)
def test_timing_error_within_a_tenth_in_every_frame(ppm, progress):
    run = drift(ppm)
    difference = run["difference"][SETTLED:]
    worst = int(np.argmax(np.abs(difference))) + SETTLED
    progress(f"timing error {ppm:+d} ppm: worst frame {run['index'][worst]}, e {run['error'][worst]:+.3f}, "
             f"true {run['true'][worst]:+.3f}, own peak lane {'same as' if run['same_lane'][worst] else 'beside'} "
             f"the averaged one")
    assert np.max(np.abs(difference)) <= 0.1


def test_timing_error_check_fails_with_averaged_peak_lane(monkeypatch, progress):
    # Choose the peak lane by average, as the plan did before the second review
    monkeypatch.setattr(cm, "peak_lane", lambda powers, averages: int(np.argmax(averages)))
    run = drift_run(20)
    progress("timing error with the peak lane taken from the averages, " + describe(run, 20))
    with pytest.raises(AssertionError):
        assert np.max(np.abs(run["difference"][SETTLED:])) <= 0.1


def test_timing_error_check_fails_with_averaged_refinement(monkeypatch, progress):
    # Refine from the averages instead of this frame's powers
    averages = {}
    tracking_average = cm.tracking_average
    peak_refinement = cm.peak_refinement

    def keep_averages(memory, relative, powers, shift, first):
        averages["last"] = tracking_average(memory, relative, powers, shift, first)
        return averages["last"]

    monkeypatch.setattr(cm, "tracking_average", keep_averages)
    monkeypatch.setattr(cm, "peak_refinement", lambda powers, kp: peak_refinement(averages["last"], kp))
    run = drift_run(20)
    progress("timing error with the refinement taken from the averages, " + describe(run, 20))
    with pytest.raises(AssertionError):
        difference = run["difference"][SETTLED:]
        same = run["same_lane"][SETTLED:]
        assert np.max(np.abs(difference[same])) <= 0.1
        assert np.sqrt(np.mean(difference ** 2)) < 0.15


# Coarse sweep coverage

SWEEP_LANES = (24, 32, 48)


def sweep_coverage(mode, lanes):
    """How often the sweep tests each position of the sweep frame."""
    offsets, positions = cm.sweep_window_starts(mode, lanes)
    period = 2 * cm.frame_length(mode)
    assert np.array_equal(offsets % period, positions)
    return np.bincount(positions, minlength=period)


@pytest.mark.parametrize("lanes", SWEEP_LANES)
@pytest.mark.parametrize("mode", [0, 1, 2])
def test_sweep_covers_every_position(mode, lanes, progress):
    windows, frames, done = cm.sweep_plan(mode, lanes)
    H = cm.header_length(mode)
    F = cm.frame_length(mode)
    count = sweep_coverage(mode, lanes)
    offsets, _ = cm.sweep_window_starts(mode, lanes)
    last_end = int(offsets.max()) + 2 * H - 1
    result_sample = frames * 2 * F + done
    progress(f"sweep pn{H} at {lanes} lanes: J {windows}, K {frames}, {len(offsets)} windows over {2 * F} "
             f"positions, {np.count_nonzero(count == 0)} untested, {np.count_nonzero(count == 2)} tested twice, "
             f"last window ends {result_sample - last_end} samples before the result")

    # Check every position is tested and the last window ends before the result
    assert count.min() == 1 and count.max() <= 2
    assert last_end < result_sample
    assert frames == -(-(2 * F - (windows - 1) * 2 * H) // lanes)
    if mode == 1:
        assert frames == -(-1610 // lanes)


def test_sweep_coverage_check_fails_with_short_sweep(monkeypatch, progress):
    # Run the sweep for ceil(2H / LANES) frames only
    sweep_plan = cm.sweep_plan

    def short_plan(mode, lanes):
        windows, _, done = sweep_plan(mode, lanes)
        return windows, -(-2 * cm.header_length(mode) // lanes), done

    monkeypatch.setattr(cm, "sweep_plan", short_plan)
    for lanes in SWEEP_LANES:
        windows, frames, _ = cm.sweep_plan(1, lanes)
        first = (windows - 1) * 2 * cm.header_length(1) + frames * lanes
        count = sweep_coverage(1, lanes)
        missed = np.flatnonzero(count == 0)
        progress(f"short pn595 sweep at {lanes} lanes: positions {missed[0]} to {missed[-1]} untested "
                 f"({len(missed) / len(count):.1%})")
        assert missed[0] == first and missed[-1] == 2 * cm.frame_length(1) - 1
        assert len(missed) == 2 * cm.frame_length(1) - first


# PN595 acquisition at the end of the sweep frame

def pn595_acquisition(header_sample, lanes=gen_cases.LANES):
    mode = 1
    _, sweep_frames, _ = cm.sweep_plan(mode, lanes)
    frames = sweep_frames + cm.fine_frames(lanes) + 6
    lead = int(header_sample // 2)
    stimulus = st.make_stimulus([st.Segment(mode, frames, lead=lead)], seed=71 + lead,
                                tau=header_sample - 2 * lead, snr_db=25, carrier_hz=150.0)
    config = gen_cases.base_config(mode, cm.COARSE)
    return cm.Model(lanes=lanes).run(stimulus.i, stimulus.q, gen_cases.configure(0, config))


@pytest.mark.parametrize("header", [8360.3, 8600.3, 8749.6])
def test_pn595_acquisition_at_sweep_end(header, progress):
    started = time.time()
    result = pn595_acquisition(header)
    F = cm.frame_length(1)
    sweeps = [s for s in result.sweeps if s.mode == 1]
    sweep = sweeps[0]
    position = (header - 0.5) % (2 * F)
    error = (sweep.best_position - position + F) % (2 * F) - F
    fine = [f for f in result.frames if f.fine_peak is not None]
    tracked = [f for f in result.frames if f.peak_relative is not None]
    progress(f"pn595 header at sample {header} (sweep position {position:.1f}): coarse position "
             f"{sweep.best_position} ({error:+.1f}), fine peak {fine[0].fine_peak if fine else None}, "
             f"tracked peaks rp {[f.peak_relative for f in tracked]} with origin {[f.origin for f in tracked]}, "
             f"{time.time() - started:.1f} s")

    # Check the coarse result, the fine peak and tracking
    assert sweep.found and abs(error) <= 1.0
    assert len(sweeps) == 1
    assert len(fine) == 1 and abs(fine[0].fine_peak - 256) <= 2
    assert len(tracked) >= 4
    assert all(f.state == cm.TRACKING for f in result.frames[tracked[0].index - 1:])
    assert tracked[0].origin == cm.tracking_entry(fine[0].fine_peak, 1)[1]
    assert tracked[0].peak_relative == 256
    assert all(abs(f.peak_relative - 256) <= 1 for f in tracked)
    assert all(f.missed == 0 for f in tracked)
