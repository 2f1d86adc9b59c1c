Bench of release 1.2
====================

Release 1.2 gives the interval step and accumulator eight fraction bits as a
patch set in ``eco/patches``, which ``make eco-tree`` applies to a copy of
the tree in ``build/eco/tree``. The first patch changes the RTL and the
second the reference model, whose recommended timing gains are kp 31 and ki
3. This record covers the third, ``30-tests.patch``, which brings the copy's
bench cases, long cases and unit benches to the release, and the runs of the
patched bench. The reset gains stay 32 and 2, so every case writes kp 31 and
ki 3 through the ring before its apply, as a host must.

Cases
-----

``make eco-cases`` regenerates the copy's twelve bench cases from the copy's
own model, and ``make eco-long-tests`` writes its 19 long cases to
``build/eco/long_cases`` and runs them in the simulator on the patched RTL.
The generator is seeded, and two runs of ``make eco-cases`` wrote identical
files.

The release's design review (finding E5) asks for three states in the bench
runs. The bench keeps its twelve runs, and the generator puts the states
into runs that already pass through them, so they cost no bench time:

=========================  ====================  =============================  ===================================
State                      Run                   How it is reached              What reads it
=========================  ====================  =============================  ===================================
Strobe at acc 0xA00040     ``mode_change``       PN945 lock loaded 0.398        First status check (sample 33390):
(mu 0xBFFF, 0xC000 by                            sample early, header at        ``TIMING_ERROR`` 0x00002201, which
rounding)                                        tau 0.932, frame 3's start     is 0x00002200 with rounding
Step 0x7FFFF0 in effect    ``pn595``             Lock loaded 0.005 sample       Last status check: ``STEP_PHASE``
                                                 late, loop word of frame 3     0x8000, 0x7FFF by truncation
Alignment at acc 0xC00000  ``long_eco_align``    acc_init 0x4000, alignment     Status after the fine search's
                           (long test)           at the odd sample 299001       scan, and every symbol
Alignment at acc 0xC00000  Loop unit bench,      The bench sets the design's    Every sample record against the
and 0xC00001               ``align_at`` and      accumulator at the target      reference of loop control
                           ``align_after``
Strobe at acc 0xA00040     Loop unit bench,      The bench sets the             The strobe's mu, 0xBFFF
                           ``floor``             accumulator in the body
=========================  ====================  =============================  ===================================

The accumulator takes fraction bits only from the first loop word, which a
tracked frame loads at the start of the frame after it. A lock loaded at
sample 0 therefore reaches a chosen accumulator or step no earlier than the
start of frame 3. A header's timing error is its measure (peak lane and
refinement) less muref, and the measure does not depend on acc_init while the
frame starts keep their samples. The generator therefore runs the model once
for a header position, walks every acc_init of one half through the loop
filter at once, and takes the acc_init nearest the lock that gives the state.
For 0xA00040 it also moves the header in steps of 0.002 sample from tau 0.9
until a walk succeeds. It raises an error when a state is not reached, and
``mode_change`` and ``pn595`` check theirs again in the final model run. The
PN945 part of ``mode_change`` holds the floor state because its first status
check already follows frame 3's header and comes before frame 4's.

The alignment follows only a coarse sweep, 35 frames and about 294,000
samples in PN420 (13 s of bench time). Before the first loop word the
accumulator is acc_init * 256 on every other sample, so 0xC00000 at the
alignment sample takes only the right half of acc_init. 0xC00001 at the ports
would take a tracked loop word, a loss of lock and a whole sweep, with the one
header position that puts that value at the alignment sample. It was not
attempted. The loop unit bench sets the accumulator of ``ctr_loop`` instead,
at the sample of the alignment target, and records it in the trace so that
the checker takes the same value. With 0xC00000 the strobe at the target
becomes symbol 0 with mu 0x8000, and with 0xC00001 the next strobe does::

    accumulator set to 0xc00001 at cycle 1378814
    frame counter aligned at sample 33195, mu 0x7fff, after the target

Results
-------

The checks ran on the patched tree with the model patch that loads gains 31
and 3::

    signoff run signoff/ctr_eco.toml --only design,bench --out build/signoff/eco_bench
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 51 s

    signoff run signoff/ctr_eco.toml --only mutants,coverage --out build/signoff/eco_mut -j 6
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 430 s

===============================  ===========================  ===============================
Check                            Release 1.1                  Release 1.2
===============================  ===========================  ===============================
Bench runs bit-exact             12 of 12                     12 of 12
Mutants, all modules (bar 26)    27 of 30                     27 of 30
Mutants, control (bar 14)        17 of 20                     17 of 20
Line coverage                    --                           96.78%
Branch coverage                  --                           94.02%
Long tests                       18 of 18                     19 of 19
Loop unit bench, 24 and 32       --                           16 of 16 at each
lanes
NCO and Farrow unit benches      --                           4 of 4
Model tests                      --                           96 passed, 5 listed misses
===============================  ===========================  ===============================

