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

The ``clk`` tree is designed from the floorplan and the gating hierarchy,
and flow/ctr/clock.tcl builds it. The script finds the test clock muxes,
the clock gates, the SRAM clock pins and the port registers by query from
the clock ports, so it names no instance but the cells that it adds.
Above the 15 first-level clock gates, ``clk`` reaches only a trunk of
placed buffers and the 10 synchronizer flops. Below each gate the tree
builder builds the tree, and a balance pass pads each branch and each
group of flops to one arrival. ``ring_clk`` keeps the tree builder's tree
from its mux, which stands at the ``ring_clk`` pin on the north edge.

.. image:: images/clock_tree.png
   :width: 100%

The picture (``make clock-picture``) shows the trunk's routed wires in
green, the first-level gates by unit, the synchronizers' legs in red and
the SRAMs hatched.

=================  ======================  ========================================================
Part               Cell                    Place and load
=================  ======================  ========================================================
Test clock mux     ``sg13g2_mux2_2``       At the ``clk`` pin on the west edge (y = 876.5 um),
                                           driving the spine buffer and the synchronizers' root
                                           buffer beside it
Spine              ``sg13g2_buf_8``        Beside the mux, driving the 1,175 um from the mux's row
                                           to the hub (at most 1,300 um a stage)
Hub                ``sg13g2_buf_8``        At the middle of the 15 first-level gates, about
                                           (1058, 729) um, driving the 5 taps
Taps               5 ``sg13g2_buf_8``      Each at the middle of up to 3 gates grouped by angle
                                           around the hub, outside the SRAMs' halos
First-level gates  15 ``sg13g2_slgcp_1``   Each at the middle of the pins that it drives, an SRAM's
                                           gate 22 um off the SRAM's pin edge
Synchronizer legs  ``sg13g2_buf_4``        A root buffer beside the mux, then one at each of the
                                           2 groups of synchronizer flops, padded to the flops'
                                           mean
Below the gates    ``sg13g2_buf_2/4/8``    Clusters of at most 8 sinks within 60 um, a buffer at
                                           least every 300 um, then the balance pads
=================  ======================  ========================================================

The trunk's nets run on Metal5 along the rows and Metal4 across them, with
a rule of twice the least width and twice the least spacing, and they are
kept from the repairs. The first-level gates are those of the units
(``u_corr``, ``u_loop``, ``u_track``, the tracker's SRAM logic, ``u_farrow``
and ``u_nco``), ``u_port_gate``, the ring node's 4 gates and the 4 gates of
the frame buffer SRAMs. A gate that moves out to its sinks takes the
wire to it above the gate, where it runs in idle, so each gate stands at
the middle of its loads and its enable path pays the distance instead.
``u_port_gate`` clocks registers at both edges of the block, so it stands
near the middle.

Trunk wire and buffers
~~~~~~~~~~~~~~~~~~~~~~

The trunk's figures are derived by scripts/clock_plan.py (``make
clock-plan``) from the slow corner's Liberty tables, the flow platform's
wire RC (setRC.tcl) and the kit's extraction rules. The wire resistance and
capacitance per layer come from setRC.tcl, because the flow's estimates use
them and they are fitted to routed designs. The extraction rules hold one
width only, so they serve for the spacing alone. In the dense band, between
routed layers above and below, doubling the spacing from 0.21 to 0.42 um
cuts each side's capacitance by about 32%. Doubling the width halves the
resistance. Each row below is a ``sg13g2_buf_8`` driving another over the
trunk rule, at the input slew that a chain of such stages settles to.

======  ==========  ==============  =============  ===========
Layer   R ohm/um    C fF/um         Least delay    Spacing at
        (rule)      (setRC)         ps/mm          0.1 ns slew
======  ==========  ==============  =============  ===========
Metal2  1.268       0.169           404            475 um
Metal3  0.772       0.183           361            475 um
Metal4  0.316       0.166           261            550 um
Metal5  0.342       0.086           166            1,025 um
======  ==========  ==============  =============  ===========

Metal4 and Metal5 are the top signal layers (TopMetal1 carries the supply
straps and TopMetal2 stays free for the chip), and they give the least
delay per mm, so the trunk takes Metal5 along the rows and Metal4 across
them. On that mix (0.329 ohm/um and 0.126 fF/um at the rule):

======  ========  ========  =====  ==========
L um    Load pF   Stage ns  ps/mm  Slew ns
======  ========  ========  =====  ==========
400     0.059     0.150     376    0.067
600     0.084     0.182     303    0.087
700     0.096     0.198     283    0.097
800     0.109     0.214     267    0.107
1,000   0.134     0.246     246    0.128
2,000   0.260     0.432     216    0.251
======  ========  ========  =====  ==========

