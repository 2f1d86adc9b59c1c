Badlands-CTR floorplan
======================

Badlands-CTR is laid out flat, with its five SRAMs in two strips along the
north and south edges and the logic in the band between them. Samples enter on
the west edge and symbols leave on the east edge, so the data flow runs west
to east through the band: input registers and NCO, Farrow interpolator,
correlator lanes, loop control, phase tracker and output registers. The four
frame buffer SRAMs sit in the eastern part of both strips, next to the phase
tracker, and the power SRAM sits in the south-west corner under the
correlator. The ring node lives in the north-west corner, west of the north
strip. The floorplan script (flow/ctr/floorplan.tcl) finds every object by
query and derives every size below from the LEF views and the netlist.

Outline
-------

The core is a rectangle of about 2:1. Its least width is set by the south
strip, which holds the power SRAM, two frame buffer SRAMs, three halos of
20 um and a gap of 40 um for the scan pins::

    W_least = 416.64 + 2 x 784.48 + 3 x 20 + 40 = 2,085.60 um

The height followed from the utilization of 52%, counted as standard-cell area
plus macro area over the core area. The cell area is measured on the
synthesized netlist, with every flop counted at the area of its scan twin,
because the flops are swapped before placement::

    H = (A_cells + A_macros) / (0.52 x W)

The four 512x64 SRAMs and the 512x32 SRAM take A_macros = 680,130 um2. Where
the measured cell area would make the core taller than 2:1 at the least
width, the width grows to ``sqrt(2 x (A_cells + A_macros) / 0.52)`` and the
difference goes to the south strip between the power SRAM's scan gap and the
frame buffers, and to the north strip west of the frame buffers. The width
is rounded up to the 0.48 um site and the height to the 3.78 um row. The die
adds 10.08 um (21 sites) on the left and right and 11.34 um (3 rows) at the
bottom and top, so that the core's corner lies on the site and row grid and
the pins at the die edge clear the macros.

This sizing set the outline once, at the RTL freeze of commit 5f40510
(2,256.96 x 1,130.22 um). The chip's floorplan holds the abstract built on
it, so the floorplan script now keeps that core, die, SRAM places and pins
fixed for later RTL, checks that the core is no narrower than the south
strip's least width, and reports the utilization against it. The sizes at
each freeze are in `Sizes by lane count`_.

Memories
--------

========  ================================  ================================  ======  ===========
Instance  Macro                             Place                             Orient  Pins face
========  ================================  ================================  ======  ===========
u_fb1     RM_IHPSG13_1P_512x64_c2_bm_bist   North strip, at the east edge     R0      South, core
u_fb0     RM_IHPSG13_1P_512x64_c2_bm_bist   North strip, 20 um west of u_fb1  R0      South, core
u_fb3     RM_IHPSG13_1P_512x64_c2_bm_bist   South strip, at the east edge     MX      North, core
u_fb2     RM_IHPSG13_1P_512x64_c2_bm_bist   South strip, 20 um west of u_fb3  MX      North, core
u_cp      RM_IHPSG13_1P_512x32_c2_bm_bist   South-west corner                 MX      North, core
========  ================================  ================================  ======  ===========

All signal pins of these SRAMs lie on the bottom edge of their LEF view, so
the north strip keeps R0 and the south strip is mirrored about the x axis.
The macros sit flush with the core's north, south, east and west edges,
rounded down to the site and row grid. Each macro keeps a halo of 20 um on the
sides that face the core: the rows are cut 20 um around every macro, so no
cell is placed there, and the pin edges keep room for their wires.

The SRAMs' obstructions cover Metal1 to Metal4, so only their own nets reach
them and nothing but Metal5 crosses the strips. The band between the strips
is ``H - 2 x 191.34 - 2 x 20`` um high.

Keep-outs
---------

======================================  ==============================================
Area                                    Rule
======================================  ==============================================
Every macro and a 20 um halo            No rows, so no cells
Scan channel, 40 um east of u_cp's      Soft placement blockage up to the top of the
halo                                    south strip's halo: only legalization and
                                        repair put cells there
Strips                                  Metal1 to Metal4 blocked by the SRAMs
======================================  ==============================================

Pins
----

=====  ============================================  =============================================
Edge   Ports                                         Span
=====  ============================================  =============================================
West   ``clk``, ``rst_n``, ``smp_*``                 The band between the strips' halos
East   ``sym_*``                                     The band between the strips' halos
North  ``ring_*``                                    From 20 um inside the core's west edge to
                                                     20 um west of u_fb0
South  ``scan_*``, ``scan_en``, ``test_mode``        The scan channel, 2 um inside each side
=====  ============================================  =============================================

Signal pins are on Metal2 (north and south) and Metal3 (west and east), at
two tracks apart at the least. The placer ordered them along their edge for
the least wire up to release 1.2. Since then every pin keeps release 1.2's
layer, place and order, from the pin table flow/ctr/pins.tsv, which
scripts/pin_table.py wrote from release 1.2's routed DEF.

Power grid
----------

==============  ========  ========  ==========  ================================================
Layer           Width     Pitch     Offset      Role
==============  ========  ========  ==========  ================================================
Metal1          0.44 um   3.78 um   rows        Rails along the cell rows
Metal5          2.0 um    60.48 um  17.01 um    Horizontal straps over the core
Metal5 (SRAM)   2.0 um    20.0 um   5.0 um      Straps across each SRAM's Metal4 supply pins
TopMetal1       4.0 um    100.8 um  25.2 um     Vertical straps, the block's supply pins
==============  ========  ========  ==========  ================================================

