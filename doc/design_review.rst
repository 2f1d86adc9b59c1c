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
     - Bench: ``carrier_fade`` (header 11 zeroed). Model: the fade tests, also at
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

Release 2.0 review
------------------

Release 2.0 acquires over the whole offset range in the RTL. The carrier
estimates wait for a central peak lane, only frames after the second are
sent, and PN945 tracking checks the header's repeat (design plan, "Carrier estimate"
and "Header repeat check (PN945)"). Its
plan was reviewed in one reading pass from the requirements, the plan, the
design plan and release 1.2's model and RTL. Each finding was checked against
the design plan and the trial figures, and the plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Only the first frame of a tracking run was held back. With the
       estimate later in the run, PN420 at +15 ppm and +10 kHz sent frames 2
       and 3 derotated at ``freq_init``, 4.2 turns a frame off, with a body
       slope from the aliased difference (about 3.6 turns across each body).
       At +/-100 ppm about 12 such frames left.
     - High
     - No frame up to and including the estimate's frame is sent, and in
       PN945 none before the repeat check. The target holds the word of
       every sent frame within 0.05 turn a frame. (The model's box runs then
       added a second estimate, and frames wait for it.)
     - Bench: ``reset_core`` (the estimates wait for tracked frames 5 and 6
       of the new stream, and nothing before them leaves) and ``ppm``
       (frames 2 and 3). Every tracking run fails on release 1.2's RTL and
       with release 1.2's send rule planted in the new RTL. Long cases:
       every sent frame's word checked by the generator, and bit-exact on
       the RTL. Model: ``test_acquisition.py``.
   * - A2
     - A repeat check after the sweep looks at the sweep's best position
       -/+ 1,022 samples, where the header was up to 79 frames earlier. At
       +80 ppm in PN945's pass-over band the header has moved 27 to 35
       positions by then, beyond the window, so the check keeps the repeat.
     - High
     - The check runs in tracking, around the tracked peak, where the header
       and its repeat move together. A move of 511 symbols starts the
       tracking run again there.
     - Bench: ``pn945`` (a restart 1,022 samples early, moved by the check
       frame) and ``mode_change`` (a restart on the repeat 1,022 samples
       late, kept when the weighed header fades). ``pn945`` fails on release
       1.2's RTL, with a check that never moves and with the early balance
       flag held at 0; ``mode_change`` fails with a check that always
       moves. Long cases on the RTL: ``long_range_pn945_passed`` (+80 ppm,
       late) and ``long_range_pn945_pass40`` (+40 ppm, early), both moved
       to the header and both failing on release 1.2's RTL. Model:
       ``test_repeat_check_moves_to_the_header``.
   * - A3
     - A bench run that reaches the check from the sweep needs about 6.0
       million cycles (79 sweep frames, the check and 23 fine frames), about
       42 s alone against the bench's guide of 40 s, and every mutant in the
       check logic would need it.
     - Medium
     - Full PN945 acquisitions are long cases. The bench reaches the check
       by a restart into tracking on the repeat, and the correlator's unit
       bench covers the check from loaded states.
     - ``pn945`` took 4.6 s of a bench run of 51.6 s. The sign-off mutant
       draw put mutants into the half sums and the check's pair result,
       each caught by a short run (verification guide, "Release 2.0"). The
       bench as a whole stays over the guide on a shared machine, a listed
       weakness.
   * - A4
     - A header missed after the estimate gave its body the last slope
       formed in the run, formed before the estimate at the old word (0.2
       turn a frame in the A1 case), which turned the body up to 68 degrees
       by its last symbol.
     - Medium
     - The estimate clears the held slope to 0.
     - Loop control's unit bench, which checks the held slope of every
       header result. Model: ``test_estimate_clears_the_held_slope``, with
       frames sent before the timing settles. Since frames wait for the
       settled timing, the frame after the second estimate never leaves,
       and ``reset_core`` (slope -321,375 formed before the estimates, the
       header two frames after the second one zeroed) shows the slope at no
       symbol.
   * - A5
     - With the centre lane's half sums only and the estimate gated on the
       refined peak within half a position, an origin of 1 can hold the
       relative peak between 255.0 and 255.5 for about 50 frames at -1 ppm,
       so the estimate waits and the word stays 4 turns off at 10 kHz.
     - Medium
     - Lanes LANES/2 - 1, LANES/2 and LANES/2 + 1 keep half sums, and the
       estimate takes the peak lane's own when it is one of them.
     - Bench: ``mode_change`` (estimate on lane 13), ``ppm`` and
       ``reset_core`` (lane 11), each failing with the estimate limited to
       the centre lane in the RTL. Model:
       ``test_estimate_waits_for_a_central_peak_lane``. The model's runs at
       +/-1 ppm with both window origins belong to its box runs and were
       not run for this table.

