Fill below TopMetal2
====================

``make gds`` now fills the block below TopMetal2 with the kit's own filler.
The routed layout of the RTL frozen at commit 5f40510 (the finishing stage of
the run "Flow after the second review", die 2,277.12 x 1,152.90 um) was
streamed and filled, and the sign-off command judged the filled GDS::

    make gds
    signoff run signoff/ctr.toml --only drc,lvs --out build/signoff/fill -j 4
    python3 scripts/density.py --gds unfilled=build/ctr/unfilled.gds --top ctr_top \
        --work build/density_unfilled --threads 3 --table build/density_unfilled/table.tsv
    python3 scripts/density.py --gds filled=build/ctr/final.gds --top ctr_top \
        --work build/density_filled --threads 3 --table build/density_filled/table.tsv
    make fill-timing

The density script ran once for each GDS, beside the DRC. ``make density``
runs it on both in one call. No flow stage was rerun, and every figure below
is from these runs on that layout.

====================================  =========================================
Step                                  Time
====================================  =========================================
Stream and fill (``make gds``)        2 min 35 s, of which the fill 2 min 28 s
DRC and LVS, four jobs                33 min 31 s
Density deck, four runs, 3 threads    34 min 26 s
Timing estimate                       2 min 42 s
====================================  =========================================

Fill step
---------

The stream step now writes ``build/ctr/unfilled.gds``, and
scripts/fill_gds.py writes ``build/ctr/final.gds`` from it, the file that
sign-off reads. The unfilled GDS stays beside it for the density
comparison. The script runs the kit's filler.py (``klayout -n sg13g2 -zz``,
from the PDK, unchanged) with its three steps: Activ and GatPoly, Metal1 to
Metal5, and TopMetal.

The kit's filler fills only inside the holes of a seal ring (EdgeSeal, 39/0),
and it reads every layer flat. A block has no seal ring, so the script
gives the filler an input of its own: a ring drawn around the die with its
hole 2 um inside the die edge, the drawn layers that steer the fill, and the
kit's nofill layers (datatype 23) as keep-outs. Activ and GatPoly nofill
covers every cell's outline (the 189/4 boundary of each placed cell, filler
cells included), Metal1 to TopMetal1 nofill covers the five SRAMs, and
TopMetal2 nofill covers the whole die. The fill masters that the filler
places are then copied into ``ctr_top`` under the block's name
(``ctr_top_Met2_S_FILL_CELL`` and so on), so that they cannot clash with the
chip's own fill masters.

The first trial gave the filler the whole flattened layout. Its input was a
265 MB GDS whose merged polygons broke the GDS record limit, and the filler
took 6 minutes of the 7 min 15 s. Inside the SRAMs and deep inside the cells'
area nothing can be filled, so the script now reads each layer only where it
can steer the fill: metal outside the SRAMs' interiors, and the device
layers within 6 um of the edge of the cells' area (the farthest reach of the
filler's keep-out rules is 4.9 um). The input shrank to a 3.3 MB OASIS file
and the whole step to 2 min 28 s, of which Activ and GatPoly take 31 s,
with the same fill shape for shape on every layer. Two runs gave the same
file, byte for byte.

==========  ==============================================  =======  ===========
Layer       Kit's pattern                                   Shapes   Die covered
==========  ==============================================  =======  ===========
Activ       3.4 x 3.4 um squares, GatPoly bar across each    4,260   1.88%
GatPoly     5.0 x 1.4 um bars                                4,260   1.14%
Metal1      3.5 and 1 um squares, 1.5 um apart               8,852   1.95%
Metal2      3.5 and 1 um squares, 1.5 um apart              48,790   10.19%
Metal3      4 and 1 um squares, 2 um apart                  36,074   8.18%
Metal4      4 and 1 um squares, 2 um apart                  54,438   11.08%
Metal5      4 and 1 um squares, 2 um apart                  56,214   10.62%
TopMetal1   5 x 10 um, 3.05 um apart                        11,219   21.37%
TopMetal2   none                                             0       0
==========  ==============================================  =======  ===========

