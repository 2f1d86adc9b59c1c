--- a/model/acquisition_range.py
+++ b/model/acquisition_range.py
@@ -41,7 +41,7 @@
 
 
 def acquisition(mode, header_sample, ppm=0.0, carrier=0.0, seed=None, tracked=TRACKED_FRAMES, snr_db=25):
-    """Stimulus and model result of an acquisition from the coarse sweep on the reset configuration."""
+    """Stimulus and model result of an acquisition from the coarse sweep with the timing gains of the cases."""
     _, sweep_frames, _ = cm.sweep_plan(mode, LANES)
     frames = sweep_frames + cm.fine_frames(LANES) + tracked + 2
     lead = int(header_sample // 2)
--- a/model/ctr_model.py
+++ b/model/ctr_model.py
@@ -36,6 +36,7 @@
 EV_IDLE, EV_PACING, EV_MARK = 0x06, 0x07, 0x08
 
 MASK16 = 0xFFFF
+MASK24 = 0xFFFFFF
 MASK32 = 0xFFFFFFFF
 SEGMENT_SAMPLES = 1 << 14
 
@@ -178,11 +179,26 @@
 
 # Interval accumulator
 
+# The accumulator and step carry 8 fraction bits below mu's 16.
+STEP_FRACTION = 8
+INTERVAL_ONE = 1 << 24
+
+
+def interval_mu(acc):
+    # Take mu as the accumulator's top bits, floored: it is not a product, and
+    # the floor moves the interval by less than 2^-16 of a sample.
+    return np.minimum(MASK16, (INTERVAL_ONE - np.asarray(acc, dtype=np.int64)) >> 7)
+
+
 def interval_step(acc, step):
     total = acc + step
-    strobe = total >= 1 << 16
-    mu = min(MASK16, 2 * ((1 << 16) - acc)) if strobe else None
-    return total & MASK16, strobe, mu
+    strobe = total >= INTERVAL_ONE
+    mu = min(MASK16, (INTERVAL_ONE - acc) >> 7) if strobe else None
+    return total & MASK24, strobe, mu
+
+
+def step_phase(step):
+    return sat_unsigned(rnd(step, STEP_FRACTION), 16)
 
 
 # Farrow interpolator
@@ -410,9 +426,9 @@
 
 
 def timing_filter(tint, ec, kp, ki):
-    # The integrator holds the step with 8 fraction bits, so it is kept in 0 .. 2^24-1.
+    # The integrator and the step share one scale, 24 bits with 8 fraction bits.
     tint = sat_unsigned(tint - rnd(ec * ki, 12), 24)
-    step = sat_unsigned(rnd(tint, 8) - rnd(ec * kp, 20), 16)
+    step = sat_unsigned(tint - rnd(ec * kp, 12), 24)
     return tint, step
 
 
@@ -588,7 +604,7 @@
             parts.append(f"fine {self.fine_frame}")
         if self.peak_relative is not None:
             parts.append(f"rp {self.peak_relative} o {self.origin} delta {self.delta} "
-                         f"e {self.timing_error_clamped} theta {self.theta:#06x} step {self.step:#06x} "
+                         f"e {self.timing_error_clamped} theta {self.theta:#06x} step {self.step:#08x} "
                          f"f {self.freq_word:#010x}")
             parts.append("found" if self.found else "missed")
             if self.run_first:
@@ -743,9 +759,9 @@
         self.config = replace(config)
         self.mode = effective_mode(config.pn_mode)
         self.phi = 0
-        self.acc = config.acc_init & MASK16
-        self.step = config.step_init & MASK16
-        self.tint = (config.step_init & MASK16) * 256
+        self.acc = (config.acc_init & MASK16) << STEP_FRACTION
+        self.step = (config.step_init & MASK16) << STEP_FRACTION
+        self.tint = (config.step_init & MASK16) << STEP_FRACTION
         self.freq = config.freq_init & MASK32
         self.cint = config.freq_init & MASK32
         self.last_index = (config.symbol_init - 1) % frame_length(self.mode)
@@ -777,9 +793,9 @@
         n0 = self.n
         count = limit - n0
         positions = np.arange(count, dtype=np.int64)
-        acc_before = (self.acc + self.step * positions) & MASK16
-        strobe = np.flatnonzero(acc_before + self.step >= 1 << 16)
-        mu = np.minimum(MASK16, 2 * ((1 << 16) - acc_before[strobe]))
+        acc_before = (self.acc + self.step * positions) & MASK24
+        strobe = np.flatnonzero(acc_before + self.step >= INTERVAL_ONE)
+        mu = interval_mu(acc_before[strobe])
         index = (self.last_index + 1 + np.arange(len(strobe), dtype=np.int64)) % frame_length(self.mode)
         renumbered = self._renumber(strobe + n0, mu, index)
 
@@ -816,7 +832,7 @@
 
         # Update the running state
         self.phi = (self.phi + self.freq * count) & MASK32
-        self.acc = (self.acc + self.step * count) & MASK16
+        self.acc = (self.acc + self.step * count) & MASK24
         if len(index):
             self.last_index = int(index[-1])
         self.history_i = extended_i[-3:].copy()
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -19,11 +19,13 @@
 CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")
 LONG_DIR = os.path.join(REPOSITORY, "build", "cases")
 LANES = 24
-TIMING_KP, TIMING_KI = 32, 2
 SILENT = ("power_full", "power_idle", "ring", "fine")
 FULL_RATE = 20e6
 CARRIER_TURNS = 1.03
 
+# Load the recommended timing gains, not the reset values 32 and 2
+TIMING_KP, TIMING_KI = 31, 3
+
 
 @dataclass
 class Case:
@@ -96,7 +98,7 @@
         (snapshot["peak_position"] & cm.MASK16) | (snapshot["origin"] & cm.MASK16) << 16,
         snapshot["timing_error"] & cm.MASK32,
         snapshot["freq"] & cm.MASK32,
-        (snapshot["step"] & cm.MASK16) | (snapshot["header_phase"] & cm.MASK16) << 16,
+        cm.step_phase(snapshot["step"]) | (snapshot["header_phase"] & cm.MASK16) << 16,
         (snapshot["coarse_position"] & cm.MASK16) | (snapshot["sweeps"] & cm.MASK16) << 16,
         0,
     ]
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -104,12 +104,26 @@
 
 
 def test_interval_accumulator():
