Badlands-CTR integration
========================

Badlands-CTR is a flat hard macro of 2,277.12 x 1,152.90 um on IHP SG13G2.
Samples from the decimation filter enter on its west edge, symbols for the
equalizer leave on its east edge, and the configuration ring runs along its
north edge. The block is clocked by ``clk`` at 120 MHz and by ``ring_clk`` at
20 MHz, and it takes one supply pair, ``VDD`` and ``VSS``, on TopMetal1.
The ports and registers themselves are specified in the interface
description.

Release 2.4
-----------

Release 2.4 mends the timing's walk through missed headers and is laid out
again by the same flow on the same floorplan. Once the timing lies within a
quarter sample, a missed header leaves the interval step at the timing
loop's integrated rate, so the frames sent after a fade keep their symbols
within the plan's residual limit, and the fourth missed header in a row
holds frames back until the timing has settled again (interface
description, "Symbol timing at the east port"). Acquisition, restarts and
the first sent frame are as in release 2.3. The ports, the ring frame
format and the register map do not change.

The flow's clock balance now resizes the buffers of a branch that the tree
builder leaves late, and ``smp_valid`` takes ``sg13g2_dlygate4sd1_1`` as its
port buffer (floorplan guide, "Clock trees"). The abstract's outline, pins,
pin order, layers and obstructions are release 2.3's, and the LEF differs
only in the antenna figures of 136 of its 173 pins, whose largest
``ANTENNAMAXAREACAR`` falls from 125.4 to 60.6 (``scripts/compare_lef.py``).
The mean arrivals at
the registers are longer than release 2.3's, ``clk``'s by 0.025 to 0.069 ns
and ``ring_clk``'s by 0.059 to 0.159 ns:

=======  ======================  ======================
Corner   ``clk``, 2.3 / 2.4      ``ring_clk``, 2.3 / 2.4
=======  ======================  ======================
Slow     2.764 / 2.833 ns        1.358 / 1.517 ns
Typical  1.696 / 1.737 ns        0.842 / 0.939 ns
Fast     1.097 / 1.122 ns        0.556 / 0.615 ns
=======  ======================  ======================

Balance your trees to release 2.4's means before you take its models. With
release 2.3's balance kept, at the fast corner, the west inputs keep only
0.18 ns of hold margin and the north inputs 0.07 ns, against 0.21 and
0.13 ns with release 2.4's (see "Port budgets").

=========================================  ===============  ===============
Figure, slow corner unless named           Release 2.3      Release 2.4
=========================================  ===============  ===============
``clk`` at the flops ns                    2.690 to 2.837   2.744 to 2.940
Models' ``clk`` minimum period ns          7.403            7.274
Views' setup / hold slack, func ns         +0.930 / +0.297  +1.059 / +0.312
West inputs setup / hold ns                0.316 / 2.134    0.796 / 2.239
East outputs clock to output max / min ns  4.813 / 3.356    4.907 / 3.443
Fast corner, balanced to the mean: west    0.22 / 0.25      0.21 / 0.25
hold margin / east outputs after the
edge ns
Hold cells                                 1,037            934
=========================================  ===============  ===============

Release 2.4's figures come from the layout of ``make signoff`` on a fresh
clone of the release commit (run record "Release run 2.4"), and release
2.3's from the release 2.3 section.

Release 2.3
-----------

Release 2.3 mends the send rule of release 2.2's RTL and is laid out again
by the same flow on the same floorplan. A frame now leaves the east port only
once ten found headers lie within a quarter sample of their frame starts,
with none beyond it in between, and a found header beyond it, after a fade
for example, holds frames back until ten more lie within it (interface
description, "Symbol timing at the east port"). Every sent body symbol then
lies within the plan's residual limit of 0.25 sample of its instant. The
first frame leaves later than in release 2.2: 9 to 45 tracked frames after
the first in the model's acquisition box, against 3 to 35, and ten frames
after a restart into tracking on the header, against four. Change
``TIMING_GAINS`` with a restart. The ports, the ring frame format and the
register map do not change.

The abstract's outline, pins, pin order, layers and obstructions are
release 2.2's, and the LEF differs only in the antenna figures of 136 of its 173 pins,
whose largest ``ANTENNAMAXAREACAR`` rises from 65.2 to 125.4
(``scripts/compare_lef.py``).
The mean ``clk`` arrival at the registers is 0.007 to 0.022 ns shorter:

=======  ===========  ===========
Corner   Release 2.2  Release 2.3
=======  ===========  ===========
Slow     2.786 ns     2.764 ns
Typical  1.709 ns     1.696 ns
Fast     1.104 ns     1.097 ns
=======  ===========  ===========

A chip balanced to release 2.2's mean can take release 2.3's models as
they are. With that balance, at the fast corner, the west inputs keep
0.23 ns of hold margin and the east outputs change 0.24 ns after your
registers' edge, against 0.22 and 0.25 ns with your tree balanced to
release 2.3's own mean (see "Port budgets").

=========================================  ===============  ===============
Figure, slow corner unless named           Release 2.2      Release 2.3
=========================================  ===============  ===============
``clk`` at the flops ns                    2.699 to 2.877   2.690 to 2.837
Models' ``clk`` minimum period ns          7.334            7.403
Views' setup / hold slack, func ns         +0.999 / +0.313  +0.930 / +0.297
West inputs setup / hold ns                0.937 / 2.096    0.316 / 2.134
East outputs clock to output max / min ns  4.108 / 3.406    4.813 / 3.356
Fast corner, balanced to the mean: west    0.24 / 0.26      0.22 / 0.25
hold margin / east outputs after the
edge ns
Hold cells                                 922              1,037
=========================================  ===============  ===============

