Power states at the typical corner
==================================

This is the first measurement of the three power states of the
specification's power requirement, made with ``make power-states``
(``scripts/power_states.py``). It took the routed netlist and DEF of the flow
at the RTL's own 24 lanes (RTL commit e108e72, finishing stage with 40,081
cells) and copied them into ``build/power``. The testbench and the three
power cases came from commit d03c66e.

OpenROAD extracted the routed wires with the kit's OpenRCX rules and timed the
functional mode's constraints on the built clock tree. Cells took the
platform's ``sg13g2_stdcell_typ_1p20V_25C`` Liberty and the SRAMs the kit's
``typ_1p20V_25C`` views.

Activity
--------

Each case ran twice on the netlist in the simulator, with the kit's cell and
SRAM models and their specify blocks off. The first run gave the bench's
verdict (all three passed) and the marks. The second dumped the block's nets
and cell pins between the marks and stopped 50 ps after the second. The
script then read the acquisition state and ``smp_valid`` back from each dump.

=========  ===========  ========================  ================  =================
State      Case         Window ns                 Samples accepted  Acquisition state
=========  ===========  ========================  ================  =================
Full load  power_full   422,708.8 to 842,742.4    8,400             coarse sweep
Tracking   workload     844,892.6 to 1,264,926.2  8,400             tracking
Idle       power_idle   2,678.0 to 422,708.8      0                 coarse sweep
=========  ===========  ========================  ================  =================

Every window is one PN420 frame (8,400 samples at one every 6 cycles). In each
state the dump annotated all 142,018 leaf pins (none unannotated), clock pins
included. OpenROAD's check of the dumped clock periods against the SDC found
no difference.

Results
-------

Power is in mW, for the whole window. Cells are the sequential, combinational
and clock groups together. The clock group is the clock tree's buffers and
the clock gates, and the flops' clock pins count as sequential.

=========  =====  ========  =========  =======  ===========  =====  =====
State      Cells  Internal  Switching  Leakage  Clock group  SRAMs  Total
=========  =====  ========  =========  =======  ===========  =====  =====
Full load  9.465  6.571     2.885      0.009    3.432        0.128  9.593
Tracking   5.778  3.930     1.839      0.009    2.594        0.148  5.926
Idle       2.378  1.821     0.548      0.009    1.670        0.002  2.380
=========  =====  ========  =========  =======  ===========  =====  =====

=================================  ================================  =====  ======
Figure                             Measured                          Limit  Result
=================================  ================================  =====  ======
Idle over full load, cells         25.1%                             15%    missed
Tracking over full load, cells     61.0%                             75%    met
Flops behind a clock gate          96.9% (5,654 of 5,834)            90%    met
=================================  ================================  =====  ======

A flop counts as gated when its clock pin, traced back through buffers and
inverters, reaches the output of an ``sg13g2_slgcp_1``. Of the 180 ungated
flops, 148 are port registers (50 on ``clk``, 98 on ``ring_clk``), which the
architecture allows to share an ungated clock level. Without them the share
is 99.4%. The other 32 are the reset and crossing synchronizers, the ring
crossing's handshake flops and ``u_ring.u_core.interval_count``.

Why idle misses
---------------

::

    idle cells by part (mW): clock tree above the gates 1.225, ungated flops 0.471, clock tree below the gates 0.373, flops behind gates 0.226, logic and data buffers 0.046, clock gates 0.039
    idle registers (mW): u_nco.phase 0.165, in_i (ungated) 0.062, in_q (ungated) 0.062, sym_q (ungated) 0.052, sym_i (ungated) 0.052, ...

Three things keep the idle state at 2.38 mW, against 1.42 mW allowed.

The clock trunk runs in every state. On ``clk``, 167 buffers lie between
``u_clk_mux`` and the first gates, and they draw 1.12 mW (the ring clock's 55
add 0.11 mW). Besides 8 unit gates, this trunk feeds 71 ungated flops and the
``A_CLK`` pins of the four frame buffer macros. The tree builder places those
sinks 24 to 27 buffers deep, to match the latency of the gated branches.
Buffers that feed only the ungated flops take 0.37 mW, those that feed only
the macros 0.19 mW, and those that feed both 0.14 mW.

