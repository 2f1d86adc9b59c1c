Sign-off timing of the routed design
====================================

The routed design of the RTL at commit 004c107 (32 lanes) was timed by the
sign-off command's timing group (``signoff run CONFIG --only timing``) on the
finishing stage's DEF: extracted parasitics, both modes, the slow, typical
and fast corners. The configuration was the project's own with two additions
that it still lacks (run record "Early sign-off of the placed design"): a
``[[timing.port]]`` entry named ``*`` with the driver and load, and the kit's
Liberty for the 512x64 SRAM.

First run
---------

The flow repaired hold in functional mode alone. Shift mode then missed hold
on 190 endpoints, all of them paths between the domains, and the scan port
registers spread beyond their window::

    fail hold/shift/slow_1p08V_125C: -1.2047 ns (at least 0), u_ring.u_regs.shadow_track_threshold[6]$_DFF_P_/Q to u_ring.u_core.cfg_track_threshold[6]$_DFF_PP0_/D; 190 of 12996 endpoints miss
    fail output_hold/shift/slow_1p08V_125C: -0.43414 ns (at least 0), u_ring.u_regs.coarse_result[6]$_DFF_PP0_/Q to scan_out[7]
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.2062 ns (at most 1.2), u_ring.u_regs.peak_position[21]$_DFF_PP0_/CLK at 2.177, mean 3.384
    fail port_buffers: 39 ports meet logic with no buffer or pad between

In shift mode scan_clk reaches both domains, through two trees of unequal
insertion, and the functional paths between the domains, which functional
mode bounds by set_max_delay alone, are timed as paths of one clock.

Fixes
-----

Three changes followed, each seen in a run of its own:

1. Buffers at the ring tree's root, sized by the two trees' insertion in
   functional mode (17 buffers). The port skew then passed, but shift hold
   still missed on 228 endpoints (-0.735 ns), and 8 pins read a slew of
   2.552 ns against 2.507.
2. Timing and repair in both modes at both corners from the tree on
   (one scene for each mode and corner). Every slack item passed, but the
   balance, still measured in functional mode, now took 24 buffers, and
   shift-mode port skew read 2.419 ns against 1.2.
3. The balance measured in shift mode itself, where the trees differed by
   only 0.274 ns: 3 buffers. Slack and clocks passed; only the port
   buffers were still missing.
4. A buffer on every port that switches in some mode.

=======  ==============  ================  ==============  ===========  ==============
Run      Setup ns        Hold ns           Port skew       Slew         Port buffers
=======  ==============  ================  ==============  ===========  ==============
First    0.712           -1.205 (shift)    1.206 / 1.2     Pass         39 missing
Fix 1    0.694           -0.735 (shift)    Pass            8 pins over  39 missing
Fix 2    0.911           0.067             2.419 / 1.2     Pass         26 missing
Fix 3    0.839           0.070             Pass            Pass         25 missing
Fix 4    0.641           0.068             0.097           Pass         Pass
=======  ==============  ================  ==============  ===========  ==============

Setup and hold are the worst over both modes and all corners. The last run
passed every item of the timing group (SIGNOFF PARTIAL, as the other groups
were left out)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    figures: period_ns=8.333 setup_slack_ns=0.64147 hold_slack_ns=0.067937

=====  ================  ================  ================  ================
Mode   Corner            Setup slack ns    Hold slack ns     Clock insertion
=====  ================  ================  ================  ================
func   slow_1p08V_125C   0.641             0.228             clk 3.91, ring_clk 2.12
func   typ_1p20V_25C     3.219             0.141             clk 2.42, ring_clk 1.33
func   fast_1p32V_m40C   3.762             0.072             clk 1.60, ring_clk 0.89
shift  slow_1p08V_125C   27.483            0.214             scan_clk 4.53
shift  typ_1p20V_25C     28.426            0.122             scan_clk 2.80
shift  fast_1p32V_m40C   28.965            0.068             scan_clk 1.87
=====  ================  ================  ================  ================

Port skew read 0.097 ns, clock skew 0.245 ns and clock-pin slew 57 ps. In
the final layout the ring tree's root carries 3 buffers; the flow's own
figures at the finishing stage were 0.671 ns of setup and 0.059 ns of hold,
with 42,581 cells, 757,840 um2 of cell area and 54.9% utilization, and the
router ended with no violation.

Not run here: DRC and LVS with the kit's decks, antennas, the power grid, IR
drop, power, and the function, logic and project groups.
