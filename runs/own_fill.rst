Own metal and Activ fill
========================

Release 1.0 left the 800 um windows of Metal2 to Metal5 at 18.9% to 20.3%
against the kit's 25% (run record "Fill below TopMetal2", section "Closure
layout"). Those windows lie wholly inside the block, where the chip's fill
cannot go. The cause was the kit filler's fixed pattern: 1 um squares 1.5
to 2 um apart beside 3.5 to 4 um squares, so the routed core took only
squares at a 2.5 or 3 um pitch. The kit's fill rules allow 1 to 5 um
shapes (MFil.a1, MFil.a2), 0.42 um apart (MFil.b) and 0.42 um from the
layer's wires (MFil.c).

Commit 50a02f0 replaces the filler's metal step with a fill of the
project's own in ``scripts/fill_gds.py``, and commit 88cacb7 its Activ and
GatPoly step (section "Activ fill"). The kit's filler now draws TopMetal1
alone. Every run below used the closure layout of RTL 5f40510, the layout
of release 1.0, whose unfilled GDS and routed DEF were the same for all of
them. Only the fill changed.

The fill
--------

Each of Metal1 to Metal5 is filled in five passes, each filling what the
passes before it left: 5 x 5 um squares, then 2 x 5, 1 x 5, 1 x 2.5 and
1 x 1 um shapes, the long side along the layer's routing direction, so the
channels between wires take strips that run with them. KLayout's
``fill_region`` places the shapes as arrays of fill masters in the block's
top cell, named under the block's name (``ctr_top_Metal2_FILL_1x5`` and so
on). Each shape's footprint is the shape grown by half the fill space, so
neighbouring shapes stand 0.42 um apart. The area to fill is the die less a
2 um band along its edge, the five SRAMs grown by 0.42 um, every shape of
the layer grown by the layer's space to wires, and the clock keep-out
below.

The picture shows Metal2 wires (red) and fill (blue) over 120 x 80 um of
the core, from x = 900 um and y = 420 um, drawn by ``make fill-picture``
from the committed fill. The upper left part has few wires and takes 5 um
squares, the lower right is routed densely and takes strips between the
wires, and the bare strips are kept clear of clock wires.

.. image:: ../doc/images/fill_metal2.png
   :width: 100%

Before the GDS is written, the script checks every metal fill shape
against the kit's rules (at least 1 um wide, at most 5 um, 0.42 um apart,
the layer's space from any wire of the layer, nothing over a wire), and
against its own clock keep-out. The checks of release 1.0 stay: no fill in
an SRAM or the edge band, no Activ or GatPoly fill over a cell's outline,
fill on every layer below TopMetal2 and nothing on TopMetal2. Since commit
88cacb7 GatPoly takes no fill, and the script fails if it finds any.

Three attempts
--------------

Each attempt was judged by the kit's density deck and by ``make
fill-timing`` (run record "Fill timing from the fill's geometry"), which
adds the capacitance of the fill beside, over and under each net, taken as
grounded metal, to the hand-off parasitics. The unfilled timing is that of
the hand-off views: setup +0.879 ns at the slow corner, hold +0.089 ns at
the fast corner, both in the functional mode.

1. **Kit's minimum everywhere.** All five layers kept 0.42 um from their
   wires. Every density rule but AFil.g and TM2.c was met with room to
   spare, and the sign-off DRC and LVS passed on this GDS. But the fill
   added 72.0 pF, 22.7% of the wires' capacitance at the slow corner. Setup
   fell by 357 ps, more than a third of its margin, and the ``clk`` tree
   grew up to 0.49 ns slower at the slow corner, its skew at the flops
   from 0.212 to 0.326 ns. The clock nets alone took 7.27 pF.
2. **More space on the roomy layers.** Metal3 to Metal5 had more room than
   the rules need, so their fill kept 0.8 um (Metal3) and 1.2 um (Metal4,
   Metal5) from wires. The added capacitance halved to 37.7 pF and setup
   fell by 73 ps, but the clock nets still took 3.36 pF and the ``clk``
   tree grew up to 0.18 ns slower.
