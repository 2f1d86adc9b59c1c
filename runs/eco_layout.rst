Layout edit of release 1.2
==========================

Release 1.2 gives the interval step and accumulator eight more fraction bits
as a functional ECO on the routed database of release 1.1. This run applied
the netlist edit's change list to that database with ``make eco-layout`` and
timed the result with the sign-off command's placement, routing, slack,
electrical and frozen checks of the ECO configuration::

    signoff run signoff/ctr_eco.toml --only slack,electrical,frozen,placement,routing --out build/signoff/eco_try

The netlist edit was the one of ``make eco-netlist`` (656 cells removed, 894
added, 26 of them registers, and 219 pins of kept cells moved to new nets),
change list sha256 ``785b8c98...``.
An earlier edit of the same patch (1,147 removed, 1,210 added) went through
the same stages. The scripts were first built against a trial change list of
eight flops on the word clock gate and seven gates, which is not kept.

How the edit is made
--------------------

``make eco-base`` rebuilds release 1.1 in ``build/ctr`` and holds its final
DEF to the sha256 in ``eco/base.sha256``. ``make eco-place`` then runs
``eco/place.tcl`` on ``build/ctr/finish.odb`` (30 to 50 s), and ``make
eco-route`` runs ``eco/route.tcl`` on the database that it saved (about
10 s). ``make eco-gds`` streams and fills the GDS with the release's own
scripts (9 to 11 min), and ``eco-views``, ``eco-scope``, ``eco-scan-check`` and
``eco-picture`` write the rest of ``build/ctr_eco``. ``make eco-layout``
builds the GDS, the scope report and the views. In a fresh work tree the
files are newer than release 1.1's GDS, so ``make eco-base`` fills that GDS
again once (12 min), which leaves the DEF as it was.

Repair had rebuilt, resized and pin-swapped gates of the synthesized netlist
in the layout, so a change list written against the synthesized netlist does
not name the layout's cells one for one. Of the gates to remove, 10 were no
longer in the layout, and one kept gate (``_28014_``) reads the old signal on
pin A where the synthesized netlist has B. The edit therefore works on
signals, not names:

- A reconnected pin is the pin of the kept cell that reads the old signal.
- An existing signal is found at its driver in the synthesized netlist, or,
  where repair rebuilt that driver, at the net that most of its loads read.
- Removed registers are deleted by name. Removed gates are not: every cell
  that drives nothing after the edit is swept, back from the touched nets.
  That took out 660 cells, among them the gates that repair had made of
  removed ones. One removed gate (``_29976_``) still feeds logic that repair
  shared with kept cones, and it stays.

New cells start at the mean place of their placed neighbours and settle in
20 rounds, and new flops also lean to the start flops of their register. The
detailed placer then legalizes them with every start cell locked. Each new
pin on an existing signal is joined to the nearest branch of that signal's
buffer tree with fewer than 8 loads.

Every new flop goes on a leaf of the clock gate that clocks its register in
the RTL, within 80 um and below the fanout limit of 8; a group of up to eight
flops with no such leaf would get a new leaf buffer under the nearest leaf's
branch. Each new flop is a scan flop and goes into the chain of the nearest
``clk`` flop, just ahead of it, with the scan enable of the nearest flop whose
enable net has room. ``build/ctr_eco/stitch.log`` holds the chains in the form
that ``scripts/scan_shift.py`` reads.

Slew, capacitance and fanout, setup (aimed at 1.1 ns) and hold (0.1 ns at the
fast corner) are repaired with every start cell and every untouched net
marked dont_touch. Only nets whose pins changed lose their wires. The router
then routes them, the start fillers go back wherever no new cell stands, and
the gaps get new fillers.

Results
-------

The ECO's final DEF had the sha256 ``a682b747...``, and two runs of the
stages from the same change list gave the same DEF. After the fixes of the
next section it is ``74a9b4f6...``.

The flop clocking, from ``build/ctr_eco/reports/clock_arrival.tsv``:

======================================  =================================  ==========  =====================
Register bits                           Clock gate                         Leaves      Against neighbours
======================================  =================================  ==========  =====================
``u_loop.acc[23:16]``                   ``u_loop.u_sample_gate``           3, 4, 7, 8  +0.0 to +0.3 ps
``u_loop.step[23:15]``                  ``u_loop.u_word_gate``             13, 14, 15  +0.0 to +0.2 ps
``u_loop.u_filter.step_next[23:15]``    ``u_loop.u_filter.u_step_gate``    0, 1, 2     +0.0 to +0.5 ps
======================================  =================================  ==========  =====================

The arrivals are at the slow corner in functional mode, against the mean of
the start flops on the same leaf.

Every new flop found an existing leaf with room, so no clock cell was added.
Hold into the new flops' D pins is 0.19 ns or more, and out of their Q pins
0.16 ns or more, the worst over both modes and both corners of the flow. The
two registers that the edit removes and adds again (``step[15]`` and
``step_next[15]``, whose reset value changed) count as one flop removed and
one added each.

Scan chain lengths, traced from each scan input before and after the edit:

=====  ========  ======  =====
Chain  Domain    Before  After
=====  ========  ======  =====
0      clk       762     762
1      clk       762     780
2      clk       762     768
3      clk       762     762
4      clk       762     762
5      clk       762     762
6      clk       757     757
7      ring_clk  696     696
=====  ========  ======  =====

Scope, from ``make eco-scope`` against release 1.1's final DEF (the frozen
check gave the same counts, with the 662 removed nets among the 2,577 nets
rerouted):

