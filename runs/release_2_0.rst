Release run 2.0
===============

Release 2.0 acquires over the whole offset range: the carrier estimate runs
twice from the peak lane's own half sums once the peak lies on a central
lane, only frames after both estimates leave east, and a repeat check moves
a PN945 lock off the header's repeat (design plan, "Carrier estimate" and
"Header repeat check"; design review A1 to A5). Release 1.2's 24-bit
interval step is now in the RTL, with reset gains ``timing_kp`` 31 and
``timing_ki`` 3. The RTL was frozen at commit 27b5e82 (run record "RTL
freeze 2.0") and laid out again by the whole flow on release 1.2's outline,
pin places and order, SRAM places and power grid. Release 2.0 is commit
1a560b4.

A fresh clone of commit 1a560b4, with the locked folder beside it, ran::

    make signoff THREADS=8
    make release
    make handoff

``make signoff`` built everything from synthesis to the filled GDS and the
views, ran the whole sign-off run of ``signoff/ctr.toml`` and then the
project's checks on the same layout. Its synthesized netlist, routed DEF
(sha256 aa5e0b47...) and filled GDS (sha256 8cf03f6e...) were those of the
main build of commit a5e41c4 byte for byte, whose whole run the record
figures of 1a560b4 come from (run record "RTL freeze 2.0"). ``make signoff`` took 76 min 19 s, its DRC
with the kit's main and extra rules 2,202 s, and exited with 0.

Whole run
---------

::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack +0.914 ns and hold slack +0.081 ns over both modes and three
corners, port skew 0.058 ns at the slow corner, IR drop 0.036% (0.43 mV),
5.951 mW on the workload, lines 97.1% and branches 94.4%, mutants 28 of 30
and 17 of 20 in control, and the record check passed all 18 items. DRC with
the kit's main and extra rules took 2,202 s. The bench's twelve runs took
55 s in all, beside the flow's other work, which the command notes against
its guide of 40 s (known weakness 7)::

    PASS  bench        17 of 17 items passed, 138 s
            note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 876 s
            note: survivor 26 (all): rtl/ctr_loop.sv:1023: u_loop.peak_below is never reset
            note: survivor 28 (all): rtl/ctr_loop.sv:780: bit 2 of the value after ...
            note: survivor 94 (control): rtl/ctr_loop.sv:683: u_loop.win_halves is never reset
            note: survivor 102 (control): rtl/ctr_loop.sv:481: '~aligning' inverted ...
            note: survivor 103 (control): rtl/ctr_loop_filter.sv:202: 'start & (carrier_now | estimate_now)' inverted ...
    PASS  drc          3 of 3 items passed, 2202 s
    PASS  record       18 of 18 items passed, 0 s

The worst setup paths at the slow corner in the functional mode are
release 1.1's logic; the new logic's worst path, the correlator's pair sum,
keeps about +1.04 ns (run record "RTL freeze 2.0"):

============================================  ==========================================  =========
Start                                         End                                         Slack ns
============================================  ==========================================  =========
``u_corr.u_power.u_squarer.magnitude[0]``     ``u_corr.u_power.u_squarer.square[31]``     +0.914
``u_track.u_sram.u_fb0`` (read)               ``u_track.u_sram.g_capture[0].held[61]``    +0.927
``u_track.u_sram.u_fb0`` (read)               ``u_track.u_sram.g_capture[0].held[32]``    +0.928
``u_farrow.multiplier[3]``                    ``u_farrow.g_channel[1].multiplicand[15]``  +0.931
============================================  ==========================================  =========

Project checks
--------------

Every project check passed on the same layout, in ``make signoff``:

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
Scan shift             ``SCAN CHECK PASS: 8 chains shift exactly``; chains of 813
                       (six), 810 and 698 flops
Four-state             ``XCHECK PASS: 12 cases, no control output unknown after
                       reset``
Power states           ``power states: PASS (idle 13.4%, tracking 60.4%, gated
                       98.2%)``; 1.297, 5.828 and 9.650 mW of standard cells
Long tests             ``long tests: all passed``, 23 cases, among them the PN945
                       acquisitions in the sweep's pass-over band
                       (``long_range_pn945_passed`` at +80 ppm and
                       ``long_range_pn945_pass40`` at +40 ppm) and one corner of
                       each mode's acquisition box
Density                ``density: PASS build/ctr/final.gds: 36 rules met, left to
                       the chip: TM2.c``; lowest windows 26.3% (Metal3) and 35.5%
                       (Activ)
Fill timing            ``fill_timing: PASS setup +0.674 ns (slow func), hold +0.096
                       ns (fast func) with the fill``; +0.818 and +0.074 ns
                       without it in the views' timing
=====================  ==============================================================

Release run
-----------

``make release`` followed once the whole run had ended, beside the fill
timing estimate, and took 13 min 17 s::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults

It differed from the whole run only where the command's release bars
differ: its DRC left out the kit's extra rules (721 s), as the command
notes for a release of over 10,000 cells, and its bench took 59 s beside
the fill estimate.

Hand-off set
------------

``make handoff`` took 6 min 33 s and wrote 14 files with a manifest that
names commit 1a560b4, a clean tree and the sign-off record "Release run
2.0". Against the hand-off set that the main build wrote from the same layout
(working tree of e2adec3), only the power report differs, in the commit that it
names for the bench.

Against release 1.2
-------------------

Every file of the set differs from release 1.2's manifest, since the block
was laid out again from synthesis. ``scripts/compare_lef.py`` compared the
two abstracts::

    compare_lef: outline, 173 pins with their layers, shapes and order, and the obstructions are the released ones
    compare_lef: antenna figures differ on 127 of 173 pins
    compare_lef: largest ANTENNAMAXAREACAR 133.178 released, 136.145 new
    compare_lef: passed

====================  ===================  ===================  ==========================================
File                  Release 1.2 bytes    Release 2.0 bytes    Why it differs
====================  ===================  ===================  ==========================================
GDS                   57,799,508           59,584,090           New layout; the fill is drawn around it
LEF                   81,633               80,472               Antenna figures only, which follow the new
                                                                routing; outline, pins and layers unchanged
Liberty (3 corners)   519,146 to 531,268   522,778 to 533,866   The ports' timing arcs of the new layout, and
                                                                their tables' template numbering
Netlists (2)          5,471,468 and        5,731,372 and        The new RTL's synthesis and the new layout's
                      12,148,819           12,362,346           repair and clock trees
SPEF (3 corners)      56,908,033 to -034   59,633,798 to -799   The new layout's wires
SDC (func, shift)     69,718 and 30,406    70,014 and 30,438    Reference pins of the port budgets, which
                                                                name port registers of the new netlist
Power report          2,226                2,184                The release 2.0 figures and commits
Register guide        13,124               13,906               ID revision 2, ``TIMING_GAINS`` reset
                                                                0x0000031F, ``STATUS`` bits 5 and 6, the
                                                                24-bit step in the main text
====================  ===================  ===================  ==========================================

Not run
-------

The model's box and pull-in runs are not part of these commands; their
figures are those of run record "Release 2.0 acquisition box". The clone
ran with the locked folder linked beside it, which the lock check needs.
Release 1.2's own ``make signoff`` at 08af433 was not run again; its
manifest above is that of its release run.