The east outputs' latest change grows by 0.7 ns at the slow corner and
stays within the output budget of 3.8 ns from the mean, which the
sign-off checks. Release 2.3's figures come from the layout of ``make
signoff`` on a fresh clone of the release commit (run record "Release run
2.3"), and release 2.2's from the release 2.2 section.

Release 2.2
-----------

Release 2.2 mends two faults of release 2.1's RTL and is laid out again by
release 2.1's flow on the same floorplan. A frame now leaves the east port
only once the symbol timing has settled, at the fourth found header in a row
within a quarter sample of its frame start (interface description, "Symbol
timing at the east port"). After an acquisition, a restart or a PN945
repeat move, the frames of the timing loop's pull-in are held back, so the
first frame leaves later than in release 2.1: 3 to 35 tracked frames after
the first in the model's acquisition box, against 2 to 22. A core reset of
any width, down to one ``clk`` cycle, now sets ``STATUS`` bit 3 and hop bit
4 in at least two ring responses after ``rst_n`` rises, and ``APPLY`` is
refused one ring cycle longer after a reset (interface description,
"Resets"). The ports, the ring frame format and the register map do not
change.

The abstract's outline, pins, pin order, layers and obstructions are
release 2.1's, and the LEF differs only in the antenna figures of 120 of its
173 pins. The mean ``clk`` arrival at the registers is 0.03 to 0.09 ns
shorter:

=======  ===========  ===========
Corner   Release 2.1  Release 2.2
=======  ===========  ===========
Slow     2.877 ns     2.786 ns
Typical  1.764 ns     1.709 ns
Fast     1.138 ns     1.104 ns
=======  ===========  ===========

A chip balanced to release 2.1's mean can take release 2.2's models as
they are. With that balance, at the fast corner, the west inputs keep
0.28 ns of hold margin and the east outputs change 0.22 ns after your
registers' edge, against 0.24 and 0.26 ns with your tree balanced to
release 2.2's own mean (see "Port budgets"). At the slow corner the
0.09 ns comes out of the west inputs' setup slack of 1.31 ns into
``u_port_gate``'s enable and out of the east outputs' 3 ns to spare on
their budget.

=========================================  ===============  ===============
Figure, slow corner unless named           Release 2.1      Release 2.2
=========================================  ===============  ===============
``clk`` at the flops ns                    2.790 to 2.989   2.699 to 2.877
Models' ``clk`` minimum period ns          7.495            7.334
Views' setup / hold slack, func ns         +0.838 / +0.319  +0.999 / +0.313
West inputs setup / hold ns                0.603 / 2.210    0.937 / 2.096
East outputs clock to output max / min ns  4.805 / 3.498    4.108 / 3.406
Fast corner, balanced to the mean: west    0.24 / 0.25      0.24 / 0.26
hold margin / east outputs after the
edge ns
Hold cells                                 1,047            922
=========================================  ===============  ===============

Release 2.2's figures come from the layout of ``make signoff`` on a fresh
clone of the release commit (run record "Release run 2.2"), and release
2.1's from the same targets run again on commit d030a8b, which reproduce
the figures that the release 2.1 section gives.

Release 2.1
-----------

Release 2.1 is release 2.0's design with a new ``clk`` tree. The RTL
(commit 27b5e82), the synthesized netlist, the outline, the pin places and
order, the SRAM places and halos, the supply grid and the constraints are
release 2.0's, so the ports, the ring frame format and the registers do not
change. The ``clk`` tree is now designed from the floorplan and the gating
hierarchy. A trunk of placed buffers on Metal4 and Metal5 carries ``clk``
from the test clock multiplexer at the pin to the 15 first-level clock
gates, the tree builder builds only below the gates, and a balance pass
brings each branch to one arrival (floorplan guide, "Clock trees"). The
hold repair behind it adds 1,047 cells, all but five of them delay cells
and none in buffer pairs, where release 2.0 added 2,200 with 592 in buffer
pairs. The flops now take ``clk`` 2.877 ns after the pin at the slow
corner, against 4.425 ns in release 2.0.

The abstract's outline, pins, pin order, layers and obstructions are those
of release 2.0. The LEF is release 2.0's file apart from the antenna
figures of 132 of its 173 pins, which follow the new routing inside the
block. The timing models do change, because their clock tree delays and
port arcs follow the tree, and the block's mean ``clk`` arrival at its
registers has moved:

=======  ===========  ===========
Corner   Release 2.0  Release 2.1
=======  ===========  ===========
Slow     4.425 ns     2.877 ns
Typical  2.717 ns     1.764 ns
Fast     1.783 ns     1.138 ns
=======  ===========  ===========

Release 2.1 is therefore not a drop-in replacement for release 2.0. Balance
your tree to the new mean arrival before you take the new models. The port
budgets count from the mean, and the east outputs now change earlier. With
release 2.0's balance kept, your registers take ``clk`` 1.783 ns after the
block's ``clk`` pin at the fast corner, while ``sym_*`` change as early as
1.388 ns after that pin, 0.395 ns before your registers' edge. In release
2.0 they changed 0.26 ns after it, so 0.66 ns of hold margin is lost, and
hold fails at your ``sym_*`` capture flops unless your wires from the pins
add that delay. At the typical and slow corners they change 0.572 and
0.927 ns before the edge. With your tree balanced to release 2.1's mean,
the east outputs change 0.25 ns after your edge and the west inputs keep
0.24 ns of hold margin at the fast corner, against 0.26 ns each in release
2.0 (see "Port budgets").

=========================================  ===============  ===============
Figure, slow corner unless named           Release 2.0      Release 2.1
=========================================  ===============  ===============
``clk`` at the flops ns                    4.283 to 4.503   2.790 to 2.989
Models' ``clk`` minimum period ns          7.516            7.495
Views' setup / hold slack, func ns         +0.818 / +0.234  +0.838 / +0.319
West inputs setup / hold ns                -0.731 / 3.785   0.603 / 2.210
East outputs clock to output max / min ns  6.320 / 5.119    4.805 / 3.498
Fast corner, balanced to the mean: west    0.26 / 0.26      0.24 / 0.25
hold margin / east outputs after the
edge ns
Standard cells, full load / tracking /     9.650 / 5.828 /  8.813 / 5.088 /
idle, typical mW                           1.297            0.814
Idle / tracking over full load             13.4% / 60.4%    9.2% / 57.7%
Tree above the gates in idle mW            0.933            0.437
Sign-off setup / hold slack ns             +0.914 / +0.081  +0.930 / +0.081
``clk`` port skew, sign-off ns             0.058            0.048
Static IR drop, sign-off                   0.036%           0.075%
Power on the workload, sign-off mW         5.951            5.211
=========================================  ===============  ===============

Release 2.1's figures come from the layout of the flow of commit 5027368
in the main build (run record "Release 2.1 clock tree"): the views, ``make
clock-arrivals``, ``make hold-cells``, ``make power-states`` and ``make
fill-timing`` on that layout. The release commit builds the same layout,
and the sign-off command's figures of release 2.1 (setup and hold slack,
port skew, static drop and power on the workload) come from ``make
signoff`` on a fresh clone of it, run record "Release run 2.1". Release 2.0's figures
come from the run that the next section names. The supply and density
sections below give release 2.0's figures.

Release 2.0
-----------

Release 2.0 acquires over the whole carrier and sample clock offset range of
the design plan ("Acquisition range"), where release 1.2 acquired only while
one of the two offsets was small. Its RTL, frozen at commit 27b5e82, was
laid out again by the whole flow on release 1.2's outline, pin places and
order, SRAM places and supply grid (run record "RTL freeze 2.0"). The
abstract therefore keeps release 1.2's outline, pins and blockages, and the
LEF is the same file apart from the pins' antenna figures, which follow the
new routing inside the block (run record "Abstract of release 2.0"). The
ports and the ring frame format do not change. What the host and the
equalizer see changes as follows (register guide):

* ``timing_kp`` 31 and ``timing_ki`` 3 are now the reset values, so the host
  no longer needs to load them after reset.
* The first frames of a tracking run are held back until both carrier
  estimates have run. The first frame sent east is the one after the second
  estimate's frame, and in PN945 no frame before the repeat check is sent.
  ``STATUS`` bit 5 (estimate run) is set before the first frame of a run
  leaves, and bit 6 is set during the PN945 repeat check frame. A sent frame
  still leaves one frame plus 32 symbols after its interpolation.
* ``ID`` reads revision 2 (0x43545202).

Release 2.0's figures compare with release 1.2's as the table shows.
Release 1.2's come from its whole sign-off run, its views and ``make
fill-timing`` on its GDS (run record "Release run 1.2"). Release 2.0's come
from ``make signoff`` on the layout of commit a5e41c4 (run record "RTL
freeze 2.0"): the sign-off command's whole run on ``signoff/ctr.toml``, the
views, ``make power-states`` and ``make fill-timing`` on that layout. The
release commit builds the same layout, and its release run repeats this one
(run record "Release run 2.0").

=========================================  ===============  ===============
Figure, slow corner unless named           Release 1.2      Release 2.0
=========================================  ===============  ===============
Sign-off setup / hold slack ns             +0.868 / +0.088  +0.914 / +0.081
Views' setup slack, func, without /        +0.824 / +0.655  +0.818 / +0.674
with the fill's estimate ns
``clk`` port skew, sign-off ns             0.090            0.058
West inputs setup / hold ns                -0.509 / 3.706   -0.731 / 3.785
East outputs clock to output max / min ns  6.271 / 4.955    6.320 / 5.119
Power on the workload, sign-off mW         5.976            5.951
Idle / tracking over full load             13.7% / 62.2%    13.4% / 60.4%
Flops behind a clock gate                  98.1%            98.2%
=========================================  ===============  ===============

Release 1.2's worst setup paths were the ECO's new paths from ``in_valid``
into the interval accumulator. In release 2.0 these are placed and routed
with the rest of the logic, and the worst setup path is the correlator's
squarer (``u_corr.u_power.u_squarer``, +0.914 ns). Hold is set at the fast
corner by the correlation power's write data into its SRAM (+0.081 ns).
The new ``clk`` tree arrives later than release 1.1's, which release 1.2
kept (a mean of 4.425 ns at the slow corner against 4.294 ns in release
1.1's views), and this moves the west inputs' setup and hold and the east
outputs' clock to output by up to 0.22 ns. With the fill's estimate the
squarer's path loses 0.144 ns, since 31 of its 33 nets run beside or under
fill, where release 1.2's worst path lost 0.169 ns.

In that run every check of the sign-off command passed but the record
check, whose recorded figures were an earlier layout's (35,455 synthesized
cells against 33,458 recorded, for example), so its last line read
``SIGNOFF FAIL`` and ``make signoff`` failed on it. The record now holds
this run's figures. The scan shift, four-state, power state, long test,
density and fill timing checks passed on the same layout. The hand-off set of release 2.0 was not built in that run,
and its manifest has not been compared with release 1.2's.

Outline and pins
----------------

The abstract's outline is the block's die, with its origin at the south-west
corner. The pin edges below hold with the block placed unrotated (R0), north
up. Every signal pin is a 0.20 x 0.72 um rectangle on the block's edge, and
the abstract gives each pin its antenna areas. The pins, outline and
blockages are those of release 1.2's abstract, and so of release 1.1's
(run records "Views of the closure layout" and "Abstract of release
2.0"). Release 2.1's abstract compares equal to release 2.0's in all of
these, as ``scripts/compare_lef.py`` reads the two files.

=====  ==========================================  ==========  =============================
Edge   Ports                                       Layer       Span along the edge
=====  ==========================================  ==========  =============================
West   ``clk``, ``rst_n``, ``smp_*`` (27 pins)     Metal3      y = 664.76 to 912.76 um
East   ``sym_*`` (25 pins)                         Metal3      y = 570.68 to 822.88 um
North  ``ring_*`` (100 pins)                       Metal2      x = 363.26 to 574.66 um
South  ``scan_*``, ``test_mode`` (19 pins)         Metal2      x = 448.70 to 484.42 um
=====  ==========================================  ==========  =============================

Metal1 to Metal5 and TopMetal1 are blocked over the whole outline, so you
can route across the block on TopMetal2 alone. The block draws nothing on
TopMetal2.

The antenna figures follow the routing inside the block, so they change
with each layout. The kit's limit on the cumulative area ratio is 200. In
release 2.0 the largest ratio is on ``test_mode``, which there reaches
every clock multiplexer without a buffer inside the block. It is 136.1 on
Metal2, and it was 133.2 on Metal2 in release 1.2. An earlier layout of
the release 2.0 RTL, before its freeze, had 172.2 on Metal5 there (run
record "Flow of the release 2.0 RTL on the kept floorplan"). In release
2.1 ``test_mode`` has 34.7 on Metal2, and the largest ratio is 57.4 on
Metal3 at ``smp_q[2]``. Check your wires, the one to ``test_mode`` above
all, with the figures of the abstract that you receive, and put a diode
near the pin if your wire takes the ratio over the limit.

Supply
------

``VDD`` has 22 straps and ``VSS`` 23 on TopMetal1, 4 um wide, running
south to north from about 11 um above the block's south edge to about 11 um
below its north edge. The nets alternate every 50.4 um:

====  ====================================  ========
Net   Strap centres                         Pitch
====  ====================================  ========
VSS   x = 35.28 + n x 100.8 um, n = 0..22   100.8 um
VDD   x = 85.68 + n x 100.8 um, n = 0..21   100.8 um
====  ====================================  ========

Run your TopMetal2 straps east to west across the block and connect them to
every TopMetal1 strap of their net with TopVia2 at the crossings. In
OpenROAD's grid generator this is a macro grid on the block's master with
an ``add_pdn_connect`` between TopMetal1 and TopMetal2 and no stripes of its
own. The SRAMs' array supply is tied to ``VDD`` inside the block, so there is
no second supply to bring in. The static drop limit of 3% per rail is shared
between your grid and the block's, because the drops add. With ideal
supplies at its own TopMetal1 pins and the workload's activity at the
typical corner, the block's own static drop is 0.036% on VDD (0.43 mV) and
0.020% on VSS (0.25 mV), which leaves nearly all of the 3% to your grid
(``make signoff`` on the layout of run record "RTL freeze 2.0").

Fill and density
----------------

The block's GDS carries its own fill below TopMetal2, in the block's top
cell as instances of masters named under the block's name. Metal1 to
Metal5 carry the project's own fill, rectangles of 1 to 5 um that follow
each layer's routing direction, 0.42 um apart. It keeps 0.42 um from the
wires of Metal1 and Metal2, 0.8 um on Metal3 and 1.2 um on Metal4 and
Metal5, and 2 um from the clock nets' wires, with 1 um of clearance on the
layers above and below them. Activ carries the project's own fill too,
rectangles of 1 to 5 um outside every cell's outline at the kit's spaces,
and no GatPoly fill. The kit's filler draws TopMetal1 (masters
``ctr_top_*_FILL_CELL``). No fill lies in the SRAMs, and all fill stays
2 um inside the die edge. TopMetal2 carries nothing, so the straps
and fill over the block on TopMetal2 are yours. The fill is in the GDS
alone, and the abstract, netlists and parasitics do not show it.

Keep your own filler out of the block below TopMetal2, for example with the
kit's nofill layers (datatype 23 of Activ, GatPoly, Metal1 to Metal5 and
TopMetal1) over its outline. Activ or GatPoly fill over the block's cells
would break its sign-off, and fill added to the block's metal layers would
add coupling that its timing does not allow for.

The kit's density deck gives the filled block these figures over its die of
2,625,291.65 um2, in ten windows of 800 x 800 um inside it, as ``make
density`` reports them (``make signoff`` on the layout of run record "RTL
freeze 2.0"):

==========  =======  ===============  ==========  =======================
Layer       Global   Windows          Global      Short of the global
                                      minimum     minimum
==========  =======  ===============  ==========  =======================
Activ       36.12%   35.54 to 36.99%  35%         --
GatPoly     23.15%   --               15%         --
Metal1      38.09%   31.59 to 40.50%  35%         --
Metal2      36.15%   26.57 to 37.36%  35%         --
Metal3      36.91%   26.28 to 37.88%  35%         --
Metal4      38.80%   27.58 to 39.51%  35%         --
Metal5      38.18%   29.82 to 43.40%  35%         --
TopMetal1   29.12%   --               25%         --
TopMetal2   0        --               25%         656,323 um2
==========  =======  ===============  ==========  =======================

The block meets every window rule, every maximum and every global minimum
but TopMetal2's, which it leaves to your chip. TopMetal2 is yours and stays
empty, and the rule holds over the whole chip, so the rest of your chip
must carry the area in the last column beyond its own share. ``make
density`` judges the block's GDS by the deck and passes with that rule
left to the chip (verification guide, "Density check").

The sign-off slack of the block and the port figures below do not include
the fill's capacitance. Measured from where the fill lies beside, over and
under each net and taken as grounded metal, the fill adds 6.2% to the
wires' capacitance. ``make fill-timing`` gives the estimate (run record
"Own metal and Activ fill" describes the method), here on release 2.0's
GDS (``make signoff`` on the layout of run record "RTL freeze 2.0"):

=======  ======  ===============  ===============  ===============  ===============
Corner   Mode    Setup without    Setup with       Hold without     Hold with
                 fill ns          fill ns          fill ns          fill ns
=======  ======  ===============  ===============  ===============  ===============
Slow     func    +0.818           +0.674           +0.234           +0.249
Slow     shift   +27.646          +27.356          +0.260           +0.288
Typical  func    +2.511           +2.457           +0.146           +0.154
Typical  shift   +28.526          +28.359          +0.141           +0.165
Fast     func    +3.301           +3.270           +0.080           +0.096
Fast     shift   +28.998          +28.930          +0.074           +0.096
=======  ======  ===============  ===============  ===============  ===============

These are the hand-off views' figures in OpenSTA, without the fill and with
the estimate added. The ``clk`` tree arrives at the flops 4.320 to 4.569 ns
after the pin at the slow corner with the fill, against 4.283 to 4.503 ns,
so its skew there grows from 0.220 to 0.250 ns. The port registers' clock
arrives at most 0.104 ns from the flops' mean with the fill, against
0.102 ns without, within the specification's 300 ps. This figure is taken
without on-chip variation over the 59 registers at the ``clk`` ports, while
the sign-off command's own port skew, over its 50 port registers, is
0.058 ns. The ports' figures at the slow corner move as follows, and by
less at the other corners:

=========================================  ==========  ==========
Figure at the slow corner                  Without     With fill
=========================================  ==========  ==========
West inputs setup / hold ns                -0.731 /    -0.675 /
                                           3.785       3.825
North inputs setup / hold ns               -0.555 /    -0.526 /
                                           1.527       1.513
East outputs clock to output max / min ns  6.319 /     6.595 /
                                           5.118       5.247
North outputs clock to output max / min    2.875 /     2.906 /
ns                                         2.312       2.322
=========================================  ==========  ==========

The east outputs move most, because the two long nets between the
``sym_valid`` register and its output buffer take 39.5 fF of the fill's
capacitance (20.2 and 19.3 fF).

Clocks
------

=============  ==========  ==========  ==================================================
Clock          Period      Source      Relation
=============  ==========  ==========  ==================================================
``clk``        8.333 ns    West pin    Core clock
``ring_clk``   50.0 ns     North pin   Asynchronous to ``clk``
``scan_clk``   40.0 ns     South pin   Scan shift only; ``test_mode`` high selects it
                                       for both of the block's clock roots
=============  ==========  ==========  ==================================================

No path between ``clk`` and ``ring_clk`` needs timing at the chip, since
the block makes its crossings under handshakes of its own. In functional
mode, hold ``test_mode``, ``scan_en`` and ``scan_in`` low.

Each clock pin feeds a tree inside the block, and the timing models give its
insertion delay as clock tree delays. The port budgets count from the mean
arrival of each clock at the block's registers, so your tree must reach the
block's clock pin that much earlier than your own registers. The figures
below are the models' clock tree delays at zero input slew and the mean
arrivals at the block's flops, all without on-chip variation. Release
2.0's come from ``make views`` in ``make signoff`` on the layout of run
record "RTL freeze 2.0", its means from the sessions that wrote the models.
Release 2.1's come from ``make views`` in ``make signoff`` on the layout of
commit 5027368 (run record "Release 2.1 clock tree"), and release 2.2's from
``make views`` in ``make signoff`` on a fresh clone of its release commit
(run record "Release run 2.2"), and release 2.3's and 2.4's in the same way
(run records "Release run 2.3" and "Release run 2.4"), their means from
``make clock-arrivals`` on those views.

=======  =======  ==================  ==============  ==================  ==============
Corner   Release  ``clk`` tree ns     ``clk`` mean    ``ring_clk`` tree   ``ring_clk``
                                      ns              ns                  mean ns
=======  =======  ==================  ==============  ==================  ==============
Slow     2.0      4.112 to 4.503      4.425           1.901 to 1.965      1.927
Slow     2.1      2.240 to 2.989      2.877           1.330 to 1.403      1.358
Typical  2.0      2.507 to 2.764      2.717           1.179 to 1.220      1.195
Typical  2.1      1.382 to 1.823      1.764           0.820 to 0.873      0.843
Fast     2.0      1.637 to 1.817      1.783           0.785 to 0.815      0.796
Fast     2.1      0.905 to 1.203      1.138           0.541 to 0.579      0.557
Slow     2.2      2.144 to 2.877      2.786           1.411 to 1.463      1.438
Typical  2.2      1.317 to 1.764      1.709           0.875 to 0.912      0.894
Fast     2.2      0.861 to 1.181      1.104           0.578 to 0.609      0.594
Slow     2.3      2.161 to 2.837      2.764           1.335 to 1.399      1.358
Typical  2.3      1.323 to 1.753      1.696           0.827 to 0.868      0.842
Fast     2.3      0.860 to 1.158      1.097           0.544 to 0.575      0.556
Slow     2.4      2.162 to 2.940      2.833           1.482 to 1.550      1.517
Typical  2.4      1.329 to 1.812      1.737           0.919 to 0.957      0.939
Fast     2.4      0.863 to 1.186      1.122           0.603 to 0.628      0.615
=======  =======  ==================  ==============  ==================  ==============

The models give ``clk`` a minimum period of 7.516 ns at the slow corner in
release 2.0, 7.495 ns in release 2.1, 7.334 ns in release 2.2, 7.403 ns
in release 2.3 and 7.274 ns in release 2.4, against 8.333 ns.

The skew below is the spread of each clock's nominal arrivals at the
block's sinks from an ideal edge at the clock pin, on the written netlist
and each corner's SPEF, one corner in each session, without on-chip
variation and without the fill. Release 2.0's come from ``make
fill-timing`` in ``make signoff`` on the layout of run record "RTL freeze
2.0", and the arrival script of ``make clock-arrivals`` gives them again
within 2 ps (run record "Release 2.0's clock trees"). Release 2.1's to
2.4's come from ``make clock-arrivals`` on the views of the same runs as
the table above.

=======  =======  =========================  ================  =========================
Corner   Release  ``clk`` at flops ns        ``clk`` at SRAM   ``ring_clk`` at flops ns
                                             clock pins ns
=======  =======  =========================  ================  =========================
Slow     2.0      4.283 to 4.503, skew 0.22  4.112 to 4.316    1.901 to 1.965, skew 0.06
Slow     2.1      2.790 to 2.989, skew 0.20  2.240 to 2.711    1.330 to 1.403, skew 0.07
Typical  2.0      2.622 to 2.765, skew 0.14  2.507 to 2.648    1.181 to 1.222, skew 0.04
Typical  2.1      1.708 to 1.823, skew 0.12  1.382 to 1.653    0.820 to 0.873, skew 0.05
Fast     2.0      1.717 to 1.817, skew 0.10  1.636 to 1.735    0.785 to 0.815, skew 0.03
Fast     2.1      1.084 to 1.203, skew 0.12  0.905 to 1.055    0.541 to 0.579, skew 0.04
Slow     2.2      2.699 to 2.877, skew 0.18  2.144 to 2.593    1.411 to 1.463, skew 0.05
Typical  2.2      1.650 to 1.764, skew 0.11  1.317 to 1.587    0.875 to 0.912, skew 0.04
Fast     2.2      1.065 to 1.181, skew 0.12  0.861 to 1.021    0.578 to 0.609, skew 0.03
Slow     2.3      2.690 to 2.837, skew 0.15  2.161 to 2.551    1.335 to 1.399, skew 0.07
Typical  2.3      1.653 to 1.753, skew 0.10  1.323 to 1.563    0.827 to 0.868, skew 0.04
Fast     2.3      1.058 to 1.158, skew 0.10  0.860 to 1.008    0.544 to 0.575, skew 0.03
Slow     2.4      2.744 to 2.940, skew 0.20  2.162 to 2.612    1.482 to 1.550, skew 0.07
Typical  2.4      1.681 to 1.812, skew 0.13  1.328 to 1.597    0.919 to 0.957, skew 0.04
Fast     2.4      1.082 to 1.186, skew 0.10  0.863 to 1.025    0.603 to 0.628, skew 0.03
=======  =======  =========================  ================  =========================

The five SRAMs take ``clk`` ahead of the flops, and the earliest of them
sets the low end of the models' ``clk`` tree delay. In release 2.1 the
four frame buffer SRAMs' clock pins are set 0.6 ns ahead of the flops'
mean at the slow corner, because their read paths into the capture
registers bind (floorplan guide, "Clock trees"). They take ``clk`` at
2.240 to 2.350 ns there, 0.53 to 0.64 ns ahead of the mean of 2.877 ns.
The correlation power's SRAM is clocked in the correlator's branch below
its unit gate and takes it at 2.711 ns, 0.17 ns ahead. In release 2.2 the
frame buffer SRAMs take ``clk`` at 2.144 to 2.210 ns, 0.58 to 0.64 ns ahead
of the mean of 2.786 ns, and the correlation power's SRAM at 2.593 ns,
0.19 ns ahead.

Over the flops and SRAMs together, the ``clk`` skew is 0.39 ns at the slow
corner, 0.26 ns at the typical and 0.18 ns at the fast corner in release
2.0, 0.75, 0.44 and 0.30 ns in release 2.1, and 0.73, 0.45 and 0.32 ns in
release 2.2, where most of it is the SRAMs' lead. The block's own timing, with its 5% on-chip variation, and
the port figures below already include this skew.

Port budgets
------------

The specification sets these budgets. Every delay counts from the mean
arrival of the clock at the block's registers, and every minimum delay is 0.

========================================  ==========  ================  =================
Ports                                     Clock       Input delay max   Output delay max
========================================  ==========  ================  =================
``smp_valid``, ``smp_i``, ``smp_q``       ``clk``     3.3 ns
``sym_*``                                 ``clk``                       3.8 ns
``ring_in_*``, ``ring_out_*``             ring_clk    20.0 ns           20.0 ns
``scan_in``, ``scan_out`` (shift mode)    scan_clk    10.0 ns           10.0 ns
========================================  ==========  ================  =================

Seen from the clock pins, with the block's insertion included and the
block's own uncertainty of 250 ps for setup and 50 ps for hold, the ports
need the following. Each figure is the worst over the edge's ports (west
``smp_valid``, ``smp_i`` and ``smp_q``, east ``sym_*``, north ``ring_*``) in
the flat timing, which the Liberty models reproduce within 11 ps in release
2.0 and within 5 ps in releases 2.1 to 2.4, as ``make views`` checks
them. Release 2.0's come from ``make signoff`` on the layout of run record
"RTL freeze 2.0", release 2.1's from the views of ``make signoff`` on the
layout of commit 5027368 (run record "Release 2.1 clock tree"), and release
2.2's to 2.4's from the views of ``make signoff`` on a fresh clone of each
release commit (run records "Release run 2.2", "Release run 2.3" and
"Release run 2.4"). A
negative setup time
lets data arrive after the edge at the pin.

