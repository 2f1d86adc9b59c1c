Flow of release 1.2's RTL on the kept floorplan
===============================================

Release 2.0 runs the whole flow again on release 1.2's outline, pins and
order, macro places, halos and grid, so that the chip keeps release 1.2's
abstract. Before the new RTL lands, the flow was run from synthesis to the
finishing stage on the tree's RTL at commit 02519be, which is release 1.1's
RTL with release 1.2's 24-bit interval step folded in. The run was made with
``make finish views THREADS=8`` in a work tree at commit 7690ec7, eight
threads for synthesis and each layout stage. It took 7 s of synthesis, 2 min
5 s of layout from the floorplan to the finishing stage and 2 min 12 s for
the views, beside other jobs on the machine.

Floorplan
---------

Until this run the floorplan sized the core from the measured area at 52%
utilization and let the pin placer choose every pin's place. On the tree's
RTL that script gave a core of 2,257.44 x 1,130.22 um, one site wider than
release 1.2's 2,256.96 x 1,130.22 um, and moved 154 of the 171 signal pins
(``clk`` from y = 876.54 to 863.94 um, for example). The floorplan now keeps
the core size as a setting and places every pin from ``flow/ctr/pins.tsv``,
which ``scripts/pin_table.py`` wrote from release 1.2's routed DEF. The
floorplan stage fails on a port without a row and on a row without a port,
and the CI floorplan check holds the placed die and every pin to the table.
Both were seen failing on a table with ``sym_pn[1]`` left out and
``smp_valid`` moved by 9.24 um::

    Error: floorplan.tcl, 11 floorplan: port sym_pn[1] has no row in the pin table
    check_floorplan: FAIL pins without a table row: ['sym_pn[1]'], rows without a pin: []
    check_floorplan: FAIL pin smp_valid is at (360, 896700) on ['Metal3'], the table has (360, 905940) on Metal3

The routed DEF of this run against release 1.2's (its ECO layout, built from
commit 08af433):

