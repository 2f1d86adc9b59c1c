Coasting through fades
======================

Release 2.3 held frames back until ten found headers lay within a quarter
sample, and a found header beyond it unsettled the run. Once settled, a fade
of two or three headers still let the first frame whose header was found
again leave with its body up to 0.31 sample off its instants. A PN420 stream
at -100 ppm and -4 kHz, locked on its header at the stream's rate, with
headers 16 to 18 taken 8 dB down, found header 19 with ``TIMING_ERROR``
12,611, inside the quarter sample, and sent frame 19 with its worst body
symbol 0.305 sample early.

The timing filter runs only on a found header, so through the misses the
step kept the last found header's proportional push, which is meant to act
for one frame, and the timing walked on by as much in every missed frame.
The word formed at header m takes effect only after the next frame start, so
frame m's body still ran on the held step and walked further. Header m+1's
error would show that, but it comes after frame m is committed.

Choice of the mend
------------------

Two mends were tried on copies of the model with each as a switch, by a
script outside the tree: the coast, in which a missed header leaves the step
at the integrator alone, and the hold, in which the frame of the first header
found after a miss stays back. They were judged on fade runs like those of
the next section, with 20 runs at each of the 27 corners and centres and
seeds of their own (540 runs), and on runs with
``loss_limit`` 0 and a single fade of 4 to 12 headers zeroed at the box's
sample clock edges (24 runs, one seed a point). Each cell gives the runs with
a sent body beyond 0.25 sample, the worst sent body in samples and the frames
sent.

=====================  ========================  ================================
Rule                   Two fades of 1 to 3       One fade of 4 to 12 headers,
                       headers (540 runs)        ``loss_limit`` 0 (24 runs)
=====================  ========================  ================================
Release 2.3            56, 0.334, 16,315         5, 0.333
Hold alone             29, 0.298, 15,457         2, 0.323
Coast alone            0, 0.225, 16,892          3, 0.350 (PN945 at +-80 ppm, 8
                                                 and 12 headers)
Coast and hold         0, 0.219, 16,009          0
=====================  ========================  ================================

The hold alone leaves the walk in place, so the frame after the held one
still starts off. The coast alone stops the walk, but over a long fade the
integrator's own error carries the timing off, and the first frame after it
still runs on the coasting step. Both together sent no body beyond the limit
in either set, at a cost of about 5% of the frames in the first set, and
commit 7dbd615 took both.

The review of that form (design review, "Release 2.4 review") showed three
faults: with headers missed in alternation every found header followed a
miss, so the hold sent nothing (F1); a fade of 12 or more headers with
``loss_limit`` 0 still sent 0.312 sample (F2); and coasting on an integrator
not yet charged during the pull-in walked the header out of the window and
lost lock (F3). Three rules were then run on the review's cases by the same
means: the first form, coasting only once the run has settled, and coasting
while the settle count runs (the last found header within the quarter
sample), the last two with the fourth miss in a row unsettling the run and
no hold. Each cell gives the runs beyond 0.25 sample and the worst sent
body, or the runs that sent nothing or lost lock.

==============================  ==============  ==============  ==============
Cases                           First form      Coast once      Coast while
                                                settled         the count runs
==============================  ==============  ==============  ==============
Alternating misses, 26 runs     15 sent         0 sent          0 sent nothing,
near half a sample a frame      nothing, 252    nothing         1,181 frames,
                                frames                          within 0.151
Threshold near the header       0, 0.194,       2, 0.353        0, 0.208,
power, 84 runs                  3,570 frames                    4,093 frames
Fades of 12 to 15 headers,      11, 0.312       0, 0.197        0, 0.197
``loss_limit`` 0, 192 runs
Fades of 4 to 15 headers,       3, 0.269        0, 0.206        0, 0.206
``loss_limit`` 0, 432 runs
Fades of 1 to 3 headers in      4 lost lock     1 lost lock     1 lost lock
the pull-in, 198 runs
Fade runs below, 1,620 runs     0, 0.220        0, 0.230        0, 0.230
==============================  ==============  ==============  ==============

Coasting only once settled failed where the run settled at a header that
followed misses through which the step had kept its push (PN945 at -80 ppm,
``track_threshold`` 44,650,000). The model and the RTL of commit a03c939
coast while the count runs: the loop filter's step takes the integrator
after a missed header when ``coast_enable`` is set, which loop control drives
with ``close_count`` not zero, and the fourth miss in a row clears the count
and the settled state (``FADE_HEADERS``). The hold is gone. Commit a03c939's
message gives the alternating runs' bodies as within 0.193 sample, the
figure of the rule that coasts once settled; the kept rule gives 0.151.

Model runs
----------

``model/acquisition_range.py`` at commit 249bb5d, eight workers, 24 lanes,
rms 520 and 25 dB. ``--fade`` runs at each corner and at the centre of the
box in every mode 60 runs from a lock on the header at the stream's rate,
each with two fades of one to three headers, zeroed or 8 dB down, after the
run has settled, and the bodies kept. Release 2.3's rule ran as a copy of
commit 3a56b19's ``ctr_model.py`` outside the tree, through ``--model``.

=====================================  =========================  =========================
Set                                    Release 2.3                Release 2.4
=====================================  =========================  =========================
Fades, 1,620 runs                      1,477 within the limits,   1,620, 50,624 sent, bodies
                                       48,973 sent, 211 beyond    within 0.230
                                       0.25, bodies within 0.336
Box, 597 runs                          597, bodies within 0.232,  597, bodies within 0.232,
                                       first sent 9 to 45         first sent 9 to 45
Restarts, 380 runs                     380, within 0.185          380, within 0.185
=====================================  =========================  =========================

No run sent a wrong decision. The box and the restarts give release 2.3's
figures, because their runs miss no header while the count runs. The model
tests of the review's cases (``model/test_box.py``): the alternating runs
send 40 frames of 99 within 0.117 sample, a 14-header fade with
``loss_limit`` 0 unsettles the run at the fourth miss and sends again from
frame 50, and a fade in the pull-in keeps lock; each fails on commit
7dbd615's model. With ``track_threshold`` near the header power (PN420 at
+100 ppm, 34 of 119 headers missed) 48 frames leave within 0.122 sample.
