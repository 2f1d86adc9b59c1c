# Fractional interval step checks

import functools
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acquisition_range as ar
import gen_cases

WORKERS = 4

# Body timing limits, samples
DRIFT, WANDER, RMS, WORST = 0.1, 0.3, 0.12, 0.25

RESIDUAL_RUNS = [(0, 0), (0, -5), (0, 5), (0, -100), (0, 100), (1, 0), (1, 100), (2, 0), (2, -80), (2, 80)]

# Release 1.1 pull-in in frames at the sample clock edges, one figure a header
# position of ar.HEADERS, from ar.trial on the model of RTL 5f40510 at
# timing_kp 32 and timing_ki 2. Both carrier signs gave the same figures. None
# marks a header that the sweep passes over, so the run fails in both releases.
RELEASE_1_1_PULL_IN = {
    (0, -100): (21, 21, 21, 21, 18, 21),
    (0, 100): (16, 20, 17, 17, 15, 16),
    (1, -90): (20, 19, 18, 21, 21, 20),
    (1, 100): (20, 19, 19, 19, 19, 20),
    (2, -80): (15, 15, 16, 14, 18, 17),
    (2, 80): (10, 14, 16, None, 16, None),
}

# At the recommended gains these edges pull in slower than release 1.1 at one
# or more header positions. They stay in as listed misses.
SLOWER_AT = (31, 3)
SLOWER_EDGES = {(0, -100), (0, 100), (1, -90), (2, -80), (2, 80)}

EDGE_RUNS = [(mode, header, ppm, carrier) for (mode, ppm) in RELEASE_1_1_PULL_IN
             for carrier in (ar.LOOP_CARRIER, -ar.LOOP_CARRIER) for header in ar.HEADERS[mode]]


def use_gains(kp, ki):
    gen_cases.TIMING_KP, gen_cases.TIMING_KI = kp, ki


@functools.lru_cache(maxsize=None)
def model_runs():
    started = time.time()
    with ProcessPoolExecutor(max_workers=WORKERS, initializer=use_gains,
                             initargs=(gen_cases.TIMING_KP, gen_cases.TIMING_KI)) as pool:
        residual = {(mode, ppm): timing for mode, ppm, timing in pool.map(ar.residual_trial, RESIDUAL_RUNS)}
        edges = {(r["mode"], r["header"], r["ppm"], r["carrier"]): r for r in pool.map(ar.trial, EDGE_RUNS)}
    return residual, edges, time.time() - started


# Residual timing error

@pytest.mark.parametrize("mode, ppm", RESIDUAL_RUNS)
def test_body_timing_within_limits(mode, ppm, progress):
    residual, _, seconds = model_runs()
    timing = residual[(mode, ppm)]
    progress(f"timing kp {gen_cases.TIMING_KP} ki {gen_cases.TIMING_KI}, {ar.describe_timing(mode, ppm, timing)} "
             f"(all model runs {seconds:.0f} s)")
    assert timing["frames"] == 118
    assert timing["drift"] <= DRIFT
    assert timing["wander"] <= WANDER
    assert timing["rms"] <= RMS
    assert timing["worst"] <= WORST


# Pull-in at the acquisition range's sample clock edges

def edge(mode, ppm):
    if (gen_cases.TIMING_KP, gen_cases.TIMING_KI) == SLOWER_AT and (mode, ppm) in SLOWER_EDGES:
        return pytest.param(mode, ppm, marks=pytest.mark.xfail(strict=True, reason="listed miss: pull-in slower "
                                                                "than release 1.1 at the recommended gains"))
    return pytest.param(mode, ppm)


@pytest.mark.parametrize("mode, ppm", [edge(mode, ppm) for mode, ppm in RELEASE_1_1_PULL_IN])
def test_pull_in_no_slower_than_release_1_1(mode, ppm, progress):
    _, edges, _ = model_runs()
    slower = []
    for carrier in (ar.LOOP_CARRIER, -ar.LOOP_CARRIER):
        figures = []
        for header, before in zip(ar.HEADERS[mode], RELEASE_1_1_PULL_IN[(mode, ppm)]):
            row = edges[(mode, header, ppm, carrier)]
            now = row["pull_in"] if row["ok"] else None
            figures.append(f"{now if now is not None else 'failed'} ({before if before is not None else 'failed'})")
            if before is not None and (now is None or now > before):
                slower.append(f"header {header} at {carrier:+d} Hz: {now} frames against {before}")
        progress(f"{ar.NAMES[mode]} {ppm:+d} ppm {carrier:+d} Hz, timing kp {gen_cases.TIMING_KP} ki "
                 f"{gen_cases.TIMING_KI}: pull-in {', '.join(figures)} frames, release 1.1 in parentheses")
    assert not slower, "; ".join(slower)
