Density check
=============

``make density`` is now a pass or fail check of one GDS, and ``make
signoff`` runs it after the sign-off command with the project's other
checks. Commit 7380f61 made the change in ``scripts/density.py``, the
Makefile and ``flow/ctr/density_chip_rules.tsv``. The verification guide,
section "Density check", describes what the check judges.

Every run below used the unfilled and filled GDS in the build (sha256
d6a57463... and 93d3ad87...), the closure layout of RTL 5f40510, whose
stage inputs match the flow files of this commit. The filled GDS is the one
of release 1.0, with the checksum given in the run record "Hand-off set
built twice". The figures equal those in the run record "Fill below
TopMetal2", section "Closure layout", to the last digit. The commands were
run from commit 7380f61, one at a time::

    make density DENSITY_GDS=build/ctr/unfilled.gds
    make density
    make density-compare

One deck run for each GDS
-------------------------

The earlier ``make density`` ran the kit's deck twice on each GDS: once with
the kit's values for the broken rules, and once with the window limits at
100% for the figures of every window. Most of the deck runs on one thread in
KLayout's deep mode (the run on the unfilled GDS used 565 s of CPU time in
471 s with 6 threads), so more threads gain little. The time goes into
reading the layers and, for each reported window, into the area of the
layer inside it (about 19 s for each Metal1 window and 7 s for each Activ
window).

The deck now runs once. Only the window minima (AFil.g2, M1Fil.h to M5Fil.h)
are raised to 100%, so that every window is reported with its density, and
the script judges these windows against the kit's 25%. Every other rule
keeps the kit's value and is judged by the deck's own markers. Before the
change was committed, one run of each kind was made on the filled GDS in
parallel at 3 threads each. The one-run verdict found the same eleven broken
rules as the deck at the kit's values. It also found the same windows under
25%, with the same densities (8, 8, 8 and 10 windows of M2Fil.h to
M5Fil.h). A split of the window work over two parallel runs, Activ's in one
and the metals' in the other, would save about a minute by the step times
in the deck's log, at twice the CPU time, because each run reads the
layout and checks the global and slit rules again. It was not taken.

The machine was shared during these runs (load about 3 to 10), so the times are
wall-clock times under that load:

=============================================  ========  ==================
Run                                            Threads   Wall time
=============================================  ========  ==================
Earlier ``make density``, four deck runs on    4         34 min (981 s and
both GDS (run record "Fill below TopMetal2")             1,060 s a GDS)
Kit's values and every window, filled GDS,     3 + 3     374 s and 554 s
side by side, before the commit
``make density``, unfilled GDS                 6         471 s
``make density``, filled GDS                   6         530 s
``make density-compare``, both GDS at once     3 + 3     605 s
=============================================  ========  ==================

``make density`` on the filled GDS therefore takes about 9 minutes, against
about 18 minutes for one GDS before.

Failing runs
------------

The check was seen to fail on both GDS. On the unfilled GDS it printed,
among 37 judged rules, each broken rule and each rule left to the chip::

    density: AFil.g     Activ      global min    32.225%  limit  35.00%  left to the chip: Activ fill may not lie over a cell's outline, and the cells cover most of the core, so the fill fits only in the edge margin and around the SRAMs
    density: M1.j       Metal1     global min    26.496%  limit  35.00%  BROKEN
    density: M2.j       Metal2     global min    14.738%  limit  35.00%  BROKEN
    density: M3.j       Metal3     global min    16.543%  limit  35.00%  BROKEN
    density: M4.j       Metal4     global min    15.466%  limit  35.00%  BROKEN
    density: M5.j       Metal5     global min    11.894%  limit  35.00%  BROKEN
    density: M1Fil.h    Metal1     window min    24.623%  limit  25.00%  lowest of 10 windows  BROKEN
    density: M2Fil.h    Metal2     window min     8.624%  limit  25.00%  lowest of 10 windows  BROKEN
    density: M3Fil.h    Metal3     window min     9.475%  limit  25.00%  lowest of 10 windows  BROKEN
    density: M4Fil.h    Metal4     window min     6.331%  limit  25.00%  lowest of 10 windows  BROKEN
    density: M5Fil.h    Metal5     window min     8.997%  limit  25.00%  lowest of 10 windows  BROKEN
    density: TM1.c      TopMetal1  global min     7.753%  limit  25.00%  BROKEN
    density: TM2.c      TopMetal2  global min     0.000%  limit  25.00%  left to the chip: TopMetal2 belongs to the chip and is left empty over the block for the chip's own straps and fill
    density: FAIL build/ctr/unfilled.gds: M1.j, M2.j, M3.j, M4.j, M5.j, M1Fil.h, M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h, TM1.c (37 rules judged, left to the chip: TM2.c, AFil.g)