=======  =======  ================  ================  ==================  ==================
Corner   Release  West inputs       North inputs      East outputs        North outputs
                  setup / hold ns   setup / hold ns   clock to output     clock to output
                                                      max / min ns        max / min ns
=======  =======  ================  ================  ==================  ==================
Slow     2.0      -0.731 / 3.785    -0.555 / 1.528    6.320 / 5.119       2.875 / 2.313
Slow     2.1      0.603 / 2.210     -0.067 / 0.961    4.805 / 3.498       2.266 / 1.767
Typical  2.0      -0.352 / 2.320    -0.250 / 0.965    3.817 / 3.132       1.759 / 1.431
Typical  2.1      0.442 / 1.369     0.054 / 0.614     2.906 / 2.145       1.382 / 1.097
Fast     2.0      -0.152 / 1.523    -0.095 / 0.660    2.440 / 2.043       1.151 / 0.954
Fast     2.1      0.363 / 0.903     0.112 / 0.421     1.845 / 1.388       0.899 / 0.729
Slow     2.2      0.937 / 2.096     -0.381 / 1.060    4.108 / 3.406       2.212 / 1.854
Typical  2.2      0.649 / 1.301     -0.145 / 0.675    2.523 / 2.092       1.366 / 1.151
Fast     2.2      0.501 / 0.863     -0.024 / 0.463    1.649 / 1.361       0.899 / 0.765
Slow     2.3      0.316 / 2.134     -0.294 / 0.976    4.813 / 3.356       2.134 / 1.769
Typical  2.3      0.296 / 1.316     -0.090 / 0.622    2.905 / 2.065       1.315 / 1.097
Fast     2.3      0.281 / 0.873     0.014 / 0.425     1.839 / 1.347       0.861 / 0.727
Slow     2.4      0.796 / 2.239     -0.220 / 1.143    4.907 / 3.443       2.304 / 1.915
Typical  2.4      0.566 / 1.381     -0.039 / 0.725    2.963 / 2.115       1.419 / 1.187
Fast     2.4      0.448 / 0.913     0.055 / 0.486     1.883 / 1.374       0.925 / 0.784
=======  =======  ================  ================  ==================  ==================

