Mutants after closure
=====================

The whole sign-off run after the second review met the mutant bars by one
mutant over all modules (26 of 30, bar 85%) and exactly in control logic (14
of 20, bar 70%). The RTL stays at commit 5f40510, so the draw of 50 mutants
is the same in every run here. A first run of the mutant check alone on the
cases of commit c62af25 repeated that result, with survivors 1, 23, 26 and 28
over all modules and 98, 99, 100, 105, 109 and 110 in control logic::

    signoff run signoff/ctr.toml --only mutants --out build/signoff/mutants_base -j 6
    PASS  mutants      2 of 2 items passed, 436 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 70 % (at least 70), 14 of 20 caught (0 others proved equivalent, 1 set aside)

Cause and fix
-------------

Survivors 1, 23, 28, 98, 99, 105 and 110 were written by hand into copies of
the RTL and run in Verilator against the cases. Two of them change what the
east port or a status register shows, in states that no case reached.

Survivor 110 holds bit 9 of the origin at 0 when the origin steps up. Only a
negative origin has that bit set, and in every case the origin either
stayed at 0 or above, or only fell. The ``ppm`` case now runs at -100 ppm
with the header 0.3 sample off the grid: the origin falls to -2 and climbs to
-1 at frame 6, before the final status check. With the mutant the origin
becomes -513::

    ERROR at 2966178.0 ns: status check 0 before sample 58900: PEAK_POSITION reads fdff00ff, expected ffff00ff (bits 02000000 differ)

Survivor 99 lets every header's slope step load the body slope, so a missed
header replaces the held slope with a stale product of the timing filter.
In ``carrier_fade`` the held slope was -218, and the stale one differed from
it by less than one step of the derotator's phase table across the body of
frame 3, so no output symbol changed. The lock is now loaded 0.3 sample off
the header, which leaves a held slope of -3,246, and frame 3 fails with the
mutant from symbol 5299 on::

    ERROR at 1798193.8 ns: east port: symbol 5299 mismatch, expected fs 0 hdr 0 pn 0 i 124 q -138, got fs 0 hdr 0 pn 0 i 123 q -138

The carrier estimate in that case now ends 1,700 NCO units from the true
offset of 526,645 (140 with the lock centred), and the model's carrier and
fade tests pass, with 5.9 degrees rms of phase error in frame 2. Every other
case file is reproduced exactly by the generator. Both changed cases also
passed the four-state simulator (``scripts/xcheck.py --cases ppm
carrier_fade``).

Result
------

The mutant check on the cases of commit 58a55d4::

    signoff run signoff/ctr.toml --only mutants --out build/signoff/mutants -j 6
    PASS  mutants      2 of 2 items passed, 354 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 1 set aside)

========================  ============  ============
Mutants caught            c62af25       58a55d4
========================  ============  ============
All modules (bar 85%)     26 of 30      26 of 30
Control logic (bar 70%)   14 of 20      16 of 20
Bench simulation          32.1 s        31.0 s
========================  ============  ============

The simulation times are the bench check's ``rtl_simulation_s`` on the same
machine at a load average of about 10 (``--only design,bench``), where the
twelve runs passed.

Left open
---------

Mutants 1 and 105 stop the fine search's average count, and 28 and 98 stop
the coarse sweep. They show only at the status after the fine search's scan
or after the sweep, 22 fine frames or 35 sweep frames into an acquisition.
No register loads either count, so a bench case would have to run that long,
193,000 or 295,000 samples against 420,000 in the whole bench now. Each,
written into a copy of the RTL, fails ``long_acquire_0`` in Verilator at the
first of those status checks, which the RTL passes.

Mutants 23, 26, 100 and 109 change no port or status register. The reasons
are in the verification guide (Results, Mutants). 23 is seen by the RTL's
own assertion ``a_header_budget``, which the mutant check leaves out.

The gate-level check and the coverage check were not run on the new cases.

Second round
------------

Mutants 1 and 105 stop the fine search's average count, so the scan never
starts. The ``fine`` case ran only two fine frames, so it never reached the
scan. Commit 9139d6c runs it from the loaded alignment through all 22 fine
frames and the scan, reads the status after the scan, and ends 20 samples
after the strobe that ends the last fine frame, where the core has entered
tracking and the status is read again. The case grew from 17,689 to 193,479
samples. The first tracked header's window would have cost 17,400 samples
more (about 1.4 s), so the case stops at the entry. Both mutants now fail at
the status after the scan::

    ERROR at 9329078.0 ns: status check 0 before sample 186151: PEAK_POWER reads 00000000, expected 0025b20b (bits 0025b20b differ)
    ERROR at 9329228.0 ns: status check 0 before sample 186151: PEAK_POSITION reads 00000000, expected 00000028 (bits 00000028 differ)

To keep the bench near its time guide, commit 35c344f ends three cases once
their checks are done. ``workload`` ends with its first sent frame, which
already spans both power marks. ``ppm`` ends after the window of frame 6, at
whose header the origin climbs to -1, with three frames sent. ``reset_ring``
ends 600 symbols after its ring reset. Together they drop 20,274 samples.
The power cases keep their length, because the power states are measured
between their marks, and every other case already ended at its last check.

Every case passed the sign-off command's bench check, the four changed cases
passed the four-state simulator (``scripts/xcheck.py --cases fine ppm
workload reset_ring``) and the model's tests passed::

    signoff run signoff/ctr.toml --only design,bench --out build/signoff/bench -j 6
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 51 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow

The mutant check on the cases of commit 35c344f::

    signoff run signoff/ctr.toml --only mutants --out build/signoff/mutants -j 6
    PASS  mutants      2 of 2 items passed, 405 s
            pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

Mutant 110 is still caught by ``ppm`` at its final status check, and 99 by
``carrier_fade``.

========================  ============  ============  ============
Mutants caught            c62af25       58a55d4       35c344f
========================  ============  ============  ============
All modules (bar 85%)     26 of 30      26 of 30      27 of 30
Control logic (bar 70%)   14 of 20      16 of 20      17 of 20
Bench samples             419,617       419,617       575,133
Bench simulation          32.1 s        31.0 s        44.9 s
========================  ============  ============  ============

The bench now takes 44.9 s against the command's guide of 40 s, with
``fine`` at 15.4 s of it. Every run costs about 13 us for each ``clk``
cycle, and no register loads the fine search's frame count, so no shorter
case reaches the scan.

Mutants 28 and 98 still survive. They stop the coarse sweep, which a bench
run would have to follow for 35 frames (about 295,000 samples and 23 s),
taking the bench to about 68 s, so they are left to ``long_acquire_0``.
Mutants 23, 26, 100 and 109 change no port or status register, as before.
The gate-level check and the coverage check were not run on the new cases.