3. **Clock nets kept apart.** The fill also keeps 2 um from every wire of
   the DEF's 2,668 clock nets on their own layer, and 1 um clear of them on
   the layers above and below. The clock nets are those that the DEF marks
   ``USE CLOCK``, so the fill step needs no timing run. The wider list of
   nets that ``make fill-timing`` writes, with the nets of the worst paths,
   was not needed. This is the committed fill. The clock nets
   take 0.47 pF, setup falls by 35 ps and the ``clk`` tree grows at most
   66 ps slower, while every density rule but AFil.g and TM2.c stays met.

==========  ==================  ==================  ==================
Layer       Attempt 1           Attempt 2           Attempt 3
            global / windows    global / windows    global / windows
==========  ==================  ==================  ==================
Metal1      38.75 / 31.19       38.75 / 31.19       38.68 / 31.19
Metal2      42.75 / 34.17       42.75 / 34.17       37.75 / 26.69
Metal3      46.68 / 39.27       40.69 / 31.40       37.81 / 27.19
Metal4      55.99 / 50.23       46.12 / 36.24       40.86 / 29.15
Metal5      52.71 / 48.94       44.06 / 37.34       39.81 / 30.95
==========  ==================  ==================  ==================

The windows column gives the lowest of the ten windows, all in %.

=================================  ==========  ==========  ==========
Fill timing estimate               Attempt 1   Attempt 2   Attempt 3
=================================  ==========  ==========  ==========
Added capacitance, slow corner     72.0 pF     37.7 pF     21.7 pF
Of it on clock nets                7.27 pF     3.36 pF     0.47 pF
Setup, slow, func (+0.879 ns)      +0.522      +0.806      +0.844
Hold, fast, func (+0.089 ns)       +0.084      +0.096      +0.095
Hold, slow, shift (+0.293 ns)      +0.086      +0.253      +0.260
``clk`` at flops, slow (4.199 to   4.578 to    4.362 to    4.248 to
4.411 ns)                          4.904       4.594       4.477
East clock to output max, slow     7.263       6.808       6.660
(6.232 ns)
=================================  ==========  ==========  ==========

For the committed fill, ``make fill-timing`` also gives the port skew, the
farthest arrival of ``clk`` at a port register from its mean at the flops:
0.090 ns without and 0.094 ns with the fill at the slow corner, 0.050 and
0.047 ns at the fast corner (the port registers' figure was added to the
estimate after the first two attempts had been timed).

The first two attempts were trial copies of the script between commits
0da59cb and 50a02f0. The third is the committed script, and ``make gds``
with it wrote the same file, byte for byte, as the trial run of the third
attempt (sha256 c242c565...).

Density of the committed fill
-----------------------------

``make density`` (run record "Density check") judged the metal fill of the
third attempt in ``make signoff`` on a clean checkout of commit e404233,
with the kit's Activ fill (run record "Release run 1.1", section "First
candidate")::

    density: M2Fil.h    Metal2     window min    26.694%  limit  25.00%  lowest of 10 windows  met
    density: M3Fil.h    Metal3     window min    27.186%  limit  25.00%  lowest of 10 windows  met
    density: TM2.c      TopMetal2  global min     0.000%  limit  25.00%  left to the chip: ...
    density: table in build/density/final/table.tsv, 10 windows, deck 566 s
    density: PASS build/ctr/final.gds: 35 rules met, left to the chip: TM2.c, AFil.g

The released fill adds the own Activ fill below and changes no metal shape.
The same check in ``make signoff`` on the clean checkout of release 1.1::

    density: AFil.g     Activ      global min    35.895%  limit  35.00%  met
    density: PASS build/ctr/final.gds: 36 rules met, left to the chip: TM2.c

Against the fill of release 1.0, by the same deck (1.0 figures from the run
record "Density check"), in %:

==========  ===============  ===============  ===============  ===============
Layer       1.0 global       1.0 lowest       1.1 global       1.1 lowest
                             window                            window
