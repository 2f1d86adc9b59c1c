First placement at 32 lanes
===========================

This run took the RTL at commit 004c107 (32 lanes) through synthesis,
floorplan, grid and placement, with the designed floorplan and the scan
chains stitched, and then on through the clock tree and routing. Timing is at
the slow corner (1.08 V, 125 C) with 5% derates early and late and 250 ps of
setup uncertainty, the scan flops and every clock gate in place, and ideal
clocks up to placement.

Outline
-------

Synthesis gave 34,447 cells and 583,374 um2 of cell area; with every flop
counted at its scan twin's area the floorplan measured 677,013 um2. At the
least core width of 2,085.60 um, 52% utilization would need a core 1,251 um
high, an aspect of 1.67, against the specification's 2:1. The plan's width
assumed 0.40 to 0.50 mm2 of cells. The floorplan now widens the core to 2:1
where the area asks for it, and the extra width goes to the south strip west
of the frame buffers and to the north strip west of u_fb0::

    floorplan: cells 677013 um2, macros 680130 um2, core 2284.80 x 1145.34 um, die 2304.96 x 1168.02 um, aspect 1.99

Placement
---------

::

    scan: swapped 6439 flops, 0 sequential cells left without scan
    scan: chain 0 on clk, 821 flops ... chain 6 on clk, 817 flops
    scan: chain 7 on ring_clk, 696 flops
    report: place: setup wns 0.860 tns 0.00, hold wns -0.478, cells 38992, cell area 707516 um2, macro area 680130 um2, utilization 53.0%

The hold misses before the tree are the SRAMs' input hold times (0.8 ns at
the slow corner, against ideal clocks); the clock tree stage repairs them. The
latest paths end in loop control and at the frame buffer's capture registers:

==========================================  ===================================  ========
Startpoint                                  Endpoint                             Slack ns
==========================================  ===================================  ========
u_corr.u_power.best_power[2]                u_loop.schedule_target[11]           0.860
u_loop.u_cordic.index[2]                    u_loop.u_cordic.x[23]                0.864
u_track.u_sram.u_fb0 (A_DOUT[7], 6.77 ns)   u_track.u_sram.g_capture[0].held[7]  0.869
==========================================  ===================================  ========

The CI gates passed: no constraint query matched nothing, no endpoint was
unconstrained in both modes, the macros were legal and every supply pin was
connected. The floorplan check passed with eight chains, each in one clock
domain. The placed netlist was proved equal to the RTL in 20 s of search.

Later stages
------------

=======  ============  ===========  ============  ======  ==========  =============
Stage    Setup WNS ns  Setup TNS    Hold WNS ns   Cells   Router DRC  Cell area um2
=======  ============  ===========  ============  ======  ==========  =============
place    0.860         0.00         -0.478        38,992  --          707,516
cts      0.633         0.00         0.100         41,578  --          744,853
route    0.746         0.00         0.100         41,939  0           747,961
finish   0.719         0.00         0.077         41,939  0           747,961
=======  ============  ===========  ============  ======  ==========  =============

From the clock tree on, the slow and fast corners are loaded together; the
hold figures are the fast corner's. The finish figures are the flow's own,
after extraction with the sign-off rules. The global router ends without
overflow or it stops, and it did not stop; it printed no overflow figure. The
router's antenna repair inserted 67 jumpers on 64 nets, and the antenna check
then found none.

Not checked in this run: static IR drop, power, the clock tree's port skew,
DRC and LVS by the kit's decks, and sign-off timing.