With your tree balanced to the mean arrivals of the Clocks section, hold at
the fast corner is met for data that changes right at your registers' edge,
with 0.21 ns to spare at the west inputs and 0.13 ns at the north inputs in
release 2.4 (0.22 and 0.13 ns in release 2.3, 0.24 and 0.13 ns in release
2.2, 0.24 and 0.14 ns in release 2.1, 0.26 and 0.14 ns in release 2.0). The
outputs change at least 0.25 ns (east) and 0.17 ns (north) after that edge
(0.25 and 0.17 ns in release 2.3, 0.26 and 0.17 ns in release 2.2, 0.25 and
0.17 ns in release 2.1, 0.26 and 0.16 ns in release 2.0). Each margin is the
mean arrival less the hold time at the pin, or the least clock to output
less the mean. For release 2.4's west inputs that is 1.122 less 0.913 ns,
and for its east outputs 1.374 less 1.122 ns. The buffers of the west data inputs and the east outputs are
delay cells (``sg13g2_dlygate4sd3_1`` at ``smp_i`` and ``smp_q``,
``sg13g2_dlygate4sd1_1`` at ``smp_valid`` from release 2.4, ``sd2`` at
``sym_*``), which keep these margins over 0.2 ns with the shorter tree. Without that
balance, the hold times in the table apply at the pins as they stand, and
a chip balanced to release 2.0's mean fails hold at its ``sym_*`` capture
flops with release 2.1 (see "Release 2.1").

