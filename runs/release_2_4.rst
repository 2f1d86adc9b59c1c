Release run 2.4
===============

Release 2.4 mends the walk of the symbol timing through missed headers in
release 2.3's RTL and lays the block out again with the same floorplan and
constraints. Once the timing lies within a quarter sample, a missed header
now leaves the interval step at the timing loop's integrated rate, and the
fourth missed header in a row unsettles the run (design plan, "Phase
tracker"; run record "Coasting through fades"; design review, "Release 2.4
review"). The flow's clock balance now resizes the buffers of a branch that
the tree builder leaves late, and ``smp_valid`` takes a delay cell as its
port buffer (floorplan guide, "Clock trees").

Release 2.4 is commit ae10532. A fresh clone of it, with the locked folder
beside it, ran on a machine that had replaced the one of the earlier
releases::

    make signoff THREADS=8
    make release
    make handoff SIGNOFF_RECORD="Release run 2.4"

``make signoff`` built everything from synthesis to the filled GDS and the
views, ran the whole sign-off run of ``signoff/ctr.toml`` and then the
project's checks on the same layout. Its routed DEF has sha256
8a0d5fc0..., its synthesized netlist 68883ee0... and its filled GDS
8fb78a96.... Its stage figures, the views' slacks and the mean clock
arrivals equal those read from the main build of commit 3fe09e1 for the
integration guide's "Release 2.4" section and the layout picture; that
build was on the earlier machine and was not compared byte for byte.
``make signoff`` took 127 min 26 s, its DRC with the kit's main and extra
rules 3,954 s, and exited with 0. The replaced machine is slower: release
2.3's DRC of a layout of the same size took 1,715 s on the earlier one.

An earlier whole sign-off, on the earlier machine, ran on an interim layout
of the same RTL, before the flow's last two changes (commits 0faec9c and
3fe09e1); it passed the sign-off command's 30 checks, and its long tests
failed only because the model's cases changed while it ran. Its figures are
not used here. A fresh clone of commit ae10532 on the earlier machine was
cut off when that machine was shut down.

Layout
------

The flow's own figures, slow corner with 5% derates for setup, fast corner
for hold:

=========  ==============  ==============  =========  =========
Stage      Setup WNS ns    Hold WNS ns     Cells      Cell area
                                                      um2
=========  ==============  ==============  =========  =========
place      +0.808          -0.642          40,444     716,374
cts        +1.059          +0.100          42,977     757,623
route      +1.175          +0.095          43,629     766,125
finish     +1.175          +0.095          43,629     766,125
=========  ==============  ==============  =========  =========

Synthesis gives 35,631 cells against release 2.3's 35,498, for the coast
and the fourth-miss count in loop control. Global routing ends with no
overflow and detailed routing with no violation. The late-branch balance
brings the ``clk`` tree's spread over the flops to 0.196 ns (2.744 to
2.940 ns) with a mean of 2.833 ns, 0.069 ns later than release 2.3's, and
the hold pass inserts 934 cells against 1,037.

Whole run
---------

