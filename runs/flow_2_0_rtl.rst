Flow of the release 2.0 RTL on the kept floorplan
=================================================

The release 2.0 RTL adds half sums on the three central correlator lanes,
the carrier estimate from the peak lane's own sums, the send rule, and the
PN945 repeat check with its two check windows and the move (design plan,
release 2.0). It was merged at commit 7675c53 (RTL f39c923) and taken
through the whole flow on release 1.2's kept floorplan with ``make finish
views THREADS=8``, beside other jobs on the machine: 1 min 48 s from
synthesis to the finishing stage. The figures are compared with the flow of
release 1.2's RTL on the same floorplan (run record "Flow of release 1.2's
RTL on the kept floorplan", RTL 02519be).

Size and stages
---------------

=============  ==========  ==========  ==========  ==========  ========  ========  ===========  ===========
Stage          Cells       Cells       Setup ns    Setup ns    Hold ns   Hold ns   Utilization  Utilization
               02519be     7675c53     02519be     7675c53     02519be   7675c53   02519be      7675c53
=============  ==========  ==========  ==========  ==========  ========  ========  ===========  ===========
Synthesis      33,392      35,568      -1.243      -1.079      --        --        --           --
Floorplan      --          --          --          --          --        --        51.9%        53.4%
Placement      37,903      40,346      +0.582      +0.801      -0.597    -0.550    53.2%        54.7%
Clock tree     41,048      43,317      +0.820      +0.887      +0.100    +0.100    54.9%        56.4%
Routing        42,242      44,552      +0.843      +0.940      +0.100    +0.101    55.3%        56.8%
Finishing      42,242      44,552      +0.918      +0.937      +0.090    +0.090    55.3%        56.8%
=============  ==========  ==========  ==========  ==========  ========  ========  ===========  ===========

Synthesis counts 6,385 registers, 336 more than release 1.2's RTL. The new
RTL's cell area at the floorplan is 682,389 um2, so the kept core of
2,256.96 x 1,130.22 um gives 53.4% at the RTL freeze against the plan's
52%, within the floorplan check's 3 points. Setup is the flow's own at the
slow corner and hold its own at the fast corner. Global routing had no
overflow (19.3% of the resources used), detailed routing left no violation
and no antenna fault, and the wire length grew from 1,986,940 to 2,125,535
um. The floorplan's DEF items (die, rows, tracks, SRAM places, pins, power
grid and the scan channel's blockage) are the same as release 1.2's, as in
the earlier run, and ``make views`` passed every check.

The abstract against release 1.2's::

    compare_lef: outline, 173 pins with their layers, shapes and order, and the obstructions are the released ones
    compare_lef: antenna figures differ on 130 of 173 pins
    compare_lef: largest ANTENNAMAXAREACAR 133.178 released, 172.245 new

The largest antenna ratio is on ``test_mode`` in both: 133.2 on Metal2 in
release 1.2 and 172.2 on Metal5 here, against the kit's cumulative limit of
200. The block does not buffer ``test_mode``, which switches in no mode,
so its internal net reaches every clock mux and the ratio follows that
net's routing. The chip's wire to that pin has less room before it needs a
diode than release 1.2's had.

Placement before routing
------------------------

``make unit-picture`` drew the placed block with each unit's registers in
its colour and the new registers in black. The correlator's power stage,
above the power SRAM in the south-west corner, holds the pair sums, the
check windows' positions and the balance flags. The half sums lie on the
central lanes in two clusters in the lane field in the middle of the band,
and the estimate and repeat check state (``check_*``, ``pair_power``,
``move_back``) beside the loop unit in the west. The new paths from the
power stage to the loop unit therefore cross a few hundred microns. No unit
moved against release 1.2's RTL: the loop and ring units sit in the west
half, the Farrow interpolator north of the centre and the tracker along the
frame buffer strips in the east.

Long paths in the new logic
---------------------------

The endpoints of the placed and finished databases were timed again at the
slow corner in functional mode, as in the earlier record. The worst paths of
the whole block are release 1.1's logic: the Farrow multiplier (+0.801 ns)
at the placement, the tracker's phase and offset (+0.937 ns) once finished.
The worst endpoints of the new logic:

