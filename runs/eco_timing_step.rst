Fractional interval step in the model
=====================================

Release 1.2 gives the interval step and accumulator 24 bits (design plan,
"Release 1.2 interval step"). The reference model takes the same formats in
``eco/patches/20-model.patch``, which make applies after the RTL patch: a
24-bit ``acc`` and ``step``, mu floored from the accumulator's top bits, the
step formed as ``sat24u(tint - rnd(ec * timing_kp, 12))``, a restart loading
``step_init * 256`` and ``acc_init * 256``, and ``STEP_PHASE`` as
``sat16u(rnd(step, 8))``. The patch also holds the model tests for the new
formats and the timing checks below, and makes the cases load the
recommended gains, ``timing_kp`` 31 and ``timing_ki`` 3.

Runs
----

* The residual runs and the sample clock edge runs of
  ``model/acquisition_range.py`` (``residual_trial`` and ``trial``) on the
  release 1.1 model at the reset gains, and on the patched model at 23
  pairs of gains from ``timing_kp`` 24 to 40 and ``timing_ki`` 2 to 6, seven
  worker processes, 40 to 80 s a pair.
* ``python3 model/acquisition_range.py --skip ppm,carrier,gate,passed,residual``
  in ``build/eco/tree`` at the recommended gains: all 24 corners of the
  stated range at six header positions, 127 s.
* ``python3 -m pytest -q model/test_timing_step.py`` in ``build/eco/tree``:
  11 passed and 5 expected failures in 84 s, with four worker processes.
  ``make eco-model-test`` runs it with the rest of the patched model's tests,
  in 118 s.
* ``python3 -m pytest -q model`` in the frozen tree: 84 passed, 2 skipped in
  31 s, unchanged.

Residual timing error
---------------------

Tracking from a lock loaded 0.3 sample off at 25 dB SNR, 160 frames, measured
over the 118 whole frames after the first 40. Samples, two to a symbol.
Release 1.1 at its reset gains, release 1.2 at the recommended gains. The
release's limits are 0.1, 0.3, 0.12 and 0.25 sample.

======  ========  ==============  ==============  ==============  ==============
Mode    Offset    Drift within    Body mean       RMS             Worst symbol
                  a body          wander
                  1.1 / 1.2       1.1 / 1.2       1.1 / 1.2       1.1 / 1.2
======  ========  ==============  ==============  ==============  ==============
PN420   0 ppm     0.231 / 0.004   0.654 / 0.010   0.238 / 0.057   0.556 / 0.063
PN420   -100 ppm  0.397 / 0.070   1.108 / 0.142   0.277 / 0.063   0.717 / 0.130
PN420   +100 ppm  0.525 / 0.070   1.225 / 0.152   0.260 / 0.063   0.857 / 0.127
PN420   -5 ppm    0.499 / 0.041   1.148 / 0.184   0.242 / 0.061   0.901 / 0.105
PN420   +5 ppm    0.499 / 0.040   1.078 / 0.185   0.251 / 0.061   0.810 / 0.104
PN595   0 ppm     0.231 / 0.003   0.686 / 0.006   0.254 / 0.063   0.567 / 0.066
PN595   +100 ppm  0.525 / 0.094   1.385 / 0.248   0.296 / 0.106   0.964 / 0.199
PN945   0 ppm     0.231 / 0.005   0.865 / 0.009   0.284 / 0.059   0.588 / 0.064
PN945   -80 ppm   0.605 / 0.050   1.567 / 0.066   0.378 / 0.077   0.858 / 0.122
PN945   +80 ppm   0.549 / 0.048   1.388 / 0.066   0.390 / 0.078   0.774 / 0.122
======  ========  ==============  ==============  ==============  ==============

Two lines of the check on the patched tree::

    timing kp 31 ki 3, PN595  +100 ppm: 118 frames after the first 40, drift within a body up to 0.094 sample,
        body mean from -0.070 to +0.178 (0.248 wander, rms 0.106), worst body symbol 0.199 sample off, ...
    timing kp 31 ki 3, PN945   -80 ppm: 118 frames after the first 40, drift within a body up to 0.050 sample, ...

What remains at an offset is the peak refinement's error, which changes with
the phase of the samples against the symbols and reaches the step through
the proportional path. Seeds 42 to 45 gave the same figures within 0.01
sample, so the figures follow the gains, not the noise.