The NCO stays clocked after the configuration's restart. ``nco_restart`` is
set by a restart and cleared only by the next sample, and in ``ctr_nco`` it
enables ``u_gate_unit`` and ``u_gate_phase``. With no sample in the idle frame,
the NCO's clock branch runs in every cycle (0.34 mW), and so do the flops on
it, mostly the 32 ``phase`` flops (0.19 mW in all).

The ungated flops themselves take 0.47 mW: 0.38 mW for the 71 on ``clk`` and
0.10 mW for the 109 on ``ring_clk``.

Suggested RTL changes
---------------------

These changes are not made, and their effect is an estimate from this run's
instance figures.

* Clear the NCO phase in the restart's own cycle, and let the unit and phase
  gates see only that cycle, while the held restart still selects the zero
  phase for the lookup (``ctr_loop``, ``ctr_nco``). About 0.52 mW comes off
  idle.
* Put the core domain's port registers behind one common gate, opened for an
  incoming sample and for an east-port symbol, and gate each frame buffer
  macro's clock in ``ctr_sram_fb`` with its access enable one cycle ahead. The
  buffers that serve only those sinks then stop with their gates, and the
  port registers stop in idle. About 0.8 mW comes off idle, and about 0.5 mW
  off full load.

Together they would bring idle to about 1.1 mW against about 9.0 mW at full
load, near 12%, which meets the limit with little margin. The trunk's depth to
ungated sinks is also the clock tree stage's choice, and the flow could
shorten it.

Estimated and unchecked
-----------------------

* SRAM power rests on the internal power tables of the kit's Liberty. It is
  0.13 mW at full load and 0.15 mW in tracking, and the limits, which are on
  standard-cell power, do not count it.
* The simulation has no delays, so glitches are not counted.
* The simulator starts the netlist unknown. At the window's start 5,146
  (full load), 5,062 (tracking) and 14,831 (idle) of the 40,309 block nets
  were unknown, and in tracking none were left at the end. An unknown net that
  holds counts no transitions. The full-load window of the previous routed
  copy of the same RTL, rerun from a random two-state start, gave the same
  power to three digits (9.49 mW), so the unknown nets do not move the
  figures.
* Each state is one frame from one stimulus seed. Scan shift and static IR
  drop were not run.

Bad input
---------

In a copy of this run under ``build/power_bad`` the full-load and idle dumps
were swapped. The script read idle as 398.0% of full load and tracking as
242.9%, both window checks failed, and it exited with status 1::

    power: FAIL full window: 0 samples, not one PN420 frame of 8400
    power: FAIL idle window: smp_valid is not held low (8400 samples)
    power states: FAIL (idle 398.0%, tracking 242.9%, gated 96.9%), missed idle, tracking, 2 check(s) failed: ...

Run time
--------

The whole run took 10 min 9 s: extraction 28 s, the two simulations of each
case 75 s (full load), 76 s (tracking) and 8 s (idle), and power analysis
232 s, 139 s and 47 s, most of it reading the dumps (1.5 GB, 0.86 GB and
0.22 GB).

Second run: idle clocking cut
-----------------------------

The second run measured the routed netlist of RTL commit 119c36f against the
first run's RTL e108e72, with the same script and options
(``python3 scripts/power_states.py --source build/ctr_powerfix --work
build/power_fix``). The flow was built from 119c36f's RTL in a folder of its
own, ``build/ctr_powerfix``. The testbench and the three power cases came from
commit ea92735, where they are the same files as in d03c66e.

Changes
~~~~~~~

* ``nco_restart`` is a one-cycle pulse in the cycle after the restart, in
  place of a level held until the next sample. ``ctr_nco`` is unchanged: the
  pulse clocks its phase bank once and clears phi, and a sample that meets the
  pulse (an immediate restart one cycle before a sample) still looks up phase
  0. A deferred restart's pulse comes after its frame-start sample, so that
  sample keeps its phase. The NCO's clocks then stop for the whole idle frame.
* Each of the four frame buffer macros and the power SRAM takes ``A_CLK``
  through its own gate, enabled by the same term as its ``A_MEN``, so a macro
  is clocked only in its access cycles and never in test mode.
* The core's 50 port registers (``in_*``, ``sym_*``) share one gate,
  ``u_port_gate``, which opens for ``smp_valid``, ``in_valid``,
  ``east_valid`` or ``sym_valid``. They stay on one clock level, as the
  design review's rule on port registers requires.