Release 2.1 review
------------------

Release 2.1 keeps release 2.0's RTL and floorplan and designs the ``clk``
tree from the floorplan and the gating hierarchy (floorplan guide, "Clock
trees"). Its plan was reviewed in one reading pass from the requirements,
the plan and release 2.0's documents, scripts and Liberty tables, hunting
targets that cannot be met or measured, interactions that the change breaks
elsewhere, and figures on a different basis from release 2.0's. Each
finding was checked against the documents named, and the plan was changed
as stated. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Release 2.0's 4.425 ns mean and 0.22 ns skew are nominal arrivals,
       while the plan judged its targets with on-chip variation. With the
       clock entering at the west pin, the 5% derates alone give about
       0.26 ns of spread at zero nominal skew on a 3.0 ns tree, and the
       tree stage's ``report_clock_skew`` read 1.1 ns where the arrivals
       spread by 0.35 ns, so routing would never start.
     - High
     - Insertion and skew are nominal rise arrivals at every ``clk`` flop
       from the written netlist and each corner's SPEF, as the integration
       guide measured release 2.0, and the tree stage is judged by the same
       script on its own parasitics.
     - One script (flow/lib/clock_arrivals.tcl) gives the tables of run
       record "Release 2.1 clock tree": 2.618 to 2.814 ns (mean 2.703) at
       the tree stage and 2.790 to 2.989 ns (mean 2.877) routed, beside
       release 2.0's 4.266 to 4.423 and 4.283 to 4.503 ns from the same
       script, which reproduces the integration guide's release 2.0
       figures. ``make clock-check`` holds the routed figures to the
       targets and fails on release 2.0's.
   * - C2
     - The shift-mode match only added buffers at the ring tree's root while
       the ring tree was ahead and passed a negative gap. With release
       2.0's ``scan_clk`` legs kept, a core tree 1.4 ns shorter leaves the
       ring tree about 1.1 ns behind in shift mode, which shift-mode hold
       on the crossings between the trees and on the ring chains' scan
       inputs would pay with several hundred delay cells.
     - High
     - Delay on the ``scan_clk`` leg into the mux of whichever tree is
       ahead, in shift mode only, with an error when the gap stays over
       60 ps either way.
     - The clock script's gap lines of the release 2.1 layout: +0.017 ns at
       the tree stage, +0.049 ns on the global routes and +0.042 ns on the
       extracted routes (+0.041 ns in ``make clock-check``). Shift-mode hold
       at the fast corner in sign-off's slack check. Hold cells by class
       (``make hold-cells``): 410 on the crossings between the trees in
       shift mode, against 737 in release 2.0.
   * - C3
     - The plan held the west inputs' setup at the pin to release 2.0's
       -0.731 ns. That figure is 5.033 ns less the mean arrival less the
       slack of ``smp_valid`` into ``u_port_gate``'s enable, and
       ``u_port_gate`` clocks registers at both edges, so the target could
       not be met at a 3.0 ns mean.
     - Medium
     - The target is dropped. The pin figures are given beside release
       2.0's, and the specification's budget from the mean stays with
       sign-off.
     - The integration guide's port table of release 2.1 beside release
       2.0's; sign-off's sdc and slack checks of the port budgets.
   * - C4
     - The plan's trunk (167 buffers feeding 8 unit gates, 71 ungated flops
       and the SRAM clock pins) was counted on an earlier RTL. Since the
       port registers and every SRAM clock sit behind gates, the trunk
       feeds 15 first-level gates and 8 synchronizers, and meeting 10% idle
       needs the trunk to lose about 40% of its power.
     - Medium
     - Release 2.0's trunk is counted on its routed database first, and the
       trunk power that 10% needs is derived in the floorplan guide before
       the gates are placed.
     - Run record "Release 2.0's clock trees" (149 trunk cells, 0.830 mW in
       every state); the floorplan guide's derivation (at most 0.564 mW
       above the gates); ``make power-states`` on release 2.1 with the tree
       above ``clk``'s gates by part (0.381 mW in idle against 0.892 mW)
       and idle at 9.2% of full load.
   * - C5
     - A shorter tree moves the block's mean arrival by about -0.6 ns at the
       fast corner. A chip that keeps release 2.0's balance sees ``sym_*``
       change before its capture edge and fails hold at every ``sym_*``
       capture flop, although the abstract is unchanged.
     - Medium
     - The new mean at each corner and the port hold margins with the chip
       rebalanced are targets, and the release tells the chip to rebalance
       its tree to the new mean before it takes the new models.
     - The integration guide's clock and port tables and its "Release 2.1"
       section; the hand-off manifest's comparison with release 2.0's in
       run record "Release run 2.1".


