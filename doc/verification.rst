Badlands-CTR verification
=========================

The top-level testbench ``ctr_tb`` (``tb/ctr_tb.sv`` with the package
``tb/ctr_tb_pkg.sv``) checks ``ctr_top`` at its ports only. It was written from
the interface description and the design plan, not from the RTL. The data that
the east port must deliver comes from the Python reference model as case files
in ``tests/cases/NAME/``. Everything about the ring, the registers and the
resets is checked against the interface description alone.

Each run takes one case, chosen with ``+case=NAME``, from ``tests/cases/NAME``
or from the folder that ``+case_dir=FOLDER`` gives, or several separated by
commas (``+case=ppm,pull_in``), each from its own resets. The bench prints its
progress and ends with ``BENCH PASS`` or ``BENCH FAIL``. It stops after twelve
errors, and a watchdog ends a run that exceeds twice its expected length.

How the bench drives the block
------------------------------

=================  ==============================================================
Input              Driven as
=================  ==============================================================
``clk``            Period from ``+period_ns`` (8.333 ns unless given), stopped
                   low during the ring run's test-mode check
``ring_clk``       50 ns, asynchronous to ``clk``, stopped low with ``clk``
``scan_clk``       40 ns during the test-mode check and low otherwise, with
                   ``scan_en`` held at 0 and ``test_mode`` at 0 outside that
                   check
``smp_*``          Changed at falling ``clk`` edges, ``smp_valid`` high for one
                   cycle a sample, one sample every 6 cycles unless a case sets a
                   longer pacing
``ring_in_*``      Changed at falling ``ring_clk`` edges, one frame a cycle
``rst_n``,         Asserted twice at the start (see below), then as the case asks
``ring_rst_n``
=================  ==============================================================

Both resets are asserted at 1 ns, before any clock edge, released, and asserted
again once the reset synchronizers have come out of reset. The first assertion
gives a four-state simulation a clean start. The second gives the synchronized
resets a falling edge, which the registers on gated clocks need in a two-state
simulation that starts from zeros. The checkers start with the second assertion.

East-port checks
----------------

Every cycle with ``sym_valid`` high must carry the next expected symbol: I, Q,
``sym_frame_start``, ``sym_header`` and ``sym_pn``. The bench also checks the
following.

* The distance from the cycle in which the trigger sample was driven to the
  ``sym_valid`` cycle is the same for every symbol of a run and at most 21
  cycles. The interface allows 20 cycles from the input register to
  ``sym_valid``, and the drive cycle adds one.
* No expected symbol is missing. A symbol counts as missing as soon as its time
  has passed, and the run fails if any are still outstanding at the end.
* No symbol arrives beyond the expected list, and no two arrive less than 6
  cycles apart.
* The symbol outputs hold their value while ``sym_valid`` is low, except across
  a core reset.
* ``sym_valid`` stays low during a core reset, and no ``sym_*`` output is
  unknown after reset (this check has effect in the four-state simulator).

Sent-frame check
~~~~~~~~~~~~~~~~

Every frame that leaves is also compared with the frame that was transmitted,
from the stimulus's own record (``frames.hex`` and ``symbols.hex``), so the
check does not rest on which frames the model sends. A frame start leaves
F + 32 symbols after its header, so each ``sym_frame_start`` is matched with
the transmitted frame of its mode whose header lies that many symbols, about
2(F + 32) samples, before the last sample driven. The bench fails when no
transmitted frame lies within F samples of that place, and otherwise prints
one line for each sent frame and fails it on any of the following.

* A header chip whose sign of I or Q differs from the transmitted chip. A
  frame start off its header's first symbol shifts the chips and fails here.
* ``sym_frame_start`` anywhere but the first symbol, ``sym_header`` other than
  on the H header symbols, or ``sym_pn`` other than the frame's mode.
* A QPSK body symbol whose sign of I or Q differs. None may differ: at 25 dB
  and within the plan's residual timing limits the model's frames carry no
  QPSK error.
* More than 1% of the 16QAM body decisions wrong. Each axis is split at 0 and
  at 2/sqrt(5) of the frame's header level, the mean of the header's absolute
  I and Q. The model's frames at 25 dB lose up to 0.7% of their 16QAM
  decisions at the plan's worst residual timing error of 0.25 sample.
* A frame cut short by the next frame start, or a symbol outside a frame.

A frame cut by a core reset or by the end of the case is judged on the symbols
that left. A case with symbols but no ``frames.hex`` fails.

Instant check
~~~~~~~~~~~~~

