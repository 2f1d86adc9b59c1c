Release run 1.0
===============

``make release`` ran the sign-off command's release run,
``signoff run signoff/ctr.toml --release -D layout=build/ctr --out
build/signoff/release -j 10``, on the build of the clean checkout of commit
a9f4561 that ``make signoff`` had just made and signed off (run record
"Whole sign-off after closure"). Nothing stood on ``signoff/pending``. It
took 34 minutes and ended::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults

This is release 1.0: the layout of the RTL frozen at 5f40510 as the flow of
commit a9f4561 builds it, with the filled GDS.

What the release run judged differently
---------------------------------------

The report of the release run was compared item by item with the whole run's
report of the same build. Every check had the same verdict, every item the
same text but for its report folder, and every figure the same value but
the bench's simulation time. Three things differ:

* The DRC left out the kit's extra rules, as the command does at a release
  of over 10,000 cells. It ran 590 of the 862 KLayout rules of the whole
  run, with no marker, in 754 s instead of 2,144 s::

      PASS  drc          3 of 3 items passed, 754 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells

  The whole run of the same GDS passed the extra rules too.
* The pending list must be empty at a release. It was, so the verdict is
  the same.
* The bench's twelve runs took 51.1 s of simulation, against 30.1 s in the
  whole run, because the kit's density deck ran beside it on four cores.
  The command notes it::

      PASS  bench        17 of 17 items passed, 145 s
              note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow

No extra bench, fault or ``release = true`` entry exists in the
configuration, so nothing else changes at a release.

Figures
-------

The same as in the whole run: setup slack +0.973 ns and hold slack
+0.088 ns over both modes and three corners, 33,458 synthesized standard
cells (33,463 with the five SRAMs), die 2,625,292 um2 (goal: at most
2,626,000), 5.911 mW on the workload, mutants 27 of 30 and 17 of 20, lines
96.8% and branches 94.2%, DRC and LVS clean on the filled GDS.

Left open
---------

Nothing is open to the sign-off command. The known weaknesses, the kit's
density rules among them, stand in the verification guide.
