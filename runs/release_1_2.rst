Release run 1.2
===============

Release 1.2 gives the interval step and the interval accumulator eight more
fraction bits, as a functional ECO on the routed database of release 1.1
(design plan, "Release 1.2 interval step"). The tree's RTL, model, bench
and flow are still release 1.1's (RTL 5f40510). The change to the RTL, the
model and the tests is the patch in ``eco/patches/``, which make applies to
a copy in ``build/eco/tree``, and the ECO is a set of make stages on the
routed database that the frozen tree rebuilds. Release 1.2 is commit
08af433.

A fresh clone of commit 35413cb, with the locked folder beside it, first
built everything up to the ECO's GDS and views::

    make eco-base eco-tree eco-cases eco-netlist eco-layout

Its ``eco-base`` step rebuilt release 1.1 from synthesis to the routed
database and held its DEF to the released one::

    build/ctr/final.def: OK

The clone was then brought to commit 08af433 with ``git pull``, which
brought the ECO configuration's record rows and power workload, the patched
copy's narrower rebuild rule, the picture target and documents, none of
them an input of a build stage.
Its ECO DEF (sha256 74a9b4f6...) was the main build's, byte for byte. In
the clean tree of 08af433 it then ran::

    make signoff
    make release
    make handoff

``make signoff`` found every stage up to date by content or time except
the views, which it always writes again, ran the whole sign-off run of
``signoff/ctr_eco.toml`` and then the project's checks on the ECO layout.

``make signoff`` took 50 min 57 s, most of it the whole sign-off run,
whose DRC alone took 1,974 s. ``make release`` started
once the whole run had ended, so it ran beside the density check, and took
11 min 6 s. ``make handoff`` followed and rebuilt only the power report.
The edited synthesized netlist (sha256 03d2bf75...) and the ECO's GDS
(sha256 7806a77d...) were the main build's, byte for byte.

Whole run
---------

::

    SIGNOFF PASS ctr-eco: 31 passed; not applicable: rebuilt, levels, faults

Setup slack +0.868 ns and hold slack +0.088 ns over both modes and three
corners, IR drop 0.032%, 5.976 mW on the workload, mutants 27 of 30 and 17
of 20 (the survivors of release 1.1), lines 96.8% and branches 94.0%, and
the record check passed all 18 items against the rows that the first whole
run on the main build wrote. The logic checks compare the layout with the
edited synthesized netlist and with the patched RTL::

    PASS  equiv        6 of 6 items passed, 132 s
    PASS  frozen       7 of 7 items passed, 235 s
            note: placement: frozen.except allows 662 changes
            note: clock_tree: frozen.except allows 28 changes
    PASS  rtl          7 of 7 items passed, 626 s
            note: not a full proof: 229 of 19519 compare points rest on 20000 random cycles (u_corr.u_power.u_squarer.square[10], ...)
    PASS  lvs          11 of 11 items passed, 738 s
    PASS  drc          3 of 3 items passed, 1974 s

The DRC ran the kit's main and extra rules (862) on the ECO's filled GDS.
The equivalence checker, run with ``make eco-equiv`` in the same clone,
proved the edited netlist equal to the patched RTL again in 16 s.

The project's checks on the same build::

    frozen: signoff/ctr_eco_frozen.toml matches the DEFs
    SCAN CHECK PASS: 8 chains shift exactly, 3.0 s
    XCHECK PASS: 12 cases, no control output unknown after reset, 9.9 s
    power states: PASS (idle 13.7%, tracking 62.2%, gated 98.1%)
    long tests: all passed
    density: PASS build/ctr_eco/final.gds: 36 rules met, left to the chip: TM2.c

The long tests ran the patched model's 19 long cases on the patched RTL,
``long_eco_align`` and the listed miss ``long_range_pn945_passed`` among
them. The density figures are release 1.1's within 0.5 point: Metal1 to
Metal5 37.8 to 40.9% globally and 26.9 to 31.2% in their lowest windows,
Activ 35.93% globally and 35.12% in its lowest window.

Bench time
----------

The patched bench has release 1.1's samples and cycles. Its twelve runs
took 24.9 s of simulation (``rtl_simulation_s``) in the whole run on the
main build, with nothing else on the machine during the bench, 40.7 s in
the clean checkout's whole run, beside a CI run in another clone and the
fill's timing estimate, and 38.3 s in its release run, beside the density
check. The command noted the 40.7 s (``the runs took 41 s in all``). The
figure follows the machine's load, not the bench (known weakness 7). The two
figures of 57.7 s and 61.6 s from earlier clean-checkout runs were not seen
in these runs.

Release run
-----------