In the long runs every body symbol that leaves east must have been
interpolated within 0.25 sample of its transmitted instant, the residual limit
on the worst body symbol (design plan, "Residual timing error"). The checker
``ctr_instant_check`` (``tb/ctr_instant_check.sv``) is bound into ``ctr_top``
and reads the timing loop's strobe, mu and frame start by hierarchical name,
so it is compiled for ``make long-tests`` alone and never with a netlist.
It counts the samples that the core accepts, so a strobe on sample n with
mu lies at n - 2 + mu/65536 in the stream (design plan, "Samples and the
interval accumulator").

A frame start leaves F + 32 strobes after the strobe that started the frame,
and the east port follows by up to two more, so each ``sym_frame_start`` is
matched with the last frame start that lies F + 32 to F + 36 strobes back.
The frame is then matched with the transmitted frame of its mode whose header
instant is nearest its first strobe. Body symbol j of the frame belongs to
the j-th strobe after the frame start, and its transmitted instant is the
header instant plus j symbol periods. For each sent frame the checker prints
the start error, the body mean error and the worst body error with its
symbol, and fails the run through the bench's error path on the following.

* A body symbol more than 0.25 sample off its transmitted instant.
* A sent frame with no frame start F + 32 strobes back, or no transmitted
  header of its mode within F samples.
* A case with symbols and no ``instants.hex``, an ``instants.hex`` whose
  frames differ in number or mode from ``frames.hex``, or a case in which
  frames leave or symbols are expected and no body symbol is checked.

``long_corner_instants`` (PN420, +100 ppm, +4 kHz) and
``long_corner_instants_pn945`` (PN945, +80 ppm, +5 kHz) acquire on reset
values at corners of the acquisition box and send 24 and 23 frames, from
transmitted frames 96 and 133, with every body symbol within 0.173 and
0.139 sample of its instant.

The case files are plain hex words, which the bench reads with ``$readmemh``.
Their lengths are checked against ``meta.hex``, and ``status.hex`` must hold
whole checks, sorted, the last one after the last sample.

=================  ==========================================================
File               One word per line
=================  ==========================================================
``meta.hex``       Number of samples, of expected symbols, of events
``samples.hex``    ``{I[11:0], Q[11:0]}`` of each sample, in driving order
``events.hex``     Sample index (63:40), kind (39:32), argument (31:0)
``expected.hex``   Trigger sample index (55:32), ``sym_frame_start`` (31),
                   ``sym_header`` (30), ``sym_pn`` (29:28), I (19:10), Q (9:0)
``status.hex``     Nine words for each status check: the sample index before
                   which it is made (the number of samples for the final
                   check), then ``STATUS`` to ``ERRORS`` (0x10 to 0x17)
``frames.hex``     Transmitted frame: header instant in 1/256 sample (63:32),
                   16QAM body (30), mode (29:28), first symbol (23:0)
``symbols.hex``    Transmitted symbol: I negative (3), I outer 16QAM level
                   (2), Q negative (1), Q outer level (0)
``instants.hex``   Long cases only, one word for each frame of
                   ``frames.hex``: mode (79:78), header instant in 2^-16
                   sample (77:40), symbol period in 2^-32 sample (39:0)
=================  ==========================================================

An event takes place before its sample is driven. The kinds are a ring write
(an address event, then a data event), an apply (a write to ``APPLY``, and with
argument bit 0 a wait until ``STATUS`` shows the apply ended and the core
configured), a core reset, a ring reset, an idle time, a new pacing and a mark
for the power windows. A mark prints ``MARK n`` and ``FIGURE markn_ns``.

Ring checks
-----------

A monitor watches every ``ring_clk`` cycle. A frame that the node's input
register takes at one rising edge must leave from its output register at the
next. A write or read with hop 0 must come back as a response with the request's
address and hop bits 3:0 clear. Every other write or read must leave with its
hop decremented, and idle and response frames must leave unchanged.
``ring_out_valid`` must follow ``ring_in_valid`` in the same way, must be low
during a ring reset, and must stay low for frames offered at the first two
rising edges after ``ring_rst_n`` rises.

The monitor also holds a model of the configuration registers. It checks every
read of ``ID`` and of a configuration register, every refusal that follows from
the register map, the echo of write data, and zero data in a refused read. Only
the fields that the register map defines are compared, since the other bits of
a configuration register are not specified. The core-in-reset flag in responses
and in ``STATUS`` bit 3 is compared with ``rst_n`` once the reset has held for
8 ``ring_clk`` cycles, because the ring sees the core reset through
synchronizers.

Runs
----

Each run takes the case of its name. The reference model writes the case files
and describes how each case was made.

============  ================================================================  ===============
Run           Checks                                                            Review findings
============  ================================================================  ===============
workload      PN420 tracking from a lock loaded through the ring, one frame     R2
              sent at one sample every 6 cycles. Prints
              ``FIGURE cycles_per_sample``, the mean interval between
              accepted samples in a run in which every symbol was checked
pn595         PN595 tracking from a loaded lock, one frame sent, at an input    R2
              level of rms 24 (the other cases use 520), so that the peak
              refinement's divisor is small and its low remainder bits count
pn945         PN945 tracking with an interval step of 0x8002, so strobes fall   R2, A2, A3
              on consecutive samples while the sent frame is read. The lock
              is loaded 1,022 samples early, where the window's second half
              matches the header's first 434 chips, so frame 2 is a repeat
              check frame, in which the status is read (``STATUS`` bit 6).
              The check finds the header in its window after and moves the
              frame 511 symbols on, and the symbol index wraps
ppm           PN420 at -100 ppm, header 0.3 sample off the grid, from a         R1, A1, A5
              loaded lock. The first header peaks two positions below the
              centre, so the carrier estimates wait for frames 2 and 3. The
              window origin falls to -2 and climbs back to -1 at the header
              of frame 6, so an origin below zero also moves up. The run
              ends after that header's window. The timing is still pulling
              in, so no symbol may leave
fine          PN420 fine search from a loaded alignment through all 22 fine     R3
              frames and the scan. The status is read after the scan and
              again once the strobe that ends the last fine frame has
              entered tracking; no symbol may leave
mode_change   PN945 to PN420 with the apply landing mid-header, and back with   R7, A2, A5
              the apply landing mid-body: no partial frame, ``sym_pn``
              right, the first new frame delayed by the new mode's frame
              plus 32 symbols. The PN420 lock is half a symbol off, so its
              first header peaks on lane 13 and the estimate takes that
              lane's half sums. The PN945 restart lies on the header's
              repeat, 1,022 samples late, and the header that its check
              frame weighs is zeroed, so the check keeps the tracked peak
              and the next header's estimate runs on it
power_full    One PN420 frame of coarse sweep at the full sample rate, with     R3
              marks around it; no symbol may leave
power_idle    ``smp_valid`` low for one PN420 frame time, with marks around
              it; no symbol may leave
reset_core    A core reset in mid-traffic and the order tests below. The new    R4, A1, A4,
              stream is locked three symbols off with a carrier of 4 kHz, so    A5
              its first headers peak on lanes 6 and 7 (the status is read
              after the second), the estimates wait for tracked frames 5
              and 6, and the header two frames after the second estimate's
              is zeroed. The new stream's timing is still pulling in when
              the run ends, so no symbol may leave after the reset
reset_ring    A ring reset in mid-traffic and the order tests below             R4
carrier_fade  PN420 tracking from freq_init 0 with a carrier offset of 1.03       S1, S3
              turns a frame (2.45 kHz at one sample every 6 cycles): the
              carrier estimates of the first two tracked headers set the
              frequency word. The header of frame 11 is zeroed, so it
              alone is missed: frame 10 leaves whole with the body slope of
              frame 9, frame 11 is not sent and frame 12 is. The lock is
              loaded 0.15 sample off the header and the carrier loop's ki is
              4, which leaves a held slope of 2,216 (about two steps of the
              derotator's phase table across the body), so frame 10 shows
              which slope it took
ring          The ring protocol, the register map and test mode (below)         R4
pull_in       PN420 QPSK at +60 ppm and -3 kHz (rms 700, 25 dB), restarted
              into tracking on the first header with ``STEP_INIT``
              0x40008000, until the header and 600 body symbols of frame 3,
              the first after the second estimate's, would have left. The
              sent-frame check fails a frame sent while the timing loop
              pulls in. Its end follows from the stream, so the case holds
              no symbol when the send rule holds that frame back
reset_pulse   Core resets of one and two ``clk`` cycles against a ``STATUS``
              read in every ring cycle, and applies met by one-cycle resets
              (below); no samples
============  ================================================================  ===============

The sign-off command takes at most twelve runs, so its bench runs
``pull_in`` after ``ppm`` and ``reset_pulse`` after ``reset_core``, in the
runs ``case=ppm,pull_in`` and ``case=reset_core,reset_pulse``.

Every vector run also reads ``STATUS`` every 16 ``ring_clk`` cycles during
traffic and checks the core-in-reset bit and that the frame count never falls
except across a core reset.

Status checks
~~~~~~~~~~~~~

Every vector run compares all eight status registers with the model at the
checks that ``status.hex`` lists. At a check the bench stops the input before
the check's sample, after that sample's events. It lets the input rest 2,000
``clk`` cycles, so that loop control takes every result of the samples before
it, waits 24 ``ring_clk`` cycles for a snapshot taken after that, and reads
``STATUS`` to ``ERRORS`` (0x10 to 0x17). Each must equal the model's word
exactly, ``STATUS`` bits 3 and 4 included, which must both be 0, and every
response must have hop bits 5 and 4 clear. ``STATUS`` bit 5 (the carrier
estimate has run in this tracking run) and bit 6 (a repeat check frame) are
compared like every other bit, and the bench prints them with each check.

The final check follows the last sample, once every expected symbol has left.
There the frames sent in ``STATUS`` must also equal the frame starts that the
east port showed since the last core reset. Checks within a run stand before
the core reset and after the new stream's second header in ``reset_core``,
after frame 3's header and before each apply in ``mode_change``, 100 samples
into the repeat check frame
in ``pn945``, and after each coarse sweep,
after the fine search's scan and in each repeat check frame in the long
acquisition cases, whose results tracking later overwrites. ``workload`` has
none, because a pause would change its sample interval.

Ring run
~~~~~~~~

The ring run needs no case files. The core receives no samples. In order, it
checks the following.

#. ``ID`` and the reset value of every register. A status register may read 0
   or the idle core's first snapshot, whose ``STEP_PHASE`` holds the step
   0x8000.
#. Every configuration register reads back two fixed patterns and a random one.
#. Refusals: unmapped addresses (read and write), writes to ``ID`` and to
   every status register, and a read of ``APPLY``. None changes a register.
#. A stream of 400 random slots with gaps: hop counts 0, 1, 63 and random, all
   four ops, and addresses in and out of the map. Hop-0 writes to ``APPLY`` are
   turned into reads.
#. An apply, a second ``APPLY`` in the next cycle (refused, in flight), a write
   to ``FREQ_INIT`` in the cycle after, and a ``STATUS`` read that must show
   bit 4. ``FREQ_WORD`` is then read in every cycle. It must move once from the
   old word to the applied one, with every bit changing, and never show the
   word written during the apply. A second apply of the complement repeats the
   check.
#. A core reset: ``STATUS`` bit 3 rises, ``APPLY`` is refused with both hop
   flags, reads return the last snapshot and a configuration write is taken.
   After the reset the core is unconfigured on reset values and the ring keeps
   its registers. A second core reset is followed by ``APPLY`` in every ring
   cycle from the release until one is taken. Each refusal before it must carry
   the core-in-reset flag, and each after it must be an in-flight refusal.
#. A ring reset in the middle of a frame stream, with frames offered during the
   reset and at the first two edges after it (all dropped), a read at the third
   edge (taken, reset value), and a check that the core kept its applied
   configuration.
#. Test mode: ``clk`` and ``ring_clk`` stop low and ``test_mode`` rises with
   ``scan_en`` at 0, so that both clock roots run on ``scan_clk`` alone. A read
   of ``ID`` must be answered, and a frame with hop 1 forwarded, two
   ``scan_clk`` edges after it is offered. A core reset must show in
   ``STATUS`` bit 3. After it, an apply of a new ``FREQ_INIT`` must be taken,
   ``STATUS`` must show it ended with the core configured, and ``FREQ_WORD``
   must show the new word. The ring answers only on ring root edges, and the
   apply ends and reaches a snapshot only on core root edges, so the check
   fails if either root ignores ``scan_clk``. The functional clocks then
   restart, and a read of ``FREQ_WORD`` must give the same word.

Core reset pulses
~~~~~~~~~~~~~~~~~

``reset_pulse`` needs no case files and drives no samples. It checks that a
core reset of any width shows at the ring, and that an apply which a reset
meets never vanishes without a sign.

#. Twelve one-cycle and twelve two-cycle pulses of ``rst_n``, each starting at
   a phase of its own across the ring period (twelve steps with a random part),
   40 ring cycles apart, with a ``STATUS`` read entering the node in every ring
   cycle from 4 cycles before the pulse. At least two consecutive responses
   must have ``STATUS`` bit 3 and hop bit 4 set for every pulse.
#. Twelve applies, each with its own ``FREQ_INIT`` and a restart into the
   fine search in PN945, and a one-cycle pulse from 40 ns before to 70 ns after
   the ring edge that takes ``APPLY``, in 10 ns steps, followed by a
   ``STATUS`` read in every ring cycle. Once the apply has ended, ``STATUS``
   and ``FREQ_WORD`` tell whether the core loaded it. A refused ``APPLY`` must
   carry the core-in-reset flag and must not be loaded. An ``APPLY`` accepted
   without flags must be loaded, or be followed by at least two consecutive
   responses that show the reset, with ``STATUS`` bit 2 clear after it.

The second rule allows an apply that a reset meets in flight to be lost, as
the register guide states, but only with the reset shown to the host.

Reset runs
~~~~~~~~~~

In ``reset_core`` the case's core reset comes after the symbols of the samples
driven so far have left, so the expected list is exact. During the reset the
bench keeps offering samples, reads ``STATUS`` until bit 3 is set, and sees
``APPLY`` refused. The sample offered at the second rising ``clk`` edge after
the release must be ignored, and the next sample is driven for the third edge.
An apply that follows a core reset is sent in every ring cycle until it is
taken, so it lands in the first ring cycle in which the core is out of reset.
Its lock is three symbols off, so the first two headers of the new stream
peak six and five positions below the window's centre, on lanes 6 and 7, which
a centred peak never uses, while the window origin walks the peak in. The
status read after the second header shows lane 7's power and phase, because
no frame before the estimates is sent and the outer lanes reach the ports
through the status alone. The apply loads timing gains kp 8 and ki 1 for this.
At the recommended gains the timing loop moves the header by more than a lane
a frame while the averages lag, and the headers after the fourth are missed
(see the known weaknesses).

In ``reset_ring`` the ring reset runs while samples keep flowing, and the east
port must stay exactly as the model gives it for the 600 symbols that follow
the reset.

After the case's samples, both runs reset the same domain again in ten order
tests: after one apply and after two, with the reset 0, 1, 2 or 3 ``clk``
cycles after the ring edge at which the node acts on the last apply (the edge
that loads its response), or after that apply has ended. The core starts each series idle and unconfigured. Every apply
restarts it into the fine search in PN945 with its own ``FREQ_INIT``, so
``STATUS`` and ``FREQ_WORD`` show which configuration the core holds.

* After a core reset the core must report itself unconfigured, in the coarse
  sweep, with ``FREQ_WORD`` 0 and no apply in flight, still 15 ring cycles
  later. The ring keeps its registers. A request still in flight at the reset
  must therefore not be loaded when the reset ends.
* After a ring reset the core must hold the whole configuration of the
  interrupted apply or the whole one before it. When the apply had ended, it
  must hold that apply. A core that loaded the cleared registers would show the
  coarse sweep with ``FREQ_WORD`` 0.

Running one
-----------

Build the bench with Verilator from the project's root, with the RTL, the
kit's clock cell models in ``tb/cells/`` and the SRAM models::

    S=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL \
      --top-module ctr_tb -o bench --Mdir build/bench \
      $S/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      $S/RM_IHPSG13_1P_512x64_c2_bm_bist.v $S/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
      tb/cells/*.v rtl/*.sv tb/ctr_tb_pkg.sv tb/ctr_tb.sv
    build/bench/bench +case=workload +period_ns=8.333

Run it from the project's root, because the bench reads
``tests/cases/NAME/``. The sign-off command builds and runs every case the same
way (``signoff run signoff/ctr.toml --only bench``). The four-state simulator
takes the same files and plusargs (see ``tools/``).

The long cases run outside sign-off. ``make long-tests`` writes them with
``make long-cases`` into ``build/cases/``, builds the bench once in the
simulator with the instant check and runs every case with
``+case_dir=build/cases``. It prints one ``PASS`` or ``FAIL`` line with the
time of each case, keeps the logs in
``build/long_tests/`` and fails if any case fails. ``make long-tests
LONG_CASES="NAME ..."`` writes and runs only the named cases, in
``build/cases_chosen/``. To run one by hand, give the bench
``+case_dir=build/cases +case=long_ppm``.

Results
-------

Every run passes on the RTL of commit 5f40510 (24 lanes). With the bench and
cases of commit c62af25 they passed the whole sign-off run's bench check
(Verilator, ``+period_ns=8.333``), both netlists in its gate-level check and
the four-state simulator (``make xcheck``). Commit 58a55d4 changed the cases
``ppm`` and ``carrier_fade`` (see Mutants below). Commit 9139d6c runs ``fine``
through the whole fine search, and commit 35c344f ends ``workload``, ``ppm``
and ``reset_ring`` once their checks are done. With the cases of commit
35c344f every run passed the sign-off command's bench check, and the five
cases changed since commit c62af25 (``carrier_fade`` with the four above)
passed the four-state simulator. The gate-level check has not been run on the
changed cases. Every status check agreed with the model in all eight
registers. The distance from
trigger sample to ``sym_valid`` is 20 cycles in every run with symbols, and
``workload`` gives ``FIGURE cycles_per_sample 6.000``. The coverage check
counted 94.9% of lines and 91.7% of branches with the cases of commit
c62af25 (run record "Whole sign-off after the second review").

The seconds are the CPU seconds that Verilator reports for each run of the
sign-off command's bench check with the cases of commit 35c344f, six runs at
a time on a shared machine (load average about 10). Their sum is the
command's ``rtl_simulation_s``.

============  =========  =================  ==============  =======
Run           Samples    Symbols checked    Status checks   Seconds
============  =========  =================  ==============  =======
workload      33,705     4,200              1               2.6
pn595         35,106     4,375              1               2.8
pn945         37,902     4,725              1               2.9
ppm           51,289     12,994             1               3.3
fine          193,479    0                  2               15.4
mode_change   71,541     8,925              3               5.7
power_full    16,901     0                  1               1.2
power_idle    31         0                  1               0.6
reset_core    53,191     1,288              2               4.4
reset_ring    29,443     2,068              1               2.2
carrier_fade  52,545     9,420              1               3.7
ring          0          0                  0               0.1
Total         575,133                                       44.9
============  =========  =================  ==============  =======

The sign-off command ran the twelve runs in 44.9 s of simulation, over its
guide of 40 s, and notes that this makes the gate-level and mutant checks
slower. The cost is about 13 us for each ``clk`` cycle whether samples flow
or not, so a run's seconds follow its length at six cycles a sample.
``fine`` holds one third of the total, because the fine search takes 22
frames and no register loads its frame count. ``workload``, ``ppm`` and
``reset_ring`` were ended as soon as their checks are done, which saved
20,274 samples (about 1.6 s). The power cases keep their length, because
the power states are measured between their marks. With the cases of
commit 58a55d4 the twelve runs took 31.0 s in the same way on the same
machine, and the whole sign-off run after the second review measured 45.8 s
for the cases of commit c62af25 with ten checks at a time, so the figure
moves by up to half with the machine's load.

``make long-tests`` passed every long case in the simulator on the RTL of
commit 5f40510 with the cases of commit 16f41a0. Every status check agreed
with the model.

==================  =========  =======  ==============  =======
Case                Samples    Symbols  Status checks   Seconds
==================  =========  =======  ==============  =======
long_acquire_0      537,665    8,400    3               4.5
long_acquire_3000   532,265    8,400    3               4.9
long_acquire_8300   537,565    8,400    3               4.5
long_acquire_pn945  1,020,615  9,450    3               11.9
long_acquire_pn595  848,665    8,750    3               7.6
long_ppm            495,914    235,200  1               7.7
long_reset_move     563,005    8,667    4               6.9
==================  =========  =======  ==============  =======

The range cases acquire from the coarse sweep at the corners of the
acquisition range that the design plan states, in PN420, PN595 and PN945.
Each ends two sent frames after the frame start has come within a sample of
the header, or at the bench's limit of 2^20 samples. All eleven passed in
the simulator on the RTL of commit 5f40510 with the cases of commit
045bfd1, and all three status checks of each agreed with the model
(after the sweep, after the fine search's scan and at the end). The pull-in
is the number of tracked frames before the frame start stays within a
sample of the header. The seconds are wall-clock times of ``make long-tests``
on the shared machine.

=======================  ===============  =========  =======  =======  ===========================================
Case                     Offsets          Samples    Symbols  Seconds  Outcome, the same in the model and the RTL
=======================  ===============  =========  =======  =======  ===========================================
long_range_pn420_fast    +100 ppm, +800   668,432    75,600   6.4      First frame start 10.5 samples off, pull-in
                         Hz                                            17 frames
long_range_pn420_slow    -100 ppm, -800   707,094    92,400   4.1      12.3 samples off, pull-in 21 frames
                         Hz
long_range_pn420_high    +5 ppm, +10 kHz  544,968    12,600   3.9      Estimate used, pull-in 2 frames
long_range_pn420_low     -5 ppm, -10 kHz  542,362    8,400    4.3      Estimate used, no pull-in
long_range_pn595_fast    +100 ppm, +800   1,001,566  87,500   6.2      9.7 samples off, pull-in 19 frames
                         Hz
long_range_pn595_slow    -90 ppm, -800    1,030,722  91,875   7.2      11.7 samples off, pull-in 21 frames
                         Hz
long_range_pn945_fast    +80 ppm, +800    1,042,193  23,625   8.8      8.4 samples off, stopped five frames into
                         Hz                                            tracking (the model pulls in after 16)
long_range_pn945_slow    -80 ppm, -800    1,043,592  18,900   9.6      12.3 samples off, stopped four frames into
                         Hz                                            tracking (the model pulls in after 15)
long_range_pn945_high    +5 ppm, +6 kHz   1,022,871  14,175   7.0      Estimate used, pull-in 2 frames
long_range_pn945_low     -5 ppm, -6 kHz   1,023,210  9,450    7.6      Estimate used, no pull-in
long_range_pn945_passed  +80 ppm, +800    1,040,613  18,900   8.3      Miss: the sweep passes over the header and
                         Hz                                            the core tracks its repeat 511 chips late
=======================  ===============  =========  =======  =======  ===========================================

Up to release 1.2, ``long_range_pn945_passed`` was a listed miss of the
design, not of the bench. Its header lies in the 2.8% of PN945 positions that
the sweep passes over at +80 ppm, and the core locked onto the header's
repeat and sent frames that started about 1,020 samples (511 chips) late. The
RTL did the same as the model. Release 2.0's repeat check moves it onto the
header (section "Release 2.0"). With the bench's limit then at 2^20 samples,
the two PN945 sample clock edges stopped before their timing had pulled in;
since release 2.0 the limit is 2^21 and they run through it.

The limits that the acquisition range search found (run record
"Acquisition range and residual timing") stand in the list of known
weaknesses at the end of this guide. None is a fault of the RTL, which
matches the model in every case above.

Faults planted in copies of the RTL of commit e108e72 show what the new checks
catch. The bench before these checks passed every vector run with each of the
first two faults. The first four faults were run on the cases of commit
7a8e46d, the sweep count fault with ``make long-tests`` and the planted RTL,
and the lane faults on the cases of commit d03c66e.

==============================================  ======================================================
Fault in the copy                               Result
==============================================  ======================================================
Squarer: bit 15 of the quadrature square held   6 of 10 vector runs fail at the final status check,
at 1 in the sum                                 for example ``PEAK_POWER reads 011302a1, expected
                                                0112e2a1`` in ``pn595``
Power SRAM: read data bit 22 held at 1          6 of 10 vector runs fail, for example ``PEAK_POWER
                                                reads 00a91a00, expected 0079da01`` in ``ppm``
Core clock mux: ``scan_clk`` input held at 0    ``ring`` fails: ``APPLY`` refused with the
                                                core-in-reset flag in test mode
Ring clock mux: ``scan_clk`` input held at 0    ``ring`` fails: the first frame in test mode never
                                                leaves the node
Sweep count steps by 2                          The four long acquisitions fail at their first
                                                status check (``COARSE_RESULT``); the bench and
                                                ``long_ppm`` pass
Lane 7 of 24: operand bit 4 inverted            ``reset_core`` fails at the first body symbol of
                                                the new stream's frame, whose slope comes from the
                                                header that peaked on lane 7
Lane 18 of 24: operand bit 4 inverted           ``mode_change`` fails at the first symbol of the
                                                PN420 frame (run in the four-state simulator)
==============================================  ======================================================

With every lock centred, as before the relocks of ``reset_core`` and
``mode_change`` were moved three symbols off, the lane 7 fault passed every
bench run and every long case. A lane's power reaches the east port or a
status register only when it holds the tracking peak or a neighbour, the fine
peak or the coarse best, and a centred peak sits on lanes 11 to 13.

Mutants
~~~~~~~

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic from the RTL, and counts one as caught when some bench
run fails with it. On the RTL of commit 5f40510 with the cases of commit
35c344f it caught 27 of 30 over all modules (90%, bar 85%) and 17 of 20 in
control logic (85%, bar 70%), against 26 and 14 with the cases of commit
c62af25 (run record "Mutants after closure"). The cases of commit 58a55d4
added two control mutants: an origin increment with bit 9 of the origin held
at 0, which ``ppm`` shows at its final status check (``PEAK_POSITION`` reads
fdff00ff, expected ffff00ff), and a slope register that every header's slope
step loads, which ``carrier_fade`` shows in the body of frame 3. The longer
``fine`` of commit 9139d6c catches mutants 1 and 105, which stop the fine
search's average count. The scan never starts, so the status after the scan
still shows the reset peak (``PEAK_POWER reads 00000000, expected 0025b20b``)
and the core never enters tracking. The closing whole run gave the same
counts and survivors (run record "Whole sign-off after closure").

Six mutants survive. Two stop the coarse sweep, which no bench run reaches,
and four change nothing that the ports or the status registers can show.

=====  ==================================  ====================================================
No.    Mutant (``rtl/``)                   Why no bench run sees it
=====  ==================================  ====================================================
28     ``ctr_loop.sv:685``, bit 2 of the   The sweep frame count skips values and never equals
       next ``sweep_frame`` held at 1      35, so the sweep never ends. This shows first at the
                                           status after the sweep, 294,905 samples (35 frames)
                                           into an acquisition. ``long_acquire_0`` fails there
                                           (``COARSE_RESULT`` reads 00000000, expected
                                           00010000)
98     ``ctr_loop.sv:413``, ``sweeping``   No coarse window is started and the sweep never
       takes ``aligning`` for              ends. Seen only as for mutant 28, and
       ``~aligning``                       ``long_acquire_0`` fails at the same check
23     ``ctr_loop.sv:883``,                Equivalent at the ports. A tracking peak comes only
       ``peak_expected`` stays set after   from a window with a tracking mode, whose start sets
       an accepted peak                    the flag in both designs, and a restart or core
                                           reset clears it in both. The flag feeds only the
                                           acceptance of that peak and the RTL's assertion
                                           ``a_header_budget``, which fails in the tracking
                                           cases with the mutant written into the RTL. The
                                           mutant check runs without assertions
26     ``ctr_loop.sv:907``,                Equivalent. The register is written at every
       ``peak_below`` without reset        accepted peak. It is read by the origin, miss and
                                           loss logic only at the refinement's end, and by the
                                           loop filter only from the filter start on, and both
                                           follow an accepted peak, also after a core reset
100    ``ctr_loop_filter.sv:203``, first   Equivalent. The mutant loads the multiplier's
       term of ``product_load`` inverted   operand and clears the product in every cycle
                                           without a multiply step, except where ``start``
                                           begins a product. A header starts the sequence
                                           only from the idle step, whose operand choice is
                                           the same in the cycle before, so the operand is
                                           already loaded. A product is read only by the take
                                           step right after its own multiply steps
109    ``ctr_loop.sv:526``, ``win_start``  ``win_start`` also falls at an immediate restart
       follows ``window_now`` also at a    without a sample. This differs only when an apply
       restart without a sample            outside tracking lands within the three cycles
                                           between a window's first sample and its arrival at
                                           the correlator. The window that the unchanged
                                           design starts there is aborted at the next sample,
                                           and the next window rewrites its record before any
                                           use
=====  ==================================  ====================================================

Mutants 28 and 98 are caught by the long cases outside sign-off. Each was
written into a copy of the RTL and ``long_acquire_0`` run in Verilator, which
passed on the RTL itself. No register loads the sweep's frame count, so a
bench run that sees them must run a whole PN420 sweep of 35 frames, about
295,000 samples. At the measured 80 us a sample that adds about 23 s, and
the bench would take about 68 s against its guide of 40 s, so no bench run
covers them.

Review findings
---------------

===  ==============================================================================
No.  Coverage by the bench
===  ==============================================================================
R1   ``ppm`` covers -100 ppm from 0.3 sample off for six frames, and the
     long case ``long_ppm`` +100 ppm for 60 frames. The 60-frame runs at 0 and
     -100 ppm are model runs outside the bench.
R2   ``workload``, ``pn595`` and ``pn945`` run the three modes at the full rate,
     ``pn945`` with step 0x8002 through a buffer wrap. The frame buffer
     wrapper's assertion is active in every run. A step of 0x7FFE is not run.
R3   ``fine`` runs the whole fine search from a loaded alignment, with the
     status checked after the scan and after the entry into tracking. The
     acquisitions from the coarse sweep with headers near samples 0, 3,000 and
     8,300 (PN420) and 9,400 (PN945) are long cases outside the bench, with the
     status checked after the sweep and after the fine search's scan.
     ``power_full`` is the full-load activity run. The bench cannot see lane
     enables, so it does not check that every lane updates.
R4   Covered by ``reset_core``, ``reset_ring`` and ``ring``, except that the
     order tests run with the core idle rather than in mid-frame.
R5   The X checks on ``sym_*`` and ``ring_out_*`` take effect in the four-state
     simulator, whose SRAM models start unknown. The core reset in tracking with
     the header then moved by 100 positions is not covered yet.
R6   Not covered by the bench, which runs the RTL's own 24 lanes only. The window positions
     0, 1, 510 and 511 at 24, 32 and 48 lanes and the 2,000-frame tracking run
     need runs outside the bench.
R7   ``mode_change``.
R8   Not a bench item. Floorplan runs at 24, 32 and 48 lanes cover it.
R9   Not a bench item. Sign-off timing checks port skew.
A1   ``reset_core`` and ``ppm``: nothing leaves while the estimates wait,
     bit-exact on the east port; the long range cases hold every sent
     frame's word within 0.05 turn a frame.
A2   ``pn945`` (early side, moved) and ``mode_change`` (late side, kept); the
     long cases ``long_range_pn945_passed`` (+80 ppm) and
     ``long_range_pn945_pass40`` (+40 ppm) in the sweep's pass-over band.
A3   The bench reaches the check through restarts on the repeat; the figures
     stand under "Release 2.0".
A4   The frame after the second estimate's never leaves now, because the
     timing settles ten headers into a run at the earliest. The loop control
     unit bench checks the held slope of every header result, and
     ``test_estimate_clears_the_held_slope`` in ``model/test_acquisition.py``
     shows the body that the slope gives when frames are sent before the timing
     settles. ``reset_core`` keeps the zeroed header, whose slope 0 reaches no
     symbol.
A5   ``mode_change`` (lane 13), ``ppm`` and ``reset_core`` (lane 11).
===  ==============================================================================

Timing search checks
~~~~~~~~~~~~~~~~~~~~

``model/test_review.py`` checks the timing error and the coarse sweep in the
model at 24 lanes. It runs in about 30 s with ``make model-test``. The timing
figures are from the model of commit 16f41a0, which takes the peak lane from
the frame's own powers beside the averaged peak (design review S2). The sweep
figures are from the model of commit c336a75, whose sweep is unchanged since,
and the long case ran in the simulator on the RTL of commit 12c0e19 and again
on the refrozen RTL of commit 5f40510 (``make long-tests``).

==========================  ====================================================
Check                       Result
==========================  ====================================================
Timing error against the    PN420 at +20 and -20 ppm from an exact lock with the
header's true offset        step matched to the sample clock, 59 tracked frames
                            each, while the reference strobe crosses a sample
                            about ten times. The error e differs from the true
                            offset by at most 0.078 and 0.076 sample in every
                            frame (rms 0.048 and 0.049). With the peak lane
                            taken from the averages, as before the second
                            review, the difference reaches 0.208 sample in 9
                            frames beyond 0.1, and the check fails. With the
                            refinement also taken from the averages it reaches
                            0.456 sample.
Coarse sweep coverage       Every mode at 24, 32 and 48 lanes tests every
                            position of the sweep frame once or twice, and the
                            last window ends 66 samples before the result.
                            PN595 tests 2,674 positions twice. A PN595 sweep cut
                            to ceil(2H/LANES) frames fails the check, with
                            positions 8,340 (24 and 48 lanes) or 8,356
                            (32 lanes) to 8,749 untested.
PN595 acquisition at the    Headers at sweep positions 8,359.8, 8,599.8 and
end of the sweep frame      8,749.1 give coarse positions 8,360, 8,600 and
                            8,749, and each reaches tracking at rp 256. With the
                            cut sweep, the header at 8,599.8 gives 2,644.
``long_acquire_pn595``      The header at sweep position 8,600.2 through the
                            sweep, the fine search and two sent frames. It
                            passed in the simulator in 10.5 s, with its three
                            status checks agreeing.
==========================  ====================================================

Scan shift and four-state checks
--------------------------------

Two short scripts of the project's own cover what the sign-off command does
not: a scan shift through every chain of the stitched netlist, and a
four-state simulation of the RTL in which no control output may be unknown
after reset. Both run in the simulator (``tools/simulate.sh``) and end with
one verdict line, and each exits with 1 on a failure or on anything that
kept it from running.

Scan shift
~~~~~~~~~~

``make scan-check`` tests the routed netlist ``build/ctr/final.v`` against
the stitching report in ``build/ctr/place.log``. Give ``SCAN_NETLIST`` to
test another netlist of the same placement, such as ``build/ctr/place.v``.
It builds nothing, so run the flow first. The script
``scripts/scan_shift.py`` copies the netlist into ``build/scan_check/`` and
works on the copy, so a flow run that rewrites the netlist meanwhile does not
disturb it.

The script first traces each chain backwards from ``scan_out[i]`` through
buffers, delay cells and inverters to the flops' ``Q`` and ``SCD`` pins, until
it reaches a scan input. It fails when a chain ends anywhere but
``scan_in[i]``, when a flop sits on two chains or on none, and when a chain's
length or first and last flop differ from the ``scan:`` lines of the
stitching report.

It then simulates the netlist with ``test_mode`` and ``scan_en`` at 1, both
resets released, ``clk`` and ``ring_clk`` stopped, and ``scan_clk`` at
40 ns. Every chain gets its own stream of three segments, each as long as the
longest chain plus 32 cycles: a walking one (the one at cycle 16 + 37i for
chain i), alternating bits, and random bits. Every pattern therefore passes
through the longest chain at least twice. ``scan_out`` is read a quarter
period after each rising edge. A chain passes when, from its length on, its
output equals its own input stream delayed by exactly its stitched length in
every cycle, with no unknown bit. Otherwise the script names the first wrong
cycle and what the output shows instead: another chain's input, the right
input after another length, a constant or an unknown value.

The cell models are written by Yosys from the flow platform's slow-corner
Liberty. They have no delays, and every flop updates with a non-blocking
assignment, so the clock tree's buffers do not race the data. Liberty leaves
out the clock gate's function, so ``sg13g2_slgcp_1`` takes the model in
``tb/cells/``. The SRAMs take the kit's functional models.

The check does not cover the shift's timing (hold in shift mode belongs to
the sign-off timing check), capture mode, or fault coverage. Its first runs
and its runs on broken netlists are in the run record "Scan shift through
the eight chains".

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``make xcheck`` runs every case of the top-level testbench in the simulator
in four states, where registers and the kit's SRAM models start unknown. The
script ``scripts/xcheck.py`` adds one file to the bench, the monitor
``tests/xcheck/ctr_xcheck.sv``, which is bound into ``ctr_top`` and leaves the
bench unchanged. Its checks are the following.

================================  =============================================================
Check                             When
================================  =============================================================
Every word of the five SRAM       At 0.5 ns. A model that starts known would make the run
models is unknown                 prove nothing, so the case fails
``sym_valid``,                    On every change, from the first rising edge of ``rst_n``
``sym_frame_start``,              after it was low
``sym_header``, ``sym_pn`` known
``sym_i``, ``sym_q`` known        At every falling ``clk`` edge with ``sym_valid`` high
``ring_out_valid`` known          On every change, from the first rising edge of
                                  ``ring_rst_n`` after it was low
``ring_out_data`` known (op,      At every falling ``ring_clk`` edge with ``ring_out_valid``
hop, addr, data)                  high
================================  =============================================================

The checks stay armed through every later reset. Note that the bench's own
checks for unknown outputs start at its second reset, so an output that is
unknown only between the first and second reset is seen by the monitor
alone. A case passes when the simulator exits with 0, the bench prints
``BENCH PASS``, the monitor prints ``XCHECK PASS``, both domains were armed
and the SRAMs were counted at the start.

The bench's cases start from loaded locks. To run the acquisitions from
reset through the coarse sweep and the fine search into tracking, write the
long cases and give their folder::

    make long-cases
    python3 scripts/xcheck.py --long-cases build/cases --work build/xcheck_long

``--lanes N`` sets the design's lane count where the cases were made at
another count, and ``--rtl DIR`` runs a changed copy of the RTL.

The check covers the RTL only. The netlist is not run in four states, and
internal registers are judged only through the outputs they reach. Its first
runs are in the run record "Four-state simulation from reset".

Density check
-------------

``make density`` holds one GDS to the kit's density deck (density.drc, run
unchanged in KLayout on 6 threads). It judges ``build/ctr/final.gds`` unless
``DENSITY_GDS`` names another file, reads the GDS and builds nothing. The
sign-off DRC leaves the density rules out, because the block alone cannot
meet all of them. The sign-off command's own density option would hold the
block to TopMetal2's global minimum, which only the chip can meet, and it
takes no waiver on this kit, so it stays off. ``make signoff`` runs this check after the sign-off
command, together with ``make scan-check``, ``make xcheck``, ``make
power-states`` and ``make long-tests``.

The script ``scripts/density.py`` runs the deck once. Every rule value is the
kit's except the window minima, which are raised to 100% so that the deck
reports each 800 x 800 um window with its density. The script judges those
windows against the kit's own minimum and takes every other verdict from the
deck's markers at the kit's values:

=================================  ===================  ====================================
Rules                              Kind                 Judged by
=================================  ===================  ====================================
AFil.g, GFil.g, M1.j to M5.j,      Global minimum       The deck's markers
TM1.c, TM2.c
AFil.g1, M1.k to M5.k, TM1.d,      Global maximum       The deck's markers
TM2.d, LBE.i
AFil.g2, M1Fil.h to M5Fil.h        Window minimum       The deck's figure for every window,
                                                        against the kit's 25%
AFil.g3, M1Fil.k to M5Fil.k        Window maximum       The deck's markers
Slt.i_M1 to Slt.i_TM2              Slits in plates      The deck's markers
                                   over 35 um
=================================  ===================  ====================================

The rules that only the chip can meet stand, each with its reason, in
``flow/ctr/density_chip_rules.tsv``. Only a global minimum may be listed
there:

==========  ==================================================================
Rule        Reason
==========  ==================================================================
TM2.c       TopMetal2 belongs to the chip and is left empty over the block
==========  ==================================================================

AFil.g, Activ's global minimum, stood on the list until the block's own
Activ fill met it (run record "Own metal and Activ fill").

The check fails when a rule that is not listed is broken, and when a listed
rule is met, so that the list stays true. It also fails when the deck does
not run or finish within an hour, when a line of the deck's log or output or
a value in its report is not understood, when a rule or a layer's figure is
missing, and when the deck's markers disagree with its own figures (a global
marker with the density in its log, a window-maximum marker with the window
figures, or a layer with fewer windows than the others).

The script prints each rule with its figure and limit (the global density,
or the lowest or highest window), names each rule left to the chip with its
reason, and ends with one line, ``density: PASS`` or ``density: FAIL`` with
the rules that failed. The figures of each layer go to
``build/density/NAME/table.tsv``, NAME being the GDS file's name. ``make
density-compare`` runs the deck the same way on the unfilled and filled GDS
at once, 3 threads each, and writes both sets of figures and broken rules to
``build/density_compare/table.tsv`` without a verdict. The check's first runs
are in the run record "Density check".

Missed headers in tracking
--------------------------

After a missed header in tracking the step takes the timing integrator alone
while the settle count is not zero and keeps its value while it is zero, the
fourth missed header in a row clears the count and unsettles the run, and no
frame is held back after a miss (plan, "Loop control" and "Phase tracker").
These checks hold the rule.

==================================  =====================================================
Check                               What it holds
==================================  =====================================================
Loop unit bench checker             The step after every missed header by the count,
                                    the fourth-miss clear and the send flags. Of the 19
                                    scenarios, ``repeat_none`` and ``repeat_weak``
                                    coast, and ``behind``, ``fine``, ``lose``,
                                    ``track``, ``wait`` and ``wait_below`` keep a step
                                    off the integrator
Loop unit bench replay ``fade``     ``settle`` at +5 ppm with headers 12 to 14 zeroed.
                                    The step coasts, and frame 10, frame 11 and the
                                    frames from 15 on are sent
Replay ``alternate``                Headers 12, 14, 16, 18 and 20 zeroed once settled.
                                    Every miss coasts and every found frame from 10 on
                                    is sent
Replay ``fade_unsettle``            Headers 12 to 16 zeroed with ``loss_limit`` 0. Miss
                                    15 unsettles the run and frames leave again from 26
Replay ``pull_in_miss``             +30 ppm from a lock 0.4 sample off. The step keeps
                                    its push through miss 4, after a far header, and
                                    coasts through miss 10, after a close one
``long_fade_corner``                PN420 at -100 ppm and -4 kHz with headers 16 to 18
                                    down 8 dB. Frame 19 is sent within 0.081 sample,
                                    where release 2.3's model sent it 0.304 off
``long_fade_corner_pn945``          PN945 at +80 ppm and +5 kHz with headers 16 to 18
                                    and 22 to 23 zeroed. Frames 19 and 24 are sent
                                    within 0.125 and 0.183 sample, where release 2.3's
                                    model sent frame 24 0.410 off
``long_fade_alternate_pn595``       PN595 at +100 ppm and -7 kHz with headers 16 to 24
                                    missed in alternation. The frames between the
                                    misses are sent on the coast step, keeping the slope
                                    formed between headers 14 and 15, within 0.157
                                    sample
``long_fade_settled``               The stream's timing moves 0.4 sample later just
                                    before header 45, which reads 0.40 sample and
                                    unsettles the run, and frames leave again from 56
Model ``test_model.py``             In ``carrier_fade`` the step formed at missed
                                    header 11 is the integrator, and frames 10 and 12
                                    are sent
==================================  =====================================================

Each generator refuses its replay or case when other headers are missed,
other frames are sent, a coast or kept step would read the same under the
other branch, or a sent body lies beyond 0.25 sample. The generators refuse
all seven with release 2.3's model and with that of commit 7dbd615, which
held the first frame found after a miss back. Both fade corner cases and the
alternating case start from a lock on the first header at the stream's own
rate and carrier (``STEP_INIT`` step 0x8003 or 0x7FFD), and an 8 dB fade of
a PN945 header is still found, so the PN945 case zeroes its headers.

At 24 lanes all 19 scenarios and 11 replays of the loop unit bench pass on
the RTL of commit a03c939. The bad inputs fail as follows:

=======================================  ===========  ===========================================
RTL                                      Runs failed  Where
=======================================  ===========  ===========================================
Release 2.3 (commit 3a56b19)             6 of 30      ``repeat_none``, ``repeat_weak``, ``fade``,
                                                      ``alternate``, ``fade_unsettle`` and
                                                      ``pull_in_miss``, at the first strobe on a
                                                      coast step
``coast_enable`` tied to 1               8 of 30      The six scenarios that keep a step,
                                                      ``change`` and ``pull_in_miss``
Without the fourth-miss clear            1 of 30      ``fade_unsettle``, at header 17's send flag
Commit 7dbd615, with the hold            11 of 30     Among them ``fade`` and ``alternate`` on
                                                      send flags
=======================================  ===========  ===========================================

``make long-tests THREADS=4`` passed all 30 long cases on the RTL of commit
a03c939, the instant check holding every sent body symbol within 0.199
sample (``long_fade_settled``). On release 2.3's RTL the three fade corner
cases and ``long_fade_settled`` fail at the east port, where frames 19, 19,
17 and 45 leave. The case files written by release 2.3's model were not run
for this rule. In ``python3 -m pytest -q model``,
``test_missed_header_coasts_and_holds_the_next_frame`` in
``model/test_box.py`` fails, because it still expects the frame after a
fade to be held back.

Release 2.4
-----------

Release 2.4 stops the timing's walk through missed headers. While the
settle count runs, a missed header leaves the step at the timing
integrator, and the fourth missed header in a row unsettles the run (design
plan, "Loop control" and "Phase tracker"). The cases that miss a header
while the count runs are generated again (``carrier_fade`` among the bench
cases), and the checks of "Missed headers in tracking" are new or changed.

=================================  =====================================================
Check                              What it holds
=================================  =====================================================
Loop unit bench, 19 scenarios and  The coast, the kept step and the fourth-miss clear
11 replays                         against the reference; 6 runs fail on release 2.3's
                                   RTL
Long cases ``long_fade_corner``,   Frames sent after fades at box corners within the
``long_fade_corner_pn945``,        instant check, and in alternation; each fails on
``long_fade_alternate_pn595``,     release 2.3's RTL
``long_fade_settled``
Model ``test_box.py``              1,620 fade runs, six of release 2.3's failing fade
                                   runs, the coast step, and the design review's F1 to
                                   F3 (alternating misses, a 14-header fade with
                                   ``loss_limit`` 0, a fade in the pull-in), each
                                   failing on commit 7dbd615's model
=================================  =====================================================

Release 2.3
-----------

Release 2.3 mends the send rule of release 2.2's RTL. Loop control sends a
frame only once ten found headers lie within a quarter sample of their frame
starts, with none beyond it in between, and a found header beyond it
unsettles the run (design plan, "Phase tracker"). Every case that sends is
generated again and runs six frames or more longer, and the long runs gain
the instant check and three cases.

=================================  =====================================================
Check                              What it holds
=================================  =====================================================
Instant check, long runs           Every sent body symbol within 0.25 sample of its
                                   transmitted instant; it fails 9 of the 26 long cases
                                   of that time on release 2.2's RTL
``long_corner_instants``,          Acquisitions at box corners (PN420 +100 ppm +4 kHz,
``long_corner_instants_pn945``     PN945 +80 ppm +5 kHz) that release 2.2's RTL sends
                                   0.338 and 0.382 sample off
``long_fade_settled``              Frames held back after a fade until ten headers lie
                                   within the quarter sample again; it fails on the RTL
                                   that kept the run settled
Sent-frame check, every case       The regenerated cases fail 7 of the 12 bench runs on
                                   release 2.2's RTL
Model ``test_box.py``              Sent bodies and decisions over the box and 380
                                   restarts into tracking; five restarts at PN420 +15
                                   ppm, which four headers fail; the fade and the missed
                                   headers of design review T1 and T5
=================================  =====================================================

Release 2.2
-----------

Release 2.2 mends two faults of release 2.1's RTL. Loop control sends a frame
only once four found headers in a row lie within a quarter sample of their
frame starts (design plan, "Phase tracker"), and the core holds its reset
indication until the ring's view of it returns, while the ring shows it one
ring cycle longer (interface description, "Resets"). Only the bench's power
window, its cell models and its pending list stay locked, so the testbench and
its cases can change. The bench gains the sent-frame check and the
cases ``pull_in`` and ``reset_pulse``, the long cases gain ``long_pull_in``,
and every tracking case is generated again for the send rule, which holds
its first sent frame back by a frame or more (``tests/cases/README.rst``).

=================================  =====================================================
Check                              What it holds
=================================  =====================================================
Sent-frame check, every case       Every sent frame against the transmitted one; it
                                   fails ``ppm,pull_in`` and ``reset_core`` and 16 long
                                   cases on release 2.1's RTL (below)
``reset_pulse``                    One- and two-cycle core resets in at least two
                                   consecutive responses, and no apply lost without
                                   a sign; it fails on release 2.1's RTL
Ring unit bench ``short_reset``    One- and two-cycle resets at 50 offsets across the
                                   ring period, long resets, a second reset during the
                                   handshake, a stopped ``ring_clk`` and 604 applies
                                   against the apply rule; 25,581 checks pass, 1,080
                                   fail on release 2.1's ring
Loop unit bench replay ``settle``  Sends six frames once the timing settles; it fails
                                   with release 2.1's send flag
Model ``test_box.py`` and          Every sent frame of a 16QAM restart at +60 ppm
``test_acquisition.py``            against the transmitted stream; the acquisition
                                   box's first sent frame, worst start and wrong
                                   decisions
=================================  =====================================================

Release 2.1
-----------

Release 2.1 changes the clock tree and the hold repair only (floorplan
guide, "Clock trees"). The RTL, the testbench and its cases are release
2.0's, and ``tb/`` and ``tests/cases/`` equal the locked copies, which the
lock check compares, because the power figures come from the bench's
workload. The bench, long tests, mutants, coverage and gate-level runs
therefore prove nothing new about function; they run in ``make signoff`` as
before, on release 2.1's netlists. What is new is checked by the layout's
own scripts:

============================  ==============================================
Check                         What it holds
============================  ==============================================
``make clock-check``          Mean ``clk`` insertion at the flops at most
                              3.0 ns and skew at most 0.22 ns (nominal, slow
                              corner, from the written netlist and SPEF),
                              the shift-mode gap within 60 ps, fewer than
                              2,200 hold cells and no buffer pair; it fails
                              on release 2.0's figures and on a missing
                              report
``make hold-cells``           Hold cells by class and master, and the pairs
``make clock-parts``          Every clock cell by part, for the power report
``make power-states``         Power by state, with the clock network by part
============================  ==============================================

The clock script stops the flow with an error when the shift-mode gap stays
over 60 ps, and the arrival script reproduces release 2.0's arrivals of the
integration guide from release 2.0's views.

Release 2.0
-----------

Release 2.0 changes acquisition (design plan, "Carrier estimate" and "Header
repeat check (PN945)"). Two carrier estimates run on found headers whose peak
lane is one of the three central lanes, each from that lane's own half sums,
and each clears the held body slope. Frames are sent only after the second
estimate's frame. PN945 tracking weighs the halves of its first central
header and, when one half holds most of the power, runs a repeat check frame
that can move the frame by 511 symbols. The interval step is the RTL's own
24-bit format, the reset gains are ``timing_kp`` 31 and ``timing_ki`` 3, and
``ID`` reads revision 2.

The sign-off command takes at most twelve bench runs, so the review's new
states ride in runs that already exist:

==========================================  ================  =======
State                                       Run               Finding
==========================================  ================  =======
Estimates wait for a central peak lane,     ``reset_core``,   A1, A5
and no frame up to the second estimate's    ``ppm``
frame leaves
Estimate from the peak lane's own half      ``mode_change``   A5
sums on lane 13 (and lane 11)               (``ppm``,
                                            ``reset_core``)
Held slope cleared: the first sent frame's  ``reset_core``    A4
next header is zeroed, and its body takes
slope 0 instead of -321,375
Repeat check, early side, with a move       ``pn945``         A2, A3
that wraps the symbol index, and
``STATUS`` bit 6 read in the check frame
Repeat check, late side, kept because the   ``mode_change``   A2
weighed header is zeroed; the next header
estimates on the kept peak
Peaks on lanes 6 and 7 read through the     ``reset_core``
status
==========================================  ================  =======

Every tracking case runs one frame longer than in release 1.2, because the
first sent frame follows the second estimate. ``pn595`` runs 1.7 ppm fast, so
that the loop word of frame 4 is 0x7FFFF0 and the refinement's low remainder
bits reach the east port. ``mode_change`` now applies PN420 mid-header and
PN945 mid-body, so that its first status check reads frame 3, which starts at
acc = 0xA00040 and is the first frame sent.

Seen failing
~~~~~~~~~~~~

The bench of commit fd69f12 was run in Verilator on release 1.2's RTL (commit
02519be) and on copies of the release 2.0 RTL of commit 9e4ee94 with one
fault each. The release 2.0 RTL passes every run. Release 1.2's RTL fails 9
of the 12 runs (``power_full``, ``power_idle`` and ``fine`` pass).

============================  ===============================  ==================================================
RTL                           Runs that fail                   First failing line of the run named first
============================  ===============================  ==================================================
Release 1.2                   every tracking run and ``ring``  ``pn945``: ``STATUS reads 00000006, expected
                                                               00000046`` in the check frame, then ``FREQ_WORD``
                                                               and the first symbol, which leaves before its
                                                               trigger sample
One estimate (commit          every tracking run               ``reset_core``: ``symbol 0 mismatch``, the frame
a178393)                                                       after the first estimate's leaves
Release 1.2's send rule       every tracking run               ``ppm``: ``symbol 0 mismatch``, frame 2 leaves
Held slope kept at the        ``reset_core``                   ``symbol 688 mismatch``, the first body symbol of
estimate                                                       the first sent frame
Estimate on the centre lane   ``mode_change``, ``ppm``,        ``mode_change``: ``symbol 4725 missing``, the
only                          ``reset_core``, ``pn945``        PN420 frame is not sent
Check never moves             ``pn945``                        ``symbol 0 mismatch``, the frame stays on the
                                                               alias
Check always moves            ``mode_change``                  Last status check: ``PEAK_POWER`` reads 00845ff2,
                                                               expected 00882d61
Early balance never set       ``pn945``                        ``STATUS reads 00000006, expected 00000046``
Lane 7's operand bit 4        ``reset_core``                   Second status check: ``PEAK_POWER`` reads
inverted                                                       008542bb, expected 00853278
Lane 6's accumulator gate     ``reset_core``                   Second status check: ``PEAK_POWER`` reads
inverted                                                       00835b5f, expected 00853278
Divider remainder bit 9       ``pn595``                        ``symbol 28 mismatch``
inverted
============================  ===============================  ==================================================

Misses on release 2.1
~~~~~~~~~~~~~~~~~~~~~

The sent-frame check and ``reset_pulse`` fail on release 2.1's RTL (commit
6532e6c), in the sign-off command's bench check and in the simulator, and
pass on release 2.2's.

================  ==============================================================
Case              What fails on release 2.1's RTL
================  ==============================================================
``pull_in``       Transmitted frame 3 leaves with 254 of 420 header chips and
                  230 of 601 body decisions right
``ppm``           Transmitted frame 4 leaves with 216 of 420 chips and 987 of
                  3,780 decisions, and frame 5 starts with 207 of 394 chips
``reset_core``    The first frame sent after the relock, transmitted frame 12,
                  has 206 of 420 chips and 160 of 600 decisions
``reset_pulse``   All 24 pulses show in one ``STATUS`` read or none, and 5 of
                  12 applies (pulses 30 to 70 ns after the edge that takes
                  ``APPLY``) are accepted without flags, never loaded and not
                  shown
``long_pull_in``  Transmitted frames 63 to 66, 68 and 69 (417, 216, 224, 396,
                  420 and 417 of 420 chips, 967 to 3,773 of 3,780 decisions);
                  frame 67 is right
================  ==============================================================

``make long-tests`` on the same RTL fails 16 of the 24 long cases, each on the
sent-frame check alone, because they send frames during a pull-in:
``long_ppm``, ``long_pull_in``, the fast, slow and corner cases of every mode,
``long_range_pn945_passed``, and, each by one or two frames whose own or next
header lies 0.48 to 0.85 sample off in the model, ``long_range_pn420_high``,
``long_range_pn945_high``, ``long_range_pn945_pass40`` and ``long_eco_align``
(one QPSK decision wrong). The other cases pass: ``workload``, ``pn595``,
``pn945``, ``mode_change``, ``reset_ring``, ``carrier_fade``, the five
``long_acquire_*`` cases, ``long_reset_move``, ``long_range_pn420_low`` and
``long_range_pn945_low``.

Long cases
~~~~~~~~~~

The long cases gain a PN945 acquisition in the sweep's pass-over band at each
of +40 and +80 ppm and one acquisition at a corner of each mode's
acquisition box. ``long_range_pn945_passed``, a listed miss in release 1.2,
now passes: its repeat check moves the frame onto the header. The generator
holds every sent frame's word within 0.05 turn a frame of the true offset and
its start within 20 samples of the header, and the testbench takes up to 2^21
samples, so the PN945 edge cases run through their pull-in. Every long case
passed in the simulator (``make long-tests``) on the RTL of commit 9e4ee94,
every status check agreeing with the model.

=========================  ======================  =========  =======  =======  ==========================================
Case                       Offsets                 Samples    Symbols  Seconds  Outcome, the same in the model and the RTL
=========================  ======================  =========  =======  =======  ==========================================
long_range_pn945_passed    +80 ppm, +800 Hz,       1,256,965  23,625   12.8     The sweep takes the repeat; the check
                           header at 9,400.2                                    frame moves the frame 1,022 samples back
                                                                                after 7 tracked frames, pull-in 16 frames
long_range_pn945_pass40    +40 ppm, +800 Hz,       1,105,740  9,450    9.2      The sweep takes the position 1,022
                           header at 9,430.3                                    samples early; the check frame moves the
                                                                                frame on after 6 tracked frames
long_range_pn420_corner    -100 ppm, +4 kHz        707,094    46,200   12.5     First estimate in tracked frame 11,
                                                                                pull-in 21 frames
long_range_pn595_corner    +100 ppm, -7 kHz        994,114    39,375   14.5     First estimate in tracked frame 9,
                                                                                pull-in 18 frames
long_range_pn945_corner    -80 ppm, +5 kHz         1,183,770  42,525   18.6     First estimate in tracked frame 10,
                                                                                pull-in 18 frames
long_range_pn945_fast      +80 ppm, +800 Hz        1,155,607  42,525   12.1     Pull-in 16 frames (release 1.2's case
                                                                                stopped before it)
long_range_pn945_slow      -80 ppm, -800 Hz        1,194,770  37,800   11.2     Pull-in 19 frames
=========================  ======================  =========  =======  =======  ==========================================

Both pass-over cases fail on release 1.2's RTL, whose first sent frame
leaves before its trigger sample because it tracks the alias. Release 1.2
itself builds and signs off from its own commit (08af433) with its ECO checks.

Bench time
~~~~~~~~~~

The twelve runs hold 741,046 samples, against release 1.2's 575,133. The
second estimate adds a frame to every tracking case, ``pn945`` and
``mode_change`` carry the repeat check, and ``reset_core`` walks its relock in
from lanes 6 and 7. The sign-off command's bench check gave these
``rtl_simulation_s`` on the RTL of commit 9e4ee94 with four runs at a time,
and release 1.2's tree (commit 02519be) gave the others in runs that
alternated with them on the same shared machine:

==================================  =========================  =================
Conditions                          Release 2.0                Release 1.2
==================================  =========================  =================
Load 2 to 5, bench alone            43.2 s, 35.5 s             27.6 s, 52.1 s
Load 5 to 6, bench alone            51.6 s, 48.5 s             41.8 s, 43.3 s
Beside the mutant check and a       69.4 s
whole sign-off run
==================================  =========================  =================

The figure moves with what else runs, so an instruction count decides the
comparison: under callgrind the release 2.0 RTL takes 5.7% more instructions
than release 1.2's for the same ``power_full`` and ``power_idle`` runs. With
29% more samples the bench costs about 1.37 times release 1.2's, an estimated
34 s on a machine as idle as release 1.2's 24.9 s, and over the guide of 40 s
whenever the machine is shared. In the first run above, ``fine`` took 13.3 s,
``mode_change`` 7.2 s, ``reset_core`` 6.6 s and ``pn945`` 4.6 s.

``pull_in`` (35,709 samples) and ``reset_pulse`` add about 2 s. On release
2.1's RTL two pairs of bench checks, each run right after one without them,
gave ``rtl_simulation_s`` 33.0 against 31.2 s and 37.6 against 35.6 s, and the
compiled bench took 1.5 s for ``pull_in`` and 0.13 s for ``reset_pulse``
alone.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

On the RTL of commit 9e4ee94 with the cases of commit fd69f12 the sign-off
command's mutant check caught 28 of 30 mutants over all modules (93%, bar
85%) and 17 of 20 in control logic (85%, bar 70%). Coverage reached 97.07% of
lines and 94.42% of branches. Four of the drawn mutants lie on lines that
release 2.0 added, and short runs catch each: lane 12's half-sum capture
(``reset_ring``), the lanes' half-sum enable (``reset_ring``), the check
window's pair result (``pn945``) and the slope register's enable
(``carrier_fade``). Two earlier draws of the same seed showed two more
survivors, which now have tests: lanes 6 and 7, read through ``reset_core``'s
second status check, and bit 9 of the divider's remainder, which ``pn595``
reaches at 1.7 ppm.

=====  ======================================  ================================================
No.    Survivor (``rtl/``)                     Why no bench run sees it
=====  ======================================  ================================================
26     ``ctr_loop.sv:1023``, ``peak_below``    Release 1.2's mutant 26: the register is written
       without reset                           at every accepted peak and read only after one
28     ``ctr_loop.sv:780``, bit 2 of the next  Release 1.2's mutant 28: the sweep never ends;
       ``sweep_frame`` held at 1               ``long_acquire_0`` fails at its first status check
94     ``ctr_loop.sv:683``, ``win_halves``     The flag loads with the window mode at every
       without reset                           window start and is read only inside a window
102    ``ctr_loop.sv:481``, ``sweeping``       Release 1.2's mutant 98, caught by
       takes ``aligning``                      ``long_acquire_0`` as for mutant 28
103    ``ctr_loop_filter.sv:202``, first term  Release 1.2's mutant 100: the operand is already
       of ``product_load`` inverted            loaded when a product starts
=====  ======================================  ================================================

Each survivor was also written into a copy of the RTL. Mutants 28 and 102 fail
``long_acquire_0`` (``PEAK_POWER reads 00000000, expected 00922b85`` after
the sweep), and 26, 94 and 103 pass every bench run and all 23 long cases,
as their reasons say. These reasons rest on reading the RTL, not on a proof.

A review draw with ``--seed 2`` lands more mutants in the new logic. It
caught 26 of 30 over all modules and 13 of 20 in control logic, one short of
that bar, and it is not the sign-off draw. Of its survivors in the new
logic, the early balance flag held at 0 (an earlier draw's mutant 90) now
fails ``pn945``. Mutant 109 (the tracked pair power loaded in every cycle but
the right one) passes every bench run as planted, because the pair power's
inputs change only at a tracked peak. Mutant 91 (the estimate's product
started again while its flag stays set) passes every bench run as planted,
since the repeated product gives the same word, and mutant 93 matches
release 1.2's mutant 100. Lane 8's accumulator gate held open (mutant 92)
passes as planted too, because outside its window the lane adds zero. The others lie in the ring's interval counter and running flag, the
divider's zero flag, the header generator and the coarse result, as in release
1.2's draws.

Continuous integration
----------------------

CI runs ``.ci/run``, which installs what the checks use and calls
``make -k ci`` on ``signoff/ctr.toml``: the model's self-checks
(``make model-test``), the sign-off command's lock, design, bench, coverage
and mutant checks (``make bench-ci``), the flow through placement with its
floorplan and constraint gates and the equivalence check of the placed
netlist (``make ci-place``), and the early sign-off run (``make early``). The
guide for CI's time is 20 minutes.

==========================================  ============  ================
Run                                         Commit        Wall time
==========================================  ============  ================
Landing check of the second review          f64c938       716 s
Fresh clone, empty ``HOME``, load about 14  010ebe4       579 s
Fresh clone, empty ``HOME``, idle machine   ba0e328       465 s
Landing check of release 1.0                07ed161       515 s
Fresh clone, empty ``HOME``, load about 5   cde4419       501 s
Fresh clone, empty environment, load 8      08af433       952 s
Fresh clone, empty ``HOME``, load 6 to 14   43aeff0       597 s
Fresh clone, empty ``HOME``, load 14 to 22  12ed6d4       876 s
Fresh clone, empty environment, frozen RTL  e2adec3       611 s
==========================================  ============  ================

The mutant check is the longest step (452 s of the second run, 358 s of the
third, whose bench has the longer ``fine`` case, and 603 s of the last). The
run at commit 08af433 is release 1.2's. It also made a patched copy of the
tree and ran its model tests and the ECO configuration's checks on it
(``make eco-ci``), which took about 7 minutes of the run (its mutant check
320 s). That target and the ECO stages belong to commit 08af433 and left the
main line with release 2.0, whose RTL carries the change itself. The run at
commit 43aeff0 is the first without them, on release 1.2's RTL and the kept
floorplan (run record "Flow of release 1.2's RTL on the kept floorplan"),
and the run at commit 12ed6d4 the first on release 2.0's RTL, with one
carrier estimate (run record "Flow of the release 2.0 RTL on the kept
floorplan"). Every run is within the guide, so nothing was dropped or
shortened for time. No CI time is recorded yet for the frozen RTL of
commit 27b5e82.

Known weaknesses
----------------

This is the one list of the design's and the verification's known
weaknesses, found by a test, a probe or by reasoning. Each entry gives its
figure, its cause and the test or run that shows it. None of them fails a
check of the sign-off command. An entry keeps its number from release to
release, so that older run records still point at the right one. A closed
entry stays, with the runs that closed it, and a new entry takes the next
free number. Where an entry gives a release 2.0 figure without naming a run,
the figure comes from ``make signoff`` on the release 2.0 layout (the flow of
commit a5e41c4, RTL of commit 27b5e82). A release 2.1 figure without a run
named comes from the release 2.1 layout, built by the flow of commit
5027368 on the same RTL, and the project's checks on it.

Acquisition and tracking
~~~~~~~~~~~~~~~~~~~~~~~~

1. **Residual timing error of the body.** Release 2.0 holds the body timing
   within the limits at every row of the plan's residual table. The worst row,
   PN595 at +100 ppm, drifts by up to 0.094 sample within a body, its body
   means wander over 0.246 sample (0.106 sample rms) and its worst body symbol
   lies 0.199 sample off, against 0.1, 0.3, 0.12 and 0.25 (``pytest
   model/test_timing_step.py -k body_timing`` on commit bea9f7a, 10 passed).
   Release 1.2 gave 0.094, 0.248, 0.106 and 0.199 there, and the model with
   one estimate 0.095, 0.247, 0.107 and 0.200 (run record "Release 2.0
   acquisition box"). Drift within a body and wander grow with ``timing_kp``,
   so the reset gains leave 0.006 sample of drift margin in that row. At 0 ppm
   a bias of about +0.06 sample remains, which comes from the peak
   measurement, not the loop. In release 1.1 the body means wandered over 0.65
   sample at 0 ppm and up to 1.6 samples at the range edges, because one unit
   of the 16-bit step moved a PN420 frame by 0.256 sample. Shown by
   ``test_body_timing_within_limits`` in ``model/test_timing_step.py``, which
   fails every row on the release 1.1 model (run record "Fractional interval
   step in the model"). The figures rest on the model, which the RTL matches
   bit for bit on every bench run and long case.
2. **Pull-in after acquisition at a sample clock offset.** At the sample clock
   edges the first tracked timing error reaches 10 to 13 samples, and the
   frame start comes within a sample of the header after 13 to 23 tracked
   frames (25 in PN945 at +80 ppm after a repeat move). Cause: the fine search
   runs at the initial step, so the header drifts across its averaged
   positions. The clamp then limits each push, and the integrator carries the
   timing past the header by 1.7 to 3.3 samples before it settles. No frame
   is sent during the pull-in. Frames wait until ten found headers in a row
   lie within a quarter sample (design plan, "Phase tracker"), which at the
   sample clock edges comes 26 to 45 tracked frames after the first, so the
   slow pull-in delays the first sent frame. Once they leave, every sent body
   symbol lies within 0.232 sample of its instant over the acquisition box
   and within 0.185 sample over restarts into tracking, and no sent decision
   is wrong (``acquisition_range.py --box`` and ``--restart``, run record
   "Ten headers and the sent instants"). In the long runs the instant check
   holds every sent body symbol within 0.198 sample, and all 26 long cases
   pass (``make long-tests`` on the RTL of commit 7b66bfd).
   ``long_corner_instants`` now sends from transmitted frame 96 with its
   worst body symbol 0.133 sample off, where release 2.2's RTL sent frame 83
   with 0.338 sample.

   Release 1.2 missed its pull-in target against release 1.1: 26 of the 68
   edge runs that acquire took 1 to 5 frames more, 22 took fewer, and six
   attempts (three pairs of gains and three roundings of the proportional
   path) found none that keeps the residual limits and no edge run slower (run
   record "Fractional interval step in the model"). The five expected failures
   of ``test_pull_in_no_slower_than_release_1_1`` in
   ``model/test_timing_step.py`` still fail on release 2.0's model (``pytest
   model/test_timing_step.py`` on commit bea9f7a, 11 passed and 5 expected
   failures).

   Release 2.0 misses its own target, pull-in no slower than release 1.2 at
   each edge run. Of the 144 edge runs (``acquisition_range.py --pull-in``),
   every run at +-0.8 kHz pulls in as fast as in release 1.2, and the two
   PN945 positions at +80 ppm that locked on the repeat there now acquire.
   Five runs at the box's carrier edges take one frame more. In PN945 at -80
   ppm and +-5 kHz (headers 4100.7 and 15100.4) release 1.2 misses one header
   at its aliased word and skips that frame's push. Release 2.0 finds the
   header at the estimate's word and pushes once more, so the overshoot
   reaches -3.30 and -2.08 samples against -3.00 and -1.86, and the timing
   comes back within a sample one frame later. In PN595 at -90 ppm and +7 kHz
   (header 900.4) no header is missed, but the higher header power moves the
   peak refinement by one step of 1/256 position in four frames, and the frame
   start that release 1.2 has at -0.998 sample lies at -1.000. Both mechanisms
   belong to the timing loop, which the release leaves alone. A trial that
   froze the integrator while the error is clamped was worse, and three
   attempts on a copy of the model missed too: a smaller integrator input
   while the error saturates (80 runs slower), a proportional-only first
   push (99 slower), and a wider proportional clamp over the first pushes,
   which is faster at every run release 1.2 holds but loses lock in PN945's
   pass-over band, or, kept narrow in PN945 until the repeat check, leaves 4
   runs slower (run record "Release 2.0 acquisition box", "Attempts on the
   pull-in miss"). Shown by the
   three expected failures of ``test_pull_in_no_slower_than_release_1_2`` in
   ``model/test_box.py`` (``--slow``) and by the ``long_range_*`` cases (run
   record "Release 2.0 acquisition box"). On release 2.4's model all eight
   expected failures of the two files still fail, and the other long model
   tests pass (``pytest model --slow`` on the model of commit ae10532, 156
   passed and 8 expected failures; run record "Release run 2.4").
3. **Carrier estimate skipped beyond 5 ppm.** Closed in release 2.0. In
   release 1.2 the carrier estimate ran only when the first tracked peak lay
   within one position of the centre lane. Beyond about 5 ppm the header had
   drifted further, the estimate was skipped, and the carrier had to lie
   within 0.8 kHz of ``freq_init``, or the carrier loop settled whole turns a
   frame off while frames were sent (-9,525 Hz in PN420 at +15 ppm and +10
   kHz). Release 2.0 runs the estimate on the first found headers whose peak
   lane is one of the three central lanes, from that lane's own half sums, and
   sends no frame up to the second estimate's frame. In the model all 597 runs
   of the acquisition box acquire, with every sent word within 0.027 turn a
   frame of the true offset, where release 1.2's model acquires no run beyond
   10 ppm (``acquisition_range.py --box`` on commit 714546f, run record
   "Release 2.0 acquisition box"). The RTL matches the model in every bench
   run and long case, and the bench fails on release 1.2's RTL and on copies
   with one estimate, release 1.2's send rule or the estimate on the centre
   lane only (section "Release 2.0"). What remains: the estimate waits for a
   central peak lane, which at the sample clock edges comes in tracked frame 9
   to 11 (the corner long cases), and one estimate alone is biased with the
   carrier offset (entry 19).
4. **PN945 false lock 511 chips late.** Closed in release 2.0. In release 1.2,
   at +80 ppm the sweep passed over 2.8% of PN945 header positions, and beyond
   about 7 kHz of carrier the header's repeat of its first 434 chips outranked
   the true peak. In both cases the core locked on the repeat and stayed
   there, and at +80 ppm 4 of 6 header positions acquired in the model.
   Release 2.0's repeat check weighs the halves of the first central header of
   a PN945 tracking run and, where one half holds most of the power,
   correlates windows on either side and moves the frame by 511 symbols onto
   the header. In the model all 21 runs in the sweep's pass-over band at +40
   and +80 ppm acquire on the header (release 1.2: 0 of 21), and at 0 ppm the
   check moves the frame off the repeat that the sweep takes from 7 kHz (run
   record "Release 2.0 acquisition box"). ``long_range_pn945_passed`` (+80
   ppm, late side) and ``long_range_pn945_pass40`` (+40 ppm, early side) pass
   in ``make long-tests`` on the release 2.0 RTL and fail on release 1.2's
   (section "Release 2.0"). What remains: the check runs once in a tracking
   run, at the first found header with a central peak lane. When the header
   that it weighs fades in the check frame, the check keeps the tracked peak,
   and a run on the repeat stays there until its lock is lost (``mode_change``
   ends on such a kept check).
5. **Acquisition range edges.** The model acquires over the box that the plan
   states, and with one estimate it reached +-5, +-9 and +-7 kHz over the
   whole sample clock range. Beyond that range lock is lost at -110 ppm in
   PN420 (0 of 12 runs), -100 ppm in PN595 (3 of 12) and -90 ppm in PN945 (6
   of 12), and some runs fail at +120 ppm in PN420 and PN595 (8 of 12 hold),
   where the first tracked peak reaches the edge of the 24-lane window after
   the fine search. A carrier offset brings the loss in earlier: PN420 at -100
   ppm holds 10 of 12 runs at 6 kHz and 7 of 12 at 7 kHz. At 0 ppm the carrier
   ends at 12 kHz in PN420 and 11 kHz in PN595, where the sweep's best power
   falls below ``coarse_threshold``, and at 8 kHz in PN945 (4 of 12), where
   the header's tracked power falls to ``track_threshold``. Shown by
   ``acquisition_range.py --box --push`` with one estimate (run record
   "Release 2.0 acquisition box"). These points were not run again with the
   second estimate.

18. **Headers missed after a lock loaded a symbol or more off.** At the
    recommended timing gains, a tracking lock loaded one symbol or more off
    the header misses headers from about the fourth tracked frame on. The
    timing loop moves the frame start by more than a position a frame while
    the window origin follows one position a frame, so the peak crosses lanes
    faster than the averages that choose the peak lane, which then falls
    beside the header. On ``reset_core``'s new stream (4 kHz) a lock one
    symbol off misses its fifth header, and locks two and three symbols off
    miss three headers in a row and send nothing in eight frames. At timing
    gains kp 8 and ki 1 every header is found. Release 1.2's model behaves
    alike, but its relocks ended by their second frame. Acquisitions from the
    fine search start within a position of the centre. Shown by a probe of the
    model at lock offsets of 0 to 3 symbols either way; ``reset_core``
    therefore loads kp 8 and ki 1 with its relock.
19. **Carrier estimate bias.** One estimate leaves the frequency word off by
    0.4 to 0.5% of the carrier offset with the peak lane near the refined
    peak, and by up to 1.15% with the lane half a position off, because the
    phase centres of the two halves do not lie exactly H samples apart. Noise
    at 25 dB adds about 0.025 turn a frame. With one estimate two box runs
    (PN420 at -1 ppm and +-10 kHz, header 6101.3) sent frames 0.0502 and 0.052
    turn a frame off, over the limit of 0.05. Release 2.0 therefore runs a
    second estimate on the first one's residual and sends only after it, which
    holds every sent word of the box within 0.027 turn a frame, a margin of
    0.023. The cost is the first sent frame: against one estimate it leaves
    one frame later in 568 of the 597 box runs, two frames later in 20, three
    in 3, and five or six in 6 PN945 runs after a repeat move. The bench grew
    with it (entry 7). Shown by ``test_one_estimate_misses_the_sent_word`` in
    ``model/test_box.py`` (run record "Release 2.0 acquisition box").

24. **Frames lost after a fade in PN595 at +100 ppm.** The coast step stops
    release 2.3's walk through missed headers, but a run can still unsettle
    after a fade. In PN595 at +100 ppm and -7 kHz with the first header at
    sample 0.5, the first header found after three missed ones lies 0.270
    to 0.286 sample off in every one of 10 seeds, with the headers zeroed or
    8 dB down alike, so no frame leaves for the next ten headers. Release
    2.3's model gives 0.341 to 0.363 there. The other 80 runs at that corner
    (first header at sample 0.1, 0.9, 1.3 or 1.7) stay settled, with that
    header 0.079 to 0.150 sample off, and every sent body lies within 0.181
    sample. The cause was not traced. Shown by a probe of the model of
    commit a03c939 from a lock on the first header at the stream's rate and
    carrier, with headers 16 to 18 faded and seeds 1 to 10.

25. **Frames held after a long fade that stayed settled.** With
    ``loss_limit`` 0, the fourth missed header in a row unsettles the run
    whatever the timing did, so after a fade of six headers at a box corner,
    through which the coasting timing stayed within the quarter sample, no
    frame leaves for the next ten headers. The rule trades those frames for
    the fades of 12 or more headers that carried the timing out (design
    review, F2). Seen in a probe of the model of commit a03c939.

Verification
~~~~~~~~~~~~

6. **Surviving mutants.** On release 2.0 the mutant check catches 28 of 30
   over all modules and 17 of 20 in control logic (section "Release 2.0").
   Mutants 28 and 102 stop the coarse sweep, which a bench run would have to
   follow for 295,000 samples, and only ``long_acquire_0`` outside sign-off
   catches them. Mutants 26, 94 and 103 change nothing that the ports or the
   status registers show; written into the RTL they pass every bench run and
   long case, and their reasons rest on reading the RTL, not on a proof. A
   review draw with another seed catches only 13 of 20 control mutants, one
   short of that bar, mostly on enables whose extra loads nothing uses. The
   ``make signoff`` run of release 2.0 ran the cases of commit a5e41c4, in
   which ``pn595`` still ran 1.9 ppm fast, so its draw caught 27 of 30, with
   mutant 11 (bit 9 of the divider's remainder) surviving. Release 2.1's
   release run, on the same RTL and bench, caught the same 28 of 30 and 17
   of 20, with the same survivors 26, 28, 94, 102 and 103 (run record
   "Release run 2.1"). Once the cases were generated again for release
   2.2's send rule, mutant 11 survived (27 of 30), because ``pn595`` from
   seed 103 now loads its lock 0.022 sample late instead of 0.277 and none
   of its five refinements changes under that mutant. ``pn595`` now draws
   its stimulus from seed 119 (commit 286bc9c), whose refinements in frames
   2, 4 and 5 do change, and release 2.2's release run caught 28 of 30 and
   17 of 20 with the survivors 26, 28, 94, 102 and 103 (run record "Release
   run 2.2"). Release 2.3's ``pn595``, six frames longer from the same
   seed, still catches it, and its ``make signoff`` run caught the same 28 of
   30 and 17 of 20 (run record "Release run 2.3"). The catch rests on the
   stimulus, so a later change to the case can lose it again; a direct check
   of the divider in a unit bench would not.
7. **Bench time over the guide.** Release 2.0's twelve runs hold 741,046
   samples, 29% more than release 1.2's, because the second carrier estimate
   adds a frame to every tracking case and the repeat check and the outer
   lanes need states of their own. An instruction count puts the bench at
   about 1.37 times release 1.2's, an estimated 34 s on an idle machine
   against release 1.2's 24.9 s. On the shared machine it took 35.5 to 51.6 s
   alone, 57 s in the ``make signoff`` run of release 2.0 and 69.4 s beside
   the mutant check, against the sign-off command's guide of 40 s, which the
   command notes when it is passed. No case was shortened further: ``fine``
   runs all 22 fine frames to catch release 1.2's mutants 1 and 105, and each
   tracking case ends soon after its first sent frame leaves (section "Release
   2.0"). In the ``make signoff`` run of release 2.1 they took 62 s beside
   the flow's other jobs. Release 2.2's runs hold 914,449 samples, since
   every tracking case runs until a frame leaves after the timing settles
   (``mode_change`` alone grew from 120,645 to 216,195) and ``pull_in`` is
   new, and took 42.6 s in release 2.2's ``make signoff`` run, which the
   command notes against its guide of 40 s (run record "Release run 2.2").
   Release 2.3's hold 1,332,345 samples, because every case that sends
   waits for ten settled headers and runs six frames or more longer
   (``mode_change`` 323,295), and took 66.9 s in release 2.3's ``make
   signoff`` run, where the same machine ran release 2.2's cases in 46 to
   61 s beside other jobs. The mutant check took 890 s against 645 s.
   Release 2.4's cases hold the same samples; its runs took 171 s in
   release 2.4's ``make signoff`` run and 151 s in its release run, and the
   mutant check 1,785 s, on a machine whose DRC of the same layout size took
   3,954 s against release 2.3's 1,715 s (run record "Release run 2.4").
8. **Squarer compare points.** The RTL-to-netlist check proves every compare
   point but 222 of 20,530 in release 2.0 and in release 2.1 (229 of 19,519 in release 1.2 and
   230 of 19,447 in release 1.1), all in the squarer, which rest on 20,000
   random cycles. Cause: the prover does not close the squarer's multiplier
   cones. Shown in the sign-off command's ``rtl`` check notes. The same run's
   ``equiv`` check notes no such points.

Layout and power
~~~~~~~~~~~~~~~~

9. **Density rule left to the chip.** The block's fill meets every window
   rule, every maximum and every global minimum of the kit's density deck but
   TopMetal2's (TM2.c), which the chip's straps and fill must bring to 25%.
   The chip's fill must add what the integration guide lists. On release 2.0's
   GDS the lowest Metal3 and Metal2 windows pass with 1.3 and 1.6 points of
   margin, and Activ's global minimum with 1.1 (``make density`` in ``make
   signoff``). On release 2.1's GDS they are 1.6, 2.3 and 1.0 points. On the
   earlier layout of the run record "Own metal and Activ fill" the margins
   were 2.2, 1.7 and 0.9 points.
10. **Fill not in the parasitics.** The extraction does not see the GDS fill.
    Measured from its geometry and treated as grounded metal, the fill costs
    an estimated 0.072 ns of setup slack at the slow corner on release 2.1's
    GDS (+0.838 to +0.766 ns in the views' timing) and leaves the worst hold
    slack at the fast corner 14 ps better (+0.085 to +0.099 ns). It slows
    the ``clk`` tree at the flops by up to 56 ps at the slow corner (2.793
    to 2.991 ns without, 2.836 to 3.047 ns with the fill) and moves the
    east outputs' clock to output from 4.807 to 5.052 ns there (``make
    fill-timing``, tables in ``build/fill_timing/``). On release 2.0's GDS
    the estimate cost 0.144 ns of setup slack (+0.818 to +0.674 ns), on the
    squarer's path from ``magnitude[0]`` to ``square[31]``, 31 of whose 33
    nets run beside fill, and on release 1.2's 0.169 ns (+0.824 to +0.655
    ns), on the ECO's new paths from ``in_valid`` into the interval
    accumulator (run record "Release run 1.2"). The estimate leaves out fill
    two layers away and the cells' own Metal1 (run record "Fill timing from
    the fill's geometry").
11. **Idle power margin.** Idle draws 9.2% of full-load standard-cell power
    in release 2.1 (0.814 of 8.813 mW), against the specification's 15% and
    release 2.1's target of 10%, where release 2.0 drew 13.4% and release
    1.2 13.7%. Cause: the tree above the block's clock gates runs as long as
    ``clk`` does. In release 2.1 it draws 0.381 mW in idle (the trunk
    0.346 mW, of which the synchronizers' padded legs take 0.141 mW),
    against release 2.0's 0.892 mW on the same count (run records "Release
    2.0's clock trees" and "Release 2.1 clock tree"). Shown by ``make
    power-states``, whose report gives the clock network's power by part.
12. **West input setup set by the port clock gate.** ``smp_valid`` drives the
    enable of the clock gate that the port registers share. In the run record
    "Hand-off views" the gate's clock pin sat 2.13 ns into the ``clk`` tree at
    the slow corner, 2.18 ns ahead of the registers behind it, so the enable
    must arrive that much earlier than the data inputs would need, and adding
    the gate at commit 119c36f raised the west setup time by 1.35 ns. The
    gate's place in the release 2.0 tree was not measured. In the views of
    release 2.0, ``smp_valid`` sets the west inputs' setup time at -0.731 ns
    at the pin at the slow corner, where the data inputs need at most -2.641
    ns (``make views``, flat port table
    ``build/ctr/views_work/flat_slow.tsv``). The fill's estimate moves it to
    -0.675 ns. The closure layout needed -0.485 ns (integration guide, "Port
    budgets") and release 1.2's layout -0.509 ns. In release 2.1 the gate's
    clock pin sits 0.96 ns into the tree and 1.92 ns ahead of the flops'
    mean, and the setup time at the pin rises to +0.603 ns, where the data
    inputs need at most -0.909 ns with their delay-cell buffers, because the
    budget counts from a mean 1.55 ns earlier (integration guide, "Port
    budgets"). The specification's budget from the mean is met with 1.55 ns
    of slack on that path.
13. **SRAM power is an estimate.** The kit's SRAM models give one energy for
    each pin transition, so the SRAM columns of the power report are
    estimates.
14. **Hold buffers in pairs.** Closed in release 2.1. Hold repair left
    pairs of single buffers where one delay cell would serve: 537 on
    release 1.1's layout (run record "Cell census"), 539 on release 1.2's
    and 592 among release 2.0's 2,200 hold cells. Release 2.1's hold repair
    bars the buffers and the shortest delay cell, and merges each pair of
    ``sg13g2_dlygate4sd2_1`` cells into one ``sd3`` cell, which leaves no
    buffer pair among 1,047 hold cells (``make hold-cells``). 23 delay cells
    still drive another, where one ``sd3`` cell is too short for the path
    at the fast corner, and 5 ``sg13g2_buf_1`` come from setup repair,
    which pads hold misses of its own moves outside the hold repair's bar.
15. **SRAM test ties.** The router gives each of the 939 SRAM test and mask
    pins a tie cell of its own (run record "Cell census"). Release 2.0's
    routed DEF holds the same 939 ties, one to each pin, and release 2.1,
    placed as release 2.0 was, the same 1,448 tie cells.
16. **Release 1.2's ECO.** This entry concerns release 1.2's layout alone,
    which builds from its own commit (08af433). Release 2.0 was laid out again
    from its RTL and has no ECO stage. The ECO kept every start cell in place,
    but its edit was mapped onto a routed database whose repair had renamed,
    rebuilt and pin-swapped gates of the synthesized netlist. Existing signals
    were therefore matched to layout nets by their values over 512 random
    register and port states (``eco/net_map.py`` at that commit), not by
    proof, and one removed gate (``_29976_``) stayed because the layout's kept
    logic still read it. The first layout of the edit had two functional
    faults that only the sign-off equivalence and a gate-level bench run found
    (run record "Release run 1.2"). The layout's equivalence with the edited
    netlist rests on the sign-off command's ``equiv`` and ``rtl`` checks. In
    the netlist edit, 2,842 register and gate pins whose cones are too wide
    for a truth table count as unchanged on random simulation, and the
    equivalence checker's proof of the edited netlist covers them (run record
    "Netlist edit of release 1.2"). The moved signals and their functions were
    written for that patch alone.
17. **Alignment at acc = 0xC00001 only in a unit bench.** The accumulator
    takes fraction bits only from a loop word, and an alignment follows a
    sweep of 35 frames, so no short bench run can align at 0xC00001. The loop
    unit bench sets the accumulator there. In release 2.0 the bench still
    reaches 0xA00040 (``mode_change``, the frame of its first status check)
    and the long case ``long_eco_align`` 0xC00000. The case generator stops
    with an error when either misses its value, and both cases passed on the
    release 2.0 RTL (section "Release 2.0", and ``make long-tests`` in ``make
    signoff``). The case and its name come from release 1.2 (run record "Bench
    of release 1.2").

Found in release 2.1's runs:

20. **Static drop doubled in release 2.1.** The sign-off command's static IR
    drop reads 0.075% (0.90 mV) on release 2.1's layout against 0.036% on
    release 2.0's, far within the specification's 3%. Its cause was not
    traced; the trunk's ``sg13g2_buf_8`` cells at the hub and taps and the
    balance's pads are the new loads on the grid. On release 2.2's layout it
    reads 0.115% (1.37 mV) on VDD, worst at a tree builder's buffer beside
    the ``clk`` multiplexer at the core's west edge (16.8, 876.5 um), and
    0.021% on VSS (run record "Release run 2.2"), and on release 2.3's
    0.067% (0.81 mV) on VDD, worst at the same west edge (14.6, 877.0 um),
    and 0.028% on VSS (run record "Release run 2.3"), and on release 2.4's
    0.058% (0.70 mV) on VDD, worst at a tree builder's buffer at the same
    west edge (16.8, 876.5 um), and 0.028% on VSS (run record "Release run
    2.4").
21. **Synchronizer legs above the gates.** The synchronizer flops (8 in
    release 2.1, 10 in release 2.2 with the core reset's return) sit
    above every clock gate, and their legs hold 20 pads that bring them from
    about 0.5 ns to the flops' mean, 23 cells that draw 0.141 mW in every
    state, idle included (``make power-states``), where the floorplan guide
    predicted 13 cells and 0.095 mW. Coarser delay cells on these legs would
    draw less.
22. **Short cases that send nothing.** A frame leaves only once the timing
    has settled, ten found headers into a tracking run at the earliest (four
    in release 2.2). ``ppm``, ``pull_in`` and ``reset_core``'s new stream end
    before that, so there the sent-frame check holds only that nothing
    leaves during the pull-in, and a design that never sent would pass them.
    The other tracking cases and the long cases, ``long_pull_in`` among them,
    check sent frames against the model and the transmitted stream. The held
    slope's clearing (design review A4) no longer reaches the east port,
    because the frame after the second estimate's never leaves. The loop
    control unit bench and ``test_estimate_clears_the_held_slope`` check it
    instead. Running these cases on until a frame leaves would lengthen a
    bench that is already past its time guide (entry 7).
23. **Timing gains changed without a restart.** An apply without a restart
    keeps the settled state, so frames keep leaving while the timing loop
    answers new gains. At kp 64 and ki 6, applied to PN420 at +100 ppm in
    tracking, one of five sent frames reaches 0.306 sample (design review
    T3). The interface description and the register guide tell you to
    change the gains with a restart. Clearing the settled state at the apply
    would need the apply's moment against a pending header result to be
    fixed, and it is not (interface description, "Where requests meet").
    The residual figures hold at the reset gains only (T4).

Found in release 2.4's runs:

26. **Fourth-miss branch outside the sign-off bench.** No run of the bench
    that the sign-off command runs misses four headers in a row after the
    timing has settled, so the coverage check lists the branch of loop
    control that then clears the settle count (``refine_done & (missed_next
    >= FADE_HEADERS)`` in ``rtl/ctr_loop.sv``) as not reached, and its
    mutants can survive there. The loop control unit bench reaches it
    (replay ``fade_unsettle``) and fails without it (section "Missed headers
    in tracking"), and so does the model's ``test_long_fade_unsettles``; no
    long case at the top misses four headers in a row while settled. Lines
    96.9% and branches 94.6% in release 2.4's ``make signoff`` run (run
    record "Release run 2.4").