The delay per mm falls until about 2,175 um, far beyond any useful stage,
so the slew sets the spacing. The trunk's slew never reaches a register,
since the first-level gates and the tree below them restore the edge, so
it is held to 0.2 ns at the slow corner, twice the tree's own leaves (the
tree builder aims at about 84 ps at the registers). That allows 1,600 um,
and the script places a trunk buffer at least every 1,300 um, so the
1,175 um from the mux to the hub take one stage. Against two stages of
587 um at the 0.1 ns slew of the leaves, the single stage saves a buffer's
delay and about 0.14 ns at the first-level gates. A ``sg13g2_buf_8`` has the
least delay per pF of the kit's clock buffers (0.61 ns/pF against 1.26 for
``sg13g2_buf_4``), and its 8 fF input is small beside a stage's wire.

The hub and the taps drive star nets that are longer than a spine stage,
about 1,930 um from the hub to its taps and up to 1,000 um from a tap to
its gates. Their slews reach 0.25 and 0.14 ns at the slow corner, over the
spine's limit. Against an input slew of 0.08 ns, that costs each tap about
0.07 ns and each gate about 0.02 ns. Every tap sees the same hub, so the
cost goes into the insertion and hardly into the skew.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The script times the trunk as placed, with the routed rule and the slow
corner's wire capacitance (12% over the nominal rules, as sign-off and the
views take it). Arrivals are nominal rise arrivals from an ideal edge at
the ``clk`` pin, as the integration guide gives them.

========================  =====  =======  ========  ========  =========
Stage                     Loads  Wire um  Load pF   Delay ns  Arrival ns
========================  =====  =======  ========  ========  =========
Mux at the pin            2      10       0.014     0.164     0.164
Spine buffer              1      1,175    0.134     0.223     0.388
Hub                       5      1,927    0.305     0.334     0.721
Taps (slowest)            3      1,007    0.157     0.295     1.016
========================  =====  =======  ========  ========  =========

The first-level gates' clock pins are predicted at 0.941 to 1.016 ns. The
synchronizers' root buffer beside the mux keeps their legs' wire off the
spine.

Below the gates, the depth follows from the sink counts of the largest
branches at the fanout limit of 8. A branch of n flops needs
``ceil(log8 n)`` buffer levels, and a lower gate stands in the path in
front of its own leaves. The level's wire comes from the area that its
sinks cover, at the core's 329 um2 per flop, with a buffer every 300 um on
the longest nets.

=========================  =====  ===========  ======  ===============
Branch                     Flops  Lower gates  Levels  Flop arrival ns
=========================  =====  ===========  ======  ===============
``u_corr``                 3,044  94           4       2.619
``u_loop``                 1,004  33           4       2.425
``u_track``                520    16           4       2.425
``u_track`` SRAM logic     250    4            3       2.004
=========================  =====  ===========  ======  ===============

``u_corr`` sets the insertion, and the balance brings every other branch
and group to it with cells below their gates, so the padding runs only
while its branch is enabled. The balance aims at the mean below which 90%
of the flops lie, which stands about 0.04 ns above the largest branch's
mean. A branch that the tree builder leaves later than that target by half a
pad or more has no pad to lose, and lifting every other branch to it would
raise the whole tree, so its buffers that drive other buffers or gates become
``sg13g2_buf_8`` before any pad goes in. ``u_track``'s registers span most of
the die's width, from its input side to the east ports, and its branch needs
this on some placements: on the layout of commit 7dbd615 it came 0.28 ns
late, and 0.16 ns late after the resizing. On release 2.4's layout no branch
is late. It runs at the clock tree stage and on the global routes, and once
more on the extracted routes with the slow corner's capacitance, as the
views take it. Routing leaves some groups up to 0.1 ns off the estimates,
either way, so that round also takes pads out of a branch or group that
ends later than the target by half a pad or more. Only the new pads move
in that round, and the router wires the nets that they cut. The predicted mean insertion at the flops is 2.66 ns at the slow
corner, against release 2.0's 4.425 ns. The spread is at most 0.22 ns,
which is the 0.10 ns that the tree builder allows within a group plus one
pad step of 0.12 ns between groups (a ``sg13g2_buf_4``). The release record compares
these predictions with the routed layout's arrivals. The figures of this section
come from release 2.1's layout. On release 2.2's layout ``make clock-plan``
gives a spine of 1,144 um, first-level gate pins at 0.941 to 1.038 ns and a
predicted mean of 2.676 ns, and the synchronizers' legs carry 2 and 8
flops; the routed mean is 2.786 ns (run record "Release run 2.2").

Arrival targets
~~~~~~~~~~~~~~~