::

    signoff run signoff/ctr_eco.toml --release --out build/signoff/release -j 10
    SIGNOFF PASS ctr-eco: 31 passed; not applicable: rebuilt, levels, faults

Nothing stood on ``signoff/pending``. The report was compared item by item
with the whole run's. Every check had the same verdict and items but for
the report folder in the coverage and mutant items, and every figure the
same value but the bench's simulation time. As at release 1.1, the DRC left
out the kit's extra rules, as the command does at a release of over 10,000
cells, and passed the other 590::

    PASS  drc          3 of 3 items passed, 633 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

ECO scope
---------

The netlist edit (run record "Netlist edit of release 1.2") comes from a
synthesis of the patched tree, of which only the changed cones are taken
into release 1.1's synthesized netlist: 656 cells removed and 894 added,
26 of them flops, and 219 pins of kept cells moved. Make applies the same
change list to release 1.1's synthesized netlist, and that edited netlist
is the ECO configuration's ``files.synth``. The equivalence checker proved
it equal to the patched RTL with no open point (20,047 compare points, tools
guide). The layout edit (run record "Layout edit of release 1.2") applied
it to the routed database with every start cell locked. The sign-off
command's ``frozen`` check against release 1.1's routed DEF:

=================================  =======
Figure                             Count
=================================  =======
Cells added                        1,310
Cells removed                      662
Cells resized                      0
Start cells moved                  0
Nets rerouted                      2,526
Clock cells added                  0
=================================  =======

Of the cells added, 894 are the edit's and 416 its repair's (setup repair on
the new paths, fanout and slew buffers). The frozen table
(``signoff/ctr_eco_frozen.toml``, written by ``make eco-frozen``) lists the
662 removed cells and the 26 new flops, and nothing else; ``make
eco-frozen-check`` holds it to the DEFs. Every new flop went onto an existing
leaf of its own clock gate with room under the fanout limit of 8, so no
leaf buffer was added: ``acc[23:16]`` on ``u_loop.u_sample_gate``,
``step[23:15]`` on ``u_loop.u_word_gate`` and ``step_next[23:15]`` on
``u_loop.u_filter.u_step_gate``. Their clock arrives within 0.5 ps of the
start flops on the same leaf, and hold into and out of them is at least
0.16 ns (``build/ctr_eco/reports/clock_arrival.tsv``).

Each new flop is a scan flop in the chain of its nearest ``clk`` flop, and
the ECO writes its own stitching report, which ``make eco-scan-check``
reads:

=====  ========  ===========  ===========
Chain  Domain    Release 1.1  Release 1.2
=====  ========  ===========  ===========
0      clk       762          762
1      clk       762          780
2      clk       762          768
3      clk       762          762
4      clk       762          762
5      clk       762          762
6      clk       757          757
7      ring_clk  696          696
=====  ========  ===========  ===========

Timing before and after
-----------------------

Sign-off slack in ns, release 1.1's whole run against release 1.2's:

=======  ======  ===============  ===============  ===============  ===============
Mode     Corner  Setup 1.1        Setup 1.2        Hold 1.1         Hold 1.2
=======  ======  ===============  ===============  ===============  ===============
func     slow    +0.973           +0.868           +0.249           +0.249
func     typ     +2.442           +2.434           +0.147           +0.147
func     fast    +3.252           +3.248           +0.088           +0.088
shift    slow    +27.656          +27.631          +0.311           +0.298
shift    typ     +28.482          +28.466          +0.184           +0.181
shift    fast    +28.950          +28.941          +0.095           +0.095
=======  ======  ===============  ===============  ===============  ===============

The ECO spent 0.105 ns of the setup margin, against the target of at most a
third of +0.973 ns (+0.65 ns or more). The worst setup paths run from
``in_valid`` into the low bits of the new 24-bit accumulator through nine
of the edit's cells (``u_loop.acc[6]``, +0.868 ns); the next are release
1.1's own paths from ``u_loop.step[1]`` to ``u_loop.schedule_target``
(+0.942 ns). Port skew at the slow corner is 0.090 ns (1.1: 0.085 ns),
clock skew at the flops 0.209 ns (0.215 ns), and the views' setup with the
fill's estimate +0.655 ns (run record "Own metal and Activ fill" gives the
method), the ECO's new wires running past the fill drawn around them. The
close-up of the added cells, red for the edit's and amber for repair's,
lies around the loop filter in the west half of the logic band:

.. image:: ../doc/images/eco_region.png
   :width: 600

Residual timing and pull-in
---------------------------

In the model at the recommended gains (``timing_kp`` 31, ``timing_ki`` 3),
every row of the plan's residual table meets the release's limits, with the
RTL bit-exact against the model on every bench run and long case. The worst
figures per row, release 1.1 / release 1.2, in samples (run record
"Fractional interval step in the model", which gives every row):

