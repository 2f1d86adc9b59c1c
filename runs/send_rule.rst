Send rule and the settled timing
================================

Release 2.1's loop control marked a frame for sending once its header was
found and both carrier estimates had run. After an acquisition or a restart at
a sample clock offset, the estimates run while the timing loop is still
pulling in, so the first frames left the east port with their frame start off
the header. In the model, a PN420 stream at +20 ppm and +2 kHz, fed from
inside a frame after a restart into the sweep, sent frame 64 0.51 sample off
with 52.7% of its body decisions right, and frames 65 and 66 a symbol late
with 25 and 57%. A PN420 16QAM stream restarted into tracking at +60 ppm sent
frames 3 and 4 a symbol early and frames 5 to 15 with 34 to 99.8% of their
body decisions right.

The model of commit 68f7938 and the RTL of commit 78e37ea send a frame only
once the run's timing has settled: four found headers in a row with the
clamped timing error within a quarter sample (-16,384 <= ec < 16,384), the
frame's own header the last of them (design plan, "Phase tracker"). The state
is cleared with the rest of the run state. The quarter sample is the residual
limit on the worst body symbol. The next header's error, which would bound the
frame's body, comes H + 32 symbols after the frame is committed, so the rule
looks back over earlier headers. Two were tried first and were not enough.

Runs
----

Every run is ``model/acquisition_range.py --box`` at 24 lanes, reset gains,
rms 520 and 25 dB, 597 runs in 300 to 325 s with eight worker processes. The
two other rules are copies of ``ctr_model.py`` outside the tree, run with
``--model``: release 2.1's rule (``SETTLED_HEADERS`` 1, ``SETTLED_ERROR``
2^18) and the rule of two headers (``SETTLED_HEADERS`` 2). A wrong decision is
a sent symbol whose I or Q sign differs from the transmitted one.

==============================  ===========  ===========  ===========
Box, 597 runs                   Release 2.1  Two headers  Four headers
==============================  ===========  ===========  ===========
Runs acquired                   597          597          597
First sent, frames after the    2 to 22      2 to 32      3 to 35
first tracked frame
Within 10 ppm                   2 to 4       2 to 16      3 to 18
At 80 ppm or more               7 to 22      17 to 32     19 to 35
Worst sent frame start, sample  5.37         0.63         0.47
Sent words, turn a frame        0.027        0.027        0.018
Frames sent                     20,619       18,024       16,012
Sent frames with a wrong        1,373        82           2
decision
Most wrong decisions in a       3,757        157          3
frame
==============================  ===========  ===========  ===========

Lines from the run with four headers::

    PN595   +100 ppm   +7000 Hz: 6 of 6 acquired, pull-in 18 to 18 frames, sent words within 0.000 turn
        a frame, first sent 22 to 30 frames after the first tracked, starts within 0.47 sample,
        1 sent frames with a wrong decision
    PN420   -100 ppm   -4000 Hz: 6 of 6 acquired, pull-in 21 to 22 frames, sent words within 0.000 turn
        a frame, first sent 33 to 35 frames after the first tracked, starts within 0.27 sample
    box: 597 of 597 runs acquired, done in 325 s

and with release 2.1's rule::

    PN420 header  1500.3   -100 ppm   +4000 Hz: acquired, ..., 26 sent within 0.003 turn a frame, the
        first 12 frames after the first tracked, starts within 5.25 sample, 13 with a wrong decision
        (at most 3226)

Why four headers
----------------

The peak lane is taken within one lane of the averaged peak, and the averages
lag the header by about three frames. While the header moves more than a
position a frame, the refined error reads short: in PN420 at +10 ppm and
4 kHz two headers read -0.04 and -0.08 sample while the second frame start
lay 0.48 sample off. The integrator, charged while the error was clamped,
also swings the timing back once the error has fallen. With two headers 32
runs sent frames with wrong decisions: PN420 at +10 and -100 ppm, PN595 at
-90 and +100 ppm and PN945 at -80 and +80 ppm. With four, the two that remain
are PN595 at +100 ppm and +-7 kHz, header 8600.7, where four headers read
+0.13, +0.16, +0.01 and -0.18 sample and the frame start then drifted to 0.47
sample off. The fewer frames sent come from the later first frame.

In steady tracking the headers' timing error stays within 0.205 sample at
PN595's +100 ppm, 0.16 at PN420's +-100 ppm, 0.11 at PN945's +-80 ppm, 0.08
within 5 ppm and 0.011 at 0 ppm, over the 118 frames of each residual run,
so once the pull-in ends a run settles within four frames.

Four brief cases
----------------

The model, with stimuli of the same kind (QPSK unless named, rms 700, 25 dB,
24 lanes), compared with the transmitted frames:

=====================================  ==========  ===========  ==========  ===============================
Case                                   First sent  First sent   Held back   Every sent frame
                                       before      now
=====================================  ==========  ===========  ==========  ===============================
PN420, +20 ppm, +2 kHz, from inside a  64          75           64 to 74    on its header, 420 of 420
frame, sweep                                                                chips, every body decision
PN595, -30 ppm, -4 kHz, sweep          99          112          99 to 111   595 of 595, every decision
PN945, +10 ppm, +1 kHz, sweep          107         118          107 to 117  945 of 945, every decision
PN420 16QAM, +60 ppm, -3 kHz, restart  3           17           3 to 16     420 of 420, every decision
into tracking on the header
=====================================  ==========  ===========  ==========  ===============================

The worst sent symbol lay 0.14, 0.08, 0.29 and 0.13 sample off its instant,
and PN945's first sent frame started 0.29 sample off. The 16QAM restart is
``test_sent_frames_are_the_transmitted_frames`` in
``model/test_acquisition.py``, which fails on release 2.1's rule (frame 3
starts 1.21 samples off, 3,254 of its body symbols wrong).

Bench
-----

``signoff run signoff/ctr.toml --only lock,design,bench`` passes 17 of 17
bench items on the RTL of commit 78e37ea with the cases of commit 4c30874.
On the same cases with release 2.1's send flag in the RTL, 8 of the 11 runs
with samples fail (every one that sends a frame, and ``ppm``). The cases
hold 878,740 samples against 741,046, and the bench's simulation time rose
from 36.0 to 44.6 s, past the 40 s at which the sign-off command notes that
gate-level runs and mutants slow down. ``mode_change`` accounts for most of
it, because its PN420 lock, half a symbol off, settles only at its eleventh
header.

``python3 -m pytest -q model`` gives 113 passed, 29 skipped and the 5 listed
expected failures in 117 s, and ``python3 -m pytest -q model/test_box.py
--slow`` 26 passed and the 3 listed expected failures of the pull-in against
release 1.2 in 344 s.

``make long-tests`` passes all 23 long cases in 3 min 15 s, each 7 to 16
frames longer than before, so that two frames are sent after the timing has
settled.

Not run
-------

The power states were not measured again, although the workload case's
tracking window now lies one frame later. The pull-in runs and
``model/test_timing_step.py``'s slow runs were not repeated, since the rule
changes no loop. The phase tracker's unit bench drives ``hdr_send`` itself
and was not run. The loop unit bench ran at 24 lanes only.