-    acc, strobe, mu = cm.interval_step(0x8000, 0x8000)
+    acc, strobe, mu = cm.interval_step(0x800000, 0x800000)
     assert (acc, strobe, mu) == (0, True, 0xFFFF)
-    acc, strobe, mu = cm.interval_step(0x7FFF, 0x8000)
-    assert (acc, strobe, mu) == (0xFFFF, False, None)
-    acc, strobe, mu = cm.interval_step(0xC000, 0x8000)
-    assert (acc, strobe, mu) == (0x4000, True, 0x8000)
+    acc, strobe, mu = cm.interval_step(0x7FFFFF, 0x800000)
+    assert (acc, strobe, mu) == (0xFFFFFF, False, None)
+    acc, strobe, mu = cm.interval_step(0xC00000, 0x800000)
+    assert (acc, strobe, mu) == (0x400000, True, 0x8000)
+    assert cm.interval_step(0xC00001, 0x800000)[2] == 0x7FFF
+
+    # Floor mu where rounding would give 0xC000
+    assert cm.interval_step(0xA00040, 0x800000)[2] == 0xBFFF
+    acc = np.array([0x800001, 0xA00040, 0xC00000, 0xFFFFFF])
+    assert cm.interval_mu(acc).tolist() == [cm.interval_step(int(a), 0x800000)[2] for a in acc]
+
+
+def test_step_phase_rounds_to_sixteen_bits():
+    assert cm.step_phase(0x7FFFF0) == 0x8000
+    assert cm.step_phase(0x80007F) == 0x8000
+    assert cm.step_phase(0x800080) == 0x8001
+    assert cm.step_phase(0xFFFFFF) == 0xFFFF
+    assert cm.step_phase(0) == 0
 
 
 def test_cordic_angle_error(progress):
@@ -146,10 +160,12 @@
     assert cm.count_missed(7, 100, 100) == 0
     assert cm.timing_error(256, 0, 32768) == (0, 0)
     assert cm.timing_error(300, 0, 32768)[1] == 131071
