--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -38,6 +38,7 @@
     facts: dict = field(default_factory=dict)
     checks: list = field(default_factory=list)
     status: list = None
+    frame_acc: dict = None
 
 
 # Status registers as loop control reports them
@@ -54,8 +55,14 @@
 
     def run(self, samples_i, samples_q, events=()):
         self.snapshots = []
+        self.frame_acc = {}
         return super().run(samples_i, samples_q, events)
 
+    def _frame_start(self, sample, mu, strobe, aligned):
+        # Keep the accumulator that the frame start strobe saw, before its own step
+        self.frame_acc[sample] = (self.acc - self.step) & cm.MASK24
+        super()._frame_start(sample, mu, strobe, aligned)
+
     def _core_reset(self):
         super()._core_reset()
         self.reported = dict(peak_power=0, peak_position=0, timing_error=0, header_phase=0, coarse_position=0,
@@ -154,6 +161,7 @@
     model = StatusModel(lanes=LANES, log=log)
     result = model.run(case.samples_i, case.samples_q, case.events + [(n, STATUS_CHECK, 0) for n in points])
     case.result = result
+    case.frame_acc = model.frame_acc
 
     # Count the frames whose first symbol has left by each check, since the last core reset
     starts = result.symbols[result.symbols["frame_start"] == 1]
@@ -200,6 +208,91 @@
     return strobes[1:][np.diff(strobes) == 1]
 
 
+# Interval states of release 1.2
+# The interval accumulator takes fraction bits only from the first loop word,
+# which a tracked frame loads at the start of the frame after it. A lock loaded
+# at sample 0 therefore reaches a chosen accumulator or step no earlier than
+# frame 3. The header measures of a tracking run (timing error plus muref) do
+# not depend on acc_init while the frame starts keep their samples, so every
+# acc_init of one half can be walked through the loop at once.
+
+FLOOR_ACC = 0xA00040
+ROUND_STEP = 0x7FFFF0
+INTERVAL_ONE = 1 << 24
+
+
+def header_measures(stimulus, mode, acc, symbol_init, frames, **changes):
+    """Timing error plus muref of each tracked frame up to the given one, from a lock at sample 0."""
+    config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init, **changes)
+    count = min(len(stimulus.i), (frames + 1) * 2 * cm.frame_length(mode) + 3000)
+    result = cm.Model(lanes=LANES).run(stimulus.i[:count], stimulus.q[:count], configure(0, config))
+    measures = [None]
+    for frame in result.frames[1:frames + 1]:
+        if frame.timing_error is None or not frame.found:
+            raise RuntimeError(f"frame {frame.index} is not a found header")
+        measures.append(frame.timing_error + frame.muref)
+    return measures
+
+
+def interval_walk(half, measures, mode, kp=TIMING_KP, ki=TIMING_KI):
+    """Frame start accumulators and loop words of every acc_init from half to half + 0x7FFF."""
+    frame = cm.frame_length(mode)
+    acc_init = np.arange(half, half + 0x8000, dtype=np.int64)
+    first = acc_init << 8
+    first = np.where(first < 0x800000, first + 0x800000, first)
+    plain = np.full_like(first, 0x800000)
+    starts = {1: first}
+    words = {-1: plain, 0: plain, 1: plain}
+    integrator = plain.copy()
+    for k in range(1, len(measures)):
+        if k > 1:
+            # The strobe of frame k - 1 took the step before its loop word
+            after = starts[k - 1] + words[k - 2] - INTERVAL_ONE
+            count = -(-(frame * INTERVAL_ONE - after) // words[k - 1])
+            starts[k] = after + (count - 1) * words[k - 1] - (frame - 1) * INTERVAL_ONE
+        error = np.clip(measures[k] - cm.interval_mu(starts[k]), -131071, 131071)
+        integrator = np.clip(integrator - cm.rnd_array(error * ki, 12), 0, cm.MASK24)
+        words[k + 1] = np.clip(integrator - cm.rnd_array(error * kp, 12), 0, cm.MASK24)
+    return acc_init, starts, {k - 1: words[k] for k in words if k > 1}
+
+
+def nearest(acc_init, hits, acc):
+    return int(acc_init[hits[np.argmin(np.abs(acc_init[hits] - acc))]])
+
+
+def floor_lock(make, tau, mode, frame, tries=250):
+    """Stimulus and acc_init whose frame start strobe of the given frame sees acc 0xA00040.
+
+    The header is moved in steps of 0.002 sample from tau until the walk finds an acc_init.
+    """
+    for attempt in range(tries):
+        shift = round(tau + 0.002 * attempt, 3)
+        stimulus = make(shift)
+        acc, symbol_init = lock(stimulus, mode, 0)
+        measures = header_measures(stimulus, mode, acc, symbol_init, frame)
+        acc_init, starts, _ = interval_walk(acc & 0x8000, measures, mode)
+        hits = np.flatnonzero(starts[frame] == FLOOR_ACC)
+        if len(hits):
+            return stimulus, nearest(acc_init, hits, acc), symbol_init, shift
+    raise RuntimeError(f"no lock puts acc {FLOOR_ACC:#x} at frame {frame}")
+
+
+def round_lock(stimulus, mode, acc, symbol_init, frame, **changes):
+    """acc_init nearest the lock whose loop word of the given frame is 0x7FFFF0."""
+    measures = header_measures(stimulus, mode, acc, symbol_init, frame, **changes)
+    acc_init, _, words = interval_walk(acc & 0x8000, measures, mode)
+    hits = np.flatnonzero(words[frame] == ROUND_STEP)
+    if not len(hits):
+        raise RuntimeError(f"no acc_init gives the loop word {ROUND_STEP:#x} in frame {frame}")
+    return nearest(acc_init, hits, acc)
+
+
+def lock_offset(acc_init, acc):
+    """How far the strobes of acc_init lie from those of the lock acc, both of one half."""
+    offset = 2 * (acc - acc_init) / 65536
+    return f"{abs(offset):.3f} sample {'late' if offset > 0 else 'early'}"
+
+
 # Cases for the testbench
 
 def workload():
@@ -232,12 +325,23 @@
     stimulus = st.make_stimulus([st.Segment(mode, 5, lead=20, modulation="qam16")], seed=103, tau=1.2,
                                 carrier_hz=60.0, snr_db=28, rms=24.0)
     acc, symbol_init = lock(stimulus, mode, 0)
-    config = base_config(mode, cm.TRACKING, acc_init=acc, symbol_init=symbol_init, track_threshold=0x800)
+
+    # Load the lock so that the loop word of frame 3 is 0x7FFFF0
+    # It is in effect at the last status check, which must read it as 0x8000.
+    acc_init = round_lock(stimulus, mode, acc, symbol_init, 3, track_threshold=0x800)
+    config = base_config(mode, cm.TRACKING, acc_init=acc_init, symbol_init=symbol_init, track_threshold=0x800)
+    moved = "" if acc_init == acc else f" with the lock loaded {lock_offset(acc_init, acc)}"
     case = Case("pn595", "PN595 tracking from a loaded lock with 16QAM bodies at an eighth of the usual input "
-                "level (rms 65) and track_threshold 0x10000, until one frame is sent",
+                "level (rms 65) and track_threshold 0x10000, until one frame is sent; the loop word of frame 3 is "
+                f"0x7FFFF0{moved}, so the last status check reads STEP_PHASE 0x8000 (0x7FFF by truncation)",
                 stimulus.i, stimulus.q, configure(0, config))
     run_model(case)
     end_with_frame(case, 1)
+    run_model(case)
+    last = case.result.frames[-1]
+    if last.index != 4 or last.step_in_effect != ROUND_STEP or case.status[-1][1][5] & cm.MASK16 != 0x8000:
+        raise RuntimeError("pn595: the last status check does not see the step 0x7FFFF0")
+    case.facts["round_step_from"] = last.nref
     return case
 
 
@@ -323,14 +427,20 @@
 def mode_change():
     lead = 20
     segments = [st.Segment(2, 4, lead=lead), st.Segment(0, 4, lead=lead), st.Segment(2, 1, lead=lead)]
-    stimulus = st.make_stimulus(segments, seed=106, tau=0.6, carrier_hz=80.0, snr_db=28)
-    acc, symbol_init = lock(stimulus, 2, 0)
-    first = base_config(2, cm.TRACKING, acc_init=acc, symbol_init=symbol_init)
-    case = Case("mode_change", "PN945 tracking, then PN420 applied mid-body and PN945 applied mid-header, "
-                "both with a restart into tracking; the frame being read finishes, no partial frame, "
-                "the PN420 frame leaves F + 32 symbols late; the PN420 lock is three symbols off, so that its first "
-                "headers peak six and five positions above the window's centre; the status is also read before "
-                "each apply",
+
+    # Move the header from tau 0.9 until a PN945 lock can put acc 0xA00040 at frame 3
+    def make(tau):
+        return st.make_stimulus(segments, seed=106, tau=tau, carrier_hz=80.0, snr_db=28)
+    stimulus, acc_init, symbol_init, tau = floor_lock(make, 0.9, 2, 3)
+    acc, _ = lock(stimulus, 2, 0)
+    first = base_config(2, cm.TRACKING, acc_init=acc_init, symbol_init=symbol_init)
+    case = Case("mode_change", f"PN945 tracking from a lock loaded {lock_offset(acc_init, acc)}, so that the "
+                "strobe that starts frame 3 sees acc 0xA00040 (mu 0xBFFF by the floor, 0xC000 by rounding) and "
+                "the first status check reads that frame's TIMING_ERROR, then PN420 applied mid-body and PN945 "
+                "applied mid-header, both with a restart into tracking; the frame being read finishes, no partial "
+                "frame, the PN420 frame leaves F + 32 symbols late; the PN420 lock is three symbols off, so that "
+                "its first headers peak six and five positions above the window's centre; the status is also "
+                "read before each apply",
                 stimulus.i, stimulus.q, configure(0, first))
     headers = [int(round(h.time)) for h in stimulus.headers]
     switch_420 = headers[3] + 5000
@@ -356,6 +466,12 @@
     end_with_frame(case, 2)
     case.facts["switches"] = (switch_420, switch_945)
     case.checks = [switch_420 - 1, switch_945 - 1]
+    run_model(case)
+    floor = next(f for f in case.result.frames if case.frame_acc[f.nref] == FLOOR_ACC)
+    if floor.index != 3 or not floor.found or floor.muref != 0xBFFF \
+            or case.status[0][1][3] != floor.timing_error_clamped & cm.MASK32:
+        raise RuntimeError("mode_change: the first status check does not read the frame at acc 0xA00040")
+    case.facts.update(tau=tau, floor_sample=floor.nref)
     return case
 
 
@@ -524,6 +640,9 @@
     "long_range_pn945_passed": "PN945 at +80 ppm with the header near the end of a sweep window, so the sweep "
                                "passes over it and takes the repeat of the header's first 434 chips 511 chips "
                                "late; the core tracks that false peak, four frames sent",
+    "long_eco_align": "PN420 acquisition as long_acquire_0 with the first header at sample 5000.5 and acc_init "
+                      "chosen so that the strobe at the alignment sample sees acc 0xC00000, where mu is exactly "
+                      "0x8000 and that strobe becomes symbol 0",
 }
 
 
@@ -616,6 +735,37 @@
     return case
 
 
+def long_eco_align():
+    mode = 0
+    header = 5000.5
+    _, sweep_frames, _ = cm.sweep_plan(mode, LANES)
+    frames = sweep_frames + cm.fine_frames(LANES) + 8
+    lead = int(header // 2)
+    stimulus = st.make_stimulus([st.Segment(mode, frames, lead=lead)], seed=41, tau=header - 2 * lead, snr_db=25,
+                                carrier_hz=150.0)
+
+    # Find the alignment sample, which acc_init does not move
+    # acc is acc_init * 256 on even samples and that plus 0x800000 on odd ones
+    # until the first loop word, so the half of acc_init picks 0xC00000.
+    case = Case("long_eco_align", LONG_SUMMARIES["long_eco_align"], stimulus.i, stimulus.q,
+                configure(0, base_config(mode, cm.COARSE, acc_init=0xC000)))
+    run_model(case)
+    align = next(s.align_sample for s in case.result.sweeps if s.align_sample is not None)
+    if align % 2:
+        case.events = configure(0, base_config(mode, cm.COARSE, acc_init=0x4000))
+        run_model(case)
+    strobes = case.result.strobe_sample
+    at = np.flatnonzero(strobes == align)
+    if len(at) != 1 or case.result.strobe_mu[at[0]] != 0x8000 \
+            or case.result.strobe_index[at[0]] != 0:
+        raise RuntimeError("long_eco_align: the strobe at the alignment sample is not symbol 0 at mu 0x8000")
+    end_with_frame(case, 2)
+    case.checks = [s.done_sample + 1 for s in case.result.sweeps if s.best_power is not None]
+    case.checks += [f.window_end + 1 for f in case.result.frames if f.fine_peak is not None]
+    case.facts.update(header=header, align=align)
+    return case
+
+
 BENCH_SAMPLES = 1 << 20
 
 
@@ -705,7 +855,7 @@
                  long_ppm, long_reset_move,
                  long_range_pn420_fast, long_range_pn420_slow, long_range_pn420_high, long_range_pn420_low,
                  long_range_pn595_fast, long_range_pn595_slow, long_range_pn945_fast, long_range_pn945_slow,
-                 long_range_pn945_high, long_range_pn945_low, long_range_pn945_passed]
+                 long_range_pn945_high, long_range_pn945_low, long_range_pn945_passed, long_eco_align]
 
 
 # Files