The west inputs' setup time at the pin is not a figure that the block holds
to. The input budget counts from the mean arrival L, so the setup time at
the pin is 5.033 ns (the period less the 3.3 ns budget) less L less the
slack S of ``smp_valid`` into the enable of ``u_port_gate``, the west input
that sets it. The setup time therefore moves with the tree and with S,
from -0.731 ns in release 2.0 to 0.603 ns in release 2.1, 0.937 ns in
release 2.2, 0.316 ns in release 2.3 and 0.796 ns in release 2.4 at the
slow corner, which puts S at 1.339, 1.553, 1.310, 1.953 and 1.404 ns. The specification's budget, counted from
the mean, is what the block's sign-off checks.

Power
-----

Power is measured at the typical corner on the routed netlist with its
extracted parasitics, in the testbench's three activity states, each one
PN420 frame long with the configuration loaded through the ring. The
figures are in mW over that frame, from ``make power-states``, for release
2.0 in ``make signoff`` on the layout of run record "RTL freeze 2.0", for
release 2.1 in ``make signoff`` on the layout of commit 5027368 (run record
"Release 2.1 clock tree") and for release 2.2 in ``make signoff`` on a fresh
clone of its release commit (run record "Release run 2.2").

=========  =======  =============  =========  =============  ==============  ================
State      Release  Clock network  Registers  Combinational  Standard cells  SRAMs (estimate)
=========  =======  =============  =========  =============  ==============  ================
Full load  2.0      3.608          3.720      2.322          9.650           0.124
Full load  2.1      2.779          3.719      2.315          8.813           0.124
Full load  2.2      2.698          3.728      2.282          8.708           0.124
Tracking   2.0      2.504          1.846      1.478          5.828           0.118
Tracking   2.1      1.766          1.848      1.474          5.088           0.118
Tracking   2.2      1.802          1.862      1.432          5.096           0.118
Idle       2.0      1.062          0.224      0.012          1.297           0.002
Idle       2.1      0.579          0.224      0.012          0.814           0.002
Idle       2.2      0.576          0.234      0.015          0.825           0.002
=========  =======  =============  =========  =============  ==============  ================

