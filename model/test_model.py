# Reference model checks

import filecmp
import functools
import math
import os
import sys
import time
from dataclasses import replace

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ctr_model as cm
import gen_cases
import stimulus as st


# Arithmetic

def test_rounding_ties_away_from_zero():
    assert [cm.rnd(x, 1) for x in (-3, -2, -1, 1, 2, 3)] == [-2, -1, -1, 1, 1, 2]
    assert [cm.rnd(x, 2) for x in (-6, -5, -2, 2, 5, 6)] == [-2, -1, -1, 1, 1, 2]
    assert cm.rnd(0, 4) == 0
    values = np.arange(-5000, 5001)
    for k in (1, 2, 4, 11, 16):
        assert np.array_equal(cm.rnd_array(values, k), [cm.rnd(int(v), k) for v in values])


def test_saturation():
    assert cm.sat(2048, 12) == 2047
    assert cm.sat(-2049, 12) == -2048
    assert cm.sat(-300, 8) == -128
    assert cm.sat_unsigned(-1, 16) == 0
    assert cm.sat_unsigned(70000, 16) == 65535
    assert cm.wrap(0x18000, 16) == -32768


def test_lfsr_periods():
    assert cm.lfsr_period(0) == 255
    assert cm.lfsr_period(1) == 1023
    assert cm.lfsr_period(2) == 511
    for mode in (0, 1, 2):
        chips = cm.pn_chips(mode)
        assert len(chips) == cm.HEADER[mode]
        assert chips[:cm.GENERATOR[mode][0]] == [1] * cm.GENERATOR[mode][0]


def test_sine_table_symmetry():
    assert cm.QUARTER[0] == 0 and cm.QUARTER[256] == 2047
    assert all(a <= b for a, b in zip(cm.QUARTER, cm.QUARTER[1:]))
    for a in range(1024):
        s, c = cm.table_entry(a)
        assert (s, c) == (-cm.table_entry((1024 - a) % 1024)[0], cm.table_entry((1024 - a) % 1024)[1])
        assert c == cm.table_entry((a + 256) % 1024)[0]
        assert abs(s * s + c * c - 2047 * 2047) < 2 * 2047
        assert abs(s - 2047 * math.sin(2 * math.pi * a / 1024)) <= 0.5
    assert cm.sin_cos(0) == (0, 2047)
    assert cm.sin_cos(1 << 30) == (2047, 0)
    assert cm.table_address((1 << 21) - 1) == 0 and cm.table_address(1 << 21) == 1
    assert cm.table_address(0xFFFFFFFF) == 0


def test_rotation():
    assert cm.rotate(1000, -700, 0, 12) == (1000, -700)
    assert cm.rotate(1000, 0, 1 << 30, 12) == (0, -1000)
    assert cm.rotate(2047, 2047, 1 << 29, 12)[0] == 2047
    rng = np.random.default_rng(3)
    x = rng.integers(-2048, 2048, 500)
    y = rng.integers(-2048, 2048, 500)
    p = rng.integers(0, 1 << 32, 500)
    vi, vq = cm.rotate_array(x, y, p, 10)
    assert [(int(a), int(b)) for a, b in zip(vi, vq)] == [cm.rotate(int(a), int(b), int(c), 10)
                                                        for a, b, c in zip(x, y, p)]


def test_farrow_cubic_exact_up_to_rounding():
    rng = np.random.default_rng(5)
    worst = 0.0
    for _ in range(3000):
        degree = int(rng.integers(0, 4))
        coefficients = rng.uniform(-1, 1, degree + 1)
        scale = 1800 / max(1.0, sum(abs(coefficients)) * 2 ** degree)

        def value(t):
            return scale * sum(c * t ** j for j, c in enumerate(coefficients))

        # Use integer samples of a polynomial whose values are integers at the sample points
        points = [int(round(value(t))) for t in (-1, 0, 1, 2)]
        a, b, c, d = points
        mu = int(rng.integers(0, 65536))
        f = mu / 65536
        exact = (b + f * ((-2 * a - 3 * b + 6 * c - d) + f * ((3 * a - 6 * b + 3 * c)
                 + f * (-a + 3 * b - 3 * c + d))) / 6)
        got = cm.farrow(a, b, c, d, mu)
        worst = max(worst, abs(got - exact / 4))
        assert abs(got - exact / 4) <= 1.0
    assert cm.farrow(100, 200, 300, 400, 0) == cm.rnd(6 * 200 * 10923, 18)
    a = rng.integers(-2048, 2048, (4, 400))
    mu = rng.integers(0, 65536, 400)
    assert np.array_equal(cm.farrow_array(*a, mu), [cm.farrow(*map(int, a[:, k]), int(mu[k])) for k in range(400)])


