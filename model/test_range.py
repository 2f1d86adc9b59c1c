# Acquisition range checks

import os
import sys
import time

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acquisition_range as ar
import ctr_model as cm
import gen_cases
import stimulus as st


# Interval step quantum

@pytest.mark.parametrize("mode, moved", [(0, 0.001), (2, 0.0011)])
def test_one_step_moves_a_frame_by_a_thousandth(mode, moved, progress):
    F = cm.frame_length(mode)

    def frame_span(step):
        acc, strobes, n = 0, [], 0
        while len(strobes) <= F:
            acc, strobe, mu = cm.interval_step(acc, step)
            if strobe:
                strobes.append(n - 2 + mu / 65536)
            n += 1
        return strobes[F] - strobes[0]

    span = frame_span(0x800000)
    shift = frame_span(0x7FFFFF) - span
    progress(f"pn{cm.header_length(mode)}: a frame spans {span:.4f} samples at 0x800000 and {shift:+.4f} more at "
             f"0x7fffff")
    assert span == 2 * F
    assert abs(shift - moved) < 0.0001


# Carrier estimate at the carrier edge

def loaded_lock(mode, carrier, frames=4, offset=0.0, seed=61):
    stimulus = st.make_stimulus([st.Segment(mode, frames, lead=20)], seed=seed, tau=0.5, snr_db=25,
                                carrier_hz=ar.stimulus_hz(carrier))
    acc, symbol_init = gen_cases.lock(stimulus, mode, 0, offset=offset)
    config = gen_cases.base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    result = cm.Model(lanes=ar.LANES).run(stimulus.i, stimulus.q, gen_cases.configure(0, config))
    return [f for f in result.frames if f.peak_relative is not None]


@pytest.mark.parametrize("mode, carrier", [(0, 10000), (0, -10000), (2, 6000), (2, -6000)])
def test_carrier_estimate_at_edge(mode, carrier, progress):
    tracked = loaded_lock(mode, carrier)
    first = tracked[0]
    error = ar.carrier_residual(first, carrier)
    progress(f"pn{cm.header_length(mode)} at {carrier:+d} Hz: first header power {first.peak_raw}, rp "
             f"{first.peak_relative}, estimate {'used' if first.estimated else 'skipped'}, word off by "
             f"{error:+.0f} Hz, later headers found {[f.found for f in tracked[1:]]}")
    assert first.found and first.estimated
    assert abs(error) < 200
    assert all(f.found for f in tracked[1:])


def test_first_header_missed_beyond_carrier_edge(progress):
    tracked = loaded_lock(0, 12000)
    first = tracked[0]
    progress(f"pn420 at +12000 Hz: first header power {first.peak_raw} against {cm.Config().track_threshold}")
    assert not first.found and not first.estimated


def test_estimate_waits_for_a_central_peak_lane(progress):
    # Load the lock two samples late, so the first peak lies at rp 258 beside the central lanes
    carrier = 3000
    tracked = loaded_lock(0, carrier, frames=12, offset=-2.0)
    estimate = next(f for f in tracked if f.estimated)
    error = ar.carrier_residual(estimate, carrier)
    turn = ar.FULL_RATE / (2 * cm.frame_length(0))
    progress(f"pn420 at {carrier:+d} Hz, lock two samples late: first rp {tracked[0].peak_relative}, estimate "
             f"in tracked frame {tracked.index(estimate) + 1} at rp {estimate.peak_relative}, word off by "
             f"{error:+.0f} Hz ({error / turn:+.3f} turns a frame), frames sent "
             f"{[f.index for f in tracked if f.sent]}")
    assert tracked[0].peak_relative == 258 and not tracked[0].estimated
    assert estimate is tracked[1] and tracked[2].estimate_pass == 2
    assert abs(ar.carrier_residual(tracked[2], carrier) / turn) < 0.05
    assert not any(f.sent and not f.settled for f in tracked) and not any(f.sent for f in tracked[:3])


# Sweep drift

def test_sweep_passes_over_forward_drift_only(progress):
    started = time.time()
    shares = {ppm: ar.passed_over(2, ppm, step=0.5) for ppm in (-80, 0, 80, 100)}
    start, least = ar.sweep_distance(2, 80, step=0.5)
    position = int(np.flatnonzero(start == 9400.0)[0])
    progress("pn945 sweep passes over " + ", ".join(f"{100 * s:.2f}% at {p:+d} ppm" for p, s in shares.items())
             + f"; a header at 9400 at +80 ppm stays {least[position]:.2f} samples from every window, "
               f"{time.time() - started:.1f} s")
    assert shares[-80] == shares[0] == 0
    assert 0.02 < shares[80] < shares[100] < 0.05
    assert least[position] > 1


# Residual timing error

def test_body_timing_at_zero_ppm(progress):
    stimulus, result = ar.tracking_run(0, 0, frames=24)
    timing = ar.body_timing(stimulus, result, settled=8)
    progress("residual " + ar.describe_timing(0, 0, timing))
    assert timing["frames"] >= 14
    assert timing["drift"] <= 0.256 + 0.01
    assert timing["worst"] < 1
