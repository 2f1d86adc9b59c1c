Release run 2.3
===============

Release 2.3 mends the send rule of release 2.2's RTL and lays the block out
again with the same flow, floorplan and constraints. Release 2.2 sent a
frame once four found headers in a row lay within a quarter sample of their
frame starts, and at the corners of the acquisition box its first sent
frames had body symbols up to 0.47 sample from their instants. A frame now
leaves only once ten found headers lie within a quarter sample with none
beyond it in between, a found header beyond it unsettles the run, and a
missed header counts neither way (design plan, "Phase tracker"; run record
"Ten headers and the sent instants"; design review, "Release 2.3 review").

Release 2.3 is commit 543d848. A fresh clone of it, with the locked folder
beside it, ran::

    make signoff THREADS=8
    make release
    make handoff SIGNOFF_RECORD="Release run 2.3"

``make signoff`` built everything from synthesis to the filled GDS and the
views, ran the whole sign-off run of ``signoff/ctr.toml`` and then the
project's checks on the same layout. Its synthesized netlist and routed DEF
(sha256 116178a3...) equal those of the main build of commit 91b24c8 byte
for byte, from which the integration guide's port and clock figures were
read. Its filled GDS has sha256 4cac848c.... ``make signoff`` took 61 min 26 s,
its DRC with the kit's main and extra rules 1,715 s, and exited with 0.

An earlier fresh clone of commit 2bd5d52, whose rule kept a run settled
until its end, was stopped during the flow once its record figures were
seen to be release 2.2's, and a second, of commit d9b2a24, once the model's
held-slope tests were seen to fail on the new rule (commit 8208321).

Layout
------

The flow's own figures, slow corner with 5% derates for setup, fast corner
for hold:

=========  ==============  ==============  =========  =========
Stage      Setup WNS ns    Hold WNS ns     Cells      Cell area
                                                      um2
=========  ==============  ==============  =========  =========
place      +0.693          -0.671          40,388     715,741
cts        +1.041          +0.100          42,948     755,924
route      +1.098          +0.108          44,353     770,692
finish     +1.088          +0.105          44,353     770,692
=========  ==============  ==============  =========  =========

The RTL adds two bits to the settle counter and its control, yet synthesis
gives 35,498 cells against 35,437 and the placement 124 more. The clock tree
reaches the flops 0.022 ns sooner with a spread of 0.147 ns, and the hold
pass inserts 1,037 cells against 922, 84 of the increase on functional
paths, within the target of 2,200.

Whole run
---------

