# Acquisition box

import functools
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acquisition_range as ar

# Box corners, a header that the PN945 sweep passes over, and window origin 1 at the carrier edge
SHORT_RUNS = [(0, 4700.5, 100.0, 4000.0), (0, 1500.3, -100.0, -4000.0), (0, 1501.3, -1.0, 10000.0),
              (0, 6101.3, -1.0, 10000.0), (0, 6101.3, -1.0, -10000.0), (1, 3900.8, -90.0, -7000.0),
              (1, 8600.7, 100.0, 7000.0), (2, 2200.6, -80.0, -5000.0), (2, 9400.2, 80.0, 5000.0),
              (2, 1878.3, 40.0, 0.0)]

# A single estimate at PN420's carrier edge within 5 ppm, from a lane 0.8 sample off the header, leaves
# the first sent frames 0.052 turn a frame off here
ONE_ESTIMATE_MISS = (0, 6101.3, -1.0, 10000.0)


def run_all(runs, workers, function=ar.trial):
    with ProcessPoolExecutor(max_workers=min(workers, len(runs))) as pool:
        return list(pool.map(function, runs))


def faults(rows):
    return [ar.describe(row) for row in rows if not row["ok"]]


def test_box_short(progress):
    rows = run_all(SHORT_RUNS, ar.WORKERS, ar.box_trial)
    for row in rows:
        progress(ar.describe(row))
    assert faults(rows) == []


@pytest.mark.slow
@pytest.mark.parametrize("mode", [0, 1, 2])
def test_box(mode, progress):
    runs = ar.box_runs(mode)
    progress(f"{ar.NAMES[mode]}: {len(runs)} box runs")
    rows = run_all(runs, ar.WORKERS_BOX, ar.box_trial)
    for line in ar.box_summary(rows):
        progress(line)
    assert faults(rows) == []


def test_one_estimate_misses_the_sent_word(monkeypatch, progress):
    # Send from the frame after the estimate, without waiting for the timing to settle
    # The frames that the settled timing holds back give the carrier filter
    # time to correct a single estimate's word in this run.
    monkeypatch.setattr(ar.cm, "ESTIMATE_PASSES", 1)
    monkeypatch.setattr(ar.cm, "SETTLED_HEADERS", 1)
    monkeypatch.setattr(ar.cm, "SETTLED_ERROR", 1 << 18)
    row = ar.trial(ONE_ESTIMATE_MISS)
    progress(f"one estimate: {ar.describe(row)}")
    assert not row["ok"] and row["sent_word"] > ar.SENT_WORD_LIMIT


# Pull-in at the sample clock edges against release 1.2

# Frames until the timing holds, one figure a header position of ar.HEADERS, from ar.pull_in_runs on the
# model of commit 02519be (release 1.2) at timing_kp 31 and timing_ki 3. None marks a run that locks on
# the PN945 header's repeat there.
RELEASE_1_2_PULL_IN = {
    (0, -100, 800): (21, 21, 21, 22, 23, 21),
    (0, -100, 4000): (21, 21, 21, 22, 21, 21),
    (0, 100, 800): (18, 19, 19, 20, 17, 18),
    (0, 100, 4000): (18, 19, 19, 20, 17, 18),
    (1, -90, 800): (20, 19, 19, 20, 19, 19),
    (1, -90, 7000): (19, 19, 18, 20, 19, 19),
    (1, -90, -7000): (19, 19, 18, 20, 19, 19),
    (1, 100, 800): (18, 18, 18, 18, 18, 18),
    (1, 100, 7000): (18, 18, 18, 18, 18, 18),
    (1, 100, -7000): (18, 18, 16, 18, 18, 18),
    (2, -80, 800): (20, 19, 17, 17, 18, 17),
    (2, -80, 5000): (20, 19, 17, 17, 18, 16),
    (2, 80, 800): (13, 13, 16, None, 16, None),
    (2, 80, 5000): (13, 13, 16, None, 16, None),
}

# A better carrier word changes the header powers, and the timing crosses the one-sample line a frame
# later at one or two header positions (1.00 to 1.31 sample where release 1.2 has 0.70 to 0.998). These
# edges stay in as listed misses.
SLOWER = {(1, -90, 7000), (2, -80, 5000), (2, -80, -5000)}


