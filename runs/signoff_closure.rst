Whole sign-off after closure
============================

``make signoff`` ran in a fresh clone of commit a9f4561, which holds every
change of the closure: the flow without the constant-net buffer trees (run
record "Cell census"), the fill in ``make gds`` (run record "Fill below
TopMetal2"), the bench's new ``fine``, ``ppm`` and ``carrier_fade`` cases
(run record "Mutants after closure"), the range cases of ``make long-tests``
(run record "Acquisition range and residual timing"), an empty pending list
and runs/signoff.csv renewed from the same layout. The RTL is that of commit
5f40510.

The clone was first made beside no locked folder, so the sign-off command's
lock check printed N/A. That run was stopped during its first checks, a link
to the locked folder was put beside the clone, and ``make signoff`` was
started again in the same clone. It found every stage from synthesis to the
views up to date by their content hashes, so the layout is the one that the
first call built from the clean checkout. The first call took 5 minutes from
synthesis to the finishing stage. The second took 45 minutes: the whole
sign-off run (``-j 10``, 36 minutes, DRC most of it) and the project's own
checks.

Verdicts
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  gatesim      24 of 24 items passed, 388 s
    PASS  slack        36 of 36 items passed, 391 s
    PASS  rtl          7 of 7 items passed, 556 s
            note: not a full proof: 230 of 19447 compare points rest on 20000 random cycles
    PASS  lvs          11 of 11 items passed, 654 s
    PASS  mutants      2 of 2 items passed, 713 s
    PASS  drc          3 of 3 items passed, 2144 s
            note: density was not checked
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN CHECK PASS: 8 chains shift exactly, 2.5 s
    XCHECK PASS: 12 cases, no control output unknown after reset, 9.4 s
    power states: PASS (idle 13.8%, tracking 61.7%, gated 98.1%)
    long tests: all passed

The goals check shows both goals passing::

    bench_cycles_per_sample  6 (at most 6)
    die_area_um2             2.6253e+06 (at most 2.626e+06)

The mutant check caught 27 of 30 over all modules (90%, bar 85%) and 17 of
20 in control logic (85%, bar 70%). The survivors are 23, 26 and 28 over all
modules and 98, 100 and 109 in control logic, the same as in the mutant
check alone (run record "Mutants after closure", second round), with the
reasons of the verification guide (Mutants). The bench's twelve runs took
30.1 s of simulation (``rtl_simulation_s``) in this run, under the command's
guide of 40 s.

The DRC and LVS judged the filled GDS: 862 rules of the kit's deck with no
marker and no waiver, and 134,650 instances (the fill's included), 42,472
nets and 173 ports compared with no open, short or port fault. DRC took
2,144 s against 3,737 s in the run of the second review, with the kit's
extra rules in both.

Figures
-------

=======================  =====================  =====================
Figure                   Second review          Closure
                         (0b2d9d0)              (a9f4561)
=======================  =====================  =====================
setup_slack_ns           0.896                  0.973
hold_slack_ns            0.060                  0.088
port skew, clk, slow     0.102                  0.085
synth_cells              33,458                 33,458
placed / routed cells    38,222 / 42,192        38,087 / 42,093
cell_area_um2            729,353                730,735
wire_length_um           2,016,309              1,974,940
power_mw (workload)      5.667                  5.911
ir drop, worst rail      0.037% (VSS)           0.032% (VDD)
lines / branches         94.9% / 91.7%          96.8% / 94.2%
mutants, all / control   26 of 30 / 14 of 20    27 of 30 / 17 of 20
rtl_simulation_s         45.8                   30.1
drc_violations           0                      0
=======================  =====================  =====================

The hold slack by mode and corner, in ns: func 0.249 (slow), 0.147
(typical), 0.088 (fast); shift 0.311, 0.184 and 0.095. The setup slack: func
0.973, 2.442 and 3.252; shift 27.656, 28.482 and 28.950. The worst setup path
runs from ``u_track.reader_pn[0]`` to ``u_track.offset[29]``, and the worst
hold path into the power SRAM's ``A_DIN[21]``.

The workload's power rose by 0.24 mW with the longer clock trees of the new
layout (run record "Power states at the typical corner", section "Closure
layout"). The bench time depends on the machine's load: the mutant
closure's own runs measured 44.9 s with six runs at a time at a load of
about 10.

Left open
---------

Nothing stands on the pending list. The kit's density rules are not judged
by the sign-off command, and the ones that the block's fill cannot meet are
listed with the other known weaknesses in the verification guide.
