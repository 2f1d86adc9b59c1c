Ten headers and the sent instants
=================================

Release 2.2 sent a frame once four found headers in a row lay within a
quarter sample of their frame starts. At the corners of the acquisition box
that was not enough: the first sent frames had body symbols interpolated up
to 0.47 sample from their instants, beyond the plan's residual limit of 0.25
sample on the worst body symbol, and a few sent decisions were wrong. A
PN420 stream at +100 ppm and +4 kHz at the reset values, fed 268 samples
before a header, sent frame 84 first, 0.280 sample late at its start and
0.339 sample late at its worst body symbol.

Two effects keep the headers' error small while the body is not. The
averaged peak lags the header by about three frames, so during the pull-in
the refined error reads short. And the timing integrator, charged while the
error was clamped, or while a lock loaded near the header learns the sample
rate, carries the timing back out of the quarter sample after a few small
errors. The next header's error, which bounds the body, is known only after
the frame is committed.

The model of commit 1c36655 and the same commit's RTL wait for ten found
headers in a row within a quarter sample (``SETTLED_HEADERS``, a 4-bit
``close_count``). A reading of that rule against the plan (design review,
"Release 2.3 review") then showed that a run which stays settled until its
end sends frames after a fade with bodies up to 0.41 sample off (T1, T2), and
that a miss which restarts the count holds every frame back when
``track_threshold`` lies near the header power (T5). Since commit 91b24c8 a
found header beyond the quarter sample clears the count and the settled
state, and a missed header leaves both alone.

Choice of the rule
------------------

Each tracked frame's clamped error, origin, integrator and found flag were
written out together with its worst body symbol against the transmitted
instants, over the box at 100 tracked frames with the box's own seeds (A) and
with seeds 5000 + lead (B), and over restarts into tracking at 40 frames. The
rules below were then replayed on these frames by a script outside the tree.
Each cell gives the worst sent body symbol in samples, the sent frames beyond
0.25 sample, and the first sent frame counted from the first tracked one.

===================================  =====================  =====================  =====================
Rule                                 Box, seeds A           Box, seeds B           Restarts
===================================  =====================  =====================  =====================
4 within 1/4 (release 2.2)           0.473, 167, 3 to 35    0.468, 157, 3 to 35    0.308, 20, 3 to 26
6 within 1/4                         0.293, 31, 5 to 41     0.289, 30, 5 to 41     0.254, 1, 5 to 30
8 within 1/4                         0.251, 1, 7 to 43      0.256, 2, 7 to 43      0.187, 0, 7 to 32
10 within 1/4                        0.230, 0, 9 to 45      0.225, 0, 9 to 45      0.178, 0, 9 to 34
12 within 1/4                        0.229, 0, 11 to 47     0.225, 0, 11 to 47     0.152, 0, 11 to 36
6 within 1/8                         0.186, 0, 37 never     0.187, 0, 40 never     0.188, 0, 67 never
8 within 3/16                        0.230, 0, 10 never     0.225, 0, 10 never     0.187, 0, 18 never
8 within 1/4, their sum within 1/4   0.210, 0, 7 to 51      0.218, 0, 7 to 52      0.159, 0, 71 never
4, or 10 after an error beyond 1/4   0.230, 0, 3 to 45      0.225, 0, 3 to 45      0.308, 16, 3 to 34
===================================  =====================  =====================  =====================

"Never" counts the runs that sent nothing within their frames. A tighter
margin fails in steady tracking, where the headers' error at PN595's +100 ppm
reaches 0.205 sample. A rule that waits for four headers only when no header
of the run has left the quarter sample holds the box but fails restarts near
the header at small offsets (PN420 at +15 ppm), where the integrator learns
the rate with small errors only. Ten headers is the shortest count that held
every set with margin, and needs only a wider counter. The cost is the first
sent frame, six frames later where the timing settles at once.

The rule of commit 91b24c8 replays the box and restart frames above exactly
as ten headers in a row, since no header is missed or beyond the quarter
sample after settling there, and the box and restarts run again on it give
the same figures as below.

Model runs
----------

``model/acquisition_range.py --box`` (597 runs, 24 lanes, rms 520, 25 dB, 56
tracked frames, eight workers) now also fails a run whose sent body symbol
lies beyond 0.25 sample, which sends a wrong decision or which sends nothing.
``--restart`` runs 380 restarts into tracking from a lock loaded within 0.2
sample of the header with the reset step, over each mode's sample clock range
at five offsets. Release 2.2's rule ran as a copy of commit 4752331's
``ctr_model.py`` outside the tree, through ``--model``.