def test_interval_accumulator():
    acc, strobe, mu = cm.interval_step(0x800000, 0x800000)
    assert (acc, strobe, mu) == (0, True, 0xFFFF)
    acc, strobe, mu = cm.interval_step(0x7FFFFF, 0x800000)
    assert (acc, strobe, mu) == (0xFFFFFF, False, None)
    acc, strobe, mu = cm.interval_step(0xC00000, 0x800000)
    assert (acc, strobe, mu) == (0x400000, True, 0x8000)
    assert cm.interval_step(0xC00001, 0x800000)[2] == 0x7FFF

    # Floor mu where rounding would give 0xC000
    assert cm.interval_step(0xA00040, 0x800000)[2] == 0xBFFF
    acc = np.array([0x800001, 0xA00040, 0xC00000, 0xFFFFFF])
    assert cm.interval_mu(acc).tolist() == [cm.interval_step(int(a), 0x800000)[2] for a in acc]


def test_step_phase_rounds_to_sixteen_bits():
    assert cm.step_phase(0x7FFFF0) == 0x8000
    assert cm.step_phase(0x80007F) == 0x8000
    assert cm.step_phase(0x800080) == 0x8001
    assert cm.step_phase(0xFFFFFF) == 0xFFFF
    assert cm.step_phase(0) == 0


