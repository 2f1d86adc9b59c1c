Scan shift through the eight chains
===================================

The first runs of the scan shift check (``scripts/scan_shift.py`` as of
commit 9903fb8) took the netlists of two layouts made by the flow scripts of
commit 9b1f31c: the 32-lane RTL of commit 004c107, placed, routed and
finished, and the 24-lane RTL of commit e108e72 through placement. Each
netlist was copied into ``build/scan_check/`` before the run and tested with
the stitching report of its own placement. The times are wall-clock seconds
on the shared machine, with the simulation's share in parentheses.

=================  =======  =====  =====  ==========================  ======  ===========
Netlist            RTL      Lanes  Flops  Chain lengths               Result  Seconds
=================  =======  =====  =====  ==========================  ======  ===========
Routed (final.v)   004c107  32     6,439  821 (six), 817, 696         Pass    6.4 (3.1)
Placed (place.v)   004c107  32     6,439  821 (six), 817, 696         Pass    4.4 (2.5)
Placed (place.v)   e108e72  24     5,834  734 (seven), 696            Pass    3.4 (1.5)
=================  =======  =====  =====  ==========================  ======  ===========

Chains 0 to 6 are on ``clk`` and chain 7 on ``ring_clk``, as the stitching
report gives. Each run shifted three segments of the longest chain plus 32
cycles (2,559 cycles at 32 lanes, 2,298 at 24), and every ``scan_out``
showed its own input after exactly its chain's length, with no unknown bit
from then on. In the routed netlist the chains pass through 96, 42, 55, 59,
45, 25, 36 and 3 buffers and delay cells, which the hold repair in shift mode
added. From the routed run::

    scan_shift: scan_out[6]: pattern of scan_in[6] after exactly 817 clocks, 1743 cycles compared
    scan_shift: scan_out[7]: pattern of scan_in[7] after exactly 696 clocks, 1864 cycles compared
    scan_shift: chain lengths: 821 821 821 821 821 821 817 696
    SCAN CHECK PASS: 8 chains shift exactly, 6.4 s

Bad inputs
----------

Four broken inputs were made from the routed 32-lane netlist, and each run
exited with 1.

=================================================  ===============================================
Change                                             What the check reported
=================================================  ===============================================
``SCD`` of flop 401 on chain 3 tied low            Chain traced only 421 flops back to the tie, 400
                                                   flops on no chain, and ``scan_out[3]`` unknown
                                                   for 420 cycles, then constant 0
``SCD`` of flop 301 on chain 2 and flop 501 on     ``scan_out[2]`` shows ``scan_in[5]`` after 1,021
chain 5 exchanged                                  clocks and ``scan_out[5]`` shows ``scan_in[2]``
                                                   after 621, both traced to the other input
``SCE`` of flop 601 on chain 4 tied low            Only the simulation saw it: ``scan_out[4]``
                                                   wrong in 431 of 1,739 cycles
Routed 32-lane netlist against the 24-lane         Every chain differs from the report, and
stitching report                                   ``scan_out[0]`` shows ``scan_in[0]`` after 821
                                                   clocks instead of 734
=================================================  ===============================================

For example::

    scan_shift: FAIL scan_out[2]: 1267 of 2339 cycles wrong from cycle 820, expected scan_in[2] after 821 clocks; it shows scan_in[5] after 1021 clocks
    scan_shift: FAIL scan_out[5]: 1169 of 2339 cycles wrong from cycle 1021, expected scan_in[5] after 821 clocks; it shows scan_in[2] after 621 clocks
    SCAN CHECK FAIL: 6 faults, 7.9 s

The tied scan enable passes the trace, which reads only the chain's
connections, so it shows why the check also simulates the shift.

Not checked
-----------

The cell models have no delays, so the runs say nothing about hold in shift
mode, which the sign-off timing check judges. The 24-lane layout was not yet
routed when these runs were made. Capture mode and fault coverage are outside
this check.