Choice of gains
---------------

The loop acts once a frame, and a new step takes effect one frame after its
header, so away from the clamp the error obeys::

    x(m+1) = x(m) + r - Kp * x(m-1) - Ki * (x(0) + ... + x(m-1))

with the drift r = 2F x ppm x 10^-6 samples a frame. A sample of error moves the
timing by ``Kp = F * timing_kp / 2^18`` samples a frame through the
proportional path and adds ``Ki = F * timing_ki / 2^18`` a frame to the
integrator. The clamp holds the error at 2 samples, so a pull-in from 13
samples starts with a push of 2 Kp against the drift.

=========  ==========  =====  ======  ==============  ==========  ========
Gains      Mode        Kp     Ki      2 Kp / drift    Slowest     Damping
                                      (edge)          pole
=========  ==========  =====  ======  ==============  ==========  ========
32, 2      PN420       0.513  0.032   1.03 / 0.84     0.934       0.36
31, 3      PN420       0.497  0.048   0.99 / 0.84     0.893       0.37
40, 3      PN420       0.641  0.048   1.28 / 0.84     0.922       0.21
31, 3      PN595       0.517  0.050   1.03 / 0.88     0.894       0.34
31, 3      PN945       0.559  0.054   1.12 / 0.76     0.896       0.28
=========  ==========  =====  ======  ==============  ==========  ========

Three attempts were made:

1. The reset gains, 32 and 2, as in the trial model of the review. The
   residual runs pass except PN595 at +100 ppm (wander 0.308 sample), and 28
   of the 68 edge runs that acquire pull in 1 to 4 frames later than in
   release 1.1.
2. Faster slewing, 40 and 3, with a push 0.44 sample a frame above the PN420
   drift. Only 9 edge runs stay slower, but by up to 6 frames in PN945 at
   -80 ppm, where damping 0.13 rings, and six residual rows fail (drift up
   to 0.151 sample). The compromise 36 and 3 leaves 10 runs up to 2 frames
   slower and fails PN595 at +100 ppm (drift 0.132, wander 0.355, RMS
   0.132).
3. The largest proportional gain that keeps every residual row within the
   limits, 31, with ``timing_ki`` 3. PN595 at +100 ppm bounds it, since its
   drift is 0.088 sample at 30, 0.094 at 31 and 0.102 at 32 (with 3). At 31
   a ``timing_ki`` of 4 or 5 fails that drift (0.102 and 0.112), and at 30 a
   ``timing_ki`` of 2 or 4 leaves 38 runs slower against 28 at 3. An
   integral gain of 3 moves the slowest pole from 0.934 to 0.893, a decay
   from 15 to 9 frames, and ramps the integrator 50% faster during the slew.
   At 4 or more the integrator winds up during the slew and overshoots.

The third is recommended. Every residual row holds, and 26 edge runs still
pull in slower than in release 1.1. That is the listed miss. Its cause is
that no pair of gains that keeps the residual limits pushes hard enough
during the slew. Below ``timing_kp`` 32 the clamped push barely exceeds the
PN420 drift, so the pull-in rests on the integrator, which winds up during
the slew and overshoots the header by about a sample at its end. Release 1.1
rounded the integrator to whole units with ties away from zero, which put
its step up to half a unit ahead during the slew. Some of its runs also
overshot by just under a sample (PN420 at -100 ppm, header 6100.3, -0.99
sample) and count as held three frames earlier than their neighbours. Even
at ``timing_kp`` 36 to 40, where PN595's drift is 0.12 to 0.17 sample, 8 to
17 runs stay slower.

Proportional rounding
---------------------

Three more attempts changed the rounding of the proportional path, the
other choice that the release's plan allows, with the integrator left as in
release 1.1. Each ran in a scratch copy of the patched model whose
``timing_filter`` was replaced, over the same ten residual runs and 72 edge
runs as ``model/test_timing_step.py``, in six worker processes. With
``p = ec * timing_kp``, ``fine = rnd(p, 12)`` and ``coarse = rnd(p, 20)``,
the step was ``sat24u(tint - push)`` with these pushes:

1. The larger of the two: ``fine``, or ``256 * coarse`` where that has the
   larger magnitude. The push is at least release 1.1's wherever
   ``|coarse| >= 1`` (an error above 0.26 sample at 31), and the clamped
   push returns to four units (``fine`` gives 3.875 at 31).