def release_1_2(mode, ppm, carrier):
    key = (mode, ppm, carrier)
    if key not in RELEASE_1_2_PULL_IN:
        key = (mode, ppm, abs(carrier))
    return RELEASE_1_2_PULL_IN[key]


@functools.lru_cache(maxsize=None)
def pull_in_rows():
    runs = [run for mode in (0, 1, 2) for run in ar.pull_in_runs(mode)]
    return {(r["mode"], r["header"], r["ppm"], r["carrier"]): r for r in run_all(runs, ar.WORKERS_BOX)}


def pull_in_edge(mode, ppm, carrier):
    if (mode, ppm, carrier) in SLOWER:
        return pytest.param(mode, ppm, carrier, marks=pytest.mark.xfail(
            strict=True, reason="listed miss: one frame slower than release 1.2 at one or two header positions"))
    return pytest.param(mode, ppm, carrier)


@pytest.mark.slow
@pytest.mark.parametrize("mode, ppm, carrier", [
    pull_in_edge(mode, ppm, sign * carrier) for mode in (0, 1, 2) for ppm in ar.RANGE[mode][:2]
    for carrier in (ar.LOOP_CARRIER, ar.BOX_CARRIER[mode]) for sign in (1, -1)])
def test_pull_in_no_slower_than_release_1_2(mode, ppm, carrier, progress):
    rows = pull_in_rows()
    slower, figures = [], []
    for header, before in zip(ar.HEADERS[mode], release_1_2(mode, ppm, carrier)):
        row = rows[(mode, header, float(ppm), float(carrier))]
        now = row["pull_in"] if row["ok"] else None
        figures.append(f"{now if now is not None else 'failed'} ({before if before is not None else 'failed'})")
        if now is None or (before is not None and now > before):
            slower.append(f"header {header}: {now} frames against {before}")
    progress(f"{ar.NAMES[mode]} {ppm:+d} ppm {carrier:+d} Hz: pull-in {', '.join(figures)} frames, release 1.2 "
             f"in parentheses")
    assert not slower, "; ".join(slower)


# Restarts into tracking from a loaded lock

# PN420 at +15 ppm: with four headers in a row, three of these five restarts
# send a frame whose body reaches 0.28 to 0.35 sample off its instants
RESTART_SHORT = [run for run in ar.restart_runs(0) if run[1] == 15.0]


def test_restarts_short(progress):
    rows = run_all(RESTART_SHORT, ar.WORKERS, ar.restart_trial)
    for line in ar.restart_summary(rows):
        progress(line)
    assert all(row["ok"] for row in rows)


def test_four_headers_miss_the_body_limit(monkeypatch, progress):
    monkeypatch.setattr(ar.cm, "SETTLED_HEADERS", 4)
    row = ar.restart_trial(RESTART_SHORT[4])
    progress(f"four headers: bodies within {row['sent_body']:.3f} sample, {row['over']} sent frames beyond 0.25")
    assert not row["ok"] and row["sent_body"] > ar.BODY_LIMIT


@pytest.mark.slow
@pytest.mark.parametrize("mode", [0, 1, 2])
def test_restarts(mode, progress):
    rows = run_all(ar.restart_runs(mode), ar.WORKERS_BOX, ar.restart_trial)
    for line in ar.restart_summary(rows):
        progress(line)
    assert all(row["ok"] for row in rows)


# Fades and missed headers once the timing has settled

