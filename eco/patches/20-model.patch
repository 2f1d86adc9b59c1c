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
 
+# The accumulator and step hold 24 bits, eight below the interval's 16.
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
+    mu = int(interval_mu(acc)) if strobe else None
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
@@ -96,7 +96,7 @@
         (snapshot["peak_position"] & cm.MASK16) | (snapshot["origin"] & cm.MASK16) << 16,
         snapshot["timing_error"] & cm.MASK32,
         snapshot["freq"] & cm.MASK32,
-        (snapshot["step"] & cm.MASK16) | (snapshot["header_phase"] & cm.MASK16) << 16,
+        cm.step_phase(snapshot["step"]) | (snapshot["header_phase"] & cm.MASK16) << 16,
         (snapshot["coarse_position"] & cm.MASK16) | (snapshot["sweeps"] & cm.MASK16) << 16,
         0,
     ]
