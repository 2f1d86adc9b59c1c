# Acquisition box

import functools
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acquisition_range as ar

# Box corners, a header that the PN945 sweep passes over, and window origin 1 at the carrier edge
SHORT_RUNS = [(0, 4700.5, 100.0, 4000.0), (0, 1500.3, -100.0, -4000.0), (0, 1501.3, -1.0, 10000.0),
              (0, 6101.3, -1.0, 10000.0), (0, 6101.3, -1.0, -10000.0), (1, 3900.8, -90.0, -7000.0),
              (1, 8600.7, 100.0, 7000.0), (2, 2200.6, -80.0, -5000.0), (2, 9400.2, 80.0, 5000.0),
              (2, 1878.3, 40.0, 0.0)]

# A single estimate at PN420's carrier edge within 5 ppm leaves the first sent frames 0.052 turn a frame
# off here, with every sent body within a quarter sample
ONE_ESTIMATE_MISS = (0, 1501.3, 1.0, -10000.0)


def run_all(runs, workers):
    with ProcessPoolExecutor(max_workers=min(workers, len(runs))) as pool:
        return list(pool.map(ar.trial, runs))


def faults(rows):
    return [ar.describe(row) for row in rows if not row["ok"]]


def test_box_short(progress):
    rows = run_all(SHORT_RUNS, ar.WORKERS)
    for row in rows:
        progress(ar.describe(row))
    assert faults(rows) == []


@pytest.mark.slow
@pytest.mark.parametrize("mode", [0, 1, 2])
def test_box(mode, progress):
    runs = ar.box_runs(mode)
    progress(f"{ar.NAMES[mode]}: {len(runs)} box runs")
    rows = run_all(runs, ar.WORKERS_BOX)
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
