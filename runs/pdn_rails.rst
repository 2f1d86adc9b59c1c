Power grid: rails, straps and via stacks
========================================

The first grid joined the Metal1 rails to the Metal5 straps and the Metal5
straps to TopMetal1, with the Metal5 straps 15.12 um (four rows) above the
core's bottom edge. Both layers run along the rows, so a strap meets only the
rail that it lies on, and the grid generator stopped on every other rail::

    [WARNING PDN-0178] Remaining channel (10.0800, 215.2400) - (2294.8800, 949.0000) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Joining the rails to the upright TopMetal1 straps instead left the straps on
a rail line. There they blocked the via stacks of the rails of the other net
beside them, and 38 bands of VSS rails stayed unjoined::

    [WARNING PDN-0178] Remaining channel (10.0800, 230.3600) - (2294.8800, 245.9200) on Metal1 for nets: VSS

The grid now joins the rails to TopMetal1 and puts the Metal5 straps in the
middle of a row (offset 17.01 um, four and a half rows), clear of the rails'
via stacks. Both nets then pass the connectivity check.

========================================  =========  ====================================
Grid                                      Result     Messages
========================================  =========  ====================================
Rails to Metal5, straps on a rail         Stopped    3 channels on VDD and VSS, PDN-0179
Rails to TopMetal1, straps on a rail      Stopped    38 channels on VSS, PDN-0179
Rails to TopMetal1, straps mid-row        Built      PSM-0040 on VDD and VSS
========================================  =========  ====================================

All three were run on the floorplan of the RTL at commit 004c107 (32 lanes);
the first two as copies of the grid script with the connection and the
offset changed. The static drop of the final grid was not measured here.
