Floorplan at 24, 32 and 48 lanes
================================

The plan accepts 24 to 48 correlator lanes, so the floorplan must stay legal
across that range. The RTL at commit 004c107 was synthesized with the lane
count overridden and taken through placement and the CI gates in folders of
their own (``make check-place LANES=24 BUILD_DIR=build/ctr_lanes24``).

=====  ===========  ============  ====================  ======  ============  =====  ============  ======
Lanes  Synth cells  Cells, scan   Core um               Aspect  Placed cells  Util   Setup WNS ns  Checks
=====  ===========  ============  ====================  ======  ============  =====  ============  ======
24     31,795       614,358 um2   2,231.52 x 1,118.88   1.99    36,096        53.0%  0.583         Pass
32     34,447       677,013 um2   2,284.80 x 1,145.34   1.99    38,992        53.0%  0.860         Pass
48     39,665       801,838 um2   2,387.52 x 1,194.48   2.00    44,863        53.2%  0.742         Pass
=====  ===========  ============  ====================  ======  ============  =====  ============  ======

At every lane count the area asks for more than the least width of
2,085.60 um, so the core widens to 2:1. All macros stayed inside the core with
their halos, no cell entered a halo, every pin kept its edge, and the eight
chains kept to one domain each. The ring domain's chain holds 696 flops at
every lane count; the seven clk chains grow from 723 to 1,016 flops.

Timing is at placement, with ideal clocks, at the slow corner with 5% derates
and 250 ps of uncertainty. Nothing past placement was run at 24 or 48 lanes.