==========================  ===================  ==============================================
Sinks                       Target               Reason
==========================  ===================  ==============================================
Flops behind gates          The mean             Balanced by groups, then by branches
Port registers              The mean             Port budgets count from the mean arrival
Synchronizers               The mean             They launch the reset's recovery paths and
                                                 the ring crossings into flops at the mean
SRAM clock pins             0.6 ns ahead         Read paths into the capture registers bind
==========================  ===================  ==============================================

The port registers sit behind ``u_port_gate`` and the unit gates, and they
are balanced with the other flops, so their skew stays well within the
sign-off port-skew window of 300 ps. The constraints count the port
budgets from the mean arrival, so a port register at the mean sees the
budget that the chip was given. The synchronizers' legs are padded to the
same mean, since a lead or a lag would take time from the recovery or the
removal check of every flop that the reset reaches.

Each SRAM clock pin goes 0.6 ns ahead of the target. The SRAM's read data
reaches the capture registers after a long clock-to-output delay, so these
paths bind, and an early SRAM clock gives them 0.6 ns. The address and
data paths into the SRAMs have about 5 ns to spare and pay that 0.6 ns.
Hold on the read paths is safe, because the SRAM's clock-to-output is
2.35 ns even at the fast corner. The predicted SRAM clock pin arrival is
2.06 ns at the slow corner.

Shift mode
~~~~~~~~~~

In shift mode ``scan_clk`` drives both trees through the test clock muxes,
so their insertion must match, or every path between the domains and every
scan link between them sees the difference as skew. The clock script
measures both trees' mean insertion in shift mode at the slow corner and
puts delay on the ``scan_clk`` leg into the mux of whichever tree is ahead
(``sg13g2_buf_1``, or ``sg13g2_dlygate4sd3_1`` for gaps over 0.9 ns), until
the gap is within 45 ps. Delay on that leg acts in shift mode only and
leaves the functional insertion alone, and it works on either sign of the
gap. The script stops with an error when the gap stays over 60 ps either
way. The match runs at the clock tree stage, again on the global routes
and once more on the extracted routes, where each leg cell is measured
before the next goes in and a cell that leaves the gap wider is taken out.

Hold repair
~~~~~~~~~~~

Hold is repaired in both modes at the slow and fast corners with delay
cells alone. The buffers and the shortest delay cell
(``sg13g2_dlygate4sd1_1``) are barred while the repair runs, so a hold miss
takes one ``sg13g2_dlygate4sd2_1`` (about 0.30 ns at the slow corner) or
``sg13g2_dlygate4sd3_1`` (about 0.58 ns), and any two ``sd2`` cells that the
repair strings in a row become one ``sd3`` cell. The repair still puts in a
few ``sg13g2_buf_1`` cells, and two of them in a row become one ``sd2``
cell. The repair runs at the
clock tree stage with a margin of 0.1 ns, on estimated wires. Release
2.0's 0.1 ns margin left +0.081 ns at sign-off, so it is the least that
kept hold positive from estimates. The balance's last round moves clock
arrivals after routing, so hold is repaired once more on the extracted
routes, with a margin of 0.05 ns, since only the fast corner's capacitance
scale of 0.88 lies between those wires and sign-off's. The new tree's
smaller spread and shorter path below the point where launch and capture
part are what cut the number of hold cells, not a smaller margin.

Trunk power
~~~~~~~~~~~

In idle the clock gates are closed, so the tree above them is most of the
block's power, and it runs in every state. The script counts the switched
capacitance of every net above the gates (wire at the nominal rules and
pins) and the cells' internal energy from the typical Liberty, at 1.2 V,
120 MHz and an activity of 1, as ``P = C V^2 f`` plus the cells' energy.

===================  =====  ===========  =======  ========  ========
Part                 Cells  Switched pF  Nets mW  Cells mW  Total mW
===================  =====  ===========  =======  ========  ========
Mux                  1      0.014        0.002    0.003     0.005
Spine                1      0.121        0.021    0.009     0.030
Hub                  1      0.277        0.048    0.009     0.057
Taps                 5      0.508        0.088    0.045     0.132
Synchronizer legs    13     0.200        0.035    0.060     0.095
Above the gates      21     1.119        0.193    0.126     0.320
===================  =====  ===========  =======  ========  ========

The gates' own clock pins draw their internal power in the clock gates'
part of the power report, not here. The idle target follows from release
2.0's power-state figures (idle 1.297 mW, the tree above the gates
0.933 mW, full load 9.650 mW). If the tree above the gates saves dT and
the tree below them saves dB at full load, idle stays within 10% of full
load when::

    1.297 - dT <= 0.1 x (9.650 - dT - dB)
    dT >= 0.369 + 0.111 dB   (mW)

With dB = 0 the tree above the gates may draw at most 0.564 mW. The
predicted 0.320 mW saves 0.613 mW, which meets the target for any saving
below the gates up to 2.2 mW.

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