On the filled GDS, as expected until the new fill of Metal1 to Metal5 is in::

    density: AFil.g     Activ      global min    34.101%  limit  35.00%  left to the chip: Activ fill may not lie over a cell's outline, and the cells cover most of the core, so the fill fits only in the edge margin and around the SRAMs
    density: M1.j       Metal1     global min    28.406%  limit  35.00%  BROKEN
    density: M2.j       Metal2     global min    25.005%  limit  35.00%  BROKEN
    density: M3.j       Metal3     global min    24.835%  limit  35.00%  BROKEN
    density: M4.j       Metal4     global min    26.715%  limit  35.00%  BROKEN
    density: M5.j       Metal5     global min    22.816%  limit  35.00%  BROKEN
    density: M2Fil.h    Metal2     window min    18.905%  limit  25.00%  lowest of 10 windows  BROKEN
    density: M3Fil.h    Metal3     window min    19.181%  limit  25.00%  lowest of 10 windows  BROKEN
    density: M4Fil.h    Metal4     window min    19.277%  limit  25.00%  lowest of 10 windows  BROKEN
    density: M5Fil.h    Metal5     window min    20.276%  limit  25.00%  lowest of 10 windows  BROKEN
    density: TM2.c      TopMetal2  global min     0.000%  limit  25.00%  left to the chip: TopMetal2 belongs to the chip and is left empty over the block for the chip's own straps and fill
    density: FAIL build/ctr/final.gds: M1.j, M2.j, M3.j, M4.j, M5.j, M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h (37 rules judged, left to the chip: TM2.c, AFil.g)

Both runs exited with 2 through make. The other rules printed ``met``:
every maximum, every slit rule (no marker), GatPoly's global minimum, the
Activ windows and, on the filled GDS, TopMetal1's global minimum and the
Metal1 windows.

``make density-compare`` gave these figures (global density, and lowest to
highest of the ten windows):

==========  ==========  ===============  ==========  ===============
Layer       Unfilled    Unfilled         Filled      Filled
            global      windows          global      windows
==========  ==========  ===============  ==========  ===============
Activ       32.23%      31.70 to 34.44%  34.10%      33.47 to 35.72%
GatPoly     23.51%      --               24.65%      --
Metal1      26.50%      24.62 to 29.27%  28.41%      26.16 to 30.66%
Metal2      14.74%      8.62 to 15.45%   25.01%      18.91 to 26.48%
Metal3      16.54%      9.47 to 17.67%   24.84%      19.18 to 25.29%
Metal4      15.47%      6.33 to 15.86%   26.72%      19.28 to 27.15%
Metal5      11.89%      9.00 to 13.46%   22.82%      20.28 to 24.84%
TopMetal1   7.75%       --               29.12%      --
TopMetal2   0           --               0           --
==========  ==========  ===============  ==========  ===============

Not checked
-----------

No GDS passes the check yet, so its passing verdict has not been seen on a
real layout. The failures for a rule on the chip list that is met, a rule
of the deck that the script does not know, an unknown line in the deck's log
or output, an unreadable figure in its report and a missing window were
tried on copies of the filled run's log, report and chip list, not by
running the deck again. ``make signoff`` was not run with the new check.