Release 2.3 review
------------------

Release 2.3 sends a frame only once ten found headers lie within a quarter
sample of their frame starts. A reading of that rule from the requirements,
the plan and the interface description alone worked cases through the
reference model: fades and misses after the timing has settled, gains and
thresholds applied during tracking, restarts, lock loss, repeat moves, 48
lanes, 5 to 40 dB and sample clock offsets beyond the box. Faults are shown
against the plan as it stood with the rule that kept the run settled until
its end; the figures are the model's, at 24 lanes, rms 520 and 25 dB.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - PN595 at +100 ppm with the reset configuration, headers 42 to 44
       faded by 8 dB once settled. The step keeps its last proportional push
       through the misses, the timing walks, and frames 45 and 46 leave with
       bodies 0.407 and 0.382 sample off (827 and 381 wrong 16QAM decisions
       with 16QAM bodies).
     - High
     - A found header beyond the quarter sample clears the count and the
       settled state, so frames stop until ten more headers lie within it.
     - Model: ``test_fade_after_settling_holds_frames`` in
       ``model/test_box.py`` (fails on the previous rule with 0.407 sample).
       Long run: ``long_fade_settled``, in which a 0.4-sample step of the
       stream's timing before header 45 unsettles the run and frames 45 to
       55 stay back.
   * - T2
     - The same with ``loss_limit`` 0 and a 20 dB fade over eight headers:
       frame 50 leaves 0.771 sample off its header with 1,026 wrong QPSK
       decisions.
     - High
     - As T1.
     - The review's case run again with the fix: no frame leaves after the
       fade within the stream's 60 frames.
   * - T3
     - An apply without a restart changes ``TIMING_GAINS`` in tracking
       (PN420 at +100 ppm, kp 64 and ki 6 after frame 35). The run stays
       settled while the loop answers the new gains, and 27 of 32 sent
       frames exceed 0.25 sample, up to 3.37.
     - High
     - With T1's fix one frame of the 5 sent exceeds it (0.306 sample). The
       interface description and the register guide tell you to change the
       timing gains with a restart; the settled state is not cleared by an
       apply, whose moment against a pending header result is not fixed.
     - Plan "Phase tracker"; verification guide, known weakness 23.
   * - T4
     - No gain range is stated. At kp 1 and ki 1, PN420 at 0 ppm from a
       lock 0.3 sample off settles in the middle of a slow swing, and 39 of
       63 sent frames exceed 0.25 sample.
     - Medium
     - The plan states that the residual figures hold at the reset gains
       only (kp 31, ki 3). With T1's fix 4 frames exceed it (0.31 sample).
     - Plan "Phase tracker".
   * - T5
     - ``track_threshold`` 0x880000 at PN420 +100 ppm, where the header
       power swings with the sample phase and about one header in six is
       missed: lock holds, yet no frame of 119 is sent, because each miss
       restarts the count.
     - Medium
     - A missed header leaves the count alone.
     - Model: ``test_missed_headers_do_not_hold_frames_back`` (48 frames
       sent within 0.122 sample in release 2.4; none with the previous
       rule).
   * - T6
     - Beyond the box, PN945 at +-200 ppm restarted on the header: 20 of 45
       sent frames exceed 0.25 sample, because the refined error is biased
       there.
     - Low
     - The plan states that the residual figures hold within the box's
       sample clock range.
     - Plan "Phase tracker".
   * - T7
     - The box checks QPSK decisions only. With 16QAM bodies at PN595 +100
       ppm and bodies within 0.191 sample, 22 decisions of 23 sent frames
       are wrong at 25 dB.
     - Low
     - The plan states that the decision figures are QPSK's. The bench
       allows 1% of a 16QAM body, which the model's frames at the residual
       limit stay within.
     - Plan "Phase tracker"; the bench's sent-frame check.