=====================================================  ==========  ==========
Path                                                   Placement   Finishing
=====================================================  ==========  ==========
Squarer power to ``u_corr.u_power.pair_sum[31]``       +1.217      +1.041
``u_corr.u_power.best_lane`` to ``second_i[19]``       +1.403      +1.075
``best_lane`` to ``second_q[19]``                      +1.418      +1.128
``u_corr.u_power.best_raw`` to ``u_loop.check_late``   +1.431      +1.442
``best_raw`` to ``u_loop.est_done``                    +1.482      +1.492
Central lanes' ``half_q[19]``                          +1.616      +1.655
``u_loop.side_next`` to ``pair_power[32]``             +1.931      +1.810
=====================================================  ==========  ==========

The pair sum is a 33-bit add of two squarer powers, which synthesis built as
a ripple chain of about 40 cells (4.466 ns clock arrival, 6.48 ns of logic).
The second sum selects the peak lane's half sum by ``best_lane`` through a
mux tree and adds it as a 20-bit ripple chain (6.50 ns of logic). Both keep
about 1 ns, more than the release's +0.65 ns, so no RTL change is asked
for. Should the margin be needed, they are the first to split into two
cycles, as the tracked pair power was at f39c923 (+0.980 ns at the
finishing stage before it, +1.810 ns after). The loop unit's
``schedule_target``, which the RTL changed in its window arithmetic, stays
at +1.061 ns against +1.137 ns before.

GDS, fill and the project's checks
----------------------------------

``make gds`` filled the new layout in 977 s, beside other jobs. The fill's
timing estimate and the scan shift and four-state checks passed::

    fill_timing:   238 s: slow func: setup +0.846 -> +0.812 ns, hold +0.241 -> +0.262 ns
    fill_timing:   238 s: fast func: setup +3.267 -> +3.246 ns, hold +0.070 -> +0.093 ns
    fill_timing:   238 s: slow clk port skew, the port registers' farthest arrival from the flops' mean: 0.080 -> 0.079 ns
    fill_timing: PASS setup +0.812 ns (slow func), hold +0.093 ns (fast func) with the fill
    SCAN CHECK PASS: 8 chains shift exactly, 2.9 s
    XCHECK PASS: 12 cases, no control output unknown after reset, 13.9 s

The fill takes 0.034 ns of setup. The views' own setup of +0.846 ns lies
0.091 ns below the flow's +0.937 ns, as it lay 0.102 ns below in the run of
release 1.2's RTL, and the sign-off command's extraction has not been run on
either layout.
The chains hold 813 flops each on six of the core domain's chains, 809 on
the seventh and 698 on the ring domain's.

``make power-states`` passed in 10 min 21 s. Standard-cell power at the
typical corner, in mW, with the bench and cases of the merged tree:

=====================  ==============  ==============  ==============
State                  Release 1.2     Release 1.2's   Release 2.0
                       (ECO layout)    RTL, this       RTL
                                       floorplan
=====================  ==============  ==============  ==============
Full load              9.419           9.192           9.578
Tracking               5.856           5.643           5.560
Idle                   1.294           1.173           1.243
Idle over full load    13.7%           12.8%           13.0%
Tracking over full     62.2%           61.4%           58.1%
load
Flops behind a gate    98.1% (5,932    98.1% (5,932    98.2% (6,268
                       of 6,049)       of 6,049)       of 6,385)
=====================  ==============  ==============  ==============

Full load rises by 0.386 mW, most of it in the clock network (3.587 against
3.197 mW), which the new registers' gates and tree add. Tracking falls, so
its share drops to 58.1%. The merged tree's cases were written again from
release 2.0's model, so the activity of each state is not exactly that of
the two earlier columns.

Continuous integration
----------------------

A fresh clone of the merged tree at commit 12ed6d4 ran ``.ci/run`` with an
empty ``HOME``, as in the earlier record, at a load of 14 to 22 on 15
cores, and passed in 876 s against the guide of 20 minutes::

    109 passed, 2 skipped, 5 xfailed in 162.36s (0:02:42)
    PASS  bench        17 of 17 items passed, 104 s
            note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 603 s
    check_floorplan: outline and 171 pins as kept, 0 moved
    PASS  sdc          22 of 22 items passed, 56 s
    ci: 1 passed, 0 failed

The equivalence checker proved the placed netlist of the new RTL equal to
the RTL in the same run. The bench's runs took 54 s, over the command's guide of
40 s, and the mutants 603 s. Both follow the machine's load: in the clone of
release 1.2's RTL, at a load of 6 to 14, the bench check took 55 s with no
note on its runs and the mutants 387 s.

Not run here: the sign-off command on this layout.