-    tint, step = cm.timing_filter(0x8000 * 256, 65536, 32, 8)
-    assert (tint, step) == (0x8000 * 256 - 128, 0x8000 - 2)
-    assert cm.timing_filter(100, 131071, 32, 255)[0] == 0
-    assert cm.timing_filter((1 << 24) - 100, -131071, 0, 255) == ((1 << 24) - 1, 65535)
+    tint, step = cm.timing_filter(0x800000, 65536, 32, 8)
+    assert (tint, step) == (0x800000 - 128, 0x800000 - 128 - 512)
+    assert cm.timing_filter(0x800000, 2047, 1, 0) == (0x800000, 0x800000)
+    assert cm.timing_filter(0x800000, 2048, 1, 0) == (0x800000, 0x800000 - 1)
+    assert cm.timing_filter(100, 131071, 32, 255) == (0, 0)
+    assert cm.timing_filter((1 << 24) - 100, -131071, 0, 255) == ((1 << 24) - 1, (1 << 24) - 1)
     cint, word = cm.carrier_filter(0, 100, 16, 32)
     assert (cint, word) == (200, 300)
     assert cm.body_slope(-1000, 0) == cm.rnd(-1000 * 63913, 12)
@@ -228,7 +244,7 @@
     result = cm.run(samples_i, samples_q, events)
 
     # Replay the NCO, accumulator and interpolator one sample at a time
-    phi, acc, step, freq = 0, 0x4321, 0x80F1, 0x12345678
+    phi, acc, step, freq = 0, 0x432100, 0x80F100, 0x12345678
     history = [(0, 0)] * 3
     strobes = []
     for n in range(count):
@@ -456,7 +472,7 @@
     assert all(b - a == cm.frame_length(0) for a, b in zip(starts, starts[1:]))
 
     errors = np.array([f.timing_error_clamped for f in tracked]) / 65536
-    steps = np.array([f.step for f in tracked])
+    steps = np.array([f.step for f in tracked]) / 256
     target = 32768 / (1 + ppm * 1e-6)
     progress(f"R1 {ppm:+d} ppm, timing kp {gen_cases.TIMING_KP} ki {gen_cases.TIMING_KI}: |e| after frame 30 "
              f"at most {np.max(np.abs(errors[30:])):.2f} samples, mean step of the last 20 frames "
--- a/model/test_range.py
+++ b/model/test_range.py
@@ -17,8 +17,8 @@
 
 # Interval step quantum
 
-@pytest.mark.parametrize("mode, moved", [(0, 0.256), (2, 0.288)])
-def test_one_step_moves_a_frame_by_quarter_sample(mode, moved, progress):
+@pytest.mark.parametrize("mode, moved", [(0, 0.001), (2, 0.0011)])
+def test_one_step_moves_a_frame_by_a_thousandth(mode, moved, progress):
     F = cm.frame_length(mode)
 
     def frame_span(step):
@@ -30,12 +30,12 @@
             n += 1
         return strobes[F] - strobes[0]
 
-    span = frame_span(0x8000)
-    shift = frame_span(0x7FFF) - span
-    progress(f"pn{cm.header_length(mode)}: a frame spans {span:.3f} samples at 0x8000 and {shift:+.3f} more at "
-             f"0x7fff")
+    span = frame_span(0x800000)
+    shift = frame_span(0x7FFFFF) - span
+    progress(f"pn{cm.header_length(mode)}: a frame spans {span:.4f} samples at 0x800000 and {shift:+.4f} more at "
+             f"0x7fffff")
     assert span == 2 * F
-    assert abs(shift - moved) < 0.001
+    assert abs(shift - moved) < 0.0001
 
 
 # Carrier estimate at the carrier edge
--- a/model/test_timing_step.py
+++ b/model/test_timing_step.py
@@ -0,0 +1,97 @@
+# Fractional interval step checks
+
+import functools
+import os
+import sys
+import time
+from concurrent.futures import ProcessPoolExecutor
+
+import pytest
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import acquisition_range as ar
+import gen_cases
+
+WORKERS = 4
+
+# Body timing limits, samples
+DRIFT, WANDER, RMS, WORST = 0.1, 0.3, 0.12, 0.25
+
+RESIDUAL_RUNS = [(0, 0), (0, -5), (0, 5), (0, -100), (0, 100), (1, 0), (1, 100), (2, 0), (2, -80), (2, 80)]
+
+# Release 1.1 pull-in in frames at the sample clock edges, one figure a header
+# position of ar.HEADERS, from ar.trial on the model of RTL 5f40510 at
+# timing_kp 32 and timing_ki 2. Both carrier signs gave the same figures. None
+# marks a header that the sweep passes over, so the run fails in both releases.
+RELEASE_1_1_PULL_IN = {
+    (0, -100): (21, 21, 21, 21, 18, 21),
+    (0, 100): (16, 20, 17, 17, 15, 16),
+    (1, -90): (20, 19, 18, 21, 21, 20),
+    (1, 100): (20, 19, 19, 19, 19, 20),
+    (2, -80): (15, 15, 16, 14, 18, 17),
+    (2, 80): (10, 14, 16, None, 16, None),
+}
+
+# At the recommended gains these edges pull in slower than release 1.1 at one
+# or more header positions. They stay in as listed misses.
+SLOWER_AT = (31, 3)
+SLOWER_EDGES = {(0, -100), (0, 100), (1, -90), (2, -80), (2, 80)}
+
+EDGE_RUNS = [(mode, header, ppm, carrier) for (mode, ppm) in RELEASE_1_1_PULL_IN
+             for carrier in (ar.LOOP_CARRIER, -ar.LOOP_CARRIER) for header in ar.HEADERS[mode]]
+
+
+def use_gains(kp, ki):
+    gen_cases.TIMING_KP, gen_cases.TIMING_KI = kp, ki
+
+
+@functools.lru_cache(maxsize=None)
+def model_runs():
+    started = time.time()
+    with ProcessPoolExecutor(max_workers=WORKERS, initializer=use_gains,
+                             initargs=(gen_cases.TIMING_KP, gen_cases.TIMING_KI)) as pool:
+        residual = {(mode, ppm): timing for mode, ppm, timing in pool.map(ar.residual_trial, RESIDUAL_RUNS)}
+        edges = {(r["mode"], r["header"], r["ppm"], r["carrier"]): r for r in pool.map(ar.trial, EDGE_RUNS)}
+    return residual, edges, time.time() - started
+
+
+# Residual timing error
+
+@pytest.mark.parametrize("mode, ppm", RESIDUAL_RUNS)
+def test_body_timing_within_limits(mode, ppm, progress):
+    residual, _, seconds = model_runs()
+    timing = residual[(mode, ppm)]
+    progress(f"timing kp {gen_cases.TIMING_KP} ki {gen_cases.TIMING_KI}, {ar.describe_timing(mode, ppm, timing)} "
+             f"(all model runs {seconds:.0f} s)")
+    assert timing["frames"] == 118
+    assert timing["drift"] <= DRIFT
+    assert timing["wander"] <= WANDER
+    assert timing["rms"] <= RMS
+    assert timing["worst"] <= WORST
+
+
+# Pull-in at the acquisition range's sample clock edges
+
+def edge(mode, ppm):
+    if (gen_cases.TIMING_KP, gen_cases.TIMING_KI) == SLOWER_AT and (mode, ppm) in SLOWER_EDGES:
+        return pytest.param(mode, ppm, marks=pytest.mark.xfail(strict=True, reason="listed miss: pull-in slower "
+                                                                "than release 1.1 at the recommended gains"))
+    return pytest.param(mode, ppm)
+
+
+@pytest.mark.parametrize("mode, ppm", [edge(mode, ppm) for mode, ppm in RELEASE_1_1_PULL_IN])
+def test_pull_in_no_slower_than_release_1_1(mode, ppm, progress):
+    _, edges, _ = model_runs()
+    slower = []
+    for carrier in (ar.LOOP_CARRIER, -ar.LOOP_CARRIER):
+        figures = []
+        for header, before in zip(ar.HEADERS[mode], RELEASE_1_1_PULL_IN[(mode, ppm)]):
+            row = edges[(mode, header, ppm, carrier)]
+            now = row["pull_in"] if row["ok"] else None
+            figures.append(f"{now if now is not None else 'failed'} ({before if before is not None else 'failed'})")
+            if before is not None and (now is None or now > before):
+                slower.append(f"header {header} at {carrier:+d} Hz: {now} frames against {before}")
+        progress(f"{ar.NAMES[mode]} {ppm:+d} ppm {carrier:+d} Hz, timing kp {gen_cases.TIMING_KP} ki "
+                 f"{gen_cases.TIMING_KI}: pull-in {', '.join(figures)} frames, release 1.1 in parentheses")
+    assert not slower, "; ".join(slower)