::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack +1.016 ns and hold slack +0.083 ns over both modes and three
corners, port skew 0.049 ns and clock skew 0.167 ns at the slow corner (the
command's own measures), IR drop 0.067% (0.81 mV), 5.340 mW on the
workload, lines 97.1% and branches 94.8%, mutants 28 of 30 and 17 of 20 in
control (survivors 26, 28, 94, 102 and 103), and the record check passed
all 18 items. The bench's twelve runs took 66.9 s in all, which the command
notes against its guide of 40 s (known weakness 7)::

    PASS  bench        17 of 17 items passed, 116 s
            note: the runs took 67 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 890 s
    PASS  drc          3 of 3 items passed, 1715 s
    PASS  record       18 of 18 items passed, 0 s

The worst setup path at the slow corner in the functional mode now ends at
the settle counter, whose count is taken from the refined timing error as
it leaves the divider. The worst hold paths at the fast corner in each
mode:

======  ==============================================  ==============================================  =========
Check   Start                                           End                                             Slack ns
======  ==============================================  ==============================================  =========
Setup   ``u_loop.u_divider.negative``                   ``u_loop.close_count[3]``                       +1.016
Setup   ``u_farrow.multiplier[3]``                      ``u_farrow.g_channel[0].multiplicand[15]``      +1.038
Hold    ``u_corr.u_power.address[0]`` (func)            ``u_corr.u_power.u_sram.u_cp``                  +0.083
Hold    ``u_corr.u_power.best_power[2]`` (shift)        ``u_loop.u_divider.remainder[0]``               +0.106
======  ==============================================  ==============================================  =========

Project checks
--------------

Every project check passed on the same layout, in ``make signoff``:

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
Scan shift             ``SCAN CHECK PASS: 8 chains shift exactly``; chains of 814
                       (six), 810 and 699 flops
Four-state             ``XCHECK PASS: 12 cases, no control output unknown after
                       reset``
Clock tree             mean 2.764 ns, spread 0.147 ns (2.690 to 2.837), shift-mode
                       gap -0.014 ns, 1,037 hold cells, no buffer pair
Power states           ``power states: PASS (idle 9.2%, tracking 59.4%, gated
                       98.1%)``; 0.807, 5.220 and 8.792 mW of standard cells
Long tests             ``long tests: all passed``, 27 cases, the instant check in
                       each
Density                every rule met but TM2.c, which is left to the chip;
                       lowest windows 26.9% (Metal3) and 35.6% (Activ)
Fill timing            ``fill_timing: PASS setup +0.897 ns (slow func), hold +0.109
                       ns (fast func) with the fill``; +0.930 and +0.087 ns
                       without it in the views' timing
=====================  ==============================================================

Release run
-----------

``make release`` followed once the whole run's project checks had ended and
took 13 min 35 s::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults

It differed from the whole run only where the command's release bars
differ: its DRC left out the kit's extra rules (663 s), as the command
notes for a release of over 10,000 cells, and its bench runs took 59 s.

Hand-off set
------------

``make handoff`` took 5 min 36 s and wrote 14 files with a manifest that
names commit 543d848, a clean tree and the sign-off record "Release run
2.3". Against release 2.2's set (run record "Release run 2.2") every file
differs:

====================  ===================  ===================  ==========================================
File                  Release 2.2 bytes    Release 2.3 bytes    Why it differs
====================  ===================  ===================  ==========================================
GDS                   59,293,122           59,717,224           The new netlist's layout, with its fill
LEF                   80,518               82,315               Antenna figures only; outline, pins, pin
                                                                order, layers and obstructions unchanged
Liberty (3 corners)   514,806 to 517,922   508,455 to 516,143   Clock tree delays and port arcs of the new
                                                                layout
Netlists (2)          5,615,341 and        5,684,066 and        The mended RTL's netlist, its tree and
                      12,232,655           12,342,402           hold cells
SPEF (3 corners)      59,014,027 to -028   59,366,203 to -204   The new layout's wires
SDC (func, shift)     69,290 and 29,926    70,498 and 30,310    Reference pins of the port budgets, which
                                                                name the register nearest the new mean
Power report          2,184                2,184                Release 2.3's figures and commits, same
                                                                length
Register guide        15,094               15,261               Change the timing gains with a restart
====================  ===================  ===================  ==========================================

Against release 2.2
-------------------

The release 2.2 abstract below comes from the same flow run again on commit
4b0b4e1 in a build of its own, whose routed DEF (sha256 a13d5cc4...) is
release 2.2's. ``scripts/compare_lef.py`` compared the two abstracts::

    compare_lef: outline, 173 pins with their layers, shapes and order, and the obstructions are the released ones
    compare_lef: antenna figures differ on 136 of 173 pins
    compare_lef: largest ANTENNAMAXAREACAR 65.1877 released, 125.368 new
    compare_lef: passed

=========================================  ===============  ===============
Figure                                     Release 2.2      Release 2.3
=========================================  ===============  ===============
Sign-off setup / hold slack ns             +1.093 / +0.086  +1.016 / +0.083
``clk`` mean at the flops, slow ns         2.786            2.764
``clk`` spread at the flops, slow ns       0.178            0.147
Hold cells                                 922              1,037
Port skew ns                               0.044            0.049
Static IR drop                             0.115%           0.067%
Standard cells, full load / tracking /     8.708 / 5.096 /  8.792 / 5.220 /
idle, typical mW                           0.825            0.807
Power on the workload mW                   5.219            5.340
Mutants, all / control                     28 / 17          28 / 17
Coverage, lines / branches                 97.1% / 94.8%    97.1% / 94.8%
Bench runs in the whole run s              42.6             66.9
=========================================  ===============  ===============

Tracking power rises by 0.12 mW and full load by 0.08 mW on the new layout,
with 115 more hold cells and 0.4% more cell area; the share of each was not
traced. The largest antenna ratio at
a pin rises to 125.4, which the block's antenna check passes; the chip's
router sees it at that pin. The static drop falls to 0.067%, worst again
beside the ``clk`` multiplexer at the west edge (known weakness 20).

What was not run
----------------

The model's pull-in runs were not repeated, since the rule changes no loop
and their 40-frame stimuli are release 2.2's; the slow model tests, the box
and the restarts were (33 passed and the 3 listed expected failures). The
loop control unit bench ran at 24 lanes only. The review's cases for gains,
ranges and 16QAM decisions ran as scripts outside the tree (design review,
"Release 2.3 review"). The release 2.2 hand-off set was not built again; its
sizes come from its record.
