Whole sign-off run
==================

The first whole run of the sign-off command, ``signoff run signoff/ctr.toml
--record``, read the synthesized netlist, the finished DEF and the merged GDS
of the RTL at commit e108e72 (24 lanes), with the configuration, bench and
cases at commit e69aa99. Every check ran: both modes, the slow, typical and
fast corners, gate-level simulation from three random starts and from all
ones, mutants, coverage, power and IR drop on the bench's workload, DRC and
LVS. It took 79 minutes on ten cores, while other runs shared the machine; DRC
alone took 69 of them.

Result
------

::

    FAIL  crossings    2 of 3 items passed, 165 s
            fail unlisted/func: 411 crossings with no [[crossing]] entry: u_ring.u_core.cfg_ack (clk)
            to u_ring.u_regs.u_apply_ack_sync.meta (ring_clk), u_ring.u_core.core_down (clk) to
            u_ring.u_regs.u_core_down_sync.meta (ring_clk), ... and 20 more
    PASS  slack        36 of 36 items passed, 348 s
    PASS  clocks       13 of 13 items passed, 794 s
    PASS  gatesim      22 of 22 items passed, 802 s
    PASS  power        4 of 4 items passed, 1055 s
    PASS  ir           2 of 2 items passed, 1316 s
    PASS  rtl          7 of 7 items passed, 1484 s
    PASS  lvs          11 of 11 items passed, 1621 s
    PASS  mutants      2 of 2 items passed, 1632 s
    PASS  drc          3 of 3 items passed, 4123 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist,
            RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF FAIL ctr (not signed off): 28 passed; failed: crossings; not applicable: frozen,
    rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, placement, antenna,
equiv, bench, grid, coverage, electrical, parasitics, corners, macros,
exceptions, constrained, sdc and routing. rebuilt, frozen, levels and faults
had nothing to judge.

Diagnosis and fix
-----------------

The configuration named only the two reset inputs as crossings. The ring's
handshakes cross through four synchronizers, each domain's reset state through
two more, and the configuration shadows and the status snapshot cross as held
words that clock gates enabled by those synchronizers load. Commit ea92735
lists them as synchroniser and qualified crossings. The crossing check alone
(``--only crossings``) then passed on the same layout, 7 of 7 items, and later
on the frozen RTL's layout too. The run wrote its figures to runs/signoff.csv
(``--record``), against which later runs are held.

Figures
-------

====================  ====================  ======================================
Figure                Value                 Limit
====================  ====================  ======================================
setup_slack_ns        0.782                 0
hold_slack_ns         0.030                 0
ir_drop_pct           0.05 (VDD)            3
power_mw              5.931                 none (tracked frame of the workload)
synth_cells           32,241                93,000 (1.5 x the locked 62,000)
lines, branches       94.6%, 91.0%          90%
mutants               27 of 30, 15 of 20    85%, 70%
====================  ====================  ======================================

Not judged by this run: the power states (idle and tracking against full
load) and the share of gated flops, which the project's own
``make power-states`` measures, and the scan shift, which ``make
scan-check`` simulates. The layout judged here predates the idle-power fix
of the frozen RTL (run record "Power states at the typical corner").
