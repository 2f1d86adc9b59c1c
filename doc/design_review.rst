Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. Each finding below was shown with
a failing case, and the plan was changed as stated. The last column names the
test or run that covers the finding; "bench" means a run of the top-level
testbench (doc/verification.rst), "model" a test of the reference model
(model/test_model.py).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Positions counted on the raw sample grid never saw the timing loop's
       correction: with the header 0.3 sample off and no clock offset the
       error stayed constant and the integrator ran away.
     - High
     - Positions, power SRAM addresses and the timing error count from the
       frame reference latched at the strobe of each frame's first header
       symbol.
     - Model: 60 PN420 frames at 0 and +/-100 ppm from 0.3 sample off.
       Bench: ``ppm`` (six frames at -100 ppm from a loaded lock). Long run:
       ``long_ppm`` (60 frames at +100 ppm, RTL against the model).
   * - R2
     - In PN420 and PN945 the strobe that completes a word also triggers a
       read, so a read and a write met in one cycle; strobes can come 6
       cycles apart when the step is above one half.
     - High
     - Fixed port schedule (write in the strobe's cycle, read in the next);
       the buffer and the east path accept a symbol every 6 cycles.
     - Assertion in ``ctr_sram_fb``; bench: ``pn945`` (step 0x8002, buffer
       wrap), ``workload``, ``pn595``.
   * - R3
     - Acquisition searched only 512 positions, 6% of a PN420 frame, and full
       load equalled tracking.
     - High
     - Two-stage acquisition: a coarse sweep over all 2F positions with every
       lane restarting back to back, then a fine search over 512 positions.
     - Model and long runs ``long_acquire_0``, ``long_acquire_3000``,
       ``long_acquire_8300`` and ``long_acquire_pn945`` (RTL against the
       model, from the coarse sweep into tracking). Bench: ``power_full``
       (every lane on every sample), ``fine`` (the whole fine search and its
       scan into tracking).
   * - R4
     - A toggle apply reset with the ring reloaded cleared shadows, and a
       status read during a core reset had no defined answer.
     - High
     - Four-phase handshakes for configuration and status, each domain's
       reset state crossed to the other, a core-in-reset bit and refusals in
       responses.
     - Bench: ``reset_core``, ``reset_ring``, ``ring``.
   * - R5
     - The power SRAM was never cleared, so X from the memory model reached
       the peak search and the east-port control outputs.
     - High
     - The power SRAM is cleared after a core reset and on entry to the fine
       search; only frames written since the last reset or acquisition start
       are sent; A_MEN is held low in test mode.
     - Four-state simulation (``make xcheck``) with X-initialised SRAMs on
       every bench case and the four long acquisitions; bench:
       ``reset_core``. Long run: ``long_reset_move`` (a core reset in
       tracking, then the header moved by 100 samples, found by the first
       sweep on the reset values).
   * - R6
     - A peak near position 5 wrapped its lanes onto words 501 to 511, and the
       last fine window overran position 511 at every lane count but 32.
     - High
     - The window origin follows the peak so it stays at position 256; the
       last fine window starts at 512 - LANES.
     - Model: fine search with the header at positions 0, 1, 510 and 511 at
       24, 32 and 48 lanes, and a long tracking run at +/-100 ppm.
   * - R7
     - A PN mode change at an arbitrary cycle skipped or duplicated buffered
       symbols, and ``sym_pn`` could not travel with the frame.
     - Medium
     - A mode change takes effect at a frame boundary as a flush, and
       ``sym_pn`` travels in a queue beside the buffer.
     - Bench: ``mode_change``.
   * - R8
     - With the split fixed at x = 560 um the second frame-buffer macro of a
       pair overhung the core below 0.50 mm2 of cells.
     - High
     - Both macro pairs are anchored at the east edge with a 20 um halo; the
       south strip sets the least core width of 2,086 um.
     - Floorplan through global placement at 24, 32 and 48 lanes (run
       "Floorplan at 24, 32 and 48 lanes"), and the CI floorplan check.
   * - R9
     - The sample input register was ungated while the symbol output
       registers sat behind two gate levels, 0.5 to 0.9 ns later.
     - Medium
     - The port registers of each domain share one clock level.
     - Sign-off port skew on the routed design at the slow, typical and
       fast corners in both modes (runs: "Flow at the RTL's own 24 lanes"
       and the whole sign-off run).

Second review
-------------

A second reading of the plan, from the requirements and the plan alone, worked
six more cases through it. Each case was then run as a directed test on the
design of the time. Three held and led to fixes, one held in part, and two
were already handled by the plan, which the tests confirm.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A frame's header leaves before the next header is measured, so a
       faded next header left the frame's body derotated by a noise phase,
       and the faded frame was sent with it.
     - High
     - A frame is committed when the next frame starts, and only if its own
       header was found and it does not begin its tracking run. Its header
       is rotated by its own phase. When the next header is missed, the body
       takes the run's last formed slope. A missed header forms no phase
       difference and moves neither loop word nor the window.
     - Bench: ``carrier_fade`` (header 4 zeroed). Model: the fade tests, also at
       threshold 0, where the check fails. Tracker unit bench: headers 2, 5
       and 6 missed.
   * - S2
     - The peak lane was chosen from the averages, which lag the header by
       about three frames. At +/-20 ppm the header crosses the sample grid
       and the frame's own peak lies a lane beside the averaged one, so the
       timing error missed the header's true offset by up to 0.28 sample
       (0.46 on other seeds). The claimed sweep of +/-0.5 sample did not
       appear, because the refinement already used the frame's own powers.
     - Medium
     - The peak lane is the one with the largest power of the frame among
       the averaged peak and its two neighbours. Found or missed is decided
       on that lane's power.
     - Model: timing error against the header's true offset over 60 frames
       at +20 and -20 ppm, within 0.078 sample in every frame, and failing
       with the peak lane or the refinement taken from the averages. Bench:
       ``ppm``.
   * - S3
     - The header-to-header phase difference cannot tell whole turns per
       frame from none, so a carrier offset of 2.38 kHz (PN420 at the full
       rate) locked falsely with the body turning once a frame.
     - High
     - In the first tracking frame the centre lane also sums the first half
       of its window, and the phase between the two halves sets the
       frequency word. That frame is not sent.
     - Bench: ``carrier_fade`` (1.03 turns a frame, lock 0.3 sample off,
       estimate within 1,700 of 526,645 NCO units). Model: the same case
       fails with the estimate switched off.
   * - S4
     - A read response that kept hop count 0 would be taken by the next
       ring node, and the refusal had no place in the frame.
     - Medium
     - Already specified: a node takes only writes and reads, responses
       pass unchanged, and a response's hop field carries the refusal and
       core-in-reset bits.
     - Ring chain unit bench with a model of the next node: 673 frames
       returned, and planted node faults fail.
   * - S5
     - A sweep of ceil(2H/LANES) frames would leave PN595 headers at sweep
       positions 8,356 to 8,749 untested.
     - High
     - Already specified: the PN595 sweep runs ceil(1610/LANES) frames and
       its last window may run past the sweep frame. The plan now says
       every position is tested at least once, since some are tested twice.
     - Model: coverage of every position in every mode at 24, 32 and 48
       lanes, and PN595 acquisition at positions 8,360, 8,600 and 8,749.
       Long run: ``long_acquire_pn595`` on the RTL.
   * - S6
     - A ring reset just after the core sampled an apply request could
       have loaded cleared shadow registers into the core.
     - High
     - Already built: the shadows have no reset and change only when an
       apply starts, so such an apply completes whole. The interface
       description now states the outcome.
     - Ring unit bench resetting the ring at every core-cycle offset from
       -4 to +4 around the request's sampling edge, at five phases and
       three alignments: never reset values or a mix, and a copy with reset
       shadows fails.

Release 1.2 review
------------------

The fractional interval step of release 1.2 (design plan, "Release 1.2
interval step") is made as a functional ECO on the routed database of release
1.1. Its plan was reviewed from the requirements, the plan and the released
design's documents, and finding E4 was also run on a copy of the reference
model with the new formats. The plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A fresh synthesis of the patched RTL as ``files.synth`` can map the
       squarer's cones differently from the layout, which keeps release
       1.1's squarer. Against the RTL 230 squarer points are already
       undecided, and an undecided point fails ``equiv``.
     - High
     - ``files.synth`` is release 1.1's synthesized netlist with the ECO's
       netlist edit applied by make. ``rtl`` compares the layout with the
       patched RTL, and the equivalence checker proves the edited netlist
       equal to the patched RTL.
     - Equivalence proof of the edited netlist and the ECO configuration's
       ``equiv`` and ``rtl`` checks.
   * - E2
     - The change adds 16 to 24 ``clk`` flops beside registers whose leaf
       buffers already drive 8 sinks, so their fanout would reach 9 to 12
       against the kit's limit of 8, and a new leaf buffer is a clock-tree
       cell that the frozen check rejects.
     - High
     - Each new flop hangs on its register's own clock gate, under new leaf
       buffers where the leaves are full. Those buffers are named in the
       frozen table's exceptions with their reason, and the skew and hold
       between old and new flops are timed.
     - ECO configuration's ``electrical``, ``frozen`` and ``slack`` checks.
       Clock cells list in run record "Release run 1.2".
   * - E3
     - The scan shift check reads the stitching report of the layout's own
       placement. Stitching 24 new flops into chain 3 without a new report
       leaves it expecting 821 flops and finding 845. Spreading them over
       all chains needs scan wires up to 1 mm long.
     - Medium
     - New flops join the nearest chain of the ``clk`` domain, each chain's
       length is recorded before and after, and the ECO script writes the
       stitching report that the check reads.
     - ``make scan-check`` on the ECO layout. Chain lengths in run record
       "Release run 1.2".
   * - E4
     - The plan said that the gains keep their meaning. At ``timing_kp`` =
       32 a 0.25 sample error moved the 16-bit step by one unit (a tie,
       rounded away from zero) and moves it by half a unit with the
       fraction. At the reset gains pull-in took up to 22 frames at -100 ppm
       in PN420 (release 1.1: 21) and 17 to 19 at -80 ppm in PN945 (14 to
       18).
     - Medium
     - The plan's sentence is corrected and the figures stated. The gains
       were chosen again (``timing_kp`` 31, ``timing_ki`` 3), and the
       register guide says that the host must load them. The reset values
       are unchanged. No gains keep every edge run as fast as release 1.1
       while the residual limits hold, so 26 of 68 edge runs stay 1 to 5
       frames slower, a listed miss.
     - Model: ``test_timing_step.py``, pull-in at every edge run against
       release 1.1's figures (five edges marked as the listed miss) and the
       ten residual runs. Run record "Fractional interval step in the
       model". Long tests' edge cases on the patched RTL.
   * - E5
     - The specification rounds every division by a power of two, but mu
       was floored, so a testbench written from it mismatches at acc =
       0xA00040 (0xBFFF by floor, 0xC000 by rounding). ``STEP_PHASE``
       truncated the step, so at 0 ppm it flipped between 0x8000 and
       0x7FFF, and a host copying it into ``STEP_INIT`` started up to 30 ppm
       off.
     - Medium
     - mu keeps the floor as a stated exception with its reason, beside the
       alignment rule acc <= 0xC00000. ``STEP_PHASE`` reports
       ``sat16u(rnd(step, 8))``.
     - Model: ``test_interval_accumulator`` (acc 0xA00040, 0xC00000 and
       0xC00001) and ``test_step_phase_rounds_to_sixteen_bits`` (0x7FFFF0
       reads 0x8000). On the patched RTL, bit-exact against the patched
       model: bench run ``mode_change`` (a frame starts at acc = 0xA00040
       and the status read gives that frame's timing error), bench run
       ``pn595`` (a step of 0x7FFFF0 reads 0x8000) and long case
       ``long_eco_align`` (alignment at acc = 0xC00000). An alignment at
       0xC00001 cannot be reached through the ports in a short run, so the
       loop unit bench sets the accumulator to 0xC00000, 0xC00001 and
       0xA00040 (scenarios ``align_at``, ``align_after`` and ``floor``).
       Run record "Bench of release 1.2".