* In the ring crossing's core side, the handshake registers (``core_waking``,
  ``core_down``, ``armed``, ``cfg_ack``, ``cfg_load``, ``snapshot_request``)
  share a gate that opens when one of them can change, and
  ``interval_count`` has a gate that closes while the count waits at its end.
  The synchronizers and the reset synchronizers stay on the ungated clock.

Results
~~~~~~~

Power is in mW at the typical corner, for one PN420 frame, as in the first run.

=========  ===========  =====  ========  =========  =======  ===========  =====
State      RTL          Cells  Internal  Switching  Leakage  Clock group  SRAMs
=========  ===========  =====  ========  =========  =======  ===========  =====
Full load  e108e72      9.465  6.571     2.885      0.009    3.432        0.128
Full load  119c36f      9.075  6.253     2.812      0.009    3.235        0.124
Tracking   e108e72      5.778  3.930     1.839      0.009    2.594        0.148
Tracking   119c36f      5.525  3.707     1.808      0.009    2.494        0.115
Idle       e108e72      2.378  1.821     0.548      0.009    1.670        0.002
Idle       119c36f      1.265  0.931     0.326      0.009    1.030        0.002
=========  ===========  =====  ========  =========  =======  ===========  =====

================================  ====================  ====================  =====  ======
Figure                            e108e72               119c36f               Limit  Result
================================  ====================  ====================  =====  ======
Idle over full load, cells        25.1%                 13.9%                 15%    met
Tracking over full load, cells    61.0%                 60.9%                 75%    met
Flops behind a clock gate         96.9% (5,654/5,834)   98.0% (5,716/5,833)   90%    met
================================  ====================  ====================  =====  ======

The idle state by part, in mW::

    e108e72: clock tree above the gates 1.225, ungated flops 0.471, clock tree below the gates 0.373, flops behind gates 0.226, logic and data buffers 0.046, clock gates 0.039
    119c36f: clock tree above the gates 0.905, ungated flops 0.136, flops behind gates 0.087, clock tree below the gates 0.053, logic and data buffers 0.047, clock gates 0.037

The 117 flops left ungated are the ring's 98 port registers and 19
synchronizer and reset synchronizer stages (8 on ``clk``). The buffers above
the gates fell from 222 to 179, and they still draw 0.905 mW in idle, which
is now the largest part. Idle meets its limit by 1.1 points (0.10 mW).

The run took 13 min 13 s: extraction 48 s, the simulations 128 s, 129 s and
11 s, and power analysis 283 s, 144 s and 48 s.

Flow figures
~~~~~~~~~~~~

The flow's own figures of ``build/ctr_powerfix`` (slow corner with derates for
setup, fast corner for hold):

=======  ============  ======  ============  ======  =============  ===========
Stage    Setup WNS ns  TNS ns  Hold WNS ns   Cells   Cell area um2  Utilization
=======  ============  ======  ============  ======  =============  ===========
place    0.836         0.00    -0.545        36,609  651,941        53.2%
cts      0.752         0.00    0.100         39,633  696,423        55.0%
route    0.784         0.00    0.100         40,213  701,625        55.2%
finish   0.781         0.00    0.060         40,213  701,625        55.2%
=======  ============  ======  ============  ======  =============  ===========

The global router ended without overflow (usage 17.8%), and the detailed
router with no violation.

The sign-off command's slack and clock checks ran on this build, from a copy of
the configuration whose files point at ``build/ctr_powerfix``. Slack passed 36
of 36 items (setup 0.784 ns, hold 0.028 ns over both modes and three corners),
and the clock checks 13 of 13. The core's port registers lie within 0.106 ns
of their mean clock arrival at the slow corner (0 of 50 over 0.5 ns), and the
gating check from ``smp_valid`` to ``u_port_gate`` has 2.41 ns of slack::

    0.10564 ns (at most 0.5), sym_frame_start$_DFFE_PP0P_/CLK at 3.98, mean 3.874; 0 of 50 port registers over
    2.4129 ns (at least 0), smp_valid to u_port_gate.u_cell/GATE

Verification
~~~~~~~~~~~~

