Hand-off set built twice
========================

``make handoff`` was run in two fresh clones of commit a9f4561, the commit
of release 1.0, and the two manifests were compared. The first build is the
clone that ``make signoff`` and ``make release`` had built and signed off
(run records "Whole sign-off after closure" and "Release run 1.0"), where
``make handoff`` rewrote only the power states, in 6 min 39 s. The second
clone ran ``make handoff`` alone, from synthesis through the filled GDS, the
views and the power states, in 11 min 2 s.

Result
------

The two manifests are the same, byte for byte. Every one of the 14 files has
the same size and checksum, the filled GDS and the three SPEF files
included::

    block: ctr_top
    commit: a9f456176ca72025828defe1b637eaa45c7320cd
    tree: clean
    sign-off record: Release run 1.0

    file                               bytes  sha256
    ctr_top.gds                     55372266  93d3ad8711c00ed69691dd1cbe05c9b87293b3d77d9ba276ffe403db27feb877
    ctr_top.lef                        81633  1d9753ffeb1e24a5200a6beaeb36100f9ceddb4ec59c677d2556d372781b04b6
    ctr_top_slow_1p08V_125C.lib       521406  56eabddc4418d6176bc83b00665267a497d6ff593af0691d03db9f3351c77a85
    ctr_top_slow_1p08V_125C.spef    55128572  c586f71629a3ec6cde1a2fac55388917cbec1032679b828c99ddb223e2809edd
    power_states.rst                    2184  f0203d534da2a0797d1e105b632630ac85d953bac4f036b3adaf3a3df473e03f

The views in the build from which the integration guide's figures were read
(run record "Hand-off views", section "Views of the closure layout") have
the same checksums. The scripts were tried first on earlier layouts of the
same RTL, before the fill and the closure flow changes, where two builds
also agreed file for file.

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

The power report of the set is the one of the run record "Power states at
the typical corner", section "Closure layout": idle 13.8% and tracking
61.7% of full-load standard-cell power, 98.1% of flops behind clock gates,
with the SRAM figures marked as estimates.

Not checked
-----------

* The set's files are checked for time stamps and paths, and their
  checksums are compared between builds. Their contents are checked by
  ``make views`` and the sign-off runs named above, not by ``make handoff``.