The clock network holds the clock tree's buffers, the clock gates and the
clock multiplexers, and the registers include the flops' clock pins. The
SRAM figures are estimates, because the kit's SRAM models give one fixed
energy for each pin transition and no slew or load tables. The
specification's limits count standard cells only:

=========================  =====================  =====================  =====================  ============  ======
Figure                     Release 2.0            Release 2.1            Release 2.2            Limit         Result
=========================  =====================  =====================  =====================  ============  ======
Idle over full load        13.4%                  9.2%                   9.5%                   at most 15%   met
Tracking over full load    60.4%                  57.7%                  58.5%                  at most 75%   met
Flops behind a clock gate  98.2% (6,269 of        98.2% (6,269 of        98.1% (6,271 of        at least 90%  met
                           6,386)                 6,386)                 6,391)
=========================  =====================  =====================  =====================  ============  ======

The power report in the hand-off set holds the two tables above.

Idle is measured with ``clk`` running, so most of its power is drawn by
the clock tree above the block's clock gates, which runs as long as
``clk`` does. The power report's figure for that tree counts the buffers
above the gates of both clock trees. It is 0.442 of the 0.825 mW in
release 2.2, 0.437 of 0.814 mW in release 2.1 and 0.933 of 1.297 mW in
release 2.0. By part, the tree above ``clk``'s gates (its port
leg, its multiplexer, the trunk and the first-level gates, all of which
toggle in every state) draws the following in idle:

