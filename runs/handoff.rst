Hand-off set built twice
========================

``make handoff`` was run twice at commit 5fd89bf, and the two manifests were
compared. The first build ran in a fresh clone of that commit, from synthesis
through the GDS, the views and the power states, in 9 min 37 s. The second
ran in a work tree whose routed databases came from an earlier flow of the
same RTL (5f40510). Its GDS and every view were written again from those
databases, and the power states were simulated and analysed again, in
8 min 37 s. The sign-off command was not run in either build, so the
manifests name the default record, "Whole sign-off after the second review".

Result
------

The two manifests are the same, byte for byte. Every one of the 14 files has
the same size and checksum, the GDS and the three 55.8 MB SPEF files
included::

    commit: 5fd89bfbde54712d0f9d0c02c75ecbe5ecf78325
    tree: clean
    ctr_top.gds                     53624498  2eeb072070a29fb00e31babf619baa84dfb497071d66415ebd2388f63dc7061f
    ctr_top_slow_1p08V_125C.spef    55811749  b61555ea10d5a9d67c9bd2faab4e167d6f9bdbe7065328086d7092345cbb65e1
    power_states.rst                    2184  017cd193f25e9cc282e66d058bd6344c75ddbdac673f52902206b235389983b9

Two earlier builds of the same layout at commits 010ebe4 and 93826f3 gave
the same checksums for all views and the GDS. Only the power report differed,
because it names the commit of the testbench that gave the activity.

Time stamps
-----------

No file needed a change after it was written, so the set holds the views
exactly as the flow wrote and checked them.

=============  ====================================  ===============================
Format         Where a time could stand              As written
=============  ====================================  ===============================
GDS            BGNLIB and BGNSTR dates               Zero, the stream script writes
                                                     no time stamps
SPEF           ``*DATE``                             Empty
Liberty        ``date`` attribute                    Not written
LEF, SDC       Header comment                        The router's version line only
Verilog        Header comment                        None
Power report   Run times, work folder                Kept in the work folder's own
                                                     log, not in the report
=============  ====================================  ===============================

The router's version line in the LEF, Liberty, SPEF and SDC headers changes
with the router's version, so a rebuild with another version gives other
checksums for those files. No file holds a path of the machine that built it.

``scripts/handoff.py`` checks every copy before it writes the manifest: a
date in a GDS library or structure record, a time or a filled date field in
the first 40 lines of a text file, or a machine path anywhere in it. In a
copy of the views with a dated SPEF, a dated GDS library record and an
SDC line naming a file under ``/work``, it wrote no set and exited with
status 1::

    handoff: FAIL ctr_top.gds: 1 library or structure records carry a date
    handoff: FAIL ctr_top_typ_1p20V_25C.spef: time stamp in '*DATE "Sun Dec 20 09:30:12 2026"'
    handoff: FAIL ctr_top_typ_1p20V_25C.spef: date field '*DATE "Sun Dec 20 09:30:12 2026"'
    handoff: FAIL ctr_top_shift.sdc: machine path in 'read_sdc /work/main/constraints/ctr_common.sdc'
    handoff: FAIL 4 problem(s), no set written

Power states
------------

Both builds gave the same power report, at the typical corner on the routed
netlist with its extracted parasitics (mW over one PN420 frame):

=========  =============  =========  =============  ==============  ========  ========
State      Clock network  Registers  Combinational  Standard cells  SRAMs     Total
=========  =============  =========  =============  ==============  ========  ========
Full load  3.100          3.681      2.300          9.081           0.124     9.205
Tracking   2.261          1.838      1.449          5.547           0.115     5.662
Idle       0.970          0.224      0.012          1.206           0.002     1.207
=========  =============  =========  =============  ==============  ========  ========

Idle is 13.3% and tracking 61.1% of full-load standard-cell power, and
5,908 of 6,025 flops (98.1%) are behind clock gates. The SRAM and total
columns are estimates, because the kit's SRAM power models are scalar.

Not checked
-----------

* The GDS is the one that ``make gds`` wrote at this commit, without fill.
* Neither build ran the sign-off command, so the set's sign-off record is
  the one named by ``SIGNOFF_RECORD``, not a run of these files.
