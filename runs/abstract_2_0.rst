Abstract of release 2.0
=======================

The integration guide states what the chip sees of release 2.0's abstract,
and its antenna figures had been read only from the flow of the release 2.0
RTL before its freeze (run record "Flow of the release 2.0 RTL on the kept
floorplan", RTL f39c923). That layout gave ``test_mode`` a cumulative area
ratio of 172.2 on Metal5. The frozen RTL's layout routes the block again,
so its own abstract was compared with release 1.2's.

What was run
------------

The abstract that ``make signoff`` wrote on the layout of commit a5e41c4
(RTL 27b5e82, run record "RTL freeze 2.0"), sha256 238c5215..., was
compared with release 1.2's hand-off LEF, sha256 1d9753ff..., the file that
release 1.2's manifest lists::

    python3 scripts/compare_lef.py --released RELEASE_1_2/ctr_top.lef --new build/ctr/views/ctr_top.lef

    compare_lef: outline, 173 pins with their layers, shapes and order, and the obstructions are the released ones
    compare_lef: antenna figures differ on 127 of 173 pins
    compare_lef: largest ANTENNAMAXAREACAR 133.178 released, 136.145 new
    compare_lef: passed

A line diff of the two files shows only antenna lines: 553 lines of
release 1.2's file against 531 of release 2.0's, of 1,069 and 1,047
antenna lines in all.

The largest ratio is on ``test_mode`` in every layout so far, because the
block does not buffer that pin and its net reaches every clock multiplexer.
Its lines in release 2.0's abstract::

    ANTENNAGATEAREA 0.180700 LAYER Metal2 ;
    ANTENNAMAXAREACAR 136.144715 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 614.607084 LAYER Metal2 ;

=================================  ===============  ===============  ===============
``test_mode``                      Release 1.2      RTL f39c923      Release 2.0
=================================  ===============  ===============  ===============
Largest cumulative area ratio      133.2, Metal2    172.2, Metal5    136.1, Metal2
Gate area um2                      0.1807           --               0.1807
Metal2 partial area um2            23.935           --               24.471
=================================  ===============  ===============  ===============

The kit's limit is 200. The ratio follows the routing, so the guide tells
the chip to check its wire to ``test_mode`` against the abstract that it
receives, not against a figure in the text.

Not run
-------

``make handoff`` was not run on this layout, so the comparison is against
the views' abstract, which the hand-off set copies. The other files of the
hand-off set were not compared.