def settled_run(mode, ppm, frames, fade=None, **changes):
    """Tracking from a lock loaded 0.3 sample off the header, with headers faded by (factor, first, count)."""
    stimulus = ar.st.make_stimulus([ar.st.Segment(mode, frames, lead=100)], seed=41, tau=0.3, ppm=ppm, snr_db=25,
                                   carrier_hz=ar.stimulus_hz(800.0))
    if fade:
        factor, first, count = fade
        start = int(stimulus.headers[first].time) - 40
        end = int(stimulus.headers[first + count].time) - 40
        rng = np.random.default_rng(7)
        sigma = 520 * 10 ** (-25 / 20)
        for part in (stimulus.i, stimulus.q):
            noise = rng.standard_normal(end - start) * sigma
            part[start:end] = np.round(part[start:end] * factor + noise).astype(np.int64)
    acc, symbol_init = ar.gen_cases.lock(stimulus, mode, 0, offset=-0.3)
    config = ar.gen_cases.base_config(mode, ar.cm.TRACKING, acc_init=acc, symbol_init=symbol_init, **changes)
    result = ar.cm.Model(lanes=ar.LANES).run(stimulus.i, stimulus.q, ar.gen_cases.configure(0, config))
    sent = [f for f in result.frames if f.sent]
    bodies = [ar.body_error(stimulus, result, f) for f in sent]
    wrong = [ar.wrong_decisions(stimulus, result, f) for f in sent]
    return result, sent, bodies, wrong


def test_fade_after_settling_holds_frames(progress):
    # PN595 at +100 ppm, headers 42 to 44 faded by 8 dB across their frames
    result, sent, bodies, wrong = settled_run(1, 100.0, 60, fade=(0.4, 42, 3))
    after = [(f.index, b) for f, b in zip(sent, bodies) if f.index >= 40]
    progress(f"fade after settling: {len(sent)} sent, bodies within {max(bodies):.3f} sample, sent from frame 40 "
             f"{[(index, round(body, 3)) for index, body in after]}")
    assert sent and max(bodies) <= ar.BODY_LIMIT and not any(wrong)


def test_missed_headers_do_not_hold_frames_back(progress):
    # PN420 at +100 ppm with track_threshold just below the header power,
    # which swings with the sample phase, so that about one header in six is missed
    result, sent, bodies, wrong = settled_run(0, 100.0, 120, track_threshold=0x880000)
    tracked = [f for f in result.frames if f.tracked]
    progress(f"missed headers: {sum(not f.found for f in tracked)} of {len(tracked)} missed, {len(sent)} sent, "
             f"bodies within {max(bodies, default=0):.3f} sample")
    assert len(sent) >= 20 and max(bodies) <= ar.BODY_LIMIT and not any(wrong)


# Runs of the fade sweep, one a mode and sample clock edge, in which a frame left beyond 0.25 sample when
# the step kept the last proportional push through the misses
FADE_SHORT = [(0, -100.0, -4000.0, 2003, ((0.4, 19, 1), (0.0, 36, 3))),
              (0, 100.0, -4000.0, 2311, ((0.0, 18, 1), (0.0, 33, 3))),
              (1, -90.0, -7000.0, 3005, ((0.0, 18, 3), (0.4, 33, 2))),
              (1, 100.0, -7000.0, 3305, ((0.4, 20, 1), (0.4, 34, 2))),
              (2, -80.0, -5000.0, 4032, ((0.0, 20, 3), (0.4, 40, 3))),
              (2, 80.0, -5000.0, 4314, ((0.0, 18, 3), (0.4, 35, 1)))]


def describe_fade(row):
    return (f"{ar.NAMES[row['mode']]} {row['ppm']:+.0f} ppm {row['carrier']:+.0f} Hz seed {row['seed']}: "
            f"settled at {row['settled']}, missed {row['missed']}, {row['sent']} sent, bodies within "
            f"{row['sent_body']:.3f} sample, after a fade within {row['after_body']:.3f}")


def test_fades_short(progress):
    rows = run_all(FADE_SHORT, ar.WORKERS, ar.fade_trial)
    for row in rows:
        progress(describe_fade(row))
    assert all(row["ok"] for row in rows)


@pytest.mark.slow
@pytest.mark.parametrize("mode", [0, 1, 2])
def test_fades(mode, progress):
    rows = run_all(ar.fade_runs(mode), ar.WORKERS_BOX, ar.fade_trial)
    for line in ar.fade_summary(rows):
        progress(line)
    assert all(row["ok"] for row in rows)


