Release 2.0 acquisition box
===========================

Release 1.2 acquired over the plan's range only where the carrier lay within
0.8 kHz of ``freq_init`` or the sample clock within 5 ppm of ``step_init``.
Beyond that the estimate was skipped, because the first tracked peak was not
at rp 255 to 257, and the carrier loop settled whole turns a frame off while
frames were sent. In PN945 the core also locked on the header's repeat where
the sweep passes over the header. The reference model at commit 4d3eed3 runs
the carrier estimate on the first found header whose peak lane is central,
from that lane's own half sums, sends only frames after the estimate's frame,
clears the held slope at the estimate and adds the PN945 repeat check (design
plan, "Carrier estimate" and "Header repeat check"). The model of
commit 714546f runs the estimate twice, the second time on the first
one's residual, which closes the two runs that missed the sent-word limit
(below). This record gives the box that it reaches.

Runs
----

Every run is ``model/acquisition_range.py``'s acquisition from the coarse
sweep at 24 lanes, reset gains (31 and 3), rms 520 and 25 dB SNR, at the six
header positions of each mode, with eight worker processes. Release 1.2 is
the model of commit 02519be, taken with ``git show`` into a copy outside the
tree and run with ``--model``.

* ``acquisition_range.py --box --push`` on the one-estimate model of commit
  4d3eed3: the box and a few points beyond each edge, 981 runs in 517 s.
* ``acquisition_range.py --box`` on the same model with the box's carrier
  edges widened to 5, 9 and 7 kHz in a driver outside the tree, 537 runs in
  286 s.
* ``acquisition_range.py --box --model``: release 1.2's model, 597 runs in
  352 s.
* ``acquisition_range.py --pull-in``, on both models: 144 runs each, in 103
  and 80 s.
* ``python3 -m pytest -q model/test_box.py --slow``: 25 passed and 4
  expected failures in 425 s.
* ``python3 -m pytest -q model``: the fast tests, listed under "Model tests".
* The short box test on release 1.2's model, in a copy of ``model/`` with
  release 1.2's ``ctr_model.py``: 7 of its 8 runs fail.
* The two attempts on the sent words and the one-estimate model of commit
  90a1d2c, each as a copy of ``ctr_model.py`` run through the box's trial
  function by a driver outside the tree: the ten runs of the short box test,
  the 48 affected points, the 597 box runs (355, 378 and 529 s) and the 144
  pull-in runs.
* ``acquisition_range.py --box`` on commit 714546f: 597 of 597 runs acquired
  in 430 s, every sent word within 0.027 turn a frame.
* On commit a542a20, whose model is that of 714546f, a driver outside the
  tree that passes ``acquisition_range.py``'s ``trial`` the 156 runs of
  ``--push`` that the design plan quotes (below) and the 537 runs of
  ``box_runs`` with ``BOX_CARRIER`` set to 5, 9 and 7 kHz, with eight worker
  processes: 693 runs in 336 s.
* ``python3 -m pytest -q model/test_timing_step.py -k body_timing -s`` on
  commit a542a20: 10 passed in 77 s.
* The attempts on the pull-in miss, each a copy of ``ctr_model.py`` outside
  the tree on commit ce5e99d, run as the section "Attempts on the pull-in
  miss" gives.

The box
-------

Acquired runs at each point of the box, new model against release 1.2's. A
run acquires when lock holds, the last 8 of about 40 tracked frames start
within one sample of their headers, and every frame sent east has its
frequency word within 0.05 turn a frame of the true offset.

========  ============  ===========  =============  ===============
Mode      Sample clock  Carrier      Release 2.0    Release 1.2
========  ============  ===========  =============  ===============
PN420     -100, +100    +-4 kHz      24 of 24       0 of 24
PN420     -50, +50      +-4 kHz      24 of 24       0 of 24
PN420     -10, +10      +-4 kHz      24 of 24       9 of 24
PN420     -1, 0, +1     +-4 kHz      60 of 60       60 of 60
PN420     -1, 0, +1     +-10 kHz     60 of 60       49 of 60
PN595     -90, +100     +-7 kHz      24 of 24       0 of 24
PN595     -45, +50      +-7 kHz      24 of 24       0 of 24
PN595     -10, +10      +-7 kHz      24 of 24       22 of 24
PN595     -1, 0, +1     +-7, 9 kHz   120 of 120     120 of 120
PN945     -80, +80      +-5 kHz      24 of 24       0 of 24
PN945     -40, +40      +-5 kHz      24 of 24       0 of 24
PN945     -10, +10      +-5 kHz      24 of 24       12 of 24
PN945     -1, 0, +1     +-5, 6 kHz   120 of 120     120 of 120
PN945     pass-over     0, +-5 kHz   21 of 21       0 of 21
========  ============  ===========  =============  ===============

