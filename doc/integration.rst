Badlands-CTR integration
========================

Badlands-CTR is a flat hard macro of 2,277.12 x 1,152.90 um on IHP SG13G2.
Samples from the decimation filter enter on its west edge, symbols for the
equalizer leave on its east edge, and the configuration ring runs along its
north edge. The block is clocked by ``clk`` at 120 MHz and by ``ring_clk`` at
20 MHz, and it takes one supply pair, ``VDD`` and ``VSS``, on TopMetal1.
The ports and registers themselves are specified in the interface
description.

Release 1.2
-----------

Release 1.2 widens the interval step to 24 bits as a functional ECO on
release 1.1's routed database. Its pins, outline, supply grid and abstract
are those of release 1.1, and its LEF is the same file. The host must load
``timing_kp`` 31 and ``timing_ki`` 3 after reset (register guide). The
sections below give release 1.1's figures. Release 1.2 moves those that
follow the logic as the table shows, from its whole sign-off run, its views
and ``make fill-timing`` on its GDS (run record "Release run 1.2"):

=========================================  ===============  ===============
Figure, slow corner unless named           Release 1.1      Release 1.2
=========================================  ===============  ===============
Sign-off setup / hold slack ns             +0.973 / +0.088  +0.868 / +0.088
Views' setup slack, func, without /        +0.879 / +0.844  +0.824 / +0.655
with the fill's estimate ns
``clk`` port skew, sign-off ns             0.085            0.090
West inputs setup / hold ns                -0.484 / 3.665   -0.509 / 3.706
East outputs clock to output max / min ns  6.232 / 4.928    6.271 / 4.955
Power on the workload, sign-off mW         5.911            5.976
Idle / tracking over full load             13.8% / 61.7%    13.7% / 62.2%
=========================================  ===============  ===============

The ECO's new paths from ``in_valid`` into the interval accumulator set the
worst setup slack, and with the fill's estimate they lose 0.169 ns, because
the edit's wires run past the fill that the release's fill script drew
around them. The estimate still leaves +0.655 ns.

Outline and pins
----------------

The abstract's outline is the block's die, with its origin at the south-west
corner. The pin edges below hold with the block placed unrotated (R0), north
up. Every signal pin is a 0.20 x 0.72 um rectangle on the block's edge, and
the abstract gives each pin its antenna areas. The figures in this section
and the next are those of the closure layout's abstract (run record "Views
of the closure layout").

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
typical corner, the block's own static drop is 0.032% on VDD (0.39 mV) and
0.025% on VSS, which leaves nearly all of the 3% to your grid (run record
"Whole sign-off after closure").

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
2,625,291.65 um2, in ten windows of 800 x 800 um inside it (run record "Own
metal and Activ fill"):

==========  =======  ===============  ==========  =======================
Layer       Global   Windows          Global      Short of the global
                                      minimum     minimum
==========  =======  ===============  ==========  =======================
Activ       35.90%   35.12 to 36.79%  35%         --
GatPoly     23.51%   --               15%         --
Metal1      38.68%   31.19 to 40.61%  35%         --
Metal2      37.75%   26.69 to 42.16%  35%         --
Metal3      37.81%   27.19 to 40.86%  35%         --
Metal4      40.86%   29.15 to 43.05%  35%         --
Metal5      39.81%   30.95 to 47.27%  35%         --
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
under each net and taken as grounded metal, the fill adds 6.8% to the
wires' capacitance (run record "Own metal and Activ fill", and ``make
fill-timing``):

=======  ======  ===============  ===============  ===============  ===============
Corner   Mode    Setup without    Setup with       Hold without     Hold with
                 fill ns          fill ns          fill ns          fill ns
=======  ======  ===============  ===============  ===============  ===============
Slow     func    +0.879           +0.844           +0.255           +0.260
Slow     shift   +27.637          +27.349          +0.293           +0.260
Typical  func    +2.448           +2.405           +0.149           +0.162
Typical  shift   +28.477          +28.338          +0.180           +0.162
Fast     func    +3.267           +3.243           +0.089           +0.095
Fast     shift   +28.951          +28.875          +0.100           +0.100
=======  ======  ===============  ===============  ===============  ===============

These are the hand-off views' figures in OpenSTA, without the fill and with
the estimate added. The ``clk`` tree arrives at the flops 4.248 to 4.477 ns
after the pin at the slow corner with the fill, against 4.199 to 4.411 ns,
so its skew there grows from 0.212 to 0.229 ns. The port registers' clock
arrives at most 0.094 ns from the flops' mean with the fill, against
0.090 ns without, within the specification's 300 ps. The ports' figures at
the slow corner move as follows, and by less at the other corners:

=========================================  ==========  ==========
Figure at the slow corner                  Without     With fill
=========================================  ==========  ==========
West inputs setup / hold ns                -0.484 /    -0.456 /
                                           3.665       3.683
North inputs setup / hold ns               -0.574 /    -0.575 /
                                           1.526       1.528
East outputs clock to output max / min ns  6.232 /     6.660 /
                                           4.928       5.037
North outputs clock to output max / min    2.704 /     2.764 /
ns                                         2.304       2.309
=========================================  ==========  ==========

The east outputs move most, because the two long nets between the
``sym_valid`` register and its output buffer take 62 fF of the fill's
capacitance (0.105 to 0.120 pF and 0.053 to 0.100 pF).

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
below are those of the models at zero input slew and the mean arrivals at
the block's flops in the sessions that wrote the models, all without
on-chip variation (run record "Views of the closure layout"):

=======  ==================  ==============  ==================  ==============
Corner   ``clk`` tree ns     ``clk`` mean    ``ring_clk`` tree   ``ring_clk``
                                             ns                  mean
