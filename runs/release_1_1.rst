Release run 1.1
===============

Release 1.1 changes the fill and nothing else (run record "Own metal
fill"). The RTL is still the one frozen at 5f40510, and the flow up to the
routed database is that of release 1.0, so the layout, the netlists, the
parasitics and every timing figure are the same. Release 1.0 still builds
from its own commit, a9f4561.

A fresh clone of commit e404233, with the locked folder beside it, ran
three targets::

    make signoff
    make release
    make handoff

``make signoff`` rebuilt every stage from synthesis to the filled GDS and
the views, ran the whole sign-off run and then the project's checks, in
61 min 10 s. ``make release`` started once the whole sign-off run had ended,
so it ran beside the project's power states, long tests and density check,
and took 12 min 55 s. ``make handoff`` followed both and rebuilt only the
power report, in 5 min 49 s.

Whole run
---------

::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are those of release 1.0: setup slack +0.973 ns and hold slack
+0.088 ns over both modes and three corners, IR drop 0.032%, 5.911 mW on the
workload, mutants 27 of 30 and 17 of 20, lines 96.8% and branches 94.2%, and
the record check passed all 18 items against ``runs/signoff.csv``. The DRC
ran the kit's main and extra rules on the new filled GDS (sha256
c242c565...), and LVS compared it with the database::

    PASS  lvs          11 of 11 items passed, 628 s
    PASS  drc          3 of 3 items passed, 2028 s
            note: density was not checked

The bench's twelve runs took 32.6 s of simulation (``rtl_simulation_s``).

The project's checks on the same build all passed::

    SCAN CHECK PASS: 8 chains shift exactly, 2.8 s
    XCHECK PASS: 12 cases, no control output unknown after reset, 9.9 s
    power states: PASS (idle 13.8%, tracking 61.7%, gated 98.1%)
    long tests: all passed
    density: PASS build/ctr/final.gds: 35 rules met, left to the chip: TM2.c, AFil.g

Release run
-----------

::

    signoff run signoff/ctr.toml --release -D layout=build/ctr --out build/signoff/release -j 10
    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing stood on ``signoff/pending``. The report was compared item by item
with the whole run's. Every check had the same verdict and the same items,
and every figure the same value but the bench's simulation time, 39.0 s
against 32.6 s, with the project's checks running beside it. As at release
1.0, the DRC left out the kit's extra rules, as the command does at a
release of over 10,000 cells, and passed the rest::

    PASS  drc          3 of 3 items passed, 713 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

Hand-off set
------------

The manifest of the set was compared with that of release 1.0, written by
``make handoff`` in a fresh clone of a9f4561.

Of the 14 files, 12 have the same size and checksum in both sets, the
three SPEF files, both netlists, the LEF and the Liberty models included.
Two differ, and the manifest's commit and record lines::

    < commit: a9f456176ca72025828defe1b637eaa45c7320cd
    > commit: e4042332896e8202abd3e65ffb96d66203bb20d5
    < sign-off record: Release run 1.0
    > sign-off record: Release run 1.1
    < ctr_top.gds                     55372266  93d3ad8711c00ed6...
    > ctr_top.gds                     56881150  c242c565a8758104...
    < power_states.rst                    2184  f0203d534da2a079...
    > power_states.rst                    2184  4c07e458a29edade...

The GDS carries the new fill. The power report names the commit whose
bench it ran, and that line alone differs::

    < commit a9f4561. Each state is one PN420 frame of 8,400 samples at one sample
    > commit e404233. Each state is one PN420 frame of 8,400 samples at one sample

Its figures are those of release 1.0: idle 13.8% and tracking 61.7% of
full-load standard-cell power, 98.1% of flops behind clock gates.

Left open
---------

Nothing is open to the sign-off command. Two density rules are left to the
chip, TopMetal2's and Activ's global minima, and the integration guide
gives the area that the chip's fill must add for them. The other known
weaknesses stand at the end of the verification guide.
