Release run 1.1
===============

Release 1.1 changes the fill and nothing else (run record "Own metal and
Activ fill"). The RTL is still the one frozen at 5f40510, and the flow up
to the routed database is that of release 1.0, so the layout, the
netlists, the parasitics and every timing figure are the same. Release 1.0
still builds from its own commit, a9f4561.

A fresh clone of commit 88cacb7, with the locked folder beside it, ran three
targets::

    make signoff
    make release
    make handoff

``make signoff`` rebuilt every stage from synthesis to the filled GDS and
the views, ran the whole sign-off run and then the project's checks, in
74 min 53 s. ``make release`` started once the whole sign-off run had
ended, so it ran beside the project's checks, and took 14 min 14 s. ``make
handoff`` followed both and rebuilt only the power report, in 8 min 5 s.

Whole run
---------

::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are those of release 1.0: setup slack +0.973 ns and hold slack
+0.088 ns over both modes and three corners, IR drop 0.032%, 5.911 mW on the
workload, mutants 27 of 30 and 17 of 20, lines 96.8% and branches 94.2%, and
the record check passed all 18 items against ``runs/signoff.csv``. The DRC
ran the kit's main and extra rules on the new filled GDS (sha256
2fce1b51...), and LVS compared it with the database::

    PASS  lvs          11 of 11 items passed, 656 s
    PASS  drc          3 of 3 items passed, 2139 s
            note: density was not checked

The bench's twelve runs took 42.4 s of simulation (``rtl_simulation_s``),
which the command noted::

    PASS  bench        17 of 17 items passed, 158 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

The project's checks on the same build:

::

    SCAN CHECK PASS: 8 chains shift exactly, 4.3 s
    XCHECK PASS: 12 cases, no control output unknown after reset, 15.2 s
    power states: PASS (idle 13.8%, tracking 61.7%, gated 98.1%)
    long tests: all passed
    density: AFil.g     Activ      global min    35.895%  limit  35.00%  met
    density: TM2.c      TopMetal2  global min     0.000%  limit  25.00%  left to the chip: ...
    density: PASS build/ctr/final.gds: 36 rules met, left to the chip: TM2.c

Release run
-----------

::

    signoff run signoff/ctr.toml --release -D layout=build/ctr --out build/signoff/release -j 10
    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing stood on ``signoff/pending``. The report was compared item by item
with the whole run's. Every check had the same verdict and the same items,
and every figure the same value but the bench's simulation time, 29.3 s
against 42.4 s, without the whole run's note. As at release 1.0, the DRC
left out the kit's extra rules, as the command does at a release of over
10,000 cells, and passed the rest::

    PASS  drc          3 of 3 items passed, 775 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

Hand-off set
------------

The manifest of the set was compared with that of release 1.0, written by
``make handoff`` in a fresh clone of a9f4561.

Of the 14 files, 12 have the same size and checksum in both sets, the
three SPEF files, both netlists, the LEF and the Liberty models included.
Two differ, and the manifest's commit and record lines::

    < commit: a9f456176ca72025828defe1b637eaa45c7320cd
    > commit: 88cacb758a4739038854ee92048ee5894440a3bb
    < sign-off record: Release run 1.0
    > sign-off record: Release run 1.1
    < ctr_top.gds                     55372266  93d3ad8711c00ed6...
    > ctr_top.gds                     56878962  2fce1b51d8cafad4...
    < power_states.rst                    2184  f0203d534da2a079...
    > power_states.rst                    2184  36bc4bed616d48ac...

The GDS carries the new fill. The power report names the commit whose
bench it ran, and that line alone differs::

    < commit a9f4561. Each state is one PN420 frame of 8,400 samples at one sample
    > commit 88cacb7. Each state is one PN420 frame of 8,400 samples at one sample

Its figures are those of release 1.0: idle 13.8% and tracking 61.7% of
full-load standard-cell power, 98.1% of flops behind clock gates.

First candidate
---------------

Commit e404233, with the own metal fill and the kit's Activ and GatPoly
fill, went through the same three targets in a fresh clone before the own
Activ fill was added. Its whole run and its release run both ended in
``SIGNOFF PASS ctr: 30 passed``, with DRC (2,028 s, main and extra rules)
and LVS clean on its GDS (sha256 c242c565...), the bench at 32.6 s in the
whole run and 39.0 s in the release run, and every project check passing.
Its density check left AFil.g to the chip, at 34.10%, which led to the own
Activ fill. Its hand-off manifest differed from release 1.0's only in the
GDS, in the power report's commit line and in the manifest's commit and
record lines.

Left open
---------

Nothing is open to the sign-off command. TopMetal2's global density
minimum is left to the chip, and the integration guide gives the area that
the chip's fill must add for it. The other known weaknesses stand at the
end of the verification guide.
