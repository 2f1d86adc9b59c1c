Four-state simulation from reset
================================

The first runs of the four-state check (``scripts/xcheck.py``) took a clean
checkout of commit 4e6e8bd, whose RTL and bench are those of commit e108e72
at 24 lanes. Every case ran in the simulator in four states with the kit's
SRAM models, and every word of the five SRAMs read unknown at 0.5 ns in
every case. The times are wall-clock seconds on the shared machine, compile
included.

Bench cases
-----------

``make xcheck`` ran the eleven cases of the bench. All passed, with the
bench's own checks and the monitor's, in 13.7 s.

============  ==========  =======  ============  =========  =======
Case          clk cycles  Symbols  ring_clk      Responses  Seconds
                                   cycles
============  ==========  =======  ============  =========  =======
workload      203,179     8,400    33,866        1,791      1.2
pn595         159,064     4,375    26,513        1,404      1.4
pn945         171,621     4,725    28,606        1,515      1.5
ppm           303,965     16,800   50,665        2,676      1.5
fine          107,084     0        17,849        948        1.1
mode_change   323,499     8,925    53,921        2,868      1.5
power_full    102,315     0        17,054        907        1.3
power_idle    51,571      0        8,596         461        1.0
reset_core    225,989     1,288    37,668        2,108      1.5
reset_ring    158,116     4,200    26,355        1,462      1.3
ring          6,874       0        1,146         371        0.5
============  ==========  =======  ============  =========  =======

The cycles are those checked after each domain's first reset ended (at
158.3 ns for the core and 153.0 ns for the ring). At the end the power SRAM
held no unknown word in any case, and the frame buffers still held unknown
words only in ``power_idle`` and ``ring``, which send no symbols.

Acquisitions from reset
-----------------------

The four long acquisitions were written from the model of the same commit
(``python3 model/gen_cases.py --long``, 21 s) and run with
``--long-cases``. Each starts in the coarse sweep after reset, passes the
fine search and tracks until its frames have left. All passed in 24.0 s.

==================  ==========  =======  =========  =======
Case                clk cycles  Symbols  Responses  Seconds
==================  ==========  =======  =========  =======
long_acquire_0      3,176,517   8,400    27,875     4.4
long_acquire_3000   3,144,143   8,400    27,591     5.3
long_acquire_8300   3,175,947   8,400    27,870     5.6
long_acquire_pn945  6,067,895   9,450    53,240     8.6
==================  ==========  =======  =========  =======

Bad input
---------

A copy of the RTL under ``build/xcheck/`` had the reset of ``east_valid`` in
``ctr_track`` removed. Every one of the eleven cases failed, and the run
exited with 1::

    xcheck: sym_valid x, sym_frame_start 0, sym_header 0, sym_pn 00 at 179.2 ns
    XCHECK FAIL (1 unknown values)
    xcheck: FAIL workload: simulator status 1, no XCHECK PASS
    XCHECK FAIL: 11 of 11 cases, 13.3 s

The tracker's latency assertion also fired. The bench itself printed
``BENCH PASS`` in all eleven cases, because its checks for unknown outputs
start at its second reset. ``sym_valid`` took the unknown ``east_valid`` at
the first edge after the first reset ended, and was known again before the
second reset.

Not checked
-----------

The runs were made at 24 lanes only. The netlist was not run in four states.
A core reset in tracking followed by a header moved by 100 positions, which
the review asks for with this check, has no case yet.
