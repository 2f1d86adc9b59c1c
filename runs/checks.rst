Flow gates on bad inputs
========================

Each gate of ``make ci-place`` was run once on a deliberately broken input,
derived from the placement of the RTL at commit 004c107 (32 lanes), to see it
fail.

Floorplan check
---------------

A copy of the placed DEF with u_fb2 turned from FS (MX) to N (R0)::

    check_floorplan: FAIL macro u_track.u_sram.u_fb2 is oriented N, not FS
    check_floorplan: FAIL macro u_track.u_sram.u_fb2 has its pins facing down, away from the core
    check_floorplan: FAILED with 2 faults

It exited with 1. The unchanged DEF passed.

Constraint queries
------------------

A copy of the functional-mode constraints with one more input delay on a
misspelled port (``smp_data*``)::

    check: FAIL func: constraint matches nothing: get_ports smp_data*
    check: func FAILED with 1 faults

Supply pins
-----------

A copy of the placed database with u_fb0's VSS! pin taken off its net::

    check: FAIL supply pin u_track.u_sram.u_fb0/VSS! is not on a GROUND net
    check: func FAILED with 1 faults

Both exited with 1. An unconstrained endpoint and an overlapping macro were not
tried as bad inputs.