=======  ==================  ==============  ==================  ==============
Slow     4.033 to 4.410      4.294           1.887 to 1.947      1.916
Typical  2.472 to 2.702      2.641           1.164 to 1.201      1.184
Fast     1.608 to 1.766      1.735           0.767 to 0.797      0.785
=======  ==================  ==============  ==================  ==============

The models give ``clk`` a minimum period of 7.454 ns at the slow corner,
against 8.333 ns.

The skew below is the spread of each clock's arrivals at the block's sinks,
from OpenSTA on the written netlist and each corner's SPEF, one corner in
each session, without on-chip variation. The five SRAMs take ``clk`` ahead
of the flops, and the earliest of them sets the low end of the models'
``clk`` tree delay.

=======  =========================  ================  =========================
Corner   ``clk`` at flops ns        ``clk`` at SRAM   ``ring_clk`` at flops ns
                                    clock pins ns
=======  =========================  ================  =========================
Slow     4.198 to 4.411, skew 0.21  4.032 to 4.092    1.887 to 1.949, skew 0.06
Typical  2.565 to 2.703, skew 0.14  2.471 to 2.504    1.164 to 1.203, skew 0.04
Fast     1.681 to 1.765, skew 0.08  1.607 to 1.643    0.767 to 0.797, skew 0.03
=======  =========================  ================  =========================

Over the flops and SRAMs together, the ``clk`` skew is 0.38 ns at the slow
corner, 0.23 ns at the typical and 0.16 ns at the fast corner. The block's
own timing, with its 5% on-chip variation, and the port figures below
already include this skew.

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
need the following. Each figure is the worst over the edge's ports in the
flat timing of the closure layout, which the Liberty models reproduce within
11 ps (run record "Views of the closure layout"). A negative setup time lets
data arrive after the edge at the pin.

=======  ================  ================  ==================  ==================
Corner   West inputs       North inputs      East outputs        North outputs
         setup / hold ns   setup / hold ns   clock to output     clock to output
                                             max / min ns        max / min ns
=======  ================  ================  ==================  ==================
Slow     -0.485 / 3.665    -0.574 / 1.524    6.232 / 4.929       2.702 / 2.304
Typical  -0.209 / 2.256    -0.257 / 0.960    3.764 / 3.017       1.663 / 1.424
Fast     -0.068 / 1.480    -0.095 / 0.652    2.408 / 1.968       1.095 / 0.945
=======  ================  ================  ==================  ==================

With your tree balanced to the mean arrivals above, hold at the fast corner
is met with 0.25 ns to spare at the west inputs and 0.13 ns at the north
inputs for data that changes right at your registers' edge, and the outputs
change at least 0.23 ns (east) and 0.16 ns (north) after it. Without that
balance, the hold times in the table apply at the pins as they stand.

Power
-----

Power is measured at the typical corner on the routed netlist with its
extracted parasitics, in the testbench's three activity states, each one
PN420 frame long with the configuration loaded through the ring. In mW over
that frame (run record "Power states at the typical corner", section
"Closure layout"):

=========  =============  =========  =============  ==============  ================
State      Clock network  Registers  Combinational  Standard cells  SRAMs (estimate)
=========  =============  =========  =============  ==============  ================
Full load  3.400          3.679      2.308          9.387           0.124
Tracking   2.500          1.836      1.455          5.792           0.115
Idle       1.054          0.224      0.014          1.291           0.002
=========  =============  =========  =============  ==============  ================

The clock network holds the clock tree's buffers, the clock gates and the
clock multiplexers, and the registers include the flops' clock pins. The
SRAM figures are estimates, because the kit's SRAM models give one fixed
energy for each pin transition and no slew or load tables. The
specification's limits count standard cells only:

=======================================  ==========================  ============  ======
Figure                                   Measured                    Limit         Result
=======================================  ==========================  ============  ======
Idle over full load                      13.8%                       at most 15%   met
Tracking over full load                  61.7%                       at most 75%   met
Flops behind a clock gate                98.1% (5,908 of 6,025)      at least 90%  met
=======================================  ==========================  ============  ======

Idle is measured with ``clk`` running. Most of its power (0.94 of 1.29 mW)
is drawn by the clock tree above the block's clock gates, which runs as long
as ``clk`` does. The power report in the hand-off set holds these tables.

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
                ``STATUS`` bit 3 clears, two to four ring cycles after the reset
                ends.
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
clean, and the run record of the sign-off that the set rests on. Two builds
of one commit give the same manifest (run record "Hand-off set built
twice"), so you can compare a delivery against a rebuild file by file.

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
views".

Rebuilding and sign-off
-----------------------

The block rebuilds from a clean checkout with the installed tools, the IHP
SG13G2 kit under ``$PDK_ROOT`` and its flow platform under ``$FLOW_HOME``.
The main line runs the whole flow from its own RTL on release 1.2's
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
same commands: ``git checkout 08af433`` and then ``make signoff``, ``make
release`` and ``make handoff`` for release 1.2. At that commit the block is
built as release 1.2 was made, as a functional ECO on release 1.1's routed
database with its own sign-off configuration, ``signoff/ctr_eco.toml``.
Release 1.2 was built and signed off this way (run record "Release run
1.2"). Release 1.1 was built and signed off from a clean checkout of commit
88cacb7 (run record "Release run 1.1"), and release 1.0 from commit a9f4561
(run records "Whole sign-off after closure" and "Release run 1.0"); the GDS
of release 1.0 carries the kit filler's metal fill. The sign-off command's
last line must read ``SIGNOFF PASS``. The release run holds the release bars
and fails while any item stands on the pending list (signoff/pending).
``make signoff`` fails if any step fails, and runs the later steps all the
same, so one run lists every miss.