The metal fill keeps 0.42 um off every wire of its layer, and TopMetal1 fill
3 um off the supply straps. Before it writes the file, the script fails if
any fill lies in an SRAM or in the 2 um edge band, if any Activ or GatPoly
fill touches a cell's outline, if any layer below TopMetal2 took no fill,
or if anything is drawn on TopMetal2::

    fill: fill is outside the macros and the edge band, no Activ or GatPoly fill over a cell, TopMetal2 empty
    fill: wrote build/ctr/final.gds in 148 s

A copy of the script that left out the cells' Activ and GatPoly nofill, run
on the same GDS, stopped as it should::

    fill: FAIL fill on 1/22 over a cell outline

A separate look at the written GDS in KLayout found no fill shape in the
SRAMs' bounding boxes, no Activ or GatPoly fill touching any cell's
boundary, and no TopMetal2 layer at all.

DRC and LVS
-----------

The sign-off command read the filled GDS (sha256 215bc5c8...) and found
every wire and cell of the database in it::

    PASS  lvs          11 of 11 items passed, 860 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 2010 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The DRC ran 862 of the kit's rules, the main deck in tiles and the extra
rules in six parts, with no marker and no waiver. LVS found 0 opens, shorts,
port faults and devices outside the netlist's cells over 134,837 instances
and 42,571 nets, so neither the floating metal fill nor the Activ and
GatPoly fill was taken for a net or a device. The run took 33 min 31 s with
four jobs.

Density
-------

The sign-off DRC leaves the kit's density rules out. ``make density`` runs
the kit's density deck (density.drc) by itself, four times: with the kit's
rules on the unfilled and on the filled GDS, which gives the broken rules,
and again on each with the window limits set to 100%, so that the deck
reports every 800 um window with its density. The density is taken over the
whole die (2,625,291.65 um2), and the deck judges ten windows of
800 x 800 um on it, 400 um apart, each wholly inside the block.

==========  ==============  ==============  =============  =============  ==============
Layer       Rule            Unfilled        Filled         Unfilled       Filled
                                            global         windows        windows
==========  ==============  ==============  =============  =============  ==============
Activ       35 to 55%,      32.20%          34.08%         31.65 to       33.42 to
            windows 25      broken          broken         34.42%         35.71%
            to 65%
GatPoly     at least 15%    23.52%          24.65%         --             --
Metal1      35 to 60%,      26.51%          28.46%         24.62 to       26.24 to
            windows 25      broken          broken         29.28%         30.64%
            to 75%                                         broken
Metal2      as Metal1       14.79%          24.97%         8.67 to        18.81 to
                            broken          broken         15.55%         26.37%
                                                           broken         broken
Metal3      as Metal1       16.65%          24.82%         9.60 to        19.16 to
                            broken          broken         17.81%         25.46%
                                                           broken         broken
Metal4      as Metal1       15.53%          26.61%         6.41 to        19.01 to
                            broken          broken         15.97%         26.99%
                                                           broken         broken
Metal5      as Metal1       11.98%          22.61%         8.97 to        20.38 to
                            broken          broken         13.54%         24.70%
                                                           broken         broken
TopMetal1   25 to 70%       7.75%           29.12%         --             --
                            broken
TopMetal2   25 to 70%       0               0              --             --
                            broken          broken
==========  ==============  ==============  =============  =============  ==============

The window columns give the lowest and highest of the ten windows. The
deck has no window rule for GatPoly, TopMetal1 or TopMetal2.

Rules broken by the unfilled block (the kit's deck)::

    AFil.g, M1.j, M1Fil.h, M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j, M4Fil.h, M5.j, M5Fil.h, TM1.c, TM2.c

and by the filled block::

    AFil.g, M1.j, M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j, M4Fil.h, M5.j, M5Fil.h, TM2.c

The fill brings TopMetal1 over its global minimum and every Metal1 window
over 25%. GatPoly met its minimum before fill, and no layer comes near a
maximum. The lowest filled windows of Metal2 to Metal5 lie over the middle
of the block (x = 400 to 1,600 um), where the fill found the least room, and
the highest over the east end.

The rules that the kit's filler cannot meet in this block stay open:

* AFil.g (Activ at least 35% globally). The cells cover the core, and
  Activ fill may not lie over any cell, so it goes only into the edge margin
  and the gaps around the SRAMs. It adds 1.88% to the cells' own 32.20%.
* M1.j to M5.j (each of Metal1 to Metal5 at least 35% globally) and M2Fil.h
  to M5Fil.h (at least 25% in every 800 um window). The filler keeps its
  squares 0.42 um off every wire, so most of the routed core only takes the
  1 um squares at 2.5 um (Metal1, Metal2) or 3 um (Metal3 to Metal5) pitch,
  which cover 16% and 11% where they fit at all. The fill adds 8 to 11% on
  Metal2 to Metal5 and 2% on Metal1, whose cells leave little room.
* TM2.c (TopMetal2 at least 25% globally). TopMetal2 belongs to the chip
  and is left empty.

Timing
------

The extraction reads the database, which holds no GDS fill, so the
sign-off slack does not see it. ``make fill-timing`` estimates its effect
from the kit's OpenRCX rules (IHP_rcx_patterns.rules), the extraction rules
that the flow and sign-off use. For a minimum wire on each layer it takes
the capacitance per um alone over the substrate (the table OVER 0 at its
farthest neighbour), and adds, in proportion to the share of the die that
the fill covers on that layer and the layers next to it:

* fill beside the wire, from the same table at 0.42 um, the fill's spacing,
  taking each table row as a wire with neighbours on both sides;
* fill below and above it, from the tables OVER n-1 and UNDER n+1 at the
  farthest neighbour, as if the fill layer were a plane.

The fill is taken as grounded, which bounds the effect of floating fill from
above.

=========  ===========  ===========  ==============  ==============
Layer      Fill share   Lone wire    Added           Added, share
                        fF/um        fF/um           of lone wire
=========  ===========  ===========  ==============  ==============
Metal1     1.95%        0.0428       0.0022          5.1%
Metal2     10.19%       0.0408       0.0060          14.8%
Metal3     8.18%        0.0390       0.0066          17.0%
Metal4     11.08%       0.0377       0.0078          20.6%
Metal5     10.62%       0.0372       0.0086          23.0%
=========  ===========  ===========  ==============  ==============

Each net's routed length on each layer, summed from the finished DEF
(Metal1 60 mm, Metal2 572 mm, Metal3 740 mm, Metal4 378 mm, Metal5 266 mm),
gives its added capacitance. That is spread over the net's ground
capacitances in a copy of the hand-off SPEF of each corner, which keeps the
file's corner scale (1.12 slow, 0.88 fast). At the slow corner this adds
15.33 pF to the nets' 324.8 pF (4.7%). The netlist was timed in OpenSTA with
each copy and with the unchanged SPEF, in both modes, with the block's own
constraints (5% derates, 250 ps setup and 50 ps hold uncertainty):

======  ======  ================  ================  ===============  ===============
Corner  Mode    Setup, unfilled   Setup, filled     Hold, unfilled   Hold, filled
                ns                ns                ns               ns
======  ======  ================  ================  ===============  ===============
Slow    func    +0.825            +0.735            +0.211           +0.216
Slow    shift   +27.623           +27.558           +0.276           +0.276
Fast    func    +3.320            +3.302            +0.058           +0.065
Fast    shift   +28.927           +28.922           +0.079           +0.078
======  ======  ================  ================  ===============  ===============

The worst setup path stays the same (ending at
``u_loop.schedule_target[13]``) and loses 90 ps. The worst hold path, into
the 512x32 SRAM's ``A_DIN[13]`` at the fast corner, gains 7 ps, and the
worst scan-shift hold loses 1 ps. Applied to the sign-off slack (+0.896 ns
setup, +0.060 ns hold), the filled block keeps about +0.81 ns of setup and
about +0.06 ns of hold. These are estimates, and the sign-off command does
not check them.

The estimate above was made on the views of the layout of RTL 5f40510 before
the closure flow changes (commit c37b5fc). ``make fill-timing`` was run
again on the closure layout's views (flow at commit 5875d27), whose fill
adds 15.21 pF to the nets' 316.7 pF at the slow corner (4.8%):

======  ======  ================  ================  ===============  ===============
Corner  Mode    Setup, unfilled   Setup, filled     Hold, unfilled   Hold, filled
                ns                ns                ns               ns
======  ======  ================  ================  ===============  ===============
Slow    func    +0.879            +0.839            +0.255           +0.262
Slow    shift   +27.637           +27.567           +0.293           +0.268
Fast    func    +3.267            +3.250            +0.089           +0.092
Fast    shift   +28.951           +28.930           +0.100           +0.100
======  ======  ================  ================  ===============  ===============

On this layout the fill costs an estimated 40 ps of setup at the slow corner
and no hold at the fast corner, where the worst path gains 3 ps.

``make fill-timing`` has since been rewritten to measure where the fill lies
beside, over and under each net, and its figures replace these (run record
"Fill timing from the fill's geometry").

What the chip's fill must add
-----------------------------

The global rules hold over the whole chip, so the chip can make up the
block's shortfall elsewhere. Below each global minimum the block lacks the
following area of the layer, which the rest of the chip must carry over and
above its own share:

==========  ==============  ===============
Layer       Short by        Area, um2
==========  ==============  ===============
Activ       0.92%           24,153
Metal1      6.54%           171,694
Metal2      10.03%          263,317
Metal3      10.18%          267,255
Metal4      8.39%           220,262
Metal5      12.39%          325,274
TopMetal2   25.00%          656,323
==========  ==============  ===============

TopMetal2 is left free over the whole block for the chip's straps and
fill, and the chip must bring it to at least 25% globally. The window rules
M2Fil.h to M5Fil.h fail in windows that lie wholly inside the block. The
chip's fill has no place there below TopMetal2, and the kit's filler finds
no further room, so these windows stay under 25% unless a denser fill than
the kit's is drawn in the block.

Closure layout
--------------

The figures above were taken on the layout of RTL 5f40510 before the
closure flow changes. ``make density`` was run again on the unfilled and
filled GDS of the closure layout (flow at commit 5875d27, the layout of
release 1.0), four threads, in 34 minutes for the four deck runs. The same
rules are broken, before and after fill, and every figure lies within
0.25 points of the first run:

==========  ===============  ===============  ===============  ===============
Layer       Global,          Global,          Windows,         Windows,
            unfilled         filled           unfilled         filled
==========  ===============  ===============  ===============  ===============
Activ       32.23%           34.10%           31.70 to 34.44%  33.47 to 35.72%
GatPoly     23.51%           24.65%           --               --
Metal1      26.50%           28.41%           24.62 to 29.27%  26.16 to 30.66%
Metal2      14.74%           25.01%           8.62 to 15.45%   18.91 to 26.48%
Metal3      16.54%           24.84%           9.47 to 17.67%   19.18 to 25.29%
Metal4      15.47%           26.72%           6.33 to 15.86%   19.28 to 27.15%
Metal5      11.89%           22.82%           9.00 to 13.46%   20.28 to 24.84%
TopMetal1   7.75%            29.12%           --               --
TopMetal2   0                0                --               --
==========  ===============  ===============  ===============  ===============

::

    density: unfilled: rules broken: AFil.g, M1.j, M1Fil.h, M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j, M4Fil.h, M5.j, M5Fil.h, TM1.c, TM2.c
    density: filled: rules broken: AFil.g, M1.j, M2.j, M2Fil.h, M3.j, M3Fil.h, M4.j, M4Fil.h, M5.j, M5Fil.h, TM2.c

The integration guide gives these figures, with the area that the chip's
fill must add below each global minimum. The sign-off DRC and LVS of the
filled GDS of this layout passed in the whole runs of release 1.0 (run
records "Whole sign-off after closure" and "Release run 1.0").

Not checked
-----------

The density rules are not part of the sign-off run, and the ones listed
above stay broken. The timing figures are an estimate of the kind described
above, not an extraction of the filled layout. The SRAMs' insides take no
fill and are not judged by the DRC, since the kit's SRAMs are black boxes.