--- a/tests/unit/loop/README.rst
+++ b/tests/unit/loop/README.rst
@@ -25,6 +25,15 @@
   tracking, fine search and the sweep, a waiting restart that a later apply
   cancels and one that it replaces, and a core reset in tracking. Their
   lengths suit 24 to 48 lanes.
+
+  Three scenarios set the design's interval accumulator before one sample,
+  because only a loop word gives it fraction bits and the alignment only
+  follows a whole sweep. ``align_at`` and ``align_after`` set it to 0xC00000
+  and 0xC00001 at the alignment target, where mu is 0x8000 and 0x7FFF, so the
+  strobe at the target becomes symbol 0 only in the first. ``floor`` sets it
+  to 0xA00040 before a body strobe in tracking, whose mu is 0xBFFF by the
+  floor and 0xC000 by rounding. The trace records each setting, and the
+  check takes it into its own accumulator.
 * Replaying the model (``gen_replay.py``), it returns the sweep, scan and peak
   results that the reference model computed from a stimulus, the centre lane's
   half and full sums included: an acquisition after reset, the same
--- a/tests/unit/loop/check_loop.py
+++ b/tests/unit/loop/check_loop.py
@@ -8,12 +8,16 @@
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
 
 from ctr_model import (ALIGN_MU, HEADER, SWEEP_WINDOWS, body_slope, carrier_estimate,  # noqa: E402
-                       carrier_filter, cordic, count_missed, fine_threshold, origin_step, refine, timing_error,
-                       timing_filter, tracking_entry, wrap)
+                       carrier_filter, cordic, count_missed, fine_threshold, interval_mu, origin_step, refine,
+                       step_phase, timing_error, timing_filter, tracking_entry, wrap)
 
 COARSE, FINE, TRACKING = 0, 1, 2
 WINDOWS = SWEEP_WINDOWS
 HEADER_LATENCY = 35