Cases that held: a single missed header after settling (worst body 0.229
sample), restarts into tracking from -1.5 to +1.5 samples off (0.195), 5 to
40 dB in steady tracking (0.213), lock loss and a new acquisition after a
6-frame fade, a deferred restart with new gains, PN945 repeat moves at +80
ppm, 48 lanes at the sample clock edges, and ``STEP_INIT`` 150 to 200 ppm off
(0.143). The RTL, the testbench and multipath channels were not part of the
reading. The cases ran as scripts outside the tree.

Release 2.4 review
------------------

Release 2.4 stops the timing's walk through missed headers. A reading of the
first form of that change, in which the step coasted on the integrator after
every missed header and the first frame found after a miss was held back,
worked cases through the reference model from the requirements and the plan
alone: headers missed in alternation, ``track_threshold`` near the header
power, fades of 1 to 15 headers with ``loss_limit`` 4 and 0, fades during the
pull-in, misses on a run's first headers, 48 lanes, and 5 and 40 dB. The
figures are the model's, at 24 lanes, rms 520 and 25 dB.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - PN595 at +57.1 ppm, where the header moves half a sample a frame
       against the samples, with ``track_threshold`` 18,000,000 between the
       two header powers: every other header is missed, lock holds, and no
       frame of 99 is sent, because every found header follows a miss. The
       same at PN420 +59.5 ppm and PN945 +52.9 ppm.
     - High
     - The hold of the first frame found after a miss is dropped. The
       coast alone keeps those frames within the limit (40 of 99 sent,
       bodies within 0.117 sample).
     - Model: ``test_alternating_misses_still_send`` in
       ``model/test_box.py`` (no frame on the first form).
   * - F2
     - PN595 at +100 ppm with ``loss_limit`` 0 and headers 27 to 40 zeroed:
       the integrator, about 24 step units off the rate, walks the coasting
       timing 0.13 sample, and frame 42 leaves 0.312 sample off although its
       header reads inside the quarter sample. 11 of 192 runs with fades of
       12 to 15 headers fail.
     - Medium
     - The fourth missed header in a row clears the count and the settled
       state, so frames wait for ten more headers within the quarter sample.
     - Model: ``test_long_fade_unsettles`` (0.312 sample on the first form).
       Fades of 4 to 15 headers (432 runs) within 0.206 sample.
   * - F3
     - PN420 at +100 ppm from a lock 0.2 sample early at the reset step,
       headers 2 to 4 zeroed while the timing pulls in: the integrator has
       barely charged, the coasting timing walks at almost the whole offset,
       the next header is missed too and lock is lost. 4 of 198 pull-in runs
       lose lock, against 1 with release 2.3's loop.
     - Medium
     - The step coasts only while the settle count runs, that is once the
       last found header lay within the quarter sample. During a pull-in
       from beyond it the step keeps its value as before.
     - Model: ``test_pull_in_fade_keeps_lock`` (lock lost on the first
       form). Pull-in runs: 1 of 198 lose lock, as in release 2.3.

Coasting only once the run had settled, a narrower fix for F3 that was tried
first, sent a frame 0.353 sample off with ``track_threshold`` near the header
power (PN945 at -80 ppm), where the run settled at a header that followed
misses walked on the push; coasting while the count runs does not. Cases
that held with the first form and still hold: fades of 1 to 3 headers after
settling (1,620 runs), misses on a run's first three headers, 48 lanes, 5 and
40 dB, and decisions at the box's carrier edges through fades of up to 15
headers, where the frequency word keeps its last push. A fade across a
restart or an apply, acquisitions from the sweep with fades and PN945 check
frames right after a miss were not run. The RTL was not part of the reading.
The cases ran as scripts outside the tree; those of F1 to F3 are in the model
tests.
