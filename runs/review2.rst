Flow after the second review
============================

The second review's fixes (carrier estimate in the first tracking frame, the
send rule for faded headers, the peak lane taken from the frame's own powers,
design review S1 to S3) changed the correlator, loop control and the phase
tracker. The RTL was frozen again at commit 5f40510, and the flow ran from
synthesis to the hand-off views in a clean build folder with
``make finish gds views``, four threads a tool.

Flow
----

Synthesis gave 33,463 cells and 6,025 registers, against 32,153 and 5,833 at
the first freeze. The added cells are the centre lane's half and full sums,
the peak lane's neighbour history in the power controller, the wider serial
multiplier of the loop filter for the estimate's constant, and their clock
gates. At 52% the floorplan grew to a core of 2,256.96 x 1,130.22 um::

    floorplan: cells 643914 um2, macros 680130 um2, core 2256.96 x 1130.22 um, die 2277.12 x 1152.90 um, aspect 2.00
    report: place: setup wns 0.789 tns 0.00, hold wns -0.661, cells 38222, cell area 677203 um2, ... utilization 53.2%
    report: cts: setup wns 0.830 tns 0.00, hold wns 0.100, cells 41102, cell area 720478 um2, ... utilization 54.9%
    report: route: setup wns 0.938 tns 0.00, hold wns 0.101, cells 42192, cell area 729353 um2, ... utilization 55.3%
    report: finish: setup wns 0.952 tns 0.00, hold wns 0.073, cells 42192, cell area 729353 um2, ... utilization 55.3%

Detailed routing ended with no violation and the antenna check with none.
The worst setup paths stay those of the first freeze (squarer, CORDIC, the
filter's integrator); the new subtraction of the half sum ahead of the
CORDIC's input register is not among them.

=========================  =======  =======  =======  ==============
Figure                     119c36f  5f40510  Change   Source
=========================  =======  =======  =======  ==============
Synthesized cells          32,153   33,463   +4.1%    synthesis
Placed cells               36,609   38,222   +4.4%    placement
Routed cells               40,213   42,192   +4.9%    finishing stage
Setup slack, slow (ns)     +0.781   +0.952            finishing stage
Hold slack, fast (ns)      +0.060   +0.073            finishing stage
Utilization routed         55.2%    55.3%             finishing stage
=========================  =======  =======  =======  ==============

Project checks
--------------

Each of the project's own checks ran on this layout and the cases of commit
16f41a0.

* ``make scan-check``: the eight chains shift exactly, with 762, 762, 762,
  762, 762, 762 and 757 flops on ``clk`` and 696 on ``ring_clk``
  (``SCAN CHECK PASS``, 4.3 s).
* ``make xcheck``: all twelve bench cases pass in four states with
  X-initialised SRAMs, and no control output is unknown after reset
  (``XCHECK PASS``, 12.3 s).
* ``make long-tests``: all seven long cases pass on the RTL, among them the
  new ``long_acquire_pn595`` (header at sweep position 8,600) and
  ``long_reset_move`` (core reset in tracking, then the header moved by 100
  samples and found by the first sweep on the reset values).
* ``make power-states``, on the routed netlist at the typical corner, one
  PN420 frame a state, first with the cases of commit 16f41a0::

      State         Cells  Internal Switching  Leakage    Clock    SRAMs    Total
      Full load     9.081     6.209     2.863    0.009    3.100    0.124    9.205
      Tracking      4.616     3.009     1.598    0.009    1.782    0.112    4.728
      Idle          1.206     0.888     0.308    0.009    0.970    0.002    1.207
      Tracking / full load, cells: 50.8% (limit 75%)

Tracking fell from 60.9% to 50.8% of full load, while the window stayed
where it was, around frame 2 of the ``workload`` case. Under the new send rule
the first frame of a tracking run is not sent, so in frame 2 nothing left the
east port, and the tracker's buffer reads and the 10-bit derotator were idle.
The window measured less than the tracking state does. The marks were moved
to frame 3, in which frame 2 leaves (commit 541c3e0), and the run repeated::

      State         Cells  Internal Switching  Leakage    Clock    SRAMs    Total
      Full load     9.081     6.209     2.863    0.009    3.100    0.124    9.205
      Tracking      5.547     3.644     1.893    0.009    2.261    0.115    5.662
      Idle          1.206     0.888     0.308    0.009    0.970    0.002    1.207
      Idle / full load, cells: 13.3% (limit 15%)
      Tracking / full load, cells: 61.1% (limit 75%)
      Flops behind a clock gate: 5908 of 6025, 98.1% (limit 90%)

Idle is 13.3%, against 13.9% at the first freeze, and the clock trunk above
the gates (0.851 mW) is still its largest part.

First whole sign-off run and the mutants
----------------------------------------

A whole run of the sign-off command on this layout, with the cases of commit
541c3e0, passed every check it reached, LVS included, except the mutants::

    FAIL  mutants      1 of 2 items passed, 1013 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
            note: survivor 1 (all): rtl/ctr_loop.sv:851: bit 0 of a constant inverted in 'average_count + 5'd1', ...
            note: survivor 11 (all): rtl/ctr_divider.sv:83: u_loop.u_divider.trial[9] inverted in 'remainder <= shifted;', ...
            note: survivor 23 (all): rtl/ctr_loop.sv:883: the value after 'peak_expected <= 1'b0;' inverted, ...
            note: survivor 26 (all): rtl/ctr_loop.sv:907: u_loop.peak_below is never reset
            note: survivor 28 (all): rtl/ctr_loop.sv:685: bit 2 of the value after 'if (sweeping & sweep_wrap) begin' stuck at 1 ...

The run was stopped during DRC, since it could no longer pass. The changed
RTL had changed the draw of 30 mutants, and 14 of 20 in control logic still
passed. Of the five survivors, 1 and 28 change the fine search's and the
sweep's frame counts and show only after 22 or 31 frames, longer than the
bench allows, 26 resets a register that is always written before it is read,
and 23 keeps a flag set that the next window sets anyway. Survivor 11 flips
bit 9 of the refinement divider's remainder. At the usual input level (rms
520) the divisor is about 4 x 10^7, and a model of the divider with random
numerators changed the quotient in 0.07% of divisions at that size, so no
case's few tracked headers met one. The ``pn595`` case now runs at an input
level of rms 24, where the divisor is about 90,000 and the same model changed
the quotient in 24% of the divisions at that size (51% at
40,000). With the mutant
written by hand into a copy of the RTL, ``pn595`` then fails at its status
check (``TIMING_ERROR reads 00000fd0, expected 000010d0``), and passes on the
RTL itself. The mutant check alone then passed on the same draw::

    PASS  mutants      2 of 2 items passed, 743 s

with survivors 1, 23, 26 and 28 over all modules (26 of 30) and six in
control logic (14 of 20).