+
+# The interval accumulator and step hold eight bits below the registers' 16
+STEP_FRACTION = 8
+INTERVAL_ONE = 1 << 24
 FIRST_HEADER_LATENCY = 19
 ESTIMATE_LATENCY = 74
 
@@ -58,11 +62,11 @@
         self.pn = 0
         self.state = COARSE
         self.acc = 0
-        self.step = 0x8000
+        self.step = 0x8000 << STEP_FRACTION
         self.freq = 0
-        self.tint = 0x8000 * 256
+        self.tint = 0x8000 << STEP_FRACTION
         self.cint = 0
-        self.step_next = 0x8000
+        self.step_next = 0x8000 << STEP_FRACTION
         self.freq_next = 0
         self.sample_next = 0
         self.symbol_first = True
@@ -120,12 +124,12 @@
         self.pn = 0 if c["pn"] == 3 else c["pn"]
         start = COARSE if c["start"] == 3 else c["start"]
         self.state = start
-        self.acc = c["acc"]
-        self.step = c["step"]
+        self.acc = c["acc"] << STEP_FRACTION
+        self.step = c["step"] << STEP_FRACTION
         self.freq = c["freq"]
-        self.tint = c["step"] * 256
+        self.tint = c["step"] << STEP_FRACTION
         self.cint = c["freq"]