2. ``fine`` rounded away from zero to the next multiple of 256 wherever
   ``coarse`` is not zero, so that every error above 0.26 sample gets up to
   one unit more than the linear push, to brake the overshoot.
3. The push of the first attempt with ``timing_ki`` 2, to wind the
   integrator up only as fast as release 1.1 does.

The same script with release 1.1's filter (``256 * sat16u(rnd(tint, 8) -
coarse)``) gave release 1.1's pull-in at all 68 runs, and with the patch's
filter the 26 slower runs listed below, so it measures what the test measures.

======  =====  ===========  ===========  ======  =====  ======  =====  ============  ===========================
Push    Gains  Slower runs  Most frames  Faster  Drift  Wander  RMS    Worst symbol  Residual rows failing
======  =====  ===========  ===========  ======  =====  ======  =====  ============  ===========================
fine    31, 3  26 of 68     5            22      0.094  0.248   0.106  0.199         none
larger  31, 3  22 of 68     4            36      0.094  0.254   0.106  0.199         none
away    31, 3  26 of 68     5            34      0.207  0.383   0.109  0.244         PN420 +100, PN595 +100 ppm
larger  31, 2  30 of 68     4            20      0.191  0.392   0.102  0.269         PN420 +-100, PN595 +100 ppm
======  =====  ===========  ===========  ======  =====  ======  =====  ============  ===========================

The first line is the patch as it stands. The residual figures are the worst
over the ten rows. No attempt meets every target, so the patch stays at
``fine`` and 31 and 3:

1. The larger push keeps every residual row, since it acts only above 0.26
   sample, and four fewer runs are slower. PN420 at +100 ppm (10 runs, up to
   2 frames), PN420 at -100 ppm at header 6100.3 (2 frames) and PN945 at
   -80 and +80 ppm (10 runs, up to 4 frames) stay slower.
2. Rounding away from zero acts like a relay of up to one unit above 0.26
   sample. Near lock the peak noise crosses that bound, and the step jumps
   by a unit, so the drift within a body doubles at +100 ppm (0.201 and
   0.207 sample). Pull-in gains nothing.
3. With ``timing_ki`` 2 the residual error at +-100 ppm grows past 0.26
   sample, where the larger push adds its steps, and three rows fail on drift
   (up to 0.191 sample). Every PN420 run at -100 ppm takes 22 frames again.

Model traces of the slower runs show why the proportional path cannot fix
them. The slew itself is faster than release 1.1's. PN420 at -100 ppm,
header 6100.3, reaches the header in 16 frames against 18. The loss is at
the end of the slew: as the error leaves the clamp, the integrator stands
5.6 units above 0x8000 against a final 3.3, about 2 units of windup, where
release 1.1's stands under 1 unit above. The timing overshoots by 2 to 3
samples and takes five frames to return. Release 1.1's own runs overshoot by 0.80 to 0.99
sample and count as held, so its figures sit just under the one-sample bound
of the check. A proportional change shifts pushes by less than one unit and
does not remove a 2-unit windup. In several of these runs a header was also
missed in the frame just after the crossing (for example PN420 at -100 ppm,
header 6100.3, frame 17 of tracking), which leaves the overshooting step in
effect for one more frame. Release 1.1's runs miss no header there. Why the
header's peak falls below the tracking threshold there was not checked.

The RTL cost of each push, beside the filter's shared rounding adder with its
4- and 12-bit shifts:

* larger: the 20-bit rounding of release 1.1 again (a third shift on the
  shared adder and one more pass), a 24-bit magnitude compare and a mux.
* away: a test of ``|p| >= 2^19``, an OR of the low 8 bits of ``|fine|``,
  a 16-bit incrementer on its upper bits and the sign restored.
* The discarded coarse push of release 1.1's resolution,
  ``256 * coarse``, needs only the 20-bit shift back on the shared adder.
  It was not run: below 0.26 sample it leaves the integrator alone in the
  loop, which is the limit cycle that release 1.2 removes, and the traces
  place the loss in the windup, not in the push.

The pull-in miss therefore stays listed at 31 and 3 with 26 of 68 runs up
to 5 frames slower. The larger push would bring it to 22 runs up to 4
frames for the RTL above, but still misses. What remains is the
integrator's windup during the clamped slew, which a change of the
integrator (for example holding it, or halving ``timing_ki``, while the
error is at the clamp) would address. That is outside the rounding that the
plan allows and was not tried.

