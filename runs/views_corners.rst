Timing views with one corner loaded
===================================

The hand-off timing models are written by ``make views``, one session a
corner (``flow/lib/view_model.tcl``). Each session reads its own corner's
cell and SRAM libraries alone, that corner's SPEF and the functional
constraints without port drivers. The abstract, netlists and parasitics come
from a session of their own (``flow/lib/views.tcl``), which writes no timing
model. This has been so since the views were first written (run record
"Hand-off views"), so nothing was changed to the way they are written.

To see what a session with several corners would give on the current
layout, the routed database of the flow on the kept floorplan (RTL 02519be,
run record "Flow of release 1.2's RTL on the kept floorplan") was loaded in
three ways with the slow corner as well, and a fast model was written from
each with the place-and-route tool's own model writer. Each was read back by
``flow/lib/check_model.tcl`` against the flat figures of the fast session.
The scripts were kept out of the project.

==========================  ====================================================
Session                     How the two corners were loaded
==========================  ====================================================
One corner (as written)     Fast libraries and fast SPEF only
Two libraries               Both corners' libraries read, no corner named,
                            fast SPEF
Two named corners           ``define_corners slow fast``, each corner's
                            libraries and SPEF, model written with
                            ``-corner fast``
Two scenes                  The flow's own way: a scene a corner with its
                            libraries and SPEF, model written with
                            ``-scene func_fast``
==========================  ====================================================

Results
-------

================================  ===========  ===========  ===========  ===========
Fast model figure                 One corner   Two          Two named    Two scenes
                                               libraries    corners
================================  ===========  ===========  ===========  ===========
``sym_valid`` clock to output     2.410 /      2.410 /      2.410 /      2.410 /
max / min ns                      2.137        2.137        2.137        2.137
``sym_q[0]`` clock to output      2.202 /      2.202 /      2.202 /      2.202 /
max / min ns                      1.980        1.980        1.980        1.980
``clk`` minimum period ns         3.223        3.223        7.517        7.517
``ring_clk`` minimum period ns    2.353        2.353        6.031        6.031
Nominal voltage, temperature      1.32 V,      1.08 V,      1.32 V,      1.32 V,
                                  -40 C        125 C        -40 C        -55 C
================================  ===========  ===========  ===========  ===========

The flat fast figures are ``sym_valid`` 2.410 and 2.137 ns. In this version
of the place-and-route tool, all four models gave the same port figures
within 0.1 ps, so the clock-to-output error that the first views record saw
(0.36 ns short with the slow corner loaded) did not come back. The extra
corner shows elsewhere: with named corners or scenes, the fast model takes
the slow corner's minimum period for both clocks, and with both libraries
read, it takes the slow library's operating conditions. A chip's timer can
pick a model by its conditions, and it checks the clock pins against the
minimum period, so either fault reaches the chip.

The port comparison of ``make views`` passes all four models, because their
port figures are right. ``scripts/check_views.py`` now also holds each
model's nominal voltage and temperature to the corner in its file name and
each clock's minimum period to the order fast, typical, slow. The views as
written pass. The same views with the fast model replaced failed::

    two scenes:
    check_views: FAIL fast model gives 1.32 V and -55.0 C, its name 1.32 V and -40.0 C
    check_views: FAIL minimum period of clk by corner {'fast': 7.51743, 'typ': 4.78722, 'slow': 7.51743} does not grow from fast to slow
    check_views: FAIL minimum period of ring_clk by corner {'fast': 6.03119, 'typ': 3.67007, 'slow': 6.03119} does not grow from fast to slow
    two libraries:
    check_views: FAIL fast model gives 1.08 V and 125.0 C, its name 1.32 V and -40.0 C

Not checked: the slow and typical models written with other corners loaded,
and the models in a chip's own timer.
