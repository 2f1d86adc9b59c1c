Cell census
===========

The specification's size of about 31,000 placed cells was an estimate. This
run counted where the cells of the RTL frozen at commit 5f40510 come from, at
24 lanes, from synthesis through routing. It then looked for added cells that
serve no function, removed them at their cause in the flow and took the
layout again through the flow and the sign-off command's slack and
electrical checks (``--only slack,electrical``).

Counting
--------

Each stage's database was read in the layout tool and every instance listed
with its master and connections. The flow's own count (``cells`` in the stage
reports) is every instance that is neither an SRAM nor a filler cell, so the
38,222 placed cells of the earlier run are 33,458 standard cells of synthesis
less 1,354 buffers and inverters that placement repair took out, plus 6,118
that it and the placement script put in. The flow places no tap cells, since
the kit's cells need none. Added cells were told apart by their instance names
(``input*``, ``output*`` and ``port_buffer*`` for port buffers, ``rebuffer*``,
``fanout*``, ``load_slew*`` and ``max_cap*`` for repair, ``clkbuf_*`` and
``ring_clock_delay*`` for the clock trees, ``hold*`` for hold repair,
``remap*`` for rebuilt logic), the scan enable tree by tracing the buffers
behind scan_en, and ties by their masters.

The synthesized netlist is flat. Registers, clock gates and SRAMs keep their
hierarchical names, and gates are named by number. Each gate was given to the
unit of the registers, SRAMs or output ports in its fanout cone. Of them,
618 reach more than one unit and are counted as shared. The table by unit is in
the plan's section "Planned size".

The standard cells by origin, before and after the changes below:

==============================  =============  ============  =============  ============
Cells                           Placed before  Placed after  Routed before  Routed after
==============================  =============  ============  =============  ============
Synthesized cells kept          32,104         32,102        31,917         32,002
Port buffers                    166            166           249            166
Fanout, slew and setup buffers  3,768          3,115         3,576          2,949
Scan enable tree                1,245          1,245         1,055          1,061
Tie cells added                 939            1,459         939            1,459
Clock buffers                   --             --            2,514          2,484
Hold buffers and delay cells    --             --            1,875          1,972
Logic rebuilt by setup repair   --             --            67             0
Total                           38,222         38,087        42,192         42,093
==============================  =============  ============  =============  ============

The fanout buffers before the changes include 653 on the constant nets at
placement and 646 at routing.

Cells that served no function
-----------------------------

Two kinds of added cells served no function.

The synthesized tie-high cell drives the RESET_B pins of the 3,399 flops
without reset. Timing-driven global placement buffered the constant nets into
trees of 882 cells, which repair cut to 653 buffers and inverters, the
tie-high tree 15 levels deep and spread across the core. The placement
script now takes these trees off after scan stitching, connects their loads
back to the tie nets (by the tree's polarity), and runs ``repair_tie_fanout``.
Repair then merges neighbouring ties to at most eight loads::

    ties: took 882 cells off the constant nets
    [INFO RSZ-0042] Inserted 3697 tie sg13g2_tiehi instances.
    [INFO RSZ-0042] Inserted 656 tie sg13g2_tielo instances.
    [INFO RSZ-9910] Removed 2894 tie cells whose loads a neighbour serves.

Hold repair at the clock tree turns some port input buffers into delay cells.
The check that every switching input meets a buffer first counted only
``sg13g2_buf_*`` masters, so it put a second buffer in front of each: 79 at
the clock tree (smp_*, ring_in_*, scan_in) and 4 more at routing. Delay cells
now count as buffers. The sign-off electrical check, which wants a buffer at
each switching port, passed with them.

A trial with these two changes alone left the layout's worst setup path from
smp_valid to the port clock gate at 0.895 ns. Hold repair padded the stem of
smp_valid, which also feeds that gate, with four buffers. Hold repair now
keeps 1 ns of setup slack where it pads (``-setup_margin``), and the path left
the ten worst.

Cells that were kept
--------------------

The SRAMs' test and mask inputs hold 939 tie cells, one to each pin. The
router gives every SRAM pin a tie of its own, whatever the script asks. The
scan enable tree has 1,061 cells at routing, against about 890 for a full
tree of fanout 8 over its 6,203 pins. It carries 11 buffers of fanout 1, so
it is wider than it has to be but has no cell without a load. Of the 2,484
clock buffers, 561 drive one load. They balance the tree within the port-skew
window and were kept. The hold buffers include chains of single buffers
(537 pairs) where a larger delay cell would do. They meet the hold margin and
were kept. No cell drives nothing, and no antenna diode was added.

Results
-------

============================  ===========  ===========
Figure                        Before       After
============================  ===========  ===========
Synthesized cells             33,463       33,463
Placed cells                  38,222       38,087
Routed cells                  42,192       42,093
Tie cells, routed             941          1,459
Constant-net buffers, routed  646          0
Port buffers, routed          249          166
Hold cells, routed            1,875        1,972
Cell area, routed             729,353 um2  730,735 um2
Flow setup WNS                0.952 ns     0.950 ns
Flow hold WNS                 0.073 ns     0.097 ns
Sign-off setup                0.896 ns     0.973 ns
Sign-off hold                 0.060 ns     0.088 ns
============================  ===========  ===========

The sign-off figures are the command's own over both modes and three corners,
and the final netlist was proved equal to the synthesized one::

    PASS  electrical   19 of 19 items passed, 113 s
    PASS  slack        36 of 36 items passed, 114 s
    figures: period_ns=8.333 setup_slack_ns=0.97258 hold_slack_ns=0.087609

    PASS  size         2 of 2 items passed, 8 s
    PASS  equiv        6 of 6 items passed, 26 s

``make views``, ``make check-place`` and ``make equiv`` (the placed netlist
against the RTL) passed, and so did the early sign-off run on the placed DEF.
The other checks of the sign-off command (DRC, LVS, antennas, the gate-level
bench and the rest) and the power states were not run on the new layout. The routed count falls by only 99, because the
ties that replace the constant trees number 518 more than before and the
changed layout takes 97 more hold cells. The global router ended without
overflow at 17.98% usage (18.35% before), with 2,725,506 um of wire
(2,773,401 um before), and the detailed router with no violation.
