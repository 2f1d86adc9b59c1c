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
       Bench: ``ppm`` (six frames from a loaded lock). Long run:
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
       (every lane on every sample), ``fine``.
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
       ``reset_core``. The core reset in tracking followed by a header moved
       by 100 positions is not yet run.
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