The Metal1 rails and the Metal5 straps both run along the rows, so each joins
the TopMetal1 straps through its own via stack. The Metal5 straps lie in the
middle of a row (17.01 um is four and a half rows), which keeps them clear of
the rails' via stacks. With the straps on a rail instead, the grid generator
found rails that reach no strap of their net (run record "Power grid: rails,
straps and via stacks"). The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on
Metal4; a macro grid crosses them with Metal5 straps every 20 um, which join
the TopMetal1 straps above. VDDARRAY! is tied to VDD. TopMetal2 stays free
for the chip, and every TopMetal1 strap is a pin of the block.

Routing
-------

Signals and clocks are routed on Metal2 to Metal5, with Metal1 for pin access
only. The global router takes 65% of Metal2's capacity away, 50% of Metal3's
and 15% of Metal4's and Metal5's, because a crowded Metal2 slows the detailed
router most.

Scan chains
-----------

Every flop is swapped for its scan twin after the floorplan, with its scan
enable on ``scan_en``. After the first global placement the flops are stitched
into eight chains by location. A chain never mixes the clk and ring_clk
domains, so no lockup latch is needed: each flop's domain is found by walking
its clock pin back through the clock gates and the test clock muxes to the
clock port. The chains are shared between the domains by flop count, at least
one each. A domain's flops are cut into slabs along x, one for each chain;
each chain runs up the west half of its slab and down the east half, row band
by row band, so that it starts and ends near the south edge. No chain ends on a
synchronizer's first stage. The scan enable gets its own buffer tree in the
placement repair.

Clock trees
-----------

Each domain's tree starts at its test clock mux. The tree builder clusters at
most eight registers under a buffer, because the kit's Liberty limits fanout
to 8 on clock nets too, and bounds the skew to 200 ps. In shift mode
scan_clk drives both trees, so their insertion delays must match, or every
path between the domains and every scan port sees the difference as skew.
The ring tree, with about 700 registers against the core tree's 5,700, is
the shorter one: after the tree is built, the clock script measures both
trees' mean insertion in shift mode at the slow corner and adds buffers at
the ring tree's root until they agree within 60 ps. The ring domain's 50 ns
period pays nothing for them. From the tree on, the flow times both modes at
the slow and fast corners, so hold is repaired in shift mode as well.

Ports
-----

Every port that switches in some mode is buffered after the first global
placement, the scan inputs by hand because case analysis holds them in the
flow's functional constraints. The clock inputs meet only their test clock
muxes.

Sizes by lane count
-------------------

The RTL at commit 004c107 gave these outlines, each at the synthesized area
with scan twins counted (run records "First placement at 32 lanes" and
"Floorplan at 24, 32 and 48 lanes").
The plan's estimate of 0.40 to 0.50 mm2 of cells is exceeded at every lane
count, so the core is wider than its least width everywhere.

=====  ============  ====================  ====================  ======  ==========
Lanes  Cells um2     Core um               Die um                Aspect  Band um
=====  ============  ====================  ====================  ======  ==========
24     614,358       2,231.52 x 1,118.88   2,251.68 x 1,141.56   1.99    696
32     677,013       2,284.80 x 1,145.34   2,304.96 x 1,168.02   1.99    723
48     801,838       2,387.52 x 1,194.48   2,407.68 x 1,217.16   2.00    772
=====  ============  ====================  ====================  ======  ==========

The RTL at commit e108e72, which sets 24 lanes, measured 622,209 um2 and
gave a core of 2,238.24 x 1,122.66 um and a die of 2,258.40 x 1,145.34 um
(run record "Flow at the RTL's own 24 lanes"). The RTL frozen again at
commit 5f40510, after the second review, measures 643,914 um2 and gives a
core of 2,256.96 x 1,130.22 um and a die of 2,277.12 x 1,152.90 um (run
record "Flow after the second review"). The RTL frozen for release 2.0 at
commit 27b5e82 measures 682,394 um2 and keeps that outline, at 53.4%
utilization instead of 52% (run record "RTL freeze 2.0").

After placement repair the utilization reads 53.0% at 24 and 32 lanes and
53.2% at 48 lanes. Port buffers, the clock tree, hold repair in both modes
and routing bring it to 54.9% at 32 lanes (run record "Sign-off timing of the
routed design") and to 55.0% at the RTL's own 24 lanes. On the kept
outline, the RTL of commit 5f40510 reads 53.2% placed and 55.3% routed, and
that of commit 27b5e82 54.7% placed and 57.1% routed.

Checks
------

``make ci-place`` runs the flow through placement, then holds the result to
these rules, and fails on any miss:

* Every constraint query of each mode matches an object.
* No endpoint is unconstrained in every mode. A mode may leave an endpoint
  untimed where another mode times it, as sign-off allows.
* No clock, loop or generated-clock fault in either mode.
* Every macro is fixed, on the manufacturing grid, inside the core, and
  overlaps no other macro; the placement is legal.
* Every supply pin is on a supply net of its kind, each supply grid is
  connected, and each SRAM has grid vias on its Metal4 supply pins.
* scripts/check_floorplan.py: utilization within 3 points of 52%, aspect
  between 1.8 and 2.3, macro strips, orientation and pin sides, no cell inside
  a halo, port edges, supply pins on TopMetal1 alone, signal pins and wires on
  Metal1 to Metal5, no TopMetal2 in the grid, and eight chains traced from
  ``scan_in`` to ``scan_out``, each in one clock domain, with every scan flop
  on exactly one.
* The placed netlist is equal to the RTL (``make equiv``).

``make early`` writes the placed DEF and runs the early sign-off on it. Each
stage saves its database under build/ctr/ and reruns only when the content
hash of its inputs changes.