-        self.step_next = c["step"]
+        self.step_next = c["step"] << STEP_FRACTION
         self.freq_next = c["freq"]
         self.sample_next = 0
         self.symbol_first = True
@@ -151,6 +155,10 @@
         self.expected_pulses.append((cycle + 1, "restart"))
         self.report(f"restart at cycle {cycle} into state {start}, mode {self.pn}")
 
+    def deposit(self, cycle, acc):
+        self.acc = acc
+        self.report(f"accumulator set to {acc:#08x} at cycle {cycle}")
+
     def load(self, cycle, fields):
         keys = ["pn", "start", "restart", "freq", "step", "acc", "symbol", "tkp", "tki", "ckp", "cki",
                 "cthr", "tthr", "loss"]
@@ -190,9 +198,9 @@
         expected_restart = self.nco_restart
         n = self.sample_next
         total = self.acc + self.step
-        strobe = total >= 1 << 16
-        mu = min(0xFFFF, 2 * (65536 - self.acc))
-        self.acc = total & 0xFFFF
+        strobe = total >= INTERVAL_ONE
+        mu = int(interval_mu(self.acc))
+        self.acc = total & (INTERVAL_ONE - 1)
         self.sample_next = (n + 1) & 0xFFFF
         self.nco_restart = False
         first_after_restart = self.symbol_first and n == 0