======  ========  ==============  ==============  ==============  ==============
Mode    Offset    Drift within    Body mean       RMS             Worst symbol
                  a body          wander
======  ========  ==============  ==============  ==============  ==============
PN420   0 ppm     0.231 / 0.004   0.654 / 0.010   0.238 / 0.057   0.556 / 0.063
PN420   +100 ppm  0.525 / 0.070   1.225 / 0.152   0.260 / 0.063   0.857 / 0.127
PN595   +100 ppm  0.525 / 0.094   1.385 / 0.248   0.296 / 0.106   0.964 / 0.199
PN945   -80 ppm   0.605 / 0.050   1.567 / 0.066   0.378 / 0.077   0.858 / 0.122
======  ========  ==============  ==============  ==============  ==============

The pull-in target is missed. Frames from acquisition to a held timing, per
header position, release 1.1 / release 1.2 (the two carrier signs give the
same figures):

===========  =====  =====  =====  =====  =====  =====
Edge         1      2      3      4      5      6
===========  =====  =====  =====  =====  =====  =====
PN420 -100   21/21  21/21  21/21  21/22  18/23  21/21
PN420 +100   16/18  20/19  17/19  17/20  15/17  16/18
PN595 -90    20/20  19/19  18/19  21/20  21/19  20/19
PN595 +100   20/18  19/18  19/18  19/18  19/18  20/18
PN945 -80    15/20  15/19  16/17  14/17  18/18  17/17
PN945 +80    10/13  14/13  16/16  fail   16/16  fail
===========  =====  =====  =====  =====  =====  =====

26 of the 68 edge runs that acquire pull in 1 to 5 frames later, and 22
earlier. Six attempts, three with other gains and three with other
roundings of the proportional path, found none that keeps the residual
limits and no edge run slower; the loss lies in the integrator's windup at
the end of the slew (known weakness 2). The two PN945 +80 ppm failures are
release 1.1's listed miss.

Hand-off set
------------

The manifest was compared with release 1.1's, written by ``make handoff``
in a fresh clone of 88cacb7. The LEF is the same file (sha256
1d9753ff...), as the ECO keeps the outline, the pins and the blockages. The
other 13 files differ, and so do the manifest's commit and record lines:

=================================  ================================================
File                               Why it differs
=================================  ================================================
``ctr_top.gds``                    The ECO's cells and wires, and the fill that the
                                   release's fill script draws around them
``ctr_top.v``, ``ctr_top.pg.v``    The 1,310 added and 662 removed cells
Three SPEF files                   The added nets and the 2,526 rerouted ones
Three Liberty models               The port arcs, which follow the clock tree's
                                   arrivals and the paths that the ECO changed
                                   (west setup -0.509 ns against -0.484 ns at the
                                   slow corner)
``ctr_top_func.sdc``,              Only the ``-reference_pin`` register of the port
``ctr_top_shift.sdc``              budgets, which the views take at the clock
                                   arrival nearest the mean, and which moved
``power_states.rst``               Release 1.2's figures, and the commit lines,
                                   which name the patches
``registers.rst``                  The register guide's release 1.2 rows: the
                                   gains that the host must load, and
                                   ``STEP_INIT`` and ``STEP_PHASE`` in 1.2's units
=================================  ================================================

Release 1.1
-----------

Every release 1.2 build starts by rebuilding release 1.1 from the frozen
tree, and its routed DEF matched the released one byte for byte in the
clean checkout and on the main build (``eco/base.sha256``). Release 1.1's
own ``make signoff`` at commit 88cacb7 was not run again; its record stands
(run record "Release run 1.1").

Runs that failed on the way
---------------------------

- The first ECO layout failed the logic checks, a loop and 172 registers
  different, and a gate-level run of ``mode_change``; run record "Layout
  edit of release 1.2" gives the two causes and their fixes.
- The first whole run of the ECO's configuration on the main build could
  not take its power and IR figures, because its workload named a run that
  the patched bench's design description calls by its case folder too. The
  workload is now given by its plusargs.
- The second failed six bench runs and its mutant check: a commit to the
  sign-off configuration had remade the patched copy, and with it the bench
  cases, under the running bench. The copy is now made again only when its
  own sources change. The third whole run, on the main build, passed with 30
  checks and wrote the record rows, and the clean checkout's passed with 31.

Left open
---------

Nothing is open to the sign-off command. The pull-in target at the
acquisition range's edges is missed, with its figures above and its cause
in known weakness 2. TopMetal2's global density minimum is left to the
chip. The fill's timing estimate leaves +0.655 ns of setup slack on the
ECO's new paths. The other known weaknesses stand at the end of the
verification guide.
