Release run 2.2
===============

Release 2.2 mends two faults of release 2.1's RTL and lays the block out
again with release 2.1's flow, floorplan and constraints:

* Loop control sent a frame once its header was found and both carrier
  estimates had run, so after an acquisition or a restart at a sample clock
  offset frames left during the timing loop's pull-in, up to 5.4 samples off
  their headers in the model's acquisition box. A frame now leaves only once
  four found headers in a row lie within a quarter sample of their frame
  starts (design plan, "Phase tracker"; run record "Send rule and the settled
  timing").
* The core showed its reset to the ring only until the fourth ``clk`` edge
  after ``rst_n`` rose, shorter than a ring period, so a reset of one or two
  ``clk`` cycles could pass unseen and an apply that it cut was lost without
  a sign. The core now holds the indication until the ring's view of it
  returns through a synchronizer, and the ring shows it one ring cycle
  beyond that view (interface description, "Resets").

Release 2.2 is commit 4b0b4e1. A fresh clone of it, with the locked folder
beside it, ran::

    make signoff THREADS=8
    make release
    make handoff SIGNOFF_RECORD="Release run 2.2"

``make signoff`` built everything from synthesis to the filled GDS and the
views, ran the whole sign-off run of ``signoff/ctr.toml`` and then the
project's checks on the same layout. Its synthesized netlist and routed DEF
(sha256 a13d5cc4...) equal those of the main build of commit 623e9d8 byte for
byte, from which the integration guide's port and clock figures were first
read. Its filled GDS has sha256 d6ffb600.... ``make signoff`` took
55 min 59 s, its DRC with the kit's main and extra rules 1,578 s, and
exited with 0.

Layout
------

The flow's own figures, slow corner with 5% derates for setup, fast corner
for hold:

=========  ==============  ==============  =========  =========
Stage      Setup WNS ns    Hold WNS ns     Cells      Cell area
                                                      um2
=========  ==============  ==============  =========  =========
place      +0.797          -0.638          40,264     715,594
cts        +1.097          +0.100          43,031     758,532
route      +1.109          +0.096          43,419     763,946
finish     +1.109          +0.096          43,419     763,946
=========  ==============  ==============  =========  =========

Two flow faults showed on the first netlist with the reset handshake, and
were mended before this run:

* The routed hold pass merges two ``sg13g2_dlygate4sd2_1`` in a row into one
  ``sd3``. Where it kept a cell that the ECO had locked, the longer cell
  overlapped a scan flop, legalization could not move it, the router left
  one Metal1 short beside it and the finishing stage's placement check
  stopped the flow (``DPL-0033``). A merged cell is now unlocked and
  legalized with the new cells.
* The synchronizers' legs above the gates rounded their pad count down, as
  for a lead, although their lead is 0. Two more flops there (the reset's
  return) left them at 2.721 to 2.802 ns against a target of 2.836 ns, and
  the ``clk`` spread was 0.222 ns, over the target of 0.22 ns. Rounded to
  the nearest pad they sit at the mean.

A trial sign-off run on that netlist then failed the crossing check, whose
entry named the ring's returned view by its net and not by the synchronizer's
output register; the entry now names ``u_ring.u_regs.u_core_down_sync.q``.

Two runs toward this release stopped short. A fresh clone of commit
623e9d8 built the same layout (routed DEF sha256 a13d5cc4...) and gave
``SIGNOFF PASS ctr: 30 passed``, but its ``make long-tests`` stopped in the
generator at ``long_pull_in``: the case's 72 frames of stream ended before
the first frame that the send rule lets leave (model frame 75). The case
runs 80 frames since commit d31c180. A fresh clone of commit af86824 was
stopped during routing once the model's case test was seen to fail on
``pull_in``, which sends nothing under the send rule and is now counted
among the silent cases (commit 4b0b4e1). The first run's mutant check
caught 27 of 30, with mutant 11 surviving, before ``pn595`` moved to a new
seed (known weakness 6).

Whole run
---------

::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack +1.093 ns and hold slack +0.086 ns over both modes and three
corners, port skew 0.044 ns and clock skew 0.177 ns at the slow corner (the
command's own measures), IR drop 0.115% (1.37 mV), 5.219 mW on the
workload, lines 97.1% and branches 94.8%, mutants 28 of 30 and 17 of 20 in
control (survivors 26, 28, 94, 102 and 103), and the record check passed
all 18 items. The bench's twelve runs took 42.6 s in all, which the command
notes against its guide of 40 s (known weakness 7)::

    PASS  bench        17 of 17 items passed, 115 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    PASS  crossings    7 of 7 items passed
    PASS  mutants      2 of 2 items passed, 645 s
    PASS  drc          3 of 3 items passed, 1578 s
    PASS  record       18 of 18 items passed, 0 s

The worst setup paths at the slow corner in the functional mode, and the
worst hold paths at the fast corner in each mode:

======  ==============================================  ==============================================  =========
Check   Start                                           End                                             Slack ns
======  ==============================================  ==============================================  =========
Setup   ``u_nco.cosine_operand[1]``                     ``u_nco.product[23]``                           +1.093
Setup   ``u_corr.u_power.u_sram.u_cp`` (read)           ``u_corr.u_power.u_sram.read_data[4]``          +1.106
Hold    ``u_corr.u_power.value[3]`` (func)              ``u_corr.u_power.u_sram.u_cp``                  +0.086
Hold    ``u_track.slot0_symbol[8]`` (func)              ``u_track.u_sram.u_fb3``                        +0.088
Hold    ``u_track.frames_sent[6]`` (shift)              ``u_ring.u_core.snapshot_status[15]``           +0.095
======  ==============================================  ==============================================  =========

Project checks
--------------

Every project check passed on the same layout, in ``make signoff``:

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
Scan shift             ``SCAN CHECK PASS: 8 chains shift exactly``; chains of 814
                       (six), 808 and 699 flops
Four-state             ``XCHECK PASS: 12 cases, no control output unknown after
                       reset``
Clock tree             mean 2.786 ns, spread 0.178 ns (2.699 to 2.877), shift-mode
                       gap +0.031 ns, 922 hold cells, no buffer pair
Power states           ``power states: PASS (idle 9.5%, tracking 58.5%, gated
                       98.1%)``; 0.825, 5.096 and 8.708 mW of standard cells
Long tests             ``long tests: all passed``, 24 cases, ``long_pull_in``
                       among them
Density                every rule met but TM2.c, which is left to the chip;
                       lowest windows 27.0% (Metal2) and 35.6% (Activ)
Fill timing            ``fill_timing: PASS setup +0.917 ns (slow func), hold +0.094
                       ns (fast func) with the fill``; +0.999 and +0.087 ns
                       without it in the views' timing
=====================  ==============================================================

Release run
-----------

``make release`` followed once the whole run's sign-off command had ended,
beside the project's checks, and took 10 min 52 s::

    SIGNOFF PASS ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults

It differed from the whole run only where the command's release bars
differ: its DRC left out the kit's extra rules (569 s), as the command
notes for a release of over 10,000 cells, and its bench runs took 54 s
beside the density check.

Hand-off set
------------

``make handoff`` took 4 min 27 s and wrote 14 files with a manifest that
names commit 4b0b4e1, a clean tree and the sign-off record "Release run
2.2". Against release 2.1's set (run record "Release run 2.1") every file
differs:

====================  ===================  ===================  ==========================================
File                  Release 2.1 bytes    Release 2.2 bytes    Why it differs
====================  ===================  ===================  ==========================================
GDS                   59,536,050           59,293,122           The new netlist's layout, with its fill
LEF                   81,253               80,518               Antenna figures only; outline, pins, pin
                                                                order, layers and obstructions unchanged
Liberty (3 corners)   508,717 to 519,030   514,806 to 517,922   Clock tree delays and port arcs of the new
                                                                layout
Netlists (2)          5,633,052 and        5,615,341 and        The mended RTL's netlist, its tree and
                      12,271,913           12,232,655           hold cells
SPEF (3 corners)      59,379,087 to -088   59,014,027 to -028   The new layout's wires
SDC (func, shift)     70,182 and 29,862    69,290 and 29,926    Reference pins of the port budgets, which
                                                                name the register nearest the new mean
Power report          2,184                2,184                Release 2.2's figures and commits, same
                                                                length
Register guide        13,906               15,094               The ring's edges, the core reset's rules
                                                                and the step range
====================  ===================  ===================  ==========================================

Against release 2.1
-------------------

The figures of release 2.1 below come from the same targets run again on
commit d030a8b in a build of its own, which reproduced release 2.1's
integration guide figures. ``scripts/compare_lef.py`` compared the two
abstracts::

    compare_lef: outline, 173 pins with their layers, shapes and order, and the obstructions are the released ones
    compare_lef: antenna figures differ on 120 of 173 pins
    compare_lef: largest ANTENNAMAXAREACAR 57.4203 released, 65.1877 new
    compare_lef: passed

=========================================  ===============  ===============
Figure                                     Release 2.1      Release 2.2
=========================================  ===============  ===============
Sign-off setup / hold slack ns             +0.930 / +0.081  +1.093 / +0.086
``clk`` mean at the flops, slow ns         2.877            2.786
``clk`` spread at the flops, slow ns       0.198            0.178
Hold cells                                 1,047            922
Port skew ns                               0.048            0.044
Static IR drop                             0.075%           0.115%
Standard cells, full load / tracking /     8.813 / 5.088 /  8.708 / 5.096 /
idle, typical mW                           0.814            0.825
Power on the workload mW                   5.211            5.219
Mutants, all / control                     28 / 17          27 / 17
Coverage, lines / branches                 97.1% / 94.4%    97.1% / 94.8%
=========================================  ===============  ===============

The two new synchronizer flops of the reset's return sit above the gates on
the synchronizers' legs, which keep 23 cells and 0.141 mW. Workload power
rises by 8 uW and idle by 11 uW. The
static drop rose again, to 0.115%, worst at a buffer beside the ``clk``
multiplexer at the west edge (known weakness 20). Mutant 11 survives since
``pn595`` was generated again (known weakness 6).

What was not run
----------------

The model's pull-in and slow timing-step runs were not repeated for the
send rule; the acquisition box was (run record "Send rule and the settled
timing"). The loop control unit bench ran at 24 lanes only. No design review
by others looked at the send rule, which changes what leaves the east port.