@@ -453,7 +461,7 @@
             cycle = int(words[1])
             rest = words[2:]
             events.append((cycle, kind, rest))
-    order = {"Z": 0, "K": 1, "H": 1, "V": 2, "S": 3, "L": 4, "G": 5, "A": 5, "C": 5, "P": 5, "T": 6}
+    order = {"Z": 0, "K": 1, "H": 1, "D": 1, "V": 2, "S": 3, "L": 4, "G": 5, "A": 5, "C": 5, "P": 5, "T": 6}
     events.sort(key=lambda event: (event[0], order[event[1]]))
     return lanes, events
 
@@ -524,6 +532,8 @@
                 failures.append(f"cycle {cycle}: frame_ref {frame_ref}, expected {record['count']}")
             if cycle not in load_cycles and state != model.state:
                 failures.append(f"cycle {cycle}: state {state}, expected {model.state}")
+        elif kind == "D":
+            model.deposit(cycle, values[0])
         elif kind == "L":
             model.load(cycle, values)
         elif kind == "G":
@@ -569,8 +579,9 @@
          coarse_position, sweeps, _errors) = status
         wanted = dict(state=model.state, configured=int(model.configured), missed=model.missed,
                       peak_power=model.peak_power_status, peak_position=model.peak_position_status,
-                      origin=model.origin, error=model.error_status, freq=model.freq, step=model.step,
-                      phase=model.theta_last, coarse_position=model.coarse_position, sweeps=model.sweeps)
+                      origin=model.origin, error=model.error_status, freq=model.freq,
+                      step=step_phase(model.step), phase=model.theta_last, coarse_position=model.coarse_position,
+                      sweeps=model.sweeps)
         got = dict(state=state, configured=configured, missed=missed, peak_power=peak_power,
                    peak_position=peak_position, origin=origin, error=error, freq=freq & 0xFFFFFFFF, step=step,
                    phase=phase, coarse_position=coarse_position, sweeps=sweeps)
--- a/tests/unit/loop/gen_scripts.py
+++ b/tests/unit/loop/gen_scripts.py
@@ -4,7 +4,7 @@
 import argparse
 import os
 
-APPLY, CHANNEL, SIGNAL, IDLE, RESET, PACING = 1, 2, 3, 4, 5, 6
+APPLY, CHANNEL, SIGNAL, IDLE, RESET, PACING, ACC = 1, 2, 3, 4, 5, 6, 7
 COARSE, FINE, TRACKING = 0, 1, 2
 FRAME = {0: 4200, 1: 4375, 2: 4725}
 LOCK = 0x0100_0000
@@ -104,6 +104,19 @@
     symbol = aligned_symbol(0, 1, int(header) + 2 if int(header) % 2 == 1 else int(header) + 3)
     lines.append(apply(restart, 2, 0, TRACKING, 1, acc=0x4000, symbol=symbol))
     cases["reset"] = (lines, restart + 6 * 8400)
