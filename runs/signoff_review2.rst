Whole sign-off after the second review
======================================

The sign-off command judged the layout of the RTL frozen again at commit
5f40510 (run record "Flow after the second review") in one whole run,
``signoff run signoff/ctr.toml -D layout=build/ctr --record -j 10``, with the
configuration, bench and cases of commit c62af25. Every check ran: both modes
at the slow, typical and fast corners, gate-level simulation from three
random starts and from all ones on both netlists, mutants, coverage, power
and IR drop on the workload, DRC and LVS with the kit's decks and no waiver.
It took 66 minutes on ten cores, DRC most of them, and ended::

    SIGNOFF PASS ctr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

This is the block's first SIGNOFF PASS. The project's own checks passed on
the same layout: ``make scan-check``, ``make xcheck`` (cases of commit
c62af25), ``make power-states`` (cases of commit 541c3e0, whose workload
marks are those of c62af25) and ``make long-tests`` (run record "Flow after
the second review").

Report excerpts
---------------

::

    PASS  bench        17 of 17 items passed, 114 s
            note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     lines 94.943 % (at least 90), branches 91.743 % (at least 90)
    PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught; control 70 % (at least 70), 14 of 20 caught
    PASS  slack        setup/func/slow_1p08V_125C 0.8958 ns, in_valid$_DFF_PP0_/Q to u_loop.schedule_target[13]$_DFF_PP0_/D
    PASS  clocks       port_skew/func/slow_1p08V_125C/clk 0.10194 ns (at most 0.5), 0 of 50 port registers over
    PASS  ir           drop/VDD 0.028083 % (at most 3), drop/VSS 0.036917 % (at most 3), 0.443 mV
    PASS  power        total 5.667 mW on the run case=workload, mode func, corner typ_1p20V_25C
    PASS  rtl          7 of 7 items passed, 956 s
            note: not a full proof: 230 of 19447 compare points rest on 20000 random cycles
            (u_corr.u_power.u_squarer.square[10], ...)
    PASS  lvs          11 of 11 items passed: 0 opens, 0 shorts
    PASS  drc          3 of 3 items passed, 3956 s: ran 862 KLayout rules
            note: density was not checked
    PASS  goals        1 of 1 items passed (bench_cycles_per_sample 6, at most 6.0)

The RTL-to-netlist check passed with 230 of its 19,447 compare points, all
in the squarer, resting on 20,000 random cycles rather than a proof, as in
the earlier runs. The fill density is not judged by the command and the
block carries no fill (run record "GDS and the kit's decks").

Figures
-------

The run wrote its figures to runs/signoff.csv (``--record``), against which
later runs are held. From the run's report, against the whole run of the
first freeze's predecessor (run record "Whole sign-off run", RTL e108e72):

=======================  ============  ============
Figure                   e108e72       5f40510
=======================  ============  ============
setup_slack_ns           0.782         0.896
hold_slack_ns            0.030         0.060
port_skew_ns             --            0.103
synth_cells              32,241        33,458
cell_area_um2            700,963       729,353
core_area_um2            2,512,780     2,550,861
die_area_um2             2,586,640     2,625,292
wire_length_um           1,912,850     2,016,309
power_mw (workload)      5.931         5.667
ir_drop_pct              --            0.037
drc_violations           0             0
=======================  ============  ============

The workload's power window moved from frame 2 to frame 3 of its case
(commit 541c3e0), so the two power figures measure different frames.

The hold slack by mode and corner, in ns: func 0.211 (slow), 0.123 (typical),
0.060 (fast); shift 0.282, 0.158 and 0.080. The setup slack: func 0.896,
2.517 and 3.302; shift 27.631, 28.467 and 28.904.

From a clean checkout
---------------------

``make signoff`` then ran in a fresh clone of commit 0b2d9d0 with an empty
home folder, which is the whole rebuild that the project's documents
promise: synthesis, every flow stage to GDS, the hand-off views, the whole
sign-off run and the project's own checks. It took 80 minutes. The flow
reproduced the layout's figures exactly (33,463 cells, finishing stage setup
+0.952 ns and hold +0.073 ns, 42,192 cells), and the sign-off run gave the
same slack, power and IR figures as above, so its record check now compared
them with runs/signoff.csv::

    PASS  record       18 of 18 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3737 s
    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN CHECK PASS: 8 chains shift exactly, 5.7 s
    XCHECK PASS: 12 cases, no control output unknown after reset, 18.7 s
    power states: PASS (idle 13.3%, tracking 61.1%, gated 98.1%)
    long tests: all passed

Left open
---------

The bench's runs took 46 s together, over the command's guide of 40 s, which
it notes and does not fail. The mutant bars were met exactly in control
logic (14 of 20) and by one mutant over all modules (26 of 30). The
survivors are listed in run record "Flow after the second review".
