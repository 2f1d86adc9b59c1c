Acquisition range and residual timing
=====================================

The design plan gave the carrier estimate's unambiguous range but not the
sample clock and carrier offsets from which the block acquires. The range
was searched in the reference model at 24 lanes, with the reset gains and
thresholds and an input at rms 520 with 25 dB SNR, and its corners were then
run on the RTL. The plan now states the range in its section "Acquisition
range" and the residual timing error below it.

Runs
----

* ``python3 model/acquisition_range.py`` on the model of commit 6fbbda0,
  four worker processes, 835 s. Each offset alone from -160 to +160 ppm and
  from -13 to +13 kHz, the eight corners of the stated range a mode, all at
  six header positions a mode, the sweep's pass-over shares, and the body
  timing of 160-frame tracking runs.
* ``python3 model/acquisition_range.py --skip ppm,carrier,edges,passed,residual``
  on commit af3ab9f, 108 s: the estimate gate at 5, 10 and 15 ppm.
* ``make long-tests`` on the RTL of commit 5f40510 with the cases of commit
  045bfd1: the seven earlier cases and the eleven range cases.
* ``python3 -m pytest -q model/test_range.py``: ten checks in 2.8 s, also
  run by ``make model-test``.

Carrier offset
--------------

Each mode acquires at 0 ppm until the header's power, lost to the carrier
turning over the 2H samples of the window, falls below the coarse threshold
of 4,194,304::

    PN420: every header acquired from -11000 to +11000 Hz
    PN420 header  3000.4     +0 ppm  +12000 Hz: FAILED in sweep (coarse power below threshold), coarse power 3892765, ...
    PN595: every header acquired from -10000 to +10000 Hz
    PN595 header  5200.6     +0 ppm  +11000 Hz: FAILED in sweep (coarse power below threshold), coarse power 3583165, ...

PN945 fails first in another way. Its header repeats the first 434 chips of
its 511-chip sequence, and from 7 kHz the shorter match 511 chips off
outranks the header's own peak, so the core tracks frames that start
1,022 samples off::

    PN945: every header acquired from -7000 to +6000 Hz
    PN945 header  2200.6     +0 ppm   +7000 Hz: FAILED in tracking (timing not held), coarse power 9231130, ...
        first error -1022.60, ...

These carrier edges need the first tracked header's carrier estimate, which
runs only when that header peaks at rp 255 to 257. A sample clock offset
moves the header by about 13 frames' drift between the fine search's
measurement and the first tracked window. At the carrier edge the estimate
gate gave, over both signs and six header positions::

    PN420: at +-10 ppm and +-10000 Hz the estimate ran in 12 and acquisition held in 12 of 12 runs
    PN420: at +-15 ppm and +-10000 Hz the estimate ran in 4 and acquisition held in 4 of 12 runs
    PN595: at +-10 ppm and +-9000 Hz the estimate ran in 11 and acquisition held in 11 of 12 runs
    PN945: at +-5 ppm and +-6000 Hz the estimate ran in 12 and acquisition held in 12 of 12 runs
    PN945: at +-10 ppm and +-6000 Hz the estimate ran in 6 and acquisition held in 6 of 12 runs

Where the estimate was skipped, the carrier loop settled a whole number of
turns a frame off, for example::

    PN420 header   300.6    +15 ppm  +10000 Hz: FAILED in tracking (carrier word off by whole turns a frame),
        ... first rp 258, estimate skipped, ... carrier word off by -9525 Hz

The range therefore gives the carrier edges within 5 ppm only, and 0.8 kHz,
below half a turn a frame in every mode, beyond it.

Sample clock offset
-------------------

At a sample clock offset the first tracked peak lies off the window's
centre by the header's drift since the fine search measured it. At the
edges it reaches the outer lanes (rp 244 and 267 of 243 to 268), and a
little further the header leaves the window and lock is lost::

    PN420: every header acquired from -100 to +100 ppm
    PN420 header  1500.3   -120 ppm    +800 Hz: FAILED in tracking (lock lost), coarse power 8974052, fine peak 237, first rp 244, ...
    PN420 header  1500.3   +120 ppm    +800 Hz: FAILED in tracking (lock lost), coarse power 9362050, fine peak 276, first rp 267, ...
    PN595 header  5200.6   -100 ppm    +800 Hz: FAILED in tracking (lock lost), coarse power 17428418, fine peak 203, first rp 245, ...
    PN945 header  4100.7   -100 ppm    +800 Hz: FAILED in tracking (lock lost), coarse power 43976762, fine peak 186, first rp 245, ...

A header that drifts forward near the end of a sweep window's range can
leave it before the lanes arrive. The share of header positions that no
sweep window meets within one sample::

    PN420: the sweep passes over 3.29% of header positions at +100 ppm
    PN595: the sweep passes over 0.41% of header positions at +100 ppm
    PN945: the sweep passes over 2.75% of header positions at +80 ppm
    PN945: the sweep passes over 0.41% of header positions at +20 ppm