+
+    # Align after the sweep with acc 0xC00000 at the target sample, where mu is 0x8000 and the
+    # strobe there becomes symbol 0, and with 0xC00001, where mu is 0x7FFF and the next one does
+    # The testbench sets the accumulator, which only a loop word gives fraction bits.
+    for name, acc in (("align_at", 0xC00000), ("align_after", 0xC00001)):
+        lines = [channel(0, 0, 3000.3, 0.0, 60000), apply(0, 2, 0, COARSE, 0), line(0, ACC, acc, 1)]
+        cases[name] = (lines, 35 * 8400 + 9000 + 2 * 8400)
+
+    # Track PN420 with the accumulator set to 0xA00040 before a body strobe, whose mu is 0xBFFF
+    # by the floor where rounding gives 0xC000
+    lines, total = locked(0, 0, 1001.0, TRACKING, 4)
+    lines.append(line(2 * 8400 + 5001, ACC, 0xA00040, 0))
+    cases["floor"] = (lines, total)
     return cases
 
 
--- a/tests/unit/loop/tb_ctr_loop.sv
+++ b/tests/unit/loop/tb_ctr_loop.sv
@@ -17,6 +17,7 @@
   localparam int KIND_IDLE = 4;
   localparam int KIND_RESET = 5;
   localparam int KIND_PACING = 6;
+  localparam int KIND_ACC = 7;
 
   // Result kinds
   localparam int RESULT_GEN = 1;
@@ -218,6 +219,8 @@
   int     apply_line = -1;
   int     apply_offset = 0;
   bit     finished = 1'b0;
+  bit     acc_armed = 1'b0;
+  logic [23:0] acc_value = '0;
 
   // Channel
   int     channel_pn = 0;
@@ -581,6 +584,15 @@
             script[line][13], 32'(script[line][14]), 32'(script[line][15]), script[line][16]);
   endtask
 
+  // Set the interval accumulator before the next sample
+  // This reaches into the design, so the trace tells the checker.
+  task automatic set_acc();
+    dut.acc = acc_value;
+    acc_armed = 1'b0;
+    $fwrite(trace, "D %0d %0d\n", cycle, acc_value);
+    $display("loop bench: acc set to %06h before sample %0d", acc_value, sample);
+  endtask
+
   // Take the script lines that come before a sample
   task automatic take_script();
     while (script_next < script_length && script[script_next][0] <= sample) begin
@@ -610,6 +622,13 @@
           spacing = script[script_next][2];
           jitter = script[script_next][3];
         end
+        KIND_ACC: begin
+          acc_value = 24'(script[script_next][2]);
+          acc_armed = 1'b1;
+          if (script[script_next][3] == 0) begin
+            set_acc();
+          end
+        end
         default: begin
           $error("unknown script kind %0d", script[script_next][1]);
           errors++;
@@ -828,6 +847,11 @@
         if (reset_cycles > 0) begin
           rst_n <= 1'b0;
         end else if (wait_cycles == 0) begin
+          // Set the accumulator for the sample at the alignment target
+          if (acc_armed && dut.aligning && dut.sweep_q == dut.align_target && !dut.align_armed) begin
+            set_acc();
+          end
+
           // Drive the sample and keep the phase the NCO gives it
           in_valid <= 1'b1;
           previous_valid = 1'b1;
--- a/tests/unit/nco_farrow/gen_vectors.py
+++ b/tests/unit/nco_farrow/gen_vectors.py
@@ -201,12 +201,13 @@
     stimulus = []
     expected = []
     phase = 0
-    acc = rng.randrange(1 << 16)
+    acc = rng.randrange(1 << 24)
     history = [(0, 0)] * 3
     index = 0
     for n in range(count):
         if n % 500 == 0:
-            step = rng.choice([0x8000, 0x8002, 0x7FFE, 0xA000, 0x6000])
+            # Steps with fraction bits give mu from every accumulator value, floored
+            step = rng.choice([0x800000, 0x800200, 0x7FFE00, 0xA00000, 0x600000, 0x7FFFF0, 0x800013])
             freq = rng.randrange(1 << 32)
         restart = rng.random() < 0.01
         if restart:
