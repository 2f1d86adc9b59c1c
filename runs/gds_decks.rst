GDS and the kit's decks
=======================

``make gds`` streamed the finishing stage's DEF of the run "Flow at the RTL's
own 24 lanes" (RTL at commit e108e72, 40,081 cells and five SRAMs, die
2,258.40 x 1,145.34 um) to ``build/ctr/final.gds``, and the sign-off command
ran its layout checks on that pair::

    signoff run signoff/ctr.toml --only drc,lvs,routing,antenna --out build/signoff/decks -j 8

No flow file was changed.

Stream
------

scripts/stream_gds.py reads the DEF in KLayout with the LEF views that the
layout was made with (the flow platform's technology and cell LEF, the kit's
SRAM LEF). They are given by full path, so the result does not depend on the
folder that the DEF lies in. Every placed master is taken from the kit's own
layouts: sg13g2_stdcell.gds and the two SRAMs' GDS. The layer map is the
kit's, which puts pin shapes on datatype 2 and pin labels on datatype 25 of
each metal, as the kit's LVS deck and the sign-off command read them, so no
shapes are copied between datatypes.

The two SRAM layouts share 134 cell names, and two of those cells
(RSC_IHPSG13_CDLYX1 and RM_IHPSG13_1P_COLCTRL2) differ between them. Merged
by name, one SRAM would carry the other's cells. Each file is therefore kept
as a layout of its own and handed to the DEF reader as a macro source, which
copies cells apart where their names meet. The script then compares every
placed master with its source by a hash of its shapes and its sub-cells, and
fails on a master that has no layout or differs from its source. Given the
DEF without the 512x32 SRAM's GDS, it stopped with::

    stream: FAIL 1 masters have no layout: RM_IHPSG13_1P_512x32_c2_bm_bist

On the full inputs it wrote 355 cells and 449,419 instances in 9 s::

    stream: checked 58 masters against their layouts
    stream: top pins: 215 shapes, 173 labels

The GDS carries no time stamps, so the same DEF always gives the same file.

Results
-------

The first run, on a copy of the same DEF and GDS in a work folder, passed
every item of the four checks, and so did the run above:

=======  ========  ===================================  =======
Check    Items     Markers                              Time s
=======  ========  ===================================  =======
antenna  1 of 1    0 nets                               71
routing  6 of 6    0 router markers, opens or shorts    459
lvs      11 of 11  0 opens, shorts, ports or devices    923
drc      3 of 3    0                                    3,586
=======  ========  ===================================  =======

::

    PASS  antenna      1 of 1 items passed, 71 s
    PASS  routing      6 of 6 items passed, 459 s
    PASS  lvs          11 of 11 items passed, 923 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 3586 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    figures: wire_length_um=1.9129e+06

The DRC ran the kit's main deck in tiles and its extra rules in six parts,
because the die is over 1 mm2, with no waiver. The whole run took 60
minutes with eight jobs on a shared machine. The finishing stage already
placed plain fill cells (sg13g2_fill_1 to sg13g2_fill_8) and no decap, so
rule M1.b did not arise.

The layout of the frozen RTL (commit 119c36f) streams the same way: its GDS
from ``build/ctr`` is byte for byte the one from ``build/ctr_powerfix``. The
run above was not repeated on it here.

Density
-------

The sign-off DRC leaves the kit's density rules out unless the
configuration asks for them. The kit's density deck alone
(``run_drc.py --density_only``, 12 minutes) fails the unfilled block on
every global minimum and on the 800 um windows of Metal1 to Metal5:

==========  ========  ==========  =======
Layer       Unfilled  Metal fill  Minimum
==========  ========  ==========  =======
Activ       32.1%     32.1%       35%
Metal1      26.4%     27.9%       35%
Metal2      14.9%     25.6%       35%
Metal3      16.6%     29.1%       35%
Metal4      15.6%     32.9%       35%
Metal5      11.8%     40.1%       35%
TopMetal1   7.6%      37.4%       25%
==========  ========  ==========  =======

The second column is a trial in a work folder, not in the flow: OpenROAD's
``density_fill`` with the flow platform's fill rules on the finished
database. It left Metal1 to Metal4 and Activ under their global minimum and
ten windows of Metal2 and Metal3 under 25%, and it also filled TopMetal2,
which belongs to the chip. Meeting these rules would take Activ and GatPoly
fill as well as denser metal fill than those rules give, so the block
carries no fill, and the density rules stay unchecked at this level.
