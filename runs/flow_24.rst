Flow at the RTL's own 24 lanes
==============================

The RTL at commit e108e72 sets the correlator to 24 lanes. This run took it
through the whole flow with the RTL's own lane count, and then through the
sign-off command's timing group on the finishing stage's DEF with the
project's sign-off configuration (``--only timing``).

Synthesis and outline
---------------------

::

    cells 32246
    registers 5834
    floorplan: cells 622209 um2, macros 680130 um2, core 2238.24 x 1122.66 um, die 2258.40 x 1145.34 um, aspect 1.99

Synthesis gave 537,372 um2 of cell area before the scan swap. The core is
wider than its least width of 2,085.60 um, as at every lane count of the RTL
at commit 004c107 (run record "Floorplan at 24, 32 and 48 lanes").

Placement
---------

::

    scan: chain 0 on clk, 734 flops ... chain 6 on clk, 734 flops
    scan: chain 7 on ring_clk, 696 flops
    report: place: setup wns 0.584 tns 0.00, hold wns -0.548, cells 36794, cell area 653351 um2, macro area 680130 um2, utilization 53.1%

==============================================  ===============================================  ========
Startpoint                                      Endpoint                                         Slack ns
==============================================  ===============================================  ========
u_loop.u_divider.remainder[2]                   u_loop.u_divider.divisor[35]                     0.584
u_loop.u_divider.divisor[2]                     u_loop.u_divider.divisor[34]                     0.628
u_corr.u_power.u_squarer.second_2               u_corr.u_power.u_squarer.power[30]               0.731
==============================================  ===============================================  ========

Timing is at the slow corner with 5% derates, 250 ps of setup uncertainty and
ideal clocks; the hold misses are the SRAMs' input hold times before the tree.
``make ci-place`` passed: both modes' constraint queries matched, no endpoint
was unconstrained in both modes, the macros were legal, every supply pin was
connected, the floorplan check passed, and the placed netlist was proved equal
to the RTL in 20 s of search. The early sign-off run passed its checks
(run record "Early sign-off of the placed design").

Routing and sign-off timing
---------------------------

The clock script put 3 buffers at the ring tree's root, which left the ring
tree 0.037 ns ahead of the core tree in shift mode. The global router ended
without overflow (usage 17.8%), and the detailed router with no violation.

=======  ============  ======  ============  ======  =============  ============
Stage    Setup WNS ns  TNS ns  Hold WNS ns   Cells   Cell area um2  Utilization
=======  ============  ======  ============  ======  =============  ============
place    0.584         0.00    -0.548        36,794  653,351        53.1%
cts      0.778         0.00    0.100         39,554  696,291        54.8%
route    0.799         0.00    0.100         40,081  700,963        55.0%
finish   0.783         0.00    0.047         40,081  700,963        55.0%
=======  ============  ======  ============  ======  =============  ============

The first pass of this run left rst_n and ring_rst_n without a port buffer:
timing repair at the clock tree had moved a reset synchronizer's pin in front
of the buffer, and sign-off's electrical check failed on both ports. Every
repairing stage now buffers again each input that meets logic directly. The
second pass passed every item of the timing group::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    figures: period_ns=8.333 setup_slack_ns=0.7819 hold_slack_ns=0.029778

=====  ================  ==============  =============
Mode   Corner            Setup slack ns  Hold slack ns
=====  ================  ==============  =============
func   slow_1p08V_125C   0.782           0.230
func   typ_1p20V_25C     3.465           0.107
func   fast_1p32V_m40C   3.892           0.034
shift  slow_1p08V_125C   27.688          0.218
shift  typ_1p20V_25C     28.510          0.093
shift  fast_1p32V_m40C   28.953          0.030
=====  ================  ==============  =============

Port skew read 0.043 ns, clock skew 0.215 ns, clock latency 4.62 ns and
clock-pin slew 54 ps.

Not run here: DRC and LVS with the kit's decks, antennas, the power grid and
IR drop, power, GDS, and the function, logic and project groups of sign-off.