::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack +1.134 ns and hold slack +0.077 ns over both modes and three
corners, port skew 0.084 ns and clock skew 0.202 ns at the slow corner (the
command's own measures), IR drop 0.058% (0.70 mV) on VDD and 0.028% on VSS,
5.283 mW on the workload, lines 96.9% and branches 94.6%, mutants 28 of 30
and 17 of 20 in control (survivors 26, 28, 94, 102 and 103, as in release
2.3), and the record check passed all 18 items. The bench's runs took 171 s
in all, which the command notes against its guide of 40 s (known weakness
7)::

    PASS  bench        17 of 17 items passed, 453 s
            note: the runs took 171 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 734 s
    PASS  mutants      2 of 2 items passed, 1785 s
    PASS  drc          3 of 3 items passed, 3954 s
    PASS  record       18 of 18 items passed, 0 s

Of the RTL lines that the coverage check lists as not reached, one is new:
the fourth-miss branch of loop control (``refine_done & (missed_next >=
FADE_HEADERS)``), which no run of the sign-off bench reaches (known weakness
26).

The worst setup path at the slow corner in the functional mode is again the
Farrow multiplier's, and the settle counter's path, release 2.3's worst, is
not among the five worst. The worst hold paths at the fast corner in each
mode:

======  ==============================================  ==============================================  =========
Check   Start                                           End                                             Slack ns
======  ==============================================  ==============================================  =========
Setup   ``u_farrow.multiplier[2]``                      ``u_farrow.g_channel[0].multiplicand[14]``      +1.134
Setup   ``u_corr.u_power.u_sram.u_cp``                  ``u_corr.u_power.u_sram.read_data[4]``          +1.177
Hold    ``u_corr.u_power.value[2]`` (func)              ``u_corr.u_power.u_sram.u_cp``                  +0.077
Hold    ``u_corr.half[2]`` (shift)                      ``u_corr.g_lane[13].u_lane.half_i[16]``         +0.088
======  ==============================================  ==============================================  =========

Project checks
--------------

Every project check passed on the same layout, in ``make signoff``:

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
Scan shift             ``SCAN CHECK PASS: 8 chains shift exactly``; chains of 814
                       (six), 810 and 699 flops
Four-state             ``XCHECK PASS: 12 cases, no control output unknown after
                       reset``
Clock tree             mean 2.833 ns, spread 0.196 ns (2.744 to 2.940), shift-mode
                       gap -0.029 ns, 934 hold cells (277 scan links, 414 crossings,
                       1 port, 242 functional), no buffer pair, 31 delay cells in
                       chains
Power states           ``power states: PASS (idle 9.4%, tracking 58.4%, gated
                       98.1%)``; 0.829, 5.163 and 8.842 mW of standard cells
Long tests             ``long tests: all passed``, 30 cases, the instant check in
                       each; worst sent body symbol 0.199 sample
                       (``long_fade_settled``), and in the fade corner cases 0.081,
                       0.183 and 0.157 sample
Density                every rule met but TM2.c, which is left to the chip;
                       lowest windows 26.3% (Metal3) and 35.6% (Activ)
Fill timing            ``fill_timing: PASS setup +1.045 ns (slow func), hold +0.095
                       ns (fast func) with the fill``; +1.059 and +0.075 ns
                       without it in the views' timing
=====================  ==============================================================

Release run
-----------

``make release`` followed once the whole run's project checks had ended and
took 26 min 1 s::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults

It differed from the whole run only where the command's release bars
differ: its DRC left out the kit's extra rules (1,391 s), as the command
notes for a release of over 10,000 cells, and its bench runs took 151 s.

Hand-off set
------------

``make handoff`` took 9 min 13 s and wrote 14 files with a manifest that
names commit ae10532, a clean tree and the sign-off record "Release run
2.4". Release 2.3's sizes come from its record. Its LEF and both SDC files
were also compared with those of the release 2.3 build named below, whose
views have the sizes of that record.

====================  ===================  ===================  ==========================================
File                  Release 2.3 bytes    Release 2.4 bytes    Why it differs
====================  ===================  ===================  ==========================================
GDS                   59,717,224           59,525,622           The new netlist's layout, with its fill
LEF                   82,315               81,978               Antenna figures only; outline, pins, pin
                                                                order, layers and obstructions unchanged
Liberty (3 corners)   508,455 to 516,143   515,551 to 516,509   Clock tree delays and port arcs of the new
                                                                layout
Netlists (2)          5,684,066 and        5,633,354 and        The mended RTL's netlist, its tree and
                      12,342,402           12,261,885           hold cells
SPEF (3 corners)      59,366,203 to -204   59,198,931 to -932   The new layout's wires
SDC (func, shift)     70,498 and 30,310    69,606 and 30,310    Reference pins of the port budgets, which
                                                                name the register nearest the new mean
                                                                (32 lines of the shift SDC)
Power report          2,184                2,184                Release 2.4's figures and commits, same
                                                                length
Register guide        15,261               15,261               The same file: the register map did not
                                                                change
====================  ===================  ===================  ==========================================

Against release 2.3
-------------------

The release 2.3 abstract below comes from the flow run again on commit
543d848 in a build of its own (``make views THREADS=4``, 12 min), whose
routed DEF (sha256 116178a3...) is release 2.3's. ``scripts/compare_lef.py``
compared the two abstracts::

    compare_lef: outline, 173 pins with their layers, shapes and order, and the obstructions are the released ones
    compare_lef: antenna figures differ on 136 of 173 pins
    compare_lef: largest ANTENNAMAXAREACAR 125.368 released, 60.5723 new
    compare_lef: passed

=========================================  ===============  ===============
Figure                                     Release 2.3      Release 2.4
=========================================  ===============  ===============
Sign-off setup / hold slack ns             +1.016 / +0.083  +1.134 / +0.077
``clk`` mean at the flops, slow ns         2.764            2.833
``clk`` spread at the flops, slow ns       0.147            0.196
Hold cells                                 1,037            934
Port skew ns                               0.049            0.084
Static IR drop                             0.067%           0.058%
Standard cells, full load / tracking /     8.792 / 5.220 /  8.842 / 5.163 /
idle, typical mW                           0.807            0.829
Power on the workload mW                   5.340            5.283
Mutants, all / control                     28 / 17          28 / 17
Coverage, lines / branches                 97.1% / 94.8%    96.9% / 94.6%
Bench runs in the whole run s              66.9             171
=========================================  ===============  ===============

The bench's cases hold release 2.3's samples, so its time and the mutant
check's (1,785 s against 890 s) reflect the slower machine. The port skew
rises by 0.035 ns and stays far within its limit of 300 ps; its cause was
not traced. Idle power rises by 0.022 mW, of which the tree above ``clk``'s
gates takes 0.018 mW (0.394 mW against 0.376 mW), and tracking falls by
0.057 mW on a layout with 103 fewer hold cells and 0.6% less cell area; the
share of each change was not traced. The static drop is worst again beside
the ``clk`` multiplexer at the west edge (known weakness 20).

Model's long runs
-----------------

The model's tests with its long runs, ``python3 -m pytest -q model --slow``
on the model of commit ae10532, ran later on a third machine and took 803
s::

    156 passed, 8 xfailed in 802.99s (0:13:22)

The eight expected failures are the listed misses of known weakness 2: the
pull-in at the sample clock range's edges stays slower than release 1.1's in
five runs of ``test_timing_step.py`` and slower than release 1.2's in three
of ``test_box.py``. They are strict, so a pull-in that no longer misses would
fail them.

What was not run
----------------

The loop control unit bench ran at 24 lanes only. The
release 2.3 hand-off set was not built again; its sizes come from its
record. The bench of the sign-off command does not reach the fourth-miss
branch; the loop control unit bench (``fade_unsettle``) and the model
(``test_long_fade_unsettles``) do.