The sign-off command's bench passed 16 of 16 runs, and its mutant check
caught 27 of 30 (90%) over all and 15 of 20 (75%) in control, the same as
before. The four-state check (``scripts/xcheck.py``) passed its 11 cases, and
the crossing check passed 7 of 7 on the routed design of
``build/ctr_powerfix``. The unit testbenches of loop control (six scripts and
four replays at 24 lanes), the tracker (six cases), the correlator (eleven
cases at 24 lanes) and the ring (two seeds) passed.

The loop testbench now fails when ``nco_restart`` stays high for more than one
cycle, and it takes a pulse since the last sample as that sample's restart.
Run against e108e72's loop control it stopped at the first apply. With every
apply of the mode-change and acquisition scripts moved to the cycle before a
sample, the trace held two immediate restarts whose pulse met a sample, and
the check passed. The ring testbench expected ``TIMING_GAINS`` to reset to
0x820, and failed on both RTL versions. It now expects the register map's
0x220. With ``cfg_load`` left out of the handshake gate's enable it failed
3,094 checks, and the tracker testbench failed its PN420 case when the frame
buffer gates opened only for reads.

Not checked
~~~~~~~~~~~

* Of the sign-off command's timing group, only the slack and clock checks ran
  on this build. The other timing checks (corners, parasitics, electrical,
  constraints, exceptions) and the layout and deck groups were not run.
* The hand-off views, the integration guide's pin timing, scan shift and the
  equivalence check still rest on the e108e72 build.
* The caveats of the first run hold here too: one frame and one seed per state,
  no glitches, and SRAM power from the kit's Liberty tables.

Closure layout
--------------

``make power-states`` ran on a copy of the layout that the flow at commit
5875d27 built from the RTL frozen at 5f40510, with the flow changes of
c37b5fc that removed the buffer trees on constant nets (38,087 placed cells,
42,093 after routing). It took the routed netlist and DEF, extracted them,
simulated the three cases with the testbench of commit db71fe9 and wrote
``power_report.rst``, in 6 min 47 s::

    power: copied build/ctr/final.v and build/ctr/final.def (routed), RTL 5f40510
    power: full window: 8400 samples accepted, acquisition state codes [0], 5684 of 42751 nets unknown at the start
    Flops behind a clock gate: 5908 of 6025, 98.1% (limit 90%); 98 of the 117 ungated are port registers, 99.7% without them
    idle cells by part (mW): clock tree above the gates 0.937, ungated flops 0.136, flops behind gates 0.088, clock tree below the gates 0.052, logic and data buffers 0.041, clock gates 0.037
    power states: PASS (idle 13.8%, tracking 61.7%, gated 98.1%)

Every dump annotated all leaf pins. The earlier layout of the same RTL is
the one of the run record "Hand-off set built twice". Power is in mW at the
typical corner over one PN420 frame, and the SRAM figures are estimates from
the kit's scalar models:

=========  ==============  =============  =========  =============  ==============  =====
State      Layout          Clock network  Registers  Combinational  Standard cells  SRAMs
=========  ==============  =============  =========  =============  ==============  =====
Full load  Earlier         3.100          3.681      2.300          9.081           0.124
Full load  Closure         3.400          3.679      2.308          9.387           0.124
Tracking   Earlier         2.261          1.838      1.449          5.547           0.115
Tracking   Closure         2.500          1.836      1.455          5.792           0.115
Idle       Earlier         0.970          0.224      0.012          1.206           0.002
Idle       Closure         1.054          0.224      0.014          1.291           0.002
=========  ==============  =============  =========  =============  ==============  =====

================================  ====================  ====================  =====  ======
Figure                            Earlier layout        Closure layout        Limit  Result
================================  ====================  ====================  =====  ======
Idle over full load, cells        13.3%                 13.8%                 15%    met
Tracking over full load, cells    61.1%                 61.7%                 75%    met
Flops behind a clock gate         98.1% (5,908/6,025)   98.1% (5,908/6,025)   90%    met
================================  ====================  ====================  =====  ======

Registers and logic are unchanged within 0.01 mW. The clock network grew by
0.30 mW at full load, 0.24 mW in tracking and 0.08 mW in idle, in line with
the longer clock trees of this layout (run record "Hand-off views", section
"Views of the closure layout"). Idle keeps 1.2 points of margin to its
limit.

Not checked here: the caveats of the first run hold (one frame and one seed
per state, no glitches, SRAM power from the kit's scalar tables), and the
sign-off command was not run on this layout.
