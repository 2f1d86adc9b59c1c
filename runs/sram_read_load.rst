SRAM read-data load limit
=========================

The flow platform's copy of the 512x64 SRAM's Liberty gives every A_DOUT pin
``max_capacitance : "6.4e-14"`` in a library whose capacitance unit is 1 pF,
so no load meets it. The kit's own views of the same SRAM give 0.064 pF, the
last point of the pin's delay tables. With the platform's view, placement
repair put a buffer behind every read-data pin, on the path that already
carries the SRAM's 6.5 ns clock-to-output. The flow, synthesis and the
equivalence job now read the SRAM views from the kit.

=========================  =====================================
SRAM Liberty read          A_DOUT pins over their limit
=========================  =====================================
Flow platform              244 of 256
Kit                        0
=========================  =====================================

Both counts come from the placed design of the RTL at commit 004c107
(32 lanes), timed with each view in turn. Sign-off reads a kit macro's views
from the flow platform first, so its configuration must name the kit's
Liberty files for the 512x64 SRAM, or the electrical check will fail on the
same pins.