====================================  ================  ================
Run                                   Four headers      Ten headers
====================================  ================  ================
Box runs within every limit           524 of 597        597 of 597
Worst sent body symbol, sample        0.470             0.232
Sent frames with a wrong decision     3                 0
Frames sent                           25,554            21,660
First sent, tracked frames            3 to 35           9 to 45
Within 10 ppm                         --                9 to 24
At the sample clock edges             --                26 to 45
Sent words, turn a frame              --                0.002
Restarts within every limit           369 of 380        380 of 380
Worst sent body after a restart       0.347             0.185
Sent frames beyond 0.25 after one     25                0
====================================  ================  ================

Lines from the box with ten headers::

    PN945    +80 ppm   +5000 Hz: 9 of 9 acquired, pull-in 13 to 18 frames, sent words within 0.000 turn
        a frame, first sent 26 to 35 frames after the first tracked, starts within 0.18 sample, bodies
        within 0.176 sample, halves within 1.01 to 1.51e+04, 5 moves
    box: 21660 frames sent, the first 9 to 45 frames after the first tracked, starts within 0.232 sample,
        bodies within 0.232 sample, 0 with a wrong decision
    box: 597 of 597 runs acquired, done in 391 s

and with four, the restarts that fail::

    PN420    +15 ppm: 2 of 5 within the limits, bodies within 0.347 sample, first sent 3 to 6 frames
        after the first tracked, 8 sent frames beyond 0.25 sample
    restarts: 369 of 380 runs within the limits, bodies within 0.347 sample, 25 sent frames beyond 0.25
        sample, done in 111 s

A dash marks a figure that the summary of the run with four headers does not
give, since its lines leave out the runs that fail. The worst sent bodies with
ten headers lie at PN595's +100 ppm, whose steady
tracking alone reaches 0.20 sample (design plan, "Residual timing error").
The box's 56 tracked frames give every run a sent frame. The pull-in runs
and the one-estimate test keep the 40 tracked frames of the stimulus that
their figures were taken from, since a longer stimulus draws other noise.

Fades and misses after settling
-------------------------------

``model/test_box.py`` holds the review's two cases at 24 lanes and rms 520:

===========================================  ==========================  ==========================
Case                                         Ten in a row, kept settled  Commit 91b24c8
===========================================  ==========================  ==========================
PN595 +100 ppm, headers 42 to 44 down 8 dB   frames 45 and 46 sent,      frames 45 on held back,
(``test_fade_after_settling_holds_frames``)  bodies 0.407 and 0.382      bodies within 0.163
PN420 +100 ppm, ``track_threshold``          no frame of 119 sent        48 sent, bodies within
0x880000, 34 headers missed                                              0.191
(``test_missed_headers_do_not_hold_...``)
===========================================  ==========================  ==========================

The long case ``long_fade_settled`` (PN595 +100 ppm, the same fade, 70
frames) unsettles at header 45 and sends again from frame 60. It passes on
the RTL of commit 91b24c8 and fails on that of commit 2bd5d52, which sends
frame 45 against the model's expectation (``east port: symbol 30625
mismatch``).

Testbench and long runs
-----------------------

Every case that sends runs six frames or more longer, because its first frame
now leaves after the tenth header: the bench's twelve runs hold 1,332,345
samples against 914,449 (``workload`` 100,905, ``mode_change`` 323,295).
``carrier_fade`` zeroes the header of frame 11 and loads the carrier loop's
ki as 4, since at the reset ki the body slope that frame 10 holds has decayed
to 468, less than a step of the derotator's phase table across the body.
``signoff run signoff/ctr.toml --only lock,design,bench`` passes 17 of 17
items on the RTL of the new cases, and on release 2.2's RTL 7 of the 12
runs fail (each that sends, at its first symbol, which arrives before its
trigger sample). The runs took 66 to 85 s on the shared machine, where
release 2.2's cases took 46 to 61 s in the same way. The mutant check caught
28 of 30 and 17 of 20 in control, with release 2.2's survivors.

``make long-tests`` builds the bench with the instant check and runs 27 long
cases. On the RTL of commit 7b66bfd all 26 then present passed, the worst
sent body symbol 0.198 sample (``long_range_pn945_corner``), and on release
2.2's RTL the instant check failed 9 of the 26. The two corner cases sent
from transmitted frames 96 and 133 (release 2.2's RTL sent the PN420 one from 83).
The loop unit bench's ``settle`` replay runs 16 frames so that it sends six,
and all 19 scenarios and 7 replays pass at 24 lanes.

Not run
-------

The pull-in runs were not repeated, since the rule changes no loop and their
40-frame stimuli are release 2.2's. The power states were measured only in
the release run. The review's gain and range cases (T3, T4, T6) were run as
scripts outside the tree; their figures stand in the design review.