def test_cordic_angle_error(progress):
    rng = np.random.default_rng(7)
    worst = 0.0
    for _ in range(20000):
        radius = rng.uniform(30000, 520000)
        angle = rng.uniform(0, 2 * math.pi)
        a_i = int(round(radius * math.cos(angle)))
        a_q = int(round(radius * math.sin(angle)))
        reference = math.atan2(a_q, a_i) / (2 * math.pi) * 65536
        error = (cm.cordic(a_i, a_q) - reference + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    progress(f"CORDIC worst error {worst:.2f} LSB of 2^-16 turn for magnitudes 30000 to 520000")
    assert worst <= 4.0
    assert cm.cordic(100000, 0) == 0
    assert cm.cordic(-100000, 0) == 0x8000
    assert abs(cm.cordic(0, 100000) - 0x4000) <= 2


def test_loop_pieces():
    assert cm.refine(100, 200, 100) == 0
    assert cm.refine(0, 100, 100) == 128
    assert cm.refine(100, 100, 0) == -128
    assert cm.refine(50, 100, 75) == 42
    assert cm.refine(5, 5, 5) == 0
    assert cm.refine(900, 300, 10) == -128
    assert cm.peak_refinement([50, 100, 75], 1) == 42
    assert cm.peak_refinement([100, 50, 75], 0) == 0
    assert cm.peak_refinement([50, 75, 100], 2) == 0
    assert cm.origin_step(257, 0) == 1 and cm.origin_step(256, 128) == 0 and cm.origin_step(255, 0) == -1
    assert cm.origin_step(256, -128) == 0 and cm.origin_step(258, -256) == 1
    assert cm.count_missed(3, 99, 100) == 4 and cm.count_missed(15, 0, 1) == 15
    assert cm.count_missed(7, 100, 100) == 0
    assert cm.timing_error(256, 0, 32768) == (0, 0)
    assert cm.timing_error(300, 0, 32768)[1] == 131071
    tint, step = cm.timing_filter(0x800000, 65536, 32, 8)
    assert (tint, step) == (0x800000 - 128, 0x800000 - 128 - 512)
    assert cm.timing_filter(0x800000, 2047, 1, 0) == (0x800000, 0x800000)
    assert cm.timing_filter(0x800000, 2048, 1, 0) == (0x800000, 0x800000 - 1)
    assert cm.timing_filter(100, 131071, 32, 255) == (0, 0)
    assert cm.timing_filter((1 << 24) - 100, -131071, 0, 255) == ((1 << 24) - 1, (1 << 24) - 1)
    cint, word = cm.carrier_filter(0, 100, 16, 32)
    assert (cint, word) == (200, 300)
    assert cm.body_slope(-1000, 0) == cm.rnd(-1000 * 63913, 12)
    assert [cm.SLOPE_FACTOR[m] for m in (0, 1, 2)] == [(1 << 28) // cm.frame_length(m) for m in (0, 1, 2)]
    assert cm.average(0, 10) == 3 and cm.average(10, 0) == 7 and cm.average(1, 0) == 1
    assert cm.power(160, -16) == 101


def test_carrier_estimate_pieces():
    assert [cm.CARRIER_FACTOR[m] for m in (0, 1, 2)] == [639132, 451152, 284059]
    assert all(cm.CARRIER_FACTOR[m] == round(2 ** 28 / cm.HEADER[m]) for m in (0, 1, 2))
    assert cm.estimate_lanes(24) == (11, 12, 13)
    for first, second in ((0x0100, 0x0200), (0xFFC0, 0x0010), (0x4000, 0x3F00), (0x7FF0, 0x8010)):
        radius = 200000
        half_i = int(round(radius * math.cos(2 * math.pi * first / 65536)))
        half_q = int(round(radius * math.sin(2 * math.pi * first / 65536)))
        a_i = half_i + int(round(radius * math.cos(2 * math.pi * second / 65536)))
        a_q = half_q + int(round(radius * math.sin(2 * math.pi * second / 65536)))
        theta1, theta2, error, cint = cm.carrier_estimate(0x100, half_i, half_q, a_i, a_q, 0)
        assert abs(cm.wrap(theta1 - first, 16)) <= 4 and abs(cm.wrap(theta2 - second, 16)) <= 4
        assert error == cm.wrap(theta2 - theta1, 16) and abs(error - cm.wrap(second - first, 16)) <= 8
        assert cint == (0x100 + cm.rnd(error * 639132, 12)) & cm.MASK32
    assert cm.carrier_estimate(5, 1000, 0, 2000, 0, 2)[3] == 5


def test_acquisition_pieces():
    assert cm.sweep_plan(0, 32) == (10, 27, 10 * 840 - 8400 + 27 * 32 + 64)
    assert cm.sweep_plan(1, 32)[1] == -(-1610 // 32)
    assert cm.sweep_plan(2, 24)[1] == -(-1890 // 24)
    offsets, positions = cm.sweep_window_starts(0, 32)
    assert sorted(set(positions.tolist())) == list(range(8400))
    assert cm.alignment_sample(100, 50, 0, 0) == 101
    assert cm.alignment_sample(100, 650, 600, 0) == 701
    assert cm.alignment_sample(8399, 1000, 0, 0) == 8400
    assert cm.alignment_sample(999, 1000, 0, 0) == 1000 + 8400
    samples = np.array([8, 10, 12, 14])
    assert cm.aligning_strobe(samples, np.array([1, 0x8000, 5, 5]), 10) == 1
    assert cm.aligning_strobe(samples, np.array([1, 0x7FFF, 5, 5]), 10) == 2
    assert cm.aligning_strobe(samples, np.array([1, 2, 3, 4]), 11) == 2
    assert cm.aligning_strobe(samples, np.array([1, 2, 3, 4]), 14) is None
    assert cm.fine_frames(32) == 16 and cm.fine_frames(24) == 22 and cm.fine_frames(48) == 11
    assert cm.fine_base(16, 32) == 480 and cm.fine_base(22, 24) == 488 and cm.fine_base(11, 48) == 464
    assert cm.fine_threshold(0x400000) == 0x100000 and cm.fine_threshold(7) == 1
    assert cm.tracking_entry(256, 0) == (0, 0)
    assert cm.tracking_entry(257, 0) == (0, 1)
    assert cm.tracking_entry(260, 0) == (4200 - 2, 0)
    assert cm.tracking_entry(251, 0) == (3, 1)
    assert cm.tracking_entry(0, 2) == (128, 0)
    assert cm.tracking_entry(511, 1) == (4375 - 127, 1)


def test_lane_correlation_matches_definition():
    rng = np.random.default_rng(9)
    c_i = rng.integers(-128, 128, 2000)
    c_q = rng.integers(-128, 128, 2000)
    for mode in (0, 1, 2):
        chips = cm.pn_chips(mode)
        length = 2 * cm.HEADER[mode]
        expected_i = sum((1 - 2 * chips[j >> 1]) * (c_i[j] + c_q[j]) for j in range(length))
        expected_q = sum((1 - 2 * chips[j >> 1]) * (c_q[j] - c_i[j]) for j in range(length))
        assert cm.lane_correlation(c_i[:length], c_q[:length], mode) == (expected_i, expected_q)
        sums = (c_i + c_q).astype(np.int16)
        differences = (c_q - c_i).astype(np.int16)
        a_i, a_q = cm.window_correlations(sums, differences, [0, 3], mode)
        assert (a_i[0], a_q[0]) == (expected_i, expected_q)
        assert (a_i[1], a_q[1]) == cm.lane_correlation(c_i[3:3 + length], c_q[3:3 + length], mode)


def test_front_end_matches_scalar_definition():
    rng = np.random.default_rng(11)
    count = 3000
    samples_i = rng.integers(-2048, 2048, count)
    samples_q = rng.integers(-2048, 2048, count)
    config = cm.Config(start_state=cm.COARSE, restart=1, freq_init=0x12345678, step_init=0x80F1, acc_init=0x4321)
    events = gen_cases.configure(0, config)
    result = cm.run(samples_i, samples_q, events)

    # Replay the NCO, accumulator and interpolator one sample at a time
    phi, acc, step, freq = 0, 0x432100, 0x80F100, 0x12345678
    history = [(0, 0)] * 3
    strobes = []
    for n in range(count):
        y = cm.rotate(int(samples_i[n]), int(samples_q[n]), phi, 12)
        acc, strobe, mu = cm.interval_step(acc, step)
        if strobe:
            a, b, c = history
            strobes.append((n, mu, cm.farrow(a[0], b[0], c[0], y[0], mu), cm.farrow(a[1], b[1], c[1], y[1], mu)))
        history = history[1:] + [y]
        phi = (phi + freq) & cm.MASK32
    assert len(strobes) == len(result.strobe_sample)
    for k, (n, mu, s_i, s_q) in enumerate(strobes):
        assert (n, mu, s_i, s_q) == (result.strobe_sample[k], result.strobe_mu[k], result.strobe_i[k],
                                     result.strobe_q[k])


# Test cases

@functools.lru_cache(maxsize=None)
def built_case(name):
    builders = {b.__name__: b for b in gen_cases.BUILDERS + gen_cases.LONG_BUILDERS}
    case, _ = gen_cases.build(builders[name])
    return case


@pytest.mark.parametrize("name", [b.__name__ for b in gen_cases.BUILDERS])
def test_case_output(name, progress, tmp_path):
    started = time.time()
    case = built_case(name)
    result = case.result
    symbols = result.symbols
    progress(f"case {name}: {len(case.samples_i)} samples, {len(symbols)} symbols, "
             f"{time.time() - started:.1f} s")
    silent = name in gen_cases.SILENT
    assert (len(symbols) == 0) == silent
    if not silent:
        assert symbols["frame_start"].sum() >= 1
        frames = np.unique(symbols["frame"])
        for frame in frames[:-1]:
            rows = symbols[symbols["frame"] == frame]
            F = cm.frame_length(int(rows["pn"][0]))
            cut_by_reset = name == "reset_core" and rows["trigger"][-1] < case.facts["reset"]
            assert rows["frame_start"][0] == 1 and rows["frame_start"][1:].sum() == 0
            if cut_by_reset:
                continue
            assert len(rows) == F
            assert rows["header"].sum() == cm.HEADER[int(rows["pn"][0])]
    if name == "fine":
        fine = [f for f in result.frames if f.positions is not None]
        frames = cm.fine_frames(gen_cases.LANES)
        assert [f.fine_frame for f in fine] == list(range(1, frames + 1))
        assert fine[0].positions[0] == 0 and fine[-1].positions[1] == cm.POWER_WORDS - 1
        assert fine[-1].fine_peak == 40
        assert all(f.state == cm.FINE for f in result.frames)
        assert [status[0] & 3 for _, status in case.status] == [cm.FINE, cm.TRACKING]
    if name == "pn945":
        pair = case.facts["consecutive_strobe"]
        assert np.count_nonzero(np.diff(result.strobe_sample) == 1) >= 1
        assert symbols["trigger"][0] < pair < symbols["trigger"][-1]
    if name == "mode_change":
        assert sorted(set(symbols["pn"].tolist())) == [0, 2]
        assert sum(1 for f in result.frames if f.cut) == 2
        for frame in (f for f in result.frames if f.sent):
            first = frame.first_strobe + cm.frame_length(frame.mode) + cm.READ_AHEAD
            rows = symbols[symbols["frame"] == frame.index]
            assert rows["trigger"][0] == result.strobe_sample[first]
    if name == "reset_core":
        # The reset cuts the frame that leaves, and the new stream's timing never settles in the case
        assert symbols["trigger"][0] < symbols["trigger"][-1] < case.facts["reset"]
    if len(case.samples_i):
        check_status(case)

    # Compare with the committed files
    committed = os.path.join(gen_cases.CASES_DIR, name)
    assert os.path.isdir(committed), f"tests/cases/{name} is missing: run model/gen_cases.py"
    gen_cases.write_case(case, str(tmp_path))
    files = ["meta.hex", "samples.hex", "events.hex", "expected.hex"]
    if len(case.samples_i):
        files.append("status.hex")
    for file in files:
        assert filecmp.cmp(os.path.join(committed, file), tmp_path / file, shallow=False), \
            f"tests/cases/{name}/{file} is out of date: run model/gen_cases.py"


def status_fields(words):
    status, power, position, error, freq, step_phase, coarse, errors = words
    return dict(state=status & 3, configured=status >> 2 & 1, live=status >> 3 & 3, missed=status >> 8 & 15,
                frames=status >> 16, power=power, position=position & 0xFFFF, origin=position >> 16,
                error=cm.wrap(error, 32), freq=freq, step=step_phase & 0xFFFF, phase=step_phase >> 16,
                coarse=coarse & 0xFFFF, sweeps=coarse >> 16, errors=errors)


def check_status(case):
    """Hold each status check to what the case's frames and sweeps show."""
    result = case.result
    assert [sample for sample, _ in case.status][-1] == len(case.samples_i)
    assert [sample for sample, _ in case.status] == sorted(set(sample for sample, _ in case.status))
    final = status_fields(case.status[-1][1])
    assert final["live"] == 0 and final["errors"] == 0
    assert final["configured"] == 1
    era = result.frames[-1].era if result.frames else 0
    starts = result.symbols["frame"][result.symbols["frame_start"] == 1]
    assert final["frames"] == sum(1 for index in starts if result.frames[index].era == era)
    tracked = [f for f in result.frames if f.peak_relative is not None and f.era == era]
    fine = [f for f in result.frames if f.fine_peak is not None and f.era == era]
    if tracked:
        last = tracked[-1]
        assert final["power"] == last.peak_power
        assert final["error"] == last.timing_error_clamped
        assert final["phase"] == last.theta
    elif fine:
        assert final["power"] == fine[-1].fine_power and final["position"] == fine[-1].fine_peak
        assert final["error"] == 0 and final["phase"] == 0
    else:
        assert final["power"] == 0 and final["error"] == 0 and final["phase"] == 0

    # A fine search that found its peak enters tracking at the strobe that ends its last frame
    entered = bool(fine) and not tracked and fine[-1].entry_index is not None
    assert final["state"] == (cm.TRACKING if entered else result.frames[-1].state) or not result.frames


@pytest.mark.parametrize("name", ["reset_core", "mode_change"])
def test_mid_run_status(name):
    case = built_case(name)
    checks = [status_fields(words) for _, words in case.status]
    assert len(checks) == len(case.checks) + 1
    for sample, words in case.status[:-1]:
        fields = status_fields(words)
        assert fields["state"] == cm.TRACKING and fields["configured"] == 1 and fields["live"] == 0
    if name == "reset_core":
        before, after = checks[0], checks[-1]
        assert before["frames"] == 1 and after["frames"] == 0
        assert before["phase"] != after["phase"]
    else:
        assert [c["frames"] for c in checks] == [0, 1, 2, 2]


def test_committed_cases_are_the_generated_ones():
    folders = sorted(d for d in os.listdir(gen_cases.CASES_DIR)
                     if os.path.isdir(os.path.join(gen_cases.CASES_DIR, d)))
    assert folders == sorted(b.__name__ for b in gen_cases.BUILDERS)


def test_header_symbols_decode(progress):
    case = built_case("workload")
    symbols = case.result.symbols
    rows = symbols[symbols["frame"] == np.unique(symbols["frame"])[0]]
    chips = np.array(cm.pn_chips(0))
    header = rows[rows["header"] == 1]
    signs = np.sign(header["i"] + header["q"])
    agreement = np.mean(signs == 1 - 2 * chips)
    progress(f"workload header chips decoded from the east port: {agreement:.4f}")
    assert agreement > 0.99


# Restart and lock rules

@functools.lru_cache(maxsize=None)
def short_stream(frames=4):
    return st.make_stimulus([st.Segment(0, frames, lead=20)], seed=61, tau=0.4, snr_db=28)


def test_apply_without_restart_replaces_waiting_restart():
    # Take eight frames more than the other short runs, so that a frame is sent once the timing settles
    stimulus = short_stream(frames=12)
    acc, symbol_init = gen_cases.lock(stimulus, 0, 0)
    config = gen_cases.base_config(0, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
    middle = int(stimulus.headers[1].time) + 3000
    events = gen_cases.configure(0, config)
    waiting = events + gen_cases.configure(middle, config)
    replaced = waiting + gen_cases.configure(middle + 10, replace(config, restart=0, timing_kp=20))
    assert sum(f.cut for f in cm.run(stimulus.i, stimulus.q, waiting).frames) == 1
    result = cm.run(stimulus.i, stimulus.q, replaced)
    assert not any(f.cut for f in result.frames)
    assert len(result.symbols) > 0


def test_missed_headers_stop_at_fifteen_and_hold_the_loops():
    stimulus = short_stream()
    acc, symbol_init = gen_cases.lock(stimulus, 0, 0)
    config = gen_cases.base_config(0, cm.TRACKING, acc_init=acc, symbol_init=symbol_init, loss_limit=0)
    silence = 24 * 2 * cm.frame_length(0)
    samples_i = np.concatenate([stimulus.i, np.zeros(silence, dtype=np.int64)])
    samples_q = np.concatenate([stimulus.q, np.zeros(silence, dtype=np.int64)])
    result = cm.run(samples_i, samples_q, gen_cases.configure(0, config))
    tracked = [f for f in result.frames if f.missed is not None]
    missed = [f.missed for f in tracked]
    assert missed[:2] == [0, 0] and max(missed) == cm.MISSED_LIMIT and missed[-1] == cm.MISSED_LIMIT
    assert all(f.state == cm.TRACKING for f in result.frames)
    assert len({(f.tint, f.step, f.next_origin) for f in tracked if f.missed}) == 1


# Review findings

PPM_TIMING = (0, 100, -100)


def frame_offsets(result, headers):
    offsets = []
    for frame in result.frames:
        instant = frame.nref - 2 + frame.muref / 65536
        offsets.append(instant - headers[np.argmin(np.abs(headers - instant))])
    return np.array(offsets)


@functools.lru_cache(maxsize=None)
def r1_run(ppm, timing=None):
    if ppm == 100 and timing is None:
        case = built_case("long_ppm")
    else:
        gains = {} if timing is None else dict(timing_kp=timing[0], timing_ki=timing[1])
        case = gen_cases.r1_case(ppm, **gains)
        gen_cases.run_model(case)
    return case.result, frame_offsets(case.result, case.facts["headers"])


@pytest.mark.parametrize("ppm", PPM_TIMING)
def test_r1_timing_loop_settles(ppm, progress):
    result, offsets = r1_run(ppm)
    frames = result.frames
    tracked = [f for f in frames if f.step is not None]
    assert len(frames) >= 59 and all(f.state == cm.TRACKING for f in frames)
    assert all(f.missed == 0 for f in tracked)

    # Count F strobes between frame starts
    starts = [int(np.searchsorted(result.strobe_sample, f.nref)) for f in frames]
    assert all(b - a == cm.frame_length(0) for a, b in zip(starts, starts[1:]))

    errors = np.array([f.timing_error_clamped for f in tracked]) / 65536
    steps = np.array([f.step for f in tracked]) / 256
    target = 32768 / (1 + ppm * 1e-6)
    progress(f"R1 {ppm:+d} ppm, timing kp {gen_cases.TIMING_KP} ki {gen_cases.TIMING_KI}: |e| after frame 30 "
             f"at most {np.max(np.abs(errors[30:])):.2f} samples, mean step of the last 20 frames "
             f"{steps[-20:].mean():.2f} against {target:.2f}, frame start at most "
             f"{np.max(np.abs(offsets[30:])):.2f} samples off the header (rms {np.sqrt(np.mean(offsets[30:] ** 2)):.2f})")
    assert abs(steps[-20:].mean() - target) < 1.0
    assert np.max(np.abs(errors[30:])) < 1.0
    assert np.max(np.abs(offsets[30:])) < 1.0


R3_CASES = ["long_acquire_0", "long_acquire_3000", "long_acquire_8300", "long_acquire_pn945"]


@pytest.mark.parametrize("name", R3_CASES)
def test_r3_acquisition(name, progress):
    started = time.time()
    case = built_case(name)
    result = case.result
    mode = result.frames[-1].mode
    F = cm.frame_length(mode)
    header = case.facts["header"]
    sweep = next(s for s in result.sweeps if s.found)
    fine = [f for f in result.frames if f.state == cm.FINE]
    tracked = [f for f in result.frames if f.peak_relative is not None]
    assert fine and tracked, "acquisition did not reach tracking"

    # Check the coarse position and the strobe that became symbol 0
    position = (header - 0.5) % (2 * F)
    assert abs((sweep.best_position - position + F) % (2 * F) - F) <= 1.0
    aligned = fine[0]
    before = aligned.first_strobe - 1
    assert aligned.nref > sweep.align_sample or (aligned.nref == sweep.align_sample and aligned.muref >= 0x8000)
    assert result.strobe_sample[before] < sweep.align_sample or (
        result.strobe_sample[before] == sweep.align_sample and result.strobe_mu[before] < 0x8000)

    # Check the tracking entry and the first tracked header
    last_fine = fine[-1]
    assert last_fine.fine_frame == cm.fine_frames(gen_cases.LANES)
    index, origin = cm.tracking_entry(last_fine.fine_peak, mode)
    assert result.strobe_index[last_fine.first_strobe + F] == index
    first = tracked[0]
    limit = (case.facts["sweep_frames"] + cm.fine_frames(gen_cases.LANES) + 5) * 2 * F
    headers = header + 2 * F * np.arange(len(result.frames) + 2)
    offsets = frame_offsets(result, headers)
    progress(f"R3 {name}: coarse position {sweep.best_position} (header window at {position:.1f}), fine peak "
             f"{last_fine.fine_peak}, first tracked header at sample {first.nref} (limit {limit}) with rp "
             f"{first.peak_relative} and origin {first.origin}, frame starts in tracking at most "
             f"{np.max(np.abs(offsets[first.index:])):.2f} samples off the header, "
             f"{len(np.unique(result.symbols['frame']))} frames sent, {time.time() - started:.1f} s")
    assert first.origin == origin and first.index == last_fine.index + 2
    assert first.nref <= limit
    assert abs(first.peak_relative - 256) <= 1
    assert np.max(np.abs(offsets[first.index:])) < 1.0
    assert all(f.state == cm.TRACKING for f in result.frames[first.index - 1:])
    assert len(np.unique(result.symbols["frame"])) == 2

    # Check the status after the sweep, after the fine search's scan and at the end
    swept, scanned, final = (status_fields(words) for _, words in case.status)
    assert (swept["state"], swept["sweeps"], swept["coarse"]) == (cm.COARSE, 1, sweep.best_position)
    assert swept["power"] == sweep.best_power and swept["position"] == 0
    assert (scanned["state"], scanned["position"], scanned["power"]) == (cm.FINE, last_fine.fine_peak,
                                                                         last_fine.fine_power)
    assert scanned["origin"] == origin and scanned["sweeps"] == 1
    assert final["state"] == cm.TRACKING and final["frames"] == 2 and final["sweeps"] == 1


@functools.lru_cache(maxsize=None)
def edge_stimulus():
    return st.make_stimulus([st.Segment(0, 30, lead=300)], seed=41, tau=0.5, snr_db=25)


@pytest.mark.parametrize("lanes", [24, 32, 48])
@pytest.mark.parametrize("position", [0, 1, 510, 511])
def test_r6_fine_search_edges(lanes, position, progress):
    stimulus = edge_stimulus()
    acc, symbol_init = gen_cases.lock(stimulus, 0, 0, offset=256.5 - position)
    config = gen_cases.base_config(0, cm.FINE, acc_init=acc, symbol_init=symbol_init)
    M = cm.fine_frames(lanes)
    limit = (M + 5) * 2 * cm.frame_length(0) + 600
    result = cm.Model(lanes=lanes).run(stimulus.i[:limit], stimulus.q[:limit], gen_cases.configure(0, config))
    fine = [f for f in result.frames if f.positions is not None and f.state == cm.FINE]
    assert [f.fine_frame for f in fine] == list(range(1, M + 1))
    for f in fine:
        base = cm.fine_base(f.fine_frame, lanes)
        assert base - 1 <= f.positions[0] <= base + 1
        assert f.positions[1] <= cm.POWER_WORDS
    peak = fine[-1].fine_peak
    tracking = [f for f in result.frames if f.peak_relative is not None]
    progress(f"R6 {lanes} lanes, header at {position}: fine peak {peak}, first tracking rp "
             f"{tracking[0].peak_relative} with origin {tracking[0].origin}")
    assert abs(peak - position) <= 1
    assert tracking[0].origin == cm.tracking_entry(peak, 0)[1]
    assert abs(tracking[0].peak_relative - 256) <= 1


@functools.lru_cache(maxsize=None)
def long_tracking(ppm):
    frames = int(os.environ.get("CTR_LONG_FRAMES", "2000"))
    started = time.time()
    stimulus = st.make_stimulus([st.Segment(0, frames, lead=100)], seed=51, tau=0.3, ppm=ppm, snr_db=25,
                                carrier_hz=100.0)
    print(f"R6 long run {ppm:+d} ppm: {len(stimulus.i)} samples generated in {time.time() - started:.0f} s",
          flush=True)
    acc, symbol_init = gen_cases.lock(stimulus, 0, 0)
    step = int(round(32768 / (1 + ppm * 1e-6)))
    config = gen_cases.base_config(0, cm.TRACKING, acc_init=acc, symbol_init=symbol_init, step_init=step)
    result = cm.run(stimulus.i, stimulus.q, gen_cases.configure(0, config))
    tracked = [f for f in result.frames if f.peak_relative is not None]
    return dict(frames=frames, seconds=time.time() - started,
                states=[f.state for f in result.frames],
                relative=np.array([f.peak_relative for f in tracked]),
                origins=np.array([f.origin for f in tracked]))


@pytest.mark.slow
@pytest.mark.parametrize("ppm", [100, -100])
def test_r6_long_tracking_holds_lock(ppm, progress):
    run = long_tracking(ppm)
    relative, origins = run["relative"], run["origins"]
    outside = int(np.count_nonzero(np.abs(relative - 256) > 1))
    progress(f"R6 long run {ppm:+d} ppm: {len(relative)} tracked frames, peak at {relative.min()} to "
             f"{relative.max()} ({outside} frames beyond 256 +/- 1), origin {origins.min()} to "
             f"{origins.max()}, {run['seconds']:.0f} s")
    assert len(relative) == run["frames"] - 1
    assert all(state == cm.TRACKING for state in run["states"])
    assert np.all(np.abs(relative - 256) <= 1)


# Fades and carrier offsets

def sent_symbols(case, result, frame):
    """East-port symbols of a sent frame and the transmitted symbols they stand for."""
    stimulus = case.facts["stimulus"]
    rows = result.symbols[result.symbols["frame"] == frame.index]
    first = stimulus.nearest_symbol(frame.nref - 2 + frame.muref / 65536)
    return rows["i"] + 1j * rows["q"], stimulus.symbols[first:first + len(rows)]


def constellation(case, result, frame):
    """RMS phase error in degrees and the share of quadrants right."""
    received, sent = sent_symbols(case, result, frame)
    error = np.angle(received * np.conj(sent), deg=True)
    right = (np.sign(received.real) == np.sign(sent.real)) & (np.sign(received.imag) == np.sign(sent.imag))
    return float(np.sqrt(np.mean(error ** 2))), float(np.mean(right))


def fade_faults(case, result):
    faded = case.facts["faded"]
    frames = result.frames
    before, missed, after = frames[faded - 1], frames[faded], frames[faded + 1]
    formed = [f.slope for f in frames[:faded - 1] if f.slope is not None and not f.slope_held]
    F = cm.frame_length(before.mode)
    faults = []
    if missed.found or missed.sent or np.any(result.symbols["frame"] == missed.index):
        faults.append(f"faded frame {missed.index} found or sent")
    if not before.sent or np.count_nonzero(result.symbols["frame"] == before.index) != F:
        faults.append(f"frame {before.index} not sent whole")
    if not before.slope_held or before.slope != (formed[-1] if formed else 0):
        faults.append(f"frame {before.index} slope {before.slope}, last formed {formed[-1:]}")
    if before.step == before.tint or missed.step != missed.tint:
        faults.append(f"step {missed.step} after the miss, integrator {missed.tint}, step before it {before.step}")
    if not after.sent or not np.any(result.symbols["frame"] == after.index):
        faults.append(f"frame {after.index} after the fade not sent")
    for frame in (before, after):
        if frame.sent:
            rms, right = constellation(case, result, frame)
            if rms > 10 or right < 0.99:
                faults.append(f"frame {frame.index}: phase error {rms:.1f} degrees rms, {right:.3f} right")
    return faults


def carrier_faults(case, result):
    true = case.facts["carrier_word"]
    frames = result.frames
    F = cm.frame_length(frames[0].mode)

    # Hold f within a tenth of the carrier filter's range, half a turn per frame
    limit = 0.1 * 2 ** 32 / (2 * 2 * F)
    faults = []
    first = next(f for f in frames if f.run_first)
    for frame in frames[first.index:]:
        if frame.freq_word is not None:
            error = (frame.freq_word - true + 2 ** 31) % 2 ** 32 - 2 ** 31
            if abs(error) > limit:
                faults.append(f"frame {frame.index}: f {frame.freq_word} is {error:.0f} off the offset")
    sent = [f for f in frames if f.sent and np.any(result.symbols["frame"] == f.index)]
    if len(sent) < 2:
        faults.append(f"{len(sent)} frames sent")
    for frame in sent:
        rms, right = constellation(case, result, frame)
        if rms > 10 or right < 0.99:
            faults.append(f"frame {frame.index}: phase error {rms:.1f} degrees rms, {right:.3f} right")
    return faults


def test_fade_holds_the_last_slope(progress):
    case = built_case("carrier_fade")
    result = case.result
    faded = case.facts["faded"]
    before = result.frames[faded - 1]
    rms, right = constellation(case, result, before)
    progress(f"fade: header {faded} power {result.frames[faded].peak_raw} against threshold "
             f"{case.facts['threshold']}, frame {before.index} sent with held slope {before.slope}, "
             f"phase error {rms:.2f} degrees rms, step {result.frames[faded].step} after the miss")
    assert fade_faults(case, result) == []
    assert [f.index for f in result.frames if f.sent] == [faded - 1, faded + 1]
    assert before.slope == result.frames[faded - 2].slope


def test_fade_before_any_slope_holds_zero():
    # Zero the header after the second estimate's frame as well
    # That frame then keeps slope 0, and it waits with the rest for the timing to settle.
    case = built_case("carrier_fade")
    faded = cm.ESTIMATE_PASSES + 2
    first = int(math.floor(case.facts["stimulus"].headers[faded].time))
    samples_i, samples_q = case.samples_i.copy(), case.samples_q.copy()
    samples_i[first:first + 2 * cm.HEADER[0]] = 0
    samples_q[first:first + 2 * cm.HEADER[0]] = 0
    result = cm.Model(lanes=gen_cases.LANES).run(samples_i, samples_q, case.events)
    before = result.frames[faded - 1]
    assert result.frames[faded - 2].estimate_pass == cm.ESTIMATE_PASSES and not result.frames[faded].found
    assert before.slope == 0 and before.slope_held and not before.sent


def test_fade_check_fails_when_the_fade_is_taken_as_found(progress):
    case = built_case("carrier_fade")
    config = replace(cm.Config.from_registers(registers(case.events)), restart=1, track_threshold=0)
    result = cm.Model(lanes=gen_cases.LANES).run(case.samples_i, case.samples_q, gen_cases.configure(0, config))
    faults = fade_faults(case, result)
    progress(f"fade at track_threshold 0: {faults}")
    assert faults


def registers(events):
    values = dict(cm.RESET_REGISTERS)
    address = None
    for _, kind, argument in events:
        if kind == cm.EV_ADDRESS:
            address = argument
        elif kind == cm.EV_DATA:
            values[address] = argument
    return values


def test_carrier_estimate_sets_the_frequency(progress):
    case = built_case("carrier_fade")
    result = case.result
    first = next(f for f in result.frames if f.run_first)
    errors = [constellation(case, result, f) for f in result.frames if f.sent
              and np.any(result.symbols["frame"] == f.index)]
    progress(f"carrier: true offset {case.facts['carrier_word']:.0f}, e_f {first.carrier_error}, f after the "
             f"estimate {first.freq_word}, sent frames' phase error "
             f"{', '.join(f'{rms:.2f}' for rms, _ in errors)} degrees rms")
    assert first.estimated
    assert carrier_faults(case, result) == []


def test_carrier_check_fails_without_the_estimate(progress):
    case = built_case("carrier_fade")
    result = cm.Model(lanes=gen_cases.LANES, estimate=False).run(case.samples_i, case.samples_q, case.events)
    faults = carrier_faults(case, result)
    progress(f"carrier without the estimate: {len(faults)} faults, first: {faults[:1]}")
    assert not any(f.estimated for f in result.frames)
    assert faults