and none at a negative offset. In PN945 the sweep then takes the header's
repeat, and two of the six header positions (9400.2 and 15100.4) lie in that
share at +80 ppm::

    PN945: edge +80 ppm +800 Hz acquired at 4 of 6 header positions
    PN945 header  9400.2    +80 ppm    +800 Hz: FAILED in tracking (timing not held), coarse power 11269925, ...
        first error +1013.18, ...

Corners of the stated range
---------------------------

Acquisitions from the sweep at six header positions, each pass with the
frame start held within a sample of the header over the last 8 of 40 tracked
frames and the frequency word within 0.05 turn a frame of the offset. The
pull-in is the number of tracked frames before the frame start stays within
a sample.

======  ========================  ========  =========================
Mode    Corner                    Acquired  Pull-in, frames
======  ========================  ========  =========================
PN420   -100 ppm, +-800 Hz        6 of 6    18 to 21
PN420   +100 ppm, +-800 Hz        6 of 6    15 to 20
PN420   +-5 ppm, +-10 kHz         6 of 6    0 to 2
PN595   -90 ppm, +-800 Hz         6 of 6    18 to 21
PN595   +100 ppm, +-800 Hz        6 of 6    19 to 20
PN595   +-5 ppm, +-9 kHz          6 of 6    0 to 2
PN945   -80 ppm, +-800 Hz         6 of 6    14 to 18
PN945   +80 ppm, +-800 Hz         4 of 6    10 to 16, two passed over
PN945   +-5 ppm, +-6 kHz          6 of 6    0 to 2, once 24
======  ========================  ========  =========================

Every carrier corner used the estimate. In the one PN945 run at +5 ppm and
-6 kHz with a pull-in of 24 frames, the timing had held from the second
tracked frame, and the limit cycle below took the frame start of the 24th
1.34 samples off.

Long cases in the simulator
---------------------------

All eighteen long cases passed, the eleven range cases in 73.4 s together.
Their figures are in the verification guide under "Results". Two lines from the
log of ``long_range_pn420_fast``::

    status check 2 before sample 668432: STATUS 00120006, 0 of 8 registers differ
    final STATUS 00120006, 18 frames started at the east port

``long_range_pn945_passed`` passes in the bench, because the RTL does
exactly what the model does, but its acquisition fails. It stays as the
listed miss of the PN945 positive edge.

Residual timing error
---------------------

Tracking from a lock loaded 0.3 sample off, 160 frames, measured over the
118 whole frames after the first 40. Samples, two to a symbol.

======  ========  ============  ================  =====  ============  ================
Mode    Offset    Drift within  Body mean error   RMS    Worst symbol  Steps used
                  a body
======  ========  ============  ================  =====  ============  ================
PN420   0 ppm     0.231         -0.441 to +0.213  0.238  0.556         0x7fff to 0x8001
PN420   -100 ppm  0.397         -0.678 to +0.430  0.277  0.717         0x8002 to 0x8005
PN420   +100 ppm  0.525         -0.452 to +0.773  0.260  0.857         0x7ffb to 0x7fff
PN420   -5 ppm    0.499         -0.805 to +0.343  0.242  0.901         0x7ffe to 0x8002
PN420   +5 ppm    0.499         -0.364 to +0.714  0.251  0.810         0x7ffe to 0x8002
PN595   0 ppm     0.231         -0.451 to +0.235  0.254  0.567         0x7fff to 0x8001
PN595   +100 ppm  0.525         -0.504 to +0.881  0.296  0.964         0x7ffb to 0x7fff
PN945   0 ppm     0.231         -0.588 to +0.277  0.284  0.588         0x7fff to 0x8001
PN945   -80 ppm   0.605         -0.814 to +0.752  0.378  0.858         0x8000 to 0x8005
PN945   +80 ppm   0.549         -0.703 to +0.685  0.390  0.774         0x7ffb to 0x7fff
======  ========  ============  ================  =====  ============  ================

The cause is the step's quantum. One unit moves a PN420 frame by 0.256
sample, the proportional path rounds errors below 0.25 sample to nothing,
and the integrator needs tens of frames to move a unit, so the timing walks
for many frames before the step turns. The design is frozen, so this is a
known weakness, listed in the verification guide. More fraction bits in the
interval step would reduce it.

Not checked
-----------

* Only 24 lanes, the reset gains and thresholds, and one input level and
  SNR. At a lower level the carrier edges move in, since they are set by
  the header's power against the thresholds.
* The PN945 sample clock edges stop in the bench five and four frames into
  tracking, at its limit of 2^20 samples. Their pull-in to a held timing is
  checked in the model only.
* Header positions other than the six a mode were covered only by the
  pass-over share, which is geometry of the sweep and not a model run.