============================================  ======
Figure                                        Count
============================================  ======
Cells added                                   1,377
Cells removed                                 662
Cells resized                                 0
Start cells moved                             0
Clock cells added                             0
New nets                                      1,377
Start nets with changed pins, rerouted        348
Start nets rerouted with unchanged pins       190
Start fillers removed, new fillers            1,277, 927
Pins, outline, rows and tracks                unchanged
============================================  ======

Of the cells added, 613 are gates of the edit and 26 its registers. Setup
repair replaced 255 of the edit's gates, adding 471 rebuilt gates and 208
buffers, and the other repairs added 57 fanout and slew buffers and 2 hold
buffers.
The 190 start nets rerouted with unchanged pins are neighbours that the
router moved to make way.

Timing from the sign-off command, over both modes and three corners:

=================================  ===========  ===========
Figure                             Release 1.1  ECO
=================================  ===========  ===========
Setup slack, func slow (ns)        +0.973       +0.942
Hold slack, worst (ns)             +0.088       +0.088
Cell area (um2)                    730,735      738,691
Port skew, clk slow / fast (ns)    0.073/0.024  0.083/0.027
=================================  ===========  ===========

The hand-off views of the ECO passed every check of ``make eco-views``. Their
own timing of the netlist with the slow view parasitics gives setup
+0.873 ns and hold +0.255 ns in functional mode, against +0.879 and +0.255
for release 1.1's views.

Setup and hold slack are positive in both modes at every corner; the worst
hold is release 1.1's own path into an SRAM's write data at the fast corner.
The worst setup path runs through release 1.1's own logic from ``in_valid``
to ``u_loop.schedule_target[15]``. Its only new cell is a fanout buffer
(``fanout12759``) that repair put on ``in_valid``'s tree for the edit's new
loads. With the repair aimed at 0.7 ns and
at 0.9 ns, the sign-off command read the loop filter's new paths at
+0.696 ns (``product[12]`` to ``integrator[13]``) while the flow's own
extraction read +0.836 ns, so the aim was raised to 1.1 ns, for about 200
more repair cells.

The port skew row is the flow's own figure (``build/ctr_eco/reports/port_skew.tsv``), the
largest distance of a register that a data port meets through logic from the
mean arrival of every ``clk`` flop, since the sign-off command's clocks check
was not run.

The close-up below shows the added cells in red and repair's cells in amber,
around the loop filter and the ring registers.

.. image:: ../doc/images/eco_region.png
   :width: 600

Faults found at sign-off
------------------------

The sign-off command's logic checks on the layout of commit 29db005 failed:
``structure`` found a loop through ``eco_cell_259`` and ``eco_cell_260``,
and ``equiv`` and ``rtl`` found the next state of 172 registers different
(``u_loop.acc``, ``step`` and the ``step_next`` bits among them)::

    FAIL  structure    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (eco_cell_259, eco_cell_260)
    FAIL  equiv        fail registers: 172 of 6055 registers' next states differ from the synthesised netlist

A gate-level run of ``mode_change`` on that netlist failed too (``east port:
symbol 8894 ... missing``), while the edited synthesized netlist passed it.
There were two causes:

- A new pin was joined to the nearest copy of its signal, and the copy
  that ``eco_cell_259`` read was the one that the edit's own inverter pair
  ``eco_cell_259``, ``eco_cell_260`` made behind it. Joins now take only
  copies that a start cell drives. With that fixed, 57 registers still
  differed.
- An existing signal was looked up by its driver's name, but repair had
  moved names. In release 1.1's layout ``_00648_`` and ``_00646_`` carry the
  inverse of the synthesized netlist's signals of those names, and
  ``_00629_``, ``_01480_``, ``_05378_``, ``_13502_`` and ``_13540_`` other
  signals. ``eco/net_map.py`` now matches each of the edit's 360 existing
  signals to the layout net with the same values over 512 random register
  and port states of both netlists (``net map: 360 signals matched by
  value, 7 under another name``), and fails when a signal has no match (seen
  with a layout that lacks the removed logic: ``FAIL no layout net carries
  116 signals``).

After both fixes (commit 35413cb) ``structure`` and ``equiv`` passed, and
``mode_change`` passed on the layout netlist. The timing and scope figures
above did not change beyond a few picoseconds; the figures of the released
layout are in run record "Release run 1.2".

Checks seen to fail
-------------------

- ``make eco-base`` failed with one line appended to ``build/ctr/final.def``
  (``build/ctr/final.def: FAILED``) and passed again on the restored file.
- ``eco/scope.py`` exits 1 on a DEF with one start flop moved by one site
  (``cells moved: 1``).
- ``scripts/scan_shift.py`` on the ECO netlist with release 1.1's stitching
  report failed on chains 1 and 2 (``780 flops traced, 762 stitched``); with
  the ECO's own report it passed (``SCAN CHECK PASS: 8 chains shift
  exactly``).

What is not done
----------------

The frozen check fails as expected until the ECO configuration lists its
exceptions: placement names the 662 removed cells (listed in
``build/ctr_eco/reports/scope.txt``), and clock_tree the 26 new flops and the
two removed ones. The clocks, antenna, DRC, LVS, equivalence and rtl checks
of the sign-off command were not run on this layout; the flow's own antenna
check after the route found no violation. The equivalence of the layout with the edited
netlist rests on those checks, since the edit mapped the change list onto a
netlist that repair had changed.