=========================================  ==========================================
Item                                       Result
=========================================  ==========================================
Die area                                   Same, 2,277.12 x 1,152.90 um
Rows (299, cut around the macros' halos)   Same
Tracks (12 lines)                          Same
SRAM places and orientations (5)           Same
Pins: layers, shapes and places (173)      Same; the signal pins are now FIXED
                                           where release 1.2 had PLACED
Power grid (35,772 lines of special        Same
wiring)
Soft blockage of the scan pin channel      Same
=========================================  ==========================================

The abstract that ``make views`` wrote was compared with release 1.2's
hand-off LEF by ``scripts/compare_lef.py``::

    compare_lef: outline, 173 pins with their layers, shapes and order, and the obstructions are the released ones
    compare_lef: antenna figures differ on 137 of 173 pins
    compare_lef: largest ANTENNAMAXAREACAR 133.178 released, 68.3608 new

The two files differ only in the pins' antenna lines (1,069 lines in
release 1.2's file, 1,079 in this one). Those give the gate and diffusion
area and the metal area inside the block that each pin reaches, and follow
the port buffers' places and the wires from each pin to its buffer, which
the new placement and routing move. The largest antenna ratio over any pin
fell from 133.2 to 68.4. The outline, the pins, their layers and order, and
the blockages are release 1.2's.

Stages
------

The flow's own figures at the slow corner (setup) and the fast corner
(hold, once the clock tree is built), against the same stages of release
1.1's flow (run record "Cell census"), which release 1.2's ECO started from:

=============  ==========  ==========  ==========  ==========  ======  ======  ===========
Stage          Cells       Cells       Setup ns    Setup ns    Hold    Hold    Utilization
               (1.1)                   (1.1)                   ns      ns
                                                               (1.1)
=============  ==========  ==========  ==========  ==========  ======  ======  ===========
Synthesis      33,463      33,392      -1.159      -1.243      --      --      --
Floorplan      --          --          --          --          --      --      51.9%
Placement      38,087      37,903      +0.799      +0.582      -0.659  -0.597  53.2%
Clock tree     40,966      41,048      +0.874      +0.820      +0.100  +0.100  54.9%
Routing        42,093      42,242      +0.901      +0.843      +0.100  +0.100  55.3%
Finishing      42,093      42,242      +0.950      +0.918      +0.097  +0.090  55.3%
=============  ==========  ==========  ==========  ==========  ======  ======  ===========

Synthesis counts 6,049 registers, 24 more than release 1.1, for the wider
accumulator and step. The cell area at the floorplan is 644,283 um2 (release
1.1: 643,914), so the kept core gives 51.9% against release 1.1's 52.0%, and
55.3% once routed, as in release 1.1. Release 1.2's ECO layout had 42,741
cells and 737,946 um2, against 42,242 cells and 729,839 um2 here. Global
routing had no overflow and detailed routing no violation. The wire length
is 1,986,940 um (release 1.1: 1,974,940, release 1.2: 2,024,730).

Worst paths
-----------

The endpoints of each stage's database were timed again at the slow corner
in functional mode with its constraints (placement and clock tree with the
placement estimate, the routed stages with the extraction that the finishing
stage uses). The worst setup paths:

=========  ==========  ==================================================================
Stage      Slack ns    Path
=========  ==========  ==================================================================
Placement  +0.582      ``u_loop.u_cordic.index[3]`` to ``u_loop.u_cordic.x[23]``, the
                       CORDIC's shift and add
Placement  +0.665      ``u_farrow.multiplier[7]`` to ``u_farrow.g_channel[1].multiplicand[15]``
Placement  +0.742      ``u_nco.cosine_operand[0]`` to ``u_nco.product[23]``
Placement  +0.794      ``u_corr.u_power.u_squarer.power[1]`` to ``power[31]``
Finishing  +0.918      ``u_loop.u_divider.remainder[2]`` to ``u_loop.u_divider.divisor[35]``
Finishing  +0.918      ``u_track.reader_pn[0]`` to ``u_track.offset[29]``
Finishing  +0.921      ``u_track.u_sram.u_fb3`` read data to its capture register
=========  ==========  ==================================================================

Each of these paths is release 1.1's logic. At the placement they are the
multiplier, squarer and CORDIC adders that the plan names, which clock tree
repair brings above +0.8 ns. After routing the SRAM read data into its
capture registers, at the macros' 6.5 ns clock-to-output, sets the worst
slack, as in release 1.1, beside the divider and the tracker's offset.

The logic of the 24-bit interval step is far from critical at every stage:

==========================================  ==========  ==========  ==========
Endpoints                                   Placement   Clock tree  Finishing
==========================================  ==========  ==========  ==========
Interval accumulator ``acc`` (24 bits)      +2.346      +2.793      +2.892
Step ``step`` and ``step_next``             +1.962      +2.314      +2.492
Interval ``smp_mu``                         +4.269      +4.168      +4.196
==========================================  ==========  ==========  ==========

Release 1.2's ECO signed off at +0.868 ns with its worst path from
``in_valid`` into the accumulator, because the edit had to place the new
cells around release 1.1's locked ones. Laid out with the rest of the
logic, the same RTL leaves those paths with more than 1.9 ns at the
placement, so nothing in release 1.2's logic needs RTL attention. The
interval logic sits west of the centre of the band, beside the loop unit's
registers.

GDS, fill and the project's checks
----------------------------------

``make gds`` streamed and filled the layout (596 s for the fill, beside
other jobs). ``make fill-timing`` then estimated the fill's effect on the
hand-off views' timing, and now fails where setup or hold with the fill
falls below its least slack (zero unless ``FILL_LEAST_SETUP`` or
``FILL_LEAST_HOLD`` is set)::

    fill_timing:   103 s: slow: added 21.78 pF to the nets' 318.5 pF (6.84%)
    fill_timing:   213 s: slow func: setup +0.816 -> +0.779 ns, hold +0.236 -> +0.247 ns
    fill_timing:   213 s: fast func: setup +3.451 -> +3.434 ns, hold +0.073 -> +0.091 ns
    fill_timing: PASS setup +0.779 ns (slow func), hold +0.091 ns (fast func) with the fill

Release 1.2's views gave +0.824 ns without the fill and +0.655 ns with it
(integration guide), its ECO's wires running past the fill that was drawn
around them. Here the fill takes 0.037 ns. The same run with
``FILL_LEAST_SETUP=1.0`` failed, as it must.

The scan shift and four-state checks passed on this layout::

    SCAN CHECK PASS: 8 chains shift exactly, 2.8 s
    XCHECK PASS: 12 cases, no control output unknown after reset, 11.0 s

The chains hold 765, 765, 765, 765, 765, 765, 763 and 696 flops.

``make power-states`` took 8 min 12 s and passed. Standard-cell power at
the typical corner, in mW, against release 1.2's ECO layout (integration
guide):

=====================  ============  ============
State                  Release 1.2   This run
=====================  ============  ============
Full load              9.419         9.192
Tracking               5.856         5.643
Idle                   1.294         1.173
Idle over full load    13.7%         12.8%
Tracking over full     62.2%         61.4%
load
Flops behind a gate    98.1% (5,932  98.1% (5,932
                       of 6,049)     of 6,049)
=====================  ============  ============

``make density`` passed in 12 min 16 s (36 rules met, TopMetal2's global
minimum left to the chip, Metal1 to Metal5 at 26.7% or more in every window),
and ``make long-tests`` ran the 19 long cases of the tree's model on its
RTL, every one passing, in 3 min 8 s.

``scripts/handoff.py`` wrote a hand-off set from these views, this GDS and
this power report. Its LEF is the file that the comparison above read.

Continuous integration
----------------------

With the ECO stages gone, ``make ci`` no longer builds the patched copy of
the tree or runs the ECO configuration's bench. A fresh clone of commit
43aeff0 ran ``.ci/run`` with an empty ``HOME`` and only ``PATH``,
``PDK_ROOT``, ``PDK`` and ``FLOW_HOME`` set, beside other jobs (load 6 to
14 on 15 cores), in 597 s against the guide of 20 minutes::

    96 passed, 2 skipped, 5 xfailed in 104.33s (0:01:44)
    PASS  bench        17 of 17 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 60 s
    PASS  mutants      2 of 2 items passed, 387 s
    check_floorplan: outline and 171 pins as kept, 0 moved
    PASS  sdc          22 of 22 items passed, 50 s
    ci: 1 passed, 0 failed

The equivalence checker proved the placed netlist equal to the RTL in the
same run.

Not run here: the sign-off command on this layout (neither the whole run
nor its slack checks).