==========  ===============  ===============  ===============  ===============
Activ       34.10            33.47            35.90            35.12
GatPoly     24.65            --               23.51            --
Metal1      28.41            26.16            38.68            31.19
Metal2      25.01            18.91            37.75            26.69
Metal3      24.84            19.18            37.81            27.19
Metal4      26.72            19.28            40.86            29.15
Metal5      22.82            20.28            39.81            30.95
TopMetal1   29.12            --               29.12            --
TopMetal2   0                --               0                --
==========  ===============  ===============  ===============  ===============

=========  ====================================================================
Fill       Rules broken
=========  ====================================================================
1.0        AFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h, TM2.c
1.1        TM2.c (left to the chip)
=========  ====================================================================

The highest windows are 40.6% to 47.3% on Metal1 to Metal5, against the
kit's 75%, and the global figures stay under the 60% maximum.

One rule is left to the chip: TopMetal2 is the chip's layer and stays
empty (TM2.c).

Activ fill
----------

With the kit's Activ fill, Activ stayed at 34.10% against its global
minimum of 35% (AFil.g). Activ fill may not lie over a cell's outline, and
the outlines cover 93.4% of the die. The 160,515 um2 outside them, mostly
the band between the core and the die edge and the spaces around the
SRAMs, carried the kit's fill at 1.88% of the die, 31% of that area. The
kit's filler draws a GatPoly bar across each of its 3.4 um Activ squares,
and the kit's rules keep Activ fill 1.1 um from GatPoly (AFil.c), so its
pattern cannot be packed closer. Own Activ fill added beside the kit's
squares in a trial took only 0.19% more of the die.

Commit 88cacb7 turns the kit filler's Activ and GatPoly step off and fills
that area with Activ alone: rectangles of 1 to 5 um in eleven passes from
5 x 5 um down, 0.42 um apart (AFil.b), 0.42 um from Activ (AFil.c1), 1.1 um
from GatPoly and Cont (AFil.c), 1.0 um from NWell and nBuLay (AFil.d),
1.0 um from TRANS (AFil.e) and 1.5 um from PWell:block (AFil.i), outside
every cell's outline and 1 um off the SRAMs. The script checks each of
these before it writes the GDS. The fill covers 3.67% of the die, 60% of
the area outside the cells:

==========  ===============  ===============  ==============
Layer       Kit's Activ      Own Activ fill   Limit
            fill
==========  ===============  ===============  ==============
Activ       34.10%           35.90%           35 to 55%
Windows     33.47 to 35.72%  35.12 to 36.79%  25 to 65%
GatPoly     24.65%           23.51%           at least 15%
==========  ===============  ===============  ==============

GatPoly loses the kit's bars and stays well over its minimum. The trial GDS
of this fill and the one that the committed script wrote were the same,
byte for byte, and the sign-off command's DRC and LVS judged the trial
(section "Sign-off DRC and LVS").

Sign-off DRC and LVS
--------------------

The sign-off command judged the GDS of the first attempt, whose fill is the
densest and keeps the kit's minimum space everywhere::

    signoff run signoff/ctr.toml --only drc,lvs -D layout=... --out ... -j 4
    PASS  lvs          11 of 11 items passed, 773 s
    PASS  drc          3 of 3 items passed, 1839 s
            note: density was not checked

It judged the trial GDS of the own Activ fill the same way, the file that
the committed script writes::

    PASS  lvs          11 of 11 items passed, 830 s
    PASS  drc          3 of 3 items passed, 1967 s
            note: density was not checked

Both runs read the kit's main and extra rules. The whole sign-off runs of
the first candidate (metal fill alone) and of release 1.1 judged the
committed fill too (run record "Release run 1.1").

A failing check
---------------

A copy of the script that grew the wires by 0.2 um instead of the layer's
space, run on the same unfilled GDS, stopped before writing the GDS::

    fill: FAIL 23132 Metal1 fill shapes closer than 0.42 um to a wire

Time
----

With the metal fill alone, ``make gds`` took 5 min 23 s for the fill step
on a lightly loaded machine, against 2 min 19 s with the kit's metal step.
Metal1 (77 s) and Metal2 (62 s) take most of it, because their wires
include every cell's own metal. The Activ fill adds 77 to 98 s, and the
step took 10 min 29 s with it while a DRC and a whole sign-off run shared
the machine.