=====================================  ===========  ===========  ===========
Part, idle mW                          Release 2.0  Release 2.1  Release 2.2
=====================================  ===========  ===========  ===========
Trunk                                  0.830        0.346        0.347
First-level gates                      0.031        0.030        0.030
Above ``clk``'s gates, with the port   0.892        0.381        0.382
leg and the multiplexer
=====================================  ===========  ===========  ===========

Release 2.1's and 2.2's trunk is 30 cells, against 149 in release 2.0. Of its
0.346 mW, the spine, the hub and the taps (7 cells) draw 0.205 mW and the
synchronizers' legs (23 cells) 0.141 mW. Release 2.0's figures by part come
from its power run again (run record "Release 2.0's clock trees").

Against release 2.0, release 2.1 draws 0.838 mW less at full load, 0.743 mW
less in tracking and 0.483 mW less in idle, nearly all of it in the clock
network. Against release 1.2's layout, release 2.0's full load rose by
0.23 mW from 9.419 mW (run record "Flow of the release 2.0 RTL on the kept
floorplan").

Against release 2.1, release 2.2 draws 0.105 mW less at full load, 0.008 mW
more in tracking and 0.011 mW more in idle.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each passes
a two-stage synchronizer inside the block. Either can be asserted alone and at
any time, in mid-traffic too. While ``rst_n`` is low the block ignores
``smp_valid`` and holds ``sym_valid`` low, and a frame on its way out is cut.
While ``ring_rst_n`` is low the ring node drops every frame and forwards
nothing. The first access after each reset is:

==============  ==================================================================
Reset           First access
==============  ==================================================================
``rst_n``       The first sample is taken at the third rising ``clk`` edge after
                ``rst_n`` rises. The core runs on the register reset values (PN420,
                coarse sweep) until the next apply, and ``APPLY`` is refused until
                ``STATUS`` bit 3 clears, at the third to fifth ring edge after a
                lone reset ends. A reset of any width, down to one ``clk`` cycle,
                keeps bit 3 set for at least two ring cycles after it ends.
``ring_rst_n``  The first ring frame is taken at the third rising ``ring_clk`` edge
                after ``ring_rst_n`` rises. The configuration registers then hold
                their reset values, and an ``APPLY`` in that frame starts an apply
                if the core is out of reset.
==============  ==================================================================

The block bounds the wire from each reset pin to its synchronizer to one core
period and checks no hold on it. What each reset does to an apply in flight
and to the status registers is given in the interface description (Resets).

Registers
---------

The ring register map, with every field, its reset value and the apply and
status procedures, is the register description "Badlands-CTR registers". It
ships in the hand-off set.

Views
-----

``make views`` writes the views into build/ctr/views from the routed
database and checks them before it ends. The layout itself (GDS) is written
by ``make gds``.

================================  =============================================================
View                              How it is made
================================  =============================================================
``ctr_top.lef``                   Abstract of the routed block, with every layer that the
                                  block uses blocked over the outline
``ctr_top_slow_1p08V_125C.lib``   Timing models in functional mode, each written in a session
``ctr_top_typ_1p20V_25C.lib``     of its own with only its corner's cell and SRAM libraries,
``ctr_top_fast_1p32V_m40C.lib``   that corner's parasitics and the functional constraints
                                  without their port driving cells
``ctr_top.v``                     Netlist without fill cells, for timing and simulation
``ctr_top.pg.v``                  Netlist with supply connections and every instance, for
                                  layout-versus-schematic
``ctr_top_<corner>.spef``         Parasitics extracted with the kit's extraction rules, one file
                                  for each corner above
``ctr_top_func.sdc``              Each mode's constraints as the routed block resolves them at
``ctr_top_shift.sdc``             the slow corner, for flat timing with the netlist
================================  =============================================================

Note these points when you use them:

* The models' delay arcs carry no on-chip variation, while their setup and
  hold arcs already carry the block's. Apply your cell derate to the block's
  arcs as to any cell. With the block's own 5%, the models give the flat
  figures again.
* Each output may drive at most 0.3 pF, where the models' tables end.
* The models hold functional mode only. The scan ports and ``test_mode``
  have no arcs, and the resets have the one-period bound as a setup arc
  against their clock. To time scan shift through the block, time the chip
  flat with the netlist, the SPEF and the shift-mode constraints.
* The kit's extraction rules are nominal. The slow SPEF carries 12% more
  capacitance and the fast SPEF 12% less, as the block was signed off, by
  the scale in each file's ``*C_UNIT`` line. Your reader must honour that
  scale, as OpenSTA does.
* The written constraints name the block's own registers as reference pins
  of the port delays, so they apply to the block's netlist and not to its
  model.

Hand-off set
------------

``make handoff`` builds the GDS, the views and the power report, and copies
them with the register description into build/handoff: ``ctr_top.gds``, the
abstract, the three timing models, both netlists, the three SPEF files, both
modes' constraints, ``power_states.rst`` and ``registers.rst``. Before it
writes the set it refuses any copy that holds a time stamp or a path of the
machine that built it. ``MANIFEST.txt`` then lists every file with its size
and SHA-256 checksum, together with the commit, whether the work tree was
clean, and the run record of the sign-off that the set rests on, such as
"Release run 2.2" for release 2.2. Two builds
of one commit give the same manifest (run record "Hand-off set built
twice"), so you can compare a delivery against a rebuild file by file.

Each release's run record compares its set with the one before
("Release run 2.0", "Release run 2.1", "Release run 2.2"). Since release
1.2 the abstract has changed only in its antenna figures, on 120 of its 173
pins from release 2.1 to 2.2, as ``scripts/compare_lef.py`` reads them, and
every other file follows the new layout.

Checks
------

``make views`` fails unless every check below passes:

* The abstract's outline equals the die, its signal pins equal the RTL's
  ports bit for bit in name and direction, each pin lies on the edge and
  layer above, the supply pins lie on TopMetal1 alone, and the abstract
  blocks Metal1 to TopMetal1 and draws nothing on TopMetal2.
* Each model, read back by the timer in a top of its own with the block's
  uncertainty, derate and load, gives every data port's setup, hold and
  clock-to-output figures of the flat netlist at its corner, within 2% or
  10 ps, whichever is larger.
* Each model's nominal voltage and temperature are those of the corner in
  its name, and each clock's minimum period grows from the fast model to the
  slow one.
* Both netlists have the RTL's ports, and the logical one has no fill cell.
* The netlist with the slow SPEF gives the same slack with the written
  constraints as with the block's source constraints in both modes, and no
  driver with a load lacks parasitics.

The first run of these checks is described in the run record "Hand-off
views". Release 2.0's views passed every check in ``make signoff`` on the
layout of run record "RTL freeze 2.0", release 2.1's in ``make signoff``
on the layout of commit 5027368 (run record "Release 2.1 clock tree"), and
release 2.2's in ``make signoff`` on a fresh clone of its release commit
(run record "Release run 2.2").

Rebuilding and sign-off
-----------------------

The block rebuilds from a clean checkout with the installed tools, the IHP
SG13G2 kit under ``$PDK_ROOT`` and its flow platform under ``$FLOW_HOME``.
Release 2.0 runs the whole flow from its own RTL on release 1.2's
floorplan: the outline, the pin places and order, the macro places and
halos, and the power grid are fixed, so the abstract keeps release 1.2's
outline, pins and blockages. Only its antenna figures follow the routing
inside the block.

==============================  ===================================================
Command                         Result
==============================  ===================================================
``make finish gds views``       The routed block in build/ctr, its GDS and the
                                checked views in build/ctr/views
``make handoff``                The hand-off set in build/handoff, with its
                                manifest
``make signoff``                The whole flow, its GDS and views, the sign-off
                                command on ``signoff/ctr.toml``, then the scan
                                shift, four-state, power-state, long-run,
                                density and fill-timing checks on the same layout
``make release``                The sign-off command's release run of
                                ``signoff/ctr.toml``, reported in
                                build/signoff/release
==============================  ===================================================

Each release is rebuilt from a clean checkout of its own commit with the
same commands, ``make signoff``, ``make release`` and ``make handoff``:
commit 4b0b4e1 for release 2.2 and d030a8b for release 2.1. Release 2.0's
release commit builds the layout that ``make signoff`` made
from the tree of commit a5e41c4 (run record "RTL freeze 2.0"), and its
release run repeats that run (run record "Release run 2.0"). For release
1.2, run ``git checkout 08af433`` first. At that commit the block is built
as release 1.2 was made, as a functional ECO on release 1.1's routed
database with its own sign-off configuration, ``signoff/ctr_eco.toml``.
Release 1.2 was built and signed off this way (run record "Release run
1.2"). Release 1.1 was built and signed off from a clean checkout of commit
88cacb7 (run record "Release run 1.1"), and release 1.0 from commit a9f4561
(run records "Whole sign-off after closure" and "Release run 1.0"). The GDS
of release 1.0 carries the kit filler's metal fill. The sign-off command's
last line must read ``SIGNOFF PASS``. The release run holds the release bars
and fails while any item stands on the pending list (signoff/pending).
``make signoff`` fails if any step fails, and runs the later steps all the
same, so one run lists every miss.