Pull-in at the sample clock edges
---------------------------------

Frames from the first tracked frame until the frame start stays within a
sample of the header, at six header positions, release 1.1 / release 1.2 at
the recommended gains. Both carrier signs (+-800 Hz) gave the same figures
in both releases. The header positions are 300.6, 1500.3, 3000.4, 4700.5,
6100.3 and 7300.8 samples in PN420, 900.4, 2000.3, 3900.8, 5200.6, 7000.2 and
8600.7 in PN595, and 2200.6, 4100.7, 7000.3, 9400.2, 12000.3 and 15100.4 in
PN945.

======  ========  =======  =======  =======  =======  =======  =======  ==============
Mode    Offset    1        2        3        4        5        6        Slower runs
======  ========  =======  =======  =======  =======  =======  =======  ==============
PN420   -100 ppm  21 / 21  21 / 21  21 / 21  21 / 22  18 / 23  21 / 21  4, up to 5
PN420   +100 ppm  16 / 18  20 / 19  17 / 19  17 / 20  15 / 17  16 / 18  10, up to 3
PN595   -90 ppm   20 / 20  19 / 19  18 / 19  21 / 20  21 / 19  20 / 19  2, up to 1
PN595   +100 ppm  20 / 18  19 / 18  19 / 18  19 / 18  19 / 18  20 / 18  none
PN945   -80 ppm   15 / 20  15 / 19  16 / 17  14 / 17  18 / 18  17 / 17  8, up to 5
PN945   +80 ppm   10 / 13  14 / 13  16 / 16  failed   16 / 16  failed   2, up to 3
======  ========  =======  =======  =======  =======  =======  =======  ==============

The two failed PN945 runs are the sweep's pass-over at +80 ppm, which fails
in both releases (run record "Acquisition range and residual timing"). At
the reset gains the slower runs were PN420 at -100 ppm (all 12, 22 frames
against 18 to 21), PN595 (6, by 1) and PN945 at -80 ppm (10, up to 4).

The stated range still holds at the recommended gains: every corner acquired
at 6 of 6 header positions, except PN945 at +80 ppm at 4 of 6 as in release
1.1. At the carrier corners (+-5 ppm) pull-in is the same as release 1.1's in
PN420 and PN595. In PN945 at +5 ppm header 4100.7 now takes 6 frames
(release 1.1: 2), since its first error of -1.59 samples overshoots to
+1.37, and header 15100.4 at -6 kHz takes 2 (release 1.1: 24).

Tests
-----

``model/test_timing_step.py`` runs the ten residual runs and the 72 edge
runs once, in four worker processes, and checks:

* each residual row against the four limits. Run on the release 1.1 model,
  all ten rows fail, for example ``assert 0.5251481444574893 <= 0.1`` for
  the drift of PN595 at +100 ppm.
* the pull-in of each edge run against release 1.1's figures above, kept as
  constants from the release 1.1 model. The five edges with slower runs are
  marked as strict expected failures at 31 and 3, so a fix shows as an
  unexpected pass. At the reset gains on the patched model the check fails
  at four edges and the residual check at PN595 +100 ppm, for example
  ``header 6100.3 at +800 Hz: 22 frames against 18``. On the release 1.1
  model it passes, which confirms the constants.

``test_interval_accumulator`` now checks the floor of mu at acc = 0xA00040
(0xBFFF) and the alignment bound at acc = 0xC00000 and 0xC00001, and
``test_step_phase_rounds_to_sixteen_bits`` reads 0x8000 for a step of
0x7FFFF0. A model copy that rounds mu and truncates the status step fails
both. The tests of the timing filter, the replayed front end, the R1 runs and
the step quantum take the 24-bit formats.

Not done
--------

* The committed cases in ``tests/cases`` are release 1.1's, so in the
  patched tree the ten ``test_case_output`` checks fail until the cases are
  regenerated from the patched model. Every other model test passes there.
* No bench or long test ran on the patched RTL for this record.
* The residual and pull-in figures rest on one input level and SNR at 24
  lanes, as in release 1.1.
* The proportional rounding attempts ran in a scratch copy of the model only.
  Their script is not committed, and the missed headers at the crossing
  were seen but not explained.