The survivors are those of release 1.1 (verification guide, known weakness
6): 28 and 98 stop the coarse sweep, which only ``long_acquire_0`` follows,
and 23, 26, 100 and 109 change no port or status register. The long tests
include the listed miss ``long_range_pn945_passed``, in which the RTL follows
the model's false lock as before. At kp 31 and ki 3 the PN420 range cases
pulled in after 20 (+100 ppm) and 21 frames (-100 ppm), the PN595 ones after
18 and 19.

Bench time
----------

The figure is the bench check's ``rtl_simulation_s``, the sum of the twelve
runs' times. The runs drive 574,000 samples at one every 6 cycles, about 3.5
million ``clk`` cycles, at about 7 us a cycle whatever the design does. The
``fine`` run alone is 1.17 million cycles (22 fine frames and the scan), a
third of the total. Idle cycles add 1.4%. A profile of a run shows the
simulator's time in the design's clock-gate triggers and combinational
updates, not in the testbench's processes.

====================================================  ===========  ===============
Condition                                             Load         Bench time
====================================================  ===========  ===============
Bench check alone, first patched cases, near idle     0.6 to 6     24.6 s
The same runs one after another, outside the command  5            26.0 s
Bench check alone                                     4            31.5 to 31.7 s
Bench check alone                                     5 to 9       44.8 to 47.9 s
Runs one after another, outside the command           10 to 11     32.8 s
Bench check beside a mutant check at six cores        6 to 8       41.6 s
Runs one after another, beside that mutant check      8 to 11      40.4 s
Bench check within ``make eco-ci``                    8 to 10      35.3 s
====================================================  ===========  ===============

The first two rows ran on the cases of the model patch's first version (gains
32 and 2), the others on the final ones. The load is the machine's load
average, which the other work on the machine sets, so the near-idle figure
is the lowest seen, not a measurement on an empty machine.

The folded states added no samples, so the bench costs what release 1.1's
did. Under the load of a whole sign-off run it will stay above the guide of
40 s, as in release 1.1's records (29.3 to 51.1 s). No case was shortened:
each already ends at its last check, the ``fine`` run needs all 22 fine
frames to reach the scan that catches mutants 1 and 105, and every tracking
run needs four frames before its first frame is sent. A slower ring clock in
the vector runs was tried, and its saving was lost in the machine's load.
The figure stays listed, with this cause.

Continuous integration
----------------------

``make ci`` now also runs ``eco-ci``: the copy's tree and cases, its model
tests and the sign-off command's lock, design, bench, mutant and coverage
checks on the copy (``-j 8``). From an empty ``build/eco`` it took 7 min 54 s
at a load falling from 9 to 4, with 2 min in the model tests. The rest of
``make ci`` took about 8.3 min before, so the whole comes to about 16 min
against the target of 20. The model tests run after ``eco-cases``, because
they compare the copy's cases with the generator's output.

Checks seen to fail
-------------------

* Release 1.1's cases on the patched RTL: 7 of 12 runs fail (``workload``,
  ``pn595``, ``ppm``, ``mode_change``, ``reset_core``, ``reset_ring``,
  ``carrier_fade``), for example ``east port: symbol 25 mismatch, expected
  fs 0 hdr 1 pn 0 i 136 q 130, got fs 0 hdr 1 pn 0 i 137 q 130``. The other
  five load no loop word.
* mu rounded in a copy of the patched RTL: ``mode_change`` fails, with
  ``status check 0 before sample 33390: TIMING_ERROR reads 00002200,
  expected 00002201``, and east port mismatches before it.
* ``STEP_PHASE`` truncated in a copy: ``pn595`` fails with ``STEP_PHASE
  reads 0f867fff, expected 0f868000``.
* The alignment bound made ``acc < 0xC00000`` in a copy:
  ``long_eco_align`` fails at the status after the scan (``PEAK_POWER reads
  009730d9, expected 00259a5a``).
* The loop unit check with mu rounded instead of floored fails ``floor`` and
  ``align_after`` (``fs = 0, expected 1`` at the target), and passes
  ``align_at``, where both give 0x8000. Release 1.1's check fails on each
  1.2 trace tried, at the first strobe after a loop word, and stops on the
  accumulator lines of the new scenarios.
* Release 1.1's Farrow chain vectors, made with the patched model, hold 8
  symbols instead of 2,125, so that check would have passed with next to
  nothing checked. The patch steps a 24-bit accumulator with fractional
  steps.
* The generator's first host for 0xA00040, PN420 in ``reset_ring``, found no
  header position in 250 steps and stopped with an error.

Left open
---------

* The bench time under load, above.
* 0xC00001 at the alignment is reached only in the unit bench.
* The gate-level and four-state simulations were not run on the changed
  ``pn595`` and ``mode_change`` cases.
* The correlator, tracker and ring unit benches were not run again. Their
  files are unchanged, and the ring's ``STEP_PHASE`` input keeps 16 bits.
* The unit benches and the long tests stay outside CI.
* The ``pn595`` summary gives track_threshold 0x10000, while the case writes
  0x800, as in release 1.1.