def lock_run(mode, ppm, carrier, seed, fades, frames, lock="stream", offset=0.0, **changes):
    """Tracking from a lock at the stream's rate and carrier, or at the reset step, with faded headers."""
    stimulus = ar.fade_stimulus(mode, ppm, carrier, seed, fades, frames)
    step = int(round(0x8000 / (1 + ppm * 1e-6))) if lock == "stream" else 0x8000
    acc, symbol_init = ar.gen_cases.lock(stimulus, mode, 0, step=step, offset=offset)
    config = ar.gen_cases.base_config(mode, ar.cm.TRACKING, acc_init=acc, symbol_init=symbol_init, step_init=step,
                                      freq_init=int(round(carrier / ar.FULL_RATE * 2 ** 32)) & ar.cm.MASK32,
                                      **changes)
    result = ar.cm.Model(lanes=ar.LANES).run(stimulus.i, stimulus.q, ar.gen_cases.configure(0, config))
    frames = {f.index: f for f in result.frames if f.tracked}
    bodies = {k: ar.body_error(stimulus, result, f) for k, f in frames.items() if f.sent}
    return result, frames, bodies


def test_missed_header_coasts(progress):
    # Headers 20 to 22 zeroed once settled: each missed header's step is the
    # integrator alone, and frame 23, the first found after them, leaves
    result, frames, bodies = lock_run(0, -100.0, -4000.0, 2003, ((0.0, 20, 3),), 32)
    missed = sorted(k for k, f in frames.items() if not f.found)
    progress(f"missed {missed}, steps {[hex(frames[k].step) for k in missed]}, integrator "
             f"{[hex(frames[k].tint) for k in missed]}, sent from 18 "
             f"{[(k, round(b, 3)) for k, b in bodies.items() if k >= 18]}")
    assert missed == [20, 21, 22] and all(frames[k].settled for k in range(19, 26))
    assert all(frames[k].step == frames[k].tint for k in missed)
    assert frames[22].step != frames[19].step
    assert frames[19].sent and frames[23].sent and max(bodies.values()) <= ar.BODY_LIMIT


def test_alternating_misses_still_send(progress):
    # PN595 at +57.1 ppm moves the header half a sample a frame against the
    # samples, so with track_threshold between the two header powers every
    # other header is missed while lock holds
    result, frames, bodies = lock_run(1, 57.1, 800.0, 901, (), 100, track_threshold=18_000_000)
    missed = sum(not f.found for f in frames.values())
    progress(f"alternating misses: {missed} of {len(frames)} missed, {len(bodies)} sent, bodies within "
             f"{max(bodies.values(), default=0):.3f} sample")
    assert missed >= 40 and len(bodies) >= 30 and max(bodies.values()) <= ar.BODY_LIMIT


def test_long_fade_unsettles(progress):
    # PN595 at +100 ppm with loss_limit 0 and headers 27 to 40 zeroed: the
    # fourth miss in a row unsettles the run, which sends again only after ten
    # headers within the quarter sample
    result, frames, bodies = lock_run(1, 100.0, 800.0, 5247, ((0.0, 27, 14),), 55, loss_limit=0)
    after = sorted(k for k in bodies if k > 40)
    progress(f"long fade: settled {frames[29].settled} at the fourth miss, sent after it {after}, bodies within "
             f"{max(bodies.values()):.3f} sample")
    assert frames[29].settled and not frames[30].settled
    assert after and min(after) >= 50 and max(bodies.values()) <= ar.BODY_LIMIT


def test_pull_in_fade_keeps_lock(progress):
    # PN420 at +100 ppm from a lock 0.2 sample early at the reset step, with
    # headers 2 to 4 zeroed while the timing pulls in: the step keeps the
    # push that carries the rate, so lock holds
    result, frames, bodies = lock_run(0, 100.0, 800.0, 6005, ((0.0, 2, 3),), 60, lock="reset", offset=-0.2)
    sweeps = [s for s in result.sweeps if s.best_power is not None]
    progress(f"pull-in fade: {len(sweeps)} sweeps, {len(bodies)} sent, bodies within "
             f"{max(bodies.values(), default=0):.3f} sample")
    assert not sweeps and len(bodies) >= 10 and max(bodies.values()) <= ar.BODY_LIMIT