The runs at +-1 ppm take every header one sample later as well, so both
window origins occur. The PN945 pass-over runs lie at +40 and +80 ppm at
headers that no sweep window meets, four at +40 ppm and five at +80 ppm (one
and two of them among the six positions). Release 1.2 fails every run beyond 10 ppm
with a sent frame 2.0 to 3.1 turns a frame off, and locks on the repeat in
every pass-over run. Lines from the new model::

    PN945 header  9400.2    +80 ppm    +800 Hz: acquired, coarse power 11269925, fine peak 295, first rp 264,
        estimate used, 3 of 37 missed, first error +1013.18, worst 1015.85, held after 25 frames, ...,
        22 sent within 0.002 turn a frame, halves 922 1.02, check pair 4.76 of the tracked, 1 repeat move
    PN420     -1 ppm  +10000 Hz: 11 of 12 acquired, pull-in 0 to 2 frames, sent words within 0.052 turn
        a frame, failed: a sent frame's word beyond 0.05 turn a frame

and from release 1.2's::

    PN420 header   300.6   -100 ppm   +4000 Hz: FAILED in tracking (a sent frame's word beyond 0.05 turn
        a frame), ..., first rp 244, estimate skipped, ..., carrier word off by -4763 Hz, 33 sent within
        2.000 turn a frame
    PN945 header  1878.3    +40 ppm      +0 Hz: FAILED in tracking (locked on the header's repeat), ...

With one estimate, two runs missed: PN420 at -1 ppm and +-10 kHz, header
6101.3 (window origin 1), where the frames sent right after the estimate
carried 0.0502 and 0.052 turn a frame. The section "Sent words at the carrier
edge" below gives the cause and the fix. With the second estimate every run
of the box acquires. Release 1.2 misses the same limit at 11 of these 60
runs, by up to 0.071 turn a frame.

The short box test, ``test_box_short``, as it stood with eight runs, on
release 1.2's model in a copy of ``model/``::

    PN420 header  4700.5   +100 ppm   +4000 Hz: FAILED in tracking (a sent frame's word beyond 0.05 turn a frame)
    PN420 header  1501.3     -1 ppm  +10000 Hz: acquired, coarse power 4603833, fine peak 255, first rp 256, ...
    PN945 header  9400.2    +80 ppm   +5000 Hz: FAILED in tracking (locked on the header's repeat), ...
    PN945 header  1878.3    +40 ppm      +0 Hz: FAILED in tracking (locked on the header's repeat), ...
    FAILED test_box.py::test_box_short - assert ['PN420 heade..., 4.6 s', ...] == []
    1 failed, 28 deselected in 12.28s

On this model it passes in 15 s. The two runs at header 6101.3 that it now
holds as well fail on release 1.2's model and on the one-estimate model, and
``test_one_estimate_misses_the_sent_word`` runs the first of them with
``ESTIMATE_PASSES`` set to 1 and sees it fail (0.052 turn a frame).

Sent words at the carrier edge
------------------------------

In the failing run (PN420 header 6101.3, -1 ppm, +10 kHz) the estimate ran in
the first tracked frame, from lane rp 256 with ``delta`` +56, and left the
word 0.0523 turn a frame off for the two frames before the first filter
update. The same run with the stimulus at 80 dB SNR, and the header moved in
steps of 0.2 sample to vary the lane's place against the refined peak, gives
the estimate's error without noise, in turns a frame:

==============  =======  ========  ========  =========
``delta``       0 Hz     +5 kHz    +10 kHz   -10 kHz
==============  =======  ========  ========  =========
+17, +18        +0.001   +0.010    +0.020    -0.018
+57, +58        -0.002   +0.013    +0.025    -0.027
+126, +127      +0.004   +0.025    +0.049    -0.041
==============  =======  ========  ========  =========

The error follows the offset and its sign. It is 0.4 to 0.5% of the offset
with the lane near the refined peak and up to 1.15% with the lane half a
position off, so the halves' phase centres lie not exactly H samples apart.
Noise at 25 dB adds about 0.025 turn a frame (0.0249 at 80 dB against
0.0523 at 25 dB in the failing run). The rounding of FH (639,132 for
639,132.19) and the 16-bit e_f (0.0003 turn a frame a step) are too small to
matter. Each attempt below therefore targets the offset-proportional bias.

* (a) A second estimate on the next found header whose peak lane is central,
  from the word that the first set, sending only after it. It measures the
  first estimate's residual of at most about 0.05 turn a frame, whose bias is
  about 1% of that.
* (b) Sending only from the frame whose word has had one carrier filter
  update after the estimate, which corrects about 40% of the word's error.

Each attempt ran as a copy of ``ctr_model.py`` through the box's trial
function with eight worker processes. The affected points are PN420 at +-1
ppm and +-10 kHz at the six header positions, each also one sample later. The
first sent frame is counted from the first tracked frame.

=====================  ==========  ==========  ==========  ===========  ==========
Rule                   Affected    Box         Worst word  First sent   Pull-in
                       points                  sent        frame        runs
=====================  ==========  ==========  ==========  ===========  ==========
One estimate           46 of 48    595 of 597  0.052       3.05 mean    as below
(4d3eed3)              0.052                               19 max
(a) Second estimate    48 of 48    597 of 597  0.027       4.14 mean    identical
                       0.019                               22 max
(b) After one update   48 of 48    597 of 597  0.032       5.11 mean    identical
                       0.032                               21 max
=====================  ==========  ==========  ==========  ===========  ==========

Against the one-estimate model, (a) sends its first frame one frame later in
568 of the 597 box runs (430 of the 432 runs within 10 ppm), two frames later
in 20, three in 3, and five or six in 6 PN945 runs after a repeat move, where
the peak leaves the central lanes while the timing still pulls in. (b) sends
two frames later in 579 runs and three or four in 18. The pull-in figures of
both are those of the table below at all 144 runs. In the RTL, (a) turns the
estimate flag into a two-bit count and reuses the estimate's datapath and
half sums, and (b) adds one flag to the send rule.

Attempt (a) is kept (commit 714546f). It meets the limit with a margin
of 0.023 turn a frame, costs one frame less than (b) and almost nothing in
the RTL. Its cost is the later first sent frame, and the bench's directed
cases must be regenerated with one more frame where they end after the first
sent frame (below). The earlier attempt, the sum of the peak lane's and its
stronger neighbour's halves, stays recorded above as worse.

Edges of the box
----------------

Points beyond each edge, acquired of six header positions, each at both
carrier signs:

========  ===================================  ====================================================
Mode      Carrier beyond the box               Sample clock beyond the range (box carrier)
========  ===================================  ====================================================
PN420     -100 ppm: 5 kHz 12/12, 6 kHz 10/12,  -110 ppm 0/12, -120 ppm 0/12,
          7 kHz 7/12. +100 ppm: 7 kHz 12/12.   +110 ppm 12/12, +120 ppm 8/12
          0 ppm: 11 kHz 12/12, 12 kHz 0/12
PN595     -90 and +100 ppm: 9 kHz 24/24.       -100 ppm 3/12, -110 ppm 0/12,
          0 ppm: 10 kHz 12/12, 11 kHz 0/12     +110 ppm 12/12, +120 ppm 8/12
PN945     -80 and +80 ppm: 7 kHz 24/24.        -90 ppm 6/12, -100 ppm 2/12,
          0 ppm: 7 kHz 12/12, 8 kHz 4/12       +90 ppm 12/12, +100 ppm 12/12
========  ===================================  ====================================================

The table was first measured with one estimate (``--box --push`` on commit
4d3eed3). Every point that the design plan quotes was run again with two
estimates and gave the same count: PN420 at -100 ppm and 5 and 6 kHz, at
0 ppm and 11 and 12 kHz, and at -110 and +110 ppm, PN595 at -90 and +100 ppm
and 9 kHz, at 0 ppm and 10 and 11 kHz, and at -100 and +110 ppm, and PN945
at -80 and +80 ppm and 7 kHz, at 0 ppm and 7 and 8 kHz, and at -90 and
+100 ppm. The rest of the table is from one estimate and was not run again:
PN420 at 7 kHz at -100 and +100 ppm and at -120 and +120 ppm, PN595 at -110
and +120 ppm, and PN945 at -100 and +90 ppm. Lines from the two-estimate run::

    PN420   -100 ppm   +6000 Hz: 5 of 6 acquired, pull-in 21 to 21 frames, sent words within 0.011 turn a frame,
        failed: lock lost
    PN595   -100 ppm   +7000 Hz: 2 of 6 acquired, pull-in 22 to 23 frames, sent words within 0.004 turn a frame,
        failed: lock lost
    PN945     +0 ppm   +8000 Hz: 2 of 6 acquired, pull-in 3 to 4 frames, sent words within 0.005 turn a frame,
        halves within 1 to 4.12e+03, 6 moves, failed: lock lost

With the box's carriers widened to 5 kHz in PN420, 9 kHz in PN595 and 7 kHz
in PN945, every sample clock point of the box acquires. With one estimate
535 of 537 runs acquired, the two misses being the PN420 runs at -1 ppm and
+-10 kHz above. With two estimates all 537 acquire, and the sent words stay
within 0.028 turn a frame. The model therefore reaches +-5, +-9 and +-7 kHz
over the whole sample clock range. Before and after:

========================  ==============  ==============
Widened box               One estimate    Two estimates
========================  ==============  ==============
Runs acquired             535 of 537      537 of 537
PN420 -100 ppm -5 kHz     0.020           0.012
PN595 +100 ppm +9 kHz     0.017           0.015
PN945 -40 ppm -7 kHz      0.009           0.005
========================  ==============  ==============

The last three rows give the worst sent word of the six runs, in turns a
frame. Lines from the two-estimate run::

    PN420   -100 ppm   -5000 Hz: 6 of 6 acquired, pull-in 21 to 22 frames, sent words within 0.012 turn a frame
    PN595   +100 ppm   +9000 Hz: 6 of 6 acquired, pull-in 18 to 19 frames, sent words within 0.015 turn a frame
    PN945    -40 ppm   -7000 Hz: 6 of 6 acquired, pull-in 9 to 21 frames, sent words within 0.005 turn a frame,
        halves within 1.01 to 53.2, 1 moves
    widened box: 537 of 537 runs acquired
    done in 336 s

What limits each edge:

* Negative sample clock edge: the first tracked peak lies at the edge of the
  24-lane window (rp 244) after the fine search. A little further it leaves
  the window, four headers are missed and lock is lost. A carrier offset
  lowers the headers' power and brings the loss in earlier, which sets
  PN420's carrier edge of 5 kHz at -100 ppm.
* Positive sample clock edge: the same, later, because the fine search's
  lanes step upward and meet a header drifting upward later.
* Carrier at 0 ppm: the header's own power. The sweep's best power falls
  below ``coarse_threshold`` at 12 kHz in PN420 and 11 kHz in PN595. In PN945
  the sweep takes the repeat from 7 kHz, the check moves to the header, and
  at 8 kHz the header's tracked power falls to the track threshold, so lock
  is lost.
* The carrier estimate is unambiguous to half a turn over H samples and sets
  no edge.

Repeat check factors
--------------------

The halves' balance of the first central header, max(Hb/Ha, Ha/Hb), was
1.00 to 1.13 on the header in every run above and 53 to 81,000 on the repeat,
against the factor 4. The 113 check frames all moved. The candidate header's
pair sum was 1.46 to 5.2 times the tracked pair up to 6 kHz, 0.96 to 5.2
times up to 7 kHz, and 0.515 to 0.77 at 8 kHz. A check forced onto the header (``BALANCE_FACTOR`` set to 0 in
a throwaway run, PN945 loaded at the header, 0 ppm, two seeds) found the
repeat's pair at 0.21 to 0.29 of the tracked pair up to 3 kHz, 0.36 to 0.47
at 5 kHz, 0.49 to 0.66 at 6 kHz, 0.77 to 1.04 at 7 kHz and 1.45 to 1.92 at
8 kHz. A plain power compare cannot separate header and repeat at the carrier
edge, so the balance makes the decision and the factor 2 stays.

These figures come mostly from one-estimate runs. The check runs before
either estimate, so the number of estimates does not change them, and the
two-estimate runs above agree. Their 68 check frames all moved, the header's
balance was 1.00 to 1.09 and the repeat's 53 to 76,000, and the candidate's
pair sum was 0.96 to 1.79 times the tracked pair at 7 kHz and 0.515 to 0.77
at 8 kHz.

Pull-in against release 1.2
---------------------------

Frames until the timing holds within one sample, at the six header positions
(``--pull-in``). Release 2.0 / release 1.2, a dash where the run locks on the
repeat. Both carrier signs gave the same figures except where shown.

=====  ======  =========  ============================  ============================
Mode   ppm     Carrier    Release 2.0                   Release 1.2
=====  ======  =========  ============================  ============================
PN420  -100    +-0.8 kHz  21 21 21 22 23 21             21 21 21 22 23 21
PN420  -100    +-4 kHz    21 21 21 22 21 21             21 21 21 22 21 21
PN420  +100    both       18 19 19 20 17 18             18 19 19 20 17 18
PN595  -90     +-0.8 kHz  20 19 19 20 19 19             20 19 19 20 19 19
PN595  -90     +7 kHz     20 19 18 20 19 19             19 19 18 20 19 19
PN595  -90     -7 kHz     19 19 18 20 19 19             19 19 18 20 19 19
PN595  +100    +-0.8, +7  18 18 18 18 18 18             18 18 18 18 18 18
PN595  +100    -7 kHz     18 18 16 18 18 18             18 18 16 18 18 18
PN945  -80     +-0.8 kHz  20 19 17 17 18 17             20 19 17 17 18 17
PN945  -80     +-5 kHz    20 20 17 17 18 17             20 19 17 17 18 16
PN945  +80     +-0.8 kHz  13 13 16 25 16 25             13 13 16 - 16 -
PN945  +80     +-5 kHz    13 13 16 18 16 18             13 13 16 - 16 -
=====  ======  =========  ============================  ============================

Five of the 144 runs take one frame more than release 1.2, with one estimate
and with two alike. The traces give the mechanism. At the sample clock
edges the timing loop starts 10 to 13 samples off, the clamp limits each
push, and the integrator carries the loop past the header by 1.7 to 3.3
samples before it settles. Pull-in ends when that overshoot decays back
through one sample, so a small change in the pushes moves the crossing by a
frame. In the four PN945 runs at -80 ppm and +-5 kHz (headers 4100.7 and
15100.4), release 1.2 misses one header at its aliased word, 2 turns a frame
off (power 0.78 x 10^6 and 3.98 x 10^6 against the 4.19 x 10^6 threshold),
and skips that frame's push. Release 2.0 finds the header at the estimate's
word and pushes once more, so the overshoot reaches -3.30 and -2.08 samples
against -3.00 and -1.86, and the timing comes back within one sample one
frame later. In PN595 at -90 ppm and +7 kHz (header 900.4) no header is
missed in either release. The higher header power changes the peak
refinement by one step of 1/256 position in four frames, and the frame start
that release 1.2 has at -0.998 sample lies at -1.000 here. Both mechanisms
belong to the timing loop, which this release leaves alone. The three
attempts below each aimed at them, and none met the target without breaking
the box, so the five runs stay as listed misses
(``test_pull_in_no_slower_than_release_1_2``, three expected failures).

Attempts on the pull-in miss
----------------------------

Each attempt changed only the timing filter's call in a copy of
``ctr_model.py`` outside the tree, counting the found headers (pushes) of a
tracking run from the same point where the run's estimate and check state
are cleared. The frozen RTL of release 2.0 and the committed model are
unchanged. Each copy was run with these commands, one after the other, with
at most eight processes:

* ``acquisition_range.py --pull-in --model COPY``: the 144 edge runs,
  compared run by run with the same command on release 1.2's model (commit
  02519be, 68 s).
* ``python3 -m pytest -q model/test_timing_step.py -k body_timing -s`` and
  ``python3 -m pytest -q model/test_box.py -k test_box_short -s``, side by
  side with four workers each, in a copy of ``model/`` that holds the
  attempt's ``ctr_model.py`` (the residual run with ``--slow``, which
  selects the same ten tests).

Before the full runs, eight runs (the five misses and the PN420 corners
300.6 at -100 ppm and 4700.5 at +100 ppm, and PN945 9400.2 at +80 ppm) were
run on the copies of attempts 1 to 3 to pick their settings. The copy that
keeps the clamp of 2 samples in PN945 until the repeat check went straight to
the full runs.

1. Integrator input limited while the error saturates. In the first 16
   pushes of a run, where the unclamped error lies beyond the clamp of two
   samples, the integrator takes 3/4 of the clamped error and the
   proportional path the whole. It aims at the windup that carries the loop
   past the header. Half the error was tried first and was worse on the
   eight runs (PN420 header 300.6 at -100 ppm: 25 frames against 21).
2. Proportional only on the first push of a run. The integrator starts on
   the second found header. It removes the one extra push that release 2.0
   makes in the PN945 runs, where release 1.2 missed a header.
3. A wider proportional clamp early in the run. In the first 16 pushes the
   proportional path is clamped at 2.5 samples instead of 2 while the
   integrator keeps the clamp of 2, so the phase offset of 10 to 13 samples
   is taken out by the proportional path and the integrator winds up less.
   A clamp of 4 samples lost lock in five of the eight runs, with four to
   six headers missed, and one of 3 samples is given in the table.

Pull-in runs compared with release 1.2, of the 136 runs that release 1.2
holds (it locks on the repeat at the other 8):

=====================  ======  ====  ======  ========  ===========  =========  =========
Rule                   Slower  Same  Faster  Not held  Mean frames  Residual   Short box
=====================  ======  ====  ======  ========  ===========  =========  =========
Release 2.0 (ce5e99d)  5       131   0       0         18.48        10 passed  passed
Integrator 3/4         80      34    22      0         18.75        10 passed  passed
Proportional first     99      31    6       0         19.35        10 passed  passed
Clamp 3                6       0     130     4         12.82        10 passed  2 failed
Clamp 2.5              0       0     136     1         15.60        10 passed  1 failed
Clamp 2.5 after check  4       16    116     0         16.27        10 passed  passed
=====================  ======  ====  ======  ========  ===========  =========  =========

Release 1.2's mean over the same runs is 18.44 frames. The mean of the
3-sample clamp is over the 132 runs that it holds. "Not held" counts runs of
the 144 that lose lock or never hold the timing. The rows name the
attempts as numbered above, the clamps in samples. Release 2.0's row takes its
pull-in from the table above, its residual from the same test run again on
commit ce5e99d (10 passed in 63 s) and its short box from "The box". Every
attempt keeps all ten residual rows within the limits and within 0.006
sample of release 2.0's, because the change acts only in the first 16
pushes and the figures are taken after the first 40 frames. The largest
stay PN595's at +100 ppm (drift 0.094, wander 0.246 or 0.247, rms 0.106,
worst 0.199 sample).

Attempts 1 and 2 slow the pull-in almost everywhere, by up to 2 and 3
frames. At the sample clock edges the integrator has to reach the offset's
step at the clamped rate, and anything that takes from its input lengthens
that ramp by more than the smaller overshoot gains. This is the same reason
the integrator freeze of the release's trial failed.

Attempt 3 shortens pull-in at every run that release 1.2 holds, at 2.5
samples by 2.8 frames on average and with none slower, but it breaks
acquisition in the PN945 pass-over band. There the loop tracks the repeat
until the check frame, the error is clamped at every push, and the larger
kicks lose the repeat's peak before the check runs::

    PN945 header  1878.3    +40 ppm      +0 Hz: FAILED in tracking (lock lost), coarse power 10999210,
        fine peak 275, first rp 261, estimate skipped, 4 of 7 missed, 4.0 s
    PN945    +80 ppm   -5000 Hz: pull-in 8 11 13 - 13 18

The same lock loss hits PN595 header 8600.7 at +100 ppm at every carrier
with 3 samples. The last row therefore keeps the clamp of 2 samples in
PN945 until the repeat check has run. It passes the short box test, but four
runs are slower than release 1.2 (PN945 header 7000.3 at -80 ppm, 18 frames
against 17 at each carrier). In PN945 the check comes late in the pull-in,
so the wider clamp acts first on the push at +2.08 samples just before the
crossing. That push lands the frame at +0.25 instead of +0.53 sample, the
next header is missed at -1.53 and the overshoot reaches -3.05 samples
against -2.06.

None of the attempts meets the target without breaking the box, so the miss
stays listed. Its best figure is release 2.0's own, five runs one frame
slower than release 1.2, and its cause is the windup described above. The
2.5-sample clamp after the check is the closest (four runs one frame
slower, every other run as fast or faster, 2.2 frames faster on average).
It was run only on the commands above, not on the full box, the bench or
the RTL.

Residual timing error
---------------------

``model/test_timing_step.py`` on commit 4d3eed3 gave the release 2.0 column
of the design plan's table ("Residual timing error") with one estimate. The
column now holds the two-estimate figures of
``python3 -m pytest -q model/test_timing_step.py -k body_timing -s`` on
commit a542a20 (10 passed in 77 s, the same figures as on commit 714546f).
Every row is within the limits. The printed figures differ from one
estimate's by at most 0.002 sample and from release 1.2's by at most
0.003 sample. The largest are PN595's at +100 ppm::

    timing kp 31 ki 3, PN595  +100 ppm: 118 frames after the first 40, drift within a body up to 0.094 sample,
        body mean from -0.068 to +0.178 (0.246 wander, rms 0.106), worst body symbol 0.199 sample off, ...

PN595 at +100 ppm, in samples:

==========  ======  ============  =============  ===========
Figure      Limit   One estimate  Two estimates  Release 1.2
==========  ======  ============  =============  ===========
Drift       0.1     0.095         0.094          0.094
Wander      0.3     0.247         0.246          0.248
RMS         0.12    0.107         0.106          0.106
Worst       0.25    0.200         0.199          0.199
==========  ======  ============  =============  ===========

Model tests
-----------

``python3 -m pytest -q model`` with the second estimate: 96 passed, 29
skipped (the long runs), 5 expected failures and 15 failures in 298 s, against
105 passed and 5 failures with one estimate. Every failure comes from the
directed cases, which ``model/gen_cases.py`` builds and the bench keeps, and
which must be regenerated with the new model:

* ``test_case_output`` for ``ppm``, ``mode_change`` and ``reset_core``, and
  ``test_mid_run_status`` for ``mode_change`` and ``reset_core``, as with one
  estimate. ``ppm`` sends its frames one frame later, since its first tracked
  peak lies at rp 254, and the relocks of ``mode_change`` and ``reset_core``,
  loaded three symbols off, estimate about five frames in, so their streams
  end before a frame is sent.
* ``test_case_output`` for ``workload``, ``pn595``, ``pn945``,
  ``reset_ring`` and ``carrier_fade``, and the four tests built on
  ``carrier_fade`` (``test_fade_holds_the_last_slope``,
  ``test_fade_before_any_slope_holds_zero``,
  ``test_fade_check_fails_when_the_fade_is_taken_as_found`` and
  ``test_carrier_estimate_sets_the_frequency``, with
  ``test_carrier_check_fails_without_the_estimate``). Their first sent frame
  comes one frame later, so the committed streams differ, and the builders of
  ``carrier_fade`` and ``reset_ring`` fail, because their frame counts assume
  that the frame after the first estimate is sent. Each builder needs one
  more frame.

The model's own tests of the estimate, the send rule, the held slope and the
repeat check (``test_acquisition.py``, ``test_range.py``) follow the second
estimate and pass, and ``test_apply_without_restart_replaces_waiting_restart``
takes a stream one frame longer.

Not run with the second estimate: the long cases of ``model/gen_cases.py``,
the model tests with ``--slow`` other than ``test_timing_step.py``'s residual
runs and ``test_box.py``, and the points beyond the box's edges that the
design plan does not quote (PN420 at 7 kHz at -100 and +100 ppm and at
-120 and +120 ppm, PN595 at 8 kHz at -90 and +100 ppm and at -110 and
+120 ppm, PN945 at 6 kHz at -80 and +80 ppm and at -100 and +90 ppm), whose
figures are from one estimate.
